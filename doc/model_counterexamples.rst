Model counterexamples
=====================

Each scenario below is a counterexample that the protocol models produced
when one ordering rule was removed (``make -C model mutants``), written so
that it can be run as a directed test against the RTL. In every test the
named rule holds, so the failure shown must not occur. Lines L0 and L1 share
one check line C0 (words 0 and 1), and L2 lies in check line C1, which maps
to the same cache set. On the RTL, C0 and C1 cover data 32 KB apart in one
protected region, and the set must be filled with four other pinned or
recently used check lines so that one more miss evicts, because the models
have one way where the RTL has four. The scheduler model must be able to
hold a request and serve a later one to another address first.

1. Tracker way evicted under a partial write (DR-1)
---------------------------------------------------

Rule removed: a live tracker entry pins its way. Both models.

#. Read R of L2 (ID 0) is accepted. Partial write P of L0 is accepted, with
   its W data.
#. P misses C0, allocates the way and fetches C0. The fill returns.
#. P's old-line read is granted and leaves.
#. R's lookup misses C1 and evicts C0 from the way that P still names.
#. P's old data returns and P merges.
#. P's merged write is granted and writes its check word into the way,
   which now holds C1.

Expected with the rule: R waits for its lookup until P's merged write has
been granted. The scoreboard sees L0's check word in C0, and a later read of
L0 returns P's data with no ECC event.

2. Snapshot before the write's bank update (DR-2)
-------------------------------------------------

Rule removed: the check word is written to its bank in the write's grant
cycle (written two cycles later instead). Pipeline model.

#. In one cycle, a full write W of L2 (AW) and a read R of L2 (AR) are
   accepted. W is ordered first.
#. R misses C1. The fill is granted and returns.
#. W's data arrives. W is granted and leaves. Its bank write is still
   pending.
#. R is granted in the next cycle and snapshots the old check word.
#. The scheduler serves W and then R, so R returns W's data, decoded with
   the old check word.

Expected with the rule: R decodes W's data with W's check word, and no
correctable or uncorrectable event is logged. Run the same test with the
read accepted one cycle before and one cycle after the write as well.

3. Read granted before its check word is held (DR-3)
----------------------------------------------------

Rule removed: a read is granted only with its check word held. Message
model.

#. Read R0 of L1 (ID 0), full write W of L1, and read R2 of L1 (ID 1) are
   accepted in that order.
#. R0 misses C0 and issues the fill. W hits the allocated way.
#. R0 is granted before the fill returns and leaves without a snapshot.
#. W's data arrives and W is granted, marking word 1 of C0.
#. The scheduler returns R0's data (the version before W). R0's beat takes
   the check word it finds at context lookup, which is now W's.

With the fill returned after R0's data on the one read link, the same start
deadlocks instead (R0's beat waits for a fill that is behind it). Expected
with the rule: R0 leaves only after the fill has returned, with a snapshot
of the old word, and returns the old data with no ECC event. Run it with
the scheduler holding the fill return behind every data return.

4. Refetch overtakes a victim's write-back (DR-9)
-------------------------------------------------

Rule removed: a lookup that matches a victim waits for its write-back to be
granted. Both models.

#. Read R0 of L0 (ID 1), read R1 of L2 (ID 0) and full write W of L1 are
   accepted, and W's data arrives.
#. R0 misses C0 and issues its fill. W hits C0, is granted and makes C0
   dirty. The fill returns and fills word 0.
#. R1 misses C1 and evicts the dirty C0. C0's address and words are held
   for the write-back. C1 is fetched and filled.
#. R0 looks up again, misses C0, evicts C1 and issues a refetch of C0.
#. The refetch is granted, and the write-back after it.
   The scheduler serves them in that order, so the refetch returns C0
   without W's check word.

Expected with the rule: the refetch leaves only after the write-back, and a
read of L1 then returns W's data with no ECC event. On the RTL, hold the
write-back behind a saturated write data link (DR-9's test).

5. Old-line read overtakes a full write waiting for data (DR-14)
----------------------------------------------------------------

Rule removed: the same-line compare covers full writes still waiting for
their W data. Both models.

#. Read R of L0 (ID 1) is accepted. Full write W of L2 is accepted (AW
   only, data held back). Partial write P of L2 is accepted.
#. W misses C1 and allocates it with a marking slot. Because R waits for a
   way, the slot fetches C1.
#. P hits C1. The fill returns.
#. P's old-line read is granted and leaves ahead of W.

Expected with the rule: P's old-line read waits until W's data has arrived
and W has been granted. P then merges into W's data. Drive the AW and W
channels with W data delayed by at least 20 cycles.

6. Write overtakes a queued read to its line
--------------------------------------------

Rule removed: later writes also wait for older reads still in the AR queue.
Message model. Found while building the model. The architecture names only
full writes and tracker entries as covered by the same-line compare.

#. Read R of L1 (ID 0) is accepted and waits for its lookup.
#. Partial write P of L0 and full write W of L1 are accepted, and both W
   transfers arrive.
#. W hits, is granted and leaves ahead of R.

Expected: R leaves first and returns the data from before W. On the RTL,
make R miss and hold its fill so that W's data arrives while R waits.

7. Join after a later read
--------------------------

Rule removed: a join closes when another request to the line is accepted.
Both models. Found while building the model.

#. Partial write P1 of L2 is accepted (tracker entry E).
#. Read R of L2 is accepted.
#. Partial write P2 of L2 is accepted and joins E.
#. E's old read, merge and merged write complete, and then R is granted.
   R returns data that contains P2's bytes.

Expected: P2 takes a new tracker entry behind R, and R returns P1's data
without P2's bytes.

8. Reads of one ID out of order
-------------------------------

Rule removed: reads of one AXI ID are granted in acceptance order. Message
model. Found while building the model.

#. Read R1 of L2 (ID 0) and then read R2 of L0 (ID 0) are accepted.
#. R2 misses C0 and its fill returns before R1 has looked up.
#. R2 is granted, served and returned before R1.

Expected: R1's data appears on AXI R before R2's.

9. Deadlock through a pinned way
--------------------------------

Rule removed: a tracker entry looks up its check line only when no older
request to its line remains. Message model. Found while building the model.

#. Read RA of L0 (ID 1), read RB of L2 (ID 1) and partial write P of L2 are
   accepted, with P's data.
#. RB misses C1 and fills it. P hits C1 and pins the way.
#. RA misses C0 and cannot evict: the way is pinned by P.
#. P waits behind RB (same line). RB waits behind RA (same ID). Nothing
   completes.

Expected: P does not look up before RB has been granted, RA evicts C1, and
all three complete. On the RTL, pin all four ways of the set with partial
writes behind same-ID reads and set a watchdog of 2,000 cycles.
