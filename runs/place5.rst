Placement 5: 24 compare offsets, the reference placement
========================================================

The RTL moved to ``COMPARE_OFFSETS`` 24 (50,027 cells at synthesis, 9,252 flops swapped to
SDFH). The flow was that of run place4, with the flow SDC's mux selects now found by structure
(mux pins that carry no clock and are not driven from inside a mux), so that a port buffer on
test_mode no longer hides them. Side 255.96 um, 8 threads.

Functional mode at SS from ``constraints/wte_func.sdc`` alone (``make report``), ideal clocks,
with 5% OCV, 10% on the SRAMs, uncertainty, scan flops and clock gates in:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ps)
     - worst path
   * - ck_f
     - 65.0
     - ``u_error_accumulator.clear_busy`` to ``g_bank[2].u_sram.u_macro/wd_in[79]``
   * - ck_h
     - 475.4
     - ``u_cmd_port.hold_pending[2]`` to ``u_cmd_port.cmd_op[6]``
   * - ck_q
     - 380.3
     - ``u_sideband.hold_pending[0]`` to ``u_sideband.sb_vref[6]``
   * - pclk
     - 3147.0
     - ``apb_paddr[3]`` to ``u_apb_regs.apb_prdata[20]``
   * - cmd_clk
     - 776.1
     - ``u_cmd_port.cmd_op[7]`` to ``cmd_op[7]``
   * - sb_clk
     - 1442.9
     - ``u_sideband.sb_eye[0]`` to ``sb_eye[3]``

No endpoint fails in any group. The worst ck_f paths are again the eye-map write data: the
accumulator's control (``clear_busy``, ``write_stage``) decodes through three gates into an OR3
with a fanout of 15, then crosses the west arm through two repeaters to 1,024 ``wd_in`` pins.
A register per SRAM at the pin wall would take the wire out of that cycle.

The flow's own repair, with both corners and the free scan enable, ended at::

    worst slack max 51.95
    tns max 0.00

``signoff run signoff/wte.toml --early`` on this database::

    PASS  exceptions   3 of 3 items passed, 101 s
    PASS  constrained  19 of 19 items passed, 101 s
    PASS  sdc          21 of 21 items passed, 102 s
    figures: timed_endpoints=43888 exceptions=13 excepted_endpoints=4260 max_delays_ns=0.941
    SIGNOFF PARTIAL wte (not signed off): 5 passed; not run: ...

``scripts/check_floorplan.py`` passed all ten checks. Cells and taps take 7,702 um2 and the
macros 17,694 um2, 51.7% of the L of 49,137 um2, so the side stays at 255.96 um.

Not checked in this run: hold (it waits for the clock tree), routing, and the chains, which
were not yet stitched.
