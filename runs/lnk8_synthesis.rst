Eight-cell derivative: first synthesis and outline
==================================================

The derivative ``fornax_lnk8`` was synthesized at commit ee326b8 with the
base's synthesis script, at 943 ps at the slow corner with the LVT, RVT and
SLVT libraries (``make BLOCK=fornax_lnk8 synth``). The RTL is the frozen RTL
of the base, with ``PHI_CELLS = 8`` set by the new top. The synthesis
report gives:

.. code-block:: text

   cells 71863
   registers 14689
   area 18727.620
   worst slack -127.1562
   total negative slack -14864.9176

The area counts each of the twelve SRAMs at its Liberty area of 688 um2,
8,255.7 um2 in all, so the standard cells take 10,472 um2. The slack
figures are synthesis's own, with ideal clocks and wires estimated by
fan-out, before any repair. Placement replaces them (derivative layout
record). The sign-off's size check counts 71,851 cells in this netlist,
which is the same count without the twelve SRAMs.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Standard cells (um2)
     - Estimated WNS at 943 ps
   * - 6 cells, base (commit c9b2459)
     - 55,136
     - 11,476
     - 8,015
     - -34 ps
   * - 8 cells, RTL before the review fixes
     - 70,755
     - 14,671
     - 10,342
     - -67 ps
   * - 8 cells, frozen RTL (commit ee326b8)
     - 71,863
     - 14,689
     - 10,472
     - -127.2 ps

Outline
-------

The base's outline would not do, because the floorplan freezes the core
size that the base's first synthesis gave. The derivative's netlist in it
starts at 54.0% instead of 47% (derivative layout record). We therefore
derived an outline for it by the base's rule and froze it in its layout
settings. With the SRAMs at their footprint of 8,427 um2,
(10,472 + 8,427) / 0.47 = 40,211 um2, or 245.59 x 163.73 um at 3:2. Rounded
to 4,548 sites and 606 rows that is 245.592 x 163.620 um. The floorplan step
reads the same figures from the netlist and the LEF:

.. code-block:: text

   floorplan: 10472 um2 of cells and 8427 um2 of SRAM
   floorplan: core 245.592 x 163.620 um, 47.0% utilization

.. list-table::
   :header-rows: 1

   * - Figure
     - Base's outline
     - Derivative's outline
   * - Core
     - 229.068 x 152.820 um
     - 245.592 x 163.620 um
   * - Die, with 1.08 um margins
     - 231.228 x 154.980 um, 35,836 um2
     - 247.752 x 165.780 um, 41,072 um2
   * - Utilization of the derivative's netlist at the floorplan
     - 54.0%
     - 47.0%

Not checked at this stage: timing with real clocks and wires, and
equivalence. The sign-off later proved the routed netlist equal to this
netlist and to the RTL (derivative sign-off record).
