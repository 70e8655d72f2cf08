Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second review later worked five more cases. Every finding that held is listed below with the case that shows it, its severity, the fix and the test or run that checks the fix. The fixes are now part of the Formats note, the Unit interfaces note, the Link note and the specification.

The last column names the test or run of each row. Cases of the core testbench (``make test-core``, ``make test-core-engines``) are named as they are printed, link testbench cases (``make test-link``) start with ``link_``, and the top-level testbench cases are ``make test-top``, ``make test-top-errors`` and ``make test-top-resets``, with the cases of ``make test-top-reset-kept``, ``make test-top-reset-all``, ``make test-top-units`` and ``make test-top-meetings`` named as they are printed. A case marked failing is in the known-failures list. A row marked open has no test or run yet, and says why. The whole-image runs are in ``runs/pnr-routed.md``. In the ``make full`` run of commit 161c34d all four seeds meet every clock, hold included, and seed 4 is the committed seed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 18 35 8 22 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The read path was starved of record bandwidth.
     - One 32-bit port at 90 MHz fed the CRC pass and all four stream decoders. The CRC pass alone took 259 cycles before decoding, so an idle read of an incompressible sector took 8.1 to 9.3 µs against 8 µs.
     - serious
     - Record slots written by both channels at once, a 64-bit path into per-stream input buffers, decoding that starts early, CRC checked on that path, output handed to tx only after the CRC passed.
     - ``idle_read_latency`` and ``corrupt_record`` (core), the idle reads of ``make test-top``, ``idle_read_worst`` (6.84 µs at worst) and ``corrupt_record`` (top level)
   * - R2
     - A core reset both kept and erased the stored data.
     - The plan said the map was rebuilt empty after a core reset and also that only work in flight was lost. A PLL B unlock had no outcome at all.
     - serious
     - A core or mem reset is a storage reset: commands end with RESET, the map is rebuilt empty, the host gets an EVENT.
     - ``core_reset_mid_traffic`` and ``mem_reset_mid_traffic`` (core), the register-started storage reset of ``make test-top-resets``, ``reset_storage`` (top level)
   * - R3
     - A core or mem reset alone broke the crossings and the allocator.
     - With 13 writes staged and 10 taken, a core reset cleared one side of the slot queue, so ten sectors were written twice and ten completions went to retired tags. A mem reset left allocator buffers holding granules the rebuild had freed, so granules were handed out twice.
     - serious
     - Crossing pointers are cleared only by the all reset. The side facing a reset sees not-ready and keeps its entries. A mem reset resets the core as well.
     - ``core_reset_mid_traffic``, ``mem_reset_mid_traffic`` and ``no_double_allocation`` (core), the granule-ownership check of the top-level testbench
   * - R4
     - A tx reset in mid-frame corrupted the replay buffer.
     - A retrain cleared the framer at word 100 of a 260-word frame but kept the replay tail and sequence number, so the replayed frame carried words of the next one, for ever.
     - serious
     - A frame is committed when its CRC word is written, and every pointer the frame moves advances only then.
     - ``link_tx_reset_mid_frame`` at eight word offsets, ``make model``
   * - R5
     - A PLL A unlock left mgmt and the flash loader running on a bad clock.
     - Short clock cycles during a page program could turn it into an erase of the golden image, and neither image would boot.
     - serious
     - A PLL unlock resets every domain it clocks (PLL A gives the all reset), the loader holds CS# high in reset, and the golden region is refused by the loader and locked by the block-protect bits.
     - the PLL A unlock in a page program of ``make test-mgmt``; ``reset_pll_a`` (top level)
   * - R6
     - A restart of one end looked like a retrain.
     - The expander restarted while the host stayed up, and the host replayed from sequence 1,230 to an end that expected 0, so the link livelocked. With 16-bit counters the host computed 60,552 credits for 16 slots.
     - serious
     - A link epoch drawn at start and sent in training. A changed epoch clears sequence numbers, credits and replay buffers.
     - the host and expander restarts of ``make test-link`` and ``make test-top-resets``, ``make model``
   * - R7
     - Writes to one sector could not reach the rate.
     - A write behind another command on its sector waited for that commit before compressing, about 7.3 µs a write, near 140 MB/s.
     - serious
     - The hazard table orders commits, not work.
     - ``same_sector_writes`` (core), 328 to 338 MB/s
   * - R8
     - TRIM was outside the hazard rules.
     - WRITE X then TRIM X: the trim freed X's granules and the write's commit freed them again, so two later writes shared granules. READ X then TRIM X freed granules under a fetch.
     - serious
     - The hazard table treats TRIM as a write.
     - ``write_trim_read_interleave`` and ``no_double_allocation`` (core), the same-sector burst of ``make test-top``, ``make model``
   * - R9
     - The matchers exceed the LUT estimate.
     - 2,048 byte comparators an engine share nothing, so each engine needs 14,000 to 16,000 LUTs, not 10,000.
     - moderate
     - The target stays the requirements' 42,000 LUTs, and it is missed. Our estimate is 55,600 to 59,800 LUTs and the built image 58,761 (specification, section Logic). The comparators and match vectors are built on the carry chains, and the miss is a known issue of the README.
     - ``runs/pnr-routed.md`` (synthesis of 1975ffc, 58,761 LUTs, 40% over the target, engines 16,035 and 16,044), ``runs/compress-area.md`` (an engine from 21,109 to 16,049 LUTs on the carry chains)
   * - R10
     - The map cache could not grow by a tenth in its block shape.
     - 1,536 entries fit only as three ways of 512-deep blocks, so 10% more needed a new shape.
     - moderate
     - Two ways of 1024-deep blocks with 768 sets and a set index that is not a power of two.
     - ``make test-core`` built with 845 sets by hand (``runs/core-test.md``), which has no make target; a core synthesis with 845 sets takes the same 47 EBRs as with 768 (``runs/map-cache-growth.md``); the growth synthesis of the whole image is open, because the growth release has not started
   * - R11
     - Initialization took 11.4 ms.
     - Writing the map and full free stacks took 11.4 ms at peak rate.
     - moderate
     - Never-used granules come from a high-water pointer, so only the map is written, about 8 ms.
     - ``map_init_not_ready`` (core) at a map of 4,096 sectors (``runs/core-test.md``); ``map_init`` (``make test-top-units``) counts the map writes at the SDRAM pins at the CI size; at full size 8.33 ms from the all reset to the first credit grant in the top-level testbench (``runs/map-init.md``)
   * - R12
     - No break-even compression ratio was stated.
     - At exactly 2:1 a record takes five granules, so the store filled at 72.5% of host space with nothing saying so.
     - moderate
     - The specification states the break-even, the free-granule count is a register and travels with write completions.
     - ``fill_to_full`` (core), ``make model-ratio``
   * - R13
     - A deduplication candidate could be freed while it was compared (second release).
     - X owns record R alone, a write to Z reads R to compare, an overwrite of X frees R and a write to W reuses its granules before Z commits.
     - serious, release 2
     - The candidate stays pinned in the hazard table from lookup to commit.
     - open, because the deduplication release has not started
   * - R14
     - A granule was called a quarter of a row.
     - A 64 MB channel with 13 row bits has 2 KB rows, so a granule is a sixteenth of a row. No budget depended on it.
     - minor
     - Wording. The SDRAM layout of the Formats note assumes 2 KB rows.
     - none needed

Second review
-------------

Each case below held against the plan. The fixes are in the Formats note (allocation) and the Unit interfaces note (resets, crossings and link epoch), with the link rules in the Link note.

.. list-table::
   :header-rows: 1
   :widths: 5 18 35 8 22 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Flushing crossings at a retrain dropped acknowledged writes.
     - Five writes passed their CRC and were acknowledged, then a lane failed. The flush rule emptied the slot queue and completed them with RESET, and the host would not replay them.
     - serious
     - No crossing is ever flushed. During a retrain the crossings stall and keep their pointers and contents.
     - the dead lane of ``make test-top-errors``, ``reset_rx`` and ``reset_tx`` (top level), ``link_stuck_lane``, ``make model``
   * - S2
     - Commands of the old epoch completed into the new one.
     - The host restarted with READ tag 3 (sector 5) in flight, then sent READ tag 3 for sector 900. The old read completed first with a valid new sequence number. Cleared credit counts also offered 16 slots while 12 were full.
     - serious
     - After a changed epoch the link takes no command and grants no credit until every old command has finished and its completion has been discarded.
     - the host restart with writes in flight of ``make test-top-resets`` and ``make test-link``, ``make model``
   * - S3
     - Asynchronous retrain resets could corrupt the state that must survive them.
     - A reset arriving just before a tx edge while the framer writes a CRC word could advance the tail without the sequence number, so the next frame reused a number and a completion was lost. Timing analysis does not cover such paths.
     - serious
     - The rx and tx resets of a retrain are synchronous and made in their own domains. A stopped rx clock applies its reset at the first edge after it returns.
     - ``link_tx_reset_mid_frame``. The rx and tx resets are synchronous, so nextpnr times them as data paths of their own clock. In the routed image of 161c34d both link clocks are met on all four seeds (``runs/pnr-routed.md``)
   * - S4
     - A restarted expander could repeat its old epoch.
     - The expander was reconfigured while the host stayed up and drew the same epoch from the same bitstream state, so the host kept its sequence numbers and replay never recovered.
     - serious
     - A started flag in training, kept until the peer acknowledges it, counts as a restart whatever the epoch.
     - the expander restarts of ``make test-link`` and ``make test-top-resets`` (board reset), ``make model``; the board reset in mid-traffic of ``reset_all`` (top level)
   * - S5
     - Writes failed as out of space with half the record memory free.
     - 237,568 four-granule sectors filled the store, then every even sector was trimmed, emptying four of the eight stacks. An incompressible write needed all eight stacks in the fixed rotation and was refused with 475,136 granules free.
     - serious
     - When the preferred stack is empty the granule comes from the next stack that has one. The pointer carries its channel bit.
     - ``stack_fallback`` and ``no_double_allocation`` (core)

Protocol models
---------------

The Protocol models note gives the rules the models settled. One counterexample was found while the models were written.

.. list-table::
   :header-rows: 1
   :widths: 5 18 35 8 22 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A host restart left the expander's framer running.
     - The link model reached "frame outside link up" at 466 states: after a host restart the expander committed a frame onto a link that was down.
     - serious
     - Rule L10 of the Protocol models note: a host restart is a loss of the link for the expander, so its rx and tx resets act as at a retrain and the frame in progress is rolled back.
     - ``link_host_restart_mid_frame``, ``make model``

Review of the specification
---------------------------

This review worked cases through the changes that the specification made to the plan. The PLL settings match what ``ecppll`` gives (VCOs of 600, 630 and 666.7 MHz, and 2.25 VCO periods or 3.375 ns between the PLL C outputs). The SDRAM setup and hold bounds, the bank pin counts, the SDRAM bandwidth, the idle-read latency, the EBR count and the flash layout for ECP5 dual boot held when we recomputed them. The faults below did not hold.

Two rows first quoted a copy of the link testbench with one case added. Both cases are now in ``make test-link``. The other rows are arithmetic on the specification's figures and reading of the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 18 35 8 22 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - A lane stuck low on lane 5, 6 or 7 is never retrained on a quiet link.
     - The IDLE word 0x0002AA75 carries zeros on lanes 5 to 7, so with lane 7 held low only LINK and READ frames fail, one error run each, fewer than the leak of one per 1,024 cycles. In the testbench copy, lane 7 low caused no retrain in 1 ms idle (148 bad words), and no retrain in another 1 ms of reads only (1,968 bad words, 32 reads stuck). Lane 5 low gave the same result idle. Lane 2 low retrained in 43 µs.
     - serious
     - The receiver in UP also retrains when no LINK frame has passed its CRC for 12,288 cycles (82 µs), because the peer sends one at least every 4,609 cycles. The retrain budget's detection line becomes that bound, and the specification's 147 µs is brought in line with the Link note's 156 µs.
     - ``link_stuck_lane``, lane 7 held low for 120 µs in ``make test-top-errors``; fixed as proposed, retrain budget 196 µs in the Link note
   * - V2
     - A drain discards the STORAGE_RESET event.
     - PLL C unlocks and the host restarts while the map is rewritten. The event pushed when the map is written arrives during the drain and is discarded, as is an event still queued at the restart. The restarted host is told that stored data survives, gets only EPOCH, and finds every sector UNWRITTEN. In the testbench copy, an event pushed 150 µs after a host restart never reached the host, and the same event without the restart did.
     - moderate
     - The drain keeps EVENT completions, and ``cmx_link_tx`` sends a held STORAGE_RESET event right after the EPOCH event.
     - ``link_host_restart_storage_event``; fixed as proposed. A PLL C unlock is now an all reset and makes no STORAGE_RESET event, so ``reset_pll_c`` (top level) checks the unlock but not this meeting. ``meet_restart_storage`` (``make test-top-meetings``) makes it with a register-started storage reset: the host restarts 50 µs into the map rewrite and must get EPOCH and then STORAGE_RESET
   * - V3
     - An unlocking PLL B or C can corrupt crossing pointers that only the all reset clears.
     - Before ``lock_b`` falls, a core cycle from a drifting VCO that is shorter than the routed paths can leave the binary read pointer of the command queue half incremented, for example going from 3 to 7. The four commands in between then never complete, and their credits are lost until power-off. A move back runs stale WRITEs again. The specification names only the table as open, stops the core clock with a DCCA that ``cmx_clocks`` does not have, and does not mention PLL C and the mem side of the core and mem queues.
     - moderate
     - Made as proposed: an unlock of PLL B or C is an all reset, because the stored data is lost either way, and the mem domain has no reset of its own. The register command keeps the storage reset, which now crosses from mgmt as a pulse and resets the core synchronously.
     - ``make test-mgmt`` (each PLL unlocked in a page program must give one all reset and leave the reference domain running; the storage reset must last four core cycles on core clock edges); ``reset_pll_b`` and ``reset_pll_c`` (top level) unlock each PLL in mid-traffic
   * - V4
     - The clock domain of the SPI sequencer is missing from the specification.
     - The Register map note and the RTL run the sequencer on the 25 MHz reference with a 12.5 MHz SPI clock, and PLL A unlock does not reset it. The Clocks section drives the SPI clock from a mgmt register, and the Resets table says the all reset clears everything. ``cdc-check`` fails on the paths from mgmt to the reference clock (``mgmt.flash.sync_request``, ``cmd_address``), because the crossing table does not list them.
     - minor
     - Made as proposed. The ref domain and its reset are in the Clocks and Resets sections, and its crossings in the table of the Crossings section. The command now crosses through ``cmx_handoff`` (toggle, mgmt reset level and held command), the status through ``cmx_sync_level``, and the page data through two EBRs.
     - ``make cdc-tables``, ``make test-mgmt``, ``make test-handoff``; ``make cdc-check`` passed on the routed seed 4 of 161c34d, which meets every clock (``runs/pnr-routed.md``)
   * - V5
     - The stated read-capture cycle is one cycle late.
     - With CL3 the part drives word 0 tAC after the second clock edge that follows the edge that registered the READ. The budget captures two mem cycles after that edge, which is four cycles after the READ leaves its pad register. The specification says five (six for channel B), and a controller or part model built from that figure takes word 1. The controller (two cycles to the pad, then four) and the SDRAM budget run record both use four.
     - minor
     - Made as proposed. The capture is now calibrated: word 0 is sampled at the rising edge four mem cycles after the edge that loads the READ into its pad register, or half a cycle later, on both channels, with channel B's extra stage before that register.
     - ``make test-sdram``, whose part model drives each word only inside its tAC to tOH window; with the capture moved one cycle later or earlier in a scratch copy, no calibration step passed and the run failed

Review of the staged pipeline
-----------------------------

This review worked cases through the Stages section of the specification, the pipeline rules of the Protocol models note and the pipeline model as they stood before the staged RTL was committed, and ran variants of the model. It did not read the RTL. Where the RTL already did what the fix asks, the fix is the specification's wording, and the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 18 35 8 22 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The chain rules were worded for the command directly ahead.
     - WRITE a(0), READ(0), READ(0) with a slow engine: the second READ, behind a READ, looks up before a commits and misses a. READ(0), READ(0), WRITE b(0): the WRITE commits after the second READ's fetch, before the first READ's. The hazard scan and its summaries were not in the specification.
     - serious
     - The rules are written over the whole chain ahead, and the summaries and the hazard scan are described. The RTL already used the summaries.
     - ``make model`` with one sector and three entries (F2); ``write_trim_read_interleave`` (core) sends WRITE-READ-READ and READ-READ-WRITE on one sector back to back, without holding an engine
   * - F2
     - The model's table of two entries never held a chain of three.
     - With the summaries' copies dropped, the model still passed at 1,488,065 states. With one sector and three entries it fails at once on WRITE(0), READ(0), READ(0).
     - serious
     - ``make model`` also runs the model with one sector and three entries (``CHAIN_OF_THREE``), and the broken rule ``BREAK_NO_COPIES`` must be caught there.
     - ``make model``, ``runs/models.md``
   * - F3
     - The intake as written could compare a command's sector before the command ahead had entered the table.
     - WRITE a(0) and READ(0) adjacent in the queue: the READ's compare misses the WRITE in the chain register, so it enters with nothing ahead and returns the old content. A model with that intake fails at 467 states.
     - serious
     - The specification states what the RTL and the model do: the command register takes the next command only after its command has entered the table.
     - ``make model``, whose pipeline model has the intake of the RTL, and where the broken rule ``BREAK_EARLY_INTAKE``, which gives it the other intake, must be caught; ``adjacent_write_read`` (core), a WRITE and a READ of one fresh sector adjacent in the queue, the READ pushed 1 to 12 rx cycles after the WRITE, on a sector holding older data and on an unwritten one, 24 rounds. A copy of the scheduler whose command register takes the next command in the cycle in which its own enters the table (``early-intake``, ``make test-core-fault``) fails it with the stale READ itself, in the rounds where the READ is at the queue head as the WRITE enters
   * - F4
     - An all-zero WRITE was said to commit as soon as the core takes it.
     - WRITE a(0) in compression, then WRITE z(0): read literally, z commits first and the sector ends holding a.
     - serious
     - Worded as the RTL does it: a zero WRITE enters the table ready to commit, like a TRIM, and commits under the chain rules.
     - ``write_trim_read_interleave`` (core), which sends a zero WRITE behind a WRITE and a READ of its sector
   * - F5
     - The storage reset was not said to keep the chains.
     - WRITE a(0) in entry 5 and WRITE b(0) in entry 0 at a storage reset: without the chains, b's RESET completion comes first.
     - moderate
     - Stated in the Storage reset section. The RTL keeps chains and summaries through the reset.
     - ``meet_reset_order`` (``make test-top-reset-order``), ``core_reset_mid_traffic`` (core)
   * - F6
     - A command in the intake registers at a storage reset was in neither the table nor the queue.
     - READ(0) in the command register as the reset asserts: if the register were cleared, its tag would never complete and its credit would be lost.
     - moderate
     - Stated: the command register survives the storage reset, takes nothing from the queue while it lasts, and its command ends with RESET in the drain. The chain register is cleared and loaded again from it.
     - ``core_reset_mid_traffic`` and ``reset_at_intake`` (core), ``meet_reset_flood`` (``make test-top-reset-flood``). ``reset_at_intake`` starts the four-cycle reset at each core cycle from a READ's, then a WRITE's, push into the queue until the command is in the table, 16 rounds, and meets it in the crossing, at the queue head, in the command register, in the chain register and in the table. The command must complete once, every credit must return and the commands after the reset must run normally
   * - F7
     - rx can still write a command into the queue in the first cycles of a storage reset.
     - The not-ready level reaches rx through a synchronizer, about 20 ns, and the four-cycle reset is 44 ns, so a READ written in that window is read by the core after the release.
     - minor
     - The writer is stopped before the reset. ``cmx_resets`` raises ``queue_hold``, which closes the command queue's write side through an rx synchronizer, and asserts the core reset only in the cycle after that synchronizer's output has come back to the core. The hold falls in the cycle after the reset ends. Every command written before the reset is in the drain count and ends with RESET, and every command written after it ends with NOT_READY. Stated in the Storage reset section of the specification and in the interface note.
     - ``push_during_reset`` (core), 80 rounds: a WRITE let go at a swept rx edge from three before the hold rises to sixteen after it and a READ of its sector behind it, with the hold raised at four phases of the rx clock. No command may be taken at any rx edge of a reset, in this and every other case of the core testbench, and a WRITE offered as the reset ends must be taken within five rx cycles. A copy whose queue ignores the hold (``queue-open``, ``make test-core-fault``), which is the behaviour before the fix, fails ``drain_bound`` with a command taken at the first rx edge of the reset. The top-level port check now holds rx to the rule at every rx edge of the core reset. The earlier copy ``drain-count-late`` passes every case since the fix, because no command arrives in the cycle by which it moves the count, and it is kept listed in ``mk/core.mk``
   * - F8
     - A stack fill or spill was listed as an operation of the storage unit, which an allocation or a commit could wait for.
     - An allocation meets an empty stack buffer with entries stacked in SDRAM and waits for a fill that the busy unit cannot start.
     - moderate
     - Stated as the RTL does it: the allocation issues the fill, and a commit's frees the spill, inside their own operation. The model does not reach a refill.
     - ``stack_fallback``, ``stack_full_during_commit`` and ``no_double_allocation`` (core), 12 fills and 16 spills
   * - F9
     - A READ ended early by a format error could leave the table while its fetch runs.
     - A format error at word 0 of a nine-granule record: the READ is popped, and a WRITE behind it frees granules still being fetched.
     - moderate
     - Stated as the RTL does it: a decoder that stops early still waits for every granule before the READ finishes.
     - ``format_error_late_granules`` (core): the first granule of a nine-granule record with a wrong format version comes at once and the other four on a slow channel, and the READ must not finish before all nine have been read. A copy whose READ finishes when its decoder stops fails it with the stand-in decoder, which stops at that first beat. The real decompression engine finishes only after the last beat of its record, so with it that copy passes every case. ``corrupt_record`` and ``format_error_first_word`` (core) pass on that copy with either engines
   * - F10
     - One finish status was given for a vector that four stages write.
     - A decoder's CRC_ERROR, the other decoder's OK and a map write's OK in one cycle would share a status.
     - moderate
     - Worded as the RTL does it: one finish vector and status for each of the four sources.
     - ``finish_sources_meet`` (core) times a READ of a damaged record, a READ of a good one and a TRIM, round by round, until the CRC_ERROR, the OK and the map write reach the table in one cycle, and checks each command's own status. With the real engines all three met (``make test-core-engines``). With the stand-in decoders the two decoders never finished in one cycle, so ``make test-core`` asks for the CRC_ERROR and the map write in one cycle and the OK one cycle from them. A copy that gives every finish of a cycle the OR of their statuses fails it
   * - F11
     - The info word was promised at the commit but not held in the entry.
     - A commit's completion pushed after later allocations would show their count.
     - minor
     - Stated: the entry latches the info word at its commit or refusal, as the RTL does.
     - ``fill_to_full`` (core), info word equal to the free count
   * - F12
     - Two rows of the interface note's collision table omit NO_SPACE.
     - With 5 granules free, TRIM(0) of a nine-granule record and then an incompressible WRITE(0): the WRITE can be refused before the TRIM frees.
     - minor
     - The interface note's collision rows that pair a WRITE with another command allow NO_SPACE, and its section Shared resources gives this case. In the RTL a WRITE's granules are taken as soon as its record is complete, without waiting for the commands ahead of it, and a TRIM commits only after the commands ahead of it. A refused WRITE completes in its turn, so its info word can count the granules of a TRIM ahead of it.
     - ``trim_then_write_full`` (core): with 5 granules free, a READ on a slow channel holds the TRIM, and the WRITE gets NO_SPACE with info 14
   * - F13
     - The effect of a refused WRITE on the commands behind it was not stated.
     - WRITE a(0), WRITE b(0) refused, READ(0): the READ's wait is not defined.
     - minor
     - Stated: a refused WRITE finishes in its turn and then counts as committed.
     - ``refused_write_then_read`` (core): WRITE a(0) committed, the store filled to 5 free granules, then WRITE b(0) of nine granules and READ(0) back to back. b gets NO_SPACE, and the READ returns a and completes after it. A second round does the same with an all-zero a, whose READ needs no fetch. ``fill_to_full`` (core)
   * - F14
     - The stall list lacked the wait of the read pick for a decoder.
     - Three READs of stored sectors: the third waits for a decoder, which the list did not show.
     - minor
     - Added to the stall list: the read pick is not taken while no decoder or no output slot is free.
     - ``random_traffic`` (core)
   * - F15
     - The idle-read figures were measured before the restructure.
     - The staged core adds registers on both sides of the storage unit, about ten core cycles.
     - minor
     - Measured again on the staged core: 6.835 µs at worst, against 6.84 µs before. The budget rows are not recounted.
     - ``idle_read_worst`` (``make test-top-units``), ``runs/core-test.md``
   * - F16
     - The done queues and the wait for request room had no place in the stages.
     - An allocation waiting for request room would hold the only stage that takes done events.
     - moderate
     - Stated as the RTL does it: a done stage takes both done queues every cycle, apart from the storage unit, and a request waits while 15 are outstanding on its channel.
     - ``stack_full_during_commit`` (core), with channel B slowed; ``request_room_full`` (core), READs and WRITEs of nine-granule records with channel B slow, which fails unless the record write of an allocation waited with 15 requests outstanding, and fails if a channel ever had 16
   * - F17
     - The interface note's READ / READ row promises one outcome for both reads.
     - A fault on the way from SDRAM hits one of the two fetches, so one READ gets CRC_ERROR and the other the data.
     - minor
     - The READ / READ row says that each READ fetches and checks the record on its own, so a fault on the way from SDRAM fails only the READ whose fetch it hits. In the RTL each READ has its own lookup, record requests, decoder and CRC check.
     - ``fetch_fault_one_read`` (core), one word of the first of two fetches damaged in the memory model, exactly one READ with CRC_ERROR; ``corrupt_record`` (top level) for a record damaged in SDRAM

Review of the non-blocking map misses
-------------------------------------

This review read the requirements and the changed documents only: the Stages, Map misses, Read order and Storage reset sections of the specification, the interface note, rules P13 to P18 of the Protocol models note and the pipeline model. It worked six cases of its own through them and found the figures for the fill list's size, one fill per sector, the storage reset with a map read out and the landed commit sound. The six faults below held. Their fixes are in the specification, sections Map misses, Pick order and Storage reset, and in the pipeline model. The core testbench cases named in the last column come with the RTL of the fill list and had not been run when this table was written.

.. list-table::
   :header-rows: 1
   :widths: 5 18 35 8 22 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - A WRITE could wait for ever for its commit or its granules.
     - TRIMs of 31 sectors fill entries 0 to 30 and a WRITE takes entry 31. Each TRIM's completion returns a credit and the host sends a TRIM of a new sector, which takes the lowest free entry. The TRIMs commit one at a time through the one map buffer, so a ready commit below entry 31 is always there, and the lowest-entry commit pick never takes the WRITE. Its record holds the engine. In the same way, READs of an unwritten sector that end at their lookup keep a READ pick ready, and with the READ pick ahead of allocation a complete record never gets its granules.
     - moderate
     - The commit pick is round robin like the READ pick. In idle an allocation of a complete record comes ahead of both picks, and the READ and commit picks alternate when both can be taken. A ready commit is reached after at most 31 other commits.
     - ``pipe_write_behind_trims`` (core), not yet run. Every run of ``make model`` checks the bound of ENTRIES-1 commit picks, but at the model's sizes no commit is passed more often under a lowest-entry pick, so the model does not show this case (``runs/models.md``). No check covers the starvation of an allocation, which needs a longer run than the model has
   * - N2
     - A READ released from a fill's waiters went back into the READ rotation, so its wait had no bound.
     - READ(S) in entry 31 waits through 31 picks and is picked just after READ(S) in entry 30 missed, so it joins that fill. At the release the pointer is at entry 31, and entries 0 to 30 are picked before it again. If READs of sectors of the same cache set miss meanwhile, their landings evict S, a new READ(S) misses just before it, and it joins again.
     - moderate
     - The release sets a priority mark on every waiter. The READ and commit picks take the lowest marked entry ahead of the rotation, clear its mark and leave the rotation's pointer where it was. A ready READ is reached after at most 31 rotation picks, which no longer start again at a release.
     - the ``READ_PICK`` run of ``make model``, whose bound now counts from a READ's arrival to its start, with its broken rule ``BREAK_NO_PRIORITY``; ``pipe_read_passed_twice`` and ``pipe_released_waiter_passed`` (core), which must assert the bound of 31 rotation picks, not yet run
   * - N3
     - The time bound of a ready READ, 79 µs, was below the specification's own figures.
     - Two READs started together share the channels, 2.96 words a core cycle against the four that two distribution passes take, so record word 194 arrives after 131 cycles, not 97. A record time is then 4.77 µs and 18 of them are 86 µs.
     - moderate
     - Recomputed at the shared channel rate and carried into the interface note. With the priority marks of N2, READs waiting for fills when a READ became ready can also start ahead of it, so the bound is 32 record times, 153 µs, and 86 µs holds when no READ but the owners of the fills out was waiting.
     - arithmetic in the specification, section Pick order. The rate runs must report the worst wait against 153 µs and have not been run on the fill list
   * - N4
     - The model could not reach the new blocking rules, and none of its counterexamples was a testbench case.
     - With two entries and two slots a full list means both entries own a fill, so no commit is ever held by a full list, and a model without that gate passed. No invariant said that one sector has one fill. The four counterexamples named in the Protocol models note were not in any testbench.
     - moderate
     - ``make model`` adds a run with one fill slot at the default size (``ONE_FILL``), which must reach a commit held by the full list and must catch ``BREAK_NO_SLOT_GATE``. Every run asserts that no two slots in use hold the same sector. The counterexamples become core testbench cases.
     - ``make model`` (``runs/models.md``); ``pipe_second_fill``, ``pipe_landed_read_busy_decoder``, ``pipe_read_passed_twice``, ``pipe_reset_with_fill_out`` and ``pipe_commit_held_full_list`` (core), each with the check that no two fill slots hold one sector, not yet run
   * - N5
     - The storage reset takes effect later than the 65 ns stated for every register write.
     - The core reset now follows the queue hold through rx and back: 65 ns until ``queue_hold`` rises, 20 ns through the rx synchronizer, 33 ns back through two core flip-flops and one core cycle, about 129 ns.
     - minor
     - The specification, section Storage reset, and the interface note state 129 ns for CONTROL bit 0. The host sees the same outcomes, because a command that reaches rx before the hold ends with RESET and a later one is held at the link.
     - arithmetic on the stages of ``cmx_resets`` and ``cmx_pulse_sync``; the outcomes are checked by ``push_during_reset`` (core), and the 129 ns itself is not measured
   * - N6
     - The spread case still misses the write rate on paper.
     - Run E of the rate runs took 577 core cycles a record against the 576 that 320 MB/s allows, 319.4 MB/s, and no rate run has the fill list.
     - moderate
     - The non-blocking misses of the fill list. With them the spread case runs at 354.5 / 354.4 MB/s (run N, ebeb431) and 354.6 / 354.5 MB/s after the pick-order fixes (run O, a47c634), above the 336 MB/s aim.
     - the spread case of the rate runs, runs N and O of the rate record
