Full pass on the frozen RTL
===========================

The loader change of commit 3358f3e (admission from address 250, no discard
after a core reset, and a sweep start that waits for the running sweep)
was taken through the unchanged layout flow of commit 0f9cd96 to GDS and
the hand-off views (``make final views FLOW_DIR=build/layout_r2``, 7.5
minutes at 8 threads). The whole sign-off then ran on it with ``--record``,
which wrote ``runs/signoff.csv``. ``runs/signoff_full.txt`` holds the
report's summary lines.

The verdict was FAIL only on the ``record`` check, whose pending row had
become stale once the run wrote the record file. The row was removed, which
leaves the mutant bar as the only open item. Every other check passed,
including the gate-level runs (24 of 24, from three random starts and from
all ones) that had failed in the first pass.

The loader is a small part of the block, but synthesis and placement moved
enough to cost timing. The worst path is the same as in the first pass, the
fan-out of ``pix_valid`` into the enables of the 171 pixel port registers,
which starts at 50% of the period:

.. code-block:: text

   first pass:  slack 59.2 ps, pix_valid to u_loader.port_data[82]/D, logic 297.0 ps
   this pass:   slack 29.8 ps, pix_valid to u_loader.port_data[43]/D, logic 329.3 ps

Global routing ended with 9 overflowing edges (6 on M4, 3 on M6), where the
first pass had none. Detailed routing cleared them, and routing and DRC
found nothing. We did not chase them, since no stage downstream shows them.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This pass
     - From
   * - Setup WNS at 943 ps, SS, routed
     - +59.2 ps
     - +29.8 ps, TNS 0
     - flow report
   * - Setup slack at 980 ps, ``func`` SS / TT / FF
     - +82.0 / +193.8 / +247.5 ps
     - +53.2 / +175.0 / +239.2 ps
     - sign-off, slack
   * - Hold slack, ``func`` SS / TT / FF
     - +9.1 / +9.7 / +7.7 ps
     - +30.0 / +15.5 / +6.1 ps
     - sign-off, slack
   * - Setup slack, ``shift`` SS / TT / FF
     - +4,842 / +4,884 / +4,908 ps
     - +4,826 / +4,872 / +4,898 ps
     - sign-off, slack
   * - Hold slack, ``shift`` SS / TT / FF
     - +9.1 / +9.7 / +7.7 ps
     - +30.0 / +15.5 / +6.1 ps
     - sign-off, slack
   * - Core skew SS / TT / FF
     - 46.6 / 36.9 / 35.4 ps
     - 63.2 / 47.5 / 38.7 ps
     - ``make check-skew``
   * - SLVT share
     - 2.8%
     - 3.2% of 66,924 cells
     - ``make check-slvt``
   * - Static IR drop, worst rail
     - 0.63%
     - 0.63% (VSS, 4.39 mV), VDD 0.43%
     - sign-off, ir
   * - Power on the workload, TT
     - 
     - 24.71 mW, 21.48 mW of it the SRAMs (estimate)
     - sign-off, power
   * - Cells after synthesis, cell area
     - 55,403, 9,847 um2
     - 55,595, 9,911 um2
     - sign-off figures
   * - Overflow at global route, DRC
     - 0, 0
     - 9, 0
     - flow log, sign-off drc

The worst hold path in both modes is ``scan_in[7]`` into a scan input of a
track register. The skew rose because the latest sink is now an SRAM clock
pin of the east bank (352.8 ps at SS). The four-state reset simulation and
the scan flush of all 16 chains (718 and 717 flops) passed on this
netlist.
