# Decompression engine latency

The unit testbench (`make test-decompress`, commit bcc2ac3) feeds every record of the committed corpus with no input stalls and counts cycles from the first beat taken to `done`. At the 90 MHz core clock a cycle is 11.1 ns.

| Records | Count | Min | Mean | Max | Mean at 90 MHz |
|---|---|---|---|---|---|
| random (all four streams raw) | 64 | 260 | 260.0 | 260 | 2.89 µs |
| zeros (mostly zero, all-zero skipped) | 48 | 276 | 289.9 | 310 | 3.22 µs |
| tables | 64 | 312 | 318.6 | 324 | 3.54 µs |
| text | 64 | 338 | 346.0 | 351 | 3.84 µs |
| hand cases | 26 | 275 | 295.8 | 367 | 3.29 µs |

A record whose four streams are raw is written to the output slot straight from the input register, one word a cycle, so it takes about 260 cycles whatever its content. Any other record is decoded in lockstep, which can only start once stream 3 has its first words. Stream 3 starts at record word 2 + len0 + len1 + len2, and the record arrives two words a cycle, so a coded record takes roughly (2 + len0 + len1 + len2) / 2 + 256 + 14 cycles. The worst case is three raw streams and a coded fourth (or four streams near 64 words), at about 367 cycles (4.08 µs, the hand case with three raw streams).

The same run on 7ff470f, after the word queue change, gives exactly these minimum, mean and maximum counts in every row.

The architecture budgets 3.45 µs for the decoder within a 5.5 µs idle read. Text records exceed that by about 0.4 µs and the worst coded record by about 0.6 µs, which leaves the idle read near 6.1 µs against the specification's 8 µs. The top-level measurement is still to be made.
