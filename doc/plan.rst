Mineral-TPF specification
=========================

Mineral-TPF is the timing-based pileup rejection filter of an endcap
calorimeter trigger processor. The backend time-multiplexes events over 18
chips, so each chip sees every 18th event and has a slot of 648 core cycles
for it (18 bunch crossings at 40 MHz, with the core clock at 36 times that,
1.44 GHz). Release 1.3 is a faster speed grade of the same block for a
backend that runs the core at 40 times the bunch clock, 1.6 GHz: the slot
and every cycle count stay as they are, and an 18-chip backend at that
clock sends an event every 720 cycles (see Release 1.3). For each event the block computes an energy-weighted mean time for
each of its 64 clusters in three passes, clips early and late cells around
that mean, fits an event time from a histogram of cluster energy, and sends
the clusters that lie near the event time.

The block is hardened flat on ASAP7 as level ``tpf``. What is seen at its
ports and registers is defined in the interface document (*Mineral-TPF
interface*). This document gives the structure behind it, the floorplan, the
clocking and the budgets. A six-lane derivative of the same RTL is hardened
beside it as level ``tpf6`` (see Six-lane derivative).

Data flow
---------

Cells arrive on ``LANES`` lanes (12 here, 6 to 12 accepted). Each lane front
end registers its word at the port, stores it in its cell buffer, forms the
26-bit signed product of energy and time, and adds the cell into its
cluster's partial sums in its own accumulator bank. At the end of a pass the
reduction reads one cluster address from all banks in the same cycle, adds
the 12 partial sums, divides, and writes the new mean with cleared sums back
to every bank. It issues one cluster per cycle. Passes 2 and 3 replay the
cells from the cell buffers through the same front ends, and a cell is added
only if its time lies within that pass's window of its cluster's current
mean.

During the third reduction each cluster's pass-1 energy goes into one of 64
time bins. The fit then selects the three adjacent bins with the most energy,
forms the energy-weighted event time over their clusters, tests every final
mean against the output window, and the output stage sends the passing
clusters followed by the event-time word.

Units
-----

===================== ===================== ======= ==========================================
Unit                  Module                Count   Macros
===================== ===================== ======= ==========================================
Lane front end        ``tpf_lane``          LANES   one 64x64 accumulator bank each
Cell buffer           ``tpf_cell_buffer``   LANES/2 one 64x64 each, two lanes by two events
Reduction and divide  ``tpf_reduce``,       1       none
                      ``tpf_divider``
Event fit             ``tpf_fit``           1       one 64x64 result table
Output stage          ``tpf_output``        1       none
Register ring         ``tpf_ring``          1       none
Sequencer             ``tpf_sequencer``     1       none
===================== ===================== ======= ==========================================

With 12 lanes this gives 19 macros (1.5 x LANES + 1), all
``fakeregfile_64x64`` (1R1W, 64 words of 64 bits, 8.36 x 28 um) behind the
wrapper ``tpf_sram_64x64``. Each
macro's read and write clocks come from ``clk`` through a clock gate of
their own (Clock gates). The kit gives no defined read data when a read
meets a write of the same address at one edge, and the design never uses
such a read. The project's model of the macro returns the stored word
inverted in that case, so that a design which relied on it fails its tests.
Clock gates sit behind ``tpf_clock_gate`` and synchronizers behind
``tpf_sync``.

Besides ``LANES`` and ``CHAINS``, ``tpf`` takes two parameters that a
derivative sets in its wrapper: ``UPPER_LANES``, the number of lanes whose
pins lie on the notch's vertical edge (5), and ``REVISION``, the revision
code (0x041). Their defaults are release 1.4's. The six-lane derivative
``tpf6`` sets them to 2 and 0x111, with 6 lanes, 13 chains and 10 macros
(see Six-lane derivative).

Word widths
~~~~~~~~~~~

============================= ====== =================================================
Quantity                      Bits   Derivation
============================= ====== =================================================
Product energy x time         26     14 unsigned times 12 signed
Lane weight sum               19     32 cells of at most 16383
Lane weighted-time sum        31     32 products of at most 2^25 in magnitude
Bank word                     62     {mean 12, weighted time 31, weight 19}
Total weight over 12 lanes    23     12 x 32 x 16383 < 2^23
Total weighted time           35     12 x 32 x 2^25 < 2^34, signed
Histogram bin                 23     the total energy bounds any bin
============================= ====== =================================================

A cell-buffer word is ``{lane 2k+1 cell, lane 2k cell}`` at address
``{event parity, slot}``. The result table holds each cluster's pass-1
energy and final mean, written at different times under the write mask. The
banks and cell buffers tie their write masks high.

Lane pipeline
-------------

The bank read is registered, and the accumulate with its forward takes the
next cycle. Counting from the edge that loads the lane's front-end register
(edge 0), the bank captures the read address at edge 1, its read data is
registered at edge 2, the new sums are formed in the cycle after edge 2, and
the bank captures the write at edge 3. The product is formed over two cycles
so that it meets the read data at edge 2.

A cell two places behind the one being written reads the old word, so the
forward compares the cell's cluster against the results of the two previous
cycles and takes the newer match. Each forward register carries a valid bit
that shifts every cycle and is cleared at each pass start, so no sum is
forwarded across a pass or an event. The mean of a pass does not change
during the pass, so the written word takes its mean field from the bank read.
When the cell two ahead has the same cluster, its bank write meets this
cell's bank read at one edge, and the lane then takes the mean from that
cell's pipelined mean instead of from the read. The clip test of passes 2 and
3 uses only the mean and lies off the accumulate loop. This loop, a 31-bit
add behind a two-way forward select, sets the clock.

Event schedule
--------------

Cycle 0 is the marker cycle at the port. The event-time word leaves in cycle
600, a fixed offset that leaves 48 cycles of the 648-cycle slot for pipeline
stages added in closure. At the 625.0 ps of release 1.3 the slot lasts
405.0 ns and the word leaves 375.0 ns after the marker cycle (at 694.4 ps of
release 1.2: 450.0 ns and 416.7 ns). Release 1.3 adds no stage, so the
table holds for both grades. One event's work ends before the next accepted
marker can arrive, so events never share a bank, cell-buffer half, result
table or divider.

================================== ===================================
Phase                              Event cycles
================================== ===================================
Accept, windows latched            1
Port capture of slots 0 to 31      1 to 32
Cell-buffer writes                 2 to 33
Pass-1 bank writes                 5 to 36
Reduction 1 issue and results      36 to 99, results 57 to 120
Pass-2 replay, bank writes         120 to 151, writes to 156
Reduction 2 issue and results      156 to 219, results 177 to 240
Pass-3 replay, bank writes         240 to 271, writes to 276
Reduction 3 issue and results      276 to 339, results 297 to 360
Fit ready with count and word      469
Cluster words                      600 - n to 599
Event-time word                    600
================================== ===================================

A reduction takes 23 cycles from the bank read to the bank write: read 2,
partial sums 1, group sums 1, transport 1, root sum 1, divide 14, write-back 2
and bank write 1. Each pass's first bank read lands one edge after the last
write-back of the reduction before it. The fit is ready in cycle 469, 64 cycles
before the output stage starts reading for the longest burst (64 cluster
words), so the schedule keeps a margin for stages added in closure.

Marker acceptance, reset behaviour and the order of requests that meet are
specified in the interface document.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit e51c5d0 for release 1.0. A later change to it
needs a reason from a sign-off report, a review or a failing test, and the
run record that shows it. Release 1.1 changes it once, for the revision code
below: without a code that metal alone can change, no metal-only fix could
be told apart in a chip. Release 1.1.2 changes it again, for the drop
counter's saturation and its code 0x012, and is built in metal only on
release 1.1's layout (see Release 1.1.2). Release 1.2 changes it for power,
with clock gates on the register files' ports and on most registers that
were clocked in every cycle, and reads 0x021 (see Release 1.2). Release 1.3
changes only its revision code, 0x031: the path reports at the shorter
period called for no change of the logic (see Release 1.3). Release 1.4
changes it for the windows that the core holds while the ring is in reset,
and its code 0x041 (see Release 1.4).

Revision code
~~~~~~~~~~~~~

From release 1.1 a ring capture loads a 12-bit revision code into bits 7:4
of bytes 1, 3 and 5 (*Mineral-TPF interface*, Register ring), so that you
can read from the ring which build of the block a chip carries. An update
ignores these bits. Release 1.0 reads 0 there.

====== ================ ==================================================
Bits   Field            Value
====== ================ ==================================================
11:8   major            major release number less one, or 1 for the
                        six-lane derivative
7:4    minor            minor release number
3:0    metal            1 for each all-layer release, one more with each
                        metal-only change after it
====== ================ ==================================================

Release 1.1 therefore reads 0x011, and its first metal-only change, which
makes the drop counter hold at 0xFFFF instead of wrapping (*Mineral-TPF
interface*, Registers), reads 0x012; a second one would read 0x013. A
metal-only change never takes a new minor number. Every all-layer build of a
changed RTL, a change order included, takes the next minor number and starts
the metal field at 1 again, so release 1.2, the all-layer build after 1.1.2,
reads 0x021, and its first metal-only change would read 0x022. Release 1.3,
the all-layer build after 1.2, reads 0x031, and release 1.4, the
all-layer build after 1.3, reads 0x041; its first metal-only change would
read 0x042. The six-lane derivative counts its releases in the same way
under major field 1: its release 1.0 read 0x101, its release 1.0.2 0x102,
and its release 1.1 reads 0x111 (see Six-lane derivative). Those codes are what the rule above
would give a 12-lane release 2.0 and 2.0.2, so a major release 2 of the
12-lane block will need another code.

Each bit is driven by its own tie cell, and a tie cell of the other polarity
stands beside it with its output left open, so that a metal-only change can
flip any bit by moving the bit's net to the other cell with metal and vias.
The cells sit behind the wrapper ``tpf_revision``, as
``u_ring.u_revision.bit_cell[i].u_high`` (``TIEHIx1_ASAP7_75t_L``) and
``u_low`` (``TIELOx1_ASAP7_75t_L``) for bit i. Synthesis keeps both cells
of every bit and the selected cell's net up to the capture logic, and writes
no netlist when a cell is missing or a bit no longer reaches its segment
register.

The code is the parameter ``REVISION`` of ``tpf``, which ``tpf_ring``
passes to its ties. Its default is the 12-lane block's code, and a
derivative's wrapper sets its own (0x111 in ``tpf6``). The reference model
(``TPF_REVISION``) and the model's own test (the captured bytes and the code
that it expects) hold the same value. The testbench holds none: ``make
cases`` writes the model's code into ``tests/cases/revision.hex`` beside the
cases, and the bench checks every capture against that file and fails
without it. A change sets the RTL's and the model's code and runs ``make
cases``, so that the bench, the model and the equivalence check follow the
changed netlist, and ``make cases-check`` (in CI) fails while the committed
cases differ from what the model gives.

Release 1.1.2
~~~~~~~~~~~~~

Release 1.1.2 is release 1.1 with its first metal-only change. The drop
counter holds at 0xFFFF until a core reset instead of wrapping
(*Mineral-TPF interface*, Registers), and the revision code reads 0x012. A
release that changes only metal is named after the release that it
changes, with its metal field added.

Its layout is release 1.1's with the masks above the cells changed: every
cell keeps its master, place and orientation, and the pins, their order
and the outline stay as they were. Make builds release 1.1's finished
layout again from that release's commit (01f33f6), synthesizes this tree's
RTL, and the change-order tooling patches the 1.1 layout onto its spare
cells and revision ties (*Functional change orders*). The sign-off
configuration's ``[frozen]`` table holds the result to the 1.1 layout's
base layers, pins, pin order and outline, and ``make check-masks`` lists
the masks that differ.

Release 1.2
~~~~~~~~~~~

Release 1.2 is built on all layers, so that the block draws less power on
the same outline and pins (see Power). Its function at the ports is
release 1.1.2's, and a ring capture reads 0x021. The drop counter's
saturation is now ordinary logic, synthesized, placed and routed with the
rest, and no spare cell carries logic. The RTL adds clock gates (see Clock
gates) and changes nothing else of the function.

The outline, the pins and their order are release 1.1.2's. Make builds
release 1.1.2's finished layout again from its commit (84a24f6), which
builds release 1.1's from 01f33f6 on its way, and the sign-off
configuration's ``[frozen]`` table holds the new layout to that layout's
pins, pin order and outline. The cells, their wiring and every mask are
new, the spare cells are laid out anew (Floorplan, Spare cells), and the
revision code is again drawn from tie-cell pairs. ``RELEASE_KIND`` is
``all`` for such a release and ``metal`` for a change in metal only, which
patches the base layout instead (*Functional change orders*).

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2 closed at a core clock of 625.0 ps (1.6 GHz) on
all layers, for a backend that runs the core at 40 times the 40 MHz bunch
clock. Its function at the ports, its 648-cycle slot and its 600-cycle
latency are release 1.2's; the latency then ends 375.0 ns after the first
cell instead of 416.7 ns. An 18-chip backend at 1.6 GHz sends an event every
720 cycles, which the slot covers with 72 cycles to spare. A ring capture
reads 0x031. Release 1.2 (682787b) stays the 1.44 GHz grade.

The RTL is release 1.2's but for the revision code. Timed at 625 ps, the
1.2 layout missed at 1,134 endpoints in every path class of the lanes, the
reduction, the divider and the fit, by up to 45.8 ps at SS, since its logic
had been mapped, sized and repaired for 694.4 ps with 8.7% SLVT. The same
RTL synthesized, placed, clocked and repaired for 625 ps met it with 18.0%
SLVT, so no stage was split or retimed and the Event schedule is
unchanged (*Release 1.3* run record).

The outline, the pins and their order are release 1.2's. Make builds
release 1.2's finished layout again from its commit (682787b), and the
sign-off configuration's ``[frozen]`` table holds the new layout to that
layout's pins, pin order and outline. The cells, their wiring and every mask
are new, the spare cells are laid out anew, and the revision code is again
drawn from tie-cell pairs. The sign-off configuration carries the period as
a goal on sign-off's figure of ``clk``'s period (``period_clk_ns`` at most
0.625), beside the power goal of 95 mW.

Release 1.4
~~~~~~~~~~~

Release 1.4 holds the core's windows at their reset values while the ring
is in reset. ``ring_rst_n`` is synchronized to ``clk`` by a second
two-flop synchronizer (``u_ring_reset_core_sync``), and while its output
is low the core's window registers take their reset values, as in a core
reset, with their clock gate opened for it. A ring capture reads 0x041.

The ring side's window handshake and window data carry no reset and are
not loaded during a ring reset, so until the ring reset has acted after
power-up they run from their power-up state, and a core that took a
transfer then would hold windows that the ring never held. ``ring_rst_n``
is low from power-up, so the core's synchronizer holds the reset windows
from the core's third cycle, and every toggle that the ring side makes
from its power-up state reaches the core while they are held. When the
ring reset ends, the request stands at 0 and the acknowledge has followed
it, so the first transfer after it carries the ring's reset windows. A
ring reset in mid-traffic applies the reset windows within three core
cycles of ``ring_rst_n`` falling instead of after the reset ends, and an
event in flight keeps the windows of its marker (*Mineral-TPF interface*,
Resets). The counter handshake in the other direction is unchanged, since
the interface calls the counts of a capture after power-up undefined.

Both levels are built on all layers from this RTL. The outline, the pins
and their order are release 1.3's: make builds release 1.3's finished
layout again from its commit (3410fc7), and the sign-off configuration's
``[frozen]`` table holds the new layout to its pins, pin order and
outline. The cells, their wiring and every mask are new, and the spare
cells are laid out anew. The six-lane derivative's release 1.1 is built
the same way (see Six-lane derivative).

Clocks, resets and modes
------------------------

============ ============ ========== ======= ======================================
Clock        Port         Period     Mode    Notes
============ ============ ========== ======= ======================================
``clk``      ``clk``      625.0 ps   func    core, SS 0.63 V 100 C with 5% OCV
``ring_clk`` ``ring_clk`` 5 ns       func    register ring, asynchronous to ``clk``
both         both         10 ns      shift   scan shift with ``scan_en`` high
============ ============ ========== ======= ======================================

Each domain has its own active-low reset, synchronized by two plain flops in
that domain. ``ring_rst_n`` is synchronized by two plain flops of ``clk``
as well, and while it is low the core holds its windows at their reset
values (see Release 1.4). All other flops use synchronous reset, because no
ASAP7 scan flop has an asynchronous reset, and only control state is reset.

The windows cross from the ring to the core by a free-running toggle
handshake, and the counters from the core to the ring by a second one. In
each, the data register is held while the request is in flight and is
captured on the other side only by an enable that follows from the
synchronized request. The ring side republishes its windows whenever the
acknowledge has caught up, so a reset of either domain alone is followed by
a full transfer within a few cycles. The core withholds its counter
snapshot for 64 cycles after a core reset, so that a request still in the
ring's synchronizer samples stable data.

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's integrated clock gate ``ICGx2_ASAP7_75t_L``
behind ``tpf_clock_gate``. It latches its enable while the clock is low and
passes the clock's next high phase only where the enable was high, so the
registers behind it see an edge exactly in the cycles that their enable
selects. Each gate's test enable is ``scan_en``, which opens every gate
throughout scan shift. The block has 152 gates. Release 1.1.2 had 78,
on the lanes' accumulate stages, the reduction, the histogram bins and the
final means. Release 1.2 adds 38 on the register files' clocks and 36 on
registers that were clocked in every cycle.

Register files
^^^^^^^^^^^^^^

The wrapper ``tpf_sram_64x64`` gates each port's clock by that port's own
enable. The macro acts at a clock edge only where the port is enabled, and
the read port keeps its output from the last enabled edge either way, so
the gate leaves the port's function as it was and removes the edges of the
idle cycles, which drew most of the block's power in release 1.1.2 (see
Power).

================ ======== ========================================== ============
Gate             Drives   Enable                                     Test enable
================ ======== ========================================== ============
``u_read_gate``  ``rclk`` ``read_enable``, the net on ``ren_in``     ``scan_en``
``u_write_gate`` ``wclk`` ``write_enable``, the net on ``wen_in``    ``scan_en``
================ ======== ========================================== ============

The wrapper gains the input ``scan_en``. Its other ports and the macro's
connections are release 1.1.2's.

* Placement. After the timing-driven placement the flow moves both gates
  just outside the macro's halo, level with its clock pins, and the
  detailed placement finds them legal sites there. The tree builder adds
  one buffer between each gate and its pin. ``make
  check-floorplan`` fails unless each of the 38 clock pins hangs on a gate
  of its own, through buffers that drive nothing else, and each gate lies
  within 5 um of its macro's outline (2.00 um at most on the release
  build).
* Reset. The enables are decoded from the control state of the lanes, the
  reduction, the sequencer, the fit and the output stage, which a core
  reset clears, so every register-file gate is closed while the core reset
  holds and opens again at the first access after it. ``make reset-check``
  holds the 38 enables low through the reset and known after it.
* Scan shift. ``scan_en`` opens both gates, so each macro is clocked at
  every shift edge, as in release 1.1.2. No macro is on a chain, and what
  the macros store during shift is not used.
* A read and a write of one address at one edge. Both gates open at that
  edge, and the two pins' edges arrive within 11.0 ps of each other at
  SS (``make clock-report``). The kit defines no read data in that case,
  and the design never uses such a read (Units, and *Design review*, R8),
  so the gates change nothing there. The project's macro model returns the stored word
  inverted, so a design that relied on such a read would fail the bench.
* Timing. Sign-off times each gate's enable for setup and hold at the
  gate's clock pin, and each macro input against the gated clock at the
  macro pin, in both modes. On the release build the worst setup slack of
  a register-file gate's enable is 43.1 ps at SS and the worst hold slack
  66.6 ps at FF. The gated macros' inputs have 23.8 ps of setup slack at SS
  and 7.2 ps of hold slack at FF, the block's worst hold path, since their
  clock now arrives one gate and one buffer later.

Registers
^^^^^^^^^

Registers that held their value through a multiplexer or loaded at every
edge go behind a gate where an enable exists that is a register output or
a short decode of registers. A gate's enable must settle before the gate's
clock pin, which the tree reaches ahead of the flops, so no gate opens on a
signal computed from register-file read data in the same cycle. Where a
synchronous reset applies, the reset is part of the enable.

========== ======================================= ========= ================================
Unit       Registers                               Count     Enable
========== ======================================= ========= ================================
lanes      ``cell_data``, 12 gates                 384       ``capture | replay``
fit        divider ``u_divider``                   818       ``total_ready | divide_busy |
                                                             reset``
fit        pipeline data, result stream to product 599       the stage before's valid
                                                             (11 gates)
fit        bins in use, best window, weighted-time 367       each group's load enable
           sum, window limits, cluster tests and             (6 gates)
           the burst
sequencer  ``event_count``, ``drop_count``         32        ``marker | reset``
sequencer  event windows, clip window              48        ``accept | clip_load``
output     ``held_word``, ``start_cycle``          74        ``burst_ready``
output     ``remaining``                           64        ``burst_ready | burst_pending |
                                                             reading``
ring       core-side windows                       36        ``window_take | reset``
ring       ``counter_snapshot``                    32        ``counter_publish``
========== ======================================= ========= ================================

The sequencer, output and ring registers and the fit's load-enabled groups
keep exactly their values of release 1.1.2. The lanes' cell words, the
fit's pipeline stages and the divider now hold their values in cycles in
which nothing reads them, where they followed their inputs before. The
divider's new flag ``divide_busy`` is set by ``total_ready`` and cleared
when the quotient is taken, so that its gate also passes the edge that
clears the divider's output valid.

These registers on ``clk`` stay ungated, 672 in all:

================================ ====== =====================================================
Group                            Count  Reason
================================ ====== =====================================================
lane and output port registers   462    They must be clocked within 5% of the period of the
                                        mean clock arrival (Timing budget). ``port_data``
                                        follows the port at every edge.
core reset and handshake         6      A synchronizer samples at every edge.
synchronizers
valid and control flags          116    Read in every cycle: the lanes' cell, stage and
                                        forward flags, the fit's stage valids, the output's,
                                        ring's and sequencer's flags.
small counters and control       88     Groups of 5 to 20 registers, most counting in nearly
                                        every cycle (``holdoff``, ``cycle_count``, the sweep
                                        and search state, the reduction's control), where a
                                        gate saves less than it costs. The output's
                                        ``table_read_address`` has no enable but the late
                                        pick decode.
================================ ====== =====================================================

The 191 registers and 2 reset synchronizer flops of ``ring_clk`` stay
ungated as well. The ring clock runs at 200 MHz and its registers drew
0.05 mW in release 1.1.2.

Timing budget
-------------

At SS with 5% OCV on cells and nets and 20 ps of setup uncertainty, a
register-to-register stage of release 1.3 has about 480 ps for logic and
wire after the scan flop's clock-to-output and setup, against about 550 ps
at release 1.2's 694.4 ps. The macro's Liberty is typical only, so its
timing carries a 10% derate: read data 240 ps after the clock, setup and hold
55 ps.

======================== ========== ============================================
Path                     Budget     Derivation
======================== ========== ============================================
Lane pin to register     about 320  625.0 - 245 input delay - 20 - setup
Register to out pin      about 230  625.0 - 345 output delay - 20 - clock-to-Q
Ring pin to register     about 2.7  5 ns - 2.25 ns, far from binding
======================== ========== ============================================

Port registers therefore sit at their pins. Registers on port paths must be
clocked within 5% of the period of the mean clock arrival, 31.3 ps at
625.0 ps. The port budgets stay in ns as the interface states them, so the
shorter period takes its 69.4 ps from the logic on either side of the port
registers, not from the budgets.

Constraints
-----------

The block is timed in two modes, each from its own SDC file:
``constraints/tpf_func.sdc`` for functional mode and
``constraints/tpf_shift.sdc`` for scan shift. Both give every clock 20 ps of
setup and 8 ps of hold uncertainty, drive every input from a
``BUFx2_ASAP7_75t_L`` and load every port with 4 fF, and derate cells and
nets by 5% early and late, with 10% on the register-file macro. Clocks are
propagated once the tree is built.

============ ============ ============= ===========================================
Mode         Clock        Period        Port timing
============ ============ ============= ===========================================
func         ``clk``      625.0 ps      lanes and marker 245 ps in, ``out_*``
                                        345 ps out, from the mean clock arrival
func         ``ring_clk`` 5 ns          ``ring_in*`` and ``ring_out*`` 2.25 ns,
                                        from the mean clock arrival
shift        both         10 ns         ``scan_in`` 4.5 to 5.5 ns in and
                                        ``scan_out`` 0.5 to 1.5 ns out, from the
                                        edge at the chain's clock port
============ ============ ============= ===========================================

The shift figures are the tester's timing at the pins given in the interface
document (*Mineral-TPF interface*, section Scan). The scan ports are timed
against their chain's clock, chains 0 to 14 on ``clk`` and chain 15 on
``ring_clk``, with setup at SS and hold at FF like every other path. In
functional mode the scan ports carry nothing and have no budget.

Exceptions
~~~~~~~~~~

The table lists every exception of both files in file order. The endpoint
count is that of the timing paths that the exception selects on the final
layout, from the exception report (``make exception-report``, which gave the
same counts on the release build). For case analysis it is the number of
pins that the constant reaches, which the totals leave out. The report fails
on an exception that matches no path.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Covers
     - Endpoints
     - Reason
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - 12,059 pins
     - Functional mode is defined by ``scan_en`` low. It selects the D input
       of the 11,907 scan flops and leaves the 152 clock gates to their
       functional enables.
   * - func
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``scan_in*``
     - 16
     - The scan inputs have no functional budget. Their wire to the first
       flop of each chain is bounded to one core period.
   * - func
     - ``set_false_path -hold``
     - from ``scan_in*``
     - 16
     - An input with no budget has no clock, so no hold relation. With
       ``scan_en`` low the first flop does not select ``SI``.
   * - func
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - to ``scan_out*``
     - 16
     - The scan outputs have no functional budget. The wire from each
       chain's last flop is bounded to one core period.
   * - func
     - ``set_false_path -hold``
     - to ``scan_out*``
     - 16
     - An output with no budget has no hold relation to a clock.
   * - func
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``rst_n``
     - 1
     - The asynchronous core reset reaches only the first stage of its
       synchronizer. Its wire is bounded to one core period.
   * - func
     - ``set_false_path -hold``
     - from ``rst_n``
     - 1
     - An asynchronous input has no hold relation to ``clk``.
   * - func
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``ring_rst_n``
     - 1
     - The asynchronous ring reset reaches only the first stages of its two
       synchronizers, one in each domain. Its wires are bounded to one core
       period.
   * - func
     - ``set_false_path -hold``
     - from ``ring_rst_n``
     - 1
     - An asynchronous input has no hold relation to either clock.
   * - func
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``clk`` to ``ring_clk``
     - 34
     - The clocks are asynchronous. Every bit into the ring goes through a
       two-flop synchronizer or is held data qualified by one, and the bound
       of one core period keeps the bits of a word together.
   * - func
     - ``set_false_path -hold``
     - from ``clk`` to ``ring_clk``
     - 34
     - Asynchronous clocks have no hold relation.
   * - func
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``ring_clk`` to ``clk``
     - 38
     - The same for the window words and the handshake into the core.
   * - func
     - ``set_false_path -hold``
     - from ``ring_clk`` to ``clk``
     - 38
     - Asynchronous clocks have no hold relation.
   * - shift
     - ``set_case_analysis 1``
     - ``scan_en``
     - 12,059 pins
     - Shift mode is defined by ``scan_en`` high. Every scan flop selects
       ``SI`` and every clock gate is open.
   * - shift
     - ``set_max_delay 10000 -ignore_clock_latency``
     - from ``lane_*`` and ``ring_in*``
     - 533
     - The tester holds the functional inputs while it shifts. Their wires
       to the port registers are bounded to one shift period.
   * - shift
     - ``set_false_path -hold``
     - from ``lane_*`` and ``ring_in*``
     - 533
     - Every endpoint but 20 is the D input of a scan flop, which
       ``scan_en`` high deselects. The 20 are inputs of the ring segment's
       capture gates that a revision bit tied low blocks, where the path
       ends without a check (below).
   * - shift
     - ``set_max_delay 10000 -ignore_clock_latency``
     - to ``out_*`` and ``ring_out*``
     - 74
     - The tester ignores the functional outputs while it shifts. Their wires
       are bounded to one shift period.
   * - shift
     - ``set_false_path -hold``
     - to ``out_*`` and ``ring_out*``
     - 74
     - An output that is not sampled has no hold relation.
   * - shift
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``rst_n``
     - 1
     - As in functional mode, so that the layout meets one bound in both
       modes.
   * - shift
     - ``set_false_path -hold``
     - from ``rst_n``
     - 1
     - An asynchronous input has no hold relation to ``clk``.
   * - shift
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``ring_rst_n``
     - 1
     - As in functional mode.
   * - shift
     - ``set_false_path -hold``
     - from ``ring_rst_n``
     - 1
     - An asynchronous input has no hold relation to either clock.
   * - shift
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``clk`` to ``ring_clk``
     - 34
     - The functional crossings keep their functional bound, so that the
       layout meets it in either mode.
   * - shift
     - ``set_false_path -hold``
     - from ``clk`` to ``ring_clk``
     - 34
     - The clocks run from separate tester channels. Every endpoint is the D
       input of a scan flop, which ``scan_en`` high deselects, and no chain
       crosses between the clocks.
   * - shift
     - ``set_max_delay 625.0 -ignore_clock_latency``
     - from ``ring_clk`` to ``clk``
     - 38
     - As for the other direction.
   * - shift
     - ``set_false_path -hold``
     - from ``ring_clk`` to ``clk``
     - 38
     - As for the other direction.

The two files hold 26 exceptions over 1,574 endpoints on the 1.2 layout
(212 in functional mode and 1,362 in shift mode), against 1,572 on 1.1.2's,
1,574 on 1.1's and 1,534 on 1.0's. The sign-off exceptions check counts the same
endpoints, and finds that each exception has a reason and matches paths.
The scan ports carry no exception in shift mode.

The difference lies in the ring segment's capture gates. Each bit of the
revision code enters the segment through a capture gate (an AO331 or AO332
cell) that selects the held window, the shifted segment or the code. Where
the bit is tied low, the tie's constant disables every timing arc out of
the gate's inputs that ``ring_in_capture`` drives, so a path from that
port ends at those inputs with no check, and the report counts them as
endpoints. They belong under the two input exceptions of shift mode
because they are reached only from a ring input port, like the segment
flops behind them: in functional mode such a path is unconstrained, and in
shift mode the tester holds the ring inputs, so the bound of one shift
period and the absent hold relation are all that applies to them. The flops
themselves are reached through the gates' other inputs and are counted
among the D endpoints. The number of blocked inputs follows the code. Code
0x011 blocks 20 (the A1 and A2 inputs of ten AO331 gates), code 0x012
blocks 19 (A1 9, A2 9, and the C2 input of the AO332 gate of segment bit
12, since bit 0 is then tied low), and code 0x021, whose bits 0 and 5 are
high, blocks 20 again (A1 10 and A2 10). Release 1.0 captured a constant 0 there,
which synthesis folded away, so its count had none.

No false or multicycle path lies inside one clock, and the block has no
multicycle path. Every exception either starts or ends at a port that has no
clock in its mode, or lies between ``clk`` and ``ring_clk``. In shift mode
the hold exceptions from the functional inputs and between the clocks end
on scan flop D inputs (column "ends on" of the exception report), apart
from the blocked capture-gate inputs above, which have no check at all, so
with ``scan_en`` high no value captured through them is used. Both modes
rest on ``scan_en`` being held constant within each mode (integration
notes, test).

Floorplan
---------

The outline is a 1.6:1 rectangle with its top-right corner removed for the
clustering block, 35% of the width by 40% of the height. The L-shaped core
then has 86% of the rectangle's area. For a die of height H and width 1.6 H
the core area is 1.376 H^2, and H follows from the cell and macro area at 56%
starting utilization. The plan's first estimate of 80,000 cells would have
given a die of about 222 x 139 um. The 12-lane block synthesizes to 42,682
cells and places at about 52,000, so the planned size is twice that, a
ceiling of 104,000 placed cells.

The outline was derived once from the frozen RTL and is now fixed, because
chip integration plans the clustering block and the wiring around it. The
frozen netlist has 6,766 um^2 of cells, 868 um^2 of growth to scan flops,
166 um^2 of taps and 4,448 um^2 of macros, which gives these figures:

===================== ==================== =================================
Figure                Value                Derivation
===================== ==================== =================================
Die                   208.278 x 130.140 um 1.6:1, 27,105 um^2
Notch                 72.900 x 52.110 um   35.0% x 40.0% of the die
Core margin           2.16 um              one macro step
L-shaped core         21,863 um^2          3,777 sites x 466 rows less the
                                           notch's 1,350 x 193
Starting utilization  56.0%                cells, scan growth, taps and
                                           macros over the core
===================== ==================== =================================

The figures stand in the flow's settings, and the floorplan computes the
starting utilization of each netlist on that outline. It stops when the
figure lies more than one point from 56%. One point is about 220 um^2, or
3% of the standard-cell area. A netlist that moves the figure further is a
change of the design rather than of its implementation, and the outline must
then be derived again and agreed with chip integration.
The routed release build fills 60.0% of the core.

* The lane pins and the marker sit on the two inner edges of the notch in the
  clustering block's order: from the top of the vertical edge down to the
  inner corner, then right along the horizontal edge. Each lane's pins are
  ``lane_valid[L]`` followed by ``lane_data[32L]`` to ``lane_data[32L+31]``,
  and the marker sits at the inner corner. The lanes are split between the
  edges in proportion to their lengths, 5 on the vertical edge and 7 on the
  horizontal one, a split that ``UPPER_LANES`` fixes in the RTL (see
  Six-lane derivative). This order is handed off as the pin order.
* ``out_*`` is on the left edge, and ``clk``, ``rst_n``, ``ring_*`` and
  ``scan_*`` are on the bottom edge.
* No wire enters the notch. On every routing layer but the two pin layers
  the notch is blocked flush with its edges. On the pin layers (M4 and M5)
  the blockage stands 0.072 um inside the notch, the wide-metal spacing, so
  that a pin can end on the outline, and a strip one track high on M4 along
  the horizontal edge and one track wide on M5 along the vertical edge keep
  the wires that run along an edge at least that far from it. Sign-off
  reads the notch as an obstruction of that spacing.
* The arm beside the notch is about 55 um tall and holds one row of macros,
  and the area under the notch holds at most two. The upper group runs left
  along the arm, and the lower group fills the area under the notch and
  extends left along the bottom past the inner corner until its free area per
  lane matches the upper group's. Each cell buffer sits between its two lanes.
* Port registers sit at their pins and each front end beside its bank. The
  lane word takes one transport register on its way to the front end, which
  costs one cycle in pass 1 only, because replay starts at the cell buffer.
* The adder tree is split along the floorplan. Each group sums its own lanes
  next to its banks, and only the two group sums reach the root adder and
  divider at the inner corner of the L. The mean and its address fan back out
  through one register stage per group.
* The fit, histogram and result table lie between the root and the left edge,
  and the output registers at the left edge. The ring logic lies near its
  bottom pins.
* Macros stay in R0 or MY, so that the M4 pins on one long side face their
  logic, with a channel beside each pin side for hold buffers.
* Signals route on M1 to M7, and the block's supply pins are on M9.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that you can make a later fix in metal
and vias only. A patch of this design is built from the kinds of cell that
the design already uses. The final netlist of release 1.0 counts these
families, drive strengths and threshold flavours taken together:

========= ======== ========= ======== ========= ========
Family    Cells    Family    Cells    Family    Cells
========= ======== ========= ======== ========= ========
SDFH      11,906   OA332     2,038    NOR2      454
INV       10,048   AO21      1,097    XNOR2     303
BUF       8,359    OR2       908      NAND2     258
FA        3,881    XOR2      883      OAI21     162
AO32      3,473    OA21      683      AOI21     125
AND2      3,279                       AO22      33
========= ======== ========= ======== ========= ========

The spares are the simple gates of that list, the AO22 as a two-way mux
because the kit has no mux cell, and scan flops like the design's. The full
adders and the wide AO32 and OA332 cells that synthesis chose for the
datapath are left out, since a patch of an adder or a select is made of
XOR2, AND2 and OR2 gates or of AO22 muxes. Every spare has drive x1 or x2,
since the flow keeps the smaller sizes out of the netlist, and the LVT
flavour. XOR2 and XNOR2 are taken at x2, which the kit draws smaller than x1.

============ ======================= ====== ==========================================
Kind         Cell                    Count  Use in a patch
============ ======================= ====== ==========================================
Inverter     ``INVx1_ASAP7_75t_L``   54     inversion, a mux's select
Buffer       ``BUFx2_ASAP7_75t_L``   42     fan-out of a changed net
NAND2        ``NAND2x1_ASAP7_75t_L`` 54     any function, with the inverters
NOR2         ``NOR2x1_ASAP7_75t_L``  42     any function, with the inverters
AND2         ``AND2x2_ASAP7_75t_L``  42     enables and qualifiers
OR2          ``OR2x2_ASAP7_75t_L``   42     enables and qualifiers
AOI21        ``AOI21x1_ASAP7_75t_L`` 42     a set or clear term
OAI21        ``OAI21x1_ASAP7_75t_L`` 42     a set or clear term
XOR2         ``XOR2x2_ASAP7_75t_L``  42     sums and compares
XNOR2        ``XNOR2x2_ASAP7_75t_L`` 42     sums and compares
AO22         ``AO22x1_ASAP7_75t_L``  54     two-way mux, with an inverter on the select
Scan flop    ``SDFHx1_ASAP7_75t_L``  54     a new register or pipeline stage
============ ======================= ====== ==========================================

The 552 spares are about 1% of the 52,879 cells that release 1.0 placed.
Since each cluster holds one spare of each kind, a patch finds about four
spares of one kind within the change-order tooling's 40 um of a point, and
the sixth to eighth only at 45 to 80 um (Design review, R13). A patch of
more than a few gates of one kind therefore spreads over several clusters,
which suits a ring or control fix, and a datapath fix on the core clock
needs an all-layer change. Each spare has its own ``TIELOx1_ASAP7_75t_L`` tie cell beside
it, counted apart, which holds all its inputs low, the flops' clock, data,
scan input and shift enable too. A spare's output drives nothing. Spares
are named ``spare_<cluster>_<kind>_<n>``, their tie cells ``..._tie`` and
the tie nets ``..._low``. To use a spare, you move its inputs from the tie
net to the patch's nets in metal. The spare check reads the change script
for the spares that it took, so the plan in the flow's settings stays as
laid. A spare flop that a change takes joins the nearest scan chain of its
clock, in metal too (*Functional change orders*, Metal-only changes).

The spares and their ties take 95 um^2. The floorplan adds this area from
the plan in the flow's settings to the starting utilization that it reports
and judges, so the one-point tolerance holds with the spares in. On the
build that brought in the spares, the synthesized netlist started at 56.5%
with them, and the floorplan check, which counts the taps as laid, gave
56.4%.

The spares stand in clusters on a staggered lattice over the L. Its lines
run along the core's edges and the notch's two edges, and between two edges
they are spread evenly, at most 20 um apart. A cluster sits at every other
crossing of the lines, alternating from one line to the next, which gives
42 clusters on the fixed outline:

================== ==================== ============================================
Figure             Value                Derivation
================== ==================== ============================================
x pitch            18.72 and 18.23 um   131.06 um left of the notch in 7 steps,
                                        72.90 um under it in 4
y pitch            18.43 and 17.37 um   73.71 um under the notch in 4 steps,
                                        52.11 um beside it in 3
Lattice reach      18.6 um              half the sum of the largest pitches
Cluster            4 rows, 2 to 3 um    each spare with its tie to its left
Measured reach     20.4 and 21.3 um     register to the nearest spare of a kind
                                        on the routed layout, releases 1.1 and 1.2
Reach limit        25 um                4.6 um left for later legalization
================== ==================== ============================================

A point of the core lies between four crossings, two of which, on a
diagonal, carry clusters, so in Manhattan distance it lies within half the
sum of the local pitches of a cluster. Each cluster holds one spare of
every kind in four rows centred on its crossing, which adds up to about 2 um.
Where a macro covers the crossing, the cluster stands in the nearest free
rows beside the macro, and the macro itself holds no registers. Every
register of the design therefore has a spare of each kind within about
20.5 um, 21.3 um as measured on release 1.2, and the limit of 25 um leaves
room for the later stages to move the spares.

The lattice is denser in spares where the lane front ends, the sequencer,
the fit and the ring sit. After the timing-driven global placement, the flow
counts for each cluster the registers of those units (``gen_lane*``,
``u_sequencer``, ``u_fit`` and ``u_ring``) that lie nearest to it. The 12
clusters with the most get one more inverter, NAND2, AO22 and scan flop
each, 48 spares in all, so that they hold 16 spares instead of 12.

The flow adds the spares after the timing-driven global placement and before
the repairs, outside the scan chains, and holds them in place while the
detailed placement moves the design's cells out of their way. The logic
spares, the ties and the tie nets are under dont_touch, so that no repair
resizes, removes, merges or buffers them. The spare flops are not, because
the tree builder stops on a flop under dont_touch; their clock is tied, so
the tree never reaches them.

The revision code's 24 tie cells (see Revision code) are kept the same way, each
with its net under dont_touch, and the placement puts each unused tie beside
the tie of its bit that is in use.

A spare gate in a core-clock path costs about 20 ps at SS before its wire,
and 20 um of wire each way about 10 ps more, so a metal-only patch on the
core clock fits only endpoints with more slack than that. Several hundred
register inputs and the banks' write data have less than 50 ps (Design
review, R12). The ring clock's 5 ns period leaves every ring patch room.
The change-order tooling estimates the delay that its patch adds at every
endpoint that it touches before it writes the change script, and sign-off
on the patched layout decides.

``make check-spares`` reads the final layout and fails when a spare is lost
(a kind below its count in the plan), untied (an input off a tie net, or an
output that drives a load) or too far (a register beyond the reach limit
from the nearest spare of a kind). It also holds the revision ties to the
synthesized netlist, each with its cell and its number of loads and with no
buffer behind it.

A metal-only change uses the lattice up. A cluster holds one AND2, OR2 and
NOR2, so once a patch takes one, some registers lie farther than 25 um from
a free spare of that kind (36.6 um after release 1.1.2's patch, Design
review, R19). After a change the check therefore counts the spares that the
change script took as logic, judges the reach of the lattice as placed with
them still counted, which finds a spare that was lost or moved, and reports
the reach of the free spares alone. An all-layer release lays the lattice
out in full again: on release 1.2 every register lies within 21.3 um of a
spare of each kind, and no spare carries logic.

Power grid
----------

The grid feeds the rows from M9 through via stacks, and the chip's own grid
joins the block on its M9 supply pins, which run the whole height of the
core.

===== =========== ========= ========================= ====================================
Layer Direction   Width     Pitch of each net         Role
===== =========== ========= ========================= ====================================
M1    horizontal  0.018 um  0.54 um (every row edge)  rails under the cells' supply pins
M2    horizontal  0.018 um  0.54 um                   second rail over M1, for the stacks
M8    horizontal  0.070 um  19.98 um (74 rows)        ties the M9 straps across the rows
M9    vertical    0.960 um  3.24 um                   straps and supply pins
===== =========== ========= ========================= ====================================

The two nets alternate, half a pitch apart on each layer. Via stacks join
M2 to M9 at every crossing of a rail and a strap, with at most five cuts a
layer 0.1 um apart, so that M3, M5 and M7 keep most of their tracks under
each strap. The macros' M4 supply pins join M9 through stacks of at most
seven cuts a layer. At 0.1 um no stack pad up to seven cuts is an even
multiple of the layer's minimum width, which the kit forbids on M5 and M7.
The M9 pitch puts at least two straps of each net across the supply pins of
every macro.

The M8 straps run half a row from the rails, where they clear the rails'
stacks. In the static analysis of the release sign-off run (closure run
record) they carry almost none of the current. The block draws 268 mA at
0.7 V, all of which passes the V8 cuts of the stacks, while the M8 wires
between stacks carry 0.44 mA summed over all of them, and 0.018 mA at most
in any one piece. The M9 straps are
fed along their whole length, so the M8 straps only even out the drop
between neighbouring straps. A width of 0.07 um keeps 0.08 um from the
stacks' M8 pads, the spacing that the kit asks for. A wider strap would have
to step round every stack, for no gain in drop.

At the workload's power plus 0.8 mW a macro, the worst static drop is 0.70%
of the supply (4.9 mV on VDD), so most of the 3% limit is left for the
chip's own grid.

Strap pieces at the core's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every M9 strap piece is at least 0.96 um wide, and every M8 piece at least
0.07 um, whatever the outline. A chip strap must be able to land on each M9
piece, because the chip's grid feeds the block only through its M9 pins.

The M9 offset is fixed by the notch's inner edge (Floorplan), so the core's
other edges fall anywhere in the pattern. Where a run of short rows lies
between the core's edge and a macro, and no whole strap of one net crosses
it, pdngen does one of two things. It removes the rows, or, when the
pattern's strap of that net ends just outside the core, it feeds the rows'
rails with a piece of that strap cut to the core. In ``tpf6`` 1.0 the
result table stands 2.268 um from the core's left edge, which leaves 54
rows 1.728 um long (y 2.16 to 31.09 um). The pattern's VDD strap before
the first one ended 0.02 um short of the core's edge, and pdngen cut it to
a piece 0.060 um wide over the rails' via stacks. That piece was the only
feed of the VDD rails of 457 cells, 31 of them the buffers of ``out_*``
ports. In ``tpf`` the result table stands 27.5 um from the edge, so every
row at the edge is crossed by several straps of each net.

The grid step therefore checks every M8 and M9 strap piece after pdngen.
A narrower piece is grown to the full strap width, away from the straps of
the other net and inside the die, and its pin shape with it. The widened
piece must keep the straps' own spacing (0.5 um on M9 under 1 um wide,
0.08 um on M8) from the other net, and the step stops where it cannot. A
piece is never removed, since it may be the only feed of its rows. The
change-order tooling applies the same rule to a finished layout, and
``make check-supply`` fails any layout whose rails reach the straps only
through a narrower M9 shape. A widened piece lies off the 3.24 um pattern,
and the integration notes give its place. In ``tpf6`` 1.0.2 the change
order widened the piece on 1.0's layout; from release 1.1 the grid step
widens it in the build, to the same shape (x 1.266 to 2.226 um).

Test, scan and power
--------------------

Scan is full, in 16 chains of at most 800 flops, each within one clock
domain: chains 0 to 14 in ``clk`` and chain 15 in ``ring_clk``. The flops are
swapped to scan flops after the floorplan and stitched by location after a
first global placement. Clock gates take their test enable from ``scan_en``.
``scan_en`` must settle within 2 ns of the shift and capture edges. It sits
under case analysis in both modes, so the repairs buffer its loads for slew
and load alone and grow chains along its wire, and after the clock tree's
repair the clock-tree stage builds its tree again: the loads are split by
position into groups of 32 under a ``BUFx4f`` each, those buffers into
groups of 8 under a ``BUFx12f``, and so on up to the port buffer, which
becomes a ``BUFx12f`` (``flow/scan_tree.tcl``).
The 54 spare flops (Floorplan, Spare cells) are outside the chains, with
their clock, data, scan input and shift enable tied low, and the scan checks
count them apart.
Cells are LVT, with SLVT on at most 25% of them. Static IR drop is held to 3%
per rail, with 0.8 mW added for each macro.

Power
-----

Power is the sign-off command's figure for the final netlist with its
extracted parasitics, at TT, on the activity of the sustained workload
(run ``workload``: 100 full events at the 648-cycle spacing, 65,751 core
cycles in 45.6 us), with the register file's Liberty model and an
allowance of 0.8 mW for each register file from the limits. The figure is
an estimate, since the register file has a typical-only model and the
activity leaves out glitches.

The budget is 95 mW on that figure. The sign-off configuration carries it
as a goal on ``power_mw``, so a run over it fails. Release 1.2 draws
78.5 mW, against 187.3 mW in release 1.1.2 (*Power of release 1.2* run
record, table from ``make power-report``):

===================================================== ======= ======= =======
Consumer, mW                                          1.1.2   1.2     Change
===================================================== ======= ======= =======
register-file clock pins, 38 of them                  147.3   44.8    -102.5
of which in cycles without an access to the port      102.5   0.0     -102.5
register-file allowance, 19 x 0.8 mW                  15.2    15.2    0
register-file leakage, other pins, output switching   2.6     2.6     0
registers                                             12.9    8.6     -4.3
of which behind clock gates                           7.1     7.3     +0.1
of which ungated, holding by a multiplexer            1.3     0.1     -1.2
of which ungated, loading at every edge               4.4     1.1     -3.3
clock tree and clock gates                            6.1     4.2     -1.9
combinational cells                                   3.3     3.1     -0.2
all                                                   187.3   78.5    -108.9
===================================================== ======= ======= =======

The register file's model charges 1.345 pJ on every edge of each of its two
clock pins. Until release 1.1.2 both pins ran from ``clk`` in every cycle,
7.75 mW a register file, while the workload reads or writes each port in
far fewer cycles (port duty, counted at each core clock edge of the run):

==================== ===== ============ ============= =================
Register files       Count Read duty    Write duty    Clock pins in 1.2
==================== ===== ============ ============= =================
accumulator banks    12    43.8%        41.5 to 41.8% 39.7 mW
cell buffers         6     9.7%         4.9%          3.4 mW
result table         1     23.6%        19.5%         1.7 mW
==================== ===== ============ ============= =================

What each change of release 1.2 recovered:

* Register-file clock gates (Clock gates): 102.5 mW, every edge of a cycle
  without an access. Each pin now draws only at the port's accesses, so
  the 44.8 mW left follows the workload's port duty.
* Register clock gates: 4.3 mW of the registers. 2,454 registers moved
  behind 36 new gates, and the 672 left ungated on ``clk`` draw 1.3 mW
  (Clock gates, Registers).
* Clock tree: 1.9 mW, since the clock nets behind the new gates switch only
  in the cycles that their enables select. The 152 gates draw 0.17 mW.
* Combinational cells: 0.2 mW, mostly in the fit, whose pipeline data no
  longer follow their inputs between events. The macro clocks now arrive
  one gate and one buffer later, so their inputs need more hold delay:
  6,253 hold buffers draw 0.51 mW, against 5,369 and 0.56 mW before. The
  4,553 SLVT cells leak 0.039 mW more than the same cells in LVT would.

The allowance (15.2 mW) and the register files' own leakage (2.4 mW) are
fixed by the macro and its model, and the clock pins' 44.8 mW by the
workload's accesses, so 62.5 mW of the 78.5 mW lies in the register files
whatever the logic does.

Release 1.3 runs the same workload at 1.6 GHz (41.2 us at the bench's
0.626 ns) and draws 85.2 mW, within the budget; every switching figure
scales by the clock ratio of 1.109 (*Power of release 1.3* run record):

===================================================== ======= ======= =======
Consumer, mW                                          1.2     1.3     Change
===================================================== ======= ======= =======
register-file clock pins, 38 of them                  44.8    49.6    +4.9
register-file allowance, 19 x 0.8 mW                  15.2    15.2    0
register-file leakage, other pins, output switching   2.6     2.6     0
registers                                             8.6     9.5     +0.9
clock tree and clock gates                            4.2     4.5     +0.3
combinational cells                                   3.1     3.8     +0.6
all                                                   78.5    85.2    +6.7
===================================================== ======= ======= =======

The combinational cells rise 0.3 mW beyond the ratio, with the logic mapped
and repaired for 625 ps: 6,607 hold buffers and 18.0% SLVT cells. The
workload's energy falls from 3,580.9 to 3,507.1 nJ, since the allowance and
leakage act for a shorter time.

``make power-report`` remakes these tables from a power run (``make
power-run``, the sign-off power check alone in ``build/signoff/power``) and
the port duty of the workload (``make port-duty``, which binds a counter
into each register-file wrapper; *Mineral-TPF verification*), and sets the
table by cause beside the summary of release 1.1.2's run
(``runs/power_1_1_2/summary.txt``). It fails when the run's instance table
does not add up to the run's own internal, switching, leakage and group
figures, and when a register file has no port count.

Six-lane derivative
-------------------

The six-lane derivative is the block built for the six-lane clustering
block, as level ``tpf6``. ``rtl/tpf6.sv`` is a wrapper without logic. It
instantiates ``tpf`` as ``u_tpf`` with ``LANES`` 6, ``CHAINS`` 13,
``UPPER_LANES`` 2 and ``REVISION`` 0x111. Its ports are the 12-lane block's
with six lanes and 13 scan chains, and its clocks, modes and port budgets
are those of release 1.3 (Clocks, resets and modes, and Timing budget). Its
register map is the 12-lane block's with a revision code for the
derivative (*Mineral-TPF interface*, Six-lane derivative).

It has six lane front ends with their six accumulator banks, three cell
buffers and the result table, 10 macros in all. The reduction adds six partial
sums for each cluster. Their totals need 22 and 34 bits (6 x 32 x 16383 <
2^22, and 6 x 32 x 2^25 < 2^33, signed), which the 23- and 35-bit datapath
holds. The sequencer, the divider, the fit, the output stage and the ring
are unchanged.

The two parameters changed nothing of the 12-lane block: built from the
tree of the derivative's release 1.0 (53d3801), its synthesized netlist,
floorplan, placement and final DEF were release 1.3's byte for byte (final
DEF sha256 1606ea2143188c27...), and its GDS equal in geometry, since the
file's headers carry the time of the run (Design review, D4).

``make LEVEL=tpf6`` builds the derivative in ``build/tpf6/``, beside the
12-lane build. Its flow settings, ``flow/settings_tpf6.tcl``, source the
12-lane ones and set the outline, the spares and the names below the
wrapper. Its sign-off configuration is ``signoff/tpf6.toml`` with the
limits in ``signoff/tpf6.limits.toml``.

Outline
~~~~~~~

The outline follows the rule of the 12-lane block (Floorplan): 1.6:1, a notch of
35% of the width by 40% of the height, and 56% starting utilization of
cells, scan growth, taps and macros over the L-shaped core, with a core
margin of 2.16 um, one macro step. ``flow/outline.py`` applies the rule to
the derivative's first synthesis (``make synth LEVEL=tpf6``). That netlist
has 32,159 cells, which are 32,149 standard cells of 5,093 um^2 and the 10
macros, and 9,239 registers. With 674 um^2 of growth to scan flops,
99 um^2 of taps and 2,341 um^2 of macros, it gives these figures:

===================== ==================== =================================
Figure                Value                Derivation
===================== ==================== =================================
Die                   171.936 x 107.460 um 1.600:1, 18,476.2 um^2
Notch                 60.156 x 42.930 um   35.0% x 39.9% of the die
Core margin           2.16 um              one macro step
L-shaped core         14,705 um^2          3,104 sites x 382 rows less the
                                           notch's 1,114 x 159
Starting utilization  55.8%                cells, scan growth, taps and
                                           macros over the core
===================== ==================== =================================

Before synthesis the size was estimated from the 12-lane block's placed
cells by unit: about 2,100 for each lane, 260 for each cell buffer, 7,000
for the reduction, of which about 60% scales with the lanes, 14,800 for the
fit and 3,700 for the rest. For six lanes this gave about 37,000 placed
cells and 29,000 synthesized, and an outline of about 166 x 104 um with a
58 x 42 um notch. The first synthesis came out 11% larger and would have
started that outline near 60%, outside the floorplan's one point, so the
outline was derived from the netlist instead (Design review, D3). The
planned size is twice the estimate, a ceiling of 74,000 placed cells.

The outline is frozen in ``flow/settings_tpf6.tcl`` for chip integration,
and the sign-off configuration carries its area as a goal
(``die_area_um2`` from 18,439 to 18,513, within 0.2%). With its 504 spare
cells the floorplan starts at 56.4%.

Pins and pin order
~~~~~~~~~~~~~~~~~~

The lane pins follow the six-lane clustering block's pin order. Lanes 0
and 1 run down the notch's vertical edge from its top, the marker sits at
the inner corner, and lanes 2 to 5 run right along the horizontal edge. The
two lanes of each cell buffer therefore lie in one group. Each lane's pins
are ``lane_valid[L]`` followed by ``lane_data[32L]`` to
``lane_data[32L+31]``. ``out_*`` is on the left edge, and ``clk``,
``rst_n``, ``ring_*`` and ``scan_*`` are on the bottom edge, on the layers
of the 12-lane block.

The notch's vertical edge is 0.40 H long and its horizontal edge 0.56 H,
so a split by length gives six lanes exactly 2.5 to 3.5, and a rounded
split would depend on the rounding function (Design review, D1). The split
is the constant ``UPPER_LANES`` instead, written once in the level's top
RTL (5 in ``rtl/tpf.sv``, 2 in ``rtl/tpf6.sv``). The RTL groups the
reduction by it, and the floorplan (``flow/floorplan.py --rtl``) and the
pin script read it from that file. ``make check-floorplan`` holds the
placed pins of every lane to its edge by that value, at both lane counts.
The pin order is handed off with the views (*Integration notes*, Six-lane
derivative).

Six-lane floorplan
~~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` lays the derivative out by the rules of the 12-lane
block (``build/tpf6/2_floorplan_plan.json`` and ``.tcl``), with one change. The
area under the notch is about 62 um tall, and two macro rows (56 um) would
leave no room there for the core margins, the halos and the port registers
of four lanes. One macro row therefore stands under the notch
(``notch_macro_rows`` 1 in the level's settings).

* The upper group, lanes 0 and 1, has bank 0, cell buffer 0 and bank 1 in
  one row at the core's top edge, in orientation MY. The row runs left from
  the notch's vertical edge, with bank 1 nearest it.
* The lower group, lanes 2 to 5, has bank 2, cell buffer 1, banks 3 and 4,
  cell buffer 2 and bank 5 in one row along the bottom edge, from x =
  16.5 um to the right edge. Their pins face the inner corner, so the
  macros left of it are in MY and those under the notch in R0.
* Each group's region is sized by its lane count, which leaves 1,956 um^2
  of free area for each lane in both groups.
* The result table stands at the left end of the bottom row, with the fit
  and the output stage toward the left edge. The root adder and the
  divider lie toward the inner corner.

The routed layout is pictured in ``runs/layout_tpf6.png``.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan is full, in 13 chains of at most 800 flops. Chains 0 to 11 are in
``clk`` and chain 12, the last, in ``ring_clk`` with its 193 flops. The
count follows from the flops. It is the number of 800-flop chains that the
flops on ``clk`` need, plus the ring chain, which gives 13 here (9,046 flops
on ``clk``) and 16 for ``tpf`` (11,714). On the first layout the chains on
``clk`` hold 753 to 755 flops. The clock gates of releases 1.2 and 1.3 are
kept, with their test enable on ``scan_en``.

The lattice rule of the 12-lane block (Spare cells) gives 38 clusters on
the new outline, from 11 by 8 lines at most 20 um apart. The plan holds 504
spares, 38 of each kind and 50 of the inverter, NAND2, AO22 and scan flop.
The 12 extra spares of each of these four kinds go to the 12 clusters
beside the most registers of the lanes, the sequencer, the fit and the
ring. Each spare has its own tie cell. The revision code's 24 tie cells
are kept as in the 12-lane block, below the wrapper as
``u_tpf.u_ring.u_revision.bit_cell[i]``. On the first layout
every register lies within 23.2 um of a spare of each kind (``make
check-spares``).

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

The reduction keeps its stages, and the sequencer, divider, fit and output
stage are unchanged, so the Event schedule holds as it stands.
The slot is 648 cycles and the event-time word leaves in cycle 600, 375.0 ns
after the marker cycle at 1.6 GHz. At that clock an 18-chip backend sends an
event every 720 cycles. The bench runs ``workload`` (100 full events at the
648-cycle spacing) and ``sustained`` (100 full events at 720 cycles), and
judges each against the spacing of its events. The sign-off figures come
from ``workload``.

Power budget
~~~~~~~~~~~~

The derivative's power was estimated from release 1.3's by cause (*Power
of release 1.3* run record), with 10 of the 19 register files and half the
lanes. The register files' figures scale with their count, and the logic
with the synthesized cells (32,149 against release 1.3's 43,256), which
gives about 48 mW:

=================================================== ======= =========
Consumer, mW                                        1.3     six lanes
=================================================== ======= =========
register-file clock pins                            49.6    25.8
of which banks (12 and 6)                           44.0    22.0
of which cell buffers (6 and 3)                     3.8     1.9
of which the result table                           1.9     1.9
register-file allowance, 0.8 mW each                15.2    8.0
register-file leakage, other pins, output switching 2.6     1.4
registers, clock tree and combinational cells       17.8    13.2
all                                                 85.2    48.4
=================================================== ======= =========

The budget is 55 mW on the workload at TT and 1.6 GHz, carried as the goal
``power_mw`` at most 55 in the derivative's sign-off configuration. SLVT
cells are held to at most 25%, and static IR drop to at most 3% per rail
with 0.8 mW for each macro. Signals route on M1 to M7, and the power grid
on M8 and M9 is that of the 12-lane block (Power grid).

Six-lane revision code
~~~~~~~~~~~~~~~~~~~~~~

The derivative reads 0x111. Bits 11:8 hold 1, which marks the six-lane
derivative, and bits 7:4 and 3:0 count its releases and metal-only changes
by the rule of the 12-lane block (Revision code). Its first all-layer
release, 1.0, read 0x101, release 1.0.2, its first metal-only change, read
0x102, and release 1.1, its second all-layer release, reads 0x111. No
12-lane release reads any of them, since those read 0 in bits 11:8.

A wrapper that set only ``LANES`` would have read release 1.3's 0x031
(Design review, D2), so ``tpf`` takes the code as a parameter and ``tpf6``
sets it. Each bit is drawn from a tie-cell pair as in the 12-lane block.
``make cases`` also builds the reference model for six lanes
(``TPF_LANES`` 6, ``TPF_REVISION`` 0x111), which writes the six-lane cases
and the code that the bench expects into ``tests/cases/tpf6/``.

Release 1.0
~~~~~~~~~~~

The derivative's first layout met every physical target at the first
attempt, so no floorplan, placement or constraint change followed it, and
it is the derivative's release 1.0 (*Six-lane derivative, release 1.0* run
record). Its sign-off run gave:

=========================== ====================================================
Figure                      Release 1.0
=========================== ====================================================
Setup slack at SS           +17.9 ps at 625.0 ps, in the fit
Hold slack at FF            +8.3 ps, at a scan input in the fit's histogram
Placed cells                40,131, of 74,000 planned
Scan shift at SS            setup +475.9 ps
Layout                      0 router violations, 0 DRC markers in the judged
                            rules on seven draws, 116 of the 198 windows, LVS
                            clean
Power on the workload at TT 46.7 mW, budget 55 mW
SLVT share                  15.2% of 39,123 cells, spares apart
Static IR drop              0.37% on VDD, 0.35% on VSS
Coverage and mutants        lines and branches 100%, mutants 76.7% and 85%
=========================== ====================================================

The mutant check at six lanes catches 23 of its 30 mutants against a bar
of 26 and stands open in the sign-off's list. Its seven survivors are
argued equivalent at the ports (*Surviving mutants* run record, Six-lane
derivative).

Release 1.0.2
~~~~~~~~~~~~~

Release 1.0.2 is release 1.0 changed in metal only. Its VDD strap piece at
the core's left edge, 0.060 um wide and the only feed of the rows beside
the result table, is widened to a whole strap, x 1.266 to 2.226 um (Power
grid, Strap pieces at the core's edge), and the revision code reads 0x102.
Cells, wires under M9 away from the revision ties, pins, pin order and
outline are release 1.0's. Five masks differ from 1.0: M2, V1, V2 and M3
for the revision ties, and M9 for the strap. The *Six-lane derivative,
release 1.0.2* run record gives its figures.

Release 1.1
~~~~~~~~~~~

Release 1.1 is the derivative built on all layers from the RTL of the
12-lane block's release 1.4, whose core holds the reset windows while the
ring is in reset (Release 1.4), and reads 0x111. The outline, the signal
pins and their order are release 1.0.2's: make builds release 1.0.2's
finished layout again from its commit (8921e40), which builds release
1.0's from 53d3801 on its way, and the sign-off configuration's
``[frozen]`` table holds the new layout to them. The grid step widens the
VDD strap piece at the core's left edge as 1.0.2's change order did
(Power grid, Strap pieces at the core's edge).
