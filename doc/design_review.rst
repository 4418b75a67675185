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
       snapshot in their grant cycle, reads use even cycles and writes odd
       ones.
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
     - bench run ``test=stream`` (cold 1 MB read and write streams), figures
       ``read_stream_gbytes_per_s`` and ``write_stream_gbytes_per_s``
     - the run passes in the twelve-run bench, but the streams reach 10.8 GB/s
       each way against the aim of 30.3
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
