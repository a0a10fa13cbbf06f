Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Thirteen faults were shown, each
with a failing case; two had the same cause and are listed once. The plan
was corrected for every item. Each row names the test or run that covers
the fix; ``+test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Claims on one hit two or three cycles apart read the owner before the
       earlier claim's write, so a shorter claim overwrites a longer one; a
       read and write of one address in the same cycle returns undefined data.
     - high
     - Each claim is bypassed from the three claims before it, newest first;
       on a same-cycle read and write the bypass is always taken.
     - ``+test=claims`` (claims at distances 1 to 5, checked against the
       model); assertions in ``rrf_owner_table``.
   * - R2
     - With 16 sectors a uniform 256-hit event gives 5,760 to 12,672
       candidate pairs against 4,096, so segment building overruns.
     - high
     - 64 sectors at the scale of the separation window, each hit tested
       against its own sector and the four forward neighbours; a pair cap of
       4,096 tests with a stated rule, counted and flagged.
     - Model report of pairs per event; ``+test=caps`` checks the dropped
       anchors, the counter and the ``capped`` flag.
   * - R3
     - Generations and claims counted in lane cycles miss the single-port
       bank and the one-claim-a-cycle owner table; two generations at 1,024
       segments exceed 3,700 cycles.
     - high
     - Phases counted in bank accesses and claims; segment cap 256, at most
       four entries a hit; generation limit clamped to ``GEN_MAX``; states
       saturate; every capped event flagged. The plan derives each phase's
       worst case.
     - ``+test=caps`` (dense event at every cap) and ``+test=cycles``
       (partition cycle figure equal to the model's for every event).
   * - R4
     - One shared chain-return bus deadlocks a large event in partition 0
       behind a small one in partition 1.
     - high
     - Four separate return channels with their own register stages.
     - ``+test=order`` (a 256-hit event, then small events, with
       ``ring_ready`` stalls).
   * - R5
     - A stale idle level lets five one-hit events in a row dispatch into a
       busy partition, and costs 6 cycles an event.
     - medium
     - A busy bit per partition, set at dispatch and cleared by the
       ``disp_done`` pulse; the bound counted from dispatch to dispatch.
     - ``+test=backtoback``; the workload figure ``cycles_per_event``.
   * - R6
     - A scan enable passed through scanned, reset registers captures in
       mid-shift in partition 3; case analysis stops at the first register.
     - high
     - The scan enable is formed once at the west end and is a buffered net
       with no register, timed in ``shift``; scan data is not registered.
     - Scan shift simulation through all 20 chains on the final netlist; the
       floorplan and scan check fails if a register drives the scan-enable net.
   * - R7
     - BIST started during generations or while a slot fills corrupts data;
       a start bit that powers up at 1 starts BIST; in shift, ``BIST_EN`` and
       ``MEN`` change together.
     - high
     - BIST is a state of the core with the functional logic held in reset;
       a start needs the start bit seen low since reset, and the start
       line's handshake runs through ``rst_n``, so writes while ``rst_n`` is
       low start nothing; the wrapper sequences ``MEN``, ``BIST_MEN`` and
       ``BIST_EN`` and holds them at 0 in shift.
     - ``+test=bist`` (start in mid-traffic), ``+test=teststart`` (start bit
       already set, ``tck`` stopped; BIST held while scan shifts in test
       mode), ``+test=resets`` (start bit written 0 and 1 while ``rst_n`` is
       low, after a BIST left it at 1 and after ``trst_n`` left it at 0);
       assertions in the SRAM wrappers.
   * - R8
     - With ``rst_n`` alone asserted the fabric keeps issuing transfers; a
       reset response either loses writes, stalls the fabric or breaks the
       ERROR response.
     - high
     - Response registers without reset that give ERROR to every transfer
       and OKAY to every IDLE until the core has left reset.
     - ``+test=ahb`` (traffic during ``rst_n`` alone, and a transfer across
       the end of reset).
   * - R9
     - Done and fail crossed separately, and a signature from partition 3
       arrives after the TAP captures it.
     - medium
     - Only done (and the signature-ready bit) is synchronized; fail and the
       signatures are static before done; the selected signature is copied
       into a holding register with a ready bit that is polled.
     - ``+test=bist`` reads every signature through the TAP with polling;
       ``make bench-faults`` (a read bit stuck at the last compare of a
       macro in each column must read as fail); the BIST simulation on the
       final netlist; the crossing check.
   * - R10
     - Fed all along its pins, the partition's analysis sees no drop in its
       850 um TopMetal1 run, and the top sees its pins as ideal.
     - high
     - The partition is fed only at the north ends of its TopMetal1 straps
       and the top only at its five taps; the limit is shared as 0.6% and
       1.0%.
     - Each level's drop run with those sources (sign-off ``ir``); the flat
       drop run of the top with all four partitions (``make flat-drop``).
   * - R11
     - The six macros take 29% of a 1,225 by 850 um partition, leaving
       13 um2 a cell at 62%.
     - high
     - The partition and die sized from the macro and cell areas (about
       1,310 by 930 um, die 5,370 by 1,195 um), fixed at RTL freeze.
     - The first placement of each level at 62%, recorded in ``runs/``.
   * - R12
     - With every AHB input registered at its pin, an IDLE after a read gets
       a wait state, which AHB-Lite forbids.
     - medium
     - The control inputs reach the response registers through a small cone
       next to the pins; every read takes one wait state.
     - ``+test=ahb`` with protocol assertions.
   * - R13
     - When ``rst_n`` falls just before an edge, the synchronizer's output
       falls inside the setup window of the six reset registers that sample
       it side by side; they can split, and the AHB response registers can
       answer ERROR without its first cycle.
     - high
     - The synchronizer's output drives one settling register alone, and
       every register of the reset tree takes the reset from it; the minimum
       ``rst_n`` grows to 9 cycles.
     - ``+test=resets`` (``rst_n`` falling at eight offsets inside a read's
       wait state, with reads behind it and the response pair checked in
       every cycle); the crossings check, in which the synchronizer's output
       must feed only the settling register.
   * - R14
     - An event of 256 hits spread evenly, four in each sector, has 3,744
       neighbour pairs, within the 4,096 that must be tested, but the
       candidate ranges need 1,116 cycles against 1,024; the build stops at
       the pair cap and drops 44 anchors.
     - high
     - Each anchor read is also a candidate of the columns already loaded in
       its group, so a group's own pairs cost no range cycle, and range A
       starts after the last anchor. The ranges leave out sectors beyond a
       row edge. The cap counts only range candidates. The even event needs
       840 range cycles (420 with the second lane of R16), and the event
       bound is unchanged. Events whose
       groups straddle sectors can still reach the cap well below 4,096
       pairs (R16).
     - ``make build-budget`` (every event of every case within 4,096 pairs
       built in full); ``+test=spread`` checks the RTL against the model on
       the four even events and on 91 hits in one sector, two full rows, a
       checkerboard with empty sectors between and an event of exactly
       4,096 pairs.
   * - R15
     - A configuration written during traffic reaches each partition at its
       next event's first word; slots dispatch out of event order, so event 6
       can run with the new values and event 5 with the old, and the fitter
       can see ``min_hits`` change within an event.
     - high
     - Staged registers and a commit in ``CTRL`` that closes the hit input
       between events, copies the staged values once every event taken has
       sent its end-of-event record, and reopens the input when the values
       have reached every partition.
     - ``+test=reconfig`` (staged writes during traffic, a commit in
       mid-event, one with the core empty, one cut by ``rst_n``, every record
       against the model).

The changed neighbour-builder schedule (R14) was reviewed in the same way,
from the requirements and the changed plan alone. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Four hits in every sector but three in sector 0 (255 hits, 3,729
       pairs): every group spans two sectors and streams 23 candidates for
       64 pairs, so the build needs 1,241 range cycles, reaches the cap and
       drops 67 anchors. Of 1,932 events of 256 random hits within 4,096
       pairs, 1,924 reach the cap (median 1,125 range cycles).
     - high
     - Sector-aligned groups mend the one-hit-short events but need a
       median of 1,201 cycles on random ones, and no split into consecutive
       groups meets the budget either: the best one needs 1,068 cycles for
       the seeded event and more than 1,024 for 112 of 194 uniform events.
       The ranges are therefore streamed two candidates a cycle, the odd
       hit read from a copy of the sorted hits in the upper halves of banks
       1 to 3 (R20). The event needs 652 range cycles, the seeded one 671,
       and the uniform events at most 642.
     - ``make build-budget`` (case ``uneven``: this event and the worst of a
       seeded search); ``make builder-bound``; ``+test=spread`` (cases
       ``spread`` and ``uneven``) and ``+test=cycles`` against the model.
   * - R17
     - Range B streams one contiguous span: a group with one hit in sector 0
       and three in sector 15 streams all of row 2 (sectors 17, 19 and 21
       with 52 hits each), where only sectors 22 and 23 hold neighbours, so
       156 candidates are tested by no column and 28 anchors are dropped.
     - medium
     - No change. With two candidates a cycle the event is built in full in
       546 range cycles, and such spans are within the bound of R22.
     - ``make build-budget`` and ``+test=spread``, case ``uneven`` (this
       event).
   * - R18
     - The cap is checked before each group, so a group that needs no range
       candidate is dropped once 1,024 range cycles are used (35, 60, 9 and
       22 hits in sectors 43, 55, 56 and 62: two anchors dropped, pair
       (124, 125) untested).
     - low
     - No change. With two candidates a cycle this event is built in full
       in 524 range cycles, and the cap is reached only above 4,096 pairs
       (R22, R23).
     - ``make build-budget`` and ``+test=spread``, case ``uneven`` (this
       event).
   * - R19
     - Below 4 columns the event bound leaves fewer generations: ``GEN_MAX``
       is 2 at 2 columns and 3 at 3 columns, so the rings found depend on the
       column count.
     - low
     - None at the chosen 4 columns, where ``GEN_MAX`` is 4.
     - The model's ``Package.worst_cycles``.

The second candidate lane (the fix of R16) was reviewed in the same way,
from the requirements and the changed plan alone. The reader worked even
and uneven sectors, full sectors and rows, exactly 4,096 pairs, empty
sectors, both caps, odd and one-hit ranges, hit 255, both lanes passing
against one anchor, the copy read beside two bank writes, an empty and a
one-hit event, and the worst-case table. None of these gave a wrong result
or a missed budget at 4 columns. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The requirements give segment building 4,096/columns of an event's
       cycles, but the plan's worst case gives the builder 2,048 cycles at 4
       columns (1,088 at 16) with its anchor reads, group tails and write
       stalls. The event's total fits only because the other phases need
       2,414 of their 3,444.
     - medium
     - None in the design. The plan states the split: the range cycles are
       the 4,096/columns, and the builder's other cycles come out of the
       3,444. The total bound holds. The deviation from the requirements'
       wording stays noted in "Cycle budget".
     - The model's ``Package.worst_cycles``; ``+test=cycles`` against the
       model.
   * - R21
     - The claim that every event within 4,096 pairs is built within the cap
       fails at other column counts: at 16 columns an event of 256 hits and
       4,081 pairs needs 308 range cycles against 256 and drops 80 anchors;
       at 12 and 18 columns similar events miss too.
     - medium
     - The plan bounds the claim to 2 to 4 columns, where R22's count proves
       it, and says that ``PAIR_CYCLES`` must come from that count above.
       The design is built at 4.
     - ``make build-budget`` at the package's 4 columns.
   * - R22
     - The plan's own bound (1,152 range cycles) was loose and left the
       budget unproven. Counting the groups that can stream a hit from the
       two runs of its earlier neighbours gives at most ``k/4 + 2.25``
       streams, 1,600 range hits and 864 range cycles for 4,096 pairs and
       256 hits at 4 columns.
     - low
     - The plan gives this count under "Neighbor build".
     - ``make build-budget`` (worst case event 671 cycles);
       ``make builder-bound`` (at most 642 on 194 uniform events).
   * - R23
     - The cap is still checked before each group (R18): 129 hits in one
       sector use exactly 1,024 range cycles by group 31, so group 32, whose
       one hit has no pair left, is refused and counted as a dropped anchor.
     - low
     - None. With two candidates a cycle the cap is reached only above
       4,096 pairs (R22), where flagging the event is allowed, and the rule
       stays as the plan states it. R17 and R18 are closed the same way.
     - ``+test=caps`` (case ``wide``: pair caps at a group boundary against
       the model); ``make build-budget``, case ``uneven`` (the events of R17
       and R18, built in full in 546 and 524 range cycles).
   * - R24
     - Text: "halve the range cycles" was not exact (1,241 went to 652), the
       671-cycle event was not named, the rounding of 4,096/columns and the
       lane of a range's odd last hit were not stated.
     - low
     - The plan says ``ceil(n / 2)`` cycles a range, names the event, gives
       ``floor(4096 / COLUMNS)`` and puts the last hit in lane 0.
     - Text only.

The outline of release 1.2 (die 4.49 to 1, strip 240 um, partitions with
two rows of three SRAMs) was reviewed in the same way, from the requirements
and the changed plan alone. The reader worked the partition's pins against
the Metal2 and Metal4 tracks, the strip's horizontal tracks beside a slot
SRAM against the nets that cross it, a pitch stage's wire at the 1,429 um
pitch at the slow corner (about 4.5 ns of slack with repeaters), the taps
against the partitions' TopMetal1 straps (no collision, every partition
fed) and the south rows' drop and current (about 0.5% and 6% of the strap
limit by estimate), and recomputed the areas, the die-area goals and the
aspect. Six faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The north VDD TopMetal2 strap is opened at every VSS tap's stub, and
       only the east tap's opening is bridged, so four taps feed that strap
       westward only. A resistive model of the strip's grid gave the top's
       drop 0.67% at the workload's power with the openings as drawn against
       0.46% with all five bridged, over the top's share of 0.6%.
     - medium
     - Every opening is bridged. Each VSS tap stands where its opening lies
       between two VSS TopMetal1 straps, up to one strap pitch east of the
       40 um from its VDD tap. Bridging by ending the VSS TopMetal1 straps
       under the stubs instead took TopMetal1 tracks at the north edge, and
       the top's global route stopped with 1,773 tracks of overflow beside
       the fitter (run record "Outline at 4.5 to 1"). With four openings
       left open, the rail beside the west tap carried 83.5% of the current
       limit (release 1.4).
     - Sign-off ``ir`` of the top, ``make flat-drop`` (the sum within 2%
       at 1.25 times the workload's power) and ``make power-targets`` (every
       segment within 70% of its current limit).
   * - R26
     - Text: the plan named the taps whose stub crosses a VDD TopMetal1 strap
       as if they were fixed. The taps stand 1,143.74 um apart against the
       strip's 65 um strap pitch, so which taps need a bridge changes with
       the width.
     - low
     - The plan states the rule by which each VSS tap is placed and bridged;
       the script finds the places by query and logs each tap and bridge.
     - Grid script log (bridged or left open, at each tap); sign-off
       ``grid``.
   * - R27
     - The south row with the two-port macro is 1,385.23 um wide. At a
       7.56 um inset on the sides it would stand 0.67 um outside the core, an
       illegal macro.
     - medium
     - None needed: the side inset is 5.28 um, so the row stands 1.9 um
       inside the 1,389.12 um core. The plan now states both insets.
     - ``make check-floorplan`` (SRAM rows, keep-outs); sign-off
       ``placement`` (legal macros).
   * - R28
     - The plan's 63.1% did not follow from its own figures (62.06% over the
       die, 63.6 to 63.8% at the insets it implied).
     - low
     - The plan gives the core (1,389.12 by 1,001.70 um) and the placed
       area (878,469 um2) that the 63.1% is measured from.
     - ``make check-floorplan``.
   * - R29
     - The plan named no layer that crosses the slot SRAMs' Metal4 supply
       pins, so as written the four slot macros would be unconnected, and
       the straps that connect them take Metal5 tracks over the macro.
     - medium
     - The plan states the top's Metal5 straps over each slot macro (2 um at
       a 20 um pitch, a tenth of Metal5 there) and counts the tracks they
       leave.
     - Sign-off ``grid`` (every supply pin connected) and ``ir``; global
       route beside the slot SRAMs (run ``outline-4-5``).
   * - R30
     - Pins spread evenly along the edge would put about 22 to 30 of them
       under the partition's TopMetal1 straps, whose via stacks block Metal2
       and Metal4 there.
     - low
     - The pin placer sets the pins near their logic, mostly between x = 600
       and 950 um, and the plan says so. Pins under a strap leave beside the
       via stacks.
     - The partition's detailed route and repair rounds with no violation;
       sign-off ``routing``.
