# First routed image since the engines' masks moved into logic

With the comparators' valid step in logic (`runs/engine-legalisation.md`) the whole image places with both of nextpnr's analytic placers and routes. These runs used the netlist of commit 5e5b4f1 (`make synth`, Yosys 0.69, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 with `constraints/cmx.lpf`. The machine was shared with the runs below and with simulation, at a load of 8 to 17 on 15 cores.

## Fill

```
Info: 	          TRELLIS_FF:   48633/  83640    58%
Info: 	        TRELLIS_COMB:   72138/  83640    86%
Info: 	              DP16KD:      82/    208    39%
```

Against the netlist of `runs/pnr-image.md`, each compression engine grew by about 2,600 LUTs for the mask and the group select and lost 4,000 flip-flops, and the core grew from 9,692 to 10,417 LUTs with the staged storage unit and its hold registers, which no whole-image synthesis had seen before.

## Runs

| Run | Placer | Regions | Outcome |
|---|---|---|---|
| seed 1 | static (`make pnr-seeds`) | none | placed in about 25 minutes, routed in about 90 minutes, timing failed |
| seeds 2 to 4 | static | none | placed, stopped while routing to free cores |
| HeAP seed 1 | HeAP, 2 threads | none | placed in 602 s, stopped while routing; repeated with `--no-route` (placed in 498 s) |
| floorplan seeds 1 to 4 | HeAP, 2 threads | the plan of the specification, lowest headroom 1.13 | first HeAP iteration 368 to 510 s, legal wirelength 3.45 million against 1.24 million spread; the second iteration did not end in 35 to 45 minutes, stopped |
| grown floorplan seeds 1 and 2 | HeAP, 2 threads | the same plan, each rectangle 3 tiles larger on every side, overlapping | the same: 393 and 476 s for the first iteration, no end of the second in 30 minutes, stopped |
| engine regions seed 1 | HeAP, 2 threads | the two compression engines only, the rest free | `ERROR: Unable to find legal placement for all cells` within 15 minutes |

The floorplan runs show that at 86% of the logic cells the regions leave HeAP's legaliser too little room. Each engine alone legalises in its region, but with free cells beside it the free cells take sites inside the engine's rectangle. The committed flow therefore stays with the static placer and no regions.

## Clocks

The placer's estimates after placement, and the routed seed 1, in MHz:

| Clock | Required | static 1 | static 2 | static 3 | static 4 | HeAP 1 | static 1 routed |
|---|---|---|---|---|---|---|---|
| core | 90.00 | 47.53 | 68.25 | 38.06 | 52.65 | 45.14 | 67.10 |
| mem | 133.33 | 82.07 | 80.03 | 79.10 | 81.54 | 93.94 | 101.14 |
| rx | 150.00 | 81.84 | 86.81 | 83.61 | 95.39 | 87.24 | 110.61 |
| tx | 150.00 | 132.68 | 117.04 | 116.24 | 84.14 | 103.55 | 137.25 |
| mgmt | 50.00 | 101.82 | 102.47 | 100.55 | 77.68 | 101.93 | 101.93 |
| ref | 25.00 | 127.73 | 139.92 | 135.23 | 80.13 | 129.32 | 126.90 |

The routed seed 1 has no hold violation (`hold violations after routing: 0` in the summary). Four clocks miss.

## Limiting paths of the routed seed 1

Core, 14.90 ns. The path runs from the storage reset through the record port of compression engine 1 into the scheduler's record capture, and the scheduler's logic was placed on both sides of the engine:

```
Info:   clk-to-q  0.40  0.40 Source resets.storage_reset_TRELLIS_FF_Q.Q
Info:    routing  3.49  5.51 Net rst_core (116,53) -> (82,16)
Info:      logic  0.18  5.69 Source core.sched.compress[1].engine.merge.queue.0.10_DO_LUT4_Z.F
Info:    routing  3.51  9.76 Net core.sched.order_count[1]_TRELLIS_FF_Q_1_DI_LUT4_Z_C[1] (82,16) -> (108,66)
Info:    routing  3.53  13.47 Net core.sched.order_count[1]_TRELLIS_FF_Q_1_DI_LUT4_Z_C_LUT4_D_Z[1] (108,66) -> (82,17)
Info:      setup  0.29  14.90 Source core.sched.wr_state[1]_TRELLIS_FF_Q_1.LSR
Info: 1.94 ns logic, 12.96 ns routing
```

The out-of-context runs of the core replace the engines by registers, and those of the engine leave its ports unconstrained, so neither saw this path.

Mem, 9.89 ns. Channel A's write data leave the record buffer block RAM without an output register (4.10 ns clock to output) and cross the die to the DQ output registers:

```
Info:   clk-to-q  4.10  4.10 Source core.write_copy[0].engine[0].ram.mem.0.0.DOA3
Info:    routing  3.07  8.97 Net sdram_a.pads.dq_out_LUT4_Z_5_D[2] (46,21) -> (6,2)
Info:      setup  0.10  9.89 Source sdram_a.pads.g_dq[3].pad$IOL.TXDATA0
```

Rx, 9.04 ns. The command queue's fill test (the synchronized read pointer through a subtract) decides the deframer's take, which writes the same queue. Tx, 7.29 ns. The command credit count is decoded from Gray code by a chain of seven exclusive ORs in the tx domain and feeds the grant subtract.

## Fixes for the next run

| Path | Fix | Latency |
|---|---|---|
| core: engine record port | a two-word register slice between each compression engine and the record capture (`cmx_reg_slice`) | one core cycle a record |
| mem: record buffer to channel A pads | channel A takes the extra stage that channel B already has | one mem cycle on every channel A access |
| rx: command queue fill test | the FIFO's room flag is computed a cycle early and registered, with the same value as before | none |
| tx: credit decode | the two credit counts from the core are decoded into a register (`REGISTERED` of `cmx_gray_sync`) | one tx cycle, which only makes the credits look fewer |

The fixes moved the timing of the top-level case `reset_all` (seed 15) so that a command of channel B was in its pad pipeline when the all reset arrived. It reached the part at the next edge, and the top-level bench, which restarted its part model at the reset's rising edge, counted it as a command inside the power-up wait. The controller's own testbench already lets the commands in the pad pipeline reach the part in the first four clocks of a reset, and the top-level bench now restarts its models after four edges as well. A gate that turned the command into a NOP during reset was tried first and broke the controller testbench's mid-traffic reset at a 3.5 ns clock path (a write left without its data), so it was taken out.

## Run of commit 410e624

`make pnr-seeds` on the netlist of commit 410e624, which has the four fixes above (72,294 LUT cells, 48,853 flip-flops), seeds 1 to 4 side by side, started at a machine load of about 10. The placer's estimates after placement, in MHz, against those of 5e5b4f1:

| Clock | Required | 1 | 2 | 3 | 4 | 5e5b4f1, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core | 90.00 | 62.51 | 67.94 | 65.88 | 55.69 | 47.53, 68.25, 38.06, 52.65 |
| mem | 133.33 | 104.14 | 98.01 | 96.06 | 84.45 | 82.07, 80.03, 79.10, 81.54 |
| rx | 150.00 | 91.13 | 85.35 | 92.17 | 86.26 | 81.84, 86.81, 83.61, 95.39 |
| tx | 150.00 | 112.07 | 85.47 | 102.93 | 131.39 | 132.68, 117.04, 116.24, 84.14 |
| mgmt | 50.00 | 104.77 | 82.87 | 81.99 | 104.40 | 101.82, 102.47, 100.55, 77.68 |
| ref | 25.00 | 98.73 | 93.57 | 131.94 | 116.37 | 127.73, 139.92, 135.23, 80.13 |

The core estimate rose on three seeds of four and the mem estimate on all four, and no clock reaches its target.

The router took 2,825, 2,198 and 3,261 s on seeds 1, 2 and 4, and seed 3 ended last. After routing, in MHz:

| Clock | Required | 1 | 2 | 3 | 4 | 5e5b4f1, seed 1 |
|---|---|---|---|---|---|---|
| core | 90.00 | 80.21 | 87.33 | 88.01 | 79.54 | 67.10 |
| mem | 133.33 | 100.03 | 98.16 | 101.07 | 99.02 | 101.14 |
| rx | 150.00 | 128.73 | 119.93 | 125.49 | 116.74 | 110.61 |
| tx | 150.00 | 125.31 | 123.58 | 130.24 | 129.45 | 137.25 |
| mgmt | 50.00 | 113.39 | 99.22 | 101.81 | 113.06 | 101.93 |
| ref | 25.00 | 112.30 | 107.34 | 130.60 | 121.95 | 126.90 |

No seed has a hold violation. The slice took the record port off the core's worst path, and the core now misses by 2% on seed 3 and 3% on seed 2. Its limiting paths are the compression engine's run test and lowest-index choice (12.47 ns on seed 1, 11.45 ns on seed 2, the loops that reached 127 to 143 MHz out of context) and, on seed 4, the scheduler's output-slot release (12.57 ns):

```
   11.45  $glbnet$clk_core
          core.sched.compress[0].engine.matcher[0].stream.vector.copy[8].restart_q_TRELLIS_FF_Q_15.Q -> core.sched.compress[0].engine.matcher[0].stream.vector.copy[8].run_on_q_TRELLIS_FF_Q.DI
   10.19  $glbnet$clk_mem
          sdram_a.rdata_id_TRELLIS_FF_Q_1.Q -> core.dispatch_a.outstanding_TRELLIS_FF_Q_4.DI
    8.09  $glbnet$clk_tx
          core.output_slot[0].ram.mem.0.0.DOB10 -> link_tx.core.replay.slot_word_TRELLIS_FF_Q_28.DI
```

The mem clock is now limited on every seed by the read return of a controller into the core's dispatch (the read tag through the last-word test into the outstanding count, 10.0 to 10.2 ns, 70% routing). The tx clock is limited by an output slot block RAM, read without an output register (4.1 to 4.3 ns clock to output), into the replay buffer of link transmit. The rx clock is limited inside link receive (the deframer and the training counters, 7.8 to 8.3 ns, up to 86% routing). Each of these is a next fix: a register on the read return before the dispatch, output registers on the output slot RAMs, and a tighter link receive.

The routed seed 2, each tile coloured by its unit:

![placement of the routed seed 2 of 410e624](pnr-routed-410e624.png)

The rates of this commit missed (`runs/rates.md`, run G): the spread case wrote 320.0 MB/s, just under the target, because channel A's extra stage adds a mem cycle to every map read. Commit 291e6b5 takes channel A's stage out again, so the mem path from the record buffer to channel A's pads is open once more, and that commit was not placed. Its rates pass, with the spread case at 320.8 MB/s of writes (`runs/rates.md`, run H).

A later `make cdc-check` on the routed seed 2, run from the tree of commit 291e6b5, found that tree's RTL newer than the netlist, synthesized it again and started placing seed 2 over the routed one, and was stopped. Its routed netlist and configuration were left untouched, and `ecppack --compress` packed that configuration into a 1.6 MB bitstream, but the log and summary of seed 2 were overwritten and the crossing check of 410e624 was not made. The seed 2 figures above were read from its summary before that.

## Run of commit d153335

Commit d153335 has the controller's early write pull with its write data register and last-word flags, and the output slots read through the block RAM output register (`runs/rates.md`, run I, for the rates). `make pnr-seeds` from a clean worktree of that commit, 72,045 LUT cells (86.1%) and 48,887 flip-flops, seeds 1 to 4 side by side, 90 minutes in all (synthesis 14, placement about 24, routing 50 to 55). After routing, in MHz:

| Clock | Required | 1 | 2 | 3 | 4 | 410e624, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core | 90.00 | 84.70 | 92.85 | 94.46 | 93.91 | 80.21 to 88.01 |
| mem | 133.33 | 124.72 | 127.89 | 128.21 | 134.68 | 98.16 to 101.07 |
| rx | 150.00 | 136.65 | 127.91 | 114.34 | 122.73 | 116.74 to 128.73 |
| tx | 150.00 | 148.13 | 140.81 | 143.18 | 134.34 | 123.58 to 130.24 |
| mgmt | 50.00 | 111.47 | 116.35 | 112.59 | 114.72 | 99.22 to 113.39 |
| ref | 25.00 | 135.69 | 125.23 | 126.61 | 140.13 | 107.34 to 130.60 |

No seed has a hold violation. The core meets its clock on seeds 2 to 4 and mem on seed 4. `make timing-endpoints` (`runs/timing-endpoints.md`) listed every failing endpoint of each seed:

| Seed | core | mem | rx | tx | Where they start and end |
|---|---|---|---|---|---|
| 1 | 37 | 4 | 94 | 4 | core: the all-reset net into the scheduler (36); mem: channel B's bank command proposal (3), a record buffer into channel A's write data register (1); rx: the deframer's take into the command queue (68) and inside link receive (26) |
| 2 | 0 | 20 | 92 | 12 | mem: channel B's record buffer into its write data register (19) and the pull address back (1); rx: take into the register request FIFO (65) and inside link receive (27); tx: the register credits from mgmt into the grant (9) |
| 3 | 0 | 3 | 188 | 3 | mem: a record buffer into channel A (1), channel B's proposal (2); rx: take into both queues (141), inside link receive (46) |
| 4 | 0 | 0 | 185 | 15 | rx: take into both queues (137), inside link receive (46); tx: register credits into the grant (12) |

Every clock that missed did so by less than 10%. The limits:

- Core, seed 1, 11.81 ns: the all reset of the core is used as logic in the engines and the scheduler, and synthesis shared those terms between them, so one path went from the reset through a LUT of compression engine 0, the input buffer enable of engine 1 and the decoder start into `order_count`, 86% routing.
- Mem: the record buffers sat in the top block RAM row 20 to 25 columns from the middle of their channel's DQ pads, and a read leaves a block RAM without output register 4.26 ns after the clock. Channel B's bank command proposal is eight LUT levels, stretched because its command pins are on the bottom edge and its data on the top.
- Rx and tx: the strobes of the deframer into the command queue and the register request FIFO, and the Gray decode of the register credits before the tx grant. Commits e360be4 and 66c2a74 make those strobes one LUT of registers and register the credits (`runs/link-ooc.md`, runs J and K).

Commit 604ce95 ties each channel's two record buffers to the top block RAM row within two columns of the middle of its DQ pads (`flow/anchor.py`).

A trial placed the same netlist with the static placer and regions for link receive and transmit alone (`flow/floorplan.py --only link_rx,link_tx`, seed 1). It routed to core 85.29, mem 143.88, rx 95.94 and tx 141.06 MHz. Receive got worse, because its region of 12 columns at the left edge put the deframer 60 columns from the register request FIFO and the command queue (10.42 ns), so link regions were not taken into the flow.

The routed seed 1 of d153335, each tile coloured by its unit:

![placement of the routed seed 1 of d153335](pnr-routed-d153335.png)

## Run of commit 604ce95

Commit 604ce95 adds to d153335 the link's one-gate strobes into the core queues and registered register credits (`runs/link-ooc.md`, runs J and K), the compression engine's quad run test (`runs/compress-ooc.md`, run M) and the anchored record buffers. `make pnr-seeds` from a clean worktree of that commit, 71,399 LUT cells (85.4%), seeds 1 to 4 side by side, 76 minutes in all. `flow/anchor.py` put the four record buffers at X22, X24, X100 and X102 of row 22, and the routed design has them there. After routing, in MHz:

| Clock | Required | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| core | 90.00 | 98.56 | 101.90 | 100.00 | 100.10 |
| mem | 133.33 | 122.68 | 144.59 | 131.01 | 142.11 |
| rx | 150.00 | 160.57 | 167.36 | 150.47 | 180.41 |
| tx | 150.00 | 143.45 | 136.22 | 149.45 | 155.30 |
| mgmt | 50.00 | 115.18 | 109.12 | 111.51 | 109.40 |
| ref | 25.00 | 116.54 | 130.36 | 107.89 | 111.81 |

No seed has a hold violation. Seed 4 meets every clock. The core and rx clocks are met on every seed, and no failing endpoint is left in the record buffer paths or the link's strobes. What fails:

| Seed | mem | tx | Cause |
|---|---|---|---|
| 1 | 7 | 1 | channel B's and A's bank command proposal (8.15 and 7.53 ns), the mem reset net into channel B's bank timers (7.68 ns, 88% routing); the Gray decode of the taken count |
| 2 | 0 | 12 | Gray decodes of the command credits, the taken count and the retrain count (up to ten LUTs in a chain), and the link's pop into the completion queue's head register (6.73 ns) |
| 3 | 5 | 2 | the mem reset net into channel B (4), channel B's proposal (1); the Gray decode of the retrain count |

Synthesis had merged the two mem reset synchronizers (the crossings' and the controllers') into one flip-flop, because both sample the all reset on the mem clock. Commit 8556593 builds the last stage of the mem reset once for the crossings, the dispatchers and each controller, writes the controller's bank protection as an OR per bank (the indexed writes of a loop over the queue gave a chain), and decodes Gray counts as XORs of kept runs of four bits (two LUT levels up to 16 bits). It also has the core's per-unit reset copies (`runs/core-reset-copies.md`).

`make cdc-check` with the routed seed 4 passed: 724 paths between domains, the 20 clock pairs of nextpnr's report agree with the tables, and the tightest bounded crossing is the completion queue at 3.72 ns against 6.67 ns. `ecppack --compress` packed seed 4 into a 1.6 MB bitstream and `make pnr-seeds` packed seed 1 (not committed). The run met every clock on one seed only, which is short of the release rule of the committed seed and one other.

The routed seed 4 of 604ce95:

![placement of the routed seed 4 of 604ce95](pnr-routed-604ce95.png)

## Run of commit 8556593

Commit 8556593 adds to 604ce95 the mem reset built per user, the bank protection as an OR per bank and the two-level Gray decodes. `make pnr-seeds` from a clean worktree of that commit, 71,592 LUT cells (85.6%), seeds 1 to 4 side by side. After routing, in MHz:

| Clock | Required | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| core | 90.00 | 101.20 | - | 111.45 | 107.53 |
| mem | 133.33 | 147.84 | - | 152.16 | 146.31 |
| rx | 150.00 | 134.75 | - | 137.31 | 138.81 |
| tx | 150.00 | 169.95 | - | 164.85 | 171.67 |
| mgmt | 50.00 | 120.13 | - | 119.22 | 106.29 |
| ref | 25.00 | 128.62 | - | 98.06 | 107.40 |

Seed 2 was still routing after 111 minutes, with 23,649 wires overused, and was stopped when the run of the next commit needed its core. No seed has a hold violation. The mem and tx clocks, which failed on three seeds of 604ce95, are met on every seed, and no failing endpoint is left in the SDRAM controllers or the Gray decodes. rx fails on every seed (`make timing-endpoints`):

| Seed | rx endpoints failing | Cause |
|---|---|---|
| 1 | 11 | the deframer's CRC result into the link state (7.42 ns, 83% routing); the rx all reset into the training state machine (6.86 ns) |
| 3 | 31 | the rx all reset into the link's error counter and mgmt's counter crossings (7.28 ns, 91% routing) |
| 4 | 9 | the rx all reset into mgmt's clock monitor (7.20 ns, 91% routing); the CRC result through the take into the sequence tests (7.11 ns) |

The reset paths run from one flip-flop, `core.command_queue.sync_to_wr.rst`, which synthesis had made of the receiver's own reset synchronizer and the rx all reset of `cmx_resets`, because both sample the all reset on the rx clock. Its net reached from the receive pins to the counters beside mgmt on the far side, 6.1 to 6.6 ns of routing. The CRC result had one register pair for the port strobes into the core's queues and for the link's own state, and the two sit far apart once placed.

Commit b6dcb9d keeps every reset synchronizer through synthesis and builds the rx all reset's last stage once for the core's crossings and once for mgmt's, so that the receiver, the core and mgmt each have their own net. The deframer keeps a second copy of the CRC comparison for the link state. The commit also has the core timing of `runs/core-ooc.md`, run EE, the drain bound of a storage reset and the flash loader's busy level through a mgmt reset.

## Run of commit b5aae74

Commit b5aae74 adds to 8556593 the fixes above for rx, the replay framer's AND-OR select, the core timing of run EE (`runs/core-ooc.md`), the drain bound of a storage reset and the flash loader's busy level through a mgmt reset. `make full` from a clean worktree of that commit, with `make pnr-seeds` on seeds 1 to 4 side by side. Synthesis took 19 minutes, and seeds 4, 2, 1 and 3 finished place and route 59, 70, 83 and 114 minutes after it, with the machine shared with the rest of `make full` and a CI run. 71,535 LUT cells (85.5%) and 47,635 flip-flops (57.0%) after packing. After routing, in MHz:

| Clock | Required | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| core | 90.00 | 96.12 | 116.85 | 108.28 | 106.59 |
| mem | 133.33 | 135.83 | 141.70 | 146.13 | 151.01 |
| rx | 150.00 | 117.81 | 155.23 | 159.46 | 164.02 |
| tx | 150.00 | 143.95 | 161.63 | 162.58 | 170.01 |
| mgmt | 50.00 | 108.97 | 117.14 | 117.80 | 118.95 |
| ref | 25.00 | 97.15 | 98.44 | 125.74 | 121.23 |

Seeds 2, 3 and 4 meet every clock, and no seed has a hold violation. `make timing-endpoints` finds no failing endpoint on seeds 2 and 4. Commit cc83906 makes seed 4 the committed seed, the one with the widest margin on its tightest clock (mem, 13%), so the release rule of the committed seed and one other is met, by seed 4 and by seeds 2 and 3. The four seeds are those of `make pnr-seeds` with either default, so the table stands for that commit too.

Seed 1 misses rx by 21 endpoints and tx by 9:

| Clock | Path | Worst | Routing |
|---|---|---|---|
| rx | the deframer's CRC result into its sequence tests, the take and the NAK (5 endpoints) | 8.49 ns | 76% |
| rx | the same register into the write enables of the command queue's RAM (16 endpoints) | 6.83 ns | 82% |
| tx | the link's frame strobe into the enable of the completion queue's read pointer (3) | 6.95 ns | 81% |
| tx | the ACK FIFO's read reset into the replay framer's slot word (6) | 6.84 ns | 82% |

The rx paths show that synthesis merged the two CRC copies of b6dcb9d again. Only the state's copy has `(* keep *)`, so the ports' copy was folded into it and one register drives both the link state and the queue's RAM. Keeping the ports' copy as well would give each its own register.

`make cdc-check` on the routed seed 4 first failed on two ref-to-rx paths: the all reset's assertion into the rx reset copies of b6dcb9d, which synthesis names after the nets they drive (`core.command_queue.sync_to_wr.rst`, `mgmt.link_errors_counter.crossing.src_rst`), so that the check did not know them as reset synchronizer stages. Commit 4d423b1 has the check take every asynchronously set register of `cmx_resets` as one. The check then passed: 739 paths between domains, the 20 clock pairs of nextpnr's report agree with the tables, and the tightest bounded crossing is the completion queue at 3.38 ns against 6.67 ns. `make cdc-check-bad` still fails on the copy with raised delays into the register-credit synchronizer. `ecppack --compress` packed the routed seed 4 into a 1.6 MB bitstream in 5.1 s (not committed).

```
clock             period endpoints failing   worst nextpnr
core              11.111     61257       0   9.382    9.38
mem                7.500      5071       0   6.622    6.63
rx                 6.666      6544       0   6.097    6.10
tx                 6.666      4021       0   5.882    5.88
```

The units alone in the same `make full`: compression engine 140.92 and 148.74 MHz with the static placer and 141.12 and 148.21 MHz with HeAP (120 MHz asked), decompression engine 128.06, 128.09, 134.23 and 136.26 MHz (120), SDRAM controller 193.35, 193.35, 192.75 and 195.50 MHz (180) and 155.79 MHz with its pads placed (133.33), management unit 119.49 MHz (67), link with the figures of run M in `runs/link-ooc.md`, core in `runs/core-ooc.md` (run FF).

`make full` itself ended with three targets failed. `pnr-seeds` failed, because at b5aae74 it failed on any seed that missed; commit c181a44 judges it by the release rule, which `flow/seed_rule.py` finds met on these four folders with seed 4 committed. `core-ooc` failed on its seed 1 (`runs/core-ooc.md`, run FF). The crossing check did not run, because its seed 1 had missed: the top-level make placed and routed seed 1 for the check while `pnr-seeds` placed it too, both writing the same folder. Both runs are of one netlist and seed and nextpnr is deterministic, so the seed 1 figures stand, but its log holds both. Commit f3cdfdb runs the check after `pnr-seeds` in a make of its own. Every other target passed: the rates, the coverage, the four-state run, the netlist smoke test (`runs/netlist-smoke.md`) and each unit alone.

The routed seed 4 of b5aae74, the committed seed:

![placement of the routed seed 4 of b5aae74](pnr-routed-b5aae74.png)

## Run of commit 3a2bf33

Commit 3a2bf33 adds to b5aae74 the crossing FIFO's Gray compares for its room flag and head load, and a kept block for the deframer's port copy of the CRC result (`runs/core-ooc.md`, runs GG and HH). `make full` from a clean worktree of that commit. Synthesis took 19 minutes, and seeds 3, 4, 2 and 1 finished place and route 55, 60, 66 and 97 minutes after it. 71,714 LUT cells (85.7%) and 47,730 flip-flops (57.1%) after packing. After routing, in MHz:

| Clock | Required | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| core | 90.00 | 100.26 | 113.90 | 100.94 | 96.87 |
| mem | 133.33 | 153.47 | 152.98 | 152.16 | 144.30 |
| rx | 150.00 | 159.06 | 162.65 | 142.78 | 140.31 |
| tx | 150.00 | 182.98 | 172.35 | 171.97 | 171.26 |
| mgmt | 50.00 | 123.17 | 120.25 | 130.70 | 115.97 |
| ref | 25.00 | 123.40 | 122.97 | 114.00 | 116.66 |

Seeds 1 and 2 meet every clock, and no seed has a hold violation. Seed 1, which missed rx and tx on b5aae74, now meets both, since the deframer's two CRC registers stay apart. The committed seed 4 misses rx, so `make pnr-seeds` failed by the release rule. `make timing-endpoints` lists two failing rx endpoints on seed 4 and one on seed 3, all in the link's training state machine:

| Seed | Path | Delay | Routing |
|---|---|---|---|
| 4 | the all reset of the rx domain into the reset pins of `above_all` (2 endpoints) | 7.13 ns | 83% |
| 3 | the clock-lost synchronizer's output into the training state | 7.00 ns | 82% |

```
Info:   clk-to-q  0.40  0.40 Source link_rx.core.deframer.rst_TRELLIS_FF_Q.Q
Info:    routing  4.80  5.20 Net rx_rst (104,38) -> (5,25)
Info:      setup  0.29  7.13 Source link_rx.core.train.above_all_TRELLIS_FF_Q_2.LSR
```

Both sources sit on the far side of the device from the training logic at the rx pins. The rx all reset is a single register that also resets the transmit side's rx-domain counters and ACK FIFO, and the synchronizer is placed near its source in the ref domain. Commit 161c34d gives the training state machine a kept reset copy of its own, released a cycle after the all reset, and passes the clock-lost level through one more register after its synchronizer.

`make pnr-seeds` packed the committed seed 4 with ecppack (1.6 MB, not committed), although it misses rx. The crossing check did not run, because it follows a passing `make pnr-seeds`. The other targets of `make full` passed: the rates with the figures of run L, the coverage (95.3% of 3,876 lines), the four-state run, the netlist smoke test (3,405 s) and each unit alone (`runs/core-ooc.md`, run HH seed 1, and `runs/link-ooc.md`, run O).

## Run of commit 161c34d

Commit 161c34d adds to 3a2bf33 the training state machine's own reset copy and the extra clock-lost register. `make full` from a clean worktree of that commit passed every target in 124 minutes, beside a `make ci` of the same commit. Synthesis took 16 minutes, and seeds 1, 2, 4 and 3 finished place and route 52, 68, 75 and 106 minutes after it. After routing, in MHz:

| Clock | Required | 4 (committed) | 1 | 2 | 3 |
|---|---|---|---|---|---|
| core | 90.00 | 109.34 | 97.36 | 111.61 | 114.98 |
| mem | 133.33 | 144.24 | 154.11 | 147.60 | 147.75 |
| rx | 150.00 | 179.86 | 181.36 | 195.12 | 177.34 |
| tx | 150.00 | 169.03 | 161.45 | 170.07 | 160.95 |
| mgmt | 50.00 | 123.23 | 126.52 | 122.53 | 109.66 |
| ref | 25.00 | 119.46 | 105.69 | 102.52 | 114.67 |

Every seed meets every clock with no hold violation, so the release rule is met with the committed seed 4 and all three others. The rx clock gained 17 to 39 MHz over the seeds of 3a2bf33, and the training logic no longer shows among the worst rx paths. The tightest clock of seed 4 is mem, with 8.2% margin, and of seed 1 tx, with 7.6%.

```
  DP16KD                  86 /    208   41.3%
  TRELLIS_COMB         71677 /  83640   85.7%
  TRELLIS_FF           47732 /  83640   57.1%
  TRELLIS_IO             137 /    365   37.5%
seed rule: passed, the committed seed and 3 of 3 others meet every clock
```

`make cdc-check` on the routed seed 4 passed: 739 paths between domains, the 20 clock pairs of nextpnr's report agree with the tables, and the tightest bounded crossing is the completion queue at 3.58 ns against 6.67 ns. `ecppack --compress` packed seed 4 into a 1.6 MB bitstream (not committed).

```
from  to    crossing                                 paths  worst  bound  skew  result
rx    core  command queue                               48   2.52  11.11  0.41  ok
core  tx    completion queue                            54   3.58   6.67  0.36  ok
core  mem   request queue, one a channel                99   1.19   7.50  0.68  ok
mem   core  done queue, one a channel                   40   2.55  11.11  0.44  ok
739 paths between domains, 20 clock pairs agree with nextpnr's report
cdc-check: passed
```

The units alone in the same `make full`: compression engine 140.9 and 148.7 MHz with the static placer and 141.1 and 148.2 MHz with HeAP (120 MHz asked), decompression engine 128.06, 128.09, 134.23 and 136.26 MHz (120), SDRAM controller 193.35, 193.35, 192.75 and 195.50 MHz (180) and 155.79 MHz with its pads placed (133.33), management unit 120.22 MHz (67), link run P in `runs/link-ooc.md`, core seed 1 of run HH in `runs/core-ooc.md`. The rates, the coverage, the four-state run and the netlist smoke test passed, with their records in `runs/rates.md` (run M), `runs/coverage-fourstate.md` and `runs/netlist-smoke.md`.

The routed seed 4 of 161c34d, the committed seed:

![placement of the routed seed 4 of 161c34d](pnr-routed-161c34d.png)

## Crossings and bitstream

`make cdc-check` with the routed seed 1 passed: 724 paths between domains, and the 20 clock pairs of nextpnr's report agree with the tables. The worst data path of a bounded crossing was the core to mem request queue, 4.82 ns against 11.11 ns. `ecppack --compress` packed the routed seed 1 into a 1.6 MB bitstream in 6 s. The bitstream is not committed, and it fails timing.

## Placement

The routed seed 1, each tile coloured by the unit of its cells (compression engines red and orange, core purple):

![placement of the routed seed 1](pnr-routed-placement.png)

## Not run

- Seeds 2 to 4 were not routed, so the routed figures are of one seed.
- The four fixes were not in the netlist of 5e5b4f1. The run of 410e624 has three of them as they stand now and channel A's extra stage, which was taken out again.
- No floorplan run placed, so the floorplan of the specification has no routed result.

## Run of 8d34136: engines on carry chains, storage unit with non-blocking misses

`make full` ran from a clean worktree of commit 8d34136 (`FULL_JOBS` 8, its first run as one make) and took 6,958.7 s, 116 minutes. It failed `pnr-seeds` and `netlist-smoke`, and `full-cdc` was not run because it follows `pnr-seeds`. Every other target passed.

| Clock (MHz) | seed 4 (committed) | seed 1 | seed 2 | seed 3 | asked |
|---|---|---|---|---|---|
| core | 83.06 | 92.66 | 94.22 | 98.60 | 90.00 |
| mem | 112.37 | 127.81 | 134.25 | 138.62 | 133.33 |
| mgmt | 116.66 | 116.73 | 116.14 | 121.26 | 50.00 |
| ref | 120.70 | 125.33 | 129.68 | 126.94 | 25.00 |
| rx | 180.47 | 191.64 | 195.43 | 197.39 | 150.01 |
| tx | 159.11 | 158.15 | 145.01 | 167.67 | 150.01 |
| hold violations | 0 | 0 | 0 | 0 | |

```
seed rule: seed-4 (committed): FAIL on $glbnet$clk_core, $glbnet$clk_mem
seed rule: seed-1 (other): FAIL on $glbnet$clk_mem
seed rule: seed-2 (other): FAIL on $glbnet$clk_tx
seed rule: seed-3 (other): met
seed rule: FAIL, the committed seed misses
```

Only seed 3 meets every clock, so the release rule fails. The image packs into 64,004 of 83,640 logic cells (76.5%) on every seed, against 71,677 (85.7%) on 161c34d, so 7,673 cells were freed, short of the 8,000 asked. The whole-image synthesis gives 59,068 LUTs and 47,120 flip-flops, 86 DP16KD:

| Unit | LUTs | of them CCU2C | flip-flops | EBR |
|---|---|---|---|---|
| core without engines | 11,093 | 764 | 6,744 | 51 |
| compression engine 0 / 1 | 16,045 / 16,057 | 6,276 | 15,031 / 15,032 | 6 |
| decompression engine 0 / 1 | 3,691 | 260 | 1,716 | 8 |
| link rx / tx | 2,607 / 1,792 | 206 / 165 | 2,103 / 1,480 | 0 / 5 |
| mgmt | 1,395 | 204 | 1,328 | 2 |
| SDRAM A / B | 1,326 / 1,334 | 122 / 123 | 930 / 997 | 0 |

The engines were 21,109 and 21,114 LUTs in the synthesis of 80c23aa (`runs/compress-area.md`). The endpoints of the failing seeds were not listed (`make timing-endpoints`), so which paths limit the core and mem clocks of seed 4 is not known from this run. The committed seed was not changed, because no other seed has a second seed meeting every clock beside it.

The netlist smoke test stopped before it built: `flat_refs: dut.mgmt.request_valid is neither a net nor a cell`. A credit check had been put in its own netlist guard inside the port checks' guard, and the reference rewriter ends a guard at its first `endif`. The commit after the merge of the pick order removes the inner guard, and the rewriter then runs on this netlist, but the smoke test itself was not run again.

The other targets of the run:

| Target | Result |
|---|---|
| compression engine alone, static seeds 1 to 4 | 127.0, 124.2, 122.5, 117.2 MHz, three of four at 120 |
| decompression engine alone | 128.06, 128.09, 134.23, 136.26 MHz |
| core alone, seed 1 | core 122.00, mem 183.62, rx 298.06, tx 235.63 MHz |
| SDRAM controller alone | 193.35, 193.35, 192.75, 195.50 MHz; with pads 155.79 MHz |
| rates, seed 1 | random 354.5 / 354.7, corpus 381.2 / 381.2, spread 354.5 / 354.4 MB/s, no link error |
| coverage | 95.3% (3,774 of 3,962 lines) |
| four-state run | passed |

The placement of seed 4 is `runs/pnr-routed-8d34136.png`. The pick-order fixes of the design review (commit pick in rotation, priority marks, allocation ahead of the picks) were merged after this run and have had no place and route.

## Run of 1b414ad: pick-order fixes, seeds 1 to 6

Place and route ran from a clean worktree of commit 1b414ad, which adds to 8d34136 the pick-order fixes of the design review and the bench guard fix. Synthesis and seeds 1 to 6 ran side by side in one make of six jobs (`make BUILD=... -j6` on the six `seed-N/routed.json` files, not `make full`). Synthesis took about 10 minutes, and seeds 4, 2, 6, 5 and 1 finished 85, 98, 104, 107 and 110 minutes after it. Seed 3 was still in the router's first stage 143 minutes after synthesis, with 20,687 overused wires, and has no figure. The whole image packs into 64,211 of 83,640 logic cells (76.8%), 207 more than 8d34136. After routing, in MHz:

| Clock | seed 4 (committed) | seed 1 | seed 2 | seed 5 | seed 6 | asked |
|---|---|---|---|---|---|---|
| core | 93.37 | 85.70 | 91.03 | 103.39 | 97.02 | 90.00 |
| mem | 143.93 | 139.16 | 147.41 | 149.57 | 141.10 | 133.33 |
| mgmt | 123.44 | 125.50 | 115.55 | 122.28 | 117.86 | 50.00 |
| ref | 126.63 | 115.41 | 136.02 | 130.16 | 133.37 | 25.00 |
| rx | 176.30 | 184.54 | 202.06 | 191.39 | 208.46 | 150.01 |
| tx | 188.75 | 171.26 | 177.24 | 158.98 | 164.72 | 150.01 |
| hold violations | 0 | 0 | 0 | 0 | 0 | |

```
seed rule: seed-4 (committed): met
seed rule: seed-1 (other): FAIL on $glbnet$clk_core
seed rule: seed-2 (other): met
seed rule: seed-5 (other): met
seed rule: seed-6 (other): met
```

The committed seed and seed 2 meet every clock with no hold violation, which is the release rule among seeds 1 to 4. Seeds 5 and 6 are outside the rule and are given for the spread. The core clock of seed 1 is limited by a path from the storage unit's `op_channel` through the priority mark and the commit count to the reset of `hold_free_q` in the scheduler, 11.67 ns with 10.09 ns of routing, because the core is placed in parts above and below the management unit, the link and the decompression engines. Seed 4 of this run (the picture below, core in purple) and the failing seed 4 of 8d34136 have the core split in the same way, so the core clock depends on how far apart the placer puts the two parts, and the netlists of the two seed 4 runs differ only by the pick-order logic. `make timing-endpoints` was not run on these seeds.

This is not a release run: `make full` was not run on 1b414ad, so the crossing check, the bitstream, the netlist smoke test, the rates and the units alone have no figure from this commit. Seed 3 did not finish.

![placement of the routed seed 4 of 1b414ad](pnr-routed-1b414ad.png)

## Run of 1975ffc: synchronizers fed from registers

`make full` ran from a clean worktree of commit 1975ffc (`FULL_JOBS` 8), beside a `make ci` of the same commit, and took 5,887.6 s, 98 minutes. Every target passed except `core-ooc`, the core alone. Synthesis took about 7 minutes, and seeds 3, 4, 1 and 2 finished place and route 40, 40, 48 and 90 minutes after it. The image packs into 63,707 of 83,640 logic cells (76.2%). After routing, in MHz:

| Clock | seed 4 (committed) | seed 1 | seed 2 | seed 3 | asked |
|---|---|---|---|---|---|
| core | 93.68 | 94.52 | 99.88 | 93.38 | 90.00 |
| mem | 146.56 | 140.29 | 137.25 | 147.21 | 133.33 |
| mgmt | 108.51 | 122.71 | 115.97 | 118.12 | 50.00 |
| ref | 116.99 | 130.80 | 125.41 | 115.82 | 25.00 |
| rx | 191.72 | 193.65 | 205.80 | 187.83 | 150.01 |
| tx | 163.96 | 148.68 | 157.85 | 140.61 | 150.01 |
| hold violations | 0 | 0 | 0 | 0 | |

```
seed rule: seed-4 (committed): met
seed rule: seed-1 (other): FAIL on $glbnet$clk_tx
seed rule: seed-2 (other): met
seed rule: seed-3 (other): FAIL on $glbnet$clk_tx
seed rule: passed, the committed seed and 1 of 3 others meet every clock
```

Seeds 1 and 3 miss tx. `make timing-endpoints` on seed 3 lists 15 failing tx endpoints, all starting at `frames_replay`, whose wide net (1.93 ns) runs through the replay's write enable and `src_commit` into the completion queue's head load and the write enable of the output-slot release FIFO, 7.11 ns with 5.37 ns of routing. Seed 1 fails on the same path at 6.73 ns. The worst core path of seed 1 is the storage unit's `job_accept` into the enable of the miss slot's waiters, 10.58 ns, and the core alone missed on the same enable (run JJ of `runs/core-ooc.md`). fdcd9cb changed both, and its run follows; it was withdrawn.

`make cdc-check` on the routed seed 4 passed: 741 paths between domains, and the 20 clock pairs of nextpnr's report agree with the trace. The tightest bounded crossing is the completion queue at 3.93 ns against 6.67 ns. `ecppack --compress` packed seed 4 into a 1.5 MB bitstream (not committed). The units alone:

| Target | Result |
|---|---|
| compression engine alone, static seeds 1 to 4 | 127.05, 124.24, 122.49, 117.23 MHz (120 asked) |
| decompression engine alone | 132.17, 129.52, 134.34, 135.10 MHz (120) |
| core alone, seed 1 | core 107.99 MHz, failed (120) |
| SDRAM controller alone | 193.35, 193.35, 192.75, 195.50 MHz (180); with its pads 155.79 MHz (133.33) |
| link alone | receive 245.64, 233.48, 235.29, 239.01 MHz, transmit 205.55, 222.27, 225.53, 213.90 MHz (200) |
| management unit alone | 118.41 MHz (67) |
| rates, seed 1 | random 354.5 / 354.8, corpus 376.6 / 377.0, spread 354.6 / 354.5 MB/s, a ready READ waiting at most 8.00 µs, no link error |
| coverage | 95.3% (3,804 of 3,992 lines) |
| four-state run | passed |
| netlist smoke test | passed in 979 s: `basic`, 8,499.1 µs simulated, 59 commands, 19 records equal to the model, idle reads 5.607, 6.515 and 6.288 µs |

The whole-image synthesis gives 58,761 LUTs (a CCU2C counted as two) and 47,177 flip-flops, 86 DP16KD:

| Unit | LUTs | flip-flops |
|---|---|---|
| core without engines | 11,466 | 6,882 |
| compression engine 0 / 1 | 16,035 / 16,044 | 15,031 / 15,032 |
| decompression engine 0 / 1 | 3,407 / 3,395 | 1,716 |
| link rx / tx | 2,619 / 1,788 | 2,106 / 1,476 |
| mgmt and resets | 1,301 + 36 | 1,248 + 43 |
| SDRAM A / B | 1,339 / 1,330 | 930 / 997 |

Of the core's 11,466 LUTs, the cells named in the scheduler take 5,911, the storage unit 4,267 and the crossings, dispatch and record buffer ports the other 1,288.

![placement of the routed seed 4 of 1975ffc](pnr-routed-1975ffc.png)

## Run of 81289d7: replay pop and job loads from registers, withdrawn

Commit 81289d7 adds fdcd9cb to 1975ffc: the replay's `src_commit` becomes a register loaded with the link reset of the next cycle, and the storage unit loads its job register whenever it is empty and the miss slot's fields in every cycle of S_LK_JOB. `make full` from a clean worktree took 3,004.7 s and failed `pnr-seeds`, so `full-cdc` did not run. Every other target passed, the core alone included (121.01 MHz on seed 1), with the rates, coverage (95.3% of 4,000 lines) and netlist smoke test (898 s) of 1975ffc. The image packs into 63,681 logic cells. After routing, in MHz:

| Clock | seed 4 (committed) | seed 1 | seed 2 | seed 3 | asked |
|---|---|---|---|---|---|
| core | 87.54 | 74.52 | 94.20 | 91.43 | 90.00 |
| mem | 143.58 | 150.74 | 132.82 | 145.60 | 133.33 |
| mgmt | 111.56 | 108.20 | 112.47 | 109.17 | 50.00 |
| ref | 122.17 | 120.61 | 137.42 | 122.50 | 25.00 |
| rx | 167.36 | 190.80 | 216.45 | 183.22 | 150.01 |
| tx | 164.26 | 148.28 | 173.64 | 156.79 | 150.01 |
| hold violations | 0 | 0 | 0 | 0 | |

```
seed rule: seed-4 (committed): FAIL on $glbnet$clk_core
seed rule: seed-1 (other): FAIL on $glbnet$clk_core, $glbnet$clk_tx
seed rule: seed-2 (other): FAIL on $glbnet$clk_mem
seed rule: seed-3 (other): met
seed rule: FAIL, the committed seed misses
```

Three of four seeds meet tx against two, but the core clock fell on every seed. On seeds 4 and 1 it is limited by the path that limited seed 4 of 1975ffc, from the storage unit's `op_channel` through `commit_queued` to the reset of `hold_free_q`, whose hops now cross the die: 11.42 ns with 9.84 ns of routing on seed 4, and 13.42 ns with 11.84 ns on seed 1, where the core is placed in parts at rows 14 to 20 and 61 to 74. Seed 2 misses mem on a reset copy into channel B's address pads (7.53 ns). The change moved the placement without shortening the path that limits the image, so it was withdrawn, and the tree's RTL is that of 1975ffc again.

```
Info:    routing  2.45  2.85 Net core.sched.store.job_channel_LUT4_Z_D[0] (40,61) -> (40,14)
Info:    routing  2.73  7.27 Net core.sched.commit_queued (34,17) -> (34,73)
Info:    routing  2.32  9.77 Net core.sched.store.map_write_hot_TRELLIS_FF_Q_CE[1] (34,73) -> (30,38)
Info: 1.58 ns logic, 9.84 ns routing
```
