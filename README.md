# Toulon-TRT

Toulon-TRT is a single-program H.264 transrater chip for mobile TV
remultiplexers, in IHP SG13G2. It takes one MPEG-2 transport stream,
passes every PID but one video PID unchanged, and lowers that PID's rate by
dropping residual, turning P macroblocks near the skip predictor into
P_Skip and dropping non-reference pictures under a virtual-buffer rate
control. The core runs at 120 MHz with eight single-port SRAMs and a ring
of 50 pads. The design is flat: one level, `toulon_chip`.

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

## Targets and results

The 1.0 column comes from run `signoff_sixth` (`make signoff` on a clean
checkout of commit 392c269) and the own checks that it ran, unless the
last column names another run. The 1.1 column comes from run
`signoff_eco1` (`signoff run signoff/toulon_chip_eco1.toml --record` on
the ECO layout of commit bd6b84a) and from `make eco1-own-checks` on the
same layout, unless the last column names another run.

| Target | Limit | 1.0 | 1.1 | Runs (1.0; 1.1) |
|---|---|---|---|---|
| Cells | planned 45,000 (first estimate 31,000) | 45,107 in synthesis; 42,566 without buffers and ties | 45,426 in synthesis of the patched RTL; 42,756 without buffers and ties; the layout holds 56 1.0 gates fewer and 112 new cells | `signoff_sixth`; `signoff_eco1`, `eco1_layout` |
| Cell count bar | at most 1.5 times 62,000, buffers and ties aside | 42,566, pass | 42,756, pass | `signoff_sixth`; `signoff_eco1` |
| Die area | at most 6,130,000 um2 | 6,120,700 um2 (2,474 um square) | unchanged (frozen outline) | `signoff_sixth`; `signoff_eco1` |
| Starting utilization | 53% | 53.7% cells and SRAMs over the core after routing, fill aside | 53.7% | `make utilization`; `make eco1-own-checks` |
| Setup, every mode, slow and fast | clean | +0.565 ns worst | +0.546 ns worst (func slow, the new backlog cone) | `signoff_sixth`; `signoff_eco1` |
| Hold, every mode, slow and fast | clean | +0.117 ns worst | +0.117 ns worst | `signoff_sixth`; `signoff_eco1` |
| Skew per domain, slow | 0.6 ns | core_clk 0.393, ts_in_clk 0.096, spi_sck 0.077, ts_out_launch 0.083 | core_clk 0.393, ts_in_clk 0.096, spi_sck 0.078, ts_out_launch 0.083 | `make clock_check` |
| Skew per shift group, slow | 0.6 ns | 0.256 to 0.323 ns | 0.256 to 0.323 ns | `make clock_check` |
| Core insertion delay from the pad, slow | 3.5 ns | 1.876 ns | 1.876 ns | `make clock_check` |
| SRAM clock no later than its read registers | every SRAM | least margin 0.046 ns slow, 0.027 ns fast (u_mv_in) | the same | `make clock_check` |
| Clock groups | a quarter of the scanned flops each, within 10% (1,707 to 2,087) | 1,968, 1,950, 1,908, 1,763; two chains inside each, none crossing | 1,968, 1,952, 1,908, 1,763; chains 984, 984, 976, 976, 954, 954, 882, 881 | `make check_routed` |
| Hold buffers | under 8% of cell area | 1.52% | 1.52% | `make hold_share` |
| Static IR drop, func, 1.25 times the workload | 2% per rail | VDD 0.487%, VSS 0.443% | VDD 0.488%, VSS 0.443% | `make ir_func`, `ir_release`; `make eco1-own-checks` |
| Static IR drop, shift, 1.25 times the scan activity | 2% per rail | VDD 0.331%, VSS 0.296% | VDD 0.331%, VSS 0.296% | `make ir_shift`, `ir_release`; `make eco1-own-checks` |
| Static IR drop at the workload's own load (sign-off) | 1.6% | VDD 0.363%, VSS 0.333% | VDD 0.363%, VSS 0.333% | `signoff_sixth`; `signoff_eco1` |
| Core supply pads joined to the core ring | every pad, all four sides | 10 of 10 by straps of their own | 10 of 10 | `make pad_straps` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | 0 violations on the GDS | 0 violations | `make tm2_spacing` |
| Signal layers (the specification: Metal1 to Metal5) | Metal1 to Metal5 | Metal2 to Metal5, 52,885 routed nets | Metal2 to Metal5, 52,941 routed nets | `make check_routed` |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | pass (863 rules with density), pass | `signoff_sixth`; `signoff_eco1` |
| Antennas | clean | pass; the stricter deck copy found 0 markers on the release GDS | pass; the stricter deck copy found 0 markers on the 1.1 GDS | `signoff_sixth`, `release_1_0`; `signoff_eco1`, `release_1_1` |
| Frozen parts of 1.0 (ports, pins, pin order, outline, placement, clock tree) | unchanged but the listed cells | n/a | pass: 56 removed gates and 2 added flops, as listed; 0 cells moved, 267 nets rerouted | `signoff_eco1`, `eco1_layout` |
| Scan shift through all eight chains, bursts of 1 and 3 | no mismatch | 22,767 load and 15,744 unload bits, 0 mismatches | 22,773 load and 15,744 unload bits, 0 mismatches | `make scan_sim`, `scan_shift_release`; `make eco1-own-checks` |
| Control outputs known after reset (four states) | none unknown | all six output ports known from 167.7 ns on | the same | `make four_state`; `make eco1-own-checks` |
| Equivalence of the layout's netlist | proved | placed, scan-stitched netlist equal to the RTL with scan_en at 0 (`make equivalence`, CI); final equal to synthesis (sign-off) | final netlist equal to the resynthesized patched RTL (sign-off equiv, rtl) | `signoff_sixth`; `signoff_eco1` |
| Cycles per macroblock (workload) | at most 400 | 213 | 213, also at setting 1 | `signoff_sixth`; `signoff_eco1` |
| Mutants caught, the design's own bench | 85% of 30, 70% of 20 in control | 100%, 95% | 100%, 90% (survivors 97 and 105, judged equivalent) | `release_1_0`; `signoff_eco1` |
| Coverage of lines and branches | 90% | 92.5%, 92.5% | 92.8%, 92.7% | `release_1_0`; `signoff_eco1` |
| Planted fault: the backlog margin dropped | caught | n/a | caught by run drops (case control_write) | `signoff_eco1` |
| Power at the workload | | 42.55 mW (typical) | 42.51 mW (typical) | `signoff_sixth`; `signoff_eco1` |
| CI time | about 20 minutes | 24.1 minutes for 9 steps | 36.0 minutes for 11 steps, not met: the sign-off bench lane of 1.1 (bench 25 minutes, most of it compiling the bench variants, then coverage and mutants) | CI rehearsals on clean clones of dc7965d; 3f08530 |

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

Also closed: the "group 0 next while scan_en is 0" part of the shift
sequencer check fails on its own broken input (`make sequencer_bad`: 5
errors, all on that check, in the resets run of a copy of the RTL whose
sequencer keeps its phase; in the CI rehearsal of commit 27fcf0c and in
`make signoff`), and the reset runs pass at RTL from eight random starts
and from all ones with a power-up clear through the test bypass
(`make resets_random`: 18 runs, BENCH PASS each, on the RTL of release
1.0; in `make signoff`; specification, Test, Testbench).

Open, and known limits:

- `make signoff` now signs off 1.0, applies the ECO and signs off 1.1 with
  every own check of both, but it was not run end to end: this version's
  1.1 figures come from the rebuilt 1.0 database, the ECO, the sign-off
  run of 1.1 and `make eco1-own-checks`, run one by one. 1.0's sign-off
  was not rerun, and 1.0's bench runs only in `make signoff`, not in CI.
- Backlog limit (specification, Backlog pass-through; review rows C10 and
  D8): within the arrival rule the limit is proven by the packet count
  only for part of the range of R. At the setting a source needs it rests
  on the densest re-coding found (half of the P_Skip of a row, not proven
  to be the largest share) for the first slice of every 1280x720 picture
  and for every slice from R = 2,321 in bursts or 2,575 otherwise; one
  setting more proves R = 3,600. In bursts, R of 4,094 and 4,095
  (settings 0 and 1) and of 4,337 to 4,351 (setting 0) are covered by
  neither. The proof takes coded macroblocks other than row starts as
  P_L0_16x16 without residual; other coded macroblocks rest on their
  measured cycles for each input bit.
- Release 1.0 is setting 0, whose documents asked for video packets
  75.2 us apart; the specified stream brings one every 73.5 us, and at
  that rate its limit for the first slice of a 1280x720 picture rests on
  the search, not on the count.
- A stream at its own rate on a continuous byte clock needs setting 2,
  where a 1280x720 stream of one slice a picture is never re-encoded (the
  rate then falls by picture drops alone).
- The bench plays the arrival modes on the listed cases only; no bench
  run checks the count rule for a source. Case static_burst still plays
  its packets 75.2 us apart.
- The ID register is not changed in 1.1; software tells the releases
  apart by writing CONTROL[13:12] and reading it back.
- The new backlog cone is the worst setup path of 1.1 (+0.546 ns in
  `signoff_eco1_check`, against +0.565 ns for 1.0's worst).
- Output depends on arrival time where a slice is passed (B1); temporal
  direct in passed B slices is not protected by the skip rule (B5); rows
  B6, B7, B10, B11 and B13 as the integration manual lists them.
- Mutant survivor 97 (the 8,191-bit limit in the cone of
  `mvreq_in_mvd_x`) is judged equivalent at the pins by reasoning in
  `runs/mutant_tests.rst`, not proved.
- The RTL check of 1.0 proves all but 8 of 24,412 compare points, which
  rest on 20,000 random cycles.
- The fast-corner SRAM clock margin is thin: 0.027 ns at u_mv_in.
- The design holds 45,107 cells (1.0) and 45,426 in synthesis of 1.1
  against the planned 45,000 (the plan was corrected from 31,000 after the
  first full pass; see the specification, Targets).
- The gate-level scan bench strobes outputs 29 ns after a group edge,
  while the shift constraints guarantee them from 30 ns.
- The own checks run under `make signoff`, not in CI, since they need the
  routed layout.
- CI takes 36.0 minutes (rehearsal of 3f08530), against about 20 asked:
  the sign-off bench lane of 1.1 spends 25 minutes in its bench check,
  most of it compiling the bench variants, before coverage and mutants.

## Use

The sign-off command `signoff` is a tool the project needs: it judges the
bench, the constraints and the layout against `signoff/toulon_chip.toml`
(release 1.0) and `signoff/toulon_chip_eco1.toml` (release 1.1), which
include the same locked limits. The tools that build the design are named
in `tools/README.rst`, and their commands stay in `tools/`.

Test command (what CI runs):

    make ci

It runs three lanes side by side: the sign-off bench of release 1.1 with
coverage and mutation checks; the design check of 1.0, the check that the
patched copies are `rtl/` with `eco/eco1.patch`, the model's self-tests
with the cases regenerated and compared, the long-header run at windows
48 and 64, and the workload's failure on a held-back row
(`make workload_bad`); and synthesis and the flow through placement, with
the checks on the placed design, the floorplan check and its failure on
broken layouts, the equivalence proof of the placed, scan-stitched
netlist and the early sign-off. It ends with a line
`ci: N passed, N failed in S s` (`ci: 11 passed, 0 failed in 2161 s` on
this machine for commit 3f08530, with nothing else running; the sign-off
bench lane is the longest). The sequencer's broken input
(`make sequencer_bad`), the letterbox at settings 0 and 1
(`make bench-letterbox`) and the reset runs from random starts
(`make resets_random`) each build a bench of their own and run in
`make signoff`; 1.0's bench runs there too, not in CI.

Sign-off from a clean checkout:

    make signoff

It rebuilds synthesis, the 1.0 layout through its ECO stage and the GDS,
runs the sign-off command on 1.0 and the project's own checks
(`make own-checks`); then it applies the ECO of 1.1 (`make eco1`: the
patched RTL resynthesized, the cone query, the changes on the routed 1.0
database, the netlist, the GDS and the timing of every mode), runs the
sign-off command on 1.1 and the own checks on its layout
(`make eco1-own-checks`). The own checks are `check_routed`, `four_state`,
`scan_sim`, `clock_check`, `hold_share`, `utilization`, `tm2_spacing`,
`pad_straps`, `ir_func`, `ir_shift`, and each check's `*_bad` target,
which passes only when the check fails on a broken input. An own check
that fails counts as open only while `signoff/pending` lists it. The
release runs are

    signoff run signoff/toulon_chip.toml --release
    signoff run signoff/toulon_chip_eco1.toml --release

on the same build, which admit nothing open.

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make gds`, `make handoff` and `make eco1-handoff` (GDS, abstract, timing
views at the slow, typical and fast corners, SPEF, netlist, SDCs),
`make eco1-picture`, `make antenna_strict`, `make equivalence`,
`make layout_picture`, `make ir_pictures`, `make resets_random`,
`make cases`. The bench script runs either release:
`tb/run.sh` for 1.0 and `DESIGN=eco/toulon_chip_eco1.json tb/run.sh` for
1.1.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of release 1.0, one module per file (frozen) |
| `eco/` | release 1.1: the RTL patch, the patched copies and their design file |
| `tb/` | chip testbench; `tb/gate/` the gate-level benches |
| `model/` | reference model, stream generator, output checker |
| `tests/cases/` | generated cases with their expected outputs |
| `tests/` | broken inputs for the own checks; `tests/faults/` the planted faults and broken RTL; `tests/measure/` the macroblock probe |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing, ECO stages, GDS and check targets |
| `scripts/` | own checks, GDS streaming and fill, the re-coding searches |
| `views/` | sign-off views of the pad cells and bond pads |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit formats, model, review, integration manual, pictures |
| `runs/` | run table and records |
