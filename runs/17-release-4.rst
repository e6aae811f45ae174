Release 4.0
===========

Run 42 signs off release 4.0, commit 95ae6eb, from a fresh clone with an empty build folder (the build
folder a link to an empty folder outside the clone), on 8 threads.

``make signoff`` rebuilt every stage from synthesis to the GDS, ran the sign-off command and then the
project's own checks and bad cases, in 20 min 46 s:

::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       9 of 9 items passed, 146 s
    PASS  record       23 of 23 items passed, 0 s
    PASS every arithmetic stage reaches 4.17 ns
    PASS worst datapath flop drives 24 loads
    PASS every sram clock pin is early by 0.6 to 1.0 ns
    PASS LATENCY 73 cycles, at most 80
    PASS 8 chains of 836/835/835/835/835/835/835/835 flops shift at 40 ns, listed in netlist order
    PASS s_axis_tready and status_* known, bist_dout zero, for 204 cycles from the internal reset
    PASS every gated load inside its gate's opening, every read of a tone's own value

Every bad case of ``make checks-bad`` failed with its stated message (twelve, among them the gate windows'
``gates_bad`` and the timing models' ``model_boundary_bad``). The routed database and the DEF are byte for
byte run 39's (``9_eco.odb`` fcc1a659, ``final.def`` 70c5a6a2), so every figure of ``runs/16-revision-4.rst``
holds for the release.

``make views`` then wrote the hand-off views in 31 s; the manifest names commit 95ae6eb and the database
fcc1a659.

``signoff run signoff/minv.toml --release`` on the same build, in 13 min 23 s:

::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels

Also run on the release layout, each in a folder of its own: ``make power-modes`` (run 39's database: idle
7.666 mW within its 10 mW goal, a new equalizer address in every cycle 62.273 mW), ``make model-boundary``
(1,990 checks a corner within 0.010 ns of the routed block less the uncertainty), ``make ir-feed`` and
``make equivalence`` (EQUIVALENT), and the kit's extra DRC rules (``signoff/minv_drc_extra.toml``: 862 rules,
0 markers, 2,020 s).

Not run: the density rules (no metal fill).
