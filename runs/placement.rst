Trial netlist through placement
===============================

The netlist of commit c9b2459 (six cells) went through floorplan, global
placement, scan stitching, repair and detailed placement with the flow of
commit b3315b6 (``make place``), aiming at 943 ps. Timing is at the slow
corner with the scan flops and clock gates in, 5% derates (10% on the SRAM),
30 ps of setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS at 943 ps
     - +65.4 ps
   * - TNS
     - 0
   * - Cell area after repair
     - 17,748 um2 with the SRAMs (51% of the core), 9,321 um2 of cells
   * - Scan chains
     - 16 chains of 716 or 717 flops, 11,468 scan flops
   * - SLVT share
     - 2.0% of cells

Worst paths, from ``flow/report_timing.tcl``:

.. code-block:: text

   timing: slack 65.4 ps, u_stage_east[3].u_stage.out_tag to u_matcher[1].u_cell.u_east.hit_hits[26], logic 799.6 ps
   timing: slack 77.5 ps, u_matcher[2].u_cell.u_west.hit_hits[30] to u_matcher[2].u_cell.u_west.u_compare.stage_best[39], logic 787.2 ps
   timing: slack 81.1 ps, u_reset_core.stage_2 to pix_ready, logic 360.4 ps

The placed target of the trial netlist (WNS of -47 ps or better at 943 ps)
is met at the first placement, so no RTL change was needed for it. The
path figures include clock-to-output and wires, so the select stage carries
about 740 ps and the first compare stage about 730 ps of logic and wire,
above the 650 ps that the plan allows a stage (DR-02). Most of the select
stage's delay was the fan-out of one tag register into about 340 window
selects. Commit ce71432 gives each matcher its own copy of that register.

After the tag copy, the same flow from a clean checkout of commit 9213737
(``.ci/run``, 9 min 52 s) placed the design with WNS +79.6 ps and TNS 0 at
943 ps. The select paths left the top of the list, and the worst paths are
now the carry of a 32-bit event counter and the pixel port's control:

.. code-block:: text

   timing: slack 79.6 ps, u_registers.g_counter[2].u_counter.count[1] to u_registers.g_counter[2].u_counter.count[30], logic 793.0 ps
   timing: slack 80.2 ps, pix_valid to u_loader.position[0], logic 296.9 ps
   timing: slack 85.9 ps, pix_valid to u_loader.buffer_held[0], logic 304.7 ps

.. list-table::
   :header-rows: 1

   * - Worst placed path
     - Before (c9b2459)
     - After (ce71432)
   * - WNS at 943 ps
     - +65.4 ps
     - +79.6 ps
   * - Tag to hit register
     - +65.4 ps, 800 ps of data path
     - not among the five worst

The compare stage is left as it is until the routed timing shows whether
it binds.

Not checked at this stage: the clock tree, hold, routing and parasitics.
The early sign-off run on this DEF passed lock, placement (taps), sdc,
constrained and exceptions in both modes.
