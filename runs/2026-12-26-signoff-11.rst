Sign-off of release 1.4
=======================

Run ``signoff-11``: a checkout of commit ``8611c8b`` beside the project's
other checkouts, so that the lock check reads the lock, with the build
folder of run ``signoff-10`` copied into it, then ``make THREADS=12`` and
``make signoff THREADS=12 SIGNOFF_RECORD=--record`` with an empty HOME,
from 03:53 to 06:31 UTC on 2026-12-26. ``make`` laid nothing out again
(every stage's inputs were unchanged) and redrew only the pictures.
``runs/signoff.csv`` is written by this run.

Run ``signoff-10`` is the layout: a clean checkout of commit ``9375347``
with an empty ``build/`` and an empty HOME, ``make THREADS=12`` from 02:33
to 02:46, then ``make signoff``, which signed off the partition (28 checks
passed; the lock was not applicable, since that checkout had no lock
beside it) and was stopped during the top's run, when the new tests had
landed. The commits between ``9375347`` and ``8611c8b`` change only the
testbench, the test cases and the model's case generator. Both levels'
final DEFs of run ``signoff-10`` are the same, byte for byte, as those of
the trial build below, and the partition's is the same as that of release
1.3 (run ``signoff-7``).

.. code-block:: text

   run signoff-11, commit 8611c8b, the layouts of signoff-10
   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
       mutants all: 86.667 % (at least 85), 26 of 30 caught (top); 26 of 30 (partition)
   signoff-checks: every project script and its self-test passes but power-targets and power-reports:
       FAIL: rrf_core VDD: Metal1 carries 0.367 mA in 0.44 um at (588.5, 1262.5), 83% of its limit
       FAIL: flat VDD: Metal1 carries 0.373 mA in 0.44 um at (588.5, 1262.5), 85% of its limit

What changed
------------

A start written while BIST runs was reported done early. The TAP held done
at 0 after a new start only until the first falling ``tck`` edge at which
the synchronized done read 0, which while BIST runs is at once, so the
first BIST's done was reported when it ended: a capture at about cycle
2,595 read ``BIST_STATUS`` 0b101 before the second BIST had run, and after
a failing first BIST done 1 could come with the fail bit already cleared.
A start and a selection written while BIST runs were taken in the same
cycle at its end, so the copy shifted a signature that the new BIST was
clearing and sig_ready rose over a holding register of 0x00000000.

The start bit now reaches ``clk`` on a line that the TAP changes only once
``clk`` has echoed its last level, so every start written 1 after 0
arrives as a low and a high and none is lost to a later write. ``clk``
reports done one cycle after fail has settled and never while a start
waits, and the echo follows the report by one cycle, so the TAP sees done
drop before it sees the echo; the TAP holds done at 0 from the write until
the echo. A waiting start goes before a signature copy. The crossing
entries name the new registers, and their reasons say why fail and the
holding register are static while done and sig_ready read 1.

New tests, each seen to fail on the RTL of release 1.3 and to pass now:
``restart`` in bench run ``bist`` (done 1 at cycle 2,601, before the
second BIST could have ended at cycle 5,106, at 6.45 ns; at cycle 2,586 at
30 ns), ``restartsig`` in bench run ``teststart`` (``SIG_DATA`` 0x00000000
for 0x0C49622D at 6.45, 25 and 30 ns, and with the start and the
selection reaching ``clk`` in one cycle), and ``bistrestart`` in ``make
bench-faults`` (done 1 with fail 0 at cycle 2,601 after a failed BIST).
The new RTL moved the sign-off's mutant draw, and the top first caught 24
of 30 (80%). Two further tests catch mutants 24 and 22: the lattice case
in bench run ``caps``, whose builder stalls on its writes so that a
segment bank's read register is used a cycle after its read (35,615
dropped pairs against the model's 35,622 with the mutant), and starts
written one or two ``tck`` cycles after ``rst_n`` rises, at 16 release
phases, in bench run ``resets`` (one start taken a ``tck`` cycle late with
the mutant). Each failed on a copy of the RTL with its mutant
(``tests/cases/mutants/core_22_dense.patch``, ``core_24_dense.patch``).

Layout of the top
-----------------

With the settings of release 1.3 the new netlist stopped global routing
with 17 gcell edges short of tracks, all horizontal, at slot SRAM 2
(x = 3,800 to 4,250 um, y = 1,036 to 1,274 um). Most of the accumulator
lies east of that SRAM, above partition 3, and its job bus runs west to
the solver over and under it; over the SRAM only Metal5 runs east-west.
In release 1.3 the same held, and the register block sat west of the SRAM
(x = 2,800 to 3,600 um); with the new netlist it spread across it (x =
3,600 to 4,800 um), so that its read data to the AHB pins passed the SRAM
too. The trials ran from the floorplan to global routing at 4 threads:

=====================================================  ==============  ==========================================
Trial (top)                                            Congestion      Outcome
=====================================================  ==============  ==========================================
settings of release 1.3                                1,050           stopped, 17 edges short of tracks
placement density 0.58                                 1,561           stopped
placement density 0.56                                 945             stopped
accumulator and register block fenced between slots    not reached     placement failed (fences over pitch bands)
1 and 2, or west of slot 2
accumulator and register block in spans, 0.55 / 0.45   91,827 /        stopped, the spans crowded the centre
                                                       206,554
no cells below the inner slot SRAMs / below all four   2,565 / 2,075   stopped
slot SRAM straps 2 um (20 um pitch)                    621             routed; detailed routing at 8 threads left
                                                                       518 violations over slot SRAM 2, not
                                                                       converging
slot SRAM straps 4 um at 40 um pitch                   689             routed (not taken further)
slot SRAM straps 2 um at 40 um pitch                   1,079           routed; detailed routing stopped at 19 to
                                                                       39 violations, not converging
register block in a span from x = 3,000 um, straps     1,594           stopped
4 um
register block in a span from x = 3,000 um, straps     1,061           routed, 0 violations
2 um
=====================================================  ==============  ==========================================

Congestion is the sum of the final report's overflow over all layers.
The release takes the last: 2 um straps give Metal5 3% more tracks in all
(476,336 against 462,996) and about 28 more over each slot SRAM, and the
register block's span keeps its read data off slot SRAM 2. At 12 threads
the same settings gave the same placement and a clean route (run
``signoff-10``), with the flow's last repair at +0.136 ns (func, slow,
corner extraction). The partition was not laid out again.

Release 1.3 against release 1.4
-------------------------------

=====================================  ============================  ============================
Figure                                 Release 1.3 (run signoff-7)   Release 1.4 (this run)
=====================================  ============================  ============================
partition layout                       as laid out                   the same, byte for byte
strip utilization                      54.4% (listed)                54.6% (listed)
slot SRAM straps (Metal5)              4 um at 20 um                 2 um at 20 um
top setup, func, slow                  +0.057 ns                     +0.143 ns
top setup, shift, slow                 +0.189 ns                     +0.249 ns
top hold, fast                         +0.082 ns                     +0.084 ns
flat setup, func, slow                 +0.057 ns                     +0.143 ns
flat setup, shift, slow                +0.233 ns                     +0.304 ns
flat drop at 1.25 times, VDD and VSS   1.133%, 0.925%                1.150%, 0.933%
top cells, synthesized                 32,013                        31,993
top power, workload                    236.7 mW                      236.2 mW
top drop, VDD and VSS                  0.518%, 0.363%                0.531%, 0.376%
levels' drops added at 1.25 times      1.222%                        1.238%
worst supply segment, share of limit   top 68.6% at (577.0, 1255.0)  top 83.5% at (588.5, 1262.5)
top wire length                        3.985 m                       4.218 m
worst pitch stage                      +0.261 ns (fitter entry)      +0.516 ns (fitter entry)
top clock mean arrival, slow / fast    2.081 / 0.942 ns              2.270 / 0.966 ns
top mutants                            26 of 30 (signoff-9)          26 of 30
=====================================  ============================  ============================

The top's supply segment beside the west tap now carries 83.5% of the
LEF's limit at 1.25 times the power, over the specification's 70%. It is
the VDD Metal1 rail in the top row, between the VDD tap and the opening
that the VSS stub cuts in the north VDD strap, which is not bridged
(review R25). Every other segment of the top is within 33.2%. The
placement of this release puts more current into that row than release
1.3's did; a TopMetal1 bridge of VDD under the stub, as at the east tap,
would mend it, and needs the top's grid, layout and sign-off again, which
were not run for this release. The miss is listed in ``signoff/pending``,
and ``make power-targets`` and ``make power-reports`` fail on it.

.. code-block:: text

   flat: func at fast: setup WNS 1.8687 ns, hold WNS 0.0836 ns
   flat: func at slow: setup WNS 0.1432 ns, hold WNS 0.2654 ns
   flat: shift at fast: setup WNS 4.6189 ns, hold WNS 0.0836 ns
   flat: shift at slow: setup WNS 0.3036 ns, hold WNS 0.2654 ns
   total drop at 1.25 times: rrf_partition 0.575% + rrf_core 0.663% = 1.238% (limit 2.0%)
   Metal1        0.367     0.44    0.440     83.5%  588.5 1262.5  over
   listed utilization near 62% 54.6% (cells 644562 um2, SRAMs 197954 um2)
   bist: done after 42 polls, about 2682 cycles; fail bit 0
   antenna: 287 categories, 256 items in build/checks/antenna/rrf_core_bare.lyrdb
   worst: 0.516 ns in u_fitter.u_accumulator.entry_*
   VDD: worst drop 13.80 mV = 1.150%
   VSS: worst drop 11.20 mV = 0.933%

Not run or not shown
--------------------

The top's sign-off of run ``signoff-11`` was started by hand, with the
same command and ``--record``, beside the partition's run and the scripts
that need no report, into a folder of its own; ``make signoff`` was
stopped where it would have started the same run, and the scripts that
read the sign-off's reports were run by hand afterwards (``make
signoff-late-checks`` with that folder in place). Run ``signoff-10``'s
sign-off of the top was stopped before its end and judges nothing.

The integration guide's places of the west-edge pins now come from this
run's hand-off LEF. Those of ``scan_en`` and the TAP pins in release 1.3's
guide did not match release 1.3's layout either; of the west pins, only
``scan_en`` (now y = 1,122.2 um on Metal5) and the top of the ``scan_out``
range moved in this release.

The clean-clone CI run of ``8611c8b`` passed in 1,646 s beside this run.
The documents and records committed after it were not run through CI.
The top's surviving mutants 19, 21, 25 and 26 are argued from the RTL and
the testbench's runs, not proved; they were not run through the
equivalence checker. ``make bench-fitrate`` fails and is not run by
``make signoff``. A TopMetal1 bridge at the west tap was not tried.
