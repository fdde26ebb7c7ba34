Release rebuilds and digests
============================

Before any file shared by the releases changed for the 133 MHz grade, the
two release commits were rebuilt on clean clones with an empty build
folder, at the thread counts of their sign-off runs (synthesis on 4
threads, the router on 8): 392c269 for 1.0 with ``make synth`` and ``make
gds final-netlist route_timing``, and bd6b84a for 1.1 with the same and
``make eco1``. Their sign-off timing was then run on each rebuild with
``signoff run CONFIG --only parasitics,slack,placement``:

=========  ==========  ===========  ==============  ============  ============  =============
release    commit      built in     setup ns        hold ns       cell um2      release record
=========  ==========  ===========  ==============  ============  ============  =============
1.0        392c269     7.0 min      +0.5652         +0.11664      8.9061e5      equal
1.1        bd6b84a     11.7 min     +0.54605        +0.11664      8.9128e5      equal
=========  ==========  ===========  ==============  ============  ============  =============

The 1.0 build at bd6b84a gave the same netlists and routed DEF as at
392c269. The GDS files differed in 1,134 bytes, all of them in the date
stamps that the stream writer puts into every library and cell record, so
a layout's digest is taken with those stamps cleared; the two 1.0 GDS then
agree. ``runs/release_digests.txt`` holds the digests of the synthesized
and final netlists, the routed DEF and the GDS of both releases, with the
shared SDCs that they were signed off with, the tool versions and the
thread counts. ``make release-digests`` compares a build folder with it,
and ``make signoff`` runs that comparison after rebuilding both releases.

Rebuild at HEAD
---------------

Commit 2cc7b1d changes shared files for the grade: the Makefile and the
flow's make files take their folders from the build folder and the
functional SDC and period from the design file, the layout scripts take a
grade's own settings, the scene modes and the setup repair options from
the settings file (with the values that 1.0 used), and the timing report
adds the SRAM read paths. ``make -n`` for every target of 1.0 and 1.1
showed the same commands but for the new, empty variables. A clean clone
of 2cc7b1d rebuilt 1.0 in 6.8 minutes and 1.1 in 12.5, and ``make
release-digests`` ended::

    release digests: 18 of 18 equal the release's

A failing comparison
--------------------

A second clean clone of 2cc7b1d with ``place_density`` raised from 0.60
to 0.61 in ``flow/settings.tcl`` rebuilt 1.0, and the comparison failed
(exit 2 from make) on the first layout file after placement::

    same     1.0 synth-netlist: build/synth/toulon_chip.v
    DIFFERS  1.0 final-netlist: build/final/toulon_chip.v is cbcc8919599b19f1, the release's is d7acad7f887af1bb
    DIFFERS  1.0 routed-def: build/eco/toulon_chip.def is 277e6838d3c4d992, the release's is 13eaacefc3970333
    DIFFERS  1.0 gds: build/gds/toulon_chip.gds is 60323bd65fa378cf, the release's is 895c4b65db422fda
    MISSING  1.1 synth-netlist: build/eco1/synth/toulon_chip.v was not built
    release digests: 11 of 18 equal the release's

Only the comparison was run on that clone; its layout was not signed off.
The shared SDCs have not changed since the releases, so the sign-off
timing of 1.0 and 1.1 was not rerun for them. A change to one makes its
row differ, and ``make release-digests`` then fails until both releases
have been timed again by sign-off and the row is written anew.
