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
