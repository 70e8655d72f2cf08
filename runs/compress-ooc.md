# Compression engine out of context

The engine was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120`, on seeds 1 and 2 with the default (HeAP) placer and with `--placer static`. The target is 120 MHz, a third above the 90 MHz core clock. The make target `compress-ooc` repeats the four runs on the current RTL and fails unless two of them reach 120 MHz. Each run below is one RTL version, and the four placements of a version ran side by side.

## Results

| Run | RTL change | HeAP 1 | HeAP 2 | static 1 | static 2 | LUT4 | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| A | first working engine | 102.1 | 102.1 | 100.4 | 106.5 | 21,782 | 11,345 | 6 |
| B | run test from registered group results | 104.4 | 107.4 | 116.5 | 122.4 | 24,630 | 13,908 | 6 |
| C | B, block RAM outputs registered in the merge, equality test from group registers | 106.4 | 108.8 | 111.0 | 107.0 | 24,879 | 14,173 | 6 |
| D | C, both group outcomes registered, one-LUT loop | 119.6 | 114.2 | 121.7 | 125.9 | 25,077 | 14,713 | 6 |
| E | D, equality vector registered again in each matcher, stream length a cycle later | 116.6 | 124.9 | 129.4 | 133.6 | 25,135 | 16,793 | 6 |
| F | E, match index over three stages | stopped | stopped | stopped | stopped | 25,280 | 17,159 | 6 |
| G | F, two-step equality registered, separate run-flag copy for the tokens | 127.8 | 128.7 | 144.5 | 145.7 | 25,096 | 19,339 | 6 |
| H | G, comparators from kept two-bit tests | stopped | stopped | 137.6 | 147.1 | 23,508 | 19,339 | 6 |
| I | H, match vector held ANDed with the next equality vector, every run restart a run of one | stopped | stopped | 132.0 | 140.6 | 20,945 | 17,159 | 6 |
| J | I, lowest-index encoder from the group results of the run test | stopped | stopped | 151.3 | 153.4 | 19,398 | 18,635 | 6 |
| K | J, output queue in distributed RAM (11 DPR16X4) | stopped | stopped | 139.8 | 149.8 | 19,133 | 18,299 | 6 |
| L | K, merge and encoder selects by synchronous reset | 116.1 | 130.9 | 135.9 | 144.3 | 18,351 | 20,217 | 6 |
| 5e5b4f1 | L, comparators' valid step in logic and registered group select (`runs/engine-legalisation.md`, variant E) | 108.5 | 109.2 | 143.4 | 127.1 | 21,086 | 16,246 | 6 |
| M | 5e5b4f1, run-flag copies from quad results, encoder's choice from kept quads | 141.1 | 148.2 | 140.9 | 148.7 | 20,852 | 15,510 | 6 |

Frequencies are in MHz after routing. LUT4 and FF counts are from Yosys, before packing, and EBR counts the DP16KD blocks of the 208. Run G is the RTL of commit ca022f0 (db2e964 changes a comment only). nextpnr packs it as 25,494 TRELLIS_COMB (30% of the device) and 19,339 TRELLIS_FF (23%). Run L is packed as 18,815 TRELLIS_COMB (22%), of which 44 are RAM LUTs and 22 their write ports, and 20,217 TRELLIS_FF (24%). Run M, the current RTL, is packed as 21,316 TRELLIS_COMB and 15,510 TRELLIS_FF, against 21,550 and 16,246 for 5e5b4f1.

## Run A: the match loop

The worst path of every run A placement was the match loop of one stream. The equality vector register feeds a five-level AND-OR tree over 512 indices, whose result selects the next value of all 512 match bits. Logic was 1.65 ns of the 9.80 ns path, and the rest was routing, because the tree gathers from the whole stream and its result is sent back across it.

```
Info:   clk-to-q  0.40  0.40 Source shared_history.compare[2].hit_TRELLIS_FF_Q_161.Q
Info:    routing  1.68  2.07 Net equal[1113] (68,49) -> (68,20)
Info:    routing  1.89  9.50 Net matcher[2].stream.match_any (44,25) -> (70,20)
Info: 1.65 ns logic, 8.14 ns routing
ERROR: Max frequency for clock 'clk': 102.08 MHz (FAIL at 120.00 MHz)
```

The fix takes the global reduction out of the one-cycle loop. The run test of the next step can only have two outcomes, so both are reduced in advance over groups of 32 indices, from registers that already hold the match vector and the equality vectors of this step and the next. The group results are registered, and the loop that remains is a 16-input OR of registers, a select and the match bit update. The step data reach the matchers one cycle later to keep the pipeline aligned.

## Runs B and C: the merge select and the group results

Run B passed on one placement. There the worst path started in a token buffer, whose block RAM output arrives 4.26 ns after the clock, and went through the five-way select of the merge in the same cycle. Run C registers every buffer output before the select, at the cost of one more word in flight, which the output queue credit allows for.

```
Info:   clk-to-q  4.26  4.26 Source matcher[2].token_buffer.mem.0.0.DOB5
Info: 4.98 ns logic, 3.19 ns routing
Info: Max frequency for clock 'clk': 122.38 MHz (PASS at 120.00 MHz)
```

The other placements of B, and every placement of C, failed on the new loop itself. ABC had pushed the select of the two group outcomes into the group OR trees, so three LUTs followed the run test instead of one, and the group result was then sent to eight copies across the stream.

```
Info:   clk-to-q  0.40  0.40 Source matcher[0].stream.vector.group_any_TRELLIS_FF_Q_122.Q
Info:    routing  2.75  5.06 Net matcher[0].stream.vector.group_next_LUT4_Z_11_D_LUT4_Z_D_LUT4_Z_2_D[2] (54,18) -> (18,44)
Info:    routing  2.19  9.40 Net matcher[0].stream.vector.group_next[15] (25,33) -> (47,18)
Info: 1.29 ns logic, 8.10 ns routing
```

Run D registers both outcomes of every group, in each of the eight copies, and keeps a run flag per copy. The loop is then the flag selecting between two ORs of 16 registers, and each copy updates the 64 match bits beside it. The group trees still gather from the whole stream, but they are now ordinary register-to-register paths.

## Run D: the remaining paths

Run D passed on both static placements and missed on both HeAP placements. Two paths remained.

- The equality vector left the comparators, which sit with the shared history, crossed to the group trees of its matcher, and the group result then crossed again to a distant copy. Two long hops in one cycle took 114.2 MHz on HeAP seed 2.
- The packer computed the stream length, the raw test and the clamp to 64 words in the cycle that writes the padded last word, and that logic was spread over the device (119.6 MHz on HeAP seed 1).

```
Info:   clk-to-q  0.40  0.40 Source shared_history.compare[3].hit_TRELLIS_FF_Q_191.Q
Info:    routing  1.77  2.16 Net equal[1953] (83,48) -> (91,37)
Info:    routing  3.04  8.76 Net matcher[3].stream.vector.carry_on[13] (89,33) -> (41,18)
ERROR: Max frequency for clock 'clk': 114.21 MHz (FAIL at 120.00 MHz)
```

Run E registers the equality vector once more inside each matcher, so the group trees read local registers, and settles the stream length one cycle after the padded word. Both add latency only, so the pipeline tags were lengthened to match.

## Run E: the copy that also fed the token logic

Run E passed on three placements. The two static placements were limited by the second stage of the lowest-index encoder (a five-level select tree, 7.5 ns). HeAP seed 2 was limited by a group tree that ABC had built as a chain of seven LUTs. HeAP seed 1 failed on copy 0 of the run flag, which also fed the token logic of its stream and was placed between the two, far from the 64 match bits it updates.

```
Info:   clk-to-q  0.40  0.40 Source matcher[2].stream.vector.copy[0].run_on_q_TRELLIS_FF_Q.Q
Info:    routing  2.51  6.25 Net matcher[2].stream.match_any_LUT4_Z_D[3] (55,4) -> (28,27)
Info:    routing  1.85  8.28 Net matcher[2].stream.match_any (28,27) -> (4,21)
ERROR: Max frequency for clock 'clk': 116.62 MHz (FAIL at 120.00 MHz)
```

Run F splits the encoder select over two cycles, and the token events wait a cycle for it. Run G adds a ninth copy of the run flag that serves only the token logic, and forms the match of two steps in a row (the AND of two equality vectors) a cycle early, so that every group tree reads registers through two-input leaves.

## Run G

Every placement of run G passed, the worst at 127.8 MHz, 6% above the target. The worst path of each is now a run-flag copy reaching the match bits it updates, one LUT with most of the time in routing, or a group tree feeding a copy. No further change is planned to the loop. The HeAP placements leave some copies far from their bits, and a floorplan region per stream would be the next step if the full image needs margin.

```
Info:   clk-to-q  0.40  0.40 Source matcher[2].stream.vector.copy[1].run_on_q_TRELLIS_FF_Q.Q
Info:    routing  2.67  3.07 Net matcher[2].stream.vector.copy[1].run_on_q (24,27) -> (57,8)
Info: 1.12 ns logic, 6.66 ns routing
Info: Max frequency for clock 'clk': 128.70 MHz (PASS at 120.00 MHz)
```

## Where run G's LUTs went

The review (R9) put an engine at 14,000 to 16,000 LUT4s: 2,048 byte comparators at four or five LUTs, a LUT per match bit, four 512-input OR trees and four lowest-index encoders. Run G's engine was 25,096 LUT4s. Synthesized alone, its parts added up to 23,101, and the history alone mapped every comparator to exactly five LUT4s (10,241 with the valid logic). We split the flattened netlists by the registers or ports that each LUT4 feeds.

| Part | Run G | Run L |
|---|---|---|
| comparators | 11,819 | 10,240 |
| match vectors, group trees and run flags | 7,340 | 5,150 |
| lowest-index encoders | 3,331 | 1,029 |
| token assembly and packers | 1,498 | 1,090 |
| merge and CRC | 657 | 564 |
| output queue select | 252 | none (11 DPR16X4) |
| control, and LUT4s shared by two parts | 199 | 278 |
| total | 25,096 | 18,351 |

Yosys duplicates nothing across the flattened hierarchy, and the replicated byte and run-flag registers do not multiply the logic behind them. The excess had three causes.

- ABC9 maps the flattened engine as one network, and there it covered 743 comparators with seven LUT4s and 31 with eight, instead of five. One bit pair then feeds two LUT4s of different functions. The same happened to the group trees of run I before their leaves were kept (31 to 41 LUT4s for a tree that needs 21).
- Run G registered the AND of two consecutive equality vectors for the group trees, a LUT4 for each of the 2,048 indices, and reduced every equality vector to 16 group flags (704 LUT4s) only to tell a literal from a run of one.
- The encoder found the lowest bit of all 32 chunks of 16 and then selected among them, about 830 LUT4s a stream.

## Run H: comparators

Each comparator is now written as four two-bit equality tests, kept, and their AND. The mapper can then only give each test one LUT4 and the AND one more. The comparators came to 10,240 LUT4s and the engine to 23,508, and the logic is unchanged.

## Run I: the match vector held a step ahead

The vector register now holds the match vector already ANDed with the equality vector of the step being decided. Its OR is the run test of that step, and both outcomes of the next test are reduced from registers through two-pair leaves as in run G, one from the vector and the next equality vector, one from the two equality vectors. The update of a bit is one LUT4 (`(run ? vector : equal) & equal_next`), and the two-step register is gone.

A step that does not go on with the run now always starts a run of one, even when its equality vector is empty. That run cannot go on, so its byte leaves as a literal at the next step, and the token stream is exactly that of the matching rule. The equality flags are no longer needed. A cycle then carries one match or at most two literals, never both, so the token narrows from 31 to 22 bits and the packer's shifter with it. The literal width `9 * count` had been mapped to four MULT18X18D blocks, and it is now a constant select.

The group trees of run I's first synthesis took 4,902 LUT4s instead of 2,688, so their leaves of two index pairs are kept too. The engine came to 20,945 LUT4s and 17,159 flip-flops.

## Run J: the encoder from the group results

The token copy of the run flag already holds, per group of 32 indices, the OR of the vector register (the selected outcome). The encoder registers the vector and a one-hot choice of its lowest nonempty group, selects that group's 32 bits, and finds their lowest bit over two more stages. It reads the vector register a step before the run ends, which is the match vector that the token needs whenever the run is emitted as a match, so its four stages fit the latency of run G's three. The encoders fell from 3,329 to 1,720 LUT4s, and the engine to 19,398.

## Run K: output queue

The output queue (eight words of 42 bits) was flip-flops with an eight-way read select of 252 LUT4s. It is now distributed RAM, 11 TRELLIS_DPR16X4, and the engine came to 19,133 LUT4s.

## Run L: selects by synchronous reset

The merge registered all four token buffers, the raw buffer and the header, then chose one of them. Each source that is not chosen is now cleared by the synchronous reset of its own flip-flops, so the choice is a six-input OR, and the block RAM outputs still go straight into flip-flops. The encoder's group select works the same way, and its 16 groups reduce to one 32-bit word through kept 16-input ORs.

The first attempt cleared the encoder's groups in the cycle that chooses the group. The choice is a 16-input priority chain after the run flag's select, and it then fans out to 32 resets a group. Both static placements failed, at 92.0 and 84.5 MHz.

```
Info:   clk-to-q  0.40  0.40 Source matcher[0].stream.vector.copy[8].run_on_q_TRELLIS_FF_Q.Q
Info:    routing  1.80  5.72 Net matcher[0].stream.lowest.first_group_LUT4_Z_14_D_LUT4_D_Z[3] (90,52) -> (60,52)
Info:    routing  2.42  9.39 Net matcher[0].stream.lowest.first_group[10] (60,52) -> (32,37)
ERROR: Max frequency for clock 'clk': 84.46 MHz (FAIL at 120.00 MHz)
```

Run L registers the choice first and clears a second copy of the vector one cycle later, in the stage that had held the select. The latency is unchanged, and the copy costs 512 flip-flops a stream. The engine came to 18,351 LUT4s and 20,217 flip-flops.

Run L passed on three placements and missed on HeAP seed 1 at 116.1 MHz. Its worst path, and that of HeAP seed 2 and static seed 1, starts at the token copy's group results and runs through the encoder's choice of group. ABC shared the start of that priority chain with the token copy's run flag, and the chain was spread over the stream. The static placements of run J were limited elsewhere (151.3 and 153.4 MHz), and its HeAP placements did not finish, so the path may be as old as run J. A copy of the group results for the encoder alone, like the token copy, would be the next step if the full image needs the margin.

```
Info:   clk-to-q  0.40  0.40 Source matcher[3].stream.vector.copy[8].restart_q_TRELLIS_FF_Q.Q
Info:    routing  1.42  4.70 Net matcher[3].stream.lowest.first_group_q_TRELLIS_FF_Q_14_LSR[3] (39,17) -> (37,30)
Info:    routing  1.74  7.28 Net matcher[3].stream.match_any_LUT4_Z_D_LUT4_Z_D[3] (37,30) -> (73,32)
Info: 1.94 ns logic, 6.67 ns routing
ERROR: Max frequency for clock 'clk': 116.10 MHz (FAIL at 120.00 MHz)
```

## Run M: quad results in each copy

The routed whole image of 410e624 misses the 90 MHz core clock on every seed, and its worst paths are the run test of a matcher and the encoder's choice of first group, both spread by the dense placement (`runs/pnr-routed.md`). The same two paths limit the engine alone. In 5e5b4f1 each of the nine run-flag copies registers the 16 group results of both outcomes, and the run test is an OR of 16 selects, three LUT levels from 33 registers. ABC merged the start of the token copy's OR with the encoder's priority over the 16 groups and built that priority as a chain of up to seven LUT4s, which also drives the resets of `first_group_q`. We placed 5e5b4f1 again with the static placer on seeds 1 to 4. Seeds 1 and 2 gave 143.37 and 127.11 MHz, exactly the committed figures, and every seed is limited by that chain:

```
Info:   clk-to-q  0.40  0.40 Source matcher[1].stream.vector.copy[8].run_on_q_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.93 Source matcher[1].stream.lowest.first_group_q_TRELLIS_FF_Q_3_LSR_LUT4_Z.F
Info:      logic  0.18  6.86 Source matcher[1].stream.match_any_LUT4_Z.F
Info:      setup  0.00  6.97 Source matcher[1].stream.vector.copy[8].run_on_q_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 5.32 ns routing
```

Run M keeps the group results and ORs each four groups in one kept LUT4 (a quad). Each of the eight vector copies registers the four quads of both outcomes beside its run flag, so the run test is two LUT levels from nine registers. The token copy keeps the 16 group results as well as the quads. The encoder forms each bit of its choice as an AND of the inverted groups below it in its quad and the inverted quads below, which is two LUT levels after the select and drives no flip-flop reset.

We first took the stream OR of each outcome before the register, so that the loop is a single LUT3. That moves the limit onto the other edge of the two-cycle loop, which starts at the comparators' hit registers beside the shared history. Its first hop is 1.9 to 2.6 ns of routing, and the stream OR adds two LUT levels after the group tree. Each variant was placed with the static placer.

| Variant | Change against 5e5b4f1 | static 1 | static 2 | LUT4 | FF | Worst path |
|---|---|---|---|---|---|---|
| M1 | stream OR before the register, LUT3 loop | 131.2 | not run | 20,777 | 15,294 | encoder's priority chain into the `first_group_q` resets |
| M2 | M1, first group of each outcome found before its register | 99.4 | stopped | 20,770 | 15,294 | the same chain, now after the group trees |
| M3 | M2, each choice bit an AND with a NOR of the groups below | stopped | 115.7 | 20,838 | 15,294 | ABC shared the prefix ORs with the stream OR, eight LUT4s from a comparator |
| M4 | M1, encoder's choice from kept quads | 127.8 | 137.6 | 20,811 | 15,294 | stream OR, six LUT4s from a comparator |
| M5 | M3, group and quad results kept | 141.2 | 131.6 | 20,891 | 15,294 | stream OR, five LUT4s from a comparator |
| M | quads registered in each copy, encoder's choice from kept quads | 140.9 | 148.7 | 20,852 | 15,510 | CRC update in the merge |

The placements marked stopped were ended after the placer's estimate (90.0 and 90.3 MHz) or the other seed had shown the cause. M5 and M differ only in where the stream OR is taken. With the quads registered, the edge from the comparators is four LUT levels, and the loop takes one level back. M5's limiting path:

```
Info:   clk-to-q  0.40  0.40 Source shared_history.compare[1].hit_TRELLIS_FF_Q_52.Q
Info:    routing  2.16  2.55 Net equal[563] (48,50) -> (82,51)
Info:    routing  1.32  5.53 Net matcher[1].stream.vector.carry_on[1] (81,51) -> (85,55)
Info:    routing  1.18  6.89 Net matcher[1].stream.vector.carry_first_LUT4_Z_10_B[2] (85,55) -> (86,64)
Info: 1.29 ns logic, 6.30 ns routing
```

Run M is the RTL of commit c7ba3a5.

| Placement | 5e5b4f1 | M |
|---|---|---|
| static 1 | 143.4 | 140.9 |
| static 2 | 127.1 | 148.7 |
| static 3 | 137.0 | 146.5 |
| static 4 | 141.8 | 150.4 |
| HeAP 1 | 108.5 | 141.1 |
| HeAP 2 | 109.2 | 148.2 |
| LUT4 (Yosys) | 21,086 | 20,852 |
| FF (Yosys) | 16,246 | 15,510 |
| TRELLIS_COMB after packing | 21,550 | 21,316 |

The engine is 234 LUT4s and 736 flip-flops smaller, because each vector copy holds eight quad registers instead of 32 group registers. The HeAP figures of 5e5b4f1 are those of `runs/engine-legalisation.md`. Its LUT4 count is from our synthesis of that commit, five fewer than that record's.

No matcher or encoder path is the worst on static seeds 1 and 2 or on either HeAP seed. Static seeds 1 and 2 are limited by the CRC update in the merge, seven LUT4s from `write_data` (7.10 and 6.72 ns). HeAP seed 1 is limited by the merge's read issue into a token buffer's clock enable, and HeAP seed 2 by a token buffer's block RAM output (4.26 ns clock to out) into the merge's hold register. Static seeds 3 and 4 are limited by the edge from the comparators to a copy's quad registers, four LUT4s with 5.5 to 5.7 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source shared_history.compare[0].hit_TRELLIS_FF_Q_470.Q
Info:    routing  2.23  2.63 Net equal[469] (58,45) -> (86,49)
Info:    routing  1.58  6.25 Net matcher[0].stream.vector.carry_on[14] (89,49) -> (92,60)
Info:      setup  0.00  6.82 Source matcher[0].stream.vector.copy[1].carry_quad_q_TRELLIS_FF_Q_2.M
Info: 1.12 ns logic, 5.71 ns routing
```

Static seed 1 is 2.5 MHz below 5e5b4f1 on the CRC path, whose logic did not change. The gain is largest with HeAP, which had spread the token copy's 33 registers and the encoder's chain.

We then tried to take the data out of the CRC loop. The update is linear, so the data's share of the next value was registered beside the word a cycle ahead, and the loop folded in only the old value. The records stayed equal to the model, for 154 LUT4s and 32 flip-flops more, but ABC built the data's share after the six-way OR of the hold registers as a chain of eight to nine LUT4s. Static seeds 1 and 2 fell to 125.6 and 127.5 MHz and HeAP seed 1 to 135.1 MHz, each limited by that new path, so the change was not committed.

## What limits further savings

The comparators are 56% of run L and at the minimum, because a LUT4 tree over 16 inputs needs five LUT4s. A stream then takes 512 LUT4s to update its vector and 672 for the two group trees, which are the price of the one-LUT loop (a single tree would save 336 a stream but missed 120 MHz in run A). The encoder is about 260 a stream, most of it the 32-bit group select, and the packer about 270, most of it the shifter. Sharing an encoder between two streams would add a 512-bit select that costs more than an encoder.

The block RAMs of the common dual-port RAM block carry a LUT4 and a flip-flop per read bit in every run, about 192 LUT4s an engine. Yosys adds them to emulate the block's read-during-write behaviour on one clock (`emulate_transparency` in the synthesis log). The engine never reads a word in the cycle it is written, so a `no_rw_check` attribute on that block's memory would remove them. The block is shared with other units and was left unchanged, and tying the engine's read enables high did not remove them.

Two engines of run L are about 36,800 LUT4s, 13,500 fewer than run G's. The image that this record put at 74,000 to 76,000 LUTs is then about 60,500 to 62,500, 72% to 75% of the device, and about 68,500 to 70,500 with the deduplication release. That is still above the review's 52,000 to 58,000.

## Not checked

- Hold times and the ports. The runs are out of context, so paths from and to the engine's ports are not timed, and nextpnr reports no hold check here.
- The engine inside the whole design. It was placed alone on an empty device, so the fill that the full image will have, and any floorplan, are still to be tried.
- Run F was stopped during placement to free the machine for run G, which contains its change. The HeAP placements of runs H to K were stopped for the same reason, after both static placements had passed. Those of run J had been routing for more than 25 minutes.
- Runs B to G were made by hand with the commands of `compress-ooc`, in separate build folders so that they could overlap. `make compress-ooc` was then run on commit db2e964. Its netlist was identical to run G's and it gave run G's four figures exactly, with the summary `best 145.7 MHz, target 120 MHz met`. The summary also fails as it should when asked for 140 MHz on run E's logs.
- Runs H to J were made the same way, and the static placements of run K by `make compress-ooc`. Run L is `make compress-ooc` on the current RTL. Its summary was `best 144.3 MHz, 3 of 4 runs reach 120 MHz`. The summary now needs two placements at the target, and it failed as it should when asked for three at 130 MHz on run G's logs.
- Every run from H on was simulated with `make test-compress` and with 4,000 random sectors at 50% stalls before its placements, and every record was equal to the model.
- Run M was not placed in the whole image, so its effect on the routed core clock there is not measured.
- nextpnr reports only the worst path of the clock, so on the four placements of run M that the merge limits, the matcher and encoder paths are only known to be faster than the figure.
- Run M and its variants were made with the commands of `compress-ooc` from copies of the RTL, with at most three placements at once, since the make target starts four. The copy of M differs from commit c7ba3a5 in comments only, and the synthesis of that commit by `make compress-region` gave the same cell counts. `ooc_summary.py` on M's four logs gave `best 148.7 MHz, 4 of 4 runs reach 120 MHz`, and failed as it should when asked for three at 145 MHz.
- Commit c7ba3a5 passed `make test-compress`, `make test-compress-fault`, `make test-core-engines` and `make lint-rtl`. Each of M1 to M5 and M was simulated before its placements with the committed and corpus sectors, 300 random sectors at 30% stalls and 4,000 random sectors at 50% stalls, and every record was equal to the model.
