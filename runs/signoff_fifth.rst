Fifth whole sign-off run: balanced groups, pad straps, backlog pass-through
===========================================================================

``make signoff`` ran on a clean checkout of commit 96b757e, the first
with the balanced clock groups, the ECO stage, the pad straps of every
core supply pad and the backlog pass-through. A release run
(``signoff run --release``) ran beside it on the same build. Both failed::

    make signoff:   SIGNOFF FAIL toulon_chip (not signed off): 28 passed; failed: drc, record
    --release:      SIGNOFF FAIL toulon_chip (not signed off): 29 passed; failed: record

The rebuilt layout matched the trial build of the same RTL: 45,107 cells
in synthesis, scanned groups of 1,968, 1,950, 1,908 and 1,763 flops in
chains of 984/984, 975/975, 954/954 and 882/881, and an ECO that mended
the shift-mode reset paths (setup -0.498 to +0.404 ns at global
extraction, 106 cells added, fill aside).

DRC. The full run applies the kit's extra rules, which a release of over
10,000 cells leaves out, and they found six markers of the slit rule::

    fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
        at (1897.00, 327.05), (1099.00, 2146.01), (1897.65, 2146.01)
    fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00'
        at (1015.00, 310.30), (553.00, 2162.76), (1372.00, 2162.76)

They lie on the new straps of the north and south supply pads, which ran
65 um (TopMetal2, VDD) and 80 um (TopMetal1, VSS) wide. Commit 70d2cd0
cuts each strap into fingers of at most 25 um, 5 um apart, which keeps
TM2.bR and needs no slit; the pad strap check still joins all ten pads.

Record. The design's main figures had moved, and excepted_endpoints
(29,356 against the recorded 29,156, from the 34 new flops) left its band.
A run with ``--record`` over bench, size, placement, routing, power, slack,
constrained and exceptions renewed ``runs/signoff.csv`` from this layout.

Every other check passed in both runs. The release run's figures::

    figures: bench_mb_cycles=213 synth_cells=45107 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.9061e+05 wire_length_um=2.7409e+06 power_mw=42.55 period_ns=8.333
        setup_slack_ns=0.5652 hold_slack_ns=0.11664 timed_endpoints=52525 ...

Mutants: 100% of 30 in all (2 proved equivalent) and 95% of 20 in control
(2 proved equivalent), with survivor 97 alone (the 8,191-bit limit in the
cone of ``mvreq_in_mvd_x``, judged equivalent at the pins in
``mutant_tests``). Coverage 92.5% of lines and of branches. The RTL check
left 8 of 24,412 compare points to 20,000 random cycles. Every own check
and bad-input target passed on this layout.
