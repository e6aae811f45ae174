Hand-off views
==============

``make views`` on the routed ECO database of run 10 (``9_eco.odb``, sha256 beginning ``0902a868``, before the
rows were set back from the keep-out) writes every view into ``build/flow/views/`` with a manifest: the
functional mode at the slow, typical and fast corners and the ``bist`` and ``shift`` modes at the slow corner,
each in a session of its own on four threads. ``make check-lef`` then holds the abstract to the hand-off
rules.

Port drivers and the timing model
---------------------------------

The views used to be written from ``minv_func.sdc``, which drives ``clk`` with an ``sg13g2_buf_8`` and every
other input with an ``sg13g2_buf_4``. The chip's own clock tree and cells drive those ports, and at the
slow corner the driver on ``clk`` delays every register's clock by 0.138 ns (0.076 ns in the driver, the
rest in the root buffer's slower input)::

    sign-off boundary    0.0756    0.0756 ^ clk (in)
                         0.2174    0.2930 ^ clkbuf_0_clk/X (sg13g2_buf_16)
    chip boundary        0.0000    0.0000 ^ clk (in)
                         0.1561    0.1561 ^ clkbuf_0_clk/X (sg13g2_buf_16)

The two driver lines now stand in ``constraints/drivers.sdc``. The modes themselves are in ``func.sdc``,
``bist.sdc`` and ``shift.sdc``, and ``minv_func.sdc``, ``minv_bist.sdc``, ``minv_shift.sdc`` and
``minv_merged.sdc`` add the drivers to them for synthesis, layout and sign-off. The views read the modes
alone. The constraints that each sign-off file gives, as written back by the timer, are identical byte for
byte before and after the change, at the slow and fast corners, and so are those of the merged file before
and after the tree. The worst slacks did not move, and synthesis reads the merged file without a warning.
Sign-off's timing checks (``--only sdc,slack,clocks,constrained,exceptions``) pass on the rearranged files
with a setup slack of +0.1951 ns and a hold slack of +0.1181 ns, as in ``runs/signoff.csv``.

The models written from the two sets of constraints are identical byte for byte at all three corners,
because the model writer leaves the port drivers out by itself. What the model does leave out is the
on-chip variation of its delay arcs. Its clock-to-output arcs are nominal, while its setup and hold checks
already hold the block's 5% derates. A chip that applies its own 5% cell derate to the block's arcs reads
the flat timing of the boundary to within 2.3 ps, and one that does not reads late arcs about 5% short and
early arcs 5% long (0.15 ns better hold at the slow corner).

The table holds three boundary paths. The routed figures come from the views' own sessions, on the same
extraction as the flow's routed timing, once with sign-off's boundary and once with the chip's (clock at the
``clk`` pin, no driver, 20 fF on the output). The Liberty figures are what a timer reads from the model in
a top that holds only the block, with the same boundary, without and with the 5% derate. Clock-to-output
is the arrival at the port after the clock edge at ``clk``. Setup and hold are what the input needs around
that edge, less the clock uncertainty (0.25 ns and 0.05 ns), which the model leaves to the chip.

.. list-table:: Boundary paths (ns), the model before written with the drivers and after without
   :header-rows: 1

   * - corner
     - path
     - routed, sign-off boundary
     - routed, chip boundary
     - Liberty before
     - Liberty after
     - Liberty after, 5% derate
   * - slow
     - ``eq_rdata[0]`` late / early
     - 3.4955 / 3.0492
     - 3.3574 / 2.9242
     - 3.1991 / 3.0781
     - 3.1991 / 3.0781
     - 3.3590 / 2.9242
   * - slow
     - ``s_axis_tready`` late / early
     - 3.3847 / 3.0459
     - 3.2462 / 2.9206
     - 3.0938 / 3.0743
     - 3.0938 / 3.0743
     - 3.2485 / 2.9206
   * - slow
     - ``s_axis_tdata[0]`` setup / hold
     - -0.7423 / 1.1241
     - -0.6342 / 1.0058
     - -0.6342 / 1.0058
     - -0.6342 / 1.0058
     - -0.6342 / 1.0058
   * - fast
     - ``eq_rdata[0]`` late / early
     - 1.3414 / 1.1760
     - 1.3015 / 1.1399
     - 1.2387 / 1.1993
     - 1.2387 / 1.1993
     - 1.3007 / 1.1393
   * - fast
     - ``s_axis_tready`` late / early
     - 1.2977 / 1.1720
     - 1.2576 / 1.1357
     - 1.1980 / 1.1955
     - 1.1980 / 1.1955
     - 1.2579 / 1.1357
   * - fast
     - ``s_axis_tdata[0]`` setup / hold
     - -0.2830 / 0.4252
     - -0.2516 / 0.3895
     - -0.2516 / 0.3895
     - -0.2516 / 0.3895
     - -0.2516 / 0.3895

Abstract
--------

The abstract used to keep the shapes of the routed wires, so Metal1 to Metal5 were open over much of the
core, and the keep-out's blockage on TopMetal2 left an empty TopMetal2 layer once the keep-out was cleared.
It is now written with 10 um of edge detail, which keeps the wires at the pins and closes every layer in
use over the core, and the keep-out's blockages are left out before it is written. ``make check-lef``
reads the keep-out and the core from ``floorplan.txt``:

.. list-table:: ``scripts/check_lef.py`` on the abstract
   :header-rows: 1

   * - rule
     - before
     - after
   * - no shape in the keep-out
     - pass
     - pass
   * - core outside the keep-out closed, open area on Metal1 / 2 / 3 / 4 / 5 (um2)
     - 106,640 / 664,350 / 542,733 / 482,989 / 1,521,976
     - 0 on every layer
   * - 502 signal pins on their planned edge and layer
     - pass
     - pass
   * - VDD and VSS, 32 shapes each, on TopMetal1 only
     - pass
     - pass
   * - nothing on TopVia2 or TopMetal2
     - one empty TopMetal2 layer statement
     - pass

The bad case (``make check-lef-bad``) fails five of the six rules, as it must.

Not checked
-----------

The typical corner's model was not compared with routed timing, and only the functional mode has a
timing model. The SPEF files were not read back. Every supply pin lies under the TopMetal1 obstruction,
as before the change, and every signal pin lies partly under the obstruction of its own wire, with at
least 44% of each pin free at the edge. No chip router was tried on the abstract.
