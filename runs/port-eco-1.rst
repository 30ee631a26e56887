port-eco-1: a buffer at the sb_rvalid pin
=========================================

On release 1.3's views a top timed through the models read 5.75 ps more
hold slack at ``sb_rvalid`` than flat timing (run top-models-1), because
the port net ran 105 um inside the block before its first cell and the
model lumps its wire into the pin. This run adds the pin buffer stage
(``make port_eco``, ``flow/port_eco.mk``) after the marker stage. Its input
is release 1.3's finished block, ``marker_eco/zrr.odb`` (``47985d42``),
which the main build rebuilt to that checksum after the marker stage's
patch fix of run marker-eco-2. The flow is that of this record's commit,
with OpenROAD 26Q2 and 12 threads.

Port nets of release 1.3's block
--------------------------------

``flow/port_nets.py`` lists all 863 connected port nets (427 inputs, 27
ports without a cell). Length is the routed centre line by layer, R the
largest path resistance, C the wire capacitance with coupling counted as
grounded, and Elmore the largest Elmore delay along the net, all from the
stage's SPEF. The ten longest (``port-eco-1/port_nets.txt``)::

   port             dir      length      M2      M3      M4      M5      M6      M7        R  C wire  Elmore  far end
   sb_rvalid        input     105.1     0.0     0.0     2.2    91.2    11.6     0.0   2061.4   16.93   25.94  u_mover/wire2796:A
   sb_done_valid    input      16.6    14.9     0.4     1.0     0.3     0.0     0.0    544.9    2.96    1.34  u_release/hold18581:A
   sb_arburst[0]    output      8.4     0.8     0.1     7.2     0.2     0.0     0.0    251.8    0.73    0.09  sb_arburst[0]
   sb_rdata[162]    input       7.1     0.4     2.6     4.0     0.2     0.0     0.0    351.1    1.02    0.22  hold18987:A
   sb_rdata[79]     input       7.1     1.7     5.2     0.1     0.0     0.0     0.0    305.4    0.65    0.11  hold15518:A
   sb_rdata[207]    input       6.8     0.2     5.1     1.5     0.0     0.0     0.0    281.5    1.15    0.16  hold15606:A
   sb_rdata[224]    input       6.6     0.0     3.1     3.5     0.0     0.0     0.0    248.8    0.92    0.06  hold19119:A
   sb_rdata[209]    input       6.5     0.0     2.6     3.6     0.2     0.0     0.0    230.0    0.99    0.11  hold15690:A
   sb_rdata[226]    input       6.5     0.3     3.3     2.9     0.0     0.0     0.0    288.0    1.03    0.11  hold15820:A
   sb_rdata[124]    input       6.4     0.2     1.9     4.3     0.0     0.0     0.0    231.6    1.13    0.10  hold18971:A
   inputs beyond the bound of 5.0 ps: 1: sb_rvalid

The bound is 5 ps of Elmore delay on an input's port net. In run
top-models-1 every input read about 0.25 ps optimistic at FF hold through
the model. ``sb_rvalid`` (25.94 ps) read 5.75 ps, so 5.5 ps beyond that
offset, or 0.21 ps a ps of Elmore delay. The next input, ``sb_done_valid``
(1.34 ps), read 0.32 ps, only 0.07 ps beyond it. At the bound the ratio of
``sb_rvalid`` gives about 1 ps, half the 2 ps allowance of an arc, and it
overstates the error at smaller nets, where resistive shielding is weaker.
Outputs were not bounded: the model's clock-to-output tables are taken at
the pin, so they carry the net from the last cell. Only ``sb_rvalid``
exceeds the bound, by five times. ``flow/port_buffers.rst`` keeps the
bound and its reason.

Why the first cell sat 105 um from the pin
------------------------------------------

- ``sb_rvalid`` is last in the port order on the notch's west edge, above
  the 256 ``sb_rdata`` and 32 ``sb_ruser`` bits, at (170.92, 232.48) um.
- Its loads are the hit mover's ``r0_valid`` register and three gates of
  its handshake (``_10611_``, ``_09813_``, ``_06064_``), placed at about
  (185, 141) um with the rest of the mover's control logic, below the notch
  and 91 um south of the pin.
- The wire buffer ``u_mover/wire2796`` (BUFx16f) beside those loads was
  made by timing-driven global placement: the power grid stage's database
  has the three gates on the port net, and the global placement stage's has
  the buffer alone.
- ``buffer_ports`` in the placement stage added no buffer there, so the
  port net kept running down the notch's west edge on M5 to the wire
  buffer.

For the next full build, the port buffers would be placed at their pins
ahead of global placement and fixed there, with the port net listing run
with ``--gate`` after the route. That changes release 1.1's block, from
which this chain starts, so it is written in ``flow/port_buffers.rst`` and
not applied.

The edit
--------

The stage placed one BUFx4_ASAP7_75t_L, the cell of the flow's other input
buffers, on the free sites nearest the pin. Its input (0.53 fF) replaces
the net's 19.11 fF at the pin, and it drives the 16.93 fF of wire and the
BUFx16f's input with a slew of 94 ps at the far end at SS, inside the cells'
320 ps. It is LVT, which the SLVT bar does not count. ::

   port eco: sb_rvalid buffered by pin_buffer1 (BUFx4_ASAP7_75t_L) at 167.400 232.470, 3.34 um from the pin, driving 1 loads
   port eco: 0 fillers put back
   port eco: 2 nets to route: sb_rvalid pin_buffer1_out

The search took the fillers within 6 um of the pin, by rows, and placed the
buffer at the end of the run of fillers nearest the pin that leaves one
site beside any padded neighbour (DFM rule 3). Its row ends 1.51 um short
of the notch's edge. The four fillers under it, ``FILLER_860_3100`` to
``FILLER_860_3106`` (three FILLER and one FILLERxp5, 0.378 um), were
removed. The buffer fills their sites exactly, so no filler went back, and
``check_placement`` passed. Every other cell kept its place.

Only the two halves of the split net were left without wires, and the
detailed router ran with the trunks held as in the trunk ECO and marker
stages::

   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   port eco: 0 markers left by the route

The router's repair took up three signal nets beside the new wires, which
``flow/changed_nets.py`` lists against release 1.3's database
(``port-eco-1/nets.txt``):

.. list-table::
   :header-rows: 1

   * - net
     - before
     - after
     - routed by
   * - ``sb_rvalid``
     - 105.06 um, 11 vias
     - 3.47 um, 3 vias
     - the stage
   * - ``pin_buffer1_out``
     - (new)
     - 110.56 um, 50 vias
     - the stage
   * - ``gen_lane[0].u_pipe/gen_bank[1].payload_half_data[187]``
     - 66.16 um, 23 vias
     - 69.08 um, 39 vias
     - the router's repair
   * - ``hit_push_buffer[127]``
     - 226.49 um, 56 vias
     - 227.01 um, 60 vias
     - the router's repair
   * - ``u_mover/_01848_``
     - 2.85 um, 8 vias
     - 2.86 um, 9 vias
     - the router's repair

We tried to keep those three as they were by holding every other signal
net as special wiring for the route, as the trunks are held. The router
then could not clear a short on M2 between ``pin_buffer1_out`` and
``u_mover/_01848_`` beside the buffer's output pin (one violation left after
16 iterations), and it crashed while writing its access points::

   violation type: Short
   	srcs: net:u_mover/_01848_ net:pin_buffer1_out
   	bbox = (167.5390, 232.5060) - (167.5760, 232.5240) on Layer M2
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin

That trial's script was not kept. The stage routes the two halves alone,
lets the router's repair take up a neighbour, and lists every net whose
wires changed, failing only if a net that it routed is unchanged.

The router's check of the whole block, each marker checked again on its
own box, found release 1.3's 351 artifacts and nothing else::

   port eco: 351 router markers on the whole block
   marker summary: 351 markers on the whole block, 351 checker artifacts, 0 confirmed on their own boxes
   marker summary: PASS

After the edit the largest input Elmore delay is ``sb_done_valid``'s
1.34 ps and no input is beyond the bound (``port_nets.py --gate``)::

   863 port nets, 427 inputs, 27 ports without a cell; largest input Elmore delay 1.34 ps at sb_done_valid
   inputs beyond the bound of 5.0 ps: 0

``make port_nets_bad_case`` runs the same gate on release 1.3's block, and
it stops on ``sb_rvalid`` alone, as it must.

Timing
------

Block timing on each stage's extraction, setup at SS and hold at FF
(``port-eco-1/endpoints.txt``, ``port-eco-1/nets.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - pin buffer ECO
   * - worst setup, SS
     - +7.25 ps (``hit_buffer[68]``)
     - +7.25 ps, the same five endpoints within 0.01 ps
   * - worst hold, FF
     - +9.18 ps (``c3_payload[25]``)
     - +9.18 ps, the same five endpoints within 0.04 ps
   * - ``sb_rvalid`` setup at SS, in the block
     - 312.77 ps
     - 299.97 ps
   * - ``sb_rvalid`` hold at FF, in the block
     - 22.01 ps
     - 30.42 ps
   * - ``sb_`` inputs, worst setup and hold
     - 148.81, 9.36 ps
     - 148.74, 9.42 ps
   * - ``sb_`` outputs, worst setup and hold
     - 337.80, 63.73 ps
     - 337.88, 63.67 ps
   * - ``hit_`` outputs, worst setup
     - 254.52 ps
     - 254.55 ps
   * - every other group, setup and hold in and out
     - as in the next column
     - unchanged to 0.01 ps

On the hold path at FF the BUFx4 at the top now drives 0.89 fF, the new
buffer takes 17.68 ps into the 105 um net, and the wire buffer's input sees
a 69.6 ps slew from it. The setup slack of ``sb_rvalid`` falls by the
buffer's delay and stays far above the group's worst.

Through the models
------------------

``make top_timing_compare`` on this block's views, with the edge-indexed
models of run top-models-2, passed at all seven pairs of clock and data
edges::

   top timing: 885 ports, 7 runs of edges, tolerance 2.0 ps of optimism
   top timing: PASS

.. list-table::
   :header-rows: 1

   * - ``sb_rvalid``, clock and data edge
     - hold at FF, flat
     - through the models
     - difference
   * - release 1.3, 0 and 0 ps
     - 73.68 ps
     - 79.42 ps
     - +5.75 ps
   * - pin buffer ECO, 0 and 0 ps
     - 84.84 ps
     - 84.95 ps
     - +0.11 ps
   * - pin buffer ECO, 30 and 30 ps
     - 88.04 ps
     - 88.14 ps
     - +0.11 ps
   * - pin buffer ECO, 10 and 30 ps
     - 91.00 ps
     - 91.11 ps
     - +0.11 ps

Its setup through the models is now within 0.02 ps of flat (333.02 against
333.03 ps at ideal edges), where release 1.3's read 8.51 ps pessimistic.
Over every timed port and every edge the largest differences are +0.60 ps
of hold (``sb_arready``, as before) and +0.05 ps of setup
(``sb_rdata[162]``), and ``make liberty_check`` passed for all six models
(47,024 figures each).

Checks of the layout
--------------------

- ``make base_layers_check`` against release 1.3's stream (``e6c61227``):
  ``base layers: 17 compared, 0 differ``; 14 layers are the same outside
  the ECO's cells (4 placements out, 1 in on each), and 3 are the same
  outright. A cell's layout reaches up to 0.048 um past its LEF box
  (FILLERxp5 on its east side), so the boxes are taken 0.05 um larger. The
  bad case, one register moved one site, failed on 14 layers and named it.
- ``make dfm_rules``: rules 1, 2 and 3 hold (0 trunk shapes below M6 outside
  pin access, 0 shapes on 1,113 reserved tracks, 18,973 padded cells), and
  ``trunk_neighbours.rpt`` has 0 signal shapes within 0.072 um of a trunk.
- ``signoff run signoff/zrr.toml --only frozen`` from release 1.1's
  database. The first run, with the fillers and both halves of the net
  under ``except``, failed on the names that matched no change, and printed
  the netlist's own names for the change::

     fail netlist: 1 changes: u_mover.wire2796 (was BUFx16f_ASAP7_75t_R A=sb_rvalid, is BUFx16f_ASAP7_75t_R A=pin_buffer1.Y)

  ``except`` now holds ``pin_buffer1`` and ``u_mover.wire2796``, each with
  its reason in ``signoff/zrr.toml``, and ``base_layers`` left ``keep``.

What was not checked here
-------------------------

The clock tree check, the whole sign-off and the own checks of ``make
signoff`` on this block are in run signoff-11. The three nets that the
router's repair took up were checked by the whole-block router check and
the recheck only, like every other net.
