Sogamoso-DFE interface
======================

This note gives everything that can be seen at the ports and registers of ``sogamoso_dfe``, to the
detail needed to verify the block from outside. Behaviour inside the datapath is in the
Sogamoso-DFE specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_a_clk``, ``adc_b_clk``
     - in
     - 1
     -
     - forwarded converter clocks, 1.125 GHz, unknown phase
   * - ``adc_a_rst_n``, ``adc_b_rst_n``
     - in
     - 1
     - async
     - converter-side resets, active low
   * - ``adc_x_valid``
     - in
     - 1
     - ``adc_x_clk``
     - word valid
   * - ``adc_x_frame``
     - in
     - 1
     - ``adc_x_clk``
     - high on words that carry sub-ADCs 0 to 3
   * - ``adc_x_data``
     - in
     - 44
     - ``adc_x_clk``
     - sample ``k`` is ``{over_range, code[9:0]}`` in bits ``11k+10`` to ``11k``, sample 0 oldest
   * - ``hist_valid``
     - out
     - 1
     - ``core_clk``
     - valid-only stream, no back-pressure
   * - ``hist_data``
     - out
     - 64
     - ``core_clk``
     - four fields ``{b_used, both_clipped, sample[13:0]}``, field 0 in bits 15:0 and oldest
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 125 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - request and write enable
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``cfg_ack``, zero otherwise
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains 0 to 12 on ``core_clk``, 13 on ``adc_a_clk``, 14 on ``adc_b_clk``, 15 on ``cfg_clk``

Converter interface
-------------------

Data is valid 80 to 400 ps after the rising edge of the forwarded clock at the pin. After a
converter reset is released, the converter holds ``adc_x_valid`` low for at least 8 cycles of its
clock, then sends valid words. The block's own converter-side reset ends 4 to 5 cycles after the
release, and the write side then waits for a low ``adc_x_valid``, so the first valid word after that
is word 0 however the two reset synchronizers resolve. After a joint reset both converters must raise
valid on the same sample word, and their first valid words must reach the block within 2 cycles of
each other. Word ``m`` of A is then paired with word ``m`` of B. Once started, a converter sends a valid
word every cycle.

A lone converter reset unpairs the streams. A gap in valid or a stopped clock is reported only when
it trips one of the read side's checks. ``FIFO_ERR`` is set when a FIFO's fill leaves 1 to 5 words, as
after a stopped clock, and ``STREAM_ERR`` when a frame bit fails to alternate, as after one skipped
word. Other gaps, such as two skipped words, leave the streams misaligned with ``PAIRED`` and
``RUNNING`` set until a joint converter reset.

Histogram interface
-------------------

``hist_valid`` is high on every cycle that carries four fused samples. It is low after reset, while
the streams are not paired (``STATUS.PAIRED`` = 0), after a stream error and while either converter is
in reset. Once running, ``hist_valid`` stays high every cycle at 4.5 GS/s. ``hist_data`` holds its
last value while ``hist_valid`` is low, except at the edge at which a core reset takes effect, where
``hist_valid`` falls while ``hist_data`` still takes one more word. When the core sees the pairing
lost, a converter reset or a stream error, ``hist_valid`` falls within six core cycles. After a joint
converter reset the read side starts again without a core reset.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``:

1. The fabric raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and holds all four
   until ``cfg_ack``.
2. The block completes the access in the core and pulses ``cfg_ack`` for one ``cfg_clk`` cycle, with
   ``cfg_rdata`` (zero for a write).
3. The fabric drops ``cfg_req`` in the cycle after ``cfg_ack`` at the latest and keeps it low for at
   least one cycle before the next request (DR-10). A request still high after ``cfg_ack`` is not a
   second request.

The two clocks may have any ratio, as long as both run. The handshake waits on each side's
synchronized levels only, so a slower core clock lengthens the access and changes nothing else. A
table access also waits for the table's free slot, at most 3 core cycles while the lanes run (see
Table init for the exception). The port takes a request only after it has seen the core's ``done``
of the previous access fall, so a request raised as early as the handshake allows can wait one more
``cfg_clk`` cycle at the nominal clocks, and a few core cycles with a slow core clock. The access
times below count from the ``cfg_clk`` edge that launches ``cfg_req`` to the edge that launches
``cfg_ack``, with ``cfg_clk`` at 8 ns.

.. list-table:: Access time
   :header-rows: 1

   * - ``core_clk``
     - register
     - table, lanes running
   * - 0.888 ns
     - 32 or 40 ns
     - 32 to 48 ns
   * - 25 ns
     - 152 to 240 ns
     - 200 to 312 ns
   * - 30 ns
     - 176 to 288 ns
     - 240 to 376 ns
   * - 100 ns
     - 568 to 888 ns
     - 824 to 1184 ns

At the nominal clocks an access therefore takes 4 to 6 ``cfg_clk`` cycles. With a slow core clock a
register access takes up to about 10 core cycles and a table access up to about 12.5.

Assertion of ``cfg_rst_n`` takes effect within 3 ``cfg_clk`` cycles, and release within 5. The fabric
must hold ``cfg_rst_n`` low for at least 3 ``cfg_clk`` cycles and keep ``cfg_req`` low while it is low.
A shorter pulse can end before the reset takes effect, and the port can then take a request raised
right after it and serve it twice, or cut it and never answer. The port tells a new request from one
held over the reset by a low ``cfg_req`` at one of the 4 edges after the release, so the first
request must be raised no earlier than the second cycle after ``cfg_rst_n`` rises. In the first cycle
it is served too, except when the reset synchronizer takes the release one edge late, and then it
is never taken. A request made while the port is in reset is ignored, and no ``cfg_ack`` is given.

Assertion of ``core_rst_n`` takes effect in the core within 3 core cycles. From then until the core
reset ends, ``cfg_ack`` is withheld and a request waits. ``core_rst_n`` must be held low for at least
2 ``cfg_clk`` cycles minus 2 ``core_clk`` cycles (no minimum where that is not positive), 16 core
cycles at the nominal clocks. The core serves a request again if it is still high when the core
reset ends, and a shorter pulse lets that second service rewrite the read data before the port
samples it, or raise ``done`` again after the port has taken the next request, which is then
answered with the first request's data.

.. list-table:: A reset during a register access
   :header-rows: 1

   * - reset
     - outcome
   * - ``cfg_rst_n``
     - An access acknowledged before the reset takes effect is complete. For an open access the
       port drops the request and sends a flush to the core, which ends the access without an
       acknowledge. An access that the core had begun is completed there (a write takes place, a
       read has no effect), and one it had not begun is never done. No ``cfg_ack`` is given for it.
       After the release the port accepts no request until the core has seen the flush and its end.
       That takes at most 6 core cycles plus 13 ``cfg_clk`` cycles from the rise of ``cfg_rst_n``
       (release 5, flush out and back 3 and 3, its end out and back 3 and 3, clear and accept 2).
       A request raised in that time waits, and is then served with its own fields.
   * - ``core_rst_n``
     - An access whose ``done`` the port has sampled before the reset takes effect is acknowledged as
       usual, with the data from before the reset. Otherwise the core side returns to idle and the
       request waits. After the core reset ends the request is served again, so a write is done
       twice and a read returns the value after the reset.
   * - both
     - Each rule applies on its own side. A request is served only after both resets have ended
       and the flush has completed.

A request is never answered with the data or outcome of another request.

Addresses are word addresses. Unmapped addresses read 0 and ignore writes, with a normal
``cfg_ack``. Fields not listed read 0, and writes to them are ignored.

Registers
---------

Reset values apply after a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5DFE0105
     - bits 7:0 ``DIFF_TAPS``, bits 15:8 version 1, bits 31:16 0x5DFE
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``TABLE_EN``, bit 1 ``SKEW_EN``, bit 2 ``GAIN_EN``, bit 3 ``OFFSET_EN``, bit 4 ``SNAP_EN``
   * - 0x0002
     - ``STATUS``
     - RO
     -
     - bit 0 ``PAIRED``, bit 1 ``RUNNING``, bit 2 ``STREAM_ERR``, bit 3 ``FIFO_ERR``, bit 4 ``INIT_BUSY``, bit 5 ``SNAP_READY``, bit 6 ``SNAP_BUFFER``, bit 7 ``SNAP_WAIT``
   * - 0x0003
     - ``ALIGN``
     - RW
     - 0
     - bits 2:0 signed shift, -3 to +3; a written -4 is stored as -3
   * - 0x0004
     - ``KNEE``
     - RW
     - 0x000203C0
     - bits 9:0 ``KNEE_LO`` (A code), bits 18:16 ``KNEE_SHIFT``
   * - 0x0005
     - ``KNEE_HI``
     - RO
     - 0x3D0
     - bits 10:0 ``KNEE_LO + 4 * 2^KNEE_SHIFT``
   * - 0x0006
     - ``GAIN_RATIO``
     - RW
     - 0x8000
     - bits 15:0, unsigned Q5.11
   * - 0x0007
     - ``OFFSET_B``
     - RW
     - 0
     - bits 11:0, signed, 1/16 B code
   * - 0x0008
     - ``OVERLAP``
     - RW
     - 0x02000100
     - bits 9:0 ``OVL_LO``, bits 25:16 ``OVL_MID`` (A codes)
   * - 0x0009
     - ``LMS_CFG``
     - RW
     - 0x0114080C
     - bits 4:0 ``WINDOW_LOG2`` (4 to 20, other values are stored and read back as 4 or 20), bits 15:8 ``MIN_HITS``, bits 19:16 ``OFS_STEP``, bits 23:20 ``SLOPE_STEP``, bits 27:24 ``SKEW_STEP``
   * - 0x000A
     - ``LMS_TIMEOUT``
     - RW
     - 0x1000
     - bits 15:0, core cycles from posting to free-slot updates. The waiting time is compared with the register in every cycle, so a lower value releases updates that have already waited longer.
   * - 0x000B
     - ``GAIN_CFG``
     - RW
     - 0x00000808
     - bits 4:0 ``GAIN_SHIFT`` (0 to 16), bits 12:8 ``OFFSET_SHIFT`` (0 to 16). A larger value reads back as written and acts as 16.
   * - 0x000C
     - ``LMS_STATUS``
     - RO
     - 0
     - bits 5:0 segment pointer A, bits 13:8 segment pointer B, bits 23:16 pending updates of A's tables (one bit per sub-ADC), bits 31:24 of B's
   * - 0x000D
     - ``COMMAND``
     - WO
     -
     - bit 0 start table init, bit 1 release the snapshot buffer; reads 0
   * - 0x000E
     - ``WINDOWS``
     - RO
     - 0
     - bits 15:0 windows completed by A, bits 31:16 by B (wrapping). Skew coefficients step only at the end of a window that leaves the converter's count a multiple of four.
   * - 0x0010 + s
     - ``SKEW[s]``
     - RW
     - 0
     - bits 11:0 signed coefficient; s = 0 to 7 A's sub-ADCs, 8 to 15 B's
   * - 0x1000 + 64 t + e
     - ``TABLE[t][e]``
     - RW
     -
     - bits 15:0 offset, bits 27:16 slope; t = 0 to 7 A's sub-ADCs, 8 to 15 B's; e the segment
   * - 0x2000 + 4 i + w
     - ``SNAP[i][w]``
     - RO
     -
     - bits ``32w+31`` to ``32w`` of snapshot word ``i`` (0 to 255) of the readable buffer

Status bits:

* ``PAIRED``: the pairing flag. It has no reset and is not changed by a core reset, so it is unknown
  from power-up until both converters have been in reset together with their clocks and ``core_clk``
  running.
* ``RUNNING``: the read side has started and ``hist_valid`` is produced.
* ``STREAM_ERR``: a frame bit failed to alternate since the last core reset.
* ``FIFO_ERR``: a FIFO overflowed or underflowed since the last core reset. The read side counts
  a fill (synchronized write count minus read pointer) of 0 or more than 5 as an error.
* ``INIT_BUSY``: the table init sequence is running.
* ``SNAP_READY``: a full buffer is readable; ``SNAP_BUFFER`` says which (0 ping, 1 pong).
* ``SNAP_WAIT``: capture is paused because both buffers are full.

Table init
----------

Writing ``COMMAND`` bit 0 writes the ideal line (offset ``256 * e``, slope 0x800) into all 64 entries
of all 16 tables through their free slots. It takes about 130 core cycles, with the lanes running or
idle. Estimator postings wait while it runs. A host table read made during an init can wait until the
init ends, because the init's writes come first in the free slots, and the port's bound of 3 core
cycles to a free slot does not hold then. A host table write during init is ordered with the init write
to the same entry by slot priority: both are priority 1, and the host write wins a tie, so the init
value follows it in a later slot.

Snapshot
--------

With ``SNAP_EN`` set, each cycle with paired valid words is written to the active buffer. After 256
words the buffer is full and becomes readable if no other buffer is; capture goes on in the other
buffer if it is empty, and waits otherwise. Writing ``COMMAND`` bit 1 releases the readable buffer,
which becomes empty. If the other buffer is full by then, it becomes the readable one. Clearing
``SNAP_EN`` stops capture at once, and the active buffer restarts at word 0 when capture resumes.
Clearing ``SNAP_EN`` does not empty a full buffer.
Reads return 0 while no buffer is readable.

Meeting rules
-------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - host write and estimator update of one table entry
     - The host write takes the table's free slot. An estimator write due in that slot stays pending and its step is applied to the value read at the next matching lane read or free-slot read, so the final entry is the host value plus one step. An estimator write in an earlier slot is overwritten by the host value.
   * - host write and table init of one entry
     - host first, init value after it
   * - host write and estimator step of one skew coefficient
     - In the same cycle the host value is stored and the step is dropped. Otherwise they apply in cycle order.
   * - host write and accumulator update of ``GAIN_RATIO`` or ``OFFSET_B``
     - Every host write stores the host value and clears the accumulator's lower bits. An update in the same cycle is dropped, and otherwise they apply in cycle order.
   * - host table read and lane read
     - The host read waits for the table's free slot and returns the entry as stored at that slot, after any write in an earlier slot.
   * - host table read and estimator write
     - The write wins the slot and the read follows in a later slot, so the read returns the stepped entry.
   * - host snapshot read and capture
     - Capture writes only the active buffer and the host reads only the readable one, so they never meet. A read while no buffer is readable returns 0.
   * - write to the step fields of ``LMS_CFG`` while a table update is pending
     - The pending update applies the step sizes in force when it was posted. The new sizes apply from the next posting.
   * - register request during core reset
     - waits, served after the reset
   * - register write to ``ALIGN``, ``KNEE``, ``GAIN_RATIO`` or ``OFFSET_B`` while running
     - The write takes effect in the core between the rise of ``cfg_req`` and ``cfg_ack``, on the samples in the datapath at that cycle. Both fields of ``KNEE`` apply to the same samples. The output is not stopped.
