# Compression engine legalisation in its planned region

The whole image did not place because HeAP could not legalise a compression engine in its region of the floorplan, and the static placer's strict legaliser ran for more than an hour on the same netlist (`runs/pnr-image.md`, `runs/floorplan.md`). These runs place one engine alone, out of context at 120 MHz, in the planned rectangle X2-63, Y40-93 with its 8 block RAM sites, using HeAP with two threads and seed 1. Each variant was synthesized from a copy of the engine RTL, some with the synchronous resets of small groups moved into logic by the same `dffunmap -srst-only` step as `make synth-reset-split`. The committed variant E is repeated by `make compress-region`.

## Results

| Variant | RTL | Resets in logic | LUT4 | FF | Reset nets of 9 to 16 FFs | Outcome |
|---|---|---|---|---|---|---|
| base | 0782a0c | none | 18,465 | 20,217 | 132 | `Unable to find legal placement` after 16 minutes (`runs/floorplan.md`) |
| A | 0782a0c | 327 FFs in 189 groups under 16 | 18,511 | 20,217 | 128 | same error after 361 s |
| B | A with the lowest-index select as a registered AND-OR | as A | 19,158 | 18,297 | 128 | same error after 329 s |
| C | B with one equality register fewer | as A | 19,159 | 16,246 | 128 | same error after 305 s |
| C fixed | C with the 128 hit groups bound to tile pairs on a 16 by 8 grid before placement | as A | 19,159 | 16,246 | 128 | same error after 336 s |
| C2 | C | 2,375 FFs, every group under 17 | 21,205 | 16,246 | 0 | placed, HeAP 246.6 s |
| D | C | every FF (3,037) | 21,601 | 16,246 | 0 | placed, HeAP 166.4 s |
| E | C with the valid step as an input of the comparator's logic (5e5b4f1) | none | 21,091 | 16,246 | 4 | placed, HeAP 210.2 s |

LUT4 and FF are Yosys counts before packing. The region holds 24,800 LUT cells and as many flip-flops.

## Cause

In an ECP5 logic tile the eight flip-flops share one clock and one LSR net. The comparators' hit registers were cleared by the valid-step mask through their LSR, one net for each group of four indices, so each engine had 128 reset nets of 16 flip-flops (four indices of four streams). Variants A to C removed every other small reset group and 4,000 flip-flops and still failed in the same way, and so did binding the hit groups to fixed tiles. Only the variants without these 128 nets placed. Without them the first HeAP iteration took 60 to 124 s and each later one 7 to 10 s, while the variants with them stopped with the error inside five to six minutes.

The fix gives the mask to the comparator's AND as a fifth input (`hit[i] <= !empty[i/4] && &pair_equal`). Yosys keeps an AND with a signal in logic, so no reset net is inferred and the flow needs no reset split. A comparator now takes six LUT4s instead of five, 2,048 LUT4s an engine. A mask input cannot be had for less, because an 8-bit compare with a mask has 17 inputs and a LUT4 tree needs six LUTs for that.

Two further changes of variant C stay in, because together they give back flip-flops and reset nets:

- The lowest-index encoder selects the word of its first nonempty group with a 16-way AND-OR into a 32-bit register, instead of clearing the other 480 bits of a 512-bit register through 16 reset nets. That is 1,920 flip-flops and 64 reset nets fewer an engine, for 650 LUT4s.
- The matcher takes the hit registers as the next step's equality vector and keeps one register of it for this step. The second register had been added for timing (`runs/compress-ooc.md`, run E), and 2,048 flip-flops an engine go with it.

## Timing of E out of context

`make compress-ooc` on commit 5e5b4f1, the whole device, no region:

```
run               MHz
heap-1          108.5
heap-2          109.2
static-1        143.4
static-2        127.1
```

Two of four reach 120 MHz, as the target needs, against 116.1, 130.9, 135.9 and 144.3 for the previous RTL (run L). The worst path of both HeAP runs runs from the run flag copy that serves the encoder through the first-group choice of the lowest-index encoder into the reset pin of `first_group_q`. Placed in its region, E's placer estimate was 98.96 MHz, and the run was stopped while routing, so no routed figure in the region exists.

## Run M in the region

`make compress-region` on commit c7ba3a5, which registers quad results in each run-flag copy (`runs/compress-ooc.md`, run M), placed the engine in its region. It used 21,316 of the 24,800 LUT cells and 15,510 flip-flops, HeAP took 231.7 s, and the placer's estimate was 102.80 MHz against 98.96 MHz for E. It was not routed.

```
engine_region: 36843 cells in X2-63 Y40-93
Info: HeAP Placer Time: 231.71s
Info: Max frequency for clock 'clk': 102.80 MHz (FAIL at 120.00 MHz)
```

## Not run

- Variant F, E with the old reset-cleared group select (20,402 LUT4s, 18,166 FFs, 64 more reset nets of 32), finished its first HeAP iteration in 141 s and was still in its second about ten minutes later, when it was stopped. Its 689 LUT4s fewer were therefore not taken.
- Variant G tried to keep the mask out of the LUTs: the hit registers cleared together through one registered net a cycle after the valid steps are set, and loaded only while their step is valid (`if (clear) hit <= 0; else if (!empty[i/4]) hit <= ...`), which gives the same vector because a step stays valid until the next clear. It passed `make test-compress` and saved 2,059 LUT4s against E, but its 128 clock-enable groups of 16 held HeAP as the reset nets had: 150 s for the first iteration, and no end of the second in about ten minutes, with or without `--placer-heap-no-ctrl-set` (130 s for the first). It was stopped and not committed.
- No variant was placed on more than one seed.
