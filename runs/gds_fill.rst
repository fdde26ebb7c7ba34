Layout stream, seal ring and fill
=================================

``make gds`` streams the routed DEF of ``routed_first`` with the kit's
layer map and the kit's layouts of the cells, pads and SRAMs, read where
they lie in the kit. The bond pad has no layout in the kit's libraries, so
``scripts/stream_gds.py`` draws it from the kit's own bondpad cell at 70 um,
square, at the origin of its LEF. Every placed cell then has a layout. The
kit's ``sealring.py`` puts the seal ring at the die's edge, and fill
follows. ``make gds_density`` runs the density rules of the kit's deck on
the result.

The kit's own fill was tried first, with its Activ and GatPoly step left
out because that step is slow on large dies. It was not tried on this one.
The metal fill took 3 minutes, and the result failed five kinds of rule:

==================  ===============  =========================
rule                limit            kit's metal fill alone
==================  ===============  =========================
AFil.g (Activ)      35% of the die   32.69%
GFil.g (GatPoly)    15% of the die   12.79%
M2.j (Metal2)       35% of the die   34.19%
M2Fil.h to M5Fil.h  25% a window     7 to 9 windows each,
                                     down to 14.15%
==================  ===============  =========================

The windows that fail are the routed core's. The kit's squares keep 1.5 to
2 um apart and need room for whole squares, which the routing leaves only
in a few places.

Activ and GatPoly are filled by ``scripts/fill_feol.py`` in tiles of 4.5 x
8.1 um, each with one Activ square of 3.4 um and one GatPoly bar of 3.4 x
2.5 um, 1.1 um apart. Tiles keep 1.5 um from every cell that has device
layers and 5 um from the seal ring, which leaves the ring between the
core and the pads and the gaps beside the SRAMs and pads: 28,687 tiles on
1.17 mm2, in 8 s.

Denser metal squares between the kit's were tried next. Squares of 1.2 um
at a 1.7 um pitch raised the worst window of Metal2 from 15.4% to 18.7%,
and squares of 1.0 um at 1.42 um to 20.3%, still short of 25%.
``scripts/fill_metal.py`` therefore fills the room itself: in each window of
394 um where a layer covers less than 30%, every part of the room 0.42 um
clear of the layer's shapes and at least 1 um wide is filled, cut into
squares of 4.5 um at most, 0.42 um apart. The SRAMs are kept clear of it.
It takes 1.5 minutes, and the whole of ``make gds`` 4 minutes. With it
every density rule of the kit's deck passes (``make gds_density``, 7
minutes).

=========================  ==============  ==============  ==============
figure                     kit alone       tiles, squares  tiles, room
=========================  ==============  ==============  ==============
Activ, die                 32.69%          38.24%          38.24%
GatPoly, die               12.79%          16.87%          16.87%
Metal2, die                34.19%          35.51%          41.81%
Metal3, die                41.58%          43.82%          52.11%
Metal4, die                41.64%          44.88%          54.40%
Metal5, die                41.59%          44.88%          54.82%
Metal2, worst window       15.38%          18.70%          40.24%
Metal3, worst window       17.10%          21.58%          46.10%
Metal4, worst window       14.15%          20.92%          50.15%
density rules failed       7               3               0
=========================  ==============  ==============  ==============

The worst windows of the last column are those of the core's centre, (800,
800) to (1600, 1600) um, read by a script of the same layers outside the
deck. Metal5 comes within 5.2 points of its global limit of 60%, so more
metal fill there would need a lower window threshold. In a trial that let
the room fill cover the SRAMs too, they took 14,300 um2 of Metal3 fill and
Metal5 reached 57.33%.

Not checked: the main and extra rules of the kit's deck, LVS, the antenna
deck on the GDS, and the fill's load on timing. The fill is not in the
database, so the extracted timing of ``routed_first`` is without it.
