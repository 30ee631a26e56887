Router markers 1: where the 351 markers of the finished block come from
========================================================================

The router's checker (``drt::check_drc`` through ``flow/check_drc.tcl``)
finds 351 markers on release 1.2's block (trunk-eco-1, the same 351 as on
release 1.1's), while no route stage reported more than one at its end.
This run finds where they come from, before any edit. Every figure here is
from the saved databases of the project's build folder, which hold
release 1.2 (its stream has the release's SHA-256 ``e6c61227...``), with
OpenROAD 26Q2.

Markers by stage
----------------

``flow/check_drc.tcl`` ran on each stage's saved database, before the
trunk wires are copied back (``routed.odb``) and after (``zrr.odb``). A
whole-block check needs 16 GB, so two ran at a time. The last row is what
the stage's own ``detailed_route`` reported at its last iteration.

.. list-table::
   :header-rows: 1

   * - class
     - trunks
     - route, routed
     - route
     - ECO, routed
     - ECO
     - markers, routed
     - markers
     - finish
     - trunk ECO
   * - end-of-line keep-out (M2, M3, M4, M5)
     - 6
     - 193
     - 199
     - 204
     - 210
     - 204
     - 210
     - 210
     - 210
   * - end-of-line spacing (M2 to M5)
     - 2
     - 29
     - 31
     - 31
     - 33
     - 31
     - 33
     - 33
     - 33
   * - metal spacing (M1 to M5)
     - 1
     - 48
     - 49
     - 50
     - 51
     - 49
     - 50
     - 50
     - 50
   * - corner spacing (M2 to M5)
     - 0
     - 50
     - 50
     - 50
     - 50
     - 49
     - 49
     - 49
     - 49
   * - minimum width (M2, M3, M5)
     - 0
     - 12
     - 12
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
   * - total
     - 9
     - 332
     - 341
     - 344
     - 353
     - 342
     - 351
     - 351
     - 351
   * - the stage's own route
     - 113
     - 1
     - 
     - 1
     - 
     - 0
     - 
     - no route
     - no route

Matched by class, layer and box, the 9 markers of the trunk stage's
database are on two trunk nets (``core_clk_trunk_2_0_1_1_net`` and
``core_clk_trunk_2_0_2_0_net``) and come back at every release of the
held trunks. The route stage's detailed route wrote the other 332 (the
router had reported one, at the notch's west edge). The ECO stage routes
the block again, so 229 of the route's markers went and 241 new ones came.
The markers stage took 11 away, and finish and the trunk ECO added none.
Each full detailed route thus leaves about 330 markers that its own last
iteration did not count.

Cause
-----

Every marker names one net, or two for corner spacing, and names no
obstruction, blockage or pin. The other shape is that net's own via
enclosure (on M1, five times, a VIA12 enclosure on the net's own cell pin).
A cell's obstruction touches 13 markers without being one of their
sources. ``flow/marker_shapes.py`` lists every shape on the marker's layer
that touches it: two via enclosures of one net with the wire that joins
them (199), one via enclosure and the net's wire (101), a via and a patch
(46), and on M1 a VIA12 enclosure alone or beside the cell pin it lands on
(5). In the stream the merged metal there is
one rectangle, so there is no gap, line end or notch where the marker
says (net12707 on M3: merged metal 17.928 to 17.946 by 35.131 to
35.195 um, the marker a 0.002 um "gap" between the VIA34 and VIA23
enclosures at 35.165 to 35.167 um that the wire fills).

The positions give the cause. The checker cuts the die into tiles of 7 by
7 gcells (3.990 um), and each tile's checker loads the objects that reach
its tile grown by 2.0 um (``MTSAFEDIST``). Its markers are kept wherever
they lie, also in that margin, where a via whose other enclosure crosses
the margin's edge is loaded while the wire beyond the edge is not. 337 of
351 markers lie within 0.06 um of such an edge, 2.0 um from a seam, across
the layer's direction (x on M1, M3 and M5, y on M2 and M4). The check is
also not the same for every region: a check limited to 16.9 to 18.9 by 34.1
to 36.1 um finds nothing at net12707, while 16 to 20 by 33 to 37 um, which
takes in the neighbouring tile's checker, finds all four markers there.

``flow/marker_recheck.tcl`` therefore checks every marker again with its
own box as the region. Only the tiles within 0.5 um of the box then take
part, and their shapes around the marker are complete. In five processes
of one thread it took 8 minutes (``runs/router-markers-1/recheck_summary.txt``
by class and layer)::

    351 artifact
      0 confirmed

None of the 351 markers is found again, the 14 away from a margin edge
(7 keep-outs and 7 minimum widths at patches) included.

Classes and the kit's rules
---------------------------

Three markers of each class were drawn from the stream and measured
(``flow/marker_pictures.py``, pictures and ``close_ups.txt`` in
``runs/router-markers-1/``). At all 15, the merged metal meets the class's
own rule of the kit's technology LEF as written.

.. list-table::
   :header-rows: 1

   * - class
     - rule (M3, as an example)
     - the other shape
     - measured at the three markers
   * - end-of-line keep-out
     - ``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY``
     - the same net's via enclosure, the wire between them missing
     - one rectangle 0.070 to 0.112 um long, no corner in any keep-out zone
   * - end-of-line spacing
     - ``SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031 PARALLELEDGE 0.025 WITHIN 0.02``
     - the same net's via enclosure
     - no metal ahead of a line end within reach (0.024 um ahead where 0.024 is asked, M4)
   * - metal spacing
     - ``SPACING 0.018``
     - the same net's via enclosure
     - closest merged metal 0.018 to 0.090 um
   * - corner spacing
     - ``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02``
     - a neighbour net's via or wire on the next track
     - no diagonal pair of convex corners within the rule
   * - minimum width
     - ``WIDTH 0.018``
     - the same net's patch and via
     - narrowest merged metal 0.018 um (M2, M3), 0.024 (M5)

The kit's end-of-line rules are measured from a line end of the merged
metal to any other metal, so they apply between shapes of one net as well
(a U of one net can break them). That is why a net whose wire was not
loaded can fail them against its own via.

One measurement does not meet the kit's text to the last digit. On M4 and
M5 the keep-out is ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048
CORNERONLY``, and near two of the pictured markers (corner spacing on M4,
minimum width on M5) line ends on the next track lie 0.024 um apart,
0.00025 um inside the side extension of 0.02425 um. The technology LEF has
``DATABASE MICRONS 1000``, so that value is below its grid, and the
database holds 0.024, which these line ends meet. Such pairs are ordinary
wherever two wires end on adjacent M4 or M5 tracks, so we read this as the
kit's value rounded to its grid, not as a fault at these markers. It was
not counted over the block.

The sign-off's DRC draws
------------------------

``flow/marker_windows.py`` puts each marker into the windows of 10 um that
the sign-off's five DRC draws of release 1.2 ran on (``runs/release-3.rst``).
334 of the 351 markers lie in drawn windows (the listing in
``runs/router-markers-1/drc_windows.txt``). Windows are matched by the
column and row that ``runs/release-3/drc_windows.txt`` names, 318 distinct
names for its 333 windows, since a window with few cuts can carry its
neighbour's name, so a marker at a window's edge may be counted on the
wrong side. The deck checks width,
spacing by edge length, corner-to-corner spacing, tip-to-tip spacing,
parallel run length and area on M1 to M5, on the merged stream. At 293 of
the 334 it reported nothing within 0.1 um, and at the other 41 only
results of classes that it also reports on the stock block (V5.M6.AUX.2,
V4.M5.AUX.2, V2.M3.AUX.2, V1.S.4, V0.S.1, LIG.S.4-5, M4.S.5, M5.S.5) and no
width or spacing result of the marker's layer. The deck thus checks the
same rules, on the real shapes, and finds none of the markers.

What this means for the flow
----------------------------

No stage drew metal that breaks the kit's rules at these markers, so no
earlier stage has a fix to carry into the next full build. What the flow
must change is how it reads the checker: a whole-block ``drt::check_drc``
count is not a rule count on this OpenROAD, and each of its markers must be
checked again on its own box before it counts. The trunk ECO's bar ("no
marker beyond the released block's") held for that reason, since both
blocks carried the same artifacts.

Not checked
-----------

- The rule measurements cover the 15 pictured markers, within 0.06 um of
  each. The other 336 rest on the recheck and on the deck's draws.
- 17 markers lie in windows that no DRC draw ran on.
- The checker's source was read from a public copy of OpenROAD, not from
  the installed build. The tile size, the margin and the marker filter are
  inferred from it and agree with the positions and the region checks
  above.
