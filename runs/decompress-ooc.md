# Decompression engine out of context

The engine was synthesized alone with `yosys -p "read_slang ...; synth_ecp5 -nowidelut"` and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120`, on seeds 1 to 4 side by side. The target is 120 MHz, a third above the 90 MHz core clock. The make target `timing-decompress` repeats the four runs on the current RTL, lists all four and fails unless seed 1 reaches 120 MHz.

## Results

| Commit | RTL change | Seeds 1 to 4 (MHz) | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|
| d3a046c | first working engine | 67.6 (seed 1 only) | 4,728 | 1,667 | 8 |
| edc4247 | CRC as parity trees, shorter parse loop | 125.3, 132.7, 127.0, 129.2 | 3,928 | 1,500 | 8 |
| 0384f9c | parity-split record copies, registered history read | 121.2, 130.7, 127.4, 133.4 | 3,877 | 1,745 | 8 |
| 17d5747 | not ready while in reset | 132.8, 136.0, 137.1, 136.0 | 3,881 | 1,745 | 8 |
| bcc2ac3 | history written in stage C, two-step bypass | 128.1, 128.1, 134.2, 136.3 | 3,729 | 1,701 | 8 |
| 7ff470f | word queue slots loaded under their own enables | 132.2, 129.5, 134.3, 135.1 | 3,463 | 1,701 | 8 |

The last row is `make timing-decompress`. Yosys reports 2,989 LUT4 and 251 CCU2C for it, and nextpnr counts 3,729 logic cells once carries and route-through LUTs are placed. The budget in the requirements is 6,000 LUTs and 16 block RAMs for two engines, so each engine is about 24% over its 3,000 LUTs and exactly at its 8 block RAMs. The worst path of seed 1 runs from a copy counter through the lockstep fire to the token queue enables.

```
Info: 	              DP16KD:       8/    208     3%
Info: 	          TRELLIS_FF:    1701/  83640     2%
Info: 	        TRELLIS_COMB:    3729/  83640     4%
Info:   clk-to-q  0.40  0.40 Source stream[3].copy_left_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.81 Source stream[3].queue_head_TRELLIS_FF_Q_12.CE
Info: 1.84 ns logic, 5.97 ns routing
Info: Max frequency for clock 'clk': 128.06 MHz (PASS at 120.00 MHz)
```

## CRC

The first version computed the record CRC with one 64-step loop in which the second 32 steps were conditional on the beat width, because the last beat of an odd-length record carries only the CRC word. Yosys kept that as a long chain of selects, and the path from the CRC register back to itself limited the engine to 67.6 MHz.

The CRC now folds the running state into the first word and takes each new state bit as the parity of a fixed set of 64 input bits, with the masks computed at elaboration. The odd last beat has its upper word forced to zero, and the check compares against the residue state moved on by four zero bytes (0x9ADD2096 instead of 0xDEBB20E3), so only one 64-bit update exists.

## Token parse loop

With the CRC fixed, the worst paths were the per-stream token parse loop: the bit offset selects the next field through the shifter, the field's type bit sets the token size, the size is added to the offset, and a carry out dropped a word from the queue, whose select fed the shifter again (110 to 112 MHz on seed 1). Three changes shortened it:

- The three possible next offsets (plus 8, 9 and 14) are formed from the offset register alone and the type bit only selects among them.
- The offset runs to 45 instead of 31. An offset past 31 drops the first word in the next cycle, so the word queue no longer depends on the field.
- The past-end check is formed the same way from precomputed flags.

A 22-bit match is parsed in two cycles (its 14-bit head, then its length byte), so each shifter is only 14 bits wide.

## History read

Storing the record as two parity-split copies removed the write steering, but the critical path then became the clock-to-output time of the history RAM (4.26 ns) followed by the byte select, and seed 4 reached only 118.8 MHz. The RAM output is now registered before any logic and the step takes three stages. The step's bytes are written to the RAMs in the stage that forms them, from registers, so copies from the last two steps still come from bypass registers and the third one was not needed (150 LUT4 fewer at bcc2ac3).

## Word queue enables

To see where the cells of bcc2ac3 went, we gave each LUT4 and CCU2C of the Yosys netlist to the registers and RAM ports that its output reaches, split evenly where it reaches several. The groups add up to the 3,240 LUT4 and CCU2C cells of that run:

| Group | bcc2ac3 | 7ff470f |
|---|---|---|
| CRC parity trees | 344 | 347 |
| header and format checks | 180 | 169 |
| word queues and fetch | 823 | 578 |
| field shift, parse and offsets | 835 | 821 |
| token queues and positions | 269 | 269 |
| copy counters and history addressing | 264 | 264 |
| step byte select (stage C) | 357 | 356 |
| transpose and output | 165 | 166 |

The word queues stood out. Of the 96 queue flip-flops of each stream, the 64 of `word0` and `word1` had no clock enable, because the pop and the fill were written as two assignments whose enables Yosys did not merge. Every bit then held its value through its own data mux, about six LUTs a bit over the three slots. Each slot is now loaded under one fill flag (`fill[0]` to `fill[2]`, from `words_kept` as before) or else shifted on a pop, so Yosys gives it a clock enable, and a bit costs the shared select of the fetched RAM word plus one mux for `word0` and `word1`. The order of the assignments is the same as before, so the fill still wins over the pop.

Yosys now reports 2,723 LUT4 and 251 CCU2C, and nextpnr 3,463 logic cells (266 fewer, 7%). The flip-flop count is unchanged. The worst path of seed 1 still starts at a copy counter:

```
Info: 	        TRELLIS_COMB:    3463/  83640     4%
Info:   clk-to-q  0.40  0.40 Source stream[0].copy_left_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  7.57 Source stream[3].copy_source_TRELLIS_FF_Q_1.DI
Info: 1.84 ns logic, 5.73 ns routing
Info: Max frequency for clock 'clk': 132.17 MHz (PASS at 120.00 MHz)
```

The cycle counts of `make test-decompress` on 7ff470f are those of bcc2ac3 in every case of the committed corpus (text 338 to 351, mean 346.0, hand cases 275 to 367), so the decode time did not change. On 7ff470f `make lint-decompress`, `make test-decompress`, `make test-decompress-faults` (all seven planted faults caught) and `make test-core-engines` (33 cases ok, PASS) passed. The four seeds were run three at a time, with the same nextpnr command as `timing-decompress`, to stay within three cores.

## Not checked

- Only out-of-context timing was run. The routed delays of the engine inside the full design are not known yet.
- Hold was not checked.
- The LUT count is still over the estimate, by 15% at 7ff470f. The largest parts are now the four field shifters with their parse logic, the word queues, the byte selects of stage C and the 64-bit CRC. The CRC trees share no terms, and the byte select of each bit is a 13-input mux.
- `make timing-decompress` itself was not run on 7ff470f, because it starts four nextpnr runs at once. The whole image was not synthesized again, so its count of the two engines is not yet known for 7ff470f.
