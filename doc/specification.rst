Specification
=============

The expander keeps 262,144 host sectors of 1 KB in 128 MB of SDR SDRAM on two 32-bit channels. A WRITE arrives over the LVDS link into a staging slot, one of two compression engines turns it into a record, the record is written to free granules on both channels, and the sector's map entry is written before the write completes. A READ looks the entry up, fetches the record, decodes it while its CRC is checked and sends the sector back. The bit-exact formats are in the Formats note and the module boundaries in the Unit interfaces note. The link layer is in the Link note, the pins in the Pin plan note and the registers in the Register map note. This note gives the rest of the design as it will be built, and the budgets that size it.

Sector pipeline
---------------

The core keeps a table of commands in flight with one entry for each of the 32 command credits, so it never refuses a command from the queue. Each entry holds the opcode, tag, sector, staging slot and the command's progress, and for a WRITE the info word of its completion, latched at its commit or refusal.

A new command to a sector that already has commands in the table is chained behind the newest of them (the chain tail), and the rules below hold over the whole chain ahead of a command, not only the command directly ahead:

- A WRITE is compressed at once, whatever is ahead of it. It commits only after every earlier command of its sector has committed (WRITE or TRIM) or finished its record fetch (READ).
- A TRIM is treated as a write that needs no engine, and an all-zero WRITE as a TRIM that maps the zero state. Both commit under the same rule.
- A READ looks the map up only after every earlier WRITE or TRIM of its sector has committed. It does not wait for a READ ahead of it.
- A WRITE refused with NO_SPACE finishes in its turn on the chain, and then counts as committed for the commands behind it.
- Commands on different sectors, and the two engines, run in any order.

Each entry keeps three summaries of itself and of every command ahead of it: all committed or fetched (for a commit), all WRITEs and TRIMs committed (for a READ's lookup), and no WRITE or TRIM left (for the completion of a WRITE or TRIM). An entry sees the summaries of the command directly ahead through the hazard scan, which visits one entry a cycle and copies them a cycle after it reads them. A summary only grows while its entry lives, so a late copy is safe (rule P12 of the Protocol models note).
- A WRITE or TRIM completes only after every WRITE or TRIM ahead of it has completed. A sector command that is ended at intake (RESET in the drain after a storage reset, NOT_READY while the map is written) joins the chain all the same, so it cannot overtake an update sent before it.

A WRITE or TRIM looks its map entry up when the command ahead of it has committed or finished its fetch, to learn which granules it frees, and commits straight after. A commit writes the new map entry into the map cache, queues the same entry to SDRAM (write-through) and returns the old record's granules to their stacks. The command completes when the done event of that map write comes back. A READ that waited on the commit looks the map up only after the SDRAM map write has been queued. Requests of one channel complete in order, so a miss on that entry returns the new value.

The allocator takes a write's granules once the engine's whole record is in its record buffer, because the record's length is known then. Granules are taken in the rotation and with the fallback of the Formats note, section Allocation. A write whose granules cannot be had completes with NO_SPACE in its turn on the chain and changes nothing. Its record is dropped. The free-granule count counts a granule as free from its push until its pop.

Stages
~~~~~~

The core is built as stages that pass work to each other through registers. A stage's state is decoded only into its own outputs, and every event that changes the table comes from a register of one-hot hits, so no cycle runs from the decode of one state machine into all 32 entries.

.. list-table::
   :header-rows: 1
   :widths: 20 50 12

   * - Stage
     - Registered at its output
     - Cycles
   * - command register
     - the command from the queue, and its sector compared with the 32 table sectors
     - 1
   * - free entry
     - the free entries of the table, leaving out the entry being entered, then the lowest of them
     - 2
   * - chain register
     - the free entry, the sector's newest command (the chain tail), the state and status the command enters with
     - 1
   * - done events
     - both done queues, taken every cycle and decoded by kind, a map read by its fill slot, apart from the storage unit
     - 1
   * - table events
     - one vector of hits for each kind (read started, commit, record written, refused, record fetched, staging slot read out, pop, waiting set, waiting cleared, priority set), and one finish vector for each of its four sources (storage unit, map write, decoder 0, decoder 1), each with its own status
     - 1
   * - readiness
     - the entry that can start a lookup, commit, be refused or complete, one-hot for each kind. For a lookup or a commit it is the lowest ready entry with a priority mark, else the first ready entry after the one of its kind picked last (section Pick order), for the others the lowest ready entry
     - 1
   * - picks
     - the index of that entry, and whether there is one
     - 1
   * - storage unit
     - one operation at a time: a READ's lookup and record requests, a commit's lookup, cache write, map write and frees, the resume of a landed map fill, an allocation, a stack fill or spill
     - by operation
   * - stack registers
     - each stack's count, top, spill count, unused count and flags, written from its own registers under a decoded stack number
     - 1
   * - completion stage
     - the completion word of the picked entry, then the pop
     - 3 and a wait of 3
   * - decoder requests
     - each decoder's next granule, its arrival and its bank
     - 1

A pick therefore shows the table as it was two cycles earlier, and an event reaches a pick four cycles after the stage that raised it. The storage unit waits three cycles after each operation before it acts on a pick again, and the completion stage three cycles after each pop. A pick is then never one of an entry that the stage has already moved on, and readiness only grows otherwise, so an older pick is still a legal one.

The command register takes the next command from the queue only after its command has entered the table, so its compare with the table sectors always includes every earlier command. One command every three core cycles is far above the rate the link can bring.

The completion stage picks a finished entry, loads its completion into a register, pushes it and raises the pop. The pop reaches the table in the next cycle. It clears the entry, cuts it out of its chain and makes the command ahead of a leaving tail the new tail. A command enters the table in the cycle after the chain register is loaded, and it must see every tail as it will be then. The completion stage therefore does not pop while the chain register is full, and the chain register is not loaded in the cycle of a pop or the cycle after. The pop and a staging slot's release are applied to the table during a storage reset too, because the completion or the slot has already left.

The free entry is picked from the table two cycles before the chain register is loaded. The entry that the chain register holds is left out of the pick, and the chain register is never loaded in the cycle after a command enters the table, because the command register is empty then. A freed entry is therefore taken two cycles late at worst, and an entry in use is never taken. An assertion in the scheduler checks the second point in simulation.

The storage unit moves an entry only through the event registers. A READ's lookup raises "read started" or, for a zero or unwritten sector, its finish. A commit raises "commit" when its map write is queued. A refused allocation raises "refused", which makes the entry ready to complete with NO_SPACE in its turn. A lookup that misses or finds its sector in the fill list raises "waiting set", and the release of a fill raises "waiting cleared" for its owner and every waiter and "priority set" for every waiter. Every event names its entry by a one-hot register loaded with the entry's index, so no index is decoded on the way into the table.

The storage unit reads from registers wherever it meets a RAM without an output register or another stage:

- the map cache ways are read through the block RAM's output register, two cycles from the set to the row, and their tags are compared two bits at a time into flags, with the hit formed a cycle later;
- the old record's granules are shifted out of a register, one for each fetch or free;
- a landed map entry is shifted from its fill slot's bank area into a register beat by beat when its operation resumes;
- the picked stack's count, spill count and next unused granule are registered with the pick, and a fill ends with one idle cycle so that they see it;
- a stack fill takes both words of a bank read into registers before it writes them;
- its bank reads are decided a cycle ahead, and its map and spill words reach record buffer 0 a cycle after it decides them.

The pipeline has these stalls and no others:

- a command whose map entry misses, or whose sector is in the fill list, waits for that fill without holding the storage unit (section Map misses);
- the read pick and the resume of a landed READ wait while no decoder or no output slot is free, and no READ or commit is started while every fill slot is in use;
- a request to SDRAM waits while 15 of the channel's requests are outstanding, and the done stage, which never waits, makes room;
- the storage unit runs one operation at a time, and a fill is written into the cache only by the resume of its own operation, so a lookup never meets a cache write and needs no bypass from it;
- a commit waits while the previous map write is in flight, because the map buffer holds one entry;
- the storage unit waits three cycles after each operation and the completion stage three cycles after each pop, until the picks include their events;
- the completion stage does not pop while the chain register is full, and the chain register is not loaded while a pop is decided or on its way to the table;
- an engine's record output waits for room in its record buffer, a written record waits for its engine's hold register to be empty, and an allocation waits while the preferred stack's on-chip buffer is being refilled from SDRAM. The allocation issues that fill itself, as a commit's frees issue the spill of a full stack buffer, so neither waits on another operation of the storage unit;
- a decoder waits for a free output slot, and the record fetch of a READ waits for room in the record banks;
- the core waits when the completion queue is full.

There is no bypass in the table or the picks. The only bypasses are inside the units: the decoder's copy bypass for the last two cycles and the replay of the Link note.

An all-zero WRITE (``zero`` set in ``command_t``) frees its staging slot as soon as the core takes it and enters the table ready to commit, like a TRIM. It commits the zero state under the chain rules. A READ of a zero sector takes an output slot and marks it zero, so the slot reads as 256 zero words at the tx port without being written.

A READ of a stored sector fetches its granules into the record banks. The distribution pass moves the record, two words a cycle in record order, into the decoder, which checks the CRC on that path (``done_status``). Decoding starts once every stream has its first words. The READ_DATA completion is pushed only when the decoder reports OK. A CRC or format error completes the READ with CRC_ERROR and releases the output slot unsent. A decoder that stops early on a format error still waits until every granule of the record has arrived, so a READ never finishes, and no command behind it commits, while its fetch runs.

Map misses
~~~~~~~~~~

A lookup that misses the map cache does not hold the storage unit for the SDRAM map read. The unit keeps a fill list of four slots. A miss puts its map read into a free slot and the unit returns to idle, so other READs, commits, allocations and stack work go on while the read is out. A slot holds:

.. list-table::
   :header-rows: 1
   :widths: 20 62

   * - Field
     - Contents
   * - valid
     - the slot is in use
   * - landed
     - the done event of its map read has arrived
   * - sector
     - the sector whose entry it fills
   * - owner
     - the table entry of the operation that missed
   * - resume
     - what the owner goes on with: a READ's decision, or a commit and the engine whose hold has its record
   * - waiters
     - one bit for each table entry that found the sector in the list

Each slot reads into its own area of the channel's record bank, and the map read's tag names the slot. Up to four fills can therefore be out at once, and a landed entry waits in the bank until its owner resumes. The areas are apart from those of the record fetches, so a landed fill never takes room from a READ.

Four slots cover the target. The spread case misses on about 600,000 lookups a second (two lookups a sector pair, 96% of them missing). A map read takes 0.33 µs on an idle channel and about 3.6 µs behind 15 requests of 32 words, so 0.2 to 2.2 fills are out on average.

Every operation that reads a map entry checks the list before it looks at the cache:

- When its sector is in a slot, landed or not, the operation does not look the cache up and issues no map read. It sets its bit in that slot's waiters, raises "waiting set" for its entry and returns the unit to idle.
- Otherwise it looks the cache up. On a hit it goes on as before. On a miss it takes a free slot, issues the map read with the slot's tag, raises "waiting set" for its entry and returns the unit to idle.

A sector is therefore in one slot at most, and it is never in the cache while it is listed, because only its own fill or a commit of it could put it there. In this release only READs of one sector meet in the list, because the hazard chains hold a commit back until every earlier command of its sector has committed or finished its fetch, and a READ behind a commit until the commit's map write is queued. The rule covers every operation all the same, because the deduplication upgrade lets a command change another sector's entry, and the list is then that entry's lock.

A READ or commit is started from idle only while a slot is free, so a miss never finds the list full. An allocation, a refusal and stack work take no slot. Every operation of this release reads one map entry and so needs one slot at most. A commit of the deduplication release that reads a second sector's entry can miss twice, and the free slot at its start does not cover the second miss. That release must settle it. An entry marked waiting is ready for no pick. Its mark reaches the picks through the event registers, and the unit's three-cycle wait after each operation keeps it from acting on a pick made before the mark arrived.

The done event of a map read sets its slot's landed flag. In idle the unit takes landed slots before any pick, lowest slot first (section Pick order). A landed READ resumes only when a decoder and an output slot are free, as a new READ pick needs. Until then it waits, and a landed commit or other work goes ahead of it. A READ reserves its output slot and its decoder in S_RD_DECIDE, when it starts its fetch, whether it was picked or resumed. The busy flags of the decoders and the output slots are registers set in the cycle after that start, and idle reads them there. The three-cycle wait after each operation comes before a resume as before a pick, so the flags always include the unit's own last start, and a decoder is never taken twice.

The resume does not check the fill list, because its own slot still lists the sector. It does the lookup again, and it always misses. The victim way is chosen then, from the set as it is at that time. The landed words are shifted from the slot's bank area into the cache, the set is read again and hits, and the operation goes on as after a hit (to S_RD_DECIDE or S_CM_CACHE). The slot is released with that cache write. In the same cycle "waiting cleared" is raised for its owner and every waiter, and "priority set" for every waiter. A priority mark makes its entry a pick ahead of the rotation and is cleared when the entry is picked (section Pick order). A waiter normally hits then. One whose line has been evicted meanwhile misses and takes a slot of its own, or joins the slot that lists its sector again.

Pick order
~~~~~~~~~~

After its three-cycle wait, the storage unit in idle takes the first of these that it can act on:

1. a stack spill that is due;
2. a landed fill slot, lowest slot first, a landed READ only while a decoder and an output slot are free;
3. the allocation of an engine whose record is complete (``wr_full``);
4. the READ pick or the commit pick;
5. the refusal pick;
6. a stack fill.

The READ pick can be taken while a decoder, an output slot and a fill slot are free, and the commit pick while a fill slot is free. When both can be taken, a one-bit toggle chooses. After acting on a READ pick the unit prefers the commit pick, and after a commit pick the READ pick. When only one can be taken, it is taken and the toggle follows it. Allocations come ahead of both picks. READs of an unwritten sector end at their lookup, and a stream of them can otherwise keep a READ ready every time the unit is idle, so an engine with a complete record would wait for ever. The alternation keeps READs and commits from starving each other in the same way.

The READ pick and the commit pick are each round robin over the command table. Each takes the lowest ready entry of its kind above the entry of its kind picked last, and the lowest ready entry when there is none above. Ahead of the rotation, each takes the lowest ready entry of its kind that has a priority mark, clears the mark and leaves the entry picked last as it was. An operation that misses or joins a fill's waiters has been picked. A landed fill resumes without a pick. The refusal and completion picks stay lowest first.

Once an entry is ready, at most 31 other entries (ENTRIES-1) are taken by the rotation of its pick before it. Picks of entries with a priority mark are not counted. Each rotation pick made from readiness that includes the entry lies between the entry picked last and it, so the pointer moves towards it and never past it, and a priority pick does not move the pointer. One pick made from readiness of the cycles before it became ready can come first, which gives 31 and not 30. An operation that misses waits for its fill and then for at most three other resumes, because no READ is picked while a landed one lacks a decoder or an output slot. One that joins waiters waits for the fill and then for the priority picks of lower entries. Neither goes back into the rotation, so its bound does not start again.

In time, a READ holds a decoder from its start until its record is decoded. Two READs started together share the channels, which deliver two words per 7.5 ns, 2.96 words a core cycle, where two distribution passes take four. Each pass then reaches record word 194 after 131 cycles, 1.46 µs, and a record time on an otherwise idle SDRAM is 4.77 µs (0.33 µs to the first granule, 1.46 µs to word 194 and 2.98 µs of decoding, section Idle-read latency). Before a ready READ starts, each READ taken by the rotation ahead of it can start, and so can each READ that had been picked and had not yet started when it became ready (the owners and waiters of the fills then out). There are at most 31 of each, because a table position between the pointer and the READ can hold a READ of the second kind and, after it leaves, one of the first. That is 62 starts and its own on two decoders, behind the two records already being decoded, so the READ starts within 32 record times, 153 µs. When no READ but the owners of four fills was waiting as it became ready, the count is 35 starts and 18 record times, 86 µs. The output slots do not lower this. Four slots, each held for about 6.2 µs up to the commit of its READ_DATA frame, serve a READ every 1.54 µs, and the decoders one every 2.4 µs. The 153 µs leaves out the storage unit's own operations between decoder starts, channels busier than idle, and the 0.38 µs by which the measured idle read exceeds its estimate. The rate runs must report the worst time a READ was ready and not picked, against this figure. Under the lowest-entry pick of release 1.0 no bound held, and run L of the rate runs had a READ in entry 31 ready and not picked for 178 µs while 73 other READs started.

Between two commit picks the unit takes at most one READ pick, at most one allocation an engine (an engine's next record waits for its hold, which only its commit empties) and the resumes of landed fills. A ready commit is therefore reached after at most 31 other commits. Each holds the map buffer for its map write, 0.33 to 0.4 µs on an idle channel, so that is about 12 µs, plus the READ starts, allocations and resumes between them. Under a lowest-entry commit pick, a stream of TRIMs to new sectors, each sent as the credit of an earlier one returns, can keep a WRITE in entry 31 from committing for ever, while its record holds its engine.

Clocks
------

A 25 MHz oscillator (assumed) feeds three of the four PLLs of the LFE5U-85F. The settings below are what ``ecppll`` gives for these commands, and we keep them as given:

- PLL A: ``ecppll -i 25 -o 300 --clkout1 50``
- PLL B: ``ecppll -i 25 -o 90``
- PLL C: ``ecppll -i 25 -o 133.33 --clkout1 133.33 --phase1 162``

===  ========  =========  =========  ==========================  ==========================================
PLL  CLKI_DIV  CLKFB_DIV  VCO        CLKOP                       CLKOS
===  ========  =========  =========  ==========================  ==========================================
A    1         12         600 MHz    DIV 2, 300 MHz, tx edge     DIV 12, 50 MHz, mgmt
B    5         18         630 MHz    DIV 7, 90 MHz, core         unused
C    3         16         666.7 MHz  DIV 5, 133.33 MHz, mem      DIV 5, CPHASE 4, FPHASE 2, 133.33 MHz at
                                                                 162 degrees, SDRAM clock pins
===  ========  =========  =========  ==========================  ==========================================

Every PLL feeds back from CLKOP. PLL C's CLKOP has CPHASE 2 and FPHASE 0, so CLKOS is later by 2.25 VCO periods, 3.375 ns. In the top-level clock block that is ``SDRAM_CLOCK_SHIFT`` = 18 eighths of the VCO period. ``ecppll`` chose a 630 MHz VCO for PLL B. 720 MHz would serve as well, and we keep the tool's choice.

The device has exactly four EHXPLLL sites. A scratch placement with nextpnr-ecp5 0.11.1 placed three and four PLLs (``EHXPLLL: 3/ 4 75%`` and ``4/ 4 100%``) and failed on five, so one PLL stays spare.

======  ==========  ===================================================  =================================
Domain  Frequency   Source                                               Logic
======  ==========  ===================================================  =================================
rx      150 MHz     forwarded clock pad, ECLKSYNCB, CLKDIVF divide by 2  ``cmx_link_rx``
tx      150 MHz     PLL A CLKOP, ECLKSYNCB, CLKDIVF divide by 2          ``cmx_link_tx``
core    90 MHz      PLL B CLKOP                                          ``cmx_core`` and the engines
mem     133.33 MHz  PLL C CLKOP                                          ``cmx_sdram_ctrl``, both channels
mgmt    50 MHz      PLL A CLKOS                                          ``cmx_mgmt``
ref     25 MHz      oscillator pin                                       power-on counter, PLL inputs,
                                                                         flash sequencer (``cmx_flash_spi``)
======  ==========  ===================================================  =================================

The rx and tx clocks are the CLKDIVF outputs themselves, so every fabric port of a gearbox is on its own SCLK:

- rx: each IDDRX2F takes the 300 MHz edge clock on ECLK and ``rx_clk`` on SCLK. Its Q0 to Q3 outputs, the DELAYF controls and ALIGNWD (held low) are registered on ``rx_clk``.
- tx: each ODDRX2F, including the one that makes the forwarded clock, takes the 300 MHz edge clock on ECLK and ``tx_clk`` on SCLK. D0 to D3 come from registers on ``tx_clk``.
- SDRAM: address, command and DQM outputs use OREG, DQ outputs an ODDRX1F with both halves equal and the DQ output enables TSREG, on the mem clock. DQ inputs pass a DELAYF into an IDDRX1F on the mem clock. Each SDRAM clock pin is an ODDRX1F with D0 = 1 and D1 = 0, clocked by the 162-degree copy, which is its only load.
- Flash: the SPI sequencer runs on the reference clock itself, not on a PLL output, so that a PLL losing lock never cuts a flash command short. The SPI clock leaves through USRMCLK, driven by a sequencer register that toggles at most once a reference cycle (12.5 MHz). No fabric logic divides a clock.

Resets
------

Each domain has its own reset. The table expands the one in the Unit interfaces note, section Resets and crossings.

=====  ==================================  ==================================  ====================================
Reset  Cause                               Clears                              Keeps
=====  ==================================  ==================================  ====================================
all    power-on, ``rst_n``, unlock of      every domain but ref, crossing      nothing but the flash sequencer
       PLL A, B or C                       pointers too. A new epoch is
                                           drawn and the started flag set
ref    power-on, ``rst_n``                 flash sequencer (CS# high)          nothing
mgmt   register command (CONTROL bit 1)    registers, counters, flash loader   link and storage state, register
                                           registers, a loader command not     requests already queued, a command
                                           yet taken by the sequencer          the sequencer has taken
core   register command (CONTROL bit 0)    scheduler, engines, map cache,      table of commands in flight, with
                                           allocator                           every command ended with RESET,
                                                                               completion queue, output slots
rx     retrain, lost forwarded clock       gearbox, alignment, deskew,         expected sequence number, staging
                                           deframer, a partly received frame   slots, command queue, free-slot list
tx     retrain                             gearbox, framer, the frame not      replay buffer to the last committed
                                           yet committed                       frame, sequence number, credit bases
=====  ==================================  ==================================  ====================================

The mem domain has no reset of its own. It is reset only by the all reset.

The all, ref and mgmt resets are asserted through ``cmx_reset_sync`` and released on the third edge of the domain's own clock. The all reset is asserted asynchronously in every domain at once, so it clears both sides of every crossing even when a clock has stopped. The core reset of a register command and the rx and tx resets of a retrain are synchronous and made in their own domains, so the registers that survive them never see a clear inside a setup window. A stopped forwarded clock gets its rx reset at the first edges after it returns, before any word sampled after the return reaches the deframer (Link note, section Retraining).

The core's all-reset synchronizer is written out in ``cmx_resets`` with the same three stages, and its last stage and the storage reset are built once for each user. The crossings, the scheduler and each of the four engines have their own copy, a flip-flop with the same input and the same asynchronous set as the others, so that every core register leaves either reset on exactly the same edge and no unit's reset net spans the core. The scheduler depends on that edge. It offers staging slot 0 to the free-slot list from the first cycle after the all reset and holds every slot in its return set while it is in reset. The list shows not-ready through its own reset and for two cycles after it, so it takes slot 0 at the third edge after its release. If the scheduler left the reset more than two cycles after the list, slot 0 would enter the list twice and two writes would be staged in one slot. The release is therefore a timed core path like any other, and no core register may take the all reset from a synchronizer of its own.

The mem and rx all resets are built the same way, with a last stage for each user: the mem crossings, the dispatchers and each SDRAM controller, and on the rx side the core's crossings and mgmt's. The link receiver keeps its own synchronizer for itself and for transmit's crossings from rx. Every reset synchronizer is kept through synthesis, because two synchronizers of one clock and cause were otherwise merged into one net that reached from the receive pins to the far side of the device. No rx-domain user depends on leaving the all reset on the same edge as another, because no frame can arrive before the link has trained.

An unlock of PLL B or C is an all reset, like one of PLL A. A VCO that drifts before its lock falls can run cycles shorter than the routed paths. In the core or mem domain such a cycle can leave the binary pointer of a crossing half incremented (the command queue's read pointer going from 3 to 7, for example), and only the all reset clears the pointers on both sides. The stored data would be lost in any case, because the map cache and the allocator are rebuilt. The started flag tells the host that the expander restarted. Anything the short cycles send across a crossing before the lock falls belongs to the old epoch, which the host discards at the restart.

While a domain is in reset, every crossing that faces it shows not-ready on the far side through a synchronized level, and the far side waits with its entries kept. No crossing is flushed, and no pointer is cleared except by the all reset. The write side of ``cmx_async_fifo`` shows not-ready while its own pointer reset is asserted and for two write cycles after it, whatever its hold input, because its synchronized hold resets to held. The command queue is closed toward rx before a storage reset asserts (section Storage reset), so that its writer is stopped for the whole reset and not only from its third edge.

The forwarded clock can stay stopped through an all reset, so rx can leave it long after the other domains. The reader of every queue written in rx (the command queue in the core, the register queue in mgmt) therefore treats the queue as empty until the release of rx's all reset has reached it through a synchronized level.

The flash sequencer is reset only by power-on and ``rst_n``. A command it has taken is finished whole through any other reset, and it takes no command while mgmt is in reset (Register map note, section Flash loader).

Storage reset
~~~~~~~~~~~~~

A write of CONTROL bit 0 resets the core alone. This is a storage reset. The request crosses from mgmt to the core as a pulse (``cmx_pulse_sync``). ``cmx_resets`` first raises ``queue_hold``, which closes the command queue's write side. The hold crosses to rx through a two-flop synchronizer whose output gates the queue's ready and valid, and that output crosses back to the core through two more flip-flops as ``queue_hold_seen``. The core reset rises in the cycle after ``queue_hold_seen`` does and lasts four core cycles, and ``queue_hold`` falls in the cycle after the reset ends. The link therefore takes no command in any rx cycle of the reset, and rx sees the queue open again two rx edges after the hold falls. A request that arrives while the acknowledgement of an earlier hold is still high waits for it to fall, so the reset never starts on a stale acknowledgement. A request during the reset restarts its count, and one during the wait for the acknowledgement joins that reset.

The core reset therefore starts at most 129 ns after the CONTROL write takes effect in mgmt, where other register writes take effect within 65 ns:

===============================================================================  ======
Step                                                                             Time
===============================================================================  ======
pulse crossing and ``queue_hold`` register, one mgmt cycle and four core cycles  65 ns
hold through the rx synchronizer, three rx cycles                                20 ns
``queue_hold_seen`` through two core flip-flops, three core cycles               33 ns
core reset register, one core cycle                                              11 ns
total                                                                            129 ns
===============================================================================  ======

A command that reaches rx before the hold, at most 85 ns after the write, is in the drain count and ends with RESET, and a later one is held at the link until the reset ends. The host sees the same outcomes as with the shorter delay.

While the reset lasts, the core's command register takes no command from the queue. A command already in that register is kept and ends with RESET in the drain. The table keeps its chains and summaries through the reset, so the RESET completions of one sector's WRITEs and TRIMs follow the completion rule of the chain. After the release the core runs these steps in order:

1. It records how many commands the queue holds, from the queue's fill level in the last reset cycle.
2. It waits until both request queues to mem are empty and both controllers report idle, and drops every entry of the done queues. Requests queued before the reset still run. Their writes land in granules that the rebuild frees, and their data is never used.
3. It completes every command in its table with RESET, then every queued command up to the recorded count, releasing staging slots, output slots and credits.
4. It empties the allocator (stacks empty, high-water pointers at their start, free count 950,272) and writes every map entry to unwritten, about 8 ms. Commands taken meanwhile complete with NOT_READY.
5. When the map is written it pushes EVENT STORAGE_RESET and serves commands again.

The fill level that the core counts is registered from the synchronized write pointer, so it lags the writes by three core cycles. The last write before the hold reached rx comes at least three core cycles before the last reset cycle, because the acknowledgement passes two core flip-flops and the reset lasts four cycles. The count therefore holds every command written before the reset, and each of them ends with RESET unless it completed before the reset asserted. Every command written after the reset is taken once the drain ends and completes with NOT_READY in step 4, so in queue order every RESET comes before every NOT_READY. Each completes once and returns its credits, and a WRITE returns its staging slot.

The hold needs rx edges. A storage reset requested while the forwarded clock is stopped therefore starts only when the clock has returned and rx has seen the hold. The host sends the request over the same link, so only a request made just before the clock stopped can wait in this way.

A map read that is out when the reset asserts still runs, and step 2 waits for it. The reset clears the fill list and every waiting and priority mark, and the read's done event arrives during the fence and is dropped with the rest of the done queue. No entry read before the reset therefore reaches the cache, and the commands that missed or waited end with RESET like every other command of the table.

The completion queue and the output slots survive, so completions pushed before the reset are still sent. After the all reset the same initialization runs, but no STORAGE_RESET event is pushed, because the started flag tells the host of that restart and the link drains until the map is written (Link note, section Started flag and epoch).

The core learns that both controllers are idle from a fence job, which passes through the request queue of its channel and comes back through the done queue once every earlier request of that channel has finished. No level crosses from mem to the core for this, and ``init_done`` is used only in the mem domain, where the dispatcher offers no request before it.

Frame commit and epoch
~~~~~~~~~~~~~~~~~~~~~~

A frame being built is committed when its CRC word is written into the replay buffer. The replay tail, the transmit sequence number, the head of the completion or register response queue it was built from, and the release of its output slot all move in that cycle. A tx reset in mid-frame therefore rolls every one of them back to the last committed frame.

Each end sends its epoch and a started flag in training. A changed epoch or a set started flag is a restart, which clears sequence numbers, replay buffer and credits and starts the drain. A retrain with the same epoch and no started flag keeps all of them and replays. The rules are in the Link note, sections Started flag and epoch and Replay.

Crossings
---------

Every crossing uses a block of ``rtl/common``. The bound on its routed delay depends on its kind:

- Gray pointers, Gray counters and levels: datapath delay at most one destination period, and skew across the bits of one bus under one source period.
- FIFO data words: delay from the write clock through the distributed RAM and its read multiplexer to the FIFO's output register at most one destination period. ``cmx_async_fifo`` registers the head word before the reader sees it, in the cycle in which the word would otherwise have appeared, so the register adds no latency.
- Pulses: the toggle as a level, and pulses at least three destination cycles apart.
- Dual-clock RAM: the RAM is an EBR with one port in each domain, so no fabric path crosses. A slot is read only after its handoff has crossed through the crossing named with it.
- Snapshots: the holding register is stable from the acknowledge until the next request, and its delay to the destination registers is at most one destination period.
- Handoffs: the toggle and the source's reset level as levels. The held command changes only with the toggle, which the destination sees two of its cycles later at the earliest, and its delay to the destination's capture register is at most one destination period.
- Registers read without a synchronizer: at most one destination period.

nextpnr reports paths between unrelated clocks without checking them against any bound, and its ``set_false_path`` does nothing. ``make cdc-check`` therefore traces every routed path between clock domains through the SDF of the routed design and compares it with the bound of its row (``tools/cdc_check.py``). A path that belongs to no row, a row with no path, a dual-clock RAM that is not an EBR and a FIFO word that reaches a register other than the FIFO's own output each fail the check.

The first register of every synchronizer takes its input straight from a register of the source domain, or from the LOCK output of a PLL, and never from logic, because a decode can glitch while its inputs settle and a synchronizer would capture the glitch. ``make sync-sources`` checks this on the RTL elaborated without state machine recoding, since synthesis can recode a decoded state into a single register that hides the decode (``tools/sync_sources.py``).

.. list-table::
   :header-rows: 1
   :widths: 6 26 26 22 20

   * - From, to
     - Content
     - Block
     - Size
     - Kind
   * - rx, core
     - command queue
     - ``cmx_async_fifo``
     - ``command_t`` (35 bits), 32 deep
     - Gray, FIFO data
   * - core, rx
     - free staging slots
     - ``cmx_async_fifo``
     - 4 bits, 16 deep
     - Gray, FIFO data
   * - rx, core
     - staging RAM, handed over by the command queue
     - ``cmx_dpram``
     - 4,096 x 32
     - dual-clock RAM
   * - core, tx
     - completion queue
     - ``cmx_async_fifo``
     - ``completion_t`` (42 bits), 64 deep
     - Gray, FIFO data
   * - core, tx
     - output slots, handed over by the completion queue, and their zero flags
     - ``cmx_dpram``, four; flags read without a synchronizer
     - 256 x 32 each; 1 bit each
     - dual-clock RAM; the flag is written before the completion crosses and held while tx reads the slot
   * - tx, core
     - output slot released at frame commit
     - ``cmx_async_fifo``
     - 2 bits, 4 deep
     - Gray, FIFO data
   * - core, tx
     - write-slot and command credits released (``tx_credit_write``, ``tx_credit_cmd``)
     - ``cmx_gray_sync``, two
     - 8 bits each
     - Gray
   * - mgmt, tx
     - register credits released (``reg_credit``)
     - ``cmx_gray_sync``
     - 8 bits
     - Gray
   * - rx, mgmt
     - register requests
     - ``cmx_async_fifo``
     - ``reg_request_t`` (57 bits), 4 deep
     - Gray, FIFO data
   * - mgmt, tx
     - register responses
     - ``cmx_async_fifo``
     - ``reg_response_t`` (60 bits), 4 deep
     - Gray, FIFO data
   * - core, mem
     - request queue, one a channel
     - ``cmx_async_fifo``, two
     - 39 bits (write, address, length, id), 16 deep
     - Gray, FIFO data
   * - mem, core
     - done queue, one a channel
     - ``cmx_async_fifo``, two
     - 8-bit id, 32 deep
     - Gray, FIFO data
   * - core, mem
     - record buffers to mem, one copy of each engine's buffer for each channel, also carrying map entries and stack bursts
     - ``cmx_dpram``, four
     - 512 x 32 each
     - dual-clock RAM
   * - mem, core
     - record banks from mem, even and odd words of each channel
     - ``cmx_dpram``, four
     - 512 x 32 each
     - dual-clock RAM
   * - core, rx and tx
     - ``rx_core_busy``, ``rx_core_reset``, ``tx_core_busy``, ``tx_core_reset``
     - ``cmx_sync_level``
     - 1 bit each
     - level
   * - core, mgmt
     - free-granule count
     - ``cmx_snapshot``
     - 20 bits
     - snapshot
   * - core, mgmt
     - counts of the core's events
     - ``cmx_gray_sync`` in ``cmx_event_counter``, five
     - 8 bits each
     - Gray
   * - core, mgmt
     - map initialized (``stat_map_ready``)
     - ``cmx_sync_level``
     - 1 bit
     - level
   * - mgmt, core
     - storage reset request
     - ``cmx_pulse_sync``
     - 1 bit
     - pulse, requests at least two mgmt cycles apart
   * - core, rx
     - command queue hold ahead of a storage reset (``queue_hold``)
     - ``cmx_sync_level``
     - 1 bit
     - level
   * - rx, core
     - command queue hold as seen in rx (``queue_hold_seen``)
     - ``cmx_sync_level``
     - 1 bit
     - level
   * - rx, mgmt
     - ``link_errors``, ``retrain_count``
     - ``cmx_gray_sync`` in ``cmx_event_counter``
     - 16 bits each
     - Gray
   * - rx and tx, mgmt
     - ``link_up``, ``peer_epoch``, ``local_epoch``
     - ``cmx_sync_level`` read after two equal samples
     - 1 and 16 bits
     - level
   * - rx, mgmt
     - clock monitor, a 4-bit count of rx cycles
     - ``cmx_gray_sync`` in ``cmx_clock_monitor``
     - 4 bits
     - Gray
   * - rx, core and mgmt
     - release of the rx all reset
     - ``cmx_sync_level``
     - 1 bit each
     - level
   * - mgmt, ref
     - flash loader command (operation, address, word count)
     - ``cmx_handoff``
     - 33 bits
     - handoff
   * - mgmt, ref
     - flash program data
     - ``cmx_dpram``
     - 64 x 32
     - dual-clock RAM, written before the command is handed over
   * - ref, mgmt
     - flash loader busy, refused and status byte
     - ``cmx_sync_level``
     - 10 bits
     - level; the status byte is read only once busy is low
   * - ref, mgmt
     - flash read data
     - ``cmx_dpram``
     - 64 x 32
     - dual-clock RAM, read only once busy is low
   * - rx, tx and mgmt
     - the link's own crossings, listed in the Link note, section Clock crossings
     - as listed there
     - as listed there
     - Gray, level, pulse, FIFO data
   * - any, each domain
     - reset causes (PLL locks, ``rst_n``, mgmt reset request)
     - ``cmx_reset_sync``
     - 1 bit each
     - reset

The clock monitor's count moves three times per mgmt cycle, faster than it is sampled. The bus skew bound still keeps each sample within one step of a true value, and the monitor needs only to see it move. A window of 64 mgmt cycles without a step raises ``clock_lost``.

The flash loader's command is held in ``cmx_handoff`` from the register write that starts it until the next one, and the loader takes no new command while the sequencer is busy. The register file writes the program data before the command, and reads the read data and the status byte only after busy, synchronized from the sequencer, has fallen.

Depths
~~~~~~

- Command queue, 32: one entry for each command credit, so the queue never refuses a credited command.
- Free-slot list, 16: every staging slot can be free. Output-slot release, 4: every output slot.
- Completion queue, 64: at most 32 commands are credited and one STORAGE_RESET event is pending, so 33 entries cover every completion while tx keeps pace. If tx stops taking completions, the core stalls when the queue is full. A command credit is released only when its completion is pushed, so the host cannot add to that backlog.
- Register queues, 4: the register pool.
- Request queues, 16: the crossing adds about 2 core and 3 mem cycles (45 ns), less than one 8-word request (60 ns), so two entries keep a channel busy. Sixteen let the core queue a whole record of nine granules with its map and stack requests. The core keeps at most 16 requests outstanding per channel, so a done queue of 32 never fills and is never held.

The request id names the buffer position, so the mem side needs no table. A read request for the last granule of a record asks only for the record's words in it.

Pins and banks
--------------

The Pin plan note has every port with its pin, bank, pair and I/O type. Its bank counts come from the Trellis database. This count of user pins per bank in CABGA756 reads the same database:

.. code-block:: python

   import collections, json
   db = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
   bank = {(m["row"], m["col"], m["pio"]): m["bank"] for m in db["pio_metadata"]}
   count = collections.Counter(bank[(p["row"], p["col"], p["pio"])]
                               for p in db["packages"]["CABGA756"].values())

It gives bank 0: 56, bank 1: 48, bank 2: 48, bank 3: 64, bank 4: 24, bank 6: 64, bank 7: 48, bank 8: 13, 365 in all. The top (banks 0 and 1) has 104 user pins and the bottom (bank 4) has 24.

One channel with every signal connected needs 57 pins: 32 DQ, 4 DQM, 13 address, 2 bank address, CLK, CKE, CS#, RAS#, CAS# and WE#. Two channels need 114, and with the reference clock and the board reset 116. The top alone holds 104 and the bottom 24, so the board rule (SDRAM on the 3.3 V top and bottom) forces one channel across two edges. Together they hold 128, which leaves 12 spare.

Channel A takes all 56 pins of bank 0 and its CKE goes to bank 1. Channel B keeps DQ, DQM, CLK and CKE in bank 1 (38 pins), because read capture needs the data and its clock on one edge. Its 19 address, bank and command pins are the only group that fits in bank 4 (19 of 24). Bank 1 then carries 38 + 1 + 2 = 41 of 48. DQ alone (32) would not fit in bank 4.

Channel B's outputs in bank 4 sit at the far edge of the die from the rest of its controller, so they pass a fabric register placed near the bottom edge before their OREG. That adds one mem cycle, and channel B's write data and DQ output enables are delayed one cycle to match. Reads are unaffected except that the controller counts the extra cycle from command to data.

On both channels a write word is pulled from its record buffer a mem cycle before its column is due, and the word passes a register in the controller on its way to the pad register. The record buffer read and the wire to the pads then have a mem cycle each, and no command waits longer for it. The controller also marks the last word of each request on both its pull and its read data, so the dispatcher counts a finished request without a table of request lengths.

Floorplan
---------

We place every unit of the image in one rectangle of logic tiles beside the pins or the units that it talks to. The receive side of the link sits against bank 7 on the left edge and the transmit side against bank 2 on the right, each over rows 2 to 39, which hold all but the lowest of their pins (rows 20 to 44). The SDRAM controllers take the strip under the top edge, channel A over its bank 0 pins and channel B over its bank 1 data pins, with the management unit between them. The core lies under that strip between the two decompression engines, so it borders the link, both controllers and all four engines. Each compression engine has one half of the lower die.

``flow/floorplan.py`` writes the plan from the packed netlist (``make floorplan``), so its sizes count the cells that the placer sees:

- A logic tile holds 8 LUT cells (TRELLIS_COMB) and 8 flip-flops, so a unit needs max(LUT cells, flip-flops) / 8 tiles. Since the comparators' mask moved into logic, every unit is sized by its LUT cells.
- The 10,455 logic tiles (123 columns by 85 rows) are cut in whole rows and columns. A binary search finds the highest headroom that every region can have, each unit taking the fewest rows or columns that give it that headroom, and the last unit of each row or column takes what remains. The device's own headroom is 83,640 / 72,138 = 1.16 in LUT cells for the netlist of commit 5e5b4f1, and whole rows and columns bring the lowest region to 1.13.
- The headroom of every region must be at least 1.12, or no plan is written. The placer spreads cells to at most 90% of the sites of an area, which needs 1.11. A compression engine alone legalised in its region at 1.15 in LUT cells (``runs/engine-legalisation.md``). No unit has been placed alone at a lower headroom.
- A unit's block RAMs and multipliers get as many sites plus 25% (at least 2), inside its rectangle first and then the nearest free ones. These sites form a region of their own, because a site outside the rectangle would stretch the bounding box to which the placer clamps the unit's logic cells.
- The reset synchronizers, PLLs, clock buffers and I/O cells are in no region. Nor are the 18 extra-stage registers of channel B's address, bank and command, which must lie between the controller at the top and their output registers in bank 4 at the bottom edge.

The regions of the netlist of commit 5e5b4f1:

===================  =======  =====  =====  =========  ==========  ========  ============
Region               Columns  Rows   Tiles  LUT cells  Flip-flops  Headroom  EBR (sites)
===================  =======  =====  =====  =========  ==========  ========  ============
link receive         2-13     2-39   420    2,799      1,913       1.20      0
SDRAM A              14-44    2-8    217    1,520      833         1.14      0
management           45-76    2-8    224    1,534      1,304       1.17      2 (4)
SDRAM B              77-115   2-8    273    1,522      882         1.43      0
decompression 0      14-33    9-39   560    3,930      1,723       1.14      8 (10)
core                 34-94    9-39   1,708  11,992     6,285       1.14      47 (59)
decompression 1      95-115   9-39   588    3,979      1,723       1.18      8 (10)
link transmit        116-124  2-39   315    1,828      1,483       1.38      5 (7)
compression 0        2-62     40-93  3,050  21,511     16,224      1.13      6 (8)
compression 1        63-124   40-93  3,100  21,503     16,223      1.15      6 (8)
===================  =======  =====  =====  =========  ==========  ========  ============

The core also has its 2 multipliers on 4 sites.

Regions need the HeAP placer (``--placer heap``), which keeps the solved and spread position of a constrained cell inside its region. The static placer honours regions only in its legaliser and annealing. ``FLOORPLAN=1`` on ``make pnr`` or ``make pnr-seeds`` selects HeAP and passes the plan to nextpnr through ``flow/preplace.py``, which stops the run if the plan and the packed design differ or a region has fewer sites than cells. After routing, ``flow/floorplan.py --check`` fails the run if any planned cell lies outside its region. The default is still the static placer without regions. At 86% of the logic cells HeAP with these regions did not end its second iteration in 45 minutes, and with regions for the compression engines alone it stopped with a utilisation error (``runs/pnr-routed.md``).

Formats
-------

The formats are in the Formats note. The minimum match length is three. A literal costs 9 bits and a short match 14, so a run of two would already save 4 bits as a match and a run of three saves 13. We keep three because every match then lasts at least three cycles, and the decoder has two spare cycles after each match token to find the next token, which sits 14 or 22 bits on. After a literal the next token is always 9 bits on, so the wider shift never sits on the one-cycle path. The cost is 4 bits for each run of exactly two bytes. It has not been measured on the corpus.

Budgets
-------

The assumed external figures are marked "assumed" where they are used and collected at the end of this section. Every figure here is arithmetic on the stated inputs unless a run is named.

Rates
~~~~~

The target is 320 MB/s of 1 KB writes and 320 MB/s of reads at once, 312,500 sectors a second each way.

============================  ==========================================  =============
Unit                          Load at the target                          Of capacity
============================  ==========================================  =============
link receive                  WRITE frames of 259 words, READ frames      67%
                              of 3, LINK frames at most every 32 cycles
link transmit                 READ_DATA frames of 259 words, WRITE        67%
                              completions of 4, LINK frames
staging write (rx)            80 M words/s at one word a 150 MHz cycle    53%
staging read (core)           80 M words/s, one word a 90 MHz cycle       89%
                              shared by both engines
compression engines           about 272 cycles a sector each, 85 M of     47%
                              180 M engine cycles/s
record buffers, one an        a raw record held for 288 cycles of         90% to 100%
engine                        capture and padding, then its allocation    (measured)
                              and granule writes
decoders                      about 272 cycles a sector each              47%
output slots (tx read)        80 M words/s                                53%
SDRAM, both channels          736 MB/s of 1,067 MB/s peak (below)         69%
============================  ==========================================  =============

The engine's 272 cycles are 256 matching steps with the merge of the previous sector overlapped, so two engines give 678 MB/s.

Record buffers
~~~~~~~~~~~~~~

Each engine hands its record to one record buffer in the core. The buffer is held from the first record word until the record's granule writes are done. The record's index, length and granule list then move to a hold register of the engine, and the buffer takes the engine's next record while the hold waits for the commit. A record enters the hold only when the hold is empty, so each engine has at most one written record waiting to commit, and its records commit in the order it took them. One round trip of the buffer is the period of an engine. At the target each buffer must be turned round in 576 core cycles (two engines at 90 MHz over 312,500 records a second). A raw record takes 259 cycles to arrive and 29 more to be padded to 9 granules, which leaves 288 cycles for its allocation and its granule writes.

With the buffer held until the commit, the rate runs (``runs/rates.md``, runs B and D) took 548 cycles a round trip with a warm map cache and 625 with commits that miss it, so the spread case fell short. With the hold register (run E) the spread case took 577 cycles: 263 for capture, 30 for padding, 98 waiting for granules and 184 for the granule writes. The waits for granules grew because the storage unit spends about half its time in map reads that miss the cache, and an allocation queues behind them.

SDRAM bandwidth
~~~~~~~~~~~~~~~

For an incompressible write and read pair with every map access missing the cache, the channels move:

- the written record, 9 granules written whole with the words after the CRC as zero, 1,152 bytes;
- the read record, 259 words, 1,036 bytes;
- three map entries (read and write for the WRITE, read for the READ), 96 bytes;
- stack traffic for 9 granules taken and 9 returned, 72 bytes.

That is 2,356 bytes a pair, 736 MB/s at 312,500 pairs a second, 69% of the 1,067 MB/s peak. The requirements give about 650 MB/s, because they count the written record at 1,036 bytes and fewer map accesses. We keep their 70% efficiency figure, which gives 747 MB/s and a margin of 1.4% on our count.

Per channel a pair takes 426.7 mem cycles at the target. Data takes 294.5 of them. We allow 16 cycles for four read-write turnarounds and 4.5 for map accesses that meet an open row in their bank, and refresh takes 1.25% (tRP and tRFC, 12 cycles every 960 mem cycles, 7.2 µs). The busy time is then 320 cycles, 75% of the time available, and the efficiency on the busy cycles is 92%. Activations do not count, because consecutive granules of a stack rotate over the four banks and each activation hides behind the previous 32-word burst. The controller's measured efficiency on this mix is a release figure and has not been run.

Near full, the allocation fallback can put all of a record on one channel, and that record then takes twice as long to move. The rate is not claimed in that state.

SDRAM interface timing
~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM output leaves from a register in its I/O cell on the mem clock: OREG for address, bank, command, DQM and CKE, and an ODDRX1F with both halves equal for DQ. The SDRAM clock pin is an ODDRX1F on ``clk_shifted``, 3.375 ns (162 degrees) after the mem clock, so the part takes each command and write word at its own clock edge in the same mem cycle. Each DQ input passes a DELAYF and is sampled by an IDDRX1F on the mem clock at the rising edge and half a cycle later. The 32 delay lines of a channel share their controls.

The part presents word 0 of a READ at CAS latency 3. On both channels its rising-edge sample is taken four mem cycles after the edge that loads the READ into its pad register, and its falling-edge sample half a cycle later. Channel B's extra stage sits before that register. The IDDRX1F hands both samples on at the next rising edge, and the controller registers the one chosen by calibration as ``rdata``, so a read word leaves the controller six mem cycles after its READ entered the pad register, plus its place in the burst.

The delay step and the sample are set by calibration, because the round trip from ``clk_shifted`` through the part and back to the IDDRX1F depends on the device's output delay, which varies by some nanoseconds from board to board. Calibration reads correctly for a clock path of 1.0 to 7.0 ns from ``clk_shifted`` to the part's clock pin, and fails at 8.5 ns (record SDRAM read-capture calibration). The calibration runs after the power-up sequence of every initialization and holds ``init_done`` low until it ends:

#. It writes eight pattern words to bank 0, row 0, columns 0 to 7. Every bit changes between the first two words, and neighbouring words differ in at least 16 bits, so a capture one word early or late fails.
#. It reads them back at each of the 128 delay steps, first taking the rising-edge sample and then the falling-edge one, and keeps the longest run of steps at which all 32 bits of all eight words are right.
#. It joins the two runs on one axis, the falling-edge sample lying 150 steps (3.75 ns) after the rising-edge one, and takes the centre of the eye. A centre out of reach of both samples goes to the nearer end. When one edge of the eye lies beyond the delay line, the setting is kept 60 steps (half the narrowest eye of 120 steps allowed for) from the edge that was seen, as far as the line reaches.
#. It moves the delay lines to that step and reads the pattern once more. If that read fails, or no step passed at all, ``cal_failed`` is set and ``init_done`` stays low until the next mem reset.

The setting and the width of the eye found are outputs of the controller (Unit interfaces note, section SDRAM controller). The pattern words are left in the store, which holds no data after a storage reset. Calibration does not run again during operation, so drift of the round trip after it is budgeted below.

Interface timing budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Cell delays are from the Trellis timing database for speed grade 8. Every other figure is in the table of section Assumed figures. The arithmetic is in the record Interface timing budgets. No tool here times a pad path, so these margins rest on that arithmetic, and the SDRAM read capture also on the testbench.

===========  =================================================  ====================  =================
Interface    Path                                               Requirement           Margin
===========  =================================================  ====================  =================
SDRAM A      command and address at the part, setup / hold      1.5 / 0.8 ns          0.90 / 2.90 ns
SDRAM A, B   write data and DQM at the part, setup / hold       1.5 / 0.8 ns          1.18 / 2.63 ns
SDRAM B      command and address from bank 4, setup / hold      1.5 / 0.8 ns          0.60 / 2.60 ns
SDRAM A, B   read word at the IDDRX1F after calibration         0.305 / 0.197 ns      0.65 ns each side
SDRAM A, B   read to write bus turn at the part                 tHZ 5.4 ns            4.7 ns
link rx      eye at the IDDRX2F after training                  16 steps              37 steps, 0.31 ns
                                                                                      each side
link rx      skew between lanes                                 deskew of 3 words,    1.6 ns
                                                                20 ns
link tx      eye at the host's sampler                          16 steps              39 steps
link tx      skew between lanes at our pins                     host deskew           ±0.2 ns
flash        MOSI at the flash, setup / hold                    5 / 5 ns              27.3 / 26.8 ns
flash        MISO at our register, setup / hold                 0.3 ns / 0            14.7 / 40 ns
===========  =================================================  ====================  =================

Channel B's address, bank and command pins are on the bottom edge and its clock on the top, so its command budget carries the 0.3 ns clock-tree difference of bank 4, and the board must match those 19 nets to the clock net within the 0.1 ns mismatch. The read budget no longer depends on the round trip, only on its drift after calibration (0.4 ns, assumed) and on how near the centre the setting lands. The link's receive timing is set by training (Link note, section Receiver alignment), which centres each lane in its own eye and deskews lanes by whole words.

Idle-read latency
~~~~~~~~~~~~~~~~~

The specification's limit is 8 µs from the last word of a READ frame at our pins to the last word of its READ_DATA frame at our pins, on a map-cache hit with no other traffic. The slowest record to decode has streams 0 to 2 stored raw and stream 3 coded. Stream 3 then starts at record word 194, the latest start that a coded stream can have, and the four decoders run in lockstep behind it. A record of four raw streams is longer, but the decoder copies it into the output slot as it arrives, so it finishes earlier.

==================================================================  ========
Step                                                                Time
==================================================================  ========
frame in, gearbox, deskew, CRC check (11 rx cycles), crossing (3)   0.11 µs
hazard check and map cache hit (6 core cycles)                      0.07 µs
request crossing, activate, CL3, first granule, done crossing       0.33 µs
distribution to record word 194, 97 core cycles                     1.08 µs
decoding, 256 steps and a 12-cycle pipeline                         2.98 µs
completion crossing, 259-word frame, gearbox                        1.77 µs
total                                                               6.34 µs
==================================================================  ========

The record arrives faster than the distribution moves it (two channels give two words per 7.5 ns, the distribution two per 11.1 ns), so the distribution sets the step. The CRC, checked on the distribution path, is done after 130 cycles, long before decoding ends. A refresh in the way adds 0.09 µs and a LINK frame ahead of the READ_DATA frame 0.03 µs, which gives 6.46 µs against 8 µs. Text and table sectors have shorter records and start decoding earlier.

We measured these reads at the top level on commit d3f5c4d, before the storage unit was staged (case ``idle_read_worst`` of ``make test-top-units``, ``runs/top-tb.md``). The time runs from the READ leaving the host model to the last word of its READ_DATA frame reaching it, so it includes the host's own frame time. Each record was read at twelve phases of the refresh timer, 0.6 µs apart, so that at least one read of each met a refresh while its record was fetched.

========================================  ========  ========
Record                                    Min       Max
========================================  ========  ========
streams 0 to 2 raw, stream 3 text         6.76 µs   6.81 µs
streams 0 to 2 raw, stream 3 tables       6.77 µs   6.80 µs
streams 0 to 2 raw, stream 3 zeros        6.78 µs   6.84 µs
random, four raw streams                  5.56 µs   5.58 µs
text                                      6.52 µs   6.55 µs
tables                                    6.23 µs   6.29 µs
========================================  ========  ========

The worst read is 6.84 µs, 1.16 µs inside the limit and 0.38 µs above the estimate. A refresh during the fetch added at most 0.05 µs to any record. On the staged storage unit the same case gave at most 6.835 µs (``runs/core-test.md``).

Retrain time
~~~~~~~~~~~~

The Link note, section Retrain budget, gives 196 µs from a dead lane to the end of replay, with the frame watchdogs setting the detection line at 12,288 cycles, against the specification's 1 ms, with the lost-clock detection taken as 20 µs (assumed there). Our clock monitor declares the clock lost after one window of 64 mgmt cycles without a step, at most 2.56 µs after the clock stops, so that line is well inside its allowance.

Initialization
~~~~~~~~~~~~~~

Each controller waits 26,700 mem cycles (200 µs) of stable clock, twice the assumed part's power-up time, and then sends a precharge, 8 refreshes and the mode register, 26,785 cycles in all (0.20 ms). The read-capture calibration of both channels runs at once after that and adds up to 13,400 mem cycles (0.10 ms) in the unit testbench. Writing the map is 32,768 granules of 32 words on each channel at once, 1,048,576 mem cycles or 7.86 ms at one word a cycle, and refresh adds 1.25%, which gives 7.96 ms. Initialization therefore takes 0.20 + 0.10 + 7.96 = 8.26 ms after the mem and core resets are released. PLL lock time is not included.

Memories
~~~~~~~~

An EBR holds 18 kbit, in shapes from 16384x1 to 512x36. Widths of 32 use 512x36 and the map cache uses 1024x18. The counts below are those of the RAMs in the committed core, decoder and management RTL, and the planned ones for the compression engine, which is not yet written.

.. list-table::
   :header-rows: 1
   :widths: 30 40 16 8

   * - Memory
     - Contents
     - Shape
     - EBRs
   * - staging
     - 16 slots of 1 KB in one 4,096 x 32 RAM
     - 512x36
     - 8
   * - record buffers to mem
     - per engine and channel, a copy of the engine's 512-word buffer
     - 512x36
     - 4
   * - record banks from mem
     - per channel, even and odd words, 512 words each
     - 512x36
     - 4
   * - output slots
     - four slots of 256 x 32
     - 512x36
     - 4
   * - compression input buffers (planned)
     - per engine, two sectors, one read a cycle round-robin over the streams
     - 512x36
     - 2
   * - token buffers (planned)
     - per engine and stream, two buffers of 64 words
     - 512x36
     - 8
   * - decoder input buffers
     - per engine and stream, 64 words
     - 512x36
     - 8
   * - history replicas
     - per engine, four copies of 256 words, one for each stream's copy port
     - 512x36
     - 8
   * - map cache
     - two ways of 1,024 rows, each row entry bits 211:0, the sector as tag and a valid bit (231 bits, 13 blocks a way), 768 sets used
     - 1024x18
     - 26
   * - stack buffers
     - eight stacks of 64 indices in one 512 x 19 RAM
     - 512x36
     - 1
   * - replay buffer and frame table
     - 8 KB and the frame start table (Link note)
     - 512x36
     - 5
   * - flash program and read buffers
     - 64 words each
     - 512x36
     - 2
   * - total
     - 80 of 208 (38%)
     -
     - 80

Each channel reads its granules from its own copy of the engine's buffer, so a record can put its granules on the two channels in any mix, as the allocation fallback needs. Synthesis may put the 64-word decoder input buffers and the flash buffers in distributed RAM, which lowers the count. Growing the map cache to 845 sets fills 845 of the 1,024 rows and needs no new EBR. The set index is the sector modulo the set count, from a multiply by a rounded-up reciprocal. The deduplication release must also cache bits 255:212 of the entry, 275 bits a row in 16 blocks a way, 6 EBRs more. The requirements' table has 110 EBRs for these units, and deduplication adds 20.

Logic
~~~~~

The requirements set the image at about 42,000 LUTs, by the unit table below, and the deduplication release at about 50,000 with 8,000 for its unit. These are the targets. Our estimate, derived below, and the built image miss both. The built figures are from the whole-image synthesis of 1975ffc (``runs/pnr-routed.md``), with a CCU2C counted as two LUTs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 18 16

   * - Unit
     - Count
     - Target LUTs
     - Our estimate
     - Built
   * - compression engine
     - 2
     - 20,000
     - 33,600 to 37,800
     - 32,079
   * - decompression engine
     - 2
     - 6,000
     - 6,000
     - 6,802
   * - host link
     - 1
     - 4,000
     - 4,000
     - 4,407
   * - SDRAM controller
     - 2
     - 3,000
     - 3,000
     - 2,669
   * - map cache, allocator, staging and scheduler
     - 1
     - 7,000
     - 7,000
     - 11,466
   * - registers, flash loader, counters and resets
     - 1
     - 2,000
     - 2,000
     - 1,338
   * - total
     -
     - 42,000
     - 55,600 to 59,800
     - 58,761

The built total is 40% over its target, 70% of the device's 83,640 LUTs against 50%. The engines cause most of it. Two engines that each compare four stream bytes with 512 history bytes every cycle need 4,096 byte comparators, and on the carry chains the comparators alone take 10,240 LUTs an engine (``runs/compress-area.md``), more than the target's 10,000 an engine. The core holds the scheduler (5,911 LUTs), the storage unit with its fill list and the allocator (4,267), and the crossings, dispatch and record buffer ports around them (1,288), which the target's two rows do not separate. With the 8,000 LUTs of deduplication the second release comes to about 66,800 LUTs against its 50,000, 80% of the device. Each engine also holds about 15,000 flip-flops (history, equality and match vectors, replicated input bytes and the pipeline registers that timing closure added).

Our estimate of one engine counts the matchers first.

========================================================  ================
Part of one engine                                        LUT4s
========================================================  ================
2,048 byte comparators at 4 (carry chain) or 5 LUT4s      8,192 to 10,240
2,048 match-vector bits, one LUT4 each                    2,048
four 512-input AND-OR trees for "a bit survives"          1,364
four 512-input lowest-index encoders, about 750 each      3,000
token packers, merge, CRC and control                     2,200
one engine                                                16,800 to 18,900
========================================================  ================

No separate OR tree over the equality vector is needed. A new run that starts with an empty vector ends at the next step with one pending byte, which is emitted as the same literal in the same order.

The comparators and the match-vector bits are built on the carry chains. A comparator is four halves of a CCU2C, each testing two bits, and a restart half between two comparators passes on the result of one and brings in the valid step of the next through its carry, so the mask costs no LUT. Sixteen comparators with the feed-in and feed-out cells that nextpnr adds take 84 LUT cells, 5.25 a comparator. Each match-vector bit is one half whose carry ANDs the inverted new bits of its group of 32, which takes the place of the AND-OR trees. The mask must not be a flip-flop reset, because the eight flip-flops of a logic tile share one LSR net and 128 reset nets of 16 flip-flops kept the placer from legalising an engine in its region (``runs/engine-legalisation.md``). For the same reason the lowest-index encoder selects its group with an AND-OR into a 32-bit register and not by clearing the other groups. Synthesis of commit 145171c in the whole image gives 3,497 LUT4s, 6,276 carry cells and 15,031 flip-flops for engine 0, 16,049 LUTs with a carry cell counted as two, against 21,109 for commit 80c23aa (``runs/compress-area.md``).

Break-even compression ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has 475,136 record granules, 950,272 in all, for 262,144 sectors: 3.625 granules a sector. The full 256 MB fits only when the mean record, in whole granules, is at most 3.625. For uniform data every record must then fit in 3 granules, 384 bytes, or 372 bytes of streams after the 12 bytes of header and CRC, which is 2.75:1. Zero, unwritten and trimmed sectors take no granules.

``make model-ratio`` on its 1,024 sectors of each kind (seed 2) gives:

==========  ========  ============  ==============
Kind        Ratio     Granules      Break-even
==========  ========  ============  ==============
text        1.29:1    6.89          over
tables      2.03:1    4.61          over
zeros       9.96:1    1.16          fits
random      0.99:1    9.00          over
all         1.68:1    5.42          over
==========  ========  ============  ==============

On that mix the store fills at 3.625 / 5.42 = 67% of host space. The free-granule count register and the count in every WRITE completion let the host see it coming.

Assumed figures
~~~~~~~~~~~~~~~

=======================  ==============================================================
Item                     Assumed figure
=======================  ==============================================================
oscillator               25 MHz
SDRAM part               512 Mbit x32 SDR, 133 MHz, CL3, tRCD = tRP = 15 ns, tRAS 42 ns,
                         tRC 60 ns, tWR 2 clocks, tRFC 70 ns, 8,192 refreshes per 64 ms,
                         tMRD 2 clocks, tAC 5.4 ns, tOH 2.5 ns, tHZ 5.4 ns, input setup
                         1.5 ns and hold 0.8 ns, 100 µs power-up
board, SDRAM             0.5 ns per SDRAM trace, 0.1 ns mismatch between the nets of a
                         channel, 0.3 ns clock-tree difference for bank 4
SDRAM clock path         2.7 to 4.9 ns from ``clk_shifted`` to the part's clock pin
FPGA I/O, SDRAM          ±0.4 ns skew between output pins beyond the cell figures,
                         ±0.1 ns between DQ inputs, ±0.2 ns between ``clk`` and
                         ``clk_shifted``, ±0.4 ns drift of the read round trip after
                         calibration
DELAYF                   25 ps a step, 128 steps; the SDRAM eye at least 120 steps
host link                host transmit jitter 0.15 ns, intersymbol interference 0.10 ns,
                         forwarded-clock jitter 0.10 ns, drift ±0.15 ns after training,
                         lane skew of ±0.5 ns on the board, ±0.2 ns at the host and
                         ±0.1 ns on our edge clock, PLL A jitter 0.10 ns, duty-cycle
                         distortion 0.10 ns
flash                    128 Mbit SPI NOR, 64 KB blocks, top and bottom block-protect
                         bits, clock-to-output up to 8 ns, setup and hold up to 5 ns,
                         output hold 0; USRMCLK path up to 10 ns, register to pad up to
                         5 ns
WP#                      tied low
=======================  ==============================================================

Flash layout
------------

The flash is 16 MB, 256 blocks of 64 KB. ECP5 dual boot in master SPI mode loads the image at address 0 first. When that image fails, the device reads a jump command from the last 256 bytes of the flash and loads the golden image from the address it gives. The golden image must therefore sit away from address 0, and the image that a field update rewrites is the one at address 0. We took these rules from the Project Trellis ``ecpmulti`` tool, which places the primary image at 0 and writes the jump table just before the end of the flash. The Lattice configuration guide itself was not at hand, so a check of the fallback on a board is still owed.

A golden image in the lower half would always load and an update would never run. The golden region is therefore the upper half.

=======================  ===========  ===============================================  ================================
Range                    Blocks       Contents                                         Written by
=======================  ===========  ===============================================  ================================
0x000000 to 0x7FFFFF     0 to 127     update image, loaded first                       flash loader
0x800000 to 0xFEFFFF     128 to 254   golden image from 0x800000, release 1 image      factory only
0xFF0000 to 0xFFFFFF     255          jump command at 0xFFFF00 pointing to 0x800000    factory only
=======================  ===========  ===============================================  ================================

An LFE5U-85F image is about 2.3 MB uncompressed (13,294 frames of 1,136 bits and 208 EBRs of 18 kbit), so each half holds one with room to spare. The golden region, 0x800000 to 0xFFFFFF, is locked by the block-protect bits set to the upper half, with the status register protected, which WP# tied low makes permanent in circuit (assumed wiring). The flash loader also refuses every erase or program that touches an address at or above 0x800000, every chip erase and every status register write. A corrupt or half-written update fails its bitstream check at address 0, and the device boots the golden image. Release 2 is written into the lower half like any update, so the layout does not change.
