Sign-off of release 1.6
=======================

Run ``signoff-13``: a clean checkout of commit ``ef98a61`` beside the
project's other checkouts, so that the lock check reads the lock, with an
empty ``build/`` and an empty HOME, then ``make THREADS=12`` (14:44 to
14:48 UTC on 2026-12-26) and ``make signoff THREADS=12
SIGNOFF_RECORD=--record`` (14:48 to 18:01). ``runs/signoff.csv`` is
written by this run. Other runs shared the machine for most of it, so its
length says little. The partition's layout is that of release 1.3, byte
for byte; the top's RTL holds the BIST start mend and its first placement
starts from release 1.5's register places (run ``start-reset``).

.. code-block:: text

   run signoff-13, commit ef98a61
   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
       slack setup/func/slow   0.038557 ns, u_fitter.u_solver.u_divider.quotient_x[0] to u_fitter.u_solver.u_multiplier.op_a[15]
       slack setup/shift/slow  0.1487 ns, scan_en to u_part2/scan_en
       slack hold/func/fast    0.082686 ns, u_evbuf.u_west2.stage_q[41] to u_evbuf.g_slot[0].u_slot.u_macro/A_DIN[23]
       ir drop/VDD 0.40525 % (at most 0.6), drop/VSS 0.353 %
       mutants 26 of 30 (2 others proved equivalent), control 18 of 20
   POWER TARGETS PASS
       rrf_core VDD Metal1 0.200 mA in 0.44 um, 45.5% of the limit at (2918.5, 1262.5)
       total drop at 1.25 times: rrf_partition 0.575% + rrf_core 0.507% = 1.081% (limit 2.0%)

Before and after
----------------

==========================================  ===================  ===================
Figure                                      release 1.5 (s-12)   release 1.6 (s-13)
==========================================  ===================  ===================
top setup func / shift at slow              +0.049 / +0.044 ns   +0.039 / +0.149 ns
top hold at fast                            +0.080 ns            +0.083 ns
flat func setup at slow / fast              +0.049 / +1.821 ns   +0.039 / +1.892 ns
flat shift setup at slow                    +0.107 ns            +0.224 ns
top drop VDD / VSS (workload's power)       0.405% / 0.360%      0.405% / 0.353%
worst top supply segment (1.25x)            36.5%                45.5%
top power at the peak workload              237.4 mW             237.3 mW
top cells (synthesized, logic)              31,993 / 30,278      32,019 / 30,475
strip utilization (check-floorplan)         54.8%                54.9%
mean clk arrival at top registers, slow     2.116 ns             2.098 ns
worst pitch-stage path                      +0.457 ns            +0.470 ns
antenna items without the top's diodes      278 (708 diodes)     202 (694 diodes)
top mutants, control                        26 of 30, 18 of 20   26 of 30, 18 of 20
==========================================  ===================  ===================

The worst func path of the top now runs from the solver's divider
quotient into a multiplier operand register, 39 ps inside the clock. The
worst supply segment moved to a VDD Metal1 rail near the centre tap and
stays under the specification's 70%. The top's surviving mutants are the
same six changes as in release 1.5, renumbered by the new RTL (1.5's 25 and
26 are now 23 and 25).

Not run or not met
------------------

The fitter rate stays a listed miss. The strip's and the partitions'
utilization rows stand.
