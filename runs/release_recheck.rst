Release 1.0, rechecked from a clean checkout
============================================

Release 1.0 was rebuilt on another machine of the same kind with ``make
signoff`` on a clean clone of commit 18123ef, an empty build folder and an
empty home directory. It exited 0 in 1 hour 57 minutes. ``fornax_lnk``
ended with SIGNOFF PASS (29 passed) and ``fornax_lnk_b`` with SIGNOFF OPEN
on its frozen check and goal alone. The timing, hold, power, IR drop, area
and bench figures equalled the README's to the last digit. Our own closure
run of commit f9b2046 took 56 minutes on this machine's 15 cores, so run
times in these records are figures of the machine that ran them and say
nothing of another.

One figure differed. The mutant check caught 26 of 30, not 27. Mutant 0
(``rtl/lane_group.v`` line 204, ``u_matcher[2].u_cell.u_west.busy`` stuck
at 0) survived with the ``selects`` run as its last run, and its proof log
was empty. The bar of 26 was met with nothing to spare.

Cause
-----

Mutant 0 cannot change an output, so no bench run can catch it by a
mismatch. ``busy`` is one input of the matcher's clock-gate enable, with
the busy terms of the matcher's east lane group beside it. Matcher 2's west
group takes the masks from west stage 1 and its east group from east stage
3. Both banks start from the same sweep strobes through equal registers,
and every stage is cleared by the same reset, so the east group sees the
same sweep exactly two cycles later (``east_valid`` at cycle t equals
``west_valid`` at t - 2). A sweep runs 256 cycles without a gap, and a reset
clears every valid of the pipeline at once. Cycle by cycle:

* ``hit_valid`` at t is ``west_valid`` at t - 1. When ``west_valid`` has
  fallen at t, the sweep ended at t - 1 after 256 cycles, so ``west_valid``
  at t - 2, which is ``east_valid`` at t, is 1.
* ``compare_valid`` at t is ``west_valid`` at t - 2, which is ``east_valid``
  at t.
* ``winner_valid`` at t is ``west_valid`` at t - 3, which is the east
  group's ``hit_valid`` at t.
* The west group folds at cycle f and the east group at f + 2. The east
  group's ``compare_valid``, ``winner_valid`` and ``done_valid`` hold the
  enable from f + 1 to f + 3, and both ``done_valid`` fall at f + 4.

So whenever the west group is busy, another term of the enable is already
1, and the enable and ``units_busy`` are the same in every cycle. Only a
sweep of one cycle could show the fault, and the sweep controller cannot
produce one. The mutant check replaces a mutant that its prover shows to
change no output, but the prover stops at a CPU limit of 20 s that
``patience`` does not raise. On this machine it proved mutant 0 equivalent
in 3.7 s in one run (27 of 30, with mutant 31 drawn in its place and caught
by ``tracks``) and was cut off in another run under a load of 17 (26 of 30,
its log ending at "Reached limit on the number of timeframes (8)"). The
count therefore reads 26 or 27 of 30 with the same RTL, bench and command,
depending only on the machine's load while the prover runs.

What was run
------------

* The mutant check alone, with mutant 0 proved and replaced: 27 of 30 and
  20 of 20. All twelve bench runs with mutant 0 on: every run passed.
* A monitor in a scratch copy of the RTL, outside the repository, over all
  twelve runs: matchers 1 and 2 never had the west group busy alone, and
  ``east_valid`` was always ``west_valid`` two cycles earlier (405,509 busy
  cycles in ``selects``). The same monitor, with one-cycle sweeps forced in
  a copy of the sweep controller, counted 48 such cycles in ``paced``, so it
  can fire.
* ``make bench`` under a load of 17: 26 of 30 (survivors 0, 4, 7 and 12)
  and 20 of 20, coverage 100% of lines and 99.22% of branches.

No bench test was added for mutant 0, since none can catch it. The README
gives the base's mutant count as the range that the runs have read. The
later ``make signoff`` on a clean clone of commit 36f3d01 (73 minutes here,
both blocks) again ended the base with SIGNOFF PASS, left its rows of
``runs/signoff.csv`` unchanged, and caught 27 of 30 and 20 of 20.
