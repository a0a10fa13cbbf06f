# Ashuelot-RRF

Ashuelot-RRF is the ring-finding core of a RICH trigger processor in IHP
SG13G2 at 155 MHz. It takes events of up to 256 hits on a 32-bit
valid/ready stream, finds closed chains of hits in four identical
ring-finder partitions (`rrf_partition`, hardened once and placed four
times), fits a circle to each chain in one shared fitter, and sends 64-bit
ring records south. Configuration and counters sit on an AHB-Lite slave;
memory BIST over all 28 SRAMs and full scan are reached through an
IEEE 1149.1 TAP. The top level is `rrf_core`.

![Placed top level: the strip with the four slot macros, four partitions below](doc/images/rrf_core_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size; the partition is routed to GDS, the top's global route still
overflows on the planned strip, and the full sign-off runs are open (see
Status).

## Targets and results

Figures come from commit `2ba36c2` (see `runs/` for each run). "Placement"
slack is the flow's own report after placement-stage repair, at the slow
corner with 5% OCV and 0.2 ns setup uncertainty, with ideal clocks and
estimated wires; it is not a sign-off figure.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 155 MHz (6.45 ns) at slow, 1.08 V, 125 C, OCV | partition +0.139 ns (sign-off slack check, routed and extracted); top +0.304 ns at placement | runs route, scan-enable |
| Hold at the fast corner | partition +0.063 ns (sign-off slack check on the routed partition); top +0.100 ns after its tree, unrouted | run route |
| TCK 20 MHz, asynchronous | constrained in both modes; not measured | `constraints/` |
| Modes func and shift (25 MHz) | SDC for both; early sign-off of constraints | `make early` |
| Port budgets (hit 2.6 ns, AHB 3.5 ns, ring 2.9 ns, TAP and scan 40%) | in the SDC through the mean clock arrival | `make early` |
| Sustained one event per (3,444 + 4,096/COLUMNS)/4 cycles, 1,117 at 4 columns | 931 cycles an event on the workload (RTL) | bench `+test=workload` |
| Partition cells, at most 52,000 (twice 26,000) | 28,680 at 4 columns | run place-c4 |
| Top cells, at most 56,000 (twice 28,000) | 31,939 | run place-c4 |
| Strip of about 4.5:1 | 5,359.68 by 1,247.40 um, 4.3:1 (6.69 mm2) | run place-c4 |
| Utilization 62% | partition 63.1%, top strip 63.5% | run place-c4 |
| Channels at most 30 um | 29.76 um | `make check-floorplan` |
| Layers: partition Metal1-Metal5, top to TopMetal1, TopMetal2 power | partition routed on Metal1-Metal5 with 0 router violations; top not routed | run route |
| VDD and VSS at five north taps each | grid built; drop not run | run place-c4 |
| Static IR drop 2% at 1.25 times peak power (0.6% top, 1.0% partition) | not run | |
| Electromigration under 70% of the LEF limit | not run | |
| 20 scan chains balanced within 10% | 1,052 to 1,159 flops a chain | `make check-floorplan` |
| BIST passing on the final netlist | passes on the RTL and on the placed netlist (28 signatures read through the TAP); routed netlist not yet | bench `+test=bist`, `make bist-netlist` |
| Netlist equal to the RTL | both placed netlists proved equal, scan held off | `make equiv` |
| Scan shift through every chain | all 20 chains shift through exactly their length on the placed netlists | `make scan-shift` |

## Status

Closed: the specification, the review table, the reference model, the RTL
of every unit, the self-checking testbench (twelve runs, all passing on the
RTL), the constraints of both modes, synthesis and the sizing of
`COLUMNS`, floorplan, power grid, scan insertion and placement of both
levels at full size, and on the placed netlists the equivalence proof, the
scan shift simulation and memory BIST, and the partition's clock tree,
routing, fill and GDS.

Open: the top's routing (global route overflows by 40,663 tracks on the
204 um strip, see `runs/2026-12-22-route.rst`), the top's GDS, the full
sign-off runs, flat timing, the IR and electromigration reports, and RTL
freeze with the outline. The
mutant check catches 27 of 30 drawn mutants in the partition (bar 26) and
24 of 30 at the top; the top's survivors and their causes, like every open
sign-off item, stand in `signoff/pending`.

## Using the repository

The project needs the sign-off command `signoff`, the four tools listed in
[tools/README.rst](tools/README.rst) (synthesis, place and route, simulation
and equivalence), OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Make `build/` a link to a roomy folder before the first
run if you like; otherwise it is created.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, sign-off of lock, design, bench and mutants at both levels, the flow through placement, early sign-off, the floorplan and scan check, equivalence, scan shift and netlist BIST, each with its self-test |
| `make` | rebuilds every result from the committed files |
| `make bench` | the testbench in Verilator, every run |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make synth`, `make place` | synthesis and layout of both levels |
| `make early` | sign-off of constraints on the placed levels |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make equiv`, `make scan-shift`, `make bist-netlist` | equivalence, scan shift and BIST on the placed netlists |

## Documents

- `doc/plan.rst`: the specification, with the cycle budget, floorplan,
  clocking and power plan.
- `doc/interface.rst`: ports, register map, TAP, resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `model/README.rst`: the reference model.
