Chambal-IECC microarchitecture
==============================

Chambal-IECC is built as one flat level, ``chambal_iecc``, around a single
ordering point: every line that the block sends east is granted by the request
arbiter in ``sched_if``. AXI bursts are split into lines in handshake order,
each line is translated once, looked up once in the check-line cache, and then
waits in a read or write queue until the arbiter grants it. Reads and writes
take turns at the arbiter, so one read line and one write line every two
cycles fill both 256-bit links. These notes describe the RTL as built:
pipelines with cycle numbers, table sizes, the arbiter and its ordering rules,
stalls and bypasses, sizes, and the decisions that the Chambal-IECC
architecture leaves open. Findings of the Design review of the architecture
plan are cited as DR-1 to DR-16. Ports and registers are specified in the
Chambal-IECC interface document and are not repeated here.

Units
-----

==============  ==================  ====================================================  ========
Instance        Module              Job                                                   Side
==============  ==================  ====================================================  ========
u_axi           axi_if              AXI skids, address order queue, line splitter,        west
                                    W buffer, B and R queues, parity and burst checks
u_sched         sched_if            pending lines and lookup replay, read and write       east
                                    queues, same-line checks, request arbiter, write
                                    data mover, east input flop
u_write         write_path          W consumer, admission, encoder input, encoded line    middle
                                    buffer (ELB)
u_read          read_path           64 read contexts, return pipeline, poison, ECC        east to
                                    events, answers for failed reads                      west
u_cache         check_cache         tags, valid, dirty, PLRU, 16 fill slots, check-word   south
                                    banks and parity files, write-back buffer, flush
u_tracker       merge_tracker       partial lines, old-line reads, merge, merged write    east
                                    queue (MWQ), merge memories
u_main          lockstep_core       translator, four encoders, four decoders              middle
u_check         lockstep_core       the same, fed two cycles late                         middle
u_compare       lockstep_compare    checker input delay and output compare                middle
u_safety        safety_unit         APB, registers, log, injection, region table          north
==============  ==================  ====================================================  ========

``queue_fifo`` and ``skid_buffer`` are small building blocks used by several units.
All 20 macros sit behind their wrappers: 8 ``sram_check_data``, 2
``sram_check_parity`` and 4 ``sram_tag`` in ``u_cache``, and 2
``sram_merge_data`` and 4 ``sram_byte_enable`` in ``u_tracker``.

Clocks and resets
-----------------

* Everything but the APB half of ``u_safety`` runs on ``clk``. Both resets
  pass through ``u_core_reset_sync`` and ``u_apb_reset_sync``. Every other
  register resets synchronously, and wide data registers are not reset,
  except the reset copies below, which ``rst_n`` clears asynchronously.
* Each unit instance takes the core reset from a register of its own in the
  top, ``core_reset_axi`` to ``core_reset_safety``, which ``rst_n`` clears
  asynchronously and which loads ``core_rst_n`` at each ``clk`` edge. The
  synchronizer then drives ten flops instead of every reset flop of the
  core, which shortens the reset fan-out that the layout's repair has to
  buffer. All units enter reset as soon as ``rst_n`` falls, also while
  ``clk`` is stopped, and leave it one cycle after the synchronizer, in the
  same cycle. The two lockstep copies and the comparator have a register
  each, so they share no reset driver, and the APB half of ``u_safety`` sees
  the core reset state from ``core_reset_safety``. Having an asynchronous
  clear, the registers have no scan twin and stay off the scan chains.
* Every ready output comes from a flop that is low while its unit is in
  reset. Skid buffers with a registered ready sit on ``sch_req`` and
  ``sch_wd``; the AXI inputs are captured in input registers whose readies are
  credits computed a cycle ahead.

Front end: order, split, translate
----------------------------------

AW and AR handshakes are captured in input registers and then written, in
handshake order, into one six-entry address order queue (a write and a read
taken in the same cycle are queued write first, which the interface allows).
Because reads and writes share this queue, translation order is handshake
order, and the sequence number given at translation orders every pending line
(Chambal-IECC architecture, section Ordering).

Both readies also keep the two directions level. ``line_balance`` counts the
lines of the read bursts taken minus those of the write bursts taken
(an INCR burst spans ``(addr[5] + len) / 2 + 1`` lines, any other burst one),
clamped to 12 lines either way so that a phase with traffic in one direction
only leaves no debt. While both address channels are valid, a direction whose
lead is more than 3 lines waits. Each burst's line count is formed at its
handshake and kept beside the input register, and the balance is updated from
there, which keeps the AXI address inputs off the adder. A burst taken in the
current cycle is therefore not counted yet, and it is assumed to be 9 lines
long for the next cycle's decision. A direction is held back only while the
other one is valid, so neither can stall the other.

The splitter takes the queue head into a burst register, checks it once
(parity, size 5, INCR 1 to 16 without crossing 4 KB, WRAP 2, 32-byte aligned
start) and then emits one line per cycle into the line register, which is the
translator input of ``u_main``:

* INCR: a line covers beats 01, 10 or 11; the first line of a burst that
  starts at the upper beat asks for beat 1 first (``sch_req_first``), and a
  beat that the burst does not need is dropped on return.
* WRAP 2: one line, both beats, first beat from address bit 5 (DR-13).
* A failed burst becomes one local line that carries its beat count (1 to
  256). It is never sent east; reads get SLVERR beats, writes drain their W
  beats and get SLVERR.

``front_ready`` from ``u_sched`` is a credit for the eight-entry pending
line buffer, counting the line register and both translator stages. Line
side information is delayed two cycles in ``u_sched`` to meet the translator
result. A decode error or a region-table parity error makes the line local.

Pending lines and the lookup replay
-----------------------------------

Translated lines wait in the pending buffer. A protected line is issued to
the cache's three-stage lookup; other lines pass the same stages without a
lookup, so lines leave the buffer in order.

=====  =================================================================
Stage  Work
=====  =================================================================
issue  ``u_sched`` picks the next pending line (one per cycle)
A      tag memories read; fill-slot and victim compares; pin query
B      tag compare and hit decided in the tag read cycle; victim choice
       from valid, PLRU and pinned ways; retry decision
C      result to ``u_sched``; line inserted into the read or write queue;
       cache state updated; tag written on an allocation
=====  =================================================================

A result of retry (victim address still waiting for its write-back, no free
fill slot, all four ways pinned, or a dirty victim while the write-back
buffer is busy) or alloc squashes stages A and B. The issue pointer rewinds
to the retried line, or to the line after an allocated one, so the tag write
of an allocation takes exactly the lookup cycle of the squashed line (DR-16)
and no lookup reads a tag that is about to change. Hits cost nothing; a miss
costs three lookup cycles. Issue also pauses in the two cycles that the cache
takes for a check-line prefetch (see Prefetch below) and while a flush waits
to read a tag (see Check-line cache below).

Read and write queues hold 16 read lines and 16 write records. Insertion
checks credits against the lines already in stages A to C, and lines leave
the pending buffer in translation order.

Note that the front end has no spare capacity: one translation and one lookup
per cycle is exactly what both links at full rate need. Lines leave the
pending buffer in order, so a queue that fills stops the pending buffer for
both directions, and the time lost is not made up later. With both address
channels taken together, the random burst lengths of the workload made runs
of one direction long enough to fill its queue while the other queue ran dry
(the read queue was empty for 165 and the write queue for 258 of 4,096
cycles). The balance at the address channels above bounds these runs, and
both links then stay busy with 16-entry queues. We also tried a front end that
carries two lines of one check-line group per translation and lookup. It did
not change the figures by itself, and the balance reached full rate without
it, so it was not kept.

Check-line cache
----------------

=====================  =========================  =================================
Table                  Size                       Notes
=====================  =========================  =================================
tags                   4 x 64 x (24 + 3 parity)   one macro per way, byte parity
valid, dirty           2 x 256 flops              a write hit never writes a tag
PLRU                   64 x 3 flops               tree pseudo-LRU
fill slots             16                         line, set, way, word marks, state,
                                                  victim line and state
check-word banks       8 x 256 x 64               bank k holds word k, address {set, way}
parity files           2 x 128 x 64               one row per check line, way[1] picks
                                                  the file, written under mask
write-back buffer      1 line                     victim or flush line
flush hold             1                          line and way of the last flush read
=====================  =========================  =================================

Slot states are free, idle (allocated, only marks from full writes), want,
issued and done (line complete, victim write-back still pending). A full
write that misses allocates without a fill and marks its word at its grant;
a slot whose eight words are all marked is freed without a fill (DR-4). A
read or a one-beat write that looks up asks for the fill at once; a presence
query that finds an unmarked word in an idle slot asks for it later. A lookup
that has to retry turns every idle slot into a fill request, because idle
slots pin their ways and hold slots until their lines are complete; without
this a set whose four ways carry idle slots would never take a new line. Ways of
live slots, of queued reads and write records, of ELB lines, tracker entries
and MWQ lines are pinned: the victim choice skips them and a set with four
pinned ways retries (DR-1). Pin masks from the other units are computed from
the stage A set and come back registered; the two most recent results are
added from the result register.

A dirty victim's words are read in the first cycle with no fill write and
captured in the write-back buffer. Its line address stays in the slot until
its write-back is granted, and a lookup that matches it retries (DR-9). The
slot's own fill is requested only after the victim read. The grant frees a
done slot, and a slot whose line completes in the cycle of the grant is
freed at once rather than made done.

A line read by a flush is held in the same way. It stays in the cache as a
clean line, so a lookup of its set can evict it without a write-back, and a
later miss on it would then fill the old copy from DRAM ahead of the waiting
write-back. The flush read therefore keeps the line and way in the flush hold
until the write-back is granted. A lookup or prefetch that matches the line
retries in stage B, and a refetch of that set and way waits. The compare is
made in stage A and registered, as for the slots, so stage B sees one more
flop in its retry.

Bank ports per cycle, in priority order:

1. a fill beat at the stage after the east input flop writes four banks and
   the parity row (unmarked words only), and never waits;
2. a victim or flush read of all eight banks;
3. one check-word update, at the grant of a protected write;
4. one snapshot read: the tracker's (at an old-line read grant, or later),
   then a refetched read's second one, then the one of the read that enters
   the snapshot stage.

``bank_ok`` tells the arbiter that items 1 and 2 are idle; snapshots and
protected write grants wait for it. One address serves all banks, so a
snapshot read never shares a cycle with an update. Updates come only with
write grants, so snapshots keep off the port in any cycle in which a write
can be granted (``write_slot_open``, the write turn with a free place in both
the request skid and the write mover's queue). All three come from
registers. The write grants themselves settle late in the cycle, because the
MWQ head can become valid with its last beat from the encoders, and the
snapshot's bank address and enables never wait for them. A cycle with
``write_slot_open`` passes the turn to reads, whether a write is granted or
not, so a snapshot waits at most one cycle for writes.

Flush walks the 256 lines from the cycle after its start. A dirty line's
tag is read in a cycle with no lookup, its words the cycle after, and it is
written back and marked clean. ``cache_dirty`` is the registered OR of valid
and dirty. A lookup every second cycle keeps stages A and B busy in turn, so
when the walk finds a dirty line that it could read but for the lookups, a
registered ``flush_pause`` holds the issue in ``u_sched`` (through
``lookup_hold``) from the next cycle until the tag is read. The stages then
empty, and the tag is read at most four cycles after the walk found the line.

After the walk the flush ends, and ``flush_busy`` falls, in the first cycle
with no write-back left in the block: none in the write-back buffer and none
in ``u_sched``. ``u_sched`` counts each write-back from its grant until its
last beat is taken on ``sch_wd``, and tells the cache through
``writeback_queued``. The ``sch_wd`` skid carries a mark on that beat, since
the beats ahead of it may be of other writes. A write-back that a low
``sch_req_ready`` or ``sch_wd_ready`` holds thus holds the flush, and a core
reset after the flush drops no write-back.

Until the flush ends it turns idle slots into fill requests, and the walk
holds on a dirty line that still has a slot in state idle, want or issued,
because the words that no write marked are not in the banks yet. A full
write that misses during the walk, or a write to a line whose fill is
outstanding, makes such a line. The hold ends when the fill completes, and
the line is then written back whole. The walk waits for no other slot: a
read miss's slot holds a clean line, and a victim keeps the write-back buffer
busy, which the walk waits for anyway.

A check-word snapshot with bad parity on a clean line is refetched before the
read is granted: lookups pause for a cycle so the cache can read the line's
tag (the read path keeps only set and way), a slot is taken for the line with
no marks, the read waits until the word is present again and then reads its
snapshot again. The cache logs the parity error (unit 7, type 5), since the
read itself then sees a good word. On a dirty line the read leaves and its
words are poisoned (DR-3). The dirty bit that decides the refetch is read in
the snapshot's data cycle, and a full write of another data line of the same
check line can update its word after that. The cache therefore reads the bit
again in the cycle it takes the slot, together with any update of the line in
that cycle. A line that has turned dirty takes no slot, because its fill would
overwrite the new word. The read then reads its snapshot again without waiting
for a fill, finds the line dirty and leaves with the failing word poisoned,
and the read path logs the error (unit 5, type 5) in place of the cache. Cache
parity injection flips bit BIT0 of the parity of the next check word written,
by an update or by the first unmarked word of a fill beat.

Prefetch
~~~~~~~~

Reads are looked up only as they leave the pending buffer, so a read's fill
is asked for at most 8 pending lines and 16 queued reads ahead of its grant.
That is about three check lines, while a fill takes the 120-cycle round trip.
A cold read stream therefore waited for each of its check lines and ran at
10.8 GB/s, and the write stream, which shares the pending buffer, ran no
faster. The cache now fetches the check lines of a cold stream ahead of its
lookups.

The cache watches the results of lookups that need their word (reads and
one-beat writes). A result that moves on to the next check line within 128
cycles of the previous new check line, and finds it missing or with a live
slot, is a step. From the fourth step in a row on, each step asks for the
check line six further on (``PREFETCH_DISTANCE``), and warm lines then also
count as steps, because they are the ones the prefetches brought in. Any
other new check line ends the run. Warm streams, short runs and slow runs
never prefetch, so the workload runs lose no lookup cycle. Note that a check
line changed in DRAM behind the block must not be cached before the change.
The testbench's directed cases preload cold lines in this way, one step every
few hundred cycles, and the 128-cycle limit keeps them from prefetching.

The prefetch line is compared with the region table two entries a cycle, so
it waits four cycles. Only a line in the check area (the top eighth of the
DRAM window) of a valid protected region is fetched, so a stream that runs off
the end of its region sends no request outside it.

A prefetch uses the lookup stages like a line of its own:

=====  =================================================================
Cycle  Work
=====  =================================================================
t      ``lookup_hold`` stops the issue in ``u_sched``; prefetch enters A
t+1    stage A; its line is selected after the stage A register, which
       keeps the mux off the issue select path
t+2    stage B; ``lookup_hold`` stops the issue again
t+3    stage C; on a miss a slot is taken in state want and the tag is
       written, as for a read's miss
=====  =================================================================

A prefetch sends no result to ``u_sched``. One that hits or would retry is
dropped, and one that allocates squashes nothing: stage A is empty because of
the second hold, and the lookup in stage B goes on with the next free slot. It
read its tags before the tag write, so it retries if it is of the same set,
and it retries on a miss with a dirty victim when the prefetch has one too,
since the write-back buffer does not show that victim yet. That retry does
not turn idle slots into fill requests. One prefetch is in the stages at a
time, a newer step replaces one that is still waiting, and none starts during
a flush or while a refetch waits. The prefetched slot follows the fill slot
rules above: it pins its way, its victim is held until the write-back is
granted, and a prefetch of a held victim line retries and is dropped.

Ordering rules
--------------

The arbiter is the single ordering point (DR-2, DR-14). Lines are numbered
in translation order with 8-bit sequence numbers; fewer than 128 lines are
ever pending, so the modular difference orders any two of them. The rules
are kept by two same-line checks, both on registered compare results:

* **Write admission.** A write record at the head of the write queue is
  admitted (to the ELB, or to the tracker) only when no older read of its
  line is pending (read queue, pick or snapshot stage, by sequence number)
  and no write of its line is pending in the tracker or the MWQ. A partial
  line also waits for an ELB line of its line, unless it can join a tracker
  entry (see below). After admission a write therefore never waits for
  ordering again, and the ELB and MWQ are granted in queue order.
* **Read pick.** The read at the pick stage waits while an older write record
  of its line is queued (by sequence number) or any ELB, tracker or MWQ line
  of its line is pending. Those were all admitted before every pending read
  of their line, so no sequence compare is needed there.

The compares for the head record and the next one run every cycle into
registers; a new head uses the results of the previous cycle. A record
admitted in the cycle before, of the same line, is forwarded (its tracker
entry and beats, or its ELB line), so two halves of a line are admitted in
consecutive cycles. Lines of different addresses never wait for each other;
reads of one ARID leave in AR order because the read queue is in order.

Request arbiter:

======  ===============================================================  =============
Turn    Priority                                                         Longest wait
======  ===============================================================  =============
read    fill request, then tracker old-line read (paced, see below)      4 cycles, two
        or the read at the snapshot stage (a context must be free)       link ready
write   write-back, then MWQ head or ELB head (bank port free for        4 cycles, two
        protected lines)                                                 link ready
======  ===============================================================  =============

One request is granted in a cycle, into the request skid, and only on the side
that holds the turn. The turn is a register (``write_turn``). It passes to the
other side at every grant, and in any cycle in which its own side has nothing
that could be granted, so either kind can be granted in any cycle. Out of
reset the turn is on the write side. While nothing waits it passes in every
cycle, so the side that holds it when traffic starts follows the parity of
the cycles since the units left reset, and a stream that starts a fixed
time after reset meets it in a fixed phase. While a side waits it keeps the
turn, even through cycles in which the skid is full, and it loses it only by
a grant. The request that a waiting side would grant
first is therefore granted at the second request that the skid takes at the
latest, after at most one request of the other side. The longest wait in the
table holds for that request with ``sch_req_ready`` high at least every second
cycle (Chambal-IECC specification, section Request arbiter). Grants read only
the turn register and their own side's inputs, which keeps the other side's
logic off the grant paths. Reads are never granted in two cycles running,
which the read contexts rely on (the free index is found a cycle ahead).

Old-line reads and snapshot-stage reads alternate while both wait, and so do
MWQ and ELB heads. Two registers hold the choice (``data_first``,
``elb_first``). Each is set when the other source is granted while its own
waits, and cleared when its own source is granted or no longer waits. The two
sources never hold the same line (the read pick and the write admission keep
them apart), so either order keeps the line order.

Tags and ordering IDs on ``sch_req``:

===============  ==============  ==================  ================
Request          tag[7:6]        tag[5:0]            ordering ID
===============  ==============  ==================  ================
AXI read         00              read context        ARID[3:0]
old-line read    01              tracker entry       entry[3:0]
fill             10              fill slot           slot
writes           00              0                   0
===============  ==============  ==================  ================

The write data mover keeps granted writes in a two-entry queue and moves their
two beats into the ``sch_wd`` skid. The first beat of a write is taken only
once its request has been taken by the scheduler (the same cycle counts, as
the beat appears a cycle later).

Write path
----------

The W buffer holds 8 beats (a head register plus seven entries) with the
strobes already reduced to all-set and any-set flags, a per-word poison bit
from the byte parity check and a flag for a strobe or last parity error.
Each beat that arrives is written into
the entry at the buffer's write index even when it goes straight to the head
register (the entry is free then), so the entries' clock gates follow the
arriving beat and not the consumer's pop, and the write index moves only for
a beat that stays in the buffer. The W consumer works on the head record:

* a local record drains its beats; ``wlast`` is compared with the beat count
  and a disagreement is logged as an unsupported burst (unit 1);
* a two-beat record stages its first beat and decides at the second; a WRAP
  burst that starts at the upper beat sends bytes 32 to 63 first, so its
  beats are swapped;
* full protected lines and unprotected lines with any strobe go to the ELB
  raw and are encoded in place; partial protected lines go to the tracker;
  unprotected lines without strobes are dropped.

The B response is queued when the last record of the burst has taken its
beats, which is after every line of the burst is in the write queue in
sequence order; it is SLVERR if any line of the burst was local.

W parity and ``wlast`` events are raised when the consumer takes the beat,
because only there is the beat matched to its line, and ``u_axi`` registers
them with their line once before the log. The translator passes the
number of the matching region entry (3 bits, inside the lockstep compare)
with each line, and the write record keeps it in its beat count field, which
only a local record uses. The AXI line of the beat is
the entry's AXI base above the region size and the record's DRAM line below
it, as both bases are aligned to the size. A local record holds its AXI line
in place of the DRAM line, so it needs no entry. The burst's first line, for
a misplaced ``wlast``, is that line less the records of the burst already
taken, in the low six bits, as a burst never leaves its 4 KB page.

The encoder input register has two sources: a merged beat from the tracker,
which cannot wait, and the next raw ELB beat. ELB lines (5 entries) go
raw, encoded, granted and free; the check word of a line is complete when
both beats are encoded. Each entry has a clock gate for its fields and one
per beat of data. A word with a W byte-parity error is written with
check byte ``encode ^ 0x03``. Data injection flips BIT0 and BIT1 of the next
encoded beat.

Read return pipeline
--------------------

Cycle 0 is the handshake on ``sch_rd``.

=====  ===================  =========================================================
Cycle  Register             Work
=====  ===================  =========================================================
0      east input flop      data, tag, beat, parity; one-hot tag select (bit 63 - *e*
                            for an old-line tag); tag and beat parity check
1      decoder input        context selected by the one-hot tag, byte parity check;
                            fill beats go to the cache instead
2      syndrome             in ``u_main``; snapshot parity and data parity per word
3      correction, poison   corrected data from ``u_main``; poison and ECC events;
                            merged beats go to the encoder input instead
4      west transit         R beat, dropped if the burst did not ask for it
5      R output register    ``axi_rvalid`` (six register stages, DR-13)
=====  ===================  =========================================================

A context is allocated at the read grant and freed at the lookup of its
second beat. It holds ID, beats, first beat, last line, protect bit, line
address and the 64-bit check word with its 8 parity bits (115 bits, 64
entries). The free index is found a cycle ahead and is not offered in the
cycle after an allocation. The context fields share a clock gate opened in
allocation cycles. Each row has its own clock gate, since the kit has no
flop with a load enable. Contexts 32 to 63 also hold the check words of the
tracker entries (section Release 1.1) and have a second gate for the check
group.

The R queue holds 9 beats including the output register. ``sch_rd_ready`` is
a flop that is high while at least 8 entries are free, which covers the
five beats in the pipeline and the ready delay, so ``sch_rd_ready`` falls only
when ``axi_rready`` holds the queue. As in the W buffer, each beat is written
into the entry at the write index, and the index moves only for a beat that
does not go straight to the output register, so ``axi_rready`` does not reach
the entries' clock gates.

A failed read is answered in ``u_read``: it waits at the snapshot stage until
no context is live and the pipeline is empty, then its beats are pushed with
SLVERR and zero data while no data read is granted. Reads of any ID that
follow it wait too, which keeps ARID order with no per-ID state.

Merge tracker
-------------

``TRACKER_ENTRIES`` entries (32) hold line, set, way, word, beats with new
data, state and MWQ index. The check-word snapshot with its parity is held
in read context 63 - *e* of entry *e* (section Release 1.1). Merge
data and byte-enable rows are addressed by entry; a quarter row holds 16
byte enables, their parity and one parity bit per 32 data bits, and a word
that arrived with a byte-parity error is stored with wrong data parity so
the merge poisons it.

Life of an entry:

1. Allocated at admission; the new bytes go through a two-beat staging
   register into the merge memories. A second partial line of the same line
   joins the entry while its old data has not started to return, if the two
   lines write different beats (DR-6).
2. The old-line read is requested at once, with or without the check word.
   Its snapshot is read from the bank in the grant cycle; if the word was not
   present, the entry takes its snapshot later, as soon as the word is
   present. This lets the fill of a cold check line and the old-line read
   overlap.
3. At the first old beat the entry reserves an MWQ entry. With no free MWQ
   entry, or no snapshot yet, both beats are dropped and the read is sent
   again.
4. The second old beat frees the entry in its input-flop cycle; a new line
   may take the entry in that same cycle.
5. At the correction stage each byte takes the new byte where its enable is
   set, else the corrected old byte. An old word that was uncorrectable, had
   bad snapshot parity or a data parity error, and is not wholly overwritten,
   keeps its poison (DR-7); the encoder output then gets ``^ 0x03`` and the
   event is logged (unit 8, type 9).
6. The MWQ head is granted in the cycle its second beat leaves the encoders.

A join that arrives while the staging register still holds it when the old
beat reads the row is forwarded from staging.

Loop budget (DR-5), with a 120-cycle round trip between the east ports: grant
in cycle g, request on the port in g+1, old beats at the input flop in g+122
and g+123, entry free and taken again in g+123, next grant in g+124. Waiting
for the read turn adds up to two cycles, so an entry turns over every 124 to
126 cycles, which is 3.9 cycles per partial line with 32 entries.

Old-line reads are paced by a token bucket (one token every three cycles, two
at most), so merged lines cannot arrive faster than the four-entry MWQ drains
even when entries were allocated in a burst; without it a burst of returns
overflowed the MWQ and each replay cost a round trip.

Lockstep group
--------------

``lockstep_core`` holds the translator (two stages), four encoders (one stage,
output registered) and four decoders (syndrome registered, correction
combinational) with no stall and no state beyond pipeline registers. Outputs
are forced to zero without their valid, so unreset data registers can never
differ between the copies. The inputs of ``u_main`` are registers in their
units: the line register (``u_axi``), the encoder input register
(``u_write``) and the decoder input register (``u_read``).

``u_compare`` delays 598 input bits (translator 32, encoder 258, decoder 291,
injection 17) by two cycles into ``u_check`` and compares 656 output bits
(translator 70, encoder 289, decoder 297). The main outputs are delayed by two
registers. Translator and encoder outputs leave both copies from registers,
so they are compared straight from the second delay register and the
checker's output registers. The decoder outputs come from the correction
logic and are registered once more on each side before the compare (297 side
registers per side). The injection enables travel with their transfer:
``u_main`` gets its own enables, while the delayed vector carries the
checker's enables in their place. The region table goes to both copies
directly; ``translate_idle`` is low from a line entering the
line register until five cycles later, which covers both translator stages
of both copies, and the splitter stops while ``table_hold`` is high.

Report latency: the mismatch flop is set 4 cycles (translator, encoder) or 5
cycles (decoder) after the main copy's output, the FAULT_STATUS bit one cycle
later and ``fault_lockstep`` one cycle after that. Measured from the affected
transfer's port handshake this was 0 to 4 cycles (write data 1 to 2, read
check path 4, address 0), against the limit of 6.

Error events
------------

========  ==================  ==========================================  ================
Unit      Source              Types                                       FAULT_STATUS
========  ==================  ==========================================  ================
1         u_axi               1 AW/AR/W parity, 8 unsupported or WLAST    PARITY,
                                                                          UNSUPPORTED
2         u_sched             1 tag, beat or data byte parity on sch_rd   PARITY
4         u_sched             4 decode, 6 region-table parity             DECODE,
                                                                          TABLE_PARITY
5         u_read              2 correctable, 3 uncorrectable, 5 snapshot  CORR, UNCORR,
                              parity (data and old-line beats)            CACHE_PARITY
6         u_write             none (its input errors are unit 1's)
7         u_cache             5 tag, write-back or refetched snapshot     CACHE_PARITY
                              parity
8         u_tracker           9 poison written back                       UNCORR
9         u_compare           7 lockstep mismatch                         LOCKSTEP
========  ==================  ==========================================  ================

Each unit raises one event per cycle. ``u_read`` sends a second event of the
same type a cycle later when two words of one beat share it, so the log marks
the repeat.

Sizes
-----

Synthesis of the full design, RVT slow-corner cells, 0.909 ns: 127,845 cells
(209 of them clock gates), 40,402 flops, 30,915 um2 of cells, met by the
synthesis estimate with 25 ps to spare. The worst path runs from the lookup
stage index through the issue select to the cache's stage A word register.
With the current constraints the previous RTL missed by 104 ps (135,359
cells, 41,098 flops), on the paths from ``axi_rready`` and ``axi_bready``
through the output select into the parity flops. Those parities are now
formed on both sources ahead of the select, and the mover's end-of-write
signal no longer carries the ``sch_req_ready`` term that only matters for a
first beat. The margin is small: earlier versions of these changes moved the
worst path between the mover, the issue select and the address readies, and
missed by 4 to 56 ps.

Most of the cell saving comes from clock gates in place of enable muxes: the
tracker's check-word copies have one gate per entry, the write-record
positions one each, and the tracker's staging register, the W head register
and the first-beat staging register one gate each. With a gate on the cache's
write-back buffer, the stream and ordering runs failed the DRAM check after
the flush when started from random register contents. The cause is not found,
so that buffer keeps its enable.

================  ======  ============================================================
Unit              Flops   Largest contents
================  ======  ============================================================
u_read            8,580   contexts 64 x 115, pipeline 4 x 256
u_tracker         7,770   entries 32 x 125, MWQ 4 x 620, staging and merge pipeline
u_axi             5,895   R queue 9 x 271, W buffer 8 x 295, address queue 6 x 59
u_sched           4,782   pending 8 x 95, read queue 16 x 72, write queue 16 x 72, skids
u_write           4,083   ELB 5 x 690, first-beat staging, encoder input
u_cache           3,331   valid, dirty, PLRU, 16 slots, write-back buffer, fill register
u_compare         3,118   input delay 2 x 598, output delay 2 x 653, decoder sides 2 x 297
u_safety          1,377   registers, log, region table
u_main, u_check   1,462   pipeline registers of the two copies
================  ======  ============================================================

The table gives release 1.0. Release 1.1 takes ``u_tracker`` to 5,467 flops
and leaves every other unit as it is (section Release 1.1). The repairs
after it add 71 flops, 10 of them the units' copies of the core reset in the
top.

This is about 1.8 times the flops and 2.5 times the cells of the plan's
estimate (Chambal-IECC architecture, section Size estimate). The difference
is storage and compare logic that the plan does not count: the R queue that
lets ``sch_rd_ready`` stay high, the ELB and MWQ line buffers that keep both
links busy, the tracker's check-word snapshots, and the same-line and
pinned-way compares over 32 tracker entries. The floorplan and the entry
count must be set from this synthesis, not from the plan.

Decisions left open by the architecture
---------------------------------------

* AW and AR share one order queue, so translation order is handshake order.
  Their readies keep the lines taken in each direction within a few lines of
  each other while both channels are valid.
* Sequence numbers order lines; writes are checked once, at admission, and
  reads at the pick stage. A write record waits behind an older read of its
  line.
* Lookups replay after a retry or an allocation instead of stalling; retries
  are victim match, no free slot, all ways pinned, and busy write-back buffer.
* Queued reads and write records pin their ways, as do tracker, ELB and MWQ
  lines and fill slots.
* A cold stream of lookups prefetches the check line six ahead once it has
  stepped through four check lines in a row, and only within the check area
  of a protected region.
* A snapshot is read two cycles or more before the grant, so a clean line
  with bad parity can be refetched before the read leaves; the dirty bit is
  taken a cycle later, so a line that turned dirty is not refetched.
* Tracker old-line reads take their snapshot at grant, or later if the word
  is missing, into the read context that their entry owns.
* Joins are allowed for disjoint beats only, because the merge rows have no
  write mask.
* Failed reads are answered locally once every earlier read has returned.
* Ordering IDs: ARID[3:0] for AXI reads, entry or slot number otherwise.
* The LOG_ADDR of ECC and merge events is the DRAM data line; of decode and
  burst errors the AXI line. W-channel events log the AXI line of the beat,
  or for a misplaced ``wlast`` the burst's first line, formed again from the
  region table when the beat is taken.
* Fill beats with byte parity errors are stored with the received parity,
  so the snapshot check catches them.
* A tag with bad parity is not a hit and its line is dropped without a
  write-back when evicted; a line with a live slot is taken as a hit even
  then.

Figures
-------

Measured with the top-level testbench in Verilator: every run passes.

=========================  =========  ==========================
Figure                     Measured   Limit
=========================  =========  ==========================
read_gbytes_per_s          35.2       35.2
write_gbytes_per_s         35.2       35.2
partial_cycles_per_line    3.875      4.0
read_latency_cycles        6          6
lockstep_report_cycles     4          6
read_stream_gbytes_per_s   27.5       25.0 (30.3 is the aim)
write_stream_gbytes_per_s  27.6       25.0 (30.3 is the aim)
=========================  =========  ==========================

The workload run moves 4,096 read and 4,096 write beats in its 4,096-cycle
window, so both links run at one beat per cycle. With testbench seeds 2 to 6
the run moved the same, apart from seed 5 (4,094 read beats).

Open points
-----------

* Size is above the plan's and must come down before layout. The largest
  savings are to hold the ELB and MWQ lines in the unused upper half of the
  merge memories and to shrink the compares over the 32 tracker entries
  (the snapshots moved into the read contexts in release 1.1). The
  memory move needs a port schedule for the old-beat reads, the merged-beat
  writes and the write data mover, which then reads a cycle ahead.
* The synthesis margin at 909 ps is 25 ps, which small changes have moved by
  up to 80 ps (see Sizes).
* The random run with testbench seed 2 passed only by timing while runs
  ended a fixed quiet time after the last request. When a burst of old-line
  returns finds the four-entry MWQ full, the read is replayed, and a replay
  among the last partial writes of a run puts the merged write well after
  the last request. The testbench now ends every run only when DRAM holds
  every answered write, and the random run passes with seeds 1 to 14
  whatever the timing: with its quiet time cut from 48 cycles to one, 8 of
  these seeds (seed 2 among them) find DRAM short of a merged write at the
  first comparison and still pass. A deeper MWQ, cheap once it lives in the
  merge memories, removes these replays.
* Cold streams reach 27.5 GB/s against the aim of 30.3, and the lookup port
  now limits them. For 512 bytes each way a stream takes 16 lookups, two
  cycles for the prefetch and three for the write's allocation, about 21
  lookup cycles against 18 on each link. The aim needs an allocation to
  cost about one lookup cycle. We tried letting the lookup in stage B go on
  past a demand allocation as well, with a lookup of the allocated line
  taking the new way. That saved one lookup cycle per write check line and
  gave about 0.7 GB/s more, but the random run with seed 1 then failed: an
  old-line read replayed among its last partial writes put the merged write
  after the testbench's idle point (the case of seed 2 above). That change is
  not in.
* Partial writes to cold check lines have no figure of their own. The
  partial run started without its warm-up reads (a local change to the
  testbench) gives 5.67 cycles per line over the figure's lines, 6.67 without
  the prefetch. Over lines 96 to 191, where the prefetch runs ahead and the
  lines held up by the first misses drain, it gives 2.97 (5.90 without). The
  first check lines of a run still miss, and their old-line beats often
  arrive before the late snapshot is taken and are read again.
* The old-line read pacing and the MWQ depth are tuned for the 32-byte
  consecutive case; a scheduler that holds ``sch_req_ready`` low for long
  makes merged lines replay, which is slow but correct.
* A flush started with no write traffic ends within 256 + (*D* + 1) (11 + *E*)
  cycles while reads go on, where *D* is the number of dirty lines at its
  start and *E* the longest extra wait of one write-back. The walk spends a
  cycle on every line. A dirty line first waits for the write-back before it,
  which takes at most 6 cycles (victim read, capture, a grant within two
  cycles of the write turn and two data beats). The pause then empties the
  lookup stages in at most 4 cycles, and the flush read takes one more. After
  the walk the last write-back still has to leave: its last beat is taken on
  ``sch_wd`` at most 7 + *E* cycles after its flush read, and the flush ends
  two cycles later. *E*
  counts the fill beats that delay a victim read and the cycles in which
  ``sch_req_ready`` or ``sch_wd_ready`` is low while a write-back waits. A
  read miss that evicts a dirty line adds a write-back but takes the line
  from the walk, so *D* bounds the write-backs. Two terms come on top: slots
  of full writes that still wait for marks at the start hold the walk for up
  to one fill round trip, and each refetch that reads its tag first costs two
  cycles. Beside warm reads of one line every two cycles with every ready
  high, 64 dirty lines took 642 cycles (bound 971) and 256 took 2,562 (bound
  3,083).

Release 1.1: snapshots in the read contexts
-------------------------------------------

Release 1.1 takes the tracker's check-word snapshots into the read contexts,
one of the changes that the Chambal-IECC area recovery for release 1.1
recommends (section Recommendation). Ports, tags, ordering IDs and everything
else visible at the ports stay as the Chambal-IECC interface specifies, and
every bench figure comes out exactly as in release 1.0.

The study's other change, tracker compares on set, way, word and protect bit
in place of the 30-bit line, was designed and measured (a saving of about
214 um2 in the study's synthesized variant, about 170 um2 once the alias
scan that it needs is paid for) and is deferred. Its exactness rests on way pinning and on
three extra rules: a retry for bad tag parity on a pinned way, a drain of the
block before a region-table write takes effect, and a serialized mode for
regions that share DRAM. A fault in any of them reorders a line silently,
and the drain makes a region write under partial traffic wait for every
accepted partial line. We judged that risk too high for the saving.

Snapshots in the read contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tracker entry has a context of its own: entry *e* uses context 63 - *e*.
The tag of an old-line read stays ``{01, 0, e}`` and its ordering ID stays
``e[3:0]``, so the merge memories are still addressed straight from
``rd_tag[5:0]`` at the input flop.

The input flop decodes the tag into the one-hot ``rd_select`` as before, but
for an old-line tag it decodes ``~rd_tag[5:0]``, so bit 63 - *e* is set. The
context lookup at the decoder input is then the same 64-way AND-OR for AXI
and old beats, and the two-way choice between the tracker's check word and
the context's goes away. The tracker reads bit 63 - *e* for entry *e*, which
is wiring only. The inversion sits on the input side of the flop, in front
of the decode. We first built the select at the decoder input (bit *c* of
the top half also taken when the beat is old and bit 63 - *c* is set). The
synthesis estimate then missed the clock by 65 ps, against 35 ps with the
inversion at the input flop and 40 ps for release 1.0.

The order 63 - *e* is chosen because AXI reads take the lowest free context
and the tracker takes its lowest free entry, so the two meet last. The
mapping needs ``TRACKER_ENTRIES`` of 32 or fewer, and the specification now
allows 16 to 32. The top level stops elaboration with a fatal error outside
that range.

Context use
^^^^^^^^^^^

``context_live`` keeps counting AXI reads only. A tracker read never sets it
and never releases it, and the tracker's own ``entry_seen`` marks its second
beat, as before. A context row of the top half (contexts 32 to 63) has two
clock gates, one for the fields and one for the check group (check word and
parity, 72 bits). Contexts 0 to 31 keep the single gate.

=================  ==================  ====================================================
Event              Cycle               Written into context 63 - *e*
=================  ==================  ====================================================
old-line read      grant cycle *g*     fields: ID ``{01, 0, e}``, beats 11, first 0, last
grant                                  0, protected 1, line = old line
check word at      *g* + 1, the        check group, from the bank output, only when the
grant              capture cycle       word was present at *g*; ``entry_snapped[e]`` is set
                                       at the same edge
late snapshot      *s* + 1 for a       check group as above, ``entry_snapped[e]`` set at
                   snapshot grant *s*  the same edge
AXI read grant     grant cycle         fields and check group from the snapshot stage
=================  ==================  ====================================================

The fields use the allocation bus that AXI reads already use. A tracker read
grant and an AXI read grant never fall in one cycle, so ``u_sched`` chooses
the source and the row index (``context_free_index`` for an AXI read,
63 - *e* for an old-line read). It chooses from the request side, before the
grant: when no fill waits and the old-line read is ready and goes first, an
AXI read cannot be granted in that cycle.

The check group has its own write enable per row. It opens for an AXI grant
of the row, or when the tracker's ``snapshot_capture`` and
``snapshot_present`` flops are set and ``snapshot_entry`` is 63 - row, the
same condition that sets ``entry_snapped``. Its data is the bank output
whenever ``snapshot_capture`` is set, else the snapshot stage's word. The
fields keep the grant's row index. A late snapshot of entry *b* and an
old-line read grant of entry *a* in the next cycle therefore write two
different rows through separate enables, and neither write is lost.

No data read is granted in a cycle with ``snapshot_capture`` set, so the
check inputs have one source in every cycle. Only the grant is held:
``read_waiting`` is unchanged, so reads keep the turn and the AXI read is
granted in the next cycle in which the arbiter can. After an old-line read
grant the next cycle is a write turn anyway, so the rule only costs a read
grant in the cycle after a late snapshot, which happens for cold check
lines only. The arbiter's wait bound in the specification (section Request
arbiter) counts these cycles.

The check word and ``entry_snapped`` become valid at exactly the edge at
which release 1.0 wrote ``entry_check``. A beat at the input flop in that
cycle still reads the old context contents and sees ``entry_snapped`` low,
so it is dropped and read again, as before. A later snapshot edge would turn
some kept old beats of the cold partial run into replays and move its
figure.

Old beats at the decoder input
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* An old beat is decoded as protected from its tag kind, as in release 1.0,
  and not from the context's protect bit.
* The check word, its parity and the line of an event come from the
  context.
* Beats that the tracker drops (no snapshot yet, or the MWQ full) are not
  decoded, as before.

Context pressure
^^^^^^^^^^^^^^^^

An allocated entry reserves its context for its whole life:

* The free vector of the AXI allocation is ``~context_live`` with bit
  63 - *e* also cleared for every entry with ``tracker_item_valid[e]``. It
  stays computed a cycle ahead from registers.
* An entry in WAIT is eligible for an old-line read only while
  ``context_live[63 - e]`` is low.
* The old-line read request needs ``!context_live[63 - e]`` of its
  candidate, a 32-to-1 select of flops by the candidate register. A read
  candidate whose context is live is dropped, with the same update of
  ``search_start`` as a dropped snapshot candidate, so the round-robin
  search moves on to the next entry.

An AXI read can hold context 63 - *e* only if it was granted before entry *e*
was allocated, or in the cycle of the allocation or the cycle after it,
because the offered index is computed a cycle ahead. We accept that window:
closing it would put the tracker's allocation on the data-read grant. An
old-line read thus waits for its context at most one AXI read life (grant to
second returning beat, about 123 cycles with the 120-cycle round trip), and
it never waits behind a newer AXI read.

AXI reads can use 64 - *k* contexts while *k* entries are allocated, and a
context lives from the grant to the lookup of the second beat, the round
trip *R* plus 3 cycles. Under a steady partial stream at its full rate (one
line every four cycles) the tracker holds (*R* + 8) / 4 entries, 32 at the
120-cycle round trip. The read side is granted at most every second cycle
and old-line reads take one of these grants every four cycles, so AXI reads
get at most one grant every four cycles (0.25 lines per cycle). The contexts allow (64 - *k*) /
(*R* + 3) lines per cycle, 32 / 123 = 0.26 at *R* = 120, so the arbiter and
not the contexts sets the read rate there, as in release 1.0. Beyond a
round trip of about 122 cycles the tracker stays full, old-line reads slow
to 32 / (*R* + 8) per cycle, and the contexts become the limit with
32 / (*R* + 3) lines per cycle (0.24 at *R* = 130, where the arbiter would
allow 0.27), against 64 / (*R* + 3) in release 1.0. The workload, stream and latency runs
have no partial writes, so their allocation is bit for bit as in release 1.0.

``make read-beside-partial`` measures these rates with reads offered in
every cycle. At the 120-cycle round trip both releases read 0.250 lines per
cycle beside a partial line every four cycles. Beyond it the derivation is
only half right. With partial lines offered every four cycles the tracker
cannot keep up, and the front end's address queue fills with write
addresses, so reads follow the partial rate in both releases (0.235 lines
per cycle on 1.1 and 0.241 on 1.0 at *R* = 130), and the contexts never bind.
With partial lines offered a little below the tracker's rate (every five
cycles at *R* = 130, every six at 160) the contexts bind as derived, within
1.2%, and release 1.1 reads 0.270 and 0.219 lines per cycle against 0.300
and 0.333 on release 1.0. An entry turns over in about *R* + 6 cycles on
release 1.1 and *R* + 4 on release 1.0, not *R* + 8.

Failed reads, repeats and flush
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A failed read waits for AXI contexts and AXI beats only: ``local_idle`` is
  ``!local_active``, no bit of ``context_live``, no AXI beat at the input
  flop (tag kind 00), and no AXI beat in stages 2 and 3 (``s2_tracker`` and
  ``s3_tracker`` low) or in stages 4 and 5. Old beats never reach stage 4,
  so they cannot overtake the SLVERR beats. In release 1.0 old beats in
  stages 1 to 3 also held a failed read off, and a partial stream at the
  figure's rate keeps those stages busy, so a failed read could wait until
  the stream stopped.
* DISCARD (MWQ full or no snapshot at the first old beat): the entry stays
  allocated, so its context stays reserved. The repeated read writes the same
  fields again at its grant. ``entry_snapped`` is not cleared. The check
  group is written again only when the word is present at the grant, and it
  is the same word, because the line is pinned and no write of the line can
  be granted while the entry is live.
* Flush and victim reads keep priority on the bank port (``bank_ok``), which
  delays old-line grants and late snapshots as before. A flush never writes
  a context.

Parity and poison
^^^^^^^^^^^^^^^^^

The context holds the 8 parity bits as read from the bank with the word, and
stage 2 checks them for old beats as it checked the tracker's copy. A flip
in the bank, on the bus or in the context row shows as a snapshot parity
error: the old words are poisoned unless wholly overwritten (DR-7), unit 5
logs type 5 and unit 8 logs type 9. Old-line reads are not refetched. AXI
reads keep their early snapshot, read at least two cycles before their grant
and checked before it, so SR-4 holds unchanged. The old-line snapshot is read
at or after the grant, and no write of its line can be granted while the
entry is live, so it cannot miss an older write's update.

Resets
^^^^^^

* ``rst_n`` mid-traffic clears the tracker state, ``entry_snapped``,
  ``context_live`` and ``snapshot_capture``. Context rows keep their old
  contents, which are never used: a tracker beat is decoded only with
  ``entry_snapped`` set, and that bit is set at the edge that writes the
  check group.
* ``apb_presetn`` does not reach the contexts or the tracker.

Registers
~~~~~~~~~

=============================  =======  ===========  ===============================================
Register                       Width    Change       Notes
=============================  =======  ===========  ===============================================
``entry_check``                32x64    removed      check words move to contexts 32 to 63
``entry_parity``               32x8     removed      with them, and their 32 clock gates
context rows 32 to 63          115      same width   a second clock gate for the check group
``snapshot_capture``           1        exported     holds a data-read grant in its cycle
``snapshot_entry``             6        exported     selects the row of the check group (was 5)
=============================  =======  ===========  ===============================================

Synthesis (``make synth``) of the RTL at commit adb6011 against release
1.0 (commit 6a55ca7), and of the repaired RTL that run 30 built (commit
0234599):

=====================  =========  =========  ==============  ================
Build                  Cells      Flops      Area (um2)      Estimate slack
=====================  =========  =========  ==============  ================
release 1.0            128,325    40,552     30,984          -40 ps
release 1.1            124,414    38,249     30,071          -35 ps
repairs (run 30)       125,812    38,320     30,206          -27 ps
=====================  =========  =========  ==============  ================

The cell counts and the areas include the 20 SRAMs. 3,911
cells, 2,303 flops and 913 um2 of synthesis area go, in line with the
study's 2,304 flops and about 920 um2 after layout. The number of clock gates
stays at 209, since the 32 gates of the tracker's check words come back as
the check-group gates of contexts 32 to 63. The latest path of the estimate
(``u_axi.aw_in_valid`` to ``u_axi.line_balance``) is outside the changed
logic.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model has a context record per context (owner: none, AXI read
or tracker entry, the owning request and the check-word version it holds).
Tracker entry *t* owns context ``NRD + t``, AXI reads take the highest open
context at their grant (so they meet the tracker's contexts first), and the
snapshot version of every read, old-line reads included, lives in the
context record. ``RULE_CONTEXT_RESERVE`` keeps an allocated entry's context
from AXI reads and makes its old-line read wait while an AXI read holds it.
The model passes with 5,779,053 states, and without the rule an old-line
read in flight loses its entry's context (``make model`` and ``make -C model
mutants`` at commit adb6011 with this model). The model
checks that a returning beat finds its context owned by its own request and
that a kept old beat decodes with the check-word version of its line. The
model still grants old-line reads only with the word held, so the late
snapshot is left to the testbench, as are the bounded waits, which the
budgeted model cannot express.

Testbench cases
~~~~~~~~~~~~~~~

Every bench run must pass with the figures of release 1.0: read and write
35.204 GB/s, partial 3.875 and cold partial 4.361 cycles per line, read
latency 6, lockstep report 4, streams 27.478 and 27.577 GB/s. These
assertions are written in the RTL and hold in every run:

* A1: at an old-line read grant of entry *e*, ``context_live[63 - e]`` is low;
* A2: an AXI allocation of context c >= 32 in cycle *t* only happens when
  entry 63 - c was FREE in cycle *t* - 1 (contexts whose entry does not
  exist are skipped);
* A3: for every kept old beat, the selected context has ID equal to
  ``rd_tag``, protect bit set, both beats, and line equal to the entry's line;
* A4: ``entry_snapped[e]`` rises only at an edge that writes the check group
  of context 63 - *e*;
* A5: no data-read grant in a cycle with ``snapshot_capture`` set, and the
  context source chosen ahead of the grant agrees with the grant.

Verilator compiles them into every bench run. Of the cases below, the late
snapshot case is covered in part by ``make context-pressure`` and ``make
read-context`` (an old-line read grant beside another entry's late snapshot,
an AXI read held for a capture, a capture without the word; see the
verification document). The others remain to be written outside the locked
testbench:

======================  ==========================================================  ==========================================
Case                    Stimulus                                                    Expected
======================  ==========================================================  ==========================================
starvation attempt      reads of warm lines at one line every two cycles on many    every partial write lands; every
                        ARIDs, with partial writes mixed in, steady and in bursts   old-line read granted within 260 cycles
                        of 32, for 20,000 cycles; also with the scheduler           of its allocation at the 120-cycle round
                        returning slowly                                            trip; A1, A2
late snapshot           partial writes to cold check lines, no warm-up, return      beats before the snapshot edge replayed,
                        latency swept so old beats land 0 to 4 cycles around the    after it merged; data exact; an AXI read
                        snapshot; an AXI read ready in the capture cycle;           granted one cycle later; A4, A5
                        a late snapshot followed by an old-line read grant
DISCARD replay          write grants held so the MWQ fills while old beats arrive   replays reuse tag and context; merged
                                                                                    data exact; no AXI read takes the context
failed read             decode-error read during partial writes at full rate        SLVERR beats within 300 cycles
flush                   CTRL.FLUSH during mixed reads and partial writes            flush ends; DRAM image exact
``rst_n``               core reset with entries in WAIT, READ with and without      clean restart; the four-state run stays
                        snapshot, RETURN and DISCARD, and contexts live             free of unknowns
======================  ==========================================================  ==========================================

Risks
~~~~~

* The bank output now drives the check inputs of 64 context rows, where it
  drove 32 tracker entries. If layout misses on it, a 72-bit register can
  hold the word and write it a cycle later, which costs 72 flops and may
  move the cold partial figure.
* A2 allows the two-cycle window described above, so the bound on an
  old-line read's wait rests on one AXI read life.
