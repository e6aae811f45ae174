MINV integration notes
======================

MINV is delivered as a hard block for the chip's top level. This document gives what the chip needs to
place, connect, time and test it. Port behaviour is in ``interface.rst``.

Views
-----

``make views`` writes every view of the released layout into ``build/flow/views/``, with ``manifest.txt``,
which gives each file's view, corner, mode and hash, the commit and the database that it came from. Release
7.1's views come from commit b059fd3 and ``9_eco.odb`` of sha256 37b0e39a (run 94), release 7.0's from
fd00179 and 8029f5bb (run 86); release 6.1's
came from commit b5941f0 and the patched database ``minv.odb`` of 80bbbadb (run 79), release 6.0's from
25ae91f and ``9_eco.odb`` of 0a909270 (run 72), release 5.0's from fc11045 and ad894b07 (run 59).
``make check-lef`` holds the abstract to the rules of this document.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``minv.gds``
     - the kit's cells and SRAMs merged in
   * - abstract
     - ``minv.lef``
     - CLASS BLOCK, 2,341.92 x 1,561.14 um; Metal1 to Metal5 obstructed over the core, wires kept within 10 um of the edge at the pins; nothing in the keep-out and nothing on TopMetal2
   * - netlist
     - ``minv.v``
     - flat, with scan chains, clock tree and fill
   * - timing
     - ``minv_slow.lib``, ``minv_typ.lib``, ``minv_fast.lib``
     - functional mode, one corner a session, without port drivers, without OCV on the delay arcs and without clock uncertainty at the ports
   * - parasitics
     - ``minv_slow.spef``, ``minv_typ.spef``, ``minv_fast.spef``
     - capacitance scaled by 1.12 and 0.88 from the kit's nominal rules, as sign-off does
   * - constraints
     - ``minv_func.sdc``, ``minv_bist.sdc``, ``minv130_func.sdc``, ``minv130_bist.sdc``, ``minv_shift.sdc``
     - each mode of each grade (120 MHz, 130 MHz; ``shift`` is the same for both) as the timer writes it back,
       without the port drivers that the block was closed against
   * - scan chains
     - ``scan_chains.txt``
     - eight chains, ``scan_in[k]`` to ``scan_out[k]``, every flop in order
   * - clone list
     - ``clones.txt``
     - every flop copied by the clone step, with its copies
   * - spare list
     - ``spare_cells.txt``
     - every spare cell: instance, cell, lower left place in um, module, and ``used`` or ``free`` (below, Metal-only changes)

One set of timing models serves both grades, since its arcs and checks do not depend on the period. The timing models carry no clock uncertainty at any port. Each setup and hold check is what the input needs
at the block's pin, with the block's 5% derates, and each clock-to-output arc is a nominal arrival, which
carries no uncertainty in any case. The chip applies its own setup and hold uncertainty to the block's ports
as to its other registers, and its own cell derate to the block's arcs. The minimum period of each model
keeps the block's own setup uncertainty of 0.25 ns, because a chip's timer adds none to that check.
``rst_n`` has a setup arc only, the check of the first synchronizer stage at ``clk``, and the bound on its wire
inside the block is closed by the block. ``bist_en`` has setup and hold arcs at ``clk``, since it changes
while ``clk`` runs, at every entry and exit of BIST. ``scan_en`` and ``test_mode`` have no arcs, since they are
constant in the functional mode.

``make model-boundary`` reads each model as a chip's timer does, in a top that holds only the block with a 5%
cell derate, and holds every check of every port to the routed block less the uncertainty within 0.010 ns. On
release 5.0's models (run 60) every input reads the routed figure less the uncertainty within 0.1 ps and every
output within 5.2 ps at every corner (1,990 checks a corner). Revision 7.1's models add ``bist_en``'s four
arcs and hold all 1,994 checks a corner within 0.010 ns (run 94). On revision 4's models (run 39) every input
reads the routed figure less the uncertainty within 0.1 ps and every output within 5.3 ps at every corner;
release 3.0's read within 0.1 and 6.1 ps (``runs/15-timing-models.rst``). Without the derate, late arcs read
about 5% short and early arcs 5% long.

Placement and keep-out
----------------------

The block is a rectangle of 2,341.92 x 1,561.14 um with its origin at the south-west corner. The south-east
corner from x = 1,639.20 um and up to y = 548.10 um is a keep-out for the baseband's ADC clock PLL: the block
has no cell, wire or grid shape there, and its abstract has no obstruction there. The chip places the PLL in
that corner and may route over it on its own layers. The block must not be rotated or mirrored, because its
pins are placed by edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``s_axis_*``
   * - east
     - ``eq_addr``, ``eq_rdata``
   * - north, above the east region
     - ``clk``, ``rst_n``, ``bist_*``, ``status_*``, ``scan_*``, ``test_mode``

The west and east pins are on Metal3, the north pins on Metal2, all on the die's edge. The block routes
signals and its clock on Metal2 to Metal5 only.

Power
-----

The block's supply pins are its TopMetal1 stripes (2.2 um on a 75.6 um pitch, VDD and VSS alternating, 30 of
VDD and 31 of VSS), which the chip's TopMetal2 grid must strap. TopMetal2 belongs to the chip, and the block has no shape
on it. The abstract obstructs TopMetal1 over the core, pins included, and leaves TopVia2 and TopMetal2 free,
so the chip joins the supply pins from its straps through TopVia2.

Power in the sustained workload at the typical corner is 41.9 mW at 120 MHz and 45.4 mW at 130 MHz, 5.2
and 5.6 mW of it in the SRAMs, and 8.31 and 9.00 mW idle, with the clock running and no traffic
after a packet (release 7.1, run 91; release 7.0 measured 41.66, 45.14, 8.53 and 9.24 mW, run 83, and
release 5.0 40.8, 44.2, 7.8 and 8.4 mW). The spare modules draw 0.20 and 0.22 mW of it, mostly the clock
pins of their shut gates. The idle figure sets the block's
average power in service, since it inverts one channel estimate a packet and waits for the rest. The
datapath loads a register only while a tone is in flight, from the cycle before the tone's bank read to
its last stage, 89 cycles: the lanes sit behind one clock gate a lane, every gate that the schedule opens
by phase is qualified by the tone's stage valid bit, and the operand selects and round picks decode zero
outside that window. What remains idle at 120 MHz is the clock tree ahead of the gates (3.3 mW), the free
flops (2.7 mW: the phase register, the selects and picks, the stream input, the read port, the sequencer, status and
reset), the gates and the SRAMs with both enables low. Every gate is also open while the block is in
reset. A chip that gates ``clk`` while the block is idle saves most of the rest.

The sustained figure depends on how the equalizer reads. Each output bank's port B reads only when the
applied word (output half and address) changes, when port A writes the held word, and after a reset or
BIST, and holds its read register otherwise, so an equalizer that reads each word once and holds its
address costs about two reads an interval. One that gives a new address in every cycle makes every bank
read in every cycle, and the block then draws 61.1 mW at 120 MHz.

The sign-off figure of 0.090% (1.08 mV at 120 MHz; 0.097% and 1.17 mV at 130 MHz; release 7.1, run 91;
release 7.0 read 0.095% and 0.102%) feeds each rail over its TopMetal1 pin shapes, as the sign-off's analysis feeds a block, and so stands for a chip grid
that straps every pin densely. A coarser chip grid feeds each pin only where a strap crosses it. ``make
ir-feed`` runs the sign-off's drop analysis at 120 MHz with horizontal TopMetal2 straps at three pitches,
and with the pins fed at their north and south ends alone, on the layout of run 54 (release 5.0, whose
sign-off figure was 0.091%):

.. list-table:: Static drop inside the block, worst of VDD and VSS
   :header-rows: 1

   * - feed
     - points per net
     - drop
   * - every TopMetal1 pin along its length (sign-off)
     - 30 and 31 pins
     - 0.091% (1.09 mV)
   * - TopMetal2 straps at a 100 um pitch
     - 435 and 451
     - 0.091% (1.09 mV)
   * - straps at a 200 um pitch
     - 213 and 221
     - 0.093% (1.12 mV)
   * - straps at a 400 um pitch
     - 111 and 115
     - 0.117% (1.40 mV)
   * - the north and south ends of each pin only
     - 60 and 62
     - 0.264% (3.17 mV)

At 130 MHz the block draws 8.3% more, and each drop grows by about as much.

Even the ends-only feed leaves the chip most of the 3% limit. The straps are taken as ideal sources, and their own resistance and the straps' offset are
left to the chip's analysis.

Fill and density
----------------

The block carries no metal or Activ fill. The sign-off command's DRC with the kit's density rules on
(``signoff/minv_density.toml``) fails on the block alone, as it must without fill, and its deck's log gives
each layer's global density. On release 5.0's GDS (run 62):

.. list-table:: Global density of the block alone, no fill
   :header-rows: 1

   * - layer
     - density
     - kit's bounds
   * - Activ
     - 29.86%
     - 35 to 55%
   * - GatPoly
     - 20.67%
     - at least 15%
   * - Metal1
     - 23.77%
     - 35 to 60%
   * - Metal2
     - 14.87%
     - 35 to 60%
   * - Metal3
     - 20.15%
     - 35 to 60%
   * - Metal4
     - 19.62%
     - 35 to 60%
   * - Metal5
     - 11.11%
     - 35 to 60%
   * - TopMetal1
     - 5.07%
     - 25 to 70%
   * - TopMetal2
     - 0.00% (the chip's layer)
     - 25 to 70%

No layer and no 800 x 800 um window is over a maximum; every minimum but GatPoly's is missed on the block
alone, globally and in some windows (60 markers in 14 rules, all of them minimums). The chip's fill must
therefore fill inside the block's outline, from the merged GDS with the block's shapes as its blockage: the
abstract obstructs Metal1 to Metal5 and TopMetal1 over the core, so a fill that reads only the abstract
leaves the block empty. The keep-out corner holds no shape of the block, and its fill is the chip's, as is
the PLL's.

Clock and timing
----------------

``clk`` is one clock, closed against an ``sg13g2_buf_8`` driving it. It runs at 40 ns in ``shift`` and, in
``func`` and ``bist``, at 8.333 ns in the 120 MHz grade or 7.692 ns in the 130 MHz grade. The grades share
the GDS, netlist, abstract, parasitics and timing models; the chip picks a grade by its clock and reads that
grade's constraints (``minv_func.sdc`` and ``minv_bist.sdc``, or ``minv130_func.sdc`` and
``minv130_bist.sdc``; ``minv_shift.sdc`` for both). Nothing else changes with the grade. The block's
insertion delay, from ``clk`` to the registers' clock pins midway between early and late arrival, was
measured by ``make check-clocks`` on the layout of run 90 (release 7.1), spare flip-flops included:

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1

   * - corner
     - registers, min / mean / max
     - spread
     - SRAM clock pins, min / max
   * - slow (1.08 V, 125 C)
     - 1.819 / 1.955 / 2.091
     - 0.272
     - 1.103 / 1.295
   * - typical (1.2 V, 25 C)
     - 1.134 / 1.221 / 1.299
     - 0.165
     - 0.681 / 0.850
   * - fast (1.32 V, -40 C)
     - 0.747 / 0.801 / 0.843
     - 0.097
     - 0.426 / 0.586

The SRAMs' clock pins are clocked early on purpose, 0.659 to 0.852 ns before the registers' mean at the
slow corner. The chip balances its tree to the registers' mean. Port budgets are external delays against the mean clock arrival at the port
registers, the same in nanoseconds at both grades, since the delays outside the block do not shrink with
its clock; inside the block each budget leaves 0.641 ns less at 130 MHz:

.. list-table::
   :header-rows: 1

   * - ports
     - input (ns)
     - output (ns)
   * - ``s_axis_*``
     - 3.3
     - 3.3
   * - ``eq_addr``
     - 3.8
     -
   * - ``eq_rdata``
     -
     - 4.2
   * - ``bist_*``, ``status_*``, ``scan_*``, ``test_mode``
     - 4.2
     - 4.2

``rst_n`` is asynchronous; the block synchronizes it. ``bist_en`` is a synchronous input with the north
budget, timed in ``func`` and ``bist``. ``test_mode`` and ``scan_en`` are static in ``func`` and ``bist`` and
must be low there. ``scan_en`` changes only in the scan test on the 40 ns tester clock: the
layout gave its paths four core periods, and ``shift`` signs them off at 40 ns with no exception, so the chip
must not switch ``scan_en`` while ``clk`` runs at the core period of either grade.

Test
----

Scan is full, on eight chains of 861 or 862 flops (6,895, of which 198 are spare flip-flops), shifted at
25 MHz with ``scan_en`` and ``test_mode`` high. A pattern takes 862 shift cycles and one capture cycle,
34.52 us at 40 ns, so the tester time is 34.52 us a pattern plus the last unload. Every register group with a
load enable sits behind an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``. Each spare flip-flop stands
on its region's chain beside its nearest logic flop, and the chain list marks it ``spare``. Its D takes its
own ``Q_N`` and its module's gate opens on ``test_mode``, so every capture toggles it and the scan test
covers its data, clock and gate paths, while in ``func`` and ``bist`` the gate is shut.
The BIST controller drives the SRAMs through the ``bist_*`` bus on the core clock. It enters BIST with the
stream idle, since tones in flight and a packet being loaded are dropped. If edge e samples the change of
``bist_en``, it keeps ``bist_men`` low at edges e, e + 1 and e + 2, and gives the first request at edge
e + 3. Requests in that window are dropped. While ``bist_en`` is high the functional logic is held in reset,
with ``s_axis_tready`` low and ``eq_rdata`` zero. The same window applies when ``bist_en`` falls. The block
then starts as after a reset, with the read port's list empty and the banks holding what the BIST session
left in them. A chip reset does not end a session: ``bist_en`` is sampled at every edge, also in reset, the
functional logic stays held through the reset while ``bist_en`` is high, and a change of ``bist_en`` sampled
during the reset counts as at any other edge. The reset clears the BIST bus, so the controller gives its
first request after a reset at edge b + 4 or later, where b is the first edge that samples ``rst_n`` high
(interface, Reset).

Metal-only changes
------------------

From revision 6 the base layers carry spare modules, each of 23 cells named ``spare_mNN_ROLE``: two scan
flip-flops (``flop0``, ``flop1``) behind a clock gate (``gate``), drive-2 NAND2, NOR2 and inverters, a MUX2,
A21OI, AND2, XOR2, O21AI, a ``buf_4`` (``buf``), a delay cell (``delay``), two antenna diodes and five tie
cells. The spare flip-flops are clocked behind their gate on the register tree, reset by the functional
reset tree and on ``scan_en``, and from revision 7 they stand on the scan chains with D on their own
``Q_N`` and the gate's enable on ``test_mode`` (Test, above), so in ``func`` and ``bist`` the gate is shut
and they draw no clock power. Every other spare input is tied and every other output open. The layout
writes the spare list (instance, cell, place, module) as ``spare_cells.txt`` beside the chain and copy
lists. Release 7.1 holds 99 modules, every one of them free.

A change is written as a change list in ``eco/`` and made by ``make eco-metal`` on the routed base. Each
``use`` line names a spare and the function it takes, each ``net`` line a new net, and each ``move`` line a
pin, the net it leaves and the net it joins. The stage refuses a list that takes a design cell for new
logic, moves a cell, names a pin that does not exist or a net that the pin is not on, moves a spare
flip-flop's scan input or scan enable, or leaves a chain that no longer runs from its scan input to its
scan output. It routes only the changed nets on Metal2 to Metal5 with every other net held, and adds, moves
and removes no cell. ``signoff/minv_eco.toml`` and ``signoff/minv130_eco.toml`` judge the result at each
grade with every check and a ``[frozen]`` table against the base's DEF: ports, pins, pin order, outline,
base layers, placement, the clock tree and the TopMetal1 grid are kept.

A used spare flip-flop keeps its place on its chain. Its D moves from its ``Q_N`` to the new data, its
gate's enable from ``test_mode`` to the enable that it copies, and its new loads join its output net, which
still feeds the next flop's scan input, so the chain list of the base stands. The exercise in
``eco/exercise.changes`` makes a copy of the packer's singular flag that way with module m22 and puts a pair
of m59's inverters on a register's data; ``make signoff-eco`` signs it off at both grades (run 92).

A change needs the slack that its added gates and nets cost at the slow corner, about 0.25 to 0.3 ns for
one gate within a module's 150 um reach, plus the stage's margin of 0.06 ns (setup) and 0.03 ns (fast
hold) by which its own timing may read above the sign-off's on long nets (``runs/20-revision-6.rst``). The
table gives the room that release 7.1 leaves in each unit (``make unit-slack`` on the sign-off folders of
run 91). A one-gate change at 7.692 ns fits only in a unit whose worst slack exceeds about 0.4 ns, and
the 120 MHz grade has 0.641 ns more everywhere.

.. list-table:: Worst setup slack by unit, slow corner, func and bist (run 91)
   :header-rows: 1

   * - unit
     - 7.692 ns (ns)
     - 8.333 ns (ns)
     - worst path at 7.692 ns
   * - sequencer
     - +1.672
     - +2.313
     - ``u_sequencer.half_pointer$_DFF_PP0__clone1/Q`` to ``u_sequencer.slot_out_half$_DFF_P_/D`` (func)
   * - stream input
     - +0.614
     - +1.255
     - ``scan_in[7]`` to ``u_stream_in.beat[0]$_DFFE_PP0P_/SCD`` (func)
   * - status
     - +2.661
     - +3.302
     - ``u_sequencer.write_word$_DFF_PP0_/Q`` to ``u_status.singular$_DFFE_PP0P_/D`` (func)
   * - read port
     - +0.820
     - +1.461
     - ``u_reset_sync.func_stage$_DFF_P_/Q`` to ``u_read_port.g_data[0].u_gate.u_cell/GATE`` (func)
   * - reset synchronizer
     - +4.388
     - +5.029
     - ``rst_n`` to ``u_reset_sync.sync_stage1$_DFF_P_/D`` (func)
   * - BIST bus
     - +0.652
     - +1.293
     - ``u_bist.en_q$_DFF_P_/Q`` to ``u_bist.in_men[0]$_DFF_PP0_/D`` (func)
   * - input banks
     - +0.982
     - +1.623
     - ``u_input_banks.u_in_bank0.u_macro/A_DOUT[33]`` to ``u_input_banks.g_bank[0].brr_q[33]$_DFF_P_/D`` (func)
   * - output banks
     - +0.201
     - +0.842
     - ``u_output_banks.u_out_bank0.u_macro/B_DOUT[0]`` to ``u_output_banks.g_bank[0].b_dout_q[0]$_DFF_P_/D`` (func)
   * - packer
     - +0.244
     - +0.885
     - ``u_datapath.u_packer.exp_pn_held[0]$_DFF_P_/Q`` to ``u_datapath.u_packer.u_renorm.g_member[5].mant_q[13]$_DFF_P_/D`` (func)
   * - group renormalizers
     - +0.383
     - +1.024
     - ``u_datapath.u_mul_tree.g_group[0].u_renorm.exp_early[1]$_DFF_P_/Q`` to ``u_datapath.u_mul_tree.g_group[0].u_renorm.g_member[6].mant_q[7]$_DFF_P_/D`` (func)
   * - lanes
     - +0.252
     - +0.893
     - ``u_datapath.u_mul_tree.g_lane[3].pair_sum[1]$_DFF_P_/Q`` to ``u_datapath.u_mul_tree.g_lane[3].length[5]$_DFF_P__clone1/D`` (func)
   * - input normalizer
     - +0.552
     - +1.193
     - ``u_input_banks.g_bank[2].brr_q[39]$_DFF_P_/Q`` to ``u_datapath.u_operand_mux.u_input_norm.nrr[238]$_DFF_P_/D`` (func)
   * - operand muxes
     - +2.001
     - +2.642
     - ``scan_in[5]`` to ``u_datapath.u_operand_mux.g_lane[3].g_side[0].g_source[12].g_used.select_q$_DFF_P_/SCD`` (func)
   * - reciprocal
     - +0.533
     - +1.174
     - ``u_datapath.u_recip.length_q[0]$_DFF_P_/Q`` to ``u_datapath.u_recip.epn[9]$_DFF_P_/D`` (func)
   * - store
     - +0.713
     - +1.354
     - ``u_reset_sync.func_stage$_DFF_P_/Q`` to ``u_datapath.u_store.g_exponent[0].g_chain.u_gate.u_cell/GATE`` (func)
   * - datapath control
     - +5.598
     - +6.239
     - ``u_sequencer.phase[4]$_DFF_PP0_/Q`` to ``u_datapath.phase_hot[8]$_DFF_P_/D`` (func)
   * - gating checks on unnamed cells
     - +4.872
     - +5.513
     - ``rst_n`` to ``_32789_/A1`` (func)

The base of later changes is release 7.1's routed database, which ``make`` rebuilds byte for byte from
commit b059fd3 (run 93): ``9_eco.odb`` of sha256
37b0e39aa61f06f47d4f9419123fcf75c16ad9b947a1e3d6716935f274e92814 and ``final.def`` of
ef0ec03e5246ea2f1ad5074288fc906e7e3cb07587b80d5e9ac35fbc1aa94e9d (``runs/23-revision-7.1.rst``). A change
list names that base's nets, so a later change checks the digest before its list is written. Release 7.0's
base (``9_eco.odb`` 8029f5bb, commit fd00179) carries release 7.0's exercise, ``eco/release-7.0``.
Revision 6.1 was made this way on release 6.0's base (``runs/21-revision-6.1.rst``), and revision 7 took
its rule into the sources.

System rules
------------

* The equalizer reads every packet, trails the writer by a fixed offset, never reads tone t before tone t is
  written, finishes a packet before the writer returns to its half, and never addresses a packet's last word
  and then 0 again while idle.
* If edge S samples ``status_tone_done`` high for a packet's tone 0, the equalizer samples ``eq_addr`` for
  word w of tone t at edge S + 22 t + w + D - 3. The offset D is fixed for the packet, at least 1 cycle and at
  most 22 (n' + 1) - 3 cycles, where n' is the tone count of the packet that follows into the other half.
  Back-to-back packets of 114 tones give 1 to 2,527 cycles, and a following packet of one tone gives 1 to 41.
  Idle intervals between packets add to the upper bound. Bench run ``test=readport`` reads packets at both
  ends of the range.
* The estimator holds the stream's rules of ``interface.rst``; malformed packets are handled but flag
  ``status_error``.
* ``rst_n`` is low for at least four clock cycles.
