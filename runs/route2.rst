Route and ECO: run route2
=========================

Run route2 routes the tree of cts11 (64,333 instances) at commit 4fe8f74. Global route skips the
flow's own two-corner repair (``SKIP_INCREMENTAL_REPAIR = 1``) and finished with no overflow::

    Total          5314135       1044883           19.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 706285 um

Detailed routing ended clean after six iterations and the stubborn-tile passes::

    [INFO DRT-0199]   Number of violations = 17625.
    [INFO DRT-0199]   Number of violations = 2134.
    [INFO DRT-0199]   Number of violations = 1175.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

It took 1 h 48 min on 8 threads. For its first 44 minutes a second detailed route, left running
from a global route of cts10 that we had stopped by its top make only, shared the machine, until
the kernel killed it for memory (25 GB each). Its make then renamed the shared log file, so the
flow's make for route2 failed on the log's name after the router had written
``5_2_route.odb``, and the fill and copy steps were run by hand from that database.

The routed database holds 53.1% of the L (8,386 um2 of cells and taps) and 8.0% SLVT cells
(``scripts/utilization.py``, ``scripts/slvt_share.py``).

ECO at SS
---------

``flow/eco.tcl`` reads the routed database at SS alone, extracts its wires, and repairs slew,
setup and hold before an incremental route::

    worst slack max -106.10
    worst slack min -35.13
    [INFO RSZ-0034] Found 152 slew violations.
    [INFO RSZ-0038] Inserted 129 buffers in 122 nets.
       0* | ... |  -71.519 | ... |     22 | u_error_accumulator.g_bank\[0\].u_sram.u_macro/wd_in[57]
    final | ... |   15.177 | ... |      0 | u_sweep_sequencer.wait_count\[14\]$_SDFFE_PP0P_/D
    [INFO RSZ-0046] Found 175 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 161 hold buffers.

Its first timing, from its own extraction at SS, matched sign-off's on the same database to the
picosecond (setup -106.1 ps, hold -35.1 ps). The repair then met setup with a 15 ps margin by
resizing 21 cells, and hold at SS with 161 buffers. Its incremental detailed route did not stay
incremental::

    Completing 30% with 884669 violations.
    Completing 60% with 1384159 violations.

The session starts global routing afresh from the database, with no guides of the first route,
so ``global_route -end_incremental`` handed every net to the detailed router, which began to
route the whole die again. At that pace it would have taken longer than the first route, so we
stopped it after 33 minutes. The ECO is off by default (``ECO_CORNERS`` empty), and the signed
database is route2 as routed. The FF session never ran.

Fix, not yet tried: keep the route guides from the route stage (or run the repair inside the
route stage's session), so that only the changed nets are rerouted.
