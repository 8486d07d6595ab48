Release 1.2
===========

Release 1.2 of the block is commit 682787b. It is built on all layers to
cut the block's power, with clock gates on the register files' read and
write clocks and on most registers that were clocked in every cycle. Its
function at the ports is release 1.1.2's, and a ring capture reads 0x021
(*Mineral-TPF specification*, Release 1.2 and Clock gates). The build
folder was emptied, and on that commit two runs were made in turn on eight
cores:

.. code-block:: text

   make signoff     # base layout from 84a24f6, flow, views, sign-off, own checks
   make release     # the sign-off run again, with the release bars

The figures that the record check compares were written by ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder at commit 7e14ed9
(22.6 min) and committed as commit 80a34c2; that build's final DEF is byte
for byte this build's. A ``make release`` on that build failed one release
fault, ``scan_enable_tied_low``: its damage tool tied the ``SE`` pin of the
first cell buffer's read clock gate low, which the 1.2 netlist lists ahead
of every scan flop and which the scan flush cannot see. The tool now ties
the first scan flop's (commit 5079ec1), and both runs were made again on
682787b, which changes nothing that the layout reads.

``make signoff`` extracted commit 84a24f6 into ``build/base/tree`` and built
release 1.1.2's finished layout there with that commit's own make files,
which extracted and built release 1.1's layout (01f33f6) on the way. The
1.1.2 layout came out byte for byte as on the 1.1.2 release build:

.. code-block:: text

   2b2bff5d917d44cd8a1e2aaa800a5a9138f98e1703d7c7edb35ae9cd303089a4  build/base/build/tpf/6_final.def
   15a45dbb13376505ea0f30ff7b9b8769688772becb016f63ba601fd3db525c16  build/tpf/6_final.def

The second line is release 1.2's final DEF. A build of commit fe61989, whose
flow and RTL are the release's, gave the same DEF byte for byte, and the
analyses below that name that build read the same layout.

Verdicts
--------

``make signoff`` (sign-off folder ``build/signoff/tpf``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  frozen       3 of 3 items passed, 158 s
   PASS  power        4 of 4 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 723 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       18 of 18 items passed, 126 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   compare base views: tpf.lef is the base release's, 3fbfb44ba7388d66
   compare base views: pin_order.csv is the base release's, 83c41436d4e75878
   checks: all passed

``make release`` (``build/signoff/release``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  frozen       3 of 3 items passed, 141 s
   PASS  faults       34 of 34 items passed, 264 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels

``release`` is true in its ``report.json`` and nothing is open
(``signoff/pending`` lists nothing). The two runs took 40.2 min together
from the empty build folder. The release bars plant 16 faults beside the 18
of every run, and each failed its target with the message that
``signoff/tpf.toml`` names, among them ``floorplan_gate_off_macro`` (``from
its macro (gen_cell_buffer[0].u_cell_buffer.u_sram.u_read_gate.u_cell), at
most 5.0 um``), ``scan_enable_tied_low`` (``scan flush: FAIL on 1
chains``) and ``eco_revision_not_stepped`` (``the revision code goes from
0x021 to 0x021``). Release 1.1.2's ``masks_cell_moved`` is no longer
planted, because ``make check-masks`` serves a metal-only release only.

``frozen`` holds the new layout to the 1.1.2 layout's pins, pin order and
outline, with no change to any of them; it counts 8,411 cells added,
7,637 removed, 44,441 moved and 24,957 resized, since every cell was placed
anew. ``goals`` holds power to the budget (``power_mw`` 78.474, at most
95) besides the outline and the bench's slot and latency.

Timing
------

============================================ ================ ================
Figure (sign-off)                            1.1.2            1.2
============================================ ================ ================
Setup slack, SS, functional                  +11.9 ps         +23.6 ps
Drop counter, setup at SS                    +11.9 ps         +111.1 ps
Hold slack, FF, both modes                   +8.2 ps          +7.2 ps
Bank macro inputs, setup SS and hold FF      +24.2, +10.0 ps  +23.8, +7.2 ps
Clock-gate enables, setup SS and hold FF     not read         +43.1, +65.7 ps
Setup slack, SS, shift                       +526.5 ps        +552.9 ps
Scan outputs hold, FF, shift                 +621.5 ps        +631.8 ps
Clock skew and port skew, SS                 15.8, 6.9 ps     22.2, 8.4 ps
Clock slew at TT                             38.1 ps          41.7 ps
Static IR drop, VDD                          0.71%            0.39%
Power, workload at TT                        187.3 mW         78.5 mW
Wire length                                  296,349 um       295,906 um
Placed cells, synthesized cells              52,898, 42,889   53,672, 42,456
Exceptions, excepted endpoints               26, 1,572        26, 1,574
============================================ ================ ================

The worst setup path runs from lane 5's cell word to its first product
stage (``gen_lane[5].u_lane.cell_data[25]`` to
``stage1_product_sum[19]``), an adder-tree path of the kind that 1.1.2's
report listed among its five worst (+26.4 ps there). The drop counter's saturation is now synthesized with
the rest and has 111.1 ps to spare. The worst hold path ends on a bank's
write data (``gen_lane[10].u_lane.u_bank.u_macro/wdata_in[10]``), whose
clock now arrives through a gate and a buffer. The clock-gate enable
figures are the worst over the 152 gates' ``ENA`` pins in the sign-off
run's timing tables (``timing/MODE/CORNER/sta.tsv``); the worst setup is
lane 0's bank write gate and the worst hold the fit's ``u_best_gate``, and
the register-file gates' worst hold is 66.6 ps. The read and write clocks
of one macro arrive at most 11.0 ps apart at SS and 7.5 ps at FF (``make
clock-report``).

How the layout got there
------------------------

Three layouts were built on the way, each judged by a full sign-off run or
the power check alone (*Runs*):

* The register files' gates alone, on the RTL of commit e238c61: 84.0 mW,
  and the flow's slack +16.2 ps and +8.3 ps. The gates cost no timing that
  the repairs could not recover, and the bank write gates' enable, which
  comes from the read data's window test in the same cycle, kept more
  than 40 ps of setup slack.
* With the 36 register gates (commit 19787fa): 78.7 mW and a full sign-off
  pass but for the record, setup +15.3 ps and hold +9.3 ps. The floorplan
  check found a bank's write gate 6.87 um off its macro, over the 5 um
  that it allows: the timing-driven placement had pulled it toward its
  enable logic.
* With the gates moved beside their macros after the timing-driven
  placement (commit fe61989): all gates within 2.00 um, sign-off passed but
  for the record, and every own check passed. This is the release layout.

DRC windows
-----------

The sign-off ``drc`` check draws 59 of the 294 windows of the bounding box
for each seed. Beside the default draw, six further seeds ran on the build
of commit fe61989, whose GDS is merged from the release's DEF by the same
script, each with its own ``--out`` on three cores::

    signoff run signoff/tpf.toml --only drc --seed N -j 3 --out OUT_N

``scripts/drc_windows.py`` counted the windows that they drew together:

=========== ======== ========== ============= ================ ==========
Run         Windows  New        Drawn so far  Stock markers,   Deck time
                                              not judged
=========== ======== ========== ============= ================ ==========
default     59       59         59            160,459          698 s
seed 1      59       40         99            158,350          580 s
seed 2      59       28         127           148,255          528 s
seed 3      59       17         144           160,825          644 s
seed 4      59       11         155           149,563          589 s
seed 5      59       10         165           156,173          577 s
seed 6      59       6          171           157,537          585 s
=========== ======== ========== ============= ================ ==========

Every draw had 0 markers in the judged rules. 171 of the 294 windows were
drawn at least once; of the 123 never drawn, 35 lie wholly in the empty
notch.

What was not checked
--------------------

The sign-off ``rtl`` check rests 54 of its 38,569 compare points
(``u_fit.burst_count`` among them) on 20,000 random cycles, not on a proof,
as it did for 53 points in 1.1.2; the project's own equivalence check
passed on the final netlist. The mutant check's control score is 75%, one
survivor more than 1.1.2's, in the new logic and changing power only
(*Surviving mutants*). LVS traces metal to the cells' pins with the macros
as black boxes, and the register file's typical-only model makes macro
timing, power and IR drop estimates.
