Pipelined solver trial
======================

Run ``fitter-pipeline``: the RTL change in ``2026-12-25-fitter-pipeline.patch``
(in this folder) applied to commit ``4ece339`` on 2026-12-25, then the
bench's default runs and ``make bench-fitrate`` in a build of their own,
a synthesis of the solver alone (kit's slow library, 6.45 ns clock, 4
threads, medium effort, as run ``fitter-rate``), and three layouts of the
top from synthesis to global route at 8 and 12 threads, in a working tree
of their own. The partition was not touched. The patch is not applied by
``make`` or CI; apply it to ``4ece339`` with ``git apply`` to repeat the run.

Design
------

The solver of release 1.3 runs one chain on a schedule of 57 steps with
one multiplier, one resolver and one divider. The trial keeps that
schedule and its arithmetic, and splits it into three stages of 25, 25 and
7 steps:

* The first stage keeps the multiplier and the resolver for ``A``, ``B``,
  ``C``, ``P``, ``Q``, ``det`` and the two numerators, and starts the
  divider. It releases the job at its step 10, after the last product that
  reads the job.
* The second stage holds the divider, which now keeps its own copy of
  ``det``, and the products of ``Sr``, ``Su`` and ``Sv`` with ``RECIP[n]``
  on a second multiplier and resolver.
* The third stage ends the radius sum on the second multiplier.

Each stage has its own copy of the chain's context (hits, first hit,
``RECIP[n]``, ``Su``, ``Sv``, ``Sr`` and the validity flags), and a queue of
four records lets a chain leave the last stage whatever ``ring_ready``
does; a chain enters only while the queue has a place for every chain in
flight. An event end rides on the youngest chain in flight, or enters the
queue at once when none is. A new chain can enter every 25 cycles, so an
event of up to 44 fitted chains keeps the sustained rate, which covers
every event at the reset ``min_hits`` of 6 (at most 42 chains). Events of
more chains at a ``min_hits`` of 3 to 5 (up to 85) would still fall short.

Results
-------

.. code-block:: text

   bench (12 default runs)   11 pass; workload fails at its peak window (below)
   bench: fitrate            pass, FIGURE fitrate_cycles_per_event 843 (release 1.3: 1,395; limit 1,117)
   bench: workload           FIGURE cycles_per_event 639 (release 1.3: 931)

Every record of these runs matched the model, so the stages reproduce the
arithmetic bit for bit on them. Not run on the trial: ``bench-random``,
``bench-faults``, ``xcheck``, the equivalence proofs, the sign-off.

.. code-block:: text

                               release 1.3              trial
   solver alone                14,077 cells, 196,323 um2   22,971 cells, 328,944 um2
   solver registers            1,514                    2,705
   top synthesis               32,021 cells, 6,011,819 um2 41,490 cells, 6,150,164 um2

Of the 132,621 um2 that the solver gains, the second multiplier is about
74,000 (the multiplier alone synthesizes to 73,653 um2). The rest is the
second resolver, the context of three chains, the record queue and the
divider's copy of ``det``.

Layout
------

.. code-block:: text

   trial  strip    placement density         global route overflow   tightest
   1      247.6 um 0.67 (placer's minimum)   1,973 tracks (stopped)   206% at (1,555, 1,166) um
   2      240 um   0.70, routability-driven  6,856 tracks (stopped)   278% at (1,786, 1,152) um
   3      240 um   0.70 (placer's minimum)   6,007 tracks (stopped)   256% at (1,483, 1,195) um
   1.3    240 um   0.60                        743 tracks, routed      signoff-7

The floorplan sizes the strip for 62% of its free area, which with the
trial's cells is about 247.6 um. That makes the die 5,718.72 by 1,281.42 um,
7,328,082 um2, above the goal of 7,300,000 um2, and global route still
stopped with 1,973 tracks over, all but 146 of them horizontal beside slot
SRAM 1 and east of it, where the SRAM takes Metal3. At the 240 um that the
die-area goal allows, the placer needs a density of at least 0.70 (69.2% of
the free area is taken), and the overflow is three to eight times what
release 1.3's placement left. Trial 3's placement met setup (WNS 0.000 ns
after the placement repair). The routes of release 1.3 already had 743
tracks over at 0.60, and a density of 0.65 overflowed by 13,862 tracks
(run ``signoff-7``), so the strip has no room for this solver under the
die-area goal.

Peak window
-----------

The workload run's peak window needs all four partitions in generations
while the fitter still works on the event before them, which is on the
same partition as the fourth. That partition must send its last chain
word, turn (16 cycles) and reach generations of its next event (125 cycles
for the 12-hit event of the peak case) before the window opens. With a
chain every 25 cycles, the work left between the partition and the solver
at its last chain word is about three chains and one solver latency, about
130 cycles, so the fitter is idle before the window can open. The run found
no window (longest 0 ns). With a case generated for the 25-cycle solver
(``tests/cases/fitter/generate.py`` with 25, 62 and 120 cycles for its
three constants) the fourth partition's last event started after the
stream ended. A solver that keeps the rate therefore needs a buffer of
about 200 cycles of chain work ahead of it, or the peak window is a miss.

Decision
--------

The trial is not taken. It meets the rate at the reset configuration and
on the case of 24 rings, but it does not fit the strip under the die-area
goal, and it would turn the peak window into a miss. The fitter of release
1.3 stays, and ``rrf_core.fitter_rate`` stays in the pending list with
these figures. About 140,000 um2 more strip area would hold the trial
(about 25 um more strip height, a die of about 7.43 mm2 at the present
partitions), and a rate for every event (a chain every 13 cycles) would
need about twice the trial's multiply and divide throughput again.
