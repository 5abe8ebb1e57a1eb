Clock tree and repair by corner: runs cts6 to cts11
===================================================

These runs start from placement place12 of commit 7667d15, the RTL in which each eye-map bank
picks its write word with its own select registers. Placement came out at 51.8% over the L
(7,763 um2 of cells and taps) with ck_f at +3.7 ps after setup repair, ideal clocks.
Figures are from the flow's own sessions with placement parasitics unless a line says otherwise.

Both corners in one repair session (cts6)
-----------------------------------------

The tree stage repaired setup and hold with both corners loaded, as in cts5. Hold repair began at
the eye-map SRAM data pins and ended short of its margin::

    [INFO RSZ-0046] Found 4584 endpoints with hold violations.
            0 | ... | -228.925 | -225138.453 | u_error_accumulator.g_bank[1].u_sram.u_macro/wd_in[57]
        final | ... | -106.149 |   -5322.995 | u_clock_reset.rst_q$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The instance count went from 60,598 after the tree to 71,520. Timed at SS alone, the same
database missed setup by 148.8 ps: ``map_data[41]`` reached ``wd_in[41]`` through twenty hold
buffers, although at FF alone that pin had 112 ps of hold slack. A hold repair in shift mode
with both corners, which still timed every D pin, then took func setup at SS to -421 ps.

Fix: timing is repaired one corner and one mode a session (``flow/repair_corner.tcl``): setup
and hold in func at SS, hold in func at FF, hold of the shift paths at SS and FF, and func at SS
again. In shift only the chain hops, scan inputs and scan outputs are repaired, since no D pin is
sampled there.

SRAM clock buffers on trunk nets (cts7)
---------------------------------------

Treating each SRAM clock buffer as a late branch and moving its input up the ck_f tree loaded the
trunk nets with long wires::

    [INFO FLW-0956] pass 1: ck_f mean 348.2 ps, worst branch 225.0 ps off, 14 branches moved
    [INFO FLW-0956] pass 2: ck_f mean 534.3 ps, worst branch 268.9 ps off, 12 branches moved

We stopped the run and dropped the change.

Repair by corner (cts8)
-----------------------

With the same tree, func at SS went from -34.7 ps to +1.9 ps with 1,231 hold buffers, and func
at FF from -138 ps to +7.0 ps of hold with 2,688 more. We stopped it to add the root buffer and
the test clock feeds below.

Divider beside the ck_f pin (cts9)
----------------------------------

Moving the divider registers, the output gates and the ck_h and ck_q muxes beside the ck_f pin
left the gate's driving inverter, an unnamed cell, in the middle of the die::

    [INFO FLW-0973] h: ck_f mean 350.9 ps, ck_h mean 1063.5 ps, divider clock 316.4 ps, ...

The clock to output of the divider register took 142 ps into a long net and the inverter 256 ps,
so we stopped the run and left the divider where placement puts it.

Root buffer, test clock feeds and repair by corner (cts10)
----------------------------------------------------------

A BUFx16f at the ck_f pin takes the root net from the SDC's BUFx4 driver, and each test clock
mux input is fed from the ck_f trunk that puts its tree on ck_f's mean in shift::

    [INFO FLW-0965] u_clock_reset.u_mux_h.u_cell/B1: tree and mux 124.2 ps, target 248.5 ps, on clknet_3_3_0_ck_f_regs at 250.7 ps
    [INFO FLW-0965] u_clock_reset.u_mux_q.u_cell/B1: tree and mux 163.4 ps, target 209.3 ps, on clknet_leaf_1_ck_f at 215.7 ps
    [INFO FLW-0965] u_clock_reset.u_mux_p.u_cell/B1: tree and mux 271.3 ps, target 101.5 ps, on clknet_0_ck_f at 110.4 ps

In shift at SS the APB registers now arrive at 292 ps on average against ck_f's mean of 332 ps,
where cts6 had them at 767 ps, and the ck_h and ck_q registers at 377 and 395 ps. The shift
repair then needed 17 hold buffers at SS and 38 at FF.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS before, after (ps)
     - hold WNS before, after (ps)
     - hold buffers
   * - func, SS
     - -21.0, +5.4
     - -180.7, +10.0
     - 1,231
   * - func, FF
     - not repaired
     - -141.4, +5.1
     - 2,473
   * - shift, SS
     - not repaired
     - -131.3, +20.8
     - 17
   * - shift, FF
     - not repaired
     - -97.8, +10.0
     - 38
   * - func, SS again
     - -615.8, +0.7
     - +9.8, +10.9
     - none

The FF hold buffers cost 616 ps of setup at SS, and the last session took most of them back out.
The worst path left at SS shows why: the eye-map SRAM clock buffers, placed at the SRAM pins,
hung all eight pins on one trunk net that runs across the west arm, and ``clkbuf_sram_2`` alone
took 274 ps. The SRAM clock came about 190 ps after its registers, so the write side needed hold
cells at FF and the read side lost the same time in setup.

Fix (cts11): each SRAM clock buffer stands beside the leaf buffer of its nearest register and is
fed from that leaf buffer's input, so it arrives with the leaves.

Result (cts11)
--------------

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS before, after (ps)
     - hold WNS before, after (ps)
     - hold buffers
   * - func, SS
     - +58.8, +27.9
     - -188.4, +9.9
     - 1,202
   * - func, FF
     - not repaired
     - -102.2, +9.6
     - 2,522
   * - shift, SS
     - not repaired
     - -118.3, +18.4
     - 12
   * - shift, FF
     - not repaired
     - -94.0, +10.0
     - 40
   * - func, SS again
     - -587.8, +0.3
     - +10.7, +10.7
     - none (60 buffers removed, 70 cells resized)

The FF session starts at the SRAM data pins, whose 50 ps hold time is the same at every corner
in the typical-only views::

    0 | 0 | 0 | 0 | +0.0% | -102.208 | -52137.684 | u_error_accumulator.g_bank[0].u_sram.u_macro/wd_in[65]

Its buffers cost setup at SS on the pattern SRAM data pins (-587.8 ps at ``u_pattern_buffer.g_bank[3]``),
and the last SS session took back 60 of them, so some FF hold at SRAM pins is left to the ECO.
The tree ends with 64,333 instances.

``scripts/clock_report.tcl`` at SS on this database, placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - cts11
     - limit
   * - ck_f insertion, min, mean and max (ps)
     - 81, 375, 435
     - 350
   * - ck_f skew (ps)
     - 354 (the divider registers at 81 ps included)
     - 80
   * - ck_h and ck_q insertion, mean (ps)
     - 416, 430
     - 420
   * - ck_f to ck_h and ck_f to ck_q, worst pair (ps)
     - 89, 115
     - 80
   * - pclk skew (ps)
     - 144
     - 80

In shift at SS (own measurement with signoff's arrival procedure, shift SDC) ck_f's mean is
323 ps, and the registers behind ``u_mux_p``, ``u_mux_h`` and ``u_mux_q`` arrive at 304, 368 and
376 ps. Shift hold after the tree is +4.7 ps at SS.

Not done: the ck_f skew and insertion targets. The builder's tree spreads from 300 to 435 ps over
the L before our moves, and closing 80 ps needs a tree of our own design, which these runs did
not attempt.
