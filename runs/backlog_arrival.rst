Arrival modes and backlog margin cases
======================================

The backlog test of release 1.0 was derived for video packets in bursts.
Release 1.1 adds backlog_margin (CONTROL[13:12]) for sources whose packets
are spread out or adjacent. This record covers the bench's arrival modes,
the cases built on them, and what they gave on the RTL of both releases.
The RTL is unchanged.

Bench and cases
---------------

The bench now plays a case's packets in one of four modes, chosen by the
case's ``arrival.hex``: bursts at 27 MHz (optionally paced, with packets
held to given times), one packet spread over its interval and the next two
in a burst, a continuous slow byte clock, and a continuous 3 MHz multiplex.
A case can also write backlog_margin at a given time. The 1.1 cases run only
with ``+release=1.1``. Without it each prints a line such as::

    skipped on release 1.0: spread_overflow_m1 (needs backlog_margin, +release=1.1)

The reference model takes the packets lost to a full input FIFO as an
input (``overflow_packets`` in ``meta.txt``). Such a packet counts in
VIDEO_PACKETS_IN and OVERFLOWS, its records are taken back and a break
follows, which ends the access unit in progress. The output checker is
unchanged, except that a filler NAL unit of 0xFF bytes and its trailing
bits is no longer reported as a syntax error. Before, every complete filler
unit was, which no earlier case had in its output.

The case writer gives the words held at each tested slice start, packed as
u_es_in packs the records. The probe of ``tests/measure`` now logs the
words held that the backlog test saw at each slice start and every
overflow. Every value it logged equals the case writer's.

==================  ============  ========  =========  ===  ==============  =========
case                run           release   setting    W    SLICES_PASSED   OVERFLOWS
==================  ============  ========  =========  ===  ==============  =========
spread_overflow     bframes       1.0, 1.1  0          456  0               1
spread_overflow_m1  bframes       1.1       1          456  1               0
control_write       drops         1.1       0, then 1  443  1 (the second)  0
margin_limit        long_headers  1.1       1          64   0               0
multiplex           long_headers  1.1       2          398  0               0
letterbox           letterbox     1.1       0          52   0 of 4          0
letterbox           letterbox     1.1       1          52   1 of 4          0
workload            workload      1.1       1          n/a  0               0
==================  ============  ========  =========  ===  ==============  =========

W is the number of words held at the tested slice start as the probe logged
it on the 1.1 RTL (run with ``DESIGN=eco/toulon_chip_eco1.json``). For the
letterbox it is the value at the headers of pictures 2 and 3.

Overflow under spread then burst
--------------------------------

The tested slice is 55 P_Skip and 200 coded P_L0_16x16 of 5 bits from
macroblock 3,345 of a 1280x720 picture (R = 255, limit 456). A partial
picture of 800 P_Skip ahead of it holds the parser for about 204 us while
17 packets of the slice's access unit arrive in a burst. Its slice starts
with 456 words held and takes 10,106 cycles. The packet after the burst is
held and spread over 73.5 us, so that it is committed 30 us into the slice
and is not seen by the test, and the next two follow in a burst. The probe
on the 1.1 RTL at setting 0::

    # slice 138261 1152.130 us first_mb 3345 held 456 re-encoded
    # fifo 142788 1189.853 us overflow, 501 words written

The overflow comes 4,527 cycles into the slice. The second packet of the
burst is lost, the break ends access unit 2 inside its filler NAL unit,
and the parser takes up the closing picture at its PES header. The output
and every counter equal the model's with that packet given as lost
(VIDEO_PACKETS_IN 21, OVERFLOWS 1, PARSE_ERRORS 1, IRQ_STATUS 0x0C). The
bench lines of run ``bframes`` (seed 4)::

    spread_overflow: backlog_margin 0, SLICES_PASSED 0, OVERFLOWS 1
    spread_overflow_m1: backlog_margin 1, SLICES_PASSED 1, OVERFLOWS 0

At setting 1 the limit is 428, so the same slice is passed and u_es_in
drains at about 1.4 cycles a byte.

The other cases
---------------

``margin_limit`` starts a slice at macroblock 17 (R = 3,583, limit 64 at
setting 1) with 64 words held, after 230 P_Skip have held the parser while
three packets arrive in a burst. From then on the byte clock brings one
packet every 8,820 cycles. The slice (943 macroblocks, 340 input P_Skip
re-coded) takes 33,990 cycles to its last macroblock, while four packets
arrive, and u_es_in holds at most 112 words. It is re-encoded, as the
limit's arithmetic requires at W = 64.

``control_write`` starts two slices (R = 255) with 443 words held. The
margin is written to 1 about 9 us into the first, which stays re-encoded
(its 255 coded macroblocks are converted to P_Skip in 7,976 cycles). The
second is passed, and CONTROL reads 0x1003 afterwards.

``multiplex`` starts the slice of spread_overflow with 398 words held,
inside the limit of 400 at setting 2. The packet ahead is then committed
about 15 us into the slice, and the rest comes from a 3 MHz multiplex with
video in five slots of six. The slice is re-encoded and u_es_in holds at
most 438 words.

``letterbox`` holds three 2.35:1 pictures (6 rows of P_Skip above and 5
below the active rows, one coded macroblock with residual in 30 active
ones), one slice each, video packets at least 73.5 us apart. The last packet
of each picture is held until the parser waits for it. Pictures 2 and 3
start with 52 words held, the header's own packet and one more: the last
packet of the picture before carries about 9,000 cycles of active
macroblocks besides the 400 P_Skip of the bottom bar (11,970 cycles), so
the next packet lands before the header is parsed. At setting 0 (limit
64) every slice is re-encoded. At setting 1 (limit 36) picture 2 is
passed, and picture 3 starts with 25 words held and is re-encoded::

    letterbox: backlog_margin 0, SLICES_PASSED 0 of 4 slices, OVERFLOWS 0
    letterbox: backlog_margin 1, SLICES_PASSED 1 of 4 slices, OVERFLOWS 0

The workload row at setting 1 is re-encoded in the same cycles as at
setting 0::

    FIGURE mb_cycles 213
    workload at backlog_margin 1: SLICES_PASSED 0, 17025 core cycles, 213 a macroblock

Run times
---------

Each run was timed as a process of its own, four at a time, with the
benches built by ``tb/run.sh`` (``OUT=build/b1_tb10`` for 1.0,
``DESIGN=eco/toulon_chip_eco1.json OUT=build/b1_tb11`` for 1.1) and run with
the arguments that the script gives them. "Before" is the bench of commit
427df1a, "after" the working tree on commit 361c347 with the files of this
record. Every run passed in both. The times are wall-clock seconds on a
shared machine and move by up to about 20% with its load: skip and big_sei,
which are unchanged, came out faster after than before. Run skip through
``tb/run.sh`` itself, after the last change of the bench, gave::

    $ OUT=build/b1_tb10 tb/run.sh '+test=skip +seed=2'
    +test=skip +seed=2             7.31 s  BENCH PASS
    $ DESIGN=eco/toulon_chip_eco1.json OUT=build/b1_tb11 tb/run.sh '+test=skip +seed=2 +release=1.1'
    +test=skip +seed=2 +release=1.1   7.02 s  BENCH PASS

========================  ======  ======  ======  ======
run                       1.0     1.0     1.1     1.1
                          before  after   before  after
========================  ======  ======  ======  ======
workload, seed 1             0.5     0.4     0.7     0.9
skip, seed 2                 9.0     7.3     9.1     7.4
drops, seed 3                2.5     1.9     2.9     2.8
bframes, seed 4              1.7     2.4     2.2     3.2
pcr_pids, seed 5             2.1     1.0     1.6     9.6
long_headers, seed 6         3.0     2.6     4.0     4.6
errors, seed 7               3.1     2.5     3.7     2.6
big_sei, seed 8              8.9     6.9     7.8     7.9
split_pes, seed 9            1.2     1.1     1.9    10.1
registers, seed 10           4.3     3.6     5.3     4.0
resets, seed 11              3.0     2.9     3.5     3.1
corrupt, seed 12             3.0     2.1     2.3     2.4
all twelve                  42.3    34.7    45.0    58.6
========================  ======  ======  ======  ======

What was not done
-----------------

- With the letterbox at both settings inside runs split_pes and pcr_pids,
  the runs of 1.1 took 58.6 s together and those of 1.0 34.7 s, against
  the 40 s that the sign-off bench allows for all runs. The letterbox
  takes about 8 s at each setting, because every one of its 1280x720
  pictures is re-encoded at about 30 cycles a macroblock or more. It was
  therefore moved to a run of its own, ``+test=letterbox``, outside the
  sign-off bench: ``make bench-letterbox`` (in CI) runs it on 1.1 at
  settings 0 and 1 and prints both lines above. The twelve sign-off runs
  then took 41.1 s on 1.1 and 36.6 s on 1.0, four at a time beside other
  work (build/tb11_all and build/tb10_all), every one BENCH PASS.
- The arrival modes were checked on these cases only. The count bound of
  the specification (n + floor(T / P) packets in T cycles) is not checked
  by the bench for any source.
- The letterbox measures one content. Its SLICES_PASSED depends on how many
  cycles the last packet of each picture carries besides the bar.
- The hold times of the cases come from cycles measured on this RTL (the
  first slice of spread_overflow, control_write and multiplex starts about
  226 us after the first beat). A change of the parser's timing can move a
  slice start out of its window, and the case then fails rather than
  passes.
- The probe was run on the 1.1 RTL only. On 1.0 spread_overflow, the only
  new case that runs there, gives the same bench lines and counters.
- The cases were checked with the steps of ``make model-check`` (the
  checker's and the model's self-tests, the cases written anew and compared
  with ``tests/cases``), with the regenerated cases written to
  ``build/b1_cases_regenerated`` instead of ``build/cases_regenerated``.

What the results say about the specification
--------------------------------------------

The "Static tail" column of the table of backlog margin settings, and the
sentence that a letterbox tail passes the next picture at setting 1 only
when the header shares the tail's packet or video packets come back to
back, count only the P_Skip of the tail after the last packet lands. In
case letterbox every picture starts a packet of its own and video packets
are at least 73.5 us apart, yet picture 2 is passed at setting 1, because
the last packet also carries active macroblocks (mostly P_Skip of a static
scene) that add about 9,000 cycles to the 11,970 of the bar.
