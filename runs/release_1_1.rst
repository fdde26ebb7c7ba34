Release 1.1
===========

Release 1.1 is the routed 1.0 database with the functional ECO of
``eco/eco1.patch`` (record ``eco1_layout``), built by ``make eco1`` from the
committed files of commit bd6b84a. The release run read the same build as
``signoff_eco1`` and the ``runs/signoff.csv`` that run recorded (commit
dd6ea9f)::

    signoff run signoff/toulon_chip_eco1.toml --release -j 8 --out build/signoff_release_1_1

    SIGNOFF PASS toulon_chip_eco1: 32 passed; not applicable: rebuilt, levels
    figures: bench_mb_cycles=213 synth_cells=45426 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.9128e+05 wire_length_um=2.7471e+06 power_mw=42.511 period_ns=8.333
        setup_slack_ns=0.54605 hold_slack_ns=0.11664 timed_endpoints=52539 exceptions=24
        excepted_endpoints=29368 max_delays_ns=58.333

Nothing was open: ``signoff/pending`` is empty. Every check passed, the
frozen parts of 1.0 among them, or had nothing to judge (no committed
views, no hardened level). The record check found all 16 recorded figures
within 2% of ``signoff_eco1``. The release bars count the design's own
bench alone for coverage and mutants:

=================================  ==========================  ===========================
item                               bar                         release 1.1
=================================  ==========================  ===========================
mutants, all                       85%                         100% (30 of 30, 2 equivalent)
mutants, control                   70%                         90% (18 of 20, 1 equivalent)
coverage, lines / branches         90%                         92.8% / 92.6%
planted fault (margin dropped)     caught                      caught by run drops
cycles per macroblock (goal)       400                         213
die area (goal)                    6,130,000 um2               6.1207e6 um2 (frozen outline)
static drop at the workload        1.6%                        VDD 0.363%, VSS 0.333%
setup / hold slack                 0                           +0.546 / +0.117 ns
=================================  ==========================  ===========================

The control survivors are 97 (the 8,191-bit limit held at 1 in the cone of
``mvreq_in_mvd_x``) and 105 (``u_ts_input.sample_valid`` never reset),
judged equivalent at the pins in ``mutant_tests``, not proved. The release
run leaves the kit's extra DRC rules out for a design of over 10,000 cells
(591 rules); the full run of ``signoff_eco1`` ran them (863 rules) and
passed.

The project's own checks ran on the same layout with
``make eco1-own-checks``: all ten passed and all eight bad-input targets
failed their checks as they must (README, Targets and results).
The stricter copy of the antenna deck found 0 markers on the 1.1 GDS
(``make antenna_strict ANTENNA_GDS=build/eco1/gds/toulon_chip.gds
ANTENNA_DIR=build/eco1/antenna_strict``, commit c0eda40, 25 minutes).

The hand-off views of the ECO layout were built with ``make eco1-handoff``
and are not committed: the GDS with seal ring and fill, the abstract LEF,
the netlist, a Liberty timing view and a SPEF at each of the slow, typical
and fast corners (one session a corner), and the SDCs. The extraction rules
are nominal, so the SPEFs differ in 48 of 2.77 million lines.

Not run for this release: ``make signoff`` end to end. Its parts ran one by
one on this build: the 1.0 rebuild, the ECO, the sign-off of 1.1 and the
own checks of the ECO layout. The sign-off of 1.0 was not run again.
