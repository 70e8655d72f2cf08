Unit interfaces
===============

This note fixes the module boundaries inside the expander so that the units can be built and tested apart. Field layouts shared by several units are in the package ``cmx_pkg``. Every fabric register has a synchronous, active-high reset from the reset synchronizer of its domain. Only the reset synchronizers themselves and the pointers of crossings clear asynchronously, and the pointers only on the all reset.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``cmx_top``
     - all
     - pads, PLLs, reset generation, unit instances
   * - ``cmx_link_rx``
     - rx
     - receive gearbox and clock, training, deframer, sequence check, command and register decode
   * - ``cmx_link_tx``
     - tx
     - framer, replay buffer, ACK and NAK, credits, transmit gearbox and forwarded clock
   * - ``cmx_core``
     - core, with crossings to rx, tx and mem
     - staging slots, scheduler, hazard table, map cache, allocator, record slots, output slots, two engines of each kind
   * - ``cmx_core_store``
     - core
     - storage unit inside the scheduler: map cache, granule stacks and allocator, SDRAM jobs and their done events
   * - ``cmx_compress_engine``
     - core
     - four lockstep matchers, token packers, merge, CRC
   * - ``cmx_decompress_engine``
     - core
     - stream buffers, four lockstep decoders, CRC check
   * - ``cmx_sdram_ctrl``
     - mem
     - one channel: initialization, refresh, bank scheduling, I/O registers
   * - ``cmx_mgmt``
     - mgmt, and ref for the flash sequencer, with crossings to rx, tx and core
     - register file, counters, flash loader, clock monitors

Common blocks
-------------

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``cmx_async_fifo``
     - dual-clock show-ahead FIFO in distributed RAM with a registered head word; ``wr_hold`` is the reader's reset level, so a writer sees not-ready while the reader is in reset, and ``wr_ready`` is also low through the write side's own reset and for two write cycles after it
   * - ``cmx_dpram``
     - dual-clock simple dual-port RAM with a registered read, for EBR
   * - ``cmx_sync_level``
     - two-flop synchronizer for quasi-static levels
   * - ``cmx_gray_sync``
     - counter crossing that steps by at most one a source cycle
   * - ``cmx_pulse_sync``
     - toggle crossing of single pulses at least three destination cycles apart
   * - ``cmx_snapshot``
     - request and acknowledge crossing of a value that changes every cycle, through a holding register; the source side clears asynchronously on the all reset
   * - ``cmx_handoff``
     - toggle crossing of a command held at the source until the destination has taken it
   * - ``cmx_reset_sync``
     - reset synchronizer, asynchronous assertion, release on the third edge

Compression engine
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock and reset
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 32
     - sector words 0 to 255 in order; a new sector starts after word 255
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 32
     - record words in order
   * - ``rec_last``
     - out
     - 1
     - marks the CRC word
   * - ``rec_words``
     - out
     - 9
     - record length in words, valid with every ``rec_valid``

Records leave in the order their sectors arrived. The engine never sees an all-zero sector, because the scheduler stores those without compressing them.

Decompression engine
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock and reset
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 64
     - record words 2k in bits 31:0 and 2k+1 in bits 63:32
   * - ``in_last``
     - in
     - 1
     - last beat of the record; its upper word is ignored when the record has an odd word count
   * - ``out_we``, ``out_addr``, ``out_data``
     - out
     - 1, 8, 32
     - sector word writes into the output slot, in any order
   * - ``done``, ``done_status``
     - out
     - 1, 2
     - one-cycle pulse after the last word write and the CRC check: 0 OK, 1 CRC error, 2 format error

A record with a CRC error still writes its output slot, which the scheduler then discards. A format error (a header that breaks the record layout, a stream that runs out of words, a match past its step or past byte 255) stops the decoding and writes no more of the output slot. ``done`` still comes, once the last word of the record has arrived.

SDRAM controller
----------------

One instance a channel, in the mem domain, with its pads. Requests name word addresses in the layout of the formats note.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - mem clock and reset
   * - ``clk_shifted``
     - in
     - 1
     - phase-shifted copy of the mem clock for the SDRAM clock pin
   * - ``init_done``
     - out
     - 1
     - power-up sequence and read-capture calibration finished; no request is taken before
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - request handshake
   * - ``req_write``
     - in
     - 1
     - write when set, read otherwise
   * - ``req_addr``
     - in
     - 24
     - first word address
   * - ``req_len``
     - in
     - 6
     - words, 1 to 32, never crossing a 32-word boundary
   * - ``req_id``
     - in
     - 8
     - returned with the request's data
   * - ``wdata_req``, ``wdata_id``, ``wdata_word``
     - out
     - 1, 8, 5
     - write data pull, a cycle before the word's column; the word is offset from the request's first word, and id and word are valid in every cycle
   * - ``wdata_last``
     - out
     - 1
     - the pull is of the request's last word
   * - ``wdata``
     - in
     - 32
     - write data, presented the cycle after ``wdata_req``
   * - ``rdata_valid``, ``rdata_id``, ``rdata_word``, ``rdata``
     - out
     - 1, 8, 5, 32
     - read data push, never stalled
   * - ``rdata_last``
     - out
     - 1
     - the word is the request's last
   * - ``cal_failed``
     - out
     - 1
     - no read setting passed; ``init_done`` stays low until the next reset
   * - ``cal_fall``, ``cal_tap``
     - out
     - 1, 7
     - read capture setting: falling-edge sample when set, DQ delay step of 25 ps
   * - ``cal_eye``
     - out
     - 9
     - width of the passing settings found, in delay steps
   * - ``sd_*``
     - pads
     -
     - ``sd_clk``, ``sd_cke``, ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_ba[1:0]``, ``sd_a[12:0]``, ``sd_dqm[3:0]``, ``sd_dq[31:0]``

Requests of one channel complete in the order they were taken.

Core
----

``cmx_core`` owns every crossing between the link and the core, so the link sees plain FIFO ports in its own domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Meaning
   * - ``stg_we``, ``stg_waddr[11:0]``, ``stg_wdata[31:0]``
     - rx
     - staging slot write, address {slot, word}
   * - ``cmd_valid``, ``cmd_ready``, ``cmd``
     - rx
     - command queue, ``command_t``; a WRITE is pushed only after its frame passed and its slot holds all 256 words
   * - ``slot_valid``, ``slot_ready``, ``slot``
     - rx
     - free staging slots; rx writes into the head slot and pops it when it pushes the WRITE
   * - ``cpl_valid``, ``cpl_ready``, ``cpl``
     - tx
     - completions and events, ``completion_t``
   * - ``osl_raddr[9:0]``, ``osl_rdata[31:0]``
     - tx
     - output slot read, address {slot, word}, two cycles latency
   * - ``osl_free_valid``, ``osl_free_slot[1:0]``
     - tx
     - output slot released after its words were copied
   * - ``tx_credit_write[7:0]``, ``tx_credit_cmd[7:0]``
     - tx
     - cumulative credits released by the core
   * - ``rx_core_busy``, ``tx_core_busy``
     - rx, tx
     - level: a command of the core is in flight or a slot is held
   * - ``rx_core_reset``, ``tx_core_reset``
     - rx, tx
     - level: the core is in reset or initializing the map
   * - mem ports, channel A and B
     - mem
     - the SDRAM controller request, write-data and read-data ports above, named ``sda_*`` and ``sdb_*``
   * - ``stat_*``
     - core
     - free-granule count and event counters for the registers
   * - ``queue_hold``, ``queue_hold_seen``
     - core
     - from ``cmx_resets``: the command queue closed toward rx ahead of a storage reset; back to it: the hold as rx has seen it

Storage unit
------------

``cmx_core_store`` is the storage unit of the sector pipeline. It is instantiated in ``cmx_core_sched``, which keeps the command table, the picks, the record buffers and the decoders, and it owns every SDRAM job of the core. It takes one operation at a time from the picks or from its list of outstanding map fills, and moves table entries only through the scheduler's event registers. All its ports are in the core domain, and it leaves the storage reset on the same edge as the scheduler.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``rst_all``
     - in
     - 1
     - core clock, storage reset and the scheduler's copy of the all reset
   * - ``read_pick``, ``refuse_pick``, ``commit_pick``
     - in
     - 6
     - registered pick of each kind, {valid, entry}
   * - ``read_pick_hot``, ``refuse_pick_hot``, ``commit_pick_hot``
     - in
     - 32
     - the same picks, one-hot
   * - ``read_pick_priority``, ``commit_pick_priority``
     - in
     - 1
     - the READ or commit pick is of an entry with a priority mark
   * - ``commit_engine``
     - in
     - 1
     - engine whose hold register has the record of the commit pick
   * - ``oslot_available``, ``decoder_free``, ``decoder_pick``
     - in
     - 1
     - an output slot and a decoder are free for a READ, and the decoder it takes
   * - ``op_idx``, ``op_hot``
     - out
     - 5, 32
     - table entry of the operation, as an index and one-hot
   * - ``op_engine``
     - out
     - 1
     - engine whose record the operation allocates or commits
   * - ``op_priority``
     - out
     - 1
     - ``op_idx`` was taken by its priority mark, so the pick's pointer stays
   * - ``op_sector_copy``, ``op_payload``
     - in
     - 18, 17
     - the table's sector and payload of ``op_idx``, read without a register
   * - ``read_started``, ``commit_queued``, ``refused``
     - out
     - 1
     - table events of ``op_hot``: READ decoding, map write queued, allocation refused
   * - ``finish_en``, ``finish_status``, ``finish_data``
     - out
     - 1, 4, 1
     - ``op_hot`` finished by the storage unit (zero or unwritten READ, NO_SPACE), with READ_DATA for a zero sector
   * - ``info_en``, ``info_val``
     - out
     - 1, 20
     - info word of ``op_idx``, latched at a commit or refusal
   * - ``map_write_seen``, ``map_write_hot``
     - out
     - 2, 32
     - done event of the map write on each channel, and the entry it finishes
   * - ``read_taken``, ``commit_taken``
     - out
     - 1
     - first cycle of a lookup started from the READ pick or the commit pick, with ``op_hot`` the entry taken
   * - ``miss_wait``
     - out
     - 1
     - ``op_hot`` waits for a map fill, its own or one it joined, and takes no pick
   * - ``miss_release``, ``miss_release_hot``
     - out
     - 1, 32
     - a fill was written into the cache and released, and the entries that waited for it
   * - ``miss_waiters_hot``
     - out
     - 32
     - the released fill's waiters without its owner, which get a priority mark
   * - ``wr_full``, ``wr_idx``, ``wr_hot``, ``wr_words``
     - in
     - 2, 5, 32, 9
     - per record buffer: a whole record waits for granules, its entry, and its length in words
   * - ``hold_words``, ``hold_count``, ``hold_ptr``
     - in
     - 9, 4, 9 × 20
     - per hold register: length and granules of the written record waiting for its commit
   * - ``wr_alloc_en``, ``wr_free_en``, ``hold_free_en``
     - out
     - 2
     - per engine: granules taken, record refused, hold committed
   * - ``wr_alloc_count``
     - out
     - 4
     - granules taken for ``op_engine``
   * - ``alloc_taken``, ``alloc_index``, ``alloc_granule``
     - out
     - 1, 4, 20
     - granule ``alloc_index`` of ``op_engine``'s record, in the cycle its record write is issued
   * - ``su_wbuf_we_q``, ``su_wbuf_addr_q``, ``su_wbuf_data_q``
     - out
     - 1, 9, 32
     - map entry and stack spill words into record buffer 0, a cycle after they are decided; they win the buffer over engine 0
   * - ``read_start``, ``oslot_take``, ``reserve_zero``
     - out
     - 1
     - a READ starts ``decoder_pick``, takes the free output slot, and the slot reads as zeros
   * - ``rd_start_words``, ``rd_start_count``, ``rd_start_chan``
     - out
     - 9, 4, 9
     - record length, granule count and the channel of each granule of the READ
   * - ``su_bank_ren``, ``su_bank``, ``su_bank_addr``
     - out
     - 1, 1, 9
     - read bank read of a map entry or stack fill, which wins the bank over the decoders
   * - ``bank_rdata``
     - in
     - 2 × 64
     - read bank words, a cycle after the address
   * - ``job_valid``, ``job_ready``, ``job``
     - out, in, out
     - 2, 2, 39
     - SDRAM jobs to the request queue of each channel
   * - ``done_valid``, ``done_ready``, ``done_id``
     - in, out, in
     - 2, 2, 2 × 8
     - done events of each channel, always taken
   * - ``wr_done_inc``, ``rd_arrive``
     - out
     - 2 × 2, 2 × 9
     - record granule writes done per engine, and granules arrived per decoder, with the fence applied
   * - ``init_done``
     - out
     - 1
     - map cache cleared and the map written after a reset
   * - ``free_granules``
     - out
     - 20
     - free-granule count

Resets and crossings
--------------------

The reset rules below replace the flush handshake of the first plan, which dropped acknowledged writes at every retrain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Clears
     - Keeps
   * - all
     - power-on, board reset, unlock of PLL A, B or C
     - everything but the flash sequencer, crossing pointers too; a new link epoch is drawn and the started flag is set
     - the flash sequencer and a command it has taken
   * - ref
     - power-on, board reset
     - the flash sequencer, with CS# high
     - nothing
   * - mgmt
     - register command
     - registers, counters, flash loader registers, a loader command not yet taken by the sequencer
     - link and storage state, pending register requests, which are answered after the reset
   * - core
     - register command
     - scheduler, engines, map cache, allocator
     - the table of commands in flight, with every command in it ended with RESET, completion queue and output slots
   * - rx
     - retrain, lost forwarded clock
     - gearbox, bit and word alignment, deframer
     - receive sequence number, staging slots, command queue, free-slot list
   * - tx
     - retrain
     - gearbox, framer, the frame not yet committed
     - replay buffer up to the last committed frame, transmit sequence number, credits

The mem domain has no reset of its own. An unlock of PLL B or C is an all reset, because a drifting clock can leave a crossing pointer half updated, which only the all reset clears on both sides, and the stored data is lost in any case.

The all reset is asserted asynchronously in every domain and released on each domain's own clock, and so are the ref reset and the mgmt reset in their own domains. The core reset of a register command crosses from mgmt as a pulse and is applied synchronously for four core cycles, and the rx and tx resets are made in their own domains from the training state machine, so registers that survive them never see an asynchronous clear inside a setup window. When the forwarded clock has stopped, the rx reset takes effect at its first edge after it returns, before any frame is taken.

Crossing pointers are cleared only by the all reset. A crossing is never flushed. While one side is in reset, the other sees not-ready through a synchronized level and waits, keeping every entry. Before a core reset the reset logic closes the command queue toward rx and waits until rx has seen it, so rx writes no command in any cycle of the reset. After the reset the core completes every command in its table of commands in flight with the RESET status, then completes with RESET every command written into the command queue before the reset, returning their slots and credits, and then initializes the map. Commands written after the reset complete with NOT_READY while the map is initialized. This is a storage reset, and its end is reported to the host by an EVENT.

Every crossing goes through a block of ``rtl/common``, listed with its bound in the specification, section Crossings. ``cmx_async_fifo`` registers the head word before the reader sees it and keeps the timing of its handshake, so a reader may use the word through any logic.

Link epoch
----------

Each end sends a 16-bit epoch and a started flag in its training sequences, and keeps the started flag set until the peer's training sequences acknowledge it. The started flag is sent only with a drawn epoch, so a peer sees both in one training sequence. A peer whose epoch changed, or whose started flag is set, has restarted, and each restart is handled once. The expander then clears its sequence numbers, replay buffer and advertised credits, discards every completion still queued from before, and raises an EPOCH event. It takes no command and grants no credit until the core is idle and the completion queue is empty, so only free slots are offered and no completion of the old epoch reaches the host. A retrain with the same epoch and no started flag keeps all link state and replays.
