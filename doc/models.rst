Reference model and protocol models
===================================

We check the verdict rules in two ways before the RTL is trusted. A Python
reference model gives, for every accepted lookup, the set of verdicts that the
interface specification allows. Two Murphi models check the protocol between
the slices, the miss handler, the cache slots and egress, and the slice
pipeline cycle by cycle, and a third the reorder buffer and egress cycle by
cycle. The Murphi models found four faults in the plan. Each
is fixed below, and each is a test of the reference model and a case for the
testbench.

Reference model
---------------

``model/fpi_model.py`` is plain Python 3.11 with the standard library only.
It reads the lookups in acceptance order, with the edge at which each was
accepted and the edge at which its verdict left, together with Bloom clears,
AXI errors, resets and the DRAM index and container contents. It follows the
verdict rules of the interface specification and returns one set of verdicts
per lookup. The set holds one verdict where the specification fixes it and
several where it leaves the order free:

* a lookup accepted at the edge at which an identical owner's verdict left
  may be a copy of it or be decided afresh, and one accepted after that edge
  is decided afresh,
* a lookup whose time in flight overlaps a Bloom clear may see the summary
  before or after the clear,
* an AXI error that more than one lookup in flight could have met may have
  failed any of them, and one that only one lookup could have met fails it,
* a fingerprint held in a container that an earlier or concurrent miss made
  resident may be found there as well as through the DRAM index.

Where the order is free the model keeps every possible state. Observed
verdicts, when given, drop the states that disagree, so each lookup is judged
on what the block did before it. A state is a core (Bloom summary, containers
fetched, clears applied) and, for each fingerprint, the lookups that may hold
its in-flight entry. One lookup's choice only touches its own fingerprint, so
this stays exact without one state per combination.

``check`` also holds the verdict stream to the port rules: one verdict per
accepted lookup, in acceptance order, never doubled, and none for a lookup
discarded by ``rst_n``. ``python3 model/fpi_model.py TRACE.json`` checks a
trace written by the testbench and exits 1 on any fault.

.. list-table:: Trace file (JSON)
   :header-rows: 1

   * - Key
     - Content
   * - ``index_bits``
     - value of ``INDEX_BITS`` (default 20)
   * - ``index``
     - bucket number to a list of up to four entries, each with
       ``signature``, ``container``, ``entry`` and ``valid``
   * - ``containers``
     - container ID to its 128 fingerprints
   * - ``events``
     - ``lookup`` (``tag``, ``hash``, ``accepted``), ``bloom_clear``
       (``requested``, ``done``), ``axi_error`` (``cycle`` and
       ``index_bucket`` or ``container``), ``reset`` (``cycle``)
   * - ``verdicts``
     - every verdict that left, with ``cycle``, ``tag``, ``kind`` and
       ``container``, ``entry`` or ``ref_tag``

Numbers may be written as hexadecimal strings. A Bloom clear is placed among
the lookups by ``requested`` (the edge at which the ``CONTROL`` write is sent)
and ``done`` (the edge at which the write's frame returns). A lookup whose
verdict left before ``requested`` sees the summary before the clear, one
accepted after ``done`` sees it after, and for the rest both outcomes are
kept. The tests in ``tests/test_model.py`` write each design review case
(DR-01 to DR-08, DR-11, SR-1 to SR-5) and each counterexample below as an
event sequence with its expected verdict sets.

Bucket table model
------------------

The verdict sets are the same in both revisions, because the verdict rules
leave open whether a fingerprint is found in the cache or through the DRAM
index. The revision shows at the way macros and in which fingerprints the
cache keeps, so ``model/fpi_model.py`` also has ``BucketTable``, the four
ways of one slice edge by edge. ``BucketTable(revision)`` takes ``"base"``
(the default) or ``"B"``. ``run`` takes way accesses (lookup, insert, way
clear or replay) with the edge from which each is ready at S0, and resets.
It gives each access its read edge, hit way, touch and drop, and keeps the
reads and writes at the macro pins and the contents after every access.
Accesses are taken as the slice takes them: a replay first, then inserts,
clears and lookups, none that reads at an edge that writes, and each decided
on the bucket as the accesses before it leave it. ``settled`` compares the
contents with what the writes at the pins hold, which the tests use to show
that a dropped touch loses nothing.

The tests ``test_tb*`` write each rule TB-1 to TB-12 of the interface
specification as a case, together with the base insert choice and ageing, the
replacement seen at the ports and the read edges of round-robin and
back-to-back hits. Each of three faults planted in a copy of the model (no
drop, a touch in the base revision, no stall) made between three and six of
them fail.

Message model
-------------

``model/murphi/messages.m`` has two slices with two in-flight entries each,
two miss handler entries, two cache slots, three containers of two
fingerprints, four fingerprints and four lookups in a run. Fingerprints 0 and
1 share a bucket and signature in slice 0 but live in different containers.
Container 1 holds fingerprints of both slices, and the three containers must
share the two slots. The AXI model answers in any order and may give one
error response, on an index or a container read.

Every message is checked against the state of the unit that receives it, and
a message that the state does not expect is an error. The properties are:

* a duplicate follows an equal compare of the data in the slot at that time,
  and names that slot's container and entry,
* a fingerprint held in DRAM never comes back unique unless an AXI error
  ended its miss,
* fill-done names the slice entry that sent the miss request, and that entry
  is waiting (DR-03),
* a container is read only when no slot holds it or is filling with it and
  no read of it is in flight (DR-05),
* a replay compares in the slot its miss was bound to, and the slot still
  holds the container (DR-08),
* a joined miss replays with its own locator (SR-2),
* reservations equal free entries, and every busy miss entry names a live
  slice entry,
* every run finishes.

The last property is not checked by a liveness search, which took more than
five minutes at this size. Instead every rule but the final one raises a
ranking (lookups accepted and retired, each lookup's stage, each slot's fill
progress, inserts delivered), and an assertion in each rule checks that it
does. The state graph therefore has no cycle, and a state with no enabled
rule before the run has finished is reported as a deadlock.

What the message model leaves out:

* the Bloom summary and copies. Every lookup is Bloom positive, and a
  fingerprint is not offered while it is in flight.
* release order. A release retires as its verdict leaves, because without
  copies it only returns the entry and its reservation.
* bucket ageing. Each key has one way.
* queue credits on ``rs_``, data bank arbitration, stale R beats and resets.

Pipeline model
--------------

``model/murphi/slice_pipe.m`` is one slice, clocked one cycle per rule, with
the top's ingress, reorder buffer and dispatch around it. It has three
in-flight entries, three reorder buffer slots, a lookup queue of two, the
release and order queues, S1 to S4 and one Bloom word of two bits.
Fingerprints 0, 1 and 2 share a bucket and signature, fingerprint 3 has
another, and all four use the Bloom word (bits {0}, {1}, {0, 1} and {1}).
Identical pairs come from offering the same fingerprint twice. In each cycle
the hash engine may offer any fingerprint, the caller may take a verdict,
and the miss handler may send fill-done for a waiter or the ring may request
a Bloom clear.

The model has the stalls and bypasses of the plan and no others: the match
lock with its skip mask and re-entry straight to S1, a Bloom set winning over
a probe, the pending-set OR at the test, fill-done replays passing the lock,
releases in order through the order queue, reservations at acceptance with
``fp_ready`` from a register, and the clear sweep. The properties are:

* two identical lookups both in flight never both allocate, so never both
  return unique (checked against the lookups in flight at each acceptance),
* each probe tests exactly the Bloom word that the sets of every earlier
  probe since the last clear give, so no bit is lost and none survives a
  clear,
* a release matches exactly one entry, whose lookup is done,
* S1 always finds a free entry for a lookup that allocates,
* reservations held equal the entries in use plus the lookups not yet decided,
* from every state the slice can drain (liveness), which covers a full table.

What the pipeline model leaves out:

* the bucket table and inserts. An insert only takes an S1 cycle, as a
  fill-done replay does, and the replay is modelled.
* the candidate path. A Bloom positive lookup becomes a waiter and finishes
  by a fill-done replay.
* port register latency. A credit returns and a queued lookup is visible in
  the cycle after it is sent.
* back pressure on ``rs_``.
* a sweep longer than one word, and the Bloom bank select.
* a release and the lookup behind it taken at S0 together. The model takes
  one of them a cycle, so the release always retires before that lookup's
  match, and the rate bench's ``test=released`` covers the pair (review row
  RV12-1).

Reorder buffer model
--------------------

``model/murphi/rob_egress.m`` is the top's reorder buffer and egress of
release 1.1, one cycle per rule. Sequence numbers run modulo 8 with four
lookups in use at once, the completion queue has three entries, egress has
its output register and two skid entries, and the release queue has its
eight. In each cycle verify may push a completion for any lookup in use that
has not completed (with or without a verdict, while the queue has room),
``res_ready`` takes any value, and the release queue may send its head on.
The reorder buffer follows the plan's rules exactly: head read first, bypass,
the held head, a write for any other verdict, the admission bound of two
with read data and the held verdict counted, and the release test with a
margin of two. The properties are:

* egress never receives a verdict while its three entries are full,
* verdicts leave in ``seq`` order, each once and with its own word,
* the registered head flag equals the done flag at the head, read data and
  the held verdict never meet, and no write lands on a done slot,
* the release queue never takes a push while full,
* from every state a verdict can still leave (liveness),
* in a steady stream (``res_ready`` held at 1, completions in ``seq`` order,
  a release sent on every cycle, entered with the completion queue empty),
  once the macro is drained nothing is written to it again, and no cycle
  passes without a departure while a verdict that could leave is waiting.

The steady-stream property holds only while at most three releases are
queued when the stream starts. At full rate a verdict is owed by the release
waiting to be queued, by the one in egress and by the one on its way, and
three owed plus the margin of two must fit in the eight entries. With four
queued the model writes a head verdict to the macro for lack of release
room. In the bench's streams releases wait for at most two lookups, so the
queue stays below that.

What the reorder buffer model leaves out:

* verify's pipeline and its oldest-first grant. Completions arrive in any
  order, which covers every order verify can give.
* copies, so every verdict starts a release, the worst case for release
  room.
* dispatch's timing of releases, reduced to one free choice a cycle.
* resets, the port enable and word contents (a word carries only its
  ``seq``).

Results
-------

``make model`` translates the models with rumur, compiles them with
``cc -O2 -mcx16`` and runs them on three threads. It fails on an error, an
abnormal end or a run past five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (3 threads)
     - Result
   * - ``messages.m``
     - 10,586,093
     - 31,154,292
     - 157 s
     - no error
   * - ``slice_pipe.m``
     - 1,830,811
     - 4,374,179
     - 55 s
     - no error
   * - ``rob_egress.m``
     - 74,026
     - 1,019,439
     - 5 s
     - no error

To show that the properties can fail, we also ran each model with one rule of
the plan put back to an earlier or weaker form. These runs are not part of
``make model``.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule weakened
     - Found
   * - ``slice_pipe.m``
     - one re-entry, then allocate (DR-07)
     - identical lookups both allocate
   * - ``slice_pipe.m``
     - no match lock (SR-4)
     - identical lookups both allocate
   * - ``slice_pipe.m``
     - releases ahead of lookups (DR-01)
     - identical lookups both allocate
   * - ``slice_pipe.m``
     - no pending-set OR (DR-02)
     - probe tests a word without an earlier set
   * - ``slice_pipe.m``
     - ``fp_ready`` margin of one entry (SR-1)
     - ingress takes a lookup without a free entry
   * - ``slice_pipe.m``
     - clear sweep without waiting for probes
     - probe tests a word with a cleared set
   * - ``slice_pipe.m``
     - clear sweep that never starts
     - liveness fails
   * - ``rob_egress.m``
     - egress admission bound of three
     - verdict sent to a full egress
   * - ``rob_egress.m``
     - bypass while read data is on the path
     - verdict lost and the next one out of place
   * - ``rob_egress.m``
     - release margin of one, or the verdict on its way not owed
     - release pushed into a full queue
   * - ``rob_egress.m``
     - release 1.0 admission bound of one
     - macro written again after the drain
   * - ``rob_egress.m``
     - no held head
     - macro written again after the drain
   * - ``messages.m``
     - fill-done names the miss handler's entry (DR-03)
     - fill-done names another lookup's entry
   * - ``messages.m``
     - no join of a fill in progress (DR-05)
     - second read of a container
   * - ``messages.m``
     - victims ignore bound miss entries (DR-08)
     - targeted insert into a slot that lost its container
   * - ``messages.m``
     - binding ends at fill-done (DR-08)
     - slot refilled before its waiter verified

Counterexamples
---------------

MC-1 to MC-3 were found by the models as first written from the plan, and
the committed models carry the fixes. MC-4 was found by a run of the pipeline
model in which dispatch may hold a release for any number of cycles after its
mark is met, which the plan's wording allows. The committed model sends it in
the first such cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - Two index results name container C before either miss has taken its
       victim slot. The second finds C neither resident nor filling, takes a
       victim as well, and C is read twice into two slots.
     - medium
     - A miss entry that holds an index result and waits for a victim counts
       as a fetch of that container. A later miss naming it joins and is
       bound to the slot when the victim is taken.
     - ``test_mc1_*``, ``messages.m``, bench case below
   * - MC-2
     - Waiter X has its targeted insert. Before its fill-done is taken, the
       fill of another container inserts fingerprint Y, which has X's bucket
       and signature. The insert records Y's locator in X's entry, X replays
       against Y's data and returns unique.
     - high
     - Fill-done carries the waiter's locator, and the replay uses it. An
       insert writes only the bucket ways, never an in-flight entry.
     - ``test_mc2_*``, ``messages.m``, bench case below
   * - MC-3
     - Probe U sets its bits, S1 idles for a cycle, and probe X on the same
       word follows. X read the word before U's write at the end of S3 and
       tests it after, when U's set is no longer pending, so X tests and
       writes the word without U's bits.
     - high
     - A probe ORs in every set to its word that is written after its read:
       the set at S3 and the set written at the edge before its test, held
       one more cycle in an S4 register.
     - ``test_mc3_*``, ``slice_pipe.m``, bench case below
   * - MC-4
     - Dispatch holds a release after every lookup before its mark has been
       sent. The reorder buffer wraps, and a later lookup with the same
       ``seq`` reaches S1 first and allocates. The release then frees the
       new lookup's entry.
     - high
     - A release leaves dispatch in the first cycle in which every lookup
       before its mark has been sent, releases to one slice leave one a
       cycle in mark order, and no lookup accepted after a release's mark
       is sent to that slice before it.
     - ``test_mc4_*``, ``slice_pipe.m``, bench case below

Cases for the testbench:

* MC-1: bind all 16 slots to waiters whose replays are still to come, then
  send two misses in different slices that name one container. Both are
  duplicates and the container is read once on ``axi_ar*``.
* MC-2: X and Y share slice, bucket and signature and live in containers A
  and B. Z, in another slice, also lives in B. Make A resident, then let X
  miss and Z miss in the same window, with the AXI model returning B while
  X's fill-done is due. X is a duplicate in A.
* MC-3: U and X in one slice and one Bloom word with different bits and
  different keys, accepted 1 to 4 cycles apart on an idle block. Later U
  again, with U in the DRAM index, is a duplicate (or a copy).
* MC-4: fill the reorder buffer with 256 lookups, take the head verdict, and
  offer N at once so that it reuses the head's ``seq``. An identical lookup
  accepted before N's verdict leaves is a copy of N.

Decisions
---------

These rules come from the models. They are not in the plan, or the plan
leaves them open, and the RTL must follow them.

* Fill-done carries the locator (MC-2). ``fd_`` gains ``fd_locator``
  (``LOCATOR_BITS``), and the slice replays with it. Inserts never write the
  in-flight table, and a replay reads no bucket way, so no waiter can lose
  its way and the block has no lost-way event or counter.
* A container is being fetched from the index result that chose to fetch it,
  through the wait for a victim, the read and the inserts, until its slot is
  valid (MC-1). Every miss naming it in that time joins.
* A failed container read ends every miss joined to that fill with a failed
  fill-done, and the slot returns to invalid.
* Verify reads the data bank word and the container table entry of a slot in
  the same cycle, so a duplicate's container ID is that of the data it
  compared.
* The slice takes ``vf_`` in the cycle it arrives. The way clear that it
  causes carries the lookup's bucket, signature and locator, so a later
  release of the entry does not change what is cleared.
* A replayed candidate's compare goes to the miss handler as
  ``replay_done`` and sends no ``vf_``.
* A probe ORs in every set written after its own read of the word (MC-3).
* A release reaches its slice ahead of every lookup accepted after its mark
  (MC-4). With that rule, a release and a lookup that arrive in one cycle may
  enter the order queue in either order.
* The match lock holds from the cycle of the S1 match. The new lookup or
  release that S0 offers in that cycle waits, while a re-entry or a fill-done
  replay may enter S1.
* A re-entering lookup reads the Bloom word again when it re-enters S1.
* From a Bloom clear request until the sweep ends, no probe enters S1. The
  sweep starts when no probe is in S1 to S4 and no set is written in that
  cycle, so a lookup that is re-entering finishes first. Releases and
  fill-done replays go on during the sweep.
