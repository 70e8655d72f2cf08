# Full-length rates

`make rates` runs the top-level testbench at the shipping sizes: a map of 262,144 sectors, the map cache of 768 sets, both compression and decompression engines, the two SDRAM part models with their timing checks and the bit-level host link. The controllers write the whole map first (8.33 ms), and the run then forks into three cases. Each case warms up for 0.2 ms and is measured at the host over the next 10 ms. The host alternates WRITEs and READs and its queue was never empty at any 100 ns sample, so the expander's 32 command credits set the pace. Every read is checked against the data last written and every committed record against the reference model byte for byte.

| Case | Data | Sectors addressed |
|---|---|---|
| random | incompressible, stored raw in 9 granules | 0 to 1,023 |
| corpus | text, tables, zeros and random in turn | 0 to 1,023 |
| spread | incompressible | all 262,144, with 16,384 stored in the SDRAM models beforehand and read at random |

SDRAM busy is the fraction of mem clock edges that moved a data word. The hit rate is one minus the map reads seen at the SDRAM pins over the commands completed. In the random and corpus cases almost every miss is the first touch of one of the 1,024 sectors.

## Results

Run O (section Run O: commit rotation and priority marks) is the current figure. Run B was made from commit 600bc2a, seed 1. Run A was made from commit bf5e44c, whose RTL differs only in the link replay fault described below.

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | Link errors, NAKs sent / received | Result |
|---|---|---|---|---|---|---|---|---|
| random | 351.1 MB/s | 351.0 MB/s | 71.6% / 71.6% | 86.4% (933 map reads, 6,857 commands) | 18.98 / 87.03 µs | 70.59 / 92.58 µs | 0, 0 / 0 | pass |
| corpus | 377.4 MB/s | 377.5 MB/s | 46.6% / 46.8% | 87.5% (922, 7,373) | 18.03 / 72.99 µs | 61.18 / 72.94 µs | 0, 0 / 0 | pass |
| spread | 298.9 MB/s | 299.1 MB/s | 62.5% / 62.4% | 4.4% (5,584, 5,840) | 20.16 / 88.56 µs | 94.11 / 104.20 µs | 0, 0 / 0 | fail, below 320 MB/s both ways |

Run C repeated run B with seed 2 on commit c3d4eb7. Its scheduler and engines are those of run B, and it adds the all-reset clears of the link and crossing blocks (commit 8935361):

| Case | Write | Read | Hit rate | Read latency mean / worst | Link errors, NAKs | Result |
|---|---|---|---|---|---|---|
| random | 350.1 MB/s | 350.3 MB/s | 86.3% | 19.09 / 93.82 µs | 0, 0 | pass |
| corpus | 376.1 MB/s | 376.5 MB/s | 87.6% | 18.23 / 70.28 µs | 0, 0 | pass |
| spread | 298.9 MB/s | 298.8 MB/s | 4.2% | 20.17 / 102.46 µs | 0, 0 | fail |

Run D repeated run B with seed 1 on commit ffeabd2, whose storage unit is built in stages (`rtl/core/cmx_core_sched.sv`). Its engines and record buffers work as in run B:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | Link errors, NAKs | Result |
|---|---|---|---|---|---|---|---|---|
| random | 350.1 MB/s | 350.1 MB/s | 71.5% / 71.4% | 86.3% (936, 6,838) | 18.96 / 87.54 µs | 71.59 / 93.38 µs | 0, 0 | pass |
| corpus | 379.2 MB/s | 379.6 MB/s | 46.4% / 46.6% | 87.4% (932, 7,410) | 18.23 / 79.62 µs | 60.98 / 74.81 µs | 0, 0 | pass |
| spread | 296.0 MB/s | 296.0 MB/s | 61.8% / 61.8% | 4.3% (5,533, 5,782) | 20.31 / 80.47 µs | 95.17 / 105.53 µs | 0, 0 | fail, below 320 MB/s both ways |

The spread case fell from 298.9 to 296.0 MB/s because each record buffer is still held until its commit, as described below, and the staged storage unit, which waits three cycles after each operation, takes a little longer over each missed lookup and commit (this commit was not profiled).

Run A gave the same rates as run B within 0.2 MB/s, but the random case saw 5 link errors and 2 NAKs at the host, with no error injected:

```
 10846.751 us  link error at the host, 1 so far, NAKs sent 1, received 0
 10847.178 us  link error at the host, 2 so far, NAKs sent 1, received 0
 11850.072 us  link error at the host, 3 so far, NAKs sent 2, received 0
rate random: write 351.0 MB/s, read 351.1 MB/s
rate random: link errors at the host 5, NAKs sent 2, received 0
rate spread: write 298.9 MB/s, read 299.1 MB/s
rate spread: map cache hit rate 4.4% (5584 map reads for 5840 commands)
FAIL 18607.630 us: write rate 298.905579 MB/s below 320
```

## Link errors with no error injected

The host's words matched the expander's framer output word for word, so the lanes were clean and the framer itself sent the bad words. A trace of `cmx_link_replay` around the first error showed this sequence:

1. An acknowledgement reached the newest committed frame in the same cycle as frame 0x67A, a four-word completion, was committed. The head moved to the end of 0x67A, as if the host had acknowledged it.
2. The reader was still busy with a data frame, so it saw the head past its own pointer and jumped to the head. Frame 0x67A was never sent.
3. The host saw 0x67B after 0x679 and sent a NAK for 0x679. The replay unit moved the head from the start of 0x67B back to the start of 0x67A with an 11-bit step of -4, taken as +2,044, so bit 11 of the head flipped.
4. The replay of 0x67A to 0x67C came out right, because the buffer is addressed by the low 11 bits, but the reader's pointer took the flipped bit from the head. After 0x67C it equalled the writer's pointer in the low 11 bits and differed in bit 11, so the reader's test for waiting words, which compares all 12 bits, saw words waiting. It started a frame at the writer's position and sent words written 2,048 places earlier, the first of them (0x82B8CABD) in a header position.

The fix stops the head at the start of a frame that commits in the cycle of the acknowledgement (`head <= tail`). A run of the fixed RTL with a probe on that condition saw an acknowledgement meet a commit 11 times in the random case, with no error at the host.

| Random case | Run A | Run B |
|---|---|---|
| link errors at the host | 5 | 0 |
| NAKs sent by the host | 2 | 0 |
| write and read rate | 351.0 and 351.1 MB/s | 351.1 and 351.0 MB/s |

`make test-link` and `make test-link-planted` pass with the fix. Placed and routed alone as in `make ooc-link` (commit 07619a6, which has the fix and the all-reset clears of commit 8935361), `cmx_link_tx_core` reached 214.0, 213.2, 216.8 and 215.1 MHz on seeds 1 to 4, so it still meets 200 MHz on every seed. The link testbench never hit this case, because its traffic is too light for an acknowledgement to meet a commit while the reader is busy. The rate cases now fail on any link error, NAK, replay time-out or retrain, and the random case failed on the old RTL within 2.6 ms (2 link errors and 1 NAK).

## Where the spread case loses its rate

`make rates-profile` weighs the scheduler's states by time over a 2 ms window. It gave the same figures on commit bf5e44c and on commit 371b776, whose scheduler is that of run B. The writes waiting for an engine averaged 14.2 and 14.5, and each engine held 3 or 4 sectors, so the engines always had work. The record buffers took their time as follows, in core cycles a record:

| Record buffer state | random | spread |
|---|---|---|
| capture (`W_CAPTURE`) | 263 | 262 |
| padding to the granule (`W_PAD`) | 31 | 30 |
| waiting for granules (`W_FULL`) | 17 | 47 |
| granule writes (`W_WRITING`) | 152 | 149 |
| waiting for the commit (`W_WRITTEN`) | 86 | 137 |
| period | 548 | 625 |
| rate in this window | 336 MB/s | 295 MB/s |

Each engine has one record buffer in the core, held from the first record word until the commit queues its map write, and the engine cannot hand on its next record meanwhile. Its period is therefore the sum of the rows above, and the target allows 576 cycles (two engines at 90 MHz over 312,500 records a second). In the spread case every commit misses the map cache. The storage unit runs one operation at a time and spent 40.5% of its time waiting for map reads (`S_LK_WAIT`, 18.7% in the random case), so a written record waited 137 cycles for its commit instead of 86.

The compression engines are not the limit. Their own token and raw buffers are double, so an engine keeps its next sector matched and waiting while its merge is held, and a record leaves at one word a cycle through the core's capture port, which no change inside the engine can shorten. The fix belongs in the scheduler. A buffer released once its granules are written, with its granule list kept for the commit, takes the wait for the commit out of the period and leaves 463 cycles (random) and 489 (spread) on these figures. A second record buffer for each engine lets one buffer capture while the other is written and committed, which brings the period down to 294 to 313 cycles, the larger of capture with padding and half a round trip.

## Trial of a buffer released after its writes

We tried the first change on a scratch copy of the scheduler of commit 600bc2a, to size it. The copy is not committed, because the scheduler is being restructured. When a record's granule writes are done, its index, length and granule list move into a holding register of its engine, the record counts as written from then on, and its buffer takes the engine's next record at once. The commit reads the holding register and frees it. A buffer waits in `W_WRITTEN` only while its engine's holding register is still full.

| Case | Run B, write / read | Trial, write / read |
|---|---|---|
| random | 351.1 / 351.0 MB/s | 354.7 / 355.0 MB/s |
| corpus | 377.4 / 377.5 MB/s | 379.7 / 380.0 MB/s |
| spread | 298.9 / 299.1 MB/s | 322.9 / 322.8 MB/s |

Every read and record check of the trial passed, with no link error, and the copy also passed `make test-core` and `make test-core-engines`. The pipeline model was not changed to match it. The spread case then clears the target by 1%, and the trial's profile over the 10 ms windows shows the next two limits:

- Both engines are fed from staging at one word a core cycle, so together they take at most 351,562 sectors a second (360 MB/s). The random case used 98.5% of that, and each engine held only one or two sectors.
- In the spread case the storage unit waited for map reads 55.3% of its time and was idle 16.6%, and the record buffers waited for granules 15% to 18% of their time, because an allocation queues behind those lookups. A lookup that misses holds the storage unit for its whole map read.

## Record buffer released after its writes

Commit 80586c8 ports the trial above to the staged storage unit. When a record's granule writes are done, its index, length and granule list move into a hold register of its engine, the record counts as written and the buffer takes the engine's next record. The commit reads the hold and frees it a cycle after it queues the map write. A written record waits in `W_WRITTEN` only while the hold is full, so each engine has at most one written record uncommitted and its records commit in the order it took them. Run E was made with seed 1 from a worktree of commit 714a17c carrying the scheduler of commit 80586c8. The two trees differ only in run records, the core testbench and the model note, none of which the rate build reads.

| Case | Run D, write / read | Run E, write / read | Run E SDRAM busy A / B | Run E hit rate | Run E read latency mean / worst | Run E write latency mean / worst | Result |
|---|---|---|---|---|---|---|---|
| random | 350.1 / 350.1 MB/s | 354.7 / 354.7 MB/s | 72.4% / 72.4% | 86.5% (933, 6,928) | 18.69 / 156.81 µs | 67.30 / 82.04 µs | pass |
| corpus | 379.2 / 379.6 MB/s | 376.7 / 377.0 MB/s | 46.5% / 46.5% | 87.4% (928, 7,361) | 18.15 / 138.64 µs | 61.44 / 70.71 µs | pass |
| spread | 296.0 / 296.0 MB/s | 321.2 / 321.3 MB/s | 67.1% / 67.1% | 4.1% (6,020, 6,275) | 19.66 / 84.71 µs | 88.68 / 97.14 µs | pass |

No case saw a link error or NAK, and every read and record check passed:

```
rate spread: write 321.2 MB/s, read 321.3 MB/s
rate spread: map cache hit rate 4.1% (6020 map reads for 6275 commands)
case spread: passed
rates: passed
```

Run E2 repeated run E with seed 2 on the same tree:

| Case | Write | Read | Hit rate | Read latency mean / worst | Write latency mean / worst | Link errors, NAKs | Result |
|---|---|---|---|---|---|---|---|
| random | 354.9 MB/s | 354.9 MB/s | 86.6% (928, 6,932) | 18.80 / 79.42 µs | 67.30 / 81.03 µs | 0, 0 | pass |
| corpus | 379.7 MB/s | 379.8 MB/s | 87.4% (934, 7,417) | 18.11 / 73.29 µs | 60.88 / 70.28 µs | 0, 0 | pass |
| spread | 321.4 MB/s | 321.3 MB/s | 4.2% (6,012, 6,277) | 19.69 / 84.03 µs | 88.72 / 100.15 µs | 0, 0 | pass |

The spread case clears 320 MB/s by 0.4% over the 10 ms window on both seeds, so the margin is thin. The corpus case of run E lies within the 376.1 to 379.7 MB/s of the other runs. In run E the worst read latency of the random and corpus cases rose to 157 and 139 µs while their means fell a little, and run E2 gave 79 and 73 µs. The cause of the long reads of run E was not looked into.

`make rates-profile` on the same tree (random and spread, 2 ms windows) gave the states below. The spread window ran at 319.5 MB/s, which is 577 core cycles a record for each engine, and the rows are the state shares of the two record buffers scaled to that period:

| Record buffer state | Run B, spread | Run E, spread |
|---|---|---|
| capture (`W_CAPTURE`) | 262 | 263 |
| padding to the granule (`W_PAD`) | 30 | 30 |
| waiting for granules (`W_FULL`) | 47 | 98 |
| granule writes (`W_WRITING`) | 149 | 184 |
| waiting for the hold (`W_WRITTEN`, before it the commit) | 137 | 0 |
| period | 625 | 577 |

The profile shows no time in `W_WRITTEN`. The wait has moved into the allocation, because the storage unit spent 53.5% of the spread window waiting for map reads (`S_LK_WAIT`) and an allocation queues behind a lookup that misses. Both engines held three or four sectors all the time. This is the next limit of the spread case. A lookup that frees the storage unit while its map read is outstanding would let the allocation go ahead, and it was not tried. In the random case (355.8 MB/s in its 2 ms window) each engine held only one or two sectors and the storage unit was idle 49.9% of the time, so both engines are starved by the staging feed, which gives them at most 360 MB/s together.

The change was tested with `make lint`, `make test-core`, `make test-core-engines`, `make test-core-fault` and the top-level targets of `make list-test`, which all passed except the listed known miss `test-top-loader-reset`. `make model` passed, and the pipeline model note says that the model leaves the hold out. The core testbench had no case in which a hold was full when the next record was written. Two copies of the scheduler, one whose commit reads the buffer's granules instead of the hold's and one that overwrites a full hold, both passed it with the same cycle count as the real RTL. The new case `held_record_commit` stops tx from taking completions, so the output slots stay taken and four WRITEs wait to commit behind READs of their sectors. It caught both copies (`read tag 27 sector 3005: status 4 data 0, expected data` and `read tag 37 sector 3004 returned wrong data`). Those two copies are not in the planted-fault list of `make test-core-fault`.

Synthesized from the same tree and placed alone as in `make core-ooc` on seeds 1 to 4, the core reached 115.6, 116.9, 109.8 and 104.4 MHz against 120 MHz asked, where run BB of the core out-of-context record reached 109.1 to 122.3 MHz. The netlist has 9,518 LUT4 and 6,564 flip-flops, 44 and 395 more than commit 64c15c9. The worst paths run from the decoders' bank arbitration into a bank RAM address (seeds 1 to 3, 8.56 to 9.11 ns) and from the picked stack into a stack register's enable (seed 4, 9.58 ns), 70% to 77% of each in routing. None of them passes through the hold. The mem clock of seed 2 reached 167.3 MHz against the 178 MHz asked.

## Run F: engines with the mask in logic

Commit d25d23a moves the comparators' valid step into logic and takes one equality register out of each matcher (`runs/engine-legalisation.md`), which shortens the engine's pipeline by a cycle. `make rates` from a clean worktree of that commit, seed 1, 12.1 minutes:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | Link errors, NAKs | Result |
|---|---|---|---|---|---|---|---|---|
| random | 354.7 MB/s | 354.8 MB/s | 72.4% / 72.4% | 86.5% (936, 6,929) | 18.72 / 156.81 µs | 67.32 / 82.04 µs | 0, 0 | pass |
| corpus | 377.2 MB/s | 377.4 MB/s | 46.6% / 46.5% | 87.3% (935, 7,370) | 18.36 / 72.62 µs | 61.29 / 71.35 µs | 0, 0 | pass |
| spread | 321.2 MB/s | 321.3 MB/s | 67.1% / 67.1% | 4.1% (6,020, 6,275) | 19.66 / 84.71 µs | 88.68 / 97.14 µs | 0, 0 | pass |

The figures are those of run E to within 0.2%, as expected of a change that removes latency only. The worst read latency of the random case is again 157 µs.

## Run G: commit 410e624, a miss

Commit 410e624 adds the timing fixes of the first routed image (`runs/pnr-routed.md`): a register slice on each engine's record port, channel A's extra stage, a registered room flag in the crossing FIFO and credit counts decoded into a register. `make rates` from a clean worktree of that commit, seed 1:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | Result |
|---|---|---|---|---|---|---|---|
| random | 354.8 MB/s | 354.8 MB/s | 72.4% / 72.4% | 86.7% | 18.97 / 175.92 µs | 67.29 / 78.34 µs | pass |
| corpus | 374.1 MB/s | 374.1 MB/s | 46.8% / 46.8% | 87.4% | 18.37 / 73.38 µs | 61.88 / 71.48 µs | pass |
| spread | 320.0 MB/s | 320.1 MB/s | 66.9% / 66.8% | 3.8% | 19.69 / 85.61 µs | 89.04 / 103.25 µs | fail, `write rate 319.999977 MB/s below 320` |

The spread case is limited by the map reads of missed lookups, and channel A's extra stage adds a mem cycle to every channel A access, map reads included. Commit 291e6b5 takes that stage out again (run H below).

## Run H: commit 291e6b5

Commit 291e6b5 is 410e624 without channel A's extra stage. `make rates` from a clean worktree of that commit, seed 1, 12.8 minutes:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | Result |
|---|---|---|---|---|---|---|---|
| random | 354.8 MB/s | 354.9 MB/s | 72.4% / 72.4% | 86.7% | 18.77 / 164.08 µs | 67.30 / 81.06 µs | pass |
| corpus | 380.3 MB/s | 380.6 MB/s | 47.2% / 47.3% | 87.5% | 18.34 / 75.00 µs | 60.83 / 70.76 µs | pass |
| spread | 320.8 MB/s | 320.7 MB/s | 67.0% / 67.0% | 4.3% | 19.66 / 83.73 µs | 88.84 / 102.75 µs | pass |

Every case passes, but the spread case now clears 320 MB/s by 0.2%, against 0.4% in run F. The record port slice and the later credit counts cost the other 0.1 MB/s, and the link showed no error.

## Run I: commit d153335

Commit d153335 pulls each SDRAM write word a mem cycle before its column into a register in the controller, marks each request's last word in the controller instead of the dispatcher's length table, and reads the output slots through the block RAM output register. No SDRAM command moves. `make rates` from a clean worktree of that commit, seed 1, 13.4 minutes:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | Result |
|---|---|---|---|---|---|---|---|
| random | 354.8 MB/s | 354.9 MB/s | 72.4% / 72.4% | 86.7% | 18.77 / 164.08 µs | 67.30 / 81.06 µs | pass |
| corpus | 380.3 MB/s | 380.6 MB/s | 47.2% / 47.3% | 87.5% | 18.34 / 75.00 µs | 60.83 / 70.76 µs | pass |
| spread | 320.8 MB/s | 320.7 MB/s | 67.0% / 67.0% | 4.3% | 19.66 / 83.73 µs | 88.84 / 102.75 µs | pass |

Every figure is that of run H, so the changes left the traffic as it was, to the cycle in these windows. The spread margin stays 0.2%.

## Run J: commit 604ce95

Commit 604ce95 adds to d153335 the link's one-gate strobes into the core queues with their counts a cycle later, the register credits registered before the tx grant, and the compression engine's quad run test. `make rates` from a clean worktree of that commit, seed 1, 13.7 minutes:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | Result |
|---|---|---|---|---|---|---|---|
| random | 354.9 MB/s | 354.9 MB/s | 72.4% / 72.4% | 86.5% | 18.72 / 195.45 µs | 67.27 / 81.16 µs | pass |
| corpus | 377.0 MB/s | 377.2 MB/s | 46.7% / 46.6% | 87.5% | 18.26 / 71.85 µs | 61.36 / 70.58 µs | pass |
| spread | 320.3 MB/s | 320.4 MB/s | 67.0% / 66.9% | 3.3% | 19.64 / 51.64 µs | 88.95 / 103.71 µs | pass |

Every case passes. The spread case clears 320 MB/s by 0.1% now, and the corpus case lost 3.3 MB/s against run I. The link changes move the host's view of credits and queue counts by a cycle, which shifts the traffic, and the cause of each figure's change was not traced further.

## Run K: commit 8556593

Commit 8556593 adds per-unit reset copies in the core and the mem domain, the Gray decode in two LUT levels and the bank protection written as an OR per bank. `make rates` from a clean worktree of that commit, seed 1, 12.0 minutes: every figure of every case equals run J's, so the changes left the traffic as it was.

## Run L: commit b5aae74

Commit b5aae74 adds to 8556593 the core timing of `runs/core-ooc.md` (run EE), the drain bound of a storage reset, the flash loader's busy level through a mgmt reset, the rx reset copies, the deframer's second CRC copy and the replay framer's AND-OR select. `make rates` ran inside `make full` from a clean worktree of that commit, seed 1. Every figure of every case equals runs J and K, as expected of changes that keep each unit's behaviour cycle for cycle in traffic: random 354.9 / 354.9 MB/s, corpus 377.0 / 377.2 MB/s, spread 320.3 / 320.4 MB/s, with the same bus busy fractions, hit rates and latencies.

## Run M: commit 161c34d

Commit 161c34d adds to b5aae74 the crossing FIFO's Gray compares, the deframer's kept port copy of the CRC result and the link training's own reset copy and extra clock-lost register. `make rates` ran inside `make full` from a clean worktree of that commit, seed 1, and inside `make full` of commit 3a2bf33, which has all but the training change. Every figure of every case equals runs J to L on both: random 354.9 / 354.9 MB/s, corpus 377.0 / 377.2 MB/s, spread 320.3 / 320.4 MB/s, with the same bus busy fractions, hit rates and latencies (random read worst 195.45 µs, mean 18.72 µs).

## Run N: non-blocking map misses

Up to run M a lookup that missed the map cache held the storage unit for its whole SDRAM map read, and an allocation queued behind it. The spread case, in which 96% of lookups miss, spent 53.5% of its window in `S_LK_WAIT` (run E profile) and cleared 320 MB/s by 0.1%. Commit ebeb431 leaves the map read in a slot of a four-slot fill list and returns the unit to idle, so allocations, commits and other READs go on while it is out (specification, section Map misses). The same commit makes the READ pick round robin (section Read order) and reads the map cache ways through the block RAM output register, which adds one cycle to every lookup. The rate bench now also reports, for every READ picked inside the window, the longest time it was ready for its lookup and not picked, against the 79 µs that the specification gives for an idle store.

`make rates` from a clean clone of commit ebeb431, seed 1, 12.3 minutes:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | READ ready and not picked, worst | Result |
|---|---|---|---|---|---|---|---|---|
| random | 354.5 MB/s | 354.7 MB/s | 72.3% / 72.4% | 86.6% (926, 6,926) | 18.59 / 71.61 µs | 67.02 / 76.26 µs | 8.96 µs | pass |
| corpus | 381.2 MB/s | 381.2 MB/s | 46.0% / 45.9% | 87.6% (920, 7,446) | 18.19 / 70.31 µs | 60.69 / 76.14 µs | 6.46 µs | pass |
| spread | 354.5 MB/s | 354.4 MB/s | 74.0% / 74.1% | 3.5% (6,680, 6,923) | 18.18 / 64.62 µs | 68.28 / 71.52 µs | 2.84 µs | pass |

```
rate spread: write 354.5 MB/s, read 354.4 MB/s
rate spread: map cache hit rate 3.5% (6680 map reads for 6923 commands)
rate spread: READ ready and not picked at most 2.84 us (256 core cycles), bound 79 us on an idle store
rate random: read latency mean 18.59 us, worst 71.61 us over 3464 reads
rate random: READ ready and not picked at most 8.96 us (806 core cycles), bound 79 us on an idle store
```

| Case | Run M, write / read | Run N, write / read | Run M, read worst | Run N, read worst |
|---|---|---|---|---|
| random | 354.9 / 354.9 MB/s | 354.5 / 354.7 MB/s | 195.45 µs | 71.61 µs |
| corpus | 377.0 / 377.2 MB/s | 381.2 / 381.2 MB/s | 71.85 µs | 70.31 µs |
| spread | 320.3 / 320.4 MB/s | 354.5 / 354.4 MB/s | 51.64 µs | 64.62 µs |

The idle read on a map-cache hit is unchanged by the extra lookup cycle: `idle_read_worst` in `make test-top-units`, inside `make ci` on d0e93c8 (whose RTL is that of ebeb431), gave at most 6.841 µs over 72 reads against 8 µs, as on 1c3c895.

Every case now clears the 336 MB/s aimed at by 5.5% or more, and the spread case runs at the rate of the random case, 98.5% of the 360 MB/s that the staging feed gives both engines together (section Trial of a buffer released after its writes). The READ of run L that was ready and not picked for 178 µs has no counterpart: the longest such wait in any case is 8.96 µs, and the worst read of the random case is a READ behind a WRITE of its sector, like the rest of the tail described below. No case saw a link error or NAK, and every read and record check passed.

### Map cache output register

A trial build of the same design without the output register on the map cache (commit f3284bf of a work branch that was not merged) was run the same way before the register was added. The register cost nothing measurable:

| Case | without register, write / read | ebeb431, write / read | without register, read worst | ebeb431, read worst |
|---|---|---|---|---|
| random | 354.4 / 354.7 MB/s | 354.5 / 354.7 MB/s | 71.62 µs | 71.61 µs |
| corpus | 380.7 / 380.8 MB/s | 381.2 / 381.2 MB/s | 71.74 µs | 70.31 µs |
| spread | 354.4 / 354.4 MB/s | 354.5 / 354.4 MB/s | 66.63 µs | 64.62 µs |

A second trial build (commit 7e379b9 of a work branch that was not merged) had the register and released a fill slot four cycles later than ebeb431, after the second lookup instead of with the cache write. Its `make rates` gave every figure of run N above.

### Profile and the size of the fill list

`make rates-profile` on that second trial build with the fill list added to the profile (commit daa10f5, not merged), over 2 ms windows:

| Storage unit | random | corpus | spread |
|---|---|---|---|
| idle (`S_IDLE`) | 67.4% | 72.3% | 61.6% |
| record buffer waiting for granules (`W_FULL`), buffer 0 / 1 | 1.4% / 1.7% | 1.3% / 1.2% | 2.7% / 3.4% |
| fill list slots in use, mean | 0.23 | 0.18 | 0.57 |
| time with 0 / 1 / 2 slots in use | 77.3% / 22.3% / below 0.5% | 82.7% / 16.2% / 1.1% | 53.6% / 36.6% / 9.4% |

```
profile map fills out, mean 0.57: 0 53.6% 1 36.6% 2 9.4%
profile storage unit, mean 10.35: S_IDLE 61.6% ... S_LK_JOB 0.7% S_LK_BEAT 3.7% S_LK_FILL 0.7% ...
```

The profile prints only shares of 0.5% or more, so three or four slots in use were rarer than that in every case. The specification's estimate of 0.2 to 2.2 fills out on average holds. Four slots leave room, and two would stop a READ or commit pick for about a tenth of the spread window. The waits for granules in the spread case fell from 98 cycles a record (run E) to about 17.

### Not run or not checked here

- Seed 1 only. The profile was taken on the trial build and not on ebeb431 itself, so its figures are indicative for ebeb431.
- The 79 µs bound is reported, not enforced, by the rate bench, because it is derived for an idle store. The bound the testbench asserts is the count of 31 READ picks, in the core case `read_pick_bound`.

## Run O: commit rotation and priority marks

Commit a47c634 puts the commit pick in rotation, gives a fill's released waiters a priority mark that both picks take ahead of their rotation, and changes the storage unit's idle order to allocation first, then the READ and commit picks alternating, then the refusal pick (specification, section Pick order). The rate bench now reports the READ wait against the specification's 153 µs instead of the 79 µs of run N.

`make rates` on a47c634 in a work tree, seed 1, 28.3 minutes while other builds shared the machine:

| Case | Write | Read | SDRAM busy A / B | Hit rate | Read latency mean / worst | Write latency mean / worst | READ ready and not picked, worst | Result |
|---|---|---|---|---|---|---|---|---|
| random | 354.5 MB/s | 354.8 MB/s | 72.3% / 72.4% | 86.7% (919, 6,927) | 18.74 / 72.82 µs | 67.01 / 75.47 µs | 4.58 µs | pass |
| corpus | 376.6 MB/s | 377.0 MB/s | 47.5% / 47.4% | 87.4% (928, 7,360) | 18.36 / 75.11 µs | 61.37 / 71.13 µs | 8.00 µs | pass |
| spread | 354.6 MB/s | 354.5 MB/s | 74.1% / 74.0% | 4.0% (6,650, 6,925) | 18.31 / 72.48 µs | 68.37 / 73.39 µs | 2.14 µs | pass |

```
rate spread: write 354.6 MB/s, read 354.5 MB/s
rate spread: READ ready and not picked at most 2.14 us (193 core cycles), bound 153 us
rate corpus: read latency mean 18.36 us, worst 75.11 us over 3682 reads
rate corpus: READ ready and not picked at most 8.00 us (720 core cycles), bound 153 us
```

| Case | Run N, write / read | Run O, write / read | Run N, read worst | Run O, read worst |
|---|---|---|---|---|
| random | 354.5 / 354.7 MB/s | 354.5 / 354.8 MB/s | 71.61 µs | 72.82 µs |
| corpus | 381.2 / 381.2 MB/s | 376.6 / 377.0 MB/s | 70.31 µs | 75.11 µs |
| spread | 354.5 / 354.4 MB/s | 354.6 / 354.5 MB/s | 64.62 µs | 72.48 µs |

Every case still clears the 336 MB/s aimed at, and no case saw a link error or NAK. The corpus case lost 4.6 MB/s and every case's worst read grew by 1 to 8 µs. We did not profile a47c634, so the cause is not shown. A likely one is that a READ of a cached sector now waits behind an allocation and, when a commit is ready, behind that commit. The longest READ wait is 8.00 µs against 153 µs.

### Not run or not checked here

- Seed 1 only, and no profile.
- `idle_read_worst` (`make test-top-units`) was not run on a47c634, so the 8 µs idle read is not checked for this commit. The change adds no cycle to a lookup, but an idle READ now comes after any allocation that is due.
- The rate bench reports no commit wait. The bound of 31 commit picks is asserted only in the core testbench.

## Long reads of the random case

The read latency of the rate cases runs from the host placing a READ in its own transmit queue (`Bench::issue`, at most 8 commands, never empty in these runs) to the time step in which the host's receiver has taken the last word of the READ_DATA frame and the bench has matched it to its tag. It therefore includes the host's wait for a command credit. A read is counted if it completes inside the window, so a read sent during the warm-up can be counted too.

We ran the random case alone with seed 1 from the profile build of commit e3e4372, whose RTL is that of b5aae74. With `--set trace=1` the bench writes one line a command with its sector, the time it entered the host queue, the time its frame was started on the link and the time it completed. For the scheduler's side, a scratch copy of the profile build also made `ct_valid`, `ct_state`, `ct_payload` and `read_ready_vec` public and logged the times each table entry changed state, and how long a READ in `C_RWAIT` was ready for its lookup without being picked. That copy is not committed. The 10 ms runs were made as below, and the 0.4 ms run added `--set warmup_us=0 --set window_us=400`:

```
$BUILD/rates-profile/sim/Vtb_top --test rates --seed 1 --limit-us 25000 --set cases=random --set trace=1 --set logs=DIR
```

| Run | Window | Time taken | Read latency mean / worst |
|---|---|---|---|
| trace, 10 ms | 8,535.8 to 18,535.8 µs | 10.8 min | 18.72 / 195.45 µs over 3,466 reads |
| trace and table entries, 10 ms | same | 11.4 min | 18.72 / 195.45 µs over 3,466 reads |
| trace and table entries, no warm-up, 0.4 ms | 8,335.8 to 8,735.8 µs | 3.2 min | 29.69 / 195.45 µs over 150 reads |

Every figure of the two 10 ms runs equals runs J to L, so neither the trace nor the public signals moved the traffic. `make rates RATES_CASES=random` on e3e4372, with the trace off, passed in 10.4 minutes with its build and gave the same figures again, and `make test-top` gave the idle reads of run EE (5.594, 6.535 and 6.281 µs). The table entries are logged only inside the window, so the 0.4 ms run, whose window opens with the first command, shows the same traffic from its start.

### The worst read

The 195.45 µs read is a single outlier, and the next longest in the window took 77.55 µs. It is READ tag 76 of sector 228, sent 46 µs after the traffic started, inside the warm-up:

```
W tag 178 sector 228  queued 8353.364  sent 8360.432  done 8393.268 us
R tag  69 sector 228  queued 8356.891  sent 8363.958  done 8403.370 us
R tag  76 sector 228  queued 8381.640  sent 8388.707  done 8577.085 us
```

| Step of READ tag 76 | From (µs) | Time (µs) |
|---|---|---|
| host queue, waiting for a command credit | 8,381.640 | 7.07 |
| link receive and command queue, into table entry 31 | 8,388.707 | 0.15 |
| waiting for the commit of WRITE tag 178 ahead of it | 8,388.854 | 4.23 |
| ready for its lookup and not picked | 8,393.09 | 178.15 |
| lookup, fetch and decode (`C_RBUSY`) | 8,571.235 | 3.92 |
| completion pick and pop | 8,575.157 | 0.12 |
| completion crossing, 259-word frame, host receiver | 8,575.280 | 1.80 |
| total | | 195.45 |

The READ ahead of it on the sector does not hold it, and no command of sector 228 came after it. The read waited because of the order in which ready READs are picked. The read pick takes the lowest-numbered ready entry (`lowest_hot(read_ready_vec)`), and a new command takes the lowest free entry, so entry 31 is used only when the other 31 are full. In this run that happened only in the first 0.2 ms of traffic.

At the start of traffic the bench reads sectors that it has written already, which are few and mostly still in flight. In the first 55 µs, 23 of the 30 READs sent were chained behind a WRITE of their sector. They became ready in bursts as those WRITEs committed, and 10 to 14 READs were in the table from 8,400 to 8,500 µs. While tag 76 waited, 73 READs in entries 5 to 30 were started, one every 2.44 µs, with 1.60 READs in fetch and decode on average against the two decoders. The host sent a READ every 2.67 µs, so the backlog took about 170 µs to drain, and each time a decoder and an output slot came free a READ in a lower entry was ready. 64 READs sent after tag 76 completed before it. The entries below it show the same pattern over the same interval:

| Entry | Tag | Ready and not picked | Read latency |
|---|---|---|---|
| 31 | 76 | 178.15 µs | 195.45 µs |
| 30 | 180 | 141.08 µs | 153.62 µs, completed 2.4 µs before the window opened |
| 29 | 152 | 54.47 µs | 70.87 µs, completed in the warm-up |
| 28 | 204 | 44.13 µs | 58.11 µs, completed in the warm-up |

### The rest of the tail

In the steady state the long reads are READs sent while a WRITE of their sector was still outstanding. All 76 reads over 40 µs in the window were of this kind:

| Reads in the 10 ms window | Count | Mean | Worst |
|---|---|---|---|
| sent while a WRITE of the sector was outstanding | 141 (4.1%) | 44.40 µs | 195.45 µs (77.55 µs without tag 76) |
| all others | 3,325 | 17.63 µs | 27.70 µs (99th percentile 19.91 µs) |

Of every read, 11.56 µs on average (13.48 µs at most) is spent in the host queue waiting for a credit. The 77.55 µs read (READ tag 91, sector 772) spent 8.90 µs in the host queue, 0.16 µs on its way into the table, 60.13 µs behind WRITE tag 248, 1.76 µs ready and not picked, 4.71 µs in fetch and decode and 1.90 µs from the completion pick to the end of its frame at the host. WRITE tag 248 was with the engines and its record writes until 8,562.46 µs and committed at 8,564.42 µs. A WRITE takes 67.27 µs on average because it waits for an engine behind about 14 others (mean 14.11 in the profile), which the host keeps there by holding all 32 credits.

Over the window the time a READ was ready and not picked grows with its entry. Entries 0 to 21 averaged 0.13 to 0.57 µs, entry 22 0.71 µs, entries 23 to 25 1.3 to 1.7 µs, and the worst was 7.70 µs in entry 24. Entries 29 to 31 were not used inside the window.

### Inherent or a weakness

- A READ behind a WRITE of its sector is inherent to the traffic and the ordering rule, since the read must return the new data. Its wait is the WRITE's, which is set by the 32 credits and the engine rate. The design has no path from a staged WRITE to a READ of the same sector, and the specification asks for none.
- The 195 µs read is a weakness of the design. The lowest-entry read pick puts no bound on how long a ready READ waits while READs keep becoming ready in lower entries, so the highest entries wait for the whole of a backlog. The bench's start made the backlog here, but any run of READs near the decoders' rate would do the same. An oldest-first or rotating read pick would bound the wait by the backlog itself. It was not tried, and the requirements name no latency for loaded reads, only the 8 µs of an idle read on a map-cache hit.

### Not checked

- Seed 1 only. The 79.42 µs worst read of run E2 (seed 2) and the change from 157 to 195 µs between runs E and J were not traced.
- The corpus and spread cases were not traced.
- The entry times come from the scratch build and are sampled at every time step of the bench. Whether it was the decoders or the output slots that a ready READ lacked at each moment was not recorded.
- The three runs were started outside the worktree, so each also failed on the four corpus files that it could not open. The random case does not read them.
- The commit, refusal and completion picks are lowest-entry too, and whether they hold a WRITE back in the same way was not checked. The worst WRITE took 81.16 µs.

## Not run or not checked

- Seeds 1 and 2 only (run E2 for the hold). The spread case's stored sectors are written straight into the SDRAM models with their map entries, not through the link.
- The profile covers 2 ms of each case, not the whole 10 ms window, and the corpus case was not profiled. The profile of run E does not sample the hold itself.
- No case runs near a full store, where the allocation fallback puts whole records on one channel and the specification claims no rate.
- Worst read latency under load is 51 to 195 µs (section Long reads of the random case). The 8 µs limit applies to an idle read on a map-cache hit and is checked by `make test-top-units`.
- The receive side of the link was not placed again, because the fix touches only the transmit side.
