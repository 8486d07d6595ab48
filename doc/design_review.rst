Design review
=============

The plan was reviewed before design work against the requirements, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported the faults that they could show. A second reading of the plan
later added the cases from R8 on. Row R11 gives the failing case behind the
revision code of release 1.1. The changes of release 1.1 (revision code,
spare cells and change-order tooling) were then reviewed in the same way,
after the release build, which gave rows R12 to R18. The first metal-only
change of release 1.1 (a saturating drop counter, code 0x012) was reviewed
from its RTL change, its patch and the patch's timing before the release
build, which gave rows R19 to R23. The clock gates of release 1.2 were
worked through for each behaviour that the specification fixes (where the
gates sit, their enables, reset, scan shift, and a read and a write of one
address at one edge) before its release build, which gave rows R24 to R28.
The 1.6 GHz grade of release 1.3 was worked through for what a shorter
period changes at the ports and in the cases before its release build,
which gave rows R29 to R31. The six-lane derivative's section of the
specification was then reviewed by one reviewer with no part in it, by
reading and arithmetic. Its findings are rows D1 to D5, each fixed in that
section; a further case of D5 was already handled by the bench as built.
Rows R32 to R37 give the other changes made for the derivative. The
integration trial of both levels' hand-off views, each abstract routed in a
parent beside a block standing in for the clustering block, gave rows I1
to I4. A power-up case worked cycle by cycle on releases 1.3 and ``tpf6``
1.0.2, with the core reset released before the ring reset had acted, gave
row R38.
Fixes are in the documents, the
tooling or the checks, or the row says why there is none. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Test names are runs of the top-level testbench
(``tb/tpf_tb.sv``, plusargs in ``design.json`` and, for the derivative,
``designs/tpf6.json``). The last column names the
fault, a patch under ``tests/cases/faults/`` that breaks only the fix, on
which that test was seen to fail. Every fault fails the sign-off bench.
Those of R10 also fail the qualified-data check of the testbench probes
(*Mineral-TPF verification*, probes), which until release 1.1.2 was the
only check that saw them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Fault
   * - R1
     - A full event with all 64 clusters in the output window. A burst with a
       fixed end must know its word count first, and counting by reading the
       one-port result table costs 64 more cycles, so the last word would
       leave near cycle 605.
     - medium
     - Final means and a nonzero-energy bit are kept in a 64 x 13-bit
       register array during reduction 3, so all window tests and the count
       take a few cycles and the burst reads only passing clusters.
     - Run ``corners`` (all 64 clusters in the window, then only cluster
       63); ``latency_cycles`` of run ``workload`` (600).
     - ``review_r1_empty_clusters``: every run fails
   * - R2
     - A marker in the first cycle after a core reset ends was accepted while
       the banks held unknown data, the sweep shared the write port with the
       event, and the windows were still at their reset values.
     - high
     - The 648-cycle spacing also counts from the end of a core reset, so no
       marker is accepted in the first 648 cycles after it. Banks are swept
       and the windows reloaded in that time. Such markers are dropped and
       counted.
     - Run ``core_reset``: markers at R, R + 1, R + 2, R + 30, R + 648,
       R + 649 and R + 650, drop counter read through the ring.
     - ``review_r2_reset_spacing``: ``core_reset``, ``reset_mix``,
       ``counter_reset``
   * - R3
     - Windows programmed twice, then a reset of one domain alone. A toggle
       started only by the update strobe has the same reset value as its last
       state, so no transfer is seen and the core keeps stale windows.
     - medium
     - The window handshake runs freely and republishes the held windows
       whenever the acknowledge has caught up.
     - Runs ``core_reset`` and ``ring_reset``: windows programmed twice,
       one domain reset alone, next accepted event checked with the
       expected windows.
     - ``review_r3_update_toggle``: ``core_reset``, ``ring_reset``,
       ``reset_mix``
   * - R4
     - A second marker at slot 10 of an accepted event and valid words at
       slot 32 and later wrapped the cell-buffer address, overwrote stored
       cells and could overflow the 19-bit weight sum.
     - medium
     - Words are taken only in slots 0 to 31 of an accepted event. A marker
       inside an accepted event is dropped and counted. Valid words outside
       any accepted slot are ignored.
     - Run ``slots``: a marker at slot 10, a lane valid for 42 cycles at
       full energy, stray words between events and on every idle lane.
     - ``review_r4_slot_limit``: ``slots``, ``random`` seed 3
   * - R5
     - Lane 0 with 32 cells of cluster 5 (slots 0 to 29 near time 510, slots
       30 and 31 at 1500). Forward registers that load only on a valid cell
       still held pass-1 sums when pass 2 began, and a mean copied from the
       forward replaced the pass's mean (545 instead of 513).
     - medium
     - Forward by distance in cycles, with a valid bit per forward register
       that shifts every cycle and is cleared at each pass start. The
       written mean comes from the bank read.
     - Run ``slots``: that case, and back-to-back events with one cluster
       in the last slot of one event and the first slot of the next.
     - ``review_r5_forward_on_cells``: ``slots`` and nine other runs
   * - R6
     - Lanes split between the notch edges by pin length put 7 of 12 lanes
       under the notch, where the free area per lane is less than half of the
       upper arm's, so local density would reach 73 to 89%.
     - high
     - Each group's region is sized by lane count. The lower group extends
       left along the bottom past the inner corner.
     - Floorplan check (``make check-floorplan``): arm above the notch
       54.6%, the rest 61.8%, on the routed layout; no routing overflow;
       ``runs/first_placement.rst``.
     - none, the floorplan check is not a bench run
   * - R7
     - The arm above the notch is about 55.5 um tall and two stacked macros
       need 56 um, so the upper banks form one row 85 to 100 um from the pins.
     - medium
     - One macro row in the upper arm, at most two under the notch. Port
       registers at the pins, each front end beside its bank, and a transport
       register on the lane word (one cycle in pass 1 only).
     - Floorplan check in CI (macro rows, orientation, pin sides), and the
       lane paths at placement (about 300 ps of slack from pin to port
       register and on to the front end).
     - none, as R6
   * - R8
     - In pass 2 a lane replays cluster 5 in slots 0, 1 and 2, all inside the
       window. The slot-2 cell's bank read meets the slot-0 cell's write of
       the same address at one edge. The forward replaces the sums, but the
       mean came only from that read, whose data the kit does not define.
     - high
     - The lane takes the mean from the pipelined mean of the cell two ahead
       when its cluster matches, so no colliding read is used. The memory
       model returns an inverted word on such a read, so that any use of it
       fails the tests.
     - Run ``replay``: cluster 5 in slots 0, 1 and 2 on every lane, all
       inside both windows.
     - ``review_r8_colliding_read``: ``replay`` and seven other runs
   * - R9
     - An event with no energy divides 0 by 0 in the fit, and the event time
       was left open.
     - medium
     - An event whose selected bins hold no energy has an event time of 0,
       and its event-time word shows a selected energy of 0, which no real
       event gives.
     - Runs ``replay`` and ``corners``: events with no cells and with only
       zero-energy cells.
     - ``review_r9_empty_event``: ``replay``, ``corners``,
       ``counter_reset``
   * - R10
     - A core reset while the counters cross to the ring cleared the
       snapshot or republished it at once, so the ring could sample it while
       its bits changed and capture a mix of old and new counts.
     - medium
     - The core's snapshot register has no reset, and the core withholds
       its first publication for 64 cycles after a core reset ends.
     - Run ``counter_reset``: four core resets at different ring phases
       during counter transfers, captures every two ring cycles after each,
       every read-out equal to the old or the new pair as a whole.
     - ``review_r10_counter_holdoff`` and ``review_r10_snapshot_reset``:
       ``counter_reset``, and with the probes every run
   * - R11
     - A metal-only fix must change the 12-bit revision code that a ring
       capture reads. If synthesis or the layout tool folds the constant
       into the capture logic, or drops the unused tie cell of the other
       polarity, no change of metal and vias alone can flip a bit.
     - medium
     - Each bit has its own tie cell, with a spare cell of the other
       polarity beside it, behind the wrapper ``tpf_revision``. Synthesis
       keeps both cells and the selected cell's net, and writes no netlist
       unless each bit keeps both cells and exactly one of them reaches the
       bit's segment register.
     - The bench's capture check in every run, bit by bit at its byte and
       bit place, the check that synthesis makes of its netlist, and the
       spare-cell check of the final layout, which counts the 24 cells and
       the 12 that carry a load.
     - ``revision_code_bit``: every run
   * - R12
     - One spare AND2x2 put 20.4 um from near-critical core endpoints, in
       OpenSTA on the 1.1 layout at SS, took a bank's write data from
       +18.9 to -9.7 ps and a lane's product register from +21.3 to -12.5
       ps. The gate alone costs about 20 ps, and 283 register inputs have
       less than 50 ps of slack. The tooling does not time its patch.
     - high
     - The specification gives the cost of a spare gate and its wire and
       says that a core-clock patch fits only endpoints with more slack.
       The tooling now times its edits on the finished layout before it
       writes the change script, and lists every endpoint that the patch
       slows under 10 ps of slack. Sign-off on the patched layout decides.
     - The patch report's timing estimate, and sign-off ``timing`` of each
       patched layout (release 1.1.2 and its metal-only trial).
     - none: not planted
   * - R13
     - The k-th nearest XOR2 spare of a register lies at a median of 32 um
       for k = 4 and 51 um for k = 8, so a patch of eight XOR2 gates is
       refused at the tooling's 40 um reach. The ring test change of 51
       gates needed a reach of 80 um.
     - medium
     - The specification states the capacity (about four spares of one
       kind within 40 um) and sends datapath fixes on the core clock to an
       all-layer change. The mix was not changed for 1.1.
     - The tooling's refusal ``the cone cannot be mapped onto the spare
       cells``.
     - none: not planted
   * - R14
     - A spare flop that a fix uses keeps SE and SI tied, so the block is
       no longer fully scanned, and the scan check reports ``scan flops on
       no chain``. Rejoining the chain needs only wiring.
     - high
     - The tooling puts each new register on the nearest chain of its
       clock in metal, ahead of the chain flop nearest it, with that flop's
       scan enable net, and stops where the chain would pass 800 flops.
     - ``make eco-trial`` on the release 1.1.2 layout: the trial's new flop
       joins chain 15, and its scan check and scan flush pass.
     - none: not planted
   * - R15
     - The guide told you to change the RTL in the tree, so a clean
       ``make signoff`` then built a new all-layer layout that reads the
       fix's code, and the release's database no longer rebuilt from the
       tree.
     - medium
     - A change is a patch that ``make eco-trial`` applies to a copy of the
       tree, with its own ``[frozen]`` table, and the guide says so.
     - ``make eco-trial``
     - none: not planted
   * - R16
     - The mapping of releases to codes gave no code for an all-layer
       change order, and nothing stops a patch that keeps 0x011.
     - medium
     - The specification now gives the rule for metal-only and all-layer
       changes. The tooling reads both codes from the revision ties and
       stops unless the change steps the code by that rule.
     - The bench's capture check with the new code, and the tooling's
       refusal ``the revision code goes from``.
     - ``eco_revision_not_stepped`` (release fault: from release 1.2 a
       metal-only change of the 1.2 layout that leaves the code at 0x021)
   * - R17
     - The code stands in four places (RTL, bench, model, model test), not
       the three that the specification named, and the trial change set
       only the RTL, so its bench was not run.
     - low
     - The specification names all four.
     - ``make model-check`` and the bench with the new code.
     - none: not planted
   * - R18
     - The specification gave 1,534 excepted endpoints, where the 1.1
       layout has 1,574. The 20 more in each shift-mode input exception are
       the A1 and A2 pins of the ten AO331 capture gates whose third input
       is a revision bit tied low.
     - low
     - The constraints section gives the 1.1 counts and the cause, which
       makes the count follow the code.
     - ``make exception-report``
     - none: not planted
   * - R19
     - A metal-only patch takes the only AND2, OR2 or NOR2 spare of its
       cluster, so the spare check then finds registers 36 um from the
       nearest free spare of that kind, over the 25 um reach limit, and
       fails the release.
     - high
     - The reach limit holds for the spare lattice as placed. The check
       reads the change script, judges the reach with the spares that it
       took still counted, and reports the reach of the free spares alone.
       The specification says that each metal-only change uses up part of
       the lattice until the next all-layer release.
     - ``make check-spares`` on the release 1.1.2 layout.
     - ``spare_input_untied`` still fails it
   * - R20
     - The first patch of the fix used ten spares where six serve. One
       built inverter drove nothing, and three spares rebuilt the value of
       the hold-off gate whose loads the patch moved, although that gate
       was still in place and unchanged.
     - medium
     - The tooling drops built gates whose outputs nothing reads, and reads
       the output of logic that the change leaves unused where it carries
       the needed value, keeping that logic as it is.
     - The patch report of release 1.1.2 (six spares).
     - none: not planted
   * - R21
     - The far spares of that patch loaded the marker and ready flops'
       outputs with about 40 um of wire each, which cost 342 endpoints
       outside the counter 36 to 46 ps of setup slack.
     - medium
     - The fix of R20 removes those taps. The timing estimate lists every
       endpoint that a patch changes, so such a cost shows before the
       layout is built.
     - The patch report's timing estimate (30 endpoints changed).
     - none: not planted
   * - R22
     - The patch makes the drop counter the block's worst setup path, and
       the tooling's first estimate headline (+12.2 ps) was about 7 ps
       more optimistic than the flow's extraction of the routed patch
       (+5.4 ps).
     - medium
     - The estimate now gives both the routed slack less the added delay
       and the slack on estimated wires alone, judges by the lower, and
       warns under 10 ps. The release record compares it with sign-off.
     - Sign-off ``timing`` of the release 1.1.2 layout, and the
       comparison in its run record.
     - none: not planted
   * - R23
     - A capture just after a core reset from a saturated drop counter
       reads 0xFFFF while the counter itself is already 0, since the ring
       keeps the snapshot taken before the reset through the hold-off.
     - low
     - The interface's counter paragraph now points to the hold-off after
       a core reset, in which a capture can still give the counts from
       before it. The design is unchanged.
     - Run ``counter_reset``: a capture inside the hold-off after a core
       reset from saturation reads 0xFFFF, a later one the new counts.
     - ``review_r10_counter_holdoff`` fails at that capture too
   * - R24
     - A register-file clock gate placed away from its macro, or one gate
       shared by both ports, puts the gated clock on a long wire whose
       delay the tree does not balance against the macro's inputs.
     - medium
     - One gate for each clock pin, inside the wrapper, placed beside the
       macro. The floorplan check holds each of the 38 pins to a gate of
       its own within 5 um of the macro.
     - ``make check-floorplan`` on the release build; sign-off ``slack``
       and ``clocks`` in both modes.
     - ``floorplan_gate_off_macro`` (release fault: a read gate 20 um off)
   * - R25
     - A gate opened by anything but its own port's enable loses
       accesses: a read clock gated by the write enable drops every read
       of a cycle without a write, and an enable a cycle late drops the
       first access of every run of them.
     - high
     - Each gate opens on the very net that drives its port's enable pin
       on the macro (Clock gates).
     - Every bench run, since every bank, cell-buffer and result-table
       access passes through the gates.
     - ``regfile_read_gate_write_enable``, ``regfile_enable_late``,
       ``regfile_write_gate_read_enable``, ``regfile_write_enable_late``:
       every run fails
   * - R26
     - A gate open in reset, or on an unknown enable, clocks a macro while
       its address and data are unknown.
     - medium
     - The enables are decoded from control state that the core reset
       clears, so every register-file gate is closed while the reset
       holds.
     - ``make reset-check``: the 38 enables low through the reset and
       known after it; runs ``core_reset`` and ``reset_mix``.
     - ``reset_bank_read_gate_open`` (the banks read through reset, 37
       cycles open)
   * - R27
     - In scan shift the port enables come from flops that are shifting,
       so the macros' clocks would start and stop at random, and the shift
       mode would time only some of the macro pins.
     - low
     - Each gate's test enable is ``scan_en``, which opens it for the
       whole of shift, as in release 1.1.2 where the clocks ran freely.
     - Sign-off ``slack`` in mode ``shift``; ``make check-scan-enable``
       times ``scan_en`` to every clock gate.
     - none: not planted
   * - R28
     - A read and a write of one address at one edge meet at two gated
       clocks instead of one clock net, and the kit defines no read data
       for that edge.
     - low
     - The design never reads an address that it writes at the same
       edge (R8). Both gates of a macro sit side by side beside it, and
       their edges reach the two pins within 11.0 ps of each other at SS
       on the release build.
     - Every bench run: the macro model returns the stored word inverted
       on such a read. ``make clock-report`` lists the two pins' arrivals.
     - ``review_r8_colliding_read`` still fails the bench
   * - R29
     - The ring's transfers take a fixed time in ns, so at 625.0 ps they
       take more core cycles: cases written for 694.4 ps put the window
       programs and counter reads at core cycles that no longer match the
       ring's, and an event could meet windows still in flight.
     - medium
     - The case generator takes the core period from the design
       description, as the bench does, and its ring settle time and
       window-program lead follow the clock ratio; it refuses a case whose
       event depends on windows still crossing.
     - ``make cases-check`` in CI; every run with ring lines.
     - ``cases_for_694_ps`` (cases for 694.4 ps fail the cases check; the
       bench's margins let them pass)
   * - R30
     - The port budgets are fixed in ns, so at 625.0 ps a lane's input
       leaves about 320 ps to its port register instead of 390, and the
       cluster stream about 230 ps from its register instead of 300; port
       registers clocked away from the mean arrival lose that margin.
     - medium
     - The budgets stay as the interface states them; the port registers
       stay at their pins and within 5% of the period (31.3 ps) of the mean
       clock arrival (Timing budget).
     - Sign-off ``sdc``, ``slack`` and ``clocks``; ``make check-views``
       times the ports of the views at 625.0 ps.
     - none: not planted; sign-off's own ``clocks`` faults cover the
       arrival
   * - R31
     - An 18-chip backend at 1.6 GHz sends an event every 720 cycles, a
       spacing that no run of release 1.2 held for long: a schedule that
       drifted with the spacing would show only there.
     - low
     - The schedule is fixed from the marker (Event schedule), so any
       spacing of 648 cycles or more is served alike.
     - Run ``sustained``: 100 full events at the 720-cycle spacing, slot
       720 and latency 600 cycles, checked at every cycle.
     - none planted for the spacing itself; the run fails under
       ``review_r1_empty_clusters``, ``review_r5_forward_on_cells``,
       ``review_r8_colliding_read`` and the four register-file gate faults
       in the sign-off run, and passes under ``review_r2_reset_spacing``
   * - D1
     - The notch's vertical edge is 0.40 H long and its horizontal edge
       0.56 H, so six lanes split by edge length come to exactly 2.5 and
       3.5. The plan rounded the split, and the result then depends on the
       rounding function: half to even gives 2, half up gives 3. A 3/3
       split puts lane 2 on the vertical edge apart from lane 3, whose cell
       buffer it shares, against the six-lane clustering block's pin order.
     - high
     - The split is the clustering block's pin order: lanes 0 and 1 down the
       vertical edge, the marker at the inner corner, lanes 2 to 5 along the
       horizontal edge. It is the constant ``UPPER_LANES``, written once in
       the level's top RTL (5 in ``rtl/tpf.sv``, 2 in ``rtl/tpf6.sv``), from
       which the RTL groups the reduction and the floorplan and pin scripts
       place macros and pins.
     - ``make check-floorplan`` at both lane counts holds every lane's
       placed pins to its edge by ``UPPER_LANES``.
     - ``damage.py lane-split`` (a 3/3 pin placement, lane 2 moved to the
       vertical edge): ``make check-floorplan`` fails
   * - D2
     - A wrapper that set only ``LANES`` would keep the ring's code at
       0x031, so a six-lane chip would read as release 1.3 of the 12-lane
       block, and a metal-only change of the derivative would step the
       12-lane block's code.
     - medium
     - ``tpf`` takes the code and the split as parameters, and ``tpf6``
       sets them. The derivative reads 0x101 in release 1.0 and 0x102 in
       1.0.2, with 1 in bits 11:8, which no 12-lane release reads.
     - The bench's capture check in every run of the derivative, against
       the code that the six-lane model writes into
       ``tests/cases/tpf6/revision.hex`` (102 from release 1.0.2).
     - ``tpf6_revision_code_bit`` (the wrapper's bit 1 from its spare tie,
       reads 0x100), ``tpf6_revision_case_103`` and
       ``tpf6_revision_case_101`` (case files expecting 0x103 or 1.0's
       0x101): every run with a ring capture fails
   * - D3
     - The plan sized the outline from an estimate scaled from the 12-lane
       block, about 29,000 synthesized and 37,000 placed cells, at about
       166 x 104 um. The first synthesis, 11% larger with 32,159 cells,
       would start that outline near 60%, outside the floorplan's one
       point, and an outline cannot change once chip integration has
       planned around it.
     - medium
     - The outline is derived from the first synthesis by the 12-lane
       block's rule with ``flow/outline.py``, 171.936 x 107.460 um at 55.8%,
       and frozen in the level's settings.
     - Sign-off goal ``die_area_um2`` from 18,439 to 18,513; the
       floorplan's stop beyond one point of 56%, and ``make
       check-floorplan`` (56.4% with the spares).
     - none: not planted
   * - D4
     - The plan held the 12-lane rebuild of this tree to release 1.3's
       layout byte for byte. The GDS file carries the time of its run in
       its headers, so no two builds of one layout match, and the check
       would fail on every rebuild.
     - low
     - The final DEF, the netlist, the LEF and the pin order are held byte
       for byte, and the GDS in geometry.
     - ``make compare-release``, which builds release 1.3 from 3410fc7
       beside this tree and compares the final DEF (sha256
       1606ea2143188c27...), the netlist, the LEF and the pin order byte
       for byte, and the GDS layer by layer; the 12-lane sign-off's
       ``drc`` and ``lvs``, which find the GDS's wires, vias, pins and
       cells equal to the database's.
     - none: not planted
   * - D5
     - A bench that instantiates ``tpf`` with six lanes runs on the RTL,
       but the derivative's netlist holds only ``tpf6`` to instantiate, and
       sign-off refuses a bench that overrides the design's parameters.
     - medium
     - The bench's top module, lane count, chain count and case folder are
       set by the bench's defines in each design description
       (``design.json``, ``designs/tpf6.json``), and the six-lane cases
       come from the model built for six lanes into
       ``tests/cases/tpf6/``. The finding's further case, a 720-cycle run
       judged against the 648-cycle slot, does not arise: the bench as
       built judges each run against its own spacing, and the sign-off
       figures come from the workload.
     - The sign-off bench of each level: all 12 runs, with the level's top
       found once as ``dut``.
     - none: not planted
   * - R32
     - The shift-mode constraints timed chains 0 to 14 on ``clk`` and chain
       15 on ``ring_clk``. With the derivative's 13 chains they would name
       ports that do not exist and time the ring chain, chain 12, on
       ``clk``.
     - medium
     - ``constraints/tpf_shift.sdc``, which both levels use, counts the
       scan ports and times the last chain on ``ring_clk`` and the others
       on ``clk``.
     - Sign-off ``sdc``, ``constrained`` and ``slack`` in mode ``shift`` on
       the first derivative layout, and the 12-lane rebuild (R37).
     - none: not planted
   * - R33
     - The scan stitch made 15 chains on ``clk`` and chain 15 on
       ``ring_clk`` whatever the ports, so it would stitch 16 chains onto
       the derivative's 13 scan ports.
     - medium
     - ``flow/scan_stitch.tcl`` takes the chain count from the scan ports
       and gives the last chain to ``ring_clk``.
     - The derivative's stitch (12 chains of 753 to 755 flops on ``clk``
       and 193 on ``ring_clk``, all 9,239 flops); ``make check-floorplan``
       and ``make scan-flush`` on the derivative (13 chains of 193 to 755
       flops shift their pattern out).
     - none: not planted
   * - R34
     - The floorplan found macros by their names at the top level, split
       the lanes by edge length (D1) and stacked two macro rows under the
       notch, so it stopped on the derivative's macros below ``u_tpf``, and
       its area under the notch holds one row only.
     - medium
     - ``flow/floorplan.py`` finds macros below a wrapper, takes the split
       from the level's top RTL and places ``notch_macro_rows`` rows under
       the notch, the bottom row running on to the right edge when that is
       1.
     - ``make check-floorplan`` at both lane counts (macro rows, pins by
       ``UPPER_LANES``); the derivative's floorplan; the 12-lane rebuild
       (R37).
     - ``damage.py lane-split``, as D1
   * - R35
     - A second, full copy of the flow settings for the derivative would
       let the two levels drift apart in more than their outlines.
     - low
     - ``flow/settings_tpf6.tcl`` sources the 12-lane settings and sets
       only the outline, the spares and the names below the wrapper. The
       scripts' readers follow the source and take the last value of each
       name.
     - The derivative's floorplan, which reads its outline and its 504
       spares through the sourced file; ``make check-spares`` on the
       derivative (504 spares, every register within 23.2 um of each kind);
       the 12-lane rebuild (R37).
     - none: not planted
   * - R36
     - The build folder, the design description and the sign-off
       configuration were fixed to ``tpf``, so a derivative build would
       overwrite the 12-lane one.
     - medium
     - ``make LEVEL=tpf6`` builds the derivative in ``build/tpf6/`` from its
       own design description, settings, top RTL and sign-off
       configuration. ``make ci``, ``signoff`` and ``release`` run every
       level unless ``LEVEL`` is given.
     - The first derivative layout, built beside the 12-lane one, and its
       sign-off run of the layout and timing groups
       (``build/signoff/tpf6-layout``): 19 checks passed.
     - none: not planted
   * - R37
     - Every change above touches files that the 12-lane build reads, and
       the 12-lane block's ``frozen`` check holds only its pins, pin order
       and outline, so a change could move its cells unseen.
     - medium
     - The 12-lane block is rebuilt from this tree and held to release
       1.3's at every stage.
     - ``make compare-release``: final DEF (sha256 1606ea2143188c27...),
       netlist, LEF and pin order equal to a build of 3410fc7 byte for
       byte and its GDS layer by layer; during the change, synthesis,
       floorplan and placement equal to a build of 8cd2143 at every stage.
     - none: not planted
   * - I1
     - A chip grid on M9, the kit's top layer, cannot reach the block's
       supply straps: the abstract obstructed M9 and Pad over the whole L,
       including the 2.1 um between each strap's end and the outline.
       pdngen stopped every chip strap 0.54 um off the outline, and straps
       drawn over the block lay across the obstruction (127 wires at
       ``tpf``). ``check-lef`` judged the reach of signal pins only.
     - high
     - The view step leaves M9 and Pad unobstructed, after checking that
       the block has no shape on them but its supply pins. ``check-lef``
       applies the reach rule to the supply straps. The new abstracts
       replace those of ``tpf`` 1.3 and ``tpf6`` 1.0, and the layouts and
       the other views are unchanged.
     - ``make integration-trial``: every supply strap of both levels joined,
       and the planted 1.3 abstract fails the parent's check with ``wires
       over an obstruction``; ``make compare-release``.
     - ``views_lef_supply_walled`` at both levels (``check-lef``: 252 and
       208 walled ways)
   * - I2
     - With the block placed, pdngen keeps its straps 1.0 um clear of every
       supply pin of the block, its own net's included, and drops the
       channel pieces of the net whose straps come first. The notes' "join
       the chip's grid to every strap" then leaves 42 VSS straps of ``tpf``
       unjoined.
     - medium
     - The integration notes give the chip straps' width, pitch and offset,
       and build them before the block is placed, or with it out of the
       database.
     - ``make integration-trial``: 156 supply pin shapes joined at ``tpf``
       and 128 at ``tpf6``.
     - none: a tool's behaviour, shown by the trial's development runs
   * - I3
     - With the block's corner 8.64 um from the parent die's, the 12-lane
       notch's horizontal edge lies 0.03 um above a boundary of the global
       router's 0.57 um cells. The centres of its pins then lie in cells
       wholly inside the block's obstruction, and global routing overflows
       at 185 edges. ``global_route -grid_origin`` did not move the cells.
     - medium
     - The integration notes tell a chip team to keep each notch pin's
       centre in a cell that reaches past the edge. The trial's channel is
       17.28 um.
     - ``make integration-trial``: no overflow at either level; ``make
       integration-trial LEVEL=tpf INTEGRATION_CHANNEL=8.64`` fails at
       global routing.
     - none: a parent's placement, not the block's
   * - I4
     - ``tpf6`` 1.0 has a VDD strap piece 0.060 um wide at its core's left
       edge (x 2.166 to 2.226 um, y 2.151 to 31.09 um), a pin shape that no
       chip strap fits over. pdngen cut it from the pattern's strap, which
       ended 0.02 um outside the core, to feed the 54 rows between the
       core's edge and the result table. It is their only VDD feed: without
       it 457 cells, 31 of them ``out_*`` buffers, are cut off. The trial
       had listed it as not judged, and the notes had called it fed from
       the block's own grid, which was wrong.
     - high
     - Release 1.0.2, metal only: the piece is widened to a whole strap,
       x 1.266 to 2.226 um, 0.574 um from the VSS strap, with its pin
       shape (M9 alone; removing it would have cut the rows off). The grid
       step widens any M8 or M9 piece narrower than its strap from now on,
       and the change-order tooling applies the same rule.
     - ``make check-lef`` fails a supply pin shape under 0.96 um; ``make
       check-supply`` fails rails fed only through one; ``make
       integration-trial`` judges every supply shape, with none left
       unjudged, and joins all 129 at ``tpf6``.
     - ``views_lef_supply_narrow`` (1.0's abstract in ``check-lef``),
       ``supply_fed_by_narrow_piece`` (the strap cut back to 0.060 um in
       ``check-supply``), and the trial's ``sliver`` fault at both levels
   * - R38
     - Power-up with ``rst_n`` released in cycle 5 and ``ring_rst_n`` held
       for 700 to 1000 ring cycles, markers from R + 650. The ring side's
       window handshake runs from its power-up state until the ring reset
       acts, so it can toggle its request with window data that was never
       written, and the ring reset can toggle it back with the same data.
       The core, out of reset by then, loads the word (for example 3615,
       2295 and 3799) and keeps it until the ring reset ends, so events
       in the ring reset are clipped and filtered with it. Nothing at the
       ports but the results shows it.
     - high
     - ``ring_rst_n`` is synchronized to ``clk`` too, and the core holds its
       windows at their reset values while it is low (*Mineral-TPF
       specification*, Release 1.4). Releases 1.4 and ``tpf6`` 1.1 are
       built on all layers with it.
     - Run ``ring_reset``: power-up with the core reset released in cycle
       5 and the ring reset held 760 ring cycles, nine full events in it,
       and a ring reset in mid-traffic after programmed windows; the
       testbench probes start every run from a ring side that sends
       unwritten windows before its reset acts; ``make reset-check``
       releases the core reset in cycle 4, before the ring reset acts.
     - ``review_r38_ring_reset_windows``: ``ring_reset`` fails in the
       sign-off bench and in the probes, and the reset check's early order
       fails (225 unknown control outputs)
