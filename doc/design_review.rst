Warmouth-WTE design review
==========================

The plan was reviewed before design work began, by reviewers who had no part in it and worked from the requirements and the plan alone.
Each finding below is a fault shown on a concrete case, and each is fixed in the plan (the Warmouth-WTE plan and the interface specification).
Findings R1 to R13 come from that review.
A to E come from a second review of the plan after the sweep and reset design had changed.

A serious finding gives a wrong result or a failed sign-off, a minor one costs area, time or margin, and a note affects a choice not yet made.
Tests are runs of the testbench, flow runs are named by stage, and scripts are our own checks.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The sweep sent only the current point's codes. Once DQ 0 eye 0 was done, it stayed on its last codes, so every burst of the channel failed for all later pairs.
     - serious
     - Nominal codes for every DQ and eye in the registers (416 bits). The pair that is left is restored before the next point, and the last pair at sweep end.
     - restore, with a device that fails while any unswept pair is off its nominal codes, checking the later maps and the final sideband state
   * - R2
     - ``rst_n`` stopped the dividers while ``cmd_valid`` and ``sb_valid`` reset synchronously, so they kept their last value, unknown at power-up. The first edge after release sent a stale transfer, and an asynchronous divider stop could cut a short pulse.
     - serious
     - Dividers stop low on ck_f edges after a 16-cycle run-out, in which the valids are cleared on their own clock. Port gates that change only while the valids are low cover power-up. Both forwarded clocks stay low in reset.
     - reset_core (valids low, no transfer at the first edges after release, no pulse under one ck_f period), reset four-state run
   * - R3
     - An APB write raised just before ``rst_n`` crossed after the release and took effect, although the pclk side had completed it with PSLVERR.
     - serious
     - A pclk flag refuses and completes every core access with PSLVERR through the reset window, and the ck_f side acts only on requests raised after its own reset ends. The interface specification gives the window.
     - reset_core and reset_apb, with a write in flight at the reset edge and an access in the first cycle after each reset
   * - R4
     - Chains stitched by placement end at the west edge, where the pclk synchronizers sit, so a chain could end on a first synchronizer stage and fail the crossing check.
     - serious
     - The stitch keeps each synchronizer's stages adjacent and in order, and a chain ends only on a last stage.
     - scan chain check, sign-off run
   * - R5
     - Leaves at 350 ps on ck_f and 420 ps on the divided clocks used 70 ps of the 80 ps crossing skew before the 100 ps divider path. A ck_f launch at 350 ps into a ck_q port register at 467 ps was 117 ps apart.
     - serious
     - Divided trees built shallower, with crossing leaves aimed within 20 ps of their ck_f partners. 350 ps and 420 ps are ceilings.
     - skew script on the clock-tree run and the sign-off run
   * - R6
     - With the square-die fallback the notch edges lie inside the die, so the ``cmd_*`` pins land on the scheduler's side and the abstract overlaps the scheduler.
     - serious
     - The polygon die is proved through grid and global route first. The fallback places ``cmd_*`` on the notch edges explicitly and writes the abstract as an L.
     - floorplan run, placement run
   * - R7
     - Two rows of 84 um eye SRAMs need 168 um in a 128 um arm, and the stack left about 12 um for APB and the crossings.
     - minor
     - Row B reaches into the south arm above pattern SRAMs 0 and 1, and APB sits in the east strip of the west arm. If 52% leaves no legal arrangement, the outline grows and the miss is listed.
     - floorplan run, utilization script
   * - R8
     - The cell estimate left out hold padding, and 2,238 macro inputs at several buffers each would add about 11,000 instances.
     - minor
     - Padding budgeted apart, SRAM clock pins balanced with their registers, and instances counted after the tree as well as at synthesis.
     - clock-tree run
   * - R9
     - The budget for ck_f into ck_h and ck_q used ck_f's 28 ps, while the timer applies the capturing clock's 57 ps or 113 ps.
     - minor
     - Budgets restated with the capturing clock's uncertainty, and a ck_f register beside each divided-clock register.
     - placement run
   * - R10
     - Locking on the lowest offset whose count is full picks the wrong offset on repeating data, where offsets 8 or 16 apart are both full, and locks nothing at a modest error rate.
     - minor
     - Search on PRBS. A channel locks only when exactly one offset reaches the threshold, reports no lock or ambiguous otherwise, and a sweep does not start on it.
     - search_faults (repeating pattern, lossy channel, no return)
   * - R11
     - ``L = 0`` reads the register-file address written in the same cycle, and ``L`` from 1 to 63 covers 64 latencies, not 65.
     - minor
     - A write of 0 to ``LATENCY`` is refused, and the coverage is stated as 64 cycles.
     - search_latency, at the smallest and largest latency
   * - R12
     - A 12-bit APB address reaches 1,024 words against 10,240 memory words, and without a write mask a 32-bit pattern write would overwrite the other 224 bits of the SRAM word.
     - minor
     - Index registers with auto-increment and a data window. Pattern writes staged in a 256-bit register and written once per SRAM word.
     - memories, writing and reading back the whole pattern buffer and eye map
   * - R13
     - At 16 offsets, moving the shared ``L`` for the second pass breaks a channel whose latency straddles a cycle boundary.
     - note
     - The second pass moves each channel's base within its own 48-bit window.
     - search_latency, if ``COMPARE_OFFSETS`` is set to 16
   * - A
     - A reset during a sweep leaves a DQ on swept codes. Every burst of that channel then fails, no command sent the nominal codes again, and the channel could never lock again.
     - serious
     - Every search and sweep starts with a nominal load of all 16 DQ and eye pairs of each channel and a settle time. ``LOAD_NOMINAL`` runs the load alone.
     - reset_core
   * - B
     - At a change of eye on the same DQ, the restore after the new point's transfer set the DQ's delay back to nominal, because delay is per DQ.
     - serious
     - The restore goes before the new point's transfer, and the settle time counts from the last transfer. Delay per DQ and Vref per DQ and eye are stated.
     - restore
   * - C
     - The asynchronous fall of ``rst_n`` reached logic whose clock was running: APB ready and error logic on pclk, and ``cmd_valid`` and ``sb_valid`` against a running ``cmd_clk`` and ``sb_clk``.
     - serious
     - The pclk refusal flag passes two pclk flops before use. The valids are cleared on their own clock while the dividers run 16 more ck_f cycles, and then the dividers stop. Port gates that change only while the valids are low cover power-up.
     - reset_core, reset four-state run
   * - D
     - The forwarded clocks had no arrival limit against their data, so ``cmd_*`` and ``sb_*`` could leave far from their clock.
     - serious
     - Generated clocks on the ``cmd_clk`` and ``sb_clk`` ports, and the port outputs checked against them in every corner.
     - placement run, sign-off run
   * - E
     - A lock stayed valid after ``LATENCY`` was changed, so a sweep measured at a latency that had never been searched.
     - minor
     - The ``L`` of the search is stored with the locks, and ``SWEEP`` is refused when ``LATENCY`` differs.
     - search_latency

Review of the closure changes
-----------------------------

Before the third layout, the RTL change to the eye-map word path and the SRAM enables, and the change to the divider's clock buffer and the early port leaves in the tree stage, were reviewed by a reviewer who had only the requirements, the plan and the two changes.
The reviewer found no blocker. A directed simulation of the accumulator, old against new RTL, gave the same responses in the same cycles, and ``scripts/sram_shift_proof.sh`` passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The divider's new clock buffer added its own delay to ck_h and ck_q, because the trunk net was chosen as if the registers sat on it.
     - should fix
     - The buffer is placed first, and ``flow/cts/divider_arrival.tcl`` measures and moves the buffer's input.
     - tree stage (FLW-0973 lines)
   * - F2
     - The early port leaf rule moved every load of a leaf behind the delay buffer, the test clock mux inputs and clock gates aimed earlier in the stage included.
     - should fix
     - Only the leaf's registers move behind the buffer.
     - tree stage
   * - F3
     - A leaf delayed for its earliest port register could push its latest one past the window.
     - should fix
     - The rule is back to the leaf's average (30 ps early). Single port registers that routing leaves more than 40 ps early are moved by the ECO, each leaf's early ones to a buffer of their own.
     - ECO log (FLW-0980), sign-off port skew
   * - F4
     - ck_f's mean is taken before the port buffers are added, so the divider and the test clock feeds are aimed at a mean that moves.
     - note
     - Not changed. The port buffers delay a few dozen of about 7,900 ck_f registers.
     - clock report
   * - F5
     - The SRAM false path in shift matched pins by ``*_in*``, which a future pin could match by accident.
     - note
     - The filter is every input of the macros except the clock pins.
     - sign-off shift mode
   * - F6
     - The comment said the macros ignore their enable pins, which a reader could copy into a state with ``scan_en`` low.
     - note
     - The comment states that the exception holds with ``scan_en`` at 1 only, and not in capture.
     - none
   * - F7
     - Capture (``test_mode`` 1, ``scan_en`` 0) has no mode, and the SRAMs are then enabled with chain data.
     - note
     - The interface specification states that memory contents are undefined after a scan test. Capture timing is not signed off.
     - none
   * - F8
     - The pair word register is shared by writes and reads on the invariant that one map access is outstanding, which lives in the APB registers.
     - note
     - Checked in the bench by ``tb/wte_map_check.sv``, bound into the error accumulator by ``scripts/map_check.sh`` on every bench run, with a bad input that fails it (verification note, section Eye-map access checker).
     - none
   * - F9
     - ``map_response_data`` is now an AND-OR of four pair words across the west arm into the APB response register, a new path.
     - note
     - Timed in the next layout.
     - sign-off setup
   * - F10
     - ``core_request_data`` now reaches four word registers across two rows, 512 endpoints.
     - note
     - Timed in the next layout.
     - sign-off setup
   * - F11
     - The plan still described a single write word register.
     - note
     - The plan describes the pair word registers and the SRAM gating in shift.
     - none

Review of the clock gate clones
-------------------------------

Before any layout with it, the tree stage's clock gate clones, the branch moves that follow them and the shorter front end of the divided trees were reviewed by a reviewer who had only the requirements, the plan and the change, after trial t14 (the record "Clock gate clones and the divided front end: tree trials t1 to t31").
Nothing was run for the review.
It found two blockers, C1 and C2, which are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The stage read two settings that no makefile set, and ``flow/clock_view.tcl`` was not yet under version control, so a fresh clone would stop at the tree stage.
     - serious
     - The settings are fixed in the script. The separate measuring session was dropped (see C6).
     - a tree stage run from a fresh clone
   * - C2
     - Every load of a gate's output moved onto the ungated clock. The settings gate and others drive inverters there beside buffers, so the registers behind those inverters lost their gating (trials t7 to t14).
     - serious
     - A gate whose output drives anything but buffers keeps its place (FLW-0993). A clone replaces each buffer that drives anything but buffers, so inverters, latches and macro pins stay below a clone. The stage records the enables above every clock pin before the clones and stops (FLW-0995) if any pin has gained or lost one after the clones or at the end of the stage.
     - FLW-0996 in every tree stage log; the check fails on the old code (trial t22)
   * - C3
     - Gates that stay uncloned were not reported.
     - minor
     - FLW-0993 names each one with the number of loads that kept it.
     - tree stage log
   * - C4
     - Removing a branch's top level did nothing when its movers were clones or gates, and still skipped the branch's move.
     - minor
     - A branch loses a level only if one of its movers is a buffer, and only on ck_f.
     - FLW-0956 counts
   * - C5
     - An ICGx4 at a leaf gives two to three times the slew of the BUFx16f it replaces (62 and 120 ps at 23 and 46 fF at SS).
     - serious
     - The clones are ICGx8DC, and a leaf wider than 45 um (half perimeter) is split into two clones or more.
     - sign-off clock pin slew at TT on the routed database (not yet run)
   * - C6
     - The branch moves and the divider aim used the functional constraints, the other moves the flow's, whose ck_f mean was thought to differ by about 60 ps.
     - minor
     - Measured: a separate session at SS alone with the functional constraints gave the same branch arrivals as the stage's own session (FLW-0956 of trial t11 equals t10's), so the branch moves went back to the stage's session. The divider aim keeps the functional constraints, and its comment claims no difference.
     - FLW-0956 in t10 and t11
   * - C7
     - The clones of one gate drive parts of unequal size, the aim is taken on placement estimates at SS, and the last pass is not measured.
     - minor
     - Our clock report is read at SS and FF after the stage for every trial, with each gate's clones as one group (min and max of their clock pins and registers).
     - clock report at SS and FF
   * - C8
     - Each enable now drives one pin per clone across its branch, one ICG delay ahead of the registers, which moves setup and hold on the enable paths.
     - minor
     - Timed by the repair sessions and by sign-off in every mode and corner. The gates never carried dont_touch, and ICG cells are on the don't-use list, so repair cannot resize them.
     - sign-off setup and hold (not yet run on this tree)
   * - C9
     - The pclk register tree move had been removed without a figure.
     - minor
     - Restored after trial t11 gave 151 ps of pclk skew without it, against 107 ps with it (t7).
     - clock report pclk skew
   * - C10
     - One BUFx16f in front of each divided tree drives every leaf of ck_q along the south edge, and loads of the removed chain that are not leaf buffers would stay deeper.
     - minor
     - ck_q skew stays at 12 to 13 ps in every trial, and only leaf buffers hung below the removed chain (FLW-0989, FLW-0990). The forwarded clocks' port timing is judged by sign-off on the routed database.
     - clock report ck_h and ck_q skew; sign-off port timing (not yet run)
   * - C11
     - The clock report counts any gate fed by a buffer as a tree cell.
     - note
     - Kept: a clone or an uncloned gate with a built tree above it is a tree cell. On an unbuilt database no buffer drives a gate's clock pin, so the check should still fail there, but that case was not run with the new rule.
     - clock report tree items
   * - C12
     - The plan, the comments and the run records lagged the code.
     - note
     - The plan's clock tree section, the stage's comments and the record "Clock gate clones and the divided front end: tree trials t1 to t31" describe the stage as it stands.
     - none
   * - C13
     - A register name that the measuring session spells differently would drop out of a branch's mean without notice.
     - note
     - Not changed, and not checked.
     - none

Functional ECO of release 1.2
-----------------------------

The STATUS fix for release 1.2 (``eco/status_snapshot_reset.patch``) was reviewed before it was built, by one reviewer who had no part in it and worked from the requirements, the plan, the interface specification's reset section and the patch.
E0 is the fault that the ECO fixes. E1 to E4 come from that review, which checked its cases in a small model of the register file of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E0
     - ``rst_n`` falls while pclk waits to take a STATUS round. ``rst_f`` clears ``snapshot_request_f``, ck_f captures a new snapshot in the second reset cycle, and pclk may take it in the same cycle, so one read can mix old and reset values. The rounds then stop, and STATUS keeps the old value for the whole reset.
     - serious
     - ``snapshot_request_f`` loses its reset and follows the inverted acknowledge, so no round is withdrawn and the rounds run on through ``rst_n``.
     - ``scripts/mutant_reset_snapshot.sh`` (ECO proven with ``rst_n`` free, release 1.1 gives a counterexample); bench ``test=reset_status`` (fails on release 1.1)
   * - E1
     - Power-up with both resets low, ``rst_n`` released first. ``apb_presetn`` holds the acknowledge low, so the rounds stay stopped and ``snapshot_f`` keeps its power-up value. In the review's model, the first access after the release of ``apb_presetn`` read STATUS 0x00005a07 and a ``PAT_DATA`` write after it was refused. Release 1.1 returns 0 there.
     - serious
     - No change in the RTL. The interface specification (section Both resets) states the outcome, which is the same in either order: STATUS and LOCK_OFFSET can show the state from before the reset, and PAT_DATA and MAP_DATA accesses can be refused, up to the 7th pclk edge after the release of ``apb_presetn``. The first answer was a rule that ``apb_presetn`` be released no later than ``rst_n``, and ``test=reset_both_apb_first`` showed it insufficient at release gaps of 1 and 2 pclk edges, so it was dropped. No fix within the ECO's goals exists. Any fix must bring a fresh snapshot to the pclk side before the release of ``apb_presetn``, clear ``status_p``, or hold reads until a fresh round. Keeping the rounds running through ``apb_presetn`` takes the last reset out of the handshake, which then stays unknown in a four-state simulation, and a reset only while both resets are low needs a new gate and still stops the rounds with a stale snapshot. Resetting the acknowledge with the core refusal flag in place of ``rst_p`` needs no cell, but it stops the rounds in ``rst_n`` alone, and ``test=reset_status`` then fails as on release 1.1. A reset of ``status_p`` adds a gate to each of its 42 bits. An alternative without the acknowledge's reset and with ``rst_f`` parking the request passed the stability proof, but STATUS kept its old value through the reset at 12 of 24 falls of ``test=reset_status``. A valid flag that holds APB accesses until a fresh round was left out, because it changes the access timing after ``apb_presetn``.
     - Bench ``test=reset_both_core_first`` releases ``rst_n`` 0 to 15 pclk edges before ``apb_presetn`` in mid-sweep and passes on the ECO. Stale reads and refused core accesses were seen up to the 6th pclk edge after the release of ``apb_presetn``, against the 7 of the interface specification. It fails with two more flops on the STATUS request (``tests/cases/status_sync_fault.sh``). Bench ``test=reset_both_apb_first`` releases ``apb_presetn`` first and passes on the ECO, with stale reads after the release of ``rst_n`` at gaps of 1 and 2 pclk edges and none after the 6th edge after the release of ``apb_presetn``. It fails with the acknowledge also held low by the core refusal flag (``tests/cases/status_hold_fault.sh``). Power-up in either order is not simulated.
   * - E2
     - ``apb_presetn`` low around an ``rst_n`` pulse during a sweep: after the release of ``apb_presetn`` the first reads show the sweep as running and the locks as set, and a ``PAT_DATA`` write is refused.
     - minor
     - The same stated outcome as E1.
     - Bench ``test=reset_both_core_first`` and ``test=reset_both_apb_first`` (both pass), both with ``apb_presetn`` falling up to two pclk edges before ``rst_n`` during a sweep, as under E1.
   * - E3
     - Power-up with ``rst_n`` alone, ``apb_presetn`` never low: the request stays unknown in a four-state simulation, since only ``apb_presetn`` makes the acknowledge known. Silicon starts the rounds from any state.
     - note
     - Both resets are asserted at power-up, as the integration notes ask.
     - ``scripts/reset_xcheck.sh`` on the ECO's RTL, with both resets
   * - E4
     - The plan says that control registers reset synchronously, and ``snapshot_request_f`` no longer does.
     - note
     - The plan's reset section names the exception and its reason.
     - none

The review found no fault in the original case after the fix, in ``apb_presetn`` alone, in the CMD write that waits for a fresh snapshot, in test mode and scan, or in the crossing's structure. It asked for the FF hold of the new path from the acknowledge synchronizer to be checked on the routed database.

Found sound
-----------

The first review also recomputed these and found no fault: the data organisation and memory sizes, macro sizes and pin edges against the kit's LEF, the south-edge pin density on M5, the port budgets, EDC to pass/fail within the six allowed cycles (counted then as three, and five at most in the plan, section Pipeline), the read-modify-write spacing, the crossing bound of one ck_f period, the shift-mode case analysis, and the cell and area arithmetic.

Clock tree of release 1.3
-------------------------

The leaf rule, the trunk as the only ck_f tree and the early-leaf repair on the global route were reviewed before the routed run r13b, by one reviewer who worked from the requirements, the plan and the change, and read no run record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The leaf rule's 36 nm wires on M2 and M3 lie outside the technology LEF's width table (18, 90, 162 nm and up), and the deck wants a V1 or V2 cut exactly as wide as the wire it sits on.
     - serious
     - The rule was removed before any detailed route.
     - Run r13b: DRC deck and routing rules pass without the rule
   * - T2
     - The repair pads early leaves up to the latest register, even when that register is over the 350 ps ceiling, and leaves 10 ps for routing, less than the estimate's worst difference.
     - serious
     - Not changed. Padding raises no register past the latest. The 10 ps were not enough: r13b read 77 ps of SS skew on the global route and 86 ps routed.
     - Run r13b, clock report at SS and FF (``signoff/pending``)
   * - T3
     - A delayed leaf can also carry SRAM clock buffers, test clock mux inputs, divider buffers or gates, which are aimed on their own.
     - serious
     - The repair leaves such a leaf alone (commit ec16b41). Both feeds padded in r13b drive only registers and ``clkload`` cells.
     - A query of r13b's global route under each ``clkbuf_skew`` buffer
   * - T4
     - The repair runs in func only, and shift hold and the test clock trees may move.
     - minor
     - Not changed. The shift session on the global route repairs shift hold after it.
     - Run r13b: shift setup and hold pass at SS, TT and FF, the shift port window passes (147 ps against 250 ps at SS), and the shift simulation of 16 chains passes
   * - T5
     - Wider leaves take three M2 or M3 tracks where the router counts two, in the dense south strip.
     - minor
     - Moot with T1.
     - none
   * - T6
     - The plan's resistance argument was wrong for leaves: the placement estimate times leaf nets with the signal wire, not the clock wire.
     - minor
     - The plan's clock tree section was corrected and now puts most of the difference in wire capacitance.
     - Trial tA, estimate and global route per net class
   * - T7
     - The delay buffer is sized on parasitics that the end of the incremental global route changes.
     - minor
     - Feeds are delayed whole. Each choice is judged again by the clock report on the written global route.
     - Trial on tB's global route: both feeds read at or above the 288 ps target on the written global route (``g_word[0]`` from 290 ps, ``g_word[2]`` from 300 ps)
   * - T8
     - The port repair after the early-leaf repair adds a stage without a check against the latest register, at SS only.
     - minor
     - Not changed.
     - Run r13b: the port windows pass at SS, TT and FF in both modes
   * - T9
     - No slew check on the chosen buffer.
     - minor
     - Not changed. The chosen cells were BUFx12 and BUFx16f.
     - Run r13b: clock pin slew fails at 29 pins (73.8 ps at TT). The worst is on a leaf of the west-arm tap, and the other 28 pins were not listed
   * - T10
     - The undo path destroys an inserted buffer in odb, behind the resizer.
     - minor
     - Not changed. It ran once on tB's global route and the session ended normally (FLW-0974).
     - none in a committed run
   * - T11
     - The plan says the SRAM clocks are balanced with their registers, while the stage aims them 50 ps early.
     - note
     - Not changed in this release.
     - none

Tap trim and ECO trim of release 1.4
------------------------------------

The tap trim of the tree stage (``flow/cts/tap_trim.tcl``) and the ECO's trim of a net that only lost loads (``flow/eco_trim.tcl``) were reviewed before the release run rel14 was judged, by one reviewer who worked from the requirements, the plan and the two changes.
The reviewer ran its cases on copies of rel13b's tree-stage and routed databases and of trial trim1's global route.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The trim moved only the tap onto the removed delay buffer's input and destroyed the buffer's net, but branch moves also hang branch roots on delay nets (four on rel13b's tree). In trial trim1 ``delaybuf_tap_27`` also fed the ``g_channel[1]`` window compare gate's branch, whose 408 registers lost their clock, and no flow check saw it.
     - serious
     - Every load moves to the input net, and the trim stops (FLW-905) when the count of clock pins below ck_f changes (commit 6a5e32e, found by us before the review and confirmed by it).
     - The first version's removal with the check stopped the tree stage (4,300 clock pins against 4,314). Runs rel14 and rel14d: 4,314 clock pins kept, 8,150 ck_f registers in the clock report, as in rel13b
   * - F2
     - The reference is the mean of all ck_f registers, read again each round, and it falls with each removal (310.1, 301.4 and 294.0 ps in rel14), so a tap 9.7 ps late in round 1 (tap 2) was trimmed in round 2, and tap 1 lost two buffers for 23 ps. The state after the last round is not logged.
     - minor
     - Not changed in 1.4. A reference fixed at the first round and a threshold of half a buffer's delay would trim less.
     - Runs rel14 and rel14d, FLW-0902 lines of ``4_1_cts.log`` (the same in both)
   * - F3
     - The trim comes after the divider aim, the SRAM schedule, the test clock feeds, the port leaves and the branch moves, which were aimed on the untrimmed tree, and nothing checks them again. On trim1's global route the ck_f to ck_q crossing rose from 61 to 74 ps and FF skew from 68 to 77 ps.
     - minor
     - Not changed. The trim moves no branch against its tap, and the global route repair sessions and the clock report come after it.
     - Run rel14d: on the global route ck_f skew 77 ps at SS and 70 ps at FF, and ck_f to ck_q 73 ps at SS. Routed, every line of the clock report passes at SS and FF (ck_f to ck_q 61 ps at SS against 48 ps in rel13), and the port windows pass in both modes at SS, TT and FF (shift 161.1 ps at SS against 148.9 ps)
   * - F4
     - The trimmed taps launch 20 to 36 ps earlier, which costs hold buffers.
     - minor
     - None needed beyond the count.
     - Run rel14d: the first repair session of the global route added 4,436 cells (4,345 hold buffers), and func hold at FF is +11.8 ps against +12.9 ps in rel13. rel13b's count of that session is not in its record, so the two were not compared
   * - F5
     - ``grt::clear_route_guides`` leaves the guides in the database (560,090 on a copy of the tree stage's database), so a later ``estimate_parasitics -global_routing`` on a tree-stage database would read the tree stage's route.
     - note
     - Not changed. The global route stage routes again from scratch, and no step reads the tree stage's guides.
     - none
   * - F6
     - The tree stage's database already holds the layer settings from the floorplan, so repeating them is redundant, and this global route runs without ``pin_access`` and with congestion allowed, unlike the global route stage.
     - note
     - Not changed. The values equal the platform's.
     - none
   * - F7
     - A net left with its driver alone (a flop, macro or busy gate that the sweep keeps) passed the lost-loads test, the trim kept nothing, and the check then stopped the ECO (30 of 30 sampled nets of rel13b).
     - serious
     - Such a net loses its wires and goes to neither list (FLW-1048), after rel14.
     - none in the ECO of 1.4, whose trimmed net keeps 34 loads
   * - F8
     - The held route's load check built its box from routed and released nets only, so a new marker at a trimmed net's cut was never judged.
     - minor
     - The trimmed nets join the box, and a marker at a trimmed net that the frozen database does not have stops the ECO (FLW-1049), after rel14.
     - Run rel14d: one round, 82 markers of the checked boxes the frozen database's own, none new, and sign-off DRC of the ECO level passes
   * - F9
     - Any port counts as a driver, so a net that lost its driving pin but has an output port would be trimmed undriven.
     - note
     - Not changed. The sweep skips nets with ports, and the edit moves input pins only.
     - none
   * - F10
     - ``tests/cases/eco_trim_fault.sh`` ran in no target, and it does not cover a segment that runs past its last contact.
     - note
     - The functional ECO runs it on the frozen database (after rel14). The third fault is not covered.
     - ``tests/cases/eco_trim_fault.sh``, run by the functional ECO in rel14d (passed)

The review found the ECO trim's decoding and rewriting exact on 500 sampled nets of rel13b's routed database (kinds, shapes, wire types and rules equal), and trims of one or two lost loads on 500 and 258 nets without a fault.
It did not check routed DRC, LVS or antennas of a trimmed net, the shift mode after the tap trim, or the trim's run time.
The cut spacing stage (``flow/eco_cut_spacing.tcl``), added after rel14, was not part of this review and has had no review of its own.
