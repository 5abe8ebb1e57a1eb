Clock gate clones and the divided front end: tree trials t1 to t31
===================================================================

Release1 misses four items of our clock report at SS (ck_f insertion and skew, pclk skew, the
crossing pairs) and sign-off's clock pin slew. Its record ("Clock arrival by sink class: route2") traces
most of it to the clock gates: the builder hangs each gate on a tree of its own and builds a
subtree of up to four levels below it, so a gated register waits for the gate (61 ps for an
ICGx1) and its subtree, and the settings gate's single leaf of 80 by 60 um is the slew miss. The
ck_q registers come about 100 ps after their ck_f partners through the divider, its output
gate, the test clock mux and three buffer levels.

Every trial reran the tree stage alone (``do-cts``, 4 threads) on release1's repaired placement
(``3_6_place_repair_timing.odb`` of commit 7100e72), with the stage's scripts copied apart from
the checkout, and was judged with ``scripts/clock_report.tcl`` at SS and FF on placement
estimates (clock wires as M5). Trial "base" is release1's own ``4_1_cts.odb`` read the same way.
Three or four trials ran side by side.

Structures tried
----------------

Clones hung on the register tree (t1 to t5). Each leaf net that the builder made below a gate got
a clone of the gate, and the clone's clock pin moved onto the ungated register tree.

- t1: clones on any trunk net within 80 um whose arrival, plus the clone's stage, meets the
  ungated mean, up to 36 loads a net. t2 adds the divided front end below.
- t3: clones beside the nearest ungated leaf buffer, at most 8 a net, with tap buffers where
  all were full.
- t4: clones grouped by place, 8 to a tap buffer, each tap aimed by arrival.
- t5: taps two levels above the nearest ungated leaf, so that the clone stands at a leaf's depth.

Every one of them slowed the ungated registers below the nets it loaded, by up to 90 ps in the
west arm and at the east end of the south arm, where the builder's tree has few nets, and ck_f
skew rose to 152 to 268 ps.

Clones before the builder (t6). Each gate was cloned in ``flow/cts_prepare.tcl`` to at most 30
registers, and the builder took the 207 ck_f clones as sinks of its tree of gates. It balanced
that tree against the register tree with delay buffers and put every ck_f register 100 ps later
(mean 418 ps, latest 506 ps).

Clones in place of the leaf buffers of their own branch (t7 to t18). The builder's branch below
each gate stays, its upper buffers run ungated, and a clone replaces each buffer that drives
anything but buffers. The branch is then moved by arrival as before (FLW-0956).

- t7: two passes of branch moves, the pclk register tree moved down to the gated registers
  (LATE PCLK REGISTERS) as in release1, clone cell ICGx4.
- t8: three passes, without the pclk move. t9 as t8 with a reach of 120 um.
- t10 and t11: as t8 and t7, with leaves wider than 45 um (half perimeter) split in halves.
- t14: pclk branches free to take any pclk trunk.
- t16 to t18: clone cell ICGx8DC, a branch left uncloned when its gate drives anything but
  buffers, a branch still over 20 ps late losing its top buffer level and one over 20 ps early
  gaining one, late arms ahead of the branch moves and aimed at the ungated mean. t16 has three
  passes and late arms above 12 ps, t17 two passes and 20 ps, t18 two passes and 12 ps. t17 and
  t18 came out the same, because the late arms' walk stopped at the builder's delay buffer below
  the root and never reached a subtree (no FLW-0961 line in any run before t19, release1's too).
- t19 to t21: the late arms' walk passes the delay buffers, only ck_f branches lose a level
  (in t16 pclk branches losing levels put pclk's skew at 501 ps), three passes. t19 has late arms
  above 12 ps, t20 above 20 ps, and t21 aims the pclk branches at the mean of the gated pclk
  registers instead of the ungated ones, since they can only move within the builder's late
  tree of gates.
- t22: the old move of every gate load, as the bad input of the stage's new gating check (below).
- t23 to t26: a leaf that also feeds buffers keeps its buffer for them and only its other loads
  move to clones, so that no leaf is gated twice. t23 has three passes of late arms, t24 removes a
  level from branches only 10 ps late, and t25 is t21 with this fix. t26 is t25 with the settings
  written into the stage, as committed.

Trials t7 to t14 moved every load of a gate's output onto the ungated clock, and the settings
gate (and others) drive inverters there as well as buffers, so those trials gave some registers
the wrong clock. They are timing trials only. From t16 on, a gate whose output drives anything
but buffers is not cloned (FLW-0993), and everything on a leaf stays below its clone.

Gating check. From t22 on, the stage records the enables above every clock pin of a register,
latch or macro (9,628 pins), through buffers, inverters and gates, before the clones, and stops
if any pin has gained or lost one after the clones or at the end of the stage. On t22's old move
it stopped with ``FLW-0995 gate clones: 338 clock pins changed their gating``, the window compare
counters behind inverters on the gate outputs. A first launch of t23 to t25 also stopped, on 338
pins gated twice below a leaf that fed buffers as well as registers, and they were rerun with the
fix above. The reruns and t26 log ``FLW-0996 gate clones: every one of 9628 clock pins keeps its
gating`` and the same line for the end of the stage.

The divided front end (from t2). Below each test clock mux, one BUFx16f beside the mux drives the
leaf buffers of the ck_h or ck_q tree, in place of two chained buffers and a third level, and the
divider buffers are aimed with the functional constraints (``flow/divider_arrival.tcl``).

Results
-------

.. list-table:: SS, placement estimates (ps); ck_f limit 350, skews and pairs 80
   :header-rows: 1

   * - trial
     - ck_f min, mean, max
     - ck_f skew
     - pclk skew
     - pairs f-h, h-f, f-q, q-f
     - ck_h, ck_q mean
     - FF ck_f, pclk skew
   * - base
     - 264, 314, 377
     - 113
     - 103
     - 87, 86, 120, 114
     - 364, 396
     - 83, 87
   * - t1
     - 245, 334, 513
     - 268
     - 201
     - 53, 36, 102, 82
     - 388, 396
     -
   * - t2
     - 242, 329, 510
     - 268
     - 202
     - 35, 18, 86, 60
     - 366, 375
     -
   * - t3
     - 256, 323, 434
     - 179
     - 70
     - 116, 80, 79, 77
     - 403, 367
     - 163, 63
   * - t4
     - 270, 328, 423
     - 152
     - 141
     - 85, 85, 84, 68
     - 373, 367
     - 118, 98
   * - t5
     - 273, 331, 473
     - 200
     - 125
     - 67, 22, 76, 66
     - 373, 367
     - 168, 93
   * - t6
     - 267, 418, 506
     - 239
     - 108
     - 65, 55, 32, 57
     - 474, 435
     - 175, 105
   * - t7
     - 261, 308, 356
     - 94
     - 107
     - 68, 63, 75, 69
     - 347, 356
     - 83, 93
   * - t8
     - 255, 313, 365
     - 110
     - 151
     - 61, 54, 75, 68
     - 347, 356
     - 86, 135
   * - t9
     - 254, 311, 376
     - 122
     - 157
     - 62, 41, 76, 70
     - 347, 356
     - 90, 140
   * - t10
     - 258, 315, 373
     - 115
     - 151
     - 84, 81, 80, 74
     - 369, 356
     - 90, 135
   * - t11
     - 261, 311, 361
     - 99
     - 151
     - 64, 65, 74, 70
     - 347, 356
     - 86, 135
   * - t14
     - 262, 313, 367
     - 105
     - 257
     - 83, 75, 80, 74
     - 369, 356
     - 87, 251
   * - t16
     - 272, 308, 357
     - 85
     - 501
     - 71, 50, 78, 64
     - 347, 356
     - 80, 533
   * - t17, t18
     - 268, 314, 400
     - 132
     - 145
     - 62, 47, 75, 68
     - 347, 356
     - 113, 140
   * - t19
     - 262, 314, 361
     - 99
     - 108
     - 69, 67, 81, 61
     - 347, 356
     - 92, 88
   * - t20
     - 200, 299, 375
     - 174
     - 108
     - 51, 43, 81, 74
     - 344, 362
     - 147, 88
   * - t21
     - 262, 314, 361
     - 99
     - 80
     - 69, 67, 81, 61
     - 347, 356
     - 92, 60
   * - t22
     - stopped by the gating check
     -
     -
     -
     -
     -
   * - t23, t25, t26
     - 262, 314, 361
     - 99
     - 82
     - 69, 67, 77, 65
     - 347, 356
     - 92, 62
   * - t24
     - 230, 313, 366
     - 136
     - 82
     - 69, 67, 77, 65
     - 347, 356
     - 115, 62

In t26 (as committed) the branches of ck_f sit at 271 to 344 ps by gate mean, against 296 to 341
ps in release1's routed tree, and at FF every pair is inside 11 ps. The worst register clock
pin slew at TT on placement estimates is 47.9 ps (``update_vref[3]``) in t25, against 102.5 ps
(``set_source[6]``, the leaf that fails sign-off) for release1's tree read the same way. The
SRAM clock pins read 165 to 177 ps in both on these estimates; the global route's leaf repair
handled them in release1.

Late arms again (t27 to t30)
----------------------------

Three trials looked for the late ends of the south arm once more, after the branch moves (t27)
or at the end of the stage (t28), and neither added an arm. A trace of the walk (t29) showed why:
after the first pass, the whole subtree below the root's first buffer is 24 to 28 ps late, so
the walk marks it as the late root, finds no net earlier than the root to feed it from, and never
looks below it, where the subtrees of the two ends are 23 ps late (``clkbuf_3_0_0_ck_f_regs``,
700 registers, and ``clkbuf_3_5_0_ck_f_regs``, 780 registers). t30 searched below a late subtree
of the root net and added arms there, fed from the root net, but ck_f's skew went back to 113 ps
and the ck_h pairs to 126 ps, since the divider had been aimed before those arms. t31 searched
below the root's late subtree in the first round only, ahead of the divider's aim: ck_f's skew fell
to 88 ps at SS and 83 ps at FF (latest register 356 ps), but ck_h came out at 384 ps and the ck_h
pairs at 101 and 99 ps, and the ck_f to ck_q pairs at 82 ps, which the divider's aim in its own
session did not foresee. The stage stays as in t26.

Global route of the new tree (grt1)
-----------------------------------

Commit ea1c86f (t26's stage) was run through the global route with ``make grt THREADS=8`` in a
fresh clone, started from release1's synthesis, floorplan and placement, which its content stamps
accepted, so the flow reran from the tree on. The tree stage's four repair sessions and the
global route's four ran to their end, and the global route stopped on no overflow. Its repair sessions
ended at (worst slack, ps, estimates from the guides with the flow's 20 ps margins):

.. list-table:: Global route, after repair
   :header-rows: 1

   * - figure
     - release1
     - grt1
   * - func SS setup, hold
     - +21.2, +31.6
     - +20.4, +33.0
   * - func FF setup, hold
     - +330.1, +20.0
     - +292.8, +20.0
   * - shift SS setup, hold
     - +1,671.1, +31.6
     - +1,809.3, +33.0
   * - shift FF hold
     - +18.5
     - +19.8
   * - instances after repair
     - 73,013
     - 71,742

Our clock report on grt1's ``5_1_grt.odb`` (placement estimates, clock wires as M5):

::

    SS  FAIL ck_f insertion: min 265 mean 311 max 361 ps, limit 350
    SS  FAIL ck_f skew: 96 ps, limit 80
    SS  FAIL pclk skew: 80 ps, limit 80
    SS  PASS crossing pairs: worst 68, 66, 77 and 65 ps, limit 80
    SS  clock_report: 13 passed, 3 failed
    FF  FAIL ck_f skew: 89 ps, limit 80
    FF  PASS pclk skew: 58 ps; crossing pairs worst 15, 9, 23 and 17 ps
    FF  clock_report: 15 passed, 1 failed

The worst register clock pin slew at TT on the same estimates is 47.9 ps (``update_vref[3]``)
against 102.5 ps (``set_source[6]``) on release1's global route. The SRAM clock pins read 164 to
177 ps on these estimates in both, and passed sign-off after routing in release1.

What is left
------------

- ck_f's ungated registers alone span 277 to 355 ps. The ends of the south arm arrive about 40
  ps after its middle (tile means 336 and 341 ps against 283 to 301 ps), and the late arms add
  buffers only in their first pass (three arms, FLW-0961). This is the trunk along the L of
  the record "Clock arrival by sink class: route2", which is not built yet.
- Some ck_f branches stay 30 to 45 ps off after three passes (the window compares of channels 1
  and 3 late at 344 ps, the snapshot gate early at 271 ps), since no trunk within 80 um has the
  arrival they need.
- pclk's skew at SS is 82 ps against 80.
- Nothing here was detail-routed. Sign-off's timing, port window, slew and capacitance of the new
  tree are not known.

Not run: the shift mode's clock report, the detailed route and sign-off of the new tree.
