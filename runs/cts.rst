Clock tree: runs cts1 to cts5
=============================

The tree starts from the repaired placement of run place11 (49,976 cells at synthesis, 9,255
scan flops on 16 chains). ``flow/cts_prepare.tcl`` takes the 14 SRAM clock pins off the tree,
the builder runs with M5 resistance for clock wires and LVT buffers, and ``flow/cts_done.tcl``
then puts the SRAMs back, moves the late branches, sources the flow SDC with the tree built and
repairs setup and hold at both corners. Run place10 was the same rebuild before the flow SDC
change described below.

Test pins against the built tree
--------------------------------

Run cts1 (BUFx12, BUFx8 and BUFx4, clusters of 10) stopped in setup repair::

    [INFO RSZ-0094] Found 1534 endpoints with setup violations.
       0* | ... | -344.332 | -12560.0 | ... | u_apb_regs.cfg_latency\[4\]$_SDFFE_PP0P_/SE

The flow SDC gives scan_en a 376 ps input budget against ck_f, which after the tree counts from
ck_f's mean arrival (388 ps). Into pclk registers the crossing bound of 941 ps ignores clock
latency, so about 180 ps were left for a tree to 9,000 pins. Both test pins are static in every
mode that signoff times, so we made their setup into pclk false in ``constraints/wte_flow.sdc``
(this reran floorplan and placement as run place11). In run cts4 the scan enables of early
registers still filled setup repair (2,042 endpoints), so ``flow/cts_done.tcl`` now leaves all
setup from scan_en and test_mode out after the tree and keeps their hold.

Tree shape
----------

Trials of the builder alone on the same placement (not flow runs) gave these ck_f arrivals at
SS, placement parasitics, before any move:

.. list-table::
   :header-rows: 1

   * - settings
     - min (ps)
     - mean (ps)
     - max (ps)
   * - BUFx12, BUFx8, BUFx4, clusters of 10
     - 325
     - 389
     - 610
   * - BUFx16f and BUFx12, clusters of 30 within 50 um
     - 303
     - 362
     - 495
   * - the same with ``-balance_levels``, ``-obstruction_aware`` or ``repair_clock_nets -max_wire_length 40``
     - 118 to 159
     - 371 to 383
     - 490 to 517

We kept BUFx16f and BUFx12 with clusters of 30. The late registers sat at both ends of the
south arm (channel 0 mean 409 ps, channel 3 mean 424 ps, the middle 340 ps), because the
builder centres the tree on the sinks at (122, 87) um. ``flow/cts_done.tcl`` therefore:

- moves each clock gate's clock pin, and each half of the divider, to the ck_f trunk buffer within
  80 um whose arrival cancels its branch's lateness (two passes)
- gives the topmost subtree that is over 20 ps late its own BUFx16f, fed from an earlier trunk
  net (two passes, 7 buffers in cts5)

Moving 115 leaf buffers onto trunk nets instead loaded the trunks and raised the mean to 528 ps,
so that variant was dropped.

SRAM clock pins
---------------

In run cts3 each SRAM clock pin was hung on the leaf net of its nearest register. Four eye-map
pins on one leaf took 245 ps of wire and 550 ps of slew, and hold repair began at the SRAM data
pins::

    [INFO RSZ-0046] Found 4370 endpoints with hold violations.
            0 | ... | -194.133 | -137099.531 | u_error_accumulator.g_bank[0].u_sram.u_macro/wd_in[63]

Each SRAM clock pin now has its own BUFx12 at the pin, fed from the net above that leaf. In run
cts5 hold repair started at 4,568 endpoints, mostly chain hops in the free scan paths, and ended
at -95 ps after 245 hold buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - ck_f mean at SS (ps)
     - ck_h, ck_q mean (ps)
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - instances
   * - cts1
     - 388
     - 417, 446
     - stopped in repair
     - not reached
     - not counted
   * - cts3
     - 337
     - 354, 355
     - -13.3, -172.5
     - -78.8
     - 69,718
   * - cts5
     - 340
     - 355, 356
     - -4.9, -12.4
     - -95.1
     - 69,740

These are the flow's own figures, with the flow SDC and both corners in one session. The
instance count after the tree and its repair is 69,740, beside 49,976 cells at synthesis. The
difference is 8,096 taps and 11,655 cells that placement, the tree and repair added. Cells
and taps take 8,658 um2, 53.6% of the L with the macros (``scripts/utilization.py``), and SLVT
is 5.7% of the cells (``scripts/slvt_share.py``).

``scripts/clock_report.tcl`` on the cts5 database, one corner a session, placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - ck_f insertion, min, mean and max (ps)
     - 107, 330, 374
     - 62, 202, 254
   * - ck_f skew (ps)
     - 267
     - 192
   * - ck_h, ck_q insertion, mean (ps)
     - 430, 422
     - 238, 227
   * - ck_f to ck_h, ck_f to ck_q, worst pair (ps)
     - 111, 134
     - 43, 50
   * - pclk skew (ps)
     - 156
     - 93

The divided clocks came out 70 ps later at SS than ``flow/cts_done.tcl`` had measured. With both
corners loaded, OpenSTA takes a generated clock's source latency from the other corner, so the
flow saw ck_h at 355 ps where one corner alone gives 410 ps. The divider is moved again by
``flow/eco.tcl`` on the routed database, with the slow corner alone.

Not met here, and still open: the ck_f skew of 80 ps and the 350 ps ceiling at its latest
registers, pclk skew, and the 20 ps target for the crossing pairs. The 47 ps window of the port
registers was not measured at this stage.
