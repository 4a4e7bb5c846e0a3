make signoff from a clean checkout, after the closure fixes
============================================================

``make signoff`` ran in a fresh clone of commit 4cf8754, with build/ linked to an empty folder
under /var/cache, in 48 minutes. It rebuilt both levels from the RTL to GDS, ran the whole
sign-off of each level and the project's own checks. Both layouts came out bit for bit as those of
``top_signoff_2`` (the same DEF checksums), and sign-off's record check found every figure as
recorded there.

::

    SIGNOFF OPEN ppu_lane (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN borage_ppu (not signed off): 30 passed; open: levels
    sign-off failed: checks

The target fails on one of the project's own checks, the top's scan chain clocks (0.546 ns at the
slow corner, 0.351 ns at the fast), which stands in ``signoff/pending``. Every other own check
passed with the figures of ``top_signoff_2``: flat timing (setup +0.253 ns, hold +0.077 ns), flat
insertion, port clocks, offsets, hold buffers, outline, IR drop, the lane's chain clocks, scan
shift through every chain of both routed netlists and the four-state runs.

CI from a fresh clone of the same commit, with an empty HOME: 11 passed, 0 failed, in 12 minutes,
coverage included.
