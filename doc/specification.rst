Toulon-TRT specification
========================

Toulon-TRT is a single-program H.264 transrater for mobile TV
remultiplexers. It takes one MPEG-2 transport stream on its west pads,
passes every PID except one H.264 video PID unchanged, lowers the rate of
that PID and sends the result from its east pads. It handles progressive
CAVLC streams. The chip is built in IHP SG13G2 with eight single-port SRAMs
and a ring of 50 pads, and its core runs at 120 MHz.

The ports, the register map and the transfer rules seen from outside are
given in the interface document. The boundaries between the units, the
memory word layouts, the token format and the arithmetic of rate control
are given in the chapter "Unit interfaces and formats". The reference
model (``model/``) implements this specification, and its own chapter
lists the decisions taken where this text is silent.

Function
--------

The video path works on one macroblock at a time. The input side rebuilds
each macroblock's syntax and vectors exactly as the encoder made them.
Rate control then decides whether the residual of the macroblock is kept,
and the output side writes the macroblock again against the output
stream's own neighbours. Rate falls in three ways:

- the residual of inter macroblocks of P slices is dropped,
- P macroblocks whose vector lies close to the output skip predictor
  become P_Skip,
- non-reference pictures are dropped whole when the rate-control buffer is
  full.

I and P slices are re-encoded. B slices, and every slice that the chip
does not re-encode (CABAC, 8x8 transform, field coding, pictures wider
than 1,280 samples), are passed byte for byte, or dropped whole with their
access unit. Every other NAL unit is passed unchanged.

Skip rule
~~~~~~~~~

A coded macroblock may become P_Skip only if it is P_L0_16x16 with refIdx
0, rate control drops its residual, and each component of its vector lies
within SKIP_DISTANCE quarter samples of the output skip predictor. Because
output neighbours change, every macroblock that is P_Skip in the input is
tested again against the output skip predictor. If its input vector is
within the distance it stays skipped, otherwise it is written as
P_L0_16x16, refIdx 0, with mvd against the output 16x16 predictor and
coded_block_pattern 0. In both tests the input vector and the output skip
predictor must also agree on colZeroFlag (both components within -1..1, or
not), so that spatial direct prediction in B slices that use the picture
as a reference is unchanged. The output vector and refIdx of each
macroblock, not the input's, go into the output rows. mb_qp_delta is
recomputed for the next macroblock that carries residual, modulo 52 into
the range -26 to 25.

Rate control
~~~~~~~~~~~~

Rate control keeps a virtual output buffer whose fullness counts output
bits against the input bits scaled by RATE_RATIO/256. It is updated in
stream order, never on time. The output is a function of the input stream
and the registers alone, except that a slice started under input backlog
is passed byte for byte (see Backlog pass-through), which depends on when
the bytes arrive. SLICES_PASSED counts those slices. The residual of an inter macroblock is
dropped while the fullness exceeds RESIDUAL_LEVEL bits. A non-reference
access unit is dropped whole while it exceeds PICTURE_LEVEL bits, read when
the unit's first slice header has been parsed and every earlier unit has
been re-encoded.

Picture drop
~~~~~~~~~~~~

The parser reads ahead from the start of each access unit to its first
slice header before it forwards or drops the unit, so that the AUD, SEI and
PES header of a dropped picture leave with it. The read-ahead stops after
2,048 bytes, half of the input FIFO, and the unit is then forwarded; a
longer prefix (a large user-data SEI) therefore never stalls the parser.
A PES header belongs to the first access unit that starts after it.

An access unit that carries a sequence parameter set, a sequence parameter
set extension or a picture parameter set (NAL unit types 7, 13 and 8) ahead
of its first slice is never dropped. It is forwarded whole even when the
buffer is over PICTURE_LEVEL, and rate control is not asked. A later
picture may refer to a set that arrived in a non-reference access unit,
and would be undecodable, or decoded with an older set of the same id, if
the set had been dropped with its unit. H.264 places these NAL units ahead
of the first slice of their access unit, so the read-ahead sees every one
of them before the decision. Note that a stream that repeats its parameter
sets in every access unit has no picture dropped.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Group
     - Job
   * - ts_input
     - 0
     - Samples the TS pins on ts_in_clk, checks sync, frames packets and
       crosses bytes to the core through an asynchronous FIFO with Gray
       pointers.
   * - ts_demux
     - 0
     - Reads TS headers, selects the video PID, strips PES headers into
       in-band records, turns PCR-bearing adaptation fields into
       adaptation-only packets and sends every other packet to the output
       buffer unchanged.
   * - nal_parser
     - 0
     - Owns the input FIFO, finds start codes, removes emulation
       prevention, decodes parameter sets and slice headers, decides per
       access unit and holds the bit window.
   * - syntax_decoder
     - 1
     - Decodes the macroblock layer and the CAVLC residual and writes
       tokens to the coefficient buffer.
   * - mv_predictor
     - 2
     - Rebuilds the input vectors and derives the output predictors, the
       skip decision and the output mvd.
   * - rate_control
     - 2
     - Keeps the virtual buffer and decides residual and picture drops.
   * - cavlc_encoder
     - 3
     - Rewrites the macroblock layer with nC from the output neighbours and
       reinserts emulation prevention.
   * - ts_packetizer
     - 3
     - Packs the new elementary stream into TS packets behind their PES
       headers, merges passed packets and drives the output pins.
   * - spi_regs
     - 2
     - SPI slave and the registers, in the core domain.
   * - clock_reset
     - 2
     - Group clock gates, shift sequencer, test clock muxes and reset
       synchronizers.

The macroblock pipeline has two stages joined by the coefficient-token
buffer. While the syntax decoder and the input side of the predictor work
on macroblock n, the encoder and the output side work on macroblock n-1.
The decoder takes one macroblock-layer syntax element per cycle from the
bit window. Every macroblock-layer code is at most 32 bits (mvd 31,
CAVLC levels 32 with level_prefix 17, coeff_token 16), so one window of
BIT_WINDOW bits holds the next code. A level_prefix above 17, which 8-bit
High-profile streams could need for levels above about 14,000, is a syntax
error and ends the slice. Header codes can be longer (idr_pic_id
65535 takes 33 bits, offset_for_non_ref_pic of -2^31 takes 65), so an
Exp-Golomb code longer than the window is decoded in two steps: the zero
prefix is counted and dropped, the window is refilled and the suffix is
read. BIT_WINDOW may be set from 32 to 64; function and throughput hold
over the whole range. It is set to 32, the value whose synthesized cell
count comes nearest the planned 31,000 cells (48 was planned; the record
of the window sizing run gives the counts).

Timing-critical loops are pipelined in the RTL:

- The left-neighbour recurrence of the predictor takes a new vector every
  2 cycles: the 14-bit median of three in the first cycle, the add in the
  second, with no multicycle path.
- A read of the row memory reaches the rebuilt vector within 5 cycles
  (address register, SRAM, read-data register, median, add).
- Every SRAM output is registered before any logic uses it. The 512x64
  macro's clock-to-output is 6.44 ns at the slow corner, which leaves
  about 0.8 ns of the 8.333 ns period, so no SRAM clock pin may arrive
  later than its read-data flops.

Throughput
~~~~~~~~~~

The chip must average no more than 400 core cycles per macroblock over one
macroblock row of a 1280x720, 30 frame/s, 20 Mbit/s stream, about 185 bits
per macroblock, with the row delivered at the full input rate. Real time
needs one macroblock per 1,111 cycles (120 MHz / (3,600 x 30)). At 27 MHz
a 1,850-byte row takes about 8,200 core cycles to arrive, so the input
alone bounds the row to about 103 cycles per macroblock.

Backlog pass-through
~~~~~~~~~~~~~~~~~~~~

The TS input cannot be stalled, so a slice that could take longer to
re-encode than u_es_in can absorb is passed byte for byte instead, like a
B slice. The parser makes the test once, when it starts a slice that it
would otherwise re-encode. The slice is passed when

   W + 28 x (floor(R / 256) + 2 + m) > 512

where W is the number of words held in u_es_in (committed write position
less release position, taken one cycle earlier), R is PicSizeInMbs less
first_mb_in_slice, the most macroblocks the slice can hold, and m is the
backlog margin in CONTROL[13:12]. The test is evaluated in every cycle and
taken when the slice starts, so a new margin acts from the next slice
start. Setting 0, the reset value, gives the test of release 1.0. Every
slice passed by the test counts in SLICES_PASSED.

The limit on W is 512 - 28 x (floor(R / 256) + 2 + m) words. For a
picture of fewer than 256 macroblocks it is 456 words at setting 0, and
each step of the margin takes 28 words off. For the first slice of a
1280x720 picture it is 64 words (about 450 bytes) at setting 0, 36 at
setting 1 and 8 at setting 2, and at setting 3 that slice is always
passed. A slice with R of 256 x (17 - m) or more is passed whatever W is,
which is 4,352, 4,096, 3,840 and 3,584 macroblocks at settings 0 to 3. At
setting 0 a 1280x1088 picture coded as one slice, or any of its slices
that starts before macroblock 1,089, is therefore never re-encoded, and a
1280x864 picture coded as one slice is re-encoded only with 8 words or
less held. A 1280x720 picture coded as one slice is passed whole when more
words than its limit are held at its slice header, which the tail of a
previous picture with many skipped macroblocks can leave (see the cost of
each setting below).

The limit is derived for the specified stream, the workload's 185 bits a
macroblock at 1280x720 and 30 pictures a second. That is
3,600 x 185 / 8 = 83,250 bytes of elementary stream a picture
(19.98 Mbit/s), whose 184-byte payloads alone would come one every 8,841
core cycles. Each picture also brings a PES header (19 bytes with PTS and
DTS), at most one adaptation field with a PCR (8 bytes) and, on average,
half a packet of stuffing at its end. This gives
(83,250 + 19 + 8) / 184 + 0.5 = 453.1 video packets a picture and 13,593
a second, one every 120 MHz / 13,593 = 8,828 core cycles. The derivation
takes P = 8,820 cycles (73.5 us). Release 1.0 took one 188-byte packet
every 9,024 cycles (75.2 us, 20 Mbit/s of transport stream), which the
specified stream does not keep.

The arrival rule is a count. In any T consecutive core cycles at most
n + floor(T / P) video packets may start, where n is a property of the
source. A source whose video packets start at least P apart has n = 1,
and one that can send video packets back to back has n = 2 or more. The
count is needed for T up to 240,000 cycles (2 ms), which covers the
longest slice counted below (198,611 cycles at R = 4,351 before any
credit for bits). A source is in bursts when each video packet arrives whole
within 1,200 cycles (10 us) of its sync byte (188 bytes take 7 us at
27 MHz). Any other byte timing up to 27 MHz is allowed as well, but then a
packet may stay open for any time. Packets of other PIDs do not enter
u_es_in. The interface document states this rule for the TS input.
Section 133 MHz grade restates it in cycles of the grade.

The derivation uses the figures below. Cycles are core cycles measured on
the RTL, per macroblock from one commit of its output vectors to the next,
with the probe in ``tests/measure`` (record ``runs/recoded_skips.rst``).

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Figure
     - Value
     - Basis
   * - Input rate
     - 20 Mbit/s of H.264
     - one video packet every 8,820 core cycles, 48 cycles a payload
       byte, 6 a bit
   * - u_es_in
     - 512 words
     - up to 7 bytes of one tag a word
   * - Words of one packet
     - at most 28
     - 184 payload bytes, split at most once between PES header and
       elementary-stream bytes
   * - Input P_Skip kept
     - 30 cycles
     - every one of 1,783 in case recoded_skips and 1,763 in
       recoded_long; 3,600 in 107,974 cycles in an all-skip picture.
       Set by the six predictor requests of each macroblock.
   * - Input P_Skip re-coded
     - at most 42 cycles with mvd codes of up to 9 bits, 43 with codes of
       11 to 19 bits, 44 with one code of 21 bits or more, 51 with two
       (the measurements rounded up; codes of 29 bits not measured)
     - 1,634 in recoded_skips at 42 (mvd within 4); 1,634 in
       recoded_long at 42 or 43 (codes of 11 bits in both components);
       in recoded_far, mvd (-15, -15), (-16, 0) and (-32, 0) 42,
       (-31, -31) 43, (-512, 0) and (-4,000, 0) 44, (-4,000, -2,000) 49,
       (-8,000, -2,000) 51
   * - Coded macroblock converted to P_Skip
     - 30 cycles
     - 39 in recoded_skips, 40 in recoded_long
   * - Coded P_L0_16x16 written coded, no residual
     - 40 to 43 cycles, 5 or more input bits
     - 143 in recoded_skips, 162 in recoded_long; a macroblock with
       residual takes more, and the workload takes 213 cycles for
       185 bits
   * - Macroblock that starts a row, mvd 0, no residual
     - I_16x16 25 cycles, P_L0_16x16 and P_L0_16x8 42, P_8x8 73 (16
       input bits and more)
     - case recoded_starts, 14 or 15 rows of each
   * - Slice header and end
     - at most 98 cycles
     - 48 measured
   * - Passed slice
     - at most 4.1 cycles a byte
     - 1.4 measured (1,483 bytes in 2,075 cycles); the output pins, at
       4 cycles a byte, bound it once u_out_buf is full

Words enter u_es_in beyond W only from packets that are open when the
slice starts and from packets that start during it, at most 28 words
each. In bursts an open packet started less than 1,200 cycles before the
slice, so a slice of T cycles lets in at most n + floor((T + 1,200) / P)
packets. With any byte timing at most one packet is open, since the input
carries one packet at a time, and at most n + floor(T / P) start within
the slice, which makes 1 + n + floor(T / P). The term allows
floor(R / 256) + 2 + m packets, so the FIFO cannot overflow while a slice
of R macroblocks ends within

   T_max = P x (floor(R / 256) + 3 + m - n) - 1,200 (bursts)

   T_max = P x (floor(R / 256) + 2 + m - n) (any byte timing)

cycles. A source therefore needs setting n - 1 in bursts and setting n
with any other byte timing. At that setting T_max is
P x (floor(R / 256) + 2), less 1,200 cycles in bursts, and each further
step adds P. With n = 1 in bursts, setting 0 and P = 9,024 this is the
9,024 x (floor(R / 256) + 1) + 7,824 of release 1.0. Words that the slice
itself frees are counted only as given below. A slice of P_Skip only takes
30 x R + 98 cycles, far inside. For the 1280x720 case of twenty one-packet all-skip
pictures, each picture takes 108,000 cycles to re-test while a new one
arrives every 8,820 cycles, so the second picture already starts over the
limit.

Coded macroblocks bring input bits, which the parser frees from u_es_in.
A word holds at most 56 bits and is released once its last bit has entered
the bit window, so B bits read since the slice start free at least
floor(B / 56) words. A coded P_L0_16x16 brings at least 5 bits
(mb_skip_run, mb_type, two mvd and coded_block_pattern). The count below
takes the cheap coded macroblocks, coded P_L0_16x16 without residual,
whether converted to P_Skip (30 cycles) or written coded (43), in any
number and place, at their cycles and with the re-codes that they allow.
Their bits are credited in whole packets. Once 28 x j words are freed,
j packets fit beyond the term, so every 1,568 bits (28 words) of finished
cheap macroblocks lengthen T_max by P. The macroblock in progress is not
credited, and neither are the bits of P_Skip and of the macroblocks that
start rows. The first 314 cheap macroblocks of a slice therefore earn no
credit, and each further 314 add at most about 4,100 cycles for the 8,820
of their credit.

A coded macroblock with residual or with more than one partition is
counted as a cheap one written coded. Its further cycles rest on the
measured figure that every such macroblock takes less than 3 cycles more
than a kept P_Skip for each of its input bits (P_8x8 43 for 16, the
workload's 183 for 185), against 5.6 cycles of input for each credited
bit. That figure holds over packet intervals but gives no bound within
one, so the proofs below cover slices in which every coded macroblock is
a cheap one or starts a row without residual. A re-coded P_Skip takes
42 to 51 cycles and brings no bits, so the limit holds only while
re-coded skips are few enough. Which input skips are re-coded follows
from the prediction rules:

- A macroblock is changed when its output vector differs from its input
  vector. Only two kinds can be: a coded P_L0_16x16 converted to P_Skip,
  and an input P_Skip kept as P_Skip under an output skip predictor that
  differs from its input vector. Both lie within SKIP_DISTANCE in each
  component and on the same side of colZeroFlag. A re-coded P_Skip keeps
  its input vector, as do coded macroblocks written coded and intra ones.
  refIdx never changes.
- An input P_Skip whose neighbours A, B and C (D where C is missing) are
  all unchanged has equal skip predictors on both sides, and is kept
  unchanged. So every re-coded P_Skip, and every changed one, has a changed
  neighbour.
- The median moves no more than its inputs do, so while the same rule
  applies on both sides the two predictors lie within SKIP_DISTANCE of each
  other, and so does the output 16x16 predictor that the mvd is taken
  against. A P_Skip is then re-coded only when the predictors fall on the
  two sides of colZeroFlag, or when the zero rule (A or B with refIdx 0 and
  vector 0) applies on one side only. Only the zero rule on the input side
  gives an input vector of 0 under a far output predictor, and so an mvd
  longer than SKIP_DISTANCE. The P_Skip after such a macroblock then has A
  at 0 on both sides, and so has every P_Skip after it up to the next
  coded macroblock, so such re-codes are at most one in each run of
  P_Skip.
- A row that starts with P_Skip has the skip predictor 0 on both sides up
  to its first coded or intra macroblock (no A, then A at 0). So every
  re-coded P_Skip has a coded or intra macroblock before it in its row, and
  the first row of a slice (its first PicWidthInMbs macroblocks, without B)
  has none.
- Each macroblock is A, B or C of at most three later ones, and of one more
  through D at the second-last column. Every re-coded P_Skip and every
  changed kept one takes one of these links from a changed macroblock, so
  with k changed kept skips, c converted macroblocks and r re-coded skips
  in a slice, r + k is at most 3 x (k + c) plus one for each row. Of N
  P_Skip that can be re-coded, at most (2N + 3c + rows) / 3 are. Each
  converted macroblock therefore adds one re-code to the count, and any
  coded macroblock starts a new run that may hold a long re-code, so the
  count takes c free and one long re-code in each run.
- The densest mix found re-codes half of a row: 38 of the 79 P_Skip of
  every row below two set-up rows, each row started by one coded
  P_L0_16x16 with mvd 0. At SKIP_DISTANCE 4 (case recoded_skips) its
  columns repeat every four: (1,-1) kept as (0,0), (1,-4) re-coded,
  (3,-4) kept as (1,-4), (3,-1) re-coded. At SKIP_DISTANCE 31 (case
  recoded_long) a period of eight re-codes with mvd codes of 11 bits in
  both components. A solver shows that no field of P_Skip that repeats
  every 12 columns or fewer and every 3 rows or fewer re-codes more than
  half, for any vectors and SKIP_DISTANCE (``scripts/recode_periodic_bound.py``),
  and random searches over pictures with free set-up rows
  (``scripts/recode_search.py``) found none above half. A single row can
  re-code more than half of its P_Skip when the row above holds changed
  macroblocks, each of which feeds two below it (B and C), but those rows
  then re-code less. That half is the largest share of any slice is not
  proven.

The bounds follow, for pictures 1280 samples wide and the source at the
setting that it needs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mix
     - Bound
   * - Densest found: recoded_long, 130,683 cycles for the 3,599
       macroblocks after its first (36.311 a macroblock); recoded_skips
       35.9
     - A slice ends within 36.311 x (R - 1) + 141 cycles (98 for header
       and end, 43 for the first macroblock), 130,824 at R = 3,600. This
       is under T_max for every R that the setting re-encodes, except in
       bursts at R = 4,094 and 4,095 (settings 0 and 1) and at R = 4,337
       to 4,351 (setting 0), where it is over by up to 534 cycles.
       recoded_skips re-encoded at W = 64 ends by 129,500, inside even
       8,820 x 15 = 132,300.
   * - Any mix of cheap coded macroblocks, by the count: the first 80
       macroblocks at 43, each row started by a macroblock of at most 73
       cycles, converted and written coded macroblocks in any number,
       re-coded skips as the count allows at 43 and one a run at 51, the
       other P_Skip at 30, less P for each 1,568 bits credited
     - Under T_max for every R below 755 in bursts and below 1,009 with
       any byte timing, and in the bands of the table below. A whole
       1280x720 picture (R = 3,600) takes up to 146,196 cycles against
       139,920 in bursts and 141,120 with any byte timing. Elsewhere the
       count exceeds T_max and the limit rests on the mixes found.
   * - Either, at one setting above the need of the source
     - T_max grows by 8,820 cycles. The count holds for every R below
       2,546 in bursts and below 2,800 with any byte timing, in the bands
       below and at R = 3,600 (against 148,740 and 149,940). The densest
       mix found is inside T_max for every R.
   * - Either, at two settings above the need of the source
     - The count holds for every R below 4,335 in bursts and for every R
       with any byte timing.

.. list-table:: Values of R where the count bound proves the limit
   :header-rows: 1
   :widths: 30 70

   * - Source and setting
     - R proven by the count (the rest below the first R that the
       setting always passes rests on the mixes found, apart from the
       values named above)
   * - Bursts, at need
     - 1 to 754, 768 to 977, 1,024 to 1,201, 1,280 to 1,426, 1,536 to
       1,649, 1,792 to 1,873, 2,048 to 2,096, 2,304 to 2,320
   * - Any byte timing, at need
     - 1 to 1,008, 1,024 to 1,232, 1,280 to 1,455, 1,536 to 1,680,
       1,792 to 1,904, 2,048 to 2,127, 2,304 to 2,351, 2,560 to 2,574
   * - Bursts, one setting above need
     - 1 to 2,545, 2,560 to 2,768, 2,816 to 2,992, 3,072 to 3,215,
       3,328 to 3,440, 3,584 to 3,664, 3,840 to 3,887, 4,096 to 4,111
   * - Any byte timing, one setting above need
     - 1 to 2,799, 2,816 to 3,023, 3,072 to 3,246, 3,328 to 3,470,
       3,584 to 3,693, 3,840 to 3,918, 4,096 to 4,142
   * - Bursts, two settings above need
     - 1 to 4,334
   * - Any byte timing, two settings above need
     - every R

Release 1.0 is setting 0 and was derived at 9,024 cycles with a count
that allowed one converted macroblock a row and left out the cheap coded
macroblocks written coded. At the specified stream's 8,820 cycles, with
video packets in bursts, the count above proves its limit only for R
below 755 and in the bands up to 2,320. At 9,024 cycles the same count
fails first at R = 1,005, against 1,791 for the count of release 1.0.
For the first slice of every 1280x720 picture
(R = 3,600) and for every other slice from R = 2,321 on, the limit of
release 1.0 rests on the mixes found, whose share of one half is not
proven (design review, row C10). At R = 4,094, 4,095 and 4,337 to 4,351
even the densest mix found can end after T_max, so there the limit of
release 1.0 is neither proven nor supported by search. A source with
spread or adjacent video packets is outside the derivation at setting 0.

The setting that a source needs follows from its byte timing and its n.

.. list-table:: Settings by source
   :header-rows: 1
   :widths: 64 12 24

   * - Source of the video packets
     - n
     - Setting
   * - At least 73.5 us apart, each sent whole at up to 27 MHz (bursts)
     - 1
     - 0
   * - At least 73.5 us apart on a continuous byte clock, such as a
       multiplex whose video packets are never adjacent
     - 1
     - 1
   * - Adjacent on a continuous byte clock: 24 Mbit/s at 3 MHz with video
       in five slots of six, or a single-program stream at its own rate
       with one other packet in every 86
     - 2
     - 2
   * - Bunched more tightly: n = 3 on a continuous byte clock, or n = 4
       in bursts
     - 3 or 4
     - 3
   * - Seven sent at once at 27 MHz, as from a network datagram
     - 7
     - outside the rule

A higher setting passes more slices. A slice is always passed from
R = 256 x (17 - m), and a one-slice picture of that many macroblocks or
more is never re-encoded. A one-slice 1280x720 P picture that ends with
a run of N P_Skip keeps the parser for 30 x N cycles while the next
picture arrives, and the next picture is passed when its slice header
finds more words held than the limit. The tail waits for the next video
packet, because the end of a NAL unit is known only from the bytes after
it, so the last bytes of every picture wait for the next video packet. In
the model behind the last column of the table below each picture starts a
packet of its own, so the tail starts as the packet with the next slice
header lands. The bytes behind that slice header in its packet make about
20 words (184 bytes less a 19-byte PES header, a 6-byte access unit
delimiter, a 12-byte picture timing SEI and a 10-byte slice header with
its start code, 137 bytes). Each later packet adds 184 / 7 = 26.3 words.
With video packets 8,820 cycles apart, each whole within 1,200, the j-th
packet after the header's has landed when 30 x N reaches j x 8,820 +
1,200. Setting 0 needs two such packets (20 + 2 x 26.3 > 64), so N = 628,
and setting 1 needs one (20 + 26.3 > 36), so N = 334. A slice header in
the last packet of the tail (several pictures in one PES packet) starts
the tail in the same way and gives the same figures. A source in bursts
with n = 2, which also needs setting 1, can send video packets back to
back, which takes one interval off: 40 P_Skip. At settings 2 and 3 the
next picture is passed after any tail. The model gives each packet its
whole burst window, so its figures are an upper bound. On the bench
(releases 1.1 and 1.4, 1280x720 at identity settings, each picture
starting a packet of its own, video packets 73.5 us apart and each whole
in about 836 cycles) the next picture was passed from a tail of 581
P_Skip at setting 0 and 287 at setting 1 (run record "Skipped tail before
a 1280x720 picture"). A 2.35:1 picture
letterboxed in 1280x720 ends with five rows of P_Skip (400, 12,000
cycles), so its bar passes the next picture at setting 1 and not at
setting 0, as case letterbox shows (run record "Arrival modes and
backlog margin cases"). A passed picture is not re-tested and leaves
the FIFO at about 1.4 cycles a byte, so the picture after it starts with few
words held and at most every second picture is passed in this way.

.. list-table:: Backlog margin settings
   :header-rows: 1
   :widths: 9 17 16 22 18 18

   * - Setting
     - Needed by
     - Limit on W at R below 256 and at R = 3,600
     - Slices always passed
     - Limit proven, and resting on the mixes found
     - Static tail that passes the next 1280x720 picture
   * - 0
     - bursts with n = 1
     - 456 and 64 words
     - R of 4,352 or more, so one-slice 1280x960 and larger pictures
     - Proven below 755 and in bands to 2,320. The rest up to 4,351
       rests on the mixes found, except 4,094, 4,095 and 4,337 to 4,351.
     - 628 P_Skip
   * - 1
     - n = 1 with any byte timing, n = 2 in bursts
     - 428 and 36 words
     - R of 4,096 or more, adding 1280x832 and 1280x864
     - Proven below 1,009 and in bands to 2,574 (755 and 2,320 in
       bursts). The rest up to 4,095 rests on the mixes found, except
       4,094 and 4,095 in bursts.
     - 334 P_Skip, and 40 with n = 2 in bursts
   * - 2
     - n = 2 with any byte timing, n = 3 in bursts
     - 400 and 8 words
     - R of 3,840 or more, adding 1280x768 and 1280x800
     - As setting 1, with the mixes found up to 3,839.
     - any, since the header's own packet leaves about 20 words
   * - 3
     - n = 3 with any byte timing, n = 4 in bursts
     - 372 words, and the slice at 3,600 is passed
     - R of 3,584 or more, adding 1280x720
     - As setting 1, with the mixes found up to 3,583.
     - none, the picture is never re-encoded

The proven column is for a source at the setting it needs. A source
run one setting above its need has the ranges of the table of values
of R above, R = 3,600 among them, and two settings above nearly every R.
The figures of the settings come from
``scripts/backlog_margins.py``. It first repeats the count of release 1.0
at 9,024 cycles (142,270 against 143,184 at R = 3,600, failing first at
R = 1,791) as a check of its cycle model, then checks the count against a
search of every mix of cheap coded macroblocks at R = 175 and 420 and of
every credit step at R = 1,000 and 3,600.

A passed slice makes no macroblock units. Neither side of the predictor
and neither count row (u_mv_in, u_mv_out, u_nnz_in, u_nnz_out) is written
for it, and the rows keep what the last re-encoded slice wrote. The rows
carry no slice identity: every unit takes a neighbour as available only
when it lies inside the picture and its address is at least
first_mb_in_slice of the slice being coded. Neighbours have lower
addresses than the macroblock, so an available neighbour always lies in
the slice being coded and was written by it. The entries that the passed
slice left stale are never read, and later slices of the same picture and
later pictures see the same neighbours as if it had been re-encoded.

Rate control counts a passed slice like any passed NAL unit. Each unit of
its BYTES tokens makes one update with out_bits equal to in_bits, so the
fullness grows by (256 - RATE_RATIO)/256 of a bit per input bit. No residual decision is read for
it, and the picture decision, made at the first slice header, is not
changed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - Instance
     - Macro
     - Words x bits
     - Use
   * - u_es_in
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - input elementary-stream FIFO, 7 bytes a word with a tag
   * - u_out_buf
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - output TS packets, 21 slots of 24 words
   * - u_mv_in, u_mv_out
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - bottom-edge vectors of the row above, 4 per macroblock x 80
   * - u_coef0, u_coef1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - coefficient-token ping-pong, one unit each
   * - u_nnz_in, u_nnz_out
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 x 48
     - bottom-edge total_coeff and type of the row above

Word layouts are given in "Unit interfaces and formats". BIST inputs are
tied inactive and A_DLY is tied to 1. The row memories are 80 macroblocks
wide, so the chip re-encodes pictures up to 1,280 samples wide. A
macroblock's tokens fit one bank: the macroblock layer is at most 3,200
bits, which is 140 BITS tokens of 23 bits plus at most 27 BLOCK tokens and
the header tokens, well inside 512 words.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Clock
     - Source
     - Period
     - Notes
   * - core_clk
     - northernmost pad of the east side, at the NE corner
     - 8.333 ns func, 10 ns shift, 40 ns capture
     - uncertainty 250 ps setup, 50 ps hold in every mode
   * - ts_in_clk
     - west pad, forwarded with the TS
     - 37.037 ns
     - asynchronous to core
   * - spi_sck
     - south pad
     - 50 ns
     - asynchronous to core, runs only during a transfer
   * - ts_out_launch
     - quarter-rate gate output, edges {1 2 9} of core_clk
     - 33.333 ns
     - clocks the TS output registers
   * - ts_out_clk
     - output port, edges {7 11 15} of core_clk
     - 33.333 ns
     - forwarded with the output TS, from the same 2-bit counter
   * - scan_grp0 to scan_grp3
     - the four group gates, shift mode only
     - 40 ns
     - edges {1 2 9}, {3 4 11}, {5 6 13}, {7 8 15} of core_clk

The grade of release 1.2 runs core_clk at 7.5 ns (133 MHz) in func and
the ts_out clocks at 30 ns (section 133 MHz grade).

Modes are func (test_mode 0, scan_en 0), shift (test_mode 1, scan_en 1)
and capture (test_mode 1, scan_en 0). Each has its own SDC.

Core flops are divided into four groups, each behind one group clock gate
fed from the core clock root. In func and capture the group gates are
always enabled, and activity gating is done only by the fine-grained gates
below them. No synchronizer, reset synchronizer or request-detect flop sits
behind a gate whose enable it can influence. In shift a sequencer on the
ungated root enables gate k on every fourth edge, so group k shifts at
25 MHz a quarter period after group k-1. The sequencer is held at "group 0
next" whenever scan_en is 0, and shift bursts are a multiple of four
core_clk cycles, so every group shifts the same number of times whatever
the capture burst before. Its two flops are not scanned. In shift and
capture, clock muxes put the ts_in and spi flops on the clock of their
group.

Groups are formed by unit, and by register bank where a unit is too large
for one group, so that each holds a quarter of the scanned flops within
10%. The motion-vector predictor alone holds more than that, so bank 1 of
its vector store (16 blocks and 4 quadrant references) joins group 1.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Group
     - Units
     - Scanned flops
   * - 0
     - ts_input, ts_demux, nal_parser
     - 1,966
   * - 1
     - syntax_decoder, spi_regs, bank 1 of the mv_predictor vector store
     - 1,918
   * - 2
     - mv_predictor (the rest), rate_control, clock_reset
     - 1,908
   * - 3
     - cavlc_encoder, ts_packetizer
     - 1,763

The counts are those of the scan report of the layout flow at the RTL of
the group change, out of 7,555 scanned flops (a quarter is 1,889, and 10%
of it is 189).

The TS output registers are clocked by ts_out_launch and launch on its
rising edge. The forwarded ts_out_clk rises three core cycles later, which
gives the board 25 ns of setup window against its 15 ns budget and 8.3 ns
of hold.

Crossings: ts_in to core by an asynchronous FIFO with Gray pointers and
two-flop synchronizers; spi to core by a toggle handshake with the request
data held stable; core to spi the same way.

Resets
------

``rst_n`` is asynchronous, active low, and is synchronized separately into
the core and ts_in domains (asynchronous assertion, release after two
edges of the domain's clock). Two resets of one domain alone exist, both
as register bits of CONTROL held for as long as the bit is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Minimum length
   * - rst_n
     - Everything: both FIFO pointers, the ts_in framing, the core
       pipeline, the registers, the SPI shift logic and the handshake
       toggles.
     - 4 core_clk cycles and 2 ts_in_clk cycles while both clocks run
       (100 ns); the core and ts_in logic leave reset 2 edges of their
       clock after rst_n rises.
   * - core soft reset
     - The core pipeline (demux, parser, decoder, predictor, rate
       control, encoder, packetizer and its output), the status counters,
       and the input FIFO's read side, whose pointer is loaded from the
       synchronized write pointer. The registers and the SPI logic are
       kept.
     - 4 core_clk cycles. Through SPI the bit is held for a whole frame
       at least.
   * - ts_in soft reset
     - The ts_in sync and byte logic. Writes into the input FIFO stop
       until the next ts_in_sync after the reset ends. The pointers are
       kept.
     - 4 ts_in_clk cycles (148 ns) while ts_in_clk runs. The bit crosses
       into ts_in_clk through a two-flop synchronizer.

No port accepts a transfer while the logic behind it is in reset: TS input
bytes are ignored during a reset of the ts_in side, the output stays idle
(ts_out_valid low) during a core reset, and SPI frames are ignored while
rst_n is low. No reset is synchronized into spi_sck, which runs only
during a transfer: the SPI shift logic is cleared asynchronously while
rst_n is low or spi_cs_n is high, and is released by the fall of spi_cs_n
ahead of the first spi_sck edge. The handshake toggles between spi and
core are reset by rst_n alone. In shift and capture every flop's reset pin
follows rst_n directly through a test bypass.

Floorplan
---------

The die is square. The core side follows from the first synthesis with
scan flops swapped in, at 53% starting utilization:

   core side = sqrt((standard-cell area + 0.761 mm2 of SRAM) / 0.53)

With about 0.6 mm2 of cells this gives a core of about 1.6 mm. The die
adds the pad ring, taken from the kit's offsets: I/O cells 180 um deep,
the bond pads and seal ring outside them and the core-ring gap, about
2.3 mm in all. The derived figures of each run are kept in its record.

Only Metal5, which runs horizontally, can carry signals over an SRAM, so an
SRAM strip is a wall to north-south routing. The SRAMs sit at the core's
edges with their pins facing the logic:

- North row, R0, pins south, west to east: u_nnz_in, u_mv_in, u_mv_out
  (1,430 um of macros).
- South row, MX, pins north, west to east: u_coef0, u_coef1, u_nnz_out,
  with a gap at the SW corner for the south pads' signals.
- West edge, R90, pins east: u_es_in, between the rows, next to the TS
  input pads.
- East edge, R270, pins west: u_out_buf, next to the TS output pads.

Macros in a row keep at least 20 um apart, and the floorplan script checks
that each row and column, with its gaps, fits the core. The data flow runs
from west to east: TS input and demux at the west edge, parser and decoder
in the west half under the input rows, the predictor under u_mv_in and
u_mv_out, the encoder in the east half over u_nnz_out and the coefficient
buffer, and the packetizer at the east edge. SPI and test logic sit near
the south pads.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core clock enters through the east edge above u_out_buf at the NE
corner and runs as a buffered trunk on Metal4 and Metal5, at double width
and spacing, to the core centre, where the four group gates sit. Each
group's tree starts there. The insertion budget from the pad is 0.3 ns for
the pad, 1.0 ns for the trunk and 1.7 ns for the group gate and tree,
which leaves 0.5 ns of the 3.5 ns limit. Skew is held to 0.6 ns per domain
and per shift group.

Power
~~~~~

Metal1 rails, TopMetal1 straps north-south, TopMetal2 straps east-west and
a core ring on TopMetal1 and TopMetal2 are fed by the ten core supply pads.
Every core supply pad, on all four sides, joins its ring by straps of its
own from its supply pin: TopMetal2 from the VDD pads' plates, and TopMetal1
from the north and south VSS pads' rails, which passes under the VDD ring
and meets the VSS ring through TopVia2 arrays. The west and east VSS pads
join the ring through the grid's own pad straps.
Metal5 straps run over the north and south rows to cross the SRAMs' Metal4
supply pins, and TopMetal1 straps cross the rotated strips' pins through
stacked vias. TopMetal2 lines wider than 5 um keep 5 um apart where they
run side by side for over 50 um. The static drop limit is 2% per rail at
1.25 times each mode's load, which is 1.6% at the load itself. Signals
route on Metal1 to Metal5.

Test
----

Full scan with eight chains, two within each clock group: chains 2g and
2g+1 hold the flops of group g, cut in location order into two halves of
equal length. Scan data share the TS data pads: in shift, ts_in_data[k] is
scan input k and ts_out_data[k] is scan output k. No chain crosses groups,
and the floorplan check fails a chain that does. A crossing from an earlier
group to a later one would let data pass through two flops in one shift
cycle, which static timing does not flag. Fine-grained
clock gates use the scan-enabled gate cell with scan_en on its test input.

Each group shifts once in four core periods, so the tester drives each scan
input and strobes each output once a group period, on the timing of the
group whose flop the port meets, with 25% of the 40 ns period for itself.
The shift constraints time the ports so. In capture the tester's share is
25% of the 40 ns capture period.

Testbench
~~~~~~~~~

The chip testbench (``tb/``) works at the pins alone. A TS source, an SPI
host and a monitor of the TS output drive and read the chip, and the output
is compared with the reference model's cases. The design file lists twelve
runs, each a test with a seed. Every run lowers rst_n for 200 ns before it
starts and again before each case that it plays. Release 1.1 runs the same
twelve with ``+release=1.1`` added, which turns on the checks and cases
of that release.

Three runs check the resets themselves. The other nine use rst_n only to
start each case, and judge nothing but the case's output.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Resets checked
   * - registers, seed 10
     - Reset value of every register, the first write and the first read
       after rst_n, SPI frames ignored while rst_n is low, the core soft
       reset clearing the counters and IRQ_STATUS and keeping the
       registers. CONTROL[13:12] (release 1.1) is kept by each soft reset
       and cleared by rst_n.
   * - resets, seed 11
     - rst_n in mid-packet with the next sync byte on ts_in_clk edge 1, 2
       or 3 after its rise, the first rise of ts_out_clk on core_clk edge
       3, the release of the ts_in soft reset against ts_in_clk, the core,
       ts_in and both soft resets at eight input FIFO positions in
       traffic, and capture and shift entered under rst_n, with the shift
       sequencer's return to group 0.
   * - corrupt, seed 12
     - A core soft reset after a corrupted stream, with the clean stream
       then checked in full.

In sign-off the runs are repeated at three levels, and only the gate level
starts from random state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level and check
     - Start state
   * - RTL: bench, coverage
     - All flops and memories 0.
   * - RTL: mutants
     - All ones where the run passes so, otherwise 0.
   * - Synthesized netlist: gate-level simulation
     - Three random starts and all ones, for every run. Memories and the
       testbench's own uninitialized variables are filled as well.
   * - Final netlist: gate-level simulation
     - As for the synthesized netlist. The scan chains are stitched here,
       so the resets run flushes them and leaves out its functional shift
       checks (shift traffic and the sequencer), which run at RTL and on
       the synthesized netlist.

A random start at RTL needs ``+power_up_clear``. With it the testbench
raises test_mode, lowers rst_n and lowers test_mode again before the clocks
start, so that every flop with an asynchronous reset is cleared through the
test bypass. The simulator clears such a flop only on an edge of its reset
or of its clock, whereas silicon clears it by level. Without the clear, a
flop whose reset is low from time zero and whose clock does not run keeps
its random value past the first rst_n. The SPI shift logic is one such
case: its reset (rst_n low or spi_cs_n high) is low from time zero while
spi_sck is still, and the first SPI frame then fails. ``make
resets_random`` runs registers and resets from eight random starts and
from all ones, each with the clear. The gate-level runs do not use it.

Two checks are shown failing on a broken input. ``make workload_bad``
holds the workload's row behind an all-skip picture, which the workload run
must reject on SLICES_PASSED. ``make sequencer_bad`` patches a copy of the
RTL so that the shift sequencer keeps its phase while scan_en is 0, which
the resets run must reject on the sequencer check.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target (slow corner, 1.08 V, 125 C; hold also fast)
     - Limit
   * - Setup and hold in func, shift and capture
     - clean
   * - Skew per domain and per shift group
     - 0.6 ns
   * - Core insertion delay from the pad
     - 3.5 ns
   * - Hold buffers
     - under 8% of cell area
   * - Static IR drop at 1.25 times each mode's load
     - 2% per rail
   * - Cycles per macroblock over one row (workload)
     - 400
   * - Die area
     - 6,130,000 um2

The first estimate of the design's size was 31,000 standard cells. The
frozen RTL synthesizes to about 45,000 at a bit window of 32, the smallest
in its range, and every window size lands about 13,000 cells above the
estimate, since the gap lies in the units. The planned size is therefore
45,000 cells. The die is held at the 2,474 um square outline that 53%
starting utilization gave at RTL freeze.

RTL freeze
----------

The RTL was first frozen as of commit 6963854 and is frozen again as of
commit c38b2be, the last change to ``rtl/``; the layout, the sign-off run
and the project's own checks are built from it. A later change to the RTL
needs a reason from a report, a review or a failing test. The table lists
each change with its reason.

===========  ==============================================================
commit       reason
===========  ==============================================================
6963854      The sign-off crossing check found the raw rst_n at 161 core
             and 49 ts input registers in functional mode: synthesis had
             merged the reset synchronizers' test bypass into logic that
             joins rst_n to the reset tree. The bypass is now one kept mux
             cell, deselected by the functional constraints.
f3ecd75      The clock groups held 1,965, 852, 2,974 and 1,763 scanned
             flops against a quarter each within 10%, so chains crossed
             groups. spi_regs and bank 1 of the vector store now run on
             the group-1 clock (1,966, 1,918, 1,908 and 1,763), and each
             group holds two chains of its own.
c38b2be      Review case S1: twenty one-packet all-skip pictures at
             20 Mbit/s overflowed u_es_in while each was re-tested. A
             slice that starts behind a backlog is now passed byte for byte
             (Backlog pass-through), and SLICES_PASSED (0x1C) counts it.
             The parser gains 2 flops and spi_regs 32.
===========  ==============================================================

Release 1.0 is built from ``rtl/``, which stays as it is. Every later RTL
change is a patch in ``eco/`` with patched copies of the files it touches,
applied to the routed 1.0 layout as a functional ECO. ``make eco1-rtl-check``
confirms that the copies are the frozen files with the patch applied.

===========  ==============================================================
release      change
===========  ==============================================================
1.1          ``eco/eco1.patch`` (spi_regs, toulon_core, nal_parser). The
             backlog limit held for video packets in bursts only, and its
             packet interval was taken from a rate slower than the
             specified stream. CONTROL[13:12] backlog_margin (reset 0)
             now lowers the limit by 28 words a step (Backlog
             pass-through, table of settings). Two configuration flops on
             the group-1 clock, scanned in chains 2 and 3; setting 0 is the
             behaviour of 1.0.
===========  ==============================================================

133 MHz grade (release 1.2)
---------------------------

Release 1.2 is a faster grade of the chip. Its core clock runs at 7.5 ns
(133 MHz) in func. The function is that of release 1.1, CONTROL[13:12]
included, and the pinout, the pad ring, the outline, the test clocks, the
port budgets in nanoseconds and every target of this specification stay as
they are. A board that runs release 1.1 at 120 MHz takes the grade
unchanged.

The grade is a new layout from synthesis to GDS, not an ECO. Its design
file ``grade/toulon_chip_133.json`` names the RTL of release 1.1, the
grade's functional SDC and the core period, and every stage, check, view
and bench run of the grade takes them from there (``make grade-133`` for
the layout, ``make grade-133-TARGET`` for any other target). The functional
SDC of the grade differs from that of release 1.0 only in core_period, and
the shift and capture SDCs are shared. Its limits are those of toulon_chip
with core_clk at 7.5 ns and the ts_out clocks at 30 ns in func
(``signoff/toulon_chip_133.limits.toml``).

The budgets below are derived on paper from the Liberty tables of the PDK
and the records of releases 1.0 and 1.1. Slack, power and IR drop of the
layout of the grade are given in its sign-off record (run signoff_133,
``runs/signoff_133.rst``).

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Clock
     - Period
     - Notes
   * - core_clk
     - 7.5 ns func
     - 10 ns in shift and 40 ns in capture, as in release 1.0
   * - ts_out_launch
     - 30 ns
     - edges {1 2 9} of core_clk, high for 3.75 ns
   * - ts_out_clk
     - 30 ns (33.3 MHz)
     - edges {7 11 15} of core_clk, so it rises 22.5 ns after the launch
       edge and stays high for 15 ns
   * - ts_in_clk
     - 37.037 ns
     - unchanged
   * - spi_sck
     - 50 ns
     - unchanged
   * - scan_grp0 to scan_grp3
     - 40 ns
     - shift only, unchanged

The uncertainty (250 ps setup, 50 ps hold) and the 5% derate of
``constraints/common.sdc`` apply to every clock as before.

SRAM reads
~~~~~~~~~~

The read from an SRAM's clock pin into the scan flop (sg13g2_sdfrbpq_1)
that registers its output sets the ceiling of the grade. The table takes
the kit's Liberty figures at a clock slew of 0.11 ns and a load of 5.1 fF,
which is one flop's 2.6 fF D pin and a short wire. Clock to output is the
cell_rise table from A_CLK to A_DOUT in
RM_IHPSG13_1P_<size>_c2_bm_bist_slow_1p08V_125C and _fast_1p32V_m55C.
The flop's setup is the setup_rising table of its D pin in
sg13g2_stdcell_slow_1p08V_125C and sg13g2_stdcell_fast_1p32V_m40C. The
late derate and the setup uncertainty are those of common.sdc.

.. list-table:: Read budget at 7.5 ns (ns)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 512x64 slow
     - 512x32 slow
     - 256x48 slow
     - 512x64 fast
     - 512x32 fast
     - 256x48 fast
   * - Clock to A_DOUT
     - 6.47
     - 6.43
     - 5.31
     - 2.38
     - 2.37
     - 1.95
   * - With the 5% late derate
     - 6.79
     - 6.75
     - 5.58
     - 2.50
     - 2.49
     - 2.05
   * - Setup of the read flop
     - 0.31
     - 0.31
     - 0.31
     - 0.12
     - 0.12
     - 0.12
   * - Setup uncertainty
     - 0.25
     - 0.25
     - 0.25
     - 0.25
     - 0.25
     - 0.25
   * - Read needs
     - 7.35
     - 7.31
     - 6.14
     - 2.87
     - 2.86
     - 2.42
   * - Left for wire and clock offset
     - 0.15
     - 0.19
     - 1.36
     - 4.63
     - 4.64
     - 5.08

The 0.15 ns left on the 512x64 macros (u_es_in, u_out_buf) must cover the
wire from A_DOUT to the flop and the derate on the two clock branches below
their common point. A load of 34 fF in place of 5.1 fF alone costs 0.07 ns
at the slow corner (the same table). The layout therefore keeps two rules
of release 1.0, now with far less room:

- Every SRAM read-data flop is placed at its macro's pins. In the grade's
  layout the read registers of the 512-word macros lie within 34 um of
  them. The data of u_nnz_in, a 256x48 macro with 1.36 ns to spare, also
  reaches registers of the syntax decoder up to 476 um away
  (``runs/grade_133_layout.rst``).
- No SRAM clock pin arrives later than the earliest of its read flops, at
  either corner. The clock check (``make clock_check``) holds every SRAM to
  a margin of 0 ns or more. Release 1.0 kept 0.046 ns at the slow corner
  and 0.027 ns at the fast corner on u_mv_in (integration guide,
  Limitations and open items).

The 512x64 read needs 7.35 ns, a ceiling of about 136 MHz, and the grade is
set at 133 MHz to keep 0.15 ns of it. At 7.142 ns (140 MHz) the same read
misses by 0.21 ns before any wire. A faster grade would need two-cycle
SRAM reads, which the vector rows cannot take, because a row read must
reach the re-derived vector within 5 cycles (section Pipeline).

SRAM inputs
~~~~~~~~~~~

Address, data and controls reach the SRAMs from ordinary core flops. The
setup figures are the setup_rising tables of the slow SRAM libraries,
which are the same in all three macros except for A_DIN. The last column
is what 7.5 ns leaves after the uncertainty and the largest setup in the
table, for the launching flop, the logic and the wire, before the 5%
derate.

.. list-table:: SRAM input setup at the slow corner (ns)
   :header-rows: 1
   :widths: 12 44 22 22

   * - Pin
     - Setup at 0.11 ns on both pins, rise and fall
     - Largest in the table
     - Left at 7.5 ns
   * - A_ADDR
     - -0.73 and -0.60
     - -0.07
     - 7.32
   * - A_DIN
     - -0.87 and -0.77 (512x64), -0.73 and -0.68 (512x32), -0.91 and
       -0.86 (256x48)
     - -0.22 (512x32)
     - 7.47
   * - A_WEN
     - 0.31 and 0.44
     - 0.97
     - 6.28
   * - A_REN
     - -0.07 and 0.12
     - 0.65
     - 6.60
   * - A_MEN
     - 0.32 and 0.45
     - 0.97
     - 6.28

A_MEN setup grows from 0.46 to 0.97 ns over the data slews of the table
when the clock edge is sharp. A_BM and A_DLY are tied and have no path.

A_MEN of u_es_in is the OR of the write request of the FIFO writer and the
grant of its reader, and the grant waits on the write request because
writes come first (``es_fifo_writer``, ``es_fifo_reader``). The pin
therefore sees the writer's accept and its room compare (a 10-bit
difference of positions against 512) and then the reader's grant in series,
and A_ADDR, A_WEN and A_REN of u_es_in hang on the same request. A_MEN and
A_WEN carry the largest setup of the SRAM inputs, and on u_es_in they also
carry this arbitration. At the slow corner the A_MEN path has 6.28 ns, or
5.98 ns of table delay after the derate, from the launching flop to the
macro at the west edge.

An SRAM clock may be advanced ahead of its read flops to give the read
more room. The advance is written in the clock script and stays inside the
0.6 ns skew limit, which the clock check applies to SRAM clock pins too.
An advance of a ns gives the read a ns and takes a ns from every input
path of the table. It also eases the data-input hold of the macro (0.85
to 1.02 ns at 0.11 ns slews in the slow tables, met with delay cells as in
release 1.0) by a ns. At the full 0.6 ns the A_MEN path of u_es_in keeps
5.68 ns, or 5.41 ns of table delay.

Logic paths
~~~~~~~~~~~

The worst path of release 1.1, nal_parser sps_index to backlog, has
+0.546 ns at 8.333 ns (``runs/eco1_layout.rst``). At 7.5 ns it would
have -0.287 ns, and every path of release 1.1 with less than +0.833 ns
fails at 7.5 ns unless synthesis and placement at 7.5 ns
shorten it. Paths are first cut by synthesis and placement at the new
period. An RTL change is made only where a placed path's own logic exceeds
the period, and it names that path and its report. Such a change is a
patch on the RTL of release 1.1 with its patched copies and a design file
of its own, as for release 1.1, and keeps the function of release 1.1. A
change to the backlog test must keep the test of section Backlog
pass-through, with W taken one cycle earlier.

Added stages may raise the cycles per macroblock within the limit of 400.
Real time at 133 MHz needs one macroblock per 1,234 cycles. A 1,850-byte
row takes 9,136 core cycles to arrive at 27 MHz, so the input alone bounds
the workload's row to about 114 cycles per macroblock, against the 213 that
release 1.1 takes.

TS output window
~~~~~~~~~~~~~~~~

The output registers launch on ts_out_launch, and ts_out_clk rises three
core periods later, which is 22.5 ns in the grade. The next change follows
that rise by one core period, 7.5 ns. Data and forwarded clock both leave
through sg13g2_IOPadOut16mA into 10 pF. Its cell_rise from c2p to pad at
10 pF is 4.24 to 4.37 ns at the slow corner for input slews up to 0.33 ns
and 4.84 ns at 1.26 ns, and 1.81 to 1.94 ns at the fast corner. Its
cell_fall is 4.05 to 4.06 ns at the slow corner
(sg13g2_io_slow_1p08V_3p0V_125C and sg13g2_io_fast_1p32V_3p6V_m40C). With
the late derate and the slow edges that the long wires to the pad ring
give, earlier routed layouts took 4.91 ns in the pad of ts_out_data[5]
(``runs/routed_first.rst``) and 5.10 ns in that of ts_out_clk
(``runs/shift_group_strobe.rst``) at the slow corner.

The two pads largely cancel, so the window is set by the core periods.
Against release 1.0 the grade loses 2.5 ns of setup window and 0.833 ns of
hold window, and the slacks move by the same amounts.

.. list-table:: TS output at 7.5 ns
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 at 8.333 ns
     - Grade at 7.5 ns
   * - Launch edge to the rise of ts_out_clk
     - 25 ns
     - 22.5 ns
   * - Board output delay
     - 15 ns
     - 15 ns
   * - Setup uncertainty
     - 0.25 ns
     - 0.25 ns
   * - Left for the paths' difference
     - 9.75 ns
     - 7.25 ns
   * - Setup slack, slow and fast
     - +8.94 and +9.41 ns, measured
     - about +6.44 and +6.91 ns
   * - Rise of ts_out_clk to the next change
     - 8.333 ns
     - 7.5 ns
   * - Hold slack, slow and fast
     - +6.98 and +7.52 ns, measured
     - about +6.15 and +6.69 ns

The measured figures of release 1.0 are those of the integration guide
(Board timing). The window holds at 30 ns with more than 6 ns to spare.

Other ports, crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Paths on ts_in_clk and spi_sck keep their budgets, since the core period
does not enter them. The crossings and the asynchronous ports are bounded
by core_period, so their bounds follow it to 7.5 ns in func and stay at
10 ns in shift and 40 ns in capture. Slacks of release 1.0 are from the
integration guide (Board timing).

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Path
     - Bound in func
     - Release 1.0
     - Grade on paper
   * - TS input on ts_in_clk
     - 16 ns input delay of 37.037 ns
     - +14.73 ns
     - unchanged
   * - spi_mosi, spi_cs_n and spi_miso on spi_sck
     - 20 ns input and 25 ns output delay of 50 ns
     - +22.90 and +15.67 ns
     - unchanged
   * - Release of the SPI shift logic by the fall of spi_cs_n
     - recovery before the first spi_sck edge, within the 20 ns input
       budget
     - met
     - unchanged
   * - ts_in to core, core to ts_in, spi to core, core to spi
     - set_max_delay 7.5 ns, clock latency ignored
     - met
     - bound 7.5 ns
   * - rst_n to every reset pin
     - set_max_delay 7.5 ns
     - +2.75 ns
     - about +1.92 ns
   * - Status register to irq
     - set_max_delay 7.5 ns
     - +2.26 ns
     - about +1.43 ns
   * - Reset synchronizer outputs to the core flops
     - recovery and removal on core_clk at 7.5 ns
     - met
     - timed as core paths

The minimum reset lengths are given in cycles and stay as they are. The
100 ns of rst_n covers 4 core_clk cycles (30 ns) and 2 ts_in_clk cycles
(74 ns), and a core soft reset of 4 core_clk cycles takes 30 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

The clock tree and the core logic draw power in proportion to the clock,
because the workload keeps the core busy (213 cycles a macroblock against
the 114 that the input allows). Leakage does not, and neither do the TS
input side and the output data, which follow the stream's rate. Power at
the workload therefore rises by at most the clock ratio, 8.333 / 7.5 =
1.111, and the static drop rises with it. Power and drop of the grade are
taken from its own workload run at 7.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Figure
     - At 120 MHz
     - Grade, at most
     - Limit
   * - Power at the workload, typical corner
     - 42.51 mW (release 1.1, run signoff_eco1, ``runs/release_1_1.rst``)
     - 47.2 mW
     - none
   * - Static drop at 1.25 times the load, VDD and VSS
     - 0.487% and 0.443% (release 1.0, ``make ir_func``,
       ``runs/ir_release.rst``)
     - 0.54% and 0.49%
     - 2%
   * - Static drop at the load, sign-off check, VDD and VSS
     - 0.363% and 0.333% (release 1.1, ``runs/release_1_1.rst``)
     - 0.40% and 0.37%
     - 1.6%

The drop at 1.25 times the load is that of release 1.0, because release
1.1 added 112 cells and removed 56 on the same grid
(``runs/eco1_layout.rst``) and its record gives no figure of its own
there. Shift power and drop do not change, since the shift clock stays
at 10 ns.

Arrival rule at 133 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The arrival rule of section Backlog pass-through is a rule in time, and
only its cycle counts change with the clock. At 133 MHz the specified
stream's 13,593 video packets a second come one every 9,809 core cycles,
and the derivation takes P = 9,800 cycles (73.5 us). In any T consecutive
core cycles, for T up to 266,667 cycles (2 ms), at most n + floor(T / 9,800)
video packets may start. A source is in bursts when each video packet
arrives whole within 1,333 cycles (10 us) of its sync byte. The FIFO
cannot overflow while a slice of R macroblocks ends within

   T_max = 9,800 x (floor(R / 256) + 3 + m - n) - 1,333 (bursts)

   T_max = 9,800 x (floor(R / 256) + 2 + m - n) (any byte timing)

cycles, and the settings that each source needs are those of the table of
settings by source.

The term floor(R / 256) + 2 + m counts packets, and every cycle figure of
the derivation is a count of core cycles measured on the RTL of release
1.1. A slice of given content therefore takes the same number of
cycles at either clock, while the packets come 11% further apart in
cycles, and fewer of them arrive during it. T_max grows by 9,800 cycles for
every 256 macroblocks, which is 38.3 cycles a macroblock against 34.5 at
120 MHz. The densest mix found takes 36.311 cycles a macroblock. At
120 MHz it overtakes T_max at large R, and at 133 MHz it stays under T_max
at every R, with at least 8,903 cycles to spare (at R = 255 in bursts).
The credit of the count bound grows as well, since each 1,568 credited
bits now take 9,800 cycles off. Every limit that holds at 120 MHz
therefore holds at 133 MHz with more margin, and the count proves more of
the range. This rests on the cycle figures of release 1.1. An RTL change
of the grade that adds cycles to a macroblock or to a slice header is
measured again with the probe in ``tests/measure`` before these ranges are
used.

.. list-table:: Values of R where the count bound proves the limit
   :header-rows: 1
   :widths: 28 36 36

   * - Source and setting
     - 120 MHz
     - 133 MHz
   * - Bursts, at need
     - 1 to 754 and bands to 2,320
     - every R except 3,836 to 3,839, 4,083 to 4,095 and 4,332 to 4,351,
       which rest on the mixes found
   * - Any byte timing, at need
     - 1 to 1,008 and bands to 2,574
     - every R
   * - One setting above need
     - 1 to 2,545 (bursts) or 2,799 (any timing) and bands
     - every R
   * - R = 3,600 at need, count bound against T_max
     - 146,196 against 139,920 (bursts) and 141,120, not proven
     - 146,196 against 155,467 (bursts) and 156,800, proven
   * - Covered neither by the count nor by the mixes found
     - 4,094, 4,095 and 4,337 to 4,351 in bursts
     - none

The 133 MHz column is the count of ``scripts/backlog_margins.py`` with its
clock, interval, burst window and 2 ms window set to 133.33 MHz, 9,800,
1,333 and 266,667 cycles. The longest slice that it counts without credit
takes 198,611 cycles, inside the 2 ms of the rule.

A static tail must also be longer in cycles to pass the next 1280x720
picture. Setting 0 needs 1,025 P_Skip (698 with the next header in the
tail's last packet), and setting 1 needs 698 (372), or 372 (45) for n = 2
in bursts. At settings 2 and 3 nothing changes. The 400 P_Skip of a
letterboxed 2.35:1 picture still pass the next picture at setting 1 only
with a shared packet or with packets back to back. In case letterbox the
second packet after the held one lands on paper about 400 cycles before the
parser reaches the next header, against about 2,500 at 120 MHz, so its
outcome at setting 1 is taken from its run at 7.5 ns.

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The design file of the grade gives every bench run ``+period_ns=7.5``, so
each bench log shows core_clk 7.500 ns, and function, power and IR
activity are those of the grade. Cases whose outcome depends on arrival
time in nanoseconds, such as the overflow under spread-then-burst input,
have versions timed for the grade, and that case must still overflow
u_es_in at setting 0. The four-state run, the IR checks and the hand-off
SDC read 7.5 ns from the same design file.

A new layout re-stitches the chains and re-balances the groups, and shift
timing does not follow from the functional closure. The grade closes
shift and capture again in the multi-mode repair after routing, and runs
the project's own checks on its own layout (``make grade-133-own-checks``),
the group, chain, clock and scan simulation checks among them.

The layouts of releases 1.0 and 1.1 stay as they were. Their rebuilds are
compared with the digests of netlist, routed DEF and GDS committed for the
release commits (``make release-digests``, ``runs/release_rebuild.rst``).

Targets kept
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - As release 1.1
   * - Setup and hold in func, shift and capture at both corners
     - clean
   * - Skew per domain and per shift group
     - 0.6 ns
   * - Core insertion delay from the pad
     - 3.5 ns
   * - Hold buffers
     - under 8% of cell area
   * - Static IR drop at 1.25 times each mode's load
     - 2% per rail
   * - Signal routing
     - Metal1 to Metal5
   * - Cycles per macroblock over one row (workload)
     - 400
   * - Die
     - 2,474 um square, area goal 6,130,000 um2
   * - Pinout, pad ring and board load
     - as release 1.0, 10 pF on every output
   * - Shift and capture clocks
     - 100 MHz and 25 MHz
   * - Port budgets
     - TS input 16 ns, TS output 15 ns, SPI 20 ns in and 25 ns out

Compact outline (release 1.3)
-----------------------------

Release 1.3 is a cost-down derivative of release 1.1 on a smaller square
die. Its RTL, function, pinout, pad order and clocks are those of release
1.1, with core_clk at 8.333 ns in func, 10 ns in shift and 40 ns in
capture, and it is timed with the same SDCs. A board that runs release 1.1
takes the derivative with a package for the smaller die. The configuration
toulon_chip_compact (``signoff/toulon_chip_compact.toml``) holds the limits
of toulon_chip with the die-area goal at 5,300,000 um2, 13% below the
6,120,676 um2 of release 1.0. Every other target of section Targets holds
unchanged.

Like the grade, the derivative is a new layout from synthesis to GDS. Its
chains are stitched again by location, its shift groups are balanced again
within 10%, and shift and capture are closed again in the repair after
routing. A change that a placed path needs is a patch on the RTL of release
1.1 with a design file of its own, as for release 1.1.

The figures of this section are computed on paper from the flow scripts
(``flow/settings.tcl``, ``flow/floorplan.tcl``, ``flow/macros.tcl``,
``flow/pad_ring.tcl``, ``flow/power_grid.tcl``) and the LEF files of the
kit, except where a run or a report is named. The layout of the derivative
is recorded in runs of its own.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The derivative departs from section Floorplan in one rule. The chip starts
at 53% utilization, and that rule gives a core of 1,728.25 um on the cell
area of release 1.0's floorplan, which rounds up to the 1,753.92 um core
and 2,474 um die of release 1.0. A die under the goal cannot be reached at
53%, so the derivative starts at about 67%, and its placed-design check
holds utilization between 0.62 and 0.72. Releases 1.0, 1.1 and 1.2 keep 53%
and 0.50 to 0.62.

The core side is rounded up to the 30.24 um grid, which both the site width
and the row height divide. On the floorplan-time cell area of release 1.0,
the rule gives a core of 52 steps for a starting utilization from 0.641 to
0.665 and one of 51 steps from 0.666 up. No smaller core holds the SRAM
rows. The core of the derivative is the size chosen by the trial route
(section Routing and choice of size).

Core and die
~~~~~~~~~~~~

The die adds 360 um to each side of the core: the bond pad (70 um), the
flow platform's seal ring offset (70 um), the I/O cell (180 um) and 40 um
for the core ring (5 um offset, two 10 um lines 5 um apart and 10 um of
clearance to the I/O cells). The die side is then rounded up to a whole
micron, so that the I/O rows hold a whole number of 1 um filler sites. A
core of 52 steps is the largest under the goal, since 53 steps
(1,602.72 um) would give a die of 2,323 um and 5,396,329 um2.

The cell area at floorplan time is 822,243 um2, scan flops included and
before any repair (floorplan report of release 1.0, ``make floorplan``).
After routing, release 1.1 has 891,275 um2 of cells (run signoff_eco1), and
the eight SRAMs take 760,784 um2 at every stage.

The free core is the core less the SRAMs, their 5 um halos and the 20 um
channels between the macros of a row, none of which take cells. These take
804,274 um2 at every size, because the macros keep their places against the
core edges. The fill is the cell area over the free core.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 and 1.1, 58 steps
     - 52 steps, on paper
     - 51 steps, on paper
   * - Core side
     - 1,753.92 um
     - 1,572.48 um
     - 1,542.24 um
   * - Die side
     - 2,474 um
     - 2,293 um
     - 2,263 um
   * - Die area
     - 6,120,676 um2
     - 5,257,849 um2
     - 5,121,169 um2
   * - Die area below release 1.0
     - none
     - 14.1%
     - 16.3%
   * - Core area
     - 3,076,235 um2
     - 2,472,693 um2
     - 2,378,504 um2
   * - Utilization, floorplan time
     - 51.5%
     - 64.0%
     - 66.6%
   * - Utilization after routing
     - 53.7%
     - 66.8%
     - 69.5%
   * - Free core
     - 2,271,961 um2
     - 1,668,419 um2
     - 1,574,230 um2
   * - Fill of the free core, floorplan time
     - 36.2%
     - 49.3%
     - 52.2%
   * - Fill of the free core after routing
     - 39.2%
     - 53.4%
     - 56.6%

The utilization of release 1.0 at floorplan time is that of its floorplan
report. The routed figures apply the cells of release 1.1 to each core.

SRAM rows and strips
~~~~~~~~~~~~~~~~~~~~

The rows and strips keep their sides, orientations and order (section
Floorplan). The kit's LEF files give the macros as 784.48 x 191.34 um
(512x64), 416.64 x 191.34 um (512x32) and 596.48 x 118.78 um (256x48).
Each row is 1,469.76 um long with its two 20 um gaps (u_nnz_in 596.48 um,
u_mv_in and u_mv_out 416.64 um each on the north row) and 191.34 um deep.
Each strip is one 512x64 macro turned on its side, 784.48 um long, and it
keeps 20 um from each row. The floorplan script requires a gap of at least
60 um at the open end of each row, so the rows need a core of 1,529.76 um
(50.6 steps) and the strips one of 1,207.16 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0, measured
     - 52 steps, on paper
     - 51 steps, on paper
   * - Row length with its gaps, north and south
     - 1,469.76 um
     - 1,469.76 um
     - 1,469.76 um
   * - Open corner of each row (NE north, SW south)
     - 284.16 um
     - 102.72 um
     - 72.48 um
   * - Spare beyond the 60 um corner gap
     - 224.16 um
     - 42.72 um
     - 12.48 um
   * - Height between the rows, less 20 um to each
     - 1,331.24 um
     - 1,149.80 um
     - 1,119.56 um
   * - Spare height beside each strip, above and below together
     - 546.76 um
     - 365.32 um
     - 335.08 um

The figures of release 1.0 are those of its floorplan report. The
south-west corner carries the eight signals of the south pads past the
south row. At 51 steps it still holds 150 vertical tracks on each of
Metal2 and Metal4 at 0.48 um.

Pad ring
~~~~~~~~

The pads keep their sides and their order on each side: 16 on the west and
east, 12 on the south and 6 on the north. The kit's I/O cells are 80 um
wide and 180 um deep, and its corner cells 180 um square, so each side has
the die side less 640 um between its corner cells. The pads are spread
evenly on each side as in release 1.0, with gaps of whole microns, and the
I/O fillers close the gaps. The 70 um bond pads are centred on their cells
and have the pitch of the pads. The pitches of release 1.0 are those of its
floorplan DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0, measured
     - 52 steps, on paper
     - 51 steps, on paper
   * - Length between the corner cells
     - 1,834 um
     - 1,653 um
     - 1,623 um
   * - Pad pitch, west and east (1,280 um of cells)
     - 112 um
     - 101 um
     - 100 um
   * - Space between bond pads, west and east
     - 42 um
     - 31 um
     - 30 um
   * - Pad pitch, south (960 um of cells)
     - 147 um
     - 133 um
     - 131 um
   * - Space between bond pads, south
     - 77 um
     - 63 um
     - 61 um
   * - Pad pitch, north (480 um of cells)
     - 273 um
     - 247 um
     - 243 um
   * - Space between bond pads, north
     - 203 um
     - 177 um
     - 173 um

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches (section Power). The
TopMetal1 and TopMetal2 straps of the core grid are 2.2 um wide at a pitch
of 75.6 um, with one VDD and one VSS strap in each pitch and the first
centred 13.6 um from the core edge, so fewer of them fit the smaller core.
The Metal5 straps over the rows and the TopMetal1 straps over the strips,
both at 25.2 um, belong to the macros' own grids and keep their number.

.. list-table:: Core grid straps on each of TopMetal1 and TopMetal2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0, measured
     - 52 steps, on paper
     - 51 steps, on paper
   * - VDD straps
     - 23
     - 21
     - 20
   * - VSS straps
     - 24
     - 21
     - 21
   * - All straps
     - 47
     - 42
     - 41

The counts of release 1.0 are those of its power grid DEF.

The derivative draws the current of release 1.1 (42.51 mW at the workload,
typical corner, run signoff_eco1). With the same total current and the
same pitches, the drop across the strap mesh does not depend on the core
size, because the straps are fewer and shorter by the same ratio and each
carries a larger share of the current over less resistance. The supply pads
are closer together on the shorter ring. Only the local drop in the Metal1
rails and the vias grows, with the current per unit area of the free core,
which rises by 1.36 at 52 steps and by 1.44 at 51. The bounds below scale
the whole drop of release 1.1 by that ratio and so overstate it.

.. list-table:: Static drop, VDD and VSS
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Check
     - Release 1.1, measured
     - 52 steps, at most
     - 51 steps, at most
     - Limit
   * - func at 1.25 times the workload's load
     - 0.488% and 0.443%
     - 0.66% and 0.60%
     - 0.70% and 0.64%
     - 2%
   * - shift at 1.25 times the scan activity
     - 0.331% and 0.296%
     - 0.45% and 0.40%
     - 0.48% and 0.43%
     - 2%
   * - Sign-off check at the workload's load
     - 0.363% and 0.333%
     - 0.49% and 0.45%
     - 0.52% and 0.48%
     - 1.6%

The func and shift figures of release 1.1 are those of its own checks
(``make eco1-own-checks``, README, Targets and results), and the sign-off
figure is that of run signoff_eco1.

The ten core supply pads keep straps of their own to the core ring, placed
again by the power grid script from the pads' pins at their new positions.
Since the pads stand closer together, the pad strap check and the TopMetal2
wide-line spacing (TM2.bR, 5 um beside lines over 5 um wide that run side by
side for over 50 um) are checked again on the new ring.

Clock distribution of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock still enters at u_pad_core_clk, the last pad of the east
side at its north end, and runs as a trunk to the core centre, where the
group gates sit. The distance below is measured along x and y from the
pad's inner edge at its centre to the core centre.

.. list-table:: Clock pad to core centre
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0, from its floorplan DEF
     - 52 steps, on paper
     - 51 steps, on paper
   * - Pad's inner edge, at its centre
     - (2154, 2072) um
     - (1973, 1896) um
     - (1943, 1880) um
   * - Core centre
     - (1236.96, 1236.06) um
     - (1146.72, 1145.34) um
     - (1131.60, 1130.22) um
   * - Distance
     - 1,753 um
     - 1,577 um
     - 1,561 um

The pad, the group gates and the flops of each group stay as they are, so
only the trunk and the spread of the group trees shrink. Release 1.1 has a
skew of 0.393 ns on core_clk and an insertion delay of 1.876 ns from the
pad at the slow corner (``make eco1-own-checks``, README, Targets and
results), against limits of 0.6 ns and 3.5 ns. The derivative is expected
at or below both figures. If the trunk's delay follows its length, the
insertion delay falls by about 0.1 ns, since the trunk is 10 to 11%
shorter and holds 1.0 ns of the budget (section Clock distribution).

Routing and choice of size
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signal wire falls with the linear size of the free core, while the free
core falls with its square. Wire per unit area therefore rises by the
square root of the ratio of free cores, by 17% at 52 steps and by 20% at
51, and the 2.75 m of release 1.1 (run signoff_eco1) would become about
2.35 m and 2.29 m.

The first routed layout of release 1.0 used 97% of its adjusted capacity
in its tightest area (``runs/routed_first.rst``). The overflowed edges of
that route and of the trial route before it lay in open logic at least
300 um from any macro, not beside the rows, at (1613, 1577) um and at
(972, 1138) um (``runs/trial_route.rst``). Scaled by the rise in wire per
unit area, that area would reach about 113% of its adjusted capacity at
52 steps and 117% at 51 with the settings of release 1.0 (layer
adjustments Metal2 0.65, Metal3 0.5, Metal4 0.15 and Metal5 0.15,
placement density 0.60). The placement density of 0.60 is also only about
3 points above the fill of the free core after routing at 51 steps. These
settings are therefore not carried over.

The size is chosen by a trial global route of release 1.1's netlist on both
floorplans before the rest of the flow. The 51-step core is taken only if
it routes without overflow and its setup at the slow corner is within reach
of repair. Otherwise the core is 52 steps. The layer adjustments, the
placement density and the settings of routability-driven placement are
then derived by region from the trial's congestion map, and detailed
routing starts only from a global route without overflow. The trial's
overflow and congestion map for each size are recorded in its own run
(compact_trial), and no result of it is assumed here.
