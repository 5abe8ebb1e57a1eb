Warmouth-WTE integration notes
==============================

``wte`` is a flat ASAP7 block that trains the writes of one x32 GDDR7 device.
The chip carries twelve, one per device.
These notes give what the chip needs to place, connect, clock, reset, feed and time one copy.
What is seen at each port and register is in the interface specification.

Outline
-------

The die is an L, a square of side 255.96 um without its north-east quadrant, which belongs to the command scheduler.
The block is drawn as a six-vertex polygon die, so its rows, taps, grid and cells all stop at the notch, and the abstract is the same L.
The square with that quadrant blocked was not needed (floorplan run ``fp1``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding square
     - 255.96 x 255.96 um
   * - notch
     - x and y from 127.98 to 255.96 um
   * - area of the L
     - 49,137 um2
   * - core inset
     - 1.08 um on every edge
   * - signal layers
     - M1 to M7
   * - supply pins
     - M7 straps; M8 and M9 are left to the chip

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south, channel ``c`` slice from 64c to 64(c+1) um
     - M5
     - ``phy_wdata[256c+255:256c]`` in DQ order, ``phy_wvalid[c]``, the channel's sideband bits and ``phy_edc[16c+15:16c]``; sideband and EDC pins at the end nearer the centre
   * - south centre
     - M5
     - ``ck_f``, ``sb_clk``
   * - notch, east-facing edge (x = 127.98 um)
     - M4
     - ``cmd_clk``, ``cmd_valid[3:0]``, just above the inner corner
   * - notch, north-facing edge (y = 127.98 um)
     - M5
     - ``cmd_op[7:0]``, just east of the inner corner
   * - west, upper half
     - M4
     - APB, ``irq``, ``pclk``, ``apb_presetn``
   * - west, lower half
     - M4
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Pin centres sit on track centres, 0.12 um inside the die edge.
Every input is budgeted as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded by 5 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - leaves as
   * - ck_f
     - port ``ck_f``, from the memory PLL through the PHY
     - 941 ps
     -
   * - ck_h
     - ck_f divided by 2 on the block
     - 1,882 ps
     - ``cmd_clk``, with ``cmd_valid`` and ``cmd_op``
   * - ck_q
     - ck_f divided by 4 on the block
     - 3,764 ps
     - ``sb_clk``, with the sideband bits
   * - pclk
     - port ``pclk``, asynchronous to the others
     - 10 ns
     -

The scheduler must capture the command port on the rising edge of ``cmd_clk``, and the PHY the sideband on the rising edge of ``sb_clk``.
The block's SDC defines both as generated clocks on their ports and times the outputs against them.
Output budgets outside the block are 376 ps for PHY data, 847 ps for the command port and 1.88 ns for the sideband, counted from the mean clock arrival at the port registers.
Input budgets are 376 ps for EDC and 5.5 ns for APB.

In shift mode (``test_mode`` and ``scan_en`` high) every register is on ck_f, at up to 200 MHz.

Resets
------

``rst_n`` resets the ck_f, ck_h and ck_q domains and ``apb_presetn`` the pclk domain.
Both are asynchronous, active low and synchronized on the block.
``rst_n`` must be low for at least 32 ck_f cycles with ck_f running, because the divided clocks and the port valids are cleared on their own clock edges.
``cmd_clk`` and ``sb_clk`` run on for 16 to 20 ck_f cycles after ``rst_n`` falls and then stay low until it is released.
The scheduler and the PHY therefore see ``cmd_valid`` and ``sb_valid`` fall on a clock edge of their own, and never a short clock pulse.

Power
-----

The block's supply pins are vertical M7 straps, 0.544 um wide, in VDD and VSS pairs at a pitch of 10.8 um.
The chip is expected to run M8 straps across them.
For the block's static IR drop we assume M8 straps at a pitch of 40 um for each net, VDD at y = 10 um and VSS at y = 30 um in block coordinates, and feed each net at every crossing of those straps with our M7 straps.
``scripts/feed_points.tcl`` lists these points from the database, and the sign-off configuration uses them.
A chip with a coarser M8 pitch must recompute the drop, because the limit of 3% per rail is shared between the block and the chip's own grid.
The SRAM power taken for the analysis is 1.5 mW per 256x128, 1.2 mW per 64x256 and 0.8 mW for the 64x64 register file.
