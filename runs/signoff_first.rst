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

- design: the pad cells that the RTL instantiates were not in
  design.json's macros. They are listed now.
- equiv: 7,536 registers' next states differed from the synthesized
  netlist, since the scan chains are stitched after placement. The
  configuration now lists the scan as inserted, with scan_en held at 0.
- crossings: 4,952 crossings in func and 7,064 in capture had no entry,
  among them the raw rst_n at 161 core and 49 ts input registers past
  their synchronizers. Entries by scheme were added, and the reset bypass
  became one kept mux cell (RTL, commit 6963854).
- routing: 32 signal ports above Metal5, each a bond pad's TopMetal2
  plate. This stands as a pending row against the command.
- lvs: the bond pad layout drawn from the kit's bondpad cell had no Metal2
  under its LEF pin. The flow platform's layout replaces it.
- drc: 6,495 fill markers (MxFil.a1 and MxFil.b on Metal2 to Metal5) from
  the project's top-up fill, and 277 Pad.fR exit-length markers at the
  bond pads. Fill pieces under the rules are now dropped, and Pad.fR was
  read again on the platform's bond pad.
- gatesim: the resets run failed on the routed netlist from every start,
  because its shift-mode checks expect functional traffic, which stitched
  flops do not carry. The bench now flushes the chains first and keeps the
  functional shift checks for the RTL.

Passed: lock, size, structure, placement, grid, antenna, bench (17
runs), coverage, mutants (96.7% of all, 90.0% of control), macros,
parasitics, electrical, slack (63 items), corners, clocks, constrained,
power (42.4 mW) and ir. Not reached: rtl, goals, faults, record.

A stricter copy of the kit's antenna deck (diodes counted only below the
layer checked, ``make antenna_strict``) found no marker on this GDS in 23
minutes.
