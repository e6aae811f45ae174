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
