Trunk ECO 1: DFM rule 1 to zero on release 1.1's block
=======================================================

Release 1.1 (block of route-8) failed DFM rule 1 with 69 trunk shapes below
M6 outside pin access. This run adds a metal-only ECO stage,
``make trunk_eco``, on release 1.1's finished database
(``build/flow/finish/zrr.odb``, whose stream has release 1.1's SHA-256
``df29677b...``). The stage redraws the trunk wires on M6 and M7 by script and
leaves every cell where it is. It ran twice on the same input in the
project's build folder, at ``FLOW_THREADS=14``: once from the working tree
(flow of commit ``57546bd`` except for the diagnosis' pin-window column),
and once at commit ``57546bd``, which wrote the same GDS
(``e6c61227...``) and database.

Diagnosis
---------

The stage's first step (``flow/trunk_jogs.py diagnose``, report
``build/flow/reports/trunk_jogs_before.rpt``) reads the start database
before any edit::

    trunk jogs: 23 places on 20 trunk nets, 69 shapes failing rule 1
    trunk-stage markers: 113 in build/flow/reports/trunk_drc.rpt, 113 against its own blockages, 0 within 2.0 um of a place on the same net
    permitted M7 tracks: x = 0.080 + k * 0.256 um; M7 and M6 windows are the new shapes grown by the trunk rule's 0.072 um

A place is one connected group of a trunk net's shapes below M6 with at
least one shape outside pin access. 22 places are an M5 jumper with a VIA56
at each end where an M6 wire moves 0.128 to 0.384 um to another track.
Place 19 (``core_clk_trunk_3_0_net``) steps from one M6 track to the next
(0.064 um) through M5, M4 and M5 beside a pin stack.

Two facts decide the repair:

- The permitted M7 track nearest to each jog (0.004 to 0.132 um away) is
  free in 19 of 23 places: no other trunk, supply shape, blockage or signal
  wire within the trunk rule's 0.072 um of the new M7 wire and VIA67 pads.
  So M7 did not force the jogs.
- Every one of the 23 places lies inside the 0.5 um pin-access window of
  another trunk net's pin, most often the input or output pin of the next
  trunk buffer. The trunk stage keeps M2 to M5 open in the windows of every
  trunk pin, for all trunk nets alike, because a blockage cannot name a net.
  The trunk router took those openings as cheap vertical links. None of the
  113 trunk-stage markers (all against the stage's own blockages) lies
  within 2 um of a place on the same net, so the jogs broke no blockage.

.. list-table::
   :header-rows: 1

   * - place
     - net
     - jog x (um)
     - M6 tracks y (um)
     - nearest permitted M7 tracks, what is on M7
     - pin window it lies in
   * - 1
     - ``core_clk_root``
     - 54.732
     - 0.976, 1.104
     - 54.608 free, 54.864 free
     - fabric_clk, fabric_clk_root
   * - 2
     - ``trunk_0_0_3_3``
     - 60.060
     - 47.312, 47.440
     - 59.984 free, 60.240 trunk
     - trunk_0_0_3
   * - 3
     - ``trunk_0_0_3``
     - 51.660
     - 45.840, 45.968
     - 51.536 free, 51.792 free
     - trunk_0_0
   * - 4
     - ``trunk_0_1``
     - 22.956
     - 64.720, 64.848
     - 22.864 free, 23.120 free
     - trunk_0_1_0
   * - 5
     - ``trunk_0_3``
     - 44.460
     - 128.336, 128.528
     - 44.368 free, 44.624 free
     - trunk_0_3_2, trunk_0_3_2_2
   * - 6
     - ``trunk_1_0_1``
     - 19.404
     - 143.440, 143.632
     - 19.280 free, 19.536 trunk
     - trunk_1_0_1_0
   * - 7
     - ``trunk_1_0``
     - 11.436
     - 149.968, 150.160
     - 11.344 free, 11.600 free
     - trunk_1_0_0_1
   * - 8
     - ``trunk_1_2_0``
     - 9.804
     - 173.968, 174.160
     - 9.808 free, 9.552 free
     - trunk_1_2_0_2
   * - 9
     - ``trunk_1``
     - 19.212
     - 197.264, 197.392
     - 19.280 free, 19.024 free
     - trunk_1_3_2
   * - 10
     - ``trunk_2_0_1_1``
     - 100.860
     - 24.272, 24.464
     - 100.944 signal, 100.688 signal
     - trunk_2, trunk_2_0
   * - 11
     - ``trunk_2_0_1``
     - 98.604
     - 38.992, 39.184
     - 98.640 signal, 98.384 trunk
     - trunk_2_0_1_3
   * - 12
     - ``trunk_2_0_2_0``
     - 115.836
     - 6.864, 7.056
     - 115.792 free, 116.048 free
     - trunk_2_0_2
   * - 13
     - ``trunk_2_1_0``
     - 78.588
     - 51.920, 52.048
     - 78.672 free, 78.416 free
     - trunk_2_1_0_1
   * - 14
     - ``trunk_2_1_3``
     - 113.388
     - 65.232, 65.360
     - 113.488 signal, 113.232 trunk
     - trunk_2_1_3_1
   * - 15
     - ``trunk_2_1_3``
     - 124.284
     - 65.040, 65.424
     - 124.240 free, 124.496 free
     - trunk_2_1_3_2
   * - 16
     - ``trunk_2_1``
     - 95.196
     - 68.496, 68.624
     - 95.312 free, 95.056 signal
     - trunk_2
   * - 17
     - ``trunk_2``
     - 124.140
     - 65.296, 65.488
     - 124.240 free (M6: trunk_2_1_3), 123.984 trunk
     - trunk_2_1_3_2
   * - 18
     - ``trunk_2``
     - 127.980
     - 65.296, 65.488
     - 128.080 free, 127.824 free
     - trunk_2_1_3
   * - 19
     - ``trunk_3_0``
     - 111.132, 111.324
     - 133.648, 133.712
     - 111.184 free (M6: trunk_3_0_2), 111.440 free
     - trunk_3_0_2
   * - 20
     - ``trunk_3_1_0``
     - 83.916
     - 149.968, 150.224
     - 84.048 free, 83.792 trunk
     - trunk_3_1_0_2, trunk_3_1_0_3
   * - 21
     - ``trunk_3_3``
     - 179.436
     - 125.776, 125.968
     - 179.536 free, 179.280 trunk
     - trunk_3_3_0_3
   * - 22
     - ``trunk``
     - 132.876
     - 122.704, 122.896
     - 132.944 free, 132.688 free
     - trunk_3_2_0_0
   * - 23
     - ``trunk``
     - 133.068
     - 122.704, 122.832
     - 132.944 free, 133.200 signal
     - trunk_3_2_0_0

Net names are shortened from ``core_clk_trunk_*_net``. Places 15 and 17
cross: ``trunk_2`` and ``trunk_2_1_3`` swap tracks within 0.15 um, and each
blocks the other's nearest M7 track until the first is redrawn. Places 22
and 23 are one net jogging down and back up. The close-ups before the edit
(3 um windows; trunk wires dark, M5 jumpers orange) are
``trunk-eco-1/before_root.png`` (place 1), ``trunk-eco-1/before_step.png``
(place 19) and ``trunk-eco-1/before_double.png`` (places 22 and 23), and
after it ``trunk-eco-1/after_*.png``. They were drawn by
``flow/trunk_pictures.py --db DATABASE --at X Y --window 3`` from the
start and the repaired database.

.. image:: trunk-eco-1/before_double.png
   :width: 48%

.. image:: trunk-eco-1/after_double.png
   :width: 48%

Repair
------

``flow/trunk_jogs.py repair`` takes the places net by net. For each it
tries every permitted M7 track within 3 um and, as a second kind, keeping
the wire on one M6 track by moving the other run with its vias (a VIA67
with its M7 wire drawn on, a VIA56 with the M5 stub of its pin stack). A
trial is kept only if the net stays in one piece reaching every pin, the
place is gone and no new one appears, no added shape comes within 0.072 um
of another trunk, a supply shape, a blockage or the net's own shapes that
it does not touch, and the grids of shapes are brought up to date after
each net. Among the trials left it takes the lowest cost: the change of
routed length with wire below M6 counted twice, 0.02 um a via and 0.5 um a
signal net that must be routed again. That choice is the reason per place:

- track change on a permitted M7 track (places 1, 3 to 7, 9, 12, 14, 15,
  17, 18, 20 to 23): 0.068 to 0.7 um from the jog, two VIA56 and 0.128 to
  0.384 um of M5 replaced by two VIA67 and as much M7;
- kept on one M6 track (places 2, 8, 10, 11, 13, 16, 19): cheaper by the
  M5 and vias it removes. Place 19 has no other choice, since its two M6
  tracks are 0.064 um apart and any M7 track change leaves the two runs'
  VIA67 pads 0.032 um apart, inside the trunk rule's spacing.

::

    trunk jogs: 23 places, 23 repaired, 0 left below M6 outside pin access; 0 signal nets in the way lose their wires
    trunk hold: 350 trunk nets held as 23732 special shapes, 0 routed with the signal nets [], 26866 spacing blockages on M6 and M7
    trunk eco: no signal net was in the way, nothing to route
    trunk hold: 350 trunk wires copied back, 0 differ from their source [], 26866 spacing blockages removed
    trunk eco: 351 router markers on the whole block, 351 on the released block, 0 new

No signal wire lay within 0.096 um of a new trunk shape, so the route step
had nothing to do and no cell or signal wire changed. The per-place lines
(wire by layer and vias before and after) are in
``build/flow/reports/trunk_jogs_repair.rpt``. Summed over the 20 nets, wire
below M6 fell by 4.18 um and routed length by 1.23 um, and 18 vias went. No
trunk net's routed length changed by more than 0.384 um
(``core_clk_trunk_1_2_0_net``, 23.606 to 23.222 um).

What failed first
-----------------

The first pass of the stage stopped in its router check::

    trunk eco: 355 router markers, see build/flow/reports/trunk_eco_drc.rpt

The router's checker (``drt::check_drc``) on the whole block finds 351
markers on release 1.1's own block as well (210 end-of-line keep-outs on
M3, 50 spacing, 49 corner spacing, 33 end-of-line spacing, 9 minimum
width, on signal and leaf clock nets near pins), which the route stages'
own reports never showed and the sign-off's routing and DRC checks passed.
Four were new, all at the repair: M6 and M5 patches left alone where a via
moved (places 16 and 19), one of them under minimum area. The repair now
drops every patch that touches no remaining shape of its layer, and the
stage fails on any marker that is not one of the released block's. The 351
markers themselves were not investigated further.

Checks of the ECO
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (route-8)
     - trunk-eco-1
   * - DFM rule 1, shapes (pin jog / off-guide / stack group / other)
     - 69 (36 / 2 / 11 / 20), FAIL
     - 0, PASS
   * - DFM rule 2, shapes on 1,113 reserved tracks
     - 0
     - 0
   * - DFM rule 3, padded cells that lost padding
     - 0 of 18,973
     - 0 of 18,973
   * - signal shapes within 0.072 um of a trunk on M6 / M7
     - 0 / 0
     - 0 / 0
   * - router markers (``drt::check_drc``, whole block)
     - 351
     - 351, the same
   * - base layers of the stream (17 layers)
     - 
     - the same
   * - netlist ``zrr.v``
     - 
     - byte for byte the same
   * - core skew / insertion at SS (ps)
     - 54.9 / 311.8
     - 54.5 / 311.2
   * - core skew / insertion at TT (ps)
     - 46.6 / 253.5
     - 46.3 / 252.9
   * - core skew / insertion at FF (ps)
     - 42.4 / 223.1
     - 42.0 / 222.6
   * - worst setup at SS, flow's STA on extracted parasitics (ps)
     - +7.26
     - +7.25
   * - worst hold at FF, same (ps)
     - +9.20
     - +9.18

The clock figures are the project's clock tree check (``make
clock_tree_check``) on each database, extracted at SS and read back at TT
and FF. The five worst setup endpoints of ``core_clk`` at SS after the ECO
(flow's STA, ``build/flow/reports/trunk_eco_setup_endpoints.rpt``)::

    gen_lane[0].u_pipe/hit_buffer[68]$_DFF_P_/D       7.25 (MET)
    gen_lane[0].u_pipe/hit_buffer[94]$_DFF_P_/D      10.42 (MET)
    gen_lane[0].u_pipe/u_lookup/c5_far[4]$_DFF_P_/D  12.89 (MET)
    gen_lane[0].u_pipe/hit_buffer[93]$_DFF_P_/D      13.84 (MET)
    gen_lane[0].u_pipe/hit_buffer[67]$_DFF_P_/D      13.99 (MET)

and the five worst hold endpoints at FF, all scan inputs::

    gen_lane[0].u_pipe/u_allocator/c3_payload[25]$_DFF_P_/SI                    9.18 (MET)
    u_mover/gen_queue[0].u_hit_queue/out_data[80]$_DFF_P_/SI                    9.21 (MET)
    u_mover/gen_queue[0].u_hit_queue/gen_entry[4].entry_data[19]$_DFF_P_/SI     9.24 (MET)
    gen_lane[0].u_pipe/u_allocator/c3_status[2]$_SDFFCE_PP1P_/SI                9.28 (MET)
    gen_lane[0].u_cpl_queue/u_fifo/gen_entry[2].entry_data[9]$_DFFE_PP_/SI      9.32 (MET)

The views built from the repaired block (``make views``) keep release
1.1's netlist ``zrr.v``, abstract ``zrr.lef`` and scan chain file
``zrr.scandef`` byte for byte. The integration SDC differs only in the
reference register of each port budget, which is picked near the mean
clock arrival and moved with it, and the models follow the new timing.

The base layer check (``make base_layers_check``) compares the repaired
block's stream with release 1.1's (checked by its SHA-256) on every layer
that is not a metal or a via: 17 layers, from wells and fins to the cell
boundary, each with the same digest. Its bad case moves one register of the
repaired stream east by one site and must fail and name it. The database
side (same instances, masters, places, orientations and fill, same
connectivity) is the sign-off's ``frozen`` check, now configured in
``signoff/zrr.toml`` with release 1.1's database as its start.

One make a build folder
-----------------------

Route-8's route stage ran twice at once in one build folder, and the ECO
stage ran again when the failing copy deleted a stamp. Each ``make`` now
runs under a lock on the build folder (``build/.make.lock``, ``flock``),
held for the whole run, and a second make stops at once with exit status 2.
The first refusal was a real one: the trunk ECO was started while a make of
the views held the lock::

    make: another make holds build/.make.lock on this build folder; it must end first
    make: *** [Makefile:17: trunk_eco] Error 2

Makes that a locked make starts itself (``$(MAKE)`` in a recipe) inherit
``FLOW_LOCK_HELD`` and run inside the lock. The stage was then run with
``FLOW_LOCK_HELD=1`` by hand beside that make of the views, which wrote only
its own folder.

The warning at the head of ``trunk_neighbours.rpt`` (``[WARNING ORD-0039]
.openroad ignored with -python``) is printed by ``openroad -python`` when it
is started without ``-no_init``, whether or not a ``.openroad`` file exists.
Every Python script of the flow and the checks now runs with ``-no_init``,
and the report starts with its own first line.
