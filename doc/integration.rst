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

- The FTL sends each zone's commands on lane ``zone mod 2``.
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

The Makefile builds the GDS, the scan-inserted netlist, an abstract (LEF)
showing the notch and the reserved tracks, a timing model (Liberty, one file
a corner, each written in a session with that corner alone), the SPEF, the
SDC by mode and the DFM rule report. Which of these exist at the current
commit is stated in the README.
