Release 3.0
===========

Run 35 is the release run of commit 2cb76a6. In a fresh clone of that commit, with an empty build folder,
``make signoff`` rebuilt every stage from synthesis to the GDS and ran the sign-off command and the
project's own checks (14 min 33 s on 8 threads). ``make views`` then wrote the hand-off views (26 s), and
``signoff run signoff/minv.toml --release`` judged the same build (9 min 14 s). The verdict lines::

    make signoff:           SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels
    signoff ... --release:  SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels

The fault check now counts among the passed checks (five faults of the read rule and the gated BIST bus,
each failing the read-port bench, 62 s in the release run). Both runs passed the record check (23 of 23
within their bounds of ``runs/signoff.csv``, written by run 34). The rebuilt ``9_eco.odb`` (sha256
eea9bd6b...) and routed DEF are identical byte for byte to run 34's, and the GDS differs from run 34's only
in its header's dates. The figures equal run 34's: setup slack +0.407 ns, hold slack +0.140 ns, 49,905
placed cells after the ECO (854,870 um2 of cells), 41.7 mW, 0.102% static drop, 0 DRC markers, LVS passed.
Every project check passed (stages, fanout, clocks, latency, scan shift, reset states) and each bad input
failed as it must. ``views/manifest.txt`` names commit 2cb76a6 and the database above. At a release the
sign-off leaves the read-port bench out of coverage and mutants, which the locked bench alone meets (100% of
lines, 98.8% of branches, 28 of 30 and 20 of 20).

The kit's extra DRC rules, which a release of over 10,000 cells leaves out, ran on run 34's layout (the same
database) in ``signoff/minv_drc_extra.toml`` with its own output folder: 862 rules, 0 markers, 1,446 s. The
density rules were not run, since the flow places no metal fill.

.. list-table:: Release 3.0 against release 2.0
   :header-rows: 1

   * - figure
     - release 2.0 (run 27)
     - release 3.0 (run 35)
   * - power, sustained workload, typical corner
     - 62.2 mW
     - 41.7 mW
   * - output banks' power
     - 19.35 mW
     - 2.24 mW
   * - synthesized cells
     - 37,930
     - 38,159
   * - placed cells after the ECO
     - 49,443
     - 49,905
   * - clock tree cells
     - 2,857
     - 1,785
   * - setup / hold slack (sign-off)
     - +0.231 / +0.089 ns
     - +0.407 / +0.140 ns
   * - static drop, fed over the TopMetal1 pins
     - 0.112%
     - 0.102%
   * - registers' clock spread, slow corner
     - 0.272 ns
     - 0.301 ns
   * - SRAM clock offset, slow corner
     - 0.712 to 0.967 ns
     - 0.662 to 0.885 ns
   * - LATENCY, interval, 114-tone packet
     - 73, 22, 2,508 cycles
     - 73, 22, 2,508 cycles
   * - sign-off checks passed
     - 30
     - 31 (faults added)

``make model-boundary`` read the timing models of run 34's database (the release database) in a top that
holds only the block, beside the routed boundary that the views' sessions wrote (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - path
     - routed, chip boundary
     - Liberty
     - Liberty, 5% derate
   * - slow
     - ``eq_rdata[0]`` late / early
     - 3.5686 / 3.0690
     - 3.3999 / 3.2303
     - 3.5699 / 3.0688
   * - slow
     - ``s_axis_tready`` late / early
     - 3.1670 / 2.7592
     - 3.0182 / 2.9044
     - 3.1691 / 2.7592
   * - slow
     - ``s_axis_tdata[0]`` setup / hold need
     - -0.2011 / 0.8568
     - -0.4511 / 0.8068
     - -0.4511 / 0.8068
   * - typ
     - ``eq_rdata[0]`` late / early
     - 2.1736 / 1.8511
     - 2.0695 / 1.9479
     - 2.1730 / 1.8505
   * - typ
     - ``s_axis_tdata[0]`` setup / hold need
     - -0.0350 / 0.5574
     - -0.2850 / 0.5074
     - -0.2850 / 0.5074
   * - fast
     - ``eq_rdata[0]`` late / early
     - 1.3797 / 1.1957
     - 1.3136 / 1.2577
     - 1.3793 / 1.1948
   * - fast
     - ``s_axis_tdata[0]`` setup / hold need
     - 0.0532 / 0.3783
     - -0.1968 / 0.3283
     - -0.1968 / 0.3283

With the chip's 5% derate the output arrivals read the routed boundary within 2.1 ps. The input needs read
0.25 ns (setup) and 0.05 ns (hold) smaller in the models at every corner, exactly the clock uncertainty,
where release 2.0's matched to 0.1 ps; the stream register is now behind a clock gate enabled from
``s_axis_tvalid``. The cause is not traced (design review DR-25), and the integration notes tell the chip to
hold the stream inputs to the routed figures.

Not run for the release: the density rules and the with/without-drivers model comparison.
