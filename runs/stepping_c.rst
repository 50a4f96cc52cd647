Stepping C: both blocks at 869 ps
=================================

Stepping C is the 1.15 GHz grade, a timing ECO at 869 ps on each block's
routed revision A database of release 1.2 (Fornax-LNK plan, Stepping C).
This record gives the starting point of both layouts, the margin that
came out of it, the rounds and their passes, and what was measured on the
results. The figures come from the working build of commits d476e06 to
31edcbe, whose revision A and stepping B final DEFs are the same as those
of the clean build of 4e930dc (release 1.2), unless a line names another
run.

Starting point
--------------

Both revision A layouts were timed at 869 ps as they stand: by the
sign-off command (``signoff run signoff/fornax_lnk_c.toml -D
flow=build/flow --only timing``, and the same for the derivative, each
with its own ``--out``), and by the flow's timing with its own extraction
(``make eco-start``, which writes every endpoint under 60 ps with its
path kind, unit and the cells on its path). Both timing runs passed their
eight checks (SIGNOFF PARTIAL, nothing failed).

.. list-table::
   :header-rows: 1

   * - At 869 ps, revision A as it stands
     - Base
     - Derivative
   * - Sign-off, setup at SS / TT / FF
     - +33.9 / +158.4 / +210.7 ps
     - +5.0 / +130.7 / +184.1 ps
   * - Sign-off, hold at SS / TT / FF
     - +48.8 / +27.5 / +14.4 ps
     - +35.0 / +22.3 / +14.1 ps
   * - Flow, setup at SS, WNS and TNS
     - +18.7 ps, 0
     - -5.4 ps, -16.3 ps
   * - Flow, setup at FF
     - +210.3 ps
     - +182.2 ps
   * - Flow, hold at FF and SS
     - +16.8 and +48.5 ps, TNS 0
     - +16.1 and +37.1 ps, TNS 0
   * - Flow, worst register path
     - +18.7 ps, select tree into ``hit_hits[6]`` of matcher 4
     - -5.4 ps, compare stage into ``stage_best[36]`` of matcher 5
   * - Flow, worst port path
     - +51.1 ps, ``pix_valid`` into the pixel port register
     - +16.7 ps, the same path

In both blocks the worst path at 869 ps is a register path, no longer the
``pix_valid`` fan-out, which keeps half of the period cut. Sign-off's
five worst paths at SS are all register paths, in the base the compare
stage of matcher 1 from ``hit_hits[29]``, in the derivative the wide
counter's carry (``count[2]`` to ``count[31]``, +5.0 ps), the select tree
into ``hit_hits[46]`` of matcher 6 (+5.9 ps) and three compare stages.

Endpoints of the flow's timing by path kind, and the distinct cells on
their paths against the cap:

.. list-table::
   :header-rows: 1

   * - Endpoints, flow at 869 ps
     - Base
     - Derivative
   * - Under 0
     - none
     - 5: 4 select and compare, 1 counter (77 cells)
   * - Under the margin of 1 ps
     - none
     - the same 5 (77 cells)
   * - Under 10 ps
     - none
     - 7: 5 select and compare, 2 counter (99 cells)
   * - Under 20 ps
     - 1 select and compare (10 cells)
     - 44: 31 select and compare, 4 counter, 9 pixel port (403 cells)
   * - Under 40 ps
     - 43 select and compare (346 cells)
     - 376: 331 select and compare, 11 counter, 2 handshake, 32 pixel
       port (2,242 cells)
   * - Cap (3% of logic instances)
     - 1,884
     - 2,463

No mask stage, resolver, clock-gate enable or SRAM path lies under 20 ps
in either block. The derivative's failing endpoints are few, against the
design review's worst case of all 768 select trees finishing together.

Flow against sign-off
---------------------

On the same layout at the same period, sign-off reads register paths 7.2
to 19.5 ps higher than the flow at SS. The table takes the five worst
sign-off register endpoints of each block at 869 ps, with the flow's
timing on its own extraction and on sign-off's (``make eco-start
START_SPEF=...``, with the SPEF of the sign-off timing run):

.. list-table::
   :header-rows: 1

   * - Endpoint (at SS, 869 ps)
     - Flow
     - Flow on sign-off's parasitics
     - Sign-off
     - Gap
   * - base, ``stage_best[33]`` to ``[31]`` of matcher 1 (five)
     - +24.7 to +26.3
     - +29.6 to +31.3
     - +33.9 to +35.5
     - +9.1 to +9.9
   * - derivative, ``count[31]``
     - -2.2
     - +4.7
     - +5.0
     - +7.2
   * - derivative, ``hit_hits[46]`` of matcher 6
     - -3.7
     - +5.9
     - +5.9
     - +9.6
   * - derivative, ``stage_best[6]`` of matcher 5
     - -4.7
     - +3.7
     - +11.8
     - +16.5
   * - derivative, ``stage_best[36]`` of matcher 5
     - -5.4
     - +8.0
     - +14.1
     - +19.5
   * - derivative, ``count[30]``
     - +7.8
     - +14.8
     - +15.0
     - +7.2

Most of the gap is the extraction. Over every register endpoint under
60 ps, the flow on sign-off's parasitics reads -0.8 to +20.2 ps more than
on its own in the derivative (677 endpoints at 869 ps, median +7.9 ps) and
+2.6 to +21.7 ps more in the base (108 endpoints, median +6.5 ps); at
943 ps the same endpoints give the same spread (846 and 158 endpoints),
since the period does not enter. The rest, 0.0 to +8.1 ps, is sign-off
timing each corner in its own session. At 943 ps sign-off's five worst
paths per block are the ``pix_valid`` port paths, which read +1.6 and
+1.7 ps above the flow in the base (88.1 against 89.8 ps) and +6.4 to
+7.0 ps in the derivative (53.7 against 60.5 ps), almost all of it
extraction.

Hold goes the other way: the flow reads hold at FF 2.4 ps higher than
sign-off in the base (16.8 against 14.4 ps) and 2.0 ps higher in the
derivative (16.1 against 14.1 ps).

Margins
-------

The least gap on any measured register endpoint is -0.8 ps. Vt swaps
reroute nothing, and a sizing trial on the derivative
(``ECO_PASSES=sizing``, the round run by hand into a scratch folder) sized
six cells, of which legalization moved two, and rerouted 21 nets; the
flow read +2.2 ps before routing and +2.8 ps after routing and
extraction. The setup margin is therefore 0.8 ps, rounded up to 1 ps
(``ECO_C_SETUP_MARGIN_PS``), and the hold margin stays 10 ps at FF. The
derivation stands in the plan.

Rounds
------

``make eco-c`` runs the round of each block (``eco/round.tcl``, log in
``build/flow_c/reports/round_1.log`` and ``build/flow8_c/...``).

The base keeps both margins as it stands, so its round changed nothing
and its stepping C database is its revision A database:

.. code-block:: text

   eco: fornax_lnk_c stepping C at 869 ps, before: setup WNS 18.7 ps TNS 0.0 ps at slow, hold WNS 16.8 ps TNS 0.0 ps at fast
   eco: fornax_lnk_c stepping C at 869 ps, touched 0 of 62823 instances (0.00%, at most 1884), margins 1 ps setup and 10 ps hold already met
   eco: final DEF equals revision A's

Its routed picture is therefore revision A's, ``runs/routed.png``, with no
changed cell to mark.

The derivative's round ended after its first pass. Each swap is a cell on
the failing paths, those on most of them first, kept only where it gained
setup slack through the cell and launched no hop under 10 ps plus 0.55
times its gain at FF:

.. code-block:: text

   eco: fornax_lnk8_c stepping C at 869 ps, before: setup WNS -5.4 ps TNS -16.3 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast
   eco: ..., Vt swap _094840_ from OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_SL, 3.7 ps gained, 0 hold hops charged
   eco: ..., Vt swap _094842_ from AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_SL, 5.2 ps gained, 0 hold hops charged
   eco: ..., Vt swap _100083_ from OA33x2_ASAP7_75t_R to OA33x2_ASAP7_75t_SL, 28.3 ps gained, 0 hold hops charged
   eco: ..., Vt swap _074911_ from OAI22x1_ASAP7_75t_R to OAI22x1_ASAP7_75t_SL, 33.5 ps gained, 0 hold hops charged
   eco: ..., Vt swap _081818_ from OR5x1_ASAP7_75t_L to OR5x1_ASAP7_75t_SL, 10.9 ps gained, 0 hold hops charged
   eco: ..., pass 1 (Vt swap): setup WNS 3.4 ps TNS 0.0 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast, touched 5 of 82113 instances (0.01%, at most 2463): 5 resized, 0 moved, 0 added, 0 hold buffers charged
   eco: ..., touched 5 of 82113 instances (0.01%, at most 2463): 0 added, 0 removed, 5 resized (5 Vt swaps), 0 moved, 0 nets rerouted

The gain is the change of the worst setup slack through the cell, so a
swap on a cell that two failing paths share can show more than one path
gained. Two of the swapped cells (``_094840_`` and ``_094842_``) lie on both
failing compare stages of matcher 5's east lane group, ``_100083_`` on
its west one, ``_074911_`` on the select tree into ``hit_hits[46]`` of
matcher 6 and ``_081818_`` on the carry of counter 4
(``runs/routed8_c.png``, where they are ringed). After routing, the flow reads +3.4 ps at SS and
+16.1 ps of hold at FF at 869 ps, and the layout is revision A's at 943
and 980 ps (+53.7 and +72.2 ps).

Passes and the cap
~~~~~~~~~~~~~~~~~~

The same round, run by hand on the derivative with its limit set to
0.004% (3 instances), stopped its pass at the fourth swap and went on to
route and write its database with the three swaps that fit:

.. code-block:: text

   eco: ..., Vt swap of _074911_ stops the pass: it would take the round to 4 of at most 3 instances
   eco: ..., pass 1 (Vt swap): setup WNS -3.7 ps TNS -5.9 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast, touched 3 of 82113 instances (0.00%, at most 3): 3 resized, 0 moved, 0 added, 0 hold buffers charged
   eco: ..., 2 endpoints stay under the 1 ps setup margin within the limit; the round goes on with the best state it reached
   eco: ..., touched 3 of 82113 instances (0.00%, at most 3): 0 added, 0 removed, 3 resized (3 Vt swaps), 0 moved, 0 nets rerouted

A pass that legalization takes past the cap is undone whole. The sizing
trial, run again with its limit set to 7 instances, passed the per-change
test with six sized cells, and legalization then moved two of them, which
count twice. The pass was undone and the round went on from the state
before it, here revision A's layout:

.. code-block:: text

   eco: ..., pass 1 (sizing): setup WNS 2.2 ps TNS 0.0 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast, touched 8 of 82113 instances (0.01%, at most 7): 6 resized, 2 moved, 0 added, 0 hold buffers charged
   eco: ..., pass 1 (sizing) taken back, over the limit: setup WNS -5.4 ps TNS -16.3 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast, touched 0 of 82113 instances (0.00%, at most 7): 0 resized, 0 moved, 0 added, 0 hold buffers charged
   eco: ..., 5 endpoints stay under the 1 ps setup margin within the limit; the round goes on with the best state it reached

Both runs ended with a routed database, and neither is a stepping C
result: they show only that the round stops within its limit.

Results
-------

The first derivative round made its swaps with the incremental route
already started, and the router then took up and rerouted the 12 nets of
the swapped cells, though their footprints and pins had not changed (the
frozen check's ``nets_rerouted`` read 12, the round's own count 0). The
round now makes its swaps before the incremental route starts, and the
frozen check reads no net rerouted. That first layout's whole sign-off
passed too (+17.0 ps of setup at SS, +14.0 ps of hold at FF); it is not
the released one.

Each stepping C database was then signed off at 869 ps in its own
configuration. The figures below are those of the clean build of
8db9255 (``release_1_3.rst``), whose stepping C DEFs equal the working
build's:

.. list-table::
   :header-rows: 1

   * - At 869 ps
     - Base, before and after
     - Derivative, before
     - Derivative, after
   * - Setup at SS / TT / FF, ``func`` (sign-off)
     - +33.9 / +158.4 / +210.7 ps
     - +5.0 / +130.7 / +184.1 ps
     - +17.0 / +130.7 / +184.1 ps
   * - Setup WNS and TNS at SS (flow, routed)
     - +18.7 ps, 0
     - -5.4 ps, -16.3 ps
     - +3.4 ps, 0
   * - Hold at FF / TT / SS, both modes (sign-off)
     - +14.4 / +27.5 / +48.8 ps
     - +14.1 / +22.3 / +35.0 ps
     - +14.1 / +22.3 / +35.0 ps
   * - Instances touched (share of the cap's base)
     - 0
     - 
     - 5 resized, 0 moved, 0 added (0.006%)
   * - SLVT share (``make eco-c-checks``)
     - 3.7%
     - 3.0% (2,422 cells)
     - 3.0% (2,427 cells)
   * - Workload power at 869 ps, TT (sign-off)
     - 25.09 mW
     - 
     - 25.64 mW
   * - Idle power at 869 ps (``make eco-c-checks``)
     - 10.11%
     - 
     - 8.42%
   * - Core skew SS / TT / FF (``make eco-c-checks``)
     - 45.6 / 34.8 / 30.2 ps
     - 37.9 / 32.3 / 31.4 ps
     - 37.9 / 32.3 / 31.4 ps
   * - Static IR drop (sign-off, workload at 869 ps)
     - 0.63%
     - 
     - 0.74%
   * - Latency and event interval (bench at 869 ps)
     - 272 cycles, 256
     - 
     - 273 cycles, 256
   * - Sign-off
     - SIGNOFF OPEN, 27 passed, open on frozen and goals
     - 
     - SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed

The derivative's worst setup path at SS in sign-off after the round is no
longer one of the five mended ones. Its hold did not move, because no
swapped cell launches a hop: every hop through them had more than 10 ps
plus 0.55 times the gain at FF. Routing is clean in both (router
violations 0, DRC deck 0 beyond the stock classes), and the derivative's
frozen check passed on all six kept items.

What failed
-----------

* The first rebuild of revision A's final stage with the new round script
  failed: a second make in the same build folder (the starting-point
  timing, whose target depends on the final layout) rebuilt the same stage
  at the same time and deleted the first one's files. Both stages were
  run again one at a time; nothing was wrong with the script.
* The first sizing trial stopped on an error: with two corners loaded, a
  library cell's name matches one cell of each corner, and the script
  asked both for their area at once. It now reads the slow corner's.
* The first derivative round rerouted the nets of its swapped cells (above).

Not run
-------

* No buffering pass is written. The plan puts buffering last, after Vt
  swaps and sizing, and no round here left anything for it.
* The sizing pass has run only as a trial, not in a released round.
* The hold-charge rule was never tested by a swap that launches a short
  hop, since none of the five did.
* The part of the flow-to-sign-off gap that comes from sign-off's one
  corner a session was measured on ten endpoints only.
* No flat timing of several slices, and no chip of mixed grades.

Noticed and left
----------------

The round locks every kept cell around legalization and unlocks whatever
is locked afterwards, so instances that the layout had fixed (taps, SRAMs
and clock gates) come out placed but no longer fixed. This has been so in
the base's revision A layout since release 1.2, whose hold round added one
buffer, and it is so in the derivative's stepping C layout. No check
reads the status, and the places do not change. Mending it would change
the base's revision A DEF, which this release keeps as released.
