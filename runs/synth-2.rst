synth-2: synthesis of the finished RTL
======================================

After the periphery units were finished (per-lane fence counts, done events
checked at the merge stage, the slot rules that the bench now checks
exactly), the block was synthesized again with the same settings.

.. code-block:: text

   standard cells        86504
   flip-flops            13702
   area (cells, macros)  31719.8 um2
   cells LVT             17749 (20.5%)
   cells RVT             49086 (56.7%)
   cells SLVT            19669 (22.7%)

The SLVT share of 22.7% is within the specification's 25%. The count grew by
3,600 cells over synth-1, mostly in the lookup's range search. The choice of
two pipelines and its reasons are in the record of synth-1.
