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
   * - ``test=status_resets``
     - ``reset_status``, ``reset_both_apb_first``, ``reset_both_core_first``, ``reset_both_early_access`` and ``reset_both_cmd_write`` in turn (section Reset runs)
   * - ``test=search``
     - ``search_latency``: locks at ``L`` = 1 and 63 against ``D = 16 (L + 3) + o``, SWEEP refused after ``LATENCY`` changed; then ``search_faults``: repeating pattern (ambiguous), lossy channel, silent channel, SWEEP refused without locks
   * - ``test=collisions +pclk_ns=3.1``
     - pattern access during a stream, eye-map reads during updates, eye-map writes during a sweep, saturation at 255, refused settings and commands, unmapped and read-only accesses
   * - ``test=memories +pclk_ns=2.3``
     - full write and readback of the pattern buffer and the eye map, partial pattern staging, a read abandoned behind CLEAR_MAP
   * - ``test=misc``
     - LOAD_NOMINAL alone, CLEAR_MAP, IRQ, ``COMPARE_OFFSETS`` from ``ID``
   * - ``test=pat_read_tag``
     - a PAT_DATA read of one SRAM word, then another access (LOAD_NOMINAL, a refused STOP, an eye-map slice-3 write at the same word number, a refused command code, and as controls a pattern word write and an eye-map read), then a read of another word from a random slice, 36 trials; every slice against the pattern model
   * - ``test=stop_search``
     - a STOP 0 to 29 pclk edges after SEARCH, in the nominal load and its settle time of 200 cycles, and 40 searches at ``L`` = 5 whose STOP lands one ck_f cycle earlier each trial near the end; an accepted STOP must leave no lock, ``L`` 0 and ``LOCK_OFFSET`` 0, and a SWEEP after it must be refused, while a refused STOP keeps the search's own locks
   * - ``test=irq_access``
     - 40 searches, 48 CLEAR_MAP commands and 48 sweeps with ``IRQ_ENABLE`` set; on the first pclk edge with ``irq`` high a pattern write or read, an eye-map write or a STATUS read, which must be served with the engine idle; minimum-width ``rst_n`` pulses over one status round after one or two ends, which must set no interrupt; SEARCH and a LOAD_NOMINAL accepted on the edge the search ends, at pclk 10, 20 and 25 ns, which must set ``IRQ_STATUS``; every STATUS poll around those ends against ``irq``, since both load on the same pclk edge; prints how close to the fall of ``rst_n`` and of ``apb_presetn`` a command can end and leave ``IRQ_STATUS`` clear; then ``irq_reload`` (section Interrupt and command port mutants)

The bench's run list holds at most 12 runs, so ``status_resets`` and ``search`` chain older runs, and each of those still runs alone by its own name.
``test=irq_access`` runs ``irq_reload`` after its own checks, and ``irq_reload`` also runs alone by its own name.
The two runs with a faster pclk keep it asynchronous to ck_f. Every other run starts at pclk 10 ns, and ``test=irq_access`` and ``test=status_resets`` move it to 20 or 25 ns for part of their checks.

Each of the last three runs fails on the RTL of release 1.4:

- ``test=pat_read_tag``: ``pattern 0 word 0 reads 897b4da3 after LOAD_NOMINAL, expected 08f3e17f``, 130 failures. The read tag was loaded with the answer of every core access, so a CMD answer or an eye-map write left a tag that matched a later read of another word.
- ``test=stop_search``: ``STATUS 00095500 and LOCK_OFFSET 000dda2c after a search stopped 0 pclk edges after its start``, 64 failures. Nothing cleared the locks on an accepted STOP.
- ``test=irq_access``: ``PAT_DATA write set up on the first pclk edge with irq high after SEARCH was refused``, 87 failures, with the access refused in 18 of 40 searches, 26 of 48 clears and 17 of 48 sweeps. ``IRQ_STATUS`` was set through its own synchronizer, before the status round that ends the refusal.

The last three checks of ``test=irq_access`` fail on the RTL of commit 3e1fbec, which compared a done toggle between status rounds instead of carrying an end flag, with 80 failures: 8 of 24 and 11 of 24 resets set ``IRQ_STATUS`` at pclk 10 and 20 ns, 3 of 48 and 4 of 32 command pairs left it clear at 20 and 25 ns, and 54 of 451 STATUS polls disagreed with ``irq``.

On the current RTL ``test=irq_access`` measures the interrupt near a reset (pclk cycles from the ``cmd_clk`` edge that takes the search's stop transfer; the engine is idle a few ck_f cycles later):

- ``rst_n`` falling after the end: ``IRQ_STATUS`` clear up to 2.25 cycles, and set from 0.50 on at other phases.
- ``apb_presetn`` falling after the end: ``irq`` still low at the fall up to 3.50 cycles, and high from 4.00. ``IRQ_STATUS`` is 0 after the release in every case.
- a search ending while ``apb_presetn`` is low sets ``IRQ_STATUS`` after the release in 7 of 8 trials.
- a search ending after the release of ``apb_presetn`` sets it in every trial.

The run prints these figures and fails on none of them.

Assertions in the RTL
---------------------

``wte_cmd_port`` and ``wte_sideband`` assert, on every ck_f edge, that their port gate changes only while every valid register behind it holds 0.
Each assertion counts the gate changes it has checked, and at the end of every run it prints one line, after ``BENCH PASS``:

.. code-block:: text

   ASSERTION wte_tb.dut.u_cmd_port port gate rule held: 1 checks, 1 at an opening, 0 at a closing
   ASSERTION wte_tb.dut.u_sideband port gate rule held: 1 checks, 1 at an opening, 0 at a closing

A run in which a gate never changed ends with ``$error`` instead, so an assertion that was never checked fails the run and must stand as a listed miss.
The counting sits in the assertions' action blocks and in ``final`` blocks, which synthesis and the mutant draw do not read.
The bench cannot count them itself, because sign-off forbids a bench that reaches inside the design (it must also run on the netlists).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - checks of each assertion
     - what they cover
   * - ``test=workload``
     - 1 (1 opening, 0 closings)
     - the gate opening after power-up
   * - ``test=reset_core``
     - 87 (44 openings, 43 closings)
     - every ``rst_n`` of the run, in mid-sweep and around transfers
   * - ``test=status_resets``
     - 585 (293 openings, 292 closings)
     - every ``rst_n`` of its five parts
   * - ``test=irq_access``
     - 203 (102 openings, 101 closings)
     - the resets of its interrupt measurement, and the power-up of ``irq_reload``
   * - ``test=search``
     - 3 (2 openings, 1 closing)
     - the ``rst_n`` between its two parts
   * - the seven other runs
     - 1 (1 opening, 0 closings)
     - the gate opening after power-up

Note that the workload checks the rule only once, with the valids held in reset, and never at a closing.
The closing edge is checked only in the runs with an ``rst_n`` after power-up.

Verilator reports a failed immediate assertion that has a pass action only through an explicit ``else``, so both assertions carry one.
Each assertion is seen to fail on a bad input:

- ``tests/cases/port_gate_fault.sh`` closes the sideband gate in the cycle after each ck_q edge, and the restore run stops on the ``wte_sideband`` assertion.
- ``tests/cases/cmd_gate_fault.sh`` does the same to the command gate, and the restore run stops on the ``wte_cmd_port`` assertion. A second copy compares the gate with itself, so the assertion never checks anything, and the workload run ends with ``port gate rule never checked``.

Eye-map access checker
----------------------

Each channel pair's word register in the error accumulator holds both the write word and the read word, which is safe only while at most one eye-map access is outstanding.
The APB side guarantees this by raising a core request only while none is pending.
``tb/wte_map_check.sv`` checks it on every ck_f edge: a map request must never arrive between an earlier request and the cycle of its ``map_response``.
It counts every request and prints the count after ``BENCH PASS``.
A run that makes no eye-map request prints that plainly and passes, and ``scripts/map_check.sh`` fails when no run at all checked a request, when the checker counted fewer checks than requests, or when it never saw ``rst_f``.
A checker blind in one run would therefore pass that run, as long as another run checks a request.

Because sign-off's bench must not look inside the design, the checker is not part of that bench.
``tb/wte_map_tb.sv`` wraps the bench and binds the checker into ``wte_error_accumulator``, and ``scripts/map_check.sh`` runs the twelve bench runs with it in CI.
It therefore runs on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - checks (reads, writes)
   * - ``test=workload``
     - 192 (192, 0)
   * - ``test=memories``
     - 10,753 (8,705, 2,048)
   * - ``test=collisions``
     - 213 (196, 17)
   * - ``test=stop_search``
     - no eye-map request
   * - the eight other runs
     - 12 to 497 each, with 0 to 74 writes

No run reaches the accumulator's own refusal (``map_refused``), because the APB side already refuses a map write while a sweep or clear shows in its status copy.
``tests/cases/map_outstanding_fault.sh`` shows the checker failing twice: on a copy of ``wte_apb_regs`` that raises a map request again while one is pending, and on a copy of the checker that never counts, which ends with ``eye-map access rule never checked``.

Timing exceptions
-----------------

Every exception of the two SDC files rests on a proof, a check or an assertion, listed below with the bad input that makes it fail.

.. list-table::
   :header-rows: 1
   :widths: 26 10 34 30

   * - exception
     - mode
     - rests on
     - bad input
   * - port gates to ``cmd_valid`` and ``sb_valid``, false path
     - func
     - the two RTL assertions above
     - ``port_gate_fault.sh``, ``cmd_gate_fault.sh``
   * - D pins of the registers behind ``u_mux_h``, ``u_mux_q`` and ``u_mux_p``, false path
     - shift
     - ``scripts/check_chains.py``, which checks that ``scan_en`` reaches every SE pin through buffers alone
     - ``chain_faults.py``
   * - inputs of the 13 macros, false path
     - shift
     - ``scripts/sram_shift_proof.sh``, a SAT proof on the RTL that ``scan_en`` high holds every chip, write and read enable low, whatever the registers hold
     - ``sram_shift_fault.sh`` (three copies with one enable left ungated or ``scan_en`` tied low)
   * - ``rst_n`` and ``apb_presetn``, maximum delay and hold false path
     - func
     - sign-off's crossing check, reset scheme (the raw reset reaches only synchronizer chains)
     - none of our own
   * - pclk to and from ck_f, ck_h and ck_q, maximum delay and hold false paths
     - func
     - sign-off's crossing check for the synchronizers and the structure of the qualified buses
     - none of our own

The SRAM proof reads the RTL with every kit cell as a black box and every register cut, and the stand-in macros of ``tests/cases/sram_shift_macros.v`` assert their enables.
It gave ``SAT proof finished - no model found: SUCCESS`` for all 26 enables.

Two gaps remain:

- The SRAM proof runs on the RTL only. The equivalence check compares the netlist with ``scan_en`` held at 0, so nothing yet shows that the netlist keeps the gating.
- The pclk crossings rest on the data of each qualified bus staying still while the other side takes it. Sign-off's crossing check does not judge data stability, and no assertion holds it in simulation. For the STATUS snapshot, ``scripts/mutant_reset_snapshot.sh`` proves it with ``rst_n`` held high. With ``rst_n`` free the same check fails for the release 1.1 RTL (counterexample at step 19): if ``rst_n`` falls while pclk waits to take a round, ``rst_f`` clears the request, and ck_f captures a new snapshot in the second reset cycle, in the step in which pclk takes it. One STATUS read near an ``rst_n`` assertion can then mix old and reset values. Release 1.1 keeps this fault. The functional ECO of release 1.2 removes it (section Functional ECO below).

Sign-off function checks
------------------------

``signoff run signoff/wte.toml --only lock,design,bench,coverage,mutants`` passes and runs in CI.
Coverage passes in signoff3 and again in signoff4, with 99.0% of lines (806 of 814) and 97.8% of branches (403 of 412); the tool lists the points left uncovered. The earlier figures of 99.0% of lines and 97.75% of branches were measured on the RTL before dbb915e.
The mutant draw is caught at 28 of 30 over all modules and 18 of 20 in control logic, in a run on the RTL with the scan enable gating of the SRAM wrappers.

Four mutants survive in the draw of the current RTL (``--only mutants``: 2 of 2 items pass). Mutants 101 and 106 have proofs that no port shows them, mutant 23 a proof that its reset round is as stable as the original's, and mutant 9 proofs that no port shows its early release when the reset lasts the specified minimum.
The draw moved when the SRAM wrappers took ``scan_en``, so the numbers below are those of the current draw, with the earlier number in parentheses.
The register-file mutant (earlier 10, written on the falling edge) is no longer drawn. Its argument (address and data stable for the whole cycle, reads trailing the writes by ``L`` of at least 1) was not rechecked.
For each survivor we looked for a difference that the interface specification defines and a port can show, and found none.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no port shows it, and how that was checked
   * - 9 (9)
     - ck_f reset synchronizer released one cycle early
     - ``stage_1`` stuck at 0 releases ``rst_f`` after the second ck_f edge after ``rst_n`` rises instead of the third. In the edge between, every ck_f unit keeps its reset state, apart from the latency-buffer pointers, ``armed`` and the edge flags of the two ports, and no core request acts, because ``armed`` was cleared by ``rst_f``. The mutant can then set ``armed`` one edge early. This is harmless only because a request raised in the reset has been withdrawn by then, which takes three pclk edges while ``rst_n`` is low. The 32 ck_f cycles of the specification give them with the 10 ns pclk (30.1 ns against 30 ns). With one pclk edge in the reset the mutant takes such a request, and two edges were left undecided. The pointers run one address ahead and keep their distance, and the marks and every word in use agree. The snapshot request has no reset, so both designs run the same status rounds, and every core request and APB output is equal. Proven by ``scripts/mutant_reset_sync_equiv.sh`` (below).
   * - 23 (22)
     - reset value of the pclk snapshot acknowledge inverted
     - During ``apb_presetn`` the pclk side takes ``snapshot_f`` while the synchronized request is low instead of high, so the parity of the handshake moves for one round. STATUS reads after the reset can then come from rounds one pclk cycle apart, and each value is still a whole snapshot. The forced round is qualified as well as the original's. ``scripts/mutant_reset_snapshot.sh`` proves for both that pclk never takes a snapshot that changed in the ck_f period before its edge (below).
   * - 101 (99)
     - eye-map read bank select loaded every cycle
     - ``core_request_index`` is held from the setup phase until the answer is taken, so ``map_bank`` moves only after an ``apb_presetn`` or a refusal abandoned a read that waits behind a clear. That read then fetches another bank, and its answer is dropped. A MAP_DATA write is granted in the cycle after it is taken, because writes are refused while a sweep or clear runs. Proven by ``scripts/mutant_bank_equiv.sh`` (below).
   * - 106 (104)
     - APB read data of a core access loaded while a command write waits for its status
     - ``finish`` fires in the FINISH state of a ``CMD`` write before the snapshot is fresh and loads 0 into ``apb_prdata``, which the original loads one or more cycles later. APB defines ``apb_prdata`` only in a read transfer with ``apb_pready`` high. Proven by ``scripts/mutant_prdata_equiv.sh`` (below).

``scripts/mutant_prdata_equiv.sh`` proves that no port shows mutant 106.
It places ``wte_apb_regs`` and the mutant side by side on shared inputs (``tests/cases/apb_regs_view.sv``), with both clocks free after ``clk2fflogic``, and starts both from the same arbitrary state.
Yosys ``sat -tempinduct`` then proves seven assertions together by induction of length 1:

- every register and every output other than ``apb_prdata`` is equal in the two copies,
- after the first ``rst_p``, ``apb_pready`` is high only in RESPOND, in each copy,
- after the first ``rst_p``, ``apb_prdata`` is equal while ``apb_pready`` is high.

The second assertion is the invariant that the earlier ``equiv_induct`` run lacked, and it is proven with the others, not assumed.
Without it the induction fails up to length 3 on an unreachable state (FINISH with ``apb_pready`` high), in which the mutant loads ``apb_prdata`` and the original holds it.
``tests/cases/mutant_prdata_fault.sh`` runs the same proof on two edits that a port shows, and passes only when each gives a counterexample: ``finish`` without ``~core_refuse_p``, where a refused access still steps the index, and a refused PAT_DATA read that returns the read buffer instead of 0.
The proof covers ``wte_apb_regs`` alone, with every ck_f-side input free, and the clock gates' latch states are not among the compared registers.

.. code-block:: text

   $ scripts/mutant_prdata_equiv.sh
   PASS finish mutant equivalence: 7 asserts proven by induction of length 1
   $ tests/cases/mutant_prdata_fault.sh
   PASS finish_refused: counterexample at step 2
   PASS refused_read: counterexample at step 4

``scripts/mutant_bank_equiv.sh`` proves that no port shows mutant 101.
One ``wte_apb_regs`` and one ``wte_sweep_sequencer`` drive the original accumulator and the mutant (``tests/cases/bank_view.sv``), so the holding of ``core_request_index`` is proven with the rest and not assumed.
The sequencer is needed because, without it, a MAP_DATA write could wait behind free update and clear inputs.
Each SRAM is a model whose output holds until its next access and then takes a free word that is shared by the two copies (``tests/cases/bank_sram_model.sv``).
The sharing is sound because the proof also shows that every write, strobe and address is equal in both copies.
Yosys ``sat -tempinduct`` proves 27 assertions together by induction of length 1:

- every SRAM write and the bank address are equal, and so are the accumulator's control state and the outputs that the register file and the sequencer take,
- ``map_response_data`` is equal whenever the access was not abandoned, and the read buffer loads equal data,
- 23 invariants: while a map access waits and is not abandoned the request index and both ``map_bank`` copies agree, a map write is granted in the cycle after it is taken, one map access at most is outstanding, the request and acknowledge synchronizers follow the pclk side within a bounded number of ck_f edges, and the sequencer's update, clear and command states are consistent.

The assumptions are:

- pclk rising edges come at least 4 ck_f rising edges apart (10 with the specified clocks). At 3 the induction fails on the acknowledge invariant. The bench runs with a 2.3 ns and a 3.1 ns pclk are outside the proof.
- ``test_mode`` and ``scan_en`` are held at 0, as in func.
- Both copies start with equal control state, with the handshakes, the map path and the sequencer idle. Data registers, settings and counters are free.
- ``rst_f``, ``rst_p``, ``core_refuse_p``, the APB inputs and the PHY side are free, so no protocol is assumed.

``tests/cases/mutant_bank_fault.sh`` runs the same proof on two edits that a port shows (``map_bank`` taken from another index field, and ``map_bank`` loaded on writes only) and passes only when each gives a counterexample, found with ABC's ``bmc3`` and replayed on the view.
The ``bank_on_write`` trace stops at an internal invariant, not at a port.
The case in which the mutant really reads another bank (a read abandoned behind CLEAR_MAP) needs about 256 cycles, and no trace of it was made.

``scripts/mutant_reset_snapshot.sh`` proves with ABC's ``pdr``, for the original and for mutant 23, that pclk never takes a STATUS snapshot that changed in the ck_f period before its edge, with ``apb_presetn`` free, ``rst_n`` held high and then free, and pclk edges at least 4 ck_f edges apart.
``tests/cases/mutant_reset_fault.sh`` shows it failing when ck_f captures in every cycle, when the status register loads on every pclk edge, and, with ``rst_n`` free, when the snapshot request is reset by ``rst_f`` and toggled on capture.

.. code-block:: text

   $ scripts/mutant_bank_equiv.sh
   PASS map_bank mutant equivalence: 27 asserts proven by induction of length 1
   $ tests/cases/mutant_bank_fault.sh
   PASS bank_field: counterexample at step 15 (held bit 0 13)
   PASS bank_on_write: counterexample at step 15 (held bit 13)
   $ scripts/mutant_reset_snapshot.sh
   PASS original snapshot stability, rst_n held: proven by pdr
   PASS acknowledge_mutant snapshot stability, rst_n held: proven by pdr
   PASS original snapshot stability, rst_n free: proven by pdr
   PASS acknowledge_mutant snapshot stability, rst_n free: proven by pdr
   $ tests/cases/mutant_reset_fault.sh
   PASS capture_always: counterexample at step 19
   PASS take_always: counterexample at step 2
   PASS old_request_reset_free: counterexample at step 19

The 101 proof and its bad inputs take about 4 minutes each on one thread.

``scripts/mutant_reset_sync_equiv.sh`` proves the argument for mutant 9 in four checks.
The checks model the mutant as a copy of ``wte_reset_sync`` in which ``stage_2`` takes 0, which gives the same ``reset`` output as ``stage_1`` stuck at 0, used by the ck_f instance in ``wte_clock_reset`` alone.
The checks prove what the argument rests on, in four views, since the latency buffer's words and the early edge need views of their own.
Both clocks are free after ``clk2fflogic`` wherever two clocks meet.

- The register view (``tests/cases/mutant_reset_sync_view.sv``) runs both clock and reset units and both register files on shared inputs. Yosys ``sat -tempinduct`` proves 14 asserts together by induction of length 1. The clock unit is the real ``wte_clock_reset`` with the ``rst_f`` flop, and its mutant copy. Every output but ``rst_f`` is equal, and ``rst_f`` differs only between the two releases. No core request is raised there, every register of the register file but ``armed`` is equal at all times, and so is every core request (kind, write, index and data) and every APB output. The other asserts are invariants on the refusal flag, the request crossing and ``armed``.
- The same view proves with ABC's ``pdr``, for the original and for the mutant, that pclk never takes a status snapshot that changed in the ck_f period before its edge, with ``rst_n`` rising once. Each STATUS value is therefore a whole snapshot in both.
- The latency buffer view (``tests/cases/mutant_reset_sync_buffer_view.sv``) places ``wte_crc_delay`` behind each synchronizer, from one arbitrary control state. Each read of the register file model returns a free word, and the two copies get one word when both read a word written after both releases. Induction of length 1 proves 10 asserts. The mutant's pointers run one address ahead, its mark ring is the original's turned by one, the marks and every marked word agree, and every word agrees from the 66th free edge of the original on.
- The early-edge check takes the whole RTL for two ck_f edges from any state in which every register that ``rst_f`` clears holds its reset value, with ``rst_f`` free in the second edge. ``sat`` proves that only the latency-buffer pointers, ``armed``, ``snapshot_request_f``, ``h_edge_last`` and ``q_edge_last`` can leave their reset values, and that no load enable of the other ck_f registers, no SRAM enable and no core, sideband or command request is high. The edge flags copy ``h_edge_next`` and ``q_edge_next`` again in the next edge.

The assumptions are:

- ``rst_n`` is low from the start for at least 3 ck_f edges and 3 pclk edges, and then rises once.
- pclk rising edges come at least 4 ck_f rising edges apart (10 with the specified clocks).
- The register view starts with every register at 0, and ``apb_presetn`` and the APB inputs are free throughout.
- Core answers and status are 0 until the first core request, which the early-edge check backs.
- The buffer inputs are shared, both copies start with equal read words and read equal words before the release, and ``count_mark`` is low while the original is in ``rst_f``.
- ``test_mode`` and ``scan_en`` are held at 0, as in func.

The argument in the table held only in part when it rested on reading.
No request acts in the early edge, but the mutant then sets ``armed`` one edge before the original.
A request launched at the pclk edge that raises ``core_refuse_p`` is withdrawn at the next pclk edge.
If ``rst_n`` rises before that edge, the request reaches ck_f just after the mutant has armed, and the mutant takes it while the original never does.
With only 1 pclk edge in the reset, the register view gives that counterexample (``short_reset`` below). With 2 edges the search ran out of time undecided.
The specified minimum of 32 ck_f cycles is 30.1 ns and covers 3 edges of the 10 ns pclk with 0.11 ns to spare, so no port shows the mutant within the specification.
With a pclk period above 10.04 ns, or a shorter reset, the mutant would break the rule that a request raised during the reset never takes effect.

A second ``rst_n``, the bench runs with a 2.3 ns and a 3.1 ns pclk, and the netlists are outside the proofs.
That a search reads no latency-buffer word before the 66th free edge also rests on reading (every search begins with a nominal load of 16 sideband transfers).

``tests/cases/mutant_reset_sync_fault.sh`` runs the same checks on four bad inputs and passes only when every check it runs gives a counterexample:

- ``request_unarmed`` drops ``armed`` from ``core_request``, so a request raised in the reset is taken in the mutant's first free edges, which a port shows. With 2 pclk edges in the reset, the register view breaks at its result asserts, and the early-edge check breaks at its load enables.
- ``capture_always`` makes ck_f capture a snapshot in every cycle, and the stability check fails in both copies.
- ``short_reset`` is the unedited RTL with 1 pclk edge in the reset.
- ``ring_kept`` leaves the mark ring as it was through ``rst_f``, so marks of a sweep cut by ``rst_n`` outlive the reset. The latency check fails at its reset invariant, and no port shows this edit before a sweep.

The checks take about a minute on one thread, and the bad inputs about 4 minutes on two.

.. code-block:: text

   $ scripts/mutant_reset_sync_equiv.sh
   PASS register view: 14 asserts proven by induction of length 1
   PASS snapshot stability: original and mutant proven by pdr
   PASS latency buffer: 10 asserts proven by induction of length 1
   PASS early edge: ck_f units quiet, 2 asserts proven
   $ tests/cases/mutant_reset_sync_fault.sh
   PASS request_unarmed: register view, counterexample at step 23 (held_quiet held_request); early edge, counterexample at step 2
   PASS capture_always: snapshot stability, counterexample at step 71 (stable_gold stable_mutant)
   PASS short_reset: register view, counterexample at step 19 (held_request)
   PASS ring_kept: latency buffer, counterexample at step 11 (held_fresh held_reset)

The SRAM proof and its bad inputs gave:

.. code-block:: text

   $ scripts/sram_shift_proof.sh
   PASS sram shift proof: 26 macro enables held low with scan_en high
   $ tests/cases/sram_shift_fault.sh
   PASS eye_map_enable: SAT proof finished - model found: FAIL!
   PASS regfile_write: SAT proof finished - model found: FAIL!
   PASS pattern_tied: SAT proof finished - model found: FAIL!

Equivalence
-----------

Both of sign-off's equivalence checks pass in release1, with ``scan_en`` held at 0.
The ``equiv`` check proves the final netlist equal to the synthesized one for all 9,550 registers.
The ``rtl`` check proves every output, clock, reset and macro input equal to the RTL, and 9,638 of 9,645 registers' next states.

The ``rtl`` check is therefore not a full proof.
Its note in release1 reads "not a full proof: 7 of 32384 compare points rest on 20000 random cycles".
The prover left these seven points undecided, and they pass only on 64 random runs of 20,000 cycles, which found no difference from the RTL.
Every point is a bit of ``partial``, the first pipeline stage of ``wte_crc8``. Each such bit is the XOR of the burst bits in one 32-bit group that feed one CRC bit.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - register
     - burst bits
     - CRC bit
   * - ``g_channel[1].g_burst[0].u_crc8.partial[25]``
     - 96 to 127
     - 1
   * - ``g_channel[1].g_burst[1].u_crc8.partial[14]``
     - 32 to 63
     - 6
   * - ``g_channel[1].g_burst[1].u_crc8.partial[25]``
     - 96 to 127
     - 1
   * - ``g_channel[2].g_burst[0].u_crc8.partial[8]``
     - 32 to 63
     - 0
   * - ``g_channel[2].g_burst[1].u_crc8.partial[25]``
     - 96 to 127
     - 1
   * - ``g_channel[3].g_burst[0].u_crc8.partial[13]``
     - 32 to 63
     - 5
   * - ``g_channel[3].g_burst[1].u_crc8.partial[25]``
     - 96 to 127
     - 1

The check's points file lists them as undecided registers.
Its prover ran ABC's ``&fraig`` and ``&sat`` with a limit of 3,000 conflicts and wrote no counterexample, so these next states were neither proved nor refuted within that limit.
The log gives no other reason.
Because the ``equiv`` check proves all registers of the final netlist against the synthesized one, the seven open points lie between the RTL and the synthesized netlist.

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

Reset runs
----------

``snapshot_request_f`` has no reset and takes the inverted synchronized acknowledge in every ck_f cycle, so an ``rst_n`` assertion never withdraws a STATUS round and the rounds run on through the reset.

``test=reset_status`` runs a search and a sweep, reads STATUS and LOCK_OFFSET, and then lets ``rst_n`` fall at 24 phases, ``(2k+1)/48`` of a pclk period after a pclk edge, moved by 0 to 5 pclk edges against the reads.
Each reset lasts 20 pclk edges.
STATUS and LOCK_OFFSET are read back to back through the reset and six times after it, and every read must return the value from before the fall or 0, whole, with no old value after a 0, and 0 from the ninth pclk edge after the fall and after the release.
Every round runs a new search with other locks, so a value left from the round before shows.
It passes at all 24 phases. The old value is read up to the sixth pclk edge after the fall, and 0 from the eighth at the latest, two snapshot rounds of three edges. The rule of 9 edges leaves one edge a round for a synchronizer that resolves a cycle late.

The run's check that a read is whole cannot fail in a zero-delay simulation, so the mixed read itself is shown only by the stability proof.
``scripts/mutant_reset_snapshot.sh`` proves, with ``apb_presetn`` free and ``rst_n`` held and free, that pclk never takes a snapshot that changed in the ck_f period before its edge, for the RTL and for mutant 23.
The proof starts with the handshake at rest and does not check that a snapshot is fresh, which ``test=reset_status`` does at the ports.

Two more runs have both resets low together.
Each of 16 trials runs a new search, starts a sweep, and reads STATUS and LOCK_OFFSET back to back while ``apb_presetn`` falls from one pclk edge after ``rst_n`` to two before it, at 8 phases of the pclk period.
Both stay low for 8 pclk edges, and trial ``t`` then releases them ``t`` pclk edges apart (0 to 15), each release at a phase that steps over the pclk period.
From the first pclk cycle after each release, accesses run back to back in a fixed rotation: STATUS and LOCK_OFFSET reads, a PAT_DATA read, a MAP_DATA write and a SEARCH_THRESHOLD write.
The rotation starts at another access in each trial, and odd trials skip one edge after the first access, so that setup phases fall on odd and even edges.

Both runs check the outcome that the interface specification gives for both resets, which is the same in either order.
A STATUS or LOCK_OFFSET read returns the state from before the reset or 0 up to the 8th pclk edge after the release of ``apb_presetn``, and 0 from the 9th.
A PAT_DATA or MAP_DATA access may be refused up to that edge, while ``rst_n`` is low, or in the first 4 pclk edges after its release, and at no other time.

- ``test=reset_both_apb_first`` releases ``apb_presetn`` first, so in the trials with gaps under 8 pclk edges the stale window reaches past the release of ``rst_n``.
- ``test=reset_both_core_first`` releases ``rst_n`` first, so the refusal window of ``rst_n`` can end before ``apb_presetn`` is released.

Both runs check that a read is whole and that the old value never follows a read of 0, that an accepted PAT_DATA read returns the stored word, and at the end of each trial that PAT_INDEX, MAP_INDEX, SEARCH_THRESHOLD and LATENCY hold what the accesses left.
Stale reads and refused core accesses were seen up to the 7th pclk edge after the release of ``apb_presetn``, against 8.
The 8 edges are one more than the window of release 1.4, for the flop that now follows the ``apb_presetn`` synchronizer.

``test=reset_both_early_access`` checks the rule for an access set up on one of the first 3 pclk edges after the release of ``apb_presetn`` (interface specification, section Both resets).
It runs in ``test=status_resets`` and alone by its own name.
The engine is idle throughout, with no command after the ``CLEAR_MAP`` of the power-up, so the stale window gives no reason to refuse.
Before a PAT_DATA or MAP_DATA read the bench writes new words at index 0, where ``apb_presetn`` leaves ``PAT_INDEX`` and ``MAP_INDEX``.
Both resets then fall together and stay low for 4 pclk edges.
``rst_n`` is released 6 to 8, 2 or 1 pclk edges before ``apb_presetn``, in the same cycle before or after it, or 1 to 3 edges after it.
A PAT_DATA read, a MAP_DATA read, a MAP_DATA write or a STATUS read is set up on the 1st, 2nd or 3rd edge after the release of ``apb_presetn``, and ``apb_pready`` is watched on every edge.
The run checks that:

- no access completes before the 5th edge, and an access answered without the core (a STATUS read, a MAP_DATA write to slice 0 and every refused access) completes on the edge after its decode on the 4th or 5th edge,
- a core access is refused when it is decoded 3 or fewer edges after the release of ``rst_n`` and served when it is decoded 5 or more edges after it. A served core read shows no decode edge at the ports, so it is judged on the 5th,
- a served read returns the stored word, STATUS reads 0, ``PAT_INDEX`` or ``MAP_INDEX`` steps for a served access only, and a served MAP_DATA write is read back once slices 1 to 3 complete its word.

At pclk 10 ns every kind of access meets every setup edge in each arrangement, in 48 trials at four release phases with ``rst_n`` 6 to 8 edges ahead and 12 in each other arrangement.
At pclk 25 ns the first arrangement has 12 trials and each other 4.
The run takes 73 us of simulated time alone, and it lengthens ``test=status_resets`` from 82 us to 155 us.
At pclk 10 ns it printed:

.. code-block:: text

   pclk 10 ns, rst_n released 6 to 8 edges before apb_presetn: 0 of 48 accesses refused, decode seen on edge 4, served core reads complete on edge 10
   pclk 10 ns, rst_n released 2 edges before apb_presetn: 0 of 12 accesses refused, decode seen on edge 4, served core reads complete on edge 10
   pclk 10 ns, rst_n released 1 edge before apb_presetn: 0 of 12 accesses refused, decode seen on edge 4, served core reads complete on edge 10
   pclk 10 ns, rst_n released in the same cycle, before apb_presetn: 0 of 12 accesses refused, decode seen on edge 4, served core reads complete on edge 10
   pclk 10 ns, rst_n released in the same cycle, after apb_presetn: 0 of 12 accesses refused, decode seen on edge 4, served core reads complete on edge 10
   pclk 10 ns, rst_n released 1 edge after apb_presetn: 9 of 12 accesses refused, decode seen on edge 4, no core read served
   pclk 10 ns, rst_n released 2 edges after apb_presetn: 9 of 12 accesses refused, decode seen on edge 4, no core read served
   pclk 10 ns, rst_n released 3 edges after apb_presetn: 9 of 12 accesses refused, decode seen on edge 4, no core read served

The lines at pclk 25 ns give the same outcome in each arrangement, and the run ends with ``172 accesses set up on pclk edges 1 to 3 after the release of apb_presetn, 36 refused, decode seen on edge 4 after it, limit 4 or 5``.
Every access answered without the core was decoded on the 4th edge, and every served core read completed on the 10th.
With ``rst_n`` released in the same cycle or earlier every access was served, and with ``rst_n`` released later every core access was refused, which agrees with the specification.
The 5th edge, for a synchronizer that resolves late, cannot show in a zero-delay simulation.

``test=reset_both_cmd_write`` checks the rule that once a CMD write has completed, every later STATUS read shows that command (interface specification, section Commands), for a write made just after both resets.
It runs last in ``test=status_resets`` and alone by its own name.
A CMD write completes when a status round carries the count of its answer.
That count is kept modulo 4 and cleared by ``rst_n``, while the round held through both resets carries the count from before them.
If the held count were 1, which is the count of the first answer after the resets, the write could complete on the held round, and a read after it could show the state from before the resets.

Each trial therefore leaves 0 to 3 answered core accesses modulo 4 before the resets (eye-map reads, pattern reads that miss the read buffer, refused STOPs and the commands of the start state).
The start state is one that a stale read would show: a search ended at ``L`` 2 to 4 with every channel locked, a sweep running, or CLEAR_MAP running.
Both resets then fall with the bus idle, ``apb_presetn`` up to 2 pclk edges before ``rst_n`` or 1 edge after it, and stay low for 8 edges.
With a count of 1, ``rst_n`` never falls first, because the held round would then carry the count that ``rst_n`` has cleared.
``rst_n`` is released 2 edges before ``apb_presetn``, in the same cycle before or after it, or 2 edges after it, and a SEARCH write is set up on edge 1 to 10 after the release of ``apb_presetn``.
The run checks that:

- after a write that completes without ``apb_pslverr``, every STATUS read shows the search running (busy with command 2, and each lock state and ``L`` either 0 or final) or ended, with ``L`` 1 and the lock states that the device latency gives,
- LOCK_OFFSET holds the predicted offset of every locked channel once STATUS shows the search ended,
- a refused write was decoded in the refusal window of ``rst_n``, and STATUS and LOCK_OFFSET then read 0 from the 9th edge.

STATUS and LOCK_OFFSET are read back to back from the edge after the completion until the search has ended, and once more.
At pclk 10 ns every count meets every setup edge (40 trials), and at 25 ns every setup edge meets a count of 1 and one other count (20 trials).
The run takes 108 us of simulated time alone, and it lengthens ``test=status_resets`` from 155 us to 263 us.
In ``test=status_resets`` it printed:

.. code-block:: text

   pclk 10 ns, rst_n released 2 edges before apb_presetn: 10 trials, 0 SEARCH writes refused, served writes complete on edges 12 to 18, 0 rule violations
   pclk 10 ns, rst_n released in the same cycle, before apb_presetn: 10 trials, 0 SEARCH writes refused, served writes complete on edges 12 to 18, 0 rule violations
   pclk 10 ns, rst_n released in the same cycle, after apb_presetn: 10 trials, 0 SEARCH writes refused, served writes complete on edges 12 to 18, 0 rule violations
   pclk 10 ns, rst_n released 2 edges after apb_presetn: 10 trials, 5 SEARCH writes refused, served writes complete on edges 15 to 18, 0 rule violations
   pclk 25 ns, rst_n released 2 edges before apb_presetn: 6 trials, 0 SEARCH writes refused, served writes complete on edges 12 to 18, 0 rule violations
   pclk 25 ns, rst_n released in the same cycle, before apb_presetn: 5 trials, 0 SEARCH writes refused, served writes complete on edges 12 to 18, 0 rule violations
   pclk 25 ns, rst_n released in the same cycle, after apb_presetn: 4 trials, 0 SEARCH writes refused, served writes complete on edges 12 to 15, 0 rule violations
   pclk 25 ns, rst_n released 2 edges after apb_presetn: 5 trials, 3 SEARCH writes refused, served writes complete on edges 15 to 18, 0 rule violations
   60 SEARCH writes set up on pclk edges 1 to 10 after the release of apb_presetn, 8 refused, served ones complete on edges 12 to 18, 1398 STATUS and LOCK_OFFSET reads after them (15 STATUS reads with the search busy and part of its result), 0 rule violations
   answered core accesses before the resets 0, 1, 2 and 3 modulo 4 in 12, 22, 13 and 13 trials

No read broke the rule.
Served writes completed on the 12th, 15th or 18th edge, one status round of three edges apart. Every write set up on edges 1 to 5 completed on the 12th, whatever the count before the resets.
The 8 refused writes were all decoded 2 or 3 edges after the release of ``rst_n``, which was released 2 edges after ``apb_presetn``.
The first STATUS read after a served write is set up 13 or more edges after the release of ``apb_presetn``, so it never falls in the stale window of 8 edges, and the two rules of the interface specification do not meet in this run.
By reading the RTL, the first status round after the release reaches STATUS on the 7th edge, while a write decoded on the 4th edge takes its answer on the 8th and compares counts from the 9th, so the held count is never compared.
Near the end of a search, 15 reads showed it busy with part or all of its result, for example ``00004105`` (lock states before ``L``) and ``00010005``. The specification does not order these fields while the search runs, and the run accepts them.
A copy of the RTL in which ``rst_n`` does not clear the answer count also passes the run, because the count of the first answer then differs from the held one.

Each run fails on a bad input, a copy of the RTL with one fault, which CI runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - result
   * - the old snapshot request, reset by ``rst_f`` and toggled on capture (``tests/cases/status_reset_fault.sh``)
     - ``test=reset_status`` fails: ``LOCK_OFFSET reads the old value 000d4d85 10 pclk edges after the fall of rst_n, expected 0 from edge 9``. ``test=reset_both_apb_first`` fails as well, because no round runs while ``rst_n`` is low and STATUS keeps its old value past the release of ``apb_presetn``.
   * - the acknowledge also held low by the core refusal flag (``tests/cases/status_hold_fault.sh``)
     - ``test=reset_both_apb_first`` fails: ``STATUS read set up 9 pclk edges after the release of apb_presetn, 6 after the release of rst_n returned the old value 00025507, expected 0``.
   * - two more pclk flops on the STATUS request (``tests/cases/status_sync_fault.sh``)
     - ``test=reset_both_core_first`` fails: ``STATUS read set up 9 pclk edges after the release of apb_presetn, 10 after the release of rst_n returned the old value 00035507, expected 0``.
   * - the setup decode limited to the setup phase (``tests/cases/reset_both_early_fault.sh``, ``setup_phase_only``)
     - ``test=reset_both_early_access`` fails: ``PAT_DATA read not complete 40 pclk edges after the release of apb_presetn, set up on edge 1 at pclk 10 ns``.
   * - ``core_refuse_p`` left out of the setup decode (``refusal_not_decoded``)
     - ``MAP_DATA write served with the refusal window of rst_n standing, decoded 3 pclk edges after its release``, with ``rst_n`` released 1 edge after ``apb_presetn``.
   * - two more pclk flops on the refusal flag (``refusal_held``)
     - ``PAT_DATA read refused outside the refusal window of rst_n, decoded 5 pclk edges after its release``, with ``rst_n`` released 1 edge before ``apb_presetn``.
   * - ``rst_p`` taken from the ``apb_presetn`` synchronizer without its flop (``reset_unretimed``)
     - ``MAP_DATA write completed on pclk edge 4 after the release of apb_presetn, expected after a decode on edge 4 or 5``.
   * - two more pclk flops after the ``apb_presetn`` synchronizer (``reset_late``)
     - ``MAP_DATA write answered on pclk edge 7 after the release of apb_presetn, so decoded on edge 6, expected 4 or 5``.
   * - ``fresh`` without the count compare, so a CMD write completes on the first snapshot after its answer (``tests/cases/reset_both_cmd_fault.sh``, ``fresh_without_count``)
     - ``test=reset_both_cmd_write`` fails with 12 violations, the first ``STATUS read set up on edge 1 after the completion returned 00000000, the value after the resets with no command (0001000b before the resets)``, for a write set up on edge 6 that completed on edge 12.
   * - two more pclk flops on the STATUS request, as in ``status_sync_fault.sh`` (``status_request_late``)
     - ``test=reset_both_cmd_write`` fails with 2 violations, the first ``STATUS read set up on edge 1 after the completion returned 00000000``, for a write set up on edge 2 that completed on edge 10 with 1 answered core access before the resets and ``apb_presetn`` falling 2 edges before ``rst_n``. With the two flops the first fresh round reaches STATUS two edges later. The 2 writes that completed on the 10th edge both had a count of 1 and completed on the held round, and every other served write completed on the 16th edge or later.

The snapshot stability proof fails on the old snapshot request with ``rst_n`` free (``tests/cases/mutant_reset_fault.sh``, counterexample at step 19).

Not covered by the reset runs:

- Power-up with both resets low, in either order (design review E1). The runs above start from mid-sweep or from an idle engine after power-up.
- ``test=reset_status``, ``test=reset_both_apb_first`` and ``test=reset_both_core_first`` run at pclk 10 ns only. In these and in ``test=reset_both_early_access`` the ck_f phase at the resets is not controlled.
- A served PAT_DATA or MAP_DATA read in ``test=reset_both_early_access`` is judged on the latest decode edge allowed. With ``rst_n`` released 1 edge after ``apb_presetn``, a read served wrongly on the 4th edge would pass, and only the MAP_DATA write of the same arrangement shows that fault (``refusal_not_decoded`` above).
- ``test=reset_both_early_access`` makes no PAT_DATA write or LOCK_OFFSET read on the first 3 edges, and no early MAP_DATA write reaches the core, because ``MAP_INDEX`` is at slice 0 after ``apb_presetn``. Early CMD writes are made by ``test=reset_both_cmd_write``.
- The stale window after ``apb_presetn`` alone (interface specification, section Reset of ``apb_presetn`` alone) is read only by ``test=irq_access``, which saw STATUS busy up to the 6th pclk edge after the release for a search that ended before it (limit 8).
- ``test=reset_both_cmd_write`` writes only SEARCH after the resets, because an ended LOAD_NOMINAL or CLEAR_MAP reads 0, like the state after the resets. It makes no access across the falls, so no write abandoned by ``apb_presetn`` adds to the answer count.
- The held answer count does not show at the ports. Only the ``status_request_late`` bad input shows that the run reaches a held count of 1, and a status round that comes one edge late, for a synchronizer that resolves late, cannot show in a zero-delay simulation.
- The ck_f and pclk reset assertion against a clock edge cannot show in a zero-delay simulation. The reset retiming check below covers the structure.

Reset retiming check
--------------------

Where the asynchronous assertion of a reset can meet a running clock, one flop of that clock must follow the synchronizer before any logic sees the reset.
``scripts/reset_retime.py`` checks this on a database: from ``rst_n`` and ``apb_presetn`` the combinational fan-out may reach only asynchronous set and reset pins and the first stage of a plain synchronizer, and each reset synchronizer may reach the D pin of exactly one flop without a reset pin, clocked from the same root, and nothing else (no second flop, SRAM pin, clock-gate enable, scan input or port).
Cell kinds come from the kit's Liberty, and a cell that it cannot classify fails the check.
It runs in CI on the placed database and in ``make signoff`` on the routed one.

- On the synthesized netlist of release 1.4 it fails: ``u_reset_f`` drives 442 register inputs, 10 clock-gate enables and 8 SRAM pins directly, and ``u_reset_p`` 593 register inputs and 33 enables.
- On the current RTL's synthesized and placed databases of rel15 it passes: 5 synchronizers from ``rst_n`` and ``apb_presetn``, each retimed by one flop of its own clock.
- ``tests/cases/reset_retime_fault.sh`` bypasses the ``rst_f`` flop and then the ``rst_p`` flop in copies of the database, and the check fails on each.

Interrupt and command port mutants
----------------------------------

Three hand mutants of ``wte_apb_regs`` and ``wte_cmd_port`` passed the bench and the four-state reset run before the checks below were added.
Each breaks a rule of the interface specification under conditions that it allows, and each now has a check that fails on it and passes on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mutant
     - what the ports show
     - check and its result on the mutant
   * - ``status_primed`` removed (``command_ended = take_snapshot & snapshot_f[42]``)
     - The first status round after ``apb_presetn`` reloads the snapshot taken before the reset. When that snapshot holds an end that pclk had not loaded before ``rst_p``, the mutant sets ``IRQ_STATUS`` on that round, and ``irq`` is high after the 4th pclk edge after the release. The interface specification (section Reset of ``apb_presetn`` alone) says that this round sets no interrupt, and that the next round reaches the registers on the 7th edge.
     - ``test=irq_reload`` fails with ``irq high after pclk edge 4 after the release of apb_presetn, which fell 0.12 pclk cycles after the stop transfer at pclk 10 ns; the first status round after the release must set no interrupt`` when run alone, in 16 of 56 trials at pclk 10 ns and 15 of 56 at 25 ns. The power-up proof below fails as well.
   * - ``done_pending`` not cleared by ``rst_f``
     - A ``done_pending`` that powers up high outlives the power-up reset, and a later status round sets ``IRQ_STATUS`` although no command has run. ``IRQ_STATUS`` resets to 0, and only a command end sets it.
     - ``scripts/irq_power_up_proof.sh`` fails (counterexample at step 85). The bench cannot show it, because Verilator starts every register at 0 and the bench must not reach into the design.
   * - ``cmd_valid`` captured without the ``rst_f`` mask
     - ``rst_n`` falls just before a ck_h edge, and the flops after the ck_f and ck_h reset synchronizers both resolve one edge late. The sequencer then raises a request in the next ck_f cycle, and the mutant sends it on the second ck_h edge after the fall, where the specification allows a transfer to start only on the first.
     - ``scripts/cmd_valid_reset_proof.sh`` fails (counterexample at step 103). A zero-delay simulation cannot resolve a synchronizer late.

``test=irq_reload`` lets ``apb_presetn`` fall at 56 steps of an eighth of a pclk period after the stop transfer of a search, at pclk 10 ns and again at 25 ns.
The search length steps through four values, which moves its end against the status rounds, so that both phases of the handshake are met.
``apb_presetn`` is held for 6 pclk edges, and ``IRQ_ENABLE`` is written in the first cycle after the release.
``irq`` must then stay low up to the 7th pclk edge after the release.
When the fall comes 5 pclk cycles and 8 ck_f cycles or more after the stop transfer, ``irq`` must have risen before the release, and ``IRQ_STATUS`` must read 0 after it.
On the current RTL it passes, and in ``test=irq_access`` it prints:

.. code-block:: text

   pclk 10 ns, apb_presetn after the stop transfer: IRQ_STATUS set before the reset in 29, after the release in 3, never in 24 of 56; irq high before pclk edge 7 after the release in 0
   pclk 25 ns, apb_presetn after the stop transfer: IRQ_STATUS set before the reset in 28, after the release in 0, never in 28 of 56; irq high before pclk edge 7 after the release in 0

It lengthens ``test=irq_access`` from 319 us to 436 us of simulated time. Run alone, it takes 116 us.
``tests/cases/irq_reload_fault.sh`` runs it on a copy of the RTL without ``status_primed`` and passes only when it fails.

``scripts/irq_power_up_proof.sh`` proves with ABC's ``pdr`` that ``IRQ_STATUS`` stays 0 after power-up while no command ends.
The view (``tests/cases/irq_power_up_view.sv``) joins the real ``wte_clock_reset`` and ``wte_apb_regs``, and every register without an initial value starts free, which stands for the power-up state.
The assumptions are:

- Both resets are low in the first step and rise once, in either order, ``rst_n`` after 3 pclk edges and ``apb_presetn`` after 4.
- pclk edges come at least 4 ck_f edges apart.
- ``command_done`` is free up to the second ck_f edge, where the sequencer takes ``rst_f``, and 0 after it.
- The APB inputs and the other core inputs are free.

The assert holds once a pclk edge has taken ``rst_p``.
``tests/cases/irq_power_up_fault.sh`` runs the proof on the two interrupt mutants.
In the trace of ``done_kept``, ``command_done`` is high before the first ck_f edge, while ``rst_f`` still holds its power-up value of 0, so ``done_pending`` is set and stays set through ``rst_n``. ``apb_presetn`` is released first, and the second round after its release sets ``IRQ_STATUS`` while ``rst_n`` is still low.

``scripts/cmd_valid_reset_proof.sh`` checks the rule for ``cmd_valid`` after the fall of ``rst_n`` (interface specification, section Reset of ``rst_n`` alone).
It makes a copy of ``wte_clock_reset`` in which the ck_f and ck_h reset synchronizers take ``rst_n`` from inputs of their own, and the view (``tests/cases/cmd_reset_view.sv``) lets each of them follow ``rst_n`` one step late.
This stands for a flop after the synchronizer that resolves on the next edge of its own clock.
The command port sits behind that copy, and ABC's ``pdr`` proves that ``cmd_valid`` is 0 from the second ck_h edge after the fall, counting an edge in the step of the fall as the first.
The assumptions are:

- Every register starts free. ``rst_n`` is low for 32 ck_f edges from the start, rises once and may fall once more.
- ck_f is a free clock, and ck_h comes from the real divider.
- A request comes only while ``cmd_ready`` is high, and never after a ck_f edge that took ``rst_f``.

The port's own gate assertion is left out of this check.
``tests/cases/cmd_valid_reset_fault.sh`` runs the check on the mutant and on a copy of the view that forbids a transfer on the first ck_h edge as well. Both give counterexamples, so the view does reach transfers at the fall.

.. code-block:: text

   $ scripts/irq_power_up_proof.sh
   PASS original IRQ_STATUS after power-up: 0 until a command ends, proven by pdr
   $ tests/cases/irq_power_up_fault.sh
   PASS status_unprimed: counterexample at step 57
   PASS done_kept: counterexample at step 85
   $ scripts/cmd_valid_reset_proof.sh
   PASS original cmd_valid after rst_n: no transfer after the first ck_h edge, proven by pdr
   $ tests/cases/cmd_valid_reset_fault.sh
   PASS capture_unmasked: counterexample at step 103
   PASS first_edge: counterexample at step 103

The power-up proof takes about 5 s and the ``cmd_valid`` check under 1 s on one thread, and their bad inputs about 7 s and 3 s.

Not covered
-----------

- In mid-operation the ``done_pending`` mutant sets ``IRQ_STATUS`` for an end that came within a status round before the fall of ``rst_n``, or for an end that ``apb_presetn`` held until ``rst_n`` fell. The interface specification leaves the interrupt open in both cases, so only the power-up proof tells this mutant apart. This rests on reading and was not checked.
- The power-up and ``cmd_valid`` proofs run on the RTL only, with pclk edges at least 4 ck_f edges apart in the first. The ``cmd_valid`` check covers one fall of ``rst_n`` after power-up and late resolution of the ck_f and ck_h synchronizers only, and it does not cover the sideband port.
- Test and scan mode in the testbench; the scan chains are checked by ``scripts/scan_shift_sim.sh`` on the netlist instead.
- Which cycle a STATUS read first shows a change, beyond the rule that a completed CMD write is seen.
- The exact length of CLEAR_MAP.
- The eye-map access checker in a netlist simulation, since it is bound to a module that the flat netlists do not have.
