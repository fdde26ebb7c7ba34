First whole sign-off run
========================

``signoff run signoff/toulon_chip.toml`` on the layout of
``shift_group_strobe`` (6 parallel jobs, 52 minutes until it was stopped
in the RTL check). It was the first run that read the routed DEF and the
GDS: the I/O cells and the bond pads had just been given views
(``[[macro]]`` entries with the platform's LEFs, the kit's GDS and
Liberty, and models of their own).

Files under the run changed while it went: the layout was rebuilt from
uncommitted RTL and constraint edits about 25 minutes in. Results after
that point (sdc, exceptions, gatesim, drc, ir) are not a clean reading of
one layout, and the run was stopped before its RTL check. What it found
before and apart from that:

==========  ==========================================================  ==================================
check       finding                                                     fix
==========  ==========================================================  ==================================
design      the pad cells that the RTL instantiates are not in          listed in design.json
            design.json's macros
equiv       7,536 registers' next states differ from the synthesized    ``[[inserted]]`` with scan_en held
            netlist: the scan chains are stitched after placement      at 0
crossings   4,952 crossings in func and 7,064 in capture with no        entries by scheme, and the reset
            entry, among them the raw rst_n at 161 core and 49          bypass as one kept mux cell
            ts input registers past their synchronizers                (RTL, commit 6963854)
routing     32 signal ports above Metal5: each is a bond pad's          pending row (tool)
            TopMetal2 plate
lvs         the bond pad layout drawn from the kit's bondpad cell      the flow platform's layout
            has no Metal2 under its LEF pin
drc         6,495 fill markers (MxFil.a1, MxFil.b on Metal2 to          fill pieces under the rules are
            Metal5) from the project's top-up fill, and 277 Pad.fR     dropped; Pad.fR read again on
            exit-length markers at the bond pads                        the platform's bond pad
gatesim     the resets run fails on the routed netlist from every       the bench flushes the chains
            start: its shift-mode checks expect functional traffic,     first and keeps the functional
            which stitched flops do not carry                          shift checks for the RTL
==========  ==========================================================  ==================================

Passed: lock, size, structure, placement, grid, antenna, bench (17
runs), coverage, mutants (96.7% of all, 90.0% of control), macros,
parasitics, electrical, slack (63 items), corners, clocks, constrained,
power (42.4 mW) and ir. Not reached: rtl, goals, faults, record.

A stricter copy of the kit's antenna deck (diodes counted only below the
layer checked, ``make antenna_strict``) found no marker on this GDS in 23
minutes.
