signoff_eco1
============

The whole sign-off of release 1.1 on the ECO layout of commit bd6b84a
(``build/eco1``, built by ``make eco1`` on the 1.0 database rebuilt from the
committed flow), with the bench, cases and planted fault of the same
commit. Later commits change documents, records, the Makefile's CI lanes
and ``runs/signoff.csv``, and no RTL, bench, case, constraint or layout
input::

    signoff run signoff/toulon_chip_eco1.toml --record -j 8 --out build/signoff/toulon_chip_eco1

    SIGNOFF PASS toulon_chip_eco1: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=213 synth_cells=45426 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.9128e+05 wire_length_um=2.7471e+06 power_mw=42.511 period_ns=8.333
        setup_slack_ns=0.54605 hold_slack_ns=0.11664 timed_endpoints=52539 exceptions=24
        excepted_endpoints=29368 max_delays_ns=58.333

It took 87 minutes, beside the own checks of the ECO layout and a CI rehearsal. ``--record`` wrote the 14 main
figures of ``toulon_chip_eco1`` into ``runs/signoff.csv``, so ``record`` had
nothing to compare.

=================================  ==========================  ===================================
item                               bar                         release 1.1
=================================  ==========================  ===================================
frozen                             as listed                   7 of 7; 56 removed gates, 2 added
                                                               flops, 0 moved, 267 nets rerouted
goals                              cells_added 400, removed    112, 56, 267
                                   300, nets_rerouted 400
equiv                              final equal to synthesis    6 of 6 (resynthesized patched RTL)
rtl                                final equal to the RTL      7 of 7; 10 of 24,418 points on
                                                               20,000 random cycles (mb_product)
bench                              every run                   12 of 12, with +release=1.1
gatesim                            synthesized and final       24 of 24, three random starts and
                                                               all ones each
mutants, all                       85%                         100% (30 of 30, 2 equivalent)
mutants, control                   70%                         90% (18 of 20, 1 equivalent)
coverage, lines / branches         90%                         92.8% / 92.7% (92.6% by the bench
                                                               alone)
faults                             caught                      backlog_margin_term, by run drops
slack, setup / hold                0                           +0.546 / +0.117 ns
static drop at the workload        1.6%                        VDD 0.363%, VSS 0.333%
power                                                          42.51 mW (typical)
drc                                clean                       863 rules with density, pass
lvs                                clean                       175,578 instances, 0 opens, 0 shorts
=================================  ==========================  ===================================

The control survivors are 97 (the 8,191-bit limit held at 1 in the cone of
``mvreq_in_mvd_x``) and 105 (``u_ts_input.sample_valid`` never reset), both
judged equivalent at the pins in ``mutant_tests``, not proved. The planted
fault drops the margin from the patched RTL; sign-off planted it in a copy
of the project, where run drops failed (``BENCH FAIL: 17 errors in test
drops``, case control_write).

An earlier partial run on the ECO layout before its register names were
escaped (``signoff_eco1_layout``, ``--only`` of the layout, logic and timing
checks) failed parasitics: 11 nets on the two new flops had no parasitics,
since their instance names held plain bus brackets. The stage now names
them as the netlist reader does (record ``eco1_layout``).
