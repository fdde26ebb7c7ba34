Bench checks for the surviving mutants
======================================

The mutation check of ``signoff_third`` and ``signoff_fourth`` left these
survivors: the group-3 gate enable stuck at 1 (all, 22), the first stage
of the ts input reset synchronizer never reset (all, 29), and in control
the 8,191-bit macroblock limit stuck at 1 in the cone of
``mvreq_in_mvd_x`` (97); a ``sample_valid`` without reset had survived
earlier draws.

Three bench checks were added, each at the chip's pins, since the bench
may not reach inside the design:

- Shift sequencer (run ``resets``): in shift, a pin clocked by group k may
  change only on shift edges k, k+4 and so on after scan_en rises. The
  pins are the sampling of ts input bytes (group 0), spi_miso (group 1),
  ts_out_clk (group 2), ts_out_valid and ts_out_sync (group 3). Bursts of
  13 to 29 edges with 1 to 3 capture edges between them test that the
  sequencer starts each burst at group 0.
- Reset release edges (run ``resets``): after rst_n rises, a sync byte on
  ts_in_clk edge 1 or 2 is dropped and one on edge 3 comes out, and
  ts_out_clk first rises on core edge 3; after the ts input soft reset is
  cleared, the release edge is placed exactly by the last SPI clock edge.
- Case ``mb_limit`` (run ``errors``): one macroblock of exactly 8,191 input
  bits is re-encoded, and one of 8,192 ends its slice with a parse error.

Each check failed on a copy of the RTL with the survivor's change:

===========================================  ===============================================================
mutated copy                                 failing line
===========================================  ===============================================================
group-3 gate enable tied to 1                ``shift sequencer: a group 3 pin changed ... on a shift edge
                                             of phase 1, which clocks group 1 alone``
u_reset_ts_in first stage not reset          ``passed packet 16 came out, though it was sent while the input
                                             was in reset``
u_reset_chip first stage not reset           ``ts_out_clk rose first on core_clk edge 2 after rst_n rose,
                                             not on edge 3``
limit changed to 8,190                       ``video packet 1 byte 3: got 0x31, expected 0x11``
===========================================  ===============================================================

Two survivors remain. Survivor 97 leaves only the end-of-macroblock
request's horizontal vector difference uncleared, which the predictor reads
for partition and skip requests alone, so no output changes. A
``sample_valid`` without reset cannot write a byte or count an error,
since the sync flag, the data and the in-packet flag are all reset. Both
are judged equivalent at the pins by this reasoning; neither is proved.

A sign-off run of lock, design, bench, coverage and mutants on the working
tree with these checks (before the backlog cases joined runs ``big_sei``
and ``bframes``) gave mutants 100.0% of 30 in all (2 proved equivalent)
and 90.0% of 20 in control (18 caught, 1 proved equivalent), coverage
92.5% of lines and branches. The draw changes with the RTL, so the
figures of the final run are in ``signoff_fifth``.

Random start states were not added to the bench: with random initial
values, flops whose reset is held from time zero behind a stopped gate
keep their random value and the monitor flags them after the first release.
The core soft reset's release is not checked to the cycle, since no pin
shows it at one-cycle resolution.
