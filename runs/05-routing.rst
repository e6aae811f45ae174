Routing, ECO and the first sign-off runs
========================================

From the clock-tree database of the six-multiplier design, ``make route eco gds timing``: global route
with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the constraints read again after the
tree, repair; fill cells (no decaps) and detailed routing on Metal2 to Metal5 with 8 threads; the ECO stage
on capacitance-scaled parasitics (x1.12 slow, x0.88 fast); then timing of every mode at every corner, each
in a session of its own. Figures of the final rebuild, on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - markers
   * - clock tree
     - +0.44
     - 0
     - +0.10
     -
     -
   * - global route, before repair
     - -0.31
     - -1.28
     - -0.05
     - 0
     -
   * - global route, after repair
     - +0.29
     - 0
     - +0.10
     - 0
     -
   * - detailed route (52 s), nominal extraction
     - +0.31
     - 0
     - +0.06
     -
     - 0
   * - ECO, before repair
     - -0.08
     - -0.13
     - +0.04
     -
     - 0
   * - ECO, after repair
     - +0.36
     - 0
     - +0.14
     -
     - 0

What decided each step:

* Detailed routing of the frozen RTL stayed at one Metal5 short between ``bist_addr[1]`` and ``bist_din[5]``
  over ``u_in_bank1``, and a second routing call did not clear it. Metal5 carries the SRAM straps there, so
  the global router now sees half its capacity over every SRAM; routing then closed with no marker in 52 s
  instead of 140 s. A routing stage now fails on any marker left.
* The first quick sign-off failed setup by -0.177 ns on ``u_bist.source[5]`` to ``u_bist.bist_dout[5]``,
  where the flow read +0.157 ns: the path drives an ``inv_1`` into 216 fF and an ``and4_1`` into 177 fF, and
  the flow's timer reads such weak, long nets 0.33 ns better. The ECO now repairs with a 0.35 ns setup margin
  on the scaled parasitics, and holds 0.1 ns of hold margin on every endpoint.
* The same run failed ``electrical`` on three input ports that went straight into a flop's data pin
  (``bist_din[3]``, ``bist_ren``, ``bist_sel[1]``); the ECO buffers every such port.
* Input bank 3's clock pins came out 0.48 ns early (``make check-clocks``), under the planned 0.6 ns, because
  the tree put a delay cell ahead of its leaf from estimated wires. The ECO gives a branch that routes later
  than 0.6 ns faster delay cells: every SRAM clock pin is now 0.73 to 0.86 ns early (mean 0.78).
* Equivalence: the checker pairs no register with several copies and answered NOT-EQUIVALENT from a state no
  reset reaches on the netlist after the copy step. The copies are now held to their originals and replaced
  by them (``scripts/pair_clones.py``, seen to fail on a copy with a rewired data pin); the checker then
  proves that netlist equal to the RTL.

The routed timing of every mode and corner (``make timing``)::

    func/bist slow  setup +0.36  hold +0.37
    func/bist typ   setup +2.17  hold +0.24
    func/bist fast  setup +2.88  hold +0.14
    shift           setup +28.95 or more
