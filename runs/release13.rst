Release runs rel13 and rel13b (candidates for 1.3), with trials t1 and p2
=========================================================================

Run rel13 is ``make signoff THREADS=8`` in a fresh clone of commit 183ccb0, with ``build/``
empty, started at 06:16:44 UTC on 2026-12-23. It rebuilt the level from the RTL to GDS with the
ck_f trunk of the record "The ck_f trunk judged on the global route: trials tA and tB, run r13b" and the global route's slew repairs of trial t1 (below), and
stopped in the functional ECO at 08:10, before any sign-off (``make`` exit 2). The frozen
design's sign-off and own checks were then run in the same clone on the same database, target
by target as the Makefile's ``signoff`` recipe runs them (``make signoff-run``, then each own
check), from 09:06 to 09:31. Since then ``make signoff`` signs off the frozen design before it
builds the ECO (commit e660ad7).

Trial p2 ran the flow of commit 2ed1100, which adds a skew repair to the threshold-swap ECO, in
a copy of rel13's build at 4 threads: every stage up to the detailed route was taken from rel13
unchanged, and the threshold-swap ECO, the final report and GDS, the frozen sign-off and own
checks ran again. Neither run is a release of 1.3 (section Verdicts).

.. list-table:: Stages of rel13
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis and scan swap
     - 06:18
     - 51,346 cells
   * - floorplan and placement
     - 06:28
     -
   * - clock tree and its repair
     - 06:39
     - 61,225 instances after the tree; ``4_1_cts.odb`` and ``4_cts.odb`` equal r13b's
   * - global route and its repair
     - 06:58
     - no overflow (19.6% of the resources); 13 leaf buffers moved, 2 early-leaf delay buffers,
       4 wide leaves spread over 12 buffers; 69,998 instances
   * - detailed route
     - 07:50
     - 18,849, 2,182, 1,230, 17, 5, 5 and 0 violations in seven passes (51 min 50 s, 26.3 GB)
   * - threshold-swap ECO, final report and GDS
     - 08:03
     - 0 swaps in seven sessions
   * - functional ECO
     - 08:10
     - stopped in the held route's second round (below)

Verdicts
--------

Frozen design, rel13 (``signoff run signoff/wte.toml --record``)::

    SIGNOFF PASS wte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's own folder, and ``record`` is not
applicable when ``--record`` writes the figures (``runs/signoff.csv``, whose ``wte`` rows are
rel13's; its ``wte-eco`` rows are still r13b-eco's, since no ECO database was built). The same
configuration without ``--record`` on the same database, also in the clone, ended ``SIGNOFF PASS
wte: 28 passed``. Own checks: every one passes but the clock report at SS, which fails on ck_f's
latest register (351 ps against 350) and on its skew (86 ps against 80).

Frozen design, trial p2: ``SIGNOFF PASS wte: 27 passed`` with ``--record``, and every own check
passes but the clock report at SS, which fails on ck_f's latest register alone (351 ps); ck_f's
skew is 76 ps.

ECO: not built in either run, so not signed off (section "The functional ECO's held route").

**Release 1.3 is not signed off**: our own clock report fails, and the ECO level was not built,
in rel13 and in rel13b (below).
``signoff run --release`` was not run, ``make views`` was not run, and no tag 1.3 exists.

Clock report
------------

``scripts/clock_report.tcl`` on the final database, extracted parasitics, in ps. rel13's global
route is read with the same script on the global route's parasitics (``5_1_grt.odb`` after its
repair sessions).

.. list-table:: ck_f and pclk
   :header-rows: 1

   * - figure
     - rel11
     - rel13 global route
     - rel13 routed
     - p2 routed
   * - SS ck_f earliest, mean, latest
     - 254, 301, **370**
     - 283, 328, **360**
     - 265, 315, **351**
     - 276, 315, **351**
   * - SS ck_f skew
     - **116**
     - 77
     - **86**
     - 76
   * - FF ck_f earliest, mean, latest (skew)
     - 182 to 287 (**106**)
     - 198, 223, 266 (68)
     - 183, 214, 254 (71)
     - 183, 214, 254 (71)
   * - SS pclk earliest, mean, latest (skew)
     - **84**
     - 317, 343, 370 (53)
     - 266, 289, 317 (51)
     - 266, 289, 317 (51)
   * - FF pclk skew
     - 64
     - 37
     - 38
     - 38
   * - SS ck_h; ck_q earliest to latest
     - 337; 332 to 348
     - 373; 372 to 381
     - 355; 340 to 349
     - 355; 340 to 349

.. list-table:: Crossing pairs, worst skew (ps, limit 80, aim 20)
   :header-rows: 1

   * - pair
     - rel11 SS
     - rel13 SS
     - rel13 FF
   * - ck_f to ck_h (6 pairs)
     - 74
     - 63
     - 16
   * - ck_h to ck_f (1 pair)
     - 68
     - 56
     - 8
   * - ck_f to ck_q (82 pairs)
     - 73
     - 48
     - 31
   * - ck_q to ck_f (2 pairs)
     - 51
     - 23
     - 36

p2 gives the same pairs as rel13. The 20 ps aim is missed at SS on every pair.

The latest ck_f registers at SS are the write data port registers below the gate of
``g_channel[0].u_write_lane`` in the south-west tile: its 10 clones see the clock at 314 to
321 ps and their 256 registers at 338 to 351 ps, where the other channels' write-lane clones see
it at 279 to 307 ps. Every clock buffer and clock gate of the tree is SLVT, so no threshold swap
can make them earlier. The earliest at SS in rel13 are the settings gate's clones (clock pins 246
to 310 ps, registers from 265 ps) and ``g_channel[2]``'s window-compare gate (277 ps), while the
ungated registers span 281 to 345 ps.

``scripts/rc_compare.tcl`` on rel13's global route, global route less placement estimate:

.. list-table:: rc_compare, rel13 (ps)
   :header-rows: 1

   * - clock
     - SS mean, worst
     - FF mean, worst
   * - ck_f (8,381 pins)
     - +6.2, +29.5
     - +2.3, +24.9
   * - pclk (1,481 pins)
     - +6.4, +10.8
     - +4.7, +10.2

rel11 read +13.4 and +49.2 ps for ck_f at SS. The aims of 5 ps mean and 15 ps worst are met for
pclk at FF only.

Routed figures
--------------

.. list-table:: Worst slack by mode and corner, rel13 (ps); p2 differs by at most 2.2 ps
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +7.4
     - +213.8
     - +289.9
   * - hold, func
     - +27.1
     - +22.8
     - +12.9
   * - setup, shift
     - +1,156.7
     - +1,704.7
     - +2,008.5
   * - hold, shift
     - +39.2
     - +23.2
     - +12.9

The worst setup path at SS ends on an eye-map SRAM write pin
(``u_error_accumulator.g_bank[0].u_sram.u_macro/wd_in[72]``), so it rests on the typical-only
SRAM view and is an estimate.

.. list-table:: Other figures, rel13
   :header-rows: 1

   * - item
     - rel11
     - rel13
   * - clock pin slew at TT (at most 60 ps)
     - 54.15 ps
     - 41.0 ps at ``u_apb_regs.response_data_f[146]``, 0 of 9,550 pins over (r13b 73.8 ps)
   * - port window, func ck_f, SS, TT, FF (at most 47.05 ps)
     - 38.5, 40.6, 42.0
     - 33.5, 25.7, 23.6, 0 of 1,118 over
   * - port window, shift ck_f, SS, TT, FF (at most 250 ps)
     - 38.7, 40.1, 42.1
     - 148.9, 118.2, 100.9, 0 of 1,198 over
   * - signal slew and capacitance, SS
     - 304 ps, 15.56 fF
     - 292.5 ps, 13.47 fF (at most 320 ps, 23.04 fF; r13b 337.7 ps)
   * - static IR drop, VDD and VSS
     - 2.67%, 2.27%
     - 2.66%, 2.25% (estimate, at the latency buffer macro)
   * - power, workload at TT
     - 78.2 mW
     - 77.7 mW (estimate)
   * - routing, DRC, LVS
     - pass
     - 0 shorts, opens and router violations; deck of 258 rules passes; LVS passes
   * - cells in the final database, SLVT share
     - 63,633, 9.4%
     - 61,889, 9.7% (p2 9.6%)
   * - utilization over the L
     - 55.2%
     - 54.8% (9,251 um2 of cells and taps)
   * - die
     - 65,516 um2
     - 65,516 um2, inside the goal of 64,650 to 65,910 um2

Own checks in both runs: 11 of 11 chain checks, 16 of 16 chains shifted, the four-state reset
run, and the SRAM enables untimed in shift (0 of 26 timed; 24 of 26 with ``scan_en`` free) pass.

The tree stage (``flow/cts/``) is 1,186 lines in 16 files, as in r13b.

.. image:: ../doc/images/wte_clock.png
   :alt: rel13's ck_f tree: trunk red, branches blue, leaf nets green

Trial p2: skew repair by threshold swaps
----------------------------------------

On rel13's routed database the measure of the threshold-swap ECO put ck_f at 246 to 325 ps at
SS (79.2 ps), against 265 to 351 ps (86 ps) in the clock report, which adds the SDC's late
derate. Commit 2ed1100 adds a repair ``skew`` to ``flow/eco_vt.tcl``: a clock cell above the
earliest ck_f registers moves to its LVT, then its RVT twin, if the spread beyond 70 ps falls,
the latest register comes no later, setup and hold keep their margins, the port window gets no
worse past its target, and the other mode keeps its slack. It runs in the SS and FF session of
``VT_RUNS``. In p2 it made 12 swaps, 11 on the settings gate's cell and clones (seven to LVT, four of
them then to RVT) and one on the settings clock buffer ``clkbuf_1_1_0`` above 56 registers, with
2 undone; SS setup stayed +7.4 ps and FF
hold +12.9 ps. ck_f's earliest register at SS went from 265 to 276 ps and the skew from 86 to
76 ps; the latest stayed at 351 ps, which no swap can reach.

The functional ECO's held route
-------------------------------

The ECO's edit on rel13's database is the same as on r13b: 0 cells added, 1 removed (the AND2
``_79031_``), 2 nets to route, ``_11042_`` and ``net10271``. ``net10271`` has 35 pins between
y = 70 and 118 um, in dense logic.

- Round 1: the held route routed both nets with no violation in 57 s. The load's check then
  found 5 corner-spacing markers between ``net10271`` and held nets (``_18635_``, ``_35599_``,
  ``_01828_``, ``_35615_``, ``_35652_``): the router does not check corner spacing against the
  held special wires. The 5 nets were released.
- Round 2 left 4 violations between the released ``_35615_`` and the held ``_35602_`` on M2
  (metal spacing and end-of-line keep-out), and the held route stopped the ECO (FLW-1027). This
  is where rel13 ended.

Commit 5d09702 releases a held net that stands in a violation the held route leaves, and allows
five rounds. In p2 the third round then routed clean, but its check found 3 new markers and
released ``net10295``, ``net9917`` and ``_12215_``; the fourth released two more, and after five
rounds 14 nets were released with markers left, so the ECO stopped again. Commit e660ad7 leaves
out the markers that the same check finds in the same box of the frozen database (63 in the
first round's box): it changed nothing in p2, since every marker that had released a net was
new. Each released net, rerouted, meets the next held net at a corner.
Release run rel13b
------------------

Run rel13b is ``make signoff THREADS=8`` in a fresh clone of commit e660ad7, whose flow is the
checkout's, with ``build/`` empty, from 09:18:02 to 11:32:34 UTC (2 h 14 min). It carries the
skew repair (2ed1100), the release of held nets that the held route leaves in violations
(5d09702), the baseline of the load's check and the frozen sign-off ahead of the ECO (e660ad7).
Every stage up to the detailed route gave rel13's results, and the threshold-swap ECO made the 12
swaps of p2.

- Frozen design: ``SIGNOFF PASS wte: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record`` (``--record``; ``runs/signoff.csv`` holds its ``wte`` rows). Setup
  +7.4 ps at SS, hold +12.9 ps at FF, clock pin slew 41.0 ps at TT, func port window 33.4 ps at
  SS, as in p2.
- Own checks: ``sign-off failed: clock-report-ss eco:functional-eco``. The clock report at SS
  fails on ck_f's latest register alone (276 to 351 ps, mean 315 ps, skew 76 ps); at FF every
  line passes (ck_f 183 to 254 ps, skew 71 ps; pclk 38 ps). Chains, shift simulation, SLVT share,
  utilization, the reset run and the SRAM enables in shift pass.
- Functional ECO: five rounds, 13 nets released, markers left after the fifth; not built, so its
  sign-off did not run.

A further attempt on p2's database, not landed, turned each marker away from the routed nets'
pins into a keep-out box for the next round instead of releasing the held net. Boxes grown by
two tracks at first shorted with ``net10271``'s own pin access (FLW-1038); kept 0.3 um from its
pins, only 1 of 5 first-round markers became a box, and the fifth round stopped with 7
violations between nets that the router could move.

Trial t1: slew repairs on the global route
------------------------------------------

Run r13b missed two bars of the sign-off that rel11 met (the record "The ck_f trunk judged on the global route: trials tA and tB, run r13b"). Reading its
global route and its routed database gave one cause for each.

- Clock pin slew, 73.8 ps at TT on 29 pins. The builder left the BUFx16f of
  ``clknet_4_10_0_tapnet_6_regs`` and ``clknet_4_11_0_tapnet_6_regs`` near (83, 166) um, 60 to
  70 um from their registers near (122, 135) um, and the global route's leaf repair moved a leaf
  buffer only 4 to 15 um. The other high pins sat on wide leaves (``clknet_leaf_3_tapnet_5`` and
  the snapshot clock), which the spread repair, then off, would have copied.
- Signal slew, 337.7 ps at SS on 4 pins. ``hold12873``, an HB4xp67 that the first session's hold
  repair placed, drove a load 42 um away; its net read 252 ps at SS on the global route, under
  the 20% slew margin of that session's design repair, which ran before the hold buffers existed.

Commit 183ccb0 changed ``flow/eco.tcl`` and ``GRT_RUNS`` in three ways: a leaf buffer whose
registers span at most 40 um now moves to their centre however far it stands; the spread repair
(a copy of the leaf buffer at the centre of each far group of a wide leaf) runs last in the
first session and leaves nets that feed clock gates as they are, so that it does not undo the
early-leaf delay; and a new third session, ``func:slow,fast:slew,setup,hold``, repairs slew at a
30% margin ahead of shift's hold. A first order, with the slew repair after the hold sessions,
broke hold (SS +22.4 ps but FF -25.3 ps), so it runs before them.

Trial t1 ran the global route and its repair sessions at 4 threads on r13b's tree stage, whose
``4_1_cts.odb`` and ``4_cts.odb`` it rebuilt byte for byte.

.. list-table:: Trial t1 on the global route (ps)
   :header-rows: 1

   * - figure
     - r13b
     - t1
   * - leaf buffers moved, longest move
     - 0 over 15 um
     - 13, 70.2 um
   * - wide leaves copied (copies)
     - off
     - 4 (12)
   * - register clock pins over 60 ps at TT, worst
     - 47, 124.1
     - 0, 41.6
   * - drivers over 224 ps at SS after the last session
     - 39
     - 1 (the pclk test mux, 240 to 256 ps)
   * - SS ck_f earliest, mean, latest (skew)
     - 283, 328, 360 (77)
     - 283, 328, 360 (77)
   * - FF ck_f skew; SS pclk skew
     - 68; 52
     - 68; 53

The slew session's buffers took SS setup to -3.1 ps, and the last session brought it back to
+20.0 ps. The clone pins of clock gates behind the skew buffers read about 186 ps at TT on the
global route (116 ps on r13b's routed database). Sign-off's clock pin slew counts register
clock pins and not the gates' own clock pins, so this is listed as a weakness and was not
repaired. Trial t1 was not routed; the release run rel13 routes its flow.

In rel13 the same sessions moved the same 13 leaf buffers (the longest 70.2 um) and copied the
same 4 wide leaves; the routed database's clock pin slew is 41.0 ps at TT and its worst signal
slew 292.5 ps at SS, where r13b had 73.8 and 337.7 ps.
