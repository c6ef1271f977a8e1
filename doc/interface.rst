Kitakyushu-FPI interface specification
======================================

Kitakyushu-FPI answers one SHA-256 chunk fingerprint a cycle with an in-order
verdict: unique, duplicate (container ID and entry) or copy (the tag of an
identical fingerprint that is still in flight). This document gives what is
seen at the ports and in the ring registers. It is the reference for the
testbench and for the Python reference model in ``model/``. All times are in
cycles of ``clk`` unless stated.

The block is delivered in two revisions: the base revision and revision B,
which adds touch on hit to the slices' bucket tables. This document holds for
both, except where the section on revision B says otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Fabric clock, 1.0 GHz. Every port except the ring and the resets is
       sampled on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous at the pin.
   * - ``ring_rst_n``
     - in
     - Reset of the ``ring_clk`` domain, active low, asynchronous at the pin.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Selects the reset pins over their synchronizers. Held at 0 in
       functional operation.
   * - ``scan_in[20:0]``
     - in
     - Scan chain inputs. Chains 0 to 15 are in the slices (four each), 16 to
       19 are the top's ``clk`` chains, 20 is the ``ring_clk`` chain.
   * - ``scan_out[20:0]``
     - out
     - Scan chain outputs. They read 0 in functional operation before scan
       insertion.

Both resets are synchronized inside the block and act as synchronous resets.
Both clocks must run while a reset is asserted. ``ring_clk`` may stop outside
a ring reset, and an access under way then completes when it runs again.
While ``clk`` is stopped, frames are passed and ``ID`` is read, and an access
to a ``clk``-domain register waits for ``clk``.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 40 ns, and at least 16 ``clk`` cycles
     - two-flop synchronizer, one more register in each slice, and four
       ``ring_clk`` cycles so that the ring node sees the ``clk`` domain in
       reset and abandons a register access in progress
   * - ``ring_rst_n``
     - 40 ns (four ``ring_clk`` cycles)
     - two-flop synchronizer and one cycle to clear the ring node; the
       ``clk`` side of the register handshake returns to idle by itself

Reset of the ``clk`` domain alone (``rst_n`` low, ``ring_rst_n`` high):

* Every lookup in flight is discarded. No verdict is produced for it.
* ``fp_ready``, ``res_valid`` and ``axi_arvalid`` are 0 from the second
  ``clk`` edge after ``rst_n`` falls (they change at that edge, so a lookup
  taken at it is discarded) until the end of the reset, and ``axi_rready``
  is 0 as well.
* The configuration registers return to their reset values and every counter
  to zero.
* After ``rst_n`` rises, each slice clears its Bloom summary and bucket table
  (256 cycles) and the top clears its container table. ``fp_ready`` rises
  when that is done, no later than 300 cycles after ``rst_n`` rises.
* A ring access to a ``clk``-domain register that is in progress or arrives
  while the ``clk`` domain is in reset is answered with ``error`` = 1 and data
  0, and the frame is forwarded. The ``ring_clk`` domain is otherwise
  unaffected.
* Integration rule: ``rst_n`` must also reset the fabric's read port, so that
  no read burst that was outstanding before the reset returns afterwards.
  Read IDs are reused from zero after a reset, and a stale burst would answer
  a new read. R beats that arrive for an ID with no read outstanding are
  accepted and dropped, and counted in ``AXI_ERRORS``. A read is outstanding
  from the edge that completes its address handshake on ``axi_ar*`` until
  its last beat is taken, so a beat on the ID of an address still waiting
  for ``axi_arready`` is dropped too.

Reset of the ``ring_clk`` domain alone (``ring_rst_n`` low, ``rst_n`` high):

* ``ring_out_valid`` is 0 from the second ``ring_clk`` edge after
  ``ring_rst_n`` falls until the end of the reset, and a frame held in the
  ring node is lost.
* A frame that arrives at the first ``ring_clk`` edge after ``ring_rst_n``
  falls may still be passed on or answered, and a write in it may take
  effect. Frames arriving from the second edge until the end of the reset
  are dropped.
* A register write that had reached the ``clk`` side before the reset may or
  may not take effect. The order is free.
* Lookups, configuration registers and counters are unaffected.

For up to four ``ring_clk`` cycles after ``rst_n`` rises, the ring node may
still see the ``clk`` domain in reset and answer a register access with
``error`` = 1. A frame that arrives in the first two ``ring_clk`` cycles after
``ring_rst_n`` rises is kept and handled on the node's first edge out of
reset, so it may leave up to two cycles late.

The first frame on ``ring_in`` may arrive in the first ``ring_clk`` cycle after
``ring_rst_n`` rises, and the first lookup may be offered in the first cycle
after ``rst_n`` rises. Neither is lost: the ring frame is handled and the
lookup waits for ``fp_ready``.

Fingerprint in
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``fp_valid``
     - in
     - A lookup is offered.
   * - ``fp_ready``
     - out
     - The block takes the lookup at this edge. Driven by a register.
   * - ``fp_tag[15:0]``
     - in
     - The caller's tag, returned with the verdict. Not interpreted.
   * - ``fp_hash[255:0]``
     - in
     - The SHA-256 chunk fingerprint.

A lookup is accepted at a rising edge where ``fp_valid`` and ``fp_ready`` are
both 1. ``fp_valid`` may rise and fall in any cycle, and ``fp_tag`` and
``fp_hash`` need only be stable at that edge. The block can take one lookup a
cycle. ``fp_ready`` falls while:

* the ``clk`` domain is in reset or sweeping its memories after reset,
* 256 lookups are accepted and their verdicts have not left (the reorder
  buffer has 256 slots),
* any slice could have no free in-flight entry for a new lookup. ``fp_ready``
  does not depend on the fingerprint offered, so one slice that runs low
  stops every lookup. The block reserves an in-flight entry in the owning slice for every
  lookup at acceptance, so that no accepted lookup ever waits for an entry.
  ``fp_ready`` is computed a cycle ahead and keeps a margin for the lookup
  that may be accepted meanwhile. A slice's last free entry is therefore
  reserved only when two of its lookups are accepted on consecutive edges,
  and otherwise ``fp_ready`` falls with one entry of that slice still free.
* the oldest accepted lookup that has not been sent to its slice waits,
  because that slice already holds six lookups that it has not matched, and a
  second lookup has been accepted behind it. A slice matches no lookup while
  a Bloom clear sweep runs.

While ``res_ready`` is held at 0, lookups are taken until one of these
conditions holds. A copy returns its entry reservation when it is answered, so
one unique lookup followed by 255 copies of it fills all 256 slots.

Fingerprint fields
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - slice
     - ``[255:254]``
     - index slice that owns the fingerprint
   * - bucket
     - ``[253:246]``
     - bucket table row in the slice
   * - signature
     - ``[245:198]``
     - 48-bit signature in the bucket table and the DRAM index
   * - Bloom word
     - ``[197:189]``
     - bit 197 selects the Bloom bank, bits 196 to 189 the row
   * - Bloom bits
     - ``[188:161]``
     - four 7-bit bit numbers within the 128-bit word: ``[188:182]``,
       ``[181:175]``, ``[174:168]``, ``[167:161]``
   * - index bucket
     - ``[160:129]``
     - DRAM index bucket number, of which the low ``INDEX_BITS`` bits are
       used
   * - rest
     - ``[128:0]``
     - compared in full, otherwise unused

Verdict out
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``res_valid``
     - out
     - A verdict is offered. Driven by a register.
   * - ``res_ready``
     - in
     - The caller takes the verdict at this edge. May change in any cycle.
   * - ``res_tag[15:0]``
     - out
     - The lookup's own ``fp_tag``.
   * - ``res_kind[1:0]``
     - out
     - 0 unique, 1 duplicate, 2 copy. 3 is never sent.
   * - ``res_container[39:0]``
     - out
     - Container ID of a duplicate, else 0.
   * - ``res_entry[6:0]``
     - out
     - Entry of the fingerprint in that container, else 0.
   * - ``res_ref_tag[15:0]``
     - out
     - For a copy, the tag of the earlier identical lookup, else 0.

Verdicts leave in acceptance order, one for every accepted lookup, each
exactly once. Once ``res_valid`` is 1, it and every ``res_*`` output hold until
the edge at which ``res_ready`` is 1. The block can send one verdict a cycle
while ``res_ready`` stays 1.

Rate
^^^^

With ``res_ready`` held at 1 and hits offered one a cycle, spread evenly over
the slices, the block answers one lookup a cycle. Spread evenly means that
each slice gets two of every eight lookups, counted in groups from the first.
Orders at random over the slices are not covered and can take longer.

A lookup that is answered late, because it waited in its slice or because its
verdict reached the reorder buffer after a later one, costs cycles once and
never lowers the rate that follows:

* A result that reaches verify late is not passed by a younger one, because
  verify takes the ready result with the oldest ``seq``. A one-cycle wait
  costs one cycle of the batch and of the hit latency.
* A verdict that the reorder buffer must store for a longer wait costs about
  one cycle more for each verdict stored, once. While lookups keep arriving
  one a cycle that cost stays as latency, and ``fp_ready`` falls for a cycle
  where the buffer's completion queue fills. Once the stored verdicts have
  left, the buffer sends one verdict a cycle again.
* A ``res_ready`` stall of any length loses nothing and costs only its own
  cycles. After it, verdicts leave one a cycle again.
* A slice takes at most one lookup every two to three cycles when its
  lookups come back to back, because each hit holds one of the slice's nine
  in-flight entries from acceptance until its release retires. A batch whose
  lookups are not spread evenly in time over the slices is slower for that
  reason.

The rate bench (``tb/fpi_tb_rate.sv``) measures these rules. Its figures on
the RTL of release 1.2, in the simulator, are below. A hit's latency counts
cycles from the accepting edge to the edge after which the verdict is first
offered. A batch counts from the edge that accepts its first lookup to the
edge at which its last verdict is taken, which with ``res_ready`` held at 1
is one edge later than its last verdict is first offered. A held result is
a slice result held back one cycle at the slice's port, which is what verify
sees of a lookup that waited a cycle in its slice.

.. list-table::
   :header-rows: 1

   * - 64-hit batch, slice order
     - Base: cycles, worst hit
     - Revision B: cycles, worst hit
   * - round robin (slice i mod 4)
     - 76, 12
     - 76, 12
   * - pairs (0, 0, 1, 1, 2, 2, 3, 3, ...)
     - 76, 12
     - 76, 12
   * - 0, 1, 2, 0, 3, 1, 2, 3
     - 76, 12
     - 77, 13
   * - round robin with one held result
     - 77, 13
     - 77, 13
   * - 0, 1, 2, 0, 3, 1, 2, 3 with one held result
     - 77, 13
     - 79, 15
   * - blocks of 16 a slice (not spread evenly in time)
     - 144, 18
     - 159, 19

In a stream of 512 hits with one held result among the first 32, the last
256 verdicts leave on 256 consecutive edges in both orders and both
revisions. After a result held back 2 or 16 cycles, or a container miss
followed by 100 hits, with ``res_ready`` stalls of 1 to 4 cycles while the
stored verdicts drain, the last 64 verdicts leave on 64 consecutive edges.
After a 64-cycle ``res_ready`` stall in a steady stream with a miss early,
verdicts leave one a cycle from the first edge after the stall.

Verdict rules
^^^^^^^^^^^^^

The verdict of a lookup L with fingerprint F is decided as follows.

1. **Copy.** If an earlier lookup E with fingerprint F is in flight when L
   is accepted, L is a copy and ``res_ref_tag`` is E's tag. E is always a
   lookup that was not itself a copy. E is in flight from its acceptance
   until the edge at which its verdict leaves the port. So:

   * if L is accepted before the edge at which E's verdict leaves, L is a
     copy of E;
   * if L is accepted at that edge, L may be a copy of E or may be decided
     by rules 2 to 4. The order is free;
   * if L is accepted after that edge, L is decided by rules 2 to 4.

   E's in-flight entry stays reserved until its release retires in the
   slice, some cycles after the verdict leaves. That time shows only in the
   entries free for new lookups (``fp_ready`` and the rate below), never in
   a verdict or a counter.

   Two lookups with equal fingerprints that are both accepted before either
   verdict leaves never both return unique.

2. **Bloom negative.** If none of the above applies and F's four Bloom bits
   are not all set in the current window's summary, L is unique, and the four
   bits are set. A lookup sees the bits of every lookup that reached its slice
   before it, including sets still being written.

3. **Cached candidate.** Otherwise the four ways of F's bucket are read. A
   valid way whose signature equals F's signature gives a cache locator (slot
   and entry). The stored fingerprint at that locator is compared with F in
   full. If the slot is valid and the fingerprints are equal, L is a
   duplicate with the slot's container ID and the entry. If the slot holds
   another container or another fingerprint, the way is cleared and L goes on
   to rule 4. If the slot is being filled, the way is kept and L goes on to
   rule 4.

4. **DRAM index.** The index bucket is read from DRAM. The first valid entry
   (lowest number) whose signature equals F's names a container and an
   entry. That container is made resident (fetched if it is neither resident
   nor being fetched), the entry's locator is given to L, and the stored
   fingerprint is compared with F in full. Equal gives duplicate. Unequal
   gives unique. No matching entry gives unique. An AXI error response on the
   index or the container read gives unique.

A duplicate verdict is always exact: its fingerprint was compared in full
with the one stored at the container and entry returned.

Cases in which a fingerprint held in the DRAM index comes back unique, each
counted in a ring register:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - The Bloom summary was cleared by a Bloom clear or by ``rst_n`` since F
       was last seen, and F is Bloom negative (the dedup window ended).
     - ``BLOOM_CLEARS`` (clears, not lookups). A reset is not counted.
   * - The first DRAM index entry with F's signature names another
       fingerprint (48-bit signature collision, or a stale index).
     - ``LOST_SIGNATURE``
   * - An AXI error response on the index or container read.
     - ``LOST_AXI``

A lookup that goes to the DRAM index waits in its slice and replays with the
locator that the miss handler returns with its fill-done. The replay reads no
bucket way, so a way of its bucket that is replaced or cleared while it waits
does not change its verdict, and no case of this kind is listed.

Requests that meet on one resource
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - Same fingerprint
     - Rule 1. At most one lookup per fingerprint holds an in-flight entry in
       its slice. A lookup whose in-flight match is rejected by the full
       compare tries every other matching entry before it allocates, and no
       release or later lookup passes it meanwhile.
   * - Same Bloom word
     - Every lookup sees the sets of all lookups that reached the slice
       before it, as if they were applied one at a time. A clear request
       takes effect after every set that was pending when it arrived, and
       before any lookup that reaches the slice after the clear started. A
       lookup whose verdict left before the ``CONTROL`` write was sent sees
       the summary before the clear, one accepted after the write's frame
       returns sees it after, and for the rest the order is free. A clear
       holds every lookup in its slice until its sweep ends (256 cycles).
       ``fp_ready`` does not fall for the clear itself. Lookups are taken
       until one of the conditions under "Fingerprint in" holds, which
       during the sweep allows eight lookups into one slice, or 26 in
       round-robin order.
   * - Same bucket
     - An insert and a probe meet in the slice in arrival order. Whether a
       probe sees an insert that was sent in the same cycle is free. The
       cycles at the macro pins are in the bucket table section, and the
       touch of revision B in its own section.
   * - Same cache slot
     - A slot is chosen as the victim of a new container only when no fill is
       running into it and no lookup that was given a locator in it is still
       waiting for its compare. A new container takes an empty slot while one
       is left. A candidate that names a slot being filled goes on to rule 4,
       and joins that fill if the index names its container.
   * - Same container
     - A container is read from DRAM at most once while it is resident or
       being fetched. Misses that name it join that fill.
   * - Same data bank
     - A verify read wins over a fill write, which waits.
   * - Same AXI ID
     - Each of the 16 miss handler entries uses its own ID, so at most one
       read per ID is outstanding.

Bucket table
------------

Each slice keeps 256 buckets of four ways, one row in each of four
single-port macros (``u_buckets.g_way[0]`` to ``g_way[3]`` in the slice). The
four macros share one address, so a slice reads or writes one bucket a cycle.
This section gives what the macro pins show. At the ports the bucket table is
seen only through verdict rule 3 and the DRAM reads: a lookup whose signature
is in a way goes to verify, and reads no DRAM if the compare is equal.

.. list-table:: Way word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63]``
     - valid
   * - ``[62:15]``
     - signature
   * - ``[14:11]``
     - cache slot
   * - ``[10:4]``
     - entry in the container
   * - ``[3:0]``
     - age

.. list-table:: Operations on a bucket
   :header-rows: 1

   * - Operation
     - Reads the bucket
     - Write, three cycles after the read
   * - lookup (copies and re-entered lookups too)
     - yes
     - none in the base revision
   * - insert (``ins_``)
     - yes
     - all four ways: the chosen way gets valid, the insert's signature and
       locator, and age 0; every other valid way gets its age plus one,
       staying at 15; invalid ways are written unchanged
   * - way clear, after a verify that found other data
     - yes
     - the named way is written zero, only if it still holds the lookup's
       signature and locator, else nothing is written
   * - replay, release
     - no
     - none

The insert's chosen way is the lowest-numbered valid way with the insert's
signature, else the lowest-numbered invalid way, else the way with the
highest age, the lowest number on a tie.

Rules at the macro pins:

* A read has ``ce`` high and ``we`` low on all four ways. A write has ``ce``
  and ``we`` high on the ways written and ``ce`` low on the others.
* Edges here are those of the slice's gated clock, which is the macros'
  clock. It stops while the slice has no work, so the write of an insert or
  way clear that ends the slice's work can wait there for the next edge. It
  is still made before any later read.
* An operation read at edge R writes at edge R + 3. No way is read at an edge
  that writes. A lookup, insert or way clear that is due then is read at the
  next edge without a write. Replays and releases read no way and never wait
  for one.
* Every operation is decided on the bucket as the operations read before it
  in the slice leave it, whether or not their writes have reached the
  macros. A write therefore carries every earlier change to its bucket.
* In an otherwise idle block, a lookup accepted at edge a is read at edge
  a + 3.
* After each reset the slice writes zero to every row of the four ways, one
  row a cycle, before ``fp_ready`` rises. No way is read meanwhile.

Revision B: touch on hit
------------------------

Revision B replaces the ways' replacement policy with touch on hit: a hit
rewrites its way with age 0. It changes only the bucket table of
the slices. Everything else in this document holds for both revisions, and so
do the verdict rules, which leave open whether a fingerprint is found in the
cache or through the DRAM index. The top level is the same in both, so
``ID`` reads the same and the ring cannot tell the revisions apart.

A lookup touches when it allocates an in-flight entry (it is not a copy), its
Bloom test is positive, and a valid way of its bucket holds its signature.
These are the lookups that the slice sends to verify as candidates under
rule 3. The hit way is the lowest-numbered valid way with the signature. A
lookup read at edge R writes, at edge R + 3, its hit way alone in its own
row, with the word that it found and the age set to 0. The other fields are
unchanged.

A touch sets the age of its own way and of no other. The insert's choice of
way is the same as in the base revision, so ways that tie on the highest
age are replaced lowest number first, whichever of them hit last. For
example, inserts of A, B, C and D leave ages 3, 2, 1 and 0. Hits on C, B and
then A leave every age at 0, and a fifth insert, of E, then replaces A, the
latest hit, and keeps D, which never hit.

A copy, a Bloom-negative lookup, a lookup whose signature is in no valid way
and a replay never touch. A lookup sent back by a rejected in-flight match
touches only on the pass that allocates.

.. list-table:: Where a touch meets another access (hit read at edge R)
   :header-rows: 1

   * - Rule
     - Other access
     - Outcome
   * - TB-1
     - lookup or way clear of any bucket, or insert into another bucket,
       due at R + 3
     - The touch writes at R + 3 and the other access is read at the next
       edge without a write. The hit's own verdict is not delayed. The
       requirement gives the touch's write edge to an insert into the same
       bucket alone. An insert into another bucket cannot share the port,
       whose address at R + 3 is the touch's row, and a way clear waits like
       a lookup, which keeps the bucket compare on the insert alone.
   * - TB-2
     - lookup of the same bucket read at R + 1 or R + 2
     - It is decided on the touched word (age 0). If it touches the same
       way too, its own touch writes the same word at its read + 3.
   * - TB-3
     - insert into the same bucket due at R + 3
     - The insert is read at R + 3 and the touch is dropped: nothing is
       written at R + 3. The insert is decided on the row as the macros hold
       it, without the touch, unless an access of the same bucket read at
       R + 1 or R + 2 passed the touched word on (TB-2). It writes all four
       ways at R + 6. Without such an access the hit way keeps its old age
       and ages by one, or is replaced if it is the oldest. A replay taken
       at R + 3 goes first (TB-7). The touch then writes at R + 3 and the
       insert is read later, under TB-4. No lookup rejected by the full
       compare ever waits to be read again at R + 3, because no lookup is
       taken in the three cycles after an in-flight match.
   * - TB-4
     - insert into the same bucket read at R + 1, R + 2 or R + 4 and later
     - The touch writes at R + 3 and the insert at its read + 3. The insert
       is decided on the touched word and ages the hit way to 1, unless it
       chooses that way.
   * - TB-5
     - insert into the same bucket read at R - 1 or R - 2 (written between
       the hit's read and its touch)
     - The lookup is decided on the bucket as the insert left it. If the
       insert replaced the way with the lookup's signature, the lookup
       misses and nothing is touched. Otherwise the touch writes the way
       as the insert left it, locator included, with age 0, and the other
       ways keep the ages that the insert gave them.
   * - TB-6
     - insert into another bucket read at R + 1
     - The touch writes at R + 3 and the insert at R + 4.
   * - TB-7
     - replay
     - It reads no way, is taken at R + 3 like any other edge, and never
       touches. An insert due at R + 3 then waits, and the touch is written.
   * - TB-8
     - the fill's insert of a waiter's own signature with its locator
     - An insert like any other (TB-3 to TB-5). In every order the way with
       the signature ends with the insert's locator and age 0. The hit
       returns the insert's locator under TB-5 and the old one otherwise.
       Under TB-3 no touch is written, and under TB-4 the touch writes the
       old locator before the insert writes the new one.
   * - TB-9
     - way clear after a verify that found other data
     - Its read always follows the touch, because the verify outcome reaches
       the slice more than three cycles after the hit's read. The touch
       keeps signature and locator, so the clear writes the way zero and
       ``STALE_WAYS`` counts it, as in the base revision. A clear of the hit
       way read at R - 1 or R - 2 leaves the lookup a miss, with no touch.
   * - TB-10
     - Bloom clear
     - The clear works on the Bloom banks only and neither delays nor drops
       a touch. A lookup that is Bloom negative after it is unique and does
       not touch, whatever the ways hold.
   * - TB-11
     - reset sweep
     - No lookup is read during the sweep, so no touch is written in it.
   * - TB-12
     - reset in the middle
     - Every way write due from the edge at which ``rst_n`` falls until the
       slice's reset sweep starts may be made or not. This includes the touch
       of every lookup read in that window, whether it was accepted before
       or after ``rst_n`` fell. The sweep then writes every row zero, so no
       touch outlives a reset.

What is free in revision B:

* Which of a lookup and an insert that reach a slice close together is read
  first, as in the base revision (same bucket, above). At the ports it is
  therefore free whether a given touch is dropped (TB-3), written before
  the insert (TB-4) or written after it (TB-5). At the macro pins the read
  edges fix it.
* The touch of a lookup discarded by a reset (TB-12).
* Ages are never seen at the ports except through the insert's choice of
  way.

TB-3 is the one case in which revision B departs from two rules of the
bucket table above. A way is read at an edge at which a write was due, and
the insert is not decided on the bucket as every access read before it
leaves it, since the dropped touch is missing.

Seen at the ports. Inserts of signatures A, B, C and D into an empty bucket,
in that order, leave ways 0 to 3 with ages 3, 2, 1 and 0. A hit on A (a
lookup of A's fingerprint that returns duplicate from the cache) then sets
way 0 to age 0. A fifth insert, of E, replaces way 1 (B, age 2) in revision B
and way 0 (A, age 3) in the base revision. With A's container still
resident, a later lookup of A's fingerprint reads no DRAM in revision B, and
reads the DRAM index once (``INDEX_READS`` grows by one) in the base
revision.

Throughput of revision B
^^^^^^^^^^^^^^^^^^^^^^^^

A hit takes its slice's way port twice, for the read and for the touch. A
stream of hits into one slice alone is read in groups of three followed by
three touches, so the way port allows one hit every two cycles a slice.

* The specification's batch of 64 all-hit fingerprints, spread evenly over
  the slices in round-robin order (slice i mod 4, as in the testbench's
  workload run), reaches each slice every fourth cycle, one cycle after the
  touch of the lookup before. No lookup waits, and the batch takes 76
  cycles with the worst hit at 12, as in the base revision, within the
  specification's 80 and 16.
* A lookup that waits for a touch (TB-1) reaches verify a cycle late, and
  the rate rules above apply to it. In the repeating slice order 0, 1, 2, 0,
  3, 1, 2, 3 the batch takes 77 cycles with a worst hit of 13, against 76 and
  12 in the base revision (rate bench ``test=orders``). Release 1.0 took 131
  cycles with a worst hit of 48 there, because its reorder buffer halved its
  rate after a late verdict.
* In pairs (0, 0, 1, 1, 2, 2, 3, 3) revision B keeps 76 and 12. In blocks of
  16 a slice the batch takes 159 cycles with a worst hit of 19, against 144
  and 18 in the base revision, since the way port allows one hit every two
  cycles a slice.
* In an otherwise idle block, a lookup accepted three edges after a hit into
  the same slice has its verdict after 13 cycles instead of 12. One
  accepted one, two or four edges after it is not delayed.
* An order that is spread evenly can still send four lookups in a row to one
  slice where two groups of eight meet (for example 1, 1, 2, 2, 3, 3, 0, 0,
  0, 0, 3, 3, 2, 2, 1, 1, repeated). The fourth then waits for three
  touches, and revision B misses the specification's 80 and 16 for some
  such orders. The rate bench runs no such order.

The pair of lookups 13 cycles apart was measured in the simulator at commit
df51b62, from a copy of the testbench that is not kept.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Value
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - address handshake
   * - ``axi_arid[3:0]``
     - out
     - miss handler entry
   * - ``axi_araddr[63:0]``
     - out
     - see below
   * - ``axi_arlen[7:0]``
     - out
     - 0 for an index bucket, 63 for a container
   * - ``axi_arsize[2:0]``
     - out
     - 6 (64 bytes)
   * - ``axi_arburst[1:0]``
     - out
     - 1 (INCR)
   * - ``axi_arlock``
     - out
     - 0
   * - ``axi_arcache[3:0]``
     - out
     - 4'b0011 (modifiable, bufferable)
   * - ``axi_arprot[2:0]``
     - out
     - 0
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - read data handshake
   * - ``axi_rid[3:0]``
     - in
     - read ID
   * - ``axi_rdata[511:0]``
     - in
     - read data
   * - ``axi_rresp[1:0]``
     - in
     - 0 or 1 is good, 2 or 3 an error
   * - ``axi_rlast``
     - in
     - last beat of a burst

At most 16 reads are outstanding, one per ID. Read data of different IDs may
be interleaved beat by beat and may return in any order. An error on any beat
of a burst fails the miss that issued it. ``axi_rready`` may fall while fill
writes wait for the data banks.

Index bucket address: ``INDEX_BASE + 64 * (index_bucket mod 2^INDEX_BITS)``
(64-bit sum, wrapping). The bucket is one 512-bit beat with four entries.
Entry ``e`` occupies bits ``[128e+127:128e]``:

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Field
   * - ``[47:0]``
     - signature
   * - ``[87:48]``
     - container ID
   * - ``[94:88]``
     - entry in the container
   * - ``[126:95]``
     - ignored
   * - ``[127]``
     - valid

Container address: ``CONTAINER_BASE + 4096 * container_id`` (64-bit sum,
wrapping). A container holds 128 fingerprints, two to a beat: beat ``b``
carries entry ``2b`` in bits ``[255:0]`` and entry ``2b+1`` in bits
``[511:256]``.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_valid``
     - in
     - a frame arrives (``ring_clk``)
   * - ``ring_in_data[47:0]``
     - in
     - the frame
   * - ``ring_out_valid``
     - out
     - a frame leaves
   * - ``ring_out_data[47:0]``
     - out
     - the frame

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47]``
     - write (1) or read (0)
   * - ``[46]``
     - done: set by the node that took the frame, also when it answers with
       ``error`` = 1
   * - ``[45]``
     - error: unknown address, or the ``clk`` domain in reset
   * - ``[44:40]``
     - hop count: a node takes a frame with done 0 and hop count 0, and
       decrements a non-zero hop count of a frame that it passes
   * - ``[39:32]``
     - register address
   * - ``[31:0]``
     - write data, or read data in the returned frame

A write's returned frame carries its own write data, or data 0 when it is
refused because the ``clk`` domain is in reset. A read's returned frame carries
the read data. A write to ``ID`` or another read-only register is ignored and
returns ``error`` = 0.

The ring carries one frame at a time: the ring master sends a frame and waits
for it to come back before it sends the next. A frame that is passed on leaves
one ``ring_clk`` cycle after it arrives. A frame taken by this node leaves
when its access is complete, within 12 ``ring_clk`` cycles while ``clk`` runs
at its functional frequency. A frame that arrives while the node holds one is
dropped.

.. list-table:: Registers (32 bits)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - ro
     - 0x4650_4901
     - block identifier, read without the ``clk`` domain
   * - 0x01
     - ``CONTROL``
     - rw
     - 0
     - bit 0: write 1 to clear the Bloom summary of every slice. Reads 1
       until every slice has finished its clear sweep. A request while a
       clear runs is served by at most one more sweep, and ``BLOOM_CLEARS``
       counts the two as one clear. The exception is a request that reaches
       the ``clk`` domain in the cycle in which a clear is counted, which
       starts and counts a clear of its own.
   * - 0x02
     - ``STATUS``
     - ro
     - 0
     - bit 0: ready (sweeps after reset done), bit 1: Bloom clear running,
       bits 8 to 4: misses outstanding in the miss handler
   * - 0x03
     - ``INDEX_BITS``
     - rw
     - 20
     - bits 4 to 0: number of index bucket bits used (0 to 31)
   * - 0x04
     - ``INDEX_BASE_LO``
     - rw
     - 0
     - bits 31 to 6 of the index base address (bits 5 to 0 read 0)
   * - 0x05
     - ``INDEX_BASE_HI``
     - rw
     - 0
     - bits 63 to 32 of the index base address
   * - 0x06
     - ``CONTAINER_BASE_LO``
     - rw
     - 0
     - bits 31 to 12 of the container base address (bits 11 to 0 read 0)
   * - 0x07
     - ``CONTAINER_BASE_HI``
     - rw
     - 0
     - bits 63 to 32 of the container base address
   * - 0x10
     - ``LOOKUPS``
     - ro
     - 0
     - lookups accepted
   * - 0x11
     - ``UNIQUES``
     - ro
     - 0
     - unique verdicts taken at the result port
   * - 0x12
     - ``DUPLICATES``
     - ro
     - 0
     - duplicate verdicts taken at the result port
   * - 0x13
     - ``COPIES``
     - ro
     - 0
     - copy verdicts taken at the result port
   * - 0x14
     - ``INDEX_READS``
     - ro
     - 0
     - index bucket reads issued
   * - 0x15
     - ``CONTAINER_READS``
     - ro
     - 0
     - container reads issued
   * - 0x16
     - ``AXI_ERRORS``
     - ro
     - 0
     - beats with an error response, and beats for an ID with no read
       outstanding
   * - 0x17
     - ``LOST_SIGNATURE``
     - ro
     - 0
     - unique after a DRAM index signature matched another fingerprint
   * - 0x18
     - ``LOST_AXI``
     - ro
     - 0
     - unique after an AXI error
   * - 0x19
     - ``FALSE_MATCHES``
     - ro
     - 0
     - in-flight matches rejected by the full compare
   * - 0x1A
     - ``STALE_WAYS``
     - ro
     - 0
     - bucket ways cleared after an unequal compare
   * - 0x1B
     - ``BLOOM_CLEARS``
     - ro
     - 0
     - Bloom clears completed

Bits not named read 0 and ignore writes. Counters count by one and wrap at
2^32. A write to a read-only or unknown address changes nothing and returns
``error`` = 1 only for an unknown address. A read of an unknown address
returns 0 with ``error`` = 1.

Configuration registers must be written only after every accepted lookup's
verdict has been taken, and no lookup is offered until the write's frame has
returned. Resident containers stay cached, by ID, across a change of
``INDEX_BASE`` or ``CONTAINER_BASE``, and ``rst_n`` empties the cache. The
Bloom clear may be requested at any time.

Clock gates and macro enables
-----------------------------

Clock gating and the chip enables of the SRAM macros change nothing at the
ports. We state their rules on the pins of the kit's clock gate cells
(``CLK``, ``GCLK``) and of the macros (``clk``, ``ce_in``), for a testbench
that can see them. The rules hold while ``scan_en`` is 0, since scan shift
opens every gate. A macro is accessed at a rising edge of its ``clk`` pin at
which ``ce_in`` is 1.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Number
     - Open in
   * - slice clock
     - one in each slice
     - the slice's reset, every cycle in which a lookup, release, insert,
       verify outcome, fill-done, result credit or Bloom clear request
       reaches the slice, and every cycle in which the slice still holds work
       (queued items, an operation in S1 to S4, a pending replay, way clear
       or miss request, a Bloom sweep)
   * - data bank clock
     - one for each of the eight data banks
     - the cycles in which that bank is read for a verify or written by a
       fill

.. list-table:: Macro accesses
   :header-rows: 1

   * - Macro
     - Number
     - Clock
     - Accessed for
   * - Bloom summary, 256x128
     - two in each slice
     - slice clock
     - a probe read, a set write, each row of the reset and clear sweeps
   * - bucket way, 256x64
     - four in each slice
     - slice clock
     - the S0 read of a lookup, insert or way clear, a write of that way,
       each row of the reset sweep
   * - in-flight store, 64x256
     - one in each slice
     - slice clock
     - the write of an allocating lookup, the read for an in-flight match or
       a replay
   * - fingerprint hold, 256x256
     - one
     - ``clk``
     - the write at dispatch, the miss handler's read
   * - data bank, 256x256
     - eight
     - its data bank clock
     - a verify read, a fill write
   * - reorder buffer, 256x64
     - one
     - ``clk``
     - a completion write, a head read

Note that a bucket way write can be left with its ``ce_in`` at 1 when the
slice clock stops. It lands at the next edge of that clock, so a check of the
enable level alone would report an access that never happens.

The block is quiet at a ``clk`` edge when all of these hold:

* ``rst_n`` is 1, and ``fp_ready`` has been 1 since ``rst_n`` last rose,
* every accepted lookup has had its verdict taken, and no lookup is accepted
  at the edge,
* ``axi_arvalid`` and ``axi_rvalid`` are 0, and no read is outstanding,
* no Bloom clear is running, counted from the ring write that sets
  ``CONTROL`` bit 0 until ``CONTROL`` reads 0 again.

The rules are:

1. From the 16th edge in a row at which the block is quiet, until an edge at
   which it is not, no slice clock and no data bank clock rises and no macro
   is accessed.
2. Where the block would be quiet but for a Bloom clear, from the 16th such
   edge in a row only the Bloom summary macros are accessed. The slice clocks
   run for the sweep.
3. A data bank's clock rises only at an edge at which that bank is accessed.
