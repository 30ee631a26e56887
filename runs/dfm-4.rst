dfm-4: trunk cells off the straps, windows that never touch, trunk held
=======================================================================

This is the fourth attempt at DFM rule 1, again a trial on route-5's
repaired database outside the flow. It carries the three next steps of
dfm-3 and one found on the way: the pin-access windows are cut apart
where they meet, M7 is kept free around the supply's V6/V7 stack groups,
the trunk cells are moved out of the supply straps' shadow, and the trunk
wiring is held as fixed shapes while the signal nets are routed.

What was run
------------

Phase 1 routes the 350 trunk nets alone, as in dfm-3: every other net
loses its guides for the session, and M2 to M5 are blocked everywhere
except the rule's pin-access windows (pin box grown by 0.5 um). Added:

- Windows that never touch. Where two windows meet, both are cut halfway
  between the two pins, on the axis where the pins are further apart,
  leaving a 0.1 um gap that no wire crosses. Route-5 has 1,691 trunk pins,
  and 1,178 pairs of windows had to be cut.
- M7 keep-outs over the stack groups. The four V6/V7 stacks of one M9
  crossing sit on every second M7 track, so the tracks between their pads
  are closed by the wide-pad spacing. One M7 blockage covers each group
  (its pads grown by 0.08 um), 3,815 in all, for the trunk pass only.
- Trunk cells off the straps (second run only). A trunk pin whose box lies
  within 0.30 um of an M6 strap or 0.25 um of an M5 strap is moved, with its
  cell, by whole sites (up to 24) and by two or four rows, to the nearest
  spot where its trunk pins clear every strap. The other cells are then
  legalized around the locked trunk cells, with the rule-2 padding.

.. code-block:: text

   trial: 1341 trunk cells, 728 moved off the straps, 1 without a free spot
   [legalizer] total displacement 723.0 u, max displacement 2.0 u
   trial: 1 trunk pins still in a strap shadow
   trial: 350 trunk nets, guides of 66915 nets cleared
   trial: 1691 pin windows, 1120 pairs cut apart
   trial: 1896 slabs, 81160 blockages on M2 to M5
   trial: 30520 M7 stack pads in 3815 groups kept out
   detailed_route -droute_end_iter 10 (five threads, 109 minutes)
   violations by iteration: 925 155 117 97 87 87 82 82 82 82
   trial: 82 markers after the trunk route

The first run, without the moves, took twelve iterations at four threads
(93 minutes) and stopped at 162 markers.

Phase 2 tests how the trunk wiring is held during the signal route. The
router does not route a special net and reads its special wiring as fixed
shapes of that net (the TritonRoute database reader, ``io::Parser``). So
each trunk net's wire is copied, shape by shape, into special wiring, the
net is made special and loses its guides, and the signal nets are routed.
Afterwards the special wiring is removed and the trunk net's wire is
copied back from the trunk pass, opcode by opcode through the wire decoder
and encoder, and compared shape by shape with its source. The test used
route-5's own trunk wiring and the 471 signal nets whose guides lie inside
one 30 x 30 um region:

.. code-block:: text

   prep: 350 trunk wires copied, 0 differ from their source, 16714 held shapes
   trial: 350 trunk nets held, 471 signal nets routed, 66444 without guides
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   trial: 350 trunk nets lost their wire
   prep: 350 trunk wires copied, 0 differ from their source, 0 held shapes

The router deleted the regular wire of every held net when it wrote its
result, which is why the wire is copied back from the trunk pass and not
kept in place. The signal nets routed around the held shapes with no
marker.

Results
-------

``checks/dfm_rules.py`` on each trial's DEF, with route-5's trunk list and
guides. The router's markers are split into those between a trunk wire
and a blockage of the trial (they are shapes outside a window, and go
with the blockages), those with the supply, and those between nets.

.. list-table::
   :header-rows: 1

   * - trunks routed alone
     - rule 1 (a / b / c / d)
     - markers: blockage / supply / between nets
   * - route-5, guides only
     - 749 (521 / 13 / 160 / 55)
     - not separated
   * - dfm-3, windows
     - 203 (182 / 3 / 7 / 11)
     - 0 / 62 / 0
   * - dfm-4, windows cut apart, M7 keep-outs
     - 65 (34 / 2 / 12 / 17)
     - 134 / 27 / 1
   * - dfm-4, as above with the trunk cells moved
     - 54 (39 / 2 / 6 / 7)
     - 80 / 0 / 2

The cut windows and the M7 keep-outs removed the joins between close pins
and the 57 M7 spacings of dfm-3, but left 27 markers with the supply at
trunk pins under an M6 strap or beside an M5 strap (12 at clock gate pins,
15 at trunk buffer pins; 26 of them within 0.6 um of the pin), where the
window has no legal landing for the climb to M6. Moving those cells removed every supply marker and most
of classes c and d.

What is left is mostly one form: a short vertical M5 jumper, 0.13 to
0.26 um long between two VIA56, which moves a trunk's M6 wire by a few M6
tracks (for example ``core_clk_trunk_0_3_2_net`` at (41.184, 122.244)
to (41.208, 122.524)). The router took M5 for these steps against the
blockages rather than M7 above. Why M7 was not taken was not diagnosed.
The two markers between nets are M2 shorts between trunk nets.

Result and next step
--------------------

On the trunk nets alone, rule 1 fell to 54 shapes with no supply marker,
against 749 for route-5's trunks and 203 in dfm-3. It was not carried
into a full route: the moved trunk cells change the placement, so the
signal nets need a new global route, and that is a flow run, not a trial.
What the flow needs, in order:

- the clock tree stage moves trunk cells off the strap shadows and locks
  them before the repair stage;
- the route stage routes the trunk nets alone under the cut windows and
  the M7 keep-outs, holds them as special wiring for the signal route, and
  copies their wires back;
- the ECO stage holds them in the same way during its full reroute;
- the M5 jumpers are diagnosed before that run.

Not run: the flow with these steps, its sign-off, and the full-size signal
route around held trunks (the hold was tested on one region only).
