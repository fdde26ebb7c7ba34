Shift outputs strobed on their group clocks
===========================================

The layout was rebuilt from the present RTL (lane-write rewrite and the
parser's parameter-set rule included) through ``make route route_timing``
with 8 threads. With the shift constraints of ``routed_first``, every
output was timed in shift against the next core clock edge, 10 ns after
launch, with 2.5 ns for the tester. Shift setup missed on twelve outputs
at the slow corner, the scan outputs and the three ts output control
pins::

    20.000   20.000   clock scan_grp2 (rise edge)
     0.729   24.678 ^ u_core.u_clock_reset.ts_out_clk$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     5.095   29.773 ^ u_pad_ts_out_clk/pad (sg13g2_IOPadOut16mA)
    -2.525   slack (VIOLATED)

Each group shifts once in four core periods, so a tester drives a scan
input and strobes an output once a group period, on that group's timing.
``constraints/shift.sdc`` now finds, for each scan input and each clocked
output, the scan flop that the port meets through the selected scan muxes
and times the port against that flop's group clock, with 25% of its 40 ns
period as the tester's share. In shift every scan flop loads its scan
input, so the flops' functional data checks are cut there, as the scan
data checks are in func. The ts input data pads also feed functional
flops, which would otherwise be timed against a group clock that does not
capture them.

Extracted, one mode and corner a session, slow corner unless named:

==============================  ==============  ==============
figure                          before          after
==============================  ==============  ==============
shift setup WNS, ns             -3.959          +0.908
shift setup TNS, ns             -37.619         0.000
shift setup WNS, fast, ns       +2.533          +5.618
func setup WNS, ns              +0.691          +0.822
hold WNS over all modes, ns     +0.071          +0.056
==============================  ==============  ==============

The sign-off command's own timing on this layout (``signoff run --only
layout,timing``) passed slack, clocks, electrical, sdc, constrained and
exceptions in every mode at both corners, with setup +0.643 ns and hold
+0.088 ns.
