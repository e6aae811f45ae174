Release 1.0
===========

Run 12 is the release run of commit 7046333. In a fresh clone of that commit, with an empty build folder,
``make signoff`` rebuilt every stage from synthesis to the GDS and ran the sign-off command and the
project's own checks (11 min 7 s on 8 threads). ``make views`` then wrote the hand-off views (21 s), and
``signoff run signoff/minv.toml --release`` judged the same build (8 min 30 s). The verdict lines::

    make signoff:           SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff ... --release:  SIGNOFF PASS minv: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs passed the record check (23 of 23 figures within 2% of ``runs/signoff.csv``, written by run 11).
The routed DEF was identical byte for byte to that of run 11, and the figures equal run 11's: setup slack
+0.240 ns, hold slack +0.129 ns, 64,175 placed cells, 62.0 mW, 0.107% static drop, 0 DRC markers, LVS passed.
Every project check passed, ``make check-lef`` passed 6 of 6 on the released abstract, and each bad input
failed as it must. The same commit passed ``.ci/run`` in a fresh clone with an empty HOME (5 passed, 0 failed,
4 min 21 s).

The notes that the release run printed, each under its check::

    PASS  crossings    6 of 6 items passed, 94 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 122 s
            note: 25 points in constant functions, or in code that constants switch off, are not counted
    PASS  corners      15 of 15 items passed, 146 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  mutants      2 of 2 items passed, 177 s
            note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 20 (all): rtl/minv_ram_in.sv:19: u_bist.in_ren stuck at 1 at pin A_BIST_REN of u_input_banks.u_in_bank2.u_macro
            note: survivor 21 (all): rtl/minv.sv:313: '~out_write_word' inverted in 'out_write_valid & ~out_write_word', in the logic of u_status.singular_load
    PASS  equiv        6 of 6 items passed, 194 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  constrained  26 of 26 items passed, 249 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  power        3 of 3 items passed, 256 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 327 s
            note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 32 pin shapes on TopMetal1
    PASS  routing      6 of 6 items passed, 330 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 347 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 30 of 24309 compare points rest on 20000 random cycles (u_datapath.u_mul_tree.g_group[0].u_renorm.g_capture[10].bit_length_q[4], u_datapath.u_mul_tree.g_group[0].u_renorm.g_capture[10].bit_length_q[5], u_datapath.u_mul_tree.g_group[0].u_renorm.g_capture[10].sticky_q and 27 more)
    PASS  lvs          11 of 11 items passed, 499 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 504 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

Not run, and why:

* The kit's extra DRC rules, which a release of over 10,000 cells leaves out. They ran on the same layout in
  a configuration of their own (``signoff/minv_drc_extra.toml``) with no marker (``08-closure.rst``).
* The density rules, because the flow places no metal fill; the chip's fill covers the block.
* The checks that print N/A: nothing is frozen, no committed view is compared with a rebuilt one, no macro is
  a hardened block, and the project lists no planted fault.

The manifest that ``make views`` wrote names commit 7046333 and the database
``9_eco.odb`` (sha256 beginning e2a830a0); the views are not committed.
