Stepping B: ECO rounds at 943 ps
================================

Stepping B takes the routed base to 943 ps by a script on its database, ``eco/stepping_b.tcl`` (``make
eco``). The round reads the base's final database with its extracted
parasitics at both corners, times it at 943 ps, and repairs only where the
setup slack at SS is under 40 ps or the hold slack at FF under 3 ps. Clock
nets are set dont_touch, every unchanged cell is locked during legalization,
only the nets of changed cells are rerouted, and the fill is put back with
the masters the base used. A changed database then goes through the stock
final report and GDS merge.

First round
-----------

On the base of the full pass on the frozen RTL (``runs/frozen_pass.rst``),
at 943 ps there was no failing endpoint, and a single endpoint under the
40 ps margin, at the end of the ``pix_valid`` fan-out into the pixel port
register's enables:

.. code-block:: text

   eco: round 1 at 943 ps, before, setup WNS 29.8 ps TNS 0.0 ps at slow, hold WNS 7.5 ps TNS 0.0 ps at fast
   eco: resized _084552_ from AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_L
   eco: round 1 touched 1 of 66936 instances (0.00%, at most 2008): 0 added, 0 removed, 1 resized, 0 moved, 6 nets rerouted

The router finished with no violation. The whole sign-off of the new
database in its own configuration ``fornax_lnk_b`` (943 ps in ``func``, the
base's limits, the frozen table against the base's final DEF) passed every
check except the mutant bar, which is the same RTL and bench as the base's.
``runs/signoff_full_b.txt`` holds its summary lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 943 ps
     - Stepping B
     - From
   * - Setup WNS, SS
     - +29.8 ps
     - +44.2 ps
     - flow report after the round
   * - Setup slack, ``func`` SS / TT / FF
     - 
     - +50.0 / +167.5 / +228.3 ps
     - sign-off at 943 ps
   * - Hold slack, ``func`` SS / TT / FF
     - 
     - +29.3 / +15.5 / +6.1 ps
     - sign-off
   * - Setup and hold slack, ``shift`` SS / FF
     - 
     - +4,826 / +6.1 ps
     - sign-off
   * - Instances touched
     - 
     - 1 of 66,924 (0.0015%, limit 3%)
     - sign-off, frozen and goals
   * - Frozen items changed (logic, ports, pins, pin order, outline, clock tree)
     - 
     - none
     - sign-off, frozen
   * - Static IR drop, worst rail
     - 0.63%
     - 0.63% (VSS, 4.39 mV)
     - sign-off, ir
   * - Power on the workload at 943 ps, TT
     - 24.71 mW at 980 ps
     - 24.80 mW
     - sign-off, power
   * - Core skew SS / TT / FF, SLVT share
     - 63.2 / 47.5 / 38.7 ps, 3.2%
     - 63.2 / 47.5 / 38.7 ps, 3.2%
     - ``make eco-checks``

Round on the final base
-----------------------

After the halo pins were turned to face output to input (``runs/halo_pins.rst``)
the base was rebuilt, and the same round ran on it. This base has +71.5 ps
at 943 ps, over the 40 ps margin everywhere, so the round changed nothing
and stepping B is the base's database:

.. code-block:: text

   eco: round 1 at 943 ps, before, setup WNS 71.5 ps TNS 0.0 ps at slow, hold WNS 8.2 ps TNS 0.0 ps at fast
   eco: round 1 touched 0 of 66060 instances (0.00%, at most 1981), margins 40 ps setup and 3 ps hold already met
   eco: final DEF equals the base's

The whole sign-off of ``fornax_lnk_b`` on it passed every check but three
(``runs/signoff_full_b.txt``). The mutant bar is the base's. The frozen
check stopped with "frozen.start is the final layout itself", because
there is nothing to compare, and the ``eco_instances_pct`` goal needs that
check's figures. Both stand in signoff/pending as faults of the command,
with the round's own count (0 touched) in their place. The DEF comparison
in ``make eco`` compares the copied DEF with its source, so it only shows
that the copy is whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping B on the final base
     - From
   * - Setup slack, ``func`` SS / TT / FF
     - +76.8 / +188.6 / +240.4 ps
     - sign-off at 943 ps
   * - Hold slack, both modes, SS / TT / FF
     - +13.6 / +9.4 / +6.9 ps
     - sign-off
   * - Setup slack, ``shift`` SS
     - +4,838 ps
     - sign-off
   * - Instances touched
     - 0
     - round log, DEF comparison
   * - Static IR drop, worst rail
     - 0.63% (VSS, 4.40 mV)
     - sign-off, ir
   * - Power on the workload at 943 ps, TT
     - 24.86 mW
     - sign-off, power
   * - Core skew SS / TT / FF, SLVT share
     - 46.5 / 34.5 / 30.0 ps, 3.1%
     - the base's, same layout

On that first base the round also ran once with a 20 ps margin, and
changed nothing, because no endpoint lay under it. We kept 40 ps, so that stepping B is about as far from failing at 943 ps
as the base is at 980 ps (+53.2 ps in sign-off). The four-state reset
simulation and the scan flush were not run again on the first round's
netlist, since it changed one cell's threshold voltage and no connection.

Own limits, on the base of the closure run
------------------------------------------

Stepping B is now judged under its own limits file, the base's with
``clk_core`` at 0.943 ns in ``func`` and nothing else changed. Its database
is the base's, because the base of the closure run (``runs/closure.rst``)
already keeps +77.2 ps of setup at 943 ps in sign-off, and +72.5 ps in the
round's own timing, over the 40 ps margin:

.. code-block:: text

   eco: round 1 at 943 ps, before, setup WNS 72.5 ps TNS 0.0 ps at slow, hold WNS 14.6 ps TNS 0.0 ps at fast
   eco: round 1 touched 0 of 67837 instances (0.00%, at most 2035), margins 40 ps setup and 10 ps hold already met
   SIGNOFF OPEN fornax_lnk_b (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

Every check of its run passed but the frozen check and the
``eco_instances_pct`` goal, which stay open as faults of the command:
lock, placement, size, design, structure, grid, macros, bench, crossings,
coverage, equiv, parasitics, electrical, slack, corners, rtl, lvs,
gatesim, routing, drc, power, mutants, constrained, exceptions, clocks,
sdc, ir and record (``runs/signoff_full_b.txt``). Setup slack at 943 ps
is +77.2 / +186.5 / +242.5 ps at SS / TT / FF in ``func``, and hold slack
+33.9 / +22.2 / +14.4 ps in both modes, the base's. The round's hold
margin is now 10 ps, the base's allowance for a chip top.
