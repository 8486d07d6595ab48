Mineral-TPF interface
=====================

This document gives what you see at the ports of ``tpf`` and in its ring
registers, fully enough to write a testbench from. Cycle numbers count rising
edges of ``clk``. A signal "in cycle n" is driven after edge n and sampled by
the block at edge n+1. The C reference model (``model/``) follows this
document and defines every result bit.

Parameters
----------

=============== ======= ===================================================
Parameter       Value   Meaning
=============== ======= ===================================================
``LANES``       12      lanes, even, accepted range 6 to 12
``CHAINS``      16      scan chains, each at most 800 flops
``UPPER_LANES`` 5       lanes whose pins lie on the notch's vertical edge
``REVISION``    0x041   revision code that a ring capture reads (Registers)
=============== ======= ===================================================

The six-lane derivative ``tpf6`` sets other values (Six-lane derivative).

Ports
-----

=================== ===== ============= ========== ==========================================
Port                Dir   Width         Clock      Use
=================== ===== ============= ========== ==========================================
``clk``             in    1                        core clock, 1.0 to 1.6 GHz (1,000 to 625.0 ps)
``rst_n``           in    1             async      core reset, active low
``lane_valid``      in    LANES         clk        one bit per lane
``lane_data``       in    32 x LANES    clk        lane words, lane 0 in bits 31:0
``lane_marker``     in    1             clk        slot 0 of an event
``out_valid``       out   1             clk        output word valid
``out_data``        out   64            clk        cluster word or event-time word
``out_last``        out   1             clk        marks the event-time word
``ring_clk``        in    1                        register ring clock, 200 MHz
``ring_rst_n``      in    1             async      ring reset, active low
``ring_in_data``    in    8             ring_clk   ring data from the previous node
``ring_in_shift``   in    1             ring_clk   shift the ring segment by one byte
``ring_in_capture`` in    1             ring_clk   load counters and windows into the segment
``ring_in_update``  in    1             ring_clk   copy the segment's window bytes to the windows
``ring_out_data``   out   8             ring_clk   ring data to the next node
``scan_en``         in    1                        scan shift enable
``scan_in``         in    CHAINS                   scan chain inputs
``scan_out``        out   CHAINS                   scan chain outputs
=================== ===== ============= ========== ==========================================

Every output is driven directly by a register. In functional mode ``scan_en``
is low.

Lane word
---------

======= ========= ==================================================
Bits    Field     Meaning
======= ========= ==================================================
31:26   cluster   cluster index, 0 to 63
25:12   energy    unsigned, 0.25 GeV per count
11:0    time      two's complement, 10 ps per count
======= ========= ==================================================

Events and slots
----------------

An event starts with ``lane_marker`` high in one cycle, its slot 0. Slots 0 to
31 are that cycle and the 31 cycles after it. A lane word with its
``lane_valid`` bit high in slot s of an accepted event is cell s of that lane.
A lane may leave any slot without a cell. A cell with zero energy changes no
sum.

A marker in cycle t is accepted when both of these hold:

* t is at least 648 cycles after the last accepted marker;
* t is at least 648 cycles after cycle R + 2, where R is the first cycle of
  the last core reset in which ``rst_n`` is high.

Every other marker is dropped and counted in the drop counter, which stops
at 0xFFFF (see Registers). A dropped marker inside the slots of an accepted
event changes nothing else, so the words in slots 0 to 31 of the accepted
event are still its cells. Valid lane words outside the slots of an accepted
event are ignored.

An accepted event uses the windows that the core holds in the cycle after
its marker cycle.

Computation
-----------

For each cluster c, a pass sums over the included cells of all lanes the
weight W (the energy e) and the weighted time T (e times t). The pass mean is
T / W rounded to nearest with ties away from zero, saturated to -2048 and
2047. A cluster with W = 0 keeps the mean it had before the pass.

======= ============================================= ==========================
Pass    Cell included when                            Result
======= ============================================= ==========================
1       always                                        mean1, pass-1 energy E = W
2       abs(t - mean1) <= window2                     mean2
3       abs(t - mean2) <= window3                     mean3, the final mean
======= ============================================= ==========================

The difference t - mean is formed exactly (13 bits). The windows are 12-bit
unsigned values.

A cluster with E = 0 is empty. It takes no part in the fit or the output, and
the mean it keeps is never seen at the ports.

Event fit
---------

Each cluster with E > 0 adds E to the histogram bin b = (mean3 + 2048) >> 6,
a value from 0 to 63. For k from 0 to 61, S(k) is the sum of bins k, k+1 and
k+2. The fit selects the smallest k with the largest S(k), and E_sel = S(k).
The event time is the sum of E times mean3 over the clusters with E > 0 whose
bin lies in k to k+2, divided by E_sel, rounded to nearest with ties away from
zero and saturated to 12 bits. An event with E_sel = 0 (no cell with energy)
has an event time of 0, and its word shows E_sel = 0.

Output
------

For each accepted event the block sends, in cluster order, one cluster word
for each cluster with E > 0 and abs(mean3 - event time) <= output window,
then the event-time word. The words are in consecutive cycles with
``out_valid`` high, and ``out_last`` is high with the event-time word only.
The event-time word is in cycle t + 600, where t is the event's marker cycle.
The words of one event therefore occupy cycles t + 600 - n to t + 600, where
n is the number of cluster words. At other times ``out_valid`` and
``out_last`` are low and ``out_data`` is zero.

Cluster word:

======= ========= ==================================================
Bits    Field     Meaning
======= ========= ==================================================
5:0     cluster   cluster index
17:6    mean      final mean (mean3), two's complement
40:18   energy    pass-1 energy E, unsigned
63:41             zero
======= ========= ==================================================

Event-time word:

======= ========= ==================================================
Bits    Field     Meaning
======= ========= ==================================================
11:0    time      event time, two's complement
34:12   energy    E_sel, the energy of the three selected bins
40:35   bin       k, the lowest selected bin
47:41   count     number of cluster words sent for this event, 0 to 64
63:48   event     event counter after this event was accepted
======= ========= ==================================================

Register ring
-------------

The ring segment is ten bytes wide. At a rising edge of ``ring_clk``:

* with ``ring_in_capture`` high, the segment loads the windows, the
  revision code and the counter snapshot (table below);
* otherwise, with ``ring_in_shift`` high, byte 0 loads ``ring_in_data`` and
  byte i loads byte i-1;
* with ``ring_in_update`` high, the windows load bytes 0 to 5 as they were
  before the edge, so an update in the same edge as a capture or a shift
  takes the old segment.

``ring_clk`` may stop outside a ring reset. The rules counted in
``ring_clk`` cycles then wait for its edges, and until they have passed,
an event may use the windows from before or the new ones.

``ring_out_data`` is byte 9. Ten shifts therefore pass a full segment to the
next node while the segment fills with the bytes shifted in.

====== ================================ ================================
Byte   Content at capture               Taken at update
====== ================================ ================================
0      window2 bits 7:0                 window2 bits 7:0
1      window2 bits 11:8 in bits 3:0,   window2 bits 11:8 from bits 3:0
       revision bits 3:0 in bits 7:4
2      window3 bits 7:0                 window3 bits 7:0
3      window3 bits 11:8 in bits 3:0,   window3 bits 11:8 from bits 3:0
       revision bits 7:4 in bits 7:4
4      output window bits 7:0           output window bits 7:0
5      output window bits 11:8 in bits  output window bits 11:8 from
       3:0, revision bits 11:8 in bits  bits 3:0
       7:4
6      event counter bits 7:0           not used
7      event counter bits 15:8          not used
8      drop counter bits 7:0            not used
9      drop counter bits 15:8           not used
====== ================================ ================================

Bits 7:4 of bytes 1, 3 and 5 carry the read-only revision code after a
capture and are ignored at update.

Registers
---------

=============== ===== ======== ======= ==========================================
Register        Width Domain   Reset   Meaning
=============== ===== ======== ======= ==========================================
window2         12    ring     300     pass-2 clip window, 10 ps per count
window3         12    ring     150     pass-3 clip window
output window   12    ring     200     output window around the event time
event counter   16    core     0       accepted markers since core reset, wraps
drop counter    16    core     0       dropped markers since core reset, holds
                                       at 0xFFFF until a core reset
revision        12    ring     fixed   read-only release code, with the major
                                       release number less one in bits 11:8,
                                       the minor release number in bits 7:4
                                       and the metal revision in bits 3:0
=============== ===== ======== ======= ==========================================

The event counter wraps from 0xFFFF to 0, so that the event field of the
event-time word goes on numbering events. The drop counter does not wrap:
it stops at 0xFFFF and holds there, while the event counter goes on
counting, until a core reset clears both. A burst of dropped markers
between two ring reads (a marker in every cycle drops 65,535 markers in
about 46 us) therefore never reads as a few drops, and a reading of 0xFFFF
means 65,535 drops or more since the last core reset, except for a capture
just after a core reset, which can still give the counts from before it
(see below). Release 1.1 itself (code 0x011) wraps its drop counter at
65,536.

The revision code tells you which build of the block a chip carries. The
metal revision is 1 for each all-layer release and goes up by one with each
metal-only change. Release 1.1 reads 0x011, release 1.1.2 0x012, release
1.2 0x021 and release 1.3 0x031. This release, 1.4, built on all layers,
reads 0x041; its first metal-only change would read 0x042. Release 1.0 has
no code and reads 0. The six-lane derivative reads 0x111 (Six-lane
derivative).

A marker in cycle t is counted from cycle t + 2.

The windows reach the core by a free-running handshake that repeats while
both domains run. An accepted event uses the windows that an update set if
its marker is at least 16 ``ring_clk`` cycles after that update's edge.

The counters reach the ring by a second free-running handshake. A capture
gives counts that the core held in some cycle within the 16 ``ring_clk``
cycles before the capture edge. After a core reset the core withholds its
counts for 64 cycles, so for up to 64 core cycles and 16 ``ring_clk`` cycles
after the reset ends a capture can still give the counts from before the
reset. After the first reset from power-up there are no counts from before
it, so a capture in that time gives undefined counts.

Resets
------

Each reset is asynchronous at its port and is synchronized inside its domain,
so it acts within three cycles of that domain's clock. Both clocks must run
during a reset, which lasts at least four cycles of its clock. A transfer in
the cycle in which a reset input falls, or in the next cycle, may still
act.

A core reset alone clears the lane pipelines, the sequencer, the histogram
and both counters, drops any event in flight and sweeps the accumulator
banks to zero. Output words of a dropped event stop within three cycles of
``rst_n`` falling and are not sent later. The windows are reloaded from the
ring. Markers in cycles R to R + 1 are ignored, and markers in cycles R + 2
to R + 649 are dropped and counted.

A ring reset alone returns the windows to their reset values and clears the
segment. If R' is the first ``ring_clk`` cycle in which ``ring_rst_n`` is
high, ring strobes in cycles R' and R' + 1 are ignored and act from R' + 2,
as for the core reset. ``ring_rst_n`` is also synchronized to ``clk``: the
core takes the reset windows within three core cycles of ``ring_rst_n``
falling and holds them while the ring is in reset. An accepted event whose
marker comes three or more core cycles after ``ring_rst_n`` falls therefore
uses the reset windows, and so does every later one until an update after
the ring reset sets others. This holds from power-up too, whichever reset
is released first and whatever state the ring side powers up in, so an
event never uses windows that the ring has not held. The core's events and
counters are not otherwise disturbed: an event accepted before the ring
reset keeps the windows that the core held after its marker.

No port accepts a transfer while its domain is in reset: lane words and
markers are ignored and not counted, and ring strobes have no effect.
``ring_out_data`` is zero during a ring reset.

Requests that meet
------------------

============================================ =====================================================
Case                                         Outcome
============================================ =====================================================
Two cells of one cluster in consecutive      Both are added. The lane forwards the newer of its
cycles on one lane                           two previous sums, so the result is exact.
Cells of one cluster on several lanes in     Each lane keeps its own partial sums, which the
one cycle                                    reduction adds.
A marker during an accepted event            Dropped and counted. The accepted event keeps its
                                             slots.
A marker in the first cycle after a core     Ignored in cycles R and R + 1, dropped and counted
reset                                        from R + 2, accepted from R + 650.
A marker in the first cycle after a ring     Accepted under the usual rule. The event uses the
reset                                        windows that the core held after its marker.
A ring capture while a counter transfer is   The capture takes the last completed snapshot.
in flight
A ring update while a window transfer is in  The transfer in flight carries the old windows and
flight                                       the next one the new windows (within 16 ring_clk
                                             cycles).
A ring capture, shift and update at one      The capture wins over the shift and loads the
edge                                         windows from before the edge, and the update
                                             takes the segment from before the edge.
A read and a write of one macro address at   The macro gives no defined read data. The design
one edge                                     never uses such a read.
============================================ =====================================================

Scan
----

With ``scan_en`` high, each chain shifts from ``scan_in[i]`` to
``scan_out[i]`` on the rising edge of its clock. Chains 0 to 14 are in the
``clk`` domain and chain 15 in the ``ring_clk`` domain. Both clocks run at
100 MHz in shift mode. A chain holds at most 800 flops. Every clock gate is
open while ``scan_en`` is high.

Shift timing is given at the pins. Each time counts from the rising edge of
the chain's own clock at its port, which has a period of 10 ns and is high
for the first 5 ns of it.

=================== ============ ==========================================
Pin                 Time (ns)    Event
=================== ============ ==========================================
``scan_in[i]``      4.5 to 5.5   the tester drives the next bit
``scan_out[i]``     8.5 to 9.5   the tester samples the bit shifted out at
                                 this edge
=================== ============ ==========================================

The block takes ``scan_in[i]`` at the next rising edge, so the bit is
stable for 4.5 ns on either side of that edge. ``scan_out[i]`` changes only
after a rising edge and is valid over the whole sampling window at every
corner. The two clocks need no fixed relation to each other while they
shift.

Six-lane derivative
-------------------

The six-lane derivative ``tpf6`` is ``tpf`` with six lanes behind a wrapper
without logic. This document holds for it with these parameters:

=============== ======= ===================================================
Parameter       Value   Meaning
=============== ======= ===================================================
``LANES``       6       lanes
``CHAINS``      13      scan chains, each at most 800 flops
``UPPER_LANES`` 2       lanes 0 and 1 on the notch's vertical edge
``REVISION``    0x111   revision code that a ring capture reads
=============== ======= ===================================================

Its ports are those of the Ports table, with these widths:

=================== ===== ====== ========== ==========================================
Port                Dir   Width  Clock      Use
=================== ===== ====== ========== ==========================================
``lane_valid``      in    6      clk        one bit per lane
``lane_data``       in    192    clk        lane words, lane 0 in bits 31:0
``scan_in``         in    13                scan chain inputs
``scan_out``        out   13                scan chain outputs
=================== ===== ====== ========== ==========================================

Chains 0 to 11 are in the ``clk`` domain and chain 12 in the ``ring_clk``
domain, with the shift timing of section Scan. The clocks, events, results,
output and register ring are as above, and so is the latency of 600 cycles.

The register map is the 12-lane block's. A ring capture reads the revision
code 0x111, in which bits 11:8 hold 1 for the six-lane derivative and bits
7:4 and 3:0 count its releases and metal-only changes (release 1.1, built
on all layers). Its first metal-only change would read 0x112.

The lane pins lie on the notch's two inner edges in the six-lane
clustering block's pin order: lanes 0 and 1 from the top of the vertical
edge down, ``lane_marker`` at the inner corner, and lanes 2 to 5 to the
right along the horizontal edge. Each lane's pins are ``lane_valid[L]``
followed by ``lane_data[32L]`` to ``lane_data[32L+31]``. The output stream
is on the left edge, and the clocks, resets, ring and scan pins are on the
bottom edge (*Integration notes*, Six-lane derivative).
