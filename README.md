# MINV

MINV is the per-tone 4x4 MMSE matrix inverter of an 802.11n 4x4 baseband. For each tone it takes the
regularized covariance (a Hermitian 4x4 matrix as sixteen Q1.15 values) from the channel estimator over a
128-bit AXI4-Stream, inverts it on six 18x18 multiply-accumulate lanes that run a fixed modulo schedule, and
leaves the sixteen results in block floating point in output banks that the equalizer reads by tone index.
It is one flat level on IHP SG13G2 at 120 MHz, with four 1P 256x64 and four 2P 512x32 SRAMs and a fixed
outline of 2,341.92 x 1,561.14 um with a PLL keep-out in the south-east corner.

This is revision 7.1, the all-layer revision after release 7.0. A reset during a BIST session leaves the
functional logic held while `bist_en` is high, since the `bist_en` register and the BIST switch registers
follow `bist_en` through a reset, and the first request after a reset is the one sampled at edge b + 4,
where b is the first edge that samples `rst_n` high.
`bist_en` is timed in `func` and `bist` with the north budget at both grades, and the timing models carry
its setup and hold arcs. Function, ports, schedule, latency, interval, outline, keep-out, pins, macros,
grid and clock structure are release 7.0's, and both speed grades stay: 120 MHz (level `minv`) and 130 MHz
(level `minv130`) on one layout. `runs/23-revision-7.1.rst` tells what release 7.0 did and how it was
mended.

![routed layout of revision 7.1](doc/images/minv_rev71_routed.png)

*The routed layout of revision 7.1 (run 90), drawn from the GDS by `make routed-picture`, with the 99
spare modules outlined. The input banks (IB) face the datapath channel in the north, the output banks (OB)
face channel S west of the keep-out, and the corridor between OB1 and OB3 and the keep-out holds cells only
near channel S and near its top.*

**Release 7.1 is commit b059fd3.** From a clean checkout of that commit with an empty build folder and an
empty HOME, `make signoff` rebuilt every stage to the GDS and the sign-off command (`signoff`, installed on
the machine) gave **SIGNOFF PASS** for `minv` and `minv130` (31 passed each) and for `minv-idle` and
`minv130-idle` (30 each), with the project's own checks passing and every bad case failing as it must, in
37 min 24 s; `signoff run --release` on the same build gave SIGNOFF PASS for `minv130` and `minv`, and
`make views` wrote the views (runs 93 and 94, `runs/23-revision-7.1.rst`). Only a run of that command that
ends in SIGNOFF PASS is signed off. Its routed database (`9_eco.odb`, sha256 37b0e39a...) and DEF are byte
for byte run 90's, whose figures are below, and it is the base of later metal-only changes. Release 7.0
(commit fd00179) and the releases before it stay buildable from their commits (Rebuilding earlier
releases) and are described below. CI (`.ci/run`) passes on main in about 12 minutes (20 steps, run on
fresh clones with an empty HOME).

## Revision 7.1: targets by grade and measured results

Figures are the sign-off's on run 90's layout (whole runs of both grades on both workloads, run 91);
release 7.0's figure follows where it moved. Checks of the layout alone hold for both grades.

| target | specification | 120 MHz (`minv`) | 130 MHz (`minv130`) | run |
|---|---|---|---|---|
| function, bit for bit against the model | release 7.0's; every bench run | every run passes (14 at each grade) | the same | 91 |
| reset during BIST | functional logic held through a reset while `bist_en` is high, requests taken from edge b + 4 | read-port bench `test=bist_reset` and `test=bist_reset_change` pass (both fail on release 7.0's RTL) | the same | 91, `make bench-read` |
| core clock in `func` and `bist`, slow corner, 5% OCV, 0.25 ns | 8.333 / 7.692 ns; at 7.692 ns at least +0.10 ns for the worst path | setup +0.842 ns (release 7.0: +0.801) | setup **+0.201 ns** (release 7.0: +0.160), output bank 0's read to its port B register | 91 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.126 ns (fast, a scan hop in input bank 1's port A registers) | +0.126 ns | 91 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | met, setup +30.125 ns | the same | 91 |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns, `bist_en` included | met; `bist_en` setup +2.744 ns, hold +0.200 ns | met; `bist_en` setup +2.103 ns, hold +0.200 ns | 91 |
| power, sustained workload, typical corner | at most 42.5 / 46 mW | 41.91 mW (41.66) | 45.41 mW (45.14) | 91 |
| power, idle (clock running, no traffic) | at most 10 mW at both clocks | 8.31 mW (8.53) | 9.00 mW (9.24) | 91 |
| static IR drop | 3% per rail | 0.090% (1.08 mV) | 0.097% (1.17 mV) | 91 |
| registers' clock arrivals, slow corner, spare flip-flops counted | within 0.30 ns | 0.272 ns (release 7.0: 0.192) | the same | `make check-clocks` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.659 to 0.852 ns (release 7.0: 0.701 to 0.917) | the same | `make check-clocks` |
| stages, a lane's two stages | at least 4.17 ns; at most 13.6 ns | every stage at least 4.17 ns at both grades; lane pairs 12.50 to 12.71 ns (release 7.0: 12.36 to 12.83) | the same | `make check-stages` |
| fanout after cloning | at most 24 loads per datapath flop, read after cloning and routed | 24 on both netlists | the same | `make check-fanout` |
| scan chains | eight, within one flop, every spare flip-flop on one and toggled in capture | 862 (seven) and 861 (198 spares); 34.52 us a pattern at 25 MHz | the same | `make check-scan`, `make check-spares` |
| latency, interval, packet | 73 cycles, 22, 2,508 with no gap | 73, 22, 2,508 | 73, 22, 2,508 | bench `test=workload` |
| placed cells | at most 66,000 (locked limits); release 7.0 placed 51,949 | 52,558 after the ECO, 1.2% over release 7.0 (`runs/23-revision-7.1.rst`, Layout) | the same | 90 |
| DRC, LVS, antenna | no marker | DRC 0 with the main rules, LVS passed, antenna passed; 0 markers with the extra rules too (862 rules, `signoff/minv_drc_extra.toml`); 0 markers in 31 strict antenna rules (`make antenna-strict`) | the same | 91 |
| coverage | 100% / 98.8% or better | 100% of lines, 98.8% of branches | the same | 91 |
| mutants | no fewer than 27 of 30 and 18 of 20 | **27 of 30 and 17 of 20, missed**, as in release 7.0 | the same | 91 |
| faults | release 6.0's and the clamp | 14 of 14 | 2 of 2 | 91 |
| metal-only exercise | `[frozen]` 9 of 9 at both grades, a used spare flip-flop on its chain | frozen 9 of 9, 13 nets rerouted, no cell added, moved or resized; the used spare flip-flop keeps its chain; SIGNOFF PASS (`minv_eco`, 31 passed) | the same (`minv130_eco`, 31 passed) | 92 |

## What is closed in revision 7.1

`runs/23-revision-7.1.rst` has the work. The `bist_en` register and the BIST switch registers have no
reset and take `bist_en` at every edge, so the functional logic stays held through a reset while `bist_en`
is high, and the first request after a reset is the one sampled at edge b + 4; the read-port bench's
`test=bist_reset` and `test=bist_reset_change` fail on release 7.0's RTL and pass, at both periods, in both
simulators and as the sign-off's extra bench. `func` and `bist` leave `bist_en` free and time its path with
the north budget at both grades, the timing models carry its arcs (`make model-boundary`: 1,994 checks a
corner), and the merged constraints' comment on `test_mode` says that no mode times its paths. The
interface gives a reset's effect on a BIST session, the edges from which `bist_en` and requests are taken,
and eleven corrections and additions at the ports (cycle numbering, zero and waiting beats, status
latencies, the list overflow, the input banks' bit order, BIST enables and masked writes). On the layout,
the corridor beyond a spare module's reach is blocked for placement, since the new placement put 29 read
port flops there, and the repairs up to the global route keep slews under 1.5 ns, which cured a BIST
read-back path left with minimum inverters.

## What is open in revision 7.1

- Mutants: 27 of 30 and 17 of 20 at both grades against the plan's 27 and 18, as in release 7.0; the
  survivors and their reasons are in `doc/design_review.rst` (Surviving mutants).
- The placed cell count is 1.2% over release 7.0's (52,558 against 51,949), mostly repair buffers under the
  new slew bound, and the register clock window widened from 0.192 to 0.272 ns, within its 0.30 ns.
- At a BIST entry `s_axis_tready`'s register loads at edge e + 1 before the functional reset reaches it,
  so the port can pulse high within cycle e + 1 (b + 4 for an entry sampled at b + 3 after a reset); no
  edge samples it high. Found by reading the RTL, not mended.
- The new bench runs do not check requests sampled at edges a and a + 1, nor `bist_dout` in cycles b + 4
  to b + 7.
- The sign-off runs the bench without the RTL's assertions; `make bench-assertions` runs them at both
  periods, in CI. The metal-only exercise's whole sign-off (`make signoff-eco`) runs outside CI, which
  runs the stage's five refusals.
- As in release 7.0: the BIST bus's buffers, the idle bench's `test=wake` runs outside the sign-off's extra
  bench, DR-29, the size (52,558 placed cells against the requirements' about 33,000; the locked limits plan
  66,000), and the density rules unmet on the block alone, which carries no fill.

## Rebuilding earlier releases

The sign-off's `lock` check compares the project with the lock of the current revision, which holds
the bench of releases 7.0 and 7.1 (release 6.1's patched bench) and the limits. Release 7.0 is rebuilt by
`git checkout fd00179` and `make signoff` in a clone, with the same lock. A release before 7.0 carries another
bench, so it is rebuilt from its commit in a clone with history, checked out where no later lock stands
beside it; its sign-off then reads `lock` as not applicable, as release 6.0's base does in the worktree that
release 6.1's `make signoff` makes. For release 6.1 that is `git checkout b5941f0` and `make signoff`,
which builds release 6.0's base from commit 25ae91f in a worktree, checks its digests, signs it off and
then makes and signs off the change (about two hours). For release 6.0 it is `git checkout 25ae91f` and
`make signoff`; the releases before it are rebuilt the same way from their commits below.

## Release 7.0

Revision 7 was the all-layer revision after release 6.1. It took release 6.1's rule (a tone whose exponent
plus the packet's bias lies outside -128 to 127 is written as singular) into the RTL, the model and the
bench, so that sources, netlist and layout agreed again, with release 6.1's function bit for bit. It also
fixed what a metal-only change could not: every spare flip-flop stands on a scan chain and toggles in
capture, no repair after the copy step adds a load to a copied flop, and the 130 MHz grade's worst path,
from the sequencer's half pointer over the die, is cut in the RTL by registers a slot ahead. Its routed
layout is `doc/images/minv_rev7_routed.png` (run 82, 101 spare modules outlined). The make targets that
this section names are those of commit fd00179.

**Release 7.0 is commit fd00179.** From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command (`signoff`, installed on the machine) gave
**SIGNOFF PASS** for `minv` and `minv130` (31 passed each) and for `minv-idle` and `minv130-idle` (30 each),
with the project's own checks passing and every bad case failing as it must, in 42 min 26 s; `signoff run
--release` on the same build gave SIGNOFF PASS for `minv130` and `minv`, and `make views` wrote the views
(runs 85 and 86, `runs/22-revision-7.rst`). Only a run of that command that ends in SIGNOFF PASS is signed
off. Its routed database (`9_eco.odb`, sha256 8029f5bb...) and DEF are byte for byte run 82's, whose
figures are below, and it is the base of metal-only changes to release 7.0: its exercise is
`eco/release-7.0/exercise.changes`, which runs at commit fd00179 (as `eco/exercise.changes` there) with
`make eco-metal` and `make signoff-eco`.

### Targets by grade and measured results (release 7.0)

Figures are the sign-off's on run 82's layout (whole runs of both grades on both workloads, run
83); release 6.1's figure follows where it moved. Checks of the layout alone hold for both grades.

| target | specification | 120 MHz (`minv`) | 130 MHz (`minv130`) | run |
|---|---|---|---|---|
| function, bit for bit against the model | release 6.1's rule; every bench run, `test=range` in both design benches | every run passes (14 at each grade) | the same | 83 |
| core clock in `func` and `bist`, slow corner, 5% OCV, 0.25 ns | 8.333 / 7.692 ns; at 7.692 ns at least +0.10 ns for the worst path | setup +0.801 ns (release 6.1: +0.697) | setup **+0.160 ns** (release 6.1: +0.056), the BIST read-back; the sequencer +1.165 | 83 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.124 ns (fast, a new scan hop in `shift`) | the same | 83 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | met, setup +30.018 ns | the same | 83 |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met | met, inside 0.641 ns shorter | 83 |
| power, sustained workload, typical corner | at most 42.5 / 46 mW | 41.66 mW (41.94), spares 0.20 mW | 45.14 mW (45.44) | 83 |
| power, idle (clock running, no traffic) | at most 10 mW at both clocks | 8.53 mW (8.55) | 9.24 mW (9.27) | 83 |
| static IR drop | 3% per rail | 0.095% (1.13 mV) | 0.102% (1.23 mV) | 83 |
| registers' clock arrivals, slow corner, spare flip-flops counted | within 0.30 ns | 0.192 ns (release 6.1: 0.256) | the same | `make check-clocks` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.701 to 0.917 ns | the same | `make check-clocks` |
| stages, a lane's two stages | at least 4.17 ns; at most 13.6 ns | every stage at least 4.17 ns at both grades; lane pairs 12.36 to 12.83 ns (release 6.1: 12.01 to 12.43) | the same | `make check-stages` |
| fanout after cloning | at most 24 loads per datapath flop, read after cloning and routed | 24 on both netlists (release 6.1: 25 routed) | the same | `make check-fanout` |
| scan chains | eight, within one flop, every spare flip-flop on one and toggled in capture | 863, 863 and six of 862 (202 spares); 34.56 us a pattern at 25 MHz | the same | `make check-scan`, `make check-spares` |
| latency, interval, packet | 73 cycles, 22, 2,508 with no gap | 73, 22, 2,508 | 73, 22, 2,508 | bench `test=workload` |
| placed cells | within about 1% of release 6.0's base plus the spares' new ties and the `test_mode` tree | 51,949 after the ECO, 1.2% over release 6.0's 51,343 (`runs/22-revision-7.rst`, Layout) | the same | 82 |
| DRC, LVS, antenna | no marker | DRC 0 with the main rules, LVS passed, antenna passed; 0 markers with the extra rules too (862 rules, `signoff/minv_drc_extra.toml`); 0 markers in 31 strict antenna rules (`make antenna-strict`) | the same | 83 |
| coverage | 100% / 98.8% or better | 100% of lines, 98.8% of branches | the same | 83 |
| mutants | no fewer than 27 of 30 and 18 of 20 | **27 of 30 and 17 of 20, missed**: the draw moved, and the sixth survivor acts as an earlier one | the same | 83 |
| faults | release 6.0's and the clamp | 14 of 14 | 2 of 2 | 83 |
| metal-only exercise | `[frozen]` 9 of 9 at both grades, a used spare flip-flop on its chain | frozen 9 of 9, 13 nets rerouted, no cell added, moved or resized; the used spare flip-flop keeps its chain; SIGNOFF PASS (`minv_eco`, 31 passed) | the same (`minv130_eco`, 31 passed) | 84 |

### What was closed in revision 7

`runs/22-revision-7.rst` has the work. The packer, the model and its tests and the bench hold release
6.1's patches as they stood, the bench equal to the locked one; the specification (Results and packing)
and the interface state the rule as the design's, with one sentence each on the releases up to 6.0 that
clamp. `design.json` and `design130.json` run `test=range`, and the clamp put back into the source packer
is a fault of `minv` and `minv130` beside release 6.0's thirteen and one. The sequencer registers the read
half's last tone, bias, output half and last-tone compare in every cycle, and the stages load those
registers; `make formal` proves them equal to the select they replace by k-induction and a miter against
the earlier sequencer, and `make bench-assertions` runs the locked bench with the RTL's assertions on. The
repairs after the copy step rebuild no cones, so the routed netlist holds every datapath flop to 24 loads,
as the copy step left it, and `make check-fanout` holds both netlists to it; the routing and ECO repairs
work to +0.15 ns of setup slack. The spare flip-flops stand on the chains beside their nearest logic flop with D on their own `Q_N`
and the gate on `test_mode`; the spare check, the chain-order check and a fifth refused change list cover
it, and the metal-only exercise keeps its spare on its chain. The integration notes give each unit's
worst setup slack at both grades (`make unit-slack`).

### What was open in revision 7

- Mutants: 27 of 30 and 17 of 20 at both grades against the plan's 27 and 18. The draw moved with the
  sequencer's new lines; the sixth survivor (110) drives the reciprocal's `~rst_n` term high, the effect of
  survivor 105, and no port shows either (`doc/design_review.rst`, Surviving mutants).
- 101 spare modules, three more than release 6.0's 98, by the same cover rule on the new placement.
- The placed cell count is 1.2% over release 6.0's base (51,949 against 51,343), 0.2% more than the spares'
  ties and the `test_mode` tree explain; the repairs' new margin and the scan hops' hold cells make the rest
  (`runs/22-revision-7.rst`, Layout).
- The sign-off runs the bench without the RTL's assertions; `make bench-assertions` runs them at both
  periods, in CI.
- The metal-only exercise's whole sign-off (`make signoff-eco`, about 25 minutes) runs outside CI, which
  stops at placement; CI runs the stage's five refusals.
- As in release 6.1: the BIST bus's buffers, the idle bench's `test=wake` runs outside the sign-off's extra
  bench, DR-29, the size (51,949 placed cells against the requirements' about 33,000; the locked limits plan
  66,000), and the density rules unmet on the block alone, which carries no fill.

## Release 6.1

Revision 6.1 changed the packer's rule for out-of-range exponents by metal only, as a chip takes a change
of function after tape-out. The change was made on release 6.0's routed base, which its `make base`
rebuilt byte for byte from commit 25ae91f in a worktree and checked against its digests: five spare cells
of two modules and 22 moved pins on Metal2 to Metal5, no cell added, moved, removed or resized. Release
6.0's RTL, flow, model and bench were not edited; the change of the packer, the model and the bench was
carried as patches that make applied to a copy. Its routed layout with the change marked is
`doc/images/minv_rev61_routed.png` (run 76). The make targets that this section names are those of
commit b5941f0.

**Release 6.1 is commit b5941f0.** From a clean checkout of that commit (a clone with history) with an
empty build folder, `make signoff` rebuilt release 6.0's base from commit 25ae91f byte for byte (both
digests checked), signed it off as release 6.0 was, SIGNOFF PASS for `minv`, `minv130` and both idle
configurations with every own check passing and every bad case failing as it must, then made the change
and gave SIGNOFF PASS for `minv_rev61` and `minv130_rev61` (32 passed each) and `minv-rev61-idle` and
`minv130-rev61-idle` (31 each), with the change's own checks passing and the stale patch refused, in 107 min
28 s; `signoff run --release` passed for `minv130_rev61` and `minv_rev61` on the same build, and `make
views` wrote the patched layout's views (runs 78 and 79, `runs/21-revision-6.1.rst`). The patched database
(`minv.odb`, sha256 80bbbadb...) is byte for byte run 76's, whose figures are below.

### Targets by grade and measured results (release 6.1)

Figures are the sign-off's on the patched layout (run 77, whole runs of the change's four configurations);
release 6.0's figure follows where the change moved it.

| target | specification | 120 MHz (`minv_rev61`) | 130 MHz (`minv130_rev61`) | run |
|---|---|---|---|---|
| the new rule, bit for bit against the patched model | every bench run, in range and out of range | every run passes; the patched bench fails on the base's RTL on exactly the tones out of range | the same | 77 |
| frozen against the base's DEF | ports, pins, pin order, outline, base layers, placement, clock tree, TopVia1 and TopMetal1 | 9 of 9; 0 cells added, removed, moved or resized; 12 nets rerouted | the same | 77 |
| core clock in `func` and `bist`, slow corner, 5% OCV, 0.25 ns | 8.333 / 7.692 ns; at 7.692 ns not below +0.05 ns | setup +0.697 ns (the base's); the change's endpoints +0.956 ns at worst | setup +0.056 ns (the base's sequencer path); the change's endpoints +0.315 ns at worst (release 6.0: +0.704) | 77 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.108 ns (fast); the change's endpoints +0.336 ns | the same | 77 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | met | met | 77 |
| power, sustained workload, typical corner | at most 42.5 / 46 mW | 41.94 mW (release 6.0: 41.94) | 45.44 mW (45.44) | 77 |
| power, idle (clock running, no traffic) | at most 10 mW at both clocks | 8.55 mW (8.55) | 9.27 mW (9.26) | 77 |
| static IR drop | 3% per rail | 0.084% (1.01 mV) | 0.092% (1.10 mV) | 77 |
| registers' clock arrivals, slow corner, spare flip-flops counted | within 0.30 ns | 0.256 ns (6,878 clock pins, 196 of them spares), as release 6.0 | the same | `make change-checks` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.669 to 0.849 ns, as release 6.0 | the same | `make change-checks` |
| stages, a lane's two stages | at least 4.17 ns; at most 13.6 ns | every stage at least 4.17 ns; the packer's rounding stage 6.214 ns (the change's path); lane pairs 12.01 to 12.43 ns | the same | `make change-checks` |
| fanout after cloning | at most 24 loads per datapath flop | 24 (the base's placed netlist); the routed netlist's loads equal the base's | the same | `make change-checks` |
| latency, interval, packet | 73 cycles, 22, 2,508 with no gap | 73, 22, 2,508 | 73, 22, 2,508 | bench `test=workload` |
| DRC, LVS, antenna | no marker | DRC 0 with the main rules, LVS passed, antenna passed; 0 markers with the extra rules too (862 rules, `make change-drc-extra`); 0 markers in 31 strict antenna rules (`make change-checks`) | the same | 77 |
| coverage, patched RTL and bench | 100% / 98.8% or better | 100% of lines, 98.8% of branches | the same | 77 |
| mutants, patched RTL and bench | no fewer than 27 of 30 and 18 of 20 | 27 of 30 and 18 of 20 (release 6.0's five survivors, none in the packer; the plan's 28 and 20 stay missed) | the same | 77 |
| faults | as now plus the new one | the clamp put back into the patched packer, caught by the bench; release 6.0's 13 of 13 in its own sign-off | the clamp, caught; release 6.0's 1 of 1 | 77, 78 |

### What was closed in revision 6.1

`runs/21-revision-6.1.rst` has the work. The new rule stands in the specification (Results and packing)
and the interface (output words, value rule, `status_singular`), each saying that release 6.0 clamps. The
patches in `eco/` change the packer alone, at the registers that the gate-level change feeds (the singular
flag's next state and the exponent field), the model and its tests, and the locked bench where the rule
changed, with a new run `test=range` for the edges of the review (`Eo + bias` at 127, 128, -128 and -129, a
zero product under biases 127 and -128, back-to-back packets changing bias both ways); `make
change-sources` applies them to a copy and stops on one that does not apply. The copy's reference netlist
comes from the project's synthesis. The base's slack at the changed endpoints was tabled in the flow and at
sign-off at both grades before the change list was written, and set its structure: the out-of-range term
from the clamp's own saturation selects, one gate after the adder, and two spare `buf_4` in place of the
base's `inv_2` repeaters on the 2.3 mm to channel S. Three change lists were tried (runs 74 to 76); the
third keeps every changed endpoint at +0.315 ns or more at 7.692 ns and within the cells' fanout limit. The
clamp put back into the patched packer is caught by the bench at both grades.

### What was open in revision 6.1

- Mutants: 27 of 30 and 18 of 20 on the patched RTL, release 6.0's five survivors, none in the packer; the
  one mutant drawn in the changed lines is caught by `test=range` (`doc/design_review.rst`, Surviving
  mutants).
- Two base repeaters of `pzero` on the route to channel S (`rebuffer4258`, `rebuffer14460`) are left driving
  nets with one load and none, and the base's or2 `_36026_` now computes a constant high; a metal-only
  change cannot remove them, and the next all-layer revision, which applies the patches to the sources,
  drops them.
- Release 6.0's 13 and 1 faults act on the frozen sources and are judged by the base's own sign-off, which
  `make signoff` runs; the change's configurations carry the clamp fault alone.
- The routed netlist has three lane flops at 25 loads through buffers and inverters, in the base and the
  change alike (the routing repairs'); the clone step's netlist, which the check holds, has 24.
- CI applies the patches, runs the patched model's tests and the patched bench with coverage and mutants at
  both grades and the clamp fault, and refuses a stale patch and the four bad change lists; the change list
  itself, the base's rebuild and the sign-off of both run only in `make signoff` (about two hours).
- As in release 6.0: 98 spare modules against the plan's 50 to 70, the BIST bus's buffers, the idle bench's
  wake runs outside the sign-off's extra bench, DR-29, the size (51,343 placed cells against the
  requirements' about 33,000), and the density rules unmet on the block alone, which carries no fill.

## Release 6.0

Revision 6 made the block ready for changes of function on the metal layers alone. The
base layers carry 98 spare modules (2,254 cells), each of two scan flip-flops behind a clock gate, drive-2
gates, a buffer, a delay cell, two antenna diodes and tie cells, placed so that every logic flip-flop lies
within 150 um of one, and within 120 um in the control units. A scripted stage, `make eco-metal`, rewires
spares from a change list on Metal2 to Metal5 while every other net keeps its wiring, and the sign-off's
`[frozen]` check judges the result against the base (`signoff/minv_eco.toml`, `signoff/minv130_eco.toml`).
The RTL, pins, interface, schedule, latency, outline and keep-out are release 5.0's, and both speed grades
stay: 120 MHz (level `minv`) and 130 MHz (level `minv130`) on one layout.

Its routed layout, with the spare modules outlined, is `doc/images/minv_rev6_routed.png` (run 70).

**Release 6.0 is commit 25ae91f.** From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command (`signoff`, installed on the machine) gave
**SIGNOFF PASS** for `minv` and `minv130` (31 passed each) and for both idle configurations, in 51 min 13 s,
with the project's own checks passing (`make check-spares` among them) and every bad case failing as it
must, and `signoff run --release` on the same build gave SIGNOFF PASS for `minv` and `minv130` (runs 72
and 73, `runs/20-revision-6.rst`). Only a run of that command that ends in SIGNOFF PASS is signed off. Its
routed database (`9_eco.odb`, sha256 0a909270...) is the base of every later metal-only change and is byte
for byte run 70's, whose figures are below. The metal-only stage's exercise on that base (run 71) passes
`[frozen]` and the logic, timing, electrical, antenna and clock checks at both grades; on the release
build the sign-off judged it whole at both grades, SIGNOFF PASS for `minv130_eco` and `minv_eco` (31 passed
each, 11 nets rerouted, no cell added, moved or resized; run 73). Release 5.0 (commit fc11045) and the releases before it stay
buildable from their commits and are described below.

### Targets by grade and measured results (release 6.0)

Figures are the sign-off's on run 70's layout, which the release run rebuilt byte for byte (whole runs of
both grades on both workloads, `runs/20-revision-6.rst`). Checks of the layout alone (hold at the fast
corner, shift, stages, fanout, DRC, LVS) hold for both grades.

| target | specification | 120 MHz (`minv`) | 130 MHz (`minv130`) | run |
|---|---|---|---|---|
| core clock in `func` and `bist`, slow corner, 5% OCV, 0.25 ns | 8.333 / 7.692 ns; at 7.692 ns not below +0.05 ns | setup +0.697 ns (release 5.0: +0.754) | setup +0.056 ns (release 5.0: +0.113) | 70 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.108 ns (fast) | +0.108 ns (fast) | 70 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | met | met | 70 |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met | met, inside 0.641 ns shorter | 70 |
| power, sustained workload, typical corner | at most 42.5 / 46 mW | 41.94 mW (release 5.0: 40.83), spares 0.18 mW | 45.44 mW (release 5.0: 44.23) | 70 |
| power, idle (clock running, no traffic) | at most 10 mW at both clocks | 8.55 mW (release 5.0: 7.77) | 9.26 mW (release 5.0: 8.41) | 70 |
| stages between bank read register and packer | at least 4.17 ns, at most about 6.8 ns | every stage at least 4.17 ns | the same | `make check-stages` |
| a lane's two stages | at most 13.6 ns (130 MHz) | 12.01 to 12.43 ns | the same | `make check-stages` |
| registers' clock arrivals, slow corner, spare flip-flops counted | within 0.30 ns | 0.256 ns (6,878 clock pins, 196 of them spares) | the same | `make check-clocks` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.669 to 0.849 ns | the same | `make check-clocks` |
| spare modules' reach | every logic flip-flop within about 150 um, denser in the control units | worst 135.7 um (east region), 112.7 um in the control units against 120 | the same | `make check-spares` |
| latency, interval, packet | 73 cycles, 22, 2,508 with no gap | 73, 22, 2,508 (20.9 us) | 73, 22, 2,508 (19.3 us) | bench `test=workload` |
| fanout after cloning | at most 24 loads per datapath flop | 24 | the same | `make check-fanout` |
| placed cells | about 45,000 at placement, 50,000 after the ECO | 48,009 placed, 51,343 after the ECO (2,254 spares) | the same | 70 |
| static IR drop | 3% per rail | 0.084% (1.01 mV) | 0.092% (1.10 mV) | 70 |
| DRC, LVS, antenna | no marker | 0 markers with the main and the extra rules (862, `signoff/minv_drc_extra.toml`), LVS passed, antenna passed; 0 markers in 31 strict antenna rules (`make antenna-strict`) on the base's GDS and on the exercise's | the same | 70, 71 |
| density rules (kit's, after fill) | the chip's, after its fill | **unmet on the block alone**, which carries no fill (release 5.0's run 62) | the same | 62 |
| coverage | 100% / 98.8% or better | 100% of lines, 98.8% of branches | the same | 70 |
| mutants | 28 of 30 and 20 of 20 or better (bar: 26 of 30, 14 of 20) | **27 of 30 and 18 of 20, missed**: release 5.0's five survivors, which change no port | the same | 70 |
| faults | each caught by a test | 13 of 13 | 1 of 1 | 70 |
| metal-only exercise | `[frozen]` and every check at both grades | frozen 9 of 9, 11 nets rerouted, no cell added, moved or resized | the same | 71 |

### What was closed in revision 6

`runs/20-revision-6.rst` has the work. The spare module of the plan (23 cells, five tie cells of at most eight
pins) is inserted after the first global placement, ahead of the tie splitting and the scan enable tree,
moved once to a cover of the flops' places after the timing-driven placement, topped up after cloning, and
held from the repairs (`flow/spares.tcl`). Its flip-flops are clock tree sinks behind their shut gate, on
the functional reset and `scan_en`. The sign-off's checks pass with the spares in, and the project's clock
check times spare flip-flops with their gates opened. A spare `nand2_2` into a routed net of 77 to 323 um
takes 0.095 to 0.218 ns at the slow corner, which sets the 150 um reach. Clock gates whose registers stand
across the output macro row or far away get a copy among them, and the output banks' clock branch a
repeater, which keep the register window at 0.256 ns with the spares. The flow's 0.169 ns gap to
sign-off on release 5.0's lane 5 path was traced (extraction 0.095 ns, the layout timer's joint-input delay
0.072 ns), and the metal-only stage keeps 0.06 ns of setup and 0.03 ns of fast hold in its own timing. The
worst static drop of release 4.0 (0.224%) was a clock tree root buffer at the unfed end of a Metal1 rail
beside output bank 1, which revision 5's placement moved away. The metal-only stage refuses a bad change
list (four cases in CI), and its exercise on the release base passes `[frozen]` at both grades. The
integration notes say how a later change is made (`doc/integration.rst`, Metal-only changes).

### What was open in revision 6

- Mutants: 27 of 30 and 18 of 20, release 5.0's survivors (`doc/design_review.rst`, Surviving mutants).
- Setup at 7.692 ns fell from +0.113 to +0.056 ns (sequencer, a control unit ringed by modules); it holds the
  +0.05 ns target, and leaves a change at 130 MHz little margin on that path.
- 98 modules (2,254 cells, 4.4% of the placed cells) where the plan expected 50 to 70 (1,000 to 1,400): a
  cover at 150 um, 120 um in the control units, of logic spread over three regions needs that many, and the
  reach is what `make check-spares` holds.
- The exercise's spare flip-flop joins chain 5, about 0.85 mm from its original, because both chains that
  cover channel S already hold one flop more than the others; the base's chains are not stitched to leave
  room for spares by region.
- The BIST bus keeps the repair's buffers; the idle bench's `test=wake` runs stay outside the sign-off's
  extra bench; one grid phase can never take a last beat (DR-29); as in release 5.0.
- The size: 51,343 placed cells after the ECO, against the requirements' about 33,000 (the locked limits plan
  66,000).
- The density rules are unmet on the block alone, which carries no fill (release 5.0's run 62).
- The metal-only exercise's whole sign-off (`make signoff-eco`, about 25 minutes) runs outside CI, which
  stops at placement; CI runs the stage's four refusals (`make eco-metal-bad`) and the spare check's bad case.

## Release 5.0

Revision 5 added a 130 MHz speed grade: one netlist and one layout, on release 4.0's outline with the same
pins, interface, schedule and latency in cycles, signed off at 130 MHz (7.692 ns, level `minv130`) as well
as at 120 MHz (8.333 ns, level `minv`), so that a chip whose core clock runs 8% faster takes the same GDS. At
130 MHz a 114-tone packet inverts in 19.3 us instead of 20.9 us. The flow builds the layout with the faster
grade's constraints, placed denser than release 4.0 (0.70 against 0.60), which shortens the wires enough to
pay for the faster clock: the sustained workload draws 40.8 mW at 120 MHz (release 4.0: 41.9 mW) and 44.2 mW
at 130 MHz. The packer holds the exponent bias in its own register beside its adder, and the ECO evens the
registers' clock branches on the extracted wires, so that their arrivals lie within 0.23 ns at the slow
corner (release 4.0: 0.57 ns).

Its routed layout is `doc/images/minv_rev5_routed.png` (run 54).

**Release 5.0 is commit fc11045.** From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command (`signoff`, installed on the machine) gave
**SIGNOFF PASS** for `minv` and `minv130` (31 passed each) and for both idle configurations, in 50 min 53 s,
with the project's own checks passing and every bad case failing as it must; `make views` wrote the hand-off
views (manifest: fc11045), and `signoff run --release` on the same build gave SIGNOFF PASS for `minv` and
`minv130` (run 59, `runs/19-release-5.rst`). Only a run of that command that ends in SIGNOFF PASS is signed
off. The figures below come from run 54, whose routed database run 59 rebuilt byte for byte. Commit 2136103,
which adds records, the CI order and two checks of the GDS, gave the same four SIGNOFF PASS from a fresh clone
with the same database (run 63).

### Targets by grade and measured results (release 5.0)

Figures are the sign-off's on run 54's layout (runs 55 to 58 judge it whole at both grades and on both
workloads). Checks of the layout alone (hold at the fast corner, shift, stages, fanout, DRC, LVS) hold for
both grades.

| target | specification | 120 MHz (`minv`) | 130 MHz (`minv130`) | run |
|---|---|---|---|---|
| core clock in `func` and `bist`, slow corner, 5% OCV, 0.25 ns | 8.333 / 7.692 ns | setup +0.754 ns | setup +0.113 ns | 55, 56 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.134 ns (fast) | +0.134 ns (fast) | 55, 56 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | met | met | 55, 56 |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met | met, inside 0.641 ns shorter | 55, 56 |
| power, sustained workload, typical corner | at most 42.5 / 46 mW | 40.83 mW (release 4.0: 41.89) | 44.23 mW | 54, 55, 56 |
| power, idle (clock running, no traffic) | at most 10 mW at both clocks | 7.77 mW (release 4.0: 7.67) | 8.41 mW | 57, 58 |
| power, a new equalizer address in every cycle | measured | 61.07 mW (release 4.0: 62.27) | - | `make power-modes` |
| stages between bank read register and packer | at least 4.17 ns, at most about 6.8 ns | 5.57 to 6.50 ns, routed (release 4.0: 5.97 to 7.09) | the same | `make check-stages` |
| a lane's two stages | at most 13.6 ns (130 MHz) | 12.21 to 12.79 ns (release 4.0: 13.30 to 14.11) | the same | `make check-stages` |
| registers' clock arrivals, slow corner | within 0.30 ns | 0.228 ns (release 4.0: 0.566) | the same | `make check-clocks` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.686 to 0.852 ns | the same | `make check-clocks` |
| hold cells | fewer than release 4.0's 1,494 | 1,440 | the same | `make power-classes` |
| latency, interval, packet | 73 cycles, 22, 2,508 with no gap | 73, 22, 2,508 (20.9 us) | 73, 22, 2,508 (19.3 us) | bench `test=workload` |
| fanout after cloning | at most 24 loads per datapath flop | 24 | the same | `make check-fanout` |
| placed cells | about 45,000 at placement, 50,000 after the ECO | 45,759 placed, 49,295 after the ECO | the same | 54 |
| static IR drop | 3% per rail | 0.091% (1.09 mV) fed over every TopMetal1 pin (release 4.0: 0.224%) | 0.098% (1.18 mV) | 55, 56 |
| DRC, LVS | no marker | 0 markers with the main and the extra rules (`signoff/minv_drc_extra.toml`), LVS passed | the same | 54, 55, 56 |
| density rules (kit's, after fill) | the chip's, after its fill | **unmet on the block alone**, which carries no fill: every minimum but GatPoly's, no maximum (`signoff/minv_density.toml`) | the same | 62 |
| antenna rules, each layer with only the diffusion joined up to it | no marker (the project's own check) | 0 markers in 31 rules (`make antenna-strict`) | the same | 61 |
| coverage | 100% / 98.8% or better | 100% of lines, 98.8% of branches | the same | 55, 56 |
| mutants | 28 of 30 and 20 of 20 or better (bar: 26 of 30, 14 of 20) | **27 of 30 and 18 of 20, missed**: the five survivors change no port (below) | the same | 55, 56 |
| faults | each caught by a test | 13 of 13 | 1 of 1 (the bias register from the wrong stage) | 55, 56 |

The bench (ten runs, locked) checks every tone bit for bit against the model, and the read-port rules, BIST
and resets against the interface. The project's own benches check what the locked bench leaves: the
read-port bench (`tests/power`, sixteen runs) `eq_rdata` and `bist_dout` in every cycle through holds
across writes, half changes, resets, BIST entry and exit and every interface edge that the interface
states, and the throughput of back-to-back packets for the idle configurations; the idle bench
(`tests/idle`, eleven runs) a packet after idle with random state deposited into every gated register, a
last beat in every phase of the grid, one-tone packets and last tones whose input shift and `e1` differ
from the tone before, a reset with the gates open, a packet in the first allowed cycle after reset and BIST
exit, and the bias, bank select and tone count changed between gap-free packets. Every bench runs at both
grades' periods, in the sign-off's two-state simulator and in the team's four-state one. The routed netlist
is proven equal to the RTL by the sign-off's `equiv` and `rtl` checks, and the placed netlist by `make
equivalence`.

### What was closed in revision 5

`runs/18-revision-5.rst` has the work: release 4.0's layout timed at 7.692 ns and its failing endpoints by
class, the layout built at 7.692 ns, the density that paid for it in power, the packer's bias register, the
operand select copies that the 130 MHz layout did not need, the clock tree's late gated branches traced to
the routed Metal5 capacitance and evened in the ECO, the BIST bus, and power by class at both clocks. The
idle configurations (`signoff/minv_idle.toml`, `signoff/minv130_idle.toml`) now run every check with the
power check on the read-port bench's idle run, so release 4.0's four open goal rows are gone. The idle
bench changes the bias, bank select and tone count between gap-free packets at both periods (design review
DR-33), and four faults plant a register loaded from the wrong stage at that boundary.

### What was open in revision 5

- Mutants: 27 of 30 and 18 of 20, the survivors of release 4.0 (the sign-off's bars, 26 and 14, pass). None
  of the five changes a port in any cycle; `doc/design_review.rst` (Surviving mutants) gives each one's
  reason cycle by cycle. The draw and the design stay as they are.
- The BIST bus keeps the repair's buffers (1,643 below its registers). Two planned buses were tried (runs 50
  and 51) and neither was smaller: each of the 1,164 BIST pin bits of the macros needs its own driver.
- The idle bench's `test=wake` runs are not in the sign-off's extra bench, since the mutants check builds the
  design flat; they run in `make bench-idle`, in CI and in the faults' command. One of the 22 grid phases can
  never take a last beat (design review DR-29).
- The size. 49,295 placed cells after the ECO, half again the plan's first 33,000 (design review R3-1). The
  locked limits plan 66,000 placed cells, twice the requirements' 33,000; the design meets the locked figure
  and misses the required one.
- The density rules are unmet: the block carries no fill, so the sign-off's DRC with the kit's density rules
  on (`signoff/minv_density.toml`, run 62) fails on every minimum but GatPoly's, globally and in 800 um
  windows, with no maximum exceeded and no other marker. The chip's fill must fill inside the outline
  (`doc/integration.rst`, Fill and density). The kit's extra DRC rules run in a configuration of their own
  (`signoff/minv_drc_extra.toml`).
- The flow's own routed timing reads -0.008 ns at 7.692 ns on one lane 5 path in `bist`, where sign-off reads
  +0.113 ns worst; sign-off's extraction is the judge.
- The equivalence check of the netlist after the clone step pairs each copy with its original first
  (`scripts/pair_clones.py`), which assumes that a copy without reset powers up with its original's value.
  The sign-off's `equiv` and `rtl` checks pass without that assumption.

## Release 4.0

Release 4.0 is commit 95ae6eb. From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command gave SIGNOFF PASS (31 passed) in 20 min
46 s, and `signoff run signoff/minv.toml --release` on the same build passed (run 42,
`runs/17-release-4.rst`). Its routed layout is `doc/images/minv_rev4_routed.png` (run 39). It stops the
datapath when no tone is in flight (`runs/16-revision-4.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.244 ns, TNS 0 (func and bist) | 39, 40 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.143 ns (fast) | 39, 40 |
| power, sustained workload, typical corner | at most 42.5 mW | 41.89 mW (release 3.0: 41.71 mW) | 39, 40 |
| power, idle, typical corner | at most 10 mW | 7.67 mW (release 3.0: 36.5 mW) | 39, `make power-modes` |
| placed cells | about 45,000 at placement, 50,000 after the ECO | 45,696 placed, 49,360 after the ECO | 39 |
| stages between bank read register and packer | every worst path at least 4.17 ns | 5.97 to 7.09 ns, routed | 40, `make check-stages` |
| static IR drop | 3% per rail | 0.224% fed over every TopMetal1 pin, 0.407% from the pins' ends alone | 39, 41, `make ir-feed` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.648 to 0.854 ns | 40, `make check-clocks` |
| DRC, LVS | no marker | 0 markers with the main and the extra rules, LVS passed | 39, 40 |
| coverage, mutants | 28 of 30 and 20 of 20 (bar 26, 14) | 100% of lines, 98.8% of branches; 27 of 30, 18 of 20 | 40 |

## Release 3.0

Release 3.0 is commit 2cb76a6. From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command gave SIGNOFF PASS (31 passed) in 14 min
33 s, and `signoff run signoff/minv.toml --release` on the same build passed (run 35,
`runs/14-release-3.rst`). Its routed layout is `doc/images/minv_rev3_routed.png` (run 34).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.407 ns, TNS 0 (func and bist) | 34, 35 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.140 ns (fast) | 34, 35 |
| power, sustained workload, typical corner | at most 50 mW | 41.7 mW (62.2 mW in release 2.0) | 34, 35 |
| power, other workloads | measured | idle 36.5 mW, a new equalizer address in every cycle 61.8 mW | 34, `make power-modes` |
| placed cells | about 45,000 at placement, 50,000 after the ECO | 45,425 placed, 49,905 after the ECO | 34 |
| stages between bank read register and packer | every worst path at least 4.17 ns | 5.25 to 6.95 ns, routed | 34, `make check-stages` |
| static IR drop | 3% per rail | 0.102% fed over every TopMetal1 pin, 0.317% from the pins' ends alone | 34, `make ir-feed` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.662 to 0.885 ns | 34, `make check-clocks` |
| DRC, LVS | no marker | 0 markers with the main and the extra rules, LVS passed | 34, 35 |
| coverage, mutants | 26 of 30, 14 of 20 | 100% of lines, 98.8% of branches; 28 of 30, 20 of 20 | 34 |

## Release 2.0

Release 2.0 is commit f72b16b, the earlier release. From a clean checkout of that commit, `make signoff`
rebuilt every stage to the GDS and the sign-off command gave SIGNOFF PASS (30 passed), and `signoff run
signoff/minv.toml --release` on the same build passed (run 27, `runs/12-release-2.rst`); it was rebuilt
again with the same figures as run 28. Its routed layout is `doc/images/minv_rev2_routed.png` (run 26).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.231 ns, TNS 0 (func and bist) | 26, 27 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.089 ns (fast) | 26, 27 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | setup +29.389 ns (a `scan_en` path); every chain shifts | 26, `make check-scan` |
| placed cells | about 45,000 at placement, 49,000 after the ECO | 44,958 placed, 49,443 after the ECO | 26 |
| stages between bank read register and packer | every worst path at least 4.17 ns | 5.88 to 7.00 ns, routed | 26, `make check-stages` |
| static IR drop | 3% per rail | 0.112% fed over every TopMetal1 pin, 0.367% from the pins' ends alone | 26, `make ir-feed` |
| power, sustained workload | | 62.2 mW (22.3 mW in the SRAMs) | 26 |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.712 to 0.967 ns | 26, `make check-clocks` |
| DRC, LVS | no marker | 0 markers with the main and the extra rules, LVS passed | 26 |
| coverage, mutants | 26 of 30, 14 of 20 | 100% of lines, 98.8% of branches; 28 of 30, 20 of 20 | 26 |

## Release 1.0

Release 1.0 is commit 7046333, the earlier release, signed off against the outline limit of its time (a die
of at most 3,982,000 um2, for its outline of 2,444.16 x 1,629.18 um; the limit now holds revision 2's
outline, 3,656,100 um2). From a clean checkout of that commit, `make signoff` rebuilt every stage to the GDS
and the sign-off command gave SIGNOFF PASS (30 passed), and `signoff run signoff/minv.toml --release` on the
same build passed (run 12, `runs/09-release.rst`). Its figures come from run 11 (commit 78636cf):

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.240 ns, TNS 0 (func and bist) | 11, 12 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.129 ns (fast), +0.370 ns (slow) | 11, 12 |
| scan shift mode | 40 ns | setup +29.98 ns, every chain shifts | 11, 12, `make check-scan` |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met (`sdc`, `slack`) | 11, 12 |
| multipliers | 6 to 10, nearest 33,000 placed cells | 6 (every count from 6 to 10 lies far above) | 03, 04 |
| placed cells | about 64,000 (first estimate 33,000) | 64,175 | 11, 12 |
| tone interval | at most ceil(128 / multipliers) = 22 | 22 cycles | bench `test=workload` |
| 114-tone packet | 114 intervals, no gap | 2,508 cycles (20.9 us) | bench `test=workload` |
| latency, first read to last write | at most 80 cycles, the same for every tone | 71 cycles | `make check-latency` |
| stages between bank read register and packer | every worst path at least 4.17 ns | 5.56 to 7.08 ns | 11, `make check-stages` |
| fanout after cloning | at most 24 loads per datapath flop | 24 | 11, `make check-fanout` |
| outline | frozen 2,444.16 x 1,629.18 um, 1.5 : 1 | exact; 53.0% of the core less the keep-out | `make check-floorplan` |
| keep-out | south-east, 30% x 35%, no cells, no wiring | 733.44 x 570.78 um, empty; rows 1.92 um short of it | `make check-floorplan`, `make check-lef` |
| corridor beside the output banks | at least 150 um | 309.47 um | `make check-floorplan` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5 | 11 (`routing`) |
| static IR drop | 3% per rail | 0.107% fed over every TopMetal1 pin, 0.35% from the pins' ends alone | 11, `make ir-feed` |
| power, sustained workload | | 62.0 mW (22.3 mW in the SRAMs) | 11, 12 |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.737 to 0.987 ns | 11, `make check-clocks` |
| DRC, LVS | no marker | 0 with the main and the extra rules, LVS passed | 11, `runs/08-closure.rst` |
| coverage | | 100% of lines, 98.2% of branches | 11, 12 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 11, 12 |

Release 1.0's routed layout is `doc/images/minv_routed.png` (run 11).

## Hand-off

`make views` writes into `build/flow/views/` the views of release 7.1's layout: the GDS, the abstract LEF
(keep-out free on every layer), the netlist, the constraints of `func` and `bist` at each grade and of
`shift` without the port drivers, Liberty (with `bist_en`'s setup and hold arcs) and SPEF at the slow,
typical and fast corners (one corner a session, one set for both grades), the clone list, the scan-chain list (spare flip-flops marked) and the
spare list, with `manifest.txt` naming each file, the commit and the database it came from.
`doc/integration.rst` gives what the chip needs beyond the views, with both grades' budgets, the scan test
time, and how a metal-only change is made against release 7.1's base, with the room that each unit leaves
(Metal-only changes). None of the views is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `model/` | bit-exact Python model, dataflow graph, vector generator |
| `sched/` | modulo scheduler and its checker; writes `rtl/minv_schedule_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file; `minv.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and check inputs that the project writes, the read-port bench (`tests/power`), the idle bench (`tests/idle`), the scan and four-state benches, the sequencer's proofs (`tests/formal`), and the faults that the sign-off plants (`tests/faults`) |
| `constraints/` | SDC by mode (`func.sdc`, `bist.sdc`, `shift.sdc`), the port drivers, and the sign-off files `minv_*.sdc` |
| `flow/` | layout scripts, one per stage, the spare modules and the metal-only stage, and their settings |
| `eco/` | change lists of the metal-only stage (release 7.0's exercise in `eco/release-7.0`, not built here) |
| `scripts/`, `mk/` | the project's own checks, the views' rules and pictures |
| `signoff/` | sign-off configurations of both speed grades, their idle configurations, the metal-only exercise's configurations, the extra-rules DRC, density and power-modes configurations and the locked limits |
| `runs/` | runs table, run records, `signoff.csv` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building

The project needs the machine's `signoff` command, which is its sign-off, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with numpy, pytest and ortools, SymbiYosys with Yices for the proofs, Verilator for
the bench with assertions, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.

    make signoff           # every stage to the GDS, the four configurations one whole run at a time, the project's own checks and bad cases
    make views             # hand-off views with their manifest
    make placed            # synthesis to the placed database (what CI runs)
    make gds timing        # routing, ECO, GDS, timing of every mode and corner
    make eco-metal         # the metal-only exercise of eco/exercise.changes on the routed base
    make signoff-eco       # that exercise judged whole at both grades against the base ([frozen])
    make formal formal-bad # the sequencer's slot registers proved, and the proofs failing on a late copy
    make bench-assertions  # the locked bench with the RTL's assertions on (BENCH_PERIOD_NS=7.692 for 130 MHz)
    make unit-slack        # worst setup slack by unit at both grades, from the sign-off folders
    make routed-picture    # the routed layout with the spare modules outlined
    make check-spares      # the spare modules' reach, contents, ties and places
    make model-boundary    # every port of the timing models against the routed block less the uncertainty
    make antenna-strict    # the kit's antenna rules on the GDS, each layer with only the diffusion joined up to it
    make scan-enable-slack SIGNOFF_OUT=build/signoff/minv   # scan_en's worst slack in shift
    make placed-classes    # placed cells by class at each built stage
    make checks checks-bad # the project's own checks and their bad cases
    make synth-units       # synthesis by unit (MULTIPLIERS=6 or 8)
    make bench-four-state  # every bench run in the four-state simulator
    make bench-read        # the read-port bench in the sign-off's simulator
    make bench-read-four-state   # the read-port bench in the four-state simulator
    make bench-idle bench-idle-four-state   # the idle bench in both simulators
    make bench-read bench-idle BENCH_PERIOD_NS=7.692   # either bench at the 130 MHz grade's period
    make check-gates       # every gate's window from the schedule tables, and tones replayed from stale registers
    make gate-placement    # registers, tree cells and spread behind each clock gate
    make power-classes SIGNOFF_OUT=build/signoff/minv   # power by class from a sign-off run
    make power-modes       # power when idle at both clocks (held to its goal) and with a new equalizer address in every cycle
    FLOW_OUTLINE_TRIAL=1 make placed   # a trial outline by the outline rule, in its own BUILD
    bash .ci/run           # what CI runs

`build/` is never committed.
