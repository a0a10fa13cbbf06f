Sign-off of release 1.3
=======================

Run ``signoff-7``: a clean checkout of commit ``3ca0b13`` with an empty
``build/`` and an empty HOME, then ``make THREADS=12`` and ``make signoff
THREADS=12 SIGNOFF_RECORD=--record``, from 14:28 to 17:25 UTC on
2026-12-25, with a clean-clone CI run of the same commit beside it
(failed on the top mutants, as below). ``runs/signoff.csv`` is written by this run. Both levels were
laid out again from the RTL and constraints of release 1.3. The layouts
are the same, byte for byte, as those of the trial builds below, which
were made from the same files at the same thread count.

.. code-block:: text

   run signoff-7, commit 3ca0b13
   SIGNOFF FAIL rrf_partition (not signed off): 28 passed; failed: lock
   SIGNOFF FAIL rrf_core (not signed off): 27 passed; failed: lock, mutants, levels
       fail files: 2 of 8 locked files are missing or changed: tb/rrf_tb_rings.sv, tb/rrf_tb_tap.sv
       fail all: 80 % (at least 85), 24 of 30 caught
   signoff-checks: every project script and its self-test passes
   signoff rc=2

   run signoff-8, commit fb66c92, the same layouts
   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rrf_core (not signed off): 29 passed; failed: mutants
       fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
       note: survivor 26 (all): rtl/rrf_tap.sv:190: u_tap.start_q stuck at 1 in '!start_q'

   run signoff-9, commit dd97223, the same layouts
   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
       mutants all: 86.667 % (at least 85), 26 of 30 caught (top); 26 of 30 (partition)

What changed
------------

The TAP takes every update on the falling edge of ``tck``: the data
registers in Update-DR, the instruction in Update-IR and the return to
``IDCODE`` in Test-Logic-Reset. Before, they took the rising edge that
leaves the state, so BIST started only when ``tck`` ran again; with
``tck`` stopped after the falling edge of Update-DR of ``BIST_START``, no
BIST started in 3,000 ``clk`` cycles. ``hit_ready`` now falls at the 7th
``clk`` edge after that falling edge (bench run ``teststart``).

The signature copy request is a toggle that changes only when no request
is outstanding. A selection written while one is outstanding is requested
again, with the latest selection, when the outstanding copy is
acknowledged, and sig_ready waits for it. A single toggle could not count
two outstanding requests: with two selections in a row at a 35 or 40 ns
``clk``, sig_ready read 1 before the copy and ``SIG_DATA`` read the wrong
value in 5 and 7 of 21 spacings (bench run ``bist``). The core reset now
enters ``tck`` through a reset synchronizer of its own, which drops done
and sig_ready at once, before ``rst_n`` clears them on ``clk``. After a
failing BIST, a ``BIST_STATUS`` capture in the two ``tck`` cycles after
``rst_n`` read done 1 and fail 0 at 7 of 15 offsets (``make
bench-faults``, run ``bistreset``); it now reads done 0.

``scan_en`` is held at 0 in ``func`` only. In ``shift`` it is timed from
its pin with 16 ns of input delay at the top and 20 ns at the partition's
pin, so its path to every scan cell and clock gate is checked against the
24 ns that remain. The partition's timing view, written in ``func``, takes
the ``scan_en`` pin's arcs from a second model written with the pin free.
Shift setup at the slow corner fell from +4.379 to +0.189 ns at the top,
on the enable's run to partition 2's pin. In ``func`` the top also bounds the wires from the scan
inputs to the partitions' scan pins to 4.84 ns, so that the path behind
the pin, less the partition's clock insertion that its view credits, fits
the 6.45 ns that the flat check applies as far as the scan cell. Flat
timing in ``func`` at slow went from -0.771 ns (run ``signoff-6``) to
+0.057 ns, and every scan path passes.

The workload run's peak-power window now lies in a stream that gives the
fitter a backlog: one event of 80 chains of 3 hits, then three events of
256 hits and one of 12, timed so that all four partitions run their
generations while the fitter ends those chains. The window is 213,085 to
213,433 ns (54 cycles). ``make bench-peak`` probes the design and finds
all four partitions in generations and the solver busy in 55 of 55 cycles
around it, with each partition's segment banks enabled in 69% to 100% of
them. The window of release 1.2 (16,263 to 18,998 ns) held the first four
events, with nothing for the fitter to do.

Trial layouts
-------------

The first layout of the top with these files stopped at global routing:
13,862 tracks over, up to 277% of the capacity at (1,814, 1,152) um,
beside and below slot SRAM 1, where the strip has Metal5 alone over the
SRAM. The nets there were mostly the solver divider's carry-save
registers (``rem_x_*``, ``rem_y_*``) and slot 1's read data. The same
files at 6 threads gave the same overflow, and leaving out the new bound
on the scan wires gave 13,751, so neither caused it: the small change of
the top's netlist moved the divider next to the SRAM.

=============================================  =====================  ==============================
Trial (top, from the floorplan)                Global-route overflow  Outcome
=============================================  =====================  ==============================
target density 0.65 (release 1.2)              13,862                 stopped
cells at most 50% below the inner slot SRAMs   not reached            detailed placement failed
the fitter in one region east of slot 1, 0.6   353,646                stopped
the same at 0.7                                278,120                stopped
routability-driven global placement            13,862                 stopped
target density 0.60                            743                    routed, 0 violations
=============================================  =====================  ==============================

The fitter's region held 23,030 cells (351,714 um2) and pushed every other
unit out of the strip's centre. At a density of 0.60 the strip's cells,
55% of its free area, spread evenly enough, and the tightest spot is
189% at (4,104, 1,152) um.

A partial sign-off of that layout (``slack``) missed setup in ``func`` at
slow by 0.034 ns on three endpoints, from the functional reset into the
solver's multiplier operand (``func_rst_q`` to ``op_b[9]``). The flow's
extraction read the same path +0.29 ns: it gives the strip's long wires
less resistance than the sign-off's. A new stage, ``5_5_eco_extracted``,
times the routes with the hand-off extraction of each corner, which the
sign-off agrees with (the path read -0.034 ns there too), and repairs
what misses a margin of 0.05 ns (setup) or 0.02 ns (hold). It repaired
the top to +0.059 ns and left the partition (+0.194 ns) alone.

Release 1.2 against release 1.3
-------------------------------

=====================================  ============================  ============================
Figure                                 Release 1.2 (run signoff-6)   Release 1.3 (this run)
=====================================  ============================  ============================
die                                    5,718.72 by 1,273.86 um       5,718.72 by 1,273.86 um
partition utilization                  63.1% (listed)                63.1% (listed)
strip utilization                      55.1% (listed)                54.4% (listed)
top placement density                  0.65                          0.60
partition setup, func, slow            +0.188 ns                     +0.194 ns
partition setup, shift, slow           +18.59 ns                     +7.670 ns (scan_en timed)
partition hold, fast                   +0.084 ns                     +0.091 ns
top setup, func, slow                  +0.042 ns                     +0.057 ns
top setup, shift, slow                 +4.379 ns                     +0.189 ns (scan_en timed)
top hold, fast                         +0.083 ns                     +0.082 ns
flat setup, func, slow                 -0.771 ns                     +0.057 ns
top cells, synthesized                 31,978                        32,013
power window                           16,263 to 18,998 ns           213,085 to 213,433 ns
power, workload                        partition 41.92 mW,           partition 47.11 mW,
                                       top 209.9 mW                  top 236.7 mW
partition drop, VDD and VSS            0.386%, 0.353%                0.460%, 0.413%
top drop, VDD and VSS                  0.459%, 0.324%                0.518%, 0.363%
levels' drops added at 1.25 times      1.056%                        1.222%
flat drop at 1.25 times, VDD and VSS   1.008%, 0.815%                1.133%, 0.925%
worst supply segment, share of limit   partition 31.1%, top 54.4%    partition 38.9%, top 68.6%
wire length, partition                 2.294 m                       2.294 m
wire length, top                       4.246 m                       3.985 m
=====================================  ============================  ============================

The power rose by 13% with a window in which all four partitions run
their generations while the fitter works, and the drops and currents with
it. The worst supply segment is still the VDD Metal1 rail beside the west
tap, where the north VDD strap is opened at the VSS stub (review R25), now
at 68.6% of its share of the limit. The top's wire is 6% shorter at the
lower placement density.

.. code-block:: text

   flat: func at fast: setup WNS 1.7439 ns, hold WNS 0.0820 ns
   flat: func at slow: setup WNS 0.0567 ns, hold WNS 0.2604 ns
   flat: shift at fast: setup WNS 4.6127 ns, hold WNS 0.0820 ns
   flat: shift at slow: setup WNS 0.2326 ns, hold WNS 0.2604 ns
   total drop at 1.25 times: rrf_partition 0.575% + rrf_core 0.647% = 1.222% (limit 2.0%)
   rrf_core VDD Metal1 0.302 mA in 0.44 um, 68.6% of the limit, at (577.0, 1255.0)
   ok    utilization near 62% 63.1% (cells 573506 um2, SRAMs 304963 um2)
   listed utilization near 62% 54.4% (cells 641875 um2, SRAMs 197954 um2)
   bist: done after 42 polls, about 2682 cycles; fail bit 0
   antenna: 245 categories, 214 items in build/checks/antenna/rrf_core_bare.lyrdb (708 diodes removed)
   worst: 0.261 ns in u_fitter.u_accumulator.entry_* (pitch stages)

The lock check failed because the new tests had changed two locked
testbench files, the ring checker and the TAP driver. Commit ``fb66c92``
restores both as they were and moves what the new tests needed into the
testbench itself: the record times that the peak window reads come from a
queue of its own, and the TAP sequences that stop in an update state are
built on the driver's steps. The top's mutants check caught 24 of 30 (80%):
two survivors were in the new TAP logic. One made a start bit written 1
again, never seen low, hold done at 0; the other released the core reset
into ``tck`` one edge early. The signature run now writes ``BIST_START``
with 1 again after a BIST and expects done to stay 1, and captures
``BIST_STATUS`` at the second rising edge of ``tck`` after ``rst_n`` rises
and expects sig_ready 0 there and 1 later. Each check was seen to fail on a
copy of the RTL with its mutant (bench run ``bist``). Run ``signoff-8``
signed off both levels at ``fb66c92`` in a copy of this run's build;
``make`` in that checkout redid only the corner-extraction stage, whose
outputs came out the same, and the final DEFs are the same byte for byte.
The partition passed. The top caught 25 of 30 mutants (83.3%): the first
survivor had been read wrongly, as a start that always holds done, while it
is one that never does. Commit ``dd97223`` adds a start written 0 and then 1
with ``clk`` at 400 ns and ``BIST_STATUS`` read at once, which must show
done 0; it fails on a copy of the RTL with that mutant. Run ``signoff-9``
signed off both levels at ``dd97223`` in the same build, the partition into
a folder of its own so that the top's run could read the partition's report
of run ``signoff-8`` meanwhile. The project scripts were not run again:
their figures above are this run's, on the same layouts.

Not run or not shown
--------------------

The sign-off's ``rtl`` check rests some compare points of each level on
random cycles rather than a proof; ``make equiv`` proves both levels'
final netlists equal to their RTL and passes. The surviving mutants of the
top changed with the new TAP logic (run ``signoff-9`` lists them); they
were not run through the equivalence checker. ``make bench-fitrate`` fails
and is not run by ``make signoff``. The clean-clone CI run of ``3ca0b13``
failed on the top's mutants (80%), the same miss as this run's sign-off,
after 67 minutes, most of them in the fault builds of the testbench. A CI
run of ``fb66c92`` was stopped when run ``signoff-8`` showed the top's
mutants at 83.3%. Commit ``dd97223`` and the documents after it were not
run through CI here.
