BIST start across rst_n
======================

Run ``start-reset`` of 2026-12-26: the RTL change of commit ``ef98a61`` on
the release 1.5 RTL, the bench's runs ``bist``, ``resets`` and
``teststart`` on it, ``make THREADS=12`` of both levels, eleven layouts
of the top from the power grid to global route at 4 threads, and the seeded
placement that routed. The partition was not touched. The trials'
settings of units held in spans need ``2026-12-26-unit-spans.patch`` (in
this folder, not applied by ``make`` or CI) on the flow of commit
``5b5faeb``.

Fault
-----

The TAP moves the BIST start line only when the ``clk`` side has echoed its
last level. ``rst_n`` cleared the ``clk`` side's synchronizer of the line
and the echo, so while ``rst_n`` was low the echo read 0 and a line at 1
could not fall. A start bit left at 1 by a BIST, then written 0 and 1 while
``rst_n`` was low, left the line at 1 with a start due. When ``rst_n``
ended, the echo returned 1, the line fell and rose again, and BIST started
with no write after the reset. With the start bit at 0 before the reset,
the same writes started nothing.

Mend
----

The synchronizer of the TAP bits and the echo are no longer cleared by
``rst_n``, so the handshake runs through the reset and ``clk`` leaves reset
seeing the start bit's present level. The request toggle beside the start
line is cleared on both sides by ``rst_n`` and needs no clear in the
synchronizer. The settle counter that covered the synchronizer's forced 0
after reset goes.

.. code-block:: text

   bench run    release RTL                    patched RTL
   resets       FAIL, 9 misses (5,605 ms)      pass (6,863 ms)
   bist         pass                           pass (8,822 ms)
   teststart    pass                           pass (6,144 ms)

   resets: MISS clk 6.45 ns, start bit 1 before rst_n, release 10 cycles after
   Update-DR: hit_ready rose 5 cycles after rst_n, then fell 43 cycles after it and
   was low for 2585 cycles

Layout
------

Placed from scratch, the full layout stopped at global route. The change is a few flops at the
west end, but the new netlist (32,027 cells against 32,001) placed the
accumulator at the west end of the strip (mean x 1,210 um against 4,683 in
release 1.5) and the solver astride slot SRAM 2, and the router found more
nets across the strip beside slot SRAM 2 than it has tracks there.

.. code-block:: text

   [WARNING GRT-1285] 957 nets must cross the edge of the area from (0.0, 0.0) to
   (3859.2, 1273.9) um, but at these settings the router counts 721 tracks across it
   [INFO GRT-9011] Tightest area (3830.4, 993.6) (3859.2, 1022.4) um: 396% of what
   detailed routing can fill

Signal nets across x = 3,859 um in the placed databases, each counted once
and given to the unit of the register that its gates feed:

.. code-block:: text

                         release 1.5   patched RTL   trial acc
   all                   637           970           769
   solver to solver      257           666           215
   accumulator to itself 73            1             110

The trials held units in spans of the strip, as the register block is
held (``unit_order`` in the top's settings, each unit with an optional
start, end and density), from the power grid:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Setup after placement (ns)
     - Global route
   * - patched RTL
     - release settings
     - +0.087
     - 17,725 tracks over, 957 nets for 721 tracks (stopped)
   * - n58
     - density 0.58
     - +0.110
     - 12,609 over, 965 nets (stopped)
   * - acc
     - accumulator in a span from x 4,290 um, as release 1.5 placed it
     - +0.100
     - 12,929 over, 771 nets (stopped)
   * - a1
     - acc, density 0.58
     - -1.558
     - 15,449 over, 749 nets at x 3,953 (stopped)
   * - a5
     - acc, density 0.60
     - +0.202
     - 14,067 over, 755 nets (stopped)
   * - a2
     - accumulator from x 3,860, under slot SRAM 2
     - +0.130
     - 23,599 over (stopped)
   * - w1
     - acc, slot 2's logic held under its SRAM (x 3,860 to 4,285)
     - +0.194
     - 34,472 over, 1,141 nets (stopped)
   * - sol
     - solver held between x 1,880 and 3,840
     - -2.958
     - 220,583 over (stopped)
   * - accsol
     - acc and sol together
     - -3.421
     - 370,797 over (stopped)
   * - w2
     - w1, solver in a span from x 1,872 um at a density of 0.72
     - not reached
     - detailed placement failed (7,603 sites short)
   * - s1
     - solver held between x 430 and 2,800 um, accumulator as acc
     - -6.342
     - 282,846 over (stopped)
   * - s2
     - s1 with the solver up to x 2,990 um
     - not reached
     - detailed placement failed (4,084 sites short)

A region keeps every other cell out, so a solver held in one pushed the
rest of the strip's logic aside and timing and routing collapsed. Spans that follow release 1.5's arrangement came within 50
nets of the cut's tracks, and none routed.

Seeded placement
----------------

The first placement now starts from the registers' places in release
1.5's final layout (``flow/rrf_core_seed.txt``, generated by
``flow/place_seed.tcl``). Each register is held at its place while the
gates spread from the mean of their nets, and the timing-driven placement
then frees them. Held free in the first placement as well, the registers
moved about 120 um on average, 753 nets crossed the cut and global routing
stopped; legalized before the spreading, 661 to 670 nets crossed and it
stopped again.

.. code-block:: text

                              release 1.5   seeded, release RTL   seeded, patched RTL
   nets across x = 3,859 um   638           597                   632
   global route, tracks over  1,384         609                   1,220
   tightest area              170%          182%                  133%
   setup after placement      +0.333 ns     +0.267 ns             +0.039 ns
   setup after the tree       +0.400 ns     +0.266 ns             +0.220 ns
   detailed route             0 violations  0 violations          0 violations

These builds ran at 4 threads; the release's own build from scratch at 4
threads gave the release's figures exactly.

Decision
--------

The mend is taken with the seeded placement, and both levels are laid out
and signed off again (run ``signoff-13``).
