Fifth layout: place14, cts14, grt5, route5
==========================================

Run route5 builds the RTL of dbb915e with the flow of b589b69 through the detailed route and the
flow of 08cd59d for the ECO, in the flow's own results folder, from the tree stage on. Synthesis,
the floorplan and placement (place14) were kept, since their inputs' content stamps matched.

Against route4 the flow changed in three places:

- The repair sessions in shift read the shift constraints as sign-off does, so the D pins of the
  ck_f registers are timed there (b589b69). On route4 sign-off found shift hold misses of up to
  -68.3 ps on 194 ``u_sweep_sequencer.copy_nominal`` D pins that the flow had never seen.
- The global route's repair moves a leaf buffer 15 um at most (b589b69). route4 moved four
  settings_clock leaf buffers 54 to 65 um.
- A threshold-swap ECO on the routed database (``VT_RUNS``, ``flow/eco_vt.tcl``), which changes no
  wire (e36cb2e, and 08cd59d for its extraction).

Clock tree
----------

cts14 is the tree stage with b589b69 on place14. Its sessions read the same figures as cts13 and it
ended with 68,158 instances (see the record "Fourth layout: place14, cts13, grt4, route4").

Global route and its repair
---------------------------

Global routing found no overflow (707,529 um). The first session moved one leaf buffer, and split
the same four long clock nets as route4::

    [INFO FLW-0983] clkbuf_4_2__f_u_sweep_sequencer.settings_clock: 66.3 ps at its clock pins, moved 7.2 um to the centre of its 11 registers
    [INFO FLW-0987] long clock nets: 4 nets, 18 buffers
    [INFO FLW-0985] clock leaves after: worst clock pin slew 86.0 ps, 57 clock pins over 50 ps

.. list-table:: Repair sessions on the global route (flow SDC, estimated wires, ps)
   :header-rows: 1

   * - session
     - before, SS setup / hold
     - before, FF setup / hold
     - after, SS setup / hold
     - after, FF setup / hold
     - cells added
   * - func, SS and FF
     - -40.8 / -11.6
     - +328.4 / -6.8
     - +21.2 / +29.1
     - +328.4 / +16.5
     - 4,274
   * - func, FF alone, divided clocks
     -
     - +321.9 / +10.0
     -
     - +321.9 / +23.9
     - 2
   * - shift, SS and FF
     - +1,671.1 / -39.0
     - +2,210.3 / -48.9
     - +1,671.1 / +31.6
     - +2,210.3 / +18.5
     - 592
   * - func, SS and FF
     - +21.2 / +31.6
     - +330.1 / +19.7
     - +21.2 / +31.6
     - +330.1 / +20.0
     - 2

The shift session now starts from -39.0 ps at SS on the ck_f registers' D pins and repairs them
with 592 cells; route4's shift session had started from a pass on the same paths. The database
then held 73,013 instances (route4: 72,485).

Detailed route
--------------

Detailed routing ended clean after seven passes, in 2 h 7 min on 8 threads (25.8 GB peak), beside a
second flow at 8 threads and a CI trial at 4::

    Number of violations = 18804, 2216, 1200, 12, 3, 3, 0
    [INFO ANT-0002] Found 0 net violations.

It laid 604,529 um of wire (M2 107,043, M3 191,681, M4 107,681, M5 84,141, M6 99,194 and M7
14,785 um) and 663,342 vias.

Threshold-swap ECO
------------------

The ECO's sessions time sign-off's own constraints of each mode on the routed wires, extracted
once. Func started at +3.4 ps of setup at SS on the same clock gate enable that missed by 4.3 ps
on route4, and one swap closed it::

    [INFO FLW-0990] vt func slow before: setup 3.4 (u_error_accumulator.g_word[0].u_clock_gate_word.u_cell/ENA) hold 25.3 (...)
      _85613_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L: setup at u_error_accumulator.g_word[0].u_clock_gate_word.u_cell/ENA 3.4 -> 38.1, hold through it 170.4
    [INFO FLW-0990] vt func slow after: setup 9.2 (u_error_accumulator.g_bank[2].u_sram.u_macro/wd_in[115]) hold 25.3 (...)
    [INFO FLW-0990] vt func fast after: setup 338.5 (phy_wvalid[3]) hold 6.3 (u_apb_regs.response_data_f[93]$_DFF_P_/D)

Hold in both modes was above the 5 ps margin at every loaded corner (shift: +25.3 ps at SS, +6.3
ps at FF), so no other swap was made.

The first ECO (flow of e36cb2e) extracted the wires in the session that then wrote the database.
``extract_parasitics`` drops the detailed router's patches from the wires, and sign-off of that
database failed routing, DRC and LVS::

    fail rules/Min_Area/M2: 22277 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 31534 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS

The same run read every timing item as met, and its slack check failed only on the two pending
rows that route5 no longer needs. 08cd59d moves the extraction to a session of its own
(``flow/eco_extract.tcl``) that writes no database. A session of the fixed ECO on 5_route.odb wrote
a database of exactly the routed database's size (144,873,408 bytes, against 181,421,450 bytes
with the patches lost) and read the same figures.

Result
------

Sign-off of route5 with the fixed ECO (run signoff5) ended ``SIGNOFF OPEN wte (not signed off): 27
passed; open: clocks``. Setup and hold pass in both modes at every corner for the first time. Clocks
stays open on the port window at ``set_source[25]`` and on clock pin slew at ``set_source[6]``,
both on the branch below ``u_sweep_sequencer.u_clock_gate_settings`` (the record "Whole sign-off of route5: run signoff5").

.. list-table:: route4 against route5
   :header-rows: 1

   * - figure
     - route4
     - route5
   * - func setup, SS
     - -4.3 ps (2 endpoints)
     - +9.2 ps
   * - func hold, FF
     - +6.6 ps
     - +6.3 ps
   * - shift hold, SS / FF
     - -68.3 ps (195) / -87.5 ps (431)
     - +25.3 ps / +6.3 ps
   * - clock pin slew, TT
     - 86.5 ps (2 pins)
     - 73.3 ps (9 pins)
   * - ck_f port window, SS
     - 1 register at 64.1 ps
     - 2 registers, worst 66.1 ps
   * - ck_f skew and latest register, SS
     - 138 ps, 398 ps
     - 121 ps, 381 ps
   * - pclk skew, SS
     - 107 ps
     - 110 ps
   * - crossing pairs ck_h, ck_q, SS
     - 92 ps, 108 ps
     - 94 ps, 111 ps
   * - instances after the global route's repair
     - 72,485
     - 73,013
   * - utilization over the L, routed
     - 55.1%
     - 55.2%

A clean clone of e36cb2e, built from synthesis at the same thread count beside this run, reached
the same tree (68,158 instances) and the same global route figures (73,013 instances, func SS
setup +21.2 ps and FF hold +20.0 ps on estimated wires), and its first two detailed-route passes
found the same counts (18,804 and 2,216).

Trial: clock gate twins
-----------------------

A session on route5's final database with signoff5's SS parasitics and the func constraints,
measuring each ck_f port register against ck_f's mean arrival as the port budgets do, read the same
66.1 ps at ``set_source[25]`` as sign-off. Swapping gates to their SLVT twins (no wire changes)::

    PROBE before: mean 281.2 worst port offset 66.1 at u_sweep_sequencer.set_source[25]$_DFF_P_/CLK, 2 over 47.05
    PROBE after_settings: mean 280.9 worst port offset 50.3 at u_apb_regs.response_data_f[11]$_DFF_P_/CLK, 1 over 47.05
    PROBE after_both: mean 280.2 worst port offset 46.7 at u_sweep_sequencer.set_source[25]$_DFF_P_/CLK, 0 over 47.05

The first swap is ``u_sweep_sequencer.u_clock_gate_settings``, the second adds
``u_apb_regs.u_gate_response``. Setup at SS stayed +9.2 ps and hold at SS went from +18.8 to
+16.5 ps. TT and FF were not timed, the margin at SS is 0.35 ps, and the swaps are not in the
layout. The threshold-swap ECO does not yet treat clock cells; that and the leaves' slew are the
next steps.
