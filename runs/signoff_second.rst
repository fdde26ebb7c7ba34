Second whole sign-off run
=========================

``signoff run signoff/toulon_chip.toml -j 6 --record`` on the layout
rebuilt at commit fb2a659 (reset bypass as one kept mux cell, crossing
entries, scan listed as inserted after synthesis, the platform's bond-pad
layout, the top-up fill cleaned of pieces under the fill rules), with the
bench of commit eb32f0d. Nothing changed under the run. It took 40
minutes. The report's closing lines::

    FAIL  gatesim      23 of 24 items passed, 2198 s
            fail final/test=resets,seed=11: fails from seed1, seed2, seed3, ones: BENCH FAIL: 7 errors in test resets, after: shift: scan chains stitched, ones and zeros flushed through all eight in 4096 core cycles each
    PASS  drc          3 of 3 items passed, 2264 s
            note: not counted: 664 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  rtl          7 of 7 items passed, 2343 s
            note: not a full proof: 7 of 24310 compare points rest on 20000 random cycles (u_core.u_mv_predictor.u_input_side.mb_product[7], ...)
    PASS  mutants      2 of 2 items passed, 2425 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_mb_cycles=213 synth_cells=45325 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06 cell_area_um2=8.8434e+05 wire_length_um=2.7338e+06 power_mw=42.38 period_ns=8.333 setup_slack_ns=0.40673 hold_slack_ns=0.077659 timed_endpoints=52287 exceptions=24 excepted_endpoints=29156 max_delays_ns=58.333
    SIGNOFF FAIL toulon_chip (not signed off): 27 passed; failed: gatesim; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, placement, antenna, crossings (11
items), equiv, parasitics, electrical, slack (63 items), corners, lvs (26
items), coverage, grid, power, clocks, constrained, sdc, exceptions,
bench (17 runs), ir, macros, drc, rtl, mutants and goals. Open: routing,
on its pending row (each of the 32 items is a signal port's bond-pad
plate on TopMetal2).

Failed: gatesim, on the resets test of the routed netlist from every
start. The bench's new scan flush found the chains, but the TS monitor
read the scan data on the ts output pins during the flush as framing
errors (``sync flag on byte 0x00``). The monitor now ignores the pins from
the flush until the RTL is known, or on a netlist until the reset after
shift (commit 1bd8441). ``signoff run --only gatesim`` on the same
layout then passed 24 of 24 items in 7 minutes, and the RTL run of the
resets test passed.

The project's own checks on this layout (``make own-checks``) passed,
each with its broken input failing:

================================  ==========================================
check                             figure
================================  ==========================================
check_routed                      every rule, signals on Metal2 to Metal5
four_state                        6 output ports known from reset on
scan_sim                          22,665 load, 15,120 unload bits, 0 errors
clock_check                       skew 0.329 ns (core_clk, slow), groups
                                  0.234 to 0.329 ns, insertion 1.830 ns
hold_share                        1.46%
utilization                       53.5%
tm2_spacing                       0 violations
ir_func at 1.25x                  VDD 0.532%, VSS 0.476%
ir_shift at 1.25x                 VDD 0.382%, VSS 0.309%
================================  ==========================================
