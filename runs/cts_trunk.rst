A ck_f trunk along the L: tree trials t32 to t43
================================================

The gate-clone tree (trial t26, the record "Clock gate clones and the divided front end: tree trials t1 to t31") leaves ck_f's skew at 99 ps at SS on
placement estimates. Its ungated registers alone span about 78 ps: 2,735 of the 4,100 ungated
ck_f sinks lie in the 32 um strip along the south edge, the builder centres one tree on all
sinks at about (123, 98) um, and the strip's two ends hang on its longest branches, about
40 ps after its middle. The plan's clock tree section asks for a trunk from the ck_f pin along
the south arm and up the west arm, one tap per tile, and the builder's trees below the taps.
This record gives the trunk that was built (``WTE_CK_F_TRUNK=1``, ``flow/cts_prepare.tcl`` and
``flow/cts_done.tcl``), the faults met on the way, and its figures. It stays off by default.

Every trial reran the tree stage alone (``do-cts``) on the repaired placement
(``3_6_place_repair_timing.odb``) and was judged with ``scripts/clock_report.tcl`` at SS and FF
on placement estimates (clock wires as M5), like trials t1 to t31. Trials t32 to t38 ran on
release1's placement (commit 7100e72) at 4 threads, each on a working copy of the stage's
scripts that differed from the committed one as listed. Trials t40 and t41 ran on the
placement of the release run of 1.1 (the record "Release run: rel11 (candidate for 1.1)", commit ec91d84), whose placement
inputs equal release1's, with the committed scripts.

Structure
---------

- A root buffer (BUFx16f) at the ck_f pin, (127.7, 0) um, drives three trunk buffers: west,
  between the two western taps of the south arm; east, between the two eastern ones; and north,
  within 80 um of the clock divider, which takes its clock from the tree near it.
- Seven tiles: four of 64 um along the south arm below y = 64 um, two between y = 64 and
  128 um split at x = 128 um, and the west arm above. Each tile's sinks move to a BUFx16f tap
  at their centroid.
- The builder builds one tree per tap net and per other clock net that clocks a register or a
  gate (74 nets, ``-clk_nets``).
- After the builder, the taps are balanced: a tap whose registers arrive over 8 ps before the
  latest tap's on their mean gets a delay buffer ahead of it, up to eight rounds (FLW-0927).
- The gate clones and branch moves of t26 follow, aimed at the ungated registers' mean, with
  the taps' delay buffers among the branch sources. The late arms are off, since the taps do
  their work. The taps are balanced again after the third branch pass, and two more passes
  follow.

Faults met and their fixes
--------------------------

- t32 (five tiles): the south taps' registers came at 194 to 230 ps against the middle tap's
  292 ps, so the trunk made the south strip about 90 ps early, and the late arms and branch
  moves after it did not settle (SS ck_f 202 to 630 ps). Fix: seven tiles and the tap balance.
- t33: the branch moves hung 57 loads on the root net, which is exempt from their 80 um reach,
  and ck_f's mean went to 833 ps. Fix: the trunk's cells are named ``trunkbuf_`` and ``tapbuf_``,
  which no move takes.
- t34: the divider's position was read wrongly in trunk mode (fixed), and the branch moves piled
  about 40 loads onto one early net of tap 4, whose loads then came 320 ps after its buffer.
  Fix: at most one branch per net a pass.
- t35: SS ck_f 269 to 374 ps, skew 105 ps (a ``g_word[2]`` branch that lost a level onto a tap
  net came 150 ps late), pclk skew 48 ps, ck_h 445 ps and ck_q 502 ps insertion, FF skew
  139 ps. Fix: no branch loses a level in trunk mode.
- t36 and t37 tried a trim of single leaves toward the mean after the branch moves. t36 (both
  ways, 12 ps) hung once on a leaf moved onto its own output net, a buffer loop (since then the
  walk up the tree stops with FLW-0928), and then gave SS skew 153 ps; t37 (late leaves only)
  pulled the settings clones early and gave 142 ps. The trim was removed. t37 also showed that
  the divider on the root net delays every tap by about 20 ps.
- t38 (no trim, the north trunk buffer moved north, the divider on the north trunk net): SS ck_f
  256 to 353 ps, skew 96 ps (ungated 256 to 337 ps), ck_h 369 ps, ck_q 426 ps, crossing pairs
  87, 102, 152 and 124 ps, pclk skew 48 ps; FF ck_f skew 82 ps, pclk 37 ps, pairs 30, 40, 67
  and 54 ps. The two middle tiles came about 45 ps before the south ones (279 against 325 ps),
  and the ck_f partners of the crossings lie there. The second tap balance and the two passes
  after it were added for this. Trial t39 ran that change in a working folder that was lost
  before its report was read. Run again, it stopped at once: the balance was a procedure that
  read the list of taps as a global, and the flow sources the stage's script inside a
  procedure. The list is now passed in, and the same scripts ran as t40.
- t40: SS ck_f 262 to 339 ps, skew 77 ps, pclk skew 46 ps, but ck_q 419 to 431 ps (limit 420)
  and its crossing pairs 109 and 94 ps. The nearest net to the divider, the north trunk's, came
  at 92 ps, 64 ps later than the root net that the divider takes without the trunk. Fix: a
  BUFx16f beside the trunk's root, on the port net, feeds the divider and is a candidate at any
  distance (``trunkbuf_divider``).
- t42: the q half took the new feed (27.6 ps) and ck_q came to 365 to 377 ps, its pairs 47 and
  39 ps, but the latest ck_f register went from 339 to 361 ps. The port net's extra load put
  every ck_f register about 6 ps later, and the test clock feeds of ``u_mux_h`` and ``u_mux_p``
  hung on the top net of tap 4's tree, which took the gated branches below it 18 to 22 ps
  later. Fix: in trunk mode the top net of each tap's tree is no candidate for the test clock
  feeds.
- t43: the committed scripts.

Results
-------

Trials t40, t42 and t43 ran at 4 threads, t41 and t44 at 8, from 07:41 to 11:28 UTC on
2026-12-22, each in about 7 to 11 minutes. Trials t41 (on an earlier state of the trunk code)
and t44 (on the committed scripts) ran without the trunk, the default: both clock reports, at
SS and at FF, are line for line the report of the release run's own tree stage
(``4_1_cts.odb`` of rel11, read the same way), and give t26's figures, so the trunk's code
leaves the default stage as it was.

.. list-table:: Clock report on placement estimates (ps; limits 350 ck_f insertion, 420 divided, 80 skew and pairs)
   :header-rows: 1

   * - figure
     - t41, no trunk
     - t40
     - t42
     - t43, committed
   * - SS ck_f, min to max (skew)
     - 262 to 361 (99)
     - 262 to 339 (77)
     - 268 to 361 (94)
     - 268 to 352 (84)
   * - SS ck_h, ck_q latest
     - 347, 364
     - 367, **431**
     - 370, 377
     - 370, 377
   * - SS pclk skew
     - 82
     - 46
     - 46
     - 46
   * - SS pairs f to h, h to f, f to q, q to f
     - 69, 67, 77, 65
     - 53, 58, **109, 94**
     - 51, 51, 47, 39
     - 55, 55, 51, 39
   * - FF ck_f skew, pclk skew
     - 92, 62
     - 70, 37
     - 84, 37
     - 75, 37
   * - FF pairs, worst
     - 23
     - 41
     - 27
     - 25
   * - instances after the tree
     - 61,251
     - 61,224
     - 61,225
     - 61,225

Against the default tree (t41), the trunk in t43 takes ck_f's skew at SS from 99 to 84 ps and at
FF from 92 to 75 ps, pclk's from 82 to 46 ps and 62 to 37 ps, and the worst crossing pair at SS
from 77 to 55 ps. It still misses ck_f at SS by 2 ps of insertion (352 ps) and 4 ps of skew. The
ungated ck_f registers now span 297 to 346 ps (49 ps, against 78 ps in t26), and the extremes
are gated branches: the earliest below ``u_error_accumulator.g_word[0]``'s gate (268 to 282 ps),
the latest below ``u_apb_regs.u_gate_response`` (up to 352 ps) and the settings gate (up to
349 ps). The branch moves' last pass left them 40 ps off the reference, and no branch trim that
was tried (t36, t37) closed that.

The trunk stays off by default. It was not routed: its margin on placement estimates is below
zero at SS, and on the release run's global route the clock arrival of the settings gate's
registers came 49 ps later than on the placement estimate (the release run's record, section
"Estimate against the global route"), so the settings branch, one of the two latest here, would
lose more after routing. The test clock feeds in t43 land 70 to 180 ps after their targets
(``u_mux_q``, target 201 ps, on a 275 ps net; ``u_mux_p``, target 103 ps, on 283 ps), so shift
timing with the trunk was not judged and would need the shift repair and port window of a
routed run.
