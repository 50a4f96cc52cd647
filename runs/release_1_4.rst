Release 1.4
===========

Release 1.4 keeps the six layouts of release 1.3 and makes them fit for a
tape-out hand-off. The ECO round now leaves the SRAMs, tap cells and clock
gates fixed, its hold margin is derived (15 ps at FF in the flow's
timing), the hand-off views add timing models of the shift mode, and
every distinct layout has had three more DRC draws. All six levels were
built by one ``make signoff`` on a clean clone of commit de77c8e, with an
empty build folder and an empty home directory.

.. code-block:: text

   make signoff
   make release

Build and sign-off
------------------

``make signoff`` started at 16:44 on this machine's 15 cores. Its build of
all six levels with the project's own checks took 2 hours 29 minutes, with
the further DRC draws (below) and a trial sign-off of some checks
alongside, and every own check passed: four-state reset on the RTL and
the netlist, the scan flush of all sixteen chains, idle power, core skew, SLVT
share, and the floorplan and scan targets on the placed layout and on all
six routed ones. Their figures equal release 1.3's (base 10.59% idle power
at 980 ps and 10.11% at 869 ps, skew 45.6/34.8/30.2 ps, SLVT 3.7%;
derivative 8.80% and 8.42%, 37.9/32.3/31.4 ps, 3.0%).

The sign-off runs then went two at a time, each on 7 cores, a
derivative's beside a base's. A trial beforehand of the heaviest checks of
the derivative on 7 cores (gatesim, power, IR, DRC, LVS, equivalence, RTL,
crossings, structure) had peaked at 12.4 GB of resident memory, against
the two whole runs on all cores each that ran the machine's 48 GB out in
release 1.3. The peaks below are each run's resident memory with all its
processes, sampled every 5 seconds (``scripts/memory_sampler.py``). The
machine's used memory peaked at 38.3 GB, in the last pair. The sign-offs
ran from 19:13 to 22:05, and ``make signoff`` ended with exit status 0
after 5 hours 20 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
     - Peak memory
   * - ``fornax_lnk`` (``full``)
     - SIGNOFF PASS, 29 passed
     - 51 min 35 s
     - 20.2 GB
   * - ``fornax_lnk8`` (``full8``)
     - SIGNOFF PASS, 29 passed
     - 67 min 0 s
     - 21.3 GB
   * - ``fornax_lnk8_c`` (``full8_c``)
     - SIGNOFF PASS, 29 passed, frozen on 6 of 6 kept items and
       ``eco_instances_pct`` 0.0061
     - 60 min 10 s
     - 23.4 GB
   * - ``fornax_lnk_b`` (``full_b``)
     - SIGNOFF OPEN, 27 passed, open on frozen and goals
     - 47 min 10 s
     - 16.2 GB
   * - ``fornax_lnk8_b`` (``full8_b``)
     - SIGNOFF OPEN, 27 passed, open on frozen and goals
     - 59 min 26 s
     - 21.0 GB
   * - ``fornax_lnk_c`` (``full_c``)
     - SIGNOFF OPEN, 27 passed, open on frozen and goals
     - 47 min 31 s
     - 18.0 GB

Every figure of these runs equals release 1.3's (``release_1_3.rst``) or,
for the derivative's revision A and stepping B, release 1.2's
(``release_1_2.rst``): setup, hold at every corner in both modes, power,
IR drop, latency, area and wire length. Lock passed on all 10 locked
files in every run. The base's mutant check caught 26 of 30 (mutant 0
survived again, see ``release_recheck.rst``; the bar is 26), the
derivative's 29 of 30. The fault check of both revision A runs caught
the new fault ``sram_placed`` with ``check_floorplan: FAIL``, beside the
faults listed before. The excerpts are ``signoff_full.txt``,
``signoff_full_b.txt``, ``signoff_full_c.txt``, ``signoff_full8.txt``,
``signoff_full8_b.txt`` and ``signoff_full8_c.txt``, and ``signoff.csv``
is as the six ``--record`` runs wrote it.

The three open levels stop where release 1.3's did: the round changed
nothing, ``make eco`` and ``make eco-c`` copied revision A's files, and
the frozen check refuses a start equal to the final layout
(``signoff/pending``). The release runs (``make release``, with the release
bars, on ``fornax_lnk``, ``fornax_lnk8`` and ``fornax_lnk8_c``) have not
been made on this build yet. They judge the same build folder; their
layouts differ from those of the release runs that passed in releases 1.2
and 1.3 only in placement status words.

Placement status
----------------

The round used to lock every kept cell around its legalization and then
set every locked cell to PLACED, which also unfixed the SRAMs (FIRM in the
database), the tap and end cells (LOCKED) and the clock gates (FIRM). It
now locks only the cells that the flow left PLACED, gives every kept
instance its status back, makes new and resized cells PLACED, and stops
if any other status changed. Its log says what it wrote:

.. code-block:: text

   eco: fornax_lnk revision A hold round at 980 ps, placement status: SRAM fixed 12, clock gate fixed 16, logic placed 62795, tap fixed 4655
   eco: fornax_lnk8_c stepping C at 869 ps, placement status: SRAM fixed 12, clock gate fixed 20, logic placed 82081, tap fixed 5156

``scripts/def_status_diff.py`` compared each final DEF of this build with
release 1.3's (the clean build of 8db9255). No instance moved or changed
its master, and no line outside the components differs:

.. list-table::
   :header-rows: 1

   * - Level
     - SRAMs
     - Tap and end cells
     - Clock gates
     - Logic and fill
   * - ``fornax_lnk``, ``fornax_lnk_b``, ``fornax_lnk_c``
     - 12 PLACED to FIXED
     - 4,655 PLACED to FIXED
     - 16 PLACED to FIXED
     - unchanged (PLACED)
   * - ``fornax_lnk8``, ``fornax_lnk8_b``
     - unchanged (FIXED)
     - unchanged (FIXED)
     - unchanged (FIXED)
     - unchanged (PLACED)
   * - ``fornax_lnk8_c``
     - 12 PLACED to FIXED
     - 5,156 PLACED to FIXED
     - 20 PLACED to FIXED
     - unchanged (PLACED)

The derivative's revision A and stepping B DEFs are release 1.3's byte for
byte, since their rounds changed nothing. The GDS files of the three
distinct layouts are record for record release 1.3's apart from the date
records of their headers.

The floorplan check now holds every placed and routed layout to fixed
SRAMs, taps and clock gates, and runs on each stepping's layout too. It
passed on all six final layouts (``check_floorplan: fixed 12 SRAMs, 4655
tap cells, 16 clock gates`` in the base's). On release 1.3's derivative
stepping C it fails (``tap PHY_EDGE_ROW_0_Left_1928 is PLACED, not
fixed``, and 5,188 such lines), and the fault ``sram_placed`` in both
blocks' configurations sets one SRAM of the final DEF to PLACED for the
whole sign-off's fault check.

Hold margin
-----------

The margin is derived in the Fornax-LNK plan (Stepping C, Hold margin):
10 ps for a chip top, plus 4.8 ps, the largest amount by which the flow
read hold at FF above sign-off on any endpoint under 25 ps of the released
layouts in either mode, plus 0.2 ps, the most that routing a hold buffer's
nets cost its endpoint in a trial, so 15 ps. Every round ran again with it
in this build and acted as in release 1.3:

.. code-block:: text

   eco: fornax_lnk revision A hold round at 980 ps, hold at u_resolver.trk_data[25]$_SDFFE_PP0P_/SI is 24.5 ps with 1 buffers
   eco: fornax_lnk8 revision A hold round at 980 ps, touched 0 of 82113 instances (0.00%, at most 2463), margins 0 ps setup and 15 ps hold already met
   eco: fornax_lnk_b stepping B at 943 ps, touched 0 of 62823 instances (0.00%, at most 1884), margins 40 ps setup and 15 ps hold already met
   eco: fornax_lnk8_b stepping B at 943 ps, touched 0 of 82113 instances (0.00%, at most 2463), margins 40 ps setup and 15 ps hold already met
   eco: fornax_lnk_c stepping C at 869 ps, touched 0 of 62823 instances (0.00%, at most 1884), margins 1 ps setup and 15 ps hold already met
   eco: fornax_lnk8_c stepping C at 869 ps, pass 1 (Vt swap): setup WNS 3.4 ps TNS 0.0 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast, touched 5 of 82113 instances (0.01%, at most 2463): 5 resized, 0 moved, 0 added, 0 hold buffers charged

The base's hold round mended the same endpoint with the same buffer, and
the derivative's stepping C swapped the same five cells, none of which
launches a hop under the new charge bound (15 ps plus 0.55 times its
gain). No layout changed beyond its status words.

The trial for the rerouting cost ran the derivative's revision A round
with a 20 ps margin into a scratch folder. It added 14 buffers and
rerouted 28 nets in 90 seconds:

.. code-block:: text

   eco: fornax_lnk8_b stepping B at 943 ps, after the repairs and before routing: setup WNS 53.7 ps TNS 0.0 ps at slow, hold WNS 20.3 ps TNS 0.0 ps at fast
   eco: fornax_lnk8_b stepping B at 943 ps, touched 14 of 82113 instances (0.02%, at most 2463): 14 added, 0 removed, 0 resized (0 Vt swaps), 0 moved, 28 nets rerouted
   timing: 6_final at 980 ps (extracted), setup WNS 72.2 ps TNS 0.0 ps at slow, hold WNS 20.3 ps TNS 0.0 ps at fast, hold WNS 39.3 ps at slow

Shift-mode timing models
------------------------

``make views`` (and the steppings' view targets) now also writes
``<name>_shift_slow.lib``, ``_shift_typical.lib`` and ``_shift_fast.lib``,
one corner a session, from the shift constraints without their driving
cells. ``scripts/liberty_arcs.py`` read all 36 models of this build (six
levels, two modes, three corners): every port group has the same arcs in
both modes except ``scan_en``, which has none in the functional models and
setup and hold against both clocks in the shift models. The integration
notes list the files and the arcs.

DRC draws
---------

Each whole sign-off runs the kit's deck on a fifth of the die's 10 um
windows, the same draw for the default seed. Three more draws
(``signoff run ... --only drc --seed N``, N = 1, 2, 3, each with its own
``--out``) ran on each distinct layout of release 1.3's build, whose GDS
geometry this release keeps. Every draw passed, with no marker beyond the
stock classes:

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed
     - Verdict
     - Stock markers (rules)
     - Windows
     - Minutes on 5 or 6 cores
   * - base, revision A (also B and C)
     - 1 / 2 / 3
     - pass / pass / pass
     - 54,641 (13) / 57,488 (14) / 55,568 (16)
     - 77 of 384 each
     - 26 / 31 / 31
   * - derivative, revision A (also B)
     - 1 / 2 / 3
     - pass / pass / pass
     - 67,183 (13) / 68,398 (15) / 66,080 (12)
     - 85 of 425 each
     - 28 / 30 / 29
   * - derivative, stepping C
     - 1 / 2 / 3
     - pass / pass / pass
     - 67,183 (13) / 68,398 (15) / 66,080 (12)
     - 85 of 425 each
     - 26 / 30 / 29

The report gives the number of windows but not which ones.
``scripts/drc_windows.py`` finds them from the clips that each run keeps
(the window that every shape of a clip touches). A seed draws the same
windows on both derivative layouts, which have the same die. Together
with the default draw of a whole sign-off (release 1.3's of the base and
of the derivative's stepping C, this build's of the derivative's revision
A), the four draws checked 175 of the base's 384 windows (45.6% of the
die) and 200 of the derivative's 425 (47.1%) on each derivative layout.
Any two draws share 25 to 35 windows.

CI
--

``.ci/run`` on a clean clone of commit ffd70fc, with an empty home
directory and nothing else running, passed in 19 minutes 6 seconds, under
the 20-minute aim: the model checks took about 20 seconds, and the two blocks
then ran side by side, the base in 14 minutes 19 seconds and the
derivative in 18 minutes 39 seconds. The derivative's share was its bench
with coverage and mutants (8 minutes 14 seconds), its early sign-off
(7 minutes 24 seconds), placement and the equivalence proof. Later commits
change no step that CI runs apart from the floorplan check's placement
status, a loop over the placed instances.
