Outline at 4.5 to 1
===================

Run ``outline-4-5``: both levels laid out again in a new outline, with the
RTL of release 1.1 unchanged, from commit ``2877245`` to ``131f8fa`` on
2026-12-24 and 25. Each trial ran ``make`` from the floorplan to global
route or to GDS, in its own working tree. The partition's trials and the
chosen layouts ran at 12 threads, and the strip's height trials at 3 or 4
threads, four at a time. The chosen layouts were then judged with
``signoff run --only`` on slack, electrical, placement, routing, grid, ir,
power and goals.

Cause
-----

Release 1.1 missed three floorplan targets. Its die was 4.07 to 1 against
about 4.5 to 1. Each partition filled 67.4% of its frozen outline against
a start at 62%. The strip's logic filled 50.4% of its free area against 62%.
Its partitions held six SRAMs in three rows of two in the south centre,
about two thirds of the width. In a slot of about 4.5 to 1 the partitions
must be wider and lower. From the areas of run ``signoff-5`` (883,223 um2
of cells and SRAMs a partition, 824,608 um2 at the top) a partition
1,400 um wide is 1,043 um high at 62%. The strip at 62% is then 196 um
high, and the die is 5,719 by 1,255 um, 4.56 to 1.

The partition
-------------

Two rows of three SRAMs along the south edge fill 1,385 um of the 1,389 um
core. The south row's pin wires must then go north through the two gaps of
the north row. The first trial put the owner macro in the north row and
used 40 um channels. It left 1,806 tracks of overflow at global route,
nearly all vertical, in the gaps and along the west edge. Moving the
owner macro to the south row and widening the gaps to 66 um took it to
772 tracks. The owner table's logic then sits beside its macro, so only the
lanes' claims cross the north row. A 60 um channel between the rows took
it to 216 tracks. Each trial routed with no violation.

.. code-block:: text

   trial  north row               south row               gap  channel  global route
   p1     bank0 owner bank1       bank2 coord bank3       60   40       1,806 tracks over
   p2     bank0 coord bank1       bank2 owner bank3       66   40         772 tracks over
   p3     bank0 coord bank1       bank2 owner bank3       66   60         216 tracks over

The strip
---------

At 62% the strip is 196 um high. Global routing left 21,691 tracks of
overflow there, all horizontal, beside the slot SRAMs and across the
centre. A cut of the placed top (``flow/strip_cut.tcl``) counts the nets
that cross each x, by the unit whose registers they serve. It found 400 to
800 nets across each 100 um of the strip's middle, most of them inside
one unit. The fitter's units lay wherever the placer put them: the
accumulator at x = 4.4 to 5.2 mm, the divider at 0.6 to 3.3 mm and the
multiplier at 2.0 to 3.8 mm. The three attempts at 62%, or near it, were
these:

* The strip's height. The trials in release 1.0 found 265 um at a width
  of 5,360 um. At the new width the strip is 7% longer.
* The slot positions. The inner slots sit at the outer ends of
  partitions 1 and 2 (release 1.0), so the centre keeps the full height for
  2 mm.
* New here: the fitter's units held in regions in data-flow order, with
  standard cells only. The accumulator was placed west of the ring bus's
  channel, then the output over it, then the solver's registers, the
  multiplier and the divider. Each unit was sized to its cells at 80%,
  around the pitch bands and below the slot SRAMs and their read bands.
  The placer keeps every region's cells apart. The first three versions
  left detailed placement short of sites, by 8,439 and 65,895 sites, or
  failed on the pitch bands' registers that the regions overlapped. The
  version that placed left 629,136 tracks of overflow. The regions had
  pushed the hit input's and the AHB slave's logic up to 2.3 mm from their
  pins, so the nets across the strip grew to 2,000 to 3,000 at each x.
  The attempt is kept in commit ``845119c``.

The strip's height was then tried at the new width, without regions:

.. code-block:: text

   strip  global route                         detailed route  func setup / hold after the repairs (flow)
   196    21,691 tracks over                   not run
   220     2,126 over, 29 edges short, stopped not run
   235     1,450 over, 11 edges short, stopped not run
   240     1,030 over                          0 violations    +0.371 / +0.099 ns
   245       850 over                          0 violations    +0.359 / +0.102 ns
   250       754 over                          0 violations    +0.222 / +0.095 ns
   265        16 over                          0 violations    +0.460 / +0.098 ns

The strip is 240 um, the smallest height that routed. The top's die-area
goal, 7,300,000 um2 at a width of 5,718.72 um, then leaves 1,276 um of
height. So the partitions take 1,016.82 um and fill 63.1% of their cores,
and the die is 5,718.72 by 1,273.86 um, 4.49 to 1. At 62% the partitions
would make the die 7.44 mm2. The strip's logic fills 54.2% of its free
area (55.1% in the released layout, run ``signoff-6``). Both utilizations are listed in ``signoff/pending``.

Two later trials showed how close to the edge 240 um is. Bridging all five
openings of the north VDD strap (review R25) took TopMetal1 tracks at the
north edge, and global routing stopped with 1,773 tracks over. With those
bridges, a 245 um strip over partitions one row lower stopped with 5,003
tracks over, beside slot 2. Neither was kept. The layout above is reproduced exactly at 12
threads.

Chain-return channels and the repairs
-------------------------------------

The first layout at 240 um placed the accumulator at the east end. The
last stage of partition 0's chain-return channel, over partition 1, then
had 3,157 um of wire to the fitter's entry registers, two partition
pitches. The entry registers are now held in a 120 um band over the
channel between partitions 1 and 2, as the pitch stages are. Global
routing then left 1,493 tracks of overflow, and the repair on the extracted
routes left a scan input's wire to partition 3 at -0.463 ns in ``func``,
because its new route was longer. The repair now runs a second round when
the first misses. After the second round the flow read +0.273 ns.

Pitch stages
------------

``make pitch-paths`` reports the worst setup path out of each stage
group at the slow corner on the extracted routes. In the released layout
(run ``signoff-6``) the tightest stage is the statistics of partition 0
into the AHB registers, and the tightest path into the fitter is the end of
partition 3's chain-return channel. Wire is the distance between the two
registers.

.. code-block:: text

   group                         over       slack ns  wire um  endpoint
   g_stats?0?.u_stage.* 34-67    u_part1    0.660     1,079    u_regs.anchors_sum_q[10]
   g_stats?1?.u_stage.*          u_part1    0.800     1,225    u_regs.pairs_sum_q[8]
   g_stats?2?.u_stage.*          u_part2    1.006       564    u_regs.pairs_sum_q[13]
   u_chan3.g_stage?1?.*          u_part2    1.261       825    u_fitter.u_accumulator.entry_u[9]
   worst of the report: 0.519 ns inside the accumulator, entry_v[0] to square_uv[20] (2,095 um)

The east slot SRAM
------------------

The route check in CI then failed the top: the placer had moved the east
slot SRAM 0.42 um east to put its pins on the tracks, and its edge stood
past the core's. It now stands one site inside. The top was laid out
again: 1,761 tracks of overflow at global route, no router violation, and
the flow read +0.331 ns and +0.104 ns after one repair round. This is the
layout of release 1.2 (run ``signoff-6``).

Sign-off on the chosen layouts
------------------------------

These partial runs read the top before the east slot moved.

.. code-block:: text

   rrf_partition  placement 3/3, grid 7/7, electrical 19/19, slack 30/30, routing 6/6, goals 1/1
                  setup +0.188 ns, hold +0.084 ns; die 1,423,200 um2 (at most 1,470,000)
                  ir: VDD 0.386%, VSS 0.353% (at most 1.0); power 41.92 mW
   rrf_core       placement 3/3, grid 7/7, electrical 19/19, slack 42/42, routing 6/6
                  setup +0.048 ns (u_fitter.u_solver.u_multiplier.op_a[20] to tree_row[0][30]), hold +0.059 ns
                  die 7,284,800 um2 (at most 7,300,000)

A partial run of the top does not count the partitions' power, so the
top's drop was read once from a copy of its configuration that states each
partition's 41.92 mW (``power.macro_mw``): VDD 0.459%, VSS 0.318% at
209.8 mW, against 0.6%. The copy was not committed. The full figures are in
the record of run ``signoff-6``.

Not run
-------

The regions attempt was not taken past global route. The strip's height
trials were not repeated at 12 threads, except the chosen 240 um.
