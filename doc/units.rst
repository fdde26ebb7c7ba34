Unit interfaces and formats
===========================

This chapter fixes the boundaries between the units of ``toulon_core``: the
streams that join them, the word layouts of the memories, the token format
of the coefficient-token buffer and the arithmetic of rate control. The
reference model (``model/``) implements exactly these rules, and the RTL
follows the model bit for bit.

Conventions
-----------

Every stream inside the core is a ``valid``/``ready`` pair on ``core_clk``.
A word moves in a cycle where both are high. Bit strings are most
significant bit first. Signed values are two's complement. All resets of
the core domain are asynchronous assertion, synchronous release, active low
(``rst_core_n``).

Top-level ports
---------------

The chip has 32 signal pads (see the interface document). ``toulon_core``
has the same signals without pads.

=================  =====  =====  ==================================================
port               dir    width  use
=================  =====  =====  ==================================================
core_clk           in     1      core clock, 120 MHz (100 MHz shift, 25 MHz capture)
rst_n              in     1      chip reset, asynchronous, active low
test_mode          in     1      1 in shift and capture
scan_en            in     1      1 in shift
ts_in_clk          in     1      TS input byte clock, up to 27 MHz
ts_in_valid        in     1      byte valid
ts_in_sync         in     1      first byte of a packet
ts_in_err          in     1      packet error flag from the demodulator
ts_in_data         in     8      byte; scan input k on bit k in shift
ts_out_clk         out    1      forwarded clock, core_clk / 4
ts_out_valid       out    1      byte valid
ts_out_sync        out    1      first byte of a packet
ts_out_data        out    8      byte; scan output k on bit k in shift
spi_sck            in     1      SPI clock, up to 20 MHz, mode 0
spi_cs_n           in     1      SPI select, active low
spi_mosi           in     1      SPI data in
spi_miso           out    1      SPI data out
irq                out    1      interrupt, active high, level
=================  =====  =====  ==================================================

Unit streams
------------

==============================  ==========================  =========================================
stream                          from, to                    payload
==============================  ==========================  =========================================
``in_byte``                     ts_input, ts_demux          data[7:0], first, last, err, abort (no ready)
``es_rec``                      ts_demux, nal_parser        tag[1:0], data[7:0]
``pass_byte``                   ts_demux, ts_packetizer     data[7:0], first, pcr_only, hold, drain[2:0]
                                                            (no ready)
``token``                       syntax_decoder, coef banks  32-bit token words, written to the SRAM
``mvreq_in`` request, done      syntax_decoder, mv_pred.    partition, ref_idx, mvd
``mvreq_out`` request, answer   cavlc_encoder, mv_pred.     partition, ref_idx, skip test
``es_out``                      cavlc_encoder, packetizer   tag[1:0], data[7:0]
``drained``, ``drain_done``     nal_parser, packetizer      one-cycle pulses; ``drain_done`` also
                                                            goes to ts_demux
==============================  ==========================  =========================================

``in_byte``
  One byte of a 188-byte TS packet, crossed from ts_in_clk. ``first`` marks
  the sync byte. ``err`` is the value of ``ts_in_err`` sampled with the sync
  byte and repeated on every byte of the packet (the demodulator holds the
  flag for the whole packet). ts_input delivers a packet only when it began
  with ``ts_in_sync`` high on a 0x47 byte; a byte with ``ts_in_sync`` high
  and another value is a sync error, and bytes are then ignored until the
  next good sync byte. ``last`` marks the 188th byte. A packet cut short by
  the next ``ts_in_sync`` is counted as a sync error and ended by one
  ``abort`` beat (no data) ahead of the next packet's first byte. Every unit
  that stores bytes of a packet keeps them tentative until ``last`` and
  discards them on ``abort``.

``es_rec``
  tag 0: one byte of the video elementary stream (PES payload).
  tag 1: one byte of a PES header. The header is sent whole (from the 0x00
  0x00 0x01 prefix to its last optional byte) ahead of the payload that
  follows it. Its bytes 4 and 5 (PES_packet_length, counting from 0) carry
  the PID of the packet that began the header instead, as {3'b000,
  PID[12:8]} and PID[7:0].
  tag 2: discontinuity. Sent when a video packet is lost (transport error
  flag, ``err``, continuity gap or a full FIFO) and at a change of the video
  selection. data[0] = 1 marks the break of a change that opens a drain
  (below). The FIFO word
  of a marked break carries 0x01 in every byte; when a marked break is
  lost to a full FIFO, the break word that replaces it is marked.
  tag 3: packet boundary. data[0] = 1 commits the records of the packet
  (the writer closes its open word and the reader may see them), 0 discards
  them.

``pass_byte``
  Bytes of a packet that leaves unchanged, or of an adaptation-only packet
  built from a video packet that carries a PCR (``pcr_only`` set on all its
  bytes; the packetizer writes the video continuity counter into it).
  Bursts of 188 bytes at one byte a cycle at most. ``hold`` marks a packet
  whose PID is that of an open drain, and ``drain`` gives the number of the
  newest open drain, modulo 8. The packetizer reads both with the first
  byte.

``es_out``
  tag 0: output elementary-stream byte. tag 1: PES header byte (the
  packetizer starts a new PES packet at the first tag-1 byte after a tag-0
  byte, takes the packet's PID from header bytes 4 and 5, and zeroes
  PES_packet_length). Tags 2 and 3 are not used. A partly
  filled video packet is completed with adaptation-field stuffing and
  leaves when the next PES header arrives or when a drain ends.

Drains
  A change of VIDEO_PID or video_enable that leaves a selection with video
  enabled opens a drain, once a packet of that selection has committed
  records to the input FIFO; a selection that never carried a packet has
  nothing in the chip to wait for. The demux keeps the PID left in a list of four
  open drains, numbers the drain modulo 8, and sends the marked break.
  Every passed packet whose PID is in the list goes to the packetizer with
  ``hold`` set and the number of the newest open drain. The parser takes
  the marked break like any other, then waits until every earlier unit has
  left the encoder (``idle`` high, no coefficient write and no token
  pending, for four cycles in a row), pulses ``drained`` and stops until
  ``drain_done``. The packetizer takes the byte that it still holds, if
  any, completes and queues the open video packet, and counts the drain as
  ended. It then queues, in order, every held packet whose drain has ended
  and pulses ``drain_done``, which takes the oldest drain off the demux's
  list and lets the parser go on. A held packet that is completed later,
  after its drain has ended, is queued at once. The parser waits, so no
  byte received after the break can reach the packetizer while it drains.
  With four drains open, a change that would open a fifth waits: the demux
  keeps its selection until the oldest drain has ended. The packetizer holds up to 16
  packets; a marked packet that finds 16 held is discarded and counted as
  an overflow, because more would leave the rebuilt data too few of the 21
  slots to drain.

Signal names
------------

A stream's signals are ``<stream>_valid``, ``<stream>_ready`` and
``<stream>_<field>`` (``es_rec_tag``, ``es_rec_data``). The predictor's
request interfaces are ``mvreq_in_`` (from the syntax decoder) and
``mvreq_out_`` (from the encoder). Register fields reach the units as
``cfg_<name>`` (``cfg_video_pid``, ``cfg_video_enable``,
``cfg_skip_enable``, ``cfg_skip_distance``, ``cfg_rate_ratio``,
``cfg_residual_level``, ``cfg_picture_level``), and events leave them as
one-cycle pulses ``evt_<name>`` that spi_regs counts. Each SRAM wrapper is
instantiated in ``toulon_core`` under its fixed name; its owner unit has the
ports ``<mem>_enable``, ``<mem>_write``, ``<mem>_address``,
``<mem>_write_data`` and ``<mem>_read_data`` with ``<mem>`` one of ``es``,
``out``, ``mvi``, ``mvo``, ``coef0``, ``coef1``, ``nnzi``, ``nnzo``. The
encoder owns both coefficient banks and gives the decoder a write port
(``dec_coef_``) into the bank that is not full. Each unit takes its group's
clock (``clk``) and the core reset (``rst_n``), and a ``scan_en`` input for
its fine-grained clock gates.

Memories
--------

All SRAMs are the kit's single-port macros behind the wrappers
``sram_512x64``, ``sram_512x32`` and ``sram_256x48``, with ports ``clk``,
``enable``, ``write``, ``address``, ``write_data``, ``read_data``. Read data
appear one cycle after the access and are registered by the owner before
use.

u_es_in (512 x 64, owner nal_parser, writer ts_demux)
  A FIFO of records. A word holds up to seven bytes of one tag.

  =========  ===============================================
  bits       field
  =========  ===============================================
  63:62      tag (0 ES bytes, 1 PES header bytes, 2 break)
  61:59      byte count (1 to 7; 0 for a break)
  58:56      zero
  55:0       bytes, first byte in 55:48
  =========  ===============================================

  A word is closed when it holds seven bytes, when the tag changes, or when
  a PES header ends. When the FIFO is full, the record is dropped, a break
  is queued in its place as soon as a word is free, and OVERFLOWS counts
  one for the video packet. Video packets that arrive before the break is
  stored are dropped under the same count.

  The parser copies each PES header that it takes into a store of 264
  bytes (9 + 255, the longest header) through the same port, at lower
  priority than the writer and ahead of its own reads. A header holds the
  words from its own onward in the FIFO only until the copy is whole, and
  it leaves from the store ahead of its access unit. A header that arrives
  while the store still holds one whose access unit has opened but whose
  header has not yet left waits in the FIFO. That unit is then still read
  ahead, decided or sending its header, and the FIFO already holds every
  word from its start. The store is a shift
  register cut into four parts, one on each group clock.

u_out_buf (512 x 64, owner ts_packetizer)
  21 packet slots of 24 words at word address ``24 * slot``. Bytes are big
  endian in a word (first byte in 63:56); a packet fills 23.5 words. A slot
  enters the output queue when its last byte is written, or a held packet
  when its drain has ended, so packets leave in the order in which they
  were queued.

u_mv_in, u_mv_out (512 x 32, owner mv_predictor)
  Bottom-edge vectors of the macroblock row above. Address
  ``4 * mb_x + column`` (column 0 to 3, left to right).

  =========  ===============================================
  bits       field
  =========  ===============================================
  31:27      refIdx, signed (-1 for an intra macroblock)
  26:14      vertical component, quarter samples, signed 13 bits
  13:0       horizontal component, quarter samples, signed 14 bits
  =========  ===============================================

u_nnz_in (256 x 48, owner syntax_decoder), u_nnz_out (owner cavlc_encoder)
  Bottom-edge total_coeff values of the macroblock row above, at address
  ``mb_x``.

  =========  ===============================================
  bits       field
  =========  ===============================================
  19:0       luma blocks 10, 11, 14, 15 (5 bits each, block 10 in 4:0)
  29:20      Cb blocks 2, 3
  39:30      Cr blocks 2, 3
  40         intra
  41         I_PCM (all counts read as 16)
  47:42      zero
  =========  ===============================================

u_coef0, u_coef1 (512 x 32, writer syntax_decoder, reader cavlc_encoder)
  Ping-pong banks, each holding the tokens of one unit: one macroblock, or
  one piece of a passed NAL unit or slice header. The decoder fills bank k,
  then raises ``bank_full[k]``; the encoder empties it and clears it. Each
  unit ends with an END token.

Token format
------------

Bits 31:28 of a token give its kind.

=====  ==============  =====================================================================
kind   name            fields
=====  ==============  =====================================================================
0      END             unit ends. 0: more units follow. [0] = 1: last unit of an access unit
1      BYTES           [25:24] count 1 to 3, [23:0] bytes (first in 23:16); copied verbatim,
                       outside RBSP processing (start codes, NAL headers, passed NAL units)
2      BITS            [27:23] count 1 to 23, [22:0] bits right aligned; RBSP bits copied
                       verbatim (slice header, intra modes, residual tails, pcm samples)
3      RBSP_BEGIN      emulation prevention starts, with a zero-byte count of 0
4      RBSP_END        rbsp_slice_trailing_bits, then emulation prevention ends
5      PES             [7:0] one PES header byte, sent to the packetizer as tag 1
6      SLICE           [27:26] 0 P, 2 I; [25:22] num_ref_idx_l0_active_minus1;
                       [21:16] SliceQPY; [15:0] first_mb_in_slice
7      PICTURE         [6:0] PicWidthInMbs; [19:7] PicSizeInMbs
8      MB              [27] input P_Skip; [26:22] mb_type as coded in the slice type;
                       [21:16] QPY of the macroblock in the input; [12:0] input bits
9      SUBMB           [15:0] sub_mb_type of partitions 3..0, 4 bits each (partition 0 in 3:0)
10     REF             [19:0] refIdx of partitions 3..0, 5 bits each
11     CBP             [5:0] coded_block_pattern (chroma in 5:4, luma in 3:0)
12     BLOCK           [27:23] block: 0-15 luma 4x4 (blkIdx), 16 Intra16x16 DC, 17 Cb DC,
                       18 Cr DC, 19-22 Cb AC, 23-26 Cr AC; [22:18] TotalCoeff;
                       [17:16] TrailingOnes; [11:0] tail length in bits, followed by BITS
                       tokens carrying the tail (the bits after coeff_token)
13     PCM             pcm_alignment_zero_bits are written here; 384 bytes follow as BITS
=====  ==============  =====================================================================

A macroblock unit of a P slice is MB, then for an inter macroblock SUBMB
(P_8x8 and P_8x8ref0 only) and REF, then for an intra macroblock BITS
tokens with the prediction-mode syntax, then CBP when the macroblock
carries coded_block_pattern, then BLOCK tokens in syntax order. The
mb_skip_run is not a token: each skipped macroblock is its own unit (MB
with bit 27 set). Input bits count the macroblock layer and the
mb_skip_run that precedes it. Vectors are not tokens; the predictor keeps
them in a two-bank store whose bank index is the coefficient bank's.

Predictor interfaces
--------------------

Both sides use the same request signals, with prefix ``mvreq_in_`` or
``mvreq_out_``. A request is held with ``valid`` high until ``done`` pulses
for one cycle; the answer fields are valid in that cycle.

===============  =====  ======================================================
signal           width  meaning
===============  =====  ======================================================
valid            1      request held until done
done             1      (predictor) request finished
op               2      0 start macroblock, 1 partition, 2 skip, 3 end
bank             1      coefficient bank of the macroblock
mb_x, mb_y       7, 7   position (start)
width            7      PicWidthInMbs (start)
first_mb         13     first_mb_in_slice (start); a neighbour is available
                        when inside the picture and its address is at least this
intra            1      intra macroblock (start); its vectors read as refIdx -1
x4, y4           2, 2   top-left 4x4 block of the partition
w4, h4           3, 3   width and height in 4x4 blocks (1, 2, 4)
shape            2      0 16x16, 1 16x8, 2 8x16, 3 8x8 or smaller
ref_idx          5      refIdx of the partition
mvd_x, mvd_y     16,16  input side: decoded mvd
as_skip          1      output side, op 3: the macroblock leaves as P_Skip
skip_ok          1      output side answer to op 2
pred_x, pred_y   16,16  output side answer to op 2: output skip predictor
out_mvd_x, _y    16,16  output side answer to op 1: mvd against the output
                        predictor
===============  =====  ======================================================

On the input side, op 2 (skip) fills the macroblock with the input skip
predictor and op 1 adds mvd to the input predictor of the partition. On
the output side, op 2 tests the skip rule, op 1 gives the mvd of a
partition against the output predictor (the output vector of a coded
partition is its input vector), and op 3 commits the macroblock (with
``as_skip``, every output vector is the skip predictor with refIdx 0).
Op 3 on the input side writes the bottom row to u_mv_in and hands the bank
to the output side. An input P_Skip that is re-coded is given one op 1
request for the whole macroblock (16x16, refIdx 0).

Skip rule (output side)
  A macroblock is a skip candidate if it is P_Skip in the input, or
  P_L0_16x16 with refIdx 0. Let v be its input vector and p the output skip
  predictor. ``skip_ok`` holds when each component of v - p lies within
  ``SKIP_DISTANCE`` quarter samples and ``colzero(v) == colzero(p)``, where
  colzero means both components lie in -1..1. A coded candidate becomes
  P_Skip when skip conversion is enabled, ``skip_ok`` holds and rate control
  drops its residual. An input P_Skip stays skipped when ``skip_ok`` holds;
  otherwise it is written as P_L0_16x16, refIdx 0, mvd v - p16 (the output
  16x16 predictor), coded_block_pattern 0. With conversion disabled, an
  input P_Skip is still tested and re-coded; only conversion of coded
  macroblocks is disabled.

Rate control
------------

The virtual buffer fullness F is an unsigned count in 1/256 bit, 32 bits
wide, saturating at 0 and at 2^32 - 1. It changes in output order, never
on time:

- every output RBSP or verbatim byte of a forwarded access unit: F += 8 *
  256, and every input byte of it: F -= 8 * RATE_RATIO (a passed byte thus
  adds 8 * (256 - RATE_RATIO));
- for a re-encoded macroblock these are applied per macroblock, from the
  encoder's output bits and the MB token's input bits;
- every byte of a dropped access unit: F -= 8 * RATE_RATIO.

The residual of an inter macroblock of a P slice is dropped when F / 256 >
RESIDUAL_LEVEL, read before the macroblock is encoded. Intra macroblocks
keep their residual. An access unit whose first slice has nal_ref_idc 0 is
dropped whole when F / 256 > PICTURE_LEVEL, read when its first slice
header has been parsed and the encoder has finished every earlier unit. A
unit that carries a NAL unit of type 7, 8 or 13 ahead of its first slice
is never dropped, so that no later picture loses a parameter set.

Access units
------------

An access unit starts at an access unit delimiter, or at the first NAL unit
of type 6 to 9 or 14 to 18 after the last slice of the previous picture, or
at a slice whose frame_num, pic_parameter_set_id, nal_ref_idc (zero or
not), idr flag or first_mb_in_slice = 0 marks a new picture. The parser
reads ahead from the start of an access unit to its first slice header
before it forwards or drops the unit. When 2,048 bytes of the unit have been
read ahead without a slice header, the unit is forwarded. A PES header is
given to the first access unit that starts after it; a PES header followed
by another before any access unit starts is discarded. For these rules a
slice is a NAL unit of type 1, 2 or 5 (partition A carries the slice
header). Partitions B and C join the unit in progress.

Slices are re-encoded when they are P or I slices of a PPS with
entropy_coding_mode_flag 0 and transform_8x8_mode_flag 0, of an SPS with
frame_mbs_only_flag 1 and PicWidthInMbs of 80 or less. Every other slice is
passed byte for byte.

Such a slice is passed as well when it starts behind a backlog. In the
cycle in which the parser would begin its header unit, it tests the words
held in u_es_in (``committed_position - release_position``, registered)
against the limit of the specification's section "Backlog pass-through",
with R = PicSizeInMbs - first_mb_in_slice. A slice over the limit is sent
as a passed NAL unit and the parser pulses ``evt_backlog_pass``, which
SLICES_PASSED counts. The syntax decoder and the encoder never see the
slice, so the row memories keep the entries of the last re-encoded slice.

Unit sequences
--------------

Passed NAL unit
  BYTES tokens with every input byte from the first byte of its start code
  (zero_byte included) to the byte before the next start code, emulation
  prevention bytes included, in units of at most 500 tokens. Zero bytes
  that end a NAL unit belong to the next start code.

PES header
  One PES token a byte, in a unit of its own, placed ahead of the first
  unit of the access unit that it belongs to.

Re-encoded slice
  Zero bytes of the start code ahead of its last three leave first, as BYTES
  tokens in units of at most 500 tokens. Header unit: BYTES (the last three
  zero bytes, 0x01 and the NAL header byte), RBSP_BEGIN, SLICE, PICTURE,
  BITS (every slice-header bit after the NAL header byte), END.
  Then one unit for each macroblock of the slice, skipped ones included, in
  address order. Then a unit with RBSP_END and END. The encoder writes an
  mb_skip_run before each coded macroblock of a P slice (and at RBSP_END
  when the run is not zero), with the count of output skips since the last
  coded macroblock.

Errors
  A break record, or a syntax error in the slice data (an Exp-Golomb prefix
  over 32 zeros, a value out of range, a macroblock address beyond the
  picture, TotalCoeff over the block's maximum), ends the slice being
  decoded with the RBSP_END unit, counts a parse error, and makes the parser
  discard records up to the next PES header. A syntax error in a slice
  header discards the slice without output. The demux sends a break and
  drops the packet when a video packet has ``err`` set, a scrambling
  control other than 0, or a continuity counter other than the last plus
  one (a duplicate, the last value again, is dropped without a break).
  Packets of other PIDs with ``err`` set are dropped and counted.

Rate-control interface
  ``rc_update`` (valid, out_bits[15:0], in_bits[15:0]) from the encoder, once
  per macroblock unit and once per unit of verbatim bytes or header bits
  (in_bits = out_bits there); ``rc_drop`` (valid, bytes[15:0]) from the
  parser for the bytes of a dropped access unit. Outputs ``drop_residual``,
  ``drop_picture`` and ``fullness[31:0]``, registered, valid the cycle after
  an update. The encoder raises ``idle`` when both banks are empty and its
  output stage has no byte left; the parser decides a picture drop only
  while ``idle`` is high.

Transport rules
  Packets of the video PID are rebuilt when video processing is enabled;
  every other packet, null packets included, leaves unchanged in arrival
  order, apart from packets held behind the rebuilt data of their PID
  (below). A video packet whose adaptation field carries a PCR is turned into
  an adaptation-only packet (adaptation_field_control 2, the original
  adaptation field copied, then 0xFF stuffing to 183 bytes), which leaves on
  the passed path with the continuity counter of the last video packet
  written to the output buffer. Other adaptation fields of video packets
  are dropped. Output video packets carry transport_error_indicator 0,
  priority 0, scrambling 0, the video PID, and a continuity counter that
  starts at 0 after reset and counts every output packet with payload. A
  PES packet starts on a new TS packet with payload_unit_start_indicator 1;
  the packet before it is completed with an adaptation field of stuffing
  (length 1 holds only the flags byte 0x00; length 0 is used for a single
  stuffing byte). VIDEO_PID and the enable bit are read at each packet
  start; a change sends a break. An output PES packet keeps the PID of the
  input packet that began its header, which travels in the header's
  PES_packet_length bytes. At a change that opens a drain, the rebuilt data of that PID received before the change is
  completed and queued ahead of the first packet of the PID that passes
  unchanged after it (Drains). Packets of other PIDs can leave ahead of
  such a held packet.
