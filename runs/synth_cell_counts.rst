Synthesis: cell counts against COMPARE_OFFSETS
==============================================

The plan sizes the block at 50,000 cells and lets ``COMPARE_OFFSETS`` (16 to 32) move it.
Each count below is the flow's own synthesis (``make synth`` for the default, ``make
count-cells OFFSETS=N`` for the others): Yosys with the SS Liberty, LVT first, no adder map,
``-noabc`` on the coarse pass, DFFHQx4 barred, before the scan swap. Logic cells leave out
buffers and ties.

.. list-table::
   :header-rows: 1

   * - COMPARE_OFFSETS
     - cells
     - logic cells
     - RTL
   * - 32
     - 53,753
     - 49,792
     - first RTL of every unit
   * - 24
     - 49,057
     - 45,466
     - first RTL, window compare before its 16-to-32 rework
   * - 16
     - 46,359
     - 43,013
     - first RTL
   * - 24 (default)
     - 50,027
     - 46,405
     - window compare reworked for any count from 16 to 32

At 24 the reworked RTL comes nearest the planned 50,000 and is the default. It holds 9,256
DFFHQN, which the scan swap turns into SDFH, 9 DFFASRHQN in the reset synchronizers and 61
clock gates. Its cells take 6,266 um2 at synthesis beside 17,694 um2 of macros.
