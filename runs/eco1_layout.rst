eco1_layout
===========

Release 1.1 on the routed database of release 1.0, as a functional ECO
(``make eco1``, stage script ``flow/eco1.tcl`` with the cone query
``flow/eco1_cone.py``). The 1.0 database was rebuilt with ``make gds
final-netlist route_timing`` from the committed flow before the ECO, and
the ECO's outputs stay under ``build/eco1``. Figures are from the stage's
report ``build/eco1/layout/eco1.rpt`` of commit bd6b84a and from
``signoff run signoff/toulon_chip_eco1.toml --only
frozen,parasitics,slack,equiv,electrical`` on that layout (run
``signoff_eco1_check``), unless a line says otherwise.

What the stage did
------------------

The patched RTL (``eco/eco1.patch``) was synthesized whole. The cone query
simulates the patched netlist and the netlist of the routed database on
65,536 random patterns, registers, macros, pads and ports matching by
name, so that the restructuring synthesis makes around a change does not
count as a change. Three registers differ in their next state and two are
new::

    eco: 3 registers changed, 2 added
      changed u_core.u_nal_parser.backlog$_DFF_PN0_
      changed u_core.u_spi_regs.answer_data[12]$_DFF_PN0_
      changed u_core.u_spi_regs.answer_data[13]$_DFF_PN0_
      added   u_core.u_spi_regs.backlog_margin[0]$_DFFE_PN0P_
      added   u_core.u_spi_regs.backlog_margin[1]$_DFFE_PN0P_
    eco: 100 cells to add, 100 nets to create, 4 loads moved to new buffers, 56 cells fall dead

Each new cone is copied down to the first nets whose values the routed
netlist already carries (the nearest copy with fewer than eight loads; a
new buffer takes a load where every copy is full). The 56 gates that fed
only the old D pins are removed.

The new cells go into runs of fill cells beside the cells they connect to,
and only the fill cells under them are removed. Every 1.0 cell is held
locked and marked not to be touched while the new cells alone are sized on
placed wires, then placed again the same way::

    worst setup before sizing: -0.483
    worst setup after sizing: 0.260
    new cells after sizing: 112
    fill cells removed under new cells: 277

The two new flops join existing leaves of the configuration clock
(``clknet_leaf_0__00405_`` with 8 pins and ``clknet_leaf_3__00405_`` with
7), and one goes into each chain of group 1, after the chain's flop nearest
to it, so chains 2 and 3 hold 976 flops each. 152 touched nets were routed
incrementally: 0 router violations, 0 antenna violations, 2 jumpers from
global routing. Fill closed the gaps (325 fill cells).

Frozen check
------------

::

    PASS  frozen       7 of 7 items passed, 65 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 56 changes
            note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=112 cells_removed=56 cells_resized=0 cells_moved=0 nets_rerouted=267

The 56 changes of placement are the removed gates and the 2 of the clock
tree the new flops, each listed under ``except`` in
``signoff/toulon_chip_eco1.toml``; fill cells are not counted.

The goals (cells_added at most 400, cells_removed at most 300,
nets_rerouted at most 400) were written into the configuration before the
ECO's first sign-off run, from the cone query's counts, after development
runs of the stage had been made.

Timing
------

Worst paths of each mode and corner after the ECO, from the sign-off
timing (``signoff_eco1_check``, extracted wires):

========  ======  =====  =======  ================================================================
mode      corner  check  slack    path
========  ======  =====  =======  ================================================================
func      slow    setup  +0.546   nal_parser.sps_index[0] to nal_parser.backlog (the new cone)
func      slow    hold   +0.306   syntax_decoder.nnzi_write_data[29] to the u_nnz_in SRAM
func      fast    setup  +5.186   nal_parser.sps_index[0] to nal_parser.backlog
func      fast    hold   +0.128   cavlc_encoder.nnz_read_q[5] to cavlc_encoder.above_count[5]
shift     slow    setup  +3.008   rst_n to syntax_decoder.code_value[1] (reset bypass)
shift     slow    hold   +0.306   syntax_decoder.nnzi_write_data[29] to the u_nnz_in SRAM
shift     fast    setup  +6.339   spi_cs_n to spi_regs.shift_in[6] (recovery)
shift     fast    hold   +0.117   mv_predictor output side left_words[59] to colzero_v
capture   slow    setup  +21.680  spi_regs.shift_out[31] to spi_miso
capture   slow    hold   +0.306   syntax_decoder.nnzi_write_data[29] to the u_nnz_in SRAM
capture   fast    setup  +26.405  spi_regs.shift_out[31] to spi_miso
capture   fast    hold   +0.117   mv_predictor output side left_words[59] to colzero_v
========  ======  =====  =======  ================================================================

Release 1.0 had +0.565 ns setup and +0.117 ns hold; the new backlog cone
is now the worst setup path of the chip, 0.019 ns below 1.0's worst.

Attempts before this layout
---------------------------

========================================================  ==========================================
attempt                                                   result
========================================================  ==========================================
margin added to the packet count in the RTL, cone copied  func slow -1.274 ns (stage's own timing):
at synthesis sizes                                        the adder sat behind the path from first_mb
margin lowers the limit instead (the RTL as released)     +0.071 ns (stage's own timing)
the same with the new cells sized, 1.0 cells untouched    +0.630 ns, but the sizing's legalizer moved
                                                          six 1.0 cells by two sites
1.0 cells locked during sizing                            no 1.0 cell moves
new registers named without escaped bus brackets          11 nets without parasitics in sign-off
                                                          (``signoff_eco1_layout``), fixed by naming
                                                          them as the netlist reader does
========================================================  ==========================================

Not checked here: the stage's own timing reports
(``build/eco1/layout/timing_*``) agree with sign-off within 0.2 ns but are
not the figures of record.
