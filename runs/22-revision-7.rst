Revision 7: release 6.1's rule in the sources, spares on the chains
===================================================================

Revision 7 is the all-layer revision after release 6.1. The packer, the model and its tests and the bench
take release 6.1's three patches as they stood, so the bench equals the locked one and the function is
release 6.1's bit for bit; the netlist and layout are built again from synthesis to GDS on release 6.1's
outline, pins, macros, grid and clock structure. Three things that a metal-only change could not mend are
mended at their cause: the spare flip-flops stand on the scan chains and toggle in capture, the repairs
after the copy step add no load to a copied flop, and the 130 MHz grade's worst path is cut in the RTL.
Run 80 is release 6.1's flow on the new sources, run 81 the sequencer's slot registers with the repairs
kept from rebuilding cones, run 82 the spares on the chains with the repairs working to +0.15 ns (the
release layout), run 83 the whole sign-off of its four configurations, run 84 the metal-only exercise on
it, run 85 the release run from a fresh clone and run 86 the release bars and views.

Sources
-------

``rtl/minv_packer.sv``, ``model/minv_model.py``, ``model/test_model.py`` and ``tb/minv_tb.sv`` hold
release 6.1's patches as they stood (82 model tests pass), and the bench equals the locked bench. The
specification (Results and packing) and the interface state the rule as the design's. ``design.json`` and
``design130.json`` run ``test=range``, so the bench check runs 14 items at both grades, and the clamp
fault (``tests/faults/clamp_restored.patch``, now on the source packer) is a fault of ``minv`` and
``minv130`` beside release 6.0's thirteen and one: ``--only faults`` gave 14 of 14 and 2 of 2. The fault
``bias_from_stage_behind.patch`` was rebased onto the sequencer's new stage lines with the same fault.
Release 6.1's patches, change configurations, design files and make targets left main.

The 130 MHz worst path
----------------------

Release 6.1's worst setup path at 7.692 ns ran from ``u_sequencer.half_pointer`` through the half select
of the loader's snapshots to ``stage_last_tone[2]`` (+0.056 ns at sign-off, +0.042 ns in the flow). The
select sits beside the snapshots in the stream input, and the stage registers are clocked by the step
gate's south copy, so the path crossed the die on ``inv_1`` repeaters with 1.2 to 1.3 ns slews::

    2.4728 v u_sequencer.half_pointer$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    3.9463 ^ _36052_/Y (sg13g2_a22oi_1)          slew 1.235
    5.5870 v _63460_/Y (sg13g2_inv_1)           slew 1.338
    7.2230 ^ rebuffer8946/Y (sg13g2_inv_1)       slew 1.222
    8.7098 v u_sequencer.stage_last_tone[2]$_DFF_P_/D
             0.0559   slack (MET)

``half_pointer`` and ``tone`` change only at a slot's edge, and a half's snapshot is written only while
that half is not full, so the select's value in a slot that reads is known a cycle ahead. The sequencer
now loads ``slot_last_tone``, ``slot_bias``, ``slot_out_half`` and the last-tone compare ``tone_is_last``
in every cycle from the select, and the stages and ``release_valid`` take those registers (17 flops). The
assertion ``slot_snapshot`` holds them equal to the select in every cycle with ``read_valid``, and
``snapshot_held`` holds a full half's snapshot. ``make formal`` proves ``slot_snapshot`` on the sequencer
by k-induction under ``snapshot_held`` as an assumption, proves that assumption on the loader, and proves
a miter of the sequencer against the one before the change (strobes, ``stage_valid`` and every valid
stage equal in every cycle), with cover tasks reaching reads and releases of both halves and both halves
full (the six tasks in 8.6 s). ``make formal-bad`` sees ``slot_snapshot`` fail at step 23 on a copy whose
slot registers load at the step edge, the miter fail there too, and ``snapshot_held`` fail at step 11 on a
loader that fills a full half. The sign-off runs the bench in Verilator without assertions, so ``make
bench-assertions`` builds the locked bench with them on: 11 of 11 runs pass at both periods, and the late
copy fires ``slot_snapshot`` in ``test=workload`` (``make bench-assertions-bad``).

In the flow the old path's endpoints now hold more than 6 ns, and the sequencer's worst path at 7.692 ns
is a scan input (+1.165 ns at sign-off, run 83). Synthesis gave 38,543 cells against 38,650 before, with
0.18 ns to spare at 7.692 ns by its estimate, against 0.04 ns.

The next worst path is the BIST read-back, ``brr_q`` of an input bank in channel N to ``bist_dout``, whose
mux gates the placement puts beside the output banks in channel S (+0.088 ns in the flow of run 81, a
``sdfrbpq_1`` driving 0.17 pF and two ``inv_1`` repeaters with 1.3 to 1.6 ns slews). The routing and ECO
repairs stopped at +0.05 ns of slack, which the grade's new target of +0.10 ns at sign-off leaves no room
for, so they now work to +0.15 ns (``setup_margin``, ``eco_setup_margin``): the flow's reading of such
paths lay within 0.015 ns of sign-off's either way at release 6.0 (sequencer +0.042 against +0.056,
BIST read-back +0.145 against +0.135). Run 82 reads +0.143 ns in the flow and +0.160 ns at sign-off on the
same path, with upsized repeaters. No RTL change was needed for it, and the BIST read-back keeps its
latency.

.. list-table:: Worst setup at 7.692 ns, slow corner
   :header-rows: 1

   * - run
     - flow
     - sign-off
     - path
   * - release 6.1 (77)
     - +0.042
     - +0.056
     - ``half_pointer`` to ``stage_last_tone[2]``
   * - 81, slot registers, no rebuilt cones
     - +0.088 to +0.111
     - not run
     - BIST read-back (``brr_q`` to ``bist_dout``), renormalizer members
   * - 82, spares on the chains, repairs to +0.15 ns
     - +0.143
     - +0.160 (run 83)
     - BIST read-back, ``brr_q[1]`` of input bank 3 to ``bist_dout[1]``

Routed fanout
-------------

Release 6.0's routed netlist held three lane flops at 25 loads, where the copy step had left 24. Loads
counted stage by stage on release 6.0's placement:

.. list-table::
   :header-rows: 1

   * - flop
     - 5_placed
     - 6_cts
     - 8_detail_route
     - 9_eco
   * - ``g_lane[0].length[2]$_DFF_P__clone2``
     - 24
     - 25
     - 25
     - 25
   * - ``g_lane[3].length[3]$_DFF_P_``
     - 24
     - 25
     - 25
     - 25
   * - ``g_lane[3].length[4]$_DFF_P__clone2``
     - 24
     - 25
     - 25
     - 25

The clock tree stage's ``repair_timing`` rebuilt 446 cones (``RSZ-9903``), and a rebuilt cone can read a
flop at more pins than the one it replaces: ``length[4]``'s copy fed one ``o21ai`` pin in ``5_placed.v``
and an ``a21oi`` and a ``nor2`` in ``6_cts.v``. Across 6,878 flops the rebuild gave 21 flops one to three
loads more and took one from five. The repairs at the clock tree, global route and ECO stages now take
``-skip_remap``: sizing, pin swaps, buffers and hold cells, which keep every flop's load count, are all that
runs after the copy step, whose own repair still rebuilds before it copies. On release 6.0's placement no
flop then changes its count through routing (0 of 6,878), and a lower copy target would have guaranteed
nothing, since one rebuild added three loads. ``make check-fanout`` holds the routed netlist to 24 as well
as the copy step's and lists every flop over 24 with its count after the copy step; the bad case
``tests/cases/fanout_bad`` (24 loads placed, 25 routed) fails with ``FAIL 1 datapath flops of the routed
netlist drive more than 24 loads``. On run 82 both netlists read 24.

Spare flip-flops on the chains
------------------------------

Each spare flip-flop now stands on a chain. At the clock tree stage, where the chains are stitched again
in the built tree's order, every spare flop follows its nearest logic flop (median hop 15 um, 95th
percentile 76 um; in the tree's own order some hops reached 737 um), and the eight chains are cut to
lengths within one: 863, 863 and six of 862 on run 82 (6,898 flops, 202 of them spares). At the same stage
each spare flop's D moves from its tie to its own ``Q_N`` and each spare gate's enable to ``test_mode``,
through a buffer at the port and an 18-cell tree, so the reset bypass keeps the port net. Wiring them at
insertion was tried first: the copy step then ended at -1.7 ns of reset recovery and the tree builder
answered with a 0.85 ns window, so the wiring waits for the clock tree stage, and ``5_placed`` is the same
as without it. The chain list marks spares with ``spare``.

``make check-spares`` holds each spare flop's D on its own ``Q_N`` alone, each gate's enable on
``test_mode`` and each scan enable on ``scan_en`` (through buffers or inverter pairs), and each spare on a
chain that holds a logic flop within 150 um; its bad case fails on nine faults, five of them new::

    FAIL spare_m00_flop0 pin D is on spare_m00_tie0_net, not on its own Q_N alone
    FAIL spare_m01_flop0 pin SCE is on rst_n, not on scan_en (it reaches rst_n)
    FAIL spare_m01_gate pin GATE is on spare_m01_tie0_net, not on test_mode
    FAIL spare_m00_flop1 is on chain 1, whose nearest logic flip-flop stands 893.1 um from it, over 150 um
    FAIL spare_m02_flop1 is on no scan chain

The chain-order check rejects a spare mark on a logic flop (``FAIL 1 flops marked against their names:
u_chain1.second``), and ``make check-scan`` shifts every chain of the routed netlist at 40 ns (``PASS 8
chains of 863/863/862/862/862/862/862/862 flops``). The new hops meet shift timing: worst hold in
``shift`` +0.124 ns at the fast corner into ``spare_m87_flop0`` (sign-off, run 83), setup +30.018 ns. In
``func`` and ``bist`` the spares hold no timed path, and they draw 0.20 mW at 120 MHz (0.18 mW in their
gates' clock pins, as before, and 0.02 mW in the flops). A pattern takes 863 shift cycles and a capture,
34.56 us at 25 MHz.

The metal-only stage keeps a used spare flop on its chain: it refuses a list that moves a spare's scan
input or scan enable, or after which a chain no longer runs from its scan input through its flops to its
scan output, and writes the base's chain list unchanged. ``tests/cases/eco_bad/moves_scd.changes`` is the
fifth refused list in ``make eco-metal-bad``.

On revision 7's netlist the placement stopped at the spare cover (run 80): three read-port flops lay about
90 um down the corridor, where the greedy cover found no module place in reach (``spares: 3 flip-flops lie
beyond reach of every place a module fits``). A flop that the cover leaves out now takes the nearest free
module place on a 1 um grid, and the cover is planned again around it; with none left out the result is
as before. Run 82 holds 101 modules (92 after the move, nine added after the copy step), three more than
release 6.0 by the same rule.

Layout
------

Run 82 is ``make gds timing`` with eight threads, 3 min 52 s from the floorplan (synthesis unchanged
and equal at four and eight threads). Placed cells by class (``make placed-classes``) against release
6.0's base, which release 6.1 shares:

.. list-table::
   :header-rows: 1

   * - class
     - release 6.0
     - run 82
   * - logic
     - 36,389
     - 35,999
   * - repair buffers (planned trees included)
     - 7,712
     - 8,273
   * - clock tree
     - 1,835
     - 1,868
   * - hold cells
     - 1,186
     - 1,500
   * - antenna diodes, tie cells
     - 1,564
     - 1,565
   * - clones
     - 403
     - 421
   * - spares
     - 2,254
     - 2,323
   * - placed cells after the ECO
     - 51,343
     - 51,949

The count grew by 606 (1.2%). The three new modules and the ``test_mode`` tree account for 88 and the
slot registers for 17; the repairs' new margin added about 560 buffers and the new scan hops about 300
hold cells, while no rebuilt cones left 390 fewer logic cells.

Sign-off
--------

Run 83 judged run 82's layout whole with each configuration and ``--record``, one at a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``minv130`` (130 MHz, sustained)
     - SIGNOFF PASS, 30 passed, 13 min 18 s
     - setup +0.160 ns, hold +0.124 ns, 45.14 mW, IR 0.102%, faults 2 of 2
   * - ``minv`` (120 MHz, sustained)
     - SIGNOFF PASS, 30 passed, 14 min 56 s
     - setup +0.801 ns, hold +0.124 ns, 41.66 mW, IR 0.095%, faults 14 of 14
   * - ``minv130-idle`` (130 MHz, idle)
     - SIGNOFF PASS, 29 passed, 10 min 53 s
     - 9.24 mW idle (release 6.1: 9.27)
   * - ``minv-idle`` (120 MHz, idle)
     - SIGNOFF PASS, 29 passed, 12 min 25 s
     - 8.53 mW idle (release 6.1: 8.55)

Each read ``record`` as not applicable, since ``--record`` wrote its rows. Every configuration passes
``equiv`` and ``rtl`` against the synthesis of the sources (38,535 cells by the sign-off's count), the bench
check runs its 14 items, coverage is 100% of lines and 98.8% of branches, and the mutants check catches 27
of 30 and 17 of 20 at both grades (survivors 18, 20, 21, 96, 105 and 110). The runs shared the machine with
the kit's extra DRC rules and, from the idle runs on, the strict antenna reading, which lengthened them.

The first whole run of ``minv130`` on this layout (30 passed) failed only ``record``, because the excepted
endpoints rose from 1,376 to 1,788: in ``shift`` ``rst_n`` reaches every reset through the bypass under its
maximum delay, and through the spare flops' reset arcs it now reaches their own D (from ``Q_N``) and the
next flop's scan input, 404 endpoints more.

Worst paths of every mode (sign-off, run 83):

.. list-table::
   :header-rows: 1

   * - mode, grade
     - setup (ns)
     - setup path
     - hold (ns)
     - hold path
   * - ``func`` and ``bist``, 130 MHz
     - +0.160
     - ``u_input_banks.g_bank[3].brr_q[1]`` to ``u_bist.bist_dout[1]``
     - +0.145
     - ``u_datapath.u_packer.u_renorm.g_member[7].mant_q[4]`` to ``u_output_banks.g_bank[3].a_din_q[8]``
   * - ``func`` and ``bist``, 120 MHz
     - +0.801
     - the same
     - +0.145
     - the same
   * - ``shift`` (40 ns, both)
     - +30.018
     - ``scan_en`` to ``u_datapath.u_packer.u_renorm.g_member[6].u_gate.u_cell`` (scan enable)
     - +0.124
     - ``u_input_banks.g_bank[1].addr_q[7]`` to ``spare_m87_flop0`` (a new scan hop)

Worst setup slack by unit at the slow corner (``make unit-slack``):

.. list-table:: Worst setup slack by unit, slow corner, func and bist
   :header-rows: 1

   * - unit
     - 7.692 ns (ns)
     - 8.333 ns (ns)
     - worst path at 7.692 ns
   * - sequencer
     - +1.165
     - +1.806
     - ``scan_in[1]`` to ``u_sequencer.stage_last_tone[13]$_DFF_P_/SCD`` (func)
   * - stream input
     - +2.278
     - +2.919
     - ``s_axis_tvalid`` to ``u_stream_in.u_beat_gate.u_cell/GATE`` (func)
   * - status
     - +2.921
     - +3.562
     - ``u_sequencer.write_valid$_DFF_PP0_/Q`` to ``u_status.singular$_DFFE_PP0P_/D`` (func)
   * - read port
     - +1.681
     - +2.322
     - ``u_sequencer.write_valid$_DFF_PP0_/Q`` to ``u_read_port.count[2]$_DFF_PP0_/D`` (func)
   * - reset synchronizer
     - +4.355
     - +4.996
     - ``rst_n`` to ``u_reset_sync.sync_stage1$_DFF_P_/D`` (func)
   * - BIST bus
     - +0.160
     - +0.801
     - ``u_input_banks.g_bank[3].brr_q[1]$_DFF_P_/Q`` to ``u_bist.bist_dout[1]$_DFF_PP0_/D`` (func)
   * - input banks
     - +0.638
     - +1.279
     - ``u_bist.in_men[2]$_DFF_PP0_/Q`` to ``u_input_banks.u_in_bank2.u_macro/A_BIST_MEN`` (func)
   * - output banks
     - +0.587
     - +1.228
     - ``u_output_banks.u_out_bank3.u_macro/A_DOUT[9]`` to ``u_output_banks.g_bank[3].a_dout_q[9]$_DFF_P_/D`` (func)
   * - packer
     - +0.440
     - +1.081
     - ``u_datapath.u_packer.exp_pn_held[1]$_DFF_P_/Q`` to ``u_datapath.u_packer.u_renorm.g_member[11].mant_q[2]$_DFF_P_/D`` (func)
   * - group renormalizers
     - +0.324
     - +0.965
     - ``u_datapath.u_mul_tree.g_group[1].g_k2.e1_held[0]$_DFF_P_/Q`` to ``u_datapath.u_mul_tree.g_group[1].u_renorm.g_member[3].mant_q[11]$_DFF_P_/D`` (func)
   * - lanes
     - +0.264
     - +0.905
     - ``u_datapath.u_mul_tree.g_lane[3].pair_sum[1]$_DFF_P_/Q`` to ``u_datapath.u_mul_tree.g_lane[3].length[3]$_DFF_P__clone1/D`` (func)
   * - input normalizer
     - +0.446
     - +1.087
     - ``u_input_banks.g_bank[2].brr_q[0]$_DFF_P_/Q`` to ``u_datapath.u_operand_mux.u_input_norm.nrr[238]$_DFF_P_/D`` (func)
   * - operand muxes
     - +1.958
     - +2.599
     - ``u_sequencer.stage_valid[2]$_DFFE_PP0P__clone1/Q`` to ``u_datapath.u_operand_mux.g_lane[5].g_side[1].g_source[0].g_used.select_q$_DFF_P_/D`` (func)
   * - reciprocal
     - +0.589
     - +1.230
     - ``u_datapath.u_recip.length_q[0]$_DFF_P_/Q`` to ``u_datapath.u_recip.epn[9]$_DFF_P_/D`` (func)
   * - store
     - +2.029
     - +2.670
     - ``u_reset_sync.func_stage$_DFF_P_/Q`` to ``u_datapath.u_store.g_value[7].g_chain.u_gate.u_cell/GATE`` (func)
   * - datapath control
     - +5.562
     - +6.203
     - ``u_datapath.phase_hot[20]$_DFF_P_/Q`` to ``u_datapath.phase_hot[3]$_DFF_P_/SCD`` (func)
   * - gating checks on unnamed cells
     - +4.507
     - +5.148
     - ``rst_n`` to ``_32815_/A1`` (func)

Power by class (``make power-classes`` on the sustained runs, typical corner):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - 120 MHz (mW)
     - 130 MHz (mW)
   * - SRAMs
     - 8
     - 5.179
     - 5.611
   * - flops
     - 6,696
     - 16.039
     - 17.377
   * - clock tree
     - 1,868
     - 6.467
     - 7.006
   * - clock gates (with 22 copies)
     - 226
     - 0.579
     - 0.628
   * - repair buffers
     - 6,861
     - 4.376
     - 4.741
   * - scan-enable and test-mode trees
     - 1,085
     - 0.000
     - 0.000
   * - hold cells
     - 1,551
     - 0.108
     - 0.117
   * - other logic
     - 29,774
     - 8.712
     - 9.438
   * - spares
     - 2,323
     - 0.202
     - 0.218
   * - total
     - 154,585 with fill and ties
     - 41.661
     - 45.137

``make checks`` on run 82's layout: registers' clock window 0.192 ns (the spares counted), SRAM clocks
0.701 to 0.917 ns early (mean 0.801 ns), every arithmetic stage at least 4.17 ns at both grades and a lane's
two stages 12.36 to 12.83 ns at the slow corner (against 13.6 ns), flop loads
24 on the copy step's and the routed netlist, LATENCY 73, every chain shifting at 40 ns, outputs known from
the internal reset, and every gated load inside its gate's opening; ``make checks-bad`` failed every bad
case as it must, and ``make check-floorplan`` passed (6,898 flops listed, 202 of them spares).

The kit's extra DRC rules on run 82's GDS (``signoff run signoff/minv_drc_extra.toml --only drc``): 862
KLayout rules, 0 markers, in 33 min 44 s. ``make antenna-strict`` on the same GDS: ``PASS 0 markers in 31
rules``, in 19 min 3 s. Both ran beside the sign-off runs.

Metal-only exercise
-------------------

Run 84 is the exercise of ``eco/exercise.changes``, rewritten for run 82's names, made by ``make
eco-metal`` on run 82's routed database and judged whole with ``--record`` at both grades. The copy of the
packer's singular flag uses module m11, beside the flag's loads: its gate takes the stage 2 gate's enable
(``net14749``) in place of ``test_mode``, its ``flop0`` the flag's data (``net10256``) in place of its own
``Q_N``, and ``flop0``'s output net, which still feeds the next flop's scan input, takes two of the flag's
four logic loads; ``flop1``, clocked with it, holds on its own output. The pair of m56's inverters carries
``phase_hot[21]``'s data. The stage moved 10 pins, used 5 spares, added 2 nets and rerouted 10, and wrote
the base's chain list unchanged::

    eco: 10 pins move, 5 spares used, 2 new nets
    eco: nets_rerouted 10: _31510_ eco_rebuffer_inner eco_rebuffer_outer net10256 net14749 ...
    SIGNOFF PASS minv130_eco: 31 passed; not applicable: rebuilt, levels, record     (13 min 47 s)
    SIGNOFF PASS minv_eco: 31 passed; not applicable: rebuilt, levels, record        (13 min 15 s)

Both read ``[frozen]`` 9 of 9, no cell added, removed, moved or resized and 13 nets rerouted by the
sign-off's count, setup +0.159 ns at 7.692 ns and +0.800 ns at 8.333 ns, hold +0.124 ns, and
45.14 and 41.67 mW. The stage's five refusals pass in ``make eco-metal-bad``.

Release 7.0
-----------

Run 85 is ``make signoff`` in a fresh clone of commit fd00179 (the records of runs 83 and 84 included)
with an empty build folder, 42 min 26 s with eight threads. Synthesis gave the same netlist as run 82's,
and ``9_eco.odb`` and ``final.def`` are byte for byte run 82's (8029f5bb and ddc1e623); the GDS holds the
same layout under a new header. The four configurations passed whole, ``record`` included, and the
project's own checks passed and every bad case failed as it must::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS minv130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS minv-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS minv130-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 86 is ``signoff run --release`` on run 85's build for ``minv130`` (SIGNOFF PASS, 31 passed, 11 min
19 s) and ``minv`` (SIGNOFF PASS, 31 passed, 10 min 32 s, faults 14 of 14), and ``make views`` on the same build (32 s; the manifest names commit fd00179 and ``9_eco.odb``
8029f5bb, and the chain list marks the 202 spare flip-flops); ``make check-lef`` passes its six checks on
that abstract. The first ``--release`` run of ``minv`` failed ``faults`` (6 of 14): the eight faults that
``make bench-idle`` judges could not build their bench in the sign-off's copies, since the machine's disk
had filled (``No space left on device``) with earlier sessions' build folders; these were removed and the
run repeated.

CI on fresh clones with an empty HOME: 20 passed, 0 failed, in 18 min 24 s on commit 131cb0a (while the
sign-off of run 83 shared the machine), in 14 min 20 s on fd00179 (beside run 86) and in 12 min 23 s on
7759f06, whose successors change only the records and documents.

Missed and unchecked
--------------------

- Mutants 27 of 30 and 17 of 20 at both grades, against the plan's 27 and 18: the draw moved with the
  sequencer's lines, and the sixth survivor, 110, has the effect of 105 (the reciprocal's result gate open
  in every cycle), which no port shows (``doc/design_review.rst``, Surviving mutants).
- 101 spare modules against release 6.0's 98, by the same cover rule on the new placement.
- The placed cell count grew 1.2% against release 6.0's base, 0.2% above the 1% that the spares' ties and
  the ``test_mode`` tree explain; the rest is the repairs' margin and the scan hops' hold cells.
- The slot registers load in every cycle (17 flops); their power is inside the flops' figure and was not
  split out.
- The sign-off runs the bench without the RTL's assertions; ``make bench-assertions`` runs them, in CI.
- As in release 6.1: the BIST bus's buffers, the idle bench's wake runs outside the sign-off's extra
  bench, DR-29, the size (51,949 placed cells against the requirements' about 33,000; the locked limits
  plan 66,000), and the density rules unmet on the block alone, which carries no fill.
