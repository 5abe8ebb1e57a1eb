Warmouth-WTE plan
=================

Warmouth-WTE trains the writes of one x32 GDDR7 device.
It streams training data to the PHY, computes the CRC-8 of every burst that it writes, and judges each write by comparing that CRC with the EDC bits that the device returns.
Fail counts for every delay and Vref point go into an eye map held on the block.
The block is one flat level, ``wte``, in ASAP7 at 1.0625 GHz, with ck_h and ck_q divided from ck_f on the block.

What is seen at the ports and registers is specified in the interface specification.
This note gives the structure behind it and derives the main sizes, budgets and the floorplan.
Figures marked as estimates rest on the typical-only SRAM views or on cell counts before synthesis.
Figures called planned are targets that later runs will measure.

Data path
---------

Each DQ carries 32 UI per ck_f cycle, which is 34 Gb/s per pin at 1.0625 GHz.
A cycle therefore holds 1,024 write bits, eight 128-bit bursts (two per channel) and eight CRC bytes, so 64 EDC bits come back per cycle.
The PHY sees eight bursts in every cycle of a search or sweep, and the workload run measures that rate.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - unit
     - modules
     - clock
     - contents
   * - write path
     - ``wte_prbs`` (32), ``wte_pattern_buffer``, ``wte_write_lane`` (4)
     - ck_f
     - PRBS per DQ, pattern SRAMs, source select, write register W, PHY port registers
   * - CRC
     - ``wte_crc8`` (8)
     - ck_f
     - two XOR stages from W
   * - latency buffer
     - ``wte_crc_delay``
     - ck_f
     - 64x64 register file and its pointers
   * - window compare
     - ``wte_window_compare`` (4 lanes)
     - ck_f
     - EDC port registers, offset compare, match counters, pass/fail at the locked offset
   * - sweep sequencer
     - ``wte_sweep_sequencer``
     - ck_f
     - point stepping, settle and dwell windows, command and sideband requests
   * - error accumulator
     - ``wte_error_accumulator``
     - ck_f
     - eye-map SRAMs, read-modify-write, clear, readout
   * - command port
     - ``wte_cmd_port``
     - ck_h
     - command registers
   * - sideband
     - ``wte_sideband``
     - ck_q
     - delay and Vref code registers
   * - registers
     - ``wte_apb_regs``
     - pclk
     - APB slave, settings, status, crossing handshakes
   * - clock and reset
     - ``wte_clock_reset``
     - ck_f, pclk
     - dividers, test clock muxes, reset synchronizers, port gates
   * - wrappers
     - ``wte_sram_64x256``, ``wte_sram_256x128``, ``wte_regfile_64x64``, ``wte_clock_gate``, ``wte_clock_divider``, ``wte_clock_mux``, ``wte_sync``, ``wte_reset_sync``
     -
     - kit macros and cells

Pipeline
~~~~~~~~

Cycles on the write side are counted from the advance of the pattern index.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - write side
   * - 0
     - pattern index and PRBS state advance
   * - 1
     - SRAM word and PRBS bits registered
   * - 2
     - per-DQ source select loads W
   * - 3
     - PHY port registers and CRC stage 1 load from W, so ``phy_wdata`` carries stream cycle ``t``
   * - 4
     - CRC stage 2
   * - 5
     - CRC word of stream cycle ``t`` written into the latency buffer

On the EDC side, cycle E0 is the first cycle after an EDC word arrives at the port, and the table follows that word.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - EDC side
   * - E0
     - word registered at the port (``edc_0``), expected window registered beside it
   * - E1
     - per-offset search matches of the word registered, word moved to ``edc_1``
   * - E2
     - word moved to ``edc_2``, the oldest of the received window ``{edc_0, edc_1, edc_2}``, beside the oldest expected word
   * - E3
     - received window at the locked offset compared with the oldest expected word, mismatch registered
   * - E4
     - per-burst pass/fail registered

Both bursts of a cycle are judged by one 16-bit compare against the oldest expected word, whatever the offset.
The judged bits start at bit ``o`` of ``edc_2``.
At offset 0 they lie wholly in that word, and pass/fail comes five cycles after their last EDC bit arrives.
At offsets 1 to 16 the last bit arrives one cycle later and is in ``edc_1`` at E2, and at offsets 17 to 31 it arrives two cycles later and is in ``edc_0``, which gives four and three cycles.
Pass/fail is ready at most five cycles after a burst's last EDC bit arrives, which leaves one of the six cycles that the sequencer's dwell turnaround allows.
The transport of fail counts to the eye rows comes after E4 and is not part of that limit.

CRC-8
~~~~~

The CRC uses x^8 + x^2 + x + 1 over the burst in wire order, UI 0 first and DQ 0 to 7 of the channel within each UI, from an initial value of 0.
There is no reflection and no final inversion.
The bit numbering and two known answers are given in the interface specification, section CRC and EDC.

Each CRC bit is the XOR of a fixed set of 63 to 65 message bits, 508 in all, so a burst takes 500 two-input XORs before synthesis shares terms.
Stage 1 reduces each set to four partial sums and stage 2 combines them.

Note that the CRC of an all-zero burst is 0x00.
An EDC line stuck low therefore matches an all-zero pattern, which is one reason why the latency search runs on PRBS data.

Return latency
~~~~~~~~~~~~~~

The CRC word of stream cycle ``t`` is written into the register file at the write pointer in cycle ``t + 2``.
The read address is the write pointer less ``L``, and the read data appear one cycle after the address.
The read issued in cycle ``s - 1`` therefore returns word ``s - L - 3`` in cycle ``s``, and the last three reads form a 48-bit window, words ``s - L - 5`` to ``s - L - 3``, which is registered beside ``phy_edc`` of cycle ``s`` in E0.
Offset ``o`` compares received bit ``i`` with window bit ``32 + i - o``, which is expected bit ``16 (s - L - 3) + i - o``.
Hence

    D = 16 (L + 3) + o

where ``D`` is the return latency in EDC bit times.

- ``L`` from 1 to 63 and ``o`` from 0 to 31 give ``D`` from 64 to 1,087 bit times, which is 1,024 consecutive values or 64 cycles.
- A whole-cycle latency of ``R`` cycles is seen twice, at ``L = R - 3`` with offset 0 and at ``L = R - 4`` with offset 16.
- ``L = 0`` would read the address written in the same cycle, so a write of 0 to ``LATENCY`` is refused.
- The register file has one read port, so ``L`` is shared by the four channels. Their latencies must lie within one 32-bit window, 31 bit times apart at most.

Latency search
~~~~~~~~~~~~~~

The match counters count cycles in which all 16 received bits of a channel agree with the expected bits at an offset.
A channel locks only when exactly one offset reaches ``SEARCH_THRESHOLD``, and otherwise reports no lock or an ambiguous lock.
A data pattern that repeats within the window makes several offsets match, which the rule reports as ambiguous rather than choosing one.

``COMPARE_OFFSETS`` is 32 in the plan and may be set from 16 to 32 after the first synthesis.
Below 32 the search takes two passes, offsets 0 to ``COMPARE_OFFSETS - 1`` and then the rest up to 31.
The second pass moves each channel's base within its own 48-bit window and leaves ``L`` alone, because moving the shared ``L`` would lose a channel whose latency straddles a cycle boundary.
The sweep itself is the same at every value.

Each search stores the ``L`` that it ran with beside the locks, and ``SWEEP`` is refused when ``LATENCY`` no longer equals it.
With the default settings a search takes 64 cycles of nominal load, 16 of settle, ``L + 8`` until the first counted EDC cycle and 256 counted cycles, about 344 + ``L`` cycles (planned).

Sweep
~~~~~

The four channels sweep the same channel DQ at the same time, outermost first in the order DQ, eye, Vref, delay.
Delay codes are per DQ and Vref codes are per DQ and eye, and the CRC covers all 8 DQ of a channel.
Every DQ and eye that is not being swept must therefore stay on its trained codes, or every burst of the channel fails.

- Before every search and every sweep, the sequencer sends the nominal codes of all 16 DQ and eye pairs of each channel and waits ``SETTLE`` cycles. A reset during a sweep leaves the PHY on swept codes, and this load brings it back. ``LOAD_NOMINAL`` runs the load alone.
- Each point sends one sideband transfer with its delay and Vref code.
- When the sweep moves to another DQ and eye pair, the restore transfer for the pair that it leaves goes first and the new point's transfer second. The order matters because the new pair can share the DQ, and so the delay code, with the pair that is left.
- ``SETTLE`` counts from the last transfer of the point.
- After the last point, and when ``STOP`` ends a sweep, the last pair is restored.

The registers hold the nominal codes of every DQ and eye, 416 bits.
The four channels transfer in the same ck_q cycles, so all transfers of a point take one ck_q cycle, or two at a change of pair.

The time per point, in ck_f cycles, is the transfer (4, plus up to 3 to meet a ck_q edge), ``SETTLE``, ``DWELL``, the return and pass/fail of the last burst of the window (``L + 8`` at every offset, because the judgement waits for the oldest expected word), two transport stages to the eye rows and the read-modify-write (3).
That is about ``SETTLE + DWELL + L + 20`` cycles, 4 more at a change of pair.
With the defaults and ``L = 10`` a point takes about 110 cycles, and the full map of 8,192 points per channel about 0.85 ms (planned).
Writes continue without gaps for the whole sweep, so the time per point does not change the burst rate.

Eye map
~~~~~~~

The map holds 32 DQ, two eyes, 32 delay codes and 16 Vref codes, 32,768 bytes or 262,144 bits, which is exactly eight 256x128 SRAMs.
SRAM ``2c + e`` holds channel ``c`` and eye ``e``, a word holds the 16 Vref bytes of one DQ and delay, and the address and lane layout is given in the interface specification, section Eye map.

At window close the channel's fail count (two bursts a cycle, up to ``2 x DWELL``) is added to the stored byte with saturation at 255.
The read-modify-write reads the word, adds the count in one lane and writes the word back, three cycles in all.
Consecutive points hit the same word only when the delay range is a single code. The next update then comes at least ``SETTLE + DWELL`` cycles later, and the rule that this is 16 or more keeps it clear of the three-cycle update.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 16 14 22

   * - role
     - kit macro
     - count
     - size (um)
     - area (um2)
     - pins
   * - pattern buffer
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.80
     - 6,224
     - M4, one edge
   * - eye map
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - 11,236
     - M4, one edge
   * - latency buffer
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.00
     - 234
     - M4, one edge
   * - total
     -
     - 13
     -
     - 17,694
     -

SRAM ``c`` of the pattern buffer holds channel ``c``'s 256 bits of every pattern at the pattern's index.
The register file has both clocks on ck_f.

The kit gives only typical views of these macros (clock to output 218 ps, setup 50 ps).
We derate them by 10% at every corner, to 240 ps and 55 ps at SS, and every figure that rests on them is an estimate.
The simulation models are our own, because the kit ships stubs or models with other ports.

The SRAMs are single-port without a write mask, so the interface specification, section Shared resources, states who wins each shared cycle.
APB reaches the 10,240 32-bit words of the two memories through index registers with auto-increment, and pattern writes are staged in a 256-bit register and written once per SRAM word.

Timing budgets
--------------

The ck_f period is 941 ps.
Setup uncertainty is 3% of each clock's period and hold uncertainty is 8 ps everywhere.
Port budgets count from the mean clock arrival at the port registers.
The inside budget is the period less the setup uncertainty and the outside delay.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 14 26

   * - path
     - period (ps)
     - setup uncertainty (ps)
     - outside (ps)
     - inside, before OCV (ps)
   * - PHY data out, EDC in
     - 941
     - 28
     - 376
     - 537
   * - ck_f register to register
     - 941
     - 28
     -
     - 913
   * - ck_f into ck_h, into ck_q
     - 941
     - 57, 113
     -
     - 884, 828
   * - ck_h or ck_q into ck_f
     - 941
     - 28
     -
     - 913
   * - command out
     - 1,882
     - 57
     - 847
     - 978
   * - sideband out
     - 3,764
     - 113
     - 1,880
     - 1,771
   * - APB in and out
     - 10,000
     - 300
     - 5,500
     - 4,200
   * - scan shift
     - 5,000
     - 150
     - 2,000
     - 2,850

Register-to-register figures still lose clock to output and setup, about 100 ps for an LVT scan flop at SS.
Paths from ck_f into a divided clock are timed over one ck_f period with the capturing clock's uncertainty.
Each starts at a ck_f register placed beside its ck_h or ck_q register, so the path itself is short.
The APB output budget equals the input budget, which is our own assumption.

OCV
~~~

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also at FF.
On the PHY ports the 537 ps shrinks as follows:

- A port register may sit 47 ps after the mean arrival, which leaves 490 ps.
- The 5% late derate on about 350 ps of launch clock costs another 18 ps, because the outside clock has no common path with ours.
- The remaining 472 ps must cover 5% more delay, so about 450 ps of nominal clock to output and wire is left.

The EDC inputs lose the same amounts on the capture side.
Register-to-register paths lose 5% of their data delay and only the uncommon part of the clock, so 913 ps holds about 770 ps of nominal delay after clock to output and setup.

SRAM paths (estimates)
~~~~~~~~~~~~~~~~~~~~~~

- Pattern read. 913 ps less 240 ps clock to output and about 30 ps flop setup leaves about 640 ps from the SRAM pin to the select register, before OCV.
- Eye-map update. The write register to the SRAM input has 913 ps less about 70 ps clock to output and 55 ps setup, about 790 ps. The read side has the same 640 ps as the pattern read and holds the 8-bit add and saturation.
- Eye-map write word. Each bank chooses its write word with its own copies of the write-stage and clear flags, so the map grant, which depends on the request, the update stages and the clear, drives only the enables and the address. The first routed run (route1) missed setup by 43.6 ps at SS where the grant also gated all 1,024 data pins across the west arm.
- Eye-map word registers. Each channel pair of banks has a 128-bit word register in the channel between its two macros. It holds the write word from the take to the grant, and the read word from the capture to the response, which never overlap because one map access at most is outstanding. Each bank has its own one-hot read select, and ``map_response_data`` is the OR of the four pair words, each gated by a pair answer flop. route2 missed setup by 106.1 ps at SS where one ``map_bank`` register selected the read word across the west arm, and FF hold by 45.4 ps where one ``map_data`` register set fed all eight banks, so the near banks needed hold padding on nets that the far banks needed for setup.
- Latency buffer. Its read data go straight into the window register, so the same 640 ps applies.

Size and outline
----------------

The estimate below counts cells at synthesis with ``COMPARE_OFFSETS`` at 32.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - flops
     - cells at synthesis
   * - write path
     - 4,100
     - 11,000
   * - CRC
     - 400
     - 4,500
   * - latency buffer
     - 80
     - 300
   * - window compare at 32 offsets
     - 2,700
     - 13,000
   * - sequencer, command, sideband
     - 400
     - 1,800
   * - error accumulator
     - 2,300
     - 6,000
   * - APB registers and crossings
     - 1,300
     - 5,000
   * - total
     - 11,300
     - 41,600

The planned size is 50,000 cells after scan, clock tree and repair.
The CRC line assumes that synthesis shares about half of the 8,000 XORs of the 16 bursts, and it is the least certain figure.
The first synthesis counts the cells, and ``COMPARE_OFFSETS`` is then set to the value that comes nearest to the plan.
It counted 53,753 cells at 32 and 46,359 at 16, and 50,027 at 24, which is the value we build (run record Synthesis: cell counts against COMPARE_OFFSETS).
Hold padding is budgeted apart, because the 2,238 data and control inputs of the macros could take several buffers each.
Instances are counted again after the clock tree and reported beside the synthesis count.

Area (estimate):

- 11,300 scan flops (``SDFHx1``, 0.36 um2) take 4,100 um2.
- The other 38,700 cells average about 0.10 um2 (``NAND2xp5`` 0.06 um2, ``XOR2xp5`` 0.13 um2) and take 3,900 um2.
- Tap cells add about 100 um2, so the standard cells come to about 8,100 um2.
- The macros take 17,694 um2, for 25,800 um2 in all.

At 52% utilization the L must cover about 49,600 um2.
The L is a square of side ``S`` without its north-east quadrant, so ``3 S^2 / 4 = 49,600 um2`` gives ``S = 257 um``.
We take ``S = 256 um`` so that both halves fall on whole rows, with arms ``S/2 = 128 um`` wide.
That is 52.5% over the L, well inside the accuracy of the estimate.
The outline is recomputed from the first placed area and fixed at RTL freeze.
The first placements at 24 offsets (runs place5 to place9) took 7,690 um2 of cells and taps in an L of 49,137 um2 on a side of 255.96 um, 51.6 to 51.7% with the macros, so the side stays.

Floorplan
---------

The die is a six-vertex polygon, the square of side ``S`` with its north-east quadrant left to the command scheduler.
The first floorplan run takes it through the power grid and global route to prove that the tools accept it.
If a stage refuses it, the die becomes the full square with the quadrant blocked on every layer (hard placement blockage, obstructions on M1 to M7, rows cut, no grid).
The ``cmd_*`` pins are then placed on the notch edges explicitly and the abstract is written as an L.
The integration notes say which die was used, and utilization is measured over the L by our own script.

South arm
~~~~~~~~~

The south arm holds the data path.
Channel ``c`` owns the slice from ``c S/4`` to ``(c + 1) S/4``, 64 um wide, with its 256 ``phy_wdata`` pins in DQ order, its 16 ``phy_edc`` pins, its ``phy_wvalid`` bit and its 14 sideband pins.

- Pattern SRAM ``c`` stands about 20 um above the south edge in its slice, with its pin wall facing the slice centre. SRAMs 0 and 2 are R0 at the east side of their slices and SRAMs 1 and 3 are MY at the west side, so they stand back to back in pairs.
- The slice's PRBS generators, select, W, CRC trees and port registers fill the band between the SRAM and the south edge and the space beside the SRAM. W never leaves its slice.
- The latency buffer and the four compare lanes sit at the centre of the south arm, between pattern SRAMs 1 and 2, beside the EDC pins of channels 1 and 2.
- The sequencer and the command registers sit near the inner corner ``(S/2, S/2)``.

West arm
~~~~~~~~

The eye map fills the west arm in two rows of four SRAMs.

- Each channel's two SRAMs face each other across a shared pin channel (eye 0 MY on the west, eye 1 R0 on the east), and that channel's accumulator fills the pin channel.
- A pair is about 45 um wide (two 16.72 um SRAMs and a 12 um channel), so two pairs fit in 96 um of the 128 um arm.
- Row A holds channels 0 and 1 along the north edge. Row B holds channels 2 and 3 directly below it.
- Two rows of 84 um need 168 um against the arm's 128 um, so row B reaches about 40 um into the south arm, above pattern SRAMs 0 and 1.
- The APB registers and the crossings sit in the east strip of the west arm, x from about 100 to 128 um, beside the eye rows.

Only the per-channel fail counts and point addresses, under 40 bits per channel, travel from the compare to the eye rows, through two pipeline stages.
If 52% leaves no legal arrangement of the macros, the outline grows and the utilization miss is listed.

Macros are placed by script with R0, MY, MX or R180 only, so that their M4 pins stay horizontal.
Each pin wall keeps room for about five hold buffers per input.

Pins
~~~~

Pins on the horizontal edges (the south edge and the notch edge facing north) are on M5, and pins on the vertical edges on M4.
M4 and M5 tracks have a 48 nm pitch.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - edge
     - pins
     - count
     - pitch
   * - south
     - ``phy_wdata`` (1,024), ``phy_edc`` (64), ``phy_wvalid`` (4), sideband data (56), ``ck_f`` and ``sb_clk`` at the centre
     - 1,150
     - 0.22 um, 4.6 M5 tracks
   * - west
     - APB (82), ``pclk``, ``apb_presetn``, ``rst_n``, test and scan (34)
     - 119
     - spread over the edge
   * - notch, facing east
     - ``cmd_clk``, ``cmd_valid`` (4)
     - 5
     - near the inner corner
   * - notch, facing north
     - ``cmd_op`` (8)
     - 8
     - near the inner corner

Within a slice the 287 pins share about 62 um, 0.216 um or 4.5 tracks each.
The APB pins take the upper half of the west edge, level with the APB registers, and the test pins and ``rst_n`` sit below them.

Power grid
~~~~~~~~~~

- M1 and M2 rails follow the rows.
- M5 vertical and M6 horizontal straps every 5.4 um carry the core (planned pitch).
- M7 straps every 10.8 um are the block's supply pins. M8 and M9 belong to the chip.
- The macro grids drop vias from the M5 straps onto the SRAMs' M4 supply rails.

The static IR drop must stay within 3% of the supply on each rail, 19 mV at 0.63 V.
The analysis feeds each rail only where the chip's M8 straps would cross our M7 straps, at the pitch given in the integration notes.
It adds 1.5 mW per 256x128, 1.2 mW per 64x256 and 0.8 mW for the 64x64, 17.6 mW of macro power in all, and takes the logic power from the activity of the workload run.
The chip's own grid drop comes on top of ours, so the integration notes state the share that the block uses.

Clock tree
~~~~~~~~~~

- The dividers stay where placement puts them, near the middle of the die between the command and sideband registers. Each clock-generating register (``h`` for ck_h, ``q`` for ck_q) has a clock buffer of its own beside it, whose input is moved up the ck_f tree to the net that puts its clock's mean on ck_f's. On the root net itself their clock pins saw 134 ps of slew at TT (route2). Moved beside the ``ck_f`` pin without the gates that placement keeps next to them, they put 256 ps of wire and inverter ahead of the output gate (run cts9).
- The ck_f tree has an insertion delay ceiling of 350 ps and the divided trees one of 420 ps. Both are ceilings, not targets.
- The divider path (clock to output of about 60 ps at SS, then the output gate and the test clock mux) takes about 100 ps, so the divided trees are built shallower than ck_f's. Their leaves at crossing registers are aimed at the arrival of their ck_f partners within 20 ps. That figure is the tree's design aim and not a limit, and meeting it keeps the crossing pairs well inside the specification's 80 ps. Our clock report prints the aim beside each pair figure, but its verdict rests on the 80 ps limit alone.
- Skew stays within 80 ps in each domain and between ck_f and divided-clock registers that exchange data. Each skew figure counts the clock pins of the registers that the clock samples with. The SRAM clock pins are reported apart. ``h`` and ``q`` generate ck_h and ck_q, so they are balanced against those trees and not counted in ck_f's skew, but their data paths stay timed. Their copies ``h_state`` and ``q_state`` are ordinary ck_f registers.
- Every clock gate is cloned into the leaves of its own branch. The builder builds each gate's branch, and a copy of the gate then takes the place of each leaf buffer, so the branch's upper buffers run ungated and no register waits for a gate and a subtree below it. A leaf wider than 45 um (half perimeter) gets two copies or more, split across its longer side. Every copy takes the gate's enable and test enable. The branch is then moved up or down its clock's tree to the net whose arrival puts its registers on a reference mean (for ck_f the mean of the ungated registers, for pclk that of its gated registers), and a branch that no net within reach brings within 20 ps gains a buffer level of its own if it is early. A late branch keeps its levels. A gate whose output drives anything but buffers keeps its place, and the stage stops if any clock pin gains or loses a gate.
- ck_f runs along the L as a trunk. A BUFx16f at the ``ck_f`` pin drives a west, an east and a north trunk buffer, and these drive one BUFx16f tap per tile. The tiles follow the sink counts. 2,735 of the 4,100 ungated ck_f sinks lie in the 32 um strip along the south edge, so the south arm below y = 64 um has four tiles of 64 um, the band from 64 to 128 um two tiles split at x = 128 um, and the west arm above one. The builder builds one tree per tap and per gated or muxed clock net (``-clk_nets``). The taps are balanced with delay buffers before the gate clones and again before the last two passes of branch moves. A BUFx16f beside the trunk's root gives the divider a feed of its own, which it takes where no trunk net near it comes early enough. The trials and their figures are in the run record "A ck_f trunk along the L".
- Below each divided clock's test mux, one BUFx16f beside the mux drives the leaf buffers of the ck_h or ck_q tree, so each divided tree has one level above its leaves.
- The 1,092 PHY and EDC port registers must sit within 47 ps (5% of 941 ps) of the mean ck_f arrival. They lie in the four south tiles, and a leaf whose port registers still come over 30 ps early gets a buffer of its own ahead of them.
- ck_q's tree serves the sideband registers on the south edge and ck_h's the command registers at the inner corner.
- SRAM clock pins are taken off the macro tree and hung on the register tree after it is built, balanced with the registers they exchange data with, which keeps hold padding small.
- The global router gives the clock layers (M4 and up) only to clock nets that drive no register, so every leaf net runs on M2 and M3, at 46 and 36 ohm/um in the kit's settings. The placement estimate times leaf nets with the kit's signal wire (32 ohm/um) and only the nets above them with the clock wire, set to M5 (19 ohm/um). A leaf carries 1 to 4 ps of wire delay, so the leaves' resistance moves little. Most of the difference between the estimate and the global route comes from wire capacitance: routed nets are 10 to 20% longer than their Steiner trees, and every level of the tree drives them a little slower. On run r13b's global route the trunk's ck_f arrivals come 6.2 ps later than the placement estimate on average at SS and 2.3 ps at FF, and at most 29.5 ps later. A rule of double width on M2 and M3 was tried and dropped, because the technology LEF allows only 18, 90 and 162 nm and wider on those layers, and 36 nm breaks its width table and the via rules of the deck. Leaf clusters keep the builder's 50 um diameter, and no cap on the span was tried.
- A tree is judged on the global route's parasitics, beside the placement estimate, because routed arrivals follow the global route (rel11: 114 ps of ck_f skew at SS on the global route and 116 ps routed). The first repair session on the global route delays the leaves of any feed net whose earliest ck_f register lies more than 70 ps before the latest, at SS or FF, with one delay buffer ahead of every leaf driver on that feed, sized so that no register passes the latest. The 10 ps left under the 80 ps limit are for detailed routing.
- The SDC drives ck_f with BUFx4 like every input, so a BUFx16f at the pin takes the whole root net.
- In shift the ck_h, ck_q and APB trees take ck_f at their test clock muxes. Each mux input is fed from the ck_f net below the taps' top nets whose arrival, with the mux and the tree below it, meets ck_f's mean, so the three trees also sit with ck_f in shift.
- Timing is repaired after the tree, and again on the global route, one mode a session with SS and FF loaded together, so that FF hold buffers go only where SS setup has room. With both corners loaded, the tool gives the divided and forwarded clocks the slow latency up to the divider at FF too (route2: FF hold of -150.8 ps at ``sb_delay[7]`` against -45.4 ps with FF alone), so hold between ck_f and the divided clocks and at the forwarded clocks' ports is repaired in a session with FF alone.

Signals use M1 to M7.
Flops are LVT and clock buffers SLVT, repair uses RVT and SLVT, and SLVT stays under 35% of cells. SLVT buffers took the latest ck_f register from 400 ps to 357 ps at SS on the same placement (runs ctsx and ctsy).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - clock
     - source
     - period (ps)
     - drives
   * - ck_f
     - port ``ck_f``
     - 941
     - everything not listed below
   * - ck_h
     - ck_f divided by 2, generated clock on the divider's output gate
     - 1,882
     - command registers
   * - ck_q
     - ck_f divided by 4, generated clock on the divider's output gate
     - 3,764
     - sideband registers
   * - pclk
     - port ``pclk``, asynchronous
     - 10,000
     - APB and registers
   * - ``cmd_clk``
     - ck_h forwarded, generated clock on the port
     - 1,882
     - the scheduler
   * - ``sb_clk``
     - ck_q forwarded, generated clock on the port
     - 3,764
     - the PHY sideband

Both dividers are clocked by ck_f, so every ck_q rising edge falls on a ck_h rising edge and on a ck_f rising edge.
The generated clocks are defined on the output gates, after the divider registers, so that their latency includes the divider.

Crossings
~~~~~~~~~

- ck_f to ck_h and ck_q, and back. These are synchronous and timed over one ck_f period, as derived above. We plan no multicycle path. One is allowed only where an enable guarantees it, scoped to the named registers, with a reason that names the enable and an assertion on its spacing that holds through the workload run.
- pclk and ck_f. Control crosses through two-flop synchronizers and data through handshake-qualified buses. Each bus is bounded by ``set_max_delay -ignore_clock_latency`` of one ck_f period, with ``set_false_path -hold``.
- Command settings. A command copies every setting it uses at its start. The copy is made while the ``CMD`` write still holds ``apb_pready`` low, and APB serves one access at a time, so the settings cannot change during the copy.

Forwarded clocks
~~~~~~~~~~~~~~~~

``cmd_clk`` and ``sb_clk`` are defined as generated clocks on their ports.
The ``cmd_*`` and ``sb_*`` outputs are checked against the mean internal arrival of their clock and against the forwarded clock at the port, with the same output delays, in every corner.
The receiver then sees data and clock within the stated budget of each other.

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` resets the ck_f, ck_h and ck_q domains and ``apb_presetn`` resets the pclk domain.
Datapath registers have no reset, and control registers reset synchronously, so that every register can become a scan flop.
The STATUS snapshot request (``snapshot_request_f``) is an exception: it has no reset and follows the inverted acknowledge, because a reset in mid-round would withdraw a snapshot that pclk may be taking. The acknowledge keeps its ``apb_presetn`` reset, which starts the handshake.

Each reset reaches each domain that it resets through a synchronizer of that domain's clock.
Where the asynchronous assertion could meet a running clock, one more flop of that clock follows the synchronizer, so the logic sees assertion and release on its own edges.
That holds in every domain, since ck_f and pclk can run when their reset falls and ck_h and ck_q run on for 16 ck_f cycles after the fall of ``rst_n``.
The ck_f flop (``rst_f``) drives the synchronous reset of every ck_f unit, and the SRAM and clock-gate enables that it gates, so all of them take the assertion on the same edge.
The clock and reset control (``wte_clock_reset``) holds the dividers, the test clock muxes, the synchronizers and the port gates.

On the fall of ``rst_n``:

#. Within 3 ck_f cycles the ck_f logic is in reset, all of it on the same edge. ``phy_wvalid`` falls, a running command stops without a restore, ``phy_edc`` is ignored and the locks are cleared.
#. The dividers keep running. The ck_h and ck_q synchronizers, each followed by a flop of its own clock, clear ``cmd_valid`` and ``sb_valid`` on an edge of their own clock, within 3 of its cycles.
#. A plain two-flop copy of ``rst_n`` on ck_f feeds a 14-stage shift register. 16 ck_f cycles after the fall the dividers stop with both outputs low, on a ck_f edge, and the port gates on ``cmd_valid`` and ``sb_valid`` close at the same edge. Both valids have long been low by then.
#. The pclk refusal flag, set asynchronously by ``rst_n``, passes two pclk flops before the APB ready and error logic uses it. From then on every core access, and a waiting one, completes with ``apb_pslverr``. The pclk registers keep their values.

On the release of ``rst_n``:

#. Within 4 ck_f cycles the ck_f logic leaves reset, and only requests raised after that are acted on.
#. The dividers restart on a ck_f edge, and the first rising edges of ck_h and ck_q come on the same ck_f edge.
#. The port gates open 9 ck_f cycles after the restart, when the ck_h and ck_q registers have seen at least two edges in reset, so both valids are low when the gates change. A closed gate also holds its domain in reset.
#. The pclk refusal ends 3 pclk edges after the release. An accepted command can reach the sideband no earlier than about 35 ck_f cycles after the release, well after the gates have opened at about 13.

At power-up, with ``rst_n`` low from the start, the shift register has no reset of its own and becomes known once the synchronized reset has filled it.
The dividers are then stopped and the gates closed within about 17 ck_f cycles, inside the 24 that the interface specification allows, and the forwarded clocks and both valids are low from then on.
The registers behind the gates become known on the clock edges after the release.

``apb_presetn`` alone returns the pclk registers to their defaults, drops ``irq`` and abandons a waiting access.
A running command continues with the settings that it copied at its start.
An access that begins while the pclk logic is still leaving reset is held with ``apb_pready`` low and then served.

The interface specification, section Clocks and resets, gives the resulting behaviour at the ports and the minimum reset widths.

Test mode and scan
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - clocks
     - held by case analysis
   * - func
     - ck_f, ck_h, ck_q, pclk as above
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ck_f at 5 ns only, every register on it through the test clock muxes
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1, ``apb_presetn`` 1

There are 16 chains of 596 or 597 flops each (9,537 scan flops on route3), balanced by length and stitched by placement, so a shift load takes about 3.0 us at 200 MHz.
ASAP7 has no scan flop with an asynchronous reset, so the reset synchronizer stages and the refusal flag stay off the chains, and so do the divider registers, whose outputs are clocks. The plain flops that follow the synchronizers are on the chains.
The stitch keeps the stages of each synchronizer adjacent and in order, and no chain ends on a stage other than the last.
Within its region each chain takes the registers of one shift clock tree in one run, and it starts and ends on ck_f's own tree: its first ck_f register, then the runs of the other trees (the APB registers behind ``u_mux_p``, the ck_h and ck_q registers), then the rest of the ck_f run.
On route3 six chains started or ended on APB registers; the shift hold repair then padded ``scan_in`` into their SI pins, and the func session after it removed the padding again to meet the 376 ps func budget of ``scan_in`` (trial next, see the CTS attempts record).

In shift the APB registers hang behind ``u_mux_p`` and the whole pclk tree, so they are clocked about 480 ps after the ck_f registers that feed them across the functional crossing.
No D pin is sampled in shift, because ``scan_en`` reaches every SE pin through buffers alone (``scripts/check_chains.py`` checks this) and the scan flop's next state is then its SI input alone.
The shift constraints therefore make the paths into the D pins of the APB scan flops false.
Chain hops and scan inputs into those registers are real shift paths, and the flow repairs their hold with the shift constraints after the tree (``flow/repair_corner.tcl``).

Every SRAM wrapper gates its chip and write enables with ``scan_en``, so in shift the macros neither read nor write and the paths into their inputs are false.
route2, built before this gating, missed shift hold at FF by 107.7 ps on 928 pattern SRAM write-data pins, which the chains drove from the APB staging registers.
``scripts/sram_shift_proof.sh`` proves on the RTL that ``scan_en`` at 1 holds all 26 enables at 0. Memory contents are undefined after a scan test.

Timing exceptions
-----------------

The design has no multicycle path in either mode.
Every other exception of the two sign-off modes is listed below with what it covers and what shows that it is true.
Case analysis that selects a mode is listed too, because the false paths of shift rest on it.

.. list-table::
   :header-rows: 1
   :widths: 24 7 19 25 25

   * - constraint
     - mode
     - scope
     - reason
     - evidence
   * - ``set_case_analysis 0`` on ``test_mode`` and on ``scan_en``
     - func
     - the two ports
     - Functional mode. The test clock muxes pass ck_h, ck_q and pclk, the clock gates follow their enables and every scan flop takes D.
     - Both ports are static outside test.
   * - ``set_false_path -from [get_cells {u_clock_reset.port_enable_*}] -to [get_ports {cmd_valid[*] sb_valid[*]}]``
     - func
     - ``port_enable_h`` to ``cmd_valid[3:0]``, ``port_enable_q`` to ``sb_valid[3:0]``
     - A gate changes only while every valid register behind it holds 0, so no edge of the gate reaches a port.
     - Assertions in ``wte_cmd_port`` and ``wte_sideband`` on every ck_f edge. ``tests/cases/port_gate_fault.sh`` (sideband gate) and ``tests/cases/cmd_gate_fault.sh`` (command gate) build copies whose gate closes under a held transfer, and the restore run stops on the assertion.
   * - ``set_max_delay 941 -ignore_clock_latency`` from pclk to ck_f, ck_h and ck_q, and back
     - func
     - every path between pclk and the ck_f family
     - pclk is asynchronous. Control crosses through two-flop synchronizers and data through buses held by a handshake, so only a bound is needed. One ck_f period lets a synchronizer settle in its first cycle.
     - Sign-off's crossing check (signoff2: pass) classifies every crossing, and the sign-off configuration names each one with its scheme (synchronizer or qualified) and reason.
   * - ``set_false_path -hold`` from pclk to ck_f, ck_h and ck_q, and back
     - func
     - as above
     - Asynchronous clocks have no hold relation.
     - As above.
   * - ``set_max_delay 941 -ignore_clock_latency -from`` ``rst_n`` and ``apb_presetn``
     - func
     - the two reset ports
     - Both resets are asynchronous and are released through a synchronizer in every domain that they reset.
     - Sign-off's crossing check with the reset scheme (signoff2: pass). The testbench runs ``reset_core`` and ``reset_apb`` and the four-state reset run.
   * - ``set_false_path -hold -from`` ``rst_n`` and ``apb_presetn``
     - func
     - the two reset ports
     - Asynchronous resets have no hold relation to any clock.
     - As above.
   * - ``set_case_analysis 1`` on ``test_mode``, ``scan_en``, ``rst_n`` and ``apb_presetn``
     - shift
     - the four ports
     - Shift. Every register runs on ck_f through the test clock muxes, every scan flop takes SI, and both resets are held inactive.
     - The tester holds the four ports while the chains shift.
   * - ``set_false_path -to`` the D pins of the ``SDFH*`` flops in the fanout of ``u_mux_h``, ``u_mux_q`` and ``u_mux_p``
     - shift
     - D pins of the command, sideband and APB registers. Their SI pins stay timed.
     - With SE at 1 the flop's next state is SI alone, so no D pin is sampled.
     - Case analysis puts ``scan_en`` = 1 on every SE pin. ``scripts/check_chains.py`` checks that every SE pin is reached from ``scan_en`` through buffers alone, and fails on ``tests/cases/chain_faults.py``.
   * - ``set_false_path -to`` the ``*_in*`` pins of every ``fake*`` macro
     - shift
     - address, data, mask and enable pins of the 13 macros. Their clock pins stay timed.
     - Each SRAM and register-file wrapper gates its chip and write enables (both enables of the register file) with ``scan_en``, so in shift the enables are constant 0 and the macros ignore every other input.
     - ``scripts/sram_shift_proof.sh`` proves on the RTL that ``scan_en`` high holds every macro enable low whatever the registers hold, and ``tests/cases/sram_shift_fault.sh`` gives it copies with one enable left ungated, on which it must fail. On a layout, case analysis must leave no timed path to ``ce_in``, ``we_in``, ``ren_in`` and ``wen_in``. See the note below.

Note on the last row.
The case-analysis proof holds for a database built from the gated wrappers, and ``make sram-shift-timing`` repeats it there with the shift constraints less this false path: no path may reach a macro enable, while data pins of every SRAM stay timed.
On release1's routed database none of the 26 enable pins is timed and 1,536 of the 2,048 ``wd_in`` pins are, on all 12 SRAMs (the 512 others belong to the upper halves of the pattern SRAMs and were not traced).
With ``scan_en`` left free the same check fails, with 24 of the 26 enables timed (``tests/cases/sram_shift_timing_fault.sh``).
The register file's two enables stay untimed then too; why was not looked into.
On route2, built before the gates, the shift constraints still timed ``ce_in`` of an eye-map SRAM from 9 registers and its ``we_in`` from 6.
Independently of the gates, the macros' outputs reach only D pins of scan flops (1,504) and the ``wd_in`` pins of the eye-map SRAMs in shift, so whatever the macros store during a shift is never observed.

The flow SDC is not a sign-off mode.
It leaves ``test_mode`` and ``scan_en`` free so that the scan enable tree gets hold repair with the functional paths, holds the functional selects of the test clock muxes by case analysis so that the APB ports stay on pclk, and does not check setup from those two pins into pclk, since both are static in every mode.

Known risks
-----------

- W fans out 1,024 bits wide to the port registers and the CRC trees at once. Each channel's W, CRC and port registers stay inside its slice.
- The eye rows are far from the compare. The traffic between them is narrow and pipelined, and the six-cycle limit ends at the compare.
- The 1,092 port registers need 47 ps of balance over 256 um of edge.
- Each SRAM has a wall of up to 520 pins on one edge, and hold repair puts buffers there.
- ASAP7 counts more cells per function than other kits, and the CRC estimate depends on term sharing, so the 50,000 estimate is checked at the first synthesis.
