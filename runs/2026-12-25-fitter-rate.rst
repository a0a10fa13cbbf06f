Fitter rate against the sustained event rate
============================================

Run ``fitter-rate``: ``make bench-fitrate`` with the files of commit
``04d4244`` on 2026-12-25, and a synthesis of ``rrf_fit_solver`` alone
(the fitter's RTL of release 1.2, unchanged since) with the kit's slow
library and its technology LEF, a 6.45 ns clock and 4 threads, in a scratch
folder outside the build.

The requirements ask the core to sustain one event per (3,444 +
4,096/COLUMNS)/4 cycles for every event, 1,117 at 4 columns. The bench run
``fitrate`` sends 32 copies of an event of 24 rings of 10 hits (radius 44,
centred in the 24 sectors with an even sector sum in rows 0 to 5) with
``hit_valid`` and ``ring_ready`` always high, checks every record against
the model and measures the interval between first records over five whole
rounds of four events.

.. code-block:: text

   bench: fitrate      FAIL
   FIGURE fitrate_cycles_per_event 1395
   limit (3,444 + 4,096 / 4) / 4 = 1,117

Cause: the solver runs one chain at a time on a fixed schedule of 57 steps
and takes a new job only when it is idle, so the fitter finishes at most one
chain every 58 cycles, 1,392 cycles for 24 chains. Each partition's own
``CYCLESk`` reads about 3,300 for this event, so the partitions alone would
allow one event per about 829 cycles. An event of 256 hits can hold 85
chains of 3 hits at a ``min_hits`` of 3, or 42 of 6 at the reset value of 6,
so the sustained rate needs a chain about every 13 cycles.

.. code-block:: text

   rrf_fit_solver alone   13,633 cells, 1,474 registers, 190,491 um2
   top strip, run signoff-6   652,119 um2 of cells and 197,954 um2 of slot SRAMs in 1,542,800 um2 of free area (55.1%)
   die, run signoff-6         7,284,858 um2 against the goal of 7,300,000 um2

A chain every 13 cycles needs about 4.5 times the solver's multiply and
divide throughput: about three multipliers of 46 by 20 bits kept busy
every cycle, two dividers, and the state of five chains in flight. Five
copies of the present solver would add about 760,000 um2 to a strip that
has 693,000 um2 left, and even a second copy would take the strip to
about 67%, above the 62% at which it did not route (run ``outline-4-5``). The die-area goal leaves 15,000 um2. The fitter is
therefore left as it is, and the miss is listed as ``rrf_core.fitter_rate``
in the pending list. ``make bench-fitrate`` stays in the tree as a failing
run and is not part of the sign-off's or the integration tests' runs.

Not run: no other fitter design was written or sized.
