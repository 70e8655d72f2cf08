# Whole image without a floorplan, and the legality of its flip-flops

The image places and routes since commit 5e5b4f1, which takes the comparators' mask out of the flip-flop resets (`runs/engine-legalisation.md`, `runs/pnr-routed.md`).

These runs placed the whole image from commit bf5e44c with nextpnr-ecp5 0.11.1, without regions, to give the committed flow's result and to find why placement does not end. No run reached routing, so there are no clock figures, no crossing check and no bitstream. The floorplanned runs of the same netlist are in `runs/floorplan.md`.

## Fill

From `flow/units.py` and the packer, on the netlist of bf5e44c:

```
unit                        LUTs            LUT4           CCU2C      TRELLIS_FF TRELLIS_DPR16X4          DP16KD
core                        9692            8896             398            4584             164              47
core.compress[0]           18729           18465             132           20217              11               6
core.compress[1]           18556           18292             132           20185              11               6
core.decompress[0]          3564            3044             260            1715              17               8
core.decompress[1]          3544            3042             251            1715              17               8
link_rx                     2584            2172             206            1950               0               0
link_tx                     1693            1365             164            1451               3               5
total                      62395           58413            1991           54985             253              82

Info: 	          TRELLIS_FF:   54873/  83640    65%
Info: 	        TRELLIS_COMB:   65667/  83640    78%
Info: 	              DP16KD:      82/    208    39%
```

The deduplication unit, at the requirements' estimate of about 8,000 LUTs and 20 block RAMs, would bring the logic cells to about 73,700 of 83,640 (88%) and the block RAMs to 102 of 208 (49%). That is above the fill at which this image already fails to place, so the next release cannot start before the placement below is solved.

## Runs

The machine was shared with other runs at a load of 25 to 60 on 15 cores, so the times are wall-clock times at 50% to 100% of a core.

| Run | Netlist | Placer | Outcome |
|---|---|---|---|
| seed 1 | bf5e44c | static (the flow's) | analytic phase done after 17 minutes; `Strict legalising 95414 cells...` then ran 86 minutes without an end and was stopped |
| seeds 2 to 4 | bf5e44c | static | the same stage; stopped after 13 minutes of legalising to free cores |
| seed 1 | bf5e44c | HeAP, 2 threads | still in its first main iteration after 40 minutes; stopped |
| seed 1 | bf5e44c | simulated annealing | `initial placement placed 115500/120878 cells` 4 minutes in, then no progress in 28 minutes; stopped |
| seed 1 | split 16 | HeAP, 2 threads | `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` after 9.4 minutes |
| seed 1 | split 16 | HeAP, `--debug-placer` | 778,315 cell legalisations in 7 minutes, stopped |
| seed 1 | split 16 | static | analytic phase done after 8 minutes; the strict legaliser then stopped with the same error after 76 minutes (84 in all) |

"Split 16" is the netlist of `make synth-reset-split SPLIT_MINIMUM=16` on the same RTL (below).

## Cause

Every placer stops in the same place: it cannot make the flip-flops legal. In an ECP5 logic tile the eight flip-flops share one clock and one LSR net, and the two of a slice share one clock enable, so each distinct reset net claims whole tiles. The image has 1,138 groups of clock and LSR, 625 of them with four flip-flops or fewer, and a tile of such a group can hold no other group's flip-flops.

Most of these groups are in the compression engines, by design. Each engine has 401 groups of clock and LSR. The comparators' hit registers are cleared through the reset of groups of 16 (`empty[i/4]` in `cmx_compress_history`), 128 nets an engine, because the five-LUT comparator has no spare input for the mask, and the lowest-index select clears its groups of 32 the same way (64 nets). Synthesis also turns a few hundred single registers that are loaded with zero under some condition into flip-flops with their own LSR net (`nibble_low_q`, `first_group_q`, `index` and others), each alone in its tile.

HeAP's debug output shows where the legaliser spends its time. Of the 778,315 legalisations, 343,651 were matcher flip-flops and 232,253 shared-history flip-flops of the compression engines, which are placed, pushed out by a neighbour and placed again, and the rest were mostly the SDRAM B pad registers and link transmit registers near the pins:

```
Info:    Legalising core.sched.compress[1].engine.shared_history.history_TRELLIS_FF_Q_3403 (TRELLIS_FF) priority=1
Info:    Legalising core.sched.compress[1].engine.matcher[2].stream.vector.copy[2].restart_q_TRELLIS_FF_Q_3 (TRELLIS_FF) priority=1
```

An engine has 20,217 flip-flops for 18,815 LUT cells, so its region fills in flip-flops first, and the engine alone legalised only with 2.42 times its area (`runs/floorplan.md`).

## Reset split trial

`make synth-reset-split` synthesizes the same RTL and, before the flip-flops are mapped, moves the synchronous reset of every group under `SPLIT_MINIMUM` flip-flops into the D logic (`dffunmap -srst-only` on the cells that `flow/reset_split.py` lists). The logic is unchanged by construction.

| Netlist | Reset nets | Flip-flops given their reset in logic | LUT4 | Groups of clock and LSR | Tiles the flip-flops need at least |
|---|---|---|---|---|---|
| flow | 1,166 | 0 | 58,413 | 1,138 | 7,478 of 10,455 |
| split 16 | 464 | 1,653 | 59,245 (+832) | 472 | 6,978 |
| split 33 | 38 | 10,880 | 67,770 (+9,357) | 196 | 6,971 |

The tile count assumes that every group fills its tiles, with each clock enable taking whole slices. Split 16 removes the single-register groups at 1.4% in LUTs, but HeAP still failed in its first iteration and the static placer's legaliser failed after 76 minutes. Split 33 also takes the comparators' and the select's groups, at a cost in LUTs that the device does not have (81% in LUT4 before packing), and was not placed.

## What went unchecked

- No run routed, so no clock, hold, crossing or bitstream result exists for this netlist or any later one.
- The restructured storage unit (63f13e8 and later) has not been synthesized with the whole image.
