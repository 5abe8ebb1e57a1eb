Warmouth-WTE release notes
==========================

Every release of ``wte`` is one flat level, rebuilt from the RTL to GDS by ``make signoff THREADS=8`` in a fresh clone with ``build/`` empty.
That release run signs off the design with ``signoff/wte.toml`` and our own checks. Releases 1.2 to 1.4 also built and signed off a functional ECO with ``signoff/wte_eco.toml``, whose change release 1.5 takes into the RTL.
Each run below has a record in ``runs/`` under the title that we quote.

Releases 1.4 and 1.5 are signed off.
Release run rel14d ended ``SIGNOFF PASS`` at both levels of 1.4 with every own check passing, ``signoff run --release`` passed on both, and the tag is 1.4.
Release run rel15c ended ``SIGNOFF PASS`` on 1.5 with every own check passing, and ``signoff run --release`` passed on it.
The other releases were not signed off and have no tag.

.. list-table:: Release runs
   :header-rows: 1

   * - release
     - run
     - commit
     - sign-off, frozen design
     - why not signed off
   * - 1.0
     - release1
     - 7100e72
     - ``SIGNOFF OPEN wte: 26 passed; open: clocks``
     - clock pin slew, our clock report at SS and FF
   * - 1.1
     - rel11
     - ec91d84
     - ``SIGNOFF FAIL wte: 26 passed; failed: clocks`` on a stale pending row
     - our clock report at SS and FF
   * - 1.2
     - rel12
     - be059be
     - ``SIGNOFF PASS wte: 27 passed``
     - ECO open on rerouted nets, our clock report on both levels
   * - 1.3
     - rel13, rel13b
     - 183ccb0, e660ad7
     - ``SIGNOFF PASS wte: 27 passed``
     - ck_f's latest register at SS, ECO not built
   * - 1.4
     - rel14d
     - bf91bfc
     - ``SIGNOFF PASS wte: 27 passed``, ``SIGNOFF PASS wte-eco: 28 passed``
     - signed off, ``--release`` passed on both levels
   * - 1.5
     - rel15
     - b1bd707, 765c2d8
     - ``SIGNOFF PASS wte: 27 passed``
     - our clock report at SS, crossing pairs to and from ck_h (80 and 83 ps against 80)
   * - 1.5
     - rel15c
     - 40abcf5
     - ``SIGNOFF PASS wte: 27 passed``
     - signed off, ``--release`` passed

Release 1.0
-----------

Run release1 took 3 h 43 min (record "Release run: release1").
It ended ``SIGNOFF OPEN wte (not signed off): 26 passed; open: clocks``, where clocks was open on clock pin slew alone, 73.3 ps at TT on 9 pins against 60 ps.
Setup and hold passed in both modes at SS, TT and FF, with func setup +9.2 ps at SS (an estimate, at an SRAM pin) and hold +10.9 ps at FF.
The func port window passed at 46.4 ps against 47.05 ps at SS.

Our clock report failed at both corners.
At SS ck_f ran from 260 to 364 ps (skew 104 ps), pclk's skew was 110 ps and the crossing pairs reached 111 ps. At FF ck_f's skew was 87 ps and pclk's 92 ps.

The routed database is repaired by threshold swaps (``flow/eco_vt.tcl``), which move cells between their RVT, LVT and SLVT twins.
The twins share every routing-layer shape, so no new route is needed.
A swap is kept only if its path gains and the other kind of slack keeps its margin in both modes.
In release1 the swaps of trial vt6 moved the settings gate from RVT to SLVT and the APB response gate to LVT, which took the latest ck_f register at SS from 381 to 364 ps (record "ECO on the routed database: run eco2").
The rerouting sessions of that ECO (``flow/eco.tcl``, ``flow/eco_route.tcl``) stay off, because on route2 their reroute rose to 1.88 million violations by 80% of the first pass.

``make views`` ran in the same clone after the run.
Every view was written, each Liberty model passed 14 of 14 figures at SS, TT and FF, and the bad model failed 6 of 14 as it must.
This is the only run of ``make views`` so far, and the integration notes give its figures.

Release 1.1
-----------

Release 1.1 changed the clock tree to the gate-clone stage (record "Clock gate clones and the divided front end: tree trials t1 to t31").
Run rel11 took 2 h 26 min (record "Release run: rel11 (candidate for 1.1)").
It ended ``SIGNOFF FAIL wte (not signed off): 26 passed; failed: clocks``, where the one failing item was the pending row of clock pin slew, which now passed at 54.15 ps.
With that row removed, ``signoff run`` on the same database ended ``SIGNOFF PASS wte: 28 passed``.

Our clock report still failed, at SS on ck_f (254 to 370 ps, skew 116 ps) and pclk (skew 84 ps), and at FF on ck_f's skew (106 ps).
``scripts/rc_compare.tcl`` put ck_f's leaves on the global route 13.4 ps later than the placement estimate on average at SS, and at most 49.2 ps.
``make views`` was not run.

.. list-table:: release1 and rel11
   :header-rows: 1

   * - figure
     - release1
     - rel11
   * - ck_f latest register and skew, SS
     - 364 ps, 104 ps
     - 370 ps, 116 ps
   * - pclk skew, SS
     - 110 ps
     - 84 ps
   * - clock pin slew, TT
     - 73.3 ps
     - 54.15 ps
   * - func port window, SS
     - 46.4 ps
     - 38.5 ps
   * - func setup at SS, hold at FF
     - +9.2 ps, +10.9 ps
     - +5.3 ps, +10.8 ps

Release 1.2
-----------

Release 1.2 is release 1.1's routed layout with one functional ECO.
In release 1.1 an ``rst_n`` assertion while pclk waits to take a STATUS round clears the snapshot request.
ck_f may then capture a new snapshot while pclk takes it, so one STATUS read can mix old and reset values, and STATUS keeps its old value through the reset.

The frozen RTL and scripts stay as they are.
``eco/status_snapshot_reset.patch`` removes the reset of ``snapshot_request_f``, which then follows the inverted acknowledge, and adds ``test=reset_status``.
``make functional-eco`` synthesizes the patched copy, finds the changed register and copies its cone into the routed database.
Here the cone holds no cell. The data pin moves to the synchronizer's output and one AND gate goes, which leaves 2 nets to route.
With the ECO, STATUS reads 0 from the ninth pclk edge after the fall of ``rst_n``.

- ``scripts/mutant_reset_snapshot.sh`` proves the ECO's snapshot stable with ``rst_n`` and ``apb_presetn`` free, and release 1.1 gives a counterexample at step 19.
- ``test=reset_status`` passes on the ECO at all 24 phases and fails on release 1.1 at 21 of them.

.. list-table:: Runs of the functional ECO
   :header-rows: 1

   * - run
     - route of the changed nets
     - result
   * - eco1
     - detailed router on the whole database (25 min)
     - ``SIGNOFF OPEN wte-eco: 28 passed; open: goals``, 129 nets rerouted against 10
   * - eco2a
     - held route, every other wire held
     - sign-off failed routing on 2 corner-spacing violations against held wires
   * - eco2b
     - held route, 2 held nets released for a second round
     - ``SIGNOFF PASS wte-eco: 30 passed``, 3 nets rerouted. Own checks not run.
   * - rel12
     - as eco1, from a fresh clone (2 h 37 min for both levels)
     - frozen ``SIGNOFF PASS wte: 27 passed``, ECO ``SIGNOFF OPEN wte-eco: 27 passed; open: goals``, every figure equal to eco1's

The extra nets of eco1 come from the frozen route and not from the edit.
A router session on the frozen database with no edit also finds 173 violations in its first pass, 171 of them at pin vias of clock nets with a non-default rule, because the database keeps those vias without their taper.
The records are "Functional ECO: eco1 (STATUS at an rst_n assertion)", "Functional ECO: held route (runs drtprobe2, eco2a and eco2b)" and "Release run: rel12 (candidate for 1.2)".

The patch also carries ``test=reset_both_core_first`` and ``test=reset_both_apb_first``, which release both resets 0 to 15 pclk edges apart.
The apb-first run was first written to a rule that releasing ``apb_presetn`` no later than ``rst_n`` avoids stale reads.
It failed at gaps of 1 and 2 pclk edges, because the status rounds restart only on the release of ``apb_presetn``.
We dropped the rule, and the interface specification (section Both resets) now gives one outcome for either order.
STATUS and LOCK_OFFSET can show the state from before the resets, and a PAT_DATA or MAP_DATA access can be refused, up to the 7th pclk edge after the release of ``apb_presetn``.
Both runs check that outcome and pass on the ECO's RTL and synthesized netlist, and each fails on its bad input (``tests/cases/status_sync_fault.sh``, ``tests/cases/status_hold_fault.sh``).
On the ECO's copy, coverage (99.0% of lines, 97.8% of branches) and the mutant draw (28 of 30, the same four survivors) pass.
The RTL is unchanged. Power-up with both resets low is not driven by any run, and the final netlist was not simulated again (Warmouth-WTE verification, section Functional ECO).

Release 1.2 is not signed off.
Our clock report fails for both levels as in 1.1 (the ECO's ck_f at SS 254 to 371 ps, skew 117 ps).
eco2b's sign-off came before the corrected both-reset runs, and neither our own checks nor a release run were repeated on it.

Release 1.3
-----------

The ck_f trunk along the L is now the only ck_f tree, and the tree stage is one short file per step under ``flow/cts/``.
It is 1,186 lines in 16 files, against 1,404 lines in the two hook files and the divider session of 1.1 (record "Tree stage in one file per step").
Trees are judged on the global route's parasitics.
The repair sessions on the global route move leaf buffers to their registers, delay early leaves, copy wide leaves and repair slew after the hold buffers (``flow/eco.tcl``).
A rule of double width on the M2 and M3 leaf wires was tried and removed, since 36 nm lies outside the kit's width table for those layers.

Run r13b ran in the checkout at 26161e5 and was not a release run (record "The ck_f trunk judged on the global route: trials tA and tB, run r13b").
It brought ck_f's skew at SS to 86 ps, but it failed sign-off on clock pin slew (73.8 ps at TT on 29 pins) and signal slew (337.7 ps at SS on 4 pins).
Trial t1 traced them to a leaf buffer left about 60 um from its registers and to a hold buffer that the slew repair had not seen, and commit 183ccb0 repaired both on the global route.

Release run rel13 on 183ccb0 rebuilt the level to GDS and stopped in the functional ECO's held route, before any sign-off.
The frozen design's sign-off and our own checks then ran in the same clone on the same database.
Trial p2 added a skew repair to the threshold-swap ECO (commit 2ed1100), whose 12 swaps to slower twins above the earliest ck_f registers took ck_f's skew at SS from 86 to 76 ps.
Commit e660ad7 made ``make signoff`` sign off the frozen design before it builds the ECO, so that a failed ECO leaves the frozen verdict.
Release run rel13b on e660ad7 took 2 h 14 min and ended ``sign-off failed: clock-report-ss eco:functional-eco``.
The record of both runs is "Release runs rel13 and rel13b (candidates for 1.3), with trials t1 and p2".

.. list-table:: rel11 against release 1.3
   :header-rows: 1

   * - figure
     - rel11
     - rel13
     - rel13b
   * - sign-off, frozen design
     - ``SIGNOFF FAIL`` (stale row)
     - ``SIGNOFF PASS wte: 27 passed``
     - ``SIGNOFF PASS wte: 27 passed``
   * - ck_f latest register and skew, SS
     - 370 ps, 116 ps
     - 351 ps, 86 ps
     - 351 ps, 76 ps
   * - ck_f skew, FF
     - 106 ps
     - 71 ps
     - 71 ps
   * - clock pin slew, TT
     - 54.15 ps
     - 41.0 ps
     - 41.0 ps
   * - func port window, SS
     - 38.5 ps
     - 33.5 ps
     - 33.4 ps
   * - func setup at SS, hold at FF
     - +5.3 ps, +10.8 ps
     - +7.4 ps, +12.9 ps
     - +7.4 ps, +12.9 ps
   * - ck_f on the global route against the estimate, SS mean and worst
     - +13.4 ps, +49.2 ps
     - +6.2 ps, +29.5 ps
     - not measured

The latest ck_f registers at SS are the write data port registers below the ``g_channel[0]`` write lane gate in the south-west tile.
That gate's clones see the clock 7 to 42 ps later than the other write lanes' clones.
Every clock buffer and gate of the tree is already SLVT, so the threshold-swap ECO cannot make them earlier.

The functional ECO was not built on 1.3's database.
Its held route routes the 2 changed nets, but the router does not check corner spacing against held wires.
The held nets that the load's check releases meet the next held nets when they are rerouted, and after five rounds 14 nets were released in p2 and 13 in rel13b, with markers left.
Keep-out boxes in place of releases also stopped after five rounds in a trial on p2's database, which was not landed.
We have not tried routing the changed nets with the held nets kept regular and fixed, or rewiring only the branch of ``net10271`` that led to the removed gate.
The last sign-off of ``signoff/wte_eco.toml`` is r13b-eco's, on r13b's database, with 3 nets rerouted against 10.

Release 1.3 is not signed off.
Our clock report misses ck_f's insertion delay at SS by about 1 ps, and the ECO level has no database.
``make views`` was not run on rel13 or rel13b.

Release 1.4
-----------

Release 1.4 fixes the two misses of 1.3 where they arise.
The tree stage now ends with a tap trim (``flow/cts/tap_trim.tcl``).
It routes the design globally, reads ck_f on that route, and takes the last delay buffer out ahead of each tap whose registers come over 10 ps after the mean, so the south taps that the placement estimate had balanced too late are fed earlier.
The functional ECO keeps the wires of ``net10271``, which only loses one load, and cuts the branch that led to the removed gate (``flow/eco_trim.tcl``), so only ``_11042_`` goes to the held route.
A cut spacing stage after the threshold swaps reroutes nets whose V1 stands too close to a cell pin's V1, which the router does not check and the deck flags as V1.S.2.

Run rel14 on 6a5e32e failed both levels on V1.S.2 alone, at two clock gate clones' CLK pins.
Run rel14d on bf91bfc, with the cut spacing stage, ended ``SIGNOFF PASS wte: 27 passed`` and ``SIGNOFF PASS wte-eco: 28 passed``, and every own check passed at both levels.
The record is "Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut".

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - rel13b
     - rel14d
   * - ck_f latest register and skew, SS
     - 351 ps, 76 ps
     - 337 ps, 74 ps
   * - ck_f skew, FF
     - 71 ps
     - 76 ps
   * - ``g_channel[0]`` write lane clones, SS
     - 314 to 321 ps
     - 291 to 298 ps
   * - func port window, SS
     - 33.4 ps
     - 27.5 ps
   * - func setup at SS, hold at FF
     - +7.4 ps, +12.9 ps
     - +9.7 ps, +11.8 ps
   * - functional ECO
     - not built
     - 0 cells added, 0 moved, 3 nets rerouted, held route 44 s

``signoff run --release`` passed on both levels (``SIGNOFF PASS wte: 29 passed`` and ``SIGNOFF PASS wte-eco: 30 passed``).
``make views`` and ``make views-eco`` wrote the hand-off views of both databases, and each Liberty model passed 14 of 14 figures at SS, TT and FF.
The crossing pairs still miss the 20 ps aim at SS (65, 56, 61 and 46 ps), and ck_f on the global route comes 9.1 ps later than the placement estimate on average.

Release 1.5
-----------

Release 1.5 mends four port faults of release 1.4 in the RTL and lays the block out once, with no ECO.

- A PAT_DATA read is served from the read buffer only when the buffer holds that SRAM word (``read_tag`` is loaded with reads only).
- An accepted STOP of a search clears every lock, ``L`` and ``LOCK_OFFSET``, also in the nominal load, and a SWEEP after it is refused.
- IRQ_STATUS is set on the pclk edge that loads the first STATUS value taken after the end, so PAT_DATA and MAP_DATA are no longer refused on the interrupt, and STATUS shows the command ended.
- The ck_f and pclk reset synchronizers are each followed by a flop of their own clock, so every register, SRAM enable and clock-gate enable takes the reset assertion on its own edge. rst_f and rst_p assert and release one edge later, and the stale STATUS window after ``apb_presetn`` grows from 7 to 8 pclk edges.
- The STATUS change of the functional ECO is now in the RTL.

Run rel15 on b1bd707 ended ``SIGNOFF PASS wte: 27 passed``, and every own check passed but our clock report at SS, where the crossing pairs to and from ck_h reached 80 and 83 ps against 80 ps.
ck_h reached its registers through an RVT test-mode mux, 30 ps after the latest ck_f register.
Commit 40abcf5 lets the threshold swaps of the eco stage move the cells of a divided clock's own path to faster twins while a crossing pair is further apart than 20 ps, which made the mux SLVT and brought the pairs to 59 and 62 ps.
Release run rel15c, ``make signoff THREADS=8`` in a fresh clone of 40abcf5, signed off release 1.5 in 2 h 48 min with every own check passing.
``signoff run --release`` passed on it (``SIGNOFF PASS wte: 28 passed``), ``make views`` wrote its hand-off views, and each Liberty model passed 14 of 14 figures at SS, TT and FF.
The crossing pairs still miss the 20 ps aim at SS (59, 62, 49 and 25 ps), and ck_f on the global route comes 12.6 ps later than the placement estimate on average.
The record is "Release 1.5: runs rel15 and rel15c, with trial r15a and rerun rel15b".

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - figure
     - rel14d
     - rel15c
   * - func setup at SS, hold at SS and FF
     - +9.7 ps, +24.8 ps, +11.8 ps
     - +7.1 ps, +29.7 ps, +7.3 ps
   * - ck_f earliest, latest and skew, SS
     - 263, 337, 74 ps
     - 250, 328, 79 ps
   * - ck_h insertion, SS
     - 359 ps
     - 336 ps
   * - crossings at SS (f to h, h to f, f to q, q to f)
     - 65, 56, 61, 46 ps
     - 59, 62, 49, 25 ps
   * - func port window, SS
     - 27.5 ps
     - 21.5 ps
   * - cells placed
     - 62,096
     - 62,044

After release 1.5
-----------------

The RTL and constraints are those of release 1.5, and the layout scripts differ from it only in comments, so its sign-off and figures stand.
The interface specification (section Both resets) now says that an access set up on one of the first 3 pclk edges after the release of ``apb_presetn`` waits until the 4th edge (the 5th if the synchronizer resolves late) and is refused or served as the refusal window of ``rst_n`` stands on that edge.
The behaviour is unchanged, and the earlier text read as if such an access were refused.
Two testbench runs inside ``test=status_resets`` cover accesses just after both resets, ``test=reset_both_early_access`` and ``test=reset_both_cmd_write`` (Warmouth-WTE verification, section Reset runs). Both pass, and each fails on its bad copies of the RTL.
