Closure on the frozen outline
=============================

Run 11 is ``signoff run signoff/minv.toml --record`` on the layout that ``make gds timing`` rebuilt at
commit 78636cf, with the outline as an input of the flow, the rows set back from the keep-out and the SRAM
branch able to speed up a late macro. It took 9 min 56 s. The verdict line::

    SIGNOFF PASS minv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Frozen outline
--------------

The floorplan used to size the die from the netlist's cell area on every run. The die, core, keep-out,
channels and corridor fixed at RTL freeze now stand in ``flow/config.tcl``, and the floorplan reports the
utilization that the netlist gives (53.0% of the core less the keep-out, at most 60%). On the frozen netlist
its DEF was identical byte for byte to the one that the derived outline gave. The floorplan check holds the
placed design to the frozen die, core, keep-out and corridor within 0.005 um and to the aspect, and its bad
case fails 14 checks.

Wells in the keep-out
---------------------

The picture drawn from the routed GDS of run 10 showed the n-well of the cells on the keep-out's west edge
0.24 um inside the keep-out, and the p-implant 0.07 um, along almost its whole height. A cell's wells and
implants reach past its outline, and the rows ended exactly on the keep-out's edge. The rows beside it now
end 1.92 um (four sites) short, as the row above it already did, and the floorplan check fails a design with
any instance within that margin (the placed design of run 10 fails it with 4 instances).

The small change of placement gave a different clock tree: the registers' mean arrival at the clock-tree step
fell from 1.89 to 1.71 ns, and output banks 0 and 2 came out only 0.575 ns early, below the planned 0.6 ns.
The tree step and the ECO could only slow an SRAM that was too early. They now also give a late SRAM the
strongest buffer at each stage of its branch, nearest the macro first, and both aim 0.1 ns inside the planned
window. The clock check had read the slow corner on nominal capacitance, where the flow and sign-off scale it
by 1.12, and so put the registers' mean 0.08 ns early. It now scales as they do.

.. list-table:: Run 10 against run 11 (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - setup slack, func and bist, slow
     - +0.195 ns
     - +0.240 ns
   * - hold slack, fast
     - +0.118 ns
     - +0.129 ns
   * - shift mode setup, slow
     - +28.96 ns
     - +29.98 ns
   * - placed cells
     - 64,026
     - 64,175
   * - registers' clock arrival, slow, min / mean / max (``make check-clocks``)
     - 1.763 / 1.885 / 2.007 ns
     - 1.545 / 1.782 / 1.942 ns
   * - SRAM clock pins early against the registers' mean
     - 0.73 to 0.86 ns
     - 0.737 to 0.987 ns
   * - instances within 1.92 um of the keep-out
     - 4
     - 0
   * - static IR drop
     - 0.10%
     - 0.107% (1.28 mV)
   * - power, workload
     - 61.8 mW
     - 62.0 mW

The wider spread of register arrivals (0.40 ns at the slow corner against 0.24) is the tree builder's answer
to the new placement. It costs nothing at sign-off, but it is the figure to watch in the next layout.

The drivers on ``clk`` and the inputs moved into ``constraints/drivers.sdc`` (``runs/07-views.rst``). The
netlist and the routed DEF rebuilt from the rearranged files were identical to those before.

DRC with the kit's extra rules
------------------------------

``signoff/minv_drc_extra.toml`` is the sign-off configuration with ``[decks] extra_rules = true``. Its
``drc`` check ran with its own ``--out`` on a copy of each layout:

.. list-table::
   :header-rows: 1

   * - layout
     - rules
     - markers
     - time
   * - run 10
     - main and extra
     - 0
     - 1,652 s
   * - rows set back, before the clock branch change
     - main and extra
     - 0
     - 1,632 s
   * - run 11
     - main and extra
     - 0
     - 1,598 s

Each run read 862 KLayout rules. The extra rules run in six parts side by side, not on one core, and add
about 27 minutes. The density rules
were not run, because the flow places no metal fill.

Supply feed
-----------

``make ir-feed`` ran the sign-off's power and ir checks on the layout of run 11 with the supplies fed where
horizontal TopMetal2 straps would cross the TopMetal1 pins: 0.109% (1.31 mV) at a 100 um pitch, 0.118% at
200 um, 0.149% at 400 um, and 0.349% (4.19 mV) with each pin fed at its two ends alone, against 0.107% fed
over the pin shapes. ``doc/integration.rst`` has the table.

Mutants
-------

Mutants 20 (input bank 2's BIST read enable stuck at 1) and 21 (the status unit's singular load on the second
word) survive, 28 of 30 and 20 of 20 caught. Both change no port in any cycle. Side-by-side runs of the
design and each mutant over 30 seeds and 4.4 million cycles, with BIST sessions, resets and malformed and
singular tones, gave identical ports, and for 21 so did a reset and a BIST entry at each of 220 offsets into
a packet. The bench gained a hold test of ``bist_dout`` across idle cycles, writes and write-through
requests on every macro, and a check of ``status_singular`` against the flag in word 1 of every tone read
back; both fail on broken copies of the design. A monitor bound to the macros' BIST pins killed mutant 20,
but the sign-off's design check fails a bench that reaches inside the design, so it was taken out again.

Worst paths
-----------

From the sign-off reports of run 11 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, five paths of each
path group), listed by ``scripts/worst_paths.py``. Setup of ``func`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - unit
   * - +0.240
     - ``u_bist.source[5]``
     - ``u_bist.bist_dout[12]``
     - BIST read data select, across the die from the banks
   * - +0.314
     - ``u_bist.source[5]``
     - ``u_bist.bist_dout[11]``
     - BIST read data select
   * - +0.349
     - ``u_datapath.u_mul_tree.g_lane[5].length[0]`` (copy 3)
     - ``u_datapath.u_packer.u_renorm.g_capture[11].window_q[13]``
     - lane 5 into the KO renormalizer's capture
   * - +0.372
     - ``u_datapath.u_operand_mux.u_input_norm.nrr[120]``
     - ``u_datapath.u_mul_tree.g_lane[3].pair_sum[23]``
     - lane 3, stage 1, from the input renormalization
   * - +0.383
     - ``u_datapath.u_store.g_value[5].g_chain.chain[11]``
     - ``u_datapath.u_mul_tree.g_lane[2].pair_sum[20]``
     - lane 2, stage 1, from the intermediate store

Hold at the fast corner (every mode has the same five):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - unit
   * - +0.129
     - ``u_read_port.g_entry[3].last_tone_q[2]``
     - ``u_output_banks.g_bank[0].a_dout_q[14]``
     - read port into output bank 0's read register
   * - +0.131
     - ``u_datapath.u_mul_tree.g_lane[0].length[3]``
     - ``u_datapath.u_mul_tree.g_lane[0].length[1]``
     - lane 0, stage 2
   * - +0.134
     - ``u_bist.din_q[33]``
     - ``u_bist.in_din[33]``
     - BIST bus register near the input banks
   * - +0.135
     - ``u_sequencer.readable[1]``
     - ``u_sequencer.tone[1]``
     - sequencer
   * - +0.137
     - ``u_sequencer.stage_last[2]``
     - ``u_input_banks.g_bank[2].brr_q[10]``
     - input bank 2's read register

The worst recovery path (``u_reset_sync.tree_stage`` to the copies of ``u_bist.source``) has +0.755 ns at the
slow corner, and the worst removal path +0.242 ns at the fast one. In ``shift`` the worst setup path is the
reset bypass, ``rst_n`` to ``u_bist.source[7]`` (copy 1) under its ``set_max_delay``, at +29.98 ns, and the
worst clocked one has +31.91 ns. In ``bist`` the worst setup path is the first one above, +0.240 ns, and the
worst hold path the first hold path, +0.129 ns.

Own checks
----------

``make checks checks-bad check-lef check-lef-bad check-floorplan check-floorplan-bad`` on the same
database::

    PASS every arithmetic stage reaches 4.17 ns
    PASS worst datapath flop drives 24 loads
    PASS every sram clock pin is early by 0.6 to 1.0 ns
    PASS LATENCY 71 cycles, at most 80
    PASS 8 chains of 904/904/904/904/904/903/903/903 flops shift at 40 ns
    PASS s_axis_tready and status_* known, bist_dout zero, for 204 cycles from the internal reset
    PASS 6 checks
    all checks passed

and each bad input fails as it must. The arithmetic stages run from 5.56 to 7.08 ns. The packer's first stage
(7.08 ns) is the one over the plan's "about 7 ns", and it meets timing with 0.62 ns of slack.
