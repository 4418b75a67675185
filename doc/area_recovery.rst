Chambal-IECC area recovery for release 1.1
==========================================

Release 1.0 synthesizes to 128,325 cells and 40,552 flops, and its standard
cells take 28,174 um2 after layout (run 20). Release 1.1 must stay at or below
25,900 um2, which is about 2,300 um2 less. The Chambal-IECC microarchitecture
(section Open points) names three candidates. We studied them on the
release RTL before changing any of it:

* (a) hold the ELB lines and the MWQ lines in the unused rows 32 to 63 of the
  two merge memories;
* (b) keep the tracker's check-word snapshots (``entry_check``, 32 x 64, and
  ``entry_parity``, 32 x 8) outside the tracker;
* (c) shrink the same-line compares over the 32 tracker entries.

Each merge memory (``sram_merge_data``, a 64 x 256 single-port macro) does one
read or one write per cycle, with read data a cycle later, and memory m holds
beat m of a line. Candidate (a) is therefore decided by port cycles, and (b)
and (c) by their saving and their risk.

How we measured
---------------

Port demand was counted in a scratch copy of the RTL that was never
committed. Counting blocks were added at the end of ``chambal_iecc`` only.
They read the access conditions of the units by hierarchical name, tally them
per cycle and print the totals from a ``final`` block, so that the testbench
sees no change. Every bench run of the design description was built and run
in Verilator with the locked testbench, seed 1 and the 0.909 ns clock. Every
run passed, and the figures matched release 1.0 exactly: read and write
35.204 GB/s, partial 3.875 and cold partial 4.361 cycles per line, read
latency 6, lockstep report 4, streams 27.478 and 27.577 GB/s.

Each cycle is tallied for three schedules on top of the real one. An access
kind that the RTL does not make today is counted in the cycle in which the
memory would have to serve it:

==========================  ===============================================================
Access kind                 Cycle counted
==========================  ===============================================================
staging write               every cycle with ``staging_pending[m]`` set (so a write that
                            waits is counted as demand in each cycle it waits)
old-beat read               ``read_now[m]``, the input-flop cycle of old beat m
merged-beat write           ``merged_valid`` with ``merged_beat`` = m, at the encoder output
MWQ send read               the cycle before the write data mover pushes beat m of an MWQ
                            line
ELB encoded-beat write      encoder output of ELB beat m
ELB send read               the cycle before the mover pushes beat m of an ELB line
ELB raw write               admission of a full line (both memories)
ELB encode read             ``elb_encode`` with ``encode_beat`` = m
==========================  ===============================================================

The area of (a), (b) and (c) was measured by synthesizing scratch variants
with the project's synthesis script and constraints (four threads instead of
six, which gave the release's cell and flop counts exactly). Layout area is
estimated from the synthesis result as follows. After layout every flop is a
scan flop of 0.3645 um2, so the 40,552 flops take 14,781 um2 of the 28,174,
and the other 13,393 um2 correspond to 19,157 um2 of non-flop cells in
synthesis (a factor of 0.70). A saving is taken as the flops removed times
0.3645 plus the non-flop synthesis area removed times 0.70. The rule of
0.48 um2 per flop with its enable mux does not apply here, because every
store studied has clock gates and no enable muxes.

Port schedule of a merge memory
-------------------------------

===========================  =====  ====================================  ===================================  =============
Access                       Port   Cycle                                 Can it wait                          Per line, per
                                                                                                               memory
===========================  =====  ====================================  ===================================  =============
staging write (new bytes)    write  any cycle while staging holds it      yes, but the next partial line       1 if beat m
                                                                          waits behind it                      has new bytes
old-beat read (merge)        read   input-flop cycle of old beat m        never, the return has no stall       1, replays add
merged-beat write (MWQ)      write  cycle the beat leaves the encoders    only with a 256-bit holding          1
                                                                          register
MWQ send read                read   one cycle before the mover push       yes, one write-link cycle per cycle  1
ELB encoded-beat write       write  cycle the beat leaves the encoders    only with a 256-bit holding          1
                                                                          register
ELB send read                read   one cycle before the mover push       yes, as the MWQ send read            1
ELB raw write                write  admission, both memories              no, the W buffer is popped           1
ELB encode read              read   encoder input cycle                   yes, behind merged beats             1
===========================  =====  ====================================  ===================================  =============

The encoders take one beat per cycle, so a merged-beat write and an ELB
encoded-beat write never fall in the same cycle. In the worst cycle one memory
is still asked for an old-beat read, one encoder-output write, a staging write
and a send read, four accesses for one port. Keeping the raw ELB line in the
memory as well adds two more accesses per line. The write data mover
reads each beat one cycle before its push, and a push that then waits for the
``sch_wd`` skid needs the read data held in a register or read again. We
counted the raw variant only to bound it, because the encoder input is taken first by merged beats and
a raw line must wait somewhere for its turn.

Average demand per memory follows from the table. A full line every two
cycles needs one encoded-beat write and one send read per memory, which is
1.00 access per cycle. A two-beat partial line needs a staging write, an
old-beat read, a merged-beat write and a send read per memory, which is 4
accesses per 3.875 cycles or 1.03 per cycle.

=====================================  ==========  ============  ===================  =================
Traffic (run)                          Today       MWQ in the    MWQ and ELB          also raw ELB
                                                   memories      (encoded beats)      lines
=====================================  ==========  ============  ===================  =================
full lines, one beat per cycle         0           0             1.00 (1,024)         2.00 (2,048)
(workload)
partial, 3.875 cycles per line         0.52 (533)  1.03 (1,064)  1.03 (1,064)         1.03 (1,064)
(partial)
cold streams (stream)                  0           0             0.81 (825)           1.61 (1,647)
mixed (random, seeds 1 and 2)          0.09 (94)   0.20 (209)    0.27 (274)           0.36 (364)
=====================================  ==========  ============  ===================  =================

Each entry is the demand in accesses per cycle, worked out from the rates
where the run has a steady rate, and in parentheses the largest number of
accesses that the run asked of one memory in any window of 1,024 cycles, with
each staging write counted once.

Measured occupancy
------------------

Cycles with a read, with a write and idle are counted per memory over the
whole run after reset. "Busy run" is the longest run of cycles with any
demand. "Two or more" counts cycles in which a memory is asked for more than
one access, and "fixed" those among them in which two accesses that cannot
wait (old-beat read, encoder-output write) collide. "Both" counts cycles in
which both memories are asked for two or more accesses at once.

Today (real accesses):

=============  =======  ===  =====  =====  ======  ========  ==========  =====  ====
Run            Cycles   Mem  Read   Write  Idle    Busy run  Two or      Fixed  Both
                                                             more
=============  =======  ===  =====  =====  ======  ========  ==========  =====  ====
workload       9,762    0    0      0      9,762   0         0           0      0
                        1    0      0      9,762   0         0           0
partial        39,861   0    2,341  2,280  35,240  32        273         0      0
                        1    1,797  1,736  36,328  10        0           0
stream         44,955   0    0      0      44,955  0         0           0      0
                        1    0      0      44,955  0         0           0
random seed 1  11,346   0    209    199    10,938  4         4           0      0
                        1    204    196    10,946  5         5           0
random seed 2  10,235   0    200    191    9,844   5         6           0      0
                        1    210    203    9,822   3         4           0
=============  =======  ===  =====  =====  ======  ========  ==========  =====  ====

Today the two-or-more cycles are staging writes that wait one cycle behind an
old-beat read, as the RTL intends.

With the MWQ in the memories:

=============  ===  =====  =====  ======  ========  ==========  =====  ====
Run            Mem  Read   Write  Idle    Busy run  Two or      Fixed  Both
                                                    more
=============  ===  =====  =====  ======  ========  ==========  =====  ====
workload       0    0      0      9,762   0         0           0      0
               1    0      0      9,762   0         0           0
partial        0    4,185  4,839  32,975  91        2,264       1,509  249
               1    3,641  4,124  33,832  92        1,786       1,257
stream         0    0      0      44,955  0         0           0      0
               1    0      0      44,955  0         0           0
random seed 1  0    457    470    10,470  12        83          22     3
               1    458    472    10,461  10        68          13
random seed 2  0    449    460    9,385   8         89          27     4
               1    461    477    9,352   8         78          21
=============  ===  =====  =====  ======  ========  ==========  =====  ====

With the MWQ and the ELB (encoded beats only) in the memories:

=============  ===  ======  ======  ======  ========  ==========  =====  ====
Run            Mem  Read    Write   Idle    Busy run  Two or      Fixed  Both
                                                      more
=============  ===  ======  ======  ======  ========  ==========  =====  ====
workload       0    3,200   3,200   3,362   6,398     0           0      0
               1    3,200   3,200   3,362   6,398     0           0
partial        0    4,185   4,839   32,975  91        2,264       1,509  249
               1    3,641   4,124   33,832  92        1,786       1,257
stream         0    16,384  16,384  12,258  15        71          0      0
               1    16,384  16,384  12,258  15        71          0
random seed 1  0    684     677     10,114  12        179         26     7
               1    686     683     10,093  14        151         18
random seed 2  0    708     714     8,969   10        197         32     8
               1    718     728     8,943   8         192         27
=============  ===  ======  ======  ======  ========  ==========  =====  ====

With the raw ELB lines in the memories as well, the workload run asks for two
accesses in 6,396 cycles of memory 0, and the stream run in 26,425. The other
seven bench runs were counted in the same way, and none of them is busier
than the partial run. The busiest is the models run. With the MWQ in the
memories it asked up to 713 accesses of memory 0 in 1,024 cycles and had
1,451 cycles with two or more on that memory (81 of them fixed), but never
on both memories at once.

The MWQ of the partial run was also checked for a variant that keeps the head
line in flops and only the lines behind it in the memories. Of the 2,390
merged lines, 2,012 left the encoders while an older MWQ line was still
unsent, so that variant saves almost no port cycles.

Can the ports carry the buffers?
--------------------------------

* Both buffers: no. Full lines at one beat per cycle fill both ports with the
  ELB alone. In the workload run each memory was busy for 6,398 cycles in a
  row with not one idle cycle, so any partial line, replay or link stall in
  that time pushes an access past its cycle. The random runs, which mix the
  two, already had 18 to 32 cycles per memory in which two accesses that
  cannot wait collided, and keeping the raw lines in the memory doubles the
  full-line demand to 2.00 accesses per cycle.
* Only the MWQ: no. A partial line costs four accesses per memory, so the
  partial figure cannot be better than 4.0 cycles per line against 3.875 today.
  The partial run asked up to 1,065 accesses of one memory in 1,024 cycles, and
  1,509 and 1,257 of its cycles had an old-beat read and a merged-beat write
  on the same memory, which needs a holding register per memory on top. The
  workload, stream and latency figures would not change.
* Neither: this is the only choice that keeps every bench figure. The upper
  rows stay free for a deeper MWQ later, should the partial limit allow it.

Snapshots and compares
----------------------

===============================================  ======  =======  ==========  ========  ==========
Scratch variant                                  Flops   Cells    Synthesis   Estimate  Layout
                                                                  area (um2)  slack     saving
                                                                                        (um2)
===============================================  ======  =======  ==========  ========  ==========
release 1.0                                      40,552  128,325  30,984.4    -40 ps    (28,174)
(a) MWQ data in the memories, one beat register  39,016  125,986  30,429.1    +10 ps    635
per memory kept
(b) snapshots out of the tracker, one 72-bit     38,320  125,235  30,211.4    -36 ps    900
register kept
(c) tracker compares on set, way and word        40,552  125,436  30,678.2    +11 ps    214
(b) and (c) together                             38,320  122,417  29,905.3    +6 ps     1,112
===============================================  ======  =======  ==========  ========  ==========

The estimate slack is the one that the synthesis check reads from the log,
and the same script gives -40 ps for the release RTL in this setting. It has
moved by up to 80 ps for small changes before, so these slacks only show that
none of the variants makes the estimate clearly worse. Variant (a) is a lower
bound on the cost of the memory move, as it has no port arbiter and no
holding registers.

(b) Check-word snapshots
~~~~~~~~~~~~~~~~~~~~~~~~

The tracker keeps 72 bits per entry, 2,304 flops behind 32 clock gates, and
selects them with a 32-way AND-OR for the decoder input. Removing them saves
2,232 flops, 3,090 cells and about 900 um2 after layout, the largest single
saving of the three. The natural home is a read context, which already holds
a 64-bit check word with its 8 parity bits, is selected by the one-hot tag at
the decoder input, and has an ID field that a tracker read can use for its
entry number. An old-line read would then take a context at its grant.

The risk is context pressure. A context lives for the round trip, so reads at
full rate hold about 62 of the 64. We counted the live contexts plus the
tracker entries with an old-line read in flight in every cycle of every run.
The peak was 62 in the workload run, 32 in the partial run, 52 and 50 in the
random runs and 64 in the resets run, and no run ever went above 64. The bench
figures would therefore not change, but full-rate reads mixed with partial
writes, which no bench run makes, would starve the old-line reads. Other
changes that come with it:

* the late snapshot (a grant without the check word) must write into the
  context, a second write source for the context check word;
* a failed read waits until no context is live, so it would also wait for
  old-line reads;
* the tag of an old-line read would carry the context, and the tracker would
  find its entry from the context's ID field.

The upper rows of the four byte-enable memories are the other home, with 42
spare bits per beat. We did not pursue it, because the snapshot must reach
the decoder input register one cycle after the input flop, so the memory
address would have to come straight from ``sch_rd_tag`` at the port.

(c) Tracker compares
~~~~~~~~~~~~~~~~~~~~

The head write record, the next record and the read at the pick stage are
each compared with all 32 tracker lines on 30 bits, 96 compares in all. Every
tracker line is protected and pins the way of its check line, as does every
queued read and write record, so while both are pending a data line is named
exactly by its set, way and word (11 bits). Compares on these 11 bits and the
protect bit save 2,889 cells and about 214 um2 after layout, and they shorten
paths into the registered match bits (estimate slack +11 ps). No flop is
saved, because the tracker still needs the full line for its old-line reads
and its events.

The scratch build compared the two forms on every pending entry for both
record positions and the pick in every cycle of every bench run, 1,454,032
checks in all. They disagreed in none, and no unprotected record ever matched
a tracker line. The cases that the bench does not reach are the risk:

* a tag with bad parity is not a hit, so a lookup of a line that the tracker
  holds could allocate it again in another way, and the short compare would
  then miss a line that the full compare finds;
* a protected region changed while the line is pending.

Both must be closed before the change, for example by a retry of a lookup
that finds a bad tag in a pinned way, and the error run should then cover it.

Recommendation
--------------

=====  =============================  ===============  =========================================
Rank   Change                         Layout saving    Risk
=====  =============================  ===============  =========================================
1      (b) snapshots in the read      about 900 um2    medium: no bench figure changes (peak
       contexts                       (2,232 flops)    64 of 64 contexts), starves old-line
                                                       reads under mixed full-rate traffic
2      (c) compares on set, way and   about 214 um2    low for timing, medium for function
       word                                            until the bad-tag case is closed
3      (a) MWQ in the memories        about 635 um2    not acceptable: partial figure at least
                                                       4.0 cycles per line
4      (a) ELB in the memories        about 750 um2    not acceptable: full-line writes need
                                      (estimated)      every port cycle
=====  =============================  ===============  =========================================

We recommend (b) first and (c) second. Synthesized together they save 5,908
cells, 2,232 flops and about 1,112 um2 after layout, roughly half of the 2,300 um2 needed, so release 1.1 still needs about
1,200 um2 from elsewhere. The memory move (a) is left out, because it cannot
keep the partial figure even for the MWQ alone. The ELB estimate counts five
lines of 512 data bits less one raw line that must wait for the encoder, and
was not synthesized.
