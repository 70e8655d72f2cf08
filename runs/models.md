# Murphi model runs

The link and pipeline models are run by `make model` (target `model-check`), with rumur 2025.02.02 from the Debian package and the verifier built by `cc -O2 -mcx16`. Each model must finish clean within 300 s, and each broken rule must be caught. The machine has 15 hardware threads, shared with other jobs.

## Final run

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| link | 20,086,565 | 124,983,996 | 65 to 120 s | no error, every coverage point reached |
| pipeline, staged core | 1,488,065 | 22,564,164 | 33 s | no error, every coverage point reached |

The time depends on the load of the shared machine. The whole of `make model`, with compilation and the seven broken-rule runs of the earlier pipeline model, took 11 min 48 s. The pipeline row is the model of the staged core (command and chain registers, table event registers, registered readiness and picks, storage unit and completion stage), run with a load average of about 25 on the 15 threads. The link model was not run again for it.

```
link: pass, 20086565 states, 124983996 rules fired in 71s.
pipeline: pass, 1488065 states, 22564164 rules fired in 33s.
```

Each broken rule was caught. The link runs use one thread, so their traces are the shortest. The pipeline's broken rules run on every thread, because BREAK_OLD_ENTRY_EARLY on one thread was cut off at 300 s under that load without a finding. The same switch on every thread was caught in 24 s and, in the run of the table, 82 s. The five pipeline runs of the table took 16 min 27 s with compilation.

| Model | Switch | Check that fired | States |
|---|---|---|---|
| link | BREAK_FLUSH_AT_RETRAIN | write lost, repeated or out of order | 20,578 |
| link | BREAK_NO_DRAIN | credits overrun | 29,169 |
| link | BREAK_NO_STARTED_FLAG | command accepted while old commands drain | 1,814 |
| link | BREAK_EARLY_POP | deadlock | 3,447,857 |
| pipeline | BREAK_TRIM_UNORDERED | read returned other data than the last write before it | 204,861 |
| pipeline | BREAK_OLD_ENTRY_EARLY | granule freed that the sector does not own | 610,548 |
| pipeline | BREAK_READ_NO_WAIT | read looked up before an earlier write committed | 15,278 |
| pipeline | BREAK_SHORT_SETTLE | read picked that is not waiting | 2,877 |
| pipeline | BREAK_POP_AT_INTAKE | chains do not follow arrival order | 11,629 |

With several threads the search order changes and other checks can fire first. One such run of BREAK_TRIM_UNORDERED stopped on "granule freed while a fetch of it is in progress", and one of BREAK_FLUSH_AT_RETRAIN on "acknowledged command ended by RESET". On one thread, BREAK_READ_NO_WAIT stopped on "read looked up before an earlier write committed" (11,087 states), BREAK_SHORT_SETTLE on "read picked that is not waiting" (33,326 states) and BREAK_POP_AT_INTAKE on "chains do not follow arrival order" (81,583 states).

## Chain of three

The design review of the staged pipeline (finding F2) showed that a table of two entries never holds three commands of one sector, so the copies that the hazard scan makes never decide anything. Its run with those copies dropped passed at 1,488,065 states. `make model` therefore also runs the model with one sector and three entries (`CHAIN_OF_THREE`), and there `BREAK_NO_COPIES`, which drops the copies from the commit and lookup summaries, must be caught. Two coverage points cannot be reached at that size, a map miss behind a queued map write (it needs a second sector) and a command waiting for a free entry (it needs a full table), and they are asked only of the two-sector run.

| Run | States | Result |
|---|---|---|
| CHAIN_OF_THREE | 574,868 | no error, 56 s, every coverage point asked of it reached |
| CHAIN_OF_THREE with BREAK_NO_COPIES | 8,734 and 91,947 in two runs | caught, "read looked up before an earlier write committed" |

Before the two coverage points were restricted, the chain run found no assertion failure at 574,868 states in 72 s and failed only on those two points. The two-sector run gave the same 1,488,065 states after the change, in 92 s. The five broken rules of the two-sector run were run again after it and each was caught, on the same checks as in the table above.

## Early intake

The design review of the staged pipeline (finding F3) worked an intake in which the command register takes the next command while its own command is still in the chain register. The next command's sector is then compared with the table alone and misses the command in the chain register. The RTL and the clean model take a command only after the one before it has entered the table (rule P11). The broken rule `BREAK_EARLY_INTAKE` now gives the model the other intake. Its chain register carries its own copy of the command, and the command register keeps the sector compare made when it took the command. `make model` requires it to be caught with the other pipeline broken rules.

Every pipeline run of `make model` was repeated on the changed model through `models/run.sh`, one at a time and pinned to four CPUs (`taskset -c 11-14`) of a machine whose 15 CPUs were all busy. The rumur time is the check alone, and the wall time includes generation and compilation, which took about 100 s of it. The clean pipeline run shared its four CPUs with the compilation of the two edited copies described below.

| Run | Check that fired | States | rumur | Wall |
|---|---|---|---|---|
| pipeline | none, every coverage point reached | 1,488,065 | 102 s | 248 s |
| BREAK_TRIM_UNORDERED | read returned other data than the last write before it | 490,504 | 29 s | 138 s |
| BREAK_OLD_ENTRY_EARLY | granule freed that the sector does not own | 761,005 | 46 s | 159 s |
| BREAK_READ_NO_WAIT | read looked up before an earlier write committed | 20,848 | 1 s | 116 s |
| BREAK_SHORT_SETTLE | commit picked that is not ready | 2,879 | 0 s | 108 s |
| BREAK_POP_AT_INTAKE | chains do not follow arrival order | 31,643 | 1 s | 103 s |
| BREAK_EARLY_INTAKE | chains do not follow arrival order | 204 | 0 s | 106 s |
| CHAIN_OF_THREE | none, every coverage point asked of it reached | 574,868 | 36 s | 151 s |
| CHAIN_OF_THREE with BREAK_NO_COPIES | read looked up before an earlier write committed | 29,731 | 2 s | 107 s |

```
pipeline: pass, 1488065 states, 22564164 rules fired in 102s.
pipeline-BREAK_EARLY_INTAKE: caught as expected, Assertion failed: ...: chains do not follow arrival order; 204 states, 2220 rules fired in 0s.
pipeline-CHAIN_OF_THREE: pass, 574868 states, 7657407 rules fired in 36s.
```

Both clean runs have the state counts they had before the switch, because the new fields stay undefined without it. The broken rules are caught at other counts than in the earlier tables, and BREAK_SHORT_SETTLE on another pick check, as the search order changes from run to run on several threads. An earlier run of BREAK_EARLY_INTAKE stopped at 190 states on a TRIM(0) in the chain register and a READ(0) behind it. Built by hand with `--threads 1`, it stops at 467 states on two READs of sector 0, the count the review gives.

The chain check fires first, so the run does not show the data going wrong. Two edited copies of the switched model, outside the repository, show it. With the chain check left out, the run stops at 7,475 states on "read looked up before an earlier write committed", a WRITE(1) of two granules followed by READ(1). With the lookup-order check left out as well, it stops at 82,022 states on "read returned other data than the last write before it", with the same two commands. The READ found sector 1 unwritten.

The link model and the whole of `make model` were not run for this change.

## Counterexample found on the way

The first link run failed at 466 states on "frame outside link up". The host restarted while the expander's framer was in mid-frame. The restart cleared the wires but left the framer running, and the framer then committed its frame onto a link that was down. The fix is rule L10 of the models note: a restart of the host is a loss of the link for the expander, whose rx and tx resets then act as at a retrain. Both restarts and the retrain now share one link-down step. The case is `link_host_restart_mid_frame`.

The pipeline model found no error, in its first form or in the staged one.

## Cutting the link model down

The first complete link model did not finish. It had three frames in flight each way, every LINK frame queued, separate write and command credits, READ and WRITE, two restarts and unbounded faults and writes, with a liveness property for completion.

| Version | States | Time | Result |
|---|---|---|---|
| first, as above | over 195,000,000 | 300 s | cut off, 4.6 M states queued |
| two DATA frames and the latest LINK frame a direction, smaller counters | over 109,000,000 | 300 s | cut off |
| writes only, one credit class | over 69,000,000 | 300 s | cut off |
| tags as a symmetric set | over 77,000,000 | 300 s | cut off, machine busier |
| one restart a run | over 40,000,000 | 300 s | cut off |
| four writes a run | 8,860,000 | 90 s, then liveness | liveness proof cut off at 300 s |
| three faults a run, deadlock check in place of liveness | 20,086,565 | 149 to 222 s | no error |
| state packing off | 20,086,565 | 65 to 79 s | no error |

The liveness property (every command completes from every state) was replaced by bounded runs and a deadlock check, because rumur proves liveness on one thread and had 7.7 M constraints left. With faults and writes bounded, every run must reach the finished state, so a command that never completes shows as a deadlock.

## Cutting the pipeline model down

The first pipeline model took five inputs a cycle (arrival, two engines, two SDRAM channels) and was cut off at 3.3 M states after 300 s. With one SDRAM ready input for both channels it finishes. Three commands a run (145,525 states, 3 s) already reach every coverage point, granule reuse included. That model kept four, which still finished in time and let a command follow a full hazard table.

The staged model steps the registers between the new stages, so each command takes many more cycles and the states grow faster. It keeps two table entries and three commands a run, which is the smallest size at which a command waits for a free entry and still reaches every coverage point. Two larger sizes were tried on four threads of the loaded machine and cut off at 300 s, each after about 820,000 states:

| Size | Result |
|---|---|
| 2 entries, 4 commands | cut off at 300 s |
| 3 entries, 3 commands | cut off at 300 s |
| 2 entries, 3 commands | 1,488,065 states, 33 s on every thread, no error |

## Repeat on commit 8b194f4

`make model` ran from a clean worktree of commit 8b194f4, which has the early-intake switch, in 14 minutes, with the machine running one place-and-route beside it. Both models passed with the state counts above, and every broken rule was caught:

| Run | Result | States |
|---|---|---|
| link | pass | 20,086,565 |
| link, four broken rules | each caught | 1,814 to 3,447,857 |
| pipeline | pass | 1,488,065 |
| pipeline, six broken rules | each caught | 543 to 488,702 |
| pipeline, one sector and three entries | pass | 574,868 |
| the same with `BREAK_NO_COPIES` | caught | 44,746 |

The early intake (`BREAK_EARLY_INTAKE`) was caught at 543 states on "chains do not follow arrival order". As in the earlier runs, the state count at which a broken rule is caught changes from run to run on several threads.

## Restart handled once, commit 2d6975d

The link model used to train in one atomic step, so it could not show that an all reset of the expander made the host handle two restarts, once for the started flag in the TS of epoch 0 and again for the epoch drawn at the first lock. On 2d6975d the ends train through the fields of the peer's latest TS (started flag, acknowledgement, ready bit and epoch), the expander draws its epoch at any time before the link is up, and each end counts the restarts it handles. Rule L15 of the models note sends the started flag and the ready bit only with a drawn epoch. `BREAK_UNDRAWN_START` sends the flag before the draw, which is the old rule.

Each run was made with `models/run.sh` and `BUILD` set to a scratch folder, the clean run with `MODEL_THREADS=3` and the broken rules on one thread as before, while the machine ran other jobs (load average about 19 on 15 CPUs):

```
link: pass, 40730804 states, 249508346 rules fired in 293s.
link-BREAK_UNDRAWN_START: caught as expected, Assertion failed: .../link-BREAK_UNDRAWN_START.m:448.7-44: restart handled twice; 59 states, 68 rules fired in 0s.
```

| Run | Check that fired | States | Time |
|---|---|---|---|
| link | none, every coverage point reached | 40,730,804 | 293 s on 3 threads (256 s in an earlier run of the same model) |
| BREAK_FLUSH_AT_RETRAIN | write lost, repeated or out of order | 36,054 | 0 s |
| BREAK_NO_DRAIN | credits overrun | 177,833 | 2 s |
| BREAK_NO_STARTED_FLAG | restart not handled | 1,505 | 0 s |
| BREAK_EARLY_POP | deadlock | 5,874,455 | 95 s |
| BREAK_UNDRAWN_START | restart handled twice | 59 | 0 s |

The clean run was repeated on ab2ce45, which changes only a comment of the model, with the same 40,730,804 states in 258 s (5 min 8 s of wall time with generation and compilation, load average about 14).

The trace of `BREAK_UNDRAWN_START` is the defect itself. The host takes a TS of the expander with the started flag and no epoch and handles the restart, the expander draws its epoch, and the host takes the next TS and handles a second restart for the new epoch. `BREAK_NO_STARTED_FLAG` now stops at the link-up check on a restart that no end handled, before the credit check that caught it on the atomic training.

The first version let both ends draw their epochs late. It found no error at 59,964,701 states, but took 430 s on three threads, over the five minutes. The host now draws its epoch as it restarts, which is what the host of the link testbench does, and the expander keeps the late draw that shows the defect. The models note states the cut. At 293 s under load the clean run is close to the limit of `models/run.sh`, so a busier machine can stop it; the default of every CPU runs it faster. The pipeline model and the rest of `make model` were not run for this change, because the pipeline model does not change.

## Failing runs of the script itself

With rumur removed from the path, `models/run.sh link` stops with "rumur not found" and status 2. With the time limit set to 5 s (`MODEL_TIME_LIMIT=5`), the pipeline run stops with "did not finish within 5 s" and status 1. Either stops `make model`.

## Non-blocking map misses and the READ pick

The pipeline model gained the fill list of the specification, section Map misses, with two slots, the waiters of a slot, the landing and resume of a fill, the round-robin READ pick with a check that a ready READ is passed by at most ENTRIES-1 picks, the hold register of the record buffers and a storage reset while a map read is out. `make model` ran from commit 135b095 with rumur on three threads (`MODEL_THREADS` unset), while the machine ran other jobs at a load average of 9 to 16 on its 15 threads. It took 51 minutes in all. The rumur time below is the check alone, and generation and compilation added 60 to 150 s to each run.

| Run | Result | States | rumur |
|---|---|---|---|
| link | pass | 20,086,565 | 117 s |
| link, four broken rules | each caught, on the checks of the earlier runs | 1,814 to 3,447,857 | 0 to 50 s |
| pipeline, two sectors | pass, every coverage point reached | 2,298,775 | 219 s |
| BREAK_TRIM_UNORDERED | caught, granule freed while a fetch of it is in progress | 879,396 | 82 s |
| BREAK_OLD_ENTRY_EARLY | caught, granule freed that the sector does not own | 452,227 | 49 s |
| BREAK_READ_NO_WAIT | caught, read looked up before an earlier write committed | 6,512 | 1 s |
| BREAK_SHORT_SETTLE | caught, read picked that is not waiting | 223 | 0 s |
| BREAK_POP_AT_INTAKE | caught, chains do not follow arrival order | 11,557 | 1 s |
| BREAK_EARLY_INTAKE | caught, chains do not follow arrival order | 200 | 0 s |
| CHAIN_OF_THREE | pass, every coverage point asked of it reached | 731,760 | 80 s |
| CHAIN_OF_THREE with BREAK_NO_COPIES | caught, read looked up before an earlier write committed | 6,052 | 1 s |
| READ_PICK | pass, every coverage point asked of it reached | 809,837 | 106 s |
| READ_PICK with BREAK_NO_LIST_CHECK | caught, a fill landed for a sector that the cache holds | 37,264 | 4 s |
| READ_PICK with BREAK_RESUME_NO_DECODER | caught, read started with no free decoder | 39,264 | 6 s |
| READ_PICK with BREAK_LOWEST_READ_PICK | caught, a ready READ passed by more than ENTRIES-1 picks | 108,694 | 16 s |
| STORAGE_RESET | pass, every coverage point asked of it reached | 119,538 | 13 s |
| STORAGE_RESET with BREAK_RESET_KEEPS_LIST | caught, a fill slot whose map read is neither out nor landed | 130 | 0 s |

```
pipeline: pass, 2298775 states, 35291626 rules fired in 219s.
pipeline-CHAIN_OF_THREE: pass, 731760 states, 9688575 rules fired in 80s.
pipeline-READ_PICK: pass, 809837 states, 12995280 rules fired in 106s.
pipeline-READ_PICK-BREAK_LOWEST_READ_PICK: caught as expected, Assertion failed: ...: a ready READ passed by more than ENTRIES-1 picks; 108694 states, 1794252 rules fired in 16s.
pipeline-STORAGE_RESET: pass, 119538 states, 1833618 rules fired in 13s.
pipeline-STORAGE_RESET-BREAK_RESET_KEEPS_LIST: caught as expected, Assertion failed: ...: a fill slot whose map read is neither out nor landed; 130 states, 1525 rules fired in 0s.
```

The clean two-sector run grew from 1,488,065 to 2,298,775 states, mostly because a miss now frees the storage unit and the buffer of an engine takes its next write while the hold waits. The chain run grew from 574,868 to 731,760 states. The broken rules of the earlier model are all still caught, some on other checks than before, as the search order changes with the threads.

### Found on the way

- The first READ_PICK run had one stored sector and four READs. The lowest-entry pick was not caught (10,701 states), because with four READs a ready READ in the highest entry is passed by two picks at most, which the bound of ENTRIES-1 allows. With five READs it was caught at 17,264 states, and the round-robin pick passed at 29,067 states.
- `BREAK_RESUME_NO_DECODER` was not caught in the two-sector run (2,300,467 states, 210 s). With three commands, a landed READ that waits for the decoder is always of an unwritten sector, because the READ holding the decoder needs the one WRITE. Its resume then finishes without a fetch. The read run therefore stores a record in both sectors beforehand, and there the switch is caught at 35,841 states on "read started with no free decoder". With both sectors stored the clean read run has 809,837 states.
- The storage reset run with three commands passed at 3,122,524 states in 532 s on two threads and was cut to two commands. The first two-command run failed on the coverage point "free spills the stack buffer", which needs two frees on one channel and so three commands, and that point is now asked only of the other runs.
- The deadlock check of the model was blind while any command was in the table, because the hazard scan changes its register every cycle, so rumur's stuttering check never saw a state that no cycle changes. A scratch copy of the read run, which then had one stored sector, in which no landed fill ever resumes finished with no assertion and no deadlock reported, and failed only on two coverage points that it never reached (369 states). The model now asserts that a cycle with every input ready, with a command in the table, changes more than the scan, unless the scan still has a summary to copy. The same scratch copy is caught by it at 199 states. The check adds no state, and the clean runs kept their counts. Its first form also fired on the empty table at the start (2 states) and read undefined scan registers, and both were fixed before the runs above.

### Left out of these runs

- The fill list has two slots and the map cache one line, so four fills out at once, two ways of a set and the victim choice at landing are not modelled. Only READs of one sector meet in the list at this release, as the specification says, so the list as the lock of another sector's entry is not checked.
- The READ pick bound is checked on a table of three with one decoder. The conversion to 79 µs in the specification is arithmetic, and no rate run has measured a READ's wait under the new pick, because the RTL has not been written.
- The reset run has two commands and one reset, and a command held in the command register through it is served after the rebuild instead of ending with RESET.
- The link model of this run is that of 80c23aa, before rule L15 of the restart handled once, which was run on its own (section above).

## Commit rotation, priority marks and the one-slot run

A design review of the non-blocking map misses (rows N1 to N6 of the design review note) found that the lowest-entry commit pick can starve a WRITE, that a released waiter went back into the READ rotation, and that the model could not reach a start held by a full fill list. The pipeline model now has the commit pick in rotation with its own passed count, a priority mark for each released waiter that the READ and commit picks take ahead of the rotation, the idle order with an allocation ahead of the two picks and the two picks alternating, and a check that no two slots in use hold one sector. A READ's passed count now runs from its arrival to its start, so a waiter that is passed again after its release is counted. The new `ONE_FILL` run has the default size and one slot.

These runs were made one at a time with `models/run.sh`, several side by side, at a load average of 6 to 10 on the 15 threads. Clean runs and the pipeline's own broken rules had three threads unless the table says one. `make model` as one target was not run, because its 25 runs compile one after another for 2 to 3 minutes each and would not have finished in the time this change had. The link model did not change and was not run.

Every run used the model of one of the commits 2814082 to ff90842, or the tree just before 2814082. For its own configuration each is the model of ff90842, whose later changes only take coverage points out of the one-slot run and add the split, which applies to neither the read nor the chain run.

| Run | Threads | Result | States | rumur |
|---|---|---|---|---|
| pipeline, first command of sector 0 | 3 | pass, every coverage point reached | 1,448,699 | 155 s |
| pipeline, first command of sector 1 (`FIRST_ON_SECTOR_ONE`) | 3 | pass, every coverage point reached | 1,345,880 | 151 s |
| BREAK_READ_NO_WAIT | 1 | caught, read looked up before an earlier write committed | 6,622 | 1 s |
| BREAK_SHORT_SETTLE | 1 | caught, read picked that is not waiting | 5,186 | 2 s |
| BREAK_POP_AT_INTAKE | 1 | caught, chains do not follow arrival order | 76,891 | 35 s |
| BREAK_EARLY_INTAKE | 1 | caught, chains do not follow arrival order | 243 | 0 s |
| CHAIN_OF_THREE | 3 | pass, every coverage point asked of it reached | 737,174 | 91 s |
| CHAIN_OF_THREE with BREAK_NO_COPIES | 1 | caught, read looked up before an earlier write committed | 34,206 | 14 s |
| READ_PICK | 3 | pass, every coverage point asked of it reached | 920,091 | 132 s |
| READ_PICK with BREAK_NO_LIST_CHECK | 1 | caught, two fill slots hold one sector | 1,949 | 1 s |
| READ_PICK with BREAK_RESUME_NO_DECODER | 1 | caught, read started with no free decoder | 37,100 | 18 s |
| READ_PICK with BREAK_LOWEST_READ_PICK | 1 | caught, a ready READ passed by more than ENTRIES-1 picks | 381,334 | 176 s |
| READ_PICK with BREAK_NO_PRIORITY | 1 | caught, a ready READ passed by more than ENTRIES-1 picks | 541,796 | 242 s |
| STORAGE_RESET with BREAK_RESET_KEEPS_LIST | 1 | caught, a fill slot whose map read is neither out nor landed | 3,245 | 0 s |
| ONE_FILL, first command of sector 0 | 3 | pass, every coverage point asked of it reached | 1,140,974 | 113 s |
| ONE_FILL with BREAK_NO_SLOT_GATE | 1 | caught, miss with every fill slot in use | 16,479 | 7 s |
| ONE_FILL, first command of sector 1 | 3 | pass, every coverage point asked of it reached | 1,088,031 | 103 s |
| STORAGE_RESET | 1 | pass, every coverage point asked of it reached | 133,318 | 39 s |
| BREAK_TRIM_UNORDERED | 1 | caught, granule freed while a fetch of it is in progress | 525,321 | 194 s |
```
pipeline: pass, 1448699 states, 22128852 rules fired in 155s.
pipeline-FIRST_ON_SECTOR_ONE: pass, 1345880 states, 20450962 rules fired in 151s.
pipeline-READ_PICK: pass, 920091 states, 14718096 rules fired in 132s.
pipeline-READ_PICK-BREAK_NO_PRIORITY: caught as expected, Assertion failed: ...: a ready READ passed by more than ENTRIES-1 picks; 541796 states, 8889084 rules fired in 242s.
pipeline-ONE_FILL: pass, 1140974 states, 17315056 rules fired in 113s.
pipeline-ONE_FILL-BREAK_NO_SLOT_GATE: caught as expected, Assertion failed: ...: miss with every fill slot in use; 16479 states, 326844 rules fired in 7s.
```

`BREAK_OLD_ENTRY_EARLY` was not run on the new model, and the link model was not run because it did not change. The one-slot half that starts on sector 1 first failed on the coverage point of a miss behind a queued map write (1,088,031 states), which with one slot only the other half reaches, and the point is no longer asked of it. The READ pick's broken rules on one thread come close to the five minutes, `BREAK_NO_PRIORITY` at 242 s, and `make model` runs them on three threads. The read run grew from 809,837 to 920,091 states and the reset run from 119,538 to 133,318. In the read run the priority pick of a released waiter was reached 153,840 times, and in the one-slot run a start held by the full list 26,424 times.

Before the split, the two-sector run with the new rules took 339 s on three threads for 3,123,705 states, over the limit. Restarting the passed counts at a READ's start and a commit cut it a little, but a second run was still at 2,070,000 states after 225 s and was stopped. The run is now made in two halves by the sector of the first command (`FIRST_ON_SECTOR_ONE`), which together reach every state of the whole run. The one-slot run on one thread was stopped after six and a half minutes and is split in the same way. Its first half then passed every check at 1,140,974 states in 115 s but missed four coverage points: a join, a fill released with a waiter, a priority pick and a landed READ waiting for the decoder. With one slot no READ or commit starts while a fill is out, so none of them can happen, and the one-slot run no longer asks for them.

### Commit pick

`BREAK_LOWEST_COMMIT_PICK` gave the commit pick the lowest ready entry. In a configuration of four TRIMs of two sectors on a table of three, which is no longer in the model, it was not caught (509,086 states, 188 s on one thread). A ready commit is passed only by commits of the other sector, which stand on one chain, and each of them becomes ready only after the scan has copied the commit ahead of it. The unit's three-cycle wait ends before that, and the waiting commit is picked. Breaking the bound at the model's sizes needs a further command that holds the unit in between, such as an allocation, and the runs with more commands do not finish in five minutes. The switch was taken out again, and the models note says what the model leaves out. The core case `pipe_write_behind_trims` stands for it.

### Counterexamples

- `BREAK_NO_PRIORITY` (caught at 541,796 states in 242 s on one thread, "a ready READ passed by more than ENTRIES-1 picks"). READ(0) enters entry 0, misses, lands and starts its fetch, and READ(1) enters entries 1 and 2. Entry 1 is picked and misses, and entry 2 is picked and joins its fill, passed once. READ(0) leaves and READ(1) enters entry 0. Entry 1's fill lands and its READ starts, and entry 2's wait is cleared with no mark. The rotation wraps from entry 2 to entry 0, READ(0) enters entry 1 and is picked next, and entry 2 has been passed three times. This is `pipe_released_waiter_passed` of the models note.
- `BREAK_NO_SLOT_GATE` (caught at 32,751 states in 15 s on one thread, before the split, "miss with every fill slot in use"). READ(0) misses and fills the one slot while the SDRAM holds its map read. TRIM(1) arrives, its commit is started and its lookup misses with no slot. This is `pipe_commit_held_full_list`.
- `BREAK_NO_LIST_CHECK` is now caught by the new check, "two fill slots hold one sector", at 1,949 states on one thread, before the second fill can land.

## Not run or not checked

- Neither model checks liveness under fairness. A livelock that still allows progress on some path is not reported. The pipeline model's deadlock check looks one cycle ahead with every input ready, so a stall that only a longer run of ready inputs would show as permanent is not reported either.
- The link model has at most one restart besides the first training, three faults and four writes a run, with the host's epoch drawn as it restarts. The pipeline model has three commands with two table entries and two sectors, three commands with three entries and one sector, five READs with three entries, two commands around one storage reset, or three commands with two entries and one fill slot, so longer sequences and a full 32-entry table are not covered. No run shows a commit passed by more picks than the bound under a lowest-entry commit pick, or an allocation or commit starved by READs, so the commit rotation, the alternation and the allocation's place in the idle order are checked against their bound but never shown to be needed.
- The refill of a stack buffer from SDRAM and the fallback to another stack are not reached in the pipeline model.
- The synchronous retrain resets and the crossings themselves are circuit properties and are not modelled.

## make model on ba5068d

`MODEL_THREADS=3 make model` ran from a clean worktree of commit ba5068d, the model with the commit rotation, priority marks and the one-slot runs, and passed in 4,587.6 s while `make full` ran beside it. Every run finished within five minutes and every broken rule was caught.

| Run | Result | States | rumur |
|---|---|---|---|
| link | pass | 40,730,804 | 246 s |
| link, five broken rules | each caught | 59 to 5,874,455 | 0 to 86 s |
| pipeline, first command on sector 0 / 1 | pass | 1,448,699 / 1,345,880 | 156 / 166 s |
| pipeline, six broken rules | each caught | 73 to 630,337 | 0 to 66 s |
| CHAIN_OF_THREE | pass | 737,174 | 102 s |
| CHAIN_OF_THREE with BREAK_NO_COPIES | caught | 33,027 | 5 s |
| READ_PICK | pass | 920,091 | 143 s |
| READ_PICK, four broken rules | each caught | 386 to 478,813 | 0 to 76 s |
| STORAGE_RESET | pass | 133,318 | 16 s |
| STORAGE_RESET with BREAK_RESET_KEEPS_LIST | caught | 90 | 0 s |
| ONE_FILL, first command on sector 0 / 1 | pass | 1,140,974 / 1,088,031 | 119 / 115 s |
| ONE_FILL with BREAK_NO_SLOT_GATE | caught, miss with every fill slot in use | 36,537 | 5 s |

```
pipeline-READ_PICK-BREAK_NO_PRIORITY: caught as expected, a ready READ passed by more than ENTRIES-1 picks; 478813 states
pipeline-ONE_FILL-BREAK_NO_SLOT_GATE: caught as expected, miss with every fill slot in use; 36537 states
link-BREAK_UNDRAWN_START: caught as expected, restart handled twice; 59 states
```
