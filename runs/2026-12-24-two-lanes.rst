Second candidate lane in the builder
====================================

Run ``two-lanes``: the builder with two candidates a cycle, from the
synthesis of commit ``02c6436`` to both levels' GDS (``make THREADS=12``
in a working tree whose ``build/`` started as a copy of run
``signoff-4``'s), then ``signoff run --only slack,electrical`` on each
level and ``make signoff-function`` on the partition, on 2026-12-24.

Cause and fix
-------------

The builder tested one candidate a cycle in four columns. A group of four
anchors that lies in two sectors streams the neighbourhoods of both, and
each candidate is then tested only in the columns whose anchors neighbour
it. Two events of case ``uneven`` needed 1,241 and 1,281 range cycles
against the 1,024 of the budget, and no grouping of the anchors into runs
of four mends that (run ``builder-bound``). The fix streams each range two
hits a cycle. The even hit comes from the coordinate macro and the odd one
from a copy of the odd sorted hits, which the sort writes into the upper
half of banks 1, 2 and 3 (the entries use only the lower half). The copy
is read from the first of the three banks that the writer leaves free in
that cycle, so the reads never wait. Every column has a comparator for
each lane, and the passes of lane 0 are accepted before those of lane 1,
so the segments are those of one candidate a cycle. An event's count of
dropped passes holds at 4,095, as the 12-bit statistic always did; with
twice the tests before the cap, two events of case ``wide`` now reach it,
and the model follows.

.. list-table::
   :header-rows: 1

   * - Event (``make build-budget``)
     - Pairs
     - Range cycles, one lane
     - Range cycles, two lanes
   * - four hits in each sector
     - 3,744
     - 840
     - 420
   * - 91 hits in one sector
     - 4,095
     - 990
     - 506
   * - four hits a sector, three in sector 0
     - 3,729
     - 1,241 (cap, 67 anchors dropped)
     - 652
   * - worst of a seeded search for uneven sectors
     - 4,094
     - 1,281 (cap, 81 anchors dropped)
     - 671
   * - 194 uniform events of 256 hits (``make builder-bound``)
     - up to 4,096
     - median 1,123, at most 1,216
     - median 590, at most 642

The plan now also counts the groups that can stream a hit, which bounds
every event within 4,096 pairs to 864 range cycles at 4 columns (review
R22). The budget check, ``+test=spread`` (which streams case ``uneven``
after case ``spread``), ``+test=cycles`` and the four-state runs pass, and the bench's cycle figure stays at 931
cycles an event against 1,117.

Size and timing
---------------

.. code-block:: text

   synthesis, partition: 32899 cells, 4566 of them registers, area 792319.1; met with 0.14 ns to spare

The partition grows by 4,643 cells (28,256 to 32,899), and its pins stay
as they were. The first layout took a partition of 1,103.76 um height,
because the floorplan derived the height from the cells at 62%. A run of
``make signoff`` from a clean checkout of ``6c58d38`` showed it:

.. code-block:: text

   fail die_area_um2: 1.4458e+06 (at most 1.3419e+06)
   fail bench/runs: 13 runs (at most 12)

The height is now held at the frozen 1,024.38 um, so the partition's cells
and SRAMs fill 67.4% of its core, which is listed against the start at 62%.
At that density the partition met timing better than at 62%, with shorter
wires between the builder's columns:

.. code-block:: text

   check-floorplan, partition: MISS  utilization near 62% 67.4% (cells 578260 um2, SRAMs 304963 um2)
   sign-off, partition at 1,103.76 um: setup_slack_ns=0.035667 hold_slack_ns=0.090496
   sign-off, partition at 1,024.38 um: setup_slack_ns=0.14352 hold_slack_ns=0.091569

The second fault came from a separate bench run for case ``uneven``; the
case now runs in ``+test=spread`` after case ``spread``. The function
sign-off of the partition at ``02c6436`` passed: bench 15 of 15, coverage,
and mutants 26 of 30 (17 of 20 in the control logic).

The top was laid out again with the new partition views. Its own RTL did
not change, but its placement did, and two faults came out of the first
layout:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.065877 ns, u_fitter.u_solver.running$_DFFE_PP_/Q to u_fitter.u_solver.u_divider.rem_x_carry[6]$_DFFE_PP_/D
   fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The divider path is 5.8 ns long, a flag that fans out through a chain of
repeaters. The flow's repair on the extracted routes left it at +0.239 ns
against its margin of 0.3 ns, and the sign-off's 5% OCV and 12% more
capacitance at the slow corner took the rest. The margin is now 0.45 ns,
and the flow ends at +0.446 ns. The setup repair after the clock tree had
moved the two falling-edge TDO flops onto ``trst_n``'s own net. That net
is now held from the repairs, and the pin drives buffers alone. The second
layout gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=6.45 setup_slack_ns=0.17811 hold_slack_ns=0.081739

and, with the partition in its frozen outline, setup +0.169 ns and hold
+0.079 ns.

Not run here: the whole sign-off, the equivalence proofs and the
netlists' runs. They are in run ``signoff-5``, from a clean checkout.
