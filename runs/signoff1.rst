Sign-off 1: the routed database of run route1
=============================================

We ran ``signoff run signoff/wte.toml`` on route1 (sources at commit 40b0c22), first by groups (timing, layout, decks) and then whole, with ``--record``, in 16 minutes on 14 cores::

    SIGNOFF OPEN wte (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is not signed off.
Every failing item stands in ``signoff/pending`` with its figure, and the run's main figures are in ``runs/signoff.csv``.

Results by check
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure or first failing item
   * - lock, design, bench, coverage, mutants
     - pass
     - as in CI; coverage 99.0% of lines, 97.75% of branches
   * - size, structure, equiv, rtl, crossings, gatesim
     - pass
     - 49,963 cells in the synthesized netlist; crossings 8 of 8 items; gatesim on the synthesized and the final netlist
   * - goals
     - pass
     - 8 bursts per cycle in the workload run
   * - placement, grid, macros, routing
     - pass
     - die 65,516 um2, cell area 8,486.6 um2, wire 613,490 um
   * - power, ir
     - pass
     - 75.0 mW; drop 2.64% against 3% with the 40 um feed points (estimate: typical-only SRAM views)
   * - drc, lvs
     - pass
     - the deck ran on 136 of the die's 676 windows, which signoff draws; 48,693 markers in 16 rules that stock blocks also break are not judged
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup func SS -43.6 ps on 80 endpoints; hold func SS -1.0 ps on one; hold shift -580 ps (SS), -435 ps (TT), -355 ps (FF) on about 1,425
   * - clocks
     - fail
     - port registers in func SS 52.8 ps from the ck_f mean against 47.05 ps; in shift, APB registers 483 ps from the ck_f mean against 250 ps
   * - electrical
     - fail
     - 68 pins over 320 ps of slew at SS, 30 at FF

The tool's own lines::

    fail setup/func/SS: -0.043554 ns (at least 0), u_error_accumulator.map_pending$_SDFFE_PP0P_/QN to u_error_accumulator.g_bank[0].u_sram.u_macro/wd_in[66]; 80 of 20815 endpoints miss, by 1.181 ns in all
    fail hold/shift/SS: -0.58012 ns (at least 0), u_apb_regs.response_data_f[176]$_SDFF_PN0_/QN to u_apb_regs.read_buffer[143]$_DFF_P_/SI; 1422 of 20814 endpoints miss, by 467.7 ns in all
    fail port_skew/func/SS/ck_f: 0.05283 ns (at most 0.04705), g_channel[3].u_window_compare.edc_0[1]$_DFF_P_/CLK at 0.2366, mean 0.2895; 16 of 1109 port registers over

Diagnosis
---------

- Setup. The accumulator's write word is built from one control register and fans out to the 1,024 ``wd_in`` pins of eight SRAMs spread over the west arm. The flow closed it at global route (+0.2 ps), and detailed routing and signoff's extraction took 44 ps more. A register at each SRAM's pin wall would give the path a whole cycle, which is an RTL change.
- Hold in shift. In shift mode the pclk registers are clocked through ``u_mux_p`` and the pclk tree, about 480 ps after the ck_f registers that feed them along the chains. The flow repairs hold with the functional constraints only, so these hops were never repaired. Hold repair in shift mode, or chains that keep pclk registers apart, will close it.
- Port window and crossing skew. The tree builder centred the ck_f tree on the sinks, and the south arm's ends arrive early. Its own balanced branch for the 1,109 port registers is still to be built. With both corners loaded in one session the flow read the divided clocks' latency from the wrong corner, about 70 ps early, so the crossing pairs are 110 and 121 ps apart at SS.
- Slew. No ``repair_design`` ran after detailed routing.

Notes
-----

- The ECO stage (``flow/eco.tcl``) has not run, so none of the fixes above is in this database.
- Antenna: N/A, the kit's technology LEF has no antenna rules.
- The shift simulation through the 16 chains (``scripts/scan_shift_sim.sh``) passed on route1's netlist, 16 of 16 in 220 s.
