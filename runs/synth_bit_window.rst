Size of the bit window
======================

``BIT_WINDOW`` (32 to 64 bits) is the design's sizing parameter. It was to
be set so that the design comes nearest the planned 31,000 cells. The same
RTL was synthesized at 32, 48 and 64 bits with ``make synth
SYNTH_DEFINES=TOULON_BIT_WINDOW=N SYNTH_DIR=build/synth_windowN``.

==========  ===============  ===========================  ===========  ==========  =========
window      standard cells   less buffers and ties        flip-flops   WNS ns      TNS ns
==========  ===============  ===========================  ===========  ==========  =========
32          46,853           44,318                       7,486        -1.625      -336.9
48          47,258           44,629                       7,520        -1.720      -476.3
64          47,750           45,027                       7,554        -1.926      -493.5
==========  ===============  ===========================  ===========  ==========  =========

The window moves the design by only about 25 cells a bit (900 cells over
the whole range, 2% of the design), so no value comes near 31,000. The
smallest window, 32 bits, comes nearest, saves 405 cells and 5,400 um2
against 48, and is the fastest of the three, so 32 bits is chosen. The RTL
reads the window from the define ``TOULON_BIT_WINDOW``, whose default of 48
stands in ``toulon_core``, ``nal_parser`` and ``syntax_decoder``. Sign-off
reads the RTL with that default, so the default itself has to change to 32
for synthesis, the testbench and sign-off to agree. Until then ``make
synth`` builds the 48-bit window.

The plan's estimate of 31,000 cells does not hold for this RTL at any
window size: the gap of about 13,000 logic cells lies in the units
themselves.
