top-models-2: timing models indexed by the clock and data edges at the pins
===========================================================================

Release 1.3's timing models held for an ideal edge at every pin. Their
setup and hold arcs were scalar and their clock-to-output tables were
indexed by load alone, so the integration notes gave a top shift tables
for 10 to 30 ps edges (run top-models-1). A top's clock reaches the pins
with a real slew, so the models now carry the edges in their tables. This
run built the six models of release 1.3's block in a separate build folder
that holds copies of the marker stage's database (``zrr.odb``, SHA-256
``47985d42``), SPEF, netlist and GDS, the DFM folder and release 1.3's
views. ``VIEW_SOURCE`` was given as the absolute path of the copied
marker-stage folder, so make took the database as it stands and rebuilt
no stage. The tools were OpenROAD 26Q2 for the models and the block's
figures and OpenSTA 3.1.0 for the top.

Table layout
------------

.. list-table::
   :header-rows: 1

   * - arcs
     - ``index_1``
     - ``index_2``
   * - ``setup_rising``, ``hold_rising``
     - ``related_pin_transition``: 0, 10, 20, 30 ps
     - ``constrained_pin_transition``: 0, 10, 20, 30 ps
   * - ``rising_edge``, delay and transition tables
     - ``input_net_transition`` of the clock pin: 0, 10, 20, 30 ps
     - ``total_output_net_capacitance``: 2.88 to 184.32 fF, as before
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - ``input_net_transition`` of the clock pin: 0, 10, 20, 30 ps
     -

``write_timing_model`` writes scalar check arcs and load tables for the
edges that the session sets, so each corner's session runs it once for
each of the 16 pairs of a clock edge (``set_input_transition`` on
``core_clk`` and ``fabric_clk``) and a data edge (on the 452 data inputs).
The 16 files differ in their values alone, which the merge checks line by
line, and are merged into the tables. The clock-to-output and clock tree
tables come from the files with the ideal data edge. The clock tree arcs
were also made tables, because a slower clock edge moves them as well
(225.92 to 233.00 ps for the ``core_clk`` rise minimum at SS, 0 to 30 ps).
The early model's clock-to-output tables are refilled at each clock edge.

The points run from the ideal edge to 30 ps, which covers the BUFx4 edges
of run top-models-1. The arcs are close to straight lines in the edge.
Interpolated from its neighbours 20 ps apart, no inner grid point of a
setup or hold figure, or of a late clock-to-output figure at 5 fF, misses
the block's own by more than 0.36 ps at SS or FF, so the 10 ps step needs
no extra points.

OpenSTA cannot unset an input transition, and ``write_sdc`` in the slow
corner's session would have written the grid's last transition beside
every driving cell. The session drops the ``set_input_transition`` lines,
of which the flow's SDC has none. ``zrr.sdc`` (``676ab34f``) and ``zrr.lef``
(``3f5f8bb4``) came out equal to release 1.3's, and the LEF check passed::

   views: 16 models written at SS, clock edges of 0 10 20 30 ps, data edges of 0 10 20 30 ps
   lef check: build/flow/views/zrr.lef, 892 pins, 1783 M7 obstructions, 1113 reserved tracks, 5347 track spans covered, 0 faults
   views: build/flow/views/zrr_ss.lib written at SS
   views: build/flow/views/zrr_ss_early.lib written at SS

The first ``make views`` stopped in all three sessions after the grid::

   [ERROR STA-0341] incomplete command at end of file.

``flow/views.tcl`` had been edited while the sessions ran, and OpenROAD
reads its script as it goes. The second run, with the script left alone,
wrote all six models. Each session took about 5 minutes on one thread,
the three side by side.

Model check
-----------

``checks/liberty_check.tcl`` now takes every figure at each point of the
grid, and ``checks/liberty_check.py`` holds each table point to it. A table
whose axes or index points are not the grid's fails, and so does a scalar
arc: release 1.3's ``zrr_ss.lib`` against the new figures failed with 3,356
faults such as::

   liberty check ss late: clock_to_output ahb_hrdata[25] fabric_clk fall: table indexed by total_output_net_capacitance, not input_net_transition, total_output_net_capacitance

``make liberty_check`` passed for all six models in 163 s::

   liberty check ss late: 47024 figures compared within 2.0 ps or 0.5%, transitions within 5.0 ps, 890 pins, 2 supply pins, 0 asynchronous cells
   liberty check ss late: the block's earliest clock-to-output delay is up to 301.8 ps below its latest (ahb_hrdata[13] fall at clock 0 ps, 5.0 fF)
   liberty check ss late: PASS

Its table by edge (SS, late model, excerpt)::

   arc             clock  data compared failed  worst ps  pin of the worst
   clock_to_output     0     -     2466      0      0.92  sb_rready rise
   clock_to_output    30     -     2466      0      0.92  sb_rready rise
   hold                0     0      852      0      0.00  sb_rdata[117] fall
   hold               30    30      852      0      0.00  scan_en fall
   setup               0    30      852      0      0.00  scan_en fall
   setup              30     0      852      0      0.00  scan_en fall
   transition         20     -     2466      0      1.43  sb_rready rise

Each model has 27,264 check figures (852 a grid point), 9,864
clock-to-output and 9,864 transition figures (2,466 at each clock edge) and
32 clock tree figures. Largest difference at any edge, in ps, as the
check's tables print it:

.. list-table::
   :header-rows: 1

   * - corner, model
     - setup, hold and clock tree
     - clock-to-output
     - transition
   * - SS late / early
     - 0.00 / 0.00
     - 0.92 / 0.10
     - 1.43 / 0.07
   * - TT late / early
     - 0.00 / 0.00
     - 0.63 / 0.07
     - 0.93 / 0.04
   * - FF late / early
     - 0.00 / 0.00
     - 0.46 / 0.05
     - 0.66 / 0.04

The clock-to-output and transition differences are those of the ideal
edge in run top-models-1 at every clock edge. ``make liberty_check_bad_case``
now has a case with one setup value of ``sb_arready`` at the 20 ps clock
edge and the 10 ps data edge 25 ps later, and it failed on that point
alone::

   bad models: changed_table_point failed on its own fault
     setup sb_arready core_clk rise at clock 20 ps, data 10 ps: model -77.27 ps, block -102.27 ps
   liberty_check_bad_case: changed_arc changed_table_point missing_arc changed_transition missing_supplies missing_file changed_early_arc missing_early_arc unreadable_early_table each failed on its own fault

The cases that change a whole arc or table now expect one fault at every
edge (32 for ``changed_arc``, 12 for ``changed_transition`` and
``changed_early_arc``), and all failed on their own faults.

Top at real edges
-----------------

``make top_timing_compare`` now times the top in seven runs, each with one
edge on the clock pins and one on the data inputs in both timings: 0, 10,
20 and 30 ps on both, 15 ps on both, which OpenSTA interpolates from the
tables it read back, and 10 ps clock with 30 ps data and the reverse,
which would show a table read along the wrong axis. The outside registers
stay at the mean arrival of the flat session with ideal edges. Each line of
the output names its edges, and the check fails on any run. The 30 sessions
took 292 s with three jobs::

   top timing: load slews at ss for edges of 0 10 15 20 30 ps at 449 inputs, 2115 figures in build/flow/views/top_timing/edges_ss.txt
   top timing: flat hold at ff, 10 ps clock edge at the clock pins, mean clock arrival core_clk 174.16 fabric_clk 61.21
   top timing: 30 ps data edge at the input pins, set on 423 pins
   clock  data check  ports  largest port                     next port                 smallest port
      15    15 setup    834     0.03 sb_rdata[162]            0.02 sb_rdata[189]           -8.39 sb_rvalid
      15    15 hold     834     5.65 sb_rvalid                0.58 sb_arready              -0.04 sb_rready
   top timing: 885 ports, 7 runs of edges, tolerance 2.0 ps of optimism
   top timing: hold sb_rvalid at clock 10 ps, data 30 ps: 82.42 ps through the model, 76.67 ps flat
   top timing: FAIL

It fails on ``sb_rvalid`` hold at FF alone, in every run. Model less flat in
ps over the 834 timed ports, ``sb_rvalid`` apart:

.. list-table::
   :header-rows: 1

   * - clock, data edge
     - setup inputs
     - setup outputs
     - hold inputs
     - hold outputs
     - ``sb_rvalid`` hold, model / flat / difference
     - ``sb_rvalid`` setup difference
   * - 0, 0 ps
     - -0.06 to +0.05
     - -0.85 to -0.02
     - +0.11 to +0.60
     - -0.03 to 0.00
     - 79.42 / 73.68 / +5.75
     - -8.51
   * - 10, 10 ps
     - -0.06 to +0.04
     - -0.85 to -0.02
     - +0.11 to +0.60
     - -0.03 to 0.00
     - 79.50 / 73.75 / +5.75
     - -8.51
   * - 20, 20 ps
     - -0.07 to +0.05
     - -0.85 to -0.02
     - +0.11 to +0.60
     - -0.03 to 0.00
     - 79.41 / 73.67 / +5.75
     - -8.51
   * - 30, 30 ps
     - -0.06 to +0.04
     - -0.85 to -0.02
     - +0.11 to +0.60
     - -0.03 to 0.00
     - 79.45 / 73.71 / +5.75
     - -8.51
   * - 15, 15 ps
     - -0.08 to +0.03
     - -0.84 to -0.02
     - +0.11 to +0.58
     - -0.04 to -0.01
     - 79.46 / 73.81 / +5.65
     - -8.39
   * - 10, 30 ps
     - -0.06 to +0.04
     - -0.85 to -0.02
     - +0.11 to +0.60
     - -0.03 to 0.00
     - 82.42 / 76.67 / +5.75
     - -8.51
   * - 30, 10 ps
     - -0.06 to +0.05
     - -0.85 to -0.02
     - +0.11 to +0.60
     - -0.03 to 0.00
     - 76.53 / 70.79 / +5.75
     - -8.51

The worst other port is ``sb_rdata[162]`` for setup (+0.03 to +0.05 ps)
and ``sb_arready`` for hold (+0.58 to +0.60 ps) in every run. With ideal edges every
group reads as in run top-models-1. Against them the flat worst slack of a
group moved by up to 7.9 ps (``sb_`` setup, 10 ps clock and 30 ps data
edge), and the models followed within the ranges above. ``sb_rvalid`` is
the lumped port net of run top-models-1, whose cure is a cell change.

``make top_timing_compare_bad_case`` still fails on its own fault, with
ideal edges::

   bad top model: smaller_setup failed on its own fault
     setup cmd at clock 0 ps, data 0 ps: worst slack 272.66 ps through the model, 247.67 ps flat
     setup cmd_valid at clock 0 ps, data 0 ps: 272.66 ps through the model, 247.67 ps flat

Given the model sessions of the 10 ps run with the flat setup session of
the ideal one, the comparison stopped::

   top timing: build/flow/views/top_timing/flat_setup_0_0.txt is timed at clock 0 ps, data 0 ps, the run at clock 10 ps, data 10 ps

``make top_timing_clock_transition`` and ``make top_timing_data_transition``
and the shift tables of the integration notes are gone. No arc stays
scalar.

Models built
------------

.. list-table::
   :header-rows: 1

   * - model
     - SHA-256
   * - ``zrr_ss.lib``, ``zrr_ss_early.lib``
     - ``4a6d3c74cfb186ac5e777f2a5d5fdb3d4e89eb55de601a44efab9859d5e81438``,
       ``0ef5f14fdd553097062f0ed618416168507d100af4afbb342b02a5c273d310e3``
   * - ``zrr_tt.lib``, ``zrr_tt_early.lib``
     - ``5cea36491e9d19901b958735ef584ec3463fde280b71ca173cffbcda99613f2f``,
       ``ba9208c33b9b8310ee1bc57812b2286caf100f0cd68c200e7fb97c62205b57ee``
   * - ``zrr_ff.lib``, ``zrr_ff_early.lib``
     - ``0b2c30ae45d41391f68192ee88a7661026484ee3cb4be0216311411a71163b9e``,
       ``0e87bd44631b38e4d2e8c6d238a1ca10cbb6c4c8ad580c10112b2f7aa17d2e78``

They come from release 1.3's marker-stage database
(``47985d42b1d2bd56398eb4ab54251cd5f8ba91da68eb70f76025bca0b405bfe6``). A
second TT session on the same inputs, run alone, wrote both TT models to
the same SHA-256 in 353 s. The views are not committed, because they will
be rebuilt from a changed block.

Not checked
-----------

- Edges beyond 30 ps, which OpenSTA extrapolates, were not timed.
- The SS and FF models were built once.
- The model check compares grid points only. Interpolation between them
  was checked through the top at 15 ps alone.
- Only two runs put different edges on the clock and data pins.
- The top was timed for setup at SS and hold at FF only. TT, setup at FF
  and hold at SS were not timed.
- The clock tree tables were not checked in a top with ideal clocks.
- ``make signoff`` was not run. It will fail on ``top_timing_compare``
  until ``sb_rvalid`` has its cell change.
