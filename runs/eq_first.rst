Equivalence of the synthesized and placed netlists
==================================================

The equivalence check of the CI flow proves its last netlist, the placed
design with scan stitched, equal to the RTL. Four faults stood in the way
before it passed.

The reference could not be written while the chip's ports were declared
``inout``: logic drives the output ports, and the synthesis tool writes no
reference and no stage files for such a design. The RTL now declares them
as inputs and outputs. Until then the runs below used a copy of the RTL
with only those declarations changed.

The first job on the synthesized netlist ended without an answer after
nine minutes. The RTL has reads past the end of two arrays (a
``first_mb`` select in the syntax decoder and the packet queue of the
packetizer), which give x in the reference, and no reset was named, so the
checker could not relate the registers of the two designs. The job now
lets an x of the RTL take any value, but only where the reference's
findings report one, and starts both designs from ``rst_n`` low. The
synthesized netlist then passed.

The placed netlist then failed at the forwarded clock's output. The pads
were boxes, whose outputs the checker takes as free inputs, so the
constant on ``scan_en`` and the reset at the ports never reached the
core. With the scan enable free, the scan flops loaded their scan data.
The signal pads are now read as the wires of their Liberty functions on
both sides, and the supply pads are left out.

With the pads as wires, the stage files that guide the search named pads
that the checker could not resolve, and the run went without them. The
copies of the stage files now carry the same pad models.

=================================  ===========================  ============
netlist                            verdict                      time
=================================  ===========================  ============
synthesized, first job             no answer                    9 min
synthesized, reset and x rule      equivalent                   5 min
placed, pads as boxes              not equivalent               5 min
placed, pads as wires              equivalent                   4 min
placed, stages with pad models     equivalent                   20 s
=================================  ===========================  ============

The final job, on the RTL with its ports as inputs and outputs, proves the
synthesized netlist in 15 s and the placed one in 19 s. It holds
``scan_en`` at 0 and compares registers free rather than paired, and the
checker's rule on glitches is off because the design has several clocks.
Glitches, crossings, the test modes and the scan chains themselves are not
covered by this check.
