# Core out of context

The core was synthesized alone with `synth_ecp5 -nowidelut -abc9` and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`, seed 1 unless noted. The engines are replaced by the register stubs of `tb/core/ooc_engines.sv`, so the paths that end at an engine port are timed but the engines are not. The make target `core-ooc` repeats the run on the current RTL (`CORE_SEED` picks the seed) and, from run EE on, writes the routed design beside the report. Each domain is asked for about a third over its clock: core 120 MHz, mem 178 MHz, rx and tx 200 MHz. The engines' own out-of-context runs are in their records.

## Results

| Run | RTL change | core | mem | rx | tx | LUT4 | FF |
|---|---|---|---|---|---|---|---|
| A | first working core | 43.8 | 110.7 | 123.4 | 201.4 | 12,190 | 4,684 |
| B | registered work picks, settle cycle, busy from a flop | 47.2 | 128.7 | 131.6 | 190.0 | | |
| C | command register, done events registered | 47.9 | | | | | |
| D | jobs through a register, old entry registered | 57.6 | 124.9 | 116.9 | 175.0 | 12,768 | 4,857 |
| E | hazard chains with per-entry summaries | 58.5 | 127.6 | 128.5 | 193.0 | 12,598 | 4,153 |
| F | summaries copied by a scan, completion room flag | 63.3 | 122.7 | 116.2 | 214.1 | 9,422 | 4,156 |
| G | table events as AND-OR, late finishes registered | 71.4 | 133.4 | 124.9 | 170.5 | 9,329 | 4,183 |
| H | lowest-set-bit picks through the carry chain, seed 1 | 69.4 | 116.6 | 124.8 | 178.7 | 9,644 | 4,183 |
| H | the same netlist, seed 2 | 73.7 | 120.4 | 117.8 | 197.2 | 9,644 | 4,183 |
| I | decoder requests from registered granule state, registered room per channel, seed 1 | 73.3 | 130.4 | 123.7 | 255.4 | 9,773 | 4,191 |
| I | the same netlist, seed 2 | 75.6 | 140.2 | 120.7 | 242.4 | 9,773 | 4,191 |
| J | stack top, free pointer and spill base picked a cycle ahead, seed 1 | 78.5 | 121.8 | 120.3 | 168.9 | 9,733 | 4,238 |
| J | the same netlist, seed 2 | 75.0 | 128.5 | 122.8 | 173.1 | 9,733 | 4,238 |
| J2 | run J with the job handshake no longer read back, current common blocks, seed 1 | 73.5 | 189.3 | 182.6 | 278.4 | 9,951 | 4,324 |
| J2 | the same netlist, seed 2 | 75.0 | 183.2 | 201.6 | 254.3 | 9,951 | 4,324 |
| J2 | the same netlist, seed 3 | 76.0 | 183.7 | 191.5 | 248.9 | 9,951 | 4,324 |
| K | stack flags and stack tops kept in registers, seed 1 | 74.7 | 190.5 | 185.2 | 267.6 | 10,052 | 4,428 |
| K | the same netlist, seed 2 | 80.7 | 180.3 | 170.6 | 274.4 | 10,052 | 4,428 |
| K | the same netlist, seed 3 | 73.1 | 179.1 | 187.0 | 261.6 | 10,052 | 4,428 |
| L | new map entry registered at the lookup, one channel test a state, seed 1 | 84.2 | 192.3 | 171.8 | 251.6 | 10,132 | 4,623 |
| L | the same netlist, seed 2 | 84.3 | 172.1 | 177.2 | 258.5 | 10,132 | 4,623 |
| L | the same netlist, seed 3 | 86.9 | 176.4 | 184.7 | 259.9 | 10,132 | 4,623 |
| M | cache tags compared into flags, granule need and no-space test registered, seed 1 | 93.5 | 178.7 | 176.6 | 257.1 | 9,867 | 4,638 |
| M | the same netlist, seed 2 | 96.1 | 181.1 | 174.1 | 255.9 | 9,867 | 4,638 |
| M | the same netlist, seed 3 | 90.5 | 194.9 | 184.8 | 269.3 | 9,867 | 4,638 |
| N | command's sector compared as it is taken, written event from three registered sums, seed 1 | 89.9 | 181.7 | 176.6 | 289.1 | 9,513 | 4,670 |
| N | the same netlist, seed 2 | 89.9 | 188.8 | 172.5 | 245.0 | 9,513 | 4,670 |
| N | the same netlist, seed 3 | 90.7 | 173.5 | 182.8 | 263.0 | 9,513 | 4,670 |
| O | decoder's granule mask registered at its start, seed 1 | 92.2 | 194.6 | 172.2 | 302.0 | 9,543 | 4,680 |
| O | the same netlist, seed 2 | 94.1 | 190.5 | 189.7 | 253.4 | 9,543 | 4,680 |
| O | the same netlist, seed 3 | 93.0 | 187.9 | 177.7 | 244.5 | 9,543 | 4,680 |
| O | the same netlist, seed 4 | 96.9 | 183.4 | 188.1 | 287.1 | 9,543 | 4,680 |
| P | written event registered before the table, command's operation taken with it, seed 1 | 92.4 | 181.8 | 184.5 | 245.4 | 9,460 | 4,694 |
| P | the same netlist, seed 2 | 92.5 | 180.1 | 180.0 | 269.7 | 9,460 | 4,694 |
| P | the same netlist, seed 3 | 92.3 | 188.8 | 190.1 | 281.3 | 9,460 | 4,694 |
| Q | stages with registered handshakes: command and chain registers, table events from one-hot registers, registered readiness and picks, completion stage, seed 1 | 100.2 | 180.2 | 179.7 | 168.8 | 9,505 | 5,721 |
| Q | the same netlist, seed 2 | 92.8 | 180.3 | 175.8 | 167.5 | 9,505 | 5,721 |
| Q | the same netlist, seed 3 | 96.1 | 184.5 | 166.6 | 177.9 | 9,505 | 5,721 |
| Q | the same netlist, seed 4 | 99.8 | 179.3 | 165.6 | 180.2 | 9,505 | 5,721 |
| R | stack registers written per stack, picked stack's flags registered, old granules shifted out of a register, seed 1 | 102.6 | 188.9 | 189.7 | 221.6 | 9,347 | 5,688 |
| R | the same netlist, seed 2 | 103.5 | 176.6 | 191.9 | 205.0 | 9,347 | 5,688 |
| R | the same netlist, seed 3 | 103.3 | 190.4 | 184.7 | 192.4 | 9,347 | 5,688 |
| R | the same netlist, seed 4 | 101.4 | 181.6 | 176.2 | 208.5 | 9,347 | 5,688 |
| S | events named by one-hot registers, decoder looks up both beats ahead of the grant, done events decoded as registered, record writes counted down, seed 1 | 109.5 | 185.2 | 193.7 | 203.8 | 9,691 | 6,022 |
| S | the same netlist, seed 2 | 109.9 | 190.8 | 182.8 | 180.9 | 9,691 | 6,022 |
| S | the same netlist, seed 3 | 106.4 | 182.2 | 177.7 | 211.5 | 9,691 | 6,022 |
| S | the same netlist, seed 4 | 111.3 | 187.1 | 168.6 | 195.2 | 9,691 | 6,022 |
| T | free entry picked a cycle ahead, seed 1 | 104.9 | 179.3 | 189.0 | 177.7 | 9,712 | 6,060 |
| T | the same netlist, seed 2 | 106.5 | 185.9 | 191.3 | 150.2 | 9,712 | 6,060 |
| T | the same netlist, seed 3 | 111.0 | 186.0 | 180.1 | 182.8 | 9,712 | 6,060 |
| T | the same netlist, seed 4 | 109.6 | 184.0 | 179.0 | 181.5 | 9,712 | 6,060 |
| U | cache tags compared two bits at a time, storage unit's bank reads decided a cycle ahead, seed 1 | 114.2 | 187.8 | 201.0 | 182.0 | 9,717 | 6,079 |
| U | the same netlist, seed 2 | 113.0 | 180.3 | 189.9 | 169.0 | 9,717 | 6,079 |
| U | the same netlist, seed 3 | 104.3 | 183.1 | 177.1 | 169.9 | 9,717 | 6,079 |
| U | the same netlist, seed 4 | 111.5 | 180.0 | 186.6 | 206.6 | 9,717 | 6,079 |
| V | payload read into a register, map and spill words written a cycle late, fill words registered, seed 1 | 114.6 | 190.8 | 179.2 | 185.2 | 9,671 | 6,138 |
| V | the same netlist, seed 2 | 110.7 | 177.8 | 188.9 | 183.6 | 9,671 | 6,138 |
| V | the same netlist, seed 3 | 106.6 | 183.9 | 196.2 | 173.4 | 9,671 | 6,138 |
| V | the same netlist, seed 4 | 113.9 | 182.6 | 160.0 | 188.4 | 9,671 | 6,138 |
| W | picks split into two 16-bit carry chains, free entry picked two cycles ahead from a registered free vector, fence flag registered, seed 1 | 97.8 | 186.7 | 166.7 | 191.5 | 9,704 | 6,171 |
| W | the same netlist, seed 2 | 96.7 | 181.8 | 189.1 | 199.1 | 9,704 | 6,171 |
| W | the same netlist, seed 3 | 98.0 | 185.4 | 180.8 | 230.8 | 9,704 | 6,171 |
| W | the same netlist, seed 4 | 91.7 | 179.9 | 190.0 | 200.6 | 9,704 | 6,171 |
| X | run W with the picks on one carry chain again, seed 1 | 119.5 | 183.9 | 179.1 | 178.4 | 9,739 | 6,171 |
| X | the same netlist, seed 2 | 118.7 | 183.7 | 188.9 | 164.6 | 9,739 | 6,171 |
| X | the same netlist, seed 3 | 118.5 | 186.2 | 184.5 | 187.5 | 9,739 | 6,171 |
| X | the same netlist, seed 4 | 115.1 | 191.5 | 186.0 | 182.2 | 9,739 | 6,171 |
| Z | run X with the completion stage's chain decode from its registers, an own counter for the map buffer words and the map entry of a miss shifted in beat by beat, seed 1 | 111.2 | 177.8 | 173.8 | 193.0 | 9,466 | 6,181 |
| Z | the same netlist, seed 2 | 119.8 | 182.7 | 174.3 | 204.4 | 9,466 | 6,181 |
| Z | the same netlist, seed 3 | 117.6 | 184.3 | 172.2 | 218.4 | 9,466 | 6,181 |
| Z | the same netlist, seed 4 | 111.4 | 190.3 | 189.5 | 167.8 | 9,466 | 6,181 |
| AA | run Z with the allocation's first-granule flag apart from `k` and a failed read's output slot released a cycle late, seed 1 | 110.3 | 195.5 | 193.7 | 227.1 | 9,471 | 6,186 |
| AA | the same netlist, seed 2 | 121.5 | 183.9 | 195.1 | 195.5 | 9,471 | 6,186 |
| AA | the same netlist, seed 3 | 108.7 | 194.4 | 186.2 | 203.5 | 9,471 | 6,186 |
| AA | the same netlist, seed 4 | 115.9 | 187.7 | 160.0 | 195.1 | 9,471 | 6,186 |
| BB | run AA with the picked stack's values read from per-stack registers, the chain register's index decoded from its one-hot and a record buffer released a cycle after the decision, seed 1 | 118.0 | 185.6 | 190.8 | 173.0 | 9,473 | 6,169 |
| BB | the same netlist, seed 2 | 118.5 | 173.2 | 178.1 | 197.8 | 9,473 | 6,169 |
| BB | the same netlist, seed 3 | 109.0 | 171.6 | 192.6 | 177.1 | 9,473 | 6,169 |
| BB | the same netlist, seed 4 | 122.3 | 188.8 | 184.9 | 176.1 | 9,473 | 6,169 |
| CC | commit 291e6b5: the hold registers (`runs/rates.md`, run E), a register slice on each compression engine's record port, registered credit counts to tx, seed 1 | 111.7 | 182.9 | 210.9 | 173.9 | 9,655 | 6,684 |
| CC | the same netlist, seed 2 | 110.0 | 172.5 | 205.8 | 176.7 | 9,655 | 6,684 |
| CC | the same netlist, seed 3 | 108.9 | 183.7 | 198.9 | 179.4 | 9,655 | 6,684 |
| CC | the same netlist, seed 4 | 110.6 | 190.3 | 199.8 | 168.4 | 9,655 | 6,684 |
| DD | commit 8556593: the early write pull and last-word flags, the output slots' output register, per-unit reset copies, the Gray decode in two levels, seed 1 | 115.2 | 178.0 | 192.7 | 181.2 | 9,622 | 6,705 |
| DD | the same netlist, seed 2 | 123.4 | 177.8 | 195.9 | 192.9 | 9,622 | 6,705 |
| DD | the same netlist, seed 3 | 118.7 | 186.7 | 202.6 | 182.0 | 9,622 | 6,705 |
| DD | the same netlist, seed 4 | 114.8 | 185.3 | 161.5 | 196.6 | 9,622 | 6,705 |
| EE | commit 600f529: one-hot record buffer state, carry chains in the first pick register, banks arbitrated apart, seed 1 | 127.1 | 191.9 | 196.2 | 182.4 | 9,469 | 6,720 |
| EE | the same netlist, seed 2 | 126.4 | 197.2 | 192.7 | 203.7 | 9,469 | 6,720 |
| EE | the same netlist, seed 3 | 129.1 | 182.5 | 196.2 | 196.0 | 9,469 | 6,720 |
| EE | the same netlist, seed 4 | 125.7 | 189.4 | 208.6 | 194.3 | 9,469 | 6,720 |
| FF | commit b5aae74: run EE with the storage reset's drain bound and the command queue's read-side fill level, seed 1 | 122.1 | 192.7 | 183.2 | 215.2 | 9,453 | 6,733 |
| FF | the same netlist, seed 2 | 126.5 | 181.8 | 209.1 | 217.2 | 9,453 | 6,733 |
| FF | the same netlist, seed 3 | 128.2 | 184.7 | 198.3 | 195.8 | 9,453 | 6,733 |
| FF | the same netlist, seed 4 | 128.5 | 182.6 | 216.2 | 195.0 | 9,453 | 6,733 |
| GG | commit 81430fa: the crossing FIFO's head load from a Gray compare, its room flag picked between two fill tests, seed 1 | 122.2 | 182.2 | 183.9 | 250.6 | 9,430 | 6,768 |
| GG | the same netlist, seed 2 | 129.7 | 175.8 | 182.4 | 246.0 | 9,430 | 6,768 |
| GG | the same netlist, seed 3 | 126.0 | 179.4 | 177.5 | 241.4 | 9,430 | 6,768 |
| GG | the same netlist, seed 4 | 129.9 | 185.2 | 192.9 | 263.8 | 9,430 | 6,768 |
| HH | commit 36c46a4: the room flag from Gray compares of the synchronized read pointer, seed 1 | 128.9 | 213.5 | 293.3 | 245.2 | 9,501 | 6,811 |
| HH | the same netlist, seed 2 | 128.6 | 216.2 | 309.1 | 247.2 | 9,501 | 6,811 |
| HH | the same netlist, seed 3 | 115.7 | 196.2 | 301.6 | 252.1 | 9,501 | 6,811 |
| HH | the same netlist, seed 4 | 130.8 | 197.6 | 247.9 | 249.8 | 9,501 | 6,811 |
| II | commit d49aa96: the command queue held toward rx before a storage reset, the FIFO's ready low in its reset, seed 1 | 127.9 | 200.2 | 257.3 | 249.3 | 9,511 | 6,821 |
| II | the same netlist, seed 2 | 123.6 | 204.9 | 246.9 | 247.0 | 9,511 | 6,821 |
| II | the same netlist, seed 3 | 127.7 | 190.8 | 262.1 | 236.7 | 9,511 | 6,821 |
| II | the same netlist, seed 4 | 130.1 | 187.6 | 235.2 | 225.8 | 9,511 | 6,821 |
Frequencies are in MHz after routing. LUT4 and FF counts are from Yosys before packing, and blank cells were not kept. Every run uses 47 of the 208 DP16KD blocks (26 of them the map cache, 13 a way in the 1024x18 shape) and 2 MULT18X18D for the set index. In run A the rx, tx and mem clocks were misnamed in the constraint script and were timed at the default 12 MHz, so its figures for them are from the unconstrained placement.

## Cause and fix

Run A failed in the storage unit's choice of work. The table's readiness vectors went through a 32-entry priority encoder and a 32-way multiplexer of the sector into the operation registers, 29 levels of logic in one cycle.

```
Info:   clk-to-q  0.40  0.40 Source sched.ct_valid_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  22.81 Source sched.op_sector_TRELLIS_FF_Q_2.DI
Info: 5.26 ns logic, 17.56 ns routing
```

The picks were registered, with one settle cycle in S_IDLE so that a pick always sees the effect of the operation just finished (run B). The next failures were each a single path through the table's inputs: the done queue's RAM into the read arrival bits and on to the table (run B), the map cache RAM output into a job's address and on to the table (run C), and the completion queue's ready into the next completion pick (runs D and E). Each source was given a register. Run E replaced the 32 by 32 age matrix with chains of commands per sector, but a 32-way multiplexer per entry and summary cost 3,000 LUTs. Run F moved those multiplexers into a scan that copies one entry's summary a cycle, which took 3,200 LUTs off. Run G found the table fields written through priority chains of eight event sources and wrote them as an AND-OR of decoded hits.

In run G the core path is the readiness vectors into a priority encoder that was written as a loop with an early return.

```
Info:   clk-to-q  0.40  0.40 Source sched.ct_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  14.01 Source sched.read_pick_TRELLIS_FF_Q.DI
Info: 3.82 ns logic, 10.19 ns routing
```

Run H takes the lowest set bit as v & -v on the carry chain and encodes it with an OR tree. The pick left the critical path, and the two seeds then fail elsewhere. Seed 1 fails from the looked-up entry through a job's channel, the job handshake and the stack registers of a spill (14.41 ns). Seed 2 fails from a decoder's beat counter through the bank arbitration into the address of a record bank (13.57 ns, 10.66 ns of it routing). Run I gives the decoders' bank requests registered inputs and takes the job handshake off the channel counts. Both seeds then fail in the stack buffers: the free loop's granule counter selects one of nine old pointers, whose bank picks a stack, whose base and count are added into the address of the stack RAM (13.64 ns on seed 1, 13.23 ns on seed 2, three quarters routing).

```
Info:   clk-to-q  0.40  0.40 Source sched.k_TRELLIS_FF_Q.Q
Info:      setup  0.17  13.64 Source sched.stack_buffers.mem.0.0.ADB10
Info: 3.56 ns logic, 10.08 ns routing
```

Run J registers the stack's top for the allocator's read, and the granule to free, its stack and that stack's top one cycle before the push. Both seeds then fail on the new register itself: the stack counts go through the choice of a non-empty stack in rotation and the base and count of the chosen stack are added into `stack_pick_last` (12.74 ns on seed 1, 13.34 ns on seed 2). After packing, run J uses 11,671 LUT4 (9,733 of logic) and 4,238 FF, and run I used 11,705 (9,773 of logic) and 4,191 FF. The requirements' estimate for the staging and scheduler unit and the map cache and allocator together is 7,000 LUTs.

Run J2 repeats run J on the RTL as it stood before run K, which also carries the lint change that stopped the storage unit reading the job handshake back. The core clock falls to 73.5 to 76.0 MHz on seeds 1 to 3, and the mem clock gains from the crossing FIFOs' registered pointers. Seeds 1 and 2 now fail from the free loop's granule index through the old pointer, `job_want` and `job_accept` into the stack counts (13.61 ns and 13.34 ns). Seed 3 fails from the table's payload RAM through the new map entry and the map buffer data into a record buffer RAM (13.16 ns).

Run K keeps a nonempty flag and the top entry of each stack in registers, written wherever the stack's count, spill count or unused count changes. A fill or spill moves base and count by 32 together, so it leaves the top where it was. The choice in rotation then reads eight flags and the top is picked by a multiplexer only. The stack paths left, but all three seeds then fail on the seed 3 path of run J2.

```
Info:   clk-to-q  0.40  0.40 Source sched.op_idx_TRELLIS_FF_Q_4_DI_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:      setup  0.13  13.69 Source write_copy[0].engine[0].ram.mem.0.0.DIB8
Info: 2.68 ns logic, 11.00 ns routing
```

Run L registers the new entry with the old one in `S_LK_TAKE`. The payload RAM and the committing engine's record fields are stable from the pick in `S_IDLE` until the commit, because the engine is held in `W_WRITTEN` until `S_CM_MAPJOB` frees it. The state machine also tests each job state's own channel (`channel_open`) instead of `job_accept`, so one state's channel choice no longer reaches the next-state logic of the others. Seeds 1 and 2 then fail from the committing engine's word count through the granule need, the 20-bit no-space comparison and the refusal into the table's state (11.87 ns and 11.86 ns). Seed 3 fails from the map cache RAM, which has no output register (4.26 ns clock to output), through the tag comparison into `op_way` and the state (11.51 ns).

Run M compares the two tags into flags in `S_LK_CMP` and acts on them in a new state `S_LK_HIT`, one cycle more a lookup. The granule need of each engine and its no-space test are registered every cycle. An engine is seen full in `S_IDLE` at least a cycle after its word count is taken, and `S_IDLE` changes no count, so both are current in the first `S_AL_PICK`. The core clock passes its own 90 MHz on all three seeds. Seeds 1 and 2 now fail from the command register through the 32 sector comparisons, the chain tail and the pop bypass into `ct_ahead` (10.69 ns and 10.41 ns). Seed 3 fails from the fence flags through the done hits, the record write count and the written event into the table's state (11.05 ns).

```
Info:   clk-to-q  0.40  0.40 Source sched.cmd_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  10.69 Source sched.ct_ahead[29]_TRELLIS_FF_Q_1.DI
Info: 2.38 ns logic, 8.32 ns routing
```

Run N takes the comparison of the command's sector with the 32 table sectors into registers as the command is loaded into the intake register. Only a command entering the table writes a sector, so the flags stay true while the command waits. The written event of an engine picks one of three comparisons of registers (`done_reach`) instead of adding the late increment to the count first. Both paths left, but all three seeds then fail on the same path, which had been hidden: a decoder's granule count is turned into a mask by a shift and a subtraction on the carry chain, compared with the arrival bits and sent as the fetched event into `ct_fetched` (11.12 ns, 11.13 ns and 11.03 ns). Run N is no faster than run M on its own.

Run O registers that mask at the decoder's start (`rd_granules`). The three seeds then fail on three paths of about the same length, 10.6 to 10.9 ns, each of them three quarters routing:

- seed 1, an engine's record write count through the written event into the table's state;
- seed 2, the fence flags through the done hits and the same written event into the table's state;
- seed 3, the command's operation through the chain tail into `ct_ahead`.

```
Info:   clk-to-q  0.40  0.40 Source sched.wr_done[1]_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  10.85 Source sched.ct_state[1]_TRELLIS_FF_Q.DI
Info: 2.73 ns logic, 8.11 ns routing
```

On seed 4 run O reaches 96.9 MHz and fails from the storage unit's state through the table's state events (10.32 ns).

Run P tried the next two fixes. The written event reaches the table a cycle later from registers that a storage reset clears, and the command's operation is decoded as it is taken. All three seeds then fail at 10.8 ns on three new paths: the completion pick's lowest-set-bit carry chain into `done_pick`, the phase through the chain tail into `ct_tail`, and the sector copy RAM through the bank arbitration into a decoder's `granule_here_q`. Run P is no faster than run O and adds a cycle before a write can commit, so it was not committed. Its RTL passed `make test-core`, `make test-core-engines`, `make test-core-fault`, `make lint-core` and the three top-level cases.

Runs K, L, M, N and O pass `make test-core`, `make test-core-engines`, `make test-core-fault`, `make lint-core` and the top-level `make test-top test-top-errors test-top-resets`. L, M and O were committed, K went in with L and N with O. The extra lookup cycle of run M costs one core cycle a lookup. The core testbench's idle reads took 346 to 449 cycles on it with the stand-in engines, inside the testbench's bound of 540.

Runs Q to V place and route each netlist on four seeds. The seeds run side by side on a machine shared with other jobs, so their run times are not recorded.

Run Q is the core restructured into stages (the specification, section Stages). A command passes a command register and a chain register before it enters the table, every event reaches the table from a register of one-hot hits, the readiness vectors and the picks are registers, and a completion stage loads the completion word before it pops. The paths into the table left, and all four seeds fail inside the storage unit's allocator. Seeds 1 and 4 fail from the picked stack through the unused count, its decrement and the stack's flag (9.98 and 10.02 ns), seeds 2 and 3 from a stack count through the spill and fill choices into the reset pins of the stack registers (10.77 and 10.41 ns).

```
Info:   clk-to-q  0.40  0.40 Source sched.stk_spilled[4]_TRELLIS_FF_Q_5.Q
Info:      setup  0.29  10.77 Source sched.stk_spilled[1]_TRELLIS_FF_Q_4.LSR
Info: 2.66 ns logic, 8.11 ns routing
```

Run R moves the stack registers out of the storage unit's state machine. Each stack is written from its own registers when a decoded stack number selects it, the picked stack's count, spill count and next unused granule are registered with the pick, and a fill ends with one more cycle so that they see it. The old record's granules are shifted out of a register instead of being picked by the loop count. Three seeds then fail from the storage unit's bank read through the decoders' bank arbitration, the beat increment and the granule lookup into `granule_here_q` (9.66 to 9.86 ns), and seed 3 from the fence flags through the record write count into the written event (9.68 ns).

Run S names every event's entry by a one-hot register loaded with the index, so no index is decoded into the event registers. Each decoder looks up the arrival and channel of both the current and the next beat, and the grant only picks one. The done events are decoded as they are registered, and the record writes are counted down against registered flags for 0, 1 and 2 left. All four seeds then fail on the same path, from the table's valid bits through the free-entry pick and its decode into the chain register (8.99 to 9.40 ns).

Run T takes the free entry from a register a cycle old and loads the chain register from it. The seeds then fail on different paths. Seeds 1 and 3 fail from the map cache RAM, whose output takes 4.26 ns, through the 18-bit tag compare into `way_hit` (9.53 and 9.01 ns), and seeds 2 and 4 from the storage unit's state through the bank arbitration into a bank RAM address (9.39 and 9.12 ns).

Run U compares the tags two bits at a time into flags and forms the hit a cycle later, and the storage unit decides its bank reads a cycle ahead. Seed 1 then fails from a bank RAM through the stack fill's write data into the stack RAM (8.75 ns), seeds 2 and 3 from the storage unit's state through the engine 0 stall into the record buffer state (8.85 and 9.59 ns), and seed 4 from the payload RAM through the committing engine's release into `wr_word` (8.97 ns).

Run V registers the payload read, writes the storage unit's map and spill words into record buffer 0 a cycle after it decides them, and registers both words of a fill before writing them. Seed 1 reaches 114.6 MHz and fails from the refusal readiness through its pick (8.72 ns). Seeds 2 and 4 fail from the chain register's valid bit through the free vector's carry chain into `free_idx` (9.04 and 8.78 ns), and seed 3 from the fence flags through the record write count into the record buffer state (9.38 ns).

```
Info:   clk-to-q  0.40  0.40 Source sched.i2_valid_TRELLIS_FF_Q.Q
Info:      setup  0.29  9.04 Source sched.free_idx_TRELLIS_FF_Q_1.LSR
Info: 2.94 ns logic, 6.10 ns routing
```

Run W takes three steps at once. The free entry is picked from a registered free vector, so the mask of the entry being entered no longer sits in front of the carry chain. The fence flag is registered, so the done events are no longer gated through a comparison of the fence flags. The picks were split into two 16-bit carry chains, the lower half winning. The split made the picks slower, because the choice of half and the index encoder follow the carry chains, and all four seeds fail in a pick: the refusal pick on seeds 1 and 3 (10.23 and 10.21 ns), the free-entry pick on seed 2 (10.34 ns) and the read pick on seed 4 (10.91 ns).

```
Info:   clk-to-q  0.40  0.40 Source sched.refuse_ready_q_TRELLIS_FF_Q.Q
Info:      setup  0.29  10.23 Source sched.refuse_pick_TRELLIS_FF_Q_3.LSR
Info: 3.30 ns logic, 6.93 ns routing
```

Run X is run W with the picks on one carry chain again. It reaches 115.1 to 119.5 MHz, three seeds within 0.11 ns of 120 MHz. Seeds 1 and 4 fail from the table's `ct_ahead` through the 32-way choice by the completion stage's entry and its decode into `cp_ahead_hit` (8.37 and 8.69 ns). Seed 2 fails from the storage unit's loop count `k`, which also picks the map buffer word, through the allocator's refusal test into the clock enable of `free_count` (8.43 ns). Seed 3 fails from a bank RAM, whose output takes 4.10 ns, through the bank and channel choice into `read_entry` (8.44 ns).

Run Z removes the four paths of run X. The completion stage decodes the chain fields from its own registers as it pops, the map buffer's word has its own counter so that `k` no longer drives the 256-bit word choice, and the map entry of a miss is shifted into `read_entry` beat by beat. The shift also fixes a fault of the old line, described in the core testbench record. Seed 2 reaches 119.8 MHz and fails on the stack choice in rotation into `stack_pick_last` (8.35 ns). The others fail on paths that run X had hidden: the read pick's carry chain and index on seed 1 (8.99 ns), `k` through the record buffer state into the storage unit's return state on seed 3 (8.51 ns), and a decoder's finish through the output slot release into `oslot_core` on seed 4 (8.98 ns). Runs X and Z put every seed between 111 and 120 MHz, each seed failing on a path of its own, so the seed decides which of the eight paths they showed near 8.4 to 9.0 ns comes out worst.

```
Info:   clk-to-q  0.40  0.40 Source sched.read_ready_q_TRELLIS_FF_Q_2.Q
Info:      setup  0.29  8.99 Source sched.read_pick_TRELLIS_FF_Q_3.LSR
Info: 3.14 ns logic, 5.85 ns routing
```

Run AA takes the allocation's first-granule test from its own flag instead of `k`, and releases the output slot of a failed read a cycle late. Seed 2 reaches 121.5 MHz, the first seed at 120 MHz. Seed 1 fails from the storage unit's state into a record buffer's word count (9.07 ns), seed 3 on the stack choice in rotation into the picked stack's top (9.20 ns), and seed 4 on the free-entry pick (8.63 ns).

Run BB reads the picked stack's flags, top and next unused granule from per-stack registers through the registered stack number, instead of registering them from the choice in rotation. This is safe because the allocation's pick state always follows a state that writes no stack. The chain register's index is decoded from its one-hot in the cycle it is used, and a record buffer is released a cycle after the storage unit decides it. Seed 4 reaches 122.3 MHz and seeds 1 and 2 118.0 and 118.5 MHz. Seeds 1 and 3 fail from a record buffer's word count through its last-word test into the buffer's state (8.47 and 9.17 ns, three quarters routing), seed 2 from a decoder's done flag through the bank arbitration into a bank RAM address (8.44 ns), and seed 4 on the read pick (8.17 ns).

```
Info:   clk-to-q  0.40  0.40 Source sched.wr_word[1]_TRELLIS_FF_Q_3.Q
Info:      setup  0.29  9.17 Source sched.wr_state[1]_TRELLIS_FF_Q_2.LSR
Info: 2.30 ns logic, 6.87 ns routing
```

From run Q to run V a stack fill takes 17 cycles more, and the idle reads and back-to-back writes of the core testbench changed by less than 1% (core testbench record). Run V is the RTL of the commit that added its rows, whose only other change in `rtl/core` was the map cache's set check, which synthesis does not see. Run Z is the RTL of the commit that added its rows, and run BB the RTL of commit 49e559e. The next commit, 64c15c9, removed registers that nothing read. Its netlist has the same 6,169 flip-flops and one LUT4 more (9,474), and it was not placed. Runs W, X and AA were made from working-tree versions that were not committed, and W's netlist was synthesized with the map cache's check changed in the tree, which synthesis does not see. Runs Q to U were made from working-tree versions of `cmx_core_sched.sv` that were not committed. Each of them passed `make test-core` before it was placed. Run V passed `make lint-core`, `make test-core`, `make test-core-engines`, `make test-core-fault` and the top-level cases listed in the core testbench record.

## Run DD

Run DD is `make core-ooc` on seeds 1 to 4 from a clean worktree of commit 8556593, with the machine shared with four whole-image runs. The core domain gains 3 to 13 MHz over run CC and meets 120 MHz on seed 2 only. Its limits are the record capture's word count into its state (`wr_word` to `wr_state`, 8.68 and 8.71 ns on seeds 1 and 4), the read pick (8.11 ns, seed 2) and a decoder's bank read address (8.43 ns, seed 3).

## Run EE

Run EE is `make core-ooc` on seeds 1 to 4 from the worktree of commit 600f529, and every seed meets 120 MHz. Before it we repeated run DD twice on commit 8bf78dc, whose core RTL is that of 8556593, and got the figures of run DD again on every clock and seed. The second repeat wrote the routed designs, and `flow/endpoints.py` with the core period set to 7.6 ns listed every path within 0.73 ns of the target, not only the worst path of each seed. Besides the three limits of run DD it showed these:

| Path | Worst | Seeds over 7.6 ns |
|---|---|---|
| `wr_word` and the buffer state into `wr_state` | 8.71 ns | 1, 3, 4 |
| the read, commit, refusal and completion picks | 8.42 ns | all |
| the decoders' wants through both banks' grants into a bank address | 8.43 ns | 1, 3, 4 |
| `op_sector[0]` through the channel room and `map_write_start` into `hold_free_q` | 8.25 ns | 3 |
| a decoder's arrival bits through the all-arrived test into `oslot_unreserve_q` and `ev_fetched` | 7.99 ns | 1, 3, 4 |
| `payload_op` through the operation decode into `new_entry` | 7.88 ns | 3, 4 |
| the storage unit's state into its next state, `su_return` and `stk` | 8.11 ns | 1, 2, 3 |
| the map cache RAM through the way choice into its first registers | 8.09 ns | 1, 3, 4 |
| the storage unit's state into the stack registers' enables | 7.87 ns | 2, 4 |
| the storage unit's state through the job handshake into `inflight` | 7.79 ns | 3 |

Run EE takes the first six off, with no cycle more on any operation:

- The record buffer state is five one-hot flags, each with its own next-state term, and the last-word test is a register (`word_last`) set a word ahead. The order head is copied into `wr_idx` and `wr_hot` in every capture cycle, so the finish no longer enables 37 flip-flops. `wr_state` stays as a decode of the flags for the rate profile.
- Each pick's carry chain moved into the first of its two registers, which now holds the lowest ready entry as a one-hot (`read_first_q` and the others). The second register only encodes its index. A pick still shows the table as it was two cycles before.
- Each read bank is arbitrated from its own wants. Before, decoder 1's grant on bank 0 reached the address multiplexer of bank 1 through `rd_grant`. A bank that nobody reads now takes decoder 1's address instead of the storage unit's. Its read enable is low, so its output does not change.
- The map jobs take their channel from `op_channel`, a kept copy of the sector's low bit.
- The payload operation is decoded into two flags a cycle after `payload_op` is read, still at least five cycles before its first use.
- Each decoder registers its all-arrived test with its arrival bits.

The last four paths are left. The map cache RAM has no output register and its output takes 4.26 ns, so its paths cannot be shortened without a cycle more on each lookup.

```
Info:   clk-to-q  4.26  4.26 Source sched.map_cache.way1.0.2.DOB15
Info:    routing  0.94  5.20 Net sched.mc_row1[51] (75,70) -> (72,71)
Info:    routing  1.56  6.94 Net sched.old_entry_TRELLIS_FF_Q_3_DI[1] (72,71) -> (55,59)
Info:      setup  0.00  7.95 Source sched.granule_queue_TRELLIS_FF_Q_160_DI_LUT4_C_Z_TRELLIS_FF_DI.DI
Info: 4.80 ns logic, 3.15 ns routing
```

| Seed | Core, run DD | Core, run EE | Worst path of run EE |
|---|---|---|---|
| 1 | 115.2 MHz | 127.1 MHz | storage unit state into its next state, 7.87 ns |
| 2 | 123.4 MHz | 126.4 MHz | map cache RAM into `granule_queue`, 7.91 ns |
| 3 | 118.7 MHz | 129.1 MHz | map cache RAM into `granule_queue`, 7.74 ns |
| 4 | 114.8 MHz | 125.7 MHz | map cache RAM through the way choice into `granule_queue`, 7.95 ns |

At 7.6 ns the listing of run EE holds one or two endpoints on seeds 1, 3 and 4, and 16 on seed 2. Of the 16, 15 end in the first pick registers (`commit_first_q` and `refuse_first_q`, up to 7.90 ns), where the carry chain now sits behind the readiness decode.

The change keeps the core cycle for cycle at its ports. The RTL of 8bf78dc and of 600f529 gave the same output in the two core testbenches and in three top-level cases:

| Check | 8bf78dc | 600f529 |
|---|---|---|
| `make lint-core` | passed | passed |
| `make test-core` | PASS, 16 cases, 2,185,260 core cycles, idle reads 452, 356, 415 and 385 cycles | the same |
| `make test-core-engines` | PASS, 16 cases, 1,872,548 core cycles, idle reads 330, 360, 405 and 381 cycles | the same |
| `make test-core-fault` | 6 of 6 planted faults caught | 6 of 6, the same messages |
| `make test-top test-top-errors test-top-resets` | all three passed, idle reads 5.594, 6.535 and 6.281 µs in `basic` | the same output line for line |

The planted fault `update-order` was first not applied on the new RTL, because its edit named the old register, and its check that the copy differs stopped the target. The edit now names `push_first_q`. The figures of run EE were first taken from the working tree, and placing the commit again gave the same figures on every clock and seed.

Not run: the other top-level cases, the rate runs and `make rates-profile`, whose `wr_state` is now a decode and was only checked to build as a public variable under Verilator. The whole image was not placed, and the engines and the hold paths were not timed here.

## Run FF

Run FF is `make core-ooc` on commit b5aae74, seed 1 inside `make full` from a clean worktree and seeds 2 to 4 from the same worktree beside it. Besides run EE's core it has the drain bound of a storage reset (a count and a stop flag beside the command register) and the read-side fill level of the command queue. Every seed meets 120 MHz on the core clock:

| Seed | core | mem | rx | tx |
|---|---|---|---|---|
| 1 | 122.10 | 192.72 | 183.15 | 215.19 |
| 2 | 126.45 | 181.75 | 209.07 | 217.16 |
| 3 | 128.19 | 184.71 | 198.33 | 195.81 |
| 4 | 128.45 | 182.62 | 216.17 | 194.97 |

Seed 2 passes every clock, so `make core-ooc` passes there. Seeds 1 and 3 fail rx in the command queue's write side, from its room flag through the write handshake and the next fill test back into the flag (5.46 and 5.04 ns). This record first called that path a joined-port artefact, wrongly (runs GG and HH). Seeds 3 and 4 fail the 200 MHz asked of tx, on the completion queue's read side: the fetch pointer through the compare with the synchronized write pointer into the head register's load, 5.1 ns, which is the generic FIFO of the crossing and runs at the image's 150 MHz with room.

## Runs GG and HH

Runs GG and HH are `make core-ooc` on seeds 1 to 4 from clean worktrees of commits 81430fa and 36c46a4. Both change the crossing FIFO (`cmx_async_fifo`), which the core uses for the command queue, the completion queue and the SDRAM job and done queues. Its ports behave as before, cycle for cycle, which `make test-fifo` checks against the FIFO of 5f187fb (`runs/fifo-test.md`).

The tx path of run FF ran from the fetch pointer through a compare with the Gray-decoded write pointer into the head register's load. Run GG keeps a Gray copy of the fetch pointer and compares it with the synchronized Gray pointer, which is equal exactly when the binary pointers are. The tx clock rose to 241 to 264 MHz on every seed.

The rx path of run FF was not a joined-port artefact, as this record said before. It runs inside the FIFO's write side, from `room` through the write handshake into the next fill's adder, the subtraction of the decoded read pointer and the compare back into `room`. In run GG `room` picks between two binary fill tests, so the handshake passes one gate only, but the synchronized read pointer still went through the Gray decode, the subtraction and the compare (5.2 to 5.6 ns).

```
Info:   clk-to-q  0.40  0.40 Source command_queue.sync_to_wr.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.63 Source cmd_ready_LUT4_Z_D_TRELLIS_FF_Q_1.DI
Info: 2.39 ns logic, 3.24 ns routing
```

Run HH tests for a full FIFO in Gray code instead. The FIFO is full when the write pointer equals the read pointer with its top bit inverted, which in Gray code inverts the top two bits. The write side keeps the Gray code of the write pointer's successor in a register, compares both it and the write pointer with the synchronized read pointer, and the handshake picks one result. rx rose to 247.9 to 309.1 MHz and mem to 196.2 to 216.2 MHz, since the mem side writes the job queues.

| Seed | core | mem | rx | tx | Worst path of run HH |
|---|---|---|---|---|---|
| 1 | 128.93 | 213.49 | 293.26 | 245.16 | |
| 2 | 128.57 | 216.22 | 309.12 | 247.16 | |
| 3 | 115.70 | 196.16 | 301.57 | 252.14 | core: the map cache RAM into `granule_queue`, 8.64 ns |
| 4 | 130.82 | 197.63 | 247.89 | 249.81 | |

Seeds 1, 2 and 4 meet every clock, so `make core-ooc` passes on them. Seed 3 misses the core clock on the map cache path of run EE, which has no output register. The RAM's output takes 4.26 ns, and on this seed the way's block RAM was placed 38 columns from its register, 2.04 ns of routing. Shortening that path would cost a cycle on every lookup, as under Open. The core clock was 122.1 to 128.5 MHz in run FF, with no change to the core's own logic since. `make core-ooc` inside `make full` on commits 3a2bf33 and 161c34d, whose core RTL is that of 36c46a4, repeated seed 1 of run HH exactly.

```
Info:   clk-to-q  4.26  4.26 Source sched.map_cache.way0.0.1.DOB15
Info:    routing  2.04  6.30 Net sched.mc_row0[33] (10,22) -> (48,23)
Info:      setup  0.00  8.64 Source sched.count_nz_TRELLIS_FF_Q_7_DI_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_Q.DI
```

## Run II

Run II is `make core-ooc` on seeds 1 to 4 of the netlist that `make ci` synthesized from bbf6191, whose RTL equals that of d49aa96. The command queue's write now also takes the rx synchronizer of `queue_hold`, so `cmd_ready` is the FIFO's ready and that register, and the FIFO's synchronized hold resets to held. All four seeds meet every clock, seed 3 included, which missed the core clock in run HH at 115.7 MHz. Nothing in the change touches the map cache path that failed there, so we read seed 3's 127.7 MHz as a different placement of a slightly different netlist, not as a fix. On seed 4 the worst rx path is the command queue's write side, from the hold register through `cmd_ready`, the write handshake and the Gray compare into the room flag, 4.25 ns against 5.0 ns, where run HH had 247.9 MHz. The synthesis reports 51 DP16KD where the note under the table says 47, which was not looked into.

```
Info: Max frequency for clock     'clk': 130.06 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  'clk_rx': 235.18 MHz (PASS at 200.00 MHz)
```

In the image `cmd_valid` comes from the deframer, which forms it from `cmd_ready`, so the loop there is longer than out of context. No image was placed with this RTL.

## Runs JJ and KK

Run JJ is `make core-ooc` (seed 1) inside `make full` on 1975ffc, the first core-alone run since the storage unit's non-blocking misses and the pick-order fixes. The core clock missed at 107.99 MHz on a 9.26 ns path of eight LUTs, 7.43 ns of it routing, from the storage unit's state through `job_accept` into the clock enable of `miss_waiters[1]`. `job_accept` enabled the whole job register and every field of the miss slot that S_LK_JOB fills, and that fanout took 1.35, 1.08 and 1.17 ns hops across the core. The whole image's seed 1 of the same run had its worst core path on the same enable (10.58 ns).

```
Info:      logic  0.18  5.31 Source sched.store.job_accept_LUT4_Z.F
Info:    routing  1.35  6.66 Net sched.store.job_accept (66,65) -> (65,49)
Info:    routing  1.17  9.26 Net sched.store.miss_waiters[1]_TRELLIS_FF_Q_CE (68,39) -> (55,40)
ERROR: Max frequency for clock     'clk': 107.99 MHz (FAIL at 120.00 MHz)
```

Run KK is `make core-ooc` on seeds 1 to 4 with the change of fdcd9cb, since withdrawn because the whole image of 81289d7 lost core clock on every seed (`runs/pnr-routed.md`): the job register loads whenever it is empty and the miss slot's fields in every cycle of S_LK_JOB, whose slot is free throughout, so only `job_held` and `miss_valid` wait on `job_accept`. The netlist was that of the branch before the link change of the same commit, which the core alone does not contain.

| Seed | core | mem | rx | tx |
|---|---|---|---|---|
| 1 | 121.01 | 205.25 | 297.80 | 236.46 |
| 2 | 119.56 | 178.09 | 268.53 | 253.49 |
| 3 | 114.09 | 179.89 | 279.88 | 231.54 |
| 4 | 119.46 | 195.89 | 276.40 | 256.21 |

Only seed 1 meets 120 MHz, and mem, rx and tx meet their asked clocks on every seed. The worst core path of seed 1 now runs from the commit table's data through `refuse_first_q`'s carry chain into `commit_first_q`, 8.26 ns with 6.09 ns of routing. On seeds 2 and 3 the storage unit's encoded state limits through other enables (`stk_count[7]` at 8.36 ns, the scheduler's `wr_ptr[1]` at 8.77 ns), and on seed 4 the commit table does (8.37 ns).

## Open

The core domain reached 125.7 to 129.1 MHz out of context on four seeds in run EE and 115.7 to 130.8 MHz in run HH, which met the aim of 120 MHz on three seeds of four. With the non-blocking misses and the pick-order fixes it is missed: the tree's RTL gives 107.99 MHz on seed 1 (run JJ), and the withdrawn change of run KK 114.09 to 121.01 MHz, one seed of four at 120. The worst paths of run KK start at the storage unit's encoded state (into the stack counts and the scheduler's write pointers) or at the commit table (into `commit_first_q`), each about three quarters routing. Run BB had reached 109.1 to 122.3 MHz and run O 92.2 to 96.9 MHz. Runs Q to EE each removed the worst paths of the run before by a register, a decode moved behind a register, an own counter or a copy, and each of those paths was two thirds to four fifths routing. The worst paths left are the map cache RAM into its first registers and the storage unit's encoded state into its next state and the stack registers. The first would need the RAM's output register, which adds a cycle to every lookup, and the second a one-hot or partly decoded state.

The mem path that limited runs F to H was inside `cmx_async_fifo`: the synchronized read pointer went through the Gray-to-binary chain, a subtraction and a compare into the write enable of the distributed RAM, 8.15 ns in run F, 8.58 ns in run H seed 1 (116.6 MHz, below the 133.33 MHz mem clock), 7.67 ns in run I seed 1 (130.4 MHz) and 8.21 ns in run J seed 1 (121.8 MHz). Registered far pointers took the mem clock to 172 to 195 MHz in runs J2 to GG, and the Gray full test of run HH to 196 to 216 MHz.

In run HH every seed meets the 200 MHz asked of rx and tx, and seeds 1, 2 and 4 meet every clock. The engines are not timed here, and the routed delays of the crossings are not checked against their bounds (the whole image's crossing check does that). Runs H to J were placed on two seeds, runs J2 to P on three and runs O and Q to HH on four.
