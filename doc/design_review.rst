Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. Each finding below keeps its number
from the review (*Design review of the architecture plan*), with the failing
case, the fix now in the plan, and the test or run that covers it. The last
column says whether that run passes, and what fails.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR-1
     - high
     - A partial write records way 0 of set s; four reads 32 KB apart miss
       into set s during its life and the fourth fill evicts way 0, so the
       merged check word lands in another line.
     - Ways named by a live tracker entry or fill slot are pinned, victim
       choice skips them, and a miss to a fully pinned set waits.
     - bench run ``test=ordering``, step "partial write while five lines of its
       set evict one another", and ``test=models`` scenario 1; pipeline model
       property
     - passes in the twelve-run bench
   * - DR-2
     - high
     - A read snapshots its check word in cycle 10 and a full write to the
       same line wins the link in cycle 10, so the read decodes the write's
       data with the old check word.
     - The request arbiter is the single ordering point. Writes are granted
       only with a complete check word and write it in the grant cycle, reads
       snapshot before their grant, and a snapshot read never takes the bank
       port in a cycle with a check-word update.
     - bench run ``test=ordering``, step "read and full write to one line in
       adjacent cycles, both orders", and ``test=models`` scenario 2; pipeline
       model
     - passes in the twelve-run bench
   * - DR-3
     - high
     - A read's beats return before the fill of its check line and stall at
       the context lookup, and the fill is queued behind them on the only
       read link.
     - No data read is granted before its check word is held. Parity is
       checked at the snapshot and a clean line is refetched before the
       grant. A parity error found at return poisons and logs.
     - bench runs ``test=ordering`` (cold reads and writes with fills and data
       returned in adversarial order), ``test=random`` (adversarial returns),
       ``test=errors`` (parity on a check-line fill), ``test=safety`` (cache
       parity on a clean and a dirty line) and ``test=models`` scenario 3, each
       with the watchdog; message model deadlock check
     - passes in the twelve-run bench
   * - DR-4
     - high
     - A cold full-line write stream that waits for fills runs at about
       4 GB/s.
     - Full writes allocate without a fill and mark their words in the fill
       slot, reads issue their fill when the burst is accepted, 16 fill slots.
       As built, a read's fill is asked for at its lookup, and a cold stream
       prefetches the check line six ahead of its lookups.
     - bench run ``test=stream`` (cold 1 MB read and write streams), figures
       ``read_stream_gbytes_per_s`` and ``write_stream_gbytes_per_s``
     - the run passes in the twelve-run bench, but the streams reach 27.5 and
       27.6 GB/s (10.8 before the prefetch) against the aim of 30.3, limited by
       the lookup port
   * - DR-5
     - high
     - With the tracker at the west end an entry lives 129 to 133 cycles,
       over the 128 that 32 entries allow.
     - The loop inside the block has an eight-cycle budget, with the
       tracker, merge memories and read contexts east of ``u_main``.
     - bench run ``test=partial``, figure ``partial_cycles_per_line``
     - passes in the twelve-run bench (3.875 cycles, limit 4.0)
   * - DR-6
     - high
     - 32-byte writes to consecutive addresses make the second half of each
       line wait for the first half's read-modify-write.
     - A partial write joins a live entry for its line until that entry's
       old data starts to return.
     - bench runs ``test=partial``, step "32-byte writes to consecutive
       addresses", and ``test=ordering``, step "32-byte writes to consecutive
       addresses with reads among them"
     - passes in the twelve-run bench
   * - DR-7
     - high
     - A partial write to word 0 re-encodes word 5, which holds a double-bit
       error, and later reads return it clean.
     - An old word that was uncorrectable or failed parity, and is not wholly
       overwritten, is written back with a check byte that decodes as
       uncorrectable, and the event is logged.
     - bench run ``test=errors``, step "double-bit error under a partial write,
       then a read that must see poison"
     - passes in the twelve-run bench
   * - DR-8
     - high
     - ``rst_n`` alone clears a dirty cached check word, leaving new data in
       DRAM with old check bytes.
     - The core is reset only with the scheduler and NoC port (integration
       rule), a flush precedes a planned reset, and the error log survives a
       core reset.
     - bench run ``test=resets``, steps "core reset alone in mid-traffic, with
       the NoC and scheduler models", "an access in the first cycle after the
       core reset ends" and "planned core reset after a flush keeps every line"
     - passes in the twelve-run bench
   * - DR-9
     - high
     - A dirty victim's write-back waits behind a write stream, and a refetch
       of that line overtakes it and returns stale check bytes.
     - The victim's address stays in its slot until the write-back is
       granted, and lookups that match it wait.
     - bench run ``test=ordering``, step "dirty eviction while the write data
       link is held, then read back at once", and ``test=models`` scenario 4
     - passes in the twelve-run bench
   * - DR-10
     - medium
     - A status read while ``rst_n`` is held low waits for an acknowledge that
       never comes.
     - The core reset state is synchronized into ``apb_pclk``, and accesses
       during a core reset complete at once with PSLVERR and no effect.
     - bench run ``test=resets``, steps "APB during core reset completes at
       once with PSLVERR and no effect" and "an access in the first cycle after
       the core reset ends"
     - passes in the twelve-run bench
   * - DR-11
     - medium
     - The size estimate was short, and a region-table write between the two
       copies' translations gives a false mismatch.
     - The estimate was raised to about 51,000 cells on 280 x 140 um, and a
       table write takes effect only when the translator pipelines are empty.
     - first synthesis count and floorplan utilization; bench run
       ``test=safety``, step "region-table writes under traffic through other
       entries"
     - the table write passes in the twelve-run bench; the size fails, with
       127,845 cells from the synthesis of run 9 against about 51,000, and
       the planned size is corrected in the specification
   * - DR-12
     - medium
     - The south macro row (209 um) is far wider than the lockstep pair.
     - The row spans the core width with the pair above its middle.
     - floorplan picture and the floorplan check script
     - the placed layout of run 9 passes the floorplan check script, and its
       picture shows the south row across most of the core with the lockstep
       columns above its western half
   * - DR-13
     - medium
     - A WRAP read at the upper beat gets beat 0 first and breaks the
       six-cycle bound.
     - A first-beat bit on the request and a beat index on the read data,
       with the requested beat first as an integration rule.
     - bench run ``test=latency``, step "back to back, WRAP at both offsets
       among them", figure ``read_latency_cycles``
     - passes in the twelve-run bench (6 cycles, limit 6)
   * - DR-14
     - medium
     - AW runs ahead of W, and a later partial write's old-line read leaves
       before an earlier full write to the same line.
     - Requests to one line leave in acceptance order, and the same-line
       compare covers full writes still waiting for data.
     - bench run ``test=ordering``, step "AW far ahead of W: a full then a
       partial write to one line, reads between", and ``test=models`` scenario
       5
     - passes in the twelve-run bench
   * - DR-15
     - low
     - A read context lives 125 to 127 cycles, so one more cycle anywhere
       drops reads below one line per two cycles.
     - The context life is budgeted at 128 cycles, from grant to the lookup
       of the second beat.
     - bench run ``test=workload``, figure ``read_gbytes_per_s``
     - passes in the twelve-run bench (35.2 GB/s, limit 35.2)
   * - DR-16
     - low
     - Lookups take every cycle at full rate in both directions, so an
       allocation's tag write has no cycle.
     - An allocation takes one lookup cycle, which costs throughput only on
       misses.
     - bench run ``test=stream``
     - passes in the twelve-run bench

Second review of the plan
-------------------------

A second reading of the plan and the requirements found six cases, without
running anything. Each case below held for the plan as written. For each we
added a directed test and ran it on the design as it stands. The design was
changed only where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 26 26 8

   * - No.
     - Case
     - Test
     - Finding
     - Result
   * - SR-1
     - Full writes that miss leave idle fill slots that pin their ways, so
       16 scattered full writes fill every slot, or four in one set pin every
       way, and the next miss waits for ever.
     - bench run ``test=models``, steps "idle slots": 16 full writes to cold
       check lines then a 17th miss (read, full write), and four full writes
       to one set then a fifth miss, all read back
     - Already handled: a lookup that retries turns every idle slot into a
       fill request. The 17th miss completes in 456 cycles (bound 2,000).
       With that rule removed from a copy of the RTL the step hangs.
     - passes
   * - SR-2
     - A queued full write or read that hit loses its way to later misses
       before its grant, so its check word goes to another line or the read
       never leaves.
     - bench run ``test=models``, steps "queued hit": the write data or a
       read behind it is held for 400 cycles while five lines of the set
       miss, then everything is read back
     - Already handled: queued reads and write records pin their ways, so
       only three of the five lines take a way before the release. With the
       write-record pin removed from a copy, data is wrong and ECC events
       appear.
     - passes
   * - SR-3
     - A partial write joins an older partial write's tracker entry ahead of
       a full write between them, and its bytes are overwritten.
     - bench run ``test=models``, steps "join order": partial, full, partial
       to one line with one ID, six variants
     - Already handled: write records are admitted in queue order, and the
       full write can't be admitted while the first entry is pending, so the
       second partial write never reaches the tracker before it. Every
       variant shows three east writes and the final line is the full write
       with the second partial write's bytes on top.
     - passes
   * - SR-4
     - Check-word parity is known only after the read's grant, and a word
       read early can miss an older write's update.
     - bench run ``test=models``, steps "clean parity" (cache parity
       injection on a clean line, then reads) and "write then read" (reads 0
       to 3 cycles after a write of their line, 64 pairs)
     - Already handled: the snapshot is read at least two cycles before the
       grant and checked before it, and a read waits at the pick stage while
       any older write of its line is pending. The clean line is fetched a
       second time and every read returns the written data.
     - passes
   * - SR-5
     - The APB reset reaches the core domain only through a synchronizer
       clocked by ``clk``. If ``clk`` starts after the APB reset has ended,
       the log, FAULT_STATUS and the fault outputs keep their power-up
       values.
     - four-state run (``make xcheck``), power-up copy with ``clk`` stopped
       through the APB reset
     - Failed: fault outputs and the log registers were unknown. Fixed: the
       APB reset sets a clear request that is held until the core domain has
       seen it (Chambal-IECC interface, Resets).
     - passes after the fix
   * - SR-6
     - With ``sch_req_ready`` high in every second cycle, the request skid
       frees a place in one phase only, so reads (even cycles) or writes (odd
       cycles) could take every place.
     - bench run ``test=models``, steps "backpressure": a read stream with
       eight writes, both phases, 120- and 40-cycle round trips
     - Fixed: reads and writes take turns at the arbiter. The turn passes at
       every grant and when its side has nothing to grant, and a waiting side
       keeps it until it is granted, so the first waiting request of each
       side is granted within two cycles of link ready (four cycles here).
       Snapshot reads keep off the bank port in cycles in which a write can
       be granted, and each such cycle passes the turn to reads. In the bench
       steps writes reach the scheduler within 163 cycles of being queued
       (bound 500).
     - passes

Review of the arbiter and prefetch changes
------------------------------------------

The request arbiter by turns (SR-6), the registered bank-port decision and
the check-line prefetch (DR-4) changed the architecture, so they were
reviewed again against the requirements and the specification, with
directed simulations of the reviewer's own. The review found one fault in
the design, older than these changes, and two in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 18 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test
     - Result
   * - CR-1
     - high
     - A flush reads a dirty line and leaves it cached clean while its
       write-back waits behind granted writes whose data is held. A miss in
       the same set evicts the line, and a later miss on it fills the old
       check line from DRAM ahead of the write-back. The next reads of that
       data come back poisoned or wrongly corrected.
     - A flush read sets a flush hold on the line and way, cleared at the
       write-back's grant. Lookups and prefetches that match it retry, and a
       refetch of that set and way waits (387214d).
     - bench run ``test=models``, step "flush hold", with a read and with a
       full write as the evicting miss; on the cache without the hold both
       passes fail (18 checks, the fill 191 cycles ahead of the write-back)
     - passes after the fix
   * - CR-2
     - low
     - The scheduler model still checked that reads leave in even cycles and
       writes in odd cycles, so the partial run failed with
       ``sch_req_ready`` high in every second cycle.
     - The slot-parity check is removed from the scheduler model.
     - bench run ``test=partial``, the figure's lines written again with
       ``sch_req_ready`` high in every second cycle, both phases
     - passes
   * - CR-3
     - low
     - The random run's idle point counted quiet time from the last east
       request only, so a merged write still in the block after its old-line
       read returned was checked too early (seeds 6, 7 and 11).
     - Every run ends with a drain: no new requests, every write answered,
       the scheduler model empty, quiet time counted from the last request
       and the last returned beat, and DRAM equal to the expected image.
     - bench run ``test=random``, seeds 1 to 14; with the quiet time cut to
       one cycle all 14 still pass, after 2 to 8 comparisons for eight of
       them
     - passes

The cases that showed no fault were the wait bound under phase-locked
back-pressure (fills and write-backs saw at most two link-ready cycles
before their grant), a snapshot and an update wanted in one cycle, a read
and an older write of one line across the new grant timing, a refetch
racing a write grant, back-to-back data-read grants, the alternation inside
each side, prefetches of lines that a queued write or tracker entry will
touch, prefetches with all fill slots busy or all ways pinned, a victim
write-back in the same set, the pipeline alignment of the prefetch, region
boundaries, a core reset alone in mid-stream with a prefetch in flight,
read latency and lockstep timing with the issue hold, and parity injection
during a prefetch fill. Prefetches that run past a region's data area into
its check area are allowed as written and fetch lines that no translation
uses.

Review of the release 1.1 snapshot design
-----------------------------------------

The release 1.1 design (snapshots in the read contexts and short compares,
Chambal-IECC microarchitecture, section Release 1.1) was reviewed before it
was built. The review found one fault in the design and one in its range of
parameters, and three points that the design left open. The fixes are in the
RTL and the design section, and the short compares were deferred. On the
RTL at commit adb6011 the sign-off coverage and mutant checks pass (28 of 30
drawn mutants and 16 of 20 control mutants caught). One control survivor is
in a line that this release changed: the load enable of the one-hot tag
register stuck at 1. Every use of that register is qualified by ``rd_valid``,
so a load in an idle cycle changes nothing that is read, and no bench can
catch it.

Run 23, the release run of release 1.1 (``make signoff`` on a clean checkout
of b8c99eb), gave SIGNOFF PASS on this design with the bench figures of
release 1.0 (35.204 GB/s read and write, 3.875 and 4.361 cycles per partial
line, six cycles of read latency, four cycles to the lockstep report, 27.478
and 27.577 GB/s cold streams), coverage of 99.5% of lines and 98.9% of
branches, and 28 of 30 drawn and 16 of 20 control mutants caught. The tests
named below ran in that release run where they are bench runs, coverage or
mutant runs of the sign-off command; ``make read-context``,
``make context-pressure`` and ``make read-beside-partial`` are not part of it
and were run on the same RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 18 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test
     - Result
   * - F1
     - high
     - A late snapshot of entry B is granted in cycle s, so its capture
       falls in s + 1, and an old-line read of entry A is granted in s + 1.
       The capture needs row 63 - B and the grant row 63 - A on the single
       allocation bus, so one of the writes is lost and the entry decodes
       its old beats with a stale check word.
     - The check group of contexts 32 to 63 has its own write enable per
       row, opened by ``snapshot_capture``, ``snapshot_present`` and
       ``snapshot_entry`` naming the row (the condition that sets
       ``entry_snapped``), with the bank output as data whenever
       ``snapshot_capture`` is set. The fields keep the grant's row index.
       Grants are not blocked, so the cold partial figure does not move.
     - ``make context-pressure``, seed 21 of the random run with slower
       check-line reads and a less ready link, which reaches the case and
       fails with the capture lost beside a grant; ``make read-context``,
       case "old-line read grant beside the late snapshot of another
       entry", which fails the same way; bench runs ``test=partial`` (cold
       partial figure), ``test=ordering`` and ``test=random`` with
       assertions A3 and A4, although none of the twelve runs reaches the
       case
     - passes, figures as in release 1.0
   * - F2
     - high
     - With ``TRACKER_ENTRIES`` above 32, which the specification allowed
       up to 64, entry e and entry 63 - e map to each other's contexts, and
       entries from 32 up take contexts below 32 that AXI reads use.
     - The specification allows 16 to 32 entries. The top level has a
       generate branch with ``$fatal`` outside that range.
     - elaboration at 8, 16, 32 and 40 entries: Yosys with slang (with
       ``--ignore-assertions``, as sign-off reads the RTL) and synthesis
       stop at 8 and 40, Verilator stops at 8 and 40 without ``-Wno-fatal``
       and only warns (USERFATAL) with it, as in the sign-off bench build;
       all three accept 16 and 32
     - passes
   * - F3
     - low
     - The design did not say how fast AXI reads can go beside a steady
       partial stream, now that allocated entries hold contexts.
     - The design section states it: AXI reads get at most
       (64 - k) / (R + 3) lines per cycle with k entries allocated and
       round trip R. At R = 120 the arbiter's share (0.25 lines per cycle)
       stays the limit, and beyond about 122 cycles the contexts are.
     - ``make read-beside-partial``, a bench of its own that offers AXI
       reads in every cycle beside partial lines every 4, 5 or 6 cycles at
       round trips of 120, 130 and 160 cycles, run on release 1.1 and on
       release 1.0's RTL. At 120 cycles both read 0.250 lines per cycle
       beside partial lines every 4 cycles. With partial lines every 4
       cycles at 130 and 160, both releases read at the partial rate, held
       by the front end's address queue (0.235 and 0.193 on 1.1, 0.241 and
       0.195 on 1.0). With partial lines every 5 cycles at 130 and every 6
       at 160, the context bound holds within 1.2%: 0.270 and 0.219 on 1.1,
       against 0.300 and 0.333 on 1.0.
     - measured; release 1.1 reads 10% and 34% slower than release 1.0
       in those two runs, a cost beyond the 120-cycle round trip (open)
   * - F4
     - low
     - An AXI read that is ready in the tracker's capture cycle was not
       specified: blocking it in ``read_waiting`` would pass the turn to
       writes and change the arbiter's behaviour.
     - Only the data-read grant is blocked, ``read_waiting`` is unchanged,
       so reads keep the turn. The wait bound of the specification (section
       Request arbiter) and the interface count one cycle for each capture:
       36 cycles for the first AXI read, 420 cycles at the ports.
     - assertion A5 in all runs; ``make context-pressure`` seeds 25 and 28
       hold an AXI read for a capture and pass. Without the hold only A5
       fails there, since those reads take contexts below 32, and none of
       the twelve runs reaches the case
     - passes
   * - F5
     - low
     - The design left open: the protect flag of old beats, the event line,
       a read candidate whose context is live, which beats a failed read
       must wait for, and A2 for contexts that have no entry.
     - Old beats are protected by their tag kind, as in release 1.0. The
       event line comes from the context. A read candidate whose context is
       live is dropped with the same ``search_start`` update as a snapshot
       candidate. ``local_idle`` looks only at AXI beats at the input flop
       and in stages 2 and 3. A2 skips contexts whose entry does not exist.
     - bench runs ``test=errors`` (failed reads and event lines),
       ``test=partial`` and ``test=random`` (8 read candidates dropped for a
       live context with seed 5); A1, A2 and A3 in all twelve runs;
       ``make read-context`` for ``local_idle`` and the reserved free index
     - passes
