Scan chains stitched again after the clock tree
===============================================

Release 1.1's hold-buffer account (``hold_buffers.rst``) found that one
placed cell in nine was a hold buffer, and that most of them sat on scan
hops from a register under one clock gate to a register under another.
The chains were stitched by location after global placement, before any
gate had a subtree. This change stitches them a second time once the tree
is built, ahead of the timing repair, in the flow of both blocks. Nothing
in the function, the outline, the pins, the SRAM placement, the grid or
the tree's structure changes, and the flow's margins stay as they were:
15 ps of hold after the tree, 22 ps at global route, and stepping B's 40 ps
of setup and 10 ps of hold at 943 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Commit
   * - Before
     - release 1.1: ``make signoff`` on a clean clone of b753cda (its base
       layout is release 1.0's, bit for bit)
     - b753cda
   * - Working build
     - the release 1.1 build's placement, from the tree on, with each step
       of the change
     - c4ef04c and its working trees
   * - After
     - ``make signoff`` on a clean clone, empty build folder, empty home
       directory (``release_1_2.rst``)
     - 4e930dc
   * - Hold-buffer count
     - ``make hold-buffers`` on the working build, whose final DEFs are the
       same files as the clean build's
     - 4e930dc
   * - Release 1.1 rebuilt, for the counts
     - both blocks from synthesis to the final stage in a scratch build
       folder, for the stage logs and routed DEFs that the release 1.1
       record does not keep; their placed DEFs and wire lengths equal
       release 1.1's
     - b753cda

Both blocks' placed DEFs in the clean build of 4e930dc are the same files
as those of the clean build of b753cda (same MD5 sums), so each block was
rebuilt from its own released placement. The clean build's final DEFs are
the same files as the working build's.

The change
----------

``flow/scan_restitch.tcl`` is sourced from ``flow/cts_finish.tcl`` after
the SRAM clock buffers are placed and before the constraints are read
again for the repair. It finds everything by query in the database, as the
first stitch does:

* each chain, traced from ``scan_in[k]`` through each scan flop's SI and QN
  (a lockup latch's D and Q) and through any buffers to ``scan_out[k]``;
* each flop's leaf net, on its clock pin, and the clock gate (or clock
  port) above that net, through the tree's buffers.

Each chain keeps its flops, its ports, its first flop, its last flop and,
on chain 0, the ring segment with its two lockup latches. The other flops
are grouped by gate and, under each gate, by leaf, and the groups follow
the order of their first flop along the old chain. The net that fed the
old first flop (after the port buffer) feeds the same flop, and the
scan_out port (or the first buffer towards it) is driven by the same last
flop. Buffers that repair had put on a hop that no longer exists would be
removed; on both blocks there were none at this point. No chain may end on
the first stage of a synchronizer (a scan flop whose data comes, through
buffers only, from a register of the other clock). The synchronizers are
not scan flops, so the guard found nothing to move; run on every flop of
the base it finds the two synchronizers' first stages and nothing else.

The script writes the order it found (``scan_chains_placed.txt``) and the
new one (``scan_chains.txt``) in the stage's reports. The scan flush, the
views (``<block>_scan_chains.txt``) and stepping B read the new one. The
floorplan check now also runs on the routed layout
(``make check-floorplan-routed``), where it traces the new chains: every
scan flop on one chain, lengths within 10%, a lockup latch at each change
of clock.

.. list-table:: Scan hops between clock gates (the restitch's log line, clean build of 4e930dc)
   :header-rows: 1

   * - Block
     - Before
     - After
   * - ``fornax_lnk``
     - 4,469
     - 157
   * - ``fornax_lnk8``
     - 6,269
     - 144

``make hold-buffers`` counts the hops by a finer rule (a hop at a port, or
through a lockup latch, is a class of its own): after the change the base
has 10,311 hops under one leaf, 994 under one gate, 159 across gates and 16
from ports, and the derivative 13,518, 1,001, 146 and 16.

The hold round after the finish
-------------------------------

The first working build kept chain 0's head with the ring segment and let
every other cell of a chain move; since the groups follow the old order,
each chain's first flop stayed first, but its last flop could move away
from the ``scan_out`` pins. Its routed base read +3.8 ps of hold at FF in
the flow's timing, at the scan input of ``u_resolver.trk_data[25]``, the
first flop of chain 4, fed from ``scan_in[4]``. That path is the same in
release 1.1, where a buffer put in at global route covered it. The sixteen
``scan_in`` pins sit together on the south edge (x = 188 to 207 um in the
base), so the wire from ``scan_in[4]``'s port buffer to its first flop runs
113 um. Global route laid part of it on M2 and read it at 126 ps of slew and
37.3 ps of wire delay; the router laid it on M4 and M6, and extraction read
54.5 ps and 14.2 ps. Global route therefore saw +29.7 ps, above its 22 ps
margin, and added nothing. In release 1.1 the same path read below the
margin at global route and got its buffer by that chance.

Two changes followed:

* every chain keeps its first and its last flop, so that both ends stay
  next to their pins as the first stitch left them (with that alone the
  same endpoint read +9.1 ps: global route again left it unbuffered);
* revision A's final stage ends with a hold round: stepping B's round
  (``eco/stepping_b.tcl``) at the sign-off period of 980 ps with no setup
  margin, so that it mends only hold, with a ``BUFx2`` at a time at each
  endpoint under 10 ps, at most four. A round that touches nothing leaves
  the finish's files as they are.

On the base the round added one buffer at ``u_resolver.trk_data[25]`` SI,
which went from +9.1 to +24.5 ps; on the derivative it touched nothing:

.. code-block:: text

   fornax_lnk   eco: round 1 at 980 ps, before, setup WNS 106.6 ps TNS 0.0 ps at slow, hold WNS 9.1 ps TNS 0.0 ps at fast
                eco: round 1 touched 1 of 62822 instances (0.00%, at most 1884): 1 added, 0 removed, 0 resized, 0 moved, 2 nets rerouted
   fornax_lnk8  eco: round 1 at 980 ps, before, setup WNS 72.2 ps TNS 0.0 ps at slow, hold WNS 16.1 ps TNS 0.0 ps at fast
                eco: round 1 touched 0 of 82113 instances (0.00%, at most 2463), margins 0 ps setup and 10 ps hold already met

No margin changed: 10 ps is the allowance that the integration notes give
a chip top, and stepping B's round already mends hold to it.

The flow's own timing
---------------------

The flow's stage reports at 943 ps (setup at SS, hold at FF, both corners
loaded, the flow's extraction once routed), before and after:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base before
     - Base after
     - Derivative before
     - Derivative after
   * - After the tree's repair (placement parasitics)
     - +61.5 / +15.0
     - +17.9 / +14.9
     - +39.5 / +15.0
     - +21.0 / +15.0
   * - Global route
     - +75.1 / +18.6
     - +86.7 / +17.8
     - +54.9 / +17.1
     - +64.7 / +17.5
   * - Routed, before the hold round
     - +72.5 / +14.6
     - +88.1 / +9.1
     - +48.7 / +9.9
     - +53.7 / +16.1
   * - Final
     - +72.5 / +14.6
     - +88.1 / +16.8
     - +48.7 / +9.9
     - +53.7 / +16.1

Setup after the tree reads lower than before. On the base the worst path
runs from ``pix_last`` to ``u_loader.ready`` D, whose last gate drives an
11.6 fF wire at 85 ps of slew; in release 1.1 it had 76.0 ps there. These
are placement estimates, which the repair does not act on while they stay
positive; from global route on setup reads higher than before in both
blocks.

Hold buffers
------------

``make hold-buffers`` on the new layouts, against the release 1.1 tables
(``hold_buffers.rst``). Counts are after the tree / at global route /
total. The count covers the buffers that the repairs name ``hold<N>``; the
base's one buffer from the hold round, ``eco_hold_buffer_010449``, comes on
top.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base before
     - Base after
     - Derivative before
     - Derivative after
   * - SI
     - 3,381 / 2,723 / 6,104
     - 60 / 876 / 936
     - 4,935 / 4,330 / 9,265
     - 71 / 960 / 1,031
   * - D
     - 159 / 459 / 618
     - 159 / 426 / 585
     - 200 / 772 / 972
     - 211 / 724 / 935
   * - SRAM pin
     - 93
     - 7 / 72 / 79
     - 15
     - 1 / 5 / 6
   * - SE
     - 1
     - 0
     - 0
     - 0
   * - Output port
     - 0
     - 0
     - 12
     - 0 / 4 / 4
   * - All
     - 3,544 / 3,272 / 6,816
     - 226 / 1,374 / 1,600
     - 5,135 / 5,129 / 10,264
     - 283 / 1,693 / 1,976
   * - Area (um2)
     - 548.2
     - 121.9
     - 835.5
     - 152.3
   * - Leakage at TT / SS (nW)
     - 1,109.9 / 15,342.4
     - 236.9 / 3,274.9
     - 1,706.5 / 23,590.4
     - 298.4 / 4,125.4

Where the remaining buffers sit (after the change, by the relation of the
hop or path's launching and capturing clocks):

.. list-table::
   :header-rows: 1

   * - Relation
     - Base
     - Derivative
   * - Under one leaf
     - 699
     - 816
   * - Under one gate, other leaves
     - 169
     - 141
   * - Across gates
     - 404
     - 672
   * - From a port
     - 328
     - 347

* Under one leaf, 698 and 815 scan hops still take one buffer each, all but
  one at global route. These hops have almost no skew (0.3 and 0.4 ps on
  average), but a short hop from QN to SI keeps only +20 to +25 ps of hold
  at FF, and the repair at global route mends to 22 ps. 901 of the base's
  and 1,050 of the derivative's endpoints of that repair sat at +20 to
  +25 ps after the tree's repair. Release 1.1's trial B found that a margin
  of 18 ps would save 964 more buffers in the derivative; the margin stays.
* Across gates, most of the buffers are on data paths (D), not scan hops:
  60 and 71 buffers on the 159 and 146 hops that still cross a gate (where
  one group of a chain ends and the next begins), the rest on functional
  paths between gated groups, which the restitch does not touch.
* From a port: the pixel, halo and ring inputs and the ``scan_in`` pins,
  whose input delays count from the registers' mean clock arrival while
  the capturing flops are clocked 22 to 35 ps later. These are the worst
  endpoints before repair in both blocks (down to -22.9 ps, from
  ``scan_in[15]`` in the derivative).

The worst routed endpoints at FF, compared with global route, are the
``scan_in`` port paths (their wires extract about 30% lighter, as in
release 1.1), the halo inputs of the resolver and, in the derivative, short
hops from the east bank, whose launching clock speeds up by 21.7 ps from
global route to routed against 14 to 16 ps for the capturing one.

Sign-off, before and after
--------------------------

Revision A of each block, from the whole sign-off of ``make signoff`` on
the clean clones of b753cda (release 1.1) and 4e930dc (release 1.2), and
from the project's own checks of the same builds (skew, SLVT share, idle
power). The tables were printed by ``scripts/compare_runs.py``:

.. code-block:: text

   scripts/compare_runs.py --signoff signoff/full --flow flow --checks checks \
       "Release 1.1 (b753cda)=<b753cda build>" "Release 1.2 (4e930dc)=<4e930dc build>"

Base ``fornax_lnk`` at 980 ps:

=================================  =====================  =====================
Figure                             Release 1.1 (b753cda)  Release 1.2 (4e930dc)
=================================  =====================  =====================
Placed cells                       67,825                 62,811
Cell area (um2)                    10,005.5               9,564.1
Routed wire length (um)            544,497                564,100
Router violations                  0                      0
Setup, func, SS (ps)               +95.7                  +108.3
Setup, func, TT (ps)               +205.0                 +213.9
Setup, func, FF (ps)               +261.0                 +266.2
Setup, shift, SS (ps)              +4,837.9               +4,843.1
Setup, shift, TT (ps)              +4,880.7               +4,884.2
Setup, shift, FF (ps)              +4,906.2               +4,908.8
Hold, func, SS (ps)                +33.9                  +48.8
Hold, func, TT (ps)                +22.2                  +27.5
Hold, func, FF (ps)                +14.4                  +14.4
Hold, shift, SS (ps)               +33.9                  +48.8
Hold, shift, TT (ps)               +22.2                  +27.5
Hold, shift, FF (ps)               +14.4                  +14.4
Insertion delay clk_core, SS (ps)  288.1                  288.9
Insertion delay clk_core, TT (ps)  205.1                  205.8
Insertion delay clk_core, FF (ps)  158.4                  159.1
Workload power at TT (mW)          24.78                  24.77
Leakage at TT (mW)                 1.608                  1.605
Static IR drop (%)                 0.628                  0.628
Core skew, SS (ps)                 45.9                   45.6
Core skew, TT (ps)                 35.6                   34.8
Core skew, FF (ps)                 31.5                   30.2
SLVT share (%)                     3.0                    3.7
Idle power share (%)               10.32                  10.59
=================================  =====================  =====================

Derivative ``fornax_lnk8`` at 980 ps:

=================================  =====================  =====================
Figure                             Release 1.1 (b753cda)  Release 1.2 (4e930dc)
=================================  =====================  =====================
Placed cells                       90,950                 82,101
Cell area (um2)                    13,125.0               12,395.0
Routed wire length (um)            727,072                743,512
Router violations                  0                      0
Setup, func, SS (ps)               +73.9                  +79.0
Setup, func, TT (ps)               +184.1                 +186.2
Setup, func, FF (ps)               +240.8                 +239.6
Setup, shift, SS (ps)              +4,838.3               +4,838.2
Setup, shift, TT (ps)              +4,879.5               +4,879.5
Setup, shift, FF (ps)              +4,902.8               +4,902.9
Hold, func, SS (ps)                +14.2                  +35.0
Hold, func, TT (ps)                +12.9                  +22.3
Hold, func, FF (ps)                +11.2                  +14.1
Hold, shift, SS (ps)               +14.2                  +35.0
Hold, shift, TT (ps)               +12.9                  +22.3
Hold, shift, FF (ps)               +11.2                  +14.1
Insertion delay clk_core, SS (ps)  317.8                  318.0
Insertion delay clk_core, TT (ps)  226.2                  226.3
Insertion delay clk_core, FF (ps)  174.8                  174.8
Workload power at TT (mW)          25.32                  25.29
Leakage at TT (mW)                 1.621                  1.609
Static IR drop (%)                 0.743                  0.743
Core skew, SS (ps)                 37.8                   37.9
Core skew, TT (ps)                 32.5                   32.3
Core skew, FF (ps)                 31.4                   31.4
SLVT share (%)                     3.2                    3.0
Idle power share (%)               8.48                   8.80
=================================  =====================  =====================

Stepping B at 943 ps, from the stepping B sign-offs of the same builds:

Base ``fornax_lnk_b``:

=================================  =====================  =====================
Figure                             Base B, 1.1 (b753cda)  Base B, 1.2 (4e930dc)
=================================  =====================  =====================
Placed cells                       67,825                 62,811
Cell area (um2)                    10,005.5               9,564.1
Routed wire length (um)            544,497                564,100
Router violations                  0                      0
Setup, func, SS (ps)               +77.2                  +89.8
Setup, func, TT (ps)               +186.5                 +195.4
Setup, func, FF (ps)               +242.5                 +247.7
Setup, shift, SS (ps)              +4,837.9               +4,843.1
Setup, shift, TT (ps)              +4,880.7               +4,884.2
Setup, shift, FF (ps)              +4,906.2               +4,908.8
Hold, func, SS (ps)                +33.9                  +48.8
Hold, func, TT (ps)                +22.2                  +27.5
Hold, func, FF (ps)                +14.4                  +14.4
Hold, shift, SS (ps)               +33.9                  +48.8
Hold, shift, TT (ps)               +22.2                  +27.5
Hold, shift, FF (ps)               +14.4                  +14.4
Insertion delay clk_core, SS (ps)  288.1                  288.9
Insertion delay clk_core, TT (ps)  205.1                  205.8
Insertion delay clk_core, FF (ps)  158.4                  159.1
Workload power at TT (mW)          24.87                  24.86
Leakage at TT (mW)                 1.608                  1.605
Static IR drop (%)                 0.628                  0.628
=================================  =====================  =====================

Derivative ``fornax_lnk8_b``:

=================================  ===========================  ===========================
Figure                             Derivative B, 1.1 (b753cda)  Derivative B, 1.2 (4e930dc)
=================================  ===========================  ===========================
Placed cells                       90,951                       82,101
Cell area (um2)                    13,125.1                     12,395.0
Routed wire length (um)            727,072                      743,512
Router violations                  0                            0
Setup, func, SS (ps)               +55.4                        +60.5
Setup, func, TT (ps)               +165.6                       +167.7
Setup, func, FF (ps)               +222.3                       +221.1
Setup, shift, SS (ps)              +4,838.3                     +4,838.2
Setup, shift, TT (ps)              +4,879.5                     +4,879.5
Setup, shift, FF (ps)              +4,902.8                     +4,902.9
Hold, func, SS (ps)                +35.2                        +35.0
Hold, func, TT (ps)                +25.2                        +22.3
Hold, func, FF (ps)                +13.7                        +14.1
Hold, shift, SS (ps)               +35.2                        +35.0
Hold, shift, TT (ps)               +25.2                        +22.3
Hold, shift, FF (ps)               +13.7                        +14.1
Insertion delay clk_core, SS (ps)  317.8                        318.0
Insertion delay clk_core, TT (ps)  226.2                        226.3
Insertion delay clk_core, FF (ps)  174.8                        174.8
Workload power at TT (mW)          25.43                        25.39
Leakage at TT (mW)                 1.621                        1.609
Static IR drop (%)                 0.743                        0.743
=================================  ===========================  ===========================

In release 1.1 the derivative's stepping B round added one hold buffer, at
``u_resolver.trk_data[56]`` SI (1 of 90,951 instances), and its frozen check
ran. In release 1.2 neither round touched anything, so each stepping B
database is its revision A database, and the hold of stepping B equals
revision A's. The derivative's stepping B therefore reads 2.9 ps less hold
at TT than in release 1.1 (+22.3 against +25.2 ps): its worst hold path at
every corner is now the port path from ``scan_in[9]`` to the first flop of
chain 9, ``u_resolver.trk_data[115]`` SI, which no round buffered, where
release 1.1's round had lifted the worst port path of its layout. Against
release 1.1's revision A (+12.9 ps at TT) it is 9.4 ps more, and every hold
of both revisions keeps the 10 ps allowance.

Figures that got worse, and why:

* Routed wire length, +3.6% (base) and +2.3% (derivative). The nets into
  the scan inputs grew from 54.2 to 88.4 mm in the base and from 76.4 to
  120.3 mm in the derivative, while the nets of the hold buffers shrank from
  32.4 to 9.5 mm and from 47.5 to 8.8 mm. These lengths come from the
  routed DEFs; the release 1.1 layouts were rebuilt from b753cda for the
  count, and their total wire length equals release 1.1's sign-off figure
  to the micron. A
  chain now walks every leaf of a gate before it moves on, so it crosses
  its strip many times: hops between leaves of one gate average 18 to
  24 um, and the hops that leave a gate 44 to 54 um, against 2 to 3 um for
  the hops of the first stitch.
* Insertion delay, +0.7 to +0.8 ps in the base and +0.1 to +0.2 ps in the
  derivative. The tree is the same; its routed wires are 4.2% longer
  in the base (24.9 to 25.9 mm) and 3.2% longer in the derivative (31.1 to
  32.0 mm), as the router takes them around the longer scan wiring.
* Setup at FF in the derivative, -1.2 ps (+239.6 ps). The worst setup path
  at FF runs from ``pix_valid`` to ``u_loader.port_data[204]`` through two
  hold buffers that the repair at global route put on that port path, for
  its hold at the same corner; which port paths get such buffers changed
  with the rest of the repair. SS, the corner that binds, gained 5.1 ps.
* Core skew at SS in the derivative, +0.1 ps (37.9 ps), with the same tree;
  the latest sink is still an SRAM clock pin.
* SLVT share in the base, 3.0% to 3.7%. Fewer cells account for 0.25
  points of it (2,065 SLVT cells among 62,811 would be 3.3%). The rest is
  231 more SLVT cells, all from the repairs: the tree's setup repair starts
  from the same worst slack as before (-1,043 ps, on the scan enable pins of
  the ring node, which it times with the enable left free) but from 10,870
  violating endpoints against 10,824, and its Vt swaps land elsewhere (1,141
  cells SLVT only in the new build after the tree, 837 only in the old;
  2,253 against 1,949 in all). The derivative's share fell, 3.2% to 3.0%.
* Idle power share, 10.32% to 10.59% (base) and 8.48% to 8.80%
  (derivative). The idle power itself barely moved (3.972 to 3.982 mW in
  the base, 4.251 to 4.250 mW in the derivative); the full-load power of
  the standard cells fell (38.50 to 37.61 mW and 50.14 to 48.32 mW),
  because the hold buffers that went had toggled with the registers that
  feed them. The share is the idle power over the
  full-load power, so it rose. It stays under the 15% limit.

Workload power at TT moved by -0.01 and -0.03 mW, and leakage at TT by -3
and -12 uW: the SRAMs take 21.5 mW of the workload power, and hold buffers
were a small part of the rest.

What failed on the way
----------------------

* The first working build kept only each chain's head. Its base read
  +3.8 ps of routed hold at FF (above), and was rebuilt.
* The derivative's first working build had the same script; it read
  +17.8 ps of routed hold at FF and +59.8 ps of setup at 943 ps, and was
  rebuilt with the final script so that both blocks come from one flow. Its
  own checks were stopped before the scan flush.

What was not run
----------------

* No flat or chip-level timing of several slices.
* The restitch was not tried with another margin, and the margins were not
  changed.
* The trial of release 1.1 (``hold_buffers_trial.patch``) is replaced by
  ``flow/scan_restitch.tcl``; the trial's own build was not repeated.
* The removal of buffers from old hops found nothing to remove in either
  flow, since the restitch runs before any hold repair. It was exercised
  only once, outside the flow, on release 1.1's base database after the
  tree's repair (``4_1_cts.odb``), where it removed 3,375 hold buffers of
  old hops; that result was not routed or simulated.
