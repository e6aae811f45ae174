# MINV

MINV is the per-tone 4x4 MMSE matrix inverter of an 802.11n 4x4 baseband. For each tone it takes the
regularized covariance (a Hermitian 4x4 matrix as sixteen Q1.15 values) from the channel estimator over a
128-bit AXI4-Stream, inverts it on six 18x18 multiply-accumulate lanes that run a fixed modulo schedule, and
leaves the sixteen results in block floating point in output banks that the equalizer reads by tone index.
It is one flat level on IHP SG13G2 at 120 MHz, with four 1P 256x64 and four 2P 512x32 SRAMs and a fixed
outline of 2,341.92 x 1,561.14 um with a PLL keep-out in the south-east corner.

This is revision 4, which stops the datapath when no tone is in flight, with the outline, the schedule, the
latency and every port's behaviour those of release 3.0. The lanes' registers sit behind one clock gate a
lane, open from the cycle before a tone's bank read through its last stage; every gate that the schedule
opens by phase is qualified by the valid bit of the tone whose value it moves, and the operand selects and
round picks decode zero with no tone in flight, so in idle the multipliers' inputs and every register of
the schedule stand still. Idle, with the clock running and no traffic, the block draws 7.7 mW at the
typical corner against release 3.0's 36.5 mW, and 41.9 mW on the sustained workload (release 3.0: 41.7
mW). In service the block waits for most of its time (a 114-tone packet loads in 228 cycles and inverts in
2,508), so the idle figure sets its average power.

![routed layout of revision 4](doc/images/minv_rev4_routed.png)

*The routed layout of revision 4 (run 39), drawn from the GDS by `make routed-picture`: the input banks (IB)
face the datapath channel in the north, the output banks (OB) face channel S west of the keep-out, and the
east region above the keep-out holds the reciprocal, packer, read port and BIST bus.*

**Release 4.0 is commit 95ae6eb.** From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command (`signoff`, installed on the machine) gave
**SIGNOFF PASS** (31 passed) in 20 min 46 s, with the project's own checks passing and every bad case
failing as it must; `make views` wrote the hand-off views, and `signoff run signoff/minv.toml --release` on
the same build gave `SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels` (run 42,
`runs/17-release-4.rst`). Only a run of that command that ends in SIGNOFF PASS is signed off. The figures
below come from run 39, whose routed database run 42 rebuilt byte for byte.

## Revision 4: targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| power, idle (clock running, no traffic), typical corner | at most 10 mW | 7.67 mW (release 3.0: 36.5 mW) | 39, `make power-modes` (`signoff/minv_idle.toml`) |
| power, sustained workload, typical corner | at most 42.5 mW | 41.89 mW (release 3.0: 41.71 mW) | 39, 40 (`power`, `goals`) |
| power, a new equalizer address in every cycle | measured | 62.27 mW (release 3.0: 61.76 mW) | 39, `make power-modes` |
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.244 ns, TNS 0 (func and bist) | 39, 40 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.143 ns (fast) | 39, 40 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | met; every chain shifts through every new gate in test enable | 40, `make check-scan` |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met (`sdc`, `slack`, `constrained`); a buffer at every port | 40 |
| multipliers | 6 to 10, nearest 33,000 placed cells | 6 (the lowest count) | 15, 16 |
| placed cells | about 45,000 at placement, 50,000 after the ECO (first estimate 33,000) | 45,696 placed, 49,360 after the ECO | 39 |
| tone interval | at most ceil(128 / multipliers) = 22 | 22 cycles | bench `test=workload` |
| 114-tone packet | 114 intervals, no gap | 2,508 cycles (20.9 us) | bench `test=workload` |
| latency, first read to last write | at most 80 cycles, the same for every tone | 73 cycles | `make check-latency` |
| stages between bank read register and packer | every worst path at least 4.17 ns, about 7 ns at most | 5.97 to 7.09 ns, routed | 40, `make check-stages` |
| fanout after cloning | at most 24 loads per datapath flop | 24 | 40, `make check-fanout` |
| gate windows | every schedule load inside its gate's opening | lanes load at the end of cycles 2 to 60, gate open -1 to 87 | `make check-gates` |
| outline, keep-out, layers | frozen 2,341.92 x 1,561.14 um; keep-out empty; signals Metal1 to Metal5 | exact, empty, Metal2 to Metal5 | `make check-floorplan`, 40 |
| static IR drop | 3% per rail | 0.224% fed over every TopMetal1 pin (release 3.0: 0.102%), 0.407% from the pins' ends alone | 39, 41, `make ir-feed` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.648 to 0.854 ns | 40, `make check-clocks` |
| DRC, LVS | no marker | 0 markers with the main and the extra rules (862 rules, `signoff/minv_drc_extra.toml`), LVS passed | 39, 40 |
| coverage | 100% / 98.8% or better | 100% of lines, 98.8% of branches | 40 |
| mutants | 28 of 30 and 20 of 20 or better (bar: 26 of 30, 14 of 20) | **27 of 30 and 18 of 20, missed**: three new survivors change no port (below) | 40 |
| faults of the gates' timing | each caught by a test | 9 of 9 (four new) fail the project's benches | 40 (`faults`) |

## Power by class against release 3.0

Typical corner, the sign-off's per-instance report summed by `make power-classes` (mW, cells or flops in
parentheses):

| class | 3.0 sustained (run 34) | 3.0 idle (run 34) | 4.0 sustained (run 39) | 4.0 idle (run 39) |
|---|---|---|---|---|
| SRAMs | 5.18 | 0.53 | 5.18 | 0.53 |
| gated flops | 5.94 (5,288) | 5.02 (5,288) | 13.20 (6,171) | 0.34 (6,171) |
| free flops | 10.04 (1,366) | 10.25 (1,366) | 2.91 (510) | 2.68 (510) |
| clock tree | 5.92 (1,785) | 5.72 (1,785) | 6.00 (1,820) | 3.23 (1,820) |
| clock gates | 0.47 | 0.45 | 0.52 | 0.36 |
| repair buffers | 5.31 | 5.19 | 4.73 | 0.01 |
| hold cells | 0.13 | 0.15 | 0.13 | 0.14 |
| other logic (datapath) | 8.71 (8.47) | 9.15 (8.89) | 9.21 (8.94) | 0.36 (0.02) |
| total | 41.71 | 36.46 | 41.89 | 7.67 |

The bench (ten runs, locked) checks every tone bit for bit against the model, and the read-port rules, BIST
and resets against the interface. The project's own benches check what the locked bench leaves: the
read-port bench (`tests/power`, fifteen runs) `eq_rdata` and `bist_dout` in every cycle through holds
across writes, half changes, resets, BIST entry and exit and every interface edge that the interface
states, and the idle bench (`tests/idle`, eight runs) a packet after idle with random state deposited into
every gated register, a last beat in every phase of the grid, one-tone packets and last tones whose input
shift and `e1` differ from the tone before, a reset with the gates open and a packet in the first allowed
cycle after reset and BIST exit. All run in the sign-off's two-state simulator and in the team's
four-state one. The routed netlist is proven equal to the RTL by the sign-off's `equiv` and `rtl` checks,
and the placed netlist by `make equivalence`.

## What is closed in revision 4

`runs/16-revision-4.rst` has the work: power by class on both workloads before and after, the gates and
their windows, the flop copies and the gates' reset term, the ECO's margin set from three measured timings
after the flow's extraction was found to take a tenth of the kit's via resistance, the scan enable tree's
slew, the clock tree read by gate, and the congestion. `runs/15-timing-models.rst` traces the timing
models' apparent 0.25 and 0.05 ns difference (design review DR-25) to the routed figure it was read
against; `make model-boundary` now holds every input and output of the models to the routed block less
the uncertainty, and fails otherwise. `doc/interface.rst` states every edge that the read-port bench left
unjudged in revision 3 (DR-23), and the bench judges each.

## What is open in revision 4

- Mutants: 27 of 30 and 18 of 20 against revision 3's 28 and 20 (the sign-off's bars, 26 and 14, pass).
  Survivors 20 and 21 are revision 3's. The three new ones change no port in any cycle: 18 steps the
  store chain of `T00r` in every cycle but the right one, and position 0 still holds the same value
  through the chain's last read; 97 drops the lanes' gate's reset term, which matters only to the layout's
  flop copies, absent in the RTL; 106 loads the normalizer's result registers in every cycle, from inputs
  that hold until its last read. No port-level test can catch them, and the draw and the design stay as
  they are.
- The idle bench's `test=wake` runs (random state deposited into the datapath) are not in the sign-off's
  extra bench, since the mutants check builds the design flat; they run in `make bench-idle`, in CI and in
  the faults' command. One of the 22 grid phases can never take a last beat (design review DR-29).
- The registers' clock arrivals spread over 0.566 ns at the slow corner (release 3.0: 0.301 ns); the
  latest are the BIST bus registers behind their gate. Sign-off passes with it.
- The size. 49,360 placed cells after the ECO, half again the plan's first 33,000 (design review R3-1). The
  locked limits plan 66,000 placed cells, twice the requirements' 33,000; the design meets the locked figure
  and misses the required one.
- The density rules were not run, because the flow places no metal fill. The kit's extra DRC rules run in a
  configuration of their own (`signoff/minv_drc_extra.toml`).
- The BIST bus keeps its repeater trees (about 1,400 cells, design review DR-18).
- The equivalence check of the netlist after the clone step pairs each copy with its original first
  (`scripts/pair_clones.py`), which assumes that a copy without reset powers up with its original's value.
  The sign-off's `equiv` and `rtl` checks pass without that assumption.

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

`make views` writes into `build/flow/views/` the GDS, the abstract LEF (keep-out free on every layer), the
netlist, the constraints of `func`, `bist` and `shift` without the port drivers, Liberty and SPEF at the
slow, typical and fast corners (one corner a session), the clone list and the scan-chain list, with
`manifest.txt` naming each file and the commit and database it came from. `doc/integration.rst` gives what
the chip needs beyond the views, with revision 4's figures. None of the views is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `model/` | bit-exact Python model, dataflow graph, vector generator |
| `sched/` | modulo scheduler and its checker; writes `rtl/minv_schedule_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file; `minv.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and check inputs that the project writes, the read-port bench (`tests/power`), the idle bench (`tests/idle`), the scan and four-state benches, and the faults that the sign-off plants (`tests/faults`) |
| `constraints/` | SDC by mode (`func.sdc`, `bist.sdc`, `shift.sdc`), the port drivers, and the sign-off files `minv_*.sdc` |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/`, `mk/` | the project's own checks, the views' rules and pictures |
| `signoff/` | sign-off configurations of both speed grades, their idle configurations, the extra-rules DRC and power-modes configurations and the locked limits |
| `runs/` | runs table, run records, `signoff.csv` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building

The project needs the machine's `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with numpy,
pytest and ortools, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names.

    make placed            # synthesis to the placed database
    make gds timing        # routing, ECO, GDS, timing of every mode and corner
    make signoff           # all of it, the sign-off command, and the project's own checks
    make views             # hand-off views with their manifest
    make model-boundary    # every port of the timing models against the routed block less the uncertainty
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
