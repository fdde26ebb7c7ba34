Trial route of the first placement
==================================

The rotated strips (``u_es_in`` at R90 on the west edge, ``u_out_buf`` at
R270 on the east edge) were the floorplan's main risk: their pins face the
logic only after rotation, and their Metal4 supply pins then run east to
west, so the Metal5 straps of the rows cannot cross them. The placed
design of ``first_placement`` was routed as it was, with unbuffered clocks
(the two largest group clock nets have 1,340 and 1,905 pins), by ``make
trial_route``: global route with the layer adjustments of the settings,
then detailed route, then ``flow/macro_access.tcl`` on the routed DEF.

Global route left 2 gcell edges over their adjusted capacity by one track
each, at (972, 1138) um in the middle of the core, and detailed routing
ended with no violations after five passes (571, 42, 12, 5 and 2 markers) and two local repairs.
The whole stage took 9.6 s with 8 threads. Signal wire totals 2.72 m,
none of it on Metal1 or above Metal5.

::

    u_es_in (R90): 345 signal pins reached, 0 open, 3 on no net or a net of one pin
      VSS! on VSS: 68 of 68 shapes with vias
      VDD! on VDD: 68 of 68 shapes with vias
      VDDARRAY! on VDD: 64 of 64 shapes with vias
    u_out_buf (R270): 348 signal pins reached, 0 open, 0 on no net or a net of one pin
      VSS! on VSS: 68 of 68 shapes with vias
      VDD! on VDD: 68 of 68 shapes with vias
      VDDARRAY! on VDD: 64 of 64 shapes with vias

A pin counts as reached when a wire or via of its own net, on the pin's
layer, touches the pin's placed shape. A supply shape counts when a via of
its net lands on it from Metal4. The three unreached pins of ``u_es_in``
are ``A_DOUT[56]`` to ``A_DOUT[58]``, read-data bits that drive nothing,
so their nets have no second pin to route to. On an unrouted DEF the same
script reports all 348 pins open, and on the floorplan DEF every supply
shape without vias, so the figures above come from the routing.

Every supply shape of both strips is on the grid through the TopMetal1
straps and their stacked vias, so no third SRAM row or larger core is
needed. Not checked in this run: timing after routing, antenna rules
(the router inserted 7 diodes and 87 jumpers on its own), KLayout DRC of
the pad ring, and the TM2.bR spacing of the supply wires in GDS (the
floorplan check measures it on the DEF).
