# Warmouth-WTE

Warmouth-WTE is the write-training engine for one x32 GDDR7 device.
It streams 1,024 write bits per ck_f cycle to the PHY from per-DQ PRBS generators or a 64-pattern buffer, computes the CRC-8 of every 128-bit burst, and compares it with the EDC bits that the device returns.
A window compare over 24 bit offsets finds the return latency, and a sweep sequencer steps one DQ per channel through delay and Vref codes while an error accumulator keeps 8-bit fail counts in an eye map of 32 DQ, two PAM3 eyes, 32 delays and 16 Vref codes.
The block is one flat level, `wte`, in ASAP7 at 1.0625 GHz, with ck_h and ck_q divided on the block and 13 SRAM macros, on an L-shaped die around the command scheduler.

![wte after routing](doc/images/wte_routed.png)

## Release 1.1 candidate (not signed off)

The release run of 1.1, rel11 (`runs/release11.rst`), ran `make signoff` in a fresh clone of commit ec91d84 with `build/` empty and rebuilt the level from RTL to GDS in 2 h 26 min on 8 threads, with the gate-clone clock tree (`runs/cts_clones.rst`).
It ended `SIGNOFF FAIL wte (not signed off): 26 passed; failed: clocks`, where the one failing item was a stale pending row: clock pin slew, open in release1, passes at 54.15 ps against 60 ps. With the row removed, `signoff run` on the same database ended `SIGNOFF PASS wte: 28 passed`.
**Release 1.1 is not signed off**, because our own clock report fails: ck_f's latest register at 370 ps against 350 ps and its skew at 116 ps (SS) and 106 ps (FF) against 80 ps, and pclk's skew at 84 ps at SS. No `--release` run was made and no tag 1.1 exists. Release 1.0 (commit 7100e72, run release1, `runs/release1.rst`) also ended not signed off.
The best routed database is now rel13's (section Release 1.3 candidate).


## Release 1.2: functional ECO for the STATUS read at an rst_n assertion (not signed off)

In release 1.1, an `rst_n` assertion while pclk waits to take a STATUS round clears the snapshot request, so ck_f may capture a new snapshot while pclk takes it, and one STATUS read can mix old and reset values. The rounds then stop, and STATUS keeps its old value through the reset.
The ECO fixes this on the routed database, with the frozen RTL and scripts left as they are. `eco/status_snapshot_reset.patch` removes the reset of `snapshot_request_f`, which then follows the inverted acknowledge, and adds the bench run `test=reset_status`. `make functional-eco` synthesizes the patched copy, finds the changed register, copies its cone into the routed database (here no cell: the data pin moves to the synchronizer's output, and one AND gate goes), and routes the changed nets with every other wire held (`flow/eco_held_route.tcl`).
The pins, outline, placement and clock tree stay as they were, and STATUS now reads 0 from the ninth pclk edge after the fall of `rst_n`. After both resets, in either order, STATUS and LOCK_OFFSET can show the state from before them up to the 7th pclk edge after the release of `apb_presetn` (interface specification, section Both resets).

- Proof: `scripts/mutant_reset_snapshot.sh` proves the ECO's snapshot stable with `rst_n` and `apb_presetn` free; release 1.1 gives a counterexample at step 19.
- Bench: `test=reset_status` passes on the ECO at 24 phases and fails on release 1.1 at 21 of them (`tests/cases/status_reset_fault.sh`).
- Run eco1 (`runs/eco1.rst`) on the rebuilt rel11 database: 0 cells added, 1 removed, 2 nets rewired, 25 min of detailed route. `signoff run signoff/wte_eco.toml` ended `SIGNOFF OPEN wte-eco (not signed off): 28 passed; open: goals`, where the open goal is 129 nets rerouted against 10. The router rerouted clock nets across the die that a new router session flags in the frozen route. The frozen-layout check passes. Worst slack: func setup +4.7 ps at SS, hold +10.8 ps at FF.
- Runs eco2a and eco2b (`runs/eco2.rst`): the changed nets are routed in a scratch session with the other 65,662 nets held as special wires, in 58 s of detailed route, and their wiring is spliced into the patched DEF. A held net that the router's checker then finds too close is released for a second round (two in eco2b). Sign-off counts 3 nets rerouted against 10, and func timing equals the frozen design's (setup +5.3 ps at SS, hold +10.8 ps at FF). A new router session flags 173 pin vias of the clock nets with a non-default rule, because the database keeps no taper for vias, and eco1's whole-database route had rerouted those nets.
- Release run rel12 (`runs/release12.rst`): `make signoff THREADS=8` in a fresh clone of be059be with `build/` empty, 2 h 37 min, rebuilt release 1.1's database, applied the ECO and signed off both: `SIGNOFF PASS wte: 27 passed` and `SIGNOFF OPEN wte-eco (not signed off): 27 passed; open: goals`, with every figure equal to eco1's.
- **Release 1.2 is not signed off**: the ECO's sign-off passed with the held route (eco2b, `SIGNOFF PASS wte-eco: 30 passed`) before the patch gained the reset-order runs below, but our clock report fails for both levels as in 1.1 (eco1's ECO: ck_f 371 ps, skew 117 ps at SS), and our own checks and a release run have not been repeated on eco2b. No `--release` run was made and no tag 1.2 exists.
- The patch also carries `test=reset_both_core_first` and `test=reset_both_apb_first`, which release the two resets 0 to 15 pclk edges apart in each order, and both pass. The apb-first run was first written to a rule that releasing `apb_presetn` no later than `rst_n` avoids stale reads, and it failed at gaps of 1 and 2 pclk edges, because the status rounds restart only on the release of `apb_presetn`. The rule was dropped, and the specification now gives the same outcome for both orders. The RTL is unchanged. On the ECO's copy, coverage (lines 99.0%, branches 97.8%) and the mutant draw (28 of 30, 18 of 20 in control, the same four survivors) pass.

## Release 1.3 candidate (not signed off)

The ck_f trunk along the L is the only ck_f tree, and the tree stage is one short file per step under `flow/cts/` (1,186 lines in 16 files, against 1,404 in the two files and the divider session of 1.1; record "The tree stage in one file per step").
Trees are judged on the global route's parasitics, and the repair sessions on the global route move leaf buffers to their registers, delay early leaves, copy wide leaves and repair slew after the hold buffers (`flow/eco.tcl`; trial t1 in `runs/release13.rst`).
A rule of double width on the M2 and M3 leaf wires was tried at the global route and removed, since 36 nm lies outside the kit's width table for those layers (`runs/tree13.rst`).

The release run rel13 (`runs/release13.rst`) ran `make signoff THREADS=8` in a fresh clone of 183ccb0 with `build/` empty. It rebuilt the level to GDS and stopped in the functional ECO's held route, before any sign-off; the frozen design's sign-off and own checks then ran in the same clone on the same database.
The release run rel13b ran the same in a fresh clone of e660ad7, the checkout's flow, from 09:18 to 11:33 UTC on 2026-12-23: `SIGNOFF PASS wte: 27 passed` for the frozen design, our clock report failing at SS on ck_f's latest register alone (351 ps against 350; skew 76 ps), and the functional ECO not built (`sign-off failed: clock-report-ss eco:functional-eco`).

![rel13's ck_f tree, trunk red, branches blue, leaf nets green](doc/images/wte_clock.png)

- Frozen design, rel13: `SIGNOFF PASS wte: 27 passed` (with `--record`; 28 passed without it). Setup and hold pass in both modes at SS, TT and FF (func setup +7.4 ps at SS, hold +12.9 ps at FF), clock pin slew is 41.0 ps at TT (r13b 73.8 ps), signal slew 292.5 ps at SS (r13b 337.7 ps), the func port window 33.5, 25.7 and 23.6 ps at SS, TT and FF, IR drop 2.66%, utilization 54.8%, SLVT share 9.7%.
- Our clock report, rel13, SS: ck_f 265 to 351 ps, mean 315 ps, **latest 351 ps** against 350 and **skew 86 ps** against 80 (rel11 370 and 116 ps); pclk skew 51 ps; crossing pairs at most 63 ps. FF passes every line (ck_f skew 71 ps).
- Trial p2 (commit 2ed1100, from rel13's routed database) and rel13b: a skew repair in the threshold-swap ECO moved 12 clock cells above the earliest ck_f registers to slower twins. ck_f's skew at SS fell to 76 ps and passes; the latest register stays at 351 ps, since every clock cell of the tree is already SLVT. `SIGNOFF PASS wte: 27 passed`, and every own check passes but that one line.
- The functional ECO was not built on 1.3's database. Its held route routes the 2 changed nets, but the router does not check corner spacing against held wires, and releasing the held nets that the load's check finds too close grew to 14 nets in five rounds in p2. The ECO's sign-off (`signoff/wte_eco.toml`) was therefore not run on 1.3; its last run is r13b-eco's (`runs/tree13.rst`).
- **1.3 is not signed off**: the clock report's ck_f insertion misses by about 1 ps at SS, and the ECO level has no database. No `make views` and no `--release` run were made, and no tag 1.3 exists.

## Targets and results

Every figure names the run that made it and the commit of the sources it ran on; the runs are recorded in `runs/`.
Figures that rest on the SRAMs' typical-only views are estimates.
RTL freeze is at commit dbb915e: from there on an RTL change needs a reason from a report, a review or a failing test. The last change (eye-map pair word registers and SRAM enables held off in shift) answered route2's setup and hold reports.
Unless the table says otherwise, a figure comes from the frozen design of rel13 on commit 183ccb0 (`runs/release13.rst`).

| target | specification | measured | run |
|---|---|---|---|
| sustained write rate | 8 bursts per ck_f cycle | 8.000 over 5,079 sweep cycles | bench `test=workload` in rel13 |
| size at first synthesis | about 50,000 instances | 50,027 (46,405 without buffers and ties) at `COMPARE_OFFSETS` 24 | `runs/synth_cell_counts.rst` (ed2e613) |
| size of the frozen RTL at synthesis | about 50,000 instances | 51,346 cells, 47,546 logic cells | rel13 (size check) |
| instances after the tree and the global route's repair | counted beside synthesis | 61,225 after the tree, 69,998 after the global route's repair, 61,889 cells in the final database (rel11: 61,251, 71,742 and 63,633) | rel13 |
| utilization over the L | 52% starting | 52.2% placed (place14), 54.8% routed | rel13 |
| die | L in a square of side S | S = 255.96 um, L of 49,137 um2 (bounding box 65,516 um2, inside the outline goal of 64,650 to 65,910 um2) | rel13 |
| SLVT share | at most 35% of cells | 9.7% | rel13 |
| setup, func, SS, TT, FF, 5% OCV | slack at least 0 | +7.4 ps (estimate, at an SRAM pin), +213.8 ps, +289.9 ps | rel13 |
| hold, func, SS, TT, FF | slack at least 0 | +27.1 ps, +22.8 ps, +12.9 ps | rel13 |
| setup, shift, SS, TT, FF | slack at least 0 | +1,156.7 ps, +1,704.7 ps, +2,008.5 ps | rel13 |
| hold, shift, SS, TT, FF | slack at least 0 | +39.2 ps, +23.2 ps, +12.9 ps | rel13 |
| ck_f insertion, SS | at most 350 ps | mean 315 ps, **latest register 351 ps** (rel11: 370 ps; also 351 ps in rel13b) | rel13, `scripts/clock_report.tcl` |
| ck_h and ck_q insertion, SS | at most 420 ps | 355 ps and 349 ps | rel13, `scripts/clock_report.tcl` |
| skew within ck_f, SS | at most 80 ps | **86 ps** (71 ps at FF); pclk 51 ps (38 ps at FF); 76 ps at SS in rel13b (rel11: 116, 106 and 84 ps) | rel13, `scripts/clock_report.tcl` |
| skew between ck_f and ck_h, ck_q crossing registers, SS | at most 80 ps, aim 20 ps | 63 ps and 48 ps (56 and 23 ps the other way), aim missed; at FF at most 36 ps | rel13, `scripts/clock_report.tcl` |
| clock pin slew | at most 60 ps at TT | 41.0 ps, 0 of 9,550 pins over (rel11: 54.15 ps) | rel13 |
| port registers around the mean arrival | within 47 ps (func), 250 ps (shift) | both pass; func ck_f 33.5, 25.7 and 23.6 ps at SS, TT and FF, 0 of 1,118 over; shift ck_f 148.9, 118.2 and 100.9 ps | rel13 |
| slew and capacitance | at most 320 ps, 23.04 fF | both pass (292.5 ps at SS, 13.47 fF) | rel13 |
| static IR drop per rail | at most 3% | 2.66% on VDD, 2.25% on VSS at 77.7 mW (estimate) | rel13 |
| global route overflow, DRC, LVS | none | 0 overflow, 0 router violations, DRC, routing rules and LVS pass | rel13 |
| EDC arrival to pass/fail | at most 6 ck_f cycles | 3 cycles (E0 to E2), by construction | `doc/plan.rst` (ed2e613) |

## Status

Closed:

- Specification (`doc/interface.rst`), plan with its table of timing exceptions (`doc/plan.rst`), review table (`doc/design_review.rst`), verification note (`doc/verification.rst`), integration notes (`doc/integration.rst`, on release1) and reference model (`model/`).
- RTL of every unit at full size, frozen at dbb915e, and a self-checking testbench of nine runs written from the specification. The port-gate assertions behind the func false path count their checks and report them at the end of every run.
- Setup and hold in func and in shift at SS, TT and FF, the func port window at every corner and clock pin slew (rel11; the first three also in release1).
- The ECO on the routed database swaps cells between their RVT, LVT and SLVT twins, which share every routing-layer shape, so it needs no new route (`flow/eco_vt.tcl`, `runs/eco.rst`). Each swap is kept only if the path gains and the other kind of slack, in both modes, keeps its margin. It also moves the clock gates above late ck_f port registers to faster twins: in release1 the settings gate went from RVT to SLVT and the APB response gate to LVT.
- The eye-map access checker (`scripts/map_check.sh`) binds an assertion that at most one map access is outstanding into the error accumulator and counts it on all nine bench runs (192 checks in the workload); it fails on its bad inputs.
- Every surviving mutant has a formal check. Mutants 106 and 101 are proven invisible at the ports by induction (`scripts/mutant_prdata_equiv.sh`, `scripts/mutant_bank_equiv.sh`; the second assumes pclk edges at least 4 ck_f edges apart), mutant 23's reset round is proven as stable as the original's (`scripts/mutant_reset_snapshot.sh`), and mutant 9's early reset release is proven to show only in the timing of the status rounds (`scripts/mutant_reset_sync_equiv.sh`). Each check fails on edits that a port shows.
- `.ci/run` from a fresh clone of 183ccb0 with an empty HOME and `THREADS=6` ended "21 passed, 0 failed" after 1,838 s (31 min) on 2026-12-23, beside release run rel13 on the same machine; the commits after it change the routed-database ECO, `make signoff` and records, none of which CI runs. The run before, from a5ad547, ended "20 passed, 0 failed" after 1,580 s.
- Every chain starts and ends on a ck_f register, so no scan port meets a pclk, ck_h or ck_q register, and the crossings pass without an entry for chain ends.
- Slew and capacitance, crossings, equivalence, the gate-level bench on the final netlist (18 of 18), IR drop and the mutant draw pass in release1 and in rel11. The equivalence check against the RTL passes without a full proof, because the prover left 7 of its 32,384 compare points undecided. These rest on 64 random runs of 20,000 cycles and not on a proof. They are bits of `u_crc8.partial`, the first CRC-8 stage, three in `g_channel[1]` and two each in `g_channel[2]` and `g_channel[3]`, and are listed in Warmouth-WTE verification, section Equivalence.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF and both modes' SDC, each Liberty held to the block's own timing.

Open:

- Our clock report misses ck_f's insertion at SS in rel13 and in trial p2: the latest register at 351 ps against 350 ps, the write data port registers below the `g_channel[0]` write lane gate in the south-west tile, whose clones see the clock 7 to 42 ps later than the other write lanes' clones. Every clock buffer and gate is SLVT, so the threshold-swap ECO cannot make them earlier. ck_f's skew misses at SS in rel13 (86 ps) and passes in p2 and in the release run rel13b (76 ps).
- Clock leaves run on M2 and M3, because OpenROAD's global router gives the clock layer range only to clock nets that reach no register (`isNonLeafClock`). The placement estimate times them with the kit's signal wire, and most of the difference between estimate and global route is wire capacitance (plan, clock tree section). On rel13's global route, `scripts/rc_compare.tcl` puts ck_f 6.2 ps later than the estimate on average at SS and at most 29.5 ps (rel11: 13.4 and 49.2 ps), against the aims of 5 and 15 ps. A double-width leaf rule is not allowed by the kit's width table.
- The functional ECO's held route does not converge on rel13's database (`runs/release13.rst`, section "The functional ECO's held route"). The router does not check corner spacing against the held special wires, and the nets that the load's check releases meet the next held nets when they are rerouted: 14 nets released in five rounds in trial p2 and 13 in rel13b, markers left; keep-out boxes in place of releases also stopped after five rounds. Not tried: routing the changed nets with the held nets kept regular and fixed, or rewiring only the branch of `net10271` that led to the removed gate.
- The timing ECO's rerouting sessions (`flow/eco.tcl`, `flow/eco_route.tcl`) stay off: on route2 their whole-die reroute found hundreds of thousands of violations (`runs/eco.rst`). The functional ECO's whole-database route (`WTE_ECO_ROUTE=whole`, run eco1) rerouted 129 nets where the edit needed 2.
- Mutant 9 stays invisible only by a small margin: with 2 pclk edges while `rst_n` is low, it takes an APB core request raised during the reset. The specified 32 ck_f cycles of reset cover 3 edges of the 10 ns pclk with 0.11 ns to spare (`doc/verification.rst`).
- The check behind mutant 23 found a weakness in the release 1.1 RTL, which is frozen and keeps it: if `rst_n` falls while pclk waits to take a STATUS round, one STATUS read can mix old and reset values (`doc/verification.rst`, the gaps of the timing exceptions). The functional ECO of release 1.2 fixes it. Its review (`doc/design_review.rst`, E1 and E2) found that with the ECO a change made by `rst_n` while `apb_presetn` is low shows only a few pclk cycles after `apb_presetn` rises, and a `PAT_DATA` or `MAP_DATA` access can be refused in that time. This is left as a reset-order rule, and no bench run drives that order.
- `signoff run signoff/wte.toml --release` was not run for 1.0, 1.1, 1.2 or 1.3, since none is signed off. `make views` was not run on rel11, r13b or rel13. The ECO on the routed database changes thresholds only.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`, the same function checks of the ECO's copy (`signoff/wte_eco.toml`) and the ECO's bench on the release 1.1 RTL as a bad input, the flow through global placement with its own checks, `signoff run --early` on the placed database, the floorplan and scan check, the proof that `scan_en` holds every SRAM enable low, the eye-map access checker on every bench run, and the checks behind mutants 106, 101, 23 and 9, each of the last six with its bad inputs, and ends with a pass/fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` (final report and GDS, after the threshold-swap ECO of `VT_RUNS` and the rerouting ECO when `ECO_RUNS` names its sessions), `make eco`, `make views`, `make signoff`, `make report`, `make picture`, `make picture-routed`, `make picture-clock`, `make check-floorplan`, `make test-checks` and `make count-cells OFFSETS=N`.
`make signoff` builds the level to GDS where needed, runs `signoff run signoff/wte.toml --record --out build/signoff/wte` and every own check (chains, shift simulation, clock report at SS and FF, SLVT share, utilization, four-state reset run, macro enables untimed in shift), then applies the functional ECO (`make functional-eco`) and runs the same for the ECO with `signoff/wte_eco.toml`, and fails if any of them fails or the ECO cannot be built.
`make eco-source` makes the ECO's patched copy of `rtl/`, `tb/` and `design.json` under `build/eco/source`, and `make eco-synth` synthesizes it.
Each flow stage reruns when the content of its inputs changes.

Tools: the installed `signoff` command, which is the project's sign-off and is not part of this repository; OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`); Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout; Python 3 and GNU make.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `wte` |
| `tb/` | testbench, device model, macro simulation models, four-state reset run |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS configuration and our own Tcl by stage |
| `scripts/` | own checks: floorplan and scan targets, chains, shift simulation, clock report, SLVT share, feed points, utilization, eye-map access checker, SRAM and mutant proofs |
| `signoff/` | sign-off configurations of the frozen design and the ECO, and the specification's limits |
| `eco/` | the functional ECO's patch to the RTL and the bench |
| `doc/` | plan, interface specification, review table |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each own check must fail on |
