# Toulon-TRT

Toulon-TRT is a single-program H.264 transrater chip for mobile TV
remultiplexers, in IHP SG13G2. It takes one MPEG-2 transport stream,
passes every PID but one video PID unchanged, and lowers that PID's rate by
dropping residual, turning P macroblocks near the skip predictor into
P_Skip and dropping non-reference pictures under a virtual-buffer rate
control. The core runs at 120 MHz with eight single-port SRAMs and a ring
of 50 pads. The design is flat: one level, `toulon_chip`.

![Placed layout](doc/layout_placed.png)

The picture is the placed design (run `placed_window32`): SRAM rows along
the north and south edges with their pins facing the logic, the input FIFO
on the west edge and the output buffer on the east edge.

## Targets and results

Layout figures come from commit 5a738de and bench figures from commit
3b2db96 (the records in `runs/` name their runs; the RTL did not change
between them but for the lane-write rewrite, which keeps behaviour).
The design is taken through placement and a trial route; it is not signed
off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells (planned estimate) | about 31,000 | 44,273 cells, 41,645 without buffers and ties (702,647 um2) | `placed_window32` |
| BIT_WINDOW (32 to 64, nearest the estimate) | | 32 (44,318 logic cells at 32, 44,629 at 48, 45,027 at 64) | `synth_bit_window` |
| Starting utilization | 53% | 53.0% (54.0% after placement) | `placed_window32` |
| Placed WNS, slow corner, func | no worse than -0.42 ns | +0.519 ns | `placed_window32` |
| Placed TNS, slow corner, func | | 0.000 ns | `placed_window32` |
| Cycles per macroblock (workload) | at most 400 | 213 (bench_mb_cycles) | sign-off bench |
| Bench runs | all pass | 12 of 12 at BIT_WINDOW 32; long headers also pass at 48 and 64 | sign-off bench, `make bench-windows` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off mutants |
| Equivalence, placed netlist to RTL | proved | equivalent (scan_en held at 0) | `eq_first`, CI |
| Rotated SRAM pins reached (trial route) | all | u_es_in 345 of 348 (3 outputs unused), u_out_buf 348 of 348 | `trial_route` |

Setup and hold in every mode, skew, insertion delay, hold-buffer share, IR
drop, DRC and LVS are not measured yet: no clock tree, routing or GDS has
been built.

## Closed and open

Closed: the specification and interface documents, the review table, the
reference model with its generator and sixteen cases, the RTL of every unit
at full size, the chip testbench (byte-for-byte against the model), the
three mode constraints, synthesis, floorplan, power grid, scan swap and
stitch, placement, a trial route, the equivalence proof and the early
sign-off of the placed design.

Open:

- Coverage is 87.6% of lines and 85.3% of branches against the 90% bar
  that applies from RTL freeze; it is not yet in CI.
- The design is 34% over the planned cell count at every window size.
- Clock groups follow units and are unbalanced (1,965, 852, 2,974 and
  1,763 flops).
- Clock tree, routing, GDS and the whole sign-off are not done.
- Review case S1 (backlog pass-through) is not built;
  `doc/design_review.rst` lists it.

## Use

The sign-off command `signoff` is a tool the project needs: it judges the
bench, the constraints and the layout against `signoff/toulon_chip.toml`,
which includes the locked limits. The tools that build the design are
named in `tools/README.rst`, and their commands stay in `tools/`.

Test command (what CI runs):

    make ci

It runs the model's self-tests, the sign-off bench and mutation check,
the long-header run at windows 48 and 64, synthesis and the flow
through placement with its checks, the floorplan check and its failure on
broken layouts, the equivalence proof and the early sign-off, and ends with
a line `ci: N passed, N failed`.

Other targets: `make synth`, `make place`, `make trial_route`,
`make equivalence`, `make layout_picture`, `make cases`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | chip testbench |
| `model/` | reference model, stream generator, output checker |
| `tests/cases/` | generated cases with their expected outputs |
| `tests/unit/` | unit testbenches |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, scan and placement scripts |
| `scripts/` | floorplan and scan check |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit formats, model, review |
| `runs/` | run table and records |
