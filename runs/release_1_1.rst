Release 1.1
===========

Release 1.1 is the eight-cell derivative ``fornax_lnk8`` in both
revisions, revision A at 980 ps and stepping B (``fornax_lnk8_b``) at
943 ps. It is cut from the build that ``make signoff`` made on a fresh
clone of commit b753cda, with an empty build folder and an empty home
directory. The release runs then judged that same build, from the same
clone, with the release bars, which run every check and every deliberate
fault and allow nothing open. Later commits change documents, records and
the hold-buffer count, which no build step reads, so the views of that build
are the release's.

.. code-block:: text

   make signoff
   signoff run signoff/fornax_lnk8_b.toml --release --out build/signoff/release8_b
   signoff run signoff/fornax_lnk8.toml --release --out build/signoff/release8

Build
-----

``make signoff`` ran 2 hours 5 minutes on this machine's 15 cores. For most
of that time a release run of the derivative on the working build and a CI
run shared the machine, so the time is not comparable with the 73 minutes of
commit 36f3d01. It gave:

.. code-block:: text

   SIGNOFF PASS fornax_lnk: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN fornax_lnk_b (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fornax_lnk8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS fornax_lnk8_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder during these
runs. It was given the locked files before the release runs, in which it
passed, and it passed in the working checkout and in CI, where it covers
the four locked bench files and both locked limits files. ``record`` is not
judged in a run that writes the records. The run added the 18 rows of
``fornax_lnk8_b`` to ``runs/signoff.csv`` and left every other row as it
was, the derivative's die area included, since that figure was already
recorded before it became a goal.

The timing round touched nothing on the base, as before (0 of 67,837
instances), and added one buffer on the derivative:

.. code-block:: text

   eco: round 1 touched 1 of 90962 instances (0.00%, at most 2728): 1 added, 0 removed, 0 resized, 0 moved, 2 nets rerouted

Release 1.0 unchanged
---------------------

The base's final DEF from this build is byte for byte the one of the build
of commit 36f3d01, whose figures are release 1.0's, and so is the base's
stepping B DEF. The base's rows of ``runs/signoff.csv`` came out unchanged
to the digit. The derivative's final DEF, netlist and SPEF of revision A
and of stepping B equal those of the working build from which the first
sign-off of stepping B was made. The GDS files differ only in the date of
their header. Moving the flow's period to the block's own settings thus
changed no layout.

The base's stepping B was tried again on this build with signoff 1.6d, and
its frozen check stopped once more with "frozen.start is the final layout
itself", so its two rows in ``signoff/pending`` stand.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS fornax_lnk8_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fornax_lnk8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Stepping B of the derivative passed with nothing open, in 17 minutes 57
seconds. It lists no faults of its own, as the base's stepping B lists
none, because its own checks are those of revision A on a layout that
differs by one buffer. Its frozen check ran and passed, and its goals
were judged:

.. code-block:: text

   goals: 256 (at most 256), 273 (at most 280), 41072 (at most 41073), 0.0010995 (at most 3)
   mutants: 96.667 % (at least 85), 29 of 30 caught; 90 % (at least 70), 18 of 20 caught
   record: 20 of 20 items passed

Revision A passed with nothing open, in 54 minutes 4 seconds, with its die
goal judged (41,072 um2, at most 41,073), 29 of 30 mutants caught (bar 85%)
and 18 of 20 in control logic (bar 70%), the record within its bounds, and
all six deliberate faults caught:

.. code-block:: text

   unreset_run | the command exited with 2 and printed 'RESET FAIL'
   cut_scan_chain | the command exited with 2 and printed 'SCAN FAIL'
   slvt_everywhere | the command exited with 2 and printed 'slvt_share: FAIL'
   base_outline | the command exited with 2 and printed 'check_floorplan: FAIL'
   split_clock_vt | the command exited with 2 and printed 'clock_skew: FAIL'
   ungated_clocks | the command exited with 2 and printed 'idle_power: FAIL'

An earlier release run of revision A on the working build, whose final DEF,
netlist and SPEF equal the clean build's, gave the same verdict and caught
the same six faults, in 58 minutes 40 seconds.

Own checks on the build
-----------------------

.. code-block:: text

   clock_skew: SS, 14492 registers and 12 SRAMs, latency 308.6 to 346.4 ps, skew 37.8 ps (limit 80 ps)
   slvt_share: 90951 cells, LVT 3614, RVT 84401, SLVT 2936, SLVT share 3.2% (limit 25%)
   idle_power_pct 8.48
   SCAN PASS: 16 chains flushed, 1046 shift cycles
   RESET PASS (RTL and synthesized netlist)

The skew and SLVT lines are stepping B's (``make eco-checks``), and revision
A's read the same but for one RVT cell fewer. The idle power, scan flush and
reset lines are revision A's, whose logic stepping B keeps.

Hand-off views
--------------

``make views`` and ``make eco-views`` wrote the views of both revisions of
both blocks: ``build/flow8/views/fornax_lnk8.*`` and
``build/flow8_b/views/fornax_lnk8_b.*`` for the derivative. The Fornax-LNK
integration notes, Derivative hand-off views, list them with what rests on
the typical-only SRAM model.

Not run
-------

* No chip-level or flat timing of several slices was run.
* The derivative's stepping B has no release faults of its own, so its
  release run planted none.
