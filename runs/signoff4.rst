Whole sign-off of route4: run signoff4
======================================

``make signoff`` on route4 as routed (RTL frozen at dbb915e, flow of 2c2b343), which runs
``signoff run signoff/wte.toml --record`` and every own check. No ECO ran on the routed database.
This run is the one recorded in ``runs/signoff.csv``.

The tool's verdict::

    SIGNOFF FAIL wte (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, structure, design, grid, bench, macros, equiv, crossings, coverage,
parasitics, corners, lvs, power, mutants, exceptions, constrained, sdc, gatesim, routing, rtl, ir,
drc and goals. IR drop is 2.66% on VDD and 2.26% on VSS at 76.0 mW (estimate, typical-only SRAM
views). Crossings pass without the entry for chain ends on pclk registers, since no chain ends
there.

Electrical failed only on its pending row: every slew and capacitance item passes (route3: 2 pins
at SS and 3 at FF over 320 ps), and sign-off fails a row under which nothing fails. Slack and clocks
failed on misses that the pending list did not yet name. With the list updated (the slew row gone,
rows added for func setup at SS and the ck_f port window), ``signoff run signoff/wte.toml --only
slack,clocks,electrical`` on the same database ended::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        35 of 39 items passed
    OPEN  clocks       14 of 19 items passed

The whole run has not been repeated with the updated list.

.. list-table:: Worst slack by mode and corner (ps), route3 against route4
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +8.0 / -4.3 (2 endpoints)
     - +254.3 / +252.6
     - +300.8 / +304.0
   * - hold, func
     - +21.2 / +20.0
     - +10.7 / +17.9
     - +0.1 / +6.6
   * - setup, shift
     - +1,796.9 / +1,676.8
     - +2,112.8 / +2,024.3
     - +2,288.2 / +2,220.2
   * - hold, shift
     - -127.8 (70) / -68.3 (195)
     - -95.1 (92) / -80.5 (410)
     - -76.9 (119) / -87.5 (431)

Causes of what is open
----------------------

- Hold in shift now fails on D pins, not on chain hops: 194 ``u_sweep_sequencer.copy_nominal``
  D pins and one ``set_source`` D pin, fed from APB registers that shift on ck_f through
  ``u_mux_p``. The flow's shift sessions made every scan flop's D pin false, while the shift
  constraints make only the D pins behind the test clock muxes false, so the flow never saw these
  paths. The chain hops into APB registers that failed on route3 pass.
- The global route's repair moved four leaf buffers of ``u_sweep_sequencer.settings_clock`` 54 to
  65 um toward registers spread over up to 94 um. Their registers then came last in ck_f (up to
  398 ps at SS), ``set_source[12]`` saw 86.5 ps of clock slew at TT, and ``set_source[25]``, the
  register at ``scan_in[13]``, arrived 64.1 ps after ck_f's mean against the 47.05 ps window.
  route3, with no move, passed both. The leaf that failed clock slew on route3 passes.
- Func setup misses by 4.3 ps at SS on two endpoints, from ``g_bank[7].select_zero`` to the ENA pin
  of ``g_word[0]``'s clock gate and into ``g_bank[2]``'s write data; the global route's repair
  left +20.7 ps on estimated wires.

Both flow causes are fixed in b589b69, which has not been routed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - route4
   * - scan chains (``scripts/check_chains.py``)
     - 11 of 11 pass
   * - shift simulation through every chain
     - 16 of 16 pass
   * - SLVT share
     - 9.3% of 64,376 cells, pass
   * - utilization over the L
     - 55.1%, pass
   * - four-state reset run
     - pass
   * - clock report at SS
     - 9 pass, 11 fail: ck_f 260 to 398 ps (mean 304, skew 138), pclk skew 107 ps, crossing pairs 92 ps (ck_h) and 108 ps (ck_q)
   * - clock report at FF
     - fails skew (ck_f 114 ps, pclk 109 ps) and the 20 ps aim for crossing pairs (23 and 43 ps)

``make views`` on route4 passed the Liberty check at 14 of 14 items at each corner.
