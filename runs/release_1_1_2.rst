Release 1.1.2
=============

Release 1.1.2 of the block is commit 84a24f6. It is release 1.1 changed in
metal only: the drop counter holds at 0xFFFF until a core reset instead of
wrapping, and a ring capture reads the revision code 0x012
(*Mineral-TPF specification*, Release 1.1.2). The build folder was emptied,
and on that commit two runs were made in turn on eight cores:

.. code-block:: text

   make signoff     # base layout from 01f33f6, change order, views, sign-off, own checks
   make release     # the sign-off run again, with the release bars

A first pair of runs at commit e3af0fc gave the same verdicts and the same
final DEF. Commit 84a24f6 adds the bench case of design review row R23 and
changes nothing that the layout reads, so it became the release, and both
runs were made again from an empty folder on it.

``make signoff`` extracted commit 01f33f6 into ``build/base/tree``, built
release 1.1's finished layout there with that commit's own make files,
synthesized this tree's RTL, wrote the change script in the build
(``build/tpf/eco/patch.tcl``), applied it to the 1.1 layout and finished,
then ran the whole sign-off and ``make checks``. The change script is the
tooling's output and is not committed. The figures that the record check
compares were written by ``signoff run signoff/tpf.toml --record`` on a
build of the same files in another folder, run at commit c561113 and
committed as commit 60c7b94; that build's final DEF is byte for byte this
build's.

Base layout
-----------

The base layout that the release build made from commit 01f33f6 has this
final DEF:

.. code-block:: text

   13ac059c1d8805b5a278516bec511756165f2d20c9c0df8da55ad3e60586641e  build/base/build/tpf/6_final.def

A build of the 1.1 tree at commit 42f1a1b, whose flow files are 01f33f6's,
gave the same DEF byte for byte on this machine, and its sign-off run passed
with the record check of release 1.1 (``SIGNOFF PASS tpf: 30 passed``). The
DEF of the 1.1 release build itself was made on another machine and no
digest of it was kept, so the base is tied to it by the recorded figures
alone (setup +24.2 ps, hold +8.2 ps, 52,898 placed cells, all within the
record check), not byte for byte. The flow has given the same DEF on every
build at eight threads so far.

Verdicts
--------

``make signoff`` (sign-off folder ``build/signoff/tpf``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 143 s
   PASS  frozen       4 of 4 items passed, 156 s
   PASS  faults       11 of 11 items passed, 88 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   PASS check_masks: no base layer or cell instance differs, 12 masks to remake (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7), ...
   PASS compare_base_views
   checks: all passed

``make release`` (``build/signoff/release``, ``release`` true in its
``report.json``, nothing open):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  frozen       4 of 4 items passed, 134 s
   PASS  faults       27 of 27 items passed, 367 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels

The release bars plant 16 faults that need a layout or a build beside the
11 of every run, among them the tooling's refusal of a revision code that
does not step (``eco_revision_not_stepped``) and a cell moved in the GDS
(``masks_cell_moved``), and every one of them failed its target with the
message that ``signoff/tpf.toml`` names. ``signoff/pending`` lists nothing.

The patch
---------

The tooling compared the routed 1.1 netlist with the new netlist on 26,856
points and found 18 changed: the 16 drop counter bits and two revision
bits. It moved the loads of the drop counter's old enable net onto a new
one, built from the counter's own carry and six spare gates, and moved the
load of revision bits 0 and 1 each to the other tie of its pair.

=============================== ============================================
Item                            Value
=============================== ============================================
Spare cells used                2 AND2x2, 1 NAND2x1, 2 NOR2x1, 1 OR2x2
Revision ties                   bit 0 from TIEHI to TIELO, bit 1 from TIELO
                                to TIEHI
Pins reconnected                38, on 23 nets, 6 of them new
Nets rerouted                   23
Cells added, removed, moved,    0, 0, 0, 0 (sign-off ``frozen``: 4 of 4
resized                         items, base layers, pins, pin order and
                                outline unchanged)
Wire pieces changed, by layer   M1 114, M2 374, M3 333, M4 220, M5 139,
(DEF)                           M6 58, M7 14
Masks that differ (GDS)         M2 to M7 and V1 to V6, 12 in all
=============================== ============================================

The M1 pieces that the DEF changes lie inside the cells' own M1 pin
shapes, so the merged M1 mask is unchanged (``make check-masks``). The
spares' tie cells stay in place, with their nets now driving fewer inputs.

Timing before and after
-----------------------

========================================== =============== ===============
Figure (sign-off)                          1.1             1.1.2
========================================== =============== ===============
Setup slack, SS, functional                +24.2 ps        +11.9 ps
Hold slack, FF, both modes                 +8.2 ps         +8.2 ps
Hold into the bank macros, FF              +10.0 ps        +10.0 ps
Setup slack, SS, shift                     +526.6 ps       +526.5 ps
Scan outputs hold, FF, shift               +621.4 ps       +621.5 ps
Clock skew and port skew, SS               15.8, 6.9 ps    15.8, 6.9 ps
Clock slew at TT                           38.1 ps         38.1 ps
Static IR drop, VDD                        0.71%           0.71%
Power, workload at TT                      187.3 mW        187.3 mW
Wire length                                296,089 um      296,349 um
Exceptions, excepted endpoints             26, 1,574       26, 1,572
========================================== =============== ===============

The worst setup path is now the drop counter's bit 1. Its all-ones test
reuses the end of the counter's own ripple carry, which arrives at about
670 ps, and one spare OR2x2 drives the 18 loads of the old enable net,
among them an INVx2 with 26 loads of its own. The bank macros' write data,
1.1's worst paths, follow at +24.2 ps. Hold did not move: the patch only
slows the paths that it touches, and the worst hold paths lie elsewhere.

A second OR2x2 that takes half of the 18 loads was tried with the tooling's
estimate and not kept: bit 1 fell to -5.5 ps on estimated wires (-1.2 ps
combined with its routed slack), because the two free OR2 spares stand 12 to
15 um from the loads and the NOR2x1 before them then drives both.

Worst setup path, SS (``timing/func/SS/setup.rpt``, abridged):

.. code-block:: text

   Startpoint: u_sequencer.drop_count[0]$_DFFE_PP_
   Endpoint: u_sequencer.drop_count[1]$_DFFE_PP_
   Path Type: max
                       0.0404    0.0023    0.2449 ^ u_sequencer.drop_count[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        4    2.4265    0.0407    0.0776    0.3224 v u_sequencer.drop_count[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        4    1.9681    0.0339    0.0256    0.3480 ^ _053381_/Y (INVx1_ASAP7_75t_L)
        2    1.0888    0.0138    0.0284    0.3765 ^ _053468_/Y (AND2x2_ASAP7_75t_L)
        2    1.2554    0.0146    0.0243    0.4007 ^ _053471_/Y (AND2x2_ASAP7_75t_L)
        2    0.9752    0.0123    0.0106    0.4113 v _053472_/Y (INVx1_ASAP7_75t_L)
        3    1.7558    0.0165    0.0300    0.4414 v _053475_/Y (OR2x2_ASAP7_75t_L)
        2    1.0313    0.0136    0.0289    0.4703 v _053479_/Y (OR2x2_ASAP7_75t_L)
        3    2.1727    0.0182    0.0315    0.5018 v _053483_/Y (OR2x2_ASAP7_75t_L)
        3    1.7962    0.0171    0.0313    0.5332 v _053486_/Y (OR2x2_ASAP7_75t_L)
        3    1.6425    0.0160    0.0307    0.5638 v _053491_/Y (OR2x2_ASAP7_75t_L)
        4    3.2616    0.0227    0.0350    0.5989 v _053494_/Y (OR2x2_ASAP7_75t_L)
        3    1.5900    0.0215    0.0327    0.6316 v _053501_/Y (OR3x1_ASAP7_75t_SL)
        4    5.7376    0.0329    0.0419    0.6735 v _053505_/Y (OR2x2_ASAP7_75t_L)
        1    0.5733    0.0222    0.0154    0.6889 ^ spare_13_nor2_1/Y (NOR2x1_ASAP7_75t_L)
       18   13.4393    0.0880    0.0580    0.7468 ^ spare_13_or2_1/Y (OR2x2_ASAP7_75t_L)
       26   14.3619    0.0806    0.0609    0.8077 v _053466_/Y (INVx2_ASAP7_75t_L)
        1    0.5856    0.0190    0.0592    0.8669 v _053469_/Y (AO332x1_ASAP7_75t_L)
        1    0.6974    0.0134    0.0251    0.8921 v _053470_/Y (AND2x2_ASAP7_75t_L)
                       0.0134    0.0001    0.8921 v u_sequencer.drop_count[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           0.8921   data arrival time
                                           0.9041   data required time
                                           0.9041   data required time
                                          -0.8921   data arrival time
                                           0.0119   slack (MET)

The tooling's estimate against sign-off
---------------------------------------

Before it wrote the change script, the tooling timed the 1.1 layout on its
own parasitics and then on placement-estimated wires before and after the
edits. The table gives the 16 drop counter bits in ps: the routed slack of
1.1, the delay that the patch adds, the two combined, the slack on
estimated wires alone, and the sign-off slack of the patched layout from
OpenSTA on the sign-off parasitics at SS.

================ ======== ======== ======== ========= ======== =========
Endpoint         1.1      Added    Combined Estimated Sign-off Sign-off
                                                               less the
                                                               lower
================ ======== ======== ======== ========= ======== =========
drop_count[1]    +277.6   +264.5   +13.0    +8.7      +11.9    +3.2
drop_count[5]    +299.2   +274.2   +25.0    +21.7     +24.3    +2.5
drop_count[4]    +312.2   +279.4   +32.8    +29.4     +31.6    +2.2
drop_count[6]    +299.8   +260.0   +39.8    +36.8     +39.1    +2.2
drop_count[12]   +130.2   +92.5    +37.8    +40.6     +42.4    +4.6
drop_count[10]   +190.0   +152.0   +38.0    +41.1     +42.7    +4.7
drop_count[11]   +160.9   +122.2   +38.7    +41.0     +43.4    +4.7
drop_count[15]   +92.1    +53.4    +38.6    +41.1     +43.8    +5.1
drop_count[14]   +90.5    +51.3    +39.2    +41.1     +43.8    +4.7
drop_count[9]    +228.8   +189.3   +39.5    +41.7     +44.3    +4.7
drop_count[8]    +220.1   +181.0   +39.1    +42.2     +44.4    +5.3
drop_count[7]    +260.2   +220.7   +39.5    +42.1     +44.9    +5.4
drop_count[2]    +311.4   +264.4   +47.0    +42.9     +45.7    +2.8
drop_count[3]    +311.9   +264.4   +47.5    +43.2     +46.1    +2.9
drop_count[0]    +317.2   +264.0   +53.2    +49.1     +51.8    +2.8
drop_count[13]   +130.1   +83.2    +46.9    +49.7     +52.1    +5.2
================ ======== ======== ======== ========= ======== =========

The lower of the two estimates lay 2.2 to 5.4 ps under sign-off on every
bit, so the estimate erred on the safe side by a few picoseconds. It warned
of one endpoint under its 10 ps margin (bit 1 at +8.7 ps), which signed off
at +11.9 ps. Of the 30 endpoints that the estimate counted as changed, the
other 14 lost less than 5 ps and kept over 260 ps.

Mask change list
----------------

``make check-masks`` compared the base GDS (``build/base/build/tpf/6_final.gds``)
with the new one layer by layer, with a hierarchical XOR in KLayout, and
compared every cell instance of the top cell by master, place and
orientation. No cell instance and no base layer (wells, fins, active,
gates, implants, Vt layers, the contact and local-interconnect layers, the
boundary) differs.

======== ========== ============ ============== ===============
Layer    GDS layer  Shapes added Shapes removed XOR area, um^2
======== ========== ============ ============== ===============
M2       20/0       55           62             0.424
V1       21/0       36           36             0.023
V2       25/0       77           77             0.050
M3       30/0       73           53             1.149
V3       35/0       78           43             0.052
M4       40/0       62           24             3.530
V4       45/0       72           10             0.047
M5       50/0       46           4              2.476
V5       55/0       33           2              0.027
M6       60/0       24           3              3.262
V6       65/0       20           4              0.025
M7       70/0       8            2              1.752
======== ========== ============ ============== ===============

``PASS check_masks: no base layer or cell instance differs, 12 masks to
remake (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)``. The check failed on a copy
of the GDS with one cell moved by a site (fault ``masks_cell_moved``) and on
one with a square added on the gate layer (*The project's own checks*).

Hand-off views
--------------

``make views`` wrote the views again from the patched layout, and ``make
checks`` read each of them back (six readers). ``make compare-base-views``
built release 1.1's views in the base tree and compared:

.. code-block:: text

   compare base views: tpf.lef is the base release's, 3fbfb44ba7388d66
   compare base views: pin_order.csv is the base release's, 83c41436d4e75878
   PASS compare_base_views

The Liberty views at SS and FF, the netlist and the SPEF are new, since six
spare gates carry logic and 23 nets were routed again.

Report excerpts
---------------

Item lines of the sign-off run of ``make signoff`` (``report.json``, printed by
``scripts/report_excerpts.py build/signoff/tpf``):

.. code-block:: text

   verdict: PASS
   frozen: pass
     base_layers: 0 changes
     pins: 0 changes
     pin_order: 0 changes
     outline: 0 changes
   slack: pass
     setup/func/SS: 0.011935 ns (at least 0), u_sequencer.drop_count[0]$_DFFE_PP_/QN to u_sequencer.drop_count[1]$_DFFE_PP_/D
     hold/func/FF: 0.008197 ns (at least 0), u_reduce.u_divider.step_tag[1][40]$_DFF_P_/QN to u_sequencer.sweep_address[0]$_DFFE_PP_/SI
     setup/shift/SS: 0.52654 ns (at least 0), u_ring.window_data[20]$_DFFE_PP_/QN to u_ring.window3[8]$_DFFE_PP_/D
     hold/shift/FF: 0.008197 ns (at least 0), u_reduce.u_divider.step_tag[1][40]$_DFF_P_/QN to u_sequencer.sweep_address[0]$_DFFE_PP_/SI
     note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
   clocks: pass
     port_skew/func/SS/clk: 0.0067244 ns (at most 0.03472), gen_lane[11].u_lane.port_data[24]$_DFF_P_/CLK at 0.2191, mean 0.2258; 0 of 463 port registers over
     slew/func/TT: 38.075 ps (at most 60), gen_lane[5].u_lane.port_data[15]$_DFF_P_/CLK; 0 of 11906 pins over
   ir: pass
     drop/VDD: 0.71157 % (at most 3), 4.98 mV at clkbuf_leaf_86_clk (73.602, 125.01)
     drop/VSS: 0.69457 % (at most 3), 4.86 mV at gen_lane[11].u_lane.u_bank.u_macro (201.928, 44.16)
     note: static, with ideal supplies: VDD over its 63 pin shapes on M9; VSS over its 63 pin shapes on M9
   drc: pass
     gds/wires: 0 wires, vias or pins of the database are missing from the GDS
     gds/cells: 0 cells differ between the GDS and the database
     deck: ran 258 rules; markers in build/signoff/tpf/drc/violations.txt
     note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
     note: the deck ran on 59 of the die's 294 windows; --seed draws others
     note: 160744 markers lie in 19 rules that stock blocks break too, and are not judged
   lvs: pass
     gds/wires: 0 wires, vias or pins of the database are missing from the GDS
     gds/cells: 0 cells differ between the GDS and the database
     wells: 0 n-wells reach no tap (fill every row)
     devices: 0 shapes on device layers are drawn over the cells
     ports: 0 of 521 ports lack their label on their pin
     shorts: 0 shorts
     opens: 0 of 57873 nets open
     note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   routing: pass
     inside: 0 signal nets have a wire or pin wholly outside the die
     opens: 0 of 57871 signal nets open
     rules: 0 violations
     shorts: 0 shorts
     top_layer: 0 nets above M7
     top_supply_layer: 0 nets above M9
     note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Worst hold path, FF (``timing/func/FF/hold.rpt``, data path only):

.. code-block:: text

   Startpoint: u_reduce.u_divider.step_tag[1][40]$_DFF_P_
   Endpoint: u_sequencer.sweep_address[0]$_DFFE_PP_
   Path Type: min
                       0.0162    0.0016    0.1166 ^ u_reduce.u_divider.step_tag[1][40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.0848    0.0131    0.0290    0.1456 v u_reduce.u_divider.step_tag[1][40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6012    0.0063    0.0156    0.1612 v hold7470/Y (BUFx4_ASAP7_75t_L)
                       0.0063    0.0000    0.1612 v u_sequencer.sweep_address[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                       0.0304    0.0069    0.1428 ^ u_sequencer.sweep_address[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.0082   slack (MET)

Run times
---------

============================== ===========
Step                           Wall time
============================== ===========
Base layout from 01f33f6       2.5 min
Synthesis, patch and finish    1.3 min
Sign-off run                   14.2 min
Own checks                     5.0 min
Sign-off run with release bars 18.0 min
============================== ===========

What was not run
----------------

The sign-off DRC deck ran on the 59 windows of its default draw, not on
further draws of this layout. Its 19 stock rules were not judged. ASAP7 has
no LVS deck, so LVS traced the metal to the cells' pins with no device
extracted, and the register files were black boxes taken as their LEF pins.
The kit has no antenna rules. Macro timing, power and IR drop rest on a
typical-only model with a 10% derate. The tooling's estimate was compared
with sign-off at SS only.
