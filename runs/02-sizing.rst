Sizing: placed trials at eight and six multipliers
==================================================

The plan sets the multiplier count from 6 to 10 so that the placed design comes nearest 33,000 cells.
Both trials ran the flow to the placed database (floorplan from the scan netlist at 53% of the core less the
keep-out, scan swap, power grid, timing-driven placement, repair, the clone step).

.. list-table::
   :header-rows: 1

   * - multipliers
     - synthesized cells
     - placed cells
     - interval (cycles)
     - 114-tone packet
   * - 8
     - 57,251
     - 64,898
     - 16
     - 1,824 cycles, 15.2 us
   * - 6
     - 51,786
     - 59,410
     - 22
     - 2,508 cycles, 20.9 us

Placement added about 7,600 cells at either count (repair buffers, tie cells, clones). Every count from 6 to
10 lies above 33,000, and six lies nearest, so six is used. The schedule at six has a latency of 71 cycles
(limit 80) and a store of 1,295 register bits, proven optimal by the scheduler. The bench gives
``tone_cycles 22``, ``packet_cycles 2508`` and ``multipliers 6``, inside the specification's goals
((22 - 1) x 6 = 126, at most 127; no gap between packets).

Placed timing at six, before the clock tree::

    worst slack max 0.17
    tns max 0.00
    worst slack min -0.67
    Design area 1925085 um^2 49% utilization.

The hold figure is with ideal clocks and is repaired after the tree.
