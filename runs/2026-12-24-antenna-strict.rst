Strict antenna run of both levels
=================================

Run ``antenna-strict``: ``make antenna-strict`` and ``make
antenna-strict-selftest`` side by side, at 3 threads each, on the GDS of
both levels from run ``release-1.0`` (commit ``7c40784``). The sign-off's
antenna check and the kit's deck both passed that layout, but neither
judges the nets that cross a partition's edge as drawn: the router sees
only the partition's abstract, and the kit's deck counts a diode that only
a higher metal joins to the net. The top's flow puts 682 diodes beside the
partitions' inputs and beside the gates that the partitions drive, and
antenna repair added 5 more.

.. code-block:: text

   antenna: 31 categories, 0 items in build/checks/antenna/rrf_partition.lyrdb
   ANTENNA PASS
   antenna: 31 categories, 0 items in build/checks/antenna/rrf_core.lyrdb
   ANTENNA PASS

The partition took 6 minutes and the top 15. The self-test removes the 687
diodes of the top cell from a copy of the top's GDS, and the same deck then
finds 104 items over the ratio of 200, on the cumulative rules from Metal3
to TopMetal2 (a net can count once for each metal). The nets behind them
were not listed one by one:

.. code-block:: text

   strip: removed 687 instances of sg13g2_antennanp from rrf_core
   antenna: 135 categories, 104 items in build/checks/antenna/rrf_core_bare.lyrdb
   antenna: Ant.b_Metal3: 12
   antenna: Ant.b_Metal4: 14
   antenna: Ant.b_Metal5: 26
   antenna: Ant.b_TopMetal1: 26
   antenna: Ant.b_TopMetal2: 26
   ANTENNA FAIL
   PASS: the strict deck found the nets without diodes, as it must

So the diodes are needed and sufficient for the strict rule on this
layout. Both targets now run among the scripts beside the partition's
sign-off in ``make signoff``; run ``release-1.0`` itself did not include
them. In run ``signoff-4`` they first failed on a relative report path,
and passed on that run's layouts once the path was made absolute.
