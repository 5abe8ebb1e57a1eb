# Warmouth-WTE

Warmouth-WTE is the write-training engine for one x32 GDDR7 device.
In every ck_f cycle it sends 1,024 write bits to the PHY from per-DQ PRBS generators or a buffer of 64 patterns, and it checks the CRC-8 of each 128-bit burst against the EDC bits that the device returns.
A window compare over 24 bit offsets finds the return latency.
A sweep sequencer then steps one DQ per channel through delay and Vref codes, and an error accumulator keeps 8-bit saturating fail counts for 32 DQ, two PAM3 eyes, 32 delays and 16 Vref codes.
The block is one flat level, `wte`, in ASAP7 at 1.0625 GHz with ck_h and ck_q divided on the block, and it holds 13 SRAM macros on an L-shaped die around the command scheduler.
Its ports and registers are specified in Warmouth-WTE interface, and its integration is described in Warmouth-WTE integration notes.

![wte after routing, release run rel14d](doc/images/wte_routed.png)

**Release 1.4 is signed off.** Release run rel14d ended SIGNOFF PASS at both levels, the frozen design and its functional ECO, with every own check passing, and `signoff run --release` passed on both. The tag is 1.4.
Each release is described in Warmouth-WTE release notes.

## Targets and results

Figures come from release run rel14d, `make signoff THREADS=8` in a fresh clone of commit bf91bfc with an empty `build/`, unless another run is named. Its record in `runs/` is "Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut".
Figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained write rate | 8 bursts per ck_f cycle | 8.000 over 5,079 sweep cycles | rel14d, `test=workload` |
| size at first synthesis | about 50,000 instances | 50,027 (46,405 without buffers and ties) at `COMPARE_OFFSETS` 24 | synthesis count, ed2e613 |
| frozen RTL at synthesis | | 51,346 cells | rel14d |
| utilization over the L | 52% starting | 52.2% placed, 54.9% routed | place14 (recorded in 89cd4a5), rel14d |
| die | L in a square of side S | S = 255.96 um, L of 49,137 um2, box 65,516 um2 (goal 64,650 to 65,910) | rel14d |
| SLVT share | at most 35% of cells | 9.6% of 62,096 | rel14d |
| setup, func, SS, TT, FF | slack at least 0 | +9.7 (estimate, SRAM pin), +228.0, +301.8 ps | rel14d |
| hold, func, SS, TT, FF | slack at least 0 | +24.8, +21.7, +11.8 ps | rel14d |
| setup, shift, SS, TT, FF | slack at least 0 | +1,163.2, +1,711.9, +2,015.2 ps | rel14d |
| hold, shift, SS, TT, FF | slack at least 0 | +24.8, +21.7, +14.2 ps | rel14d |
| ck_f insertion, SS | at most 350 ps | 263 to 337 ps, mean 298 ps (FF 182 to 258 ps) | rel14d |
| ck_h and ck_q insertion, SS | at most 420 ps | 359 ps and 343 to 357 ps | rel14d |
| skew within ck_f, SS and FF | at most 80 ps | 74 ps and 76 ps | rel14d |
| skew within pclk, SS and FF | at most 80 ps | 50 ps and 37 ps | rel14d |
| crossing pairs to ck_h and ck_q, SS | at most 80 ps, aim 20 ps | 65 ps and 61 ps (56 and 46 ps back), aim missed | rel14d |
| clock pin slew, TT | at most 60 ps | 39.7 ps, 0 of 9,550 pins over | rel14d |
| port registers around the mean arrival | within 47.05 ps (func), 250 ps (shift) | func 27.5, 20.9, 22.4 ps and shift 161.1, 127.8, 109.2 ps at SS, TT, FF | rel14d |
| slew and capacitance | at most 320 ps and 23.04 fF | 289 ps at SS, 12.91 fF | rel14d |
| static IR drop per rail | at most 3% | 2.66% on VDD, 2.25% on VSS at 77.6 mW (estimate) | rel14d |
| overflow, DRC, LVS | none | 0 overflow, 0 router violations, DRC and LVS pass | rel14d |
| functional ECO | 0 cells added, 0 moved, at most 10 nets rerouted | 0 cells added, 0 moved, 1 removed, 3 nets rerouted; held route 44 s in one round | rel14d |
| EDC arrival to pass/fail | at most 6 ck_f cycles | at most 5 cycles (E0 to E4), by construction | Warmouth-WTE plan, section Pipeline (ed2e613) |

## Status

Closed:

- Both levels end SIGNOFF PASS in rel14d: the frozen design with `signoff/wte.toml` (27 passed) and the functional ECO with `signoff/wte_eco.toml` (28 passed), and every own check passes at both (chains, shift simulation, clock report at SS and FF, SLVT share, utilization, four-state reset run, SRAM enables in shift). `signoff run --release` then gave `SIGNOFF PASS wte: 29 passed` and `SIGNOFF PASS wte-eco: 30 passed` on rel14d's databases.
- ck_f's latest register at SS is 337 ps against 350 ps (351 ps in release 1.3). The tree stage's tap trim feeds the south taps earlier, and the `g_channel[0]` write lane's clones see the clock at 291 to 298 ps (314 to 321 ps in release 1.3).
- The functional ECO (STATUS reads 0 from the ninth pclk edge after `rst_n` falls) is built in one round: `net10271` keeps its wires less one via, `_11042_` is routed in 44 s with every other wire held, and sign-off counts 3 nets rerouted, 0 cells added and 0 moved.
- The RTL is frozen at dbb915e. The self-checking testbench has nine runs, and each surviving mutant (9, 23, 101 and 106) has a formal check. The ECO's runs `test=reset_both_core_first` and `test=reset_both_apb_first` check both orders of reset release at gaps of 0 to 15 pclk edges.
- `make views` on rel14d's frozen database wrote every view, and each Liberty model passed 14 of 14 figures at SS, TT and FF, while the bad model failed 6 of 14. `make views-eco` wrote the same set from the ECO's database into `build/views/eco`, with the same results.
- `.ci/run` from a fresh clone of bf91bfc with an empty HOME ended "21 passed, 0 failed" in 701 s, beside the release run's first stages, and from a fresh clone of e73c2c3 in 748 s.

Open:

| item | figure and run |
|---|---|
| crossing pairs against the 20 ps aim | 65, 56, 61 and 46 ps at SS, and ck_q to ck_f at 20 ps (just over the aim) at FF (rel14d), all inside the 80 ps limit |
| clock wire estimate against the global route | ck_f +9.1 ps mean and +26.5 ps worst at SS against aims of 5 and 15 ps (rel14d's global route, `scripts/rc_compare.tcl`) |
| equivalence of the netlist to the RTL | the prover left 7 of 32,384 compare points undecided in release1 (Warmouth-WTE verification, section Equivalence) |
| cut spacing seen only by the deck | V1.S.2 between a router via and a cell pin's V1 is not checked by the router, so the cut spacing stage reroutes such nets after the threshold swaps (7 nets in rel14d) |

## Building and testing

The CI command `.ci/run` installs what is missing, checks the machine's tools and runs `make ci`, which ends with a pass/fail count.
`make ci` runs the model's tests, `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants` and the function checks of the ECO's copy, the flow through global placement, `signoff run --early` on it, the floorplan and scan check, and our proofs and checkers with their bad inputs.

`make signoff` builds the level to GDS where needed (`THREADS`, default 8) and runs `signoff run signoff/wte.toml --record` and every own check.
It then builds the functional ECO (`make functional-eco`) and repeats both for `signoff/wte_eco.toml`.
It fails if any check fails or the ECO cannot be built. rel14d took 2 h 48 min from an empty `build/`.

`make views` writes GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF and both modes' SDC into `build/views`, and checks each Liberty model against the block's timing. `make views-eco` does the same for the functional ECO's database, into `build/views/eco`.

The flow stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` and `eco`, and each reruns when the content of its inputs changes.
Other targets are `make eco-source`, `eco-synth`, `check-floorplan`, `test-checks`, `report`, `picture-routed`, `picture-clock` and `count-cells OFFSETS=N`.

Tools:

- `signoff`, the machine's sign-off command, which is not part of this repository. Only a `make signoff` run that gives SIGNOFF PASS at every level, with every own check passing, signs the block off.
- OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3, GNU make, git, patch and flock.
