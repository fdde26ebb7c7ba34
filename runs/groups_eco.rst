Balanced clock groups and the routed-database ECO
==================================================

The clock groups followed units and held 1,965, 852, 2,974 and 1,763
scanned flops, against a quarter each within 10% (1,700 to 2,078 of
7,555). Group 2 held the whole motion-vector predictor (2,167 flops) with
rate control and the register port. The register port (614 flops) and
bank 1 of the predictor's vector store (432 vector and 20 reference flops)
moved to group 1, and the scan script now cuts each group's flops into two
chains of its own, so no chain crosses groups.

===========  ============================  ==============================
group        before (``signoff_third``)    after (commit f3ecd75)
===========  ============================  ==============================
0            1,965 (report 1,966)          1,966, chains 983 and 983
1            852                           1,918, chains 959 and 959
2            2,974                         1,908, chains 954 and 954
3            1,763                         1,763, chains 882 and 881
crossings    chains of 945/944 across      none
===========  ============================  ==============================

The floorplan check gained a ``scan_groups`` item (each group within 10%
of a quarter, two chains of equal length inside each group), and failed
as it must on a copy of the placed design whose group-1 gate was renamed
into group 2: "group 1 holds 0 flops, off a share of 1889 by more than
10%". The bench passed all twelve runs on the new RTL.

Routing the new placement left shift mode 0.459 ns short at the slow
corner. The paths run from ``rst_n`` through the reset bypass mux of
``u_reset_core`` to the synchronous clears of parser registers
(``u_nal_parser.sps_frame_bits[1][3]``), against the one-period bound of
10 ns in shift; functional mode does not time that arc, so the functional
setup repair never saw it.

Reading every mode before the setup repair, after the tree and on the
global routes, was tried first. The repair then resized the whole design
for area against the shift and capture slacks and left functional setup
at -2.145 ns at the slow corner, through a string of eleven single-strength
inverters on ``u_output_side.part_bank``. That change was reverted, as in
``route_setup_modes``.

The fix is a stage of its own after detailed routing (``flow/eco.tcl``):
it extracts the routed wires, reads every mode, and only when a core pin
misses slew, capacitance or fan-out, or setup or hold misses, repairs with
0.3 ns of setup and 0.05 ns of hold in hand, routes the touched nets
again incrementally, repairs antennas and writes the layout that the GDS,
the timing reports and sign-off read.

==========================================  ==============  =============
figure (extracted, one session a corner)    routed          after ECO
==========================================  ==============  =============
func setup WNS slow, ns                     +0.526          +0.526
shift setup WNS slow, ns                    -0.459          +0.319
capture hold WNS fast, ns                   +0.037          +0.109
hold WNS, every mode and corner, ns         +0.037          +0.109
cells added, fill aside                                     32
router violations, antenna violations       0, 0            0, 0
==========================================  ==============  =============

Sign-off's timing check on the ECO layout (``signoff run --only timing``)
gave setup +0.306 ns and hold +0.105 ns at their worst. The project's own
checks all passed on it: skew core_clk 0.370 ns slow, insertion from the
pad 1.799 ns, hold buffers 1.48%, IR drop VDD 0.544% and VSS 0.472% (func)
and 0.373% and 0.318% (shift) at 1.25 times the load.
