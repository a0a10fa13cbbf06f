Ashuelot-RRF design plan
========================

Ashuelot-RRF is the ring-finding core of a RICH trigger processor, built in
IHP SG13G2 for a 155 MHz core clock. It takes events of up to 256 hits from
the hit-collection block to its north, finds closed chains of hits in four
identical ring-finder partitions, fits a circle to each chain in one shared
fitter, and sends 64-bit ring records to the trigger-decision block to its
south. This document is the specification. What is seen at the ports and
registers is in the interface specification, and the
bit-exact reference model in ``model/`` follows both.

Levels
------

The core is built in two levels. The partition ``rrf_partition`` is hardened
once and placed four times (``u_part0`` to ``u_part3``) in the top
``rrf_core``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - SRAMs
     - Main units
   * - top
     - ``rrf_core``
     - 1
     - 4 event-buffer slots
     - event buffer and dispatch, chain-return channels, fitter, ring output,
       AHB-Lite slave, TAP, BIST control
   * - partition
     - ``rrf_partition``
     - 4
     - 6
     - hit loader, neighbor builder, four CA lanes, owner table, chain extractor

The partition's sizing parameter ``COLUMNS`` (comparator columns, 2 to 18) is a
constant of ``rrf_pkg``, set to 4 from the first synthesis (run record
``runs/2026-12-22-sizing.rst``). Each column costs about 840 cells, and no
value reaches the estimate of 26,000 cells:

=======  ======  =========  ===========================================
Columns  Cells   Registers  Scan chains against the top's 1,159 flops
=======  ======  =========  ===========================================
2        28,608  4,105      1,026 a chain, 13% apart: outside 10%
4        30,274  4,276      1,069 a chain, 8% apart
8        34,016  4,619
12       37,121  4,963
16       40,631  5,306      1,327 a chain, 14% apart: outside 10%
=======  ======  =========  ===========================================

Two columns come nearest 26,000, but the partition's four chains would then
be 13% shorter than the top's, and the 20 chains must balance within 10%.
Four columns is the nearest value that keeps the chains balanced. The top
has about 31,900 cells against its estimate of 28,000, because the fitter's
multiplier, divider and accumulators take 22,000.

The builder changed twice after RTL freeze, first its candidate schedule
(review R14) and then to two candidates a cycle (reviews R16 and R20 to
R24). Synthesis of the partition at 4 columns (``make
synth-rrf_partition``) gives these sizes. The synthesis estimate of the layout meets the clock in each, by
0.03 ns, 0.01 ns and 0.14 ns. The second lane adds a comparator to every
column, a second degree read and write port and the lane's stream
registers, 4,643 cells and 57,000 um2 in all.

=====================  ==============  ==============  ==============
Figure                 Commit ba69848  Commit 19235e7  Commit 02c6436
=====================  ==============  ==============  ==============
cells                  28,680          28,256          32,899
cells without buffers  27,251          26,901          31,273
registers              4,216           4,228           4,566
area                   736,917 um2     735,407 um2     792,319 um2
area without buffers   724,198 um2     723,287 um2     777,809 um2
=====================  ==============  ==============  ==============

Clocks, modes and resets
------------------------

==========  ===================================================  ==========================
Name        Kind                                                 Value
==========  ===================================================  ==========================
``clk``     core clock, also the AHB-Lite clock                  6.45 ns in ``func``, 40 ns in ``shift``
``tck``     TAP clock, asynchronous to ``clk``                   50 ns
``func``    functional mode, ``scan_en`` held at 0
``shift``   scan shift on the core tree, ``scan_en`` timed
``rst_n``   core reset, asynchronous at the pin                  synchronized once, then synchronous
``trst_n``  TAP reset                                            asynchronous
==========  ===================================================  ==========================

Every register on ``clk`` has a synchronous reset and sits on a scan chain,
with these exceptions:

* the reset synchronizer, which clears asynchronously and is not scanned;
* the registers of the reset tree behind the synchronizer, which carry the
  reset and so have none of their own;
* the test-mode synchronizer, which must not be disturbed by shifting;
* the AHB response registers ``ahb_hreadyout`` and ``ahb_hresp``, which have
  no reset, because they must answer the fabric while the core is in reset;
* the TAP and its registers on ``tck``, which set up the test itself;
* the BIST run, done and fail registers at the partition boundary and in the
  SRAM wrappers' engines, which clear with ``bist_run`` instead, because the
  functional reset is held while BIST runs.

The reset tree is pipelined. ``rst_n`` enters ``rrf_reset_sync`` (two stages),
whose output falls asynchronously and therefore drives a single settling
flop in the top. Flops that sampled it side by side could enter reset in
different cycles, and the AHB response registers could then answer with an
ERROR that lacks its first cycle. The top registers the settled reset once
more in front of each partition and once for its own logic, and each
partition registers it again at its boundary. The partition's logic
therefore leaves reset five cycles after the top's synchronizer does.

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``rrf_clock_gate``, with the test enable on the internal scan enable. They
gate wide register groups that load rarely: the sector counters, the degree
counters, the CA bitmaps, the column anchors and the fitter's moment
registers.

Data flow
---------

Hits enter at the centre of the north edge, one 32-bit word a cycle, with
``hit_last`` on the final word of an event. The event buffer has four slots,
one 256x32 macro each. Events are written to slots 0, 1, 2, 3, 0 and so on,
and slot *k* always feeds partition *k*, so each slot macro sits directly
above its partition. A slot is written only when it is empty, so
``hit_ready`` falls when the next slot in turn still holds an event.

A slot streams its event to its partition at one word a cycle, on
consecutive cycles, when the partition's busy bit is clear. The busy bit is
set with the first dispatched word and cleared only by the one-cycle
``disp_done`` pulse, which the partition sends as soon as it can take the
next event's hits.

Closed chains return to the top on four separate valid/ready channels, one
for each partition, each with its own register stages. The fitter takes
whole events in event order, which is partition 0, 1, 2, 3, 0 and so on. A
channel that waits stalls only its own partition, so a small event that
finishes early never blocks an older, larger one. The fitter accumulates
the moments of each chain, solves the algebraic least-squares circle with
one divide, and sends one 64-bit record for each ring. Records leave in
event order, and the last record of an event carries the end-of-event flag.
An event with no ring still sends one record that says so.

The AHB registers hold a staged and an active copy of the configuration.
Only the active copy reaches the partitions and the fitter, through one
register stage for each partition pitch. A commit copies the staged values
once the hit input has closed between events and every event taken has
sent its end-of-event record, and the input opens again when the new values
have reached every partition. Each event therefore runs with one
configuration from start to end, and changes apply in event order. A
partition latches its configuration when the first word of an event
arrives. The interface specification gives the register bits and the
cycles of a commit.

Partition algorithm
-------------------

Hits are numbered by their *sorted index* once the hit loader has ordered
them by sector. Every later unit names a hit by that index (0 to N-1).

=====================  ============================================================
Term                   Meaning
=====================  ============================================================
sector                 ``{y[9:7], x[9:7]}``, one of 64 squares of 128 by 128 units
entry                  one end of a segment, stored with the hit it belongs to
slot                   the place of an entry at its hit, 0 to 3 (at most four entries a hit)
degree ``deg[h]``      number of entries that hit *h* holds
direction              direction code of the chord from a hit to its partner, 0 to 31
turn                   change of direction between two entries at one hit
state                  1 plus the number of generations that the entry survived
=====================  ============================================================

Load
~~~~

The hit loader writes each dispatched hit, in arrival order, to segment bank
0 at address *i* (its arrival number) and counts the hits of each sector. A
word with bit 31 set carries no hit; it is only legal as the single word of
an empty event. The loader then forms the sector starts by a running sum
over the 64 counters, one sector a cycle, and finally reads bank 0 in order
and writes each hit to the coordinate macro at the next free address of its
sector. The coordinate macro then holds the hits in sector order, with
``{4'b0, t, y, x}`` in each word. Each hit whose sorted index *j* is odd is
also written, in the same cycle, to segment banks 1, 2 and 3 at address
``128 + j div 2``. This copy feeds the builder's second candidate lane. The
entries never use the upper half of a bank, and bank 0 is not written,
because the sort reads it.

While the sort runs, the owner macro is cleared on port B for addresses 0
to N-1, and the degree counters are cleared.

Neighbor build
~~~~~~~~~~~~~~

The builder tests candidate pairs ``(a, b)`` with ``a < b`` in
``COLUMNS`` comparator columns. The anchors are taken in groups of
``COLUMNS`` consecutive sorted hits: group *g* holds hits ``g*COLUMNS`` up
to ``min((g+1)*COLUMNS, N) - 1``, and column *c* holds the group's *c*-th
anchor. Each column compares the candidates it is shown with its own
anchor.

For each group, the builder first reads the anchors, one a cycle. The hit
read for anchor *k* loads column *k* and is shown in the same cycle as a
candidate to columns 0 to *k*-1, which already hold the group's earlier
anchors. Columns not yet loaded in the group do not test it. The pairs
inside a group are therefore tested while its anchors are read. The
builder then streams the hits of two ranges past all columns, two a cycle.
These are the range candidates.

With ``s_lo`` and ``s_hi`` the sectors of the group's first and last
anchors, ``last`` the sorted index of its last anchor, ``bx(s) = s mod 8``
the column of sector *s*, ``end(s)`` the number of hits in sectors up to
*s*, and ``start(s) = end(s-1)``:

* range A runs from ``last + 1`` up to ``end(a_hi) - 1``;
* range B runs from ``max(start(b_lo), end(a_hi))`` up to ``end(b_hi) - 1``,
  and is empty when ``s_lo`` lies in the last row (``s_lo >= 56``).

The range bounds leave out the sectors beyond a row edge, which hold no
neighbour of any anchor in the group. A sector number above 63 is read as
63.

========  ==================================  ==============
Sector    At a row edge                       Otherwise
========  ==================================  ==============
``a_hi``  ``s_hi`` when ``bx(s_hi) = 7``      ``s_hi + 1``
``b_lo``  ``s_lo + 8`` when ``bx(s_lo) = 0``  ``s_lo + 7``
``b_hi``  ``s_hi + 8`` when ``bx(s_hi) = 7``  ``s_hi + 9``
========  ==================================  ==============

Range A is streamed first, then range B, each in ascending order. Each
range cycle shows two consecutive hits *j* and *j* + 1 of one range, in
lane 0 and lane 1, and the last hit of a range with an odd count alone, in
lane 0. No
cycle takes hits from both ranges. Every column has a comparator for each
lane. Of the two hits, the even one is read from the coordinate macro and
the odd one from the copy, in the first of banks 1, 2 and 3 that the
builder does not write in that cycle. A pass writes at most two banks, so
one of the three is always free, and the copy's reads never wait. A
column
tests candidate *j*, in an anchor cycle or in a range, only when ``j`` is
greater than its anchor and *j*'s sector is the anchor's own or one of its
forward neighbours: east ``(bx+1, by)``, south-west ``(bx-1, by+1)``, south
``(bx, by+1)`` and south-east ``(bx+1, by+1)``, where they exist. So every
pair of hits in the same or adjacent sectors is tested exactly once, and no
other pair is tested.

The end of range A depends on the last anchor, whose coordinates arrive
only as the range is due to start. The builder therefore reads the sector
of the next group's last anchor in the tail of each group, and for group 0
it finds it from the sector ends, so that range A follows the anchors
without a gap.

A pair passes when

* ``sep_min^2 <= dx^2 + dy^2 <= sep_max^2``, with ``dx = x_b - x_a`` and
  ``dy = y_b - y_a``, and
* ``|t_b - t_a| <= time_win``.

A pair alone has no curvature. The builder measures the chord direction of
each passing pair, and the CA lanes test local curvature where two entries
meet at a hit.

Passing pairs of one candidate are taken in ascending column order, in an
anchor cycle as in a range, and in a range cycle the passes of lane 0
before those of lane 1. The order of acceptance is therefore that of one
candidate a cycle, and lane 1 sees the anchor degrees and the segment
count that lane 0 leaves. A pass is accepted when the anchor's degree is
below 4, the candidate's degree (including passes accepted earlier for the
same candidate) is below 4, and fewer than ``MAX_SEGMENTS`` (256) segments
have been accepted. An accepted pass writes two entries: at *a*, in slot
``deg[a]``, with partner *b* and direction ``d = dir(dx, dy)``; and at *b*,
in slot ``deg[b]``, with partner *a* and direction ``(d + 16) mod 32``. Both
degrees then rise by one. A rejected pass is counted in the event's
dropped-pairs count, which holds at 4,095, and costs no cycle.

Entry layout: the entry of hit *h* in slot *s* is held in bank
``2*(h mod 2) + (s div 2)``, at address ``h div 2``, in bits 15:0 for even
*s* and 31:16 for odd *s*. The entry is ``{state[2:0], direction[4:0],
partner[7:0]}``; the builder writes state 1. Slots at or above ``deg[h]``
hold stale data and are never read as entries. The two entries of one pass
are written in the same cycle when they fall in different banks, and in two
cycles when they fall in the same bank.

Direction code: with ``ax = |dx|`` and ``ay = |dy|``, the fine angle of a
pair ``p >= q >= 0`` is ``f(p, q)``, the number of thresholds
``T in {25, 78, 137, 210}`` with ``256*q > T*p`` (0 to 4, in steps of
11.25 degrees). The first-quadrant angle is ``alpha = f(ax, ay)`` when
``ay <= ax``, else ``alpha = 8 - f(ay, ax)``. The code is ``alpha`` for
``dx >= 0, dy >= 0``; ``16 - alpha`` for ``dx < 0, dy >= 0``; ``16 + alpha``
for ``dx < 0, dy < 0``; and ``(32 - alpha) mod 32`` for ``dx >= 0, dy < 0``.

Pair cap: the builder takes at most ``PAIR_CYCLES = floor(4096 /
COLUMNS)`` range cycles in the whole event. Anchor cycles are not counted. Before
each group and before each range cycle it checks the count; when the
count has reached ``PAIR_CYCLES``, the build ends, and the hits from the
first anchor of the current group onwards (``N - g*COLUMNS``) are counted as
dropped anchors, and the current group's tail is still counted in T. The
event is flagged. The ranges test at most 8,192 pairs
in their 1,024 cycles, and the anchor cycles at most
``COLUMNS*(COLUMNS-1)/2`` more in each group.

An event of at most 4,096 neighbour pairs, that is pairs in the same or a
forward-adjacent sector, must be built in full within the cap. With one
candidate a cycle it was not: a group whose anchors lie in two sectors
streams both sectors' neighbourhoods, and each candidate is then tested in
the few columns whose anchors neighbour it. Four hits in every sector but
three in sector 0 (3,729 pairs) needed 1,241 range cycles, and most events
of 256 randomly placed hits needed more than 1,024. No split of the sorted
hits into groups of consecutive anchors mends this (review R16). With two
candidates a cycle each range of *n* hits takes ``ceil(n / 2)`` cycles.

This bounds every such event below the cap at 2 to 4 columns. Let *k* be
the number of earlier neighbours of hit *j*, *m_A* of them in *j*'s own
sector and the one west of it, and *m_B* in the sectors north-west, north
and north-east of it. Each of the two sets is a run of consecutive sorted
hits. Range A streams *j* only for groups whose last anchor lies in the
first run, at most ``ceil(m_A / C)`` groups for C columns. Range B streams
*j* only for groups that hold a hit of the second run or span it, at most
``floor((m_B + C - 2) / C) + 1``. At 4 columns a hit is therefore streamed
at most ``k / 4 + 2.25`` times. An event of P pairs and N hits streams at
most ``P / 4 + 2.25 N`` range hits, 1,600 for 4,096 pairs and 256 hits,
in at most ``1,600 / 2 + 64 = 864`` range cycles, since each of a group's
two ranges adds at most half a cycle. The same count exceeds the cap from 6
columns on (704 against 682), so ``PAIR_CYCLES`` would have to be derived
from it there. ``make build-budget`` runs every event of ``tests/cases``
within 4,096 pairs through the model: four hits in each of the 64 sectors
(3,744 pairs) take 420 range cycles, one full sector of 91 hits (4,095
pairs) 506, the event above 652, and the worst event of a seeded search for
uneven sectors (case ``uneven``, 4,094 pairs) 671. ``make builder-bound``
gives at most 642 on 194 uniform events. The counter ``ANCHORS_DROP`` shows
how often real data reaches the cap.

Segment cap: at most 256 segments are accepted, at most four entries a hit.
Passes beyond either limit are dropped and counted, and the event is
flagged.

Cellular-automaton generations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generation count is ``G = min(gen_limit, GEN_MAX)``, with ``gen_limit``
taken as an unsigned number. ``GEN_MAX`` is the
largest count for which the worst event still fits the bound (below); it is
4 at the chosen 4 columns, and also at 16. A larger ``gen_limit`` is clamped and the event is flagged.

Each hit has an ok bit. Before the first generation, ``ok_0[h]`` is
``deg[h] >= 2``. An entry is live before generation *g* when its state
equals *g*. In generation *g* (1 to G), every live entry *e* at hit *h*
survives when ``ok_{g-1}[h]`` and ``ok_{g-1}[partner(e)]`` are both set; a
survivor's state becomes ``g + 1``, and an entry that does not survive keeps
its state. Both entries of a segment use the same two bits, so they stay
alike.

The turn of an ordered pair of entries *p*, *q* at hit *h* is
``((dir(q) - dir(p) - 16) mod 32)``, taken as a signed number from -16 to
15. It is the change of direction of a path that enters *h* from *p*'s
partner and leaves towards *q*'s partner; a positive turn is a left turn.
``ok_g[h]`` is set when two different entries *p*, *q* at *h* that survived
generation *g* have a turn within ``[curv_min, curv_max]``; both bounds are
5-bit signed numbers, like the turn. Around a ring
traversed counter-clockwise every turn is a small positive number, so ring
hits keep their ok bits while loose ends and crossing noise lose theirs
from the outside in.

Lanes: lane *k* serves bank *k*. Lanes 0 and 1 hold the slots of even hits,
lanes 2 and 3 those of odd hits, so lanes 0 and 1 work in step on hits 0,
2, 4 and so on, and lanes 2 and 3 in step on hits 1, 3, 5, one cycle later.
For each hit a lane pair spends one cycle reading the hit's word from each
of its two banks and one cycle writing them back, so a generation takes
``N + GEN_TAIL`` cycles. Each hit is one bank read and one bank write in
each of two banks, which is how the phase is counted.

Claims: in every generation, each hit *h* whose ``ok_g[h]`` is set issues
one claim. Its target is the partner of the lowest-slot entry *q* for which
some other surviving entry *p* at *h* gives a turn in the window. The claim
carries the length ``g + 1`` and the claimer *h*. Claims come one a cycle
for the whole partition, in hit order, because the two lane pairs are one
cycle apart.

With ``curv_min`` of 1 or more, rings of more than 32 hits are not found,
because the turns once round a ring add up to 32 direction codes. A chain
that winds round *w* times holds at most 32\ *w* hits (case
``divide`` closes chains of 96 hits that wind three times round). A
``curv_min`` of 0 or less sets no such bound, but a hit whose turn lies in
the window both ways round (a turn of 0, and with a negative ``curv_min``
every turn up to ``-curv_min`` in size) claims the partner in its lowest
slot, which depends on the order in which the builder accepted its pairs.
A ring with such hits is found whole only when each of them happens to
claim the same way round as the others. Rings of more than 32 hits, which
need turns of 0, are therefore seldom found whole.

Owner table
~~~~~~~~~~~

The owner macro holds one word a hit: ``{valid, length[2:0], 4'b0,
claimer[7:0]}``. A claim wins over the stored owner when the entry is not
valid, or its length is greater, or the lengths are equal and its claimer
is smaller. The longest claim therefore wins each hit, whatever the order
of the claims.

The update is a read-modify-write that the architecture fixes at five
cycles from claim to visibility:

=====  =============================================================
Cycle  Step of a claim issued in cycle *t*
=====  =============================================================
t      port A reads the target's word
t+1    the macro's output is registered at its pins
t+2    compare and select against the stored word, bypassed as below
t+3    port B writes the winner
t+4    a claim issued now reads the new word from the macro
=====  =============================================================

The claims issued in cycles t+1, t+2 and t+3 read before that write lands.
At its compare, each claim therefore takes the stored word from the newest
of the three claims before it that had the same target (the write register
and two history registers, newest first), and the macro's word only when
none of them matches. When port A reads the address that port B writes in
the same cycle, the macro's data is undefined and the bypass is always
taken. The table takes one claim a cycle.

Chain extraction
~~~~~~~~~~~~~~~~

After the last generation, a hit whose ``ok_G`` is set is a start
candidate (none when ``G`` is 0). The extractor takes the lowest-numbered
candidate that it has not visited as the start *s* of a walk:

1. read the owner word and the coordinates of the current hit, send the
   hit, and mark it visited;
2. if the owner word is not valid, or its length is not ``G + 1``, the
   chain ends open;
3. with *p* the owner's claimer: if *p* is *s*, the chain ends closed; if
   *p* is visited, the chain ends open; otherwise *p* becomes the current
   hit and the walk goes on.

The walk follows each hit's owner, so it runs clockwise round a ring. Each
step takes two cycles (read, then select and address), and each chain one
more to find its start. The extractor sends each chain as hit words and
one chain-end word with the closed flag and the length, and after the last
chain one event-end word with the event's flags. The fitter drops open
chains. When the return channel is full the walk stalls; such cycles are
not counted in the event's cycle figure.

Cycle budget
~~~~~~~~~~~~

An event's cycles in a partition are counted from the cycle in which the
loader takes its first word to the cycle of ``disp_done``, without stall
cycles of the return channel. With W dispatched words (N, or 1 for an empty
event), ``a_g``, ``m_g`` and ``s_g`` the anchors, range cycles and stall
cycles of group *g*, and ``L_c`` the hits of chain *c*:

.. code-block:: text

   T = W + LOAD_TAIL + 64 + N + SORT_TAIL
     + sum_g (a_g + m_g + s_g + GROUP_TAIL)
     + G * (N + GEN_TAIL)
     + sum_c (1 + 2 * L_c) + EXTRACT_TAIL

A group's stall cycles are ``sum_i max(0, w_i - 1)`` over its anchor
cycles and range cycles, where ``w_i`` adds 1 for each pass accepted in
cycle *i*, in either lane, whose two entries lie in different banks, and 2
for one whose entries share a bank. The tails are constants of ``rrf_pkg``,
which the model reads.

Worst 256-hit event at the chosen 4 columns (tails 0, 4, 4, 5 and 6; a
top turn-round of 16 cycles between ``disp_done`` and the next event's
first word):

=====================================  ==========  =====================================
Phase                                  Cycles      Bound
=====================================  ==========  =====================================
load                                   256         256 words
sector starts                          64          64 sectors
sort and build drain                   260         256 hits
anchors                                256         every hit is an anchor once
range cycles                           1,024       pair cap, 4,096 / ``COLUMNS``
group tails                            256         64 groups
write stalls                           512         at most 256 segments, 2 cycles each
generations                            1,044       G = 4, 261 each
extraction                             774         at most 256 hits and 256 chains
top turn-round                         16
**total**                              **4,462**   bound 3,444 + 4,096 / 4 = 4,468
=====================================  ==========  =====================================

The builder's share is 2,048 cycles. Its worst case does not change when a
group's own pairs are tested in its anchor cycles, because those cycles are
the anchor reads that every group makes anyway, the cap counts only range
cycles, and a pass adds at most two write cycles wherever it is found,
so 256 segments never stall the stream for more than 512 cycles. Nor does
it change with two candidates a cycle, since the cap still counts 1,024
range cycles and the stall rule counts each pass once.

The requirements give segment building 4,096 / ``COLUMNS`` of an event's
cycles. Here that is the range cycles, in which every pair outside a group
is tested. The builder's anchor reads, group tails and write stalls, 1,024
cycles at 4 columns, come out of the 3,444 that the requirements leave to
the other phases, which need 2,414 here. The event's bound holds, but the
split between the phases is not the one that the requirements state
(review R20).

At 16 columns the same sum is 3,502 against 3,700. Below 4 columns a group
waits ``4 - COLUMNS`` more cycles after its anchors, because the start of
range B, which comes from the first anchor's sector, is not known earlier,
so ``GROUP_TAIL`` is ``8 - COLUMNS`` there.

``GEN_MAX`` is derived from the same sum in ``rrf_pkg``, for any
``COLUMNS``. The core sustains one event every ``(3,444 + 4,096 /
COLUMNS) / 4`` cycles, 1,117 at 4 columns and 925 at 16, because events go to the four
partitions in turn.

Fitter
------

Chains are fitted with integer arithmetic, which the model reproduces bit
for bit. A chain is fitted when it is closed and has at least ``min_hits``
hits (never fewer than 3); other chains are dropped and counted.

With ``(x_0, y_0)`` the chain's first hit, ``u = x - x_0`` and ``v = y - y_0``,
the fitter accumulates over the chain's *n* hits:
``Su, Sv, Suu, Svv, Suv``, ``Sr = Suu + Svv``, ``Sur = sum u*(u^2+v^2)`` and
``Svr = sum v*(u^2+v^2)``. ``Sur`` and ``Svr`` need 40 bits. Then:

.. code-block:: text

   A = n*Suu - Su^2        B = n*Suv - Su*Sv       C = n*Svv - Sv^2
   P = n*Sur - Su*Sr       Q = n*Svr - Sv*Sr
   det   = A*C - B^2
   num_x = P*C - Q*B       num_y = A*Q - B*P
   qx = floor(num_x / det) qy = floor(num_y / det)      (one divide, both quotients)
   cx2 = 2*x_0 + qx        cy2 = 2*y_0 + qy             (centre in half units)
   c_num = Sr - qx*Su - qy*Sv
   r2 = floor((qx^2 + qy^2) / 4) + floor(c_num * RECIP[n] / 65536)
   RECIP[n] = floor(65536 / n)

This is the algebraic (Kasa) circle fit with the constant term eliminated;
``qx`` and ``qy`` are twice the centre's offset from the first hit. The fit
is invalid, and the chain dropped, when ``det <= 0``, when ``qx`` or ``qy``
lies outside -8,192 to 8,191, when ``cx2`` or ``cy2`` lies outside the
14-bit signed range, or when ``r2 < 0``. ``r2`` above 65,535 is held at
65,535 and the saturated flag is set. ``floor`` rounds towards minus
infinity.

The fitter accumulates one hit a cycle and hands each finished chain to the
solver, which works while the next chain accumulates. The solver runs one
chain at a time on a fixed schedule of 57 steps and takes the next job a
cycle later, so it fits at most one chain every 58 cycles. The core keeps
one event per 1,117 cycles only while an event holds at most 19 fitted
chains. An event of 24 fitted chains takes about 1,395 cycles, and an event
of 256 hits can hold 85 chains of 3 hits at a ``min_hits`` of 3, which
would need a chain every 13 cycles. This falls short of the sustained rate
that the requirements set for every event, and it is listed as open. A
solver in three stages, with a second multiplier for the radius, takes a
chain every 25 cycles and keeps the rate for events of up to 44 chains, but
it needs about 133,000 um2 more than the strip can route under the
die-area goal. A solver that keeps the one multiplier busy on a modulo
schedule of 26 cycles, with three chains in flight, keeps the rate for up
to 42 chains for about 13,000 um2, but the strip did not route it at slot
SRAM 2, and it leaves the peak-power window without queued work (run
record "Solver on a modulo schedule"). With slot SRAM 2 at the west end of
partition 3 that solver routes, but the window then needs a queue of four
jobs in front of it, about 53,000 um2, and with the queue detailed routing
left 9 shorts (run record "Slot SRAM 2 moved east"). The
cycle figure of each partition counts only its own work.

The fitter holds each record back until it knows whether another record of
the same event follows, so the end-of-event flag always sits on the last
record, even when the event's last chain is dropped.

Memory BIST
-----------

Every macro has a BIST engine inside its wrapper that runs March C- through
the macro's BIST ports and compresses every read word into a 32-bit MISR:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Word 0 is all zeros and word 1 all ones (16 bits on the owner macro, whose
reads enter the MISR zero-extended). The two-port macro is written on port
B and read on port A. Each read is compared with its expected word, and any
difference sets the engine's fail bit. The MISR starts at zero and steps as
``misr' = {misr[30:0], 1'b0} ^ (misr[31] ? 32'h0040_0007 : 0) ^ data``. A
good macro therefore gives a fixed signature, which the model computes.

BIST is a state of the core. The ``clk`` domain takes a start only after it
has seen the TAP's start bit low since ``rst_n`` ended, so a start bit that
powers up high cannot start BIST. The start line and its echo are not
cleared by ``rst_n``, so the line follows the start bit through the reset,
and the rule holds whatever level the bit had before it. While BIST runs,
the functional logic is held in reset, so every port refuses transfers, and
when every engine is done the core returns through reset. Done, fail and the
28 signatures then stay static until the next reset or start. The wrapper
keeps ``MEN`` and ``BIST_MEN`` at 0 in the cycle before and the cycle after
each change of ``BIST_EN``, and holds ``MEN``, ``BIST_MEN`` and ``BIST_EN``
at 0 while the internal scan enable is 1.

The done bit, the copy acknowledge behind the signature-ready bit and the
echo of the start line cross to ``tck``, each through a synchronizer, and
the start line and the copy request that they answer cross to ``clk``. Fail
and the signatures are static before done rises, and done qualifies their
capture. The TAP selects one signature at a time. The selected engine's MISR
is shifted serially along the strip into a 32-bit holding register at the
west end. The ready bit falls at every selection and rises only when the
copy of the latest one is complete. No wide bus runs along the strip. The
``tck`` side stops reporting done and ready no later than ``rst_n`` clears
them in the ``clk`` domain.

Signature numbers: 0 to 3 are the event-buffer slots; ``4 + 6*k + m`` is
macro *m* of partition *k*, with m = 0 the coordinate macro, 1 the owner
macro and 2 to 5 segment banks 0 to 3.

Test
----

Full scan has 20 chains, balanced within 10%: chains 0 to 3 in the top and
``4k`` to ``4k+3`` in partition *k*. No chain ends on a synchronizer's
first stage. A TAP instruction sets the test-mode bit, which enters the
``clk`` domain through a synchronizer off the chains. The internal scan
enable is ``scan_en`` while that bit is set and 0 otherwise. It is formed
once at the west end and reaches every scan cell and clock-gate test enable
as a buffered net with no register, timed in ``shift``, where 24 ns remain
after the 16 ns input delay. Scan data between the west pins and the
partitions is not registered either.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and updates
its registers on the falling edge of ``tck``. Its instructions are listed
in the interface specification. The core has no
boundary-scan register, because it has no pads. The test logic follows the
lecture notes on combinational testability and scan design (scan design
rules), the ASIC Test slides (memory BIST, LFSR and MISR compression) and
the course notes on testing sequential circuits (test access port).

Floorplan
---------

The die is a strip between the hit-collection block (north) and the
trigger-decision block (south), fixed for release 1.2 from the measured
areas of run ``signoff-5``.

==================  ==========================================  ===========================================
Region              Place                                       Size
==================  ==========================================  ===========================================
die                 origin at the south-west corner             5,718.72 by 1,273.86 um (7.285 mm2), 4.49 to 1
top strip           north edge, full width                      240 um high, logic at 55% of its free area
partitions 0 to 3   below the strip, x = 15.36, 1,444.80,       1,399.68 by 1,016.82 um each, 63.1%
                    2,874.24 and 4,303.68 um, y = 15 um
channels            between partitions                          29.76 um
margins             west, east and south                        15.4, 15.4 and 15.0 um
supply taps         north edge, TopMetal2, 20 um wide           VDD at x = 571.87, 1,715.62, 2,859.36,
                                                                4,003.11 and 5,146.85 um, VSS at 639.87,
                                                                1,810.12, 2,914.86, 4,085.11 and
                                                                5,189.85 um
==================  ==========================================  ===========================================

Utilization is counted as cells and SRAMs over the core, less the
partitions at the top, as ``make check-floorplan`` measures it. In run
``signoff-5`` a partition placed 883,223 um2 of cells and SRAMs, so at 62%
its core is 1,424,553 um2, and the top placed 824,608 um2, which at 62%
needs 1,330,013 um2 of free area. Four partitions, three 30 um channels and
two 15 um margins give a width of 4 x 1,400 + 120 = 5,720 um. A partition
1,400 um wide is 1,043 um high at 62%, the strip at 62% is then 196 um, and
the die is 5,719 by 1,255 um, 4.56 to 1.

The strip did not route at 196 um. Global routing left 21,691 tracks of
overflow, all horizontal beside the slot SRAMs, which block Metal3 over
119 um of the strip's height and leave Metal5 as the only horizontal layer
above them. Holding the fitter's units in regions in data-flow order made
it worse (629,136 tracks), because the regions pushed the hit input and the
AHB slave away from their pins. At 235 um global routing stopped with 1,450
tracks over, and 240 um routed with no violation (run record "Outline at
4.5 to 1"). The strip is therefore 240 um. The top's die-area goal of
7,300,000 um2 then leaves 1,276 um of height at this width, so the
partitions take 1,016.82 um and fill 63.1% of their cores, and the strip's
logic fills 55% of its free area (55.1% in run ``signoff-6``). A partition at 62% would make the die
7.44 mm2.

In the top strip each slot macro and its dispatch logic sit above their
partition, pins facing south. The top's grid crosses each slot macro's
Metal4 supply pins with Metal5 straps, 2 um wide at a 20 um pitch, which
take a tenth of Metal5 over the macro and leave it about 254 horizontal
tracks there. Straps 4 um wide left 226, and with the netlist of release 1.4
global routing then stopped at slot 2, with 17 gcell edges short of tracks.
Slot 0 sits at the west end of the die and slot 3 at the east end, flush
with the core. Slot 1 sits at the west end of partition 1 and slot 2 at the
east end of partition 2, so that the centre of the strip keeps its full
height for 2.0 mm. The hit input, the fitter and the AHB slave sit at the
centre, and the TAP, the test-mode logic and the scan ports at the west end.
The AHB slave's register block is held in a span of the strip from x = 3,000
um, west of slot 2, between its pins and the statistics stages of partitions
2 and 3. Left free, it spread across slot 2, and its read data crowded the
tracks over and under the macro beside the accumulator's job bus, which
passes slot 2 on its way to the solver. The strip's first placement starts
from the registers' places in release 1.5's routed layout, with the solver
west of slot 2 and the accumulator east of it. Placed from scratch, a
netlist that differed in a few flops at the west end put the solver across
slot 2, and 957 nets had to cross the strip at the macro's west edge, where
the router counts 721 tracks. The hit write bus, the four chain-return
channels, the configuration bus and the BIST control run along the strip
with a register stage for each partition pitch of 1,429.44 um; a valid/ready
channel that crosses such a stage uses a skid buffer. Each stage's registers
are held in a 120 um band at the middle of the partition whose pitch the
stage spans, because a placer sees no cost in bunching a chain of stages at
one end. The ring-record bus runs down the channel between partitions 1 and
2, and its pins sit at the channel's mouth. The channels have no cell rows,
so their tracks are free of the rails' vias.

In a partition the six macros form two rows of three along the south edge,
flipped (MX) so that their pins face north toward the logic:

==========  ====================================================  =================
Row         Macros, west to east                                  y of the row
==========  ====================================================  =================
north       ``u_bank0``, ``u_coord``, ``u_bank1``                 207.90 um
south       ``u_bank2``, ``u_owner_table``, ``u_bank3``           7.56 um
==========  ====================================================  =================

The macros of a row stand 66 um apart, and the rows leave a 63 um channel.
The south row's read registers and BIST engines sit in that channel, and
its wires run north through the two gaps of the north row, which carry soft
blockages so that only repair buffers stand there. The owner macro is in the
south row because its table's compare and select sit beside it, so only the
lanes' claims cross the north row. At 40 um the channel left 772 tracks of
overflow at global route, and at 60 um 216, which the detailed router closed
without a violation. The logic sits in the 672 um above the north row, next
to the pins.

The partition's core is inset 5.28 um from the die's sides and 7.56 um from
its south and north edges, which leaves a core of 1,389.12 by 1,001.70 um.
The south row, 1,385.23 um wide with the two-port macro, stands 1.9 um
inside it on each side. The placed partition fills 63.1% of the core
(878,469 um2 of cells and SRAMs).

All 163 partition pins sit on the north edge, on Metal2 and Metal4 tracks
(0.48 um pitch). The pin placer sets them near the logic that they serve,
most of them between x = 600 and 950 um, above the centre of the logic and
the middle of the top's pitch band. Where a pin falls under a TopMetal1
strap, its wire leaves the edge beside the strap's via stacks; the
partition routes with no pin-access violation. The supply pins are the
TopMetal1 straps, 11 a rail (see Power grid). The supply taps are at one tenth, three tenths, five tenths, seven
tenths and nine tenths of the width, so each tap feeds about one fifth of
the strip.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every functional partition pin is registered on both sides of the boundary,
so a path across it runs from a register in one level to a register in the
other over at most one partition pitch of wire. Each level takes 35% of the
period (2.26 ns) as the outside delay of its pins, which leaves each side
65% for its own clock-to-output or wire and setup. The partition's clock
insertion delay is published in its timing views, and the top's tree is
balanced to it.

Power grid
----------

VDD and VSS each enter at five taps on the north edge, at about one tenth,
three tenths, five tenths, seven tenths and nine tenths of the width, where
the chip's TopMetal2 trunks end. The top's TopMetal2 straps carry power
only. A partition has Metal1 rails, Metal5 straps over its macros (which
take supply on Metal4) and TopMetal1 straps, which are its supply pins:
10 um wide at a 130 um pitch, 11 a rail, 110 um of strap width a rail. The
top carries its own grid in the strip and the channels: Metal1 rails,
5 um TopMetal1 straps at a 65 um pitch, and 20 um TopMetal2 straps at a
60 um pitch over the whole die. It joins each partition's TopMetal1 pins
with stubs of the same width over the pins, which run 95 um up into the
strip and cross its first TopMetal2 straps; a strip strap of the other net
in a stub's way is cut back above the stub. Without the stubs the
partitions drew their current through the channels' straps, and the top's
drop read 8.5%.

Each VSS tap's stub runs from the inner VSS strap to the north edge across
the north VDD strap, which is opened 5 um either side of it. A TopMetal1
bridge of VDD under the stub joins the two ends of the opened strap, with
vias on both sides, and takes any VDD TopMetal1 strap under the stub with
it. A bridge cannot cross a VSS TopMetal1 strap, so each VSS tap stands at
least 40 um east of its VDD tap, and further east, by up to one strap pitch
of 65 um, where the opening then lies between two VSS straps with the most
room for the bridge's vias. The taps stand 1,143.74 um apart against that
pitch, so the grid script finds these places by query and logs each tap and
bridge. Without a bridge the VDD straps beside an opening lose their vias
to the north strap, and the Metal1 rails of the north rows beside them
carry the difference between neighbouring via stacks: 83.5% of the current
limit beside the west tap in release 1.4 (run record "Sign-off of release 1.4").

TopMetal1 runs north to south, so a partition's current travels the whole
height of the partition in its own TopMetal1 straps. The partition's drop
analysis is therefore fed only at the north ends of those straps, and the
top's only at the five taps. The drop limit of 2% at 1.25 times the peak
workload's power is 1.6% at the workload's own power, shared as 0.6% for
the top and 1.0% for the partition. The grid keeps the same pitch and width
in the south, although that is farthest from the taps.

Timing hazards
--------------

==================================  ============================================================
Hazard                              Treatment
==================================  ============================================================
macro read access of 5.1 to 5.3 ns  output register at the pins, macro clock early, no logic after ``DOUT``
owner update loop                   five cycles, compare and select in one cycle, bypass from three claims
fitter accumulators (40 bits)       products registered ahead of the adders, accumulators split in two halves
buses along a 5 mm strip            a register stage for each partition pitch
clock tree across the strip         the top's tree balanced to the partitions' published insertion delay
port budgets                        every port registered next to its pin, except as listed in the interface
scan enable                         buffered net from the west end, no register, timed in ``shift``
==================================  ============================================================

RTL freeze
----------

The RTL was frozen on 2026-12-23 with the reset settling stage and the
configuration commit, after the first sign-off runs of both routed levels.
The bench then covered 99.3% of the lines and 98.1% of the branches at the
top and 98.6% and 96.8% in the partition, and runs the coverage check in
CI. From here an RTL change needs a reason from a report, a review or a
failing test. The first outline was stated at the same time. One review
finding stayed open at freeze, the builder's cycle budget on evenly spread
events (review R14). The builder's candidate schedule was changed after
freeze for it, and then its ranges were streamed two candidates a cycle
(reviews R16 and R20 to R24), as described under "Neighbor build". Both levels
were laid out again after the second change, inside the frozen outline,
where the partition's cells and SRAMs filled 67.4% of its core. For release
1.2 the outline was fixed again, at 4.49 to 1, with the RTL unchanged (see
Floorplan and reviews R25 to R30).