Release 2.0
===========

Run 27 is the release run of commit f72b16b. In a fresh clone of that commit, with an empty build folder,
``make signoff`` rebuilt every stage from synthesis to the GDS and ran the sign-off command and the
project's own checks (11 min 58 s on 8 threads). ``make views`` then wrote the hand-off views (26 s), and
``signoff run signoff/minv.toml --release`` judged the same build (8 min 50 s). The verdict lines::

    make signoff:           SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff ... --release:  SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs passed the record check (23 of 23 figures within their bounds of ``runs/signoff.csv``, written by
run 26's record run). The rebuilt database ``9_eco.odb`` and the routed DEF are identical byte for byte to
run 26's, and the GDS differs from run 26's only in the dates of its library and structure records. The
figures equal run 26's: setup slack +0.231 ns, hold slack +0.089 ns, 49,443 placed cells after the ECO
(836,680 um2 of cells), 62.2 mW, 0.112% static drop, 0 DRC markers, LVS passed. Every project check passed
(stages, fanout, clocks, latency, scan shift, reset states), and each bad input failed as it must; on the
same build ``make check-lef`` passed 6 of 6 on the released abstract and ``make check-floorplan`` passed.

.. list-table:: Release 2.0 against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - release 2.0 (run 27)
   * - synthesized cells
     - 51,363
     - 37,930
   * - placed cells after the ECO
     - 64,175
     - 49,443
   * - die
     - 2,444.16 x 1,629.18 um
     - 2,341.92 x 1,561.14 um
   * - LATENCY
     - 71 cycles
     - 73 cycles
   * - setup / hold slack (sign-off)
     - +0.240 / +0.129 ns
     - +0.231 / +0.089 ns
   * - power, sustained workload, typical corner
     - 62.0 mW
     - 62.2 mW
   * - static drop, fed over the TopMetal1 pins
     - 0.107%
     - 0.112%
   * - registers' clock spread, slow corner
     - 0.396 ns
     - 0.272 ns

The notes that the release run printed, each under its check::

    PASS  crossings    8 of 8 items passed
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched (and 7 more)
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed
            note: 28 points in constant functions, or in code that constants switch off, are not counted
    PASS  corners      15 of 15 items passed
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  mutants      2 of 2 items passed
            note: survivor 20 (all): rtl/minv_ram_in.sv:19: u_bist.in_ren stuck at 1 at pin A_BIST_REN of u_input_banks.u_in_bank2.u_macro
            note: survivor 21 (all): rtl/minv.sv:313: '~out_write_word' inverted in 'out_write_valid & ~out_write_word', in the logic of u_status.singular_load
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  constrained  26 of 26 items passed
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  power        3 of 3 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 30 pin shapes on TopMetal1; VSS over its 31 pin shapes on TopMetal1
    PASS  routing      6 of 6 items passed
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 26 of 22514 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: the kit's SRAMs
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

The crossings check takes ``scan_en`` as 0 in ``shift`` now that the mode leaves it free; the chains are
shifted by ``make check-scan`` instead, which passed in the same run.

Not run, and why:

* The kit's extra DRC rules, which a release of over 10,000 cells leaves out. They ran on run 26's layout,
  which this run rebuilt byte for byte, in a configuration of their own (``signoff/minv_drc_extra.toml``),
  with no marker (``11-revision-2-closure.rst``).
* The density rules, because the flow places no metal fill; the chip's fill covers the block.
* The checks that print N/A: nothing is frozen, no committed view is compared with a rebuilt one, no macro is
  a hardened block, and the project lists no planted fault.

The manifest that ``make views`` wrote names commit f72b16b and the database ``9_eco.odb`` (sha256 beginning
8095dd29); the views are not committed. The same commit passed ``.ci/run`` in a fresh clone with an
empty HOME (5 passed, 0 failed, 5 min 44 s).

After the release, the scan check was found to pass a chain list in another order than the netlist's
stitching (design review DR-19). The release ran the earlier check; the stricter one, at commit 39b6aee,
passes on run 26's routed netlist and chain list, which the release rebuilt byte for byte, so the released
chain list is in the netlist's order.
