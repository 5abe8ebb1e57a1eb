Whole sign-off of route3: run signoff3
======================================

``make signoff`` on route3 as routed (RTL frozen at dbb915e, flow of 71ce90d), which runs
``signoff run signoff/wte.toml --record`` and every own check. No ECO ran on the routed database.

First run
---------

The first run ended ``SIGNOFF FAIL wte (not signed off): 24 passed; failed: crossings, slack,
clocks, electrical``. Two of its four classes failed on the configuration, not the layout:

- Four pending rows named misses that route3 no longer has (func setup and hold, the func port
  window, capacitance), and sign-off fails a row under which nothing fails.
- The crossing entry for the chain ends named the APB registers that ended chains on route2. On
  route3 six chains end on APB registers, among them ``core_request_index[8]`` (scan_out[0]),
  which the entry did not name::

      fail qualified/u_apb_regs.core_request_index: scan_out[0] takes u_apb_regs.core_request_index with no select, enable or clock gate ...

The entry now names route3's chain ends, and the pending list only what still fails. The second
run below is the one recorded in ``runs/signoff.csv`` and the README.

Second run
----------

The tool's verdict::

    SIGNOFF OPEN wte (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, structure, design, grid, bench, macros, equiv, crossings, coverage,
parasitics, corners, lvs, power, exceptions, constrained, sdc, gatesim, mutants, ir, routing, rtl,
drc and goals. IR drop is 2.66% on VDD and 2.25% on VSS at 76.4 mW (estimate, typical-only SRAM
views). The record wrote 15 figures to ``runs/signoff.csv``. Every open item has its row in
``signoff/pending``.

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
     - +8.0
     - +254.3
     - +300.8
     - +21.2
     - +10.7
     - +0.1
   * - shift
     - +1,796.9
     - +2,112.8
     - +2,288.2
     - -127.8
     - -95.1
     - -76.9

Against route2, setup at func SS went from -106.1 ps to +8.0 ps and hold at func FF from -45.4 ps
to +0.1 ps, after the eye-map word registers; the port window and capacitance pass, and the
divider's clock pins no longer break the clock slew limit.

Open items:

- Hold in shift: 70 endpoints at SS, 92 at TT and 119 at FF, all chain hops into APB registers
  below clock gates, which in shift take ck_f through ``u_mux_p`` and the pclk tree::

      fail hold/shift/SS: -0.12779 ns (at least 0), g_channel[1].u_write_lane.g_dq[7].u_prbs.prbs_bits[28]$_DFF_P_/QN to u_apb_regs.read_buffer[154]$_DFF_P_/SI; 70 of 17754 endpoints miss

  The capture clock reaches ``read_buffer[154]`` at 405 ps through ``u_apb_regs.u_gate_buffer``,
  the launch at 230 ps. The flow's shift sessions reported +39.9 ps at SS and +18.2 ps at FF for
  the same database, because OpenSTA passes no clock edge through a clock gate whose SE is held
  at 1, as ``test_mode`` holds it in shift, and so left every register below a gate untimed.
  With SE held at 0 in a session of our own, the path reads -127.79 ps, as sign-off does.
  ``flow/repair_constraints.tcl`` now does that in the shift sessions.
- Clock pin slew at TT: 106.0 ps (at most 60) at ``new_byte[29]``, 28 of 9,550 pins, all on the
  builder's leaf ``clknet_leaf_14_ck_f_regs`` (31 registers). The cause was not diagnosed.
- Slew: ``u_clock_reset.u_mux_p.u_cell/A2`` 324.6 ps and ``_62779_/B`` 320.7 ps at SS, three
  leaf buffer inputs up to 324.5 ps at FF (at most 320 ps).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains (``scripts/check_chains.py``)
     - 11 passed, 0 failed
   * - shift simulation (``scripts/scan_shift_sim.sh``)
     - 16 of 16 chains, 596 or 597 flops each
   * - clock report at SS, extracted
     - 11 passed, 7 failed: ck_f 253 to 364 ps (mean 305, limit 350), skew 111 ps, pclk skew 161 ps, crossing pairs 84 ps (ck_h) and 119 ps (ck_q) against 80 ps
   * - clock report at FF, extracted
     - 14 passed, 4 failed: ck_f skew 114 ps, pclk skew 109 ps, crossing aims of 20 ps missed (23 and 43 ps)
   * - SLVT share
     - 9.6% of 62,316 cells
   * - utilization
     - 54.6% of the L
   * - four-state reset run
     - pass

The clock report counts the divider's ``h`` and ``q`` as generators, not as ck_f sinks, since
route3 (Warmouth-WTE plan, section Clock tree). On route2 it counted them, at 72 ps, in ck_f's 344 ps.
