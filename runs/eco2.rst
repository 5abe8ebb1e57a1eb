Functional ECO: held route (runs drtprobe2, eco2a and eco2b)
============================================================

Run eco1 (the record "Functional ECO: eco1 (STATUS at an rst_n assertion)") applied release 1.2's functional ECO to the frozen routed database,
but its detailed router rerouted 129 nets where the edit rewired 2. These runs find why a new
router session disturbs the frozen route, and route the ECO's nets with every other wire held.
They ran in a copy of the rebuilt rel11 build, at 4 threads, under the router lock. The
run name eco2 already belongs to the timing ECO of the record "ECO on the routed database: run eco2", so the ECO's runs here are
eco2a and eco2b.

What a new router session sees
------------------------------

Run drtprobe2 started the detailed router on the frozen ``base/6_final.odb`` with no edit, as the
ECO's route does (``read_db``, the platform's routing layers, ``detailed_route -droute_end_iter 0
-output_drc``). The router counts passes from 0 and stops once the pass number exceeds
``-droute_end_iter``, so 0 gives the first pass alone. Pin access took 6 min 18 s and the pass
20 min 20 s, at a peak of 24.3 GB, and the pass found what the earlier probe found::

    [INFO DRT-0199]   Number of violations = 173.
    Viol/Layer          M1     M2     M3
    Metal Spacing       45    127      1

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_apb_regs.g_pat_staging\[4\].staging_clk
        bbox = (25.7620, 49.4190) - (25.7990, 49.4460) on Layer M2
    violation type: Metal Spacing
        srcs: net:net8321 net:clknet_0_u_error_accumulator.g_word\[2\].u_clock_gate_word.gated_clk
        bbox = (34.0870, 120.7800) - (34.2950, 120.7980) on Layer M2

Every one of the 173 markers involves a clock net with a non-default rule. The tree's rules
(``CTS_NDR_*``) keep the default width and double the spacing to 36 nm on M1 to M3. The
markers were sorted by the class of the nets on both sides:

.. list-table:: First-pass markers on the frozen database
   :header-rows: 1

   * - nets
     - M1
     - M2
     - M3
     - total
   * - clock root (``clknet_0_*``) and power rail
     - 24
     - 68
     - 1
     - 93
   * - clock root and signal
     - 0
     - 34
     - 0
     - 34
   * - clock root alone (its own cell's shapes)
     - 13
     - 7
     - 0
     - 20
   * - other clock net and power rail
     - 8
     - 13
     - 0
     - 21
   * - other clock net and signal
     - 0
     - 4
     - 0
     - 4
   * - other clock net and clock root
     - 0
     - 1
     - 0
     - 1

The markers name 59 of the 70 root nets and 10 other clock nets (the ``ck_f_regs``, ``ck_p`` and
settings-clock branches, for example). The power side is the M1 and M2 follow-pin rails (VDD 59,
VSS 55). 171 markers sit at a via of the clock net where it lands on a cell pin (the V1 cut on the
M1 pin and its M2 pad, or the V2 above it), and the other 2 are between wire corners of
``clknet_0_ck_f`` and two signal nets. No marker names a filler or decap cell. The gaps are 18 nm
(M1 and M2) and 27 nm (M2 pad to rail), and corner distances are between 18 and 36 nm. Every
marker is therefore under the rule's 36 nm and at or above the kit's 18 nm, which is why
sign-off's routing and DRC checks pass the frozen layout.

The cause is the router's own tapering. Within a pin's reach the router builds the wires and vias
of a net with a non-default rule at the default rule, and its checker exempts those tapered shapes
from the rule's spacing, so the frozen route ended with 0 violations. The database keeps the taper
only for path segments (the ``TAPER`` keyword, 882 segments in ``6_final.def``) and has no taper
mark for a via. A new session therefore reads every pin via of these clock nets at 36 nm and
flags it. The fillers and the threshold swaps after the route, the two candidates of eco1, are
not the cause: no marker involves a filler, and the RVT, LVT and SLVT layouts of every cell are
identical apart from their implant layers. The frozen route has no real fault here, and nothing
in it was changed. Any whole-database detailed route will, however, rip up these clock nets, as
eco1's did.

The held route
--------------

The ECO's route now holds every wire that the edit did not touch, by the method for held wires in
the ECO section of the sign-off tool's help on closing. ``make functional-eco-route`` runs it unless
``WTE_ECO_ROUTE=whole`` asks for eco1's route:

- ``flow/eco_functional.tcl`` makes the edit, the incremental global route and the timing report
  of the changed register as before. With ``WTE_ECO_HELD`` set, it then fills the freed sites and
  writes the patched database, its DEF and the list of changed nets instead of routing.
- ``flow/eco_held_route.tcl`` reads the patched DEF into a scratch session. Every other signal net
  becomes special, with its segments, vias and via patches as special wires (1,289,284 shapes on
  65,662 nets in 18 s). The wire iterator does not return the ``RECT`` patches, so they are read
  from the DEF. The global router then gives the changed nets guides, with congestion allowed
  because the held wires fill its capacity, and the detailed router routes them alone.
- ``flow/eco_splice.py`` puts the routed nets' wiring into the patched DEF, after checking that
  each net connects the same pins in both.
- ``flow/eco_held_load.tcl`` reads the spliced DEF into a new database and copies back from the
  patched database what DEF does not carry: LOCKED and FIRM placement, dont_touch, the supply
  rules and the block properties, among them the ports' bus order that the netlist writer
  follows. A compare of the loaded and the patched database found instances, nets, ports and the
  held wires equal.

The first held route, eco2a, routed the two nets in 85 s with 0 violations, but sign-off's routing
check failed on it::

    FAIL  routing      4 of 6 items passed, 869 s
        fail rules/Corner_Spacing/M2: 1 ...: _20391_ and net10271 at 82.680 117.855 um
        fail rules/Corner_Spacing/M3: 1 ...: _27691_ and net10271 at 61.299 80.635 um

The router takes the held wires as fixed shapes, and its checker did not flag the corner spacing
between them and its own wires. The load session therefore runs the router's checker
again (``drt::check_drc``) over the routed nets' area plus 2 um, with every net regular, in 19 s.
A held net in a violation with a routed net is released: the next round keeps it as a regular
net with its wires, so the router may move it as well. At most three rounds run, and a violation
against a supply, a cell or between routed nets stops the flow. On eco2a's database the check
found both of sign-off's violations and released ``_20391_`` and ``_27691_``.

Run eco2b
---------

Run eco2b is ``make VARIANT=eco THREADS=4 functional-eco-route`` on eco1's edit list, with the
second round that the check asked for:

.. list-table:: Rounds of eco2b
   :header-rows: 1

   * - round
     - held
     - routed
     - detailed route
     - check of the routed area
   * - 1
     - 65,662
     - ``_11042_``, ``net10271``
     - 16 violations in the first pass, 0 in the second, 58 s
     - 2 corner-spacing violations, ``_27691_`` and ``_20391_`` released
   * - 2
     - 65,660
     - the same, with the 2 released nets
     - 21 violations in the first pass, 0 in the second, 64 s
     - 0 violations

::

    [INFO FLW-1012] ECO edit done in 57 s: 0 cells added, 1 removed, 2 nets left for the held route
    [INFO FLW-1026] held route done in 99 s: 2 nets routed, 0 released, 65662 held
    [WARNING FLW-1034] held route: 2 violations at the routed nets, 2 nets released: _27691_, _20391_
    [INFO FLW-1026] held route done in 106 s: 2 nets routed, 2 released, 65660 held
    eco_splice: 4 nets spliced, 0 vias added: _11042_, _20391_, _27691_, net10271
    [INFO FLW-1032] held route loaded: 188050 instances, 65666 nets, 4 routed

The router moved the changed net rather than the released ones, whose wires came back unchanged.
The held-route sessions took 99 and 106 s from the DEF read to the routed DEF, at a peak of 3.9
GB, and the whole stage with the edit, both rounds, the final report and the GDS took 9 min 41 s.
The router lock was held only for the two held-route sessions.

.. list-table:: Frozen database, eco1 and eco2b (sign-off figures)
   :header-rows: 1

   * - figure
     - frozen
     - eco1
     - eco2b
   * - nets rerouted
     - 
     - 129
     - 3
   * - cells added, moved, removed
     - 
     - 0, 0, 1
     - 0, 0, 1
   * - route time
     - 
     - 25 min 14 s of detailed route, 32 min 45 s session
     - 58 s and 64 s of detailed route, 99 s and 106 s sessions
   * - setup, func, SS, TT, FF (ps)
     - +5.3, +240.3, +303.8
     - +4.7, +239.8, +303.4
     - +5.3, +240.3, +303.8
   * - hold, func, SS, TT, FF (ps)
     - +23.1, +23.4, +10.8
     - +23.4, +23.4, +10.8
     - +23.1, +23.4, +10.8
   * - setup, shift, SS, TT, FF (ps)
     - +1,774.5, +2,079.8, +2,245.4
     - +1,777.4, +2,080.6, +2,246.3
     - +1,777.1, +2,079.9, +2,246.6
   * - hold, shift, SS, TT, FF (ps)
     - +34.3, +23.4, +10.8
     - +34.4, +23.4, +10.8
     - +34.4, +23.4, +10.8
   * - clock pin slew, TT
     - 54.15 ps
     - 55.12 ps
     - 54.27 ps
   * - wire
     - 608,062 um
     - 608,069 um
     - 608,064 um
   * - DRC, LVS
     - pass
     - pass
     - pass (0 deck violations), pass

Func timing is the frozen design's to the tenth of a ps, since the clock nets were not touched.
The shift figures differ slightly from the frozen ones in eco1 and eco2b alike. Sign-off counts 3 rerouted nets: the two whose pins changed and ``_12374_``, the
removed gate's output, which is gone.

Verdicts
--------

- eco2a: ``signoff run signoff/wte_eco.toml --out build/signoff/wte_eco_held -j 4`` failed
  ``routing`` on the two corner-spacing violations above. The run was stopped after
  ``gatesim``, so its DRC, mutants and goals were not reached.
- eco2b, first run: every check passed, and ``goals`` failed only on the pending row, which
  had nothing left under it::

      PASS  frozen       7 of 7 items passed, 154 s
      FAIL  goals        6 of 7 items passed, 0 s
          fail pending/nets_rerouted: nothing fails under the pending row wte-eco:goals:nets_rerouted: remove the row
      SIGNOFF FAIL wte-eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

- eco2b, with the row removed from ``signoff/pending``, on the same database::

      PASS  frozen       7 of 7 items passed, 154 s
      PASS  lvs          7 of 7 items passed, 250 s
      PASS  drc          3 of 3 items passed, 2209 s
      PASS  goals        6 of 6 items passed, 0 s
      SIGNOFF PASS wte-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The wte-eco rows of ``runs/signoff.csv`` now hold eco2b's figures (setup +5.3 ps, 608,064 um,
78.18 mW). Not run on eco2b: ``make functional-eco`` from the patched RTL (the stage ran on eco1's
edit list, since the edit is unchanged), our own checks (chains, shift simulation, clock report),
and a release run of both levels. The clock report failed for the frozen design and eco1, and
eco2b's clock nets are the frozen ones, so release 1.2 is still not signed off.
