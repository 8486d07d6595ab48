# Mineral-TPF

Mineral-TPF is the timing-based pileup rejection filter of an endcap
calorimeter trigger processor. It takes the trigger cells of every 18th event
on 12 lanes, computes an energy-weighted mean time for each of 64 clusters in
three clipping passes, fits an event time from a histogram of cluster energy,
and sends the clusters that lie near it, one event per 648 cycles. The block
is hardened flat on ASAP7 with 19 register-file macros, on an L-shaped
outline whose notch is left for the clustering block that feeds it: at
1.6 GHz from release 1.3, and at 1.44 GHz in release 1.2 and before. The
same RTL at six lanes is hardened beside it as the six-lane derivative,
level `tpf6`, for a backend region whose clustering block sends six lanes:
10 register-file macros on an outline of its own, at 1.6 GHz. Release 1.4
of the block and release 1.1 of the derivative hold the core's windows at
their reset values while the ring is in reset.

| 12-lane block `tpf`, release 1.4 | Six-lane derivative `tpf6`, release 1.1 |
|---|---|
| ![Routed layout of the 12-lane release build](runs/layout.png) | ![Routed layout of the six-lane release build](runs/layout_tpf6.png) |

## Releases

| Release | Commit | Verdicts from an empty build folder | Record |
|---|---|---|---|
| 1.4 and `tpf6` 1.1 | e5fabcd | `make signoff`: `SIGNOFF PASS tpf: 31 passed` (faults 22 of 22, record 17 of 17) and `SIGNOFF OPEN tpf6 (not signed off): 30 passed; open: mutants` (faults 23 of 23, record 17 of 17), `frozen` 3 of 3 and `checks: all passed` at both levels; `make release`: `SIGNOFF PASS tpf: 31 passed` (faults 39 of 39), `SIGNOFF FAIL tpf6` on the mutant check alone (30 passed, faults 43 of 43, record 17 of 17); both builds rebuilt 1.3's final DEF (1606ea21...) and `tpf6` 1.0.2's (472a6f34...) byte for byte, and their own final DEFs were equal | *Release 1.4 and six-lane release 1.1* |
| Views of 1.3 and `tpf6` 1.0, integration trial | d103ad1 | `make signoff`: `SIGNOFF PASS tpf: 30 passed` (faults 19 of 19) and `SIGNOFF OPEN tpf6 (not signed off): 28 passed; open: mutants` (faults 20 of 20), `checks: all passed` at both levels; `make release`: `SIGNOFF PASS tpf: 31 passed` (faults 36 of 36), `SIGNOFF FAIL tpf6` on the mutant check alone (29 passed, faults 38 of 38, record 17 of 17); `make compare-release` passed; the trial (3f6e1b1) passed at both levels | *Integration trial* |
| `tpf6` 1.0.2 | 8921e40 | `make signoff`: `SIGNOFF OPEN tpf6 (not signed off): 30 passed; open: mutants`, `frozen` 4 of 4, faults 20 of 20, `checks: all passed`; `make release`: `SIGNOFF FAIL tpf6`, on the mutant check alone (30 passed, faults 40 of 40, record 17 of 17); the same runs gave `SIGNOFF PASS tpf: 31 passed` twice, with 1.3's figures, and `make compare-release` passed | *Six-lane derivative, release 1.0.2* |
| `tpf6` 1.0 | 53d3801 | `make signoff`: `SIGNOFF OPEN tpf6 (not signed off): 28 passed; open: mutants`, faults 20 of 20, `checks: all passed`; `make release`: `SIGNOFF FAIL tpf6`, on the mutant check alone (29 passed, faults 37 of 37, record 17 of 17); the same run gave `SIGNOFF PASS tpf: 30 passed` and `SIGNOFF PASS tpf: 31 passed`, and `make compare-release` passed | *Six-lane derivative, release 1.0* |
| 1.3 | 3410fc7 | `make signoff`: `SIGNOFF PASS tpf: 31 passed`, `frozen` judged and passed, `checks: all passed`; `make release`: `SIGNOFF PASS`, nothing open | *Release 1.3* |
| 1.2 | 682787b | `make signoff`: `SIGNOFF PASS tpf: 31 passed`, `frozen` judged and passed, `checks: all passed`; `make release`: `SIGNOFF PASS`, nothing open | *Release 1.2* |
| 1.1.2 | 84a24f6 | `make signoff`: `SIGNOFF PASS tpf: 31 passed`, `frozen` judged and passed, `checks: all passed`; `make release`: `SIGNOFF PASS`, nothing open | *Release 1.1.2* |
| 1.1 | 01f33f6 | `make signoff`: `SIGNOFF PASS tpf: 30 passed`, `checks: all passed`; `make release`: `SIGNOFF PASS`, nothing open | *Release 1.1* |
| 1.0 | aac9ebb | `make signoff`: `SIGNOFF PASS tpf: 30 passed`, `checks: all passed`; `make release`: `SIGNOFF PASS`, nothing open | *Release 1.0* |

Release 1.4 of the 12-lane block and release 1.1 of the six-lane
derivative are built on all layers from one change of the RTL. In release
1.3 and `tpf6` 1.0.2, a core reset released before the ring reset had
acted after power-up let the core load a window transfer that the ring
side sent from its power-up state, with window data that was never
written, and keep it until the ring reset ended: events in a long ring
reset were clipped and filtered with windows that nobody wrote, and
nothing at the ports but the results showed it. `ring_rst_n` is now
synchronized to `clk` as well, and the core holds its windows at their
reset values while it is low, from power-up in either release order and
within three core cycles of a ring reset in mid-traffic (*Mineral-TPF
interface*, Resets; *Mineral-TPF specification*, Release 1.4). Run
`ring_reset` now starts from such a power-up and ends with a ring reset
after programmed windows, the testbench probes start the ring side from
unwritten windows, and the four-state reset check also releases the core
reset before the ring reset acts; the fault of design review R38 fails
all three. A ring capture reads 0x041 and 0x111. The outline, the pins
and their order are release 1.3's and `tpf6` 1.0.2's, and so are the
abstracts, but for the open M9 and Pad of 1.3's own abstract; every other
view is new. Two flow changes came out of the first sign-off builds: the
clock-tree stage builds the `scan_en` tree again as a balanced tree, since
the repairs had grown it into chains that settled 2.1 ns after the pin,
and the floorplan keeps the wires on the pin layers a wide-metal space
from the notch's edges (*Release 1.4 and six-lane release 1.1* run
record).

Release 1.0.2 of the six-lane derivative is release 1.0 changed in metal
only. Release 1.0's abstract has a VDD pin shape on M9 only 0.060 um wide
at the core's left edge, which no chip strap can take, and it is the only
VDD feed of the 54 short rows between the core's edge and the result
table: 457 cells, 31 of them the buffers of `out_*` ports. pdngen had cut
it from the pattern's strap, which ended 0.02 um outside the core.
Removing it would cut those rows off, so it is widened to a whole strap,
x 1.266 to 2.226 um, 0.574 um from the VSS strap, and a ring capture reads
0x102. Five masks differ from 1.0 (M2, V1, V2 and M3 for the revision ties,
M9 for the strap), the cells, pins, pin order and outline are 1.0's, and
the sign-off figures are 1.0's to the last digit. From now on the grid
step widens any M8 or M9 piece narrower than its strap, `make check-lef`
fails a supply pin shape under 0.96 um, `make check-supply` fails rails
fed only through one, and the integration trial judges every supply shape
(*Six-lane derivative, release 1.0.2* run record; *Mineral-TPF
specification*, Power grid). The derivative's mutant check stays open, as
no metal change can move it.

The hand-off views of both levels were tried as a chip team would first
use them (*Integration trial* run record; integration notes, Integration
trial). Each abstract is placed in a parent die with a 17.28 um channel,
beside a stand-in clustering block fixed in its notch 0.96 um off both
inner edges, and every parent net is routed by OpenROAD. At both levels
there was no overflow and no router violation. Every lane net is a straight
wire across the gap, and every net and supply strap is joined. The
parent's wire takes 0.020 ps of the lanes' 245 ps, 1.4 ps of the stream's
345 ps and 1.5 ps of the ring's 2.25 ns, at SS. The trial found four
faults:

* The abstracts obstructed M9, the kit's top layer, over the supply straps
  and the 2.1 um between their ends and the outline, so no chip strap could
  reach them. The new abstracts leave M9 and Pad open, which makes this a
  views release of both levels' layouts: the final DEF, netlist and GDS and
  every other view are unchanged.
* pdngen keeps a chip's straps clear of a placed block's own supply pins,
  so the notes now build them before the block is placed.
* A channel of 8.64 um put the 12-lane notch's edge on a global-routing
  cell boundary and overflowed.
* `tpf6` has a 0.060 um sliver of supply strap that no chip strap can take.
  It is mended in metal in `tpf6` release 1.0.2, above.

`make integration-trial` runs the trial for both levels in under a minute,
and CI runs it.

Release 1.0 of the six-lane derivative, `tpf6`, is the block's RTL with
`LANES` = 6 behind a wrapper that holds no logic and sets the lane split
and the revision code (a ring capture reads 0x101). It has 6 front ends
with their banks, 3 cell buffers and the result table, and keeps the
12-lane block's ports, clocks, budgets, schedule, 648-cycle slot and
600-cycle latency (375.0 ns at 1.6 GHz). Its outline, 171.936 x 107.460 um
with a 60.156 x 42.930 um notch, was derived from its first synthesis
(32,149 cells) by the 12-lane block's rule and then frozen; lanes 0 and 1
come in down the notch's vertical edge and lanes 2 to 5 along its
horizontal edge, and one macro row runs under the notch. The first layout
met every physical target: setup +17.9 ps at SS, hold +8.3 ps at FF,
46.7 mW on the workload at TT (budget 55 mW), 15.2% SLVT, 0.37% IR drop.
Its sign-off ends open on one item: the mutant check at six lanes catches
23 of 30 against a bar of 26, with seven survivors argued equivalent
(*Six-lane derivative, release 1.0* and *Surviving mutants* run records;
*Mineral-TPF specification*, Six-lane derivative). The scripts that the
levels share left release 1.3 as it was: at the derivative's release
commits `make compare-release` built 3410fc7 beside the tree and found its
final DEF, netlist and pin order byte for byte the same, and its GDS the
same on every layer. It also found the abstract the same but for the
obstructions on M9 and Pad, which the views of the integration trial
leave out.

Release 1.3 is the 1.6 GHz speed grade: release 1.2 closed at a core
clock of 625.0 ps on all layers, for a backend that runs the core at 40
times the 40 MHz bunch clock. Its function at the ports, the 648-cycle slot
and the 600-cycle latency are 1.2's; the latency then ends 375.0 ns after
the first cell, against 416.7 ns at 1.44 GHz, and an 18-chip backend at
1.6 GHz sends an event every 720 cycles, which a new bench run holds for
100 events. A ring capture reads 0x031, the only change of the RTL.
Timed at 625 ps, the 1.2 layout missed at 1,134 endpoints, by up to
45.8 ps, in every path class of the lanes, the reduction, the divider and
the fit; the path reports put it down to logic mapped and repaired for
694.4 ps, and the same RTL synthesized, placed and repaired for 625 ps met
it at the first attempt: setup +17.0 ps at SS, hold +7.1 ps at FF, 18.0%
SLVT, 85.2 mW on the workload at TT (budget 95 mW). The outline, the pins
and their order are 1.2's: make rebuilds the 1.2 layout from its commit
inside the build, `frozen` holds the new layout to it, and the abstract and
pin order come out byte for byte 1.2's. The sign-off configuration carries
the period as a goal on `clk`'s period figure (`period_clk_ns` at most
0.625) beside the power goal; the limits' 694.4 ps is a longest period
(*Mineral-TPF specification*, Release 1.3; *Release 1.3* and *Power of
release 1.3* run records).

Release 1.2 is built on all layers to cut the block's power. Each register
file's read and write clocks are gated by that port's own enable, and
2,454 registers that were clocked in every cycle sit behind 36 new clock
gates, so the block draws 78.5 mW on the sustained workload at TT, against
187.3 mW for 1.1.2 and within the budget of 95 mW, which the sign-off
configuration carries as a goal. Its function at the ports is 1.1.2's,
and a ring capture reads 0x021. The drop counter's saturation is now
ordinary logic with 111.1 ps of setup slack at SS, and the block's worst
setup path has 23.6 ps. The outline, the pins and their order are
1.1.2's: make rebuilds the 1.1.2 layout from its commit (84a24f6) inside
the build, sign-off's `frozen` check holds the new layout to it, and the
abstract and pin order come out byte for byte 1.1.2's. The spare lattice
is laid out anew, every register within 21.3 um of a spare of each kind,
and the revision code is again drawn from tie-cell pairs (*Mineral-TPF
specification*, Release 1.2, Clock gates and Power; *Release 1.2* and
*Power of release 1.2* run records). A metal-only trial on the 1.2 layout,
code 0x022 with a new flop, took three spares of the new lattice and passed
its sign-off checks, the scan check and the scan flush (`make eco-trial`,
*Metal-only trial changes*).

Release 1.1.2 is release 1.1 changed in metal only. Its drop counter holds
at 0xFFFF until a core reset instead of wrapping at 65,536, so a marker
storm between two ring reads no longer reads as a few drops, and a ring
capture reads the revision code 0x012. Every cell keeps its master, place
and orientation, and the pins, their order and the outline are 1.1's; 12
masks differ, M2 to M7 and V1 to V6 (*Mineral-TPF specification*, Release
1.1.2; integration notes). Make builds it in three steps from committed
files: it extracts release 1.1's commit (01f33f6) into `build/base/tree`
and builds that layout there with its own make files, synthesizes this
tree's RTL, and the change-order tooling writes the change script in the
build (`build/tpf/eco/patch.tcl`, with its report and timing estimate) and
applies it to the 1.1 layout. The script is regenerated in every build,
not committed: its generator is `flow/eco_patch.py` and its inputs are the
base layout and the synthesized netlist. The patch takes six spare gates
and moves two revision-code loads to the other tie of their pair, rerouting
23 nets. The base layout came out byte for byte the same as a build of the
1.1 tree on this machine (*Release 1.1.2* run record).

Release 1.2, which followed, carries the same fix in logic built on all
layers.

The change-order tooling now estimates the delay that its patch adds at
every endpoint that it touches before it writes the change script (the
estimate lay 2 to 5 ps under sign-off on the drop counter), puts a spare
flop that a patch takes on the nearest scan chain of its clock, and refuses
a change whose revision code does not step by the rule (*Functional change
orders*). A second metal-only trial on the 1.1.2 layout, code 0x013 with a
new flop, put that flop on chain 15 and passed its sign-off checks, the
scan check and the scan flush (`make eco-trial`, *Metal-only trial
changes*).

Release 1.1 is the all-layer respin that readies the block for fixes in
metal only. Its function is 1.0's except for one read-only field: a ring
capture reads a 12-bit revision code (0x011) in bits 7:4 of bytes 1, 3 and
5, each bit driven by its own tie cell with a tie cell of the other
polarity beside it. The layout carries 552 spare cells (inverters,
buffers, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, XNOR2, AO22 as the
mux form, and 54 scan flops) with their tie cells, at most 20.4 um from
every register, and the functional change-order tooling (`make eco-patch`,
*Functional change orders*).

Releases 1.4, 1.3, 1.2, 1.1.2, 1.1 and 1.0 stay buildable from their
commits: check the commit out in a full clone and run its `make signoff`,
which for 1.4 builds 1.3's layout from 3410fc7 first, for 1.3 builds
1.2's from 682787b, for 1.2 builds 1.1.2's from 84a24f6 and for 1.1.2
builds 1.1's from 01f33f6; release 1.4's own build rebuilt the 1.3 layout
from 3410fc7 byte for byte (sha256 1606ea2143188c27...). The RTL was
frozen at commit e51c5d0 for 1.0; release 1.1 changed it for the revision
code, release 1.1.2 for the drop counter and its code, release 1.2 for the
clock gates and its code, release 1.3 for its code alone, and release 1.4
for the windows in a ring reset and its code. The derivative's release 1.0
made the lane split and the code parameters of `tpf`, with the 12-lane
values as their defaults, and added the wrapper `tpf6`, whose release
1.0.2 changed its code alone. The derivative's releases 1.1 (with 1.4),
1.0.2 (8921e40) and 1.0 (53d3801) stay buildable in the same way: 1.1's
`make signoff` builds 1.0.2's layout from 8921e40, which builds 1.0's from
53d3801 on its way, and 1.0.2's builds 1.0's. Release 1.3's layout came
out of the derivative's release commits 53d3801 and 8921e40 unchanged, as
`make compare-release` checked there; release 1.4 changes it, so the
target does not apply to this tree.

The change-order scripts of `tpf6` 1.0.2, which widened its VDD strap
piece on 1.0's layout (`flow/eco_supply.py` and the strap rule of
`flow/eco_patch.py`, `ECO_STRAP_RULES` in `mk/eco.mk`), stay in the tree.
No layout build of this tree and no CI step applies a change script: both
levels are all-layer releases, whose change-order stage runs only its last
repair, and the grid step widens that piece itself. They run at 8921e40,
whose `make signoff LEVEL=tpf6` builds 1.0's layout and patches it; in
this tree only `make eco-patch` reaches them, in the release run's
change-order faults and in `make eco-trial`.

## Between releases 1.1.2 and 1.2

These commits changed no layout, RTL or flow of release 1.1.2, which stayed
the release until 1.2.

- The bench holds no release constant. The revision code that it expects at
  every capture is the model's, written by `make cases` into
  `tests/cases/revision.hex`; the bench fails without that file, on an
  unreadable one and on a code that the design does not read, and it needs
  the core clock's period as `+period_ns` (*Mineral-TPF verification*,
  which also lists every module and signal that the bench and its probes
  reach). Sign-off plants two new faults, the file set to 0x013 and the file
  removed, and `make cases-check` (in CI) fails while the committed cases
  differ from the model's. `make signoff` from an empty build folder at
  ab3d664 (22 min on 8 cores) ended `SIGNOFF PASS tpf: 30 passed` (the lock
  check is not applicable in a clone outside the project's own checkout;
  `signoff lock` passes in it) with bench 16 of 16, gatesim 24 of 24,
  coverage 100% of lines and branches, mutants 93% and 80%, faults 13 of 13
  and record 17 of 17, then `checks: all passed`; its final DEF is the
  release's, byte for byte. The fault with the file at 0x013 fails
  `workload` with `MISMATCH ring line 27, cycle 488: revision bit 0 in byte
  1 bit 4, expected 1, seen 0`.
- The power of release 1.1.2 by cause: 147.3 mW of its 187.3 mW is at the
  register files' clock pins, which run in every cycle; 102.5 mW of that
  falls in cycles in which the port is neither read nor written (port duty
  of the workload: banks 44% read, 42% write; cell buffers 10% and 5%;
  result table 24% and 20%). Registers draw 12.9 mW, the clock tree 6.1 mW,
  combinational cells 3.3 mW (*Mineral-TPF specification*, Power; *Power of
  release 1.1.2* run record; `make power-report`).

## Targets and results

Figures come from each release build's sign-off run unless the source
column names one of the project's own checks (`make checks`, same build).

| Target | Specification | 1.0 (aac9ebb) | 1.1 (01f33f6) | 1.1.2 (84a24f6) | 1.2 (682787b) | 1.3 (3410fc7) | 1.4 (e5fabcd) | Source |
|---|---|---|---|---|---| --- | --- |---|
| Core clock | 1.44 GHz (694.4 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps setup uncertainty; 1.6 GHz (625.0 ps) from 1.3 | setup slack +18.9 ps | setup slack +24.2 ps | setup slack +11.9 ps, on the drop counter that the patch changed | setup slack +23.6 ps, on a lane's product stage; the drop counter +111.1 ps; register-file gate enables +43.1 ps | 625.0 ps (1.6 GHz) at SS, 0.63 V, 100 C, 5% OCV, 20 ps setup uncertainty: setup slack +17.0 ps, on a lane's accumulate loop into its bank; clock-gate enables +40.0 ps; `period_clk_ns` 0.625 | 625.0 ps at SS: setup slack +15.3 ps, on a lane's product stage; `period_clk_ns` 0.625 | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty, both modes | +6.9 ps | +8.2 ps (bank macro inputs +10.0 ps) | +8.2 ps (bank macro inputs +10.0 ps) | +7.2 ps, on a gated bank macro input; clock-gate enables +65.7 ps | +7.1 ps, on a gated bank macro input; clock-gate enables +70.7 ps | +4.9 ps, on a bank macro's write data | sign-off `slack` |
| Ring clock | 200 MHz, asynchronous to the core | met; 74 crossings with listed schemes | met; 74 crossings with listed schemes | met; 74 crossings with listed schemes | met; 74 crossings with listed schemes | met; 74 crossings with listed schemes | met; 75 crossings with listed schemes | sign-off `slack`, `crossings`; `make bench-probes` |
| Scan shift | 100 MHz on both clocks, tester timing at the scan pins | setup +526.8 ps at SS; scan outputs hold +635.8 ps at FF | setup +526.6 ps at SS; scan outputs hold +621.4 ps at FF | setup +526.5 ps at SS; scan outputs hold +621.5 ps at FF | setup +552.9 ps at SS; scan outputs hold +631.8 ps at FF | setup +480.9 ps at SS (a ring-to-core crossing bound to one core period); scan outputs hold +630.6 ps at FF | setup +483.9 ps at SS; scan outputs hold +631.8 ps at FF | sign-off `slack` |
| Scan enable | settles within 2 ns of the shift and capture edges | latest arrival 1,674.6 ps | latest arrival 1,128.1 ps | latest arrival 1,128.1 ps | latest arrival 1,265.1 ps over 12,059 pins | latest arrival 1,406.6 ps over 12,059 pins | latest arrival 290.8 ps over 12,061 pins, from the rebuilt `scan_en` tree | `make check-scan-enable` |
| Port budgets | lanes and marker 245 ps in, cluster stream 345 ps out, ring 2.25 ns of 5 ns | met; port registers within 4.6 ps of the mean clock arrival | met; within 6.9 ps (limit 34.7 ps) | met; within 6.9 ps | met; within 6.6 ps | met at 625.0 ps; port registers within 5.3 ps at SS and 6.9 ps at FF (limit 31.3 ps) | met at 625.0 ps; port registers within 8.6 ps at SS and 7.9 ps at FF (limit 31.3 ps) | sign-off `sdc`, `slack`, `clocks` |
| Modes | functional and scan shift | both timed at SS, TT and FF; 26 exceptions over 1,534 endpoints | 26 exceptions over 1,574 endpoints, each listed with its reason | 26 exceptions over 1,572 endpoints, each listed with its reason | 26 exceptions over 1,574 endpoints, each listed with its reason | 26 exceptions over 1,570 endpoints, each listed with its reason | 26 exceptions over 1,578 endpoints, each listed with its reason | sign-off `corners`, `exceptions` |
| Scan | full scan, chains of at most 800 flops | 16 chains of 193 to 782 flops, all 11,906 flops on a chain | the same; 54 spare flops outside the chains, counted apart | the same chains; the patch takes no spare flop | 16 chains of 193 to 782 flops, all 11,907 flops on a chain; spare flops apart | 16 chains of 193 to 782 flops, all 11,907 flops on a chain; spare flops apart | 16 chains of 193 to 783 flops, all 11,909 flops on a chain; spare flops apart | `make check-floorplan`, `make scan-flush` |
| Clock gating | clock gates with test enable | 78 gates, test enable on `scan_en` | the same | the same | 152 gates, 38 of them on register-file clocks and 36 more on registers, test enable on `scan_en` | the 152 gates of 1.2, test enable on `scan_en` | the 152 gates of 1.2, test enable on `scan_en` | final netlist |
| Vt mix | SLVT at most 25% of cells | 7.3% of 52,879 cells | 9.4% of the 51,794 cells of the design, spares apart | 9.4% of the 51,794 cells of the design | 8.7% of the 52,568 cells of the design, spares apart | 18.0% of the 53,436 cells of the design, spares apart | 13.9% of the 55,734 cells of the design, spares apart | `make check-vt` |
| Outline | 1.6:1, notch 35% of the width by 40% of the height, fixed at 27,050 to 27,110 um^2 | 208.278 x 130.140 um (27,105 um^2) | the same | the same, frozen against 1.1 | the same, frozen against 1.1.2 | the same, frozen against 1.2 | the same, frozen against 1.3 | sign-off `goals`, `make check-floorplan` |
| Starting utilization | 56% | 56.0% of the L-shaped core; 60.0% routed | 56.4% with the spares; 60.2% routed | 1.1's placement; 60.2% routed | 56.3% with the spares; 60.3% routed | 56.9% with the spares; 60.9% routed | 56.9% with the spares; 61.7% routed | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, straps M8 and M9, supply pins on M9 | the same | the same; 12 masks differ from 1.1 (M2 to M7, V1 to V6), no base layer | the same; every mask new | the same; every mask new | the same; every mask new | sign-off `routing`, `make check-floorplan` |
| Static IR drop | at most 3% per rail, 0.8 mW per macro | 0.70% | 0.71% | 0.71% | 0.39% | 0.45% | 0.40% | sign-off `ir` (estimate: typical-only macro model) |
| Latency | last word at a fixed offset, at most 648 cycles after the first cell | 600 cycles | 600 cycles | 600 cycles | 600 cycles | 600 cycles, 375.0 ns at 1.6 GHz | 600 cycles, 375.0 ns at 1.6 GHz | bench, `latency_cycles` |
| Throughput | one event per 648 cycles | one event-time word per 648 cycles | the same | the same | the same | one event-time word per 648 cycles; 100 events at the 720-cycle spacing in run `sustained` | the same, with the sustained run | bench, `slot_cycles` |
| Function | bit-exact against the C reference model | 12 bench runs pass; coverage 100%; mutants 90% and 80% | the same, with the revision code checked at every capture; the same 7 survivors | the same, with the drop counter held at 0xFFFF past 65,540 drops; coverage 100%; mutants 93% and 80%, 6 survivors | the same; coverage 100%; mutants 97% and 75%, 6 survivors, one of them new and changing power only | the same, with the sustained run; coverage 100%; mutants 97% and 75%, the same six survivors | the same, with `ring_reset` from power-up through a long ring reset; coverage 100%; mutants 97% and 75%, the same six survivors | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Size | at most 104,000 placed cells and 19 SRAM macros | 52,879 placed (42,663 synthesized) | 52,898 placed, 1,104 of them spares and ties (42,491 synthesized) | 52,898 placed, none added, removed, moved or resized (42,889 synthesized) | 53,672 placed (42,456 synthesized) | 54,540 placed (43,256 synthesized) | 56,838 placed (43,519 synthesized) | sign-off `placement`, `size` |
| Spare cells | about 1% of placed cells, each kind within 25 um of every register | none | 552 spares and 552 tie cells, farthest register 20.4 um | 546 free spares; the lattice as placed within 20.4 um, the free AND2, OR2 and NOR2 within 36.6 um | 552 spares and 552 tie cells laid out anew, farthest register 21.3 um; none used | 552 spares and 552 tie cells laid out anew, farthest register 20.4 um; none used | 552 spares and 552 tie cells laid out anew, farthest register 20.4 um; none used | `make check-spares` |
| Layout | no router or deck violation | 0 router violations, 0 DRC markers in the judged rules, LVS clean | the same; DRC on 14 further draws, 200 of 294 windows in all | the same; DRC on 11 further draws, 12 of the 13 windows of the patch; `frozen` keeps base layers, pins, pin order and outline | 0 router violations, 0 DRC markers in the judged rules, LVS clean; DRC on 6 further draws, 171 of 294 windows in all; `frozen` keeps pins, pin order and outline | 0 router violations, 0 DRC markers in the judged rules, LVS clean; `frozen` keeps pins, pin order and outline | 0 router violations, 0 DRC markers in the judged rules (59 of 294 windows), LVS clean; `frozen` keeps pins, pin order and outline | sign-off `routing`, `drc`, `lvs`, `frozen` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order, each read back | all six readers pass | all six readers pass | all six readers pass; LEF and pin order byte for byte 1.1's | all six readers pass; LEF and pin order byte for byte 1.1.2's | all six readers pass at 625.0 ps; LEF and pin order byte for byte 1.2's | all six readers pass; LEF 1.3's but for the open M9 and Pad, pin order 1.3's | `make check-views` |
| Faults | every design-review finding's test and every own check seen to fail | 10 in every run, 12 more at a release | 11 in every run, 14 more at a release | 11 in every run, 16 more at a release | 18 in every run, 16 more at a release | 19 in every run, 16 more at a release | 22 in every run, 17 more at a release (39 at the release run) | sign-off `faults` |
| Power | the sustained workload at TT, with 0.8 mW added for each register file; at most 95 mW from release 1.2 | 187.4 mW, 165.1 mW of it in the macros | 187.3 mW, 165.1 mW in the macros | 187.3 mW, 165.1 mW in the macros: 147.3 mW at their clock pins, 102.5 mW of that in cycles without an access to the port (*Power of release 1.1.2*) | 78.5 mW, budget 95 mW; 62.5 mW in the macros, 44.8 mW of it at their clock pins in cycles with an access (*Power of release 1.2*) | 85.2 mW at 1.6 GHz, budget 95 mW; 67.4 mW in the macros, 49.6 mW of it at their clock pins (*Power of release 1.3*) | 85.5 mW at 1.6 GHz, budget 95 mW; 67.4 mW in the macros | sign-off `power` (estimate); `make power-report` |

The six-lane derivative's targets are the 12-lane block's at 1.6 GHz,
with its own outline, size and power budget:

| Target | Specification | `tpf6` 1.0 (53d3801) | `tpf6` 1.0.2 (8921e40) | `tpf6` 1.1 (e5fabcd) | Source |
|---|---|---|---| --- |---|
| Core clock | 1.6 GHz (625.0 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps setup uncertainty | setup slack +17.9 ps, on the fit's event-time word; `period_clk_ns` 0.625 | setup slack +17.9 ps, 1.0's path and figure to the digit; `period_clk_ns` 0.625 | setup slack +17.0 ps, on a lane's product stage; `period_clk_ns` 0.625 | sign-off `slack`, `goals` |
| Hold | at FF, 8 ps uncertainty, both modes | +8.3 ps, on a scan path between two histogram bins | +8.3 ps, the same path | +8.6 ps, on a bank macro's write data | sign-off `slack` |
| Ring clock | 200 MHz, asynchronous to the core | met; 74 crossings with listed schemes | the same; 74 crossings with listed schemes | met; 75 crossings with listed schemes | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz on both clocks | setup +475.9 ps at SS | setup +475.9 ps at SS | setup +472.4 ps at SS | sign-off `slack` |
| Scan enable | settles within 2 ns | latest arrival 1,181.2 ps over 9,361 pins | latest arrival 1,181.2 ps over 9,361 pins | latest arrival 242.9 ps over 9,363 pins, from the rebuilt `scan_en` tree | `make check-scan-enable LEVEL=tpf6` |
| Port budgets | as the 12-lane block's, in ns | met; port registers within 7.0 ps of the mean arrival at SS (limit 31.3 ps) | met; within 7.0 ps (limit 31.3 ps) | met; within 4.0 ps at SS and 4.4 ps at FF (limit 31.3 ps) | sign-off `sdc`, `slack`, `clocks` |
| Modes | functional and scan shift | both timed at SS, TT and FF; 26 exceptions over 1,160 endpoints | the same; 26 exceptions over 1,160 endpoints | 26 exceptions over 1,160 endpoints | sign-off `corners`, `exceptions` |
| Scan | full scan, chains of at most 800 flops, count from the flops | 13 chains of 193 to 755 flops, all 9,239 flops on a chain; 50 spare flops apart | 1.0's chains; the patch takes no spare flop | 13 chains of 193 to 755 flops, all 9,241 flops on a chain; 50 spare flops apart | `make check-floorplan scan-flush LEVEL=tpf6` |
| Clock gating | every gate of release 1.3, test enable on `scan_en` | 122 gates on `clk`, test enable on `scan_en` | 1.0's 122 gates | 122 gates on `clk`, test enable on `scan_en` | final netlist, `make power-report` |
| Vt mix | SLVT at most 25% | 15.2% of the 39,123 cells of the design, spares apart | 15.2% of the 39,123 cells of the design | 15.4% of the 39,059 cells of the design | `make check-vt LEVEL=tpf6` |
| Outline | 1.6:1, notch 35% x 40%, derived from the first synthesis at 56% and frozen, `die_area_um2` within 0.2% | 171.936 x 107.460 um (18,476 um^2), notch 60.156 x 42.930 um | the same, frozen against 1.0 | the same, frozen against 1.0.2 | sign-off `goals`, `make check-floorplan LEVEL=tpf6` |
| Starting utilization | 56% | 55.8% of the L-shaped core by the outline's rule, 56.4% with the spares; 60.8% routed | 1.0's placement; 60.8% routed | 56.4% with the spares; 60.7% routed | `flow/outline.py`, `make check-floorplan LEVEL=tpf6` |
| Pins | lanes 0 and 1 and the marker down the notch's vertical edge, 2 to 5 along its horizontal edge (`UPPER_LANES` = 2); `out_*` left; the rest bottom | as specified; the lane-split check fails a 3/3 placement | 1.0's signal pins and order, frozen against 1.0 | 1.0.2's signal pins and order, frozen against 1.0.2 | `make check-floorplan LEVEL=tpf6`, fault `floorplan_lane_split` |
| Floorplan | one macro row under the notch, each front end beside its bank | 3 macros in the upper row, 7 in the bottom row, R0 or MY | 1.0's | one macro row under the notch, each front end beside its bank (`make check-floorplan LEVEL=tpf6`) | `make check-floorplan LEVEL=tpf6` |
| Layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7, straps M8 and M9, supply pins on M9 | the same; 5 masks differ from 1.0 (M2, V1, V2, M3, M9), no base layer | the same; every mask new | sign-off `routing` |
| Supply pins | every M9 supply pin shape wide enough for a chip strap, 0.96 um | one VDD shape 0.060 um wide, the only feed of 457 cells | 104 shapes, each 0.96 um wide; the VDD piece widened, every rail fed from a whole strap | 104 shapes, each 0.96 um wide; the grid step widens the VDD piece, every rail fed from a whole strap | `make check-lef`, `make check-supply`, `make integration-trial` |
| Static IR drop | at most 3% per rail, 0.8 mW per macro | 0.37% on VDD, 0.35% on VSS | 0.37% on VDD, 0.35% on VSS | 0.43% on VDD, 0.43% on VSS | sign-off `ir` (estimate) |
| Latency | at most 648 cycles, fixed | 600 cycles, 375.0 ns | 600 cycles, 375.0 ns | 600 cycles, 375.0 ns | bench, `latency_cycles` |
| Throughput | one event per 648 cycles; 720 cycles at 1.6 GHz | one event-time word per 648 cycles; 100 events at 720 cycles in run `sustained` | the same | the same | bench, `slot_cycles` |
| Function | bit-exact against the C model built for 6 lanes | 12 bench runs pass on the RTL and, from four starts each, on the synthesized and final netlists; coverage 100%; mutants 76.7% (open) and 85% | the same runs pass at RTL and gate level, every ring capture reading 0x102; coverage 100%; mutants 76.7% (open, the same seven survivors) and 85% | the same runs pass at RTL and gate level, with `ring_reset` from power-up through a long ring reset, every ring capture reading 0x111; coverage 100%; mutants 76.7% (open, the same seven survivors renumbered) and 85% | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Size | at most 74,000 placed cells, 10 macros | 40,131 placed (32,149 synthesized) | 40,131 placed, none added, removed, moved or resized (32,201 synthesized) | 40,067 placed (32,173 synthesized) | sign-off `placement`, `size` |
| Spare cells | about 1% of placed cells, each kind within 25 um of every register | 504 spares and 504 tie cells, farthest register 23.2 um | 1.0's 504 spares and ties, none used; farthest register 23.2 um | 504 spares and 504 tie cells laid out anew, farthest register 23.3 um; none used | `make check-spares LEVEL=tpf6` |
| Layout | no router or deck violation | 0 router violations, 0 DRC markers in the judged rules on seven draws (116 of 198 windows), LVS clean | 0 router violations, 0 DRC markers in the judged rules on ten draws (126 of 198 windows; three of the six windows with a changed shape), LVS clean; `frozen` keeps base layers, pins, pin order and outline | 0 router violations, 0 DRC markers in the judged rules on seven draws (117 of 198 windows), LVS clean; `frozen` keeps pins, pin order and outline | sign-off `routing`, `drc`, `lvs` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order, each read back | all six readers pass | all six readers pass; abstract and pin order 1.0's but for the widened VDD shape | all six readers pass; abstract and pin order 1.0.2's | `make check-views LEVEL=tpf6` |
| Faults | every review finding's test and every own check seen to fail | 20 in every run, 17 more at a release (37 at the release run) | 20 in every run, 20 more at a release (40 at the release run), among them 1.0's abstract in `check-lef` and the strap cut back in `check-supply` | 23 in every run, 20 more at a release (43 at the release run) | sign-off `faults` |
| Power | the workload at TT with 0.8 mW for each register file, at most 55 mW | 46.7 mW, 35.1 mW of it in the register files | 46.7 mW, 1.0's figure | 46.6 mW, 35.1 mW of it in the register files | sign-off `power` (estimate); `make power-report LEVEL=tpf6` |

What is closed: every target above, in the sign-off runs and the own checks
of all six 12-lane releases and of the derivative's releases 1.0, 1.0.2 and
1.1, but two, and 1.0's supply pin shape, which 1.0.2 mends.
The derivative's mutant check catches 23 of the 30 mutants of its draw,
under the bar of 26, so its sign-off run ends open with that one item in
`signoff/pending`: the wrapper puts every name below `u_tpf`, so the draw
is new, and its seven survivors are argued equivalent at the ports, which
the sign-off command's proof from an all-zero start does not settle and no
case can show (*Surviving mutants*, Six-lane derivative). `make
survivor-conditions LEVEL=tpf6` counts, in each bench run on the RTL, the
cycles in which each survivor would first change the state: the runs reach
the conditions of three survivors and pass with them on, and reach none of
the other four, whose conditions the record argues no input reaches (run at
8bef037). The sign-off bench may not reach inside the design, so no check
on those conditions can count for the mutant check. The control mutants of releases 1.2 and 1.3
score 75% against 1.1.2's 80%: of the 20 drawn, one more survives, and it
lies in logic of 1.2, a lane's cell-word gate held open, which changes only
power and which no case can catch (*Surviving mutants*). Given to the
equivalence checker for release 1.3, that mutant came out not equivalent at
the cell buffers' write-data pins, which the checker compares as outputs;
whether the ports differ it cannot decide with the macros as boxes, so the
mutant stays argued (*Release 1.3* run record). What stays open, none of it
judged by the sign-off limits:

- Release 1.4's worst hold path, +4.9 ps at FF, ends on a bank macro's
  write data, as in 1.3 (+7.1 ps) and 1.2 (+7.2 ps). Its worst setup path,
  +15.3 ps at SS, is a lane's product stage; in 1.3 it was the lanes'
  accumulate loop into the bank write data (+17.0 ps), which the
  specification fixes at one cycle after the registered bank read. The
  next grade would start there.
- Release 1.4 has 2,298 more placed cells than 1.3 (56,838 against
  54,540) from 263 more synthesized: after the clock tree its placement
  missed setup by 56.7 ps at SS against 1.3's 20.7 ps, and the repairs
  added buffers where 1.3's had swapped more cells to SLVT (13.9% against
  18.0%). The count stays within the limit of 104,000.
- 672 registers on `clk` stay ungated and draw 1.3 mW: the port
  registers, the synchronizers, flags read in every cycle and small
  counters (*Mineral-TPF specification*, Clock gates). The power figure
  leaves out glitches.
- A metal-only change of 1.2 uses up spares, as 1.1.2's did of 1.1's
  lattice: after 1.1.2 the free AND2, OR2 and NOR2 lay up to 36.6 um from
  some registers. Release 1.2 laid the lattice out anew.
- The register file has a typical-only model, so macro timing carries a 10%
  derate and the power and IR figures are estimates.
- The sign-off DRC deck runs on a sample of the die's windows. On the 1.1
  layout fifteen draws covered 200 of the 294 windows, all with 0 markers
  in the judged rules (*DRC windows* run record); 59 windows of the core,
  along the die's edges and in the macro band under the notch, and the 35
  windows of the empty notch were never drawn. On the 1.1.2 layout twelve
  draws reached 12 of the 13 windows that hold a shape of the patch, all
  with 0 judged markers; the window of the spare cluster that gave most of
  the patch's gates was never drawn (*DRC windows* run record). On the 1.2
  layout seven draws covered 171 of the 294 windows, all with 0 judged
  markers; 88 windows of the core were never drawn (*Release 1.2* run
  record). On the 1.3 layout seven draws covered 174 of the 294 windows,
  all with 0 judged markers; the 85 windows of the core never drawn are
  listed in the *Release 1.3* run record. The stock markers of the rules that stock blocks also
  break are not judged. LVS traces metal to the cells' pins, with the
  macros as black boxes.
- The seven surviving mutants of 1.1 are argued to be equivalent and checked
  by probes, not proved; 1.1.2's draw has six of them, and 1.2's and
  1.3's five of them and the new one above.
- The equivalence checker returned "no answer", not "not equal", on damaged
  netlists; the target fails on it (*The project's own checks*).
- The change-order tooling finds its patch by simulation with biased random
  words, not by proof, so the equivalence check of the patched layout stays
  the judge. A spare gate with its wire costs 20 to 30 ps at SS, a patch
  finds about four spares of one kind within the 40 um reach, and a new
  flop on a short path would need spare buffers for hold, added by hand.
- The floorplan removes a system-reserved notch blockage that OpenROAD itself
  refuses to remove (*Tools*).
- Chip-level routing to the notch pins was tried in a parent with a
  stand-in clustering block, and routed clean at both levels (37f0e50,
  `make integration-trial`, *Integration trial*). The parent has no cells,
  bumps or other blocks. The wire delays hold for a stream receiver at the
  edge of a 17.28 um channel. `check_placement` stops on the parent as
  written (no rows) and, over rows of the kit's site, reports nothing,
  since it does not judge two blocks against each other; the kit's
  technology LEF has no OVERLAP layer, so the abstract carries no OVERLAP
  shape of the L.
- `tpf6`'s widened VDD strap (from 1.0.2, and in 1.1 from the grid step of
  the routed all-layer build, at the same place) lies 0.086 um off the
  3.24 um pattern, and pdngen drops a chip strap that close to the VSS
  strap, so a chip team lays that one strap by hand (integration notes,
  Power). Seven DRC draws of the 1.1 layout (the sign-off draw and seeds
  1 to 6, 117 of 198 windows, 0 judged markers) reached one of the four
  windows that the widened piece crosses; the three below y = 29.3 um,
  which hold few signal wires, were never drawn.
- No metal-only trial was run on the 1.4 or 1.3 layouts; the trial patch
  steps the code to 0x042 (`make eco-trial`), and the last trial passed on
  1.2's.
- The core holds the reset windows from the third core cycle after
  `ring_rst_n` falls; the sign-off bench starts every register at zero,
  which leaves the ring side quiet at power-up, so the power-up case is
  judged at RTL only by the testbench probes (which force the state) and
  the four-state reset check, and at gate level by sign-off's runs from
  random states and all ones. At 1.0 GHz the case generator cannot write
  `ring_reset`'s 12-cycle ring reset in mid-traffic (`ring reset ends too
  early`), so the interface's 1.0 GHz end is backed by the random runs and
  `reset_mix` at that period, not by every run (*Release 1.4 and six-lane
  release 1.1*).
- The bench at 625 ps also passes the cases written for 694.4 ps, since
  the case generator keeps margins on ring timing; only `make cases-check`
  (in CI) sees a case set for the wrong period (*Mineral-TPF
  verification*).

CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty
HOME at 07cf3bb, the tree of release 1.4 and `tpf6` 1.1 (e5fabcd) with its
records, in 13.2 minutes, building both levels' layouts on all layers at
full size; the derivative's mutant check ended open there, as listed in
`signoff/pending`. At 87610ff it had passed in 13.1 minutes. At
e7d9083, whose only change is the specification's parameter paragraph in
Units, it passed in 12.2 minutes. The commit after it changes only this
line.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty
HOME at 5f449ef, the tree of `tpf6` 1.0.2 with its records, in 11.9
minutes: at `tpf6` it built release 1.0's layout from 53d3801 and patched
it, and the integration trial of both levels found its four planted
faults and failed its over-budget run as planted.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty
HOME at 6158781, with the integration trial of both levels' views, in 11.1
minutes; the commits after it change only documents.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty
HOME at 53d3801, the tree of the derivative's release 1.0, in 11.0
minutes, building both levels' layouts at full size side by side (`tpf`
on cores 0 to 7, `tpf6` on 7 to 14); the derivative's mutant check ended
open there, as listed in `signoff/pending`. An earlier rehearsal at
e83e646, before that row was listed, failed on it. At 1d344b5, with the
release's records and README, it passed again in 9.1 minutes, and at
2186aeb, with `make survivor-conditions` and its record, in 9.9 minutes.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty
HOME at 3410fc7, release 1.3's commit, in 23.1 minutes, building the 1.3
layout at full size; that run was pinned to seven other cores
(`PIN_CPUS=8-14`) while the release build and DRC draws ran beside it.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty
HOME at 861ea20, release 1.2's tree with its records, in 7.1 minutes,
building this release's layout on all layers at full size; the commits
after it change only documents. At ab3d664 it passed with the case check
and the release-independent bench, in 8.4 minutes. At the release
1.1.2 commit 84a24f6 it passed in 8.6 minutes (and at e3af0fc in 9.5),
building release 1.1's layout from its commit and patching it. At release
1.1 it passed at 8c75c8e in 8 minutes, and at release 1.0 at aac9ebb in 12
minutes.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks that the committed cases of both levels are the model's, then
runs for each level, the two side by side on cores of their own: the
sign-off command's lock, design, bench, coverage and mutant checks on the
RTL, every bench run with its probes (event counter wrap, crossing
checks), the level's whole flow at full size, with a check of slack,
router violations, routing, macros and supply pins, the equivalence check
of the final netlist against the RTL, the sign-off command's early check
on the placed layout, the floorplan and scan check, the spare-cell
check, and the integration trial of the level's hand-off views.

Every target works on one level, the 12-lane block `tpf` unless the
command names another: `make LEVEL=tpf6 finish` builds the six-lane
derivative into `build/tpf6/`, and its checks write into
`build/checks/tpf6/`. Without `LEVEL` on the command line, `make ci`,
`make signoff` and `make release` take both levels, building both layouts
side by side and then running sign-off on one level after the other.
`make signoff` and `make release` also build release 1.2's layout from
its commit (682787b), and the derivative's release 1.0 from 53d3801, so
the clone must hold them, as a full clone does; the commits of the earlier
releases build theirs in turn (1.2 needs 84a24f6, which needs 01f33f6). Other targets:

| Target | What it does |
|---|---|
| `make cases` | builds the C reference model for 12 and for 6 lanes and regenerates `tests/cases/` and `tests/cases/tpf6/` |
| `make model-check` | the model's own tests at both lane counts |
| `make cases-check` | regenerates every case file of both folders into the build folder and fails where a committed one differs |
| `make power-run` | the sign-off power check alone, into `build/signoff/power` |
| `make power-report` | the power of that run by cause, with the register files' port duty of the workload (`make port-duty`), into `build/checks/power/` |
| `make release-base` | release 1.3's finished layout, built from its commit (3410fc7) in `build/base/`, whose pins, pin order and outline release 1.4 keeps; with `LEVEL=tpf6`, release 1.0.2's layout from 8921e40 in `build/base-tpf6/`, whose signal pins, pin order and outline release 1.1 keeps |
| `make timing-classes` | setup at SS and hold at FF of the finished layout by the specification's path classes, into `build/checks/classes/` |
| `make synth floorplan place cts route eco finish` | this release on all layers, stage by stage: synthesis, floorplan, placement with the spares, clock tree, routing, the last repair, the final database and GDS, into `build/tpf/` |
| `make synth eco finish RELEASE_KIND=metal RELEASE_BASE_COMMIT=C` | a metal-only release of the layout of commit C, with `eco_metal_only` set to 1 in the flow's settings: that layout built from its commit, and the change order of this tree's RTL on it (*Functional change orders*) |
| `make views` | hand-off views into `build/tpf/views/`: LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make checks` | the project's own checks: floorplan and scan, Vt mix, spare cells, clock report, scan flush, four-state reset check, probed bench runs, scan-enable settling, routed layout, supply feed (`check-supply`: every rail still fed once each M9 supply shape narrower than a chip strap is taken away), hand-off views, equivalence, the abstract and pin order against the base release's (`compare-base-views`), and for a metal-only release the mask change list (`check-masks`) |
| `make signoff` | the whole sign-off on the finished layout, then `make checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make release` | the sign-off run with the release bars |
| `make exception-report` | every timing exception with its endpoint count, in each mode |
| `make eco-patch ECO_NETLIST=...` | the change script that patches a routed layout to the changed RTL's netlist (*Functional change orders*) |
| `make compare-release` | builds a released 12-lane commit (`RELEASE_SAME_COMMIT`, by default release 1.3's 3410fc7) in `build/released/` and holds this tree's 12-lane final DEF, netlist and pin order to it byte for byte, its GDS layer by layer, and its abstract to the release's but for the obstructions on M9 and Pad; for a tree that must keep a release's layout, which release 1.4's does not |
| `make integration-trial` | each level's abstract, pin order, netlist and SS model in a parent beside a stand-in clustering block: the parent written, its grid built, every net routed and checked, with four planted faults, the wire delay at SS against the port budgets and once against budgets scaled far down, which must fail, `check_placement`, and pictures, into `build/integration/` |
| `make eco-trial` | a metal-only trial change (0x042 from 1.4; last run for 1.2 at 0x022) on a copy of the tree, patched onto the finished layout and judged by sign-off, the scan check and the scan flush |

Each stage saves its database and reruns only when the content of its inputs
changes. `build/` may be a link to a folder elsewhere.

The project needs the sign-off command `signoff`, which judges the block
against the limits in `signoff/tpf.limits.toml` and the derivative against
`signoff/tpf6.limits.toml`, and the team's synthesis,
layout, simulation and equivalence tools, which `tools/README.rst` names with
their versions and steps. It also uses OpenROAD, KLayout, Verilator, Python 3
and gcc, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the six-lane derivative's wrapper `tpf6.sv` |
| `models/` | the project's model of the register-file macro |
| `model/` | C reference model and case generator |
| `tests/cases/` | generated stimulus and expected output, the derivative's in `tpf6/`; `faults/` holds the deliberate faults that sign-off plants |
| `tests/eco/`, `tests/eco_trial/` | RTL changes that test the change-order tooling, and the metal-only trial change |
| `tb/` | the self-checking top-level testbench and its probes |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | the flow's stage scripts, floorplan, outline, pin, spare-cell and change-order scripts, settings of each level |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and record scripts |
| `signoff/` | sign-off configuration and locked limits of each level, open items |
| `designs/` | the derivative's design description (the 12-lane block's is `design.json`) |
| `doc/` | specification, interface, verification plan, design review, integration notes, change orders |
| `runs/` | run table and records, pictures |
