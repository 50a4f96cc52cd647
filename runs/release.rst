Release 1.0
===========

Release 1.0 is cut from the build of the closure run (``runs/closure.rst``):
``make signoff`` on a fresh clone of commit f9b2046, with an empty build
folder and an empty home directory. The release runs then judged that same
build, from the same clone, with the release bars, which run every check
and every deliberate fault and allow nothing open. Later commits change
only documents and records, so the views of that build are the release's.

.. code-block:: text

   signoff run signoff/fornax_lnk.toml --release --out build/signoff/release
   signoff run signoff/fornax_lnk_b.toml -D base=build/flow -D flow=build/flow_b --release --out build/signoff/release_b

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fornax_lnk: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL fornax_lnk_b (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The base passed with nothing open, in 38 minutes 30 seconds on 15 cores.
Stepping B passed every other check, in 14 minutes 44 seconds. A
release takes no pending row, so the frozen check and the
``eco_instances_pct`` goal, open in every whole run as faults of the
command, fail here. The frozen check stops with "frozen.start is the
final layout itself", because the ECO round changed nothing (0 of 67,837
instances) and stepping B's database is the base's, and the goal needs
that check's figures. Stepping B is therefore not released as signed off.
Its views are the base's layout timed at 943 ps.

Release bars
------------

The lines of the base's run that the release bars bear on:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 1448 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 831 s
   PASS  bench        16 of 16 items passed, 122 s

The mutant bar counts only the design's own bench at a release, which is
all this project has: 27 of 30 caught (bar 26) and 20 of 20 in control
logic. The record check compared the run's main figures with
``runs/signoff.csv`` from the closure run, and all were within 2%.

Own checks
----------

Each own check passed on the build and failed on its deliberate fault:

.. code-block:: text

   unreset_run | the command exited with 2 and printed 'RESET FAIL'
   cut_scan_chain | the command exited with 2 and printed 'SCAN FAIL'
   slvt_everywhere | the command exited with 2 and printed 'slvt_share: FAIL'
   split_clock_vt | the command exited with 2 and printed 'clock_skew: FAIL'
   ungated_clocks | the command exited with 2 and printed 'idle_power: FAIL'

On the build itself, in the closure run:

.. code-block:: text

   clock_skew: SS, 11291 registers and 12 SRAMs, latency 279.1 to 325.0 ps, skew 45.9 ps (limit 80 ps)
   slvt_share: 67825 cells, LVT 2732, RVT 63028, SLVT 2065, SLVT share 3.0% (limit 25%)
   RESET PASS (RTL and synthesized netlist)
   SCAN PASS: 16 chains flushed, 846 shift cycles
   idle_power_pct 10.32

Hand-off views
--------------

``make views`` and ``make eco-views`` wrote the views of both revisions
into ``build/flow/views`` and ``build/flow_b/views``: netlist, SPEF, GDS,
abstract LEF, timing models at SS, TT and FF, each written in a session of
its own from constraints without driving cells, and the SDC of each mode.
The Fornax-LNK integration notes, Hand-off views, list them with what
rests on the typical-only SRAM model.
