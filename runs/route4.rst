Fourth layout: place14, cts13, grt4, route4
===========================================

Run route4 builds the RTL of dbb915e with the flow of 2c2b343 in the flow's own results folder,
from placement on. Synthesis and the floorplan were unchanged from route3 and kept, since their
inputs' content stamps matched.

Against route3 the flow changed in four places:

- Chains start and end on a ck_f register (``flow/scan_stitch.tcl``). On route3 six chains began or
  ended on APB registers, so the shift hold repair padded ``scan_in`` into their SI pins and the
  func session after it took the padding out again to meet the port's 376 ps budget.
- The shift sessions hold the clock gates' SE at 0 (d48b82a), so OpenSTA times the registers below
  them, and the tree stage moves the pclk gates up the pclk tree and gives the divider SLVT output
  gates (d48b82a).
- The global route session read the platform's routing settings again, which ask for M4 to M7
  for clock nets. route3's leaves ran on M2 and M3, at about twice the resistance that the tree was
  sized for, and one leaf's far clock pins saw 106 ps of slew at TT. A global route alone on
  route3's tree, with no SDC read, had put the leaves' guides on M4 and M5.
- The first repair session on the global route moves leaf buffers that stand off their registers'
  centre and splits clock nets whose loads see more than 220 ps (``flow/eco.tcl``).

Placement
---------

place14 placed 7,957 um2 of cells and taps, 52.2% of the L, and its setup repair with ideal clocks
ended at +1.2 ps. The stitch report shows every chain starting and ending on ck_f::

    [INFO FLW-0941] scan stitch: 9537 flops on 16 chains of 596 to 597, 7 synchronizers kept whole, 855 captures from another clock left free

Clock tree
----------

::

    [INFO FLW-0973] h: ck_f mean 340.0 ps, ck_h mean 545.4 ps, divider buffer input 307.5 ps, best net clknet_0_ck_f at 96.2 ps
    [INFO FLW-0973] q: ck_f mean 340.0 ps, ck_q mean 620.9 ps, divider buffer input 307.5 ps, best net ck_f_root at 64.8 ps
    [INFO FLW-0958] 61278 instances after the tree

``scripts/clock_report.tcl`` on the tree (SS, placement estimates) gave ck_f 264 to 377 ps (mean
314, skew 113 ps), ck_h 364 ps, ck_q 392 to 404 ps, pclk skew 103 ps (162 ps on route3's tree),
and crossing pairs of 87 ps (ck_h) and 120 ps (ck_q).

.. list-table::
   :header-rows: 1

   * - session
     - before, SS setup / hold
     - before, FF setup / hold
     - after, SS setup / hold
     - after, FF setup / hold
   * - func, SS and FF
     - +20.4 / -158.1
     - +292.7 / -170.4
     - +3.9 / +15.3
     - +292.7 / -49.9 (divided paths left out)
   * - func, FF alone, divided clocks
     -
     - +265.5 / -33.6
     -
     - +265.5 / +11.1
   * - shift, SS and FF
     - +1,753.5 / -249.3
     - +2,210.0 / -228.8
     - +1,633.2 / +15.3
     - +2,175.1 / +10.0
   * - func, SS and FF
     - -5.7 / +15.3
     - +292.7 / +1.9
     - +3.9 / +15.3
     - +292.7 / +10.0

The shift session now sees the registers below the clock gates and repairs them (-249.3 ps at SS
before), and the last func session starts from -5.7 ps, where trial next on route3's placement
read -330.0 ps on ``scan_in`` into chain-head APB registers. The stage ended with 68,151 instances.

Global route and its repair
---------------------------

Global routing found no overflow (707,223 um). The first session moved four leaf buffers of
``u_sweep_sequencer.settings_clock`` (7 to 65 um, 66 to 87 ps at their clock pins) and split four
long clock nets::

    [INFO FLW-0986] clknet_4_11__leaf_ck_f_regs: 272.1 ps at its 15 loads, 3 buffers
    [INFO FLW-0986] clknet_4_10__leaf_ck_f_regs: 226.7 ps at its 12 loads, 4 buffers
    [INFO FLW-0986] clknet_4_1__leaf_ck_f_regs: 237.3 ps at its 14 loads, 2 buffers
    [INFO FLW-0986] clknet_0_ck_p: 494.7 ps at its 45 loads, 9 buffers
    [INFO FLW-0985] clock leaves after: worst clock pin slew 95.5 ps, 40 clock pins over 50 ps

The 45 pclk gates on ``clknet_0_ck_p`` are the tree stage's early pclk branch (d48b82a), which
hangs every gate on one net across 80 um. The sessions then went from setup -33.7 ps and hold
-13.1 ps at SS to::

    [INFO FLW-0976] grt func slow after: setup 20.7 hold 30.2
    [INFO FLW-0976] grt func fast after: setup 294.1 hold 20.0
    [INFO FLW-0976] grt shift slow after: setup 1671.2 hold 30.2
    [INFO FLW-0976] grt shift fast after: setup 2210.9 hold 20.0

The first session added 4,331 cells, and the database then held 72,485 instances (route3: 70,425).
Utilization rose to 55.1% of the L (9,372 um2 of cells and taps).

Detailed route
--------------

Detailed routing ended clean after seven passes, in 1 h 54 min on 8 threads (25.4 GB peak), 16
minutes longer than route3, partly beside a CI trial at 4 threads::

    Number of violations = 18311, 1989, 1102, 21, 5, 5, 0
    [INFO ANT-0002] Found 0 net violations.

It laid 603,679 um of wire and 658,686 vias. No ECO ran on the routed database (``ECO_RUNS`` empty).

The clock leaves did not move up. In the routed database 93% of the 281 leaf nets' wire lies on
M2 and M3 (5,097 and 4,911 um, against 501 um on M4), and the stored guides of
``clknet_leaf_13_ck_f_regs`` are on M1 to M3 only, while trunk nets such as
``clknet_4_11__leaf_ck_f_regs`` run on M4 and M5. A global route alone on route4's tree, in a
session of its own with the flow's SDC loaded and the settings sourced, gave the same guides, so
the repair sessions are not the cause. The trial on route3's tree, whose leaf guides went to M4
and M5, read no SDC. The global router thus keeps the register leaves on the signal layers in
this flow, and why was not found. route3's trunks had already run on M4 and M5
(``clknet_4_11__leaf_ck_f_regs``), so the floorplan's settings were in force without the hook,
which changed nothing and was removed.

Result
------

Sign-off of route4 (run signoff4) passes slew and capacitance, the crossings without the chain-end
entry, DRC, LVS and IR drop, and misses func setup at SS by 4.3 ps on two endpoints, hold in shift
on 195 D pins at SS (-68.3 ps), clock slew on two pins (86.5 ps at TT) and the ck_f port window at
one scan port register (64.1 ps). The last three trace to two flow causes, which b589b69 fixes
without a routed run: the shift sessions left the ck_f registers' D pins untimed, and the global
route's repair moved four settings_clock leaf buffers 54 to 65 um.

.. list-table:: route3 against route4
   :header-rows: 1

   * - figure
     - route3
     - route4
   * - func setup, SS
     - +8.0 ps
     - -4.3 ps (2 endpoints)
   * - shift hold, SS
     - -127.8 ps (70 chain hops)
     - -68.3 ps (195 D pins)
   * - clock pin slew, TT
     - 106.0 ps (28 pins)
     - 86.5 ps (2 pins)
   * - slew over 320 ps
     - 2 pins at SS, 3 at FF
     - none
   * - ck_f port window, SS
     - pass (30.4 ps)
     - 1 register at 64.1 ps
   * - ck_f skew and latest register, SS
     - 111 ps, 364 ps
     - 138 ps, 398 ps
   * - pclk skew, SS
     - 161 ps
     - 107 ps
   * - crossing pairs ck_h, ck_q, SS
     - 84 ps, 119 ps
     - 92 ps, 108 ps
   * - instances after the global route's repair
     - 70,425
     - 72,485

The tree stage was rerun afterwards on place14 with b589b69 (cts14), whose shift session times the
ck_f registers' D pins. Its sessions read the same figures as cts13 (shift hold -249.3 ps before and
+15.3 ps after at SS), and it ended with 68,158 instances against 68,151, so on placement estimates
the D pins that failed sign-off were not yet short of hold. The global route was not rerun.
