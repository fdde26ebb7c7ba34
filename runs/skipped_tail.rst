Skipped tail before a 1280x720 picture
======================================

The specification (Backlog pass-through, table "Backlog margin settings")
gives the shortest tail of P_Skip at the end of a one-slice 1280x720 P
picture that gets the next picture passed. The whole-packet model of
``scripts/backlog_margins.py`` gives 628 P_Skip at setting 0 and 334 at
setting 1. The section also quotes a bench measurement of "about 560 to
620" and "about 250 to 300", which had no run record. This record measures
the tail on the RTL of releases 1.4 and 1.1. The RTL, the bench and the
model are unchanged.

Stream and bench
----------------

Each tail length T has a case of its own. The cases were written with the
case builder and reference model of ``model/make_cases.py`` by a script
kept outside the repository. Each case folder is named ``letterbox``, so
bench test ``letterbox`` plays it at backlog_margin 0 and then at 1 and
prints SLICES_PASSED after each. The stream holds 50 TS packets:

=========  ==========================================================
packets    content
=========  ==========================================================
0, 1       PAT and PMT
2          picture A, an IDR of 8 I_16x16 macroblocks, with SPS and PPS
3 to 25    picture B, P: one P_Skip, ten I_PCM, then T P_Skip
26 to 47   picture C, P: ten I_PCM
48, 49     closing picture of 80 P_Skip, and the AUD that ends it
=========  ==========================================================

Every picture starts a PES packet (19-byte header with PTS and DTS) and a
TS packet of its own. A 147-byte user data SEI after B's delimiter makes
the tenth I_PCM end exactly with packet 24, so packet 25 holds only the
tail's mb_skip_run and the trailing bits (3 bytes, and the trailing byte
alone at T = 0) behind 180 bytes of stuffing. The registers are those of
case letterbox (RATE_RATIO 256, RESIDUAL_LEVEL and PICTURE_LEVEL
0xFFFFFF), so nothing is dropped or converted and the output is the same
whichever slices are passed. The case writer checks this, and every run
matched all 46 video packets against the model. Packets arrive in bursts.
Each starts 73.5 us (8,820 core cycles) after the one before, and its 188
bytes take about 836 core cycles at 27 MHz.

The case writer gives the words held at C's slice start as 24 with C's
first packet committed, 51 with one more and 78 with two. C is therefore
passed at setting 1 (limit 36) when one packet after its first has been
committed at its slice header, and at setting 0 (limit 64) when two have.
The observer below logged 28 words held at B's slice start at both
settings, so B is re-encoded and its tail is worked through at 30 cycles
per P_Skip. It logged 6 words at the closing picture, so SLICES_PASSED
counts C alone. Both were logged at T = 300 only, and neither depends on
the tail.

The benches were built once per release, with a run that names no test,
and each case was then run as ``tb/run.sh`` runs it::

    OUT=build/m1_x DESIGN=mend/toulon_chip_mend.json VFLAGS="-CFLAGS -O0" tb/run.sh '+test=none +release=1.4'
    build/m1_x/obj/bench +verilator+seed+1 +test=letterbox +seed=13 +release=1.4 \
        +cases_root=/tmp/m1_cases/t0287/ +period_ns=8.333

Release 1.1 was built with ``DESIGN=eco/toulon_chip_eco1.json`` into
``build/m1_x11`` and run with ``+release=1.1``. A run takes about 60 s.

Results
-------

=====  ============  ============  ============  ============
T      1.4, setting  1.4, setting  1.1, setting  1.1, setting
       0             1             0             1
=====  ============  ============  ============  ============
0      re-encoded    re-encoded    re-encoded    re-encoded
284    re-encoded    re-encoded    re-encoded    re-encoded
285    re-encoded    re-encoded    re-encoded    re-encoded
286    re-encoded    re-encoded    re-encoded    re-encoded
287    re-encoded    passed        re-encoded    passed
290    re-encoded    passed        not run       not run
300    re-encoded    passed        re-encoded    passed
578    re-encoded    passed        re-encoded    passed
579    re-encoded    passed        re-encoded    passed
580    re-encoded    passed        re-encoded    passed
581    passed        passed        passed        passed
584    passed        passed        not run       not run
600    passed        passed        passed        passed
900    passed        passed        passed        passed
1,500  passed        passed        passed        passed
=====  ============  ============  ============  ============

Passed means SLICES_PASSED 1 and re-encoded means 0. Every run ended with
OVERFLOWS 0 and BENCH PASS. Both releases give the same thresholds: C is
passed from a tail of 581 P_Skip at setting 0 and from 287 at setting 1.
The lines of release 1.4 at T = 286 and 287::

    letterbox: backlog_margin 1, SLICES_PASSED 0 of 4 slices, OVERFLOWS 0
    letterbox: backlog_margin 1, SLICES_PASSED 1 of 4 slices, OVERFLOWS 0

and at T = 580 and 581::

    letterbox: backlog_margin 0, SLICES_PASSED 0 of 4 slices, OVERFLOWS 0
    letterbox: backlog_margin 0, SLICES_PASSED 1 of 4 slices, OVERFLOWS 0

Timing of the test
------------------

The case at T = 300 was also run on both releases on a bench with an
observer, which logs each slice check of the parser with the words held
(as the probe of ``tests/measure`` does) and the core cycle of every sync
byte on the TS input and output. Release 1.4 at setting 0::

    # slice 38461 320.497 us first_mb 0 held 28 re-encoded
    in 25 222403 1853.353 us pusi 0 pid 0x0100
    in 26 231225 1926.870 us pusi 1 pid 0x0100
    in 27 240043 2000.352 us pusi 0 pid 0x0100
    in 28 248862 2073.836 us pusi 0 pid 0x0100
    out 25 241216 2010.112 us pusi 0 pid 0x0100
    # slice 241295 2010.712 us first_mb 0 held 51 re-encoded

C's slice is checked 10,070 cycles after the sync byte of its first
packet (packet 26), which is 30 x 300 + 1,070. Packets 27 and 28 start
8,818 and 17,637 cycles after packet 26. Taking the same 1,070 cycles at
every T, the check at T = 286 and 580 came 832 and 833 cycles after the
sync byte of the packet needed, which was not yet counted, and at T = 287
and 581 it came 862 and 863 cycles after, which was. A packet is
therefore counted between 834 and 862 cycles after its sync byte, that is
once its last byte has crossed into the core. Both thresholds follow
30 x T + 1,070 >= j x 8,820 + 834, where j is the number of packets needed
after the header's own (2 at setting 0, 1 at setting 1).

B's last output packet (output packet 25) started 18,813 core cycles after
B's last input packet started (18,809 in the run at setting 1). That is
one packet interval until C's first packet, 9,000 cycles of tail and about
990 cycles more, and it leaves about 80 cycles before C's slice check.
In the run at setting 1 the check again came 10,070 cycles after packet
26 started. Release 1.1 logged the same cycles as 1.4 in both runs.

Against the specification
-------------------------

Both thresholds lie inside the ranges given in the specification: 581
within "about 560 to 620" at setting 0, and 287 within "about 250 to 300"
at setting 1. Each is 47 P_Skip below the whole-packet model (628 and
334). The model lets every later packet take its whole burst window of
1,200 cycles, while here every packet takes the same 836 cycles, so the
j-th packet after the header's lands exactly j intervals after it. The
model also takes the check to come 30 x T cycles after the header's
packet lands, whereas here it comes about 220 cycles later. Together this
is about 1,420 cycles, or 47 P_Skip. The model's figures stay an
upper bound for sources in bursts.

What was not measured
---------------------

- Only seed 13, so one phase of ts_in_clk, was run. The phase moves packet
  starts by a few cycles, which can move a threshold by one P_Skip.
- Only the 8.333 ns core clock was run, not the 133 MHz grade.
- Settings 2 and 3, packets back to back (n = 2) and other byte timings
  were not run.
- C's header packet leaves 24 words behind the header, against 20 in the
  model. Any count from 12 to 36 words needs the same packets at both
  settings, so the thresholds hold for those, but only 24 was run.
- The observer ran at T = 300 only. The words held by B and by the
  closing picture, and the latency, were logged at that tail only.
- The builder script and the case folders (``/tmp/m1_cases``) are not
  kept in the repository.
