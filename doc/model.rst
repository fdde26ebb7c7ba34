Reference model
===============

The reference model is the executable specification of ``toulon_core``. It
is written in Python 3.11 with the standard library only and lives in
``model/``. Each unit of the core is a part of the model with the same
name, and the streams between the units are the ones defined in the
chapter "Unit interfaces and formats". The model produces the two output
streams of the chip, the status registers at the end of a stream, and one
trace file for each internal stream, so that every unit can be verified
on its own against the same data.

The model is exact wherever the chip's output is a function of the input
bytes and the register settings. It has no notion of time. Where the chip's
behaviour would depend on timing, the rule has been chosen so that it does
not, or the limit is stated under "Limits of the model".

Running the model
-----------------

Two commands are used:

.. code-block:: sh

   python3 -m model.trt --case tests/cases/skip_r1 --dump build/model/skip_r1
   python3 -m model.selftest

The first runs one case folder and prints the counters. With ``--dump`` it
writes the trace files described below. The second runs every case of
``tests/cases`` (or of the folder given with ``--cases``), checks each
output with the independent output parser ``model/check.py`` and exits
non-zero on any failure.

The test benches and the case writer call the model through one function:

.. code-block:: python

   from model import trt
   result = trt.run(beats, trt.Config(skip_distance=2), schedule=())

``beats`` is a list of ``(err, sync, byte)`` in arrival order, one entry for
every byte with ``ts_in_valid`` high. ``trt.Config.from_registers`` builds
the configuration from register writes given as ``{number: value}``, with
the reset value for every register not written. ``schedule`` lists changes
of ``video_pid`` or ``video_enable`` as ``(packet number, {field: value})``.
A change takes effect ahead of that input packet, counted from 0 over
every packet that began with a good sync byte. ``Config.backlog_passes``
lists the slices that the chip passed under backlog, and
``Config.overflow_packets`` the input packets whose records found u_es_in
full, numbered as for ``schedule`` (see "Limits of the model"). The result
has these fields:

=====================  ==========================================================
field                  contents
=====================  ==========================================================
passed                 bytes of the passed path: unchanged packets and PCR packets
video                  bytes of the video packets built by ts_packetizer
counters               final counter values by name (table below)
fullness               final F, in 1/256 bit
irq_status             IRQ_STATUS bits set during the stream
pcr_counter_offsets    offsets in ``passed`` of the byte whose low nibble is the
                       continuity counter of a PCR packet
macroblocks            (address, 16 output vectors, es_out position) for every
                       macroblock encoded, and for every macroblock of a slice
                       passed under backlog, in output order
traces                 the trace streams, by file name without extension
=====================  ==========================================================

``trt.register_file(result)`` gives the register values at the end of the
stream (ID, FULLNESS, IRQ_STATUS and the counters).

Structure
---------

=======================  ===============================================================
file                     contents
=======================  ===============================================================
``model/trt.py``         configuration, counters, entry point, trace dump
``model/trt_ts.py``      ts_input, ts_demux, ts_packetizer
``model/trt_parse.py``   nal_parser (parameter sets, slice headers, access units) and
                         syntax_decoder, token words
``model/trt_mb.py``      both sides of mv_predictor, TotalCoeff neighbour rows
``model/trt_encode.py``  unit numbering and END flags, cavlc_encoder, rate_control
``model/bits.py``        bit reader and writer, Exp-Golomb codes, emulation prevention
                         and CAVLC tables (shared with the generator and the checker)
=======================  ===============================================================

ts_input frames the beats into packets. ts_demux runs over every packet
first and produces the record stream and the passed packets. It depends on
nothing downstream, because the model assumes that the input FIFO never
overflows. nal_parser and cavlc_encoder then run together: every unit that
the parser completes is encoded before the parser goes on, so the fullness
that the parser reads for a picture decision is exactly the one after every
earlier unit, as the rate-control rules require. The encoder drives
ts_packetizer byte by byte.

The row memories are modelled as maps from macroblock address to the
stored values of the current slice. A neighbour is read only when its
address is at least ``first_mb_in_slice`` and lies in the picture, and
every such macroblock was written earlier in the same slice, so the map
gives the same values as the 80-entry rows.

Counters and registers
----------------------

The counters are 32 bits wide and wrap. The model counts the following
events.

=====  =====================  ==================================================================
No.    name in the model      counts
=====  =====================  ==================================================================
0x10   input_packets          packets received whole (188 bytes from a good sync byte)
0x11   passed_packets         packets sent unchanged (other PIDs, and the video PID while
                              video_enable is 0), PCR packets not included
0x12   video_packets_in       video packets accepted by ts_demux (not dropped, not duplicates)
0x13   video_packets_out      packets built by ts_packetizer
0x14   pictures_dropped       access units dropped by the picture decision
0x15   converted_skips        coded macroblocks written as P_Skip
0x16   recoded_skips          input P_Skip macroblocks written as P_L0_16x16
0x17   residuals_dropped      inter macroblocks with a nonzero coded_block_pattern whose
                              residual was dropped, converted ones included
0x18   sync_errors            bytes with ts_in_sync high and a value other than 0x47, and
                              packets cut short by ts_in_sync (one count for both at once)
0x19   continuity_errors      video continuity gaps, and packets dropped for ts_in_err or
                              transport_error_indicator (any PID), scrambling or a bad
                              adaptation_field_length (video PID)
0x1A   parse_errors           syntax errors in parameter sets, slice headers and slice data,
                              and breaks that reach the parser while it is not discarding
0x1B   overflows              one for each video packet that loses records to a full input
                              FIFO, those of ``overflow_packets`` (the model's output buffer
                              never overflows)
0x1C   backlog_slices         slices passed under backlog, those of ``backlog_passes``
=====  =====================  ==================================================================

IRQ_STATUS bit 0 is set by a sync error, bit 1 by a continuity error, bit
2 by a parse error, bit 3 by an overflow and bit 4 by a dropped picture.
FULLNESS reads F / 256. ID reads 0x54525401.

Trace files
-----------

Every trace file holds one value a line in hexadecimal, with a fixed
number of digits, and can be read with ``$readmemh``.

es_rec.hex (3 digits)
  Every record that ts_demux writes, in order: bits 9:8 tag, bits 7:0
  data. Records of a packet that is later discarded are included, followed
  by the tag 3 record with data 0.

tokens.hex (8 digits)
  Every token word that the syntax decoder writes into a coefficient bank,
  unit by unit, END tokens included. A marker line precedes each unit. It
  has 0xF in bits 31:28, the bank in bit 24 and the unit number (modulo
  2^24) in bits 23:0. Kind 15 is not a token kind, so a marker cannot be
  taken for a token. Units of dropped access units and macroblocks cut by a
  syntax error never reach a bank and are not listed.

mvi.hex, mvo.hex (22 digits)
  The requests of the input side and of the output side of the predictor,
  two lines for each: the request word, then the answer word. Fields that
  the operation does not use are 0.

  =======  ========  =======  =========  ======  ======  =========  ========
  bits     field     bits     field      bits    field   bits       field
  =======  ========  =======  =========  ======  ======  =========  ========
  1:0      op        23:17    width      41:40   y4      54:50      ref_idx
  2        bank      36:24    first_mb   44:42   w4      70:55      mvd_x
  9:3      mb_x      37       intra      47:45   h4      86:71      mvd_y
  16:10    mb_y      39:38    x4         49:48   shape   87         as_skip
  =======  ========  =======  =========  ======  ======  =========  ========

  On the input side the answer to op 1 and op 2 is the rebuilt vector in
  the word layout of u_mv_in (refIdx in 31:27, vertical in 26:14,
  horizontal in 13:0). On the output side the answer to op 2 is
  ``skip_ok`` in bit 32 with ``pred_y`` in 31:16 and ``pred_x`` in 15:0, and
  the answer to op 1 is ``out_mvd_y`` in 31:16 and ``out_mvd_x`` in 15:0.
  Other answers are 0.

es_out.hex (3 digits)
  Every byte that the encoder sends to the packetizer: bits 9:8 tag, bits
  7:0 data. Emulation prevention bytes are included.

rc.hex (17 digits)
  Every rate-control event in order: kind in bits 67:64, F after the event
  in bits 63:32 and the event's data in bits 31:0.

  ====  =======================  ==========================================
  kind  event                    data
  ====  =======================  ==========================================
  1     rc_update                out_bits in 31:16, in_bits in 15:0
  2     rc_drop                  bytes
  3     residual decision        bit 0: residual dropped
  4     picture decision         bit 0: access unit dropped
  ====  =======================  ==========================================

Decisions
---------

The rules below complete the chapter "Unit interfaces and formats" where
it is silent. Each is a function of the byte stream and the registers
only.

Transport input and demultiplexer
  Bytes that arrive with ``ts_in_sync`` low while no packet is open are
  ignored without a count. A byte with ``ts_in_sync`` high that cuts a
  packet short counts one sync error, whether or not it is 0x47.

  ``err`` is the OR of ``ts_in_err`` and the packet's
  transport_error_indicator. A packet of any PID with ``err`` set is
  dropped. On the video PID it also sends a break.

  On the video PID, the continuity counter is checked only in packets
  with payload. A packet whose adaptation field has discontinuity_indicator
  set is accepted with any counter. After reset and after every break the
  next counter is accepted as it is. A packet with a counter gap is
  dropped, as the chapter on unit interfaces requires, so a single lost
  packet costs the packet that reveals the gap as well.

  An adaptation_field_length over 182 (183 without payload) drops the
  packet with a break. Video packets with adaptation_field_control 0 are
  ignored.

  A PES header starts at every payload_unit_start_indicator. The demux
  checks the prefix 0x000001 and a stream_id of 0xE0 to 0xEF, and takes the
  header length from PES_header_data_length. A header may span packets. A
  wrong prefix or stream_id, or a new payload_unit_start_indicator before
  the header has ended, sends a break. PES_packet_length is not used.

  After reset and after every break, payload is ignored until the next
  payload_unit_start_indicator.

  An aborted video packet writes its records as far as its bytes go, then
  a tag 3 record with data 0, then a break and a tag 3 record with data 1.
  A dropped video packet writes a break and a tag 3 record with data 1.
  A duplicate writes nothing. An accepted packet that writes no records
  (an adaptation-only packet) writes no tag 3 record either.

  A change of VIDEO_PID or of video_enable writes a break and a tag 3
  record with data 1 ahead of the next packet, and resets the continuity
  and PES state. The break counts a parse error.

  A PCR packet is made only from an accepted packet whose adaptation field
  is at least 7 bytes long with PCR_flag set, including adaptation-only
  packets. Its header is 0x47, the video PID with transport_error_indicator,
  payload_unit_start_indicator and transport_priority 0, then
  adaptation_field_control 2. The adaptation field is the original one with
  its length set to 183 and 0xFF stuffing behind it.

NAL parser
  A start code is a 0x01 byte after at least two zero bytes, with a zero
  count that restarts at the byte after each start code. All the zero
  bytes before the 0x01 belong to the start code. For a re-encoded slice
  the zero bytes ahead of the last three leave unchanged before its header
  unit and do not count into the header unit's 512 tokens, so a slice is
  re-encoded whatever the length of the run ahead of it. The chip counts
  the run in blocks of 2,046 bytes with a 32-bit count, which no stream
  fills (8.8 x 10^12 bytes, days of input at 27 Mbyte/s). A NAL unit cut by
  a break ends before the zero bytes that precede the break.

  After reset the parser discards records until a complete PES header.
  After a break, or a syntax error in slice data, it discards records until
  the first complete PES header that comes after the break, or after the
  byte that holds the last bit read. ES bytes before the first start code
  after that header are discarded, and the first NAL unit found starts an
  access unit whatever its type. A PES header cut by a break never ends the
  discarding.

  The position of an access unit is the NAL header byte of its first NAL
  unit. A PES header belongs to the first access unit whose position
  follows it in the record stream. When several complete headers qualify,
  the last one is used.

  The first slice that follows an access unit delimiter, SEI or parameter
  set belongs to their access unit. The new-picture test of a slice is made
  against the last slice of the current access unit.

  The read-ahead count runs from the first byte of the access unit (its
  first start code's first zero byte) to the ES byte that holds the last
  bit of the first slice header, inclusive. When it exceeds 2,048 the unit
  is forwarded without a decision. An access unit that ends before any
  slice is forwarded. An access unit with a NAL unit of type 7, 8 or 13
  ahead of its first slice is forwarded without a decision, so ``rc.hex``
  holds no picture decision for it. A type 13 NAL unit after the first
  slice, which H.264 does not allow, is not taken into account. For a
  slice that is re-encoded the whole slice header is read. For any other
  slice the header is read up to frame_num, or up to pic_parameter_set_id
  when its parameter sets are not stored.

  A slice whose header fails is discarded with its start code and is not
  taken as the first slice. An access unit is ended by the start of the
  next one, by a break, or by a syntax error in slice data, and the END
  token of its last unit carries bit 0 set. A unit is therefore held until
  the parser knows whether another unit of the same access unit follows.

  The bytes of a dropped access unit are sent to rate control as one
  ``rc_drop`` for each of its NAL units, start code included, split in
  pieces of at most 65,535 bytes. Discarded slices of a dropped access unit
  are included. PES headers are never counted.

  Four sequence parameter sets and four picture parameter sets are stored,
  each with its id (any legal id). A set whose id is stored replaces it. A
  new id takes the next entry in turn. A set with a syntax error counts a
  parse error and removes its id. A set cut by a break is ignored.

  A slice whose picture parameter set, or whose sequence parameter set, is
  not stored is passed byte for byte, and its frame_num is not compared
  in the new-picture test.

  Slices that would be re-encoded are numbered from 0 in stream order,
  after the picture decision and the slice header check, so slices of
  dropped access units and slices whose header fails take no number. A
  slice whose number is in ``backlog_passes`` is passed byte for byte like
  any other passed NAL unit. The input side decodes it on its own, without
  tokens or traces, only to give its macroblocks' vectors to the
  self-test.

  Besides the conditions of the unit chapter, a re-encoded slice has
  nal_unit_type 1 or 5, and its sequence parameter set has
  chroma_format_idc 1, 8-bit samples, qpprime_y_zero_transform_bypass_flag
  0, PicHeightInMbs of 128 or less and PicSizeInMbs of 8,191 or less, and
  its picture parameter set has num_slice_groups_minus1 0.

  The slice header of a re-encoded slice fails on an Exp-Golomb prefix
  over 32 zeros, a read past the end of its NAL unit, first_mb_in_slice
  outside the picture, num_ref_idx_l0_active_minus1 over 15,
  modification_of_pic_nums_idc over 3, memory_management_control_operation
  over 6, SliceQPY outside 0 to 51, disable_deblocking_filter_idc over 2,
  or a header unit over 512 tokens. slice_type over 9 and
  pic_parameter_set_id over 255 fail the header of every slice.
  A failure in a NAL unit that a break cut counts no parse error of its
  own, because the break counts one.

Syntax decoder
  Slice data fails, besides the cases in the unit chapter, on mb_type over
  30 (P) or 25 (I), sub_mb_type over 3, ref_idx_l0 over
  num_ref_idx_l0_active_minus1, mvd outside -32,768 to 32,767,
  intra_chroma_pred_mode over 3, coded_block_pattern code over 47,
  mb_qp_delta outside -26 to 25, a pcm_alignment_zero_bit of 1, a code that
  no CAVLC table holds, total_zeros or run_before too large, level_prefix
  over 17, an mb_skip_run that runs past the picture, a macroblock layer
  of more than 8,191 input bits, or a read past the rbsp_stop_one_bit. The
  tokens of the macroblock in progress are dropped, and the RBSP_END unit
  takes its bank. Its predictor requests stay in ``mvi.hex`` without an
  op 3.

  Bit strings that are copied (slice header, intra prediction syntax,
  residual tails, PCM samples) are split into BITS tokens of 23 bits, the
  last one carrying the rest.

  The bits of an mb_skip_run go to the first macroblock unit after it: the
  first skipped macroblock, or the coded one when the run is 0. Other
  skipped macroblocks carry 0 input bits. A skipped macroblock's MB token
  carries mb_type 0 and the QP of the macroblock before it. The QP of an
  I_PCM macroblock is the QP before it.

  REF fields of partitions that the macroblock type does not have are 0.
  P_8x8ref0 carries four refIdx of 0.

  Every macroblock of a re-encoded slice, I slices included, makes op 0
  and op 3 on both sides of the predictor. An intra macroblock makes no
  other request.

Predictor
  Rebuilt vectors wrap to 14 bits horizontally and 13 bits vertically, the
  widths of the row word. Conforming streams never wrap.

  The neighbours follow ITU-T Rec. H.264, clause 6.4.11.7 and the
  prediction clause 8.4.1.3. A neighbour partition that is inside the
  current macroblock but not yet decoded is not available. C is replaced by
  D when not available. A and B availability, not intra, decides the
  P_Skip zero cases of clause 8.4.1.1.

  The encoder makes an op 2 request for every skip candidate (every input
  P_Skip and every P_L0_16x16 with refIdx 0) of a P slice, whatever the
  residual decision and skip_enable.

Rate control
  Every update is one step: F becomes F + 256 * out_bits - RATE_RATIO *
  in_bits, saturated to 0 and 2^32 - 1. ``rc_drop`` subtracts 8 * RATE_RATIO
  for each byte.

  A header unit counts the bytes of its BYTES tokens and the bits of its
  BITS tokens. The RBSP_END unit counts the last mb_skip_run and the
  trailing bits it writes, with in_bits equal to out_bits. The input
  trailing bits of a slice are not counted. PES units make no update.
  Output emulation prevention bytes are never counted.

  The residual decision is read for every coded inter macroblock of a P
  slice, and only for those.

Encoder
  mb_qp_delta is written only for a macroblock that carries residual in the
  output (coded_block_pattern not 0, or Intra_16x16). A macroblock without
  residual in the output keeps the previous output QP. The delta is the
  input QPY minus the previous output QP, brought into -26 to 25 modulo 52.

  pcm_alignment_zero_bit is written up to the output byte boundary, which
  lies at a multiple of 8 bits after RBSP_BEGIN.

  A slice cut by a break or a syntax error still ends with its mb_skip_run,
  if any, and rbsp_slice_trailing_bits, so that it stays decodable.

Packetizer
  The continuity counter is reset to 15 and incremented ahead of every
  packet, so the first packet carries 0. A PCR packet carries the counter
  of the last packet written before it, so 15 when none was.

  An output PES packet takes the VIDEO_PID in force when the input packet
  that began its PES header arrived. The PID is taken when the packet
  starts.

Limits of the model
-------------------

The model assumes that the output buffer never overflows, and that the
input FIFO overflows only where the case says so, because an overflow
depends on time. A case lists the lost packets in ``meta.txt``
(``overflow_packets``). Such a packet is taken by ts_demux as usual, so its
continuity counter and VIDEO_PACKETS_IN count, but its records are written
and taken back (a tag 3 record with data 0), a break and a tag 3 record
with data 1 follow, and OVERFLOWS counts it. This is what u_es_in does
when the next packet does not arrive before a word is free again, and a
case must leave that much time.

Whether the chip passes a slice under backlog depends on time too, so the
model takes the passed slices as an input. A case gives them in
``meta.txt`` (``backlog_passes``) and is built so that the chip's choice
is certain. A case in which the choice depends on time must give the same
output whichever slices are passed. The case writer checks this with none
and with all of them passed, and leaves SLICES_PASSED out of
``status.hex``.

The order between a passed packet and a video packet in the chip's output
depends on time, so the model gives the two paths as separate streams. A
test bench separates the output by PID. Packets of the video PID with
adaptation_field_control 2 belong to the passed path.

The continuity counter of a PCR packet depends on how many video packets
were written before it, which depends on time. Its expected value is the
counter of the last video packet with payload ahead of it in the chip's
actual output, or 15 if there is none. ``pcr_counter_offsets`` marks the
nibble, and case files mark it in bit 9 of the line.

The last NAL unit of the input has no end, because the next start code
never arrives. The model reads it only to close the access unit before it
and to make the picture decision of its own access unit, and makes no
unit from it. The chip may already have encoded part of it. A case must
therefore end with a short closing access unit, for instance an access
unit delimiter and an all-skip picture followed by a filler NAL unit, so
that every earlier packet is flushed by its PES header and the closing
unit itself leaves nothing complete.

The model gives the passed and the rebuilt packets as two sequences, not
their order between each other. At a marked break, the break of a change
of VIDEO_PID or video_enable that leaves a selection with video enabled
after a packet of it has committed records, it completes the open rebuilt packet once every earlier unit has been
encoded, as the chip does at the end of a drain. It applies each change
at its packet, so a case may not keep more than four such changes
awaiting their data at once, which the chip would defer. The other
registers are modelled as constant for the whole stream.

Case files
----------

Each case is a folder ``tests/cases/NAME`` written by the case writer
(``python3 -m model.make_cases``), which calls the model for the expected
outputs.

================  ==========================================================
file              contents
================  ==========================================================
in.hex            input beats: bit 9 err, bit 8 sync, bits 7:0 data
regs.hex          register writes before the stream: register in 39:32, data
                  in 31:0
out_video.hex     expected video packets: bit 8 sync, bits 7:0 data
out_pass.hex      expected passed packets, with bit 9 set where only the high
                  nibble is compared
status.hex        registers after the stream, in the format of regs.hex
meta.txt          purpose of the case and its contents, the slices passed
                  under backlog, the packets lost to a full input FIFO, and
                  the changes of video_enable ahead of given input packets
                  (``schedule``), which the model applies
arrival.hex       only in cases that depend on arrival: the bench's mode, its
                  first packet, interval (ns) and burst, a time (ns) and value
                  for a backlog_margin write, and pairs of packet number and
                  hold time (ns after the first beat), closed by FFFFFFFF
control.hex       only in cases with a schedule: for each CONTROL write, the
                  input packet ahead of which it is made, its value, and the
                  number of video packets that hold input from before it
pid.hex           only in the VIDEO_PID cases of release 1.5: for each write,
                  the packet ahead of which it is made, its value, the core
                  cycles after the last beat (FFFFFFFF once the output is
                  quiet) and the idle ts_in_clk cycles ahead of the next
                  packet
writes.hex        only in the drain cases: for each write of VIDEO_PID or
                  CONTROL, the packet ahead of which it is made, register,
                  value, core cycles after the last beat, quiet output
                  cycles awaited before it, and the rebuilt and the passed
                  packets that hold input from ahead of it
================  ==========================================================

===================  ===========================================================================
case                 purpose
===================  ===========================================================================
workload             one macroblock row of a 1280x720 P picture at about 185 bits per
                     macroblock, for the throughput figure
skip_r1              an input P_Skip after a converted macroblock, re-coded because its
                     output predictor moved
skip_ref             P_L0_16x16 with refIdx 1 and 2 near the skip predictor stay coded
residual_drop        inter residual dropped above RESIDUAL_LEVEL, skip conversion disabled
picture_drop         non-reference pictures with PES header, AUD and SEI dropped whole
bframes              IBBP stream, B slices passed, non-reference B pictures dropped
pcr                  PCR in video adaptation fields and in an adaptation-only packet
passthrough          video processing disabled, every packet unchanged
long_headers         idr_pic_id 65535, offset_for_non_ref_pic -2^31, 16-bit frame_num,
                     level_prefix 15 to 17
errors               ts_in_err, continuity gap, duplicate, sync error, short packet, corrupted
                     slice
big_sei              a 5,000-byte SEI ahead of a non-reference slice, forwarded after the
                     read-ahead limit
split_pes            one picture in two PES packets, the second header inside the access unit
pps_drop             non-reference units that carry a new PPS, or an SPS with its extension,
                     are forwarded over PICTURE_LEVEL; a reference picture uses the new PPS
pes_stuffing         PES headers of 43 to 51 bytes that continue in a packet with an
                     adaptation field
scaling_lists        a High-profile SPS with scaling lists, sent again with other lists
full_blocks          luma blocks at nC 0 and 1 with TotalCoeff 15 and 16 and three
                     trailing ones
slice_headers        P slice headers with ref_pic_list_modification and adaptive marking,
                     dropped pictures with pred_weight_table, and ten slice header errors
slice_data_errors    one slice data error in each picture, from mb_type to
                     intra_chroma_pred_mode
dense_blocks         coefficient blocks of every TotalCoeff and TrailingOnes at every nC
                     range, long runs of zeros and chroma DC blocks of every coeff_token
static_burst         twenty one-packet all-skip 1280x720 pictures and a 4.5 kB picture,
                     played at 20 Mbit/s; the output is the same whichever slices the
                     chip passes
slice_backlog        a 1280x720 picture of three slices whose second slice starts behind a
                     backlog and is passed, between two re-encoded slices
recoded_skips        a 1280x720 slice in which every row below two set-up rows re-codes
                     38 of its 79 input P_Skip (SKIP_DISTANCE 4)
recoded_long         the same share at SKIP_DISTANCE 31, with mvd codes of 11 bits in
                     both components
recoded_far          input P_Skip re-coded through the zero rule of the skip predictor,
                     with mvd from (-15,-15) to (-8000,-2000)
recoded_starts       the layout of recoded_skips with I_16x16, P_L0_16x8 and P_8x8 at the
                     row starts
spread_overflow      a 17x15 slice of 55 P_Skip and 200 coded P_L0_16x16 started with 456
                     words held, with one video packet spread over its interval and the
                     next two in a burst; the second overflows u_es_in and access unit 2
                     ends at the break
spread_overflow_m1   the same input at backlog_margin 1, where the slice is passed
control_write        two slices started with 443 words held, between the limits of
                     backlog_margin 0 and 1; the margin is written to 1 during the first
                     and only the second is passed
multiplex            the slice of spread_overflow started with 398 words held, just inside
                     the limit of backlog_margin 2, then a 3 MHz multiplex with video in
                     five slots of six
margin_limit         a 1280x720 slice from macroblock 17 (R = 3,583) in the layout of
                     recoded_long, started with 64 words held, the limit of
                     backlog_margin 1, under a byte clock of one packet every 8,820 cycles
letterbox            three 2.35:1 pictures letterboxed in 1280x720, one slice each, video
                     packets 73.5 us apart; the output is the same whichever slices are
                     passed
pes_rewalk           access units whose first zero byte lies in the PES packet before their own
                     PES header, each followed by a second access unit in the same PES packet
pes_rewalk_fifo      a 9x6 I picture of about 5,000 bytes in the PES packet after one that ends
                     with two zero bytes, video packets 73.5 us apart at backlog_margin 0
pes_rewalk_margin    a 9x6 I picture in two slices, the second its last macroblock (R = 1),
                     after a PES packet that ends with two zero bytes, at backlog_margin 3
pes_pending          PES packets with an access unit without a slice (parameter sets, an SEI,
                     an AUD alone, or a slice whose header fails) alternate with PES packets
                     that hold a picture
pes_full             a 1280x720 picture of 3,600 P_Skip, then at once a PES packet with PTS and
                     DTS whose two-row slice fills u_es_in to within a few words
nal_4k               B slices of 4,097, 4,098 and 8,193 bytes, passed or dropped, each followed
                     by an access unit that starts with an AUD, an SEI or its slice
header_limit         P slices whose header units hold 512, 513 and 520 tokens through long
                     lists of memory_management_control_operation 1
zero_header          a non-reference P slice after a run of 3,208 zero bytes, paced,
                     PICTURE_LEVEL 0; the run comes out unchanged and the slice is re-encoded
zero_read_ahead      an AUD, an SEI, 5,040 zero bytes and a P slice in one PES packet, paced;
                     the unit is forwarded once its read-ahead passes 2,048 bytes
zero_runs            1,635 zero bytes ahead of an SEI that ends its PES packet, then a PES
                     packet that starts with 1,873 zero bytes ahead of an AUD and a reference P
                     slice
output_break_resync  units of an AUD and a P slice; the last TS packet of every second unit is
                     lost inside the suffix of a long mvd code, and the unit after it is
                     re-encoded whole
output_far_slice     P slices from macroblock 8,100, 8,111, 8,112, 8,113 and 8,130 to the end
                     of an 80x102 picture, one picture each
output_video_off     P pictures rebuilt, video_enable cleared, two pictures of the video PID
                     passed unchanged, and video_enable set again ahead of new PES headers
split_picture        four I pictures of 6,000 to 12,000 bytes, each split inside its slice over
                     two PES packets with nonzero PES_packet_length, 4,000 to 11,000 bytes
                     after the split, paced
pes_zeros            PES packets that start with 3,600 and 8,000 zero bytes ahead of an AUD and
                     a P slice, paced
zero_65k_slice       67,100 zero bytes between an AUD and its P slice, paced
zero_65k_sei         67,100 zero bytes between an AUD and an SEI ahead of its P slice, paced
output_pid_switch    streams that take turns on PIDs 0x100 and 0x101, VIDEO_PID written once
                     the output is quiet, and a packet of the PID left passed right behind the
                     packet that holds the next stream's first slice header, after 0 to 88
                     idle cycles
output_pid_late      streams that end with an all-skip picture of 20x10 to 40x20 macroblocks
                     and a closing unit of their own, VIDEO_PID written 0 to 20,000 core
                     cycles after the last packet, while that picture is still re-encoded
output_pid_window    streams that take turns on PIDs 0x100 and 0x101 with packets of the PID
                     left passed between theirs, each opened by an IDR picture whose PES
                     header of 196 bytes ends in its second packet, and the passed packet
                     behind it after 0 to 23 idle ts_in_clk cycles
output_pid_drain     streams that take turns on PIDs 0x100 and 0x101 and end with an all-skip
                     picture and a closing unit, VIDEO_PID written 0 to 20,000 core cycles
                     after the last packet, and about one packet in five of the next stream a
                     passed packet of the PID left, some with payload_unit_start_indicator 1
output_enable_drain  streams on PID 0x100 that end in the same way, video_enable cleared 0 to
                     20,000 core cycles after the last packet, 3 to 6 passed packets of PID
                     0x100, and video_enable set again once the output has been quiet for
                     60,000 core cycles
output_pid_dense     streams that take turns on PIDs 0x100 and 0x101 and end with two or three
                     all-skip pictures and a closing unit, VIDEO_PID written right after the last
                     packet with 35,000 to 61,000 core cycles of re-encoding left, and 20 to 32
                     packets of the PID left back to back behind it, more than the chip can hold
output_enable_dense  streams on PID 0x100 that end in the same way, video_enable cleared right
                     after the last packet, 20 to 32 packets of PID 0x100 back to back, and
                     video_enable set again once the output has been quiet for 60,000 core cycles
output_pid_quick     streams on PID 0x100 that end in the same way, VIDEO_PID written four to six
                     times about 10 us apart with a null packet behind each, and a stream of three
                     pictures of 2x1 to 5x3 macroblocks on the last PID within 0.3 ms
===================  ===========================================================================

The bench plays a case's packets in bursts at 27 MHz unless its
``arrival.hex`` says otherwise: one packet every given interval, one packet
spread over its interval and the next ones in a burst, a continuous slow
byte clock, or a continuous 3 MHz multiplex. The hold times follow from
cycles measured on the RTL with the probe in ``tests/measure``, and
``meta.txt`` gives the packets and the words held. The case writer
computes the words held at a slice start from the record stream, packed
as u_es_in packs it (up to seven bytes of one tag a word, and a word closed
at each packet's end), from the word that holds the first zero of the
slice's start code to the last committed packet.

Self-test
---------

``python3 -m model.selftest`` runs the model on every case and checks four
things on each output:

parse
  The video output parses with the independent parser without a transport
  or syntax error.

vectors
  Every macroblock of a P or I slice in the output has the refIdx and
  vectors that the model's output side computed (its input side, for a
  slice passed under backlog), in the same order. Only
  macroblocks whose bytes have left in whole packets are compared.

rules
  Against the input stream, as read by the same parser: intra macroblocks
  and kept residual are unchanged, with their QP, vectors of coded
  macroblocks are unchanged, converted and kept P_Skip macroblocks obey the
  skip rule, and re-coded ones do not. When the input has errors, only
  pictures present in both streams are compared.

expected
  The case's expected files equal the model's output. A case without them
  is reported as absent.

A case whose schedule changes VIDEO_PID is checked stream by stream. The
output is cut where its PID changes and the input at the packets of the
schedule, leaving out a PID that is left again before any packet of it
arrives. The parse check then also requires the PIDs in the order of the
schedule and one continuity counter that runs on across each change, the
vectors check joins the streams in order, and the rules check compares each
output stream with its own input stream.

The test then breaks outputs on purpose, by changing bytes or by replacing
a method of the model for one run inside the test process, and requires
each check to fail: a continuity counter changed and slice data corrupted
(parse), every output mvd off by one (vectors), the sign of a trailing one
flipped (rules, residual), every skip candidate taken as P_Skip
(rules, skip rule), and the first packet after a VIDEO_PID change put back
on the PID before it (parse).
