First synthesis and the cell count
==================================

The first synthesis of the full RTL ran at the slow corner with the LVT,
RVT and SLVT libraries at 943 ps, with register names and polarity kept
(``make synth``). With eight cells it gave far more cells than the plan's
50,000 instances, so the block is built with six.

.. list-table::
   :header-rows: 1

   * - ``PHI_CELLS``
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Estimated WNS at 943 ps
   * - 8 (RTL before the review fixes of the top)
     - 70,755
     - 14,671
     - 18,598
     - -67 ps
   * - 6 (commit c9b2459)
     - 55,136
     - 11,476
     - 16,271
     - -34 ps

One matcher synthesized alone is about 7,400 cells (24 lane selects of
about 180 cells, the hit, compare and best registers, and one AND gate per
register for the synchronous reset). The rest of the block is about 11,000
cells. Seven cells would therefore give about 63,000 and six about 55,000, so
six comes nearest to the planned 50,000 instances. The plan's area estimate
of 11,000 um2 of standard cells is not reached either way. At six cells the
standard cells take 8,015 um2 and the SRAMs 8,427 um2 of footprint (the
synthesis total of 16,271 um2 counts each SRAM at its Liberty area of
688 um2).

Decision: ``PHI_CELLS = 6`` is the top's default. The specification, model,
cases and bench follow it. The outline then comes from 16,442 um2 at 47%
utilization and 3:2, a core of 229.07 x 152.82 um, which ``flow/config.mk``
now freezes.

The estimated slack is the synthesis tool's, with ideal clocks and wires
estimated by fan-out, before any repair. Placement replaces it (see the
placement record).
