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

## Release 1.0

Release 1.0 is the layout of commit 392c269. The RTL is frozen at commit
c38b2be (see the specification, section RTL freeze). `make signoff` on a
clean checkout of that commit ended `SIGNOFF PASS` (run `signoff_sixth`),
every own check passed and every bad-input target failed its check as it
must, and `signoff run signoff/toulon_chip.toml --release` on the same
build ended `SIGNOFF PASS` with nothing open (`release_1_0`).
`signoff/pending` is empty. The design is signed off. Later commits add
the run records, the documents and this README, set the report of
`make antenna_strict` to an absolute path, and add bench cases and checks
for the backlog limit (below); none changes the RTL or an input of the
layout.

## Targets and results

Figures come from run `signoff_sixth`, `make signoff` on a clean checkout
of commit 392c269, and from the own checks that it runs on the
same layout, unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | planned 45,000 (first estimate 31,000) | 45,107 in synthesis; 42,566 without buffers and ties | `signoff_sixth` |
| Cell count bar | at most 1.5 times 62,000, buffers and ties aside | 42,566, pass | `signoff_sixth` |
| Die area | at most 6,130,000 um2 | 6,120,700 um2 (2,474 um square) | `signoff_sixth` |
| Starting utilization | 53% | 53.7% cells and SRAMs over the core after routing, fill aside | `make utilization` |
| Setup, every mode, slow and fast | clean | +0.565 ns worst | `signoff_sixth` |
| Hold, every mode, slow and fast | clean | +0.117 ns worst | `signoff_sixth` |
| Skew per domain, slow | 0.6 ns | core_clk 0.393, ts_in_clk 0.096, spi_sck 0.077, ts_out_launch 0.083 | `make clock_check` |
| Skew per shift group, slow | 0.6 ns | 0.256 to 0.323 ns | `make clock_check` |
| Core insertion delay from the pad, slow | 3.5 ns | 1.876 ns | `make clock_check` |
| SRAM clock no later than its read registers | every SRAM | least margin 0.046 ns slow, 0.027 ns fast (u_mv_in) | `make clock_check` |
| Clock groups | a quarter of the scanned flops each, within 10% (1,707 to 2,087) | 1,968, 1,950, 1,908, 1,763; two chains inside each, none crossing | `make check_routed` |
| Hold buffers | under 8% of cell area | 1.52% | `make hold_share` |
| Static IR drop, func, 1.25 times the workload | 2% per rail | VDD 0.487%, VSS 0.443% | `make ir_func`, `ir_release` |
| Static IR drop, shift, 1.25 times the scan activity | 2% per rail | VDD 0.331%, VSS 0.296% | `make ir_shift`, `ir_release` |
| Static IR drop at the workload's own load (sign-off) | 1.6% | VDD 0.363%, VSS 0.333% | `signoff_sixth` |
| Core supply pads joined to the core ring | every pad, all four sides | 10 of 10 by straps of their own | `make pad_straps` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | 0 violations on the GDS | `make tm2_spacing` |
| Signal layers (the specification: Metal1 to Metal5) | Metal1 to Metal5 | Metal2 to Metal5, 52,885 routed nets | `make check_routed` |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | `signoff_sixth` |
| Antennas | clean | pass; the stricter deck copy found 0 markers on the release GDS | `signoff_sixth`, `release_1_0` |
| Scan shift through all eight chains, bursts of 1 and 3 | no mismatch | 22,767 load and 15,744 unload bits, 0 mismatches | `make scan_sim`, `scan_shift_release` |
| Control outputs known after reset (four states) | none unknown | all six output ports known from 167.7 ns on | `make four_state` |
| Equivalence, placed scan-stitched netlist to RTL | proved | equivalent with scan_en held at 0 | `make equivalence` in CI (lane of the flow) |
| Cycles per macroblock (workload) | at most 400 | 213 | `signoff_sixth` |
| Mutants caught, the design's own bench | 85% of 30, 70% of 20 in control | 100%, 95% | `release_1_0`; the same with the new cases in the CI rehearsal of dc7965d |
| Coverage of lines and branches | 90% | 92.5%, 92.5% | `release_1_0`; the same in the CI rehearsal of dc7965d |
| Power at the workload | | 42.55 mW (typical) | `signoff_sixth` |
| CI time | about 20 minutes | 24.1 minutes for 9 steps, the sign-off bench lane with its mutation check the longest | CI rehearsal on a clean clone of dc7965d |

## Closed and open

Closed: the specification, interface, unit and integration documents, the
review tables, the reference model with its generator and twenty-six
cases, the RTL of every unit at full size (frozen), the chip testbench,
the three mode constraints, synthesis, floorplan, power grid with every
core supply pad strapped to its ring, scan swap and stitch (two chains
inside each balanced clock group), placement, clock tree, routing, the ECO
stage on the routed database, the GDS with seal ring and fill, sign-off
(`SIGNOFF PASS`), the release run, the project's own sign-off scripts
(each seen to fail on a broken input), `make signoff` and the hand-off
views (`make handoff`).

Open, and known limits:

- Backlog limit under re-coded skips (review row B4, record
  `runs/recoded_skips.rst`): the densest re-coding found is half of the
  P_Skip of a row (cases `recoded_skips`, `recoded_long` and
  `recoded_starts`, 1,634
  re-coded in a 1280x720 slice, 35.9 and 36.3 cycles a macroblock
  measured). The specification now counts packets from the elapsed time,
  since a second review showed that the old credit for input bits does not
  hold packet by packet. Under the arrival rule now stated in the
  interface document (video packets 75.2 us apart, each whole within
  10 us), the limit holds for every mix at R below 1,791 and at R = 3,600,
  and for the mixes found at every R. That half is the largest share is
  not proven (row C10).
  No overflowing case was found, so the RTL and release 1.0 are unchanged.
- The arrival rule itself is a stated limit (B2): video packets closer
  than 75.2 us, or spread out and then in bursts, can overflow the input
  FIFO. The output depends on arrival time where a slice is passed (B1,
  stated in the specification); a slice with 4,352 or more macroblocks
  left is always passed, and a 1280x720 picture coded as one slice is
  passed whole when more than 64 words are held at its header (B6, B7);
  header bytes, other macroblock types and the interrupt of SLICES_PASSED
  (B10, B11, B13).
- The workload run fails, and prints no figure, when its row was passed
  under backlog; `make workload_bad` shows this on a held-back workload
  (in CI).
- Temporal direct in passed B slices is not protected by the skip rule
  (review row B5; spatial direct is, by the colZeroFlag condition).
- Mutant survivor 97 (the 8,191-bit limit in the cone of
  `mvreq_in_mvd_x`) is judged equivalent at the pins by reasoning in
  `runs/mutant_tests.rst`, not proved; so is a `sample_valid` without
  reset in earlier draws.
- The RTL check proves all but 8 of 24,412 compare points, which rest on
  20,000 random cycles.
- The fast-corner SRAM clock margin is thin: 0.027 ns at u_mv_in.
- The design holds 45,107 cells against the planned 45,000 (the plan was
  corrected from 31,000 after the first full pass; see the specification,
  Targets).
- The gate-level scan bench strobes outputs 29 ns after a group edge,
  while the shift constraints guarantee them from 30 ns.
- The own checks run under `make signoff`, not in CI, since they need the
  routed layout.

## Use

The sign-off command `signoff` is a tool the project needs: it judges the
bench, the constraints and the layout against `signoff/toulon_chip.toml`,
which includes the locked limits. The tools that build the design are
named in `tools/README.rst`, and their commands stay in `tools/`.

Test command (what CI runs):

    make ci

It runs three lanes side by side: the sign-off bench with coverage and
mutation checks; the model's self-tests, the cases regenerated and
compared, the long-header run at windows 48 and 64, and the workload's
failure on a held-back row (`make workload_bad`); and synthesis and
the flow through placement, with the checks on the placed design, the
floorplan check and its failure on broken layouts, the equivalence proof
of the placed, scan-stitched netlist (`make equivalence` with scan_en held
at 0) and the early sign-off. It ends with a line
`ci: N passed, N failed in S s` (`ci: 9 passed, 0 failed in 1447 s` on
this machine for commit dc7965d, most of it in the mutation check).

Sign-off from a clean checkout:

    make signoff

It rebuilds synthesis, the layout through the ECO stage and the GDS, runs
the sign-off command and then the project's own checks
(`make own-checks`): `check_routed`, `four_state`, `scan_sim`,
`clock_check`, `hold_share`, `utilization`, `tm2_spacing`, `pad_straps`,
`ir_func`, `ir_shift`, and each check's `*_bad` target, which passes only
when the check fails on a broken input. An own check that fails counts as
open only while `signoff/pending` lists it. The release run is

    signoff run signoff/toulon_chip.toml --release

on the same build, which admits nothing open.

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make gds`, `make handoff` (GDS, abstract, timing views at the slow,
typical and fast corners, SPEF, netlist, SDCs), `make antenna_strict`,
`make equivalence`, `make layout_picture`, `make ir_pictures`,
`make cases`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | chip testbench; `tb/gate/` the gate-level benches |
| `model/` | reference model, stream generator, output checker |
| `tests/cases/` | generated cases with their expected outputs |
| `tests/` | broken inputs for the own checks; `tests/measure/` the macroblock probe |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing, ECO, GDS and check targets |
| `scripts/` | own checks, GDS streaming and fill, the re-coding searches |
| `views/` | sign-off views of the pad cells and bond pads |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit formats, model, review, integration manual, pictures |
| `runs/` | run table and records |
