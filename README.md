# MINV

MINV is the per-tone 4x4 MMSE matrix inverter of an 802.11n 4x4 baseband. For each tone it takes the
regularized covariance (a Hermitian 4x4 matrix as sixteen Q1.15 values) from the channel estimator over a
128-bit AXI4-Stream, inverts it on six 18x18 multiply-accumulate lanes that run a fixed modulo schedule, and
leaves the sixteen results in block floating point in output banks that the equalizer reads by tone index.
It is one flat level on IHP SG13G2 at 120 MHz, with four 1P 256x64 and four 2P 512x32 SRAMs and a fixed
outline with a PLL keep-out in the south-east corner.

![placed layout](doc/images/minv_placed.png)

*Cells and macros after the clock tree of the frozen RTL (run 06): the input banks face the datapath
channel in the north, the output banks face channel S west of the keep-out, and the east region above the
keep-out holds the reciprocal, packer, read port and BIST bus.*

The block is signed off: `make signoff` from a clean checkout rebuilds every stage to the GDS, and the
sign-off command (`signoff`, installed on the machine) gives **SIGNOFF PASS** on it, with the project's own
checks passing on the same database (run 10, `runs/06-signoff.rst`). Only a run of that command that ends
in SIGNOFF PASS is signed off.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.195 ns, TNS 0 (func and bist) | 09 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.118 ns (fast), +0.347 ns (slow) | 09 |
| scan shift mode | 40 ns | setup +28.96 ns, every chain shifts | 09, `make check-scan` |
| BIST mode | 8.333 ns | setup +0.195 ns, hold +0.118 ns | 09 |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met (`sdc`, `slack`) | 09 |
| multipliers | 6 to 10, nearest 33,000 placed cells | 6 (64,026 placed cells) | 03, 04, 09 |
| tone interval | at most ceil(128 / multipliers) = 22 | 22 cycles | bench `test=workload` |
| 114-tone packet | 114 intervals, no gap | 2,508 cycles (20.9 us) | bench `test=workload` |
| latency, first read to last write | at most 80 cycles, the same for every tone | 71 cycles | `make check-latency`, RTL assertion |
| stages between bank read register and packer | every worst path at least 4.17 ns | 6.11 to 7.06 ns | 09, `make check-stages` |
| fanout after cloning | at most 24 loads per datapath flop | 24 | 09, `make check-fanout` |
| outline | 1.5 : 1, 53% of the core less the keep-out | 2,444.16 x 1,629.18 um, 52.9% | `make check-floorplan` |
| keep-out | south-east, 30% x 35%, no cells, no wiring | 733.44 x 570.78 um, empty | `make check-floorplan` |
| corridor beside the output banks | at least 150 um | 309.47 um | `make check-floorplan` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5 | 09 (`routing`) |
| static IR drop | 3% per rail | 0.10% | 09 |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.73 to 0.86 ns | `make check-clocks` |
| DRC, LVS | no marker | 0, passed (main rules; extra and density rules not run) | 09 |

Bit-exactness, the read-port rules, BIST and resets are covered by the bench (ten runs, 1.2 s, every tone
bit-exact against the model). Coverage is 100% of lines and 98.2% of branches; the mutant bars are met
(28 of 30, 20 of 20).

## What is open

- The size. The block places 64,026 cells, about twice the first estimate of 33,000, because each of the 59
  members of the group renormalizers has a shift and round of its own (about 430 cells a member), which the
  estimate left out. The specification now plans the measured size. Shift-and-round units shared over an
  interval would remove most of the excess (design review R3-1, open, the next work after this release).
- The DRC ran the kit's main rules only: the extra rules take over an hour on one core, and a release of
  over 10,000 cells leaves them out; density rules were not run, because the flow places no metal fill.
- Five arithmetic stages lie slightly over the plan's "about 7 ns" (at most 7.17 ns on the clock-tree
  database); they meet timing.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review |
| `model/` | bit-exact Python model, dataflow graph, vector generator |
| `sched/` | modulo scheduler and its checker; writes `rtl/minv_schedule_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file; `minv.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `tests/` | vectors and check inputs that the project writes, scan and four-state benches |
| `constraints/` | SDC by mode: `minv_func.sdc`, `minv_bist.sdc`, `minv_shift.sdc` |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/`, `mk/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | runs table, run records, `signoff.csv` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building

The project needs the machine's `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with numpy,
pytest and ortools, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names.

    make placed            # synthesis to the placed database
    make gds timing        # routing, ECO, GDS, timing of every mode and corner
    make signoff           # all of it, the sign-off command, and the project's own checks
    bash .ci/run           # what CI runs

Hand-off views are in `build/flow/`: `synth/minv_synth.v`, `layout/final.def`, `layout/minv.gds`, the
scan-chain list `layout/scan_chains.txt` and the clone list `layout/clones.txt`; the sign-off run writes the
final netlist and the extracted parasitics under `build/signoff/minv/`. `build/` is never committed.
