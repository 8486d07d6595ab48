Mineral-TPF verification
========================

The block is checked by one self-checking testbench, ``tb/tpf_tb.sv``,
against the C reference model in ``model/``. The model follows the interface
document (*Mineral-TPF interface*) and defines every result bit. For each
run the case generator (``make cases``) builds a scenario, runs the model on
it and writes three files into ``tests/cases/``: the core inputs of every
active cycle, the ring script with the expected ring read-out, and every
expected output word with its cycle. The bench only replays and compares, so
a change of behaviour always starts in the model.

Checking against the model
--------------------------

The bench drives the inputs of each cycle and samples the outputs at the
falling edge of ``clk``. In every cycle from cycle 4 on, ``out_valid``,
``out_last`` and ``out_data`` must equal the expected word of that cycle, or
be zero where none is expected. A word in the first three cycles of a core
reset is marked optional, because the reset may stop it or not. The ring
script is applied at falling edges of ``ring_clk``, and each line checks
``ring_out_data`` left by the edge before it. Where the specification allows two outcomes (a capture
while a counter transfer is in flight, a strobe in the first cycle after a
ring reset), the generator follows both, and a group of read-outs must match
one of them as a whole.

A run passes when every expected event was checked with no mismatch. It
stops after 20 mismatches, and a watchdog ends it 5,000 cycles after its
last scripted cycle. Each run prints its progress every ten events.

Runs
----

The runs are listed in ``design.json``, which the sign-off command reads.
It accepts at most 12. Times are the simulation's wall time on one core in
the sign-off bench of the last mutant run (*Surviving mutants* run record).
For ``random`` the table gives seed 3, and seeds 1 and 2 took 0.22 and
0.40 s. The 12 runs took 3.0 s together, and the whole bench check 64 s
with its build. With the probes, ``counter_reset`` took 0.81 s in Verilator
and 2.0 s in the simulator, each from the command's start.

==================== ================ ====== ========================================================
Run                  Cycles           Time   Covers
==================== ================ ====== ========================================================
workload             65,752           0.68 s 100 full events at the 648-cycle spacing, which give
                                             the ``slot_cycles`` and ``latency_cycles`` figures
random, seeds 1 to 3 17,550 to 17,798 0.20 s random events, gaps, spacings and windows, dropped
                                             markers and stray words, windows changed through the
                                             ring between events
corners              14,082           0.18 s extreme energies and times, rounding ties, histogram
                                             ties, clusters emptied by clipping, events without
                                             energy, all 64 clusters in the window, windows at 0
                                             and at 4095
reset_mix            16,626           0.25 s random events cut by core and ring resets, with
                                             accesses in the first cycles after each
core_reset           7,205            0.08 s markers at R to R + 650 after a core reset, a reset in
                                             an output burst and in pass 2, windows reloaded from
                                             the ring
ring_reset           4,077            0.05 s a ring reset alone in mid-traffic, strobes during and
                                             just after it, reset windows reaching the next event
slots                7,400            0.13 s a second marker at slot 10, a lane valid for 42
                                             cycles, stray words in every idle cycle, forwarding
                                             across passes and events, markers 647 and 648 cycles
                                             apart
replay               4,159            0.08 s one cluster in consecutive replay slots on every lane,
                                             events with no cells and with zero-energy cells only
counter_reset        87,872           0.76 s four core resets during counter transfers with
                                             captures after each, the drop counter's wrap, the
                                             event counter's wrap from a preload
ring                 2,743            0.03 s programming and read-back, bits 7:4 of the window
                                             bytes at an update, the revision code after seven
                                             captures, a capture, shift and update at one edge,
                                             pass-through
==================== ================ ====== ========================================================

Every run checks the revision code (*Mineral-TPF specification*, Revision
code) in bits 7:4 of bytes 1, 3 and 5 as each captured byte leaves the ring,
bit by bit, and names the code bit with its byte and bit place on a
mismatch. The bench takes the code from its own ``REVISION`` and not from
the ring script, so it follows which captured byte each segment byte holds,
in both outcomes where the script allows two. A run with a capture fails if
it never read all three nibbles.

The design review (*Design review*) names the run that covers each of its
findings, and the fault that shows that run can fail.

Event counter wrap
~~~~~~~~~~~~~~~~~~

The drop counter wraps in ``counter_reset`` through its ports, from a marker
held high for 66,300 cycles. The event counter counts only accepted markers,
one every 648 cycles, so its wrap would take 42 million cycles. The run
therefore preloads it. In cycle 85,013, with no marker or reset within 8
cycles, the bench deposits 0xFFFD into the sequencer's event counter. The
four events that follow carry the numbers FFFE, FFFF, 0000 and 0001 in their
event-time words, and each is read back through the ring.

The generator marks the deposit with flag 5 of a core line and writes a
second set of expected results without it (``counter_reset_plain``). The
bench uses that set, and prints a note, when no preload probe is bound. The
wrap of the event counter is then not reached.

Probes
------

``tb/tpf_tb_probes.sv`` binds small modules into the RTL's own modules. The
sign-off bench does not compile it, because the sign-off command fails a
bench that reaches inside the design, and the mutant check and gate-level
runs simulate flattened netlists that have no module to bind to. ``make
bench-probes`` runs all 12 runs in the simulator with the file added after
the bench files, and CI runs it too. It fails a run that does not end with
``BENCH PASS``, that reports no qualified-data summary, or that says a probe
was not bound. On the frozen RTL all 12 runs passed in 11 s. The
probes add:

* the event counter preload of ``counter_reset``;
* the qualified-data checks of the two ring crossings;
* four schedule invariants, which back the equivalence arguments for the
  surviving mutants (*Surviving mutants* run record).

Each check among them fails the run with ``$error``, and the bench also
counts the failures and ends with ``BENCH FAIL``. The bench fails as well if
a preload that it asked for was not taken. A probed run prints the number of
transfers that it checked, and it fails if it saw no window or counter
transfer.

Qualified data
~~~~~~~~~~~~~~

The windows cross from ``ring_clk`` to ``clk`` in ``u_ring.window_data`` and
the counters back in ``u_ring.counter_snapshot``, each qualified by a toggle
handshake (*Mineral-TPF specification*, clocks, resets and modes). A
handshake is settled when its request, both synchronizer stages on the far
side, the acknowledge and both stages back hold one value. At every edge of
its own clock the check requires that the held data changes only if its
handshake was settled before that edge, and never at the edge that toggles
the request.

The stages are checked and not only the request and the returned
acknowledge. A core reset clears ``counter_request`` while its old value may
still be in the ring's synchronizer, so without the stages a snapshot
published at once after the reset would pass. Both faults of finding R10
fail ``make bench-probes`` (every run starts with a core reset, so all 12
fail), and neither fails the bench without the probes, because a zero-delay
simulation shows no torn capture at the ports.

Schedule invariants
~~~~~~~~~~~~~~~~~~~

==================== ============================================================
Probe                Must hold
==================== ============================================================
each lane            outside a core reset, no cell in the front end or the two
                     accumulate stages and no bank read for the reduction while
                     the accumulate clock gate is closed
each lane            no cell in the first accumulate stage at a pass start
sequencer            a cell-buffer read only at an address written since the
                     event's accept, and never in a cycle with a write
fit                  the selected energy unchanged from the start of the event
                     time's division until its result
==================== ============================================================
