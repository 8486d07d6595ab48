Functional change orders
========================

This guide is for you if you must change the function of a finished layout
without building it again. You change the RTL, synthesize it, and the
change-order tooling works out how the routed netlist must change to match
the new netlist. It writes a change script into the build folder, and the
change-order stage (``make eco``) applies it and routes what it touched.

A change is either metal-only or all-layer. A metal-only change keeps every
cell where it is and changes only connections, onto spare cells and onto
logic that the change leaves unused, so that only the metal masks change. An
all-layer change may add cells in the nearest free sites and removes the
logic that no longer serves anything.

Making a change
---------------

A metal-only release sets ``RELEASE_KIND`` to ``metal`` and names the
commit of the release that it changes in ``RELEASE_BASE_COMMIT``
(``mk/release.mk``). Make then extracts that commit
into ``build/base/tree`` and builds its finished layout in
``build/base/build`` with the commit's own make files, synthesizes this
tree's RTL, writes the patch onto the base layout and finishes the patched
layout in ``build/tpf``. ``make signoff`` runs all of it from an empty build
folder, and the sign-off configuration's ``[frozen]`` table compares the
result with the base layout. The clone must hold the base commit.

Release 1.1.2 is made that way: its tree holds the fixed RTL with its new
code, ``eco_metal_only`` at 1, the base commit and the ``[frozen]`` table,
and its own build never places or routes the fixed RTL. The six-lane
derivative's release 1.0.2 (8921e40) is made the same way on release 1.0's
layout (53d3801), in ``build/base-tpf6``, and its ``make signoff`` runs
that change order, the strap widening below among it. From release 1.4 and
the derivative's release 1.1 both levels are all-layer releases
(``mk/levels.mk``), and their builds apply no change script: the
change-order stage runs only its last repair.

An all-layer release (``RELEASE_KIND`` = ``all``, ``eco_metal_only`` at 0)
places and routes this tree's RTL anew, and the change-order stage then
runs only its last repair. Make still builds the base release's layout
from ``RELEASE_BASE_COMMIT``, so that the ``[frozen]`` table can hold the
new layout to the base's pins, pin order and outline. Release 1.2 is made
that way on release 1.1.2's layout (commit 84a24f6). A first metal-only
change of release 1.2 sets ``RELEASE_KIND`` to ``metal``,
``RELEASE_BASE_COMMIT`` to 1.2's commit, ``eco_metal_only`` to 1 and the
``[frozen]`` table's ``keep`` to the base layers as well, and reads 0x022.
The metal-only trial (``make eco-trial``) sets the last two in its copy of
the tree.

To try a change first, keep the tree and its finished layout untouched.
Write the change as a patch of the RTL, and of the settings and the
sign-off configuration's ``[frozen]`` table where the tree does not hold
them yet, as ``tests/eco_trial/trial.patch`` does for the RTL, and let make
apply it to a copy of the tree::

    make eco-trial TRIAL_PATCH=eco/fix.patch TRIAL_DIR=build/fix

The target copies the tree, applies the patch, synthesizes the changed RTL,
patches the finished layout of ``build/`` and runs sign-off on the copy
against that layout. The rest of this section is what the target runs in
the copy, which you can also run by hand there.

``ECO_BASE`` names the build folder of the finished layout, and the stage
then starts from its final database instead of routing the changed RTL
anew. In the copy with the changed RTL, run::

    make eco BUILD=FIX ECO_BASE=build ECO_NETLIST=FIX/tpf/1_synth.v
    make finish BUILD=FIX ECO_BASE=build

The first command synthesizes the changed RTL into ``FIX/tpf/``, writes the
patch and applies it. ``make eco-patch`` with the same variables writes
the patch alone, so that you can read its report first, and ``make eco``
without ``ECO_NETLIST`` then applies the patch that it finds in the build
folder. Give ``ECO_BASE`` to every later command on that folder, or make
builds the routed layout again from the changed RTL.

=================== ================================================================
Variable            Meaning
=================== ================================================================
``ECO_NETLIST``     synthesized netlist of the changed RTL, required
``ECO_BASE``        build folder of the layout to change, without which the patch
                    is made on this folder's routed layout (``5_route.def``)
``ECO_MODE``        ``metal`` or ``all``, by default ``metal`` where the settings
                    ask for a metal-only change
``ECO_DEF``         layout that the patch is made from, if not the one above
``ECO_REACH``       farthest distance in um from a changed point to a spare or a
                    reused cell, 40 by default
``ECO_DIR``         folder of the patch, ``tpf/eco`` in the build folder
``ECO_ODB``         database of the layout for the timing estimate, beside ``ECO_DEF``
``ECO_SPEF``        parasitics of the layout for the timing estimate, beside ``ECO_DEF``
``ECO_STRAP_RULES`` supply strap rules, ``LAYER:WIDTH:SPACING`` in um, by default M9
                    and M8 at the settings' strap widths and spacings
=================== ================================================================

The change-order part of the flow settings holds three entries.

==================== ==============================================================
Setting              Meaning
==================== ==============================================================
``eco_changes``      change scripts written by hand, applied before the patch
``eco_metal_only``   at 1 the stage checks that every cell keeps its master, place
                     and orientation, and skips its last timing repair
``eco_named_ties``   tie cells that a patch takes only under their own name, the
                     revision code's pairs
==================== ==============================================================

The patch also widens every supply strap piece narrower than its layer's
strap, as the grid step does for a new layout (*Mineral-TPF
specification*, Power grid): the piece grows to the strap width away from
the other net's straps, inside the die, with its pin shape, and the tooling
stops where it cannot. The report lists each piece under Supply straps.
Release 1.0.2 of ``tpf6`` widened one VDD piece this way.

For a metal-only change, set ``eco_metal_only`` to 1. The patch carries its
mode and stops when the setting disagrees with it, because the stage's last
repair adds and resizes cells. The settings are an input of every stage, so
a build folder that is built from the tree, without ``ECO_BASE``, runs every
stage again after you change them.

What the tooling reads and writes
---------------------------------

The tooling reads the layout's DEF for its cells, places, rows and
connections, the changed netlist, and the Liberty and LEF files that the
flow settings name. It writes three files into ``ECO_DIR``.

======================= ==================================================================
File                    Content
======================= ==================================================================
``patch.tcl``           the change script, in OpenROAD commands and database calls
``patch.rpt``           changed points, new and deleted registers with their scan chains,
                        cells used by type, pins reconnected, nets rerouted, dead cells
                        and the timing estimate
``patch.log``           the progress of the run
``estimate.csv``        setup and hold slack of every endpoint that the edits change
``estimate.log``        the timing session, with the worst changed paths
======================= ==================================================================

A run that stops leaves no ``patch.tcl``, so the stage cannot apply an old
one by mistake.

How a patch is found
--------------------

Registers, clock gates and macros keep their names through synthesis and
layout, so the tooling pairs them by name. The layout's scan flops count as
the netlist's flops with the scan enable low, and the scan ports are left
out. Gate and net names differ, and the layout has repair buffers, resized
cells and inverter pairs, so the tooling compares functions, not structure.
It gives each register, input port and macro output a random word of 1,024
bits, simulates both netlists, and compares each register's next state and
clock, each macro and clock-gate input, and each output port. Half of each
word is even, and the other half holds eight groups of 64 bits whose chance
of a one is 90%, 10%, 95%, 5%, 97%, 3%, 99% and 1%. Without them a change
that only a rare state shows, such as a 16-bit counter at its top value,
looks like no change at all. Simulation proves nothing, so run the
equivalence check on the patched layout (see Checking a change).

For the points that differ, it first looks for single pins or nets of the
layout that, given another value, set every point that they reach right, and
for a net of the changed netlist that has that value. It takes the fix that
serves the most points with the fewest new cells, nearest the points. What
such fixes leave it builds by copying the changed netlist's cones. Either way
it takes an existing net of the layout wherever one carries the needed
value, and ties a pin that a constant serves to a tie cell.

It then maps each cell that it needs onto a cell that the change leaves
unused, which keeps the most of its connections, then onto a spare of the
same function, then, in a metal-only change, onto spare inverters and gates
of two inputs. A wide gate becomes a balanced tree of two-input gates, and
each of them takes the gate itself, its inverted twin behind an inverter or
its dual on the complements of its inputs, whichever has the nearest spares.
Where a cell that the change leaves unused still carries a value that the
patch needs, its output is read and the cell stays as it is. A built gate
whose output nothing reads is dropped again. In an all-layer change a cell
with no such match is new, of the changed netlist's type.

Before it writes anything, it simulates the patched netlist on a second
draw of random words and stops unless every point equals the changed
netlist's.

Metal-only changes
------------------

Spares are cells whose names start with the spare prefix of the flow
settings and that the changed netlist does not have, with every input on a
tie cell and no load on their outputs. A spare that an earlier change
order took keeps its name, and counts as logic. A new register takes the
nearest spare flop, which the change script renames to the register's RTL
name so that equivalence proofs pair it. Its clock comes from the
clock-tree net of the nearest register with the same clock in the layout.

A new register joins the scan chain of its clock in metal. The tooling
traces every chain from its scan input port through repeaters, takes the
chain flop nearest the new register (one on the same clock-tree net where
there is one) and puts the new register ahead of it: the new register's
scan input takes that flop's scan input net, its scan enable that flop's
scan enable net, and that flop's scan input moves to the new register's
output. A chain may hold 800 flops at most. The report names the chain and
the flop, and the scan check and the scan flush then trace the new order.

The change script clears ``dont_touch`` on the spares and tie nets that it
edits and gives it back afterwards, except on the spares that it used.
Unused logic stays in place, still connected at its inputs, and the report
lists it.

The stage skips its timing repair after a metal-only change, so the
tooling estimates the patch's timing before it writes the change script. It
opens the finished layout with its parasitics, records the setup and hold
slack of every endpoint, then times the layout on wires estimated from the
placement before and after it applies the edits, without routing. The
difference is the delay that the patch adds, spare gates and new wires
alike, and its added load on the nets that it taps. The report lists each
changed endpoint with its routed slack, the added delay, the two combined,
and the slack on estimated wires alone. The run warns of every endpoint
that the patch slows to less than ``--estimate-margin`` (10 ps by default),
judged by the lower of the last two figures. Sign-off on the patched layout
stays the judge.

A spare gate with its wires costs about 20 to 30 ps at SS (*Mineral-TPF
specification*, Spare cells), so a core-clock endpoint with less slack than
that needs an all-layer change. A new flop on a short path may need spare
buffers for hold, which you add to the patch by hand.

All-layer changes
-----------------

New cells take the nearest free sites, where fill may stand, and the change
script legalizes them alone with every other cell locked, then fills the
rows again. It removes the logic that no longer serves anything, and a
deleted register leaves its scan chain joined across it. The stage's last
repair then runs on the whole layout. Where the patch leaves one hold path
under the repair's margin, the repair pads every path under that margin
again. On the 1.0 trial below it added 768 hold buffers and resized 105
cells.

Revision code
-------------

Each bit of the revision code has a TIEHI and a TIELO cell, of which one
drives the bit. Every change, metal-only or all-layer, also sets the code
as the specification's Revision code section asks, in the RTL and the
model, and the bench takes it from the cases that the model writes. For a metal-only change, the patch then moves each changed
bit's load from one cell of its pair to the other. The tooling reads the
code of the layout and of the changed netlist from which cell of each pair
drives a load, and stops unless a metal-only change steps the metal field
by one and keeps the others, or an all-layer change takes the next minor
number with the metal field at 1.
A tie cell that matches ``eco_named_ties`` is taken only under its own name,
so the patch stops if the layout has lost the cell that a bit needs.

What it refuses
---------------

The tooling stops with a line that starts ``FAIL eco_patch:`` and writes no
script when it cannot follow a change.

================================================ ============================================
Case                                             Message, in part
================================================ ============================================
a register changes its clock                     ``changes its clock, a clock-domain change``
a clock gate or macro is added or removed        ``which needs the clock tree or the floorplan``
a new register finds no spare flop (metal)       ``no spare flop for new register``
the nearest spare flop is too far (metal)        ``no spare flop within 40 um of new register``
no spare within reach can build a gate (metal)   ``the cone cannot be mapped onto the spare cells``
a revision bit's cell is not in the layout       ``a revision bit needs both cells of its pair``
the patched netlist differs on the second draw   ``the patched netlist differs from the changed netlist``
the revision code does not step by the rule      ``the revision code goes from``
a new register has no chain of its clock         ``no scan chain of clock``
the nearest chain already holds 800 flops        ``the most is 800``
the timing estimate does not finish              ``the timing estimate stopped``
================================================ ============================================

The change script stops before any edit if the database is not the one that
the patch was made from, and the stage stops if a metal-only change added,
removed, moved or resized a cell.

Checking a change
-----------------

Check the patched layout as the release was checked. ``make equivalence``
compares its netlist with the changed RTL, and the sign-off command's
``equiv`` and ``rtl`` checks compare it with the changed netlist and the RTL
(``-D build=FIX``). ``make check-floorplan`` and ``make scan-flush``
trace the chains with the new register on them, and ``make check-spares``
reads the change script for the spares that it took.

Test inputs
-----------

``tests/eco/`` holds the inputs that the tooling was tried on.

============================== ==============================================================
File                           Use
============================== ==============================================================
``update_delayed.patch``       delays the window update strobe by one ring clock through a new
                               flop
``clock_domain.patch``         moves the window acknowledge register to the ring clock, which
                               the tooling refuses
``spare_gates.patch``          takes four bits of a held window from an AND-OR of segment bits,
                               which needs spare gates of two inputs
``revision_unchanged.patch``   leaves the code of release 1.1.2's RTL at 0x011, which the
                               tooling refuses on the 1.1 layout
``spares.tcl``                 a change script that adds clusters of spares, and the missing
                               cell of each revision pair, to a copy of a finished layout
============================== ==============================================================

The patches apply to the 1.0, 1.1 and 1.1.2 RTL. Apply them in a copy of the
tree, not in the tree itself. These trials were run:

================================ ========= =========================================================
Layout and change                Mode      Patch
================================ ========= =========================================================
1.0, strobe change               all-layer a new flop, an inverter and a tie cell, two pins moved
1.0 with three clusters from     metal     a spare flop and a spare inverter, seven pins moved
``spares.tcl``, strobe change
1.1, revision code 0x011 to      metal     two pins moved, each to the other cell of its pair
0x012
1.1, strobe change               metal     a spare flop and a spare inverter, 22 pins moved
1.1, spare gates                 metal     refused with ``no spare for a two-input AND within 40 um``
1.1, spare gates, ``ECO_REACH``  metal     51 spare gates of two inputs or one, 144 pins moved
of 80
1.1, clock-domain change         all-layer refused with ``register u_ring.window_acknowledge$_DFF_P_
                                           changes its clock``
1.1, drop counter saturation and metal     six spare gates of two inputs, two revision pins, 38 pins
revision 0x012 (release 1.1.2)             moved, 23 nets rerouted
1.1.2, revision 0x013 and the    metal     a spare flop stitched into chain 15, an inverter, a NAND2
strobe change (second trial)               and an OR2, 32 pins moved
1.1, release 1.1.2's RTL with    metal     refused with ``the revision code goes from``, from
the code left at 0x011                     0x011 to 0x011
1.2, revision 0x022 and the      metal     a spare flop stitched into chain 15, an AND2 and an OR2,
strobe change (trial)                      15 pins moved, 16 nets rerouted
================================ ========= =========================================================

The 1.0 layouts were the release's final layout and one built again from
the 1.0 commit in an empty build folder, and the 1.1 layout was built the
same way from the 1.1 RTL and flow, with its spares. The last three rows
ran with the timing estimate, the scan stitching and the revision rule. Each patched layout had
no router violation and passed ``make equivalence``. The first four also
passed the sign-off command's ``equiv`` and ``rtl`` checks, which were not
run on the fifth. The metal-only strobe change on 1.1 left a hold miss of
0.8 ps at FF, from the ``ring_in_update`` port to the new flop, which the
stage does not repair. The trial on release 1.2's layout (``make
eco-trial`` on a build of commit fe61989, whose final DEF is the release
build's) kept the base layers, pins, pin order and outline in sign-off's
``frozen`` check, passed its timing (setup +23.6 ps, hold +7.2 ps), routing
and logic checks, and its scan check and scan flush, with chain 15 at 194
flops.
