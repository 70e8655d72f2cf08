# Core testbench

The core testbench drives the rx-side and tx-side ports of `cmx_core` directly, with no link, and puts an ideal memory with random latency behind each SDRAM request port. The memory accepts a request on three cycles in four, starts it 3 to 15 mem cycles later, pauses one data cycle in 64 and completes the requests of a channel in order. The host model keeps to its credits and the tx model takes completions on four cycles in five. Every read is compared with the data the host last sent to the sector, every completion is checked against the outstanding tags, and the allocator's decisions are checked by the reference model's allocation checker. The map is 4,096 sectors and every stack has 128 never-used granules (1,024 in all), so that fill, fallback and spill cases stay short.

The same C++ runs around two builds:

- `make test-core` uses the testbench stand-ins for the engines, which call the reference model and take 272 cycles a sector.
- `make test-core-engines` uses the engines in `rtl/compress` and `rtl/decompress`.

Both pass on the staged core of run BB of the out-of-context record, and the figures below come from it. The figures of the earlier core, commit b0b3b54, are kept beside them. `make test-core-fault` builds seventeen copies of the scheduler or its storage unit, each with one planted fault, and passes only if the testbench fails on every one of them.

## Cases

| Case | What it does | Result |
|---|---|---|
| `map_init_not_ready` | reads sent while the map is initialized complete with NOT_READY, RESET or UNWRITTEN; no STORAGE_RESET event after the all reset | ok |
| `sector_kinds` | zero, random, text, table and four-granule sectors written, read back, trimmed and read again; a never-written sector reads UNWRITTEN | ok |
| `idle_read_latency` | a read of a cached sector with nothing else in flight, four kinds of sector | ok, below |
| `write_trim_read_interleave` | WRITE-WRITE, WRITE-TRIM, TRIM-READ, WRITE-READ, WRITE-READ-READ, READ-READ-WRITE and longer chains on one sector, sent back to back | ok |
| `same_sector_writes` | 32 writes to one sector back to back, then a read | ok, below |
| `random_traffic` | 600 commands over 24 sectors, so that commands meet on a sector | ok |
| `arrival_at_tail_pop` | a READ of a stored sector, then after a delay swept from 0 to the READ's latency plus 40 cycles a READ, a WRITE and a READ of the same sector, so that in some round a command reaches the chain register as the first READ is popped | ok, 495 rounds (361 with the real engines) |
| `corrupt_record` | one bit of a stored record flipped in the memory model; the read completes CRC_ERROR with no data | ok |
| `format_error_first_word` | the format version of the same record changed, then a READ, a WRITE of the sector, a WRITE of the next sector and a READ sent back to back; the first READ completes CRC_ERROR and the second reads the new data | ok |
| `core_reset_mid_traffic` | a storage reset with about 20 commands in flight; every tag completes once, every sector then reads UNWRITTEN, credits return in full, one STORAGE_RESET event | ok |
| `drain_bound` | 600 READs queued with the bench's credits ignored, so that the queue is refilled as fast as it takes commands, then a storage reset; only the commands queued or in the table when the reset ends may complete with RESET | ok, 64 outstanding at the reset, 64 RESET, 504 NOT_READY |
| `mem_reset_mid_traffic` | a mem reset, taking the core and the memory model's queued requests with it, same checks | ok |
| `stack_fallback` | 256 four-granule records fill all eight stacks in rotation, every even sector is trimmed, then an incompressible write succeeds | ok |
| `fill_to_full` | incompressible writes until NO_SPACE; the info word equals the free count | ok, NO_SPACE after 56 writes with 8 granules free |
| `stack_full_during_commit` | even sectors trimmed while channel B starts each request 3,000 cycles late, so a B stack's spill waits and the free loop finds that stack's buffer full | ok, one spill from the free loop |
| `no_double_allocation` | the allocation checker over the whole run; stack buffers spilled 16 times and were refilled 12 times | ok |

Writes and trims of one sector must complete in the order sent, and the testbench checks that on every completion.

## Figures

The idle read is timed from the cycle the READ is pushed into the command queue to the cycle its READ_DATA completion is offered at the tx port, so the link's frame in and frame out are not included.

| Sector kind | Granules | Stand-in engines | Real engines | Stand-in, b0b3b54 | Real, b0b3b54 |
|---|---|---|---|---|---|
| random | 9 | 454 cycles, 5.04 µs | 325 cycles, 3.61 µs | 447 cycles, 4.96 µs | 314 cycles, 3.49 µs |
| text | 3 | 355 cycles, 3.94 µs | 362 cycles, 4.03 µs | 344 cycles, 3.82 µs | 351 cycles, 3.90 µs |
| table | 6 | 406 cycles, 4.51 µs | 404 cycles, 4.48 µs | 398 cycles, 4.42 µs | 399 cycles, 4.43 µs |
| four-granule | 4 | 382 cycles, 4.24 µs | 382 cycles, 4.24 µs | 375 cycles, 4.16 µs | 374 cycles, 4.15 µs |

Cycles are core cycles at 90 MHz. The staged core takes 5 to 11 cycles more a read, from its command and chain registers, the registered picks and the completion stage. With the specification's 0.11 µs for frame in and 1.77 µs for the completion crossing and the 259-word frame out, the worst real-engine case is about 6.4 µs against the 8 µs limit. The top-level case `idle_read_worst` measured at most 6.835 µs on the staged core, against 6.84 µs before. The stand-in decoder waits for the whole record before it writes the slot, which is why it is slower on incompressible data. The testbench fails a case above 540 cycles (6 µs).

Back-to-back writes to one sector ran at 337 MB/s with the stand-ins and 328 MB/s with the real engines (338 and 328 MB/s on b0b3b54). The host model fills a staging slot at one word per rx cycle, which bounds that rate too.

Map initialization of 4,096 sectors took 12,718 core cycles (141 µs) against the memory model, 0.28 µs a map granule. At that rate the full map of 32,768 granules a channel would take about 9 ms. The memory model is slower than the controller's 32 words in 33 cycles, so this is not the release figure.

A build with `CACHE_SETS` at 845 instead of 768, and no other change, passed the same cases. The simulation checks every set index against the sector modulo the set count.

## Planted faults

| Fault | Change | First error seen |
|---|---|---|
| `granule-reuse` | the high-water pointer does not step | granule allocated twice: channel 0 index 49152 |
| `hazard-skip` | a write or trim commits without waiting for the commands ahead | read of sector 11 returned data that had been trimmed |
| `read-early` | a read looks up without waiting for the write ahead | read of sector 11 returned UNWRITTEN instead of data |
| `update-order` | completions are pushed in table order | sector 325: update tag 4 completes out of order |
| `short-settle` | the storage unit waits one cycle after an operation instead of three | granule released while free: channel 1 index 49156 |
| `pop-at-intake` | the chain register is loaded while a pop is decided or on its way to the table | tail pop: not idle after 20000 core cycles, 2 outstanding |
| `drain-unbounded` | the drain takes commands until the queue is empty, as the RTL did before the drain count | read tag 13 sector 317: status 2 (RESET), expected unwritten |
| `drain-count-late` | the drain count and the intake see the storage reset one cycle longer than the queue's write side | READ pushed +13.323 ns from the reset (after its first core edge): status 2 (RESET), expected 1 (NOT_READY) |

Before `arrival_at_tail_pop` was added, the `pop-at-intake` copy passed every case of the testbench, because random traffic seldom brings a command to the chain register in the two cycles of a pop. In the case, the copy stops in one round with two commands that never complete, at the round's limit of 20,000 cycles. The sweep takes the testbench from 440,000 to 2.17 million core cycles with the stand-ins.

A copy of the scheduler whose READ finishes as soon as its decoder stops, without waiting for the rest of its granules, passed `format_error_first_word` and every other case, with the stand-in engines and with the real ones. The case shows the outcome of a format error in word 0, but not the rule that keeps the READ in the table until its fetch ends. The case `format_error_late_granules` now fails on that copy with the stand-ins (section Review cases).

The map cache's set check now starts at the second clock edge, so that random initial values do not fire it. A copy with the reciprocal halved still fails it, at the first lookup of sector 1,000 (set index 1,000 instead of 232).

The scheduler asserts in simulation that the chain register is never loaded with an entry in use. A copy whose free-entry register keeps the entry being entered fired the assertion with the first commands after power-on, before the map was initialized.

A map entry read on a map-cache miss came in four 64-bit beats, and the last beat was written to `read_entry` at the index 64 × (0 - 1), out of range. Verilator wraps that index to bits 255:192, so every case here passed, but Icarus and the Yosys netlist drop the write, so the ninth granule pointer of an entry filled on a miss was left from an earlier fill. A copy of the line alone shows both results. It was found by reading the RTL, and the beats are now shifted into the register. No case of this testbench fails on the old line, because Verilator runs it.

The drain of a storage reset used to last until the command queue was empty, so commands written after the reset also ended with RESET, and a host that kept the queue from emptying held off the map rewrite. The core now loads the queue's fill level as seen on its side in every reset cycle and takes only that many commands in the drain. `drain_bound` fails on the old drain (`drain-unbounded`). With the bench's credits kept, the queue empties before the table has drained and the old drain passes the case, and the top-level `meet_reset_flood` ended its drain after 6 RESET completions on both.
## Review cases

The rows F6, F9, F10, F12, F13, F16 and F17 of the design review's staged-pipeline table have their own cases, written from the specification and each row's failing case. All of them run in both builds.

`make test-core test-core-engines test-core-fault` from an empty build folder on commit 4f64787: all three targets passed, in 895 s on this machine while other runs shared it. Every case of both builds passed, and each of the ten planted copies was caught.

| Case | Row | What it does |
|---|---|---|
| `reset_at_intake` | F6 | a READ, then a WRITE, with a four-cycle storage reset started at each core cycle from the command's push into the queue until it is in the table; the command completes once, credits come back in full, a READ and a WRITE after the reset run normally, and the reset must meet the command at every place of the intake |
| `finish_sources_meet` | F10 | a READ of a damaged record, a READ of a good one and a TRIM, moved round by round until the decoders' CRC_ERROR and OK and the map write reach the table in one cycle; each command must get its own status |
| `format_error_late_granules` | F9 | a nine-granule record with a wrong format version, its first granule on time and the other channel 3,000 cycles late; the READ must not finish before the memory model has served all nine granules, and a READ sent 400 cycles later must return its data |
| `fetch_fault_one_read` | F17 | two READs of one record, with one word of the first fetch of its first granule damaged on the way out; exactly one READ gets CRC_ERROR |
| `request_room_full` | F16 | READs and WRITEs of nine-granule records with channel B slow; a job must wait with 15 requests outstanding during the record write of an allocation, and no channel may reach 16 |
| `refused_write_then_read` | F13 | WRITE a committed, the store filled until a nine-granule record does not fit, then WRITE b and READ back to back; b gets NO_SPACE and the READ returns a after it, once with a stored a and once with an all-zero a |
| `trim_then_write_full` | F12 | 5 granules free, a READ of a nine-granule record on a slow channel, a TRIM and an incompressible WRITE of the same sector; the WRITE gets NO_SPACE with info 14 and the sector reads UNWRITTEN |

The READ_DATA completions now also have their status checked (OK), and the testbench's output is line-buffered, so that a killed run keeps its log.

The stand-in decoder now ends at its first beat when word 0 has a wrong format version, which is the earliest stop that the specification allows a decoder. The real decompression engine flags the error at that beat but finishes only after the last beat of its record, so with it the READ cannot leave before its granules whatever the scheduler does.

The cover of F16 reads the scheduler's job register: in a job state the storage unit drives its job and channel whether or not the channel has room, so a job held back with the register empty is a wait for room. The wait is counted only when the channel's outstanding count is 15.

### Figures

| Case | Stand-in engines | Real engines |
|---|---|---|
| `reset_at_intake` | 5 core cycles from push to table for both commands; 16 rounds, reset met in the crossing 6, at the queue head 2, in the command register 2, in the chain register 2 and in the table 4 times | same |
| `finish_sources_meet` | round 9: CRC_ERROR and map write in one cycle, 439 cycles after the damaged READ, OK one cycle away (text record sent 95 cycles after the damaged READ, TRIM 397) | round 9: all three in one cycle, 312 cycles after the damaged READ (text record sent 37 cycles before it, TRIM 269 after) |
| `format_error_late_granules` | 4 of 9 granules late | 4 of 9 granules late |
| `request_room_full` | waits with 15 outstanding on B: record write 1,102, record read 1,665, fill 3,573 core cycles; peak 15 on each channel | record write 2,836, fill 1,854; peak 15 |
| `refused_write_then_read` | 5 granules free after 92 writes, then 8 with the all-zero a | same |
| `trim_then_write_full` | NO_SPACE, info 14 | same |

The whole testbench now runs 2.63 million core cycles with the stand-ins (2.19 million before) and 2.35 million with the real engines. The ten fault copies of `make test-core-fault` took about 8.5 minutes, the four new ones about a minute each.

With the stand-in decoders the two decoders never finished in one cycle. Their finish comes a fixed 258 cycles after the last beat, and in about 300 trial rounds, with four record kinds and, for the text record, extra delays of up to eight mem cycles on either channel, the two last beats always came at least a cycle apart (one apart in most rounds). So `make test-core` asks only for the CRC_ERROR and the map write in one cycle with the OK one cycle away, and `make test-core-engines` asks for all three in one cycle.

The NO_SPACE completion of `trim_then_write_full` carries 14, not the 5 free at the refusal. A refused WRITE latches its info word when it finishes in its turn on the chain, after the TRIM ahead of it has released 9 granules. The interface note now says so.

### Planted faults

| Fault | Change | Case that failed | First error |
|---|---|---|---|
| `intake-cleared` | the storage reset clears the command register | `reset_at_intake` | after the intake reset: not idle after 100000 core cycles, 1 outstanding |
| `shared-status` | every finish of a cycle takes the OR of the statuses of all sources finishing in it | `finish_sources_meet` | op 3 tag 33 sector 812: status 4 (the TRIM completed with CRC_ERROR) |
| `room-at-14` | a job waits while 14 requests are outstanding instead of 15 | `request_room_full` | no record write of an allocation waited with 15 requests outstanding |
| `finish-before-fetch` | a READ finishes when its decoder stops, without waiting for its granules | `format_error_late_granules` | read tag 35 finished before its granule at channel 1 address 1809e0 was read |

These four are in `make test-core-fault`, which now builds ten copies. Each was caught by its own case alone, and `core_reset_mid_traffic` passed on `intake-cleared`. Since `drain_bound` was added ahead of `reset_at_intake`, the first error on `intake-cleared` comes from it ("drain under a full queue: not idle after 2000000 core cycles, 1 outstanding", `make ci` on 161c34d).

Outside the make file, in scratch copies that were not committed. The first three ran on the testbench as it stood before the all-zero round of `refused_write_then_read` and the fill step of `trim_then_write_full` were added; the cases they concern were already in their final form.

- `shared-status` with the real engines: `finish_sources_meet` failed (the TRIM with status 4), and `random_traffic` failed too, with a TRIM given the UNWRITTEN of a READ that finished in the same cycle.
- `finish-before-fetch` with the real engines: every case passed, because the engine itself waits for its last beat.
- a scheduler whose refused WRITE does not count as committed until it is popped: every case passed. The READ behind it is cut loose by the pop instead, a cycle or two later, so the copy is equivalent for these cases.
- `refused_write_then_read` alone, in a copy of the testbench without the other cases, passed on the committed scheduler. Against a scheduler whose refusal runs the commit path it failed in both rounds ("WRITE b was not refused", and the READ returned wrong data). Against `read-early` it failed in both rounds with "the READ completed before the refusal of the WRITE ahead of it". In the whole testbench both copies pass 20 errors in earlier cases (`fill_to_full` and `sector_kinds`), so the testbench stops before this case.
- the testbench with `fetch_fault_one_read` damaging the stored word instead of the fetched one failed that case ("2 READs got CRC_ERROR"), and with `trim_then_write_full` leaving the channel at full speed it failed that case ("status 0, info -1"), because the TRIM then commits before the WRITE's record is complete.

### Not run

The sweep of `reset_at_intake` runs one command at a time with the random stalls off, so it does not cover a reset that meets two commands in the intake. The writer's side of F7 is covered by `push_during_reset` (section Pushes during a storage reset). The F9 rule is exercised only with the stand-in decoder. The cover of F16 relies on the scheduler's job register as described above, and a change of its job encoding would need the monitor changed with it. No fault was planted against `trim_then_write_full` or `fetch_fault_one_read` in the RTL; their checks were shown to fail only on the bad inputs above.

## Pushes during a storage reset

This section records the RTL before commit ae67595, whose queue hold replaced the outcome described here (section Queue hold before a storage reset).

The queue's not-ready level reaches rx through two flip-flops, so rx can still push a command at its first two edges after a storage reset asserts (row F7 of the design review). Reading the RTL, the drain count is `queue_used` loaded in the last reset cycle. That value is registered from the Gray pointer after its two core flip-flops, so the count holds every command whose push came before the first core edge after the reset asserts. A later push is not counted, is taken as soon as the drain ends and completes with NOT_READY. Neither can be served, because the map is still being written when it is taken. The specification's Storage reset section now states this as the rule.

`push_during_reset` stages a WRITE, holds it at the port and lets it go so that it is pushed at a chosen rx edge, from the one before the reset to the fourth after it, and a READ of the same sector follows at the next rx edge. The reset starts at four phases of the rx clock, because the second rx edge falls after the first core edge only when the reset asserts less than 2.2 ns after an rx edge. Each command must complete once, with RESET if pushed before that core edge and NOT_READY otherwise, the credits must return, and a READ and a WRITE after the reset must run normally. 24 rounds.

| Push | WRITE, stand-in | READ, stand-in | WRITE, real engines | READ, real engines |
|---|---|---|---|---|
| before the reset | 8 | 4 | 8 | 4 |
| in the reset, before the first core edge | 6 | 6 | 7 | 7 |
| in the reset, after the first core edge | 2 | 2 | 1 | 1 |
| held by the not-ready level, after the reset | 8 | 12 | 8 | 12 |

Every status followed the rule. The testbench now runs 3.00 million core cycles with the stand-ins and 2.72 million with the real engines.

The planted copy `drain-count-late` lets the drain count and the intake see the reset one cycle longer than the queue's write side, which moves the count's edge one core cycle later. Every case before `push_during_reset` passed on it, including `drain_bound` and `reset_at_intake`, and the new case failed at its third round:

```
ERROR: READ pushed +13.323 ns from the reset (after its first core edge), round 2: status 2, expected 1
```

`make lint-core test-core test-core-engines test-core-fault` on commit 02126bf passed in 17 min 21 s, with 12 planted copies, each caught. `drain_bound` reported 0 of its 64 commands written in the reset, so before this case no push met the window.

The case pushes one command at a time at the port. It does not stall the queue's write side, and a WRITE and a READ of one sector are the only pair sent. The device's outcome for a push inside the synchronizer's setup window is one of the same two, which no simulation here shows. The top-level `meet_reset_flood` was not run.

## Queue hold before a storage reset

The section above kept the outcome of row F7 of the design review: rx could push a command at its first two edges of a storage reset, because the queue's not-ready level reached it through two flip-flops, and that command ended with RESET or NOT_READY depending on the phase. The writer is now stopped before the reset. `cmx_resets` raises `queue_hold`, `cmx_core` carries it to rx through a synchronizer whose output gates the queue's `cmd_ready` and write, and carries that output back as `queue_hold_seen`. The core reset rises in the cycle after the acknowledgement and the hold falls in the cycle after the reset (commit ae67595).

The testbench drives the same sequence itself, since `cmx_resets` is not in it: every storage reset of every case raises the hold, waits for the acknowledgement and then asserts the reset. At every rx edge it checks that no command is taken while the reset is asserted. `reset_at_intake` is the exception. It raises the hold together with the reset, without waiting, so that the reset still meets the command in the crossing, and it pushes nothing near the reset.

`push_during_reset` now lets its WRITE go at a swept rx edge from three before the hold rises to sixteen after it, with the hold raised at four phases of the rx clock, 80 rounds, and a READ of the sector follows the WRITE. A command pushed before the reset must end with RESET and one pushed after it with NOT_READY. A WRITE still offered when the reset ends must be taken within five rx cycles (33.3 ns) of the end. `make test-core` on ae67595:

```
pushes around the reset, WRITE of 80 rounds: before the hold 12, in the hold, before the reset 4, in the reset 0, after the reset 64
pushes around the reset, READ of 80 rounds: before the hold 12, in the hold, before the reset 0, in the reset 0, after the reset 68
commands offered and refused at rx edges of the reset: first 22, second 26, later 187
hold to reset at most 44.448 ns; 50 WRITEs offered through the reset end, taken at most 31.089 ns after it
```

With the real engines (`make test-core-engines` on bbf6191, whose changes after ae67595 are comments and one Icarus form in `cmx_resets`, which this bench does not contain):

```
pushes around the reset, WRITE of 80 rounds: before the hold 11, in the hold, before the reset 5, in the reset 0, after the reset 64
pushes around the reset, READ of 80 rounds: before the hold 11, in the hold, before the reset 1, in the reset 0, after the reset 68
commands offered and refused at rx edges of the reset: first 22, second 26, later 190
hold to reset at most 44.448 ns; 50 WRITEs offered through the reset end, taken at most 31.089 ns after it
```

`drain_bound` reported 65 commands outstanding at the reset with the stand-ins (64 with the real engines), none written in it, 64 RESET (63) and 506 NOT_READY (504). The one left over completed normally while the hold was being acknowledged. The whole testbench now runs 3.92 million core cycles with the stand-ins and 3.66 million with the real engines. Its idle reads on a hit took 453, 356, 415 and 386 core cycles with the stand-ins and 325, 361, 404 and 386 with the real engines, under the 540-cycle limit. They differ from the table above by up to 9 cycles, because the release of the all reset and every storage reset now take a few cycles more and the memory model's random delays fall differently.

| Planted copy | Change | First error |
|---|---|---|
| `queue-open` | the queue ignores the hold toward rx and is closed only by the FIFO's own hold, which is the RTL before ae67595 | `drain_bound`: command tag 53 taken at rx edge 1 of a storage reset; `push_during_reset` fails too, with a READ pushed 2.2 ns into the reset |
| `drain-count-late` | as in the section above | none: every case passes, because no command is pushed in the cycle by which it moves the count. It stays listed in `mk/core.mk` as a copy that passes, and `queue-open` replaces it in `make test-core-fault` |

`make ci` on bbf6191 (45 targets passed, none failed, 18.6 minutes with three test jobs) ran `make test-core`, `make test-core-engines` and `make test-core-fault`, in which each of the thirteen copies was caught:

| Copy | First error in `make ci` on bbf6191 |
|---|---|
| `granule-reuse` | granule allocated twice: channel 0 index 49152 |
| `hazard-skip` | read tag 12 sector 11: status 0, expected unwritten |
| `read-early` | read tag 5 sector 11: status 6 data 0, expected data |
| `update-order` | sector 318: update tag 25 completes out of order |
| `short-settle` | granule released while free: channel 1 index 49156 |
| `pop-at-intake` | tail pop: not idle after 20000 core cycles, 2 outstanding |
| `intake-cleared` | drain under a full queue: not idle after 2000000 core cycles, 1 outstanding |
| `shared-status` | op 3 tag 6 sector 812: status 4 |
| `room-at-14` | no record write of an allocation waited with 15 requests outstanding |
| `finish-before-fetch` | read tag 31 finished before its granule at channel 0 address 180f80 was read |
| `drain-unbounded` | read tag 53 sector 315: status 2, expected unwritten |
| `queue-open` | command tag 55 taken at rx edge 1 of a storage reset |
| `early-intake` | read tag 12 sector 960 returned wrong data |

`drain-count-late`, built by hand from the same tree (`make core-fault-drain-count-late`, which fails because the copy is not caught), passed every case with the same 5,233 completions and the same count of every status as the RTL.

The hold needs rx edges, so in the device a storage reset requested while the forwarded clock is stopped waits for the clock. After an all reset that rx leaves late, a request also waits, because the acknowledgement stays high until rx runs. No case here stops the rx clock.

## Write and read adjacent at the intake

Row F3 of the design review had no planted copy in this testbench. `adjacent_write_read` sends a WRITE and a READ of one fresh sector with the READ pushed one rx cycle after the WRITE, or held for 1 to 11 more, 12 rounds on a sector holding older data and 12 on an unwritten one. A READ of another sector passes through the table before each pair, so that the table entry the WRITE takes last held another sector. The READ must return the WRITE's data. In 5 of the 24 rounds the READ was at the queue head in the cycle in which the WRITE entered the table.

The planted copy `early-intake` lets the command register take the next command in the cycle in which its own enters the table, so the READ's sector is compared with the table before the WRITE's entry is written. The chain register still skips the cycle after an entry, so that its free entry is fresh and the copy changes nothing else. It fails in the first rounds of each kind, with the stale READ itself:

```
ERROR: read tag 12 sector 960 returned wrong data
ERROR: read tag 12 sector 961 returned wrong data
ERROR: read tag 12 sector 972: status 6 data 0, expected data
ERROR: read tag 12 sector 973: status 6 data 0, expected data
case adjacent_write_read          FAILED
```

Before the fresh-entry READ was added, the rounds with older data passed on this copy. The entry the WRITE took had held the older WRITE of the same sector, so the stale compare matched by chance. `write_trim_read_interleave`, which ran first then, also fails on the copy (read of sector 100 UNWRITTEN instead of data).

## Storage unit in its own module

The storage unit (map cache, stacks and allocator, SDRAM jobs and done events) moved out of `cmx_core_sched` into `cmx_core_store`, instantiated in it, with no change of behaviour meant. To check that, scratch copies of the testbench, not committed, folded every output of `tb_core_top` (the core's ports and the monitor outputs) into a 64-bit hash at every rising core edge and printed it at the end. The same copy was built around the tree before the move (80c23aa) and around the tree of the commit that adds this section:

| Build | Core cycles | Trace hash before | Trace hash after |
|---|---|---|---|
| `make test-core`, stand-in engines | 3,002,382 | 2c38193e1af64bd2 | 2c38193e1af64bd2 |
| `make test-core-engines`, real engines | 2,722,788 | 437d9778c68097f4 | 437d9778c68097f4 |

Every port and monitor therefore showed the same value in every core cycle of both testbenches. The three planted faults whose lines moved (`granule-reuse`, `short-settle`, `room-at-14`) are now applied to `rtl/core/cmx_core_store.sv`, and `make test-core-fault` caught all twelve copies with the first errors listed above. `make synth-core` gave 6,811 flip-flops, 51 EBRs and 166 distributed RAMs before and after, and 9,462 LUT4 after against 9,501 before.

## Non-blocking map misses and the READ pick

Commit ebeb431 adds the fill list, the waiting marks and the round-robin READ pick of the specification (sections Map misses and Read order), and 654e75c stops the testbench after `reset_with_fill_out` when that case has failed. Each new case comes from a counterexample of the pipeline model (Protocol models note). To keep a map read out long enough for other commands to meet it, a case pushes the sector's entry out of the cache with lookups of three other sectors of its set and makes the sector's channel slow, so that every request on it starts 3,000 mem cycles late.

| Case | Model counterexample | What it does | Result |
|---|---|---|---|
| `commands_meet_fill` | `pipe_second_fill` | round 0: a READ misses, then a READ, a WRITE, a TRIM and a READ of the sector arrive while its map read is out; round 1: a READ misses and four more READs of the sector arrive. In both a READ of a cached zero sector on the other channel must complete first. Exactly one map read is issued, and no two slots ever hold one sector | ok, 1 and 4 lookups joined the fill |
| `landed_read_waits` | `pipe_landed_read_busy_decoder` | a READ misses, then READs of four zero sectors take every output slot while tx is stopped; the fill lands and must wait until tx frees a slot | ok |
| `read_pick_bound` | `pipe_read_passed_twice` | with tx stopped, 32 READs fill the table; tx starts again while the host keeps sending READs of 40 stored sectors. For every READ the testbench counts the READ picks taken while it is ready, from the table's readiness vector, and fails above 31 | ok, at most 31 picks, 73.98 µs ready |
| `reset_with_fill_out` | `pipe_reset_with_fill_out` | a storage reset while a READ's map read is out; a READ held at the port through the reset is pushed at the first rx edge after it ends and must complete NOT_READY; the list must be empty after the reset; then READ, WRITE, READ and TRIM of the sector | ok |

The READ pick count is checked in every case of the run, not only in `read_pick_bound`. With the stand-in engines the run now takes 3,159,677 core cycles. With the real engines (`make test-core-engines`, 2,877,833 core cycles) the same cases joined 1 and 4 lookups, and a READ in `read_pick_bound` was passed by at most 31 picks and ready for at most 63.48 µs. The 73.98 µs of that case include the testbench's own tx, which takes completions on four cycles in five and reads each 256-word slot at the tx clock; the 79 µs of the specification assumes an idle store and is not asserted here.

| Fault | Change | First error seen |
|---|---|---|
| `fill-unchecked` | no lookup finds its sector in the fill list | two map fills of one sector are out at once |
| `resume-unlanded` | a slot resumes before its map read has landed | read tag 1 sector 1500: status 6 data 0, expected data |
| `resume-busy` | a landed READ resumes without a free decoder and output slot | the landed READ did not wait for an output slot: 0 landed, 1 released |
| `reset-keeps-list` | the storage reset leaves the fill list as it is | fill list not cleared by the storage reset |
| `read-lowest` | the READ pick takes the lowest ready entry, as in release 1.0 | a ready READ was passed by 32 READ picks |

The first errors above are those of `make test-core-fault` in `make ci` on d0e93c8, through `.ci/run` from a clean clone: 43 targets passed and none failed, in 21.1 minutes on the shared machine, with all seventeen planted copies caught. `resume-unlanded` passes every case before `commands_meet_fill`, because the memory model answers a map read within 3 to 15 mem cycles, sooner than a resume can start. In an earlier build of the same fault on a working tree, `read-lowest` was passed by 63 picks (the counter's limit) and a READ was ready for 1,193 µs in `read_pick_bound`. Three older faults now first fail elsewhere, because the traffic has moved: `short-settle` on "read tag 7 sector 13 returned wrong data", `pop-at-intake` on "read tag 23 sector 124 returned wrong data" and `shared-status` on "op 1 tag 27 sector 206: status 6".

`make ci` on 654e75c had stopped `test-core-fault` at `hazard-skip`, whose edit no longer matched the readiness line after the waiting mark was added, so that the copy equalled the RTL and the build refused it. Commit 9af1eed rewrote the edits of `hazard-skip` and `read-early`, and every one of the seventeen edits was then checked to change its file.

Not covered by a case: a landed READ that waits for a decoder rather than an output slot (the planted copy drops both conditions at once), a landed commit, a waiter whose line is evicted before it is picked again, and all four slots in use.

## Commit rotation, priority marks and idle order

The design review's rows N1 to N6 found that the lowest-entry commit pick and the idle order could starve a WRITE or an allocation, and that a READ released from a fill's waiters went back into the rotation. Commits ef212ba and ee74671 implement the specification's sections Pick order and Map misses as they now read:

- the commit pick is round robin like the READ pick, with its own pointer;
- a fill's release raises "priority set" for its waiters, not its owner, and both picks take the lowest ready entry with a priority mark ahead of the rotation, clear the mark and leave their pointer;
- in idle the unit takes a spill, a landed slot, the allocation of a complete record, then the READ or commit pick chosen by a one-bit toggle, then the refusal pick and a stack fill;
- the storage unit stops the simulation (`$error`) when two valid fill slots hold one sector.

The refusal and completion picks stay lowest first. The new ports of `cmx_core_store` are in the Unit interfaces note.

Three cases were added, named as in the interface note, and three checks now run in every case: a ready commit passed by more than 31 commit picks, more than 32 READ picks taken while a commit is ready, and a READ or commit started with all four slots in use. The READ pick count no longer counts picks made by a priority mark.

| Case | What it does | Result, stand-in engines |
|---|---|---|
| `pipe_commit_held_full_list` | four READs of uncached sectors on the slow channel fill the list, and a TRIM of a fifth uncached sector must not complete while they are out; then everything completes | ok |
| `pipe_write_behind_trims` | 31 TRIMs of new sectors and a WRITE, which must take entry 31, with channel 0 slow for 3,000 core cycles, then 200 more TRIMs of new sectors sent as credits return; the WRITE must complete OK before the last TRIM | ok, WRITE in entry 31, a ready commit passed by at most 30 commit picks |
| `pipe_released_waiter_passed` | a READ misses on the slow channel; with tx stopped, READs of four zero sectors take every output slot and READs of 26 cached unwritten sectors and a second READ of the missed sector follow; when tx starts, the host keeps sending READs of the unwritten sectors and one TRIM of a zero sector among them. The second READ must join the fill from entry 24 or above, be the first READ picked after the release, by its priority mark, and be passed by at most 31 rotation picks while it is ready. At most two READ picks may be taken while the TRIM is ready | ok, entry 27 joined, picked first after the release, 22 rotation picks while ready and 99 while it waited for the fill, at most 1 READ pick while the TRIM was ready |

The watched READ of `pipe_released_waiter_passed` joins from entry 27 and not 31, because the zero READs leave the table as their completions enter the completion queue and their entries are taken again by the unwritten READs. The case asks for entry 24 or above.

`make test-core` on a47c634 passed every case in 66 s. `make lint-rtl lint-core` passed on a47c634. `make test-core-engines` on a47c634 passed every case with the same figures for the three new cases, and `read_pick_bound` there had a READ passed by at most 31 picks and ready for at most 63.68 µs. The whole of `make test-core-fault` and `make ci` were not run on a47c634. Only the five copies in the table below and `fill-unchecked` were built and run.

| Fault | Change | First error seen |
|---|---|---|
| `commit-lowest` | the commit pick's pointer is never set, so it takes the lowest ready commit | a ready commit was passed by 32 commit picks (in `read_pick_bound`, whose 40 closing TRIMs already show it) |
| `no-priority` | a release raises no priority mark | the first READ pick after the release was entry 6, not the released waiter in entry 27 |
| `no-slot-gate` | the commit pick is started with every fill slot in use | a commit was started with every fill slot in use |
| `no-alternation` | the toggle never prefers the commit pick | 33 READ picks were taken while a commit was ready |
| `read-lowest` | the READ pick's pointer is never set; the edit moved from the pick line to the pointer register | a ready READ was passed by 32 READ picks |

The first errors above are those of builds of each copy on ee74671, whose testbench lacked the bound of two READ picks in `pipe_released_waiter_passed`, so `no-alternation` was caught there by one pick over the bound of 32. On a47c634 the bench stops after `pipe_commit_held_full_list` only if a READ or commit was started on a full list. In the earlier build on ef212ba, `commit-lowest` also failed `pipe_write_behind_trims` ("the WRITE completed only after the last TRIM of the stream"), and `no-slot-gate` there ran on through `pipe_write_behind_trims` until its limit of 4 million cycles, because the overwritten slot's owner never resumes. The `fill-unchecked` copy now also fires the new assertion (`cmx_core_store: fill slots 0 and 1 both hold sector 1500`), which stops the simulation.

Not covered: a commit with a priority mark, which this release never makes because only READs meet in the fill list; a refusal kept waiting behind READ and commit picks, which the specification's order allows and no case measures; allocation ahead of the picks, for which no planted copy was made.

## Not checked here

A spill from the free loop used to clear the loop's granule index, so the loop started again at the record's first granule and freed it twice. It was found by reading the RTL and fixed. The case `stack_full_during_commit` reaches that spill only at the first granule of a record, so a planted copy of the old bug passes it, and the fix is not covered by a failing case.

The controller's own timing and refresh are not in the memory model. The rx and tx retrain resets do not reach the core, so only their effect at the ports (the core waits with its queues kept) is covered, by the top-level testbench. The epoch drain is the link's job and is not exercised here beyond the busy levels. The LUT and timing figures are in the out-of-context run record.

## Test time in CI

A `.ci/run` of 1b414ad with an empty HOME, beside six place-and-route runs, passed every target but `make test-core-engines` and `make test-core-fault`, which both reached the 1,200 s test time-out. Every case of the real-engine run had passed up to that point, and the planted copies were being built and run one after another. The same RTL (f9ab390) was then run with the machine less loaded:

| Target | Build | Time | Result |
|---|---|---|---|
| `make test-core-engines`, one thread | as in CI | 30.8 min with its build, cases about 23 min | 33 cases ok, 3,846,205 core cycles |
| the same testbench with `--threads 4` | by hand | 12.6 min for the cases | 33 cases ok, the same cycle count |
| `make test-core-fault`, four copies at a time | as committed | 14.9 min | each of the 22 copies caught |

The engine testbench is now built with four threads and the planted copies run four at a time (`mk/core.mk`).
