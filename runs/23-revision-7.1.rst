Revision 7.1: a reset during BIST, and bist_en timed
====================================================

Revision 7.1 is the all-layer revision after release 7.0. It mends two faults of release 7.0: a reset with
``bist_en`` held high released the functional logic for two cycles and dropped the first BIST requests
after it, and ``bist_en``'s path from its port was timed in no sign-off mode. The RTL fix changes seven
registers of the BIST bus, so the netlist and layout are built again from synthesis to GDS on release
7.0's outline, pins, macros, grid and clock structure. Run 87 is the first flow on the new RTL, runs 88 to
90 mend what it met (the spare cover, the BIST read-back path and the scan enable tree's slews), run 91 is
the whole sign-off of the four configurations on run 90's layout, run 92 the metal-only exercise on it, run
93 the release run from a fresh clone and run 94 the release bars and views.

A reset during BIST
-------------------

In ``minv_reset_sync`` the functional tree is ``func_stage <= delay_stage & ~hold``, and ``hold`` is the
BIST bus's ``bist_en`` register (``en_q``). That register and the switch registers (``in_en_near``,
``in_bist_en``, ``in_settling`` and their output-bank twins) were cleared by the tree reset. With
``bist_en`` high through a reset of the minimum length (``rst_n`` sampled low at edges a to a + 3, high
from b = a + 4), the trees released at edge b + 3 while ``en_q`` was still 0, so the functional tree
released too; ``en_q`` took ``bist_en`` again at b + 4 and the functional tree fell after b + 5. In between
``s_axis_tready`` was high in cycle b + 4 and a beat offered all along was taken at edge b + 5 and lost, and
the switch registers saw ``en_q`` rise as a new entry and dropped the requests sampled at b + 4 to b + 6.

The seven registers now have no reset and take ``bist_en`` at every edge, in reset too (they stay on the
free clock, as before). A reset with ``bist_en`` high is then no change of ``bist_en``: the functional tree
stays held through the reset, and the first request after it is the one sampled at b + 4, the first edge
at which the bus registers, cleared by the tree reset, sample again. A change of ``bist_en`` sampled during
the reset counts as at any other edge, and a first sample high at b + 3 is an ordinary entry at e = b + 3.
The interface (Reset, BIST) and the integration notes (Test) state this. The two BIST faults of the
sign-off (``bist_enable_gated``, ``bus_opens_late``) were rebased onto the new lines with the same faults.

The read-port bench gains two runs, written from the interface's rule:

.. list-table::
   :header-rows: 1

   * - run
     - release 7.0's RTL, 8.333 and 7.692 ns
     - revision 7.1's RTL
   * - ``test=bist_reset``
     - ``FAIL ERROR edge 54: s_axis_tready is 1 in reset or BIST`` (25 errors: the beat taken in the session, the requests from b + 4 dropped)
     - passes at both periods and in the four-state simulator
   * - ``test=bist_reset_change``
     - ``FAIL ERROR edge 48: s_axis_tready is 1 in reset or BIST``
     - passes at both periods and in the four-state simulator

``test=bist_reset`` runs a session, a reset of the minimum length inside it with a write at every edge from
a + 2 to b + 3 (each must be dropped), a data packet's first beat offered from the session's start, and a
request at every edge from b + 4 (writes and reads on input banks and both ports of the output banks, read
back); after the session the packet runs and is read back. ``test=bist_reset_change`` has ``bist_en`` first
sampled high at b + 3 (writes at b + 3 to b + 5 must not reach a macro, the request at b + 6 is served) and
then ``bist_en`` first sampled low at b + 1 (the packet after the reset runs as after a reset). Its second
part passes on release 7.0's RTL too, since a reset there also ended the session. As a check of the test, a
copy of the fixed RTL without the tree reset on the bus's request register (``men_q``) failed
``test=bist_reset`` at edge 79, where the write sampled at b + 3 had been served. The locked bench passes with the RTL's assertions at 7.692 ns (``make
bench-assertions``, 11 runs).

bist_en timed
-------------

``func.sdc`` and ``bist.sdc`` held ``bist_en`` at 0 and 1 by case analysis, so its path from the port to
``en_q`` was timed in no sign-off mode, and the north budget on it was read against a constant. Both modes
now leave it free; ``shift`` keeps it at 0, as the tester holds it there. The merged constraints of the flow
always left it free, so the layout had repaired the path already. At sign-off (run 91) the path is
``bist_en`` to ``u_bist.en_q$_DFF_P_`` with the 4.2 ns budget:

.. list-table::
   :header-rows: 1

   * - grade
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - 130 MHz
     - +2.103
     - +0.200
   * - 120 MHz
     - +2.744
     - +0.200

The timing models of ``make views`` now carry a setup and a hold arc for ``bist_en`` at ``clk`` (slow corner:
setup -0.83 to -0.29 ns and hold 0.64 to 1.13 ns over the input slew), and ``make model-boundary`` holds
1,994 checks within 0.010 ns at each corner, four more than before. The merged constraints' comment on
``test_mode`` said that ``shift`` bounds its paths, but every mode holds ``test_mode`` by case analysis and
none times them; the comment now says so.

Layout
------

Run 87 is ``make gds timing`` on the new RTL (38,536 cells in the synthesis report). Its
placement stopped at the spare cover after the timing-driven placement::

    spares: 64 flip-flops beyond reach of the cover, 6 places taken for them first
    spares: 32 flip-flops beyond reach of the cover, 6 places taken for them first
    spares: 29 flip-flops beyond reach of the cover, 6 places taken for them first
    Error: place.tcl, 28 spares: 29 flip-flops lie beyond reach of every place a module fits

The 29 flops (named in the message since this run) were the read port's ``eq_rdata`` registers, at x = 1,509
to 1,622 um and y = 433 to 459 um: in the corridor beside output bank 1, at channel S's height, between the
output banks' port B pins and the east pins above the keep-out, 90 to 125 um below the corridor's top. No
module may stand in the corridor, and the nearest places (channel S's east end, the east region above) lie
more than the read port's 120 um away. Release 7.0 had three such flops, about 90 um down, which the cover's
fallback served. Run 88 adds a placement blockage over the corridor beyond 80 um from its west edge and its
top (``corridor_logic_depth``: the 120 um reach less the 15 um plan margin and half a module), so that every
cell in the corridor stays within a module's reach; the corridor otherwise carries routing only, as the
plan has it. The cover then held 90 modules at the placed flops' places.

Run 88 routed with +0.062 ns at 7.692 ns in the flow's timing. The worst path was the BIST read-back from
input bank 0's read register (x = 632 um, y = 1,051 um) to ``bist_dout[14]`` (1,507 um, 650 um): the timing
repair had left two ``inv_1`` repeaters on 1.3 mm of wire, the first at 2.07 ns of slew. The ECO's repair
and a second repair on the routed block (``repair_timing -sequence size``) changed nothing on it, while
their next size, tried by hand, gained 2.15 ns. Run 89 bounded every slew at 1.5 ns (60% of the library's
2.507 ns) in the merged constraints. The read-back then had its margin before the ECO, and the flow read
+0.168 ns, but the sign-off's ``electrical`` failed in every mode on two scan enable tree buffers at
2.608 ns: under the bound the ECO's electrical repair, which frees the tree's nets, added ten buffers, and
one ``buf_2`` drove a net that the router, working round the finished block, led 3,066 um to two tree
buffers. Run 90 applies the bound when a stage reads its constraints, up to the global route, and the ECO
repairs to the library's limits as before. Run 90 is the release layout: ``make gds timing`` with eight
threads, 3 min 28 s from synthesis, +0.18 ns at 7.692 ns and +0.82 ns at 8.333 ns in the flow's timing.

Placed cells by class (``make placed-classes``) against release 7.0 (run 82):

.. list-table::
   :header-rows: 1

   * - class
     - release 7.0
     - run 90
   * - logic
     - 35,999
     - 36,175
   * - repair buffers (planned trees included)
     - 8,273
     - 8,807
   * - clock tree
     - 1,868
     - 1,778
   * - hold cells
     - 1,500
     - 1,528
   * - antenna diodes, tie cells
     - 1,565
     - 1,575
   * - clones
     - 421
     - 418
   * - spares
     - 2,323
     - 2,277
   * - placed cells after the ECO
     - 51,949
     - 52,558

The count grew by 609 (1.2%), most of it repair buffers under the slew bound. The cover holds 99 modules
(92 after the move, seven added after the copy step) against 101, with 198 spare flip-flops; the chains
hold 862 flops (seven) and 861, and a pattern takes 862 shift cycles and a capture, 34.52 us at 25 MHz. The
register clock window is 0.272 ns (release 7.0: 0.192 ns), within 0.30 ns.

Sign-off
--------

Run 91 judged run 90's layout whole with each configuration and ``--record``, one at a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``minv130`` (130 MHz, sustained)
     - SIGNOFF PASS, 30 passed, 8 min 21 s
     - setup +0.201 ns, hold +0.126 ns, 45.41 mW, IR 0.097%, faults 2 of 2
   * - ``minv`` (120 MHz, sustained)
     - SIGNOFF PASS, 30 passed, 9 min 14 s
     - setup +0.842 ns, hold +0.126 ns, 41.91 mW, IR 0.090%, faults 14 of 14
   * - ``minv-idle`` (120 MHz, idle)
     - SIGNOFF PASS, 29 passed, 8 min 1 s
     - 8.31 mW idle (release 7.0: 8.53), IR 0.064%
   * - ``minv130-idle`` (130 MHz, idle)
     - SIGNOFF PASS, 29 passed, 8 min 11 s
     - 9.00 mW idle (release 7.0: 9.24), IR 0.069%

Each read ``record`` as not applicable, since ``--record`` wrote its rows. Every configuration passes
``equiv`` and ``rtl`` against the synthesis of the sources (38,528 cells by the sign-off's count), the bench
check runs its 14 items, the read-port bench runs as an extra bench with its two new runs, coverage is 100%
of lines and 98.8% of branches, and the mutants check catches 27 of 30 and 17 of 20 at both grades, as in
release 7.0 (survivors 18, 20, 21, 96, 105 and 110). A first whole run of ``minv130`` on run 89's layout
failed ``electrical`` only (above) and was stopped.

The kit's extra DRC rules on run 90's GDS (``signoff run signoff/minv_drc_extra.toml --only drc``): 862
KLayout rules, 0 markers, in 25 min 7 s. ``make antenna-strict`` on the same GDS: ``PASS 0 markers in 31
rules`` (12 min 19 s on six threads).

Worst paths of every mode (sign-off, run 91):

.. list-table::
   :header-rows: 1

   * - mode, grade
     - setup (ns)
     - setup path
     - hold (ns)
     - hold path
   * - ``func`` and ``bist``, 130 MHz
     - +0.201
     - ``u_output_banks.u_out_bank0.u_macro`` (B_DOUT) to ``u_output_banks.g_bank[0].b_dout_q[0]``
     - +0.126
     - ``u_input_banks.g_bank[1].addr_q[7]`` to ``u_input_banks.g_bank[1].wen_q`` (a scan hop)
   * - ``func`` and ``bist``, 120 MHz
     - +0.842
     - the same
     - +0.126
     - the same
   * - ``shift`` (40 ns, both)
     - +30.125
     - ``scan_en`` to ``u_output_banks.g_bank[1].a_dout_q[24]``
     - +0.126
     - the same

Worst setup slack by unit at 7.692 ns (``make unit-slack``; the integration notes give the table at both
grades): output banks +0.201 (release 7.0: the BIST read-back +0.160 was the worst path), packer +0.244,
lanes +0.252, group renormalizers +0.383, reciprocal +0.533, input normalizer +0.552, stream input +0.614,
BIST bus +0.652, store +0.713, read port +0.820, input banks +0.982, sequencer +1.672, operand muxes
+2.001, status +2.661.

Metal-only exercise
-------------------

Run 92 is the exercise of ``eco/exercise.changes``, rewritten for run 90's names, made by ``make
eco-metal`` on run 90's routed database. The copy of the packer's singular flag uses module m22, 43 um
from the flag: its gate takes the stage 2 gate's enable (``net14793``) in place of ``test_mode``, its
``flop0`` the flag's data (``net16177``), and ``flop0``'s output net, still the next flop's scan input,
takes the two logic loads of the flag that lie farthest from it; ``flop1`` holds on its own output. The
pair of m59's inverters carries ``phase_hot[21]``'s data (over 6 ns of setup slack). Release 7.0's list is
kept in ``eco/release-7.0`` for that release's base::

    eco: 10 pins move, 5 spares used, 2 new nets
    eco: nets_rerouted 10: _31557_ eco_rebuffer_inner eco_rebuffer_outer net14793 net16177 ...
    SIGNOFF PASS minv130_eco: 31 passed; not applicable: rebuilt, levels, record     (10 min 13 s)
    SIGNOFF PASS minv_eco: 31 passed; not applicable: rebuilt, levels, record        (10 min 9 s)

Both ran with ``--record`` and read ``[frozen]`` 9 of 9, no cell added, removed, moved or resized and 13 nets
rerouted by the sign-off's count, setup +0.206 ns at 7.692 ns and +0.847 ns at 8.333 ns, hold +0.126 ns,
and 45.41 and 41.91 mW. The stage's five refusals pass in ``make eco-metal-bad`` (CI).

Release 7.1
-----------

Run 93 is ``make signoff`` in a fresh clone of commit b059fd3 (the records of runs 90 to 92 included) with
an empty build folder and an empty HOME, 37 min 24 s with eight threads. Synthesis gave the same netlist
as run 90's, and ``9_eco.odb`` and ``final.def`` are byte for byte run 90's (37b0e39a and ef0ec03e); the GDS
holds the same layout under a new header. The four configurations passed whole, ``record`` included, and
the project's own checks passed and every bad case failed as it must (32 bad cases)::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS minv130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS minv-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS minv130-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 94 is ``signoff run --release`` on run 93's build for ``minv130`` (SIGNOFF PASS, 31 passed, 9 min 37 s)
and ``minv`` (SIGNOFF PASS, 31 passed, 12 min 50 s, faults 14 of 14), then ``make views model-boundary
check-lef`` on the same build: the manifest names commit b059fd3 and ``9_eco.odb`` 37b0e39a, the models
hold 1,994 checks a corner within 0.010 ns, and the abstract passes its six checks.

CI on fresh clones with an empty HOME: 20 passed, 0 failed, in 11 min 50 s on commit fb1857e, whose
successors up to the release change only records, documents and the exercise list, in 12 min 59 s on
d9a834d and in 12 min 5 s on b10ab44, which changes the README and a comment of the flow's settings; the
flow on b10ab44 gives ``9_eco.odb`` and ``final.def`` byte for byte run 90's.

Commit fcfe5e0 changes the interface's flow-control text (the edge from which an input half is free) and
the README alone; CI on a fresh clone with an empty HOME: 20 passed, 0 failed, in 11 min 24 s.

Missed and unchecked
--------------------

- Mutants 27 of 30 and 17 of 20 at both grades against the plan's 27 and 18, as in release 7.0
  (``doc/design_review.rst``, Surviving mutants).
- The placed cell count grew 1.2% against release 7.0 (52,558 against 51,949), mostly repair buffers under
  the new slew bound, and the register clock window widened from 0.192 to 0.272 ns, within its 0.30 ns.
- A session whose ``bist_en`` is first sampled high at b + 3 loads ``s_axis_tready``'s register at edge
  b + 4 before the functional reset reaches it, so the port can pulse high for part of cycle b + 4 (no edge
  samples it high); a normal entry at edge e does the same at e + 1 when the register was high before.
  This was found by reading the RTL and is not mended.
- ``test=bist_reset`` does not check requests sampled at edges a and a + 1, which the interface says are
  made, nor ``bist_dout`` between edges b + 4 and b + 7.
- The sign-off runs the bench without the RTL's assertions; ``make bench-assertions`` runs them, in CI.
- The metal-only exercise's whole sign-off runs outside CI; CI runs the stage's five refusals.
- As in release 7.0: the BIST bus's buffers, the idle bench's wake runs outside the sign-off's extra bench,
  DR-29, the size (52,558 placed cells against the requirements' about 33,000; the locked limits plan
  66,000), and the density rules unmet on the block alone, which carries no fill.
