First routed design
===================

The placed design of ``placed_window32`` was taken through ``make clock
route route_timing`` with setup repaired in functional mode alone and hold
in every mode (``route_setup_modes``). The stages ran with 8 threads
pinned to eight cores, and the two stages took 35 s together with the
timing reports. The trunk rule was given alone, without a layer range for
its nets, and the router put them on Metal4 and Metal5 by itself (1,505 um
there, 1 um on Metal3).

Clock tree
----------

The group gates sit at the core centre, and the trunk from the pad is the
chain of four inverters that the tree builder put between the pad at the
NE corner and the centre, routed on Metal4 and Metal5 at double width and
spacing (rule ``clock_trunk``). Figures are extracted, at the slow corner
and without derates, in each mode's own session:

=======================  ==============  =========  ==============
clock                    insertion ns    skew ns    gate CLK ns
=======================  ==============  =========  ==============
core_clk (func)          3.541 to 3.919  0.379
scan_grp0 (shift)        3.597 to 3.905  0.308      2.672
scan_grp1 (shift)        3.614 to 3.871  0.257      2.915
scan_grp2 (shift)        3.603 to 3.919  0.316      2.572
scan_grp3 (shift)        3.541 to 3.891  0.351      2.672
ts_in_clk (func)         3.076 to 3.169  0.093
spi_sck (func)           2.884 to 2.947  0.063
ts_out_launch (func)     3.759 to 3.836  0.078
=======================  ==============  =========  ==============

Insertion is counted from the clock port. The core clock reaches the pad's
input at 2.043 ns and leaves the pad at 2.163 ns, so from the pad the tree
takes at most 1.88 ns (0.12 ns in the pad, 0.41 to 0.75 ns of trunk, 0.96
to 1.35 ns of gate and group tree), inside the 3.5 ns budget. The 2.04 ns
ahead of the pad is the port's driving cell into 1.81 pF: extraction counts
the bond pad's stack of metal plates from Metal3 to TopMetal2 as 1.62 pF of
wire, where the placement estimate counted none (0.30 ns). The same holds
for every input pad. At the fast corner skew is 0.152 ns in func and 0.107
to 0.146 ns per shift group.

Every SRAM clock pin is earlier than the registers that take its read
data, by 0.142 to 0.227 ns at the slow corner and 0.062 to 0.093 ns at the
fast one.

Timing
------

Extracted, each mode and corner in its own session with one corner
loaded:

==========  =========  ===========  ===========  ==========
mode        corner     setup WNS    setup TNS    hold WNS
==========  =========  ===========  ===========  ==========
func        slow       +0.495       0.000        +0.293
func        fast       +4.995       0.000        +0.128
shift       slow       -3.613       -36.846      +0.277
shift       fast       +2.669       0.000        +0.108
capture     slow       +19.576      0.000        +0.277
capture     fast       +25.474      0.000        +0.108
==========  =========  ===========  ===========  ==========

On global routes, before detailed routing, func setup was +0.779 ns and
hold +0.112 ns, so extraction took 0.28 ns from setup.

Shift setup misses on the scan outputs alone (12 ends). Shift constrains
them to the tester at an output delay of 2.5 ns against the next core clock
edge, 10 ns after launch. The output pad alone takes 4.9 ns into its 10 pF
load, and the chain end's clock arrives 3.6 to 4.1 ns after the port::

    0.000    4.119 ^ u_core.u_ts_input.write_gray[4]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.682    4.801 ^ u_core.u_ts_input.write_gray[4]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    0.557    5.943 ^ u_core.g_scan_output[5].u_scan_output.u_mux/X (sg13g2_mux2_1)
    4.913   10.856 ^ u_pad_ts_out_data_5/pad (sg13g2_IOPadOut16mA)
   -3.607   slack (VIOLATED)

Even with an ideal clock the path would take 6.7 ns against 7.25 ns, so no
tree meets it. Each group shifts once in 40 ns, so the tester can strobe a
scan output later than the next core edge, and the shift constraints are
the place to say so.

Routing
-------

Global routing ended with one gcell edge over capacity by one track, at
(1613, 1577) um, after 1,404 tracks on 925 edges at the first pass. The
tightest area used 97% of what detailed routing can fill. Detailed routing
ended with no violations after seven passes (726, 67, 19, 11, 10, 14 and 2
markers) and a pass after antenna repair, which put in 10 diodes and 80
jumpers on 78 nets, and
``check_antennas`` found no violation after routing. Signal wire totals
2.58 m, none of it on Metal1 or above Metal5, which the floorplan check
confirms on the routed DEF (51,787 routed nets).

=============================  ==============
figure                         value
=============================  ==============
standard cells, no fill        874,978 um2
hold buffers                   866, 12,920 um2 (1.48%)
clock tree cells               1,612, 23,284 um2 (2.66%)
fill cells                     116,546
=============================  ==============

The floorplan check on the routed DEF fails its scan chain rule only
because its trace passes buffers and inverters but not the delay cells
(``sg13g2_dlygate4sd*``) that hold repair put between chain links. With
those passed as buffers, a copy of the check outside the project found the
eight chains whole (945 and 944 flops) and passed every rule.

Not checked in this run: sign-off's own extraction and timing, which may
read the bond pad stack differently, the stricter antenna deck, and IR
drop.
