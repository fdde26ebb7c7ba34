Staggered shift simulation of release 1.0
=========================================

``make scan_sim`` ran the gate-level scan bench on the final routed
netlist of commit 392c269 (``build/final/toulon_chip.v``, written from the
ECO stage's layout) within ``make signoff`` (run ``signoff_sixth``), with
the staggered group clocks: a sequencer on the ungated core clock opens
group gate k on every fourth core edge, so each group shifts at 25 MHz a
quarter period after the one before. The bench loads all eight chains,
captures with bursts of one and three edges, and unloads while loading
the next pattern.

=======  ======  =====  ====================  ==============================================
chain    flops   group  scan ports            first and last flop
=======  ======  =====  ====================  ==============================================
0        984     0      ts_in_data[0] to [0]  u_ts_input.sample_data[1], u_nal_parser.au_first[8]
1        984     0      ts_in_data[1] to [1]  u_nal_parser.header_offset[10], u_reader.buffer_data_1[59]
2        975     1      ts_in_data[2] to [2]  u_spi_regs.counter[2][22], u_syntax_decoder.width[3]
3        975     1      ts_in_data[3] to [3]  u_syntax_decoder.first_mb[3], nnzi_write_data[29]
4        954     2      ts_in_data[4] to [4]  u_rate_control.fullness[31], u_output_side.above_column[1]
5        954     2      ts_in_data[5] to [5]  u_output_side.above_column[1], u_input_side.read_data[0]
6        882     3      ts_in_data[6] to [6]  u_cavlc_encoder.nnz_read_q[1], u_ts_packetizer.queue[4][6]
7        881     3      ts_in_data[7] to [7]  u_ts_packetizer.queue[14][6], ts_out_data[7]
=======  ======  =====  ====================  ==============================================

The chains hold 7,589 scanned flops; no chain inverts and none crosses
groups. The sequencer's two flops are not scanned.

======================================  ==================================================================
burst                                   result
======================================  ==================================================================
1, load, no capture before              3,936 core cycles, 7,589 load bits, 0 errors
2, capture of 1 edge, unload and load   3,936 core cycles, 7,872 unload and 7,589 load bits, 0 errors
3, capture of 3 edges, unload and load  3,936 core cycles, 7,872 unload and 7,589 load bits, 0 errors
total                                   22,767 load and 15,744 unload bits, 0 mismatches, 0 unknown
======================================  ==================================================================

Unload bits count each chain's full 984 shift cycles, filler bits of the
shorter chains included. A load or unload takes 984 shift cycles, which
is 3,936 core cycles of 10 ns: 39.36 us a pattern at 100 MHz, with the
unload of one pattern overlapping the load of the next, plus the capture
edges at 40 ns each. ``make scan_sim_bad`` failed as it must on a netlist
with a chain cut.

The bench strobes each scan output 29 ns after its group's edge, while
the shift constraints guarantee the output from 30 ns after the edge
(25% of the 40 ns group period for the tester). That 1 ns lies in the
bench's strobe, not in the constraints, and is listed as open.
