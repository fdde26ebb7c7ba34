Release 1.6
===========

Release 1.6 mends one fault of release 1.5 at the pins: after a change of
VIDEO_PID, or with video_enable cleared, passed packets of the PID left
could leave ahead of that PID's rebuilt data still in the input FIFO, the
parser or the encoder. The mended modules are copies of their own under
``mend3/rtl/`` (``ts_demux.v``, ``es_fifo_writer.v``, ``nal_parser.v``,
``ts_packetizer.v``, ``toulon_core.v``), named by
``mend3/toulon_chip_mend3.json`` (120 MHz) and
``mend3/toulon_chip_mend3_133.json`` (133 MHz). The layout is new, built
once by ``make mend3`` on the grade's core from the RTL of 9c27dc0, and
signed off under both clocks. One case of the fault stays open.

Cases and tests
---------------

Four cases were worked, each a stream on PID 0x100 that ends while the
chip still re-encodes it (all-skip P pictures at about 30 cycles a
macroblock), then a change:

- A: VIDEO_PID written 0 to 20,000 cycles after the last packet, packets
  of 0x100 between those of the next stream (``output_pid_drain``).
- B: the same with video_enable cleared, then 3 to 6 packets of 0x100
  (``output_enable_drain``).
- C: 20 to 32 packets of 0x100 back to back at 27 MHz right after the
  change, while 18,000 to 72,000 cycles of re-encoding remain
  (``output_pid_dense`` with VIDEO_PID written, ``output_enable_dense``
  with video_enable cleared).
- D: VIDEO_PID written four to six times about 10 us apart, each write
  followed by one null packet, then a short stream on the last PID
  (``output_pid_quick``).

Each test runs at 8.333 and 7.5 ns. The table gives the first lines that
each printed, from ``make bench-mend3-before`` (release 1.5, which
requires the drain and dense tests to fail), a copy of the RTL of
c3a9a09 under a temporary design file, and ``make bench-mend3`` and
``make bench-mend3-open`` on 9c27dc0.

===================  ==============================  ==========================  ==========================
test                 release 1.5                     RTL of c3a9a09              release 1.6 (9c27dc0)
===================  ==============================  ==========================  ==========================
output_pid_drain     fail, 117 errors: ``passed      pass                        pass
                     packet 37 on PID 0x100, the
                     first after write 0, left as
                     output packet 42, ahead of 1
                     of the 6 rebuilt packets``
output_enable_drain  fail, 69 errors                 pass                        pass
output_pid_dense     fail, 238 errors: ``passed      fail, 7 errors, as on 1.6   fail, 7 errors: ``16 of
                     packet 56 on PID 0x100 ...                                  the 24 packets of PID
                     ahead of 2 of the 7 rebuilt                                 0x100 passed behind
                     packets``                                                   write 0 came out``, then
                                                                                 16 of 32, 20 and 28;
                                                                                 OVERFLOWS 40
output_enable_dense  fail, 209 errors                fail, 7 errors              fail, 7 errors, 16 of
                                                                                 28, 20, 32 and 24
output_pid_quick     pass                            fail, 33 errors: ``output   pass
                                                     packet 183 on PID 0x105
                                                     left as it came in, where
                                                     the model has rebuilt
                                                     packet 18``
===================  ==============================  ==========================  ==========================

Counts are those at 120 MHz; the runs at 133 MHz failed and passed alike
(237, 210 and 33 errors where they differ). On release 1.5 the dense
tests also report rebuilt packets that differ from the model, which
completes the open packet at the change as release 1.6 does. The runs
took 12 to 24 s each. ``output_pid_quick`` runs in ``make bench-mend3``
only, since in the pcr_pids run it would double the run that the sign-off
bench repeats for every mutant.

Design and its first version
----------------------------

The demux keeps a list of up to four open drains, the PIDs left with
rebuilt data still in the chip, numbered modulo 8. It marks the break of
such a change, and every passed packet of a PID in the list carries a
hold flag and the number of the newest drain. The FIFO writer stores the
marked break with 0x01 in every byte, and marks the replacement break if
the marked one is lost to a full FIFO. The parser, on a marked break,
waits until the encoder is empty, pulses ``drained`` and waits for
``drain_done``. The packetizer completes the open packet, counts the
drain as ended, releases the held packets whose drain has ended and
pulses ``drain_done``, which takes the oldest drain off the list. Up to
16 packets are held.

A first version with a single drain failed ``output_pid_late`` with 82
errors: VIDEO_PID went back to 0x101 while the drain of 0x101 was still
open, the change waited, and the next stream was passed in part. Four
numbered drains mended that (Design review, row H1). The layout of that
RTL (c3a9a09) was signed off at both clocks (``SIGNOFF PASS``, 31 passed
each: setup +0.120 ns at 7.5 ns and +0.953 ns at 8.333 ns, hold +0.104
ns, 49,361 cells). It then failed case D: every change while video was
enabled opened a drain, so the writes to 0x101 to 0x104, PIDs that never
carried a packet, filled the four drains and the later writes waited
until 0x100 had drained. A change now opens a drain only once a packet
of the selection left has committed records to the FIFO, and the model
marks the break under the same rule, with every earlier case unchanged
(9c27dc0, row H6). That layout and its sign-off were replaced by the
ones below; the CSV rows are the new runs'.

Case C stays open (row H7). The drain lasts as long as the chip takes to
re-encode what it holds, which grows with the picture size, while the PID
left may send a packet every 836 cycles. Sixteen packets are held; the
17th is discarded and counted in OVERFLOWS. The two 512x64 memories hold
about 43 packets in all, and one all-skip 1280x720 slice takes 108,000
cycles, in which 129 packets can arrive, so no placement of the held
packets meets every input the interface allows. A spill of held packets
into the input FIFO behind the marked break would cover the tested
streams of up to 32 packets; it was not built.

Layout
------

``make mend3`` (8 threads) built the layout in 13.5 minutes. Synthesis
maps 49,450 cells (release 1.5: 48,493) and 10,131 flops (9,914). The
ECO stage added 44 cells and took setup at 7.5 ns from -0.554 to +0.135
ns. The router's own extraction after the ECO stage:

=========================  ==============  ==============
figure                     release 1.5     release 1.6
=========================  ==============  ==============
setup, func slow           +0.062 ns       +0.135 ns
setup, shift slow          +0.437 ns       +0.244 ns
hold, every mode, fast     +0.113 ns       +0.112 ns
u_es_in read slack, slow   +0.062 ns       +0.135 ns
standard-cell area         1,060,170 um2   1,081,266 um2
utilization (own check)    59.2%           59.9%
=========================  ==============  ==============

The worst setup path is still the u_es_in read into the FIFO reader.
Global routing ended with 2 tracks of overflow on 2 gcell edges, which
detailed routing cleared (0 DRC markers). Own checks of the layout
(``make mend3-own-checks``, run from a clone of 9c27dc0 on the same
build): every check passed and every bad input failed as it must. Static drop at 1.25 x the workload VDD 0.566%, VSS 0.513%; in shift VDD 0.378%, VSS 0.330%. Core supply pads 10 of 10 on the ring, TM2.bR 0 violations. Routed nets 59,262, all on Metal2 to Metal5.
Chains of 1,276, 1,275, 1,240, 1,240, 1,238, 1,238, 1,311 and 1,311
flops, groups of 2,551, 2,480, 2,476 and 2,622 of 10,129 scanned flops;
scan shift 30,387 load and 20,976 unload bits, 0 mismatches. Core skew
0.366 ns and insertion 2.045 ns (slow), SRAM clock margins 0.061 ns slow
and 0.048 ns fast (u_mv_in). Hold buffers 1.21% of the cell area. The six
control outputs are known from 167.671 ns.

Sign-off
--------

Both configurations were signed off on the same build, side by side,
each with ``--record`` (6 cores each, measured with
``scripts/measured_run.py``, from a clone of 9c27dc0 sharing the build
folder), in 132.5 and 130.8 minutes, peaks of 23.3 GB each::

    signoff run signoff/toulon_chip_mend3_133.toml --out build/signoff/toulon_chip_mend3_133 -j 6 --record
    SIGNOFF PASS toulon_chip_mend3_133: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=218 synth_cells=49450 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=1.0821e+06 wire_length_um=2.9912e+06 power_mw=50.968 period_ns=7.5
        setup_slack_ns=0.13846 hold_slack_ns=0.080417 timed_endpoints=63210 ...

    signoff run signoff/toulon_chip_mend3.toml --out build/signoff/toulon_chip_mend3 -j 6 --record
    SIGNOFF PASS toulon_chip_mend3: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=217 ... power_mw=46.117 period_ns=8.333 setup_slack_ns=0.97146
        hold_slack_ns=0.080417 ...

===============================  ============  ===============  ===============
item                             bar           1.6 at 7.5 ns    1.6 at 8.333 ns
===============================  ============  ===============  ===============
setup / hold slack               0             +0.138 / +0.080  +0.971 / +0.080
cycles per macroblock            400           218              217
mutants caught, all / control    85% / 70%     100% / 90%       100% / 90%
coverage, lines / branches       90%           92.8% / 92.3%    92.8% / 92.3%
planted fault (backlog margin)   caught        run drops        run drops
power at the workload, typical                 50.97 mW         46.12 mW
===============================  ============  ===============  ===============

The two control mutants that survived, 100 (``mend/rtl/syntax_decoder.v``
line 1524, the 8,191-bit macroblock limit stuck at 1) and 108
(``rtl/ts_input.v`` line 69, sample_valid never reset), are in modules
that release 1.6 does not change. They were not examined further.

Not run
-------

- The release runs (``--release``) and hand-off views of release 1.6.
- A second build of the layout to compare digests; the digests in
  ``runs/release_digests.txt`` are those of this one build.
- The sign-off runs took the testbench of 9c27dc0, before the drain
  check counted the packets of each PID left and waited 100 us of quiet
  output (063b390); ``make bench-mend3`` ran that check on 1.6.
- A fifth open drain, a lost marked break and the hold list full with its
  rebuilt data still to drain are reached by no passing test.
