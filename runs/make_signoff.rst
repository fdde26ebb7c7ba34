make signoff from a clean checkout
==================================

``make signoff`` builds the layouts of release 1.0, its ECO release 1.1
and the 133 MHz grade (release 1.2), compares the rebuilt releases with
their digests, runs the three sign-off runs with the project's own checks
of each layout, and runs the longer bench runs beside them. Every part
runs under ``scripts/measured_run.py``, which records its wall time, the
peak resident memory of its processes by the folder each runs in (for the
sign-off command, the folder of the check), and the least memory left on
the machine, and fails a part during which the kernel killed a process
for lack of memory (``make measured_run_bad`` shows that failure on a
stand-in count).

Run of 60819c1
--------------

A clean clone of 60819c1 with an empty build folder, started at 20:35:59
with no other sign-off or layout run on the machine (15 cores, 48 GB), at
the defaults: at most two sign-off runs at once (``SIGNOFF_RUNS``), 6
cores each (``SIGNOFF_JOBS``), make with 6 jobs. It ended
with exit 0 at 01:14:07, after 16,687 s (4.6 hours), with ``SIGNOFF
PASS`` for each of the three configurations, every own check of the three
layouts passed and every bad-input target failing as it must (57 ``pass``
lines, none failed or open), the release digests equal and the bench runs
passed::

    build/signoff.log: SIGNOFF PASS toulon_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    build/signoff_eco1.log: SIGNOFF PASS toulon_chip_eco1: 32 passed; not applicable: rebuilt, levels
    build/signoff_133.log: SIGNOFF PASS toulon_chip_133: 32 passed; not applicable: rebuilt, levels
    make signoff: exit 0 after 16687 s

Its figures are those of the release records: setup +0.5652, +0.54605
and +0.0873 ns, hold +0.11664, +0.11664 and +0.1062 ns, power 42.52,
42.51 and 47.16 mW, 213, 213 and 214 cycles a macroblock, 0 DRC
violations, for 1.0, 1.1 and 1.2.


.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Part
     - Wall time
     - Peak memory
     - Verdict and notes
   * - layout 1.0 (synthesis to GDS)
     - 7.2 min
     - 3.0 GB
     - built; the router's peak
   * - layout 1.1 (ECO on 1.0)
     - 6.5 min
     - 2.3 GB
     - built; the GDS merge's peak
   * - layout 1.2 (grade)
     - 7.5 min
     - 6.5 GB
     - built, beside 1.0's
   * - release digests
     - 0.6 min
     - 0.3 GB
     - ``release digests: 27 of 27 equal the release's``, with the
       floorplan and check scripts changed for the derivative
   * - bench runs
     - 16.1 min
     - 2.6 GB
     - ``pass sequencer_bad``, ``pass bench-letterbox``, ``pass
       resets_random``
   * - sign-off 1.0
     - 111.7 min
     - 17.8 GB
     - ``SIGNOFF PASS toulon_chip: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
   * - own checks 1.0
     - 16.1 min
     - 2.6 GB
     - ten pass, eight bad-input targets fail as they must
   * - sign-off 1.1
     - 135.5 min
     - 18.4 GB
     - ``SIGNOFF PASS toulon_chip_eco1: 32 passed; not applicable:
       rebuilt, levels``
   * - own checks 1.1
     - 15.7 min
     - 2.2 GB
     - ten pass, eight bad-input targets fail as they must
   * - sign-off 1.2
     - 140.6 min, after 105 min for a slot
     - 20.9 GB
     - ``SIGNOFF PASS toulon_chip_133: 32 passed; not applicable:
       rebuilt, levels``
   * - own checks 1.2
     - 18.5 min
     - 2.3 GB
     - ten pass, eight bad-input targets fail as they must

The peaks by check folder, from the part summaries in ``build/measure``:

::

    part signoff-1-0: peak resident 17.81 GB at 77.1 min; largest then: python3 7.79 GB, klayout.bin 3.15 GB, klayout.bin 2.58 GB, klayout.bin 1.31 GB
    part signoff-1-0: peak of each folder: signoff_e2e 8.60 GB (python3), drc 7.64 GB (klayout.bin), coverage 5.26 GB (cc1plus), mutants 4.75 GB (cc1plus), routing 3.97 GB (openroad.bin), activity 2.99 GB (cc1plus), gatesim 2.57 GB (cc1plus), bench 2.55 GB (cc1plus), timing 2.22 GB (openroad.bin), lvs 1.40 GB (magicdnull), power 0.89 GB (openroad.bin), ir 0.84 GB (openroad.bin)
    part signoff-1-0: least memory available on the machine 16.00 GB (1337 samples every 5 s)
    part signoff-1-1: peak resident 18.44 GB at 41.9 min; largest then: python3 8.08 GB, klayout.bin 3.38 GB, klayout.bin 2.28 GB, klayout.bin 1.69 GB
    part signoff-1-1: peak of each folder: signoff_e2e 8.92 GB (python3), drc 8.29 GB (klayout.bin), coverage 5.26 GB (cc1plus), routing 3.98 GB (openroad.bin), mutants 3.66 GB (cc1plus), activity 2.76 GB (cc1plus), gatesim 2.57 GB (cc1plus), faults 2.56 GB (cc1plus), bench 2.55 GB (cc1plus), timing 2.10 GB (openroad.bin), lvs 1.40 GB (magicdnull), power 0.89 GB (openroad.bin)
    part signoff-1-1: least memory available on the machine 16.00 GB (1621 samples every 5 s)
    part signoff-1-2: peak resident 20.90 GB at 31.4 min; largest then: python3 8.26 GB, openroad.bin 3.97 GB, klayout.bin 3.94 GB, klayout.bin 2.28 GB
    part signoff-1-2: peak of each folder: drc 11.23 GB (klayout.bin), signoff_e2e 9.41 GB (python3), coverage 5.23 GB (cc1plus), mutants 4.81 GB (cc1plus), routing 3.97 GB (openroad.bin), activity 2.97 GB (cc1plus), gatesim 2.57 GB (cc1plus), bench 2.55 GB (cc1plus), faults 2.55 GB (cc1plus), timing 2.19 GB (openroad.bin), lvs 1.40 GB (magicdnull), power 0.89 GB (openroad.bin)
    part signoff-1-2: least memory available on the machine 22.65 GB (1683 samples every 5 s)

A sign-off run peaks at 18 to 21 GB: the sign-off command's own process
holds 8 to 9.4 GB for the whole run, the DRC step adds 7.6 to 11.2 GB in
its three KLayout processes, and each compile of the bench takes up to 2.3 GB
(the coverage and mutant builds run side by side, up to 5.3 GB). With two
runs at once the machine kept at least 16 GB free, a third of its memory.
Three at once would need about 57 GB at a coincident peak, more than the
machine has, which is what the out-of-memory kill of the run of e2fa4ff
showed with three sign-off runs and a release run. So two run at once,
and the third takes the first free slot. What sets the time is the
sign-off runs, 1.9 to 2.3 hours each, in two slots: the grade's run
waited 105 minutes for 1.0's slot, so the whole run is the grade's layout
(7.5 minutes), that wait, its sign-off (141 minutes) and its own checks
(18.5 minutes). Each sign-off run is long because of its bench builds and
its DRC with the extra rules. The sign-off command compiles the bench at
its own optimization level, and the bench's main initial block, with
every task inlined, becomes one function of about 335,000 lines that
takes about 11 minutes to compile; coverage, mutants, the gate-level runs,
the activity run and the planted fault each build it again. The layouts,
the digests and the bench runs take about 25 minutes beside the first
two sign-off runs.

Run of 8452beb, stopped
-----------------------

The first run of the measured ``make signoff`` started at 19:47:30 on a
clean clone of 8452beb. That commit predates the copy of the locked
limits of the compact derivative into the project, so the lock check of
every sign-off run failed (``FAIL lock ... 1 of 49 locked files are
missing or changed: signoff/toulon_chip_compact.limits.toml``), and no
run of it could end ``SIGNOFF PASS``. It was stopped by hand at 20:35,
after its layouts (7.9, 7.4 and 8.8 minutes), the release digests
(``release digests: 27 of 27 equal the release's``, before the shared
floorplan and check scripts changed for the derivative) and the bench runs
(all three passed) had finished. The stop lost the memory figures of its
two sign-off runs, so ``scripts/measured_run.py`` now writes its summary
and fails when it is stopped by a signal. The run of 60819c1 followed on a
clone that holds the lock.

Run of e2fa4ff
--------------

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
