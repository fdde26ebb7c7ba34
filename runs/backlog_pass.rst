Backlog pass-through of slices
==============================

Review case S1 found that twenty one-packet all-skip P pictures at
20 Mbit/s, each with 3,600 macroblocks to re-test, overflow the 4,096-byte
input FIFO, because the TS input cannot be stalled. The parser now passes
a slice byte for byte when the words held in u_es_in at its start, plus 28
words for each 256 macroblocks that the slice can still hold and two
packets more, exceed the FIFO's 512 words (specification, Backlog
pass-through). SLICES_PASSED (0x1C) counts the passed slices.

The cost per macroblock behind the limit was measured on the RTL bench:
30.0 cycles per skipped macroblock (3,600 in 107,974 cycles), 48 cycles of
slice header and end, 1.4 cycles per byte of a passed slice (1,483 bytes in
2,075 cycles), and 42.0 cycles for the cheapest coded macroblock. The
derivation uses bounds of 35, 98 and 4.1.

Two cases were added: ``static_burst`` (twenty one-packet all-skip
1280x720 pictures back to back at 20 Mbit/s, then a 4.5 kB picture) in
bench run ``big_sei``, and ``slice_backlog`` (a 1280x720 picture of three
slices whose second starts behind a backlog) in bench run ``bframes``.
Both failed on the RTL before the change, copied apart:

=====================  ==========================================  ===================================
case                   RTL before                                  RTL after (commit c38b2be)
=====================  ==========================================  ===================================
static_burst           5 errors: 10 overflows, 3 of 45 video        pass: 19 slices passed, 45 video
                       packets out, no slice passed                 packets out, no overflow
slice_backlog          20 errors: fullness, residual drops and      pass: byte for byte, SLICES_PASSED 1
                       skip conversions differ, SLICES_PASSED 0
workload               213 cycles per macroblock                    213 cycles per macroblock
=====================  ==========================================  ===================================

The model takes the set of passed slices as an input (listed in each
case's ``meta.txt``), since whether a slice is passed depends on arrival
time. The case writer refuses a case whose output would depend on which
slices are passed unless it is built to give the same output either way,
as ``static_burst`` is; its status file leaves SLICES_PASSED out and the
bench requires at least one passed slice.

The change adds 2 flops to the parser and 32 to the register port. The
layout rebuilt from it (group 0 at 1,968 scanned flops, group 1 at 1,950)
closed after the ECO stage with functional setup +0.798 ns and shift
setup +0.404 ns at the slow corner.

A review of the change on paper (doc/design_review.rst, "Review of the
backlog pass-through") left these open: the bound of 35 cycles is not
measured for input skips that are re-coded as P_L0_16x16 (B4), the
input must be paced at 20 Mbit/s for the limit to hold (B2), temporal
direct in passed B slices is not protected by the skip rule (B5, from
before), and a 1280x720 picture coded as one slice is passed whole when
more than 64 words are held at its header (B6).
