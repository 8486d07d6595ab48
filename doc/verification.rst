Mineral-TPF verification
========================

The block is checked by one self-checking testbench, ``tb/tpf_tb.sv``,
against the C reference model in ``model/``. The same bench and model also
judge the six-lane derivative ``tpf6`` (see Six-lane derivative). The model
follows the interface document (*Mineral-TPF interface*) and defines every
result bit. For each run the case generator (``make cases``) builds a
scenario, runs the model on it and writes three files into the level's case
folder (``tests/cases/`` for ``tpf``, ``tests/cases/tpf6/`` for ``tpf6``):
the core inputs of every active cycle, the ring script with the expected
ring read-out, and every expected output word with its cycle. It also
writes the model's revision code into ``revision.hex`` in that folder. The
bench only replays and compares, so a change of behaviour always starts in
the model.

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

The runs are listed in the level's design description (``design.json``, or
``designs/tpf6.json`` with the same twelve), which the sign-off command
reads. It accepts at most 12. The table is the 12-lane block's. Times are
the simulation's wall time on one core in the sign-off bench of the last
mutant run (*Surviving mutants* run record). For ``random`` the table gives
seed 3, and seeds 1 and 2 took 0.22 and 0.40 s. The 12 runs took 3.0 s
together, and the whole bench check 64 s with its build. With the probes,
``counter_reset`` took 0.81 s in Verilator and 2.0 s in the simulator, each
from the command's start. The drop counter's saturation made
``counter_reset`` 1,619 cycles longer; its figures are from the bench run of
that change, in which Verilator's own wall time was 0.55 s for it and 0.42 s
for ``workload``, and the simulator with the probes took 1.5 s.

==================== ================ ====== ========================================================
Run                  Cycles           Time   Covers
==================== ================ ====== ========================================================
workload             65,752           0.68 s 100 full events at the 648-cycle spacing, which give
                                             the ``slot_cycles`` and ``latency_cycles`` figures
sustained            72,880           (new)  100 full events at the 720-cycle spacing of an
                                             18-chip backend at 1.6 GHz (from release 1.3)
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
ring_reset           12,692           (new)  power-up with the core reset released in cycle 5 and
                                             the ring held in reset for 760 ring cycles, nine full
                                             events in it (from release 1.4); a ring reset alone in
                                             mid-traffic, strobes during and just after it, reset
                                             windows reaching the next event; a core reset inside
                                             a long ring reset; windows programmed in mid-traffic
                                             and an event in a long ring reset after them
slots                10,899           (new)  a second marker at slot 10, a lane valid for 42
                                             cycles, stray words in every idle cycle, forwarding
                                             across passes and events, markers 647 and 648 cycles
                                             apart; then the events of the former run
                                             ``replay``: one cluster in consecutive replay slots
                                             on every lane, events with no cells and with
                                             zero-energy cells only
counter_reset        89,491           0.55 s four core resets during counter transfers with
                                             captures after each, a marker storm that takes the
                                             drop counter to its saturation at 0xFFFF and a core
                                             reset that clears it, a capture in that reset's
                                             hold-off that still reads 0xFFFF, the event
                                             counter's wrap from a preload
ring                 2,743            0.03 s programming and read-back, bits 7:4 of the window
                                             bytes at an update, the revision code after seven
                                             captures, a capture, shift and update at one edge,
                                             pass-through
==================== ================ ====== ========================================================

The table's times and cycle counts are release 1.2's but for the two runs
marked new. Release 1.3 needed a run for the sustained case, and the bench
takes twelve at most, so the events of ``replay`` follow those of
``slots`` in one run, 907 cycles after the last of them, with the same
cells, markers and ring reads; no stimulus or check was dropped. The
cycle counts are those at 0.626 ns, the bench's period for 625.0 ps; ring
lines take more core cycles at the shorter period. ``make cases`` prints
each run's slot and latency as the model gives them and the bench checks at
every cycle: ``sustained`` 720 and 600, ``workload`` 648 and 600, the same
as the workload's ``FIGURE`` lines in the sign-off bench.

Every run checks the revision code (*Mineral-TPF specification*, Revision
code) in bits 7:4 of bytes 1, 3 and 5 as each captured byte leaves the ring,
bit by bit, and names the code bit with its byte and bit place on a
mismatch. The code that the bench expects is the model's: ``make cases``
writes ``TPF_REVISION`` into ``revision.hex`` beside the cases (041 in
``tests/cases/revision.hex``, 111 in ``tests/cases/tpf6/revision.hex``), and
the bench reads it before the run starts and prints it (``revision code 012
expected, from tests/cases/revision.hex`` in release 1.1.2). The bench
follows which captured byte each segment byte holds, in both outcomes where
the script allows two, and checks the code nibble there against the file
rather than against the ring script's byte. A run with a capture fails if it
never read all three nibbles.

The file holds one line of three hex digits, with comment lines that start
with ``//``. The bench fails before its first cycle when the file is
missing, when a line is anything else, or when it holds no code or more
than one. These runs of the sign-off bench's build (run ``ring``, release
1.1.2's RTL, code 0x012) show each case:

=================================== ===========================================================
``tests/cases/revision.hex``        Last lines of the run
=================================== ===========================================================
as ``make cases`` writes it (012)   ``revision code 012 checked in 21 captured bytes after 7
                                    captures``, ``BENCH PASS``
013                                 ``MISMATCH ring line 15, cycle 272: revision bit 0 in byte
                                    1 bit 4, expected 1, seen 0``, 7 mismatches, ``BENCH FAIL``
missing                             ``BENCH FAIL revision code: cannot read
                                    tests/cases/revision.hex (make cases writes it)``
``0x12``                            ``BENCH FAIL revision code: tests/cases/revision.hex line 2
                                    is not three hex digits: '0x12'``
``zzz``                             the same message for ``'zzz'``
two lines of 012                    ``BENCH FAIL revision code: tests/cases/revision.hex holds
                                    2 codes, expected one``
a comment line alone                the same message with 0 codes
=================================== ===========================================================

Two of them are sign-off faults, planted in every sign-off run: the case
file patched to another code and the file removed
(``revision_case_missing``). The patched file reads the code of the next
metal-only change, 0x042 for release 1.4's 0x041
(``tests/cases/faults/revision_case_042.patch``), and 0x112 at six lanes.
``make cases-check``, which CI runs, regenerates the case files of both
folders into the build folder, prints a PASS or FAIL line for each folder,
and fails when a committed file differs from the model's or is no longer
written, so the file cannot fall behind the model: with the file set to 013
it failed with ``FAIL cases_check: differ from the model: revision.hex``,
and with a stray ``old.hex`` in the folder with ``not written by it:
old.hex``.

The bench also needs ``+period_ns``: the sign-off command adds the first
clock's period from the level's design description to every run, and ``make
bench-probes`` and ``make port-duty`` take the same figure from there.
Without it the bench fails with ``BENCH FAIL no clock period: give
+period_ns=NS``.

The case generator takes the same period (``make cases`` passes each folder
the period of its level's design description) and rounds its half to 1 ps as
the bench does, so the cases of release 1.3 are written for 0.626 ns: the
ring's transfers, 16 ring cycles to settle (128 core cycles, 116 at 0.694
ns) and the window programs' lead before a marker (247 core cycles, 222
before) follow the clock ratio. At 0.6944 ns the generator writes release
1.2's cases again byte for byte. The cases written for 0.6944 ns also passed
all twelve runs of the bench at 0.625 ns (RTL, one try), since the generator
keeps its margins on ring timing, so the bench alone does not see a case set
for the wrong period. ``make cases-check`` does: the sign-off fault
``cases_for_694_ps`` writes the cases for 0.6944 ns and the check fails with
``FAIL cases_check: differ from the model: counter_reset.core.hex ...``.

The design review (*Design review*) names the run that covers each of its
findings, and the fault that shows that run can fail.

Counters at their limits
~~~~~~~~~~~~~~~~~~~~~~~~

The drop counter holds at 0xFFFF until a core reset, and the event counter
wraps (*Mineral-TPF interface*, Registers). ``counter_reset`` checks both
after its four core resets.

The drop counter reaches its limit through the ports, in a marker storm: a
marker held high in three stretches, each of which drops 647 markers in
every 648 cycles and accepts the other. Each read starts 150 cycles after
its stretch ends, once the counts have settled, so the script allows one
outcome only and you check the exact counts.

A core reset then ends in cycle 85,977 (R), and two captures follow it. The
first samples in cycle 86,011 (R + 34), inside the hold-off, when the
counter already holds 2. It must still give the counts from before the
reset (*Design review*, R23). The second samples in cycle 86,284, after
the hold-off and the transfer, and gives the counts since the reset. The
generator reads the hold-off (*Mineral-TPF interface*, Registers) as a time
in which the core publishes no counts, from the fall of a core reset until
64 cycles after its end, and ends that time 8 cycles early as its margin.
When the counts were steady before the fall, a capture up to 48 cycles
after the reset ends therefore has one outcome, the counts from before the
reset. The same rule holds the first three or four captures after each of
the four earlier core resets to the counts from before the reset.

========================== ================ ============= ============================================
Stretch and read           Markers dropped  Capture reads What it checks
                           since the reset  (drop, event)
========================== ================ ============= ============================================
65,630 cycles held         65,528           FFF8, 0066    the counter counts up to just short of
                                                          0xFFFF and does not stop early
200 cycles more            65,728           FFFF, 0066    it stops at 0xFFFF once past 65,540 drops;
                                                          release 1.1's wrap reads 00C0
1,400 cycles more          67,125           FFFF, 0069    further drops leave it at 0xFFFF, while the
                                                          event counter counts the three markers
                                                          accepted among them; a wrap reads 0635
read at R + 34             2                FFFF, 0069    after a core reset and markers at R + 2 and
                                                          R + 3, a capture inside the hold-off still
                                                          gives the counts from before the reset
read at R + 307            3                0003, 0000    with a third marker at R + 40, the reset
                                                          has cleared the counter, and it counts
                                                          again from 0
========================== ================ ============= ============================================

A counter that stops at any value below 0xFFFF fails the first read (below
0xFFF8) or the second (0xFFF8 to 0xFFFE). The generator holds each row to
its goal: ``require_drops`` in ``model/tpf_cases.c`` counts the markers
dropped since the last core reset, without the saturation, and ``make
cases`` fails if a stretch falls short of its count or the counter of its
value, so a later change of the run cannot lose the saturation unseen.
``require_capture`` holds a capture to one outcome and to a drop count.
``make cases`` fails if the capture in the hold-off gives two outcomes or a
drop count other than 0xFFFF, or if the capture after it does not give 3.
It prints the four count goals and the two capture goals with what they
reached. With the capture anchored 100 cycles after the reset instead,
``make cases`` failed with ``capture at ring line 338 gives 2 outcomes``.

Each check was seen to fail on a scratch copy of the tree with one change
of the RTL, and the same bench passed on the RTL as it is:

========================================= ============================================================
RTL in the scratch copy                   Run that fails, first message
========================================= ============================================================
release 1.1's drop counter, which wraps   ``counter_reset``: ring line 315, cycle 84213: expected
                                          ring_out_data ff, seen 00
drop counter stops at 0xFFFE              ``counter_reset``: ring line 316, cycle 84220: expected
                                          ring_out_data ff, seen fe
drop counter stops at 0xFFF7              ``counter_reset``: ring line 304, cycle 83759: expected
                                          ring_out_data f8, seen f7
drop counter never counts                 every run that reads a drop, ``counter_reset`` at ring line
                                          7
no hold-off after a core reset (R10)      ``counter_reset``: ring line 23, cycle 5020: expected
                                          ring_out_data 10, seen 00, and at the capture in the
                                          hold-off, ring line 339, cycle 86014: expected
                                          ring_out_data ff, seen 00
snapshot cleared by a core reset (R10)    ``counter_reset``: ring line 19, cycle 4991: expected
                                          ring_out_data 10, seen 00. The run stops at 20
                                          mismatches, before the capture in the hold-off.
event counter holds at 0xFFFF             ``counter_reset`` with the probes (``make bench-probes``),
                                          cycle 88543: the event-time word's event field ffff
                                          instead of 0000; the sign-off bench passes
========================================= ============================================================

The event counter counts only accepted markers, one every 648 cycles, so
its wrap would take 42 million cycles. The run therefore preloads it. In
cycle 86,632, with no marker or reset within 8 cycles, the bench deposits
0xFFFD into the sequencer's event counter. The four events that follow
carry the numbers FFFE, FFFF, 0000 and 0001 in their event-time words, and
each is read back through the ring. The deposit sets only the value; the
step from 0xFFFF to 0 is the counter's own increment, so an event counter
that held at 0xFFFF like the drop counter fails the run (table above). The
wrap is therefore checked on the RTL by ``make bench-probes``, which CI
runs, and not by the sign-off bench, the mutant check or the gate-level
runs.

The generator marks the deposit with flag 5 of a core line and writes a
second set of expected results without it (``counter_reset_plain``). The
bench uses that set, and prints a note, when no preload probe is bound. The
wrap of the event counter is then not reached, and the drop counter's
saturation is checked as above.

The model's own test (``make model-check``) takes its counters to both
limits directly: 65,536 and 70,000 drops leave the drop counter at 0xFFFF
while the event counter counts, a core reset clears it and it counts again,
and 65,536 accepted markers take the event counter from 0xFFFF to 0.

Probes
------

``tb/tpf_tb_probes.sv`` binds small modules into the RTL's own modules. The
sign-off bench does not compile it, because the sign-off command fails a
bench that reaches inside the design, and the mutant check and gate-level
runs simulate flattened netlists that have no module to bind to. ``make
bench-probes`` runs all 12 runs in the simulator with the file added after
the bench files, and CI runs it too. ``make LEVEL=tpf6 bench-probes`` runs
them on the derivative. It fails a run that does not end with
``BENCH PASS``, that reports no qualified-data summary, or that says a probe
was not bound. On the frozen RTL all 12 runs passed in 11 s. The
probes add:

* the event counter preload of ``counter_reset``;
* a power-up state of the ring side, forced at time 0 and released before
  the first edge of either clock: the ring reset's synchronizer has not
  acted at the first two ring edges, and the window handshake loads windows
  that were never written (3615, 2295 and 3799) at the first edge and
  toggles its request at the second, after the core reset of
  ``ring_reset`` has ended (from release 1.4, Windows in a ring reset);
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
fail). Since release 1.1.2 they also fail the bench without the probes, in
``counter_reset``, whose captures just after each core reset must read the
counts from before it (see Counters at their limits); before, a zero-delay
simulation showed no torn capture at the ports, and only the probes saw
them.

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

Register-file clock gates
-------------------------

Every read and write of the register files (19 in ``tpf``, 10 in ``tpf6``)
passes through the port's clock gate (*Mineral-TPF specification*, Clock
gates), so every run exercises the gates: a read whose gate stays shut
leaves the last word on the read data, a write whose gate stays shut stores
nothing, and either shows at the outputs. Four faults, planted in every
sign-off run, break one gate each way. Each fails all 12 runs; the table
gives the first failing line of ``workload`` in the sign-off run of the
release build:

=================================== ==================================== ==================================================
Fault                               Change                               First failing line of ``workload``
=================================== ==================================== ==================================================
``regfile_read_gate_write_enable``  read clock gated by the write enable ``MISMATCH cycle 1278: expected valid 0 last 0 data
                                                                         0000000000000000, seen valid 1 last 0 data
                                                                         000000000000003f``
``regfile_enable_late``             read enable registered ahead of its  ``MISMATCH cycle 1282: expected valid 1 last 0 data
                                    gate, one edge late                  000000022df185c0, seen valid 0 last 0 data
                                                                         0000000000000000``
``regfile_write_gate_read_enable``  write clock gated by the read enable the same line
``regfile_write_enable_late``       write enable registered ahead of its the same line
                                    gate, one edge late
=================================== ==================================== ==================================================

Some changes of the gates pass every run, and the bench cannot see them.
Each was tried on a scratch copy of the tree: the test enables tied low or
high (the bench holds ``scan_en`` low), both gates held open or opened by
either port's enable (power only: the sign-off power figure and ``make
port-duty`` show them), and a gate without its latch (a glitch on the
gated clock is timing, which the zero-delay runs do not model). Sign-off
times each gate's enable against its clock in both modes, and the power
goal of 95 mW fails a layout whose gates stay open. ``make
check-scan-enable`` times ``scan_en`` to every gate's test enable: with the
``SE`` pin of the first cell buffer's read gate taken off its net in a copy
of the release build's final DEF, it failed with ``pins with no arrival:
1, first gen_cell_buffer[0].u_cell_buffer.u_sram.u_read_gate.u_cell/SE``.
The scan flush cannot see such a gate, since no flop stands behind it; the
scan-enable fault, which ties the first scan flop's ``SE`` low in the
netlist, therefore passes over clock gates.

The four-state reset check (``make reset-check``) holds the 38 enables (20
in ``tpf6``) low while the core reset holds and known after it. It runs
two release orders: ``late`` releases the core reset in cycle 40, after
the ring reset has acted and ended, and ``early`` (from release 1.4)
releases it in cycle 4, before the ring reset acts, and holds the ring in
reset for 300 ring cycles, past the event's output burst. The fault
``reset_bank_read_gate_open``, whose banks read through a core reset, fails
it with ``37 cycles with a register-file gate open in reset``.

What the bench depends on
-------------------------

A later release, an all-layer respin, a clock-gating or power change or
another core clock period, must pass this bench unchanged. ``tb/`` therefore
names no release, no revision code and no figure that such a change may
move: the code comes from the model's case files, the core clock's period
from ``+period_ns``, and every cycle number from the cases. Nor does it name
a level. The top, the lane and chain counts and the case folder are defines
of the design description (see Six-lane derivative). The slot and latency
figures that the workload prints are measured at the ports. The outputs are
judged from cycle 4 because each reset acts within three cycles of its clock
(*Mineral-TPF interface*, Resets). The ring clock (rising 1.3 ns after time
0, then every 5 ns) is the interface's 200 MHz ring clock (*Mineral-TPF
interface*), not a figure of the core.

What the bench and its probes need of the design, and which a later
release must therefore keep by name:

* ``tb/tpf_tb.sv`` instantiates the level's top (``TPF_TOP``, ``tpf`` or
  ``tpf6``) as ``dut`` and reaches only its ports: ``clk``, ``rst_n``,
  ``lane_valid``, ``lane_data``, ``lane_marker``, ``out_valid``,
  ``out_data``, ``out_last``, ``ring_clk``, ``ring_rst_n``,
  ``ring_in_data``, ``ring_in_shift``, ``ring_in_capture``,
  ``ring_in_update``, ``ring_out_data``, ``scan_en``, ``scan_in`` and
  ``scan_out``, at the widths that ``TPF_LANES`` and ``TPF_CHAINS`` give (12
  lanes and 16 chains, or 6 and 13). It reads the case files
  ``RUN.core.hex``, ``RUN.ring.hex``, ``RUN.out.hex`` (with ``RUN_plain.*``
  for a run with a preload) and ``revision.hex`` from the folder that
  ``TPF_CASES`` names. It compiles with the register file's simulation model
  ``models/fakeregfile_64x64.sv``, whose read that meets a write returns the
  inverted word.
* ``tb/tpf_tb_probes.sv`` (``make bench-probes``) binds into six modules
  and reads or writes these of their signals:

  ==================== ================================ ==========================================
  Module               Probe                            Signals
  ==================== ================================ ==========================================
  ``tpf``              ``tpf_tb_power_up``              forced at time 0 and released at 0.2 ns:
                                                        ``stage1`` and ``stage2`` of
                                                        ``u_ring_reset_sync``, and in ``u_ring``
                                                        ``held_window2``, ``held_window3``,
                                                        ``held_window_output``, ``window_data``,
                                                        ``window_request``, ``window_loaded``,
                                                        ``window_acknowledge``, and ``stage1``
                                                        and ``stage2`` of
                                                        ``u_window_request_sync`` and
                                                        ``u_window_acknowledge_sync``
  ``tpf_sequencer``    ``tpf_tb_preload``               ``event_count`` (written: the preload)
  ``tpf_sequencer``    ``tpf_tb_sequencer_checks``      ``clk``, ``reset``, ``accept``,
                                                        ``buffer_write_enable``,
                                                        ``buffer_write_address``,
                                                        ``buffer_read_enable``,
                                                        ``buffer_read_address``
  ``tpf_ring``         ``tpf_tb_crossing_checks``       ``ring_clk``, ``clk``, ``window_request``,
                                                        ``window_acknowledge``, ``window_data``,
                                                        ``counter_request``,
                                                        ``counter_acknowledge``,
                                                        ``counter_snapshot``, and ``stage1`` and
                                                        ``stage2`` of ``u_window_request_sync``,
                                                        ``u_window_acknowledge_sync``,
                                                        ``u_counter_request_sync`` and
                                                        ``u_counter_acknowledge_sync``
  ``tpf_lane``         ``tpf_tb_lane_checks``           ``clk``, ``reset``, ``accumulate_enable``,
                                                        ``pass_start``, ``cell_valid``,
                                                        ``stage1_valid``, ``stage2_valid``,
                                                        ``reduce_read``
  ``tpf_fit``          ``tpf_tb_fit_checks``            ``clk``, ``reset``, ``total_ready``,
                                                        ``time_valid``, ``best_energy``
  ==================== ================================ ==========================================

  The preload is bound into ``tpf_sequencer`` but writes ``event_count`` by
  its path from the bench, ``tpf_tb.dut.u_sequencer`` in ``tpf`` and
  ``tpf_tb.dut.u_tpf.u_sequencer`` in ``tpf6``. Make gives that path as the
  define ``TPF_CORE`` (``dut`` or ``dut.u_tpf``) in the file lists of the
  probe and port-duty benches, and the preload's deposit and the power-up
  state are its only uses there. The other probes reach their signals through the module that they
  are bound into.
* ``tb/tpf_tb_port_duty.sv`` (``make port-duty``, Power section of the
  specification) binds ``tpf_tb_port_duty`` into the register-file wrapper
  ``tpf_sram_64x64`` and reads its ``clk``, ``read_enable`` and
  ``write_enable``. From release 1.2 the wrapper also has the input
  ``scan_en`` for its two clock gates, which the probe does not read; it
  still counts the port's accesses at the edges of the ungated ``clk``.
* ``scripts/survivor_conditions.sv`` (``make survivor-conditions``) binds
  counters into ``tpf_lane``, ``tpf_divider``, ``tpf_reduce`` and
  ``tpf_fit``. Each counts the cycles in which one surviving mutant would
  first change the state (*Surviving mutants* run record, Conditions of
  the six-lane survivors). It reads ``stage2_valid``, ``stage2_nonzero``,
  ``inside_window``, ``clip_enable``, ``pass_start``, ``cell_valid``,
  ``stage1_valid`` and the four forward flags of the lane;
  ``step_valid``, ``step_empty``, ``step_overflow``, ``last_negative``,
  ``last_quotient`` and ``round_up`` of the divider; ``busy`` of the
  reduction; and ``group_valid``, ``group_top``, ``group_value``,
  ``group_bin``, ``best_energy``, ``best_bin``, ``write_enable``,
  ``write_bin``, ``search_active`` and ``search_group`` of the fit. It is a
  measurement for the record and judges nothing: it fails only when a run
  fails or a counter is missing from a run's log.

The sign-off configuration's crossing schemes also name ``u_ring.window_request``,
``u_ring.window_acknowledge``, ``u_ring.counter_request``,
``u_ring.counter_acknowledge``, ``u_ring.window_data`` and
``u_ring.counter_snapshot``, below ``u_tpf.`` in ``signoff/tpf6.toml``.
They are not part of the bench.

Mask changes
------------

A metal-only release keeps the base layers of the release that it changes,
so only its metal and via masks are made again. ``make check-masks``
compares the final GDS of the build folder with the base release's GDS and
lists the masks that differ::

    make check-masks ECO_BASE=build/base/build

The base is ``$(ECO_BASE)/tpf/6_final.gds`` and the new layout
``$(BUILD)/tpf/6_final.gds``. You can name other files with
``CHECKS_MASKS_BASE`` and ``CHECKS_MASKS_NEW``. With no base the target
fails, and ``make checks`` runs it whenever ``ECO_BASE`` is set. The check
runs on 3 threads (``CHECKS_MASKS_THREADS``).

Each layer of the GDS is classed by its name in the ASAP7 platform's
KLayout layer properties, which the check reads at run time. The die area
layer, which the properties leave unnamed, takes its name from the LEF/DEF
layer map of the platform's KLayout technology. A layer that neither file
knows fails the check.

============ ============================================================ =================
Class        Layers                                                       If it differs
============ ============================================================ =================
base         well, fin, Gate, Dummy, GCut, Active, Nselect, Pselect,       fails
             LIG, LISD, V0, SDT, SLVT, LVT, SRAMVT, BOUNDARY, die area
             and every other layer that is not a metal or via layer
metal        M1 to M9, every datatype                                     listed
via          V1 to V9                                                     listed
============ ============================================================ =================

The top cell's instances are paired by instance name and compared by
master, place, orientation and mirroring. A cell instance that is added,
removed, moved, turned, mirrored or given another master fails the check,
fill, taps and decaps included. Instances of cells that draw metal and vias
only are the router's vias, and their changes show in the geometry. The
register-file macros have no layout in the GDS, so only their instances
are compared.

Every layer is then compared as flattened geometry, by a hierarchical XOR
in KLayout. Where the XOR is not empty, its pieces are split into area that
only the new layout has (shapes added) and area that only the base has
(shapes removed), counted as merged polygons. A wire moved off its old
place therefore counts as one shape added and one removed. Texts are not
compared, because they make no mask. The pins and their order are judged
by the sign-off command's ``frozen`` check.

The check writes its results into ``build/checks/masks/``:

================== ==============================================================
File               Content
================== ==============================================================
``check.log``      the run's progress and its verdict
``masks.csv``      each layer that differs, with its class, shapes added and
                   removed and XOR area in um^2
``shapes.csv``     the bounding box of each changed shape, at most 10,000 a layer
                   and change
``instances.csv``  each cell instance that differs, with its master and place in
                   both layouts
================== ==============================================================

A passing run ends with the masks to remake, for example::

    PASS check_masks: no base layer or cell instance differs, 1 mask to remake (M3) from the layers M3 drawing 30/0, in 55 s

``tests/cases/faults/damage_gds.py`` edits a copy of a final GDS:
``move-cell`` moves the logic cell with the first name by one site,
``poly-shape`` adds a 0.2 um square on Gate over it, and ``move-wire``
moves one M3 wire of the top cell by two sites. These runs compared the
1.1 layout, built from the 1.1 commit, with itself and with edited copies,
each on 3 cores:

====================================== ======================================================== ======
New layout                             Verdict                                                  Time
====================================== ======================================================== ======
the 1.1 GDS itself                     PASS, no layer differs                                   49 s
one M3 wire moved (``move-wire``)      PASS, M3 drawing 30/0: 1 shape added, 1 removed,         56 s
                                       0.0072 um^2
one via instance added                 PASS, M3, V3 and M4 listed                               71 s
one inverter moved (``move-cell``)     FAIL, ``cell instances differ: 1 moved``, and 13 base    74 s
                                       layers differ
a poly square added (``poly-shape``)   FAIL, ``base layers differ: Gate drawing 7/0``           51 s
a shape on layer 123/0                 FAIL, ``layers not in the layer map: 123/0``             56 s
a file that is not a GDS               FAIL, ``cannot read``                                    2 s
====================================== ======================================================== ======

With an empty ``ECO_BASE`` the target failed at once with ``FAIL
check_masks: no base layout``. On the release 1.1.2 layout against 1.1's
it passed with 12 masks to remake, M2 to M7 and V1 to V6, in 140 to 153 s
(*Release 1.1.2* run record).

Six-lane derivative
-------------------

The six-lane derivative ``tpf6`` is ``tpf`` behind a wrapper without logic
(``rtl/tpf6.sv``), instantiated as ``u_tpf`` with ``LANES`` 6, ``CHAINS``
13, ``UPPER_LANES`` 2 and ``REVISION`` 0x111 (*Mineral-TPF specification*,
Six-lane derivative). It is judged by the bench, the model, the probes and
the checks of this document, run for its level.

One bench for both levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench takes its top module, lane count, chain count and case folder
from the defines in the ``bench`` entry of the level's design description.
Compilation stops when one of them is missing.

============== ================= ====================== ==============================================
Define         ``design.json``   ``designs/tpf6.json``  What it sets in the bench
============== ================= ====================== ==============================================
``TPF_TOP``    ``tpf``           ``tpf6``               the module instantiated as ``dut``
``TPF_LANES``  12                6                      ``LANES``, the widths of ``lane_valid`` and
                                                        ``lane_data``
``TPF_CHAINS`` 16                13                     ``CHAINS``, the widths of ``scan_in`` and
                                                        ``scan_out``
``TPF_CASES``  ``"tests/cases"`` ``"tests/cases/tpf6"`` the folder of the case files and of
                                                        ``revision.hex``
============== ================= ====================== ==============================================

``scripts/bench_files.py`` writes the file lists of the benches that make
runs on the RTL, with the level's defines and ``TPF_CORE`` (What the bench
depends on). With the 12-lane values the bench judges what release 1.3's
bench judged. Its diff against the bench of commit 3410fc7 only moves
constants into defines: ``LANES``, ``CHAINS``, the module name of ``dut``,
the paths of the revision file and the case files, which follow the case
folder, and the lane slices of a core line, which are now
``held_line[384 +: LANES]`` for ``lane_valid`` and
``held_line[0 +: 32*LANES]`` for ``lane_data``. The sign-off command
refuses a bench that overrides the design's parameters, so the level is
chosen by its top module (*Design review*, D5). In the derivative's
sign-off run it found ``tpf6`` once, as ``tpf_tb.dut``.

Six-lane cases
~~~~~~~~~~~~~~

The model builds for either lane count. ``TPF_LANES`` and ``TPF_REVISION``
are compile-time settings with the defaults 12 and 0x041, and the six-lane
model is built with ``-DTPF_LANES=6 -DTPF_REVISION=0x111``. An odd lane
count, or one outside 6 to 12, stops the build. ``make model-check`` runs
the model's test at both lane counts, and 121 checks passed at each.
``make cases`` writes ``tests/cases/`` with the 12-lane model and
``tests/cases/tpf6/`` with the six-lane one (39 files each, ``revision.hex``
holding 041 and 111). The six-lane cases differ in two ways:

* A core line keeps the 12-lane layout of 110 hex digits at both lane
  counts, and the lanes that the build lacks read zero.
* The directed cells that ``corners`` puts on lanes 6 and 7 wrap onto the
  build's lanes.

``ring_reset`` holds a core reset inside a long ring reset, and an event
accepted while the ring is still in reset, under the reset windows: a cell
at time 250 falls outside window 3 (150) around its cluster's mean. The
scenario catches mutant 1 of the six-lane draw, which changes that reset
value of window 3 to 1174. Both levels' cases hold it.

Windows in a ring reset
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the core holds the reset windows while ``ring_rst_n`` is
low (*Mineral-TPF interface*, Resets). The model applies them from the
edge at which a ring reset starts, with the usual margin of eight core
cycles and 16 ring cycles before a marker counts them as certain.
``ring_reset`` tests it three ways, at both levels:

* It starts from power-up with ``rst_n`` high from cycle 5 and
  ``ring_rst_n`` low for 760 ring cycles, and sends nine full events from
  R + 650 while the ring is in reset. In the sign-off bench every register
  starts from zero, which leaves the ring side quiet; the gate-level runs
  start from random states and all ones, and the probes start it from the
  state that sends unwritten windows (Probes).
* It ends with windows programmed in mid-traffic (60, 30 and 700) and a
  long ring reset after them, with an event whose marker comes 448 core
  cycles into the reset. Its cell at 120 lies outside window 2 of 60
  around a mean of 30 and inside 300, so the event tells the reset windows
  from the programmed ones at the ports.
* The four-state reset check's ``early`` order releases the core reset
  before the ring reset acts.

The fault of design review R38, the core's hold taken out, fails all three
at ``tpf``: the sign-off bench on ``ring_reset`` in cycle 12,491, the
probes on ``ring_reset`` in cycle 1,206 (the first event's words), and the
reset check's ``early`` order with 225 unknown control outputs and 244
cycles with an unknown register-file gate enable.

Both sign-off configurations plant it in every run, as three faults:
``review_r38_ring_reset_windows`` (``fails = "bench"``),
``probes_power_up_windows`` (``make bench-probes``, which prints ``bench
probes: +test=ring_reset FAILED``) and ``reset_check_early_release``
(``make reset-check``, ``FAIL reset_check: release order early``). With
them the 12-lane configuration plants 22 faults in every run and 17 more
at a release, and the six-lane one 23 and 20. In the sign-off runs of the
release builds of 1.4 and ``tpf6`` 1.1 all six failed as planted.

The six-lane cases take the period of ``designs/tpf6.json``. A
``CASES_PERIOD`` given on make's command line sets the period of both
folders unless ``CASES6_PERIOD`` is given as well, so the fault
``cases_for_694_ps`` writes both for 0.6944 ns. ``make cases-check``
prints one line for each folder and names a six-lane file with its folder.
With a changed committed ``tpf6/workload.out.hex`` it failed with ``FAIL
cases_check: differ from the model: tpf6/workload.out.hex; not written by
it: none (make cases)``.

Runs and sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~

``designs/tpf6.json`` lists the twelve runs of ``design.json``.
``workload`` (100 events at the 648-cycle spacing) and ``sustained`` (100
events at 720 cycles) are each judged against the spacing of their
events, and the sign-off figures ``bench_slot_cycles`` and
``bench_latency_cycles`` come from ``workload``. The full sign-off run of
the first derivative layout (``signoff run signoff/tpf6.toml`` at commit
5c3844c, ``build/signoff/tpf6-full/report.json``) gave these results:

============ ==================================================================
Check        Result
============ ==================================================================
``bench``    12 of 12 runs pass (16 items) at 0.626 ns, with
             ``bench_slot_cycles`` 648 and ``bench_latency_cycles`` 600
``gatesim``  all 12 runs pass on the synthesized and the final netlist, each
             from three random starts and from all ones (24 items)
``coverage`` lines 100% (664 of 664), branches 100% (247 of 247)
``mutants``  76.7% (23 of 30, bar 85%), FAIL, and control 85% (17 of 20, bar
             70%)
``faults``   18 of 18 seen to fail (Faults at six lanes)
============ ==================================================================

The run ends FAIL on the mutant bar, and the figure stands in
``signoff/pending`` as ``tpf6:mutants:all``. The derivative's names lie
below ``u_tpf``, so its draw shares no mutant with the 12-lane block's. The
*Surviving mutants* run record (Six-lane derivative) gives each survivor
and its argument. The run's record check found no row for ``tpf6`` in
``runs/signoff.csv``, since the derivative's figures have not been
recorded.

On the same tree the 12-lane block's bench passes all twelve runs, its
coverage is 100% of lines and branches, and its mutants score 96.7% (29 of
30, 2 more proved equivalent) and 75% (15 of 20), release 1.3's figures
with its six survivors (sign-off run of the bench, coverage and mutant
checks, ``build/signoff/tpf-mut``).

Faults at six lanes
~~~~~~~~~~~~~~~~~~~

``signoff/tpf6.toml`` plants the design review's faults, the register-file
gate faults and ``cases_for_694_ps`` of the 12-lane configuration, with the
derivative's revision faults in place of 0x031's. The sign-off run above
planted the 18 that it then held, and each failed:

================================== ============================================ =============================
Fault                              Change                                       Caught by
================================== ============================================ =============================
``review_r1_empty_clusters``,      the fixes of findings R1, R5 and R8 undone   ``workload``, 20 mismatches
``review_r5_forward_on_cells``,
``review_r8_colliding_read``
``review_r2_reset_spacing``,       the fixes of R2 and R3 undone                ``reset_mix``
``review_r3_update_toggle``
``review_r4_slot_limit``           the fix of R4 undone                         ``random``, seed 2
``review_r9_empty_event``          the fix of R9 undone                         ``corners``
``review_r10_counter_holdoff``,    the two fixes of R10 undone                  ``counter_reset``
``review_r10_snapshot_reset``
the four register-file gate        as in Register-file clock gates              ``workload``, 20 mismatches
faults                                                                          stopping at cycles 1,298 to
                                                                                1,933
``tpf6_revision_code_bit``         the wrapper's bit 1 from its spare tie,      ``workload``, against 102
                                   reading 0x100
``tpf6_revision_case_103``         case files expecting 0x103                   ``workload``
``tpf6_revision_case_101``         case files expecting 1.0's 0x101             ``workload``
``revision_case_missing``          ``rm tests/cases/tpf6/revision.hex``         ``workload``, ``BENCH FAIL
                                                                                revision code: cannot read
                                                                                tests/cases/tpf6/revision.hex
                                                                                (make cases writes it)``
``cases_for_694_ps``               ``make cases CASES_PERIOD=0.6944``           ``make cases-check``, ``differ
                                                                                from the model:``
================================== ============================================ =============================

Since commit 8dfa833 the configuration also carries the 19 faults of the
project's checks at six lanes. They are the 18 of the 12-lane
configuration, with the derivative's paths and messages, and
``floorplan_lane_split`` (see Checks of each level). Two of them, both on
the reset check, are planted in every sign-off run and 17 only at a
release, so a sign-off run of the derivative plants 20 faults, and 17 more
at a release. Each of the 19 was seen to fail by its command when it was
added, and the derivative's release runs plant them all.

Checks of each level
~~~~~~~~~~~~~~~~~~~~

The project's checks run for one level at a time. ``make checks`` judges
``tpf`` into ``build/checks/``, as before, and ``make LEVEL=tpf6 checks``
judges the derivative into ``build/checks/tpf6/``. Each check takes the lane
and chain counts from the level's design description, the register-file
count from the lanes (1.5 x ``LANES`` + 1), and the names below the wrapper
from the core prefix in the level's settings (``u_tpf.`` for ``tpf6``). On
the 12-lane build of this tree each check gives release 1.3's verdict.

``make check-floorplan`` holds the placed lane pins to ``UPPER_LANES`` of
the level's top RTL, ``rtl/$(LEVEL).sv`` (*Design review*, D1). Lanes 0 to
``UPPER_LANES`` - 1 and ``lane_marker`` must lie on the notch's vertical
edge, and the other lanes on its horizontal edge. The check of the split by
edge length stays, but it passes a 3/3 split at six lanes, whose lengths
give 2.5. The damage ``damage.py lane-split`` (the sign-off fault
``floorplan_lane_split`` of ``tpf6``) moves the first lane of the horizontal
edge onto the vertical edge, and the check fails with ``first: lane split
UPPER_LANES 2 of tpf6.sv: lanes 0 to 1 and lane_marker down the notch's
vertical edge, 2 to 5 along its horizontal edge, 1 elsewhere lane 2
(notch_vertical)`` on ``tpf6`` and with ``1 elsewhere lane 5`` on ``tpf``.
The limit of macro rows under the notch is ``notch_macro_rows`` of the
level's settings, 2 for ``tpf`` and 1 for ``tpf6``.

Two other checks changed. ``damage.py scan-enable`` passes over spare
flops, whose scan enable is tied already, since the derivative's netlist
lists a spare flop first. ``make scan-flush`` also fails when the number
of scan inputs in the netlist differs from the level's chain count. The
verdicts of both levels are recorded in *The project's own checks*
(Six-lane derivative).

Rebuild of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The levels share the RTL, the scripts and most settings, so the trees of
the derivative's releases 1.0 and 1.0.2 held their 12-lane build to
release 1.3. ``make compare-release`` (level ``tpf`` only) extracts a
released commit, by default release 1.3's 3410fc7, into a separate tree
under ``build/released/`` and builds its layout and views there. It then
compares this tree's final DEF, netlist, LEF and pin order with the
release's byte for byte, and the GDS layer by layer with the mask check
(``scripts/check_masks.py``), since the GDS header carries the time of the
run (*Design review*, D4). Release 1.4 changes the 12-lane layout, so on
its tree the target fails by design and is not one of its checks; a later
tree that must keep release 1.4 names its commit in
``RELEASE_SAME_COMMIT``. At commit 9292cf5 it passed:

======================= ======================= ==============================
File                    sha256, first 16 digits Against release 1.3
======================= ======================= ==============================
``6_final.def``         1606ea2143188c27        the same bytes
``6_final.v``           f9ce312b8ed7af5e        the same bytes
``views/tpf.lef``       3fbfb44ba7388d66        the same bytes
``views/pin_order.csv`` 83c41436d4e75878        the same bytes
``6_final.gds``                                 only the header differs, no
                                                layer
======================= ======================= ==============================
