# Warmouth-WTE

Warmouth-WTE is the write-training engine for one x32 GDDR7 device.
It streams 1,024 write bits per ck_f cycle to the PHY from per-DQ PRBS generators or a 64-pattern buffer, computes the CRC-8 of every 128-bit burst, and compares it with the EDC bits that the device returns.
A window compare over 24 bit offsets finds the return latency, and a sweep sequencer steps one DQ per channel through delay and Vref codes while an error accumulator keeps 8-bit fail counts in an eye map of 32 DQ, two PAM3 eyes, 32 delays and 16 Vref codes.
The block is one flat level, `wte`, in ASAP7 at 1.0625 GHz, with ck_h and ck_q divided on the block and 13 SRAM macros, on an L-shaped die around the command scheduler.

![wte after routing](doc/images/wte_routed.png)

## Targets and results

Every figure names the run that made it and the commit of the sources it ran on; the runs are recorded in `runs/`.
Figures that rest on the SRAMs' typical-only views are estimates.
RTL freeze is at commit 7667d15: from there on an RTL change needs a reason from a report, a review or a failing test.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sustained write rate | 8 bursts per ck_f cycle | 8.000 over 5,079 sweep cycles | bench `test=workload` | 7667d15 |
| size at first synthesis | about 50,000 instances | 50,027 (46,405 without buffers and ties) at `COMPARE_OFFSETS` 24 | `runs/synth_cell_counts.rst` | ed2e613 |
| size of the frozen RTL at synthesis | about 50,000 instances | 50,691 (46,927 logic cells) | signoff2 (size check) | 7667d15 |
| instances after the clock tree | counted beside synthesis | 64,333 after the tree and its repair, against 46,927 logic cells at synthesis | cts11 | 4fe8f74 |
| utilization over the L | 52% starting | 51.8% placed (place12), 53.1% routed | place12, route2 | 7667d15, 4fe8f74 |
| die | L in a square of side S | S = 255.96 um, L of 49,137 um2 (bounding box 65,516 um2) | route2 | 4fe8f74 |
| SLVT share | at most 35% of cells | 8.0% | route2 | 4fe8f74 |
| setup, func, SS, 5% OCV | slack at least 0 | -106.1 ps on 48 endpoints (eye-map read word into `map_response_data`) | signoff2 on route2 | 4fe8f74 |
| hold, func, SS, TT, FF | slack at least 0 | -35.1 ps, -24.7 ps, -45.4 ps (FF: eye-map SRAM write data) | signoff2 on route2 | 4fe8f74 |
| hold, shift, SS, TT, FF | slack at least 0 | -72.8 ps, -89.3 ps, -107.7 ps (scan inputs and APB staging into the pattern SRAM) | signoff2 on route2 | 4fe8f74 |
| ck_f insertion, SS | at most 350 ps | mean 361 ps, latest register 417 ps | route2, `scripts/clock_report.tcl` | 4fe8f74 |
| ck_h and ck_q insertion, SS | at most 420 ps | 388 ps and 395 ps | route2, `scripts/clock_report.tcl` | 4fe8f74 |
| skew within ck_f, SS | at most 80 ps | 344 ps (divider registers at 72 ps included); pclk 150 ps | route2, `scripts/clock_report.tcl` | 4fe8f74 |
| skew between ck_f and ck_h, ck_q crossing registers, SS | at most 80 ps | 79 ps and 96 ps | route2, `scripts/clock_report.tcl` | 4fe8f74 |
| port registers around the mean arrival | within 47 ps (func), 250 ps (shift) | func 50.7 ps, 26 of 1,106 over; shift passes | signoff2 on route2 | 4fe8f74 |
| static IR drop per rail | at most 3% | 2.68% on VDD, 2.25% on VSS at 74.9 mW (estimate) | signoff2 on route2 | 4fe8f74 |
| global route overflow, DRC, LVS | none | 0 overflow, 0 router violations, DRC (136 of 676 windows) and LVS pass | route2 and signoff2 on route2 | 4fe8f74 |
| EDC arrival to pass/fail | at most 6 ck_f cycles | 3 cycles (E0 to E2), by construction | `doc/plan.rst` | ed2e613 |

The block is routed to GDS but it is **not signed off**.
The whole sign-off run on route2 ended `SIGNOFF OPEN wte (not signed off): 25 passed; open: slack, clocks, electrical` (`runs/signoff2.rst`, figures in `runs/signoff.csv`).
Every item that sign-off or our own checks find open stands in `signoff/pending` with its figure and cause.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`), verification note (`doc/verification.rst`), integration notes (`doc/integration.rst`) and reference model (`model/`).
- RTL of every unit at full size, frozen at 7667d15, and a self-checking testbench of nine runs written from the specification. The last RTL change chose each eye-map bank's write word with bank-local select registers, which the route1 setup report asked for.
- `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants` passes and runs in CI; a trial of `.ci/run` from a fresh clone of 4fe8f74 ended "5 passed, 0 failed".
- Constraints for the `func` and `shift` modes, the flow on the L-shaped polygon die with 16 scan chains stitched by placement, clock tree with a root buffer, test clock feeds and SRAM clocks beside their leaves, timing repair one corner and one mode a session, routing and GDS (runs place12, cts11, route2).
- In shift the registers behind the test clock muxes now sit with ck_f (APB registers at 304 ps against ck_f's 323 ps at SS, 767 ps before), and the shift port window passes.

Open:

- Setup at func SS on the eye-map read word into `map_response_data` (-106.1 ps), hold at SS, TT and FF in func (worst -45.4 ps at FF on the eye-map SRAM write data) and in shift (worst -107.7 ps at FF on the pattern SRAM write data), clock slew at TT at the ck_q divider, the func port window (50.7 ps against 47 ps), 194 slew and 2 capacitance pins. The ECO at SS met setup and slew in its own timing, so these wait on an ECO route that stays incremental.
- The ECO (`flow/eco.tcl`, one corner a session) repaired slew, setup and hold at SS on route2, but its detailed route rerouted the whole die, so it was stopped and is off by default; its figures are in `runs/route2.rst`.
- Clock skew within ck_f (344 ps) and pclk (150 ps), ck_f to ck_q crossing registers (96 ps) against 80 ps, and ck_f insertion (417 ps) against 350 ps, all at SS on route2. The builder's tree spreads over the L, and a tree of our own design was not attempted.
- Five mutants survive; `doc/verification.rst` gives the reason for each.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks, `signoff run --early` on the placed database, and the floorplan and scan check, and ends with a pass/fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` (final report and GDS, with the ECO when `ECO_CORNERS` names corners), `make eco`, `make views`, `make signoff`, `make report`, `make picture`, `make picture-routed`, `make check-floorplan`, `make test-checks` and `make count-cells OFFSETS=N`.
`make signoff` builds the level to GDS where needed, then runs `signoff run signoff/wte.toml --out build/signoff/wte` and every own check (chains, shift simulation, clock report at SS and FF, SLVT share, utilization, four-state reset run), and fails if any of them fails.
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
| `scripts/` | own checks: floorplan and scan targets, chains, shift simulation, clock report, SLVT share, feed points, utilization |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface specification, review table |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each own check must fail on |
