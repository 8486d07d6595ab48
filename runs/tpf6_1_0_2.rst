Six-lane derivative, release 1.0.2
==================================

Release 1.0.2 of the six-lane derivative is commit 8921e40: release 1.0
(53d3801) changed in metal only. The VDD strap piece at its core's left edge, 0.060 um wide,
is widened to a whole strap, and a ring capture reads 0x102
(*Mineral-TPF specification*, Six-lane derivative, Release 1.0.2). The
12-lane block is unchanged: release 1.3's layout comes out of this tree
byte for byte.

The fault
---------

The integration trial found that ``tpf6`` 1.0's abstract has a VDD pin
shape on M9 only 0.060 um wide, at x 2.166 to 2.226 um and y 2.151 to
31.09 um, which no chip strap can take (design review, I4). It is not a
strap that the core's edge clipped. The result table stands at x 4.428 um,
2.268 um from the core's left edge, and between them lie 54 rows of 32
sites (x 2.160 to 3.888 um, y 2.16 to 31.09 um). The M9 offset is fixed by
the notch's inner edge, which gave 1.120 um at ``tpf6``. The first VSS
strap then lies at 2.80 to 3.76 um and crosses those rows, and the first
VDD strap lies at 4.42 to 5.38 um, over the macro. The pattern's VDD strap
before it would lie at 1.18 to 2.14 um, 0.02 um outside the core. pdngen
fed the rows' VDD rails from that strap and cut it to the core, which left
0.060 um over the rails' via stacks, with one V8 cut on each of the 54
rows. At ``tpf`` the result table stands 27.5 um from the core's edge, and
every row there is crossed by several whole straps of each net.

The grid step was run again on 1.0's floorplan in scratch sessions, with
the M9 offset set from 0 to 1.6 um in steps of 0.04 um. Every offset from
1.08 to 1.56 um but 1.28 um left a narrow VDD piece (0.040 to 0.120 um
wide), and from 1.32 um a narrow VSS piece beside it. At 1.28 um and at
every offset up to 1.04 um, pdngen instead removed the 106 row pieces
beside the result table with their 212 taps (``PDN-0253``), and the placer
would have left the column empty. The piece therefore depends on where the
pattern falls against a short run of rows, not on the outline alone.

The piece is those rows' only VDD feed. ``make check-supply`` takes away
every M9 supply shape narrower than a chip strap, with the V8 cuts under
it, and runs the connectivity check on both nets. On 1.0's layout (the
base build of 53d3801) it fails:

.. code-block:: text

   supply feed: VDD: 1 shapes on M9 narrower than 0.96 um taken away (2.166 2.151 2.226 31.090), with 54 via arrays under them
   supply feed: VDD: 457 cells cut off from its straps, 32 of them neither fill nor taps, such as _57532_ output2036 output2037 output2038; list in build/checks/tpf6/supply/VDD.rpt
   supply feed: VSS: every shape and cell reaches a strap
   FAIL supply_feed: VDD fed only through shapes that no chip strap can take

The 457 cells are 213 fill and decap cells, 212 taps, 31 buffers of the
``out_*`` ports and one inverter. In a chip built on 1.0's abstract, which
can put no strap over the piece, those cells would have no VDD, and the
cluster stream would be dead. The integration notes and the trial record
had said that the block fed the piece from its own grid. That was not
checked at the time, and it is wrong.

The change
----------

Removing the piece and its V8 cuts, the likely mend, cuts the rows off, so
the piece is widened instead. It grows to the strap width away from the
VSS strap, to x 1.266 to 2.226 um (centre 1.746 um), with its pin shape.
It then lies 0.574 um from the VSS strap, over the 0.5 um that the kit
asks of M9 under 1 um wide, and 1.266 um from the outline. Its 54 V8 cuts
and the via stacks under them stay as they were, so only M9 changes for
the supply. A strap at the pattern's own place, 1.18 to 2.14 um, would
miss the stacks, and one that also covered them would be 1.046 um wide,
which needs 1.0 um from the VSS strap. The widened strap stays a pin, off
the 3.24 um pattern by 0.086 um, and the integration notes give its place.

The change is one change-order stage on 1.0's routed database, built again
from its commit by ``make`` (``build/base-tpf6``). ``flow/eco_patch.py``
compared this tree's synthesized netlist with the layout and wrote the
patch; its ``--strap-rule`` option, which the make files take from the
settings (M9 at 0.96 um and 0.5 um, M8 at 0.07 um and 0.08 um), added the
strap. From the patch report:

.. code-block:: text

   changed points    2, 2 register next states
   Nets reconnected: 2 pins and 0 ports on 4 nets, 0 new nets
   Supply straps
     M9: 1 pieces narrower than 0.960 um
       VDD (2.166 2.151 2.226 31.090) widened to (1.266 2.151 2.226 31.090), 0.574 um from the nearest strap of another net (at least 0.500)
     M8: 0 pieces narrower than 0.070 um
   Pin moves
     _38253_/C1: u_tpf.u_ring.u_revision.bit_cell\[0\].high -> _34741_
     _38254_/B1: u_tpf.u_ring.u_revision.bit_cell\[1\].low -> _34738_

The revision code steps from 0x101 to 0x102 by tie swaps in metal, as in
release 1.1.2: bit 0 moves from its TIEHI to its TIELO, and bit 1 from its
TIELO to its TIEHI. The RTL parameter (``rtl/tpf6.sv``), the six-lane model
(``TPF_REVISION`` 0x102), the model's own test and the six-lane cases
(``tests/cases/tpf6/``, from ``make cases``) changed with it. In the
model's test, capture byte 1 now carries 2 in bits 7:4. The stage kept all
80,142 cells, rerouted the four tie nets with 0 router violations, and
skipped the last repair.

Masks
-----

``make check-masks LEVEL=tpf6`` compares the GDS with 1.0's, layer by
layer:

.. code-block:: text

   PASS check_masks: no base layer or cell instance differs, 5 masks to remake (M2 V1 V2 M3 M9) from the layers M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, M9 drawing 90/0, M9 pin 90/251

M2, V1, V2 and M3 carry the tie swaps, at x 46.5 to 47.5 um and y 28.0 to
30.2 um. M9 carries the widened strap. V8 is unchanged, since no cut was
removed or added. 16 shapes differ in all.

Sign-off ``frozen`` keeps base layers, pins, pin order and outline against
1.0's final DEF, with no exception listed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 127 s

The ``pins`` item compares the 315 signal pins, so the widened supply
shape is not in it. ``make compare-base-views`` holds the abstract to
1.0's (from ``make views`` at 53d3801), all but the obstructions on M9 and
Pad, which the view step now leaves open, and the one changed pin shape,
which the comparison is given:

.. code-block:: text

   compare base views: pin_order.csv is the base release's, 1ce1981b3ffe967a
   compare abstracts: build/tpf6/views/tpf6.lef is build/base-tpf6/build/tpf6/views/tpf6.lef but for the obstructions on M9 and Pad, which the view step leaves out, and for 1 changed pin shape
   PASS compare_base_views

The rule in the grid step
-------------------------

The grid step (``flow/pdn.tcl``) now checks every M8 and M9 strap piece
after pdngen. A piece narrower than its layer's strap is widened away from
the other net, in the die, with its pin shape, and the step stops where it
cannot. An all-layer floorplan of ``tpf6`` from this tree (``make
LEVEL=tpf6 floorplan RELEASE_KIND=all RELEASE_BASE_COMMIT=`` in a scratch
build folder, commit 37f0e50) widens the same piece to the same place:

.. code-block:: text

   power grid: widened the VDD piece on M9 from {2166 2151 2226 31090} to {1266 2151 2226 31090}

Run with a spacing of 0.7 um, the step stops with ``the VDD piece on M9
at {2166 2151 2226 31090} cannot be widened to 0.96 um in the die and
0.7 um from the other net's straps``. No ``tpf`` layout has a narrow
piece, so the step leaves the 12-lane grid as it was, and ``make
compare-release`` at 37f0e50 holds its final DEF, netlist and pin order to
release 1.3's byte for byte and its GDS layer by layer. Release 1.0.2
itself is built on 1.0's layout from its own commit, so it does not depend
on this step.

Checks
------

* ``make check-lef`` fails on a supply pin shape narrower than 0.96 um. On
  1.0's abstract: ``supply pin shapes narrower than 0.960 um: 1 of 104 VDD
  (M9 2.166 2.151 2.226 31.090)``. It passes on 1.0.2's abstract (0 of 104)
  and on ``tpf`` 1.3's (0 of 126). The release fault
  ``views_lef_supply_narrow`` plants 1.0's abstract (kept as
  ``tests/integration/tpf6_1_0.lef``).
* ``make check-supply`` passes on 1.0.2 and on ``tpf`` 1.3, and fails on
  1.0 as above. The release fault ``supply_fed_by_narrow_piece`` cuts the
  widened strap back to 0.060 um in the DEF.
* The integration trial judges every supply shape. At ``tpf6`` 1.0.2 it
  joins all 129 (104 block straps, the widened one laid by hand), with
  none too narrow. 1.0's abstract is its fourth planted fault there, and
  the check names it. The *Integration trial* run record has the details.

Timing, drop and power
----------------------

The sign-off figures are 1.0's to the last digit (``make signoff
LEVEL=tpf6`` on the development build of 01273ec to 6e62d2e, and the
release build of 1.0):

============================== ========================= =========================
Figure (sign-off)              1.0                       1.0.2
============================== ========================= =========================
Setup slack, SS, functional    +17.9 ps (17.939), fit    +17.9 ps (17.939), fit
Hold slack, FF, both modes     +8.3 ps (8.308)           +8.3 ps (8.308)
Output ports, SS and FF        +121.8 ps, +38.8 ps       +121.8 ps, +38.8 ps
Shift setup, SS                +475.9 ps                 +475.9 ps
Clock slew, TT                 39.5 ps                   39.5 ps
Static IR drop, VDD and VSS    0.369%, 0.350%            0.369%, 0.350%
Power, workload at TT          46.69 mW                  46.69 mW
Placed cells                   40,131                    40,131
============================== ========================= =========================

The patch's timing estimate found three endpoints touched and no setup
slack changed. The worst hold that it changed is the ring segment's bit 13
(+35.1 ps routed, +27.1 ps with the patch's delay), far from the worst of
the block. The IR check read its sources on the 52 VDD and 52 VSS pin
shapes, the widened one among them, as 1.0's did.

The mutant check ran again on 1.0.2's RTL in the same sign-off run: 23 of
30 caught (76.7%, bar 85%) and 17 of 20 in the control draw, with the same
survivors as 1.0 (3, 4, 5, 6, 13, 19 and 21; control 93, 94 and 97). It
stays open in ``signoff/pending``, since no metal-only change can move it.

DRC windows
-----------

The sign-off DRC deck runs on 40 of the die's 198 windows of about 10 um,
and a metal-only change redraws only its own masks, so the draws were aimed
at the windows that hold a changed shape, as for release 1.1.2. The 16
changed shapes (``build/checks/tpf6/masks/shapes.csv``) touch six windows:
column 0, lines 0 to 3 (x 0 to 9.55 um, y 0 to 39.1 um), which hold the
widened strap, and column 4, lines 2 and 3 (x 38.2 to 47.8 um, y 19.5 to
39.1 um), which hold the tie swaps. Each draw ran with its own ``--out`` on
four cores, on the development build of 6e62d2e, whose final DEF is that of
the release build::

    signoff run signoff/tpf6.toml --only drc --seed N -j 4 --out build/signoff/drc6_seedN

=========== ======== ====================== ================ ==========
Run         Windows  Changed windows drawn  Stock markers,   Deck time
            (new)                           not judged
=========== ======== ====================== ================ ==========
default     40 (40)  none                   103,713          in the run
seed 1      40 (24)  (4, 2)                 112,589          425 s
seed 2      40 (16)  (0, 3), (4, 3)         114,303          423 s
seed 3      40 (14)  (4, 2)                 108,968          396 s
seed 4      40 (11)  (4, 2), (4, 3)         109,814          393 s
seed 5      40 (7)   none                   110,809          396 s
seed 6      40 (4)   none                   110,071          401 s
seed 7      40 (3)   (4, 3)                 104,078          398 s
seed 8      40 (4)   (4, 3)                 113,294          436 s
seed 9      40 (3)   (0, 3), (4, 3)         109,977          408 s
=========== ======== ====================== ================ ==========

Every draw passed ``drc`` with 0 markers in the judged rules. Together the
ten draws reached 126 of the 198 windows, and three of the six changed
windows: both windows of the tie swaps, and the window of the strap's top
end (y 29.3 to 31.09 um). The three windows below it, which hold the rest
of the widened strap (y 2.151 to 29.3 um), were never drawn, since the draw
favours windows with many signal wires, and the last four draws added
three or four windows each. So the deck has not seen most of the widened
strap. Its spacing to the VSS strap (0.574 um, where the kit asks 0.5 um)
is the one that the change-order tooling checks. The change-order stage's
router check found 0 violations in the wiring and in the fixed metal, and
sign-off's ``routing`` and ``lvs`` checks cover the whole die.

Verdicts
--------

``make signoff``, ``make release`` and ``make compare-release`` ran one
after the other from an empty build folder, in the project's own checkout
of 8921e40, on 8 cores, in 45, 36 and 4 minutes. ``make signoff`` first built release 1.2's layout
from 682787b (for ``tpf``) and release 1.0's from 53d3801 (for ``tpf6``);
the latter's final DEF is 1.0's byte for byte (sha256
b46e1a9145fda14b...). 1.0.2's final DEF is sha256 472a6f34178799ee...,
the development build's. Excerpts:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 173 s
   PASS  faults       19 of 19 items passed, 155 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   checks: all passed
   PASS  frozen       4 of 4 items passed, 118 s
   OPEN  mutants      1 of 2 items passed, 625 s
   PASS  faults       20 of 20 items passed, 180 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN tpf6 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, levels
   PASS supply_feed: every rail of VDD and VSS fed from a strap of 0.96 um
   PASS compare_base_views
   PASS check_masks: no base layer or cell instance differs, 5 masks to remake (M2 V1 V2 M3 M9) ...
   checks: all passed

   PASS  faults       36 of 36 items passed, 297 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL  mutants      1 of 2 items passed, 671 s
   PASS  faults       40 of 40 items passed, 228 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tpf6 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, levels

   compare release: 6_final.def is the release's, sha256 1606ea2143188c27
   compare release: 6_final.gds equals the release's on every layer
   PASS compare_release: commit 3410fc7

A first pair of runs at 37f0e50, in an empty build folder too, gave the
same sign-off verdicts and the same final DEFs, and ``make compare-release``
passed. Its ``make release`` failed at ``tpf6`` on the faults check as well
as on the mutants (37 of 40): the three floorplan faults copied
``build/tpf6/2_floorplan.def`` into their sandbox, which a metal-only
build does not have, since the floorplan check reads 1.0's from the base
build, so their runs without the fault failed. Commit 8921e40 names the
base's floorplan instead, which is the only change between the two.

``tpf`` is signed off with release 1.3's figures (setup +17.0 ps, hold
+7.1 ps, 85.2 mW). ``tpf6`` 1.0.2 passes every check but the mutant item,
which stays listed in ``signoff/pending``. The bench passed all twelve runs
on the RTL, and ``gatesim`` on the synthesized and final netlists from four
starts each, at both levels; at ``tpf6`` every ring capture was checked
against 0x102, the code that ``tests/cases/tpf6/revision.hex`` holds.

What was not run
----------------

The DRC deck never drew three of the six windows with a changed shape (see
DRC windows). ASAP7 has no LVS deck, so LVS traced metal to the cells' pins
with the register files as black boxes. The grid step's rule has run on an
all-layer floorplan of ``tpf6`` only, not through to a routed layout. No
all-layer build of ``tpf6`` was made from this tree. The recorded figures
of ``runs/signoff.csv`` are 1.0's and were not written again.
