Runs
====

Each row is one run of the flow at full size. Slack is setup at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, after the
placement-stage repair; hold is not judged before the clock tree. Area is
the die. The records below give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - place-c16
     - partition
     - placement
     - +0.258
     - 0
     - not run
     - not run
     - not run
     - 1.624
   * - place-c16
     - top
     - placement
     - +0.301
     - 0
     - not run
     - not run
     - not run
     - 7.800
   * - sizing
     - partition
     - synthesis at 2 to 16 columns
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.727 to 0.889 (cells and macros)
   * - place-c4
     - partition
     - placement
     - +0.217
     - 0
     - not run
     - not run
     - not run
     - 1.342
   * - place-c4
     - top
     - placement
     - +0.308
     - 0
     - not run
     - not run
     - not run
     - 6.686
   * - route
     - partition
     - GDS
     - +0.139 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 1.342
   * - route
     - top
     - global route (overflow)
     - +0.360 (tree)
     - 0
     - +0.100 (tree)
     - 40,663 tracks
     - not run
     - 6.686
   * - top-strip
     - top
     - detailed route, fill
     - +0.489 (extracted)
     - 0
     - +0.094 (extracted)
     - 0
     - 0
     - 7.010
   * - pitch-stages
     - top
     - GDS
     - +0.402 (flow, extracted)
     - 0
     - +0.086 (flow, extracted)
     - 0
     - 0
     - 7.050
   * - signoff
     - partition
     - sign-off, all checks
     - +0.139 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 1.342
   * - signoff
     - top
     - sign-off, all checks
     - met (sign-off, 42 of 42)
     - 0
     - met (sign-off)
     - 0
     - not finished
     - 7.050
   * - signoff-2
     - partition
     - sign-off, all checks (SIGNOFF PASS)
     - +0.139 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 1.342
   * - signoff-2
     - top
     - sign-off, all checks (SIGNOFF OPEN, mutants)
     - +0.078 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 7.050
   * - flat-drop
     - both, flat
     - drop analysis at 1.25 times power
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7.050 (VDD 1.017%, VSS 0.823%)
   * - em-rail
     - top
     - GDS, sign-off slack, electrical, routing, power, ir, grid and drc
     - +0.199 (sign-off)
     - 0
     - +0.069 (sign-off)
     - not read
     - 0
     - 7.050 (Metal1 27.9% of its limit; flat VDD 0.925%, VSS 0.823%)
   * - closure (trial 6)
     - top
     - detailed routing, stopped
     - not run
     - not run
     - not run
     - 1,695 tracks, allowed
     - 459 after 8 passes
     - 7.050
   * - closure (trial 9)
     - both
     - sign-off slack and electrical
     - +0.074 / +0.158
     - 0
     - +0.091 / +0.076
     - 0
     - 0
     - 1.342 / 7.050
   * - signoff-3
     - both
     - full sign-off at ``5ed2924``; partition SIGNOFF PASS, top SIGNOFF OPEN (mutants 25 of 30)
     - +0.074 / +0.158
     - 0
     - +0.091 / +0.076
     - 0
     - 0
     - 1.342 / 7.050
   * - release-1.0
     - partition
     - full sign-off at ``7c40784``, SIGNOFF PASS
     - +0.074
     - 0
     - +0.091
     - 0
     - 0
     - 1.342
   * - release-1.0
     - top
     - full sign-off at ``7c40784``, SIGNOFF PASS
     - +0.158
     - 0
     - +0.076
     - 0
     - 0
     - 7.050
   * - signoff-4
     - both
     - full sign-off at ``f0b79f3``, SIGNOFF PASS at both levels, layouts as in release-1.0
     - +0.074 / +0.158
     - 0
     - +0.091 / +0.076
     - 0
     - 0
     - 1.342 / 7.050
   * - two-lanes
     - both
     - slack and electrical sign-off of the layouts with the second candidate lane
     - +0.036 / -0.066, then +0.144 / +0.169
     - -0.066 at the top, then 0
     - +0.090 / +0.077, then +0.092 / +0.079
     - 0
     - not run
     - 1.446 / not recorded, then 1.342 / 7.050
   * - signoff-5
     - both
     - full sign-off at ``32299c8``, SIGNOFF PASS at both levels
     - +0.144 / +0.169
     - 0
     - +0.092 / +0.079
     - 0
     - 0
     - 1.342 / 7.050
   * - outline-4-5
     - partition
     - GDS in the new outline (two rows of three SRAMs), slack to goals sign-off
     - +0.188 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 216 at 62%, 555 in the final outline
     - 0
     - 1.423
   * - outline-4-5
     - top
     - strip at 62% (196 um): global route; regions in data-flow order: global route; 220 to 265 um: global route or GDS; 240 um: GDS, slack sign-off
     - +0.048 (sign-off, 240 um)
     - 0
     - +0.059 (sign-off, 240 um)
     - 21,691 at 196 um, 629,136 with regions, 1,450 at 235 um (stopped), 1,493 at 240 um
     - 0
     - 7.285
   * - signoff-6
     - both
     - full sign-off at ``2bf28bd``, SIGNOFF PASS at both levels, flat timing misses
     - +0.188 / +0.042 (flat -0.771)
     - 0 (flat -0.975)
     - +0.084 / +0.083
     - 555 / 1,761
     - 0
     - 1.423 / 7.285
   * - trial layouts (signoff-7)
     - top
     - release 1.3's files at placement density 0.65, with a density cap below the inner slot SRAMs, with the fitter in one region (0.6 and 0.7), with routability-driven placement, at density 0.60; then the corner-extraction repair stage
     - -0.034 before the new stage, +0.057 after (sign-off, partial)
     - -0.045, then 0
     - +0.082 (sign-off, partial)
     - 13,862 / not reached / 353,646 / 278,120 / 13,862 / 743
     - 0
     - 7.285
   * - signoff-7
     - both
     - full sign-off at ``3ca0b13``; lock fails at both levels (two locked testbench files changed), top mutants 80%
     - +0.194 / +0.057 (flat +0.057)
     - 0
     - +0.091 / +0.082
     - 743 at the top
     - 0
     - 1.423 / 7.285
   * - signoff-8
     - both
     - full sign-off at ``fb66c92`` on the layouts of signoff-7; SIGNOFF PASS for the partition, top mutants 83.3%
     - +0.194 / +0.057
     - 0
     - +0.091 / +0.082
     - as signoff-7
     - 0
     - 1.423 / 7.285
   * - signoff-9
     - both
     - full sign-off at ``dd97223`` on the layouts of signoff-7; SIGNOFF PASS at both levels
     - +0.194 / +0.057
     - 0
     - +0.091 / +0.082
     - as signoff-7
     - 0
     - 1.423 / 7.285
   * - fitter-pipeline
     - top
     - RTL trial of a solver in three stages (a chain every 25 cycles), from synthesis to global route: strip at 62% (247.6 um, die above the goal), at 240 um with density 0.70 routability-driven, at 240 um with density 0.70
     - +0.000 (placement, third trial)
     - 0
     - not judged
     - 1,973 / 6,856 / 6,007 (all stopped)
     - not run
     - 7.328 / 7.285 / 7.285
   * - trial layouts (signoff-10)
     - top
     - release 1.4's netlist with release 1.3's settings, at densities 0.58 and 0.56, with fences and spans for the accumulator and register block, with no cells below the slot SRAMs, with narrower or sparser slot SRAM straps, and with the register block's span and 2 um straps
     - +0.257 (global route, last trial)
     - 0
     - +0.100 (global route, last trial)
     - 1,050 / 1,561 / 945 / not reached / 91,827 / 2,565 / 621 / 689 / 1,079 / 1,594 / 1,061
     - 518 (2 um straps alone) / 0 (last trial)
     - 7.285
   * - signoff-10
     - both
     - layouts of ``9375347`` in a clean checkout, both levels to GDS; partition signed off, the top's sign-off stopped for the new tests
     - +0.194 / +0.136 (flow, corner extraction)
     - 0
     - +0.091 / +0.082 (flow)
     - 1,061 at the top
     - 0
     - 1.423 / 7.285
   * - signoff-11
     - both
     - full sign-off at ``8611c8b`` on the layouts of signoff-10; SIGNOFF PASS at both levels
     - +0.194 / +0.143 (flat +0.143)
     - 0
     - +0.091 / +0.084
     - as signoff-10
     - 0
     - 1.423 / 7.285
   * - fitter-modulo
     - top
     - RTL trial of a solver on a modulo schedule (a chain every 26 cycles, one multiplier), from synthesis to global route with release 1.4's settings: three versions of the RTL
     - -0.198 / +0.228 / +0.216 (placement)
     - not judged
     - not judged
     - 984 / 52,620 / 3,052 (all stopped)
     - not run
     - 7.285
   * - tap trials (signoff-12)
     - top
     - release 1.4's netlist with every VSS tap placed for a bridge: density 0.60 (five bridges, a clean checkout at 12 threads), then from the power grid to global route at 4 threads 0.61, 0.60 with the west bridge alone, and 0.59
     - +0.433 (global route, 0.59)
     - 0
     - +0.101 (global route, 0.59)
     - 852 (stopped) / stopped / stopped / 1,384
     - not run
     - 7.285
   * - signoff-12
     - both
     - clean checkout of ``a7fb5f5``, both levels to GDS and the full sign-off; SIGNOFF PASS at both levels, every project script passes but bench-fitrate
     - +0.194 / +0.049 (flat +0.049)
     - 0
     - +0.091 / +0.080
     - 1,384 at the top
     - 0
     - 1.423 / 7.285

Records
-------
   * - start-reset
     - top
     - RTL of the BIST start mend, from the power grid to global route: placed from scratch, and eleven trials of units held in spans (4 threads)
     - +0.087 (from scratch; trials -6.342 to +0.202)
     - not judged
     - not judged
     - 17,725 (stopped); trials 12,609 to 370,797 (all stopped)
     - not run
     - 7.285
   * - seeded placement (start-reset)
     - top
     - first placement started from release 1.5's register places, with the release RTL and with the mend, to GDS (4 threads)
     - +0.267 / +0.039
     - 0 / 0
     - not judged
     - 609 / 1,220
     - 0 / 0 router violations
     - 7.285
   * - fitter-modulo, seeded
     - top
     - the modulo-schedule solver again, first placement seeded from release 1.5's register places, to global route (4 threads)
     - +0.223
     - not judged
     - not judged
     - 3,130 (stopped)
     - not run
     - 7.285
   * - slot-move
     - top
     - slot SRAM 2 moved to the west end of partition 3 (and slot SRAM 1 to the east end of partition 0), release and modulo-solver netlists, first placement seeded or not, to global route (4 threads); modD and qfree (the solver with a queue of four jobs, fitter placed by its nets) on to detailed routing (8 threads)
     - +0.184 (release), +0.251 (modD), +0.297 (qfree); others -1.847 to +0.226
     - 0 (modD after repair, +0.204)
     - +0.095 (modD after repair)
     - 976 (release), 1,237 (modD), 1,618 (qfree); 3,559 to 21,659 in the other four (stopped)
     - 0 router violations (modD), 9 shorts (qfree)
     - 7.285
   * - signoff-13
     - both
     - clean checkout of ``ef98a61``, both levels to GDS and the full sign-off; SIGNOFF PASS at both levels, every project script passes but bench-fitrate
     - +0.194 / +0.039 (flat +0.039)
     - 0
     - +0.091 / +0.083
     - 1,220 at the top
     - 0
     - 1.423 / 7.285

.. toctree::

   2026-12-22-place-c16
   2026-12-22-sizing
   2026-12-22-place-c4
   2026-12-22-scan-enable
   2026-12-22-route
   2026-12-22-mutants
   2026-12-23-top-strip
   2026-12-23-pitch-stages
   2026-12-23-signoff
   2026-12-23-signoff-2
   2026-12-23-flat-drop
   2026-12-23-xcheck
   2026-12-23-handoff-trial
   2026-12-23-em-rail
   2026-12-23-power-reports
   2026-12-23-closure
   2026-12-24-release
   2026-12-24-builder-bound
   2026-12-24-handoff-levels
   2026-12-24-antenna-strict
   2026-12-24-signoff-4
   2026-12-24-two-lanes
   2026-12-24-signoff-5
   2026-12-25-outline-4-5
   2026-12-25-mutant-proofs
   2026-12-25-signoff-6
   2026-12-25-fitter-rate
   2026-12-25-signoff-7
   2026-12-25-fitter-pipeline
   2026-12-26-signoff-11
   2026-12-26-fitter-modulo
   2026-12-26-signoff-12
   2026-12-26-start-reset
   2026-12-26-signoff-13
   2026-12-26-slot-move
