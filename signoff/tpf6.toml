include = "signoff/tpf6.limits.toml"
design = "designs/tpf6.json"

# build folder, so that a trial layout can be judged with -D build=FOLDER
[vars]
build = "build"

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

# reset synchronizers, one per domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset is synchronized by two plain flops of that domain"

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
# taken from its spare tie cell reads 0x100
[[fault]]
patch = "tests/cases/faults/tpf6_revision_code_bit.patch"
fails = "bench"

# The bench's expected revision code is the model's, from the derivative's
# case files: case files that expect 0x102 or 0x100 on this RTL, and no
# revision file at all
[[fault]]
patch = "tests/cases/faults/tpf6_revision_case_102.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tpf6_revision_case_100.patch"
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
