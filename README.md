# Toulon-TRT

Toulon-TRT is a single-program H.264 transrater chip for mobile TV
remultiplexers, in IHP SG13G2. It takes one MPEG-2 transport stream,
passes every PID but one video PID unchanged, and lowers that PID's rate by
dropping residual, turning P macroblocks near the skip predictor into
P_Skip and dropping non-reference pictures under a virtual-buffer rate
control. The core runs at 120 MHz with eight single-port SRAMs and a ring
of 50 pads. The design is flat: one level, `toulon_chip`.

![Routed layout](doc/layout_routed.png)

The picture is the routed design (run `signoff_third`): SRAM rows along
the north and south edges with their pins facing the logic, the input FIFO
on the west edge and the output buffer on the east edge, inside the pad
ring. The placed design is in `doc/layout_placed.png`.

## Targets and results

The RTL is frozen (see the specification, section RTL freeze). Figures
come from `make signoff` on a clean checkout of commit 69af114 (run
`signoff_third`), whose rebuilt netlist and routed layout equal those of
commit fb2a659 byte for byte, and from the project's own checks that
`make signoff` runs on the same layout.

The sign-off command ended `SIGNOFF OPEN`: 29 checks passed, and the one
open item is the routing check's count of the bond pads' TopMetal2 plates
as signal routing (`signoff/pending`). The design is therefore not signed
off. Every own check passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells (planned estimate) | about 31,000 | 44,431 standard cells, 41,901 without buffers and ties; sign-off counts 45,325 | `signoff_third` |
| Cell count bar | at most 1.5 times 62,000 | pass | `signoff_third` |
| Starting utilization | 53% | 53.5% cells and SRAMs over the core after routing, fill aside | `make utilization` |
| Setup, every mode, slow and fast | clean | +0.407 ns worst (func, slow) | `signoff_third` |
| Hold, every mode, slow and fast | clean | +0.078 ns worst | `signoff_third` |
| Skew per domain, slow | 0.6 ns | core_clk 0.329, ts_in_clk 0.087, spi_sck 0.066, ts_out_launch 0.075 | `make clock_check` |
| Skew per shift group, slow | 0.6 ns | 0.234 to 0.329 ns | `make clock_check` |
| Core insertion delay from the pad, slow | 3.5 ns | 1.830 ns | `make clock_check` |
| SRAM clock no later than its read registers | every SRAM | 0.061 ns least margin, slow | `make clock_check` |
| Hold buffers | under 8% of cell area | 1.46% | `make hold_share` |
| Static IR drop, func, 1.25 times the workload | 2% per rail | VDD 0.532%, VSS 0.476% | `make ir_func` |
| Static IR drop, shift, 1.25 times the scan activity | 2% per rail | VDD 0.382%, VSS 0.309% | `make ir_shift` |
| Static IR drop at the workload's own load (sign-off) | 1.6% | pass | `signoff_third` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | 0 violations on the GDS | `make tm2_spacing` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check_routed` |
| DRC (kit deck with density), LVS | clean | pass, pass | `signoff_third` |
| Antennas | clean | pass; the stricter deck copy found no marker (on the layout of `signoff_first`) | `signoff_third`, `make antenna_strict` |
| Scan shift through all eight chains, bursts of 1 and 3 | no mismatch | 22,665 load and 15,120 unload bits, 0 mismatches | `make scan_sim` |
| Control outputs known after reset (four states) | none unknown | all six output ports known from reset on | `make four_state` |
| Equivalence, placed netlist to RTL | proved | equivalent (scan_en held at 0) | `make eqcheck` at fb2a659 |
| Cycles per macroblock (workload) | at most 400 | 213 | `signoff_third` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | `signoff_third` |
| Coverage of lines and branches | 90% | pass | `signoff_third` |
| Power at the workload | | 42.4 mW (typical) | `signoff_third` |

## Closed and open

Closed: the specification, interface and unit documents, the review
table, the reference model with its generator and nineteen cases, the RTL
of every unit at full size (frozen), the chip testbench, the three mode
constraints, synthesis, floorplan, power grid, scan swap and stitch,
placement, clock tree, routing, the GDS with seal ring and fill, the whole
sign-off run, the project's own sign-off scripts (each seen to fail on a
broken input), `make signoff` and the hand-off views (`make handoff`).

Open:

- Sign-off is not passed. The routing check counts each signal port's
  bond-pad plate on TopMetal2 as routing above Metal5; it is listed in
  `signoff/pending` as a fault of the command, and `make check_routed`
  holds every routed signal wire to Metal1 to Metal5 in its place.
- The design is 43% over the planned cell count.
- Clock groups follow units and are unbalanced (1,965, 852, 2,974 and
  1,763 flops against a quarter each within 10%), so chains cross groups.
- The north and south supply pads reach the core ring only through the
  pad ring's rails; the west and east pads connect directly. The drop is
  within its limit.
- Mutant survivors: the group-3 gate enable stuck at 1 in shift, the
  8,191-bit macroblock limit, sample_valid and the ts input reset
  synchronizer's first stage left without reset.
- The RTL check proves all but 7 of 24,310 compare points, which rest on
  random cycles.
- The own checks run under `make signoff`, not in CI, since they need the
  routed layout.
- Review case S1 (backlog pass-through) is not built;
  `doc/design_review.rst` lists it.

## Use

The sign-off command `signoff` is a tool the project needs: it judges the
bench, the constraints and the layout against `signoff/toulon_chip.toml`,
which includes the locked limits. The tools that build the design are
named in `tools/README.rst`, and their commands stay in `tools/`.

Test command (what CI runs):

    make ci

It runs the model's self-tests, the sign-off bench, coverage and mutation
checks, the long-header run at windows 48 and 64, synthesis and the flow
through placement with its checks, the floorplan check and its failure on
broken layouts, the equivalence proof and the early sign-off, and ends
with a line `ci: N passed, N failed`.

Sign-off from a clean checkout:

    make signoff

It rebuilds synthesis, the layout and the GDS, runs the sign-off command
and then the project's own checks (`make own-checks`): `check_routed`,
`four_state`, `scan_sim`, `clock_check`, `hold_share`, `utilization`,
`tm2_spacing`, `ir_func`, `ir_shift`, and each check's `*_bad` target,
which passes only when the check fails on a broken input. An own check
that fails counts as open only while `signoff/pending` lists it.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make handoff`, `make antenna_strict`, `make equivalence`,
`make layout_picture`, `make cases`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | chip testbench; `tb/gate/` the gate-level benches |
| `model/` | reference model, stream generator, output checker |
| `tests/cases/` | generated cases with their expected outputs |
| `tests/` | broken inputs for the own checks |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing, GDS and check targets |
| `scripts/` | own checks, GDS streaming and fill |
| `views/` | sign-off views of the pad cells and bond pads |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit formats, model, review, pictures |
| `runs/` | run table and records |
