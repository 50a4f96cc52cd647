First full pass: clock tree, routing, GDS and sign-off
======================================================

The layout flow of commit 0f9cd96 took the netlist of the RTL at commit
19941a5 through the clock tree, global and detailed routing, fill and the
GDS, aiming at 943 ps (``make final``, build ``build/layout``). The whole
sign-off then ran on the routed DEF and GDS in both modes at every corner
(``signoff run signoff/fornax_lnk.toml -D flow=build/layout``). The figures
below are those of that run unless a row names the flow's own report.
``runs/signoff_full.txt`` holds the report's summary lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Setup WNS at 943 ps, SS, routed
     - +59.2 ps, TNS 0
     - flow report after detailed routing
   * - Hold WNS at 943 ps, FF, routed
     - +10.1 ps
     - flow report after detailed routing
   * - Setup slack at 980 ps, ``func``
     - SS +82.0 ps, TT +193.8 ps, FF +247.5 ps
     - sign-off, slack
   * - Hold slack, ``func``
     - SS +9.1 ps, TT +9.7 ps, FF +7.7 ps
     - sign-off, slack
   * - Setup slack, ``shift`` (10 ns)
     - SS +4,842 ps, TT +4,884 ps, FF +4,908 ps
     - sign-off, slack
   * - Hold slack, ``shift``
     - SS +9.1 ps, TT +9.7 ps, FF +7.7 ps
     - sign-off, slack
   * - Core skew (own script, registers and SRAM clock pins)
     - SS 46.6 ps, TT 36.9 ps, FF 35.4 ps
     - ``make check-skew``
   * - SLVT share
     - 2.8% of 65,685 cells
     - ``make check-slvt``
   * - Static IR drop
     - 4.39 mV, 0.63% of 0.7 V
     - sign-off, ir
   * - Overflow at global route, DRC, router violations
     - 0, 0, 0
     - flow report, sign-off drc and routing
   * - Die and core
     - die 231.228 x 154.98 um (35,836 um2), core 229.068 x 152.82 um
     - sign-off figures
   * - Cells
     - 55,403 after synthesis, 65,685 placed, 9,847 um2 of cells, 52.6%
       utilization
     - sign-off figures

Passed: lock, design, bench, coverage (100% of lines, 99.2% of
branches), size, placement, macros, grid, routing, equiv, rtl,
parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, power, ir, drc and lvs.

Failed in that run, and what followed:

* gatesim. Every run on the synthesized netlist failed at 0.49 ns with
  ``trk_valid or a halo strobe high during a core reset``. The bench
  started its reset count only at a falling edge of ``rst_core_n``, which
  is low from time 0, so from a random start it judged the outputs before
  the reset had acted. The specification allows two cycles. The bench now
  counts the resets as asserted from time 0 (commit 0df7713).
  Run again with that bench (``--only gatesim``), 22 of 24 items pass.
  The restart run still fails from the all-ones start alone, on both
  netlists, with ``HALO_W_MISSING`` reading 20 where the bench expects 12.
  Its cause is not yet found, and both items stand in ``signoff/pending``.
* structure. 112 unread inputs: the reserved pixel pins, the pixel pins
  that carry only halo SL3 positions outside every window's SL3 range, and
  the halo track bits that the clone rule does not read. They are now
  allowed with these reasons, and ``--only structure`` passes.
* crossings. The four-phase handshake, its held request and response and
  the two reset pins had no entries. They are now listed by scheme, and
  ``--only crossings`` passes in both modes.
* mutants. 25 of 30 caught, against 26; 20 of 20 in control logic. The
  five survivors are listed in ``signoff/pending``. With ``--seed 2`` the bench
  catches 27 of 30.

The idle power target is the project's own script's: on the routed
netlist with its parasitics (``make idle-power``, typical corner, all
3,072 dictionary words loaded, one event then 10,000 idle cycles) it gives
10.39% of full-load standard-cell power, 38.16 mW of standard cells at
full load against 2.42 mW of cells and 1.55 mW of SRAM leakage in idle.

.. code-block:: text

   idle_power: full load, standard cells 38.156 mW (SRAMs 34.486 mW beside)
   idle_power: idle, standard cells 2.416 mW, SRAMs 1.547 mW (leakage 1.547 mW), total 3.963 mW
   idle_power_pct 10.39
   idle_power: PASS, limit 15%
