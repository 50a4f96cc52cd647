Fornax-LNK design review
========================

The plan was reviewed before design work, at eight cells, against concrete
cases worked through it step by step. Each finding below keeps its failing
case and its severity. The fix is given as built at six cells, in the
Fornax-LNK interface specification and the Fornax-LNK plan, with the run or
check that covers it. Bench runs are named by their ``+test`` argument.
Routed figures come from the last full pass to GDS and sign-off on the
frozen RTL (runs, halo pins), and what that pass did not measure is marked
so. Findings D8-1 to D8-4 come from the same kind of review of the
eight-cell derivative ``fornax_lnk8`` (Fornax-LNK plan, Eight-cell
derivative). Their fixes are as built for it, and their runs are the
derivative's. H-1 and H-2 are two gaps found when release 1.3 was read as a
tape-out hand-off; their fixes are in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-01
     - With ``pix_valid`` held high, the next event fills the free buffer a
       few cycles after the last one but waits a whole sweep, so latency
       reaches about 520 cycles while events still leave every 256.
     - high
     - ``pix_ready`` admits an event only from address 250 of the running
       sweep, and every sweep presents address 0 exactly three cycles after
       its last beat. The latency is 271 + ``HALO_WINDOW`` for every
       arrival pattern of a source that keeps the admission rule, and the
       rest of an admitted event is taken without a stall.
     - ``workload``: ``pix_valid`` held high, events sent 256 cycles apart,
       latency 272 at ``HALO_WINDOW`` 1. ``paced``: events offset by -20
       to +20 cycles from the 256-cycle grid. Every run checks the latency
       of each event.
   * - DR-02
     - A stage with 715 ps of logic needs about 1,010 ps at SS with the
       flop, setup, uncertainty, derates and skew reserve, 67 ps more than
       943 ps.
     - high
     - At most 650 ps of logic per stage at SS. Each mask stage keeps a
       copy of its tag for each matcher that it feeds, which cuts the
       fan-out that made up most of the select stage's delay at placement.
       The select keeps one stage, because routed timing meets 943 ps.
     - Trial placement in runs: WNS +65.4 ps at 943 ps with ideal clocks,
       before the tag copy, with about 740 ps of logic and wire in the
       select stage and 730 ps in the first compare stage. Routed base
       (runs, halo pins): setup WNS at SS +71.5 ps at 943 ps (flow
       report) and +95.3 ps at 980 ps (full sign-off), TNS 0.
   * - DR-03
     - A base closed only at 980 ps cannot reach 943 ps in an ECO of 3%,
       because the 768 select trees finish together and gaining 37 ps
       needs 2,300 to 5,400 changed instances against about 1,500 allowed.
     - high
     - Synthesis, placement, clock tree and repair aim at 943 ps from the
       start. The base is signed off at 980 ps. At six cells there are 576
       trees, and 3% of the 66,048 placed cells allows 1,981 instances.
     - The routed base has no failing endpoint at 943 ps in the flow's
       own report (WNS +71.5 ps, TNS 0). Stepping B: the round touched
       nothing on it (one Vt swap on an earlier base), and sign-off at
       943 ps gives +76.8 ps of setup and +6.9 ps of hold.
   * - DR-04
     - A core reset that lands on beat 1 while the registered ``pix_ready``
       still reads high makes the source count a beat that the loader
       drops, and every later event is built from two events.
     - high
     - The loader frames on ``pix_last``. An early ``pix_last`` ends and
       drops only its own event, and a missing one discards up to the next
       ``pix_last``. Each counts a framing error. After a core reset the
       loader expects a first beat, so the tail of an interrupted event ends
       early and is counted. The reset forces ``pix_ready`` low at once.
     - ``framing``: core resets between events and after each beat, and
       ``pix_last`` misplaced, missing and alone, with the next whole event
       exact. ``core_reset``: core resets in mid-traffic at each loader
       position.
   * - DR-05
     - Gates that follow only the sweep never open for dictionary writes,
       read-back or clear, leave gated registers unknown after a
       synchronous reset, never close if their valid flops sit behind them,
       and cannot open ahead of the first pixel beat.
     - high
     - An ungated chain of valid and tag flops drives the enables. Bank
       gates also open for dictionary access and clear, the core's reset
       register holds every gate open during a core reset, and the pixel
       port register's write flag wakes the buffer gate.
     - ``dictionary``: a clear and a load over the ring after 10,000 idle
       cycles. The four-state reset simulation (``tests/reset_sim``). The
       idle power script (``scripts/idle_power.tcl`` with
       ``tests/idle_power``) runs one event and then 10,000 idle cycles.
       It gives 10.41% of full load on the routed netlist of the frozen
       RTL with its parasitics, and gave 14.65% on the first placed
       netlist without a clock tree.
   * - DR-06
     - Two slices started 100 cycles apart each queue events while stopped
       and stay 100 cycles apart, so every halo strobe misses its window.
     - high
     - ``pix_ready`` is low while stopped and in reset, and the fixed sweep
       start keeps slices that take an event in the same cycle in step,
       also after a stop or a reset. The source offers each event to every
       slice in the same cycle (Fornax-LNK integration notes, Event
       source).
     - ``restart``: ``run`` set while ``pix_valid`` is already high, a
       neighbour restarted 30 cycles apart under sustained traffic, and
       slices started 1,000 cycles apart (see R2-1).
   * - DR-07
     - With a one-sided window, a west slice one cycle late sees us one
       cycle early, so both sides miss and both keep a duplicate. A fixed
       window of 2 cycles cannot cover a chip boundary.
     - medium
     - A strobe every event, taken over a window symmetric about the own
       send cycle. ``HALO_WINDOW`` sets it from 0 to 3, which keeps the
       latency at 274 cycles or less, and the integration notes give the
       budget of a chip boundary.
     - ``halo``: neighbours early and late by one cycle and by the whole
       window, just outside it and absent, winning and losing, at windows
       0 to 3 (latency 271 to 274), and a window written during a sweep.
   * - DR-08
     - Writing the two masks of a word one at a time puts a stale half over
       the first, because the SRAM has no write mask. The platform model
       ORs writes and would hide it.
     - medium
     - Dictionary writes are whole 64-bit words addressed by SRAM and
       address. Our simulations use a corrected SRAM model.
     - ``dictionary``: words overwritten with other data, both halves read
       back and swept.
   * - DR-09
     - A clear takes 25 ring cycles and an access about 6, so a write just
       after a clear meets it on the single SRAM port and is lost or zeroed.
     - medium
     - A clear-busy status bit. Dictionary accesses and ``run`` are
       refused and counted while it is set.
     - ``dictionary``: a clear, then writes at once to addresses 0, 128 and
       255 of all twelve SRAMs, read back and swept. ``registers``:
       accesses and ``run`` during a clear refused and counted.
   * - DR-10
     - A write raised just after a 15 ns core reset begins is performed
       after release and still reported as an error, so a retry performs it
       twice. The ring side never sees an 8 ns pulse.
     - medium
     - The core decides. A request up at release is acknowledged with an
       error and not performed, only a request that rises after release is
       performed, and the ring node keeps no copy of the core reset.
     - ``core_reset``: pulses of 3, 8, 15, 25 and 100 ns with a write
       raised around the assertion and around the release. Each write is
       done and reported done, or not done and reported refused, never
       done twice and never hung.
   * - DR-11
     - Back-to-back write packets overrun a request still held in the
       four-phase handshake, and six identical slices cannot be told apart.
     - medium
     - One access at a time per node, with a busy node returning the error
       bit. Hop-count addressing with a broadcast flag for dictionary
       loads, and responses travel on round the ring.
     - ``ring``: back-to-back writes at the full ring rate to a busy node,
       cut packets, broadcast, and a two-node ring with a broadcast
       dictionary load.
   * - DR-12
     - With equal bins, a west-half best at address 10 and an east-half
       best at address 3, a combine in which the west half wins ties picks
       mask 240 over mask 84. A running best that starts at bin 0 and is
       replaced only by a higher bin loses a real bin-0 match.
     - medium
     - Strict replacement, the lower lane on ties, a combine by stored
       address, and a found bit with every candidate. The combine has its
       own row in the latency table.
     - ``tracks`` (tie case): equal bins in both halves at different
       addresses, and a dictionary with a single bin-0 mask.
   * - DR-13
     - An SL3 pixel inside three cells' windows, with bins 12, 11 and 12,
       drops the middle track and keeps both outer duplicates. A
       three-of-four match without SL3 still reports an SL3 position.
     - low to medium
     - SL3 offsets outside 4 to 19 never hit, so a pixel lies in at most
       two windows. The track carries an SL3-hit bit, and a track without
       it is never a duplicate.
     - ``tracks`` (clone case): three windows on one SL3 pixel inside the
       slice and across each edge, and tolerant neighbours with SL3
       missing.
   * - DR-14
     - The mask fields that travel with the hits (about 528 flops per
       matcher) and the AO22 selects (4,720 um2) make the core at 47%
       about 12% larger than first planned.
     - low
     - The first synthesis set the size. The block is built with
       ``PHI_CELLS = 6`` (55,136 cells, 8,015 um2 of standard cells and
       8,427 um2 of SRAM), and the core at 47% and 3:2 is
       229.07 x 152.82 um.
     - First synthesis in runs: 70,755 cells at eight cells and 55,136 at
       six, against about 50,000 planned. Routed base: die
       231.228 x 154.98 um with 66,048 placed cells.
   * - DR-15
     - A workload dictionary of a few hundred words gives far less mask
       activity than a full one, so full-load power, the idle ratio and the
       IR drop come out low.
     - low
     - The workload case fills all 3,072 words of the dictionary (5,964
       valid masks), and the idle power check takes its full-load activity
       from that case.
     - ``workload``, and the full-load window of the idle power script.
       Idle power is 10.41% on the routed netlist with its parasitics
       (estimate, typical-only SRAM model). The static IR
       drop of the routed block is 0.63% (estimate).
   * - DR-16
     - Read data and status crossing from the core to the ring were missing
       from the crossing list, and a 32-bit counter read in two halves
       while running can tear.
     - low
     - The core holds the response until the request falls, and the ring
       side samples it after the synchronized acknowledge. Reading the low
       half captures the high half.
     - Crossings check of the sign-off. Counter reads during ``workload``.
   * - D8-1
     - The bench, the reset, scan and idle-power benches and the cases are
       fixed at six cells. A derivative configuration that reuses them
       simulates ``fornax_lnk`` with six cells, prints 272 cycles and 256
       cycles per event, and passes both goals while the fourth mask stage,
       pixel pins 171 to 213 and ``trk_data[191:144]`` are never simulated.
     - high
     - One define (``FORNAX_LNK8``) selects ``fornax_lnk8`` and its cell
       count in every bench. The model writes an eight-cell case set, the
       derivative has its own design description, and the plan gives the
       expected eight-cell figures.
     - The derivative's bench in its whole sign-off (commit 36f3d01): 12
       of 12 runs pass, with ``fornax_lnk8`` as the design under test.
       ``workload`` prints 273 cycles at ``HALO_WINDOW`` 1 and 256 cycles
       per event, and ``halo`` 272 to 275 at windows 0 to 3. Coverage 100%
       of lines and 99.22% of branches, mutants 29 of 30 and 18 of 20 in
       control logic. Two survivors of a first run got better tests, a
       select sweep whose every target reaches ``trk_data`` and ties at
       address 254 across the banks. The survivors left cannot change an
       output or need 2^31 events (runs, derivative sign-off).
   * - D8-2
     - The sign-off settings common to both blocks allow
       ``pix_data[167..255]`` unread, but at eight cells pins up to 213
       carry live bits, so a netlist that drops 43 live pins passes. The
       supply points are the base's pads, and a core 1% wider than
       estimated adds a pad column that the list lacks.
     - medium
     - Only the settings that do not depend on the size stay common. Unread
       inputs and supply points are kept for each block. The derivative
       allows ``pix_data[214..255]`` (reserved) and ``pix_data`` 14, 15, 16
       and 210 to 213 (only SL3 pixels of the halo cells, outside every SL3
       range). Its supply points come from ``make supply-points`` on its
       floorplan.
     - The derivative's sign-off: the structure check passes with these 69
       unread inputs listed and no listed name unmatched. The IR check
       feeds 81 VDD and 72 VSS points, the fifth VSS pad column included,
       and reads 0.743% (estimate).
   * - D8-3
     - The outline is frozen in the base's floorplan settings and the
       floorplan check reads them by path. An eight-cell netlist in the
       base's outline places at about 58% of the core, inside the check's
       band, at 3:2, and no die goal exists yet.
     - medium
     - The derivative has its own floorplan settings, with its outline
       derived by the base's rule. The floorplan check reads the settings
       of the block that it checks and fails a layout of another block or
       another core size.
     - The floorplan check passes on the derivative's placement (51.3%) and
       fails on the derivative placed in the base's outline (58.9%). That
       placement is the fault ``base_outline`` of the derivative's sign-off,
       which its whole run caught. The derivative's limits now hold its die
       area as a goal of at most 41,073 um2, and the clean build of
       b753cda met it with 41,072 um2 in both revisions.
   * - D8-4
     - Four bases and three derivatives (4 x 6 + 3 x 8 = 48) put a six-cell
       slice beside an eight-cell one. Their halo strobes leave one cycle
       apart, so at ``HALO_WINDOW`` 0 both miss every strobe and a clone
       across the boundary is sent twice. The halo pins also sit at
       different heights on dies of different height.
     - medium
     - A chip uses one kind of slice only, six derivatives or eight bases.
     - None in the block. The Fornax-LNK integration notes state the rule
       (Eight-cell derivative, One kind of slice per chip).

A second review of the plan, again by reading it against the requirements,
gave five more cases. They were worked through the design as built at six
cells. Each now has a directed step in a bench run. The steps for R2-1,
R2-2, R2-4 and R2-5 were also seen to fail on a copy of the design with the
fault put in (admission at 251, the discard after reset, a cut packet passed
on, and a response cleared by the reset). No such copy was made for R2-3.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R2-1
     - Slices whose ``run`` bits are set 1,000 cycles apart take the first
       event at different times. One then stays an event ahead of the
       other at full rate, and its halo tracks meet tracks of another
       event.
     - high
     - The source offers a first beat only after a cycle in which every
       slice showed ``pix_ready``, and a raised ``pix_ready`` holds until
       a first beat is taken. The port budgets force the source to register
       ``pix_ready``, so admission moved one address earlier, to 250, to
       keep 256 cycles per event. A same-cycle source is still safe: its
       sweep waits one cycle rather than cut the running one.
     - ``restart``: neighbours running 1,000 cycles before our ``run`` and
       the other way round, no strobe missing, 256 cycles per event, and a
       same-cycle source part. ``workload``: 256 cycles per event with the
       registered source (257 with admission at 251). Every run checks that
       ``pix_ready`` holds until a first beat.
   * - R2-2
     - A core reset made the loader discard up to the next ``pix_last``,
       so the first whole event after every reset was lost.
     - medium
     - After a core reset the loader expects a first beat. An early
       ``pix_last`` drops only the event that it ends, and only a missing
       one discards to the next ``pix_last``.
     - ``framing``: the first event after a reset with the source idle is
       taken whole, a reset after each beat costs exactly one framing
       error, and an event that ends on its second beat drops only itself.
   * - R2-3
     - Clearing ``run`` during a sweep could let a dictionary access or a
       clear meet the sweep on the single-port SRAMs, or leave an accepted
       event without tracks.
     - medium
     - Already handled. Clearing ``run`` stops admission only. A taken
       event is finished and sent, and accesses and clear are refused until
       the design is idle. The specification now says so in full.
     - ``registers``: ``run`` cleared at addresses 10 and 170 with a
       dictionary write, read and clear sent while the event drains, all
       refused and counted, and ``run`` cleared after a first beat.
   * - R2-4
     - A ring reset in mid-packet could make the node take a data word as a
       header, and leave the next node misframed.
     - medium
     - Already handled. A packet is five words with ``ring_in_valid`` high
       throughout, a node takes a header only after a low cycle, and a cut
       packet is discarded and never passed on.
     - ``ring_reset``: resets released before the packet's last word, with
       a register-write header among the data words, nothing performed,
       nothing passed on, and the next packet handled normally.
   * - R2-5
     - A core reset just after the acknowledge of a ring read could clear
       the response before the ring side samples it, turning the read into
       a success with wrong data.
     - medium
     - Already handled. The acknowledge and the response are kept through
       a core reset until the request falls.
     - ``core_reset``: an 8 ns reset stepped one core cycle at a time over
       53 offsets around the acknowledge of a read, never cleared data with
       a success status.

The stepping C grade (1.15 GHz, 869 ps) had the same kind of review, of
the plan's stepping C section against the requirements and both blocks'
released layouts. Port budgets, limits, SLVT share, idle power, IR drop,
clock-gate enables, shift mode, resets, crossings, latency and skew held.
Five findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - C-1
     - From 980 to 943 ps both blocks lost exactly half of the 37 ps cut,
       so the worst path at 943 ps is the ``pix_valid`` fan-out into the
       pixel port register, whose input delay is half the period. An
       expected start at 869 ps taken from it, and a margin taken from the
       gap on it, measure the wrong path.
     - medium
     - Both layouts are timed at 869 ps before any round is designed, by
       the sign-off command and by the flow, with port and register paths
       apart, the endpoints under 0 and under the margin, and the cells on
       their paths. The margin comes from the gap on register paths.
     - ``make eco-start`` and a sign-off timing run of each revision A
       layout at 869 ps (runs, stepping C, Starting point): register paths
       are the worst in both blocks, +18.7 ps (base) and -5.4 ps
       (derivative) in the flow, +33.9 and +5.0 ps in sign-off.
   * - C-2
     - The base keeps at least +14.1 ps at 869 ps and +16.8 ps of hold at
       FF, so a margin from the correlation gap leaves its round nothing
       to do, and the frozen check stops on a start equal to the final
       layout, as in both stepping B levels.
     - high
     - The margin is derived from the gap and the cost of rerouting
       (Fornax-LNK plan, Stepping C, Margins), 1 ps, never raised to make a
       round act. Where a layout keeps the margins, its stepping C
       database is its revision A database, and the sign-off command's
       frozen check and the goal that needs it stay open on it; the base's
       layout of release 1.4 did so. The base's layout of release 1.5 keeps
       -7.7 ps at 869 ps in the flow's timing, and its round swaps one cell.
     - Release 1.4: the base's round log at 869 ps (touched 0 of 62,823
       instances) and its stepping C sign-off, open on those two items
       (runs, stepping C). Release 1.5: the round log (-7.7 ps before,
       +3.9 ps after, touched 1 of 62,930) and the stepping C sign-off,
       SIGNOFF PASS with the frozen check passed (runs, release 1.5).
   * - C-3
     - The derivative's select trees finish together, so a round could
       need more than the cap of 2,463 instances. The resizer has no
       instance limit, and a round that ends over the cap writes no
       database, so an unreachable grade leaves no layout, figure or view.
     - high
     - The round works in passes (Vt swaps first, then sizing), counts the
       touched instances after each one with legalization's moves, stops a
       pass before the cap, undoes a pass that legalization takes past it,
       and writes the best database within 3%.
     - The derivative's round log with its count after the pass (5 of
       2,463). The same round with the cap set to 3 instances stopped its
       pass at the fourth swap and wrote a routed database with 3, and a
       sizing pass that legalization took past a cap of 7 was undone whole
       (runs, stepping C, Passes and the cap).
   * - C-4
     - Hold at FF is +14.1 ps (derivative) and +14.4 ps (base) against the
       10 ps kept for a chip top, and a swap that gains d at SS costs about
       0.55 d at FF on every hop that its cell launches. Swaps on shared
       stage drivers could then need hold buffers inside the same 3%.
     - medium
     - Before a swap is kept, the hops that the cell launches with less
       than 10 ps plus 0.55 d of hold at FF are counted and charged one
       buffer each against the cap, and the first sweep takes only swaps
       that launch no such hop.
     - Release 1.4: the derivative's five swaps charged no hop, and hold
       in the stepping C sign-offs was +14.4 ps at FF and +48.8 ps at SS
       (base), +14.1 and +35.0 ps (derivative) (runs, stepping C).
       Release 1.5: the base's one swap and the derivative's 35 charged no
       hop, and hold in the stepping C sign-offs, both modes, is +17.7 ps
       at FF and +43.4 ps at SS (base), +17.0 and +30.7 ps (derivative)
       (runs, release 1.5).
   * - C-5
     - A stepping C chip beside a stepping B chip of the same event stream
       sends its halo strobes about 270 cycles after the event, 234.6 ns
       at 869 ps against 254.6 ns at 943 ps, so they arrive about 23
       cycles apart, both edge tracks count as missing, and clones across
       the boundary are sent twice.
     - low
     - Every slice of a chip and every chip of one event stream runs at
       one grade. The integration notes give the 869 ps port figures.
     - None in the block. The Fornax-LNK integration notes state the rule
       (Stepping C).
   * - H-1
     - The ECO round locked every kept cell for its legalization and then
       set every locked cell to PLACED, so the SRAMs, tap cells and clock
       gates that the flow had fixed left the round PLACED: in the base's
       revision A since release 1.2 (its hold round added one buffer), in
       both base steppings, which copy it, and in the derivative's
       stepping C. A later placement step could move them, and the routed
       floorplan check did not read placement status.
     - high
     - The round locks only cells that the flow left movable and gives
       every kept instance its status back; new and resized cells are
       PLACED, and the round stops if any other status changed. The
       floorplan check holds every placed and routed layout, steppings
       included, to fixed SRAMs, taps and clock gates.
     - ``make check-floorplan-routed`` on all six final layouts, and the
       fault ``sram_placed`` (one SRAM set to PLACED) in both blocks'
       whole sign-offs. The final DEFs against release 1.3's: status words
       only (runs, release 1.4).
   * - H-2
     - The round's hold margin (10 ps at FF in the flow's timing) was not
       derived. The flow reads hold higher than sign-off does, so an
       endpoint mended to the margin could keep less than the 10 ps
       allowance for a chip top in sign-off. The C-4 charge used the same
       10 ps.
     - medium
     - The margin is 10 ps plus the largest flow-to-sign-off gap at FF on
       the released layouts (4.8 ps, over every endpoint under 25 ps of
       both blocks in both modes) plus the largest rerouting cost of a
       hold buffer (0.2 ps), so 15 ps, for every round and for the C-4
       charge (Fornax-LNK plan, Stepping C, Hold margin).
     - Every round run again with 15 ps in the build of release 1.4, and
       hold at SS and FF in both modes in all six sign-offs (runs,
       release 1.4).
