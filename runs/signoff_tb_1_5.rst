Earlier releases signed off again on the testbench of release 1.5
=================================================================

Release 1.5 changed the chip testbench that every release shares: each
run now sits in an initial block of its own, the scan flush covers 2,048
shifts, and the output monitor leaves the edge at time zero unjudged. The
earlier releases' sign-off configurations were therefore run again, on
layouts rebuilt from a clean clone of e1c3cf4 (build folder under
``/var/cache``, 15 cores, 47 GB), to show that their checks still pass
on the changed bench.

Rebuild and digests
-------------------

``make layout-1-0`` then ``make layout-1-1``, beside ``make layout-1-2``,
``make layout-1-4`` and ``make layout-1-5`` (8 threads each), built the
five released layouts in 22 minutes (02:26 to 02:48 on 2026-12-28).
``make release-digests`` then reported ``release digests: 47 of 47 equal
the release's``: the synthesized and final netlists, routed DEFs, GDS
files and SDCs of releases 1.0, 1.1, 1.2, 1.4 and 1.5.

Bench alone
-----------

Before the rebuild, ``signoff run CONFIG --only lock,design,bench -j 5``
passed on the five earlier configurations, three and then two at once,
each with ``bench 17 of 17 items passed`` in 120 to 146 s:
``toulon_chip``, ``toulon_chip_eco1``, ``toulon_chip_133``,
``toulon_chip_mend_133`` and ``toulon_chip_mend``.

Sign-off runs
-------------

``make -k -j 6 --output-sync=target signoff-1-0 signoff-1-1 signoff-1-2
signoff-1-4 signoff-1-4-120`` ran the sign-off command on the rebuilt
layouts, two runs at once on 6 cores each, with the own checks of each
layout after its run (once for 1.4, at 133 MHz). It started at 02:49;
the wall times below leave out the wait for a slot.
Without ``--record``, the CSV is unchanged. Each of the four runs that
finished ended ``SIGNOFF PASS``.

==========================  ===============  ======  ======  ===============  ============  =====  ======  =================
configuration               verdict          setup   hold    coverage %       mutants %     power  cycles  wall,
                                             ns      ns      lines, branches  all, control  mW     per MB  peak
==========================  ===============  ======  ======  ===============  ============  =====  ======  =================
toulon_chip (1.0)           PASS, 30 passed  +0.565  +0.117  92.8, 92.6       100, 95       42.52  213     61.6 min, 23.1 GB
toulon_chip_eco1 (1.1)      PASS, 32 passed  +0.546  +0.117  92.8, 92.6       100, 90       42.51  213     77.9 min, 20.7 GB
toulon_chip_mend_133 (1.4)  PASS, 32 passed  +0.094  +0.120  92.8, 92.4       100, 95       47.57  214     65.2 min, 22.7 GB
toulon_chip_mend (1.4)      PASS, 32 passed  +0.927  +0.120  92.8, 92.4       100, 90       43.04  213     92.2 min, 19.7 GB
toulon_chip_133 (1.2)       stopped, 30 passed
==========================  ===============  ======  ======  ===============  ============  =====  ======  =================

The verdict lines name the items not applicable: ``frozen, rebuilt,
levels, faults`` for 1.0 and ``rebuilt, levels`` for the others; the
check of the planted fault (backlog margin dropped) passed on 1.1 and on
1.4 at both clocks. Slacks, cell counts and cycles per macroblock equal those of
the releases' own sign-off runs. Coverage of 1.0 is 92.8% and 92.6%
against 92.5% and 92.5% in ``signoff_sixth``, and its power 42.52 mW
against 42.55 mW there, on a layout with the same digests; the cause of
these differences was not traced. The control survivors are the
syntax decoder's 8,191-bit limit in each run and, in the runs at 90%,
``u_ts_input.sample_valid`` never reset, the two survivors of
``signoff_eco1``. The own checks of 1.0, 1.4
and 1.1 passed (13.4, 14.9 and 18.0 minutes).

The bench runs outside the sign-off command ``make sequencer_bad``,
``make bench-letterbox`` and ``make resets_random`` passed beside the
runs. The other bench runs of ``make signoff`` (``bench-mend``,
``bench-mend-before``, ``bench-mend2``, ``bench-mend2-before``) passed in
the CI rehearsal of 90404f6 on the same sources.

What was not done
-----------------

- The run of ``toulon_chip_133`` (release 1.2) waited for a slot until
  05:12 and was stopped at 06:27 to leave time to hand in the work, with
  no verdict: 30 checks had passed, drc, gatesim, mutants (100% and 90%)
  and coverage (92.8% and 92.6%) among them, and the planted fault's
  check and the record had not ended. Its own checks did not run.
- The two sign-offs of release 1.5 were not repeated here; they passed at
  9c81a13 on a layout with the same digests (record ``release_1_5``).
- ``make signoff`` itself, with its seven sign-offs in one command, has
  not run: at about an hour a run, two at a time, it needs about four
  hours.
