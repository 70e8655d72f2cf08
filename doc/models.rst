Protocol models
===============

The host link and the sector pipeline are the two places where ordering and replay are the main job of the logic, so we check both in Murphi before their RTL is written. The link model works at the level of frames and transactions. The pipeline model steps the core cycle by cycle through the hazard table, map cache, allocator and engines. Both run under ``make model`` (rumur, outside CI), and the figures of every run are in the run record of the models.

The rules below are what the RTL must do. Each was either found by a model or had to be decided to write one, and the models check them as written. The testbench cases named here come from the counterexamples. Each model also has coverage points for the collisions it must reach (for example a tx reset in mid-frame, or a freed granule handed out again), and a point that is never reached fails the run.

Link rules
----------

Frames and replay
~~~~~~~~~~~~~~~~~

L1. A DATA frame is committed when its CRC word is written. The replay tail, the transmit sequence number and the read pointer of the completion queue move in that cycle and in no other. A tx reset drops the frame in progress, so its completion stays at the head of the queue and is framed again after training.

L2. A replay buffer never holds more than 1,024 frames, half the sequence space. The 8 KB buffer holds at most 682 frames of three words, so the bound holds by size.

L3. A receiver classifies a DATA frame by d = (expected - seq) mod 2,048. A frame with d = 0 is taken if its CRC is good. A frame with 1 <= d <= 1,024 is a replay of one already taken. It is dropped and an ACK is owed, because the sender may have missed the earlier ACK. Any other d is a gap and is answered with a NAK.

L4. After sending a NAK a receiver sends no other NAK until it has taken a frame in order. A sender goes back to its oldest unacknowledged frame on a NAK, after training, and when its replay timer expires. The timer must be longer than a round trip, because a lost NAK or a lost last ACK is repaired only by it.

L5. An ACK or NAK releases the frames up to the number given. A number outside the range from the oldest unacknowledged frame minus one to the newest frame sent cannot occur between conforming ends. The RTL counts it as a link error and retrains.

Credits
~~~~~~~

L6. The expander grants credits as cumulative counts modulo 256 in every LINK frame it sends, and sends one whenever a count has moved. A LINK frame is also sent at the idle interval while the link is quiet, because a lost LINK frame is otherwise never repaired.

L7. A command credit is returned when the core pushes the command's completion, and a write slot when the engine has read the staged sector. A retrain neither returns nor takes back a credit. The model has the command class only, and the write slots follow the same counting.

Retrain
~~~~~~~

L8. A retrain resets rx and tx and loses every frame on the wire and the frame being framed, and nothing else. The staging slots, the command queue, the core's commands in flight and the completion queue keep their contents. A crossing is never flushed at a retrain.

L9. After a retrain with an unchanged epoch and no started flag, both ends replay every unacknowledged frame from the oldest. Each end also sends a LINK frame with its acknowledgement, and the expander with its credits, without waiting for a new frame to acknowledge.

L10. A restart of the host is a loss of the link for the expander, so its rx and tx resets act as at a retrain, and L1 applies to the frame in progress.

Epoch
~~~~~

L11. An end has restarted when its epoch differs from the one last seen, when its started flag is set, or when the observer has seen no epoch since its own start. Each end keeps its started flag set until the peer's training sequences acknowledge it.

L12. When the host has restarted, the expander sets its sequence numbers and granted counts to zero, empties its replay buffer, discards every queued completion and enters drain. In drain the completion of every command that the core finishes is discarded, and no credit is granted. Drain ends when the command queue, the core and the completion queue are all empty. Only then is the full pool granted.

L13. A command received in drain cannot come from a conforming host, which holds no credits. The RTL drops it and counts a link error.

L14. When the expander has restarted, the host clears its link state and ends every outstanding command with an error of its own, because the storage went with the restart. The EPOCH event is the first DATA frame the expander sends in a new epoch.

L15. An end's TS show the started flag and the ready bit only once its epoch is drawn, and carry epoch 0 with both clear before that. Each restart is then handled exactly once by each end before the link is up again. If the TS of epoch 0 show the flag, the peer handles the restart on the flag and a second time when the drawn epoch follows. Two restarts of one end before its peer has seen the link up may be handled as one, because the peer has taken nothing from the epoch between them.

Link model
----------

The model has one host and one expander joined by two wires. Each wire carries DATA frames in order, and the latest LINK frame, which may overtake DATA frames because it replaces the one before it. The host issues writes on two tags against its credits. The expander queues them (the staged writes), runs one at a time in the core, and frames the completions through a completion queue, a framer with a mid-frame state and a replay buffer.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - sequence numbers
     - modulo 4
     - modulo 2,048
   * - replay buffer
     - 2 frames
     - up to 682 frames
   * - credits
     - one class, pool of 2, modulo 3
     - three classes, modulo 256
   * - tags
     - 2 (symmetric)
     - 256
   * - completion queue
     - 2
     - as built
   * - writes a run
     - 4
     - unbounded
   * - faults a run
     - 3 lost frames or retrains
     - unbounded
   * - restarts a run
     - 1, of either end, besides the first training
     - unbounded
   * - epoch
     - 2 values; the host's drawn as it restarts, the expander's at any time before the link is up
     - 1 to 65,535, or 0 until drawn

The checks are:

- every write is executed exactly once and in the order the host issued it, within one host epoch (a lost, repeated or reordered write fails),
- every completion reaches the host exactly once, for a tag in flight, from a command of the current host epoch, with the OK status,
- the expander never holds more commands than the pool (credits never overrun),
- no ACK or NAK names a frame that was never sent, and no frame arrives that the receiving state does not expect,
- each end handles every restart exactly once before the link is up again (L15), counting the first training as a restart of both ends and allowing two restarts with no link-up between them to be handled as one,
- every run ends with every command complete and the link quiet. Any other state with no move left is reported as a deadlock.

The model leaves out:

- READ, TRIM and register traffic. They differ from a write only in the credit class they use, and each class follows L6 and L7 alike.
- The alignment steps of training. While the link is down each end takes the fields of the peer's latest TS (started flag, acknowledgement, ready and epoch) in any order with the other moves, so a TS that is skipped is the same as one lost. A TS delayed behind a later change of its sender is not modelled, because the sender's TS reach the peer in order. The link comes up in one step once both ends are ready and have taken the peer's latest TS.
- A host that sends TS before its epoch is drawn. The host's epoch is drawn as it restarts, because with both epochs drawn late the clean run took 430 s on three threads, over the five minutes allowed. L15 is the same rule at both ends, and the expander's late draw is the one that shows the double restart.
- Frames damaged in place. A damaged frame is modelled as lost, which the receiver sees as a gap.
- Storage resets (core and mem). Their RESET completions are legal and would weaken the check on L8.
- Completion out of order in the core, and more than one restart or three faults in one run.

Link testbench cases
~~~~~~~~~~~~~~~~~~~~

Each case below is a counterexample of the model, either found while writing it or given by a broken rule that ``make model`` checks is caught.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - Trace
   * - ``link_retrain_staged_writes``
     - L8
     - The host sends write 0 and the expander takes it into the command queue. A retrain flushes the queue and completes the write with RESET. After training the host's replay of write 0 is dropped as already taken, and the core runs write 1 first. Write 0 is lost.
   * - ``link_host_restart_busy_core``
     - L12
     - The host sends two writes and the expander takes both. The host restarts. If the expander grants the full pool at once, the new host sends a write while both old ones still hold their slots, and the credits overrun.
   * - ``link_expander_restart_same_epoch``
     - L11
     - The expander restarts and draws its old epoch. Without the started flag the host takes this for a retrain, keeps its credits and sends a write, which reaches an expander that has granted no credit yet. In a longer trace the host acknowledges frames of the new epoch that it never took.
   * - ``link_tx_reset_mid_frame``
     - L1
     - Two writes complete and the first completion is delivered. The framer pops the second completion as it starts its frame, and a retrain resets tx in mid-frame. The completion is gone, and the host waits on its tag for ever (deadlock).
   * - ``link_host_restart_mid_frame``
     - L10
     - The framer is in mid-frame when the host restarts. If the expander treats this as anything but a loss of the link, it commits the frame onto a link that is down.
   * - ``link_expander_restart``, first training
     - L15
     - Both ends start. The host takes a TS of the expander with the started flag and no epoch, and handles the restart. The expander draws its epoch, and the host handles it again for the new epoch (``BREAK_UNDRAWN_START``).

Pipeline rules
--------------

P1. Every WRITE, READ and TRIM takes a table entry in arrival order and is chained behind the newest earlier command of its sector. An entry leaves the table when its completion is pushed. Commits to one sector happen in arrival order, and WRITE and TRIM complete in arrival order.

P2. A WRITE is compressed, given its granules and stored at once, whatever is ahead of it, and the two engines may finish it before an earlier WRITE to the same sector. It commits only after the command ahead has committed (WRITE or TRIM) or finished its record fetch (READ).

P3. A TRIM is a WRITE without a record. It waits and commits under P2, and frees the old record at its commit.

P4. A WRITE or TRIM reads its sector's old map entry through the map cache once its turn to commit has come, never at arrival. At the commit it frees exactly the granules of that entry.

P5. A READ looks up the map only after every earlier WRITE or TRIM to its sector has committed. A READ that finds no record has finished its fetch with the lookup. From the lookup until the fetch has finished, no granule of its record may be freed, and P2 ensures it.

P6. Reads of different sectors and reads of one sector run in any order.

P7. Map reads and map writes of one channel reach the SDRAM controller through one queue, in order. A map miss behind a queued map write of its sector therefore returns the new entry, and the map cache needs no bypass from the queue.

P8. A commit writes the new entry into the map cache line and queues the SDRAM map write in the same step. The next commit waits until that map write is done, because the map buffer holds one entry and the done event names no entry. A fill's entry reaches the line only through the resume of the operation that missed (P15), and no fill of a sector is out while a commit to it runs (P13).

P9. The allocator gives granules, one at a time and in the rotation of the Formats note, to the write whose record is complete. A stack buffer that has run dry is refilled from SDRAM a cycle later, and the allocation waits for it. A freed granule is pushed onto its own stack at the commit and may be handed out again straight after.

P10. A stage changes the table only through an event register, so the table shows the event a cycle after the stage raised it. The readiness vectors and the picks made from them are two more registers. The storage unit and the completion stage therefore wait three cycles after they act before they take a pick again. With a shorter wait the unit takes a pick of an entry it has already moved on.

P11. The command register takes the next command only after its command has entered the table. A command taken earlier is compared with the table while the command ahead of it is still in the chain register, so it misses that command and can enter with nothing ahead of it. A command enters the table a cycle after its chain register is loaded. The completion stage does not pop while the chain register is full, and the chain register is not loaded while a pop is decided or on its way to the table. Otherwise a command can be chained behind a tail that has just left.

P12. The hazard scan reads an entry's command ahead and that command's summaries in one cycle and writes the copy in the next. The copy is dropped when the entry took a new command in between. A copy a cycle old is safe, because a summary only grows while its entry lives and a freed entry is not taken again within two cycles.

P13. A lookup checks the fill list before the cache. When its sector is in a slot, landed or not, the operation joins that slot's waiters, its entry is marked waiting and the storage unit returns to idle. Otherwise a miss takes a free slot, queues the map read with the slot's tag, marks its entry waiting and returns the unit to idle. A sector is then in one slot at most, which every run asserts, and never in the cache while it is listed. Without the check, a second READ of the sector issues a second fill, and its landing finds the sector already in the cache, where the RTL would write it into a second way of its set.

P14. A READ or commit is started only while a slot is free, so a miss never finds the list full. A waiting entry is ready for no pick. Its mark is set and cleared through event registers like the other table changes, and the wait of P10 covers it. With one slot, a READ of one sector fills the list, and a commit of the other sector started without the gate misses with no slot to take.

P15. A landed slot has the first claim on the idle storage unit, lowest slot first, after a stack spill that is due. A landed READ resumes only when a decoder is free, and otherwise waits while other work goes on. The decoder's busy flag is read after the wait of P10, so it includes the unit's own last start. The resume skips the list check, because its own slot lists the sector, writes the landed entry into the line, looks up again, hits, and goes on as after a hit. The slot is released with the cache write. In the same cycle the waiting marks of its owner and waiters are cleared and each waiter gets a priority mark. A landed READ resumed without a free decoder starts a second fetch on a busy decoder.

P16. The READ pick and the commit pick each take the lowest ready entry of their kind with a priority mark, and otherwise the first ready entry after the one picked last, wrapping to the lowest. A priority pick clears the mark and leaves the pointer where it was. From a READ's arrival until it starts, at most ENTRIES-1 rotation picks of other READs are made while it is ready, one of them a pick made before it became ready, and the same holds for a commit until it commits. A READ that joins waiters never goes back into the rotation, so the count is not started again at its pick. Under the lowest-entry READ pick a lower entry is picked twice while a higher one waits, which three entries and five READs already show. Without the priority mark, a released waiter is passed again by the rotation.

P17. A written record moves into its engine's hold only when the hold is empty, and is ready to commit from then on. The record buffer takes the engine's next write at once, so that write's allocation can run while the hold waits for its commit. The commit takes the granules from the hold and empties it.

P18. A storage reset clears the fill list and every waiting and priority mark. A map read that is out still runs, and the fence drops its done event. A slot kept through the reset would wait for a map read that has gone, and every later lookup of its sector would join it and wait for ever.

P19. In idle the storage unit takes, after a landed slot, the allocation of a complete record, and then the READ pick or the commit pick. When both can be taken they alternate, the READ pick after a commit pick and the commit pick after a READ pick.

Pipeline model
--------------

The model clocks the core one cycle at a time through the stages of the specification, section Stages: the command and chain registers of the intake, the table with its event registers, the registered readiness vectors and picks, the hazard scan, the storage unit with one operation at a time (lookup, resume of a landed fill, read start, commit, free, allocation) and its fill list, the compression engines with their record buffers and holds, one decoder and the completion stage. Each register is written from the values of the previous cycle. In each cycle a command may arrive, each engine may finish, and the SDRAM may complete the oldest map request of each channel and the next record granule. A third SDRAM input completes all but channel 0's map request, so that a lookup of one sector can be filled while a map write of the other waits.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - sectors
     - 2, one map channel each (1 in the chain run)
     - 262,144
   * - command table
     - 2 entries (3 in the chain and read runs)
     - 32 entries
   * - commands a run
     - 3, any mix of WRITE, READ and TRIM (5 READs in the read run, 2 commands in the reset run)
     - unbounded
   * - fill list
     - 2 slots (1 in the one-fill run)
     - 4 slots
   * - record buffers and holds
     - one of each an engine, one sector a buffer
     - one of each an engine, up to four sectors queued to an engine
   * - storage resets
     - one a run, while a map read is out, in the reset run only
     - unbounded
   * - record
     - 1 or 2 granules
     - 1 to 9 granules
   * - stacks
     - 2 of 4 granules, one-granule buffer
     - 8 of 118,784, burst buffers
   * - map cache
     - one line shared by both sectors
     - 768 sets of 2 ways
   * - map request queue
     - 2 a channel
     - as built
   * - decoders
     - 1
     - 2
   * - output slots
     - none
     - 4

A run of three commands with a table of two reaches every coverage point, a command that waits for a free entry, a freed granule handed out again, two fills out at once, a landed READ waiting for the decoder and a READ and a commit ready together included. Four commands or a third entry did not finish within five minutes on the shared machine. With the commit rotation and the alternation this run took over five minutes as well, so it is checked in two halves by the sector of the first command (``FIRST_ON_SECTOR_ONE``), which together reach every state of the whole. The one-fill run below is split in the same way, and the broken rules of both run on the first half. ``make model`` runs four more configurations, each for what the first cannot show:

- ``CHAIN_OF_THREE``, one sector with a table of three. A table of two never holds three commands of one sector, so the copies of the hazard scan decide nothing in the first run.
- ``READ_PICK``, both sectors stored beforehand with a record of one granule, a table of three and five READs. It is the smallest size at which the lowest-entry READ pick lets a lower entry be picked twice while a higher one waits, and a landed READ there meets a decoder busy with a stored record.
- ``ONE_FILL``, the two-sector run with a fill list of one slot. With two slots and two entries a full list means that both entries own a fill, so no start is ever held by a full list. With one slot, a READ's miss fills the list and a commit of the other sector must wait, which a coverage point asks for.
- ``STORAGE_RESET``, the first size with two commands and one storage reset while a map read is out. With three commands it passed at 3,122,524 states in 532 s on two threads, too long for ``make model``, so a third command around the reset (a waiter beside a queued map write, for example) is not checked.

Coverage points that a configuration cannot reach are asked only of the others. The checks are:

- no granule is allocated while it is held or mapped, and none is freed unless its sector maps it and no fetch of it is in progress,
- a READ returns the data of the last WRITE before it in arrival order, or unwritten when a TRIM or nothing came last, and every granule of a record holds data of one write,
- a commit finds no earlier command of its sector uncommitted or unfetched, a READ's lookup no earlier WRITE or TRIM uncommitted, and WRITE and TRIM of one sector complete in arrival order,
- every pick the storage unit or the completion stage acts on is of an entry in the state the pick claims, and no two events of one kind meet in a cycle,
- every entry's chain names the newest earlier command of its sector, and the tail flag marks the newest command,
- every slot of the fill list is landed or has its map read queued, every waiting entry is the owner or a waiter of a slot, a landed fill never finds its sector in the cache, and a READ starts its fetch only on a free decoder,
- from its arrival until it starts, a READ is passed by at most ENTRIES-1 rotation picks while it is ready, and a commit likewise until it commits, and a priority pick is only ever of a marked entry,
- no two slots of the fill list in use hold the same sector,
- every run ends with the table empty. A cycle with a command in the table and every input ready that changes nothing but the hazard scan, while the scan has nothing new to copy, is a deadlock. Rumur's own stuttering check cannot see that state, because the scan moves every cycle. A scratch copy whose landed fills never resume passed that check and was caught by this one at 199 states.

The model leaves out:

- the zero state, which behaves as a record of no granules,
- NO_SPACE and the refusal event. The stacks are sized so that no write is refused, so the fallback to another stack is never taken,
- the spill and refill bursts themselves. A spill is reached, but a refill is not,
- the second decoder, the output slots and the record banks. A fetch moves one granule a cycle when the SDRAM is ready, and a landed READ waits for the decoder only,
- the length of each storage unit step. A lookup, a commit and each freed or allocated granule take one cycle, where the RTL takes several, so the model has fewer interleavings of the unit with the other stages than the RTL,
- an engine's queue of sectors. A record buffer takes one write at a time and the next only once its record has moved to the hold, where the RTL queues up to four sectors to an engine,
- the free-entry register. The model's intake takes the lowest free entry of the table as it is, where the RTL takes it from registers two cycles old and so reuses a freed entry two cycles later,
- map cache ways and sets. The one line is shared by both sectors, so every landing evicts, and the victim choice of the RTL is not modelled,
- in the reset run, the command register through the reset. A command held there is served after the map is rebuilt, where the RTL ends it with RESET, and NOT_READY is not modelled,
- the completion queue's room and the link side of the command queue. The chain rule for commands ended at intake is therefore checked by the core testbench only,
- a commit passed by more rotation picks than the bound allows. Every run checks the bound, but at the model's sizes a lowest-entry commit pick does not break it. The entries that pass a ready commit must hold the other sector, so they stand on one chain, and each becomes ready only when the scan has copied the commit ahead of it. That is later than the end of the unit's three-cycle wait, when the waiting commit is picked. A run of four TRIMs of two sectors on a table of three with a lowest-entry commit pick passed at 509,086 states. ``pipe_write_behind_trims`` of the core testbench stands for the case,
- the starvation of an allocation or a commit by READs, which the alternation and the allocation's place in the idle order prevent. It shows only in a run longer than the model's, and no check of the model would fail without them.

Pipeline testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model finds no error in the rules above. Each case below is the counterexample of one broken rule that ``make model`` checks is caught. The last two are also planted in copies of the scheduler and its storage unit by ``make test-core-fault``, and the core testbench must fail on each. The pop at intake needs a command to reach the chain register in the cycle of its tail's pop, which the core case ``arrival_at_tail_pop`` brings about by sweeping the delay between a READ and the commands behind it.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - Trace
   * - ``pipe_trim_under_read``
     - P3
     - WRITE(0), READ(0) and TRIM(0) arrive. Outside the hazard rules the trim commits in the same cycle as the write, and the read then finds sector 0 unwritten instead of the write's data. When the read's fetch has already started, the same trim frees a granule under it.
   * - ``pipe_trim_trim_old_entry``
     - P4
     - WRITE(0) commits. Two TRIM(0) arrive and each reads the map entry at arrival. Both hold the write's record, so the second frees a granule that sector 0 no longer owns.
   * - ``pipe_read_passes_write``
     - P5
     - READ(0), WRITE(0) and a second READ(0) arrive. The second read looks up the map while the write is still being compressed, and returns unwritten instead of the write's data.
   * - ``pipe_read_read_write``
     - P12
     - In the chain run, WRITE(0), READ(0) and READ(0) arrive. With the summaries taken from the command directly ahead only (``BREAK_NO_COPIES``), the second READ looks up behind the first while the WRITE is still being compressed.
   * - ``pipe_read_behind_chain_register``
     - P11
     - A command of sector 0 is loaded into the chain register and READ(0) arrives in the next cycle. If the command register takes it then (``BREAK_EARLY_INTAKE``), the READ's compare misses the command in the chain register, and it enters the table with nothing ahead of it, which the chain check catches. When the command ahead is a WRITE, the READ then looks up the map before the WRITE commits and returns unwritten.
   * - ``pipe_second_fill``
     - P13
     - In the read run, READ(0) and READ(0) arrive with sector 0 stored and not cached. The first misses and its map read goes out in slot 0. If the second looks at the cache without the list (``BREAK_NO_LIST_CHECK``), it misses too and a second map read of sector 0 goes out in slot 1, which the check that no two slots hold one sector catches at once. Without that check, the first lands and its READ writes the line and starts its fetch, and the second lands and finds sector 0 in the cache.
   * - ``pipe_landed_read_busy_decoder``
     - P15
     - In the read run, READ(0) and READ(1) miss into slots 0 and 1, and both map reads land in one SDRAM cycle. READ(0) resumes and starts its fetch, which the SDRAM holds. If slot 1 resumes without a free decoder (``BREAK_RESUME_NO_DECODER``), READ(1) starts a second fetch on the busy decoder.
   * - ``pipe_read_passed_twice``
     - P16
     - In the read run, READ(1) enters entry 0 and misses, READ(0) enters entry 1, and the first READ resumes and starts its fetch. READ(0) enters entry 2 and is ready. When the decoder frees, entry 1 is picked, misses, lands and resumes, and the first READ leaves. A fourth READ, of sector 0, enters entry 0. Under the lowest-entry pick (``BREAK_LOWEST_READ_PICK``) entry 0 is picked when the decoder frees again, entry 1 leaves, a fifth READ enters it and is picked next. Entry 2 has been ready through three picks in a table of three.
   * - ``pipe_reset_with_fill_out``
     - P18
     - In the reset run, TRIM(0) reaches its commit and misses, and the map read of sector 0 goes out in slot 0. A storage reset follows. The fence lets the map read finish and drops its done event. If the reset keeps the list (``BREAK_RESET_KEEPS_LIST``), slot 0 stays valid with no map read out, and any later lookup of sector 0 would join it and never resume.
   * - ``pipe_released_waiter_passed``
     - P16
     - In the read run, READ(0) enters entry 0, misses, lands and starts its fetch. READ(1) enters entry 1 and READ(1) entry 2. When the decoder frees, entry 1 is picked and misses, and entry 2 is picked and joins its fill, passed once. READ(0) leaves and a READ(1) enters entry 0. Entry 1 lands and starts its fetch, and the release clears entry 2's wait. If it gets no priority mark (``BREAK_NO_PRIORITY``), the rotation wraps from entry 2 to entry 0, a new READ(0) enters entry 1 and is picked next, and entry 2 has been passed three times in a table of three. In the core testbench, a READ in entry 31 joins a fill while the lower entries are kept full of ready READs. After the release it must be the next READ picked, and it must be passed by at most 31 rotation picks from its arrival to its start.
   * - ``pipe_commit_held_full_list``
     - P14
     - In the one-fill run, READ(0) misses and fills the list while its map read is held. TRIM(1) arrives and is ready to commit. If the commit is started with the list full (``BREAK_NO_SLOT_GATE``), its lookup misses with no slot to take. In the core testbench, four READs of uncached sectors fill the list while their channel is held, and a TRIM of a fifth uncached sector must not start its commit until a slot is released.
   * - ``short-settle`` (planted fault)
     - P10
     - A READ's lookup raises "read started" and the storage unit returns to idle. With a wait of one cycle it takes the read pick of two cycles before, which still shows the READ waiting, and starts it a second time.
   * - ``pop-at-intake`` (planted fault)
     - P11
     - A command of sector 0 is the tail and is popped in the cycle in which a new command of sector 0 is loaded into the chain register. The new command enters behind an entry that has left, so it waits on nothing and can overtake a command still in the table.
