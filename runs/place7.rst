Placements 6 to 8: chains stitched, supplies connected
======================================================

Run place6 added the scan stitch after global placement (``flow/scan_stitch.tcl`` through
``POST_GLOBAL_PLACE_TCL``)::

    [INFO FLW-0941] scan stitch: 9252 flops on 16 chains of 578 to 579, 7 synchronizers kept whole, 857 captures from another clock left free, ...

``scripts/check_floorplan.py`` traced every chain from ``scan_in[i]`` to ``scan_out[i]`` and
passed, and signoff's early run on the stitched database, where the scan inputs now drive SI
pins and are judged, stayed PARTIAL with nothing failed.

The first CI run of the flow through global placement (variant ``ci``) then stopped in its own
check::

    FAIL supply pins: 8976 unconnected place10327/VDD place10327/VSS place10515/VDD
    [ERROR PSM-0069] Check connectivity failed on VDD.

The flow connects supplies only when the grid is built and in the final report, so every
buffer that placement or repair adds has open supply pins in the databases between. Fix:
``flow/supplies.tcl`` runs ``global_connect`` after global placement, resizing, detailed
placement and setup repair. The grid check in CI uses ``-floorplanning``, because cells after
global placement are not yet on their rows; the legalized database of run place8 passes the
full ``check_power_grid`` on VDD and VSS. The keep-out check likewise judges only the rows
beside the macros until the cells are legalized.

Run place7 was overwritten before it was read: the next ``make report`` found the RTL changed
(``rtl/wte_write_lane.v``, not yet committed) and rebuilt from synthesis, as the content stamps
intend. That rebuild is run place8, at 49,638 cells (46,083 logic).

.. list-table::
   :header-rows: 1

   * - run
     - ck_f WNS at SS (ps)
     - cells and taps (um2)
     - over the L
     - chains
     - early run
   * - place5
     - 65.0
     - 7,702
     - 51.7%
     - not stitched
     - PARTIAL, nothing failed
   * - place6
     - 62.7
     - 7,713
     - 51.7%
     - 16 of 578 to 579
     - PARTIAL, nothing failed
   * - place8
     - 67.8
     - 7,690
     - 51.7%
     - 16 of 578 to 579
     - PARTIAL, nothing failed

Worst path of place8, functional mode at SS with ideal clocks::

    u_error_accumulator.clear_busy$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_R)     118.1
    _43474_/Y (OR3x4_ASAP7_75t_R)              fanout 8                   334.0
    _45610_/Y (NOR2x1_ASAP7_75t_R)             slew 216 ps                566.9
    u_error_accumulator.g_bank[3].u_sram.u_macro/wd_in[8]                 795.2
    slack (MET)                                                           67.8

The other clocks' worst setup slacks in place8 are 581.6 ps (ck_h), 337.0 ps (ck_q),
3,131.6 ps (pclk), 768.3 ps (cmd_clk) and 1,400.2 ps (sb_clk). Hold, routing and the shift
mode's hold on chain hops between clock domains wait for the clock tree.

Both of the project's own checks were seen to fail on their bad inputs from ``tests/cases``
against the place8 database: ``check_floorplan.py`` with 7 of 11 failing, and
``utilization.py`` at 69.5% over the L.

Run place9 rebuilt everything from the current RTL (49,630 cells, 46,118 logic) with the flow
files as they stand. Functional mode at SS, ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ps)
     - worst path
   * - ck_f
     - 73.2
     - ``u_error_accumulator.write_stage`` to ``g_bank[0].u_sram.u_macro/wd_in[80]``
   * - ck_h
     - 578.0
     - ``u_cmd_port.hold_pending[2]`` to ``u_cmd_port.cmd_op[5]``
   * - ck_q
     - 366.9
     - ``u_sideband.hold_pending[0]`` to ``u_sideband.sb_delay[15]``
   * - pclk
     - 3,112.5
     - ``apb_paddr[9]`` to ``u_apb_regs.cfg_search_threshold[0]``
   * - cmd_clk
     - 632.0
     - ``u_cmd_port.cmd_op[5]`` to ``cmd_op[7]``
   * - sb_clk
     - 1,408.9
     - ``u_sideband.sb_dq[2]`` to ``sb_dq[11]``

``signoff run signoff/wte.toml --early`` gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed and nothing failed. ``make check-floorplan`` passed all 11 checks
(51.6% over the L, 16 chains of 578 to 579), ``make test-checks`` saw both checks fail on their
bad inputs, and ``make picture`` drew ``doc/images/wte_placed.png`` from this database.
