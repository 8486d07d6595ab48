Six-lane derivative, release 1.0
================================

Release 1.0 of the six-lane derivative, level ``tpf6``, is commit 53d3801:
the block's RTL at ``LANES`` = 6 behind the wrapper ``tpf6``, hardened flat
on its own outline at the 1.6 GHz grade of the 12-lane block's release 1.3
(*Mineral-TPF specification*, Six-lane derivative). A ring capture reads
0x101. Release 1.3 of the 12-lane block (3410fc7) stays current, and its
layout comes out of this tree unchanged (see The 12-lane block).

The layout below is the first and only one: it met every physical target
at the first attempt, so no floorplan, placement or constraint change
followed it. The figures are those of the release build (see Verdicts),
whose final DEF is sha256 b46e1a9145fda14b..., the same file as the first
development build's.

First synthesis
---------------

``make synth LEVEL=tpf6`` (commit d2e4642) mapped the RTL at six lanes to
32,159 cells, 32,149 standard cells of 5,093 um^2 and the 10 macros, with
9,239 registers. The plan had scaled the 12-lane block's cells by unit:

============================ ============ ============ ==================
Figure                       12-lane 1.3  Estimate     Derivative
============================ ============ ============ ==================
Synthesized standard cells   43,256       about 29,000 32,149 (+11%)
Registers                    11,907                    9,239
Placed cells                 54,540       about 37,000 40,131 (+8%)
Macros                       19           10           10
============================ ============ ============ ==================

Synthesis flattens the design and names only the registers, so the cells
could not be counted by unit. The excess over the estimate is in the
logic that does not scale with the lanes: the 12-lane block loses 11,107
cells for six lanes, about 1,850 a lane with its share of the cell buffers
and the reduction, against the estimate's 2,700.

Outline
-------

``flow/outline.py`` derived the outline from that netlist by the 12-lane
block's rule (*Mineral-TPF specification*, Floorplan):

.. code-block:: text

   outline: 32149 cells of 5093 um2, 674 um2 of scan growth, 10 macros of 2341 um2
   outline: taps 99 um2, L-shaped core 14705 um2 at 55.8%
   outline: die 171.936 x 107.460 um (18476.2 um2, 1.600:1), core 3104 sites x 382 rows
   outline: notch 60.156 x 42.930 um (35.0% x 39.9%), 1114 sites x 159 rows

The plan's estimate of about 166 x 104 um with a 58 x 42 um notch would
have started this netlist near 60%. The outline is frozen in the flow's
settings, and sign-off holds the die's area to 18,439 to 18,513 um^2 (goal
``die_area_um2``: 18,476). The same script on release 1.3's netlist gives
209.088 x 130.680 um, within 0.4% in each direction of the 12-lane
outline, which was sized on the 1.0 netlist with 96 um^2 fewer cells.

Floorplan and placement
-----------------------

.. image:: floorplan_tpf6.png

The floorplan (``make floorplan-picture LEVEL=tpf6``) puts banks 0 and 1
with cell buffer 0 in the row above the bottom arm, at the top edge, and
banks 2 to 5 with cell buffers 1 and 2 in one row along the bottom edge
that runs on under the notch, with the result table at its left end. The
floorplan reported:

.. code-block:: text

   floorplan: 32149 cells of 5093 um2 and 674 um2 more as scan flops, 10 macros of 2341 um2
   floorplan: 504 spare cells of 87 um2 with their tie cells
   floorplan: core 14705 um2 at 56.4% utilization with 99 um2 of taps and the spares
   floorplan: 2 lanes above with 1956 um2 free each, 4 below with 1956 um2 each from x = 16.5
   pins: 315 placed, 67 and 132 on the notch edges
   scan stitch: 9239 flops in 13 chains

Placement ended at -0.7 ps of setup slack at SS by the placement's wire
estimate (the 12-lane block's 1.3 placement: -12 to +21 ps over four
draws). The congestion estimate's global route left 1 track of overflow
on one gcell edge after its passes, and the routed layout has none.

Timing
------

Sign-off timed the layout at SS with 5% OCV and 20 ps of setup
uncertainty, and hold at FF with 8 ps:

.. code-block:: text

   setup/func/SS: 0.017939 ns (at least 0), u_tpf.u_fit.tests_pass[14]$_DFF_P_/QN to u_tpf.u_fit.event_word[46]$_DFF_P_/D
   hold/func/FF: 0.008308 ns (at least 0), u_tpf.u_fit.gen_bin[42].bin_energy[17]$_DFF_P_/QN to u_tpf.u_fit.gen_bin[45].bin_energy[19]$_DFF_P_/SI
   setup/shift/SS: 0.47585 ns (at least 0), u_tpf.u_ring.window_data[6]$_DFFE_PP_/QN to u_tpf.u_ring.window2[6]$_DFF_P_/D
   hold/shift/FF: 0.008308 ns (at least 0), u_tpf.u_fit.gen_bin[42].bin_energy[17]$_DFF_P_/QN to u_tpf.u_fit.gen_bin[45].bin_energy[19]$_DFF_P_/SI

``make timing-classes LEVEL=tpf6`` sorted every ``clk`` endpoint within
30 ps at SS, and within 20 ps of hold at FF, into the specification's path
classes, on the sign-off run's parasitics. No endpoint misses, and the
clock-gate enables and the banks' gated inputs keep more than 30 ps of
setup:

============================ ========== ========= ========== ==========
Class                        Setup, ps  Under 30  Hold, ps   Under 20
============================ ========== ========= ========== ==========
lane and output ports        none                 +5.4       195
clock-gate enables           none                 none
divider                      none                 +8.9       2,033
reduction                    +23.8      1         +10.1      444
lane product stages          +21.5      11        +10.5      206
bank read                    none                 +10.5      161
accumulate into the bank     +20.7      34        +8.5       357
lane, other                  none                 +9.5       785
fit                          +17.9      12        +8.3       2,064
the rest                     none                 +9.8       253
============================ ========== ========= ========== ==========

The 12-lane block's release 1.3 missed nothing either, with +17.0 ps on
the accumulate loop and +7.1 ps of hold on a gated bank input. At six
lanes the accumulate loop keeps +20.7 ps, and the fit, whose logic is the
12-lane block's, now holds the worst setup path.

The worst setup path is the fit's event-time word, from a window test
through a chain of full adders into ``event_word[46]``, both ends behind
clock gates (the start at 228.2 ps, the end at 818.9 - 625.0 = 193.9 ps):

.. code-block:: text

   u_tpf.u_fit.tests_pass[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)        0.2282
   u_tpf.u_fit.tests_pass[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   0.0707 0.2990
   _39337_/SN (FAx1_ASAP7_75t_SL)                                     0.3723
   _39412_/CON (FAx1_ASAP7_75t_L)                                     0.5139
   _39439_/SN (FAx1_ASAP7_75t_SL)                                     0.6676
   remap7487/Y (XNOR2x1_ASAP7_75t_SL)                                 0.7719
   u_tpf.u_fit.event_word[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          0.7720   data arrival time
   clock uncertainty -0.0200, clock reconvergence pessimism 0.0096, library setup time -0.0185
                                                                      0.7900   data required time
                                                                      0.0179   slack (MET)

The worst hold path is a scan shift path between two histogram bins of
the fit, a flop's QN straight to the next flop's scan input, whose clock
gates sit 20 ps apart on the tree:

.. code-block:: text

   u_tpf.u_fit.gen_bin[42].bin_energy[17]$_DFF_P_/CLK                 0.1093
   u_tpf.u_fit.gen_bin[42].bin_energy[17]$_DFF_P_/QN            0.0324 0.1418
   u_tpf.u_fit.gen_bin[45].bin_energy[19]$_DFF_P_/SI                  0.1419   data arrival time
   u_tpf.u_fit.gen_bin[45].bin_energy[19]$_DFF_P_/CLK                 0.1337
   clock uncertainty 0.0080, clock reconvergence pessimism -0.0149, library hold time 0.0067
                                                                      0.1336   data required time
                                                                      0.0083   slack (MET)

Clock tree
----------

The clock report (``make clock-report LEVEL=tpf6``, on the sign-off run's
parasitics) and sign-off's ``clocks`` check give:

.. code-block:: text

   clock          sinks    min ps   mean ps    max ps  skew ps    ports spread ps
   clk       SS    9066     217.1     225.7     237.7     20.7      265       4.4
   ring_clk  SS     193     108.8     110.2     111.1      2.3      116       1.0
   clk       FF    9066     122.3     130.1     139.4     17.1      265       4.1
   port_skew/func/SS/clk pass 0.0069798 ns (at most 0.03125), 0 of 265 port registers over
   slew/func/TT pass 39.499 ps (at most 60), u_tpf.u_fit.stream_mean[9]$_DFF_P_/CLK

Sign-off's skew figure is 17.8 ps. Each register file's read and write
clocks, behind their own clock gates, arrive at SS at:

============================================================ ======== =========
Register file                                                Read, ps Write, ps
============================================================ ======== =========
``u_tpf.gen_lane[0].u_lane.u_bank.u_macro``                  226.0    226.1
``u_tpf.gen_lane[1].u_lane.u_bank.u_macro``                  226.4    226.7
``u_tpf.gen_lane[2].u_lane.u_bank.u_macro``                  226.3    226.6
``u_tpf.gen_lane[3].u_lane.u_bank.u_macro``                  225.4    224.7
``u_tpf.gen_lane[4].u_lane.u_bank.u_macro``                  224.0    224.7
``u_tpf.gen_lane[5].u_lane.u_bank.u_macro``                  226.6    226.2
``u_tpf.gen_cell_buffer[0].u_cell_buffer.u_sram.u_macro``    228.0    227.7
``u_tpf.gen_cell_buffer[1].u_cell_buffer.u_sram.u_macro``    220.0    221.0
``u_tpf.gen_cell_buffer[2].u_cell_buffer.u_sram.u_macro``    222.6    223.1
``u_tpf.u_fit.u_result_table.u_macro``                       229.6    229.1
============================================================ ======== =========

The two clocks of one macro lie at most 1.1 ps apart (cell buffer 1), and
all 20 pins within 9.6 ps of each other. Release 1.3 of the 12-lane block
had 15.6 ps of clock skew at SS and its macros' two clocks at most 2.2 ps
apart.

Power
-----

The workload at TT draws 46.7 mW against the budget of 55 mW, 35.1 mW of
it in the register files with the limits' 0.8 mW each (*Power of the
six-lane derivative* run record). Static IR drop is 0.37% on VDD and 0.35%
on VSS, at the banks of lanes 2 and 5 in the bottom row. 15.2% of the
39,123 cells of the design, spares apart, are SLVT (``make check-vt``).

Layout and DRC
--------------

The router left no violation, and sign-off found no open or short, no
net above M7 and no supply above M9. LVS traced the GDS's metal to the
cells' pins, with the macros as black boxes.

The sign-off ``drc`` check draws 40 of the 198 windows of the bounding box
for each seed. Beside the default draw of the release run, six further
seeds ran on a GDS of the same final DEF (b46e1a9145fda14b...), with
``signoff run signoff/tpf6.toml --only drc --seed N -j 4``, and
``scripts/drc_windows.py`` counted the windows that they drew together:

=========== ======== ========== ============= ============== ========
Draw        Windows  New        Drawn so far  Stock markers  Judged
=========== ======== ========== ============= ============== ========
default     40       40         40            103,713        0
seed 1      40       24         64            112,589        0
seed 2      40       16         80            114,303        0
seed 3      40       14         94            108,968        0
seed 4      40       11         105           109,814        0
seed 5      40       7          112           110,809        0
seed 6      40       4          116           110,071        0
=========== ======== ========== ============= ============== ========

Every draw passed, with no marker in a judged rule. 116 of the 198
windows were drawn at least once. Of the 82 never drawn, 24 lie wholly in
the empty notch; the 58 of the core, by column and line of the 18 x 11
grid of 9.55 x 9.77 um windows counted from the lower left corner, are:

.. code-block:: text

   (0,0) (0,1) (0,2) (0,10) (1,0) (1,1) (1,9) (1,10) (2,0) (2,2) (2,10)
   (3,0) (3,2) (3,8) (3,10) (4,0) (4,9) (4,10) (5,0) (5,10) (6,0) (6,4)
   (6,9) (6,10) (8,0) (8,2) (8,10) (9,8) (9,10) (10,0) (10,7) (10,10)
   (11,7) (11,8) (11,9) (11,10) (13,3) (14,0) (14,2) (14,3) (14,4) (14,5)
   (14,6) (15,4) (15,5) (16,0) (16,1) (16,2) (16,3) (16,4) (16,5) (16,6)
   (17,0) (17,1) (17,2) (17,4) (17,5) (17,6)

The 12-lane block
-----------------

``make compare-release`` built release 1.3 (3410fc7) in a tree of its own
and compared it with this tree's 12-lane build:

.. code-block:: text

   compare release: 6_final.def is the release's, sha256 1606ea2143188c27
   compare release: 6_final.v is the release's, sha256 f9ce312b8ed7af5e
   compare release: views/tpf.lef is the release's, sha256 3fbfb44ba7388d66
   compare release: views/pin_order.csv is the release's, sha256 83c41436d4e75878
   compare release: 6_final.gds equals the release's on every layer
   PASS compare_release: commit 3410fc7

That run (5.3 min on seven cores) was made on commit 9292cf5, whose flow,
RTL and settings are this release's. The GDS files differ only in their
header, which carries the time of the run; ``scripts/check_masks.py``
found no layer and no cell instance that differs. Before the flow changed
for the derivative, a build of the tree at 8cd2143 and one of the changed
tree were also compared stage by stage: synthesis, floorplan plan, pins,
floorplan and placement came out byte for byte the same, and so did the
hand-off views, the Liberty models at SS and FF among them.

Verdicts
--------

The build folder was empty, and both levels were built and signed off in
the project's own checkout at 53d3801 (the documents and records after it
change nothing that the build reads), on eight cores for each level's
layout and in one sign-off run at a time:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record        48 min
     SIGNOFF PASS tpf: 30 passed; not applicable: antenna, rebuilt, levels, record
     checks: all passed
     SIGNOFF OPEN tpf6 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
     checks: all passed
   make release                               30 min
     SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
     SIGNOFF FAIL tpf6 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
   make compare-release                        3 min
     PASS compare_release: commit 3410fc7

The derivative's sign-off run passed every check but the listed mutant
check, with faults 20 of 20 (37 of 37 at the release bars) and record 17
of 17 against the figures that ``make signoff`` had just written to
``runs/signoff.csv``. The release bars allow nothing open, so the
derivative's release run fails on that one item, and the derivative is
not signed off until a proof or a case settles its survivors. The 12-lane block's rows of ``runs/signoff.csv`` came out
unchanged, and its layout, rebuilt in the same build, is release 1.3's:

.. code-block:: text

   1606ea2143188c278683de4679b8f3fe63078705f6606ba755c6f4804689ba9c  build/tpf/6_final.def
   b46e1a9145fda14b407b03e6cab95d91674876361e3be2fd19fe9a69153a078e  build/tpf6/6_final.def

``lock`` passed beside the lock for both levels. CI (``.ci/run``) passed
on a clean clone of 53d3801 with an empty HOME in 11.0 minutes.

Open
----

- The mutant check at six lanes scores 76.7% (23 of 30) against its bar
  of 85%, and stands in ``signoff/pending``. The derivative's draw is new,
  since every name lies below the wrapper, and its seven survivors are
  argued equivalent at the ports (*Surviving mutants*, Six-lane
  derivative). The control mutants score 85%, against release 1.3's 75%.
- The register file has a typical-only model, so macro timing carries a
  10% derate and the power and IR figures are estimates.
- 58 windows of the core were never drawn by the DRC deck (above).
