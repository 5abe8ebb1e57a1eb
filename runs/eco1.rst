Functional ECO: eco1 (STATUS at an rst_n assertion)
===================================================

Run eco1 applied the functional ECO of release 1.2 (``eco/status_snapshot_reset.patch``) to the
routed database of release 1.1, rebuilt in the checkout by ``make signoff THREADS=8`` from
``build/`` empty on 2026-12-22 (commit b71c6ff for the frozen flow, whose default stages equal
ec91d84's). The rebuild ended ``SIGNOFF PASS wte: 28 passed``, and every figure that
``runs/signoff.csv`` holds for rel11 came out equal (setup +5.3 ps, hold +10.8 ps, 608,062 um of
wire, 78.18 mW), so it is rel11's database. Its own clock report fails as rel11's did.

The ECO then ran as ``make functional-eco THREADS=8`` and was signed off by
``signoff run signoff/wte_eco.toml --record`` and the own checks on the ECO's database.

The edit
--------

``flow/eco_registers.py`` compared the frozen and patched ``wte_apb_regs`` register by register
(Yosys ``equiv_simple``) and found one changed register, ``u_apb_regs.snapshot_request_f``.
``flow/eco_cones.py`` took its fan-in cone from the ECO's synthesis: the data pin now takes the
acknowledge synchronizer's output directly, so the cone holds no cell.
``flow/eco_functional.tcl`` made the edit inside an incremental global route:

.. code-block:: text

   [INFO FLW-1004] ECO: u_apb_regs.snapshot_request_f$_SDFFE_PP0N_/D moved from _12374_ to _11042_
   [INFO FLW-1005] ECO: removed _79031_ AND2x2_ASAP7_75t_R
   [INFO FLW-1007] ECO: 0 cells added, 1 removed, 2 nets to reroute: _11042_, net10271
   u_apb_regs.snapshot_request_f$_SDFFE_PP0N_/D  ... hold at FF on the global route 21.6 ps (MET)
   [INFO DRT-0199]   Number of violations = 206.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.     (fourth pass)
   [INFO FLW-1009] ECO done in 1965 s: 0 cells added, 1 removed, 2 nets rerouted

The detailed route took 25 min 14 s of the session's 32 min 45 s (6 min of pin access and four
passes with 206, 174, 173 and 0 violations), at a peak of 27.8 GB. One filler went into the
removed gate's sites. The final report and the GDS followed in the ``eco`` variant.

Nets rerouted
-------------

The edit took the wires off two nets, but sign-off counts 129 nets rerouted (a compare of the
two DEFs finds 143 nets whose wiring changed). The detailed router, started on the whole routed
database, found 206 violations in its first pass and rerouted the nets around them, most of them
the nets below the clock root buffers (``clknet_0_*``) all over the die, far from the edit. The
frozen layout's own route had ended with 0 violations, and sign-off's routing and DRC checks pass
on it, so these are violations that only a new router session sees. To confirm it, run drtprobe
started the router on the frozen database alone, with no edit and the same settings at 8
threads: its first pass also ended with 173 violations, and it was stopped in its second pass.
The cause in the frozen route was not found (the threshold swaps after the route and the fillers
are candidates, and neither was tested). The goal of at most 10 rerouted nets is missed and listed in ``signoff/pending``. Holding
every other wire (special nets in a DEF session, then splicing the changed nets back) was not
tried.

Before and after
----------------

.. list-table:: Sign-off figures, frozen database (rel11, rebuilt) and ECO (eco1)
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - setup, func, SS, TT, FF (ps)
     - +5.3, +240.3, +303.8
     - +4.7, +239.8, +303.4
   * - hold, func, SS, TT, FF (ps)
     - +23.1, +23.4, +10.8
     - +23.4, +23.4, +10.8
   * - setup, shift, SS, TT, FF (ps)
     - +1,774.5, +2,079.8, +2,245.4
     - +1,777.4, +2,080.6, +2,246.3
   * - hold, shift, SS, TT, FF (ps)
     - +34.3, +23.4, +10.8
     - +34.4, +23.4, +10.8
   * - clock pin slew, TT
     - 54.15 ps
     - 55.12 ps
   * - port window, worst (sign-off ``port_skew``)
     - 43.3 ps
     - 43.4 ps
   * - ck_f at SS (own clock report)
     - 254 to 370 ps, skew 116 ps
     - 254 to 371 ps, skew 117 ps
   * - ck_f skew at FF, pclk skew at SS
     - 106 ps, 84 ps
     - 107 ps, 84 ps
   * - cells, wire
     - 63,633, 608,062 um
     - 63,632, 608,069 um
   * - power, IR drop
     - 78.18 mW, 2.67%
     - 78.18 mW, 2.67%

The setup figure at FF, +303.8 ps, is this rebuild's; the rel11 record gives +324.7 ps, while
every recorded figure of rel11 matches, so the record's FF figure was not confirmed.

Verdicts
--------

- Frozen: ``SIGNOFF PASS wte: 28 passed``. Own checks: all pass but the clock report at SS and FF.
- ECO: ``SIGNOFF OPEN wte-eco (not signed off): 28 passed; open: goals``, the one open item being
  ``nets_rerouted`` (129 against 10). ``frozen`` passes 7 of 7 (ports, pins, pin order, outline,
  placement with ``_79031_`` excepted, clock tree), ``equiv`` and ``rtl`` pass against the patched
  netlist and RTL, the bench passes 14 of 14 with ``test=reset_status``, and the gate-level bench
  20 of 20.
- ECO own checks: chains (11 of 11, against the frozen stitch report, as the chains did not
  change), shift simulation of all 16 chains, SLVT share 9.4%, utilization 55.2%, four-state reset
  run on the ECO's RTL, and the SRAM enables in shift pass. The clock report fails as the frozen
  one does (above).

Neither level is signed off, so no ``--release`` run was made. The release run of 1.2 is rel12
(the record "Release run: rel12 (candidate for 1.2)").
