synth-1: first synthesis at full size
=====================================

The whole RTL with ``LOOKUP_PIPES`` of 2 was synthesized at 1.176 ns with the
SS libraries of three Vt flavours (``make synth``). Yosys's summary:

.. code-block:: text

   standard cells        82888
   flip-flops            13790
   macros                21 fakeram7_64x256=2 fakeram_256x128=8 fakeram_256x64=9 fakeregfile_64x64=2
   area (cells, macros)  31336.9 um2
   cells SLVT            18963 (22.9%)

The flip-flop count matches the plan's estimate of about 13,000, but the
cells are about 1.7 times the customer's estimate of 50,000. By instance
subtree, each lookup pipeline holds about 23,300 cells, the mover 19,600, the
release engine 10,700, the completion and descriptor queues 3,900 and the
register side 1,700. The pipelines' range search (C5 and C6) and the mover's
data buffering are most of it.

Choice of ``LOOKUP_PIPES``
  The RTL supports 2 to 4 pipelines on the same 21 macros. Each pipeline
  above 2 adds about 23,000 cells and four half-filled bank pairs' worth of
  words, so 3 and 4 move further from 50,000. One pipeline would come to
  about 58,000 cells by the same counts (the whole block less one pipeline,
  one lane and its queues), nearer to 50,000, but it needs 128-word pointer
  files and roots and 512-word banks, so 20 macros (a ``fakeregfile_128x64``,
  two ``fakeram7_64x256`` for the root, eight ``fakeram_256x64`` and eight
  ``fakeram_256x128`` as bank pairs, and the stripe table), and it halves the
  block's lookup rate. That variant was not built or synthesized, so its count
  is an estimate. We keep 2, and the cell count stays an open item.
