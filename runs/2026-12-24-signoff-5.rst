Sign-off with the second candidate lane
=======================================

Run ``signoff-5``: a clean checkout of commit ``32299c8`` with an empty
``build/`` and an empty HOME, then ``make THREADS=12`` and ``make signoff
THREADS=12 SIGNOFF_RECORD=--record``, from 15:45 to 18:02 UTC on
2026-12-24, with a clean-clone CI run beside it for its first 25 minutes.
It signs off the builder with two candidates a cycle (run ``two-lanes``),
the partition in its frozen outline and the top laid out again with the
partition's new views. ``runs/signoff.csv`` is written by this run.

.. code-block:: text

   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff-checks: equiv, scan-shift, bist-netlist, route-check pass
   signoff-checks: xcheck, xcheck-netlist, bench-random, bench-faults and their self-tests pass
   signoff-checks: build-budget passes
   signoff-checks: check-floorplan passes (three items listed)
   signoff-checks: antenna-strict and antenna-strict-selftest pass
   signoff-checks: flat-timing, power-targets, layout-figures, flat-drop, power-reports,
                   handoff, handoff-trial and their self-tests pass

Figures
-------

=====================================  ===================  ===================
Figure                                 Release 1.0          This run
=====================================  ===================  ===================
partition setup, func, slow            +0.074 ns            +0.144 ns
partition hold, func, fast             +0.091 ns            +0.092 ns
top setup, func, slow                  +0.158 ns            +0.169 ns
top hold, fast                         +0.076 ns            +0.079 ns
partition cells (synthesis)            28,250               32,893
partition utilization                  62.5%                67.4% (listed)
partition power, workload              40.72 mW             41.82 mW
partition drop, VDD and VSS            0.342%, 0.480%       0.361%, 0.513%
partition lines and branches covered   98.6%, 96.85%        98.7%, 97.3%
partition mutants                      27 of 30             26 of 30
top mutants                            26 of 30             26 of 30
=====================================  ===================  ===================

Every own script passed. Their figures:

.. code-block:: text

   flat: func at slow: setup WNS 0.1437 ns, hold WNS 0.2514 ns (170 s)
   flat: func at fast: setup WNS 1.8713 ns, hold WNS 0.0786 ns (172 s)
   total drop at 1.25 times: rrf_partition 0.641% + rrf_core 0.521% = 1.162% (limit 2.0%)
   VDD: worst drop 11.10 mV = 0.925%
   VSS: worst drop 11.00 mV = 0.917%
   listed utilization near 62% 67.4% (cells 578260 um2, SRAMs 304963 um2)
   listed utilization near 62% 50.4% (cells 626966 um2, SRAMs 197954 um2)
   strip: removed 669 instances of sg13g2_antennanp from rrf_core
   antenna: 245 categories, 214 items in build/checks/antenna/rrf_core_bare.lyrdb
   bist: done after 42 polls, about 2682 cycles; fail bit 0

The worst supply segment at 1.25 times is a Metal1 rail at 32.7% of its
limit in the partition and 28.6% in the top. The hand-off trial gives the
partition's sign-off to 2 ps at every endpoint; the top's worst slack of
each path group agrees within 6 ps except the scan outputs' setup in
``func`` at the slow corner (+0.304 ns against +0.394 ns), and single
endpoints through the partitions' pins differ by up to 0.153 ns, from the
corner parasitics of the partition's hand-off views.

Mutants
-------

The partition's draw changed with its RTL. It catches 26 of 30 (86.7%)
and 17 of 20 in the control logic (85%), both at or above the bar. No
survivor was proved equivalent by a tool; the arguments below were worked
by reading the RTL.

* 21, 27 and 91: the degree counter of a hit that no event of the bench
  reaches as a partial last group (hits 224, 230 and 250). 21 drops the
  reset's clock enable of hit 250's counter, which every build clears
  before use; 27 and 91 write back, or skip writing back, the anchor
  degree of a column beyond the last group's anchors or of a lone last
  anchor whose degree did not change in its group. None of them changes a
  degree that a later step reads.
* 26: the reset value of a comparator's stage register, whose valid bit
  resets to 0, so the value is never used.
* 31: a range-end lookup for events of at most four hits. The lookup lands
  in the end of range A, which then still starts at or beyond the last
  hit, so the range stays empty.
* 96: the partition's generation count at its pins, which the top does not
  read.
* 97: the coordinate macro's write enable in the extraction phase, which
  the loader holds low there anyway.

The top catches 26 of 30 (86.7%) and 18 of 20 in the control logic (90%).
It keeps its survivors of release 1.0 (20, 23, 24 and 26). Its two control
survivors are 96, the scan enable held at its functional value in a
macro's enable gate, which only a scan test sees, and 97 in a partition's
builder: bit 1 of the tail counter's increment inverted gives the count 1,
0, 3, 6, 5, 4, 7, which reaches the tail's tests at 1, 3 and 7 in the same
cycles as 1, 2, ..., 7 does.

Not run or not shown
--------------------

The sign-off's ``rtl`` check rests 69 of the partition's 14,722 compare
points (the comparators' sums of squares) and 76 of the top's 15,068 on
20,000 random cycles rather than a proof. ``make equiv`` proves both
levels' final netlists equal to their RTL and passes.
