Revision 6: spare modules and the metal-only stage
==================================================

Revision 6 adds spare modules to the base layers and a stage that changes the function on the metal and
via layers alone. The RTL, pins, schedule, outline and keep-out are release 5.0's. Runs 64 to 69 are
trial layouts of the flow with spares and the exercise of the metal-only stage; none is a release, and the
base is not yet signed off. Each trial was built with 8 threads from release 5.0's synthesized netlist
(38,575 cells), in a build folder of its own.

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

Distance by region on run 69 (``make check-spares``):

::

    group                 flops    worst      p95  bound
    west input edge          26    123.8    122.8    150
    channel N              2357    137.3    122.3    150
    channel S               476    133.6    122.4    150
    east region            2135    135.2    121.1    150
    u_sequencer             124     93.8     83.5    120
    u_stream_in             204    104.8     94.3    120
    u_status                  6     67.9     67.9    120
    u_read_port             178    137.8    117.8    120
    u_datapath.u_packer     688    106.0     89.5    120
    u_bist                  486    124.6     93.7    120
    9 failures

How the sign-off and the project's checks treat the spares
----------------------------------------------------------

``signoff run signoff/minv130.toml --only equiv,rtl,structure,gatesim,constrained,electrical,clocks,crossings,slack``
on run 65's layout passed every check in 4 min 5 s. No check flags a spare:

- ``structure`` (6 of 6), ``equiv`` (6 of 6) and ``rtl`` (6 of 6) pass with no entry. The spare
  flip-flops drive nothing, and the spare gates and logic have constant inputs and open outputs.
- ``gatesim`` passes 20 of 20, ``crossings`` 8 of 8 and ``clocks`` 15 of 15.
- ``electrical`` passes 28 of 28: every spare tie net has at most eight pins.
- ``constrained`` passes 26 of 26 with a note: "178 register inputs are timed in no mode, by exceptions or
  case analysis: spare_m00_flop0/RESET_B, ...". The spare gates are tied shut, so in func and bist their
  flip-flops have no clock, and their other inputs are constants.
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

Metal-only stage and its exercise (run 68)
------------------------------------------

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
on the exercise: a whole sign-off at either grade, ``make check-clocks`` and ``make antenna-strict``.
The list names run 65's nets, so it is redone on the release base. The four bad lists of
``make eco-metal-bad`` are each refused before anything is routed.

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

Not done in this revision so far
--------------------------------

The base is not signed off: the register window (0.331 ns on run 69) and nine flops out of reach fail,
the spare list is not yet in ``make views``, power by class with a spares row, idle power and a
120 MHz sign-off of the new base were not run, and no release run has been made. Release 5.0 (fc11045)
stays the signed-off release.
