Protocol models
===============

The merge tracker, the check-line cache and the east request arbiter
together decide the order in which requests to one line and one check line
take effect. We checked that protocol with two Murphi models before the RTL
was written. ``make model`` (or ``make -C model``) builds and runs both with
rumur, and ``make -C model mutants`` rebuilds each model once for every rule
listed below with that rule removed, and shows that the check it protects
then fails. Generated C, verifiers and logs go to ``build/model``.

The message model (``model/messages.m``) treats every unit action as one
atomic step: acceptance, lookup, grant, scheduler service, return. The
pipeline model (``model/pipeline.m``) has the same tables but runs them cycle
by cycle. Each unit acts at most once per cycle, reads and fills take turns
with writes and write-backs as in the RTL's arbiter, the snapshot is read
and the bank written in the grant cycle, and an allocation's tag write takes
the next lookup cycle. The arbiter, the lookup port and the context lookup
never idle while they have work, while the AXI master and the scheduler can
idle in any cycle.

The pipeline model also has a record for each read context, with its owner
(none, an AXI read or a tracker entry), the owning request and the version
of the check word it holds. Tracker entry *t* owns context ``NRD + t``, as
entry *e* owns context 63 - *e* in the RTL. An AXI read takes the highest
open context at its grant, so it meets the tracker's contexts first, and the
snapshot of every read, old-line reads included, is written into the
context record. The old-line read still leaves only with its check word
held, so the late snapshot is not modelled.

A third build, ``pipeline_prefetch``, is the pipeline model with ``PREFETCH``
set. The cache may then take the lookup port in any cycle for a check line
that is not held, and allocate a slot that wants its fill as a read's miss
does. It never takes the way of a request that has looked up, because the
design pins those ways. The build runs two AXI requests, since with three the
liveness proof had not ended after five minutes.

Sizes
-----

Both models use the smallest configuration in which requests collide.

=======================  =====  ==================================================
Item                     Size   Note
=======================  =====  ==================================================
data lines               3      L0 and L1 share check line C0, L2 is in C1
check lines              2      both map to the one modelled set
check words per line     2      C1's second word is never written
ways                     1      every miss to the set evicts
accepted requests        4      reads, full writes and tracker entries together
read contexts            2      two AXI IDs; the pipeline model adds one for each
                                tracker entry
tracker entries          2
full writes waiting      1
fill slots               2
scheduler queue          3
read data link           2      one FIFO for data and fill returns
AXI requests per run     3      joins included, 2 in the prefetch build
data versions            4      counted modulo 4
=======================  =====  ==================================================

Three AXI requests per run are enough for every failing case below, and four
made the liveness proof run past five minutes.

Scheduler and environment
-------------------------

The scheduler model holds granted requests in a queue and serves any one of
them whose line address has no older request in the queue, and any read
whose ordering ID has no older read in the queue. Fills use an ordering ID
of their own, and so do tracker reads. A served write updates the modelled
DRAM at once, and a served read copies the DRAM contents into the read data
link in that step. This returns fills and data in every order that the
integration rules allow, which covers the adversarial order of DR-3 (Design
review of the architecture plan, DR-3).

The AXI master issues reads, full writes (a burst covering the whole line)
and partial writes to any of the three lines. W data for writes arrives in
AW order, at any later time. A line is one return beat in the models.

Checks
------

=====================  ====================================================================
Property               How it is checked
=====================  ====================================================================
ownership              A check word is only written into a way whose tag is the word's
                       check line. At most one way holds each check line, and at most one
                       fill slot names each way.
data                   The check word a returning beat is decoded with has the same
                       version as the data. A read returns the version of the last write
                       accepted before it, and a tracker read returns the version that
                       its merge expects. A clean, filled line equals the DRAM check line.
order                  Each request carries a sequence number for its line at acceptance,
                       and leaves the request link with the next number. Reads of one
                       AXI ID return in acceptance order.
deadlock               From every reachable state a state with no request, no fill slot
                       other than a marking one, and empty queues can be reached
                       (a rumur liveness property).
unexpected message     A return whose context, tracker entry or fill slot is not waiting
                       for it fails an assertion.
context                A returning beat finds its context owned by its own request, and
                       an old-line read in flight owns its entry's context (pipeline
                       model).
=====================  ====================================================================

Rules under test
----------------

Each rule is a constant in the model, and ``make -C model mutants`` sets it
to false in a copy.

======================  =======================================================  =========================
Constant                Rule                                                     Source
======================  =======================================================  =========================
RULE_PIN_TRACKER        a live tracker entry pins its way                        DR-1
RULE_HOLD_CHECK         a read is granted only with its check word held          DR-3
RULE_VICTIM_HOLD        a lookup that matches a victim waits for its write-back  DR-9
RULE_COMPARE_FULL       the same-line compare covers full writes waiting for W   DR-14
RULE_WRITE_AT_GRANT     the check word is written in the grant cycle             DR-2 (pipeline only)
RULE_COMPARE_READS      later requests also wait for reads still queued          found by the model
RULE_JOIN_CLOSE         a join closes when a later request to the line arrives   found by the model
RULE_READ_ID_ORDER      reads of one AXI ID are granted in acceptance order      found by the model
RULE_TRACKER_OLDEST     a tracker entry looks up only once oldest on its line    found by the model
RULE_CONTEXT_RESERVE    an entry's context is kept from AXI reads, and its       release 1.1 (pipeline only)
                        old-line read waits while an AXI read holds it
======================  =======================================================  =========================

Results
-------

All three builds pass with every rule in place. Run times are wall-clock
with four threads on a loaded machine, and include rumur's liveness proof.
The pipeline figures are those of the release 1.1 model with the context
records.

=================  =========  ==========  ========
Model              States     Rules       Time (s)
=================  =========  ==========  ========
messages           736,332    2,103,518   18
pipeline           5,779,053  11,992,678  172
pipeline_prefetch  333,400    649,098     7
=================  =========  ==========  ========

With one rule removed, each model fails as follows. The whole
``make -C model check mutants`` run takes about ten minutes.

======================  =====================================================  =====================================================
Rule removed            messages                                               pipeline
======================  =====================================================  =====================================================
RULE_PIN_TRACKER        check word written into a way of another check line    same
RULE_HOLD_CHECK         check word of another data version                     not run
RULE_VICTIM_HOLD        clean filled line differs from DRAM                    same
RULE_COMPARE_FULL       old-line read leaves ahead of an older request         same
RULE_WRITE_AT_GRANT     not modelled                                           check word of another data version
RULE_COMPARE_READS      full write leaves ahead of an older request            not run
RULE_JOIN_CLOSE         read returns a data version out of order               same
RULE_READ_ID_ORDER      reads of one ID return out of order                    not run
RULE_TRACKER_OLDEST     liveness violated (deadlock)                           same
RULE_CONTEXT_RESERVE    not modelled                                           an old-line read in flight loses its entry's context
======================  =====================================================  =====================================================

In the prefetch build, removing RULE_VICTIM_HOLD fails with a clean filled
line that differs from DRAM, and so does removing the victim hold from the
prefetch rule alone (a prefetch then fetches a line whose newer words still
wait in the write-back buffer).

Each removed rule gives the counterexample in
``build/model/MODEL.no_RULE.log``. The scenarios are written out as directed
tests in the model counterexamples document.

What the modelling found
------------------------

- A write accepted after a read to the same line must wait for that read's
  grant, also while the read waits in the AR queue for its fill. The
  architecture names full writes and tracker entries as what the same-line
  compare covers (Chambal-IECC architecture, section Ordering). It must
  cover queued reads too, or a full write overtakes
  an older read whose fill is slow, and the read returns the newer data.
- A partial write may join a live tracker entry only while no other request
  to the line has been accepted since the entry. Otherwise a read accepted
  between the entry and the joining write returns the joined bytes, which
  it must not see. A join therefore closes when the old data starts to
  return or when any later request to the line is accepted, whichever comes
  first.
- Reads of one AXI ID must be granted in acceptance order, because the read
  path does not reorder returns. A younger read that hits cannot pass an
  older one that waits for its fill.
- A tracker entry that pins its way while it still waits behind an older
  request to its line can deadlock. The cycle is an older read of ID A
  missing into the set, whose ways are all pinned by tracker entries, each
  waiting behind a read to its own line, which waits behind the first read
  because of its ID. A tracker entry therefore does its lookup, and pins its
  way, only when no older request to its line remains. With four ways the
  cycle needs four such entries, which the 32-entry tracker allows.
- A marking fill slot (full writes only, no fill issued) can stay live for
  as long as no read needs an unmarked word and no lookup needs its way. It
  then holds a slot and pins a way. This is no deadlock, because a waiting
  lookup makes every marking slot issue its fill, but the flush command
  must do the same before it reports completion.

Decisions on open points
------------------------

The architecture leaves these open. The models implement the choice given
here, and the interface description should state it.

- A read and a write accepted in the same cycle (AR and AW both handshake)
  are ordered write first. The read returns the written data.
- Queued reads and full writes that hit do not pin their way. An eviction of
  that way sends them back to lookup, where they may miss and fetch again.
  Pinning them as well deadlocks with in-order grant of one AXI ID.
- A fill slot pins its way only while its fill is outstanding or words are
  still being marked. A slot that only holds a victim for its write-back
  does not pin, because the victim's words were read out at eviction. This
  leaves the victim-hold rule as the only protection against DR-9, which
  the mutant then shows.
- A lookup that matches a victim whose write-back has not been granted
  waits, and retries each cycle. It neither hits on the victim's held words
  nor allocates.
- A partial write joins the entry for its line while the entry's old data
  has not started to return and no other request to the line has been
  accepted after the entry. A joined write adds one pending W transfer to
  the entry, and the merged write waits for all of them.
- A marking slot issues its fill when a read needs one of its unmarked words
  or when any lookup waits for a way or a slot.
- A return for a context, tracker entry or slot that is not waiting for it
  is an error, not a case to be handled.

Left out
--------

- Byte parity, the parity refetch of a clean line and poison. A parity
  error would only add a refetch before grant, which the model covers as an
  ordinary fill.
- The two beats of a line, WRAP order and the beat index. A line returns as
  one beat.
- Burst splitting, B responses and decode errors.
- Full-line bursts with some strobes clear. We assume they become partial
  writes when their data arrives, which is not modelled.
- Pseudo-LRU. The victim is any unpinned way.
- More than one set, more than one way, and more than three AXI requests per
  run.
- Bank port conflicts between fills, snapshots and bank writes. The pipeline
  model grants one request per cycle and does not count bank ports, so the
  rule that keeps snapshot reads out of cycles in which a write can be
  granted is not modelled.
- The lockstep copy and the APB registers.
- Livelock. Rumur proves that quiescence can be reached, not that it is
  reached under fair scheduling, so an eviction ping-pong between two
  queued requests is not excluded.
