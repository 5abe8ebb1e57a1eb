Release 1.5: runs rel15 and rel15c, with trial r15a and rerun rel15b
======================================================================

Release 1.5 mends four port faults of release 1.4 and the assertion of the ck_f and pclk resets,
all in the RTL, and takes the functional ECO's STATUS change into the RTL as well. It is laid
out once from the RTL, so it has one level and no ECO.

What changed in the RTL
-----------------------

- Pattern reads (commit 3e1fbec). ``read_tag`` was loaded with the answer of every core access,
  so a CMD answer or an eye-map slice-3 write left a tag that matched a later PAT_DATA read of
  another word, which was then served from the buffer without a fetch. It is now loaded with
  reads only.
- STOP during a search (3e1fbec). Nothing cleared the locks on an accepted STOP. The sequencer
  now holds ``search_stopped`` from such a STOP to the next command, the lanes clear their locks
  and take no later decision while it is high, and ``lock_latency`` clears with it.
- Command-done interrupt (3e1fbec, then b1bd707). The refusals of PAT_DATA and MAP_DATA are
  decoded from the status snapshot, and IRQ_STATUS came from a faster synchronizer, so an
  access set up on the first edge with ``irq`` high was refused. 3e1fbec carried a done toggle
  in the snapshot and compared it between rounds. A review of that commit found that
  ``rst_f`` clearing the toggle gave a spurious interrupt after a minimum-width ``rst_n`` and
  that two ends inside one round cancelled. b1bd707 carries an end flag instead (held from
  ``command_done`` until a snapshot takes it) and sets IRQ_STATUS on the pclk edge that loads
  the round showing the end. A second review of b1bd707 found no port fault.
- Resets (3e1fbec). One ck_f flop follows the ck_f reset synchronizer and one pclk flop the
  ``apb_presetn`` synchronizer, so every register, SRAM enable and clock-gate enable sees the
  assertion on an edge of its own clock. b1bd707 also masks the ``cmd_valid`` capture with
  ``rst_f``, for the case in which the flops after the ck_f and ck_h synchronizers both resolve
  a cycle late.

The bench runs ``pat_read_tag``, ``stop_search`` and ``irq_access`` fail on release 1.4's RTL,
and ``scripts/reset_retime.py`` fails on its netlist (Warmouth-WTE verification, sections Runs
and Reset retiming check).

Trial r15a
----------

r15a was ``make finish THREADS=8`` in a fresh clone of 8c11d2a (the RTL of 3e1fbec), started at
06:45 UTC. It reached detailed routing, with func setup +21.0 ps at SS and hold +20.0 ps at FF
on the global route (repair margins of 20 ps included), and was stopped at 07:46 in the first
router pass, because the review of the interrupt mend called for b1bd707.

Release run rel15
-----------------

rel15 is ``make finish THREADS=8`` in a fresh clone of b1bd707 with ``build/`` empty, started
at 07:46:48 UTC, followed by ``make signoff THREADS=8`` in the same clone.

.. list-table::
   :header-rows: 1

   * - stage
     - done (UTC)
     - note
   * - synthesis and scan swap
     - 07:48
     - 51,075 cells at synthesis, 9,538 scan flops
   * - placement
     - 07:57
     - setup repair with ideal clocks
   * - clock tree and repair
     - 08:11
     -
   * - global route and repair
     - 08:31
     - 0 overflow, func SS setup +20.6 ps, FF hold +20.0 ps (with margins)
   * - detailed route
     - 09:26
     - 54 min 40 s, 26.2 GB, 0 violations
   * - threshold swaps
     - 09:39
     - 1 cell swapped, 5 swaps undone
   * - cut spacing
     - 09:50, stopped
     - 4 nets with a close V1 cut; the held route left 1 violation and released ``_36689_``

The cut spacing stage ran one round of the held route, so the release stopped make at 09:50
(FLW-1037). The functional ECO's loop had handled the same case with rounds. Commit 765c2d8
gives the stage up to five rounds, and no other flow file changed. We pulled it into the clone
and ran ``make cut-spacing``, the final report and GDS command of the ``eco.done`` recipe, and
``touch`` of that stamp by hand from 10:44, instead of the whole stage again, to save its 12
minutes of threshold swaps. Round 2 routed the 4 nets and ``_36689_`` in 140 s, the load check
passed (FLW-1032, 5 nets routed) and no close cut was left (FLW-1055). The fault case of the
stage's last check passed on the database from before it (4 nets still too close). The report
and GDS were done at 11:04, and ``make signoff`` ran from 11:05 to 11:24 at commit 765c2d8,
whose flow, RTL and constraints equal those that built the layout.

Verdicts
--------

``signoff run signoff/wte.toml --record`` ended::

   SIGNOFF PASS wte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed except our clock report at SS (``sign-off failed: clock-report-ss``):

.. code-block:: text

   FAIL crossing ck_f to ck_h skew: 7 pairs, ck_h less ck_f from 61 to 80 ps, worst 80 ps, limit 80
     +80 ps u_cmd_port.hold_op[0]$_DFFE_PP_ -> u_cmd_port.cmd_op[4]$_SDFFE_PP0P_
     +80 ps u_clock_reset.rst_f$_DFF_P_ -> u_cmd_port.port_valid[2]$_SDFF_PP0_
   FAIL crossing ck_h to ck_f skew: 2 pairs, ck_h less ck_f from 77 to 83 ps, worst 83 ps, limit 80
     +83 ps u_clock_reset.rst_h$_DFF_P_ -> u_error_accumulator.new_byte[25]$_SDFF_PP1_
     +77 ps u_cmd_port.port_valid[2]$_SDFF_PP0_ -> u_sweep_sequencer.set_pat_first[3]$_DFF_P_
   clock_report: 14 passed, 2 failed

ck_h reaches its 6 registers at 358 ps at SS, and the ck_f registers of these pairs are among
the earliest, so the pairs miss the 80 ps limit by 0 and 3 ps. In rel14d they were 65 and 56
ps. The new ``rst_f`` to ``port_valid`` path adds one pair at 80 ps, but the command port's own
holding registers reach 80 ps as well, so the cause is the placement of the command port's ck_f
registers on early leaves in this run. No repair was tried. At FF the same pairs are 24 and 27
ps, and all 16 lines pass.

The other own checks: scan chains 11 of 11, the shift simulation, clock report at FF 16 of 16,
SLVT share 8.5% of 62,044 cells, utilization 54.9%, four-state reset run, SRAM enables in
shift, and the reset retiming check with its bad input (``PASS reset retime: 5 synchronizers
from rst_n and apb_presetn, each retimed by exactly one flop of its own clock before any
logic``).

Crossing repair
---------------

The full clock path of the worst pairs on rel15's routed database at SS showed where ck_h's
latency came from:

.. code-block:: text

   134.2  u_clock_reset.u_clock_divider.h$_SDFF_PN0_/CLK (DFFHQNx1_ASAP7_75t_L)
   200.7  .../QN
   234.7  _43869_/Y (INVx1_ASAP7_75t_R)
   257.7  u_clock_reset.u_clock_divider.u_gate_h/Y (BUFx16f_ASAP7_75t_SL)
   312.1  u_clock_reset.u_mux_h.u_cell/Y (AO22x2_ASAP7_75t_R)
   337.8  clkbuf_front_ck_h/Y (BUFx16f_ASAP7_75t_SL)
   357.9  u_cmd_port.cmd_op[4]$_SDFFE_PP0P_/CLK

The test-mode mux took 54 ps as an RVT cell, and ck_h's 6 registers came 30 ps after the latest
ck_f register. The command port's ck_f partners sit at 275 to 278 ps, so the pairs reached 80 and
83 ps. Every cell of the tree below the mux was SLVT already, and the threshold swaps of the eco
stage only touched ck_f's own tree.

Commit 40abcf5 adds a session ``func:slow:crossing`` to the threshold swaps, after the TT clock
session. It finds the crossing pairs as the clock report does and moves the cells of each
divided clock's own path, from the divider's output gate down, to their faster twins while the
worst pair is further apart than the plan's aim of 20 ps. The guards are those of the skew
repair: setup and hold at SS, no ck_f arrival at a divided register, and the shift-mode slack of
the divided registers. SS runs alone, because with FF loaded too the divided clocks' hold is not
timed. A probe with the mux swapped before timing showed ck_h 18 to 22 ps earlier at SS and 6 to 7
ps at FF, the ck_h to ck_f hold at FF going from 29.9 to 23.8 ps, and ``cmd_op`` against
``cmd_clk`` unchanged, since ``cmd_clk`` leaves through the same mux.

On rel15's routed database the session gave::

   u_clock_reset.u_mux_h.u_cell AO22x2_ASAP7_75t_R -> AO22x2_ASAP7_75t_L: ck_f and ck_h worst pair 74.1 -> 61.6 ps
   u_clock_reset.u_mux_h.u_cell AO22x2_ASAP7_75t_L -> AO22x2_ASAP7_75t_SL: ck_f and ck_h worst pair 61.6 -> 54.3 ps
   u_clock_reset.u_mux_q.u_cell AO22x2_ASAP7_75t_R -> AO22x2_ASAP7_75t_L undone: shift at u_sideband.sb_vref[15]$_SDFFE_PP0P_ (19.5, 2522.6) against a clock move of 14.8

The session measures without the 5% late derate, so its 74.1 ps is the clock report's 83 ps.
ck_q's pairs stay at 49 and 25 ps, because its mux would cost shift hold at the sideband
registers. In a first version the session also tried the divider register and its inverter,
above the output gate, and each gained nothing in the session (74.1 to 74.1 and 74.0 ps), since
OpenSTA times a generated clock from its source pin, so those cells are no longer tried.

Rerun rel15b
------------

rel15b is ``make signoff THREADS=8`` in rel15's clone and build after a checkout of 40abcf5, from
14:58 to 15:59 UTC. Only the eco stage's inputs had changed (``inputs changed: eco.inputs``), so
make reran the stage from the routed database: the threshold swaps to 15:12, cut spacing to 15:30
(the same 4 nets and ``_36689_``, two rounds of the held route), and the report and GDS to
15:34. Sign-off ended ``SIGNOFF PASS wte: 27 passed`` and ``sign-off: signoff and every own check
passed``. Our clock report at SS:

.. code-block:: text

   PASS ck_h insertion: min 336 mean 336 max 336 ps over 6 registers, limit 420
   PASS crossing ck_f to ck_h skew: 7 pairs, ck_h less ck_f from 40 to 59 ps, worst 59 ps, limit 80
   PASS crossing ck_h to ck_f skew: 2 pairs, ck_h less ck_f from 55 to 62 ps, worst 62 ps, limit 80
   PASS crossing ck_f to ck_q skew: 82 pairs, ck_q less ck_f from 20 to 49 ps, worst 49 ps, limit 80
   PASS crossing ck_q to ck_f skew: 2 pairs, ck_q less ck_f from 19 to 25 ps, worst 25 ps, limit 80
   clock_report: 16 passed, 0 failed

At FF the crossings are 17, 20, 23 and 25 ps. Func hold at SS went from +20.7 to +29.7 ps,
because ``cmd_op[5]`` was the worst hold endpoint at SS and its clock now comes earlier.

Release run rel15c
------------------

rel15c is ``make signoff THREADS=8`` in a fresh clone of 40abcf5 with ``build/`` empty, started
at 14:58:45 UTC beside rel15b. It ran every stage in one go and exited 0 at 17:46, after 2 h 48
min.

.. list-table::
   :header-rows: 1

   * - stage
     - done (UTC)
     - note
   * - synthesis and floorplan
     - 15:01
     - 51,075 cells at synthesis
   * - placement
     - 15:11
     -
   * - clock tree and repair
     - 15:26
     - ``4_cts.odb`` byte for byte equal to rel15's
   * - global route and repair
     - 15:49
     - ``5_1_grt.odb`` byte for byte equal to rel15's
   * - detailed route
     - 16:48
     - 53 min 02 s, 25.4 GB peak, 0 violations
   * - threshold swaps
     - 17:02
     - the crossing session swapped ``u_mux_h`` as in rel15b
   * - cut spacing
     - 17:19
     - 4 nets, round 1 released ``_36689_`` (FLW-1037), round 2 routed 5 nets (FLW-1032)
   * - report and GDS
     - 17:23
     -
   * - sign-off and own checks
     - 17:46
     - ``sign-off: signoff and every own check passed``

``signoff run signoff/wte.toml --record`` ended::

   SIGNOFF PASS wte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure of its ``report.json`` equals rel15b's except the RTL simulation time, and our clock
reports at SS and FF equal rel15b's line for line apart from the database path. The own checks:
scan chains 11 of 11, the shift simulation 16 of 16 chains, clock report 16 of 16 at SS and at
FF, SLVT share 8.5% of 62,044 cells, utilization 54.9%, the four-state reset run, SRAM enables in
shift, the reset retiming check with its bad input, and the cut spacing check's fault case.

Figures against rel14d
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rel14d
     - rel15
     - rel15c
   * - func setup SS, TT, FF (ps)
     - +9.7 (estimate), +228.0, +301.8
     - +7.1 (estimate), +239.2, +301.3
     - +7.1 (estimate), +239.2, +301.6
   * - func hold SS, TT, FF (ps)
     - +24.8, +21.7, +11.8
     - +20.7, +18.1, +7.3
     - +29.7, +18.1, +7.3
   * - shift setup SS, TT, FF (ps)
     - +1,163.2, +1,711.9, +2,015.2
     - +1,405.0, +1,832.3, +2,073.8
     - +1,404.1, +1,832.3, +2,074.0
   * - shift hold SS, TT, FF (ps)
     - +24.8, +21.7, +14.2
     - +29.7, +18.1, +7.3
     - +29.7, +18.1, +7.3
   * - ck_f at SS: earliest, mean, latest, skew (ps)
     - 263, 298, 337, 74
     - 250, 295, 328, 79
     - 250, 295, 328, 79
   * - ck_f at FF: skew (ps)
     - 76
     - 68
     - 68
   * - ck_h, ck_q at SS (ps)
     - 359, 343 to 357
     - 358, 329 to 333
     - 336, 329 to 333
   * - pclk skew SS, FF (ps)
     - 50, 37
     - 59, 44
     - 59, 44
   * - crossings at SS, f to h, h to f, f to q, q to f (ps)
     - 65, 56, 61, 46
     - 80, 83, 49, 25
     - 59, 62, 49, 25
   * - port window func ck_f SS, TT, FF (ps)
     - 27.5, 20.9, 22.4
     - 21.5, 18.4, 19.2
     - 21.5, 18.4, 19.2
   * - port window shift SS, TT, FF (ps)
     - 161.1, 127.8, 109.2
     - 143.4, 111.7, 95.2
     - 143.4, 111.7, 95.3
   * - clock pin slew TT (ps)
     - 39.7
     - 41.6
     - 41.6
   * - signal slew SS, capacitance (worst)
     - 289 ps, 12.91 fF
     - 300 ps, 16.41 fF
     - 300 ps, 16.41 fF
   * - IR drop VDD, VSS
     - 2.66%, 2.25%
     - 2.67%, 2.25%
     - 2.67%, 2.25%
   * - power (estimate)
     - 77.6 mW
     - 77.1 mW
     - 77.1 mW
   * - cells placed, at synthesis
     - 62,096, 51,346
     - 62,044, 51,075
     - 62,044, 51,075
   * - SLVT share, utilization
     - 9.6%, 54.9%
     - 8.5%, 54.9%
     - 8.5%, 54.9%
   * - detailed route
     - 55 min 50 s, 0 violations
     - 54 min 40 s, 0 violations
     - 53 min 02 s, 0 violations

The ck_f port registers move within 21.5 ps of their mean at SS, against 47.05 ps. The power,
IR drop and the SRAM setup slack rest on the typical-only SRAM views and are estimates.

Release check and CI
--------------------

``signoff run signoff/wte.toml --release`` on rel15c's build, from its clone at 40abcf5, ran from
17:50 to 18:04 UTC and ended ``SIGNOFF PASS wte: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``. ``make views THREADS=4`` in the same clone ran from 17:50 to 17:57 and
wrote the hand-off views. Each Liberty model passed 14 of 14 figures at SS, TT and FF, the bad
model failed 6 of 14 as it must, and the three figure files equal rel15b's.

``.ci/run`` from a fresh clone of e3ab99b (40abcf5 with the mutant checks) with an empty HOME and
``CI_CORES=4`` first ended ``25 passed, 2 failed in 1429 s``. It ran beside rel15b's sign-off and
rel15c's global route, and two proofs ran out of their time limits: the mutant 101 equivalence
(``proof did not finish``, limit 600 s) and the short-reset case of mutant 9's bad inputs (``no
counterexample within 40 steps``). Alone, beside rel15c's detailed route, they passed in 3 min 24
s and 2 min 51 s. A second ``.ci/run`` from a fresh clone of e3ab99b, beside rel15c's cut
spacing and sign-off, ended ``27 passed, 0 failed in 1026 s``. The commits after e3ab99b change
only documents and records.

What was not checked
--------------------

- The crossing pairs still miss the plan's aim of 20 ps at SS (59, 62, 49 and 25 ps), and at FF
  ck_f to ck_q and back (23 and 25 ps). The ck_q mux stays RVT, because its faster twin costs
  the sideband registers' hold in shift.
- ``scripts/rc_compare.tcl`` on rel15's global route, which is byte for byte rel15c's, put ck_f
  on the global route 12.6 ps later than the placement estimate on average at SS and at most
  44.4 ps, against aims of 5 and 15 ps (rel14d: 9.1 and 26.5 ps). FF was not measured.
- The proofs behind CI have fixed time limits, and two of them failed when CI shared the
  machine with two layout runs.
- The crossing session cannot judge a swap above a divided clock's output gate, because OpenSTA
  times the generated clock from that pin, so the divider registers and their inverters keep
  their LVT and RVT cells.
