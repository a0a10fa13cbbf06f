Sign-off run with the new scripts
=================================

Run ``signoff-4``: a clean checkout of commit ``f0b79f3`` with an empty
``build/`` and an empty HOME, then ``make THREADS=12`` and ``make signoff
THREADS=12 SIGNOFF_RECORD=--record``, from 09:00 to 11:26 UTC on
2026-12-24. The design files, constraints, layout scripts and sign-off
configurations are those of run ``release-1.0``. The run adds the
four-state test start, the strict antenna run and the hand-off trial of
the partition and the typical corner. It took 2 hours 26 minutes, because
a clean-clone CI run and trials of the antenna run shared the machine for
its first hour.

Every layout came out as in run ``release-1.0``: ``runs/signoff.csv``,
written again by this run, is unchanged byte for byte.

.. code-block:: text

   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff-checks: xcheck passes
   signoff-checks: build-budget FAILS
   signoff-checks: antenna-strict FAILS
   signoff-checks: antenna-strict-selftest FAILS
   signoff-checks: flat-timing passes
   signoff-checks: handoff-trial passes

Mutants are 27 of 30 at the partition and 26 of 30 at the top, as before.
Every script passed except the listed builder budget and the two antenna
targets. Those failed on their own fault, not on the layout: the deck
takes a relative report path from the layout's folder, so it wrote no
report and the run stopped on the missing file, as a check that cannot run
must:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: /var/cache/rrf-release/flow/rrf_partition//build/checks/antenna/rrf_partition.lyrdb (errno=2) in ReportDatabase::save
   antenna: build/checks/antenna/rrf_partition.lyrdb is missing

The trials before had been run with an absolute folder. Commit ``4a9e440``
gives the deck an absolute path. Both targets at that commit then ran on
this run's GDS files (``make antenna-strict`` and ``make
antenna-strict-selftest`` with the layouts named by their paths):

.. code-block:: text

   antenna: 31 categories, 0 items in /var/cache/rrf-release/checks/antenna/rrf_partition.lyrdb
   ANTENNA PASS
   antenna: 31 categories, 0 items in /var/cache/rrf-release/checks/antenna/rrf_core.lyrdb
   ANTENNA PASS
   strip: removed 687 instances of sg13g2_antennanp from rrf_core
   PASS: the strict deck found the nets without diodes, as it must

Not run: a whole ``make signoff`` at ``4a9e440``. The commits after it
change only documents and run records.
