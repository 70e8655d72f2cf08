# Top-level testbench

The top-level testbench runs `cmx_top` in Verilator with `--timing`. The host drives the eight receive lanes and the forwarded clock bit by bit, with lanes 2 and 5 skewed by 2.5 ns and 5.0 ns and the host clock 150 ppm fast with a 100 ppm swing every 200 µs. It samples the transmit lanes and finds its own bit, word and lane alignment from the training sequences. Both SDRAM channels run the C++ part model with its timing checks, and the flash model flags any refused command. Every committed write is read back out of the SDRAM models through its map entry and compared with the reference model's record byte for byte. The map is cut to 8,192 sectors and each stack to 2,048 records (`TOPTB_SIZE`), so that initialization takes 0.55 ms, not 8.3 ms. Every case names its initial state (`--set initial=zero` or `random`), and the shell reads 72 bits of registers and FIFO words before the first edge, which must all be zero or not all zero to match.

## What stopped it, and the fixes

The link came up but never granted a credit. The link drains after every restart until the core's released command count equals the commands it passed on, and the core counted its pool of 32 into that figure, so the drain never ended. The core and the management unit now count released credits from zero, as the Link note says, and the link adds the pools.

With credits flowing, writes took about 12 µs each. Eight frames in the first millisecond waited out the host's 8,192-cycle replay timer, because the expander dropped WRITE frames with bad CRCs on lanes 2 and 5. The lane model changed data at the edge of the forwarded clock on those lanes, and the DELAYF simulation model carries only its step count, so no delay reached the gearbox and the sampling raced the edge. The testbench now adds 25 ps a step from each lane's DELAYF, as the link's own testbench does.

| Case | Before | After |
|---|---|---|
| `basic`, 57 commands | 1,016 µs simulated, 8 replay timeouts, 3 NAKs | 608 µs, no replay, no NAK |
| CRC failures at the expander | 28 frames (lane 5 at 5.0 ns) | none |

## All reset in mid-traffic

The board reset and an unlock of PLL A, B or C hold the CLKDIVF of both link directions in reset, so the rx and tx clocks stop. The registers on the source side of the rx and tx crossings had synchronous resets, so they kept their values from before the reset and were cleared only at the first edge of their own clock after the release. The first rx edge came late enough that its change reached tx only after tx had left its own reset, so tx saw the restart toggle of `cmx_pulse_sync` flip back to zero and handled a restart that never happened. Its drain toggle then ran one step ahead of rx, and rx waited for ever for a drain that tx had ended. The same first rx edge let a stale staging write enable through, and the port check saw rx write a staging slot in reset.

The fix in commit 8935361 clears these registers asynchronously on the all reset, which is asserted asynchronously in every domain: the toggle of `cmx_pulse_sync`, the Gray register of `cmx_gray_sync`, the training state that rx sends to tx, the drain and acknowledgement-error toggles that tx sends to rx, and the deframer's decision and staging write enable. A crossing is then at its reset value on both sides from the moment the reset is asserted, whichever clock stops.

The bench needed two changes as well. The host sees an all reset twice before the link is up again, first by the started flag while the expander's TS carry epoch 0, then by the epoch drawn when its receiver locks. The Link note's rules make both of them restarts, so the host handles both, and the bench now counts them as one restart of the expander. The bench also abandoned every command outstanding at a restart, including the first access, which was still waiting in the host's queue for credits and is sent after the restart. It now keeps such commands.

| `reset_all`, seed 15 | Result |
|---|---|
| before (dd2f3a0) | "rx wrote a staging slot while in reset" at 638.5 µs, no completion after the reset, time limit at 3,000 µs |
| RTL fix, old bench | first access completed and taken as a completion from before the restart |
| both (8935361) | pass at 1,231 µs, first READ after the reset UNWRITTEN, EPOCH before it, one expander restart |

The first access of an all-reset case is now issued in the time step in which the all reset ends, as in the other reset cases, where it used to wait until the host had seen the restart. In the four cases whose forwarded clock keeps running, the host still holds credits of the old epoch, sends the READ at once and ends it with its own error when it sees the restart, and a second READ sent after the restart completes UNWRITTEN behind the EPOCH event. In `reset_all_clock_stopped` the host has lost the link by then, keeps the READ in its queue, and it completes UNWRITTEN.

The case `reset_all_clock_stopped` (seed 19) keeps the forwarded clock stopped until 20 µs after the board reset ends. On a copy of 04718d7 with the five RTL files from before 8935361 it fails in the same way, with the stale staging write at 658.2 µs, the first rx edge after the clock returns. On 04718d7 itself it passes.

## Random initial state

With `--set initial=random` Verilator starts every register and memory from random values. The core's map-cache set check (`cmx_core_map_cache`) then fired at the first core edge, because it compares `remainder`, made from the product register, with `sector_q`, and the two hold the same sector only from the second edge. Until commit 63f13e8 gated the check from the second edge, `make test-top-random` was listed as a known miss. The record-fetch overrun checks of `cmx_core_mem` are gated by the mem reset and did not fire.

In a scratch copy with the check gated by a flag set at the first edge, a first run failed 10 of 14 cases. Each failure was traced to the start of the simulation, not to the design. Verilator triggers no edge for a reset that is high from time 0, so registers with an asynchronous reset kept their random values until their first clock edge, which the device never shows. Four cases lost the link through the restart toggle described above, and others had port-check failures at the first edge, SDRAM commands inside the power-up wait and a partial flash command from the model's own random bit count. The bench is now built with `--x-initial-edge`, so a reset held from time 0 clears those registers at once, the port checks and the flash model skip the edges of time 0, and the flash model's bit count starts at zero. Zero-valued runs are unchanged by this.

The scratch copy's gate was a flag `primed`, initialized to zero and set at every edge, with the check made only when it is set, as 63f13e8 later did. Its last run took the 15 cases of the top-level targets and four meeting cases on their usual seeds (`meet_restart_storage` on seed 35). Each sampled 25 to 47 of its 72 bits set, and each simulated exactly as long as from zero values, because every register that decides the traffic is reset.

| Random initial state | Cases | Passed |
|---|---|---|
| scratch copy, without `--x-initial-edge` | 14 | 4 |
| scratch copy, with `--x-initial-edge`, failing only on time-0 edges in the port checks and the flash model | 14 | 4 |
| scratch copy, with those edges skipped and the flash model's bit count at zero (bench of 34d1837) | 19 | 19 |
| 12795b5, holding the gated check, every case of the top-level targets | 16 | 16 |

Random values are now the default of every top-level target (`TOPTB_INITIAL`, zero on request), so the separate `test-top-random` target was dropped.

## Map initialization at full size

`make top-init-time` builds the bench at the shipping sizes (262,144 sectors, full stacks) and runs the case `map_init`, which times the SDRAM pins of both channels from each controller's own initialization to map ready. The run below was made on the RTL and bench of commit 34d1837.

```
core reset released           8.050 us
channel A initialized       300.998 us
channel B initialized       303.030 us
map ready                  8334.760 us
map of 262144 sectors, 1048576 words a channel, 7.955 ms at the controller's burst rate
channel A: 1048576 words in 32768 WRITE commands and 1116 refreshes, first to last WRITE 8.031 ms, 0.979 words a cycle
```

The controller moves one word a mem cycle inside a burst, and refresh takes 1.15% (12 cycles every 7.8 µs), so 1,048,576 words a channel take 7.955 ms.

| Step | Measured | Arithmetic |
|---|---|---|
| core reset released to both channels initialized (power-up and calibration) | 0.295 ms | 0.2 ms in the specification, section Initialization |
| map written | 8.032 ms | 7.955 ms at the burst rate |
| core reset released to map ready | 8.327 ms | 8.15 ms in the specification |
| all reset released to the first credit grant | 8.328 ms | |

The map is written 1.0% slower than the burst rate. The extra 8,800 mem cycles a channel are about 4.3 for each of the 2,048 rows of the map, which fits a precharge and an activate (tRP and tRCD, 2 cycles each) at every row change, but the command trace was not examined for it. The power-up and calibration take 0.095 ms more than the specification's estimate. At the CI size the same case gives 0.251 ms of map writes, also 1.0% above the burst rate.

## Results

On commit 34d1837, with zero initial state unless named. The rows of `test-top-reset-all` are from 70b1523, which added `reset_all_clock_stopped` and moved the first access of these cases to the end of the reset; `reset_all_clock_stopped` also passed from random values with the map-cache check gated.

| Target | Case, seed | Simulated | Result |
|---|---|---|---|
| `test-top` | `basic`, 1 | 717 µs | pass, 19 records equal to the model |
| `test-top-errors` | `errors`, 2 | 890 µs | pass, 1 retrain, 12 link errors at the host |
| `test-top-resets` | `resets`, 3 | 1,767 µs | pass |
| `test-top-reset-kept` | `reset_rx`, 11 | 801 µs | pass, first READ served after the retrain |
| | `reset_tx`, 12 | 791 µs | pass |
| | `reset_mgmt`, 13 | 750 µs | pass, SCRATCH reads its reset value |
| | `reset_storage`, 14 | 945 µs | pass, 12 RESET completions, first READ NOT_READY |
| `test-top-reset-all` | `reset_all`, 15 | 1,231 µs | pass, first READ ended by the host, READ after the restart UNWRITTEN |
| | `reset_pll_a`, 16 | 1,232 µs | pass |
| | `reset_pll_b`, 17 | 1,232 µs | pass |
| | `reset_pll_c`, 18 | 1,225 µs | pass |
| | `reset_all_clock_stopped`, 19 | 1,231 µs | pass, rx left the all reset 21 µs after the other domains, first READ UNWRITTEN |
| `test-top-units` | `flash`, 21 | 918 µs | pass |
| | `corrupt_record`, 22 | 647 µs | pass |
| | `idle_read_worst`, 23 | 1,568 µs | pass |
| | `map_init`, 24 | 555 µs | pass |
| `test-top-meetings` | four meeting cases | 649 to 1,166 µs | pass |
| `test-top-full-store` | `meet_full_store`, 34, 1,024 granules | 1,021 µs | pass |
| `test-top-reset-order`, `test-top-loader-reset`, `test-top-reset-flood` | one case each | | failed when this table was made; `test-top-reset-order` and `test-top-reset-flood` pass since commit 63f13e8 and `test-top-loader-reset` since its fix (section below), all three in `make ci` on 3a2bf33 |
| `test-top-random` | the 15 cases of the first six targets from random values | | failed at the first core edge; 16 of 16 passed on 12795b5 with the check gated, and the target was then dropped, because every top-level target now starts from random values (commit 74299bc) |
| `top-init-time` | `map_init`, 24, shipping sizes | 8,336 µs | pass |

The checks were each seen to fail on a bad input on the same commit: `make test-top-ports-bad` (mgmt taking register requests in reset), `make test-top-initial-bad` (a bench that leaves the model at zero when asked for random values, "initial state is not random") and `make top-init-time-bad` (five words a sector expected, "wrote 32768 words during initialization, not the map's 40960").

Idle reads on a map-cache hit in `basic`, from the READ leaving the host to the last word of its data frame:

| Sector | Latency |
|---|---|
| random, stored raw | 5.52 µs |
| text | 6.47 µs |
| tables | 6.21 µs |

The `errors` case was built against the previous link receiver as well (commit 5a93ee3's parent). There lane 7 held low on a quiet link caused no retrain, and the case failed with "no retrain after a dead lane", so it shows the fault that the frame watchdogs fixed.

## Page program across a mgmt reset

`meet_loader_reset` failed on every commit up to 8556593: the page programmed before a mgmt reset read back with word 0 replaced by the FLASH_DATA write queued behind the CONTROL write. The mgmt reset cleared both the loader's pending flag and the synchronizer of the sequencer's busy level, so the loader read idle for a few mgmt cycles while the sequencer still sent the page, and the write went into the program buffer.

The synchronizer is now cleared by the all reset only, and the loader reads busy for 32 mgmt cycles after a mgmt reset ends, long enough for a command written just before the reset to be taken and show its busy level (two ref cycles to the sequencer and two mgmt cycles back), or to be dropped. The case passes (681.3 µs simulated, 429 register requests), and so do `make test-mgmt` and `make test-handoff`. The old RTL is the bad input on which the case was seen to fail.

## Command port in a storage reset

The port check on the command queue allowed rx to take a command at its first two edges of a core reset, because rx learned of the reset only through two flip-flops. Since commit ae67595 the reset logic closes the queue toward rx and asserts the core reset only when rx has seen the hold (specification, section Storage reset), and the check now fails on any command taken at an rx edge at which `rst_core` is high. A copy of the core whose queue ignores the hold, which is the RTL before ae67595, is built and run by `make test-top-queue-open-bad`, which passes only if `meet_reset_flood` fails on that check.

| `meet_reset_flood`, seed 37, zero initial state | Result |
|---|---|
| queue without the hold (the copy) | FAIL 589.797 µs: rx took a command while the core was in reset; RESET 8, NOT_READY 2,853 during the flood |
| b0c6705 | pass, 885.1 µs simulated; RESET 6, NOT_READY 2,860 during the flood; 2,885 commands issued and completed |

On commit b0c6705, which follows ae67595 and changes only the form of one line of `cmx_resets` (Icarus takes no `inside`) and the mgmt testbench, from random initial values unless named:

| Target | Case, seed | Simulated | Result |
|---|---|---|---|
| `test-top-reset-kept` | `reset_rx`, 11 | 802.1 µs | pass |
| | `reset_tx`, 12 | 791.2 µs | pass |
| | `reset_mgmt`, 13 | 750.3 µs | pass |
| | `reset_storage`, 14 | 945.0 µs | pass, 12 RESET completions, 1 NOT_READY, one STORAGE_RESET event |
| `test-top-reset-all` | `reset_all`, 15 | 1,232.3 µs | pass |
| | `reset_pll_a`, 16 | 1,233.4 µs | pass |
| | `reset_pll_b`, 17 | 1,233.3 µs | pass |
| | `reset_pll_c`, 18 | 1,233.3 µs | pass |
| | `reset_all_clock_stopped`, 19 | 1,232.6 µs | pass |
| `test-top-resets` | `resets`, 3 | 1,768.6 µs | pass |
| `test-top-reset-flood` | `meet_reset_flood`, 37, zero | 885.1 µs | pass |

`make ci` on bbf6191, which changes only comments after that commit, passed every top-level target, `test-top-queue-open-bad` aside, which is not in it. `idle_read_worst` in `make test-top-units` again gave 6.841 µs at worst over 72 reads. No top-level case stops the forwarded clock while a storage reset waits for its hold.

## Credit check in the core domain

`make ci` on commit 654e75c, the first with non-blocking map misses, failed `test-top-meetings` in `meet_control_both` (seed 32):

```
FAIL 638.121 us: the core released a credit while in reset
```

A probe of the core's counters showed no credit released in reset. The command credit of a completion popped at 638.078 µs was counted at the core edge of 638.089 µs, the same edge at which the storage reset rose. Through the registered Gray count it reached tx at 638.121 µs, 32 ns later. The check sat on the tx side and trusted the count once tx had seen the reset for four of its cycles (20 to 27 ns), which is shorter than the crossing's one core cycle and three tx cycles. The new traffic timing of 654e75c put a pop in the last cycle before the reset, which no earlier run had done.

Commit d0e93c8 checks both credit counts at the core clock instead: a count may change only by the logic of a cycle out of the storage reset, or by the all reset. The check reaches into the scheduler, so the flat netlist build leaves it out, as it does the other checks of the RTL hierarchy; the netlist smoke test runs no reset.

| Build | `meet_control_both`, seed 32 |
|---|---|
| 654e75c, check on the tx side | fail at 638.121 µs |
| d0e93c8, check in the core domain | pass |
| d0e93c8 with a scratch scheduler whose command credit also steps in every reset cycle | fail at 638.111, 638.122, 638.133 and 638.144 µs |

## Not checked

- The meeting, full-store and full-size targets still run from zero values, and the rate runs name no initial state, so they start from zero.
- Full-length rate runs at 320 MB/s are in their own record.
- The status that mgmt reads while the forwarded clock stays stopped after an all reset. `link_up` and the peer epoch keep their values from before the reset until the first rx edge, but no register request can reach mgmt before that edge, because requests arrive on the forwarded clock. A copy with both cleared asynchronously passed `test-link` and the top-level cases, but rx seed 1 placed at 199.8 MHz (deframer state, 3.89 ns of routing), and it was not kept.
- The netlist smoke test, which is built with the same Verilator flags, was not run with `--x-initial-edge`.
- The map rewrite of a storage reset at full size.
