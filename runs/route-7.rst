route-7: rebuild from the route stage, stopped at the markers stage
===================================================================

Route-7 routed route-6's block again from the route stage with the
corrected trunk copy of ``flow/trunk_hold.py`` throughout (commit
``6ad5c0e``, ``FLOW_THREADS=14``), which route-6 had not done for its
route and ECO stages. It reached the markers stage, failed there, and its
build folder was lost with the machine before a second attempt finished.
The figures below were read from its logs while it ran. The logs
themselves did not survive, so this record has no tool lines beyond those
quoted.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - route violations by iteration
     - 23250, 4017, 2792, 113, 8, 1
     - 23275, 4016, 2732, 106, 11, 1
   * - route, elapsed
     - 33:58
     - 36:16
   * - trunk nets held / special shapes
     - 350 / 19464
     - 350 / 23774 (patches now copied)
   * - setup WNS before the ECO (ps)
     - -11.15
     - -7.00
   * - hold WNS before the ECO (ps)
     - -12.11
     - -12.66 (TNS -158.51)
   * - ECO buffers (slew / hold)
     - 71 / 159
     - 71 / 160
   * - setup / hold WNS after the ECO (ps)
     - +5.23 / +7.75
     - +2.71 / +4.53

Both routes again left one M4 marker at the notch's west edge, which the
markers stage is there to clear. The routed clock before the ECO, measured
with ``checks/clock_tree_check.sh`` on the route database and the ECO's
extraction, had a skew of 67.2 ps and an insertion of 328.2 ps at SS
(route-6 at sign-off: 67.4 and 328.7 ps).

Markers stage failure
---------------------

.. code-block:: text

   [ERROR DRT-1231] Pin u_release/stripe_done\[134\]$_SDFF_PP0_/SE does not have access point

The flop lies at (82.6, 144.7) um, far from the marker, and neither it nor
its scan-enable net had changed since the ECO. The router's pin-access
pass for the rerouted region failed on an untouched pin. The markers stage
now routes again, for up to three rounds, the nets of the pins that such
an error names, from their guides (``flow/marker_nets.py --pins``), and
fails if the error names no pin or comes back on the third round.

Signal wires beside the held trunks
-----------------------------------

While the route ran, the spacing between trunk wires and signal wires was
measured on route-6's finished block and on route-7's route database, and
compared with route-5, whose trunks were routed as rule nets with the
signal nets:

.. list-table::
   :header-rows: 1

   * - block
     - M6 signal wires within 0.072 um of a trunk
     - M7
     - parallel run (um, M6 + M7)
     - trunk nets beside one
   * - route-5, finished
     - 0
     - 0
     - 0
     - 0
   * - route-6, finished
     - 362
     - 103
     - 1,313 + 614
     - 166
   * - route-7, routed
     - 358
     - 107
     - 1,280 + 608
     - 173

The router holds a special wire only to the LEF's spacing, 0.032 um beside
a minimum-width wire, not to the clock_trunk rule's 0.072 um. A held trunk
therefore gets signal wires on its next track, which raises its
capacitance above what the tree was balanced with. That fits the skew lost
between global route and extraction (route-6: 48.5 to 67.4 ps, against
4.7 ps on route-5) and the hold misses before the ECO. Route-8 adds
spacing blockages beside the held trunks.
