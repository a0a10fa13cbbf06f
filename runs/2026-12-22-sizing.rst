Sizing of the comparator columns
================================

Run ``sizing``: the partition synthesized alone at 2, 4, 8, 12 and 16
columns with the project's synthesis script, slow corner, registers kept.

.. code-block:: text

   columns  cells   without buffers  registers  area um2 (macros incl.)
   2        28,608  27,116           4,105      727,386
   4        30,274  28,801           4,276      749,154
   8        34,016  32,452           4,619      796,368
   12       37,121  35,549           4,963      840,462
   16       40,631  38,984           5,306      889,314

Each column costs about 840 cells; the loader, the CA lanes and control,
the owner table, the extractor and six BIST engines take the rest. No value
reaches the partition's estimate of 26,000 cells.

Two columns come nearest, but then the partition's four chains hold about
1,026 flops against 1,159 in each of the top's, 13% apart, and the plan's 20
chains must balance within 10%. Four columns is the nearest value that keeps
them balanced (1,052 against 1,159 after placement, 9.2%). ``COLUMNS`` is
therefore 4. The event bound becomes 3,444 + 1,024 = 4,468 cycles, and the
generation limit ``GEN_MAX`` stays 4.

The top's own count, 31,911 against its estimate of 28,000, is high because
the fitter takes about 22,000 cells: a 46 by 20 bit multiplier with an
84-bit carry-save accumulator, the dual-quotient divider and the split
accumulators. Nothing was padded or cut.
