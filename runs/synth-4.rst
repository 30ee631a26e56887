synth-4: synthesis of release 1.5
=================================

Release 1.5 changes two RTL units, each after a bench run that failed on
the earlier RTL. ``zrr_cfg_sync`` clears its status skip while the fabric
side sees the core in reset, and starts no configuration transfer while
``ahb_hresetn`` is low (bench run ``reset_min``, unit bench
``zrr_cfg_sync_tb``). ``zrr_release`` gives done events their own turn at
the stripe table beside the notice queues and the release loop, and the
loop takes its zones from a register of marks, so that a full fence holds
only the loop (bench run ``release``). The block was synthesized from
commit ``e635c41`` with the settings of synth-3 (``make synth``, inside
``make gds views``).

.. code-block:: text

   standard cells        57821
   flip-flops            9353
   macros                21 fakeram7_64x256=2 fakeram_256x128=8 fakeram_256x64=9 fakeregfile_64x64=2
   area (cells, macros)  28074.9 um2
   cells LVT             11889 (20.6%)
   cells RVT             32634 (56.4%)
   cells SLVT            13298 (23.0%)

.. code-block:: text

   instance subtree                            cells
   gen_lane[0].u_pipe                          27966
   u_mover                                     15146
   u_release                                   10534
   gen_lane[*].u_cpl_queue                      1367
   gen_lane[*].u_miss_queue                      890
   u_cfg_sync                                   1403
   u_ahb_regs                                    324
   gen_lane[*].u_cmd_lane                        165

.. list-table::
   :header-rows: 1

   * - figure
     - synth-3 (release 1.4)
     - synth-4 (release 1.5)
   * - standard cells
     - 56,527
     - 57,821
   * - flip-flops
     - 9,210
     - 9,353
   * - ``u_release``
     - 9,049
     - 10,534
   * - area with macros
     - 27,927.9 um2
     - 28,074.9 um2
   * - SLVT share
     - 25.2%
     - 23.0%

The release engine grew by 1,485 cells and 143 flip-flops, most of them
the 128-bit register of zone marks and its round-robin pick. The rest of
the block moved by less than 1% (the pipeline by 192 cells, since ABC maps
the whole netlist again). The count repeated exactly in a second synthesis
on another machine (57,821 both times).
