Cases of the second plan review
===============================

Five cases from a second reading of the plan were turned into bench steps
and run on the RTL of commit b80c6a1 (loader of commit 3358f3e) with
``signoff run --only lock,design,bench,coverage,mutants``. Two of them
changed the design, and three confirmed behaviour that the specification
already fixed.

Admission one address earlier
-----------------------------

Slices must take every event in the same cycle, and the only way a source
can know that all of them are ready is through their ``pix_ready``
registers. The port budgets (50% of the period on each side) leave no time
for a combinational path from ``pix_ready`` back to ``pix_valid``, so a
real source registers the AND of all slices' ``pix_ready`` and answers a
cycle later. With admission at address 251 that cycle was lost on every
event. The bench's source was changed to the registered form, and the
workload run showed it:

.. code-block:: text

   admission at 251 (fault copy):  FIGURE cycles_per_event 257
   admission at 250 (3358f3e):     FIGURE cycles_per_event 256, latency_cycles 272

Moving admission to address 250 lets a same-cycle source (a single slice
with ``pix_valid`` already high) end an event at address 252, three cycles
before the running sweep is done. Its sweep now waits one cycle instead of
cutting the running sweep short. The restart run drives such a source and
measured latency 272 for the first event and 273 for each later one, still
256 cycles apart.

The first event after a core reset
----------------------------------

The loader used to discard beats up to the next ``pix_last`` after every
core reset, which threw away the first whole event. It now expects a first
beat. The framing run resets the core with the source idle, then after the
first and after the second beat of an event. The first event after the idle
reset is taken whole with ``FRAMING_ERRORS`` at 0, and each interrupted
event costs exactly one framing error. A copy of the design with the old
discard fails this run and the registers run.

Cases that held
---------------

Clearing ``run`` during a sweep, a ring reset in mid-packet and a core reset
right after the acknowledge of a ring read all behaved as the specification
states. A core reset of 8 ns was stepped one core cycle at a time over 53
offsets around the acknowledge. The reads came back done after the reset,
refused (11 of them) or kept, and 38 of the kept reads had the reset land
before the response left the node. None returned cleared data with a
success status. Copies with the response cleared by the reset, or with a cut
packet passed on, fail these runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cycles per event, registered source
     - 257
     - 256
   * - Latency, workload run
     - 272
     - 272
   * - Events lost after each core reset
     - 1 whole event
     - only the interrupted tail
   * - Bench runs, CPU time
     - 18.6 s
     - 26.8 s
   * - Coverage, lines and branches
     - 100% and 99.2%
     - 100% and 99.2%
   * - Mutants caught, seed 1
     - 25 of 30
     - 25 of 30

The mutant bar stays missed by one. The five survivors cannot change an
output that a run reaches in its time, and signoff/pending gives each
reason. A draw with seed 2 catches 27 of 30. No fault copy was made for the
stop during a sweep.

One weakness of the bench was seen in passing and is left as it is. Run on
the RTL with every register started at one, the bench reports ``pix_ready``
high during a core reset at 0.49 ns, because ``rst_core_n`` is low from
time 0 with no falling edge, so the reset synchronizer's asynchronous clear
has not acted yet in the simulation, and the check has no grace cycle. The
sign-off's gate-level runs from all ones pass, and it never runs the RTL
from ones.
