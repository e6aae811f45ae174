Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs (``tb/minv_tb.sv``). Later findings are added at
the end.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - The read half follows the writer's position, so with the equalizer far behind the last packet of a
       burst is never delivered and the one before is read twice; an idle read of address 0 near a packet
       boundary moves the half early.
     - high
     - The read port keeps a write-order list of packets (half, tone count), serves the oldest, and moves on
       at the first address 0 after the last word of the served packet (interface, Read port).
     - bench ``test=readport`` (final packet then idle, idle at 0 and at the last word, tone counts 1 to
       128, bank select repeating a half, smallest and largest equalizer offsets)
   * - DR-2
     - ``scan_en`` and ``test_mode`` in port registers that are scan flops turn the second shift edge into a
       capture and can clear every flop through the reset bypass.
     - high
     - The test ports are not registered. ``scan_en`` and ``test_mode`` are buffered straight to their loads,
       ``scan_en`` is timed in ``shift`` and held by case analysis elsewhere, ``test_mode`` held everywhere.
     - scan shift simulation through every chain; ``shift`` timing at sign-off
   * - DR-3
     - A multiplier split in two stages leaves two stages of about 3 ns, under the 4.17 ns floor.
     - high
     - A lane's stage 1 is the operand mux, Booth recoding and the carry-save tree; stage 2 the final adder,
       the accumulation and the bit length of the sum. Renormalizers are two stages of their own.
     - stage-figure script on placed timing at the slow corner
   * - DR-4
     - The leading block's entries are needed at level 4, after the bank read register has taken the next
       tone.
     - medium
     - The copies ``ca``, ``cd``, ``cbr`` and ``cbi`` enter the level-1 group from the bank read register
       without a multiply, and the scheduler gives every value a register chain long enough for its last read.
     - bench ``test=workload`` bit-exact against the model; the scheduler's checker, seen to fail on a value
       whose chain is one position short (``sched/test_sched.py``)
   * - DR-5
     - A packet that finishes loading mid-interval and issues at once collides with tones in flight in the
       modulo table and moves the writer off the equalizer's offset.
     - medium
     - Tones are read only in phase-0 cycles of a free-running grid.
     - bench ``test=gaps`` (gaps of 1 to 15 cycles and longer, checked bit-exact and on the grid); an RTL
       assertion on the read phase
   * - DR-6
     - At seven multipliers the interval grows to 19 cycles and a packet to 2,166 cycles against a fixed
       1,824.
     - medium
     - The bench prints ``tone_cycles``, ``packet_cycles`` and ``multipliers``, and the specification's
       goals hold them.
     - bench ``test=workload`` through the sign-off goals
   * - DR-7
     - Memory enables registered before ``bist_en`` reach the macros with BIST_EN, against the macros' rule
       of no access in the cycle before or after BIST_EN changes; tones in flight write macros that listen to
       their BIST pins.
     - medium
     - Enables are low in the cycles around the BIST_EN change, and ``bist_en`` holds the functional logic
       in reset; bank contents are undefined after BIST.
     - bench ``test=bist`` (entry in mid-traffic, then a clean packet); an RTL assertion on the enables
       around every BIST_EN change
   * - DR-8
     - An asynchronous clear drops ``s_axis_tready`` inside the estimator's setup window, and a beat counted
       as sent is lost.
     - medium
     - The internal reset asserts and releases on clock edges through the synchronizer; ``test_mode``
       bypasses it.
     - bench ``test=reset`` (mid-traffic, minimum length, access in the first cycle after release); gate-level
       runs of the same at sign-off
   * - DR-9
     - Utilization counted over the whole core shrinks the die until 107 um remain beside the output pair.
     - medium
     - Utilization is cells and macros over the core less the keep-out, measured by the floorplan check and
       recorded beside the sign-off figure.
     - floorplan check in CI
   * - DR-10
     - About 400 nets between channel S and the rest must pass between the output pair and the keep-out.
     - medium
     - That corridor is at least 150 um wide, the gap between the pairs' backs at least 30 um.
     - global-route congestion map and layout picture of the placed trial; floorplan check
   * - DR-11
     - Buffering, the clock tree and hold cells add 4,000 to 5,000 cells, and the slow-corner hold on macro
       inputs is about 1 ns.
     - medium
     - The multiplier count is chosen from a placed trial; the macros' clock is early by 0.6 to 1.0 ns.
     - placed trial's cell and hold-cell counts in ``runs/``
   * - R2-1
     - After a 114-tone packet the equalizer steps 227, 228 and waits, then 0: it never steps straight from
       the last word to 0, and a rule that needs that step keeps serving the old packet.
     - high
     - The read port marks the packet finished when its last word is addressed and moves at the next
       address 0, whatever comes between.
     - bench ``test=readport`` (227, 228 idle, then 0)
   * - R2-2
     - The reset tree clears ``s_axis_tready`` through an untimed clear-to-output arc, so a slow tree lets
       it fall inside the estimator's setup window.
     - medium
     - ``s_axis_tready`` is cleared through its data input from the synchronizer's output, on a timed path,
       and a register after the synchronizer delays the trees by one edge, so tready is low one edge before
       the reset asserts. The synchronizer's first stage is not used, since a stage that feeds logic breaks
       the crossing rule.
     - bench ``test=reset`` (tready low from the second edge after the first low sample, trees one edge
       later); west output timing and crossings at sign-off
   * - R3-1
     - The plan's 33,000 cells assumed that the multiplier count moves the size most. The group
       renormalizers need one variable shift and round for each of their 59 members, about 430 cells a
       member, and the first synthesis gives 57,251 cells at eight multipliers and 51,786 at six.
     - high
     - Fixed in revision 2 for the renormalizers: seven shared shift-and-round units take the members in
       turn (DR-12 to DR-15), synthesis falls from 51,363 to 37,930 cells at six multipliers and the
       placed trial from 58,528 to 45,436 cells, at a latency of 73 cycles. The flow's repair cells were
       then recovered at their causes (tie cells by place, a planned ``scan_en`` tree, chains in clock-tree
       order, SRAM branches sized at the tree step): release 2.0 places 44,958 cells and 49,443 after the
       ECO, against 51,888 with release 1.0's flow (``runs/11-revision-2-closure.rst``). Open against the
       plan's first 33,000: the layout's clock tree (2,857), hold cells (1,575) and repair buffers (7,545)
       come on top of 35,443 logic cells.
     - synthesis and placed trials in ``runs/`` (runs 14 to 16); release 2.0 (runs 26 and 27)
   * - R3-2
     - A single-member group (K2b) has no maximum to find and a fixed shift, and the Newton glue for
       ``x1`` is a clamp alone, so these stages are shorter than half the period: 3.87, 3.96 and 4.14 ns
       on the routed database.
     - medium
     - Fixed. ``d1sq`` joined K2 and the W values joined KN, since merging K2b left KW's first stage
       without an adder (3.82 ns); the lane that forms ``x0 z0`` clamps ``x1`` in its second stage. Every
       arithmetic stage is now 5.48 to 7.17 ns on the clock-tree database. Sharing an exponent with ``S'``
       costs ``d1sq`` bits when the Schur complement is small against ``d1`` (median error 1.0e-4 to 3.8e-4
       at condition up to 1000 with the off-diagonal blocks scaled by 1/8).
     - stage-figure script (``make check-stages``); the model's accuracy tests
   * - R3-3
     - Synthesis hung every constant-zero load on the tie of ``scan_out[0]``. After stitching, the
       netlist joined that net to the port again, so two drivers met on ``scan_out[0]`` and 26 constant
       registers took chain 0's data in the netlist that sign-off reads.
     - high
     - Fixed: the stitch keeps such a net under a name of its own.
     - sign-off structure, equivalence and RTL checks on the clock-tree database
   * - R3-4
     - The clock script gave the SRAM clock branch's buffers and nets equal names, which the sign-off's
       netlist reader refuses.
     - medium
     - Fixed: nets carry a suffix of their own.
     - sign-off structure check
   * - R3-5
     - Input bank 3, the macro farthest from the clock pin, is clocked only 0.48 ns early, against the
       planned 0.6 to 1.0 ns.
     - medium
     - Fixed in the ECO stage, which replaces delay cells on the macro branches with faster ones: every
       SRAM clock pin is 0.73 to 0.86 ns early on the routed database (run 08, and again at sign-off in
       runs 09 and 10).
     - clock script (``make check-clocks``) on the routed database
   * - DR-12
     - A lane's normalization (leading-bit search and 40-bit shift) is about 3 to 4 ns, under the 4.17 ns
       floor, and a residual shift and round without the group maximum, or in a group of one member, is
       shorter still.
     - high
     - The normalization stays between the lane's output registers and the capture registers, one aligner a
       lane, where the capture's wires to every group bring it over the floor. Stage 1 keeps the group
       maximum. Each shift-and-round unit does member select, distance, shift, round and saturation in one
       stage. One-member groups stay folded into larger ones.
     - stage-figure script (``make check-stages``) on the placed trial's clock-tree database at the slow
       corner: every arithmetic stage 5.43 to 6.89 ns (run 16)
   * - DR-13
     - A short member in a long group (members 2^25 and 1,000) rounds to 2 once, but to 1,000 or more with
       an exact left shift and to 0 with a shift by the difference of bit lengths. Packer results of 16 to 18
       bits fail the same way (65,535 and 3 must give 16,383 and 1).
     - high
     - The lane keeps every sum aligned to its own leading bit (19-bit window and sticky bit), so the unit's
       shift is the distance below the group's top bit, never negative, and a short member is rounded like
       any other. The model's two-step path uses ``d = (E - R) - max(bl - 17, 0)``, written once with the
       widths as parameters.
     - ``model/test_rounding.py`` (two-step equal to one-step); 25 edge tones with short members in long
       groups, bit-exact through the bench (``test=edge``)
   * - DR-14
     - At a die near 2,230 um the input pair reaches past the keep-out's west edge, so the corridor's nets
       must turn east in the band between the keep-out's top and the input pair.
     - medium
     - Channel S is at least 180 um high, the band is judged with the corridor on the trial's global route,
       and the BIST bus enters channel S from the west.
     - global route of the placed trial on the new outline (no edge over its raw capacity, run 16),
       ``doc/images/minv_rev2_congestion.png``, floorplan check. At the frozen die of 2,341.92 um the input
       pair ends 39.7 um short of the keep-out, so the corridor also continues north.
   * - DR-15
     - Uniform random 40-bit sums almost never reach the cases where two-step and one-step rounding part
       (a short sum, 2.4e-7; an exact tie at a 21-bit shift, 4.8e-7; a saturating round-up, 3.8e-6).
     - low
     - Full-width sums are drawn by bit length with both signs, forced ties, all-ones mantissas, negative
       powers of two, saturating round-ups, zero and mixed groups, beside an exhaustive check at small widths;
       the test counts each case class and fails if one is not reached.
     - ``model/test_rounding.py``, seen to fail on a copy without the lane's sticky bit and on one that
       shifts by the difference of bit lengths
   * - DR-16
     - ``shift`` held ``scan_en`` at 1 by case analysis and ``func`` and ``bist`` at 0, so no sign-off mode timed
       a path from ``scan_en``: a tree too slow for the scan test would have passed, and run 17's
       four-period bound on ``scan_en`` in the layout constraints had nothing to check it.
     - medium
     - ``shift`` leaves ``scan_en`` free, so shift, capture and every path from ``scan_en`` are timed at 40 ns
       with no exception; the merged layout constraints keep four periods (33.3 ns), with the proof beside
       them and in the specification.
     - sign-off ``shift`` of run 26: worst setup +29.389 ns, a ``scan_en`` path; ``make scan-enable-slack``
       (hold +0.589 ns at the fast corner)
   * - DR-17
     - The clock tree step put one 0.8 ns delay cell ahead of an SRAM's leaf and overshot: input bank 0 stood
       0.23 to 0.30 ns early, not 0.6 to 1.0 ns, when the tree step's hold repair ran, and those repairs
       stayed after the ECO had moved the branch back.
     - low
     - Each delay cell on a branch takes the size that brings the macro nearest 0.85 ns early without passing
       0.9 ns, at the tree step and at the ECO.
     - ``make check-clocks`` on run 26 (0.712 to 0.967 ns at the slow corner); runs 22 to 25 in
       ``runs/11-revision-2-closure.rst``
   * - DR-18
     - Copies of the BIST bus registers at each macro remove the repeater trees that the macros' 0.595 ns
       input slew limit asks for, but leave the macros' input hold (0.92 to 1.01 ns at the slow corner)
       uncovered: 1,847 hold cells at the tree step against 820, 169 placed cells more after the ECO.
     - low
     - Not adopted; the bus keeps one register a bit and its repeater trees, which give the delay that the
       hold asks for. One register per bank in the RTL would meet the same hold, so the RTL is unchanged.
     - runs 20, 21 and 23 in ``runs/11-revision-2-closure.rst``
   * - DR-19
     - The scan check shifted each chain through and compared its length only, so a chain list in another
       order than the netlist's stitching passed (the placed netlist against the list that the clock tree
       step wrote after restitching, found when CI ran the scan check on the placed netlist).
     - medium
     - ``scripts/scan_shift.py`` traces every chain in the netlist from ``scan_in`` to ``scan_out`` and fails a
       list that differs from it.
     - ``make check-scan-order-bad`` (chain 0's flops listed the other way round, must fail); ``make
       check-scan`` on the release layout passes
   * - DR-20
     - The output banks' read registers are also the return of a BIST read of port B. Gated by the
       functional read alone, they stay closed in BIST, where the read port is held in reset, so from edge
       ``e + 4`` ``bist_dout`` shows the last equalizer word and port B of every output bank fails its BIST.
     - high
     - The read registers load after a functional read or a BIST read of port B (``out_capture_b``, built as
       the port A return is).
     - read-port bench ``test=bist_portb``, ``test=bist_first`` and ``test=bist_switch``; the locked bench's
       ``test=bist``; the sign-off fault ``read_register_without_bist``
   * - DR-21
     - The register that samples ``bist_en`` is one of the BIST bus registers: gated by the sampled enable, the
       window of low enables and the settling cycle, all 0 in ``func``, its clock never runs and BIST never
       starts. Gated by the request window instead, the bus first loads at ``e + 4`` and the first legal
       request, sampled at ``e + 3``, is lost.
     - high
     - The ``bist_en`` register and the switch registers stay on the free clock; the rest of the bus is gated
       by the sampled enable, the window and the settling cycle together, open from ``e + 1``.
     - read-port bench ``test=bist_first`` (first request at ``e + 3``); the sign-off faults
       ``bist_enable_gated`` and ``bus_opens_late``
   * - DR-22
     - The sequencer's write register is a cycle ahead of port A at the macro. A read decision that watches
       it sees a write to the held word in the cycle before the write, reads at the same macro edge as the
       write (undefined data) and skips the reads after it, so ``eq_rdata`` keeps the old word while the
       equalizer holds that address.
     - medium
     - Each bank compares its own port A enable and address registers with the word that port B last read,
       in the cycle before the macro edge, so a write at the same edge as a read forces a second read; the
       compare is combinational, so no mark is cleared by that read.
     - read-port bench ``test=hold_write`` (holds from nine cycles before to five after each write, two
       seeds); the sign-off faults ``write_mark_from_sequencer`` and ``write_mark_cleared_by_read``
   * - DR-23
     - The read-port bench found edges that the interface does not give: the served half for samples one
       cycle before and at a packet's join, when ``eq_rdata`` falls to zero after BIST entry and when the
       functional hold ends after exit, ``eq_rdata`` for samples taken in reset, and which tone writes still
       happen in the cycles of a reset or a BIST entry.
     - low
     - The interface now gives each outcome from the RTL. A packet is listed from the sample at the edge
       that starts the cycle of its first word's write. ``eq_rdata`` is zero for samples from ``a - 1`` to
       ``b + 2`` of a reset and from ``e - 3`` to ``x + 1`` of a BIST session, and the next sample is served.
       Port A makes every write of the cycles before the functional reset asserts (edge ``a + 3`` or
       ``e + 1``) and none after, and a sample one edge before a word's write is the only one left
       undefined (interface, Reset, Read port and BIST).
     - read-port bench ``test=join_edge``, ``test=reset_edge``, ``test=bist_edge``, ``test=reset_flight``
       and ``test=bist_flight``, whose model judges those samples in every run
   * - DR-24
     - Delay cells on one SRAM clock branch take load off the shared trunk and speed up the branches set
       before them, and a branch without a delay cell could not be slowed: with leaves of up to 120 um the
       routed tree clocked input bank 0 1.17 ns early, past the planned 0.6 to 1.0 ns.
     - low
     - The tree step sets the branches in two passes, and a branch still earlier than 0.9 ns takes a
       smaller leaf buffer, at the tree step and at the ECO.
     - ``make check-clocks`` (0.662 to 0.869 ns on run 32)
   * - DR-25
     - Release 3.0's timing models seemed to give ``s_axis_tdata`` a setup and hold need 0.25 ns and 0.05 ns
       smaller than the routed block's at every corner, exactly the clock uncertainty; a chip that trusted the
       models alone would give the stream inputs that much less margin.
     - low
     - Traced: the models carry no clock uncertainty at any port in either release, and the routed figure
       that release 3.0's record compared them with still held it (releases 1.0 and 2.0 took it off by hand).
       The models stay as written; ``make model-boundary`` now holds every input and output of the models to
       the routed block less the uncertainty and fails beyond 0.010 ns, and the integration notes say that
       the chip applies its own uncertainty.
     - ``make model-boundary`` and ``make model-boundary-bad`` (``runs/15-timing-models.rst``)
   * - DR-26
     - Each store chain steps at the phase-0 edge and moves two tones' values at once, so a chain gate
       qualified by the entering tone alone loses the last tone before idle its input shift or ``e1`` at
       cycle 43 (the packer reads the tone before's shift at cycle 63), and one qualified by stage 1 alone
       loses the first tone after idle its value at cycle 21.
     - high
     - A chain steps when the valid bit of any stage that it moves is set, positions ``first`` to
       ``last - 1`` (specification, Loads in flight).
     - idle bench ``test=last_tone`` (one-tone packets and a last tone before idle, input shift and ``e1``
       different from the tone before, asserted by the vector generator); ``make check-gates``; the
       sign-off fault ``chain_steps_for_entering_tone``
   * - DR-27
     - A lanes' gate opened a cycle late (cycle 0) or closed an interval early (after the third stage)
       still loads every lane register that any tone reads, so no port changes and a fault entry for either
       would fail on the correct design.
     - medium
     - The windows come from the schedule tables (``make check-gates``: first load at the end of cycle 2,
       last at the end of cycle 60, last read in cycle 61); opening at cycle -1 and holding through cycle 87
       is margin. The planted faults lie just outside the window: opened in cycle 3, closed after the
       second stage; and a phase gate qualified by the wrong stage.
     - the sign-off faults ``lanes_open_in_cycle_3``, ``lanes_close_after_stage_2`` and
       ``packer_stage_1_wrong_stage``, each failing the idle bench
   * - DR-28
     - Random values deposited into the one-hot operand selects in idle set two bits of a group, and the
       design's one-hot assertion fails at the next edge, before any packet.
     - low
     - Random values go into the gated data registers; each lane input's group of selects, and each unit's
       round picks, get zero or a single one.
     - idle bench ``test=wake`` (three seeds, assertions on; two selects high in one group was seen to trip
       the assertion). It runs in ``make bench-idle``, in CI and in the faults' command, not in the
       sign-off's extra bench, since the mutants check builds the design flat and the deposits have no
       hierarchy to write into.
   * - DR-29
     - Tones are read only in phase 0, so a bench cannot place a first read in another phase.
     - low
     - The hazard is a packet's last beat in each phase of the grid after several idle lengths. One of the
       22 phases can never take a beat: ``s_axis_tready`` is low at the edge before every read slot, so that
       beat goes in one edge later, and the wait for the grid takes every value from 3 to 24 but 23.
     - idle bench ``test=phases`` (idles of 14, 45 and 170 cycles; counts every phase and wait reached, and
       checks that the reserved phase and a 23-cycle wait never occur)
   * - DR-30
     - Output budgets counted from the mean clock arrival pay none of the 1.8 ns insertion delay, so putting
       the read data, ``bist_dout`` and status registers on short branches buys nothing and makes a branch
       about 0.47 ns early at the fast corner: output hold (``-min`` 0, 0.05 ns uncertainty) then fails on
       each of the 197 outputs, at 120 MHz too, and so does the sign-off's rule on port registers.
     - high
     - Budgets stand from the mean arrival with no insertion term (``constraints/boundary.sdc``). The port
       registers stand by their pins on ordinary branches, inside the registers' 0.30 ns window, which
       ``make check-clocks`` now holds (0.228 ns on run 54).
     - the sign-off's ``slack`` (output hold at the fast corner) and ``clocks`` items of ``minv`` and
       ``minv130`` (runs 55, 56); ``make check-clocks`` and ``check-clocks-window-bad``
   * - DR-31
     - With a 0.30 ns window a capture costs about 0.31 ns of setup and clock OCV, so a stage may reach about
       6.8 ns at 7.692 ns and a lane's two stages 13.6 ns. Release 4.0's lanes sum to 13.30 to 14.11 ns, over
       that in lanes 3 and 4, and at 135 MHz no lane fits.
     - high
     - The grade is 130 MHz. Lanes 3 and 4 reach it by placement: at a density of 0.70 the lanes sum to
       12.21 to 12.79 ns (run 54). The floor of 4.17 ns holds at both grades.
     - ``make check-stages`` with each grade's constraints and the lane pairs tabled; the ``minv130``
       sign-off's setup items
   * - DR-32
     - Decoding the operand selects a cycle earlier gains nothing (they already are), and the stage bias
       comes from the packet's configuration snapshot, not the phase counter; both classes fail at 7.692 ns
       on release 4.0's layout (-0.286 and -0.334 ns).
     - medium
     - The packer holds the bias in its own register, loaded at the sequencer's step edge from the stage
       ahead; the sequencer's chain ends a stage earlier, so no register is added. The layout built at
       7.692 ns and 0.70 brings each lane's muxes to it, and the select class then has +0.247 ns with no
       copy, so no select copy is made.
     - the 130 MHz table by class before and after (``runs/18-revision-5.rst``); power by class at both
       clocks (``make power-classes``)
   * - DR-33
     - A copy loaded from its own stage's register at the phase-21 edge still holds packet k's value when
       packet k + 1's first tone reaches it with no gap between them: a new bias gives all sixteen results an
       exponent 5 too low. The sustained workload keeps one configuration, and revision 4's hazards change
       the input shift and ``e1``, not the configuration.
     - medium
     - The packer's bias register loads at the same edge and from the same source as the register it
       replaces, behind a gate opened by the tone that it serves next.
     - idle bench ``test=config_bias``, ``test=config_bank`` and ``test=config_tones`` (six gap-free packets,
       each behind its own configuration, at 8.333 and 7.692 ns); faults ``bias_from_stage_behind`` (both
       levels), ``half_copy_wrong_stage``, ``tone_count_copy_wrong_stage`` and ``bank_select_ignored``
   * - DR-34
     - A module's one tie cell would drive about 32 pins against the kit's fanout limit of 8, and modules
       inserted after the flow's tie splitting would miss it, so ``electrical`` fails or the repairs buffer
       about 50 tie nets.
     - high
     - Each module has five tie cells of at most eight pins, and the modules go in after the first global
       placement, ahead of the tie splitting and the scan enable tree (``flow/spares.tcl``).
     - the sign-off's ``electrical`` items on the base (run 70: 28 of 28 at both grades);
       ``make check-spares`` counts every tie net, bad case ``check-spares-bad``
   * - DR-35
     - On a routed block the router also moves neighbours and the clock trunks, and a resize that could even
       them again is a base-layer change, so a metal-only change could fail the clock window, 130 MHz setup
       or fast hold with no repair left.
     - high
     - The metal-only stage holds every other net as special wiring, clock nets first, routes only the
       changed nets on Metal2 to Metal5 and gives the held wiring back; it fails if any held net's shapes
       differ from the base (``flow/eco_metal.tcl``).
     - the exercise's ``[frozen]`` items (runs 68 and 71: 9 of 9 at both grades, 10 and 11 nets rerouted,
       no cell added, moved or resized), its setup and fast hold at both grades and ``make check-clocks``
       on its database (run 71: window 0.256 ns, as the base's)
   * - DR-36
     - At the slow corner a drive-1 spare slows by about 4.3 ns/pF and 200 um of wire adds 0.12 to 0.15 ns,
       so a one-gate change on a 200 um grid costs 0.3 to 0.45 ns against release 5.0's +0.113 ns.
     - medium
     - Spares in drive 2 where the kit has one and a ``buf_4`` a module; modules placed by a cover of the
       logic flip-flops at 150 um (120 um in the sequencer, stream input, status, read port, packer and BIST
       bus), set from the measured delay of a spare gate into its net.
     - the delay of a spare ``nand2_2`` into a routed net of 77 to 323 um on run 67's extracted base
       (0.095 to 0.218 ns); ``make check-spares`` (distance by region, worst and 95th percentile; run 70
       within 135.7 um and 112.7 um in the control units); the exercise's timing at both grades (run 71)
   * - DR-37
     - A rerouted long net ending on a small spare input can break the antenna ratio of 200, and a
       metal-only change cannot add the diode that the usual repair inserts.
     - medium
     - Two antenna diodes in every module, which a change takes by metal alone.
     - the sign-off's ``antenna`` on the exercise (runs 68 and 71: pass) and ``make antenna-strict`` on its
       GDS (run 71: 0 markers in 31 rules)
   * - DR-38
     - Balancing only the spare gate's clock pin puts its flip-flops one gate delay late, outside the
       0.30 ns window, and a tied reset or scan enable leaves a used flip-flop without a branch of its tree.
     - medium
     - The spare flip-flops' clock pins are sinks of the register tree behind their gate, their reset is
       on the functional reset tree and their scan enables and the gate's test enable are on ``scan_en`` in
       the base; each module has a delay cell for hold on a change.
     - ``make check-clocks`` counting the 196 spare flip-flops with their gates opened (run 70: window
       0.256 ns); the exercise's copy of the packer's ``singular`` with fast hold met without a delay cell
       (run 71: +1.054 ns at its data input, +0.480 ns at its scan input) and stitched into chain 5
   * - DR-39
     - The singular flag's data in the base is ``pzero`` alone, so its slack says nothing of a patch that
       also reads the exponent adder at the foot of channel N, about 2.3 mm by way of the corridor from the
       flag in channel S, and setup at 7.692 ns could fall below +0.05 ns.
     - high
     - The patch's budget is the base's slack at the exponent register's data, measured in the flow and at
       sign-off at both grades before the change list was written (slow corner at 7.692 ns: +0.66 to
       +2.72 ns in the flow, +0.70 to +2.78 ns at sign-off), less the added gates and long nets. The term is
       built from the clamp's own saturation selects with one gate after the adder, and the flag's long net
       is driven by two spare ``buf_4`` in place of the base's ``inv_2`` repeaters, so the combinational
       patch was kept and no spare flip-flop is used.
     - The slack table of the changed endpoints before and after the change at both grades
       (``runs/21-revision-6.1.rst``); SIGNOFF PASS for the change's configurations at both grades
   * - DR-40
     - Changing the packer in ``rtl/`` moves the layout off release 6.0's digest, so the change list's base
       names resolve to nothing or to other nets and the release judges an all-layer layout.
     - high
     - The RTL, flow, model and bench stay as at release 6.0. The change of the packer, the model and the
       bench is carried as patches in ``eco/`` that make applies to a copy, the base is rebuilt from commit
       25ae91f in a worktree, and its two digests are checked before the change list is read.
     - ``make base`` (digests of ``9_eco.odb`` and ``final.def``) and ``make change-patches-bad`` (a stale
       patch stops the copy); a clean ``make signoff`` at release 6.1 that signs off the base and the change
   * - DR-41
     - One packet has one bias, and the inputs' exponents span too little for a tone below -128 and a tone
       above 127 in one packet, so a case with both directions would be dropped or weakened.
     - medium
     - The patched bench's ``test=range`` runs five back-to-back packets with biases 127 and -128 in turn,
       each with tones of ``Eo + bias`` at 127, 128, -128 or -129 beside tones in range, a zero product
       under each bias, and a first tone after each change of bias whose range flips; it fails if any of
       these is not reached.
     - ``test=range`` at both grades' periods on the patched RTL (passes) and on the base's RTL (fails on
       exactly the tones out of range); the clamp fault caught at each grade
   * - DR-42
     - After revision 7 the lock holds release 6.1's patched bench, so a clone of release 6.1 or 6.0 with
       that lock beside it fails the sign-off's ``lock`` check in every configuration whose bench is
       release 6.0's.
     - medium
     - A lock holds the current revision's bench and limits. An older release is rebuilt from its commit
       in a checkout with no later lock beside it, where ``lock`` reads not applicable, as it already does
       for release 6.0's base in the worktree that release 6.1's ``make signoff`` makes.
     - The README's steps for rebuilding releases 6.1 and 6.0
   * - DR-43
     - The clamp fault in the idle configurations is not caught, since their design bench is the read-port
       bench, whose biases keep every tone in range; and with release 6.1's configurations gone,
       ``test=range`` would run in no design bench, since the patches leave the design files alone.
     - medium
     - The clamp fault, rewritten on the source packer, stands in ``minv`` and ``minv130`` only, and
       ``design.json`` and ``design130.json`` run ``test=range``.
     - Faults of ``minv`` (14 of 14) and ``minv130`` (2 of 2) and the bench check's 14 runs at both grades
       (run 83, and CI)
   * - DR-44
     - A one-gate metal-only change on the sequencer's path costs 0.25 to 0.3 ns at the slow corner plus
       the stage's 0.06 ns, so a target of +0.15 ns at 7.692 ns would still leave such a change 0.2 to
       0.26 ns below the +0.05 ns floor.
     - medium
     - The grade's target is +0.10 ns for its worst path wherever it falls, and no room for changes is
       promised. The sequencer's path is cut in the RTL (slot registers, proved against the select they
       replace), the repairs work to +0.15 ns, and the integration notes give each unit's worst slack at
       both grades.
     - Setup at 7.692 ns in the sign-off of ``minv130`` and the table of worst slack by unit
       (``make unit-slack``), run 83; ``make formal``
   * - DR-45
     - A spare flip-flop whose D or gate enable is faulty passes the scan test when both are tied and
       ``scan_en`` is low in capture, since only its scan path is flushed, and a later change that uses it
       then fails on the chip.
     - medium
     - Each spare flip-flop stands on its region's chain with D on its own ``Q_N`` and its gate's enable on
       ``test_mode``, so every capture toggles it; a metal-only use moves D, its loads and the gate's
       enable, and keeps the chain.
     - ``make check-spares`` (D on ``Q_N``, enable on ``test_mode``, each spare on a chain beside a logic
       flop within 150 um) and its bad case, the chain-order check, ``make check-scan`` on the routed
       netlist, the ``shift`` mode's timing, and the refused change list ``moves_scd``

Surviving mutants
-----------------

On revision 5's RTL the sign-off's mutants check leaves the same five survivors as on release 4.0's: 27 of
30 and 18 of 20 caught, against a target of 28 and 20. None of the five changes a port in any
cycle, so no test at the ports can catch it, and each stays listed.
On revision 6.1's patched RTL with the patched bench the check leaves the same five (27 of 30 and 18 of
20, run 77, both grades); the one mutant drawn in the packer's changed lines, ``zero_tone`` inverted, is
caught by ``test=range``.
On revision 7's RTL the draw moved with the sequencer's new lines, and the check catches 27 of 30 and 17 of
20 at both grades (run 83), one control mutant short of the plan's 18, a miss that stays listed. The six
survivors are the five below, the lanes' and the reciprocal's now numbered 96 and 105, and mutant 110,
which drives the reciprocal's ``~rst_n`` term high from its other side and so has mutant 105's effect, the
result gate open in every cycle. No survivor lies in the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port shows it
   * - 18
     - the store chain of ``T00r`` (``u_store.g_value[1]``) steps with ``tone_cycle[21]`` inverted
     - The chain steps in every cycle but the right one, so its later positions hold other values. Only
       position 0 is read for that tone, through cycle 40 of its life, and it holds the tone's value until
       the next tone writes it in that tone's cycle 19, cycle 41 of the first.
   * - 20
     - input bank 2's ``A_BIST_REN`` stuck at 1
     - A BIST write sampled at edge e reaches the macro in cycle e + 1 and, with the read enable high,
       writes through to the macro's read data at edge e + 2. A read sampled at edge r has its data captured
       at edge r + 3; a write sampled at r + 1 changes the read data at that same edge, after the capture,
       and every later capture follows a read of its own, which reloads the read data at its edge r + 2.
       With ``bist_en`` low the macro ignores its BIST pins.
   * - 21
     - ``status_singular``'s flag loads on the second word's write instead of the first
     - The words are written at the edges ending cycles 72 and 73. The packer's ``singular`` is loaded once
       an interval and holds across both, so the flag takes the same value, and ``status_singular`` reads it
       at the done edge, after both. A reset or BIST entry between the two words clears the packer, the
       flag and the done pipeline at one edge.
   * - 97 (96 from revision 7)
     - the lanes' gate loses its reset term
     - The term opens the gate in reset so that the layout's flop copies load their original's value; the
       RTL has no copies, and no lane register is read after a reset before the tone's first load at the end
       of its cycle 2 (``make check-gates``).
   * - 106 (105 and 110 from revision 7)
     - the reciprocal's result gate is open in every cycle
     - The normalizer's result registers then load in every cycle from its stage-1 registers, which hold
       the tone's values from the result's load until after the results' last read.
