First clock tree
================

The placed design of ``placed_window32`` was given its clock tree by
``flow/clock.tcl``. The four group gates were moved from beside their
enable logic, about 380 um east of the centre, to the core centre and
fixed there, and the tree was built with clusters of 8 sinks at most and a
skew bound of 0.3 ns. The tree builder buffered the wire from the clock pad
as a trunk of four inverters running south-west from the pad to the
centre. Setup and hold were then repaired with the functional constraints
alone, as the placement stage had done.

Hold failed in both test modes. Functional mode leaves out the scan data
pins, so the repair never saw the chain heads. Each chain starts at a TS
input pad with a tester input delay of 0 ns, and the first flop's clock
arrives 2.2 ns after the core clock port at the slow corner::

    Startpoint: ts_in_data[2] (input port clocked by core_clk)
    Endpoint: u_core.u_rate_control.debit_low[4]$_DFF_PP0_
       0.129   20.565 ^ u_core.u_rate_control.debit_low[4]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
      -0.382   22.044   library hold time
              -1.479   slack (VIOLATED)

Capture mode times the same pins and failed the same way. The fix reads
the shift and capture constraints as modes of their own, each with a slow
and a fast scene, after the setup repair and before the hold repair
(``flow/modes.tcl``). The next run (``route_setup_modes``) shows why setup
is not repaired with them.

Figures on wires estimated from the placement. Those of this run come
from each mode's own session with one corner loaded, those with the modes
from the clock stage's session, which holds every mode and corner:

==============================================  =========  ===========
figure                                          this run   with modes
==============================================  =========  ===========
func setup WNS (slow), ns                       +0.819     n/a
func hold WNS (fast), ns                        +0.100     n/a
shift hold WNS (slow), ns                       -1.479     n/a
shift hold WNS (fast), ns                       -0.672     n/a
capture hold WNS (slow), ns                     -1.479     n/a
worst hold, every mode and corner, ns           -1.479     +0.100
hold buffers                                    3          613
==============================================  =========  ===========

The tree itself, at the
slow corner without derates:

=========================  ==============  =========
clock                      insertion ns    skew ns
=========================  ==============  =========
core_clk                   2.003 to 2.299  0.295
scan_grp0                  2.019 to 2.295  0.275
scan_grp1                  2.040 to 2.285  0.245
scan_grp2                  2.035 to 2.298  0.263
scan_grp3                  2.003 to 2.299  0.295
=========================  ==============  =========

Every SRAM clock pin arrived 0.14 to 0.19 ns before the earliest register
that takes its read data. Not checked in this run: routing and extracted
timing.
