Siaya-ZRR integration notes
===========================

These notes are for the chip team that places Siaya-ZRR beside the
write-buffer controller and the FTL. The ports, registers and rules of use
are in the interface specification (Siaya-ZRR interface). The structure
behind them is in the specification (Siaya-ZRR specification).

Placement at the top
--------------------

- The block is an L. The write-buffer controller fills the notch at the
  northeast corner, and the stripe-buffer port sits on the notch's inner
  edges: the 256-bit R channel on its west edge, the read address, done and
  free channels on its south edge.
- Commands and the hit stream leave on the west edge. Completions, miss
  descriptors, AHB-Lite, scan, clocks and reset are on the south edge.
- Signals use M1 to M7 inside the block. M8 and M9 carry the block's power
  mesh, with supply pins on M9.
- One M7 track in four (index 3 mod 4 from the M7 track origin) stays empty
  across the whole block for chip nets that cross it. The abstract shows
  these tracks free.

Clocks and resets
-----------------

- ``core_clk`` at 850 MHz and ``fabric_clk`` at 400 MHz are asynchronous to
  each other. Both must run during either reset.
- The core clock's insertion delay inside the block is at most 350 ps, so
  that the neighbours can balance against it. The delivered figure comes from
  the routed run named in the README.
- ``core_rst_n`` is asynchronous and must stay low for at least 16
  ``core_clk`` cycles. It must also reset the write-buffer controller's end
  of the stripe-buffer port.
- ``ahb_hresetn`` is synchronous to ``fabric_clk`` and must stay low for at
  least 4 ``fabric_clk`` cycles.

Rules for the neighbours
------------------------

- The delivered block has one command lane, which takes the commands of
  every zone. A build with ``LOOKUP_PIPES`` of 2 to 4 takes zone ``z`` on
  lane ``z mod LOOKUP_PIPES`` only.
- After a core reset, the FTL restores every partly written zone with a zone
  set to its write pointer before any other command to it, once the zone's
  buffered data is in NAND.
- The write-buffer controller sends ``sb_done`` for a stripe only after the
  completions of all appends with its tag have been taken, uses a stripe tag
  for one zone at a time, and reuses a tag only after its ``sb_free``. After a
  core reset it repeats ``sb_done`` for every stripe that it has not got
  back.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.
Every input and output is registered inside the block.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
   * - ``cmd_``
     - ``core_clk``
     - 530 ps
   * - ``hit_``
     - ``core_clk``
     - 470 ps
   * - ``sb_``
     - ``core_clk``
     - 420 ps
   * - ``cpl_``
     - ``core_clk``
     - 640 ps
   * - ``miss_``
     - ``core_clk``
     - 590 ps
   * - ``ahb_``
     - ``fabric_clk``
     - 1.25 ns

Power
-----

The static IR-drop limit of 3% a rail applies to the block with its feed at
the M9 pins. The chip's own grid above the block adds its drop on top, so
the top-level budget must leave the block's share, which the IR-drop run of
the routed block reports.

Hand-off views
--------------

``make views`` writes the views from the finished database into
``build/flow/views/``. Every file describes the same routed block.

.. list-table::
   :header-rows: 1

   * - file
     - serves
     - made by
   * - ``zrr.gds``
     - the layout, for the chip's stream-out and DRC
     - the GDS stream of the finished DEF with the kit's cell layouts
   * - ``zrr.lef``
     - placement and routing of the top
     - ``write_abstract_lef``, with the obstructions rewritten as below
   * - ``zrr_ss.lib``, ``zrr_tt.lib``, ``zrr_ff.lib``
     - timing of the top at each corner
     - ``write_timing_model``, one OpenROAD session a corner
   * - ``zrr.v``
     - the scan-inserted netlist for flat timing and simulation, without
       fill and tap cells
     - the finish stage
   * - ``zrr.spef``
     - parasitics of the routed block for flat timing
     - extraction with the kit's RC rules
   * - ``zrr.sdc``
     - the functional constraints under which the block was closed
     - ``write_sdc`` in the slow corner's session

The corners are the kit's own.

.. list-table::
   :header-rows: 1

   * - corner
     - cell libraries
     - conditions
   * - ``ss``
     - SS
     - 0.63 V, 100 C
   * - ``tt``
     - TT
     - 0.70 V, 25 C
   * - ``ff``
     - FF
     - 0.77 V, 0 C

The kit has one RC rules file, so one SPEF serves every corner. The fakerams
have a typical view only, and every corner's session reads that view.

Abstract
~~~~~~~~

``write_abstract_lef`` gives the pins as they are in the block, but its
obstructions cover the bounding box on every layer, notch and reserved
tracks included. We keep its pins and replace its obstructions:

- M1 to M6 and M8 are obstructed over the L.
- M7 is obstructed over the L except for a gap of 0.096 um centred on every
  reserved track (index 3 mod 4 from the M7 track origin), which is the
  0.032 um wire and 0.032 um of spacing on each side. The M7 obstructions
  carry a design rule width of 0.032 um, so a wire in the gap needs only the
  minimum spacing to them.
- M9 holds the supply pins and no obstruction.
- The kit defines no overlap layer, so the LEF cannot give an L outline.
  ``SIZE`` is the bounding box, and the notch is the region with no
  obstruction and no pin on any layer. A placer that works from the
  bounding box must be told that the write-buffer controller may stand in
  the notch.

The reserved tracks meet the top's M7 tracks only if the block is placed so
that its M7 track grid coincides with the top's. With the kit's track
offsets on both levels, the block is placed R0 with its x origin on a
multiple of 0.064 um.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has only that corner's cell
libraries, because with several corners loaded the fast model would take
the slow clock-to-output. The session reads the routed database and the SPEF
and the functional constraints, with two changes while the model is written:

- The boundary driving cells are held back. ``write_timing_model`` would
  otherwise count the driving cell of every input, the clock port too, into
  every arc, and the top puts its own driver there.
- ``scan_en`` is left free, so the model also has the scan ports' arcs. The
  top chooses the mode by its own case analysis.

``write_timing_model`` sets the port delays, loads and derates aside, so the
arcs carry no derate. The top applies its own on-chip variation to the
``zrr`` cell. The setup, hold and clock-to-output arcs include the block's
clock insertion delay from the ``core_clk`` and ``fabric_clk`` pins. The
supply ports are rewritten as ``pg_pin`` groups at the corner's voltage.

Constraints
~~~~~~~~~~~

A copy of the flow's SDC would not read outside the flow. It places each
port budget against the clock pin of one register near the mean clock
arrival, through a Tcl procedure of the sign-off installation, and it
depends on variables that the flow sets before reading it. ``zrr.sdc`` is
therefore written by OpenSTA after reading the functional constraints on the
routed block at SS. It is flat and needs no script: clocks, uncertainties,
port delays with the chosen register's clock pin as reference, driving cells
and loads, derates, case analysis and the crossing exceptions. It names
instances of ``zrr.v``. The scan shift constraints are not handed over as a
written file.

What is checked
~~~~~~~~~~~~~~~

- The abstract is read back into OpenROAD together with the finished database
  by ``flow/views_lef_check.tcl``, on every ``make views``. It checks the size,
  the name, direction and shapes of every pin against the block's ports, that
  nothing lies in the notch, that M1 to M6 and M8 cover the L, that M9 has no
  obstruction, that every reserved M7 track is free with its spacing, and
  that every other M7 track is covered. ``make views_lef_check_bad_case``
  runs the check on the unmodified ``write_abstract_lef`` output and fails if
  the check passes it.
- We read each model back into OpenSTA and compared its pins with the LEF's
  on the placed database while the flow was being built. On that database a
  trial top in OpenROAD routed nets to pins on the west edge, the south edge
  and the notch's south edge without a router marker. Its global router did
  not route a net across the block on the reserved tracks. It used no M7
  over the block even with a test abstract that left M7 wholly free, and
  with the way around closed it overflowed M3 and M5 over the block instead.
  Chip nets that cross the block must be routed there by other means, for
  example as pre-routed nets.
- No flat timing of ``zrr.v`` with ``zrr.spef`` has been compared with a top
  timed through the models, and sign-off does not judge the models against
  the layout.
