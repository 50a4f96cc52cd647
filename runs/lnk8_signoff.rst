Eight-cell derivative: sign-off
===============================

The derivative is signed off as ``fornax_lnk8`` (signoff 1.6d), with the
base's targets in a limits file of its own. The run that signs it off is
``make signoff`` on a clean clone of commit 36f3d01 with an empty build
folder and an empty home directory. It rebuilt both blocks side by side,
ran the project's own checks, and then the sign-off of the base, stepping
B and the derivative, one after the other, each with ``--record``. It took
73 minutes 16 seconds on this machine's 15 cores and ended:

.. code-block:: text

   SIGNOFF PASS fornax_lnk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN fornax_lnk_b (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fornax_lnk8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The derivative's run passed every check, the gate-level simulation (24 of
24), the power check and its three faults included:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 87 s
   SIGNOFF PASS fornax_lnk8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The faults are the base's reset and SLVT faults on the derivative's build
and ``base_outline``, its netlist placed in the base's outline, which the
floorplan check must fail. The record check is not applicable in a run
that writes the record, and the run added the derivative's rows to
``runs/signoff.csv``. The base's rows came out unchanged, so the base's
figures of release 1.0 were rebuilt exactly. The summary lines of the
derivative's run are kept in ``runs/signoff_full8.txt``.

Before that, we ran the command four times on the build of commit ee326b8
in the working folder, as the layout took shape:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - early, on the placed DEF
     - lock, placement, exceptions, constrained, sdc
     - 5 passed, in 3 minutes 6 seconds
   * - layout
     - every check of the layout and netlists, without lock, design, the
       bench, coverage, mutants, gate-level simulation, power, goals, faults
       and record
     - 20 passed, antenna and levels not applicable, in 21 minutes
       44 seconds
   * - bench, commit 4c3d338
     - lock, design, bench, coverage, mutants
     - 5 passed, mutants 28 of 30 and 17 of 20
   * - whole run, bench of commit 4c3d338, without ``--record``
     - every check, and the three faults that each whole run plants
     - 29 passed, record failed because ``runs/signoff.csv`` held no row
       of the derivative, in 25 minutes 20 seconds

The layout of the clean clone equals that of the working build, so the
figures below are the same in both.

Figures
-------

The figures of the routed derivative, the same in the layout run and the
whole run, with the base's closure run beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, 980 ps
     - Base, 980 ps
   * - Setup slack, ``func`` SS / TT / FF
     - +73.9 / +184.1 / +240.8 ps
     - +95.7 / +205.0 / +261.0 ps
   * - Setup slack, ``shift`` SS / TT / FF
     - +4,838.3 / +4,879.5 / +4,902.8 ps
     - +4,837.9 / +4,880.7 / +4,906.2 ps
   * - Hold slack, ``func`` and ``shift``, SS / TT / FF
     - +14.2 / +12.9 / +11.2 ps
     - +33.9 / +22.2 / +14.4 ps
   * - Die area
     - 41,072 um2 (247.752 x 165.780 um)
     - 35,836 um2
   * - Placed cells, cell area, utilization
     - 90,950, 13,125 um2, 54.0%
     - 67,825, 10,006 um2, 52.7%
   * - Static IR drop, worst rail (estimate)
     - 0.743% (5.20 mV, VDD)
     - 0.63% (4.40 mV, VSS)
   * - Wire length
     - 727,071 um
     - 544,500 um
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The setup path is the fan-out of ``pix_valid`` into the pixel port
register, and the hold path runs from ``scan_in[5]`` to the scan input of
``u_resolver.trk_data[56]``:

.. code-block:: text

   pass setup/func/SS: 0.073934 ns (at least 0), pix_valid to u_slice.u_loader.port_data[130]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.011215 ns (at least 0), scan_in[5] to u_slice.u_resolver.trk_data[56]$_SDFFE_PP0P_/SI
   pass drop/VDD: 0.743 % (at most 3), 5.2 mV at u_slice.u_bank_east.u_sram_0.u_ram (238.312, 143.856)
   pass unread_input: 0 unlisted unread inputs
   note: unread inputs that are listed: 69
   note: static, with ideal supplies: VDD at the 81 points of power.sources; VSS at the 72 points of power.sources

The hold slack at FF keeps the 10 ps allowance for a chip top with 1.2 ps to
spare, against 4.4 ps in the base. The flow's timing of the same
layout read 9.9 ps, so that margin is thin. For setup, the flow's timing of
the final database reads +67.2 ps at 980 ps, 6.7 ps below the sign-off, and
+48.7 ps at 943 ps. The sign-off reads a clock skew of 26.3 ps, a clock
slew of 31.2 ps and a port skew of 17.1 ps. The structure check found the
69 unread inputs that the derivative's configuration lists and no others
(42 reserved pixel pins, 7 pixel pins that carry only SL3 pixels of the
halo cells, and 20 halo track bits), and the IR analysis fed the
derivative's 153 supply points.

Bench
-----

The bench of the clean run simulated ``fornax_lnk8`` with the eight-cell
cases:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   note: survivor 11 (all): rtl/wide_counter.v:14: u_slice.u_registers.g_counter[3].u_counter.count[31] stuck at 0
   note: survivor 91 (control): rtl/resolver.v:233: u_slice.u_resolver.latency_running_b stuck at 1
   note: survivor 98 (control): rtl/resolver.v:222: '~(finish & ~event_tag)' stuck at 1

All twelve runs passed, with 273 cycles of latency at ``HALO_WINDOW`` 1 and
256 cycles per event, and the halo run gave 272, 273, 274 and 275 cycles
at windows 0 to 3. Coverage reached 100% of lines and 99.22% of branches,
the two misses being the ``else`` arms at ``rtl/loader.v`` lines 236 and
243, as in the base. The mutant check caught 29 of 30 (one more proved
equivalent) and 18 of 20 in control logic, against bars of 26 and 14.

The first bench of the derivative (commit 4c3d338) caught 28 of 30 and 17
of 20, and two of its survivors showed gaps in the tests:

* Mutant 0, ``sl1_select[2]`` of one lane of cell 4 stuck at 0. The select
  sweep planted that lane and offset, but a stronger mask formed from the
  pixels planted for other cells, and the clone rule then dropped the
  track. The sweep now loads its dictionary in six groups of eight steps and
  runs each group alone, so every target is the only match in its cell and
  reaches ``trk_data``, and the run checks every target. With one group (the
  old layout) the new check fails with 2,351 errors.
* Mutant 109, ``fold_last`` of cell 3's east group inverted. It shows only
  when one bank's best mask sits at address 254 and the other bank holds an
  equal bin at a lower address. The tie case gained two such groups, one for
  each bank.

Both tests are shared with the base (commit f212713). With them the first
run's mutant 0 fails ``selects`` and mutant 109 fails ``tracks``, and both
pass without their mutant. The base still catches 27 of 30 and 20 of 20.
The three survivors left cannot be caught by a short test:

* 91 and 98 let a latency counter run on after its event's tracks have
  left. The counters feed only ``LATENCY_LAST`` and ``LATENCY_MAX``, which
  take the count when the tracks leave, and each counter is loaded again
  when the next event of its buffer takes its last beat, at least 512
  cycles later. A counter that runs on is never read before it is loaded,
  so no output changes. The prover did not finish within its time limit.
* 11 holds bit 31 of the ``HALO_W_MISSING`` counter at 0. The counters are
  read-only and cleared only by a core reset, and this one moves at most
  once per event, so the bit needs 2^31 events.

Own checks
----------

Our scripts ran on the routed derivative (``make BLOCK=fornax_lnk8
check-skew check-slvt reset-sim scan-sim idle-power``), in the working
build and again in the clean run, with the same lines:

.. code-block:: text

   clock_skew: SS, 14492 registers and 12 SRAMs, latency 308.6 to 346.4 ps, skew 37.8 ps (limit 80 ps)
   clock_skew: TT, 14492 registers and 12 SRAMs, latency 215.5 to 248.0 ps, skew 32.5 ps (limit 80 ps)
   clock_skew: FF, 14492 registers and 12 SRAMs, latency 163.1 to 194.6 ps, skew 31.4 ps (limit 80 ps)
   slvt_share: 90950 cells, LVT 3614, RVT 84400, SLVT 2936, SLVT share 3.2% (limit 25%)
   RESET PASS (RTL and synthesized netlist)
   SCAN PASS: 16 chains flushed, 1046 shift cycles
   idle_power: full load, standard cells 50.140 mW (SRAMs 34.486 mW beside)
   idle_power: idle, standard cells 2.704 mW, SRAMs 1.547 mW (leakage 1.547 mW), total 4.251 mW
   idle_power_pct 8.48
   idle_power: PASS, limit 15%

No bit of ``trk_data`` or of the other data outputs was unknown after
reset. The scan flush found nine chains of 918 flops and seven of 917. The
stitch report counts 920 cells on chain 0, its 918 flops and the two
lockup latches around the ring node's segment. The idle power, 8.48% of
the full-load standard-cell power against 10.32% in the base, rests on the
typical-only SRAM model and is an estimate. The SRAMs' leakage is the same
1.55 mW, while the full-load power of the standard cells rose from 38.50 to
50.14 mW.

Not checked
-----------

* The die area is reported (``die_area_um2`` 41,072.33) but not judged,
  because the derivative's limits file holds no die area goal yet.
* The DRC deck ran on 85 of the die's 425 windows, and the kit has no
  antenna rules.
* Timing that touches the SRAMs, the IR drop and the idle power rest on the
  typical-only SRAM model and are estimates.
* No stepping B of the derivative was built.
