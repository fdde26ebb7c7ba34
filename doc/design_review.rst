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
       queue can overflow. The byte-for-byte pass of a slice under
       backlog is not built; a FIFO overflow is counted and ends the
       damaged access unit with a break.
     - open: needs a backlog test with a stated maximum of cycles per
       skipped macroblock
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
