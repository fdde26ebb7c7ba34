Routing with setup repaired in every mode
=========================================

The second clock run read all three modes before any repair, and
``flow/route.tcl`` then routed it: global route with the layer adjustments
of the settings, setup and hold repair on the global routes, antenna
repair, fill cells and detailed route. Routing ended clean, with no router
violations and no antenna violations, but functional setup missed once the
wires were extracted.

The worst endpoint of the setup repair was a shift-mode output at
-2.27 ns, which no repair can reach (``routed_first``). The repair judged
the target out of reach after its first steps and stopped early. It
resized 3,393 cells for the shift outputs and left the functional paths as
placement had built them. After routing, the parser's bit window into the
syntax decoder (``window[31]`` to ``code_value[3]``) missed by 0.48 ns
through a string of single-strength cells.

The fix repairs setup with the functional constraints alone, and reads the
test modes only for hold, both after the tree and on the global routes.

Extracted figures after detailed routing, each mode and corner in its own
session:

==========================================  ==============  =========
figure                                      setup in all    func only
==========================================  ==============  =========
func setup WNS (slow), ns                   -0.482          +0.495
func setup TNS (slow), ns                   -10.403         0.000
func hold WNS (fast), ns                    +0.040          +0.128
shift and capture hold WNS (fast), ns       +0.015          +0.108
router violations                           0               0
==========================================  ==============  =========
