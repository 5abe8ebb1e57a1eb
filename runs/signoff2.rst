Whole sign-off of route2: run signoff2
======================================

``signoff run signoff/wte.toml --record`` on route2 as routed (commit 4fe8f74 for the flow,
RTL frozen at 7667d15), every check in both modes at SS, TT and FF. The ECO did not run on this
database (the record "Route and ECO: run route2").

The tool's verdict::

    SIGNOFF OPEN wte (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, design, structure, grid, equiv, crossings, bench, parasitics,
corners, coverage, macros, lvs, power, exceptions, constrained, sdc, gatesim, ir, rtl, routing,
mutants, drc and goals. DRC ran on 136 of the die's 676 windows. IR drop is 2.68% on VDD and
2.25% on VSS at 74.9 mW (estimate, typical-only SRAM views). The record wrote 15 figures to
``runs/signoff.csv``.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -106.1
     - +161.1
     - +258.0
     - -35.1
     - -24.7
     - -45.4
   * - shift
     - +1,713.1
     - +2,053.6
     - +2,238.9
     - -72.8
     - -89.3
     - -107.7

Failing checks by class
-----------------------

The tool's own lines::

    fail setup/func/SS: -0.1061 ns (at least 0), u_error_accumulator.map_bank[1]$_DFFE_PP_/QN to u_error_accumulator.map_response_data[59]$_SDFF_PN0_/D; 48 of 20843 endpoints miss, by 1.384 ns in all
    fail hold/func/SS: -0.03513 ns (at least 0), g_channel[2].u_write_lane.g_dq[4].u_prbs.prbs_bits[29]$_DFF_P_/QN to g_channel[2].u_write_lane.phy_wdata[227]$_DFF_P_/SI; 81 of 18815 endpoints miss
    fail hold/func/TT: -0.024715 ns (at least 0), g_channel[1].u_write_lane.write_word[36]$_DFF_P_/QN to g_channel[1].u_write_lane.phy_wdata[36]$_DFF_P_/D; 94 of 18815 endpoints miss
    fail hold/func/FF: -0.045423 ns (at least 0), u_error_accumulator.map_data[26]$_DFF_P_/QN to u_error_accumulator.g_bank[4].u_sram.u_macro/wd_in[26]; 244 of 18815 endpoints miss
    fail hold/shift/SS: -0.07278 ns (at least 0), scan_in[4] to u_apb_regs.read_buffer[115]$_DFF_P_/SI; 392 of 19451 endpoints miss
    fail hold/shift/TT: -0.089333 ns (at least 0), u_apb_regs.g_pat_staging[7].value[15]$_DFF_P_/QN to u_pattern_buffer.g_bank[0].u_sram.u_macro/wd_in[239]; 474 of 19451 endpoints miss
    fail hold/shift/FF: -0.1077 ns (at least 0), u_apb_regs.g_pat_staging[7].value[15]$_DFF_P_/QN to u_pattern_buffer.g_bank[0].u_sram.u_macro/wd_in[239]; 928 of 19451 endpoints miss
    fail slew/func/TT: 134.29 ps (at most 60), u_clock_reset.u_clock_divider.q$_SDFFE_PN0N_/CLK; 11 of 9282 pins over
    fail port_skew/func/SS/ck_f: 0.050734 ns (at most 0.04705), g_channel[3].u_window_compare.fail_count[3]$_SDFFE_PP0P_/CLK at 0.2833, mean 0.334; 26 of 1106 port registers over
    fail slew/func/SS: 194 pins over; worst u_error_accumulator.map_response_data[50]$_SDFF_PN0_/SI 0.563 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst _59765_/Y 24.79 fF (at most 23.04)

The same lines came from an earlier run on a copy of the same database (``-D results``),
stopped before its DRC.


Diagnosis
---------

- Setup at SS. ``map_bank`` chooses the eye-map read word for ``map_response_data``. Its buffer
  tree reaches 1,024 mux inputs across the west arm with 200 ps slews, and the path misses by
  106 ps. The ECO at SS met it by resizing 21 cells, so the fix is the ECO with a route that
  stays incremental, not an RTL change.
- Hold at FF on the eye-map SRAM write data. The SRAM views hold 50 ps at every corner, and the
  last SS session of the tree stage took back some of the FF buffers. Hold at SS and TT misses on
  chain hops and PHY port registers by 25 to 35 ps, left by routing after repair on placement
  estimates.
- Hold in shift. The registers behind the test clock muxes now sit with ck_f in shift (the port
  window passes), and what is left is scan inputs into APB registers and the APB pattern staging
  registers into the pattern SRAM write data, by 73 to 108 ps. The shift repair after the tree
  ran on placement estimates, and none ran after routing.
- Clock slew at TT. The ck_q divider hangs on the ck_f root net from the pin to the middle of
  the die, and its clock pin sees 134 ps.
- Port window in func. 26 of 1,106 PHY and EDC port registers lie 47 to 51 ps from ck_f's mean.
- Slew and capacitance. No repair ran after detailed routing on this database.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_chains.py``
     - pass, 11 of 11 (16 chains of 579 and 580 flops)
   * - ``scripts/scan_shift_sim.sh``
     - pass, 16 of 16 chains in 265 s
   * - ``scripts/clock_report.tcl`` at SS, extracted
     - fail, 12 passed and 6 failed: ck_f insertion 361 ps mean, 417 ps latest; ck_f skew 344 ps; pclk skew 150 ps; ck_f to ck_q 96 ps; both 20 ps crossing targets
   * - ``scripts/clock_report.tcl`` at FF, extracted
     - fail, 14 passed and 4 failed: ck_f skew 223 ps; pclk skew 92 ps; crossing targets 23 ps and 33 ps
   * - ``scripts/slvt_share.py``
     - pass, 8.0% of cells
   * - ``scripts/utilization.py``
     - pass, 53.1% over the L
   * - ``scripts/reset_xcheck.sh``
     - pass

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - route1 (signoff1)
     - route2 (signoff2)
   * - setup func SS (ps)
     - -43.6 on 80 endpoints
     - -106.1 on 48 endpoints
   * - hold func SS, FF (ps)
     - -1.0, +4.1
     - -35.1, -45.4
   * - hold shift SS, FF (ps)
     - -580, -355
     - -72.8, -107.7
   * - port window func, shift
     - 52.8 ps (16 over), 483 ps
     - 50.7 ps (26 over), passes
   * - slew pins over at SS
     - 68
     - 194
   * - crossings, DRC, LVS
     - pass
     - pass (DRC on 136 of 676 windows)

Not run: the ECO's FF session, and the hand-off views of route2.
