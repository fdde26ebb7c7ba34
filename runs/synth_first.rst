First synthesis of the full RTL
===============================

The first RTL that instantiated every unit was synthesized flat with
``make synth`` at the planned ``BIT_WINDOW`` of 48, with
``constraints/func.sdc`` at the slow corner. Its cell count sets the core
size and is held against the plan's estimate of about 31,000 cells.

=====================================  ========  ===========
group                                  cells     area um2
=====================================  ========  ===========
standard cells                         47,258    729,609
standard cells less buffers and ties   44,629    705,982
buffers                                2,627     23,613
ties                                   2         15
flip-flops                             7,520
SRAM macros                            8         760,784
pads                                   50        720,000
=====================================  ========  ===========

The design is half as large again as the estimate: 44,629 logic cells
against 31,000, and 0.730 mm2 of standard cells against the plan's 0.6
mm2. It stays within the limit of sign-off, which allows 1.5 times the
locked 62,000 cells. The floorplan takes its core size from the area
above, with the scan flops swapped in.

The functional clock is missed by 1.72 ns in the synthesis tool's own
timing (ideal clocks, wires by fan-out, no repair), with a total of
-476 ns. Its estimate of the layout, which counts the buffers that
placement will add, misses the clock by about 0.6 ns. The late paths lie
in four units:

=========================================================  ========
endpoint                                                   slack ns
=========================================================  ========
``u_cavlc_encoder.u_bit_writer.chunk_length[3]``            -1.72
``u_spi_regs.counter[11][29]``                              -1.63
``u_syntax_decoder.suffix_size[1]``                         -1.46
``u_syntax_decoder.prefix_length[4]``                       -1.45
``u_ts_demux.queue_count[3]``                               -1.41
=========================================================  ========

Each is a long chain of logic in one cycle (a length compare in the bit
writer, the 32-bit event counters of the register port, the Exp-Golomb
prefix count and a queue count), to be pipelined or shortened in the RTL.
The reset nets are unbuffered after synthesis, with up to 6,478 loads on
the core reset, and are left to the placement's repair.

Not checked in this run: the hold paths into the SRAM data inputs (about
0.8 ns short, to be met with delay cells in layout), the test modes, and
equivalence, which the synthesis tool could not prepare because the chip's
top-level ports are declared ``inout`` (see the equivalence record).
