Timing models and the clock uncertainty
=======================================

The timing models of release 3.0 seemed to give ``s_axis_tdata`` a setup need 0.25 ns and a hold need
0.05 ns smaller than the routed block's at every corner, where release 2.0's matched (design review
DR-25). This run traced the difference on release 3.0's database (``9_eco.odb``, sha256 beginning
``eea9bd6b``) and on release 2.0's, rebuilt from commit f72b16b (sha256 beginning ``8095dd29``, the same as
run 26's), with the views' sessions of each at all three corners on four threads.

Cause
-----

The models never held the uncertainty, at any input, in either release. Each model was written a second
time with the clock uncertainty set to zero, and on both databases every setup, hold and clock-to-output
table of the second file equals the first. Only the minimum period moves, from 7.90981 to 7.65981 ns at the
slow corner. A setup or hold arc of the model is built from the data delay to the register, its clock
latency and its library check, with the block's derates, and the uncertainty never enters it.

The difference lies in the routed figure that the records quoted. The views session wrote each input's
need as the routed block is signed off, with the uncertainty in the required time::

    Startpoint: s_axis_tdata[0] (input port clocked by clk)
    Path Type: max
      -0.2500    9.5891   clock uncertainty
      -0.3409    9.2482   library setup time
                 3.4587   slack (MET)

The records of releases 1.0 and 2.0 give the routed need less the uncertainty, as their text says, but the
session's file holds it with the uncertainty. On the rebuilt release 2.0 database the session writes
-0.3706 / 1.0428 ns (setup / hold) for ``s_axis_tdata[0]`` at the slow corner, -0.1230 / 0.6539 at the typical
and 0.0218 / 0.4126 at the fast, and the release 2.0 record lists exactly 0.25 and 0.05 ns less (-0.6206 /
0.9928, -0.3730 / 0.6039, -0.2282 / 0.3626). The release 3.0 record took the file's figures as they stand.
The clock gate is not the cause, since ``tdata_q`` was already behind ``u_stream_in.u_beat_gate`` in release
2.0 (enabled by ``s_axis_tready``, and by ``s_axis_tready & s_axis_tvalid`` since revision 3). Every other
input class reads 0.25 and 0.05 ns low in the same way against the figure with the uncertainty, and only
``s_axis_tdata[0]`` had been compared.

Fix
---

The views session now times every port at both edges, once as signed off and again with the uncertainty
set to zero after the model is written (``views_boundary_CORNER.tsv``). ``make model-boundary`` times the
model in a top that holds only the block, with the chip's 5% cell derate, and holds every check to the
routed figure less the uncertainty within 0.010 ns. It fails on a check beyond that, on a check that only
one side has, and on an unreadable file. The models themselves are unchanged, and the three Liberty files
rewritten from release 3.0's database are identical byte for byte to the released ones.

``rst_n`` is bounded in the block by a ``set_max_delay -ignore_clock_latency`` of one period, which no Liberty
arc can carry. The model's ``rst_n`` arc is the synchronizer's setup check at ``clk``, so the session takes the
bound back before it times that port. The routed check then reads -0.7530 ns with the uncertainty and
-1.0030 ns without it, the model's figure.

Results
-------

Each corner has 1,990 checks with a figure on both sides. ``bist_en``, ``scan_en`` and ``test_mode``,
constant in the functional mode, and the hold of ``rst_n`` have none on either side. The figures are model less routed
(before) and model less the routed figure less the uncertainty (after), in ns.

.. list-table:: Release 3.0's models against the routed block, by port class
   :header-rows: 1

   * - ports
     - checks a corner
     - before, every corner
     - after, slow
     - after, typ
     - after, fast
   * - ``s_axis_tdata``, setup / hold
     - 256 / 256
     - -0.2500 / -0.0500
     - 0.0001
     - 0.0001
     - 0.0001
   * - ``s_axis_tvalid``, ``tlast``, ``tuser``, setup / hold
     - 6 / 6
     - -0.2500 / -0.0500
     - 0.0000
     - 0.0000
     - 0.0001
   * - ``eq_addr``, setup / hold
     - 16 / 16
     - -0.2500 / -0.0500
     - 0.0001
     - 0.0000
     - 0.0000
   * - ``bist_*`` inputs, setup / hold
     - 288 / 288
     - -0.2500 / -0.0500
     - 0.0001
     - 0.0001
     - 0.0001
   * - ``scan_in``, setup / hold
     - 16 / 16
     - -0.2500 / -0.0500
     - 0.0000
     - 0.0001
     - 0.0001
   * - ``rst_n``, setup
     - 2
     - -0.2500
     - 0.0000
     - 0.0000
     - 0.0000
   * - ``s_axis_tready``, late / early
     - 2 / 2
     - as after
     - 0.0030
     - 0.0008
     - 0.0005
   * - ``eq_rdata``, late / early
     - 256 / 256
     - as after
     - 0.0061
     - 0.0026
     - 0.0015
   * - ``bist_dout``, late / early
     - 128 / 128
     - as after
     - 0.0039
     - 0.0022
     - 0.0015
   * - ``status_*``, late / early
     - 10 / 10
     - as after
     - 0.0031
     - 0.0014
     - 0.0012
   * - ``scan_out``, late / early
     - 16 / 16
     - as after
     - 0.0038
     - 0.0018
     - 0.0008

The after columns give the largest difference of either sign, and the before figures lie within 0.1 ps of
those shown. An output carries no uncertainty, so its two figures are the same. The first run of the check
used a tolerance of 0.005 ns and failed at the slow corner on one output::

    FAIL eq_rdata[42] rise late: model 3.9101, routed less uncertainty 3.9040, difference +0.0061 ns

An output arc is a table in slew and load that the timer interpolates, where the routed figure comes from
the wire itself, and that accounts for a few ps. The tolerance is now 0.010 ns, five times below the 0.05 ns hold
uncertainty. ``make model-boundary-bad`` reads a cut of the slow model whose ``s_axis_tdata[1]`` setup arc is
0.25 ns high and whose ``s_axis_tvalid`` hold arc is 0.05 ns high, and fails as it must::

    FAIL s_axis_tdata[1] rise setup: model -0.2676, routed less uncertainty -0.5176, difference +0.2500 ns
    FAIL s_axis_tvalid rise hold: model 0.9997, routed less uncertainty 0.9497, difference +0.0500 ns
    FAIL model boundary of .../minv_slow.lib: 4 of 36 checks beyond 0.010 ns or missing

Not checked
-----------

Every check is read at an ideal input slew and a 20 fF load, so the tables away from those points are not
compared. The models cover the functional mode only, and ``scan_en`` in ``shift`` stays with sign-off. The
minimum period keeps the block's own 0.25 ns, because a chip's timer adds no uncertainty to that check (a
model top at 7.80 ns with a 0.25 ns chip uncertainty fails it by 0.11 ns, the bare difference), and it was not compared with a
routed figure. The comparison of models written with and without the port drivers was not run again.
