Warmouth-WTE verification
=========================

The testbench (``tb/wte_tb.sv`` with ``tb/wte_device.sv`` and ``tb/wte_port_check.sv``) was written from the interface specification and the plan, not from the RTL.
Its device model returns the CRC of every burst on EDC at a programmable bit latency, keeps the PHY's delay and Vref codes from sideband transfers, and fails a burst while any DQ or eye of its channel is outside a synthetic eye.
The PHY starts on codes that are not the nominal ones, as a PHY left by an interrupted sweep would.
The port checker holds the transfer rules of both divided ports, the clock pulse widths and the valid timing around ``rst_n`` in every run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``test=workload``
     - reduced sweep on all four channels at 941 ps with pclk at 10 ns; prints ``FIGURE sweep_bursts_per_cycle`` measured on the PHY port (8.000 over 5,079 cycles); the power activity
   * - ``test=restore``
     - sweep over two DQ and both eyes; every map byte against the device's eyes, the transfer order with restores before each new pair, the PHY back on nominal codes at the end
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-sweep, including while ``sb_valid`` or a command transfer is out and with CMD, PAT_DATA and MAP_DATA writes in flight; the refusal window; an access in the first cycle after it; a new search from swept PHY codes
   * - ``test=reset_apb``
     - ``apb_presetn`` alone in mid-sweep with writes in flight; defaults restored, the sweep finished on its own settings, the pattern read buffer emptied
   * - ``test=search_latency``
     - locks at ``L`` = 1 and 63 against ``D = 16 (L + 3) + o``; SWEEP refused after ``LATENCY`` changed
   * - ``test=search_faults``
     - repeating pattern (ambiguous), lossy channel, silent channel, SWEEP refused without locks
   * - ``test=collisions +pclk_ns=3.1``
     - pattern access during a stream, eye-map reads during updates, eye-map writes during a sweep, saturation at 255, refused settings and commands, unmapped and read-only accesses
   * - ``test=memories +pclk_ns=2.3``
     - full write and readback of the pattern buffer and the eye map, partial pattern staging, a read abandoned behind CLEAR_MAP
   * - ``test=misc``
     - LOAD_NOMINAL alone, CLEAR_MAP, IRQ, ``COMPARE_OFFSETS`` from ``ID``

All nine runs take about 9 s of wall time together.
The two runs with a faster pclk keep it asynchronous to ck_f, and every other run keeps pclk at 10 ns.

Assertions in the RTL
---------------------

``wte_cmd_port`` and ``wte_sideband`` assert, on every ck_f edge, that their port gate changes only while every valid register behind it holds 0.
The false path from the gates to ``cmd_valid`` and ``sb_valid`` in the functional SDC rests on that rule.
``tests/cases/port_gate_fault.sh`` builds a copy whose sideband gate closes while transfers are held, and the restore run then stops on the assertion.
The design has no multicycle path.

Sign-off function checks
------------------------

``signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`` passes and runs in CI.
Coverage is 99.0% of lines and 97.75% of branches.
The mutant draw is caught at 27 of 30 over all modules and 18 of 20 in control logic.

Five mutants survive.
None of them changes a port in zero-delay simulation, for the reasons below, so no test can catch them without testing something the specification leaves free.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - why no port shows it
   * - 9
     - ck_f reset synchronizer released one cycle early
     - nothing on ck_f acts before a pclk request arrives, which takes the refusal window and a synchronizer; the dividers and port gates run from their own copy of ``rst_n``
   * - 10
     - register file written on the falling edge
     - address and data are stable for the whole cycle, and reads trail the write pointer by ``L`` of at least 1
   * - 22
     - reset value of the pclk snapshot acknowledge inverted
     - the register reloads from its synchronizer every pclk cycle, so only the handshake parity moves for one round; every STATUS value is still a whole snapshot
   * - 99
     - eye-map read bank select loaded every cycle
     - the pclk side holds the index from setup until the answer is taken, so the select only moves under a read that ``apb_presetn`` abandoned, whose answer is dropped
   * - 104
     - APB read data of a core access loaded one wait state early
     - ``apb_prdata`` is only defined in the cycle in which ``apb_pready`` is high

Gate-level trial
----------------

Before signoff's gate-level check ran, all nine runs were tried on the synthesized netlist under Verilator, from three random starts and from all ones, and all passed.
That needed sequential cell models written from the Liberty functions, as signoff's gate-level check uses.
With the kit's primitive-table models, Verilator let a chain of flops on one clock update in a single edge, and every run failed (a command never ended).
The final netlist has not been tried this way.

Four-state reset run
--------------------

``scripts/reset_xcheck.sh`` simulates the RTL in Icarus from power-up with both resets low and checks that no control output (``phy_wvalid``, ``cmd_valid``, ``sb_valid``, ``cmd_clk``, ``sb_clk``, ``irq``, ``apb_pready``, ``apb_pslverr``) is unknown after release.
It fails with ``+skip_reset`` and when the ``cmd_valid`` port gate is removed.
It does not check ``scan_out``.

Scan chain check
----------------

``scripts/check_chains.py`` traces the 16 chains in a database against the stitch report and checks their balance, coverage, synchronizer order, chain ends, the flops kept off the chains, and that ``scan_en`` reaches every SE pin through buffers alone.
The shift constraints rest on that last check, because they make the D pins of the registers behind the test clock muxes false in shift.
On the placed database of place12 it passed all 11 checks, and with ``tests/cases/chain_faults.py`` applied it failed 8 of them, the scan enable check included.

Not covered
-----------

- Test and scan mode in the testbench; the scan chains are checked by ``scripts/scan_shift_sim.sh`` on the netlist instead.
- Which cycle a STATUS read first shows a change, beyond the rule that a completed CMD write is seen.
- The exact length of CLEAR_MAP.
