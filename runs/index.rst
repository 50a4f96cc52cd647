Runs
====

One row per run that decided something. Timing is at the slow corner and
943 ps unless a row says otherwise. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First synthesis <first_synthesis.rst>`_, 8 cells
     - uncommitted RTL
     - synthesis
     - -67 (estimate)
     - 
     - 
     - 
     - 
     - 10,342
   * - `First synthesis <first_synthesis.rst>`_, 6 cells
     - c9b2459
     - synthesis
     - -34 (estimate)
     - -44 (estimate)
     - 
     - 
     - 
     - 8,015
   * - `Trial placement <placement.rst>`_
     - c9b2459, flow b3315b6
     - detailed placement
     - +65.4
     - 0
     - not timed
     - not routed
     - not routed
     - 9,321
   * - `Placement after the tag copy <placement.rst>`_
     - 9213737 (CI run)
     - detailed placement
     - +79.6
     - 0
     - not timed
     - not routed
     - not routed
     - 
   * - `First full pass <routed.rst>`_
     - RTL 19941a5, flow 0f9cd96
     - GDS, full sign-off
     - +59.2 (943 ps), +82.0 (980 ps)
     - 0
     - +7.7 (FF, 980 ps)
     - 0
     - 0
     - 9,847
   * - `Cases of the second review <second_review.rst>`_
     - 3358f3e (RTL), b80c6a1 (bench)
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Full pass on the frozen RTL <frozen_pass.rst>`_
     - RTL 3358f3e, flow 0f9cd96
     - GDS, full sign-off with --record
     - +29.8 (943 ps), +53.2 (980 ps)
     - 0
     - +6.1 (FF, 980 ps)
     - 9 at global route, 0 after detailed routing
     - 0
     - 9,911
   * - `Stepping B, first round <stepping_b.rst>`_
     - ECO 28c1c17 on RTL 3358f3e
     - GDS, full sign-off of ``fornax_lnk_b`` with --record
     - +44.2, +50.0 (sign-off)
     - 0
     - +6.1 (FF, 943 ps)
     - 0
     - 0
     - 9,911
   * - `Halo pins facing output to input <halo_pins.rst>`_
     - RTL 3358f3e, flow b15ac9c
     - GDS, full sign-off with --record
     - +71.5 (943 ps), +95.3 (980 ps)
     - 0
     - +6.9 (FF, 980 ps)
     - 0
     - 0
     - 9,872
   * - `Stepping B on the final base <stepping_b.rst>`_
     - RTL 3358f3e, flow b15ac9c
     - GDS (unchanged), full sign-off of ``fornax_lnk_b`` with --record
     - +71.5, +76.8 (sign-off)
     - 0
     - +6.9 (FF, 943 ps)
     - 0
     - 0
     - 9,872
   * - `Base signed off <signed_off.rst>`_
     - RTL 3358f3e, flow b15ac9c, rebuilt at 7fe1e75
     - GDS, full sign-off of both revisions with --record, SIGNOFF PASS for the base
     - +71.5 (943 ps), +95.3 (980 ps), +76.8 (stepping B, sign-off)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 9,872

   * - `Rebuild from a clean clone <signed_off.rst>`_
     - e16d7a6
     - GDS, ``make signoff`` from an empty build folder, SIGNOFF PASS for the base
     - +71.5 (943 ps), +95.3 (980 ps), +76.8 (stepping B, sign-off)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 9,872

   * - `Hold allowance, trial build <hold_allowance.rst>`_
     - ebef957 (route hold margin)
     - GDS, sign-off of slack, electrical and clocks
     - +72.5 (943 ps), +95.7 (980 ps, sign-off)
     - 0
     - +14.4 (FF, sign-off)
     - 0
     - not run
     - 
   * - `Closure run <closure.rst>`_
     - f9b2046
     - GDS, ``make signoff`` from an empty build folder, SIGNOFF PASS for the base
     - +72.5 (943 ps), +95.7 (980 ps), +77.2 (stepping B, sign-off)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 10,006

   * - `Release 1.0 <release.rst>`_
     - f9b2046 (build of the closure run)
     - release runs of both revisions, SIGNOFF PASS for the base
     - +72.5 (943 ps), +95.7 (980 ps), +77.2 (stepping B, sign-off)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 10,006

   * - `Derivative, first synthesis <lnk8_synthesis.rst>`_, 8 cells
     - ee326b8
     - synthesis
     - -127.2 (estimate)
     - -14,865 (estimate)
     - 
     - 
     - 
     - 10,472

   * - `Derivative, placement to global route <lnk8_layout.rst>`_
     - ee326b8
     - global route
     - +46.8 (placement), +54.9 (global route)
     - 0
     - +17.1 (FF, global route)
     - 0, one gcell edge one track over its adjusted capacity after repair
     - not routed
     - 12,201 (placed)

   * - `Derivative, routed <lnk8_layout.rst>`_
     - ee326b8
     - GDS
     - +48.7 (943 ps), +67.2 (980 ps)
     - 0
     - +9.9 (FF, flow report)
     - 0
     - 0 (router)
     - 13,125

   * - `Derivative, sign-off <lnk8_signoff.rst>`_
     - build of ee326b8, bench of 4c3d338
     - GDS, whole sign-off of ``fornax_lnk8``, SIGNOFF FAIL on the record check alone
     - +48.7 (943 ps, flow), +73.9 (980 ps, sign-off)
     - 0
     - +11.2 (FF, sign-off)
     - 0
     - 0
     - 13,125

   * - `Both blocks, make signoff <lnk8_signoff.rst>`_, clean clone
     - 36f3d01
     - GDS, whole sign-off of all three with --record: SIGNOFF PASS for
       ``fornax_lnk`` and ``fornax_lnk8``, OPEN for ``fornax_lnk_b`` on
       frozen and goals, in 73 minutes
     - base +95.7, derivative +73.9 (980 ps, sign-off)
     - 0
     - base +14.4, derivative +11.2 (FF, sign-off)
     - 0
     - 0
     - base 10,006, derivative 13,125

   * - `Hold buffers, count and restitched chains <hold_buffers.rst>`_,
       derivative trial A, not released
     - 3115304 with the trial patch, RTL of ee326b8
     - GDS, flow's timing only, no sign-off
     - +72.0 (global route), +60.6 (routed, 943 ps)
     - 0
     - +19.4 (FF, flow report), 1,973 hold buffers against 10,264
     - 0
     - 0 (router)
     - design area 21,040 (flow report), against 21,702

   * - `Derivative stepping B, first rounds <lnk8_stepping_b.rst>`_, not kept
     - 3115304 with the round's own folder, uncommitted
     - ECO round and GDS, flow's timing only
     - +48.7
     - 0
     - +19.8 and +19.7 (FF, flow report), 2,485 and 1,416 instances touched
     - 
     - 0 (router)
     - 
   * - `Derivative stepping B <lnk8_stepping_b.rst>`_
     - 8fe0d6e (round), b753cda (sign-off)
     - GDS, whole sign-off of ``fornax_lnk8_b``: SIGNOFF PASS but for the
       missing record row
     - +48.7 (flow), +55.4 (sign-off)
     - 0
     - +14.2 (FF, flow report), +13.7 (FF, sign-off), 1 instance touched
     - 0
     - 0
     - 13,125
   * - `Release 1.1, make signoff <release_1_1.rst>`_, clean clone
     - b753cda
     - GDS, whole sign-off of all four with --record: SIGNOFF PASS for
       ``fornax_lnk``, ``fornax_lnk8`` and ``fornax_lnk8_b``, OPEN for
       ``fornax_lnk_b`` on frozen and goals, in 2 hours 5 minutes
     - base +95.7, derivative +73.9 (980 ps), derivative B +55.4 (943 ps),
       sign-off
     - 0
     - base +14.4, derivative +11.2, derivative B +13.7 (FF, sign-off)
     - 0
     - 0
     - base 10,006, derivative 13,125
   * - `Release 1.1, release runs <release_1_1.rst>`_
     - b753cda
     - release bars of ``fornax_lnk8`` and ``fornax_lnk8_b``
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
   * - `Scan restitch <scan_restitch.rst>`_, working build
     - c4ef04c and its working trees
     - GDS of both blocks from the released placement, with the chains
       stitched again after the tree and the hold round after the finish
     - base +88.1, derivative +53.7 (flow's timing, routed)
     - 0
     - base +16.8, derivative +16.1 (flow's timing); hold buffers 1,600 + 1
       and 1,976
     - 0, and one gcell edge in the derivative
     - 0
     - base 9,564, derivative 12,395
   * - `Release 1.2, make signoff <release_1_2.rst>`_, clean clone
     - 4e930dc
     - GDS, whole sign-off of all four with --record: SIGNOFF PASS for
       ``fornax_lnk`` and ``fornax_lnk8``, OPEN for both stepping B levels
       on frozen and goals, in 1 hour 51 minutes
     - base +108.3, derivative +79.0 (980 ps); base B +89.8, derivative B
       +60.5 (943 ps), sign-off
     - 0
     - base +14.4, derivative +14.1 (FF, sign-off, both revisions)
     - 0, and one gcell edge in the derivative
     - 0
     - base 9,564, derivative 12,395
   * - `Release 1.2, release runs <release_1_2.rst>`_
     - 4e930dc
     - release bars: SIGNOFF PASS for ``fornax_lnk8`` (30 passed, six
       faults caught) and ``fornax_lnk`` (30 passed, five faults caught);
       SIGNOFF FAIL for both stepping B levels, on frozen and goals only
       (the two tool: rows, which release bars do not allow open)
     - as above
     - 0
     - as above
     - 0, and one gcell edge in the derivative
     - 0
     - as above

   * - `Stepping C, starting point and rounds <stepping_c.rst>`_, working
       build
     - d476e06 to c731949
     - revision A of both blocks timed at 869 ps by sign-off (timing checks
       only) and the flow; both rounds, routed; the derivative's whole
       sign-off (SIGNOFF PASS, 29 passed) and the base's (SIGNOFF OPEN on
       frozen and goals)
     - at 869 ps before: base +18.7 (flow), +33.9 (sign-off); derivative
       -5.4 (flow), +5.0 (sign-off). After: derivative +3.4 (flow), +17.0
       (sign-off)
     - derivative before -16.3 (flow), after 0
     - base +14.4, derivative +14.1 (FF, sign-off)
     - 0, and one gcell edge in the derivative
     - 0
     - base 9,564, derivative 12,395

   * - `Release 1.3, make signoff <release_1_3.rst>`_, clean clone
     - 8db9255
     - GDS and views of all six levels; whole sign-off with --record of
       four: SIGNOFF PASS for ``fornax_lnk`` and ``fornax_lnk8_c``, OPEN
       for ``fornax_lnk_b`` and ``fornax_lnk_c`` on frozen and goals;
       ``fornax_lnk8`` and ``fornax_lnk8_b`` not run again (release 1.2's
       DEFs, whose sign-offs stand); build 2 hours 14 minutes
     - sign-off in this build: base +108.3 (980 ps), base B +89.8 (943 ps),
       base C +33.9 and derivative C +17.0 (869 ps)
     - 0
     - base +14.4 (A, B and C), derivative C +14.1 (FF, sign-off)
     - 0, and one gcell edge in the derivative
     - 0
     - base 9,564, derivative 12,395
   * - `Release 1.3, release run <release_1_3.rst>`_
     - 8db9255
     - release bars on ``fornax_lnk8_c``: SIGNOFF PASS, 30 passed, in 39 minutes 45 seconds
     - derivative C +17.0 (869 ps)
     - 0
     - +14.1
     - 0, and one gcell edge
     - 0
     - 12,395

   * - `Hold margin <release_1_4.rst>`_, release 1.3's build
     - 8db9255, with the scripts of 7a89113
     - the flow's hold at FF and SS on the three distinct layouts, against
       sign-off's (timing checks only for the derivative's revision A);
       the derivative's round with a 20 ps margin into a scratch folder,
       routed
     - 
     - 
     - gap flow minus sign-off at FF up to +4.8 (base), +4.2
       (derivative); trial +16.1 to +20.3 (flow), 14 buffers
     - 
     - 
     - 
   * - `Release 1.4, further DRC draws <release_1_4.rst>`_, release 1.3's
       build
     - 8db9255
     - seeds 1, 2 and 3 of the drc check on each distinct layout, nine
       runs, all passed
     - 
     - 
     - 
     - 
     - 0 beyond the stock classes; 45.6% (base) and 47.1% (derivative) of
       the die checked with the default draw
     - 
   * - `Release 1.4, make signoff <release_1_4.rst>`_, clean clone
     - de77c8e
     - GDS and views of all six levels, shift-mode models included; six
       whole sign-offs with --record, two at a time: SIGNOFF PASS for
       ``fornax_lnk``, ``fornax_lnk8`` and ``fornax_lnk8_c``, OPEN for
       the three others on frozen and goals; build 2 hours 29 minutes
     - as release 1.3: base +108.3 (980 ps), base B +89.8 (943 ps), base
       C +33.9 and derivative C +17.0 (869 ps), derivative +79.0 (980 ps)
       and B +60.5 (943 ps)
     - 0
     - base +14.4, derivative +14.1 (FF, sign-off, every level)
     - 0, and one gcell edge in the derivative
     - 0
     - base 9,564, derivative 12,395
   * - `Release 1.5, the ring node's reset mended <release_1_5.rst>`_,
       clean clone
     - 51c3671
     - new layouts of both blocks, every stepping's round, GDS and views
       of all six levels, every own check passed; six whole sign-offs with
       --record, two at a time: SIGNOFF PASS at every level, 29 passed;
       six release runs: SIGNOFF PASS, 30 passed; builds 37 (base) and 48
       minutes (derivative); DRC seeds 1 and 2 on the five distinct
       layouts
     - base +50.8 (980 ps), base B +43.8 (943 ps), base C +6.8 (869 ps),
       derivative +33.9 (980 ps), B +41.5 (943 ps), C +4.6 (869 ps)
     - 0
     - base +17.7, derivative +17.0 (FF, sign-off, every level)
     - 0 (global route, both blocks)
     - 0 beyond the stock classes (default draw, seeds 1 and 2)
     - base 9,622, derivative 12,405
   * - `Buffer status bench <buffer_status.rst>`_, working checkout
     - ab4eb45
     - RTL only: ``make bench`` for both blocks, PASS; with the release
       fault of ``rtl/loader.v`` planted, coverage and mutants ERROR in
       both blocks
     - 
     - 
     - 
     - 
     - 
     - 

``signoff.csv`` holds the main figures of the last whole sign-off run of
each revision. It is written by ``signoff run --record`` and is not edited
by hand.
