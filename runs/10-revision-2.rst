Revision 2: area recovery through placement
===========================================

Release 1.0 placed 64,175 cells, about twice the planned 33,000. Revision 2 removes the renormalizers'
excess without changing any result, port, memory, clock, mode or name, and takes the revision through its
RTL freeze and a placed trial on its own outline. Main carries it from commit 0e18ab6 on. Figures from the
sign-off command are not part of this record: the revision has not been through routing or sign-off.

Model check (run 13)
--------------------

``model/test_rounding.py`` compares the model's two-step rounding (lane normalization to 18 significant
bits with round and sticky bits, then the residual shift ``d = (E - R) - max(bl - 17, 0)``) with the one-step
rounding. It is exhaustive at a lane width of 4 bits with outputs of 4, 3 and 2 bits, runs full-width groups
drawn by bit length at lane widths 18 and 19 against outputs of 18 and 15 bits, and compares both paths on
every vector tone (743). It counts every hard case and fails if one is not reached. At full width, lane 18
and output 18, one run reached::

    exact left shifts 3,964   d = 0 13,949   ties at the residual 974   round bit decides 1,035
    sticky bit decides 3,392   saturating round-ups 274   zero groups 32   mixed groups 49,551

No group differs. A copy without the lane's sticky bit differs in 6,154 full-width groups and 680 tones, and
a copy that shifts by the difference of bit lengths in 5,910 groups and 716 tones, so both fail the test.
The file runs in about 11 s. Sum lengths are drawn from 0 to 39 bits, the most that a 40-bit signed sum
has, and the small-width triples use three exponent patterns, not every combination.

The edge vectors gained 25 tones with the model's results (the first 118 are unchanged), found by hand and
by a search over the model, so that every rounding case that can occur is reached at the ports, 16 of them
for the first time: ties at the residual that the lane's round bit alone breaks, ties inside the lane,
short members tied in K1, exact left shifts in KN and saturating round-ups in K1 and KN among them.
``model/test_edge_cases.py`` fails if the edge tones stop reaching a case. The packer never rounds a result
of 16 to 18 bits to anything but zero, because such a result is a numerator of one times ``rs`` and lies at
least 18 bits below the largest.

Choice of the rounding hardware (run 14)
----------------------------------------

Release 1.0 already captured each member as a 19-bit window aligned to its leading bit, with a sticky bit,
which is the plan's lane normalization and narrowed capture, and synthesis merged the aligners of members
taken from one lane. What cost the cells was each member's own residual shift, round and saturation, 11
bits of captured top exponent and the stage's registers. The shared units remove that. Flat synthesis at
six multipliers, every option bit-exact on all bench runs:

.. list-table::
   :header-rows: 1

   * - rounding hardware
     - cells
     - registers
     - LATENCY
     - store (bits)
     - arithmetic stages, slow corner
   * - per member, at ``c + 1`` (release 1.0)
     - 51,363
     - 7,043
     - 71
     - 1,275
     - 5.56 to 7.08 ns (run 11, routed)
   * - shared units 3, 2, 3, 3, 4 (K1, K2, K3, KN, KO)
     - 40,542
     - 6,444
     - 69
     - 1,256
     -
   * - shared units 2, 1, 2, 2, 2
     - 38,719
     - 6,443
     - 73
     - 1,256
     -
   * - shared units 1, 1, 2, 2, 2
     - 38,342
     - 6,381
     - 73
     - 1,184
     -
   * - shared units 1, 1, 1, 2, 2 (chosen)
     - 37,930
     - 6,408
     - 73
     - 1,220
     - 5.43 to 6.89 ns (run 16, clock-tree database)

One unit each in all groups with two in the packer has no schedule. Two units in K1, one in K3 and one in
KN give a latency of 80. The chosen set is the smallest that schedules at 73 cycles. Each unit selects its
member by phase, forms the distance below the group's top bit, shifts, rounds and saturates in one stage,
and the members' mantissa registers load in their phase.

Synthesis by unit (``make synth-units``, units kept as modules) before and after. Kept borders build an
aligner in every member of release 1.0 (71,145 cells against 51,363 flat), so the renormalizer and packer
figures of release 1.0 are also given with borders dissolved (``UNIT_BORDERS=across``, within 1% of flat),
where the operand muxes fall into the lanes::

                           six multipliers                       eight multipliers
                           release 1.0          revision 2       release 1.0          revision 2
                           kept     across      kept   across    kept     across      kept   across
    lanes                   6,310    8,296      7,933   8,550     7,751   10,664     10,240  10,065
    group renormalizers    33,904   19,675      8,514   9,133    33,598   19,520      8,784   9,295
    packer                 12,078    6,527      3,415   3,386    11,854    6,560      3,460   3,587
    Booth multipliers       7,285    7,568      7,312   7,544     9,664   10,059      9,696  10,099
    operand muxes           3,469      237      3,379     230     3,838      257      3,831     256
    input normalizer        2,108    2,230      2,229   2,211     2,126    2,286      2,251   2,246
    reciprocal              1,251    1,362      1,306   1,386     1,247    1,367      1,241   1,300
    store                     362      362        297     297       557      557        442     442
    standard cells         71,137   51,941     38,545  38,443    75,151   57,279     44,117  44,078
    flat synthesis         51,363               37,930           56,734               43,651

The lanes grow by their aligners (one a lane now). The store is smaller, as the schedule at six needs 1,220
bits, not 1,275.

Sizing trials (runs 15 and 16)
------------------------------

Each trial ran the flow to the placed database on an outline at 53% of its own scan netlist
(``FLOW_OUTLINE_TRIAL=1``), with the flow of release 1.0. Placed cells by class
(``scripts/placed_classes.py``)::

                         eight (run 15)   six (run 16)
    logic                    40,477          35,462
    repair buffers            9,581           8,816
    clock tree                    0               0
    hold cells                   57              61
    antenna diodes                0               0
    tie cells                   670             670
    clones                      497             427
    placed cells             51,282          45,436
    die (um)          2,392.80 x 1,595.16   2,341.92 x 1,561.14
    interval                 16 cycles       22 cycles
    114-tone packet    1,824 cycles, 15.2 us   2,508 cycles, 20.9 us
    LATENCY                  76              73

Six multipliers lie nearest 33,000, and six is the lowest count that the limits allow, so no other count can
lie nearer; six is kept. The placed design is still about 12,000 cells over 33,000, so the specification's
planned size is corrected again (section Size).

The class out of proportion is the repair buffers: 8,816 at six multipliers, a fifth of the placed cells,
where the synthesized netlist had 1,622 buffers. Traced to their root drivers on release 1.0's placement,
1,315 sit on the ``scan_en`` port net and 1,194 on the nets of the tie-high cells that hold the ~6,700
unreset flops' ``RESET_B`` high (the netlist has one tie cell of each kind); about 1,100 more carry the BIST
registers to four macros each. The rest is ordinary repair. The clock tree then adds 2,798 cells and hold
repair 980 at the clock tree and 1,417 after global route (1,113 of release 1.0's hold chains end on scan
data pins, hops between flops on different leaves). Run 17 below recovers part of them at their cause.

Placed trial on the frozen outline (run 16)
-------------------------------------------

The outline of run 16 is revision 2's frozen outline (commit 2d75039): die 2,341.92 x 1,561.14 um, keep-out
702.72 x 548.10 um from x = 1,639.20 um, channel N 526.52 um, channel S 294.84 um, corridor 237.95 um, 52.8% of
the core less the keep-out at the floorplan. The frozen floorplan's DEF is identical to the trial's. The
input pair ends at x = 1,599.46 um, 39.7 um short of the keep-out, so the corridor also continues north.

.. list-table:: Slow corner, scan, clock gates, 5% derates, 0.25 ns uncertainty
   :header-rows: 1

   * - stage
     - cells
     - worst setup (ns)
     - worst hold (ns)
   * - placement and clone step
     - 45,436
     - +0.35 (clk), -0.32 (reset recovery, ideal clocks)
     - -0.69 (ideal clocks)
   * - clock tree and hold repair
     - 49,293
     - +0.64
     - +0.10
   * - global route and repair
     - 50,310
     - +0.36
     - +0.03

The stage script on the clock-tree database with placement parasitics (``make check-stages``) gives every
arithmetic stage from 5.43 ns (Newton glue) to 6.89 ns (lane 2 stage 2): the units' rounding stages 6.50 to
6.79 ns, stage 1 of the groups 5.67 to 6.88 ns, the captures 6.12 to 6.46 ns. No stage lies over 7 ns. The
clone step leaves no datapath flop with more than 24 loads (``make check-fanout``), the equivalence check
proves the placed netlist equal to the RTL, and ``signoff run --early`` passes on the placed DEF.

The global route after the clock tree has no gcell edge over its raw capacity: 285 edges exceed the
adjusted capacity by 302 tracks (release 1.0: 1,932 by 2,186), and 55 antenna diodes were inserted. The
congestion map of the placement (``doc/images/minv_rev2_congestion.png``) has its worst spot, 12 tracks over
the adjusted capacity, at input bank 3's east end, where channel N's traffic meets the corridor and the band
above the keep-out. The band and the corridor carry no overflow. The placed picture is
``doc/images/minv_rev2_placed.png``. Both were drawn by ``scripts/layout_picture.py`` (``make pictures``) from
run 16's placement.

Recovery at the cause, tried (run 17, not adopted)
--------------------------------------------------

On run 16's netlist and outline the flow was changed at the causes found above, and run through the ECO:
tie loads got their own tie cells by place, at most 8 loads each within 100 um (the kit's fanout limit,
which sign-off holds on every net, clocks included); ``scan_en`` got a tree planned by place at fanout 8
and kept from the repairs; and the chains were stitched again in the built clock tree's order, so that a hop
stays on one leaf net. Placed cells, before and after::

                           placement   clock tree   after the ECO
    release 1.0 flow          45,436       49,293          51,888
    changed flow              44,958       48,247          49,645

The 1,245 repair cells on ``scan_en`` became a 999-buffer tree (a fanout of 8 needs about 1,000), the 1,168
on the tie nets went to none for 877 more tie cells, and the hold cells on scan data pins fell from 1,341
to 12 after the ECO. ``signoff run --only slack,electrical`` passed on that layout (setup +0.317 ns, hold
+0.112 ns). Two things keep it out of this revision. The run above timed ``scan_en`` over four periods
(a multicycle path from the port, which changes only with the 40 ns shift clock and is constant in every
sign-off mode) and that exception has no proof or bench assertion yet; timed over one period, the same
flow reached global route at -0.32 ns (lane bit-length copies, and ``scan_en`` into a clock gate's test
enable). And the equivalence pairing of flop copies must accept a copy that takes the same constant from
another tie cell; a tie-aware pairing proved the placed netlist equivalent, but is not in this revision
either. About 1,400 repair cells on the BIST bus come from distance (one register drives the same pin of
four macros about 800 um apart) and about 480 on the operand selects from the fanout limit.

Open
----

* The placed size: about 45,000 cells at placement and 50,000 after global route, against the plan's
  33,000. Repair buffers are a fifth of it; run 17's recovery waits on the two items above.
* Detailed routing, the ECO and sign-off of revision 2 follow in the closure job.
