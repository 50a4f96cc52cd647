Hold allowance for a chip top
=============================

The sign-off of commit e16d7a6 read +6.9 ps of hold at FF in both modes
and +13.6 ps at SS, after the 8 ps of hold uncertainty. A block that is
timed flat inside a chip top has read hold 4 to 6 ps worse than alone, so
that left a top 1 to 3 ps. We want at least +10 ps at FF and SS in both
modes, without losing setup at 980 ps or 943 ps.

Cause
-----

Every endpoint under +12 ps at FF was clocked by ``clk_core`` or
``clk_ring`` and fell into one of two kinds:

* Input ports timed against the routed clock. ``scan_in[5]`` reaches the
  scan input of ``u_resolver.trk_data[44]`` through its port buffer alone,
  and ``ring_in_data[1]``, ``[4]`` and ``[6]`` reach the first line
  register of the ring node. Their budgets count from the mean clock
  arrival, which the constraints find anew on each layout. The repair at
  global route still judged them against the register that was nearest
  the mean after the tree, and saw ``scan_in[5]`` above its 15 ps margin,
  while the same stage, timed again with the constraints read anew on its
  global routes, gave +5.6 ps.
* Short scan hops between neighbouring flops, such as
  ``u_resolver.trk_data[49]`` to ``u_matcher[3].u_cell.u_east.hit_address[6]``.
  The repair at global route left them at 15 ps, and detailed routing took
  3 to 4 ps from them.

Both lose their slack after the repair at global route, so the fix sits
there. The hold margin of that repair is now 22 ps (``flow/route.mk``),
while the repair after the tree keeps 15 ps. A first trial that raised the
margin to 25 ps at both repairs put 8,810 hold buffers in after the tree,
against 3,544, and lost 17 ps of setup at 943 ps on the ``pix_valid``
paths into the loader, which share their last gates with the hold buffers
of the ``pix_data`` inputs. It was not kept.

Result
------

The trial build with the committed settings (``build/flow_h2``), judged by
``signoff run --only slack,electrical,clocks``, against the sign-off of
commit e16d7a6:

.. list-table::
   :header-rows: 1

   * - Endpoint at FF, ``func``
     - Before (ps)
     - After (ps)
   * - ``u_resolver.trk_data[44]`` SI, from ``scan_in[5]``
     - +6.9
     - +17.7
   * - ``u_ring_node.line_1_data[4]`` D, from ``ring_in_data[4]``
     - +9.3
     - +20.7
   * - ``u_ring_node.line_1_data[6]`` D, from ``ring_in_data[6]``
     - +10.5
     - +22.0
   * - ``u_matcher[3].u_cell.u_east.hit_address[6]`` SI
     - +11.5
     - +18.4
   * - ``u_loader.buffer_b[54]`` SI, the worst after
     - +16.4
     - +14.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold WNS at FF, both modes
     - +6.9 ps
     - +14.4 ps
   * - Hold WNS at TT, both modes
     - +9.4 ps
     - +22.2 ps
   * - Hold WNS at SS, both modes
     - +13.6 ps
     - +33.9 ps
   * - Setup WNS at SS, ``func``, 980 ps
     - +95.3 ps
     - +95.7 ps
   * - Setup WNS at 943 ps, flow's final report
     - +71.5 ps
     - +72.5 ps
   * - Hold buffers in the final layout
     - 5,042
     - 6,816
   * - Logic instances (SRAMs included)
     - 66,060
     - 67,837
   * - Design area, flow's final report
     - 18,435 um2
     - 18,568 um2

The block therefore gives a chip top 14.4 ps of hold at the fast corner
beyond the 8 ps uncertainty, which covers the 4 to 6 ps that flat timing
inside a top has read worse. The whole sign-off of the rebuild from a
clean clone of commit f9b2046 (``runs/closure.rst``) read the same hold
and setup figures.
