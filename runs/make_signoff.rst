make signoff from a clean checkout
==================================

``make signoff`` ran once on a clean clone of commit e2fa4ff, with an
empty build folder, from 15:01. It builds the three layouts (1.0, its
ECO 1.1, the 133 MHz grade), compares the rebuilt releases with their
digests, and runs the three sign-off runs with their own checks beside
the longer bench runs (``make -k -j 4``).

=======================================  =================================================================
part                                     result
=======================================  =================================================================
layouts                                  1.0 built in about 6 minutes, 1.1 and the grade in about 11;
                                         the grade's synthesized netlist and routed DEF equal those of
                                         ``signoff_133``, and its digests those of release 1.2
release digests                          ``release digests: 18 of 18 equal the release's`` (1.0, 1.1)
bench runs                               ``pass sequencer_bad``, ``pass bench-letterbox`` (settings 0
                                         and 1 at 120 and 133 MHz: 0 of 4 and 1 of 4 slices passed,
                                         no overflow), ``pass resets_random``
own checks of 1.0                        all ten pass, all eight bad-input targets fail as they must
                                         (scan_sim with the strobe at 35 ns on 1.0's netlist)
own checks of the grade                  all ten pass, all eight bad-input targets fail as they must
sign-off of 1.0                          stopped by hand at 16:22 after lock, design, size, structure,
                                         crossings, lvs and routing had passed
sign-off of the grade                    stopped by hand at 17:05 after 12 checks had passed
sign-off of 1.1                          ``SIGNOFF PASS toulon_chip_eco1: 32 passed``, setup
                                         +0.54605 ns, hold +0.11664 ns, 213 cycles, at 18:18
own checks of 1.1                        all ten pass, all eight bad-input targets fail as they must
=======================================  =================================================================

The three sign-off runs with their kit DRC and its extra rules, beside a
release run of the grade, filled the machine's 48 GB: the out-of-memory
handler killed that release run at about 16:10. To let the release run
finish, the sign-off run of 1.0 inside ``make signoff`` was stopped at
16:22, and that of the grade at 17:05. Both layouts had already been shown
equal to signed-off ones: 1.0's to release 1.0 by its digests, the grade's
to the layout of ``signoff_133`` and ``release_1_2``. So ``make signoff``
did not end with three sign-off verdicts of its own, and its exit status
is a failure for that reason alone: it ended at 18:29, after 3.5 hours,
with ``make: *** [Makefile:184: signoff] Error 2`` and 57 ``pass`` lines
(three bench runs and 18 own-check targets for each layout), none failed. ``SIGNOFF_JOBS`` and
``SIGNOFF_PARALLEL`` set how much runs at once; on this machine the three
full sign-off runs need about 24 GB beside their DRC jobs and fit only
without another sign-off run beside them.
