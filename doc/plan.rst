Kitakyushu-FPI design plan
==========================

Kitakyushu-FPI is the fingerprint index lookup engine of the array
controller's deduplication path. The hash engine to the west hands it one
SHA-256 chunk fingerprint a cycle, and it answers each one in order with
unique, duplicate or copy. Recent containers are cached on chip, and the rest
of the index is read from DRAM over a 512-bit AXI4 read port. The block is
closed in ASAP7 at 1.0 GHz as a top level (``fpi_top``) with four hardened
copies of one index slice (``fpi_slice``).

This plan is the specification of the design's structure, sizes, floorplan
and clocking. What is seen at the ports and registers is in the Kitakyushu-FPI interface
specification, and the review of this plan is in the design review table.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ingress
     - top
     - input register with a two-entry buffer, ``seq`` assignment, entry
       reservation, fingerprint hold write
   * - dispatch
     - top
     - in-order, credit-based launch of lookups and releases to the slices
   * - index slice
     - slice (x4)
     - in-flight table, Bloom summary, bucket table, result and miss request
   * - verify
     - top
     - round robin over the slices' results, data bank read, 256-bit compare,
       container ID
   * - reorder buffer and egress
     - top
     - in-order verdicts, two-entry output buffer, release generation
   * - miss handler
     - top
     - 16 outstanding misses, DRAM index and container reads, container
       table, fills, inserts, fill-done
   * - ring node and registers
     - top
     - register ring on ``ring_clk``, registers and counters on ``clk``

Lookup flow
-----------

1. Ingress accepts ``fp_hash`` and ``fp_tag``, reserves an in-flight entry in
   the owning slice, assigns ``seq`` (the reorder buffer slot) and writes the
   fingerprint into the hold at ``seq``.
2. Dispatch sends ``{seq, tag, fingerprint}`` on ``lk_`` to the owning slice
   while it holds a queue credit for it. Releases travel in the same stream.
3. In the slice, S1 matches the in-flight table on ``{bucket, signature}``
   and allocates an entry in the same cycle. The Bloom word and the four
   bucket ways are read in parallel.
4. The slice answers copy (match confirmed by a full compare against the
   in-flight store), unique (Bloom negative, and the four bits are set),
   candidate (a way's signature matches) or miss.
5. A candidate is verified at the top: one data bank is read and the stored
   fingerprint is compared in full with the lookup's own.
6. The reorder buffer returns verdicts in order. When a verdict leaves the
   port, a release for its ``seq`` joins the slice's stream behind every
   lookup accepted before that edge, and retires at S1. A lookup that
   reaches S1 together with the release came after it and does not match
   the entry being retired.
7. A miss stays in its slice as a waiter. The miss handler reads the DRAM
   index bucket, makes the named container resident (joining a fill in
   progress, or reading the container into a victim slot and inserting its
   128 signatures), inserts the waiter's own signature with its locator, and
   sends fill-done. The waiter replays straight to verify.

Hit path, in ``clk`` cycles from the accepting edge:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 1
     - ingress
     - input register, ``seq``, hold write
   * - 2
     - dispatch
     - slice select, ``lk_*`` launch register
   * - 3
     - slice S0
     - ``lk_*`` capture, SRAM addresses
   * - 4
     - slice S1
     - in-flight match and allocate, Bloom and bucket reads
   * - 5
     - slice S2
     - Bloom test, signature compares, in-flight store access
   * - 6
     - slice S3
     - confirm compare, verdict select
   * - 7
     - slice S4
     - ``rs_*`` launch register
   * - 8 to 10
     - verify
     - capture and bank address, bank read and 8:1 mux, 256-bit compare
   * - 11
     - reorder buffer
     - write or head bypass
   * - 12
     - egress
     - ``res_*`` register

The specification allows 16 cycles, which leaves four for the verify
arbitration and queueing.

Decisions beyond the first plan
-------------------------------

The first plan was reviewed twice. These rules close the faults that the
second review found, and are binding on the RTL:

* **Entry reservation.** Ingress reserves an in-flight entry in the owning
  slice at acceptance, and ``fp_ready`` falls while any slice has fewer than
  two unreserved entries. A slice returns a reservation on a copy answer
  (``lk_free_copy``) and when a release retires (``lk_free_release``). No
  accepted lookup ever waits for an entry, so a release can never wait
  behind the lookup that needs it.
* **Releases in order.** A release is marked with the number of lookups
  accepted up to the edge at which its verdict left. Dispatch sends it once
  every lookup before the mark is sent. The slice keeps a lookup queue, a
  release queue and a one-bit order queue.
* **Match lock.** A lookup that matches the in-flight table holds S1 until it
  is confirmed as a copy or has compared every matching entry (skip mask) and
  allocated. No release and no later lookup passes S1 meanwhile.
* **Locator with fill-done.** Every waiter's fill-done carries its locator
  (the slot and the entry from the DRAM index), and the replay uses it. An
  insert writes only the bucket ways, never an in-flight entry, because a
  later fill could insert another fingerprint with the same key. The waiter's
  own signature is inserted again before its fill-done, so that later lookups
  find it. A candidate whose slot is filling keeps its way.
* **Miss entry lifetime.** A miss handler entry stays busy until the replay
  of its waiter has been verified. A slot is a victim only when no busy entry
  is bound to it and no fill runs into it.
* **Ageing.** An insert writes all four ways of its bucket: the chosen way
  with age zero, the other valid ways with their age plus one (saturating at
  15).
* **Read port reset.** ``rst_n`` also resets the fabric's read port, so no
  burst from before a reset answers a read after it (an integration rule).

Memories
--------

All 38 macros are single-port ASAP7 fakeram: one access a cycle, read data
218 ps after the edge (typical view only, derated 10%), 50 ps setup and hold.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Per slice
     - Top
     - Total
   * - Bloom summary, two banks
     - ``fakeram_256x128``
     - 2
     -
     - 8
   * - bucket ways 0 to 3
     - ``fakeram_256x64``
     - 4
     -
     - 16
   * - in-flight fingerprint store
     - ``fakeram7_64x256``
     - 1
     -
     - 4
   * - fingerprint hold
     - ``fakeram7_256x256``
     -
     - 1
     - 1
   * - cache data banks
     - ``fakeram7_256x256``
     -
     - 8
     - 8
   * - reorder buffer
     - ``fakeram_256x64``
     -
     - 1
     - 1

Bucket entry (64 bits): valid (bit 63), signature (62 to 15), cache slot (14
to 11), container entry (10 to 4), age (3 to 0). Cache word address: bank is
entry bits 2 to 0, row is ``{slot, entry[6:3]}``, so one container spreads
over all eight banks. ROB word: duplicate flag (bit 63), then either the
container ID (62 to 23) and entry (22 to 16), or a copy flag (62) and the
reference tag (31 to 16), then the lookup's own tag (15 to 0).

Every macro is reached through a wrapper (``fpi_sram_*``). None has a write
mask, so each partial update is a read-modify-write of a whole word. The
winner of each pair of accesses to one macro in one cycle: a replay beats a
new probe, an insert or a Bloom set beats a probe, a verify read beats a fill
write, the miss handler's read of the hold beats the ingress write, and the
reorder buffer's head read beats a completion write.

Reorder buffer rate (release 1.1)
---------------------------------

The reorder buffer (ROB) sends verdicts to egress in ``seq`` order. A
completion from verify whose ``seq`` is the head goes straight on (bypass),
and any other is written to the ROB macro at its ``seq`` and read back when
it reaches the head. The macro is a single-ported ``fakeram_256x64``, and its
head read beats a completion write. Egress holds the ``res_*`` output
register and the entries behind it. ``res_ready`` arrives late, so it only
enables the output register, and the ROB sends a verdict only when egress
can hold it whatever ``res_ready`` does.

Release 1.0 halves its rate for the rest of a stream once one verdict reaches
the ROB after a later one. We traced it in the simulator on the rate bench's
batch in slice order 0, 1, 2, 0, 3, 1, 2, 3 with one slice result held back
a cycle (131 cycles, worst hit 48). From the held result on, the trace shows
the ROB alternating between two cycles, for every verdict:

* A head read issues, and its data holds the path into egress in the next
  cycle. The completion for the new head arrives in that cycle and cannot
  bypass, so it is written to the macro, and read back in the cycle after.
  Each verdict takes the single port twice, and the backlog in the macro
  never shrinks while lookups arrive one a cycle. Egress's admission rule
  (at most one verdict in egress, counting a read in flight) would allow no
  more either, because with verdicts leaving every cycle the output register
  is always full.
* Verify takes slice results by round robin. After the held result it stays
  one result behind, so several slices hold a ready result in most cycles,
  and round robin takes a younger one first wherever its pointer stands
  past the older one's slice (in the trace seq 92 reaches the ROB before 91,
  and 100 before 99). Each such reorder sends a verdict through the macro
  again. The completion queue fills, verify issues every other cycle and
  ``fp_ready`` falls.

Release 1.1 fixes both at their cause, in the top only:

* **Egress depth.** Egress has the output register and two skid entries. The
  ROB issues a head read (or takes the head from the completion queue) only
  while egress holds at most two verdicts, counting the one on its way. A
  verdict reaches egress one cycle after a head read, so with verdicts
  leaving every cycle egress holds one, one is on its way, and a head read
  issues every cycle. A stall of ``res_ready`` never overflows egress, because
  every verdict it can receive was counted when it was sent. Read data and
  the held verdict both count as on their way. ``res_ready`` enables the
  output register and the skid entries' moves at the same edge, so the
  egress count seen by the ROB already includes the departure, and it feeds
  no gate in front of the ROB.
* **Held head.** A completion for the head that arrives while the path into
  egress is taken, by read data or by the held verdict itself, is popped into
  a one-entry register beside the macro (the held verdict) and goes to egress
  in the next cycle, like read data. It is not written. Once the macro is
  drained the ROB therefore returns to one verdict a cycle. At most one
  verdict enters egress in any cycle.
* **Head that cannot go on.** While the release test or egress admission
  holds the ROB, a completion for the head is written to the macro like any
  other, and a write issues in every cycle without a head read. A completion
  at the head of the queue therefore never waits for egress or the release
  queue, which would hold verify and the slices behind it.
* **Head read first.** The head read keeps its priority over a completion
  write, so the macro drains while verify's issue waits for room in the
  completion queue. Every cycle in which the ROB sends nothing while
  lookups arrive one a cycle costs one cycle, once: the late verdict's own
  wait, and one cycle for each verdict read back from the macro. While the
  stream goes on, that cost stays as completions waiting in the completion
  queue (one cycle of latency each), and once the queue is full it shows at
  ``fp_ready``. It is repaid when the stream pauses.
* **Oldest first in verify.** Verify grants the ready result whose ``seq`` is
  nearest the ROB head, by its distance from a registered copy of the head
  modulo 256. Every waiting ``seq`` lies at or ahead of that copy, and a
  ``seq`` comes back into use only after its verdict has left egress, when
  the copy has long passed it. From a stream whose results arrive in time, a
  result held back one cycle costs one bubble and no reorder. A second
  hold-back while verify already runs one behind can leave only the next
  result ready, which is then taken first and goes through the macro. The
  batch has 80 - 76 = 4 cycles of margin, so the 80-cycle figure is met
  with one hold-back, not with any number of them.
* **Verify's issue.** As in 1.0, verify issues a result only while the
  completion queue (six entries) can hold it and every result in verify's
  three stages. A backlog in the queue therefore slows verify's issue rather
  than overflowing the queue.
* **Release accounting.** Each verdict in egress, read from the macro or held
  still owes one release queue slot, and the ROB sends only while the owed
  slots plus two fit, as before.

The ROB keeps its one macro of 256 slots, and nothing is dropped or sent
twice: the ROB's and egress's assertions check that no write lands on a
done slot, that the held verdict and read data never meet, and that egress
never receives a verdict while full. A reset of the ``clk`` domain clears,
together, verify's stage flags and result queues, the completion queue, the
ROB's done flags, head, read in flight and held verdict, egress's output
register and skid count, and the head copy.

Sizes
-----

The sizing parameter is ``INFLIGHT_ENTRIES`` in ``fpi_pkg`` (8 to 24). It is
set once from the first synthesis count, to come nearest 20,000 cells a
slice, and never overridden at an instance. The first synthesis gave 19,489
cells at 8 entries, 20,135 at 9 and 23,924 at 16, so it is 9 (run record
``runs/inflight_entries.rst``).

The slice outline puts the routed layout's cells and taps at the
specification's 52% of the rows outside the macros. The outline was fixed
at RTL freeze from the first routed layout, which came out at 49.1% in an
outline derived from an allowance for scan, tree, hold and repair cells.
The width now comes from the growth that layout measured instead:

* macros: 2 x 16.72 x 84 + 4 x 16.72 x 42 + 33.25 x 46.8 = 7,174 um2,
* height: 138.24 um, set by the Bloom bank and way stacked at each edge with
  the pin band above them; the two rows under the port edge are cut, so the
  rows span 137.70 um,
* cells and taps: the synthesized cells times 1.249, the growth from
  synthesis to the routed layout of the first sign-off pass (3,690 um2 of
  cells and taps for 2,954 um2 synthesized),
* width: (cells and taps / 0.52 + 7,174) / 137.70, rounded to the 0.432 um
  site step.

For the RTL as closed (2,944 um2 synthesized, after the changes of LR-4) this
gives 3,677 um2, a width of 103.248 um and a die of 103.248 x 138.240 um =
14,273 um2, inside the specification's window of 14,200 to 14,450 um2. The
routed slice holds 3,659.5 um2 of cells and taps, 51.96%
(``runs/signoff_closing.rst``). The script ``flow/slice/floorplan.tcl`` does
the same arithmetic on the netlist it is given and prints it, but lays out
the outline fixed at RTL freeze. The fixed in-flight match of release 1.2
adds 27 synthesized cells, and the arithmetic then rounds to 103.680 um, one
site step wider. Its routed slice holds 52.05% (``runs/inflight_match.rst``).

The top is 44.928 + 4 x 103.248 + 3 x 10.8 + 40.176 = 530.928 um wide (west
strip, slices, channels, east strip) and 302.4 um high, 160,553 um2.

Top: 9 x 33.25 x 84 + 16.72 x 42 = 25,839 um2 of macros and about 50,100
standard cells of its own. The first plan took the specification's estimate
of 18,000. That left out that every slice result carries the lookup's 256-bit
fingerprint to verify, which holds it in four result queues of four entries
and three pipeline stages (about 6,100 registers), and that the miss handler
holds two 512-bit read beats and compares each index result with 16 container
IDs. Synthesis gives 50,123 cells, and nothing was cut or padded to move the
count. The four slices and the top come to 129,203 standard cells at
synthesis, against the specification's estimate of about 98,000 placed.

Cells by unit
^^^^^^^^^^^^^

The two tables are generated by ``make unit-sizes`` (``scripts/unit_sizes.py``)
from the synthesized netlists of commit e9e5b0e. Registers, macros and clock
gates keep their hierarchical names through synthesis, so each belongs to the
first instance on its path. The gates that synthesis made up have no path. A
gate is counted with the one unit whose registers, macros or clock gates it
feeds, else with the one unit that feeds it, and otherwise as shared logic of
the level. Cells are standard cells, and macros and slices are counted apart.

A unit's share of the plan is the level's planned standard cells shared out
in proportion to registers, because the widths and depths that the function
sets fix the registers. A unit over its share has more logic per register
than its level as a whole.

.. list-table:: Slice cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Macros
     - Share of the plan
   * - u_input
     - 6,164
     - 1,934
     - 0
     - 6,979
   * - u_pipe
     - 5,157
     - 1,346
     - 1
     - 4,857
   * - u_inflight
     - 3,347
     - 939
     - 0
     - 3,389
   * - u_buckets
     - 2,318
     - 784
     - 4
     - 2,829
   * - u_bloom
     - 1,848
     - 538
     - 2
     - 1,942
   * - u_clock_gate
     - 13
     - 0
     - 0
     - 0
   * - fpi_slice (level's own)
     - 8
     - 1
     - 0
     - 4
   * - shared
     - 915
     - 0
     - 0
     -
   * - total
     - 19,770
     - 5,542
     - 7
     - 20,000

Units of the slice over their share:

* ``u_pipe``: the S3 confirm compares 256 bits, and the result register
  selects the fingerprint of a lookup, a replay or a copy.
* ``u_clock_gate``: the gate cell and the OR of every input valid and busy
  term that forms its enable, with no register.
* the slice's own cells: its reset register and the ``test_mode`` select of
  its reset.
* shared: the S1 key match, which compares the in-flight table's keys with
  the pipeline's S1 fingerprint and steers both and the input queues (about
  620 cells), and the S2 signature compares of the four ways (about 260).

.. list-table:: Top cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Macros
     - Share of the plan
   * - u_verify
     - 21,596
     - 6,122
     - 8
     - 23,194
   * - u_miss
     - 14,313
     - 3,091
     - 0
     - 11,710
   * - u_egress
     - 3,279
     - 680
     - 0
     - 2,576
   * - u_dispatch
     - 2,837
     - 1,278
     - 0
     - 4,842
   * - u_rob
     - 2,816
     - 722
     - 1
     - 2,735
   * - u_regs
     - 2,306
     - 536
     - 0
     - 2,031
   * - u_ingress
     - 2,172
     - 613
     - 0
     - 2,322
   * - u_ring
     - 633
     - 147
     - 0
     - 557
   * - u_hold
     - 18
     - 0
     - 1
     - 0
   * - u_reset_sync
     - 11
     - 2
     - 0
     - 8
   * - u_port_reset_sync
     - 7
     - 2
     - 0
     - 8
   * - u_ring_reset_sync
     - 7
     - 2
     - 0
     - 8
   * - u_slice0
     - 0
     - 0
     - 1
     - 0
   * - u_slice1
     - 0
     - 0
     - 1
     - 0
   * - u_slice2
     - 0
     - 0
     - 1
     - 0
   * - u_slice3
     - 0
     - 0
     - 1
     - 0
   * - fpi_top (level's own)
     - 110
     - 29
     - 0
     - 110
   * - shared
     - 18
     - 0
     - 0
     -
   * - total
     - 50,123
     - 13,224
     - 14
     - 50,100

Units of the top over their share:

* ``u_miss``: the container table compares a 40-bit ID with all 16 slots,
  the read port picks index entries and fingerprints out of 512-bit beats,
  and each of the 16 entries compares its slot, slice and entry with every
  fill end and replay done.
* ``u_egress``: its owner table of 256 two-bit entries is read at two
  addresses in every cycle, so 512 registers carry two 256-way selects.
* ``u_rob``: the 256 done flags are set at any address and read at the head,
  again a 256-way select.
* ``u_regs``: each of the twelve 32-bit counters has its own incrementer, and
  the read data is selected from twenty registers.
* ``u_ring``: the ring node decodes each frame, counts down its hop count and
  builds the outgoing frame from several sources.
* ``u_hold``: the write and read selects in front of the hold macro, with no
  register.
* ``u_reset_sync``: the buffers that carry the ``clk`` domain's reset to
  every unit.
* shared: the gating of ``axi_arvalid``, ``axi_rready`` and
  ``ring_out_valid`` by the port resets, and the arbitration of the hold
  between ingress, dispatch and the miss handler.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Where
   * - ``clk``
     - 1.000 ns in ``func``, 10.0 ns in ``shift``
     - top and slices; pin at the die's northeast corner
   * - ``ring_clk``
     - 10.0 ns
     - top only; the ring node

Insertion delay is at most 595 ps at every corner, counted from the ``clk``
pin with the 5% late derate: 320 ps nominal for the top's trunk on M6 and M7
to each slice's clock pin, and 215 ps nominal inside a slice, so
(320 + 215) x 1.05 = 562 ps. Skew across both levels and every macro clock pin
is at most 100 ps, and registers on port paths lie within 50 ps of their
level's mean arrival. SRAM clock pins hang on the register tree and are
scheduled early, so that hold into the macros needs few delay cells.

Crossings between ``clk`` and ``ring_clk`` use the ring's four-phase
handshake (two-flop synchronizers on request, acknowledge and the ``clk``
domain's reset state, with held data). They and the asynchronous reset inputs
are bounded by ``set_max_delay`` of 1.0 ns.

Resets
------

``rst_n`` and ``ring_rst_n`` each enter a two-flop synchronizer and are then
used as synchronous resets, because no ASAP7 scan flop has an asynchronous
reset. ``test_mode`` selects the raw pin. Each slice registers its ``rst_n``
once more. The minimum lengths and the behaviour of each reset alone are in
the interface specification.

Floorplan
---------

Slice: ports on the north edge. Macro pins are on M4 along one vertical edge,
so every macro faces its pin edge to the logic (R0 or MY). The Bloom banks
and two ways stand along the west and east edges, the other two ways back to
back in the middle, and the in-flight store near the north edge beside the
in-flight table. The store's pin side faces a west channel of 19.136 um for
its 512 data pins, and the east channel takes the remaining 17.232 um; three
splits were compared at global route (``runs/slice_outline.rst``). Room is left beside the bucket ways' write logic for a later change of
up to 150 cells.

Top: the four slices in one row along the south edge, all R0, with plain
channels of at most 12 um between them. Above them, from west to east:
ingress, dispatch and the hold by the ``fp_*`` pins, the reorder buffer by the
``res_*`` pins, the eight data banks in pin-facing pairs around verify, the
miss handler under the AXI pins on the north edge, and the ring node in the
southeast corner. The clock enters at the northeast corner and runs west
along the band to a tap above each slice.

Power: slices use M1 to M5, the top M1 to M7 for signals and M8 and M9 for
power only. The static IR-drop limit of 3% per rail is shared as 1.0% inside
a slice and 2.0% at the top, because the drops of the two levels add.

Test structures
---------------

Full scan. Every flop but the synchronizers' first stages becomes a scan flop
after the floorplan, and chains are stitched by placement: four in each slice,
four at the top on ``clk`` and one on ``ring_clk``, 21 in all. The clock gates
are ICG cells behind ``fpi_clock_gate``: one at each slice's clock root,
enabled while the slice has work, and one for each cache data bank on its
access, with the test enable on ``scan_en``.
