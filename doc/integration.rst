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

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - west, south part
     - ``cmd_``
     - M4
     - 75
   * - west, north part
     - ``hit_``
     - M4
     - 271
   * - notch, west edge
     - ``sb_r*`` (the 256-bit R channel)
     - M4
     - 293
   * - notch, south edge
     - ``sb_ar*``, ``sb_done_*``, ``sb_free_*``
     - M5
     - 78
   * - south
     - ``miss_``, ``cpl_``, ``core_clk``, ``fabric_clk``, ``core_rst_n``,
       ``ahb_``, ``scan_``
     - M5
     - 171
   * - every edge of the L
     - ``VDD``, ``VSS``
     - M9
     - straps

Each interface's pins are spread evenly over its part of the edge in bus
order, each on a track of its layer, at least two tracks apart and 0.3 um
deep. No pin uses M7, so none lands on a reserved track.

Clocks and resets
-----------------

- ``core_clk`` at 850 MHz and ``fabric_clk`` at 400 MHz are asynchronous to
  each other. Both must run during either reset.
- The core clock's insertion delay inside the block is at most 350 ps, so
  that the neighbours can balance against it. The table gives the
  register clock pins' arrivals in the finished block of release 1.2 (trunk-eco-1),
  from the clock tree check on its extracted parasitics (``make
  clock_tree_check``).

  .. list-table::
     :header-rows: 1

     * - corner
       - ``core_clk`` earliest
       - latest (insertion)
       - skew
       - ``fabric_clk`` latest
     * - SS, 0.63 V, 100 C
       - 256.7 ps
       - 311.2 ps
       - 54.5 ps
       - 121.4 ps
     * - TT, 0.70 V, 25 C
       - 206.6 ps
       - 252.9 ps
       - 46.3 ps
       - 90.5 ps
     * - FF, 0.77 V, 0 C
       - 180.6 ps
       - 222.6 ps
       - 42.0 ps
       - 74.6 ps

  The clock tree arcs of the timing models come from the model writer's
  own timing, not from this check, and differ from the table: at SS and an
  ideal edge at the pin the ``core_clk`` arcs of ``zrr_ss.lib`` give
  225.9 ps (rise) and 247.8 ps (fall) at least and 286.6 ps and 308.1 ps at
  most.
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

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins
are its M9 straps. The chip connects to them from above, anywhere along
their length. The grid inside the block is:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - M1, M2
     - 0.018 um rails along every row
   * - M5
     - 0.12 um straps in pairs, 5.4 um pitch (2.16 um over the SRAMs)
   * - M6
     - 0.288 um straps in pairs, 5.4 um pitch
   * - M7
     - single-cut V6/V7 stacks from M6 to M8 on free M7 tracks, never on
       a reserved track, four at each M9 crossing
   * - M8
     - 1.6 um straps over the M6 pairs, 1.0 um apart
   * - M9
     - 1.6 um straps, 1.0 um apart, 5.4 um pitch; the supply pins

The static IR-drop limit of 3% a rail applies to the block with its feed at
the M9 pins. The chip's own grid above the block adds its drop on top, so
the top-level budget must leave the block's share, which the sign-off's IR
check of the closing run gives (see the known risks below).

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
     - setup timing of the top at each corner (the late models)
     - ``write_timing_model`` at a grid of clock and data edges, merged into
       tables, one OpenROAD session a corner
   * - ``zrr_ss_early.lib``, ``zrr_tt_early.lib``, ``zrr_ff_early.lib``
     - hold timing of the top at each corner (the early models)
     - the late model with its clock-to-output tables refilled from the
       earliest arrivals, in the same session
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
   * - ``zrr.scandef``
     - the 16 scan chains in shift order, for the chip's test insertion
     - ``flow/scan_chains.tcl`` on the finished database
   * - ``dfm_rules.rpt``
     - the DFM rule report: per rule what was checked, the count and the
       verdict, with the definitions the check uses
     - ``checks/dfm_rules.py`` on the finished layout

The text views (abstract, models, SDC, chain file and rule report) are also
committed under ``views/``, each with its generator named on its first
line. ``make views_commit`` copies them from the build, and the sign-off
compares the committed files with the rebuilt ones.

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

Each corner has a late and an early model, written in one session that has
only that corner's cell libraries, because with several corners loaded the
fast model would take the slow clock-to-output. The session reads the
finished database, the SPEF and the functional constraints
(``zrr_func.sdc``), with four changes while the models are written:

- The boundary driving cells are held back. ``write_timing_model`` would
  otherwise count the driving cell of every input, the clock ports too, into
  every arc, and the top puts its own driver there.
- The 5 fF output loads are held back. The model's clock-to-output tables
  add the top's load to whatever load the SDC left on the port.
- ``scan_en`` is left free, so that the scan paths are timed and the model
  has their arcs.
- The timing of ``core_rst_n`` is disabled, so the pin has no arc. The reset
  is asynchronous and enters only the first stage of its synchronizer. Its
  one bound, a core period from the pin with the clock latency ignored, is
  met inside the block. A setup arc to ``core_clk`` would count that latency
  in, so the top must treat the pin as asynchronous.

``write_timing_model`` sets the port delays and derates aside, so the arcs
carry no derate and no clock uncertainty. The top applies its own. The
supply ports are rewritten as ``pg_pin`` groups at the corner's voltage.

.. list-table::
   :header-rows: 1

   * - arc
     - pins
     - related pin
   * - ``setup_rising``, ``hold_rising``
     - inputs that reach a register (``cmd_``, ``hit_tready``, ``sb_``,
       ``cpl_ready``, ``miss_ready``, ``scan_in[0]`` to ``[14]``, ``scan_en``)
     - ``core_clk``
   * - ``setup_rising``, ``hold_rising``
     - ``ahb_`` inputs, ``scan_in[15]``, ``scan_en``
     - ``fabric_clk``
   * - ``rising_edge``
     - every output
     - ``core_clk``, or ``fabric_clk`` for ``ahb_`` and ``scan_out[15]``
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - ``core_clk``, ``fabric_clk``
     -

The setup, hold and clock-to-output arcs include the block's clock
insertion delay from the clock pins. Every arc is a table of the edges at
the pins (see Clock and data edges at the pins).

No pin has a recovery or removal arc, because no register of the block has
an asynchronous set or reset. ``core_rst_n`` enters the reset synchronizer
and ``ahb_hresetn`` is a synchronous input of the ``fabric_clk`` domain.
Unread inputs (``scan_mode`` and those listed in the interface
specification) have no arc either.

``write_timing_model`` keeps one delay an arc, so the clock-to-output arcs
of the late model give the latest arrival at each output. The early model
(library ``zrr_CORNER_early``, cell ``zrr``) has the same pins and arcs, and
the same setup, hold and clock tree values. Only its clock-to-output tables
differ. They hold the earliest arrival and the fastest transition at each
output, timed in the model's session at every load of the table's index,
with the derates set aside as ``write_timing_model`` sets them aside for the
late model. OpenSTA indexes a model's table by the net load plus the model
pin's own capacitance, so each port is timed at the index less that
capacitance. The late tables are timed at the index itself, which makes them
later than the block by up to 0.92 ps at SS (``sb_rready``, 0.50 fF).

A top reads both models of a corner in that corner's session, the late one
for max paths and the early one for min paths::

   read_liberty -max zrr_ss.lib
   read_liberty -min zrr_ss_early.lib

Setup is then timed against the late arcs and hold against the early arcs,
at SS and at FF alike. The hold arcs at the inputs are in both models and
are already the largest hold requirement over the paths from each input,
and ``min_clock_tree_path`` gives the earliest insertion delay. On a trial
top in OpenSTA the min path from ``hit_tdata[0]`` took the early arc and
the max path the late one, whichever model was read first.

The spread between the latest and the earliest clock-to-output delay is
largest on ``ahb_hrdata``: 301.8 ps at SS, 212.8 ps at TT and 167.8 ps at
FF. A top that reads only the late model, or the late model for both
analyses, is optimistic by that spread for hold on the block's outputs.

The setup, hold and clock-to-output arcs count from the clock pins, so the
block's insertion delay is inside them. OpenSTA uses them as they stand when
the block's clocks are propagated at the top (``set_propagated_clock``).
With an ideal clock it places the block's registers at the ideal clock edge
like the top's own, and takes the model's clock tree path out of every arc:
``min_clock_tree_path`` where it takes the early clock (setup arcs and the
early clock-to-output arcs) and ``max_clock_tree_path`` where it takes the
late clock (hold arcs and the late clock-to-output arcs). A top with ideal
clocks must therefore give each clock of the block its insertion as
latency, from the clock tree arcs of the corner's model plus the top's own
delay to the pin (``to_pin`` below)::

   set_clock_latency -rise -min [expr {$to_pin + 225.92}] [get_clocks core_clk]
   set_clock_latency -rise -max [expr {$to_pin + 286.60}] [get_clocks core_clk]
   set_clock_latency -fall -min [expr {$to_pin + 247.82}] [get_clocks core_clk]
   set_clock_latency -fall -max [expr {$to_pin + 308.10}] [get_clocks core_clk]

The figures are those of ``zrr_ss.lib`` at an ideal edge. A top with an
ideal clock of some transition takes the clock tree arcs at that
transition, as OpenSTA does. On the trial top of ``make
top_timing_compare`` (below) this gave the same slack at ``cmd_valid`` and
``cmd_ready`` as the propagated clock, setup at SS and hold at FF. With the
ideal clock and no latency, ``cmd_valid`` read 257 ps less setup slack and
224 ps more hold slack, and ``cmd_ready`` 318 ps more setup slack and
178 ps less hold slack. One latency a clock cannot stand in for both tree
paths, because they differ by 60.7 ps (rise) at SS.

Clock and data edges at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slower edge at a clock pin delays the block's root buffers and so moves
the whole tree later. A slower edge at a data input delays the first cell
behind the pin. The models carry both effects in their tables, so the rule
for a top is simple: give the block its real clock and data edges and read
the arcs as they stand, with no shift added. In practice this means:

- The block's clocks are propagated from the top's own tree, so the clock
  pins see the tree's slew, and OpenSTA looks up the clock-to-output and
  clock tree arcs at it.
- The inputs are driven by the top's own cells, and OpenSTA looks up each
  setup and hold arc at the clock pin's slew and the data pin's slew.
- Edges up to 30 ps lie inside the tables. A slower edge is extrapolated
  from the last two points, which we have not checked.

.. list-table::
   :header-rows: 1

   * - arcs
     - template
     - ``index_1``
     - ``index_2``
   * - ``setup_rising``, ``hold_rising``
     - ``constraint_template``
     - ``related_pin_transition``, the clock pin's: 0, 10, 20, 30 ps
     - ``constrained_pin_transition``, the data pin's: 0, 10, 20, 30 ps
   * - ``rising_edge`` (``cell_rise``, ``cell_fall``, ``rise_transition``,
       ``fall_transition``)
     - ``delay_template``
     - ``input_net_transition`` of the clock pin: 0, 10, 20, 30 ps
     - ``total_output_net_capacitance``: the output driver's seven loads,
       2.88 to 184.32 fF
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - ``clock_tree_template``
     - ``input_net_transition`` of the clock pin: 0, 10, 20, 30 ps
     -

``write_timing_model`` itself writes scalar check arcs and tables of load
alone for whatever edges the session puts on the pins. Each corner's
session therefore runs it 16 times, once for every pair of a clock edge and
a data edge, with ``set_input_transition`` on the clock ports and on every
data input, and merges the values into the tables above. The clock-to-output
and clock tree tables come from the runs with the ideal data edge, which
does not reach them. The early model's clock-to-output tables are refilled
from the earliest arrivals at each clock edge. The points are set by
``MODEL_CLOCK_TRANSITIONS`` and ``MODEL_DATA_TRANSITIONS`` in the make
file.

The points run from the ideal edge to 30 ps, which covers the BUFx4 of
``zrr.sdc`` (15.4 to 24.5 ps at SS at the pins traced in run top-models-1).
The arcs are close to straight lines in the edge. At SS a 30 ps clock edge
moves every setup arc by -7.07 to -7.26 ps and every hold and
clock-to-output arc by +7.06 to +7.25 ps, and a 30 ps data edge moves the
setup arcs by +6.91 to +10.91 ps and the hold arcs by -7.18 to -10.91 ps
(FF: about 5 ps for the clock edge, 3.2 to 9.3 ps for the data edge).
Interpolated from its neighbours 20 ps apart, no inner grid point of a
setup, hold or clock-to-output arc misses the block's own figure by more
than 0.36 ps at SS or FF, so a 10 ps step keeps interpolation well inside
the 2 ps of an arc.

We timed the top of Top timed through the models at every grid point with
both pins alike, at 15 ps on both, and with 10 ps on the clock pins and
30 ps on the data inputs and the reverse, which would show a table read
along the wrong axis. Differences are model less flat, in ps, over the 834
timed ports of route-11's block (run signoff-15):

.. list-table::
   :header-rows: 1

   * - clock edge, data edge
     - setup at SS
     - hold at FF
     - ``sb_rvalid`` hold at FF
   * - 0, 0 ps
     - -0.44 to +0.04
     - -0.01 to +0.60
     - +0.09
   * - 10, 10 ps
     - -0.44 to +0.04
     - -0.01 to +0.60
     - +0.09
   * - 20, 20 ps
     - -0.44 to +0.04
     - -0.00 to +0.60
     - +0.09
   * - 30, 30 ps
     - -0.44 to +0.04
     - -0.01 to +0.60
     - +0.09
   * - 15, 15 ps
     - -0.43 to +0.03
     - -0.02 to +0.59
     - +0.08
   * - 10, 30 ps
     - -0.44 to +0.04
     - -0.01 to +0.60
     - +0.09
   * - 30, 10 ps
     - -0.44 to +0.04
     - -0.01 to +0.60
     - +0.09

The most negative setup difference is that of the output ``sb_rready``,
which is pessimistic. Against the ideal edges the flat worst slack of a
group moves by up to 7.2 ps in these runs, and the models follow it to
within the figures above. No arc of the models stays scalar, so no shift
table is needed, and no port needs a rule of its own.

There is no separate model for scan shift. Liberty arcs carry no condition,
so every model holds the arcs of both modes together: those of the scan
ports beside the functional ones. A case analysis on ``scan_en`` at the top
stops the arcs from that pin but does not switch off any other arc inside
the model. Shift differs from functional use only in its clock periods
(10 ns on both clocks), in ``scan_en`` and ``scan_mode`` held at 1 and in
its port budgets (``zrr_shift.sdc``). Its port paths are the ``scan_in``
setup and hold arcs and the ``scan_out`` clock-to-output arcs, which are
already in the models, so the top times shift with the same models under
its own shift constraints.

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

Scan chains
~~~~~~~~~~~

``zrr.scandef`` describes the 16 chains as they are linked in the finished
block, in the DEF 5.8 ``SCANCHAINS`` syntax. Each chain runs from
``scan_in[i]`` to ``scan_out[i]``, every flop shifts from ``SI`` to ``QN``,
and the flops are listed in shift order (``ORDERED``), the flop next to
``scan_in`` first. The partition of a chain is its clock, and a comment
before each chain gives its clock edge and length. Chains 0 to 14 hold the
``core_clk`` flops and chain 15 the ``fabric_clk`` flops, so no chain
crosses clocks. Every scan flop inverts (``QN``), so a chain of odd length
returns its input inverted. ``flow/scan_chains.tcl`` writes the file by
walking each ``SI`` pin back through buffers to the flop or port that
drives it. It stops on an inverter in a link, a chain that does not end at
its own ``scan_out``, a chain on two clocks, or a scan flop in no chain.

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
- ``make liberty_check`` holds each model to the block's own timing at its
  corner, in one OpenROAD session a corner on the same database, SPEF and
  SDC, with the port delays, loads, derates, drivers and clock uncertainty
  held back as in the model's session. Each clock in turn gets a virtual
  clock of the same period that launches every input and captures every
  output at 0, with paths to and from the other clock false, so that the
  SDC's exceptions from a clock stay off the port paths, as in
  ``write_timing_model``. Every figure is taken at each point of the models'
  grid, with the clock ports at 0, 10, 20 and 30 ps and the data inputs at
  each of the same edges, and is compared with the table's value at that
  point. The setup arc of an input must equal the period
  less its setup slack and the hold arc its hold slack negated, in both
  models. At 5, 11.52 and 23.04 fF the late clock-to-output table must
  equal the period less the output's setup slack at that load (the latest
  arrival), and the early table the output's hold slack (the earliest
  arrival). At the same loads the late transition tables must equal the
  output's slowest slew and the early tables its fastest. The clock tree
  arcs must equal the earliest and latest latency
  of ``report_clock_latency``. A table whose axes or index points are not
  those of the grid fails, and so does a scalar arc. The check prints a
  table by arc type, interface and clock and a table by edge, each with the
  largest difference, for each model, and lists every figure compared in
  ``build/flow/views/liberty_check/arcs_CORNER.txt`` and
  ``arcs_CORNER_early.txt``.
- An arc passes within 2 ps or 0.5% of the block's figure, whichever is
  larger. Setup, hold and clock tree arcs are the same analysis of the same
  data. The clock-to-output tables differ by the model's load table, the
  output driver's own table shifted by its delay at the internal net
  without the wire beyond the driver. 2 ps is a quarter of the 8 ps hold
  uncertainty, so a top timed through a model that passes loses at most
  that against the block. The 0.5% keeps the allowance in step with the
  large values of an SS clock tree.
- A transition passes within 5 ps of the block's slew. The top sees a
  transition only through the delay of the cell that the port drives. The
  kit's BUFx4, the boundary cell of the SDC, gains at most 0.38 ps of delay
  per ps of input transition at SS (0.37 at TT, 0.35 at FF, for transitions
  up to 160 ps and loads up to 23 fF), so 5 ps of transition moves the top's
  timing by at most 1.9 ps, within the 2 ps of an arc.
- The check fails on an arc in the model without a path in the block, a
  path in the block without an arc, an arc type that it does not compare, a
  port without a pin or a pin without a port, supply pins without
  ``pg_pin`` and ``voltage_map``, a block cell with recovery or removal
  checks, and a file or line that it cannot read. ``make
  liberty_check_bad_case`` writes copies of the slow late model with one
  AHB-Lite setup arc 25 ps later at every edge, with one setup value of
  ``sb_arready`` 25 ps later at the 20 ps clock edge and the 10 ps data edge
  alone, with one ``hit_tdata`` clock-to-output arc left out, with the rise transition table of one ``sb_araddr`` output
  25 ps slower and with the supply pins left out, and copies of the slow early
  model with the fall table of one ``cpl_`` output 25 ps later, with one
  ``miss_`` clock-to-output arc left out and with one table line cut short.
  It also names a model that is not there. Each must fail on its own fault
  and on nothing else.
- On route-5's views the check passes at every corner, 4,178 figures each,
  with the largest clock-to-output difference 1.02 ps at SS, 0.70 ps at TT
  and 0.52 ps at FF (``runs/views-1.rst``). The models are written with
  the SDC's drivers and output loads held back, because
  ``write_timing_model`` adds the top's load on an output to the load that
  the SDC already put there. Written with the loads in place, every
  clock-to-output arc came out up to 14.75 ps late.
- On the finished block of trunk-eco-1 both models pass at every corner,
  4,178 figures each, as they did on route-8's. The largest clock-to-output difference is 0.92 ps at SS,
  0.63 ps at TT and 0.46 ps at FF for the late models, and 0.10 ps, 0.07 ps
  and 0.05 ps for the early models. With the transitions the check compares
  6,644 figures a model. The largest transition difference is 1.43 ps at
  SS (``sb_rready``), 0.93 ps at TT and 0.66 ps at FF for the late models,
  and 0.07 ps, 0.04 ps and 0.04 ps for the early models (run top-models-1).
- On release 1.3's block, with the tables, both models pass at every
  corner, 47,024 figures each (run top-models-2). The setup, hold and clock
  tree arcs agree to 0.00 ps at every point of the grid. The largest
  clock-to-output and transition differences are those of the ideal edge
  above, at every clock edge.
- ``make scan_shift_sim`` reads its chains from ``zrr.scandef``. It shifts
  every chain end to end and, in each of the last 48 shift cycles, probes
  the ``QN`` of every flop in the order of the file, so every flop is seen to
  hold the bit of its own position. The stitch stage's record of each chain
  (clock, length, inversion and end flops) must agree with the file.
  ``make scan_order_bad_case`` gives the simulation a file with two flops of
  one chain swapped, which still shifts end to end, and a chain one flop
  short. Both must fail.
- Sign-off does not judge the models. The top below times them against
  flat timing of ``zrr.v`` with ``zrr.spef``.

Top timed through the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top_timing_compare`` builds a top in OpenSTA with one register
outside the block on every port of the seven port groups: commands, hit
stream, stripe-buffer port, completions, miss descriptors, AHB-Lite and the
scan chains' ``scan_in`` and ``scan_out``, 885 registers in all. Scan
enable, scan mode and the core reset are top ports without a budget. The
port delays, the driving cell (BUFx4) and the 5 fF output loads are read
from ``zrr.sdc``.

- The block's clocks are propagated from top ports on the clock pins, with
  no driving cell, and each run sets the edge at the pins with
  ``set_input_transition``. The outside registers are on ideal clocks of
  the same periods, asynchronous to the other pair as the block's clocks
  are.
- An input register's clock arrives at the block's mean clock arrival plus
  the port's delay, and an output register's at the mean arrival less it.
  Their own clock-to-output, setup and hold are set to 0, so that the block
  sees exactly the SDC's port delays behind the SDC's driving cell.
- Each run also sets one data edge at every input pin, in both sessions,
  while each driver keeps its own delay into its load. Through the model
  the edge is set on the model's pin. Flat, it is set on every first cell
  behind the pin as the slew that the port net's wire makes of that edge,
  which a session of the block alone with no driving cells gives. OpenSTA
  would copy a slew set on the driver's output to every load unchanged,
  without the wire.
- The mean arrival is the arrival at the SDC's reference register in the
  flat session with ideal edges, and every other session takes it over.
- No derate and no clock uncertainty are applied, in either session.

Setup is timed at SS through ``zrr_ss.lib`` and ``zrr_ss_early.lib``, read
with ``-max`` and ``-min``, and hold at FF through the FF pair. Both are
timed again flat, with ``zrr.v``, ``zrr.spef`` and the kit's libraries of
the corner. ``read_spef -path`` puts the extraction on the block's own
nets, but a port net of the block instance is a net of the top, so the
top's driver or register would see none of its wire. The port nets of
``zrr.spef`` are therefore written again as top nets, with the port's node
on the top pin at the port and coupling capacitors grounded, and read after
the block. The flat session stops if any driver with a load inside the
block has no parasitics or only part of them. A port's slack is taken at its driving cell's output (inputs)
or its register's data pin (outputs), the worst over every path through
the port. The runs are the seven pairs of edges of Clock and data edges at
the pins, and each line of the check's output names its clock and data
edge. The check fails when a port or a group reads more than 2 ps more
slack through the model than flat in any run, the allowance of one arc in
the model check. It also fails on a port with a path in one timing and not in the
other, a group with no timed port, a first cell of an input without a
slew from the block's session, and a file or line that it cannot read.
``make top_timing_compare_bad_case`` gives it a copy of ``zrr_ss.lib``
with the setup tables of ``cmd_valid`` 25 ps smaller, which must fail on that
port with ideal edges, or on it and the group's worst slack, beyond the
faults of the unchanged model.

On route-11's block the check passes in every run (run signoff-15).
Slack in ps with ideal edges, with the differences model less flat:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS, flat
     - through the models
     - difference
     - largest port difference
     - hold at FF, flat
     - through the models
     - difference
     - largest port difference
   * - ``cmd_``
     - 281.67
     - 281.65
     - -0.01
     - 0.00
     - 63.78
     - 64.04
     - +0.26
     - +0.26
   * - ``hit_``
     - 335.72
     - 335.68
     - -0.05
     - +0.01
     - 62.97
     - 62.97
     - 0.00
     - +0.12
   * - ``sb_``
     - 146.09
     - 146.13
     - +0.04
     - +0.04
     - 57.83
     - 57.83
     - 0.00
     - +0.60
   * - ``cpl_``
     - 248.13
     - 248.07
     - -0.06
     - -0.01
     - 73.13
     - 73.13
     - 0.00
     - +0.26
   * - ``miss_``
     - 306.33
     - 306.25
     - -0.09
     - -0.01
     - 66.93
     - 66.93
     - 0.00
     - +0.26
   * - ``ahb_``
     - 830.33
     - 830.25
     - -0.08
     - +0.01
     - 43.31
     - 43.43
     - +0.12
     - +0.26
   * - ``scan_in``, ``scan_out``
     - 212.56
     - 212.58
     - +0.02
     - +0.02
     - 62.00
     - 62.11
     - +0.11
     - +0.25

A positive difference is slack that the models promise and flat timing
does not give. The largest is +0.60 ps of hold at ``sb_arready``, and the
largest of setup +0.04 ps at ``sb_rvalid``. The other runs stay within
0.03 ps of these ranges (Clock and data edges at the pins).

Up to release 1.3, ``sb_rvalid`` read 5.75 ps more hold slack at FF through
the model than flat (79.42 against 73.68 ps). Its port net ran 105 um from
the pin down the notch's west edge to a wire buffer, and the model lumped
the net's 19.11 fF, behind 1.70 kOhm of wire, into the pin. Release 1.4
puts a BUFx4 beside the pin (``flow/port_buffers.rst``), so the pin carries
0.53 fF and the long net lies behind the buffer, inside the arcs. The
difference on route-11's block is +0.09 ps (133.51 against 133.42 ps with
ideal edges), and ``sb_rvalid`` needs no rule of its own.

Known risks, measured
---------------------

The requirements name four risks. Each was measured on route-5's finished
block with ``make risk_figures`` (``flow/risk_figures.tcl`` in OpenROAD,
SS only, mode ``func``, the SPEF of the finished block, the
specification's uncertainty and 5% OCV), except the density, which comes
from the placed database as the risk concerns placement. The pictures are
in ``runs/route-5/``.

Hit data around the notch
~~~~~~~~~~~~~~~~~~~~~~~~~

The R channel enters on the notch's west edge, and the hit stream leaves
on the west edge north of the commands. The mover's input register
(``r0_data``) stands beside the notch and its stream register beside the
``hit_`` pins, so each beat crosses the north arm once, over half 0's six
macro columns.

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst slack
     - longest path, pin to pin
   * - ``sb_r*`` inputs into ``u_mover``
     - 324
     - +233.8 ps
     - 236 um
   * - from ``r0_data``
     - 1,824
     - +287.1 ps
     - 423 um
   * - into ``stream_data``
     - 256
     - +269.0 ps
     - 353 um
   * - ``u_mover`` to the ``hit_t*`` outputs
     - 270
     - +236.3 ps
     - 182 um

Over the macro columns of the north arm, signal wire takes 30.7% of the
free M6 tracks (14,669 um of it on the hit path's nets) and 2.2% of the
free M7 tracks; the supply straps take 12.1% of M6 and the reserved tracks
24.9% of M7. The east arm is alike on M6 (30.6%) and carries almost no M7.
``runs/route-5/hit_nets.png`` shows the nets of the worst hit paths by
layer (M6 blue, M7 green).

Root word forwarding
~~~~~~~~~~~~~~~~~~~~

The root's read data and a separator forwarded from the append in C3 or C4
meet in a multiplexer that ends in ``c2_root``. The sixteen separator
compares start from ``c2_root`` and ``c2_key`` in the next cycle, so the
SRAM read and the compares are never on one path.

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
   * - root read through the multiplexer to ``c2_root``
     - +517.0 ps
   * - separator of the append in C3 to ``c2_root``
     - +161.2 ps
   * - separator of the append in C4 to ``c2_root``
     - +240.0 ps
   * - forward selects to ``c2_root``
     - +393.3 ps
   * - separator compares from ``c2_root``
     - +138.8 ps
   * - separator compares from ``c2_key``
     - +116.4 ps
   * - forwarded release pointer into ``c2_key``
     - +31.2 ps

The tightest path of the forwarding logic is the release pointer forwarded
into the search key, not the root word.

Lookup bound
~~~~~~~~~~~~

The bench measures every read from the cycle its command is accepted to
its first miss descriptor, whenever ``miss_ready`` stayed high in between,
and fails a read that takes more than 10 cycles. In the sign-off's twelve
bench runs (11,225 such reads) the workload's figure is 4 cycles and the
largest seen is 5 (the error test).

Padding and density
~~~~~~~~~~~~~~~~~~~

Density is cell area over row area, with every padded cell counted one
site (0.054 um) wider on each side, so macros and channels without rows
are left out.

.. list-table::
   :header-rows: 1

   * - region
     - flip-flops per 100 um2 of rows
     - density
     - with padding
     - worst 10 um bin with padding
   * - block
     - 29.1
     - 26.7%
     - 28.4%
     - 50.8%
   * - north arm
     - 46.7
     - 34.9%
     - 36.7%
     - 50.8%
   * - east arm
     - 10.0
     - 16.9%
     - 18.2%
     - 38.7%

Padding adds 1.8 points in the flop-heavy north arm against 1.7 for the
block. The worst bins lie in the strip between half 0's eastern column and
the notch's west edge, where the R channel's input registers stand
(``runs/route-5/density.png``).

Static IR drop
~~~~~~~~~~~~~~

The sign-off's IR check of the closing run (workload power, each macro at
the specification's power: 3 mW for a 256x64 or 64x256, 5 mW for a 256x128,
2 mW for a 64x64, 77 mW for the 21 macros) passes on both rails: 1.09% on VDD and
1.04% on VSS, both worst at half 0's pointer file (x = 85.9, y = 46.8 um). The maps (``runs/route-5/ir_vdd.png``,
``ir_vss.png``) come from a separate OpenROAD solve at SS with the same
macro powers but the libraries' default activity for the cells, which is
higher than the workload's. That solve gives a worst drop of 1.56% on VDD
(at x = 160, y = 192 um) and 3.27% on VSS (at x = 120, y = 122 um), mean
drops near 1 mV. The VSS figure of that solve is above the 3% limit, so
the limit holds only at the workload's activity; a top with a busier use
of the block should check its share of the drop again.
