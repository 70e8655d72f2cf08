Formats
=======

These are the bit-exact formats of the expander. The RTL, the reference model and the testbench host model are all written from this note. Words are 32 bits. Wherever bytes are packed into a word, byte k of the word is bits 8k+7 to 8k (little-endian), and a sector or record byte at offset n sits in word n div 4, byte n mod 4.

Compressed record
-----------------

A 1 KB sector is split into four streams of 256 bytes. Stream s holds sector bytes 256s to 256s+255. The four streams are compressed in lockstep, one byte of each per step, so step t handles byte t of every stream.

History
~~~~~~~

The history holds the last 128 steps of all four streams, 512 bytes. History index i names the byte of stream i mod 4 that was handled d = (i div 4) + 1 steps earlier. At step t the index is valid only when t - d >= 0. A stream can therefore copy from any stream, but never from the current step. The history starts each sector with every index invalid, so each record decodes alone.

Matching rule
~~~~~~~~~~~~~

Each stream keeps a 512-bit match vector M and a run length L, both zero at the start of the sector. At step t, with b the stream's byte and E the equality vector (E[i] set when index i is valid and holds b):

1. If L > 0 and M & E is not zero, the run goes on: M becomes M & E and L grows by one.
2. Otherwise the run ends. If L >= 3, one match token is emitted with the lowest set index of M and length L. If 0 < L < 3, the L pending bytes are emitted as literals, oldest first. Then, if E is not zero, a new run starts with M = E and L = 1. If E is zero, b is emitted as a literal and L becomes 0.

After step 255 a run still open is emitted by the same rule as in 2. The minimum match length is 3 and there is no maximum. Byte 0 of every stream is always a literal. Tokens are emitted in byte order, so a literal for b always follows the match or literals that ended before it.

A match of length L with index i that starts at byte p of stream s means that byte p+k of stream s equals byte p+k-d of stream i mod 4 for k = 0 to L-1. Note that the copy may overlap its own output when i mod 4 = s and L > d, as in any LZ77 coder.

Tokens
~~~~~~

Tokens are bit strings appended to the stream's token buffer least significant bit first. Bit n of the buffer is bit n mod 32 of word n div 32.

.. list-table::
   :header-rows: 1

   * - Token
     - Bits
     - Layout
   * - Literal
     - 9
     - bit 0 = 0, bits 8:1 = byte
   * - Match, length 3 to 17
     - 14
     - bit 0 = 1, bits 9:1 = history index, bits 13:10 = length - 3
   * - Match, length 18 or more
     - 22
     - bit 0 = 1, bits 9:1 = history index, bits 13:10 = 15, bits 21:14 = length - 18

A stream's tokens are padded with zero bits to a whole word. When the padded tokens would take more than 64 words (more than 2,048 bits), the stream is stored raw instead, as its 256 bytes in order. A decoder stops each stream after 256 bytes, so padding is never read as a token.

Record layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 7:0
     - format version, 0x01
   * - 0
     - 11:8
     - raw flag of stream 0 to 3 (bit 8 + s)
   * - 0
     - 31:12
     - zero
   * - 1
     - 8s+7:8s
     - length of stream s in words, 1 to 64
   * - 2 onward
     -
     - stream 0 words, then stream 1, 2 and 3
   * - last
     - 31:0
     - CRC-32 of every earlier byte of the record

A record is 2 + len0 + len1 + len2 + len3 + 1 words, from 7 words (28 bytes) to 259 words (1,036 bytes). It depends only on the sector's data. An all-zero sector gets no record and is stored as the zero state of its map entry.

The CRC is the IEEE 802.3 CRC-32 as used by Ethernet and zlib: reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final inversion. It is stored as a little-endian word, so the CRC of the whole record including its last word is the constant residue 0x2144DF1C. The CRC of the nine ASCII bytes "123456789" is 0xCBF43926.

Granules
~~~~~~~~

A record is written over ceil(bytes / 128) granules of 32 words. Granule k of the record holds record words 32k to 32k+31. The words after the CRC in the last granule are written as zero and never read for the CRC.

SDRAM layout
------------

Each channel is 64 MB, 16M words, as 4 banks of 8,192 rows of 512 words (2 KB rows). A granule index g of 19 bits names 128 bytes of one channel. The bank bits sit at the bottom so that consecutive indices of one stack rotate over rows, not banks.

.. list-table::
   :header-rows: 1

   * - Word address bits
     - Field
     - Taken from
   * - 23:11
     - row
     - g[18:6]
   * - 10:9
     - bank
     - g[1:0]
   * - 8:5
     - granule within row
     - g[5:2]
   * - 4:0
     - word within granule
     -

.. list-table::
   :header-rows: 1

   * - Granule indices
     - Count
     - Use
   * - 0 to 32,767
     - 32,768
     - map, 131,072 entries of 32 bytes
   * - 32,768 to 49,151
     - 16,384
     - free-granule stacks, 4,096 granules a bank
   * - 49,152 to 524,287
     - 475,136
     - records, 118,784 a bank

Map entries
~~~~~~~~~~~

Sector S has its entry on channel S mod 2, as entry e = S div 2 of that channel. The entry is 8 words in granule e div 4, words 8(e mod 4) to 8(e mod 4)+7.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - state: 0 unwritten, 1 zero, 2 stored; 3 is never written and reads as unwritten
   * - 12:2
     - record length in bytes, 28 to 1,036, zero unless stored
   * - 16:13
     - granule count, 1 to 9, zero unless stored
   * - 31:17
     - zero, kept for reference counts
   * - 20k+51:20k+32
     - granule pointer k for k = 0 to 8: bit 19 is the channel, bits 18:0 the index; the pointers past the count, and all of them unless stored, are written as zero and never read
   * - 255:212
     - zero, kept for the deduplication release

Free-granule stacks
~~~~~~~~~~~~~~~~~~~

There is one stack for each channel and bank, eight in all. The stack of bank b on a channel holds freed indices with g[1:0] = b, one to a word, in granules 32,768 + 4j + b for j = 0 to 4,095. Entry n of the stack is word n mod 32 of its granule j = n div 32. Indices that were never used are handed out from a high-water pointer per stack, which starts at 49,152 + b and steps by 4. An allocation takes a stacked index first and a never-used one only when the stack is empty.

Allocation
~~~~~~~~~~

A write that needs n granules is refused with the no-space status, and changes nothing, when fewer than n granules are free in all eight stacks together. Otherwise its granules are taken one at a time in the rotation A0, B0, A1, B1, A2, B2, A3, B3 (channel, bank), which carries over from one record to the next. When the preferred stack is empty, the granule is taken from the next stack in the rotation that has one, and the rotation then goes on from the preferred stack's successor. The free-granule count is the sum of stacked and never-used granules over all eight stacks, 950,272 after initialization. A record's old granules are pushed back onto their own stacks when the write or trim that replaces it commits.

Host link
---------

Each direction carries one 32-bit word per 150 MHz cycle over eight lanes. Lane l carries bits 4l to 4l+3 of each word, bit 4l first in time. Training is described in the Link note. After training, the words on a direction are a sequence of frames.

Frames
~~~~~~

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:28
     - frame type
   * - 27:19
     - payload length in words, 0 to 511
   * - 18:8
     - sequence number, DATA frames only, zero otherwise
   * - 7:0
     - header check, CRC-8 of bits 31:8

The header check uses the polynomial x^8 + x^2 + x + 1 (0x07), initial value zero, not reflected, over bits 31 down to 8 in that order. A frame is the header, the payload and, for every type but IDLE, a CRC-32 word over the header and payload, with the same CRC as the record.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Sequenced
   * - 0
     - IDLE
     - none, and no CRC word; the sequence field holds 0x2AA
     - no
   * - 1
     - DATA
     - one transaction
     - yes
   * - 2
     - LINK
     - 2 words: acknowledgement, credits
     - no

The receiver looks for a header only between frames. A word whose header check fails there, or whose type is not listed, is counted as a link error and skipped. The IDLE word is the constant 0x0002AA75, so a lane that is stuck shows as link errors even when the link is idle.

DATA frames carry sequence numbers 0, 1, 2 and so on, modulo 2,048. The receiver takes a DATA frame only when its CRC is good and its sequence number is the next one expected. A frame with an older number is a replay of one already taken and is dropped. A frame with a newer number, or one that fails its CRC, is dropped and answered with a NAK. Each end keeps every DATA frame that it sent in its replay buffer until an ACK covers it.

.. list-table::
   :header-rows: 1

   * - LINK payload word
     - Bits
     - Field
   * - 0
     - 31:30
     - 0 ACK, 1 NAK
   * - 0
     - 10:0
     - last sequence number taken in order; 2,047 before any
   * - 1
     - 7:0
     - write-slot credits granted, cumulative, modulo 256
   * - 1
     - 15:8
     - command credits granted, cumulative, modulo 256
   * - 1
     - 23:16
     - register credits granted, cumulative, modulo 256

An ACK releases every frame up to the number given. A NAK does the same and asks for every later frame to be sent again, in order. Only the expander grants credits, and the host sends zero in word 1. Credit counters are cumulative, so a lost LINK frame is repaired by the next one. The host may send a transaction while the granted count minus its own count of that class sent, modulo 256, is positive.

Transactions
~~~~~~~~~~~~

The first payload word of a DATA frame is the transaction header. Sector data is 256 words in sector byte order.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Direction
     - Header bits 27:0
     - Further words
     - Credits used
   * - 1
     - WRITE
     - to expander
     - tag 27:20, sector 17:0
     - 256 data
     - one write slot and one command
   * - 2
     - READ
     - to expander
     - tag 27:20, sector 17:0
     - none
     - one command
   * - 3
     - TRIM
     - to expander
     - tag 27:20, sector 17:0
     - none
     - one command
   * - 4
     - REG_READ
     - to expander
     - tag 27:20, register address 15:0
     - none
     - one register
   * - 5
     - REG_WRITE
     - to expander
     - tag 27:20, register address 15:0
     - 1 data
     - one register
   * - 8
     - COMPLETE
     - to host
     - tag 27:20, status 19:16, opcode completed 15:12
     - 1 info
     -
   * - 9
     - READ_DATA
     - to host
     - tag 27:20, status 19:16
     - 256 data
     -
   * - 10
     - REG_RESP
     - to host
     - tag 27:20, status 19:16, register address 15:0
     - 1 data
     -
   * - 11
     - EVENT
     - to host
     - event 19:16
     - 1 info
     -

The opcode is in bits 31:28 of the header, and unused header bits are zero. Every WRITE, READ and TRIM completes exactly once, with a COMPLETE, or with a READ_DATA when a read returns data. The info word of a WRITE's completion holds the free-granule count in bits 19:0 after the write committed or was refused, and is zero for other commands. A read of a zero sector returns 256 zero words with the OK status.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - NOT_READY
     - the map is being initialized; nothing was done
   * - 2
     - RESET
     - a storage reset ended the command; nothing stored survives
   * - 3
     - NO_SPACE
     - too few free granules; the sector is unchanged
   * - 4
     - CRC_ERROR
     - the stored record failed its CRC; no data is sent
   * - 5
     - BAD_REQUEST
     - unknown opcode, or a register address out of range
   * - 6
     - UNWRITTEN
     - read of a sector that was never written or was trimmed; no data is sent

.. list-table::
   :header-rows: 1

   * - Event
     - Name
     - Info word
   * - 1
     - STORAGE_RESET
     - zero; every sector now reads as unwritten
   * - 2
     - EPOCH
     - the host's new epoch in bits 15:0
   * - 3
     - RETRAIN
     - retrain count, modulo 2^16

The expander offers 16 write slots, 32 command slots and 4 register slots.
