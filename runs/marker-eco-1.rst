Marker ECO 1: the marker stage on release 1.2's block
=====================================================

Run router-markers-1 found that the 351 markers of the router's whole-block
check on release 1.2's block are artifacts of the checker's tiles: none is
found again when the marker's own box is checked, and the stream's merged
metal meets the kit's rule at every marker measured. This run adds the
stage that acts on that finding, ``make marker_eco``, after the trunk ECO,
and runs it on release 1.2's finished database
(``build/flow/trunk_eco/zrr.odb``) at ``FLOW_THREADS=14`` with eight
recheck processes (flow of commit ``3645692``). It took 15 minutes.

The repair, by class
--------------------

The stage routes again the nets of confirmed markers only, around the held
trunks and their spacing blockages, as the markers and trunk ECO stages do.
For every class the diagnosis found no confirmed marker, so no class gets a
repair, and we say why for each:

- End-of-line keep-out, end-of-line spacing and metal spacing: the other
  shape is the net's own via enclosure, the wire that joins them lies
  beyond the checker's margin, and the merged metal is one rectangle. No
  other track or access point is asked for.
- Corner spacing: the neighbour's corner is that of a via enclosure whose
  wire the margin cut off. The merged metal of both nets meets the rule.
- Minimum width: a via and a patch of one net, narrower only without the
  wire beside them.

A trial before the stage was written routed every net within 0 um of a
marker again (264 nets, the trunks held), to see whether routing moves the
markers. Its whole-block check found 165 markers: 142 at the same boxes as
before, because the router drew the same wires again, and 23 new ones at
other tile margins. The recheck found all 165 to be artifacts as well::

    marker summary: 165 markers on the whole block, 165 checker artifacts, 0 confirmed on their own boxes

Routing again would thus have changed 264 nets and left about half the
count, so the stage keeps the wires and gates on the recheck instead.

What the stage printed
----------------------

::

    marker recheck: 351 markers of build/flow/reports/trunk_eco_drc.rpt checked again on their own boxes in 8 processes
    marker summary: 351 markers on the whole block, 351 checker artifacts, 0 confirmed on their own boxes
    marker eco: no marker confirmed on its own box, the block goes on with its wires as they are
    marker eco: 351 router markers on the whole block
    marker_eco_setup_wns: worst slack max 7.25
    marker_eco_hold_wns: worst slack min 9.18
    marker net figures: 170 nets named by a marker, 409 net entries before, 409 after, 0 nets with another length or via count
    marker summary: 351 markers on the whole block, 351 checker artifacts, 0 confirmed on their own boxes
    marker summary: PASS

The per-net table (markers, routed length and vias, before and after) is
``build/flow/reports/marker_eco_nets.rpt``, and the markers by class and
layer are ``build/flow/reports/marker_eco_after.rpt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (trunk-eco-1)
     - marker-eco-1
   * - whole-block router markers
     - 351
     - 351, the same boxes
   * - confirmed on their own boxes
     - 0 (router-markers-1)
     - 0
   * - DEF, netlist
     - 
     - the same bytes
   * - SPEF
     - 
     - the same but for its ``*DATE`` line
   * - setup at SS, hold at FF (the stage's extraction)
     - +7.25 ps, +9.18 ps
     - +7.25 ps, +9.18 ps

The recheck's bad case (``make marker_recheck_bad_case``) draws an M3
blockage 0.009 um beside a signal wire in the middle of a checker tile and
lists it with the block's first artifact. On the stage's database the
planted fault came back ``confirmed`` and the artifact ``artifact``, and
the gate failed, as the target asks::

    0 confirmed Metal_Spacing M3 85.9140 1.9750 85.9230 2.0750 net:net14318 obstruction:
    1 artifact Lef58SpacingEndOfLine M4 5.6450 69.7920 5.6770 69.8160 net:net13925
    marker summary: FAIL
    marker recheck bad case: PASS (the planted fault confirmed, the block's artifact not)

On release 1.2's database without the blockage the same box came back ``artifact``,
so the confirmation comes from the planted fault.

Not checked
-----------

- The recheck rests on the tile that holds a marker seeing complete
  shapes around it. That it confirms a real fault was shown for one planted
  fault (metal spacing on M3), not for every class.
- The stage's reroute path (nets at confirmed markers) ran in the trial
  only, by hand, not inside the stage, since no marker was confirmed.
