# Toulon-TRT

Toulon-TRT is a single-program H.264 transrater chip for mobile TV
remultiplexers, in IHP SG13G2. It takes one MPEG-2 transport stream,
passes every PID but one video PID unchanged, and lowers that PID's rate by
dropping residual, turning P macroblocks near the skip predictor into
P_Skip and dropping non-reference pictures under a virtual-buffer rate
control. The core runs at 120 MHz with eight single-port SRAMs and a ring
of 50 pads. The design is flat: one level, `toulon_chip`.

![Placed layout](doc/layout_placed.png)

The routed layout is in `doc/layout_routed.png`.

The picture is the placed design (run `placed_window32`): SRAM rows along
the north and south edges with their pins facing the logic, the input FIFO
on the west edge and the output buffer on the east edge.

## Targets and results

Bench, coverage and mutation figures come from commit f2dcf21. Placement
and routed figures come from the layout built at commit 5a738de (routed at
commit 5434099); the RTL has changed since by the lane-write rewrite
(behaviour kept) and the parser's parameter-set rule, so the layout is one
RTL step behind. The records in `runs/` name their runs.
The design is taken through a routed database and a filled GDS; it is not
signed off, and no whole sign-off run has been made. Routed figures are
the flow's own extracted timing (run `routed_first`), not sign-off's.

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
| Coverage of lines and branches | 90% | 92.3% and 92.3% | sign-off coverage |
| Routed setup, func, slow / fast | clean | +0.495 / +4.995 ns | `routed_first` |
| Routed hold, worst over modes and corners | clean | +0.108 ns | `routed_first` |
| Routed setup, shift, slow | clean | -3.613 ns (scan outputs into 10 pF) | `routed_first` |
| Skew, core_clk and shift groups | 0.6 ns | 0.379; 0.257 to 0.351 ns | `routed_first` |
| Insertion from the pad input | 3.5 ns | 1.88 ns (3.92 ns from the port, see record) | `routed_first` |
| Hold buffers | under 8% of cell area | 1.48% | `routed_first` |
| Router violations, antennas | 0 | 0, 0 | `routed_first` |
| Density rules on the filled GDS | pass | pass | `gds_fill` |
| Rotated SRAM pins reached (trial route) | all | u_es_in 345 of 348 (3 outputs unused), u_out_buf 348 of 348 | `trial_route` |

IR drop, DRC beyond density, LVS and the sign-off command's own timing are
not measured yet.

## Closed and open

Closed: the specification and interface documents, the review table, the
reference model with its generator and nineteen cases, the RTL of every unit
at full size, the chip testbench (byte-for-byte against the model), the
three mode constraints, synthesis, floorplan, power grid, scan swap and
stitch, placement, a trial route, clock tree, routing, a GDS with seal
ring and fill, the equivalence proof and the early
sign-off of the placed design.

Open:

- Shift-mode setup misses on the scan outputs: the 16 mA pad takes about
  4.9 ns into 10 pF against the present shift budget.
- The sign-off command cannot yet read the routed layout: the bond-pad
  cell has no view in its configuration.
- The design is 34% over the planned cell count at every window size.
- Clock groups follow units and are unbalanced (1,965, 852, 2,974 and
  1,763 flops).
- The whole sign-off, IR analysis, DRC, LVS and the project's own
  sign-off scripts are not done, and the RTL is not frozen.
- Review case S1 (backlog pass-through) is not built;
  `doc/design_review.rst` lists it.

## Use

The sign-off command `signoff` is a tool the project needs: it judges the
bench, the constraints and the layout against `signoff/toulon_chip.toml`,
which includes the locked limits. The tools that build the design are
named in `tools/README.rst`, and their commands stay in `tools/`.

Test command (what CI runs):

    make ci

It runs the model's self-tests, the sign-off bench, coverage and mutation checks,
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
