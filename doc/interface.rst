Fornax-LNK interface specification
==================================

Fornax-LNK takes the segment pixels of one event for its ``PHI_CELLS`` phi
cells, plus one halo cell on each side, compares them with a dictionary of
6,144 road masks, and returns one 24-bit track for each cell. This document
gives everything that can be seen at the ports and through the ring
registers. A bench written from it alone must be able to predict every
output bit. Sizes below are for ``PHI_CELLS = 6`` where a figure depends on it, with
the figure for 8 cells beside it. The design accepts 6 to 10, and the block is
built with ``PHI_CELLS = 6``, the size that came nearest to the planned
instance count at the first synthesis. The eight-cell derivative ``fornax_lnk8``
is the same design with ``PHI_CELLS = 8``, under a top of its own.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 980 ps (1.02 GHz)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_data``
     - in
     - 256
     - ``clk_core``
     - pixel beat
   * - ``pix_valid``
     - in
     - 1
     - ``clk_core``
     - beat offered
   * - ``pix_last``
     - in
     - 1
     - ``clk_core``
     - third beat of an event
   * - ``pix_ready``
     - out
     - 1
     - ``clk_core``
     - beat taken when ``pix_valid`` and ``pix_ready`` are both high
   * - ``trk_data``
     - out
     - 24 x ``PHI_CELLS``
     - ``clk_core``
     - resolved tracks, cell 1 in bits 23:0
   * - ``trk_valid``
     - out
     - 1
     - ``clk_core``
     - one-cycle strobe per event
   * - ``halo_w_out_data``, ``halo_w_out_valid``
     - out
     - 24 + 1
     - ``clk_core``
     - unresolved track of cell 1 to the west neighbour
   * - ``halo_e_out_data``, ``halo_e_out_valid``
     - out
     - 24 + 1
     - ``clk_core``
     - unresolved track of cell ``PHI_CELLS`` to the east neighbour
   * - ``halo_w_in_data``, ``halo_w_in_valid``
     - in
     - 24 + 1
     - ``clk_core``
     - west neighbour's unresolved east-edge track
   * - ``halo_e_in_data``, ``halo_e_in_valid``
     - in
     - 24 + 1
     - ``clk_core``
     - east neighbour's unresolved west-edge track
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16 + 1
     - ``clk_ring``
     - ring words from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16 + 1
     - ``clk_ring``
     - ring words to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL

Every output is driven by a register, except ``pix_ready``, which is a
register ANDed with the synchronized core reset so that it falls as soon as
``rst_core_n`` is asserted. Inputs other than the clocks, the resets and the
scan ports are sampled by a register at the pins.

Cells and pixels
----------------

The event covers ``PHI_CELLS + 2`` cells of 64 pixel bits. Cell 0 is the west
halo cell, cells 1 to ``PHI_CELLS`` are our own, and cell ``PHI_CELLS + 1`` is
the east halo cell. Cell ``c`` holds event bits ``64c`` to ``64c + 63``. Inside
a cell, bit ``b`` means:

.. list-table::
   :header-rows: 1

   * - Bits
     - Superlayer
     - Meaning
   * - 0 to 7
     - SL0 (inner axial)
     - position ``p = b``
   * - 8 to 15
     - SL1 (inner axial)
     - position ``p = b - 8``
   * - 16 to 39
     - SL2 (outer)
     - position ``p = (b - 16) / 3``, slope ``s = (b - 16) mod 3``
   * - 40 to 63
     - SL3 (outer)
     - position ``p = (b - 40) / 3``, slope ``s = (b - 40) mod 3``

Pixel stream
------------

An event is three beats of ``pix_data``. Event bit ``i`` travels in beat
``i mod 3`` on pin ``floor(i / 3)``, so pin ``j`` of beat ``k`` carries event
bit ``3j + k``. With 6 cells the event has 512 bits on pins 0 to 170, and
pins 171 to 255 are ignored. With 8 cells it has 640 bits on pins 0 to 213,
and pins 214 to 255 are ignored. ``pix_last`` is high on the third beat and low on the
others. A beat is taken at a rising edge of ``clk_core`` where ``pix_valid`` and
``pix_ready`` are both high. The source may insert idle cycles between beats
and between events.

The loader counts beats. A beat with ``pix_last`` high at position 0 or 1
ends the event in error, and the next beat is taken as position 0 of a new
event. A beat at position 2 with ``pix_last`` low also ends the event in
error, and the loader then discards every beat up to and including the next
one with ``pix_last`` high. Each such event is dropped and counts one framing
error. After a core reset the loader expects a first beat. If the source was
inside an event when the reset came, the rest of that event (one or two
beats) arrives with ``pix_last`` too early, so it ends in error and is
counted, and the next event is taken whole.

Admission
---------

``pix_ready`` is a register. Its value in a cycle is decided from the state
that the edge starting the cycle leaves behind, counting the beat taken at
that edge. It is high when the core is out of reset and one of the following
holds:

* the current event has had its first or second beat taken (its other beats
  are then taken without a stall, whether or not ``run`` is set);
* the loader is discarding, and ``run`` is set;
* ``run`` is set, a pixel buffer is free, no full buffer waits for its
  sweep, and either no sweep runs or the running sweep's address in this
  cycle is 250 or more.

Once high for a new event, ``pix_ready`` stays high until that event's first
beat is taken, unless ``run`` is cleared or the core is reset.

All slices of a chip must take every event in the same cycle, because the
halo exchange pairs their send cycles. The source therefore drives one
``pix_valid`` and the same beat to every slice, and it may offer an event's
first beat only in a cycle that follows a cycle in which every slice's
``pix_ready`` was high. The port budgets leave no time for a combinational
path from ``pix_ready`` to ``pix_valid``, so the source sees ``pix_ready``
through a register, and this rule costs it nothing. The other two beats
follow in any later cycles, since every slice that took the first beat
stays ready for them. A slice whose ``pix_ready`` is low when a first beat
is offered (stopped, or in reset) does not take that event.

While events arrive back to back from such a source, the next event's first
beat is taken at the edge that ends address 251 of the running sweep at the
earliest, and its last beat at the edge that ends address 253. An early
source waits at the port.

Every sweep starts at a fixed time after its event's last beat. The sweep's
address 0 is presented to the SRAMs in the third cycle after the cycle that
took the last beat. With the earliest admission above, that is the cycle
after address 255 of the running sweep, so back-to-back sweeps follow each
other without a gap. Such a source gets one event through every 256 cycles, with 6
cells as with 8. Because the start does not depend on whether the
pipeline was idle, slices that take an event in the same cycle sweep it in
the same cycles, also after one of them was reset or stopped.

A source that answers ``pix_ready`` in the same cycle (a single slice with
``pix_valid`` already high) can end an event at address 252. That sweep then starts one cycle late, in the cycle after address 255 of the running
sweep, so the event takes one more cycle of latency and the running sweep
is never cut short.

Dictionary and masks
--------------------

The dictionary has 6,144 masks in twelve SRAMs of 256 words of 64 bits. Mask
index ``m = 24a + 2r + h`` lives in SRAM ``r`` (0 to 11) at address ``a``
(0 to 255), in bits 31:0 of the word for ``h = 0`` and bits 63:32 for
``h = 1``. SRAMs 0 to 5 form the west bank and 6 to 11 the east bank. A sweep
reads address 0 to 255 from all twelve SRAMs, one address a cycle.

.. list-table:: Mask format
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - tolerate one missing superlayer
   * - 29
     - charge
   * - 28:24
     - momentum bin (0 to 31)
   * - 23:19
     - SL0 offset
   * - 18:14
     - SL1 offset
   * - 13:9
     - SL2 offset
   * - 8:7
     - SL2 slope
   * - 6:2
     - SL3 offset
   * - 1:0
     - SL3 slope

Offsets count positions in the window of cell ``c``, which spans cells
``c - 1``, ``c`` and ``c + 1``: window position ``q`` is position ``q mod 8``
of cell ``c - 1 + floor(q / 8)``. A superlayer hits when the window's pixel at
the mask's offset (and slope, for SL2 and SL3) is set. An SL0, SL1 or SL2
offset of 24 or more, a slope of 3, and an SL3 offset outside 4 to 19 never
hit. Limiting SL3 to the middle 16 positions means that each SL3 pixel lies
in the windows of at most two adjacent cells, which keeps the clone rule
below pairwise.

A mask matches in a cell when it is valid and all four superlayers hit, or
when it is valid, its tolerate bit is set, and exactly three hit. The best
match of a cell is the match with the highest momentum bin, and among equal
bins the one with the lowest mask index. Arrival order inside the design has
no effect on the result.

Tracks
------

.. list-table:: Track format
   :header-rows: 1

   * - Bits
     - Field
   * - 23
     - found
   * - 22
     - charge
   * - 21:17
     - momentum bin
   * - 16
     - SL3 hit
   * - 15
     - SL2 hit
   * - 14:10
     - SL3 offset
   * - 9:8
     - SL3 slope
   * - 7:3
     - SL2 offset
   * - 2:1
     - SL2 slope
   * - 0
     - all four superlayers hit

A cell's unresolved track is its best match in this format, with the mask's
fields copied. A cell without a match gives a track of all zeros.

Clone rule
----------

Two found tracks in adjacent cells are duplicates when both have the SL3 hit
bit set, their SL3 slopes are equal, and the west track's SL3 offset equals
the east track's SL3 offset plus 8 (the same pixel seen from two windows).
Of a duplicate pair, the track with the higher momentum bin is kept, and on
equal bins the west one. The other is dropped and becomes all zeros at
``trk_data``. A track without an SL3 hit is never a duplicate.

Because of the SL3 offset range, a track can be a duplicate of at most one
neighbour: an SL3 offset of 4 to 11 can only pair with the west neighbour and
12 to 19 only with the east one. Pairs are therefore decided one by one, from
the unresolved tracks on both sides.

The pair across a slice edge is decided in both slices from the same two
unresolved tracks. Our cell 1 pairs with the track received on
``halo_w_in_data`` (the west slice's cell ``PHI_CELLS``), and our cell
``PHI_CELLS`` with the track on ``halo_e_in_data`` (the east slice's cell 1).
A neighbour track that did not arrive in its window counts as not found.

Halo exchange
-------------

In every event, also when no track was found, ``halo_w_out_valid`` and
``halo_e_out_valid`` are high for exactly one cycle, the send cycle ``S``,
with the unresolved tracks of cells 1 and ``PHI_CELLS`` on the data ports. The
send cycle comes ``ceil(PHI_CELLS / 2) + 8`` cycles after the cycle in which
the sweep presents address 255 (11 cycles with 6 cells, 12 with 8). The data ports hold
their value until the next send or a core reset.

A neighbour strobe is taken when ``halo_x_in_valid`` is high at the rising
edge ending cycle ``S + d`` with ``-w <= d <= w``, where ``w`` is
``HALO_WINDOW``. The data is taken with the first such strobe, and later
strobes in the window are ignored. Strobes outside any window are ignored. A
side with no strobe in its window counts one in ``HALO_W_MISSING`` or
``HALO_E_MISSING`` and its track counts as not found. The window of an event
is the value of ``HALO_WINDOW`` when its sweep presents address 255, so a
later write applies from the next event on. Slices that take each
event in the same cycle send in the same cycle, so ``d = 0`` between them.

Output
------

The resolved tracks leave on ``trk_data`` with a one-cycle ``trk_valid`` strobe,
once per accepted event. ``trk_data`` holds its value until the next strobe or a core reset.
The latency, from the cycle that takes an event's last beat to the cycle in
which ``trk_valid`` is high, is ``268 + ceil(PHI_CELLS / 2) + w`` cycles for
every arrival pattern of a source that keeps the admission rule: 271 to 274
cycles with 6 cells and 272 to 275 with 8, against the limit of 280. At the
reset window of 1 that is 272 and 273 cycles. The one late start of a
same-cycle source (see Admission) adds a cycle, so 275 with 6 cells and 276
with 8 are the most that any source can see. The latency table of the plan breaks it down. ``LATENCY_LAST`` and ``LATENCY_MAX``
report it.

Configuration ring
------------------

Slices are chained on a ring of 16-bit words clocked by ``clk_ring``. A packet
is exactly five words on consecutive cycles with ``ring_in_valid`` high: a
header and four data words, data word 0 first. Data words carry a 64-bit
value, word ``k`` holding bits ``16k + 15`` to ``16k``. Register accesses use
bits 15:0 only. A node takes a header only after ``ring_in_valid`` has been
low for at least one cycle since its last packet or its reset. A packet whose
valid drops before its fifth word is discarded, and words that follow a
packet without a low cycle between are discarded too. A word on
``ring_in_data`` in cycle ``t`` that is passed on appears on
``ring_out_data`` in cycle ``t + 5``, and a packet is passed on only when all
five of its words arrived, so a cut packet leaves nothing behind.

.. list-table:: Ring header
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - response (0 in a request)
   * - 14
     - broadcast
   * - 13
     - write (0 for a read)
   * - 12
     - error
   * - 11:8
     - hop count
   * - 7:0
     - register address

A node passes every packet on unchanged, five cycles after it arrives,
except in these cases:

.. list-table::
   :header-rows: 1

   * - Packet
     - Node idle
     - Node busy with an access
   * - request, not broadcast, hop count above 0
     - passed on with the hop count less one
     - same
   * - request, not broadcast, hop count 0
     - performed, then sent on as a response: response bit set, error bit
       from the core, data words are the read data (a register's value in
       bits 15:0 and zeros above, or the whole ``DICT_WORD``) or, for a
       write, the packet's 64 data bits as they arrived
     - sent on as a response with the error bit set, not performed
   * - broadcast write
     - performed, then sent on with the error bit ORed with the core's
     - passed on with the error bit set, not performed
   * - broadcast read
     - passed on with the error bit set, not performed
     - same

The node is busy from the header of a packet that it performs until the
cycle before that packet's last word is on ``ring_out_data``; a header on
``ring_in_data`` in that cycle or later finds the node idle. A performed packet leaves once the handshake with the core
has finished, no word is in the node, and ``ring_out_valid`` was low in the
cycle before. If a word is on ``ring_in_data`` in the cycle before the
packet's first word is on ``ring_out_data``, or in that cycle, the packet is
cut after one or two words (the next node discards it) and sent
again whole once the node is empty. A controller that waits for each packet
to come back around the ring before sending the next never meets a busy node
or a cut packet.

In a response to a performed request the header has the response bit set,
the core's error bit in place of the incoming one, and hop count 0. A
performed broadcast write stays a request, with the core's error bit ORed
into the header. A read that the core refuses returns zero data, while a
packet that a node passes on without performing it keeps the data words
that it arrived with.

The ring node hands each access to the core over a four-phase handshake:
request up, acknowledge up, request down, acknowledge down. The core performs
the access in the cycle in which it first sees the request up, and holds the
response until the request falls. The core decides the outcome of an access
that meets its reset:

* a request already up when the core leaves reset, and not yet acknowledged
  before the reset, is acknowledged with the error bit and not performed;
* a request that was acknowledged before the reset keeps that
  acknowledgement and its response through the reset;
* only a request that rises after the core leaves reset is performed.

During a core reset the acknowledge falls only once the request is down, so
a handshake that the reset interrupts is finished normally afterwards. A
request counts as already up at release when the core saw it up, and had not
acknowledged it, in any cycle of its reset. A dictionary write that meets
the reset is neither written nor acknowledged, and is answered with the
error bit after release, without counting in ``REFUSED``.

Registers
---------

Registers are 16 bits wide, in the core clock domain. A read of an unknown
address, or a write to an unknown or read-only one, returns the error bit
and changes nothing. Every address that the table does not list is unknown
(0x03, 0x05, 0x07 to 0x0F and 0x1C to 0xFF). Counters are 32 bits, with the
low half at the even address: a read of the low half returns bits 15:0 and
captures bits 31:16, which a later read of the high half returns. Counters
wrap, and only a core reset clears them.

In the access column, R is read only, R/W is read and write, and W is a
bit that acts when it is written with 1 and reads 0. The addresses, bit
ranges, reset values and access rules below were checked against the RTL
of the register block, the core side of the ring handshake, the sweep
controller and the dictionary banks, and the packet format under the
configuration ring against the ring node.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CONTROL``
     - 0
     - R/W
     - 0
     - ``run``, admits new events
   * -
     -
     - 1
     - W
     - 0
     - ``clear``, a 1 starts a clear of the dictionary
   * - 0x01
     - ``STATUS``
     - 0
     - R
     - 0
     - sweep running
   * -
     -
     - 1
     - R
     - 0
     - clear busy
   * -
     -
     - 2
     - R
     - 0
     - buffer A holds an event
   * -
     -
     - 3
     - R
     - 0
     - buffer B holds an event
   * -
     -
     - 4
     - R
     - 0
     - loader discarding
   * -
     -
     - 5
     - R
     - 1
     - idle
   * - 0x02
     - ``HALO_WINDOW``
     - 1:0
     - R/W
     - 1
     - the halo window ``w`` (0 to 3)
   * - 0x04
     - ``DICT_ADDRESS``
     - 11:8
     - R/W
     - 0
     - SRAM (0 to 11)
   * -
     -
     - 7:0
     - R/W
     - 0
     - word address
   * - 0x06
     - ``DICT_WORD``
     - 63:0
     - R/W
     - none
     - the 64-bit dictionary word at ``DICT_ADDRESS``, see below
   * - 0x10, 0x11
     - ``EVENT_COUNT``
     - 15:0 each
     - R
     - 0
     - events sent on ``trk_data``
   * - 0x12, 0x13
     - ``FRAMING_ERRORS``
     - 15:0 each
     - R
     - 0
     - events dropped for a misplaced or missing ``pix_last``
   * - 0x14, 0x15
     - ``REFUSED``
     - 15:0 each
     - R
     - 0
     - refused dictionary accesses, clears and ``run`` writes
   * - 0x16, 0x17
     - ``HALO_W_MISSING``
     - 15:0 each
     - R
     - 0
     - events without a west neighbour strobe in the window
   * - 0x18, 0x19
     - ``HALO_E_MISSING``
     - 15:0 each
     - R
     - 0
     - events without an east neighbour strobe in the window
   * - 0x1A
     - ``LATENCY_LAST``
     - 8:0
     - R
     - 0
     - latency of the last event in core cycles
   * - 0x1B
     - ``LATENCY_MAX``
     - 8:0
     - R
     - 0
     - largest latency since reset

``STATUS`` therefore reads 0x0020 after a core reset. Its idle bit is low
during the reset and high from the first edge after it, which is the
earliest edge at which a ring access can reach the registers.
``DICT_WORD`` has no reset value, because it is the SRAM word itself. The
SRAMs hold unknown words at power-up and keep their contents through a
core reset.

The design is idle (``STATUS`` bit 5) when no sweep runs, both buffers are
empty, no beat of an event has been taken and no mask stage or matcher holds
masks. A loader that is discarding does not keep the design from being
idle. The bit is registered, so it follows the state one cycle late. Events
use buffers A and B in turn, starting with A after a core reset. An event
dropped for a framing error takes no turn. A buffer counts as holding its
event from the last beat until the last masks of its sweep have left every select
stage. Register bits that the table does not name read 0 and are ignored on
a write. A counter's captured high half reads 0 after reset.

A write of ``DICT_WORD`` stores the packet's 64 data bits at
``DICT_ADDRESS`` and a read returns the word stored there. Either access then
increments the word address, and at 255 it wraps to 0 with the SRAM number
incremented. The dictionary is only accessed while ``run`` is clear, the
design is idle and no clear is busy. Otherwise the access is refused: it
returns the error bit, counts in ``REFUSED`` and leaves the dictionary and
``DICT_ADDRESS`` unchanged. An SRAM number of 12 or more is also refused.
``DICT_ADDRESS`` itself can be written at any time.

A write of ``CONTROL`` with ``clear`` set starts a clear, which writes zeros to
every word of all twelve SRAMs in 256 core cycles, with ``STATUS`` bit 1 high.
A zero word holds two invalid masks. A write of ``CONTROL`` that sets ``run``
or ``clear`` while a clear is busy, or sets ``clear`` while ``run`` is set or
the design is not idle, is refused as above, and changes neither bit. A
write that sets both bits is refused too.
Clearing ``run`` stops admission and nothing else. An event whose first beat
was taken is finished: its other beats are taken, it is swept, and its
tracks and halo strobes are sent. Until its last masks have left the
pipeline the design is not idle, so a dictionary access or a clear that
arrives in that time is refused and counted, and never meets the sweep.
The host can poll ``STATUS`` bit 5 before it loads the dictionary.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through a synchronizer in their own domain. A reset pulse of any length is
taken, and the clocks run during reset. In the core, ``pix_ready`` falls as
soon as ``rst_core_n`` falls, and every core register is reset from the
second rising edge of ``clk_core`` after the pin falls to the third after
it rises. The ring node takes its reset through a register on ``clk_ring``
as well, so every node register is reset from the second rising edge of
``clk_ring`` after the pin falls to the third after it rises.

A core reset alone stops the sweep and any clear, empties both pixel
buffers, clears the pipeline, counters and registers to their reset values, and drops
``pix_ready`` at once and ``trk_valid`` and the halo strobes within two cycles,
clearing ``trk_data`` and the halo data outputs to zero with the strobes.
The SRAM contents survive. After release the loader expects a first beat
(see the pixel stream) and ``run`` is clear. A ring access meets
the core reset as stated under the configuration ring.

A ring reset alone returns the ring node to idle, drops ``ring_out_valid``
within two ring cycles and discards any packet in the node. A request that
the node had raised falls, and the core completes that handshake without
performing anything more, so no access is half done or repeated.

The node's reset ends at the third rising edge of ``clk_ring`` after
``rst_ring_n`` rises. A word that arrives at that edge or earlier is not
taken, because the logic behind the port is still in reset. After the reset
ends the node takes a new packet once ``ring_in_valid`` has been low, and
raises its next request to the core only once the core's acknowledge is
down. It watches ``ring_in_valid`` during its reset, so a header at the
first edge after the reset ends (the fourth after the pin rises) is taken if
the input was low at the edge before.

No port accepts a transfer while the logic behind it is in reset:
``pix_ready`` is low during a core reset, and the ring node neither takes nor
sends words during a ring reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - dictionary access and a running sweep
     - the access is refused and counted
   * - dictionary access and a clear
     - the access is refused and counted
   * - ``run`` set while a clear is busy
     - refused and counted, ``run`` stays clear
   * - ``clear`` while ``run`` is set or the design is not idle
     - refused and counted
   * - ring packet at a node that is busy
     - returned with the error bit, not performed
   * - ring request and a core reset
     - as under the configuration ring
   * - core reset and a beat on the pixel port
     - the beat is not taken
   * - halo strobe and own send cycle
     - taken if within the window, whichever comes first

Scan
----

``scan_en`` high shifts the sixteen scan chains from ``scan_in`` to
``scan_out`` on ``clk_core`` and ``clk_ring``, both at 100 MHz. In functional
mode it is held low. The chains are stitched in the layout, so in the RTL
``scan_out`` is zero and ``scan_in`` is unused.
