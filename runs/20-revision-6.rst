Revision 6: spare modules and the metal-only stage
==================================================

Revision 6 adds spare modules to the base layers and a stage that changes the function on the metal and
via layers alone. The RTL, pins, schedule, outline and keep-out are release 5.0's. Runs 64 to 70 are
layouts of the flow with spares, each built with 8 threads from release 5.0's synthesized netlist (38,575
cells) in a build folder of its own; run 70 is the base that the sign-off passes at both grades, and runs
68 and 71 exercise the metal-only stage.

Spare modules
-------------

A module holds 23 cells in three rows (34 x 11.3 um): two ``sg13g2_sdfrbp_1`` behind one
``sg13g2_slgcp_1``, two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, one each of ``mux2_2``,
``a21oi_2``, ``and2_2``, ``xor2_1``, ``o21ai_1``, ``buf_4`` and ``dlygate4sd2_1``, two
``antennanp`` and five tie-low cells of at most eight pins. The gate's clock pin is a sink of the
register tree, its test enable and the flip-flops' scan enables are on ``scan_en``, and the flip-flops'
resets are on the functional reset tree; every other input is tied and every output is open.

Modules are placed by a greedy cover of the logic flip-flops, so that each flop is within 150 um
(Manhattan, to the module's centre) of a module, and within 120 um in the sequencer, stream input, status,
read port, packer and BIST bus, with 15 um kept for later moves. They go in after the first global
placement, fixed in legal row places, ahead of the tie splitting and the scan enable tree
(``flow/spares.tcl``, ``flow/place.tcl``).

.. list-table:: Trial layouts
   :header-rows: 1
   :widths: 6 40 10 44

   * - run
     - change
     - modules
     - result
   * - 64
     - modules planned from the first placement
     - 89
     - register window 0.416 ns (``make check-clocks``, spares counted); 283 flops out of reach
   * - 65
     - a clock gate whose registers span the output macro row gets a copy in channel S
     - 89
     - window 0.229 ns; output banks' clocks 0.565 to 0.571 ns early, under 0.6; nine sign-off checks pass
   * - 66
     - a repeater on the output banks' clock branch at the corridor
     - 89
     - banks 0.657 to 0.880 ns early; flow's setup -0.040 ns at 7.692 ns
   * - 67
     - modules moved to a plan from the timing-driven placement's flops
     - 90
     - window 0.222 ns; 15 flops out of reach; sign-off ``minv130``: 29 passed, electrical and record failed
   * - 69
     - modules added after cloning where a copy is out of reach
     - 101
     - window 0.331 ns (fails); 9 flops out of reach; setup +0.076 ns, hold +0.135 ns at 130 MHz
   * - 70
     - corridor flops kept in the plan; gate copies by region (across the output row or over 800 um)
     - 98
     - window 0.256 ns; every flop within reach; SIGNOFF PASS at both grades on both workloads

*Run 64.* The planned reach held on the first placement, but the timing-driven placement then moved flops
by up to 400 um, and 283 of 6,680 were out of reach on the routed layout (east region x above 1,800 um,
channel S's west end). The register window was 0.416 ns after the ECO's evening (0.493 ns before). The
spare flip-flops arrived at 1.797 to 2.057 ns, inside the registers' spread; the late end was eight
``mant_q[7]`` registers of the packer's renormalizer members at 2.13 to 2.21 ns. Their gates stood in
channel S and the registers in channel N, so the tree reached them over about 700 um of trunk through the
corridor, a branch that no buffer size could bring in.

*Run 65.* The clone step now gives such a gate a copy beside its registers on the other side of the
output macro row (12 gates on this netlist). The window fell to 0.229 ns, but the register tree's mean
arrival came 0.12 ns earlier, and output banks 0 and 2, at the end of some 2,400 um of SRAM trunk, were
only 0.565 to 0.571 ns early, under the plan's 0.6 ns.

*Run 66.* A ``buf_16`` at the corridor's mouth now drives the output banks' leaves, which split that
trunk: the eight SRAM clocks were 0.657 to 0.880 ns early.

*Run 67.* The modules now move once, after the timing-driven placement, to a plan made from the flops'
new places, and the legalization makes room for them. 15 flops stayed out of reach: copies from the clone
step, which stand at their loads and are made after the plan, and read port address registers by the
east edge (120.9 to 137.3 um against 120).

*Run 69.* The clone step adds a module wherever a copy is out of reach (11 modules). Nine flops are
still out of reach: six read port address registers, one read data register and two BIST source copies,
120.4 to 137.8 um against 120 um. The register window is 0.331 ns: six copies of lane 3's ``length``
registers arrive at 2.11 to 2.15 ns, the rest within 1.82 to 2.03 ns. Which branch comes out late moves
from one layout to the next, as it did in revision 5, and the ECO's evening cannot speed a branch whose
delay is its trunk wire. Both stay open for the next run.

*Run 70.* The plan moved flops standing in the corridor out of it, as it moves flops that the first
placement leaves over a macro, so they looked covered; only placement blockages move a flop now. A clock
gate's registers in another region than the gate (channel N, channel S, east region) get a copy among them
when they lie across the output macro row or farther than 800 um from the gate, and a gate with none of
its registers in its own region moves to its largest group instead: 16 copies on this netlist (a 500 um
bound gave 58). Modules: 89 from the second plan and 9 after cloning, 98 in all (2,254 cells, 35,740 um2
of cells). Two flops stand outside the four region boxes, and the check counts them as "elsewhere". Placed cells: 48,009 at placement, 51,343 after the ECO (release 5.0: 45,759 and 49,295).

Distance by region on run 70 (``make check-spares``, every check passed):

::

    group                 flops    worst      p95  bound
    west input edge          26    125.2    123.2    150
    channel N              2368    134.8    121.7    150
    channel S               474    134.1    122.6    150
    east region            2126    135.7    121.6    150
    elsewhere                 2    117.8    117.8    150
    u_sequencer             124    101.2     90.7    120
    u_stream_in             204     96.2     89.8    120
    u_status                  6     79.9     79.9    120
    u_read_port             178    102.7     92.6    120
    u_datapath.u_packer     688    104.8     92.0    120
    u_bist                  486    112.7     95.9    120
    all checks passed

How the sign-off and the project's checks treat the spares
----------------------------------------------------------

``signoff run signoff/minv130.toml --only equiv,rtl,structure,gatesim,constrained,electrical,clocks,crossings,slack``
on run 65's layout passed every check in 4 min 5 s. No check flags a spare:

- ``structure`` (6 of 6), ``equiv`` (6 of 6) and ``rtl`` (6 of 6) pass with no entry. The spare
  flip-flops drive nothing, and the spare gates and logic have constant inputs and open outputs.
- ``gatesim`` passes 20 of 20, ``crossings`` 8 of 8 and ``clocks`` 15 of 15.
- ``electrical`` passes 28 of 28: every spare tie net has at most eight pins.
- ``constrained`` passes 26 of 26 with a note: "178 register inputs are timed in no mode, by exceptions or
  case analysis: spare_m00_flop0/RESET_B, ..." (196 on run 70). The spare gates are tied shut, so in func
  and bist their flip-flops have no clock, and their other inputs are constants.
- ``slack`` passes 60 of 60, +0.058 ns setup at 7.692 ns and +0.140 ns hold.

The project's clock and stage checks read the extracted wires and failed on the spares' open outputs,
which have no net and so no wires. They now pass over a driver without a net and still fail on any other
unannotated driver. ``make check-clocks`` failed next with "no rising clock arrival at
spare_m00_flop0/CLK", since the tied gate stops the clock; it now opens each spare gate by case
analysis on its test enable, as a change that uses the gate would clock its flip-flops, and counts the
178 spare flip-flops in the window. ``make check-fanout`` passes on run 69 (24 loads). ``make
check-stages`` passes on run 69 (lane pairs at 7.692 ns 12.44 to 13.09 ns, against 13.6). The equivalence step
(``make equivalence``) on run 67's placed netlist was EQUIVALENT in 55 s; it leaves the 180 spare
flip-flops out as cells that only load a net, and its copy pairing now names a gated clock by the gate's
inputs, so copies behind a split gate pair with their originals.

Sign-off of run 67 at 130 MHz
-----------------------------

``signoff run signoff/minv130.toml -D build=...`` on run 67's layout gave 29 passed, with electrical and
record failed:

::

    FAIL  electrical   19 of 28 items passed, 192 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_input_banks.u_in_bank3.u_macro/A_DOUT[55] 118.6 fF (at most 64)
    PASS  ir           2 of 2 items passed, 473 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  lvs          11 of 11 items passed, 794 s
    FAIL  record       19 of 23 items passed, 0 s
    figures: ... cell_area_um2=8.8196e+05 wire_length_um=5.1143e+06 power_mw=45.317 period_ns=7.692
      setup_slack_ns=0.14536 hold_slack_ns=0.13886 ...

The record failure is expected on a new layout (cell area +4.4%, wire length +2.9%, power 45.32 mW
against 44.23 mW at 130 MHz). The capacitance miss is one SRAM output whose net the flow's repairs left
long; on run 69 ``--only electrical,slack,antenna`` passed 28 of 28, 60 of 60 and 1 of 1 (setup
+0.076 ns, hold +0.135 ns). Static drop on run 67 at 130 MHz: VDD 0.075% (0.905 mV), VSS 0.112% (1.35 mV
at 1,416 x 737 um, the stub rails east of output bank 1 described below).

Sign-off of run 70
------------------

Whole runs of the sign-off command on run 70's layout, one at a time, each with ``--record``, which wrote
``runs/signoff.csv``:

::

    SIGNOFF PASS minv130: 30 passed; not applicable: frozen, rebuilt, levels, record     (10 min 53 s)
    SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS minv-idle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS minv130-idle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Run 70 against release 5.0 (run 54)
   :header-rows: 1

   * - figure
     - release 5.0
     - run 70
   * - setup at 7.692 ns / 8.333 ns
     - +0.113 / +0.754 ns
     - +0.056 / +0.697 ns
   * - hold, fast corner
     - +0.134 ns
     - +0.108 ns
   * - sustained power at 120 / 130 MHz
     - 40.83 / 44.23 mW
     - 41.94 / 45.44 mW
   * - idle power at 120 / 130 MHz
     - 7.77 / 8.41 mW
     - 8.55 / 9.26 mW
   * - static drop at 120 / 130 MHz (worst rail)
     - 0.091% / 0.098%
     - 0.084% / 0.092% (VSS, 1.01 / 1.10 mV at 1,413 x 737 um)
   * - register window, SRAM clocks early by
     - 0.228 ns, 0.686 to 0.852 ns
     - 0.256 ns with the 196 spare flip-flops counted, 0.669 to 0.849 ns (``make check-clocks``)
   * - lane pairs at 7.692 ns, stages
     - 12.21 to 12.79 ns, 5.57 to 6.50 ns
     - 12.01 to 12.43 ns, every stage at least 4.17 ns
   * - cell area (sign-off), wire length
     - 845,109 um2, 4.97 m
     - 883,490 um2, 4.97 m
   * - coverage, mutants
     - 100% / 98.8%, 27 of 30 and 18 of 20
     - the same
   * - DRC (main rules), LVS, antenna, faults
     - pass, 13 of 13 and 1 of 1
     - the same

The worst setup path at 7.692 ns is now in the sequencer (``half_pointer`` to ``stage_last_tone[2]``,
+0.056 ns), a control unit where modules stand within 120 um; the worst hold path is unchanged in kind
(``bist_din[29]`` to ``u_bist.din_q[29]``, +0.108 ns). Both targets hold: setup at least +0.05 ns at
7.692 ns, hold above 0 at the fast corner, power at most 42.5 and 46 mW sustained and 10 mW idle.

.. list-table:: Worst setup path at the slow corner and worst hold path at the fast corner, run 70
   :header-rows: 1

   * - mode, grade
     - setup (ns)
     - setup path
     - hold (ns)
     - hold path
   * - ``func`` and ``bist``, 130 MHz
     - +0.056
     - ``u_sequencer.half_pointer`` to ``u_sequencer.stage_last_tone[2]``
     - +0.108
     - ``bist_din[29]`` to ``u_bist.din_q[29]``
   * - ``func`` and ``bist``, 120 MHz
     - +0.697
     - the same
     - +0.108
     - the same
   * - ``shift`` (40 ns, both)
     - +29.219
     - ``scan_en`` to ``u_read_port.error`` (scan enable)
     - +0.108
     - the same

Power by class (``make power-classes`` on the sustained runs, typical corner):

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
     - 6.523
     - 7.068
   * - clock gates (with 16 copies)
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
     - 9.144
     - 9.907
   * - spares (98 gates' clock pins; the rest draws leakage only)
     - 2,254
     - 0.175
     - 0.189
   * - total
     - 153,936 with fillers
     - 41.938
     - 45.437

Against run 54 at 120 MHz the total rises by 1.11 mW: the clock tree by 0.63 mW (1,801 to 1,835 cells;
its leaves now also reach the 98 spare gates and the 16 gate copies), other logic by 0.20 mW, the spares'
own row by 0.18 mW (the clock pins of their shut gates), and flops, gates and repair buffers by 0.04 mW
each.

Power by class on the idle workload (the read-port bench's idle run, clock running, no traffic):

.. list-table::
   :header-rows: 1

   * - class
     - 120 MHz (mW)
     - 130 MHz (mW)
   * - SRAMs
     - 0.532
     - 0.576
   * - flops
     - 3.018
     - 3.269
   * - clock tree
     - 3.882
     - 4.206
   * - clock gates
     - 0.395
     - 0.427
   * - hold cells, repair buffers, other logic
     - 0.547
     - 0.593
   * - spares
     - 0.175
     - 0.189
   * - total
     - 8.550
     - 9.261

At idle the spares' 0.18 mW is 2% of the total; their gates are shut in both workloads, so their row is the
same. Idle rises by 0.78 mW at 120 MHz against release 5.0 (7.77 mW), within the 10 mW target at both clocks.

Delay of a spare gate into a change's net
-----------------------------------------

On run 67's routed base, a spare ``nand2_2`` of one module (both inputs on the module's flip-flop
output) drove an added net to the inverter of another module at each distance; the nets were routed and
extracted, and the slow corner was timed with the capacitance scaled as the flow scales it. One pair a
length:

.. list-table::
   :header-rows: 1

   * - modules apart (um)
     - routed (um)
     - gate (ns)
     - wire (ns)
     - gate and wire (ns)
   * - 57
     - 77
     - 0.093
     - 0.002
     - 0.095
   * - 98
     - 139
     - 0.148
     - 0.006
     - 0.154
   * - 151
     - 170
     - 0.120
     - 0.005
     - 0.125
   * - 197
     - 232
     - 0.162
     - 0.009
     - 0.171
   * - 303
     - 323
     - 0.205
     - 0.013
     - 0.218

A one-gate change within the 150 um reach takes a net in, the gate and a net out, about 0.25 to 0.3 ns
at the slow corner, and within 120 um about 0.25 ns. The gate's own delay follows its input slew too,
which is why 151 um came out below 98 um; the table gives one sample a length.

Flow timing against sign-off
----------------------------

On release 5.0's database the flow read -0.008 ns on one lane 5 path in bist at 7.692 ns where sign-off
read +0.160 ns. Both timers were run on that database with each extraction and with the flow's timer's
term for inputs that switch together on and off, and the 0.169 ns splits in two causes:

- extraction, 0.095 ns: the flow's extraction reads short nets 4 to 11% heavier than sign-off's (median
  of nets under 20 fF), and long nets over 100 fF the same or slightly lighter. The rules file, via
  resistances and corner scaling are the same. The path has 21 short nets.
- 0.072 ns from the flow's timer adding a delay for inputs that switch together (``_62191_``, an
  ``a22oi_1``: 0.8355 ns against 0.7723 ns after the derate). It appears in bist only on this database
  and only lowers slack (``tools/README.rst``).

Constraints, derates, uncertainty, clock reconvergence pessimism (0.028 against 0.029 ns), Liberty files
and the layout were the same. Over every endpoint, sign-off less flow slack was:

.. list-table::
   :header-rows: 1

   * - check
     - endpoints
     - mean (ns)
     - least (ns)
     - most (ns)
   * - setup, slow, func, 7.692 and 8.333 ns
     - 15,925
     - +0.021
     - -0.044
     - +0.134
   * - setup, slow, bist
     - 15,925
     - +0.021
     - -0.044
     - +0.169
   * - hold, fast, func
     - 15,922
     - -0.001
     - -0.020
     - +0.056
   * - hold, fast, bist
     - 15,922
     - +0.001
     - -0.020
     - +0.074

The flow reads more slack than sign-off only on long nets, by at most 0.044 ns for setup and 0.020 ns for
hold. A metal-only change adds long nets, so its stage keeps 0.06 ns of setup slack at both grades and
0.03 ns of hold slack at the fast corner in its own timing: the worst measured case and 0.01 ns for up to
two new long nets.

Metal-only stage and its exercise (runs 68 and 71)
--------------------------------------------------

``make eco-metal`` ran ``eco/exercise.changes`` on run 65's base. The list made the packer's ``singular``
flag (functional reset, behind the stage 2 gate, five loads) a copy on ``spare_m10_flop0``: the spare gate
took the original gate's enable and the flip-flop its data net, and the copy took two of the four logic
loads beside it. It joined chain 7 behind its original, which makes that chain 836 flops against 835. A net
with 2.3 ns to spare at 130 MHz (``_20898_``) went through ``spare_m74_inv0`` and ``inv1`` to its two
loads. The antenna check asked for no diode. The stage held 50,727 nets, 2,049 of them clock nets, and
rerouted 10:

::

    eco: nets_rerouted 10
    eco: 155458 cells and the wiring of 50729 nets as in 9_eco

``signoff run signoff/minv130_eco.toml --only frozen`` and the same with ``minv_eco.toml`` both passed 9 of
9 (cells added, removed, resized and moved 0, nets rerouted 10). ``--only slack,electrical`` at 130 MHz
passed 60 of 60 and 28 of 28 (+0.058 ns setup, +0.140 ns hold), and ``--only antenna`` passed. Fast
hold at the copy's data input was +0.924 ns and at its scan input +0.189 ns, with no delay cell. Not run
on that exercise: a whole sign-off, ``make check-clocks`` and ``make antenna-strict``. The four bad lists
of ``make eco-metal-bad`` are each refused before anything is routed.

*Run 71* redid the list on run 70's base, the release's. The copy of ``singular`` is on
``spare_m14_flop0`` behind ``spare_m14_gate``, which takes the enable of the stage 2 gate's channel S copy
(``net13753``); it takes the original's two far loads, all four within 28 um of module m14. The copy could
not join the chain behind its original: both chains that cover channel S already hold 836 flops, and the
stage refuses the list that would make one 837 ("the chains would be 837 836 835 835 835 835 835 835 flops
long, not balanced within one"). A stitch into the nearest 835-flop chain (chain 3) routed round the macros'
east ends over 2.4 mm and broke the slew and load limits in the flow's own timing; the list kept joins
chain 5 between two copies of ``u_bist.source``, over about 846 um each way through channel S and the
corridor (that Q net goes from 0.022 to 0.245 pF, against 0.30). The inverter pair is on ``_22276_``
(+2.291 ns at 130 MHz, +2.144 ns after) through ``spare_m42_inv0`` and ``inv1``. No diode and no delay cell
were needed.

::

    eco: 13 pins move, 4 spares used, 3 new nets
    eco: 50433 nets held, 2154 of them clock nets
    eco: nets_rerouted 11: _22276_ eco_rebuffer_inner eco_rebuffer_outer eco_singular_copy net13753 ...
    eco: 153936 cells and the wiring of 50435 nets as in 9_eco

``signoff run signoff/minv130_eco.toml --only frozen,slack,electrical,antenna,clocks,equiv,rtl,structure,gatesim,constrained,crossings``
passed all eleven (frozen 9 of 9 with cells added, removed, resized and moved 0 and nets rerouted 11;
+0.057 ns setup, +0.108 ns hold), and ``minv_eco.toml --only frozen,slack,electrical`` passed all three
(+0.698 ns). ``make check-clocks`` on the exercise's database passed: window 0.256 ns with 6,878 clock pins
(the copy at 1.916 ns, its original at 1.962 ns), SRAM clocks 0.668 to 0.849 ns early. ``make
antenna-strict`` on its GDS: 0 markers in 31 rules (14 min 8 s). Fast hold, from the flow's timer on the
stage's extraction: +1.054 ns at the copy's data input and +0.480 ns at its scan input. Whole sign-offs of
both exercise configurations are in the release record below.

Static drop between release 4.0 and 5.0
---------------------------------------

Release 4.0 was rebuilt from 95ae6eb and ``--only ir`` gave its record's 0.224% (VSS, 2.69 mV); release
5.0's figures are the release run's. The grid, the feed points (the TopMetal1 pins) and the resistances
are the same in both. In both, the worst point lies at the unfed end of a Metal1 rail that starts at a
macro's halo, 61 to 72 um from its first feed on one side only.

.. list-table::
   :header-rows: 1

   * - release
     - rail
     - worst (mV)
     - place (um)
     - what stands there
   * - 4.0
     - VSS
     - 2.692 (0.224%)
     - 1,414.6 x 722.0
     - lane 3's clock gate and its tree's root ``buf_16`` (80.6 uW), east of output bank 1
   * - 5.0
     - VDD
     - 1.087 (0.091%)
     - 1,611.8 x 1,542.2
     - ``clk_macros_trunk`` at the clock pin, east of input bank 1 (also release 4.0's VDD worst)
   * - 5.0
     - VSS
     - 1.047 (0.087%)
     - 1,412.2 x 737.1
     - small cells only on the same stub rows

With that root buffer's power set to zero, release 4.0's VSS drop fell to 1.165 mV. In release 5.0 lane
3's gate and root stand at 1,334 x 922 um and 1,396 x 915 um, 6 um from a VSS feed, and the denser
placement took the stub rows' load from 1.31 to 0.49 mW, so VSS fell and VDD became the worst. Run 67
shows the same stub (VSS 1.35 mV at 1,416 x 737 um). Feeding those rails at the halo's edge would remove
it; it is a change of the grid, which the metal-only flow then freezes.

Release 6.0 (runs 72 and 73)
----------------------------

Run 72 signs off release 6.0, commit 25ae91f, at both speed grades from a fresh clone with an empty build
folder (the build folder a link to an empty folder outside the clone), on 8 threads. ``make signoff``
rebuilt every stage from synthesis to the GDS, ran the sign-off command for the four configurations one at
a time and then the project's own checks and bad cases, in 51 min 13 s:

::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       13 of 13 items passed, 148 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS minv130: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       1 of 1 items passed, 49 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS minv-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS minv130-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS every arithmetic stage reaches 4.17 ns
    PASS registers within 0.30 ns, every sram clock pin early by 0.6 to 1.0 ns
    PASS 8 chains of 836/836/835/835/835/835/835/835 flops shift at 40 ns, listed in netlist order
    PASS LATENCY 73 cycles, at most 80

``make check-spares`` passed ("all checks passed") and every bad case of ``make checks-bad`` failed with
its stated message, ``check-spares-bad`` on its four faults. The base is byte for byte run 70's:

.. list-table:: Base of later metal-only changes
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/layout/9_eco.odb``
     - 0a90927010c933040733fcc7086993732436672e3d8b43f9f8f509f7081e9e3b
   * - ``build/flow/layout/final.def``
     - e6bf067c528f996ccd9030ef07c2548e186cfeb8e36003db425f61da64ea07dc
   * - ``build/flow/layout/minv.gds``
     - 5650ec28c9d30d45b7eb0f47afa6231a203d5c38a5e801de1a03ce32352ac78d

``make antenna-strict`` on run 70's GDS (the same file): ``PASS 0 markers in 31 rules`` in 15 min 28 s on
6 threads.

The kit's extra DRC rules on run 70's layout (``signoff run signoff/minv_drc_extra.toml --only drc``): 862
rules, 0 markers, in 1,917 s.

Run 73: ``signoff run --release`` on run 72's build gave SIGNOFF PASS for both levels, and ``make views``
wrote the hand-off views in 51 s, the spare list among them (manifest: commit 25ae91f, database 0a909270):

::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels        (13 min 5 s)
    SIGNOFF PASS minv130: 31 passed; not applicable: frozen, rebuilt, levels     (10 min 25 s)

On the same build ``make eco-metal`` made run 71's change (11 nets rerouted, the same ``eco:`` lines), and
the exercise's configurations ran whole, each with ``--record`` since ``runs/signoff.csv`` had no row for
them (a first run of ``make signoff-eco`` stopped on that, with the 31 other checks of ``minv130_eco``
passed):

::

    SIGNOFF PASS minv130_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS minv_eco: 31 passed; not applicable: rebuilt, levels, record

Both passed ``frozen`` 9 of 9 (ports, pins, pin order, outline, base layers, placement, clock tree, TopVia1
and TopMetal1 unchanged; cells added, removed, resized and moved 0; nets rerouted 11), with setup +0.057 ns
at 7.692 ns and +0.698 ns at 8.333 ns, hold +0.108 ns and 45.44 mW at 130 MHz, in 27 min 45 s for both.

CI on a fresh clone of 353b3de with an empty HOME: 17 passed, 0 failed, in 11 min 59 s. On CI's netlist,
which differs by a few cells from a build in another environment, the copy pairing of the equivalence
step failed on three lane 5 copies whose input logic the repair had rebuilt; the pairing now accepts a
copy whose input cone computes the same function (``tools/README.rst``, Equivalence), and the step was
EQUIVALENT.
