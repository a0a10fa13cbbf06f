Four-state run of the RTL
=========================

Run ``xcheck``: ``make xcheck`` on the frozen RTL, with the bench's
``+test=xcheck``, before and after commit ``9a8a486``. The run used to
time out after 35,744 cycles with its records still expected:

.. code-block:: text

   [154.8 ns] xcheck: case small: 253 words, 20 events, 26 records
   ERROR: tb/rrf_tb.sv:189: four-state: timeout after 35744 cycles, 4 records still expected, hit source idle
   ERROR: tb/rrf_tb.sv:189: 4 expected records never left

The 26 are the records of the whole case as loaded. The run streamed only
its first 4 events, which give 4 records, so none of the expected records
was taken off the list. A trace of the run showed that no unknown was
involved. All four records left the core on ``ring_valid`` with the model's
data (``8000806401900413`` at 2,041 ns, ``c010000000000000``,
``c020000000000000`` and ``80306064019002a4`` at 2,499 ns), but the ring
monitor never judged them. Its ``judging`` flag, added with ``bfab2f0`` so
that a random start is not taken for a record, is set only by the bench's
``power_on`` task. The four-state run drives its own reset sequence and
never set it, and it never turned the design's assertions back on either.

The run now sets both at the end of the minimum reset, streams all 20
events of case ``small`` and checks every counter against the model's.
It passes in 1,958 cycles:

.. code-block:: text

   [12335.6 ns] xcheck: four-state: all records received (26 so far)
   [12567.8 ns] xcheck: counters: 20 events in, 20 out, 15 rings, 0 hits dropped, 1 capped, 0 anchors, 10 pairs, 0 chains dropped
   BENCH PASS

=====================================  ===================  ====================
Figure                                 Before               After
=====================================  ===================  ====================
events streamed                        4                    20
records expected                       4                    26
records left the core                  4, model's data      26, model's data
records judged                         0                    26
counters checked                       none                 all 8, as the model
cycles                                 36,092 (time-out)    1,958
``make xcheck``, wall time             3.7 s, FAIL          2.4 s, pass
=====================================  ===================  ====================

Because no unknown was found, the RTL was also run in two states with
every register and every word of the 28 macros drawn at random
(``make bench-random``). The 12 bench runs and the small and wide cases
pass with seeds 1 to 5, and the 12 runs with seed 11, so no unit was found
to decide on a word that the event has not written. The target runs seeds 1 and 2 in
48 s. Its self-test, a loader whose owner clear is tied off, gives wrong
records from the first event (``got c040000000000000``, expected
``0040c06401900e90``) and the owner table's assertion fires. Verilator's
random start was not used for these runs, because it fills each macro
with one repeated word.

The four-state run of the final netlists now also streams case
``small`` after its empty event and gives all 26 records as the model
does, in 1,933 cycles and about 5 s:

.. code-block:: text

   xcheck: case small: 253 words, 20 events, 26 records expected
   xcheck: case small: 26 of 26 records as the model's in 1933 cycles, 0 wrong, 0 missing
   XCHECK PASS

Both runs reject case ``small`` with the fifth record's ``r2`` one higher
(``make xcheck-selftest``, ``make xcheck-netlist-selftest``). Against the
bench of ``ba69848`` the RTL's self-test fails for another reason, a
time-out, because the records were not judged.

Not covered: the bench's ``+xcheck_bad_trst`` does not make the RTL's run
fail. Without ``trst_n`` the TAP's state register starts unknown, and the
first ``tck`` edge takes the ``default`` branch of the state decoder to
Test-Logic-Reset, so ``tdo_oe`` is known before the check starts, whatever
``tms`` is. The netlists' run keeps such an unknown, and its self-test
covers an unknown control output.
