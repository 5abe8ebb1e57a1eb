Placement 1: three flow faults on the first real netlist
========================================================

The first runs on the real RTL (``COMPARE_OFFSETS`` 32, 53,753 cells at synthesis) stopped
three times before global placement finished. Each stop came from the way the flow edits the
netlist under constraints that name its cells.

Case analysis lost on a test clock mux
--------------------------------------

The flow SDC holds the select pins of ``u_mux_h``, ``u_mux_q`` and ``u_mux_p`` at 0, so that
pclk and the divided clocks are not timed against ck_f. The floorplan's timing repair resized a
cell of ``u_mux_q``, OpenSTA dropped the case analysis on the replaced pins, and the SDC written
after the floorplan kept it for two muxes only::

    set_case_analysis 0 [get_pins {u_clock_reset.u_mux_h.u_cell/B2}]
    set_case_analysis 0 [get_pins {u_clock_reset.u_mux_p.u_cell/B2}]

Fix: ``flow/floorplan.tcl`` marks the mux cells do-not-touch for the floorplan stage, and the
Makefile stops the run if ``2_floorplan.sdc`` lacks the case analysis of any mux.

test_mode could not be buffered
-------------------------------

With the mux cells do-not-touch for good, global placement stopped in its first repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_reset.u_mux_h.u_cell/A2' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode

test_mode reaches the muxes and all 61 clock gates, so it must be buffered. Fix:
``flow/floorplan_done.tcl`` releases the mux cells once the floorplan's SDC is written. Later
stages read that SDC again, so a resize there no longer loses the case analysis.

An exception lost its start point
---------------------------------

The scan swap replaced every DFFHQN by an SDFH in ``POST_FLOORPLAN_TCL``, after the SDC had been
read. The false path from ``u_clock_reset.port_enable_*`` named the old instances, and was
written with an empty ``-from``, which the next stage refused::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 2749 STA-0562

Read with a tolerant parser, the same line would have made every path to ``cmd_valid`` and
``sb_valid`` false. Fix: the swap now runs on the synthesized database before any SDC is read
(``1_synth_plain.odb`` in, ``1_synth.odb`` out), and the instances keep their names.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - stopped by
   * - place1
     - global placement
     - hand, once ``2_floorplan.sdc`` was seen to lack the case analysis of ``u_mux_q``
   * - place2
     - global placement
     - RSZ-3006 on the stand-in; the wte run with the same settings was stopped by hand
   * - place3
     - macro placement
     - STA-0562, empty ``-from``
   * - place4
     - placement and setup repair
     - completed, see the record "Placement 4: first complete placement of wte"
