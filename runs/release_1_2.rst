Release 1.2
===========

Release 1.2 is the 133 MHz grade: release 1.1's RTL in the layout that
``make grade-133`` builds (record ``grade_133_layout``), the same build that
``signoff_133`` signed off, with the ``runs/signoff.csv`` rows that run
recorded (commit e2fa4ff)::

    signoff run signoff/toulon_chip_133.toml --release -j 6 --out build/signoff_release_133

    SIGNOFF PASS toulon_chip_133: 32 passed; not applicable: rebuilt, levels
    figures: bench_mb_cycles=214 synth_cells=45439 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.9624e+05 wire_length_um=2.7128e+06 power_mw=47.159 period_ns=7.5
        setup_slack_ns=0.087302 hold_slack_ns=0.10619 timed_endpoints=52539 exceptions=24
        excepted_endpoints=29368 max_delays_ns=57.5

Nothing was open: ``signoff/pending`` is empty. Every check passed, the
frozen ports, pins, pin order and outline of release 1.1 among them, or
had nothing to judge (no committed views, no hardened level). The record
check found all 16 recorded figures within 2% of ``signoff_133``. The
release bars count the design's own bench alone for coverage and mutants:

=================================  ==========================  ===========================
item                               bar                         release 1.2
=================================  ==========================  ===========================
mutants, all                       85%                         100% (30 of 30, 2 equivalent)
mutants, control                   70%                         90% (18 of 20, 1 equivalent)
coverage, lines / branches         90%                         92.8% / 92.6%
planted fault (margin dropped)     caught                      caught by run drops at 7.5 ns
cycles per macroblock (goal)       400                         214
setup / hold slack                 0                           +0.087 / +0.106 ns
power at the workload                                          47.16 mW (typical)
static drop at the workload        1.6%                        VDD 0.411%, VSS 0.374%
=================================  ==========================  ===========================

The release run leaves the kit's extra DRC rules out for a design of over
10,000 cells; ``signoff_133`` ran them (863 rules, 0 markers outside the
black boxes). The stricter copy of the antenna deck found 0 markers on
the grade's GDS (``make grade-133-antenna_strict``).

A first release run started at 15:01 on the same build was killed by the
machine's out-of-memory handler after about 70 minutes, while three
sign-off runs of ``make signoff`` ran beside it; every check that it had
finished had passed. The run above was started again at 16:22 and took 87
minutes.

The hand-off views were built from the same layout with ``make
grade-133-handoff`` and are not committed: the GDS with seal ring and fill,
the abstract LEF, the netlist, a Liberty timing view and a SPEF at each of
the slow, typical and fast corners, each corner in a session of its own,
and the grade's SDCs (``func.sdc`` with core_period 7.5, and the shared
shift, capture, common and asynchronous SDCs).

The layout's digests are in ``runs/release_digests.txt`` (release 1.2),
and ``make release-digests`` compares a rebuild of all three releases with
them.
