Fourth whole sign-off run: the first pass
=========================================

``make signoff`` ran on a clean checkout of commit faef86a, whose design
and layout scripts equal those of ``signoff_third``; only the limits
changed. The routing limits no longer set a signal top layer, since the
chip's ports are its bond pads and their plates lie on TopMetal2, and a
goal bounds the die area at the frozen outline of 6,130,000 um2.

The sign-off command passed::

    PASS  routing      5 of 5 items passed, 832 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS toulon_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_mb_cycles=213 synth_cells=45325 die_area_um2=6.1207e+06 ...
        power_mw=42.38 period_ns=8.333 setup_slack_ns=0.40673 hold_slack_ns=0.077659

The figures equal those of ``signoff_third``. The mutation check kept its
survivors (group-3 gate enable stuck at 1, ``u_reset_ts_in.first`` never
reset, and in control the 8,191-bit limit).

One own check failed. ``make check_routed`` stopped with a script error,
because the floorplan check read the signal top layer from the limits
file, which no longer holds it. Every other own check and every bad-input
target passed. Commit f3ecd75 gives the check the specification's signal
layers (Metal1 to Metal5) from the flow settings, and it passed on the
next layout.

The run signs off the design before the balanced clock groups, the ECO
stage and the backlog pass-through, so it is kept as a record and not as
the release.
