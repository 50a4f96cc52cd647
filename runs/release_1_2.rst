Release 1.2
===========

Release 1.2 is both blocks, the base ``fornax_lnk`` and the eight-cell
derivative ``fornax_lnk8``, in both revisions, with the scan chains
stitched a second time after the clock tree (``scan_restitch.rst``). It
replaces the layouts of releases 1.0 and 1.1; nothing in the function, the
outline, the pins, the SRAM placement, the grid or the tree's structure
changed. It is cut from the build that ``make signoff`` made on a fresh
clone of commit 4e930dc, with an empty build folder and an empty home
directory. The release runs then judged that same build, from the same
clone, with the release bars. Later commits change documents and records,
which no build step reads, so the views of that build are the release's.

.. code-block:: text

   make signoff
   signoff run signoff/fornax_lnk8.toml --release --out build/signoff/release8
   signoff run signoff/fornax_lnk.toml --release --out build/signoff/release
   signoff run signoff/fornax_lnk8_b.toml --release --out build/signoff/release8_b
   signoff run signoff/fornax_lnk_b.toml --release --out build/signoff/release_b

Build
-----

``make signoff`` ran 1 hour 51 minutes on this machine's 15 cores. During
its build, CI on a clean clone of the same commit and two rebuilds of
release 1.1's layouts (for the counts in ``scan_restitch.rst``) shared the
machine; the four sign-off runs had it alone. It gave:

.. code-block:: text

   SIGNOFF PASS fornax_lnk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN fornax_lnk_b (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fornax_lnk8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN fornax_lnk8_b (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed in each run (the clone's folder had the locked files
beside it): none of the 8 locked files, the four bench files and the four
limits files, was missing or changed, every pending row is allowed, and the
run's locked limits file is included. ``signoff lock`` in the working
checkout passed too. ``record`` is N/A in a ``--record`` run, which writes ``signoff.csv`` rather
than judging it; the file in this commit is as those runs wrote it.
Excerpts are ``signoff_full.txt``, ``signoff_full_b.txt``,
``signoff_full8.txt`` and ``signoff_full8_b.txt``.

The build reproduced both blocks' placed DEFs of release 1.1 bit for bit.
The derivative's die goal was judged, 41,072 um2 against at most 41,073.
Mutants: base 27 of 30 (survivors 4, 7 and 12) and 20 of 20 in control
logic; derivative 29 of 30 and 18 of 20 (survivors 11, 91 and 98), as in
release 1.1. The project's own checks all passed on both blocks: four-state
reset on the RTL and the netlist, the scan flush of all sixteen chains in
the new order (846 shift cycles in the base, 1,046 in the derivative), idle
power, core skew, SLVT share, and the floorplan and scan targets on the
placed and the routed layout.

Release runs
------------

Both revision A release runs, in the same clean clone, right after
``make signoff``, with the machine to themselves:

.. code-block:: text

   SIGNOFF PASS fornax_lnk8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS fornax_lnk: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``fornax_lnk8`` took 48 minutes 26 seconds and ``fornax_lnk`` 36 minutes
15 seconds. In both, lock passed on all 8 locked files and record on 19 of
19 figures, against the ``signoff.csv`` that the ``--record`` runs had just
written. Mutants: derivative 29 of 30 and 18 of 20, base 27 of 30 and 20 of
20. Every deliberate fault was caught, each planted by its make target of
``scripts/faults.mk`` (no entry names a build folder any more):

.. list-table::
   :header-rows: 1

   * - Fault
     - Check that caught it
     - ``fornax_lnk``
     - ``fornax_lnk8``
   * - ``unreset_run``
     - ``make reset-sim``: RESET FAIL
     - caught
     - caught
   * - ``cut_scan_chain``
     - ``make scan-sim`` on the new chain order: SCAN FAIL
     - caught
     - caught
   * - ``slvt_everywhere``
     - ``make check-slvt-as-built``: slvt_share: FAIL
     - caught
     - caught
   * - ``split_clock_vt``
     - ``make check-skew-as-built``: clock_skew: FAIL
     - caught
     - caught
   * - ``ungated_clocks``
     - ``make idle-power``: idle_power: FAIL
     - caught
     - caught
   * - ``base_outline``
     - ``make check-floorplan-as-built``: check_floorplan: FAIL
     - not listed (the derivative's own)
     - caught

Each command exited with 2 and printed the line in the table.

Both stepping B release runs followed in the same clone:

.. code-block:: text

   SIGNOFF FAIL fornax_lnk8_b (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fornax_lnk_b (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

They took 20 minutes 11 seconds and 15 minutes 40 seconds. Lock and record
passed in both (record on 19 of 19 figures). The release bars allow nothing
open, so the two items that the whole runs left open on the pending list
(frozen, and the goal ``eco_instances_pct`` that needs the frozen check's
figures) end as errors there, with the same messages: "frozen.start is the
final layout itself" and "this run measured no figure cells_added". No
other check failed. Neither stepping B is released as signed off; its
views are revision A's layout written at 943 ps, and each round's own count
(0 instances touched) stands in for the frozen check. ``faults`` is N/A,
since no deliberate fault is listed for stepping B: its own checks are
revision A's on the same layout.

Stepping B
----------

Neither block's stepping B round touched anything:

.. code-block:: text

   fornax_lnk   eco: round 1 at 943 ps, before, setup WNS 88.1 ps TNS 0.0 ps at slow, hold WNS 16.8 ps TNS 0.0 ps at fast
                eco: round 1 touched 0 of 62823 instances (0.00%, at most 1884), margins 40 ps setup and 10 ps hold already met
   fornax_lnk8  eco: round 1 at 943 ps, before, setup WNS 53.7 ps TNS 0.0 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast
                eco: round 1 touched 0 of 82113 instances (0.00%, at most 2463), margins 40 ps setup and 10 ps hold already met

Each stepping B database is therefore its revision A database, copied, and
both stepping B levels rest on the two ``tool:`` rows of
``signoff/pending``. On this build the command said, for both (times,
the pending reasons and the list of figures left out):

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   OPEN  goals        3 of 4 items passed
           error eco_instances_pct: this run measured no figure cells_added

Their setup at 943 ps is +89.8 ps (base) and +60.5 ps (derivative) at SS,
and their hold is revision A's (+14.4 and +14.1 ps at FF). In release 1.1
the derivative's round had added one hold buffer and its stepping B ended
with SIGNOFF PASS; in release 1.2 it ends OPEN on those two items.
``make eco-views`` wrote both stepping B databases' views, with their chain
order files, into ``build/flow_b/views`` and ``build/flow8_b/views``.

Rebuilding the earlier releases
-------------------------------

``make signoff`` on a clean clone of commit f9b2046 rebuilds release 1.0
(the base in both revisions, chains stitched once), and on a clean clone of
b753cda release 1.1 (both blocks in both revisions). The clean build of
4e930dc reproduced both blocks' placed DEFs of b753cda's build bit for bit.

CI
--

``.ci/run`` on a clean clone of 4e930dc with an empty home directory passed
in 12 minutes 1 second, while the build of ``make signoff`` shared the
machine.
