Release run: rel12 (candidate for 1.2)
======================================

Run rel12 is ``make signoff THREADS=8`` in a fresh clone of commit be059be, with ``build/``
empty, from 18:50:24 to 21:27:15 UTC on 2026-12-22 (2 h 37 min). It rebuilt release 1.1's level
from the RTL to GDS, applied the functional ECO (``make functional-eco``), and ran
``signoff run --record`` and every own check on both the frozen design and the ECO. The commits
after be059be change records and documents only. The lock item is not applicable in the clone,
which has no locked limits beside it; in the checkout it passes for both configurations.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - frozen flow to GDS
     - detailed route 18,317 to 0 violations, as in rel11
   * - functional ECO
     - ``FLW-1009 ECO done in 1748 s: 0 cells added, 1 removed, 2 nets rerouted``
   * - sign-off, frozen
     - ``SIGNOFF PASS wte: 27 passed``
   * - sign-off, ECO
     - ``SIGNOFF OPEN wte-eco (not signed off): 27 passed; open: goals`` (``nets_rerouted`` 129
       against 10, in ``signoff/pending``)
   * - own checks
     - chains, shift simulation, SLVT share, utilization, four-state reset run and SRAM enables in
       shift pass for both. The clock report fails for both: ``sign-off failed: clock-report-ss
       clock-report-ff eco:clock-report-ss eco:clock-report-ff``

Every sign-off figure of both levels equals run eco1's (the record "Functional ECO: eco1 (STATUS at an rst_n assertion)") and
``runs/signoff.csv``: func setup +5.3 and +4.7 ps at SS, hold +10.8 ps at FF in both, 63,633 and
63,632 cells, 608,062 and 608,069 um of wire, clock pin slew 54.15 and 55.12 ps. The clock
report gives ck_f 254 to 370 ps with 116 ps of skew for the frozen design and 254 to 371 ps with
117 ps for the ECO at SS, 106 and 107 ps of ck_f skew at FF, and 84 ps of pclk skew at SS.

Release 1.2 is not signed off: the ECO's sign-off is open on ``nets_rerouted`` and both clock
reports fail. No ``--release`` run was made and no tag 1.2 exists.
