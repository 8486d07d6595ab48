Release 1.4 and six-lane release 1.1
====================================

Release 1.4 of the 12-lane block and release 1.1 of the six-lane
derivative are commit e5fabcd: both levels built on all layers from one
change of the RTL, which holds the core's windows at their reset values
while the ring is in reset (*Mineral-TPF specification*, Release 1.4; Six-lane
derivative, Release 1.1). A ring capture reads 0x041 at ``tpf`` and 0x111
at ``tpf6``. The outline, the pins and their order are release 1.3's and
``tpf6`` 1.0.2's.

The fault
---------

Power-up with ``rst_n`` released after a few core cycles and ``ring_rst_n``
held for hundreds of ring cycles (design review, R38). The ring side's
window handshake (``window_request``, ``window_loaded``) and its held data
(``window_data``) carry no reset, and ``ring_rst_n`` reaches them through a
plain two-flop synchronizer, so for the first one or two ``ring_clk``
edges they run from their power-up state. They can toggle the request with
data that was never written, and the ring reset, once it acts, can toggle
it back with the same data. The core is out of its reset by then and loads
both toggles; the ring side sends nothing more until its reset ends, so
every event in the ring reset is clipped and filtered with those windows.

The testbench probes reproduce it on release 1.3's handshake (the RTL with
the mend taken out, which is the fault ``review_r38_ring_reset_windows``):
forced at time 0, the ring reset's synchronizer has not acted at the
first two ring edges, the handshake loads 3615, 2295 and 3799 at the first
edge and toggles its request at the second (6.3 ns), after the core reset
of ``ring_reset`` ended in cycle 5. The first event of the run, from
R + 650, then sends cluster words that the model does not give::

   MISMATCH cycle 1206: expected valid 0 last 0 data 0000000000000000, seen valid 1 last 0 data 00000000425669c1
   BENCH FAIL 20 mismatches, stopping at cycle 1225

The change
----------

``ring_rst_n`` is also synchronized by two plain flops of ``clk``
(``u_ring_reset_core_sync``), and while its output is low the core's three
window registers take their reset values, as in a core reset, with their
clock gate's enable widened to match. ``ring_rst_n`` is low from power-up,
so the core holds the reset windows from its third cycle, and every toggle
that the ring side makes from its power-up state reaches a core that
ignores it. When the ring reset ends, the request stands at 0 and the
acknowledge has followed it, so the first transfer carries the ring's reset
windows. A ring reset in mid-traffic now applies the reset windows within
three core cycles of ``ring_rst_n`` falling, instead of after the reset
ends. The counter handshake is unchanged.

``ring_rst_n``'s wires are bounded to one core period in both modes (they
were bounded to one ring period), since they now reach a ``clk``
synchronizer too, and the reset crossing's reason names both
synchronizers. Sign-off's ``crossings`` finds 75 crossings, one more than
release 1.3.

Tests
-----

Each fails on the fault and passes on the mended RTL at both levels:

* ``ring_reset`` (sign-off bench) starts from power-up with ``rst_n`` high
  from cycle 5 and ``ring_rst_n`` low for 760 ring cycles, with nine full
  events from R + 650 in the ring reset. It ends with windows programmed in
  mid-traffic (60, 30, 700) and a long ring reset after them, whose event
  must run under the reset windows. The fault fails it there, in cycle
  12,491 (``expected ... 00000002ee000787, seen ... 00000002ee000007``). The
  sign-off bench starts every register at zero, which leaves the ring side
  quiet at power-up; the gate-level runs of sign-off start from random
  states and from all ones.
* ``make bench-probes`` starts every run from the power-up state above; the
  fault fails ``ring_reset`` from cycle 1,206 and passes the other eleven.
* ``make reset-check`` runs a second release order, the core reset released
  in cycle 4, before the ring reset acts, with the ring held in reset for
  300 ring cycles. The fault fails it: ``FAIL reset_check: 225 unknown
  control outputs, 0 cycles of out_data not zero while not valid, 244
  cycles with a register-file gate open in reset or on an unknown enable``.

The three are faults of both sign-off configurations: ``fails = "bench"``,
``probes_power_up_windows`` and ``reset_check_early_release``.

Clock range
-----------

The interface now gives ``clk`` as 1.0 to 1.6 GHz. The cases were written
for other periods in copies of the tree (``make cases CASES_PERIOD=P
CASES6_PERIOD=P``), and ``make bench-probes PROBE_PERIOD=P`` ran them at
both levels:

======== ===================================================== =========================
clk      Cases written                                         Probed bench, both levels
======== ===================================================== =========================
1.25 GHz all twelve runs (0.8 ns)                              12 of 12 passed
1.44 GHz all twelve runs (0.6944 ns)                           12 of 12 passed
1.0 GHz  the generator stopped at ``ring_reset``: its 12-cycle  12 of 12 passed
         ring reset in mid-traffic (``ring reset ends too
         early``) is too short at 1.0 ns; the runs before it,
         ``random`` 1 to 3 and ``reset_mix`` among them, were
         written for 1.0 ns
======== ===================================================== =========================

At 1.0 GHz, therefore, ``ring_reset``, ``slots``, ``counter_reset`` and
``ring`` ran with the cases of 0.625 ns, which is not a test at that
period; the random runs with ring reads and writes were.

Scan-enable tree
----------------

The first sign-off build of this RTL (commit 1ba90df, ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder) ended ``SIGNOFF PASS
tpf: 30 passed``, but the project's scan-enable check failed:

.. code-block:: text

   scan_en arrival at SS, settle time 2000.0 ps:
     flop   11909 pins,   171.6 to  2109.1 ps
     gate     152 pins,   253.0 to  1906.1 ps
   FAIL scan_enable_check: pins later than the settle time: 79

The path to the latest pin ran through the port buffer and 19 buffers in a
chain (``rebuffer2`` to ``rebuffer22``), each driving 33 to 65 loads and
the next one, about 105 ps each. ``scan_en`` sits under case analysis, so
the repairs buffer it for slew and load alone along its Steiner tree; the
tree was 12 buffers deep after placement and 20 after the clock tree's
repair (1.3's build: 11 and 14, 1,406.6 ps). The clock-tree stage now
builds the tree again after its repairs (``flow/scan_tree.tcl``): groups
of 32 loads by position under a ``BUFx4f``, groups of 8 of those under a
``BUFx12f``, up to the port buffer, made a ``BUFx12f``. On the development
build of 9569feb:

.. code-block:: text

   scan_tree: 12061 loads, 247 buffers replaced by 431 in 3 levels under input3637
   PASS scan_enable_check: 12061 enable pins settle within 2000.0 ps, worst 287.4 ps
   scan_tree: 9363 loads, 184 buffers replaced by 335 in 3 levels under input1996
   PASS scan_enable_check: 9363 enable pins settle within 2000.0 ps, worst 254.0 ps

Sign-off of the release build
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
c10dbb3, the tree of e5fabcd but for its record and pictures, both levels
side by side (``tpf`` on cores 0 to 7, ``tpf6`` on 7 to 14), 49 min:

.. code-block:: text

   SIGNOFF PASS tpf: 30 passed; not applicable: antenna, rebuilt, levels, record
   checks: all passed
   SIGNOFF OPEN tpf6 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record
   checks: all passed

``rebuilt`` and ``record`` judge only at a release run. The figures of that
run, from sign-off unless a project check is named:

======================== =============================================== ===============================================
Figure                   ``tpf`` 1.4                                     ``tpf6`` 1.1
======================== =============================================== ===============================================
Setup at SS              +15.3 ps, lane 5's ``cell_data`` into its       +17.0 ps, lane 1's ``cell_data`` into its
                         product sum                                     product sum
Hold at FF               +4.9 ps, lane 10's ``forward2_time`` into its   +8.6 ps, lane 2's ``stage2_product`` into its
                         bank's write data                               bank's write data
Shift setup at SS        +483.9 ps                                       +472.4 ps
Power at TT, workload    85.53 mW, 67.42 mW of it in the register files  46.64 mW, 35.12 mW of it in the register files
Static IR drop           0.40% VDD, 0.37% VSS                            0.43% VDD, 0.43% VSS
Cells                    43,519 synthesized, 56,838 placed               32,173 synthesized, 40,067 placed
SLVT (``check-vt``)      13.9% of 55,734 cells                           15.4% of 39,059 cells
Spares                   552 and 552 ties, 20.4 um to the farthest       504 and 504 ties, 23.3 um
(``check-spares``)       register
Clock skew at SS         ``clk`` 26.8 ps over 11,754 sinks, port         ``clk`` 22.2 ps over 9,068 sinks, port
(``clock-report``)       registers within 8.6 ps                         registers within 4.0 ps
``scan_en`` settling     290.8 ps, 12,061 pins                           242.9 ps, 9,363 pins
Scan chains              16 of 193 to 783 flops, flush passed            13 of 193 to 755 flops, flush passed
Routed utilization       61.7% of the L-shaped core                      60.7%
Exceptions               26 over 1,578 endpoints                         26 over 1,160 endpoints
Crossings                75                                              75
Frozen                   pins, pin order, outline: 0 changes             pins, pin order, outline: 0 changes
DRC                      0 judged markers in 59 of 294 windows           0 judged markers in 40 of 198 windows
Mutants                  96.7% (29 of 30) and 75%                        76.7% (23 of 30), open, and 85%
Faults                   22 of 22, 17 more at a release                  23 of 23, 20 more at a release
View timing at SS        +8.80 ps (``check-views``)                      +13.17 ps
======================== =============================================== ===============================================

Every bench run passed at RTL and, from three random starts and all ones,
on the synthesized and final netlists; coverage is 100% of lines and
branches at both levels. ``compare-base-views`` found the pin order of
release 1.3 (and 1.0.2) and the abstract the base release's but for M9 and
Pad. Between the build of 9569feb and this one only the notch strips
changed; ``tpf``'s hold went from +6.8 ps to +4.9 ps, on the same class of
path, and setup from +18.7 ps to +15.3 ps.

The DRC draw of ``tpf6`` left out the four windows of column 0 below
y = 39 um, which the widened VDD strap piece (y 2.15 to 31.09 um)
crosses.

Verdicts from an empty build folder at e5fabcd
----------------------------------------------

Two runs, each from an empty build folder in a clone at e5fabcd, one after
the other, both levels side by side:

.. code-block:: text

   make signoff   (45 min)
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   checks: all passed
   SIGNOFF OPEN tpf6 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, levels
   checks: all passed

   make release   (44 min)
   PASS  faults       39 of 39 items passed, 304 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpf: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL  mutants      1 of 2 items passed, 690 s
   PASS  faults       43 of 43 items passed, 307 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tpf6 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, levels

``record`` met the figures of c10dbb3 at both levels, and every figure
above is that build's to the digit. The final DEFs of the two builds
(c10dbb3 and e5fabcd) are equal: ``tpf`` sha256 0bbe6232e712057a...,
``tpf6`` 4bc94452fce7733f.... Each build rebuilt release 1.3's final DEF
from 3410fc7 (1606ea2143188c27...) and ``tpf6`` 1.0.2's from 8921e40
(472a6f34178799ee...) byte for byte. At a release the derivative's mutant
check is a bar that nothing may leave open, so ``make release`` ends FAIL
at ``tpf6`` on that item alone, as for 1.0 and 1.0.2.

DRC draws of the six-lane layout
--------------------------------

To reach the widened VDD strap piece, the deck was run on the ``tpf6``
build of e5fabcd with six more seeds, three at a time on four cores each::

    signoff run signoff/tpf6.toml --only drc --seed N -j 4 --out build/signoff/drc6_seedN

Each passed with 0 markers in the judged rules. ``scripts/drc_windows.py``
counted the windows of the seven draws:

.. code-block:: text

   drc windows: /var/cache/final-sig/signoff/tpf6: 40 windows, 40 of them new, 40 drawn so far
   drc windows: .../drc6_seed1: 40 windows, 24 of them new, 64 drawn so far
   drc windows: .../drc6_seed2: 40 windows, 18 of them new, 82 drawn so far
   drc windows: .../drc6_seed3: 40 windows, 13 of them new, 95 drawn so far
   drc windows: .../drc6_seed4: 40 windows, 11 of them new, 106 drawn so far
   drc windows: .../drc6_seed5: 40 windows, 6 of them new, 112 drawn so far
   drc windows: .../drc6_seed6: 40 windows, 5 of them new, 117 drawn so far
   drc windows: drawn at least once: 117, never: 81, of which 24 lie wholly in the notch

Of the four windows that the strap piece crosses (column 0, lines 0 to 3),
only line 3 (y 29.31 to 39.08 um) was drawn, by seed 2. The three below it
hold few signal wires, which the draw favours, and were never drawn, so
the deck has not judged most of the piece in this layout.

