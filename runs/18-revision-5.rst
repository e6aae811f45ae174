Revision 5: a 130 MHz speed grade
==================================

Runs 43 to 54 take release 4.0 to revision 5, whose one netlist and one layout are signed off at 130 MHz
(7.692 ns, level ``minv130``) as well as at 120 MHz (8.333 ns, level ``minv``). The outline, pins, interface,
schedule and ``LATENCY`` are those of release 4.0. The flow builds the layout with the merged constraints at
7.692 ns, and both levels judge the same database. Each run is the whole flow on 8 threads (3 to 5 minutes
from synthesis to the GDS). Slack figures are the sign-off's at the slow corner and power the sign-off's
``power`` check at the typical corner on the sustained workload at 120 MHz, unless the text says otherwise.

.. list-table:: Runs of this record
   :header-rows: 1

   * - run
     - change
     - setup / hold at 7.692 ns (ns)
     - power at 120 MHz (mW)
     - outcome
   * - 43
     - release 4.0's routed database (run 39) timed at 7.692 ns
     - -0.397 / +0.143
     - 41.885
     - 65 endpoints fail, by 7.85 ns in all (table below)
   * - 44
     - release 4.0's RTL, the flow at 7.692 ns, placement density 0.60
     - +0.068 / +0.125
     - 42.624
     - over the 42.5 mW goal: clock tree +0.47 mW and repair buffers +0.43 mW against run 39
   * - 45
     - run 44 with the setup repairs after the tree, at global route and in the ECO left without their
       last steps, which resize the tree
     - +0.037 (flow)
     - 42.435
     - 0.19 mW less; kept
   * - 46
     - run 44 at a placement density of 0.70
     - +0.053 (flow)
     - 41.178
     - placed wires 7% shorter (HPWL 3.88 against 4.18 m); kept
   * - 47
     - RTL freeze: the packer's own bias register (below), density 0.60
     - +0.051 (flow)
     - -
     - timing as run 44
   * - 48
     - the freeze with runs 45 and 46
     - +0.092 / +0.076
     - 40.854
     - whole ``minv130`` sign-off: every check passed but ``record``; lane pairs 12.35 to 12.84 ns; 130 MHz
       power 44.26 mW; register window 0.375 ns and input bank 3's clock 0.597 ns early, both outside plan
   * - 49
     - run 48 at a density of 0.75
     - +0.061 (flow)
     - 40.838
     - no gain over 0.70; not adopted
   * - 50
     - BIST bus, first attempt: the registers that sample the north pins fenced in a band under the pins,
       each bank row's bus registers fenced between its four macros
     - -1.98 (global route, flow)
     - -
     - the band pushed the reset synchronizer's tree out of the pins' corner; its recovery path became a
       chain of 20 buffers; stopped at global route
   * - 51
     - BIST bus, second attempt: only the bus registers fenced between their macros
     - +0.064 (flow)
     - -
     - 1,654 buffers below the BIST registers against run 48's 1,577; not adopted
   * - 52
     - clock tree: the builder's skew bound (0.05 ns), buffers every 200 um, Metal5 priced at its extracted
       capacitance, and a balancing of the flow's own, each on run 44's placement
     - -
     - -
     - routed windows 0.334, 0.363, 0.372 and 0.265 ns (the last broke setup and hold at global route);
       none adopted
   * - 53
     - SRAM branch: leaf and delay cell sized together; ECO evens the registers' branches by buffer sizes on
       the extracted wires (run 44's placement)
     - -0.06 / +0.38 (flow)
     - -
     - window 0.280 ns, SRAM clocks 0.770 to 0.883 ns early; kept
   * - 54
     - run 48 with run 53's tree and ECO
     - +0.113 / +0.134
     - 40.826
     - every target met (below); the release candidate

Baseline at 130 MHz
-------------------

Run 43 times release 4.0's routed database at 7.692 ns on the sign-off's extracted wires. Every path with
less than 0.641 ns of slack at 120 MHz fails. ``flow/endpoints.tcl`` lists each endpoint and
``scripts/endpoint_classes.py`` tables them by class (``func``; ``bist`` is the same but one more operand
select endpoint):

.. list-table:: Failing setup endpoints of release 4.0 at 7.692 ns, slow corner
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - total (ns)
   * - north BIST inputs to the BIST bus registers (``bist_addr[8]`` to ``u_bist.addr_q[8]``)
     - 4
     - -0.403
     - -0.636
   * - input banks' read register to the input normalizer
     - 7
     - -0.342
     - -1.326
   * - sequencer's stage bias to the packer's exponent
     - 1
     - -0.335
     - -0.335
   * - operand select to a lane's stage 1 (lane 3)
     - 16
     - -0.286
     - -2.373
   * - BIST bus, other
     - 1
     - -0.272
     - -0.272
   * - packer
     - 15
     - -0.182
     - -1.461
   * - input normalizer to a lane's stage 1 (lanes 3 and 4)
     - 15
     - -0.166
     - -0.893
   * - renormalizers
     - 4
     - -0.150
     - -0.359
   * - sequencer's ``stage_half``
     - 1
     - -0.134
     - -0.134
   * - a lane's stage 2 (lane 3)
     - 1
     - -0.112
     - -0.112

Release 4.0's lanes sum their two stages to 13.50, 13.54, 13.30, 14.11, 13.82 and 13.36 ns (lanes 0 to 5),
against the 13.6 ns that 130 MHz allows. Lanes 3 and 4 have the same logic as the others and longer wires:
their registers spread over 360 by 150 um and 210 by 600 um, where lane 0's take 460 by 170 um, and lane 3's
operand muxes sat 500 um south of its registers.

On run 54, 67 endpoints lie within 0.4 ns of failing at 7.692 ns, in the packer (+0.113 ns), the BIST read
return (``u_bist.bist_dout``, +0.157 ns), lane 5's stage 1 (+0.159 ns) and the renormalizers (+0.163 ns), and
the lanes sum to 12.30, 12.27, 12.23, 12.39, 12.21 and 12.79 ns. Every class of the table is
answered by the layout built at 7.692 ns and denser, and by the bias register below.

What each change answered
-------------------------

*Flow at 7.692 ns (run 44).* The merged constraints state the faster grade's period, so every repair works
to 7.692 ns. On release 4.0's RTL this alone met 7.692 ns (+0.068 ns), and the 130 MHz layout's sustained
power at 120 MHz rose by 0.74 mW, to 42.62 mW, over the goal. The clock tree came out with more ``buf_4``
leaves (899 against 774) for the same 1,803 buffers, and the setup repairs before routing upsized about a
thousand cells on paths that met (the repair's own note), so repair buffers drew 5.16 against 4.73 mW.

*Repairs without their last steps (run 45).* The setup repairs after the tree, at global route and in the
ECO end before the steps that resize the clock tree and upsize widely; the slack they keep stays above the
margin, and power fell by 0.19 mW.

*Density 0.70 (runs 46, 48, 49).* The placer spread the 53% utilization over the core at 0.60. At 0.70 the
placed wires are 7% shorter, every switched capacitance with them, and the lanes pull together (the pair
sums above). Power fell by 1.45 mW on release 4.0's RTL and setup at 7.692 ns improved. The layout routes
with no violation, and global route leaves no edge over its raw capacity (933 edges over the adjusted
capacity, against release 4.0's 2,775). At 0.75 the power did not move (40.84 mW).

*The packer's bias register (run 47, RTL).* ``u_sequencer.stage_bias[18]`` to
``u_datapath.u_packer.exponent_q[7]`` read -0.334 ns in run 43: the bias left the sequencer, on the west
side, and reached the packer's exponent adder over a long wire. The packer now holds the bias in a register
of its own, loaded at the sequencer's step edge from the stage ahead (``stage_bias[BIAS_STAGE-1]``), the
same edge and source as the sequencer's register was, and the sequencer's chain ends one stage earlier, so no
register is added. Its gate opens for the tone that it serves next (``tone_cycle`` of the last cycle in the
stage ahead) and in reset, as every datapath gate does.

*Operand select copies, not made.* Run 43's select to lane 3 path (-0.286 ns) ran through three buffers of the
select's fanout and then 500 um from lane 3's operand mux to its registers. Copies of the select by place
would have shortened the first part only. On run 48 the class has +0.247 ns (lane 5, no copy), since the
denser placement brought the muxes to their lanes, so no copy is made and no register is added for it. The
lanes' last compressor levels stay in stage 1 for the same reason.

*Clock tree (runs 52 to 54).* At the tree step the window between the registers' clock arrivals was
0.167 ns on estimated wires, with gated branches only 0.03 ns behind the free ones. Routing spread it: the
platform's estimate prices Metal5 at 0.86e-4 pF/um where the extracted clock nets give about 1.34e-4, and
long gated trunks run 69% of their length on Metal5, so they came out 0.1 to 0.2 ns late (input bank 3's read
register gate, the sequencer's step gate, the BIST gates, lane 1). Which branches suffer changes from one
route to the next (the same tree routed twice gave 0.274 and 0.398 ns), so no setting of the builder held
after routing (run 52). The ECO now evens the registers' branches on the extracted wires, before its
repairs, by resizing the clock buffers of branches outside a 0.20 ns band (no new cell, slew held to
0.15 ns), and the SRAM branch sizes its leaf and its nearest delay cell together, keeping the leaf at
``buf_8`` or ``buf_16``, since the macros' input hold grows with their clock's slew. Run 54's window is
0.228 ns at the slow corner (release 4.0: 0.566 ns) and every SRAM clock is 0.6 to 1.0 ns early (mean
0.742 ns). ``make check-clocks`` now fails a window over 0.30 ns (bad case ``check-clocks-window-bad``).

*BIST bus (runs 50, 51).* The repairs leave about 1,600 buffers below the BIST registers, which drive
1,164 BIST address, data, mask and enable pin bits of the eight macros. The bus registers that feed each bank
row sat by the north pins, so the plan put them between their four macros; that moved the buffers from the
bus's far end to its trunk and added 77 (run 51). The registers that sample the pins already stand under them
except the nine address bits; fencing them there broke the reset tree (run 50). Every one of the 1,164 pins
needs a driver at its own macro, so a planned bus of one repeater a pin would not be smaller than the
repair's trees; the bus keeps the repair's buffers, and its worst path has +0.157 ns at 7.692 ns. The BIST read
latency at the ports is unchanged (the locked bench's BIST run and the read-port bench's BIST runs pass).

*ECO margin.* At 7.692 ns run 54's ECO repair left +0.064 ns, the rerouted block +0.064 ns in the ECO's
timing and +0.113 ns in sign-off's; on run 48 +0.100, +0.101 and +0.092 ns. The ECO's timing lies within
0.009 ns of sign-off's or below it, and the 0.05 ns margin stays.

Power by class
--------------

.. list-table:: Power by class at the typical corner, sustained workload (mW, cells in parentheses)
   :header-rows: 1

   * - class
     - release 4.0 (run 39), 120 MHz
     - run 44, 120 MHz
     - run 54, 120 MHz
     - run 54, 130 MHz
   * - SRAMs
     - 5.18
     - 5.18
     - 5.18
     - 5.61
   * - gated flops
     - 13.20 (6,171)
     - 13.27 (6,173)
     - 13.06 (6,172)
     - 14.15 (6,172)
   * - free flops
     - 2.91 (510)
     - 2.91 (509)
     - 2.90 (509)
     - 3.15 (509)
   * - clock tree
     - 6.00 (1,820)
     - 6.47 (1,819)
     - 5.89 (1,801)
     - 6.38 (1,801)
   * - clock gates
     - 0.52 (203)
     - 0.51 (203)
     - 0.52 (204)
     - 0.56 (204)
   * - repair buffers
     - 4.73 (6,852)
     - 5.16 (6,866)
     - 4.22 (6,468)
     - 4.57 (6,468)
   * - hold cells
     - 0.13 (1,494)
     - 0.13 (1,485)
     - 0.12 (1,440)
     - 0.13 (1,440)
   * - other logic
     - 9.21
     - 8.99
     - 8.94
     - 9.69
   * - total
     - 41.89
     - 42.62
     - 40.83
     - 44.23

The bias register's gate is the one clock gate added (204). At 130 MHz the sustained workload draws 44.23 mW,
8.3% over the 120 MHz figure, the ratio of the clocks, within the 46 mW goal. Idle, with the clock running
and no traffic after a packet (the read-port bench's ``test=idle``, judged by the idle configurations), the
block draws 7.77 mW at 120 MHz (release 4.0: 7.67 mW) and 8.41 mW at 130 MHz, against 10 mW at both.
What idle costs at 120 MHz: the clock tree ahead of the gates 3.26 mW, the free flops 2.68 mW, the SRAMs with
both enables low 0.53 mW, the gates 0.37 mW and the gated flops 0.34 mW. A new equalizer address in every
cycle draws 61.07 mW at 120 MHz (release 4.0: 62.27 mW).

RTL freeze
----------

Revision 5's RTL froze at commit 08ce865 (runs 47 to 58 carry it), with one change against release 4.0:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - 130 MHz report line that it answers
   * - 08ce865
     - the packer's own bias register, loaded at the sequencer's step edge from the stage ahead, behind a
       gate opened by the tone that it serves next
     - ``u_sequencer.stage_bias[18]$_DFF_P_`` to ``u_datapath.u_packer.exponent_q[7]$_DFF_P_/D``, -0.3338 ns
       (run 43, ``func``, slow corner)

Run 54's placed netlist is proven equal to this RTL (``make equivalence``: EQUIVALENT), and the routed one
by the sign-off's ``equiv`` and ``rtl`` checks of runs 55 and 56. The gates' windows of revision 4 hold
(``make check-gates``), LATENCY stays 73 and no register is added to a tone's path: the bias register
replaces the last stage of the sequencer's chain. Cells by class on run 54 (``make placed-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - after the ECO
   * - logic (flops)
     - 36,429 (6,480)
     - 36,310 (6,480)
     - 36,310 (6,480)
   * - repair buffers
     - 7,840
     - 7,089
     - 7,835
   * - clock tree
     - 0
     - 1,801
     - 1,801
   * - hold cells
     - 0
     - 708
     - 1,373
   * - placed cells
     - 45,759
     - 47,835
     - 49,295

The flop count is release 4.0's: the packer's eight bias flops replace the sequencer's stage that held the
bias before.

Sign-off
--------

Runs 55 to 58 are whole runs of the sign-off command on run 54's build, one at a time, each with
``--record`` so that ``runs/signoff.csv`` holds the figures of every configuration:

::

    SIGNOFF PASS minv130: 30 passed; not applicable: frozen, rebuilt, levels, record       (run 55, 774 s)
    SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, record          (run 56, 891 s)
    SIGNOFF PASS minv-idle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record    (run 57, 799 s)
    SIGNOFF PASS minv130-idle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (run 58, 700 s)

``record`` has nothing to compare in a recording run, and the release runs compare with it. The idle
configurations list no fault (the thirteen of ``minv`` and the bias fault of ``minv130`` are judged there).

Worst paths
-----------

.. list-table:: Worst setup path at the slow corner and worst hold path at the fast corner, by mode and grade
   :header-rows: 1

   * - mode, grade
     - setup (ns)
     - setup path
     - hold (ns)
     - hold path
   * - ``func``, 130 MHz
     - +0.113
     - ``u_mul_tree.g_lane[1].length[5]`` (copy) to ``u_packer.u_renorm.g_capture[13].window_q[0]``
     - +0.134
     - ``bist_bm[27]`` to ``u_bist.bm_q[27]``
   * - ``bist``, 130 MHz
     - +0.113
     - the same
     - +0.134
     - the same
   * - ``func`` and ``bist``, 120 MHz
     - +0.754
     - the same
     - +0.134
     - the same
   * - ``shift`` (40 ns, both)
     - +29.429
     - ``scan_en`` to ``u_output_banks.g_bank[0].b_dout_q[13]`` (scan enable)
     - +0.134
     - the same

The flow's own routed timing (``make timing``, ``timing/130_bist_slow.txt``) reads -0.008 ns on one path of
lane 5's stage 1 in ``bist`` at 7.692 ns (``u_mul_tree.g_group[1].u_renorm.g_member[0].mant_q[17]`` to
``g_lane[5].pair_carry[28]``), where sign-off's extraction gives that lane +0.159 ns and the block +0.113 ns.
Sign-off is the judge; the difference is written down, not closed.

Static drop
-----------

At sign-off the worst drop is 0.091% (1.09 mV) at 120 MHz and 0.098% (1.18 mV) at 130 MHz, each rail fed over
its TopMetal1 pins, against release 4.0's 0.224% at 120 MHz. Where the new worst point lies was not traced.

The kit's extra DRC rules ran on run 54's layout in ``signoff/minv_drc_extra.toml``: 0 markers, in 4,514 s on
a loaded machine (release 4.0: 2,020 s). The density rules were not run, since the flow places no metal
fill.
