Release run: rel11 (candidate for 1.1)
======================================

Run rel11 is ``make signoff THREADS=8`` in a fresh clone of commit ec91d84, with ``build/``
empty, from 07:28:57 to 09:55:09 UTC on 2026-12-22 (2 h 26 min). It rebuilt the level from the
RTL to GDS with the gate-clone tree stage (the record "Clock gate clones and the divided front end: tree trials t1 to t31"), ran the threshold-swap ECO,
``signoff run signoff/wte.toml --record`` and every own check. ``runs/signoff.csv`` holds the
figures that this run recorded.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis and scan swap
     - 07:30
     -
   * - floorplan
     - 07:31
     -
   * - placement
     - 07:40
     - inputs equal to release1's
   * - clock tree and its repair
     - 07:50
     - 61,251 instances after the tree, 67,273 after repair
   * - global route and its repair
     - 08:09
     - no overflow, 71,742 instances
   * - detailed route
     - 09:21
     - 18,317, 2,122, 1,186, 41, 21, 21 and 0 violations in seven passes (1 h 12 min)
   * - ECO, final report and GDS
     - 09:35
     - 6 threshold swaps kept, 1 undone (func, SS and FF)
   * - sign-off and own checks
     - 09:55
     - see below

Verdict
-------

::

    SIGNOFF FAIL wte (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failing item is ``pending/slew/*/TT``: "nothing fails under the pending row
wte:clocks:slew/*/TT: remove the row". Clock pin slew, open in release1 (73.3 ps), passes
here at 54.15 ps against 60 ps, so the pending row had become stale. The row is removed from
``signoff/pending`` after this run. ``signoff run signoff/wte.toml --out build/signoff/after``
on the same database in the same clone, with only that row removed, ended::

    SIGNOFF PASS wte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable in a clone outside the project's own folder. ``signoff run
signoff/wte.toml --only lock`` in the project's checkout of f75f68a, with the row removed,
passed (2 of 2 items).

``make signoff`` exited 2 on that FAIL and on our own clock report, which fails at SS and at FF
(below). **Release 1.1 is not signed off**: ``signoff run --release`` was not run and no tag was
made.

.. list-table:: Clock figures of the sign-off run
   :header-rows: 1

   * - item
     - rel11
     - release1
   * - clock pin slew, TT
     - 54.15 ps at ``u_apb_regs.apb_prdata[25]``, 0 of 9,550 pins over 60 ps
     - 73.3 ps, 9 pins over
   * - port window, func ck_f, SS, TT, FF (at most 47.05 ps)
     - 38.5, 40.6, 42.0 ps, 0 of 1,118 over
     - 46.4, 45.4, 45.3 ps
   * - port window, shift ck_f, SS, TT, FF (at most 250 ps)
     - 38.7, 40.1, 42.1 ps
     - pass

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +5.3
     - +240.3
     - +324.7
   * - hold, func
     - +23.1
     - +23.4
     - +10.8
   * - setup, shift
     - +1,774.5
     - +2,079.8
     - +2,245.4
   * - hold, shift
     - +34.3
     - +23.4
     - +10.8

The worst setup path at SS ends on an eye-map SRAM write pin
(``u_error_accumulator.g_bank[0].u_sram.u_macro/wd_in[61]``), so it rests on the typical-only
SRAM view and is an estimate.

.. list-table:: Other figures of the sign-off run
   :header-rows: 1

   * - item
     - figure
   * - slew and capacitance, both modes
     - worst 304 ps at SS, 303.1 ps at FF (at most 320), 15.56 fF (at most 23.04), no pin over
   * - static IR drop
     - 2.67% on VDD (18.7 mV), 2.27% on VSS (15.9 mV), at the latency buffer macro (estimate)
   * - power, workload at TT
     - 78.2 mW (estimate)
   * - routing, DRC and LVS
     - 0 violations, shorts and opens; DRC on 136 of 676 windows
   * - gate-level bench
     - 18 of 18
   * - die and cells
     - 65,516 um2 bounding box, 9,194.4 um2 of cells, 63,633 cells in the final database
   * - mutants
     - survivors 9, 23, 101 and 106, as in release1

Own checks
----------

.. list-table:: Own checks in rel11
   :header-rows: 1

   * - check
     - result
   * - scan chains (``scripts/check_chains.py``)
     - 11 of 11 pass
   * - shift simulation through every chain
     - 16 of 16 chains
   * - SLVT share
     - 9.4% of 63,633 cells, pass
   * - utilization over the L
     - 55.2% (9,431 um2 of cells and taps), pass
   * - macro enables untimed in shift
     - 0 of 26 timed, data on 12 of 12 SRAMs, 24 of 26 timed with ``scan_en`` free, pass
   * - clock report, SS
     - fails 3 of 16: ck_f 254 to 370 ps (mean 301, skew 116 ps, limit 350 and 80), pclk skew 84 ps; ck_h 337 ps, ck_q 332 to 348 ps and the crossing pairs pass (ck_f to ck_h 74, ck_h to ck_f 68, ck_f to ck_q 73, ck_q to ck_f 51 ps, limit 80; the 20 ps aim is missed)
   * - clock report, FF
     - fails 1 of 16: ck_f skew 106 ps (182 to 287 ps); pclk 64 ps and the pairs (at most 19 ps) pass

Against release1 the gate clones fixed the clock pin slew, brought the crossing pairs inside
80 ps and the func port window from 46.4 to 38.5 ps at SS, and took pclk's skew from 110 to
84 ps. ck_f's skew rose from 104 to 116 ps at SS: on placement estimates the same tree has
99 ps (trial t41, the record "A ck_f trunk along the L: tree trials t32 to t43"), and routing puts the long leaves later.

Estimate against the global route
---------------------------------

``scripts/rc_compare.tcl`` read rel11's ``5_1_grt.odb`` at SS twice: with the placement
estimate that the tree stage builds with (clock wires as M5) and with the global route's
estimate (the kit's layer resistance on the route guides)::

    ck_f: 8381 pins, placement 95.2 to 361.2 ps, global route 98.3 to 390.4 ps, difference mean +13.4, min -2.4, max +49.2 ps
    pclk: 1481 pins, placement 236.9 to 372.5 ps, global route 231.3 to 373.1 ps, difference mean -2.5, min -12.5, max +3.7 ps
    ck_h: 6 pins, difference mean +11.3 ps; ck_q: 44 pins, difference mean +7.2 ps

The largest differences, +49 ps, are the settings gate's registers
(``u_sweep_sequencer.set_source[*]``), whose leaves are long. So the estimate and the routed
arrival do not agree within a few ps, and the tree is not yet sized for the resistance that
routing gives its leaves. The script fails on a database without a global route
(``3_place.odb`` of the same run: "holds no global route", exit 1).

Not run
-------

``make views`` was not run on this database. ``signoff run --release`` was not run, since the
own clock report fails.
