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

Not run in the release: the density rules (no metal fill; run 62 below runs them and records them unmet).

Timing models (run 60)
----------------------

``make model-boundary`` then read run 59's slow, typical and fast models (``make views`` of commit fc11045,
database ad894b07) each in a top that holds only the block, and held every input and output check to the
routed block less the clock uncertainty that the views session wrote. Each corner passed with 1,990 checks
within 0.010 ns. The slow corner's table, from ``build/checks/model_boundary_slow.txt``
(seven of its 21 rows, the model's path made relative):

::

    class                  check   count  against routed        against routed less unc.
    stream data            setup     256  -0.2501 to -0.2499    -0.0001 to +0.0001
    stream ready           late        2  +0.0017 to +0.0027    +0.0017 to +0.0027
    equalizer data         late      256  -0.0005 to +0.0034    -0.0005 to +0.0034
    equalizer data         early     256  -0.0021 to -0.0001    -0.0021 to -0.0001
    BIST inputs            setup     288  -0.2501 to -0.2499    -0.0001 to +0.0001
    BIST inputs            hold      288  -0.0501 to -0.0499    -0.0001 to +0.0001
    scan out               late       16  -0.0015 to +0.0052    -0.0015 to +0.0052
    PASS model boundary of build/flow/views/minv_slow.lib: 1990 checks within 0.010 ns of the routed block less the uncertainty

The models carry no period, so one set serves both grades.

CI after the release
--------------------

CI on the landing of this record failed in one of its 17 steps, after 572 s; the part of its log that came
back did not name the step. Re-run here, twice side by side with 6 GB of free disk, the faults step failed
in both: the sign-off's faults check plants each fault in a copy of the project with its build folder,
several at a time, and after the benches at both periods the build folder held about 1 GB, so the copies
ran the disk out of space ("No space left on device", then simulator builds that stopped inside the
copies). ``.ci/run`` now runs the two faults steps first, while the build folder is still small (the copies
then took at most 2.4 GB of disk at once), and ends its log with the name and the last lines of each step
that failed. No check, bench or limit changed.

Antenna rules read strictly (run 61)
------------------------------------

The kit's antenna deck decides whether a gate's net is protected on the finished metal stack, so a net that
only a higher metal joins to its driver's diffusion is held to the protected limit on the lower layers too,
though its driver was not joined when those layers were etched. ``make antenna-strict``
(``scripts/antenna_strict.py``) runs the kit's deck from a copy in the build folder in which each layer's
cumulative ratio counts only the diffusion joined up to that layer, and every ratio is held to the
unprotected limit of 200. Its bad case (``make antenna-strict-bad``, in CI), one gate under a 20 x 20 um
Metal1 plate with no diode, fails it on seven rules, as it must.

``make antenna-strict THREADS=8`` on run 59's build (the release build's ``build/flow/layout/minv.gds``,
equal to the views' GDS), in 13 min 55 s:

::

    antenna rules, strict: 31 rules on build/flow/layout/minv.gds (minv)
    PASS 0 markers in 31 rules

``make antenna-strict`` is not part of ``make signoff``.

Density (run 62)
----------------

``signoff run signoff/minv_density.toml --only drc --out build/signoff/minv_density`` on run 59's build,
the configuration of ``minv.toml`` with the kit's density rules on, in 27 min 47 s. The block carries no
fill, so the check fails on the density minimums; the main rules gave no other marker:

::

    FAIL  drc          3 of 17 items passed, 1665 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1170.96, 780.57) in minv
            fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
            ...
    SIGNOFF FAIL minv (not signed off): 0 passed; failed: drc; ...

The passing items are ``gds/wires``, ``gds/cells`` and ``deck`` ("ran 862 KLayout rules, density"); the 14
failing ones are the global minimums of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 and the 800 x 800
um window minimums of Activ (2 windows), Metal1 (3), Metal2 (15), Metal3 (8), Metal4 (9) and Metal5 (15), 60
markers in all. No maximum failed. The density deck's log (``build/signoff/minv_density/drc/density.log``)
gives each layer's global density:

::

    Activ      Density % = 29.86%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.67%  [Min = 15.00%]
    Metal1     Density % = 23.77%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.87%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 20.15%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 19.62%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 11.11%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.07%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The check stays unmet on the block, with that reason; what the chip's fill must do is in
``doc/integration.rst`` (Fill and density). The configuration is not part of ``make signoff``.

The landed commit (run 63)
--------------------------

``make signoff`` from a fresh clone of commit 2136103 (this record's last change before run 63, holding the
CI order, ``make antenna-strict`` and ``signoff/minv_density.toml``) with an empty build folder, on 8
threads, in 47 min 43 s:

::

    SIGNOFF PASS minv: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       13 of 13 items passed, 142 s
    SIGNOFF PASS minv130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS minv-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS minv130-idle: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed and every bad case failed with its stated message. The routed database and the
DEF are byte for byte run 54's and run 59's (``9_eco.odb`` ad894b07, ``final.def`` 6c2446fe). CI on a fresh
clone of 5e6daff with an empty HOME: 17 passed, 0 failed, in 10 min 36 s.
