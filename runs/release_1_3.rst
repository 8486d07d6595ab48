Release 1.3
===========

Release 1.3 of the block is commit 3410fc7: the 1.6 GHz speed grade,
release 1.2 closed at a core clock of 625.0 ps on all layers. Its function
at the ports, the 648-cycle slot and the 600-cycle latency are release
1.2's, and a ring capture reads 0x031 (*Mineral-TPF specification*,
Release 1.3). Release 1.2 (682787b) stays the 1.44 GHz grade.

The figures that the record check compares were written by ``make signoff
SIGNOFF_FLAGS=--record`` on the development build of the release tree
(commit a8afab6 with the configuration and documents of 3410fc7, which
change nothing that the layout reads) and committed in 3410fc7. That run
ended ``SIGNOFF PASS tpf: 30 passed; not applicable: antenna, rebuilt,
levels, record`` and ``checks: all passed``. Its final DEF is sha256
1606ea2143188c27...; the figures below are that run's unless named
otherwise. The build folder was then emptied, and on commit 3410fc7 two
runs were made in turn on eight cores (see Verdicts).

Release 1.2's layout, rebuilt from 682787b inside the build, came out byte
for byte the 1.2 release's:

.. code-block:: text

   15a45dbb13376505ea0f30ff7b9b8769688772becb016f63ba601fd3db525c16  build/base/build/tpf/6_final.def
   1606ea2143188c278683de4679b8f3fe63078705f6606ba755c6f4804689ba9c  build/tpf/6_final.def

The second line is release 1.3's final DEF.

Measure: the 1.2 layout at 625 ps
---------------------------------

The 1.2 layout, rebuilt from its commit, was timed with release 1.3's
constraints by the sign-off command alone::

   signoff run signoff/tpf.toml --only slack -j 4 -D build=BASE --out OUT

.. code-block:: text

   fail setup/func/SS: -0.045825 ns (at least 0), gen_lane[5].u_lane.cell_data[25]$_DFF_P_/QN
        to gen_lane[5].u_lane.stage1_product_sum[19]$_DFF_P_/D; 1134 of 25427 endpoints miss, by 17.27 ns in all
   figures: period_ns=0.625 setup_slack_ns=-0.045825 hold_slack_ns=0.007243

``make timing-classes`` (``scripts/timing_classes.tcl``) sorted every
failing ``clk`` endpoint of that run's SS parasitics into the path classes
of the specification's timing budget, by its start and end point; the
1,134 endpoints are the sign-off run's:

============================================= ========= ========= =======================================================
Class                                         Worst, ps Endpoints Worst path
============================================= ========= ========= =======================================================
lane product stages                           -45.8     349       lane 5 ``cell_data[25]`` to ``stage1_product_sum[19]``
lane accumulate loop into the bank write data -45.6     275       lane 6 ``stage2_match1`` to its bank's ``wdata_in[48]``
fit                                           -35.0     69        ``bins_value[4][0]`` to ``sums_value[3][11]``
lane, other (clip window test)                -33.7     12        ``clip_window[0]`` to lane 0's ``stage2_inside_forward``
reduction transport and sums                  -33.6     57        lane 0 ``read_word[21]`` to ``gen_part[0].weighted_time[25]``
divider                                       -32.5     364       ``input_denominator[2]`` to ``step_overflow[0]``
bank write gates' enable                      -26.3     2         lane 0 ``read_word[51]`` to its write gate's ``ENA``
the rest (output stage)                       -23.3     6         ``remaining[1]`` to ``table_read_address[0]``
bank read into its register                   none      0
lane and output ports                         none      0
============================================= ========= ========= =======================================================

Hold at FF kept +7.2 ps (a bank's write data), as in release 1.2.

The path reports (``report_checks`` on each class's worst path) showed one
cause under every class: logic mapped, sized and repaired for 694.4 ps.
The divider's step and the bank write gate's enable were ripple chains of
OA332 and AO332 cells, the fit's and reduction's paths ran through chains
of full adders, most of them LVT, the output stage's burst count was 17
levels of small gates, and the product tree of lane 5 carried three hold buffers
(about 90 ps) behind its energy bit, placed there for the cell buffer's
write data, which the same net drives. The layout held 8.7% SLVT cells,
far under the specification's 25%.

Attempt
-------

One attempt, at that cause: the same RTL synthesized, placed, clocked and
repaired for 625 ps, with the flow's settings of release 1.2 (the stages
read the period from the functional SDC). Judged at the placement, the
tree and the global route, then routed:

=================================== ============ ============ =========== =======
Stage (flow's timing; release 1.2's Setup SS, ps Hold FF, ps  SLVT        Cells
RTL, the 625 ps constraints)
=================================== ============ ============ =========== =======
clock tree, repaired                +6.2         +2.1         10.6%       53,014
global route                        +1.6         +2.0         10.6%       53,014
global route, repaired              +15.4        +2.1         14.1%       53,993
detailed route                      +11.6        +2.1         14.1%       53,993
final, after the last repair        +10.4        +8.4         13.8%       55,024
=================================== ============ ============ =========== =======

Sign-off (``--only slack,electrical``) read +14.1 ps of setup and +7.5 ps
of hold on it, with every class met. The worst product path of that
layout carries no hold buffer. No class called for a change of the RTL, the floorplan
or the placement, so no second attempt was made, and the release layout is
this flow on the RTL with its revision code (0x031):

=================================== ============ ============ =========== =======
Stage (flow's timing, release tree) Setup SS, ps Hold FF, ps  SLVT        Cells
=================================== ============ ============ =========== =======
clock tree, repaired                +0.1         -3.9         11.9%       52,675
global route, repaired              +17.5        +3.4         18.0%       53,527
detailed route                      +12.6        +4.8         18.0%       53,527
final, after the last repair        +12.4        +9.0         17.7%       54,540
=================================== ============ ============ =========== =======

By class, with sign-off's parasitics of the release layout (``make
timing-classes``; endpoints under 30 ps of setup and 20 ps of hold):

============================================= ============== =============
Class                                         Setup SS, ps   Hold FF, ps
============================================= ============== =============
lane accumulate loop into the bank write data +17.0 (48)     +7.1 (745)
lane product stages                           +22.2 (11)     +11.4 (297)
fit                                           +23.1 (8)      +10.1 (1,883)
lane, other (clip window test)                +27.7 (3)      +9.8 (1,721)
reduction transport and sums                  over 30        +11.0 (415)
divider                                       over 30        +9.8 (1,914)
bank read into its register                   over 30        +11.1 (237)
bank write gates' enable                      +40.0          +70.7 (any gate)
lane and output ports                         over 30        +9.6 (139)
the rest                                      over 30        +9.8 (187)
============================================= ============== =============

Hold under 20 ps covers most registers because the scan path into every
flop's scan input is timed in functional mode too, with ``scan_en`` held
low; those paths carry no data there. The gate enables' figures are from
the sign-off run's timing tables (``timing/func/SS/sta.tsv`` and FF).

Verdicts
--------

The build folder was emptied, and on commit 3410fc7 in the project's own
checkout two runs were made in turn on eight cores:

.. code-block:: text

   make signoff     # base layout from 682787b, flow, views, sign-off, own checks
   make release     # the sign-off run again, with the release bars

``make signoff`` (sign-off folder ``build/signoff/tpf``; 49.3 min, with DRC
draws and a CI run on the other seven cores):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 285 s
   PASS  frozen       3 of 3 items passed, 359 s
   PASS  power        4 of 4 items passed, 938 s
   PASS  mutants      2 of 2 items passed, 1423 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       19 of 19 items passed, 182 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   compare base views: tpf.lef is the base release's, 3fbfb44ba7388d66
   compare base views: pin_order.csv is the base release's, 83c41436d4e75878
   checks: all passed

Its figures equal the recorded run's: setup +16.975 ps, hold +7.057 ps,
power 85.206 mW, period 0.625 ns. The final DEF is the recorded build's
byte for byte (1606ea21...), and the base layout 1.2's (15a45dbb...).

``make release`` (``build/signoff/release``; 30.2 min):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 283 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  faults       35 of 35 items passed, 476 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels

``signoff/pending`` lists nothing, so nothing is open. The release bars
plant 16 faults beside the 19 of every run, and each failed its target.

``frozen`` holds the new layout to the 1.2 layout's pins, pin order and
outline, with no change to any of them; it counts 7,983 cells added, 7,115
removed, 45,755 moved and 27,629 resized, since every cell was placed
anew. ``goals`` holds ``clk``'s period (``period_clk_ns`` 0.625, at most
0.625; ``report.json`` gives ``period_ns`` and ``period_clk_ns`` alike,
0.625, beside ``period_ring_clk_ns`` 5.0) and the power (``power_mw``
85.206, at most 95) besides the outline and the bench's slot and latency.

Timing
------

============================================ ================ ================
Figure (sign-off)                            1.2              1.3
============================================ ================ ================
Core clock period                            694.4 ps         625.0 ps
Setup slack, SS, functional                  +23.6 ps         +17.0 ps
Hold slack, FF, both modes                   +7.2 ps          +7.1 ps
Bank macro inputs, setup SS and hold FF      +23.8, +7.2 ps   +17.0, +7.1 ps
Clock-gate enables, setup SS and hold FF     +43.1, +65.7 ps  +40.0, +70.7 ps
Drop counter, setup at SS                    +111.1 ps        +76.1 ps
Setup slack, SS, shift                       +552.9 ps        +480.9 ps
Scan outputs hold, FF, shift                 +631.8 ps        +630.6 ps
Clock skew and port skew, SS                 22.2, 8.4 ps     15.6, 5.3 ps
Clock slew at TT                             41.7 ps          37.8 ps
Static IR drop, worst rail                   0.39%            0.45% (VSS)
SLVT share                                   8.7%             18.0%
Power, workload at TT                        78.5 mW          85.2 mW
Wire length                                  295,906 um       295,319 um
Placed cells, synthesized cells              53,672, 42,456   54,540, 43,256
Exceptions, excepted endpoints               26, 1,574        26, 1,570
============================================ ================ ================

The worst setup path runs from lane 1's forward flag through the forward
select, the 31-bit add and the write-data multiplexer into its bank's
write data, the accumulate loop that the specification names as setting
the clock:

.. code-block:: text

   Startpoint: gen_lane[1].u_lane.forward2_written$_DFF_P_
   Endpoint: gen_lane[1].u_lane.u_bank.u_macro
        0.2382 ^ gen_lane[1].u_lane.forward2_written$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.3142 v gen_lane[1].u_lane.forward2_written$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.3797 v _049294_/Y (INVx8_ASAP7_75t_SL)          fanout 56, the forward select
        0.6951 v _049620_/SN (FAx1_ASAP7_75t_L)
        0.7627 v hold19828/Y (BUFx2_ASAP7_75t_L)
        0.7632 v gen_lane[1].u_lane.u_bank.u_macro/wdata_in[47] (fakeregfile_64x64)
        0.8294 ^ gen_lane[1].u_lane.u_bank.u_macro/wclk, through u_write_gate
       -0.0200 clock uncertainty, +0.0258 clock reconvergence pessimism
       -0.0550 library setup time
        0.7801   data required time
        0.0170   slack (MET)

The worst hold path ends on lane 11's bank write data, whose clock comes
through the bank's write gate:

.. code-block:: text

   Startpoint: gen_lane[11].u_lane.stage2_energy[12]$_DFF_P_
   Endpoint: gen_lane[11].u_lane.u_bank.u_macro
        0.1170 ^ gen_lane[11].u_lane.stage2_energy[12]$_DFF_P_/CLK
        0.1554 v gen_lane[11].u_lane.stage2_energy[12]$_DFF_P_/QN
        0.1970 ^ hold17569/Y (BUFx4_ASAP7_75t_L)
        0.1973 ^ gen_lane[11].u_lane.u_bank.u_macro/wdata_in[12]
        0.1371 ^ gen_lane[11].u_lane.u_bank.u_macro/wclk, through u_write_gate
        0.0080 clock uncertainty, -0.0098 clock reconvergence pessimism
        0.0550 library hold time
        0.1903   data required time
        0.0071   slack (MET)

Clock tree at 1.6 GHz (``make clock-report``): ``clk`` reaches its 11,752
register and macro clock pins between 236.2 and 251.8 ps at SS (mean
243.0, skew 15.6 ps) and between 131.7 and 146.1 ps at FF (skew 14.4 ps);
the 463 port registers lie within 5.3 ps of their mean at SS and 6.9 ps at
FF, against 31.3 ps allowed. The 19 register files' clock pins are reached
from 239.6 to 249.3 ps at SS and 136.5 to 145.5 ps at FF, and each macro's
read and write clocks at most 2.2 ps apart at both corners. Clock slew
peaks at 37.8 ps at TT (limit 60 ps).

Power at TT on the workload, by cause beside 1.2 (*Power of release 1.3*):
register-file clock pins 44.8 to 49.6 mW, allowance 15.2, registers 8.6 to
9.5, clock tree and gates 4.2 to 4.5, combinational cells 3.1 to 3.8, all
78.5 to 85.2 mW, under the budget of 95 mW.

Mutants and the sustained case
------------------------------

The mutant check caught the same share as in release 1.2: 96.667% of all (29 of 30, 2 proved equivalent) and 75% of the
control mutants (15 of 20), with the six survivors 4, 93, 102, 104, 106 and
108 (*Surviving mutants*). No mutant fell in changed logic, since only the
revision code changed. Mutant 102 (``replay`` stuck at 1 in the enable of
a lane's cell-word gate) was given to the equivalence checker, in mode
``twoway`` from a reset of both domains with ``scan_en`` low, as the RTL
against the mutant's synthesized netlist, the mutation in all twelve
lanes. It answered not equivalent (exit 1) at the cell buffers' write data
pins: ``Found difference for PO:
gen_cell_buffer[0].u_cell_buffer.u_sram.u_macro.wdata_in[60]``, with 384
points that differ, the cell words. The checker compares the macros at
their pins, so it sees the word that the open gate loads into the cell
buffer's write data in cycles without a write; whether the ports differ is
beyond what it can decide with the macros as boxes. Mutant 102 stays
argued and listed.

Run ``sustained``, new in this release, passed in the bench and in the
gate-level runs of both netlists from four start states: 100 events at the
720-cycle spacing, 72,880 cycles, slot 720 and latency 600 cycles, which
the case generator prints and the bench checks at every cycle.

DRC windows
-----------

The sign-off ``drc`` check draws 59 of the 294 windows of the bounding box
for each seed. Beside the default draw of the recorded build's full
sign-off run, six further seeds ran on that build's GDS (final DEF
1606ea21..., the release's), each with its own ``--out``, one after
another on four or three cores beside other runs::

    signoff run signoff/tpf.toml --only drc --seed N -j 4 --out OUT_N

``scripts/drc_windows.py`` (``--table``) counted the windows that they drew
together. The check times are whole ``drc`` checks on a loaded machine:

=========== ======== ========== ============= ================ ==========
Run         Windows  New        Drawn so far  Stock markers,   Check time
                                              not judged
=========== ======== ========== ============= ================ ==========
default     59       59         59            158,454          1,664 s
seed 1      59       36         95            155,493          1,097 s
seed 2      59       33         128           149,616          1,041 s
seed 3      59       18         146           161,033          1,287 s
seed 4      59       16         162           149,812          1,380 s
seed 5      59       8          170           156,708          969 s
seed 6      59       4          174           159,699          1,484 s
=========== ======== ========== ============= ================ ==========

Every draw had 0 markers in the judged rules. 174 of the 294 windows were
drawn at least once (171 on the 1.2 layout). Of the 120 never drawn, 35
lie wholly in the empty notch; the other 85, windows of 9.92 x 9.30 um
counted from the die's lower left corner by column (x) and line (y), are:

.. code-block:: text

   line 0 (y 0.0 um):    columns 0, 1, 4, 7, 9, 11, 12, 16, 18, 19
   line 1 (y 9.3 um):    columns 1, 3, 7, 10, 16, 18, 20
   line 2 (y 18.6 um):   columns 0, 3, 5, 8, 12, 18, 19, 20
   line 3 (y 27.9 um):   columns 0, 18, 20
   line 4 (y 37.2 um):   columns 0, 12, 18, 20
   line 5 (y 46.5 um):   columns 9, 20
   line 6 (y 55.8 um):   columns 12
   line 7 (y 65.1 um):   columns 4, 8, 11, 12, 13, 18, 20
   line 8 (y 74.4 um):   columns 0, 1, 2, 3, 4, 12, 13, 14, 15, 16, 17, 18, 20
   line 9 (y 83.7 um):   columns 0, 1, 6
   line 10 (y 93.0 um):  columns 0, 1, 6
   line 11 (y 102.3 um): columns 0, 1, 3, 13
   line 12 (y 111.6 um): columns 0, 1, 3, 5, 10, 11, 12, 13
   line 13 (y 120.9 um): columns 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 11, 12

Most lie along the die's edges and in line 8, the band across the
notch's lower edge.

What was not checked
--------------------

The sign-off ``rtl`` check rests 54 of its 38,569 compare points
(``u_fit.burst_count`` among them) on 20,000 random cycles, not on a proof,
as in release 1.2; the project's own equivalence check passed on the final
netlist. LVS traces metal to the cells' pins with the macros as black
boxes, and the register file's typical-only model makes macro timing,
power and IR drop estimates. A metal-only trial on the 1.3 layout was not
run; the trial patch steps the code to 0x032.
