Static IR drop of release 1.0
=============================

The project's drop check (``make ir_func``, ``make ir_shift``) ran on the
routed layout of commit 392c269 within ``make signoff`` (run
``signoff_sixth``), at the typical corner (1.20 V), with the supplies fed
at the ten core supply pads, each joined to its ring by straps of its own.
The functional activity is the workload run of the routed netlist at
120 MHz; the shift activity is a window of 240 core edges of the scan
simulation's second burst at 100 MHz. The limit is 2% per rail at 1.25
times each mode's load.

================  ==========  =====================  =====================  ===========================
mode, rail        power       drop at 1x             drop at 1.25x          worst location (um)
================  ==========  =====================  =====================  ===========================
func, VDD         46.60 mW    4.68 mV (0.390%)       5.85 mV (0.487%)       _55095_ (1212.59, 1240.17)
func, VSS                     4.25 mV (0.354%)       5.31 mV (0.443%)       _58456_ (1105.22, 1069.48)
shift, VDD        38.80 mW    3.18 mV (0.265%)       3.97 mV (0.331%)       clkbuf_leaf_1__00402_
                                                                            (1212.24, 1527.63)
shift, VSS                    2.84 mV (0.236%)       3.55 mV (0.296%)       _58630_ (1233.90, 1228.87)
================  ==========  =====================  =====================  ===========================

The power includes the pads (7.01 mW in func, 10.00 mW in shift). The
sign-off command's own drop check, at the workload's load, gave 0.363% on
VDD and 0.333% on VSS against its 1.6% (``release_1_0``).

Current through each core supply pad at the load itself (1x):

=====================  ======  ===========  ============
pad                    side    func, mA     shift, mA
=====================  ======  ===========  ============
u_pad_vdd_west_0       west    12.07        8.17
u_pad_vdd_east_0       east    15.70        14.21
u_pad_vdd_south_0      south   3.45         3.70
u_pad_vdd_north_0      north   4.20         3.03
u_pad_vdd_north_1      north   3.48         3.29
u_pad_vss_west_0       west    13.20        9.01
u_pad_vss_east_0       east    13.63        11.39
u_pad_vss_south_0      south   7.35         7.47
u_pad_vss_north_0      north   1.40         1.10
u_pad_vss_north_1      north   3.85         3.98
=====================  ======  ===========  ============

The VDD pads sum to the current drawn (38.89 against 38.83 mA in func,
32.39 against 32.33 mA in shift). The VSS pads sum to 0.5 to 0.6 mA more
than drawn, since the solver gives each resistor's current without its
sign and a little pad-ring rail current that passes through a VSS pad into
its strap is counted twice. The north and south pads carry less than the
west and east ones, which sit nearer the centre of the logic.

The maps ``doc/ir_func.png`` and ``doc/ir_shift.png`` show the drop over
the core per mode (``make ir_pictures`` on the same layout). The pad
strap check (``make pad_straps``) found all ten core supply pads joined to
the ring by their own straps, and failed as it must on a copy with the
straps of ``u_pad_vss_north_1`` cut (``make pad_straps_bad``).
