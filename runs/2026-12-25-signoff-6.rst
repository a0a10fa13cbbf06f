Sign-off of release 1.2
=======================

Run ``signoff-6``: a clean checkout of commit ``2bf28bd`` with an empty
``build/`` and an empty HOME, then ``make THREADS=12`` and ``make signoff
THREADS=12 SIGNOFF_RECORD=--record``, from 01:43 to 04:35 UTC on
2026-12-25, with a clean-clone CI run beside it for its first 35 minutes
(passed). It signs off both levels in the outline of run ``outline-4-5``,
with the RTL of release 1.1. ``runs/signoff.csv`` is written by this run.
A second sign-off of the top, without ``--record``, ran beside it on the
same build from 02:52 to 03:55; its figures are the same, and it failed only
the ``record`` check, which compares with the figures of release 1.1.

.. code-block:: text

   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff-checks: equiv, scan-shift, bist-netlist, route-check pass
   signoff-checks: xcheck, xcheck-netlist, bench-random, bench-faults and their self-tests pass
   signoff-checks: build-budget, check-floorplan (one item listed), pitch-paths pass
   signoff-checks: antenna-strict and antenna-strict-selftest pass
   signoff-checks: flat-timing FAILS
   signoff-checks: flat-timing-selftest, power-targets, layout-figures, flat-drop, power-reports,
                   handoff, handoff-trial and their self-tests pass
   signoff rc=2

Release 1.1 against release 1.2
-------------------------------

=====================================  ============================  ============================
Figure                                 Release 1.1 (run signoff-5)   Release 1.2 (this run)
=====================================  ============================  ============================
die                                    5,359.68 by 1,315.44 um       5,718.72 by 1,273.86 um
die area                               7.050 mm2                     7.285 mm2
aspect                                 4.07 to 1                     4.49 to 1
partition                              1,309.92 by 1,024.38 um       1,399.68 by 1,016.82 um
partition utilization                  67.4% (listed)                63.1% (listed)
strip utilization                      50.4% (listed)                55.1% (listed)
strip height                           275 um                        240 um
partition setup, func, slow            +0.144 ns                     +0.188 ns
partition hold, fast                   +0.092 ns                     +0.084 ns
top setup, func, slow                  +0.169 ns                     +0.042 ns
top hold, fast                         +0.079 ns                     +0.083 ns
partition drop, VDD and VSS            0.361%, 0.513%                0.386%, 0.353%
top drop, VDD and VSS                  0.416%, 0.396%                0.459%, 0.324%
flat drop at 1.25 times, VDD and VSS   0.925%, 0.917%                1.008%, 0.815%
worst supply segment, share of limit   partition 32.7%, top 28.6%    partition 31.1%, top 54.4%
power, workload                        partition 41.82 mW,           partition 41.92 mW,
                                       top 208.1 mW                  top 209.9 mW
wire length                            partition 2.436 m, top 3.589 m  partition 2.294 m, top 4.246 m
=====================================  ============================  ============================

The partition's six SRAMs now sit in two rows of three along the south
edge, and its wire is 6% shorter. The top's wire is 18% longer: the strip
is 7% longer and 35 um lower, and its buses run the longer partition
pitch. The top's setup margin fell to +0.042 ns. Its worst path is the
wire from ``scan_in[18]`` on the west edge to partition 3's scan input
(``partition_antenna_653/A``), 5.5 mm away, which in ``func`` is bounded
to one clock period like an asynchronous pin. The flow's extraction read
that layout +0.331 ns in ``func`` after its repairs; the sign-off's slow
corner adds 12% capacitance and 5% OCV on a wire of that length.

Every own script passed but flat timing. Their figures:

.. code-block:: text

   flat: func at fast: setup WNS 1.8883 ns, hold WNS 0.0833 ns (181 s)
   flat: func at slow: setup WNS -0.7715 ns, hold WNS 0.2658 ns (191 s)
   flat: shift at fast: setup WNS 4.6166 ns, hold WNS 0.0833 ns (187 s)
   flat: shift at slow: setup WNS 4.3793 ns, hold WNS 0.2658 ns (185 s)
   func slow setup u_part3 in  -0.7715  scan_in[18] -> u_part3/stat_cycles_q[7]$_SDFFE_PP0P_/SCD
   total drop at 1.25 times: rrf_partition 0.482% + rrf_core 0.574% = 1.056% (limit 2.0%)
   VDD: worst drop 12.10 mV = 1.008%
   VSS: worst drop 9.78 mV = 0.815%
   ok    utilization near 62% 63.1% (cells 573506 um2, SRAMs 304963 um2)
   listed utilization near 62% 55.1% (cells 652119 um2, SRAMs 197954 um2)
   ok    strip of 4.4 to 4.6 to 1 4.49 to 1
   strip: removed 704 instances of sg13g2_antennanp from rrf_core
   antenna: 247 categories, 216 items in build/checks/antenna/rrf_core_bare.lyrdb
   bist: done after 42 polls, about 2682 cycles; fail bit 0
   pitch stages: worst stage-to-stage path +0.660 ns (g_stats[0] over partition 1 into u_regs)

Flat timing fails on the scan input's wire. In ``func`` the top's
constraints bound every path from a scan input to one clock period, as
for an asynchronous pin, and each level times its own part: the top's
sign-off to the partition's pin (+0.042 ns), the partition's from its pin
with its own input budget. Flat, the path runs from the west edge to a
scan flop of partition 3 at the east end and needs 7.22 ns. It carries
no data in ``func`` (the scan enable is held at 0), and in ``shift`` it
meets with +4.379 ns. The fix is a budget for the scan inputs in ``func``
that both levels share, or repeaters on that wire, and then a new layout
and sign-off; neither was done in this run. The miss is listed as
``rrf_core.flat_timing``.

The worst supply segment at 1.25 times is a VDD Metal1 rail beside the
west tap in the top (54.4% of its limit), where the north VDD strap is
opened at the VSS stub and not bridged (review R25). The hand-off trial
gives the top's worst slack of each path group to 1 ps at every mode and
corner and every endpoint to 8 ps, now that the top reads the partition's
corner views.

Not run or not shown
--------------------

The sign-off's ``rtl`` check rests 68 of the partition's 14,722 compare
points and 76 of the top's 15,068 on 20,000 random cycles rather than a
proof. ``make equiv`` proves both levels' final netlists equal to their
RTL and passes. The surviving mutants are the same as in release 1.1 and
stay argued (run ``mutant-proofs``).
