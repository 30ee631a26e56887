top-models-1: output transitions in the model check, and a top timed through the models
=======================================================================================

The timing models of release 1.2 (the finished block of trunk-eco-1) were
checked against the block's own timing for their setup, hold, clock tree
and clock-to-output arcs, but not for their output transitions, and no top
had been timed through them. This run adds both checks and runs them on
release 1.2's views, in a separate build folder that holds copies of those
views and of the finished database, SPEF and netlist. The content stamps of
the views matched, so make rebuilt no view and no stage. ``VIEW_SOURCE``
was pointed at the copied database for these runs.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 (first 8)
   * - ``zrr_ss.lib``, ``zrr_ss_early.lib``
     - ``ffe18257``, ``c2b6fe62``
   * - ``zrr_tt.lib``, ``zrr_tt_early.lib``
     - ``36f9b9dc``, ``c73575ad``
   * - ``zrr_ff.lib``, ``zrr_ff_early.lib``
     - ``76428651``, ``d0c60584``
   * - ``zrr.v``, ``zrr.spef``, ``zrr.sdc``
     - ``9b6f02f6``, ``be4969ee``, ``676ab34f``

The block's own figures come from the finished database ``47985d42``. The
tools were OpenROAD 26Q2 for the block's figures and OpenSTA 3.1.0 for the
top.

Output transitions
------------------

``checks/liberty_check.tcl`` now also lists each output's slowest and
fastest slew at 5, 11.52 and 23.04 fF, and the late and early transition
tables are held to them. The tolerance is 5 ps. The kit's BUFx4 gains at
most 0.38 ps of delay per ps of input transition (SS, transitions up to
160 ps, loads up to 23 fF), so 5 ps of transition moves a top's timing by
1.9 ps at most, inside the 2 ps of an arc. ``make liberty_check`` passed
for all six models::

   transition      sb         core_clk        258      0      1.43
   transition      scan       core_clk         90      0      0.78
   liberty check ss late: 6644 figures compared within 2.0 ps or 0.5%, transitions within 5.0 ps, 890 pins, 2 supply pins, 0 asynchronous cells
   liberty check ss late: PASS

.. list-table::
   :header-rows: 1

   * - corner
     - figures a model
     - largest transition difference, late
     - early
     - largest clock-to-output difference, late
     - early
   * - SS
     - 6,644
     - 1.43 ps (``sb_rready`` rise)
     - 0.07 ps
     - 0.92 ps
     - 0.10 ps
   * - TT
     - 6,644
     - 0.93 ps
     - 0.04 ps
     - 0.63 ps
     - 0.07 ps
   * - FF
     - 6,644
     - 0.66 ps
     - 0.04 ps
     - 0.46 ps
     - 0.05 ps

Each model has 2,466 transition figures, so 4,178 as before are arcs. The
clock-to-output differences are those recorded for trunk-eco-1.

The first ``make liberty_check_bad_case`` failed on ``missing_arc``. The
model left out with one clock-to-output arc also loses that arc's
transition tables, so the check printed two transition faults beside the
two expected ones::

   bad models: missing_arc should fail with exactly
     clock_to_output hit_tdata\[255\] core_clk fall: in the block, missing from the model
     clock_to_output hit_tdata\[255\] core_clk rise: in the block, missing from the model
   and failed with
     ...
     transition hit_tdata[255] core_clk fall: in the block, missing from the model
     transition hit_tdata[255] core_clk rise: in the block, missing from the model

Both cases that leave an arc out now expect the transition lines too. The
second run passed, and the new case, the rise transition table of
``sb_araddr[35]`` 25 ps slower, failed on its own fault::

   bad models: changed_transition failed on its own fault
     transition sb_araddr[35] core_clk rise at 11.52 fF: model 67.31 ps, block 42.17 ps
     transition sb_araddr[35] core_clk rise at 23.04 fF: model 99.70 ps, block 74.56 ps
     transition sb_araddr[35] core_clk rise at 5.0 fF: model 49.70 ps, block 24.57 ps
   liberty_check_bad_case: changed_arc missing_arc changed_transition missing_supplies missing_file changed_early_arc missing_early_arc unreadable_early_table each failed on its own fault

Top through the models
----------------------

``make top_timing_compare`` writes a top with a register outside the block
on every port of the seven port groups (885), at the port delays, driving
cell and loads of ``zrr.sdc``, and times it four times in OpenSTA. The
integration notes describe the top. The tolerance, 2 ps of optimism on a
port or a group, was set before the first run, as the allowance of one arc
in the model check. Each session took under a minute.

The first flat sessions stopped before any slack was read::

   Error: top_timing.tcl, 130 top timing: no core_clk arrival at u_zrr/gen_lane[0].u_cpl_queue/u_port_stage/gen_slice[0].skid_data[17]$_DFFE_PP_/CLK

The reference register's arrival was read before the timing had been
updated. The script now updates it first. Earlier still, the netlist writer
stopped on ``scan_en``, which has no budget in ``zrr.sdc``. The scan group
is now the chains' ``scan_in`` and ``scan_out`` ports.

First comparison
~~~~~~~~~~~~~~~~

The first complete run drove the clock pins through the SDC's BUFx4 and
read ``zrr.spef`` with ``-path u_zrr`` alone. It failed with 419 faults::

   check  corner group  ports timed      flat     model   worst  largest  smallest  port of the largest
   setup  ss     sb       371   345    203.21    196.88   -6.33     3.93    -67.39  sb_araddr[17]
   hold   ff     sb       371   345     30.95     63.13   32.18    49.14     -0.70  sb_rvalid
   top timing: hold sb_rvalid: 80.09 ps through the model, 30.95 ps flat
   top timing: FAIL

The faults were the four setup groups above 2 ps, every one of the 411
timed outputs for setup (3.11 to 3.95 ps), ``sb_arready`` for setup
(2.44 ps), and ``sb_rvalid``, ``sb_done_valid`` and the ``sb_`` group for
hold. Two of the causes were in the comparison, not in the models.

Port nets without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``zrr_ss.lib`` gives ``sb_rvalid`` 19.11 fF, and the flat session's BUFx4
saw 2.17 fF. In ``zrr.spef`` the port's net has 16.93 fF of wire (ground
and coupling) and runs 49 Ohm, then a 1,701.7 Ohm segment, to the input of
the wire buffer ``u_mover/wire2796`` (BUFx16f), so the model's figure is
the net's total. ``read_spef -path u_zrr`` puts a port net's parasitics on
the block's own net, while the drivers and loads see the top's net through
the port. ``report_parasitic_annotation`` in the flat session::

   Found 960 unannotated drivers.
   Found 863 partially unannotated drivers.
    drive_25/Y
     u_zrr/u_mover\/wire2796/A

Every port net was bare, the clock nets too. ``checks/top_timing.py
stitch`` now writes the 863 port nets of ``zrr.spef`` (27 ports have no
net in the block) as nets of the top, with the port's node on the top pin
at the port and the coupling capacitors grounded, as ``read_spef`` grounds
them without ``-keep_capacitive_coupling``. The flat session reads them
after the block and stops when a driver with a load inside the block still
lacks parasitics. After the fix::

   top timing: flat parasitics on every net with a load in u_zrr, 958 drivers without a load there and without parasitics

The report then gives 958 unannotated drivers, none with a load in the
block, and no partially unannotated driver. ``report_net port_25`` gives
16.934 fF of wire and 19.110 fF in all. The output nets keep the 5 fF of
``set_load`` on top of their extraction in both sessions. Given a copy of
the stitched file without the net of ``sb_rvalid``, the flat session
stopped::

   Error: top_timing.tcl, 121 top timing: parasitics incomplete at drive_25/Y

Clock edge at the pins
~~~~~~~~~~~~~~~~~~~~~~

The models are written with no driving cell on the clock ports, so their
clock arcs hold for an ideal edge at the pin, and their setup and hold
arcs are scalar. The top drove the clock pins through the BUFx4 (17.4 ps
at SS), which moved the block's tree later flat but not through the model.
The clock ports of the top are now top ports on the block's pins without a
driving cell, which is the models' assumption and is stated as such in the
integration notes. The mean clock arrival fell from 293.45 to 258.46 ps
(``core_clk``, SS) and from 191.34 to 174.16 ps (FF).

The shift that a slower edge gives was measured once with ``make
top_timing_clock_transition``, flat, with the outside registers held where
the ideal edge put them::

   top timing: slack change in ps against the ideal clock edge, over every timed port
   check  corner  edge direction ports   least  median    most
   setup  ss        10 output      411   -2.51   -2.50   -2.50
   setup  ss        10 input       423    2.50    2.50    2.52
   setup  ss        20 output      411   -4.92   -4.85   -4.85
   setup  ss        30 output      411   -7.25   -7.06   -7.06
   hold   ff        10 output      411    1.82    1.82    1.86
   hold   ff        20 input       423   -3.62   -3.48   -3.48
   hold   ff        30 output      411    4.80    4.80    5.01
   hold   ff        30 input       423   -4.99   -4.78   -4.78

The whole tree moves by the same amount, a quarter of the transition at
SS. The integration notes give the table as what a top must add. The six
extra sessions took 3 min 41 s with two jobs.

``sb_arready``
~~~~~~~~~~~~~~

With both fixes every input, not only ``sb_arready``, read more setup
slack through the model. In the first comparison the slower clock edge
had hidden it on the inputs: it moved the outside registers (through the
mean arrival) and the block's registers flat, but only the outside
registers through the model, which took about 4 ps off every input through
the model. ``sb_arready`` had shown through because its own effect is
larger. The run with both fixes failed with 427 faults::

   check  corner group  ports timed      flat     model   worst  largest  smallest  port of the largest
   setup  ss     cmd       75    75    243.91    247.66    3.74     3.77     -0.05  cmd_buffer[21]
   setup  ss     sb       371   345    193.57    200.84    7.27     7.27     -0.85  sb_done_valid
   setup  ss     scan      32    32    190.68    194.90    4.22     4.25     -0.31  scan_in[10]
   hold   ff     sb       371   345     63.86     62.46   -1.40     2.67     -2.18  sb_rvalid
   top timing: setup sb: worst slack 200.84 ps through the model, 193.57 ps flat
   top timing: setup sb_arready: 540.81 ps through the model, 534.32 ps flat
   top timing: FAIL

The faults were every one of the 423 timed inputs for setup (2.77 to
7.27 ps, median 4.03 ps), the ``cmd_``, ``sb_`` and scan groups for setup,
and ``sb_rvalid`` for hold (2.67 ps). Every output agreed: -0.85 to 0 ps
for setup and -0.03 to 0 ps for hold.

The cause is the data edge. The models' input arcs hold for an ideal edge
at the pin, and the top drove each input through the BUFx4. Flat, that
edge (15.4 to 24.5 ps at SS on the ports traced) slowed the first cell
inside the block. ``sb_arready``'s first cell is the wire buffer
``u_mover/wire2806`` (BUFx16f), which drives 27.44 fF to ``_10642_`` with
a 121 ps transition, so its delay follows the 19.86 ps edge from the BUFx4
more than the input buffers of the other ports do. ``sb_done_valid``
(+7.27 ps) enters a hold buffer (HB4xp67, 132 ps at SS) in the same way.

Data edge at the input pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison now gives the inputs the models' assumption, as it gives
the clock pins: an ideal edge at every input pin, in both sessions, while
each BUFx4 keeps its delay into its own load. The integration notes state
it.

A first trial set the transition at every BUFx4 output to 0 with
``set_assigned_transition``. The inputs then agreed within 1.36 ps for
setup and 1.33 ps for hold, apart from ``sb_rvalid`` (+22.79 ps for hold,
-30.39 ps for setup). That trial was not the models' assumption. OpenSTA
copies a slew set on a driver to every load of the net unchanged, so the
first cells saw a 0 ps edge, while the model writer's session, with no
driving cell, gave them the slew that the port net's wire makes of an
ideal edge. At ``u_mover/wire2796``, behind ``sb_rvalid``'s 1.70 kOhm
segment, that slew is 66.86 ps at SS.

The make target now runs a session of the block alone (``zrr.v`` and
``zrr.spef``, no driving cells) at each corner, which writes the slew at
every load of every input for an ideal edge and for 10, 20 and 30 ps. The
flat sessions set these slews on the same pins, and the model sessions set
the edge on the model's pins. A load without a slew, or a count of loads
that differs from the block's, stops the session. Given a copy of the SS
slews without ``sb_arready``'s line, the flat session stopped::

   Error: top_timing.tcl, 327 top timing: no load slew for u_zrr/u_mover/wire2806/A on sb_arready

With the block's own file::

   top timing: load slews at ss for edges of 0 10 20 30 ps at 449 inputs, 1692 figures in .../views/top_timing/edges_ss.txt
   top timing: 0 ps data edge at the input pins, set on 423 pins
   top timing: 834 of 885 ports timed, slacks in .../views/top_timing/flat_setup.txt

The data edge that a top delivers was then measured once with ``make
top_timing_data_transition``, flat, with the drivers and outside registers
as they are and only the slews at the first cells changed::

   top timing: slack change in ps against the ideal data edge, over every timed port
   check  corner  edge direction ports   least  median    most  port of the least    port of the most
   setup  ss        10 input       423   -3.45   -2.42   -2.36  sb_done_valid        sb_free_ready
   setup  ss        20 input       423   -6.92   -5.09   -4.96  sb_done_valid        sb_rvalid
   setup  ss        30 input       423  -10.57   -8.07   -6.91  sb_arready           sb_rvalid
   hold   ff        10 input       423    1.89    2.72    3.09  sb_rvalid            sb_arready
   hold   ff        20 input       423    3.47    5.60    5.98  sb_rvalid            sb_done_valid
   hold   ff        30 input       423    4.81    8.86    9.30  sb_rvalid            sb_done_valid

The integration notes give this table beside the clock edge table. With the
ideal data edges in the base sessions, ``make top_timing_clock_transition``
was run again and gave every range of the clock edge table in the
integration notes to the hundredth.

Result
~~~~~~

``make top_timing_compare`` fails on ``sb_rvalid`` alone::

   check  corner group  ports timed      flat     model   worst  largest  smallest  port of the largest
   setup  ss     sb       371   345    200.90    200.84   -0.06     0.05     -8.51  sb_rdata[162]
   hold   ff     sb       371   345     62.22     62.46    0.24     5.75     -0.03  sb_rvalid
   top timing: 885 ports, tolerance 2.0 ps of optimism
   top timing: hold sb_rvalid: 79.42 ps through the model, 73.68 ps flat
   top timing: FAIL

Every other input is within -0.06 and +0.05 ps for setup and within +0.11
and +0.60 ps for hold. The outputs are as before. Worst slack of each
group in ps (flat / models / difference), with the BUFx4 edge at the
inputs and with the ideal edge:

.. list-table::
   :header-rows: 1

   * - group
     - setup, BUFx4 edge
     - setup, ideal edge
     - hold, BUFx4 edge
     - hold, ideal edge
   * - ``cmd_``
     - 243.91 / 247.66 / +3.74
     - 247.67 / 247.66 / -0.01
     - 68.88 / 67.59 / -1.29
     - 67.34 / 67.59 / +0.25
   * - ``hit_``
     - 317.60 / 317.56 / -0.04
     - 317.60 / 317.56 / -0.04
     - 61.50 / 61.50 / 0.00
     - 61.50 / 61.50 / 0.00
   * - ``sb_``
     - 193.57 / 200.84 / +7.27
     - 200.90 / 200.84 / -0.06
     - 63.86 / 62.46 / -1.40
     - 62.22 / 62.46 / +0.24
   * - ``cpl_``
     - 249.69 / 249.63 / -0.06
     - 249.69 / 249.63 / -0.06
     - 68.97 / 68.79 / -0.18
     - 68.53 / 68.79 / +0.26
   * - ``miss_``
     - 280.43 / 280.38 / -0.05
     - 280.43 / 280.38 / -0.05
     - 68.86 / 68.86 / 0.00
     - 68.86 / 68.86 / 0.00
   * - ``ahb_``
     - 788.64 / 788.59 / -0.06
     - 788.64 / 788.59 / -0.06
     - 47.46 / 45.95 / -1.51
     - 45.84 / 45.95 / +0.12
   * - ``scan_in``, ``scan_out``
     - 190.68 / 194.90 / +4.22
     - 194.88 / 194.90 / +0.02
     - 83.70 / 82.39 / -1.31
     - 82.14 / 82.39 / +0.25

The model sessions read the same worst slacks as before, because the
model's input arcs are scalar. The flat sessions gained setup slack and
lost hold slack, which is the BUFx4 edge's effect on the first cells.

``sb_rvalid`` reads 5.75 ps more hold slack at FF and 8.51 ps less setup
slack at SS through the model. Its port net has 16.93 fF of wire behind
the 1.70 kOhm segment, and the model lumps the whole 19.11 fF into the
pin's capacitance. ``report_checks`` on the hold path in both sessions and
in a session of the block alone gave:

.. list-table::
   :header-rows: 1

   * - stage, FF
     - through the model
     - flat
   * - BUFx4 at the top
     - 32.89 ps into 19.53 fF
     - 23.14 ps into 18.87 fF
   * - port net to ``u_mover/wire2796``
     - 20.74 ps from an ideal edge, in the hold arc
     - 24.75 ps from the BUFx4's edge
   * - sum
     - 53.63 ps
     - 47.89 ps

The net runs 105 um, 91 um of them on M5 (19.3 Ohm/um) down the notch's
west edge, from the pin at the notch's north end to the wire buffer below
its south edge (its wire read by layer from the marker stage's database in
the rebuild of release-4). On M6 (11.9 Ohm/um) it would
still have about 1.1 kOhm, so only a cell change takes the segment off the
pin: the wire buffer moved to the pin, or an input buffer there. Neither
was tried. This release is metal-only, so the views
stay as they are and the check is left failing. The integration notes ask
a top to time hold at ``sb_rvalid`` flat or to take 5.8 ps off the
model's hold slack there. The model check does not compare pin
capacitances.

``make top_timing_compare_bad_case`` times a copy of ``zrr_ss.lib`` with
the setup arcs of ``cmd_valid`` 25 ps smaller, and failed as it must::

   bad top model: setup arcs of cmd_valid 25.0 ps smaller in .../views/top_timing/bad/smaller_setup.lib
   bad top model: smaller_setup failed on its own fault
     setup cmd: worst slack 272.66 ps through the model, 247.67 ps flat
     setup cmd_valid: 272.66 ps through the model, 247.67 ps flat

Ideal clocks
------------

With the block's clock made ideal in the model session, OpenSTA took the
model's clock tree path out of the arcs. ``cmd_valid`` went from 243.70 to
-13.26 ps for setup at SS (the 225.92 ps ``min_clock_tree_path`` off the
required time) and ``cmd_ready`` from 383.40 to 701.04 ps (the 286.60 ps
``max_clock_tree_path`` off the clock-to-output arc). Hold at FF moved the
other way, 98.84 to 322.91 ps and 110.45 to -67.72 ps. Latencies of
``-min`` and ``-max`` for rise and fall, each the top's arrival at the
clock pin plus the corner's clock tree arc, gave back 243.70 and 383.40 ps
at SS and 98.84 and 110.45 ps at FF. The integration notes give the
commands.

Not checked
-----------

- The top was timed for setup at SS and hold at FF only. TT, setup at FF,
  hold at SS and the scan shift constraints were not timed.
- No derate and no clock uncertainty were applied, on either side.
- The ideal clock latencies were checked on ``cmd_valid`` and
  ``cmd_ready`` alone.
- The ideal-clock latencies were taken with the BUFx4 on the clock pins
  and were not repeated with the ideal edge.
- The data edge slews are OpenSTA's for a ramp at the pin through the port
  net's extraction, as the model writer's session computes them. They were
  not checked against a circuit simulation.
- ``sb_rvalid`` was traced at FF for hold only. Hold at SS and the other
  corners were not timed.
- ``make signoff`` was not run. ``top_timing_compare`` is one of the own
  checks, and it fails on ``sb_rvalid`` on release 1.2's views, so ``make
  signoff`` will fail on it until the block has an input buffer at that
  port.
