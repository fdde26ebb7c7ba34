Sixth whole sign-off run: the first pass of the final design
============================================================

``make signoff`` ran on a clean checkout of commit 392c269, with an empty
build folder. It differs from ``signoff_fifth`` in the pad straps, now cut
into fingers of at most 25 um, and in the recorded figures. The rebuilt
layout matched ``signoff_fifth`` elsewhere: 45,107 cells in synthesis,
groups of 1,968, 1,950, 1,908 and 1,763 scanned flops, and the same ECO
(106 cells added, shift setup -0.498 to +0.404 ns at the flow's
extraction).

::

    PASS  drc          3 of 3 items passed, 3200 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS toulon_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_mb_cycles=213 synth_cells=45107 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.9061e+05 wire_length_um=2.7409e+06 power_mw=42.55 period_ns=8.333
        setup_slack_ns=0.5652 hold_slack_ns=0.11664 ...

DRC ran 863 rules of the kit's deck with density and the extra rules, and
the slit rules that ``signoff_fifth`` broke found nothing. Every own check
passed and every bad-input target saw its check fail:

==============  =========================================================
own check       result on this layout
==============  =========================================================
check_routed    groups 1,968/1,950/1,908/1,763, two chains inside each;
                signals on Metal2 to Metal5
four_state      all six control outputs known from 167.7 ns
scan_sim        22,767 load and 15,744 unload bits, 0 mismatches
clock_check     skew core_clk 0.393 ns, groups 0.256 to 0.323 ns slow;
                insertion from the pad 1.876 ns; SRAM margin 0.046 ns
                slow, 0.027 ns fast
hold_share      1.52%
utilization     53.7%
tm2_spacing     0 violations
pad_straps      10 of 10 core supply pads joined to the ring
ir_func         VDD 0.487%, VSS 0.443% at 1.25 times the workload
ir_shift        VDD 0.331%, VSS 0.296% at 1.25 times the scan activity
==============  =========================================================

Compared with the last run of the frozen design before these changes
(``signoff_fourth``): setup +0.407 to +0.565 ns, hold +0.078 to
+0.117 ns, power 42.38 to 42.55 mW, cells 45,325 to 45,107, all mutants
93.3% to 100%, control mutants 95% to 95% (a new draw), coverage 92.3%
to 92.5%.
