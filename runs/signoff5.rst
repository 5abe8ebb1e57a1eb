Whole sign-off of route5: run signoff5
======================================

``make signoff`` on route5 after the threshold-swap ECO (RTL frozen at dbb915e, flow of b589b69 to
the detailed route and of 08cd59d for the ECO), which runs ``signoff run signoff/wte.toml --record``
and every own check. This run is the one recorded in ``runs/signoff.csv``.

The tool's verdict::

    SIGNOFF OPEN wte (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, structure, design, grid, bench, equiv, coverage, crossings, macros,
parasitics, electrical, slack, corners, lvs, exceptions, constrained, sdc, gatesim, power, rtl,
routing, ir, mutants, drc and goals. IR drop is 2.66% on VDD and 2.26% on VSS at 76.0 mW (estimate,
typical-only SRAM views). Clocks stays open on the two rows of ``signoff/pending``.

.. list-table:: Worst slack by mode and corner (ps), route4 against route5
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - -4.3 (2 endpoints) / +9.2
     - +252.6 / +272.6
     - +304.0 / +338.8
   * - hold, func
     - +20.0 / +18.8
     - +17.9 / +18.6
     - +6.6 / +6.3
   * - setup, shift
     - +1,676.8 / +1,680.8
     - +2,024.3 / +2,025.6
     - +2,220.2 / +2,223.0
   * - hold, shift
     - -68.3 (195) / +25.3
     - -80.5 (410) / +18.6
     - -87.5 (431) / +6.3

Open in clocks::

    fail port_skew/func/SS/ck_f: 0.066076 ns (at most 0.04705), u_sweep_sequencer.set_source[25]$_DFF_P_/CLK at 0.3473, mean 0.2812; 2 of 1118 port registers over
    fail port_skew/func/TT/ck_f: 0.057676 ns (at most 0.04705), ... 1 of 1118 port registers over
    fail port_skew/func/FF/ck_f: 0.052526 ns (at most 0.04705), ... 1 of 1118 port registers over
    fail slew/func/TT: 73.317 ps (at most 60), u_sweep_sequencer.set_source[6]$_DFF_P_/CLK; 9 of 9550 pins over
    fail slew/shift/TT: 73.317 ps (at most 60), u_sweep_sequencer.set_source[6]$_DFF_P_/CLK; 9 of 9550 pins over

Both are on the branch below ``u_sweep_sequencer.u_clock_gate_settings``. The clock path of
``set_source[25]`` at SS::

    clkbuf_leaf_5_ck_f/Y (BUFx16f_ASAP7_75t_SL)                                          182.7
    u_sweep_sequencer.u_clock_gate_settings.u_cell/GCLK (ICGx1_ASAP7_75t_R)      67.8   250.6
    clkbuf_0_u_sweep_sequencer.settings_clock/Y (BUFx16f_ASAP7_75t_SL)          26.1   276.7
    ... three more buffer levels ...
    u_sweep_sequencer.set_source[25]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)           19.4   374.6

The gate is RVT and adds 67.8 ps, and four buffer levels follow it, so the 141 registers of the
branch arrive late against the ungated ck_f registers. The slew at ``set_source[6]`` comes from the
leaf ``clkbuf_4_1__f_u_sweep_sequencer.settings_clock``, which drives seven registers over 33.6 fF
of wire on M2 and M3 (77.7 ps at the pin at SS). route4 had moved four of this branch's leaf buffers
54 to 65 um; route5 moved none of them, and the misses remain, smaller at the slew pin and slightly
larger at the port register.

First attempt
-------------

The first whole run on route5 (signoff5a, flow of e36cb2e for the ECO) ended::

    SIGNOFF FAIL wte (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: clocks

Its ECO had extracted the wires in the session that wrote the database, which drops the detailed
router's patches (the record "Fifth layout: place14, cts14, grt5, route5"). Slack failed there only because the two pending rows for
func setup and shift hold no longer had anything under them; every timing figure equalled the one
above. 08cd59d fixed the ECO and removed the two rows, and the ECO stage and this run were repeated.

Own checks
----------

.. list-table:: Own checks on route5
   :header-rows: 1

   * - check
     - result
   * - scan chains (``scripts/check_chains.py``)
     - 11 of 11 pass, 16 chains of 596 to 597 flops
   * - shift simulation through every chain
     - 16 of 16 chains, 271 s
   * - SLVT share
     - 9.2% of 64,904 cells, pass
   * - utilization over the L
     - 55.2% (9,425 um2 of cells and taps), pass
   * - four-state reset run
     - pass
   * - clock report, SS
     - fails: ck_f 260 to 381 ps (mean 304, skew 121 ps), pclk skew 110 ps, crossing pairs 94 ps (ck_h) and 111 ps (ck_q); ck_h and ck_q insertion pass (356 and 378 ps)
   * - clock report, FF
     - fails: ck_f skew 93 ps, pclk skew 92 ps; crossing pairs pass 80 ps (35 and 42 ps) but not the 20 ps aim

By class at SS, the ungated ck_f registers arrive at 260 to 321 ps, and the gated branches up to
381 ps (``u_clock_gate_settings``, 141 registers, 351 to 381 ps) and 379 ps (``u_gate_response``).

``make views`` on route5 held each Liberty to the block's own timing: 14 of 14 items at SS, TT and
FF, and the check failed on its bad model as it must.
