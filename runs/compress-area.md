# Compression engine area

The image of 161c34d packs into 71,677 LUT cells (85.7%), and each compression engine takes about 21,100 of them. The deduplication release needs about 8,000 LUT cells of room, so we looked at where an engine's logic goes and moved its widest ANDs and ORs onto the ECP5 carry chains. The records, the pipeline depth and the cycles of every sector in the unit test are unchanged.

## Where the logic went

The breakdown is from the whole-image synthesis of `make synth` on commit 80c23aa, whose RTL is that of 161c34d (Yosys 0.69, `synth_ecp5 -nowidelut`). `python3 flow/units.py cmx.json --parts "core.sched.compress[0].engine"` lists the cells of engine 0 by the register or wire that each is named after, and we grouped those names by part. LUTs count a CCU2C as two.

| Part of engine 0 | LUTs | Flip-flops |
|---|---|---|
| comparators, four two-bit tests each | 8,192 | |
| comparators, AND of the tests with the valid step (two LUT4s) | 4,096 | 2,048 |
| history shift register and byte copies | 97 | 4,398 |
| match-vector update | 2,048 | 2,048 |
| equality register of this step | | 2,048 |
| group trees of both run-test outcomes (leaves 2,048, groups 645, quads 32) | 2,725 | |
| run flags and their copies | 96 | 452 |
| lowest-index encoders (the 16-way group select is 1,411) | 1,793 | 2,404 |
| token assembly and bit packers (the shifter is 783) | 1,275 | 883 |
| merge and CRC | 428 | 383 |
| read-during-write bypass of the six block RAMs | 207 | 3 |
| input buffer, step tags and hand-off | 91 | 811 |
| engine 0 | 21,048 | 15,478 |

The comparators are 58% of the engine. An 8-bit compare with its valid step has 17 inputs, so a LUT4 tree needs six LUTs for it. The matchers' vector update and the trees of both run-test outcomes are another 23%. The trees exist so that the one-cycle run loop is two LUT levels from registers (`runs/compress-ooc.md`, runs A to M). Yosys adds the bypass because the shared `cmx_dpram` block leaves read-during-write open.

## What changed

**Comparators on carry chains.** A CCU2C half is a LUT4 with a carry mux behind it. With `INJECT1` "YES" the half passes the carry on where its LUT is high and its sum is the LUT alone, so a chain of halves is a wide AND for free. Each half tests two bits of the history byte against two bits of the stream byte (INIT `8421`), and four halves AND one comparator. Between two comparators a restart half has B, C and D tied high, so its LUT is low. With `INJECT1` "NO" its sum is then the carry in, the result of the comparator before it, and its carry out is the generate term of A alone (INIT `000A`), the valid step of the next comparator. This is the cell that nextpnr itself uses to feed a chain from the fabric. Sixteen comparators of one stream share a chain of 40 CCU2C, and the packer adds a feed-in for the first valid step and a feed-out for the last result, which is 84 LUT cells for 16 comparators instead of 96.

**Match vector on carry chains.** Each vector bit is now one half whose LUT is the inverted update, `!((run ? vector : equal) & equal_next)` (INIT `AF3F`), and whose sum is the register input. The carry of a group of 32 bits is then the AND of the inverted new bits, so the chain's carry out says that no bit of the group is set. The trees of both outcomes go, and the run loop passes through the chain every cycle: the 16 group results are joined in fours, each group registers its own copy of the four and forms the run test beside the chain that it drives. The vector is held inverted, which the encoder's select absorbs. The token logic and the encoder read one more registered copy of the group results.

**Block RAMs without the bypass.** The engine's RAMs are now `cmx_compress_ram` with `no_rw_check`. A slot is written only while no reader is on it (input slots are loaded only when empty, and token and raw slots only after the merge has released them), so no word is read in the cycle it is written.

The CCU2C instances need a simulation model, `sim/ecp5/CCU2C.sv`, which synthesis takes as a black box like the other cells there. `make test-compress-carry` proves with Yosys's SAT solver that it gives the outputs of the Yosys library cell over all inputs for each of the five parameter sets that the elaborated engine uses, and a copy whose generate term reads C and D fails it. The netlist smoke test keeps the library's own model.

## Results

Engine 0 in the whole-image synthesis of `make synth`, before on 80c23aa and after on 145171c (whose RTL is that of 22ac49f), from `flow/units.py --parts`:

| Part of engine 0 | LUTs before | LUTs after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| comparators | 12,288 | 10,240 | 2,048 | 2,048 |
| match-vector update, equality register, group results and run test | 4,869 | 2,132 | 4,548 | 4,420 |
| lowest-index encoders | 1,793 | 1,766 | 2,404 | 2,404 |
| token assembly and packers | 1,275 | 1,262 | 883 | 880 |
| merge and CRC | 428 | 429 | 383 | 383 |
| block RAM bypass | 207 | 14 | 3 | 1 |
| history, byte copies, input and hand-off | 188 | 145 | 5,209 | 4,808 |
| engine 0 | 21,048 | 15,988 | 15,478 | 14,944 |

The encoders, packers and merge are unchanged RTL, and their small differences come from ABC mapping the flattened image differently. The parts listing names 61 LUTs fewer than `flow/units.py` gives the engine, because those cells carry names outside the engine's instance.

Every unit of the image, from `flow/units.py` (LUTs count a CCU2C as two):

| Unit | LUTs before | LUTs after | Flip-flops before | Flip-flops after | EBRs |
|---|---|---|---|---|---|
| core | 10,363 | 10,409 | 6,374 | 6,363 | 51 |
| compression engine 0 | 21,109 | 16,049 | 15,565 | 15,031 | 6 |
| compression engine 1 | 21,114 | 16,048 | 15,598 | 15,032 | 6 |
| decompression engine 0 | 3,644 | 3,672 | 1,716 | 1,716 | 8 |
| decompression engine 1 | 3,649 | 3,699 | 1,716 | 1,716 | 8 |
| link receive | 2,625 | 2,661 | 2,104 | 2,115 | 0 |
| link transmit | 1,799 | 1,795 | 1,479 | 1,479 | 5 |
| management | 1,385 | 1,360 | 1,330 | 1,330 | 2 |
| SDRAM A | 1,317 | 1,332 | 930 | 930 | 0 |
| SDRAM B | 1,326 | 1,333 | 997 | 997 | 0 |
| total | 68,347 | 58,374 | 47,844 | 46,744 | 86 |

Only the compression engines changed RTL. After packing for the device (`make synth`, `nextpnr-ecp5 --pack-only`):

```
before (80c23aa)                                  after (145171c)
Info:               DP16KD:      86/    208    41%   Info:               DP16KD:      86/    208    41%
Info:           TRELLIS_FF:   47732/  83640    57%   Info:           TRELLIS_FF:   46632/  83640    55%
Info:         TRELLIS_COMB:   71677/  83640    85%   Info:         TRELLIS_COMB:   63242/  83640    75%
```

The image is 8,435 LUT cells smaller, 63,242 (75.6%) against 71,677 (85.7%), and 1,100 flip-flops smaller. Packing adds 768 LUT cells an engine for the chains' feed-in and feed-out cells (128 comparator chains and 64 vector chains, two CCU2C each), which the Yosys figures above do not hold. With about 8,000 LUTs of deduplication the image would be near 71,000 LUT cells, 85%, the fill at which release 1.0 closed.

The first whole-image synthesis of 22ac49f had no comparators at all, 3,731 LUTs an engine. The flow's file list reads the parameters of each library cell to remove those that a simulation model adds, and its pattern missed `parameter [15:0] INIT0`, so `setparam -unset` cleared INIT0 and INIT1 of every CCU2C and Yosys removed the constant logic. Commit 145171c reads the range, and the list now stops if a model parameter that the library cell mentions cannot be read (`make filelist-bad` plants a copy of the script without the range, and it stops on INIT0 of CCU2C).

## Out of context

`make compress-ooc` places the engine alone with `nextpnr-ecp5 --out-of-context --freq 120` on seeds 1 and 2 with HeAP and with the static placer. On run C, static seeds 3 and 4 were added by the same rule (`make .../compress/ooc/static-3/pnr.log`).

| Run | Placer, seed | Run A (ecd2619) | Run B | Run C (22ac49f) |
|---|---|---|---|---|
| static-1 | static, 1 | 124.22 | 107.53 | 127.05 |
| static-2 | static, 2 | 121.89 | 111.78 | 124.24 |
| static-3 | static, 3 | not run | not run | 122.49 |
| static-4 | static, 4 | not run | not run | 117.23 |
| heap-1 | HeAP, 1 | stopped while routing (estimate 74.8) | stopped while routing (estimate 87.3) | stopped after 55 minutes of routing (estimate 89.8) |
| heap-2 | HeAP, 2 | stopped while routing (estimate 79.5) | stopped while routing (estimate 75.1) | stopped after 55 minutes of routing (estimate 89.7) |
| TRELLIS_COMB after packing | | 17,171 | | 16,968 |
| TRELLIS_FF | | 15,196 | | 14,944 |

Frequencies are MHz after routing, unless marked as the placer's estimate. Run M of `runs/compress-ooc.md`, the engine before this work, reached 140.9 and 148.7 MHz with the static placer and 141.1 and 148.2 MHz with HeAP, and packed as 21,316 LUT cells.

Run A had eight copies of the run test, each registering the 16 group results and reducing them in two LUT levels, as the old matcher had eight copies of its run flag. The worst path of both static placements was that loop, with the copy's LUTs placed between its registers and the chains it drives:

```
Info:   clk-to-q  0.40  0.40 Source matcher[0].stream.vector.clear_q_TRELLIS_FF_Q_64.Q
Info:    routing  1.83  3.02 Net matcher[0].stream.vector.group[6].link[0].ccu_D1_LUT4_Z_D[0] (83,35) -> (97,45)
Info:    routing  1.36  4.56 Net matcher[0].stream.vector.group[6].link[0].ccu_D1 (97,45) -> (95,61)
Info:      logic  0.35  4.91 Source matcher[0].stream.vector.group[6].link[0].ccu$CCU2_COMB0.FCO
Info:      logic  0.33  6.08 Source $nextpnr_CCU2C_335$CCU2_COMB0.F
Info:    routing  1.97  8.05 Net matcher[0].stream.vector.group_done[6] (99,61) -> (86,42)
Info: 2.28 ns logic, 5.77 ns routing
```

The carry through the 16 CCU2C of a group takes 0.06 ns a cell, about 1.2 ns with the entry and the feed-out, so the routing of the loop decides. Run B gave each group its own copy of the 16 registers and of the two LUT levels. The placer pulled each copy's registers toward the 16 chains that feed them, 50 rows from the chain the copy drives, and both static placements fell to 107.5 and 111.8 MHz. Run C joins the group results in fours once, registers the four in a copy per group, and forms the test in one LUT beside the chain. Three of the four static placements reach 120 MHz. The worst path of each is now the loop through a copy's register, the chain, and the gathering of the group results through the quad LUT to another copy or to the token copy. Static seed 4 misses at 117.2 MHz because the copy's register was placed 31 rows from the chain it drives:

```
Info:   clk-to-q  0.40  0.40 Source matcher[2].stream.vector.quad_q_TRELLIS_FF_Q_62.Q
Info:    routing  2.40  2.80 Net matcher[2].stream.vector.quad_q[62] (100,61) -> (105,30)
Info:    routing  0.94  3.92 Net matcher[2].stream.vector.group[15].link[0].ccu_D1 (105,30) -> (104,25)
Info:      logic  0.33  5.38 Source $nextpnr_CCU2C_173$CCU2_COMB0.F
Info:    routing  2.28  7.66 Net matcher[2].stream.vector.group_done[15] (108,25) -> (99,54)
Info:    routing  0.39  8.23 Net matcher[2].stream.vector.quad_done[3] (99,54) -> (98,54)
Info:      setup  0.00  8.53 Source matcher[2].stream.vector.match_any_TRELLIS_FF_Q.DI
Info: 2.40 ns logic, 6.13 ns routing
ERROR: Max frequency for clock 'clk': 117.23 MHz (FAIL at 120.00 MHz)
```

HeAP places the chained engine badly. Its estimates after placement were 74.8 to 89.8 MHz in every run, against 94.5 to 102.3 MHz for the static placer, whose placements then routed at 117 to 127 MHz. The router still had 6,562 and 7,453 overused wires after 55 minutes on run C, where the static placements routed in about 10 minutes, so both HeAP runs were stopped and have no routed figure. The summary of `make compress-ooc` now refuses a log without finished routing, where it had taken the placer's estimate of a stopped run as its result, and on run C it stops on `heap-1/pnr.log has no finished routing`. Over the four static runs it gives:

```
run               MHz    COMB      FF  EBR
static-1        127.0   16968   14944    6
static-2        124.2   16968   14944    6
static-3        122.5   16968   14944    6
static-4        117.2   16968   14944    6
best 127.0 MHz, 3 of 4 runs reach 120 MHz
```

Run A is commit ecd2619. Run B was made from the working tree between ecd2619 and 22ac49f, and its static placements routed. The placements of each run ran side by side, at most four at once, on a machine shared with other work.

## Checks

Each step was simulated before its placements. On 22ac49f:

- `make test-compress`: 824 records equal to the model (250 committed sectors, 300 random sectors with 30% stalls, the files again with 70% output stalls, 24 sectors after resets), 65,481 cycles for the files, 261.9 cycles a sector without stalls. The RTL of 80c23aa, built from the same harness, gives the same cycles, records and coverage counts (144 matches of 17, 114 of 18, 689 raw streams, 168 all-raw sectors, 16 coded streams of 64 words).
- `make test-compress-fault`: the copy with the long-match boundary at 19 fails at record 77, word 45, as before.
- `make test-compress-carry`: five parameter sets proved equal, and the copy with the wrong generate term found unequal.
- `make lint-rtl` passes, and `make filelist-bad` stops on the planted copy of the file list.
- `make test-core-engines`, the core testbench around both real engines, passes its 25 cases (24 minutes on the shared machine).

`make ci` with `TEST_JOBS=2` on ab7eb55 did not finish. Its synthesis targets passed and packed the image again as 63,242 LUT cells, but building the shared test binaries took longer than the runner's 20-minute limit on the shared machine, and `tools/run_tests.py` stopped with a traceback on that time-out instead of a tally. The top-level cases were then run one by one from those binaries on ab7eb55:

| Target | Result |
|---|---|
| `test-top` | basic passed, 19 records checked against the model |
| `test-top-errors` | passed |
| `test-top-resets` | passed |
| `test-top-units` | 4 cases passed, idle read at most 6.815 µs |
| `test-top-reset-kept` | 4 cases passed |
| `test-top-reset-all` | 5 cases passed |
| `test-top-meetings` | 5 cases passed |
| `test-top-reset-order`, `test-top-loader-reset`, `test-top-reset-flood` | passed |

The other targets of `make ci` were not run on the new engine, among them `planted-faults`, `test-top-full-store`, `test-core`, `test-core-fault` and the link, SDRAM, management and decompression tests, whose RTL did not change.

## Not checked

- The whole image was synthesized and packed, not placed or routed. Its routed core clock and the crossing check are still those of 161c34d.
- HeAP gave no routed result on the chained engine, and its estimates were below 90 MHz, so `make compress-ooc`, which needs three of its two HeAP and two static runs, fails. The static placer, which the image flow uses, reaches 120 MHz on seeds 1 to 3 and misses on seed 4 (`make compress-ooc COMPRESS_RUNS="static-1 static-2 static-3 static-4"` repeats them).
- The worst passing static placement is 2% over 120 MHz, against 17% for run M. The loop that the trees of both outcomes kept to two LUT levels now crosses the stream once a cycle, and the routing of its copies decides. Registering the run test itself in each copy, so that the register is drawn to the 32 halves it drives, was not tried.
- `make compress-region` (the engine in its floorplan rectangle with HeAP) was not run, so legalisation of the chains in that region is not known.
- The netlist smoke test, the four-state run, the rates and the line coverage were not run on the new engine. The four-state run relies on the CCU2C model giving a known output when an unknown input does not matter, which the model does by its tree of selects, but no run has shown it.
- The FF counts of the parts table attribute the bypass registers of the old block RAMs to the history row, because they carry the names of the RAM ports.
