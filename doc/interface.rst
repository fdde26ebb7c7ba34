Toulon-TRT interface
====================

The chip has 32 signal pads, ten core supply pads and eight I/O supply
pads. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Every
output drives a board load of up to 10 pF.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 64

   * - Port
     - Dir
     - Bits
     - Side
     - Function
   * - core_clk
     - in
     - 1
     - east
     - Core clock, 120 MHz in func, 100 MHz in shift, 25 MHz in capture.
       Northernmost pad of the east side.
   * - rst_n
     - in
     - 1
     - south
     - Chip reset, asynchronous, active low.
   * - test_mode
     - in
     - 1
     - south
     - 0 in func, 1 in shift and capture.
   * - scan_en
     - in
     - 1
     - south
     - 1 in shift.
   * - ts_in_clk
     - in
     - 1
     - west
     - TS input byte clock, up to 27 MHz. Inputs are sampled on its rising
       edge.
   * - ts_in_valid
     - in
     - 1
     - west
     - The byte on ts_in_data is valid.
   * - ts_in_sync
     - in
     - 1
     - west
     - The byte is the first of a packet (0x47).
   * - ts_in_err
     - in
     - 1
     - west
     - Packet error from the demodulator, read with the sync byte.
   * - ts_in_data
     - in
     - 8
     - west
     - TS byte. In shift, bit k is scan input k.
   * - ts_out_clk
     - out
     - 1
     - east
     - Forwarded output clock, core_clk / 4. Outputs change three core
       cycles before its rising edge, also when a core reset starts or
       ends.
   * - ts_out_valid
     - out
     - 1
     - east
     - The byte on ts_out_data is valid.
   * - ts_out_sync
     - out
     - 1
     - east
     - First byte of an output packet.
   * - ts_out_data
     - out
     - 8
     - east
     - TS byte. In shift, bit k is scan output k.
   * - spi_sck
     - in
     - 1
     - south
     - SPI clock, up to 20 MHz, idle low (mode 0).
   * - spi_cs_n
     - in
     - 1
     - south
     - SPI select, active low.
   * - spi_mosi
     - in
     - 1
     - south
     - SPI data in, sampled on the rising edge of spi_sck.
   * - spi_miso
     - out
     - 1
     - south
     - SPI data out, launched on the rising edge of spi_sck and read by the
       host on the next rising edge. Low outside read data.
   * - irq
     - out
     - 1
     - south
     - Interrupt, active high, level: any IRQ_STATUS bit that IRQ_ENABLE
       enables.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Budget (functional mode)
   * - TS input
     - Inputs valid 16 ns after the rising edge of ts_in_clk, held until
       the next edge.
   * - TS output
     - The board may use 15 ns of output delay against the rising edge of
       ts_out_clk. The chip launches 25 ns before that edge, which leaves
       about 9.7 ns of slack after the pads, and holds 8.3 ns after it.
   * - SPI
     - spi_mosi and spi_cs_n valid 20 ns after the rising edge of spi_sck;
       spi_miso valid 25 ns after it.
   * - rst_n, irq
     - Asynchronous.

In shift and capture every port is timed with 25% of the test clock's
period for input and output delay.

Transport stream input
----------------------

A packet is 188 bytes. Its first byte is 0x47 with ts_in_sync and
ts_in_valid high. Bytes need not be contiguous: ts_in_valid may be low
between any two bytes. A byte with ts_in_sync high and another value is a
sync error, and bytes are ignored until the next good sync byte. A packet
cut short by the next sync byte is discarded and counted as a sync error.
ts_in_err is read with the sync byte; a packet with the flag set is
discarded and counted, and for the video PID the access unit in progress
ends there.

Arrival rule. The input cannot be stalled. The backlog limit that keeps
the input FIFO from filling (specification, Backlog pass-through) is
derived for the specified stream, 20 Mbit/s of H.264 at 185 bits a
macroblock, whose video packets come one every 8,820 core cycles (73.5 us
at 120 MHz) with their PES and TS overhead. The rule is a count. In any T
consecutive core cycles, for T up to 240,000 (2 ms), at most
n + floor(T / 8,820) packets of the video PID may start. Video packets
that start at least 73.5 us apart give n = 1, and video packets sent back
to back give n = 2 or more. The source is in bursts when each video packet
arrives whole within 10 us of its sync byte (1,200 core cycles, and the
188 bytes take 7 us at 27 MHz). Any other byte timing up to 27 MHz is
allowed as well. Packets of other PIDs may come in between at any rate,
since they do not enter the input FIFO.

The input meets the rule when backlog_margin (CONTROL[13:12]) is at least
n - 1 for a source in bursts and at least n for any other, so a setting
covers n up to 4 in bursts and up to 3 otherwise. Within the rule a slice
that could take longer to re-encode than the FIFO can absorb is passed
byte for byte instead and counted in SLICES_PASSED. The specification
gives where this limit is proven and where it rests on the densest
re-coding found, and the cost of each setting. Release 1.0 has setting 0
only, and its documents asked for video packets 75.2 us apart, which the
specified stream does not keep. Video packets outside the rule can fill
the FIFO while a long run of P_Skip is re-tested, for example a burst of
20 packets at 27 MHz (560 words against 512), or, at setting 0, one packet
spread over its interval followed by bursts, which lets one packet more
into a slice than the limit allows for. The lost records are then counted
in OVERFLOWS and the damaged access unit is ended.

Transport stream output
-----------------------

Output packets are 188 bytes, each starting with ts_out_sync high on its
0x47 byte. ts_out_valid is low between packets and whenever no packet is
ready. A packet is never interrupted once it has started. Packets of every
PID other than the video PID leave unchanged and in their input order,
except that a packet of a PID whose rebuilt data is still in the chip
waits for that data (see VIDEO_PID), and packets of other PIDs can then
leave ahead of it. Video packets are rebuilt: each PES packet starts a TS packet with
payload_unit_start_indicator 1, its PES_packet_length is 0, and the packet
before it is completed with adaptation-field stuffing. The continuity
counter of the video PID starts at 0 after reset and counts every output
video packet with payload. A PCR carried in a video packet leaves in an
adaptation-only packet, in arrival order with the other passed packets,
with the continuity counter of the last video packet with payload before
it.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - Output buffer, passed and rebuilt packets
     - The buffer holds 21 packet slots. Passed packets have priority for
       a free slot and a write cycle. A packet enters the output queue
       when its last byte is written, so passed and video packets leave in
       the order in which they were completed. The order between a passed
       packet and a video packet of another PID is therefore free; the
       order within the video packets and within the passed packets of one
       PID is fixed, and so is the order within the passed packets except
       for packets held at a change of VIDEO_PID or video_enable.
   * - Output buffer full
     - A passed packet that finds no free slot is discarded and counted as
       an overflow. Video packets wait.
   * - Passed packet of a PID left by a change, and the rebuilt data of
       that PID received before the change
     - The passed packet waits in its slot until that data has been
       re-encoded, completed and queued, and leaves after it. Up to 16
       packets wait; a packet that finds 16 waiting is discarded and
       counted as an overflow.
   * - Input FIFO full
     - The video record that does not fit is discarded, a break follows
       as soon as a word is free, and the overflow is counted.
   * - Coefficient banks
     - The decoder writes a unit only into a bank that is not full; the
       encoder reads units in the order in which they were filled.
   * - PES headers
     - Each travels in band in the input FIFO at its position in the
       stream and is given to the first access unit that starts after it.
       A header followed by another before any access unit starts is
       discarded.
   * - Register write and status event in one cycle
     - An IRQ_STATUS bit that hardware sets in the cycle of a
       write-1-to-clear stays set. A counter written in the cycle of its
       event reads 1 afterwards.
   * - SPI read and counter update
     - A read returns the value held in the cycle in which the core takes
       the request, eight spi_sck cycles before the data bits.

SPI frames
----------

The host lowers spi_cs_n, sends an 8-bit command and then the data, most
significant bit first, and raises spi_cs_n after the last bit. spi_cs_n must
be high for at least 100 ns between frames.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Frame
     - Bits
     - Content
   * - Write
     - 40
     - command (bit 7 = 1, bits 6:0 register number), 32 data bits
   * - Read
     - 48
     - command (bit 7 = 0, bits 6:0 register number), 8 turnaround bits
       with spi_miso low, 32 data bits on spi_miso

A frame with fewer bits is ignored. A write takes effect in the core within
four core_clk cycles after its last bit. An access to a register number
that is not listed reads 0 and ignores writes.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - No.
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x54525401
     - Chip identifier and revision.
   * - 0x01
     - CONTROL
     - RW
     - 0x00000003
     - [0] video_enable: rebuild the video PID (0 passes it unchanged).
       When it goes to 0, the rebuilt data of the video PID received before
       is re-encoded, its last packet is completed with stuffing, and all
       of it leaves ahead of the first packet of that PID that passes
       unchanged after the change.
       [1] skip_enable: convert coded macroblocks to P_Skip. [8] core soft
       reset, held while 1. [9] ts_in soft reset, held while 1.
       [13:12] backlog_margin: video packets added to the backlog test
       for the timing of the source, 0 to 3 (Arrival rule). It is read at
       each slice start, so a write acts from the next slice. Release 1.0
       reads 0 here and behaves as setting 0.
   * - 0x02
     - VIDEO_PID
     - RW
     - 0x00000100
     - [12:0] PID of the video stream, read at each input packet. Each
       output PES packet keeps the PID in force when its header arrived.
       After a change, the rebuilt data of the old PID received before it
       is completed with stuffing and leaves ahead of the first packet of
       the old PID that passes unchanged after the change. Up to four
       changes away from an enabled video PID that has carried a packet can
       await its data at once; a further such change takes effect at the
       first packet after the data of the oldest has left.
   * - 0x03
     - SKIP_DISTANCE
     - RW
     - 0x00000004
     - [4:0] skip distance in quarter samples.
   * - 0x04
     - RATE_RATIO
     - RW
     - 0x000000C0
     - [8:0] output to input bit ratio, in 1/256 (0 to 256).
   * - 0x05
     - RESIDUAL_LEVEL
     - RW
     - 0x00000000
     - [23:0] fullness in bits above which inter residual is dropped.
   * - 0x06
     - PICTURE_LEVEL
     - RW
     - 0x00002000
     - [23:0] fullness in bits above which non-reference pictures are
       dropped.
   * - 0x07
     - FULLNESS
     - R
     - 0
     - [31:0] virtual buffer fullness in bits.
   * - 0x08
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] sync error, [1] continuity error, [2] parse error, [3]
       overflow, [4] picture dropped.
   * - 0x09
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS.
   * - 0x10 to 0x1C
     - counters
     - RW
     - 0
     - 32-bit event counters that wrap; a write clears one. Listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - No.
     - Counter
     - Counts
   * - 0x10
     - PACKETS_IN
     - packets received whole: 188 bytes from a good sync byte
   * - 0x11
     - PACKETS_PASSED
     - packets sent unchanged (other PIDs, and the video PID while
       video_enable is 0); PCR packets are not counted
   * - 0x12
     - VIDEO_PACKETS_IN
     - video packets accepted (neither dropped nor duplicates)
   * - 0x13
     - VIDEO_PACKETS_OUT
     - video packets built by the packetizer
   * - 0x14
     - PICTURES_DROPPED
     - access units dropped by rate control
   * - 0x15
     - SKIPS_CONVERTED
     - coded macroblocks written as P_Skip
   * - 0x16
     - SKIPS_RECODED
     - input P_Skip macroblocks written as P_L0_16x16
   * - 0x17
     - RESIDUALS_DROPPED
     - inter macroblocks with a nonzero coded_block_pattern whose residual
       was dropped, converted ones included
   * - 0x18
     - SYNC_ERRORS
     - bytes with ts_in_sync high and a value other than 0x47, and packets
       cut short by ts_in_sync (one count when both happen at once)
   * - 0x19
     - CONTINUITY_ERRORS
     - video continuity gaps, and packets dropped for ts_in_err or
       transport_error_indicator (any PID), scrambling or a bad
       adaptation_field_length (video PID)
   * - 0x1A
     - PARSE_ERRORS
     - syntax errors in parameter sets, slice headers and slice data, and
       breaks that reach the parser while it is not discarding (a change
       of VIDEO_PID or video_enable counts here)
   * - 0x1B
     - OVERFLOWS
     - one for each video packet that loses records to a full input FIFO,
       and one for each passed packet that finds no free slot or finds 16
       packets waiting for the rebuilt data of their PID; packets that
       arrive while the break waits for a free word are lost under the same
       count
   * - 0x1C
     - SLICES_PASSED
     - slices that would have been re-encoded and were passed byte for
       byte because they started behind a backlog in the input FIFO

The counters and IRQ_STATUS are cleared by rst_n and by the core soft
reset; the other registers by rst_n only.
