# Warmouth-WTE

Warmouth-WTE is the write-training engine for one x32 GDDR7 device.
It streams 1,024 write bits per ck_f cycle to the PHY from per-DQ PRBS generators or a 64-pattern buffer, computes the CRC-8 of every 128-bit burst, and compares it with the EDC bits that the device returns.
A window compare over 24 bit offsets finds the return latency, and a sweep sequencer steps one DQ per channel through delay and Vref codes while an error accumulator keeps 8-bit fail counts in an eye map of 32 DQ, two PAM3 eyes, 32 delays and 16 Vref codes.
The block is one flat level, `wte`, in ASAP7 at 1.0625 GHz, with ck_h and ck_q divided on the block and 13 SRAM macros, on an L-shaped die around the command scheduler.

![wte after routing](doc/images/wte_routed.png)

## Targets and results

Every figure names the run that made it and the commit of the sources it ran on; the runs are recorded in `runs/`.
Figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sustained write rate | 8 bursts per ck_f cycle | 8.000 over 5,079 sweep cycles | bench `test=workload` | 1708d8f |
| size at first synthesis | about 50,000 instances | 50,027 (46,405 without buffers and ties) at `COMPARE_OFFSETS` 24 | `runs/synth_cell_counts.rst` | ed2e613 |
| instances after the clock tree | counted beside synthesis | 69,740, against 49,976 cells at synthesis | cts5 | 40b0c22 |
| utilization over the L | 52% starting | 51.6% placed (place9), 53.8% routed | place9, route1 | d5bbdb2, 40b0c22 |
| die | L in a square of side S | S = 255.96 um, L of 49,137 um2 (bounding box 65,516 um2) | route1 | 40b0c22 |
| SLVT share | at most 35% of cells | 5.8% | route1 | 40b0c22 |
| setup, func, SS, 5% OCV | slack at least 0 | -43.6 ps on 80 endpoints (eye-map SRAM write data) | sign-off on route1 | 40b0c22 |
| setup, func, FF | slack at least 0 | +307.5 ps | sign-off on route1 | 40b0c22 |
| hold, func, SS and FF | slack at least 0 | -1.0 ps (one scan input), +4.1 ps | sign-off on route1 | 40b0c22 |
| hold, shift, SS and FF | slack at least 0 | -580 ps and -355 ps (chain hops into pclk registers) | sign-off on route1 | 40b0c22 |
| ck_f insertion, SS | at most 350 ps | mean 314 ps, latest register 381 ps | route1, `scripts/clock_report.tcl` | 40b0c22 |
| ck_h and ck_q insertion, SS | at most 420 ps | 406 ps and 389 ps | route1, `scripts/clock_report.tcl` | 40b0c22 |
| skew within ck_f, SS | at most 80 ps | 291 ps (divider flops included) | route1, `scripts/clock_report.tcl` | 40b0c22 |
| skew between ck_f and ck_h, ck_q crossing registers, SS | at most 80 ps | 110 ps and 121 ps | route1, `scripts/clock_report.tcl` | 40b0c22 |
| port registers around the mean arrival, func, SS | within 47 ps | 52.8 ps, 16 of 1,109 early | sign-off on route1 | 40b0c22 |
| static IR drop per rail | at most 3% | 2.64% at 75.0 mW (estimate) | sign-off on route1 | 40b0c22 |
| global route overflow, DRC, LVS | none | 0 overflow, DRC and LVS pass | route1 and its sign-off | 40b0c22 |
| EDC arrival to pass/fail | at most 6 ck_f cycles | 3 cycles (E0 to E2), by construction | `doc/plan.rst` | ed2e613 |

The block is routed to GDS but it is **not signed off**.
The whole sign-off run on route1 ended `SIGNOFF OPEN wte (not signed off): 25 passed; open: slack, clocks, electrical` (`runs/signoff1.rst`, figures in `runs/signoff.csv`).
Every item that sign-off or our own checks find open stands in `signoff/pending` with its figure and cause.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`), verification note (`doc/verification.rst`), integration notes (`doc/integration.rst`) and reference model (`model/`).
- RTL of every unit, at full size, and a self-checking testbench of nine runs written from the specification.
- `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants` passes and runs in CI.
- Constraints for the `func` and `shift` modes, the flow on the L-shaped polygon die with 16 scan chains stitched by placement, clock tree, routing, fill and GDS (runs place9, cts5, route1).
- On route1, sign-off's DRC, LVS, routing, placement, grid, macros, power, IR drop, crossings, structure, equivalence, RTL match, gate-level simulation, constraints and exceptions pass, and the shift simulation passes through all 16 chains.

Open:

- Setup at func SS on the eye-map SRAM write data. The accumulator's write word fans out across the west arm to 1,024 `wd_in` pins, and the report asks for a register at each SRAM pin wall. That is an RTL change, so RTL freeze is not declared yet.
- Hold in shift mode on the chain hops into pclk registers, which in shift hang behind the test clock mux and the pclk tree; the flow repairs hold in func mode only.
- Clock skew within ck_f and between crossing registers, the port register window and 68 slew pins.
- The ECO stage (`flow/eco.tcl`) is written but has not run on the routed database.
- Five mutants survive; `doc/verification.rst` gives the reason for each.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks, `signoff run --early` on the placed database, and the floorplan and scan check, and ends with a pass/fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` (GDS), `make eco`, `make views`, `make signoff`, `make report`, `make picture`, `make picture-routed`, `make check-floorplan`, `make test-checks` and `make count-cells OFFSETS=N`.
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
