Eight-cell derivative: floorplan to routed layout
=================================================

The netlist of the derivative's first synthesis (commit ee326b8) went
through floorplan, placement, clock tree, global and detailed routing, fill
and the GDS with the base's flow (``make BLOCK=fornax_lnk8 final``, build
``build/flow8``). Only the core size differs from the base's settings.
Every stage aims at 943 ps as in the base, and the flow reports each stage
at 943 ps and at 980 ps. The pass went through on the first attempt, and
no setting was changed.

Floorplan and placement
-----------------------

The pin script found ten columns between the banks' keep-outs:

.. code-block:: text

   floorplan: core 245.592 x 163.620 um, 47.0% utilization
   pins: 10 cell columns of 15.32 um from 47.29 to 200.45
   scan: 14681 flops swapped, 4 synchronizer stages kept, 28 other sequential cells
   Design area 20628 um^2 51% utilization.
   check_floorplan: core 245.59 x 163.62 um, 51.3% utilized, 12 SRAMs, 14681 scan flops on 16 chains of 917/918
   check_floorplan: PASS

As in the base, the logic gathers between the banks, and the space below
the banks stays mostly empty.

.. image:: placed8.png
   :alt: Placed derivative, with the SRAM banks in the north corners

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at 943 ps
     - Setup WNS at 980 ps
     - Hold WNS at FF
     - Hold WNS at SS
   * - placement (ideal clocks)
     - +46.8 ps
     - +83.8 ps
     - not repaired yet
     - not repaired yet
   * - clock tree, after repair
     - +39.5 ps
     - +58.9 ps
     - +15.0 ps
     - +18.9 ps
   * - global route, after repair
     - +54.9 ps
     - +69.8 ps
     - +17.1 ps
     - +29.2 ps
   * - routed, extracted
     - +48.7 ps
     - +67.2 ps
     - +9.9 ps
     - +14.2 ps

TNS is 0 at every stage. The worst paths at 943 ps:

.. code-block:: text

   timing: slack 46.8 ps, u_slice.u_resolver.east_captured$_SDFFE_PP0P_/QN to u_slice.u_resolver.trk_data[184]$_SDFFE_PP0P_/D, logic 756.2 ps
   timing: slack 39.5 ps, u_slice.u_matcher[6].u_cell.u_east.hit_hits[26]$_SDFF_PP0_/QN to u_slice.u_matcher[6].u_cell.u_east.u_compare.stage_best[24]$_SDFF_PP0_/D, logic 717.1 ps
   timing: slack 54.9 ps, pix_valid to u_slice.u_loader.position[0]$_SDFFE_PP0P_/D, logic 296.7 ps
   timing: slack 48.7 ps, pix_valid to u_slice.u_loader.port_data[29]$_SDFFE_PP0P_/D, logic 312.0 ps

The first is the resolver's path from the east halo capture to the last
cell's track, at placement. After the tree the first lane compare of
matcher 6 leads with 717 ps of logic and wire, above the plan's 650 ps per
stage but with 39.5 ps to spare. From global route on, the fan-out of
``pix_valid`` into the pixel port register binds, as it does in the base.

The repair after the tree put in 5,135 hold buffers and the repair at
global route another 5,129, against 6,816 in all for the base with the same
margins. We have not looked into why the derivative needs half as many
again for 28% more registers. Detailed routing then took 7.2 ps of hold at
FF (+17.1 to +9.9 ps), against 4.0 ps in the base's hold allowance trial
build (+18.6 to +14.6 ps), so the flow's final figure falls just under the
10 ps allowance for a chip top. The sign-off reads +11.2 ps on the same
layout.

Global route converged without overflow after four extra passes, at 24.6%
usage and 35.5% on M4, the fullest layer. After the timing repair the
incremental route left one gcell edge one track over its adjusted capacity,
with free tracks. Detailed routing finished clean:

.. code-block:: text

   Total          5065617       1245040           24.58%             0 /  0 /  0
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. image:: routed8.png
   :alt: Routed derivative

Against the base's closure run, the routed derivative has 23.8 ps less
setup slack at 943 ps (+48.7 against +72.5 ps) and 4.7 ps less hold at FF
in the flow's report (+9.9 against +14.6 ps). The sign-off's figures at
980 ps are in the derivative sign-off record.

The derivative in the base's outline
------------------------------------

The design review (D8-3) asked whether anything would catch the derivative
built in the base's outline. We placed the derivative's netlist with the
base's core size (``FLOORPLAN_CORE_SIZE="229.068 152.820"``). It floorplans at
54.0%, places at 58.9% with ten columns of 13.66 um, and meets 943 ps at
placement with +52.6 ps, so neither the flow nor timing objects.

We ran the floorplan check on that placement as it stood before commit
b90b5ab, when it read the base's settings by path, and after that commit,
when it reads the settings of the block that it checks:

.. list-table::
   :header-rows: 1

   * - Floorplan check
     - Result on the derivative in the base's outline
   * - Before b90b5ab (base's settings by path)
     - 58.9%, inside the band of 47% to 70%. Fails only on "trk_data of
       cell 0 lies under column 0, not 1".
   * - After, with the derivative's settings
     - Fails on "core is 229.068 x 152.820 um, not the 245.592 x 163.620 um
       that the settings freeze" and on the track column.
   * - After, with the base's settings
     - Fails on "the layout is of fornax_lnk8, the settings of fornax_lnk"
       and on the track column.
   * - After, on the derivative's placement
     - Passes at 51.3%.

The track column line is not a real finding. The check takes a column as a
tenth of the span of the pixel pins' centres, and the first track pin of
cell 0 in the base's outline falls 0.014 um short of that boundary. On the
layouts of the base and the derivative the same pin clears it by about
0.06 um. The old check would therefore have failed, but by chance. The
outline and block name lines are the ones that catch the fault, and that
placement is now the fault ``base_outline`` of the derivative's sign-off
configuration.

Not checked on this build: the equivalence check of the placed netlist
(``make BLOCK=fornax_lnk8 equiv``). The sign-off's equivalence checks of
the routed netlist cover it (derivative sign-off record). The placement in
the base's outline was not taken further than placement.
