Hand-off views of both levels at three corners
==============================================

Run ``handoff-levels``: ``checks/handoff_timing.py`` as ``make
handoff-trial`` now calls it, on the hand-off views and sign-off reports of
run ``release-1.0`` (commit ``7c40784``), in six ``sta`` sessions a level.
The trial of run ``handoff-trial`` timed only the top, at the slow and fast
corners. The partition is now timed alone from its hand-off netlist, SPEF
and SDC, and both levels also at the typical corner, setup and hold.

The partition's files give the sign-off's figures to 2 ps in every mode,
corner and path group, and at every one of its 9,471 endpoints in ``func``
and 8,825 in ``shift``:

.. code-block:: text

   mode   corner  check  group      hand-off    sign-off  difference  endpoint (hand-off's worst)
   func   slow    setup  all          +0.074      +0.074      +0.000  u_coord.u_macro/A_ADDR[2]
   func   typ     setup  all          +2.199      +2.200      -0.002  scan_out[3]
   func   typ     hold   all          +0.184      +0.184      +0.000  u_bank0.u_macro/A_BIST_ADDR[2]
   func   fast    hold   all          +0.091      +0.091      +0.000  u_owner_table.u_sram.u_macro/B_DIN[12]
   shift  slow    setup  all         +18.443     +18.442      +0.000  scan_out[3]
   shift  fast    hold   all          +0.104      +0.105      -0.001  rst_q$_DFF_P_/D

The top at the typical corner agrees to 3 ps in every group. At the slow
and fast corners the groups agree as in run ``handoff-trial`` except where
paths run through a partition's pins:

.. code-block:: text

   func   slow    setup  all          +0.109      +0.158      -0.048  scan_out[19]
   func   slow    setup  outputs      +0.109      +0.195      -0.086  scan_out[19]
   func   fast    hold   all          +0.084      +0.084      -0.000  u_evbuf.g_slot[2].u_slot.u_macro/A_DIN[11]
   shift  fast    hold   all          +0.074      +0.076      -0.002  u_bist.holding_q[24]$_DFFE_PP_/SCD

   mode   corner  side  endpoints  only one side  largest difference at one endpoint
   func   slow    max       10140              0  -0.118 ns at scan_out[17] (+0.573 against +0.692)
   func   fast    min       10024              0  -0.036 ns at column_result[8]$_DFF_P_/D (+0.557 against +0.594)
   shift  slow    max       14735              0  -0.127 ns at scan_out[17] (+19.185 against +19.312)
   shift  fast    min       14676              0  -0.039 ns at scan_out[15] (+1.324 against +1.363)

The differences come from the partition's timing view. The top's layout
and sign-off read the view written in the layout flow, from the routed
partition with the router's nominal extraction at every corner. The
hand-off view is written from the final partition with each corner's own
parasitics, capacitance 12% above and below nominal, as the sign-off
extracts them. It is the more pessimistic on both sides that matter: setup
at the slow corner and hold at the fast one. With it the top still meets
every budget and hold, by +0.074 ns in ``shift``, 2 ps below the
sign-off, and flat timing of the two netlists in run ``release-1.0`` gave
hold +0.085 ns. The fast view used at the top is written in a session of
its own with only the fast corner loaded, so it carries the fast
clock-to-output (0.835 ns in the first delay table of the file, against
1.834 ns in the slow view), and no hold miss is hidden by a slow delay.

Not run: no chip-level tool read the views, and the layout flow's views
were not changed to take each corner's parasitics.
