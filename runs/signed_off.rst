Base signed off
===============

The block was rebuilt from an empty build folder at commit 7fe1e75 (RTL
3358f3e, layout scripts b15ac9c) with ``make final views``, ``make eco
eco-views eco-checks`` and the project's own checks. At 8 threads the
layout took 2 minutes 52 seconds to the hand-off views. Its figures are
those of the last base, so the layout repeats:

.. code-block:: text

   timing: 6_final at 943 ps (extracted), setup WNS 71.5 ps TNS 0.0 ps at slow, hold WNS 8.2 ps TNS 0.0 ps at fast, hold WNS 15.2 ps at slow
   timing: 6_final at 980 ps (extracted), setup WNS 90.0 ps TNS 0.0 ps at slow, hold WNS 8.2 ps TNS 0.0 ps at fast, hold WNS 15.2 ps at slow
   eco: round 1 touched 0 of 66060 instances (0.00%, at most 1981), margins 40 ps setup and 3 ps hold already met
   eco: final DEF equals the base's

Mutant bar
----------

The front-end run (``make bench``) caught 26 of 30 mutants of the seed-1
draw, against a bar of 26 (85%), and 20 of 20 in control logic. The
change from the earlier runs is survivor 0, the ``busy`` output of the
west lane group of matcher 2 stuck at 0. The command now proved it
equivalent ("Networks are equivalent" after 2.9 s of its 20 s limit) and
drew another mutant in its place, which the bench caught. Earlier runs
with the same RTL, bench, draw and command version (1.6d) ended with
"0 others proved equivalent". We did not find out why the proof ends
now. The bar is met exactly, so it rests on that proof.

The four survivors left are these. Three cannot change an output, and
the fourth needs a longer run than the bench allows. They are listed here
as weaknesses of the bench, and none has a better test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - 4, ``combine`` stuck at 1 in the result register of matcher 5
     - The register then follows the two groups' results in every cycle,
       but the resolver reads it only after the combine, when both hold
       the event's results.
   * - 7, the low-half capture of ``EVENT_COUNT`` inverted
     - The high half is zero until 65,536 events have been sent, which
       takes 16.8 million cycles. The same fault in ``FRAMING_ERRORS``
       is caught, since framing errors come a few cycles apart.
   * - 12, bit 1 of the ring node's ``word_index`` inverted
     - The index then runs 2, 1, 0, 3 through a packet, and only the
       value 3, on the last data word, is used.
   * - 14, ``take`` stuck at 1 in the copy of ``access_address``
     - The copy is then made in every cycle, but the ring node holds the
       address while the request is up, and the core reads the copy only
       while it answers that request.

Whole sign-off runs
-------------------

With the two mutant rows taken out of signoff/pending, the whole run of
``fornax_lnk`` (``signoff run signoff/fornax_lnk.toml --record``, 12
minutes) ended with SIGNOFF PASS. ``runs/signoff_full.txt`` holds its
summary lines. The stepping B run (``fornax_lnk_b``) passed every check
but the frozen check and the goal that needs its figures, which are
still open as faults of the command (``runs/signoff_full_b.txt``). The
frozen check was also run alone before the whole run, with the same
result after 6 seconds, with no tool log in its folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - This run
   * - Verdict, base
     - OPEN (mutants)
     - PASS
   * - Mutants caught, all and control
     - 25 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Setup slack at 980 ps, ``func`` SS / TT / FF
     - +95.3 / +207.0 / +258.9 ps
     - +95.3 / +207.0 / +258.9 ps
   * - Hold slack, SS / TT / FF
     - +13.6 / +9.4 / +6.9 ps
     - +13.6 / +9.4 / +6.9 ps
   * - Setup slack at 943 ps (stepping B), ``func`` SS
     - +76.8 ps
     - +76.8 ps
   * - Core skew SS / TT / FF
     - 46.5 / 34.5 / 30.0 ps
     - 46.5 / 34.5 / 30.0 ps
   * - SLVT share
     - 3.1%
     - 3.1%
   * - Idle power
     - 10.41%
     - 10.41%

The four-state reset simulation (RTL and netlist), the scan flush of the
16 chains (846 shift cycles) and the idle power check passed on this
build as well.

Rebuild from a clean clone
--------------------------

``make signoff`` then ran on a fresh clone of commit e16d7a6 with an empty
build folder and an empty home directory (49 minutes 40 seconds on 15
cores). Synthesis, layout, stepping B, the hand-off views, the project's
own checks and both sign-off runs came out with the same figures as
above, to the last digit that the reports print:

.. code-block:: text

   SIGNOFF PASS fornax_lnk: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN fornax_lnk_b (not signed off): 27 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults
   clock_skew: SS, 11291 registers and 12 SRAMs, latency 279.1 to 325.6 ps, skew 46.5 ps (limit 80 ps)
   slvt_share: 66048 cells, LVT 2732, RVT 61254, SLVT 2062, SLVT share 3.1% (limit 25%)
   idle_power_pct 10.41
   eco: round 1 touched 0 of 66060 instances (0.00%, at most 1981), margins 40 ps setup and 3 ps hold already met

The lock check had nothing to compare in that clone, since the locked
limits' source lies outside it. It passed in the working checkout. The
frozen check of stepping B was run again on its own
(``--only frozen,placement,goals``) and stopped as before with
"frozen.start is the final layout itself".
