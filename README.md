# Toulon-TRT

Toulon-TRT is a single-program H.264 transrater chip for mobile TV
remultiplexers, in IHP SG13G2. It takes one MPEG-2 transport stream,
passes every PID but one video PID unchanged, and lowers that PID's rate by
dropping residual, turning P macroblocks near the skip predictor into
P_Skip and dropping non-reference pictures under a virtual-buffer rate
control. The core runs at 120 MHz with eight single-port SRAMs and a ring
of 50 pads, and release 1.2 is a grade of the same chip at 133 MHz. The
design is flat: one level, `toulon_chip`.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of release 1.0 (`make layout_picture`):
SRAM rows along the north and south edges with their pins facing the
logic, the input FIFO on the west edge and the output buffer on the east
edge, inside the pad ring. The placed design is in `doc/layout_placed.png`,
and the static drop maps of both modes are in `doc/ir_func.png` and
`doc/ir_shift.png`.

## Releases

Release 1.0 is the layout of commit 392c269, with the RTL of commit c38b2be
in `rtl/`, which stays frozen (see the specification, section RTL freeze).
`make signoff` on a clean checkout of that commit ended `SIGNOFF PASS`
(run `signoff_sixth`), and `signoff run signoff/toulon_chip.toml --release`
on the same build ended `SIGNOFF PASS` with nothing open (`release_1_0`).

Release 1.1 adds the field backlog_margin, CONTROL[13:12], as a functional
ECO on the routed 1.0 database. The RTL change is the patch
`eco/eco1.patch` with its patched copies in `eco/rtl/`; its design file is
`eco/toulon_chip_eco1.json` and its sign-off configuration
`signoff/toulon_chip_eco1.toml`, which includes the same locked limits and
keeps ports, pins, their order, the outline, the placement and the clock
tree of 1.0 frozen. The ECO stage (`make eco1`, record `eco1_layout`)
replaces the cones of three registers, adds two configuration flops on
existing leaves of the configuration clock and in the two chains of group
1, and routes the 152 touched nets; no 1.0 cell moves.
`signoff run signoff/toulon_chip_eco1.toml --record` on that build ended
`SIGNOFF PASS` with 31 checks passed (run `signoff_eco1`), the release
run `--release` on the same build ended `SIGNOFF PASS` with 32 passed and
nothing open (`release_1_1`), and every own check passed on the ECO
layout with every bad-input target failing as it must
(`make eco1-own-checks`). Release 1.1 is signed off. The figures below
name their runs; later commits change documents, records and the stricter
antenna target's folders, no input of the layout or of sign-off.

![Release 1.1, changed region](doc/layout_eco1_region.png)

The picture shows the region of the ECO (`make eco1-picture`): its 112 new
cells in red, the places of the 56 removed gates in yellow. The whole die
is in `doc/layout_eco1.png`.

The field exists because the arrival rule of 1.0 was derived for video
packets 75.2 us apart, in bursts, while the specified stream (20 Mbit/s of
H.264 at the workload's 185 bits a macroblock, with its PES and TS
overhead) brings one every 73.5 us (8,820 core cycles), and sources with a
continuous byte clock or adjacent video packets let more packets into a
slice than the 1.0 term counts. The specification (Backlog pass-through)
now states the rule as a count, n + floor(T / 8,820) video packets in any
T cycles, and gives the setting each source shape needs: 0 for bursts, 1
for any byte timing, 2 for a multiplex with adjacent video packets or a
stream at its own rate on a continuous clock. At setting 0, which is
release 1.0, the limit for the first slice of a one-slice 1280x720
picture in bursts at the corrected rate is not proven by the packet
count: it rests on the densest re-coding found by search (review row C10).

Release 1.2 is a 133 MHz grade of release 1.1: the same RTL, pinout, pad
ring and outline in a layout of its own, with the core clock at 7.5 ns in
func. Its design file `grade/toulon_chip_133.json` names the RTL, the
functional SDC `constraints/grade_133/func.sdc` (1.0's with core_period
7.5; the shift and capture SDCs are shared) and the period, and every
stage, check, view and bench run of the grade takes them from there
(`make grade-133`, `make grade-133-TARGET`, build folder
`build/grade_133`). Its sign-off configuration `signoff/toulon_chip_133.toml`
includes the locked limits of the grade and freezes the ports, pins, their
order and the outline against release 1.1. The bench runs every case at
7.5 ns, with the cases whose arrival is timed in nanoseconds regenerated
for the grade (`tests/cases_133`). No RTL change was needed: the layout
closed once func stayed timed after the clock tree and the repairs aimed
0.3 ns past zero (record `grade_133_layout`).
`signoff run signoff/toulon_chip_133.toml --record` ended
`SIGNOFF PASS` with 31 checks passed (run `signoff_133`), the release run ended
`SIGNOFF PASS` with 32 passed and nothing open (`release_1_2`), and every own check passed on the
grade's layout with every bad-input target failing as it must.

![Release 1.2, the 133 MHz grade](doc/layout_133.png)

The picture is the grade's routed layout (`make grade-133-picture`), on the
floorplan of 1.0.

Before any shared file changed, both release commits were rebuilt on clean
clones and matched their release records (record `release_rebuild`); the
digests of their netlists, routed DEFs and GDS files are in
`runs/release_digests.txt`, and `make release-digests` compares a rebuild
with them (18 of 18 equal at commit 2cc7b1d).

## Targets and results

The 1.0 column comes from run `signoff_sixth` (`make signoff` on a clean
checkout of commit 392c269) and the own checks that it ran, unless the
last column names another run. The 1.1 column comes from run
`signoff_eco1` (`signoff run signoff/toulon_chip_eco1.toml --record` on
the ECO layout of commit bd6b84a) and from `make eco1-own-checks` on the
same layout. The 1.2 column comes from run `signoff_133` (`signoff run
signoff/toulon_chip_133.toml --record` on the grade's layout, built by
`make grade-133` at commit 2cc7b1d and unchanged since) and from
`make grade-133-own-checks` on the same layout, unless the last column
names another run.

| Target | Limit | 1.0 (120 MHz) | 1.1 (120 MHz) | 1.2 (133 MHz) | Runs (1.0; 1.1; 1.2) |
|---|---|---|---|---|---|
| Core clock in func | 8.333 ns; 7.5 ns for the grade | 8.333 ns | 8.333 ns | 7.5 ns | limits of each configuration |
| Cells | planned 45,000 (first estimate 31,000) | 45,107 in synthesis; 42,566 without buffers and ties | 45,426 in synthesis of the patched RTL; 42,756 without buffers and ties; the layout holds 56 1.0 gates fewer and 112 new cells | 45,439 in synthesis at 7.5 ns; 43,223 without buffers and ties | `signoff_sixth`; `signoff_eco1`, `eco1_layout`; `signoff_133` |
| Cell count bar | at most 1.5 times 62,000, buffers and ties aside | 42,566, pass | 42,756, pass | 43,223, pass | as above |
| Die area | at most 6,130,000 um2 | 6,120,700 um2 (2,474 um square) | unchanged (frozen outline) | unchanged (outline, ports, pins and their order frozen against 1.1) | `signoff_sixth`; `signoff_eco1`; `signoff_133` |
| Starting utilization | 53% | 53.7% cells and SRAMs over the core after routing, fill aside | 53.7% | 53.9% | `make utilization`; `make eco1-own-checks`; `make grade-133-own-checks` |
| Setup, every mode, slow and fast | clean | +0.565 ns worst | +0.546 ns worst (func slow, the new backlog cone) | +0.087 ns worst (func slow, `part_bank` to `pred_y[5]` in the vector predictor) | `signoff_sixth`; `signoff_eco1`; `signoff_133` |
| Hold, every mode, slow and fast | clean | +0.117 ns worst | +0.117 ns worst | +0.106 ns worst (capture fast) | as above |
| SRAM read paths, slow | clean | in the setup figure | in the setup figure | worst +0.099 ns (u_es_in), +0.231 ns or more on the other 512-word macros, in the router's extraction; sign-off's worst over all paths is +0.087 ns | `make grade-133-route_timing`, `grade_133_layout` |
| Skew per domain, slow | 0.6 ns | core_clk 0.393, ts_in_clk 0.096, spi_sck 0.077, ts_out_launch 0.083 | core_clk 0.393, ts_in_clk 0.096, spi_sck 0.078, ts_out_launch 0.083 | core_clk 0.360, ts_in_clk 0.116, spi_sck 0.068, ts_out_launch 0.075 | `make clock_check` for each layout |
| Skew per shift group, slow | 0.6 ns | 0.256 to 0.323 ns | 0.256 to 0.323 ns | 0.270 to 0.334 ns | as above |
| Core insertion delay from the pad, slow | 3.5 ns | 1.876 ns | 1.876 ns | 1.947 ns | as above |
| SRAM clock no later than its read registers | every SRAM | least margin 0.046 ns slow, 0.027 ns fast (u_mv_in) | the same | least margin 0.063 ns slow (u_mv_in), 0.037 ns fast (u_coef1); no clock advance | as above |
| Clock groups | a quarter of the scanned flops each, within 10% (1,707 to 2,087) | 1,968, 1,950, 1,908, 1,763; two chains inside each, none crossing | 1,968, 1,952, 1,908, 1,763; chains 984, 984, 976, 976, 954, 954, 882, 881 | 1,968, 1,952, 1,908, 1,763; chains 984, 984, 976, 976, 954, 954, 882, 881 | `make check_routed` for each layout |
| Hold buffers | under 8% of cell area | 1.52% | 1.52% | 1.51% | `make hold_share` for each layout |
| Static IR drop, func, 1.25 times the workload | 2% per rail | VDD 0.487%, VSS 0.443% | VDD 0.488%, VSS 0.443% | VDD 0.552%, VSS 0.501% (activity at 7.5 ns) | `make ir_func`, `ir_release`; `make eco1-own-checks`; `make grade-133-own-checks` |
| Static IR drop, shift, 1.25 times the scan activity | 2% per rail | VDD 0.331%, VSS 0.296% | VDD 0.331%, VSS 0.296% | VDD 0.348%, VSS 0.301% | as above |
| Static IR drop at the workload's own load (sign-off) | 1.6% | VDD 0.363%, VSS 0.333% | VDD 0.363%, VSS 0.333% | VDD 0.411%, VSS 0.374% | `signoff_sixth`; `signoff_eco1`; `signoff_133` |
| Core supply pads joined to the core ring | every pad, all four sides | 10 of 10 by straps of their own | 10 of 10 | 10 of 10 | `make pad_straps` for each layout |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | 0 violations on the GDS | 0 violations | 0 violations | `make tm2_spacing` for each layout |
| Signal layers (the specification: Metal1 to Metal5) | Metal1 to Metal5 | Metal2 to Metal5, 52,885 routed nets | Metal2 to Metal5, 52,941 routed nets | Metal2 to Metal5, 54,016 routed nets | `make check_routed` for each layout |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | pass (863 rules with density), pass | pass (863 rules with density), pass | `signoff_sixth`; `signoff_eco1`; `signoff_133` |
| Antennas | clean | pass; the stricter deck copy found 0 markers on the release GDS | pass; the stricter deck copy found 0 markers on the 1.1 GDS | pass; the stricter deck copy found 0 markers on the grade's GDS | `signoff_sixth`, `release_1_0`; `signoff_eco1`, `release_1_1`; `signoff_133`, `make grade-133-antenna_strict` |
| Frozen parts (1.1: of 1.0; 1.2: of 1.1) | unchanged but the listed cells | n/a | pass: 56 removed gates and 2 added flops, as listed; 0 cells moved, 267 nets rerouted | pass: ports, pins, pin order and outline of 1.1 | `signoff_eco1`, `eco1_layout`; `signoff_133` |
| Scan shift through all eight chains, bursts of 1 and 3 | no mismatch | 22,767 load and 15,744 unload bits, 0 mismatches | 22,773 load and 15,744 unload bits, 0 mismatches | 22,773 load and 15,744 unload bits, 0 mismatches, strobed 35 ns after each group edge | `make scan_sim`, `scan_shift_release`; `make eco1-own-checks`; `make grade-133-own-checks` |
| Control outputs known after reset (four states) | none unknown | all six output ports known from 167.7 ns on | the same | the same, at 7.5 ns | as above |
| Equivalence of the layout's netlist | proved | placed, scan-stitched netlist equal to the RTL with scan_en at 0 (`make equivalence`, CI); final equal to synthesis (sign-off) | final netlist equal to the resynthesized patched RTL (sign-off equiv, rtl) | final netlist equal to synthesis and to the RTL of 1.1 (sign-off equiv, rtl) | `signoff_sixth`; `signoff_eco1`; `signoff_133` |
| Cycles per macroblock (workload) | at most 400 | 213 | 213, also at setting 1 | 214 at 7.5 ns (the input arrives in time, not in cycles) | `signoff_sixth`; `signoff_eco1`; `signoff_133` |
| Mutants caught, the design's own bench | 85% of 30, 70% of 20 in control | 100%, 95% | 100%, 90% (survivors 97 and 105, judged equivalent) | 100%, 90% (survivors 97 and 105, as in 1.1) | `release_1_0`; `signoff_eco1`; `signoff_133` |
| Coverage of lines and branches | 90% | 92.5%, 92.5% | 92.8%, 92.7% | 92.8%, 92.7% | as above |
| Planted fault: the backlog margin dropped | caught | n/a | caught by run drops (case control_write) | caught by run drops at 7.5 ns | `signoff_eco1`; `signoff_133` |
| Power at the workload | | 42.55 mW (typical) | 42.51 mW (typical) | 47.16 mW (typical), 10.9% over 1.1 | `signoff_sixth`; `signoff_eco1`; `signoff_133` |
| CI time | about 20 minutes | 24.1 minutes for 9 steps | 36.0 minutes for 11 steps | 43.5 minutes for 14 steps in four lanes, not met, with a sign-off run and the stricter antenna deck beside it: the bench lane at the grade's period (bench 21 minutes, then coverage and mutants) and the model lane (two bench builds) take about 42 minutes each | CI rehearsals on clean clones of dc7965d; 3f08530; bd3b863 |

## Closed and open

Closed: the specification, interface, unit and integration documents, the
review tables, the reference model with its generator and thirty-two
cases, the RTL of every unit at full size (1.0 frozen in `rtl/`, 1.1 as a
patch in `eco/`), the chip testbench with four arrival modes of the TS
input, the three mode constraints, synthesis, floorplan, power grid,
scan, placement, clock tree, routing, the ECO stages on the routed
database, the GDS with seal ring and fill, sign-off of 1.0 (`SIGNOFF
PASS`, release run passed), the project's own sign-off scripts (each seen
to fail on a broken input), and the hand-off views (`make handoff`, and
`make eco1-handoff` for the ECO layout; not committed).

For release 1.1: the register field and its patch, the arrival rule at the
specified rate with the table of settings by source shape (specification,
Backlog pass-through; interface, Arrival rule; integration manual, Input
timing and backlog margin), the ECO stage with its cone query, the frozen
checks and goals, the cases of the margin (record `backlog_arrival`: an
overflow of u_es_in on 1.0 under spread-then-burst input, passed without
overflow at setting 1; a slice at the setting-1 limit re-encoded; the
multiplex at setting 2; the letterbox at settings 0 and 1; the workload at
settings 0 and 1; a write taking effect from the next slice), register
tests of CONTROL[13:12], the planted fault of the margin term, a review of
the change (rows D1 to D11), and the own checks on the ECO layout (all
passed, with every bad-input target failing as it must), and its sign-off
(`signoff_eco1`) and release run (`release_1_1`), both `SIGNOFF PASS`.

For release 1.2: the grade's design file, SDC and build folder, with
every target of the flow, the own checks, the power simulation, the
hand-off views (`make grade-133-handoff`: GDS, abstract, Liberty views of
the slow, typical and fast corners each written in a session of its own,
SPEF, netlist and the grade's SDCs; not committed) and the bench taking
the period from the design file; the bench at 7.5 ns with the cases
timed for the grade (the spread-then-burst case still overflows at setting
0); the grade's section of the specification with its budgets at both
corners, review rows F1 to F8, the integration manual's section on the
grade; the layout (three runs, record `grade_133_layout`), its sign-off
(`signoff_133`) and release run (`release_1_2`), and every own check on
its layout; the release rebuilds with their digests and `make
release-digests`, seen failing on a changed flow setting
(`release_rebuild`); `make signoff` for all three releases (run once
end to end, in part: see below).

Also closed: the gate-level scan bench strobes each output 35 ns after its
group's edge, inside the window that the shift constraints guarantee
(from 30 ns to the next edge of that group); it strobed at 29 ns before.
The "group 0 next while scan_en is 0" part of the shift sequencer check
fails on its own broken input (`make sequencer_bad`), and the reset runs
pass at RTL from eight random starts and from all ones with a power-up
clear through the test bypass (`make resets_random`); both run in
`make signoff`.

Open, and known limits:

- `make signoff` ran once end to end from a clean clone of e2fa4ff
  (record `make_signoff`): the three layouts, the release digests (18 of
  18), the bench runs and the own checks of all three layouts passed,
  but its sign-off runs of 1.0 and of the grade were stopped by hand to
  let the release run of 1.2 finish after the machine ran out of memory
  with four sign-off runs at once, so it did not end with three verdicts
  of its own. Its sign-off of 1.1 ended `SIGNOFF PASS`
  with 32 passed, and the own checks of 1.1 passed as well.
- The grade's setup slack is +0.087 ns in sign-off, against +0.546 ns
  for 1.1. The repairs aimed at 0.3 ns and stopped at the SRAM reads and
  long decode cones; no RTL change, useful skew or placement fence was
  tried, since the grade closed without them.
- The data of u_nnz_in (256x48) also feeds syntax decoder registers up to
  476 um from the macro, with 0.99 ns of slack; the 512-word macros' read
  registers lie within 34 um of their pins.
- The layout flow of 1.0 and 1.1 times func only until the test modes
  are read behind the clock tree: reading a mode by name drops the
  constraints read without one, so their later repairs saw shift and
  capture alone. The released layouts stay as built (their digests are
  unchanged); the grade's settings keep func timed.
- Backlog limit (specification, Backlog pass-through; review rows C10 and
  D8): within the arrival rule the limit is proven by the packet count
  only for part of the range of R. At the setting a source needs it rests
  on the densest re-coding found (half of the P_Skip of a row, not proven
  to be the largest share) for the first slice of every 1280x720 picture
  and for every slice from R = 2,321 in bursts or 2,575 otherwise at
  120 MHz; one setting more proves R = 3,600. In bursts, R of 4,094 and
  4,095 (settings 0 and 1) and of 4,337 to 4,351 (setting 0) are covered
  by neither. At 133 MHz the count proves every R at need for any byte
  timing and all but 3,836 to 3,839, 4,083 to 4,095 and 4,332 to 4,351 in
  bursts (`scripts/backlog_margins.py --grade-133`). The proof takes coded
  macroblocks other than row starts as P_L0_16x16 without residual; other
  coded macroblocks rest on their measured cycles for each input bit.
- Release 1.0 is setting 0, whose documents asked for video packets
  75.2 us apart; the specified stream brings one every 73.5 us, and at
  that rate its limit for the first slice of a 1280x720 picture rests on
  the search, not on the count.
- A stream at its own rate on a continuous byte clock needs setting 2,
  where a 1280x720 stream of one slice a picture is never re-encoded (the
  rate then falls by picture drops alone).
- The bench plays the arrival modes on the listed cases only; no bench
  run checks the count rule for a source. Case static_burst still plays
  its packets 75.2 us apart. The grade's cases are timed from slice starts
  measured at 8.333 and 7.5 ns only, and the macroblock probe
  (`tests/measure/run.sh`) runs at 8.333 ns only.
- The ID register is not changed in 1.1 or 1.2; software tells 1.1 and
  1.2 from 1.0 by writing CONTROL[13:12] and reading it back, and cannot
  tell 1.2 from 1.1.
- Output depends on arrival time where a slice is passed (B1); temporal
  direct in passed B slices is not protected by the skip rule (B5); rows
  B6, B7, B10, B11 and B13 as the integration manual lists them.
- Mutant survivors 97 (the 8,191-bit limit in the cone of
  `mvreq_in_mvd_x`) and 105 (`u_ts_input.sample_valid` never reset) are
  judged equivalent at the pins by reasoning (`runs/mutant_tests.rst`,
  `runs/signoff_eco1.rst`), not proved.
- The RTL check of 1.0 proves all but 8 of 24,412 compare points, which
  rest on 20,000 random cycles.
- The design holds 45,107 cells (1.0), 45,426 in synthesis of 1.1 and
  45,439 at 7.5 ns against the planned 45,000 (the plan was corrected
  from 31,000 after the first full pass; see the specification, Targets).
- The own checks run under `make signoff`, not in CI, since they need the
  routed layout.
- CI takes 43.5 minutes (rehearsal of bd3b863, beside a sign-off run),
  against about 20 asked. The lane of the sign-off bench with coverage and
  mutants and the model lane with its two bench builds each take about 42
  minutes there; the flow lanes end within 3 minutes. No rehearsal ran on
  an idle machine this time (3f08530 took 36.0 minutes idle).

## Use

The sign-off command `signoff` is a tool the project needs: it judges the
bench, the constraints and the layout against `signoff/toulon_chip.toml`
(release 1.0), `signoff/toulon_chip_eco1.toml` (release 1.1) and
`signoff/toulon_chip_133.toml` (release 1.2), which include the locked
limits of the chip and of the grade. The tools that build the design are
named in `tools/README.rst`, and their commands stay in `tools/`.

Test command (what CI runs):

    make ci

It runs four lanes side by side: the sign-off bench of the newest RTL
(release 1.1's) at the grade's 7.5 ns with coverage and mutation checks;
the design checks of 1.0 and 1.1, the check that the patched copies are
`rtl/` with `eco/eco1.patch`, the model's self-tests with both case sets
regenerated and compared, the long-header run at windows 48 and 64, and
the workload's failure on a held-back row (`make workload_bad`);
synthesis and the 1.0 flow through placement, with the checks on the
placed design, the floorplan check and its failure on broken layouts, the
equivalence proof of the placed, scan-stitched netlist and the early
sign-off; and the grade's synthesis and flow through placement with its
placed-design checks and early sign-off. It ends with a line
`ci: N passed, N failed in S s` (`ci: 14 passed, 0 failed in 2611 s` for commit bd3b863 on a clean clone with an empty HOME, while a sign-off run and the stricter antenna deck ran on the same machine). The benches of 1.0 and 1.1 at
120 MHz, the sequencer's broken input (`make sequencer_bad`), the
letterbox at settings 0 and 1 at both clocks (`make bench-letterbox`) and
the reset runs from random starts (`make resets_random`) run in
`make signoff`, not in CI.

Sign-off from a clean checkout:

    make signoff

It builds the three layouts: synthesis, the 1.0 layout through its ECO
stage, the GDS and the timing of every mode (`layout-1-0`); the ECO of 1.1
on that database (`make eco1`); and the grade from synthesis to GDS
(`make grade-133`). It compares the rebuilt releases with their digests
(`make release-digests`), then runs the sign-off command on each
configuration with the project's own checks on each layout
(`make own-checks`, `make eco1-own-checks`, `make grade-133-own-checks`),
side by side with the longer bench runs. The own checks are
`check_routed`, `four_state`, `scan_sim`, `clock_check`, `hold_share`,
`utilization`, `tm2_spacing`, `pad_straps`, `ir_func`, `ir_shift`, and
each check's `*_bad` target, which passes only when the check fails on a
broken input. An own check that fails counts as open only while
`signoff/pending` lists it. The release runs are

    signoff run signoff/toulon_chip.toml --release
    signoff run signoff/toulon_chip_eco1.toml --release
    signoff run signoff/toulon_chip_133.toml --release

on the same build, which admit nothing open.

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make gds`, `make handoff`, `make eco1-handoff` and
`make grade-133-handoff` (GDS, abstract, timing views at the slow, typical
and fast corners, SPEF, netlist, SDCs), `make grade-133-TARGET` for any
target of the flow or the checks on the grade, `make grade-133-picture`,
`make eco1-picture`, `make antenna_strict`, `make equivalence`,
`make layout_picture`, `make ir_pictures`, `make resets_random`,
`make cases`, `make release-digests`. The bench script runs any release:
`tb/run.sh` for 1.0, `DESIGN=eco/toulon_chip_eco1.json tb/run.sh` for
1.1 and `DESIGN=grade/toulon_chip_133.json tb/run.sh` with the design
file's plusargs (`+cases_root=tests/cases_133/ +period_ns=7.5`) for 1.2.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of release 1.0, one module per file (frozen) |
| `eco/` | release 1.1: the RTL patch, the patched copies and their design file |
| `grade/` | release 1.2: the 133 MHz grade's design file |
| `tb/` | chip testbench; `tb/gate/` the gate-level benches |
| `model/` | reference model, stream generator, output checker |
| `tests/cases/` | generated cases with their expected outputs; `tests/cases_133/` the same timed for the grade |
| `tests/` | broken inputs for the own checks; `tests/faults/` the planted faults and broken RTL; `tests/measure/` the macroblock probe |
| `constraints/` | one SDC per mode; `constraints/grade_133/` the grade's functional SDC beside links to the shared ones |
| `flow/` | floorplan, power grid, scan, placement, clock, routing, ECO stages, GDS and check targets |
| `scripts/` | own checks, GDS streaming and fill, the re-coding searches |
| `views/` | sign-off views of the pad cells and bond pads |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit formats, model, review, integration manual, pictures |
| `runs/` | run table and records |
