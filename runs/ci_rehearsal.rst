CI rehearsal on an idle machine
===============================

``.ci/run`` ran on a clean clone of d8694d3 with an empty HOME and
``CI=true``, from 01:14:19, with nothing else on the machine. It ended
``ci: 18 passed, 0 failed in 3326 s`` (55.4 minutes).

=======  ======  =================================================================
lane     time    steps
=======  ======  =================================================================
bench    3326 s  ci-bench 3326 s (bench 2403 s, mutants 2929 s, coverage 3324 s)
model     487 s  ci-design-1-0 6 s, ci-design-1-1 5 s, ci-design-1-3 5 s,
                 eco1-rtl-check 1 s, model-check 100 s, bench-windows 256 s,
                 workload_bad 114 s
flow      222 s  ci-flow 48 s, check_floorplan 10 s, check_floorplan_bad 50 s,
                 compact_utilization_bad 10 s, ci-eqcheck 24 s, ci-early 80 s
grade     155 s  ci-grade-flow 65 s, ci-grade-early 90 s
compact   148 s  ci-compact-flow 62 s, ci-compact-early 86 s
=======  ======  =================================================================

The model lane took about 42 minutes in the rehearsal of bd3b863. Its two
window benches and the held workload now compile unoptimized, 1.5 minutes
a build instead of about 20, and the lane ends in 8.1 minutes. The cause
of the long builds is the size of the generated code: the main initial
block of the testbench, with every task inlined, becomes one C++ function
of about 335,000 lines (a 27 MB file). The testbench is locked, and the
simulator can be told not to inline a task only in its source.

The bench lane is the sign-off command's own run of bench, coverage and
mutants, which builds the same testbench at its own optimization level:
the bench build took 13.5 minutes (01:14:44 to 01:28:16) with the
coverage builds beside it, and the mutant and bit-window builds follow.
The project sets only the number of cores (8). That lane keeps CI at 55
minutes against about 20 asked, a miss that stands open. The flow lane
of the derivative placed it at 52 steps with utilization 0.655 on a die
of 2,293 um, setup +0.696 ns after placement, every floorplan check
passed, and its early sign-off passed.

Rehearsals of release 1.5
-------------------------

``.ci/run`` ran on a clean clone of 9c81a13, with the README of the
release edited but not yet committed, an empty HOME and ``CI=true``, from
00:43:24 on 2026-12-28 with nothing else on the machine. It ended ``ci:
29 passed, 0 failed in 4051 s`` (67.5 minutes). Every lane but the model
lane ended within 949 s (the sign-off bench of release 1.5 at 133 MHz,
whose testbench now builds in about 2 minutes). The model lane ran every
long bench in a row: bench-mend 369 s, bench-mend-before 341 s,
bench-mend2 2080 s (parser_zero_65k alone 714 s at 120 MHz and 802 s at
133 MHz) and bench-mend2-before 885 s.

Commit 90404f6 split bench-mend2 into three parts (the two shorter tests
at both clocks from one build, and parser_zero_65k alone at each clock),
placed them and bench-mend-before behind the flows of the other lanes, and
gave bench-mend2-before a seventh lane. A clean clone of 90404f6, run in
the same way from 01:51:17, ended ``ci: 31 passed, 0 failed in 1098 s``
(18.3 minutes).

=======  ======  =================================================================
lane     time    steps
=======  ======  =================================================================
before   1098 s  bench-mend2-before 1098 s (five tests, each failed on 1.4)
compact  1018 s  ci-compact-flow 55 s, ci-compact-early 79 s,
                 bench-mend2-zero-133 884 s
grade     960 s  ci-grade-flow 57 s, ci-grade-early 75 s, bench-mend2-zero 828 s
bench     911 s  ci-bench 911 s (coverage 499 s, bench 591 s, mutants 909 s)
mend      844 s  ci-mend-flow 56 s, ci-mend-early 76 s, ci-mend2-flow 58 s,
                 ci-mend2-early 88 s, bench-mend2-short 566 s
model     776 s  ci-design-1-0 to ci-design-1-5 4 to 6 s each, eco1-rtl-check
                 1 s, model-check 150 s, bench-windows 174 s, workload_bad
                 69 s, bench-mend 354 s
flow      553 s  ci-flow 44 s, check_floorplan 8 s, check_floorplan_bad 51 s,
                 compact_utilization_bad 7 s, ci-eqcheck 22 s, ci-early 64 s,
                 bench-mend-before 357 s
=======  ======  =================================================================

The sign-off bench lane no longer sets the time: the testbench's runs
each sit in an initial block of their own since release 1.5, and the
sign-off command's bench build takes minutes instead of 13.5. The longest
lane is now the tests of release 1.5 on the RTL of release 1.4, whose
parser_zero_65k run took 659 s of it.

Rehearsal of 063b390
--------------------

Release 1.6 adds an eighth lane (its flow, early sign-off, its tests and
their failures on release 1.5) and the listed misses of 1.6 to the flow
lane. A clean clone of 063b390, with an empty HOME and ``CI=true`` on an
otherwise idle machine, ended ``ci: 37 passed, 0 failed in 1876 s``. The
target of about 20 minutes was not met. Every lane took 1,317 to 1,876 s,
the eight sharing 15 cores, against 553 to 1,098 s for seven lanes at
90404f6; the sign-off bench went from 911 to 1,813 s. Step times of the
drain lane: ci-mend3-flow 131 s, ci-mend3-early 196 s, bench-mend3 834 s,
bench-mend3-before 715 s. bench-mend3-open took 527 s in the flow lane.
No step was moved or cut to meet the target.
