Ashuelot-RRF integration guide
==============================

Ashuelot-RRF (``rrf_core``) is a hard block in IHP SG13G2 that finds rings
in hit events at 155 MHz. It sits as a strip between the hit-collection
block to its north and the trigger-decision block to its south, takes its
configuration over AHB-Lite and is tested through an IEEE 1149.1 TAP. The
ports, registers and protocols are in the interface specification, and each
figure below names the run that gave it. Release 1.6 is built and signed
off, both levels with SIGNOFF PASS, from a clean checkout of commit
``ef98a61`` (run ``signoff-13``). The items that stay open are listed at
the end.

Outline
-------

The block is a rectangle of 5,718.72 by 1,273.86 um (7.285 mm2), with its
origin at the south-west corner. Place it unrotated (R0): the hit, clock,
reset and AHB pins then face the hit-collection block on the north edge,
the ring-record pins face the trigger-decision block on the south edge,
and the TAP and scan pins sit on the west edge. Its four partitions lie
along the south side and its own logic in a 240 um strip along the north
edge, as the floorplan picture on the project's front page shows.

The block routes signals on Metal2 to TopMetal1 and carries its own
TopMetal2 supply straps over the whole outline. The abstract blocks every
layer that the block uses over the whole outline, TopMetal2 included, so
your routes and straps must stay off it except where they end on a pin.

Pins
----

Every signal pin is 0.72 um deep at the die edge, on Metal2 or Metal4 on
the north and south edges and on Metal3 or Metal5 on the west edge. The
budgets are the outside delays that the block was signed off with: an input
may arrive that late after the clock edge and no earlier than the edge, and
an output must be captured no more than that before the next edge. Delays
on ``clk`` count from the mean arrival of ``clk`` at the block's registers
(see Clocks). Inputs were timed driven by an ``sg13g2_buf_4`` and outputs
with a load of 10 fF (20 fF on the AHB outputs).

=====================================  =====  ======================  ======  ==========================================
Pins                                   Edge   Place (um)              Layers  Budget
=====================================  =====  ======================  ======  ==========================================
``hit_*`` (35)                         north  x = 2,573.8 to 2,973.1  M2, M4  2.6 ns of 6.45 ns, both ways
``clk``                                north  x = 2,974.1             M2      clock
``rst_n``                              north  x = 3,031.7             M2      asynchronous, wire within 6.45 ns
``ahb_*`` (86)                         north  x = 3,145.9 to 3,773.8  M2, M4  3.5 ns of 6.45 ns, both ways
``ring_*`` (66)                        south  x = 2,808.0 to 2,910.7  M2, M4  2.9 ns of 6.45 ns, both ways
``scan_in``, ``scan_out`` (40)         west   y = 1,044.1 to 1,164.2  M3, M5  16 ns of 40 ns in shift; in func wire within 6.45 ns, 4.84 ns to a partition's pin
``scan_en``                            west   y = 1,122.2             M5      16 ns of 40 ns in shift, held at 0 in func
``tck``                                west   y = 1,166.8             M5      clock
``tms``, ``tdi``, ``tdo``, ``tdo_oe``  west   y = 1,165.1 to 1,165.9  M3, M5  20 ns of 50 ns, both ways
``trst_n``                             west   y = 1,166.8             M3      asynchronous, wire within 6.45 ns
=====================================  =====  ======================  ======  ==========================================

The exact shapes are in the LEF abstract, which agrees with the GDS pin for
pin (run ``signoff-13``, ``make handoff-trial``). Twenty input bits are never read: ``ahb_htrans[0]``,
``ahb_hwdata[31:16]`` and ``hit_data[30:28]``. Tie or drive them as you like.

Supply
------

VDD and VSS enter at five TopMetal2 taps each on the north edge, where the
chip's TopMetal2 trunks must end. Each tap is a 20 by 20 um square whose
north side lies on the die edge. Each VSS tap stands 68 to 94 um east of
its VDD tap, where the TopMetal1 bridge of the block's north VDD strap
under its stub clears the VSS straps. The centres are at y = 1,263.86 um
and:

====  =========================================  ===================================================
Net   Tap centres, x (um)                        Current at 1.25 times (mA), west to east
====  =========================================  ===================================================
VDD   571.87, 1,715.62, 2,859.36, 4,003.11,      47.9, 50.1, 50.0, 51.0, 48.3 (247.2 in all)
      5,146.85
VSS   639.87, 1,810.12, 2,914.86, 4,085.11,      50.6, 50.5, 50.2, 48.6, 47.3 (247.1 in all)
      5,189.85
====  =========================================  ===================================================

The currents come from the top's drop analysis with the four partitions'
power counted, at 1.25 times the peak workload's 237.3 mW (run
``signoff-13``, ``make power-targets``). Size each trunk for its tap's
current and the drop you allow up to the tap.

Inside the block the drop from the taps is 0.983% on VDD and 0.925% on VSS at 1.25 times the
power (run ``signoff-13``, ``make flat-drop``), against a budget of 2%. The
drop in your trunks up to the taps comes on top.

Clocks
------

``clk`` is the core clock, 6.45 ns in the functional mode ``func`` and
40 ns while scan shifts (``shift``). ``tck`` is the TAP clock, 50 ns,
asynchronous to ``clk``. Each has its own tree in the block, from its pin.
The insertion delay from the pin to the registers, with an ideal edge at
the pin, is in the timing views (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge, run ``signoff-13``):

======  ==================  ==================
Corner  ``clk`` (ns)        ``tck`` (ns)
======  ==================  ==================
slow    1.327 to 2.053      0.481 to 0.494
typ     0.881 to 1.332      0.307 to 0.316
fast    0.616 to 0.929      0.213 to 0.219
======  ==================  ==================

The earliest ``clk`` sinks are inside the partitions' SRAMs, which are
clocked ahead of their registers on purpose. With ``clk`` driven by an
``sg13g2_buf_4``, the mean arrival at the top's registers is 2.098 ns at
the slow corner and 0.924 ns at fast (run ``signoff-13``,
``make layout-figures``). The port budgets count from this mean. Your tree must
therefore clock the registers that talk to the block's ports (in the
hit-collection block, the trigger-decision block and the AHB fabric) at
the same time as this mean, or take the difference from the budgets.

The block was closed with 0.2 ns of setup and 0.05 ns of hold uncertainty
on both clocks and 5% early and late derates on cells and nets. Leave the
same margin on your side of each port. Between ``tck`` and ``clk`` every
crossing is synchronized inside the block, so you need no relation
between the two clocks.

Resets
------

Both resets are active low and asynchronous at the pin. At power-on, start
``clk`` and ``tck``, hold ``rst_n`` low for at least 9 ``clk`` cycles and
``trst_n`` low for at least 100 ns (two ``tck`` cycles) with ``clk``
running, then release them. After ``rst_n`` rises, the AHB slave takes
transfers within 5 cycles and ``hit_ready`` rises within 9. The AHB
response registers have no reset. They take a defined value at the first
rising edge of ``clk``, and the fabric must start no transfer before that
edge. Five ``tck`` cycles with ``tms`` high reach Test-Logic-Reset, which
selects ``IDCODE`` but keeps the test-mode bit, the start bit and the
signature selection, which ``trst_n`` clears.

``rst_n`` alone clears the functional logic, drops events in flight,
aborts BIST and drops a signature request, and leaves the TAP's instruction
and test bits alone. ``trst_n`` alone clears the TAP and ends test mode
within 3 ``clk`` cycles, and lets a running BIST or signature copy finish. The interface specification (section Resets) gives
the full effect of each.

Test access
-----------

The TAP has a 4-bit instruction register. Test-Logic-Reset selects
``IDCODE``, which reads 0x1A5E1001. Its manufacturer field holds no JEDEC
code, and the interface specification leaves it to the integrator. The TAP
samples ``tms`` and ``tdi`` on the rising edge of ``tck`` and updates its
registers on the falling edge, in Update-DR, Update-IR and
Test-Logic-Reset. ``tdo`` changes on the falling edge of ``tck``, and
``tdo_oe`` is high while it carries data.

=====  ===============  =======  ===========================================
IR     Instruction      DR bits  Use
=====  ===============  =======  ===========================================
0001   ``IDCODE``       32       identification
0010   ``TEST_MODE``    1        test-mode bit, takes the written bit at Update-DR, cleared by ``trst_n``
0011   ``BIST_START``   1        start bit
0100   ``BIST_STATUS``  3        ``{sig_ready, fail, done}``, bit 0 first
0101   ``SIG_SELECT``   5        signature number 0 to 27, which starts its copy
0110   ``SIG_DATA``     32       the selected signature, bit 0 first
other  ``BYPASS``       1        bypass
=====  ===============  =======  ===========================================

Scan
~~~~

The block has 20 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 3 run through the block's own logic and hold 1,153 flops
each. Chains ``4k`` to ``4k+3`` run through partition *k* and hold
1,141 or 1,142 flops each. To shift, set the test-mode bit with
``TEST_MODE``, then hold ``scan_en`` high and shift at up to 25 MHz on
``clk`` (40 ns, the period that ``shift`` was signed off at). Out of test
mode ``scan_en`` has no effect. The memories are disabled while scan
shifts. Every chain shifted end to end on the final netlists (``make
scan-shift``, run ``signoff-13``). No test patterns come with this release.

Memory BIST
~~~~~~~~~~~

Each of the 28 SRAMs has its own March C- engine with a 32-bit signature.
Run BIST from the TAP with ``clk`` running and ``rst_n`` high:

1. Load ``BIST_START`` and write its bit with 0, then with 1. A start bit
   that was never seen low does not start BIST.
2. Load ``BIST_STATUS`` and read it until ``done`` (bit 0) is 1. BIST
   takes about 2,600 ``clk`` cycles, and the block refuses hits and AHB
   transfers while it runs. The interface specification (section Test
   access port) gives the cycles from the start to the first refusal.
3. Read ``fail`` (bit 1). It must be 0.
4. For each signature number from 0 to 27, load ``SIG_SELECT`` and write
   the number, load ``BIST_STATUS`` and read it until ``sig_ready`` (bit 2)
   is 1 (at most 64 ``clk`` cycles), then load ``SIG_DATA`` and read 32
   bits.

Numbers 0 to 3 are the event-buffer slots, and ``4 + 6k + m`` is SRAM *m*
of partition *k* (0 coordinates, 1 owner table, 2 to 5 segment banks 0 to
3). A good block gives:

===========================  ================  ==============================
Signature numbers            SRAM              Expected value
===========================  ================  ==============================
5, 11, 17, 23                owner table,      0x01AE6667
                             256 by 16
all others                   256 by 32         0x0C49622D
===========================  ================  ==============================

The reference model computes these values from the March sequence and the
MISR. The final netlists gave all 28 through the TAP, with ``done`` seen
after 2,682 cycles and ``fail`` at 0 (``make bist-netlist``, run ``signoff-13``).
When BIST ends, the block returns to normal operation through its own
reset. Done, fail and the signatures hold until the next reset or start.

Views
-----

``make handoff`` writes the views of the block, and of the partition it is
built from, into ``build/handoff/rrf_core/`` and
``build/handoff/rrf_partition/``, from the final layouts. It checks each
view against its layout and ends with ``build/handoff/MANIFEST.txt``, which
names every file with its size and SHA-256, the commit and whether the tree
was clean, and the layout and sign-off run each level came from. It fails
when a view is missing or empty, or when the abstract lacks a pin of the
layout. It takes about two minutes. ``make handoff-trial`` then times each
level from its views in ``sta`` against its sign-off run, at the slow,
typical and fast corners, and compares the pins of each LEF with its GDS.

=================================  =========  ===================================================
File (``rrf_core``)                Size       Contents
=================================  =========  ===================================================
``rrf_core.gds``                   105.5 MB    layout with fill, partitions and SRAMs merged in
``rrf_core.lef``                   0.1 MB     abstract: outline, pins, supply taps, obstructions
``rrf_core_slow.lib`` and          0.6 MB     timing model in ``func``, with the insertion delay
``_typ``, ``_fast``                each
``rrf_core_shift_slow.lib`` and    0.7 MB     timing model in ``shift``
``_typ``, ``_fast``                each
``rrf_core.v``                     5.0 MB     final netlist without supply pins and fill
``rrf_core_pg.v``                  9.4 MB     final netlist with supply pins, fill included
``rrf_core_slow.spef`` and         52.5 MB    parasitics of the top's nets at each corner
``_typ``, ``_fast``                each
``rrf_core_func.sdc``,             6 kB       constraints of each mode, stand-alone
``rrf_core_shift.sdc``             each
=================================  =========  ===================================================

The partition's folder holds the same set for ``rrf_partition``. To time
the block flat, read ``rrf_core.v`` with the kit's cell and SRAM Liberty
and the partition's Liberty of the same corner and mode, then the top's
SPEF and SDC. The top's layout and sign-off read the partition's views
written with each corner's parasitics, from the same extraction as the
partition's hand-off views. Timed from its own hand-off files, the top
gives the sign-off's worst slack of each path group to 2 ps at every mode
and corner, and every endpoint to 2 ps (run ``signoff-13``, ``make
handoff-trial``), and its LEF and GDS pins agree.

The timing models stand for the whole block at one corner and mode, with
``clk`` and ``tck`` as clocks. They leave out the exceptions that name a
``-to`` point, so they may be tighter than the constraints where those
apply, on the scan outputs in ``func`` and on the crossings between the
clocks. The SPEF files take the
kit's nominal extraction with the capacitance 12% higher at the slow corner
and 12% lower at the fast one. The SDC files resolve the mode, keep every
exception with its reason, and name the register whose clock arrival the
port budgets count from.

Open items
----------

These stand open at release 1.5, each listed in the project's pending
list:

* The shared fitter fits at most one chain every 58 cycles, so the block
  keeps one event per 1,117 cycles only while an event holds at most 19
  fitted chains. 32 events of 24 rings of 10 hits arrive at one event per
  1,395 cycles (``make bench-fitrate``, run ``fitter-rate``). Plan the
  trigger's event rate with that, or raise ``min_hits``.
* The strip's logic uses 54.9% of its area against the planned 62%,
  because the strip must be 240 um high to route. At 62% it would be
  196 um, and global routing overflowed beside the slot SRAMs
  (``make check-floorplan``, run ``signoff-13``).
* Each partition's cells and SRAMs fill 63.1% of its core against the
  planned start at 62%. Once the strip is 240 um, the top's die-area goal
  of 7.3 mm2 leaves the partition 1,016.82 um of height.
