Fornax-LNK plan
===============

Fornax-LNK is one slice of the Level-1 track linker of the drift-chamber
trigger. For each event it takes the segment pixels of its six phi cells
and of one halo cell on each side, compares them with a dictionary of 6,144
road masks, keeps the highest-momentum road of every cell, removes the
duplicates between neighbouring cells and sends six 24-bit tracks south.
The road scheme follows the description of the Linker in *Fast Track
Triggering for the CDF II Detector*, except that our masks are held in SRAM
and loaded over a configuration ring instead of being built into logic.

The block is flat, with one level named ``fornax_lnk``, in ASAP7. The base
revision runs at 1.02 GHz (980 ps) and stepping B at 1.06 GHz (943 ps). What
is seen at the ports and registers is specified in the Fornax-LNK interface
specification. The design accepts ``PHI_CELLS`` from 6 to 10 at the same
event rate. It was planned at 8 and is built with ``PHI_CELLS = 6``, the
size that came nearest the planned instance count at the first synthesis
(see the die outline). Every size below is for six cells. A chip's 48 phi
cells of 1.25 degrees then take eight slices. The eight-cell derivative
``fornax_lnk8``, built from the same RTL for chips of six slices, is
described at the end of this plan.

Design
------

An event arrives as three beats of ``pix_data``. The pixel port register
writes each beat into the free pixel buffer one cycle after it is taken,
and three cycles after the last beat a sweep starts. The sweep reads one
address from all twelve SRAMs every cycle, from 0 to 255. Each address
gives 24 masks (two per 64-bit word), 12 from the west bank (SRAMs 0 to 5)
and 12 from the east bank (SRAMs 6 to 11), so the whole dictionary passes
in 256 cycles, which is also the event interval. The west bank's masks
travel east and the east bank's masks travel west through three mask stages
each way, one stage per pair of matcher columns, so every wire stays local
and every matcher sees all 24 masks of an address.

Each matcher holds the three-cell window of its cell (the cell and both
neighbours) from both pixel buffers. For every mask it picks the four pixels
that the mask's offsets and slopes point at and registers the hits. Two
compare stages then find the best match of the twelve masks of each bank,
and a running best per bank half keeps the best of the sweep. Once both
halves have seen address 255 the matcher combines them into the cell's
unresolved track. The resolver sends the edge tracks to the neighbour
slices, takes theirs, drops duplicates and drives ``trk_data`` with a
one-cycle ``trk_valid``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Loader
     - ``loader``
     - ``clk_core``
     - pixel port register, framing on ``pix_last``, admission and
       ``pix_ready``, pixel buffers A and B of (``PHI_CELLS`` + 2) x 64
       flops
   * - Sweep controller
     - ``sweep_controller``
     - ``clk_core``
     - sweep address and event tag, dictionary write, read-back and clear
   * - Dictionary banks (west, east)
     - ``dictionary_bank``
     - ``clk_core``
     - six SRAMs each, read register, access path
   * - Mask stages (3 each way)
     - ``mask_stage``
     - ``clk_core``
     - 384-bit register stage per pair of matcher columns, with a copy of
       the event tag for each matcher that it feeds
   * - Matchers (one per cell)
     - ``matcher``, ``lane_group``, ``mask_select``, ``lane_compare``
     - ``clk_core``
     - window select, 96 select points, match, lane compare, running best
       per bank half, combine
   * - Resolver
     - ``resolver``
     - ``clk_core``
     - halo exchange, clone rule, output register, latency counts
   * - Register block
     - ``register_block``, ``wide_counter``, ``core_handshake``
     - ``clk_core``
     - registers and counters, core side of the ring handshake
   * - Ring node
     - ``ring_node``
     - ``clk_ring``
     - packet parse and forward, hop count, broadcast, one access at a time
   * - Wrappers
     - ``dictionary_sram``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - both
     - SRAM, clock gate, two-flop synchronizer, reset synchronizer

As an example, take mask 1000. Since 1000 = 24 x 41 + 16, it sits at
address 41 in SRAM 8 (east bank), bits 31:0. It leaves the east read
register in lane 4 of the east group, reaches cells 5 and 6 after one mask
stage, cells 3 and 4 after two, and cells 1 and 2 after three.

The two halves of a matcher see an address at different cycles. Cell 1
gets the west masks after one stage and the east masks after three, so near
an event boundary it can hold the last east masks of event n while the
first west masks of event n + 1 arrive 2 cycles later. Every lane group
therefore carries an event tag that selects buffer A or B, and each bank
half keeps its own running best, which it hands on and empties at its
event's last address. The tag picks A or B for 192
window bits in every lane select of a matcher, so each mask stage keeps one
copy of its tag register for each of the two matchers that it feeds. A
buffer is released only when its last masks have left every select stage.

The best match is the highest momentum bin and, on equal bins, the lowest
mask index, whatever the order of arrival. Within one address the lower
lane wins a tie, the running best is replaced only by a strictly higher
bin, and the combine compares the stored addresses. A found bit travels with
every candidate, so a match in bin 0 is kept.

Pipeline and latency
--------------------

Latency counts from the cycle that takes an event's last beat to the cycle
in which ``trk_valid`` is high, and must not exceed 280 cycles. A sweep
always presents address 0 in the third cycle after its last beat, whatever
the pipeline holds, so the latency is the same for every arrival pattern.
With ``w`` for ``HALO_WINDOW`` it is ``268 + ceil(PHI_CELLS / 2) + w``, and
the steps are these:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pixel port register to the buffer
     - 1
   * - sweep start and first address
     - 2
   * - sweep, address 0 to address 255
     - 255
   * - SRAM read and read register
     - 2
   * - mask stages to cells 1 and 6 (``ceil(PHI_CELLS / 2)``)
     - 3
   * - select and hit register
     - 1
   * - lane compare
     - 2
   * - running best into the done register
     - 1
   * - combine of the bank halves
     - 1
   * - halo output register (send cycle ``S``)
     - 1
   * - neighbour's halo input register
     - 1
   * - halo window
     - ``w`` (0 to 3)
   * - clone rule and output register
     - 1
   * - total
     - 271 + ``w``

The send cycle ``S`` thus comes 11 cycles after the cycle that presents
address 255, and ``trk_valid`` follows ``2 + w`` cycles after ``S``.

The start time follows from admission. ``pix_ready`` admits a new event only
once the running sweep has reached address 250 (Fornax-LNK interface
specification, Admission). The source sees every slice's ``pix_ready``
through a register and offers a first beat only in the cycle after all of
them were high, so the first beat is taken at the end of address 251 at the
earliest and the last beat at the end of address 253. Three cycles later is
the cycle after address 255, so back-to-back sweeps follow each other
without a gap, and an early source waits at the port. An event that finds
the pipeline idle waits the same three cycles. Slices that take an event in
the same cycle therefore sweep it in the same cycles, also after one of them
was stopped or reset.

A source that answers ``pix_ready`` in the cycle it rises, which only a
single slice on its own can have, ends an event one cycle earlier, at
address 252. Its sweep then waits one more cycle for address 255 of the
running one, so that event's latency is one cycle longer.

The resolver can decide an edge pair only when the neighbour's window has
closed, ``w`` cycles after its own send cycle, so every step of the window
costs one cycle. The largest window is 3, the most that the 2-bit register
holds.

.. list-table:: Latency by window setting
   :header-rows: 1

   * - ``HALO_WINDOW``
     - Specified (cycles)
     - Measured on the RTL (cycles)
   * - 0
     - 271
     - 271 (halo run)
   * - 1 (reset value)
     - 272
     - 272 (workload run, back to back, and halo run)
   * - 2
     - 273
     - 273 (halo run)
   * - 3
     - 274
     - 274 (halo run)

The workload run prints the worst latency of its back-to-back events, and
the halo run prints the worst latency of each window setting.

The worst case, 274 cycles, is 6 under the limit. Two changes would add to
it. A split select stage (see the stage budget) adds one cycle, and
``PHI_CELLS`` of 9 or 10 adds two, since it needs five mask stages each way.
Both together give 277.

Timing budgets
--------------

Stage budget
~~~~~~~~~~~~

Every register-to-register stage must fit 943 ps at the slow corner
(SS, 0.63 V, 100 C), because the flow closes the base revision at the
stepping B clock. The fixed overhead of a stage is the launching scan flop's
clock-to-output (about 123 ps at real clock slew and load), setup 35 ps,
setup uncertainty 30 ps, clock derate 25 ps and a skew reserve of 40 ps. The
5% data derate applies to the clock-to-output and the logic together. For
L ps of logic the stage fits when

.. code-block:: text

   1.05 x (123 + L) + 35 + 30 + 25 + 40 <= 943

which gives L <= 651 ps. We set the budget at 650 ps of logic per stage at
SS, before its own derate. Such a stage has about 1 ps of slack at 943 ps
and about 38 ps at 980 ps. For comparison, a stage with 715 ps of logic
needs 1.05 x 838 + 130 = 1,010 ps and fails 943 ps by 67 ps.

The tightest logic stages are the select and the first lane compare. The
select chooses buffer A or B by the lane group's tag, decodes each offset
and slope to one-hot, and reduces the window through an AND-OR tree (72:1
for SL2, 48:1 for SL3 and 24:1 for SL0 and SL1). The first compare stage
narrows twelve candidates to three in a pairwise tree.

At placement (runs, trial placement) the worst path had +65.4 ps of slack
at 943 ps with ideal clocks. The select stage carried about 740 ps and the
first compare stage about 730 ps of logic and wire, both above the budget.
Ideal clocks leave out the 65 ps that the budget keeps for clock derate and
skew, so these two stages are the ones to watch once the tree is in. Most of
the select stage's delay was the fan-out of one tag register into the
window selects of two matchers, which the per-matcher copy of the tag now
removes. After routing (runs, halo pins) the worst setup slack at SS is
+71.5 ps at 943 ps in the flow's report and +95.3 ps at 980 ps in the full
sign-off, with TNS 0. Neither stage binds (the worst
path is the fan-out of ``pix_valid`` into the pixel port registers), so
the select keeps its single stage and the compare stays as it is.

The SRAM has only a typical timing view, so its arcs take a 10% derate and
its 218 ps clock-to-output counts as 240 ps. A read register next to the
SRAM pins leaves 943 - 130 - 240 = 573 ps for the wire. Hold is the harder
side there. At the fast corner the SRAM inputs need 50 ps of hold against
about 51 ps of clock-to-output from the driving flops, which leaves -7 ps
after the 8 ps hold uncertainty, so these inputs need hold buffers. The same
holds for the short hops between mask stages, and the repair after the
clock tree works to a hold margin of 15 ps at the fast corner for them.
The repair at global route keeps 22 ps, because detailed routing takes 3
to 4 ps from the shortest scan hops, and the port budgets of the scan and
ring inputs count from the routed clock in sign-off (runs, hold allowance).
On the routed block of the closure run the worst hold slack in the full
sign-off is +14.4 ps at the fast corner, which leaves a chip top 14.4 ps
for flat timing across the block's edge.

Port budgets
~~~~~~~~~~~~

Input and output delays are given as a share of the period of the port's
clock. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is
loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``pix_*``
     - north
     - ``clk_core``
     - 50%
   * - ``trk_*``
     - south
     - ``clk_core``
     - 45% (outputs only)
   * - ``halo_w_*``, ``halo_e_*``
     - west, east
     - ``clk_core``
     - 40%
   * - ``ring_*``
     - south, west end
     - ``clk_ring``
     - 40%
   * - ``scan_*``
     - south, east end
     - ``clk_core`` (10 ns in shift)
     - 40%

Because the block is flat, it is timed in one piece. There is no timing
across a hierarchy and no budget between levels.

Floorplan
---------

Die outline
~~~~~~~~~~~

We first estimated about 12,000 um2 of standard cells and 50,000 to 60,000
instances for eight cells. The first synthesis (runs, first synthesis)
gave 70,755 cells at eight cells and 55,136 at six, the twelve SRAMs
included, so six came nearest the planned size. At six cells the netlist
has 11,476 registers and 8,015 um2 of standard cells. Synthesis reports
16,271 um2 in all because it counts each SRAM at its Liberty area of
688 um2. On the floor an SRAM takes its footprint of 16.72 x 42.0 = 702 um2,
or 8,427 um2 for the twelve.

At 47% utilization the core needs (8,015 + 8,427) / 0.47 = 34,983 um2. At
3:2, with the long edges north and south, that is 229.07 x 152.71 um.
Rounded to whole sites (0.054 um) and rows (0.27 um) the core is
229.068 x 152.820 um, 4,242 sites by 566 rows, at 47.0%. A margin of
1.08 um on every side makes the die 231.228 x 154.980 um. The flow freezes
this outline, so a later netlist does not move it, and the sign-off limits
hold its area, 35,836 um2, as a goal. After scan insertion and timing
repair the trial placement held 9,321 um2 of cells, 51% of the core with
the SRAMs. The routed block of the closure run (runs, closure run) has the
same die, 35,836 um2 in sign-off, and 67,825 placed cells of 10,006 um2,
52.7% of the core with the SRAMs.

SRAMs and channels
~~~~~~~~~~~~~~~~~~

The SRAMs stand in the north-west and north-east corners, six a side, in
two columns of three. The SRAM's pins lie on one long edge on M4. The outer
column of each bank is mirrored, so both columns of a bank face the channel
between them. The outer columns stand at the core edge.

.. list-table::
   :header-rows: 1

   * - Column
     - West edge (um)
     - Orientation
     - SRAMs, north to south
   * - west outer
     - 1.080
     - ``MY``
     - 0, 1, 2
   * - west inner
     - 28.566
     - ``R0``
     - 3, 4, 5
   * - east inner
     - 185.922
     - ``MY``
     - 9, 10, 11
   * - east outer
     - 213.428
     - ``R0``
     - 6, 7, 8

Coordinates count from the die's south-west corner. The rows of SRAMs have
their south edges at 111.888, 68.928 and 25.968 um, all multiples of
0.048 um, so the SRAM's pins fall on the horizontal M4 track grid. The SRAMs of a column are stacked from the north
edge with 0.96 um (20 M4 tracks) between them. Abutted, the router reaches
the clock, enable and write-enable pins at the top of the lower SRAM only
across the spacing rule to the upper one's M4 blockage.

Every SRAM has a keep-out of 2 um for placement and rows. The channel
between the two columns of a bank is 10.8 um wide, keep-outs included
(10.77 um in the west and 10.79 um in the east after snapping to the site
grid), which leaves about 6.8 um of rows. It was sized for the bank's read
register, 384 flops of about 140 um2, with room for the buffers that drive
away from the pins.

Across the width, each side takes 2 x 16.72 + 10.77 + 2 = 46.2 um from the
core edge to the inner column's keep-out. That leaves 136.6 um between the
banks (47.29 to 183.92 um from the die's west edge), which the pins divide
into eight columns of 17.08 um: the six cells from west to east and a halo
cell at each end. We first estimated 18 um for a matcher's column.

Three SRAMs with their two gaps take 3 x 42.0 + 2 x 0.96 = 127.92 um of the
152.82 um height. The 24.9 um below each bank (22.9 um below its keep-out)
holds the halo pins on the side edge and the ring or scan pins on the south
edge.

The wires between the outer column's pins and the logic cross the inner
column on M6, the only horizontal signal layer above the SRAM's blockage of
M1 to M4. M6 has a 64 nm pitch, about 2,000 tracks over the 128 um of a
column, and the three SRAMs of an outer column have 3 x 139 = 417 signal
pins, which take about a fifth of those tracks before the straps.

Placement
~~~~~~~~~

The flow fixes the SRAMs, the pins and the clock gates, and leaves the
standard cells to the placer at a target density of 0.58, with no regions.
The pins are placed by data flow, so that the placer is drawn towards this
arrangement:

* The matcher columns run west to east in cell order between the two banks,
  and each mask stage lies at the boundary between the two columns that it
  feeds. The west and east stages share the three boundaries between cells
  1 and 2, 3 and 4, and 5 and 6.
* The pixel port register and the pixel buffers form a band along the north
  edge above the matchers, each cell's part of A and B above its own column
  and the halo cells at the ends. The band holds 171 + 2 x 512 = 1,195 flops
  (about 440 um2), so at 50% it is about 6 um high over the 137 um between
  the banks.
* The read registers lie at the SRAM pins.
* The resolver and the output registers form a strip along the south edge,
  each track above its own pins.
* The ring node and the register block sit near the ring pins at the west
  end of the south edge, below the west bank.

In the trial placement the logic gathers in the middle of the core between
the banks, and most of each read register stands beside the inner SRAM
column rather than in its channel (runs, trial placement picture).

Pins
~~~~

Pins on the north and south edges are on M5, and pins on the side edges on
M4. Every group keeps 2 um from the corners.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``pix_data``, ``pix_valid``, ``pix_last``, ``pix_ready``
     - 259
     - ``pix_data`` pins 0 to 170 spread evenly over the eight columns,
       about 0.80 um apart, so pin ``j`` (event bits ``3j`` to ``3j + 2``)
       stands over its cell. Pins 171 to 255, unused at six cells, go over
       the east bank. The three handshake pins sit in the gap between pins
       84 and 85.
   * - south
     - ``trk_data``
     - 144
     - each track's 24 pins under its own cell's column, about 0.71 um
       apart
   * - south, middle
     - ``rst_core_n``, ``clk_core``, ``trk_valid``
     - 3
     - in the gap between the tracks of cells 3 and 4
   * - south, west end
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - 36
     - below the west bank, about 1.17 um apart
   * - south, east end
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - below the east bank
   * - west, south end
     - ``halo_w_*``
     - 50
     - below the west bank, about 0.42 um apart, order in the integration
       notes
   * - east, south end
     - ``halo_e_*``
     - 50
     - below the east bank, at the same heights as the west edge

Power grid
----------

The grid has rails on M1 and M2, straps on M5 and M6 over the whole core,
SRAMs included, and a mesh on M7 to M9. Every layer carries VDD and VSS in
pairs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps, crossing the SRAMs
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - mesh
     - 0.544
     - 10.8
   * - M8, M9
     - mesh
     - 1.6
     - 10.8

The SRAM supply pins are M4 stripes, which the M5 straps reach through
vias. The vias from M6 to M7 and from M8 to M9 use a cut pitch of 0.078 and
0.114 um, because the default via arrays break the kit's cut spacing rules
there. Signals use M2 to M7 (M1 stays inside the cells), so M7 is shared
with the mesh and M8 and M9 belong to the mesh alone.

The mesh is fed only where the chip's bumps land, never along every strap,
so the drop that we measure includes the spread from those points. Each
rail's pads lie on a 50 um grid of 16 um pads, and the VSS grid is offset
from the VDD grid by 25 um in both directions. On our core that gives 15
VDD pads and 12 VSS pads, and the supply pins are the pieces of the M9
straps under them (27 for VDD and 21 for VSS).

The limit is 3% of the supply on each rail, 21 mV at 0.7 V. Because the
block is flat, the whole 3% belongs to this level. For the static drop each
SRAM draws 1.6 mW, so the twelve draw 19.2 mW, about 27 mA, in the two
northern corners. For sizing the grid we take a conservative density of
1.5 W/mm2, at which the 0.0350 mm2 core draws about 52 mW, or 75 mA. A grid
that passes 75 mA within 21 mV has an effective resistance of 0.28 ohm or
less from the bumps, and the SRAM corners are where it is tested hardest.
These are sizing figures that rest on the typical-only SRAM model. The full
sign-off on the routed block measured a static drop of 4.39 mV, 0.63% of
the supply. It rests on the assumed SRAM power and is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Use
   * - ``clk_core``
     - ``func``
     - 980 ps (base sign-off), 943 ps (flow target, stepping B)
     - all datapath logic and the SRAMs
   * - ``clk_core``
     - ``shift``
     - 10 ns
     - scan shift
   * - ``clk_ring``
     - ``func``, ``shift``
     - 10 ns
     - ring node only, asynchronous to ``clk_core``

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, with
5% on-chip variation on cells and nets and 10% on the SRAM. Core skew must
stay at or under 80 ps.

The two clocks meet only at the ring handshake and at the resets. The ring
node raises a request through a two-flop synchronizer, the core answers
with an acknowledge through another, and the address, data and response are
held stable while the synchronized request or acknowledge qualifies them.
Each crossing path, and each path from a reset pin, has a maximum delay of
one core period with a written reason, and no hold check.

The constraints come in one set per mode. In ``func``, ``scan_en`` is held
at 0 by case analysis, so the scan paths are not timed. In ``shift`` both
clocks run at 10 ns and ``scan_en`` is a timed input, so the scan enable
tree and the shift paths, hold included, are timed.

Clock tree
~~~~~~~~~~

The ``clk_core`` pin is at the middle of the south edge. The 16 clock gates
are fixed at the free sites nearest the centre of the core before global
placement, so that one gate stops a whole branch and its registers gather
round it. The tree is built with a skew bound of 50 ps, which leaves room
under the 80 ps target for routing and the other corners. Each SRAM's clock
pin is taken off its net while the tree is built, and then hung on a buffer
of its own beside the pin, a copy of the leaf buffer of the nearest
register on the same gated clock, so that the SRAM is clocked with its read
register. The ring clock has a small tree of its own for the ring node.
On the routed block our skew script (``scripts/clock_skew.tcl``, over the
registers and SRAM clock pins) gives 45.9 ps at SS, 35.6 ps at TT and
31.5 ps at FF in the closure run, with an SRAM clock pin as the latest
sink.

Note that the gate's clock arrives early, so the path from an enable flop to
its gate has the tree's insertion delay less time than a leaf-to-leaf path.
The gates also cost insertion delay and skew against the ungated control
registers, which share ports with the gated datapath.

Scan
~~~~

Every flop is a scan flop except the stages of the synchronizers and reset
synchronizers. ASAP7 scan flops have no asynchronous reset, so the design
uses synchronous reset everywhere else. In the trial placement 11,468 scan
flops form sixteen chains of 716 or 717 flops, so a full load at 100 MHz
takes about 7.2 us. The ring flops form a segment of the westmost chain,
with a lockup latch at each change of clock, because the two clock trees
are not balanced against each other. In the RTL ``scan_out`` is 0. Note
that the ASAP7 scan flop has only an inverting output, so a chain inverts
its data at every flop.

The chains are stitched twice. The first stitch, by location after global
placement (``flow/scan_stitch.tcl``), gives each chain a vertical strip,
walked up its west half and back down its east half so that both ends lie
at the south edge, and it fixes which flops each chain holds. That stitch
comes before the clock tree, so it can't see which clock gate and which
leaf buffer will clock each flop. In release 1.1 about two hops in five
launched under one clock gate and captured under another (4,469 of the
base's hops, 6,269 of the derivative's, counted on the placed database),
and the skew between two gated subtrees needed about one hold buffer a hop:
one placed cell in nine was a hold buffer.

The second stitch (``flow/scan_restitch.tcl``) runs once the tree is
built, ahead of the timing repair. It traces each chain in the database
and keeps its flops, its scan ports, its first and last flop (the ones
next to its pins) and, on chain 0, the ring segment with its lockup
latches. The other flops are walked gate by gate and, under each gate,
leaf buffer by leaf buffer, each group in the order of its first flop
along the first stitch, so that a chain still sweeps its strip. No chain
may end on the first stage of a synchronizer; the synchronizers are not
scan flops, so this only guards against a change in the first stitch.
Hops between gates fall to 157 in the base and 144 in the derivative
(clean build of 4e930dc). The chain report that the scan
flush reads, and that the hand-off views carry, is written from the second
stitch.

Because the second stitch leaves few hold buffers, a few paths that the
old buffers covered by chance now show the difference between global
route and extraction. The sixteen ``scan_in`` pins sit together on the
south edge (x = 188 to 207 um in the base) while the chains start in their
strips, so the wires from the pins run up to about 140 um. Global route put part of one on M2 and read it 23 ps slower
than the routed wire on M4 and M6, so its hold came out at 9.1 ps at FF
after routing. The final stage therefore ends with a hold round on the
routed layout: stepping B's round script at the sign-off period with no
setup margin, which gives each endpoint under the round's hold margin
(15 ps at FF in the flow's timing, derived under Stepping C, Hold margin)
a ``BUFx2`` until it keeps it. On the layouts of release 1.5 it adds one
buffer in each block (hold at FF from +12.9 to +17.4 ps in the base and
from +9.6 to +18.0 ps in the derivative, in the flow's timing).

Clock gating
~~~~~~~~~~~~

The idle power target needs clock gates. There are 16 at six cells, each a
``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R`` whose test enable is
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Clocks
     - Open when
   * - pixel buffer
     - 2
     - buffer A or buffer B
     - the pixel port register holds a beat for that buffer
   * - bank
     - 2
     - six SRAMs and the read register of a bank
     - the sweep or a dictionary access presents an address, or the read
       register path holds a group or a read-back word
   * - mask stage
     - 6 (``ceil(PHI_CELLS / 2)`` each way)
     - the 384 mask bits and the address of one stage
     - the stage before it or the stage itself holds a valid group
   * - matcher
     - 6 (``PHI_CELLS``)
     - the hit, compare, best, done and result registers of one matcher
     - a stage that feeds it holds a valid group, or its own pipeline is
       busy

The enables come from a small ungated chain of valid and tag flops that runs
beside the pipeline. A stage's gate opens one cycle ahead of its first data
and closes after its last. The pixel buffer gate is woken by the port
register's write flag, so it is open in the cycle before the beat is
written. The loader control, the sweep controller, the register block, the
resolver, the pixel port register and the valid and tag chain stay ungated.
Every enable is ORed with the core's reset register, which holds every gate
open while the reset is asserted so that the synchronous reset reaches every
gated register. The SRAM ``ce_in`` is low whenever its bank is idle.

Idle power
~~~~~~~~~~

Idle means a loaded dictionary and no events for 10,000 cycles. The idle
power must be at most 15% of the standard-cell power at full load, and we
count the SRAMs in the idle figure. Their leakage is 129 uW each in the
typical-only Liberty, 1.55 mW for the twelve, so the full-load standard-cell
power must be at least 10.3 mW for the SRAMs alone to fit. The rest of the
idle figure is the leakage of every standard cell, the clock root and trunk
up to the 16 gates, everything that stays clocked (the ungated control, the
pixel port register with its 171 flops and the valid and tag chain) and the
ring node at 100 MHz.

The idle power script measures both figures at the typical corner on the
netlist with its parasitics. Its full-load activity is the workload case
with back-to-back events, and its idle activity is one event followed by
10,000 idle cycles. The workload case fills all 3,072 words of the
dictionary (5,964 valid masks), so its activity stands for full load. The
figures rest on the typical-only SRAM model and are estimates in any case.
On the routed netlist of the closure run with its parasitics the idle
power is 10.32% of the full-load standard-cell power: 38.50 mW of standard
cells at full load, against 2.43 mW of standard cells and 1.55 mW of SRAM
leakage in idle. The first placed netlist, without a clock tree, gave 14.65%.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through a reset synchronizer in their own domain. A pulse of any length is
taken, and both clocks run during reset. The pin clears the reset
synchronizer's two stages asynchronously, and the two-flop synchronizers of
the ring handshake have no reset, because both clocks run through either
reset.

In the core, the synchronizer's output drives only two loads: the gate that
forces ``pix_ready`` low at once, and one register that fans the reset out
to every other core flop and to every clock gate enable. The core registers
are therefore reset from the second rising edge of ``clk_core`` after the
pin falls to the third after it rises. The ring node's flops, too, take
the reset through their D logic, so the ring's synchronizer drives one
register on ``clk_ring`` that resets the whole node, and every node flop
sees the assertion at the same edge. The node is reset from the second
rising edge of ``clk_ring`` after the pin falls to the third after it
rises. It takes a header at the first edge after that, and raises its next
request only once the core's acknowledge, which may still be up from before
the reset, has been seen low.

What a reset of each domain alone does at the ports, including a ring
access that meets a core reset, is stated in the Fornax-LNK interface
specification, Resets. The SRAM contents survive a core reset, and the ring
node keeps no copy of the core reset, so the core alone decides the outcome
of a request that meets it.

Stepping B
----------

Stepping B runs at 943 ps and is a timing ECO on the routed base database.
Netlist function, macro placement, pins, power grid, clock gates and clock
tree topology stay frozen. Each round is a script that may resize, swap Vt,
buffer or move at most 3% of the instances, 1,981 of the 66,048 placed
cells of the routed base, and logs WNS, TNS and the instances that it
touched. The result must be
equivalent to the frozen netlist and signed off at 943 ps under the same
limits, in its own configuration ``fornax_lnk_b``, which adds a table of the
frozen items against the base database.

The select trees are copied 576 times (96 select points in each of six
matchers) and finish together. The design review (DR-03) found that with
768 trees a base closed only at 980 ps needs 2,300 to 5,400 changed
instances to gain 37 ps. Scaled to 576 trees that is still 1,700 to 4,000,
above the 3%. The flow
therefore aims at 943 ps from the start, in synthesis, placement, clock
tree and repair, while the base is signed off at 980 ps. Stepping B then
handles only the stragglers.

The routed base has no failing endpoint at 943 ps in the flow's own
report, with a setup WNS of +72.5 ps at SS and TNS 0 (closure run). A round (runs, stepping B) repairs only where the setup slack at
943 ps is under 40 ps, which keeps stepping B about as far from failing as
the base is at 980 ps. On the first routed base it swapped the threshold
voltage of one cell on the ``pix_valid`` fan-out and raised the WNS from
+29.8 to +44.2 ps. The base of the closure run has +72.5 ps, so the round
changes nothing there, and the sign-off of stepping B at 943 ps gives
+77.2 ps of setup and +14.4 ps of hold. The base of release 1.5 keeps
+29.3 ps at 943 ps in the flow's timing, and its round swaps one cell
(+40.9 ps after); the derivative's starts at +14.6 ps and swaps 12
(+40.5 ps), and their stepping B sign-offs give +43.8 ps (base) and
+41.5 ps (derivative) of setup at SS (runs, release 1.5).

The round (``eco/round.tcl``) reads the base's final database and
parasitics, sets the clock nets dont_touch, repairs setup in passes and
then hold, lets only new and resized cells move, reroutes only their nets
and puts the base's fill masters back. Its period, margins and limit come
from make variables, and its log lines name the level and the use:
revision A's hold round after the finish, stepping B or stepping C.
``make eco`` runs stepping B's round, and ``make eco-views eco-checks``
writes the views at 943 ps and measures skew and SLVT share on the result.

Stepping C
----------

Stepping C is a 1.15 GHz speed grade (869 ps), taken from the same routed
revision A databases by the same round under stepping B's frozen rules.
Its levels are ``fornax_lnk_c`` and ``fornax_lnk8_c``. Their limits are
each block's revision A limits with ``clk_core`` at 0.869 ns in ``func``,
so the port budgets become 434.5 ps (pixel), 391.1 ps (tracks) and
347.6 ps (halo) outside the block. The cap is 3% of the logic instances,
1,884 in the base and 2,463 in the derivative. ``make eco-c`` runs the
round into ``build/flow_c`` and ``build/flow8_c``.

Starting point
~~~~~~~~~~~~~~

Both databases were first timed at 869 ps as they stand, by the sign-off
command's timing checks and by the flow's timing (``make eco-start``, which
lists every endpoint under 60 ps with its path kind, unit and cells). Port
paths and register paths are told apart, because the ``pix_valid``
fan-out loses only half of a period cut and was the worst path at 943 ps.

.. list-table:: Revision A layouts at 869 ps (runs, stepping C)
   :header-rows: 1

   * - At 869 ps
     - Base
     - Derivative
   * - Sign-off, setup at SS, worst register path
     - +33.9 ps
     - +5.0 ps (wide counter carry)
   * - Flow, setup at SS, register paths
     - +18.7 ps, TNS 0
     - -5.4 ps, TNS -16.3 ps
   * - Flow, setup at SS, port paths (``pix_valid``)
     - +51.1 ps
     - +16.7 ps
   * - Flow, setup at FF
     - +210.3 ps
     - +182.2 ps
   * - Flow, hold at FF
     - +16.8 ps
     - +16.1 ps
   * - Endpoints under 0 in the flow (cells on their paths)
     - none
     - 5 (77): four select and compare, one counter
   * - Endpoints under 20 ps in the flow (cells)
     - 1 (10)
     - 44 (403), 9 of them pixel port paths

The derivative's five failing endpoints are far fewer than the design
review's worst case, in which all 768 select trees finish together: in the
flow's timing only 44 endpoints lie within 20 ps of failing.

Margins
~~~~~~~

The round reads the flow's timing, and sign-off decides. On the same
layout at the same period, sign-off's setup slack on an endpoint is the
flow's plus a gap g. On register paths at 869 ps the flow reads 7.2 to
19.5 ps less than sign-off, on the five worst sign-off register endpoints of
each block. The gap has two parts. Most of it is the extraction: timed
with sign-off's parasitics instead of its own, the flow gains -0.8 to
+21.7 ps on each register endpoint under 60 ps (785 endpoints of both
blocks, median +6.5 ps in the base and +7.9 ps in the derivative), the same
at 943 ps, since the period does not enter. The rest, 0.0 to +8.1 ps on
the ten endpoints compared and never negative, comes from sign-off timing
each corner in a session of its own. At 943 ps sign-off's five worst paths per block are
port paths, on which the whole gap is +1.6 to +7.0 ps.

The least gap that every measured register endpoint keeps is therefore
-0.8 ps. A Vt swap keeps the cell's footprint and pins, so the round makes
its swaps before the incremental route starts, and they reroute nothing.
A sized cell reroutes its nets. In a trial on the derivative with sizing
alone (six cells sized, two of them moved by legalization, 21 nets
rerouted), the flow read +2.2 ps before routing and +2.8 ps after routing
and extraction, so the rerouting cost r was not above 0. A hold buffer
reroutes only the short hop that it mends. The setup margin is then
r - g = 0.8 ps, rounded up to 1 ps.

The hold margin, 15 ps at FF in the flow's timing, is derived below
(Hold margin).

Round
~~~~~

The round works in passes on the endpoints under the setup margin at SS.
A pass takes the cells on their paths, those on the most such paths first,
and keeps a change only where it gains setup slack through the cell.
Registers, clock gates, SRAMs and the tree are left alone. The first pass
swaps LVT and RVT cells for their SLVT twins, which keep the footprint,
so no cell moves and no wire changes. The second sizes cells up and is
legalized with every other cell locked. After each pass the round logs
WNS and TNS (setup at SS, hold at FF) and the instances touched by kind,
legalization's moves included. A change that would take the round past
3% stops the pass, a pass that legalization takes past it is undone
whole, and the round goes on from the last state within the limit, so a
grade that cannot be reached still leaves a routed database.

A Vt swap that gains d at SS costs about 0.55 d of hold at FF on every hop
that the cell launches. Before a swap is kept, the hops that it launches
with less than the hold margin plus 0.55 d of hold at FF are counted,
each is charged one buffer against the cap, and the first sweep keeps only
swaps that launch no such hop. Hold is then mended as in revision A's
round, one endpoint at a time with a BUFx2 until it keeps the margin.

On the layouts of release 1.4 the base kept the margin as it stood
(+18.7 ps of setup and +16.8 ps of hold in the flow's timing at 869 ps),
so its round touched nothing, its stepping C was its revision A database,
and the sign-off command, which refuses to compare a database with itself,
left the frozen check and the goal that needs its figures open; the
derivative's round swapped five cells in its first pass and ended there
(runs, stepping C). On the layouts of release 1.5 the base starts at
-7.7 ps and its round swaps one cell (+3.9 ps after), and the derivative
starts at -41.2 ps and its round swaps 35 (+1.6 ps after), each in its
first pass, with no hold hop charged (runs, release 1.5).

Hold margin
~~~~~~~~~~~

Every round (revision A's hold round, steppings B and C) reads hold at FF
in the flow's timing, with both corners loaded and the flow's extraction,
and mends each endpoint under its margin m. Sign-off times each mode and
corner in a session of its own on its own extraction, and it must keep
10 ps for a chip top. If sign-off reads an endpoint g lower than the flow,
and routing a hold buffer's two nets costs the mended endpoint r, an
endpoint mended to m keeps m - g - r, so m = 10 ps + g + r.

We measured g on every hold endpoint under 25 ps of the three distinct
released layouts (the base's revision A, which its steppings B and C
share, the derivative's revision A, which its stepping B shares, and the
derivative's stepping C), in both modes (``make eco-hold-points`` against
each layout's sign-off timing tables, compared by ``scripts/hold_gap.py``):

.. list-table::
   :header-rows: 1

   * - Layout (release 1.3 build of 8db9255)
     - Endpoints under 25 ps at FF, each mode
     - Gap g at FF, least / median / largest
     - Extraction's share of g
   * - base, revision A
     - 3,229
     - -3.6 / +0.5 / +4.8 ps
     - -2.0 to +4.1 ps
   * - derivative, revision A
     - 4,295
     - -4.4 / +0.6 / +4.2 ps
     - -4.5 to +4.2 ps
   * - derivative, stepping C
     - 4,295
     - -4.4 / +0.6 / +4.2 ps
     - -4.5 to +4.2 ps

Both modes give the same endpoints and figures, because the flow's
constraints leave the scan enable free and sign-off's hold checks at FF
are the same in both. The largest gaps are the base's east halo inputs
(``halo_e_in_data[18]`` into ``east_pin_data[9]``: 26.8 ps in the flow,
22.0 ps in sign-off, 4.1 ps of it extraction). No endpoint is under 25 ps
at SS in either reading, where sign-off's least hold is 48.8 ps (base) and
35.0 ps (derivative), and the gap there is at most +6.8 ps (derivative,
``scan_in[6]`` into ``trk_data[66]``, under 40 ps), so SS stays more than
20 ps above the allowance whatever a round does at FF.

For r, the derivative's revision A round was run once into a scratch
folder with a margin of 20 ps. It mended 14 endpoints with one buffer each
and rerouted their 28 nets. Each mended endpoint read 0.5 ps more to
0.2 ps less after routing and extraction than before routing, and no other
endpoint lost more than 0.08 ps. The base's buffer of revision A (at
``trk_data[25]``, from ``scan_in[4]``) read 24.5 ps before routing and
24.6 ps after. So r is at most 0.2 ps, and m = 10 + 4.8 + 0.2 = 15.0 ps
(``ECO_HOLD_MARGIN_PS``). The C-4 charge of a Vt swap uses the same
margin.

With 15 ps the rounds act as before on every released layout. The base's
revision A round still mends only ``trk_data[25]`` (9.1 ps), and every
other endpoint of that layout keeps at least 16.8 ps. The derivative's
revision A keeps 16.1 ps, and both blocks' steppings B and the base's
stepping C start from those layouts. The derivative's stepping C keeps
16.1 ps after its Vt swaps.

Every slice of a chip, and every chip of one event stream, runs at one
grade. The halo links count cycles from the event, and a stepping C chip
beside a stepping B chip sends its halo strobes about 270 cycles after
the event, 234.6 ns at 869 ps against 254.6 ns at 943 ps, so they would
arrive about 23 cycles apart.

Verification and sign-off
-------------------------

The specification and a bit-exact reference model come first. The
testbench is self-checking and is written from the specification alone.
It checks every track and halo output against the model, and the latency
of every event against the specification's formula. Its runs are selected
by ``+test``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``workload``
     - a full dictionary loaded by broadcast, back-to-back events from a
       source that registers the ``pix_ready`` of the design and two
       neighbour models, counter reads while running, dictionary writes
       refused while running. It prints the cycles per event and the
       worst latency, and gives the activity for power.
   * - ``paced``
     - events offset by -20 to +20 cycles from the 256-cycle grid, idle
       cycles inside events, halo tracks present and absent, a dictionary
       read while running
   * - ``framing``
     - core resets with the source idle, between events, after each beat,
       in the sweep and at the output, the first event after each reset,
       ``pix_last`` misplaced, missing and alone
   * - ``halo``
     - neighbours early, late and absent at every window setting, and a
       window written during a sweep
   * - ``restart``
     - a same-cycle source with ``pix_valid`` held high and its late sweep
       start, a neighbour restarted 30 cycles apart under sustained
       traffic, and neighbours started 1,000 cycles before or after us
   * - ``dictionary``
     - 10,000 idle cycles, a clear, writes straight after it at addresses 0,
       128 and 255 of all twelve SRAMs, overwritten words, read-back and a
       sweep
   * - ``tracks``
     - the tie case and the clone case, each back to back and then paced
   * - ``selects``
     - every lane of every cell deciding a track as the only match in its
       cell, with the dictionary loaded in six parts, then near
       misses, in which a mask's pixel on one superlayer is left out and the
       positions one offset bit away from it are set, and the cell must stay
       empty
   * - ``ring``
     - hop counts, responses, broadcast, cut packets, full-rate bursts at a
       busy node, and a two-node ring with a broadcast dictionary load
   * - ``registers``
     - every register, accesses during a clear and with an event inside,
       ``run`` cleared during a sweep and after a first beat with accesses
       sent while the event drains, counters, a ring reset and a core reset
   * - ``core_reset``
     - reset pulses of 3 to 100 ns around a ring write, core resets in
       mid-traffic at each loader position with a packet passing the node,
       and an 8 ns reset stepped cycle by cycle over the acknowledge of a
       ring read
   * - ``ring_reset``
     - ring resets at 16 points of a write in mid-traffic. An access at the
       first to the third ring edge after ``rst_ring_n`` rises must not be
       taken, and one at the fourth must be taken and answered once. Resets
       of 2 ns with no ring edge inside them, falling after each of edges 4
       to 11 of a ``HALO_WINDOW`` write, some of them while the core's
       acknowledge is up, each followed by a header at the fourth edge that
       must be answered once. Resets released in mid-packet, with a
       register-write header among the data words, must leave nothing
       performed and nothing passed on.

A second bench, ``tests/buffer_status``, judges the two buffer bits of
``STATUS``, which the main bench reads while events stream without judging
them. It streams events back to back from a source that registers
``pix_ready``, reads ``STATUS`` over the ring one access after another, and
judges each read by the cycles between its header and its response: for
each buffer the bit must be high in a read made from two cycles after the
buffer's last beat to 258 cycles after it (the sweep starts in the third
cycle after the last beat and lasts 256 cycles), and low in a read made
after the tracks of the buffer's last event have left, or before its first
event. Reads that touch the edge of either window are not judged, and the
run fails when either buffer has fewer than three reads judged each way.
It ends with ``STATUS`` at 0x0020 and ``EVENT_COUNT`` at the number of
events. It runs twice, 12 events on a 2.9 ns ring and 24 events on the
specified 10 ns ring. The sign-off takes it into its coverage and mutant
checks beside the main bench, so a run of it that fails on the RTL fails
both checks (``runs/buffer_status.rst``); a release run counts the main
bench alone there.

The Fornax-LNK design review lists every review finding with the run or
check that covers it.

Sign-off is the ``signoff`` command, configured in signoff/ as
``fornax_lnk`` for the base and ``fornax_lnk_b`` for stepping B, with the
specification's targets in its limits file. Our own scripts cover what the
command does not measure:

* A four-state reset simulation of the RTL and of a netlist
  (``tests/reset_sim``), in which no control output is unknown after reset.
* A scan shift simulation through every chain of the netlist
  (``tests/scan_shift``).
* Idle power against full-load standard-cell power
  (``scripts/idle_power.tcl``, with the activity from ``tests/idle_power``).
* Core skew (``scripts/clock_skew.tcl``) and SLVT share
  (``scripts/slvt_share.tcl``), from the layout.
* The floorplan and scan settings of the placed design
  (``scripts/check_floorplan.tcl``), which CI runs.

Flat timing across a hierarchy does not apply, because the block has one
level. Each of these scripts must be seen to fail once on a bad input, and
one that cannot run fails.

The routed figures below come from the closure run (runs, closure run), at
980 ps unless a row says otherwise. Those of the layouts of release 1.5,
the current ones, are in the status tables of the README (Status).

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Status
   * - setup at SS with OCV, hold at SS and FF
     - 980 ps base, 943 ps stepping B
     - routed setup WNS +95.7 ps at 980 ps (full sign-off), +72.5 ps at
       943 ps (flow report) and +77.2 ps at 943 ps (stepping B sign-off),
       hold +14.4 ps at FF and +33.9 ps at SS
   * - event interval
     - 256 cycles or less
     - 256 cycles (workload run)
   * - latency
     - 280 cycles or less
     - 272 cycles at ``HALO_WINDOW`` 1 (workload run), 274 at 3 (halo run)
   * - core skew
     - 80 ps or less
     - 45.9 ps at SS, 35.6 ps at TT, 31.5 ps at FF (skew script, routed)
   * - SLVT share
     - 25% of cells or less
     - 3.0% (SLVT script, routed)
   * - idle power
     - 15% of standard-cell power at full load or less
     - 10.32% on the routed netlist with its parasitics (estimate,
       typical-only SRAM model)
   * - static IR drop
     - 3% per rail (21 mV at 0.7 V)
     - 0.63% (4.40 mV) in the full sign-off (estimate)

CI runs the command on the lock, the design and the bench, the flow through
global placement with an equivalence check of its last netlist against the
RTL, the command's early check on the placed design, and the floorplan
check. The full build from a clean checkout to GDS, with the command and our
scripts, runs outside CI. Until sign-off passes, each miss stands in
signoff/pending with its figure; in release 1.5 every level passes, and
the project has no such list.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3358f3e, after the full pass to GDS and
sign-off, the four-state reset simulation, the scan flush and the idle
power check had run on it. Every later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and is recorded in
runs/ with that reason.

Eight-cell derivative
---------------------

A chip of base slices needs eight of them for its 48 cells. The derivative
``fornax_lnk8`` is the slice of eight cells, so that six of them cover a
chip. Its top module sets ``PHI_CELLS = 8`` on ``fornax_lnk`` under a cell
name of its own, so that the netlists, layouts and views of both blocks can
sit in one chip. The RTL is the frozen RTL of the base, and the clocks,
modes, resets, port names, constraints and SRAMs are the base's. It is built
from the same checkout with ``make BLOCK=fornax_lnk8``, from layout settings
that include the base's and add an outline of its own, and it is signed off
as ``fornax_lnk8`` with the base's targets.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - top module
     - ``fornax_lnk``
     - ``fornax_lnk8``
   * - ``trk_data``
     - 144 bits
     - 192 bits
   * - event bits, pixel pins that carry them
     - 512, pins 0 to 170
     - 640, pins 0 to 213
   * - matchers
     - 6
     - 8
   * - mask stages in each direction (``ceil(PHI_CELLS / 2)``)
     - 3
     - 4
   * - clock gates
     - 16
     - 20
   * - send cycle ``S`` after the cycle that presents address 255
     - 11 cycles
     - 12 cycles
   * - latency, ``268 + ceil(PHI_CELLS / 2) + w``
     - 271 to 274 cycles
     - 272 to 275 cycles

Each 24-bit track of ``trk_data`` leaves under the column of its matcher, and
each pixel pin stands over the column that it feeds, as in the base. The
fourth mask stage adds one cycle to the latency, 273 cycles at the reset
value of ``HALO_WINDOW`` and 275 at a window of 3, still 5 under the limit.

Derivative die outline
~~~~~~~~~~~~~~~~~~~~~~

The outline follows the base's rule. The first synthesis of the derivative
(runs, derivative first synthesis, commit ee326b8) gave 71,863 cells,
14,689 registers and 18,727.6 um2, in which the twelve SRAMs count at their
Liberty area of 688 um2, so the standard cells take 10,472 um2. With the
SRAMs' footprint of 8,427 um2 the core at 47% needs
(10,472 + 8,427) / 0.47 = 40,211 um2. At 3:2 that is 245.59 x 163.73 um.
Rounded to whole sites and rows the core is 245.592 x 163.620 um, 4,548
sites by 606 rows, at 47.0%. With the base's margin of 1.08 um the die is
247.752 x 165.780 um, or 41,072 um2, 15% more than the base's 35,836 um2.
The derivative's layout settings freeze this core size. An eight-cell
synthesis of the RTL before the review fixes had given 70,755 cells and
about 10,340 um2 of standard cells.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

The SRAM banks keep the base's corners, columns, orientations and
channels, stacked from the north edge of the taller core. The west columns
stand at 1.080 um (``MY``) and 28.566 um (``R0``), the east inner column at
202.446 um (``MY``) and the east outer one at 229.952 um (``R0``). The rows of
SRAMs have their south edges at 122.688, 79.728 and 36.768 um, again
multiples of 0.048 um.

Each bank still takes 46.2 um from its core edge to the inner column's
keep-out, which leaves 153.16 um between the banks (47.29 to 200.45 um from
the die's west edge). The pins divide it into ten columns of 15.32 um, the
eight cells from west to east and a halo cell at each end. The columns are
10% narrower than the base's 17.08 um, and the core is 10.8 um taller. Each
mask stage lies at the boundary of the two columns that it feeds, now at the
boundaries between cells 1 and 2, 3 and 4, 5 and 6, and 7 and 8.

The three SRAMs of a column with their gaps take 127.92 um of the 163.62 um
height, which leaves 35.70 um below each bank (33.70 um below its
keep-out), against 24.9 um in the base. The pins follow the base's rules:

* The pixel band lies along the north edge. Pins 0 to 213 spread over the
  ten columns, about 0.72 um apart, and pins 214 to 255, reserved at eight
  cells, go over the east bank. The three handshake pins sit between pins
  106 and 107.
* The tracks leave along the south edge, each cell's 24 pins under its own
  column, about 0.64 um apart. ``rst_core_n``, ``clk_core`` and ``trk_valid``
  sit between the tracks of cells 4 and 5.
* The halo pins lie on M4 at the south ends of the west and east edges,
  between 2 um above the core's south edge and the keep-out of the lowest
  SRAM, so at 3.420 to 34.428 um above the die's south edge. Their order is
  the base's, and the heights are given in the Fornax-LNK integration notes.
* The ring pins stay at the west end of the south edge and the scan pins at
  its east end.

Derivative scan and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has 14,682 scan flops on the same sixteen chains, ten of
918 flops and six of 917, stitched by location and again after the tree
as in the base. Chain 0 carries the 194 flops of the ring clock (the ring
node's 193 and its reset register) between its two lockup latches. A
full load takes 918 shift cycles, 9.18 us at 100 MHz.

The power grid is the base's. The bumps follow the base's pattern laid over
the larger die: pads on a 50 um grid per rail, the first VDD pad 13.58 um
and the first VSS pad 38.58 um from the die's west and south edges. Across
247.752 um there is room for five columns of each rail, and up 165.78 um for
three rows, so the derivative has 15 VDD pads and 15 VSS pads. The base has
only four columns of VSS pads, because a fifth, centred at 238.58 um, would
overhang its 231.228 um die. The pads land on 27 VDD and 24 VSS pieces of
the M9 straps, and the IR analysis feeds each piece at three points, 153 in
all against the base's 144. ``make supply-points`` derives these points from
the block's floorplan for its sign-off configuration, so that they follow
the outline.

Derivative budgets
~~~~~~~~~~~~~~~~~~

Every target, limit and budget of the base holds unchanged: setup at SS
with OCV and hold at SS and FF at 980 ps, the 10 ps hold allowance for a
chip top, 650 ps of logic per stage at 943 ps, the port budgets, core skew,
SLVT share, idle power, static IR drop, latency and event rate. The flow
repairs at 943 ps as in the base, and the derivative's setup slack at
943 ps is recorded. A stepping B of the derivative is left for later. The
die area of the derivative is reported by the sign-off, but its limits file
does not yet hold it as a goal.

The routed figures below come from the layout of commit ee326b8 and its
sign-off, and the bench figures from the bench of commit 4c3d338 (runs,
derivative layout and derivative sign-off), at 980 ps unless a row says
otherwise. Those of the layouts of release 1.5, the current ones, are in
the status tables of the README (Status).

.. list-table:: Targets of the derivative
   :header-rows: 1

   * - Target
     - Limit
     - Status
   * - setup at SS with OCV, hold at SS and FF
     - 980 ps
     - setup WNS +73.9 ps at 980 ps (sign-off) and +48.7 ps at 943 ps (flow
       report), hold +11.2 ps at FF and +14.2 ps at SS (sign-off)
   * - event interval
     - 256 cycles or less
     - 256 cycles (workload run)
   * - latency
     - 280 cycles or less
     - 273 cycles at ``HALO_WINDOW`` 1 (workload run), 275 at 3 (halo run)
   * - core skew
     - 80 ps or less
     - 37.8 ps at SS, 32.5 ps at TT, 31.4 ps at FF (skew script, routed)
   * - SLVT share
     - 25% of cells or less
     - 3.2% (SLVT script, routed)
   * - idle power
     - 15% of standard-cell power at full load or less
     - 8.48% on the routed netlist with its parasitics (estimate,
       typical-only SRAM model)
   * - static IR drop
     - 3% per rail (21 mV at 0.7 V)
     - 0.743% (5.20 mV, VDD) in sign-off (estimate)

``make signoff`` on a clean clone of commit 36f3d01 rebuilt the same
layout and ended the derivative's whole sign-off with SIGNOFF PASS, the
record written, its faults caught and the own checks passing, with
mutants caught 29 of 30 and 18 of 20 (runs, derivative sign-off). The
derivative is signed off.
