Revision 3: power recovery
==========================

Runs 28 to 34 take release 2.0 to revision 3, a power recovery with the outline, the schedule, ``LATENCY``
and the interface unchanged. Each run is the whole flow on 8 threads (4 to 6 minutes from synthesis to the
GDS) or the part of it whose inputs changed. Power is the sign-off's ``power`` check on the routed layout,
sustained workload (the locked bench's ``test=workload``), typical corner, summed by class with
``make power-classes`` (``scripts/power_classes.py``). Slack figures are the flow's own at the slow corner
unless the text says sign-off. Placed cells are counted by ``make placed-classes``.

.. list-table:: Runs of this record
   :header-rows: 1

   * - run
     - change
     - placed cells: placement / tree / ECO
     - setup, ECO / hold (ns)
     - power (mW)
     - outcome
   * - 28
     - release 2.0 (main at a1ae42b) rebuilt from an empty build folder
     - 44,603 / 48,152 / 49,443
     - +0.231 / +0.089 (sign-off)
     - 62.197
     - ``make signoff``: SIGNOFF PASS, 30 passed, own checks pass, 11 min 31 s; the release figures exactly
   * - 29
     - revision 3 RTL: port B reads only when needed, quiet registers gated (commit 2fcc3aa)
     - 44,977 / 49,019 / 50,617
     - +0.37 / +0.12
     - 41.720
     - adopted; SRAM input bank 0 1.173 ns early, outside the planned offset
   * - 30
     - run 29 with clock tree leaves within 120 um (was 60)
     - 44,977 / 47,421 / 48,694
     - +0.38 / +0.14
     - 41.431
     - adopted with run 32's branch fix; input banks 0 and 2 1.13 ns early
   * - 31
     - run 29 with leaves within 200 um
     - 44,977 / 47,152 / 49,227
     - +0.23 / +0.14
     - 41.491
     - not adopted: 1,708 hold cells, less setup slack, more clock power than run 30
   * - 32
     - BIST second stage and read return behind the bus gate (0eea8d8), leaves within 120 um, SRAM
       branches set in two passes and slowed when too early (2aa89a5)
     - 45,413 / 47,562 / 49,872
     - +0.43 / +0.13
     - 41.721
     - adopted; sign-off (run 33) failed ``electrical`` on 30 unbuffered outputs and ``record``
   * - 34
     - a buffer at every output port that a flop, a hold cell or several cells drive (6716cf5)
     - 45,413 / 47,562 / 49,905
     - +0.407 / +0.140 (sign-off)
     - 41.706
     - SIGNOFF PASS, 30 passed, ``runs/signoff.csv`` recorded (10 min 37 s); own checks pass

Power by class
--------------

.. list-table:: Sustained workload, typical corner, sign-off power of the routed layout (mW)
   :header-rows: 1

   * - class
     - release 2.0 (run 28): cells
     - mW
     - revision 3 (run 34): cells
     - mW
   * - output banks
     - 4
     - 19.351
     - 4
     - 2.238
   * - input banks
     - 4
     - 2.944
     - 4
     - 2.944
   * - gated flops
     - 4,722
     - 6.062
     - 5,288
     - 5.944
   * - free flops
     - 1,916
     - 12.715
     - 1,366
     - 10.044
   * - clock tree
     - 2,857
     - 7.019
     - 1,785
     - 5.915
   * - clock gates
     - 180
     - 0.430
     - 197
     - 0.474
   * - repair buffers
     - 6,240
     - 4.480
     - 7,650
     - 5.306
   * - hold cells
     - 1,629
     - 0.148
     - 1,612
     - 0.127
   * - other logic (datapath)
     - 29,292 (27,853)
     - 9.048 (8.801)
     - 29,388 (27,741)
     - 8.714 (8.473)
   * - scan enable tree, tie, antenna and filler cells
     -
     - 0.000
     -
     - 0.000
   * - total
     -
     - 62.197
     -
     - 41.706

Each table adds up to the sign-off's ``power_mw``, and its SRAM, flop, clock and remaining classes equal
the sign-off's ``macro_``, ``sequential_``, ``clock_`` and ``combinational_power_mw`` to 0.0001 mW. The flop
count includes the layout's flop copies. ``make check-power-classes-bad`` fails on a cut report with one
short line and one value that is not a number (``instances.tsv: line 12: 3 fields, 6 expected``).

What each change answered
-------------------------

Revision 3's RTL froze at commit 0eea8d8 (runs 32 to 35 carry it unchanged): the read rule and the gated
registers of commit 2fcc3aa, and the BIST bus's second stage and read return behind the bus gate. The
outline, ``LATENCY`` 73 and the schedule are those of release 2.0. Each change answers a figure of the
per-instance report, as follows.

The output banks were 19.35 mW of release 2.0's 62.2: port B was enabled in every cycle with ``b_ren``
tied high, 36.0 pJ a read (the kit's typical Liberty, ``B_MEN & !B_WEN & B_REN`` on ``B_CLK``), 4.84 mW a
bank. Port B now reads only for a new applied word, a write by the bank's own port A to the held word, or
the first read after a reset or BIST, and holds MEN and REN low otherwise (0 pJ in the Liberty). The banks
fell to 0.56 mW each. The kit's behavioural model holds ``B_DOUT`` while the port is disabled, but its
Liberty gives ``B_DOUT`` an unconditioned arc from ``B_CLK`` and the datasheet states no hold, so the read
register loads only after a read.

The per-instance report named the free registers that hold their data: ``eq_rdata`` and the read
registers (256 flops at 4.4% toggles a cycle), the BIST bus (``din_q``, ``bm_q``, ``addr_q``, the read
return's ``source`` and copies, none toggling in the workload), the banks' port A and B addresses (104),
and the stream data register, whose gate took ``s_axis_tready`` (high 33% of cycles) and not the transfer
(9%). Behind their load conditions they took the free flops from 1,916 (12.72 mW) to 1,366 (10.04 mW).
The ``bist_en`` register and the switch registers stay free (DR-21). The operand selects (205 flops, 89% of
cycles unchanged bit by bit) are one-hot per lane input and change in most phases as a vector, and the
phase register advances in every cycle, so they were left free.

The clock tree: in release 2.0, 748 of the 827 cells ahead of any gate served free registers alone
(4.46 mW) at 3 to 4 sinks a leaf, although clusters of 8 were allowed, because the tree step's clusters
were held within 60 um and the registers that remain free lie along the lanes and the macros. The
buffers behind gates ran only while their gate was open (0.70 mW), so cloning gates near their loads was
judged not worth a run. Leaves within 120 um (run 30) took the tree from 3,151 to 1,937 cells at the tree
step and its power from 6.26 to 6.01 mW; within 200 um (run 31) 1,674 cells, but 6.17 mW, 1,708 hold cells
and +0.23 ns. The power moves less than the cell count, since the tree's power is mostly its wires and the
registers' clock pins, and the larger leaves take sg13g2_buf_4 for sg13g2_buf_2.

Repair buffers: none is on a data net that toggles in every cycle. The three ``wire`` repeaters on the
SRAM clock trunk (0.16 mW) are clock cells. The rest sit in the lanes' logic ahead of ``pair_sum`` and in
the renormalizers' logic ahead of ``window_q`` at 0.1 to 0.5 toggles a cycle. In run 32 the ECO's setup
repair put 733 buffers on 59 endpoints that the detailed route left at +0.27 ns, under the ECO's margin
of 0.35 ns (run 30's detailed route was at +0.57 ns and needed none); that cost 0.65 mW of repair buffer
power against run 29 and was kept, since the margin is what covers the flow's optimism against sign-off.

SRAM clock branches
-------------------

With leaves within 120 um, run 30's routed tree clocked input banks 0 and 2 1.13 ns early, past the planned
0.6 to 1.0 ns (``make check-clocks`` failed). The tree step had set the branches one by one, and each later
delay cell took load off the shared trunk and sped up the branches set before it; a branch without a delay
cell could only be made faster. The tree step now sets the branches in two passes, and a branch still
earlier than 0.9 ns takes the leaf buffer that lands nearest 0.85 ns, at the tree step and at the ECO. Run
34: every SRAM clock pin 0.662 to 0.885 ns early at the slow corner. The registers' arrivals spread over
0.301 ns at the slow corner (release 2.0: 0.272 ns), from the larger leaves.

Output ports
------------

Run 33's sign-off failed ``port_buffers`` on 30 outputs: ``bist_dout[63:32]`` met their flops directly,
``s_axis_tready`` met the new gate's AND, and six scan outputs met their chain's last flop and its logic.
Release 2.0's outputs had all been buffered only because the repairs had happened to buffer them. The ECO
now gives every output whose net holds anything but one buffer a buffer of its own, after the timing
repair (33 on run 34's layout); hold at the fast corner rose from +0.079 to +0.140 ns, since the worst hold
paths had been outputs.

Congestion
----------

Run 32's placement crowds the corridor between output bank 1 and the keep-out's north-west corner, and the
strip along input bank 1's east end: at placement 2,995 gcell edges exceed the adjusted capacity (worst 13
tracks over), against 1,510 for run 30 (worst 12), and at global route 3,441 against 781, none over the raw
capacity in either run. Runs 30 and 32 differ only in the BIST bus's gated registers and the SRAM branch
setting, so the difference is the placer's response to a changed netlist, not a structure. The detailed
route of run 34 ends with 0 markers and the sign-off's routing and DRC checks pass, so the placement was
left as it is. The map of run 32's placed database is ``doc/images/minv_rev3_congestion.png``
(``make pictures``).

Other workloads
---------------

Measured with the sign-off's power check in the project's own configuration
(``signoff/minv_power_modes.toml``, ``make power-modes``) on run 34's layout, from the read-port bench's
windows (mW):

.. list-table::
   :header-rows: 1

   * - workload
     - window
     - power
     - output banks
     - free flops
     - clock tree
     - other logic
   * - sustained (locked bench ``test=workload``)
     - 112 to 86,334 ns
     - 41.71
     - 2.24
     - 10.04
     - 5.92
     - 8.71
   * - idle after a packet (``test=idle``)
     - 1,637 to 26,636 ns, 3,000 cycles
     - 36.46
     - 0.26
     - 10.25
     - 5.72
     - 9.15
   * - a new equalizer address in every cycle (``test=every_cycle``)
     - 23,778 to 65,577 ns, two packets
     - 61.76
     - 19.50
     - 9.89
     - 6.58
     - 7.91

Idle power stays high because nothing stops the datapath: the lanes, the operand selects and the phase
register run the schedule on the last operands with the clock running, so the free registers, the tree
and the datapath logic draw what they draw under load. A gate on the lanes while no tone is in flight is
not part of this revision.

Verification
------------

The locked bench's ten runs pass in the sign-off's simulator and in the four-state one. The read-port bench
(``tests/power/minv_read_tb.sv``, ten runs, 0.7 s) passes on release 2.0's RTL and on revision 3's in both
simulators. On copies of release 2.0's RTL it failed on read registers loaded every other cycle (all ten
runs), on ``eq_rdata`` skipping the sample after each address change (eight runs) and on ``bist_dout``
without port B data (four runs). On revision 3's RTL the sign-off's fault check planted the five faults of
DR-20 to DR-22 and each failed the bench (69 s):

.. list-table::
   :header-rows: 1

   * - fault
     - first failing run and line
   * - read registers without the BIST read of port B (DR-20)
     - ``test=bist_portb``: ``bist_dout is 000000005e7db5bf, expected 00000000ef7b2845``
   * - ``bist_en`` register behind the bus gate (DR-21)
     - ``test=bist_first``: ``s_axis_tready is 1 in reset or BIST``
   * - bus gate opened by the request window (DR-21)
     - ``test=bist_first``: the design's own assertion ``in_bist_entry`` (a memory enable beside the change of
       BIST_EN); ``test=bist_portb``: ``bist_dout is 0000000000000000, expected 00000000ef7b2845``
   * - write mark from the sequencer (DR-22)
     - ``test=hold_write``: ``eq_rdata for address 0 of half 0 sampled at edge 127 is 0000…, expected fc1c…``
   * - write mark cleared by the read (DR-22)
     - ``test=hold_write``: ``eq_rdata for address 4 of half 0 sampled at edge 435 is fcb2…, expected f1f6…``

Coverage stays at 100% of lines and 98.8% of branches; mutants 28 of 30 and 20 of 20, the same two
port-equivalent survivors (20 and 21), with the read-port bench counted too. The placed netlists of runs 29 and 34
were proven equivalent to the RTL (``make equivalence``, 24 s), and run 34's routed netlist passes the
sign-off's ``equiv`` and ``rtl`` checks (26 of 22,562 compare points on 20,000 random cycles, as before).

Sign-off of run 34
------------------

::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       5 of 5 items passed, 60 s
    figures: ... cell_area_um2=8.5487e+05 power_mw=41.706 setup_slack_ns=0.4068 hold_slack_ns=0.14027 ...
    SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, record

The ``goals`` check now also holds ``power_mw`` to 50 mW (``signoff/minv.toml``). The static drop is 0.102%
(1.23 mV) over every TopMetal1 pin, and ``make ir-feed`` on run 34's layout gave 0.103%, 0.112% and 0.113%
with TopMetal2 straps at 100, 200 and 400 um, and 0.317% from the pins' ends alone (16 min 51 s for the four
runs). ``make check-lef`` passes 6 of 6 on run 34's abstract, and ``make checks checks-bad`` passes with every
bad input failing as it must (stages 5.25 to 6.95 ns, fanout 24, LATENCY 73, eight chains of 831 or 832
flops).

Worst paths
-----------

From run 34's sign-off reports, listed by ``scripts/worst_paths.py`` (path group ``clk``). Setup at the slow
corner, the same five in ``func`` and ``bist``:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
   * - +0.407
     - ``u_datapath.u_mul_tree.g_lane[0].pair_sum[2]``
     - ``u_datapath.u_mul_tree.g_lane[0].length[2]`` (copy 1)
   * - +0.432
     - ``u_datapath.u_mul_tree.g_lane[0].pair_sum[2]``
     - ``u_datapath.u_mul_tree.g_lane[0].length[0]`` (copy 1)
   * - +0.446
     - ``u_datapath.u_mul_tree.g_lane[0].pair_sum[2]``
     - ``u_datapath.u_mul_tree.g_lane[0].length[3]`` (copy 1)
   * - +0.462
     - ``u_datapath.u_mul_tree.g_lane[4].pair_sum[1]``
     - ``u_datapath.u_mul_tree.g_lane[4].length[1]`` (copy 1)
   * - +0.473
     - ``u_datapath.u_mul_tree.g_lane[0].pair_sum[2]``
     - ``u_datapath.u_mul_tree.g_lane[0].length[1]`` (copy 1)

Hold at the fast corner, the same in every mode: +0.140 ns (packer capture 9 to capture 14, a scan hop),
+0.143 ns (``u_bist.bm_q[22]`` to ``u_bist.in_wen``, a scan hop), +0.147 ns (input bank 2's address to the
sequencer's tone). ``shift`` setup: +28.736 ns, ``scan_en`` to ``u_datapath.u_recip.norm_stage2``. Hold at
the slow corner: +0.435 ns.

Not run or left open
--------------------

- The density rules were not run (the flow places no metal fill). The kit's extra DRC rules ran on run 34's
  layout in ``signoff/minv_drc_extra.toml``: 862 rules, 0 markers, 1,446 s (``runs/14-release-3.rst``).
- The with/without-drivers model comparison was not run again; ``make model-boundary`` is in
  ``runs/14-release-3.rst`` (design review DR-25).
- Idle power (36.5 mW): the datapath has no gate for an empty pipeline.
- The ECO's setup repair adds 700 buffers when the detailed route lands under its 0.35 ns margin.
