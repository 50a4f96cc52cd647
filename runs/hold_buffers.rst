Hold buffers of both blocks
===========================

The base (six phi cells, release 1.0) carries 6,816 hold buffers among
67,825 placed cells, and the eight-cell derivative (commit ee326b8) carries
10,264 among 90,950. The derivative has 28% more registers (14,703 against
11,502, counting every sequential cell except the clock gates) but 51% more
hold buffers. We counted where each buffer goes and which repair put it in,
timed its endpoint as it was before repair, and built the derivative once
more with its scan chains stitched again after the clock tree. That build
needed 1,973 hold buffers and routed with more hold slack than the released
layout.

The proposed change below is in the flow from release 1.2 on, for both
blocks (``scan_restitch.rst``). The figures here stay those of releases 1.0
and 1.1.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Databases
     - Commit
   * - Base
     - ``build/flow``, the release 1.0 layout (its ``6_final.odb`` is the same
       file as that of the clean clone of 36f3d01)
     - release 1.0 (f9b2046)
   * - Derivative
     - ``build/flow8``
     - ee326b8
   * - Count
     - ``make hold-buffers`` on both, four threads
     - scripts of fd0c728, working tree 3115304
   * - Trial A, chains stitched again after the tree
     - the derivative's ``3_place.odb`` of ee326b8, through the tree, global
       route, detailed route and the final stage in a build folder of its own
     - the flow of 3115304 with ``runs/hold_buffers_trial.patch`` applied
   * - Trial B, as A with an 18 ps margin at global route
     - trial A's ``4_cts.odb``, from global route on
     - as trial A, ``ROUTE_HOLD_SLACK_MARGIN=18`` on the command line
   * - Trial C, released flow with an 18 ps margin at global route
     - ``4_cts.odb`` of a rebuild of ee326b8 (bit for bit the released one at
       global route), from global route on
     - the flow of 3115304, ``ROUTE_HOLD_SLACK_MARGIN=18`` on the command
       line

No trial changed a released setting or script. Trial A's only change is
``flow/scan_reorder.tcl``, sourced from ``flow/cts_finish.tcl`` ahead of the
repair. It is kept as ``runs/hold_buffers_trial.patch`` (``git apply``
reproduces the trial's flow) and is not part of the released flow.

How the buffers were counted
----------------------------

``scripts/hold_buffers.tcl`` runs in five sessions per block, each on one
stage's database, and leaves tables for the next:

.. code-block:: text

   make hold-buffers TOOL_THREADS=4 HOLD_BUFFERS_DIR=<folder>

The repair names its buffers ``hold<N>``, and the script stops on such a name
that is not a buffer. ``3_place.odb`` holds none. The ones in ``4_cts.odb``
(the same file as ``4_1_cts.odb``) came from the repair after the tree, and
the rest of those in ``6_final.odb`` from the repair at global route, whose
database holds all of them. None was removed by a later stage. Since
release 1.3 the count also takes the buffers of the hold round after the
finish, named ``eco_hold_buffer_<N>``, as a third origin: on the base of
the working build of commit 31edcbe it reads 1,601 buffers, 226 after the
tree, 1,374 at global route and 1 in the hold round, and on the
derivative 1,976, of which 283 after the tree, 1,693 at global route and
none in the hold round, and a buffer of no
known origin fails the count (seen on a copy of the tables with one
``hold<N>`` added to the final stage alone).

On ``6_final.odb`` each chain of buffers is followed from its first buffer
down to the pins that end it. A chain that ends on a gate (342 buffers of the
derivative, 288 of the base) is followed through the logic to registers,
SRAM pins and output ports. Each scan input is traced back to the register
or port that drives it, and both registers' clock pins are traced up to
their leaf net and their clock gate.

On ``4_cts.odb`` every such endpoint is timed at FF with placement
parasitics (the platform's wire values, clock wires as M5), the fast
libraries alone, and ``constraints/func.sdc`` read with the tree in place
and ``scan_en`` left free, as the repair has it. The stage's hold buffers are
then taken out in memory with ``remove_buffers``. It refuses the five that
sit on a port's net, and those are taken out by hand in the database. Every
endpoint is timed again, and that is its slack before repair. Where a chain
reaches several endpoints, it is counted for the one with the worst slack
before repair, and takes that endpoint's class, clocks and unit. The
endpoints of the second repair are timed the same way, on ``4_cts`` with
placement parasitics, not with global routes.

The routed layout is timed at FF alone with ``6_final.spef`` and ``scan_en``
at 0, as in sign-off's functional mode, and its 20 worst hold endpoints are
timed again on ``5_1_grt.odb``, routed globally in the session.

The target stops on a missing database or report. With an empty build folder
it ended with ``hold_buffers: FAIL, missing .../flow/results/asap7/fornax_lnk/base/3_place.odb``
and exit 2, and a copy of the derivative's tables with one field cut from a
line stopped the summary with ``hold_buffers: FAIL, pre.tsv line 5 has 11
fields, not 12``.

.. code-block:: text

   hold_buffers: fornax_lnk, 6816 hold buffers, 3544 after the tree (0 gone by 6_final), 3272 at global route, 11502 registers
   hold_buffers: area 548.2 um2 (tree 304.1, route 244.0), leakage 1109.86 nW at TT and 15342.35 nW at SS
   hold_buffers: fornax_lnk8, 10264 hold buffers, 5135 after the tree (0 gone by 6_final), 5129 at global route, 14703 registers
   hold_buffers: area 835.5 um2 (tree 452.4, route 383.1), leakage 1706.51 nW at TT and 23590.39 nW at SS

Counts
------

By the endpoint that each buffer serves and the repair that put it in:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base, tree
     - Base, route
     - Base, all
     - Derivative, tree
     - Derivative, route
     - Derivative, all
   * - Scan input (SI)
     - 3,381
     - 2,723
     - 6,104
     - 4,935
     - 4,330
     - 9,265
   * - Data input (D)
     - 159
     - 459
     - 618
     - 200
     - 772
     - 972
   * - SRAM pin
     - 4
     - 89
     - 93
     - 0
     - 15
     - 15
   * - Scan enable (SE)
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - Output port
     - 0
     - 0
     - 0
     - 0
     - 12
     - 12
   * - All
     - 3,544
     - 3,272
     - 6,816
     - 5,135
     - 5,129
     - 10,264

By the clocks of the worst path into the endpoint before repair. No buffer
serves a path between the two clocks, whose hold checks are false paths.

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - Base
     - Derivative
   * - ``clk_core`` register, ``clk_core``
     - 6,442
     - 9,917
   * - ``clk_core`` input port, ``clk_core``
     - 336
     - 317
   * - ``clk_ring`` register, ``clk_ring``
     - 14
     - 12
   * - ``clk_ring`` input port, ``clk_ring``
     - 24
     - 18

By the unit of the endpoint, with the unit's registers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base buffers
     - Base registers
     - Derivative buffers
     - Derivative registers
   * - Matchers' lane groups (``u_west``, ``u_east``)
     - 3,851
     - 6,038
     - 6,100
     - 8,050
   * - Broadcast (``u_stage_west``, ``u_stage_east``)
     - 997
     - 2,380
     - 2,141
     - 3,174
   * - Loader
     - 1,167
     - 1,159
     - 1,230
     - 1,458
   * - Dictionary and its read registers
     - 402
     - 840
     - 299
     - 840
   * - Resolver
     - 226
     - 305
     - 257
     - 353
   * - Handshake
     - 34
     - 144
     - 68
     - 144
   * - Registers
     - 52
     - 256
     - 64
     - 256
   * - Ring node
     - 37
     - 195
     - 29
     - 195
   * - Matchers, other registers
     - 27
     - 144
     - 40
     - 192
   * - Sweep controller
     - 20
     - 34
     - 19
     - 34
   * - Top level and output ports
     - 3
     - 7
     - 17
     - 7

Slack at FF before repair, by 5 ps bins, with the endpoints in each bin and
the buffers that serve them:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base endpoints
     - Base buffers
     - Derivative endpoints
     - Derivative buffers
   * - -25 to -15
     - 3
     - 9
     - 2
     - 7
   * - -15 to -10
     - 0
     - 0
     - 7
     - 20
   * - -10 to -5
     - 25
     - 64
     - 99
     - 274
   * - -5 to 0
     - 170
     - 377
     - 507
     - 1,106
   * - 0 to 5
     - 793
     - 1,410
     - 1,494
     - 2,793
   * - 5 to 10
     - 1,395
     - 1,737
     - 1,578
     - 2,241
   * - 10 to 15
     - 1,032
     - 1,053
     - 1,027
     - 1,086
   * - 15 to 20
     - 889
     - 899
     - 959
     - 970
   * - 20 to 25
     - 950
     - 951
     - 1,196
     - 1,201
   * - 25 to 30
     - 161
     - 162
     - 334
     - 338
   * - 30 and more
     - 138
     - 154
     - 218
     - 228

The 15 ps margin after the tree covers the endpoints below 15 ps. Those at
15 ps and more (2,138 endpoints in the base, 2,707 in the derivative) get one
buffer each from the repair at global route, which keeps 22 ps and sees them
under it on its global routes. In the derivative 2,204 of the second
repair's endpoints sat between +15 and +25 ps after the first repair.

The derivative's 20 worst endpoints before repair, with the clock arrivals
of their worst path. The skew is the late capture arrival less the early
launch arrival and the reconvergence credit:

.. list-table::
   :header-rows: 1

   * - Endpoint, all SI
     - From
     - Slack (ps)
     - Skew (ps)
     - Buffers
   * - ``u_matcher[8].u_cell.u_west.best_address[0]``
     - ``scan_in[15]``
     - -22.9
     - 31.2
     - 4
   * - ``u_matcher[8].u_cell.u_east.hit_fields[83]``
     - ``u_stage_west[4]`` ``out_select_tag[0]``
     - -17.4
     - 31.8
     - 3
   * - ``u_matcher[8].u_cell.u_west.hit_hits[8]``
     - ``u_loader.buffer_b[579]``
     - -13.1
     - 34.7
     - 3
   * - ``u_matcher[8].u_cell.u_west.hit_fields[65]``
     - ``u_stage_west[4]`` ``out_select_tag[1]``
     - -12.9
     - 22.6
     - 3
   * - ``u_bank_east.group_masks[235]``
     - ``u_loader.buffer_b[608]``
     - -12.0
     - 36.5
     - 3
   * - ``u_resolver.trk_data[184]``
     - ``scan_in[14]``
     - -11.0
     - 23.5
     - 2
   * - ``u_stage_east[2].u_stage.out_masks[242]``
     - ``u_loader.buffer_a[456]``
     - -10.7
     - 34.7
     - 3
   * - ``u_matcher[2].u_cell.u_east.compare_address[0]``
     - ``u_resolver.trk_data[26]``
     - -10.5
     - 33.2
     - 3
   * - ``u_bank_east.group_masks[178]``
     - ``u_stage_east[1]`` ``out_masks[169]``
     - -10.2
     - 38.1
     - 3
   * - ``u_bank_east.group_masks[204]``
     - ``u_loader.buffer_a[610]``
     - -9.8
     - 33.5
     - 3
   * - ``u_matcher[8].u_cell.u_west.hit_hits[13]``
     - ``u_loader.buffer_b[519]``
     - -9.8
     - 31.8
     - 3
   * - ``u_stage_east[2].u_stage.out_masks[304]``
     - ``u_loader.buffer_a[399]``
     - -9.7
     - 34.5
     - 3
   * - ``u_matcher[6].u_cell.result_track[5]``
     - ``u_loader.buffer_a[378]``
     - -9.1
     - 30.7
     - 3
   * - ``u_stage_east[2].u_stage.out_masks[78]``
     - ``u_loader.buffer_b[396]``
     - -9.0
     - 33.5
     - 3
   * - ``u_bank_east.group_masks[21]``
     - ``u_loader.buffer_a[609]``
     - -8.8
     - 33.9
     - 2
   * - ``u_stage_east[2].u_stage.out_masks[166]``
     - ``u_loader.buffer_a[435]``
     - -8.7
     - 32.7
     - 2
   * - ``u_resolver.trk_data[168]``
     - ``scan_in[13]``
     - -8.7
     - 23.6
     - 2
   * - ``u_matcher[1].u_cell.u_east.hit_fields[47]``
     - ``u_loader.buffer_a[189]``
     - -8.5
     - 32.3
     - 3
   * - ``u_stage_east[4].u_stage.out_address[3]``
     - ``u_resolver.trk_data[44]``
     - -8.5
     - 29.6
     - 3
   * - ``u_matcher[2].u_cell.u_west.hit_fields[193]``
     - ``u_loader.buffer_a[108]``
     - -8.3
     - 32.2
     - 3

Three start at a ``scan_in`` port, whose budget counts from the mean clock
arrival. The other 17 are scan hops from a register under another clock
gate, 0.5 to 4.6 um long, whose reconvergence credit is only 7 to 10 ps.

What grows faster than the registers
------------------------------------

Per 1,000 registers the base has 593 hold buffers and the derivative 698.
Sorted by where the launching and capturing registers meet in the tree:

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - Base
     - Derivative
     - Ratio (registers 1.28)
   * - Under different clock gates
     - 5,333
     - 8,840
     - 1.66
   * - Under one gate, different leaves
     - 673
     - 520
     - 0.77
   * - Under one leaf buffer
     - 450
     - 557
     - 1.24
   * - From an input port
     - 360
     - 347
     - 0.96

The class that grows faster is the endpoints launched under one clock gate
and captured under another. Almost all are scan inputs (4,973 to 8,180
buffers on such hops), and the rest are data inputs of the lane groups and
broadcast stages fed across a gate (266 to 638). Every other class together
went from 1,483 to 1,424 buffers. By endpoint, SI grew from 531 to 630 per
1,000 registers and D from 54 to 66, and both of those increases are in the
cross-gate paths.

The chains are stitched by location after global placement, before the
tree exists, so a hop crosses a gate wherever the strip passes from one
gated group to the next:

.. list-table::
   :header-rows: 1

   * - Scan hops, slack at FF before repair
     - Base
     - Derivative
   * - Hops under one leaf, share, buffers per hop
     - 5,386, 46.9%, 0.08
     - 6,887, 46.9%, 0.08
   * - Hops under one gate, other leaves
     - 1,607, 14.0%, 0.41
     - 1,507, 10.3%, 0.34
   * - Hops across gates
     - 4,471, 38.9%, 1.11
     - 6,271, 42.7%, 1.30
   * - Across gates: mean slack, skew, reconvergence credit
     - 12.2, 18.0, 9.1 ps
     - 11.3, 20.4, 8.0 ps
   * - Clock arrival at the scan inputs, mean
     - 174.0 ps
     - 190.9 ps

Two things add up. The derivative has 20 gated groups against 16 (eight
matcher gates and eight broadcast stage gates against six and six, with the
two bank and two buffer gates in both), and they interleave along the strips,
so 42.7% of the hops cross a gate against 38.9%. Each such hop is
also worse. The tree is one level deeper (9 against 8), the clock reaches
the gates 231 ps before the last register against 212 ps, and the scan
inputs are clocked 17 ps later at FF. The part of the clock path that is not
common grows, and with it the 5% early and late derates on it, so the skew
net of the credit rises by 2.4 ps and a cross-gate hop needs 1.30 buffers
instead of 1.11. Leaf clustering is not the cause. Both trees have about 485
leaf buffers (30 and 23 sinks each), the share of hops under one leaf is the
same, and hops under one leaf need almost no buffer in either block. Hop
length does not matter either, at 2 to 3 um on average.

Where detailed routing took the hold slack
------------------------------------------

The derivative's sign-off (``func``, FF) reads +11.2 ps at
``u_resolver.trk_data[56]`` SI from ``scan_in[5]``. Its 20 worst endpoints
are all scan inputs. Two are fed from ``scan_in`` ports and 18 from the QN of
a register under another clock gate. Our timing with the flow's extraction
gives +10.2 ps at the same endpoint, and 15 of its 20 worst are the sign-off
report's. For those 20 we compared global-route parasitics on
``5_1_grt.odb`` with the extracted ones:

.. list-table::
   :header-rows: 1

   * - Endpoint (SI)
     - Sign-off
     - Global route
     - Routed
     - Launch clock
     - Capture clock
     - Data path
   * - ``u_resolver.trk_data[56]``, from ``scan_in[5]``
     - +11.2
     - +21.8
     - +10.2
     - -9.9
     - -10.7
     - -9.5
   * - ``u_matcher[8]...u_compare.winner[20]``
     - +13.7
     - +24.4
     - +14.2
     - -16.4
     - -14.3
     - -6.2
   * - ``u_matcher[6]...u_compare.stage_best[17]``
     - +15.7
     - +26.1
     - +14.5
     - -18.3
     - -12.5
     - -4.1
   * - ``u_matcher[4].u_cell.u_east.hit_fields[137]``
     - +14.0
     - +21.3
     - +14.8
     - -14.1
     - -9.0
     - -0.4
   * - ``u_matcher[4]...u_compare.stage_best[17]``
     - +15.3
     - +22.2
     - +15.2
     - -14.1
     - -8.7
     - -0.6
   * - ``u_matcher[3]...u_compare.stage_best[32]``
     - +15.1
     - +21.7
     - +16.2
     - -12.3
     - -9.5
     - -1.8
   * - ``u_stage_east[2].u_stage.out_masks[170]``
     - +16.5
     - +23.8
     - +16.4
     - -14.2
     - -8.7
     - -1.2
   * - ``u_resolver.trk_data[115]``, from ``scan_in[9]``
     - +15.7
     - +39.6
     - +16.6
     - -9.9
     - -11.1
     - -24.2

All figures are in ps, and the last three columns are changes from global
route to routed. The other 12 behave like the register hops above: their
launch clock arrives 10 to 17 ps earlier once routed, the capture clock 7 to
13 ps earlier, the credit shrinks by 0.8 ps, and they lose 3 to 8 ps. Their
data nets are short direct hops (0.9 to 27 um) whose routed length matches
the pins' span within 0.6 um and whose wire capacitance barely moves, so no
detour or coupling on the data side is involved. The clock nets on these
paths extract about 10 to 20% below the global-route estimate (for example 75.6 to
60.6 fF on the launch path of ``winner[20]``, 70.3 to 59.5 fF on its capture
path), and the launching subtrees (bank, broadcast stage and loader gates)
speed up more than the capturing matcher and stage subtrees. For the two
port paths the mean clock arrival, to which the input budget refers, moves
with the capture clock, while the long net behind the ``scan_in`` port
buffer (106 and 81 um) extracts at 14.7 and 9.8 fF against 20.8 and 14.0 fF
estimated, and its data arrive 9.5 and 24.2 ps sooner. We did not separate
coupling from ground capacitance, which the timer lumps together, nor
compare resistances.

Detailed routing therefore takes its 7.2 ps from the same kind of path that
needs most of the buffers: a hop between two gated subtrees whose skew the
extraction shifts. The flow's own worst hold endpoint at global route
(``u_loader.port_data[48]`` D, +17.1 ps) is not among them.

Proposed change
---------------

Stitch the scan chains again after the tree, before the repair in
``flow/cts_finish.tcl``. Each chain keeps its flops, its length and chain
0's head with the ring segment, and walks its flops gate by gate and, within
a gate, leaf by leaf, each group in the order of its first flop along the
old chain. Hops across gates fall from 6,271 to 130 and hops under one leaf
rise to 13,536. The chain report is written anew, so the scan simulation and
the floorplan check read the new order.

Trial figures of the derivative, the released flow's own stage timing (setup
at SS, hold at FF and SS, both corners loaded) unless a row says otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (ee326b8)
     - Trial A, restitched
     - Trial B, A and 18 ps at route
     - Trial C, 18 ps at route only
   * - Hold buffers after the tree
     - 5,135
     - 277
     - 277
     - 5,135
   * - Hold buffers at global route
     - 5,129
     - 1,696
     - 732
     - 2,865
   * - Hold buffers in all
     - 10,264
     - 1,973
     - 1,009
     - 8,000
   * - Setup WNS at 943 ps, tree
     - +39.5 ps
     - +43.4 ps
     - +43.4 ps
     - +39.5 ps
   * - Setup WNS at 943 ps, global route
     - +54.9 ps
     - +72.0 ps
     - +70.2 ps
     - +54.4 ps
   * - Hold WNS at FF, global route
     - +17.1 ps
     - +14.7 ps
     - +16.1 ps
     - +10.0 ps
   * - Hold WNS at SS, global route
     - +29.2 ps
     - +36.2 ps
     - +33.4 ps
     - +25.2 ps
   * - Routed: setup at 943 ps, hold at FF, hold at SS
     - +48.7, +9.9, +14.2 ps
     - +60.6, +19.4, +42.1 ps
     - +64.2, +16.7, +42.3 ps
     - +56.7, +12.6, +20.8 ps
   * - Hold buffer area
     - 835.5 um2
     - 151.2 um2
     - 81.7 um2
     - 661.3 um2
   * - Hold buffer leakage at TT, SS
     - 1.71, 23.6 uW
     - 0.30, 4.08 uW
     - 0.17, 2.30 uW
     - 1.37, 18.9 uW
   * - Global route wire length, usage
     - 908,650 um, 24.58%
     - 931,601 um, 25.38%
     - 931,601 um, 25.38%
     - 908,650 um, 24.58%
   * - Routed wire length, router violations
     - 727,071 um, 0
     - 747,353 um, 0
     - 746,900 um, 0
     - 725,563 um, 0
   * - Design area, flow's report
     - 21,702 um2
     - 21,040 um2
     - 20,971 um2
     - 21,526 um2

Trial A's worst hold endpoint at global route is ``u_loader.port_data[75]``
D from ``pix_data[75]`` at +14.7 ps, an input budget against the mean clock
arrival, which in the released layout reads +21.8 ps at sign-off. Its
remaining buffers are 912 on data inputs, 575 of them on data paths across
gates and 321 behind input ports, and 1,057 on scan inputs, of which 850
serve hops under one leaf that sat at +20 to +25 ps before repair and were
raised to the 22 ps margin at global route.

We propose trial A's change for the derivative, with both margins as they
are. Its expected saving against the released layout is 8,291 cells (81% of
the hold buffers), 684 um2 of cell area and 1.41 uW of leakage at TT (19.5 uW
at SS), computed from the Liberty's leakage of each removed buffer, for 2.8%
more routed wire. Setup at 943 ps improves by 17 ps at global route and the
flow's routed hold at FF by 9.5 ps, since the hops whose skew routing shifts
are gone. Lowering the margin at global route to 18 ps on top (trial B) would
save a further 964 buffers at a routed +16.7 ps. We would take that step only
after a sign-off of trial A. The margin alone (trial C) saves 2,264 buffers
and leaves +10.0 ps at global route, which is not enough.

The base uses the same flow and has 5,333 of its 6,816 buffers on
cross-gate paths, so the same change should remove about 5,000 of them (an
estimate, not built). A tree setting or useful skew would have to bring the
20 ps between gated subtrees near zero at every corner to reach this, and we
did not try one.

Not checked
-----------

* No trial went through sign-off. The trial figures are the flow's timing
  reports and our timing at FF alone with the flow's extraction, with hold
  at SS only from the flow's report. The shift mode was not timed on any
  trial.
* The scan shift simulation, the equivalence check, the floorplan check and
  the DRC and LVS decks were not run on the trials. The router reported no
  violation.
* Only the derivative was restitched. The base's saving is an estimate.
* The slack before repair of the second repair's endpoints was timed on
  ``4_cts`` with placement parasitics, not on its own global routes.
* Coupling and ground capacitance were not separated, and resistance was not
  compared between global route and extraction.
* Leakage is the Liberty's state-independent value of each buffer at TT and
  SS, summed, and not a power analysis. The register count (14,703) takes
  every sequential cell but the clock gates, 14 more than sign-off's.
