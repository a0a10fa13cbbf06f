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

This is **release 1.6** (tag `v1.6`). The partition `rrf_partition` and
the top `rrf_core` each give **SIGNOFF PASS**, and every project check
passes but `make bench-fitrate`, which measures a listed miss.
Release 1.6 mends the BIST start across `rst_n`: the start line's
synchronizer and echo on `clk` now run through the reset, so a start bit
written 0 and then 1 while `rst_n` is low starts nothing, whatever its
level before the reset (bench run `resets`). The top was laid out again,
with its first placement started from the registers' places in release
1.5's layout, since the new netlist placed from scratch did not route. The
partition's layout is that of release 1.3. Three of
the specification's targets are not met and stay listed in
`signoff/pending` with their figures and causes: the fitter's sustained
rate for events with more than 19 fitted chains, which needs more fitter
area than the strip has under the die-area goal (two faster solvers, up
to 44 and 42 chains, were built and tested; the second routes with slot
SRAM 2 moved east, but not with the job queue that the peak-power window
then needs), and the strip's and the partitions' utilization, which the strip's
routable height and the die-area goal trade against each other.

## Targets and results

Every figure below comes from run `signoff-13` of 2026-12-26: a clean
checkout of commit `ef98a61` with an empty `build/` and an empty HOME,
`make THREADS=12` (both levels to GDS in 4 minutes) and `make signoff
THREADS=12 SIGNOFF_RECORD=--record`. Both levels give SIGNOFF PASS, and
its project scripts give the figures named by a make target below. The
partition's layout is that of release 1.3, byte for byte. Records:
`runs/2026-12-26-signoff-13.rst`. Slack is the sign-off
command's, with its own extraction and 5% OCV.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 155 MHz (6.45 ns) at slow, 1.08 V, 125 C, OCV | partition +0.194 ns, top +0.039 ns (func, slow); shift +7.670 ns and +0.149 ns | sign-off `slack` (30 and 48 items) |
| Hold at the fast corner | partition +0.091 ns, top +0.083 ns (func and shift) | sign-off `slack` |
| Flat timing across the hierarchy | func at slow: setup +0.039 ns, hold +0.265 ns; func at fast: setup +1.892 ns, hold +0.083 ns; shift at slow: setup +0.224 ns; both netlists with the sign-off's parasitics | `make flat-timing` |
| TCK 20 MHz, asynchronous; crossings | every crossing listed and proved (13 of 13 at the top) | sign-off `crossings` |
| Modes func and shift (25 MHz) | both timed at the slow, typical and fast corners | sign-off `slack`, `corners` |
| Port budgets (hit 2.6 ns, AHB 3.5 ns, ring 2.9 ns, TAP and scan 40%) | met; `scan_en` is timed in shift from its pin to every scan cell and clock gate with 24 ns after its 16 ns input delay (the top's worst shift path, to partition 2's `scan_en` pin, is +0.149 ns) | sign-off `slack` |
| Slew, capacitance, fanout | 19 of 19 at each level | sign-off `electrical` |
| Sustained one event per (3,444 + 4,096/COLUMNS)/4 cycles, 1,117 at 4 columns | **not met for events of more than 19 fitted chains (listed)**: 32 events of 24 rings of 10 hits take 1,395 cycles an event; the workload, whose events hold few chains, takes 931 | `make bench-fitrate`, bench `+test=workload` |
| Builder: every event within 4,096 neighbour pairs built in 4,096/COLUMNS cycles | 168 of 168 events of the cases built in full, the worst in 671 range cycles; at most 642 on 194 uniform events; at most 864 for any event by the plan's count | `make build-budget`, `make builder-bound` |
| Partition cells | 32,893 synthesized, 31,265 without buffers and ties (planned 52,000 at most) | sign-off `size` |
| Top cells | 32,019 synthesized, 30,475 without buffers and ties (planned 56,000 at most) | sign-off `size` |
| Die-area goals | die 5,718.72 by 1,273.86 um (7.285 mm2, at most 7.300), partition 1,399.68 by 1,016.82 um (1.423 mm2, at most 1.470) | sign-off `goals` |
| Strip of about 4.5:1 | 4.49 to 1 | `make check-floorplan` |
| Utilization 62% | partition 63.1% (listed), top strip 54.9% (listed) | `make check-floorplan` |
| Channels at most 30 um | 29.76 um | `make check-floorplan` |
| One register stage a partition pitch (1,429 um) | worst stage-to-stage path +0.903 ns (statistics of partition 0 into the AHB registers, 1,144 um of wire); out of the fitter's entry registers +0.470 ns | `make pitch-paths` |
| Layers: partition Metal1-Metal5, top to TopMetal1, TopMetal2 power | routed with 0 router violations at both levels | sign-off `routing`, `make route-check` |
| Static IR drop 2% at 1.25 times peak power (0.6% top, 1.0% partition) | at the workload's power: partition VDD 0.460%, VSS 0.413%; top VDD 0.405%, VSS 0.353% with the partitions counted; at 1.25 times the levels' own runs add to 1.081%, and the flat run of the die with its four partitions gives VDD 0.983%, VSS 0.925% | sign-off `ir`, `make power-targets`, `make flat-drop` |
| Electromigration under 70% of the LEF limit at 1.25 times power | met: top 45.5% (VDD Metal1 rail at 2918.5, 1262.5 um), partition 38.9% (Metal1 rail) | `make power-targets`, `make power-reports` |
| Power at the peak workload (typical corner) | partition 47.11 mW, top 237.3 mW with its four partitions, over a window of 348 ns (54 cycles) in which all four partitions run their generations and the fitter fits the chains of an earlier event | sign-off `power`, `make bench-peak` |
| Antennas, nets across the partitions' edges as drawn | 0 items at both levels with the kit's deck made stricter; 202 on the top with its 694 diodes removed | `make antenna-strict` |
| DRC, LVS | clean at both levels (862 rules), LVS 11 of 11 at each level | sign-off `drc`, `lvs` |
| 20 scan chains balanced within 10% | 1,141 to 1,153 flops a chain; all 20 shift on the final netlists | `make check-floorplan`, `make scan-shift` |
| Line and branch coverage 90% | top 99.3% and 98.2%, partition 98.4% and 97.0% | sign-off `coverage` |
| Mutants 85% | partition 26 of 30 (86.7%), control logic 17 of 20; top 26 of 30 (86.7%), control logic 18 of 20 | sign-off `mutants` |
| Gate-level simulation, random and all-ones starts | 24 of 24 at the partition, 24 of 24 at the top | sign-off `gatesim` |
| BIST passing on the final netlist | 28 signatures read through the TAP on the final netlists, done after about 2,682 cycles, fail bit 0 | `make bist-netlist` |
| Netlist equal to the RTL | both levels' final netlists proved equal (scan held off); sign-off's equiv and rtl pass at both levels | `make equiv`, sign-off `equiv`, `rtl` |
| No control output unknown after reset | the RTL and the final netlists from an unknown start give the 26 records of case small as the model does; the RTL's test start passes in four states too | `make xcheck`, `make xcheck-netlist` |
| No decision on a memory word that the event has not written | 24 of 24 runs of the RTL in two states from random registers and macro words | `make bench-random` |
| Hand-off views | GDS, LEF, Liberty (slow, typical, fast; func and shift), netlists with and without supply pins, SPEF at three corners, SDC by mode and a manifest for both levels; the top timed from its hand-off files gives the sign-off's worst slack of each path group and of every endpoint to 2 ps at every mode and corner; LEF and GDS pins agree | `make handoff`, `make handoff-trial` |

## Status

Signed off (SIGNOFF PASS): the partition `rrf_partition` and the top
`rrf_core` (run `signoff-13`).

Open, each in `signoff/pending` with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Fitter rate | one event per 1,395 cycles on 32 events of 24 rings, against 1,117 | the solver fits one chain at a time on a fixed schedule of 57 steps, at most one chain every 58 cycles; an event of 256 hits can hold 85 chains of 3 hits, which needs a chain about every 13 cycles, about five times the solver's throughput (run `fitter-rate`); a solver in three stages with a second multiplier, which takes a chain every 25 cycles and gave 843 cycles an event on the same case, adds 132,621 um2 and did not route in the strip at the 240 um that the die-area goal allows (6,007 tracks over at global route), and would leave the peak-power window without a busy fitter (run `fitter-pipeline`); a solver on a modulo schedule of 26 cycles with the one multiplier and three chains in flight adds 12,664 um2, gives 852 cycles an event on the same case and keeps the rate up to 42 chains, but global routing stopped at slot SRAM 2 (3,052 tracks over, and 3,130 with the seeded first placement) and the peak-power window emptied (run `fitter-modulo`); with slot SRAM 2 moved to the west end of partition 3 it routed with no violation, but with the queue of four jobs that the peak-power window then needs (53,184 um2) detailed routing left 9 shorts (run `slot-move`) |
| Strip utilization | 54.9% against 62% | at 62% the strip is 196 um and global routing overflowed by 21,691 tracks beside the slot SRAMs; holding the fitter's units in regions in data-flow order made it worse (629,136 tracks); 235 um overflowed and 240 um is the smallest strip that routed (run `outline-4-5`) |
| Partition utilization | 63.1% against the start at 62% | with the strip at 240 um, the top's die-area goal of 7,300,000 um2 leaves the partitions 1,016.82 um of height; at 62% the die would be 7.44 mm2 |

`make bench-fitrate` fails and stays in the tree as the measure of the
first item; it is not among the sign-off's bench runs or the CI targets.
Every other project script passes in run `signoff-13`. The floorplan check
reports the strip's utilization as listed (the partition's 63.1% lies
inside the check's band and is listed for the specification's start at
62%).

Known weaknesses, none of them a failing check:

- The strip at 240 um is at the edge of what routes. Placed from scratch,
  the strip follows small changes elsewhere: the BIST start mend of this
  release, a few flops at the west end, moved the accumulator to the west
  end and the solver across slot SRAM 2, and 957 nets then had to cross
  the strip at that SRAM's west edge, where the router counts 721 tracks
  (run `start-reset`). The top's first placement therefore starts from the
  registers' places in release 1.5's layout (`flow/rrf_core_seed.txt`),
  which keeps that arrangement for RTL changes that keep register names; a
  change that renames or adds many registers in the strip is placed from
  scratch where the seed has no place for them, and needs a new seed from
  a routed layout (`make seed-rrf_core`). The top's func setup margin is
  small: +0.039 ns, from the solver's divider quotient into a multiplier
  operand.
- The peak-power window is 348 ns (54 cycles) long. While all four
  partitions run their generations, the fitter can only work on the
  chains held in its buffers, so the window cannot be much longer with
  this fitter; the stream that makes it is timed to the 58-cycle solver
  (`tests/cases/fitter/generate.py`), and partition 3 holds an event of 12
  hits in it, whose banks are enabled in 69% of the window's cycles.
- The layout's own extraction gives the strip's long wires less
  resistance than the sign-off's; the stage `5_5_eco_extracted` repairs
  on each corner's hand-off extraction to close the gap, in one round,
  with the old routes' parasitics on the nets that it routes again.
- The requirements give segment building 4,096/COLUMNS of an event's
  cycles. The range cycles keep to that, but the builder's anchor reads,
  group tails and write stalls come out of the other phases' 3,444 cycles;
  the event's bound holds (review R20). The builder's budget is shown for
  the chosen 4 columns only, and would need a larger pair cap from 6
  columns on (review R21).
- The mutants that survive the sign-off are not proved harmless. The
  partition's survivors are those of release 1.2, each argued and run
  through the equivalence checker without a proof (run `mutant-proofs`).
  The top's six survivors of run `signoff-13` are argued, not proved: 19
  changes when the start line falls, which no input shows; 21 changes a
  configuration stage's reset value, which partition 3 reads only at an
  event's first word; 25 forces a generation state that no later
  generation matches; control 96 and 97 are those of release 1.3. Top
  mutant 23 is caught only by `make bench-faults`, which forces macro pins
  and so is not part of the sign-off's bench.
- When a start written while BIST runs starts a second BIST, the ports
  open for about one cycle between the two (`hit_ready` rose at cycle
  2,592 in bench run `restart`) before the second BIST closes them again.
  A hit word taken in that cycle is lost, as in any BIST start.
- A `rst_n` edge inside the setup and hold window of a `SIG_DATA` capture
  flop can read part of the holding register as cleared; done and fail
  cannot split that way. `trst_n` at a falling `tck` edge in Update-DR, or
  at a repeated request, can copy a mixed selection.
- The sign-off's `rtl` check rests some compare points of each level on
  random cycles rather than a proof; `make equiv` proves both final
  netlists.

## Using the repository

The project needs the sign-off command `signoff`, the four tools listed in
[tools/README.rst](tools/README.rst) (synthesis, place and route, simulation
and equivalence), OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Make `build/` a link to a roomy folder before the first
run if you like; otherwise it is created.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, build-budget check, the generated fitter cases, the peak-window probe, the RTL's four-state and random-start runs, the BIST fault runs, the flow through detailed routing at both levels with the route check, early sign-off, the floorplan and scan check, the equivalence proofs of both levels, scan shift, netlist BIST and the netlists' four-state run, each own check with its self-test; the sign-off of lock, design, bench, coverage and mutants runs beside the flow on its own cores, both levels at once, and the testbench's three builds of its own (peak-window probe, faults, fault self-test) compile side by side beside the flow. A clean-clone run with an empty HOME passed in 62 minutes (3,709 s) at commit `e41beb5` on 15 cores, where the lock check has no lock to read |
| `make` | rebuilds every result from the committed files, to GDS |
| `make signoff` | both levels to GDS, then the partition's sign-off and the top's one after the other, beside the scripts that need no sign-off report, then the power, timing and hand-off scripts (2 hours 21 minutes on built layouts in run `signoff-12` on 15 cores, after 9 minutes of `make` from a clean checkout; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`) |
| `make bench` | the testbench in Verilator, every run; `bist` also reads signatures back at a 35 and 40 ns `clk` with two selections in a row and starts BIST again while it runs (done must read 0 until the second BIST has ended), `teststart` starts BIST with `tck` stopped after the falling edge in Update-DR and writes a selection beside a start written while BIST runs, `resets` writes starts just after `rst_n` rises and writes the start bit 0 and then 1 while `rst_n` is low (at the bench's `clk` and at 40 ns), which must start nothing, and `caps` runs the lattice case, whose builder stalls on its writes |
| `make bench-fitrate` | 32 copies of an event of 24 rings of 10 hits with `hit_valid` and `ring_ready` always high, every record against the model, and the event interval against (3,444 + 4,096/COLUMNS)/4; it fails, and is listed (see Status) |
| `make bench-peak` | the workload run in a build that probes the partitions' phases, the solver and the segment banks, and checks that the peak-power window holds all four partitions in generations with the solver busy (`make bench-peak-selftest` must reject a window moved by 2 us) |
| `make bench-faults` | BIST with one read bit stuck in a macro of each column, which must read as fail through the TAP, then `rst_n` at 15 offsets after the failing BIST, where `BIST_STATUS` must never read done 1 with fail 0 nor `SIG_DATA` a cleared register with sig_ready 1, then a failing BIST started again while it runs and around its end, where done must read 0 until the second has ended; a build of its own, outside the sign-off's runs, because it forces pins inside the macros (`make bench-faults-selftest` checks that it fails on a column merge that loses partition 3's done) |
| `make xcheck` | the testbench on the RTL in the simulator's four-state mode, case small, and the test start |
| `make bench-random` | every bench run in two states from random registers and macro words, seeds 1 and 2 |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make builder-bound` | the builder's range cycles, two candidates a cycle, against the best split into consecutive groups and a floor for any grouping at one candidate a cycle, on 200 uniform events (figures only) |
| `make synth`, `make place`, `make route`, `make gds` | the flow of both levels by stage |
| `make seed-rrf_core SEED_LAYOUT=FILE SEED_LABEL=NAME` | writes the register places that start the top's first placement (`flow/rrf_core_seed.txt`) from a routed top, such as the final layout of a release |
| `make checks` | flat timing, power targets, the flat drop run, the power reports (drop maps, worst segment of each layer and via class, tap currents), layout figures, the four-state run and the strict antenna run (`doc/checks.rst`) |
| `make route-check`, `make check-floorplan` | the CI gates on the routed and placed levels |
| `make pitch-paths` | the worst setup path out of each pitch stage of the top, with the wire it spans |
| `make mutant-proofs` | the equivalence checker on each mutant that survives the sign-off, patched into a copy of the RTL, against the original (`make mutant-proofs-selftest` must find a caught mutant different); about an hour at 240 s a mode, outside CI |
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
