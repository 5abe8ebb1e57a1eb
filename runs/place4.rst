Placement 4: first complete placement of wte
============================================

The RTL with ``COMPARE_OFFSETS`` 32 was synthesized (53,753 cells), its 9,784 DFFHQN swapped to
SDFH before the floorplan, and placed in the L of side 255.96 um with 8 threads. Global and
detailed placement were followed by setup repair with ideal clocks (``flow/place_repair.tcl``).

The flow's own SDC left scan_en free with the scan ports' 376 ps budget, so the 9,784 scan
enables opened the repair as the worst endpoints::

    [INFO RSZ-0094] Found 657 endpoints with setup violations.
       0* | ... |  -91.056 | ... | u_sweep_sequencer.copy_nominal\[19\]$_DFF_P_/SE
    final | ... |   39.365 | ... |      0.0 |      0 |

Timing in functional mode at SS, read from ``constraints/wte_func.sdc`` alone on the repaired
database (``make report``), with 5% OCV, 10% on the SRAMs, uncertainty, scan flops and clock
gates in, and ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ps)
     - worst path
   * - ck_f
     - 51.2
     - ``u_error_accumulator.write_stage`` to ``g_bank[2].u_sram.u_macro/wd_in[83]``
   * - ck_h
     - 552.0
     - ``u_cmd_port.hold_pending[0]`` to ``u_cmd_port.cmd_op[2]``
   * - ck_q
     - 372.2
     - ``u_sideband.hold_pending[0]`` to ``u_sideband.sb_delay[14]``
   * - pclk
     - 3125.6
     - ``apb_paddr[4]`` to ``u_apb_regs.cfg_search_threshold[6]``
   * - cmd_clk
     - 793.3
     - ``u_cmd_port.cmd_op[3]`` to ``cmd_op[7]``
   * - sb_clk
     - 1435.8
     - ``u_sideband.sb_dq[2]`` to ``sb_dq[11]``

Before the repair the same report read 50.6 ps on ck_f, so the functional paths needed
nothing from it. The worst ck_f paths all end on the eye-map SRAMs' write data: the
accumulator's write control fans out to 1,024 ``wd_in`` pins through six gates and four
repeaters across the west arm. Hold is not judged before the tree.

``signoff run signoff/wte.toml --early`` on this database::

    PASS  constrained  19 of 19 items passed, 82 s
            note: timed by set_max_delay alone, with no port budget: apb_presetn, rst_n
    PASS  sdc          21 of 21 items passed, 83 s
    SIGNOFF PARTIAL wte (not signed off): 5 passed; not run: ...

``scripts/check_floorplan.py`` passed all ten checks, and noted that the chains are not yet
stitched. Cells and taps took 8,252 um2 and the macros 17,694 um2, 52.8% of the L. For 52% this
netlist would need a side of 258.12 um. The RTL then moved to 24 compare offsets (50,027 cells
at synthesis), and the cell area scaled by the cell count, about 7,680 um2, fills 52% of the
same L of side 255.96 um, which the next run kept.
