Buffer status bench
===================

``tests/buffer_status/buffer_status_tb.sv`` judges ``STATUS`` bits 2 and 3
(buffer A and buffer B hold an event) while events stream back to back.
The main bench reads ``STATUS`` while streaming and judges the sweep, idle
and clear bits there. It judges the buffer bits only when nothing is in
flight and after one beat of an event, and while a stopped sweep drains
only that the design is not idle with a full buffer. The plan's
verification section says how the bench judges each read. Both blocks'
sign-off settings take it as an extra bench with two runs, ``+events=12``
(a 2.9 ns ring) and ``+ring_ns=10 +events=24``, so the coverage and mutant
checks of ``make ci`` run it.

The fault that it catches
-------------------------

The fault is one operator of ``rtl/loader.v``, line 133:

.. code-block:: text

   assign release_now[0] = release_west & release_east & ~release_west_tag & ~release_east_tag;   (RTL)
   assign release_now[0] = release_west | release_east & ~release_west_tag & ~release_east_tag;   (fault)

The farthest matchers of both directions release a buffer in the same
cycle with the same tag, so the fault differs from the RTL only when they
release buffer B: it then clears buffer A's flag too. With events back to
back, buffer A takes its next event about ten cycles before buffer B's
release, so buffer A reads as empty for the rest of that event's sweep.
``pix_ready`` does not show it, because a running sweep keeps it low
until address 250 whatever the flags say, and the tracks are unchanged.
``STATUS`` bit 2 is the output that shows it.

Runs
----

On commit ab4eb45, in the working checkout and in a copy of it with the
fault planted, with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make bench``, ``fornax_lnk``
     - as committed
     - PASS for lock, design, bench (99 s), coverage (108 s) and mutants
       (352 s); survivors 0, 4, 7 and 12, as before
   * - ``make bench``, ``fornax_lnk8``
     - as committed
     - PASS for lock, design, bench (114 s), coverage (132 s) and mutants
       (510 s); survivors 11, 91 and 98, as before
   * - ``signoff run signoff/fornax_lnk.toml --only bench``
     - fault
     - bench passes: the twelve runs of the main bench do not see the fault
   * - ``signoff run signoff/fornax_lnk.toml --only coverage,mutants``
     - fault
     - ERROR in both: "run events=12 of buffer_status_tb does not pass:
       ... buffer A empty 23 to 64 cycles after the last beat of event 2";
       the mutant check stops with no mutant on
   * - ``signoff run signoff/fornax_lnk8.toml --only coverage,mutants``
     - fault
     - ERROR in both, with the same message

``make bench`` on commit 6119be6 passes again for both blocks, with the
same survivors. The bench alone of that commit (ab4eb45's, less an unused variable
and an unread output), compiled with the RTL of each block and run from the
simulator's command line at 0.98 ns, passes on the committed RTL (50
reads in the first run, judged full 21 and 20 times and empty 23 and 21
times for A and B in the base, 21, 20, 22 and 21 in the derivative; 30
reads in the second, 7, 6, 9 and 8 in both) and fails on four bad copies:

.. list-table::
   :header-rows: 1

   * - Change to the RTL
     - Reads failed, first run / second run
   * - the fault above
     - 18 / 7 in both blocks
   * - the same operator in ``release_now[1]`` (buffer B)
     - 20 / 6, base
   * - buffer A's flag never cleared by a release
     - 146 / 84, base
   * - bits 2 and 3 of ``STATUS`` swapped
     - 80 / 26, base

With ``+ring_ns=10 +events=4`` it fails on the committed RTL, as it
should: only one read per buffer falls where it can be judged full, fewer
than the three that it needs. The first run also passes at 0.869 ns.
