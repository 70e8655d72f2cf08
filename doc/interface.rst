Interface
=========

The host sees the expander as 262,144 sectors of 1 KB, numbered 0 to 262,143, behind a source-synchronous LVDS link. It writes, reads and trims whole sectors, reads and writes registers, and receives completions and events. Every encoding is in the Formats note, and the link rules (training, frames, replay, credits, epoch) are in the Link note. This note states what can be seen at the pins and in the transactions, and what happens wherever two requests meet on one sector or resource.

Ports
-----

Pins, banks and pairs are in the Pin plan note.

.. list-table::
   :header-rows: 1
   :widths: 28 8 22 42

   * - Port
     - Dir
     - Standard
     - Function
   * - ``link_rx_clk``
     - in
     - LVDS, 2.5 V, 100 ohm on-die termination
     - forwarded clock from the host, 300 MHz, edge-aligned with the data
   * - ``link_rx_data[7:0]``
     - in
     - LVDS, 2.5 V, 100 ohm on-die termination
     - host to expander lanes, 600 Mb/s each, double data rate
   * - ``link_tx_clk``
     - out
     - LVDS, 2.5 V
     - forwarded clock to the host, 300 MHz, edge-aligned with the data
   * - ``link_tx_data[7:0]``
     - out
     - LVDS, 2.5 V
     - expander to host lanes, 600 Mb/s each
   * - ``clk_ref``
     - in
     - LVCMOS33
     - 25 MHz board oscillator
   * - ``rst_n``
     - in
     - LVCMOS33
     - board reset, low active, asynchronous; gives the all reset
   * - ``sda_*``, ``sdb_*``
     - both
     - LVCMOS33
     - SDRAM channels A and B, board only
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - both
     - LVCMOS33
     - SPI flash, board only, with the clock on the configuration clock pin

Each direction carries one 32-bit word per 150 MHz cycle, lane l carrying bits 4l to 4l+3, bit 4l first. The expander's receiver centres each lane in its eye during training, so the host needs only to keep its lanes within 3 words of skew of each other (Link note, section Physical layer).

In outline, training runs as follows. Each end sends training sequences that carry its epoch, its started flag, an acknowledgement of the peer's flag and a ready bit. Each receiver sweeps its delays, centres, aligns and deskews on them, and both ends switch to frames once both are ready. Either end asks for a retrain by sending training sequences again. The Link note gives the sequences and the state machine.

Transactions
------------

The host sends WRITE, READ, TRIM, REG_READ and REG_WRITE in DATA frames. The link delivers each frame to the expander's transaction layer exactly once and in the order sent, and likewise in the other direction. Every WRITE, READ and TRIM completes exactly once, unless a restart of the host discards its completion (see Restarts). The expander only returns tags, so the host must keep its tags unique among its outstanding commands.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - Command
     - Answer
     - Status
     - Returned when
   * - WRITE
     - COMPLETE
     - OK
     - the record is in SDRAM (or the sector is all zero) and the map entry is written; info holds the free-granule count after the commit
   * -
     - COMPLETE
     - NO_SPACE
     - fewer granules were free than the record needs when the record was complete, not counting those of the sector's own earlier record; the sector keeps its earlier content and info holds the free-granule count (section Shared resources)
   * -
     - COMPLETE
     - NOT_READY
     - the map was being initialized; nothing was done
   * -
     - COMPLETE
     - RESET
     - a storage reset ended the command; nothing stored survives
   * - READ
     - READ_DATA
     - OK
     - the sector's 256 words, after its record passed its CRC; 256 zero words for a zero sector
   * -
     - COMPLETE
     - UNWRITTEN
     - the sector was never written since the last storage reset, or was trimmed; no data
   * -
     - COMPLETE
     - CRC_ERROR
     - the stored record failed its CRC or could not be decoded; no data. A record cannot be decoded when its header breaks the record layout of the Formats note (a version other than 1, a set bit in 31:12, a stream length of 0 or over 64, a raw stream not 64 words long, or lengths that do not match the record), or when a stream's words run out before its 256 bytes, a match names a history index that is not valid at its step, or a match runs past byte 255, even when its CRC passes
   * -
     - COMPLETE
     - NOT_READY, RESET
     - as for WRITE
   * - TRIM
     - COMPLETE
     - OK
     - the sector is unwritten and its granules are free, also when it was unwritten already
   * -
     - COMPLETE
     - NOT_READY, RESET
     - as for WRITE
   * - REG_READ
     - REG_RESP
     - OK, BAD_REQUEST
     - the register's value; BAD_REQUEST and zero data for an address outside the Register map note
   * - REG_WRITE
     - REG_RESP
     - OK, BAD_REQUEST
     - after the register is written; BAD_REQUEST for an address outside the map, with nothing written
   * - other
     - COMPLETE
     - BAD_REQUEST
     - an unknown opcode, or a known one with the wrong length; the completion names opcode 0

A WRITE completion's info word is the free-granule count in bits 19:0. Every other info word is zero, except that of an event. A CRC_ERROR changes nothing stored. The sector is not repaired, so a later READ fails again unless the fault was on the way from SDRAM, until the sector is written or trimmed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Event
     - Sent
     - Meaning
   * - STORAGE_RESET
     - after a core reset, once the map has been rewritten
     - every sector reads as unwritten and commands are served again
   * - EPOCH
     - as the first DATA frame after the drain that follows a host restart
     - info holds the host's new epoch
   * - RETRAIN
     - after every retrain that did not handle a restart
     - info holds the retrain count modulo 65,536

Credits
~~~~~~~

The expander grants 16 write slots, 32 commands and 4 register requests, as cumulative counts in LINK frames. A WRITE uses a write slot and a command, READ and TRIM a command, and a register request a register credit. The credits come back as follows:

- a write slot when the core has copied the sector out of its staging slot, or at once for an all-zero WRITE or one that ends without compression (NOT_READY, RESET);
- a command when its completion is pushed toward the link;
- a register credit when its REG_RESP is pushed toward the link.

A malformed WRITE (wrong length) is completed as opcode 0 with BAD_REQUEST and its write-slot credit is not returned. A host must therefore never send one. Any other transaction with an unknown opcode or a wrong length uses a command credit, which its BAD_REQUEST completion returns.

A host must never send beyond its credits. Such a frame is taken when its queue has room, and a WRITE also a staging slot, and is otherwise refused with a NAK (Link note, section Frames).

Order and collisions
--------------------

Every DATA frame carries one transaction, and the expander takes DATA frames only in the order they were sent. A frame whose transaction cannot be queued is refused with a NAK, and every later frame with it, until the host replays them (Link note, section Frames). Commands and register requests therefore enter their queues in the order sent, and a frame held back delays every frame behind it, whatever its class. From their queues on, commands and register requests travel apart, and the order between the two classes is free except as the section Registers states.

Commands to one sector take effect in the order the host sent them. Commands to different sectors take effect in any order. The order of completions is free, with one exception: the completions of WRITEs and TRIMs on one sector come in the order sent, also when a storage reset ends them with RESET or NOT_READY. Any command sent after the host has received the completion of another sees that command's effect, whatever the sectors.

The table gives the outcome when the second command is sent before the first completes, on the same sector.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - First
     - Second
     - Outcome
   * - WRITE a
     - WRITE b
     - both complete in order, each with OK or NO_SPACE; the sector holds b, or a if b gets NO_SPACE, or its earlier content if both do.
   * - WRITE a
     - READ
     - the READ returns a. If the WRITE gets NO_SPACE, it returns the earlier content.
   * - READ
     - WRITE a
     - the READ returns the content before a; the WRITE completes OK or NO_SPACE, possibly before the READ completes.
   * - WRITE a
     - TRIM
     - both complete in order, the WRITE with OK or NO_SPACE and the TRIM with OK; the sector is unwritten.
   * - TRIM
     - WRITE a
     - both complete in order, the TRIM with OK and the WRITE with OK or NO_SPACE; the sector holds a, or is unwritten if the WRITE gets NO_SPACE. The WRITE can get NO_SPACE even when the granules that the TRIM releases would make room (see Shared resources).
   * - TRIM
     - READ
     - the READ gets UNWRITTEN.
   * - READ
     - TRIM
     - the READ returns the content before the TRIM; the TRIM completes OK, possibly first.
   * - READ
     - READ
     - both return the same content, in either order. Each READ fetches the record and checks its CRC on its own, so a record damaged in SDRAM gives CRC_ERROR to both, while a fault on the way from SDRAM gives CRC_ERROR only to the READ whose fetch it hits.
   * - TRIM
     - TRIM
     - both complete OK; the sector is unwritten.

A WRITE refused with NO_SPACE ends like a commit that changes nothing, and the commands behind it on its sector go ahead as if it had not been sent. An all-zero WRITE is stored without a record, and READ returns zeros for it with OK, the same as for a written record of zeros.

Shared resources
~~~~~~~~~~~~~~~~

The two engines and the two decoders are shared by all sectors, and the SDRAM channels by all traffic, so commands on different sectors only delay each other.

READs are served in rotation over the 32 commands in flight, and so are the commits of WRITEs and TRIMs, with READs and commits taken in turn when both are waiting. Once the commands ahead of a READ on its sector allow its lookup, at most 31 other READs are taken by the rotation before it. READs that had already been picked and were waiting for a map read when it became ready can go first. On an otherwise idle store the READ starts within 153 µs, or within 86 µs when only the owners of the four map reads out were waiting (specification, section Pick order). A WRITE or TRIM whose turn to commit has come commits after at most 31 other commits. READs of one sector can share one map read when their entry is not cached, and the order in which they complete stays free.

Granules are taken for a WRITE once its record is complete, in the order the records complete rather than the order sent. When the store is nearly full, which of two WRITEs to different sectors gets NO_SPACE is free. An overwrite needs its new granules before the sector's earlier record is released, so it can get NO_SPACE even when the earlier record is as large. An all-zero WRITE and a TRIM take no granules and never get NO_SPACE.

A TRIM or WRITE releases the granules of the sector's earlier record in the same operation of the storage unit as its commit, and no allocation starts before that operation ends. A WRITE sent after the host has received that completion can therefore use the released granules. For a WRITE sent before the completion arrived, the order is free. This holds on one sector too, because a WRITE's granules are taken without waiting for the commands ahead of it, while a TRIM or overwrite ahead of it commits only after the commands ahead of that. For example, with 5 granules free, a TRIM of the sector's nine-granule record waits behind a READ of the sector that is still fetching, and an incompressible WRITE of the sector sent behind the TRIM completes its record first. The WRITE gets NO_SPACE, and the sector ends unwritten.

The info word of an OK WRITE completion is the free-granule count just after its own commit. That of a NO_SPACE completion is the count when the refused WRITE finishes in its turn on the chain, so it also counts granules that commands ahead of it released after the refusal. In the example above it is 14, more than the record needed. Completions on different sectors arrive in any order, so successive info words need not step in the order they arrive.

A refresh that falls due waits for the SDRAM burst in flight and then goes ahead of every waiting request of its channel. It delays reads and writes and changes no outcome. The case ``idle_read_worst`` reads each record at twelve phases of the refresh timer, so that a refresh meets at least one read of each while its record is fetched, and every read must still end within 8 µs.

Storage resets and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the all reset the map is written to unwritten, which takes about 8 ms (the specification, section Initialization). The host's first epoch is a restart for the expander, whose recorded peer epoch was cleared, so the link drains until the map is written. No credit is granted and no command can be sent meanwhile, and the drain ends with the EPOCH event.

If SDRAM read calibration fails, the map is never written and the drain does not end. The link trains but grants no credit in any class, registers included, and sends no EPOCH event until the next all reset.

A core reset alone, which only the register command makes, is a storage reset. Its outcome for each command depends on when the command reached the core:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Answer
   * - in the core when the reset started, its command queue included
     - RESET
   * - reaching the link while the queue is held, from a few core cycles before the reset until one core cycle and two rx cycles after it
     - not taken by the link, replayed by the host later
   * - taken by the link after the reset ends and before the STORAGE_RESET event, about 8 ms
     - RESET or NOT_READY, nothing done either way
   * - taken after the STORAGE_RESET event
     - served; every sector reads UNWRITTEN until written

A command taken before the STORAGE_RESET event was pushed can complete with RESET or NOT_READY after the event has arrived.

The reset logic closes the command queue toward the link before it asserts the core reset and opens it again in the cycle after the reset ends, so the link takes no command in any cycle of the reset (specification, section Storage reset). A command that the link took just before the hold reached it is in the queue, which a core reset keeps, and ends with RESET like the others there. The core ends the commands of its drain with RESET and the later ones with NOT_READY until the map is written, so in the order the link took them, every RESET comes before every NOT_READY.

Completions already pushed before the reset are still sent, so a WRITE may complete OK and its data then be lost by a storage reset that follows. The STORAGE_RESET event tells the host that every sector is now unwritten, whatever completions came before it.

Register requests are served throughout a storage reset. A second storage reset before the STORAGE_RESET event of the first starts the sequence again. Only one event is sent, once the map has been written after the last reset.

FREE_GRANULES keeps its value from before the reset until the map is written and then reads the full count. STATUS bit 0 is clear from the reset until the map is written, but a read sent just after the CONTROL write can still find it set, because the request crosses to the core as a pulse. The host should therefore wait for the STORAGE_RESET event rather than poll the bit.

When the host restarts during a storage reset, the STORAGE_RESET event is kept through the drain of the restart and sent right after the EPOCH event (Link note, section Started flag and epoch).

Registers
~~~~~~~~~

The registers are in the Register map note. Register requests are executed one at a time in the order sent, and their REG_RESPs come back in that order, so a REG_READ sent after a REG_WRITE reads the written value even when it is sent before the REG_RESP arrives.

A register write takes effect in the management domain in the cycle its REG_RESP is pushed, and in the core and link within one mgmt cycle and four of their own cycles after that, 65 ns at most. The storage reset of CONTROL bit 0 is the exception. Its core reset waits for the command queue's hold to reach rx and come back, and starts within 129 ns (specification, section Storage reset). A REG_RESP takes at least 40 ns to reach the host (two tx cycles of crossing and a four-word frame) and a command at least 60 ns to reach the core (a three-word frame, the receive pipeline and the crossing), so any command sent after the host has received a REG_RESP sees that write. The order between a register write and commands sent before its REG_RESP arrives is free. Past the link, register requests and commands travel in separate queues and do not wait for each other.

A CONTROL write with both bits set starts both resets. Its REG_RESP is sent in every case, because it is pushed before either reset takes effect.

The counters and FREE_GRANULES lag the core. A completion is counted about four mgmt cycles (80 ns) after the core pushes it, and FREE_GRANULES passes a snapshot crossing, under 0.3 µs in all. A read therefore includes every completion that reached the host at least 0.5 µs before it sent the REG_READ. For later completions, and for commands still in flight, the order is free. Each register crosses on its own, so two registers read in turn are not one snapshot of the core.

The flash loader uses only the SPI pins and the register pool. Commands, their latency and their rate are unaffected by it, except that register credits are shared. An update takes effect only when the device is next configured, which is an all reset. Every erase or program that touches the golden region (0x800000 to 0xFFFFFF, the specification, section Flash layout) is refused and reaches the flash as no command at all. How the refusal shows in the registers is in the Register map note.

The loader takes one command at a time. While FLASH_STATUS bit 0 is set, a FLASH_COMMAND write is dropped and sets bit 2, and writes to FLASH_ADDRESS and FLASH_DATA are answered OK and ignored.

A flash command that the sequencer has taken is finished whole through a mgmt reset and through the all reset of a PLL unlock, and one it has not yet taken is dropped by either. Power-on and ``rst_n`` reset the sequencer itself and can cut a command short. After a mgmt reset, FLASH_STATUS bit 0 and STATUS bit 6 read set for 32 mgmt cycles (640 ns), and then for as long as the sequencer runs a command it had taken. A flash register write taken in that time is handled as while the loader is busy: a FLASH_COMMAND is dropped and sets FLASH_STATUS bit 2, and FLASH_ADDRESS and FLASH_DATA writes are ignored. In ``meet_loader_reset`` a FLASH_DATA write queued behind the CONTROL write is ignored, and the page program started before it programs the page it was given.

Restarts and retrains
~~~~~~~~~~~~~~~~~~~~~

A retrain in mid-traffic loses nothing. Frames that were acknowledged stay taken, and frames that were not are replayed, from the replay buffer at either end, and those taken before are dropped as replays. Each command and register request is therefore executed exactly once. The core goes on working through the retrain. Staged writes commit and completions queue, and they are sent once the link is up again, after the frames being replayed. A RETRAIN event follows. Reads in flight are delayed by the retrain, up to 1 ms.

Our receiver trains only on training sequences. When the host sees our training marker, it must therefore break off the frame it is sending and send training sequences until both ends are ready again. The frame it broke off is replayed like any other. A host that instead finishes a long frame can lock on our sequences before the frame ends and go on sending frames, and the link then never comes up. This happens in particular when the host's forwarded clock stops, because the host's receiver trains while its transmitter is held. We declare the clock lost within 2.6 µs and apply the rx reset when the clock returns. In the top-level testbench the link was up again about 49 µs after the clock returned, with every acknowledged write kept.

When the host restarts (a new epoch or its started flag), the expander drains. It takes no command and grants zero credits in every class until every command taken before has finished and every completion and register response from before has been discarded. Stored data is kept. A command that the expander had taken before the restart has taken effect by the end of the drain, and one it had not taken never takes effect. The host cannot tell which, because it saw neither completion. After the drain the counts start from the full pools, 16, 32 and 4, and the first DATA frame is the EPOCH event.

When the expander restarts (the all reset), the host sees the started flag in training, in the same training sequence as the expander's new epoch, and handles the restart once on its side. Training sequences sent before the epoch is drawn carry epoch 0 and show neither the started flag nor ready. Every stored sector is lost. The expander grants credits only after the map is written, and every sector then reads UNWRITTEN.

Resets seen at the ports
------------------------

No port takes a transfer while the logic behind it is in reset. A writer learns of a reset on the far side of a crossing through a two-flop level, so the rule holds from the writer's third edge after that reset asserts. The command queue is the exception that is closed earlier: a storage reset asserts only after the queue's hold has been seen in rx, so the link takes no command at any rx edge of a core reset (section Storage resets and initialization). The table gives what the host sees during each reset alone, and what an access in the first cycle after that reset ends gets.

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Reset
     - Caused by
     - Seen by the host during the reset
     - First access after the reset ends
   * - all
     - power-on, ``rst_n``, unlock of PLL A, B or C, reconfiguration
     - link down, then training with our started flag; all stored data lost
     - no command can be sent until the map is written, because no credit is granted; then the EPOCH event, and every READ gets UNWRITTEN
   * - mgmt
     - register command
     - register requests not taken, replayed by the host, and frames sent behind them delayed with them; commands otherwise unaffected; a flash command the sequencer has taken is finished, one not yet taken is dropped
     - a register request queued before the reset is answered after it, with reset values; counters count from zero; FLASH_STATUS can read idle for four mgmt cycles (section Registers)
   * - core
     - register command
     - frames with commands not taken; commands in flight complete with RESET
     - RESET or NOT_READY until the STORAGE_RESET event, with nothing done (section Storage resets and initialization)
   * - rx
     - retrain, lost forwarded clock
     - our transmitter sends training sequences; nothing the host sent and saw acknowledged is lost
     - the first frame after training is taken if its number is the next expected; an earlier one is dropped as a replay and acknowledged
   * - tx
     - retrain
     - training sequences instead of frames; the frame being sent is abandoned
     - replay from the first unacknowledged frame, then new frames and the RETRAIN event; no completion is lost

A retrain resets both rx and tx at each end, because each transmitter follows its receiver's training state machine (Link note, section Training state machine). A core reset ends with the STORAGE_RESET event, about 8 ms after the reset is released. The mem domain has no reset of its own, so it is reset only with everything else.

Meeting points and their checks
-------------------------------

The table lists every place where requests meet on one address or resource, the section above that gives the outcome, and the testbench case that checks it. Where the last column says none, the outcome was read from the RTL and no test checks it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Meeting
     - Section
     - Checked by
   * - two commands on one sector, each order of WRITE, READ and TRIM
     - Order and collisions
     - ``write_trim_read_interleave``, ``random_traffic`` and ``same_sector_writes`` (``make test-core``), which compare each READ with the content when it was sent and each WRITE and TRIM completion with the order sent; the same-sector burst of ``make test-top``
   * - a WRITE refused with NO_SPACE and a command behind it on its sector
     - Order and collisions
     - ``meet_full_store`` (``make test-top-full-store``), an overwrite refused on a full store with a READ and an all-zero WRITE behind it; ``refused_write_then_read`` (``make test-core``), WRITE a committed, then a refused WRITE b and a READ that must return a after the refusal
   * - a TRIM held behind a READ, and a WRITE of the same sector on a nearly full store
     - Shared resources
     - ``trim_then_write_full`` (``make test-core``), the WRITE refused before the TRIM releases its 9 granules, info 14
   * - completions with RESET or NOT_READY of two updates of one sector
     - Order and collisions
     - ``meet_reset_order`` (``make test-top-reset-order``), WRITEs to two sectors and then TRIMs to the same sectors around a storage reset, so that updates are ended in the table, in the drain and while the map is rewritten; each sector's completions must arrive in the order sent, whatever their status
   * - two READs of one record, damaged in SDRAM or on its way from SDRAM
     - Order and collisions
     - ``corrupt_record`` (``make test-top-units``), two READs of each damaged record sent in one burst, both CRC_ERROR; ``fetch_fault_one_read`` (``make test-core``), a word damaged on its way out in one of two fetches, one READ with CRC_ERROR and the other with the data
   * - WRITEs on different sectors meeting a nearly full store
     - Shared resources
     - ``fill_to_full`` (``make test-core``), one write at a time; ``meet_full_store`` (``make test-top-full-store``), which fills the store with up to eight writes in flight and accepts NO_SPACE for any of them
   * - a TRIM or overwrite releasing granules, and a later WRITE
     - Shared resources
     - ``stack_fallback`` and ``stack_full_during_commit`` (``make test-core``); ``meet_full_store`` (``make test-top-full-store``), a WRITE on a full store sent after an all-zero overwrite or a TRIM has completed
   * - refresh and reads
     - Shared resources
     - ``idle_read_worst`` (``make test-top-units``)
   * - READs ready at once, and READs of one uncached sector meeting one map read
     - Shared resources
     - the ``READ_PICK`` run of the pipeline model (``make model``), which checks the bound of ENTRIES-1 rotation picks on a table of three, the priority of released waiters and one map read for the READs of one sector, and the ``ONE_FILL`` run, in which a full fill list holds back a commit; core cases ``commands_meet_fill``, ``landed_read_waits``, ``read_pick_bound``, ``pipe_released_waiter_passed`` and ``pipe_commit_held_full_list`` (``make test-core``). In ``pipe_released_waiter_passed`` a READ in a high entry (24 or above) joins a fill while the entries below it are kept full of ready READs, and it must be the first READ picked after the release. In ``pipe_commit_held_full_list`` four READs of uncached sectors fill the list and a TRIM of a fifth must not start its commit until a slot is released. In every core case no READ or commit may start while all four slots are in use
   * - a WRITE whose turn to commit has come, and commits of other sectors
     - Shared resources
     - ``pipe_write_behind_trims`` (``make test-core``), TRIMs to new sectors sent without a pause while a WRITE waits in entry 31, which must complete before the last TRIM. In every core case a ready commit is passed by at most 31 commit picks, and at most 32 READ picks are taken while it is ready. Every run of the pipeline model checks the bound of ENTRIES-1 commit picks, but none reaches a commit that a lowest-entry pick would pass more often
   * - a storage reset while a map read is out
     - Storage resets and initialization
     - the ``STORAGE_RESET`` run of the pipeline model (``make model``), two commands and one reset; core case ``reset_with_fill_out``
   * - commands in flight and a storage reset
     - Storage resets and initialization
     - ``core_reset_mid_traffic`` and ``reset_at_intake`` (``make test-core``), the second with the reset started at each cycle of one READ's or WRITE's way from the queue into the table; ``reset_storage`` (``make test-top-reset-kept``) with a READ as the reset ends, the storage reset of ``make test-top-resets``; ``meet_reset_flood`` (``make test-top-reset-flood``), READs sent without a pause for 200 µs after the CONTROL write, which end with RESET, then NOT_READY, and are then served, with no command taken from the queue during the reset
   * - a command offered to the queue around a storage reset
     - Storage resets and initialization
     - ``push_during_reset`` (``make test-core``), a WRITE let go at a swept rx edge from three before the queue's hold rises to sixteen after it and a READ of its sector behind it, with the hold raised at four phases of the rx clock; no command may be taken at any rx edge of the reset, each must end with RESET if pushed before the reset and with NOT_READY if pushed after it, and a WRITE offered as the reset ends must be taken within five rx cycles; the port check of the top-level testbench, at every rx edge of the core reset in every top-level case
   * - a second storage reset before the first one's event
     - Storage resets and initialization
     - ``meet_storage_twice`` (``make test-top-meetings``), the second reset 200 µs into the rewrite of the first
   * - a host restart during a storage reset
     - Storage resets and initialization
     - ``link_host_restart_storage_event`` (``make test-link``), at the link alone; ``meet_restart_storage`` (``make test-top-meetings``), a host restart 50 µs into the rewrite after a storage reset
   * - two register requests in turn
     - Registers
     - ``meet_registers`` (``make test-top-meetings``), reads of SCRATCH sent behind writes to it before any answer
   * - a register write and commands
     - Registers
     - ``meet_storage_twice`` (``make test-top-meetings``), a READ sent as soon as the REG_RESP of a storage reset arrives must get RESET or NOT_READY
   * - a counter or FREE_GRANULES read and completions
     - Registers
     - ``meet_registers`` (``make test-top-meetings``), WRITES and FREE_GRANULES read 0.5 µs after each of four WRITE completions; FREE_GRANULES read with the core idle in ``make test-top``
   * - a CONTROL write with both bits set
     - Registers
     - ``meet_control_both`` (``make test-top-meetings``), in mid-traffic
   * - register requests and a mgmt reset
     - Resets seen at the ports
     - ``reset_mgmt`` (``make test-top-reset-kept``), with a request queued behind the reset and one sent as it ends; ``make test-mgmt``
   * - flash commands and a mgmt reset or PLL unlock
     - Registers
     - ``make test-handoff`` (random commands against source resets), the unlock of each PLL in a page program of ``make test-mgmt``; ``meet_loader_reset`` (``make test-top-loader-reset``): a FLASH_DATA write queued behind the mgmt reset leaves the page program in progress unchanged
   * - flash register writes while the loader is busy
     - Registers
     - ``meet_registers`` (``make test-top-meetings``) for FLASH_COMMAND and FLASH_ADDRESS, ``meet_loader_busy`` for FLASH_DATA, whose ignored word must not reach a later page program
   * - commands in flight and a retrain
     - Restarts and retrains
     - ``reset_rx`` and ``reset_tx`` (``make test-top-reset-kept``), the dead lane of ``make test-top-errors``, ``link_retrain_staged_writes`` and ``link_tx_reset_mid_frame`` (``make test-link``)
   * - commands in flight and a host restart
     - Restarts and retrains
     - the host restarts of ``make test-top-resets`` and ``make test-link``
   * - commands in flight and the all reset
     - Restarts and retrains
     - ``reset_all`` and ``reset_pll_a``, ``reset_pll_b``, ``reset_pll_c`` (``make test-top-reset-all``), each in mid-traffic; the board reset of ``make test-top-resets``, sent with no command in flight
