# Link testbench runs

Runs of `make test-link` and `make test-link-planted` on the committed RTL, Verilator 5.046. The testbench wires `cmx_link_rx` and `cmx_link_tx` to a host written in C++ from the Link note, through a bit-level lane model. Host to expander, each lane has its own skew (0 to 4.1 ns), a drift of ±150 ps and a window of ±120 ps around every bit edge where the sampled bit is random. The expander's DELAYF step count is read from the model and applied at 25 ps a step. Expander to host, the lanes are skewed by 0 to 6 bits and the host aligns from the training sequence. The host clock runs 60 ppm off the tx clock.

## Result

`test-link` passes in about 9 s of simulation after about 25 s of build, on the default seed. Some lines of its output:

```
    50.300 us  link up after 50.0 us; steps 49 85 76 87 62 56 92 70; epochs 1ca7/3c5a
   365.300 us  mixed traffic: 300 transactions completed
   768.800 us  bit flips: expander counted 12 link errors, host 12, host NAKs 0
  1002.300 us  link_retrain_staged_writes: 12 acknowledged writes waited in the core across a retrain
  1324.300 us  dead lane: link back 43.0 us after repair, replay done 57.0 us later, retrains 1, RETRAIN events 1
  1591.800 us  link_stuck_lane 5 idle: retrain 78.5 us after the fault, 12 link errors meanwhile, link back 29.0 us after repair
  2561.301 us  link_stuck_lane 6 idle: retrain 51.5 us after the fault, 2 link errors meanwhile, link back 29.0 us after repair
  3583.801 us  link_stuck_lane 7 idle: retrain 79.0 us after the fault, 12 link errors meanwhile, link back 29.0 us after repair
  4250.801 us  link_stuck_lane 7 under reads: retrain 11.5 us after the fault, 50 link errors meanwhile, link back 29.5 us after repair
  4531.801 us  lost clock: link back 49.5 us after repair, replay done 16.0 us later, retrains 1, RETRAIN events 1
  5753.801 us  link_tx_reset_mid_frame at word 130: link back 49.5 us after repair, replay done 0.0 us later, ...
  6913.801 us  host restart: link back after 51.5 us, EPOCH events 1, 17 completions of the old epoch discarded
  7176.301 us  link_host_restart_mid_frame: EPOCH events 1
  7593.302 us  link_host_restart_storage_event: EPOCH events 1, STORAGE_RESET events 1, frame 1 after EPOCH
  8260.002 us  link_expander_restart: epoch 1ca7 then 1ca5, host saw the started flag
test-link: PASS
```

| Case | Measured | Limit |
|---|---|---|
| first training | 50.0 µs | 1 ms |
| dead lane, back after repair | 43.0 µs, replay 57.0 µs later | 1 ms |
| lane 5 or 7 stuck low, idle, retrain after the fault | 78.5 and 79.0 µs | 82 µs (12,288 cycles) |
| lane 6 stuck low, idle, retrain after the fault | 51.5 µs | 82 µs |
| lanes 5, 6, 7 stuck low under reads, retrain after the fault | 6.5, 1.5, 11.5 µs | 82 µs |
| stuck lanes, back after repair | 29.0 to 29.5 µs | 1 ms |
| lost forwarded clock, back after repair | 49.5 µs, replay 16.0 µs later | 1 ms |
| tx reset in mid-frame, words 0, 1, 2, 3, 130, 256, 257, 258 | 49.5 µs, replay at most 3.5 µs later | 1 ms |
| host restart under traffic | 51.5 µs, 17 old completions discarded | no old completion delivered |
| STORAGE_RESET queued at a host restart and pushed during its drain | one event, the frame after EPOCH | exactly one, right after EPOCH |
| 8 further seeds (`--seed=1` to `8`), worst case | stuck-lane retrain 81.5 µs; back 49.5 µs, replay 155.0 µs later | 82 µs; 1 ms |

The testbench checks each stuck-lane retrain against 90 µs, the 12,288-cycle bound plus the deskew pipeline. On every seed run the host's idle LINK frame had a one on lane 6 in its CRC word, so the branch of the case for a lane that carries no one (no retrain and no link error allowed) has not run.

The longer replays come from the command queue model, which fills now and then for up to 450 cycles. A frame that cannot be queued is NAKed once, and after that the receiver sends no NAK until it takes a frame, so the frame waits for the sender's replay timer (8,192 cycles, 55 µs). This is rule L4 of the models note and stays within the limit.

Every case checks that each command is taken once and in order, with its staged data and zero flag, that each completion reaches the host once with the expected status and data, that the credits come back to 16, 32 and 4 with 16 free slots, and that neither end counts a link error once the link is back.

## One restart per all reset

Until commit 8d580ab the expander's TS carried the started flag from the all reset on, with epoch 0 until its receiver first locked. Under the Link note's rules the host handled a restart on the flag and a second one on the drawn epoch, at power-up and after every all reset. Both came before the link was up, so nothing was lost, but the host cleared its link state twice and the benches counted the two as one. Commit 8d580ab sends the started and ready bits only with the drawn epoch (rule L15 of the models note), so the flag first shows in the same TS as the epoch and is handled once.

The link testbench now counts the restarts handled by its host and the restart pulses of the expander's training state machine, and requires exactly one at each end for the first training, each of the four host restarts and the expander restart, and at the end of the run as many as there were restarts. Its host also fails a TS that shows the started flag with epoch 0. The host of the testbench now forgets the expander's epoch when it restarts, as the Link note asks, so it handles one restart there as well, with its link state already clear and the expander's storage kept.

`make lint-link test-link test-link-planted` on 8d580ab passes, Verilator 5.046. Some lines of `test-link`:

```
    70.300 us  first training: restarts handled by the host 1, by the expander 1
  7340.801 us  link_host_restart_busy_core: restarts handled by the host 1, by the expander 1
  8081.802 us  host restart with its old epoch: restarts handled by the host 1, by the expander 1
  8349.002 us  link_expander_restart: link back after 50.0 us, epoch 1ca7 then 1ca5
  8349.002 us  link_expander_restart: restarts handled by the host 1, by the expander 1
test-link: PASS
```

The same testbench built against the transmitter of 80c23aa, in a scratch copy of the tree, fails on the count and on the epoch 0 check:

```
FAIL at 0.660 us: peer sends its started flag with epoch 0, before drawing its epoch
    70.300 us  first training: restarts handled by the host 2, by the expander 1
FAIL at 70.300 us: first training: the host handled 2 restarts and the expander 1, one each expected
  8362.002 us  link_expander_restart: restarts handled by the host 2, by the expander 1
FAIL at 8362.002 us: link_expander_restart: the host handled 2 restarts and the expander 1, one each expected
FAIL at 8362.002 us: 6 restarts, but the host handled 8 and the expander 6
test-link: FAIL (4)
```

The expander itself always handled one, because the host's epoch is never 0. The retrain figures of the default seed are those of 80c23aa, and the link comes back within the same times:

| Case | 80c23aa | 8d580ab | Limit |
|---|---|---|---|
| first training | 50.0 µs | 50.0 µs | 1 ms |
| dead lane, back after repair | 46.0 µs, replay 66.0 µs later | 46.0 µs, replay 66.0 µs later | 1 ms |
| lost forwarded clock, back after repair | 49.5 µs, replay 3.5 µs later | 49.5 µs, replay 3.5 µs later | 1 ms |
| lanes 5, 6, 7 stuck low, retrain after the fault | 51.5 to 81.0 µs | 51.5 to 81.0 µs | 82 µs |
| host restart under traffic, link back | 51.5 µs | 51.5 µs | 1 ms |
| expander restart, link back | not measured | 50.0 µs | 1 ms |
| seeds 1 to 8, worst | not run | stuck-lane retrain 81.0 µs; back 49.5 µs, replay 254.0 µs later | 82 µs; 1 ms |

All eight seeds pass with one restart at each end per restart. The 254 µs replay is the command queue model's stall and the replay timer described above.

Commit 21c39e9 adds kept copies of two transmit registers for timing (`runs/link-ooc.md`, run R). `make lint-link test-link test-link-planted` on it gives the same lines and figures, and so do the top-level targets below. The planted fault of the transmitter in the table of `tools/mutate.py` (row 2, `drawn` set at reset) was run with the two constraint rows through a scratch table and is caught by `test-link`, now first on the new check (`peer sends its started flag with epoch 0`).

The top-level bench counts the same way. Each restart the host handles is counted, one is expected for power-up, for each host restart and for each all reset of the expander, and a second one before the link is up again fails. On 745f177, and again on 21c39e9, `make test-top`, `test-top-errors`, `test-top-resets`, `test-top-reset-kept`, `test-top-reset-all`, `test-top-meetings`, `test-top-reset-order`, `test-top-reset-flood` and `test-top-loader-reset` pass, each run printing its count (for example `restarts handled by the host 2, of them expander restarts 1, host restarts 0` for `reset_pll_a`). Built against the transmitter of 80c23aa, `test-top-resets` and every case of `test-top-reset-all` fail:

```
FAIL 689.827 us: the host handled restart 3 before the link was up after the one before, one is expected for each restart
FAIL 1233.409 us: the host did not see the expander restart exactly once
restarts handled by the host 3, of them expander restarts 2, host restarts 0
reset_pll_a: FAILED, 2 failures
```

`make ci` on 779731d, with `TEST_JOBS=3` and the build in a scratch folder, passed 43 targets and failed none in 16.4 minutes. Its `planted-faults` target reused the fault copies built by the scratch-table run above in the same folder, so it only ran their checks again.

Not checked here: a second all reset of the expander before the host has seen the link up after the first. The Link note lets the host handle the two as one, and the model checks it, but no testbench case drives it.

## Cases seen to fail on the previous RTL

The same testbench was built against the receiver and the transmitter as they were before the frame watchdogs and the held event, in scratch copies of the tree that were not committed.

```
FAIL at 2405.800 us: link_stuck_lane 5 idle not reached within 1000 us
  2465.800 us  link_stuck_lane 5 idle: retrain 1000.0 us after the fault, 148 link errors meanwhile, ...
FAIL at 4243.801 us: link_stuck_lane 6 idle not reached within 1000 us
FAIL at 6092.301 us: link_stuck_lane 7 idle not reached within 1000 us
  4679.301 us  link_host_restart_storage_event: EPOCH events 1, STORAGE_RESET events 0, frame 0 after EPOCH
FAIL at 4679.301 us: link_host_restart_storage_event: 0 STORAGE_RESET events, expected one
```

The cases under reads passed on the previous receiver too (retrain after 5 to 8 µs), because 400 queued reads keep enough frames in flight for the leaky counter. They do not show the fault that the idle cases show. The top-level `test-top-errors` (seed 2, lane 6 held low for 60 µs) passed both before and after the change, with one retrain each time, so it does not show it either.

## Planted fault

`make test-link-planted` copies the RTL, removes the rollback of the replay write pointer at a tx reset (`wr_ptr <= tail` becomes `wr_ptr <= wr_ptr`), and requires the testbench to fail. It does, now first in the tx reset cases, because the dead lane and the lost clock no longer happen to cut a frame in the middle:

```
FAIL at 5192.801 us: link_tx_reset_mid_frame at word 0: 219 link errors at the host and 0 at the expander after the link came back
FAIL at 5538.801 us: link_tx_reset_mid_frame at word 1: 87 link errors at the host and 0 at the expander after the link came back
FAIL at 5880.301 us: link_tx_reset_mid_frame at word 2: 222 link errors at the host and 0 at the expander after the link came back
```

An earlier version of the check saw the same fault only as a second retrain, because the head pointer skips the broken words once later frames are acknowledged. The check on link errors after the link comes back was added for that reason.

## Bugs found by the testbench

- The replay timer was restarted by every acknowledgement, including one that released nothing, so a lost last frame waited for ever while the host refreshed its ACK. It now restarts only on a release.
- The host model's register scoreboard assumed in-order answers that the management model did not give. The model now answers in order, as the management unit does.
- A seed sweep showed replays of 300 µs. The register FIFO model dropped its ready at random, which a FIFO holding the four credited requests never does, and each drop cost a replay timer. The model now drops ready only when four requests wait.
- The training checker's marker test used the wrong delayed copies after the input stage was added. The first link-up failed and the fix is in the same commit.

## Not checked

- The expander restart cannot force the same epoch, because the epoch is drawn from the time to the first lock. This run drew 1ca6 and then 1ca4, so the host recognized the restart by the started flag and by the epoch. The same-epoch case is covered in the other direction, where the host restarts with its old epoch.
- DELAYF and the gearboxes are behavioural models. The eye, the tap size and the clock insertion delay are assumed figures of the lane model, not silicon.
- Core, management and storage resets are not driven here. They belong to the top-level testbench. The STORAGE_RESET events of the held-event case are pushed by the core model directly.
- A STORAGE_RESET event that was framed but not yet acknowledged when the host restarts is lost with the replay buffer. No case covers that window.
- The host's receiver has the same frame watchdogs as the expander's, but no lane from the expander to the host is held stuck.
