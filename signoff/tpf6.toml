include = "signoff/tpf6.limits.toml"
design = "designs/tpf6.json"

# build folder, so that a trial layout can be judged with -D build=FOLDER,
# and the finished layout of release 1.0.2, whose pins, pin order and
# outline this all-layer release keeps
[vars]
build = "build"
start = "$build/base-tpf6/build/tpf6/6_final.def"

[files]
synth = "$build/tpf6/1_synth.v"
def = "$build/tpf6/6_final.def"
gds = "$build/tpf6/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# reset synchronizers: rst_n in clk, ring_rst_n in both domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is synchronized by two plain flops of each domain that it reaches: rst_n in clk, ring_rst_n in ring_clk and in clk"

# window and counter handshakes: toggles through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_tpf.u_ring.window_request", "u_tpf.u_ring.window_acknowledge", "u_tpf.u_ring.counter_request", "u_tpf.u_ring.counter_acknowledge"]
reason = "free-running toggle handshakes between the ring and core clocks"

# data held while its request is in flight
[[crossing]]
scheme = "qualified"
from = ["u_tpf.u_ring.window_data", "u_tpf.u_ring.counter_snapshot"]
reason = "held stable from before the request toggles until the acknowledge returns, and captured only by an enable that follows from the synchronized request"

# tester's shift timing at the scan pins (Mineral-TPF interface, scan), here
# from the mean clock arrival: the pin figures less up to 0.5 ns of insertion
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.5, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [1.0, 1.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after a first placement"

[power]
workload = "test=workload"

# all-layer release that keeps release 1.0.2's pins, pin order and outline;
# make builds that layout again from its commit
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline"]

# power of the sustained workload at TT, the limits' 0.8 mW per register
# file included (Mineral-TPF specification, Six-lane derivative)
[[goal]]
figure = "power_mw"
max = 55

# the core clock of the 1.6 GHz grade, 625.0 ps, a shorter period than the
# limits' longest (Mineral-TPF specification, Constraints)
[[goal]]
figure = "period_clk_ns"
max = 0.625

# outline derived from the derivative's first synthesis at 56% starting
# utilization, 171.936 x 107.460 um (Mineral-TPF specification, Six-lane
# derivative), held within 0.2%
[[goal]]
figure = "die_area_um2"
min = 18439
max = 18513

# Faults of the design review's findings, each breaking exactly the handling
# that its finding added; the RTL is the 12-lane block's
# R1: window test and count from the final-mean array
[[fault]]
patch = "tests/cases/faults/review_r1_empty_clusters.patch"
fails = "bench"

# R2: 648-cycle spacing counted from the end of a core reset
[[fault]]
patch = "tests/cases/faults/review_r2_reset_spacing.patch"
fails = "bench"

# R3: free-running window handshake
[[fault]]
patch = "tests/cases/faults/review_r3_update_toggle.patch"
fails = "bench"

# R4: words taken only in slots 0 to 31
[[fault]]
patch = "tests/cases/faults/review_r4_slot_limit.patch"
fails = "bench"

# R5: forward by distance, valid bits cleared at each pass start
[[fault]]
patch = "tests/cases/faults/review_r5_forward_on_cells.patch"
fails = "bench"

# R8: mean from the cell two ahead on a colliding read
[[fault]]
patch = "tests/cases/faults/review_r8_colliding_read.patch"
fails = "bench"

# R9: event time 0 for an event without energy
[[fault]]
patch = "tests/cases/faults/review_r9_empty_event.patch"
fails = "bench"

# R10: snapshot hold-off after a core reset, and the snapshot register kept
# out of the reset
[[fault]]
patch = "tests/cases/faults/review_r10_counter_holdoff.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/review_r10_snapshot_reset.patch"
fails = "bench"

# D2: the derivative's revision code from its wrapper's parameter; bit 0
# taken from its spare tie cell reads 0x110
[[fault]]
patch = "tests/cases/faults/tpf6_revision_code_bit.patch"
fails = "bench"

# The bench's expected revision code is the model's, from the derivative's
# case files: case files that expect 0x112 or release 1.0.2's 0x102 on
# this RTL, and no revision file at all
[[fault]]
patch = "tests/cases/faults/tpf6_revision_case_112.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tpf6_revision_case_102.patch"
fails = "bench"

[[fault]]
name = "revision_case_missing"
build = "rm tests/cases/tpf6/revision.hex"
fails = "bench"

# The cases follow the core period: cases written for 694.4 ps differ from
# the model's at 625.0 ps
[[fault]]
name = "cases_for_694_ps"
build = "make cases CASES_PERIOD=0.6944"
command = "make cases-check"
says = "differ from the model:"

# Register files' clock gates, each port's gate on the other port's enable
# or opened one edge late
[[fault]]
patch = "tests/cases/faults/regfile_read_gate_write_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/regfile_enable_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/regfile_write_gate_read_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/regfile_write_enable_late.patch"
fails = "bench"

# R38: the ring reset, synchronized to clk, holds the core's windows at
# their reset values; without it an event in a long ring reset runs under
# the windows programmed before it (ring_reset)
[[fault]]
patch = "tests/cases/faults/review_r38_ring_reset_windows.patch"
fails = "bench"

# Faults of the project's own checks
# The same fault from power-up: the probes start the ring side from
# unwritten windows, and the four-state reset check releases the core
# reset before the ring reset has acted
[[fault]]
name = "probes_power_up_windows"
patch = "tests/cases/faults/review_r38_ring_reset_windows.patch"
command = "make bench-probes LEVEL=tpf6"
says = "bench probes: +test=ring_reset FAILED"

[[fault]]
name = "reset_check_early_release"
patch = "tests/cases/faults/review_r38_ring_reset_windows.patch"
command = "make reset-check LEVEL=tpf6"
says = "FAIL reset_check: release order early"

# The output stage's pending flags kept out of the core reset
[[fault]]
name = "output_pending_unreset"
patch = "tests/cases/faults/output_pending_unreset.patch"
command = "make reset-check LEVEL=tpf6"
says = "FAIL reset_check: 1128 unknown control outputs"

# The banks' read clock gates open through a core reset
[[fault]]
name = "reset_bank_read_gate_open"
patch = "tests/cases/faults/bank_read_gate_open_in_reset.patch"
command = "make reset-check LEVEL=tpf6"
says = "37 cycles with a register-file gate open in reset"

# Two lane pins swap places along the notch edge
[[fault]]
name = "floorplan_lane_pins_swapped"
build = "python3 tests/cases/faults/damage.py lane-order build/tpf6/6_final.def"
command = "make check-floorplan LEVEL=tpf6"
says = "first: lane pins in the clustering block's order"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/2_floorplan.def"]

# Lane 2 moved onto the notch's vertical edge, a 3/3 split against the
# top RTL's UPPER_LANES of 2
[[fault]]
name = "floorplan_lane_split"
build = "python3 tests/cases/faults/damage.py lane-split build/tpf6/6_final.def"
command = "make check-floorplan LEVEL=tpf6"
says = "first: lane split UPPER_LANES 2 of tpf6.sv: lanes 0 to 1 and lane_marker down the notch's vertical edge, 2 to 5 along its horizontal edge, 1 elsewhere lane 2 (notch_vertical)"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/2_floorplan.def"]

# One register file's read clock gate moved 20 um off its macro
[[fault]]
name = "floorplan_gate_off_macro"
build = "python3 tests/cases/faults/damage.py gate-far build/tpf6/6_final.def"
command = "make check-floorplan LEVEL=tpf6"
says = "from its macro (u_tpf.gen_cell_buffer[0].u_cell_buffer.u_sram.u_read_gate.u_cell), at most 5.0 um"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/2_floorplan.def"]

# Just enough LVT cells swapped for SLVT to pass the 25% limit by one cell
[[fault]]
name = "vt_slvt_over_limit"
build = "python3 tests/cases/faults/damage.py slvt build/tpf6/6_final.def"
command = "make check-vt LEVEL=tpf6"
says = "FAIL vt_mix: SLVT 25.0%"
release = true
needs = ["build/tpf6/6_final.def"]

# The out_valid port register clocked from the clock port, ahead of the tree
[[fault]]
name = "clock_port_register_on_root"
build = "python3 tests/cases/faults/damage.py clock-root build/tpf6/6_final.def"
command = "make clock-report LEVEL=tpf6"
says = "FAIL clock_report: SS, port register arrival over 5% of the period"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/6_final.spef"]

# One scan flop with its scan enable tied low (the first in the netlist;
# a clock gate's SE, which the scan flush does not reach, and the spare
# flops are passed over)
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/faults/damage.py scan-enable build/tpf6/6_final.v"
command = "make scan-flush LEVEL=tpf6"
says = "scan flush: FAIL on 1 chains"
release = true
needs = ["build/tpf6/6_final.v"]

# One net's wire and via onto one of its pins removed
[[fault]]
name = "layout_pin_cut_off"
build = "python3 tests/cases/faults/damage.py cut-pin build/tpf6/5_eco.def"
command = "make check-layout LEVEL=tpf6"
says = "nets with a pin that the wiring misses 1"
release = true
needs = ["build/tpf6/5_eco.def"]

# One flop's scan enable cut off the scan_en tree in the final layout
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/cases/faults/cut_scan_enable.py build/tpf6/6_final.def"
command = "make check-scan-enable LEVEL=tpf6 CHECKS_THREADS=2"
says = "FAIL scan_enable_check: pins with no arrival"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/6_final.spef"]

# Faults of the hand-off view readers
# The abstract blocks the notch on M4, as the writer's bounding-box obstruction did
[[fault]]
name = "views_lef_notch_blocked"
build = "python3 tests/cases/faults/damage_views.py lef-notch build/tpf6/views/tpf6.lef"
command = "make check-lef LEVEL=tpf6"
says = "obstructions over the notch: 1"
release = true
needs = ["build/tpf6/views/tpf6.lef"]

# The abstract obstructs M9 over the L again, so that no chip strap can reach the block's
[[fault]]
name = "views_lef_supply_walled"
build = "python3 tests/cases/faults/damage_views.py lef-supply-walled build/tpf6/views/tpf6.lef"
command = "make check-lef LEVEL=tpf6"
says = "supply straps walled in from the outline by an obstruction of their layer: 208"
release = true
needs = ["build/tpf6/views/tpf6.lef"]

# Release 1.0's abstract, whose VDD pin shape of 0.060 um no chip strap can
# take (design review, I4)
[[fault]]
name = "views_lef_supply_narrow"
build = "cp tests/integration/tpf6_1_0.lef build/tpf6/views/tpf6.lef"
command = "make check-lef LEVEL=tpf6"
says = "supply pin shapes narrower than 0.960 um: 1 of 104 VDD (M9 2.166 2.151 2.226 31.090)"
release = true
needs = ["build/tpf6/views/tpf6.lef"]

# The widened VDD strap cut back to release 1.0's 0.060 um piece, the only
# feed of the rows beside the result table
[[fault]]
name = "supply_fed_by_narrow_piece"
build = "python3 tests/cases/faults/damage.py strap-narrowed build/tpf6/6_final.def"
command = "make check-supply LEVEL=tpf6"
says = "VDD fed only through shapes that no chip strap can take"
release = true
needs = ["build/tpf6/6_final.def"]

# The SS model loses the setup arc of lane_marker
[[fault]]
name = "views_liberty_setup_arc_dropped"
build = "python3 tests/cases/faults/damage_views.py liberty-arc build/tpf6/views/tpf6_ss.lib"
command = "make check-liberty-ss LEVEL=tpf6"
says = "199 bits with setup and hold against clk, 1 missing"
release = true
needs = ["build/tpf6/views/tpf6_ss.lib", "build/tpf6/views/tpf6.sdc"]

# The hand-off constraints source the sign-off installation's helper again
[[fault]]
name = "views_sdc_sources_signoff"
build = "python3 tests/cases/faults/damage_views.py sdc-source build/tpf6/views/tpf6.sdc"
command = "make check-sdc LEVEL=tpf6"
says = "commands that need a sourced file or an inner pin: 1"
release = true
needs = ["build/tpf6/views/tpf6.sdc", "build/tpf6/views/tpf6.v"]

# The parasitics lose the net of lane_data[0]
[[fault]]
name = "views_spef_port_net_dropped"
build = "python3 tests/cases/faults/damage_views.py spef-net build/tpf6/views/tpf6.spef"
command = "make check-netlist LEVEL=tpf6"
says = "loaded nets without parasitics: 1"
release = true
needs = ["build/tpf6/views/tpf6.v", "build/tpf6/views/tpf6.spef", "build/tpf6/views/tpf6.sdc"]

# The netlist loses one register-file macro
[[fault]]
name = "views_netlist_macro_dropped"
build = "python3 tests/cases/faults/damage_views.py netlist-macro build/tpf6/views/tpf6.v"
command = "make check-netlist LEVEL=tpf6"
says = "fakeregfile_64x64 macros: 9, expected 10"
release = true
needs = ["build/tpf6/views/tpf6.v", "build/tpf6/views/tpf6.spef", "build/tpf6/views/tpf6.sdc"]

# Two pins of the left edge swap places in the pin order
[[fault]]
name = "views_pin_order_swapped"
build = "python3 tests/cases/faults/damage_views.py pin-order build/tpf6/views/pin_order.csv"
command = "make check-pin-order LEVEL=tpf6"
says = "first difference at place 2"
release = true
needs = ["build/tpf6/views/tpf6.lef", "build/tpf6/views/pin_order.csv"]

# One spare cell's input taken off its tie net
[[fault]]
name = "spare_input_untied"
build = "python3 tests/cases/faults/damage.py spare-untie build/tpf6/6_final.def"
command = "make check-spares LEVEL=tpf6"
says = "spare inputs off a tie net: 1"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/1_synth.v"]

# The change-order tooling refuses a register that changes its clock
[[fault]]
name = "eco_clock_domain_change"
patch = "tests/eco/clock_domain.patch"
command = "make eco-patch LEVEL=tpf6 BUILD=build/eco-fault ECO_BASE=build ECO_NETLIST=build/eco-fault/tpf6/1_synth.v ECO_MODE=all"
says = "changes its clock, a clock-domain change that the change order cannot follow"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/6_final.odb", "build/tpf6/6_final.spef"]

# The change-order tooling refuses a metal-only change of this layout that
# leaves the revision code as it was
[[fault]]
name = "eco_revision_not_stepped"
patch = "tests/eco/revision_unchanged.patch"
command = "make eco-patch LEVEL=tpf6 BUILD=build/eco-fault ECO_BASE=build ECO_NETLIST=build/eco-fault/tpf6/1_synth.v ECO_MODE=metal"
says = "the revision code goes from 0x111 to 0x111"
release = true
needs = ["build/tpf6/6_final.def", "build/tpf6/6_final.odb", "build/tpf6/6_final.spef"]
