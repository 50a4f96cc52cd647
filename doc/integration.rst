Fornax-LNK integration notes
============================

A chip covers 48 phi cells with eight Fornax-LNK slices of six cells, side by
side from west to east, and six chips close the circle. Every slice takes
the same event stream, sweeps its own cells, and swaps its edge tracks with
the slices on either side over the halo ports. The slices of a chip share a
configuration ring, which loads the same dictionary into all of them. A
routed slice is 231.228 x 154.98 um, with its long edges north and south.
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

A restarted slice needs no extra window. From the first event that it takes
with the others, it sends in the same cycle as its neighbours.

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
the SRAM banks. Positions count from the south, about 0.42 um apart, from
3.28 um to 23.77 um above the die's south edge, at the same heights on both
edges. The layout's LEF gives the exact coordinates.

.. list-table::
   :header-rows: 1

   * - Position
     - West edge
     - East edge
   * - 0
     - ``halo_w_in_valid``
     - ``halo_e_out_valid``
   * - 1 to 24
     - ``halo_w_in_data[0]`` to ``[23]``
     - ``halo_e_out_data[0]`` to ``[23]``
   * - 25
     - ``halo_w_out_valid``
     - ``halo_e_in_valid``
   * - 26 to 49
     - ``halo_w_out_data[0]`` to ``[23]``
     - ``halo_e_in_data[0]`` to ``[23]``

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
which. Broadcast reads are refused. A full load is a broadcast write of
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
that comes back with the error bit, or a packet that never comes back, the
slices' word addresses may differ. The controller must then write
``DICT_ADDRESS`` again by broadcast before it repeats the word.

Clocks and resets
-----------------

The ``clk_core`` pin is at the middle of each slice's south edge and the
``clk_ring`` pin at the west end of it. The base revision runs ``clk_core``
at 980 ps and stepping B at 943 ps. The halo links need the ``clk_core`` of
neighbouring slices to run at the same frequency, with their skew inside
the halo budget above. Inside a routed slice the core skew is 46.5 ps at
SS, 34.5 ps at TT and 30.0 ps at FF.

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
inside the slice through a synchronizer in their own domain. A pulse of any
length is taken, and both clocks must run during reset. ``pix_ready`` falls
as soon as ``rst_core_n`` falls. The core registers are reset from the
second rising edge of ``clk_core`` after the pin falls to the third after it
rises, and the ring node from the first rising edge of ``clk_ring`` after
its pin falls to the second after it rises. No port takes a transfer while
the logic behind it is in reset.

A core reset of one slice keeps its SRAM contents, so the dictionary need
not be loaded again. After release ``run`` is clear, and the controller sets
it again over the ring. The restarted slice then drops one event, and each
of its neighbours counts one missing halo strobe for it.

A ring reset of one slice drops any packet inside its node, and the
controller sees that packet as lost. After release the node takes a new
packet once the core's acknowledge is down and ``ring_in_valid`` has been
low, so a controller that keeps the ring idle through the reset may send a
header at the third rising edge of ``clk_ring`` after ``rst_ring_n`` rises,
the first after the node's reset ends. A word at the first or second edge
is not taken. The outcome of a ring access that meets either reset is
stated in the Fornax-LNK interface specification, Configuration ring and
Resets.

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
  against 15% of the full-load standard-cell power. It is 14.65% on the
  placed netlist without a clock tree, and not yet measured on the routed
  netlist.
* The static IR drop near the two SRAM corners, 0.63% of the supply on the
  routed slice.

A production memory replaces the LEF, the Liberty at each corner and the
simulation model, and these figures must then be measured again. The
platform's simulation model ORs a write into the stored word. Our
simulations use a corrected model with the same pins, and a chip-level
simulation must do the same.
