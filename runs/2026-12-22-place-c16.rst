First placement at 16 columns
=============================

Run ``place-c16``: both levels synthesized and placed at full size with
``COLUMNS`` at 16, from the first complete RTL.

The partition synthesized to 40,631 cells (5,306 registers) and the top to
31,911 (4,705 registers). Sized from the measured cell area at 62%, the
partition came out 1,309.92 by 1,239.84 um instead of the plan's 930 um
height, and the top 5,359.68 by 1,455.30 um, a strip of 3.7 to 1.

The first placement missed the SRAM read paths by about 1.3 ns: the placer
spread the output registers away from the macros' pins, and the 5.2 ns read
access leaves no room for wire. A placement band of 24 um at each macro's
pins now holds its output registers, and the paths then closed.

Before the placement-stage timing repair, the top's worst paths were in the
fitter's multiplier tree and the solver's range check:

.. code-block:: text

   -5.651  u_fitter.u_solver.u_multiplier.op_b[17] -> tree_row[0][53]
   -3.826  (after design repair)
   -2.3    u_fitter.u_solver.check_index[0] -> num_x_fits
   -3.8    u_regs.min_hits_q[6] -> u_fitter.u_accumulator.job_drop
   -1.2    u_coord.dout_q[21] -> u_builder column stage1 (partition)

The repair closed both levels: worst slack +0.258 ns in the partition and
+0.301 ns at the top, all on SRAM read paths. The 20 scan chains came out
1,321 to 1,322 cells in the partitions and 1,158 to 1,159 in the top, 12.6%
apart, outside the 10% balance. That and the partition's height led to the
sizing run.
