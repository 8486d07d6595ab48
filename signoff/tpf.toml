include = "signoff/tpf.limits.toml"
design = "design.json"

# build folder, so that a trial layout can be judged with -D build=FOLDER,
# and the finished layout of release 1.3, whose pins, pin order and
# outline this all-layer release keeps
[vars]
build = "build"
start = "$build/base/build/tpf/6_final.def"

[files]
synth = "$build/tpf/1_synth.v"
def = "$build/tpf/6_final.def"
gds = "$build/tpf/6_final.gds"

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
from = ["u_ring.window_request", "u_ring.window_acknowledge", "u_ring.counter_request", "u_ring.counter_acknowledge"]
reason = "free-running toggle handshakes between the ring and core clocks"

# data held while its request is in flight
[[crossing]]
scheme = "qualified"
from = ["u_ring.window_data", "u_ring.counter_snapshot"]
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

# all-layer release on release 1.3's outline and pins, whose layout make
# builds again from that release's commit
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline"]

# power of the sustained workload at TT, the limits' 0.8 mW per register
# file included (Mineral-TPF specification, Power)
[[goal]]
figure = "power_mw"
max = 95

# the core clock of the 1.6 GHz grade, 625.0 ps, a shorter period than the
# limits' longest (Mineral-TPF specification, Constraints)
[[goal]]
figure = "period_clk_ns"
max = 0.625

# Faults of the design review's findings, each breaking exactly the handling
# that its finding added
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

# R11: revision code bit taken from its spare tie cell
[[fault]]
patch = "tests/cases/faults/revision_code_bit.patch"
fails = "bench"

# The bench's expected revision code is the model's, from the case files:
# case files that expect 0x042 on this RTL, and no revision file at all
[[fault]]
patch = "tests/cases/faults/revision_case_042.patch"
fails = "bench"

[[fault]]
name = "revision_case_missing"
build = "rm tests/cases/revision.hex"
fails = "bench"

# The cases follow the core period: cases written for release 1.2's
# 694.4 ps differ from the model's at 625.0 ps, which the cases check sees
# (the bench's margins on ring timing let them pass)
[[fault]]
name = "cases_for_694_ps"
build = "make cases CASES_PERIOD=0.6944"
command = "make cases-check"
says = "differ from the model:"

# R10: snapshot hold-off after a core reset, and the snapshot register kept
# out of the reset; counter_reset's captures just after each core reset
# must read the counts from before it
[[fault]]
patch = "tests/cases/faults/review_r10_counter_holdoff.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/review_r10_snapshot_reset.patch"
fails = "bench"

# Register files' clock gates, each port's gate on the other port's enable
# or opened one edge late
# Read clock gated by the write enable
[[fault]]
patch = "tests/cases/faults/regfile_read_gate_write_enable.patch"
fails = "bench"

# Read enable registered before its gate
[[fault]]
patch = "tests/cases/faults/regfile_enable_late.patch"
fails = "bench"

# Write clock gated by the read enable
[[fault]]
patch = "tests/cases/faults/regfile_write_gate_read_enable.patch"
fails = "bench"

# Write enable registered before its gate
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
command = "make bench-probes"
says = "bench probes: +test=ring_reset FAILED"

[[fault]]
name = "reset_check_early_release"
patch = "tests/cases/faults/review_r38_ring_reset_windows.patch"
command = "make reset-check"
says = "FAIL reset_check: release order early"

# The output stage's pending flags kept out of the core reset
[[fault]]
name = "output_pending_unreset"
patch = "tests/cases/faults/output_pending_unreset.patch"
command = "make reset-check"
says = "FAIL reset_check: 1128 unknown control outputs"

# The banks' read clock gates open through a core reset
[[fault]]
name = "reset_bank_read_gate_open"
patch = "tests/cases/faults/bank_read_gate_open_in_reset.patch"
command = "make reset-check"
says = "37 cycles with a register-file gate open in reset"

# Two lane pins swap places along the notch edge
[[fault]]
name = "floorplan_lane_pins_swapped"
build = "python3 tests/cases/faults/damage.py lane-order build/tpf/6_final.def"
command = "make check-floorplan"
says = "first: lane pins in the clustering block's order"
release = true
needs = ["build/tpf/6_final.def", "build/tpf/2_floorplan.def"]

# One register file's read clock gate moved 20 um off its macro
[[fault]]
name = "floorplan_gate_off_macro"
build = "python3 tests/cases/faults/damage.py gate-far build/tpf/6_final.def"
command = "make check-floorplan"
says = "from its macro (gen_cell_buffer[0].u_cell_buffer.u_sram.u_read_gate.u_cell), at most 5.0 um"
release = true
needs = ["build/tpf/6_final.def", "build/tpf/2_floorplan.def"]

# Just enough LVT cells swapped for SLVT to pass the 25% limit by one cell
[[fault]]
name = "vt_slvt_over_limit"
build = "python3 tests/cases/faults/damage.py slvt build/tpf/6_final.def"
command = "make check-vt"
says = "FAIL vt_mix: SLVT 25.0%"
release = true
needs = ["build/tpf/6_final.def"]

# The out_valid port register clocked from the clock port, ahead of the tree
[[fault]]
name = "clock_port_register_on_root"
build = "python3 tests/cases/faults/damage.py clock-root build/tpf/6_final.def"
command = "make clock-report"
says = "FAIL clock_report: SS, port register arrival over 5% of the period"
release = true
needs = ["build/tpf/6_final.def", "build/tpf/6_final.spef"]

# One scan flop with its scan enable tied low (the first in the netlist;
# a clock gate's SE, which the scan flush does not reach, is passed over)
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/faults/damage.py scan-enable build/tpf/6_final.v"
command = "make scan-flush"
says = "scan flush: FAIL on 1 chains"
release = true
needs = ["build/tpf/6_final.v"]

# One net's wire and via onto one of its pins removed
[[fault]]
name = "layout_pin_cut_off"
build = "python3 tests/cases/faults/damage.py cut-pin build/tpf/5_eco.def"
command = "make check-layout"
says = "nets with a pin that the wiring misses 1"
release = true
needs = ["build/tpf/5_eco.def"]

# One flop's scan enable cut off the scan_en tree in the final layout
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/cases/faults/cut_scan_enable.py build/tpf/6_final.def"
command = "make check-scan-enable CHECKS_THREADS=2"
says = "FAIL scan_enable_check: pins with no arrival"
release = true
needs = ["build/tpf/6_final.def", "build/tpf/6_final.spef"]

# Faults of the hand-off view readers
# The abstract blocks the notch on M4, as the writer's bounding-box obstruction did
[[fault]]
name = "views_lef_notch_blocked"
build = "python3 tests/cases/faults/damage_views.py lef-notch build/tpf/views/tpf.lef"
command = "make check-lef"
says = "obstructions over the notch: 1"
release = true
needs = ["build/tpf/views/tpf.lef"]

# The abstract obstructs M9 over the L again, so that no chip strap can reach the block's
[[fault]]
name = "views_lef_supply_walled"
build = "python3 tests/cases/faults/damage_views.py lef-supply-walled build/tpf/views/tpf.lef"
command = "make check-lef"
says = "supply straps walled in from the outline by an obstruction of their layer: 252"
release = true
needs = ["build/tpf/views/tpf.lef"]

# The SS model loses the setup arc of lane_marker
[[fault]]
name = "views_liberty_setup_arc_dropped"
build = "python3 tests/cases/faults/damage_views.py liberty-arc build/tpf/views/tpf_ss.lib"
command = "make check-liberty-ss"
says = "397 bits with setup and hold against clk, 1 missing"
release = true
needs = ["build/tpf/views/tpf_ss.lib", "build/tpf/views/tpf.sdc"]

# The hand-off constraints source the sign-off installation's helper again
[[fault]]
name = "views_sdc_sources_signoff"
build = "python3 tests/cases/faults/damage_views.py sdc-source build/tpf/views/tpf.sdc"
command = "make check-sdc"
says = "commands that need a sourced file or an inner pin: 1"
release = true
needs = ["build/tpf/views/tpf.sdc", "build/tpf/views/tpf.v"]

# The parasitics lose the net of lane_data[0]
[[fault]]
name = "views_spef_port_net_dropped"
build = "python3 tests/cases/faults/damage_views.py spef-net build/tpf/views/tpf.spef"
command = "make check-netlist"
says = "loaded nets without parasitics: 1"
release = true
needs = ["build/tpf/views/tpf.v", "build/tpf/views/tpf.spef", "build/tpf/views/tpf.sdc"]

# The netlist loses one register-file macro
[[fault]]
name = "views_netlist_macro_dropped"
build = "python3 tests/cases/faults/damage_views.py netlist-macro build/tpf/views/tpf.v"
command = "make check-netlist"
says = "fakeregfile_64x64 macros: 18, expected 19"
release = true
needs = ["build/tpf/views/tpf.v", "build/tpf/views/tpf.spef", "build/tpf/views/tpf.sdc"]

# Two pins of the left edge swap places in the pin order
[[fault]]
name = "views_pin_order_swapped"
build = "python3 tests/cases/faults/damage_views.py pin-order build/tpf/views/pin_order.csv"
command = "make check-pin-order"
says = "first difference at place 2"
release = true
needs = ["build/tpf/views/tpf.lef", "build/tpf/views/pin_order.csv"]

# One spare cell's input taken off its tie net
[[fault]]
name = "spare_input_untied"
build = "python3 tests/cases/faults/damage.py spare-untie build/tpf/6_final.def"
command = "make check-spares"
says = "spare inputs off a tie net: 1"
release = true
needs = ["build/tpf/6_final.def", "build/tpf/1_synth.v"]

# The change-order tooling refuses a register that changes its clock
[[fault]]
name = "eco_clock_domain_change"
patch = "tests/eco/clock_domain.patch"
command = "make eco-patch BUILD=build/eco-fault ECO_BASE=build ECO_NETLIST=build/eco-fault/tpf/1_synth.v ECO_MODE=all"
says = "changes its clock, a clock-domain change that the change order cannot follow"
release = true
needs = ["build/tpf/6_final.def", "build/tpf/6_final.odb", "build/tpf/6_final.spef"]

# The change-order tooling refuses a metal-only change of this layout that
# leaves the revision code as it was
[[fault]]
name = "eco_revision_not_stepped"
patch = "tests/eco/revision_unchanged.patch"
command = "make eco-patch BUILD=build/eco-fault ECO_BASE=build ECO_NETLIST=build/eco-fault/tpf/1_synth.v ECO_MODE=metal"
says = "the revision code goes from 0x041 to 0x041"
release = true
needs = ["build/tpf/6_final.def", "build/tpf/6_final.odb", "build/tpf/6_final.spef"]
