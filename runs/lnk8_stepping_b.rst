Derivative stepping B: ECO round at 943 ps
==========================================

Stepping B of the derivative, ``fornax_lnk8_b``, is the base's timing round
(``eco/stepping_b.tcl``, ``make BLOCK=fornax_lnk8 eco``) run on the routed
derivative in a build folder of its own, ``build/flow8_b``. The round acts
only where setup at SS is under 40 ps or hold at FF under 10 ps at 943 ps,
in the flow's timing of the final database with both corners loaded. The
sign-off judges the result under ``signoff/fornax_lnk8_b.limits.toml``, the
derivative's limits with ``clk_core`` at 0.943 ns in ``func``.

First two rounds
----------------

The derivative keeps +48.7 ps of setup at 943 ps, but the flow's timing
reads +9.9 ps of hold at FF, so the round set out to repair hold. Its only
endpoint under the margin was the scan input of ``u_resolver.trk_data[56]``,
fed from ``scan_in[5]``:

.. code-block:: text

   eco: round 1 at 943 ps, before, setup WNS 48.7 ps TNS 0.0 ps at slow, hold WNS 9.9 ps TNS 0.0 ps at fast
   eco: round 1 touched 2485 of 90962 instances (2.73%, at most 2728): 659 added, 0 removed, 1826 resized, 0 moved, 4670 nets rerouted

The resizer's hold repair found that one endpoint short, by 0.1 ps, and
swapped 1,826
of the flow's hold buffers for the platform's ``HB1xp67`` and ``HB2xp67``
delay cells and added 659 more. Those cells are on the flow's list of barred
cells, which the round did not read. With the list read, a second try still
added 961 buffers and resized 457 cells (1.56% of the instances) to lift
the same endpoint. Neither was kept. Both lifted hold at FF to about
+19.8 ps, far past the margin, and touched a share of the block that a
stepping must not spend on one pin.

Kept round
----------

The round now reads the flow's barred cells and mends hold one endpoint at
a time: it puts a ``BUFx2_ASAP7_75t_R`` at the short pin, times the pin
again and repeats, with at most four buffers before it stops with an error.
Setup repair is unchanged. On the base the round still touches nothing,
because the base keeps +72.5 ps of setup and +14.6 ps of hold in the same
timing.

.. code-block:: text

   eco: hold at u_slice.u_resolver.trk_data[56]$_SDFFE_PP0P_/SI is 9.9 ps
   eco: hold at u_slice.u_resolver.trk_data[56]$_SDFFE_PP0P_/SI is 25.0 ps with 1 buffers
   eco: round 1 at 943 ps, after the repairs and before routing, setup WNS 48.7 ps TNS 0.0 ps at slow, hold WNS 14.2 ps TNS 0.0 ps at fast
   eco: added eco_hold_buffer_022470 (BUFx2_ASAP7_75t_R)
   eco: round 1 touched 1 of 90962 instances (0.00%, at most 2728): 1 added, 0 removed, 0 resized, 0 moved, 2 nets rerouted

The router rewired the two nets with no violation, and the stock final
stage wrote the GDS. The whole sign-off of ``fornax_lnk8_b`` on the working
build of commit b753cda passed every check but ``record``, which failed
only because ``runs/signoff.csv`` had no row for it yet. Its frozen check
ran, since the database differs from the derivative's, and found 1 cell
added and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative at 943 ps
     - Stepping B
     - From
   * - Setup WNS, SS
     - +48.7 ps
     - +48.7 ps
     - flow report of the final stage
   * - Hold WNS at FF / SS
     - +9.9 / +14.2 ps
     - +14.2 / +34.1 ps
     - flow report of the final stage
   * - Setup slack, ``func`` SS / TT / FF
     -
     - +55.4 / +165.6 / +222.3 ps
     - sign-off at 943 ps
   * - Hold slack SS / TT / FF, ``func`` and ``shift``
     - +14.2 / +12.9 / +11.2 ps (at 980 ps)
     - +35.2 / +25.2 / +13.7 ps
     - sign-off
   * - Setup slack, ``shift`` SS / TT / FF
     -
     - +4,838 / +4,880 / +4,903 ps
     - sign-off
   * - Instances touched
     -
     - 1 of 90,951 (0.0011%, limit 3%)
     - sign-off, frozen and goals
   * - Frozen items changed (logic, ports, pins, pin order, outline, clock tree)
     -
     - none
     - sign-off, frozen
   * - Mean clock arrival, ``clk_core`` SS / TT / FF
     - 317.8 / 226.2 / 174.8 ps
     - 317.8 / 226.2 / 174.8 ps
     - sign-off, clocks
   * - Power on the workload, TT
     -
     - 25.43 mW at 943 ps
     - sign-off, power
   * - Static IR drop, worst rail
     - 0.743%
     - 0.743% (VDD, 5.20 mV)
     - sign-off, ir
   * - Core skew SS / TT / FF, SLVT share
     - 37.8 / 32.5 / 31.4 ps, 3.2%
     - 37.8 / 32.5 / 31.4 ps, 3.2%
     - ``make BLOCK=fornax_lnk8 eco-checks``

The worst hold endpoint at FF is now the scan input of
``u_matcher[8].u_cell.u_west.u_compare.winner[20]``, a hop from the east
bank's ``group_masks[136]`` across two clock gates, at +13.7 ps. The
derivative's hold thus keeps the 10 ps allowance for a chip top with
3.7 ps to spare, where revision A keeps 1.2 ps. The cause of the thin hold
margins on these hops is worked out in the hold-buffer record
(``runs/hold_buffers.rst``).

What was not run here: the derivative's stepping B has no fault entries of
its own, as the base's stepping B has none, so its release run has no
faults to plant. ``make signoff`` on a clean clone repeats the round and
the sign-off with ``--record`` (``runs/release_1_1.rst``).
