Fornax-LNK integration notes
============================

A chip covers 48 phi cells with eight Fornax-LNK slices of six cells, side by
side from west to east, and six chips close the circle. Every slice takes
the same event stream, sweeps its own cells, and swaps its edge tracks with
the slices on either side over the halo ports. The slices of a chip share a
configuration ring, which loads the same dictionary into all of them. A
routed slice is 231.228 x 154.98 um, with its long edges north and south.
A chip can instead be built from six slices of the eight-cell derivative
``fornax_lnk8``, but not from a mix of the two (see Eight-cell
derivative).
The ports, formats and registers are specified in the Fornax-LNK interface
specification, and the floorplan and clocks in the Fornax-LNK plan.

Event source
------------

Each slice receives its own six cells and one halo cell on each side in
every event, so neighbouring slices share two cells' pixels. Our cell 0 is
the west slice's cell 6 (``PHI_CELLS``), and our cell 7 is the east slice's
cell 1.

The source must offer each event to all slices in the same cycle, because
the halo exchange relies on the slices running in step. It drives one
``pix_valid`` and the same beat to every slice, and offers an event's first
beat only in a cycle that follows a cycle in which every slice's
``pix_ready`` was high (Fornax-LNK interface specification, Admission). The
port budgets leave no time for a combinational path from ``pix_ready`` to
``pix_valid``, so the source registers the AND of all the ``pix_ready``
signals and answers one cycle later. The admission address allows for that
cycle, so back-to-back events still leave every 256 cycles. A slice that
has taken the first beat of an event stays ready for the other two, and the
source sends them in the following cycles to every slice alike.

For example, with slices W and E, suppose W's ``run`` bit is set at cycle 0
and E's at cycle 1,000. The source sees W ready from cycle 1 but E only
after its bit is set, so it offers event 0 first at about cycle 1,002, and
both slices take it in the same cycles. Without the rule, W would take
event 0 at once and stay one event ahead of E for good.

While one slice is stopped or in reset its ``pix_ready`` is low, and the
source holds the stream for the whole chip. A slice that was reset in the
middle of an event sees the rest of that event with ``pix_last`` too early,
drops it and counts a framing error. It takes the next event whole, in the
same cycle as the others, and is in step with them from then on, because
every sweep starts three cycles after its event's last beat, whatever the
slice was doing before.

Halo exchange
-------------

Each slice sends the unresolved tracks of its edge cells once per event, in
its send cycle ``S``, on ``halo_w_out_*`` (cell 1) and ``halo_e_out_*``
(cell 6). ``S`` comes 11 cycles after the cycle in which its sweep presents
address 255. A slice takes a neighbour's strobe when ``halo_w_in_valid`` or
``halo_e_in_valid`` is high at its pin at the rising edge that ends cycle
``S + d``, where ``d`` may lie from ``-HALO_WINDOW`` to ``+HALO_WINDOW``. A
strobe outside the window counts as missing, and the neighbour's track is
then treated as not found.

Between two slices on one chip, wired pin to pin, ``d`` is the difference
between their send cycles, which is 0 when both took the event in the same
cycle. The halo inputs are constrained to arrive within 40% of the period
after the clock edge, 392 ps at 980 ps (377 ps at the 943 ps of stepping B).
Such a link must fit the sending slice's clock-to-pin delay, the wire and
the clock skew between the two slices into that time.

A link across a chip boundary must be synchronous to the receiving slice's
``clk_core`` and have a fixed latency, with data and strobe on the same
stages. With ``n`` register stages on the link and the neighbour's send
cycle ``k`` cycles after ours, we see the strobe at ``d = n + k`` and the
neighbour sees ours at ``d = n - k``. Both must lie within the window, so
the boundary must deliver

.. code-block:: text

   n + |k| <= HALO_WINDOW <= 3

For example, one register on each chip (``n = 2``) between sources that are
in step needs ``HALO_WINDOW`` of at least 2, and a setting of 3 leaves one
cycle for the two chips' sources to differ. Every cycle of window adds a
cycle of latency, and the largest setting of 3 gives 274 cycles, under the
limit of 280. A chip boundary therefore gets 3 cycles in all, for its link
stages and the offset between the chips' sources.

A restarted slice needs no extra window once its ``HALO_WINDOW`` is written
again. From the first event that it takes with the others, it sends in the
same cycle as its neighbours.

Halo pin order
~~~~~~~~~~~~~~

Every halo bus carries a track in the format of the interface
specification (bit 23 found, down to bit 0 all four superlayers hit), and
bit ``i`` of an output connects to bit ``i`` of the neighbour's input:

* ``halo_e_out_data`` of a slice to ``halo_w_in_data`` of its east
  neighbour.
* ``halo_w_out_data`` of a slice to ``halo_e_in_data`` of its west
  neighbour.

The halo pins lie on M4 at the south end of the west and east edges, below
the SRAM banks, 50 on each edge. Positions count from the south, 0.384 or
0.432 um apart on the M4 track grid, from 3.276 um to 23.772 um above the
die's south edge, at the same heights on both edges. Position ``1 + i``
carries bit ``i`` of the first bus of an edge and position ``26 + i`` bit
``i`` of the second. The abstract LEF (see Hand-off views) gives the exact
coordinates.

.. list-table::
   :header-rows: 1

   * - Position
     - Centre height (um)
     - West edge
     - Dir
     - East edge
     - Dir
   * - 0
     - 3.276
     - ``halo_w_in_valid``
     - in
     - ``halo_e_out_valid``
     - out
   * - ``1 + i`` (1 to 24)
     - 3.708 to 13.308
     - ``halo_w_in_data[i]``
     - in
     - ``halo_e_out_data[i]``
     - out
   * - 25
     - 13.740
     - ``halo_w_out_valid``
     - out
     - ``halo_e_in_valid``
     - in
   * - ``26 + i`` (26 to 49)
     - 14.172 to 23.772
     - ``halo_w_out_data[i]``
     - out
     - ``halo_e_in_data[i]``
     - in

The order, the bits and the directions were checked against the flow's pin
placement script and against the pins of the routed base layout, which
agree pin by pin on both edges.

Where two slices are placed side by side at the same height, every output
pin faces the input pin that it drives, so each link is a straight wire
across the gap between them.

Configuration ring
------------------

The slices are chained ``ring_out_*`` to ``ring_in_*``, and the controller
closes the ring. All nodes run on ``clk_ring`` (10 ns), which is
asynchronous to ``clk_core``. The ring pins of each slice sit at the west
end of its south edge, below the west bank. The ring ports are constrained
to 40% of the ring period (4 ns), which covers the wire of about one slice
width (231 um) between neighbours.

A request is addressed by its hop count. A node passes on a request whose
hop count is above 0 with the count less one, and performs one whose count
is 0. The first node after the controller therefore takes hop count 0, and
the node ``h`` places further on takes ``h``. The field has four bits, so
one ring can address at most 16 nodes, against eight slices on a chip. A
performed request travels on round the ring as a response, which the other
nodes pass unchanged.

Dictionary loads use broadcast writes, which every node performs. Such a
packet comes back with the error bit ORed over all nodes, so a set error
bit says that some node refused, and each node's ``REFUSED`` counter tells
which, except for a packet that a busy node returned or one that met a core
reset, which no counter shows. Broadcast reads are refused. A full load is a broadcast write of
``DICT_ADDRESS`` followed by 3,072 broadcast writes of ``DICT_WORD``, whose
address increments after each access. At power-up the SRAMs hold unknown
words, so the controller must load every word, or clear the dictionary
first, before it sets ``run``. A clear takes 256 core cycles, and a
dictionary access during it is refused.

The controller keeps one packet outstanding and sends the next only when the
previous has come back, because a node that is busy with an access returns
a second request with the error bit. Packets are five words on consecutive
cycles with at least one idle cycle between them. Each node passes a packet
on five ring cycles after it arrives, and a performing node holds it
longer, so a ring of eight nodes returns a packet after at least 40 ring
cycles (400 ns). A full dictionary load therefore takes at least
3,072 x 400 ns, about 1.2 ms, plus the time of the accesses.

Note that a refused dictionary access leaves ``DICT_ADDRESS`` unchanged,
while a performed one increments it. After a broadcast ``DICT_WORD`` write
that comes back with the error bit, a packet that never comes back, or a
core reset of a slice, the slices' word addresses may differ. The controller must then write
``DICT_ADDRESS`` again by broadcast before it repeats the word.

Clocks and resets
-----------------

The ``clk_core`` pin is at the middle of each slice's south edge and the
``clk_ring`` pin at the west end of it. The base revision runs ``clk_core``
at 980 ps and stepping B at 943 ps. The halo links need the ``clk_core`` of
neighbouring slices to run at the same frequency, with their skew inside
the halo budget above. Inside a routed slice the core skew is 45.9 ps at
SS, 35.6 ps at TT and 31.5 ps at FF (the Fornax-LNK closure run).

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
inside the slice through a synchronizer in their own domain. A pulse of any
length is taken, and both clocks must run during reset. ``pix_ready`` falls
as soon as ``rst_core_n`` falls. The core registers are reset from the
second rising edge of ``clk_core`` after the pin falls to the third after it
rises, and the ring node, through a register of its own behind the
synchronizer, from the second rising edge of ``clk_ring`` after its pin
falls to the third after it rises. No port takes a transfer while
the logic behind it is in reset.

A core reset of one slice keeps its SRAM contents, but returns every
register to its reset value and stops a clear. After release the controller
writes ``HALO_WINDOW`` again where the slice does not use 1 and then sets
``run``, and it repeats a load or a clear that the reset met, the load from
its write of ``DICT_ADDRESS``. The restarted slice then drops one event, and each
of its neighbours counts one missing halo strobe for it.

A ring reset of one slice drops any packet inside its node, and the
controller sees that packet as lost. After release the node takes a new
packet once ``ring_in_valid`` has been low, and raises its next request to
the core only once the core's acknowledge is down, so a controller that
keeps the ring idle through the reset may send a header at the fourth
rising edge of ``clk_ring`` after ``rst_ring_n`` rises, the first after the
node's reset ends. A word at the first to the third edge is not taken. The outcome of a ring access that meets either reset is
stated in the Fornax-LNK interface specification, Configuration ring and
Resets.

Insertion delay and hold
~~~~~~~~~~~~~~~~~~~~~~~~

The timing models of the block are written with the routed clock trees
propagated and no source latency, so their clock-to-output, setup and
hold arcs at each corner already include the insertion delay from the
``clk_core`` and ``clk_ring`` pins to the registers. Hold at the ports is
checked at the slow and the fast corner against minimum input and output
delays of zero and the 8 ps hold uncertainty of the constraints.

A chip tree that balances the slices needs the insertion delay of each
clock. The table gives the mean arrival at the registers, from the pin, in
the sign-off of the routed base, and the earliest and latest sinks
(registers and SRAM clock pins) from our skew script on the same layout
(release 1.5, clean build of commit 51c3671). The port budgets count from
a register at this mean arrival. Steppings B and C have the same trees.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``, mean
     - 281.9
     - 200.3
     - 154.5
   * - ``clk_core``, earliest to latest sink
     - 272.8 to 316.5
     - 194.0 to 228.7
     - 146.5 to 179.6
   * - ``clk_ring``, mean
     - 140.7
     - 100.8
     - 78.5

Every hold check inside the block closes with at least 17.7 ps beyond the
8 ps hold uncertainty at the fast corner in both modes, 26.4 ps at the
typical corner and 43.4 ps at the slow corner, at 980 ps (whole sign-off
of release 1.5). Stepping B's layout differs from it in one cell swapped
for its SLVT twin, and its sign-off at 943 ps gives the same hold,
17.7 ps at FF, 26.4 ps at TT and 43.4 ps at SS, in both modes.
Flat timing of a block inside a chip top has read hold 4 to 6 ps worse than
the block alone, so the 10 ps allowance covers that, with 7.7 ps to spare
in both revisions.

Port budgets
------------

The constraints give the external delay of every port as a share of its
clock's period. The delays are counted from the clock at the register
whose arrival lies nearest the mean arrival of the block's clock tree, not
from the clock pin. A neighbour or host meets them when its own registers
are clocked at that mean arrival, which a chip clock tree gives when it
balances the slices' registers rather than their clock pins. The minimum
input and output delays are zero. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF. The maximum
delays are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Functional mode
     - Shift mode
   * - ``pix_data``, ``pix_valid``, ``pix_last``
     - in
     - ``clk_core``
     - 50%, 490 ps (471.5 ps in stepping B)
     - 40%, 4,000 ps
   * - ``pix_ready``
     - out
     - ``clk_core``
     - 50%, 490 ps (471.5 ps)
     - 40%, 4,000 ps
   * - ``trk_data``, ``trk_valid``
     - out
     - ``clk_core``
     - 45%, 441 ps (424.35 ps)
     - 40%, 4,000 ps
   * - ``halo_w_in_*``, ``halo_e_in_*``
     - in
     - ``clk_core``
     - 40%, 392 ps (377.2 ps)
     - 40%, 4,000 ps
   * - ``halo_w_out_*``, ``halo_e_out_*``
     - out
     - ``clk_core``
     - 40%, 392 ps (377.2 ps)
     - 40%, 4,000 ps
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk_core``
     - 40%, 392 ps (377.2 ps), ``scan_en`` held at 0
     - 40%, 4,000 ps
   * - ``scan_out``
     - out
     - ``clk_core``
     - 40%, 392 ps (377.2 ps)
     - 40%, 4,000 ps
   * - ``ring_in_*``
     - in
     - ``clk_ring``
     - 40%, 4,000 ps
     - 40%, 4,000 ps
   * - ``ring_out_*``
     - out
     - ``clk_ring``
     - 40%, 4,000 ps
     - 40%, 4,000 ps

The resets have no input delay. Their assertion must reach every flop
within one core period in the functional mode (980 ps, or 943 ps in
stepping B) and within one shift period of 10 ns in the shift mode,
counted without clock latency. Their release is retimed inside the block,
so removal is not checked at the pins.

Placement and power
-------------------

The block is 231.228 x 154.980 um, with its long edges north and south,
and the twelve SRAMs stand in its north-west and north-east corners (the
Fornax-LNK plan, SRAMs and channels). Pins on the north and south edges
are on M5, and pins on the west and east edges on M4, every group at least
2 um from the corners.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``pix_data``, ``pix_valid``, ``pix_last``, ``pix_ready``
     - 259
     - ``pix_data`` pins 0 to 170 over the cell columns between the banks,
       pins 171 to 255 (unused) over the east bank, and the three
       handshake pins in the middle
   * - south
     - ``trk_data``
     - 144
     - each cell's 24 pins under its own column
   * - south, middle
     - ``rst_core_n``, ``clk_core``, ``trk_valid``
     - 3
     - between the tracks of cells 3 and 4
   * - south, west end
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - 36
     - below the west bank
   * - south, east end
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - below the east bank
   * - west, south end
     - ``halo_w_*``
     - 50
     - below the west bank, see Halo pin order
   * - east, south end
     - ``halo_e_*``
     - 50
     - below the east bank, see Halo pin order

The abstract LEF blocks every layer from M1 to M9 over the whole outline,
so no chip wire can be routed across the block.

In every final layout, of both blocks and every revision, the SRAMs, the
tap and end cells and the clock gates are FIXED in the DEF, and every
other cell is PLACED. A chip flow that places or legalizes again around
the block's cells (for an ECO of its own, say) must not move the fixed
ones. Releases 1.2 and 1.3 left them PLACED in the base's layouts and in
the derivative's stepping C, at the same places (Fornax-LNK design review,
H-1); release 1.4 differs from 1.3 only in those status words.

The block has one supply, ``VDD``, and its ground ``VSS``. Their pins are
the pieces of the block's M9 straps (1.6 um wide, on a 10.8 um pitch) that
lie under the chip's bumps, and the grid is fed there alone. The static IR
analysis assumes this bump pattern:

* Each rail's bumps are 16 um square pads on a 50 um grid, and the VSS grid
  is offset from the VDD grid by 25 um in both directions.
* The first VDD pad is centred 13.58 um from the die's west and south
  edges, and the first VSS pad 38.58 um from them.
* That gives 15 VDD pads (five columns of three) and 12 VSS pads (four
  columns of three), and 27 VDD and 21 VSS pin shapes on the straps under
  them.
* The analysis feeds each pin shape at three points on its centre line,
  level with the pad centre and 7 um north and south of it, and draws
  1.6 mW for each SRAM.

On this pattern the largest static drop in the routed block is 4.39 mV on
VSS, 0.63% of the supply. The figure holds only for bumps at these points,
and the drop inside the block adds to whatever the chip loses ahead of the
pins. The grid inside the block is described in the Fornax-LNK plan, Power
grid.

Scan
----

The block has sixteen scan chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and while ``scan_en`` is high every chain shifts on the
rising edges of ``clk_core`` and ``clk_ring``, with every clock gate held
open. In the functional mode ``scan_en`` must be held at 0. Every flop is
on a chain except the stages of the synchronizers and reset synchronizers.
The scan pins sit at the east end of the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Lockup latches
     - Output
   * - 0
     - 718
     - 2
     - not inverted
   * - 1 to 8
     - 718
     - 0
     - not inverted
   * - 9 to 15
     - 717
     - 0
     - inverted

The chain lengths come from the scan flush of the routed netlist, which
shifted a pattern through every chain without error. The ASAP7 scan flop
has only an inverting output, so a chain of an even number of flops
returns its input and a chain of an odd number returns its complement. A
full load takes 718 shift cycles, 7.18 us at 100 MHz.

The chains are stitched twice. After placement the core is cut into
sixteen vertical strips from west to east, chain 0 westmost, and each
chain takes the flops of one strip, with both of its ends at the south
edge. Chain 0 also carries the 194 flops clocked by ``clk_ring``, the ring
node's 193 and its reset register, as a segment after its first flop,
entered through a lockup latch on ``clk_core`` and left through one on
``clk_ring``. Once the clock
tree is built, each chain is stitched again: it keeps its flops, its first
and last flop and chain 0's ring segment, and walks its other flops clock
gate by clock gate and leaf buffer by leaf buffer, so that almost every
shift hop stays under one leaf of the tree. The order therefore follows
the layout and its tree. It is taken from the routed netlist or from the
chain order file of the hand-off views, never from the RTL, in which
``scan_out`` is 0 and ``scan_in`` is unused.

The chain order file (``fornax_lnk_scan_chains.txt`` in the views) has one
line a cell in shift order from ``scan_in[k]`` to ``scan_out[k]``: the chain
number, the instance name as in the routed netlist, and ``flop`` or
``latch``. A chip's test flow maps the bits of a pattern to registers by
it. Each scan flop passes its data on inverted, so a bit shifted in from
``scan_in[k]`` reaches a flop inverted once for each flop before it on the
chain; the polarity follows from the position in the file.

The shift mode's constraints clock ``clk_core`` and ``clk_ring`` at 10 ns
(100 MHz) each, with the same uncertainties and derates as the functional
mode, and give every port, scan or functional, 40% of the period. They
keep the two clocks asynchronous, bound every path between them by one
shift period and check no hold between them, because the lockup latches
give the chain half a period of hold at each change of clock. That holds
when the tester drives both clocks from one source, so that they rise
together, as the shift simulation does. ``scan_en`` is not held at a
constant in this mode, so the capture paths are timed at 10 ns too.

Hand-off views
--------------

``make views`` writes the views of the base revision from its final layout
into ``build/flow/views``, at 980 ps. ``make eco-views`` builds the
stepping B database if it is missing and writes the same views of it into
``build/flow_b/views``, at 943 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Base (``make views``)
     - Stepping B (``make eco-views``)
   * - Gate-level netlist
     - ``build/flow/views/fornax_lnk.v``
     - ``build/flow_b/views/fornax_lnk.v``
   * - Parasitics
     - ``build/flow/views/fornax_lnk.spef``
     - ``build/flow_b/views/fornax_lnk.spef``
   * - GDS
     - ``build/flow/views/fornax_lnk.gds``
     - ``build/flow_b/views/fornax_lnk.gds``
   * - Abstract LEF
     - ``build/flow/views/fornax_lnk.lef``
     - ``build/flow_b/views/fornax_lnk.lef``
   * - Timing model, functional mode, SS (0.63 V, 100 C)
     - ``build/flow/views/fornax_lnk_slow.lib``
     - ``build/flow_b/views/fornax_lnk_slow.lib``
   * - Timing model, functional mode, TT (0.70 V, 25 C)
     - ``build/flow/views/fornax_lnk_typical.lib``
     - ``build/flow_b/views/fornax_lnk_typical.lib``
   * - Timing model, functional mode, FF (0.77 V, 0 C)
     - ``build/flow/views/fornax_lnk_fast.lib``
     - ``build/flow_b/views/fornax_lnk_fast.lib``
   * - Timing model, shift mode, SS (0.63 V, 100 C)
     - ``build/flow/views/fornax_lnk_shift_slow.lib``
     - ``build/flow_b/views/fornax_lnk_shift_slow.lib``
   * - Timing model, shift mode, TT (0.70 V, 25 C)
     - ``build/flow/views/fornax_lnk_shift_typical.lib``
     - ``build/flow_b/views/fornax_lnk_shift_typical.lib``
   * - Timing model, shift mode, FF (0.77 V, 0 C)
     - ``build/flow/views/fornax_lnk_shift_fast.lib``
     - ``build/flow_b/views/fornax_lnk_shift_fast.lib``
   * - Constraints, functional mode
     - ``build/flow/views/fornax_lnk_func.sdc``
     - ``build/flow_b/views/fornax_lnk_func.sdc``
   * - Constraints, shift mode
     - ``build/flow/views/fornax_lnk_shift.sdc``
     - ``build/flow_b/views/fornax_lnk_shift.sdc``
   * - Scan chain order
     - ``build/flow/views/fornax_lnk_scan_chains.txt``
     - ``build/flow_b/views/fornax_lnk_scan_chains.txt``

The netlist is the routed one, with the clock trees, the repair buffers
and the stitched scan chains. The SPEF comes from one extraction with the
platform's single set of rules, and it serves every corner. The abstract
LEF gives the outline, the signal pins and the M9 supply pins.

Each timing model is written in a session of its own, because with
several corners loaded the fast model would get the slow clock-to-output. It is
written from the routed parasitics and from the functional constraints
with their driving cells removed, since a driving cell would add its delay
to every arc from an input. That copy of the constraints stays in the
folder as ``func_without_drivers.sdc``. The shift mode has timing models of
its own, written in the same way from the shift constraints without their
driving cells (``shift_without_drivers.sdc``), so that a chip top can time
its scan ports at the tester's 100 MHz. Their file names carry the mode,
and the library inside is ``fornax_lnk_shift``; a top reads the models of
one mode and one corner at a time.

The two modes' models carry the same arcs on every port but one.
``scan_en`` has no arc in the functional model, where it is held low, and
setup and hold checks against both clocks in the shift model. The models of
both blocks and of every revision give (``scripts/liberty_arcs.py`` on the
36 models of the build of release 1.5, clean clone of commit 51c3671):

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs in both modes' models
   * - ``pix_data``, ``pix_valid``, ``pix_last``, halo inputs,
       ``scan_in``
     - setup and hold against ``clk_core``
   * - ``ring_in_data``, ``ring_in_valid``
     - setup and hold against ``clk_ring``
   * - ``rst_core_n``
     - setup against ``clk_core``
   * - ``rst_ring_n``
     - setup against ``clk_ring``
   * - ``pix_ready``, ``trk_data``, ``trk_valid``, halo outputs,
       ``scan_out``
     - clock to output from ``clk_core``
   * - ``ring_out_data``, ``ring_out_valid``
     - clock to output from ``clk_ring``
   * - ``clk_core``, ``clk_ring``
     - clock tree latency, minimum period and pulse width
   * - ``scan_en``
     - none in the functional model; setup and hold against ``clk_core``
       and ``clk_ring`` in the shift model

The two constraint files are the mode's constraints as read on the routed
block and written out again, so the clocks are propagated and each port
delay names the register clock pin of this layout that it is counted
from. The driving cells and loads stay in them.

Every whole sign-off checks the GDS with the kit's DRC deck on a fifth of
the die's 10 um windows, always the same draw. For release 1.4 each
distinct layout of that release had three more draws (seeds 1 to 3), all
without a marker beyond the classes that stock blocks break; with the
default draw they checked 175 of the base's 384 windows (45.6% of the die)
and 200 of the derivative's 425 (47.1%). The five distinct layouts of
release 1.5 (the base's steppings B and C are one layout) have had the
default draw in their whole and release sign-offs and seeds 1 and 2,
again without such a marker; seed 3 has not been run on them. The rest of
the die has not been checked by the deck; a chip's own DRC run covers it.

The views rest on the platform's SRAM model as follows:

* The netlist and the SPEF are built around the SRAM abstract's footprint,
  pins and blockages, and hold for a production memory with the same
  footprint and pins.
* The GDS places the twelve SRAMs as references to ``fakeram_256x64`` but
  does not define that cell, because the platform has no layout for it.
  The memory's layout must be merged in under that name.
* The six timing models were written with the SRAM's typical-only
  timing. No port arc passes through an SRAM, because every port is
  registered at the pins, but the internal timing that the models take as
  met, the SRAM paths included, is an estimate (see SRAM estimates).

SRAM estimates
--------------

The dictionary uses the ASAP7 platform SRAM ``fakeram_256x64``. It is an
abstract of 16.72 x 42.0 um with its pins on one long edge on M4 and
blockages on M1 to M4, and its Liberty has a typical corner only (218 ps
clock-to-output, 129 uW leakage). We time it at the slow and fast corners
with a 10% derate and take 1.6 mW per SRAM for the IR analysis. The figures
that rest on it are estimates:

* The SRAM read and write paths, and hold at the SRAM inputs at the fast
  corner.
* The idle power, in which the twelve SRAMs' 1.55 mW of leakage counts
  against 15% of the full-load standard-cell power. It is 10.59% on the
  routed netlist with its parasitics (``make idle-power``, release 1.5).
* The static IR drop near the two SRAM corners, 0.63% of the supply on the
  routed slice.

A production memory replaces the LEF, the Liberty at each corner and the
simulation model, and these figures must then be measured again. The
platform's simulation model ORs a write into the stored word. Our
simulations use a corrected model with the same pins, and a chip-level
simulation must do the same.

Eight-cell derivative
---------------------

``fornax_lnk8`` is the slice of eight cells (Fornax-LNK plan, Eight-cell
derivative), and six of them cover a chip's 48 cells. Its ports, formats,
registers, port budgets, clocks, resets, ring and scan protocol are the
base's, and the sections above apply to it, except that ``trk_data`` has
192 bits, cell 8 is the east edge cell, and the layout figures are those
below. Our cell 0 is then the west slice's cell 8, and our cell 9 is the
east slice's cell 1. The figures below come from the routed layout of
commit ee326b8, which ``make signoff`` rebuilt unchanged on clean clones
of commits 36f3d01 and b753cda. The derivative is released in both
revisions: revision A at 980 ps and stepping B (``fornax_lnk8_b``) at
943 ps, each signed off with SIGNOFF PASS (runs, release 1.1).

One kind of slice per chip
~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip uses six derivatives or eight bases, and does not mix them. A mix
such as four bases and three derivatives (4 x 6 + 3 x 8 = 48) puts a
six-cell slice beside an eight-cell one, and two things then go wrong at
that boundary:

* The derivative has four mask stages in each direction against the base's
  three, so its send cycle ``S`` comes 12 cycles after the cycle that
  presents address 255, one cycle after the base's. Two such neighbours
  that take an event in the same cycle see each other's strobe at
  ``d = +1`` and ``d = -1``. At ``HALO_WINDOW`` 0 both miss it, treat the
  neighbour's track as not found, and a clone across the boundary is sent
  twice. A larger window spends one cycle of its budget on the offset.
* The halo pins sit at different heights on dies of different height
  (table below), so an output pin no longer faces the input pin that it
  drives.

The block cannot tell what its neighbour is, so the rule rests on the chip
(Fornax-LNK design review, D8-4).

Derivative hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~

``make BLOCK=fornax_lnk8 views`` writes the views of the derivative from its
final layout into ``build/flow8/views``, at 980 ps, in the same way as the
base's:

.. list-table::
   :header-rows: 1

   * - View
     - Derivative (``make BLOCK=fornax_lnk8 views``)
   * - Gate-level netlist
     - ``build/flow8/views/fornax_lnk8.v``
   * - Parasitics
     - ``build/flow8/views/fornax_lnk8.spef``
   * - GDS
     - ``build/flow8/views/fornax_lnk8.gds``
   * - Abstract LEF
     - ``build/flow8/views/fornax_lnk8.lef``
   * - Timing model, functional mode, SS (0.63 V, 100 C)
     - ``build/flow8/views/fornax_lnk8_slow.lib``
   * - Timing model, functional mode, TT (0.70 V, 25 C)
     - ``build/flow8/views/fornax_lnk8_typical.lib``
   * - Timing model, functional mode, FF (0.77 V, 0 C)
     - ``build/flow8/views/fornax_lnk8_fast.lib``
   * - Timing model, shift mode, SS (0.63 V, 100 C)
     - ``build/flow8/views/fornax_lnk8_shift_slow.lib``
   * - Timing model, shift mode, TT (0.70 V, 25 C)
     - ``build/flow8/views/fornax_lnk8_shift_typical.lib``
   * - Timing model, shift mode, FF (0.77 V, 0 C)
     - ``build/flow8/views/fornax_lnk8_shift_fast.lib``
   * - Constraints, functional mode
     - ``build/flow8/views/fornax_lnk8_func.sdc``
   * - Constraints, shift mode
     - ``build/flow8/views/fornax_lnk8_shift.sdc``
   * - Scan chain order
     - ``build/flow8/views/fornax_lnk8_scan_chains.txt``

``make BLOCK=fornax_lnk8 eco-views`` builds the derivative's stepping B
database if it is missing and writes the same views of it into
``build/flow8_b/views``, at 943 ps. Its files are named ``fornax_lnk8_b``,
so that they cannot be taken for revision A's, while the cell inside them
keeps the name ``fornax_lnk8``. A chip top reads one revision or the other,
never both.

.. list-table::
   :header-rows: 1

   * - View
     - Derivative, stepping B (``make BLOCK=fornax_lnk8 eco-views``)
   * - Gate-level netlist
     - ``build/flow8_b/views/fornax_lnk8_b.v``
   * - Parasitics
     - ``build/flow8_b/views/fornax_lnk8_b.spef``
   * - GDS
     - ``build/flow8_b/views/fornax_lnk8_b.gds``
   * - Abstract LEF
     - ``build/flow8_b/views/fornax_lnk8_b.lef``
   * - Timing model, functional mode, SS (0.63 V, 100 C)
     - ``build/flow8_b/views/fornax_lnk8_b_slow.lib``
   * - Timing model, functional mode, TT (0.70 V, 25 C)
     - ``build/flow8_b/views/fornax_lnk8_b_typical.lib``
   * - Timing model, functional mode, FF (0.77 V, 0 C)
     - ``build/flow8_b/views/fornax_lnk8_b_fast.lib``
   * - Timing model, shift mode, SS (0.63 V, 100 C)
     - ``build/flow8_b/views/fornax_lnk8_b_shift_slow.lib``
   * - Timing model, shift mode, TT (0.70 V, 25 C)
     - ``build/flow8_b/views/fornax_lnk8_b_shift_typical.lib``
   * - Timing model, shift mode, FF (0.77 V, 0 C)
     - ``build/flow8_b/views/fornax_lnk8_b_shift_fast.lib``
   * - Constraints, functional mode
     - ``build/flow8_b/views/fornax_lnk8_b_func.sdc``
   * - Constraints, shift mode
     - ``build/flow8_b/views/fornax_lnk8_b_shift.sdc``
   * - Scan chain order
     - ``build/flow8_b/views/fornax_lnk8_b_scan_chains.txt``

Stepping B's database is revision A's. With the chains stitched again
after the tree, revision A keeps +53.7 ps of setup and +16.1 ps of hold at
943 ps in the flow's timing, above the round's 40 and 10 ps, so the round
changed nothing, and the stepping B views are revision A's layout written
at 943 ps.

What Hand-off views and SRAM estimates say of the base's views holds for
both revisions. The GDS refers to ``fakeram_256x64`` without defining it, and the
six timing models were written with the SRAM's typical-only timing, so
the internal timing that they take as met, the SRAM paths included, is an
estimate.

Derivative outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is 247.752 x 165.780 um, with its long edges north and
south, and its twelve SRAMs stand in the north-west and north-east corners.
Pins on the north and south edges are on M5, and pins on the west and east
edges on M4, every group at least 2 um from the corners. The positions
below were read from the routed layout of commit ee326b8. Horizontal
positions count from the die's west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``pix_data``, ``pix_valid``, ``pix_last``, ``pix_ready``
     - 259
     - ``pix_data`` pins 0 to 213 over the ten cell columns between the
       banks (47.63 to 200.08 um), pins 214 to 255 (unused) over the east
       bank, and the three handshake pins between pins 106 and 107
   * - south
     - ``trk_data``
     - 192
     - each cell's 24 pins under its own column, from 62.94 um (bit 0) to
       184.81 um (bit 191)
   * - south, middle
     - ``rst_core_n``, ``clk_core``, ``trk_valid``
     - 3
     - between the tracks of cells 4 and 5, ``clk_core`` at 123.85 um
   * - south, west end
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - 36
     - below the west bank, 3.66 to 44.70 um
   * - south, east end
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - below the east bank, 203.10 to 244.04 um
   * - west, south end
     - ``halo_w_*``
     - 50
     - below the west bank, see the table below
   * - east, south end
     - ``halo_e_*``
     - 50
     - below the east bank, at the same heights as the west edge

The halo pins keep the base's order and directions (Halo pin order), with
position 0 lowest on both edges. They spread from 2 um above the core's
south edge up to the keep-out of the lowest SRAM, 0.624 or 0.672 um apart on
the M4 track grid, and so stand higher and further apart than the base's:

.. list-table::
   :header-rows: 1

   * - Position
     - West edge
     - East edge
     - Derivative, centre height (um)
     - Base, centre height (um)
   * - 0
     - ``halo_w_in_valid``
     - ``halo_e_out_valid``
     - 3.420
     - 3.276
   * - ``1 + i`` (1 to 24)
     - ``halo_w_in_data[i]``
     - ``halo_e_out_data[i]``
     - 4.044 to 18.588
     - 3.708 to 13.308
   * - 25
     - ``halo_w_out_valid``
     - ``halo_e_in_valid``
     - 19.260
     - 13.740
   * - ``26 + i`` (26 to 49)
     - ``halo_w_out_data[i]``
     - ``halo_e_in_data[i]``
     - 19.884 to 34.428
     - 14.172 to 23.772

The west and east heights of the routed derivative agree pin by pin, so two
derivatives placed side by side at the same height link straight across,
as two bases do. The abstract LEF gives the exact coordinates.

Derivative supplies
~~~~~~~~~~~~~~~~~~~

The derivative assumes the base's bump pattern laid over its die. The
first VDD pad is centred 13.58 um from the die's west and south edges and
the first VSS pad 38.58 um from them, each rail on a 50 um grid of 16 um
pads. That gives 15 VDD pads and 15 VSS pads, five columns of three each.
The fifth VSS column, centred 238.58 um from the west edge, is the one that
the narrower base lacks. The pads land on 27 VDD and 24 VSS pieces of the
M9 straps, which are the supply pins of the abstract LEF, and the IR
analysis feeds each at three points as in the base (153 points).

On this pattern the largest static drop in the routed derivative is 5.19 mV
on VDD (0.742% of the supply), at the east bank's outer SRAM in the
north-east corner, and 4.11 mV on VSS, in the whole sign-off of release 1.5
(clean build of commit 51c3671). Both rest on the assumed 1.6 mW per SRAM
and are estimates.

Derivative insertion delay and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models of the derivative include the insertion delay, as the
base's do. The mean arrival at the registers comes from the sign-off of the
routed derivative, and the earliest and latest sinks (registers and SRAM
clock pins) from our skew script on the same layout (release 1.5, clean
build of commit 51c3671).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``, mean
     - 321.6
     - 228.3
     - 176.2
   * - ``clk_core``, earliest to latest sink
     - 311.9 to 353.6
     - 218.0 to 252.9
     - 163.3 to 198.7
   * - ``clk_ring``, mean
     - 154.1
     - 110.7
     - 86.1

The core tree of the derivative is about 40 ps later at SS than the
base's, so a chip tree must take these figures, not the base's.

Every hold check inside the derivative closes with at least 17.0 ps beyond
the 8 ps hold uncertainty at the fast corner in both modes, 24.9 ps at the
typical corner and 30.7 ps at the slow corner, at 980 ps (whole sign-off of
release 1.5). The 10 ps allowance for a chip top is therefore kept with
7.0 ps to spare, against 1.2 ps in release 1.1, where 18 of the 20 worst
hold paths at the fast corner were scan hops between clock gates. Stepping
B's layout differs from it in 12 cells swapped for their SLVT twins, and
its sign-off at 943 ps gives the same hold, 17.0 ps at FF, 24.9 ps at TT
and 30.7 ps at SS, in both modes. The worst path at FF runs from
``u_slice.u_handshake.access_data[58]`` to the write data of the west
bank's first SRAM (an estimate, on the SRAM's typical-only timing), and at
TT and SS from ``scan_in[6]`` to the scan input of
``u_slice.u_resolver.trk_data[63]``. The port budgets of stepping B are
those of Port budgets at 943 ps.

Derivative scan
~~~~~~~~~~~~~~~

The scan ports and the protocol are the base's (Scan). The chains of the
routed derivative are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Lockup latches
     - Output
   * - 0
     - 918
     - 2
     - not inverted
   * - 1 to 9
     - 918
     - 0
     - not inverted
   * - 10 to 15
     - 917
     - 0
     - inverted

Chain 0 carries the 194 flops of the ring clock, as in the base. A full load
takes 918 shift cycles, 9.18 us at 100 MHz. The lengths come from the scan
flush of the routed netlist, which shifted a pattern through all sixteen
chains without error. The chains are stitched twice, as the base's (Scan),
and their order is in ``fornax_lnk8_scan_chains.txt`` of revision A's views
and ``fornax_lnk8_b_scan_chains.txt`` of stepping B's, which are the same
order.

Stepping C
----------

Stepping C is a 1.15 GHz grade of both blocks, ``fornax_lnk_c`` and
``fornax_lnk8_c``, with ``clk_core`` at 869 ps in the functional mode. It
is taken from each block's routed revision A database by a timing ECO
under stepping B's rules, and everything that the sections above say of
revision A holds for it, at 869 ps. The base's round swapped one cell
for its SLVT twin (the cell that its stepping B round swaps), and the
derivative's round 35 (release 1.5). An SLVT twin keeps its cell's
footprint, so the pins, outline and wires of both are revision A's.

Every slice of a chip, and every chip of one event stream, must run at
one grade. The halo links count cycles from the event, and a stepping C
chip beside a stepping B chip sends its halo strobes about 270 cycles
after the event, 234.6 ns at 869 ps against 254.6 ns at 943 ps. They then
arrive about 23 cycles apart, both edge tracks count as missing and a
clone across the boundary is sent twice (Fornax-LNK design review, C-5).

At 869 ps the port budgets, as shares of the period, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Share
     - Maximum delay outside the block
   * - ``pix_data``, ``pix_valid``, ``pix_last``
     - in
     - 50%
     - 434.5 ps
   * - ``pix_ready``
     - out
     - 50%
     - 434.5 ps
   * - ``trk_data``, ``trk_valid``
     - out
     - 45%
     - 391.05 ps
   * - halo, ``scan_en``, ``scan_in``, ``scan_out``
     - in and out
     - 40%
     - 347.6 ps

The ring ports and the shift mode keep their 10 ns clocks and budgets,
and the resets must reach every flop within 869 ps in the functional
mode. The clock trees are revision A's, so the insertion delays of
Insertion delay and hold and of Derivative insertion delay and hold are
those of stepping C too: a mean ``clk_core`` arrival of 281.9, 200.3 and
154.5 ps at SS, TT and FF in the base, and 321.6, 228.3 and 176.2 ps in
the derivative. The stepping C sign-offs at 869 ps give every hold check
inside the block at least 17.7 ps (base) and 17.0 ps (derivative) beyond
the 8 ps hold uncertainty at FF in both modes, 26.4 and 24.9 ps at TT, and
43.4 and 30.7 ps at SS, the same as revision A, so the 10 ps allowance for
a chip top holds (release 1.5).

``make eco-c-views`` writes the views of a block's stepping C database
into ``build/flow_c/views`` or ``build/flow8_c/views``, at 869 ps. Every
file is named ``fornax_lnk_c`` or ``fornax_lnk8_c`` (for example
``fornax_lnk8_c_slow.lib``, ``fornax_lnk8_c_shift_slow.lib`` and
``fornax_lnk8_c_scan_chains.txt``), so that
it cannot be taken for a revision A or B view, while the cell inside keeps
the block's name. The scan chains are revision A's, in the same order.
