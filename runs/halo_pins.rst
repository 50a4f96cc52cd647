Halo pins facing output to input
================================

Both edges used to put their halo inputs lowest, so where two slices
abut, each input group faced the neighbour's input group and every halo
link had to jog by 25 pin positions (about 10.4 um) between the slices.
The east edge now puts its outputs lowest (``flow/pins.tcl``), so that
``halo_e_out`` of one slice faces ``halo_w_in`` of the next at the same
height. Nothing else changed: the RTL is the frozen one of commit 3358f3e,
and the rest of the flow is that of commit 0f9cd96.

The run (``make final views FLOW_DIR=build/layout_r3``, 6.9 minutes at 8
threads) was judged at global route first. It had no overflow where the
run before it had 9 edges, and setup at 943 ps was +75.3 ps against
+19.0 ps. It was then routed and signed off whole with ``--record``
(``runs/signoff_full.txt``), and stepping B was rebuilt on it
(``runs/stepping_b.rst``).

The worst path stays the fan-out of ``pix_valid`` into the pixel port
register's enables, now 42 ps better:

.. code-block:: text

   before:  slack 29.8 ps, pix_valid to u_loader.port_data[43]/D, logic 329.3 ps
   after:   slack 71.5 ps, pix_valid to u_loader.port_data[102]/D, logic 294.2 ps

We do not credit the pin order with that gain. The path does not touch
the halo pins, and a change this small at the pins moves global placement
enough to shift such a path by tens of picoseconds, as the one-module RTL
change before it did in the other direction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Inputs facing inputs
     - Outputs facing inputs
     - From
   * - Overflow at global route
     - 9 edges (M4, M6)
     - 0
     - flow log
   * - Setup WNS at 943 ps, SS, routed
     - +29.8 ps
     - +71.5 ps
     - flow report
   * - Setup slack at 980 ps, ``func`` SS / TT / FF
     - +53.2 / +175.0 / +239.2 ps
     - +95.3 / +207.0 / +258.9 ps
     - sign-off, slack
   * - Hold slack, both modes, SS / TT / FF
     - +30.0 / +15.5 / +6.1 ps
     - +13.6 / +9.4 / +6.9 ps
     - sign-off, slack
   * - Setup slack, ``shift`` SS
     - +4,826 ps
     - +4,838 ps
     - sign-off, slack
   * - Core skew SS / TT / FF
     - 63.2 / 47.5 / 38.7 ps
     - 46.5 / 34.5 / 30.0 ps
     - ``make check-skew``
   * - SLVT share
     - 3.2%
     - 3.1% of 66,048 cells
     - ``make check-slvt``
   * - Static IR drop, worst rail
     - 0.63%
     - 0.63% (VSS, 4.39 mV)
     - sign-off, ir
   * - Power on the workload, TT
     - 24.71 mW
     - 24.77 mW (21.48 mW of SRAM, estimate)
     - sign-off, power
   * - Idle power, share of full load
     - 10.21%
     - 10.41% (estimate)
     - ``make idle-power``
   * - Placed cells, cell area
     - 66,924, 9,911 um2
     - 66,048, 9,872 um2
     - sign-off, placement
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - sign-off

The four-state reset simulation and the scan flush of all 16 chains passed
on the new netlist.
