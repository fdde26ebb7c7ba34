Backlog limit under re-coded skips
==================================

Review row B4 questioned the bound of 35 cycles per macroblock behind the
backlog limit W + 28 x (floor(R / 256) + 2) > 512, because an input P_Skip
that the skip rule re-codes as P_L0_16x16 brings no input bits but costs
as much as a coded macroblock. This record gives the densest re-coding
found, its cycles on the RTL, and what follows for the limit. The RTL, the
layout and release 1.0 are unchanged. The derivation is in the
specification (Backlog pass-through), and a review of it is in
doc/design_review.rst (rows C1 to C10).

Densest mix
-----------

Every re-coded P_Skip needs a changed neighbour, and each macroblock feeds
at most three later ones, so at most about two thirds of a slice's P_Skip
can be re-coded. The mixes found re-code at most half.

``scripts/recode_periodic_bound.py`` asks a solver (z3 5.5) whether a
field of P_Skip that repeats every p columns and q rows, with free integer
vectors and SKIP_DISTANCE free in 0 to 31, can re-code more than half.
For every p from 2 to 12 and q from 1 to 3 (33 sizes) the answer is no;
the largest, 12 x 3, took 426 s. Half is reached at p = 4, q = 1.

``scripts/recode_search.py`` models the skip rule on whole macroblocks. It
first runs the layouts of cases recoded_skips and recoded_long through the
model and requires their SKIPS_CONVERTED and SKIPS_RECODED from the
reference model (39 and 1,634, 40 and 1,634). Its random searches, with
fixed seeds:

==============================  =======================  =====================
search                          SKIP_DISTANCE 1, 4, 31   densest share
==============================  =======================  =====================
periodic set-up rows, period 2  each                     0, 0, 0
period 3                        each                     0, 0, 0
period 4                        each                     0.500, 0.500, 0.500
period 5                        each                     0.200, 0.400, 0.400
period 6                        each                     0.333, 0.333, 0.333
period 7                        each                     0.286, 0.429, 0.429
period 8                        each                     0.250, 0.375, 0.375
free set-up rows, 24 wide       1, 2, 4, 8, 31           0.250, 0.255, 0.344,
                                                         0.432, 0.422
==============================  =======================  =====================

The run takes about 4 minutes with ``-j 6``; the full output ends with
``densest share of re-coded P_Skip found: 0.500``.

The half share at SKIP_DISTANCE 4 (the reset value) repeats every four
columns below two set-up rows: (1,-1) kept as (0,0), (1,-4) re-coded,
(3,-4) kept as (1,-4), (3,-1) re-coded. Every row holds one coded
macroblock with mvd 0 at its start (17 input bits) and 38 re-coded of its
79 P_Skip. The mix of case recoded_long, found in the review, does the
same at SKIP_DISTANCE 31 with mvd codes of 11 bits in both components.

Cycles on the RTL
-----------------

Both cases are one 1280x720 slice, passed byte for byte against the model
in bench run ``skip`` (seed 2) with SLICES_PASSED 0, as is recoded_starts. The bench gives, from
the slice's first byte to the last video byte, closing picture and output
included::

    recoded_skips: 1634 skips re-coded, 131552 core cycles from the slice's first byte to the last video byte
    recoded_long: 1634 skips re-coded, 132900 core cycles from the slice's first byte to the last video byte

The probe of ``tests/measure`` (``tests/measure/run.sh skip LOG +seed=2``,
then ``tests/measure/mb_costs.py LOG --picture N --row 2``, N = 0 and 1) charges each
macroblock the cycles from the previous commit of output vectors to its
own:

======================================  =============  =============
figure                                  recoded_skips  recoded_long
======================================  =============  =============
row 2 (rows 2 to 44 alike)              2,868          2,897
rows 2 to 44, 3,440 macroblocks         123,324        124,573
whole picture after the first           129,335        130,683
input P_Skip kept (1,783 and 1,763)     30             30
input P_Skip re-coded (1,634 each)      42             42 or 43
coded, converted (39 and 40)            30             30
coded, written coded (143 and 162)      42 or 43       40 to 43
======================================  =============  =============

Case recoded_starts has the same layout with other macroblocks at the row
starts (mvd 0, no residual): I_16x16 25 cycles (rows 2 to 15, 2,851 a
row), P_L0_16x8 42 (rows 16 to 29, 2,868), P_8x8 73 (rows 30 to 44,
2,899); 129,562 cycles for the picture after its first macroblock.

Case recoded_far re-codes one P_Skip in each odd row through the zero rule
of the skip predictor, with a long mvd:

==================  ======  ==================  ======
mvd                 cycles  mvd                 cycles
==================  ======  ==================  ======
(-15, -15)          42      (-512, 0)           44
(-16, 0)            42      (-4,000, 0)         44
(-31, -31)          43      (-4,000, -2,000)    49
(-32, 0)            42      (-8,000, -2,000)    51
==================  ======  ==================  ======

What follows
------------

A second review found that the 1.0 derivation's credit of 6 cycles for each
input bit does not hold packet by packet: packets come whole, and a slice
that runs past 9,024 x (floor(R / 256) + 1) cycles can let in a packet more
than the term allows while its bits free only a few words (for example 120
coded macroblocks of 5 bits and 135 P_Skip at R = 255, 9,138 cycles). The
specification now counts packets from the elapsed time instead. With video
packets in bursts (each whole within 10 us of its sync byte, the arrival
rule now stated in the interface document), a slice can take up to
T_max = 9,024 x (floor(R / 256) + 1) + 7,824 cycles:

==========================================  =========================  ==========
mix                                         slice of R macroblocks     T_max
==========================================  =========================  ==========
recoded_skips at W = 64, R = 3,600          about 129,500 cycles       143,184
recoded_long at W = 64, R = 3,600           about 130,800 cycles       143,184
densest found, 36.3 a macroblock, any R     36.3 x R + 111             3,100 more
any mix by the count, R = 3,600             142,270                    143,184
any mix by the count, R below 1,791         under T_max                
==========================================  =========================  ==========

For R of 1,791 and more, other than 3,600, the limit rests on the mixes
found. No case that overflows u_es_in within the arrival rule was found,
so the RTL and release 1.0 are unchanged. A stream whose video packets
arrive spread out and then in bursts can let one packet more into a slice
than the limit allows for; it is outside the rule.

The workload figure
-------------------

The workload run fails when SLICES_PASSED is not 0 at its end, and then
prints no ``FIGURE mb_cycles``. ``make workload_bad`` builds a broken
input, the workload held behind an all-skip picture (model case
``workload_held``, written with ``python3 -m model.make_cases --bad``),
whose slice starts behind a backlog and is passed. Every other check of
the run passes on it, and the run fails on the new one::

    workload: SLICES_PASSED is 1, the row was passed and not re-encoded, so no figure
    BENCH FAIL: 1 errors in test workload
    workload_bad: failed as it must, on SLICES_PASSED and without a figure

The clean workload still gives 213 cycles a macroblock.

Not done
--------

- No proof that half is the largest share of a slice that is not
  periodic; the solver covers periods up to 12 columns and 3 rows. For R
  of 1,791 and more, other than 3,600, the limit rests on it.
- The costs are measured on these cases, not bounded for every mvd. Codes
  of 29 bits (an mvd component of 8,192) were not measured: the case with
  mvd (8,192, -2,047) ended its output inside that macroblock, which the
  output checker cannot parse, so it was not kept. Row starts with
  residual were not measured; the specification argues them from their
  bits.
- No bench case plays video packets spread out and then in bursts, the
  input outside the arrival rule that can let one packet more into a
  slice, and no overflow was built on the RTL.
- The probe (``tests/measure``) is a measurement harness; it is not part
  of the bench or of CI.
