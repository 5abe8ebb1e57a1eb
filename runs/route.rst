Route 1: global and detailed routing of run cts5
================================================

Run route1 took the cts5 database through global route, its repair, detailed route, fill cells
and the GDS, with signals on M2 to M7 and 8 threads.

Global route
------------

Global route found no overflow on the first pass, and we made no change for congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              813758        215555           26.49%             0 /  0 /  0
    M3             1079733        324003           30.01%             0 /  0 /  0
    M6              799730        191670           23.97%             0 /  0 /  0
    Total          5313994       1062349           19.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 720727 um

With global-route parasitics the eye-map write data came back as the worst setup paths, and
the free scan paths as the worst hold paths. The flow's repair closed both, at both corners and
with the 10 ps hold margin:

.. list-table::
   :header-rows: 1

   * - flow SDC, both corners
     - setup WNS (ps)
     - setup endpoints failing
     - hold WNS (ps)
     - hold endpoints failing
   * - before repair
     - -148.9
     - 594
     - -82.8
     - 701
   * - after repair
     - +0.2
     - 0
     - +10.0 (with margin)
     - 0

Repair inserted 833 hold buffers and removed 117 buffers on setup paths. check_antennas found no
violation, as ASAP7's technology LEF has no antenna rules.

Detailed route
--------------

The router needed five iterations and 54 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 17692.
    [INFO DRT-0199]   Number of violations = 2290.
    [INFO DRT-0199]   Number of violations = 1265.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

The final report then stopped on the polygon die::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
    Error: final_report.tcl, 16 ODB-1111

The report deletes every obstruction before it writes the DEF, and odb holds the notch with
obstructions of its own. ``flow/final_prepare.tcl`` (``PRE_FINAL_REPORT_TCL``, passed by the
Makefile) keeps those, and the rerun wrote the final database, DEF, netlist and GDS.

Sign-off timing
---------------

``signoff run --only timing`` on the routed database, parasitics extracted by signoff:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, SS
     - -0.044 (80 endpoints, TNS -1.18)
     - -0.001 (1 endpoint)
   * - func, FF
     - +0.308
     - +0.004
   * - shift, SS
     - +1.724
     - -0.580 (1,422 endpoints)
   * - shift, FF
     - +2.302
     - -0.355 (1,427 endpoints)

The func setup misses are the eye-map write data again (``map_pending`` to ``wd_in``). The
shift hold misses are chain hops from ck_f registers into APB registers. In shift the APB
registers run on ck_f through ``u_mux_p`` and the whole pclk tree, so they are clocked up to
848 ps against a ck_f mean of 365 ps, while the flow repairs hold with the func constraints
only. The same registers fail the port window in shift (483 ps against 250 ps). In func mode
16 of the 1,109 ck_f port registers lie outside the 47 ps window (52.8 ps at worst, the
channel 3 EDC registers, early). Slew is over 320 ps at 68 pins at SS.

``scripts/clock_report.tcl`` on the routed database at SS, parasitics extracted from the wires:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - ck_f insertion, min, mean and max (ps)
     - 90, 314, 381
     - 350
   * - ck_f skew (ps)
     - 291
     - 80
   * - ck_h and ck_q insertion, mean (ps)
     - 406, 389
     - 420
   * - ck_f to ck_h and ck_f to ck_q, worst pair (ps)
     - 110, 121
     - 80
   * - pclk skew (ps)
     - 157
     - 80

The divided clocks are as late against ck_f as at the tree stage. ``flow/eco.tcl`` moves the
divider halves, measured with the slow corner alone. On the cts5 database its probe chose the
trunk nets that bring ck_h to about 353 ps and ck_q to about 351 ps against a ck_f mean of
340 ps.

``signoff run --only layout`` passed placement, grid, macros, power (75.0 mW), IR drop (2.64%
against 3%) and routing (no router marker, 613,486 um of signal wire). DRC (3 of 3 items) and LVS (7 of 7)
passed in ``signoff run --only drc,lvs``. Not checked when this was written: the whole run's
verdict, whose run had not ended, and the ECO stage (``flow/eco.tcl``), which was not run on this
database.
