# Warmouth-WTE

Warmouth-WTE is the write-training engine for one x32 GDDR7 device.
It streams 1,024 write bits per ck_f cycle to the PHY from per-DQ PRBS generators or a 64-pattern buffer, computes the CRC-8 of every 128-bit burst, and compares it with the EDC bits that the device returns.
A window compare over 24 bit offsets finds the return latency, and a sweep sequencer steps one DQ per channel through delay and Vref codes while an error accumulator keeps 8-bit fail counts in an eye map of 32 DQ, two PAM3 eyes, 32 delays and 16 Vref codes.
The block is one flat level, `wte`, in ASAP7 at 1.0625 GHz, with ck_h and ck_q divided on the block and 13 SRAM macros, on an L-shaped die around the command scheduler.

![wte after routing](doc/images/wte_routed.png)

## Release 1.0

Release 1.0 is commit 7100e72. The release run, release1 (`runs/release1.rst`), ran `make signoff` in a fresh clone of it with `build/` empty and rebuilt the level from RTL to GDS in 3 h 43 min on 8 threads.
It ended `SIGNOFF OPEN wte (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and `make signoff` failed on our own clock report at SS and FF.
**The block is not signed off.** Setup and hold pass in func and shift at SS, TT and FF, and so does the port window; clock pin slew fails on one leaf at TT, and our clock report fails on ck_f insertion, skew within ck_f and pclk, and the crossing pairs.
The commits up to d3ec4c3 change neither the design nor the flow's default settings. They add a formal check behind mutant 9, an own check that the macro enables are untimed in shift (run on release1's database afterwards), the spread repair for wide clock leaves (off by default, trial leaf1), records and documents.

The later commits change the clock tree stage, so `make` no longer rebuilds release1's layout. Every clock gate is cloned into the leaves of its own branch, the branches are moved by arrival with a level removed or added where no trunk fits, the late arms of ck_f work again, and one BUFx16f beside each divided clock's mux drives its leaf buffers (`runs/cts_clones.rst`). The new tree has been built on release1's placement at the tree stage (trials t1 to t31) and through the global route (run grt1), with placement estimates. No layout has been detail-routed with it yet, so every figure below is still release1's.

## Targets and results

Every figure names the run that made it and the commit of the sources it ran on; the runs are recorded in `runs/`.
Figures that rest on the SRAMs' typical-only views are estimates.
RTL freeze is at commit dbb915e: from there on an RTL change needs a reason from a report, a review or a failing test. The last change (eye-map pair word registers and SRAM enables held off in shift) answered route2's setup and hold reports.
Unless the table says otherwise, a figure comes from release1 on commit 7100e72, whose layout equals route5's (`runs/route5.rst`) with three threshold swaps of the ECO.

| target | specification | measured | run |
|---|---|---|---|
| sustained write rate | 8 bursts per ck_f cycle | 8.000 over 5,079 sweep cycles | bench `test=workload` in release1 |
| size at first synthesis | about 50,000 instances | 50,027 (46,405 without buffers and ties) at `COMPARE_OFFSETS` 24 | `runs/synth_cell_counts.rst` (ed2e613) |
| size of the frozen RTL at synthesis | about 50,000 instances | 51,346 cells, 47,546 logic cells | release1 (size check) |
| instances after the tree and the global route's repair | counted beside synthesis | 68,158 after the tree, 73,013 after the global route's repair, 64,904 placed cells in the final database without fill and taps | release1 |
| utilization over the L | 52% starting | 52.2% placed (place14), 55.2% routed | release1 |
| die | L in a square of side S | S = 255.96 um, L of 49,137 um2 (bounding box 65,515.5 um2, inside the outline goal of 64,650 to 65,910 um2) | release1 |
| SLVT share | at most 35% of cells | 9.2% | release1 |
| setup, func, SS, TT, FF, 5% OCV | slack at least 0 | +9.2 ps (estimate, at an SRAM pin), +280.8 ps, +342.0 ps | release1 |
| hold, func, SS, TT, FF | slack at least 0 | +16.4 ps, +18.6 ps, +10.9 ps | release1 |
| setup, shift, SS, TT, FF | slack at least 0 | +1,682.2 ps, +2,026.1 ps, +2,223.2 ps | release1 |
| hold, shift, SS, TT, FF | slack at least 0 | +16.4 ps, +18.6 ps, +11.3 ps | release1 |
| ck_f insertion, SS | at most 350 ps | mean 303 ps, **latest register 364 ps** (route5: 381 ps) | release1, `scripts/clock_report.tcl` |
| ck_h and ck_q insertion, SS | at most 420 ps | 356 ps and 378 ps | release1, `scripts/clock_report.tcl` |
| skew within ck_f, SS | at most 80 ps | **104 ps** (87 ps at FF); pclk **110 ps** (92 ps at FF) | release1, `scripts/clock_report.tcl` |
| skew between ck_f and ck_h, ck_q crossing registers, SS | at most 80 ps, aim 20 ps | **94 ps and 111 ps** (89 and 97 ps the other way); at FF at most 42 ps | release1, `scripts/clock_report.tcl` |
| clock pin slew | at most 60 ps at TT | **73.3 ps**, 9 of 9,550 pins, all on one leaf | release1 |
| port registers around the mean arrival | within 47 ps (func), 250 ps (shift) | both pass; func ck_f 46.4, 45.4 and 45.3 ps at SS, TT and FF, 0 of 1,118 over (route5: 66.1 ps at SS) | release1 |
| slew and capacitance | at most 320 ps, 23.04 fF | both pass (319.4 ps at FF, 15.2 fF) | release1 |
| static IR drop per rail | at most 3% | 2.66% on VDD, 2.26% on VSS at 76.0 mW (estimate) | release1 |
| global route overflow, DRC, LVS | none | 0 overflow, 0 router violations, DRC, routing rules and LVS pass | release1 |
| EDC arrival to pass/fail | at most 6 ck_f cycles | 3 cycles (E0 to E2), by construction | `doc/plan.rst` (ed2e613) |

## Status

Closed:

- Specification (`doc/interface.rst`), plan with its table of timing exceptions (`doc/plan.rst`), review table (`doc/design_review.rst`), verification note (`doc/verification.rst`), integration notes (`doc/integration.rst`, on release1) and reference model (`model/`).
- RTL of every unit at full size, frozen at dbb915e, and a self-checking testbench of nine runs written from the specification. The port-gate assertions behind the func false path count their checks and report them at the end of every run.
- Setup and hold in func and in shift at SS, TT and FF, and the func port window at every corner (release1).
- The ECO on the routed database swaps cells between their RVT, LVT and SLVT twins, which share every routing-layer shape, so it needs no new route (`flow/eco_vt.tcl`, `runs/eco.rst`). Each swap is kept only if the path gains and the other kind of slack, in both modes, keeps its margin. It also moves the clock gates above late ck_f port registers to faster twins: in release1 the settings gate went from RVT to SLVT and the APB response gate to LVT.
- The eye-map access checker (`scripts/map_check.sh`) binds an assertion that at most one map access is outstanding into the error accumulator and counts it on all nine bench runs (192 checks in the workload); it fails on its bad inputs.
- Every surviving mutant has a formal check. Mutants 106 and 101 are proven invisible at the ports by induction (`scripts/mutant_prdata_equiv.sh`, `scripts/mutant_bank_equiv.sh`; the second assumes pclk edges at least 4 ck_f edges apart), mutant 23's reset round is proven as stable as the original's (`scripts/mutant_reset_snapshot.sh`), and mutant 9's early reset release is proven to show only in the timing of the status rounds (`scripts/mutant_reset_sync_equiv.sh`). Each check fails on edits that a port shows.
- `.ci/run` from a fresh clone of eaed69c with an empty HOME and `THREADS=4`, beside the release run, ended "17 passed, 0 failed" after 2,776 s of steps (46 min).
- Every chain starts and ends on a ck_f register, so no scan port meets a pclk, ck_h or ck_q register, and the crossings pass without an entry for chain ends.
- Slew and capacitance, crossings, equivalence, the gate-level bench on the final netlist (18 of 18), IR drop and the mutant draw pass in release1. The equivalence check against the RTL passes without a full proof, because the prover left 7 of its 32,384 compare points undecided. These rest on 64 random runs of 20,000 cycles and not on a proof. They are bits of `u_crc8.partial`, the first CRC-8 stage, three in `g_channel[1]` and two each in `g_channel[2]` and `g_channel[3]`, and are listed in Warmouth-WTE verification, section Equivalence.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF and both modes' SDC, each Liberty held to the block's own timing.

Open:

- Clock pin slew, 73.3 ps at TT against 60 ps on 9 pins, all on the leaf `clkbuf_4_1__f_u_sweep_sequencer.settings_clock`, whose registers lie spread over about 80 by 60 um. Three attempts missed it: moving leaf buffers to their registers at the global route (route4, 86.5 ps), threshold swaps, which cannot help a leaf that is already a BUFx16f SLVT (vt6), and copies of the leaf buffer at the far register groups (trial leaf1, routed after the release: 60.5 ps on 6 pins of a leaf whose registers lie within 40 um, but the ck_f port window then misses by 0.75 ps at SS, `runs/eco.rst`).
- Clock leaves run on M2 and M3, at about twice the resistance that the tree is sized for, while the trunks run on M4 and M5 as the platform's settings ask for clock nets. The cause is in OpenROAD's global router: it gives the clock layer range only to clock nets that reach no register, and a net that drives register clock pins takes the signal layers (OpenROAD pull request "grt: layer restrictions"). The installed router still has that test (`isNonLeafClock`); its source was not read. Wider leaf wires by a non-default rule have not been tried.
- Our clock report at SS: latest ck_f register 364 ps against 350 ps, skew within ck_f 104 ps and within pclk 110 ps, and the crossing pairs 89 to 111 ps, against 80 ps. At FF the skews are 87 and 92 ps and the pairs pass 80 ps but not the 20 ps aim. The gated branches of ck_f arrive up to 43 ps after the latest ungated register (321 ps), the latest below the APB response gate (364 ps), and ck_q's path through the divider is about 100 ps longer than ck_f's mean.
- The new tree stage, run through the global route on release1's placement (run grt1, placement estimates, not detail-routed), brings the crossing pairs inside 80 ps (68, 66, 77 and 65 ps at SS) and the worst register clock pin slew at TT from 102.5 to 47.9 ps, with setup and hold at the global route as release1's (func SS +20.4 and +33.0 ps, FF hold +20.0 ps). It still misses ck_f's skew (96 ps at SS, 89 ps at FF) and latest register (361 ps), and pclk's skew sits at the 80 ps limit at SS (58 ps at FF). The ungated ck_f registers alone span 78 ps, since the ends of the south arm come about 40 ps after its middle: the trunk along the L proposed in the record of route2's clock arrival by sink class (`runs/clock_classes.rst`) is not built yet. Leaf wires with the resistance that routing gives them are not tried either.
- The rerouting ECO (`flow/eco.tcl`, `flow/eco_route.tcl`) stays off: on route2 its detailed route found hundreds of thousands of violations (`runs/eco.rst`). Only threshold swaps run on the routed database.
- Mutant 9 stays invisible only by a small margin: with 2 pclk edges while `rst_n` is low, it takes an APB core request raised during the reset. The specified 32 ck_f cycles of reset cover 3 edges of the 10 ns pclk with 0.11 ns to spare (`doc/verification.rst`).
- The check behind mutant 23 found a weakness in the RTL, which is frozen and keeps it: if `rst_n` falls while pclk waits to take a STATUS round, one STATUS read can mix old and reset values (`doc/verification.rst`, the gaps of the timing exceptions).
- `signoff run signoff/wte.toml --release` was not run, since the block is not signed off.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks, `signoff run --early` on the placed database, the floorplan and scan check, the proof that `scan_en` holds every SRAM enable low, the eye-map access checker on every bench run, and the checks behind mutants 106, 101, 23 and 9, each of the last six with its bad inputs, and ends with a pass/fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` (final report and GDS, after the threshold-swap ECO of `VT_RUNS` and the rerouting ECO when `ECO_RUNS` names its sessions), `make eco`, `make views`, `make signoff`, `make report`, `make picture`, `make picture-routed`, `make check-floorplan`, `make test-checks` and `make count-cells OFFSETS=N`.
`make signoff` builds the level to GDS where needed, then runs `signoff run signoff/wte.toml --record --out build/signoff/wte` and every own check (chains, shift simulation, clock report at SS and FF, SLVT share, utilization, four-state reset run, macro enables untimed in shift), and fails if any of them fails.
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
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface specification, review table |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each own check must fail on |
