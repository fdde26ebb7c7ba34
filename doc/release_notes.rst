Toulon-TRT release notes
========================

Toulon-TRT is a single-program H.264 transrater chip in IHP SG13G2. It
passes every PID of one MPEG-2 transport stream but one video PID, whose
rate it lowers, and its core runs at 120 MHz. Six releases have been
signed off. Release 1.0 is the chip itself, release 1.1 adds the backlog
margin (CONTROL[13:12]) as a functional ECO on the routed 1.0 database,
release 1.2 is a 133 MHz grade of release 1.1 in a layout of its own,
release 1.4 mends ten faults of the parser, the syntax decoder and the TS
output in a new layout that serves both clocks, release 1.5 mends
three faults of release 1.4 in a new layout that serves both clocks, and
release 1.6 holds the passed packets of a PID left by a change of the
video selection behind that PID's rebuilt data, in a new layout that
serves both clocks.

Each release was signed off twice on the same build, first by a
sign-off run whose figures stand in the sign-off table and then by a
release run (``--release``), which admits nothing open. Runs are named as
in the run table, and the record of each run gives its reports.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 30 30 30

   * - Release
     - Layout
     - Sign-off run
     - Release run
   * - 1.0
     - commit 392c269, RTL of c38b2be
     - ``signoff_sixth``, ``SIGNOFF PASS``
     - ``release_1_0``, 30 passed
   * - 1.1
     - ``make eco1`` at bd6b84a
     - ``signoff_eco1``, 31 passed
     - ``release_1_1``, 32 passed
   * - 1.2
     - ``make grade-133`` at 2cc7b1d, unchanged at e2fa4ff
     - ``signoff_133``, 31 passed
     - ``release_1_2``, 32 passed
   * - 1.4
     - ``make mend`` at a49afc6
     - ``release_1_4``, 31 passed at each clock
     - not run
   * - 1.5
     - ``make mend2`` at 92a1286
     - ``release_1_5``, 31 passed at each clock
     - not run
   * - 1.6
     - ``make mend3`` at 9c27dc0
     - ``release_1_6``, 31 passed at each clock
     - not run

Release 1.0
-----------

Release 1.0 is the layout of commit 392c269. Its RTL is that of commit
c38b2be in ``rtl/``, which stays frozen (Toulon-TRT specification, RTL
freeze). ``make signoff`` on a clean checkout of 392c269 rebuilt the
layout from an empty build folder and ended ``SIGNOFF PASS`` (run
``signoff_sixth``), and the project's own checks passed in the same run.
The release run read the same build::

    signoff run signoff/toulon_chip.toml --release -j 6 --out build/signoff_release

    SIGNOFF PASS toulon_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open. Every check passed or had nothing to judge, since 1.0
has no frozen design, no committed views, no hardened level and no
planted fault. The release bars count the design's own bench alone for
coverage and mutants.

.. list-table:: Release 1.0 bars (``release_1_0``)
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Bar
     - Result
   * - Mutants, all
     - 85%
     - 100% (30 of 30, 2 equivalent)
   * - Mutants, control
     - 70%
     - 95% (19 of 20, 2 equivalent)
   * - Coverage, lines and branches
     - 90%
     - 92.5%, 92.5%
   * - Cycles per macroblock
     - 400
     - 213
   * - Die area
     - 6,130,000 um2
     - 6,120,700 um2
   * - Static drop at the workload
     - 1.6%
     - VDD 0.363%, VSS 0.333%

The control survivor is mutant 97, the 8,191-bit limit held at 1 in the
cone of ``mvreq_in_mvd_x``, judged equivalent at the pins in record
``mutant_tests``. The release run leaves the kit's extra DRC rules out for
a design of over 10,000 cells, and the full run of ``signoff_sixth`` ran
them. The stricter copy of the antenna deck found 0 markers on the release
GDS. It was run by the recipe of ``make antenna_strict`` as commit 4798d20
gives it (the report at an absolute path), because the target of 392c269
wrote its report into the folder of the GDS and failed on the layout of
``signoff_fifth``.

Synthesis gives 45,107 cells, and the 42,566 without buffers and ties
pass the bar of 1.5 times 62,000. Cells and SRAMs cover 53.7% of the
core after routing, fill aside (``make utilization``). The static drop in
func at 1.25 times the workload is VDD 0.487% and VSS 0.443% (``make
ir_func``, record ``ir_release``). The scan shift through all eight chains
in bursts of 1 and 3 moved 22,767 load and 15,744 unload bits without a
mismatch (``make scan_sim``, record ``scan_shift_release``). Each of the
four clock groups holds two chains, and no chain crosses a group. The
placed, scan-stitched netlist is proved equal to the RTL with scan_en at
0 in CI (``make equivalence``), and sign-off proves the final netlist equal
to synthesis. The signal layers are Metal2 to Metal5, inside the
specification's Metal1 to Metal5, with 52,885 routed nets.

The hand-off views were built from the same layout with ``make handoff``
and are not committed. They are the GDS with seal ring and fill, the
abstract LEF, the netlist, a Liberty timing view and a SPEF at each of the
slow, typical and fast corners, and the SDCs of the three modes. The
extraction rules are nominal, so the three SPEFs are the same extraction
and differ in 48 of 2.8 million lines, in the last digits of a few
coupling and pin capacitances.

``doc/layout_routed.png`` is the routed layout (``make layout_picture``).
The SRAM rows lie along the north and south edges with their pins facing
the logic, the input FIFO on the west edge and the output buffer on the
east edge, inside the pad ring. ``doc/layout_placed.png`` is the placed
design, and ``doc/ir_func.png`` and ``doc/ir_shift.png`` are the static
drop maps of both modes (``make ir_pictures``).

Later commits add run records, documents and the README, and set the
strict antenna report to an absolute path. None changes an input of the
layout or of sign-off.

Release 1.1
-----------

Release 1.1 adds the field backlog_margin, CONTROL[13:12], as a
functional ECO on the routed 1.0 database. The RTL change is the patch
``eco/eco1.patch``, with its patched copies in ``eco/rtl/``. The design
file is ``eco/toulon_chip_eco1.json`` and the sign-off configuration
``signoff/toulon_chip_eco1.toml``, which includes the locked limits of
1.0 and keeps the ports, pins, their order, the outline, the placement and
the clock tree of 1.0 frozen.

The ECO stage (``make eco1``, record ``eco1_layout``) replaces the cones of
three registers and adds two configuration flops. The flops join existing
leaves of the configuration clock, one in each of the two chains of group
1. The stage routes the 152 touched nets incrementally, and no 1.0 cell
moves. The layout holds 56 gates of 1.0 fewer and 112 new cells, and the
frozen check counts 267 rerouted nets against the goals of 400 added
cells, 300 removed and 400 rerouted nets.

``signoff run signoff/toulon_chip_eco1.toml --record`` on the ECO layout of
commit bd6b84a ended ``SIGNOFF PASS`` with 31 checks passed (run
``signoff_eco1``). The release run on the same build ended ``SIGNOFF
PASS`` with 32 passed and nothing open (``release_1_1``), and its record
check found all 16 recorded figures within 2% of ``signoff_eco1``. Every
own check passed on the ECO layout, and every bad-input target failed as
it must (``make eco1-own-checks``). Later commits change documents,
records, the Makefile's CI lanes and the folders of the stricter antenna
target, and no input of the layout or of sign-off.

.. list-table:: Release 1.1 figures (``signoff_eco1`` unless named)
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Bar
     - Result
   * - Cells in synthesis of the patched RTL
     - 1.5 times 62,000 without buffers and ties
     - 45,426, 42,756 without buffers and ties (``eco1_layout``)
   * - Setup, hold
     - 0
     - +0.546 ns (func slow, the new backlog cone), +0.117 ns
   * - Mutants, all
     - 85%
     - 100% (30 of 30, 2 equivalent)
   * - Mutants, control
     - 70%
     - 90% (18 of 20, 1 equivalent)
   * - Coverage, lines and branches
     - 90%
     - 92.8%, 92.7% (92.6% by the design's own bench alone)
   * - Planted fault, margin dropped
     - caught
     - caught by run drops, case control_write
   * - Cycles per macroblock
     - 400
     - 213, also at setting 1
   * - Equivalence
     - proved
     - final netlist equal to the resynthesized patched RTL
   * - DRC, LVS
     - clean
     - 863 rules with density, 175,578 instances without opens or shorts
   * - Power at the workload
     -
     - 42.51 mW (typical)

The control survivors are 97 (the 8,191-bit limit held at 1 in the cone
of ``mvreq_in_mvd_x``) and 105 (``u_ts_input.sample_valid`` never reset),
both judged equivalent at the pins in record ``mutant_tests``, not
proved. The planted fault drops the margin from the patched RTL, and run
drops failed on it (``BENCH FAIL: 17 errors in test drops``). The release
run leaves the kit's extra DRC rules out (591 rules against 863). The
stricter copy of the antenna deck found 0 markers on the 1.1 GDS (``make
antenna_strict ANTENNA_GDS=build/eco1/gds/toulon_chip.gds
ANTENNA_DIR=build/eco1/antenna_strict``, commit c0eda40).

The hand-off views of the ECO layout were built with ``make
eco1-handoff``, one session a corner, and are not committed. Their SPEFs
differ in 48 of 2.77 million lines. ``make signoff`` was not run end to end
for this release. Its parts ran one by one on this build, and the sign-off
of 1.0 was not run again.

``doc/layout_eco1_region.png`` shows the region of the ECO (``make
eco1-picture``), with the 112 new cells in red and the places of the 56
removed gates in yellow. ``doc/layout_eco1.png`` shows the whole die.

What was closed for 1.1:

- the register field and its patch, with register tests of CONTROL[13:12]
- the arrival rule at the specified rate, with the table of settings by
  source shape, as given in Toulon-TRT specification, Backlog
  pass-through, in Toulon-TRT interface, Transport stream input, and in
  Toulon-TRT integration and test, Input timing and backlog margin
- the ECO stage with its cone query, the frozen checks and the goals
- the cases of the margin (record ``backlog_arrival``), listed under
  Arrival rule and backlog margin below
- the planted fault of the margin term
- a review of the change (Design review, rows D1 to D11)
- the own checks on the ECO layout, its sign-off and its release run

Release 1.2
-----------

Release 1.2 is a 133 MHz grade of release 1.1. It has the same RTL,
pinout, pad ring and outline in a layout of its own, with the core clock
at 7.5 ns in func. Its design file ``grade/toulon_chip_133.json`` names
the RTL, the functional SDC ``constraints/grade_133/func.sdc`` (that of
1.0 with core_period 7.5, while the shift and capture SDCs are shared)
and the period. Every stage, check, view and bench run of the grade takes
them from there (``make grade-133``, ``make grade-133-TARGET``, build
folder ``build/grade_133``). The sign-off configuration
``signoff/toulon_chip_133.toml`` includes the locked limits of the grade
and freezes the ports, pins, their order and the outline against release
1.1. The bench runs every case at 7.5 ns, and the cases whose arrival is
timed in nanoseconds were regenerated for the grade (``tests/cases_133``).

No RTL change was needed. The layout took three runs (record
``grade_133_layout``) and closed once func stayed timed after the clock
tree and the repairs aimed 0.3 ns past zero.

``signoff run signoff/toulon_chip_133.toml --record`` ended ``SIGNOFF
PASS`` with 31 checks passed (run ``signoff_133``). The release run on the
same build ended ``SIGNOFF PASS`` with 32 passed and nothing open
(``release_1_2``), and its record check found all 16 recorded figures
within 2% of ``signoff_133``. Every own check passed on the grade's
layout, and every bad-input target failed as it must (``make
grade-133-own-checks``).

.. list-table:: Release 1.2 figures (``signoff_133`` unless named)
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Bar
     - Result
   * - Cells in synthesis at 7.5 ns
     - 1.5 times 62,000 without buffers and ties
     - 45,439, 43,223 without buffers and ties
   * - Setup
     - 0
     - +0.087 ns (func slow, ``u_mv_predictor.u_output_side.part_bank``
       to ``pred_y[5]``)
   * - Hold
     - 0
     - +0.106 ns (capture fast)
   * - Mutants, all and control
     - 85%, 70%
     - 100%, 90% (survivors 97 and 105, as in 1.1)
   * - Coverage, lines and branches
     - 90%
     - 92.8%, 92.7% (92.6% by the design's own bench alone)
   * - Planted fault, margin dropped
     - caught
     - caught by run drops at 7.5 ns
   * - Cycles per macroblock
     - 400
     - 214 at 7.5 ns, since the input arrives in time, not in cycles
   * - Static drop in func at 1.25 times the workload
     - 2%
     - VDD 0.552%, VSS 0.501%, with the activity at 7.5 ns
       (``make grade-133-own-checks``)
   * - Equivalence
     - proved
     - final netlist equal to synthesis and to the RTL of 1.1
   * - Power at the workload
     -
     - 47.16 mW (typical), 10.9% over 1.1

The router's own extraction of the grade's layout, timed one corner a
session (``make grade-133-route_timing``), gives the worst read path of
each SRAM at the slow corner. Sign-off's worst setup path over all paths,
+0.087 ns, bounds them from below.

.. list-table:: SRAM read slack at the slow corner (``grade_133_layout``)
   :header-rows: 1
   :widths: 30 30 40

   * - SRAM
     - Data pins
     - Read slack
   * - u_es_in
     - 64
     - +0.099 ns
   * - u_mv_in
     - 32
     - +0.231 ns
   * - u_coef1
     - 32
     - +0.248 ns
   * - u_mv_out
     - 32
     - +0.257 ns
   * - u_out_buf
     - 64
     - +0.286 ns
   * - u_coef0
     - 32
     - +0.370 ns
   * - u_nnz_in
     - 48
     - +0.986 ns
   * - u_nnz_out
     - 48
     - +1.475 ns

The release run leaves the kit's extra DRC rules out, and ``signoff_133``
ran them (863 rules, 0 markers outside the black boxes). The stricter
copy of the antenna deck found 0 markers on the grade's GDS (``make
grade-133-antenna_strict``). A first release run on the same build was
killed by the machine's out-of-memory handler after about 70 minutes,
while three sign-off runs of ``make signoff`` ran beside it. Every check
that it had finished had passed. The release run was then started again
and took 87 minutes.

The hand-off views were built with ``make grade-133-handoff`` and are not
committed. They are the GDS with seal ring and fill, the abstract LEF, the
netlist, a Liberty timing view and a SPEF at each of the slow, typical and
fast corners, each corner in a session of its own, and the grade's SDCs
(``func.sdc`` with core_period 7.5, and the shared shift, capture, common
and asynchronous SDCs).

``doc/layout_133.png`` is the grade's routed layout (``make
grade-133-picture``), on the floorplan of 1.0.

What was closed for 1.2:

- the grade's design file, SDC and build folder, with every target of the
  flow, the own checks, the power simulation, the hand-off views and the
  bench taking the period from the design file
- the bench at 7.5 ns with the cases timed for the grade, where the
  spread-then-burst case still overflows at setting 0
- the grade's section of the specification with its budgets at both
  corners, review rows F1 to F8 and the grade's section of the
  integration manual
- the layout, its sign-off, its release run and every own check on it
- the gate-level scan bench strobing each output 35 ns after the edge of
  its group, inside the window that the shift constraints guarantee (from
  30 ns to the next edge of that group), where it strobed at 29 ns before
- the part "group 0 next while scan_en is 0" of the shift sequencer check,
  which fails on its own broken input (``make sequencer_bad``)
- the reset runs at RTL from eight random starts and from all ones, with a
  power-up clear through the test bypass (``make resets_random``)

Release 1.4
-----------

Release 1.4 mends ten faults that releases 1.0 to 1.2 share: PES headers
doubled, lost or given up by the parser, NAL units a few bytes over a
multiple of 4,096 bytes read past their end, a header-unit limit that
never acted, zero runs that filled the input FIFO, the slice after a break
read from inside a code, slices from 8,192 - PicWidthInMbs on that lost
their upper neighbours, the last rebuilt packet held when video_enable
went off, and TS outputs moved off their launch edge by the core soft
reset. The mended modules are copies of their own in ``mend/rtl/``, so
the frozen sources of 1.0 and 1.1 and their rebuilds stay as they were.
The design files ``mend/toulon_chip_mend_133.json`` and
``mend/toulon_chip_mend.json`` name them at 133 and 120 MHz.

The layout is new, made once by ``make mend`` with the grade's settings
at 7.5 ns (build folder ``build/mend``), and keeps the grade's pinout, pad
ring and outline, which its sign-off configurations freeze. The same
layout is signed off at 133 MHz (``signoff/toulon_chip_mend_133.toml``,
the grade's limits) and at 120 MHz (``signoff/toulon_chip_mend.toml``,
the chip's limits), so one part serves the boards of every earlier
release. Each fault has a test in the chip testbench that fails on
release 1.1 and passes on the mend (record ``release_1_4``). On release
1.4 the shorter tests join the sign-off runs, and the three longest run in
``make bench-mend``.

Release 1.5
-----------

Release 1.5 mends three faults of release 1.4. A PES header that lay ahead
of the start of its access unit, as in a picture split over PES packets
with nonzero PES_packet_length or a PES packet that starts with a long zero
run, held the rest of that unit in the input FIFO until the unit opened,
so the FIFO overflowed within the arrival rule. A zero run of more than
about 65,000 bytes filled the FIFO. At a VIDEO_PID change the packetizer
closed the new PID's first packet early, or sent a PES packet on the PID
in force when its header reached the packetizer instead of the one in
force when it arrived. The parser now keeps each PES header in a store of
its own, the zero-block count is 32 bits, and the PID travels with each
PES header from the demux. The mended modules are copies of their own in
``mend2/rtl/``, named by ``mend2/toulon_chip_mend2_133.json`` and
``mend2/toulon_chip_mend2.json``.

The layout is new, made once by ``make mend2`` on the grade's core of 58
steps with its pinout, pad ring and outline, and signed off at 133 and at
120 MHz (``signoff/toulon_chip_mend2_133.toml``,
``signoff/toulon_chip_mend2.toml``). The store adds about 3,000 cells and
18% of standard-cell area, and utilization rises from 54.0% to 59.2%.
Each fault has a test that fails on release 1.4 and passes on release 1.5
(record ``release_1_5``). A VIDEO_PID change is now exact for the PID of
every PES packet.

Release 1.6
-----------

Release 1.6 mends one fault of release 1.5. When VIDEO_PID changed or
video_enable went to 0 while the chip still held rebuilt data of the old
PID in the input FIFO, the parser or the encoder, a passed packet of the
old PID waited only behind the open output packet. That packet was
completed with stuffing, the passed packets left, and the rest of the old
data followed them, in a packet with payload_unit_start_indicator 0 or in
a PES packet of its own. A change away from a selection that has carried
a packet now opens a drain. The demux marks its break and every passed
packet of the PID left, the parser reports the break once the encoder has
emptied and waits, and the packetizer completes and queues the open
packet before it lets the held packets go (Toulon-TRT units, Drains). The
one-packet wait of releases 1.4 and 1.5 is gone. Up to four drains can be
open, a change that would open a fifth waits for the oldest, and up to 16
packets are held. A PID left that sends more than 16 packets while its
data drains loses the rest, counted in OVERFLOWS; this stays open (Design
review, row H7). The mended modules (demux, parser, packetizer, core and
FIFO writer) are copies of their own in ``mend3/rtl/``, named by
``mend3/toulon_chip_mend3_133.json`` and ``mend3/toulon_chip_mend3.json``.

The layout is new, made once by ``make mend3`` with release 1.5's
settings on the grade's core of 58 steps with its pinout, pad ring and
outline, and signed off at 133 and at 120 MHz
(``signoff/toulon_chip_mend3_133.toml``, ``signoff/toulon_chip_mend3.toml``).
The drain adds 957 cells to synthesis (49,450) and 217 flops. The tests
``output_pid_drain`` and ``output_enable_drain`` fail on release 1.5 and
pass on release 1.6 at both clocks, and ``output_pid_quick`` passes on
both (``make bench-mend3-before``, ``make bench-mend3``). Release 1.6 runs
the first two in its sign-off runs. ``output_pid_dense`` and
``output_enable_dense`` fail on both releases, and ``make bench-mend3-open``
passes only while they do (record ``release_1_6``).

Release rebuilds and digests
----------------------------

Before any file shared by the releases changed for the grade, both release
commits were rebuilt on clean clones and matched their release records
(record ``release_rebuild``). The digests of their synthesized and final
netlists, routed DEFs and GDS files, with the shared SDCs, are in
``runs/release_digests.txt``. A layout's digest is taken with the stream's
date stamps cleared. ``make release-digests`` compares a rebuild with
them, and it reported 18 of 18 equal at commit 2cc7b1d. A clean clone of
2cc7b1d with ``place_density`` raised from 0.60 to 0.61 made the
comparison fail with 11 of 18 equal. The digests of release 1.2 were added
with its release record.

Arrival rule and backlog margin
-------------------------------

The TS input cannot be stalled, so a slice that could take longer to
re-encode than the input FIFO (u_es_in) can absorb is passed byte for
byte and counted in SLICES_PASSED. Release 1.1 states the arrival rule
that this limit needs as a count. In any T core cycles at most
n + floor(T / 8,820) video packets may start, where n is a property of
the source (Toulon-TRT specification, Backlog pass-through). A source
needs setting n - 1 in bursts and setting n with any other byte timing,
which gives the settings below.

.. list-table:: Settings of backlog_margin by source shape
   :header-rows: 1
   :widths: 20 80

   * - Setting
     - Source
   * - 0
     - video packets in bursts (release 1.0)
   * - 1
     - any byte timing
   * - 2
     - a multiplex with adjacent video packets, or a stream at its own
       rate on a continuous byte clock

A write to the field takes effect from the next slice start. At setting
0, which is release 1.0, the limit for the first slice of a one-slice
1280x720 picture in bursts at the corrected rate is not proven by the
packet count. It rests on the densest re-coding found by search (Design
review, row C10).

The cases of the margin (record ``backlog_arrival``) gave the following
on the RTL.

- Under spread-then-burst input, u_es_in overflows on 1.0 and at setting
  0, and the same input passes without overflow at setting 1.
- A slice at the limit of setting 1 is re-encoded.
- The multiplex at setting 2 passes no slice and does not overflow.
- The letterbox at settings 0 and 1 passes 0 and 1 of its 4 slices, and
  ``make bench-letterbox`` also runs it at the grade's period.
- The workload runs at settings 0 and 1.
- A write to the field takes effect from the next slice.

Reasons for the backlog margin
------------------------------

The arrival rule of 1.0 was derived for video packets 75.2 us apart, in
bursts. The specified stream, 20 Mbit/s of H.264 at the workload's 185
bits a macroblock with its PES and TS overhead, brings one every 73.5 us
(8,820 core cycles). Sources with a continuous byte clock or with adjacent
video packets also let more packets into a slice than the 1.0 term
counts. Each step of the margin takes 28 words, the most that one packet
brings, off the backlog limit (Toulon-TRT specification, Backlog
pass-through). A setting then covers n up to 4 in bursts and up to 3 with
any other byte timing (Toulon-TRT interface, Transport stream input).

Limits of the backlog proof
---------------------------

Within the arrival rule the limit is proven by the packet count for only
part of the range of R (Toulon-TRT specification, Backlog pass-through,
and Design review, rows C10 and D8). At the setting that a source needs it
rests on the densest re-coding found, which is half of the P_Skip of a row
and is not proven to be the largest share. This applies to the first
slice of every 1280x720 picture and to every slice from R = 2,321 in
bursts or 2,575 otherwise at 120 MHz. One setting more proves R = 3,600.
In bursts, R of 4,094 and 4,095 (settings 0 and 1) and of 4,337 to 4,351
(setting 0) are covered by neither.

At 133 MHz the count proves every R at the setting needed for any byte
timing. In bursts it proves all but 3,836 to 3,839, 4,083 to 4,095 and
4,332 to 4,351 (``scripts/backlog_margins.py --grade-133``).

The proof takes coded macroblocks other than row starts as P_L0_16x16
without residual. Other coded macroblocks rest on their measured cycles
for each input bit.

Release 1.0 is setting 0, whose documents asked for video packets 75.2 us
apart. The specified stream brings one every 73.5 us, and at that rate
the limit of 1.0 for the first slice of a 1280x720 picture rests on the
search, not on the count. A stream at its own rate on a continuous byte
clock needs setting 2, where a 1280x720 stream of one slice a picture is
never re-encoded, so its rate falls by picture drops alone.

Continuous integration
----------------------

``make ci`` runs eight lanes side by side. The first runs the sign-off
bench of the newest RTL (release 1.6's) at the grade's 7.5 ns with
coverage and mutants. The second runs the design checks of 1.0 to 1.6,
the check that the patched copies are ``rtl/`` with ``eco/eco1.patch``,
the model's self-tests with both case sets regenerated and compared, the
long-header run at windows 48 and 64, the workload's failure on a
held-back row (``make workload_bad``) and the long tests of release 1.4.
The third runs synthesis and the 1.0 flow through placement, with the
checks on the placed design, the floorplan check and its failure on
broken layouts, the equivalence proof of the placed, scan-stitched
netlist and the early sign-off, then the tests of release 1.4 on release
1.1, which must fail, and the listed misses of release 1.6
(``make bench-mend3-open``). The fourth, fifth and sixth run the flows of the
grade, of the compact outline and of releases 1.4 and 1.5 through
placement with their placed checks and early sign-off, each followed by
a part of release 1.5's long tests (``make bench-mend2`` in three
parts). The seventh runs the tests of release 1.5 on release 1.4, which
must fail. The eighth runs the flow of release 1.6 through placement
with its placed checks and early sign-off, its tests at both clocks and
its drain and dense tests on release 1.5, which must fail. The benches of 1.0 and 1.1 at 120 MHz, the sequencer's broken
input, the letterbox at settings 0 and 1 at both clocks and the reset
runs from random starts run in ``make signoff``, not in CI.

.. list-table:: CI rehearsals on clean clones
   :header-rows: 1
   :widths: 20 20 60

   * - Commit
     - Steps
     - Time
   * - dc7965d
     - 9
     - 24.1 minutes
   * - 3f08530
     - 11
     - 36.0 minutes, on an idle machine
   * - bd3b863
     - 14 in four lanes
     - 43.5 minutes, with a sign-off run and the stricter antenna deck
       beside it (``ci: 14 passed, 0 failed in 2611 s``)
   * - d8694d3
     - 18 in five lanes
     - 55.4 minutes, on an idle machine (``ci: 18 passed, 0 failed in
       3326 s``, record ``ci_rehearsal``); every lane but the sign-off
       bench within 8.1 minutes
   * - 9c81a13
     - 29 in six lanes
     - 67.5 minutes, on an idle machine (``ci: 29 passed, 0 failed in
       4051 s``), every long bench in the model lane
   * - 90404f6
     - 31 in seven lanes
     - 18.3 minutes, on an idle machine (``ci: 31 passed, 0 failed in
       1098 s``, record ``ci_rehearsal``)
   * - 063b390
     - 37 in eight lanes
     - 31.3 minutes, on an idle machine (``ci: 37 passed, 0 failed in
       1876 s``, record ``ci_rehearsal``), every lane over 21 minutes

The target is about 20 minutes, met at 90404f6 and not at 063b390. The sign-off bench
lane, which set the time up to release 1.4, takes 911 s since the
testbench builds in minutes; the longest lane is the tests of release 1.5
on release 1.4.

Open items
----------

- ``make signoff`` ended with exit 0 from a clean clone of 60819c1 in
  4.6 hours (record ``make_signoff``): ``SIGNOFF PASS`` for 1.0, 1.1 and
  1.2, every own check passed, release digests 27 of 27. It is closed;
  its earlier runs of e2fa4ff (out of memory) and 8452beb (lock) are in
  the same record.
- The grade's setup slack is +0.087 ns in sign-off, against +0.546 ns for
  1.1. The repairs aimed at 0.3 ns and stopped at the SRAM reads and the
  long decode cones. No RTL change, useful skew or placement fence was
  tried, since the grade closed without them.
- The data of u_nnz_in (256x48) also feeds syntax decoder registers up to
  476 um from the macro, with 0.99 ns of slack. The read registers of the
  512-word macros lie within 34 um of their pins.
- The layout flow of 1.0 and 1.1 times func only until the test modes are
  read behind the clock tree. Reading a mode by name drops the constraints
  read without one, so the later repairs saw shift and capture alone. The
  released layouts stay as built, with their digests unchanged, and the
  grade's settings keep func timed.
- The backlog limit is proven by the packet count for part of the range
  of R only, as given under Limits of the backlog proof.
- Release 1.0 is setting 0, derived for video packets 75.2 us apart
  against the 73.5 us of the specified stream.
- A stream at its own rate on a continuous byte clock needs setting 2,
  where a 1280x720 stream of one slice a picture is never re-encoded.
- The bench plays the arrival modes on the listed cases only, and no
  bench run checks the count rule for a source. Case static_burst still
  plays its packets 75.2 us apart. The grade's cases are timed from slice
  starts measured at 8.333 and 7.5 ns only, and the macroblock probe
  (``tests/measure/run.sh``) runs at 8.333 ns only.
- The ID register is not changed in 1.1, 1.2, 1.4 or 1.5. Software tells
  the later releases from 1.0 by writing CONTROL[13:12] and reading it
  back, and cannot tell 1.2, 1.4 or 1.5 from 1.1.
- Output depends on arrival time where a slice is passed (B1), and
  temporal direct in passed B slices is not protected by the skip rule
  (B5). Rows B6, B7, B10, B11 and B13 stand as Toulon-TRT integration and
  test, Limitations and open items lists them.
- Mutant survivors 97 (the 8,191-bit limit in the cone of
  ``mvreq_in_mvd_x``) and 105 (``u_ts_input.sample_valid`` never reset)
  are judged equivalent at the pins by reasoning (records
  ``mutant_tests`` and ``signoff_eco1``), not proved.
- The RTL check of 1.0 proves all but 8 of 24,412 compare points, which
  rest on 20,000 random cycles.
- The design holds 45,107 cells (1.0), 45,426 in synthesis of 1.1,
  45,439 at 7.5 ns, 45,575 in 1.4 and 48,493 in 1.5, against the planned
  45,000. The plan was corrected
  from 31,000 after the first full pass (Toulon-TRT specification,
  Targets).
- The own checks run under ``make signoff``, not in CI, since they need
  the routed layout.
