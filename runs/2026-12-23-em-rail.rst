Metal1 rail beside the middle VDD tap
=====================================

Run ``em-rail``: the Metal1 rail figure of ``make power-targets`` on run
``signoff-2`` worked by hand, the grid changed at the taps, the top laid
out again (4 threads) and its grid analyses run by the sign-off command
(run ``em-core``: ``--only power,ir,grid``, ``--only
slack,electrical,routing`` and ``--only drc``), then ``make power-targets``, ``make
flat-drop`` and ``make power-reports`` on the new top with the
partition's run of ``signoff-2``. The partition is unchanged: its
databases and DEF are byte for byte those of commit ``31dd2cc``.

The figure by hand
------------------

``make power-targets`` on ``signoff-2`` failed on one segment:

.. code-block:: text

   rrf_core VDD: currents at 204.00 mW, the workload's 204.05 mW (ratio 1.000), judged at 1.25 times
     Metal1        0.342     0.44    0.440     77.7%  2663.1 1300.3  over

The segment lies on the rail at y = 1300.32 um, which the rows at
1296.54 um (N) and 1300.32 um (FS) share, between the via stacks of the
VDD TopMetal1 straps at x = 2654.9 and 2719.9 um. These cells draw from
that piece of rail (``power/instances.tsv`` of ``signoff-2``, current at
1.25 times the power and 1.2 V):

=================================  ================  ==========  =========  ==========
Instance                           Cell              x (um)      uW         uA at 1.25
=================================  ================  ==========  =========  ==========
``u_evbuf.count_q[7]``             sdfrbpq_1         2647.20     6.650      6.93
``u_evbuf.in_word_q[28]``          sdfrbpq_1         2664.00     6.650      6.93
``u_evbuf.in_word_q[16]``          sdfrbpq_1         2680.80     6.650      6.93
``u_evbuf.in_word_q[2]``           sdfrbpq_1         2690.40     6.742      7.02
``u_evbuf.in_word_q[10]``          sdfrbpq_1         2698.56     6.648      6.93
``u_regs.events_out_q[8]``         sdfrbpq_1         2713.92     6.648      6.93
``clkbuf_leaf_258_clk``            buf_4             2717.28     13.34      13.90
three ``rebuffer`` cells           buf_1                         0.0003     0.0003
**total**                                                        **53.33**  **55.6**
=================================  ================  ==========  =========  ==========

Even if every one of these cells drew through the one segment, it would
carry 0.056 mA, 12.6% of the limit of 0.44 mA. The two stacks are not at
one voltage: the cells beside them read 1.196953 V and 1.196554 V at the
workload's power, so 0.499 mV at 1.25 times. Over 65 um of rail at
0.135 ohm a square and 0.44 um (19.9 ohm) that drives 25 uA from stack
to stack. A one-dimensional solution of the rail with both stacks at those
voltages and each cell's current spread over its width gives
**0.037 mA at x = 2663.1 um (8.5% of the limit)**, and at most 0.041 mA
anywhere between the stacks, against the solver's 0.342 mA (77.7%).

The solver's currents do not add up. At x = 2662.97 um, 2.6 uA arrive and
274 uA leave, and nothing else in the current file touches that node:

.. code-block:: text

   Metal1,2662.7100,1300.3200,Metal1,2662.9700,1300.3200,2.617e-06
   Metal1,2662.9700,1300.3200,Metal1,2663.2300,1300.3200,2.736e-04
   Metal1,2663.2300,1300.3200,Metal1,2664.9750,1300.3200,2.736e-04
   Metal1,2664.9750,1300.3200,Metal1,2665.2350,1300.3200,3.574e-07

The drop analysis joins every grid node under a cell's supply pin to one
node of the cell, through 1 mOhm each, and leaves those joins out of the
current file. Each flip-flop's 16.8 um pin thus short-circuits the rail
under it, and the voltage along the rail steps only in the short pieces
between cells (``VDD.voltage.csv``):

.. code-block:: text

   FILLER_69_5534,VDD,Metal1,2660.6400,1300.3200,1.196952
   FILLER_69_5542,VDD,Metal1,2664.4800,1300.3200,1.196947
   FILLER_69_5550,VDD,Metal1,2668.3200,1300.3200,1.196800
   FILLER_69_5574,VDD,Metal1,2679.8400,1300.3200,1.196800
   FILLER_69_5582,VDD,Metal1,2683.6800,1300.3200,1.196652

The three pieces that carry the large currents (at 2663, 2680 and 2714 um)
are 4.6 um long together, 1.4 ohm, and the 0.4 mV between the stacks at
the workload's power drives 0.27 mA through them. The sign-off command's segment currents are
therefore wrong on a rail that carries current from one stack to the next:
the segment carries 0.037 mA by hand, not 0.342 mA. The power targets
still take the file as it is, which errs on the safe side.

The cause and the fix
---------------------

The difference between the stacks is real, and so is the current it
drives, though smaller. Each VSS tap's stub crosses the north VDD
TopMetal2 strap, which is opened for it from 5 um west to 5 um east of
the stub, with its TopMetal1 to TopMetal2 vias there. At the west, middle
and east taps a VDD TopMetal1 strap (x = 574.9, 2719.9 and 4864.9 um)
runs under the stub and so loses its vias to the north strap. Its stacks
are fed from the next strap 60 um south, while the stacks beside it hang
from the north strap next to the VDD tap, and the north rows' rails
between them carry the difference. At the west tap, where few cells short
the rail, the rails between x = 510 and 547 um carried 0.12 mA (34%) along
their whole length.

``flow/taps.tcl`` now bridges each such gap on TopMetal1 under the stub:
a VDD plate 20 um high across the gap, 2 um clear of the VSS TopMetal1
straps on either side, with vias up to both ends of the opened strap. The
plate also joins the VDD TopMetal1 strap under the stub. The stubs, the
taps, the partition's pins and the grid in the south are unchanged.

==========  =======================  ======  ==========================================
VSS tap     Bridge (x, um)           Vias    Note
==========  =======================  ======  ==========================================
575.97      546.9 to 602.9           7       VDD strap at 574.9 joined again
1647.905    none                     0       VSS TopMetal1 strap under the stub
2719.84     2691.9 to 2747.9         7       VDD strap at 2719.9 joined again
3791.775    none                     0       VSS TopMetal1 strap under the stub
4863.71     4836.9 to 4892.9         7       VDD strap at 4864.9 joined again
==========  =======================  ======  ==========================================

Each via has 10 cuts (``via6_7_2500_20000_10_1``), the narrowest
TopMetal1 to TopMetal2 via of the grid that spans the strap.

Results
-------

Worst segment of each layer of the top at 1.25 times the power, share of
the LEF's DC limit (``make power-targets``; before: ``signoff-2``, after:
``em-core``):

=========  ======================  ======================  =============  =============
Layer      VDD before              VDD after               VSS before     VSS after
=========  ======================  ======================  =============  =============
Metal1     77.7% (2663.1, 1300.3)  27.9% (2743.3, 1307.9)  18.3%          21.5%
Metal2     1.7%                    1.5%                    1.9%           1.2%
Metal3     0.2%                    0.2%                    0.3%           0.2%
Metal4     0.2%                    0.1%                    0.5%           0.5%
Metal5     25.7%                   20.7%                   7.9%           7.9%
TopMetal1  14.9%                   11.6%                   7.8%           7.8%
TopMetal2  12.6%                   9.4%                    7.8%           7.8%
Via1       12.8%                   5.6%                    4.4%           3.6%
Via2       9.4%                    3.9%                    2.5%           2.6%
Via3       9.4%                    3.9%                    2.5%           2.6%
Via4       9.3%                    3.9%                    2.5%           2.6%
TopVia1    22.9%                   18.4%                   13.3%          13.3%
TopVia2    14.9%                   17.0% (a bridge via)    5.6%           5.6%
=========  ======================  ======================  =============  =============

The new worst Metal1 segment is again a short piece between cells on a
north rail, now at 0.123 mA. The worst Metal5 and TopVia1 figures lie on
the grid over slot SRAM 1 and are estimates, since the SRAM's current
rests on its Liberty power and its abstract pins. The partition's worst
is its Metal1 rail at 24.1% (VDD), unchanged. The figures of every layer
for both levels and the flat die are in "Power reports".

.. code-block:: text

   rrf_core VDD: currents at 204.00 mW, the workload's 203.83 mW (ratio 1.001), judged at 1.25 times
     Metal1        0.123     0.44    0.440     27.9%  2743.3 1307.9
     TopVia2      1.7050   1.0956   10.000     17.0%  via6_7_2500_20000_10_1_1960_1960 of 10 cuts at 4840.5 1303.8
   total drop at 1.25 times: rrf_partition 0.564% + rrf_core 0.491% = 1.055% (limit 2.0%)
   POWER TARGETS PASS

Drop at 1.25 times the power. Each level's own analysis is held to its
share, and the flat die to the whole 2%. A partition copy's figure in the
flat die is its cells' whole drop from the taps, the top's part included.

=============================================  ==========  ==========  =====
Figure                                         Before      After       Bar
=============================================  ==========  ==========  =====
top's own analysis, VDD                        0.575%      0.491%      0.6%
top's own analysis, VSS                        0.438%      0.446%      0.6%
partition's own analysis (VDD, unchanged)      0.564%      0.564%      1.0%
flat die, VDD                                  1.017%      0.925%      2%
flat die, VSS                                  0.823%      0.823%      2%
flat die, top's cells, VDD                     0.596%      0.498%      0.6%
flat die, top's cells, VSS                     0.439%      0.451%      0.6%
flat die, worst partition copy, VDD            1.019%      0.925%      2%
=============================================  ==========  ==========  =====

.. code-block:: text

   VDD: worst drop 11.10 mV = 0.925%
     top      5.97 mV = 0.498% at FILLER_10_7720 (3709.9200, 1081.0800)
     u_part0  11.10 mV = 0.925% at u_part0/FILLER_64_35 (38.4000, 268.2600)
   VSS: worst drop 9.87 mV = 0.823%
     top      5.41 mV = 0.451% at clkbuf_leaf_14_clk (2329.8040, 1054.2430)
   FLAT DROP PASS

Current of the taps at 1.25 times the power (mA), from the top's own
analysis and from the flat die:

=========  ===========  ========  ========  =========  ===========  ========  ========
VDD tap    x (um)       top       flat      VSS tap    x (um)       top       flat
=========  ===========  ========  ========  =========  ===========  ========  ========
1          535.97       43.95     42.50     1          575.97       41.48     41.36
2          1607.905     37.72     37.46     2          1647.905     43.83     43.22
3          2679.84      45.79     46.42     3          2719.84      42.88     43.64
4          3751.775     38.19     39.14     4          3791.775     42.49     42.78
5          4823.71      46.67     46.82     5          4863.71      41.64     41.33
total                   212.32    212.33    total                   212.30    212.33
=========  ===========  ========  ========  =========  ===========  ========  ========

The taps with a bridge now take more of the VDD current (43.9 to 46.7 mA
against 37 to 40 mA before at the west, middle and east taps).

The new top layout
------------------

The top was laid out again from the power grid on with 4 threads. The
first layout missed the sign-off's slew limit on one scan wire of 2.4 mm
from the west scan pins to partition 2 (2.575 ns at ``rebuffer13056/A``
against 2.507 ns), where the flow read 1.24 ns: the flow's extraction gives
that wire 1,419 ohm and the sign-off's 3,850 ohm. With 60% of slew in hand
on the routes the slew passed but a fitter path missed setup by 0.171 ns
(``u_fitter.u_accumulator.job_valid`` to ``first_x[4]``, +0.69 ns in the
flow), and a wider setup margin in the repairs did not mend it. With 55%
in hand the top passes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 368 s
   PASS  slack        42 of 42 items passed, 369 s
   PASS  routing      6 of 6 items passed, 385 s
   figures: wire_length_um=3.5731e+06 period_ns=6.45 setup_slack_ns=0.19876 hold_slack_ns=0.069498
   PASS  grid         7 of 7 items passed, 73 s
   PASS  power        4 of 4 items passed, 496 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  drc          3 of 3 items passed, 4659 s

Not run on the new top: the full sign-off with ``--record`` (gate-level
simulation, LVS, equivalence and the rest), flat timing, the layout
figures, the four-state run of the netlists and the equivalence proof. The
layout was made with 4 threads; the flow's default of 8 gives another
placement, which was not laid out or checked.
