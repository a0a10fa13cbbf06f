Layout checks
=============

The sign-off judges the partition and the top one level at a time. The
checks in ``checks/`` cover what that leaves open once both levels are
routed: timing across the hierarchy, the current targets of the supply
grid, the drop of the whole die in one analysis, a few figures of the floorplan and the clock trees, and the control
outputs after reset from an unknown start. The power reports gather the
supply grid's figures of each level and of the die. Each check reads the routed
layouts and the sign-off's own results, writes a short report into
``build/checks/``, and exits non-zero on a miss. A check that cannot run,
because an input is missing, a tool stops or a result cannot be read, fails
as well.

Running the checks
------------------

The targets come from ``checks/checks.mk``.

=============================  ==================================================  =============================  ========
Target                         What it does                                        Report                         Time
=============================  ==================================================  =============================  ========
``make flat-timing``           both modes at both corners on the flat netlist      ``flat_timing.rpt``            5-10 min
``make power-targets``         current density, feed points, drop maps and shares  ``power_targets.rpt``          1 min
``make flat-drop``             drop of the top with its four partitions flat       ``flat_drop.rpt``              13 min
``make power-reports``         drop maps, worst segments and feed points of both   ``power_reports/``             15 min
                               levels and the flat die, after the flat drop run
``make layout-figures``        utilization, channels, clock latency and skew       ``layout_figures.rpt``         2 min
``make xcheck-netlist``        four-state run of the netlists with case small      ``xcheck.rpt``                 < 1 min
``make antenna-strict``        the kit's antenna deck, made stricter, on the GDS   ``antenna/LEVEL.rpt``          20 min
                               of both levels
``make checks``                all seven
``make checks-selftest``       each check on a bad input, which it must fail
=============================  ==================================================  =============================  ========

The checks read the final DEF of each level and the sign-off runs made on
them. Every input is a make variable, so you can point a check at a trial
layout without touching the files.

========================  ===============================================  ========================================
Variable                  Default                                          Meaning
========================  ===============================================  ========================================
``CHECK_PART_DIR``        ``build/flow/rrf_partition``                     the partition's layout folder
``CHECK_TOP_DIR``         ``build/flow/rrf_core``                          the top's layout folder
``CHECK_PART_DEF``        ``CHECK_PART_DIR/6_final.def``                   routed partition
``CHECK_TOP_DEF``         ``CHECK_TOP_DIR/6_final.def``                    routed top
``CHECK_PART_VIEWS``      ``CHECK_PART_DIR/views``                         the partition's LEF and Liberty views
``CHECK_PART_SIGNOFF``    ``build/signoff/full_rrf_partition``             the partition's sign-off run
``CHECK_TOP_SIGNOFF``     ``build/signoff/full_rrf_core``                  the top's sign-off run
``CHECK_PART_SPEF_slow``  see below                                        parasitics of each level and corner,
``CHECK_PART_SPEF_fast``                                                   also ``CHECK_TOP_SPEF_slow`` and ``_fast``
``CHECK_THREADS``         4                                                sessions that run side by side
``CHECKS_DIR``            ``build/checks``                                 reports and scratch files
``FLAT_SDC``              ``constraints/rrf_core.sdc``                     constraints of the flat run
========================  ===============================================  ========================================

The parasitics of a corner are the sign-off's extraction at that corner
when the sign-off run read this very layout, which ``checks/same_layout.py``
finds by comparing the two DEFs. Otherwise they are the flow's newest
extraction in the layout folder (``5_*.spef``, the corner's own where there
is one, without the copies kept from before an ECO). The flow extracts with
nominal RC only, so its files are the same at every corner. On the routed
partition the nominal wires read the worst hold inside the partition 30 ps
better at the fast corner than the sign-off's minimum RC does, so prefer a
sign-off run of the layout you check. The flat timing report notes it when
both corners have the same content, and every check that reads parasitics
fails when a driver with loads has none, which is what parasitics of
another layout show.

For example, a trial top routed into ``build/pd/TRIAL`` with no sign-off
run of its own is checked so, in a report folder of its own:

.. code-block:: sh

   make flat-timing CHECK_TOP_DIR=build/pd/TRIAL CHECK_TOP_SIGNOFF=none CHECKS_DIR=build/checks/trial

The netlists are written once from the DEFs into ``build/checks/netlist/``,
without fill and decap cells, and again whenever a DEF changes.

Flat timing
-----------

The top's netlist is linked with the partition's netlist under each of
``u_part0`` to ``u_part3`` and timed flat with propagated clocks, one
session for each mode (``func``, ``shift``) and corner (slow, fast). A
session holds one corner only, because several corners in one session mix
their clock latencies. The top's constraints are read with ``SIGNOFF_MODE``
set to the mode. The partition's own constraints are not read, because all
they set beyond the top's are the delays at its ports, which are inner pins
of the flat design.

The parasitics of the two levels are stitched into one file for each corner
by ``checks/stitch_spef.py``. Each partition net gets its instance name in
front, and each net that crosses a partition's edge becomes one net, with
the top's wire from its driver or loads to the partition's pin and the
partition's wire from that pin inwards, joined at one node. Read the two
files apart instead (``read_spef -path``) and the timer loses one side of
every crossing net. On the routed partition that left the top's wire to
each partition output without parasitics.

A session fails on negative setup or hold slack anywhere, on a driver with
loads but no parasitics, and on a net across an edge that it cannot find.
Hold inside a block can read a few ps worse flat than alone, and the
partition's timing views count the clock port's driving cell into every
arc, so the top's own sign-off can read hold across the edges too well.
Only this run times those paths as built. The report has these parts:

* setup and hold WNS and TNS in ns for each mode and corner;
* for each partition, the worst path into it and out of it, for setup and
  hold, with its slack, the clock latency at the launching and capturing
  registers and the skew between them (launch less capture). For setup the
  launch is late and the capture early, for hold the other way round;
* the late clock latency at the registers of the top and of each
  partition, with the top's mean less the partition's in the last column;
* the worst path that ends in each level, beside that level's own slack
  from its sign-off (column "alone"), where the top is timed with the
  partition's views;
* the ten worst paths across any edge in each session.

Paths with both ends in one level do not count as crossing. A port has no
clock latency, so its column shows ``-``. In ``shift`` the top's constraints
hold only the ``scan_en`` port, and the internal scan enable also follows
the test-mode register, so the flat run times the partitions' functional
paths in ``shift`` as well. Their own sign-off holds the partition's
``scan_en`` at 1 and leaves those paths out, so its ``shift`` hold can read
better than the flat one. The full paths across the edges
are in ``build/checks/flat/MODE_CORNER.setup.rpt`` and ``.hold.rpt``.

Power targets
-------------

The sign-off's drop analysis writes the current of every supply segment and
via (``ir/NET.current.csv``, in A) and the voltage of every cell's supply
pin (``ir/NET.voltage.csv``), at the power of the peak workload. The check
takes those currents from both levels' runs, with the supply wires and vias
of the sign-off's copy of the DEF, and judges them at 1.25 times that
power.

==================================  ===========================================================
Target                              Bar
==================================  ===========================================================
current density in supply wires     at most 70% of the LEF's ``DCCURRENTDENSITY`` times width
current in supply vias              at most 70% of the LEF's limit for each cut
power of the analysis               within 1% of the workload's ``power_mw``
current of the feed points          adds up to the net's current within 2%, none at zero
sign-off results                    of the layout that is checked, with ``report.json``
drop of both levels                 at most 2% of the supply at 1.25 times the power, added
==================================  ===========================================================

A wire segment is judged with the width of the widest supply shape that
holds both its ends, a via's own metal included. A via's current is spread
over its cuts. The solver ties one via to several nodes, so the busiest of
its connections, times their number, over the cuts, gives the current of a
cut. Segments that lie inside a cell or a macro belong to that cell's own
pins and are counted, not judged. A segment that carries current on no
supply shape fails the check, because its width is unknown. Without the
run's ``report.json`` the check still lists every figure, but fails,
because the power behind the currents is then unconfirmed.

The partition is fed at the north ends of its TopMetal1 straps and the top
at its five taps a net on the north edge. The report lists the current at
each of those points at 1.25 times the power. Each level's worst drop is
set beside its share (1.0% for the partition, 0.6% for the top), which the
sign-off judges itself, and the two are added and scaled for the total.
``build/checks/pictures/LEVEL_drop.png`` maps the drop of VDD above that of
VSS on one scale at 1.25 times the power, with the largest drop at the top
of the bar. Grey areas have no cell pins, such as the SRAMs.

A worst segment that lies on an SRAM's own grid (its pins, the Metal5
straps over it and the vias up to TopMetal1) is marked ``estimate``. The
SRAM's current comes from its Liberty power at the typical corner, which is
the corner of the power analysis, and enters at the abstract supply pins of
its LEF, so the path of that current inside and right above the SRAM is
not known.

Flat drop
---------

The levels' own analyses each see the other level as a block: the top
treats a partition as a sink at its pins, and the partition is fed as if
its pins were ideal. The flat drop run joins them. ``checks/flat_drop.py``
writes one DEF of the die from the top's final DEF, in which each of the
four partition instances is replaced by the partition's cells and supply
wiring, moved to its place. Signal nets are left out, since only the supply
wiring carries current. The grid analysis then feeds VDD and VSS at the
top's five taps a net, and gives every cell 1.25 times its power in the
sign-off's power analysis of its own level. Each partition copy takes the
partition's peak workload, all four at once, which is more than the top's
workload asks of them.

=====================================  ====================================================
Target                                 Bar
=====================================  ====================================================
worst drop of VDD and of VSS           at most 2% of the supply at 1.25 times the power
power of the analysis                  within 0.5% of the sum that was set
cells with power                       every one found in the flat layout
grid                                   every shape and every cell connected to a tap
=====================================  ====================================================

The report gives the worst drop in the top's own cells and in each
partition copy, with the cell and its place, and sets the flat figure
beside the sum of the two levels' own drops at the same scale.

Power reports
-------------

``make power-reports`` runs the flat drop run and then
``checks/power_targets.py`` on both levels' sign-off runs and on the flat
run's currents, which ``checks/flat_drop.tcl`` writes beside its voltages.
All figures are at 1.25 times the peak workload's power. The flat run's
cells already carry that power, so its currents are taken as they are.
For each level and for the flat die the report gives:

* the drop map (``build/checks/power_reports/LEVEL_drop.png``, with
  ``flat_drop.png`` for the die);
* the worst segment of each supply layer, with its current, its limit and
  its share of the limit, and the busiest cut of each via layer, judged
  as in the power targets;
* the current at each feed point: the north ends of the partition's
  TopMetal1 straps, and the five taps a net of the top and of the die.

``power_reports.rst`` holds the same figures as tables, and
``power_reports.rpt`` the full listing. The target fails on the same
misses as the power targets, for the flat die too, except the drop, which
the flat drop run judges.

Layout figures
--------------

The figures come from each level's final DEF, with the parasitics and
Liberty of one corner a session.

* Utilization is the standard cells' area, without fill and decap, over the
  core area that the macros and partitions leave. The top also has it for
  the strip, the core above the partitions, with the cells placed there. The
  column "with SRAMs" counts the SRAMs as cells, as the floorplan's 62% does.
* Channels are the gaps between neighbouring partitions, at most 30 um.
  A wider channel fails the check.
* Clock latency is the late arrival of the rising clock at each register's
  clock pin, in ns, as min, mean and max over the level's flip-flops. Skew
  is max less min. The top also lists its partitions' clock pins, which
  its tree balances to the partitions' insertion delay, and the TAP clock.

The latency includes the 5% late derate, and the skew covers every
register, clock gates' branches included. It is therefore larger than the
skew of the registers at the ports, which the sign-off judges.

Four-state run
--------------

``checks/xcheck_tb.sv`` runs the top's netlist with four copies of the
partition's netlist in the simulator, with the kit's cell and SRAM models
and no timing, so every register and memory word starts unknown. The bench
first makes sure that the control outputs are unknown before the first
clock edge. It then holds ``rst_n`` for 9 ``clk`` cycles and ``trst_n`` for
100 ns, both at once with ``clk`` running, the least lengths of the
interface specification. After that it reads ``ID`` over AHB-Lite and sends
one empty event, which must come back as one record.

The bench then runs case ``small`` from ``tests/cases`` (``XCHECK_CASES``
names another folder). It writes the case's configuration and commits it,
streams the 20 events without gaps and takes the records with
``ring_ready`` low in about a quarter of the cycles. Each of the 26 records
must equal the model's, with the event number one higher, because the empty
event was event 0. An unknown from an unwritten register or memory word
that reached the datapath's control would therefore show as a wrong or
missing record. The case runs only when everything before it has passed.

From the release of ``rst_n`` to the end, these outputs are sampled on
every falling edge of their clock and must be 0 or 1:

=================================  ==========================================
Output                             Level
=================================  ==========================================
``hit_ready``, ``ring_valid``      top ports
``ahb_hreadyout``, ``ahb_hresp``   top ports
``tdo_oe``                         top port, on both edges of ``tck``
``disp_done``, ``chain_valid``     each partition's outputs to the top
=================================  ==========================================

The run also fails when ``hit_ready`` does not rise within 64 cycles, when
the empty event is not taken or no record returns, when a word of the case
waits more than 5,000 cycles, when a record is wrong, missing or extra, and
on a time-out. The run takes about 5 s on the final netlists.

``make xcheck`` is the RTL's four-state run in the testbench, which this one
does not replace. It runs case ``small`` with the same checks, and every
counter against the model's.

Strict antenna run
------------------

The router checks the top's nets against the partition's abstract, which
carries no antenna figures, and the kit's antenna deck counts a diode on a
net even where only a metal above the one being judged joins them. A net
from a partition's input out to a top driver can therefore break the rule
in the GDS while both pass. The flow puts a diode beside each partition
input and each gate that a partition drives. ``make antenna-strict``
rewrites the kit's deck so that a diode counts only where the metals up to
the one being judged reach it, runs it on the GDS of both levels at
``ANTENNA_THREADS`` threads (3) and fails on any item, on a report that
cannot be read and on a log that does not reach the deck's last rule.
Its self-test removes the diodes from the top cell of the top's GDS.

Self-tests
----------

Each check must fail on a bad input. The self-tests feed one and pass only
when the check fails for that reason.

=============================  ===============================================  ==================================
Target                         Bad input                                        Expected failure
=============================  ===============================================  ==================================
``flat-timing-selftest``       the top's constraints with a 5 ns func period    negative setup slack
``power-targets-selftest``     the technology LEF with every current limit      a wire or via over 70% of its limit
                               quartered
``flat-drop-selftest``         the flat layout without the top's TopMetal1 to   unconnected cells and shapes
                               TopMetal2 vias
``power-reports-selftest``     the flat run's currents with every current       a wire or via of the flat die over
                               limit of the LEF quartered                       70% of its limit
``layout-figures-selftest``    a channel bar of 20 um                           the top's channels over the bar
``xcheck-netlist-selftest``    the top's netlist with the input of the buffer   ``hit_ready`` unknown after reset
                               that drives ``hit_ready`` left undriven
``xcheck-netlist-selftest``    case ``small`` with the fifth record's ``r2``    record 5 unlike the model's
                               one higher
``antenna-strict-selftest``    the top's GDS without the 687 diodes of its top  antenna items on the top
                               cell
=============================  ===============================================  ==================================

Limits
------

In the power targets the drop of each level comes from its own analysis,
and the total adds the two worst drops, which is never less than the drop
at any one cell. The flat drop run takes the cells' powers of two separate
workloads, and the partition's wires inside its SRAMs and cells are those
of their LEF pins. Both
levels' extractions see the other level only as a blockage, so the coupling
between a partition's wires and the top's wires over it is not in the flat
timing. The currents inside cells and macros, and inside the partition's
pins at the top, are left to those blocks.

The drop analysis (OpenROAD's) joins every node under a cell's supply pin
to one node of the cell, through 1 mOhm each, and leaves these joins out of
its current file. Along a row of cells the Metal1 rail is then
short-circuited under each cell, and any difference in voltage between two
via stacks drives its whole current through the short pieces of rail
between cells. The current
file therefore overstates the current of a rail that carries current from
one stack to the next, and its currents do not add up at the ends of such
pieces. The power targets take the file as it is, which errs on the safe
side. A rail segment near the limit is worth a hand figure from the cells
it serves and the voltages of its stacks (run record "Metal1 rail beside
the middle VDD tap").
