Solver on a modulo schedule
===========================

Run ``fitter-modulo``: the RTL change in ``2026-12-26-fitter-modulo.patch``
(in this folder) applied to commit ``197d644``, whose RTL is that of
releases 1.4 and 1.5, on 2026-12-26; then the bench's default runs,
``make bench-fitrate``, ``make bench-faults``, ``make bench-random`` and
``make bench-peak`` in a build of their own, a synthesis of the solver, the
accumulator and the fitter alone (kit's slow library, 6.45 ns clock, 4
threads, as runs ``fitter-rate`` and ``fitter-pipeline``), and three
layouts of the top from synthesis to global route at 4 threads with the
flow settings of release 1.4. The partition was not touched. The patch is
not applied by ``make`` or CI; apply it with ``git apply`` to repeat the
run.

Design
------

Run ``fitter-pipeline`` met the rate up to 44 chains with a second
multiplier and did not route. This design keeps the one multiplier and
fills it: a repeating schedule of 26 slots carries up to three chains, each
through three stages of 26 steps (59 steps in all).

* Stage 0 issues the ten passes of ``A``, ``B``, ``C``, ``P`` and ``Q``,
  then ``det``, ``num_x`` and ``num_y``, and starts the divider as before.
* Stage 1 forms ``c_num = Sr - qx*Su - qy*Sv``, with ``Sr`` preloaded
  into the product's accumulator.
* Stage 2 multiplies ``c_num`` by ``RECIP[n]``, with
  ``floor((qx^2 + qy^2) / 4) * 65536`` preloaded from a small squarer, and
  gives the record. The integer result is the plan's, since the sum is
  exact either way.

That is 25 passes a chain against 30. One 84-bit adder resolves a product
in one cycle in place of the 21-bit chunks. The accumulator's job buffer is
stage 0's context, a stage-1 context holds about 100 bits and a stage-2
context 12. A record that waits for the output stops the solver through one
clock gate. The accumulator now drops short and open chains itself, carries
an event end on the chain that waits in its buffer, and takes one hit every
other cycle, so that four multipliers serve a hit's squares and the
previous hit's radius products (seven before). A chain enters every 26
cycles, so an event of up to 42 fitted chains keeps one event per 1,117
cycles (42 x 26 + 3 = 1,095), which covers every event at the reset
``min_hits`` of 6. An event of 85 chains at a ``min_hits`` of 3 would take
about 2,210 cycles. No event of 42 chains was run.

Results
-------

.. code-block:: text

   bench (12 default runs)   11 pass; workload fails at its peak window only ("longest 0 ns")
   bench: workload           FIGURE cycles_per_event 683 (releases 1.4 and 1.5: 931)
   bench: fitrate            pass, FIGURE fitrate_cycles_per_event 852 (1,395; limit 1,117)
   bench-faults              3 of 3 runs pass
   bench-random              22 of 24; workload fails at its peak window for both seeds
   bench-peak                FAIL, no window

Every record of these runs matched the model. ``start_to_error_cycles``
read 7 in two of three workload runs and 8 in the last, against 8 in the
release; the cause was not looked for.

.. code-block:: text

                      release 1.5                      trial
   solver alone       14,077 cells, 196,323 um2        15,856 cells, 208,360 um2
   accumulator alone  6,358 cells, 93,689 um2          6,339 cells, 93,064 um2
   fitter alone       22,213 cells, 308,563 um2        23,177 cells, 315,529 um2
   top synthesis      32,001 cells, 6,011,778 um2      33,459 cells, 6,024,442 um2

.. code-block:: text

   layout  RTL                         placement density (placer's minimum)  setup after placement  global route
   v1      first version               0.6278                                 -0.198 ns              984 tracks over (stopped)
   v2      two timing repairs          0.6416                                 +0.228 ns              52,620 tracks over (stopped)
   v3      with the shared multipliers 0.6250                                 +0.216 ns              3,052 tracks over (stopped)
   1.4     release                     0.6068                                 +0.186 ns              routed

In every layout the overflow lies at and east of slot SRAM 2, x = 3,800
to 4,400 um, where the accumulator's job bus runs towards the multiplier.
In v3 the router also reported that 785 nets must cross the strip west of
x = 4,262 um, where it counts 781 tracks. Two small timing repairs took the
overflow from 984 to 52,620 tracks, so the strip has no margin for this
netlist as placed.

The peak-power window needs the fitter busy while all four partitions run
their generations. After the loading event's last chain word, release
1.5's fitter works for 140 more cycles and the trial's for 83; the window
opens about 78 cycles after that word and must last about 47. The trial
would need about 60 more cycles of work queued ahead of the solver, about
three more buffered jobs (some 840 registers), and the case generator's
constants alone cannot make a window with the present buffer.

Decision
--------

The trial is not taken in release 1.5. It meets the rate at the reset
configuration for 12,664 um2 of top area, but global routing stopped at
slot SRAM 2 and the peak-power window emptied. Holding the fitter's units
west of slot SRAM 2, as the register block is held, and a deeper job buffer
for the peak window were not tried. ``rrf_core.fitter_rate`` stays in the
pending list with these figures.

Not run on the trial: the sign-off, ``xcheck``, the equivalence proofs, the
mutants, and layouts with this release's taps and density of 0.59.

Seeded placement
----------------

The patch was applied again to commit ``eac2e76``, whose first placement
starts from release 1.5's register places (run ``start-reset``), and the
top was laid out to global route at 4 threads. The seed placed 4,423
registers; 209 had no place in it (202 of them the new solver's).

.. code-block:: text

   setup after placement       +0.223 ns
   setup after the tree        +0.174 ns
   nets across x = 3,859 um    700 (597 with the release RTL, seeded)
   global route                3,130 tracks over (Metal5 1,502, Metal3 1,384), stopped
   tightest area               (4118.4, 1166.4) um, 221%

2,429 of the 3,130 tracks lie between x = 3,800 and 4,400 um, round slot
SRAM 2, as in the layouts placed from scratch. The seed does not make
this fitter routable.

