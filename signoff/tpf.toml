include = "signoff/tpf.limits.toml"
design = "design.json"

# build folder, so that a trial layout can be judged with -D build=FOLDER
[vars]
build = "build"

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

# reset synchronizers, one per domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset is synchronized by two plain flops of that domain"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after a first placement"

[power]
workload = "test=workload"
