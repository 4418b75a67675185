Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. Each finding below keeps its number
from the review (*Design review of the architecture plan*), with the failing
case, the fix now in the plan, and the test or run that covers it. The result
column gives the state at the commit named in the README.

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
     - bench run ``test=ordering`` (five lines 32 KB apart in one set during a
       partial write); pipeline model property
     - open
   * - DR-2
     - high
     - A read snapshots its check word in cycle 10 and a full write to the
       same line wins the link in cycle 10, so the read decodes the write's
       data with the old check word.
     - The request arbiter is the single ordering point. Writes are granted
       only with a complete check word and write it in the grant cycle, reads
       snapshot in their grant cycle, reads use even cycles and writes odd
       ones.
     - bench run ``test=ordering`` (read and full write to one line in
       adjacent cycles, both orders); pipeline model
     - open
   * - DR-3
     - high
     - A read's beats return before the fill of its check line and stall at
       the context lookup, and the fill is queued behind them on the only
       read link.
     - No data read is granted before its check word is held. Parity is
       checked at the snapshot and a clean line is refetched before the
       grant. A parity error found at return poisons and logs.
     - bench runs ``test=random`` (adversarial return order) and ``test=errors``
       (cache parity injection), with the watchdog; message model deadlock
       check
     - open
   * - DR-4
     - high
     - A cold full-line write stream that waits for fills runs at about
       4 GB/s.
     - Full writes allocate without a fill and mark their words in the fill
       slot, reads issue their fill when the burst is accepted, 16 fill slots.
     - bench run ``test=stream``, figures ``read_stream_gbytes_per_s`` and
       ``write_stream_gbytes_per_s``
     - open
   * - DR-5
     - high
     - With the tracker at the west end an entry lives 129 to 133 cycles,
       over the 128 that 32 entries allow.
     - The loop inside the block has an eight-cycle budget, with the
       tracker, merge memories and read contexts east of ``u_main``.
     - bench run ``test=partial``, figure ``partial_cycles_per_line``
     - open
   * - DR-6
     - high
     - 32-byte writes to consecutive addresses make the second half of each
       line wait for the first half's read-modify-write.
     - A partial write joins a live entry for its line until that entry's
       old data starts to return.
     - bench run ``test=partial`` (consecutive 32-byte writes)
     - open
   * - DR-7
     - high
     - A partial write to word 0 re-encodes word 5, which holds a double-bit
       error, and later reads return it clean.
     - An old word that was uncorrectable or failed parity, and is not wholly
       overwritten, is written back with a check byte that decodes as
       uncorrectable, and the event is logged.
     - bench run ``test=errors`` (double-bit error under a partial write, then a
       read that must return poison)
     - open
   * - DR-8
     - high
     - ``rst_n`` alone clears a dirty cached check word, leaving new data in
       DRAM with old check bytes.
     - The core is reset only with the scheduler and NoC port (integration
       rule), a flush precedes a planned reset, and the error log survives a
       core reset.
     - bench run ``test=resets`` (core reset in mid-traffic with the models
       reset too, flush before a planned reset, access in the first cycle
       after)
     - open
   * - DR-9
     - high
     - A dirty victim's write-back waits behind a write stream, and a refetch
       of that line overtakes it and returns stale check bytes.
     - The victim's address stays in its slot until the write-back is
       granted, and lookups that match it wait.
     - bench run ``test=ordering`` (dirty eviction under a saturated write
       data link, then an immediate read-back)
     - open
   * - DR-10
     - medium
     - A status read while ``rst_n`` is held low waits for an acknowledge that
       never comes.
     - The core reset state is synchronized into ``apb_pclk``, and accesses
       during a core reset complete at once with PSLVERR and no effect.
     - bench run ``test=resets`` (APB access during a core reset and right
       after it)
     - open
   * - DR-11
     - medium
     - The size estimate was short, and a region-table write between the two
       copies' translations gives a false mismatch.
     - The estimate was raised to about 51,000 cells on 280 x 140 um, and a
       table write takes effect only when the translator pipelines are empty.
     - first synthesis count and floorplan utilization; bench run
       ``test=ordering`` (table write under traffic, no lockstep fault)
     - open
   * - DR-12
     - medium
     - The south macro row (209 um) is far wider than the lockstep pair.
     - The row spans the core width with the pair above its middle.
     - floorplan picture and the floorplan check script
     - open
   * - DR-13
     - medium
     - A WRAP read at the upper beat gets beat 0 first and breaks the
       six-cycle bound.
     - A first-beat bit on the request and a beat index on the read data,
       with the requested beat first as an integration rule.
     - bench run ``test=latency`` (WRAP at both offsets), figure
       ``read_latency_cycles``
     - open
   * - DR-14
     - medium
     - AW runs ahead of W, and a later partial write's old-line read leaves
       before an earlier full write to the same line.
     - Requests to one line leave in acceptance order, and the same-line
       compare covers full writes still waiting for data.
     - bench run ``test=ordering`` (AW ahead of W, full then partial write to
       one line)
     - open
   * - DR-15
     - low
     - A read context lives 125 to 127 cycles, so one more cycle anywhere
       drops reads below one line per two cycles.
     - The context life is budgeted at 128 cycles, from grant to the lookup
       of the second beat.
     - bench run ``test=workload``, figure ``read_gbytes_per_s``
     - open
   * - DR-16
     - low
     - Lookups take every cycle at full rate in both directions, so an
       allocation's tag write has no cycle.
     - An allocation takes one lookup cycle, which costs throughput only on
       misses.
     - bench run ``test=stream``
     - open
