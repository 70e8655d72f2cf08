# Link out-of-context timing

`make ooc-link` synthesizes `cmx_link_rx_core` and `cmx_link_tx_core` with `synth_ecp5 -nowidelut` and places and routes each alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 200` on seeds 1 to 4, run side by side. The target is 200 MHz, a third above the 150 MHz link clock. The gearbox primitives are outside these modules, because an IDDRX2F or ODDRX2F needs its pad, which an out-of-context run does not have.

## First placement and fixes

The first cut reached 111 MHz on receive and 84 MHz on transmit.

| Path | Cause | Fix |
|---|---|---|
| CRC-32 of the framer, the deframer and the LINK frame, 8 to 11 LUT levels | the bit-serial loop gave unbalanced XOR chains | each result bit written as the parity of fixed masks of state and data |
| synchronized counts into the LINK frame trigger, 12 levels | Gray decode, subtract, compares and the scheduler choice in one cycle | counts registered after the crossing, every LINK trigger term registered |
| deframer CRC word into the take decision | 32-bit compare, sequence test and queue ready in one cycle | compare split in halves and registered, decision made the cycle after the CRC word, sequence tests made at the header for the expected number and one past it |
| header check into the frame state | CRC-8 and field tests on the word being parsed | tests made a cycle ahead in an input stage, CRC-8 also as masked parities |
| training deskew maximum, sweep scoring, VERIFY and frame start | compare chains and count decodes in front of wide enables | latest lane found one lane a cycle, registered scoring strobes, centring by down-counters, registered ready, link_go and frame start |
| framer word select into the CRC | five-way select in front of the CRC | separate select and write stages |

## Output register on the EBR read ports

The committed record before this work (run A) stopped the transmit fabric at 162 to 171 MHz on the read ports of the replay buffer and its start table:

```
Info:   clk-to-q  4.26  4.26 Source replay.buffer.mem.0.1.DOB6
Info:    routing  1.61  5.88 Net replay.buffer.mem.0.1_DOB6[0] (37,22) -> (48,8)
Info:    routing  0.12  6.17 Net replay.ram_data[15] (48,8) -> (48,8)
Info:      setup  0.00  6.17 Source replay.ram_word_TRELLIS_FF_Q_15.DI
```

A DP16KD without its output register has 4.26 ns from clock to output in the speed 8 model, which leaves 0.74 ns at 200 MHz. The ECP5 memory mapping of this Yosys (0.69, the `$__DP16KD_` rule of its Lattice library) writes REGMODE NOREG on every inferred block and has no option for the output register, so a second register after `cmx_dpram` stays in the fabric. `cmx_dpram_reg` therefore instantiates DP16KD directly, in the narrowest shape that holds the depth, with REGMODE_B OUTREG, and keeps a behavioural model for simulation. The replay module drops its fabric register after each read port, so the read latency is unchanged, and the acknowledgement pipeline, which waited a cycle for the start table, is a cycle shorter.

Both synthesized netlists (`build/link/ooc/cmx_link_tx_core.json` and `build/link/synth/cmx_link_tx.json`) hold five DP16KD, four 9-bit replay buffer blocks and one 18-bit start table, all with REGMODE_B OUTREG. In a scratch run of the block alone the port showed 0.72 ns from clock to output, and no DOB port is on a worst path in the runs below.

With the output register alone (run B) the limit moved into the fabric at 179.9 to 191.9 MHz. Runs C to H took the paths that then came up, each 5 to 7 LUT levels with about 4 ns of routing:

| Path | Fix |
|---|---|
| frame boundary into the scheduler choice and the read pointer | boundary predicted a cycle ahead as a register |
| acknowledgement distance compare, ``ack_seq + 1`` and the empty test | compare in its own stage, start table address registered at the FIFO pop, empty flag registered |
| TS handshake into the frame start and the RETRAIN flag | handshake terms registered at TS word 6, first frame cycle registered |
| restart pulse fan-out | registered once more in the transmitter |
| source select into the framer words | source chosen a cycle ahead, drain only on the valid |
| LINK frame CRC, two steps in one cycle | contributions of the two payload words formed apart and joined at the fourth word, always-zero fields masked |
| restart and tx reset gating the read pointer decision | only ``link_start`` gated |
| free word count subtract and compare | used words registered, room two cycles behind a commit |
| commit into the pending event flags | flags cleared a cycle after the commit, source held invalid meanwhile |

A further step, the head distance of the scheduler taken from a register, failed `test-link` (156 link errors at the host after the lost-clock case) and was not kept.

## Result

```
unit               seed      MHz  worst path
cmx_link_rx_core      1   179.37  train.run_length_TRELLIS_FF_Q_57.DI
cmx_link_rx_core      2   187.27  train.state_TRELLIS_FF_Q.DI
cmx_link_rx_core      3   178.32  train.count_TRELLIS_FF_Q_2.DI
cmx_link_rx_core      4   173.58  train.state_TRELLIS_FF_Q_5.DI
cmx_link_tx_core      1   200.04  replay.link_crc_state_TRELLIS_FF_Q_27.DI
cmx_link_tx_core      2   202.10  replay.link_crc_state_TRELLIS_FF_Q_20.DI
cmx_link_tx_core      3   191.13  replay.lagging_TRELLIS_FF_Q.DI
cmx_link_tx_core      4   201.69  replay.link_crc_state_TRELLIS_FF_Q_20.DI
link_ooc: 5 runs below 200 MHz
```

| Run | RTL | Transmit, seeds 1 to 4 (MHz) | Receive, seeds 1 to 4 (MHz) |
|---|---|---|---|
| A | before this work | 171.4, 162.0, 166.3, 165.0 | 172.9, 188.1, 197.4, 188.2 |
| B | output register only | 179.9, 185.1, 190.0, 191.9 | as A |
| C | receiver frame watchdogs, boundary and acknowledgement stages | 193.2, 178.9, 203.7, 176.0 | 179.4, 187.3, 178.3, 173.6 |
| D | handshake and restart registered | 179.8, 191.0, 181.0, 188.9 | as C |
| E | source a cycle ahead, LINK CRC over two cycles | 207.4, 195.8, 199.5, 203.3 | as C |
| F | used words, flags after the commit | 197.8, 211.1, 181.1, 194.2 | as C |
| G | first frame cycle, linear LINK CRC | 202.2, 198.1, 197.4, 194.7 | as C |
| H | always-zero LINK fields masked, committed | 200.0, 202.1, 191.1, 201.7 | as C |

| Unit | Before (run A) | After (run H) | 150 MHz | 200 MHz |
|---|---|---|---|---|
| receive fabric | 172.9 to 197.4 MHz | 173.6 to 187.3 MHz | met | missed |
| transmit fabric | 162.0 to 171.4 MHz | 191.1 to 202.1 MHz | met | met on seeds 1, 2 and 4, missed on seed 3 |

The transmit fabric meets 200 MHz on three of the four placements. Seed 3 stops at 191.1 MHz on the test of whether the acknowledged head has passed the read pointer, a 12-bit subtract and compare from `head` into `lagging`:

```
Info:   clk-to-q  0.40  0.40 Source replay.head_TRELLIS_FF_Q.Q
Info: 1.75 ns logic, 3.48 ns routing
Info:      setup  0.00  5.23 Source replay.lagging_TRELLIS_FF_Q.DI
```

The LINK CRC parity trees are the limit on the other three seeds, at 4.95 to 5.00 ns with five LUT levels where three would do.

The receive fabric was not a target of this work. Its limit is still the training state machine (sweep scoring, deskew and state decode, 6 LUT levels), and the frame watchdogs added in run C moved its placements from 172.9 to 197.4 MHz to 173.6 to 187.3 MHz. No watchdog register is on a worst path.

## Crossings cleared by the all reset

Commit 8935361 made the source registers of the rx and tx crossings, and the deframer's decision and staging write enable, clear asynchronously on the all reset. We ran `make ooc-link` on that commit and on dd2f3a0 before it. The target now runs one direction at a time, so that at most four nextpnr processes share the machine. The transmit side of 8935361 also holds the replay fix of commit 0f44264, which dd2f3a0 does not.

| Unit | dd2f3a0, seeds 1 to 4 (MHz) | 8935361, seeds 1 to 4 (MHz) |
|---|---|---|
| receive fabric | 212.5, 208.5, 213.1, 211.4 | 226.7, 212.0, 219.0, 214.1 |
| transmit fabric | 224.7, 218.8, 205.0, 210.0 | 214.0, 213.2, 216.8, 215.1 |

Both directions meet 200 MHz on all four seeds. The worst receive path (seed 2) ends in `train.spread_fits` with 1.29 ns of logic and 3.42 ns of routing, and the worst transmit path (seed 2) ends in the replay CRC. No register made asynchronous here is on a worst path. Size is unchanged within a few cells: receive 2,723 LUT4 (2,707 before) and 1,945 flip-flops, transmit 1,669 LUT4 (1,674) and 1,455 flip-flops, from the seed 1 logs.

## Receive paths for the whole image

In the routed image of commit 410e624 (`runs/pnr-routed.md`) the rx clock stops at 116.7 to 128.7 MHz. On seeds 1, 3 and 4, whose logs we read, the limiting path leaves a deframer register, passes the two link LUTs that form the take (CRC halves, sequence test, drain toggle, class and queue ready) and ends in the command queue's room adder in the core, 7.77 to 8.57 ns with 5.6 to 6.6 ns of routing. Seed 4:

```
Info:   clk-to-q  0.40  0.40 Source link_rx.core.deframer.crc_low_ok_TRELLIS_FF_Q.Q
Info:    routing  2.79  3.85 Net link_rx.core.sync_drained.q_LUT4_D_Z[1] (42,36) -> (101,35)
Info:    routing  1.05  5.07 Net link_rx.core.deframer.slot_held_LUT4_B_Z_LUT4_D_Z[1] (101,35) -> (117,35)
Info: 1.98 ns logic, 6.59 ns routing
```

On seeds 3 and 4 the tx clock stops at the register credits from the mgmt unit, decoded from Gray code in a chain of seven LUTs and subtracted into `grant_reg` in the same cycle, 7.68 and 7.72 ns.

Neither path shows out of context, because the queue and the mgmt crossing lie outside the link. For the fabric itself we raised the target to 260 MHz (`LINK_OOC_FREQ=260`, which gives the same placements as 200 MHz) and listed the LUT depth of every endpoint of the netlist. Run I stops at `word_ones` (the deskew select of each lane's ones flag and the AND of eight lanes), `train.spread_fits` (a subtract and compare per lane) and `deframer.kind` (the transaction class), each five LUT levels with 3.1 to 3.4 ns of routing. The listing also showed the retrain reset ORed with the all reset into one net of about 900 loads, which synthesis gated into data inputs in places.

| Path | Fix | Commit |
|---|---|---|
| take into the core queues | terms known at the CRC word registered with it (`go_command`, `go_write`, `go_register`), so `cmd_valid`, `slot_ready` and `reg_req_valid` are each one LUT of three registers and the queue's ready; expected number and counts move a cycle after the take, from its register, and the sequence tests take the number one past it for a take in the header's cycle or the one before | e360be4 |
| drain flag into the take | registered | e360be4 |
| retrain reset | twelve registered copies (eight lanes, two deskew halves, TS checker, deframer), set by the all reset, kept apart with `(* keep *)` | e360be4 |
| `word_ones` | each lane's flag registered with the word, their AND ready with `word_late`, frame start one AND of two registers | e360be4 |
| class, lengths, opcode | one-hot class from decodes made in the input stage | e360be4 |
| CRC part of each word, frame state | part formed from two half-word parts a stage earlier, frame state strobes registered | e360be4 |
| sequence tests | equality in halves, tested on every word and kept at the header | e360be4 |
| eye check, field pairs, centring, retrain count | `since` counts as flags, field pairs in halves with field B's test made at TS7, moves from a registered turn and a nonzero flag per lane, retrain trigger registered | e360be4 |
| acknowledgement into the tx FIFO | `ack_valid` one LUT of registers | 66c2a74 |
| training transitions | exits on a count decoded with their state a cycle early | 66c2a74 |
| deskew spread | thermometer code of each lane's offset, OR for the latest and AND for the earliest, instead of the eight-cycle scan | 66c2a74 |
| frame CRC | the header steps from CRC_INIT again, so the loop's input is the parity alone and hold and clear go to enable and reset | 66c2a74 |
| register credits to tx | registered before the grant subtract | 66c2a74 |

The decision is still made in the cycle after the CRC word. The counts to tx, the retrain count and the start of a retrain each come a cycle later, the rx reset reaches its registers a cycle after the training state machine asserts it, and the register credits are a cycle older. `make test-link`, `make test-link-planted` and `make lint-rtl` pass on both commits, and so do the cases of `test-top`, `test-top-errors`, `test-top-reset-kept` and `test-top-reset-all`.

| Run | Commit | Receive, seeds 1 to 4 (MHz) | Transmit, seeds 1 to 4 (MHz) |
|---|---|---|---|
| I | d153335, before | 226.7, 212.0, 219.0, 214.1 | 219.2, 222.8, 224.0, 233.1 |
| J | e360be4 | 244.5, 252.9, 257.0, 250.8 | as I |
| K | 66c2a74 | 247.2, 241.3, 249.5, 237.8 | 208.2, 220.4, 214.3, 231.7 |

Run J meets 250 MHz on three seeds. Run K, which adds the port and credit fixes for the image and the training changes, meets it on none, best 249.5 MHz. The seeds move by up to 13 MHz between revisions that change a few dozen cells, and the worst path of every run from J on is four LUT levels with 2.8 to 3.2 ns of routing (the CRC loop, field pairs, sequence test, training state, thermometer). Synthesis maps with `abc9 -W 300`, which reports for run K

```
ABC: A:  Del = 2136.00.  Ar =    2232.0.  Edge =     7148.  Cut =    74327.  T =     0.04 sec
ABC: Mapping (K=4)  :  lut =   2230  edge =    7133  lev =    4 (0.49)  levB =    8  mem = 0.10 MB
```

Its delay target is that of the slowest cone, carry chains included, and area recovery deepens every other cone up to it, so cones that fit in three LUTs come out four deep. Kept nets on the partial parities of the CRC loop, the CRC compare on a carry chain, and a tighter `abc9 -D 1400` (the target stays at 2136) did not change that in study runs. At 250 MHz four levels leave about 2.9 ns for five nets, so the figure follows the placement.

Transmit moves down by 1.4 to 11.0 MHz in run K, where the only change is the credit register (eight flip-flops). Its worst path on seed 1 ends in the output slot index of commit d153335.

Size from the seed 1 logs of run K: receive 2,919 TRELLIS_COMB and 2,091 flip-flops (run I: 2,929 and 1,945), transmit 1,781 and 1,469 (1,765 and 1,461).

Not checked:

- The whole image was not placed and routed with these commits. The shorter take and credit paths are read from the RTL, the netlist and the old routed reports, not measured.
- Runs out of context do not time the ports, so the port strobes into the core queues are seen only in the netlist.
- Run I is `make ooc-link LINK_OOC_FREQ=260` on the tree of d153335, runs J and K are `make ooc-link`. The study runs between them were made on working-tree revisions and are not reproducible.
- The top-level cases ran on a working tree that also held uncommitted changes of the compression engine.

## Runs L and M

Run L is `make ooc-link` inside `make full` on commit b6dcb9d, which keeps a second copy of the deframer's CRC result for the link state and keeps every reset synchronizer through synthesis. Receive reached 251.1, 256.1, 240.7 and 248.5 MHz, transmit 209.3, 203.7, 198.3 and 208.4 MHz, so the target fails on seed 3 of transmit. Its path runs from the replay framer's `at_last` register through the priority chain that picks the frame word (header, word 0, zero at the CRC position, output slot word or word 1) into the CRC step, five LUTs and 75% routing:

```
Info:   clk-to-q  0.40  0.40 Source replay.at_last_TRELLIS_FF_Q.Q
Info:    routing  1.09  4.74 Net replay.next_word[18] (36,8) -> (29,7)
Info:      setup  0.00  5.04 Source replay.crc_TRELLIS_FF_Q_17.DI
Info: 1.29 ns logic, 3.75 ns routing
```

The sources are exclusive, so commit b5aae74 writes the word as an AND-OR of registered selects. The output slot and word 1 selects are decoded a cycle ahead from the next values of the position flags. In the preparing cycle they still see the previous frame's slotted flag, where the word is not used, because the first selecting cycle loads the CRC register from CRC_INIT and the header. `make test-link`, `make test-link-planted` and the top-level reset cases pass. Run M is `make ooc-link` on the tree of b5aae74, before its commit, and `make full` on the commit gave the same figures:

| Run | Commit | Receive, seeds 1 to 4 (MHz) | Transmit, seeds 1 to 4 (MHz) |
|---|---|---|---|
| L | b6dcb9d | 251.1, 256.1, 240.7, 248.5 | 209.3, 203.7, 198.3, 208.4 |
| M | b5aae74 | 251.1, 256.1, 240.7, 248.5 | 212.1, 201.5, 230.2, 223.4 |

Both directions now meet 200 MHz on every seed. Transmit seeds 1, 2 and 4 are limited by the reset of the source word register (`src_word1`, 4.96 ns on seed 2), which leaves 1.5 MHz on seed 2.

## Runs N, O and P

Run N is `make ooc-link` on commit 81430fa and run O on commit 36c46a4. Commit 81430fa gives the deframer's port copy of the CRC result its own kept block. In run M synthesis had merged it into the state's copy, which was the only one kept, and seed 1 of the whole image then failed rx from that one register into the link state and the command queue (`runs/pnr-routed.md`). Both commits also change the crossing FIFO, which is in the transmit core (`runs/core-ooc.md`, runs GG and HH).

| Run | Commit | Receive, seeds 1 to 4 (MHz) | Transmit, seeds 1 to 4 (MHz) |
|---|---|---|---|
| N | 81430fa | 234.7, 239.4, 240.8, 248.1 | 202.9, 220.9, 214.8, 220.0 |
| O | 36c46a4 | 234.7, 239.4, 240.8, 248.1 | 231.2, 222.3, 213.8, 202.8 |
| P | 161c34d | 255.5, 226.4, 239.6, 244.8 | 231.2, 222.3, 213.8, 202.8 |

Both directions meet 200 MHz on every seed. Receive loses up to 17 MHz against run M, because the second register now has its own comparison. Its worst path on seeds 1, 2 and 4 ends at `crc_high_ok`. Transmit seed 4 of run O is limited by the replay buffer's read pointer (4.93 ns). Run P is `make ooc-link` inside `make full` on commit 161c34d, which gives the training state machine its own reset copy and the clock-lost level one more register. Receive changes with the new netlist and transmit, which has neither change, repeats run O.

## Runs Q and R

Commit 8d580ab masks the started and ready bits of the TS with the drawn flag in the transmitter, two gates at the input of the TS flag register. Run Q is `make ooc-link` on it. Receive, whose netlist did not change, repeats run P, but transmit seed 3 fell to 193.05 MHz. Its path runs from the restart register through the replay scheduler's clear into the read pointer, four LUTs with 78% routing, and seeds 1 and 4 end on the same clear:

```
Info:   clk-to-q  0.40  0.40 Source restart_TRELLIS_FF_Q.Q
Info:    routing  1.02  1.42 Net drain_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (63,6) -> (50,6)
Info:    routing  1.41  4.39 Net src_start_LUT4_Z_C_LUT4_D_Z[1] (62,9) -> (46,11)
Info:      setup  0.00  5.18 Source replay.rd_ptr_TRELLIS_FF_Q_7.DI
Info: 1.12 ns logic, 4.07 ns routing
```

The clear is the OR of the all reset, the restart pulse and the frame mode, and both registers also drive the rest of the transmitter. Commit 21c39e9 gives the replay scheduler its own kept copies of the restart pulse and the frame mode. A first try kept only the copies, and synthesis merged the restart register into its copy (seed 2 then reached 199.96 MHz on the same clear, not committed). The original restart register is now kept as well, and run R is `make ooc-link` on 21c39e9:

| Run | Commit | Receive, seeds 1 to 4 (MHz) | Transmit, seeds 1 to 4 (MHz) |
|---|---|---|---|
| P | 161c34d | 255.5, 226.4, 239.6, 244.8 | 231.2, 222.3, 213.8, 202.8 |
| Q | 8d580ab | 255.5, 226.4, 239.6, 244.8 | 207.8, 222.1, 193.1, 200.8 |
| R | 21c39e9 | 255.5, 226.4, 239.6, 244.8 | 205.6, 222.3, 225.5, 213.9 |

Both directions meet 200 MHz on every seed of run R. Transmit seed 1 ends on the reset of the source word register from `retrain_pending` (4.86 ns), as in run M. The transmit fabric of run R is 1,820 TRELLIS_COMB and 1,478 flip-flops on seed 1. `make test-link`, `make test-link-planted` and the top-level reset cases pass on 21c39e9 (`runs/link-test.md`). The whole image was not placed and routed with these commits.

## Size

From run H: receive 2,892 TRELLIS_COMB and 1,766 flip-flops, transmit 1,972 TRELLIS_COMB, 1,374 flip-flops, 3 TRELLIS_RAMW and 5 DP16KD. The 4,864 LUT4 and carry halves are 22% above the estimate of 4,000 for the link (run A: 4,956).

## Not checked

- Runs B to G were made on revisions between the commits and are not reproducible from the tree. Run H is `make ooc-link` on the committed RTL.
- `cmx_dpram_reg` is simulated by its behavioural model only. No DP16KD model with the output register is in the repository, so the synthesized netlist of the block was not simulated, and the match between the model and the primitive rests on the primitive's documented behaviour and on the address layout that Yosys itself uses for inferred blocks (address in bits 13:3 for 9 bits, 13:4 for 18 bits).
- Crossing paths are reported by nextpnr but not bounded, because its false-path constraint does nothing. The routed delays of the crossings are for the top-level runs.
- The gearboxes, ECLKSYNCB, CLKDIVF and DELAYF are not in these runs. Their placement on the side banks belongs to the full design.
