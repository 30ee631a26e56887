route-8: the whole flow rebuilt, with spacing blockages beside the held trunks
===============================================================================

Route-8 is the first block built by the committed flow from synthesis to
the finished layout in one empty build folder, with ``FLOW_THREADS=14``
(flow at commit ``a378925``, views committed at ``0743b96``). Against
route-6 and route-7 it adds one change and one guard:

- Route, ECO and markers stages (``flow/trunk_hold.py``): every held trunk
  shape on M6 and M7 gets a ring of minimum-width blockages from 0.032 to
  0.064 um off its edges, removed again when the trunks are released
  (``flow/clock_trunks.rst``, Trunks held). Route-6 and route-7 had about
  465 signal wires on the trunks' next tracks (``route-7.rst``).
- Markers stage: a DRT-1231 stop makes the stage route the named pin's net
  again, for up to three rounds (``route-7.rst``). This run's markers
  stage did not stop, so the guard was not exercised.
- New report ``build/flow/reports/trunk_neighbours.rpt``
  (``flow/trunk_neighbours.py``): signal shapes on M6 and M7 nearer a
  trunk wire than 0.072 um.

Synthesis to trunk stage
------------------------

Every stage up to the trunk stage repeated route-6's figures exactly, as
the flow had not changed there:

.. code-block:: text

   cts_tree: core_clk: 9063 register clock pins, SS late 273.5 to 320.3 ps (spread 46.7), FF early 167.8 to 198.1 ps (spread 30.3), worst SS slew 84.2 ps
   grt_tree: core_clk: 9063 register clock pins, SS late 274.3 to 322.8 ps (spread 48.5), FF early 168.7 to 201.2 ps (spread 32.5), worst SS slew 93.2 ps
   repair_before_setup_wns: worst slack max -22.69
   repair_overflow: 0 tracks over capacity in 0 global-route cells
   trunks: 113 markers after the trunk route

Detailed route and ECO
----------------------

.. code-block:: text

   trunk hold: 350 trunk nets held as 23774 special shapes, 0 routed with the signal nets [], 26802 spacing blockages on M6 and M7
   [INFO DRT-0199]   Number of violations = 24145.  (then 3921 2675 113 15 3 3 1, and 1 to iteration 64)
   [INFO DRT-0267] cpu time = 03:50:27, elapsed time = 00:31:50, memory = 14053.24 (MB), peak = 17615.95 (MB)
   trunk hold: 350 trunk wires copied back, 0 differ from their source [], 26802 spacing blockages removed
   M6: 0 signal shapes closer than 0.072 um to a trunk wire, parallel run 0.0 um, beside 0 trunk nets
   M7: 0 signal shapes closer than 0.072 um to a trunk wire, parallel run 0.0 um, beside 0 trunk nets
   eco_before_setup_wns: worst slack max -13.74
   eco_before_hold_wns: worst slack min -6.69
   eco_before_hold_tns: tns min -18.02
   eco: slew round 1 split 41 nets, 66 buffers in all
   [INFO RSZ-0032] Inserted 159 hold buffers.
   eco: 0 cells beside router markers moved
   eco: 1 router markers after the ECO, 1 after the detailed route
   eco_setup_wns: worst slack max 7.26
   eco_hold_wns: worst slack min 9.12
   markers: 1 router markers after the ECO, 92 nets routed again, 0 markers left
   finish: 0 router markers, 857182 instances with fill

The blockages cost the router nothing visible: the first iteration found
3.7% more violations than route-7 and the route converged in the same way
to the one M4 marker at the notch's west edge. The ECO moved no cell for it; the
markers stage cleared it by routing 92 nets again. The route's elapsed time says
little, because a second copy of the route ran beside it (below). The
neighbour report confirms the blockages' effect. Run on the same routed
database with a limit of 0.1 um, it finds 842 M6 signal shapes beside 116
trunk nets, all on the track after the next one (0.096 um), so the report
does find wires where they exist.

With the trunks' coupling back to what the tree was balanced for, hold
before the ECO went from -12.66 ps with a TNS of -158.51 ps (route-7) to
-6.69 ps and -18.02 ps, on 335 endpoints. Setup before the ECO was worse,
-13.74 ps against -7.00 ps, on two ``hit_buffer`` endpoints whose paths
the ECO's setup repair resized. After the ECO the block has more margin
than any earlier run on this flow.

Two copies of the command chain that starts the route after the trunk
stage were running, so the route stage ran twice at the same time, writing
the same files. Both routes printed the same violations and the same release
lines. The second copy then failed on the ECO stamp that the first had
just written, and its ``.DELETE_ON_ERROR`` removed that stamp, so the next
``make`` ran the ECO stage again on its own. That second ECO wrote a
database with the same checksum as the first (the markers stage's stamp,
which hashes it, was unchanged), so the ECO repeats exactly at 14 threads.
Whether the two routes wrote the same bytes is not known, because they
wrote one file, but every figure they printed was the same.

Finished block
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-8
   * - signal wires within 0.072 um of a trunk (M6 + M7)
     - 362 + 103
     - 0 + 0
   * - setup / hold WNS before the ECO (ps)
     - -11.15 / -12.11
     - -13.74 / -6.69
   * - hold TNS before the ECO (ps)
     - -144.93
     - -18.02
   * - setup at SS / hold at FF, finished (ps)
     - +5.23 / +7.78
     - +7.26 / +9.20
   * - skew at SS / TT / FF (ps)
     - 67.4 / 57.0 / 51.5
     - 54.9 / 46.6 / 42.4
   * - insertion at SS / TT / FF (ps)
     - 328.7 / 267.6 / 235.5
     - 311.8 / 253.5 / 223.1
   * - DFM rule 1 (pin jog, off-guide, stack group, other)
     - 69 (36, 2, 11, 20)
     - 69 (36, 2, 11, 20)
   * - DFM rules 2 and 3
     - hold
     - hold
   * - router markers after the markers stage
     - 0
     - 0
   * - cells without taps and macros
     - 64,672
     - 64,559

Five worst endpoints of the finished block, from the finish stage's
reports (SS setup, FF hold, extracted parasitics):

.. code-block:: text

   setup, core_clk
   gen_lane[0].u_pipe/hit_buffer[68]$_DFF_P_/D                       7.26
   gen_lane[0].u_pipe/hit_buffer[94]$_DFF_P_/D                      10.42
   gen_lane[0].u_pipe/u_lookup/c5_far[4]$_DFF_P_/D                  13.28
   gen_lane[0].u_pipe/hit_buffer[93]$_DFF_P_/D                      13.85
   gen_lane[0].u_pipe/hit_buffer[67]$_DFF_P_/D                      13.99
   hold, core_clk
   gen_lane[0].u_pipe/u_allocator/c3_payload[25]$_DFF_P_/SI          9.20
   u_mover/gen_queue[0].u_hit_queue/out_data[80]$_DFF_P_/SI          9.21
   u_mover/gen_queue[0].u_hit_queue/gen_entry[4].entry_data[19]$_DFF_P_/SI  9.24
   gen_lane[0].u_pipe/u_allocator/c3_status[2]$_SDFFCE_PP1P_/SI      9.28
   gen_lane[0].u_cpl_queue/u_fifo/gen_entry[2].entry_data[9]$_DFFE_PP_/SI  9.32

The clock tree check on the finished block (``make clock_tree_check``,
extracted parasitics) gives back most of what the held trunks had lost:

.. code-block:: text

   core_clk    ss       9063      256.9      311.8     54.9      80      311.8     350  PASS
   core_clk    tt       9063      206.8      253.5     46.6      80      253.5     350  PASS
   core_clk    ff       9063      180.8      223.1     42.4      80      223.1     350  PASS

From global route (48.5 ps) to extraction the skew at SS grew by 6.4 ps,
against 18.9 ps on route-6 and 4.7 ps on route-5, whose trunks the router
spaced itself.

DFM rule 1 is unchanged at 69 shapes, the trunk stage's own, because the
trunk stage is route-6's. ``runs/route-8/layout.png`` is the finished
block.
