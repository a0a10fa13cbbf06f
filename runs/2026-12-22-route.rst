Partition routed, top blocked at global route
=============================================

Run ``route``: both levels from placement through the clock tree, global
route and, where it could, detailed route, fill and GDS, at 4 columns.

The partition reached GDS. Three causes were found and fixed on the way,
each measured before and after:

* The 20 um gap between the two SRAM columns forced the wires to the lower
  rows up to 1 mm round the west column; a sign-off slew check failed at the
  SRAM inputs (1.18 ns against 0.595). The gap is now 60 um under a soft
  placement blockage. Overflow against the reserved capacity fell from about
  1,500 to about 900 tracks, and detailed routing from 50 s to under 10 s.
* 71 ports had no buffer; the placement stage now buffers them.
* Global-route wire loads read 54 to 85% below extraction, so the flow said
  +0.26 ns where the sign-off slack said -0.108 ns. The estimates now follow
  the extraction rules.

.. code-block:: text

   stage            setup WNS (slow)  hold WNS (fast)  overflow  router DRC  util
   4_1 clock tree   +0.459            +0.100           -         -           64%
   5_1 global route +0.436            +0.100           0         -           64%
   5_2 route (ext.) +0.378            +0.093           -         0           64%
   sign-off --only slack,electrical: setup +0.139, hold +0.063, electrical 19 of 19

The tree has 681 buffers and 1.00 to 1.12 ns of latency; each SRAM's clock
arrives 0.26 to 0.38 ns before the registers that take its read data. The
partition's routed slow view publishes 0.55 to 1.06 ns (min) and 1.13 to
1.63 ns (max) of insertion delay at its clock pin.

The top did not route on the planned strip of 204 um. Its clock tree gives
+0.360 ns setup and +0.100 ns hold, but global routing ends with 40,663
tracks of overflow (8% of the die), all horizontal on Metal3 and Metal5,
the only horizontal signal layers under TopMetal1. 1,440 nets cross the
strip at x = 871 um, where it has 919 tracks. The fitter holds 374,000 um2,
61% of the top's cell area, and the placer spread it from 0.34 to 2.7 mm
along the strip. Soft blockages over the partition channels cut the
overflow from 104,000 to 45,000 tracks; a taller strip was tried in a
scratch folder:

.. code-block:: text

   strip   global route
   204 um  fails, 8% of the die over
   245 um  fails, 4% over
   280 um  fails, nearly closes
   320 um  routes: setup +0.343, hold +0.078, 0 router violations, GDS merged

A 320 um strip puts the top strip's logic at about 43% against the
specification's 62%, so the planned strip is kept and the top's routing
stays open. The next run moves the fitter into a compact region at the
centre of the strip, so that the buses along the strip keep their tracks,
before the strip height is revisited.

Excerpt of the partition's sign-off report (``--only slack,electrical`` on
the routed partition, parasitics extracted by the sign-off command):

.. code-block:: text

   slack       pass  setup  func  slow 1.08 V 125 C   +0.139 ns
                     hold   func  fast 1.32 V -40 C   +0.063 ns
                     setup  shift slow                +18.243 ns
                     hold   shift fast                +0.078 ns
   electrical  pass
   verdict     PARTIAL (only these two checks run)
