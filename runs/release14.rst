Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut
==========================================================================

Release 1.3 left two misses with known causes: ck_f's latest register at 351 ps at SS against
350 in our clock report, and a functional ECO whose held route did not converge on the 1.3
database. For 1.4 the tree stage trims its taps on a global route of its own, and the ECO keeps
the wires of a net that only lost a load. Run rel14 is ``make signoff THREADS=8`` in a fresh
clone of commit 6a5e32e with ``build/`` empty. It failed both levels on one DRC rule, which a
cut spacing stage then fixed, and run rel14d on bf91bfc signed off both levels.

Why the g_channel[0] write lane came late
-----------------------------------------

We traced the clock path of every ``g_channel[N].u_write_lane`` gate clone on rel13b's routed
database (extracted, SS) and on its tree and global-route databases, and grouped the ck_f
registers by tap and gate.

- ``g_channel[0]``'s clones hang three buffer levels below ``tapbuf_0`` (the tap's own tree
  root, then the two ungated levels of the former gated tree). ``g_channel[2]``'s hang two below
  ``tapbuf_2``.
- ``tapbuf_0`` is fed through seven delay buffers. The first tap balance added a BUFx12 to tap 0
  when it was 8.0 ps early and left it 11.4 ps after the latest tap (``4_1_cts.log``, FLW-0927),
  and later steps only ever delay taps.
- The placement estimate misjudges the trunk nets. From the input of ``trunkbuf_w`` to tap 1's first delay buffer the clock took
  37.6 ps on the estimate and 45.4 ps routed (slew 30.5 against 54.5 ps). Routed against the
  tree's estimate, the north taps came 13 to 15 ps earlier at their tap buffers and the west taps
  4 to 10 ps later.

On the routed database the taps' register means were 290 to 301 ps in the north (taps 4 to 6)
and 330 to 337 ps in the south-west and south-east (taps 0, 1, 3), whose ungated registers
already reached 345 ps. The write lane under tap 0 added its depth on top (mean 345, latest
351 ps). A move of that branch alone would have left the ungated south registers at 345 ps, so
the fix works on the taps, where the global route sees the imbalance that the estimate hides.

.. list-table:: rel13b, ck_f registers at SS by tap (mean and latest, ps)
   :header-rows: 1

   * - tap
     - tree stage, placement estimate
     - global route
     - routed, extracted
   * - 4, 5, 6 (north)
     - 322, 313, 305 (latest 352)
     - 320, 317, 305 (353)
     - 301, 295, 291 (333)
   * - 2
     - 323 (330)
     - 324 (332)
     - 316 (326)
   * - 0, 1, 3
     - 332, 322, 341 (346)
     - 346, 343, 347 (360)
     - 336, 330, 337 (351)

The tap trim
------------

``flow/cts/tap_trim.tcl`` ends the tree stage. It routes the design globally with the flow's
layer settings, reads the clock on the global route, and takes the last delay buffer out ahead
of every tap whose registers' mean comes over 10 ps after the mean of all ck_f registers, up to
three rounds with an incremental global route between them. The loads of the removed buffer's
net move to its input. The route guides are then cleared, since the later steps read placement
estimates and the global route stage routes again.

Trial trim1 ran the tree stage and the global route with its repair sessions on rel13b's
placement, at 8 threads. It took out six delay buffers, but its first version moved only the tap
onto the input net. ``delaybuf_tap_27``, in tap 2's chain, also fed the branch of the
``g_channel[1]`` window compare gate, whose 408 registers lost their clock: the clock report
counted 7,742 ck_f registers against 8,150. Its figures therefore do not stand. Commit 6a5e32e
moves every load (its message names ``delaybuf_tap_15`` by mistake),
and the trim now stops (FLW-905) when the count of clock pins below ck_f changes. Run with the
first version's removal on the same placement, the check stopped the tree stage::

    [ERROR FLW-0905] tap trim: 4300 clock pins below ck_f, 4314 before

(the 14 clones of that gate count as clock pins).

The functional ECO, rewired only where it changes
-------------------------------------------------

The edit moves the D pin of ``u_apb_regs.snapshot_request_f`` from ``_12374_`` to ``_11042_`` and
removes the gate ``_79031_``, so ``_11042_`` gains a pin and ``net10271`` (35 pins) loses one.
``flow/eco_trim.tcl`` now keeps the wires of a net that only lost loads and cuts the branches
that led to them. It reads the wire as segments, vias and patches, keeps the pieces that lie on
a path between the remaining pins, shortens segments to their last contact, and checks that the
rest joins every pin with no dangling piece. ``tests/cases/eco_trim_fault.sh`` shows the check
failing on the wire with its dead branch left (5 dangling pieces) and on a trimmed wire without
its driver's pin access. Only ``_11042_`` goes to the held route.

Trial e1 ran ``make functional-eco THREADS=4`` on a copy of rel13b's build, where every frozen
stage's stamp matched, and then the ECO's sign-off.

.. list-table:: Functional ECO on rel13b's database
   :header-rows: 1

   * - figure
     - rel13b
     - e1
   * - nets to the held route
     - 2 (``_11042_``, ``net10271``)
     - 1 (``_11042_``)
   * - rounds, held nets released
     - 5, 13 (markers left)
     - 1, 0
   * - pieces cut from ``net10271``
     -
     - 5 (an M3 stub of 21 nm, VIA12, VIA23, VIA34, one M2 patch)
   * - load check markers at the ECO's wires
     - 5, then 3, then 2
     - 0
   * - held route time
     -
     - 44 s
   * - sign-off of the ECO level
     - not run
     - ``SIGNOFF PASS wte-eco: 28 passed``, ``nets_rerouted`` 3

In e1's ``6_final.odb`` only the wires of ``_11042_``, ``_12374_`` (removed with the gate) and
``net10271`` differ from the frozen database. The ECO's own checks were not run in e1.

Release run rel14
-----------------

Run rel14 is ``make signoff THREADS=8`` in a fresh clone of 6a5e32e with ``build/`` empty,
from 16:46:57 to 19:21:27 UTC (2 h 35 min). It ended with exit 2 and
``sign-off failed: signoff-run eco:signoff-run``.

.. list-table:: rel14 stages (end times, UTC)
   :header-rows: 1

   * - stage
     - end
     - figure
   * - synthesis
     - 16:48
     -
   * - placement
     - 16:56
     -
   * - tree, tap trim and repairs
     - 17:08
     - 6 delay buffers taken out (``delaybuf_tap_20``, ``_28``, ``_31``; ``_15``, ``_27``
       with one load moved; ``_29``), tap means 310.1, 301.4 and 294.0 ps over the rounds, 4,314
       clock pins kept below ck_f
   * - global route and repairs
     - 17:23
     - 0 overflow, 19.68% use
   * - detailed route
     - 18:17
     - 0 violations, 49 min 23 s, peak 25.4 GB
   * - threshold swaps, report, GDS
     - 18:34
     -
   * - functional ECO, held load
     - 18:58
     - built in one round
   * - sign-off of both levels
     - 19:21
     - both fail on ``drc`` alone

The frozen level ended ``SIGNOFF FAIL wte: 26 passed; failed: drc``. The deck flags rule
V1.S.2 (corner-to-corner spacing of two V1 cuts with a 5 nm M2 end cap, 23 nm) at two markers,
(38.12, 74.15) and (50.87, 70.37). At each, the router's VIA12 stands 18.4 nm diagonally from
the V1 of the CLK pin of an ICGx8DC clone, ``u_apb_regs.g_map_staging[2].u_gate.u_cell_clone_1``
and ``u_apb_regs.g_map_staging[0].u_gate.u_cell_clone_1``. The router's own checker passes
both. Every other item of sign-off passed, and so did all of our own checks.
The ECO level ended ``SIGNOFF FAIL wte-eco: 27 passed; failed: drc`` on the same two markers,
with its goals met: 0 cells added, 0 moved, 1 removed, ``nets_rerouted`` 3.

The cut spacing stage
---------------------

The two cuts are the router's own VIA12 against the V1 of the cell's pin, and the router's
checker does not count the cut of a cell pin as a neighbour in this rule. A new stage
(``flow/eco_cut_spacing.tcl``, the ``cut-spacing`` target after the threshold swaps) finds
every net whose V1 lies diagonally within 23 nm of a V1 of a cell pin that it lands on, removes
those nets' wires, puts a V1 blockage 23 nm round each such cell cut, and routes the nets again
with every other wire held, as the functional ECO routes its nets. The blockages then come out,
and the stage stops (FLW-1054) if any close cut is left. On rel14's ``6_1_fill.odb`` it found 7
nets: the 2 that the deck flags and 5 at 18.4 to 20.6 nm that it does not. The held route routed
them clean in 405 s (117 violations in its first pass, 0 at the end). The load's check of that
trial, one checker box round all 7 nets, took 33 GB and was stopped for want of memory, so the
check now runs one box a net (commit bf91bfc).

Release run rel14d
------------------

Run rel14d is ``make signoff THREADS=8`` in a fresh clone of bf91bfc with ``build/`` empty, on a
new machine, from 20:12:33 to 23:00:56 UTC (2 h 48 min), ending with exit 0 and
``sign-off: signoff and every own check passed, frozen design and ECO``. Every stage up to the threshold swaps gave the same log
lines as rel14 (tap trim, instance counts, 0 overflow at 19.68%). ``.ci/run`` ran beside its
synthesis and placement, from 20:14 to 20:26.

.. list-table:: rel14d stages (end times, UTC)
   :header-rows: 1

   * - stage
     - end
     - figure
   * - synthesis
     - 20:14
     - 51,346 cells
   * - placement
     - 20:23
     -
   * - tree, tap trim and repairs
     - 20:37
     - 6 delay buffers taken out, 4,314 clock pins kept below ck_f, 61,219 instances after the
       tree and 65,661 after its repair
   * - global route and repairs
     - 20:57
     - 0 overflow, 4,436 cells added by the first repair session (4,345 hold buffers)
   * - detailed route
     - 21:53
     - 0 violations, 55 min 50 s, peak 26.2 GB
   * - threshold swaps
     - 22:05
     - seven sessions
   * - cut spacing
     - 22:12
     - 7 nets, held route 3 min 7 s, 0 violations, 117 markers of the 7 boxes the frozen
       database's own, 7 blockages taken out and no close cut left (FLW-1055)
   * - report and GDS
     - 22:15
     -
   * - sign-off of the frozen level and own checks
     - 22:35
     - ``SIGNOFF PASS wte: 27 passed``; every own check passes
   * - functional ECO
     - 22:41
     - one round, held route 44 s, 0 released
   * - sign-off of the ECO level and own checks
     - 23:01
     - ``SIGNOFF PASS wte-eco: 28 passed``; every own check passes

The frozen level ended ``SIGNOFF PASS wte: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. Its DRC ran 258 rules in 748 s with 0 markers beyond the stock
block's, and LVS passed 7 of 7 items (0 shorts, 0 of 64,115 nets open).

.. list-table:: Frozen level, rel13 and rel13b against rel14d (setup and hold slack in ps)
   :header-rows: 1

   * - figure
     - rel13 or rel13b
     - rel14d
   * - sign-off
     - ``SIGNOFF PASS wte: 27 passed``
     - ``SIGNOFF PASS wte: 27 passed``
   * - func setup, SS, TT, FF
     - +7.4 (estimate, SRAM pin), +213.8, +289.9
     - +9.7 (estimate, SRAM pin), +228.0, +301.8
   * - func hold, SS, TT, FF
     - +27.1, +22.8, +12.9
     - +24.8, +21.7, +11.8
   * - shift setup, SS, TT, FF
     - +1,156.7, +1,704.7, +2,008.5
     - +1,163.2, +1,711.9, +2,015.2
   * - shift hold, SS, TT, FF
     - +39.2, +23.2, +12.9
     - +24.8, +21.7, +14.2
   * - func port window (ck_f), SS, TT, FF
     - 33.5, 25.7, 23.6 ps
     - 27.5, 20.9, 22.4 ps (limit 47.05)
   * - shift port window (ck_f), SS, TT, FF
     - 148.9, 118.2, 100.9 ps
     - 161.1, 127.8, 109.2 ps (limit 250)
   * - clock pin slew, TT
     - 41.0 ps
     - 39.7 ps, 0 of 9,550 pins over 60 ps
   * - signal slew and capacitance, SS
     - 292.5 ps, 13.47 fF
     - 289 ps, 12.91 fF
   * - IR drop, VDD and VSS
     - 2.66%, 2.25%
     - 2.66%, 2.25%
   * - power (estimate)
     - 77.7 mW
     - 77.6 mW
   * - cells, SLVT share, utilization over the L
     - 9.7% SLVT, 54.8%
     - 62,096, 9.6%, 54.9%

The shift port window grew by 12 ps at SS, and func hold at FF lost 1.1 ps, because the trimmed
taps launch earlier. Both stay inside their limits.

Our clock report on the routed database (``build/checks/clock_report_ss.txt`` and ``_ff.txt``):

.. list-table:: Clock report, rel13b against rel14d (ps)
   :header-rows: 1

   * - figure
     - rel13b, SS
     - rel14d, SS
     - rel14d, FF
   * - ck_f earliest, mean, latest register
     - mean 315, latest 351
     - 263, 298, 337
     - 182, 204, 258
   * - ck_f skew
     - 76
     - 74
     - 76
   * - ck_h insertion
     - 355
     - 359
     - 220
   * - ck_q insertion, skew
     - 349
     - 343 to 357, 14
     - 201 to 214, 13
   * - pclk skew
     - 51
     - 50
     - 37
   * - crossings f to h, h to f, f to q, q to f
     - 63, 56, 48, 23
     - 65, 56, 61, 46
     - 16, 7, 16, 20
   * - ``g_channel[0]`` write lane clones' clock pins
     - 314 to 321
     - 291 to 298
     -
   * - other write lanes' clones
     - 279 to 307
     - 254 to 272
     -
   * - ``g_channel[0]`` write lane registers
     - 338 to 351
     - 314 to 328
     -
   * - ungated ck_f registers, latest
     - 345
     - 318
     -

All 16 lines pass at both corners. The latest ck_f registers are now those of the settings gate
of the sweep sequencer (337 ps) and of the APB response gate (336 ps), not the write lane's. The
crossing pairs stay inside 80 ps, but the aim of 20 ps is missed at SS and ck_f to ck_q grew
from 48 to 61 ps, as F3 of the design review foresaw.

On rel14d's global route (``5_1_grt.odb``, global route estimate) the clock report gave ck_f
280, 312 and 357 ps with skew 77 ps at SS, and skew 70 ps at FF. The ``g_channel[0]`` clones
read 303 to 310 ps there. ``scripts/rc_compare.tcl`` put the global route's ck_f 9.1 ps later
than the placement estimate on average (range -8.9 to +26.5 ps), against +6.2 and +29.5 ps in
rel13.

The functional ECO on rel14d
----------------------------

The edit found the same change as on rel13b's database, and the trim kept ``net10271``::

    [INFO FLW-1007] ECO: 0 cells added, 1 removed, 1 nets to reroute: _11042_, 1 to trim: net10271
    [INFO FLW-1042] ECO: net10271 keeps its wires, 1 pieces removed (0 segments, 1 vias, 0 patches), 0.000 um of wire removed, 0 segments shortened
    [INFO FLW-1044] ECO: net10271 reaches its 35 pins with no dangling piece
    [INFO FLW-1026] held route done in 44 s: 1 nets routed, 0 released, 64111 held
    [INFO FLW-1041] held route: 82 markers in the checked box are the frozen database's own
    [INFO FLW-1032] held route loaded: 186497 instances, 64114 nets, 1 routed

On rel14d's database only a via is cut from ``net10271``, against 5 pieces on rel13b's, since
the tap trim changed the route near the removed gate. The fault case
``tests/cases/eco_trim_fault.sh`` ran on the frozen database first and passed. The router left no
spacing fault against a held wire, so there was nothing to describe from its report.

.. list-table:: Functional ECO, rel13b against rel14d
   :header-rows: 1

   * - figure
     - rel13b
     - rel14d
   * - held route rounds, held nets released
     - 5, 13 (markers left)
     - 1, 0
   * - held route time
     - about 1 min a round
     - 44 s
   * - sign-off
     - not run
     - ``SIGNOFF PASS wte-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``
   * - cells added, moved, removed
     - 0, 0, 1
     - 0, 0, 1 (goals 0 and 0)
   * - nets rerouted (sign-off's count)
     - not counted
     - 3 (goal at most 10)
   * - setup func SS, hold func FF
     -
     - +9.7 ps, +11.8 ps, as the frozen level

Sign-off's three nets are ``_11042_``, ``net10271`` and ``_12374_``, whose wires went with the
removed gate's output. The frozen check passes (0 changes to ports, pins, pin order, outline,
placement and the clock tree).

Release checks, views and CI
----------------------------

With the two pending rows removed (commit 81386c9), ``signoff run --release`` ran on rel14d's
databases from a checkout of 4e81feb, whose flow, RTL and constraints equal bf91bfc's:

- ``signoff/wte.toml --release``: ``SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, 23:07 to 23:30 UTC
- ``signoff/wte_eco.toml --release``: ``SIGNOFF PASS wte-eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``, 23:08 to 23:32 UTC, beside the first

The lock check passed in both (it found no lock in the release clone, so it ran only here).
The tag 1.4 marks the commit that lands this record.

``make views THREADS=4`` ran on rel14d's frozen database from 22:19 to 22:25 and wrote
``build/views``: ``wte.gds``, ``wte.lef``, ``wte.v``, ``wte_lvs.v``, ``wte_func.sdc``,
``wte_shift.sdc``, and ``wte_slow``, ``wte_typical`` and ``wte_fast`` Liberty and SPEF. The kit has one
extraction rule set, so the three SPEF files are equal. Each Liberty model passed 14 of 14
figures against the block's timing, and the bad model from ``tests/cases`` failed 6 of 14, as it
must. ``make views-eco THREADS=4`` (commit 4e81feb) then wrote the same set from the ECO's
database into ``build/views/eco`` from 23:38 to 23:44, with the same results: 14 of 14 at each
corner, and the bad model failing.

``.ci/run`` from a fresh clone of bf91bfc with an empty HOME ended ``21 passed, 0 failed in 701
s`` (``rc=0``), beside the release run's synthesis and placement. A fresh clone of e73c2c3, which
adds the records, ``make views-eco`` and the cut spacing fault case, ended ``21 passed, 0 failed
in 748 s``. Alone, a fresh clone of 7aaefbc
took 646 s, against 1,838 s at 183ccb0.

What was not checked
--------------------

- The crossing pairs miss the 20 ps aim at SS (65, 56, 61 and 46 ps), and ck_q to ck_f at FF
  (20 ps, reported as missed), all inside the 80 ps limit.
- The tap trim's reference falls each round (F2 of the design review), which was not changed.
- The cut spacing stage was added after the review of the tap trim and the ECO trim, and had no
  review of its own. Its last check (FLW-1054) was shown failing after rel14d, by hand, on
  rel14d's database from before the stage (7 nets still too close, 45 s); the case
  ``tests/cases/cut_spacing_fault.sh`` is in the stage since commit edfc8c7, so rel14d did not run it.
- Equivalence of the netlist to the RTL is not a full proof (7 of 32,384 compare points
  undecided in release1).
