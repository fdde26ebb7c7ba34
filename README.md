# Toulon-TRT

Toulon-TRT is a single-program H.264 transrater chip for mobile TV
remultiplexers, in IHP SG13G2. It takes one MPEG-2 transport stream and
passes every PID but one video PID unchanged. The rate of that PID is
lowered by dropping residual, by turning P macroblocks near the skip
predictor into P_Skip and by dropping non-reference pictures under a
virtual-buffer rate control. The core runs at 120 MHz with eight
single-port SRAMs and a ring of 50 pads, and the design is flat
(`toulon_chip`).

| Release | Content | Layout |
|---|---|---|
| 1.0 | the chip at 120 MHz, RTL of c38b2be frozen in `rtl/` | commit 392c269 |
| 1.1 | backlog margin register CONTROL[13:12], a functional ECO on the routed 1.0 database (`eco/`) | `make eco1` at bd6b84a |
| 1.2 | 133 MHz grade of 1.1: same RTL, pinout, pad ring and outline in a layout of its own (`grade/`) | `make grade-133` at 2cc7b1d |
| 1.4 | ten faults of the parser, syntax decoder and TS output mended in copies of their modules (`mend/`), same pinout, pad ring and outline in a layout of its own, timed at 133 MHz and signed off at 133 and 120 MHz | `make mend` at a49afc6 |
| 1.5 | three faults of 1.4 mended in copies (`mend2/`): PES headers kept in a store of their own, zero runs of any length, the video PID carried with each PES header; same pinout, pad ring and outline on the grade's core, timed at 133 MHz and signed off at 133 and 120 MHz | `make mend2` at 92a1286 |
| 1.6 | passed packets of a PID left by a change of VIDEO_PID or video_enable held until the rebuilt data of that PID received before the change has left, mended in copies (`mend3/`) with up to four drains; same pinout, pad ring and outline on the grade's core, timed at 133 MHz and signed off at 133 and 120 MHz | `make mend3` at 9c27dc0 |

Releases 1.0 to 1.2 ended `SIGNOFF PASS` in their sign-off and release
runs, and releases 1.4, 1.5 and 1.6 in their sign-off runs at both clocks. Release 1.3,
the compact outline, is configured but not built. The frozen sources of
1.0 and 1.1 (`rtl/`, `eco/`) and the ECO stage of 1.1 stay as they were,
so `make` rebuilds every released database; releases 1.4 to 1.6 need
no ECO, and the sources of 1.4 (`mend/`) and 1.5 (`mend2/`) stay as they
were for the releases after them.
The history of each release, the arrival rule and its settings, the
reasons for the backlog margin and the detail of the open items are in
`doc/release_notes.rst`.

<img src="doc/layout_mend3.png" width="360" alt="Routed layout of release 1.6">

Release 1.6, routed (`make mend3-picture`), with SRAM rows on the
north and south edges, the input FIFO on the west and the output buffer on
the east. Pictures of 1.0 to 1.5 and the static drop maps are in `doc/`.

## Targets and results

Each column comes from one sign-off run and the project's own checks on
the same layout. A figure from any other run names it in the last column.

| Column | Sign-off run | Layout | Own checks | Release run |
|---|---|---|---|---|
| 1.0 | `signoff_sixth` (`make signoff`) | clean checkout of 392c269 | run by `signoff_sixth` | `release_1_0` |
| 1.1 | `signoff_eco1` | ECO layout of bd6b84a | `make eco1-own-checks` | `release_1_1` |
| 1.2 | `signoff_133` | `make grade-133` at 2cc7b1d, unchanged at e2fa4ff | `make grade-133-own-checks` | `release_1_2` |
| 1.4 | `release_1_4`: signed off at 7.5 ns, and at 8.333 ns where that differs | `make mend` at a49afc6 | `make mend-own-checks` | not run |
| 1.5 | `release_1_5`: signed off at 7.5 ns, and at 8.333 ns where that differs | `make mend2` at 92a1286 | `make mend2-own-checks` | not run |
| 1.6 | `release_1_6`: signed off at 7.5 ns, and at 8.333 ns where that differs | `make mend3` at 9c27dc0 | `make mend3-own-checks` | not run |

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.4 | 1.5 | 1.6 | Other runs |
|---|---|---|---|---|---|---|---|---|
| Core clock, func | 8.333 ns, grade 7.5 ns | 8.333 ns | 8.333 ns | 7.5 ns | 7.5 ns, also signed off at 8.333 ns | 7.5 ns, also signed off at 8.333 ns | 7.5 ns, also signed off at 8.333 ns | |
| Cells in synthesis (without buffers and ties) | planned 45,000, bracketed count at most 1.5 x 62,000 | 45,107 (42,566) | 45,426 (42,756) | 45,439 (43,223) | 45,575 (42,996) | 48,493 (45,748) | 49,450 (46,678) | 1.1: `eco1_layout` |
| Die area | 6,130,000 um2 | 6,120,700 um2, 2,474 um square | outline frozen | outline frozen | outline frozen | outline frozen | outline frozen | |
| Utilization, cells and SRAMs over the core, fill aside | 53% at the start | 53.7% after routing | 53.7% | 53.9% | 54.0% | 59.2% | 59.9% | |
| Setup, every mode and corner | clean | +0.565 ns | +0.546 ns (func slow, backlog cone) | +0.087 ns (func slow, `part_bank` to `pred_y[5]`) | +0.094 ns (func slow, u_es_in read to the FIFO reader); +0.927 ns at 8.333 ns | +0.070 ns (func slow, u_es_in read to the FIFO reader); +0.903 ns at 8.333 ns | +0.138 ns (func slow, u_es_in read to the FIFO reader by the router's extraction); +0.971 ns at 8.333 ns | |
| Hold, every mode and corner | clean | +0.117 ns | +0.117 ns | +0.106 ns (capture fast) | +0.120 ns | +0.094 ns (fast, rate control) | +0.080 ns | |
| SRAM reads, slow | clean | in setup | in setup | +0.099 ns (u_es_in), other 512-word macros +0.231 ns or more, router's extraction | +0.098 ns (u_es_in), other 512-word macros +0.227 ns or more, router's extraction | +0.062 ns (u_es_in), other 512-word macros +0.234 ns or more, router's extraction | +0.135 ns (u_es_in), other 512-word macros +0.267 ns or more, router's extraction | 1.2: `make grade-133-route_timing`, `grade_133_layout`; 1.4: `make mend-route_timing`; 1.5: `make mend2-route_timing`; 1.6: `make mend3` (its route_timing step) |
| Skew, slow: core_clk, ts_in_clk, spi_sck, ts_out_launch | 0.6 ns | 0.393, 0.096, 0.077, 0.083 ns | 0.393, 0.096, 0.078, 0.083 ns | 0.360, 0.116, 0.068, 0.075 ns | 0.351, 0.110, 0.083, 0.098 ns | 0.378, 0.120, 0.083, 0.083 ns | 0.366, 0.118, 0.067, 0.088 ns | |
| Skew per shift group, slow | 0.6 ns | 0.256 to 0.323 ns | 0.256 to 0.323 ns | 0.270 to 0.334 ns | 0.259 to 0.331 ns | 0.309 to 0.348 ns | 0.266 to 0.356 ns | |
| Core insertion delay from the pad, slow | 3.5 ns | 1.876 ns | 1.876 ns | 1.947 ns | 1.844 ns | 1.995 ns | 2.045 ns | |
| SRAM clock before its read registers, least margin slow, fast | every SRAM | 0.046, 0.027 ns (u_mv_in) | the same | 0.063 ns (u_mv_in), 0.037 ns (u_coef1) | 0.049 ns (u_mv_in), 0.026 ns (u_mv_out) | 0.069 ns (u_out_buf), 0.032 ns (u_out_buf) | 0.061 ns (u_mv_in), 0.048 ns (u_mv_in) | |
| Clock groups, scanned flops | 1,707 to 2,087 each | 1,968, 1,950, 1,908, 1,763, two chains each | 1,968, 1,952, 1,908, 1,763 in chains of 984, 984, 976, 976, 954, 954, 882, 881 | as 1.1 | 1,993, 1,952, 1,908, 1,772 in chains of 997, 996, 976, 976, 954, 954, 886, 886 | 2,481, 2,480, 2,476, 2,475 in chains of 1,241 to 1,237 | 2,551, 2,480, 2,476, 2,622 in chains of 1,276 to 1,238 and two of 1,311 | |
| Hold buffers, share of cell area | 8% | 1.52% | 1.52% | 1.51% | 1.49% | 1.32% | 1.21% | |
| Static drop, func, 1.25 x workload, VDD, VSS | 2% | 0.487%, 0.443% | 0.488%, 0.443% | 0.552%, 0.501% | 0.567%, 0.520% | 0.553%, 0.507% | 0.566%, 0.513% | 1.0: `ir_release` |
| Static drop, shift, 1.25 x scan activity, VDD, VSS | 2% | 0.331%, 0.296% | 0.331%, 0.296% | 0.348%, 0.301% | 0.347%, 0.296% | 0.373%, 0.330% | 0.378%, 0.330% | |
| Static drop at the workload, VDD, VSS | 1.6% | 0.363%, 0.333% | 0.363%, 0.333% | 0.411%, 0.374% | 0.420%, 0.389% | 0.443%, 0.406% | 0.452%, 0.411% | |
| Core supply pads strapped to the core ring | every pad | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | |
| TopMetal2 wide-line spacing (TM2.bR), violations | 5 um beside lines over 5 um wide for over 50 um | 0 | 0 | 0 | 0 | 0 | 0 | |
| Routed nets, all on Metal2 to Metal5 | Metal1 to Metal5 | 52,885 | 52,941 | 54,016 | 54,116 | 58,032 | 59,262 | |
| DRC with density and extra rules, LVS | clean | pass, pass | pass (863 rules), pass | pass (863 rules), pass | pass (863 rules), pass | pass, pass | pass, pass | |
| Antennas, markers of the stricter deck copy | clean | pass, 0 | pass, 0 | pass, 0 | pass, not run | pass, not run | pass, not run | stricter deck: `release_1_0`, `release_1_1`, `make grade-133-antenna_strict` |
| Frozen parts (1.1 of 1.0, 1.2 of 1.1, 1.4 to 1.6 of 1.2) | as listed | n/a | 56 gates out, 112 cells in (2 flops), 0 moved, 267 nets rerouted | pins, their order, outline | pins, their order, outline | pins, their order, outline | pins, their order, outline | 1.1: `eco1_layout` |
| Scan shift, eight chains, load and unload bits | 0 mismatches | 22,767, 15,744, 0 mismatches | 22,773, 15,744, 0 mismatches | as 1.1, strobe at 35 ns | 22,875, 15,952, 0 mismatches | 29,736, 19,856, 0 mismatches (1,241 cycles a burst) | 30,387, 20,976, 0 mismatches (1,311 cycles a burst) | 1.0: `scan_shift_release` |
| Control outputs known after reset | all six | from 167.7 ns | the same | the same, at 7.5 ns | from 167.7 ns, at 7.5 ns | from 167.7 ns, at 7.5 ns | from 167.7 ns, at 7.5 ns | |
| Equivalence | proved | placed netlist to RTL at scan_en 0 (`make equivalence`), final to synthesis | final to the patched RTL | final to synthesis and RTL | final to synthesis and RTL (7,622 of 7,629 next states proved, the rest over 64 random runs) | final to synthesis and RTL (7 of 31,381 compare points on 20,000 random cycles) | passed by the sign-off (equiv, 6 of 6 items, compared with scan_en 0) | |
| Cycles per macroblock, workload | 400 | 213 | 213, also at setting 1 | 214 | 214, 213 at 8.333 ns | 218, 217 at 8.333 ns | 218, 217 at 8.333 ns | |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 100%, 95% | 100%, 90% | 100%, 90% | 100%, 95% | 100%, 95% | 100%, 90% | 1.0: `release_1_0` |
| Coverage, lines and branches | 90% | 92.5%, 92.5% | 92.8%, 92.7% | 92.8%, 92.7% | 92.8%, 92.4% | 92.7%, 92.3% | 92.8%, 92.3% | 1.0: `release_1_0` |
| Planted fault, backlog margin dropped | caught | n/a | caught by run drops | caught by run drops | caught by run drops | caught by runs drops and bframes | caught by run drops | |
| Power at the workload, typical | | 42.55 mW | 42.51 mW | 47.16 mW | 47.57 mW, 43.04 mW at 8.333 ns | 49.20 mW, 44.53 mW at 8.333 ns | 50.97 mW, 46.12 mW at 8.333 ns | |
| CI time | about 20 minutes | 24.1 minutes, 9 steps | 36.0 minutes, 11 steps | 43.5 minutes, 14 steps in four lanes, not met | not rehearsed whole | 18.3 minutes, 31 steps in seven lanes | 31.3 minutes, 37 steps in eight lanes, not met | CI rehearsals on clean clones of dc7965d, 3f08530, bd3b863 and, for 1.5, of 90404f6 and, for 1.6, of 063b390 (`ci_rehearsal`) |

## Closed and open

Closed:

- Documents, review tables, reference model with fifty-seven cases, RTL of every unit, chip testbench with four arrival modes, mode constraints.
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO stages, GDS with seal ring and fill.
- The project's own sign-off checks, each seen to fail on a broken input.
- Release 1.0 signed off (`signoff_sixth`, `release_1_0`).
- Release 1.1 signed off (`signoff_eco1`, `release_1_1`), with its margin cases (`backlog_arrival`), planted fault and review rows D1 to D11.
- Release 1.2 signed off (`signoff_133`, `release_1_2`), with its own checks, the bench at 7.5 ns and review rows F1 to F8.
- Hand-off views of all three releases, not committed.
- Release rebuilds and `make release-digests`, seen failing on a changed flow setting (`release_rebuild`).
- Scan bench strobe at 35 ns, sequencer broken input (`make sequencer_bad`), reset runs from random starts (`make resets_random`).
- `make signoff` from a clean clone of 60819c1 ended with exit 0 in 4.6 hours: `SIGNOFF PASS` for 1.0, 1.1 and 1.2, every own check passed, every `*_bad` target failing as it must, release digests 27 of 27, bench runs passed (`make_signoff`).
- Review rows E1 to E10 (plan for row B4 and for release 1.1) and G1 to G4 (compact outline) in the design review.
- Release 1.4: ten faults mended at their cause, each with a test that fails on release 1.1 and passes on the mend at both clocks (`make bench-mend-before`, `make bench-mend`), laid out once (`make mend`), own checks passed, `SIGNOFF PASS` at 7.5 ns and at 8.333 ns, 31 passed each (`release_1_4`).
- The skipped-tail figures of the backlog margin, the ts_in soft reset, OVERFLOWS, data partition A and the slice header failures in the documents.
- Release 1.5: PES headers held in the input FIFO ahead of their access unit, zero runs over 65,000 bytes and the PID at a VIDEO_PID change mended at their cause, each with a test that fails on release 1.4 and passes on 1.5 at both clocks (`make bench-mend2-before`, `make bench-mend2`), laid out once (`make mend2`), own checks passed, `SIGNOFF PASS` at 7.5 ns and at 8.333 ns, 31 passed each (`release_1_5`).
- Release 1.6: passed packets of a PID left by a change of VIDEO_PID or video_enable held until that PID's rebuilt data received before the change has left, with up to four drains, opened only for a selection that has carried a packet; `output_pid_drain` and `output_enable_drain` fail on 1.5 and pass on 1.6, and `output_pid_quick` passes on both, at both clocks (`make bench-mend3-before`, `make bench-mend3`); laid out once (`make mend3`), own checks passed, `SIGNOFF PASS` at 7.5 ns and at 8.333 ns, 31 passed each (`release_1_6`). Case C of the fault stays open (below).
- The testbench builds its runs in about 2 minutes instead of 32, with one initial block a run.
- CI within about 20 minutes: 18.3 minutes idle, 31 steps in seven lanes (`ci_rehearsal`, 90404f6); with release 1.6's lane it took 31.3 minutes at 063b390, which is open.
- Releases 1.0, 1.1 and 1.4 at both clocks signed off again on the testbench of 1.5 (`SIGNOFF PASS` each, same slacks), on the five layouts rebuilt from a clean clone of e1c3cf4 with 47 of 47 release digests equal; `sequencer_bad`, `bench-letterbox` and `resets_random` passed beside them (`signoff_tb_1_5`).

Open:

- The setup slack at 7.5 ns is thin: +0.087 ns for 1.2, +0.094 ns for 1.4, +0.070 ns for 1.5 and +0.138 ns for 1.6.
- u_nnz_in also feeds syntax decoder registers up to 476 um away, at 0.99 ns of slack.
- The layout flow of 1.0 and 1.1 times func only until the test modes are read behind the clock tree.
- The backlog limit is proven by the packet count for part of the range of R only (Design review, rows C10 and D8).
- Release 1.0 is setting 0, derived for video packets 75.2 us apart, not the specified 73.5 us.
- A stream at its own rate on a continuous byte clock needs setting 2, where a one-slice 1280x720 stream is never re-encoded.
- The bench plays the arrival modes on the listed cases only, and no run checks the count rule for a source.
- The ID register is unchanged, so software cannot tell 1.2 or 1.4 to 1.6 from 1.1.
- Passed packets of a PID left by a change of VIDEO_PID or video_enable overtake that PID's rebuilt data on release 1.5; release 1.6 mends this for up to 16 packets held per drain. A PID left that sends more while its data drains loses the rest, counted in OVERFLOWS (Design review, row H7): `output_pid_dense` and `output_enable_dense` fail on 1.5 and on 1.6 at both clocks and stay listed misses (`make bench-mend3-open` passes only while they fail). The output buffer and the input FIFO together cannot hold every packet that the interface allows during a long drain, so a full mend needs a decision on the interface as well as more storage.
- Release 1.6 reaches no passing test with a fifth open drain, a marked break lost to a full input FIFO, or the hold list full while its rebuilt data still drains.
- Control mutants 100 and 108 survive in the sign-off of 1.6 (90%, above the 70% bar); they lie in the syntax decoder and the TS input, which 1.6 does not change, and were not examined.
- The packetizer's wait for a new PES packet's PID is reached by a test at 120 MHz only, and no test sends a passed packet of the same PID as a PES packet just opened (`release_1_5`).
- The module benches of `tests/unit` test `rtl/` only; their demux and packetizer vectors predate the rules of 1.4 and 1.5.
- Releases 1.4 to 1.6 have no release run and no hand-off views, and `make signoff` has not run whole with its nine sign-offs; its parts ran separately on the same sources (`release_1_5`, `signoff_tb_1_5`, `release_1_6`), and the run of 1.2 on the testbench of 1.5 was stopped without a verdict after 30 checks had passed. Releases 1.0, 1.1, 1.2 and 1.4 have not been signed off on the testbench of 1.6.
- Output depends on arrival time where a slice is passed (B1), temporal direct in passed B slices is not protected (B5), and rows B6, B7, B10, B11 and B13 stand.
- Mutant survivors 97 and 105 are judged equivalent at the pins by reasoning, not proved.
- The RTL check of 1.0 leaves 8 of 24,412 compare points to 20,000 random cycles.
- The cell count is over the planned 45,000 in every release, 49,450 in 1.6; the PES header store of 1.5 adds about 3,000 cells and the drains of 1.6 about 960.
- The own checks run under `make signoff`, not in CI, since they need the routed layout.
- The compact derivative (release 1.3) is configured and placed in CI at 52 steps, but not yet routed, signed off or released. It still takes the RTL of 1.1.

## Build, test and sign-off

The tools for synthesis, the router, the simulator and the equivalence
check are named with their versions in `tools/README.rst`, and their
commands stay in `tools/`. OpenROAD, KLayout and Verilator must be
installed too, and so must the sign-off command `signoff`, a tool the
project needs. A release counts as signed off only when `signoff` ends
`SIGNOFF PASS` on its configuration: `signoff/toulon_chip.toml` (1.0),
`signoff/toulon_chip_eco1.toml` (1.1), `signoff/toulon_chip_133.toml`
(1.2), `signoff/toulon_chip_mend_133.toml` and
`signoff/toulon_chip_mend.toml` (1.4 at 133 and 120 MHz),
`signoff/toulon_chip_mend2_133.toml` and `signoff/toulon_chip_mend2.toml`
(1.5 at 133 and 120 MHz), `signoff/toulon_chip_mend3_133.toml` and
`signoff/toulon_chip_mend3.toml` (1.6 at 133 and 120 MHz).

Test command (what CI runs):

    make ci

It runs eight lanes side by side and ends with a line `ci: N passed, N
failed in S s`. The last rehearsal, of 063b390 (clean clone, empty HOME,
`CI=true`, nothing else on the machine), ended `ci: 37 passed, 0 failed
in 1876 s` (`ci_rehearsal`), over the target of about 20 minutes; the same
lanes without release 1.6's had taken 1,098 s at 90404f6.

| Lane | Steps | Time |
|---|---|---|
| bench | sign-off bench, coverage and mutants of the newest RTL (1.6) at 7.5 ns | 1,813 s |
| model | design checks of 1.0 to 1.6, the ECO's patched copies, the reference model, the bench at bit windows 48 and 64, the held workload, the long tests of 1.4 | 1,477 s |
| flow | 1.0 through placement, placed and floorplan checks with their bad inputs, the derivative's range on 1.0, the equivalence proof, early sign-off, the ten tests of 1.4 on 1.1, then the listed misses of 1.6 (`bench-mend3-open`) | 1,429 s |
| grade | 1.2 through placement, placed and floorplan checks, early sign-off, then the 65k zero run of 1.5 at 120 MHz | 1,425 s |
| compact | 1.3 through placement at 52 steps, placed and floorplan checks, early sign-off, then the 65k zero run of 1.5 at 133 MHz | 1,473 s |
| mend | 1.4 and 1.5 through placement, placed and floorplan checks, early sign-off, then the other long tests of 1.5 at both clocks | 1,317 s |
| before | the five tests of 1.5 on 1.4, each of which must fail | 1,572 s |
| drain | 1.6 through placement, placed and floorplan checks, early sign-off, its tests at both clocks, then its drain and dense tests on 1.5, each of which must fail | 1,876 s |

Sign-off from a clean checkout:

    make signoff

It builds the six layouts (`layout-1-0`, then `make eco1`, `make
grade-133`, `make mend`, `make mend2` and `make mend3`), compares them with the release
digests (`make release-digests`) and runs the sign-off command on each
configuration, followed by its own checks (`make own-checks`,
`make eco1-own-checks`, `make grade-133-own-checks`, `make
mend-own-checks`, `make mend2-own-checks` and `make mend3-own-checks`,
once for both clocks of 1.4, 1.5 and 1.6), beside the longer bench runs
(`sequencer_bad`, `bench-letterbox`, `resets_random`, `bench-mend`,
`bench-mend-before`, `bench-mend2`, `bench-mend2-before`, `bench-mend3`,
`bench-mend3-before`). The own
checks are `check_routed`, `four_state`, `scan_sim`, `clock_check`,
`hold_share`, `utilization`, `tm2_spacing`, `pad_straps`, `ir_func` and
`ir_shift`. Every part is measured (wall time, peak memory by check,
least memory left), and a part during which the kernel killed a process
for lack of memory fails. At most `SIGNOFF_RUNS` sign-off runs (2) go at
once, on `SIGNOFF_JOBS` cores (6) each, since one run peaks at 18 to
23 GB of the machine's 48 GB; on 15 cores the whole run took about 4.6
hours with three sign-offs (`make_signoff`). On the testbench of 1.5 a
sign-off takes 51 to 92 minutes, two at a time (`release_1_5`,
`signoff_tb_1_5`), so the nine should end within about five and a half
hours; they have not run in one command. The own checks come with eight `*_bad`
targets, which pass only when their check fails on a broken input. A
failing own check counts as open only while `signoff/pending` lists it.
The release runs take the same build and admit nothing open:

    signoff run signoff/toulon_chip.toml --release
    signoff run signoff/toulon_chip_eco1.toml --release
    signoff run signoff/toulon_chip_133.toml --release
    signoff run signoff/toulon_chip_mend_133.toml --release
    signoff run signoff/toulon_chip_mend.toml --release
    signoff run signoff/toulon_chip_mend2_133.toml --release
    signoff run signoff/toulon_chip_mend2.toml --release
    signoff run signoff/toulon_chip_mend3_133.toml --release
    signoff run signoff/toulon_chip_mend3.toml --release

Hand-off views (GDS, abstract, Liberty and SPEF at the slow, typical and
fast corners, netlist, SDCs) are written by `make handoff` (1.0),
`make eco1-handoff` (1.1) and `make grade-133-handoff` (1.2).

`make grade-133` builds the grade from synthesis to GDS in
`build/grade_133`, and `make grade-133-TARGET` runs any target of the flow
or the checks on the grade. The stages run alone as `make synth`,
`place`, `route`, `eco` and `gds`. The bench runs any release: `tb/run.sh` for 1.0,
`DESIGN=eco/toulon_chip_eco1.json tb/run.sh` for 1.1 and
`DESIGN=grade/toulon_chip_133.json tb/run.sh` with
`+cases_root=tests/cases_133/ +period_ns=7.5` for 1.2, and
`DESIGN=mend/toulon_chip_mend.json tb/run.sh` or
`DESIGN=mend/toulon_chip_mend_133.json tb/run.sh` for 1.4, whose runs
add the tests of its mended faults, and the same with
`mend2/toulon_chip_mend2.json` or `mend2/toulon_chip_mend2_133.json` for
1.5, and `mend3/toulon_chip_mend3.json` or `mend3/toulon_chip_mend3_133.json`
for 1.6. `make mend` and `make mend-TARGET` build and check release 1.4 in
`build/mend`, `make mend2` and `make mend2-TARGET` release 1.5 in
`build/mend2`, `make mend3` and `make mend3-TARGET` release 1.6 in
`build/mend3`.
