Release 1.5
===========

Release 1.5 mends three faults of release 1.4 at the pins: a PES header
that lies ahead of the start of its access unit held the input FIFO until
that unit opened, a zero run of more than about 65,000 bytes filled the
FIFO, and the packetizer took the wrong PID at a VIDEO_PID change. The
mended modules are copies of their own under ``mend2/rtl/``
(``nal_parser.v``, ``ts_demux.v``, ``ts_packetizer.v``, ``toulon_core.v``),
named by ``mend2/toulon_chip_mend2.json`` (120 MHz) and
``mend2/toulon_chip_mend2_133.json`` (133 MHz). The layout is new, built
once by ``make mend2`` on the grade's core from the RTL of 92a1286, and
signed off under both clocks.

Faults and tests
----------------

Each fault has a test in the chip testbench that fails on release 1.4 and
passes on release 1.5 at 8.333 and 7.5 ns. The second column gives the
first lines that each printed in ``make bench-mend2-before``
(``DESIGN=mend/toulon_chip_mend.json``, ``+release=1.4``), which requires
all five to fail.

=====================  =====================================================================
test                   on release 1.4
=====================  =====================================================================
parser_split_picture   ``split_picture: OVERFLOWS reads 4, expected 0 (u_es_in overflowed)``,
                       PARSE_ERRORS 4, IRQ_STATUS 12, 102 of 189 video packets
parser_pes_zeros       ``pes_zeros: 3 PES headers out, expected 5 (a header lost)``,
                       OVERFLOWS 2, 9 of 77 video packets
parser_zero_65k        ``zero_65k_slice: OVERFLOWS reads 1, expected 0``, 8 of 374 video
                       packets, and the same for zero_65k_sei with 7
output_pid_switch      ``video packet 7 on PID 0x101 was completed with 126 bytes of stuffing,
                       but its PES packet goes on in video packet 8``, in 6 of 12 streams
output_pid_late        ``PES packet 1 left on PID 0x101, but its header arrived on PID
                       0x100``, in 3 of 4 changes
=====================  =====================================================================

On release 1.5 (``+release=1.5``) output_pid_late and parser_pes_zeros join
the sign-off run pcr_pids and output_pid_switch joins split_pes. The two
longest, parser_split_picture and parser_zero_65k, run in ``make
bench-mend2`` at both clocks, with output_pid_window. That test crosses the
packetizer's new wait for a PES packet's PID with the end of a passed
packet of the old PID. A probe bound into the packetizer counted five
passed packets held and then released at 120 MHz, and none at 133 MHz,
where the sweep of 0 to 23 idle cycles lands 52 to 166 cycles after the
wait. A passed packet of the same PID as a newly opened PES packet, whose
header arrived on a PID that is no longer the video PID, is not covered.

Causes and mends
----------------

- A registered PES header held the release point of u_es_in until the
  next access unit opened, because its bytes were read from the FIFO
  again when they left. The parser now copies the header into a store of
  264 bytes (9 + 255, the longest header) through the memory port, below
  the writer and ahead of the reader, and the header holds the release
  point only until its copy is whole. A header of 9 bytes is copied in
  about 280 cycles, one of 264 bytes in about 790. A header that arrives
  while the store still holds the header of an opened unit waits in the
  FIFO, which then holds every word from that unit's start anyway. The
  store is a shift register with one enable, without a write decoder or a
  read multiplexer, cut into parts of 41, 66, 71 and 86 bytes on the four
  group clocks so that each scan group keeps a quarter of the flops.
- The count of zero blocks released ahead of a slice (zero_blocks,
  au_zeros) was 5 bits and stopped at 31 blocks of 2,046 bytes, after
  which the run was held whole. It is 32 bits, counted in two halves of
  16, so it reaches 8.8 x 10^12 bytes.
- The packetizer took the PID of a PES packet from VIDEO_PID when the
  header reached it, which can be long after its input packet arrived.
  The demux now writes the PID of the packet that began the header into
  the header's PES_packet_length bytes, and the packetizer takes it from
  there and zeroes them as before.
- The packetizer decided at byte 2 of a passed packet whether it had the
  PID of the open rebuilt packet, and acted at byte 187 on whatever packet
  was open then. It keeps the passed packet's PID and judges it at byte
  187 against the packet open then, and a passed packet that ends before
  a new PES packet has its PID waits until it has.

Layout
------

The first build took the grade's settings, which size the core from the
cell area. The store raised the cells by 18% and the core from 58 to 60
steps, so the die grew to 2,535 um against the grade's frozen 2,474 um,
and the placed checks failed on the scan groups (group 0 with 4,265 of
9,912 flops, against a quarter within 10%) and on TopMetal2 spacing. The
settings of ``flow/mend2.tcl`` keep the grade's 58 steps, and the store
was split over the group clocks.

``make mend2`` (8 threads) then built the layout in about 5 minutes.
Synthesis maps 48,493 cells (release 1.4: 45,575) and 9,914 flops (7,627).
The router's own extraction after the ECO stage:

=========================  ============  ============
figure                     release 1.4   release 1.5
=========================  ============  ============
setup, func slow           +0.098 ns     +0.062 ns
setup, shift slow          +0.220 ns     +0.437 ns
hold, every mode, fast     +0.122 ns     +0.113 ns
u_es_in read slack, slow   +0.098 ns     +0.062 ns
standard-cell area         898,404 um2   1,060,170 um2
utilization                54.0%         59.2%
=========================  ============  ============

The worst setup path is still the u_es_in read into the FIFO reader, 36
ps shorter of slack than on release 1.4. Own checks of the layout (``make
mend2-own-checks``): every check passed and every bad input failed as it
must. Routed nets 58,032, all on Metal2 to Metal5. Chains of 1,241 to
1,237 flops, groups of 2,481, 2,480, 2,476 and 2,475. Core skew 0.378 ns
(slow). Hold buffers 1.32% of the cell area. TM2.bR 0 violations. Core
supply pads 10 of 10 on the ring. Static drop at 1.25 x the workload VDD
0.553%, VSS 0.507%.

Sign-off
--------

The first sign-off runs of this layout (at 3f0210d) failed
gate-level simulation at 120 MHz, 12 of 24 items, and were stopped. The
resets run failed from every start, because its scan flush shifted 1,024
bits a chain and the chains of release 1.5 hold up to 1,241 flops. From
the third random start eleven runs failed on one message at 0.000 us,
``ts output: ts_out_valid high during rst_n``: the netlist's flops start
from random values, and ts_out_clk rose before the reset held by rst_n had
reached them. The flush now covers 2,048 shifts, and the monitor leaves
the edge at time zero unjudged (2a41ecb). Every other check had passed.

Both configurations were then signed off on the same build, side by side,
each with ``--record`` (6 cores each, measured with
``scripts/measured_run.py``; the CSV rows are those runs')::

    signoff run signoff/toulon_chip_mend2_133.toml --record --out build/signoff/toulon_chip_mend2_133 -j 6
    SIGNOFF PASS toulon_chip_mend2_133: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=218 synth_cells=48493 die_area_um2=6.1207e+06 core_area_um2=3.0762e+06
        cell_area_um2=1.0607e+06 wire_length_um=2.8875e+06 power_mw=49.203 period_ns=7.5
        setup_slack_ns=0.070449 hold_slack_ns=0.093898 timed_endpoints=62279 ...

    signoff run signoff/toulon_chip_mend2.toml --record --out build/signoff/toulon_chip_mend2 -j 6
    SIGNOFF PASS toulon_chip_mend2: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_mb_cycles=217 ... power_mw=44.528 period_ns=8.333 setup_slack_ns=0.90345
        hold_slack_ns=0.093898 ...

The worst setup path at 7.5 ns is the u_es_in read into the FIFO reader
(``u_es_in.u_macro`` to ``u_reader.buffer_data_1[53]``), and the worst hold
path lies in rate control (``update_out_bits[7]`` to ``credit[15]``).

===============================  ============  ===============  ===============
item                             bar           1.5 at 7.5 ns    1.5 at 8.333 ns
===============================  ============  ===============  ===============
setup / hold slack               0             +0.070 / +0.094  +0.903 / +0.094
mutants, all                     85%           100%             100%
mutants, control                 70%           95%              95%
coverage, lines / branches       90%           92.7% / 92.3%    92.7% / 92.3%
planted fault (margin dropped)   caught        runs drops and   the same
                                               bframes
RTL to final netlist             proved        7 of 31,381      the same
                                               points on 20,000
                                               random cycles
gate-level bench                 passes        24 of 24         24 of 24
DRC, LVS                         clean         pass, pass       pass, pass
power at the workload, typical                 49.20 mW         44.53 mW
cycles per macroblock            400           218              217
wall time, peak memory                         54.8 min,        51.4 min,
                                               21.8 GB          22.6 GB
===============================  ============  ===============  ===============

The control survivor is the mutant that holds the 8,191-bit limit of the
syntax decoder at 1, as in earlier releases. Cycles per macroblock rose
from 214 to 218 because a PES header now leaves only once its copy has
turned in the store. The runs took under an hour each, against 3.3 hours
for release 1.4: the testbench's runs now build in about 2 minutes where
its one initial block took about 32.

A second build from the same sources in an empty folder gave the same
synthesized netlist, final netlist, routed DEF and GDS digests, which
``runs/release_digests.txt`` holds for release 1.5.

What was not done or stays open
-------------------------------

- The setup slack at 7.5 ns is thinner than before, +0.070 ns against
  +0.094 ns on release 1.4, on the same u_es_in read path.
- The cell count is 48,493 in synthesis, further over the planned 45,000.
- output_pid_window reaches the packetizer's wait at 120 MHz only, and no
  test sends a passed packet of the same PID as a PES packet just opened.
- Packets of the old PID that arrive while the chip still holds more of
  the old stream than one open packet can leave ahead of that data, as
  the interface states.
- The module benches of ``tests/unit`` test ``rtl/`` only. Their demux
  and packetizer vectors predate the PID in the PES header.
- No release run (``--release``), hand-off views or ID register change
  were made for release 1.5, and ``make signoff`` has not run with its
  seven sign-offs.
