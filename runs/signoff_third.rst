Third whole sign-off run, from a clean checkout
===============================================

``make signoff`` on a fresh clone of commit 69af114, with an empty build
folder: synthesis, the layout and the GDS were rebuilt, then
``signoff run signoff/toulon_chip.toml -j 6`` and the project's own
checks ran. The synthesized netlist and the routed DEF came out equal,
byte for byte, to those of ``signoff_second``, so this run reads the same
layout with the bench of commit 1bd8441. A CI run went on beside it, and
the sign-off run took 57 minutes. The report's closing lines::

    OPEN  routing      5 of 6 items passed, 1895 s
            fail top_layer: 32 nets above Metal5: core_clk on TopMetal2 at 2369.000 2072.000 um, irq on TopMetal2 at 1750.000 105.000 um, ... [open: tool: sign-off counts the 32 signal ports' bond-pad shapes on TopMetal2 as signal routing above Metal5; ...]
    PASS  gatesim      24 of 24 items passed, 2745 s
    PASS  rtl          7 of 7 items passed, 2948 s
    PASS  mutants      2 of 2 items passed, 3070 s
    PASS  drc          3 of 3 items passed, 3381 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mb_cycles=213 synth_cells=45325 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06 cell_area_um2=8.8434e+05 wire_length_um=2.7338e+06 power_mw=42.38 period_ns=8.333 setup_slack_ns=0.40673 hold_slack_ns=0.077659 timed_endpoints=52287 exceptions=24 excepted_endpoints=29156 max_delays_ns=58.333
    SIGNOFF OPEN toulon_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every check passed but routing, whose one failing item stands on its
pending row. The gate-level check, which failed in ``signoff_second``,
passed 24 of 24 runs. Mutants: 93.3% of all and 90.0% of control
mutants caught, with survivors at the group-3 gate enable (stuck at 1),
the ts input reset synchronizer's first stage (never reset), the
8,191-bit macroblock limit and sample_valid (never reset). The RTL check
proves all but 7 of 24,310 compare points, which rest on 20,000 random
cycles.

The own checks of ``make own-checks`` then ran in the same clone:
every one passed with the figures of ``signoff_second`` (skew 0.329 ns,
insertion 1.830 ns, hold buffers 1.46%, utilization 53.5%, no TM2.bR
violation, IR drop at 1.25 times 0.532% on VDD in func and 0.382% in
shift), and each broken input failed its check. ``make signoff`` ended
with exit status 0.
