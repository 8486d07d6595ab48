Surviving mutants
=================

The mutant check (``signoff run signoff/tpf.toml --only bench,mutants``) on
the frozen RTL and the bench of commit cfa4f91 caught 90% of all mutants
and 80% of the control mutants. It simulates a netlist that Yosys has
flattened, so a mutant counts as caught only when a run fails at the ports.
Seven mutants survived. The sign-off run of the release build (commit
aac9ebb, closure run record) drew the same seven survivors and the same
scores.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 375 s
     pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
     pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

=== ======= ===================== =============================================== ==========
#   Draw    Module, line          Change                                          Verdict
=== ======= ===================== =============================================== ==========
4   all     ``tpf_divider``, 103  fit divider only: step 3 reads the divisor of   equivalent
                                  step 0 instead of step 2
8   all     ``tpf_clock_gate``,   test enable of lane 6's accumulate gate stuck   equivalent
            10                    at 1, so the gate is always open
31  all     ``tpf_sequencer``,    ``parity`` inverted                             equivalent
            121
93  control ``tpf_sequencer``,    ``cycle_count == 220`` stuck at 0, so the       equivalent
            203                   accumulate gates stay open from 221 to 241
103 control ``tpf_lane``, 205     lane 0's ``stage2_nonzero`` stuck at 1          equivalent
106 control ``tpf_lane``, 209     lane 8's ``stage1_energy != 0`` stuck at 1      equivalent
108 control ``tpf_lane``, 198     lane 7's ``stage2_valid`` not cleared at a      equivalent
                                  pass start
=== ======= ===================== =============================================== ==========

No input can make any of them visible, because each one depends on a fact
of the event schedule that holds for every input. The check's prover left
them undecided after about a minute. They are therefore answered by
argument, and most arguments are backed by a probe that checks the fact in
every run with the probes (*Mineral-TPF verification*, probes).

* 4: the fit divides once per event, about 70 cycles after the window
  search has fixed the selected energy, and that energy changes again only
  in the next event's search, at least 648 cycles later. The divisor
  registers of steps 0 and 2 therefore hold the same value whenever a
  division passes step 3. The fit probe checks that the selected energy
  holds from the start of each division to its result.
* 8 and 93: the extra edges load the accumulate stages, the read-data
  register and the forward registers with idle values. Outside a core reset
  none of these carries a cell or a reduction read while the gate would be
  closed, and a pass start clears every stage and forward valid bit, so the
  first cells of the next pass use none of the idle values. A core reset
  drops the event and clears the same bits. The lane probe checks the first
  fact in every lane.
* 31: every event then uses the other half of the cell buffers, for its
  writes and its replays alike. An event writes all 32 slots of its half in
  cycles 2 to 33 and reads them in cycles 120 to 151 and 240 to 271, and the
  next event is accepted 648 cycles after it at the earliest, so no read
  meets another event's data. The sequencer probe checks that every read
  address was written since the event's accept and that no read meets a
  write.
* 103 and 106: a zero-energy cell is then written to its bank. It adds 0 to
  both sums, so it writes back the sums and mean that it read or forwarded,
  which the lane forms correctly for every cell. Its write can meet the read
  of the cell two behind, which then takes its sums and its mean from the
  forward, as after any other write.
* 108: ``stage2_valid`` then takes ``stage1_valid`` at a pass start, and
  that is low at every pass start, because a pass's first cell enters the
  front end in the cycle after the accept or after the replay's pass start.
  The lane probe checks this in every lane.

The bench was then changed (preload of the event counter, qualified-data
and schedule probes), and the check was run again on it. The draw depends
only on the RTL, so the same mutants were drawn and the same seven
survived. The probes cannot act on the flattened netlist, and the bench
without them checks the same ports as before.

==================== ===================================== =====================================
Figure               Bench of cfa4f91                      Changed bench
==================== ===================================== =====================================
All mutants          90%, 27 of 30 (2 proved equivalent)   90%, 27 of 30 (2 proved equivalent)
Control mutants      80%, 16 of 20                         80%, 16 of 20
Survivors            4, 8, 31, 93, 103, 106, 108           4, 8, 31, 93, 103, 106, 108
Mutant check time    375 s                                 394 s
==================== ===================================== =====================================

Release 1.1 added the module ``tpf_revision`` and the revision code's
capture in ``tpf_ring``. The mutant check of the 1.1 RTL and bench (commit
4531671, and again in the release build's sign-off run) drew no mutant in
the new module and gave the same scores and the same seven survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
     pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
     pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Probes seen to fail
-------------------

Each probe was run once on a scratch copy of the project with one signal
forced for a single cycle, or with a fault of the design review applied.
Every run failed at the probe, and the same run passed with nothing forced.

================================== ============= ================================================
Bad input                          Run           Message
================================== ============= ================================================
bit 0 of ``window_data`` flipped   core_reset    cycle 3021: window data changed from 07803c0aa
while its request was in flight                  to 07803c0ab while its request was in flight
bit 31 of ``counter_snapshot``     core_reset    cycle 3001: counter snapshot changed from
flipped while in flight                          00030001 to 80030001 while its request was in
                                                 flight
``review_r10_counter_holdoff``     counter_reset cycle 17467: counter snapshot changed from
                                                 0e0a0006 to 00000000 while its request was in
                                                 flight
``review_r10_snapshot_reset``      counter_reset cycle 4979: counter snapshot changed from
                                                 10620006 to 00000000 while its request was in
                                                 flight
lane 3's ``accumulate_enable``     workload      cycle 704: lane work at a closed accumulate
forced low in pass 1                             gate
lane 3's ``pass_start`` forced     workload      cycle 704: a cell in flight at a pass start
high in pass 1
``buffer_read_enable`` forced      workload      cycle 703: cell-buffer read of address 32
high after an accept                             before its event wrote it
the selected energy inverted       workload      cycle 1154: the fit's divisor changed during
during a division                                its division
================================== ============= ================================================

The window case also ran in the simulator, which went on to the end of the
run and reported ``qualified data held over 249 window and 320 counter
transfers, 1 violations`` and ``BENCH FAIL``. The forced change left every
output word correct, so only the probe saw it.

Not checked
-----------

The sign-off bench does not compile the probes, because the sign-off
command fails a bench that reaches inside the design. The mutant check
therefore runs without them. The probes run in their own target, ``make
bench-probes``, which every bench run passes through with the probes bound,
and which CI (``make ci``) and ``make checks`` both run. The event
counter's wrap, the qualified-data checks and the schedule invariants are
therefore checked in CI, and the two faults of R10 fail there through the
sign-off ``faults`` check, whose command is that target. The seven
equivalences are argued and probed, not proved.

The gate-level check (``signoff run signoff/tpf.toml --only gatesim``) on
the changed bench passed all 24 items in 461 s, on the synthesized and the
final netlist of the build folder. There ``counter_reset`` printed the note
that no preload is bound and passed against the counts from reset.

Release 1.1.2
-------------

The drop counter's saturation shifted the draw by one mutant. The sign-off
runs of the release 1.1.2 build caught 93% of all mutants (28 of 30, 2
proved equivalent) and 80% of the control mutants (16 of 20). Mutant 24
stuck the new condition ``marker && drop_count != 16'hFFFF`` at 1 and was
caught by run ``ring``. Mutant 31 of release 1.1 (``parity`` inverted) is
no longer drawn, so six of the seven survivors above remain (4, 8, 93, 103,
106, 108), with the same arguments; mutant 93 now sits at line 205 of
``tpf_sequencer``. No mutant in the saturation logic survived, and five
changes made by hand to it (the 1.1 counter that wraps, counters that stop
at 0xFFFE or 0xFFF7, a counter that never counts, an event counter held at
0xFFFF) each failed ``counter_reset``, the last one only in the run with
the probes (*Mineral-TPF verification*, Counters at their limits). The higher score comes from the new draw, not from a
stronger bench.

Release 1.2
-----------

The clock gates of release 1.2 moved the draw again. The sign-off run of
the release build (*Release 1.2* run record) gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 692 s
     pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Six mutants survive: 4, 93, 104, 106 and 108 are the survivors 4, 93, 103,
106 and 108 above (104 is lane 0's ``stage2_nonzero`` stuck at 1, now at
line 216 of ``tpf_lane``), with the same arguments. Mutant 8 is no longer
drawn. One survivor is new, in the new logic:

=== ======= ===================== =============================================== ==========
#   Draw    Module, line          Change                                          Verdict
=== ======= ===================== =============================================== ==========
102 control ``tpf_lane``, 143     ``replay`` stuck at 1 in the enable of lane 3's power only
                                  cell-word gate, so the gate is always open
=== ======= ===================== =============================================== ==========

* 102: with the gate open, lane 3's cell word loads in every cycle again,
  as in release 1.1.2, where the gate holds it outside capture and replay
  slots. The word is read only in the cycle after such a slot: by the cell
  buffer's write, which the sequencer issues only after a capture slot,
  and by the first product stage together with ``cell_valid``. In every
  other cycle ``cell_valid`` is low, the bank reads only for a reduction,
  whose address does not come from the cell word, and the stage and
  forward valid bits keep the idle word out of every bank write, as for 8
  and 93. The mutant therefore changes only the lane's power. It is argued,
  not proved, and the control score falls from 80% to 75% by it, under the
  80% of release 1.1.2. No case can catch it, since nothing at the ports
  depends on it.

Two intermediate runs on the way to the release tell how the draw moved.
On the RTL of commit e238c61, with only the register files' gates, the
check caught 96.7% and 80%. Two mutants fell in the new logic there, and
run ``ring`` caught both: mutant 7 inverted the clock at the read gate of
lane 7's bank, and mutant 9 stuck the write enable at the macro of cell
buffer 1 at 1. Its write clock still pulses only on a write, so nothing is
written wrongly; the run failed because the model returns the inverted word
for a read whose address equals the write address while the write enable
is high. The register gates then moved the draw to the one above. Coverage
is 100% of lines (664) and branches (247) in the release run.

Four sign-off faults plant the gate errors that the bench sees, and each
fails all 12 runs: the read clock gated by the write enable, the write
clock gated by the read enable, and either port's enable registered before
its gate. Five changes made by hand, on the RTL of commit e238c61, passed
all 12 runs: both test enables tied low or tied high, both gate enables
tied high, both gates enabled by either port's enable, and the clock gate
as a plain AND without its latch. The first four change only power or scan
shift, since the bench holds ``scan_en`` low and the macro checks each
port's enable itself; the glitches of the last are a matter of timing,
which the zero-delay bench does not judge (*Mineral-TPF verification*,
Register-file clock gates).

Release 1.3
-----------

Release 1.3 changes only the revision code, so the mutants fall in the
logic of release 1.2. The sign-off run that recorded the figures of
release 1.3 (*Release 1.3* run record) gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1702 s
     pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The six survivors are release 1.2's, at the same lines, with the same
arguments: 4 (``tpf_divider``, 103), 93 (``tpf_sequencer``, 226), 102,
104, 106 and 108 (``tpf_lane``, 143, 216, 220 and 209). No survivor lies in
changed logic, so none needed a new case. Mutant 102, ``replay`` stuck at 1
in a lane's cell-word gate enable, was given to the project's equivalence
checker: the RTL against the mutant's synthesized netlist, the mutation in
all twelve lanes, in mode ``twoway`` after four cycles of both resets,
``scan_en`` held low, macros compared at their pins. It answered

.. code-block:: text

   Found difference for PO: gen_cell_buffer[0].u_cell_buffer.u_sram.u_macro.wdata_in[60] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (384): ...
   Verdict: NOT-EQUIVALENT (exit 1)

The 384 points are the cell words, which the open gate loads in every cycle
and which drive the cell buffers' write data; the checker treats a
macro's input pins as outputs and compares them in every cycle, with or
without a write. That is the change that the argument for 102 allows, and
the checker cannot decide whether the block's ports differ with the macros
as boxes. Mutant 102 therefore stays argued, not proved, and listed.

Six-lane derivative
-------------------

The derivative's names all lie below its wrapper (``u_tpf.``), so its draw
is new and shares no mutant with the 12-lane block's. The full sign-off run
of its first layout (``signoff run signoff/tpf6.toml``, commit 5c3844c, the
tree of the derivative's release with the bench of 9d29bc2) gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 709 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
     pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

A first draw on the bench without the six-lane ``ring_reset`` scenario
caught 22 of 30. Mutant 1, the core side's reset value of the pass-3 window
changed from 150 to 1174, shows only for an event that is accepted while
the ring stays in reset after a core reset. The six-lane cases now hold
that scenario at the end of ``ring_reset``, which catches it (``MISMATCH
cycle 5322``). The frozen 12-lane cases do not carry it.

The other survivors are argued equivalent at the ports. The proof from an
all-zero start settled none of them. Five reached its frame limit
undecided, and two were found to differ in its model: the clock inversion
by a combinational check, which cannot follow a clock, and the open
best-window gate in the first frame after the all-zero start.

=== ======= ===================== =============================================== ==========
#   Draw    Module, line          Change                                          Verdict
=== ======= ===================== =============================================== ==========
3   all     ``tpf_lane``, 216     lane 1's ``stage2_nonzero`` stuck at 1          equivalent
4   all     ``tpf_divider``, 169  reduction divider: one bit of the saturate-up   equivalent
                                  test for a positive 2047 stuck at 0
5   all     ``tpf_clock_gate``,   the clock of bin 32's gate inverted             equivalent
            10
6   all     ``tpf_reduce``, 87    ``busy`` stuck at 1, the pipeline's gate open   equivalent
13  all     ``tpf_sequencer``,    no pass start at the replays                    equivalent
            186
19  all     ``tpf_fit``, 401      ``group_valid`` stuck at 1, the best-window     equivalent
                                  gate open
21  all     ``tpf_divider``       reduction divider: the reset of step 1's valid  equivalent
                                  written to step 9
93  control ``tpf_ring``, 214     the counter copy follows the snapshot in every  equivalent
                                  ring cycle
94  control ``tpf_output``, 41    ``word_pending`` inverted                       equivalent
97  control ``tpf_sequencer``,    a core reset does not close the lanes'          equivalent
            223                   accumulate gates
=== ======= ===================== =============================================== ==========

* 3: a valid cell of zero energy writes back the sums and mean that it read,
  plus nothing. A cell two behind reads them from the forward, and the
  reduction's write-back clears the sums at every pass, so every later read
  is the same. This is release 1.3's survivor 104 in another lane.
* 4: only a mean of at least 2047.5 saturates up, and no energy-weighted
  mean of times of at most 2047 reaches it.
* 5: the bin's register takes the same ``write_sum`` half a cycle early.
  The only reader in the next cycle is the adder's forward of
  ``write_sum``, and the window search reads the bins many cycles later.
  In silicon this would be a half-cycle path, which zero-delay simulation
  does not model.
* 6: the pipeline carries idle data, whose valid bits, on the ungated
  clock, stay low. It changes only power.
* 13: every lane's valid bits have been low since the last cell of pass 1,
  which the lane probe checks, so the pass start at a replay clears
  nothing. This is release 1.3's survivor 108 in another form.
* 19: the window registers behind the group gate hold after the last
  group, which is the bottom one, so the open best-window gate reloads the
  best window only where the last group's energy equals it, and then with
  the same bin, since ties already go to the lower bin. The next event's
  first group starts the comparison afresh.
* 21: a stale valid in step 1 leaves the divider 11 cycles after a core
  reset. That falls inside the 64-cycle bank sweep, whose write wins the
  banks' port, and the result carries pass 0, which the fit ignores.
* 93: the counts reach the ring copy at most one ring cycle early, inside
  the interface's allowance for a counter capture.
* 94: the flag toggles in every cycle, but ``burst_ready`` comes at a fixed
  event cycle, so its phase at cycle 599 never changes.
* 97: the accumulate gates stay open through a core reset, which changes
  only power, as release 1.3's survivor 93 does.

Conditions of the six-lane survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make survivor-conditions LEVEL=tpf6`` runs the twelve bench runs on the
RTL with counters bound into the lane, the divider, the reduction and the
fit (``scripts/survivor_conditions.sv``). Each counter counts the cycles in
which one survivor would first change the design's state, so a run that
reaches a condition and still passes with the mutant on shows that the
change does not reach the ports there. The counts below come from that run
at commit 8bef037 (the derivative's RTL, bench and cases of 53d3801), in
``build/checks/tpf6/survivors/summary.txt``, summed over the instances of
each module:

.. code-block:: text

   run                  zero_energy_write restart_live saturate_up step1_valid_at_reset reduce_idle best_reload bin_write_read
   +test=workload       1143              0            0           0                    40175       0           0
   +test=sustained      1156              0            0           0                    47303       0           0
   +test=random,+seed=1 586               0            0           0                    11257       0           0
   +test=random,+seed=2 1300              0            0           0                    11700       0           0
   +test=random,+seed=3 2822              0            0           0                    12538       0           0
   +test=corners        1692              0            0           0                    8905        0           0
   +test=reset_mix      120               0            0           1                    10973       0           0
   +test=core_reset     283               0            0           0                    5260        0           0
   +test=ring_reset     1007              0            0           0                    3889        0           0
   +test=slots          2558              0            0           0                    6997        0           0
   +test=counter_reset  49872             0            0           0                    56196       0           0
   +test=ring           288               0            0           0                    2254        0           0

* Reached, and the mutant still passes every run:

  * 3 (``zero_energy_write``): lane 1 alone reaches it in every run, from
    18 cycles in ``reset_mix`` to 8,312 in ``counter_reset`` (201 in
    ``workload``), each a bank write of the word that the lane already
    holds.
  * 6 (``reduce_idle``): the reduction's gate is closed for 2,254 to
    56,196 cycles of every run, in which the mutant shifts the pipeline's
    idle data.
  * 21 (``step1_valid_at_reset``): ``reset_mix`` resets the core once while
    step 1 holds a valid. The stale valid then leaves the divider inside the
    bank sweep, as argued above, and the run passes.

* Never reached, so no run can show them, and each rests on an invariant:

  * 4 (``saturate_up``): the largest positive quotient that any run gives
    is 2047 with no round-up. The lanes' sums are wide enough for 32 cells
    of the largest energy at the largest time, so a weighted mean of times
    of at most 2047 never rounds above it.
  * 5 (``bin_write_read``): the window search never reads a group in a
    cycle in which a bin of it is written, since the search starts after
    the last write of pass 3, and the adder's read of the bin being written
    takes the forward.
  * 13 (``restart_live``): at each replay's pass start every valid bit of
    every lane is low, since the cells of the pass before have all left
    the lane by then. The lane probe of ``make bench-probes`` checks the
    first product stage at every pass start, and this counter checks all
    seven valid bits.
  * 19 (``best_reload``): outside a group's valid cycle the held group is
    never better than the best window, or it is the best window itself,
    since the best window was compared with it in its valid cycle.

The four counters that stay at zero were read against their conditions'
code; no input that fires them is known, so they are not seen to count.

A port-level case cannot reach the four unreached conditions, and the three
that the runs reach change no port. The sign-off bench may not reach inside
the design, so a check on these internal conditions cannot count for the
mutant check either.

No survivor lies in code that the derivative changed (the parameters, the
wrapper and the lane split). The figure of 76.7% stands in
``signoff/pending`` as ``tpf6:mutants:all``, so the derivative's sign-off
run ends open, not passed, until a proof or a test settles these
survivors. The 12-lane block's draw on the same tree is release 1.3's:
96.7% (29 of 30, 2 proved equivalent) and 75% (15 of 20), with the same
six survivors.

Draw of releases 1.4 and six-lane 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.4 adds the core's ring-reset synchronizer, so the
six-lane draw changes. The sign-off run of the release build (``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder at c10dbb3)
gave:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 663 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
     pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

One new mutant, 10, holds the core's synchronized ring reset high, so the
core never takes the reset windows, and ``ring_reset`` catches it. The
seven survivors of the full draw are the seven changes of the table above
under new numbers, and the three control survivors keep theirs:

=============== ===== ===== ===== ===== ===== ===== =====
Change          lane  sat.  gate  busy  pass  group step1
=============== ===== ===== ===== ===== ===== ===== =====
Draw of 1.0     3     4     5     6     13    19    21
Draw of 1.1     2     3     4     5     13    19    21
=============== ===== ===== ===== ===== ===== ===== =====

``make survivor-conditions LEVEL=tpf6`` on that tree gave the counts of the
table above in every run but ``ring_reset``, which now starts from power-up
with nine events in a long ring reset: 1,343 cycles of
``zero_energy_write`` and 8,210 of ``reduce_idle``, and 0 of the other
five, so the same three conditions are reached and the same four are not.
The pending row gives the new numbers. The 12-lane draw on this tree gave
96.7% (29 of 30, 2 proved equivalent) and 75% (15 of 20), with the same
six survivors as release 1.3 (4, 93, 102, 104, 106 and 108).
