Chambal-IECC specification
==========================

Chambal-IECC is the inline ECC datapath of one LPDDR5X x32 channel. It sits
between the memory NoC, which reaches it over a 256-bit AXI4 slave port on the
west edge, and the channel scheduler on the east edge. For every 64-bit data
word of a protected region it keeps a SEC-DED (72,64) check byte in a
carve-out in DRAM, and it caches the check lines that hold those bytes on
chip. Its translator, encoders and decoders are duplicated, and a checker
copy running two cycles behind the main copy is compared with it. The block is
flat, with the one level ``chambal_iecc``, and is built on ASAP7 for 1.1 GHz at
the slow corner (0.63 V, 100 C).

The ports, registers and everything that can be seen at them are given in the
interface document (*Chambal-IECC interface*). The pipelines as built are in
*Chambal-IECC microarchitecture* and the safety unit in *Chambal-IECC safety
unit and leaf modules*. This document gives the plan: the units, the data
flow, the memories, the clocks and resets, the floorplan and the budgets, with
the main sizes derived.

Units
-----

==================  ====================  =================================================
Unit                Module                Job
==================  ====================  =================================================
AXI interface       ``axi_if``            input and output flops, skid buffers, parity
                                          checks, burst checks, AR and AW queues, W buffer
translator          ``addr_translator``   eight-region lookup, data and check-line address
write path          ``write_path``        byte merge of full lines, four encoders (in the
                                          lockstep copies), east write data
read path           ``read_path``         64 read contexts, four decoders (in the lockstep
                                          copies), poison, AXI R
check-line cache    ``check_cache``       64 sets of four ways, write-back, pseudo-LRU,
                                          16 fill slots, byte parity on check words
merge tracker       ``merge_tracker``     partial writes, read-modify-write, joins
scheduler link      ``sched_if``          request arbiter (the ordering point), east links
safety unit         ``safety_unit``       APB registers, error log, fault injection,
                                          fault outputs
lockstep pair       ``lockstep_core``     translator, four encoders and four decoders,
                                          instanced as ``u_main`` and ``u_check``
comparator          ``lockstep_compare``  two-cycle input delay for ``u_check`` and the
                                          compare of about 700 output bits
==================  ====================  =================================================

SRAMs, clock gates, synchronizers and reset synchronizers are reached only
through wrapper modules.

Data flow
---------

A burst from the NoC is split into 64-byte lines, and each line is translated
once. A full write line is encoded one beat a cycle and sent east with all
byte masks clear, and its eight check bytes replace the line's check word in
the cache. A partial write line takes a merge-tracker entry, which stores its
bytes and enables in the merge memories, reads the old line, merges the new
bytes into the corrected old data, encodes the result and writes the whole
line east. A read line is granted only when its check word is held in the
cache. The grant takes a snapshot of the word into a read context, and the
returning beats are decoded against that snapshot.

The east request arbiter is the single ordering point. Requests to one line
leave in the order in which they were accepted, and a write's check word is
written into its bank in the grant cycle, so the bank effects follow grant
order. The scheduler keeps requests to one line in order, so each snapshot
belongs to the data version that its read returns.

Request arbiter
~~~~~~~~~~~~~~~

The arbiter grants at most one request a cycle into the two-entry request
skid, whose ready is a register. Requests come from two sides:

* reads: a fill first, then an old-line read of the merge tracker or the AXI
  read at the snapshot stage,
* writes: a write-back first, then the head of the merged write queue or the
  head of the encoded line buffer (ELB).

Below the fill and the write-back, the two sources of a side alternate while
both wait. An old-line read and an AXI read never wait on the same line, and
neither do a merged line and an ELB line, so this keeps the line order.

The two sides take turns. A turn register names the side that may be
granted, and the turn passes to the other side at every grant and in any cycle
in which its own side has nothing to grant. Either kind can so be granted in
any cycle, and two waiting sides alternate. A side that waits keeps the turn,
also through cycles in which the skid is full, until it is granted.

The check-word banks have one port for snapshot reads and check-word updates.
An update is written in the grant cycle of a protected write. A snapshot read
(of an AXI read before its grant, or the merge tracker's) takes the port after
fills and victim reads, and only in a cycle in which no write can be granted.
Such a cycle is known from registers alone: reads hold the turn, the skid is
full, or the queue of granted writes is full. In a cycle in which a write can
be granted, the first write in priority order is granted if any can be, and
the turn passes to reads either way. A snapshot so waits at most one cycle for
writes.

We bound the wait of the request that its side would grant first, and that
can be granted from cycle t on:

* the turn reaches its side after at most one grant of the other side, and
  stays there until the request is granted,
* after a grant that fills the skid, the skid is ready again in the cycle
  after the next cycle with ``sch_req_ready`` high.

In the worst case the skid is full in cycle t, ``sch_req_ready`` is first
high in t+1, the skid takes the other side's request in t+2 and is full again,
and ``sch_req_ready`` is high again in t+3. The request is therefore granted at
the latest in the cycle after the second cycle with ``sch_req_ready`` high,
counted from t. With ``sch_req_ready`` high at least every second cycle, this
is cycle t+4, so that request waits at most four cycles, two of them with
link ready. An AXI read is also held in any cycle in which the merge tracker
writes a check word into a read context, which is the cycle after an
old-line read grant (a write turn anyway) or after a late snapshot grant.
Its request still counts as waiting, so reads keep the turn and each such
cycle adds one cycle to its wait. Late snapshots are taken at most once for
each old-line read, by entries granted before t or in the wait, so an AXI
read that goes first waits at most 4 + 32 = 36 cycles. Any other request that can be granted waits in addition for the
requests of its side that go first, each costing at most the same again: at
most one request of the other source of its side, and the fills or
write-backs waiting meanwhile. At most 16 fills can be asked at a time, one
for each fill slot, and a slot asks again only after its fill has returned.
There is one write-back buffer.

At the ports we bound the wait from a line's acceptance (its AR handshake, or
the later of its AW handshake and its last W beat) to its request, for
one-line bursts, read contexts free and ``sch_wd_ready`` high, by counting the
requests of its side that can go first at four cycles each. Ahead of the line
there are at most 19 lines in the front end (the other address input
register, 6 in the address order queue, the splitter, 8 pending lines with the
line register and translator, 3 lookup stages) and 16 in the read queue or
write queue. A read so waits for at most 35 AXI reads, each with one old-line
read before it, 16 fills and one old-line read before itself, which is 88
requests with its own, or 352 cycles, and for one late snapshot of each of
the 36 old-line reads and of the 32 entries granted before it, 420 cycles. A
full write waits for at most 35 lines and the 5 ELB lines, each with one MWQ
line before it, and one write-back, which is 82 requests with its own, or 328
cycles. Partial lines add round trips of 120 cycles to the larger of these:
a line behind a partial line can wait for a tracker entry to turn over, and a
partial line also for its own old line, so their bounds are 540 and 660
cycles. The bound assumes full queues and alternation at every step, so it
is loose.

Memories
--------

==================  ======================  =====  ======================================
Memory              Macro                   Count  Contents
==================  ======================  =====  ======================================
check-line data     ``fakeram_256x64``      8      bank k holds word k of every check
                                                   line, at address {set, way}
check parity        ``fakeregfile_128x64``  2      64 byte-parity bits for each check
                                                   line, written one word at a time
tags                ``fakeram7_64x28``      4      one per way: 24-bit tag and 3 parity
                                                   bits
merge data          ``fakeram7_64x256``     2      one per beat, addressed by tracker
                                                   entry
byte enables        ``fakeram7_64x21``      4      one per quarter line: 16 enables, one
                                                   parity bit over them, four over the
                                                   merge data
==================  ======================  =====  ======================================

The cache holds 256 check lines (64 sets of four ways). A check line covers
512 bytes of data, so the cache covers 128 KB of protected data at a time. The
merge memories are 64 deep, the largest tracker allowed, so a tracker of fewer
entries uses only their lower rows. The kit ships no usable simulation model
for several of these macros, so the project keeps its own in ``models/``.

Sizing
~~~~~~

Throughput is one 256-bit beat per cycle in each direction, 32 bytes every
0.909 ns or 35.2 GB/s, against the channel's 34.1 GB/s.

* A read context lives from grant to the lookup of its second beat, at most
  128 cycles with the 120-cycle round trip. One line every two cycles
  therefore needs 64 contexts.
* A tracker entry lives from its allocation to the grant of its merged write.
  The round trip takes 120 cycles and the loop inside the block (grant, output
  flop, input flop, syndrome, correction and merge, encode, grant of the merged
  write) 8 more, so an entry lives 128 cycles. With 32 entries one partial line
  is retired every 128 / 32 = 4 cycles, which is the partial-write rate.
  ``TRACKER_ENTRIES`` may be set from 16 to 32, and only 32 meets this
  rate. Entry *e* holds its check word in read context 63 - *e*, so more
  than 32 entries would share contexts with each other, and elaboration
  stops outside this range.
* A cold stream needs a fill per check line, that is one fill every eight data
  lines. Sixteen fill slots cover 16 x 8 = 128 lines of reads in flight, which
  is more than the 64 that the read contexts allow.
* A read is looked up only when it leaves the pending buffer, at most 24 lines
  or three check lines ahead of its grant. At one read line every two cycles
  and one fill every 16, a fill must be asked for about 120 / 18 = 7 check
  lines ahead. A cold stream therefore prefetches the check line six ahead of
  the one it looks up, which with the lookup's own lead covers the round trip.
  About six prefetch slots are then live, which leaves ten for the writes and
  for demand misses.
* The lookup port then limits cold streams. For 512 bytes in each direction
  they need 16 lookups, two cycles for the prefetch and three for the full
  write's allocation, 21 cycles against the 18 of each link (16 data and 2
  for the fill or the write-back), so they reach about 35.2 x 16 / 21 =
  27 GB/s each way and not the aim of 30.3 GB/s. Each cold stream must reach
  at least 25 GB/s, which leaves some room below that bound, whereas a stream
  whose check lines are not prefetched waits for every fill at about 11 GB/s.

Lockstep and safety
-------------------

``u_check`` receives every input of ``u_main`` two cycles late, and
``lockstep_compare`` matches its outputs with the main copy's outputs delayed
by two cycles. The compare has a register stage on each side, because the two
copies sit about 10 um apart and the compare gathers about 700 bits from both.
The region table goes to both copies directly, and a table write waits until
neither copy has a translation in flight, so both translate every request with
the same table.

Every interface carries odd parity, checked where it enters and generated
where it leaves. Each logged error names its unit, its type and whether the
same unit and type came again before software cleared the log. Fault
injection reaches the data, check and address paths of either copy, and the
cache parity of one check word.

Clocks, resets and modes
------------------------

=============  ==============  =========  =========================================
Clock          Port            Period     Domain
=============  ==============  =========  =========================================
``clk``        ``clk``         0.909 ns   every register except the APB slave
``apb_pclk``   ``apb_pclk``    10 ns      the APB slave and its half of the
                                          request and acknowledge handshake
=============  ==============  =========  =========================================

The clocks are asynchronous. The registers live in the core domain, and an APB
access crosses by a four-phase request and acknowledge through two-flop
synchronizers. ``rst_n`` and ``apb_presetn`` each reach only the reset
synchronizer of their own domain, and every other register resets
synchronously, because the kit's scan flip-flops have no asynchronous reset.
What each reset alone does is tabled in the interface document.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
with ``scan_en`` and ``scan_mode`` high. There are 16 scan chains, none of
which mixes the two domains or ends on the first stage of a synchronizer.
Clock gates wrap the kit's ``ICGx1`` cell with its test enable on
``scan_en``.

Capture also runs at 100 MHz, so the test has no at-speed capture and
``scan_en`` never switches while ``clk`` runs at speed. The ``func``
constraints hold ``scan_en`` and ``scan_mode`` low by case analysis and time
no path from them, and ``shift`` holds both high. The layout flow repairs with
the ``func`` constraints. The hold checks of the scan inputs of the kit's scan
flip-flops do not depend on ``scan_en``, so the chains still get their hold
repair there.

Floorplan
---------

The outline is a rectangle of about 2:1 with its long side east-west.

* Macro area: 8 x 16.72 x 42.0 + 2 x 8.36 x 33.6 + 4 x 14.63 x 6.0 +
  2 x 33.25 x 46.8 + 4 x 5.51 x 11.2 = 9,890 um2.
* Standard cells: 20,455 um2 in the synthesis of release 1.1's netlist, and
  2,788 um2 more once its flops become scan flops, 23,243 um2 in all.
* At 53% starting utilization the core needs (23,243 + 9,890) / 0.53 =
  62,515 um2. At two to one that is 353.59 x 176.85 um (6,548 sites by 655
  rows, 62,533 um2), and with the 2.16 um margin a die of 357.91 x 181.17 um
  (64,843 um2, within the 67,500 um2 goal).

The outline is written into the floorplan settings as these numbers. The
floorplan stage and the floorplan check in CI fail when the netlist's
starting utilization in that outline is more than one point off 53%, and
they name the outline that would meet it. The netlist as it stands (20,590
um2 of cells and 2,793 um2 of scan growth) starts at 53.2% in this outline.
Release 1.0 was laid out on a core
of 358.78 x 179.55 um (die 66,763 um2), derived the same way from its netlist
(21,266 um2 of cells and 2,945 um2 of scan growth).

From west to east the core holds the AXI interface and the west half of the
read pipeline, ``u_check`` with the comparator, a gap of at least 10 um,
``u_main``, and then the tracker, the read contexts, the cache control, the
request arbiter and the scheduler interface. The read-modify-write loop and
the context lookup so stay within the east half. ``u_main`` and ``u_check``
are exclusive placement regions, and repair and tree buffers that the tools
add on their nets are moved into their region before each legalization. About
2,000 to 2,600 nets cross the gap, so the gap holds no cells and is kept free
for routing.

The macros line the north and south edges in mirrored pairs, their pins (all
on one vertical edge, M4) facing a shared channel. The eight data banks, the
two parity files and the four tag memories fill the south edge, 209 um of
macros or 230 to 245 um with their channels, with the lockstep pair above the
middle of the row. The merge memories and byte enables sit on the north edge
over the tracker, east of centre. The two merge memories face a channel of
36 um, which holds the tracker's merge datapath next to their 1,042 pins, so
that its nets do not cross a memory on M6, the only horizontal layer over
the macros. The APB and fault pins use the north edge
between the macros, the AXI pins the west edge, the scheduler pins the east
edge, and the clock, resets and scan pins the south edge.

Signals use M1 to M7, and M8 and M9 carry only the power mesh. The static
drop must stay under 3% per rail. In the sign-off power run every SRAM draws
about 3.1 mW (a register file 6.1 mW), and the small ones at the north and
south edges take that current over a few um, so the grid is dense where it
feeds them:

=======  ===========  ===========  ==========================================
Layer    Width (um)   Pitch (um)   Note
=======  ===========  ===========  ==========================================
M1, M2   0.018        row          rails
M5       0.12         5.4          core; 0.216 at 1.08 over the SRAMs
M6       0.576        10.8         the only horizontal layer over the SRAMs
M7       0.544        5.4
M8       1.6          5.4          power only
M9       1.6          10.8         power only, the block's supply pins
=======  ===========  ===========  ==========================================

The macro grids join the macros' M4 supply pins to their own M5 straps and
those to the core's M6. M6 straps are wide rather than many, because M6 is
the only layer that signals can cross the SRAMs on from east to west.

Timing
------

The clock period is 909 ps at SS with 27 ps of setup and 8 ps of hold
uncertainty, 5% derates early and late on cells and nets, and 10% on the
macros, whose views are typical only. Hold is also met at FF. An SRAM's clock
to output is 218 ps typical, so every macro output goes to a flip-flop first,
except the tag compare, which decides hit and way in the tag read cycle.

===========  =========  ============  =====================================
Interface    Budget     Left inside   Note
===========  =========  ============  =====================================
west AXI     410 ps     472 ps        input and output flops near the edge
east links   345 ps     537 ps        the scheduler abuts the block
APB          5 ns       4.97 ns       on ``apb_pclk``
fault        360 ps     522 ps        outputs only, from ``clk`` flops
scan         30%        609 ps        of the ``clk`` period, in ``func``;
                                          ``scan_in`` and ``scan_out`` only
===========  =========  ============  =====================================

The inside figures are the period less the outside budget and the setup
uncertainty, before clock skew. Every port so has a flip-flop next to its pin.
The budgets count from the register nearest the mean clock arrival at the
first corner that a timing session loads, the slow one in the layout flow, so
that the flow's two-corner sessions and a sign-off session at SS count from
the same register.

Three timings are fixed by the architecture:

* a read beat takes at most six register stages from the east input flop to the
  west output flop: input, context lookup and snapshot parity check,
  syndrome, correction and poison, west transit, output,
* a lockstep mismatch reaches ``fault_lockstep`` at most six cycles after the
  affected beat or request leaves the block,
* the check-line hit is decided in the tag read cycle.

The decoders' XOR trees are pipelined (syndrome, then correction) rather than
sped up with SLVT cells, and SLVT is held to at most 28% of the cells.

Power
-----

Static IR drop is held to 3% of the supply on each rail, taking 3 mW for
each 256x64 or 64x256 macro and 0.8 mW for each smaller one. These macro
figures rest on the typical-only models and are estimates.

Size estimate
-------------

==========================================  ===========  ======
Part                                        Flip-flops   Cells
==========================================  ===========  ======
AXI interface, AR queue                     2,200        4,800
translators (2)                             200          3,000
write path with encoders (2 copies)         1,000        3,600
read path: contexts, pipeline, decoders     10,200       22,000
lockstep delay and compare                  3,300        4,200
check-line cache control, 16 fill slots     1,400        4,600
merge tracker (32)                          1,800        4,000
scheduler interface                         1,400        2,400
safety unit, APB, crossings                 1,000        2,500
total                                       22,500       51,100
==========================================  ===========  ======

Measured size
~~~~~~~~~~~~~

The first synthesis of the full RTL at 0.909 ns gave 181,540 cells with 44,063
flip-flops, and the first reductions (shorter queues, clock-gated context
rows, pipelined compares) brought it to 137,853 cells with 40,308 flip-flops
and 20,300 um2 of standard cells. The plan's estimate is therefore short by
a factor of about 2.7 in cells and 1.8 in flip-flops. The main causes are
line buffers that the plan did not count (the R queue that lets
``sch_rd_ready`` fall only when ``axi_rready`` is low, the encoded-line buffer
of the write path and the merged-write queue of the tracker) and the
same-line and pinned-way compares over the tracker entries, and on ASAP7
every flip-flop with a load enable costs a multiplexer as well.

``TRACKER_ENTRIES`` stays at 32. The count is far above 50,000 cells at any
size from 16 to 32, so the nearest allowed size is the smallest that keeps
``partial_cycles_per_line`` at or below 4.0, and the rate needs 32 entries
(128-cycle life divided by 4 cycles per line). The planned size of the block
is corrected to about 140,000 cells, and the outline grows to keep the 53%
starting utilization (see Floorplan).

Rules from the protocol models
------------------------------

The message and pipeline models (*Chambal-IECC protocol models*) found five
rules that the plan did not state. Each is part of this specification, and
each has a model run that fails without it:

* the same-line compare that keeps requests to one line in order also covers
  reads still waiting in the AR queue, so a full write never overtakes an
  older read that waits for its fill,
* a partial write may join a tracker entry only until the entry's old data
  starts to return or another request to the line is accepted, whichever
  comes first,
* reads with one AXI ID are granted in acceptance order, because the returns
  are not reordered,
* a tracker entry looks up its check line, and so pins its way, only once it
  is the oldest request to its line, which avoids a deadlock with the
  in-order grant of same-ID reads,
* a fill slot that holds only words marked by full writes issues its fill when
  a lookup waits on its set, and the flush command does the same, so such a
  slot never stays live for ever.

The models also needed these decisions, which the design follows:

* a read and a write accepted in the same cycle are ordered write first,
* a lookup that matches a held victim waits and retries, and neither hits on
  it nor allocates. A line is held from its eviction, or from its read by a
  flush, until its write-back is granted,
* a joined partial write adds one pending W transfer, and the merged write
  waits for all of them.

Two decisions of the models differ in the design, which pins more ways:

* in the models, queued reads and full writes do not pin their way and look
  up again if it was evicted. The design pins the ways of queued reads and
  write records until their grant, so their line can't be evicted.
* in the models, a fill slot pins its way only while its fill is
  outstanding, and a slot that holds only a victim waiting for its write-back
  does not pin. The design pins the way of every live slot, idle ones and
  those whose victim still waits included, and a lookup that has to retry
  turns every idle slot into a fill request.

A build of the pipeline model with the cache's prefetch lets a prefetch take
the lookup port in any cycle, for any check line that is not held, and
allocate as a read's miss does, never on the way of a request that has looked
up. The design starts a prefetch only for a cold sequential stream, which this
freedom covers. The prefetch must keep the victim hold of DR-9: without it the
build finds a clean filled line that differs from DRAM.
