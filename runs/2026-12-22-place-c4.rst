Placement at 4 columns
======================

Run ``place-c4``: both levels at full size with ``COLUMNS`` at 4, through
scan stitching and the placement-stage repair.

.. code-block:: text

   level      cells   registers  die um              utilization  WNS     TNS
   partition  28,680  4,216      1,309.92 x 1,024.38  63.1%        +0.217  0
   top        31,939  4,705      5,359.68 x 1,247.40  63.5% (*)    +0.308  0

   (*) of the area that the partitions leave free

The partition is now 94 um taller than the plan's 930 um and the strip is
4.3 to 1. The worst paths at both levels are the SRAM read paths
(``u_macro/A_DOUT`` to the wrapper's output register), with 0.2 to 0.3 ns
to spare. Before repair the partition's worst path was -0.083 ns and the
top's -2.797 ns, in the fitter.

The chains: four of 1,052 to 1,053 cells in each partition, four of 1,158
to 1,159 in the top, within 10% (``make check-floorplan``). Not yet run:
clock tree, hold, routing and every later stage.
