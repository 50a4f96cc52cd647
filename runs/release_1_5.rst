Release 1.5
===========

Release 1.5 mends two faults of the ring node's reset and lays out both
blocks again, with every stepping's round, the project's own checks and
the sign-off of all six levels on one build of a clean clone. Each block
ran the steps of ``make signoff`` for itself, so that its sign-off runs
could start as soon as its own build ended:

.. code-block:: text

   make results-fornax_lnk
   make build/signoff/runs/full.done build/signoff/runs/full_b.done build/signoff/runs/full_c.done

and the same for ``fornax_lnk8`` with ``full8``, ``full8_b`` and
``full8_c``, the two blocks side by side (Build and sign-off, below).

The mend
--------

Two faults, both in the ring clock domain:

* The node's flops take their reset through their D logic, and the
  ring's reset synchronizer drove them directly. A pin falling close to a
  ``clk_ring`` edge could therefore reset some flops of the node at that
  edge and not others, for example part of a request's fields at the edge
  that raises the request, or part of a passed word at the edge that sends
  it. ``fornax_lnk.v`` now puts one register on ``clk_ring`` (``rst_ring``)
  between the synchronizer and the node, as the core has ``rst``. The node
  is reset from the second rising edge after the pin falls to the third
  after it rises.
* After a short ring reset that met the core's acknowledge, the node took
  no header until the synchronized acknowledge had been seen low, one edge
  after the first header that the specification lets a controller send, so
  that packet was lost. ``ring_node.v`` now takes a header as at any idle
  node, and waits for the acknowledge to have been seen low only before it
  raises its next request, which comes at least five edges later.

The bench's ``ring_reset`` run probes a header at the first to the fourth
edge after ``rst_ring_n`` rises (the fourth must be taken and answered
once, the others not) and adds eight short resets of 2 ns, with no ring
edge inside them, falling after each of edges 4 to 11 of a ``HALO_WINDOW``
write (which the bench's messages label 'after edge 5' to 'after edge
12'). The simulator ran it on the RTL with seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ring_reset``
   * - before the mend (3ec2895)
     - BENCH FAIL, 8 errors: headers at the third edge answered in
       steps 2, 5, 8 and 15
   * - the retiming register alone
     - BENCH FAIL, 4 errors: the header after the pulses labelled 'after
       edge 8' and 'after edge 9' answered 0 times
   * - both mends (fa6e8e1)
     - BENCH PASS, both blocks; also at 943 and 869 ps

With both mends all twelve bench runs pass for both blocks; the bench
check of each of the six whole sign-offs below ran them again on this
build's RTL, with BENCH PASS in every run (16 of 16 items passed).

Build and sign-off
------------------

The build ran on a clean clone of commit 51c3671, which holds the mend
(fa6e8e1), the bench of the ``ring_reset`` run, the constraint comments
and the documents, with an empty build folder and an empty home directory,
on this machine's 15 cores and 47 GB. The two blocks were built side by
side, each by its own ``make results-fornax_lnk`` or ``make
results-fornax_lnk8`` (the steps of ``make signoff`` for one block), and
each block's three whole sign-off runs followed its own build one at a
time, on 7 cores each, through the make rule of ``make signoff-runs``
(``build/signoff/runs/NAME.done``), with the memory sampler of that rule
beside them. So at most one base run and one derivative run went side by
side, as in ``make signoff``, and the base's runs started while the
derivative was still building.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Ended
     - Result
   * - ``make results-fornax_lnk`` (base: layout, views, rounds of B and
       C, own checks)
     - 14:35:13
     - 15:12:13
     - exit 0, 37 min 0 s, the machine's memory at most 4.3 GB while both
       builds ran
   * - ``make results-fornax_lnk8`` (derivative, the same)
     - 14:35:13
     - 15:23:19
     - exit 0, 48 min 6 s
   * - ``full`` (``fornax_lnk``)
     - 15:12
     - 15:33:49
     - SIGNOFF PASS, 1,294 s
   * - ``full8`` (``fornax_lnk8``)
     - 15:23
     - 15:52:52
     - SIGNOFF PASS, 1,773 s
   * - ``full_b`` (``fornax_lnk_b``)
     - 15:33
     - 15:56:15
     - SIGNOFF PASS, 1,346 s
   * - ``full_c`` (``fornax_lnk_c``)
     - 15:56
     - 16:18:40
     - SIGNOFF PASS, 1,344 s
   * - ``full8_b`` (``fornax_lnk8_b``)
     - 15:52
     - 16:20:44
     - SIGNOFF PASS, 1,672 s
   * - ``full8_c`` (``fornax_lnk8_c``)
     - 16:20
     - 16:50:24
     - SIGNOFF PASS, 1,780 s

Rounds
------

Every round started from its block's revision A database and acted on
this layout, where release 1.4's rounds had changed only the two revision
A layouts. Timing is the flow's, setup at the slow corner and hold at the
fast one (round logs, ``build/flow*/reports``):

.. list-table::
   :header-rows: 1

   * - Level
     - Before the round
     - What it changed
     - After
   * - ``fornax_lnk``, hold round at 980 ps
     - setup +47.8 ps, hold +12.9 ps
     - 1 hold buffer added (1 of 62,929 instances)
     - hold +17.4 ps
   * - ``fornax_lnk8``, hold round at 980 ps
     - setup +33.1 ps, hold +9.6 ps
     - 1 hold buffer added (1 of 82,323)
     - hold +18.0 ps
   * - ``fornax_lnk_b`` at 943 ps
     - setup +29.3 ps
     - 1 Vt swap, ``hold9914`` from ``BUFx2_ASAP7_75t_R`` to its SLVT twin
       (1 of 62,930)
     - setup +40.9 ps, hold +17.4 ps
   * - ``fornax_lnk_c`` at 869 ps
     - setup -7.7 ps (TNS -15.3 ps)
     - the same swap
     - setup +3.9 ps, hold +17.4 ps
   * - ``fornax_lnk8_b`` at 943 ps
     - setup +14.6 ps
     - 12 Vt swaps (12 of 82,324)
     - setup +40.5 ps, hold +18.0 ps
   * - ``fornax_lnk8_c`` at 869 ps
     - setup -41.2 ps (TNS -748.3 ps)
     - 35 Vt swaps (35 of 82,324, 0.04%)
     - setup +1.6 ps, hold +18.0 ps

The base's steppings B and C are therefore one layout, one cell away from
revision A: their final DEFs are the same byte for byte. The worst setup
paths of both blocks run from ``pix_valid`` to the loader's port registers
(``u_loader.port_data[151]`` in the base); the base's layout of release
1.4 kept +88.1 ps of setup at 943 ps in the flow's timing, and the
derivative's +53.7 ps. Every stepping now differs from its revision A, so
the frozen check of each stepping has two layouts to compare, and the open
list of the sign-off command, which named its stop on an unchanged layout,
is removed.

Own checks
----------

Every own check of both blocks passed in this build (``make`` logs of
the two block builds):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Derivative
   * - Four-state reset, RTL and routed netlist
     - RESET PASS, both
     - RESET PASS, both
   * - Scan flush of the routed netlist
     - SCAN PASS, 16 chains, 846 shift cycles
     - SCAN PASS, 16 chains, 1,046 shift cycles
   * - Floorplan and scan targets, placed and the routed A, B and C
     - ``check_floorplan: PASS`` on all four; 12 SRAMs, 4,655 tap cells
       and 16 clock gates fixed in each routed layout
     - ``check_floorplan: PASS`` on all four; 12 SRAMs, 5,156 tap cells
       and 20 clock gates fixed
   * - Core skew, A, B and C
     - 43.8 ps at SS, 34.6 ps at TT, 33.1 ps at FF, in all three
     - 41.7 ps at SS, 34.8 ps at TT, 35.4 ps at FF, in all three
   * - SLVT share, A, B and C
     - 4.1% in all three (2,571 or 2,572 of 62,918 cells)
     - 3.3% in all three (2,719 to 2,754 of 82,312 cells)
   * - Idle power, A and C
     - 10.59% (A), 10.10% (C at 869 ps)
     - 8.76% (A), 8.38% (C at 869 ps)

``make hold-buffers`` counted 1,458 hold buffers in the routed base (237
after the tree, 1,220 at global route, 1 in the hold round) and 2,001 in
the derivative (331, 1,669 and 1), with a routed hold WNS at FF of
+18.26 ps and +17.96 ps in the flow's extraction.

Sign-off
--------

Each level's whole sign-off run (signoff 1.6d, with ``--record``), its
time on 7 cores and its peak memory from the sampler. Slack is in ps, in
the functional mode unless marked; hold is the same in both modes at
every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Time, peak memory
   * - ``fornax_lnk`` (``full``), 980 ps
     - SIGNOFF PASS, 29 passed
     - +50.8 / +180.4 / +249.4; shift +4,765.8 at SS
     - +43.4 / +26.4 / +17.7
     - 21 min 34 s, 17.6 GB
   * - ``fornax_lnk_b`` (``full_b``), 943 ps
     - SIGNOFF PASS, 29 passed; frozen 6 of 6 (1 cell resized),
       ``eco_instances_pct`` 0.0016
     - +43.8 / +168.3 / +234.4; shift +4,765.8
     - +43.4 / +26.4 / +17.7
     - 22 min 26 s, 18.2 GB
   * - ``fornax_lnk_c`` (``full_c``), 869 ps
     - SIGNOFF PASS, 29 passed; frozen 6 of 6 (1 cell resized),
       ``eco_instances_pct`` 0.0016
     - +6.8 / +131.3 / +197.4; shift +4,765.8
     - +43.4 / +26.4 / +17.7
     - 22 min 24 s, 18.7 GB
   * - ``fornax_lnk8`` (``full8``), 980 ps
     - SIGNOFF PASS, 29 passed
     - +33.9 / +163.1 / +230.3; shift +4,825.5
     - +30.7 / +24.9 / +17.0
     - 29 min 33 s, 19.8 GB
   * - ``fornax_lnk8_b`` (``full8_b``), 943 ps
     - SIGNOFF PASS, 29 passed; frozen 6 of 6 (12 cells resized),
       ``eco_instances_pct`` 0.0146
     - +41.5 / +161.2 / +222.3; shift +4,825.5
     - +30.7 / +24.9 / +17.0
     - 27 min 52 s, 23.9 GB
   * - ``fornax_lnk8_c`` (``full8_c``), 869 ps
     - SIGNOFF PASS, 29 passed; frozen 6 of 6 (35 cells resized),
       ``eco_instances_pct`` 0.0425
     - +4.6 / +124.2 / +185.4; shift +4,825.5
     - +30.7 / +24.9 / +17.0
     - 29 min 40 s, 23.2 GB

Lock passed on every run. The base's mutant check caught 27 of 30 in all
three base runs, with mutant 0 proved equivalent and 4, 7 and 12
surviving; the derivative's caught 29 of 30 and 18 of 20 in control
logic, with 11, 91 and 98 surviving, as before. The faults check of both
revision A runs caught their planted faults; the stepping runs plant none
(N/A). Static IR drop is 0.63% (4.40 mV, VSS) in the base's three runs and
0.74% (5.19 or 5.20 mV, VDD) in the derivative's; workload power at TT is
24.74 mW (base, 980 ps) and 25.26 mW (derivative). The router left 0
violations, and global route ended with no overflow in both blocks. The
DRC deck found no marker beyond the classes that stock blocks break, on
its default draw of windows. The excerpts are ``signoff_full.txt``,
``signoff_full_b.txt``, ``signoff_full_c.txt``, ``signoff_full8.txt``,
``signoff_full8_b.txt`` and ``signoff_full8_c.txt``, and ``signoff.csv``
is as the six ``--record`` runs wrote it.

Release runs
------------

``make release`` applies the release bars (``--release``: nothing may be
open, and the record check compares each level's figures with its rows
of ``signoff.csv`` as the whole runs wrote them) to all six levels. Its
runs went on the same build folder, one base run and one derivative run
at a time on 7 cores each, the base's from 16:19 and the derivative's
from 16:50, each block's one after another:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Ended
     - Time, peak memory
   * - ``fornax_lnk`` (``release``)
     - SIGNOFF PASS, 30 passed; faults 6 of 6 (three planted only at a
       release), record 19 of 19
     - 17:06:45
     - 47 min 6 s, 22.1 GB
   * - ``fornax_lnk_b`` (``release_b``)
     - SIGNOFF PASS, 30 passed; frozen 6 of 6, record 20 of 20
     - 17:29:48
     - 22 min 41 s, 19.3 GB
   * - ``fornax_lnk_c`` (``release_c``)
     - SIGNOFF PASS, 30 passed; frozen 6 of 6, record 20 of 20
     - 17:53:06
     - 23 min 18 s, 17.5 GB
   * - ``fornax_lnk8`` (``release8``)
     - SIGNOFF PASS, 30 passed; faults 7 of 7, record 19 of 19
     - 17:52:49
     - 62 min 22 s, 18.8 GB
   * - ``fornax_lnk8_c`` (``release8_c``)
     - SIGNOFF PASS, 30 passed; frozen 6 of 6, record 20 of 20
     - 18:20:37
     - 27 min 47 s, 22.8 GB
   * - ``fornax_lnk8_b`` (``release8_b``)
     - SIGNOFF PASS, 30 passed; frozen 6 of 6, record 20 of 20
     - 18:48:40
     - 28 min 3 s, 24.8 GB

The machine's memory peaked at 42.3 GB, at 16:24, while the base's
release run, the derivative's stepping C whole run, the first further
DRC draw below and the pictures ran together. A first queue for these
runs could have put two derivative runs side by side, which with peaks
of up to 24 GB each would leave no room in 47 GB; it was stopped between runs
and replaced by one queue for each block.

Further DRC draws
-----------------

The drc check alone (``signoff run ... --only drc --seed N``, its own
``--out``) ran on each of the five distinct layouts with seeds 1 and 2
(the base's steppings B and C are one layout, so ``fornax_lnk_b`` stands
for both). Each draw takes 77 of the base's 384 windows or 85 of the
derivative's 425:

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed 1
     - Seed 2
   * - ``fornax_lnk``
     - PASS, 0 markers beyond the stock classes (55,437 in them), 45 min
       on 1 core
     - PASS, 0 (57,323), 45 min on 1 core
   * - ``fornax_lnk_b`` and ``_c``
     - PASS, 0 (55,437), 22 min on 2 cores
     - PASS, 0 (57,323), 24 min on 2 cores
   * - ``fornax_lnk8``
     - PASS, 0 (66,035), 26 min on 2 cores
     - PASS, 0 (67,811), 27 min on 2 cores
   * - ``fornax_lnk8_b``
     - PASS, 0 (66,035), 26 min on 2 cores
     - PASS, 0 (67,811), 27 min on 2 cores
   * - ``fornax_lnk8_c``
     - PASS, 0 (66,035), 26 min on 2 cores
     - PASS, 0 (67,811), 27 min on 2 cores

Seed 3 has not been run on these layouts.

Pictures
--------

``make picture`` for both blocks and ``make eco-c-picture`` for both
drew ``placed.png``, ``routed.png``, ``placed8.png``, ``routed8.png``,
``routed_c.png`` (the base's stepping C, with its one swapped cell ringed)
and ``routed8_c.png`` (the derivative's, with its 35 swapped cells ringed)
from this build.
