Slot SRAM 2 moved east
======================

Run ``slot-move``: nine layouts of the top from the macro stage to global
route at 4 threads on 2026-12-26, with the slot SRAMs placed by a changed
``flow/macros.tcl``. ``2026-12-26-slot-move.patch`` in this folder holds
that change, the settings and an option to leave units out of the seed.
Three netlists were laid out: that of release 1.6, that of the solver on
a modulo schedule (run ``fitter-modulo``), and that solver with a queue of
jobs (``2026-12-26-fitter-queue.patch``, which holds the whole RTL change
and the retimed peak case). The partition was not touched. No patch of
this run is applied by ``make`` or CI.

Cause
-----

Every layout of the modulo-schedule solver stopped global routing round
slot SRAM 2, which sat at the east end of partition 2 (x = 3,859 to
4,262 um). The SRAM blocks Metal1 to Metal4 over 119 um of the strip's
240 um, so the strip has about 721 horizontal tracks at its west edge. The
fitter's cells need about 2,200 um of the strip's length at the placement
density, more than the span between slot SRAMs 1 and 2, so the solver was
placed across slot SRAM 2: 287 of the solver's own nets crossed x = 3,859 um
in the seeded layout of run ``fitter-modulo``, 703 nets in all.

Moving slot SRAM 2 to the west end of partition 3 (x = 4,304 um) gives the
fitter the strip's full height from slot SRAM 1 to x = 4,294 um. Slot 2's
words then travel at most one partition pitch to partition 2, as the
strip's other buses do between register stages.

Results
-------

.. code-block:: text

   layout  netlist   slot SRAMs 0 / 1 / 2 / 3 above partitions  seed  setup placed  tree     global route
   relK    release   0 W / 1 W / 2 E / 3 E (as released)        yes   +0.039        +0.220   1,220 over, passes
   relD    release   0 W / 1 W / 3 W / 3 E                      yes   +0.184        +0.276   976 over, passes
   modD    modulo    0 W / 1 W / 3 W / 3 E                      yes   +0.251        +0.345   1,237 over, passes
   modA    modulo    0 W / 0 E / 3 W / 3 E                      no    +0.190        +0.460   12,759 over, stopped
   modB    modulo    0 W / 0 E / 3 W / 3 E                      yes   -1.035        +0.193   9,134 over, stopped
   relC    release   0 W / 0 E / 3 W / 3 E                      no    -1.847        +0.256   3,559 over, stopped

W and E are the west and east ends of the partition. Layout ``relK`` is the
released floorplan and gives the release's global-route figure (1,220
tracks), so the trial scripts repeat the flow. Moving slot SRAM 1 as well
(``modA``, ``modB``, ``relC``) failed: placed from scratch the accumulator
went west to x = 1,698 um and the solver to x = 3,483 um, and with the seed
802 nets had to cross slot SRAM 1's new west edge (x = 1,001 um), where the
router counts 707 tracks.

Layout ``modD`` went on through detailed routing and the two repair stages
at 8 threads:

.. code-block:: text

   nets across x = 3,859 um         706 (no SRAM there now; 703 in run fitter-modulo, seeded)
   nets across x = 4,304 um         627 (slot SRAM 2's new west edge)
   seed                             4,423 registers placed from the seed, 209 not in it
   detailed route                   0 violations, 0 antenna violations
   after detailed routing           WNS -0.056 ns, hold +0.023 ns (the router's extraction)
   shift repair                     WNS +0.994 ns, hold +0.098 ns
   func repair                      WNS +0.204 ns, hold +0.095 ns

These slacks are the flow's own, not the sign-off's, which was not run.

Peak-power window
-----------------

The modulo-schedule solver leaves the workload run's peak-power window
empty. A partition leaves its last chains to the fitter only when the
fitter can take them, and the solver then ends them in about 83 cycles,
while the partition's next event reaches its generations about 80 cycles
after its last chain word. The window therefore needs more chains queued
in the fitter. The accumulator was given a queue of jobs in front of the
solver (``2026-12-26-fitter-queue.patch`` in this folder, which holds the
modulo-schedule solver as well) and case ``fitter/peak`` was retimed for a
chain every 26 cycles (``make bench-peak``, RTL):

.. code-block:: text

   queue   small event   four partitions in generations with the fitter busy
   1       12 hits       none (run fitter-modulo)
   3       12 hits       28 cycles, no window
   4       12 hits       window of 44 cycles (284 ns), fails against 300 ns
   4       10 hits       window of 51 cycles (329 ns), passes; probe 52 of 52 cycles

The queue of four costs 53,184 um2 in synthesis (top 36,078 cells and
6,077,627 um2 with the partitions, against 33,459 cells and 6,024,442 um2
for the modulo solver alone). Laid out with slot SRAM 2 moved and the seed
(4,158 registers from the seed, 1,274 placed by their nets), global
routing stopped:

.. code-block:: text

   setup after placement    +0.226 ns
   setup after the tree     +0.292 ns
   global route             8,798 tracks over (Metal3 3,924, Metal5 3,156), stopped
   tightest area            (1713.6, 1152.0) um, 207%, beside slot SRAM 1
   nets across x = 1,861 um 681 (418 of the solver's own), slot SRAM 1's east edge
   nets across x = 4,304 um 668 (361 of the accumulator's own)

The solver was placed across slot SRAM 1 (mean x = 1,867 um) and the
accumulator across slot SRAM 2 (mean x = 4,129 um), with the job bus
between them. The fitter with its queue needs about 2,600 um of the
strip's length at the placement density, more than the 2,433 um between
the two SRAMs, so one of its units crosses an SRAM whichever way it is
placed.

Two more layouts started from the same power grid with the fitter's
registers left out of the seed (setting ``place_seed_free`` in the flow
patch), or the accumulator's alone:

.. code-block:: text

   layout  left out of the seed   placed   tree     global route
   qfree   u_fitter               +0.297   +0.337   1,618 over, passes (tightest 170% at (4334.4, 1152.0) um)
   qsol    u_fitter.u_accumulator +0.212   +0.316   21,659 over, stopped (1,733 nets across 1,562 tracks)

In ``qfree`` the accumulator went west across slot SRAM 1 (mean
x = 1,323 um, 631 nets across its east edge) and the solver east across
slot SRAM 2 (mean x = 3,740 um, 644 nets across its west edge). Detailed
routing at 8 threads left 9 shorts on Metal5 after 12 rounds (6,692
violations in the first), and the router's extraction then stopped on 18
faults, so the layout did not reach the repair stages.

Checks on the queue's RTL (``make bench``, ``make bench-fitrate``, and
``signoff run signoff/rrf_core.toml --only mutants -j 3``):

.. code-block:: text

   bench            12 of 12 runs pass, 28,967 ms; FIGURE cycles_per_event 638 (release 931)
   bench-fitrate    pass, 832 cycles an event (release 1,395; limit 1,117)
   bench-peak       pass, window 156,693 to 157,022 ns
   mutants          FAIL, 24 of 30 caught (80%, at least 85%)

The sample of 30 mutants changed with the RTL. Survivors 19, 21, 23, 25
and 97 survive in release 1.6 as well. Survivors 15 (the owner macro's
port-B BIST enable with ``scan_en`` stuck), 16 (a reset value of the owner
table's claimer register), 99 and 101 (bits of the builder's candidate
count) are new to the sample and need better tests before this RTL can
pass the sign-off.

Decision
--------

Neither patch is taken in this release. Moving slot SRAM 2 makes the
modulo-schedule solver routable, which would keep one event per 1,117
cycles for events of up to 42 fitted chains (every event at the reset
``min_hits`` of 6), but that solver then needs a queue of four jobs for the
peak-power window that the requirements define. With the fitter placed by
its nets the queue passed global routing but left 9 shorts after detailed
routing, and its RTL misses the mutant score. An event of 85 chains of 3
hits at a ``min_hits`` of 3 would still take about 2,210 cycles. The fitter-rate row of the pending
list cites this run.

Not run: the sign-off, the hand-off views, any layout of the partition,
``xcheck``, ``bench-faults``, ``bench-random`` and the equivalence proofs on
the queue's RTL.
