# MINV

MINV is the per-tone 4x4 MMSE matrix inverter of an 802.11n 4x4 baseband. For each tone it takes the
regularized covariance (a Hermitian 4x4 matrix as sixteen Q1.15 values) from the channel estimator over a
128-bit AXI4-Stream, inverts it on six 18x18 multiply-accumulate lanes that run a fixed modulo schedule, and
leaves the sixteen results in block floating point in output banks that the equalizer reads by tone index.
It is one flat level on IHP SG13G2 at 120 MHz, with four 1P 256x64 and four 2P 512x32 SRAMs and a fixed
outline of 2,341.92 x 1,561.14 um with a PLL keep-out in the south-east corner.

This is revision 2. Each lane normalizes its sums once, and seven shared shift-and-round units round the 59
renormalizer members and the packer's results in turn, so the block synthesizes to 37,930 cells where
release 1.0 needed 51,363, with every tone's results bit for bit those of release 1.0. The layout flow takes
its repair cells back at their causes: tie cells placed by their loads, a planned `scan_en` tree, scan
chains stitched again in the built clock tree's order, and SRAM clock branches sized at the tree step.

![routed layout of release 2.0](doc/images/minv_rev2_routed.png)

*The routed layout of release 2.0 (run 26; the release run 27 rebuilt its GDS, equal but for the dates), drawn from the GDS
by `make routed-picture`: the input banks (IB) face the datapath channel in the north, the output banks (OB)
face channel S west of the keep-out, and the east region above the keep-out holds the reciprocal, packer,
read port and BIST bus.*

**Release 2.0 is commit f72b16b.** From a clean checkout of that commit with an empty build folder, `make
signoff` rebuilt every stage to the GDS and the sign-off command (`signoff`, installed on the machine) gave
**SIGNOFF PASS** (30 passed) in 11 min 58 s, with the project's own checks passing; `make views` wrote the
hand-off views, and `signoff run signoff/minv.toml --release` on the same build gave `SIGNOFF PASS minv: 30
passed; not applicable: frozen, rebuilt, levels, faults` (run 27, `runs/12-release-2.rst`). Only a run of
that command that ends in SIGNOFF PASS is signed off. The figures below come from run 26, whose routed
database run 27 rebuilt byte for byte.

## Release 2.0: targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns | 8.333 ns | setup +0.231 ns, TNS 0 (func and bist) | 26, 27 |
| hold, slow and fast, 0.05 ns | no negative slack | +0.089 ns (fast) | 26, 27 |
| scan test (`shift`) | 40 ns, `scan_en` timed with no exception | setup +29.389 ns (a `scan_en` path); every chain shifts | 26, `make check-scan` |
| port budgets | west 3.3 ns, east 3.8 / 4.2 ns, north 4.2 ns | met (`sdc`, `slack`, `constrained`) | 26, 27 |
| multipliers | 6 to 10, nearest 33,000 placed cells | 6 (the lowest count; eight placed 51,282 in a trial) | 15, 16 |
| placed cells | about 45,000 at placement, 49,000 after the ECO (first estimate 33,000) | 44,958 placed, 49,443 after the ECO | 26 |
| tone interval | at most ceil(128 / multipliers) = 22 | 22 cycles | bench `test=workload` |
| 114-tone packet | 114 intervals, no gap | 2,508 cycles (20.9 us) | bench `test=workload` |
| latency, first read to last write | at most 80 cycles, the same for every tone | 73 cycles | `make check-latency` |
| stages between bank read register and packer | every worst path at least 4.17 ns, about 7 ns at most | 5.88 to 7.00 ns, routed | 26, `make check-stages` |
| fanout after cloning | at most 24 loads per datapath flop | 24 | 26, `make check-fanout` |
| outline | frozen 2,341.92 x 1,561.14 um, 1.5 : 1 | exact; 52.8% of the core less the keep-out | `make check-floorplan` |
| keep-out | south-east, 30% x 35%, no cells, no wiring | 702.72 x 548.10 um, empty on every layer and in the abstract | `make check-floorplan`, `make check-lef` |
| corridor beside the output banks | at least 150 um | 237.95 um | `make check-floorplan` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5 | 26 (`routing`) |
| static IR drop | 3% per rail | 0.112% fed over every TopMetal1 pin, 0.367% from the pins' ends alone | 26, `make ir-feed` |
| power, sustained workload | | 62.2 mW (22.3 mW in the SRAMs) | 26 |
| SRAM clock offset (plan) | 0.6 to 1.0 ns early | 0.712 to 0.967 ns | 26, `make check-clocks` |
| DRC, LVS | no marker | 0 markers with the main and the extra rules, LVS passed | 26 |
| coverage | | 100% of lines, 98.8% of branches | 26 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 26 |

The bench (ten runs) checks every tone bit for bit against the model, and the read-port rules, BIST and
resets against the interface; it runs in the sign-off's two-state simulator and in the team's four-state
one (`make bench-four-state`). The routed netlist is proven equal to the RTL by the sign-off's `equiv` and
`rtl` checks, and the placed netlist by `make equivalence`.

## What is closed in release 2.0

`runs/11-revision-2-closure.rst` has the closure work: the `scan_en` bound in the merged layout
constraints with its proof (`shift` now times every `scan_en` path at 40 ns), the tie-aware pairing of flop
copies with its bad case, the BIST bus and operand-select repeaters traced to their causes, the SRAM
branches sized at the tree step, the ECO's electrical margin, placed cells by class before and after each
change, the routed congestion, the sign-off by class, the worst paths of every mode, and the hand-off views
read as a chip reads them. `runs/12-release-2.rst` is the release record.

## What is open in release 2.0

- The size. Release 2.0 places 49,443 cells after the ECO, half again the plan's first 33,000: 35,443 logic
  cells, and the layout's clock tree (2,857), hold cells (1,575) and repair buffers (7,545) on top (design
  review R3-1). The locked limits plan 66,000 placed cells, twice the requirements' 33,000; the design meets
  the locked figure and misses the required one.
- The BIST bus keeps its repeater trees (about 1,400 cells): copies at each macro were tried and cost cells,
  because the macros' input hold of about 1 ns at the slow corner then needs a delay cell on every pin
  (design review DR-18).
- Mutants 20 and 21 survive. Neither changes a port in any cycle (`doc/specification.rst`, Verification).
- The density rules were not run, because the flow places no metal fill. A release of over 10,000 cells
  leaves the kit's extra DRC rules out, so they ran in a configuration of their own
  (`signoff/minv_drc_extra.toml`), with no marker on the release layout.
- The registers' clock arrivals spread over 0.272 ns at the slow corner (release 1.0: 0.396 ns); the cause is
  written in the closure record, and sign-off passes with it.
- The equivalence check of the netlist after the clone step pairs each copy with its original first
  (`scripts/pair_clones.py`), which assumes that a copy without reset powers up with its original's value.
  The sign-off's `equiv` and `rtl` checks pass without that assumption; 26 of `rtl`'s compare points rest on
  random cycles.
- The `scan_en` hold figure in `shift` (+0.589 ns) comes from the project's own timing session on the
  sign-off run's parasitics, since the sign-off's hold reports list only the five worst paths of each group.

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
the chip needs beyond the views, with release 2.0's figures. None of the views is committed.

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
    make model-boundary    # the timing models read as a chip reads them, beside the routed boundary
    make scan-enable-slack SIGNOFF_OUT=build/signoff/minv   # scan_en's worst slack in shift
    make placed-classes    # placed cells by class at each built stage
    make checks checks-bad # the project's own checks and their bad cases
    make synth-units       # synthesis by unit (MULTIPLIERS=6 or 8)
    make bench-four-state  # every bench run in the four-state simulator
    FLOW_OUTLINE_TRIAL=1 make placed   # a trial outline by the outline rule, in its own BUILD
    bash .ci/run           # what CI runs

`build/` is never committed.
