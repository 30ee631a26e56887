marker-eco-2: the marker stage on one planted fault of each marker class
=========================================================================

Until this run the recheck had confirmed one planted fault only (metal
spacing against an M3 blockage), and the stage's reroute branch had run in a
trial outside the stage. Here we plant one real fault of each class that the
router's checker reports on the block into signal nets' own wires of
release 1.3's trunk ECO block (``trunk_eco/zrr.odb``, byte-identical to the
release's ``marker_eco/zrr.odb``), and run ``make marker_eco`` on it through
the new bad case ``make marker_eco_bad_case``. The flow is that of this
record's commit, with OpenROAD 26Q2, four threads and four recheck processes.

The planted faults
------------------

``tests/cases/router_markers_bad/plant_wires.py`` looks for three empty M3
tracks over 0.62 um a quarter of a checker tile from its seams, at least
5 um from a macro, the die edge and the notch. It does not use the middle of
a tile, because the margins of the two neighbouring tiles end there (2.0 um
from their seams), which is where the block's artifacts lie. Every planted
shape lies at least 0.74 um from each seam and margin edge. Each fault is a
floating piece added to a net's ``dbWire``, a path (0.018 um wide, on the
track) or a patch, so that routing the net again removes it. M3 carries
artifacts of all five classes on the block.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - shapes on M3 (um)
     - checker markers
   * - end-of-line keep-out
     - ``net14356``, ``net15040``
     - paths x 6.840 to 6.858, y 18.702 to 18.902 and 18.927 to 19.127, line ends 0.025 apart, both next tracks empty
     - 3 keep-out
   * - end-of-line spacing
     - ``gen_lane[0].c0_buffer[14]``, ``net12703``
     - the same pair at y 40.647 (0.025 apart), and a ``net12703`` path on the next track (x 6.876 to 6.894) as the parallel edge
     - 1 end-of-line spacing, 3 keep-out
   * - metal spacing
     - ``u_fifo/_0277_``, ``u_fifo/_0431_``
     - path x 7.092 to 7.110, y 44.637 to 44.937, and a patch x 7.119 to 7.137, y 44.737 to 44.837 (0.009 apart)
     - 1 metal spacing
   * - corner spacing
     - ``u_fifo/_0102_``, ``u_fifo/_0619_``
     - paths on adjacent tracks, y 48.627 to 48.827 and 48.832 to 49.032 (convex corners 0.018 by 0.005 apart)
     - 1 corner spacing
   * - minimum width
     - ``net14361``
     - patch x 6.915 to 6.927, y 52.717 to 52.817 (0.012 wide)
     - 1 minimum width

(``u_fifo`` is ``gen_lane[0].u_miss_queue/u_fifo``.) On M3 an end-of-line
spacing fault is always a keep-out fault too, because the keep-out zone
(0.031 um ahead, 0.0125 um aside) covers the end-to-end spacing of 0.031 um.
The other four plants give their own class alone.

The list of markers that the stage reads is written by the planting script:
the markers of the router's checker on each fault's box grown by 0.1 um,
then the first artifact of each class in the block's report. This saves a
whole-block check and a recheck of 351 artifacts in every run of the case
(about 10 minutes at four threads). To show that the list is what the
whole-block check reports, we ran ``flow/check_drc.tcl`` once on the
planted block (3 minutes, 17.2 GB)::

    check drc: 361 markers on build/flow/marker_eco_bad/planted.odb

These are release 1.3's 351 markers and, as a set of class, sources and box,
exactly the ten lines that the script wrote.

What the stage printed
----------------------

::

    marker recheck: 15 markers of build/flow/marker_eco_bad/planted_drc.rpt checked again on their own boxes in 4 processes
    marker summary: 15 markers on the whole block, 5 checker artifacts, 10 confirmed on their own boxes
    trunk hold: 350 trunk nets held as 23732 special shapes, 0 routed with the signal nets [], 26866 spacing blockages on M6 and M7
    marker nets: 10 markers in build/flow/marker_eco_bad/flow/marker_eco/confirmed.rpt, 11 signal nets within 0.0 um of one lost their wires ['net14356', 'net14361', 'gen_lane\\[0\\].c0_buffer\\[14\\]']
    marker eco: 0 markers left by the route
    trunk hold: 350 trunk wires copied back, 0 differ from their source [], 26866 spacing blockages removed
    marker eco: 351 router markers on the whole block
    marker_eco_setup_wns: worst slack max 7.25
    marker_eco_hold_wns: worst slack min 9.18
    marker recheck: 351 markers of build/flow/marker_eco_bad/flow/reports/marker_eco_drc.rpt checked again on their own boxes in 4 processes
    marker summary: 351 markers on the whole block, 351 checker artifacts, 0 confirmed on their own boxes
    marker summary: PASS
    marker eco bad case: PASS (5 classes confirmed at their faults, 5 artifacts not, 11 nets routed again around 350 held trunks, 10 planted shapes gone, no net open)

The recheck confirmed all ten planted markers and none of the five
artifacts (end-of-line spacing and keep-out on M4, metal spacing on M2,
corner spacing on M3, minimum width on M5). The stage then took its reroute
branch. Of the 11 nets that lost their wires, 9 carry the plants, and 2 have
an M4 or M2 wire over a marker box, since ``flow/marker_nets.py`` matches
boxes on every layer. The router reported 7, 4 and 4 violations in its first
three iterations and 0 after the fourth. After the release of the trunks, the
whole-block check found the same 351 markers as on release 1.3's block (the
same set, in another order), and no marker at a planted fault.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - planted
     - after the stage
   * - whole-block markers
     - 351
     - 361
     - 351, release 1.3's set
   * - confirmed on their own boxes
     - 0
     - 10 (of the 15 listed)
     - 0
   * - nets without wires
     - 0
     - 0
     - 0
   * - setup at SS, hold at FF
     - +7.25 ps, +9.18 ps
     - 
     - +7.25 ps, +9.18 ps

Against release 1.3's block, 6 of the 9 planted nets came back with the same
length and via count. ``c0_buffer[14]`` grew from 25.767 to 26.091 um (7 to
11 vias), ``net12703`` from 63.090 to 63.126 um (68 to 62 vias), and
``net14361`` went from 17.838 to 17.658 um (29 to 22 vias).

A fault of the stage
--------------------

``flow/marker_nets.py`` found a net's shapes with ``dbWirePathItr``, which
leaves out patches. A marker that touches a patch alone kept its net. We
ran the earlier script on the planted block with the ten confirmed markers.
It removed the wires of 9 nets, and the patch nets ``u_fifo/_0431_`` and
``net14361`` kept theirs, so nothing would have routed the minimum width
fault away. The router writes patches itself (the block's minimum
width artifacts are on a via and a patch), so this is a fault of the stage,
not of the case. The script now reads the patches from the wire's opcodes
as well. On release 1.3's markers stage inputs it writes a held database
byte-identical to the release's, so that stage's result does not change.

The normal stage
----------------

The stage's start database and start report are now the make variables
``MARKER_ECO_START`` and ``MARKER_ECO_START_DRC``, which default to the trunk
ECO's database and report. A dry run to ``marker_eco`` prints the same 154
commands before and after the change. We also ran ``make marker_eco`` on
release 1.3's trunk ECO block with this flow (four threads, four recheck
processes, 21 minutes). Its database, DEF, netlist, marker reports, net
table, timing reports and recheck results are byte-identical to release
1.3's, and so is its SPEF but for the ``*DATE`` line. Its stamp differs,
because ``flow/marker_nets.py`` changed, so the next build runs the markers
stage and this stage again. The markers stage then routes from a held
database that is byte-identical to the release's (see above).

Runtime
-------

The case took 38 minutes 36 seconds, with a peak resident size of 19.2 GB.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - planting and the checks of the five faults
     - 45 s
   * - recheck of the 15 markers
     - 27 s
   * - trunk hold and wire removal
     - 23 s
   * - detailed route of the 11 nets (four threads, peak 18.7 GB)
     - 23 min 22 s
   * - release, whole-block check, views, extraction and timing
     - 6 min 48 s
   * - recheck of the 351 markers
     - 6 min 41 s

The route dominates, because the router's first two iterations visit every
tile of the die (10 minutes each) even though 11 nets are open. Its peak is
above the 16 GB of a whole-block check, so the case must not run beside one.

Not checked
-----------

- The faults are all on M3. The other layers where the block has artifacts
  (M2, M4, M5, and M1 for metal spacing) had no planted fault.
- No fault was planted that only a cell move or another pin access could
  clear.
- The markers stage was not run again with the changed script. Only its
  held database, the input of its route, was compared.
- The case was not run inside ``make signoff``.
