Revision 4: idle power
======================

Runs 36 to 41 take release 3.0 to revision 4, which stops the datapath when no tone is in flight. The
outline, the schedule, ``LATENCY`` and every port's behaviour are those of release 3.0. Each run is the
whole flow on 8 threads (5 to 6 minutes from synthesis to the GDS) or the part of it whose inputs changed.
Power is the sign-off's ``power`` check on the routed layout at the typical corner, on the sustained
workload (the locked bench's ``test=workload``) and idle (the read-port bench's ``test=idle``, with the
clock running and no traffic after a packet, ``make power-modes``), summed by class with ``make
power-classes``. Slack figures are the sign-off's at the slow corner unless the text says otherwise.

.. list-table:: Runs of this record
   :header-rows: 1

   * - run
     - change
     - placed cells: placement / tree / ECO
     - setup / hold (ns)
     - power, sustained / idle (mW)
     - outcome
   * - 36
     - lanes behind one gate a lane, open from ``tau = -1`` through the fourth stage, operand selects and
       round picks behind gates, every phase-driven gate qualified by its stage (c761bae, 6e94273); ECO
       setup margin 0.10 ns (was 0.35)
     - 45,261 / 47,551 / 49,413
     - slack passed / passed
     - 42.081 / 5.269
     - sign-off failed ``electrical`` (a scan enable tree net at 2.86 ns of slew) and ``rtl`` (lane 1's
       accumulator differed from the RTL in cycle 108 of a random run)
   * - 36b
     - run 36 with each clock gate moved to the median of its registers before the tree
     - 45,261 / 47,524 / -
     - +0.161 / -0.064 (global route, flow)
     - -
     - not adopted: the tree step places the gates itself and undid the move; 1,774 tree cells behind
       gates against 1,752
   * - 37
     - every datapath gate open in reset (b980609, b361b9a); the scan enable tree's strongest buffers
       drive four loads (ba9421e)
     - 45,837 / 48,432 / 50,205
     - -0.009 / +0.141
     - 43.156 / -
     - sign-off failed ``slack`` (``exponent_q[1]``, where the ECO's own timing read +0.533 ns),
       ``electrical`` (a repair buffer's input at 2.75 ns) and ``record``
   * - 38
     - every extraction with the kit's cut resistances (bfc9f0c); operand selects back on the free clock
       (0952052)
     - 45,465 / 47,972 / 50,136
     - +0.083 / +0.146
     - 42.702 / -
     - ``slack`` passed; ``electrical`` failed on two upper nets of the scan enable tree (3.30 ns)
   * - 39
     - round picks back on the free clock (a6c3db8, the RTL freeze); ECO setup margin 0.05 ns and the scan
       enable tree's slew repaired at the ECO (3212d58)
     - 45,696 / 47,948 / 49,360
     - +0.244 / +0.143
     - 41.885 / 7.666
     - adopted
   * - 40
     - ``make signoff`` on run 39's build
     - as run 39
     - +0.244 / +0.143
     - 41.885 / -
     - SIGNOFF FAIL on ``record`` alone (``excepted_endpoints`` 1,352, recorded 794); every own check and
       bad case as it must be, in 13 min 27 s
   * - 41
     - ``signoff run signoff/minv.toml --record`` on the same build
     - as run 39
     - +0.244 / +0.143
     - 41.885 / -
     - ``runs/signoff.csv`` recorded

Power by class
--------------

.. list-table:: Power by class at the typical corner, sign-off power of the routed layout (mW)
   :header-rows: 1

   * - class
     - release 3.0 (run 34), sustained
     - release 3.0 (run 34), idle
     - revision 4 (run 39), sustained
     - revision 4 (run 39), idle
   * - SRAMs
     - 5.182
     - 0.532
     - 5.182
     - 0.532
   * - gated flops
     - 5.944 (5,288)
     - 5.015 (5,288)
     - 13.203 (6,171)
     - 0.343 (6,171)
   * - free flops
     - 10.044 (1,366)
     - 10.245 (1,366)
     - 2.910 (510)
     - 2.683 (510)
   * - clock tree
     - 5.915 (1,785)
     - 5.721 (1,785)
     - 6.000 (1,820)
     - 3.233 (1,820)
   * - clock gates
     - 0.474 (197)
     - 0.452 (197)
     - 0.515 (203)
     - 0.363 (203)
   * - repair buffers
     - 5.306 (7,650)
     - 5.193 (7,650)
     - 4.730 (6,852)
     - 0.009 (6,852)
   * - hold cells
     - 0.127 (1,612)
     - 0.151 (1,612)
     - 0.130 (1,494)
     - 0.144 (1,494)
   * - other logic (datapath)
     - 8.714 (8.473)
     - 9.146 (8.894)
     - 9.214 (8.937)
     - 0.358 (0.020)
   * - total
     - 41.706
     - 36.456
     - 41.885
     - 7.666

Flop counts include the layout's copies. Each table adds up to the sign-off's ``power_mw`` and its macro,
sequential, clock and combinational figures. Release 3.0's idle column is run 34's layout on the
read-port bench's idle run (``signoff/minv_power_modes.toml``); revision 4's are run 39's, with the idle
run judged by ``signoff/minv_power_idle.toml`` (goal 10 mW). A new equalizer address in every cycle draws
62.273 mW on run 39 (61.76 mW on release 3.0).

What idle costs now: the free flops that remain (510 with copies: the operand selects 1.03 mW, the round
picks 0.61 mW, the phase register, the stream input's configuration and beat registers, the read port's
address, the sequencer's counters, status and reset synchronizer), the clock tree ahead of the gates
(3.23 mW), the gates themselves (0.36 mW), the SRAMs with both enables low (0.53 mW) and the stream data
register's D pins, which the bench's idle stimulus keeps toggling (0.31 mW).

What each change answered
-------------------------

Release 3.0's idle report put 10.2 mW in free flops, of which the lanes' sums, carries, accumulators and
lengths (883 with copies, 7.4 mW) and the operand selects (205, 1.27 mW), 8.9 mW in the datapath's
logic and 5.2 mW in repair buffers, all running the schedule on the last operands, and 5.0 mW in gated
flops whose D pins toggled with it. Revision 4 puts the lanes behind one gate a lane, enabled from
``read_valid`` or any stage valid bit, and qualifies every phase-driven gate by the valid bit of the stage
that holds its cycle; the store chains step when any tone that they move is in flight (DR-26). In idle
the multipliers' inputs stand still, the datapath's logic falls from 8.9 mW to 0.02 mW and the repair
buffers to 0.01 mW.

Run 36 had the operand selects and the round picks behind gates too and reached 5.27 mW idle, but 42.08
mW under load. After run 37 (43.16 mW) the per-instance report gave the six select gates' trees 0.89 mW
under load for 205 flops spread over the channel, and the five pick gates' trees about 0.4 mW for 59
flops. Both went back on the free clock, with their decode qualified so that they hold zero in idle
(runs 38 and 39): sustained 41.89 mW, idle 7.67 mW, both inside their goals.

The qualified round select put a stage valid bit on the shared units' paths (synthesis estimate 0.11 ns
spare); the picks are decoded a cycle ahead instead (0.24 ns). The lanes' gate keeps margin on both sides:
the schedule tables give the first lane load at the end of cycle 2, the last at the end of cycle 60 and
the last read in cycle 61 (``make check-gates``), and the gate is open from cycle -1 through cycle 87.

Flop copies and reset
---------------------

Run 36's sign-off failed ``rtl``: in a random run the routed netlist's lane 1 accumulator differed from
the RTL's in cycle 108. The layout copies high-fanout flops (the lanes' ``length`` and ``first``, one
accumulator bit, a normalizer length), and a copy starts apart from its original. In release 3.0 every
such flop loaded in every cycle, or once an interval, so copies agreed within a cycle or an interval;
behind the new gates they stayed apart until the first tone, and a lane's first load after power-up used
``first`` from a copy. Every datapath gate is now also open in reset, so copies load their original's
value before any tone (run 37 on: ``rtl`` passes). With the reset term inside the qualified phase vector,
the glue select and the capture enables were all high at the edge that ends reset, and the four-state
simulator failed the glue one-hot assertion in every run of the read-port bench; the term now sits at each
gate's enable alone (b361b9a).

The ECO's margin and the extraction
-----------------------------------

Release 3.0's ECO repaired setup to 0.35 ns, and its 733 buffers were taken as the price of the flow's
optimism against sign-off. Run 36 set 0.10 ns, after release 3.0's own figures (+0.42 ns in the ECO's
timing after its reroute, +0.407 ns in sign-off). Run 37 then failed sign-off at -0.009 ns on
``exponent_q[1]``, where the ECO's timing gave +0.533 ns. The path runs from the sequencer's bias stage
through an inverter pair on a 0.54 pF net to the packer, and the sign-off's extraction gave that net
2,419 ohm against 1,289 ohm in the flow's. The platform's wire settings set every via to 2 ohm, a tenth of
the LEF's cut resistance, and the flow's extraction took that; sign-off extracts with the LEF's values.
With the LEF's cut resistances the flow's extraction gives 2,405 ohm, and the flow's timing of the same
path with sign-off's parasitics reads -0.0107 ns against sign-off's -0.0086 ns.

Every extraction of the flow (ECO, routed timing, stage and clock checks, views) now takes the LEF's cut
resistances (``flow/cut_resistance.tcl``, which fails on a LEF without them); estimates keep the
platform's. Run 38's three timings: the repair's own +0.100 ns, +0.082 ns after the reroute, +0.083 ns in
sign-off. The margin is set to 0.05 ns, more than twice the 0.018 ns that the reroute moved it. Run 39's
ECO placed 49,360 cells against release 3.0's 49,905 and leaves +0.244 ns in sign-off (+0.244 ns in the
ECO's own timing), at a cell area of 851,600 um2 against 854,870 um2. Between the tree step and the end of the
ECO, release 3.0 added 1,409 repair buffers (900 rebuffers of the setup repair, 310 port buffers) and 872
hold cells; run 39 adds 616 (no rebuffer, 306 port buffers, 230 fanout and 80 slew repairs, the scan
enable tree's among them) and 721 hold cells, so the setup repair's buffers are recovered.

Electrical: scan enable tree
----------------------------

The planned scan enable tree's nets are held from the repairs. Run 36's routed tree put 0.92 pF on one
net whose buf_16 drove eight level-2 buffers across half the die (2.86 ns of slew at sign-off, limit
2.507 ns); its strongest buffers now drive four (run 37). With the extraction corrected (run 38) two
level-2 nets that cross a macro row ramped to 3.30 ns, so the ECO now repairs slew and capacitance on
the tree's nets too and holds them again (run 39: ``electrical`` passes).

Clock tree
----------

The tree step builds a subtree behind every gate and places the gates itself: moving them to the median
of their registers first (run 36b) changed nothing that stayed. ``make gate-placement`` lists the
registers, tree cells and spread behind each gate. A lane's gate serves 147 flops with its copies, some
of them over 1,400 um from the lane (copies of ``length`` at the captures), through 28 to 50 tree cells.
Run 39, by level: 1,820 tree cells, 6.00 mW under load and 3.23 mW idle (release 3.0: 1,785 cells, 5.92
and 5.72 mW). SRAM clock pins 0.648 to 0.854 ns early at the slow corner (``make check-clocks``). The
registers' arrivals spread over 0.566 ns at the slow corner (release 3.0: 0.301 ns): the latest are the
BIST bus registers behind their gate (2.19 to 2.28 ns against a mean of 1.82 ns), the lanes 1.71 to 2.14
ns. Hold closes at +0.143 ns (fast corner) after the ECO's 1,494 hold cells (release 3.0: 1,536).

Stages and congestion
---------------------

Run 39's routed stages are 5.97 to 7.09 ns at the slow corner (release 3.0: 5.25 to 6.95 ns), every one
above the 4.17 ns floor; the ceiling moved with the corrected extraction, which slows every long net. Global
route: 1,667 gcell edges over the adjusted capacity by 2,041 tracks, none over the raw capacity (release
3.0: 3,441 edges); the congestion map at placement (``doc/images/minv_rev4_congestion.png``) shows the
same two spots as revision 3, the corridor at the keep-out's north-west corner and input bank 3's east end.
Detailed route ends with 0 markers.

RTL freeze
----------

Revision 4's RTL froze at commit a6c3db8 (runs 39 to 41 carry it). Each change answers a figure of release
3.0's idle report (run 34's layout, 36.46 mW) or of a run of this record:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - figure that it answers
   * - c761bae
     - lanes behind one gate a lane; phase gates qualified by their stage; store chains step for the tones
       they move
     - free flops 10.25 mW idle (lanes 7.4 mW), datapath logic 8.89 mW, repair buffers 5.19 mW
   * - 6e94273
     - round picks decoded a cycle ahead
     - synthesis estimate 0.11 ns spare with the qualified select on the units' paths (0.24 ns after)
   * - b980609, b361b9a
     - every datapath gate open in reset, the term at each gate's enable
     - run 36's ``rtl`` failure (flop copies apart from their originals until the first tone)
   * - 0952052
     - operand selects on the free clock, zero in idle
     - run 37: the select gates' trees 0.89 mW under load, 43.16 mW against 42.5 mW
   * - a6c3db8
     - round picks on the free clock, zero in idle
     - run 38: the pick gates' trees about 0.4 mW under load, 42.70 mW

Run 39's placed netlist is proven equal to this RTL (``make equivalence``: EQUIVALENT), and the routed one
by the sign-off's ``equiv`` and ``rtl`` checks (runs 40 and 41).

.. list-table:: Placed cells by class after the ECO (``make placed-classes``)
   :header-rows: 1

   * - class
     - release 3.0 (run 34)
     - revision 4 (run 39)
   * - logic (flops, clock gates)
     - 35,503 (6,421, 197)
     - 35,883 (6,480, 203)
   * - repair buffers (scan enable tree, port buffers)
     - 9,060 (1,024, 310)
     - 8,286 (1,031, 306)
   * - clock tree
     - 1,785
     - 1,820
   * - hold cells
     - 1,536
     - 1,396
   * - tie cells
     - 1,552
     - 1,510
   * - flop copies and their inverters
     - 426
     - 390
   * - antenna diodes
     - 43
     - 75
   * - placed cells
     - 49,905
     - 49,360

Worst paths
-----------

From run 41's sign-off reports, listed by ``scripts/worst_paths.py`` (path group ``clk``). Setup at the slow
corner, the same five in ``func`` and ``bist``:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
   * - +0.244
     - ``bist_addr[8]`` (port, 4.2 ns budget)
     - ``u_bist.addr_q[8]``
   * - +0.298
     - ``u_input_banks.g_bank[2].brr_q[24]``
     - ``u_datapath.u_operand_mux.u_input_norm.nrr[233]``
   * - +0.307
     - ``u_sequencer.stage_bias[18]``
     - ``u_datapath.u_packer.exponent_q[7]``
   * - +0.330
     - ``u_input_banks.g_bank[2].brr_q[24]``
     - ``u_datapath.u_operand_mux.u_input_norm.nrr[237]``
   * - +0.355
     - ``u_datapath.u_operand_mux.g_lane[3].g_side[0].g_source[18].g_used.select_q``
     - ``u_datapath.u_mul_tree.g_lane[3].pair_carry[17]``

Hold at the fast corner, the same in every mode: +0.143 ns (the store's ``E3`` chain to KN's held ``e3``),
+0.144 ns (KN's mantissa 7 to mantissa 0, a scan hop), +0.145 ns (the packer's mantissa 10 to mantissa 1, a
scan hop). ``shift`` setup: +26.202 ns, ``scan_en`` to output bank 0's data gate.

Static drop
-----------

The sign-off's drop is 0.224% (VSS, 2.69 mV; VDD 0.10%), against release 3.0's 0.102%. The average is the
same (0.20 mV); the worst VSS point lies at (1,413, 722) um, where lane 3's clock gate and the root buffer
of its tree sit among repair buffers. ``make ir-feed`` on run 39: 0.227%, 0.226% and 0.246% with TopMetal2
straps at 100, 200 and 400 um, 0.407% fed from the pins' ends alone, all far inside the 3% limit.

Not run, or open
----------------

The kit's extra DRC rules ran on run 39's layout in ``signoff/minv_drc_extra.toml``: 862 rules, 0
markers, 2,020 s. The density rules were not run (the flow places no metal fill).
The idle bench's ``test=wake`` runs, which deposit random state into the datapath's registers, stand in
``make bench-idle``, CI and the faults' command, but not in the sign-off's extra bench: the mutants check
builds the design flat, and the deposits have no hierarchy to write into.
