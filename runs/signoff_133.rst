Sign-off of the 133 MHz grade (signoff_133)
============================================

The grade's layout of the third run in ``grade_133_layout`` (``make
grade-133`` at commit 2cc7b1d, unchanged at e2fa4ff) was signed off with
every check and its figures recorded::

    signoff run signoff/toulon_chip_133.toml --record -j 8 --out build/signoff_133

    SIGNOFF PASS toulon_chip_133: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=214 synth_cells=45439 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=8.9624e+05 wire_length_um=2.7128e+06 power_mw=47.159 period_ns=7.5
        setup_slack_ns=0.087302 hold_slack_ns=0.10619 timed_endpoints=52539 exceptions=24
        excepted_endpoints=29368 max_delays_ns=57.5

It took 90 minutes, beside a CI rehearsal and the stricter antenna deck. ``--record`` wrote the 14 main
figures of ``toulon_chip_133`` to ``runs/signoff.csv``; the record check
had nothing to compare against yet, so it was not applicable.

Worst paths
-----------

Sign-off's worst setup and hold path in each mode and corner:

=========  ======  =========  ============================================================================
mode       corner  slack ns   path
=========  ======  =========  ============================================================================
func       slow    +0.087     setup, ``u_mv_predictor.u_output_side.part_bank`` to ``pred_y[5]``
func       typ     +2.921     setup, ``u_nal_parser.u_window.window[29]`` to ``u_syntax_decoder.bits_consume[1]``
func       fast    +4.470     setup, the same path
shift      slow    +5.432     setup, ``u_syntax_decoder.mvreq_in_bank`` to the gate of ``u_corner_d_gate``
shift      typ     +7.221     setup, the same path
shift      fast    +8.197     setup, the same path
capture    slow    +25.812    setup, ``ts_in_data[7]`` to ``u_ts_input.sample_data[7]``
capture    typ     +27.318    setup, the same path
capture    fast    +28.163    setup, the same path
func       slow    +0.293     hold, ``u_ts_packetizer.out_write_data[51]`` to ``u_out_buf`` A_DIN[51]
func       typ     +0.193     hold, the same path
func       fast    +0.124     hold, ``u_cavlc_encoder.nnz_read_q[27]`` to ``above_count[27]``
shift      slow    +0.293     hold, ``out_write_data[51]`` to ``u_out_buf`` A_DIN[51]
shift      typ     +0.193     hold, the same path
shift      fast    +0.116     hold, ``u_ts_packetizer.free[7]`` to the scan input of ``out_write_data[52]``
capture    slow    +0.293     hold, ``out_write_data[51]`` to ``u_out_buf`` A_DIN[51]
capture    typ     +0.193     hold, the same path
capture    fast    +0.106     hold, ``u_spi_regs.control_resets[1]`` to ``u_sync_ts_in_reset.first``
=========  ======  =========  ============================================================================

Recovery, removal, the output ports and pulse widths pass with more: the
least are recovery +1.777 ns (func slow, the core reset synchronizer to
the vector predictor), removal +0.232 ns (func fast) and the irq output
+1.990 ns (func slow).

SRAM reads at the slow corner
-----------------------------

Sign-off prints the worst path of each mode and corner, and its worst
func setup path at the slow corner, +0.087 ns, bounds every SRAM read
path from below. The router's own extraction of the same layout, timed one
corner a session (``make grade-133-route_timing``), gives each macro's
worst read path over its data pins:

===========  =========  ===========
SRAM         data pins  read slack
===========  =========  ===========
u_es_in      64         +0.099 ns
u_mv_in      32         +0.231 ns
u_coef1      32         +0.248 ns
u_mv_out     32         +0.257 ns
u_out_buf    64         +0.286 ns
u_coef0      32         +0.370 ns
u_nnz_in     48         +0.986 ns
u_nnz_out    48         +1.475 ns
===========  =========  ===========

Other checks
------------

=============  ==============================================================================
check          result
=============  ==============================================================================
bench          17 of 17 runs pass at 7.5 ns, 214 cycles a macroblock at the workload
coverage       lines 92.8%, branches 92.7% (92.6% by the design's own bench alone)
mutants        100% of 30 (2 equivalent), 90% of 20 in control: survivors 97 (the 8,191-bit
               limit in the cone of ``mvreq_in_mvd_x``) and 105 (``u_ts_input.sample_valid``
               never reset), as in 1.1
gatesim        24 of 24 runs on the synthesized and final netlists, random starts and all ones
faults         the dropped backlog margin term caught by run drops (17 errors)
rtl            13 of 13 outputs and 7,585 of 7,595 registers proved; the rest over random cycles
frozen         ports, pins, pin order and outline equal to release 1.1's layout
power          47.16 mW at the typical corner, the workload at 7.5 ns
ir             VDD 0.411%, VSS 0.374% at the workload (limit 1.6%)
drc            863 KLayout rules with density, 0 markers outside the black boxes
lvs            26 of 26
=============  ==============================================================================

Own checks on the same layout (``make grade-133-own-checks``): all ten
passed and all eight bad-input targets failed as they must. The stricter
antenna deck found 0 markers on the grade's GDS (``make
grade-133-antenna_strict``, 25 minutes).
