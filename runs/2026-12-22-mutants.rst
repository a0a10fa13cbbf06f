Mutant check at both levels
===========================

Run ``mutants``: the sign-off command's mutant check (``--only mutants``)
on the RTL at 4 columns, first with the eleven original bench runs, then
with the directed events added for its survivors.

.. code-block:: text

   level      first run         after directed events   bar
   partition  24 of 30, control pass   27 of 30, 17 of 20   26 of 30, 14 of 20
   top        23 of 30, control pass   24 of 30, 16 of 20

The first partition run left survivors in the builder's forward-neighbour
mask, its pair-cap test at a group boundary, and the extractor's start
search at sorted index 34; the top's included the start search at index 40
of partition 3. None of the bench's events could reach them: no separation
window let a masked pair pass, no pair cap fell exactly on a group
boundary, and no chain started at those indices. The fix was in the tests
only. The claims case gained ladder events whose chain starts fall on
chosen indices in every partition, and a new case ``wide`` (sep_max 150)
tests every masked sector offset, long chains for the divider's upper
digits, and a cap on a group boundary. Those three partition mutants and
the top's start-search mutant are now caught.

What survives, by reasoning on the RTL and a traced run of one mutant:

* partition: a threshold bit that matters only when 256q = 25p, which has
  no solution in range; two degree write-back changes that need a hit that
  does not exist; a counter reset that the build repeats at its start;
* top: an entry-state bit that no generation reads, the SRAM wrapper's held
  output register, the BIST done merge (done a few cycles early), the
  divider's carry bit 70 (numerators near 2^70 give out-of-range fits), bit
  12 of the EVENTS_CAPPED counter (4,096 capped events), and the test-mode
  scan enable, which has no outcome that holds both in RTL and on the
  scanned netlist.

The partition passes; the top's shortfall stands in ``signoff/pending``.
