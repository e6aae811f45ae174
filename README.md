# MINV

MINV is the per-tone 4x4 MMSE matrix inverter of an 802.11n 4x4 baseband. For each tone it takes the
regularized covariance (a Hermitian 4x4 matrix as sixteen Q1.15 values) from the channel estimator over a
128-bit AXI4-Stream, inverts it on six 18x18 multiply-accumulate lanes that run a fixed modulo schedule, and
leaves the sixteen results in block floating point in output banks that the equalizer reads by tone index.
It is one flat level on IHP SG13G2 at 120 MHz, with four 1P 256x64 and four 2P 512x32 SRAMs and a fixed
outline of 2,341.92 x 1,561.14 um with a PLL keep-out in the south-east corner.

This is revision 3, a power recovery of release 2.0 with the outline, the schedule, the latency and every
port's behaviour unchanged. Each output bank's port B reads only when the applied word (output half and
address) changes, when the bank's own port A writes the held word, or after a reset or BIST, instead of in
every cycle. Registers that stand still between loads (the stream data, `eq_rdata` and the banks' read
registers, the banks' addresses and the BIST bus) sit behind clock gates, and the clock tree's leaves gather
up to 8 sinks within 120 um. On the sustained workload the block draws 41.7 mW at the typical corner
against release 2.0's 62.2 mW.

![routed layout of revision 3](doc/images/minv_rev3_routed.png)

*The routed layout of revision 3 (run 34), drawn from the GDS by `make routed-picture`: the input banks (IB)
face the datapath channel in the north, the output banks (OB) face channel S west of the keep-out, and the
east region above the keep-out holds the reciprocal, packer, read port and BIST bus.*

**Release 3.0 is commit 2cb76a6.** From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command (`signoff`, installed on the machine) gave
**SIGNOFF PASS** (31 passed) in 14 min 33 s, with the project's own checks passing; `make views` wrote the
hand-off views, and `signoff run signoff/minv.toml --release` on the same build gave `SIGNOFF PASS minv: 31
passed; not applicable: frozen, rebuilt, levels` (run 35, `runs/14-release-3.rst`). Only a run of that
command that ends in SIGNOFF PASS is signed off. The figures below come from run 34, whose routed database
run 35 rebuilt byte for byte.

## Revision 3: targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.407 ns, TNS 0 (func and bist) | 34, 35 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.140 ns (fast) | 34, 35 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | setup +28.736 ns (a `scan_en` path); every chain shifts | 34, `make check-scan` |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met (`sdc`, `slack`, `constrained`); a buffer at every port | 34 |
| power, sustained workload, typical corner | at most 50 mW | 41.7 mW (62.2 mW in release 2.0) | 34, 35 (`power`, `goals`) |
| power, other workloads | measured | idle 36.5 mW, a new equalizer address in every cycle 61.8 mW | 34, `make power-modes` |
| multipliers | 6 to 10, nearest 33,000 placed cells | 6 (the lowest count) | 15, 16 |
| placed cells | about 45,000 at placement, 50,000 after the ECO (first estimate 33,000) | 45,425 placed, 49,905 after the ECO | 34 |
| tone interval | at most ceil(128 / multipliers) = 22 | 22 cycles | bench `test=workload` |
| 114-tone packet | 114 intervals, no gap | 2,508 cycles (20.9 us) | bench `test=workload` |
| latency, first read to last write | at most 80 cycles, the same for every tone | 73 cycles | `make check-latency` |
| stages between bank read register and packer | every worst path at least 4.17 ns, about 7 ns at most | 5.25 to 6.95 ns, routed | 34, `make check-stages` |
| fanout after cloning | at most 24 loads per datapath flop | 24 | 34, `make check-fanout` |
| outline | frozen 2,341.92 x 1,561.14 um, 1.5 : 1 | exact | `make check-floorplan` |
| keep-out | south-east, 30% x 35%, no cells, no wiring | 702.72 x 548.10 um, empty on every layer and in the abstract | `make check-floorplan`, `make check-lef` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5 | 34 (`routing`) |
| static IR drop | 3% per rail | 0.102% fed over every TopMetal1 pin, 0.317% from the pins' ends alone | 34, `make ir-feed` |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.662 to 0.885 ns | 34, `make check-clocks` |
| DRC, LVS | no marker | 0 markers with the main and the extra rules, LVS passed | 34, 35 |
| coverage | | 100% of lines, 98.8% of branches | 34 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 34 |
| faults of the read rule and the BIST gate | each caught by a test | 5 of 5 fail the read-port bench | 34 (`faults`) |

## Power by class against release 2.0

Sustained workload, typical corner, the sign-off's per-instance report summed by `make power-classes`:

| class | release 2.0 (run 28) | revision 3 (run 34) |
|---|---|---|
| output banks | 19.35 mW | 2.24 mW |
| input banks | 2.94 mW | 2.94 mW |
| gated flops | 6.06 mW (4,722) | 5.94 mW (5,288) |
| free flops | 12.72 mW (1,916) | 10.04 mW (1,366) |
| clock tree | 7.02 mW (2,857 cells) | 5.92 mW (1,785 cells) |
| clock gates | 0.43 mW | 0.47 mW |
| repair buffers | 4.48 mW | 5.31 mW |
| hold cells | 0.15 mW | 0.13 mW |
| other logic | 9.05 mW | 8.71 mW |
| total | 62.20 mW | 41.71 mW |

The bench (ten runs, locked) checks every tone bit for bit against the model, and the read-port rules, BIST
and resets against the interface. The project's own read-port bench (`tests/power`, ten runs) checks
`eq_rdata` and `bist_dout` in every cycle through holds across writes, half changes, resets, BIST entry and
exit, and every port of every bank. Both run in the sign-off's two-state simulator and in the team's
four-state one (`make bench-four-state`, `make bench-read-four-state`). The routed netlist is proven equal to
the RTL by the sign-off's `equiv` and `rtl` checks, and the placed netlist by `make equivalence`.

## What is closed in revision 3

`runs/13-revision-3.rst` has the work: power by class before and after, the read rule and the kit's
`B_DOUT` behaviour, the gated registers and what each saved, the clock tree read by level and the leaf
setting chosen from two trials, the SRAM branches set in two passes, the output port buffers, the idle and
every-cycle power, the read-port bench and the five faults that it catches, the sign-off excerpts and the
worst paths of every mode.

## What is open in revision 3

- Idle power is 36.5 mW: the lanes, the operand selects and the phase register run their schedule with no
  tone in flight, and no gate stops them (`doc/specification.rst`, Power).
- The size. 49,905 placed cells after the ECO, half again the plan's first 33,000 (design review R3-1). The
  locked limits plan 66,000 placed cells, twice the requirements' 33,000; the design meets the locked figure
  and misses the required one.
- The ECO's setup repair added 733 buffers (0.65 mW) where the detailed route landed at +0.27 ns, under the
  ECO's 0.35 ns margin.
- The registers' clock arrivals spread over 0.301 ns at the slow corner (release 2.0: 0.272 ns), from the
  larger leaves; sign-off passes with it.
- The density rules were not run, because the flow places no metal fill. A release of over 10,000 cells
  leaves the kit's extra DRC rules out, so they ran in a configuration of their own
  (`signoff/minv_drc_extra.toml`), with no marker on the release layout. The timing models read the
  routed output arrivals within 2.1 ps with the chip's derate, but give the stream inputs' setup and hold
  needs 0.25 and 0.05 ns smaller than the routed block, the clock uncertainty (design review DR-25).
- The BIST bus keeps its repeater trees (about 1,400 cells, design review DR-18), and mutants 20 and 21
  survive; neither changes a port in any cycle (`doc/specification.rst`, Verification).
- The equivalence check of the netlist after the clone step pairs each copy with its original first
  (`scripts/pair_clones.py`), which assumes that a copy without reset powers up with its original's value.
  The sign-off's `equiv` and `rtl` checks pass without that assumption.
- The interface leaves a few edges open that both benches leave unjudged (design review DR-23).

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
the chip needs beyond the views, with revision 3's figures. None of the views is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `model/` | bit-exact Python model, dataflow graph, vector generator |
| `sched/` | modulo scheduler and its checker; writes `rtl/minv_schedule_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file; `minv.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and check inputs that the project writes, the read-port bench (`tests/power`), the scan and four-state benches, and the faults that the sign-off plants (`tests/faults`) |
| `constraints/` | SDC by mode (`func.sdc`, `bist.sdc`, `shift.sdc`), the port drivers, and the sign-off files `minv_*.sdc` |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/`, `mk/` | the project's own checks, the views' rules and pictures |
| `signoff/` | sign-off configuration, the extra-rules DRC and power-modes configurations and the locked limits |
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
    make model-boundary    # the timing models read as a chip reads them, beside the routed boundary
    make scan-enable-slack SIGNOFF_OUT=build/signoff/minv   # scan_en's worst slack in shift
    make placed-classes    # placed cells by class at each built stage
    make checks checks-bad # the project's own checks and their bad cases
    make synth-units       # synthesis by unit (MULTIPLIERS=6 or 8)
    make bench-four-state  # every bench run in the four-state simulator
    make bench-read        # the read-port bench in the sign-off's simulator
    make bench-read-four-state   # the read-port bench in the four-state simulator
    make power-classes SIGNOFF_OUT=build/signoff/minv   # power by class from a sign-off run
    make power-modes       # power when idle and with a new equalizer address in every cycle
    FLOW_OUTLINE_TRIAL=1 make placed   # a trial outline by the outline rule, in its own BUILD
    bash .ci/run           # what CI runs

`build/` is never committed.
