Trial of the hand-off views
===========================

Run ``handoff-trial``: ``make handoff`` and ``make handoff-trial
CHECK_TOP_SIGNOFF=build/signoff/full2_rrf_core`` on the final layouts of
commit ``31dd2cc``, with the views of a working state of the hand-off
scripts that was not kept as a commit (they landed in ``9a8a486``). The top's figures are
compared with the further full run of the top in run ``signoff-2``, which
read the same DEF. The trial takes the views as the chip team would: a
fresh ``sta`` session reads the top's hand-off netlist, its SPEF and SDC
of one corner and mode, the kit's cell and SRAM Liberty and the
partition's hand-off Liberty of the same corner and mode. KLayout then
reads each level's hand-off LEF and GDS and compares their pins and
outline.

The first build of the views took its parasitics from the router's own
extraction with the kit's rules. The trial then read the top's worst setup
path, from the divider's step counter to its remainder, 0.15 ns better than
the sign-off. With the sign-off's own SPEF in place of the hand-off one,
the same netlist, constraints and partition view gave the sign-off's
figures, so the extraction alone was at fault. The router's extraction
with ``-lef_res`` came halfway. The hand-off SPEF files now come from
OpenROAD's extraction of the final DEF, with the LEF's via resistance and
capacitance 12% above and below nominal at the slow and fast corners. Their
total wire capacitance equals the sign-off's at each corner (742.89, 663.30
and 583.70 pF for the top).

===============================  ==============  ===============  ==========
Top, func, slow corner           router's SPEF   OpenROAD's SPEF  sign-off
===============================  ==============  ===============  ==========
worst setup (ns)                 +0.230          +0.078           +0.078
worst hold at slow (ns)          +0.29           +0.279           +0.279
===============================  ==============  ===============  ==========

With the new files, the worst slack of each group of paths agrees with
the sign-off to 2 ps, except the setup of the outputs in func:

.. code-block:: text

   mode   corner  check  group      hand-off    sign-off  difference  endpoint (hand-off's worst)
   func   slow    setup  all          +0.078      +0.078      -0.000  u_fitter.u_solver.u_divider.rem_y_sum[57]$_DFFE_PP_/D
   func   slow    setup  inputs       +0.864      +0.867      -0.002  u_regs.write_q$_SDFF_PP0_/D
   func   slow    setup  outputs      +0.501      +0.583      -0.082  scan_out[16]
   func   fast    hold   all          +0.062      +0.062      -0.000  u_fitter.u_accumulator.u_sum_ur.low_part[1]$_DFF_P_/SCD
   func   fast    hold   inputs       +0.086      +0.088      -0.002  u_evbuf.in_word_q[13]$_DFF_P_/D
   func   fast    hold   outputs      +0.167      +0.165      +0.002  ahb_hreadyout
   shift  slow    setup  all          +4.337      +4.337      +0.000  u_bist.sel_q[2]$_DFFE_PP_/D
   shift  slow    setup  inputs       +4.933      +4.933      +0.000  u_reset_sync.stage2_q$_DFF_PN0_/RESET_B
   shift  slow    setup  outputs      +4.378      +4.377      +0.001  tdo
   shift  fast    hold   all          +0.062      +0.062      -0.000  u_fitter.u_accumulator.u_sum_ur.low_part[1]$_DFF_P_/SCD

Inputs are the endpoints whose worst path starts at a port, outputs the
output ports. Endpoint by endpoint, both runs time the same 10,140 late
and 10,024 early endpoints in func and 14,735 and 14,676 in shift. The
largest differences all lie on paths through a partition's pins:

.. code-block:: text

   func   slow    max       10140              0  -0.157 ns at scan_out[19] (+0.735 against +0.892)
   func   slow    min       10024              0  +0.075 ns at g_stats[1].u_stage.stage_q[12]$_DFF_P_/D (+0.684 against +0.609)
   func   fast    min       10024              0  -0.056 ns at u_part2/cfg_sep_min[4] (+0.720 against +0.776)
   shift  slow    min       14676              0  +0.130 ns at scan_out[15] (+3.224 against +3.094)

They come from the partition's timing view. The sign-off read the view
that the top's layout was built with, written from the routed partition
before fill with the router's nominal extraction. The hand-off view is
written from the final partition with the slow corner's parasitics, and
its clock-to-output on ``scan_out[0]`` is 75 ps longer (1.736 against
1.662 ns at the smallest load and slew). With the layout's view in its
place, every endpoint of the func session at the slow corner is within
2.4 ps of the sign-off. The hand-off view is the more pessimistic of the
two, and the top still meets every port budget with it.

The port delays of the hand-off SDC count from one register,
``u_fitter.u_solver.u_multiplier.tree_row[1][15]`` for ``clk``, which lies
nearest the mean clock arrival at all three corners together, where the
sign-off picks the nearest register at each corner. The input groups above
show what that costs: at most 2 ps.

LEF against GDS:

.. code-block:: text

   pins: rrf_partition LEF 165 pins, 226 shapes on layers {10: 130, 50: 33, 126: 63}, outline (0,0;1309920,1024380); GDS 165 pins, 226 shapes (61 without a label of their own), outline (0,0;1309920,1024380)
   pins: rrf_core LEF 238 pins, 246 shapes on layers {10: 103, 30: 24, 50: 86, 67: 23, 134: 10}, outline (0,0;5359680,1315440); GDS 238 pins, 246 shapes (0 without a label of their own), outline (0,0;5359680,1315440)
   PINS PASS: the LEF and the GDS agree

Names, layers, shapes and outlines agree at both levels. The top's five
VDD and five VSS taps (TopMetal2, layer 134) are in both. The partition's
GDS carries one label for each supply, on one TopMetal1 strap: its other
32 VDD and 29 VSS pin shapes have no label and were matched by place. The
self-tests fail as they must: the manifest check on a partition folder
without its netlist and with an empty slow SPEF, and the pin comparison on
a LEF with ``bist_done`` moved by a micron.

Not covered: the partition was not timed on its own from its hand-off
files, and the typical corner was not compared. The top's own timing
views were not read by anyone; ``write_timing_model`` warned that it left
out the exceptions with ``-to`` (LPN-0006), so they may be tighter than
the constraints. Both abstracts block every layer they use over the whole
outline, TopMetal2 at the top included, and no chip-level router has read
them.
