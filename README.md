# MINV

MINV is the per-tone 4x4 MMSE matrix inverter of an 802.11n 4x4 baseband. For each tone it takes the
regularized covariance (a Hermitian 4x4 matrix as sixteen Q1.15 values) from the channel estimator over a
128-bit AXI4-Stream, inverts it on six 18x18 multiply-accumulate lanes that run a fixed modulo schedule, and
leaves the sixteen results in block floating point in output banks that the equalizer reads by tone index.
It is one flat level on IHP SG13G2 at 120 MHz, with four 1P 256x64 and four 2P 512x32 SRAMs and a fixed
outline with a PLL keep-out in the south-east corner: 2,444.16 x 1,629.18 um in release 1.0, and
2,341.92 x 1,561.14 um in revision 2, which main now carries.

![routed layout](doc/images/minv_routed.png)

*The routed layout of run 11, drawn from its GDS by `make routed-picture`: the input banks (IB) face the
datapath channel in the north, the output banks (OB) face channel S west of the keep-out, and the east
region above the keep-out holds the reciprocal, packer, read port and BIST bus.*

**Release 1.0 is commit 7046333.** From a clean checkout of that commit, `make signoff` rebuilt every stage
to the GDS and the sign-off command (`signoff`, installed on the machine) gave **SIGNOFF PASS** (30 passed),
with the project's own checks passing; `make views` wrote the hand-off views, and `signoff run
signoff/minv.toml --release` on the same build gave `SIGNOFF PASS minv: 30 passed; not applicable: frozen,
rebuilt, levels, faults` (run 12, `runs/09-release.rst`). Only a run of that command that ends in SIGNOFF
PASS is signed off. Every figure below comes from run 11 (commit 78636cf) and was repeated by run 12 at commit
7046333 on a byte-identical routed layout.

## Revision 2 on main

Main carries revision 2, the area recovery, through placement; it is not signed off, and release 1.0 stays
the signed-off release, buildable from its commit. Each lane now normalizes its sums once, and seven shared
shift-and-round units round the 59 renormalizer members and the packer's results in turn, with every
tone's results bit for bit those of release 1.0 (the model's two-step rounding is checked equal to the
one-step rounding, and 25 edge tones reach the cases where they could part). Figures of revision 2, from
`runs/10-revision-2.rst`:

| quantity | release 1.0 | revision 2 | run, commit |
|---|---|---|---|
| synthesized cells, six multipliers | 51,363 | 37,930 | 14, 0e18ab6 |
| placed cells (placement and clone step) | 58,528 | 45,436 | 16, 2d75039 |
| LATENCY | 71 cycles | 73 cycles | 14 |
| outline | 2,444.16 x 1,629.18 um | 2,341.92 x 1,561.14 um, frozen at RTL freeze | 16, 2d75039 |
| worst setup, global route, slow corner | | +0.36 ns | 16 |
| arithmetic stages, clock-tree database | | 5.43 to 6.89 ns | 16, `make check-stages` |
| global route overflow | | no edge over its raw capacity | 16 |

Every bench run passes in both simulators, the mutant and coverage bars hold, the placed netlist is proven
equal to the RTL, and `signoff run --early` passes. Open for revision 2: repair buffers are a fifth of the
placed cells (most on `scan_en`, on the tie cells' nets and on the BIST bus), the clock tree and hold
repair add about 4,000 more, and detailed routing, the ECO, sign-off and release 2.0 follow.

## Release 1.0: targets and measured results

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

The bench (ten runs, about 1 s in all) checks every tone bit for bit against the model, and the read-port
rules, BIST and resets against the interface; it runs in the sign-off's two-state simulator and in the
team's four-state one.

## What is closed in release 1.0

The closure work is in `runs/`: the frozen outline as an input of the flow, the rows set back from the
keep-out after the routed GDS showed cell wells in it, the SRAM clock branch that can now speed up a late
macro, the DRC with the kit's extra rules, the worst paths of every mode (`runs/08-closure.rst`), and the
hand-off views checked as the chip reads them (`runs/07-views.rst`).

## What is open in release 1.0

- The size. Release 1.0 places 64,175 cells, about twice the first estimate of 33,000, because each of the
  59 members of the group renormalizers has a shift and round of its own (about 430 cells a member).
  Revision 2 on main shares seven units among them (above); its placed size, about 45,000 cells, is still
  over the estimate (design review R3-1).
- Mutants 20 and 21 survive. Neither changes a port in any cycle (`doc/specification.rst`, Verification).
- The density rules were not run, because the flow places no metal fill. A release of over 10,000 cells
  leaves the kit's extra DRC rules out, so they ran in a configuration of their own
  (`signoff/minv_drc_extra.toml`), with no marker.
- The registers' clock arrivals spread over 0.40 ns at the slow corner, against 0.24 ns before the rows were
  set back from the keep-out. Sign-off passes with it.
- The equivalence check of the netlist after the clone step pairs each copy with its original first
  (`scripts/pair_clones.py`), which assumes that a copy without reset powers up with its original's value.
  The sign-off's `equiv` and `rtl` checks pass without that assumption; 30 of `rtl`'s compare points rest on
  random cycles.

## Hand-off

`make views` writes into `build/flow/views/` the GDS, the abstract LEF (keep-out free on every layer), the
netlist, the constraints of `func`, `bist` and `shift` without the port drivers, Liberty and SPEF at the
slow, typical and fast corners (one corner a session), the clone list and the scan-chain list, with
`manifest.txt` naming each file and the commit and database it came from. `doc/integration.rst` gives what
the chip needs beyond the views. None of the views is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `model/` | bit-exact Python model, dataflow graph, vector generator |
| `sched/` | modulo scheduler and its checker; writes `rtl/minv_schedule_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file; `minv.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and check inputs that the project writes, scan and four-state benches |
| `constraints/` | SDC by mode (`func.sdc`, `bist.sdc`, `shift.sdc`), the port drivers, and the sign-off files `minv_*.sdc` |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/`, `mk/` | the project's own checks, the views' rules and pictures |
| `signoff/` | sign-off configuration, the extra-rules DRC configuration and the locked limits |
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
    make synth-units       # synthesis by unit (MULTIPLIERS=6 or 8)
    make bench-four-state  # every bench run in the four-state simulator
    FLOW_OUTLINE_TRIAL=1 make placed   # a trial outline by the outline rule, in its own BUILD
    bash .ci/run           # what CI runs

`build/` is never committed.
