First CI flow on the full design
================================

``make ci-flow`` was run on the full RTL: synthesis, the layout flow through
detailed placement with scan flops swapped in and chains stitched, and the
checks of the placed design in each mode. It was run on a scratch copy of
the working tree, so as not to overwrite the layout engineer's builds.

Two faults of the functional constraints showed there.

Flops behind the clock muxes had two clocks. The ts input and register
port flops take their clock through a mux whose select is ``test_mode``.
Case analysis holds the select, but the timer still passes both inputs of
the mux, so 329 clock pins saw the core clock beside their own (104 in the
register port, 219 in the ts input, 6 in the reset synchronizers). The arc
from the test input of each clock mux is now disabled in functional mode.

Scan inputs failed their crossing bound. After stitching, each chain
starts at a ts input pin, whose input delay is 16 ns after ``ts_in_clk``.
The scan data pins of the flops have their setup check whatever the scan
enable holds, so the path from the pin to the first flop of each chain was
timed as a crossing into the core and missed the one-period bound by
10.18 ns. The same held for chain links between domains. The scan data
checks are now disabled in functional mode, and shift mode times them.
Later the RTL put the scan outputs behind mux cells (``g_scan_output``),
whose scan input is disabled in functional mode for the same reason.

Slack after placement at the slow corner, with estimated wires and ideal
clocks, and the clock pins with two clocks in the synthesized netlist:

==========================================  ==========  ==========
figure                                      before      after
==========================================  ==========  ==========
func setup WNS, ns                          -10.18      +0.72
shift setup WNS, ns                         +1.14       +0.99
capture setup WNS, ns                       +23.64      +23.49
hold WNS in every mode, ns                  -0.69       -0.69
clock pins with two clocks, func            329         0
==========================================  ==========  ==========

The second column is a later run on newer RTL, so it differs in more than
the constraints. The hold misses are the SRAM data inputs, which need
delay cells. Placement used 853,071 um2 of movable cells at 52.7%
utilization, and global placement ended at an overflow of 0.099.

The checks of the placed design found no unmatched constraint and no
unconstrained endpoint in any mode, no illegal macro and no unconnected
supply pin. The early sign-off run on the placed DEF passed its
constraint, exception and constrained checks in all three modes.

Not done in this run: the chains ended unconnected at the scan output
muxes, because the stitcher looks for a net name that synthesis does not
keep, so shift mode did not yet time the chain ends into the output pads.
