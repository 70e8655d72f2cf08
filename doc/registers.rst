Register map
============

The management domain runs at 50 MHz from PLL A and holds the register file, the event counters, the clock monitor of the receive link and the flash loader, whose SPI sequencer runs on the reference clock. The host reaches it with REG_READ and REG_WRITE transactions. The receive side of the link pushes each request into a four-entry crossing to mgmt, mgmt answers it in one cycle, and the response goes back through a four-entry crossing to the transmit side.

Every register is one 32-bit word, named by the 16-bit register address of the transaction. A read of an address that is not listed below, or a write to one, is answered with BAD_REQUEST and zero data, and nothing is written. A write to a read-only register is answered with OK and changes nothing. A REG_WRITE's response carries the data that was written.

Register credits are counted in mgmt as responses pushed, from zero after the all reset, and the link adds the pool of four as the Link note describes. The count crosses to the transmit side as a Gray count, so it steps by one at a time. It survives a mgmt reset, because the host keeps its own count of requests sent.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ID
     - R
     - 0x434D5845
     - identification, ASCII "CMXE"
   * - 0x0001
     - VERSION
     - R
     - 0x01000001
     - bits 31:24 major and 23:16 minor release of the image, bits 7:0 the record format version
   * - 0x0002
     - STATUS
     - R
     -
     - status bits, below
   * - 0x0003
     - FREE_GRANULES
     - R
     -
     - free-granule count of both channels, bits 19:0
   * - 0x0004
     - SCRATCH
     - RW
     - 0
     - no function
   * - 0x0005
     - CONTROL
     - W
     -
     - bit 0 starts a storage reset, bit 1 a mgmt reset, and a write with both set starts both; reads as zero
   * - 0x0006
     - LOCAL_EPOCH
     - R
     -
     - the expander's link epoch, bits 15:0
   * - 0x0007
     - PEER_EPOCH
     - R
     -
     - the host's link epoch as last received in training, bits 15:0
   * - 0x0010
     - WRITES
     - R
     - 0
     - WRITE commands completed, with any status
   * - 0x0011
     - READS
     - R
     - 0
     - READ commands completed, with any status
   * - 0x0012
     - TRIMS
     - R
     - 0
     - TRIM commands completed, with any status
   * - 0x0013
     - CRC_ERRORS
     - R
     - 0
     - commands completed with CRC_ERROR
   * - 0x0014
     - NO_SPACE
     - R
     - 0
     - commands completed with NO_SPACE
   * - 0x0015
     - RETRAINS
     - R
     - 0
     - link retrains, each time the receiver leaves UP on a retrain trigger, also when the retrain then handles a restart
   * - 0x0016
     - LINK_ERRORS
     - R
     - 0
     - received words and frames that failed their header check or CRC
   * - 0x0020
     - FLASH_ADDRESS
     - RW
     - 0
     - flash byte address, bits 23:0; a write also rewinds the buffer pointer
   * - 0x0021
     - FLASH_DATA
     - RW
     -
     - page buffer window, below
   * - 0x0022
     - FLASH_COMMAND
     - W
     -
     - bits 1:0 the operation, bits 14:8 the word count (1 to 64, and 0 means 64); reads as zero
   * - 0x0023
     - FLASH_STATUS
     - R
     - 0
     - loader status bits, below

Bits that are not listed read as zero.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - the map is initialized and commands are served
   * - 1
     - the link is up
   * - 2, 3, 4
     - PLL A, B and C locked
   * - 5
     - the receive forwarded clock is lost
   * - 6
     - the flash loader is busy

Counters
--------

The seven counters are 32 bits wide, wrap at 2^32 and read zero after a mgmt reset. The core gives one pulse per completion in its own domain. Each pulse steps an 8-bit count in the core domain, which crosses to mgmt as a Gray count and is added to the 32-bit total there. RETRAINS and LINK_ERRORS are taken the same way from the link's own 16-bit counts in the receive domain. A mgmt reset takes the current source count as its new base, so no event is counted twice. A transaction completed with opcode 0 and BAD_REQUEST counts in none of WRITES, READS and TRIMS. The info word of the RETRAIN event counts the same retrains as RETRAINS, but from the all reset.

A read returns the totals as they stand when mgmt answers it. They lag the source domain by the crossing, about four mgmt cycles (80 ns). Each counter crosses on its own, so two counters read one after the other are not one snapshot of the core.

The free-granule count can change every core cycle, so it first crosses through ``cmx_snapshot``, which hands mgmt a held copy every few mgmt cycles. That copy and the two epochs are then sampled through two-flop synchronizers and taken only when two samples in a row agree, so a value caught while it changes is never shown. FREE_GRANULES lags the core by less than 0.3 µs.

Clock monitor
-------------

The receive clock counts in a 4-bit Gray counter of its own domain, which mgmt samples. When a window of 64 mgmt cycles (1.28 µs) passes without a step, the clock is declared lost and ``clock_lost`` is raised to both link directions as a level. It falls at the end of the first window with a step. A stopped clock is therefore reported within 2.6 µs, and the link starts its retrain from that level. The monitor is cleared only by the all reset, so that a mgmt reset never looks like a lost clock.

Flash loader
------------

The flash is a 16 MB SPI NOR part on the configuration pins of bank 8. CS#, MOSI and MISO are user pins after configuration, and the clock leaves through the USRMCLK cell onto the configuration clock pin.

An update is written as follows:

1. Write FLASH_ADDRESS with the first byte address. This also rewinds the buffer pointer.
2. For a page program, write up to 64 words to FLASH_DATA. Byte k of the page is byte k mod 4 of word k div 4.
3. Write FLASH_COMMAND with the operation and, for a read or page program, the word count.
4. Read FLASH_STATUS until bit 0 is clear.
5. For a read, read the words from FLASH_DATA, which steps the pointer after each read.

.. list-table:: FLASH_COMMAND operations
   :header-rows: 1

   * - Code
     - Operation
     - SPI sequence
   * - 0
     - read
     - READ (0x03), address, 4 bytes a word
   * - 1
     - page program
     - WRITE ENABLE (0x06), then PAGE PROGRAM (0x02), address, 4 bytes a word
   * - 2
     - sector erase
     - WRITE ENABLE (0x06), then BLOCK ERASE (0xD8) of the 64 KB block holding the address
   * - 3
     - read status
     - READ STATUS (0x05); the status byte appears in FLASH_STATUS bits 15:8

The loader takes one command at a time. While it is busy, a FLASH_COMMAND write is dropped, sets FLASH_STATUS bit 2 and rewinds the buffer pointer, writes to FLASH_ADDRESS and FLASH_DATA are answered OK and ignored, and a FLASH_DATA read returns the word at the pointer without stepping it. The next command that is taken clears bits 1 and 2.

A page program wraps inside its 256-byte page, as the flash does. The loader does not wait for the flash to finish a program or erase. Software polls the flash's own busy bit (bit 0 of the status byte, read with operation 3) before the next program, erase or read.

.. list-table:: FLASH_STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - busy, a command is being sent
   * - 1
     - the last command was refused because it touches the golden region
   * - 2
     - a command was written while the loader was busy and was dropped
   * - 15:8
     - status byte of the last read-status operation

The golden region is 0x800000 to 0xFFFFFF. A page program or sector erase whose address lies there is refused twice: by the register file, which never passes it on, and again by the SPI sequencer, which checks the address it latched. A refused command reaches the flash as no command at all. The loader has no chip erase and no status register write, so neither can be sent.

The SPI sequencer runs in the ref domain, on the 25 MHz reference clock rather than a PLL output, with a 12.5 MHz SPI clock in SPI mode 0. SCK rests low, MOSI changes at the reference edge that takes SCK low (the first bit of each byte while SCK is already low) and MISO is sampled at the edge that takes SCK high. After each byte SCK stays low for one more bit period. The sequencer's only reset is power-on and the board reset. The register file hands each command over through ``cmx_handoff``, a toggle with the operation, address and word count held at the mgmt side, and the page data through two 64-word dual-clock buffers (one for program data, one for read data). The crossings and their bounds are in the specification, section Crossings. This is what keeps the flash safe when a PLL loses lock. Any unlock is an all reset, which resets mgmt, but a command the sequencer has taken is finished whole, and no command is taken while mgmt is in reset, so one written just before the reset is dropped. The flash therefore never sees a truncated command, and an unlock in the middle of a page program programs the whole page it was given. CS# is held high by the sequencer's own reset and between commands. After a mgmt reset the loader's registers read as reset.

Note that a command written less than about 120 ns (three reference cycles) before a mgmt reset may be dropped, because while mgmt is in reset the sequencer follows the handover toggle without taking the command.

A mgmt reset clears the loader's pending flag, which covers a command until the sequencer's busy level has crossed back, but not the synchronizer of that level, which only the all reset clears. For 32 mgmt cycles (640 ns) after a mgmt reset ends, FLASH_STATUS bit 0 and STATUS bit 6 read set whatever the sequencer does, so that a command written just before the reset has time to be taken and show its busy level, or to be dropped. A flash register write in that time is handled as one while the loader is busy. After a mgmt reset, software therefore polls FLASH_STATUS bit 0 until it clears, as after any command.

Verification
------------

``make test-mgmt`` runs the management domain with the PLL, reset and flash paths of the top level under Icarus, against an SPI flash model that counts every command in the golden region, every truncated or malformed command, every program or erase without a write enable and every command sent while the flash is busy. The testbench checks the identification, scratch and decode, the credit count, counters from the core and receive domains across a counter wrap, the clock monitor with the receive clock stopped, a page program, read back and erase in the update region, refusal of a program and an erase in the golden region, a mgmt reset by register command, a storage reset by register command, which must reset the core alone for four core cycles that start and end on core clock edges, and an unlock of PLL A, B and C in the middle of a 64-word page program. Each unlock must be an all reset that leaves the reference domain running, and each page must read back whole. All four flash flags must stay at zero. ``make test-mgmt-bad`` builds the loader with its golden region moved to the last byte of the flash, and passes only when the testbench fails on it. ``make test-handoff`` runs the command's crossing alone with random commands, a destination that is often busy and frequent source resets. No command may be made up, taken twice or taken after a reset has been seen, and ``make test-handoff-bad`` must fail on a destination that ignores the source reset.

At the top level, ``meet_registers`` (``make test-top-meetings``) sends reads of SCRATCH behind writes to it, writes a flash command and an address while the loader is busy, and reads WRITES and FREE_GRANULES 0.5 µs after each of four WRITE completions. ``meet_loader_reset`` (``make test-top-loader-reset``) queues a FLASH_DATA write behind a mgmt reset that follows a page program, and the page must read back as it was programmed.
