# Warmouth-WTE

Warmouth-WTE is the write-training engine for one x32 GDDR7 device.
It streams 1,024 write bits per ck_f cycle to the PHY from per-DQ PRBS generators or a 64-pattern buffer, computes the CRC-8 of every 128-bit burst, and compares it with the EDC bits that the device returns.
A window compare over 24 bit offsets finds the return latency, and a sweep sequencer steps one DQ per channel through delay and Vref codes while an error accumulator keeps 8-bit fail counts in an eye map of 32 DQ, two PAM3 eyes, 32 delays and 16 Vref codes.
The block is one flat level, `wte`, in ASAP7 at 1.0625 GHz, with ck_h and ck_q divided on the block and 13 SRAM macros, on an L-shaped die around the command scheduler.

![wte after placement](doc/images/wte_placed.png)

## Targets and results

Every figure names the run that made it; the runs are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained write rate | 8 bursts per ck_f cycle | 8.000 over 5,079 sweep cycles | bench run `test=workload` |
| size at first synthesis | about 50,000 instances | 50,027 (46,405 without buffers and ties) at `COMPARE_OFFSETS` 24 | `runs/synth_cell_counts.rst` |
| ck_f setup slack after placement, SS, 5% OCV, ideal clocks | at least -47 ps at this stage | +73.2 ps | place9 |
| utilization over the L | 52% starting | 51.6% on a side of 255.96 um | place9 |
| SLVT share | at most 35% of cells | 9.1% | place5 copy, `scripts/slvt_share.py` |
| EDC arrival to pass/fail | at most 6 ck_f cycles | 3 cycles (E0 to E2), by construction | `doc/plan.rst` |

Clock tree, routing, IR drop and the whole sign-off have not run yet, so the block is not signed off.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`) and reference model (`model/`).
- RTL of every unit, at full size, and a self-checking testbench of nine runs written from the specification.
- `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants` passes.
- Constraints for the `func` and `shift` modes, the flow through placement with scan chains stitched, and `signoff --early` on the placed database (PARTIAL, nothing failed).

Open:

- Clock tree, routing, GDS and a whole sign-off run.
- Six surviving mutants, listed in the mutant check's notes, are being answered with better tests.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, `signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks, `signoff run --early` on the placed database, and the floorplan and scan check, and ends with a pass/fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make report`, `make picture`, `make check-floorplan`, `make test-checks` and `make count-cells OFFSETS=N`.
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
