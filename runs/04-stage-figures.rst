Stage figures
=============

The stage script (``make check-stages``) measures every arithmetic register-to-register stage between the
bank read register and the packer at the slow corner. On the first routed database three were under half
the period::

    renormalizer K2b stage 1    3.866 ns
    renormalizer K2b stage 2    3.959 ns
    newton glue x1              4.141 ns

K2b was the group of one member (``d1sq``): its first stage had no maximum to find and its second a fixed
shift. The ``x1`` glue was a clamp alone. The fix moved ``d1sq`` into K2, whose renormalizer already takes
mixed raw exponents, and let the lane that forms ``x0 z0`` clamp ``x1`` in its second stage, so ``x1``
reaches the store one cycle earlier. Merging K2b left every W value under ``2 E2``, which removed the adder
from KW's first stage (3.82 ns), so the W values joined KN as well. The scheduler's model and checker follow
both changes; the schedule stays at a latency of 71 cycles and the store falls from 1,295 to 1,275 bits.

.. list-table:: Clock-tree database, placement parasitics (ns)
   :header-rows: 1

   * - stage
     - before
     - after
   * - lanes, stage 1
     - 6.57 to 6.96
     - 6.50 to 6.72
   * - lanes, stage 2
     - 6.75 to 7.02
     - 6.67 to 7.17
   * - K2b stage 1 / stage 2
     - 3.95 / 3.86
     - removed
   * - KW stage 1 / stage 2
     - 5.01 / 6.84
     - removed
   * - K3 stage 1
     - 7.00
     - 7.07
   * - KN stage 1
     - 6.86
     - 7.07
   * - glue x1
     - 3.92
     - removed (6.17 inside lane 5's stage 2)
   * - packer stage 1 / stage 2
     - 6.92 / 6.91
     - 6.60 / 6.62

Every arithmetic stage is now 5.48 to 7.17 ns; five stages lie slightly over the plan's "about 7 ns". All
bench runs pass, the mutant bars hold (27 of 30 and 20 of 20), and the model's accuracy at condition up to
100 is unchanged on random tones (worst 8.0e-4). Sharing an exponent costs ``d1sq`` bits when the Schur
complement is small against ``d1``: with the off-diagonal blocks scaled by 1/8 and condition up to 1,000 the
median error rose from 1.0e-4 to 3.8e-4, inside the model test's bar.
