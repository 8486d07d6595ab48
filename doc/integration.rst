Integration notes
=================

This note is for you if you place ``tpf`` in a chip. The block is a hard
macro on ASAP7 with an L-shaped outline whose notch, at the top-right corner,
is left for the clustering block that feeds it. The ports and their behaviour
are specified in the interface document (*Mineral-TPF interface*).

Views
-----

``make finish`` builds the layout and ``make views`` the other hand-off
views from a clean checkout:

================================= ==================================================
File                              Use
================================= ==================================================
``build/tpf/6_final.gds``         layout, merged with the standard cells
``build/tpf/views/tpf.lef``       abstract with the L outline, pins and obstructions
``build/tpf/views/tpf_ss.lib``    timing model at SS, 0.63 V, 100 C
``build/tpf/views/tpf_ff.lib``    timing model at FF
``build/tpf/views/tpf.v``         final netlist
``build/tpf/views/tpf.spef``      extracted parasitics
``build/tpf/views/tpf.sdc``       the block's functional constraints
``build/tpf/views/pin_order.csv`` pin order on each edge
================================= ==================================================

The macro models of ``fakeregfile_64x64`` are typical only, so every figure
that involves them is an estimate with a 10% derate.

Pins
----

The lane pins and ``lane_marker`` lie on the two inner edges of the notch,
in the clustering block's pin order: lanes 0 to 4 from the top of the
vertical edge down to the inner corner, the marker at the corner, and lanes 5
to 11 to the right along the horizontal edge. Each lane's pins are
``lane_valid[L]`` followed by ``lane_data[32L]`` to ``lane_data[32L+31]``.
The output stream is on the left edge. Clocks, resets, ring and scan pins
are on the bottom edge. Signal pins are on M4 (left and right edges and the
notch's vertical edge) and M5 (top, bottom and the notch's horizontal edge),
and the supply pins ``VDD`` and ``VSS`` on M9.

The router treats the notch as an obstruction, so the pins on its two inner
edges stand 0.072 um back from the edge, the M4 and M5 spacing to wide
metal. The clustering block's wires must reach 0.072 um into the outline to
meet them. Every other pin ends on the die's edge.

Clocks and resets
-----------------

Drive ``clk`` at 1.44 GHz and ``ring_clk`` at 200 MHz, asynchronous to each
other. Both must run during a reset of either domain, which lasts at least
four cycles of its own clock. ``rst_n`` and ``ring_rst_n`` are asynchronous
and are synchronized inside. After a core reset the block accepts no marker
for 650 cycles.

Port timing
-----------

================== ========= ===============================================
Ports              Budget    Reference
================== ========= ===============================================
``lane_*``         245 ps    input delay from the mean clock arrival
``out_*``          345 ps    output delay to the mean clock arrival
``ring_in*``       2.25 ns   input delay in the 5 ns ring period
``ring_out*``      2.25 ns   output delay in the 5 ns ring period
================== ========= ===============================================

Port registers are clocked within 5% of the period of the mean arrival of
``clk`` at the block's registers. Every port is timed with a
``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.

Test
----

With ``scan_en`` high, 16 chains shift at 100 MHz on both clocks, chains 0 to
14 on ``clk`` and chain 15 on ``ring_clk``. Scan chains invert their data,
because the ASAP7 scan flop has only an inverted output.

Power
-----

The supply is fed from the M9 straps. The static IR drop limit of 3% per rail
is the block's own share. A chip-level grid adds its own drop on top.
