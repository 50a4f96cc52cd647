Closure run
===========

This run closes the block for hand-off. Against the signed-off base of
commit e16d7a6 it adds a hold allowance for a chip top
(``runs/hold_allowance.rst``), a mutant bar with a margin, stepping B's own
limits, the die outline goal of the locked limits, and deliberate faults
that show the project's own checks still catch what they were written
for. The RTL is the frozen RTL of commit 3358f3e.

``make signoff`` ran on a fresh clone of commit f9b2046 with an empty
build folder and an empty home directory, on 15 cores, in 55 minutes 52 seconds. It
rebuilt synthesis, layout, stepping B and the hand-off views, ran the
project's own checks, and then the whole sign-off of both revisions, the
base's with ``--record``:

.. code-block:: text

   timing: 6_final at 943 ps (extracted), setup WNS 72.5 ps TNS 0.0 ps at slow, hold WNS 14.6 ps TNS 0.0 ps at fast, hold WNS 33.6 ps at slow
   timing: 6_final at 980 ps (extracted), setup WNS 91.0 ps TNS 0.0 ps at slow, hold WNS 14.6 ps TNS 0.0 ps at fast, hold WNS 33.6 ps at slow
   clock_skew: SS, 11291 registers and 12 SRAMs, latency 279.1 to 325.0 ps, skew 45.9 ps (limit 80 ps)
   clock_skew: TT, 11291 registers and 12 SRAMs, latency 196.2 to 231.8 ps, skew 35.6 ps (limit 80 ps)
   clock_skew: FF, 11291 registers and 12 SRAMs, latency 148.5 to 180.0 ps, skew 31.5 ps (limit 80 ps)
   slvt_share: 67825 cells, LVT 2732, RVT 63028, SLVT 2065, SLVT share 3.0% (limit 25%)
   RESET PASS (RTL and synthesized netlist)
   SCAN PASS: 16 chains flushed, 846 shift cycles
   idle_power_pct 10.32
   eco: round 1 touched 0 of 67837 instances (0.00%, at most 2035), margins 40 ps setup and 10 ps hold already met
   SIGNOFF PASS fornax_lnk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN fornax_lnk_b (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

``runs/signoff_full.txt`` and ``runs/signoff_full_b.txt`` hold the summary
lines of the two sign-off runs, and ``runs/signoff.csv`` the recorded
figures. Stepping B's run had no ``--record``, and its record check
passed against the rows of the earlier run. A second run of stepping B on
the same build, with ``--record``, then renewed its rows, with the same
verdict on the other checks (27 passed, open: frozen, goals), and
``make signoff`` now records both revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 980 ps
     - Stepping B, 943 ps
   * - Setup slack, ``func`` SS / TT / FF
     - +95.7 / +205.0 / +261.0 ps
     - +77.2 / +186.5 / +242.5 ps
   * - Setup slack, ``shift`` SS / TT / FF
     - +4,837.9 / +4,880.7 / +4,906.2 ps
     - +4,837.9 / +4,880.7 / +4,906.2 ps
   * - Hold slack, ``func`` and ``shift``, SS / TT / FF
     - +33.9 / +22.2 / +14.4 ps
     - +33.9 / +22.2 / +14.4 ps
   * - Die area
     - 35,836 um2
     - 35,836 um2
   * - Placed cells, cell area
     - 67,825, 10,006 um2
     - the base's
   * - Static IR drop, worst rail
     - 0.63% (4.40 mV, VSS)
     - 0.63% (4.40 mV, VSS)
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Mutant bar
----------

The draw of seed 1 now catches 27 of 30 mutants, one over the bar of 26,
and 20 of 20 in control logic. The new catch is mutant 14, ``take``
stuck at 1 in the core's copy of a ring request. A new bench test resets
the ring node at each ring edge from 2 to 20 of an accepted ``DICT_WORD``
write, in the ``ring_reset`` run at the specified 10 ns ring and in the
``registers`` run at 2.9 ns, and checks that the whole word is written and
``DICT_ADDRESS`` steps, or neither. Under the mutant the core copies the
request fields again after the ring reset has cleared them, and writes a
zero word with the address already stepped. That needs a ring edge within
about 3.9 ns of the request, so only the ``registers`` run, whose ring is
faster than the specified 10 ns to save time, sees it. At 10 ns the mutant
cannot change an output.

The bar held in ``make bench`` with the machine busy beside it (the
layout of this clean clone and a fault run were running, load 12 to 13):
27 of 30 and 20 of 20, in 4 minutes 30 seconds.

``patience = 3`` in the base's configuration raises the command's
time-outs for a loaded machine. The equivalence proofs of the mutants keep
a CPU limit of 20 s in their command lines (``mutants/proofs/*.log.cmd``),
which it does not raise, so the survivors below have no finished proof:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run sees it
   * - 4, ``combine`` stuck at 1 in the result register of cell 5
     - The register then takes the east group's result two cycles before
       the combine, and the combine overwrites it one cycle later. The
       resolver reads the register only two and more cycles after the
       combine. The outputs of all twelve runs were compared in every
       cycle with and without the mutant, and were equal.
   * - 7, the low-half capture of ``EVENT_COUNT`` inverted
     - The high half is zero until 65,536 events have been sent, 16.8
       million core cycles, which takes 110 to 185 s of simulation against
       the bench's budget of 40 s for all runs. The counter cannot be
       preset.
   * - 12, bit 1 of the ring node's ``word_index`` inverted
     - The index then runs 2, 1, 0, 3 through a packet, and it is read only
       as equal to 3, which still falls on the last data word. A separate
       simulation of the ring node, 20 million random cycles against the
       unchanged node, showed no difference.

Faults of the own checks
------------------------

Each own check keeps the bad input that it was seen to fail on as a
``[[fault]]`` of the base's configuration (files in ``tests/faults``,
each starting with the words "Deliberate test fault"). The sign-off
plants each in a copy of the project and its build, sees the check pass
without it and fail with it. The two short ones ran in this whole run:

.. code-block:: text

   unreset_run | the command exited with 2 and printed 'RESET FAIL'
   slvt_everywhere | the command exited with 2 and printed 'slvt_share: FAIL'

The three long ones run only at a release. All five were run together on
the earlier base, with a copy of the configuration that ran them in every
run (25 minutes):

.. code-block:: text

   unreset_run | the command exited with 2 and printed 'RESET FAIL'
   cut_scan_chain | the command exited with 2 and printed 'SCAN FAIL'
   slvt_everywhere | the command exited with 2 and printed 'slvt_share: FAIL'
   split_clock_vt | the command exited with 2 and printed 'clock_skew: FAIL'
   ungated_clocks | the command exited with 2 and printed 'idle_power: FAIL'

A first skew fault, a hold buffer in place of one leaf clock buffer,
stopped the check with a parasitics read error instead of a failing
skew, and a first reset fault, the resolver's ``active`` flag without
its reset, passed, because the unknown flag never reaches an output.
Both were replaced.

Stepping B under its own limits
-------------------------------

``signoff/fornax_lnk_b.limits.toml`` is the base's limits file with
``clk_core`` at 0.943 ns in ``func`` and nothing else changed, so stepping
B's clock target is a limit of its own. The run reads "this configuration
includes no locked limits file, so its limits are its own". The open items
are those of the earlier runs, the frozen check and its goal, listed as
faults of the command.

What was noticed and left alone
-------------------------------

At a ring clock under about three core cycles, a ring reset that acts
before the core has copied a request lets the core perform a read of
``CONTROL`` in place of the request, because the reset clears the ring
node's request fields while the core still sees the synchronized request.
No port shows it, and the specified 10 ns ring cannot produce it, so the
crossing's reason in the sign-off configuration holds at 10 ns. The RTL
is frozen and stays as it is.
