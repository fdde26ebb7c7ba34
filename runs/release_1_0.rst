Release 1.0
===========

Release 1.0 is the layout of commit 392c269. ``make signoff`` rebuilt it
from an empty build folder on a clean checkout of that commit (run
``signoff_sixth``), and the release run read the same build::

    signoff run signoff/toulon_chip.toml --release -j 6 --out build/signoff_release

    SIGNOFF PASS toulon_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_mb_cycles=213 synth_cells=45107 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.9061e+05 wire_length_um=2.7409e+06 power_mw=42.55 period_ns=8.333
        setup_slack_ns=0.5652 hold_slack_ns=0.11664 timed_endpoints=52525 exceptions=24
        excepted_endpoints=29356 max_delays_ns=58.333

Nothing was open: ``signoff/pending`` is empty. Every check passed or had
nothing to judge (no frozen design, no committed views, no hardened
level, no planted fault). The release bars count the design's own bench
alone for coverage and mutants:

=================================  ==========================  ===========================
item                               bar                         release 1.0
=================================  ==========================  ===========================
mutants, all                       85%                         100% (30 of 30, 2 equivalent)
mutants, control                   70%                         95% (19 of 20, 2 equivalent)
coverage, lines / branches         90%                         92.5% / 92.5%
cycles per macroblock (goal)       400                         213
die area (goal)                    6,130,000 um2               6.1207e6 um2
static drop at the workload        1.6%                        VDD 0.363%, VSS 0.333%
=================================  ==========================  ===========================

The control survivor is 97, the 8,191-bit limit held at 1 in the cone of
``mvreq_in_mvd_x``, judged equivalent at the pins in ``mutant_tests``. The
release run leaves the kit's extra DRC rules out for a design of over
10,000 cells; the full run of ``signoff_sixth`` ran them. The stricter
copy of the antenna deck found 0 markers on the release GDS, run by the
recipe of ``make antenna_strict`` as commit 4798d20 gives it (the report
at an absolute path), since the target of 392c269 wrote its report into
the GDS's folder and failed on the layout of ``signoff_fifth``.

Later commits add the run records, the documents and the README, and set
the strict antenna report to an absolute path; none changes an input of
the layout or of sign-off.

The hand-off views were built from the same layout with ``make handoff``
and are not committed: the GDS with seal ring and fill, the abstract LEF,
the netlist, a Liberty timing view and a SPEF at each of the slow, typical
and fast corners, and the SDCs of the three modes. The extraction rules
are nominal, so the three SPEFs are the same extraction: they differ in 48
of 2.8 million lines, in the last digits of a few coupling and pin
capacitances.
