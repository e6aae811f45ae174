Runs
====

One row for each run that decided something. Slack figures are at the slow corner (1.08 V, 125 C) with 5%
derates and 0.25 ns setup uncertainty, from the flow's own timing unless the row says sign-off. Area is the
standard-cell area without the macros (975,323 um2 in every run).

.. list-table::
   :header-rows: 1

   * - run
     - multipliers
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 8
     - synthesis
     - 57,251
     - (+0.24 est.)
     -
     -
     -
     -
     - 850,180
     - ``01-first-synthesis.rst``
   * - 02
     - 6
     - synthesis
     - 51,786
     - (+0.22 est.)
     -
     -
     -
     -
     - 776,659
     - ``01-first-synthesis.rst``
   * - 03
     - 8
     - placement
     - 64,898
     -
     -
     -
     -
     -
     -
     - ``02-sizing.rst``
   * - 04
     - 6
     - placement, clone step
     - 59,344
     - +0.17
     - 0.00
     - (-0.67 before the tree)
     - 0 (global route)
     -
     - 934,964
     - ``02-sizing.rst``, ``03-placement-and-tree.rst``
   * - 05
     - 6
     - clock tree
     - 62,799
     - +0.23
     - 0.00
     - +0.10
     - 0 (global route; WNS -0.37 on global routes)
     -
     -
     - ``03-placement-and-tree.rst``
   * - 06
     - 6
     - global route (frozen RTL)
     - 61,939 after the tree
     - +0.29
     - 0.00
     - +0.10
     - 0
     -
     -
     - ``05-routing.rst``
   * - 07
     - 6
     - detailed route
     -
     - +0.31 (nominal RC)
     - 0.00
     - +0.06
     -
     - 0
     -
     - ``05-routing.rst``
   * - 08
     - 6
     - ECO, GDS
     -
     - +0.36
     - 0.00
     - +0.14
     -
     - 0
     -
     - ``05-routing.rst``
   * - 09
     - 6
     - sign-off, SIGNOFF PASS
     - 64,026
     - +0.195
     - 0.00
     - +0.118
     -
     - 0
     - 995,630
     - ``06-signoff.rst``
   * - 10
     - 6
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - 64,026
     - +0.195
     - 0.00
     - +0.118
     -
     - 0
     - 995,630
     - ``06-signoff.rst``
   * - 11
     - 6
     - frozen outline, rows set back from the keep-out, SRAM branch; sign-off, SIGNOFF PASS
     - 64,175
     - +0.240
     - 0.00
     - +0.129
     -
     - 0 (main and extra rules)
     - 1,003,915
     - ``08-closure.rst``, ``07-views.rst``
   * - 12
     - 6
     - release 1.0: ``make signoff``, ``make views`` and ``--release`` from a clean checkout of 7046333, SIGNOFF PASS
     - 64,175
     - +0.240
     - 0.00
     - +0.129
     -
     - 0
     - 1,003,915
     - ``09-release.rst``
   * - 13
     - 
     - model: two-step rounding against one-step rounding, and the edge tones
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``10-revision-2.rst``
   * - 14
     - 6
     - revision 2 synthesis, shared shift-and-round units (7), commit 0e18ab6
     - 37,930
     - (+0.02 est.)
     -
     -
     -
     -
     - 622,474
     - ``10-revision-2.rst``
   * - 15
     - 8
     - revision 2 placed trial on its own outline (2,392.80 x 1,595.16 um)
     - 51,282
     - +0.54
     - 0.00
     - 
     -
     -
     -
     - ``10-revision-2.rst``
   * - 16
     - 6
     - revision 2 placed trial; its outline frozen (commit 2d75039); clock tree and global route
     - 45,436 placed, 50,310 routed
     - +0.36
     - 0.00
     - +0.03
     - none over raw capacity (285 edges over adjusted)
     -
     -
     - ``10-revision-2.rst``
   * - 17
     - 6
     - run 16's netlist and outline with tie cells by place, a planned ``scan_en`` tree and chains in clock-tree order, to the ECO; not adopted
     - 49,645 (51,888 with the release 1.0 flow)
     - +0.317 (sign-off ``slack``)
     - 0.00
     - +0.112
     -
     -
     -
     - ``10-revision-2.rst``
   * - 18
     - 6
     - run 17's flow adopted: tie cells by place, planned ``scan_en`` tree, chains in clock-tree order, ``scan_en`` at four periods in the merged constraints and timed at 40 ns in ``shift``; to the GDS and a whole sign-off
     - 44,958 placed, 49,645 after the ECO
     - +0.317 (sign-off)
     - 0.00
     - +0.112 (sign-off)
     -
     - 0
     - 837,870
     - ``11-revision-2-closure.rst``
   * - 19
     - 6
     - as run 18 with ``scan_en`` over one period, to global route
     - 44,932 placed, 48,614 routed
     - -0.32 (global route)
     - -2.23
     - +0.05
     - 
     - 
     - 
     - ``11-revision-2-closure.rst``
   * - 20
     - 6
     - as run 18 with a copy of each BIST bus register at each macro that it drives; not adopted
     - 44,738 placed, 49,814 after the ECO
     - +0.27
     - 0.00
     - +0.13
     - 
     - 0
     - 
     - ``11-revision-2-closure.rst``
   * - 21
     - 6
     - run 20 with the SRAM branches' delay cells tuned at the tree step; not adopted
     - 50,210 after the ECO
     - +0.29
     - 0.00
     - +0.09
     - 
     - 0
     - 
     - ``11-revision-2-closure.rst``
   * - 22
     - 6
     - run 18 with the delay cells tuned at the tree step toward 0.7 ns
     - 49,645 after the ECO
     - +0.36
     - 0.00
     - +0.14
     - 
     - 0
     - 
     - ``11-revision-2-closure.rst``
   * - 23
     - 6
     - run 21 aiming the branches at 0.85 ns; not adopted
     - 50,719 after the ECO
     - +0.36
     - 0.00
     - +0.10
     - 
     - 0
     - 
     - ``11-revision-2-closure.rst``
   * - 24
     - 6
     - run 22 aiming the branches at 0.85 ns; four SRAM clock pins over 1.0 ns early
     - 49,237 after the ECO
     - +0.35
     - 0.00
     - +0.14
     - 
     - 0
     - 
     - ``11-revision-2-closure.rst``
   * - 25
     - 6
     - each delay cell sized nearest 0.85 ns without passing 0.9 ns; a whole sign-off
     - 48,152 after the tree, 49,442 after the ECO
     - +0.200 (sign-off)
     - 0.00
     - +0.090 (sign-off)
     - none over raw capacity
     - 0
     - 836,630
     - ``11-revision-2-closure.rst``
   * - 26
     - 6
     - the ECO's repairs 5% under the capacitance and slew limits; a whole sign-off, all checks but the record pass
     - 49,443 after the ECO
     - +0.231 (sign-off)
     - 0.00
     - +0.089 (sign-off)
     - none over raw capacity (935 edges over adjusted)
     - 0
     - 836,680
     - ``11-revision-2-closure.rst``
   * - 27
     - 6
     - release 2.0: commit f72b16b from a fresh clone, ``make signoff`` and ``signoff run --release`` (SIGNOFF PASS, 30 passed, both)
     - 49,443 after the ECO
     - +0.231 (sign-off)
     - 0.00
     - +0.089 (sign-off)
     - none over raw capacity
     - 0
     - 836,680
     - ``12-release-2.rst``
   * - 28
     - 6
     - release 2.0 (main at a1ae42b) rebuilt from an empty build folder: ``make signoff``, SIGNOFF PASS, 30 passed; 62.2 mW
     - 49,443 after the ECO
     - +0.231 (sign-off)
     - 0.00
     - +0.089 (sign-off)
     - none over raw capacity (935 edges over adjusted)
     - 0
     - 836,680
     - ``13-revision-3.rst``
   * - 29
     - 6
     - revision 3 RTL (port B reads when needed, quiet registers gated), routed to the GDS; 41.7 mW
     - 50,617 after the ECO
     - +0.37
     - 0.00
     - +0.12
     - none over raw capacity
     - router: 0 markers
     - -
     - ``13-revision-3.rst``
   * - 30
     - 6
     - run 29 with clock tree leaves within 120 um; 41.4 mW
     - 48,694 after the ECO
     - +0.38
     - 0.00
     - +0.14
     - none over raw capacity (781 edges over adjusted)
     - router: 0 markers
     - -
     - ``13-revision-3.rst``
   * - 31
     - 6
     - run 29 with leaves within 200 um; 41.5 mW, not adopted
     - 49,227 after the ECO
     - +0.23
     - 0.00
     - +0.14
     - none over raw capacity (785 edges over adjusted)
     - router: 0 markers
     - -
     - ``13-revision-3.rst``
   * - 32
     - 6
     - BIST second stage and read return gated, leaves within 120 um, SRAM branches in two passes; 41.7 mW; sign-off (run 33) failed electrical (30 unbuffered outputs) and record
     - 49,872 after the ECO
     - +0.43
     - 0.00
     - +0.13
     - none over raw capacity (3,441 edges over adjusted)
     - 0
     - 854,570
     - ``13-revision-3.rst``
   * - 34
     - 6
     - a buffer at every output port; SIGNOFF PASS, 30 passed, ``runs/signoff.csv`` recorded; 41.7 mW
     - 49,905 after the ECO
     - +0.407 (sign-off)
     - 0.00
     - +0.140 (sign-off)
     - none over raw capacity (3,441 edges over adjusted)
     - 0
     - 854,870
     - ``13-revision-3.rst``
   * - 35
     - 6
     - release 3.0: commit 2cb76a6 from a fresh clone, ``make signoff`` and ``signoff run --release`` (SIGNOFF PASS, 31 passed, both)
     - 49,905 after the ECO
     - +0.407 (sign-off)
     - 0.00
     - +0.140 (sign-off)
     - none over raw capacity
     - 0 (and 0 with the extra rules on run 34's database)
     - 854,870
     - ``14-release-3.rst``
   * - 36
     - 6
     - revision 4 RTL (c761bae, 6e94273), ECO margin 0.10 ns; sign-off failed ``electrical`` and ``rtl``; 42.1 mW, idle 5.3 mW
     - 49,413 after the ECO
     - passed (sign-off)
     - 0.00
     - passed (sign-off)
     - none over raw capacity (2,062 edges over adjusted)
     - 0
     - -
     - ``16-revision-4.rst``
   * - 36b
     - 6
     - run 36 with the clock gates moved to their registers' median before the tree; not adopted
     - 47,524 at the tree
     - +0.161 (global route)
     - 0.00
     - -0.064 (global route)
     - -
     - -
     - -
     - ``16-revision-4.rst``
   * - 37
     - 6
     - gates open in reset, scan enable tree's top at four loads; sign-off failed ``slack``, ``electrical``, ``record``; 43.2 mW
     - 50,205 after the ECO
     - -0.009 (sign-off)
     - -0.009
     - +0.141 (sign-off)
     - none over raw capacity
     - 0
     - -
     - ``16-revision-4.rst``
   * - 38
     - 6
     - extraction with the kit's cut resistances, operand selects free; ``electrical`` failed; 42.7 mW
     - 50,136 after the ECO
     - +0.083 (sign-off)
     - 0.00
     - +0.146 (sign-off)
     - none over raw capacity
     - 0
     - -
     - ``16-revision-4.rst``
   * - 39
     - 6
     - round picks free (RTL freeze a6c3db8), ECO margin 0.05 ns, scan enable tree repaired at the ECO; 41.9 mW, idle 7.7 mW
     - 49,360 after the ECO
     - +0.244 (sign-off)
     - 0.00
     - +0.143 (sign-off)
     - none over raw capacity (1,667 edges over adjusted)
     - 0
     - 851,600
     - ``16-revision-4.rst``
   * - 40
     - 6
     - ``make signoff`` on run 39's build: SIGNOFF FAIL on ``record`` alone (``excepted_endpoints``); own checks pass
     - 49,360 after the ECO
     - +0.244 (sign-off)
     - 0.00
     - +0.143 (sign-off)
     - none over raw capacity
     - 0
     - 851,600
     - ``16-revision-4.rst``
   * - 41
     - 6
     - ``signoff run --record`` on the same build; ``runs/signoff.csv`` recorded
     - 49,360 after the ECO
     - +0.244 (sign-off)
     - 0.00
     - +0.143 (sign-off)
     - none over raw capacity
     - 0
     - 851,600
     - ``16-revision-4.rst``
   * - 42
     - 6
     - release 4.0: commit 95ae6eb from a fresh clone, ``make signoff`` and ``signoff run --release`` (SIGNOFF PASS, 31 passed, both)
     - 49,360 after the ECO
     - +0.244 (sign-off)
     - 0.00
     - +0.143 (sign-off)
     - none over raw capacity
     - 0 (and 0 with the extra rules on run 39's database)
     - 851,600
     - ``17-release-4.rst``
   * - 43
     - 6
     - release 4.0's routed database (run 39) timed at 7.692 ns
     - 49,360 after the ECO
     - -0.397 at 7.692 ns (sign-off)
     - -7.85
     - +0.143 (sign-off)
     - none over raw capacity
     - 0
     - 851,600
     - ``18-revision-5.rst``
   * - 44
     - 6
     - release 4.0's RTL, flow at 7.692 ns, density 0.60, to the GDS
     - -
     - +0.068 at 7.692 ns (sign-off); 42.62 mW
     - 0.00
     - +0.125 (sign-off)
     - -
     - 0
     - -
     - ``18-revision-5.rst``
   * - 45
     - 6
     - run 44 with the repairs without their last steps, to the GDS
     - -
     - +0.037 (flow); 42.44 mW
     - 0.00
     - +0.138 (flow)
     - -
     - 0
     - -
     - ``18-revision-5.rst``
   * - 46
     - 6
     - run 44 at density 0.70, to the GDS
     - -
     - +0.053 (flow); 41.18 mW
     - 0.00
     - +0.143 (flow)
     - -
     - 0
     - -
     - ``18-revision-5.rst``
   * - 47
     - 6
     - RTL freeze 08ce865, density 0.60, to the GDS
     - -
     - +0.051 (flow)
     - 0.00
     - +0.140 (flow)
     - -
     - 0
     - -
     - ``18-revision-5.rst``
   * - 48
     - 6
     - RTL freeze with runs 45 and 46; whole ``minv130`` sign-off (record not yet written)
     - -
     - +0.092 at 7.692 ns (sign-off); 40.85 mW
     - 0.00
     - +0.076 (sign-off)
     - -
     - 0
     - 846,630
     - ``18-revision-5.rst``
   * - 49
     - 6
     - run 48 at density 0.75
     - -
     - +0.061 (flow); 40.84 mW
     - 0.00
     - +0.118 (flow)
     - -
     - 0
     - -
     - ``18-revision-5.rst``
   * - 50
     - 6
     - BIST bus registers fenced by the pins and between their macros; stopped at global route
     - -
     - -1.98 (global route, flow)
     - -
     - -
     - -
     - -
     - -
     - ``18-revision-5.rst``
   * - 51
     - 6
     - BIST bus registers fenced between their macros only, to the GDS
     - -
     - +0.064 (flow)
     - 0.00
     - +0.139 (flow)
     - -
     - 0
     - -
     - ``18-revision-5.rst``
   * - 52
     - 6
     - clock tree variants on run 44's placement, to the GDS each
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``18-revision-5.rst``
   * - 53
     - 6
     - SRAM branch sizing and the ECO's register evening on run 44's placement
     - -
     - -0.06 (flow)
     - -
     - +0.38 (flow)
     - -
     - 0
     - -
     - ``18-revision-5.rst``
   * - 54
     - 6
     - run 48 with run 53's tree and ECO, to the GDS; the release candidate
     - 49,295 after the ECO
     - +0.113 at 7.692 ns, +0.754 at 8.333 ns (sign-off)
     - 0.00
     - +0.134 (sign-off)
     - none over raw capacity
     - 0
     - 845,109
     - ``18-revision-5.rst``
   * - 55
     - 6
     - ``signoff run signoff/minv130.toml --record`` on run 54 (SIGNOFF PASS, 30 passed)
     - 49,295 after the ECO
     - +0.113 (sign-off)
     - 0.00
     - +0.134 (sign-off)
     - none over raw capacity
     - 0
     - 845,109
     - ``18-revision-5.rst``
   * - 56
     - 6
     - ``signoff run signoff/minv.toml --record`` on run 54 (SIGNOFF PASS, 30 passed)
     - 49,295 after the ECO
     - +0.754 (sign-off)
     - 0.00
     - +0.134 (sign-off)
     - none over raw capacity
     - 0
     - 845,109
     - ``18-revision-5.rst``
   * - 57
     - 6
     - ``signoff run signoff/minv_idle.toml --record`` on run 54 (SIGNOFF PASS, 29 passed)
     - 49,295 after the ECO
     - +0.754 (sign-off)
     - 0.00
     - +0.134 (sign-off)
     - none over raw capacity
     - 0
     - 845,109
     - ``18-revision-5.rst``
   * - 58
     - 6
     - ``signoff run signoff/minv130_idle.toml --record`` on run 54 (SIGNOFF PASS, 29 passed)
     - 49,295 after the ECO
     - +0.113 (sign-off)
     - 0.00
     - +0.134 (sign-off)
     - none over raw capacity
     - 0
     - 845,109
     - ``18-revision-5.rst``
   * - 59
     - 6
     - release 5.0: commit fc11045 from a fresh clone, ``make signoff`` (four configurations, SIGNOFF PASS each) and ``signoff run --release`` for ``minv`` and ``minv130`` (SIGNOFF PASS, 31 passed, both)
     - 49,295 after the ECO
     - +0.113 at 7.692 ns, +0.754 at 8.333 ns (sign-off)
     - 0.00
     - +0.134 (sign-off)
     - none over raw capacity
     - 0 (and 0 with the extra rules on run 54's database)
     - 845,109
     - ``19-release-5.rst``
   * - 60
     - 6
     - ``make model-boundary`` on run 59's views (release 5.0): every port of the slow, typical and fast timing models against the routed block less the uncertainty, PASS at each corner
     - 49,295 after the ECO
     - (models only)
     -
     -
     -
     -
     - 845,109
     - ``19-release-5.rst``
   * - 61
     - 6
     - ``make antenna-strict`` on run 59's GDS: the kit's antenna rules with each layer's ratio counting only the diffusion joined up to that layer, 0 markers in 31 rules
     - 49,295 after the ECO
     -
     -
     -
     -
     - 0 (antenna rules, strict)
     - 845,109
     - ``19-release-5.rst``
   * - 62
     - 6
     - ``signoff run signoff/minv_density.toml --only drc`` on run 59's build: the kit's density rules on the block alone, with no fill; SIGNOFF FAIL on every minimum but GatPoly's, no maximum and no other marker
     - 49,295 after the ECO
     -
     -
     -
     -
     - 60 density markers, all minimums (no fill)
     - 845,109
     - ``19-release-5.rst``
   * - 63
     - 6
     - commit 2136103 from a fresh clone, ``make signoff`` (four configurations, SIGNOFF PASS each, every own check and bad case as they must be); the same database as run 59
     - 49,295 after the ECO
     - +0.113 at 7.692 ns, +0.754 at 8.333 ns (sign-off)
     - 0.00
     - +0.134 (sign-off)
     - none over raw capacity
     - 0
     - 845,109
     - ``19-release-5.rst``
   * - 64
     - 6
     - ECO, with 89 spare modules (2,047 cells); ``make check-clocks`` window 0.416 ns
     - not counted
     - +0.096
     - 0.00
     - +0.129
     - not read
     - 0
     - not measured
     - ``20-revision-6.rst``
   * - 65
     - 6
     - ECO, clock gates split at the output macro row; sign-off ``--only`` nine logic and timing checks at 130 MHz pass
     - not counted
     - +0.041; +0.058 at 7.692 ns (sign-off)
     - 0.00
     - +0.140 (sign-off)
     - not read
     - 0
     - not measured
     - ``20-revision-6.rst``
   * - 66
     - 6
     - ECO, a repeater on the output banks' clock branch; SRAM clocks 0.657 to 0.880 ns early
     - not counted
     - -0.040
     - -0.08
     - +0.139
     - not read
     - 0
     - not measured
     - ``20-revision-6.rst``
   * - 67
     - 6
     - GDS, modules moved after the timing-driven placement (90); sign-off ``minv130`` 29 passed, electrical and record failed
     - 51,456 after the ECO
     - +0.062; +0.145 at 7.692 ns (sign-off)
     - 0.00
     - +0.139 (sign-off)
     - not read
     - 0
     - 881,960 (sign-off)
     - ``20-revision-6.rst``
   * - 68
     - 6
     - metal-only exercise on run 65's base: 10 nets rerouted, ``frozen`` 9 of 9 at both grades
     - as run 65
     - +0.058 at 7.692 ns (sign-off)
     - 0.00
     - +0.140 (sign-off)
     - not read
     - 0
     - as run 65
     - ``20-revision-6.rst``
   * - 69
     - 6
     - GDS, modules added after cloning (101, 2,323 cells); window 0.331 ns and 9 flops out of reach fail
     - 51,784 after the ECO
     - +0.084; +0.076 at 7.692 ns (sign-off)
     - 0.00
     - +0.135 (sign-off)
     - not read
     - 0
     - not measured
     - ``20-revision-6.rst``
   * - 70
     - 6
     - GDS, corridor flops kept in the spare plan, gate copies by region (98 modules, 2,254 cells); SIGNOFF PASS for ``minv``, ``minv130`` and both idle configurations
     - 48,009 placed, 51,343 after the ECO
     - +0.056 at 7.692 ns, +0.697 at 8.333 ns (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - 1,176 overflowing edges in the placed congestion map, worst 12 tracks over
     - 0
     - 883,490 (sign-off)
     - ``20-revision-6.rst``
   * - 71
     - 6
     - metal-only exercise on run 70's base: 11 nets rerouted, ``frozen`` 9 of 9 at both grades, eleven checks at 130 MHz, ``make check-clocks`` and ``make antenna-strict`` pass
     - as run 70
     - +0.057 at 7.692 ns, +0.698 at 8.333 ns (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - as run 70
     - 0
     - as run 70
     - ``20-revision-6.rst``
   * - 72
     - 6
     - commit 25ae91f from a fresh clone, ``make signoff`` (four configurations, SIGNOFF PASS each, every own check and bad case as they must be); the same database as run 70
     - 51,343 after the ECO
     - +0.056 at 7.692 ns, +0.697 at 8.333 ns (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - as run 70
     - 0
     - 883,490
     - ``20-revision-6.rst``
   * - 73
     - 6
     - ``signoff run --release`` for ``minv`` and ``minv130`` on run 72's build; ``make signoff-eco`` on the same build
     - as run 72
     - as run 72
     - 0.00
     - as run 72
     - as run 70
     - 0
     - 883,490
     - ``20-revision-6.rst``
   * - 74
     - 6
     - revision 6.1, first change list on release 6.0's rebuilt base (and2 into the clamp's select, a spare ``inv_2`` into the base's ``pzero`` repeater); flow timing only
     - as run 70
     - -0.609 at 7.692 ns (flow, ``exponent_q[7]``)
     - -
     - -
     - as run 70
     - 0
     - as run 70
     - ``21-revision-6.1.rst``
   * - 75
     - 6
     - second change list (a nand2 for the singular term, two spare ``buf_4`` to channel S); ``minv130_rev61`` fails ``electrical`` on the nand's fanout of 9, 30 checks pass
     - as run 70
     - +0.198 at 7.692 ns (flow, change's endpoints); +0.056 (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - as run 70
     - 0
     - as run 70
     - ``21-revision-6.1.rst``
   * - 76
     - 6
     - third change list (two nand2 share the loads): 5 spares, 22 pins, 12 nets rerouted; SIGNOFF PASS ``minv130_rev61`` (31), frozen 9 of 9, no cell added, moved, removed or resized
     - as run 70
     - +0.056 at 7.692 ns (sign-off; change's endpoints +0.315)
     - 0.00
     - +0.108 (sign-off)
     - as run 70
     - 0
     - 883,490 (sign-off)
     - ``21-revision-6.1.rst``
   * - 77
     - 6
     - run 76's layout judged whole by the change's four configurations with ``--record``: SIGNOFF PASS ``minv_rev61`` and ``minv130_rev61`` (31 each), ``minv-rev61-idle`` and ``minv130-rev61-idle`` (30 each); ``make change-checks`` passes
     - as run 70
     - +0.056 at 7.692 ns, +0.697 at 8.333 ns (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - as run 70
     - 0
     - 883,490 (sign-off)
     - ``21-revision-6.1.rst``
   * - 78
     - 6
     - commit b5941f0 from a fresh clone, ``make signoff``: release 6.0's base rebuilt from 25ae91f (digests match) and signed off (four SIGNOFF PASS, own checks and bad cases as they must be), then the change (four SIGNOFF PASS, change checks); 107 min 28 s
     - 51,343 after the ECO
     - +0.056 at 7.692 ns, +0.697 at 8.333 ns (sign-off)
     - 0.00
     - +0.108 (sign-off)
     - as run 70
     - 0
     - 883,490
     - ``21-revision-6.1.rst``
   * - 79
     - 6
     - ``signoff run --release`` for ``minv130_rev61`` and ``minv_rev61`` on run 78's build; ``make views``
     - as run 78
     - as run 78
     - 0.00
     - as run 78
     - as run 70
     - 0
     - 883,490
     - ``21-revision-6.1.rst``
   * - 80
     - 6
     - placement stopped: revision 7's sources (release 6.1's patches applied) through release 6.1's flow, three read-port flops beyond every spare module place
     - 38,650 synthesized
     -
     -
     -
     -
     -
     -
     - ``22-revision-7.rst``
   * - 81
     - 6
     - routed: the sequencer's slot registers, repairs after the copy step without rebuilt cones (four threads)
     - 38,543 synthesized
     - +0.088 to +0.111 at 7.692 ns
     - 0.00
     -
     - 0
     - 0
     -
     - ``22-revision-7.rst``
   * - 82
     - 6
     - routed, the release layout: spare flip-flops on the chains, repairs to +0.15 ns of setup slack (eight threads)
     - 51,949 after the ECO
     - +0.143 at 7.692 ns, +0.78 at 8.333 ns
     - 0.00
     - +0.127
     - 0
     - 0
     - 887,623
     - ``22-revision-7.rst``
   * - 83
     - 6
     - run 82's layout judged whole by the four configurations with ``--record``
     - as run 82
     - +0.160 at 7.692 ns, +0.801 at 8.333 ns (sign-off)
     - 0.00
     - +0.124 (sign-off)
     - 0
     - 0
     - 887,623 (sign-off)
     - ``22-revision-7.rst``
   * - 84
     - 6
     - the metal-only exercise on run 82's base (``make eco-metal``), judged whole at both grades with ``--record``
     - as run 82, no cell added, moved or resized
     - +0.159 at 7.692 ns, +0.800 at 8.333 ns (sign-off)
     - 0.00
     - +0.124 (sign-off)
     - 0
     - 0
     - as run 83
     - ``22-revision-7.rst``
   * - 85
     - 6
     - commit fd00179 from a fresh clone, ``make signoff``: every stage rebuilt (``9_eco.odb`` and ``final.def`` byte for byte run 82's), four SIGNOFF PASS, own checks and bad cases as they must be; 42 min 26 s
     - 51,949 after the ECO
     - +0.160 at 7.692 ns, +0.801 at 8.333 ns (sign-off)
     - 0.00
     - +0.124 (sign-off)
     - 0
     - 0
     - 887,623
     - ``22-revision-7.rst``
   * - 86
     - 6
     - ``signoff run --release`` for ``minv130`` and ``minv`` on run 85's build; ``make views``
     - as run 85
     - as run 85
     - 0.00
     - as run 85
     - 0
     - 0
     - 887,623
     - ``22-revision-7.rst``
   * - 87
     - 6
     - placement stopped at the spare cover: the timing-driven placement put 29 of the read port's ``eq_rdata`` flops 90 to 125 um down the corridor, beyond every module place
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not kept
     - ``23-revision-7.1.rst``
   * - 88
     - 6
     - routed, with the corridor beyond a module's reach blocked for placement (90 modules); worst path the BIST read-back through two ``inv_1`` repeaters
     - not kept
     - +0.062 at 7.692 ns, +0.70 at 8.333 ns
     - 0.00
     - +0.14
     - 0
     - 0
     - not kept
     - ``23-revision-7.1.rst``
   * - 89
     - 6
     - routed, slews bounded at 1.5 ns in the merged constraints; sign-off ``electrical`` failed on two scan enable tree buffers (2.608 ns) behind an ECO buffer whose net took a 3,066 um detour
     - not kept
     - +0.168 at 7.692 ns, +0.81 at 8.333 ns
     - 0.00
     - +0.13
     - 0
     - 0
     - not kept
     - ``23-revision-7.1.rst``
   * - 90
     - 6
     - routed, the release layout: the slew bound on the repairs up to the global route only (eight threads, 3 min 28 s)
     - 52,558 after the ECO
     - +0.178 at 7.692 ns, +0.82 at 8.333 ns
     - 0.00
     - +0.13
     - 0
     - 0
     - 891,881
     - ``23-revision-7.1.rst``
   * - 91
     - 6
     - run 90's layout judged whole by the four configurations with ``--record``
     - as run 90
     - +0.201 at 7.692 ns, +0.842 at 8.333 ns (sign-off)
     - 0.00
     - +0.126 (sign-off)
     - 0
     - 0
     - 891,881 (sign-off)
     - ``23-revision-7.1.rst``
   * - 93
     - 6
     - commit b059fd3 from a fresh clone, ``make signoff``: every stage rebuilt (``9_eco.odb`` and ``final.def`` byte for byte run 90's), four SIGNOFF PASS, own checks and bad cases as they must be; 37 min 24 s
     - 52,558 after the ECO
     - +0.201 at 7.692 ns, +0.842 at 8.333 ns (sign-off)
     - 0.00
     - +0.126 (sign-off)
     - 0
     - 0
     - 891,881
     - ``23-revision-7.1.rst``
   * - 94
     - 6
     - ``signoff run --release`` for ``minv130`` and ``minv`` on run 93's build; ``make views``, ``model-boundary``, ``check-lef``
     - as run 93
     - as run 93
     - 0.00
     - as run 93
     - 0
     - 0
     - 891,881
     - ``23-revision-7.1.rst``
