First placement
===============

The netlist of the first full synthesis (``synth_first``, 47,258 cells,
7,520 flip-flops, window of 48 bits) was taken through ``make place``:
scan flop swap and floorplan, power grid, global placement with the
first chain stitch, repair and detailed placement. Every stage ran with 8
threads and took under 11 s (global placement 10.3 s, repair and
detailed placement 2.6 s).

Floorplan
---------

The scan flops add 109,455 um2 to the synthesized cells, which gives
839,064 um2 of standard cells. With the 760,784 um2 of the eight SRAMs,
the core side at 53% utilization is

    sqrt((839,064 + 760,784) / 0.53) = 1,737.4 um

rounded up to 58 times the site grid of 30.24 um, so 1,753.92 um. The
SRAM rows alone would need 1,529.76 um, so the utilization rule sets the
core. The pad ring adds, on each side, the bond pad (70 um, from its LEF),
the platform's seal ring offset (70 um), the I/O cell (180 um, from the
kit's LEF) and the gap that holds the core ring:

    5 (ring offset) + 2 x 10 (ring lines) + 5 (ring spacing) + 10 (clearance to the I/O cells) = 40 um

The die is therefore 1,753.92 + 2 x 360 = 2,473.92 um, rounded up to
2,474 um so that the I/O rows hold a whole number of 1 um filler sites.

=================================  ===========  ===========
row or strip                       length um    room um
=================================  ===========  ===========
north, R0, west-aligned            1,469.76     1,753.92
south, MX, east-aligned            1,469.76     1,753.92
west strip ``u_es_in``, R90        784.48       1,331.24
east strip ``u_out_buf``, R270     784.48       1,331.24
=================================  ===========  ===========

Each row leaves 284.16 um at its open corner, north-east for the clock
and south-west for the south pads' signals. The SRAM LEFs place every
signal pin on Metal2 along the bottom edge (y = 0) and the supplies on
upright Metal4 stripes, so R0 faces the pins south, MX north, R90 east
and R270 west, towards the logic in each case. The floorplan check
confirms the pin sides from the placed pins.

Timing
------

With ``constraints/func.sdc`` as it stands, the placed design misses by
18 ns. Every violating path ends on an SCD pin:

::

    Startpoint: ts_in_data[2] (input port clocked by ts_in_clk)
    Endpoint: u_core.u_spi_regs.request_data[20]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by spi_sck)
    ...
    u_core.u_spi_regs.request_data[20]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                    -18.073   slack (VIOLATED)

The scan inputs share the TS data pads, so each chain starts with a path
from a ``ts_in_clk`` port into a core or SPI flop. The cells' SCD setup
and hold checks carry no scan enable condition in the Liberty, so case
analysis on ``scan_en`` does not remove them. These paths exist in shift
only. Timed without them (``set_false_path -to */SCD``, applied to the
second report only), the functional paths meet the target with margin.

===============================  ============  =============
figure                           func.sdc      without SCD
===============================  ============  =============
WNS, slow, ns                    -18.073       +0.461
TNS, slow, ns                    -87.187       0.000
worst hold, fast, ns             -0.699        -0.699
===============================  ============  =============

The worst functional path runs in the motion-vector predictor, from
``u_input_side.part_bank`` to ``u_input_side.pred_x[5]`` (7.25 ns of
7.71 ns). Clocks are ideal, so the hold figure only says that hold
repair is left to the clock tree stage. Placement overflow ended at
0.10, repair added 705 buffers and resized 257 cells, and standard cells
take 875,938 um2 (53.2% of the core with the SRAMs).

Scan
----

7,518 flops were swapped. The two flops of the shift sequencer reach no
group gate and stay plain. The chains are 940 and 939 flops long, but
the groups are not balanced:

=======  ========  ==================
group    flops     chains
=======  ========  ==================
0        2,127     5 (end), 6, 7
1        787       4 (end), 5 (start)
2        2,932     1 (end), 2, 3, 4 (start)
3        1,672     0, 1 (start)
=======  ========  ==================

Chains 1, 4 and 5 therefore cross from a later group to an earlier one,
which is the allowed direction. The netlist has no ``scan_out`` nets,
since the RTL ties them to zero and synthesis folds the output mux, so
every chain ends unconnected and the floorplan check fails on ``chains``.

Outcome
-------

The floorplan, grid and placement hold as written. Two changes lie
outside the flow: the functional constraints need an exception for the
scan data pins, and the RTL must keep the eight ``scan_out`` nets (one
kept tie cell each) so that the chains can reach the output mux. Not
run: clock tree, timing repair, hold repair.
