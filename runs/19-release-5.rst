Release 5.0
===========

Run 59 signs off release 5.0, commit fc11045, at both speed grades from a fresh clone with an empty build
folder (the build folder a link to an empty folder outside the clone), on 8 threads.

``make signoff`` rebuilt every stage from synthesis to the GDS, ran the sign-off command for the four
configurations one at a time and then the project's own checks and bad cases, in 50 min 53 s:

::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       13 of 13 items passed, 156 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS minv130: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       1 of 1 items passed, 55 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS minv-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS minv130-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS every arithmetic stage reaches 4.17 ns
    PASS registers within 0.30 ns, every sram clock pin early by 0.6 to 1.0 ns

Every project check passed and every bad case of ``make checks-bad`` failed with its stated message. The
routed database and the DEF are byte for byte run 54's (``9_eco.odb`` ad894b07, ``final.def`` 6c2446fe), so
every figure of ``runs/18-revision-5.rst`` holds for the release.

``make views`` then wrote the hand-off views in 35 s, with the constraints of both grades; the manifest names
commit fc11045 and the database ad894b07.

``signoff run --release`` on the same build:

::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels        (830 s)
    SIGNOFF PASS minv130: 31 passed; not applicable: frozen, rebuilt, levels     (676 s)

Also run on run 54's identical layout: ``make ir-feed``, ``make equivalence`` (EQUIVALENT), the every-cycle
power run of ``make power-modes`` (61.07 mW) and the kit's extra DRC rules (0 markers). CI on a fresh clone of
fc11045 with an empty HOME: 17 passed, 0 failed, in 12 min 3 s.

Not run: the density rules (no metal fill), and ``make model-boundary`` on revision 5's timing models, which
were written but not held to the routed block by that check.
