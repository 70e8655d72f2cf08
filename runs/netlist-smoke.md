# Netlist smoke test at the shipping size

`make netlist-smoke` synthesizes `cmx_top` at the shipping size (262,144 map sectors, 118,784 records a stack) with the flow's file lists and commands (`read_slang`, the primitive script, `synth_ecp5 -nowidelut`), writes it with `write_verilog -noattr`, and runs the top-level testbench's smoke test on it in Verilator with the Yosys ECP5 cell library and our own models in `tb/netlist`. It passes when the bench prints `basic: passed`. `NETLIST_SIZE` can name smaller maps for a quicker run, which is then not the shipping netlist.

The smoke test is the bench's `basic` case with seed 1 and four sectors of each corpus kind:

- power-up, link training and the initialization of the whole map (8.3 ms of simulated time)
- 16 sectors written and read back, four each of text, tables, zeros and random
- a burst of 16 WRITE, READ and TRIM commands on two sectors, so that they meet in the hazard table
- three idle reads on a map-cache hit, checked against 8 µs
- two trims, reads of the trimmed and of a never-written sector, and the free-granule register

Every check of the bench stays on. Each record written is compared with the reference model's byte for byte, every read with the data written, the host link's protocol is checked at the host, both SDRAM channels run the part model with its timing checks, and the flash model flags any refused command.

## What stopped it, and the fixes

At the shipping size `tb/netlist/flat_refs.py` stopped before the build:

```
flat_refs: dut.link_rx.g_lane is neither a net nor a cell of .../cmx_netlist.v
```

The testbench adds 25 ps a step from each lane's DELAYF to the lane skew, and names the cell by an index of its own generate loop (`dut.link_rx.g_lane[lane].delay.step`). A flat netlist carries the index as text in the cell's name (`\link_rx.g_lane[0].delay`), so no expression of the genvar can reach it. The script now unrolls such a reference into a 32-bit array with one assignment a pass, declared ahead of the loop, and refuses a reference indexed by anything else. The DELAYF cells are kept whole by synthesis, so the lanes see the same steps as in the RTL run. The port checks, the reset-level watch and the PLL unlock hook were already in an `ifndef FLAT_NETLIST` block, which the script removes, so `tb/top/tb_top.sv` needed no change.

The old rule also synthesized the netlist again on every call, because it depended on a phony target, and its shipping-size branch went through `flow/synth.ys`, which writes into `build/flow/` whatever the build folder is. The rule now runs the same commands itself and is redone only when the RTL, the primitive models or `NETLIST_SIZE` change.

The first shipping-size run then brought the link up in the same microsecond as the RTL (8,334.96 µs), but the first READ never completed. We read the bench's state with a debugger after 66 min: 9,879 µs simulated, the host in training with 32 retrains and 271 link errors on frames from the expander, and the READ outstanding since 8,334 µs. The same netlist of `cmx_link_tx` alone, in the link unit testbench, failed the same way at its first link-up ("expected one EPOCH event at the first link-up, saw 0"), and so did `cmx_link_replay` alone. The cause is in the cell library, not the design. `cells_sim.v` of this Yosys declares `DP16KD` with its parameters and ports and no body, so every block RAM of the netlist read 0, and the transmitter sent frames from an empty replay buffer. `tb/netlist/DP16KD.v` now models the cell as Yosys's own mapping rules use it: shapes of 1, 2, 4, 9, 18 and 36 bits, byte enables on the low address bits in the 18- and 36-bit shapes, the three write modes, the output register and both reset modes. Any other configuration, or non-zero initial contents, stops the run.

| Link unit testbench, `cmx_link_tx` as a netlist | Before | After |
|---|---|---|
| first failure | 70.3 µs, no EPOCH event at the first link-up, then a retrain every 53 µs | 5,113.8 µs, a case that needs the internal probes, which the swap sets to zero |
| control, `cmx_pulse_sync` as a netlist with the same probes set to zero | | 5,113.8 µs, the same case |

The RTL of the link in the same build, with the probes, passes every case (the unit run's 9.6 s).

| Whole design | Before | After |
|---|---|---|
| size | test map, 8,192 sectors (`TOPTB_SIZE`) | shipping map, 262,144 sectors |
| shipping-size build | stopped in `flat_refs.py` | builds |
| smoke test | stopped unfinished at 17:18 (65 min, test size) | passed, 8,497.6 µs simulated |

## Run

The netlist was synthesized from the RTL of commit bf5e44c with the rule's own commands, run by hand before the rule was committed. The target then ran in a worktree of commit b535e98, whose `rtl/` and `sim/ecp5/` are those of bf5e44c, with `tb/netlist/DP16KD.v` of commit 580a993 copied in, and took the netlist as up to date. The RTL on main has changed since (the storage unit in stages, 63f13e8), so this run speaks for the RTL of bf5e44c only. The netlist has 58,413 LUT4, 54,985 TRELLIS_FF, 1,991 CCU2C, 253 TRELLIS_DPR16X4 and 82 DP16KD.

| Step | Wall time | Note |
|---|---|---|
| synthesis | 12 min 26 s | 1.9 GB peak, machine load 25 to 50 |
| Verilator build, 4 jobs | 50 min | verilation about 6 min, the rest C++ at `-Os` |
| smoke test | 56 min | 2.5 µs of simulated time a second |

The RTL at the shipping size, built from the same worktree with `TOPTB_SIZE=` empty, passes the same case in 192 s (8,497.6 µs simulated, 59 commands, 19 records equal to the model, idle reads 5.52, 6.47 and 6.21 µs).

The smoke test passed in 56 min (8,497.6 µs simulated):

```
idle read latency 5.520 us
idle read latency 6.468 us
idle read latency 6.208 us
issued 59 completed 59 writes 25 reads checked 29 records checked 19
link errors 0 retrains 0 replayed frames 0 replay timeouts 0 naks sent 0 received 0 free granules 950183
simulated 8497.6 us
basic: passed
netlist-smoke: 3348.07 s elapsed
```

## Repeat on commit d25d23a

`make netlist-smoke` ran again from a clean worktree of commit d25d23a, which has the staged storage unit, its hold registers and the compression engines with the mask in logic. It synthesized the netlist with the rule's own commands and passed, at a machine load of 8 to 17:

```
idle read latency 5.587 us
idle read latency 6.535 us
idle read latency 6.281 us
issued 59 completed 59 writes 25 reads checked 29 records checked 19
link errors 0 retrains 0 replayed frames 0 replay timeouts 0 naks sent 0 received 0 free granules 950183
simulated 8498.6 us
basic: passed
netlist-smoke: 3509.54 s elapsed
```

The bad-input copy was not run again. Commit 410e624 changes the RTL after this run and was not simulated as a netlist.

## Repeat on commit b5aae74

`make netlist-smoke` ran inside `make full` from a clean worktree of commit b5aae74, which adds the core timing of run EE, the drain bound, the loader's busy level through a mgmt reset, the rx reset copies and the link's CRC copy and replay select. It synthesized the netlist with the rule's own commands and passed, with the machine shared with the four place-and-route runs:

```
idle read latency 5.587 us
idle read latency 6.535 us
idle read latency 6.281 us
issued 59 completed 59 writes 25 reads checked 29 records checked 19
link errors 0 retrains 0 replayed frames 0 replay timeouts 0 naks sent 0 received 0 free granules 950183
simulated 8498.7 us
basic: passed
netlist-smoke: 3749.78 s elapsed
```

The bad-input copy was not run on this commit.

## Repeat on commit 161c34d

`make netlist-smoke` ran inside `make full` from a clean worktree of commit 161c34d (the crossing FIFO's Gray compares, the deframer's kept CRC copy, the link training's reset copy) and passed in 3,128.8 s, with the figures of b5aae74 line for line:

```
idle read latency 5.587 us
idle read latency 6.535 us
idle read latency 6.281 us
issued 59 completed 59 writes 25 reads checked 29 records checked 19
link errors 0 retrains 0 replayed frames 0 replay timeouts 0 naks sent 0 received 0 free granules 950183
simulated 8498.7 us
basic: passed
```

`make full` of commit 3a2bf33 passed it too, in 3,405.3 s. The bad-input copy was not run on either commit.

## Bad input

`make netlist-smoke-bad` inverts the output of one flip-flop in a copy of the netlist (`tb/netlist/invert_output.py`), bit 5 of engine 0's record CRC register, and builds and runs the same smoke test on it. The target passes only when the bench fails on a record that differs from the model.

We ran it at the test size (`NETLIST_SIZE="-GMAP_SECTORS=8192 -GSTACK_RECORDS=2048"`, 0.46 ms of initialization) in its own build folder, from the same worktree, because a second shipping-size build and run would not have finished in the time we had. The target took 69 min (synthesis 11 min, build 52 min, run 5 min 4 s) and passed, which means the smoke test failed as it should:

```
FAIL 567.563 us: sector 1 record differs from the model at byte 792
FAIL 570.950 us: sector 7 record differs from the model at byte 188
FAIL 616.633 us: read of sector 1 got op 8 status 4 words 2 first word 00000000, expected 6c207544 of 1 candidates, tag 206
issued 59 completed 59 writes 25 reads checked 29 records checked 9
link errors 0 retrains 0 replayed frames 0 replay timeouts 0 naks sent 0 received 0 free granules 16295
basic: FAILED, 22 failures
```

Nine records differed from the model, and each read of them came back as CRC_ERROR (status 4). The other nine records matched, the link counted no error, and every command completed, so apart from the planted fault the test-size netlist carried the whole case.

## What the run leaves out

- The port checks (13 rules on transfers taken in reset), the reset-level watch and the PLL unlock hook. They read internal handshakes and resets by their RTL names, which synthesis merges or renames. The `basic` case asserts no reset after power-up and drops no PLL lock, so of these only the port checks during power-up are lost.
- Timing. The netlist is the one before packing, placement and routing, and it runs with zero delays.
- Unknown values. Verilator runs two-state from zero, so an uninitialized register cannot show as X. The four-state run in Icarus covers the RTL, not this netlist.
- Every other bench case (errors, resets, reset rows, unit cases, rates). Each would take at least the 8.3 ms of map initialization, and none was run on the netlist.
