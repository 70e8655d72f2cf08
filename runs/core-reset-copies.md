# Core reset copies

The routed seed 1 of d153335 missed the core clock on 36 endpoints that all start at the core's all reset, one flip-flop whose net the netlist names `core.channel[0].done.rd_rst`. The storage reset was a LUT (the OR of that flip-flop and `storage_reset`) that synthesis named after compression engine 0's stream. Commit c19aa74 gives each core unit its own copy of both resets, and these notes record why the copies must leave reset on exactly the same edge.

## Failure of a late scheduler reset

A first trial gave the scheduler its own all-reset flip-flop, released one core cycle after the crossings' copy. `make test-core` then failed with wrong read data in `random_traffic` and short write credits in three cases. We rebuilt it on a copy of the tree of c19aa74 before its last comment and message edits, with the testbench driving a one-cycle-late all reset to the scheduler, to the write side of the free slot list, or to both:

| Scheduler | Free slot list | `make test-core` | List writes / slots counted by the scheduler, 40 cycles after the release |
|---|---|---|---|
| on time | on time | pass | not probed |
| a cycle late | on time | `random_traffic` (wrong data, credits 83 of 100), `core_reset_mid_traffic` (99 of 116), `mem_reset_mid_traffic` (125 of 142) fail | 16 / 15, slot 15 still waiting |
| on time | a cycle late | pass | 15 / 16 |
| a cycle late | a cycle late | pass | 16 / 16 |

The scheduler starts with every staging slot in its return set, so `slot_valid` shows slot 0 during the reset, and the list's write side shows ready while it is in reset (`room` and the held level clear to 1 and 0). In the first failing row the list leaves reset first and takes slot 0 at the first edge, while the scheduler keeps `to_return` at `ffff` and `initial_fill` at 16. It offers slot 0 again at the next edge, so the list holds 17 slots and two writes are staged in slot 0. In the third row the scheduler counts slot 0 while the list is still in reset, and slot 0 is lost. The testbench did not notice the loss, because 15 slots still carry the traffic. With both late together the tests pass, so the free slot list is the only pair that these cases find out of step.

The specification did not state the rule. In the real image every core register takes both resets from one flip-flop, so the fault can bite only if the release misses setup at some endpoint and lands a cycle late there. The 36 failing endpoints of seed 1 are such paths.

## Change

- The last stage of the core's all-reset synchronizer is built twice in `cmx_resets`, for the crossings and for the scheduler. The storage reset is built six times, for the crossings, the scheduler and the four engines, each copy registering the OR of the all reset and the storage reset from their inputs. Every copy has the same input and the same asynchronous set and is kept by `(* keep *)` on its process.
- A simulation check in `cmx_resets` stops the bench if any copy differs from the OR of the single registers it replaces. A copy with the scheduler's all reset taken from the crossings' copy, a cycle late, stopped `make test-top` at 8,060,640 ps with that error.
- `tb_core_top` checks that the free slot list has taken exactly the slots that the scheduler counts during its first fill. It stopped the second and third rows above in the first cycle after the release and stays quiet in the fourth.

## Synthesis

The whole-image synthesis and packing of `make synth`, run on clean exports of c19aa74 and 852394a:

| Net | 852394a | This change |
|---|---|---|
| all reset of the crossings | one flip-flop, fanout 680 | `chain_core_all`, 327 |
| all reset of the scheduler | the same flip-flop | `chain_core_sched`, 375 |
| storage reset | one LUT4 in compression engine 0's stream, fanout 829 | `chain_unit[0]` to `[5]`: crossings 1, scheduler 517, compression engines 151 and 151, decompression engines 48 and 48 |
| LUTs / flip-flops of the image | 68,071 / 47,681 | 68,114 / 47,687 |

Every copy is a separate `TRELLIS_FF` with `SRMODE ASYNC`, `REGSET SET`, the same LSR net and the same D net as the others of its kind. The core has 96 more LUTs, because synthesis no longer knows that the scheduler's all reset implies its storage reset. The image packs for the device.

## Not run

The image was not placed and routed with the copies, so the 36 endpoints are not known to be gone. `make core-ooc`, the crossing check and the four-state run were not run. The crossing check knows reset synchronizers by the `.chain` part of their names, which every new flip-flop matches, but only the names were checked against its pattern.
