The project's own checks
========================

These scripts cover what the sign-off command does not measure. ``make
checks`` ran them on the release build (commit aac9ebb, empty build folder,
with that sign-off run's parasitics), and every one passed. Each was also
run once on a damaged input and failed, as the last column says. The
``[[fault]]`` entries of ``signoff/tpf.toml`` plant most of these damages
again under sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result on the release build
     - Damaged input and outcome
   * - Floorplan and scan
     - ``check-floorplan``
     - L-shaped die 208.28 x 130.14 um, aspect 1.600, notch 35.0% x 40.0%;
       nothing in the notch; starting utilization 56.0%, routed 60.0% (arm
       above the notch 55.8%, the rest 61.9%); 19 macros in R0 or MY, 7 in
       one row above the notch and 12 in two rows below; 397 lane and marker
       pins on the notch edges in order, on the outline; wires on M1 to M7;
       supply pins on M9; 16 chains of 193 to 782 flops, one clock domain
       each
     - Every macro turned to R180 or MX: 19 misses, FAIL; two lane pins
       swapped: FAIL
   * - Fixed outline
     - ``floorplan`` (a stop of the stage)
     - Starting utilization 56.0% on the fixed outline (tolerance one point)
     - A die 16.2 um wider: 51.3%, the stage stops
   * - Vt mix
     - ``check-vt``
     - SLVT 7.3% of 52,879 placed cells (limit 25%)
     - Every LVT cell swapped for SLVT: 100.0%, FAIL
   * - Clock tree
     - ``clock-report``
     - ``clk`` insertion 234.9 to 255.0 ps at SS, skew 20.1 ps, 463 port
       registers within 5.0 ps of the mean (limit 34.7 ps); at FF 132.8 to
       149.8 ps, skew 17.0 ps, port registers within 6.4 ps
     - Marker port register moved onto the clock root: 206 ps from the mean,
       FAIL
   * - Scan flush
     - ``scan-flush``
     - All 16 chains of the final netlist shift a pattern out after their
       traced length and polarity (11,906 flops)
     - First scan enable tied low: 197 wrong bits of 201 in chain 2, FAIL
   * - Scan-enable settling
     - ``check-scan-enable``
     - Latest ``scan_en`` arrival 1,674.6 ps at SS over 11,906 scan flops and
       78 clock gates, against the 2 ns settle time
     - A settle time of 1 ns: 1,341 late pins, FAIL; one flop's scan enable
       cut off the tree: a pin with no arrival, FAIL
   * - Four-state reset check
     - ``reset-check``
     - No unknown ``out_valid``, ``out_last`` or ``ring_out_data``, and
       ``out_data`` zero when not valid, over 1,396 cycles after both resets
     - The output stage's pending flags left out of the reset: 1,128 unknown
       outputs, FAIL
   * - Probed bench runs
     - ``bench-probes``
     - All 12 runs pass with the event counter preload, the qualified-data
       checks (94 to 3,048 window and 125 to 4,053 counter transfers a run,
       no violation) and the schedule invariants
     - Either fault of finding R10: all 12 runs fail, FAIL
   * - Equivalence of the routed netlist
     - ``equivalence``
     - Equivalent to the RTL with ``scan_en`` held low
     - ``out_valid`` and ``out_last`` swapped: no answer after 17 minutes,
       which the target reports as FAIL
   * - Exception endpoints
     - ``exception-report``
     - 13 exceptions in each mode, 212 endpoints under path exceptions in
       functional mode and 1,322 in shift mode, as the specification's
       constraints section lists them (a report, not in ``make checks``)
     - An added shift exception that matches no path: FAIL
   * - Hand-off views
     - ``check-views``
     - The LEF is the L with a free notch and 521 pins within reach; both
       Liberty views have every port and arc and meet the budgets; the SDC
       stands alone; the netlist links its 19 macros and every loaded net
       has parasitics; the pin order equals the LEF's
     - Six damaged views, one for each reader: FAIL each (below)
   * - Flow result
     - ``check-route``, ``check-layout``
     - Slack met at every corner after the change order (SS setup +13.0 ps,
       hold +8.2 ps at FF, the flow's figures), no router violation; all
       58,064 signal nets of two or more pins routed in one piece to each
       pin, the 19 macros inside the L-shaped core without overlap, on the
       2.16 um step, with all 3,952 signal pins on M4 tracks, and all
       224,394 supply pins on their own net, in 10 s
     - A figures file with -3 ps of setup at SS: FAIL; a missing file or
       pending list: FAIL; eight damaged routed layouts, a truncated DEF and
       a missing DEF: FAIL, as listed below

The layout check first ran on the routed stage (``5_route.def``) of a build
with the same 51,814 cells as the sign-off layout of that time. It reads the
DEF that ``ROUTED_DEF`` names, the change-order stage (``5_eco.def``)
unless you give another.

Hand-off views on damaged views
-------------------------------

Each damaged view is a copy written by ``tests/cases/faults/damage_views.py``
and read in a scratch copy of the project. Every reader passed on the clean
copy and failed on the damaged one.

============================================== ===================== ==========================================================
Damage                                         Target                Message
============================================== ===================== ==========================================================
M4 obstruction over the whole box              ``check-lef``         obstructions over the notch: 1
``lane_marker`` setup arc removed at SS        ``check-liberty-ss``  397 bits with setup and hold against clk, 1 missing
``source /opt/signoff/sdc.tcl`` added          ``check-sdc``         commands that need a sourced file or an inner pin: 1
``lane_data[0]`` net removed from the SPEF     ``check-netlist``     loaded nets without parasitics: 1
One macro removed from the netlist             ``check-netlist``     fakeregfile_64x64 macros: 18, expected 19
Two left-edge pins swapped in the pin order    ``check-pin-order``   first difference at place 2
============================================== ===================== ==========================================================

Layout check on damaged layouts
-------------------------------

Each damaged DEF is a copy of that routed DEF, written by
``tests/cases/faults/damage.py`` in the mode named in the first column, and
checked in a scratch copy of the project with the layout check on it
(``ROUTED_DEF=...``). Every run failed. A moved macro also takes its pins away
from their wires, so those runs count the 202 nets of that macro as well.

.. list-table::
   :header-rows: 1

   * - Damage
     - Change to the routed DEF
     - Counts reported
   * - ``unroute``
     - Wiring of net ``_000001_`` (4 pins) removed
     - Unrouted nets 1
   * - ``cut-pin``
     - The M2 segment and VIA12 onto one pin of ``_000001_`` removed
     - Nets with a pin that the wiring misses 1 (1 of 4 pins)
   * - ``split``
     - The VIA34 at (40.509, 42.012) of net ``_000007_`` removed
     - Nets with wiring in pieces 1 (2 pieces)
   * - ``overlap``
     - Macro ``gen_cell_buffer[0]`` moved onto ``gen_cell_buffer[1]``
     - Overlapping macro pairs 1; the wire ordering then stopped on a short
       (ODB-0390), and the target reported no verdict, FAIL
   * - ``off-step``
     - ``gen_cell_buffer[0]`` moved up by 0.096 um, two M4 pitches, to
       y = 99.456 um
     - Macros off the step 1, with its pins still on tracks
   * - ``flip``
     - ``gen_cell_buffer[0]`` mirrored in place, MY to R180
     - Macro pins between tracks 208 (all of its signal pins)
   * - ``notch``
     - ``gen_cell_buffer[0]`` moved to (155.378, 99.360) um, inside the notch
     - Macros in the notch 1
   * - ``supply``
     - VDD of cell ``_047673_`` added to the VSS net
     - Supply pins on another net 1
   * - Truncated
     - The first 40 MB of the DEF
     - DEF parser error (ODB-0421), cannot check
   * - Missing
     - No file
     - Cannot read

Damaged builds for the other checks
-----------------------------------

The same script damaged the final DEF or netlist of a scratch copy of the
build in place. Each target passed on the clean copy and failed on the
damaged one.

.. list-table::
   :header-rows: 1

   * - Target
     - Damage
     - Outcome
   * - ``check-floorplan``
     - ``lane-order``: ``lane_data[0]`` and ``lane_data[1]`` swap places
     - Lane pins out of order, 1 miss, FAIL
   * - ``check-vt``
     - ``slvt``: 7,850 LVT cells swapped for SLVT, one cell over 25%
     - SLVT 12,954 of 51,814 cells, FAIL
   * - ``clock-report``
     - ``clock-root``: the ``out_valid`` register clocked from the ``clk``
       port's own net
     - 192.5 ps from the mean at SS and 115.7 ps at FF (limit 34.7 ps), FAIL
   * - ``scan-flush``
     - ``scan-enable``: scan enable of one flop of chain 2 tied low
     - 166 wrong bits of 202 in chain 2, FAIL
   * - ``reset-check``
     - The output stage's pending flags left out of the core reset
       (``tests/cases/faults/output_pending_unreset.patch``)
     - 1,128 unknown ``out_valid`` and ``out_last`` values, FAIL
   * - ``check-layout``
     - ``cut-pin`` on the change-order stage's DEF
     - Nets with a pin that the wiring misses 1, FAIL

Not covered: the equivalence checker never returned a clean "not equal" on a
damaged netlist of this size, only "no answer", which fails. The reset check
covers both resets from power-up; single-domain resets in mid-traffic are
covered by the testbench. A register without reset that its neighbours
clear within a few cycles stays invisible to the reset check. Moving
``out_valid`` into a process without reset, or taking the reset off the
event cycle count, passed it, because the reset inputs of ``out_valid`` set
it within a cycle, and the count settles at the first accepted marker before
any output is due.

The layout check judges connectivity from the wire ordering of the database,
which attaches a pin to a wire that touches its shape; it does not measure
spacing or width, which the router's own check and the sign-off decks cover.
It checks that every supply pin is on its net, not that the grid reaches the
pin. A wire that shorts to another net's pin stops the ordering, so the
target fails after the macro and supply counts without a verdict line.

Release 1.1
-----------

``make checks`` ran again on the 1.1 layout, built from an empty folder at
commit aaacac8 and again at the release commit (*Release 1.1* run record),
and printed ``checks: all passed`` both times. The spare cells and the
revision code brought one new check and changed what three others count.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result on the 1.1 build
     - Damaged input and outcome
   * - Spare cells
     - ``check-spares``
     - 552 spares in the planned mix and 552 tie cells; 0 of 1,308 spare
       inputs off a tie net, no spare output with a load; every register
       within 20.4 um of a spare of each kind (limit 25 um); 24 revision
       ties, 12 of them with loads, as in the synthesized netlist
     - One spare's input taken off its tie net: ``MISS spare inputs off a
       tie net: 1 of 1308``, FAIL (fault ``spare_input_untied``); a spare
       removed, a spare moved 267 um away, a revision tie removed, and a
       missing synthesized netlist each failed as well
   * - Revision ties in synthesis
     - ``synth`` (a stop of the stage)
     - ``revision tie cells: 24, each bit selected at its segment register``
     - No keep on the cells: both cells of several bits gone, the stage
       stops; a capture that takes a constant instead of the code: ``bit 0
       reaches u_ring.segment[12] from 0 cells``, the stage stops
   * - Floorplan and scan
     - ``check-floorplan``
     - Starting utilization 56.4% with the 1,104 spare and tie cells, routed
       60.2%; 16 chains of 193 to 782 flops; 54 spare flops counted apart,
       none on a chain
     - as for release 1.0
   * - Vt mix
     - ``check-vt``
     - SLVT 9.4% of the 51,794 cells of the design, the spares and ties apart
     - as for release 1.0; the damage now leaves the spares out of its count
   * - Scan flush and scan enable
     - ``scan-flush``, ``check-scan-enable``
     - 16 chains flushed, 54 spare flops apart; latest ``scan_en`` arrival
       1,128.1 ps at SS over 11,906 scan flops and 78 clock gates
     - as for release 1.0; the scan-enable cut now skips the spare flops,
       whose SE is tied
   * - Change-order tooling
     - ``eco-patch``
     - On an unchanged RTL: ``compared 26856 points: 0 changed``, exit 0
     - The window acknowledge moved to the ring clock: ``FAIL eco_patch:
       register u_ring.window_acknowledge$_DFF_P_ changes its clock, a
       clock-domain change that the change order cannot follow``, no script
       written (fault ``eco_clock_domain_change``)

The clock report read ``clk`` insertion 233.0 to 254.6 ps at SS (skew 21.6
ps, port registers within 5.8 ps of their mean) and 132.2 to 149.2 ps at FF
(port registers within 6.3 ps). All six view readers and the equivalence
check passed on the 1.1 views and final netlist.

Release 1.1.2
-------------

``make checks`` ran on the 1.1.2 layout, built from release 1.1's commit
and patched in metal only (*Release 1.1.2* run record), and printed
``checks: all passed``. Two checks are new, and the spare check now reads
the change script.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result on the 1.1.2 build
     - Damaged input and outcome
   * - Mask changes
     - ``check-masks``
     - No base layer or cell instance differs; 12 masks to remake, M2 to
       M7 and V1 to V6 (``build/checks/masks/masks.csv``), 140 to 153 s
     - One logic cell moved by a site: ``FAIL check_masks: cell instances
       differ: 1 moved`` (fault ``masks_cell_moved``); a square on the gate
       layer: ``base layers differ: Gate drawing 7/0``; a shape on a layer
       that the map lacks, an unreadable file and a missing base layout
       each failed too. An M3 wire moved and a via added passed, listing
       those layers.
   * - Abstract and pin order against the base release
     - ``compare-base-views``
     - ``tpf.lef`` and ``pin_order.csv`` byte for byte release 1.1's
     - A copy of the LEF with one pin renamed: ``tpf.lef differs from the
       base release's``, ``FAIL compare_base_views``
   * - Spare cells
     - ``check-spares``
     - 546 free spares and 552 ties; the six spares that the change script
       took count against the plan and as logic; the lattice as placed
       within 20.4 um of every register; the free spares alone: AND2 36.6
       um, NOR2 35.9 um, OR2 35.9 um, NAND2 20.2 um; 24 revision ties as in
       the synthesized netlist
     - as for release 1.1 (fault ``spare_input_untied``); before the check
       judged the lattice with the taken spares counted, a patched layout
       failed its reach rule with the free spares 35 to 37 um away
       (Design review, R19)
   * - Change-order tooling
     - ``eco-patch``
     - 0x011 to 0x012, ``as a metal-only change asks``
     - The release RTL with the code left at 0x011: ``FAIL eco_patch: the
       revision code goes from 0x011 to 0x011, but a metal-only change
       steps the metal field by one and keeps the major and minor fields,
       so it must read 0x012`` (fault ``eco_revision_not_stepped``)

The floorplan and scan check read the base build's floorplan DEF and found
the 16 chains of 193 to 782 flops and 60.2% utilization of 1.1; the scan
flush, the scan-enable check (latest arrival 1,128.1 ps), the Vt mix (SLVT
9.4%), the clock report, the layout check, the six view readers and the
equivalence check passed as on 1.1.

Six-lane derivative
-------------------

The checks now run for one level at a time. ``make checks`` judges the
12-lane block ``tpf`` into ``build/checks/`` as before, and ``make
LEVEL=tpf6 checks`` judges the six-lane derivative into
``build/checks/tpf6/``, with the lanes, chains and register files of the
level's design description and the names below its wrapper
(*Mineral-TPF verification*, Six-lane derivative). One check is new, for
the design review's finding D1 (*Design review*). ``check-floorplan`` holds
the placed lane pins to ``UPPER_LANES`` of the level's top RTL
(``rtl/tpf.sv`` or ``rtl/tpf6.sv``). Lanes 0 to ``UPPER_LANES`` - 1 and
``lane_marker`` must lie down the notch's vertical edge, and the others
along its horizontal edge.

At commit 8dfa833, ``make LEVEL=tpf6 checks`` ran on the first ``tpf6``
layout (final DEF sha256 b46e1a9145fda14b...) in 3 min 22 s on 3 cores,
and all checks passed::

    PASS check_floorplan: 6_final.def, utilization 60.8%, 13 chains
    PASS vt_mix: SLVT 15.2% of 39123 cells on 6_final.def, limit 25%
    PASS check_spares: 6_final.def, 504 spares and 504 ties, every register within 23.2 um of a spare of each kind (limit 25.0 um), 24 revision ties
    PASS clock_report: SS and FF, port register arrival within 5% of the period on every clock
    PASS scan_flush: 6_final.v, 13 chains of 193 to 755 flops shift their pattern out after their length, 50 spare flops apart
    PASS reset_check: no unknown control output in 1396 cycles after both resets acted, every register-file clock gate closed in reset
    PASS bench_probes: every run passed with the probes bound
    PASS scan_enable_check: 9361 enable pins settle within 2000.0 ps, worst 1195.4 ps
    PASS check_layout: 5_eco.def
    PASS equivalence: 6_final.v equals the RTL with scan_en low

The six view readers passed (``lef``, ``liberty`` at SS and FF,
``view_sdc``, ``netlist_spef`` with 10 macros, ``pin_order`` with 315
pins). Of the reports outside ``make checks``, the exception report passed
in both modes and the timing classes at SS and FF, the port-duty bench
counted 10 register files on the workload, and the power report gave
46.69 mW against release 1.3's 85.21 mW. On the 12-lane build of the same
tree each check gave release 1.3's verdict. Both builds had no sign-off
run in their folders, so the timing checks read the flow's own extraction
of the final layout, which puts ``scan_en`` on the 12-lane build at
1,425.4 ps where release 1.3's sign-off parasitics gave 1,406.6 ps:

============================ ================================== =====================================
Check                        ``tpf``, 12-lane build of the tree ``tpf6``, first layout
============================ ================================== =====================================
Floorplan and scan           60.9% routed, 16 chains            60.8% routed, 13 chains, lanes 0 and
                                                                1 on the vertical edge, one macro row
                                                                under the notch
Vt mix                       SLVT 18.0% of 53,436 cells         SLVT 15.2% of 39,123 cells
Spare cells                  552 spares, registers within 20.4  504 spares, registers within 23.2 um
                             um of a spare of each kind         of a spare of each kind
Scan flush                   16 chains of 193 to 782 flops      13 chains of 193 to 755 flops
Scan-enable settling         worst 1,425.4 ps                   worst 1,195.4 ps over 9,361 pins
Hand-off views               19 macros in the netlist           10 macros, 315 pins in the pin order
Equivalence                  equal to the RTL, ``scan_en`` low  equal to the RTL, ``scan_en`` low
============================ ================================== =====================================

The lane-split check and the limit of macro rows were seen to fail on
damaged layouts:

.. list-table::
   :header-rows: 1

   * - Damage
     - Outcome
   * - ``damage.py lane-split`` on ``tpf6``: lane 2, the first of the
       horizontal edge, moved onto the vertical edge, a 3/3 split
     - ``first: lane split UPPER_LANES 2 of tpf6.sv: lanes 0 to 1 and
       lane_marker down the notch's vertical edge, 2 to 5 along its
       horizontal edge, 1 elsewhere lane 2 (notch_vertical)``, FAIL. The
       check of the split by edge length passes this placement.
   * - The same damage on ``tpf``, lane 5 moved
     - ``1 elsewhere lane 5``, FAIL
   * - A macro stacked under the notch of ``tpf6``, whose settings allow
       one row there (``notch_macro_rows``)
     - ``7 macros in 2 rows below it, at most 1``, FAIL

``signoff/tpf6.toml`` plants the lane split as ``floorplan_lane_split``,
beside the 18 faults of these checks that the 12-lane configuration
carries, each with the derivative's paths and messages. Two other changes
came with the derivative. The ``scan-enable`` damage now passes over spare
flops, since the ``tpf6`` netlist lists a spare flop first and its scan
enable is tied already. The scan flush now also fails when the netlist's
scan-input count differs from the plan.

``compare-base-views`` and ``check-masks`` did not run, since ``tpf6`` is
a first release with no base layout. The 19 faults of the checks
at six lanes were each seen to fail by their commands, but no sign-off run
of the derivative has planted them yet.
