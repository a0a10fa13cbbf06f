Inverted scan enable at the top
===============================

Run ``scan-enable``: the first scan shift simulation and equivalence check
on the placed netlists.

Both failed at the top. The shift simulation gave unknown bits on chains 0
to 3 and passed chains 4 to 19; the equivalence check found a difference at
``u_part1.rst_n``. The scan swap had found the top's scan enable by walking
back from a partition's ``scan_en`` pin through buffers and inverters to the
first other gate. Synthesis builds ``scan_en`` AND test mode as a NAND and
an inverter, so the walk stopped at the NAND's output, and all 4,635 top
scan flops took the inverted enable: they shifted in functional mode. The
partitions, whose enable is their own port, were right.

.. code-block:: text

   2_4_scan.log   swapped 4635 registers; scan enable on net _00435_   (the NAND's output)
   scan-shift     chains 0-3 unknown, chains 4-19 pass
   equiv-core     NOT-EQUIVALENT, difference at u_part1.rst_n

The swap now takes the net nearest the root with the polarity of the
partitions' pins, counting inverters on the way. The floorplan check had
only asked that every scan cell reach the same root, which both polarities
do; it now counts inverters from each cell's SCE back to the enable net. It
fails the old top (``4635 cells, 4635 elsewhere``) and passes both levels
built since.

After the fix, on a clean checkout: both levels prove equivalent to the RTL
(11 s and 10 s), all 20 chains shift a random pattern through exactly their
length (1,052 to 1,159 cells), and memory BIST through the TAP on the top's
placed netlist passes with all 28 signatures equal to the model's
(0x0C49622D for the single-port macros, 0x01AE6667 for the owner macros).
Each check's self-test (a NAND2 made a NOR2, a cell cut out of a chain)
fails as it must.
