Sign-off of release 1.5
=======================

Run ``signoff-12``: a clean checkout of commit ``a7fb5f5`` beside the
project's other checkouts, so that the lock check reads the lock, with an
empty ``build/`` and an empty HOME, then ``make THREADS=12`` (08:23 to
08:32 UTC on 2026-12-26) and ``make signoff THREADS=12
SIGNOFF_RECORD=--record`` (08:32 to 10:53). ``runs/signoff.csv`` is written
by this run. The RTL, the testbench and the partition's layout are those of
release 1.4; the partition's final DEF is the same, byte for byte, as that
of run ``signoff-10``.

.. code-block:: text

   run signoff-12, commit a7fb5f5
   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
       slack setup/func/slow   0.049116 ns, u_fitter.u_solver.step[1] to u_fitter.u_solver.u_multiplier.op_a[27]
       slack setup/shift/slow  0.043922 ns, scan_en to u_part2/scan_en
       slack hold/func/fast    0.079882 ns, u_evbuf.u_east2.stage_q[37] to u_evbuf.g_slot[3].u_slot.u_macro/A_DIN[19]
       ir drop/VDD 0.40508 % (at most 0.6), drop/VSS 0.36017 %
   signoff-checks: every project script and its self-test passes
   POWER TARGETS PASS
       rrf_core VSS Metal1 0.161 mA in 0.44 um, 36.5% of the limit at (807.9, 1266.3)
       rrf_core VDD Metal1 0.143 mA in 0.44 um, 32.5% of the limit at (2919.0, 1262.5)

Cause
-----

In release 1.4 the top's worst supply segment was a VDD Metal1 rail beside
the west tap, at 83.5% of the LEF's limit against the specification's 70%
(run ``signoff-11``). Each VSS tap's stub crosses the north VDD TopMetal2
strap, which is opened 5 um either side of it. The grid script bridged an
opening on TopMetal1 only where no VSS TopMetal1 strap lay under the stub,
and with every VSS tap 40 um east of its VDD tap that held at the east tap
alone. At the other four, the VDD TopMetal1 strap beside the opening lost
its vias to the north strap, and the north rows' rails beside it carried
the current of that strap's cells.

Fix
---

The grid script now places each VSS tap at least 40 um east of its VDD tap
and moves it further east, in 0.5 um steps up to one TopMetal1 pitch
(65 um), to where the opening lies between two VSS straps with the most
room for the bridge's vias. Every opening is then bridged with four vias:

.. code-block:: text

   VDD strap bridged on TopMetal1 at x 611.9 to 667.9 um, 4 vias
   VDD strap bridged on TopMetal1 at x 1781.9 to 1837.9 um, 4 vias
   VDD strap bridged on TopMetal1 at x 2886.9 to 2942.9 um, 4 vias
   VDD strap bridged on TopMetal1 at x 4056.9 to 4112.9 um, 4 vias
   VDD strap bridged on TopMetal1 at x 5161.9 to 5217.9 um, 4 vias
   VSS taps at x 639.87 1810.115 2914.86 4085.105 5189.85 um on the north edge

The VSS taps stand 0.112 to 0.908 of the width, within the floorplan
check's band of 0.02 round each tenth. The check had rounded each share
to two places before comparing, so the tap at 0.3165 read 0.32 and failed;
it now compares the share itself (and failed on a tap moved to 0.351). The
sign-off's VSS feed points follow the taps.

The bridges changed the placer's routing estimate at the north edge, and
the top's placement moved although the netlist did not. At a density of
0.60 global routing then stopped beside slot SRAM 2 (211% of the capacity
at its tightest, 852 tracks over), in a clean checkout of commit
``ffbb6bd`` at 12 threads. Trials from its power grid at 4 threads followed:

======  ===================================  =========================================
Trial   Change                               Global route
======  ===================================  =========================================
first   five bridges, density 0.60           stopped, tightest 211% at (4118, 1166) um
e61     five bridges, density 0.61           stopped
e3      the west bridge alone, density 0.60  stopped
e59     five bridges, density 0.59           passed, 1,384 tracks over the adjusted capacity, none over the free tracks
======  ===================================  =========================================

The release takes 0.59. The top routed with 0 violations, and its last
repair stage read WNS +0.051 ns on the corner extraction (release 1.4:
+0.136 ns).

Before and after
----------------

==========================================  ===================  ===================
Figure                                      release 1.4 (s-11)   release 1.5 (s-12)
==========================================  ===================  ===================
worst top supply segment (1.25x)            83.5%                36.5%
top drop VDD / VSS (workload's power)       0.531% / 0.376%      0.405% / 0.360%
levels' drops added at 1.25x                1.238%               1.081%
flat drop VDD / VSS at 1.25x                1.150% / 0.933%      0.983% / 0.925%
top setup func / shift at slow              +0.143 / +0.249 ns   +0.049 / +0.044 ns
top hold at fast                            +0.084 ns            +0.080 ns
flat func setup at slow                     +0.143 ns            +0.049 ns
top power at the peak workload              236.2 mW             237.4 mW
strip utilization (check-floorplan)         54.6%                54.8%
mean clk arrival at top registers, slow     2.270 ns             2.116 ns
worst pitch-stage path                      +0.516 ns            +0.457 ns
top mutants, control                        26 of 30, 18 of 20   26 of 30, 18 of 20
==========================================  ===================  ===================

The top's setup margins are smaller. The func path runs from the solver's
step counter to a multiplier operand register, and the shift path is the
scan enable's net to partition 2's pin, 24 ns after its input delay.

Not run or not met
------------------

The fitter rate stays a listed miss. The strip's and the partitions'
utilization rows stand. The trials ran at 4 threads and were judged at
global route only; the release was laid out once at 12 threads.
