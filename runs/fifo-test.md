Commits 81430fa and 36c46a4 changed `cmx_async_fifo` for timing only. The head load compares the synchronized Gray write pointer with a Gray copy of the fetch pointer instead of decoded pointers (81430fa). The room flag compares the synchronized Gray read pointer, its top two bits inverted, with the Gray write pointer and with its successor, and the write handshake picks one of the two results (36c46a4, after 81430fa had picked between two binary fill tests). The ports must behave exactly as before, cycle for cycle. `tb/common/tb_fifo.sv` runs the FIFO beside `cmx_async_fifo_previous`, a copy of the FIFO at 5f187fb with only its module renamed, and drives both from the same inputs. Until now the FIFO was tested only inside the link, core and top-level benches.

## Bench

One Icarus Verilog run holds four benches of 32 bits, at the four depths of the design's instances (4, 16, 32 and 64 words). Each bench has its own pair of clocks and runs nine clock pairs in turn, taken from the design's clocks plus a nearly equal pair and a 4.5 to 1 pair each way. Every half period is lengthened by a random 0 to 2%, and each pair starts with a random phase move of both clocks, so the phase between the two clocks wanders.

A clock pair starts with a fill (writer always offering, reader never ready) and an empty, then runs ten random bursts and a drain. In each burst the writer offers and the reader is ready in 0, 2, 4, 6 or 8 eighths of the cycles. Two all resets and two holds of 3 to 26 write cycles are placed among the bursts of every pair. An all reset raises `wr_rst` and `rd_rst` together at a random moment, and each side leaves reset 2 to 5 edges later on its own clock. In one of the two, `wr_hold` rises with the resets and falls with the read side's reset, as at the core's command queue. The writer offers a word in every cycle of its reset and the reader is ready in every cycle of its own, so the first cycle after each release carries an access.

Write edges fall on multiples of 4 ps and read edges 2 ps off them, and resets and holds change on odd picoseconds. No two events of a bench share a time step, so the checks never depend on the order in which the simulator runs its processes.

| Check | Fails when |
|---|---|
| order | a word read is not the oldest word written and not yet read, or a word is read with none held |
| stable | after an edge with `rd_valid` high and `rd_ready` low, `rd_valid` falls or `rd_data` changes before the next read edge |
| overflow | `wr_ready` is high on a write edge at which DEPTH words are held |
| hold | `wr_ready` is high after `wr_hold` has been seen on three write edges in a row out of reset (two are allowed for its synchronizer) |
| wr_used | `wr_used` exceeds DEPTH or falls below the words held |
| rd_used | `rd_used` exceeds DEPTH or the words held plus one (it is a cycle old) |
| drain | with writes stopped and the reader always ready, words remain after DEPTH + 8 read cycles, or `rd_valid`, `rd_used` or `wr_used` is not zero 3 read and 6 write cycles later |
| cover | the FIFO never held DEPTH words during a clock pair |
| reference | on either edge of the write clock `wr_ready` or `wr_used` differs from the previous version, or on either edge of the read clock `rd_valid`, `rd_data` or `rd_used` differs (X and Z must match too) |

Words held means words written and not yet read, by the scoreboard. The words held when an all reset rises are counted as dropped, and a handshake during the write side's reset must store nothing, which the order check would see. A bench with a failure stops after its current clock pair, and the run ends with it.

## Result

`make test-fifo` passed on b7af3e9 (RTL of 81430fa) in 25.5 s with the build, on the default seed 1, and again on the RTL of 36c46a4 with the same counts. It ends with:

```
tb_fifo depth 64: 10349 written, 9781 read, 568 dropped, 163740 edges compared, worst drain 65 read cycles
tb_fifo depth 64 errors: order 0, stable 0, overflow 0, hold 0, wr_used 0, rd_used 0, drain 0, cover 0, reference 0
tb_fifo: PASS
```

Words read per clock pair and depth, seed 1:

| Write / read period, nominal (ns) | Clocks | 4 | 16 | 32 | 64 | Result |
|---|---|---|---|---|---|---|
| 6.664 / 11.112 | rx to core | 285 | 432 | 785 | 980 | pass |
| 11.112 / 6.664 | core to tx | 249 | 336 | 860 | 1,004 | pass |
| 11.112 / 7.504 | core to mem | 298 | 383 | 412 | 1,410 | pass |
| 7.504 / 11.112 | mem to core | 312 | 497 | 557 | 1,023 | pass |
| 6.664 / 20.000 | rx to mgmt | 474 | 662 | 873 | 1,148 | pass |
| 20.000 / 6.664 | mgmt to tx | 309 | 132 | 918 | 823 | pass |
| 7.504 / 7.496 | nearly equal | 358 | 421 | 642 | 915 | pass |
| 4.000 / 18.000 | 4.5 to 1 | 350 | 855 | 1,157 | 1,413 | pass |
| 18.000 / 4.000 | 1 to 4.5 | 301 | 720 | 763 | 1,065 | pass |
| All pairs | | 2,936 | 4,438 | 6,967 | 9,781 | pass |

The run wrote 25,169 words, read 24,122, dropped 1,047 in 72 all resets, held 72 holds and compared outputs on 715,093 clock edges. Each pair held DEPTH words on 86 to 3,405 write edges. The worst drain took DEPTH + 1 read cycles at depths 16 and 64. Seeds 2 to 8 (`vvp -n tb.vvp +seed=N`) passed too on 81430fa, with 22,929 to 25,833 words written each, and were not repeated on 36c46a4.

## Planted faults

`make test-fifo-planted` edits copies of the new FIFO in the build folder, checks that each copy differs, and passes only if the testbench prints its failure tally with the named check above zero. A bench that times out or stops without its tally counts as not caught. The table is the run on the RTL of 36c46a4, with the room faults written for its Gray compare. The first mismatch of every copy came from the reference check.

| Copy | Edit | Named check | Checks that fired |
|---|---|---|---|
| room-early | the successor of the write pointer is taken two ahead | overflow | order, overflow, wr_used, rd_used, drain, reference |
| room-late | a write compares the write pointer itself, not its successor | overflow | order, overflow, wr_used, rd_used, drain, reference |
| room-idle | a cycle without a write compares the successor | reference | order, overflow, wr_used, rd_used, drain, reference |
| capacity-short | a write clears room, and a cycle without a write compares the successor | cover | cover, reference |
| fetch-stale | `fetch_gray` stays one behind `fetch_bin` | order | order, overflow, wr_used, rd_used, drain, reference |
| hold-ignored | `wr_ready` ignores the hold | hold | hold, reference |
| head-reload | the head reloads while the reader stalls | stable | order, stable, drain, reference |
| used-offset | `wr_used` one lower | wr_used | wr_used, drain, reference |

Each of the first three room faults overflows rather than only moving ready by a cycle. With the successor taken two ahead, room falls at DEPTH - 1 words, the next cycle without a write raises it again, and a write at DEPTH - 1 words then passes. A cycle without a write that compares the successor sees room at DEPTH words. capacity-short never holds more than DEPTH - 1 words, so the FIFO stays correct and only the cover and reference checks see it.

## Not checked

- The synchronizers are ideal two-flop stages. The bench models no metastability, no routed or skewed delays between the RAM, the pointers and their synchronizers, and the two clocks never have an edge in the same time step. Routed delays are bounded by `make cdc-check`, which this bench does not replace.
- This is random simulation, not a proof. No formal equivalence of the two versions was set up.
- `wr_ready` is high while `wr_rst` is asserted, because `room` resets to 1 and the synchronized hold to 0. It also stays high for the first two write cycles after `wr_rst` ends when `wr_hold` is already high. The bench allows both. A handshake inside the reset stores nothing, and words taken in those two cycles reach the reader after its reset ends.
- Only 32-bit words. A pointer reset of one side alone is not driven, because the design clears the pointers only with the all reset.
- The fill counts are checked against bounds. Their exact values are compared only with the previous version.
- The planted runs stop after the first clock pair with a failure, so their tallies are partial.
- `make ci` and the link, core and top-level benches, which contain the FIFO, were not run for this record.
