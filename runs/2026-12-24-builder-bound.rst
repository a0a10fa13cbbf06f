Builder budget against the best grouping
========================================

Run ``builder-bound``: ``make builder-bound`` (about a minute) and
``python3 model/builder_bound.py --random 50 --columns N`` for 2, 8 and 16
columns, at the commit that added ``model/builder_bound.py``, which reads
the same model and cases as run ``release-1.0``. It asks whether any change of the builder's schedule,
short of a second candidate a cycle, can build every event within 4,096
neighbour pairs in 1,024 range cycles at 4 columns (review R16).

For each event the script gives three figures, all in range candidates
(the reads that the pair cap counts):

* schedule: the builder as specified, without the cap;
* best consecutive: the fewest candidates over every split of the sorted
  hits into groups of 1 to 4 consecutive anchors, when each group streams
  only the hits that neighbour one of its anchors. This covers the present
  groups, sector-aligned groups, the row-edge split of range B (R17) and
  any mix of them, and it leaves out the group tails, so it is optimistic;
* sector packing: full groups inside each sector, then the leftover
  anchors of all sectors packed in sector order by their best split;
* floor: a bound for any grouping in which each hit is an anchor once. A
  hit meets at most 3 of its earlier neighbours in its own group's anchor
  cycles and at most 4 anchors each time it is streamed.

.. code-block:: text

   builder-bound: 4 columns, 1024 range cycles for events of at most 4096 neighbour pairs
   case       event  hits  pairs  schedule   best  floor
   uneven         0   253   4094      1281   1068    929
   uneven         1   255   3729      1241    840    837
   builder-bound: 194 uniform events of 256 hits within 4096 pairs (seed 1)
   builder-bound: schedule             median  1123  max  1216  over 1024: 194 of 194
   builder-bound: best consecutive     median  1029  max  1100  over 1024: 112 of 194
   builder-bound: sector packing       median  1054  max  1140  over 1024: 154 of 194
   builder-bound: floor, any grouping  median   866  max   929  over 1024: 0 of 194

Only the two events of case ``uneven`` miss among the cases, as in run
``release-1.0``. The event that is one hit short in sector 0 would be
built in 840 cycles by sector-aligned groups, but the seeded event of 4,094
pairs needs 1,068 even with the best split, and so do 112 of 194 uniform
events. No schedule of consecutive groups with one candidate a cycle
therefore meets the budget. The floor stays below 1,024 for every event,
so a grouping that mixes anchors from far apart in the sorted order is not
ruled out, but the one such grouping tried, sector packing, does worse
than the best consecutive split.

Cause and next step
-------------------

A hit with ``k`` earlier neighbours outside its group must be streamed
``ceil(k / 4)`` times, and with about four hits a sector the groups rarely
line up with the sectors. At 4,096 pairs the budget leaves no room for
that rounding: the architecture's 4,096 / ``COLUMNS`` assumes that every
column tests a neighbour in every cycle. Other column counts miss it too,
the more the more columns (uniform events within 4,096 pairs, seed 1):

=======  ======  ===========================  ===================================
Columns  Budget  Schedule, median and misses  Best consecutive, median and misses
=======  ======  ===========================  ===================================
2        2,048   2,032, 14 of 48              1,969, 3 of 48
4        1,024   1,123, 194 of 194            1,029, 112 of 194
8        512     665, 48 of 48                571, 48 of 48
16       256     431, 48 of 48                346, 48 of 48
=======  ======  ===========================  ===================================

The fix is a second candidate a cycle. The segment banks use only
addresses 0 to 127 (``h div 2``), so the sort can write a copy of each
sorted hit into the upper halves of banks 2 and 3, and a second comparator
in each column can test a candidate read from there, whenever the writer
does not use that bank in the same cycle. That changes the builder, its
cycle model, the partition's area and its layout, and was not started. The
budget stays in ``signoff/pending`` with the figures above, and the
specification's stop rule applies to the events that reach the cap: the
build ends, the dropped anchors are counted and the event is flagged.

Not run: the script does not time the group tails or write stalls, and no
RTL was changed.
