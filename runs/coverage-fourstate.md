# Line coverage and four-state run on the staged storage unit

Both targets ran from commit ffeabd2 (the storage unit in stages, with its unused registers removed), in a worktree of that commit, with the make rules of `runs/release-checks.md`. The machine was shared with other runs.

## Line coverage

`make coverage` builds the top-level testbench with `--coverage-line` and runs the cases of the reset-kept and unit targets and the three base tests, each with seed 1. Every case passed, and the target passed in 6.3 minutes:

```
basic: passed
corrupt_record: passed
errors: passed
flash: passed
idle_read_worst: passed
map_init: passed
reset_mgmt: passed
reset_rx: passed
reset_storage: passed
reset_tx: passed
resets: passed
RTL line coverage 95.1% (3469 of 3648 lines), target 90%
coverage: passed
```

| Unit | Lines | Hit | Coverage | Before (7ba7ceb) |
|---|---|---|---|---|
| common | 108 | 108 | 100.0% | 100.0% |
| compress | 307 | 307 | 100.0% | 100.0% |
| core | 1081 | 973 | 90.0% | 88.9% |
| decompress | 246 | 234 | 95.1% | 95.1% |
| link | 1210 | 1173 | 96.9% | 97.2% |
| mgmt | 223 | 207 | 92.8% | 48.5% |
| sdram | 462 | 456 | 98.7% | 100.0% |
| top | 11 | 11 | 100.0% | 100.0% |

The management unit rose from 48.5% because the `flash` case now drives the loader through register access at the top level (`cmx_flash_spi.sv` 97.3%, `cmx_mgmt.sv` 84.3%). The scheduler is the least covered file, at 89.2% of 1,001 lines. The all-reset and meeting cases are not in the coverage run.

## Four-state run

`make fourstate` runs `cmx_top` in Icarus for 300 µs from power-up and fails if any control output is X or Z once the reset has ended and the PLLs have locked. It took 18 minutes and passed:

```
tb_fourstate: reset ended and PLLs locked at 8.120 us
tb_fourstate: 60 control pins checked over 300.0 us, 409956 changes, 23 pins never toggled
tb_fourstate: PASS
```

The 23 pins that never toggled are, on each SDRAM channel, CKE (held high), CS_N (held low), both bank bits and address bits 3, 6 to 9, 11 and 12, which the first 300 µs of map initialization do not change, and the flash chip select (held high, no flash command in the run). `make fourstate-bad` (a copy of `cmx_top` with the flash chip select left unconnected, run for 20 µs) ran after it:

```
tb_fourstate: 60 control pins checked over 20.0 us, 16531 changes, 49 pins never toggled
tb_fourstate: FAIL, 16532 unknown samples
```

The bad copy failed on `flash_cs_n is x at 8.122 us` onwards, as the target requires.

## Repeat on commit d25d23a

Both targets ran again from a clean worktree of commit d25d23a, whose compression engines have the mask in logic (`runs/engine-legalisation.md`). Every coverage case passed and the line coverage was 95.1% (3,485 of 3,664 lines): common 100.0%, compress 100.0% (306 lines), core 90.2% (990 of 1,098), decompress 95.1%, link 96.9%, mgmt 92.8%, sdram 98.7%, top 100.0%. The four-state run passed with the same figures as above (409,956 changes on 60 pins, reset ended at 8.120 µs).

## Not checked

- The coverage cases started from zero initial values ("initial state zero: 0 of 72 sampled bits set" in each log), because the coverage rule names no initial state.
- Branch coverage and toggle coverage were not measured.

## Repeat on commit 604ce95

Both targets and `make fourstate-bad` ran from a clean worktree of commit 604ce95 (the early write pull, the output slots' output register, the link strobes, the quad run test), 25 minutes in all. Every coverage case passed and the line coverage was 95.2% (3,617 of 3,799 lines): common 100.0%, compress 100.0% (316 lines), core 90.2% (994 of 1,102), decompress 95.1%, link 96.9% (1,262 of 1,302), mgmt 92.8%, sdram 98.7% (461 of 467), top 100.0%. The four-state run passed with the figures above (409,956 changes on 60 pins, 23 never toggled, reset ended at 8.120 µs), and the bad copy failed on `flash_cs_n is x at 8.120 us`. Commit 8556593, which adds the reset copies, the Gray decode and the bank protection as an OR, was not run through either target.

## Repeat on commit b5aae74

Both targets ran inside `make full` from a clean worktree of commit b5aae74. Every coverage case passed and the line coverage was 95.3% (3,686 of 3,868 lines): common 100.0%, compress 100.0%, core 90.2%, decompress 95.1%, link 97.0%, mgmt 93.0%, sdram 98.7%, top 100.0%. `make fourstate` passed: reset ended and the PLLs locked at 8.120 µs, then 60 control pins were checked over 300 µs, 409,956 changes, none X or Z, and 23 pins never toggled. `make fourstate-bad` is not part of `make full` and was not run on this commit.

## Repeat on commit 161c34d

Both targets ran inside `make full` from a clean worktree of commit 161c34d (the crossing FIFO's Gray compares, the deframer's kept CRC copy, the link training's reset copy). Every coverage case passed and the line coverage was 95.3% (3,698 of 3,880 lines): common 100.0%, compress 100.0%, core 90.2% (998 of 1,106), decompress 95.1%, link 97.0% (1,286 of 1,326), mgmt 93.0%, sdram 98.7%, top 100.0%. `cmx_async_fifo` has all 48 of its lines hit. `make fourstate` passed with the figures of b5aae74: reset ended and the PLLs locked at 8.120 µs, 60 control pins over 300 µs, 409,956 changes, none X or Z, 23 pins never toggled. `make fourstate-bad` was not run on this commit.

## Repeat on commit bbf6191

Both targets ran in the worktree of the reset fixes, on the RTL of bbf6191 (the crossing FIFO's ready low in its reset, the snapshot's source side cleared on the all reset, the command queue held toward rx before a storage reset), with a build folder that held earlier builds of the same branch. Every coverage case passed and the line coverage was 95.3% (3,714 of 3,896 lines): common 100.0% (144 lines), compress 100.0%, core 90.2% (998 of 1,106), decompress 95.1%, link 97.0% (1,286 of 1,326), mgmt 93.0%, sdram 98.7%, top 100.0% (60 lines, all of `cmx_resets` with its storage reset sequence). `make fourstate` passed with the figures of b5aae74: reset ended and the PLLs locked at 8.120 µs, 60 control pins over 300 µs, 409,956 changes, none X or Z, 23 pins never toggled. `make fourstate-bad` was not run on this commit.
