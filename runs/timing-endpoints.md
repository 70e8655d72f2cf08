# Failing endpoints of a routed design

`make timing-endpoints` runs `flow/endpoints.py` on a routed seed. The routed JSON is loaded back into nextpnr-ecp5 0.11.1 with `--no-pack --no-place --no-route --sdf`, as for the crossing check, and the tool traces the SDF with the crossing check's reader and clock-net table. For every capture pin it keeps the longest arrival (clock to output, cells, interconnect and setup) from any launch in the pin's own clock domain, and it lists each endpoint over the period, grouped by the launch and capture hierarchy, with the spread over the period and the worst paths with their routing share. Periods come from the LPF's FREQUENCY lines, carried through the input buffers, PLLs, dividers and clock buffers in integer picoseconds as nextpnr derives them (rx and tx 6.666 ns, core 11.111 ns). A design routed out of context takes a `--period` for each clock instead.

The runs below used the tool of commits 5644cb0 to a29e7fa, which differ only in the pin column of the groups and in two error messages. The units and the image's listing were run again at a29e7fa with the same figures.

## Designs

| Design | Netlist | Routing |
|---|---|---|
| link receive core | commit 4c67bc9, synthesized as in `make ooc-link` | `--out-of-context --freq 260 --seed 1 --timing-allow-fail --write` |
| link transmit core | the same | the same, two clocks (clk and rx_clk) |
| management unit | commit 4c67bc9, synthesized as in `make ooc-mgmt` | `--out-of-context --freq 120 --placer static --seed 1 --timing-allow-fail --write`, five clocks |
| whole image | commit 5e5b4f1 | the routed seed 1 of `runs/pnr-routed.md`, read where that run left it; its SDF written again into this run's build folder |
| whole image | commit d153335, synthesized for the release seeds | seed 1 of those seeds (static placer, status 1, four clocks missed), read where that run left it; its SDF written into this run's build folder |

The units were routed at 260 and 120 MHz so that each has failing endpoints. The tool was run once on the release seed, with the tool of commit f3a7253.

## Worst path against nextpnr

The tool compares its worst path of each clock with the last critical path report of that clock in nextpnr's log and fails on a difference over 0.02 ns.

| Design | Clock | Period (ns) | nextpnr (ns) | Tool (ns) | Endpoints | Failing |
|---|---|---|---|---|---|---|
| link receive | clk | 3.846 | 4.41 | 4.412 | 4,116 | 99 |
| link transmit | clk | 3.846 | 4.56 | 4.562 | 2,688 | 90 |
| link transmit | rx_clk | 3.846 | 2.54 | 2.534 | 52 | 0 |
| management | clk | 8.333 | 8.89 | 8.889 | 1,309 | 24 |
| management | core | 8.333 | 2.40 | 2.399 | 103 | 0 |
| management | ref | 8.333 | 8.67 | 8.665 | 277 | 1 |
| management | rx | 8.333 | 3.33 | 3.328 | 203 | 0 |
| management | tx | 8.333 | 3.13 | 3.121 | 147 | 0 |
| image | core | 11.111 | 14.90 | 14.904 | 62,452 | 603 |
| image | mem | 7.500 | 9.89 | 9.887 | 5,752 | 123 |
| image | mgmt | 20.000 | 9.81 | 9.811 | 2,119 | 0 |
| image | ref | 40.000 | 7.88 | 7.880 | 420 | 0 |
| image | rx | 6.666 | 9.04 | 9.041 | 6,243 | 260 |
| image | tx | 6.666 | 7.29 | 7.286 | 3,920 | 36 |
| release seed 1 | core | 11.111 | 11.80 | 11.807 | 62,800 | 37 |
| release seed 1 | mem | 7.500 | 8.02 | 8.018 | 5,067 | 4 |
| release seed 1 | mgmt | 20.000 | 8.98 | 8.971 | 2,115 | 0 |
| release seed 1 | ref | 40.000 | 7.37 | 7.370 | 420 | 0 |
| release seed 1 | rx | 6.666 | 7.32 | 7.318 | 6,225 | 94 |
| release seed 1 | tx | 6.666 | 6.76 | 6.751 | 3,999 | 4 |

Every clock agrees within 0.01 ns. The failing endpoints of the receive core were also set against the slack histogram in nextpnr's log, whose bins count endpoints by their worst slack:

| Slack bin (ps) | nextpnr | Tool |
|---|---|---|
| -566 to -380 | 1 to 9 | 3 |
| -380 to -194 | 21 to 29 | 23 |
| -194 to -8 | 61 to 69 | 69 |

## Carry chains

The first trace of the image was long on three clocks, and the tx path showed why. nextpnr's report gives the upper half of each CCU2 no carry delay:

```
Info:      logic  0.06  6.76 Source link_tx.core.grant_cmd_TRELLIS_FF_Q_DI_CCU2C_S1_3$CCU2_COMB0.FCO
Info:      logic  0.00  6.76 Source link_tx.core.grant_cmd_TRELLIS_FF_Q_DI_CCU2C_S1_3$CCU2_COMB1.FCO
Info:      logic  0.29  7.17 Source link_tx.core.grant_cmd_TRELLIS_FF_Q_DI_CCU2C_S1$CCU2_COMB1.F
```

The SDF gives both halves `(IOPATH FCI FCO (50:53:56))` and `(IOPATH FCI F (179:253:328))`. nextpnr chooses the upper half's arcs by the cell's relative placement in its slice, and a design loaded back with `--no-pack` does not keep it, so the SDF carries the lower half's arcs on every carry cell. The tool now sets, on each CCU2 cell placed in LC 1, FCI to FCO to zero and FCI to F to SCCU2C's FCI to F1 less its FCI to FCO from the installed Trellis database (0.349 - 0.056 = 0.293 ns at speed 8). It fails if the SDF's carry delay differs from that speed grade's.

| Image clock | nextpnr (ns) | Before the fix (ns) | After (ns) |
|---|---|---|---|
| mgmt | 9.81 | 9.942 | 9.811 |
| rx | 9.04 | 9.097 | 9.041 |
| tx | 7.29 | 7.489 | 7.286 |
| core, mem, ref | 14.90, 9.89, 7.88 | 14.904, 9.887, 7.880 | unchanged |

The fix also took one failing endpoint off the receive core and three off the transmit core. The crossing check reads the same SDF without this correction, so its delays through a carry chain are high by up to 0.056 ns for each upper half.

## Clock skew

The image's SDF has 49,957 interconnect entries into clock pins, every one `(0:0:0)`, and the out-of-context SDFs have none, so the figures hold no skew and neither do nextpnr's. The skew arithmetic was checked on a copy of the image's SDF with 0.2 ns on the clock pin of `resets.storage_reset_TRELLIS_FF_Q` and 0.3 ns on that of `core.sched.wr_state[1]_TRELLIS_FF_Q_1`. The two paths from the first into the second and into its neighbour `wr_state[1]_TRELLIS_FF_Q` moved from 14.904 ns to 14.804 and 15.104 ns, as expected.

## Bad inputs

`make endpoints-bad` failed the tool on each damaged input, on the management unit and on the image:

```
endpoints: unparsed SDF line: (INTERCONNECT sdram_b.write_data_LUT4_Z_9_D_LUT4_Z/F sdram_b.write_data_LUT4_Z_9/D (24:29:34) (24:2
endpoints: /var/cache/cmx-endpoints/image-5e5b4f1/bad/missing.sdf: no such file
endpoints: clock domain core (resets.sync_core_all.chain_TRELLIS_FF_Q_1.CLK) has no period: give --period core=NS or a FREQUENCY line that reaches it
endpoints: capture pin sdram_b.wr_wait[3]_TRELLIS_FF_Q_5.DI has no clock net on CLKX
```

It takes 63 s on the image and needs a routed design, so it is not part of CI.

## Time and memory

On the image of 5e5b4f1, at a machine load of 12 to 20, nextpnr wrote the SDF in 104 s with 3.27 GB resident, and the tool ran in 32.5 s with 1.11 GB resident. On the release seed, at a load of 3 to 5, the SDF took 81 s and 3.27 GB and the whole target 111 s. Each unit took about a second.

## What the listings of the image show

On the release seed 1 of d153335, every failing clock misses by under 10%. 36 of the 37 core endpoints are scheduler registers (29 clock enables, 7 data inputs) behind channel 0's queues, and all 20 paths listed start at the read-side reset of its done queue (`core.channel[0].done.rd_rst`). Of the 94 rx endpoints, 68 are write enables of the command queue's distributed RAM behind link receive, the worst from the deframer's frame kind, and 26 lie inside link receive. The mem clock has three endpoints of channel B's request proposal behind its slot hit and one of channel A's write data behind a record buffer copy. The tx clock has three clock enables in the completion queue behind its load logic and one register in link transmit.

On seed 1 of 5e5b4f1, 563 of the 603 failing core endpoints have their worst path from `resets.storage_reset` into the scheduler (418 clock enables, 112 resets, 33 data inputs). With `--except-launch 'resets.*'` the core still has 225 failing endpoints, 185 of them behind the read-side reset of channel 0's done queue (`core.channel[0].done.rd_rst`). The mem clock has 64 failing pad data inputs of channel A behind the record buffer copies. Of the 260 failing rx endpoints, 218 start at the command queue's synchronized read pointer and 22 at its write-side reset, and 20 lie inside link receive. Of the 36 tx endpoints, 20 start at the synchronized credit counts and 14 at the output slot RAMs. Commits 410e624 to d153335 changed several of these paths, so the figures do not describe the current RTL.

## Left out

- Hold is not timed.
- Paths between related clocks (mem and its shifted copy, the link's fabric and edge clocks) are timed against the shorter period, because their phase is not modelled. The image has no such path.
- As in nextpnr, a distributed RAM's write clock is not timed through the RAM to its output, and pads without a register are not timed.
- A check on the falling clock edge stops the tool with an error.
- Periods are carried only through TRELLIS_IO, DCCA, ECLKSYNCB, TRELLIS_ECLKBUF, CLKDIVF and EHXPLLL. A clock from any other cell needs `--period`.
