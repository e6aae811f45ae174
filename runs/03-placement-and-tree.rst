Placement, clone step and clock tree (six multipliers)
======================================================

Timing-driven global placement of the scan netlist, then detailed placement and repair (``make placed``),
then the clock tree (``make cts``). All figures at the slow corner with scan, clock gates, 5% derates and
0.25/0.05 ns uncertainty; clocks ideal before the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placement
     - 59,412
     - -0.85
     - -27.1
     -
   * - clone step and repair
     - 59,344
     - +0.17
     - 0
     - -0.67 (ideal clock)
   * - clock tree and hold repair
     - 62,799
     - +0.23
     - 0
     - +0.10, both corners

After placement the worst paths ended at ``u_datapath.u_packer.u_renorm.exp_early[*]`` (-0.85 ns), from
store chain flops over long, weakly buffered wires; the repair after the clone step closed them. The next
paths were the lanes' bit-length registers (``u_mul_tree.g_lane[2].length[*]``, +0.17 ns). The clone step
copied 92 flops into 184 clones, so that no datapath flop drives more than 24 loads; the largest sources
were ``u_bist.source[*]`` (64 loads each), ``u_sequencer.write_word``, ``phase_hot[*]`` and the lanes'
``first`` flags.

The global-route congestion map (``doc/images/minv_congestion.png``) showed 3,218 gcell edges over the
adjusted capacity and none over the raw capacity, worst (13 tracks) at IB3's east corner, where the
datapath's wires to the east region meet the corridor. Metal1 to Metal4 are now blocked in the narrow gaps
beside and between macros in each row, which sends north-south wires through the corridor as the plan
intends; the global route of the clock-tree database then had no overflow.

The clock tree has a latency of 1.73 to 1.87 ns with 143 ps of skew, fanout at most 8. The SRAMs' clock pins
arrive 0.51 to 0.93 ns before the mean register arrival (mean 0.71); one far macro's 0.51 ns lies below the
planned 0.6 ns and stays open. 2,539 clock buffers and 644 hold buffers were added.

A first Metal5 grid over the whole core blocked the Metal1-to-TopMetal1 via stacks (PDN-0179); Metal5 now
runs only over the SRAMs, crossing their Metal4 supply pins. The row on the keep-out's top edge is cut,
because its rail reached into the keep-out, which the supply check showed.
