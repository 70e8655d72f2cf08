Host link
=========

The host link is two independent directions of eight LVDS data lanes and a forwarded clock, each lane at 600 Mb/s. Each direction moves one 32-bit word per 150 MHz cycle, with lane l carrying word bits 4l to 4l+3, bit 4l first in time, as the Formats note says. ``cmx_link_rx`` receives in the rx domain and ``cmx_link_tx`` transmits in the tx domain. Training, the frame rules and the restart rules below apply to both ends, so the host runs exactly the same procedure unless a rule names the expander.

Physical layer
--------------

The receive clock is made from the forwarded clock pad, which sits on a PCLK pair. ECLKSYNCB drives the 300 MHz edge clock and CLKDIVF divides it by two into the rx SCLK, which leaves ``cmx_link_rx`` as ``rx_clk``. Every data lane passes through a DELAYF and is deserialized 1:4 by an IDDRX2F. ALIGNWD is held low, because bit alignment, word alignment and deskew are all done in fabric from the training sequence.

The transmitter takes the 300 MHz output of PLL A. ECLKSYNCB and CLKDIVF inside ``cmx_link_tx`` make the tx edge clock and the tx SCLK, which leaves the module as ``tx_clk``. Each lane is serialized by an ODDRX2F, and the forwarded clock is an ODDRX2F sending the constant pattern 1, 0, 1, 0, so the clock edges line up with the data bit edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - unit interval
     - 1,667 ps
   * - DELAYF step
     - 25 ps, 128 steps, 3.2 ns (1.9 UI)
   * - lane skew taken out by deskew
     - up to 3 words (12 UI) between the earliest and the latest lane
   * - IDDRX2F output order
     - Q0 is the earliest bit (only names the bits, because alignment is found in fabric)

We do not run the ECLKSYNCB stop and CLKDIVF reset start-up sequence on receive. The phase of SCLK against the edge clock then comes up arbitrary, which only moves the bit offset that the fabric finds anyway.

Training sequence
-----------------

While an end trains, its transmitter sends training sequences (TS) back to back. A TS is eight words, TS0 to TS7.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Bits on every lane, in time order
     - Purpose
   * - TS0, TS1
     - 0xFFFFFFFF
     - 1111 1111
     - alignment marker
   * - TS2, TS3
     - 0x00000000
     - 0000 0000
     - alignment marker
   * - TS4
     - 0x55555555
     - 1010
     - edges on every bit boundary
   * - TS5
     - 0xAAAAAAAA
     - 0101
     - edges on every bit boundary
   * - TS6
     - field word A
     - two coded field bits
     - epoch
   * - TS7
     - field word B
     - two coded field bits
     - flags and check

The field words carry 16 field bits each in a complementary code. Field bit k is sent as word bit 2k and its inverse as word bit 2k+1, so lane l sends field bits 2l and 2l+1 as b, not b, c, not c. No run of equal bits longer than two then occurs inside a field word, and the run of eight ones followed by eight zeros at TS0 to TS3 occurs once per TS on every lane at every bit offset. That run is the marker that fixes bit alignment, word alignment and deskew.

.. list-table::
   :header-rows: 1

   * - Field word
     - Field bits
     - Content
   * - A
     - 15:0
     - epoch of the sender, 1 to 65,535; 0 means not yet drawn
   * - B
     - 0
     - started
   * - B
     - 1
     - acknowledgement of the peer's started flag
   * - B
     - 2
     - training request
   * - B
     - 3
     - ready
   * - B
     - 7:4
     - zero
   * - B
     - 15:8
     - check, CRC-8 of the 24-bit value {B[7:0], A[15:0]}

The check uses the header-check CRC of the Formats note (polynomial 0x07, initial value zero, not reflected, bit 23 first). For example, epoch 0x1234 with only the started flag set gives the check 0x9A, field word A = 0xA9A6A59A and field word B = 0x6966AAA9.

A TS is good when TS0 to TS5 hold exactly the values above, every bit pair of TS6 and TS7 is complementary, and the check matches. Fields are taken only from good TS. No TS word is a valid frame header: TS0, TS4, TS5 and the field words have types 0xF, 0x5, 0xA, 0x6 or 0x9, and 0x00000000 is a type 0 word other than the IDLE constant, which the receiver counts as a link error.

Receiver alignment
------------------

The receiver trains its own lanes while the peer sends TS. The steps run in this order.

1. Eye sweep. All DELAYF are loaded to step 0 and stepped up together, one step at a time, to step 127. Each step takes 54 cycles: a MOVE pulse of 2 cycles, 8 cycles to settle, 40 cycles of watching each lane and 4 cycles to score. A step is good on a lane when the marker is seen at least four times, always at the same bit offset and exactly 8 cycles apart, and the two nibbles after each marker are 1010 and 0101.
2. Centring. On each lane the longest run of good steps with one bit offset is taken. The lane fails if that run is shorter than 16 steps (400 ps). Otherwise its DELAYF is loaded to 0 and stepped up to the middle of the run.
3. Bit and word alignment. For each lane and each bit offset s from 0 to 3 the receiver forms nibbles from the last eight received bits. The lane is aligned at the offset and the cycle where the last 16 bits are the marker. That cycle is TS3 of the lane.
4. Deskew. The lane whose TS3 arrives last sets the reference. Every other lane is delayed by whole cycles, 0 to 3, so that TS3 arrives on all lanes in the same cycle. A spread of more than 3 cycles fails.
5. Verification. Four good TS in a row on the assembled words lock the receiver. Any failure in steps 2 to 5 restarts training from the beginning.

Training state machine
----------------------

Each end runs one state machine in its receive domain. Its transmitter follows it.

.. list-table::
   :header-rows: 1

   * - State
     - Receiver
     - Transmitter sends
     - Leaves when
   * - RESET
     - rx reset asserted for 64 cycles
     - TS, request set
     - 64 cycles have passed
   * - SWEEP
     - steps 1 and 2 above
     - TS, request set
     - the sweep ends, to ALIGN, or a lane fails, to RESET
   * - ALIGN
     - steps 3 to 5 above
     - TS, request set
     - four good TS, to LOCKED, or a failure or a time-out (48 cycles to align, 120 to verify), to RESET
   * - LOCKED
     - reads the fields of every good TS
     - TS, request clear; frames once it may start them
     - the TS stream ends, to UP, or four TS in a row are not good, to RESET
   * - UP
     - takes frames
     - frames
     - a retrain trigger, to RESET

An end is ready when its receiver is LOCKED, its own started flag is clear and the last good TS from the peer had the started flag clear. The ready bit of every TS sent is this value. The training request bit is set in every TS sent while the receiver is in RESET, SWEEP or ALIGN.

The transmitter switches from TS to frames only at a TS boundary, only while the end is ready and the last good TS from the peer had ready set, and only after it has sent at least four TS with ready set since ready last rose. It goes back to TS if either condition drops. The receiver in LOCKED, once the end is ready and the peer's ready has been seen, checks the first word of each TS. A word other than 0xFFFFFFFF there is the first word of the peer's frame stream, and the receiver enters UP with that word as the first header position. The same word seen before the peer's ready counts as a failed TS.

Started flag and epoch
~~~~~~~~~~~~~~~~~~~~~~

Each end draws its epoch once, after the all reset. The expander draws it from a free-running 16-bit counter in the tx domain, sampled when its receiver first locks or after 65,536 cycles, whichever comes first, and a drawn value of zero becomes 1. The started flag is set by the all reset and cleared when a good TS from the peer has the acknowledgement bit set. The acknowledgement bit sent is the started flag of the last good TS received from the peer.

Until the epoch is drawn, TS carry epoch 0 with the started and ready bits clear, whatever the flags inside the end hold. The started bit is therefore first seen in the same TS as the drawn epoch. A TS of epoch 0 that showed the flag would make the peer handle one restart twice, first for the flag and again for the epoch that follows it.

A good TS shows that the peer has restarted when its started flag is set and the last good TS before it had the flag clear, or when its epoch is not zero and either differs from the recorded peer epoch or is the first epoch seen since the receiver's own all reset. A nonzero epoch is recorded from every good TS. Both tests usually hold in the same TS, and the restart is handled once for that TS, as follows.

- The receive sequence number is cleared, so the next frame expected is number 0.
- The transmit sequence number, the replay buffer and the advertised credits are cleared.
- Every completion still queued from before is discarded, and every output slot that one holds is released. EVENT completions are the exception (see below).
- The link takes no command and grants no credit until the core is idle (``tx_core_busy`` and ``tx_core_reset`` low), every command pushed has returned its command credit, the completion queue is empty and every register request has been answered, all for 16 cycles in a row. We call this the drain. Completions and register responses that arrive during the drain are discarded. The 16 cycles cover the skew between a count and its queue, which cross separately.
- At the end of the drain the credit counts start from the full pools, and the first DATA frame of the new epoch is an EVENT with code EPOCH whose info word holds the peer's epoch.

An EVENT completion popped during the drain, whether it was queued before the restart or pushed by the core during the drain, is held rather than discarded. A STORAGE_RESET pushed while the map is rewritten must still reach the restarted host, which would otherwise find every sector unwritten without being told. The held event is sent as the second DATA frame of the new epoch, right after EPOCH. A later EVENT in the same drain replaces the held one, because the core has only the one event and it means the same each time. A held event survives a further restart and a tx reset, and is dropped only when its frame is committed.

The host handles a restart of the expander in the same way for its own link state, with no credits until the expander grants them. It also ends every command outstanding at the expander with an error of its own, because the expander's storage went with the restart, and expects the EPOCH event as the first DATA frame after its own restart. It must accept a STORAGE_RESET event as the second, and from then on treat every sector as unwritten.

Because no end is ready while either started flag is set, a restart is always handled before any frame of the new epoch is sent. A retrain with the same epoch and no started flag keeps every sequence number, the replay buffer and the credits, and the link replays.

Every all reset of the expander is a restart, and each end handles it exactly once before the link is up again. The all reset is asserted by power-on, the board reset ``rst_n`` and an unlock of PLL A, B or C (specification, section Resets). A restart of the host is handled once by each end in the same way, because the host forgets the expander's epoch with its own. The rx and tx resets of a retrain, the lost forwarded clock and the mgmt, core and storage resets keep the started flag, both epochs and the link state, so none of them is a restart. Two restarts of one end that both come before the peer has seen the link up can be handled as one, because the peer holds nothing of the epoch between them.

Frames
------

After training the frame rules of the Formats note apply. The receiver looks for a header only between frames. A header position holding a word whose check fails, whose type is not 0, 1 or 2, a type 0 word other than 0x0002AA75, a LINK header whose length is not 2 or whose sequence field is not zero, or a DATA header with length 0 is one link error and is skipped. A DATA or LINK frame whose CRC fails is one link error.

The receiver takes a DATA frame only when its CRC is good, its sequence number is the one expected, the link is not draining and the transaction can be queued. The decision is made in the cycle after the CRC word. Let d = (sequence number - expected) mod 2,048.

.. list-table::
   :header-rows: 1

   * - d
     - CRC
     - Action
   * - 0
     - good
     - taken if the transaction can be queued, otherwise dropped, NAK; during a drain dropped and counted as a link error, because a host that follows the credits sends nothing then
   * - 1 to 1,023
     - good
     - dropped, NAK
   * - 1,024 to 2,047
     - good
     - dropped as a replay, ACK
   * - any
     - bad
     - dropped, NAK, one link error

A NAK is sent for the first frame that asks for one. No further NAK is sent until a frame has been taken in order, so a frame lost after a NAK, or a frame that still cannot be queued, waits for the sender's replay timer.

Transactions at the expander
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WRITE must have length 257. Its 256 data words are written into the head free staging slot as they arrive (``stg_waddr`` = {slot, word}), and the receiver notes whether every word was zero. The WRITE is pushed to the command queue with its slot and zero flag, and the slot popped, only when the frame is taken. A frame that is not taken leaves the slot at the head, where the next WRITE writes over it. A WRITE is not taken when no free slot is offered at its first data word or when the command queue is not ready in the cycle after its CRC word.

READ and TRIM must have length 1 and are pushed to the command queue. REG_READ (length 1) and REG_WRITE (length 2) are pushed as a register request. Any other opcode, or a known opcode with the wrong length, is pushed to the command queue with opcode 0 and its tag, and the core completes it with BAD_REQUEST.

ACK, NAK and LINK frames
~~~~~~~~~~~~~~~~~~~~~~~~

ACK and NAK are coalesced into LINK frames, which also carry the credit counts. A LINK frame is sent at the next frame boundary in any of these cases:

- a NAK is due;
- a dropped replay asks for an ACK;
- the last number taken or a credit count changed, and 32 cycles have passed since the previous LINK frame;
- 4,096 cycles have passed since the previous LINK frame;
- the link has just trained, so that a retrained link starts with the acknowledgement and the credits, ahead of any replay.

Each end must send a LINK frame within 600 cycles of taking a DATA frame, which allows for one frame of the longest length ahead of it. A LINK frame has priority over a new DATA frame and over replay, and is never inserted inside a frame.

Replay
~~~~~~

The transmitter keeps every DATA frame in an 8 KB replay buffer (2,048 words in four EBRs) until an ACK or NAK covers it. A frame is written into the buffer as it is built and is committed when its CRC word is written. The buffer tail, the transmit sequence number and the head of the completion or register response queue move at that moment, and the output slot of a READ_DATA frame is released then, so a tx reset in mid-frame rolls all of them back to the last committed frame. A new frame is started only when 520 words, two of the longest frames, are free and fewer than 1,022 frames are outstanding. The margin covers the two cycles that the free count lags a commit, because no frame is framed in fewer. The framer writes one word a cycle without a stall once a frame has started, so the scheduler may send a frame that is still being written, one word behind the framer.

A NAK numbered n releases every frame up to n and resends every later frame in order, from the buffer. An ACK numbered n releases every frame up to n. When frames are outstanding and no ACK or NAK has released one for 8,192 cycles, every outstanding frame is resent. An ACK or NAK naming a frame before the last one acknowledged or after the newest one sent cannot come from a conforming peer, so it is counted as a link error and starts a retrain. After every retrain the transmitter resends every unacknowledged frame from the oldest. The frame start addresses are kept in a table indexed by sequence number, in one more EBR.

Credits
~~~~~~~

The expander grants credits in every LINK frame as cumulative counts modulo 256. In each epoch the counts start at the full pools, 16 write slots, 32 commands and 4 register requests, and grow by every credit released since the drain ended.

.. list-table::
   :header-rows: 1

   * - Class
     - Released by
     - Granted count
   * - write slots
     - core, ``tx_credit_write``, one per staging slot freed
     - 16 + ``tx_credit_write`` - base
   * - commands
     - core, ``tx_credit_cmd``, one per command finished
     - 32 + ``tx_credit_cmd`` - base
   * - register requests
     - management unit, ``reg_credit``, one per register response pushed
     - 4 + ``reg_credit`` - base

Each base is the source count at the end of the drain, and zero after the all reset. All three sources count from zero after the all reset. During a drain the link advertises zero in every class.

Events
~~~~~~

Besides the EVENT completions of the core, the transmitter makes two events itself. EPOCH is sent after a drain, as above, followed by an event held through the drain. RETRAIN is the first DATA frame framed after every retrain that did not handle a restart, behind any replayed frames, with the retrain count in bits 15:0 of the info word. No RETRAIN event is sent at the first link-up after the all reset, because the started flag tells the host of that restart.

The EVENT completion of the core carries its event code in the ``status`` field of ``completion_t`` and its info in ``info``. The link puts the code in bits 19:16 of the transaction header and ``info`` in bits 19:0 of the info word.

Retraining
----------

The receiver in UP starts a retrain on any of these triggers:

- link errors, counted in a leaky counter that rises by one per error and falls by one every 1,024 cycles, reaching 8, where a run of header errors counts once for its first word and once more for every further 64 words, because a single corrupted header makes the search walk through the rest of its frame;
- no LINK frame has passed its CRC for 12,288 cycles, or two LINK frames in a row have failed their CRC;
- a DATA frame was lost and the frame expected has not passed its CRC within 12,288 cycles, where a DATA frame counts as lost when it fails its CRC, when it passes with a sequence number ahead of the one expected, or when a run of failed header positions grows beyond four words, which is longer than any LINK frame;
- the lost forwarded clock, a level from the clock monitor of the management domain (``clock_lost``);
- the marker of a training sequence at a frame boundary, that is, the words 0xFFFFFFFF, 0xFFFFFFFF, 0x00000000 in three header positions in a row, which is the peer's training request;
- an ACK or NAK naming a frame never sent, reported by the transmitter.

The leaky counter finds a lane whose every word shows errors. It cannot find a lane stuck low on lanes 5 to 7, because the IDLE word 0x0002AA75 has zeros there. Such a lane damages only frames, which on a quiet link or under light traffic gives fewer errors than the leak removes. The two frame watchdogs cover that case, at both ends, so the host's receiver needs them as well. Each rests on a rule that both ends already follow:

- A LINK frame is sent at least every 4,096 cycles, and at most one frame of 513 words can delay it, so the gap is at most 4,609 cycles. 12,288 cycles allow one LINK frame lost to noise. The LINK frame header 0x20100014 has a one on lanes 5 and 7, so a lane stuck low there fails every LINK frame and is found within 12,288 cycles of the fault.
- A lost DATA frame is sent again after a NAK or, when no NAK is owed, when the sender's replay timer expires. The timer runs at most 8,192 cycles from the last replay or release, and the resent frame can wait for one frame in progress and one LINK frame, so it arrives within about 9,400 cycles of the loss.

A lane stuck at a value that matches every bit the peer sends on it damages nothing and cannot be seen. For example, the LINK frame of the host has zeros on lane 6 except in its CRC word, so lane 6 stuck low on an idle link shows only while the CRC has a one on that lane. Such a lane is found by the first frame it damages, within 12,288 cycles of that frame.

A retrain enters RESET. The transmitter then sends TS again, so the peer sees the marker and retrains as well, and both directions train together. The transmitter also goes to TS while ``clock_lost`` is high, because the receiver has no clock to tell it.

When the forwarded clock stops, the rx domain stops with it. The lost-clock level is synchronized into the rx domain in two cycles, and the pipeline from the pads to the deframer is longer than that, so the rx reset takes effect before any word sampled after the clock returns reaches the deframer. The clock monitor must keep the level asserted for at least 8 rx cycles after the clock returns, which a monitor that counts edges over a window does.

Resets
~~~~~~

The rx and tx resets of a retrain are synchronous to their own clocks and come from the training state machine, so registers that survive them never see a clear inside a setup window.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - rx
     - gearbox, bit and word alignment, deskew, deframer, a partly received frame
     - expected sequence number, started flag, recorded peer epoch, drain state, error and retrain counters
   * - tx
     - gearbox, framer, the frame not yet committed
     - replay buffer up to the last committed frame, transmit sequence number, credit bases, pending events
   * - all
     - everything; the started flag is set and a new epoch is drawn
     - nothing

Nothing is flushed at a retrain. The staging slots, the command queue and the completion queue keep their contents, and their ports simply see no transfer while the link retrains.

Retrain budget
~~~~~~~~~~~~~~

The specification's limit is 1 ms from the fault, or from its repair, to the end of replay. The figures below are in 150 MHz cycles (6.67 ns).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - detection of a lane stuck low, the LINK frame watchdog or the DATA frame watchdog after the first damaged frame
     - 12,288
     - 81.9 µs
   * - RESET
     - 64
     - 0.4 µs
   * - sweep, 128 steps of 54 cycles
     - 6,912
     - 46.1 µs
   * - centring, a load and up to 127 steps of 2 cycles
     - 257
     - 1.7 µs
   * - alignment, deskew and four good TS, at their time-outs
     - 200
     - 1.3 µs
   * - handshake, four TS with ready each way plus pipeline delays
     - 120
     - 0.8 µs
   * - one failed attempt, when the peer starts sending TS during our sweep
     - 7,553
     - 50.4 µs
   * - replay of a full buffer, 2,048 words
     - 2,048
     - 13.7 µs
   * - total
     - 29,442
     - 196 µs

A lane whose every word shows errors is found by the leaky counter sooner, within 6,200 cycles (41 µs) at the worst case of one error per longest frame (513 words) against the leak. The lost forwarded clock replaces the detection line with the clock monitor's detection time, an assumed figure of 20 µs. The host must finish its own training within the same budget. Both ends train at the same time, so the total is about 200 µs against 1 ms. The testbench measures each case (Verification below).

Clock crossings
---------------

Every crossing between rx, tx and mgmt uses a common block and is instantiated in the module of its destination.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Block
   * - last sequence number taken, as a count of frames taken
     - rx
     - tx
     - ``cmx_gray_sync``, 11 bits
   * - NAKs due, as a count
     - rx
     - tx
     - ``cmx_gray_sync``, 8 bits
   * - ACKs asked for by dropped replays, as a count
     - rx
     - tx
     - ``cmx_gray_sync``, 8 bits
   * - register requests pushed, as a count
     - rx
     - tx
     - ``cmx_gray_sync``, 8 bits
   * - commands pushed, as a count, for the drain
     - rx
     - tx
     - ``cmx_gray_sync``, 8 bits
   * - retrain count, for the RETRAIN event
     - rx
     - tx
     - ``cmx_gray_sync``, 16 bits
   * - ACK and NAK received from the peer
     - rx
     - tx
     - ``cmx_async_fifo``, 12 bits, 4 deep
   * - restart handled
     - rx
     - tx
     - ``cmx_pulse_sync``
   * - training state, TS flags and receiver locked
     - rx
     - tx
     - ``cmx_sync_level``, 6 bits, used after two equal samples
   * - peer epoch, for the EPOCH event
     - rx
     - tx
     - ``cmx_sync_level``, 16 bits, read only at the end of a drain
   * - drain finished, as a toggle
     - tx
     - rx
     - ``cmx_sync_level``
   * - acknowledgement of a frame never sent, as a toggle
     - tx
     - rx
     - ``cmx_sync_level``
   * - lost forwarded clock
     - mgmt
     - rx and tx
     - ``cmx_sync_level``

The training state and TS flags are registered at the source and coded so that an rx domain whose clock has never run reads as started and requesting training, because its registers have not yet taken their reset values. The ACK FIFO drops an entry when it is full. ACK numbers are cumulative, and a lost NAK is repaired by the replay timer. A toggle crosses correctly only when it flips at most once in three destination cycles, which holds because restarts, drains and acknowledgement errors are at least eight cycles apart. The status outputs below are plain registers in their own domain, and the management unit synchronizes them (``link_errors`` and ``retrain_count`` step by at most one a cycle, so they may go through ``cmx_gray_sync``).

Ports
-----

Core and register ports are those of the Unit interfaces note, section Core, with the register FIFO ports ``reg_req_*`` on rx and ``reg_rsp_*`` on tx. ``rx_core_busy`` and ``rx_core_reset`` are taken but not used, because the drain watches the core from the tx side.

.. list-table::
   :header-rows: 1

   * - Port of ``cmx_link_rx``
     - Dir
     - Width
     - Meaning
   * - ``rst_async``
     - in
     - 1
     - all reset, asynchronous
   * - ``rx_clk_pad``, ``rx_data_pad``
     - in
     - 1, 8
     - forwarded clock and lanes from the LVDS input buffers
   * - ``clock_lost``
     - in
     - 1
     - mgmt level from the clock monitor
   * - ``rx_clk``, ``rx_rst``
     - out
     - 1
     - rx SCLK and the all reset synchronized to it
   * - ``link_up``
     - out
     - 1
     - receiver in UP, registered after the training state
   * - ``link_errors``
     - out
     - 16
     - link errors since the all reset, wrapping
   * - ``retrain_count``
     - out
     - 16
     - retrains since the all reset, wrapping
   * - ``peer_epoch``
     - out
     - 16
     - recorded peer epoch

.. list-table::
   :header-rows: 1

   * - Port of ``cmx_link_tx``
     - Dir
     - Width
     - Meaning
   * - ``rst_async``
     - in
     - 1
     - all reset, asynchronous
   * - ``tx_eclk_in``
     - in
     - 1
     - 300 MHz from PLL A
   * - ``tx_clk``, ``tx_rst``
     - out
     - 1
     - tx SCLK and the all reset synchronized to it
   * - ``tx_clk_pad``, ``tx_data_pad``
     - out
     - 1, 8
     - forwarded clock and lanes to the LVDS output buffers
   * - ``clock_lost``
     - in
     - 1
     - mgmt level from the clock monitor
   * - ``reg_credit``
     - in
     - 8
     - register credits released by the management unit, cumulative
   * - ``local_epoch``
     - out
     - 16
     - own epoch, zero until drawn

The signals between the two modules are named ``lnk_*`` and run straight from ``cmx_link_rx`` to ``cmx_link_tx`` and back, and the top only wires them. ``cmx_link_tx`` also takes ``rx_clk`` and ``rx_rst``, because the crossings from rx are instantiated in it, and the rx status outputs ``retrain_count`` and ``peer_epoch`` feed its ``lnk_retrain_count`` and ``lnk_peer_epoch``.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - TS length
     - 8 words
   * - TS with ready set before the first frame
     - at least 4
   * - sweep step: move, settle, watch, score
     - 2, 8, 40 and 4 cycles
   * - narrowest accepted eye
     - 16 steps
   * - link error limit, leak
     - 8, one per 1,024 cycles
   * - LINK frame and lost DATA frame watchdogs
     - 12,288 cycles
   * - LINK frame spacing, refresh
     - 32 cycles, 4,096 cycles
   * - LINK frame after a frame is taken
     - within 600 cycles
   * - replay timer
     - 8,192 cycles
   * - outstanding frames
     - fewer than 1,022, and a new frame only with 520 words free

Verification
------------

The link testbench (``make test-link``) joins ``cmx_link_rx`` and ``cmx_link_tx`` to a host written in C++ from this note and the Formats note, through a bit-level lane model. Host to expander, every lane has its own skew of up to 4.1 ns, a slow drift of ±150 ps and a window of ±120 ps around each bit edge where the sampled bit is random, and the DELAYF step count of the model is applied at 25 ps a step. Expander to host, the lanes are skewed by whole bits. The C++ code also models the core and the management unit at the core-side ports. The record Link testbench runs has the figures of the last run.

The testbench runs these cases in one simulation, each checked for exactly-once, in-order delivery, correct data and status, and credits back at the full pools:

- training from power-on, with the EPOCH event of the first link-up;
- 300 transactions of every type, with stalls of the command queue;
- bit flips on one lane in each direction, answered by NAK and replay;
- acknowledged writes held in the core across a retrain (``link_retrain_staged_writes``);
- a lane that dies for 150 µs and comes back, and a lost forwarded clock, each back within 1 ms;
- lanes 5, 6 and 7 held low in turn, on an idle link and under reads (``link_stuck_lane``), each retrained within 90 µs of the fault and back within 1 ms of the repair, except where every word the host sends has zeros on that lane, where no retrain and no link error may occur;
- a tx reset at words 0, 1, 2, 3, 130, 256, 257 and 258 of a READ_DATA frame (``link_tx_reset_mid_frame``), with no link error once the link is back;
- a host restart with commands in the core (``link_host_restart_busy_core``), a host restart in mid-frame (``link_host_restart_mid_frame``) and a host restart with its old epoch;
- a host restart with a STORAGE_RESET event queued just after it and another pushed 150 µs later, during the drain, which must reach the host once, as the frame right after EPOCH (``link_host_restart_storage_event``);
- an expander restart under traffic (``link_expander_restart``).

The first training and every restart case count the restarts handled by the host and the restart pulses of the expander's training state machine, and each end must handle exactly one. At the end of the run both counts must equal the number of restarts, so a retrain taken for a restart fails as well. The host also fails any TS that shows the started flag with epoch 0.

``make test-link-planted`` removes the rollback of the replay write pointer from a copy of the RTL and passes only if the testbench fails on it.

The expander restart cannot force a repeated epoch, because the epoch comes from the time to the first lock, so that case relies on the host restart with its old epoch for the started flag alone.

Timing and size
---------------

Each direction's fabric (``cmx_link_rx_core``, ``cmx_link_tx_core``) is timed alone at 200 MHz with ``make ooc-link``. The record Link out-of-context timing has the figures. The receive fabric reaches 226.4 to 255.5 MHz and the transmit fabric 205.6 to 225.5 MHz on four seeds (run R, commit 21c39e9), and the worst paths of both are four LUT levels. The replay scheduler is cleared from its own kept copies of the restart pulse and the frame mode, because the shared registers put its clear on the read pointer's path. The replay buffer, its start table and the core's output slots are read through ``cmx_dpram_reg``, which instantiates DP16KD with its output register, because an inferred DP16KD has no output register and a clock-to-output of 4.26 ns. The strobes into the core's command queue, the staging slot queue and the register request FIFO are one LUT of registers and the queue's ready, because in the whole image those queues sit far from the deframer.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 and carry halves
     - Flip-flops
     - EBRs
   * - ``cmx_link_rx_core``
     - 2,919
     - 2,091
     - 0
   * - ``cmx_link_tx_core``
     - 1,781
     - 1,469
     - 5
   * - total
     - 4,700
     - 3,560
     - 5

The LUT figure is 18% above the estimate of 4,000 for the link. The receive side carries most of it, in the eight lane aligners with their eye checks and the per-lane eye runs of the sweep.
