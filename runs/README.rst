Runs
====

Each row is a run that decided something, failed ones included. The rows
of the 133 MHz grade time func at 7.5 ns; the grade's layout runs give the
router's own extraction at the slow corner, and the rebuild row the
sign-off figures of release 1.1 on its rebuild. The record
named in the first column gives the cause, the fix and the figures before
and after. Slacks are at the slow corner in functional mode. Synthesis
slacks are the synthesis tool's own timing with ideal clocks and wire loads
by fan-out, before any repair. Area is the standard-cell area, without the
SRAMs (0.761 mm2) and the pads.

=========================  ================  ========  =========  ======  ========  =====  ==========
run                        stage reached     WNS ns    TNS ns     hold    overflow  DRC    area um2
=========================  ================  ========  =========  ======  ========  =====  ==========
synth_first                synthesis         -1.720    -476.3     n/a     n/a       n/a    729,609
synth_bit_window           synthesis         -1.625    -336.9     n/a     n/a       n/a    724,196
eq_first                   equivalence       n/a       n/a        n/a     n/a       n/a    n/a
ci_flow_first              placement         +0.72     0.00       -0.69   0.099     n/a    853,071
first_placement            placement         -18.073   -87.187    -0.699  0.10      n/a    875,938
trial_route                detailed route    n/a       n/a        n/a     2 edges   0      875,976
placed_window32            placement         +0.519    0.000      -0.703  n/a       n/a    844,943
clock_tree_first           clock tree        +0.819    0.000      -1.479  n/a       n/a    n/a
route_setup_modes          detailed route    -0.482    -10.403    +0.015  n/a       0      n/a
routed_first               detailed route    +0.495    0.000      +0.108  1 edge    0      874,978
gds_fill                   GDS, fill         +0.495    0.000      +0.108  1 edge    0      874,978
shift_group_strobe         detailed route    +0.822    0.000      +0.056  n/a       0      n/a
signoff_first              sign-off (part)   +0.643    0.000      +0.088  n/a       6,772  879,040
signoff_second             sign-off          +0.407    0.000      +0.078  n/a       0      884,342
signoff_third              sign-off, open    +0.407    0.000      +0.078  n/a       0      884,342
signoff_fourth             sign-off, pass    +0.407    0.000      +0.078  n/a       0      884,342
groups_eco                 ECO, routed       +0.526    0.000      +0.109  n/a       0      883,257
mutant_tests               bench             n/a       n/a        n/a     n/a       n/a    n/a
backlog_pass               bench, ECO        +0.798    0.000      +0.119  n/a       0      887,053
signoff_fifth              sign-off, fail    +0.565    0.000      +0.117  n/a       6      890,609
signoff_sixth              sign-off, pass    +0.565    0.000      +0.117  n/a       0      890,609
release_1_0                release, pass     +0.565    0.000      +0.117  n/a       0      890,609
ir_release                 IR drop           n/a       n/a        n/a     n/a       n/a    n/a
scan_shift_release         scan simulation   n/a       n/a        n/a     n/a       n/a    n/a
recoded_skips              bench, analysis   n/a       n/a        n/a     n/a       n/a    n/a
backlog_arrival            bench, 1.0, 1.1   n/a       n/a        n/a     n/a       n/a    n/a
eco1_layout                ECO 1.1, routed   +0.546    0.000      +0.117  n/a       0      891,275
signoff_eco1               sign-off 1.1      +0.546    0.000      +0.117  n/a       0      891,275
release_1_1                release, pass     +0.546    0.000      +0.117  n/a       0      891,275
release_rebuild            1.0, 1.1 rebuilt  +0.546    0.000      +0.117  n/a       0      891,275
grade_133_layout, first    133, routed       -0.344    -0.551     +0.069  n/a       0      n/a
grade_133_layout, second   133, routed       +0.061    0.000      n/a     n/a       0      n/a
grade_133_layout, third    133, routed       +0.099    0.000      +0.119  n/a       0      896,239
signoff_133                sign-off 1.2      +0.087    0.000      +0.106  n/a       0      896,240
release_1_2                release, pass     +0.087    0.000      +0.106  n/a       0      896,240
make_signoff, e2fa4ff      all three, part   n/a       n/a        n/a     n/a       n/a    n/a
make_signoff, 8452beb      stopped, lock     n/a       n/a        n/a     n/a       n/a    n/a
make_signoff, 60819c1      all three, pass   +0.087    0.000      +0.106  n/a       0      n/a
ci_rehearsal               CI, 55.4 min      n/a       n/a        n/a     n/a       n/a    n/a
ci_rehearsal, 9c81a13      CI, 67.5 min      n/a       n/a        n/a     n/a       n/a    n/a
ci_rehearsal, 90404f6      CI, 18.3 min      n/a       n/a        n/a     n/a       n/a    n/a
ci_rehearsal, 063b390      CI, 31.3 min      n/a       n/a        n/a     n/a       n/a    n/a
skipped_tail               bench, 1.1, 1.4   n/a       n/a        n/a     n/a       n/a    n/a
release_1_4, layout        1.4, routed       +0.098    0.000      +0.122  n/a       0      n/a
release_1_4, sign-off 133  sign-off 1.4      +0.094    0.000      +0.120  n/a       0      899,202
release_1_4, sign-off 120  sign-off 1.4      +0.927    0.000      +0.120  n/a       0      899,202
release_1_5, 60 steps      routed, fail      +0.069    0.000      +0.123  n/a       0      1,060,170
release_1_5, layout        1.5, routed       +0.062    0.000      +0.113  n/a       0      1,060,724
release_1_5, gate sim      sign-off, fail    n/a       n/a        n/a     n/a       n/a    1,060,724
release_1_5, sign-off 133  sign-off 1.5      +0.070    0.000      +0.094  n/a       0      1,060,720
release_1_5, sign-off 120  sign-off 1.5      +0.903    0.000      +0.094  n/a       0      1,060,720
signoff_tb_1_5, 1.0        sign-off 1.0      +0.565    0.000      +0.117  n/a       0      890,609
signoff_tb_1_5, 1.1        sign-off 1.1      +0.546    0.000      +0.117  n/a       0      891,275
signoff_tb_1_5, 1.4 133    sign-off 1.4      +0.094    0.000      +0.120  n/a       0      899,202
signoff_tb_1_5, 1.4 120    sign-off 1.4      +0.927    0.000      +0.120  n/a       0      899,202
signoff_tb_1_5, 1.2        stopped, 30 pass  n/a       n/a        n/a     n/a       n/a    n/a
release_1_6, c3a9a09       sign-off 1.6      +0.120    0.000      +0.104  n/a       0      1,082,120
release_1_6, layout        1.6, routed       +0.135    0.000      +0.112  2 edges   0      1,081,266
release_1_6, sign-off 133  sign-off 1.6      +0.138    0.000      +0.080  n/a       0      1,082,050
release_1_6, sign-off 120  sign-off 1.6      +0.971    0.000      +0.080  n/a       0      1,082,050
=========================  ================  ========  =========  ======  ========  =====  ==========
