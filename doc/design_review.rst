Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. The table keeps each fault that was
shown, its severity, the change made and the test or run that covers it.
Test names are the runs of the chip testbench (``tb/``) and the
sign-off configuration's checks. A second review of the plan added the
cases S1 to S6.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Skip distance 4. Macroblock 0 has mv (3,0) and no left neighbour,
       so it becomes P_Skip with vector (0,0). Macroblock 1 is P_Skip in
       the input with B and C at (100,0). Left as a skip, its output
       predictor is (0,0) and it moves by 25 samples.
     - serious
     - Every input P_Skip is tested again against the output skip
       predictor and re-coded as P_L0_16x16, refIdx 0, cbp 0 when it lies
       outside the distance.
     - bench run ``skip`` (case skip_r1). Under the colZeroFlag rule of
       S3, mv (3,0) against a (0,0) predictor no longer converts, so the
       case keeps that row coded and repeats the sequence with (1,0) and
       (-1,1), which convert, beside an input P_Skip at (100,0) that must
       be re-coded.
   * - R2
     - num_ref_idx_l0_active 3; P_L0_16x16 with ref_idx 2 near a (0,0)
       predictor would become P_Skip and predict from the wrong picture.
     - serious
     - Only P_L0_16x16 with refIdx 0 is a candidate; the row memories keep
       the output refIdx.
     - bench run ``skip`` (case skip_ref)
   * - R3
     - Main-profile IBBP stream: B macroblocks cannot be parsed and no
       memory holds co-located vectors.
     - serious
     - B slices are passed byte for byte and dropped whole when
       non-reference under buffer control.
     - bench run ``bframes``
   * - R4
     - A 30,000-byte PES shrinks to 22,000 bytes; a correct
       PES_packet_length would need the whole PES held back.
     - serious
     - Every output video PES carries PES_packet_length 0.
     - bench run ``drops`` (checked on every output PES header)
   * - R5
     - PTS/DTS and the video PCR had no path to the output, and a dropped
       picture's AUD and SEI had left before nal_ref_idc was known.
     - serious
     - Read-ahead from the access-unit start to the first slice header;
       PES headers carried in band; PCR fields become adaptation-only
       packets on the passed path.
     - bench runs ``drops`` and ``pcr_pids``
   * - R6
     - A ts_in reset that clears the write pointer of a FIFO whose read
       side is at 13 shows 19 stale entries.
     - serious
     - No single-domain reset clears a FIFO pointer; the core reset loads
       the read pointer from the synchronized write pointer.
     - bench run ``resets``
   * - R7
     - With spi_sck idle at reset release, the first two bits of the
       first frame are lost to a synchronized reset.
     - serious
     - No reset is synchronized into spi_sck; the shift logic is cleared
       while spi_cs_n is high or rst_n low.
     - bench runs ``registers`` and ``resets``
   * - R8
     - A group clock gate that follows a unit enable stops the
       synchronizer that would carry the wake-up write.
     - serious
     - Group gates are always enabled in func and capture; fine gates
       never cover a synchronizer or request flop that drives their own
       enable.
     - bench run ``resets`` (idle, then program the PID); sign-off
       crossings
   * - R9
     - Output registers behind a quarter-rate gate timed as core_clk:
       setup about -6.9 ns, hold about -0.3 ns.
     - serious
     - ts_out_launch and ts_out_clk are generated clocks with edges
       {1 2 9} and {7 11 15} of core_clk.
     - sign-off timing of the TS output ports in func at both corners
   * - R10
     - A capture edge advances the unscanned shift sequencer, so the
       unload starts at group 1 and crossing chains lose a bit.
     - serious
     - The sequencer is held at "group 0 next" while scan_en is 0; shift
       bursts are multiples of four cycles.
     - scan shift simulation with capture bursts of one and three edges
   * - R11
     - idr_pic_id 65535 is a 33-bit code; offset_for_non_ref_pic -2^31
       is a 65-bit code.
     - serious
     - Exp-Golomb codes longer than the bit window are decoded in two
       steps.
     - bench run ``long_headers`` at BIT_WINDOW 32, 48 and 64
   * - R12
     - 1,430 um of north-row macros and a clock gap do not fit a
       1,515 um core with spacing.
     - serious
     - The clock enters from the NE corner pad through the east edge;
       the floorplan script checks every row and column.
     - floorplan check in CI, placed layout picture
   * - R13
     - The die estimate left out bond pads and the seal ring.
     - minor
     - The die is derived from the kit's pad-ring offsets.
     - floorplan run
   * - R14
     - A third SRAM row as fallback for the rotated strips does not fit
       and blocks routing.
     - minor
     - Pin access and supply hook-up of the rotated strips are tried by
       routing the placed trial.
     - trial route record in runs/
   * - R15
     - No output pad is rated for the 10 pF board load in Liberty.
     - minor
     - Output pad pins are listed as macro pins held to their tables'
       range; about 4.3 ns at the slow corner is budgeted.
     - sign-off electrical check
   * - R16
     - 6.44 ns SRAM clock-to-output leaves about 0.8 ns of the period.
     - minor
     - Read data are registered at the macro pins; no SRAM clock pin
       arrives later than its read-data flops.
     - sign-off slack at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Twenty small all-skip pictures arrive 75 us apart and each takes
       300 us to re-test, so the four-entry header queue and then the
       4 KB input FIFO overflow while the TS input cannot stall.
     - serious
     - PES headers are carried in band in the input FIFO, so no header
       queue can overflow. A slice that starts with more words held in
       the FIFO than the rest of its picture could need while it is
       re-tested, at 35 cycles per skipped macroblock (30 measured) and
       28 words per packet at 20 Mbit/s, is passed byte for byte and
       counted in SLICES_PASSED.
     - cases ``static_burst`` in bench run ``big_sei`` (no overflow, no byte lost, slices
       passed) and ``slice_backlog`` in run ``bframes`` (a passed slice between two
       re-encoded ones of one picture); model self-test of both cases
   * - S2
     - A dropped non-reference access unit carries a new PPS that a later
       reference picture uses.
     - serious
     - An access unit that carries an SPS, SPS extension or PPS ahead of
       its first slice is never dropped and leaves whole. These NAL units
       always precede the first slice of their access unit, so the
       read-ahead sees them before the decision.
     - case ``pps_drop`` in the model self-test (each output slice's PPS
       and SPS against the input's) and the parser unit test. The bench
       run ``drops`` does not list the case yet.
   * - S3
     - A converted P vector changes colZeroFlag for a B_Skip in spatial
       direct mode of a passed B slice.
     - serious
     - A candidate converts only when its input vector and the output
       skip predictor give the same colZeroFlag.
     - bench run ``skip``; model check of converted macroblocks
   * - S4
     - A picture split over two PES packets leaves a header without a PTS
       in the queue, and timestamps fall behind.
     - serious
     - Headers travel in band at their position; each is given to the
       first access unit that starts after it, and discarded when another
       header comes first.
     - bench case ``split_pes``
   * - S5
     - A 5,000-byte SEI ahead of the first slice fills the 4 KB FIFO
       during read-ahead and the parser waits for ever.
     - serious
     - The read-ahead stops at 2,048 bytes and the access unit is
       forwarded.
     - bench case ``big_sei``
   * - S6
     - High-profile CAVLC levels need level_prefix 16 and 17 (30- and
       32-bit codes).
     - serious
     - The decoder reads level_prefix up to 17 with the escape offsets;
       the encoder copies level codes verbatim.
     - bench run ``long_headers`` (prefix 16 and 17)

Review of the backlog pass-through
----------------------------------

The pass of a slice that starts behind a backlog (case S1) was reviewed
on paper against the specification and the RTL change, by working
concrete cases through the rule and its derivation. Figures use the
bounds of the derivation table (35 cycles per skipped macroblock, 98 per
slice, 4.1 per passed byte, one packet of 28 words every 9,024 cycles)
unless a measured value is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Whether a slice is re-encoded now depends on the words held in
       u_es_in, that is, on when the video packets arrived. The same
       stream sent with its packets spread evenly, or in bursts, or
       behind more packets of other PIDs gives a different output. Rate
       control still states that the output is a function of the input
       stream and the registers alone, and RTL and model can disagree on
       any slice that starts near the limit.
     - serious
     - State in Rate control that the output also depends on the arrival
       time of the video packets through the backlog test. The bench
       passes the order of the ``evt_backlog_pass`` events to the model,
       or the model rebuilds W from the cycle at which each packet
       completes. A timing-free alternative is a virtual backlog counted
       in stream order from packet positions at 9,024 cycles each and
       the cost bounds of the table.
     - The specification (Rate control) now states the dependence. The
       case model takes the set of passed slices as an input and the
       bench reads SLICES_PASSED; a timing-free rule is not built, so
       this stays open.
   * - B2
     - The derivation counts one packet completing every 9,024 cycles,
       but ts_in takes a byte on every 27 MHz edge and the Throughput
       section delivers its row at that rate. Twenty one-packet all-skip
       1280x720 pictures sent back to back at 27 MHz (835 core cycles a
       packet) meet the first test at W of about 28, which re-encodes
       it, and the other nineteen packets arrive within 16,000 of its
       108,000 cycles, 560 words. A 320x240 all-skip slice started at
       its limit (W = 428) while the seven packets of one network
       datagram arrive during its 10,600 cycles reaches 624 words.
     - serious
     - The interface document must state the arrival rule that the
       limit assumes, which is packet starts on ts_in at least 9,024
       core cycles (75.2 us) apart, with at most J packets early. The term then
       becomes 28 x (floor(R / 256) + 2 + J). At J = 2 the first slice
       of a 1280x720 picture is re-encoded only at W of 8 or less.
       Input outside the rule is counted in OVERFLOWS.
     - The specification (Backlog pass-through) states the 20 Mbit/s
       pacing that the limit assumes, and the interface document states
       it as the arrival rule of the TS input (video packets at least
       75.2 us apart and each whole within 10 us of its sync byte, other
       PIDs free) with what input outside it does. The limit is not
       widened for early packets: this stays a stated limit of the chip.
   * - B3
     - ``slice_remaining`` keeps R modulo 8,192, and the specification
       sets no limit on the height of a re-encoded picture. A 1280x2048
       picture (80 x 128 = 10,240 macroblocks, allowed at level 5) coded
       as one slice gives R = 2,048 and a term of 280 words, so it is
       re-encoded at W up to 232. Its skips can take 358,500 cycles, in
       which 40 packets complete and a 41st is open, 1,148 words.
     - none (checked)
     - Take R at the full width of PicSizeInMbs and first_mb_in_slice,
       and pass every slice with R of 4,352 or more before the 5-bit
       index is taken. If the parser keeps PicSizeInMbs in 13 bits,
       pass every slice of an SPS whose PicSizeInMbs is 8,192 or more,
       and name the limit in Function.
     - holds: a slice is re-encoded only when its sequence parameter set
       gives PicSizeInMbs of 8,191 or less (u_nal_parser, sps_reencode), so
       R fits in 13 bits; larger pictures are passed whole
   * - B4
     - The 35-cycle bound rests on skips that stay skipped (30.0
       measured). An input P_Skip that the skip rule writes as
       P_L0_16x16 (output predictor beyond SKIP_DISTANCE, or another
       colZeroFlag) carries no input bits but is written like the coded
       macroblock that took 42.0 cycles. At 42 cycles, 3,600 such
       macroblocks re-encoded at W = 64 take 151,300 cycles, in which 17
       packets complete and an 18th is open, 504 words against the 448
       that the limit leaves.
     - serious
     - Measure a row of re-coded input skips (the sequence of case
       skip_r1 repeated along a row) and give the figure in the table.
       If it exceeds 35 cycles, derive the term from the larger cost c
       with a divisor M such that c x (M - 1) + 98 is less than 9,024.
       At 42 cycles M is 213, which leaves W of 8 or less for the first
       slice of a 1280x720 picture.
     - The 3,600-macroblock case cannot be built: a re-coded skip needs a
       changed neighbour, and the densest mix found re-codes 38 of the 79
       P_Skip of a row (cases recoded_skips and recoded_long, 1,634
       re-coded in a 1280x720 slice). Measured, a re-coded skip takes 42
       to 51 cycles by its mvd codes and the densest picture 130,683. The
       specification (Backlog pass-through) now counts packets from the
       elapsed time under an arrival rule in bursts, with slices allowed
       9,024 x (floor(R / 256) + 1) + 7,824 cycles. Holds for every mix at
       R below 1,791 and at R = 3,600 (142,270 against 143,184), and for
       the mixes found at every R; the share of one half is not proven
       (review row C10). The RTL and release 1.0 are unchanged.
   * - B5
     - Not caused by this change. A P macroblock converted to P_Skip, or
       an input P_Skip kept as a skip, takes the output skip predictor
       as its vector, which can lie SKIP_DISTANCE from the input vector.
       Keeping colZeroFlag protects spatial direct only. A passed B
       slice with direct_spatial_mv_pred_flag 0 scales the colocated
       vector itself, so its B_Skip and B_Direct_16x16 macroblocks over
       such a macroblock predict from another position than the encoder
       used, with the residual coded for the old one.
     - serious
     - Both skip tests must keep the input vector in a picture that a
       temporal direct B slice may use. Since that flag is only seen in
       later B slice headers, state in Skip rule that SKIP_DISTANCE must
       be 0 for such streams, which makes every output vector equal to
       the input vector, or add a register bit that restricts both tests
       to an exact match.
     - open
   * - B6
     - The bound holds for a 1280x720 P picture coded as one slice. At
       W = 64 it ends within 126,100 cycles with 420 of the 448 words.
       The whole picture is passed, with no residual dropped and no skip
       made, when more than 64 words (about 420 bytes, 2.3 packets) are
       held at its slice header. W counts the picture's own bytes that
       have arrived, so a previous picture whose last 600 or so
       macroblocks are skipped (18,000 cycles at 30 each) is enough. In
       a stream with a static lower part every second P picture is then
       passed, and rate control makes up for it with drops elsewhere.
     - minor
     - State this effect next to the 64-word limit, and report
       SLICES_PASSED on the workload stream (1280x720, one slice,
       20 Mbit/s) with a static lower third. Only a lower proven skip
       cost raises the limit. At 30 cycles, a table over R[12:8] holding
       the exact packet count allows W up to 120 for this slice.
     - stated in the specification (Backlog pass-through); SLICES_PASSED
       on the workload stream not reported, open
   * - B7
     - A slice with R of 4,352 or more is passed even with an empty
       FIFO. A 1280x1088 picture (5,440 macroblocks) coded as one slice
       is never re-encoded, nor is any of its slices that starts before
       macroblock 1,089. As one slice, a 1280x864 picture needs W of 8
       or less and a 1280x800 picture 36. The Backlog section says this
       for 1280x1088, but Function lists the passed slices without it,
       Memories says that pictures up to 1,280 samples wide are
       re-encoded, and SLICES_PASSED is described as counting slices
       behind a backlog.
     - minor
     - Add to the passed slices in Function those with 4,352 or more
       macroblocks from first_mb_in_slice to the end of the picture, and
       say in Memories that the backlog test limits the height. Describe
       SLICES_PASSED as slices passed by the backlog test, including
       those too long for an empty FIFO.
     - stated in the specification (Backlog pass-through)
   * - B8
     - The text says that the third of twenty one-packet all-skip
       1280x720 pictures starts over the limit. The second already does.
       The first is re-encoded at W of about 28 and ends after 108,000
       cycles (30 each) with about 308 words held. Pictures 2 to 11 are
       passed, picture 12 is re-encoded at about 56 words and 13 to 20
       are passed. A 5,000-byte picture that follows starts at about 168
       words and is passed whole. W peaks at 392 words. At the 35-cycle
       bound pictures 1 and 14 are re-encoded and W peaks at 448.
     - minor
     - Correct the sentence to the second picture. The bench can expect
       18 of the 20 pictures passed in both cases, and the following
       picture as well.
     - text corrected in the specification; bench run ``big_sei``
       (case ``static_burst``)
   * - B9
     - R bounds a slice only if no slice runs past PicSizeInMbs. The
       specification does not say that a header with first_mb_in_slice
       of PicSizeInMbs or more fails, nor that the decoder ends a slice
       whose macroblock address, or a corrupt mb_skip_run of 100,000,
       reaches the end of the picture. In 13 bits, first_mb_in_slice
       from 3,600 to 7,440 in a 3,600-macroblock picture gives R of
       4,352 or more and the slice is passed, but 8,191 gives R = 3,601
       and re-encoding at W of 64 or less.
     - none (checked)
     - State both rules: such a header fails and the slice is passed,
       and a slice ends as a syntax error when its macroblock address,
       including the end of a skip run, reaches PicSizeInMbs. If the
       RTL lacks either, the case is serious. Add an erroneous stream
       with both faults to the bench.
     - holds: a re-encoded slice header with first_mb_in_slice at or
       beyond PicSizeInMbs fails (u_nal_parser), and the slice is passed
       as a damaged header, so R cannot wrap
   * - B10
     - The slice header and end are bounded by 98 cycles, and
       35 x 255 + 98 leaves one cycle of the 9,024. A P slice header
       with weighted prediction for 16 references is about 100 bytes,
       and its header unit at 4.1 cycles a byte takes about 410 cycles.
       A 255-macroblock all-skip slice started at its limit (W = 456)
       then runs past 9,024 cycles, so two packets complete and a third
       is open (84 words) while the header releases only about 14. This
       gives 526 words at the table's bounds. At the measured 30 cycles
       the margin is about 1,300 cycles.
     - minor
     - Keep 98 cycles for the fixed part and add the header's byte count
       to R in the test. A header byte takes at most 4.1 cycles, less
       than a skipped macroblock, so the derivation then holds as
       written.
     - open
   * - B11
     - The claim that a coded macroblock takes at most 35 cycles plus 6
       per input bit is shown only for P_L0_16x16 (5 bits, 42.0 of 65
       cycles). Macroblocks with more vectors or blocks for few bits are
       not measured: P_L0_L0_16x8 and 8x16 with mvd 0 (9 bits, 89 cycles
       allowed, two vectors), P_8x8 of 8x8 sub-macroblocks (19 bits,
       149 allowed, four vectors), P_8x8 of 4x4 sub-macroblocks (59
       bits, 389 allowed, sixteen vectors) and I_16x16 with cbp 0 (9
       bits, 89 allowed).
     - minor
     - Measure each and list them in the table. If every partition costs
       the predictor what a 16x16 macroblock does, a 16x8 macroblock is
       close to its 89 cycles and sets the bound instead.
     - open
   * - B12
     - The new text holds that an available neighbour always lies in the
       slice being coded, because neighbours have lower addresses. This
       is true for raster-order slices, also under arbitrary slice
       order, but not with slice groups (num_slice_groups_minus1 above
       0, allowed in Baseline). A neighbour between first_mb_in_slice
       and the macroblock can then belong to a slice of another group,
       and after a passed slice its row entries are stale. Function
       names no slice-group condition for re-encoding.
     - none (checked)
     - Pass every slice of a PPS with num_slice_groups_minus1 above 0,
       unless the parser already does, and name the condition in
       Function.
     - holds: a slice is re-encoded only when its picture parameter set
       has num_slice_groups_minus1 0 (specification and model, re-encode
       conditions)
   * - B13
     - SLICES_PASSED is the 13th entry of the counter array, so it sits
       at 0x1C after OVERFLOWS and is cleared by rst_n and the core soft
       reset like the others. The change does not say whether
       IRQ_STATUS and IRQ_ENABLE gain a bit for it. The interface change
       adds none, and the 32 flops given for spi_regs leave no room for
       a status and an enable bit. If the other counted events each
       raise an interrupt, this one alone does not, or does so
       undocumented.
     - minor
     - Give the event bit 12 of IRQ_STATUS and IRQ_ENABLE and correct
       the flop count to 34, or state that it has no interrupt. Add the
       counter and its interrupt to the bench run ``registers``.
     - open
   * - B14
     - Rate control says that F grows by 8 x (256 - RATE_RATIO) per
       passed byte. With F in bits, as RESIDUAL_LEVEL and PICTURE_LEVEL
       are given, the growth is 8 x (256 - RATE_RATIO) / 256. The rest
       holds. No residual decision is read for a passed slice and the
       picture decision is kept.
     - minor
     - Give the growth in bits, or name the 1/256-bit unit of F as in
       "Unit interfaces and formats".
     - text corrected in the specification (the fullness grows by
       (256 - RATE_RATIO)/256 of a bit per input bit)
   * - B15
     - A picture of three slices with the middle one passed and the
       third re-encoded.
     - none
     - Holds. The third slice starts with its own first_mb_in_slice, so
       no neighbour, vector or count entry of the passed slice is read,
       and its first row sees the row above as unavailable, as the input
       encoder did. The first slice is closed with its pending
       mb_skip_run at its own end, and the third starts a new run and
       its QP from its header. The passed bytes reach F in stream order
       before the third slice's residual decisions.
     - case ``slice_backlog`` (bench run ``bframes``)
   * - B16
     - A passed P slice in a reference picture, and a later B or P
       picture that uses it.
     - none
     - Holds. The output keeps the input's vectors and refIdx there, so
       a later B slice sees the encoder's colocated data in both direct
       modes, colZeroFlag included. A later P picture reads only its own
       rows. The passed slice predicts from references whose residual
       was dropped, with the same drift as a passed B slice. The gap for
       converted macroblocks is B5.
     - open
   * - B17
     - Widths of the test, its boundaries and the one-cycle-old W.
     - none
     - Holds. ``slice_packets`` reaches 33 in 6 bits, ``slice_words`` is
       exactly 28 x ``slice_packets`` and reaches 924 in 11 bits, and
       the 11-bit sum reaches 1,947, so the compare never wraps. R of
       4,351 gives 504 words (W of 8 or less) and 4,352 gives 532. A
       commit in the cycle between sample and use belongs to the packet
       that was open at the start, which the second extra packet
       counts, and a release in that cycle only lowers W.
       first_mb_in_slice and the SPS index settle early in the header,
       well before the header unit starts.
     - cases ``static_burst`` and ``slice_backlog`` (bench runs ``big_sei`` and ``bframes``). The
       4,351/4,352 boundary is open.
   * - B18
     - Words of one packet and the size of u_es_in.
     - none
     - Holds. A PES header starts only a packet's payload, so a packet
       holds at most one header part and one elementary-stream part, and
       ceil(a / 7) + ceil(b / 7) is at most 28 for a + b = 184. The FIFO
       holds at most 3,584 bytes (7 a word), not 4 KB. The rule counts
       words and is unaffected, but the read-ahead's 2,048 bytes are 57%
       of it rather than half. A passed slice drains the FIFO 11.7 times
       faster (48 against 4.1 cycles a byte) than the input fills it.
     - case ``static_burst`` (bench run ``big_sei``)

Review of the plan for row B4
-----------------------------

After release 1.0 the plan for row B4, a failing case of re-coded skips
followed by an ECO of the backlog term, was reviewed against the
requirements, the specification (Backlog pass-through) and the RTL of the
backlog test. The fix column gives what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The failing case that the plan asked for cannot be built. An
       all-skip picture has every vector at 0 on both sides, and a
       re-coded skip keeps its input vector. The densest pattern that the
       review found re-codes one macroblock in four (118,800 cycles, 420
       words against 448), where release 1.0 holds, and an overflow needs
       more than 63% of the macroblocks re-coded.
     - serious
     - The densest mix was sought by argument and by case, with an ECO
       only if release 1.0 failed. The mixes found re-code half of the
       P_Skip of a row (38 of 79, 1,634 in a 1280x720 slice), more than
       one in four, and the densest takes 130,683 cycles after its first
       macroblock. No overflow within the arrival rule was found, so the
       RTL of release 1.0 is unchanged. The derivation was redone by
       elapsed time (rows C1 to C10).
     - cases ``recoded_skips`` and ``recoded_long`` in bench run
       ``skip``, which print their cycles and require SLICES_PASSED 0
       (run recoded_skips)
   * - E2
     - A limit derived from 42 cycles for every macroblock allows W of 8
       or less at R = 3,600. A slice header is read only after its packet
       has committed, with about 20 words held, so the workload slice
       would be passed. The plan asked both for the workload to stay
       re-encoded and for the change to be delivered regardless.
     - serious
     - No ECO was made for B4, so the term of release 1.0 stands and the
       first slice of a 1280x720 picture keeps its limit of 64 words. The
       condition on SKIP_DISTANCE that the review proposed was not
       needed. Release 1.1 keeps the test of 1.0 at setting 0, the reset
       value, and the workload slice is re-encoded at settings 0 and 1.
     - bench run ``workload``, which fails unless SLICES_PASSED is 0, on
       both releases and at setting 1 on release 1.1 (run
       backlog_arrival)
   * - E3
     - With the workload's slice passed, mb_cycles comes out at about 117,
       well under the goal of 400, so a passed row would still give a
       figure that meets it.
     - serious
     - The workload run fails and prints no ``FIGURE mb_cycles`` when
       SLICES_PASSED is not 0 at its end. ``make workload_bad`` plays the
       workload held behind an all-skip picture (model case
       workload_held), whose slice is passed, and requires the run to
       fail on SLICES_PASSED without a figure.
     - bench run ``workload`` and ``make workload_bad`` in CI (run
       recoded_skips)
   * - E4
     - A table over R[12:8] is worse than a divisor. Entry 14 covers R up
       to 3,839, which is 532 words.
     - minor
     - No table was used. The term keeps floor(R / 256) in both
       releases. A table, if one is built, must be indexed by R[12:5] at
       least.
     - no test, since no table was built
   * - E5
     - An ECO of the backlog term would change case ``slice_backlog``,
       whose slices 0 and 1 would no longer be passed and re-encoded as
       the case intends.
     - minor
     - No ECO was made for B4. The ECO of release 1.1 changes the test
       only at settings 1 to 3, so at setting 0 ``slice_backlog`` keeps
       its expected output, with a passed slice between two re-encoded
       ones.
     - case ``slice_backlog`` in bench run ``bframes`` on both releases
       (run signoff_eco1, bench 12 of 12 with +release=1.1). No case
       holds a passed slice between re-encoded ones at a nonzero setting.

Review of the derivation under re-coded skips
---------------------------------------------

The derivation of the backlog limit for input P_Skip that the skip rule
re-codes (specification, Backlog pass-through) was reviewed twice against
the specification and the change alone: the new text, the arrival rule of
the interface document, the cases recoded_skips and recoded_far and the
search script. Every figure was recomputed, the prediction facts were
checked against the H.264 rules and on random pictures of a model of the
rule, and mixes were searched for that break a claim. The fix column gives
what was changed after the reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The credit of 6 cycles for each input bit does not hold packet by
       packet. At R = 255 and W = 456, 120 coded P_L0_16x16 of 5 bits and
       135 P_Skip take 9,138 cycles, past the 9,024 that the packet count
       allows, so one packet more can come in while the slice frees about
       13 words. With the first packet spread over its 75.2 us this gives
       527 words.
     - serious
     - The derivation now counts packets from the elapsed time and no
       longer credits bits. The arrival rule now asks for each video packet
       whole within 10 us of its sync byte, which allows a slice up to
       T_max = 9,024 x (floor(R / 256) + 1) + 7,824 cycles; the example
       takes 9,138 against 16,848. A spread packet followed by bursts is
       outside the rule and stated as such. Leaving one more packet in the
       term, floor(R / 256) + 3, would make the burst condition needless
       at a cost of 28 words of limit for every slice (36 words for the
       first slice of a 1280x720 picture); not built.
     - interface document, TS input; no bench case plays packets spread
       out and then in bursts
   * - C2
     - The count-only figure for R = 3,600 was time less a credit for
       bits, not an end time; the slice itself can take 139,000 cycles
       or more.
     - serious
     - Recomputed as elapsed time: 142,270 cycles at any re-code mix
       (first row at 43, row starts at 73, re-codes as the count allows
       at 43, one a run at 51) against T_max of 143,184.
     - holds
   * - C3
     - At SKIP_DISTANCE 31 a mix re-codes 38 of 79 P_Skip a row with mvd
       codes of 11 bits in both components, at 43 cycles by the table.
       The search script computed no mvd and could not have found it.
     - minor
     - Now case recoded_long: measured 42 or 43 cycles a re-code and
       2,898 a row, 130,683 for the picture after its first macroblock.
       The bound for the densest mixes uses 36.3 cycles a macroblock from
       this case.
     - case ``recoded_long`` (bench run ``skip``)
   * - C4
     - The cost table did not cover every reachable mvd: (-512, 0) was
       measured at 44 against a stated 43, and no re-code with two long
       mvd components was measured.
     - minor
     - recoded_far now also re-codes with (-15, -15), (-4,000, -2,000)
       and (-8,000, -2,000), at 42, 49 and 51 cycles, and the table gives
       the cost by code length. Codes of 29 bits (an mvd component of
       8,192) are not measured.
     - case ``recoded_far``
   * - C5
     - The run budget at half a run re-coded fails for runs of 91 or more
       P_Skip, and the count assumed one converted macroblock a row.
     - minor
     - The run budget is gone with the bit credit. P_Skip after a row end
       are kept at 0, so re-codes stay within one row. More converted
       macroblocks in a row replace P_Skip that the count already allows
       as re-codes.
     - holds
   * - C6
     - The search script modelled the row start of recoded_skips at
       (0,-1), not at its input predictor (3,0), so it counted 82
       converted macroblocks against 39; its check compared only the
       re-coded count, which happened to agree.
     - minor
     - The script now models a macroblock with mvd 0 and checks both the
       converted and the re-coded counts of recoded_skips and
       recoded_long against their status files.
     - ``scripts/recode_search.py``
   * - C7
     - Rows started by an intra macroblock re-code as many P_Skip (39 of
       79 in a search), and the cycles of intra and multi-partition
       macroblocks at a row start were not in the table.
     - minor
     - Measured in case recoded_starts: I_16x16 without residual 25
       cycles, P_L0_16x16 and P_L0_16x8 42, P_8x8 73, each row with 38
       of 79 re-coded. The count bound now takes row starts at 73.
     - case ``recoded_starts`` (bench run ``skip``)
   * - C8
     - The interface document said that the chip guarantees no loss, where
       the limit rests on the mixes found for part of the range of R.
     - minor
     - Reworded: the limit is derived for the arrival rule, and the
       specification says where it rests on the mixes found.
     - holds
   * - C9
     - The prediction facts: which macroblocks change, equal predictors
       under unchanged neighbours, the one-refIdx and B = C = A rules on
       both sides, long mvds only through the zero rule on the input side
       and at most one a run, zero at a row start and in the first row of
       a slice; the link count and the bound (2N + 3c + rows) / 3.
     - none
     - Hold, by the rules and on random pictures with slices starting
       mid-row, intra, P_L0_16x8 and far vectors.
     - holds
   * - C10
     - The share of one half.
     - none
     - Supported: the solver finds no periodic field above half, and
       random searches found rows of 39 of 79 re-coded, none above half.
       It is not a proof, and the limit rests on it for R of 1,791 and
       more, other than 3,600.
     - open (no proof)

Review of the plan for release 1.1
----------------------------------

The plan for release 1.1, drawn with a fixed backlog term of
floor(R / 256) + 3, was reviewed twice against the requirements and the
released specification, interface document, review rows and backlog RTL,
and both reviews worked cases through the change. Their findings overlap
and are merged here. The fix column gives what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E6
     - The rate of the arrival rule is wrong in release 1.0 and in the
       plan. The workload's 185 bits a macroblock are 19.98 Mbit/s of
       video, one 184-byte payload every 8,841 cycles, so the specified
       stream breaks the rule of video packets at least 75.2 us apart. At
       that rate the count bound at R = 3,600 (142,270 cycles) lets in 18
       packets against 17 at 9,024, and proving it with a fixed term
       would need + 4, a limit of 8 words, which passes the workload. The
       plan's example source, a 24 Mbit/s multiplex at 3 MHz with video
       in five slots of six, also breaks the rule wherever two video
       packets are adjacent.
     - serious
     - The rule is derived at the packet rate of the specified stream
       with its PES and TS overhead, one video packet every 8,828 cycles,
       taken as P = 8,820 (73.5 us) rather than the 8,841 of the payload
       alone. It is written as a count, at most n + floor(T / P) video
       packets starting in any T cycles up to 240,000 (2 ms). The
       specification names the values of R where the limit rests on the
       mixes found (row C10). The multiplex has n = 2 and needs setting 2
       (row D3).
     - tables of the specification (Backlog pass-through) from
       ``scripts/backlog_margins.py``, which repeats the count of 1.0 at
       9,024 cycles as a check. Case ``multiplex`` in bench run
       ``long_headers`` on release 1.1 at setting 2 (run
       backlog_arrival). The bench checks the count for no source.
   * - E7
     - The ECO's sign-off would fail as planned. Bench, gate simulation,
       coverage, mutants and the RTL check read the design file, which
       names the ``rtl/`` of 1.0. At R = 3,600 and W = 40 the backlog
       register re-encodes on 1.0 (488) and passes on 1.1 (516), so the
       RTL check fails there. The configuration of 1.0 also reads
       ``build/synth``, ``build/eco`` and ``build/gds``, so an ECO that
       wrote there would have 1.0 rebuilt from the patched netlist.
     - serious
     - As proposed. The ECO has a design file of its own
       (``eco/toulon_chip_eco1.json``), which names the patched copies in
       ``eco/rtl``, and a build folder of its own (``build/eco1``), so
       the stages of 1.0 are not written. Its sign-off configuration
       freezes ports, pins, pin_order, outline, placement and clock_tree,
       with the 56 removed gates and the 2 new flops listed under except,
       and leaves the logic free.
     - run signoff_eco1 (frozen 7 of 7, rtl 7 of 7, bench 12 of 12), the
       frozen check of run eco1_layout, ``make eco1-rtl-check`` in CI, and
       run release_rebuild (1.0 built at bd6b84a gives the netlists
       and routed DEF of the release)
   * - E8
     - Replaying the failing case of 1.0 on 1.1 cannot show the fix. A
       slice that overflows on 1.0 needs W above 512 less 28, which is
       the new limit, so 1.1 passes it byte for byte and re-encodes
       nothing. The first example of row C1, a slice of 9,138 cycles, does
       not overflow at all. The third packet starts at least 9,025 cycles
       in, and only about 4 of its words arrive before the slice ends
       (peak near 503).
     - serious
     - Case ``spread_overflow`` starts a slice of 55 P_Skip and 200 coded
       P_L0_16x16 of 5 bits at macroblock 3,345 (R = 255) with 456 words
       held. It takes 10,106 cycles while one packet is spread over its
       interval and the next two come in a burst, an arrival outside the
       rule at setting 0, and u_es_in overflows on 1.0 and on 1.1 at
       setting 0 (OVERFLOWS 1). Since the margin became a setting (E9),
       the fix shows at setting 1, where ``spread_overflow_m1`` passes the
       same slice (SLICES_PASSED 1, OVERFLOWS 0). Case ``margin_limit``
       starts a slice at macroblock 17 (R = 3,583) in the layout of
       recoded_long with 64 words held at setting 1, and it is re-encoded
       with SLICES_PASSED 0 and OVERFLOWS 0.
     - cases ``spread_overflow`` and ``spread_overflow_m1`` in bench run
       ``bframes``, and ``margin_limit`` in bench run ``long_headers``
       (run backlog_arrival)
   * - E9
     - A fixed term of + 3 costs ordinary content. At R = 3,600 a limit
       of 36 words leaves no room for a packet beyond the header's own
       (20 + 27 = 47). A 2.35:1 picture letterboxed in 1280x720 ends with
       about 400 P_Skip (12,000 cycles), so a packet lands during that
       tail and every second one-slice P picture is passed whole, where
       1.0 needs about 630. One-slice pictures of 3,840 to 4,095
       macroblocks would never be re-encoded, and every slice with R of
       4,096 or more would be passed (4,352 on 1.0).
     - serious
     - The plan changed. The margin is a register field, CONTROL[13:12]
       backlog_margin, reset to 0, which is the test of 1.0, and kept
       through the core soft reset. It lowers the limit by 28 words a
       step rather than adding to the packet count, which keeps it off
       the path from first_mb (run eco1_layout). The interface document
       gives the setting by the source's n and byte timing, and the
       specification and the integration guide (Input timing and backlog
       margin) give the settings by source with their cost.
     - ``make bench-letterbox``, outside the sign-off bench
       (SLICES_PASSED 0 of 4 at setting 0 and 1 of 4 at setting 1), case
       ``control_write`` in bench run ``drops``, bench run ``registers``
       (CONTROL[13:12] at every setting), and the planted fault
       backlog_margin_term, caught by run drops (run signoff_eco1)
   * - E10
     - A testbench frozen as released (392c269) would lose the workload's
       guard on passed slices, which was added after the release.
     - minor
     - Only ``rtl/`` is frozen, and release 1.0 is built from it
       unchanged (specification, RTL freeze). The bench keeps growing
       for both releases. The review proposed the ECO's bench changes as
       patches, but they sit in the one bench instead, where the cases of
       1.1 run with ``+release=1.1`` and report themselves skipped
       without it.
     - ``make eco1-rtl-check`` in CI and ``make release-digests`` (run
       release_rebuild) for ``rtl/``, and bench run ``workload`` with its
       guard on both releases

Review of the backlog margin (release 1.1)
------------------------------------------

The backlog margin, CONTROL[13:12], was reviewed on paper against the
specification (Backlog pass-through), the interface document (Transport
stream input and the CONTROL register), the integration guide (Input
timing and backlog margin, Limitations and open items), the RTL change of
ECO 1 and the script that computes the tables. Cases were worked by hand
and with throwaway scripts, and the changed RTL lines were simulated
against the stated test. Figures agree with the script's output unless a
row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 25 46 8 16

   * - Id
     - Case or finding
     - Evidence
     - Severity
     - Status
   * - D1
     - Setting 0, video packets in bursts with n = 1, the first slice of
       a one-slice 1280x720 picture (R = 3,600) with up to 64 words held.
     - The term allows 16 packets (448 words) and T_max is
       8,820 x 16 - 1,200 = 139,920 cycles. The count bound takes 142,270
       cycles and the densest mix found 130,791, so the limit rests on the
       mixes found and is not proven, as the text says. A 17th packet
       needs a slice of at least 139,920 cycles, 38.8 a macroblock. With
       kept skips at 30 cycles and no words freed, that takes 2,448
       re-coded skips at 43 cycles (68% of the picture) or 2,652 at 42,
       against 1,634 (45%) in recoded_long. The count allows 54 of the 79
       skips of a row (68%), so an overflow needs a mix close to the
       count's own limit.
     - note
     - holds (not proven, as stated)
   * - D2
     - Each video packet spread evenly over its 8,820 cycles (n = 1 on a
       continuous byte clock). A slice of R below 256 that takes about
       10,000 cycles and frees fewer than 28 words starts with W just
       inside the limit.
     - At setting 1, W = 428 and 1 + 1 + floor(10,000 / 8,820) = 3
       packets bring at most 84 words, 512 in all, so the FIFO fills but
       does not overflow whatever the slice frees. T_max is 17,640. At
       setting 0, W = 456 and T_max is 8,820. The count lets in 84 words,
       540 in all, an overflow on paper of 28 words less those freed. With
       the bytes actually spread evenly, the open packet (written but not
       yet committed, so outside W), the next packet and the start of a
       third bring 56 to 59 words in 10,000 cycles (27 or 28 words a
       packet), up to 3 over, and 81 words by 17,000 cycles. A word-level check of this source finds
       setting 1 the lowest that absorbs P x (floor(R / 256) + 2) cycles,
       as the table of settings by source gives.
     - note
     - holds
   * - D3
     - A 24 Mbit/s multiplex at 3 MHz with video in five slots of six.
     - A slot is 188 bytes at 3 MHz, 7,520 cycles. Five video starts fall
       within 30,081 cycles, where floor(T / 8,820) is 3, and 10, 15 and
       20 starts within 75,201, 120,321 and 165,441 cycles leave the same
       excess of 2, so n = 2. The byte clock is continuous, so the text
       requires setting 2. The packets open or starting in every window
       of 8,820 x (k + 2) cycles stay within k + 4 (script and word-level
       check). Setting 1 would not do: from a slice start at the end of a
       video packet, 93 words arrive within 17,640 cycles against 84. At
       setting 2 the limit at R = 3,600 is 8 words, so the first slice of
       every one-slice 1280x720 picture is passed. The mean video interval
       is 9,024 cycles (20.0 Mbit/s of transport stream), less than the
       13,593 packets a second of the specified stream.
     - note
     - holds
   * - D4
     - R = 3,583 (first_mb_in_slice 17 of a 1280x720 picture) at setting
       1 with W = 64.
     - floor(3,583 / 256) = 13, so the limit is 512 - 28 x 16 = 64 words
       and the room is 16 packets. T_max is 132,300 cycles for n = 1 with
       any timing and 131,100 for n = 2 in bursts. The densest mix found
       takes 130,174 cycles and lets in 16 packets in both cases (1 + 1 +
       14 and 2 + 14), 512 words, so the FIFO bound is kept with no word
       to spare. The count bound takes 141,604 cycles and allows 18
       packets, 568 words. The bound rests on the mixes found, as the text
       lists (3,093 to 4,094 in bursts, 3,347 to 4,095 with any timing),
       and one setting above need in bursts (T_max 139,920) the count
       still fails, also as listed. The count takes rows of 80 from the
       slice start instead of picture rows, which for a start at
       macroblock 17 overstates it by 30 cycles.
     - note
     - holds (not proven, as stated)
   * - D5
     - A 2.35:1 picture letterboxed in 1280x720, one slice a picture. When
       is the next picture passed after the static tail?
     - 1,280 / 2.35 = 544.7 active lines leave 87.7 lines a bar, so rows
       40 to 44 are whole bar rows, 400 P_Skip and 12,000 cycles at 30.
       With the next header in a packet of its own, setting 0 needs
       3 x 8,820 + 1,200 = 27,660 cycles (922 P_Skip) and setting 1 needs
       18,840 (628). With the header in the tail's packet they need 18,840
       (628) and 10,020 (334). The tail therefore passes the next picture
       only at setting 1 with a shared packet or packets back to back, and
       after any tail at settings 2 and 3, as the text says. The figures
       assume bars coded as P_Skip with vector 0 (kept at 30 cycles), the
       tail's packet landing as the parser starts the tail, packets exactly
       8,820 cycles apart and a next picture that is re-encoded at all (in
       an IBBP stream the picture after a P picture is a B picture and is
       passed anyway). A parser that reaches the tail late needs fewer
       P_Skip. W at the slice check counts from the first word of the
       slice NAL unit, so it includes the 10 header bytes, about 21 words
       rather than 20. No figure changes (checked at 20, 21 and 24).
     - note
     - holds
   * - D6
     - RTL, backlog_limit = 512 - 28 x margin compared with the 1.0 sum,
       against the stated test.
     - backlog_limit is 512, 484, 456 and 428 in 11 bits and never
       borrows. The sum {1'b0, occupancy} + slice_words is at most
       512 + 28 x 33 = 1,436, inside 11 bits, and every operand is
       unsigned, so W + 28 x (k + 2) > 512 - 28 x m is exactly
       W + 28 x (k + 2 + m) > 512. A testbench of the changed lines
       against the stated test over W 0 to 512, R 1 to 8,191 and m 0 to 3
       (16,807,932 cases) found no difference in the simulator. Setting 0
       gives the expression of release 1.0, and the ECO's RTL matches the
       patch line for line.
     - note
     - holds
   * - D7
     - RTL, the register field. Reset, read-back, CONTROL writes and the
       moment it is read.
     - The field is a flop on the gated configuration clock, reset to 0
       by the chip reset and kept through the core soft reset. It reads
       back at [13:12], with [11:10] and [31:14] at 0, and release 1.0
       reads 0 there. A CONTROL write loads the enables, the soft resets
       and the margin together, so a host that writes 0x103 and then 0x003
       around a soft reset returns to setting 0 (the integration guide
       asks the host to keep bits 13:12). The backlog flop takes the
       margin with W and R in every cycle, and the slice check uses its
       value of one cycle earlier, so a write that lands before a slice's
       check acts on that slice. ID stays 0x54525401 although its low byte
       is the revision, so software can tell release 1.1 only by writing
       the field and reading it back.
     - note
     - holds
   * - D8
     - The count bound fixes one changed coded macroblock a row.
     - The script takes c = 1 a row in r <= (2N + 3c + rows) / 3. A coded
       P_L0_16x16 converted to P_Skip takes 30 cycles, as a kept skip
       does, yet each one raises the count by a third of a re-code and
       starts a new run of P_Skip, which may hold one re-code at 51. With
       19 conversions a row all 60 P_Skip of the row may be re-coded, for
       3,231 cycles a row with one 51-cycle re-code a row and 3,383 with
       one a run, against 3,153. At R = 3,600 the count then gives
       145,702 or 152,390 cycles against 142,270, and the second is over
       both 148,740 and 149,940 of one setting above need. The first R
       where the count fails moves from 1,525 to 1,273 (1,011 with one a
       run) in bursts at need, from 1,780 to 1,521 (1,248) with any
       timing, and from 3,316 and 3,571 to 2,801 and 3,049 (2,262 and
       2,291) one setting above need. The text credits the input bits of
       a coded macroblock against its own extra cycles only, and counts
       the cheap ones at their cycles, so the re-codes that a conversion
       allows are covered by neither. A conversion adds at most
       13 / 3 + 8 = 12.3 cycles for at least 5 input bits, 2.5 a bit and
       under the 3 a bit of the text's argument, so that argument may
       restore the ranges if it is made for them and for packet timing.
       As written, the proven ranges of both tables, "R = 3,600 among
       them" in the integration guide and the method check of release 1.0
       (1,791) all rest on c = 1.
     - serious
     - fixed in the text: the count takes converted and written coded
       P_L0_16x16 without residual in any number, one long re-code a
       run, and credits their bits in whole packets (P for each 1,568
       bits). R = 3,600 counts 146,196, proven one setting above need.
       Ranges redone (755 and 1,009 at need). Open: slices with other
       coded macroblocks rest on the per-bit figure
   * - D9
     - The densest mix found is taken at 36.3 cycles a macroblock.
     - recoded_long takes 130,683 cycles for 3,599 macroblocks, 36.311 a
       macroblock, and its rows below the set-up rows take up to
       42 + 38 x 43 + 41 x 30 = 2,906 cycles, 36.33 a macroblock. The
       script uses 36.3 x R + 111. With 36.311 x (R - 1) + 141 (98 for
       header and end, 43 for the first macroblock) the densest mix also
       ends after T_max at R = 4,094 (by 22 cycles) and 4,337 (by 25) in
       bursts at setting 0, beside the 4,095 and 4,338 to 4,351 that the
       documents name. At R = 3,600 it gives 130,824 against 130,791.
     - minor
     - fixed in the text: 36.311 x (R - 1) + 141, with 4,094 and 4,337
       to 4,351 named
   * - D10
     - The static tail for setting 1 in the integration guide.
     - Setting 1 is also the setting for n = 2 in bursts, whose packets
       can come back to back. For such a source the specification's rule
       takes one interval less, 334 P_Skip and not 628, so the 400-P_Skip
       letterbox tail passes every second picture at setting 1. The
       integration table gives 628 and names 334 only for a shared packet,
       and its note assumes packets 73.5 us apart, which an n = 2 source
       does not keep. The specification names both cases.
     - minor
     - fixed in the text: 334 (40 with a shared packet) for n = 2 in
       bursts, in both tables
   * - D11
     - The specified stream in its usual carriage.
     - The table of settings by source gives n = 2 for a single-program
       stream at its own rate (slots of 8,717 cycles, video in 85 of 86),
       so the specified stream sent that way needs setting 2 on a
       continuous byte clock and setting 1 in bursts. At setting 2 the
       limit at R = 3,600 is 8 words while the header's own packet leaves
       about 20, so a 1280x720 stream coded one slice a picture has none
       of its P or I pictures re-encoded, and its rate falls only by
       picture drops. The documents give the cost of each setting but not
       that the stream the chip is specified for needs setting 1 or 2 in
       its usual form.
     - minor
     - fixed in the text: integration guide, Input timing and backlog
       margin, and its limitations

Review of the plan for the 133 MHz grade (release 1.2)
------------------------------------------------------

The plan for a faster grade, drawn at 140 MHz (7.142 ns) with its own
limits file, was reviewed twice against the requirements and the released
project, and both reviews worked the budgets at the new period. Their
findings overlap and are merged here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A 512-word SRAM read cannot close at 7.142 ns. At the slow corner
       and one flop's load, clock to A_DOUT is 6.47 ns (512x64) and
       6.44 ns (512x32). With the 5% late derate, the scan flop's 0.31 ns
       setup and 0.25 ns of uncertainty the read needs 7.35 ns, a slack of
       -0.21 ns before any wire or clock offset. The plan's 6.56 ns was
       read in the 64 fF column and left out the derate. The ceiling is
       about 136 MHz, and the vector rows cannot take a second read
       cycle, since a row read must reach the re-derived vector within 5
       cycles.
     - serious
     - The plan moved the grade to 133 MHz (7.5 ns), where the read
       keeps about 0.15 ns. Read flops stay at the macro pins, and no
       SRAM clock pin arrives later than its read flops at either
       corner. A planned SRAM clock advance is written in the clock
       script, inside the 0.6 ns skew limit, and its cost on the SRAM
       inputs is stated (A_MEN setup 0.46 to 0.97 ns, with the enable
       of u_es_in through the arbitration of its FIFO).
     - sign-off slack of every SRAM read path at the slow corner in
       ``runs/signoff_133.rst``; clock check of the grade's layout
       (``make grade-133-own-checks``, clock_check)
   * - F2
     - The grade would be simulated at 120 MHz. The sign-off bench passes
       no period, so the bench keeps its 8.333 ns default,
       ``leave_test_mode`` sets 8.333 ns back, and the power simulation
       is given 8.333 ns, so power and IR activity would be figures of
       120 MHz. Run at 7.142 ns, the spread-then-burst overflow case,
       timed in nanoseconds, no longer overflows. Its slice starts about
       29 us earlier, and the burst lands when about 90% of the held
       words have been read.
     - serious
     - The design file of the grade passes ``+period_ns=7.5`` to every
       run, and ``leave_test_mode`` restores the period that it was
       given. Cases timed in nanoseconds get versions timed for the
       grade, chosen by its design file.
     - every bench log of the grade shows core_clk 7.500 ns, and the
       spread-then-burst overflow case overflows at 7.5 ns (bench of
       ``grade/toulon_chip_133.json``, with the cases timed for the
       grade)
   * - F3
     - No release digest exists. Digests taken from a first rebuild
       prove nothing about the signed-off layouts, and an SDC edit can
       change sign-off without moving a DEF.
     - serious
     - The release commits (392c269 for 1.0, bd6b84a for 1.1) are rebuilt
       on clean clones and their figures compared with the release
       records (1.0 setup +0.5652 ns and hold +0.11664 ns, 1.1 setup
       +0.54605 ns). The digests of netlist, routed DEF and GDS are
       committed with the tool versions and the thread count, and make
       compares each rebuild with them. A change to a shared SDC runs
       the sign-off timing of 1.0 and 1.1 again.
     - ``runs/release_rebuild.rst`` with the committed digests;
       ``make release-digests``, seen failing once on a changed flow
       setting
   * - F4
     - The period and SDC of release 1.0 are read by fixed path in
       synthesis (``SYNTH_SDC``), the clock and IR checks, the power
       simulation, the hand-off SDC, the four-state bench
       (``CORE_PERIOD``) and the bench runner. A grade SDC in
       ``constraints/`` would join the SDC list of 1.0 and rebuild 1.0,
       and one in a folder of its own would lose the shift and capture
       SDCs that ``modes.tcl`` finds beside it.
     - serious
     - One variable of the grade names its SDC, its period and its design
       file for every target. The grade's SDC is kept out of the list of
       1.0, and the test modes still load beside it.
     - the grade's hand-off SDC, IR log and four-state log show 7.5 ns,
       and the digests of 1.0 are unchanged at HEAD
   * - F5
     - Scan and shift timing are not inherited by a new layout. A
       re-placement of release 1.0 left the shift path from rst_n
       through the reset bypass at -0.459 ns (``runs/groups_eco.rst``),
       mended only by the multi-mode repair after routing, and added
       flops move the group counts (group 0 holds 1,968 scanned flops
       against a ceiling of 2,087).
     - serious
     - The grade closes shift and capture again in the multi-mode repair
       after routing, and runs the group, chain and scan simulation
       checks on its own netlist.
     - the project's own checks on the grade's layout
       (``make grade-133-own-checks``: check_routed, scan_sim,
       four_state, clock_check and the rest)
   * - F6
     - The arrival rule is stated in 120 MHz cycles (8,820 a video
       packet, 1,200 for 10 us, 240,000 for 2 ms), which a reader of the
       grade would take for its own cycles.
     - minor
     - The specification restates the rule at 133 MHz (9,800, 1,333 and
       266,667 cycles) and derives why the backlog term, which counts
       packets per 256 macroblocks, keeps more margin at the faster
       clock.
     - specification, 133 MHz grade, Arrival rule at 133 MHz
   * - F7
     - The open-items rule lets a row with the key ``*`` cover any
       configuration, the releases included, so a miss of the grade
       could stand open under it.
     - minor
     - None needed. Own checks of the project stand under keys without a
       colon, which a row such as ``toulon_chip_133:*`` does not cover,
       and every release run admits nothing open.
     - own checks listed under keys without a colon in
       ``signoff/pending``; the grade's release run with nothing open
   * - F8
     - The output pads take 4.9 to 5.1 ns into 10 pF in the routed
       layouts, not the 4.3 ns of row R15, which is the Liberty table at
       a sharp input edge without the derate. At 7.5 ns the TS output
       window is 22.5 ns against the 15 ns budget.
     - minor
     - None needed. Data and forwarded clock leave through the same pad
       type, and the window holds with about 6.4 ns of setup slack on
       paper.
     - specification, 133 MHz grade, TS output window; sign-off timing
       of the TS output ports in func at both corners

The reviews also found these holding at 7.5 ns: SRAM writes (A_DIN setup
below 0 ns), the reads of the 256x48 macros (over 1 ns left), the TS output
hold, the crossings and irq, whose bounds follow the core period, the TS
input and SPI budgets, hold at the fast corner, the shift and capture
periods, power and IR drop at the higher clock, and the limits file of the
grade, in which only the two functional periods differ from those of
toulon_chip, both tighter.
Review of the plan for the compact outline (release 1.3)
--------------------------------------------------------

The plan for a derivative of release 1.1 on a smaller die, drawn with a
goal of 5,200,000 um2 and a 51-step core, was reviewed against the
requirements with the kit's views and the released floorplan settings.
The size, the pad ring, the grid and the routing budget were worked again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The chip starts at 53% utilization and its placed-design check
       holds 0.50 to 0.62. A 51-step core holds release 1.1's cells and
       SRAMs at 69.5%, and the 53% rule on the same netlist rounds back
       to the 2,474 um die, so the goal and the rule cannot both hold and
       the placed-design check in CI fails.
     - serious
     - The derivative states its own starting utilization, about 67%, as
       its one departure, with the die goal as the reason. Its settings
       (``flow/compact.tcl``) fix the core in grid steps and hold the
       placed-design check to 0.62 to 0.72, while 1.0, 1.1 and 1.2 keep
       0.50 to 0.62.
     - the derivative's floorplan check in CI (``ci-compact-flow``), and
       ``compact_utilization_bad``, in which release 1.0's placed design
       fails the derivative's range
   * - G2
     - 1.0's global route used about 97% of its adjusted capacity, with
       the fullest gcells 300 um or more from any macro. At 51 steps the
       cells fill 57% of the free core, against 39%, and wire per unit
       area rises about 20%, which projects those gcells to about 116%.
       The next size, 52 steps, was over the goal, so there was no
       fallback.
     - serious
     - The goal is 5,300,000 um2, which admits 52 steps. The size is
       chosen by a trial global route of the netlist on both floorplans
       before the rest of the flow, and 51 steps is taken only if it
       routes without overflow. Layer adjustments, placement density and
       the routability settings are derived from the trial's congestion
       map by region.
     - the trial's record with the overflow and the congestion map of
       each size (``make compact-trial``, run compact_trial)
   * - G3
     - The plan gave the east side 17 pads. It holds 16, as does the
       west, with 12 on the south and 6 on the north. At 51 steps each
       side has 1,623 um between the corner cells for 1,280 um of I/O
       cells.
     - minor
     - The text was corrected. The pads keep their sides and order, and
       the pitch falls to about 100 um on the west and east.
     - specification, Compact outline, Pad ring; the pin-side check of
       the floorplan check on the derivative, and the frozen
       ``pin_order`` in its sign-off
   * - G4
     - The size was derived from the 133 MHz grade's routed cell area
       (896,240 um2) rather than release 1.1's (891,275 um2).
     - minor
     - The conclusions do not change. The derivative's figures use
       release 1.1's cell area, and its utilization check the cell area
       at floorplan time.
     - specification, Compact outline, Core and die

The review also found these holding: the core and die of each step count,
the macro rows (1,469.76 um plus the 60 um corner gap) and strips
(1,207.16 um) at 51 steps, the strip pins on the track grid, the pad ring
on every side with the order kept and the bond pads 30 um apart, the 40 um
gap of the power ring and the clearance from the south ring to the pads,
the TopMetal2 wide-line spacing in the ring and the pad straps, static
drop near 0.5% at the same current, Metal5 density near 55% against 60%,
the clock entry through the northeast corner, the scan group counts within
10%, which the RTL fixes, and ports and pin order frozen against release
1.1.

Review of the drain at a change of the video selection
------------------------------------------------------

The drain of release 1.6, which holds passed packets of a PID left by a
change of VIDEO_PID or video_enable until the rebuilt data received
before the change has left, was reviewed against the interface and the
RTL by working the cases below through the first version of the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The first version kept one drain and let a further change wait
       until it had ended. In ``output_pid_late`` VIDEO_PID goes back to
       0x101 1,500 cycles after a stream on 0x100, while the all-skip
       picture of the stream on 0x101 before it is still re-encoded, so
       the next stream on 0x101 was passed unchanged in part.
     - serious
     - Up to four drains are open at once, each numbered, and a held
       packet carries the number of the newest. A change that would
       open a fifth waits.
     - bench run ``output_pid_late``; the four changes of
       ``output_pid_drain``; a fifth open drain is not tested
   * - H2
     - A marked break record that arrives while the FIFO writer drops
       records after an overflow is lost, so the parser never reports
       the drain, the held packets wait for good and no later change can
       take effect.
     - serious
     - The writer owes the mark until a break word is stored and puts it
       on the break word that replaces the lost one.
     - reasoning only; no case fills the input FIFO at a change
   * - H3
     - The first version completed the open rebuilt packet at the end of
       a drain only when packets were held. A packet of the old PID whose
       first byte arrives in the cycle in which the drain ends is held
       after the decision and queued at once, ahead of the data in the
       open packet.
     - serious
     - The open packet is completed at the end of every drain. The model
       completes it at every marked break; every earlier case kept its
       expected output.
     - bench runs ``output_pid_drain`` and ``output_enable_drain``; the
       cases written again and compared
   * - H4
     - Held packets take slots of the output buffer. With 20 of the 21
       slots held, the rebuilt data that they wait for finds no packet
       slot (a video packet needs two free) and the chip locks up.
     - serious
     - At most 16 packets are held; a further marked packet is discarded
       and counted in OVERFLOWS.
     - bench runs ``output_pid_dense`` and ``output_enable_dense`` reach
       16 held packets; the rebuilt data drains and the next streams are
       rebuilt
   * - H5
     - The parser went on with the next stream at once after the drain
       report, so bytes of the new selection could reach the open packet
       of the old PID before the packetizer had completed it.
     - serious
     - The parser waits for ``drain_done`` before it takes the next
       record.
     - bench run ``output_pid_drain`` (the next stream follows at once)
   * - H6
     - A change opened a drain whatever the selection left held in the
       chip. VIDEO_PID written five or six times about 10 us apart after
       a stream on 0x100 (0x101, 0x102 and on) opened drains for PIDs
       that never carried a packet, filled the four, and the last writes
       waited until 0x100 had drained, so the next stream on the last
       PID was passed unchanged.
     - serious
     - A change opens a drain only once a packet of the selection left
       has committed records to the input FIFO; the model marks the
       break under the same rule.
     - bench run ``output_pid_quick``
   * - H7
     - A PID left can send packets at the full input rate for as long as
       its drain lasts. A drain lasts as long as re-encoding the data in
       the chip at the change takes, 108,000 cycles for one all-skip
       1280x720 slice, in which 129 packets (24 KB) can arrive at 27 MHz.
       The output buffer holds 16 of them, and the two 512x64 memories
       together hold about 43 packets, so no placement of the held
       packets keeps every packet of every drain that the interface
       allows. A 17th held packet is discarded and counted in
       OVERFLOWS.
     - serious
     - open. A spill of further held packets into the input FIFO behind
       the marked break (about 19 packets more) would cover the tested
       streams of up to 32 packets, not the bound.
     - bench runs ``output_pid_dense`` and ``output_enable_dense``, which
       fail on release 1.6 (listed in the README)
