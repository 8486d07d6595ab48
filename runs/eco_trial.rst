Metal-only trial changes
========================

Each trial shows that a finished layout takes a functional fix in metal
only. A trial changes the RTL in a copy of the tree, with the patch in
``tests/eco_trial/trial.patch``, and never lands in the RTL. You repeat the
current one on a finished build folder with::

    make eco-trial

Trial on release 1.2
--------------------

Release 1.2 is built on all layers, so its tree is set for an all-layer
change (``eco_metal_only`` at 0, ``[frozen]`` keeping only the pins, their
order and the outline). ``make eco-trial`` now sets its copy of the tree to
a metal-only change, with the base layers frozen too, and stops if it
cannot. The trial patch reads 0x022, the first metal-only code of 1.2, with
the same strobe change. It ran on a build of commit fe61989, whose final
DEF is the release build's byte for byte (sha256 15a45dbb...), on seven
cores, in 66 s for synthesis, patch, stage and finish and 9.1 min with its
sign-off run and scan checks:

.. code-block:: text

   eco patch: registers: 11907 matched, 1 new, 0 deleted, 54 spare flops
   eco patch: compared 27082 points: 38 changed (38 next)
   eco patch: cells: 3 spare
   eco patch: scan: u_ring.capture_previous$_SDFF_PP0_ joins chain scan_in[15] ahead of u_ring_reset_sync.stage2$_DFF_P_, 28.8 um away, chain of 194 flops
   eco patch: revision code 0x021 to 0x022, as a metal-only change asks
   eco patch: timing estimate: no endpoint that the patch slows falls under +10.0 ps of slack
   eco patch: wrote .../eco/patch.tcl: 15 pins and 0 ports reconnected, 0 cells added, 0 removed, 16 nets rerouted
   PASS  frozen       4 of 4 items passed, 90 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  rtl          7 of 7 items passed, 382 s
   PASS check_floorplan: 6_final.def, utilization 60.3%, 16 chains
   scan flush: PASS on 16 chains

The patch took a spare flop, an AND2 and an OR2 from the new lattice, and
its sign-off checks (logic, timing, routing and frozen, 15 of them) all
passed, with setup +23.6 ps and hold +7.2 ps as on the layout it changed.
As before, the trial was not run through the bench, DRC, LVS, power or IR.

Second trial, on release 1.1.2
------------------------------

The trial patch now starts from the release 1.1.2 tree: the revision code
reads 0x013, and a ring update in the cycle right after a capture is
ignored, which needs a new flop (``u_ring.capture_previous``) and two
gates, as in the first trial. It ran on the release 1.1.2 layout of the
build that the release record's figures come from, with the tooling of
commit e228d3b and the targets of commit 6de5e0a, on seven cores, in 86 s
for synthesis, patch, stage and finish and 10.5 min with its sign-off run.

The tooling found 37 changed next states (the 36 held window bits and
revision bit 0) and one new register:

.. code-block:: text

   fix 1: the loads of net net3575 onto the value of _019199_, 36 points fixed, 1 left
   fix 2: _053024_/C1 onto the value of u_ring.u_revision.bit_cell[0].high, 1 points fixed, 0 left
   _053538_ built from 3 spare cells of two inputs or one
   spares: 6 of 1104 taken by an earlier change order, left as logic
   scan: u_ring.capture_previous$_SDFF_PP0_ joins chain scan_in[15] ahead of u_ring.held_window2[4]$_DFFE_PP_, 6.5 um away, chain of 194 flops
   check: 26858 points of the changed netlist equal on the patched netlist, on a second draw of 1024 random bits
   revision code 0x012 to 0x013, as a metal-only change asks
   timing estimate: no endpoint that the patch slows falls under +10.0 ps of slack

==================================== ================================================
Item                                 Trial on 1.1.2
==================================== ================================================
Spare cells used                     SDFHx1 (the new flop), INVx1, NAND2x1, OR2x2
Revision bits                        bit 0 from ``u_low`` to ``u_high``
Scan                                 the new flop on chain 15 ahead of
                                     ``u_ring.held_window2[4]``, 194 flops
Pins reconnected                     32 on 16 nets, 4 new nets
Cells added, removed, moved, resized none (``frozen``: ``base_layers`` unchanged)
Layers of the changed pieces (DEF)   M1 135, M2 442, M3 351, M4 131, M5 57, M6 14,
                                     M7 2
==================================== ================================================

The six spares taken earlier are the gates of 1.1.2's patch, which the
trial leaves as logic. Its sign-off run (``--only logic,timing,routing,frozen``) passed
all 15 checks (``SIGNOFF PARTIAL tpf (not signed off): 15 passed``), with
setup +11.9 ps and hold +8.2 ps, the release's. Then the trial ran the
scan check and the scan flush on its own layout:

.. code-block:: text

   ok    scan flops on no chain: 0
   PASS check_floorplan: 6_final.def, utilization 60.2%, 16 chains
   scan flush: chain 15 length 194, 788 bits checked, 0 wrong
   scan flush: PASS on 16 chains

From OpenSTA on the trial's sign-off parasitics:

================================================ ============ ============
Figure                                           Release      Trial
                                                 1.1.2
================================================ ============ ============
Setup slack into the held windows, SS            +2,336.0 ps  +2,278.3 ps
Hold into ``u_ring.capture_previous`` D, FF      (spare)      +96.3 ps
Hold into its SI, FF, the chain's path           (spare)      +21.0 ps
Hold into ``u_ring.held_window2[4]`` SI, FF,     +35.2 ps     +18.5 ps
shift, now from the new flop                     (worst of
                                                 the windows)
================================================ ============ ============

The tooling's estimate listed 243 changed endpoints, none slowed under its
10 ps margin, and put the worst changed hold at
``u_ring.held_window2[1]`` SI, +11.8 ps, against +12.0 ps in sign-off's
parasitics. The trial was not run through the bench, DRC, LVS, power or IR.

First trial, on release 1.1
---------------------------

The trial shows that the 1.1 layout takes a functional fix in metal only.
It changes the RTL in two ways: the revision code reads 0x012, and a ring
update in the cycle right after a capture is ignored, which needs a new
flop (``u_ring.capture_previous``) and two gates. The change is the patch
``tests/eco_trial/trial.patch``, which also sets ``eco_metal_only`` and
gives the copy's sign-off configuration a ``[frozen]`` table against the
release layout. It does not land in the RTL.

You repeat the run on a finished build folder with::

    make eco-trial

It copies the tree into ``build/trial/tree``, applies the patch,
synthesizes the changed RTL into ``build/trial/build``, runs the
change-order tooling against ``build/tpf/6_final.def``, applies the change
script in the change-order stage from ``build/tpf/6_final.odb``, finishes
the layout, and runs sign-off on the copy with ``--only
logic,timing,routing,frozen``. The run recorded here was made on the
layout built from an empty folder at commit aaacac8, whose final DEF is
byte for byte the release build's, with the tooling of commit e50cbf1 and
the target of commit 37ed798, on seven cores.

Patch
~~~~~

The tooling compared 26,858 points of the two netlists and found 38
changed register next states: the 36 held window bits and two revision
bits. It fixed them in three moves and built the rest from spares
(``build/trial/build/tpf/eco/patch.rpt``):

.. code-block:: text

   fix 1: the loads of net net3575 onto the value of _019206_, 36 points fixed, 2 left
   fix 2: _053024_/C1 onto the value of u_ring.u_revision.bit_cell[0].low, 1 points fixed, 1 left
   fix 3: _053026_/A3 onto the value of u_ring.u_revision.bit_cell[1].high, 1 points fixed, 0 left
   _053578_ built from 2 spare cells of two inputs or one
   check: 26858 points of the changed netlist equal on the patched netlist, on a second draw of 512 random bits
   wrote .../patch.tcl: 28 pins and 0 ports reconnected, 0 cells added, 0 removed, 14 nets rerouted

==================================== ================================================
Item                                 Trial
==================================== ================================================
Spare cells used                     ``spare_07_sdfh_2`` (SDFHx1, the new flop),
                                     ``spare_07_and2_1`` (AND2x2), ``spare_07_or2_1``
                                     (OR2x2)
Revision bits                        bit 0 from ``u_high`` to ``u_low``, bit 1 from
                                     ``u_low`` to ``u_high``, one pin each
Pins reconnected                     28 on 14 nets, 3 new nets
Cells added, removed, moved, resized none (``frozen``: ``base_layers`` unchanged)
Nets whose wiring differs            15, the 14 of the patch and one neighbour that
                                     the router moved (``scripts/eco_layers.py``)
Layers of the changed pieces         M1 115, M2 350, M3 273, M4 108, M5 49, M6 10,
                                     M7 1
Run time                             73 s for synthesis, patch, stage and finish;
                                     10.5 min with the sign-off run
==================================== ================================================

The new flop takes its D input from an existing net of the capture logic
(``net1296``), its clock from ``clknet_leaf_2_ring_clk``, the leaf of the
ring clock that clocks ``u_ring.held_window2[4]``, and keeps SE and SI tied
low. The spare was renamed to the register's name, so that the equivalence
checks pair it; the frozen check's netlist figures therefore count one cell
added and one removed, while ``base_layers`` finds the same masters in the
same places.

Sign-off
~~~~~~~~

``signoff run signoff/tpf.toml -D build=... -D start=.../6_final.def --only
logic,timing,routing,frozen`` in the copy:

.. code-block:: text

   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  frozen       4 of 4 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  corners      11 of 11 items passed, 144 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  crossings    5 of 5 items passed, 191 s
   PASS  routing      6 of 6 items passed, 303 s
   PASS  rtl          7 of 7 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 548 s
   PASS  exceptions   3 of 3 items passed, 548 s
   PASS  sdc          21 of 21 items passed, 548 s
   PASS  constrained  19 of 19 items passed, 549 s
   SIGNOFF PARTIAL tpf (not signed off): 15 passed

``frozen`` held ``base_layers``, ``pins``, ``pin_order`` and ``outline``
with 0 changes, and counted 15 nets rerouted. ``equiv`` compared the
patched netlist with the trial's synthesized netlist, and ``rtl`` with the
trial RTL, 51 of 38,531 points resting on random cycles as in every run.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The block's figures are the release run's and the trial's. The ring
endpoints come from OpenSTA on the sign-off parasitics of each layout,
with the functional constraints.

================================================ ============ ============
Figure                                           Release 1.1  Trial
================================================ ============ ============
Setup slack, SS, functional                      +24.2 ps     +24.2 ps
Hold slack, FF, both modes                       +8.2 ps      +8.2 ps
Setup slack into the held windows, SS            +2,336.2 ps  +2,285.4 ps
Hold slack into ``u_ring.capture_previous``, FF  (spare)      +97.2 ps
================================================ ============ ============

The new flop's hold path starts at ``ring_in_capture`` and runs through the
port buffer and the hold buffers that the capture logic already had, which
is why no spare buffer was needed. The tooling itself does not time its
patch, so a change whose new flop sits on a short path would need spare
buffers added by hand.

Misses on the way
~~~~~~~~~~~~~~~~~

The first run of the tooling on this change stopped with ``combinational
loop through 65 cells, for example _053182_``. Its first fix moved the
loads of the update strobe's buffered net to the new enable, and the gate
built for that enable then found a net downstream of those loads by its
value, which closed a loop. The tooling now keeps its lookups off every net
that a move or a freed cell changes. The second run passed every check but
``electrical`` (``port_buffers: ring_in_update meets logic with no buffer``),
because the new gate read the port's own net. A net whose loads all move
keeps its value, so the tooling now lets it feed the new logic, and the gate
reads the buffered strobe. Both fixes are in commit e50cbf1, and the
tooling's self-check passed on all three runs.

Not checked
~~~~~~~~~~~

The trial was not run through the bench (its RTL reads 0x012, which the
bench's capture check refuses), nor through DRC, LVS, power or IR, which
the trial's list of checks leaves out. The new flop is outside
the scan chains, so the project's scan check on the trial layout would
report it as a flop on no chain.
