Revision 2: full pass and closure
=================================

Runs 18 to 26 carry revision 2's frozen netlist (RTL of commit 2d75039, 37,930 cells at synthesis) on its
frozen outline (2,341.92 x 1,561.14 um) through every stage to the GDS and the sign-off command. Each run is
the whole flow on 8 threads, about 3 to 4 minutes from synthesis to the GDS; a run repeats exactly, and a
stage runs again only when the content of its inputs changes. Slack figures are the flow's own at the slow
corner (5% derates, 0.25 ns setup and 0.05 ns hold uncertainty) unless the text says sign-off. Placed cells
are counted by ``scripts/placed_classes.py`` (``make placed-classes``) and leave out fill, decap and macros.

.. list-table:: Runs of this record
   :header-rows: 1

   * - run
     - change
     - placed cells: placement / tree / ECO
     - worst setup: global route / ECO (ns)
     - worst hold, ECO (ns)
     - outcome
   * - 18
     - run 17's flow (tie cells by place, planned ``scan_en`` tree, chains in clock-tree order) with
       ``scan_en`` at four periods in the merged constraints and timed at 40 ns in ``shift``
     - 44,958 / 48,247 / 49,645
     - / +0.36
     - +0.14
     - adopted; sign-off: 29 passed, only ``record`` failed (figures of release 1.0)
   * - 19
     - run 18 with ``scan_en`` timed over one period
     - 44,932 / 48,393 / 48,614 at global route
     - -0.32 (TNS -2.23) /
     -
     - not carried on (below)
   * - 20
     - run 18 with a copy of each BIST bus register at each macro that it drives
     - 44,738 / 48,954 / 49,814
     - +0.11 / +0.27
     - +0.13
     - not adopted (below)
   * - 21
     - run 20 with the SRAM branches' delay cells tuned at the tree step
     - 44,738 / 48,640 / 50,210
     - +0.24 / +0.29
     - +0.09
     - not adopted
   * - 22
     - run 18 with the delay cells tuned at the tree step toward 0.7 ns
     - 44,958 / 48,247 / 49,645
     - +0.20 / +0.36
     - +0.14
     - no gain: the macros already stood above 0.7 ns
   * - 23
     - run 21 aiming the branches at 0.85 ns
     - 44,738 / 48,264 / 50,719
     - +0.22 / +0.36
     - +0.10
     - not adopted
   * - 24
     - run 22 aiming the branches at 0.85 ns
     - 44,958 / 47,896 / 49,237
     - +0.29 / +0.35
     - +0.14
     - failed ``make check-clocks``: input banks 1 and 3 at 1.119 and 1.084 ns early
   * - 25
     - each delay cell on a branch sized nearest 0.85 ns without passing 0.9 ns
     - 44,958 / 48,152 / 49,442
     - -0.11 / +0.33
     - +0.14
     - sign-off: 28 passed; ``electrical`` failed on one driver, ``record`` as before
   * - 26
     - the ECO's repairs 5% under the capacitance and slew limits
     - 44,958 / 48,152 / 49,443
     - -0.11 / +0.35
     - +0.13
     - sign-off: 29 passed, only ``record`` failed; the release layout

Run 26's routed DEF and GDS are the release layout. Its flow timing passes in every mode and corner with no
slew, capacitance or fanout violation; its sign-off gives setup +0.231 ns and hold +0.089 ns.

``scan_en``: one period or four
-------------------------------

Run 17 had timed ``scan_en`` over four periods without a proof. Both ways were run on the same flow:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in the merged constraints
     - placed cells: placement / tree / global route
     - worst setup at global route
   * - one period (run 19)
     - 44,932 / 48,393 / 48,614
     - -0.32 ns, TNS -2.23 ns
   * - four periods (run 18)
     - 44,958 / 48,247 / 48,872
     - positive; +0.36 ns after the ECO, +0.317 ns at sign-off

Timed over one period, global route missed by 0.32 ns on the copies of the lanes' bit lengths: a copy's
data net of 0.281 pF hung on one ``buf_2`` at 0.89 ns of slew, and the copy was clocked 0.45 ns before its
launching flop (``g_lane[2].first`` to ``g_lane[2].length[1]`` copy 1); ``scan_en`` into the test enable of
the BIST input clock gate (``u_bist.u_in_gate``) missed by 0.21 ns. Those paths are timed at a speed that no
mode asks of ``scan_en``, so the four-period bound is kept, and the fixes at their cause were not pursued.
The cell counts differ by 258 at global route, within what one repair pass moves.

The bound is kept in ``constraints/minv_merged.sdc`` only, which synthesis and layout read. Its proof stands
beside it and in the specification (Clocks, modes and resets): ``scan_en`` changes only in the scan test,
whose clock is 40 ns; ``func`` and ``bist`` hold it at 0 by case analysis; and ``shift`` no longer holds it at
1, so sign-off's ``shift`` mode times shift, capture and every path from ``scan_en`` at 40 ns with no
exception. None of the per-mode constraints that sign-off reads has an exception on ``scan_en``. Before this
change ``shift`` held ``scan_en`` at 1, so no sign-off mode timed its transitions (design review DR-16).

From the sign-off run of run 26: the worst setup path of ``shift`` at the slow corner is ``scan_en`` into the
test enable of ``u_bist.u_in_gate``, at +29.389 ns, and the next four are ``scan_en`` paths too. The hold
reports list only the five worst paths of each group, none of them from ``scan_en``, so the hold figure comes
from ``make scan-enable-slack``, which times ``minv_shift.sdc`` on the sign-off run's own parasitics:
+0.589 ns at the fast corner and +1.550 ns at the slow one (its setup figure, +29.270 ns, reads 0.12 ns under
the sign-off's, so these are the project's session, not the sign-off's own report).

Copies of flops on tie cells
----------------------------

Tie cells are now shared out by place, so a flop copy may take its constant from another tie cell than its
original. ``scripts/pair_clones.py`` accepts a pin whose net and the original's both come from tie cells of
the same constant, behind repeaters. ``make check-clones-bad`` runs it on a netlist with three copies: one
tied to the opposite constant (``FAIL flop_clone1: pin RESET_B on low_b against high_a``), one fed from
another flop's data (``FAIL flop_clone2: pin D on d_other against d``), and one on another tie of the same
constant, which passes. It runs in CI. With it the equivalence step proves the placed netlist of run 26
equal to the RTL.

The BIST bus
------------

The ~1,400 repair cells that run 16 found on the BIST bus were traced on run 18's placed netlist, register
by register, through their repeater trees:

.. list-table:: Repeaters behind the BIST bus registers, run 18's placement
   :header-rows: 1

   * - registers
     - count
     - macro pins driven
     - repeaters
   * - ``u_bist.in_bm``, ``u_bist.in_din``
     - 64 + 64
     - 4 each (one per input bank)
     - 496 + 452
   * - ``u_bist.out_bm``, ``u_bist.out_din``
     - 32 + 32
     - 8 each (A and B port of each output bank)
     - 170 + 150
   * - ``u_bist.in_addr``, ``u_bist.out_addr``
     - 8 + 9
     - 4 and 8
     - 57 + 42

The cause is the macros' input slew limit: their BIST inputs allow 0.595 ns at the slow corner, against the
cells' 2.5 ns, so one register across four banks about 800 um apart needs a repeater tree to every pin. Run 20
gave each such register a copy at each macro that it drives, made by the clone step from the placed database
and listed in the clone list (215 registers, 877 flop copies in all). The repeaters behind these registers
went to none, and those on the copies' inputs (``din_q``, ``bm_q``) rose from 46 to 329, but the hold cells
at the tree step rose from 820 to 1,847: 392 on ``A_BIST_BM`` and 389 on ``A_BIST_DIN`` of the input banks and
514 on the output banks' BIST inputs, against 20 to 65 before. The macros' inputs hold for 0.92 to 1.01 ns
after their clock at the slow corner; a copy beside its macro delivers its data 0.36 ns after its own clock,
and the repeater tree had supplied the rest. A copy then needs a delay cell and a buffer on each pin
(``hold15013``, ``hold15014`` on ``in_din[7]`` copy 1 to input bank 0: +0.29 ns with them, -0.42 ns without).
After the ECO the copies cost 169 cells more than run 18 (49,814), 565 more with the tuned branches (run 21)
and 1,074 more with the branches aimed at 0.85 ns (run 23), so they are not adopted, and one register per
bank in the RTL would meet the same hold. The bus keeps its repeater trees; they are the delay that the
macros' hold asks for.

The operand selects (``g_used.select_q``, 205 registers with 3,797 loads, about 18.5 each) carry 450
repeaters, 2.2 a register. The kit's fanout limit of 8 lets a register drive at most 8 pins, so 18 loads
need at least two buffers; copies would stand a flop where each buffer stands, so they stay as they are.

The SRAM branches at the tree step
----------------------------------

The tree step put a delay cell ahead of an SRAM's leaf while the macro was more than 0.9 ns early, and a
single ``dlygate4sd3`` (about 0.8 ns) overshot: in runs 18 and 20 input bank 0 stood 0.23 to 0.30 ns early when the
tree step's hold repair ran, and the hold cells put in for it stayed after the ECO had moved the branch back
to 0.86 ns. Each delay cell on a branch, nearest the macro first, now takes the size that brings the macro
nearest to 0.85 ns ahead of the registers' mean without passing 0.9 ns (``tune_macro_branch`` in
``flow/checks.tcl``), at the tree step and again at the ECO. Aimed at 0.85 ns with the faster-only rule of
the ECO (run 24), two input banks ended 1.084 and 1.119 ns early, since the registers' mean moves 0.08 ns
later from the tree step to the ECO and that rule could not slow a branch; the sizing rule of run 25
corrects both ways. The branches' aim stands in ``flow/config.tcl`` (``macro_clock_target``).

Placed cells by class
---------------------

.. list-table:: Placed cells by class (placement / clock tree / after the ECO)
   :header-rows: 1

   * - class
     - release 1.0 flow on revision 2 (run 17's reference)
     - run 18
     - run 26
   * - logic (flops, clock gates, gates)
     - 35,462 / 35,898 / 35,898
     - 35,386 / 35,461 / 35,458
     - 35,386 / 35,426 / 35,443
   * - repair buffers
     - 8,816 / 8,534 / 9,336
     - 7,478 / 7,144 / 7,780
     - 7,478 / 7,096 / 7,545
   * - of them the planned ``scan_en`` tree
     - 0 / 0 / 0
     - 999 / 999 / 999
     - 999 / 999 / 999
   * - clock tree
     - 0 / 2,798 / 2,798
     - 0 / 2,857 / 2,857
     - 0 / 2,857 / 2,857
   * - hold cells
     - 61 / 980 / 2,718
     - 121 / 820 / 1,524
     - 121 / 811 / 1,575
   * - antenna diodes
     - 0 / 0 / 55
     - 0 / 0 / 61
     - 0 / 0 / 61
   * - tie cells
     - 670 / 670 / 670
     - 1,547 / 1,547 / 1,547
     - 1,547 / 1,547 / 1,547
   * - flop copies and their inverters
     - 427 / 413 / 413
     - 426 / 418 / 418
     - 426 / 415 / 415
   * - placed cells
     - 45,436 / 49,293 / 51,888
     - 44,958 / 48,247 / 49,645
     - 44,958 / 48,152 / 49,443

The release layout places 49,443 cells after the ECO, 2,445 fewer than the release 1.0 flow gives on the same
netlist and outline. The specification's Size section takes the figure. Most of the ECO's 550 new hold cells
sit on the input banks' data inputs (``A_DIN``, 211 before the ECO and 419 after in run 25) and on flop data
pins (410 and 643): on extracted wires at the fast corner the macros' offset shrinks to 0.25 to 0.39 ns, against an
input hold of 0.34 ns.

Full pass
---------

Scan: the chains are stitched by place after placement and again after the clock tree in its depth-first
order (``scan_chains.txt``, eight chains of 829 or 830 flops); ``make check-scan`` shifts every chain at
40 ns on the routed netlist. The hold cells on scan data pins fell from 1,341 to 12 with that order (run 17).

Clock tree, from ``make check-clocks`` on run 26's routed database:

.. list-table:: Clock arrival midway between early and late (ns)
   :header-rows: 1

   * - corner
     - registers min / mean / max
     - spread
     - SRAM clock pins min / max
     - SRAMs early by
   * - slow
     - 1.761 / 1.905 / 2.033
     - 0.272
     - 0.938 / 1.193
     - 0.712 to 0.967
   * - typical
     - 1.092 / 1.176 / 1.293
     - 0.200
     - 0.572 / 0.754
     - 0.422 to 0.605
   * - fast
     - 0.685 / 0.753 / 0.884
     - 0.199
     - 0.361 / 0.500
     - 0.253 to 0.392

Every SRAM clock pin is 0.6 to 1.0 ns early at the slow corner. The registers' spread at the slow corner is
0.272 ns (release 1.0 left 0.396 ns, and 0.24 ns before its rows were set back). Its cause was read on the
same arrivals: the 4,722 sinks behind clock gates and the 1,916 free ones differ by 14 ps in their means
(1.909 and 1.895 ns), and the sinks at seven, eight and nine buffers from the root by 31 ps; by place, the
mean of each 400 x 260 um tile runs from about 1.86 ns at the die's corners to 1.99 ns in the middle of
channel N, and the rest of the spread lies inside the tiles, among leaf nets of at most 8 sinks (the kit's
fanout limit, cluster diameter 60 um). Sign-off's clock checks pass with it (port registers within 0.162 ns
of the mean at the slow corner, against 0.5 ns allowed); no change was made for it.

Global route after the clock tree has no gcell edge over its raw capacity; 935 edges exceed the adjusted
capacity by 1,067 tracks. Read again on the routed database (``7_global_route_congestion.rpt``), the hot
spot of run 16's map is still at input bank 3's east end: the two worst edges, 9 tracks over the adjusted
capacity (32 of 23), lie at x = 1,591 to 1,598 um, y = 900 to 914 um, where channel N meets the strip east of
input bank 3; 21 of the 42 edges at 3 tracks or more lie along that strip (up to 7 over at y = 778 um) and 16
at the keep-out's north-west corner (up to 5 over), the rest elsewhere. Detailed routing closes with 0
markers and no antenna violation, and so does the ECO's routing.

Detailed route: 97 s on 8 threads, 0 markers. ECO (``flow/eco.tcl``, a scripted stage on the routed
database): a buffer at every input port that meets logic directly, the SRAM branches sized again on
extracted wires, repairs of slew, capacitance, setup (0.35 ns margin) and hold (0.1 ns margin) on extracted
wires at the slow and fast corners together, incremental global route, detailed route, fill. Run 25's
sign-off found one driver at 300.8 fF against 300 fF (``rebuffer7359``, every mode at the slow corner): the
ECO's nets are routed again after its repairs, so they now leave 5% under the capacitance and slew limits.

Sign-off, closure by class
--------------------------

The first sign-off of revision 2 (run 18) failed only ``record``, whose figures were still release 1.0's.
Run 25 failed ``electrical`` (above). Run 26, on the release layout, from ``build/signoff/run26/report.json``:

.. list-table::
   :header-rows: 1

   * - class
     - limit
     - run 26
   * - setup, slow corner, OCV, 0.25 ns
     - no negative slack
     - +0.231 ns (``g_lane[4].pair_carry[2]`` to ``g_lane[4].length[1]`` copy 1)
   * - hold, fast and slow, 0.05 ns
     - no negative slack
     - +0.089 ns at the fast corner (``eq_addr[0]`` to ``u_read_port.addr_q[0]``)
   * - recovery and removal
     - no negative slack
     - +0.504 ns recovery at the slow corner
   * - port budgets
     - specification's budgets
     - met (``sdc``, ``slack``, ``constrained``: 29, 60 and 26 items)
   * - electrical (fanout 8, slew, capacitance)
     - Liberty and SDC
     - 28 of 28 items pass
   * - antenna
     - kit's rules
     - pass (61 diodes)
   * - DRC
     - kit's main rules, 0 markers
     - 0 markers; the extra rules below
   * - LVS
     - match
     - 11 of 11 items pass
   * - static IR drop
     - 3% per rail
     - VDD 0.111% (1.33 mV), VSS 0.112% (1.35 mV), fed over the TopMetal1 pins
   * - keep-out empty, signals on Metal1 to Metal5
     - every layer
     - ``placement``, ``routing``, ``macros`` pass; ``make check-floorplan`` and ``make check-lef`` pass
   * - power, sustained workload
     -
     - 62.2 mW at the typical corner

The record check compares a run's figures with ``runs/signoff.csv``, which held release 1.0's. A second
whole sign-off of run 26's build with ``--record`` (SIGNOFF PASS, 29 passed, ``record`` not applicable as it
writes the file; 10 min 11 s) wrote revision 2's figures there; the file is the sign-off command's output,
committed as written. The release run judges a fresh build against them.

``make ir-feed`` on run 26's layout, the supplies fed where TopMetal2 straps would cross the TopMetal1 pins:

.. list-table:: Static drop, worst of VDD and VSS (run 26)
   :header-rows: 1

   * - feed
     - drop
   * - every TopMetal1 pin along its length (sign-off)
     - 0.112% (1.35 mV)
   * - straps at a 100 um pitch (435 and 451 points)
     - 0.116% (1.40 mV)
   * - straps at a 200 um pitch (213 and 221 points)
     - 0.114% (1.36 mV)
   * - straps at a 400 um pitch (111 and 115 points)
     - 0.140% (1.68 mV)
   * - the north and south ends of each pin only (60 and 62 points)
     - 0.367% (4.40 mV)

DRC with the kit's extra rules
------------------------------

``signoff/minv_drc_extra.toml`` (the sign-off configuration with ``[decks] extra_rules = true``) ran its
``drc`` check with its own ``--out`` on a copy of run 26's synthesis netlist, routed DEF and GDS
(``-D build=``): 862 KLayout rules, the main and the extra ones, 0 markers, 1,632 s on 6 cores. The GDS holds
every shape of the database and no cell differs from it. The density rules were not run, because the flow
places no metal fill; the SRAMs are the kit's black boxes and are not checked inside.

Worst paths
-----------

From the sign-off reports of run 26 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, path group
``clk``), listed by ``scripts/worst_paths.py``. Setup at the slow corner, the same five in ``func`` and
``bist``:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - unit
   * - +0.231
     - ``u_datapath.u_mul_tree.g_lane[4].pair_carry[2]``
     - ``u_datapath.u_mul_tree.g_lane[4].length[1]`` (copy 1)
     - lane 4, stage 2, into a copy of the bit length
   * - +0.237
     - ``u_datapath.u_mul_tree.g_lane[4].pair_carry[2]``
     - ``u_datapath.u_mul_tree.g_lane[4].length[0]`` (copy 1)
     - lane 4, stage 2
   * - +0.283
     - ``u_datapath.u_mul_tree.g_lane[4].pair_carry[0]``
     - ``u_datapath.u_mul_tree.g_lane[4].length[2]`` (copy 1)
     - lane 4, stage 2
   * - +0.291
     - ``u_datapath.u_mul_tree.g_lane[2].first``
     - ``u_datapath.u_mul_tree.g_lane[2].length[2]`` (copy 1)
     - lane 2, stage 2
   * - +0.327
     - ``u_datapath.u_mul_tree.g_lane[4].pair_carry[2]``
     - ``u_datapath.u_mul_tree.g_lane[4].length[3]`` (copy 1)
     - lane 4, stage 2

Hold at the fast corner, the same five in every mode:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - unit
   * - +0.089
     - ``eq_addr[0]``
     - ``u_read_port.addr_q[0]``
     - equalizer address port register
   * - +0.091
     - ``eq_addr[1]``
     - ``u_read_port.addr_q[1]``
     - equalizer address port register
   * - +0.095
     - ``eq_addr[5]``
     - ``u_read_port.addr_q[5]``
     - equalizer address port register
   * - +0.097
     - ``bist_bm[26]``
     - ``u_bist.bm_q[26]``
     - BIST bus port register
   * - +0.104
     - ``scan_in[6]``
     - ``u_datapath.u_mul_tree.g_lane[3].pair_carry[35]``
     - head of scan chain 6

In ``shift`` the five worst setup paths at the slow corner all start at ``scan_en``: +29.389 ns into the
BIST input clock gate's test enable, +29.536 ns into input bank 3's read-register gate, then +29.705 ns into
flops of output bank 1 and the read port. The worst recovery path in ``func`` (``u_reset_sync.func_stage``
to ``u_output_banks.g_bank[2].a_men_q``) has +0.504 ns at the slow corner.

Figures of the design on the release layout
-------------------------------------------

* ``LATENCY`` 73 cycles, the same for every tone (``make check-latency``, at most 80).
* Every arithmetic stage 5.88 to 7.00 ns on the routed database with extracted wires (``make check-stages``);
  lane 1's stage 2 reads 7.001 ns, at the plan's "about 7 ns".
* Fanout after the clone step at most 24 (``make check-fanout``); the clones are made by the clone step from
  the placed database, 230 flop copies.
* Outline exact (``make check-floorplan``: 21 checks pass), and its bad case still fails 15 checks.
* Interval 22 cycles and a 114-tone packet of 2,508 cycles with no gap, power 62.2 mW on the sustained
  workload (sign-off ``bench`` and ``power``).
* All ten bench runs pass in the sign-off's simulator and in the four-state simulator
  (``make bench-four-state``); mutants 28 of 30 and 20 of 20 with survivors 20 and 21 as before; coverage
  passes; the routed netlist is proven equal to the RTL by the sign-off's ``equiv`` and ``rtl`` checks (26 of
  22,514 of ``rtl``'s compare points rest on 20,000 random cycles), and the placed netlist by
  ``make equivalence``.

Hand-off views
--------------

``make views`` wrote every view from run 26's ``9_eco.odb`` (sha256 beginning ``8095dd29``), and
``make check-lef`` passes 6 of 6 on the abstract (2,341.92 x 1,561.14 um, nothing in the keep-out, nothing on
TopMetal2). ``make model-boundary`` then read each timing model as a chip's timer does, in a top that holds
only the block (clock propagated at ``clk`` with no driver, 20 fF on the outputs), beside the routed boundary
that the views' sessions wrote with the same boundary. Setup and hold are what ``s_axis_tdata[0]`` needs
before and after the edge at ``clk``, less the clock uncertainty, which the model leaves to the chip.

.. list-table:: Boundary paths (ns), run 26's views
   :header-rows: 1

   * - corner
     - path
     - routed, chip boundary
     - Liberty
     - Liberty, 5% derate
   * - slow
     - ``eq_rdata[0]`` late / early
     - 3.4124 / 2.9640
     - 3.2516 / 3.1196
     - 3.4142 / 2.9636
   * - slow
     - ``s_axis_tready`` late / early
     - 3.1997 / 2.8878
     - 3.0503 / 3.0398
     - 3.2028 / 2.8878
   * - slow
     - ``s_axis_tdata[0]`` setup / hold
     - -0.6206 / 0.9928
     - -0.6206 / 0.9928
     - -0.6206 / 0.9928
   * - typ
     - ``eq_rdata[0]`` late / early
     - 2.0728 / 1.7843
     - 1.9737 / 1.8774
     - 2.0724 / 1.7835
   * - typ
     - ``s_axis_tready`` late / early
     - 1.9461 / 1.7505
     - 1.8538 / 1.8426
     - 1.9465 / 1.7505
   * - typ
     - ``s_axis_tdata[0]`` setup / hold
     - -0.3730 / 0.6039
     - -0.3729 / 0.6039
     - -0.3729 / 0.6039
   * - fast
     - ``eq_rdata[0]`` late / early
     - 1.3046 / 1.1379
     - 1.2425 / 1.1967
     - 1.3046 / 1.1369
   * - fast
     - ``s_axis_tready`` late / early
     - 1.2304 / 1.1129
     - 1.1726 / 1.1714
     - 1.2312 / 1.1129
   * - fast
     - ``s_axis_tdata[0]`` setup / hold
     - -0.2282 / 0.3626
     - -0.2282 / 0.3626
     - -0.2282 / 0.3626

With the chip's 5% cell derate the model reads the routed boundary within 3.1 ps at every corner; without it,
late arcs read about 5% short and early arcs 5% long, as on release 1.0's layout. Setup and hold needs are
equal to the routed ones. The comparison of models written with and without the port drivers (identical
byte for byte on release 1.0's layout, ``07-views.rst``) was not run again.
