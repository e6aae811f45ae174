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

Not run: the density rules (no metal fill).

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

On run 59's GDS (``build/flow/layout/minv.gds`` of the release build, equal to the views' GDS), on 8 threads,
in 14 min 14 s:

::

    antenna rules, strict: 31 rules on build/flow/layout/minv.gds (minv)
    PASS 0 markers in 31 rules

``make antenna-strict`` is not part of ``make signoff``. Run 61 ran the script with the make target's
arguments, pointed at the release build's GDS (its path made relative above).
