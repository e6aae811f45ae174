Whole sign-off on the frozen RTL
================================

``signoff run signoff/minv.toml --record`` on the routed and streamed layout of the frozen RTL (the
work tree at commit dca7866 with the routed stages of ``make gds timing``), 9 min 43 s on 8 threads. The
verdict line::

    SIGNOFF PASS minv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Report lines that carry a note::

    PASS  drc          3 of 3 items passed, 571 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 577 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  crossings    6 of 6 items passed, 106 s
            note: listed with a reason, and not verified: other/rst_n
    PASS  ir           2 of 2 items passed, 378 s
            note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 32 pin shapes on TopMetal1
    PASS  rtl          7 of 7 items passed, 407 s
            note: not a full proof: 30 of 24312 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 200 s
            note: survivor 20 (all): rtl/minv_ram_in.sv:19: u_bist.in_ren stuck at 1 at pin A_BIST_REN of u_input_banks.u_in_bank2.u_macro
            note: survivor 21 (all): rtl/minv.sv:313: '~out_write_word' inverted in 'out_write_valid & ~out_write_word', in the logic of u_status.singular_load

.. list-table:: Main figures (runs/signoff.csv, written by the run)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func and bist
     - +0.195 ns
   * - hold slack, worst (fast corner)
     - +0.118 ns
   * - shift mode setup, slow corner
     - +28.96 ns
   * - clock latency / skew / slew
     - 2.01 ns / 0.274 ns / 71 ps
   * - placed cells / synthesized cells
     - 64,026 / 51,355
   * - die / core
     - 2,444.16 x 1,629.18 um / 2,424.00 x 1,606.50 um
   * - utilization over the whole core
     - 50.6%
   * - power (workload run)
     - 61.8 mW
   * - static IR drop
     - 0.10% (1.26 mV)
   * - router violations, DRC, LVS
     - 0, 0, passed
   * - coverage, lines and branches
     - 100%, 98.2%
   * - mutants, all and control
     - 93.3% (28 of 30), 100%

The DRC ran the kit's main rules. The extra rules run on one core and take over an hour at this size, and a
release of over 10,000 cells leaves them out, so ``[decks] extra_rules = false`` says so in the
configuration; the density rules were not run, because the flow places no metal fill. The IR drop is fed
over all 32 TopMetal1 pin shapes of each rail, as the chip's TopMetal2 grid would feed them; with bumps or a
coarser chip grid the figure would be larger.

The project's own checks (``make checks checks-bad``) on the same database::

    PASS every arithmetic stage reaches 4.17 ns
    PASS worst datapath flop drives 24 loads
    PASS every sram clock pin is early by 0.6 to 1.0 ns
    PASS LATENCY 71 cycles, at most 80
    PASS 8 chains of 904/904/904/904/904/904/903/903 flops shift at 40 ns
    PASS s_axis_tready and status_* known, bist_dout zero, for 204 cycles from the internal reset

and each of their bad inputs fails as it must. The stage figures run from 6.11 to 7.06 ns (lane 1's second
stage is the one over the plan's "about 7 ns"); SRAM clock pins are 0.73 to 0.86 ns early.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit 4c196db rebuilt every stage from synthesis to the GDS and gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the figures within 2% of ``runs/signoff.csv``, and every project check passed again, each bad input
failing as it must. The same clone passed ``.ci/run`` (5 passed, 0 failed).
