Floorplan 1: the L as a polygon die
===================================

Run ``fp1`` took the six-vertex L through ``initialize_floorplan``, taps, the power grid,
placement, a trial clock tree and global routing. The design was a stand-in with the real top
ports, the 13 macros at their real instance paths and about 20,000 cells, because the RTL was
not ready yet. Side 255.96 um, core inset 1.08 um.

The polygon was accepted at every stage::

    [INFO IFP-0005] Added 6 die polygon vertices to the list.
    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 940 polygon-aware rows for site asap7sc7p5t.
    [INFO MPL-0017] No unfixed macros.

Rows, taps and the grid stop at the notch, and ``scripts/check_floorplan.py`` found no cell and
no supply shape in the scheduler's quadrant.

Pins were the one fault. ``place_pin -force_to_die_boundary`` snaps to the bounding box, not to
the polygon, so the 13 ``cmd_*`` pins landed on the square's east and north edges, inside the
scheduler's quadrant::

    FAIL pin sides: 13 ports off their edge ['cmd_clk at (255.84, 129.28) on M4, wanted notch edges', ...]

Global routing then had no capacity to reach them, and every overflowing g-cell held a
``cmd_*`` net::

    Total          5329205        309664            5.81%             6 /  3 / 87

Fix: ``flow/pins.tcl`` gives every pin centre exactly, 0.12 um inside its edge, and no longer
asks the placer to snap. The same stand-in then routed globally with no overflow:

.. list-table::
   :header-rows: 1

   * - run
     - cmd pins on the notch
     - global route overflow
     - wirelength (um)
   * - fp1, snapped pins
     - 0 of 13
     - 87
     - 219,492
   * - fp1b, exact pins
     - 13 of 13
     - 0
     - 219,950

The polygon die is kept and the square fallback is not needed. Not checked here: detailed
routing, DRC and LVS on the polygon, which come with the first routed run.
