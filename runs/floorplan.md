# Floorplan of the whole image

At the netlist of commit 5e5b4f1 the engines legalise in their regions, but the whole image with regions still did not place (`runs/pnr-routed.md`).

These runs placed the whole image with the floorplan of the specification's Floorplan section, on the netlist synthesized from commit bf5e44c. `flow/synth.tcl` gives the same netlist byte for byte. The flow scripts are those of the commit that adds this record, except where run A says otherwise. No run reached routing, so this record has no clock figures.

The packer's count, which sizes the regions:

```
Info: 	          TRELLIS_FF:   54873/  83640    65%
Info: 	        TRELLIS_COMB:   65667/  83640    78%
Info: 	        TRELLIS_RAMW:     253/  10455     2%
```

The regions, as `make floorplan` draws them (each square a logic tile, block RAM rows dark):

![floorplan regions](floorplan-regions.png)

## Commands

    make BUILD=... floorplan
    make BUILD=... FLOORPLAN=1 pnr-seeds

Run B named the seed targets `$(FLOW)/seed-N/routed.json` for seeds 1 to 3 instead, to leave a slot for the comparison run without regions. That run used the same nextpnr command without `--pre-place`.

The machine was shared, with a load average of 30 to 60 on 15 cores, and each nextpnr process got 55% to 85% of a core.

## Run A: block RAM sites inside the logic regions

`flow/preplace.py` constrained every cell of the plan and found each region large enough:

```
preplace: core                  10961/ 13664   4595/ 13664   47/59   2/4
preplace: core.compress[0]      18927/ 24800  20195/ 24800     6/8   0/0
preplace: core.compress[1]      18754/ 24400  20194/ 24400     6/8   0/0
preplace: 120834 cells constrained to 10 regions, 43 left free
```

After 41 minutes (about 24 minutes of CPU each), none of the four seeds had finished the first iteration of HeAP's main loop, and the runs were stopped.

The cause is in the plan. A unit's block RAM sites outside its rectangle were added to the unit's logic region, and HeAP clamps every cell of a region to the region's bounding box, in the solver and in the spreader. The management unit's box grew from rows 2 to 8 to rows 2 to 46, the core's from X35-95/Y9-39 to X24-107/Y9-46, and the link transmit side's from 8 columns to 14. Logic cells were spread over rows where their region has no logic sites, and the legaliser had to search back for them. The fix gives each unit's block RAMs and multipliers a region of their own sites. In the same change, channel B's 18 extra-stage registers for bank 4 were left out of the SDRAM B region, because the specification has them between the controller and the bottom edge.

| Region | Bounding box, run A | Bounding box, run B |
|---|---|---|
| management | X48-82, Y2-46 | X48-82, Y2-8 |
| core | X24-107, Y9-46 | X35-95, Y9-39 |
| link transmit | X111-124, Y2-46 | X117-124, Y2-39 |

## Run B: hard-block regions apart

Seeds 1 to 3 with the fix, and seed 1 with HeAP and no regions beside them. Each floorplanned run again reported every region within its sites (`120816 cells constrained`, 61 left free). The run without regions was stopped after 45 minutes (44 minutes of CPU) to free a slot, and it had not finished the first main iteration either. Seed 3 was stopped after 72 minutes and seeds 1 and 2 after 81 minutes (71 minutes of CPU), still in the first iteration, once the engine runs below showed that a compression engine does not legalise in its region. Their summaries failed as they should:

```
summary: FAIL, routing did not complete
```

Stack samples of the floorplanned runs sit in code that a small run executes only in the main loop, mostly in its first iterations, which points to the strict legaliser. The nextpnr binary has no symbols, so this was not confirmed.

## Units alone in their regions

To find which region holds HeAP, two units were placed alone, out of context, in rectangles like those of the whole-image plan, with the block RAM sites of the plan:

| Unit | Placeable cells | Region | Headroom | Result |
|---|---|---|---|---|
| core without engines | 19,278 | X35-95, Y9-45 | 1.28 in LUT cells | placed, HeAP 179.6 s of which legalisation 137.7 s, annealing 81.7 s, every cell in its region |
| compression engine | 39,049 | X2-63, Y40-93, as planned | 1.23 in flip-flops | `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` after 16 minutes |
| compression engine | 39,049 | X2-124, Y40-73 | 1.51 | same error after 34 minutes |
| compression engine | 39,049 | X2-124, Y40-81 | 1.90 | same error after 6 minutes |
| compression engine | 39,049 | X2-124, Y40-93 | 2.42 | placed, HeAP 1,335 s of which legalisation 1,261 s (first iteration 213 s), annealing 177.9 s, every cell in its region |

The compression engine has 20,217 flip-flops in 440 control sets (14,315 in one) and 18,815 LUT cells. HeAP's legaliser gives up once it has tried to place eight times as many cells as the design has, because placed cells are pushed out again and again, so the error does not mean that the region is too small to hold them. Even with 2.42 headroom, the first iteration's legaliser raised the engine's wirelength from 659,936 after spreading to 1,416,142. The floorplan's sizing rule (1.15) is therefore not enough for the compression engines under HeAP, and the device has no room to give them 2.4, since the sum of all units' needs already leaves only 1.22 on average.

## Small-design checks

The decompression engine alone (3,729 LUT cells, 1,701 flip-flops, 8 block RAMs), out of context at 120 MHz, split into two regions of 16 by 20 tiles, once with all its block RAM sites inside the rectangles and once with two sites far outside:

| Run | Placer | HeAP time | Legalisation | Cells outside their region |
|---|---|---|---|---|
| sites inside | HeAP | 28.8 s | 8.0 s | 0 |
| sites outside, one region (run A scheme) | HeAP | 46.1 s | 20.1 s | 0 |
| sites outside, own region (run B scheme) | HeAP | 59.9 s | 35.9 s | 0 |
| one region, headroom 1.18 | HeAP | 25.8 s | 6.0 s | not checked |

The static placer on the first split also left no cell outside its region, after 32.2 s of annealing. The regions split the engine arbitrarily, so the clock figures of these runs (106.8 to 109.8 MHz) say nothing about the engine. The checks were each seen to fail once on a bad input:

- `flow/floorplan.py --check` with the left region cut to 11 columns: `floorplan: FAIL, 926 cells outside their regions`.
- `flow/preplace.py` with one cell missing from the plan: `the plan does not match the packed design (1 cells not in the plan, ...)`, and with the left region cut to 6 by 10 tiles: `left needs 1559 TRELLIS_COMB and has 480`. Both stopped nextpnr.

## Not run or not checked

- No whole-image run finished placement, so there are no clock figures, no routed placement picture, no region check of a placed image, no bitstream and no crossing check. `make pnr-seeds` was not run to the end with either setting.
- Whether run B's scheme places the whole image faster than run A's is not known, because neither finished an iteration.
- The static placer with the floorplan was not run on the whole image, and neither was a plan in which the compression engines' regions overlap the flip-flop-light core and decompression regions.
- The static placer with the compression engine's planned region was stopped after 24 minutes in its analytic phase, so whether its legaliser places the engine there is not known.
