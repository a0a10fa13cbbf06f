Release 1.0 sign-off run
========================

Run ``release-1.0``: a clean checkout of commit ``7c40784`` with an empty
``build/`` and an empty HOME, then ``make THREADS=12`` and
``make signoff THREADS=12 SIGNOFF_RECORD=--record`` (sign-off at 6 jobs).
It started at 04:39 UTC on 2026-12-24. The flow took 2.5 minutes, the
partition's sign-off about 30 minutes beside the scripts that need no
report, the top's about 48 minutes (its DRC alone 46), and the scripts
after it 18 minutes. It ended at 06:21, 1 hour 42 minutes in all. The
figures are in ``runs/signoff.csv``.

Run ``signoff-3``, the same two commands in a clean checkout of commit
``5ed2924`` earlier that day, built the same layouts (every figure of
``runs/signoff.csv`` equal). Its top gave SIGNOFF OPEN on mutants alone
(25 of 30 caught). Commit ``acf0dc1`` then changed only the bench, and
``7c40784`` removed the mutant row from ``signoff/pending``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rrf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rrf_core: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 2596 s
         all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
         control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

==========================  =============  =============
Figure                      rrf_partition  rrf_core
==========================  =============  =============
setup, func, slow (ns)      +0.074         +0.158
setup, shift, slow (ns)     +18.442        +4.375
hold, func, fast (ns)       +0.091         +0.084
hold, shift, fast (ns)      +0.105         +0.076
power, workload, typ (mW)   40.72          204.38
IR drop VDD / VSS (%)       0.342 / 0.480  0.383 / 0.351
synthesized cells           28,250         32,001
wire length (mm)            2,239.5        3,722.2
DRC, LVS                    clean, 11/11   clean, 11/11
coverage, lines / branches  98.6 / 96.85   99.3 / 98.1
mutants                     27 of 30       26 of 30
gatesim                     24 of 24       24 of 24
==========================  =============  =============

The partition's worst setup path runs from ``disp_data_q[17]`` into the
coordinate SRAM's address, the top's from ``func_rst_q`` to the west
configuration stage. Hold is closest at the top's scan input
``scan_in[3]`` into the BIST holding register in shift.

Own scripts
-----------

Every script of ``make signoff`` ran. ``make signoff`` ended with exit
status 2, from ``make build-budget`` alone (listed):

====================================  ==============
Script                                Result
====================================  ==============
``make equiv``                        passes
``make scan-shift``                   passes
``make bist-netlist``                 passes
``make route-check``                  passes
``make xcheck``                       passes
``make xcheck-selftest``              passes
``make xcheck-netlist``               passes
``make xcheck-netlist-selftest``      passes
``make bench-random``                 passes
``make bench-random-selftest``        passes
``make bench-faults``                 passes
``make bench-faults-selftest``        passes
``make build-budget``                 fails (listed)
``make check-floorplan``              passes
``make flat-timing``                  passes
``make flat-timing-selftest``         passes
``make power-targets``                passes
``make power-targets-selftest``       passes
``make layout-figures``               passes
``make layout-figures-selftest``      passes
``make flat-drop``                    passes
``make flat-drop-selftest``           passes
``make power-reports``                passes
``make power-reports-selftest``       passes
``make handoff``                      passes
``make handoff-selftest``             passes
``make handoff-trial``                passes
``make handoff-trial-selftest``       passes
====================================  ==============

The BIST fault runs (``make bench-faults``) held one read bit of a macro at
1 for one BIST read. Each faulty run read ``fail`` through the TAP:

.. code-block:: text

   bistfault: good macros: status 101 after 42 polls
   bistfault: macro 0, read 1 of 1280: status 111 after 42 polls
   bistfault: macro 4, read 1280 of 1280: status 111 after 42 polls
   bistfault: macro 11, read 1280 of 1280: status 111 after 42 polls
   bistfault: macro 19, read 1280 of 1280: status 111 after 42 polls
   bistfault: macro 27, read 1280 of 1280: status 111 after 42 polls
   bistfault: macro 3, read 1280 of 1280: status 111 after 42 polls

Its self-test inverts partition 3's done in the column merge, and the run
then reads a pass for the fault at macro 27's last read, as it must.

The hand-off trial timed the top from its hand-off netlist, SPEF, SDC and the
partition's hand-off Liberty in a fresh session. The worst slack of each
group of paths agrees with the sign-off within 2 ps, except setup at the
slow corner in func, where the partition's final view reads the scan
outputs worse (+0.109 ns at ``scan_out[19]`` against +0.195 ns for the
outputs at sign-off). Endpoint by endpoint, the largest differences lie on
paths through a partition's pins, at most 0.127 ns worse (``scan_out[17]``,
shift, slow, setup) and 0.105 ns better:

.. code-block:: text

   mode   corner  side  endpoints  only one side  largest difference at one endpoint
   func   slow    max       10140              0  -0.118 ns at scan_out[17] (+0.573 against +0.692)
   func   slow    min       10024              0  +0.077 ns at column_result[8]$_DFF_P_/D (+1.567 against +1.490)
   func   fast    max       10140              0  +0.049 ns at column_result[9]$_DFF_P_/D (+4.552 against +4.503)
   func   fast    min       10024              0  -0.036 ns at column_result[8]$_DFF_P_/D (+0.557 against +0.594)
   shift  slow    max       14735              0  -0.127 ns at scan_out[17] (+19.185 against +19.312)
   shift  slow    min       14676              0  +0.105 ns at scan_out[13] (+3.244 against +3.139)
   shift  fast    max       14735              0  +0.049 ns at column_result[9]$_DFF_P_/D (+38.102 against +38.053)
   shift  fast    min       14676              0  -0.039 ns at scan_out[15] (+1.324 against +1.363)

The LEF and the GDS of each level agree pin for pin (165 and 238 pins) and
in their outlines.

The four-state runs give case small's 26 records on the RTL and on both
final netlists. The BIST run on the final netlists read all 28
signatures through the TAP after 42 polls (about 2,682 cycles), with the
fail bit 0. Every scan chain shifted (20 chains of 1,055 to 1,153 cells).

Flat timing of both netlists with the sign-off's parasitics:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   fast       1.9051     0.0000     0.0845     0.0000
   func   slow       0.0741     0.0000     0.2911     0.0000
   shift  fast       4.6185     0.0000     0.0845     0.0000
   shift  slow       4.3752     0.0000     0.2911     0.0000

Power targets at 1.25 times the workload's power (``make power-targets``):
the worst segment is the top's VDD Metal1 rail at (2745.2, 1300.3) um with
0.148 mA, 33.6% of its limit; the partition's worst is its VSS Metal1 rail
at 27.9%; every other layer and via class is at most 21.0%. The levels'
drops add to 1.079% (partition 0.600%, top 0.479%) against 2%. Feed
currents of the ten taps (mA):

===  =====  =====  =====  =====  =====  =====
Net  Tap 1  Tap 2  Tap 3  Tap 4  Tap 5  All
===  =====  =====  =====  =====  =====  =====
VDD  44.52  38.14  45.66  38.35  46.23  212.89
VSS  41.99  44.29  42.93  42.46  41.24  212.90
===  =====  =====  =====  =====  =====  =====

Flat drop of the die with its four partitions (``make flat-drop``), at
1.25 times each level's sign-off power (255.5 mW):

.. code-block:: text

   VDD: worst drop 10.60 mV = 0.883%
     top      5.84 mV = 0.486% at clkbuf_leaf_85_clk (3087.3400, 1074.0110)
   VSS: worst drop 10.00 mV = 0.833%
   levels' own runs at 1.25 times: top 0.479% + partition 0.600% = 1.079%, flat 0.883%
   FLAT DROP PASS

Mutant survivors at the top
---------------------------

The bench catches 26 of 30 at the top. The test-mode scan enable stuck at
0 in the test controller (``rtl/rrf_test_control.sv:23``), a survivor in
run ``signoff-3``, is now caught by ``+test=teststart``: it starts BIST in
test mode and holds ``scan_en`` high for 4,000 cycles, and ``done`` must
stay low because the memories are disabled while scan shifts. The four
survivors:

* ``rtl/rrf_pitch_delay.sv:17``, the east configuration stage's reset
  value (bit 7, ``curv_max[4]``): the stage reloads from the centre copy in
  its first cycle out of reset, while partition 3 is still in reset, so no
  event sees it.
* ``rtl/rrf_sram_1p_256x32.sv:88``, the held output of partition 1's bank 2
  loses its hold on bit 0: its lane takes the output only on the capture
  cycle right after a load, and its BIST engine compares only then too.
* ``rtl/rrf_ca_lane.sv:75``, bit 31 of a lane's entry forced to 1 on a slot
  that does not advance: a state of 1 to 3 becomes 5 to 7, which no
  generation up to ``GEN_MAX`` = 4 equals.
* ``rtl/rrf_core.sv:240``, partition 3's BIST done inverted in the column
  merge: done and the fail capture come two cycles early. With good macros
  no port shows it beyond that, and the specification gives BIST's length
  only as about 2,600 cycles. ``make bench-faults`` catches it with a fault
  at the last read of partition 3's macro, but it forces pins inside the
  macros, which the sign-off's bench may not do, so it does not count in
  the sign-off's score.

The first three are argued equivalent from the RTL, not proved by the
sign-off; its proof did not finish on them.

Not run
-------

The strict antenna deck of the kit was not run on the top's GDS. The
changed ``+test=teststart`` ran from random starts (``make bench-random``,
seeds 1 and 2, both pass) but not in the four-state mode, which runs case
small alone (``make xcheck``).
