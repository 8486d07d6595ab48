# Mineral-TPF

Mineral-TPF is the timing-based pileup rejection filter of an endcap
calorimeter trigger processor. It takes the trigger cells of every 18th event
on 12 lanes, computes an energy-weighted mean time for each of 64 clusters in
three clipping passes, fits an event time from a histogram of cluster energy,
and sends the clusters that lie near it, one event per 648 cycles. The block
is hardened flat on ASAP7 at 1.44 GHz with 19 register-file macros, on an
L-shaped outline whose notch is left for the clustering block that feeds it.

![Routed layout](runs/layout.png)

## Targets and results

The block is signed off: the whole sign-off run (`signoff run
signoff/tpf.toml`) ended `SIGNOFF PASS tpf: 28 passed` on the layout built
from commit f488319 (flow files as of 7f9e66e, RTL frozen at e51c5d0), and
the project's own checks passed on the same layout. The RTL is frozen at
commit e51c5d0: a later change needs a reason from a report, a review or a
failing test. Figures below come from
that run unless the source column names one of the project's checks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.44 GHz (694.4 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps setup uncertainty | setup slack +20.9 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty, both modes | +8.4 ps | sign-off `slack` |
| Ring clock | 200 MHz, asynchronous to the core | met; 74 crossings with listed schemes | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz on both clocks | setup +525.9 ps at SS, hold +8.4 ps at FF | sign-off `slack` |
| Port budgets | lanes and marker 245 ps in, cluster stream 345 ps out, ring 2.25 ns of 5 ns | met; port registers within 10.6 ps of the mean clock arrival (limit 30 ps) | sign-off `sdc`, `slack`, `clocks` |
| Modes | functional and scan shift | both timed at SS, TT and FF | sign-off `corners` |
| Scan | full scan, chains of at most 800 flops | 16 chains of 193 to 783 flops, every one of the 11,906 flops on a chain, each chain in one clock domain | `make check-floorplan`, `make scan-flush` |
| Clock gating | clock gates with test enable | 78 gates, test enable on `scan_en` | final netlist |
| Vt mix | SLVT at most 25% of cells | 9.9% of 51,814 cells | `make check-vt` |
| Starting utilization | 56% | 56.0% of the L-shaped core (21,863 um^2); 59.6% routed | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (M1 only inside cells), rails M1 and M2, straps M8 and M9, supply pins on M9 | sign-off `routing`, `make check-floorplan` |
| Static IR drop | at most 3% per rail, 0.8 mW per macro | 0.70% (4.9 mV), worst rail | sign-off `ir` (estimate: typical-only macro model) |
| Latency | last word at a fixed offset, at most 648 cycles after the first cell | 600 cycles for every event | bench, `latency_cycles` |
| Throughput | one event per 648 cycles | one event-time word per 648 cycles over 100 full events | bench, `slot_cycles` |
| Function | bit-exact against the C reference model | 12 bench runs pass on RTL and netlists; coverage 100% of lines and branches; mutants 90% and 80% (control) | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Outline | 1.6:1, notch 35% of the width by 40% of the height | 208.28 x 130.14 um, notch 72.90 x 52.11 um | `make check-floorplan` |
| Size | about 80,000 placed cells and 19 SRAM macros | 51,814 placed cells (42,663 after synthesis) and 19 macros | sign-off `placement`, `size` |
| Layout | no router or deck violation | 0 router violations, 0 DRC markers, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Power | | 187 mW in the workload, 165 mW of it in the macros | sign-off `power` (estimate) |

Open points, none of which the sign-off limits judge:

- The placed block has 51,814 cells against the planned 80,000. `LANES` is
  already 12, the top of its range, so the measured size stands as the
  planned size (`runs/trial_synthesis.rst`).
- The pins on the two inner edges of the notch stand 0.072 um back from the
  outline, because the router treats the notch as an obstruction
  (`doc/integration.rst`).
- The macro's Liberty is typical only, so macro timing carries a 10% derate
  and the power and IR figures are estimates.
- Scan ports in shift mode are bounded by `set_max_delay`, since the limits
  give them no budget.
- The equivalence check returned "no answer", not "not equal", on damaged
  netlists; that still fails its target (`runs/own_checks.rst`).

CI last passed on a clean clone, with an empty HOME, at commit fe0a9c6 (about 20 minutes).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the whole flow at full size through detailed routing with
a check of slack and router violations against `signoff/pending`, the
equivalence check of the routed netlist against the RTL, the sign-off
command's early check on the placed design, and the floorplan and scan check.
Other targets:

| Target | What it does |
|---|---|
| `make cases` | builds the C reference model and regenerates `tests/cases/` |
| `make model-check` | the model's own tests |
| `make synth floorplan place cts route finish` | the flow, stage by stage, into `build/tpf/` |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make checks` | the project's own checks (floorplan and scan, Vt mix, clock report, scan flush, four-state reset check, equivalence) |
| `make signoff` | the whole sign-off on the finished layout |

Each stage saves its database and reruns only when the content of its inputs
changes. `build/` may be a link to a folder elsewhere.

The project needs the sign-off command `signoff`, which judges the block
against the limits in `signoff/tpf.limits.toml`, and the team's synthesis,
layout, simulation and equivalence tools, which `tools/README.rst` names with
their versions and steps. It also uses OpenROAD, KLayout, Verilator, Python 3
and gcc, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | the project's model of the register-file macro |
| `model/` | C reference model and case generator |
| `tests/cases/` | generated stimulus and expected output |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | the flow's stage scripts, floorplan and pin scripts, settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records, pictures |
