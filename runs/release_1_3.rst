Release 1.3
===========

Release 1.3 adds stepping C, the 1.15 GHz grade at 869 ps, to both blocks
(``stepping_c.rst``). Revision A and stepping B are release 1.2's layouts.
The release is cut from the build that ``make signoff`` made on a fresh
clone of commit 8db9255, with an empty build folder and an empty home
directory, on a machine whose build folders were empty. The release run
then judged that same build, from the same clone, with the release bars.
Later commits change documents, records and the excerpt script, which no
build step reads, so the views of that build are the release's.

.. code-block:: text

   make signoff
   signoff run signoff/fornax_lnk8_c.toml --release --out build/signoff/release8_c

Build
-----

``make signoff`` was started on this machine's 15 cores with the machine
to itself. Its build of all six levels, with the project's own checks,
took 2 hours 14 minutes, and its first two sign-off runs, of the base and
of the base's stepping B, 29 and 44 minutes; CI on a clean clone of the
same commit shared the machine during the second. ``make signoff`` was then
stopped between runs, for time, and the other four sign-off runs were made
in the same clone with the Makefile's own commands (the same
configurations, ``-D`` values, ``--record`` and ``--out``). A first try ran
two of them side by side, the stepping C runs of both blocks, and the
kernel killed both when the machine's 48 GB ran out, 16 and 18 minutes in;
they were then run one at a time: the derivative's stepping C (39 minutes
32 seconds), its release run (below) and the base's stepping C
(27 minutes 36 seconds). The derivative's revision A and stepping B were not signed
off again in this build, for time. Their final DEFs are release 1.2's byte
for byte, and release 1.2's whole sign-offs of them stand (SIGNOFF PASS,
29 passed, and SIGNOFF OPEN on frozen and goals); the frozen check of the
derivative's stepping B was run again alone (``--only frozen``, its own
``--out``) and stopped as before. The runs gave:

.. code-block:: text

   SIGNOFF PASS fornax_lnk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN fornax_lnk_b (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fornax_lnk8_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fornax_lnk_c (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs of revision A and stepping B of both blocks are byte for
byte those of release 1.2's clean build of 4e930dc, and the base's
stepping C DEF is its revision A DEF, copied by its round. The hold round
after the finish added the same one buffer to the base as in release 1.2
(``eco_hold_buffer_010449`` at ``u_resolver.trk_data[25]``, from 9.1 to
24.5 ps at FF) and nothing to the derivative. Lock passed in every run,
on all 10 locked files, and ``signoff lock`` in the working checkout
passed too. ``record`` is N/A in a ``--record`` run, which writes
``signoff.csv``; the file in this commit is as those runs wrote it.
Excerpts of this build's runs are ``signoff_full.txt``,
``signoff_full_b.txt``, ``signoff_full_c.txt`` and ``signoff_full8_c.txt``,
written by ``scripts/signoff_excerpt.py`` from the runs' logs; that script
was seen to fail on a log with a line of no known kind put into a run, and
on a level with no run in the log. ``signoff_full8.txt`` and
``signoff_full8_b.txt`` stay release 1.2's. In the base's two runs the
mutant check caught 26 of 30 (20 of 20 in control logic), not 27: mutant 0,
which changes no output, was not proved so in time and survived, as on the
machine of ``release_recheck.rst``; the bar is 26.

The project's own checks passed on both blocks: four-state reset on the
RTL and the netlist, the scan flush of all sixteen chains, idle power,
core skew, SLVT share, and the floorplan and scan targets on the placed
and the routed layout for revision A; skew and SLVT share for stepping B;
skew, SLVT share and idle power at 869 ps for stepping C.

Stepping C
----------

The base's round touched nothing, the derivative's swapped five cells for
their SLVT twins:

.. code-block:: text

   fornax_lnk_c   eco: fornax_lnk_c stepping C at 869 ps, before: setup WNS 18.7 ps TNS 0.0 ps at slow, hold WNS 16.8 ps TNS 0.0 ps at fast
                  eco: fornax_lnk_c stepping C at 869 ps, touched 0 of 62823 instances (0.00%, at most 1884), margins 1 ps setup and 10 ps hold already met
   fornax_lnk8_c  eco: fornax_lnk8_c stepping C at 869 ps, before: setup WNS -5.4 ps TNS -16.3 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast
                  eco: fornax_lnk8_c stepping C at 869 ps, pass 1 (Vt swap): setup WNS 3.4 ps TNS 0.0 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast, touched 5 of 82113 instances (0.01%, at most 2463): 5 resized, 0 moved, 0 added, 0 hold buffers charged
                  eco: fornax_lnk8_c stepping C at 869 ps, touched 5 of 82113 instances (0.01%, at most 2463): 0 added, 0 removed, 5 resized (5 Vt swaps), 0 moved, 0 nets rerouted

Their sign-offs at 869 ps in this build (setup and hold in ``func`` at
each corner, from the timing check's tables; hold in ``shift`` is the
same):

.. list-table::
   :header-rows: 1

   * - At 869 ps
     - ``fornax_lnk_c``
     - ``fornax_lnk8_c``
   * - Setup at SS / TT / FF
     - +33.9 / +158.4 / +210.7 ps
     - +17.0 / +130.7 / +184.1 ps
   * - Hold at FF / TT / SS
     - +14.4 / +27.5 / +48.8 ps
     - +14.1 / +22.3 / +35.0 ps
   * - Workload power at TT
     - 25.09 mW
     - 25.64 mW
   * - Static IR drop, worst rail
     - 0.63% (VSS)
     - 0.74% (VDD)
   * - Latency, cycles per event
     - 272, 256
     - 273, 256
   * - Frozen check, ``eco_instances_pct``
     - open (``signoff/pending``)
     - 6 of 6 kept items, 0.0061
   * - Verdict
     - SIGNOFF OPEN, 27 passed, open on frozen and goals
     - SIGNOFF PASS, 29 passed

These equal the figures of the working build in ``stepping_c.rst``.

Release run
-----------

The release run of ``fornax_lnk8_c``, the one stepping C level that
passed, ran in the same clean clone right after ``make signoff``, with the
machine to itself, and took 39 minutes 45 seconds:

.. code-block:: text

   SIGNOFF PASS fornax_lnk8_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock passed on 10 files, and record on 20 of 20 figures, against the rows
that the ``--record`` run just before had written. The frozen check passed
on all six kept items (5 cells resized, none added, removed or moved, no
net rerouted), and the goal ``eco_instances_pct`` was judged, 0.0061
against at most 3. Mutants: 29 of 30 and 18 of 20 in control logic
(survivors 11, 91 and 98, as in every derivative run). ``faults`` is N/A,
since no deliberate fault is listed for stepping C: its own checks are
revision A's, run again on its layout.

An earlier release run of the same level, in the working build of
c731949 (whose stepping C DEF is this build's byte for byte, and whose GDS
differs only in the date fields of its headers), had passed as well:
30 passed in 25 minutes 59 seconds, with lock on 10 files and record on
20 of 20 figures. Its build folder was lost with that machine, so the
release stands on the run above.

The base's stepping C is not released as signed off, and no release run
was made of it: its whole run is open on the two faults of the command, and
the release bars allow nothing open. Revision A and stepping B were not
run with the release bars again; their layouts are release 1.2's, whose
release runs stand (``release_1_2.rst``).

Rebuilding the earlier releases
-------------------------------

``make signoff`` on a clean clone of commit f9b2046 rebuilds release 1.0,
of b753cda release 1.1, and of 4e930dc release 1.2.

CI
--

``.ci/run`` on a clean clone of commit 8db9255 with an empty home
directory passed on this machine in 30 minutes 39 seconds, while the
sign-off run of the base's stepping B shared it, and in 10 minutes
39 seconds on the machine of the earlier build of c731949, while that
build shared it. This machine ran the base's whole sign-off in 29 minutes
against 14 minutes on the earlier one.
