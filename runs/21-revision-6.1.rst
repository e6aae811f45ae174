Revision 6.1: out-of-range exponents written as singular, by metal only
======================================================================

Revision 6.1 changes one rule of the packer: a tone whose ``Eo + bias`` lies outside -128 to 127 is written
as a singular tone (zero mantissas, zero exponent field, singular flag set, ``status_singular`` with its
``status_tone_done``), where release 6.0 clamps the field and keeps the mantissas. The change is made on the
metal and via layers of release 6.0's routed base. Release 6.0's RTL, flow, model and bench are not edited:
``make base`` rebuilds the base from commit 25ae91f in a worktree under ``build/`` and checks its digests,
and the change of the packer, the model and the bench is carried as patches in ``eco/`` that ``make
change-sources`` applies to a copy. Runs 74 to 76 are the three change lists, each made by the metal-only
stage on the same rebuilt base; run 77 is the sign-off of the change's four configurations, run 78 the
release run of ``make signoff`` from a fresh clone, and run 79 the release bars and the views.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - lines
   * - ``eco/minv_packer.patch``
     - ``rtl/minv_packer.sv``
     - 7 added, 7 removed
   * - ``eco/minv_model.patch``
     - ``model/minv_model.py``, ``model/test_model.py``
     - 30 added, 7 removed
   * - ``eco/minv_tb.patch``
     - ``tb/minv_tb.sv``
     - 108 added, 8 removed

The packer patch names the term ``out_of_range`` and its join ``zero_tone = pzero | out_of_range``, which
is the singular flag's next state and zeroes the exponent field; the registers are the base's. The model
writes a tone singular when ``pzero`` is set or ``Eo + bias`` does not fit in eight bits, and its tests
check the fields 127 and -128 (mantissas kept) and 128 and -129 (singular), and a zero product under biases
127 and -128 (82 tests pass on the copy, 78 on the base). The bench patch changes the expected words of a
tone out of range, its flag and ``status_singular`` for it, and renames the count of clamped tones, and adds
``test=range``: five back-to-back packets of eight tones with biases 127, -128, 127, -128 and 127, each with
tones of ``Eo`` 0, 1 and -1 from the vectors (so ``Eo + bias`` at 127 and 128, or -128 and -129), a zero
product and three random tones, opened by a tone whose range flips with the bias. The run fails unless
each of the four edges, a zero product under both biases and a gap-free first tone after each change of
bias at 128, -129, -127 and 126 was checked. The lines of the base bench that the rule changes, as the patch gives them::

    -    if (exponent > 127) exponent = 127;
    -    if (exponent < -128) exponent = -128;
    +    if (exponent > 127 || exponent < -128) begin
    +      words[248] = 1'b1;
    +      return words;
    +    end
    ...
    -        if (source_saturates(source, pk_bias[p])) n_saturated++;
    +        if (source_out_of_range(source, pk_bias[p])) begin
    +          singular = 1'b1;
    +          n_out_of_range++;
    +        end

The first pair gives a tone out of range the singular words (every mantissa and the field zero, the flag
set), and the second expects ``status_singular`` for it; the rest of the patch renames the count and adds
``test=range`` with its edge tracking. The idle and read-port benches need no patch: their biases
stay within -20 to 20 and their tones within about 43 of zero.

On the patched RTL every run of the patched bench passes at 8.333 and 7.692 ns. On a copy that keeps
release 6.0's packer (the sign-off's ``--only bench`` on a configuration of that copy, and the simulator
directly, before run 74) the patched bench fails ``test=config`` (both seeds), ``test=edge`` and ``test=range`` at both periods, on
exactly the tones out of range (165, 42, 5 and 13 of them), and passes the other seven runs::

    ERROR cycle 109: status_singular is 0 for packet 0 tone 0, expected 1
    ERROR cycle 114: eq_rdata for address 0 of half 0 sampled at edge 110 is 7fffe00110002fffd5252a8c40048007,
      expected 00000000000000000000000000000000 (packet 0 tone 0 word 0)

The fault ``tests/faults/clamp_restored.patch`` puts release 6.0's clamp back into the patched packer, and
the sign-off's faults check holds it caught by the bench at each grade (runs 77 and 78, and CI). A stale
packer patch (``tests/cases/eco_bad/packer_stale.patch``, one context line changed) stops the copy (``make
change-patches-bad``, in CI).

Timing budget
-------------

The packer's bias register and exponent adder stand at the foot of channel N (``bias[2]`` at 589, 956 um,
the adder and the clamp at 592 to 620 um, 914 to 956 um). The singular flag (633, 484 um) and six exponent
bits (0, 2, 4, 5, 6 and 7, at 597 to 642 um, 476 to 510 um) are in channel S, and bits 1 and 3 in channel N
(635 to 653 um, 915 um). The base's nets to channel S run east along channel N to the corridor (repeaters
at 1,523 to 1,706 um) and back west along channel S, about 2.3 mm. The flag's data is ``pzero`` alone, so
its slack says nothing of the patch; the budget is the exponent register's data, which reads the same adder
over the same distance. Release 6.0's base, before the change list was written (flow: the routed database
with the flow's extraction, ``flow/change_paths.tcl``; sign-off: release 6.0's timing facts on run 72's build):

.. list-table:: Base slack at the changed endpoints, slow corner setup, ns
   :header-rows: 1

   * - endpoint
     - flow, 7.692 ns
     - sign-off, 7.692 ns
     - flow, 8.333 ns
     - sign-off, 8.333 ns
   * - ``singular`` (data ``pzero``)
     - +3.533
     - +3.530
     - +4.174
     - +4.171
   * - ``exponent_q[6]``
     - +0.659
     - +0.704
     - +1.300
     - +1.345
   * - ``exponent_q[0]``
     - +0.707
     - +0.734
     - +1.348
     - +1.375
   * - ``exponent_q[5]``
     - +0.764
     - +0.804
     - +1.405
     - +1.445
   * - ``exponent_q[4]``, ``[2]``, ``[7]``
     - +1.004, +1.095, +1.588
     - +1.050, +1.142, +1.626
     - +1.645, +1.736, +2.229
     - +1.691, +1.783, +2.267
   * - ``exponent_q[1]``, ``[3]`` (channel N)
     - +2.687, +2.716
     - +2.753, +2.781
     - +3.328, +3.357
     - +3.394, +3.422

The exponent bits' worst path is ``bias[2]`` through the adder to the clamp's select ``_04140_``
(``remap12864``, 5.79 ns at 7.692 ns), the bit's gate and the two long legs. So a combinational patch that
adds one gate after the clamp's selects and keeps the long legs has about 0.66 ns at 130 MHz, and a patch of
the flag that reaches channel S by the base's ``inv_2`` repeaters has the same legs to pay. The stage's
0.06 ns setup margin covers its own timing reading above the sign-off's. On these paths the flow read the
exponent bits 0.027 to 0.066 ns below the sign-off and the flag's ``pzero`` path 0.003 ns above it, and
after the change (run 76) every changed endpoint read 0.033 to 0.065 ns below, so the margin stays 0.06 ns:
the patch adds no net longer than the base's legs, and on them the flow errs on the safe side. The
combinational patch was kept, since it met the +0.05 ns target with margin, and no spare flip-flop is
used.

Change lists
------------

The clamp's gates already hold both saturation selects. With ``pzero`` low, ``_04142_`` is low exactly for
``Eo + bias > 127`` and ``_04140_`` is high exactly for ``Eo + bias < -128``; ``_04140_`` also takes
``~pzero`` and is high for a zero product, which zeroes bits 0 to 6 (``make`` checks none of this; the
sign-off's ``equiv`` and ``rtl`` do). Bit 7 is ``nor(pzero, _04138_)`` in channel S, and the flag loads
``pzero`` from ``net14012`` behind ``rebuffer14460`` in the corridor.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - run
     - change list
     - result
   * - 74
     - ``~pzero & ~above`` on the and2 of module m35 into ``remap12864``'s B1, so ``_04140_`` becomes
       ``zero_tone``; its inverse by a spare ``inv_2`` into ``rebuffer14460`` for the flag and bit 7
     - flow -0.609 ns at ``exponent_q[7]``, -0.525 ns at the flag (7.692 ns): the and2 sits after
       ``_04142_``, the adder's latest output, and the spare ``inv_2`` and ``rebuffer14460`` drive about
       0.3 pF each (0.96 and 1.23 ns). Not signed off.
   * - 75
     - ``zero_tone = nand(~_04140_, _04142_)`` on inv1 and nand0 of m35, taking every load of ``_04140_``;
       the flag and bit 7 fed by the ``buf_4`` of m35 and of m23 in the corridor, off ``rebuffer14460``
     - flow +0.198 ns at ``exponent_q[6]``, +1.449 ns at the flag. Sign-off ``minv130_rev61``: 30 checks
       pass, ``electrical`` fails on the nand's fanout of 9 against the cell's limit of 8
   * - 76
     - as run 75 with nand1 of m35 as a second ``zero_tone`` driver: nand0 takes the loads of bits 0, 5
       and 6, nand1 the other four and the ``buf_4``
     - flow +0.269 ns at ``exponent_q[6]``, +1.368 ns at the flag; ``minv130_rev61`` SIGNOFF PASS, 31
       checks (recorded)

Run 76's list (``eco/singular_out_of_range.changes``) uses five spares (inv1, nand0, nand1 and ``buf`` of
m35, ``buf`` of m23), moves 22 pins and declares five nets. The stage reroutes 11 nets, 2,881 um of wire,
and keeps the wiring of the other 50,436 nets and every cell's master and place; the sign-off counts 12
nets rerouted, since ``net14012`` lost its wire with its loads. ``rebuffer4258`` and ``rebuffer14460``, the
base's repeaters of ``pzero`` to channel S, are left driving ``net4258`` and ``net14012``, which have one
load and none. The or2 ``_36026_`` reads ``zero_tone | _04142_``, which is always high.

Slack at the changed endpoints
------------------------------

Sign-off, before (release 6.0, run 72) and after (run 77), from each run's per-endpoint timing facts
(``make change-slack``):

.. list-table:: 130 MHz (7.692 ns), ns
   :header-rows: 1

   * - endpoint
     - setup, slow, base
     - setup, slow, change
     - hold, fast, base
     - hold, fast, change
   * - ``singular``
     - +3.530
     - +1.425
     - +1.018
     - +0.942
   * - ``exponent_q[0]``
     - +0.734
     - +0.357
     - +1.017
     - +1.012
   * - ``exponent_q[1]``
     - +2.753
     - +2.328
     - +0.338
     - +0.336
   * - ``exponent_q[2]``
     - +1.142
     - +0.678
     - +0.968
     - +0.972
   * - ``exponent_q[3]``
     - +2.781
     - +2.356
     - +0.408
     - +0.407
   * - ``exponent_q[4]``
     - +1.050
     - +0.511
     - +1.142
     - +1.140
   * - ``exponent_q[5]``
     - +0.804
     - +0.399
     - +1.049
     - +1.038
   * - ``exponent_q[6]``
     - +0.704
     - +0.315
     - +1.150
     - +1.146
   * - ``exponent_q[7]``
     - +1.626
     - +1.314
     - +1.028
     - +0.982

.. list-table:: 120 MHz (8.333 ns), ns
   :header-rows: 1

   * - endpoint
     - setup, slow, base
     - setup, slow, change
     - hold, fast, base
     - hold, fast, change
   * - ``singular``
     - +4.171
     - +2.066
     - +1.018
     - +0.942
   * - ``exponent_q[0]``
     - +1.375
     - +0.998
     - +1.017
     - +1.012
   * - ``exponent_q[1]``
     - +3.394
     - +2.969
     - +0.338
     - +0.336
   * - ``exponent_q[2]``
     - +1.783
     - +1.319
     - +0.968
     - +0.972
   * - ``exponent_q[3]``
     - +3.422
     - +2.997
     - +0.408
     - +0.407
   * - ``exponent_q[4]``
     - +1.691
     - +1.152
     - +1.142
     - +1.140
   * - ``exponent_q[5]``
     - +1.445
     - +1.040
     - +1.049
     - +1.038
   * - ``exponent_q[6]``
     - +1.345
     - +0.956
     - +1.150
     - +1.146
   * - ``exponent_q[7]``
     - +2.267
     - +1.955
     - +1.028
     - +0.982

Every worst setup path starts at ``bias[2]``. The patch's worst path in each mode, from the flow's timing of
the change (``make change-paths``; ``func`` and ``bist`` share the data paths, ``shift`` runs at 40 ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
   * - ``func`` and ``bist``, 7.692 ns
     - +0.269 ns, ``bias[2]`` to ``exponent_q[6]``
     - +0.341 ns, ``exponent_q[1]`` (the base's path)
   * - ``func`` and ``bist``, 8.333 ns
     - +0.910 ns, the same path
     - +0.341 ns, the same
   * - ``shift``, 40 ns
     - +32.577 ns, the same path
     - +0.341 ns, the same

The worst path at 7.692 ns, flow timing::

     5.134  _36014_/X             sg13g2_xor2_1  (606.2, 918.5)   adder
     5.854  _36025_/Y             sg13g2_o21ai_1 (612.0, 918.5)   _04142_, low above 127
     6.308  spare_m35_nand0/Y     sg13g2_nand2_2 (679.2, 945.0)   zero_tone
     6.636  _36026_/X             sg13g2_or2_1   (609.1, 914.8)
     6.742  _36040_/Y             sg13g2_o21ai_1 (618.2, 914.8)   bit 6
     7.278  rebuffer6618/Y        sg13g2_inv_2   (621.6, 918.5)   channel N to the corridor
     8.082  rebuffer6617/Y        sg13g2_inv_4   (1523.0, 922.3)  to channel S
     8.493  exponent_q[6]/D       sg13g2_sdfrbpq_1 (641.8, 510.3)  required 8.762

The whole design's worst paths are the base's in every mode at both periods (``scripts/worst_paths.py`` on
run 77's sign-off reports, setup at the slow corner, hold at the fast):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, 7.692 ns
     - setup, 8.333 ns
     - hold
   * - ``func``
     - +0.056, ``u_sequencer.half_pointer`` to ``stage_last_tone[2]``
     - +0.697, the same path
     - +0.108, ``bist_din[29]`` to ``u_bist.din_q[29]``
   * - ``bist``
     - +0.056, the same path
     - +0.697, the same path
     - +0.108, the same path
   * - ``shift`` (40 ns at both grades)
     - +29.196, ``scan_en`` to ``u_read_port.error``
     - +29.196
     - +0.108, the same path

Power by class
--------------

Power by class on the sustained workload at the typical corner (``make power-classes`` on run 77's
sign-off folders, with the patched netlist):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - 120 MHz (mW)
     - 130 MHz (mW)
   * - SRAMs
     - 8
     - 5.178
     - 5.610
   * - flops
     - 6,682
     - 15.996
     - 17.330
   * - clock tree
     - 1,835
     - 6.527
     - 7.072
   * - clock gates
     - 220
     - 0.561
     - 0.608
   * - repair buffers
     - 6,317
     - 4.261
     - 4.616
   * - hold cells
     - 1,253
     - 0.100
     - 0.108
   * - other logic
     - 30,158
     - 9.145
     - 9.907
   * - spares (98 gates' clock pins)
     - 2,254
     - 0.175
     - 0.189
   * - of them the five used spares
     - 5
     - 0.00004
     - 0.00004
   * - total
     - 153,936 with fillers
     - 41.942
     - 45.441

Against release 6.0 (41.938 and 45.437 mW) the total rises by 4 uW at both clocks, in the clock tree and
other logic rows. The five used spares draw 0.041 and 0.045 uW: the out-of-range term changes only with the
tone's exponent, and the workload's tones stay in range. On the idle workload the totals are 8.554 and 9.265 mW (release 6.0: 8.550 and 9.261 mW).

Sign-off
--------

Run 77 judged run 76's layout whole with each of the change's configurations and ``--record``, one at a
time, on the build in which the base was rebuilt and checked (``make change-signoff``):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``minv_rev61`` (120 MHz, sustained)
     - SIGNOFF PASS, 31 passed, 12 min 1 s
     - setup +0.697 ns, hold +0.108 ns, 41.94 mW, IR 0.084%, frozen 9 of 9, fault 1 of 1
   * - ``minv130_rev61`` (130 MHz, sustained)
     - SIGNOFF PASS, 31 passed, 11 min 52 s
     - setup +0.056 ns, hold +0.108 ns, 45.44 mW, IR 0.092%, frozen 9 of 9, fault 1 of 1
   * - ``minv-rev61-idle`` (120 MHz, idle)
     - SIGNOFF PASS, 30 passed, 11 min 43 s
     - 8.55 mW idle (release 6.0: 8.55), setup +0.697 ns, hold +0.108 ns
   * - ``minv130-rev61-idle`` (130 MHz, idle)
     - SIGNOFF PASS, 30 passed, 13 min 47 s
     - 9.27 mW idle (release 6.0: 9.26), setup +0.056 ns, hold +0.108 ns

Every configuration reads ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and
``nets_rerouted`` 12, and passes ``equiv`` against the copy's reference netlist (38,642 cells;
the base's synthesis gave 38,575) and ``rtl`` against the patched RTL. Coverage is 100% of lines and 98.8%
of branches, and the mutants check catches 27 of 30 and 18 of 20, the survivors being release 6.0's five.
The first idle run at 130 MHz carried the clamp fault too and failed ``faults``: its design bench is the
read-port bench, whose tones stay in range, and the patched locked bench runs there as an extra bench,
which the bench check does not judge; the idle configurations now leave the fault to the sustained ones.

``make change-checks`` on the patched layout: registers' clock window 0.256 ns (6,878 clock pins), SRAM
clocks 0.669 to 0.849 ns early, every arithmetic stage at least 4.17 ns at both grades (the packer's
rounding stage, the change's path, 6.214 ns at 7.692 ns; lane pairs 12.01 to 12.43 ns), flop loads 24 at
worst on the clone step's netlist and equal to the base's on the routed netlist, and 0 markers in 31 strict
antenna rules (17 min 11 s). The clock and stage scripts first stopped on ``rebuffer14460``'s output, a net
that the change left with its driver alone and so without wires; they now pass such a driver as they pass
an open output. The kit's extra DRC rules on the patched GDS (``make change-drc-extra``, 862 KLayout
rules) give 0 markers in 31 min 59 s, and ``scripts/check_lef.py`` passes its six checks on the change's
abstract (``make views``), run by hand.

Release 6.1
-----------

Run 78 is ``make signoff`` in a fresh clone of commit b5941f0 (the records of run 77 included) with an
empty build folder, 107 min 28 s with eight threads. It made the worktree of commit 25ae91f, rebuilt
release 6.0's base there and checked it (``9_eco.odb: OK``, ``final.def: OK``), and ran release 6.0's own
``make signoff``: SIGNOFF PASS for ``minv`` and ``minv130`` (30 passed each, faults 13 of 13 and 1 of 1,
record 23 of 23) and for ``minv-idle`` and ``minv130-idle`` (29 each, record 26 of 26), with every own check
passing and every bad case failing as it must. The lock reads N/A there, because the worktree under
``build/`` has no lock beside it; run 72 compared it. Then it applied the patches, synthesized the copy,
made the change list on the checked base (the same 22 pins, 5 spares and 11 routed nets; ``minv.odb`` and
``minv.def`` byte for byte run 76's, 80bbbadb and 8198d858, and the GDS the same layout under a new header)
and ran the change's four configurations: SIGNOFF PASS for ``minv_rev61`` and ``minv130_rev61`` (32 passed
each, record 23 of 23, fault 1 of 1) and ``minv-rev61-idle`` and ``minv130-rev61-idle`` (31 each, record 26
of 26). ``make change-checks`` passed (window 0.256 ns, stages, loads, 0 strict antenna markers),
``change-model`` 82 tests, and the stale patch was refused::

    SIGNOFF PASS minv_rev61: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS minv130_rev61: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS minv-rev61-idle: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS minv130-rev61-idle: 31 passed; not applicable: rebuilt, levels, faults
    packer_stale.patch: refused, as it must

Run 79 is ``signoff run --release`` on run 78's build for ``minv130_rev61`` (SIGNOFF PASS, 32 passed, 9 min
30 s) and ``minv_rev61`` (SIGNOFF PASS, 32 passed, 9 min 27 s), and ``make views`` on the same build (26 s; the
manifest names commit b5941f0, release 6.0's two digests, the change list and ``minv.odb`` 80bbbadb, and
the spare list marks the five used spares); ``scripts/check_lef.py`` passes its six checks on that
abstract.

CI on fresh clones with an empty HOME: 22 passed, 0 failed, in 20 min 47 s on commit 338a8ee (before the
records, while sign-off runs shared the machine) and in 14 min 33 s on e36499f, whose successor changes only
this record and the README.

Missed and unchecked
--------------------

- Mutants 27 of 30 and 18 of 20, release 6.0's survivors; none lies in the packer, and the one mutant drawn
  in the changed lines (``zero_tone`` inverted) is caught by ``test=range``. Eight hand-made mutants of the
  changed lines (each compare moved by one either way, each side of the term dropped, the flag's data or
  the field's zeroing put back to ``pzero``) were all caught by ``test=range``, three of them by it alone;
  they are not part of the sign-off's draw.
- The patched bench was not run on the patched layout's netlist outside the sign-off's ``gatesim`` check,
  which runs it at both grades.
- ``rebuffer4258`` and ``rebuffer14460`` drive nets with one load and none, and ``_36026_`` computes a
  constant high; a metal-only change cannot take them out.
- The change list is applied only on the routed base, so CI, which stops at placement, runs the stage's four
  refusals and a stale patch's refusal but not the change itself.
- The routed netlist has three lane flops at 25 loads through buffers and inverters (the base's routing
  repairs), where the check, held on the clone step's netlist, reads 24.
- Release 6.0's faults (13 and 1) act on the frozen sources and are judged by the base's sign-off alone.
