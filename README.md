# MINV

MINV is the per-tone 4x4 MMSE matrix inverter of an 802.11n 4x4 baseband. For each tone it takes the
regularized covariance (a Hermitian 4x4 matrix as sixteen Q1.15 values) from the channel estimator over a
128-bit AXI4-Stream, inverts it with a shared tree of 18x18 multiply-accumulate lanes on a fixed modulo
schedule, and leaves the sixteen results in block floating point in output banks that the equalizer reads by
tone index. It is one flat level on IHP SG13G2 at 120 MHz, with four 1P 256x64 and four 2P 512x32 SRAMs and
a fixed outline with a PLL keep-out in the south-east corner.

![placed layout](doc/images/minv_placed.png)

*Cells and macros after the clock tree (run 05): input banks around the datapath channel in the north,
output banks west of the keep-out in the south.*

The block is **not signed off**. The RTL, bench, constraints and flow are at full size; the layout has been
taken through placement and the clock tree, and the open items are listed under Status.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, OCV | 8.333 ns, setup uncertainty 0.25 ns | placed: WNS +0.17 ns, TNS 0 | runs 04 |
| hold, slow and fast | uncertainty 0.05 ns | after the clock tree: +0.10 ns (flow's figure) | flow, clock tree |
| multipliers | 6 to 10, nearest 33,000 placed cells | 6 (59,410 placed cells; 64,898 at 8) | runs 03, 04 |
| tone interval | at most ceil(128 / multipliers) | 22 cycles | bench `test=workload` |
| 114-tone packet | 114 intervals, no gap | 2,508 cycles (20.9 us) | bench `test=workload` |
| latency, first read to last write | at most 80 cycles, the same for every tone | 71 cycles | schedule package, RTL assertion |
| outline | 1.5 : 1, 53% of the core less the keep-out | 2,449.92 x 1,632.96 um | floorplan check |
| keep-out | south-east, 30% x 35%, no cells, no wiring | 734.88 x 570.78 um, blocked | floorplan check |
| corridor beside the output banks | at least 150 um | 313.79 um | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set | floorplan check |
| static IR drop | 3% per rail | not yet measured | |
| stage figures | every datapath stage at least 4.17 ns | not yet measured | |
| fanout after cloning | at most 24 loads per datapath flop | clone list written by the flow | |

Bit-exactness, the read-port rules, BIST and resets are covered by the bench (all ten runs pass, every tone
bit-exact against the model); coverage is above 90% and the mutant bars are met (26 of 30, 20 of 20).

## Status

- Done: specification and interface, review table, model and vectors, scheduler, RTL of every unit, bench,
  constraints by mode, the flow to the placed and clock-tree databases, equivalence of the placed netlist
  with the RTL.
- Open: routing, GDS, the full sign-off run in every mode, and the figures that it gives; the area excess
  of the renormalizers (design review R3-1).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact Python model, dataflow graph, vector generator |
| `sched/` | modulo scheduler and its checker; writes `rtl/minv_schedule_pkg.sv` |
| `rtl/` | SystemVerilog, one module per file; `minv.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | vectors and check inputs that the project writes |
| `constraints/` | SDC by mode: `minv_func.sdc`, `minv_bist.sdc`, `minv_shift.sdc` |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | runs table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building

The project needs the machine's `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with numpy,
pytest and ortools, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

    make placed            # synthesis to the placed database
    make check-floorplan   # the floorplan and scan targets
    make equivalence       # placed netlist against the RTL
    make early             # sign-off's constraint checks on the placed design
    bash .ci/run           # what CI runs

`build/` holds every result and is never committed.
