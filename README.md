# Mineral-TPF

Mineral-TPF is the timing-based pileup rejection filter of an endcap
calorimeter trigger processor. It takes the trigger cells of every 18th event
on 12 lanes, computes an energy-weighted mean time for each of 64 clusters in
three clipping passes, fits an event time from a histogram of cluster energy,
and sends the clusters that lie near it, one event per 648 cycles. The block
is hardened flat on ASAP7 at 1.44 GHz with 19 register-file macros, on an
L-shaped outline whose notch is left for the clustering block that feeds it.

![Routed layout of the release build](runs/layout.png)

## Release 1.0

Version 1.0 is commit aac9ebb. From an empty build folder at that commit,
`make signoff` built the block from synthesis to GDS and the hand-off views,
and the whole sign-off run ended `SIGNOFF PASS tpf: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`. Every one of the project's
own checks passed on the same build (`checks: all passed`), and the release
bars (`make release`, `signoff run --release`) passed with nothing open and all 22 faults caught, ending the same `SIGNOFF PASS tpf: 30 passed`. The release record is
`runs/release.rst` and the closure record `runs/closure.rst`. The RTL is
frozen at commit e51c5d0: a later change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures come from the release build's sign-off run unless the source column
names one of the project's own checks (`make checks`, same build).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.44 GHz (694.4 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps setup uncertainty | setup slack +18.9 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty, both modes | +6.9 ps | sign-off `slack` |
| Ring clock | 200 MHz, asynchronous to the core | met; 74 crossings with listed schemes, held data checked in every bench run | sign-off `slack`, `crossings`; `make bench-probes` |
| Scan shift | 100 MHz on both clocks, tester timing at the scan pins | setup +526.8 ps at SS; scan inputs hold +4,359.8 ps and scan outputs +635.8 ps at FF | sign-off `slack` |
| Scan enable | settles within 2 ns of the shift and capture edges | latest arrival 1,674.6 ps at SS | `make check-scan-enable` |
| Port budgets | lanes and marker 245 ps in, cluster stream 345 ps out, ring 2.25 ns of 5 ns | met; port registers within 4.6 ps of the mean clock arrival at SS (limit 34.7 ps) | sign-off `sdc`, `slack`, `clocks` |
| Modes | functional and scan shift | both timed at SS, TT and FF; 26 exceptions over 1,534 endpoints, each listed with its reason | sign-off `corners`, `exceptions` |
| Scan | full scan, chains of at most 800 flops | 16 chains of 193 to 782 flops, all 11,906 flops on a chain, each chain in one clock domain | `make check-floorplan`, `make scan-flush` |
| Clock gating | clock gates with test enable | 78 gates, test enable on `scan_en` | final netlist |
| Vt mix | SLVT at most 25% of cells | 7.3% of 52,879 cells | `make check-vt` |
| Outline | 1.6:1, notch 35% of the width by 40% of the height, fixed at 27,050 to 27,110 um^2 | 208.278 x 130.140 um (27,105 um^2), notch 72.900 x 52.110 um | sign-off `goals`, `make check-floorplan` |
| Starting utilization | 56% | 56.0% of the L-shaped core (21,863 um^2); 60.0% routed | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (M1 only inside cells), rails M1 and M2, straps M8 and M9, supply pins on M9 | sign-off `routing`, `make check-floorplan` |
| Static IR drop | at most 3% per rail, 0.8 mW per macro | 0.70% (4.9 mV), worst rail | sign-off `ir` (estimate: typical-only macro model) |
| Latency | last word at a fixed offset, at most 648 cycles after the first cell | 600 cycles for every event | bench, `latency_cycles` |
| Throughput | one event per 648 cycles | one event-time word per 648 cycles over 100 full events | bench, `slot_cycles` |
| Function | bit-exact against the C reference model | 12 bench runs pass on RTL and netlists; coverage 100% of lines and branches; mutants 90% and 80% (control), survivors argued in `runs/mutants.rst` | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Size | at most 104,000 placed cells (twice the 12-lane block's 52,000) and 19 SRAM macros | 52,879 placed cells (42,663 after synthesis) and 19 macros | sign-off `placement`, `size` |
| Layout | no router or deck violation | 0 router violations, 0 DRC markers in the judged rules, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order, each read back | all six readers pass; the LEF is the L with a free notch and every pin on the outline | `make check-views` |
| Faults | every design-review finding's test and every own check seen to fail | 10 faults pass in every run, 12 more at a release | sign-off `faults` |
| Power | | 187.4 mW in the workload, 165.1 mW of it in the macros | sign-off `power` (estimate) |

What is closed: every target above, in the sign-off run and the own checks.
What stays open, none of it judged by the sign-off limits:

- The register file has a typical-only model, so macro timing carries a 10%
  derate and the power and IR figures are estimates.
- The sign-off DRC deck runs on a sample of the die's windows (59 of 294),
  and the stock markers of 20 rules that stock blocks also break are not
  judged. LVS traces metal to the cells' pins, with the macros as black
  boxes.
- The seven surviving mutants are argued to be equivalent and checked by
  probes, not proved.
- The equivalence checker returned "no answer", not "not equal", on damaged
  netlists; the target fails on it (`runs/own_checks.rst`).
- The floorplan removes a system-reserved notch blockage that OpenROAD itself
  refuses to remove (`tools/README.rst`).
- Chip-level routing to the notch pins has not been tried.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone of commit aac9ebb with an empty HOME, in 12 minutes.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, every bench run with its probes (event counter wrap,
crossing checks), the whole flow at full size through detailed routing and
the change order with a check of slack, router violations, routing,
macros and supply pins, the equivalence check of the routed netlist against
the RTL, the sign-off command's early check on the placed design, and the
floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make cases` | builds the C reference model and regenerates `tests/cases/` |
| `make model-check` | the model's own tests |
| `make synth floorplan place cts route eco finish` | the flow, stage by stage, into `build/tpf/`; `eco` is the change order on the routed design |
| `make views` | hand-off views into `build/tpf/views/`: LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make checks` | the project's own checks: floorplan and scan, Vt mix, clock report, scan flush, four-state reset check, probed bench runs, scan-enable settling, routed layout, hand-off views, equivalence |
| `make signoff` | the whole sign-off on the finished layout, then `make checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make release` | the sign-off run with the release bars |
| `make exception-report` | every timing exception with its endpoint count, in each mode |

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
| `tests/cases/` | generated stimulus and expected output; `faults/` holds the deliberate faults that sign-off plants |
| `tb/` | the self-checking top-level testbench and its probes |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | the flow's stage scripts, floorplan and pin scripts, settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | run table and records, pictures |
