Release run rel15 (release 1.5), with trial r15a
==================================================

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

Figures against rel14d
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rel14d
     - rel15
   * - func setup SS, TT, FF (ps)
     - +9.7 (estimate), +228.0, +301.8
     - +7.1 (estimate), +239.2, +301.3
   * - func hold SS, TT, FF (ps)
     - +24.8, +21.7, +11.8
     - +20.7, +18.1, +7.3
   * - shift setup SS, TT, FF (ps)
     - +1,163.2, +1,711.9, +2,015.2
     - +1,405.0, +1,832.3, +2,073.8
   * - shift hold SS, TT, FF (ps)
     - +24.8, +21.7, +14.2
     - +29.7, +18.1, +7.3
   * - ck_f at SS: earliest, mean, latest, skew (ps)
     - 263, 298, 337, 74
     - 250, 295, 328, 79
   * - ck_f at FF: skew (ps)
     - 76
     - 68
   * - ck_h, ck_q at SS (ps)
     - 359, 343 to 357
     - 358, 329 to 333
   * - pclk skew SS, FF (ps)
     - 50, 37
     - 59, 44
   * - crossings at SS, f to h, h to f, f to q, q to f (ps)
     - 65, 56, 61, 46
     - 80, 83, 49, 25
   * - port window func ck_f SS, TT, FF (ps)
     - 27.5, 20.9, 22.4
     - 21.5, 18.4, 19.2
   * - port window shift SS, TT, FF (ps)
     - 161.1, 127.8, 109.2
     - 143.4, 111.7, 95.2
   * - clock pin slew TT (ps)
     - 39.7
     - 41.6
   * - signal slew SS, capacitance (worst)
     - 289 ps, 12.91 fF
     - 300 ps, 16.41 fF
   * - IR drop VDD, VSS
     - 2.66%, 2.25%
     - 2.67%, 2.25%
   * - power (estimate)
     - 77.6 mW
     - 77.1 mW
   * - cells placed, at synthesis
     - 62,096, 51,346
     - 62,044, 51,075
   * - SLVT share, utilization
     - 9.6%, 54.9%
     - 8.5%, 54.9%
   * - detailed route
     - 55 min 50 s, 0 violations
     - 54 min 40 s, 0 violations

The ck_f port registers move within 21.5 ps of their mean at SS, against 47.05 ps. The power,
IR drop and the SRAM setup slack rest on the typical-only SRAM views and are estimates.

Release check and CI
--------------------

``signoff run signoff/wte.toml --release`` on rel15's build, from the clone at 765c2d8, ran from
11:29 to 11:43 UTC and ended ``SIGNOFF PASS wte: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. It does not run our own checks, so the clock report's miss
stands, and no tag was made. ``.ci/run`` from a fresh clone of 3e99446 with an empty HOME and ``CI_CORES=4`` ended
``22 passed, 0 failed in 887 s``, beside the cut spacing stage.

What was not checked
--------------------

- The crossing pairs to and from ck_h fail our clock report at SS (80 and 83 ps against 80), so
  release 1.5 is not signed off.
- ``make views`` was not run on rel15, so the Liberty models and their check are those of
  release 1.4.
- The pin table of the integration notes was not regenerated from rel15 (the floorplan and pin
  scripts did not change).
- The eco stage was resumed by hand from the cut spacing step; a full ``make finish`` at
  765c2d8 runs the stage from the threshold swaps, which rel15 did not do in one go.
