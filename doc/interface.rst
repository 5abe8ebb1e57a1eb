Warmouth-WTE interface
======================

This note specifies what is seen at the ports and in the registers of ``wte``.
It is written so that the block can be verified from it alone.
Sizes and budgets are derived in the plan (section Timing budgets and section Floorplan).

Data on the PHY port
--------------------

Every ck_f cycle carries 32 UI on each of the 32 DQ.
``phy_wdata[32*d + u]`` is DQ ``d`` at UI ``u``, and UI 0 goes first on the wire.
Channel ``c`` is DQ ``8c`` to ``8c+7``.
Burst 0 of a channel is UI 0 to 15 and burst 1 is UI 16 to 31.

``phy_wvalid[c]`` is high in every cycle in which channel ``c`` carries training data.
All four bits rise and fall together.
From the first cycle of a stream to its last, ``phy_wvalid`` stays high with no gap, so the PHY receives eight bursts in every cycle.
While ``phy_wvalid[c]`` is low, ``phy_wdata`` of that channel carries no meaning. It holds its last value, and it is unknown before the first stream.

Data sources
~~~~~~~~~~~~

Each DQ takes its 32 bits either from its own PRBS generator or from the pattern buffer, as bit ``d`` of ``SOURCE`` selects (0 PRBS, 1 pattern).

PRBS. Each DQ runs PRBS-15 with the recurrence ``b[n] = b[n-14] xor b[n-15]``.
At stream start the first 15 bits of DQ ``d`` are its seed, most significant bit first, and the seed is ``{PRBS_SEED[8:0], d[4:0], 1'b1}``.
Cycle ``k`` of the stream (``k = 0`` is the first cycle with ``phy_wvalid`` high) sends ``b[32k + u]`` at UI ``u``.

Pattern. The buffer holds 64 patterns of 1,024 bits, in the ``phy_wdata`` bit order.
Cycle ``k`` of the stream sends pattern ``PAT_FIRST + (k mod (PAT_LAST - PAT_FIRST + 1))``.
When ``PAT_LAST`` is below ``PAT_FIRST`` the range is ``PAT_FIRST`` alone.
A DQ that selects the pattern sends the pattern's bits ``32d`` to ``32d+31``.

CRC and EDC
~~~~~~~~~~~

Each burst has one CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0, no reflection and no final inversion.
The 128 message bits are taken in the order UI 0 to 15 and, within each UI, DQ 0 to 7 of the channel.
Message bit ``m[8u + j]`` is channel DQ ``j`` at burst UI ``u``, and ``m[0]`` enters the shift register first.
The CRC of the all-zero burst is 0x00, and the CRC of a burst with only ``m[127]`` set is 0x07.

``phy_edc[16c + 8b + k]`` is bit ``k`` of the CRC of burst ``b`` of channel ``c``, as the device returns it.
Bit 0 of ``phy_edc`` for a channel arrives first, so the EDC stream of channel ``c`` is the sequence of 16-bit words read bit 0 first.

Return latency
~~~~~~~~~~~~~~

Let ``e[n]`` be the expected EDC bit stream of a channel, where ``e[16t + i]`` is EDC bit ``i`` of the data driven on ``phy_wdata`` in stream cycle ``t``.
Let ``r[n]`` be the received stream, where ``r[16s + i]`` is ``phy_edc[16c + i]`` in cycle ``s`` of the same count.
The device returns ``r[n] = e[n - D]``, and ``D`` is the channel's return latency in EDC bit times.

With latency setting ``L`` (register ``LATENCY``) a channel can lock at offset ``o`` from 0 to 31, which means ``D = 16 (L + 3) + o``.
``L`` runs from 1 to 63, so the engine covers ``D`` from 64 to 1,087 bit times, which is return latencies from 4 to 66 cycles plus up to 31 bit times.
A whole-cycle latency of ``R`` cycles is found at ``L = R - 3`` with offset 0 and at ``L = R - 4`` with offset 16.

Latency search
~~~~~~~~~~~~~~

A search streams writes from the selected sources and counts ``SEARCH_CYCLES`` cycles of the returned EDC, starting with EDC cycle ``s = k0 + L + 8``. Here cycles are counted like ``k`` above, and ``k0`` is the stream cycle that leaves on ``phy_wdata`` ``SETTLE`` ck_f cycles after the ``sb_clk`` edge that takes the last transfer of the nominal load.
In each of them it compares the received 16 bits of each channel with the expected bits at every offset built, and counts a match for an offset when all 16 bits agree.
At the end, a channel whose counts have exactly one offset at or above ``SEARCH_THRESHOLD`` is locked at that offset.
With no such offset the channel reports no lock, and with two or more it reports an ambiguous lock.
The search runs on PRBS data in normal use; a pattern that repeats within 64 cycles makes several offsets match and gives an ambiguous lock.

``COMPARE_OFFSETS`` (read in ``ID``) is the number of offsets compared at once.
At 32 a search takes one pass.
Below 32 it takes two passes of ``SEARCH_CYCLES`` each, offsets 0 to ``COMPARE_OFFSETS - 1`` and then ``COMPARE_OFFSETS`` to 31, and the lock rule is applied to all 32 counts. The second pass starts in the cycle after the first ends.

Each search records the ``L`` that it ran with beside the locks.
A new search clears the locks and their ``L`` by the end of its settle time, and ``rst_n`` clears them.

Sweep
~~~~~

A sweep measures the fail count of every point of the programmed range on all four channels at once.
Channel ``c`` sweeps channel DQ ``dq`` (device DQ ``8c + dq``) in this order, outermost first: DQ, eye, Vref, delay.
The ranges come from ``SWEEP_RANGE``. A range whose last value is below its first holds the first value alone.

For each point the engine sends sideband transfers, waits ``SETTLE`` cycles after the last of them, and then marks ``DWELL`` consecutive stream cycles as the point's count window.
The first cycle of the count window leaves on ``phy_wdata`` ``SETTLE`` ck_f cycles after the ``sb_clk`` edge that takes the last transfer.
The bursts written in the count window are judged when their CRCs return, at the channel's locked offset.
A burst fails when any of its 8 EDC bits differs from its expected CRC.
When the last of them has been judged, the channel's fail count (0 to ``2 x DWELL``) is added to the point's byte in the eye map, saturating at 255.
The next point's transfers start only after that.

Delay codes are per DQ and Vref codes are per DQ and eye.
When the sweep leaves a DQ and eye pair for another, it first sends a restore transfer for the pair that it leaves (its nominal delay and its nominal Vref for that eye), then the new point's transfer.
At sweep end, and when a sweep is stopped, it sends the restore transfer for the last pair.
Every DQ and eye that is not being swept therefore stays on its nominal codes throughout.

Before every search and every sweep, the engine first loads the nominal codes of all 8 DQ and both eyes of each channel (16 transfers a channel) and waits ``SETTLE`` cycles. The transfers go in the order DQ 0 eye 0, DQ 0 eye 1, DQ 1 eye 0 and so on to DQ 7 eye 1.
The command ``LOAD_NOMINAL`` performs that load and its settle time alone, with no stream.

Writes continue in every cycle from the start of the stream to its end, through settle times, transfers and count windows alike.
The stream of a search or a sweep starts when its nominal load starts and ends after its last count window has closed.
``phy_wvalid`` rises within 2 ck_f cycles of the rise of ``sb_valid`` for the first load transfer.

Eye map
~~~~~~~

The eye map has 32 DQ, two eyes, 32 delay codes and 16 Vref codes, one byte each.
SRAM ``2c + e`` holds channel ``c``, eye ``e``.
Its word address is ``{dq[2:0], delay[4:0]}``, and Vref ``v`` is byte ``v`` of the 128-bit word (bits ``8v`` to ``8v+7``).
A point's byte counts every failing burst, including failures of the DQ's other eye at that delay code and its nominal Vref.
Sweeps add to the stored bytes, so the map is cleared with ``CLEAR_MAP`` before a new measurement.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - clock
     - function
   * - ``ck_f``
     - in
     -
     - 1.0625 GHz clock from the memory PLL through the PHY
   * - ``rst_n``
     - in
     - async
     - reset of the ck_f, ck_h and ck_q domains, active low
   * - ``phy_wdata[1023:0]``
     - out
     - ck_f
     - write data, bit order as above
   * - ``phy_wvalid[3:0]``
     - out
     - ck_f
     - channel carries training data this cycle
   * - ``phy_edc[63:0]``
     - in
     - ck_f
     - EDC returned by the device, bit order as above
   * - ``sb_clk``
     - out
     -
     - forwarded ck_q
   * - ``sb_valid[3:0]``
     - out
     - ck_q
     - sideband transfer on channel ``c`` this ck_q cycle
   * - ``sb_dq[11:0]``
     - out
     - ck_q
     - ``sb_dq[3c+2:3c]``: channel DQ of the transfer
   * - ``sb_eye[3:0]``
     - out
     - ck_q
     - ``sb_eye[c]``: eye whose Vref is set
   * - ``sb_delay[19:0]``
     - out
     - ck_q
     - ``sb_delay[5c+4:5c]``: delay code for the DQ
   * - ``sb_vref[15:0]``
     - out
     - ck_q
     - ``sb_vref[4c+3:4c]``: Vref code for the DQ and eye
   * - ``cmd_clk``
     - out
     -
     - forwarded ck_h
   * - ``cmd_valid[3:0]``
     - out
     - ck_h
     - command transfer on channel ``c`` this ck_h cycle
   * - ``cmd_op[7:0]``
     - out
     - ck_h
     - ``cmd_op[2c+1:2c]``: 1 start, 2 stop
   * - ``pclk``
     - in
     -
     - APB clock, asynchronous to ck_f
   * - ``apb_presetn``
     - in
     - async
     - reset of the pclk domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB response
   * - ``irq``
     - out
     - pclk
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` have a common bit set
   * - ``test_mode``, ``scan_en``
     - in
     -
     - 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ck_f in shift
     - scan chains

Sideband port
~~~~~~~~~~~~~

A transfer on channel ``c`` sets the delay of channel DQ ``sb_dq`` to ``sb_delay`` and the Vref of that DQ's eye ``sb_eye`` to ``sb_vref``.
``sb_valid[c]`` is high for exactly one ck_q cycle per transfer, and the PHY takes it on the rising edge of ``sb_clk``.
There is no flow control.
The four channels transfer in the same ck_q cycles.

Command port
~~~~~~~~~~~~

The command port tells the scheduler when the training stream runs, so that it can issue the matching write-training commands.
``cmd_valid[c]`` is high for exactly one ck_h cycle per transfer, and the scheduler takes it on the rising edge of ``cmd_clk``.
A start transfer (``cmd_op`` field 1) is made in the ck_h cycle in which ``phy_wvalid[c]`` rises or in the one before, and a stop transfer (field 2) in the ck_h cycle after the one in which ``phy_wvalid[c]`` falls, or the one after that.
Every stream has exactly one start and one stop transfer on each channel, except a stream that ``rst_n`` cuts, which can end without its stop transfer.

APB port
~~~~~~~~

APB3 with wait states.
Every access takes at least two pclk cycles.
An access to a core register (``CMD``, ``PAT_DATA`` and ``MAP_DATA``) holds ``apb_pready`` low while the request crosses to ck_f and its answer returns.
Writes to read-only registers and accesses to unmapped addresses are refused.
An access that is refused completes with ``apb_pslverr`` high and has no effect, and a refused read returns 0.

Registers
---------

Byte addresses.
Fields not listed read 0 and ignore writes.
``STATUS`` and ``LOCK_OFFSET`` show the state of the ck_f side up to 9 pclk edges late, so they follow ``rst_n`` and not ``apb_presetn``. The other registers apart from ``CMD``, ``PAT_DATA`` and ``MAP_DATA`` are in the pclk domain, return to their reset values on ``apb_presetn``, and are unaffected by ``rst_n``. A read of ``CMD`` returns 0 without ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5754_xx01
     - [7:0] version 1, [15:8] ``COMPARE_OFFSETS``, [31:16] 0x5754
   * - 0x004
     - ``CMD``
     - WO
     -
     - [2:0] command: 1 ``LOAD_NOMINAL``, 2 ``SEARCH``, 3 ``SWEEP``, 4 ``STOP``, 5 ``CLEAR_MAP``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] busy, [3:1] running command, [4] last sweep completed, [5] last sweep stopped, [15:8] lock state of channel ``c`` in [9+2c:8+2c] (0 none, 1 locked, 2 ambiguous), [21:16] ``L`` of the search that made the locks; [3:1] is 0 while idle, [4] and [5] are both cleared when a sweep starts, and [15:8] and [21:16] read 0 after a stopped search
   * - 0x00C
     - ``LOCK_OFFSET``
     - RO
     - 0
     - [5c+4:5c] locked offset of channel ``c``, free while ``c`` is not locked; 0 after a stopped search
   * - 0x010
     - ``LATENCY``
     - RW
     - 1
     - [5:0] ``L``; a write of 0 is refused
   * - 0x014
     - ``SEARCH_CYCLES``
     - RW
     - 256
     - [15:0] cycles counted per pass; a write of 0 is refused
   * - 0x018
     - ``SEARCH_THRESHOLD``
     - RW
     - 240
     - [15:0] match count for lock
   * - 0x01C
     - ``SETTLE``
     - RW
     - 16
     - [7:0] ck_f cycles after the last transfer of a point
   * - 0x020
     - ``DWELL``
     - RW
     - 64
     - [15:0] count window in ck_f cycles; a write of 0 is refused
   * - 0x024
     - ``SWEEP_RANGE``
     - RW
     - 0x03C3_E0B8
     - [2:0] first DQ, [5:3] last DQ, [6] first eye, [7] last eye, [12:8] first delay, [17:13] last delay, [21:18] first Vref, [25:22] last Vref
   * - 0x028
     - ``SOURCE``
     - RW
     - 0
     - [d] source of DQ ``d``: 0 PRBS, 1 pattern
   * - 0x02C
     - ``PRBS_SEED``
     - RW
     - 0x1A5
     - [8:0] seed field
   * - 0x030
     - ``PAT_RANGE``
     - RW
     - 0
     - [5:0] ``PAT_FIRST``, [13:8] ``PAT_LAST``
   * - 0x034
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] command done
   * - 0x038
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] enable of command done
   * - 0x040
     - ``PAT_INDEX``
     - RW
     - 0
     - [10:5] pattern, [4:0] 32-bit word of the pattern; word ``w`` is ``phy_wdata`` bits ``32w`` to ``32w+31``
   * - 0x044
     - ``PAT_DATA``
     - RW
     -
     - pattern buffer window; every access advances ``PAT_INDEX`` by one, wrapping at 2,047
   * - 0x048
     - ``MAP_INDEX``
     - RW
     - 0
     - [12:10] SRAM ``2c + e``, [9:2] word address ``{dq, delay}``, [1:0] 32-bit slice (Vref ``4s`` to ``4s+3``)
   * - 0x04C
     - ``MAP_DATA``
     - RW
     -
     - eye-map window; every access advances ``MAP_INDEX`` by one, wrapping at 8,191
   * - 0x080 + 4d
     - ``NOMINAL[d]``
     - RW
     - 0x0088_0010
     - DQ ``d`` = 0 to 31: [4:0] nominal delay, [19:16] nominal Vref of eye 0, [23:20] nominal Vref of eye 1

The default ``SWEEP_RANGE`` is the full map: DQ 0 to 7, eyes 0 to 1, delay 0 to 31, Vref 0 to 15.

Commands
~~~~~~~~

A write to ``CMD`` crosses to ck_f, which accepts or refuses it, and the write completes when the answer is back.
A command is refused (``apb_pslverr``) in these cases:

- a command other than ``STOP`` while the engine is busy;
- ``STOP`` while the engine is idle;
- ``SWEEP`` unless every channel is locked, and the ``L`` of that search equals ``LATENCY`` at the time of the command;
- ``SWEEP`` when ``SETTLE + DWELL`` is under 16;
- an unknown command code;
- any command in the reset refusal window below.

An accepted command takes a copy of every setting that it uses (``LATENCY`` to ``PAT_RANGE`` and all ``NOMINAL`` registers) at its start and runs on that copy, so later writes and an ``apb_presetn`` do not change a command in progress.
``STOP`` ends a search with every channel reporting no lock, or ends a sweep after the current point's update and the final restore transfer (``STATUS`` bit 5).
A ``STOP`` accepted during the nominal load takes effect when the load and its settle time are over.
``LOAD_NOMINAL`` and ``CLEAR_MAP`` always run to their end.
A sweep whose every point was measured reports ``STATUS`` bit 4, even when a ``STOP`` was accepted during its last point.
``CLEAR_MAP`` writes zero to every byte of the eye map and takes 256 cycles, with no stream.
When a command ends, ``IRQ_STATUS`` bit 0 is set on the same pclk edge that loads the first ``STATUS`` value taken after the end, 3 to 6 pclk edges after it. A read of either register set up on the next edge or later shows the command ended (or a command accepted after it), and ``PAT_DATA`` and ``MAP_DATA`` accesses are no longer refused for it. Near the fall of ``rst_n`` the refusal window of that reset can still apply.
Once a ``CMD`` write has completed, every later ``STATUS`` read shows that command as running or finished, never the state from before it.

Pattern buffer access
~~~~~~~~~~~~~~~~~~~~~

A pattern is written as 32 words.
Writes to ``PAT_DATA`` collect the eight words of one SRAM word (``PAT_INDEX[4:3]`` selects the SRAM, ``PAT_INDEX[2:0]`` the slice) in a staging register, and the SRAM word is written when slice 7 is written.
A read returns the stored slice; the eight slices of one SRAM word are fetched together.
While a stream runs, the buffer is read every cycle, and every access to ``PAT_DATA`` is refused from the completion of the ``CMD`` write until the command has ended, as ``STATUS`` or ``IRQ_STATUS`` shows it.

Eye-map access
~~~~~~~~~~~~~~

Reads of ``MAP_DATA`` return four bytes of the stored word (Vref ``4s`` in bits 7:0).
Writes collect the four slices of one word and write the word when slice 3 is written.
A read during a sweep waits (``apb_pready`` low) while the accumulator uses the SRAM, and always returns the bytes as they are after every update that has finished.
Writes to ``MAP_DATA`` are refused while a sweep or ``CLEAR_MAP`` runs, from the completion of the ``CMD`` write until the command has ended, as ``STATUS`` or ``IRQ_STATUS`` shows it.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - resource
     - requests that can meet
     - outcome
   * - pattern SRAMs
     - stream reads against APB reads and writes
     - the stream wins; APB access refused for the whole stream
   * - eye-map SRAMs
     - accumulator update against APB read
     - the update wins; the read waits and returns the updated byte
   * - eye-map SRAMs
     - clear against APB read
     - the read waits for the end of the clear and returns 0
   * - eye-map SRAMs
     - accumulator update or clear against APB write
     - APB write refused while a sweep or clear runs
   * - latency register file
     - write and read of one address
     - cannot happen, because ``L = 0`` is refused
   * - command engine
     - two commands
     - the second is refused while the first runs, except ``STOP``
   * - sideband and command ports
     - transfers of one channel
     - one transfer per port clock cycle, in the order given above

Clocks and resets
-----------------

ck_h is ck_f divided by 2 and ck_q is ck_f divided by 4, both made on the block and forwarded as ``cmd_clk`` and ``sb_clk``.
Every rising edge of ck_q falls on a rising edge of ck_h and of ck_f.
pclk is asynchronous to them and runs at 100 MHz or slower.

``rst_n`` resets the ck_f, ck_h and ck_q domains and must be held low for at least 32 ck_f cycles and three rising pclk edges, whichever is longer.
``apb_presetn`` resets the pclk domain and must be held low for at least 4 pclk cycles.

Reset of ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~

- A running command stops at once, with no restore transfer and no eye-map update. The PHY keeps the codes that it last received, which is why every search and sweep begins with a nominal load.
- ``phy_wvalid`` falls within 3 ck_f cycles of the fall of ``rst_n``. ``cmd_valid`` and ``sb_valid`` fall on an edge of their own clock, within 3 cycles of that clock. Neither changes at any other time than their own clock edge. A transfer can still start on the first edge of its own clock after the fall of ``rst_n``, and none starts later.
- ``cmd_clk`` and ``sb_clk`` keep running for 16 to 20 ck_f cycles after the fall of ``rst_n``, so that their registers are cleared on their own clock, and then stop low. At power-up, with ``rst_n`` low from the start, they are unknown for at most 24 ck_f cycles and then low. They stop and restart on ck_f edges and never give a pulse shorter than one ck_f period. After the release of ``rst_n``, the first rising edge of both comes on the same ck_f edge.
- At power-up, with ``rst_n`` low from the start, ``phy_wvalid``, ``cmd_valid`` and ``sb_valid`` are low from no later than 24 ck_f cycles on.
- ``phy_edc`` is ignored. Both SRAM contents are kept. Locks are cleared.
- ``STATUS`` and ``LOCK_OFFSET`` follow the reset. A read whose setup phase comes 9 or more pclk edges after the fall of ``rst_n`` returns 0 in both, and so does every read after the release until a command is accepted. An earlier read returns either the value from before the fall or 0, whole in every bit, and after a read of 0 the old value never returns.
- The pclk side refuses every core register access (``apb_pslverr``, no effect) set up on the 3rd pclk edge after the fall of ``rst_n`` or later, or from the 4th edge when the fall comes within the setup time of the first, until 3 or 4 pclk edges after the release. It also completes an access that was waiting on the core in that window with ``apb_pslverr``. After the window, core accesses work from the first pclk cycle. A request raised before or during the reset never takes effect after it. An access whose request reached ck_f no later than the first ck_f edge after the fall of ``rst_n`` may have taken effect there, whole, and it still completes with ``apb_pslverr`` because its answer is lost in the reset.
- A command that ``rst_n`` cuts sets no interrupt. With ``apb_presetn`` high, a command that ends 3 pclk cycles or more before the fall of ``rst_n`` sets ``IRQ_STATUS``, and one that ends later can leave it clear, because status snapshots are taken less than 3 pclk cycles and 2 ck_f cycles apart and ``rst_f`` clears an end not yet taken. The interrupt can then come inside the refusal window.
- The pclk registers keep their values.

Reset of ``apb_presetn`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The pclk registers return to their reset values, ``irq`` falls on the 2nd pclk edge after the fall (the 3rd if the synchronizer resolves late), and a waiting APB access is abandoned. A status round loaded on the 1st edge can still set ``IRQ_STATUS`` there, so ``irq`` can be high for that one cycle. Whether an abandoned ``CMD`` write takes effect is not defined, so software reads ``STATUS`` after such a reset. An abandoned ``PAT_DATA`` or ``MAP_DATA`` write writes its whole SRAM word or nothing.
- A running command continues with the settings that it took at its start.
- An access in the first cycle after release is served normally.
- The status rounds stop until the release. A ``STATUS`` or ``LOCK_OFFSET`` read set up on one of the first 8 pclk edges after it can return the state from the fall of ``apb_presetn``, whole in every bit, and from the 9th edge on both show the current state.
- ``IRQ_STATUS`` is cleared. A command that ends 5 pclk cycles or more before the fall sets ``IRQ_STATUS`` before the reset clears it, and nothing after the release. A command that ends from the 3rd pclk edge after the fall (the 4th if the synchronizer resolves late) until the release sets ``IRQ_STATUS`` on the 7th pclk edge after the release (the 8th if late), unless ``rst_n`` falls before the 4th edge after the release (the 5th if late). An end between those times can set it before the reset, after the release, or not at all. The first status round after the release only reloads the snapshot taken before the reset, so it sets no interrupt.

Both resets
~~~~~~~~~~~

While ``apb_presetn`` is low, the pclk side holds the snapshot acknowledge low. The ck_f side then takes no new snapshot, and the pclk side keeps reloading the last one, so a change that ``rst_n`` makes in that time reaches ``STATUS`` and ``LOCK_OFFSET`` only with the first status round after the release of ``apb_presetn``.
That round is raised on the fourth pclk edge after the release and reaches the registers on the seventh, whichever reset is released first.
The order of release is free, and no order avoids stale reads.

After both resets, in either order and at power-up, the ports show the following, with pclk edges counted from the release of ``apb_presetn``:

- A ``STATUS`` or ``LOCK_OFFSET`` read whose setup phase comes on one of the first 8 edges can return the state from before the reset (at power-up, any value), also when it comes after the release of ``rst_n``. Each read returns either that state or the current one, whole in every bit, and after a read of the current state the old one never returns.
- A ``PAT_DATA`` access or a ``MAP_DATA`` write set up on those edges can be refused, as if the command from before the reset were still running. A refused access has no effect. The refusal window of ``rst_n`` alone also applies, up to 4 pclk edges after the release of ``rst_n``. An access set up on one of the first 3 edges after the release of ``apb_presetn`` waits until the 4th (the 5th if the synchronizer resolves late) and is refused or served as the refusal window of ``rst_n`` stands on that edge.
- From the 9th edge on, both registers show the current state, which is 0 until a command is accepted, and core accesses outside the refusal window of ``rst_n`` are served normally.

Software that needs the state after the reset reads ``STATUS`` from the 9th pclk edge after the release of ``apb_presetn`` on.
The 8 edges are the 3 edges of the ``apb_presetn`` synchronizer and the flop after it, 4 edges for the first status round after it to reach the pclk side, and one edge for a synchronizer that resolves late.

Test mode
~~~~~~~~~

With ``test_mode`` high, every register is clocked by ck_f and every clock gate is open.
With ``scan_en`` high as well, the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]`` at up to 200 MHz.
While ``scan_en`` is high no SRAM or register file is enabled, so a shift neither reads nor writes the pattern buffer or the eye map, whatever the chains carry.
A capture cycle (``test_mode`` high, ``scan_en`` low) can write them, so their contents are undefined after a scan test.
Chains are built in layout, so their order is given in the layout's scan report, not here.
