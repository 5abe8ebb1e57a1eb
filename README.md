# Warmouth-WTE

Warmouth-WTE is the write-training engine for one x32 GDDR7 device.
In every ck_f cycle it sends 1,024 write bits to the PHY from per-DQ PRBS generators or a buffer of 64 patterns, and it checks the CRC-8 of each 128-bit burst against the EDC bits that the device returns.
A window compare over 24 bit offsets finds the return latency.
A sweep sequencer then steps one DQ per channel through delay and Vref codes, and an error accumulator keeps 8-bit saturating fail counts for 32 DQ, two PAM3 eyes, 32 delays and 16 Vref codes.
The block is one flat level, `wte`, in ASAP7 at 1.0625 GHz with ck_h and ck_q divided on the block, and it holds 13 SRAM macros on an L-shaped die around the command scheduler.
Its ports and registers are specified in Warmouth-WTE interface, and its integration is described in Warmouth-WTE integration notes.

![wte after routing, release run rel15c](doc/images/wte_routed.png)

**Release 1.5 is signed off.** Release run rel15c ended `SIGNOFF PASS wte: 27 passed` with every own check passing, and `signoff run --release` passed on it.
Each release is described in Warmouth-WTE release notes.

Release 1.5 mends four port faults of 1.4 in the RTL (a PAT_DATA read served from another word, locks kept after a STOP, PAT_DATA and MAP_DATA refused on the command-done interrupt, and the interrupt's timing against STATUS) and puts a flop of its own clock after the ck_f and pclk reset synchronizers.
It takes the STATUS change of the functional ECO of releases 1.2 to 1.4 into the RTL, so it has one level.
The ECO's own files (`eco/status_snapshot_reset.patch`, `flow/eco_functional.tcl`, `flow/eco_registers.py`, `flow/eco_cones.py`, `flow/eco_trim.tcl`, `tests/cases/eco_trim_fault.*` and `signoff/wte_eco.toml`) stay in the tree outside the build and CI, and they run at commit 86301f1 (release 1.4).

## Targets and results

Figures come from release run rel15c, `make signoff THREADS=8` in a fresh clone of commit 40abcf5 with an empty `build/`, unless another run is named. Its record in `runs/` is "Release 1.5: runs rel15 and rel15c, with trial r15a and rerun rel15b".
Figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained write rate | 8 bursts per ck_f cycle | 8.000 over 5,078 sweep cycles | rel15c, `test=workload` |
| size at first synthesis | about 50,000 instances | 50,027 (46,405 without buffers and ties) at `COMPARE_OFFSETS` 24 | synthesis count, ed2e613 |
| RTL at synthesis | | 51,075 cells | rel15c |
| utilization over the L | 52% starting | 54.9% routed | rel15c |
| die | L in a square of side S | S = 255.96 um, L of 49,137 um2, box 65,516 um2 (goal 64,650 to 65,910) | rel15c |
| SLVT share | at most 35% of cells | 8.5% of 62,044 | rel15c |
| setup, func, SS, TT, FF | slack at least 0 | +7.1 (estimate, SRAM pin), +239.2, +301.6 ps | rel15c |
| hold, func, SS, TT, FF | slack at least 0 | +29.7, +18.1, +7.3 ps | rel15c |
| setup, shift, SS, TT, FF | slack at least 0 | +1,404.1, +1,832.3, +2,074.0 ps | rel15c |
| hold, shift, SS, TT, FF | slack at least 0 | +29.7, +18.1, +7.3 ps | rel15c |
| ck_f insertion, SS | at most 350 ps | 250 to 328 ps, mean 295 ps (FF 171 to 239 ps) | rel15c |
| ck_h and ck_q insertion, SS | at most 420 ps | 336 ps and 329 to 333 ps | rel15c |
| skew within ck_f, SS and FF | at most 80 ps | 79 ps and 68 ps | rel15c |
| skew within pclk, SS and FF | at most 80 ps | 59 ps and 44 ps | rel15c |
| crossing pairs to ck_h and ck_q, SS | at most 80 ps, aim 20 ps | ck_f to ck_h 59 ps and back 62 ps, ck_f to ck_q 49 ps and back 25 ps; at FF all within 25 ps | rel15c |
| clock pin slew, TT | at most 60 ps | 41.6 ps, 0 of 9,551 pins over | rel15c |
| port registers around the mean arrival | within 47.05 ps (func), 250 ps (shift) | func 21.5, 18.4, 19.2 ps and shift 143.4, 111.7, 95.3 ps at SS, TT, FF | rel15c |
| slew and capacitance | at most 320 ps and 23.04 fF | 300 ps at SS, 16.41 fF | rel15c |
| static IR drop per rail | at most 3% | 2.67% on VDD, 2.25% on VSS at 77.1 mW (estimate) | rel15c |
| overflow, DRC, LVS | none | 0 overflow, 0 router violations, DRC and LVS pass | rel15c |
| EDC arrival to pass/fail | at most 6 ck_f cycles | at most 5 cycles (E0 to E4), by construction | Warmouth-WTE plan, section Pipeline (ed2e613) |

## Status

Closed:

- rel15c ends `SIGNOFF PASS wte: 27 passed` with `signoff/wte.toml` (and `SIGNOFF PASS wte: 28 passed` with `--release`), and every own check passes: scan chains, shift simulation, clock report at SS and FF, SLVT share, utilization, four-state reset run, SRAM enables in shift, and the reset retiming check (5 synchronizers, each retimed by one flop of its own clock) with its bad input.
- The threshold swaps of the eco stage move the divided clocks' own cells to faster twins while a crossing pair is further apart than 20 ps. In rel15c this made ck_h's test-mode mux SLVT, and the pairs to and from ck_h went from 80 and 83 ps (rel15) to 59 and 62 ps.
- The self-checking testbench has twelve runs. `test=pat_read_tag`, `test=stop_search` and `test=irq_access` fail on release 1.4's RTL (130, 64 and 87 failures) and pass now, and `scripts/reset_retime.py` fails on 1.4's netlist. The four surviving mutants of the draw (9, 23, 101 and 106) have formal checks, rerun on this RTL.
- Three hand mutants of the interrupt and `cmd_valid` lines are caught: one by `test=irq_reload`, the others by `scripts/irq_power_up_proof.sh` and `scripts/cmd_valid_reset_proof.sh` (Warmouth-WTE verification, section Interrupt and command port mutants).
- Two runs within `test=status_resets` cover accesses just after both resets. `test=reset_both_early_access` checks that an access set up on one of the first 3 pclk edges after both resets waits for the 4th edge and is refused or served as the refusal window of `rst_n` stands there. `test=reset_both_cmd_write` checks that after a CMD write made just after both resets no STATUS read shows the state from before them. Both pass on the current RTL, and each fails on its bad copies of the RTL (Warmouth-WTE verification, section Reset runs).
- `make views` on rel15c's database wrote the hand-off views, and each Liberty model passed 14 of 14 figures at SS, TT and FF.
- `.ci/run` from a fresh clone of e3ab99b with an empty HOME ended "27 passed, 0 failed" in 1,026 s with `CI_CORES=4`.

Open:

| item | figure and run |
|---|---|
| crossing pairs against the 20 ps aim | ck_f to ck_h 59 ps and back 62 ps, ck_f to ck_q 49 ps and back 25 ps at SS (rel15c); the ck_q mux stays RVT, because a faster one costs shift hold at the sideband registers |
| clock wire estimate against the global route | ck_f +12.6 ps mean and +44.4 ps worst at SS against aims of 5 and 15 ps (`scripts/rc_compare.tcl` on rel15's global route, which is the same database as rel15c's) |
| equivalence of the netlist to the RTL | the prover left 7 of 32,384 compare points undecided in release1 (Warmouth-WTE verification, section Equivalence) |
| cut spacing seen only by the deck | V1.S.2 between a router via and a cell pin's V1 is not checked by the router, so the cut spacing stage reroutes such nets after the threshold swaps (4 nets in rel15c, in two rounds) |
| interrupt after a reset in mid-operation | the power-up proof is the only check that tells the `done_pending` mutant apart, and the proofs run on the RTL only (Warmouth-WTE verification, section Not covered) |

## Building and testing

The CI command `.ci/run` installs what is missing, checks the machine's tools and runs `make ci`, which ends with a pass/fail count.
`make ci` runs the model's tests, `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it, the floorplan and scan check, the reset retiming check, and our proofs and checkers with their bad inputs.

`make signoff` builds the level to GDS where needed (`THREADS`, default 8) and runs `signoff run signoff/wte.toml --record` and every own check, and fails if any check fails. rel15c took 2 h 48 min from an empty `build/`.

`make views` writes GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF and both modes' SDC into `build/views`, and checks each Liberty model against the block's timing.

The flow stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` and `eco`, and each reruns when the content of its inputs changes.
Other targets are `make cut-spacing`, `check-floorplan`, `test-checks`, `report`, `picture-routed`, `picture-clock` and `count-cells OFFSETS=N`.

Tools:

- `signoff`, the machine's sign-off command, which is not part of this repository. Only a `make signoff` run that gives SIGNOFF PASS, with every own check passing, signs the block off.
- OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3, GNU make, git, patch and flock.
