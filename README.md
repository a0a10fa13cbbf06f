# Ashuelot-RRF

Ashuelot-RRF is the ring-finding core of a RICH trigger processor in IHP
SG13G2 at 155 MHz. It takes events of up to 256 hits on a 32-bit
valid/ready stream, finds closed chains of hits in four identical
ring-finder partitions (`rrf_partition`, hardened once and placed four
times), fits a circle to each chain in one shared fitter and sends 64-bit
ring records south. Configuration and counters sit on an AHB-Lite slave;
memory BIST over all 28 SRAMs and full scan are reached through an
IEEE 1149.1 TAP. The top level is `rrf_core`.

![Floorplan of the top: the strip of top-level logic along the north edge above the four partitions, with the four slot SRAMs, the fitter, the AHB-Lite slave, the TAP and the ten supply taps](doc/images/rrf_core_floorplan.png)

The floorplan is drawn from the top's final DEF by `flow/floorplan_picture.py`
(`make floorplan-picture`, which writes the picture into `doc/images/`): each
cell of the strip takes the colour of the unit whose registers it serves, and
the grey boxes inside the partitions are their six SRAMs.

This is **release 1.1** (tag `v1.1`). The partition `rrf_partition` and
the top `rrf_core` each give **SIGNOFF PASS**, and every project check
passes. The neighbour builder now tests two candidates a cycle, which
builds every event within 4,096 neighbour pairs inside the cycle budget.
Three of the specification's floorplan targets are not met and stay listed
in `signoff/pending` with their figures and causes: the strip's
utilization, the die's aspect ratio and the partition's utilization in its
frozen outline.

## Targets and results

Every figure below comes from run `signoff-5` of 2026-12-24: `make` and
`make signoff SIGNOFF_RECORD=--record` in a clean checkout of commit
`32299c8` with an empty `build/` and an empty HOME, at 12 threads, recorded
in `runs/signoff.csv` and `runs/2026-12-24-signoff-5.rst`. The commits
after `32299c8` change only documents and run records. Slack is the
sign-off command's, with its own extraction and 5% OCV.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 155 MHz (6.45 ns) at slow, 1.08 V, 125 C, OCV | partition +0.144 ns, top +0.169 ns (func, slow); shift +18.295 ns and +4.367 ns | sign-off `slack` (30 and 42 items) |
| Hold at the fast corner | partition +0.092 ns (func), +0.098 ns (shift); top +0.079 ns (func and shift) | sign-off `slack` |
| Flat timing across the hierarchy | func: setup +0.144 ns (slow), hold +0.079 ns (fast); shift: setup +4.367 ns, hold +0.079 ns; both netlists with the sign-off's parasitics | `make flat-timing` |
| TCK 20 MHz, asynchronous; crossings | every crossing listed and proved (13 of 13 at the top) | sign-off `crossings` |
| Modes func and shift (25 MHz) | both timed at the slow, typical and fast corners | sign-off `slack`, `corners` |
| Port budgets (hit 2.6 ns, AHB 3.5 ns, ring 2.9 ns, TAP and scan 40%) | met | sign-off `slack` |
| Slew, capacitance, fanout | 19 of 19 at each level | sign-off `electrical` |
| Sustained one event per (3,444 + 4,096/COLUMNS)/4 cycles, 1,117 at 4 columns | 931 cycles an event on the workload (RTL) | bench `+test=workload` |
| Builder: every event within 4,096 neighbour pairs built in 4,096/COLUMNS cycles | 168 of 168 events of the cases built in full: four hits a sector 420 range cycles, one full sector 506, two full rows 517, exactly 4,096 pairs 464, the worst uneven event 671; at most 642 on 194 uniform events; at most 864 for any event by the plan's count | `make build-budget`, `make builder-bound` |
| Partition cells | 32,893 synthesized, 31,265 without buffers and ties (planned 52,000 at most) | sign-off `size` |
| Top cells | 31,936 synthesized, 30,322 without buffers and ties (planned 56,000 at most) | sign-off `size` |
| Outline fixed at RTL freeze | die 5,359.68 by 1,315.44 um (7.050 mm2), partition 1,309.92 by 1,024.38 um; both `die_area_um2` goals met | sign-off `goals` |
| Strip of about 4.5:1 | 4.07 to 1 (listed) | `make check-floorplan` |
| Utilization 62% | partition 67.4% in its frozen outline (listed), top strip 50.4% (listed) | `make check-floorplan` |
| Channels at most 30 um | 29.76 um | `make check-floorplan` |
| Layers: partition Metal1-Metal5, top to TopMetal1, TopMetal2 power | routed with 0 router violations at both levels | sign-off `routing`, `make route-check` |
| Static IR drop 2% at 1.25 times peak power (0.6% top, 1.0% partition) | at the workload's power: partition VDD 0.361%, VSS 0.513%; top VDD 0.416%, VSS 0.396% with the partitions' 167 mW counted; at 1.25 times the levels' own runs add to 1.162%, and the flat run of the die with its four partitions gives VDD 0.925%, VSS 0.917% (260.1 mW) | sign-off `ir`, `make power-targets`, `make flat-drop` |
| Electromigration under 70% of the LEF limit at 1.25 times power | worst segment: partition 32.7% (VSS Metal1 rail), top 28.6% (VDD Metal1 rail at 585.0, 1292.8 um), every other layer and via class at most 21.2% at either level | `make power-targets`, `make power-reports` |
| Power at the peak workload (typical corner) | partition 41.82 mW, top 208.1 mW with its four partitions | sign-off `power` |
| Antennas, nets across the partitions' edges as drawn | 0 items at both levels with the kit's deck made stricter; 214 on the top with its 669 diodes removed (run `signoff-5`) | `make antenna-strict` |
| DRC, LVS | clean at both levels (862 rules), LVS 11 of 11 at each level | sign-off `drc`, `lvs` |
| 20 scan chains balanced within 10% | 1,141 to 1,153 flops a chain; all 20 shift on the final netlists | `make check-floorplan`, `make scan-shift` |
| Line and branch coverage 90% | top 99.3% and 98.2%, partition 98.7% and 97.3% | sign-off `coverage` |
| Mutants 85% | partition 26 of 30 (86.7%), control logic 17 of 20; top 26 of 30 (86.7%), control logic 18 of 20 | sign-off `mutants` |
| Gate-level simulation, random and all-ones starts | 24 of 24 at each level | sign-off `gatesim` |
| BIST passing on the final netlist | 28 signatures read through the TAP on the final netlists, fail bit 0 | `make bist-netlist` |
| Netlist equal to the RTL | both levels' final netlists proved equal (scan held off); sign-off's equiv and rtl pass at both levels | `make equiv`, sign-off `equiv`, `rtl` |
| No control output unknown after reset | the RTL and the final netlists from an unknown start give the 26 records of case small as the model does; the RTL's test start (BIST with scan shifting in test mode) passes in four states too | `make xcheck`, `make xcheck-netlist` |
| No decision on a memory word that the event has not written | 24 of 24 runs of the RTL in two states from random registers and macro words | `make bench-random` |
| Hand-off views | GDS, LEF, Liberty (slow, typical, fast; func and shift), netlists with and without supply pins, SPEF at three corners, SDC by mode and a manifest for both levels; timed from its files, the partition agrees with its sign-off within 2 ps at every endpoint and corner, and the top's worst slack of each path group within 6 ps but for the scan outputs' setup in func at the slow corner (+0.304 against +0.394 ns); single endpoints through the partitions' pins differ by up to 0.153 ns; LEF and GDS pins agree | `make handoff`, `make handoff-trial` |

## Status

Signed off (SIGNOFF PASS): the partition `rrf_partition` and the top
`rrf_core`.

Open, each in `signoff/pending` with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Partition utilization | 67.4% in the frozen outline against the start at 62% | the second candidate lane added 4,643 cells after RTL freeze, inside the outline frozen at 62.6% |
| Strip utilization | 50.4% against 62% | the strip at 62% does not route beside the slot SRAMs (run `top-strip`) |
| Aspect ratio | 4.07 to 1 against about 4.5 to 1 | follows from the 275 um strip and the partitions' frozen outline |

In run `signoff-5` the whole `make signoff` passed: both levels give
SIGNOFF PASS, every project script passes, and the floorplan check reports
the three items above as listed.

Known weaknesses, none of them a failing check:

- The requirements give segment building 4,096/COLUMNS of an event's
  cycles. The range cycles keep to that, but the builder's anchor reads,
  group tails and write stalls come out of the other phases' 3,444 cycles;
  the event's bound holds (review R20). The builder's budget is shown for
  the chosen 4 columns only, and would need a larger pair cap from 6
  columns on (review R21).
- Surviving mutants are argued equivalent in the run records, not proved:
  seven in the partition and six at the top. Top mutant 24 (a partition's
  BIST done in the column merge) is caught only by `make bench-faults`,
  which forces macro pins and so is not part of the sign-off's bench.
- The sign-off's `rtl` check rests 69 compare points of the partition and
  76 of the top on random cycles; `make equiv` proves both final netlists.
- The top's layout flow times the partitions from views with nominal
  parasitics. The hand-off views, written with each corner's parasitics,
  time single endpoints through the partitions' pins up to 0.153 ns worse,
  still with positive slack; flat timing across the hierarchy passes.

## Using the repository

The project needs the sign-off command `signoff`, the four tools listed in
[tools/README.rst](tools/README.rst) (synthesis, place and route, simulation
and equivalence), OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Make `build/` a link to a roomy folder before the first
run if you like; otherwise it is created.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, build-budget check, the RTL's four-state and random-start runs, the BIST fault runs, the flow through detailed routing at both levels with the route check, early sign-off, the floorplan and scan check, the equivalence proofs of both levels, scan shift, netlist BIST and the netlists' four-state run, each own check with its self-test; the sign-off of lock, design, bench, coverage and mutants at both levels runs beside the flow on its own cores. A clean-clone run with an empty HOME took 25 minutes at commit `32299c8` on 15 cores, beside the sign-off of run `signoff-5` |
| `make` | rebuilds every result from the committed files, to GDS |
| `make signoff` | both levels to GDS, the partition's sign-off beside the scripts that need no report, the top's sign-off, then the power, timing and hand-off scripts (2 hours 13 minutes in run `signoff-5` on 15 cores, with a CI run beside it for 25 minutes; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`) |
| `make bench` | the testbench in Verilator, every run |
| `make bench-faults` | BIST with one read bit stuck in a macro of each column, which must read as fail through the TAP; a build of its own, outside the sign-off's runs, because it forces pins inside the macros (`make bench-faults-selftest` checks that it fails on a column merge that loses partition 3's done) |
| `make xcheck` | the testbench on the RTL in the simulator's four-state mode, case small, and the test start |
| `make bench-random` | every bench run in two states from random registers and macro words, seeds 1 and 2 |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make builder-bound` | the builder's range cycles, two candidates a cycle, against the best split into consecutive groups and a floor for any grouping at one candidate a cycle, on 200 uniform events (figures only) |
| `make synth`, `make place`, `make route`, `make gds` | the flow of both levels by stage |
| `make checks` | flat timing, power targets, the flat drop run, the power reports (drop maps, worst segment of each layer and via class, tap currents), layout figures, the four-state run and the strict antenna run (`doc/checks.rst`) |
| `make route-check`, `make check-floorplan` | the CI gates on the routed and placed levels |
| `make equiv`, `make scan-shift`, `make bist-netlist` | equivalence, scan shift and BIST on the final netlists |
| `make handoff` | the views for chip integration from both levels' final layouts into `build/handoff/`, each checked against its layout, with a manifest of sizes, checksums and commit (`doc/integration.rst`). `make handoff-trial` times them against the sign-off and compares each LEF with its GDS |

## Documents

- `doc/plan.rst`: the specification, with the cycle budget, floorplan,
  outline, clocking, power plan and RTL freeze.
- `doc/interface.rst`: ports, register map, configuration commit, TAP, resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/checks.rst`: the project's own checks of the routed levels.
- `doc/integration.rst`: the integration guide for the chip team, with the
  outline, pins, supply taps, clocks, resets, test access and the hand-off
  views.
- `runs/`: the table of runs and a record of each run that decided something.
- `model/README.rst`: the reference model.
