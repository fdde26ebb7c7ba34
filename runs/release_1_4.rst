Release 1.4
===========

Release 1.4 mends ten faults of the parser, the syntax decoder and the TS
output that releases 1.0 to 1.2 share. The mended modules are copies of
their own under ``mend/rtl/`` (``nal_parser.v``, ``syntax_decoder.v``,
``ts_packetizer.v``, ``toulon_core.v``, and ``clock_reset.v`` unchanged),
named by ``mend/toulon_chip_mend.json`` (120 MHz) and
``mend/toulon_chip_mend_133.json`` (133 MHz). The layout is new, built
once by ``make mend`` with the grade's settings at 7.5 ns from the RTL of
a49afc6, and signed off under both clocks.

Faults and tests
----------------

Each fault has a test in the chip testbench that fails on release 1.1's
RTL and passes on the mend, at 8.333 and at 7.5 ns. The first column is
the test, the second the first lines it printed on release 1.1
(``DESIGN=eco/toulon_chip_eco1.json``, ``+release=1.1``).

=====================  =====================================================================
test                   on release 1.1
=====================  =====================================================================
parser_pes_rewalk      ``pes_rewalk: 10 PES headers out, expected 7 (a header given twice)``;
                       ``pes_rewalk_fifo``: OVERFLOWS 9; ``pes_rewalk_margin``: SLICES_PASSED 1
parser_pes_pending     ``pes_pending: 6 PES headers out, expected 11 (a header lost)``
parser_pes_full        ``pes_full: 1 PES headers out, expected 2 (a header lost)``
parser_nal_4k          ``nal_4k: 6 PES headers out, expected 7 (a header lost)``
parser_header_limit    ``zero_header: VIDEO_PACKETS_OUT reads 23, expected 22``;
                       ``header_limit``: PARSE_ERRORS 0 against 2
parser_zero_runs       ``zero_read_ahead: OVERFLOWS reads 1, expected 0 (u_es_in overflowed)``;
                       ``zero_runs``: PARSE_ERRORS 2, a header lost
output_break_resync    ``12 parse errors for 6 lost packets, so 6 slices after a loss were
                       read from inside a code``
output_far_slice       ``3 parse errors and 19 of 35 video packets, slices from first_mb
                       8,112 on were not re-encoded whole``
output_video_off       ``video packet 7, the last rebuilt before video_enable went off, left
                       as output packet 25, behind the unchanged packet 15 of PID 0x100``
output_soft_reset      ``9 of 12 core soft resets changed ts_out_valid, ts_out_sync or
                       ts_out_data off the launch edge of ts_out_clk``
=====================  =====================================================================

The bench allows twelve runs, so on release 1.4 (``+release=1.4``) the
seven shorter tests join the runs split_pes, big_sei, errors, pcr_pids
and resets. The three longest (parser_pes_rewalk, parser_header_limit,
parser_zero_runs) run in ``make bench-mend`` at both clocks, and ``make
bench-mend-before`` requires all ten to fail on release 1.1. Both are in
the CI model lane and in ``make signoff``.

The twelve runs of each design file passed on the mend, built at -O0,
taking 246 s together at 8.333 ns and 258 s at 7.5 ns, against 195 s for
release 1.1's twelve at 8.333 ns, all of which still pass with the new
testbench. The added tests lengthen errors from 11.5 to 28.5 s,
big_sei from 34.1 to 46.9 s, split_pes from 7.7 to 19.1 s and pcr_pids
from 4.6 to 11.2 s.

Causes and mends
----------------

- The release point of u_es_in ran ahead for one cycle after a jump back
  to au_first and came back, and a rewalk registered a PES header twice.
  S_AU_END after a break moved it back too. The anchor now holds the jump
  target while a jump is pending, and an anchor behind the release point
  is not followed.
- A pending PES header was cleared by a look that only closed an
  undecided unit, or opened nothing after a failed slice header. It is
  now cleared only when a unit opens, or by the discard after a break.
- A pending PES header was given up at 496 words held. It now holds the
  release point until its unit opens, and a FIFO that fills counts its
  overflow.
- The count of bytes sent was 12 bits and wrapped every 4,096 bytes, so
  a unit a few bytes over a multiple of 4,096 took in the next start
  code. A start-code phase register, driven by the bytes, replaces it.
- The header-unit limit was set and tested in the same cycle and never
  acted, and the zeros of a long start code counted into it. Zeros ahead
  of the last three now leave as passed bytes before the header unit.
- The read-ahead limit was applied only in S_READ_AHEAD. S_HUNT now
  forwards an undecided unit at 2,048 bytes, and long zero runs outside an
  undecided unit leave the FIFO in counted blocks of 2,046.
- The syntax decoder went to D_STOP after a failed element with a code
  suffix still owed, which the next slice then read. The flag is cleared.
- first_mb + PicWidthInMbs was formed in 13 bits and wrapped at 8,192.
  It is 14 bits.
- The packetizer closed an open video packet only at a new PES header. A
  packet of its PID on the passed path now closes it and waits behind it.
- The TS output registers were cleared asynchronously by the core reset,
  which CONTROL[8] asserts on any core edge. They now take the chip reset,
  and the core reset reaches the pins through the stage registers at the
  next launch edge.

Layout
------

``make mend`` (the grade's settings, 8 threads) built the layout in about
12 minutes, and a second build from the same sources gave the same DEF
and netlist digests. Synthesis maps 45,575 cells (release 1.2: 45,439).
The router's own extraction after the ECO stage (``make
mend-route_timing``):

=========================  ============  ============
figure                     release 1.2   release 1.4
=========================  ============  ============
setup, func slow           +0.099 ns     +0.098 ns
setup, shift slow          +0.206 ns     +0.220 ns
hold, capture/shift fast   +0.119 ns     +0.122 ns
u_es_in read slack, slow   +0.099 ns     +0.098 ns
utilization                53.9%         54.0%
=========================  ============  ============

Own checks of the layout (``make mend-own-checks``): every check passed
and every bad input failed as it must. Routed nets 54,116, all on Metal2
to Metal5. Scan shift 22,875 load and 15,952 unload bits, 0 mismatches.
Core skew 0.351 ns (slow). Hold buffers 1.49% of the cell area.
Utilization 0.540. TM2.bR 0 violations. Core supply pads 10 of 10 on the
ring. Static drop at 1.25 x the workload VDD 0.567%, VSS 0.520%, in shift
VDD 0.347%, VSS 0.296%.

Sign-off
--------

Both configurations were signed off on that one build, side by side, each
with ``--record`` (6 cores each, measured with ``scripts/measured_run.py``;
the CSV rows are those runs')::

    signoff run signoff/toulon_chip_mend_133.toml --out build/signoff/toulon_chip_mend_133 -j 6 --record
    SIGNOFF PASS toulon_chip_mend_133: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=214 synth_cells=45575 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.992e+05 wire_length_um=2.6776e+06 power_mw=47.568 period_ns=7.5
        setup_slack_ns=0.094114 hold_slack_ns=0.11994 timed_endpoints=52777 ...

    signoff run signoff/toulon_chip_mend.toml --out build/signoff/toulon_chip_mend -j 6 --record
    SIGNOFF PASS toulon_chip_mend: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=213 ... power_mw=43.038 period_ns=8.333 setup_slack_ns=0.92711
        hold_slack_ns=0.11994 ...

The record check is not applicable in a run that writes the record. The
worst setup path at both clocks is the u_es_in read into the FIFO reader
(``u_es_in.u_macro/A_DOUT[5]`` to ``u_reader.buffer_data_0[5]``), as on
release 1.2's router extraction.

===============================  ============  ===============  ===============
item                             bar           1.4 at 7.5 ns    1.4 at 8.333 ns
===============================  ============  ===============  ===============
setup / hold slack               0             +0.094 / +0.120  +0.927 / +0.120
mutants, all                     85%           100% (30 of 30)  100% (30 of 30)
mutants, control                 70%           95% (19 of 20)   95% (19 of 20)
coverage, lines / branches       90%           92.8% / 92.4%    92.8% / 92.4%
planted fault (margin dropped)   caught        run drops        run drops
RTL to final netlist             proved        7,622 of 7,629   the same
                                               next states,
                                               64 random runs
gate-level bench                 passes        from 3 random    the same
                                               starts and ones
DRC, LVS                         clean         863 rules, pass  863 rules, pass
static drop at the workload      1.6%          0.420%, 0.389%   0.379%, 0.351%
power at the workload, typical                 47.57 mW         43.04 mW
cycles per macroblock            400           214              213
wall time, peak memory                         194.5 min,       198.0 min,
                                               20.2 GB          19.1 GB
===============================  ============  ===============  ===============

The runs took about 3.3 hours beside each other, against 1.9 to 2.3 for
release 1.2, mostly in the simulator's compiles of the testbench, whose
main block grew with the added tests (about 20 minutes each at the
sign-off's optimization level while the other run shared the machine).

The release digests of 1.4 (``runs/release_digests.txt``) are those of
this build. The grade's release digests were rebuilt equal (9 of 9)
before its layout was used as the frozen start.

What was not done or stays open
-------------------------------

- A PES header that arrives inside an access unit holds the rest of that
  unit in u_es_in until the next unit opens. A picture split over two PES
  packets with nonzero PES_packet_length and more than about 3,300 bytes
  after the second header overflows the FIFO at any pacing. A probe with
  5, 10 and 20 KB after the split (video packets 73.5 us apart, setting 0)
  overflowed on release 1.4 in every variant, and on release 1.1 too
  unless a packet of the tail carried an adaptation field, which let its
  496-word give-up act. The interface states the limit. Holding such a
  header outside the FIFO would be a new function.
- After a change of VIDEO_PID a probe saw the old stream's last PES
  header leave with the new PID. This is not one of the faults mended
  here and is left as it is.
- The tests cover: item 7 for mvd suffixes cut by a lost packet only (not
  level suffixes, a syntax error inside a two-step code or a continuity
  gap); item 8 with one far slice a picture; item 9 with the video path
  idle when video_enable is cleared; item 1 without the variant whose PES
  boundary falls right after the 0x01 of a start code, which the checker
  of the model cannot place.
- The module benches of ``tests/unit`` test the released modules in
  ``rtl/`` only. Run against the mended copies, the packetizer's random
  cases fail, because their model predates the completion rule of item 9.
- No release run (``--release``), hand-off views or ID register change
  were made for release 1.4, and ``make signoff`` has not run with its two
  sign-offs.
- CI with the changes of release 1.4 was not rehearsed whole and idle.
  Every step but the sign-off bench passed on a clean clone of 51e7b7c
  beside these runs.
