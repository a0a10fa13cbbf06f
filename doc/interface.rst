Ashuelot-RRF interface specification
====================================

This page gives everything that is seen at the ports and registers of
``rrf_core``, fully enough to verify the core from it. All signals on
``clk`` are sampled on its rising edge. A valid/ready channel transfers a
word in each cycle in which both are high; a source never withdraws valid
or changes data before the transfer.

Ports
-----

=================  ===  =====  =========================================================
Port               Dir  Width  Use
=================  ===  =====  =========================================================
``clk``            in   1      core clock, 6.45 ns, also the AHB-Lite clock
``rst_n``          in   1      core reset, active low, asynchronous at the pin
``hit_valid``      in   1      hit word valid
``hit_ready``      out  1      core takes the word
``hit_data``       in   32     hit word
``hit_last``       in   1      last word of an event
``ahb_hsel``       in   1      AHB-Lite slave select
``ahb_haddr``      in   12     byte address
``ahb_htrans``     in   2      transfer type
``ahb_hwrite``     in   1      write
``ahb_hsize``      in   3      transfer size
``ahb_hwdata``     in   32     write data
``ahb_hready``     in   1      previous transfer complete on the bus
``ahb_hreadyout``  out  1      slave ready
``ahb_hresp``      out  1      0 OKAY, 1 ERROR
``ahb_hrdata``     out  32     read data
``ring_valid``     out  1      ring record valid
``ring_ready``     in   1      receiver takes the record; may stay low for any time
``ring_data``      out  64     ring record
``tck``            in   1      TAP clock, 50 ns, asynchronous to ``clk``
``tms``            in   1      TAP mode select
``tdi``            in   1      TAP data in
``tdo``            out  1      TAP data out, changes on the falling edge of ``tck``
``tdo_oe``         out  1      high while ``tdo`` carries data (Shift-IR, Shift-DR)
``trst_n``         in   1      TAP reset, active low, asynchronous
``scan_en``        in   1      scan shift enable, active only in test mode
``scan_in``        in   20     scan chain inputs
``scan_out``       out  20     scan chain outputs
=================  ===  =====  =========================================================

Hit stream
----------

A hit word is ``{spare[3:0], t[7:0], y[9:0], x[9:0]}`` (bits 31:28, 27:20,
19:10 and 9:0). An event is the words up to and including the one with
``hit_last``. Spare bits 30:28 are ignored. Bit 31 marks a word that
carries no hit:

* an event of marker words only is an *empty event*; it passes through
  the core and gives one no-ring record;
* a marker word in an event that holds hits is accepted and ignored (an
  event may begin or end with a marker word).

An event holds 1 to 256 hits. Hits beyond the 256th are accepted and
dropped; ``hit_last`` on such a word still ends the event. The event is
flagged as capped, and each dropped hit is counted in ``HITS_DROPPED``.

``hit_ready`` is registered. It is low while the core is in reset or runs
BIST, while ``CTRL.enable`` is 0, while the next slot in turn still holds
an event, and between events while a configuration commit completes (see
Changing the configuration). ``hit_ready`` follows a ``CTRL.enable`` write
from the second cycle after its data phase. The core numbers events 0, 1,
2 and so on from reset, as they are taken; the number's low 8 bits travel
in the records.

Ring records
------------

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
63       ``eoe``      last record of the event
62       ``no_ring``  the event has no ring; every field below 62 but ``capped`` and ``event`` is 0
61       ``capped``   set only on the event's last record, when the event hit a cap (more than 256 hits, the pair cap, the segment cap or the generation clamp)
60       ``sat``      ``r2`` was held at 65,535
59:52    ``event``    event number, low 8 bits
51:44    ``hits``     hits in the ring's chain, held at 255
43:30    ``cx2``      centre x in half units, signed
29:16    ``cy2``      centre y in half units, signed
15:0     ``r2``       radius squared, in square units
=======  ===========  ==========================================================

Records leave in event order. Within an event they leave in the order in
which the partition's extractor found the chains, that is, by the lowest
sorted index of each chain's start hit. Every event gives at least one
record, and exactly one record of each event has ``eoe`` set, its last.
The fit, its caps and the record fields are defined in the plan (section
Fitter). ``ring_data`` holds while ``ring_valid`` is high and ``ring_ready``
is low.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]``. A transfer starts when ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high. IDLE and BUSY
get a zero-wait OKAY.

=====================  ========================================================
Case                   Response
=====================  ========================================================
write, legal           zero wait states, OKAY; data taken from ``ahb_hwdata`` in the data phase
read, legal            one wait state, then OKAY with ``ahb_hrdata``
error                  two-cycle ERROR: ``hreadyout`` 0 with ``hresp`` 1, then ``hreadyout`` 1 with ``hresp`` 1
=====================  ========================================================

A transfer is an error when its size is not word (``hsize`` not 2), its
address is not word-aligned or not in the map, it writes a read-only
register, or the core is in reset, runs BIST, or has not yet left reset.
While ``rst_n`` holds the core in reset, and until the register block has
left reset (at most 5 cycles after ``rst_n`` rises), every transfer gets
ERROR and every IDLE an OKAY. The response registers have no reset; they
take a defined value at the first rising edge of ``clk``, and the fabric
must start no transfer before that edge. Back-to-back transfers are
allowed; a transfer's address phase may coincide with the previous one's
last data-phase cycle.

Register map
~~~~~~~~~~~~

=======  =================  ====  ==========  ===============================================
Offset   Name               Acc   Reset       Fields
=======  =================  ====  ==========  ===============================================
0x000    ``ID``             RO    0x52524601  identification
0x004    ``CTRL``           RW    0x1         [0] enable: hit input open, [1] commit: write 1 to request, reads 1 while pending
0x008    ``SEP``            RW    0x2806      [7:0] sep_min, [15:8] sep_max (units), staged
0x00C    ``TIME_WIN``       RW    0xFF        [7:0] largest time difference of a pair, staged
0x010    ``CURV``           RW    0x0601      [4:0] curv_min, [12:8] curv_max (direction codes, 11.25 degrees), staged
0x014    ``GEN``            RW    0x0604      [2:0] gen_limit, [15:8] min_hits (values below 3 act as 3), staged
0x018    ``STATUS``         RO    0           [3:0] partition busy, [7:4] slot holds an event, set from the second cycle after the event's ``hit_last`` word is taken, [8] commit pending
0x020    ``EVENTS_IN``      RO    0           events taken at the hit input
0x024    ``EVENTS_OUT``     RO    0           records with ``eoe`` sent
0x028    ``RINGS_OUT``      RO    0           ring records sent (``no_ring`` clear)
0x02C    ``HITS_DROPPED``   RO    0           hits beyond 256 in an event
0x030    ``EVENTS_CAPPED``  RO    0           events with ``capped`` set
0x034    ``ANCHORS_DROP``   RO    0           anchors dropped at the pair cap, summed
0x038    ``PAIRS_DROP``     RO    0           accepted tests dropped at the segment cap, summed
0x03C    ``CHAINS_DROP``    RO    0           chains dropped: open, short or failed fit
0x040    ``CYCLES0``        RO    0           [11:0] cycles of partition 0's last event, held at 4,095
0x044    ``CYCLES1``        RO    0           the same for partition 1
0x048    ``CYCLES2``        RO    0           the same for partition 2
0x04C    ``CYCLES3``        RO    0           the same for partition 3
=======  =================  ====  ==========  ===============================================

Counters are 32 bits, wrap, and are cleared only by reset. ``EVENTS_IN``
counts an event from the second cycle after its ``hit_last`` word is taken,
``HITS_DROPPED`` a hit from the second cycle after it is taken, and
``EVENTS_OUT``, ``RINGS_OUT`` and ``EVENTS_CAPPED`` a record from the
second cycle after it is sent. ``ANCHORS_DROP``, ``PAIRS_DROP`` and
``CHAINS_DROP`` include an event by the cycle in which its end-of-event
record is sent. Reserved bits read 0 and ignore writes. A read in the data
phase of a write to the same register returns the new value.

Changing the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

``SEP``, ``TIME_WIN``, ``CURV`` and ``GEN`` are staged. A write changes the
staged copy and a read returns it. The partitions and the fitter work with
an active copy, which changes only when you commit. Reset sets both copies
to the reset values, so no commit is needed after reset.

To commit, write 1 to ``CTRL`` bit 1 (bit 0 is written as usual in the same
transfer). The bit, and ``STATUS`` bit 8 with it, then reads 1 until the
commit has completed. Writing 0 to the bit leaves a pending commit pending.
The copy takes the staged values as they are in its own cycle, so a write
to a staged register while the commit is pending takes effect with it.
While the commit is pending, the hit input takes the rest of the event in
progress, up to and including its ``hit_last`` word, and then holds
``hit_ready`` low. The staged values are copied to the active copy in the
first cycle in which all of these hold:

* the commit is pending and ``hit_ready`` is low;
* no event is in progress at the hit input;
* ``EVENTS_IN`` equals ``EVENTS_OUT``, that is, every event taken has sent
  its end-of-event record.

With *w* the data phase of the commit write and *c* the cycle of the copy,
a commit runs as follows.

==========  ==============================================================
Cycle       Commit step
==========  ==============================================================
w + 1       the commit bit reads 1, and ``hit_ready`` still has the value it had without the commit
from w + 2  ``hit_ready`` is low from the cycle after the event in progress ends, or at once if none is in progress
c           the copy, at the earliest in w + 2 (w + 1 if ``hit_ready`` was already low) and 2 cycles after the last end-of-event record is sent
c + 1       the commit bit reads 0, and the fitter and partitions 1 and 2 have the new values
c + 2       partitions 0 and 3 have the new values
c + 3       ``hit_ready`` can rise
==========  ==============================================================

A staged write whose data phase is cycle *c* misses the copy and stays
staged. Every event whose first word is taken in cycle w + 1 or earlier
therefore runs with the old configuration, and every later event with the
new one, in event order. Events in flight are never disturbed, because the
copy waits until the core is empty. A commit written while the core is empty
and the hit input is open completes in cycle w + 2, and ``hit_ready`` can
rise again in cycle w + 5. If ``CTRL.enable`` has closed the hit input
between events, the commit completes in cycle w + 1. If it closes the input
in the middle of an event, the commit waits until the input opens again and
the event ends. A commit requested in the data phase that coincides with a
copy is covered by that copy.

Reset drops a pending commit and returns both copies to their reset values.
So does BIST, because it holds the register block in reset while it runs.

Test access port
----------------

The TAP follows IEEE 1149.1. It samples ``tms`` and ``tdi`` on the rising
edge of ``tck``, and every update takes the falling edge: a data register
in Update-DR, the instruction in Update-IR and the return to ``IDCODE`` in
Test-Logic-Reset. ``tdo`` is driven from a register on the falling edge of
``tck``. ``trst_n`` or five ``tck`` cycles with ``tms`` high reach
Test-Logic-Reset. Reached through ``tms``, Test-Logic-Reset selects
``IDCODE`` and keeps the test-mode bit, the start bit and the signature
selection. ``trst_n`` clears them as well.

=====  ===============  =======  ===============================================
IR     Instruction      DR bits  Data register
=====  ===============  =======  ===============================================
0001   ``IDCODE``       32       0x1A5E1001 (the manufacturer field is left for the integrator)
0010   ``TEST_MODE``    1        test-mode bit, takes the written bit at Update-DR, cleared by ``trst_n``
0011   ``BIST_START``   1        start bit, takes the written bit at Update-DR
0100   ``BIST_STATUS``  3        captured ``{sig_ready, fail, done}``, bit 0 shifted first
0101   ``SIG_SELECT``   5        signature number, 0 to 27 (numbers 28 to 31 read 0); every Update-DR clears sig_ready and requests a copy, and sig_ready rises only when the copy of the latest number is done
0110   ``SIG_DATA``     32       captured holding register, bit 0 shifted first
1111   ``BYPASS``       1        bypass
other  ``BYPASS``       1        bypass
=====  ===============  =======  ===============================================

BIST sequence from the test program: write ``BIST_START`` with 0, then with
1; poll ``BIST_STATUS`` until done is 1; read fail; for each signature,
write ``SIG_SELECT`` and poll until sig_ready is 1, then read ``SIG_DATA``.
BIST takes about 2,600 ``clk`` cycles; a signature copy takes at most 64.

When a start is taken, ``hit_ready`` is low from the 7th rising edge of
``clk`` after the falling edge of ``tck`` in Update-DR of ``BIST_START`` (the
8th when the synchronizer misses the first), and the AHB slave answers ERROR
to a transfer whose address phase comes 10 cycles or more after that edge.
A start that reaches ``clk`` while a signature copy runs is taken when the
copy ends, up to 64 ``clk`` cycles later.
The start bit reaches ``clk`` only after ``clk`` has returned its previous
value to ``tck``, which takes up to 5 ``clk`` and 3 ``tck`` cycles, so a 1
written sooner than that after the 0 is taken that much later.
A start written 1 after 0 holds done at 0 until the new BIST has cleared
it. A selection written while BIST runs is copied when BIST is done. A start
bit written 0 and then 1 while BIST runs starts another BIST when the first
ends. Writes of ``BIST_START`` while ``rst_n`` is low start nothing.
``clk`` leaves reset seeing the start bit at its present level, so a start
bit that is 1 then starts BIST only when written 0 and then 1 again.

Before the first BIST, ``BIST_STATUS`` reads done 0, fail 0 and sig_ready 1,
and ``SIG_DATA`` reads 0. ``rst_n`` drops done and sig_ready at once, and
clears fail, the signatures and the holding register within 3 ``clk`` cycles,
so fail can read 1 beside a done of 0 in those cycles. A selection written
while ``rst_n`` is low is dropped. A capture of ``BIST_STATUS`` at the
third rising edge of ``tck`` after ``rst_n`` rises, or later, reads done 0,
fail 0 and sig_ready 1, and ``SIG_DATA`` reads 0, with ``tck`` running or
stopped in between. A capture before it reads sig_ready 0.

Resets
------

==========  ===============================================================  ============================
Reset       What it does alone                                               Minimum length
==========  ===============================================================  ============================
``rst_n``   clears every ``clk`` register but the AHB response registers;    9 ``clk`` cycles
            events in flight are lost, BIST is aborted, both copies of the
            configuration return to their reset values and a pending
            commit is dropped; a signature request is dropped, and the
            TAP, its instruction, the test-mode and start bits and the
            signature selection keep their values
``trst_n``  clears the TAP, its instruction (``IDCODE``), the test-mode      2 ``tck`` cycles (100 ns),
            bit, the start bit and the signature selection; the ``clk``      with ``clk`` running
            domain sees test mode end within 3 ``clk`` cycles; a BIST or a
            signature copy that runs goes on to its end
==========  ===============================================================  ============================

``rst_n`` of 9 cycles covers the two synchronizer stages, the three register
stages of the reset tree and the four-cycle release of the memory wrappers.
``trst_n`` of 100 ns covers the two stages that carry the test-mode bit
into ``clk``. No port accepts a transfer while the logic behind it is in
reset: ``hit_ready`` and ``ring_valid`` are low, and the AHB slave answers
ERROR. After ``rst_n`` rises, ``hit_ready`` rises within 9 cycles, and the
AHB slave takes transfers within 5. An asserted ``rst_n`` and ``trst_n``
together do both of the above. A read whose data phase ends in the cycle in
which the reset reaches the register block completes OKAY with data 0,
because the read data register clears with the block.

Scan and test mode
------------------

In test mode ``scan_en`` selects shift on all 20 chains; out of test mode
it has no effect. Chains 0 to 3 run through the top and chains ``4k`` to
``4k+3`` through partition *k*, each from ``scan_in[i]`` to ``scan_out[i]``.
While scan shifts, the memories are disabled. The chains are inserted after
placement, and in the RTL ``scan_out`` is 0.
