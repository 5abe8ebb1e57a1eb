Release run: release1
=====================

Run release1 is ``make signoff THREADS=8`` in a fresh clone of the release commit 7100e72, with
``build/`` empty, from 11:41:32 to 15:24:38 UTC on 2026-12-21 (3 h 43 min). It rebuilt the level
from the RTL to GDS, ran the threshold-swap ECO, ``signoff run signoff/wte.toml --record`` and
every own check. This is the run that the README's table and ``runs/signoff.csv`` follow.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis and scan swap
     - 11:44
     - 51,346 cells, 47,546 logic cells
   * - floorplan
     - 11:46
     -
   * - placement
     - 12:01
     -
   * - clock tree and its repair
     - 12:17
     - 61,278 instances after the tree, 68,158 after repair
   * - global route and its repair
     - 12:43
     - no overflow, 73,013 instances
   * - detailed route
     - 14:33
     - 18,804, 2,216, 1,200, 12, 3, 3 and 0 violations in seven passes
   * - ECO, final report and GDS
     - 14:57
     - three threshold swaps
   * - sign-off and own checks
     - 15:25
     - see below

Every figure up to the detailed route equals route5's, so the flow repeats exactly at 8 threads
from a clean checkout on a new machine. The ECO made the swaps of trial vt6 (the record "ECO on the routed database: run eco2")::

    u_sweep_sequencer.u_clock_gate_settings.u_cell ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L: port window 57.7 ... -> 49.3 ...
    u_sweep_sequencer.u_clock_gate_settings.u_cell ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL: port window 49.3 ... -> 45.0 ...
    u_apb_regs.u_gate_response.u_cell ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L: port window 50.3 ... -> 46.4 ...
    _85613_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L: setup at u_error_accumulator.g_word[0].u_clock_gate_word.u_cell/ENA 3.4 -> 38.1, hold through it 170.4

Verdict
-------

::

    SIGNOFF OPEN wte (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then exited 2, because our clock report failed at SS and FF. Lock is not
applicable in a clone outside the project's own folder, where the command finds no lock to
compare. ``signoff run signoff/wte.toml --only lock`` in the project's checkout of the same
files passed (2 of 2 items).

Clocks is open on clock pin slew alone, which is listed in ``signoff/pending``::

    fail slew/func/TT: 73.317 ps (at most 60), u_sweep_sequencer.set_source[6]$_DFF_P_/CLK; 9 of 9550 pins over
    fail slew/shift/TT: 73.317 ps (at most 60), u_sweep_sequencer.set_source[6]$_DFF_P_/CLK; 9 of 9550 pins over

The port window passes at every corner, against 47.05 ps::

    port_skew/func/SS/ck_f pass 0.046409 ns (at most 0.04705), u_sweep_sequencer.set_source[25]$_DFF_P_/CLK at 0.3268, mean 0.2804; 0 of 1118 port registers over
    port_skew/func/TT/ck_f pass 0.045363 ns ...; 0 of 1118 port registers over
    port_skew/func/FF/ck_f pass 0.045341 ns ...; 0 of 1118 port registers over

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +9.2
     - +280.8
     - +342.0
   * - hold, func
     - +16.4
     - +18.6
     - +10.9
   * - setup, shift
     - +1,682.2
     - +2,026.1
     - +2,223.2
   * - hold, shift
     - +16.4
     - +18.6
     - +11.3

The worst setup path at SS ends on an eye-map SRAM write pin (``g_bank[2].u_sram.u_macro/wd_in[115]``),
so it rests on the typical-only SRAM view and is an estimate. Hold at SS and TT is worst on
``u_sweep_sequencer.copy_nominal[378]`` SI, below the settings gate that the ECO made faster.

.. list-table:: Other figures of the sign-off run
   :header-rows: 1

   * - item
     - figure
   * - slew and capacitance, both modes
     - worst 310.3 ps at SS, 319.4 ps at FF (at most 320), 15.2 fF (at most 23.04), no pin over
   * - static IR drop
     - 2.66% on VDD (18.6 mV), 2.26% on VSS (15.8 mV), at the latency buffer macro (estimate)
   * - power, workload at TT
     - 76.0 mW, 59.6 mW of it in the SRAMs (estimate)
   * - routing, DRC and LVS
     - 0 violations, shorts and opens; DRC on 136 of 676 windows
   * - gate-level bench
     - 18 of 18 runs pass on the synthesized and the final netlist
   * - die and cells
     - 65,515.5 um2 bounding box, 64,904 placed cells, 9,189 um2 of cells
   * - mutants
     - 28 of 30 caught, survivors 9, 23, 101 and 106

Own checks
----------

.. list-table:: Own checks in release1
   :header-rows: 1

   * - check
     - result
   * - scan chains (``scripts/check_chains.py``)
     - 11 of 11 pass
   * - shift simulation through every chain
     - 16 of 16 chains
   * - SLVT share
     - 9.2% of 64,904 cells, pass
   * - utilization over the L
     - 55.2% (9,425 um2 of cells and taps), pass
   * - four-state reset run
     - pass
   * - clock report, SS
     - fails: ck_f 260 to 364 ps (mean 303, skew 104 ps), pclk skew 110 ps, crossing pairs ck_f to ck_h 94 ps, ck_h to ck_f 89 ps, ck_f to ck_q 111 ps, ck_q to ck_f 97 ps (limit 80 ps); ck_h 355 to 356 ps and ck_q 371 to 378 ps pass
   * - clock report, FF
     - fails: ck_f skew 87 ps and pclk skew 92 ps; latest ck_f register 271 ps and the crossing pairs (at most 42 ps) pass 80 ps, but not the 20 ps aim

The check that the macro enables are untimed in shift (``make sram-shift-timing``) was added after
this run and run afterwards on its database: 0 of 26 enables timed, data pins timed on 12 of 12
SRAMs, and 24 of 26 enables timed with ``scan_en`` left free, as the check requires.

Against route5 the clock-cell swaps took the latest ck_f register at SS from 381 to 364 ps and
its skew from 121 to 104 ps. The other clock report figures did not move.

Forwarded clocks
----------------

From the func path reports of this run, worst slack against the forwarded clocks (ps)::

    corner   setup cmd_clk   hold cmd_clk   setup sb_clk   hold sb_clk
    SS       +743.8          +111.3         +1,452.1       +105.8
    TT       +817.2          +76.7          +1,536.4       +76.0
    FF       +860.2          +53.7          +1,585.0       +57.9

Views
-----

``make views`` in the same clone, after the run, wrote every view and held each Liberty model to
the block's own timing: 14 of 14 items at SS, TT and FF, and 6 of 14 failing on the bad model as
they must. The output tables lie 10.6 to 14.4 ps above the block at SS (at most 15), 7.4 to 9.3 ps
at TT and 5.5 to 6.6 ps at FF; setup and hold at ``phy_edc`` agree within 0.1 ps.

Not run
-------

The leaf trial of the spread repair (trial leaf1) could not be routed beside this run, since no
second detailed route fits in memory with it. It was routed afterwards (the record "ECO on the routed database: run eco2").
``signoff run signoff/wte.toml --release`` was not run, since the block is not signed off.
