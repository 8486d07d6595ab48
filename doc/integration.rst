Integration notes
=================

This note is for you if you place ``tpf`` in a chip. The block is a hard
macro on ASAP7 with an L-shaped outline whose notch, at the top-right corner,
is left for the clustering block that feeds it. The ports and their behaviour
are specified in the interface document (*Mineral-TPF interface*). The
six-lane derivative ``tpf6`` is a separate hard macro, described at the end
of this note (Six-lane derivative).

Release 1.4 and six-lane release 1.1
-------------------------------------

Both levels are built again on all layers, from one change of the RTL:
``ring_rst_n`` is synchronized to ``clk`` as well as to ``ring_clk``, and
the core holds the reset windows while the ring is in reset
(*Mineral-TPF interface*, Resets). Earlier releases could run events under
window values that the ring never held when the core reset ended before
the ring reset had acted after power-up. For you:

* Release the two resets in either order. An event whose marker comes
  while the ring is in reset uses the reset windows (300, 150 and 200).
* ``ring_rst_n`` now reaches a synchronizer in each domain, and the view
  SDC bounds its wire to one core period, as for ``rst_n``.
* A ring capture reads 0x041 at ``tpf`` and 0x111 at ``tpf6``.
* The outline, the pins and their order are those of release 1.3 and of
  ``tpf6`` release 1.0.2, and so is the abstract. Every other view is new:
  take all of them.

Six-lane derivative, release 1.0.2
----------------------------------

Release 1.0.2 of ``tpf6`` is release 1.0 changed in metal only. Its VDD
strap at the core's left edge, a pin shape 0.060 um wide in 1.0, is now a
whole strap 0.96 um wide at x 1.266 to 2.226 um (Power), and a ring capture
reads 0x102. Cells, signal pins, pin order, outline and timing are 1.0's.
Take all of 1.0.2's views, since the abstract differs from 1.0's in that
pin shape, and the netlist, parasitics and models in the revision ties.

Views of the integration trial
------------------------------

The abstracts of release 1.3 of ``tpf`` and release 1.0 of ``tpf6`` are
replaced by new ones, written from the same layouts, which leave M9 and Pad
unobstructed. The old abstracts obstructed M9 over the whole L, including
the 2.1 um between each supply strap's end and the outline. M9 is the kit's
top routing layer, so no chip strap could reach a block strap without
crossing the obstruction (Integration trial). The block has nothing on M9
but its supply straps, which are pins, and nothing on Pad. Every other view
is unchanged, and so are the final DEF, the netlist and the GDS. Take the
new ``tpf.lef`` and ``tpf6.lef`` with the rest of each release's views.

Release 1.3
-----------

Release 1.3 is the 1.6 GHz speed grade: release 1.2 closed at a core clock
of 625.0 ps on all layers, for a backend that runs the core at 40 times the
40 MHz bunch clock. Its function at the ports, the 648-cycle slot and the
600-cycle latency are release 1.2's, and a ring capture reads 0x031. For
you:

* Drive ``clk`` at 1.0 to 1.6 GHz (625.0 ps at 1.6 GHz). The latency of 600 cycles then
  ends 375.0 ns after the first cell (416.7 ns at 1.44 GHz), and an 18-chip
  backend at 1.6 GHz sends an event every 720 cycles, which the slot covers.
  Release 1.2 (682787b) stays the 1.44 GHz grade.
* The port budgets are unchanged and stay in ns as the interface states
  them: lanes and marker 245 ps in and the cluster stream 345 ps out, from
  the mean clock arrival; ring ports 2.25 ns of the 5 ns ring period; scan
  shift at 100 MHz with the tester timing of release 1.2. At the shorter
  period the block keeps less time inside, not you at the ports.
* The timing views (Liberty at SS and FF, the view SDC, the netlist with
  its parasitics) are written at 625.0 ps: the view SDC's ``clk`` has that
  period, and its maximum delays on the scan, reset and crossing paths are
  one core period of 625.0 ps. Time the block at the period of your chip's
  grade; the views of release 1.2 stay those of the 1.44 GHz grade.
* The outline, the pins and their order are release 1.2's. Sign-off's
  ``frozen`` check holds them to the 1.2 layout, which make rebuilds from
  its commit, and ``make compare-base-views`` finds the abstract
  (``tpf.lef``) and the pin order (``pin_order.csv``) byte for byte 1.2's.
* Every cell was placed and every net routed anew, so every mask is new.

Release 1.2
-----------

Release 1.2 is built on all layers to cut the block's power from 187.3 mW
to 78.5 mW on the sustained workload (*Mineral-TPF specification*, Power),
by clock gates on the register files' ports and on most of the registers
that were clocked in every cycle. Its function at the ports is release
1.1.2's, and a ring capture reads the revision code 0x021. For you:

* The outline, the pins and their order are release 1.1.2's. Sign-off's
  ``frozen`` check holds them to the 1.1.2 layout, which make rebuilds from
  its commit, and ``make compare-base-views`` finds the abstract
  (``tpf.lef``) and the pin order (``pin_order.csv``) byte for byte 1.1.2's.
  A floorplan made for 1.1.2 takes 1.2 unchanged.
* Every cell was placed and every net routed anew, so every mask is new. A
  chip that carries 1.1.2 takes 1.2 only with a full mask set.
* The netlist, the parasitics and both timing models are new. The port
  budgets and the constraints are unchanged, and the models meet them with
  slacks close to 1.1.2's (Port timing).
* The scan chains are re-stitched on the new placement: still 16 chains,
  of 193 to 782 flops, with 11,907 flops in all (one more, a busy flag of
  the fit's divider). Every one of the block's 152 clock gates, 38 of them
  on register-file clocks, takes its test enable from ``scan_en``, so the
  register files are clocked throughout shift as before.

Release 1.1.2
-------------

Release 1.1.2 is release 1.1 changed in metal only (*Mineral-TPF
specification*, Release 1.1.2): the drop counter holds at 0xFFFF until a
core reset, and a ring capture reads the revision code 0x012. Every cell,
pin and edge of the outline is where release 1.1 has it, so a chip that
carries 1.1 takes 1.1.2 by new metal masks alone. ``make check-masks``
compares the two GDS files layer by layer. On the release build these
masks differ, and no other layer does:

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

M1, V7 and up, the supply straps, the pins and every layer of the cells
are unchanged, and no cell instance moved. The abstract is the same file as
1.1's, and the pin order the same list. The netlist, the parasitics and the
timing models were new, since six spare gates carried logic and 23 nets
were routed again. Take all of the views of a release from its own build.

Views
-----

``make finish`` builds the layout and ``make views`` the other hand-off
views from a clean checkout, into ``build/tpf/`` and ``build/tpf/views/``:

================================= ==================================================
File                              Use
================================= ==================================================
``build/tpf/6_final.gds``         layout, merged with the standard cells
``build/tpf/views/tpf.lef``       abstract with the L outline, pins and obstructions
``build/tpf/views/tpf_ss.lib``    timing model at SS, 0.63 V, 100 C
``build/tpf/views/tpf_ff.lib``    timing model at FF
``build/tpf/views/tpf.v``         final netlist
``build/tpf/views/tpf.spef``      extracted parasitics
``build/tpf/views/tpf.sdc``       the block's functional constraints
``build/tpf/views/pin_order.csv`` pin order on each edge
================================= ==================================================

The macro models of ``fakeregfile_64x64`` are typical only, so every figure
that involves them is an estimate with a 10% derate.

Abstract
~~~~~~~~

A LEF macro is a rectangle, so the abstract gives the bounding box as its
size, 208.278 x 130.14 um, and the L in its obstructions. On every layer up
to M8 the obstruction is the two rectangles (0, 0)-(208.278, 78.03) and
(0, 78.03)-(135.378, 130.14), and no obstruction covers the notch from
(135.378, 78.03) to (208.278, 130.14). The abstract writer blocks the whole
bounding box, so the view step cuts each of its obstructions down to the L.
M9 and Pad carry no obstruction: M9 holds only the supply straps, which are
pins, and the view step fails if the block has any other shape on either
layer.

The ASAP7 technology LEF defines no OVERLAP layer. Given an abstract whose
obstructions began with an OVERLAP polygon, OpenROAD's ``read_lef`` reported
an undefined layer and kept none of the macro's obstructions, so the
abstract has no OVERLAP shape. A tool that
reads only the macro's size sees the bounding box. OpenROAD keeps no other
outline for a macro, so place the clustering block in the notch by its
coordinates and keep it fixed. Placed so in the trial's parent, it was
accepted by ``read_def``, and pdngen and both routers kept to the L's
obstructions (Integration trial).

Constraints
~~~~~~~~~~~

The constraints stand alone: they source no file, and every port delay is a
number counted from the edge at the clock port. The block's own constraints
time the ports from the clock arrival at a register at the mean arrival, so
the view step adds that register's arrival to each budget, the late arrival
at SS for the maximum delays and the early one at FF for the minimum delays.
Use the maximum delays with the SS model and the minimum delays with the FF
model. Both models and the constraints are written with undriven clock
ports, so they count the block's clock tree from its clock pins.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads every view back in the
tool that would consume it in a chip and prints ``PASS`` or ``FAIL`` for
each. A missing file, a line that a check cannot parse or a reader that
stops without its verdict fails. Set ``VIEWS_DIR`` (or ``VIEWS_LEF``,
``VIEWS_SDC`` and the like, one a file) to check views elsewhere,
``VIEWS_WORK`` for the logs and ``VIEWS_PIN`` for a command prefix such as
``taskset -c 13``.

=================== ======== ======================================================
Target              Tool     What it checks
=================== ======== ======================================================
``check-lef``       OpenROAD size and class, no obstruction over the notch, the L
                             covered on M1 to M8, every signal pin within 1 um of
                             an edge with no obstruction of its layer between it
                             and the outline, supply pins on M9 with no
                             obstruction between each strap's ends and the
                             outline
``check-liberty``   OpenSTA  at SS and FF: every port's direction and width against
                             the interface, setup and hold arcs of ``lane_*`` and
                             ``ring_in_*``, clock-to-output arcs of ``out_*`` and
                             ``ring_out_*`` against their own clock only, and the
                             port slack of a top that instantiates the block
``check-sdc``       Python   only plain constraints, no sourced file or inner pin,
                             clock periods of the limits, a maximum and a minimum
                             delay on every budgeted port
``check-netlist``   OpenSTA  the netlist links with its 19 macros, every net with
                             a load has parasitics, port slack at SS
``check-pin-order`` OpenROAD the pin order lists exactly the abstract's pins, at
                             their places and in their order along each edge
=================== ======== ======================================================

Pins
----

The lane pins and ``lane_marker`` lie on the two inner edges of the notch,
in the clustering block's pin order: lanes 0 to 4 from the top of the
vertical edge down to the inner corner, the marker at the corner, and lanes 5
to 11 to the right along the horizontal edge. Each lane's pins are
``lane_valid[L]`` followed by ``lane_data[32L]`` to ``lane_data[32L+31]``.
The output stream is on the left edge. Clocks, resets, ring and scan pins
are on the bottom edge. Signal pins are on M4 (left and right edges and the
notch's vertical edge) and M5 (top, bottom and the notch's horizontal edge),
and the supply pins ``VDD`` and ``VSS`` on M9. Every signal pin is 0.192 um
long and ends on the outline.

Place the block so that the centre of each pin on the notch's edges lies
in a global-routing cell that reaches past the edge. Otherwise the pin's
cell lies wholly inside the block's obstruction and the global router
finds no capacity from it. With 0.57 um cells and the block's corner at
8.64 um from the die's, the 12-lane notch's horizontal edge lay 0.03 um
above a cell boundary and global routing overflowed at 185 edges. At
17.28 um it routed clean (Integration trial). In OpenROAD 26Q2,
``global_route -grid_origin`` did not move the cells.

Inside the block the notch is blocked on every layer. On M4 and M5 the
blockage stands 0.072 um, their spacing to wide metal, off the notch's
edges, and on the other layers it is flush with them. A pin end on the
outline keeps that spacing, and no wire of the block fits outside the
outline.

The pin order file has one row a pin, with the columns ``edge``, ``order``,
``pin``, ``layer``, ``x_um`` and ``y_um``. The place is the pin's centre. An
edge is named by its two corners, and its pins are numbered from the first
corner:

=========================================== ====== ================================
Edge                                        Pins   Contents
=========================================== ====== ================================
``(0 0)-(0 130.14)``, left, upward          66     ``out_valid``, ``out_data``,
                                                   ``out_last``
``(135.378 130.14)-(135.378 78.03)``, down  166    lanes 0 to 4, then the marker
``(135.378 78.03)-(208.278 78.03)``, right  231    lanes 5 to 11
``(208.278 0)-(0 0)``, bottom, leftward     56     clocks, resets, ring and scan
=========================================== ====== ================================

Clocks and resets
-----------------

Drive ``clk`` at 1.0 to 1.6 GHz (release 1.3 and later; up to 1.44 GHz
for release 1.2 and earlier) and ``ring_clk`` at 200 MHz, asynchronous to
each other. Both must run during a reset of either domain, which lasts at least
four cycles of its own clock. ``rst_n`` and ``ring_rst_n`` are asynchronous
and are synchronized inside. After a core reset the block accepts no marker
for 650 cycles.

Port timing
-----------

================== ========= ===============================================
Ports              Budget    Reference
================== ========= ===============================================
``lane_*``         245 ps    input delay from the mean clock arrival
``out_*``          345 ps    output delay to the mean clock arrival
``ring_in*``       2.25 ns   input delay in the 5 ns ring period
``ring_out*``      2.25 ns   output delay in the 5 ns ring period
================== ========= ===============================================

Port registers are clocked within 5% of the period of the mean arrival of
``clk`` at the block's registers. Every port is timed with a
``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.

The table below sets the models against the budgets. The delay is the one
the constraints give at the corner, counted from the clock port. The model
figure is the worst port's setup or hold time, or its clock-to-output time,
at that corner. The slack comes from ``make check-liberty`` on a top that
instantiates the block, and the sign-off slack is the worst slack of a path
through those ports in ``signoff run signoff/tpf.toml`` on the same layout.
Both are from the release 1.0 build (closure run record). The views of
release 1.1 passed the same checks with model slacks a few picoseconds
away, for example 224.1 ps of setup at SS and 17.0 ps of hold at FF on
``lane_*``, and the table was not drawn up again for them. Those of
release 1.2 gave these model slacks in ``make check-views`` (*Release 1.2*
run record):

============= ================ ================
Ports         Setup at SS, ps  Hold at FF, ps
============= ================ ================
``lane_*``    228.8            16.1
``out_*``     167.7            41.1
``ring_in*``  2242.4           18.3
``ring_out*`` 2540.8           60.8
============= ================ ================

============= ========= ====== ===================== ====== ========
Ports         Check     Delay  Model figure          Slack  Sign-off
============= ========= ====== ===================== ====== ========
``lane_*``    setup, SS 438.4  setup 0.7             224.7  218.2
``out_*``     setup, SS 151.6  clock to output 354.0 168.8  179.3
``ring_in*``  setup, SS 2314.9 setup -483.0          2170.2 2177.7
``ring_out*`` setup, SS 2185.1 clock to output 295.8 2499.1 2507.4
``lane_*``    hold, FF  101.6  hold 79.1             20.2   16.6
``out_*``     hold, FF  -101.6 clock to output 151.1 41.5   40.6
``ring_in*``  hold, FF  36.1   hold 12.2             21.7   18.6
``ring_out*`` hold, FF  -36.1  clock to output 101.6 57.5   58.4
============= ========= ====== ===================== ====== ========

All figures are in ps. The model agrees with the sign-off slack of the same
ports within 10.5 ps at SS and 3.6 ps at FF. The sign-off run differs from
the model in its driven clock port, its own extraction and its own
reference register at the mean arrival.

Test
----

With ``scan_en`` high, 16 chains shift at 100 MHz on both clocks, chains 0 to
14 on ``clk`` and chain 15 on ``ring_clk``. Scan chains invert their data,
because the ASAP7 scan flop has only an inverted output. ``make scan-flush``
traces each chain's length and polarity on the final netlist and shifts a
pattern through it. Every flop of the block's logic is on a chain, and every
clock gate takes its test enable from ``scan_en``.

The layout also holds 552 spare cells for changes in metal only, among them
54 scan flops (*Mineral-TPF specification*, Floorplan, Spare cells). They
are named ``spare_*``, every input of each is tied low by its own tie cell,
and no output drives a load, so they take no part in shift or capture and
no chain holds them. A test program that counts the block's flops counts
them apart. Release 1.2 lays the spares out anew and uses none of them. A
later change that takes a spare flop puts it on the nearest chain of its
clock, and the chain lengths in its run record then apply.

The tester drives ``scan_in[i]`` 4.5 to 5.5 ns after the rising edge of the
chain's clock at its port and samples ``scan_out[i]`` 8.5 to 9.5 ns after it
(*Mineral-TPF interface*, scan). The shift constraints time both against
that clock, setup at SS and hold at FF, with no exception on the scan ports.

Drive ``scan_en`` to its new value at least 2 ns before the first shift edge
and at least 2 ns before the capture edge, counted from the rising edge of
the clock at its port. Neither mode times the buffer tree from ``scan_en``
to the scan flops and clock gates, because both hold the enable constant.
On the release 1.2 build with the sign-off parasitics, ``make
check-scan-enable`` measured a latest arrival of 1.27 ns at SS over 12,059
enable pins (1.13 ns in release 1.1, 1.67 ns in release 1.0), which leaves
room for the pins' own setup time. The check fails if any enable pin is later than 2 ns.
Outside test, hold ``scan_en`` low, since the functional constraints take it
as constant.

Power
-----

``VDD`` and ``VSS`` are pins on M9, one for each strap, 0.96 um wide and
1.62 um apart with the nets alternating. Each runs from the bottom of the
core to its top, or to the notch where it lies under it. Its ends lie
2.12 to 2.15 um inside the outline at the bottom and top, and 0.5 um below
the notch. The
specification's power-grid section gives the block's layers.

M9 is the kit's top routing layer, so nothing reaches a strap from above.
Join the chip's grid to every strap on M9 itself:

* Run one chip strap over each block strap, of its net, width and place:
  3.24 um pitch per net, the first strap VSS, centred 2.578 um from the
  block's left edge (``tpf``) or 3.28 um (``tpf6``). ``tpf6`` has one more
  strap off that pattern, VDD, centred 1.746 um from its left edge and
  0.574 um from the VSS strap beside it (x 1.266 to 2.226 um, y 2.151 to
  31.09 um). It is the only feed of the 54 rows between the core's edge and
  the result table, so it must be joined. pdngen leaves out a strap that
  close to another net's, although the kit allows 0.5 um at this width:
  lay it by hand, as the trial does.
* Carry each chip strap past the strap's ends to the outline and on to the
  chip's ring or grid in the channel, joined there by V8 arrays from M8.
* Build these straps with pdngen before the block is placed, or with it
  out of the database, and then place the block. With the block in place,
  pdngen keeps its straps 1.0 um clear of every supply pin of the block,
  its own net's included. It also drops the channel pieces of the net
  whose straps come first.

The trial's parent did this at both levels and joined every strap
(Integration trial). Every supply pin shape of both levels is at least
0.96 um wide, and ``make check-lef`` fails an abstract with a narrower one.
The grid step widens any strap piece that pdngen cuts narrower than a
strap, so that no later layout has one (*Mineral-TPF specification*, Power
grid, Strap pieces at the core's edge).
``tpf6`` release 1.0 had a VDD pin shape 0.060 um wide in the place of the
strap above. No chip strap fits over it, and it was the only feed of those
rows, so a chip built on that abstract would leave 457 cells, 31 of them
``out_*`` buffers, without VDD. Use the abstract of release 1.0.2 or later.

The static drop limit of 3% per rail is the block's own share, with the
block fed along its whole M9 straps. The chip's grid and bumps add their own
drop on top of it. The power figure comes from the workload's activity at
TT. The register file's model charges 1.345 pJ for every edge at each of
its two clock pins, and the limits add 0.8 mW for each register file, an
estimate of the SRAM load that the model leaves out. Release 1.2 draws
78.5 mW, against 187.3 mW in release 1.1.2, because the register files'
clock pins now switch only at their ports' accesses
(*Mineral-TPF specification*, Power).

Six-lane derivative
-------------------

The six-lane derivative ``tpf6`` is the block built with six lanes for the
six-lane clustering block (*Mineral-TPF specification*, Six-lane
derivative). It is a first release, with a new outline and new pins, and
this note holds for it with the differences below.

* Its clocks, port budgets, shift timing and ``scan_en`` settling are those
  of release 1.3 (Clocks and resets, Port timing, Test). Drive ``clk`` at
  1.0 to 1.6 GHz. The latency is 600 cycles, and an 18-chip backend at 1.6 GHz
  sends an event every 720 cycles.
* It has 13 scan chains, chains 0 to 11 on ``clk`` and chain 12 on
  ``ring_clk``, and 504 spare cells with their tie cells, which take no
  part in shift.
* A ring capture reads the revision code 0x111 (0x101 in release 1.0 and
  0x102 in release 1.0.2).
* Its power budget is 55 mW on the workload at TT. The sign-off run of
  the first layout gives 46.7 mW and a worst static drop of 0.37% of
  the supply.

``make finish LEVEL=tpf6`` builds the layout and ``make views LEVEL=tpf6``
the other hand-off views, into ``build/tpf6/`` and ``build/tpf6/views/``:

================================== ==================================================
File                               Use
================================== ==================================================
``build/tpf6/6_final.gds``         layout, merged with the standard cells
``build/tpf6/views/tpf6.lef``      abstract with the L outline, pins and obstructions
``build/tpf6/views/tpf6_ss.lib``   timing model at SS, 0.63 V, 100 C
``build/tpf6/views/tpf6_ff.lib``   timing model at FF
``build/tpf6/views/tpf6.v``        final netlist
``build/tpf6/views/tpf6.spef``     extracted parasitics
``build/tpf6/views/tpf6.sdc``      the block's functional constraints
``build/tpf6/views/pin_order.csv`` pin order on each edge
================================== ==================================================

``make check-views LEVEL=tpf6`` reads them back as for the 12-lane block
(Checking the views), with 6 lanes, 13 chains and 10 macros. On the first
layout all six readers pass.

The abstract gives the bounding box, 171.936 x 107.46 um, as its size. On
every layer up to M8 the obstruction is the two rectangles
(0, 0)-(171.936, 64.53) and (0, 64.53)-(111.78, 107.46), and the notch from
(111.78, 64.53) to (171.936, 107.46) is free. M9 and Pad carry no
obstruction, as for the 12-lane block.

The lane pins follow the six-lane clustering block's pin order: lanes 0
and 1 from the top of the notch's vertical edge down to the inner corner,
the marker at the corner, and lanes 2 to 5 to the right along the
horizontal edge. Pins, layers and the pin order file are otherwise as for
the 12-lane block (Pins):

=============================================== ====== ================================
Edge                                            Pins   Contents
=============================================== ====== ================================
``(0 0)-(0 107.46)``, left, upward              66     ``out_valid``, ``out_data``,
                                                       ``out_last``
``(111.78 107.46)-(111.78 64.53)``, down        67     lanes 0 and 1, then the marker
``(111.78 64.53)-(171.936 64.53)``, right       132    lanes 2 to 5
``(171.936 0)-(0 0)``, bottom, leftward         50     clocks, resets, ring and scan
=============================================== ====== ================================

Caveats
-------

* The register-file macro has a typical timing view only. Its delays and
  checks carry a 10% derate at every corner, so macro timing, power and IR
  drop are estimates.
* The abstract gives the bounding box as the macro's size and the L in its
  obstructions. A tool that reads only the size sees a rectangle.
* The integration trial stands in a block for the clustering block, and
  its parent has no cells, bumps or other blocks. The wire delays hold for
  a receiver of the cluster stream at the edge of a 17.28 um channel.

Integration trial
-----------------

``make integration-trial`` places each level's abstract in a parent and
routes it there. It reads only the views above. These are the steps that
worked:

1. Make the parent die the block's bounding box with a 17.28 um channel on
   every side, and fix the block in it unrotated.
2. Fix a block for the clustering block in the notch, 0.96 um off both
   inner edges. Give it one output pin facing each lane and marker pin, on
   the same layer, at the same place along the edge and 0.192 um long.
3. Put the parent's pins on the die's edge opposite the block's pins.
4. Build the ring and the M9 straps with the block out of the database, as
   the Power section says, lay ``tpf6``'s off-pattern VDD strap by hand,
   and put the block back.
5. Route every net on M2 to M7 with OpenROAD's global and detailed routers.

At both levels, global routing had no overflow and detailed routing no
violation. Every lane net is a straight wire across the gap on its pins'
layer, and every net and every supply pin shape is joined: 156 shapes at
``tpf`` and 129 at ``tpf6`` 1.0.2, none of them too narrow for a chip strap. The parent's wire
takes these shares of the port budgets, at SS with the parent's extracted
parasitics, the block's outputs driven by its SS model and the other
drivers ``BUFx2_ASAP7_75t_L``:

================== ============ ============ =================
Ports              ``tpf``      ``tpf6``     Budget
================== ============ ============ =================
``lane_*``         0.020 ps     0.016 ps     245 ps (0.008%)
``out_*``          1.409 ps     1.407 ps     345 ps (0.41%)
``ring_*``         1.494 ps     1.495 ps     2.25 ns (0.07%)
================== ============ ============ =================

``check_placement`` stops on the parent as written with ``[ERROR DPL-0012]
no rows found``, since it has no rows. Over rows of the kit's site made
across the parent's core it reports nothing, and it does not report the
stand-in in the notch, or a stand-in planted one track into the L: it does
not judge two blocks against each other at all. A placement tool that
judges blocks by their bounding boxes would report the stand-in inside
this block's, because the kit's technology LEF has no OVERLAP layer and
the abstract can have no OVERLAP shape of the L. Judge overlaps of the L
by its obstructions, as the trial's check does, and by the chip's DRC, and
list a bounding-box report at the notch as a known exception.

The *Integration trial* run record gives the floorplans, the router's
figures, the check, the faults found and the pictures.

