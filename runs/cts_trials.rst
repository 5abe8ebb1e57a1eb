Clock tree trials on place12: ctsx, ctsy, ctsz
==============================================

The tree stage was rerun three times on place12's repaired placement (the RTL of 7667d15), with the
tree stage's own scripts copied apart from the checkout, and judged with ``scripts/clock_report.tcl``
at SS on placement estimates (clock wires as M5). The record of route2's tree by sink class is in
the record "Clock arrival by sink class: route2".

Causes
------

- The divider's clock-generating registers ``h`` and ``q`` hung on the ck_f root net, from the pin
  to the middle of the die, and sign-off saw 134.3 ps of clock slew at TT on them. Their copies
  ``h_state`` and ``q_state`` are ordinary ck_f registers, but the tree stage moved them with ``h``
  and ``q`` and they arrived at 72 to 120 ps, which set ck_f's earliest arrival.
- The registers below the clock gates came 50 to 70 ps after the ungated ones, and the ends of the
  south arm 40 to 50 ps after its middle (the record "Clock arrival by sink class: route2").
- The LVT buffers put ck_f's mean at 350 to 375 ps.

Changes
-------

- ctsx: each of ``h`` and ``q`` gets a BUFx12 of its own beside it, and only ``h`` and ``q`` move up
  the ck_f tree. The buffer is placed first and ``flow/divider_arrival.tcl`` aims its input.
- ctsy: as ctsx, with SLVT buffers for the tree (``CTS_BUF_LIST``), the root buffer, the late arms,
  the SRAM clock buffers and the divider buffers. The port delay buffers stay LVT.
- ctsz: as ctsy, after the fresh review's findings F1 to F3 (Warmouth-WTE design review).
- The clock report no longer counts ``h`` and ``q`` as ck_f sinks, because they generate ck_h and
  ck_q and are balanced against those trees. Their data paths are still timed by sign-off.

Results
-------

.. list-table:: SS, placement estimates, ``scripts/clock_report.tcl``
   :header-rows: 1

   * - figure
     - target
     - ctsx (LVT)
     - ctsy (SLVT)
     - ctsz (SLVT, review fixes)
   * - ck_f mean, ps
     - 
     - 350
     - 302
     - 305
   * - latest ck_f register, ps
     - 350
     - 400
     - 357
     - 358
   * - ck_f skew, ps
     - 80
     - 298
     - 267
     - 266, and 106 without ``h`` and ``q``
   * - ck_h, ck_q latest, ps
     - 420
     - 411, 435
     - 380, 407
     - 351, 408
   * - pclk skew, ps
     - 80
     - 144
     - 151
     - 151
   * - ck_f to ck_h, ck_f to ck_q crossing pairs, ps
     - 80
     - 103, 134
     - 116, 148
     - 83, 146

With ``h`` and ``q`` left out, ck_f's skew in ctsz is the spread from 252 ps (ungated registers in
the middle of the south arm) to 358 ps (registers below the gates). The ck_q registers sit 117 to
146 ps after their ck_f partners, because the path from the divider through its output gate, the
test clock mux and the ck_q tree takes about 335 ps against 238 ps for ck_h, and the divider buffer
already hangs on the earliest net (``ck_f_root``). pclk's spread comes from its gates, which the
tree stage does not move. None of these was changed in these trials.

The repair sessions of ctsz, with SS and FF loaded together, went from hold -121.1 ps at SS and
-120.3 ps at FF to +11.9 and +1.4 ps, but took setup at SS from +60.7 to -25.7 ps, so the stage
now ends with a second func session.
