Placement at BIT_WINDOW 32
==========================

The RTL with BIT_WINDOW 32, the scan outputs behind kept tie and mux
cells, and the supply connection after stitching was taken through
``make ci`` (commit 5a738de). This is the run whose figures the README
gives.

Synthesis
---------

==========================================  =========  ===========
group                                       cells      area um2
==========================================  =========  ===========
standard cells                              44,273     702,647
standard cells less buffers and ties        41,645     679,096
buffers                                     2,618      23,478
flip-flops                                  7,556
SRAM macros                                 8          760,784
==========================================  =========  ===========

The design is 10,600 logic cells over the planned 31,000. The window moves
the count by under 1,000 cells over its whole range, so no setting reaches
the plan; 32 comes nearest.

Floorplan and placement
-----------------------

The core side from the 53% rule is 1,723.68 um on the site grid, the die
2,444 um square, and the starting utilization 0.530 (0.540 after
placement and repair). The floorplan check passes every rule, with eight
chains of 944 or 945 flops that end on their scan outputs.

Placed timing at the slow corner in func, with scan flops, clock gates,
5% derates, 250 ps setup uncertainty and ideal clocks:

===================================  ========
figure                               value
===================================  ========
WNS, core_clk                        +0.519 ns
TNS                                  0.000 ns
worst hold (fast corner, ideal)      -0.703 ns
===================================  ========

The worst core_clk endpoints are the parser's ``rc_drop_bytes`` register
(7.23 ns of 7.74 ns required). Before the constraints disabled the scan
data checks in func (first placement record), the worst path was a scan
input at -18.07 ns; the synthesis tool's own worst slack was -1.31 ns on
the same RTL family, which placement repair closed.

Not done here: the clock tree, so hold stands unrepaired, and the clock
groups are unbalanced at 1,965, 852, 2,974 and 1,763 flops against the
plan's quarter of the flops within 10%, because groups follow units.
