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
| reference | on either edge of the write clock `wr_ready` or `wr_used` differs from the previous version, or on either edge of the read clock `rd_valid`, `rd_data` or `rd_used` differs (X and Z must match too); `wr_ready` is not compared in the reset window |
| reset | `wr_ready` is not low on an edge of the write clock in the reset window: while `wr_rst` is asserted and up to the second write edge after it |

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
- Only 32-bit words. A pointer reset of one side alone is not driven, because the design clears the pointers only with the all reset.
- The fill counts are checked against bounds. Their exact values are compared only with the previous version.
- The planted runs stop after the first clock pair with a failure, so their tallies are partial.
- `make ci` and the link, core and top-level benches, which contain the FIFO, were not run for this record.

## Ready in reset

The FIFO showed `wr_ready` high while `wr_rst` was asserted, because `room` resets to 1 and the synchronized hold to 0, and for the first two write cycles after `wr_rst` ended, until a hold that was already high had crossed its synchronizer. A writer could therefore complete a handshake while the pointers were held in reset, which stored nothing, and a word taken in the two cycles after the release reached a reader that could still be in its own reset. The synchronized hold now resets to held (`RESET_VALUE` of the write side's synchronizer, commit ea2fd93), so `wr_ready` is low through the reset and for two write cycles after it, whatever `wr_hold` is, and then follows the hold and the room flag as before.

The FIFO now differs from its previous version on purpose in that window. The bench offers the previous version no word there, so both keep the same contents, does not compare `wr_ready` there and checks instead that it is low (the reset check). Outside the window every output is compared as before. The completion queue's writer pushes on its own room flag, so that flag now also waits for the queue's ready after the all reset.

`make test-fifo` on the RTL of ea2fd93, seed 1, 2.9 s for the planted runs as well:

```
tb_fifo depth 64: 10332 written, 9764 read, 568 dropped, 163740 edges compared, worst drain 65 read cycles, previous ready on 105 write edges of the reset window
tb_fifo depth 64 errors: order 0, stable 0, overflow 0, hold 0, wr_used 0, rd_used 0, drain 0, cover 0, reference 0, reset 0
tb_fifo: PASS
```

| All depths, seed 1 | Before (36c46a4) | After (ea2fd93) |
|---|---|---|
| words written | 25,169 | 25,086 |
| words read | 24,122 | 24,039 |
| dropped by 72 all resets | 1,047 | 1,047 |
| edges compared | 715,093 | 715,093 |
| write edges of the reset window at which the previous version showed room | | 433 |

The 83 words fewer are the words that the old FIFO took in the two write cycles after each release. The planted copy `ready-in-reset` clears the synchronized hold to not held, which is the old behaviour, and is caught by the reset check alone on the write side (34, 21, 18 and 17 reset errors at depths 4 to 64), with reference errors on the read side after the contents part. `make test-fifo-planted` caught all nine copies. `hold-ignored` now also fires the reset check, because it drops the hold from `wr_ready` altogether.

`make test-fifo` and `make test-fifo-planted` passed again in `make ci` on bbf6191, and the bench of that build passed seeds 2 to 8 (`vvp -n tb.vvp +seed=N`), with 102 to 113 write edges of the reset window at depth 64 where the previous version showed room. Not run for this section: `make cdc-check`, because no routed image of the new RTL exists.

## Snapshot crossing

`cmx_snapshot` carries the free-granule count from the core to mgmt. Its source side (the request synchronizer, the seen copy, the acknowledgement and the held value) had synchronous resets. When the core clock stopped through an all reset, as it does when PLL B loses lock, those registers kept their values from before the reset. mgmt left its own reset, found the old acknowledgement equal to its cleared request in about half the cases, and took the old held value, so FREE_GRANULES showed a count from before the reset until the core clock returned. The source side now clears asynchronously on the all reset (commit ae67595), as the toggle of `cmx_pulse_sync` and the Gray register of `cmx_gray_sync` already did. After such a reset mgmt takes the cleared value, which equals its own reset value, and the first count captured after the core has left its reset.

`tb/common/tb_snapshot.sv` (`make test-snapshot`) runs the block at the core and mgmt clocks for 120 rounds. Each round is an all reset with the source clock stopped before it and restarted 20 to 200 mgmt cycles after mgmt has left the reset, an all reset with the clocks running, or a reset of mgmt alone. The source value carries a count of all resets in its top bits and has a synchronous reset, as the core's count has. The bench fails on any value from before the last all reset (stale) and on a value more than 24 source cycles old while the source runs (late).

| Seed 1, 120 rounds | Stopped clock | Running | mgmt alone | Values shown | Stale | Late |
|---|---|---|---|---|---|---|
| the block before ae67595 | 55 | 46 | 19 | 3,163 | 55 | 0 |
| ae67595 | 55 | 46 | 19 | 3,086 | 0 | 0 |

`make test-snapshot` and `make test-snapshot-planted` passed in `make ci` on bbf6191, and the bench passed seeds 2 to 5 as well (46 to 52 rounds with the clock stopped each, no stale or late value). The planted target builds a copy with the source side cleared only at its clock edges, which is the block before ae67595, and passes only if the bench reports stale values ("value 100f4 from epoch 1 shown in epoch 2"). `make test-mgmt` also passed with the new block. The top-level testbench has no case that stops the core clock alone, and FREE_GRANULES after a PLL B unlock was not read there.
