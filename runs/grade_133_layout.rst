133 MHz grade: layout runs
==========================

The grade is release 1.1's RTL in a layout of its own, built by the 1.0
flow with the functional SDC at 7.5 ns (``make grade-133``, build folder
``build/grade_133``). Three runs decided it. Each was read at placement,
at global route and on the extracted routed layout, one corner a session
(``make grade-133-route_timing``), and the last one by sign-off's own
timing.

Synthesis
---------

Synthesis at 7.5 ns gives 45,439 cells, 43,223 without buffers and ties,
and 7,593 registers (1.1 at 8.333 ns: 45,426 and 42,756), against a
ceiling of 62,000. Its own estimate misses the clock by 1.10 ns on the
path from the rst_n pad to ``u_ts_input.read_pointer``, a port budget
that the layout buffers (1.0's estimate missed 8.333 ns by 1.17 ns on the
same path). No logic path of the estimate needs an RTL change.

First run: the 1.0 flow unchanged
---------------------------------

The die came out at the same 2,474 um square with the same pad ring and
SRAM rows, so the floorplan was kept. Placement, before any repair and
with ideal clocks, read -0.105 ns (TNS -3.5 ns) at the slow corner, on
the reads of u_es_in into ``u_nal_parser.u_reader.buffer_data_*``. The
routed layout's own repair saw +0.560 ns and made no change, but the
extracted layout timed one corner at a time read::

    mode func corner slow parasitics extracted
    setup_wns -0.344
    setup_tns -0.551

on ``u_window.window[23]`` to ``u_syntax_decoder.bits_consume[0]``, 33
cells of logic. The cause is in the flow, not in the path. The router
drops every constraint read without a mode name when the first mode is
read by name (``all that was set under the first mode is dropped; shift
starts empty``), so once the shift and capture SDCs are read behind the
clock tree, the hold repairs, the global-route repair's later passes and
the whole routed-database stage time shift and capture alone. At
8.333 ns func kept 0.8 ns and nobody noticed. At 7.5 ns the global-route
estimate (+0.047 ns before the test modes were read) and the extracted
layout differ by 0.4 ns, and nothing repaired the rest.

Second run: func as a named mode
--------------------------------

The grade's settings (``flow/grade_133.tcl``, read by no 1.0 or 1.1
target) name func among the modes that are read after the tree, each
with a scene a corner, so that every later repair sees all three. The
routed stage then read +0.061 ns in func at the slow corner, above its
trigger of zero, and changed nothing. Sign-off reads setup about 0.2 ns
below the router's own extraction on the released layouts (1.0: +0.798
against +0.565; 1.1: +0.739 against +0.546), so +0.061 was too little.

Third run: repairs aimed 0.3 ns past zero
-----------------------------------------

The grade's settings add a setup margin of 0.3 ns to the repairs behind
the clock tree and on global routes, and the routed-database stage
repairs whenever func is below 0.3 ns:

=====================================  ===========  ===========  ===========
stage (func, slow)                     first run    second      third
=====================================  ===========  ===========  ===========
placement, ideal clocks, no repair     -0.105       -0.105       -0.105
clock tree, after repair               n/a          +0.040       +0.075
global route, after repair             +0.047       +0.048       +0.089
routed stage, before its repair        -0.344       +0.061       -0.143
routed stage, after its repair         no repair    no repair    +0.099
sign-off setup, every mode and corner  not run      not run      +0.087
sign-off hold, every mode and corner   not run      not run      +0.106
=====================================  ===========  ===========  ===========

The routed stage added 57 cells. The repairs could not reach 0.3 ns: the
paths left are the SRAM reads, whose slack the macros' own clock-to-output
sets, and long decode cones. Sign-off's worst setup path is
``u_mv_predictor.u_output_side.part_bank`` to ``pred_y[5]`` (+0.087 ns);
its worst hold is +0.106 ns in capture at the fast corner. No RTL change
was needed, because no placed path's own logic exceeds 7.5 ns; the
backlog compare, the candidate named in the plan, has 0.3 ns or more.

SRAM reads
----------

The routed layout's read paths at the slow corner (``make
grade-133-route_timing``, func), each macro's worst over its data pins:

===========  =========  =========  ===========  =====================
SRAM         size       data pins  read slack   read registers within
===========  =========  =========  ===========  =====================
u_es_in      512x64     64         +0.099 ns    21.8 um
u_coef1      512x32     32         +0.248 ns    24.1 um
u_mv_in      512x32     32         +0.231 ns    28.5 um
u_mv_out     512x32     32         +0.257 ns    33.5 um
u_out_buf    512x64     64         +0.286 ns    28.2 um
u_coef0      512x32     32         +0.370 ns    12.2 um
u_nnz_in     256x48     48         +0.986 ns    475.7 um
u_nnz_out    256x48     48         +1.475 ns    54.6 um
===========  =========  =========  ===========  =====================

Every SRAM clock pin arrives before its read registers. The clock check
(``make grade-133-clock_check``, its own extraction, no derate) gives the
least margin as 0.063 ns at the slow corner (u_mv_in) and 0.037 ns at the
fast one (u_coef1), where 1.0 kept 0.046 and 0.027 ns. No clock advance
was planned, so the SRAM inputs keep their full budget. The 512-word macros' read registers sit within
34 um of the pins. u_nnz_in's data also feeds registers of the syntax
decoder up to 476 um away (``entry``, ``entry_after``, ``top_chroma``),
which the 256-word read's extra 1 ns covers; they were not pulled to the
macro.

Not checked here
----------------

The useful-skew and placement levers (moving read registers, region
fences, clock advances) were not tried, since the repairs closed the
grade without them.
