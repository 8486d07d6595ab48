Integration trial
=================

The trial places each level's abstract in a parent, as a chip team would,
beside a stand-in clustering block in its notch, and routes every parent
net. It reads only the hand-off views that ``make views`` writes (abstract,
pin order, Liberty at SS and netlist) for release 1.3 of ``tpf`` and release
1.0 of ``tpf6``, and nothing from inside the block. ``make
integration-trial`` runs it for both levels in under a minute (50 s on this
machine, both levels side by side), and CI runs it.

The trial found four faults, listed under Faults found:

* one is mended in the views, since the abstract no longer obstructs M9 and
  Pad;
* two are met by steps that the integration notes now give;
* one needed a metal change of ``tpf6``, made in its release 1.0.2 (see
  Release 1.0.2 of ``tpf6``).

The first trial left the final DEF, netlist and GDS of both releases
unchanged.

Parent
------

``scripts/integration_parent.py`` writes the parent from the pin order file,
the abstract and the netlist. It first checks that the abstract's signal pins
and the netlist's ports agree. The block is fixed at the channel's width
from the die's corner, unrotated.

============================ ========================== ==========================
Figure                       ``tpf`` (1.3)              ``tpf6`` (1.0)
============================ ========================== ==========================
Block (bounding box)         208.278 x 130.140 um       171.936 x 107.460 um
Parent die                   242.838 x 164.700 um       206.496 x 142.020 um
Channel on every side        17.28 um                   17.28 um
Gap to both notch edges      0.96 um                    0.96 um
Stand-in                     71.940 x 51.150 um at      59.196 x 41.970 um at
                             (153.618, 96.270)          (130.020, 82.770)
Stand-in pins                397 (166 on M4, 231 on M5) 199 (67 on M4, 132 on M5)
Parent pins                  66 left, 56 bottom         66 left, 50 bottom
Parent nets                  519                        315
============================ ========================== ==========================

The stand-in fills the notch less the gap. It is obstructed on M1 to M7
over its body, and has one output pin facing each lane and marker pin, in
the clustering block's pin order. Each output pin is 0.192 um long, on the
layer of the block pin that it faces and at the same place along the edge.
Its supply pins are M8 straps, 0.96 um wide at the block's 3.24 um pitch.

The gap is 0.96 um, 20 tracks of M4 and M5. A chip team would leave a
narrow gap there, because each lane net must cross it straight. The gap
keeps the pins of both blocks well over the wide-metal spacing from the
other's obstruction. It is also small enough that the pins nearest the
inner corner still face an edge of the stand-in: the marker pin lies
1.134 um above the corner, and the first pin of the horizontal edge
1.146 um to its right.

The channel has to hold a parent pin (0.192 um), 1 um of space and the
ring, which is two 1.6 um straps 0.8 um apart with 1 um to the block. That
comes to 6.2 um. The channel is also a whole number of 8.64 um, the period
at which the tracks of every routing layer repeat, so the block's pins stay
on the parent's tracks. The first such channel, 8.64 um, overflowed at
``tpf`` (fault F3 below), so the trial uses the second, 17.28 um.

The parent pins stand on the die's edge opposite their block pins: ``out_*``
on the left edge on M4, and the clocks, resets, ring and scan pins on the
bottom edge on M5. The generated netlist joins them, the block and the
stand-in.

Grid and routing
----------------

``scripts/integration_route.tcl`` builds the grid as follows:

* a ring of 1.6 um M8 and M9 straps in the channels, 1 um from the block;
* M9 straps at the block's own width, pitch and offset, so each one lies
  over a block strap of its own net (126 straps at ``tpf``, 103 at ``tpf6``);
* V8 arrays to the ring and to the stand-in's M8 straps.

The grid is built with the block taken out of the database and put back
in its place before routing (fault F2). Every net is routed on M2 to M7 by
the flow's global router and detailed router, at 4 threads on the level's
pinned cores. The parasitics are then extracted with the platform's rules.

====================================== ================ ================
Router figure                          ``tpf``          ``tpf6``
====================================== ================ ================
Global routing overflow                0                0
Detailed routing violations            0                0
Signal wire, all nets                  2,503.3 um       2,191.3 um
Lanes and marker                       411.8 um         202.7 um
Cluster stream (``out_*``)             1,131.0 um       1,131.0 um
Ring                                   325.9 um         325.9 um
Scan                                   566.0 um         463.1 um
Clocks and resets                      68.6 um          68.6 um
Longest lane net                       1.056 um         1.024 um
Signal vias                            0                0
Supply V8 arrays                       922              666
====================================== ================ ================

Every signal net is one straight wire on its pins' layer, M4 across the
vertical edges and M5 across the horizontal ones. The detailed router's
total, 2,503 um at ``tpf``, matches the check's sum.

The check
---------

``scripts/check_integration.py`` reads the routed parent and both
abstracts. It fails on any of the following:

* an open or a short;
* a wire over an obstruction of either abstract, beyond the pin of its own
  net;
* a signal wire inside the block's L or the stand-in's body;
* a stand-in that overlaps the L;
* a lane net that leaves its straight path across the gap by more than 3
  tracks, or crosses another (its pins in another order on the two sides);
* a supply net whose parent wiring is in pieces;
* a supply pin shape of either block that the parent's grid does not join;
* from release 1.0.2 of ``tpf6``, a supply pin shape narrower than the
  0.96 um strap width, which no chip strap can take.

M9 straps of the supply over the block are allowed, since the abstract
leaves M9 open. Each level's trial then plants three faults and requires
the check to fail, naming each one:

============================= ======================================================================
Planted fault                 The check's line at ``tpf`` (``tpf6``)
============================= ======================================================================
Stand-in pins reversed        lane nets that cross another: 395 of 397 (197 of 199)
Stand-in one track into the L stand-in overlaps of the block's L: 1 of 1, first 0.048um
The 1.3 abstract's M9         wires over an obstruction: 127 of 3304 (104 of 2311)
obstruction
============================= ======================================================================

The planted parents stop at global routing, which already places the
fault.

Wire delay
----------

``scripts/integration_timing.tcl`` measures the wire delay of every parent
net in OpenSTA at SS, with the parent's extracted parasitics:

* the block's outputs are driven as its SS Liberty says;
* the parent's input ports and the stand-in's outputs are driven by
  ``BUFx2_ASAP7_75t_L``, the driving cell that the block's constraints
  assume (the stand-in's model copies that cell's SS tables at run time);
* output ports take 4 fF.

The figure is the prima delay of the wire arc from driver pin to load pin.
The default calculator books the port driver's load-dependent delay on the
port's wire arc, which made ``clk`` read 31 ps against 3.4 ps, so it is
not used.

================== ============= ============= ========= ===========================
Class              Worst, ps     Worst, ps     Budget    Share of the budget
                   ``tpf``       ``tpf6``
================== ============= ============= ========= ===========================
Lanes and marker   0.020         0.016         245 ps    0.008% (0.007%)
Cluster stream     1.409         1.407         345 ps    0.408% (0.408%)
Ring               1.494         1.495         2.25 ns   0.066% (0.066%)
Scan               1.495         1.495         none
Clocks             3.374         2.895         none
Resets             0.427         0.433         none
================== ============= ============= ========= ===========================

Across the 0.96 um gap, the lanes' budget is left almost whole to the
clustering block's launch. The stream's 345 ps holds the parent's 17 um of
wire with 1.4 ps used. A chip that puts the receiver farther away adds its
own wire to that share.

Supply
------

Every supply pin shape of both blocks joins the parent's grid, and each
supply net's parent wiring is one piece. That is 156 shapes at ``tpf`` (126
block straps, 30 stand-in straps) and 128 at ``tpf6``. ``tpf6``'s abstract
also has one VDD shape only 0.060 um wide (fault F4). No chip strap can take
it, so the check lists it and does not judge it.

Faults found
------------

**F1, abstract: M9 obstructed over the supply straps.** The abstract
obstructed M9, and Pad above it, over the whole L. That includes the
2.12 to 2.15 um between each strap's end and the outline. M9 is the kit's
top routing layer, so the notes' "join the chip's grid to every strap"
could not be followed:

* With the block in place, pdngen stopped every parent strap 0.54 um off
  the outline.
* Built over the block, the straps lay across the obstruction, and the
  check failed on 127 wires at ``tpf``.

A macro grid on the block stopped at once with ``[ERROR PDN-0006] VDD on M9
is blocked by obstructions on Pad for u_tpf``. ``check-lef`` had applied
its reach rule to signal pins only.

The layout has nothing on M9 but the supply straps, and nothing on Pad. The
fix is in the views alone (d103ad1):

* The view step leaves M9 and Pad unobstructed, after checking that every
  shape of the block on them lies inside a supply pin.
* ``check-lef`` applies the reach rule to the supply straps. On the 1.3
  abstract it fails with ``supply straps walled in from the outline by an
  obstruction of their layer: 252`` (208 at ``tpf6``), and the sign-off
  fault ``views_lef_supply_walled`` plants that abstract at both levels.

Only the abstract changed. At ``tpf``, the Liberty at SS and FF, the
netlist, the SPEF, the SDC and the pin order are byte for byte those of a
build of 3410fc7, and ``make compare-release`` holds the abstract to
3410fc7's but for the obstructions on M9 and Pad. At ``tpf6``, ``make views
LEVEL=tpf6`` at 53d3801, in a tree and build folder of its own, gave the
same final DEF and the same six other files byte for byte. Its abstract
equals the new one but for those obstructions (``scripts/compare_abstracts.py``).

**F2, supply instructions: pdngen and a block's own straps.** With the block
in place, pdngen kept its straps 1.0 um clear of every supply pin of the
block, its own net's included. It also dropped the channel pieces of the
net whose straps come first (VSS at ``tpf``, with the ring's bottom
segment). With the mended abstract, 42 VSS straps were then joined to
nothing (development runs of the trial scripts before 3f6e1b1). Built with
the block out of the database, each parent strap runs from ring to ring
over the block strap in line with it. The integration notes now give these
steps.

**F3, parent: the notch edge on a GCell boundary.** With an 8.64 um channel,
the 12-lane notch's horizontal edge lay 0.03 um above a boundary of the
global router's 0.57 um GCells. The centre of each pin on that edge then
lay in a GCell wholly inside the block's obstruction, and global routing
ended with 185 overflows on M5 and M6 (``[ERROR GRT-0116]``). ``make
integration-trial LEVEL=tpf INTEGRATION_CHANNEL=8.64`` at 3f6e1b1 shows
this. ``global_route -grid_origin`` did not move the grid: the overflow
stayed 185 at four origins. ``tpf6`` at 8.64 um routed clean, since its
edges lie 0.21 um and 0.15 um past a boundary. The fix is on the parent's
side, a 17.28 um channel. The notes tell a chip team to keep each notch
pin's centre in a GCell that reaches past the notch's edge.

**F4, ``tpf6`` layout: a sliver of supply strap.** ``tpf6``'s first VDD
strap was cut by its core's left edge to a shape 0.060 um wide, at x 2.166
to 2.226 um and y 2.151 to 31.09 um. Its 0.96 um neighbours are regular.
No chip strap fits over it without covering the VSS strap 0.57 um away.
This record first said that the block fed the shape from its own grid,
which had not been checked and is wrong: the shape is the only VDD feed of
the 54 rows beside the result table, 457 cells with 31 ``out_*`` buffers
among them (*Six-lane derivative, release 1.0.2*). The first trial listed
it as not judged and left the release as it was. Release 1.0.2 widens it
to a whole strap.

OpenROAD refused nothing else. ``read_def`` placed the stand-in inside the
block's bounding box. pdngen, the global router and the detailed router all
kept to the L's obstructions and used the notch. ``check_placement`` was
not run on the parent in the first trial (see Release 1.0.2 of ``tpf6``).

Pictures
--------

The pictures were made by ``make integration-trial INTEGRATION_PICTURES=runs``
at 3f6e1b1, through ``scripts/integration_picture.tcl``.
``runs/integration.png`` and ``runs/integration_tpf6.png`` show each routed
parent without its supply nets. ``runs/integration_corner.png`` and
``runs/integration_corner_tpf6.png`` show the notch's inner corner over
10 um, with everything drawn. There the lane wires cross the gap on M4 and
M5, and the parent's M9 straps run over the block's straps, the gap and the
stand-in's M8 straps.

.. image:: integration.png

.. image:: integration_corner.png

Runs
----

================================================================ ======== ==========================
Command                                                          Commit   Result
================================================================ ======== ==========================
``make integration-trial INTEGRATION_PICTURES=runs``             3f6e1b1  PASS at both levels, 50 s
``make integration-trial LEVEL=tpf INTEGRATION_CHANNEL=8.64``    3f6e1b1  FAIL, 185 overflows
``make integration-trial LEVEL=tpf6 INTEGRATION_CHANNEL=8.64``   3f6e1b1  PASS
``make check-views``, both levels, after the views fix           d103ad1  all six readers pass
================================================================ ======== ==========================

The views that the trial read were built by ``make views`` at d103ad1, from
release builds of the layouts.

Verdicts
--------

``make signoff``, ``make release`` and ``make compare-release`` ran one
after the other from an empty build folder at d103ad1, the commit of the new
abstracts. They took 45, 33 and 4 minutes on 8 cores. Excerpts:

.. code-block:: text

   PASS  faults       19 of 19 items passed, 167 s
   SIGNOFF PASS tpf: 30 passed; not applicable: antenna, rebuilt, levels, record
   checks: all passed
   OPEN  mutants      1 of 2 items passed, 616 s
   PASS  faults       20 of 20 items passed, 192 s
   SIGNOFF OPEN tpf6 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
   checks: all passed

   PASS  faults       36 of 36 items passed, 254 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL  mutants      1 of 2 items passed, 661 s
   PASS  faults       38 of 38 items passed, 223 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tpf6 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

   compare release: 6_final.def is the release's, sha256 1606ea2143188c27
   compare release: 6_final.v is the release's, sha256 f9ce312b8ed7af5e
   compare release: views/pin_order.csv is the release's, sha256 83c41436d4e75878
   compare abstracts: build/tpf/views/tpf.lef is build/released/build/tpf/views/tpf.lef but for the obstructions on M9 and Pad, which the view step leaves out
   compare release: 6_final.gds equals the release's on every layer
   PASS compare_release: commit 3410fc7

These are the verdicts of the last records. ``tpf`` is signed off. ``tpf6``
is open on its mutant check alone, as ``signoff/pending`` lists, with the
argued survivors of its draw. Both new faults, ``views_lef_supply_walled``,
were planted and passed. The slack is the release's: setup +17.0 ps and
hold +7.1 ps at ``tpf``, and +17.9 ps and +8.3 ps at ``tpf6``.

Release 1.0.2 of ``tpf6``
-------------------------

The trial was run again on ``tpf6`` 1.0.2's views, with the loose ends of
the first trial closed. ``make integration-trial`` on both levels (commit
37f0e50, about 40 s a level) gave:

* **Every supply shape judged.** The check fails a supply pin shape
  narrower than 0.96 um and keeps no list of shapes not judged. At
  ``tpf6`` 1.0.2 all 129 shapes (104 block straps and 25 of the stand-in)
  are judged and joined, and at ``tpf`` all 156.
* **The off-pattern strap.** The parent's grid lays one chip strap over
  each block strap at its own place and width. pdngen drops a strap that
  close to another net's (it kept one 1.12 um away, and dropped those at
  0.574 and 0.92 um, although the kit asks 0.5 um at this width), so the
  script lays the widened VDD strap at 1.746 um as a copy of the nearest
  pattern strap of its net, with that strap's two V8 arrays to the ring.
* **A fourth planted fault.** 1.0's abstract in the ``tpf6`` parent, and at
  ``tpf`` a copy of the abstract with one strap cut to 0.060 um. The check
  names it at both levels: ``supply pin shapes narrower than 0.960 um,
  which no chip strap can take: 1 of 129, first u_tpf6/VDD@M9(19.446,19.431)
  0.060um wide`` (``1 of 156`` at ``tpf``). The other three planted
  faults are found as before.
* **The wire-delay script's over-budget path.** It runs once more with
  every budget scaled by 1e-5, and must fail naming the lanes. It does:
  ``over budget: lanes and marker worst wire lane_data[189] takes 671.815%
  of 0.00245 ps`` at ``tpf6`` (``lane_data[4]``, 811.886%, at ``tpf``),
  then the stream and the ring, and ``FAIL integration_timing: 3 classes
  over budget``. The normal run passes, with the figures of the first
  trial.
* **check_placement.** On the parent as written it stops with
  ``[ERROR DPL-0012] no rows found``, since the parent has no rows. Over
  rows of the kit's site made across the parent's core after the parent is
  written (398 rows at ``tpf6``, 482 at ``tpf``) it prints nothing, and
  also nothing on the planted overlap parent. It does not judge two blocks
  against each other, so it never reports the stand-in inside the block's
  bounding box. The trial keeps both outputs and fails if the second
  reports a fault. The integration notes tell a chip team to judge the L
  by its obstructions and by the chip's DRC, since the kit's technology
  LEF has no OVERLAP layer.

Routing at ``tpf6`` is as before: no overflow, no router violation and
2,191.3 um of signal wire. The routed ``tpf`` parent is byte for byte the
first trial's.
