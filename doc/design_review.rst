Design review table
===================

The plan was reviewed twice before design work, from the requirements and the
plan alone, by working concrete cases through it. The first review found
DR-01 to DR-12, the second SR-1 to SR-5. The protocol models and our own work
added the rows after those, and a review of the first routed
layouts gave LR-1 to LR-7. A review of revision B (touch on hit), from the
requirements, the interface specification and the ECO plan, gave EB-1 to
EB-8, and the work toward release 1.0 gave RL-1 to RL-3. RV11-1 and RV11-2
are the faults of release 1.1 that the plan's review names. The change of
release 1.1 to the reorder buffer, egress and verify was reviewed from the
requirements and the updated plan alone, which gave RR-1 to RR-6. RV12-1
is a fault of the slice's in-flight match that a directed bench case found
after release 1.1. Each row names the test or run that covers it.
Bench runs are named by their plusargs (``test=review`` and so on), model
tests by their pytest name, and Murphi models by file.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - X is unique and waits in the reorder buffer. X' equals X and is held
       at dispatch or S0. X's release frees its entry before X' reaches S1,
       so X' also returns unique.
     - high
     - The release joins the slice's stream behind every lookup accepted
       before X's verdict left, and retires at S1 in that order. Entries are
       reserved at acceptance (SR-1), so the release is never stuck.
     - bench ``test=review`` (``case_release_overtake``, X' at each offset, with and without stalls), ``test_dr01_*`` in ``tests/test_model.py``, ``model/murphi/slice_pipe.m``
   * - DR-02
     - A and B set bits in one Bloom word one cycle apart. B's whole-word
       write erases A's bits, and A later comes back unique.
     - high
     - A probe ORs in every set still pending to the same word before its
       test and its own set. The clear sweep waits for pending sets.
     - bench ``test=review`` (``case_bloom_pairs``), ``test=bloom_clear``, ``model/murphi/slice_pipe.m``
   * - DR-03
     - Fill-done named the miss handler's entry, which the slice never
       learns, so waiters replay too early or never.
     - high
     - The miss handler keeps the slice's entry from ``ms_`` and sends one
       fill-done per waiter naming it.
     - bench ``test=review`` (``case_reverse_fills``: two misses in one slice answered in reverse order), ``model/murphi/messages.m``
   * - DR-04
     - A stale way points to a refilled slot. The insert writes another way
       without seeing it, the replay picks the stale way, and F returns
       unique while its container is resident.
     - high
     - An insert reads the four ways and reuses the way with the same
       signature. An unequal verify clears its way. Each waiter gets its own
       locator by a targeted insert (SR-2).
     - bench ``test=review`` (``case_stale_way``: duplicate and one container read)
   * - DR-05
     - A stream of one container's fingerprints on a cold cache reads the
       container 16 times into 16 slots.
     - medium
     - The miss handler keeps the container of each fill in progress, and a
       miss that names a resident or filling container joins it.
     - bench ``test=review`` (``case_one_container_stream``: one container read, one slot)
   * - DR-06
     - With a registered ``res_ready``, egress either sends every second
       cycle or loses or doubles a verdict.
     - high
     - ``res_ready`` and ``fp_valid`` drive the egress and ingress enables
       directly, with two-entry buffers. ``res_valid`` and ``fp_ready`` come
       from registers.
     - bench ``test=workload`` (``batch_cycles``), ``test=traffic`` (random
       ``res_ready``)
   * - DR-07
     - X, Y and Z share bucket and signature, Z' equals Z. With one re-entry,
       Z' allocates without ever being compared with Z.
     - high
     - A skip mask of ``INFLIGHT_ENTRIES`` bits. The lookup re-enters until
       every matching entry is compared.
     - bench ``test=pipeline`` (``case_three_on_one_key``), ``model/murphi/slice_pipe.m``
   * - DR-08
     - A slot is chosen as a victim while a replayed waiter's verify is still
       to read it, so the waiter compares new data and returns unique.
     - high
     - A miss handler entry stays busy until its waiter's replay is verified,
       and a slot is a victim only with no busy entry bound to it and no fill
       running into it.
     - bench ``test=pipeline`` (``case_full_cache_refill``), ``model/murphi/messages.m``
   * - DR-09
     - The in-flight store's 512 data pins face an 11.6 um channel, about
       half the area its logic needs.
     - medium
     - About 20 um of channel on the store's pin side, and the outline
       recomputed at 52%.
     - global route of the placed slice (``make slice-congestion``), no
       congested edge, map in ``runs/slice_congestion.png``
   * - DR-10
     - Hold buffers on 3,300 SRAM inputs are counted in neither level's size.
     - medium
     - SRAM clock pins on the register tree, scheduled early; delay cells
       allowed; hold cells counted in utilization.
     - clock tree and fast-corner hold repair at each level: 386 hold cells
       in the slice and 1,293 at the top, counted in utilization
       (``runs/clock_tree.rst``, layouts of ``runs/signoff_pass.rst``)
   * - DR-11
     - A registered ready across the slice boundary lets dispatch launch two
       lookups after the slice's last entry is taken.
     - medium
     - Credits on ``lk_`` and ``rs_``, with queues sized for the round trip.
     - bench ``test=pipeline`` (``case_full_slice``: slice 0 full of waiters, lookups back to back)
   * - DR-12
     - 340 + 230 ps nominal is 598.5 ps derated, over 595, and the skew bound
       lets port registers sit outside sign-off's 50 ps window.
     - medium
     - 320 ps trunk and 215 ps slice nominal (562 ps derated); port
       registers within 50 ps of the mean.
     - own check ``check-clock`` on the flat layout: latest clock pin
       483.6 ps at SS with derates, skew 84.8 ps; sign-off's port skew
       21 ps (slice) and 22 ps (top)
   * - SR-1
     - L1 misses and L2 to L16 fill slice 0. L17 waits at S1 for an entry.
       L1's release must retire behind L17, which waits for it: the block
       hangs. Letting releases overtake breaks DR-01 instead.
     - high
     - Ingress reserves an entry in the owning slice at acceptance and
       lowers ``fp_ready`` while any slice has fewer than two unreserved
       entries. A copy answer or a retired release returns the reservation.
     - bench ``test=pipeline`` (``case_reservation``), ``test_d1_*`` in ``tests/test_model.py``, ``model/murphi/slice_pipe.m``
   * - SR-2
     - A miss that joins a resident or filling container gets no insert, so
       no locator is recorded and it returns unique.
     - high
     - Every waiter gets a targeted insert of its own signature with the
       locator from the DRAM index entry before its fill-done. A candidate
       whose slot is filling keeps its way.
     - bench ``test=pipeline`` (``case_join_filling``, ``case_join_resident``)
   * - SR-3
     - Reads outstanding at ``rst_n`` return after it and answer new reads
       that reuse their IDs, giving a wrong unique or a duplicate with the
       wrong entry.
     - high
     - Integration rule: ``rst_n`` also resets the fabric's read port. Beats
       for an ID with no read outstanding are dropped and counted.
     - bench ``test=clk_reset`` (the AXI model drops bursts on reset),
       ``test=axi_errors`` (``case_orphan_on_waiting_id``: a beat on the ID
       of a read whose address is still waiting is dropped and counted)
   * - SR-4
     - A2 equals A and is sent back by a rejected compare against B while
       A's release frees A's entry. A2 re-enters, finds nothing and returns
       unique as A did.
     - high
     - A lookup with an in-flight match holds S1 until it is confirmed or
       has compared every match and allocated. Nothing passes it meanwhile.
     - bench ``test=pipeline`` (``case_rejected_then_release``), ``model/murphi/slice_pipe.m``
   * - SR-5
     - Nothing raises an entry's age, so replacement always takes the same
       way, and the later touch-on-hit change would have no effect.
     - medium
     - An insert writes all four ways: the chosen way with age zero, the
       other valid ways with their age plus one, saturating at 15.
     - bench ``test=review`` (``case_way_ageing``: replacement order in one bucket, seen through the DRAM reads)
   * - MC-1
     - Two index results name container C before either miss has taken its
       victim slot. The second finds C neither resident nor filling, takes a
       victim as well, and C is read twice into two slots.
     - medium
     - A miss entry that holds an index result and waits for a victim counts
       as a fetch of that container. A later miss naming it joins and is
       bound to the slot when the victim is taken.
     - ``test_mc1_*`` in ``tests/test_model.py``, ``model/murphi/messages.m``, bench ``test=review`` (``case_two_index_results``)
   * - MC-2
     - Waiter X has its targeted insert. Before its fill-done is taken, the
       fill of another container inserts fingerprint Y, which has X's bucket
       and signature. The insert records Y's locator in X's entry, X replays
       against Y's data and returns unique.
     - high
     - Fill-done carries the waiter's locator, and the replay uses it. An
       insert writes only the bucket ways, never an in-flight entry.
     - ``test_mc2_*`` in ``tests/test_model.py``, ``model/murphi/messages.m``, bench ``test=review`` (``case_key_insert_race``)
   * - MC-3
     - Probe U sets its bits, S1 idles for a cycle, and probe X on the same
       word follows. X read the word before U's write at the end of S3 and
       tests it after, when U's set is no longer pending, so X tests and
       writes the word without U's bits.
     - high
     - A probe ORs in every set to its word that is written after its read:
       the set at S3 and the set written at the edge before its test, held
       one more cycle in an S4 register.
     - ``test_mc3_*`` in ``tests/test_model.py``, ``model/murphi/slice_pipe.m``, bench ``test=review`` (``case_bloom_pairs``, gaps of 0 to 3 cycles)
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
     - ``test_mc4_*`` in ``tests/test_model.py``, ``model/murphi/slice_pipe.m``, bench ``test=pipeline`` (``case_rob_wrap``)
   * - OW-1
     - The reorder buffer is filled with res_ready held at 0. ``fp_ready``
       falls with 255 lookups outstanding, not 256 as the interface
       specification's "Fingerprint in" section reads. Ingress counts a
       lookup in its occupancy a cycle after acceptance, and the ready
       register assumed a lookup at every edge, so after a gap in the offers
       one slot stayed unused.
     - low
     - The occupancy test also takes in the acceptance at the same edge, and
       ``fp_ready`` falls with exactly 256 outstanding, as specified.
     - bench ``test=pipeline`` (``case_rob_full``, offers back to back and
       one cycle apart, and ``case_rob_wrap``, both checking 256)
   * - OW-2
     - With res_ready held at 0, the block accepted only 19 lookups (one
       unique and 18 copies of it). The copies had returned their
       reservations. The reorder buffer wrote a completion to its macro only
       when it was not for the head, so the head's completion waited to
       bypass into egress, which was full. It held the completion queue, and
       the result queues, the slice's result credits, the lookup queue
       credits and the ingress buffer filled behind it.
     - medium
     - A head completion that cannot bypass is written to the macro and
       marks the head done, so it leaves by the head read. A stalled caller
       now fills all 256 slots.
     - bench ``test=pipeline`` (``case_rob_full``)
   * - OW-3
     - The interface specification said that ``fp_ready`` is 0 whenever a
       slice has fewer than two unreserved entries. The ready register counts
       a lookup one cycle after its edge, so with lookups back to back it
       stays 1 with one entry left, and after a gap in acceptance one entry
       stays free. No lookup is ever accepted without an entry.
     - low
     - The specification now states the margin. The RTL is unchanged.
     - bench ``test=pipeline`` (``case_entry_margin``: misses of one slice
       with the read data held, 9 taken back to back and 8 one cycle apart,
       then every verdict; ``case_reservation``: no accepted lookup waits)
   * - OW-4
     - The same condition named only the slice that owns the offered
       fingerprint, while ingress lowers ``fp_ready`` when any slice runs
       low, since a registered ready cannot depend on the fingerprint.
     - low
     - The specification now says any slice. The RTL is unchanged.
     - see LR-5
   * - LR-1
     - The frozen slice routed at 49.1% utilization against the
       specification's 52%, because its width came from an allowance for
       scan, tree, hold and repair cells (3,912 um2) where the layout used
       3,690 um2. The own check passed it, since it read 52% as a ceiling.
     - high
     - The outline is derived from the growth measured from synthesis to
       the routed layout, 103.248 x 138.240 um, with the channels re-split
       at global route (west 19.136 um, east 17.232 um). The check holds
       51% to 53%.
     - ``runs/slice_outline.rst`` and ``runs/signoff_closing.rst`` (51.96%,
       slice sign-off run 9), bad cases
       ``tests/cases/utilization_high_slice.def`` and
       ``utilization_low_slice.def`` in ``make own-checks``
   * - LR-2
     - Slice mutant 24, the unrolled adder of order queue place 5, survived.
       With four unread items place 5 is no longer cleared. The order queue
       has no reset, so a release bit queued before ``rst_n`` stays there,
       and a lookup that reaches the slice together with a release behind
       four held lookups is taken as a release. That lookup never gets its
       verdict.
     - medium
     - No RTL change. A case resets the block while releases wait in slice
       0 behind two lookups held by a Bloom clear. After the sweep the slice
       gets a lookup whose verdict is held, four lookups held by a second
       clear, then the held verdict's release and a fifth lookup in one
       cycle, with the fifth offer moved from 3 cycles early to 6 late.
     - bench ``test=clk_reset`` (``case_pair_behind_held``). On a copy of the
       RTL with the mutation applied by hand it stops with no verdict for
       20,000 cycles, from a start of zeros and of ones. The sign-off mutants
       check catches mutant 24 in this run (slice, commit 931ae01 and again
       at 55acc2d).
   * - LR-3
     - Top 23, slice 29, top 91 and top 97 change only a clock gate or a
       macro enable, and survived. The interface specification had no rule
       for gates or enables, and the bench sees only the ports.
     - medium
     - The interface specification's section "Clock gates and macro enables"
       lists every gate and the accesses of each macro, and gives three
       rules counted from a quiet block as seen at the ports. Monitors bound
       into the clock gate cells and macros check them in the own check
       ``check-gating``. Sign-off's bench may not reach inside the design,
       so the sign-off mutants check runs without the monitors and still
       lists the four.
     - ``make check-gating`` (commit 73600d4): all eleven runs pass on the
       RTL and on the synthesized and routed netlists of both levels, with
       the latest activity 5 edges into a quiet period. Copies with each mutation
       applied by hand fail (see the table below). ``check-gating-bad``
       inverts data bank 0's test pin.
   * - LR-4
     - The in-flight barrier (``barrier_q``) holds a replay until the inserts
       that were in the slice's insert buffer at its fill-done are taken, and
       every slice ties ``st_lost_way`` low while the top counts it in
       ``LOST_WAY``. A replay takes its locator from fill-done and reads no
       bucket way, and no lookup passes an insert at S0, so the barrier only
       delays replays and no waiter can lose its way. Both are logic that
       serves no function.
     - medium
     - The barrier, its ports and the lost-way port, flops and counter are
       removed. The counters after ``LOST_AXI`` move down one address. From
       the synthesis of 48b11cd to that of e9e5b0e the slice goes from
       19,809 to 19,777 cells (5,560 to 5,542 registers) and the top from
       50,190 to 50,137 (13,260 to 13,224).
     - A copy of 48b11cd with each replay eligible as soon as it is pending
       passed all 11 bench runs of the top. Of its 2,043 replays, 45 went
       ahead of inserts in the buffer, none ahead of its own targeted insert.
       The whole bench passes at both levels on e9e5b0e (batch 76 cycles, hit
       latency 12).
   * - LR-5
     - OW-4 had no case. A ready that looked only at the slice of the
       offered fingerprint would pass every run.
     - low
     - A case fills one slice's entries with the read data held, then offers
       lookups for the other three slices.
     - bench ``test=pipeline`` (``case_other_slices_wait``, slices 0 and 2
       low): ``fp_ready`` stays 0 for 200 cycles and none is taken. On a
       copy whose ready looks only at the offered fingerprint's slice, 12
       lookups are taken.
   * - LR-6
     - The exceptions between ``clk`` and ``ring_clk`` named the two clocks,
       so any path between them, expected or not, was bounded to 1 ns and
       never timed as it stood.
     - low
     - The exceptions name the ring handshake's launch registers, their
       synchronizers' first stages and the held frame, found by query.
     - top sign-off run 4 (``crossings``, ``exceptions`` and ``slack``
       pass with 14 scoped exceptions); a static timing session on the top
       netlist found no path between the clocks outside them
       (``runs/signoff_outline.rst``)
   * - LR-7
     - The plan still put the top at 18,000 cells of its own, while the
       synthesis of 48b11cd gives 50,176 standard cells, so no size figure
       of the plan holds for the top, and nothing showed which units take
       the cells.
     - low
     - The plan puts the top at about 50,100 standard cells and derives it
       unit by unit, with a table for each level, each unit's share of the
       plan by registers and a reason for every unit over its share.
     - ``make unit-sizes`` on the synthesized netlists of e9e5b0e (slice
       19,770 and top 50,123 standard cells, each adding up), and
       ``make unit-sizes-bad``, which fails on a cut netlist and on one with
       a register named twice
   * - EB-1
     - The ECO plan brings the fan-in cones of ``write_ways``,
       ``write_words``, ``touch_q`` and the way enables into the routed
       database. The cone of ``write_words`` holds the S2 forward select of
       the whole bucket, the signature compares and the age logic, several
       hundred cells, far above 150 added and 300 moved, and it would undo
       the closed timing of the compare area.
     - high
     - The layout ECO keeps every cell whose function is unchanged, adds
       only the gates in front of the points where the netlists differ, and
       counts added and moved cells before routing.
     - ``make slice-eco`` and ``make prove-slice-eco`` on fca1f7e: 89
       changed endpoints, 92 cells added, 31 removed, 5 moved, proved equal
       to the changed RTL; sign-off's frozen and goals checks of
       ``signoff/fpi_slice_eco.toml`` pass (``runs/eco_revb.rst``). The
       first form of the RTL change gave 329 endpoints and 265 cells on
       fc6624d; the change is now written so that the logic it does not
       change keeps the base's form (``doc/eco.rst``, "Form of the change")
   * - EB-2
     - A hit read at R and an insert into its bucket due at R + 3. The plan
       read the insert at R + 4 and dropped the touch's write only behind an
       insert read at R + 1, which writes the touch anyway, while the
       requirement gives the touch's write cycle to the insert.
     - medium
     - The insert is read at R + 3 and the touch is not written (TB-3). The
       write module compares ``write_bucket`` with the insert queue's head,
       and the pipe takes that insert while the touch is due. An insert read
       at R + 1 now comes under TB-4. Lookups, clears and inserts into other
       buckets wait (TB-1). The worst S0 path, into the S1 registers, keeps
       32 ps at synthesis.
     - ``test_tb3_*``, ``test_tb4_insert_right_behind_keeps_the_touch`` and
       ``test_tb8_*`` in ``tests/test_model.py``, and a scratch comparison
       of the patched bucket table with the model at the macro pins
       (commit 0bf91ee, 55 sequences, 143 drops). The testbench of revision
       B is still to come.
   * - EB-3
     - The batch in slice order 0, 1, 2, 0, 3, 1, 2, 3 took 131 cycles with
       a worst hit of 48 in revision B, against 76 and 12 in the base
       revision, while a model of the one-cycle wait gives about 77 and 13.
       The figure named no run.
     - medium
     - None possible in the ECO. The lookup that waits for a touch completes
       after a later one, so the reorder buffer writes it to its macro, and
       from then on each verdict takes the buffer's single port twice. The
       buffer, verify and their issue rule are frozen top-level logic and the
       wait is the one required, so the miss is listed in the interface
       specification with its figure and cause.
     - workload runs of the orders in the simulator at commit 0bf91ee, from
       a copy of the testbench described in the interface specification
       (131 and 48 for that order, 53 of 64 verdicts through the macro). The
       base RTL with that one lookup's wait forced gives 131 and 48 too.
   * - EB-4
     - Inserts of A, B, C and D, then hits on C, B and A, leave every age at
       0. A fifth insert replaces A, the latest hit, and keeps D, which never
       hit, while the documents said that a hit makes its way the youngest.
     - low
     - The documents say that a touch sets only its own way's age and that
       ties go to the lowest way number, with this case as the example.
     - ``test_ties_on_age_go_to_the_lowest_way`` in ``tests/test_model.py``
   * - EB-5
     - Way 0 invalid, so all zero, and way 2 valid with signature 0. For a
       lookup with signature 0 the interface specification named way 0 as
       the hit way, while the slice touches way 2.
     - low
     - The hit way is the lowest-numbered valid way with the signature.
     - ``test_touch_skips_an_invalid_way_with_a_zero_signature`` in
       ``tests/test_model.py``
   * - EB-6
     - ``fp_ready`` stays 1 until the second edge after ``rst_n`` falls, and
       the slice's reset comes later, so lookups read after ``rst_n`` fell
       can touch before the sweep. TB-12 covered only lookups read before.
     - low
     - TB-12 leaves free every way write from the edge at which ``rst_n``
       falls until the sweep starts.
     - no test, since the writes are free. The sweep's clearing of every
       row is checked by ``test_tb11_tb12_reset_clears_every_touch``.
   * - EB-7
     - The base testbench was run on revision B with no word on the checks
       that cannot hold there: the interface example's ``INDEX_READS``, the
       base rule that a lookup writes no way, and the 13-cycle hit behind a
       touch.
     - low
     - The ECO plan states that no base check can fail on revision B, since
       the base testbench has no monitor on the way macros, bounds only the
       worst hit of the batch, and orders its replacement case (SR-5) so
       that both revisions read the same. It also states that the base runs
       drop no touch.
     - ``signoff run`` of both revision B configurations with ``--only
       lock,design,bench`` at commit a92fec1: 11 of 11 runs pass at each
       level, batch 76 cycles, hit 12
   * - EB-8
     - The sign-off configurations of revision B held the base limits but
       no ``[frozen]`` table and no targets of their own (150 cells added,
       300 moved, frozen macros, pins, grid, clock tree and top).
     - low
     - The table and the targets are added to both configurations.
     - the ``[frozen]`` table of the ECO configurations
   * - RL-1
     - EB-8 asked for a ``[frozen]`` table and cell goals in revision B's top
       configuration too. That top is the base top's layout unchanged, so a
       frozen comparison of it with itself measures nothing, and sign-off
       refuses a start equal to the final layout. The top stood SIGNOFF OPEN
       on two pending rows.
     - medium
     - The top's configuration has no ``[frozen]`` table and no cell goals.
       The ECO's freeze and budgets are judged in the slice ECO's
       configuration, and an own check holds the top equal to the base top.
     - ``make check-frozen-top`` and ``check-frozen-top-bad``; release run of
       ``signoff/fpi_top_eco.toml`` (``runs/signoff_release.rst``)
   * - RL-2
     - The slice ECO's ``[frozen]`` table kept ports, pins, pin order,
       outline and clock tree, so nothing judged the frozen macros and power
       grid.
     - medium
     - The table keeps placement too, with the 31 removed and 5 moved base
       cells excepted, each with a reason. The ECO stage writes their names
       and ``make eco-frozen-list`` copies them into the configuration. An
       own check requires the ECO slice's supply wiring to equal the base
       slice's.
     - sign-off ``frozen`` of ``signoff/fpi_slice_eco.toml`` (7 of 7 items);
       ``make check-grid-eco`` and ``check-grid-eco-bad`` (one M5 strap moved)
   * - RL-3
     - No run reached a replay taken first at a touch's write edge (TB-7), a
       lookup rejected by the full compare waiting there (TB-3), or TB-8's
       insert of the touched key read at that edge. The replay's priority
       over the yielded insert and the ``!reentry_q`` term in ``ways_free``
       had never run.
     - medium
     - Directed cases drive the slice's own ports edge by edge. The
       rejected lookup's meeting cannot arise, because no lookup is taken in
       the three cycles after an in-flight match. A proof on the RTL shows
       it, and the interface specification states it under TB-3. The
       ``!reentry_q`` term therefore never decides, and is kept.
     - ``make eco-check-meetings`` on the RTL and ``-layout`` on the ECO
       slice's netlist, with the reference model and the way monitors;
       ``make prove-touch-reentry`` and ``-bad``; ``eco-check-meetings-bad``
       (the insert ahead of a ready replay); ``model/murphi/touch_reentry.m``
   * - RV11-1
     - Revision B's batch in slice order 0, 1, 2, 0, 3, 1, 2, 3, or the base
       with one slice result held back a cycle: verify's round robin takes a
       younger result first in one of every eight, and each verdict that
       reaches the reorder buffer out of order is written and read back,
       which halves the rate for the rest of the stream (131 cycles, worst
       hit 48).
     - high
     - Egress has two skid entries and admits a verdict while at most two
       are held or on their way, a head verdict that arrives while the path
       is taken is held for a cycle instead of written, and verify grants the
       ready result nearest the reorder buffer's head. The batch now takes 77
       cycles with a worst hit of 13 in that order in both revisions.
     - rate bench ``test=orders`` (interleaved, interleaved with a held
       result), ``test=stream`` in both orders, ``test=drain``;
       ``make rate-cases``, ``-revb``, ``-layout``, ``-revb-layout`` and
       ``rate-cases-bad`` (the 1.0 RTL fails); ``model/murphi/rob_egress.m``
   * - RV11-2
     - A container miss early in a stream at one lookup a cycle, or a 40-cycle
       ``res_ready`` stall, fills every in-flight table behind it. A release
       could then wait behind a lookup that waits for an entry that only a
       release frees.
     - high
     - Held by the design: ingress reserves an entry in the owning slice for
       every accepted lookup. The plan's rule says so, and the deeper egress
       keeps every verdict in it counted against the release queue.
     - rate bench ``test=stall`` (a 64-cycle stall under a steady stream with
       a miss early, recovering in 0 cycles), ``test=drain`` (a miss
       followed by 100 hits)
   * - RR-1
     - The plan did not say what a head completion does while the ROB may not
       send. If it waited at the front of the completion queue, verify, the
       slices and dispatch would stall behind it while the release queue
       waits for lookups in dispatch.
     - high
     - Such a completion is written like any other, and a write issues in
       every cycle without a head read (as in the RTL).
     - ``model/murphi/rob_egress.m`` (liveness; a head verdict written for
       lack of egress room and of release room are reached)
   * - RR-2
     - A head verdict taken into the held entry while egress already holds
       two with one on its way overflows egress.
     - high
     - The held entry counts as on its way, and taking it is admitted by the
       same bound as a head read.
     - egress assertions in every run; ``rob_egress.m`` (an admission bound
       of three fails)
   * - RR-3
     - Verify issuing three results into one free completion queue entry.
     - high
     - Held by the design: verify issues only while the queue can take the
       result and every result in its three stages. The plan now says so.
     - ``fpi_queue`` overflow assertion in every run; ``test=drain``
   * - RR-4
     - A reset during the held chain that cleared the done flags but not the
       completion queue would write a stale verdict after the reset.
     - high
     - Held by the design: the whole ``clk`` domain resets together. The plan
       lists every register of the change that the reset clears.
     - bench ``test=clk_reset`` and ``test=reset_sweep``
   * - RR-5
     - If departures reached the egress count a cycle late, the count would
       read three in steady state and halve the rate again.
     - medium
     - Held by the design: ``res_ready`` enables the output register and the
       skid moves at the same edge, and the ROB reads the registered count.
     - rate bench ``test=stream`` (0 bubbles over the last 256 verdicts)
   * - RR-6
     - The plan claimed that a result held back a cycle costs one bubble. A
       second hold-back while verify already runs one behind can be
       reordered, and every verdict read back from the macro costs a cycle
       that stays as latency while the stream goes on.
     - medium
     - The plan states both costs and how many hold-backs the 80-cycle batch
       tolerates. No fix: the specified orders meet 80 and 16.
     - rate bench ``test=orders`` (revision B, interleaved with a held
       result: 79 cycles, worst hit 15)
   * - RV12-1
     - E is unique and its verdict leaves while three lookups with E's key
       and other low bits hold slice 0's match lock behind their index
       reads. E's release waits at the head of the slice's stream, and E's
       fingerprint, offered again 2 to 85 cycles after the verdict, queues
       right behind it. S0 takes the release and that lookup together, the
       lookup matches the entry that the release retires, and it comes back
       as a copy of E's tag, which the caller may already have reused.
     - high
     - The match at S1 leaves out the entry that a release retires in the
       same cycle. A lookup accepted after a verdict left is decided by rules
       2 to 4, in both revisions.
     - rate bench ``test=released`` (40 cases, on the RTL and routed
       netlists of both revisions); ``make rate-cases-released-bad`` (the old
       match fails, 40 copies in 40 cases); ``test_dr01_*`` and
       ``test_d2_*`` in ``tests/test_model.py``; the testbench rules in every
       bench run

Surviving mutants
-----------------

The sign-off mutants check passes its bars at both levels. The last runs,
``signoff run signoff/fpi_top.toml --only lock,design,bench,mutants,coverage``
and the same for the slice, on commit 55acc2d, gave these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - slice
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 26, 29, 93, 104, 109
   * - top
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 17, 23, 91, 92, 97, 100

The top's RTL of release 1.1 (commit 46a6178) was run again with
``--only lock,design,bench,mutants``. The draw now takes mutant 100 in the
reorder buffer's head counter, which the workload run catches. Mutant 7
(bit 3 of the STALE_WAYS counter stuck at 0) survived the main bench, whose
runs read that counter only as a rise of one across a stale way and no
longer cross seven to eight between two reads. The rate bench's counter run,
an extra bench of the top's configuration, now catches it: 28 of 30 over all
modules and 17 of 20 in control logic, 27 of 30 by the main bench alone,
which is what binds at a release. The survivors are 17, 23, 91, 92 and 97,
as listed below.

We read the RTL around each survivor and judged it against the interface
specification. Where the specification fixes what the mutant changes, a case
or a check now catches it, and we showed that check failing on a copy of the
RTL with the mutation applied by hand and passing on the real RTL. Where the
specification leaves it free, the table says so.

Mutants are named by level and number as the check printed them. Several of
them rest on these facts of the RTL:

* The in-flight barrier count (``barrier_q``) makes a replay wait for the
  inserts that were ahead of its fill-done in the slice's insert buffer. It
  dates from the time when inserts recorded the waiter's locator. A replay
  now takes its locator from fill-done and reads no bucket way, and no
  lookup passes an insert at S0, so the barrier only delays the replay. It
  has since been removed (LR-4).
* The order of a head release and the lookup right behind it is free by
  rule 1, and S0 has a spare cycle for each release because a slice gets
  about a quarter of the lookups.
* The gating check runs the bench's runs with monitors inside the design,
  which sign-off's bench may not have. Mutants that it catches stay
  survivors in the sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Mutant
     - What it changes
     - Specification and check
   * - top 17, ``fpi_axi_read.sv:98``
     - The reset of ``ev_index_read`` and ``ev_container_read`` is lost.
     - The specification fixes the counters at zero after ``rst_n``, which
       ``test=clk_reset`` reads in mid-traffic. From the second reset edge
       the events' input is 0, because ``arvalid_q`` is in reset, and the
       counters they feed are in reset on the same edges, so the counters
       still read zero. Nothing else shows the event registers.
   * - top 7, ``fpi_regs.sv:136``
     - Bit 3 of the STALE_WAYS counter is stuck at 0.
     - The specification counts every stale way. Caught by the rate bench's
       ``test=counters``, which finds 34 stale ways and reads the counter
       exactly after each lookup (an extra bench, so not at a release).
   * - top 23, ``fpi_clock_gate.sv:9``
     - The clock gate of data bank 0 has its test pin inverted, so the
       bank's clock runs in every cycle.
     - Rules 1 and 3 of "Clock gates and macro enables". Caught by
       ``check-gating``: the hand-made copy fails ``test=workload`` with
       4,701 gating faults.
   * - slice 24, ``fpi_slice_input.sv:200``
     - With four unread items, order queue place 5 is not cleared, and a
       lookup that arrives together with a release can be read as a
       release.
     - Caught by the sign-off mutants check in ``test=clk_reset``
       (``case_pair_behind_held``, LR-2).
   * - slice 26, ``barrier_q`` write address bit 1
     - The barrier set at entry 7's fill-done is written into entry 5.
     - Free. Entry 7 replays without waiting and entry 5 may wait for
       inserts already in the buffer, which are always taken. Only replay
       timing changes, and the specification fixes no replay time.
   * - slice 29, ``fpi_slice_pipe.sv:517``
     - The pipeline's ``busy`` is always 1, so the slice clock never stops.
     - Rule 1. Caught by ``check-gating``: the copy fails ``test=workload``
       with 7,368 gating faults (the change made in every slice).
   * - top 91, ``fpi_slice_input.sv:283``
     - The input ``busy`` of slice 3 is always 1, with the same effect.
     - Rule 1. Caught by ``check-gating``: the copy fails ``test=workload``
       with 1,842 gating faults.
   * - top 92, ``fpi_fill.sv:166``
     - The last beat of a fill ends without waiting for the fill's inserts
       to be taken by the slices, so the slot turns valid a few cycles
       early.
     - Free. A lookup that probes the bucket in those cycles misses, reads
       the DRAM index and joins the resident container, as a lookup a few
       cycles earlier would have joined the filling one. The verdict is the
       same, and the specification leaves free whether a duplicate comes
       from the cache or from DRAM. The slot cannot be a victim meanwhile,
       since its waiter's miss entry stays busy until the replay is
       verified.
   * - slice 93, ``fpi_slice_input.sv:225``
     - ``unread_two`` misses the case of one unread item and one arrival, so
       S0 takes a head release alone and the lookup behind it a cycle later.
     - Free. The specification fixes no S0 cycle. On the hand-made copy the
       workload's batch still takes 76 cycles and its slowest hit 12.
   * - top 97, ``fpi_bucket_write.sv:87``
     - Way 1 of slice 0 is enabled in every cycle and reads at every edge
       of the slice clock.
     - Rule 2: only the Bloom banks are accessed in a clear of a quiet
       block. Caught by ``check-gating``: the copy fails
       ``test=bloom_clear`` with 259 gating faults. Rule 1 cannot see it,
       because the slice clock stops in a quiet block.
   * - top 100, ``fpi_inflight.sv:286``
     - The barrier counts of slice 3 are held at 0.
     - Free. Every replay goes without waiting for the inserts ahead of it,
       which changes only its timing.
   * - slice 104, ``fpi_inflight.sv:258``
     - After an unequal compare that keeps its way, the entry stays in
       VERIFYING instead of WAITING.
     - Free, a state no port shows. WAITING is read only by the fill-done
       assertion, which the mutant runs leave out. The entry's next event is
       its replay, which sets SETTLED in both cases.
   * - top 107, ``fpi_slice_pipe.sv:243``
     - In slice 3 a replay taken right behind a lookup that matched at S1
       goes on and is also put back to pending. If the match is rejected by
       the full compare, the replay runs twice.
     - Caught by the sign-off mutants check in ``test=review``
       (``case_replay_behind_match``). The second completion stays marked
       done in the reorder buffer, and a turn later the waiter's verdict
       leaves again in place of another lookup's.
   * - slice 109, ``fpi_slice_input.sv:231``
     - ``second_lookup`` is always 0, so a lookup right behind a head release
       is never taken with it.
     - Free, as slice 93. On the hand-made copy the workload's figures are
       unchanged.
