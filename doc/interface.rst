Chambal-IECC interface
======================

Chambal-IECC sits between the memory NoC (AXI4 slave, west edge) and the
scheduler of one LPDDR5X x32 channel (east edge). It stores a SEC-DED check
byte for every 64-bit data word of a protected region in a carve-out in DRAM,
caches check lines on chip, and checks its translator, encoders and decoders
with a lockstep copy. This document gives what is seen at the ports and
registers, fully enough to verify from. Where it says that an order or a
latency is free, a testbench must accept every outcome allowed.

Every signal of the west, east and fault groups is synchronous to ``clk``.
The APB group is synchronous to ``apb_pclk``, which is asynchronous to
``clk``. Every input is captured in a flip-flop and every output comes from a
flip-flop, so no output depends combinationally on an input.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ====================================================
Port                Dir  Width  Description
==================  ===  =====  ====================================================
clk                 in   1      core clock, 1.1 GHz (0.909 ns)
rst_n               in   1      core reset, active low, asynchronous assertion
scan_en             in   1      scan shift enable, 0 in functional mode
scan_mode           in   1      scan test mode, 0 in functional mode
scan_in             in   16     scan chain inputs
scan_out            out  16     scan chain outputs (0 in the RTL)
==================  ===  =====  ====================================================

West: AXI4 slave
~~~~~~~~~~~~~~~~

=================  ===  =====  =====================================================
Port               Dir  Width  Description
=================  ===  =====  =====================================================
axi_awvalid        in   1      write address valid
axi_awready        out  1      write address ready
axi_awid           in   8      write ID
axi_awaddr         in   36     write byte address
axi_awlen          in   8      beats minus one
axi_awsize         in   3      beat size, 5 (32 bytes) is the only one supported
axi_awburst        in   2      1 INCR, 2 WRAP
axi_awpar          in   1      odd parity over awid, awaddr, awlen, awsize, awburst
axi_wvalid         in   1      write data valid
axi_wready         out  1      write data ready
axi_wdata          in   256    write data
axi_wstrb          in   32     byte strobes
axi_wlast          in   1      last beat of the burst
axi_wdatapar       in   32     odd parity of each data byte
axi_wctlpar        in   1      odd parity over wstrb and wlast
axi_bvalid         out  1      write response valid
axi_bready         in   1      write response ready
axi_bid            out  8      write response ID
axi_bresp          out  2      0 OKAY, 2 SLVERR
axi_bpar           out  1      odd parity over bid and bresp
axi_arvalid        in   1      read address valid
axi_arready        out  1      read address ready
axi_arid           in   8      read ID
axi_araddr         in   36     read byte address
axi_arlen          in   8      beats minus one
axi_arsize         in   3      beat size, 5 only
axi_arburst        in   2      1 INCR, 2 WRAP
axi_arpar          in   1      odd parity over arid, araddr, arlen, arsize, arburst
axi_rvalid         out  1      read data valid
axi_rready         in   1      read data ready
axi_rid            out  8      read ID
axi_rdata          out  256    read data
axi_rresp          out  2      0 OKAY, 2 SLVERR
axi_rlast          out  1      last beat of the burst
axi_rpoison        out  4      one bit for each 64-bit word, set for a word that is not to be trusted
axi_rdatapar       out  32     odd parity of each data byte
axi_rctlpar        out  1      odd parity over rid, rresp, rlast and rpoison
=================  ===  =====  =====================================================

East: scheduler links
~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =====================================================
Port               Dir  Width  Description
=================  ===  =====  =====================================================
sch_req_valid      out  1      request valid
sch_req_ready      in   1      request ready
sch_req_write      out  1      1 for a write, 0 for a read
sch_req_addr       out  30     DRAM line address (byte address divided by 64)
sch_req_tag        out  8      read tag, returned with the read's data, opaque to the scheduler
sch_req_order      out  4      ordering ID of a read
sch_req_first      out  1      the beat that a read wants first (0 or 1)
sch_req_par        out  1      odd parity over write, addr, tag, order and first
sch_wd_valid       out  1      write data valid
sch_wd_ready       in   1      write data ready
sch_wd_data        out  256    write data beat
sch_wd_mask        out  32     byte masks, 1 for a byte that must not be written
sch_wd_last        out  1      second beat of a line
sch_wd_datapar     out  32     odd parity of each data byte
sch_wd_ctlpar      out  1      odd parity over mask and last
sch_rd_valid       in   1      read data valid
sch_rd_ready       out  1      read data ready
sch_rd_data        in   256    read data beat
sch_rd_tag         in   8      tag of the read that this beat answers
sch_rd_beat        in   1      which beat of the line (0: bytes 0 to 31, 1: bytes 32 to 63)
sch_rd_datapar     in   32     odd parity of each data byte
sch_rd_ctlpar      in   1      odd parity over tag and beat
=================  ===  =====  =====================================================

North: APB and fault outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===================================================
Port                 Dir  Width  Description
===================  ===  =====  ===================================================
apb_pclk             in   1      APB clock, 100 MHz, asynchronous to clk
apb_presetn          in   1      APB reset, active low, asynchronous assertion
apb_psel             in   1      select
apb_penable          in   1      enable (access phase)
apb_pwrite           in   1      1 for a write
apb_paddr            in   12     byte address, word aligned
apb_pwdata           in   32     write data
apb_pwdatapar        in   4      odd parity of each write data byte
apb_pctlpar          in   1      odd parity over paddr and pwrite
apb_pready           out  1      ready
apb_prdata           out  32     read data
apb_prdatapar        out  4      odd parity of each read data byte
apb_pslverr          out  1      slave error
fault_lockstep       out  1      lockstep mismatch seen (FAULT_STATUS.LOCKSTEP)
fault_uncorrectable  out  1      uncorrectable error seen (FAULT_STATUS.UNCORR)
fault_correctable    out  1      corrected error seen (FAULT_STATUS.CORR)
fault_interface      out  1      parity error at an interface (FAULT_STATUS.PARITY)
fault_irq            out  1      interrupt, OR of FAULT_STATUS and IRQ_ENABLE
===================  ===  =====  ===================================================

Parity convention
~~~~~~~~~~~~~~~~~

Odd parity: a parity bit is set so that the group that it covers, the parity
bit included, holds an odd number of ones (``par = ~^field``). Byte parity
bit *k* covers bits 8k+7 to 8k of its data bus. Inputs are checked where they
enter, and every parity output is generated from the value that leaves.

Data units and address translation
----------------------------------

A line is 64 bytes and crosses every data link as two 256-bit beats. Beat 0
holds bytes 0 to 31 and beat 1 bytes 32 to 63. A beat holds four 64-bit words,
word *j* in bits 64j+63 to 64j, so data word *k* of a line (bytes 8k to 8k+7)
is word k mod 4 of beat k/4.

Each 64-bit data word has one check byte. The eight check bytes of a line form
its check word, with the check byte of data word *k* in bits 8k+7 to 8k. A
check line is 64 bytes in DRAM and holds the check words of eight consecutive
data lines, check word *w* in bytes 8w to 8w+7 (so words 0 to 3 travel in
beat 0 and words 4 to 7 in beat 1).

The region table has eight entries. Entry *r* holds an AXI base, a size of
2^n bytes (n from 12 to 36), a DRAM base, a protect bit and a valid bit. Both
bases are aligned to the size. An AXI address *A* matches entry *r* when the
entry is valid and ``A & ~(size-1) == axi_base``. The lowest-numbered matching
entry is used, and ``offset = A - axi_base``.

============  ===========================  =============================================
Region        Condition                    Result
============  ===========================  =============================================
protected     offset < 7/8 size            data line = (dram_base + offset) / 64,
                                           check line = (dram_base + 7/8 size + offset/8) / 64,
                                           check word index = (offset / 64) mod 8
protected     offset >= 7/8 size           decode error
unprotected   any offset                   data line = (dram_base + offset) / 64, no check bytes
none          no valid entry matches       decode error
============  ===========================  =============================================

Addresses on ``sch_req_addr`` are DRAM line addresses (byte address divided by
64, 30 bits).

SEC-DED code
------------

The code is a (72,64) single-error-correcting, double-error-detecting code.
Column *i* of the parity-check matrix for data bit *i* (0 to 63) is the *i*-th
entry of this list of 8-bit values: first every value with exactly three ones,
in increasing numeric order (56 values, 0x07, 0x0B, 0x0D, 0x0E, 0x13, ...),
then the eight smallest values with exactly five ones, in increasing numeric
order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit *j* of the
check byte is the XOR of every data bit *i* whose column has bit *j* set.

A decoder computes the syndrome, the XOR of the received check byte and the
check byte recomputed from the received data.

====================================  ==========================================
Syndrome                              Result
====================================  ==========================================
zero                                  no error
equal to the column of data bit *i*   data bit *i* is flipped back, correctable
exactly one bit set                   check byte error, data is good, correctable
any other value                       uncorrectable, the word is poisoned
====================================  ==========================================

A word that must carry poison into DRAM (see merge tracker) is written with
the check byte ``encode(data) ^ 0x03``, which every decoder reads as
uncorrectable.

West port behaviour
-------------------

Supported bursts
~~~~~~~~~~~~~~~~

Every beat is 32 bytes (AxSIZE = 5). A burst is either INCR of 1 to 16 beats
with a 32-byte aligned start that does not cross a 4 KB boundary, or WRAP of 2
beats (AxLEN = 1) with a 32-byte aligned start, which covers the 64-byte line
that holds the start address and starts at either beat. Any other burst is
unsupported. It gets SLVERR on every beat (reads, with zero data and no
poison) or in its write response (writes, whose data beats are accepted and
dropped), never reaches DRAM, and is logged as an unsupported burst. A burst
whose address or control fails parity is handled in the same way and is
logged as an interface parity error.

A burst is split into lines. Each line is translated on its own, so a line
past 7/8 of a protected region gets a decode error while the other lines of the
burst complete. Such a line does not reach DRAM, its read beats carry SLVERR
with zero data, and the write response of its burst is SLVERR.

Writes
~~~~~~

A write line is full when the burst writes both beats of the line with all 32
strobes set in each. Every other write line is partial.

* In a protected region a full line is encoded and sent east with all masks
  clear, and its check word goes into the check-line cache. A partial line
  goes through the merge tracker: the old line is read, corrected, merged with
  the new bytes, encoded and written east as a whole line.
* In an unprotected region every line is sent east as it is, with
  ``sch_wd_mask`` set for every byte whose strobe was clear. A line with no
  strobe set in either beat is not sent.

``axi_bvalid`` for a burst is asserted once its last data beat has been taken
and every one of its lines holds its place in the block's request order, so a
read that is accepted after the write response sees the written data. The
latency from the last W beat to B is free. Write responses for one AWID are
returned in the order of their address handshakes, and responses for
different IDs may be returned in any order. The block accepts W beats in the
order of the AW handshakes, as AXI4 requires, and it may accept AW ahead of W
or W ahead of AW. A master must take write responses without waiting for a
read.

A W beat with a data-byte parity error is written, and in a protected region
each 64-bit word that holds a failing byte and a strobed byte is written with
a poisoned check byte. A word with no strobe set keeps its old data, unpoisoned. In an unprotected region the beat is written as received. A beat whose
strobe or last parity fails is written with the strobes as received. Both are
logged as interface parity errors. The block counts beats itself, and a
``wlast`` that disagrees with AxLEN is logged as an unsupported burst, with no
other effect.

Reads
~~~~~

Reads of one ARID return in the order of their address handshakes, and
reads of different IDs may be returned in any order, interleaved at beat
boundaries. The beats of a burst are returned in burst order. A WRAP read that
starts at the upper beat of its line returns beat 1 and then beat 0. Every
line of a read is fetched whole, and a beat that the burst does not need is
dropped.

A data word is returned corrected when its syndrome shows a single-bit error,
which is logged as correctable. A word with an uncorrectable syndrome, or whose
beat arrived with a data-byte parity error in that word, is returned with its
``axi_rpoison`` bit set and ``axi_rresp`` OKAY, and the event is logged. Its
data is the decoder's output, corrected where the syndrome names a data bit.
When a check word fails parity in the check-line cache, a clean line is
fetched again from DRAM before the read is granted and the read returns good
data. On a dirty line only the word whose check byte failed parity is
poisoned. Both cases are logged. Words of an unprotected region are returned
as received with no poison, also when their beat arrived with a data-byte
parity error, which is logged.

Ordering between reads and writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests to one line leave the request link in the order in which the block
accepted them, so a read returns the data of every write to its line whose AW
handshake came before the read's AR handshake and whose data for that line
had been accepted, and none of a write accepted after the read. For a read and a write
to the same line whose address handshakes fall in the same cycle the order is
free. For a read that overlaps a write whose data is still arriving the
outcome, per line, is either the old line or the new one. A read of a line
whose older write has had its address handshake but not yet its data waits for
that data, so a master must not hold back a write's data until a read of the
same line returns.

East port behaviour
-------------------

Requests
~~~~~~~~

A request is sent when ``sch_req_valid`` and ``sch_req_ready`` are both high
at a rising edge of ``clk``. Once ``sch_req_valid`` is high, it and the
request's fields stay until the handshake. Requests are data reads and writes of the AXI
traffic, reads of old lines for partial writes, check-line fills and
check-line write-backs, all of one line. The tag and ordering ID are opaque to
the scheduler. A data read asks for beat 1 first (``sch_req_first`` high)
only for the first line of a burst that starts at the upper beat. Every other
data read, every fill and old-line read and every write has
``sch_req_first`` low. The block relies on these integration rules for the
scheduler:

* requests to one line address are carried out in request order,
* reads with one ordering ID return their data in request order,
* a read returns the beat named by ``sch_req_first`` first and then the other
  beat, and beats of different reads may interleave,
* it is reset together with the core (``rst_n``).

The block keeps these rules:

* a data read is sent only when its check word is held in the block, so a
  returning beat never waits for anything but ``axi_rready``,
* requests to one line are sent in the order in which their AXI requests were
  accepted,
* reads and writes take turns while both wait, so one read line and one
  write line can be sent every two cycles, and with ``sch_req_ready`` high at
  least every second cycle the first waiting request of each kind is granted
  within four cycles, or for an AXI read within four cycles plus one for each
  check word that the merge tracker writes into a read context meanwhile
  (at most 36 cycles).

Write data
~~~~~~~~~~

Every write request is followed by exactly two beats on the write data link,
beat 0 and then beat 1 with ``sch_wd_last`` set, in the order of the write
requests. The first beat of a write is never presented before its request has
been sent. Once ``sch_wd_valid`` is high, it and the beat stay until the
handshake. A check-line write-back carries the eight check words of the line
in its two beats, with all masks clear.

Read data
~~~~~~~~~

A beat is taken when ``sch_rd_valid`` and ``sch_rd_ready`` are both high. The
block lowers ``sch_rd_ready`` only while its R queue is full, which only an
``axi_rready`` stall causes (a failed read's SLVERR beats can then keep it
full for up to the length of that burst), and while the core is in reset. In
a protected region, a beat with a data-byte parity error poisons the words that hold the failing bytes. A beat whose tag or beat parity
fails is used as received and logged as an interface parity error.

Timing figures
--------------

Each figure counts clock edges: the edge at which the effect is first seen
less the edge of the handshake that starts it, so six register stages give
six.

=======================  =============================================================  =====
Figure                   Definition                                                     Limit
=======================  =============================================================  =====
read latency             cycles from a read beat's handshake on ``sch_rd`` to the       6
                         cycle in which that beat is first valid on ``axi_r``, with
                         its check line resident and ``axi_rready`` high
lockstep report          cycles from the handshake of the first output transfer that    6
                         a lockstep fault affects to the rising edge of
                         ``fault_lockstep``
read throughput          32 bytes per cycle of full-line reads (35.2 GB/s) with check    35.2
                         lines resident and no back-pressure, while full-line writes
                         run at the same rate
write throughput         32 bytes per cycle of full-line writes, as above                35.2
partial rate             cycles per partial line with a 120-cycle round trip,           4.0
                         including 32-byte writes to consecutive addresses
=======================  =============================================================  =====

Registers
---------

The registers are 32 bits wide and reached over APB at byte addresses in
``apb_paddr``. A read of an unmapped address returns zero with PSLVERR, and a
write to it has no effect and gets PSLVERR. A write to a read-only register is
ignored without error. An access whose PCTLPAR, or on a write PWDATAPAR,
fails ends with PSLVERR and no effect, and a read returns zero. It is logged
only while the core runs. Reserved bits read as zero.

=========  ==============  ======  ===============================================================
Address    Name            Access  Fields
=========  ==============  ======  ===============================================================
0x000      ID              RO      0x1ECC0100
0x004      CTRL            RW      bit 0 FLUSH: writing 1 starts a flush of every dirty check
                                   line, reads 1 until the flush ends
0x008      STATUS          RO      bit 0 FLUSH_BUSY (a flush has not ended), bit 1 TABLE_PENDING,
                                   bit 2 DIRTY (some cached check line is dirty)
0x00C      IRQ_ENABLE      RW      one enable for each FAULT_STATUS bit
0x010      FAULT_STATUS    W1C     sticky: bit 0 LOCKSTEP, bit 1 UNCORR, bit 2 CORR, bit 3 PARITY,
                                   bit 4 DECODE, bit 5 CACHE_PARITY, bit 6 TABLE_PARITY,
                                   bit 7 UNSUPPORTED
0x020      LOG_INFO        RO      bit 31 VALID, bit 30 REPEAT, bits 11:8 UNIT, bits 3:0 TYPE
0x024      LOG_ADDR        RO      bits 29:0 line address of the first logged error
0x028      LOG_DETAIL      RO      bits 7:0 syndrome, bits 10:8 word within the line
0x02C      LOG_CLEAR       WO      writing 1 to bit 0 clears LOG_INFO, LOG_ADDR and LOG_DETAIL;
                                   reads as zero
0x040      INJECT          RW      bit 0 ARM, bit 1 CONTINUOUS, bit 2 COPY, bits 4:3 PATH,
                                   bit 5 TWO_BITS, bits 15:8 BIT0, bits 23:16 BIT1
0x100+16r  REGION_AXI_LO   RW      bits 31:12 AXI base bits 31:12 of entry r (0 to 7)
0x104+16r  REGION_AXI_HI   RW      bits 3:0 AXI base bits 35:32
0x108+16r  REGION_DRAM_LO  RW      bits 31:12 DRAM base bits 31:12
0x10C+16r  REGION_CFG      RW      bits 3:0 DRAM base bits 35:32, bits 13:8 SIZE_LOG2 (12 to 36),
                                   bit 16 PROTECT, bit 31 VALID
=========  ==============  ======  ===============================================================

A flush reads every dirty check line in the cache and writes it back. It
ends once every line has been read and the last data beat of every
write-back in the block, of the flush or of an eviction, has been taken on
``sch_wd``. Until then CTRL.FLUSH and STATUS.FLUSH_BUSY read 1, also while a
low ``sch_req_ready`` or ``sch_wd_ready`` holds a write-back. With no write
traffic running, a core reset after the flush therefore loses no check word.

Error log
~~~~~~~~~

Every error sets its FAULT_STATUS bit. The log holds the first error since it
was last cleared: its unit, type, line address and detail, with VALID set. A
later error of the same unit and type sets REPEAT. Errors of other units or
types only set their status bits. When several units report in one cycle, the
lowest unit number is logged. An error in the same cycle as a LOG_CLEAR write
becomes the new first error.

LOG_ADDR holds the DRAM address of the data line for ECC and poison events and
for the read path's check-line parity events (a poisoned word of a dirty
line). For the cache's check-line parity events (a refetched clean line, a
write-back, or a tag, where it is the check line looked up in that set) it
holds the DRAM address of the check line. It holds the AXI line address (AXI
address bits 35 to 6) for decode errors, region-table parity errors,
unsupported bursts and AXI parity errors. For a W beat with a parity error it
is the line that the beat writes, or the burst's first line when the burst is
unsupported, and for a misplaced ``wlast`` it is the burst's first line.
W-channel errors are logged when the write path takes the beat, so a beat that
arrives ahead of its AW is logged after its burst has been translated. The AXI
line of a translated write is formed again from its DRAM line and region
entry, so if the entry is rewritten between the translation and the taking of
the beat, the line is formed with the new entry. LOG_ADDR is zero for
east-link and APB parity errors and lockstep mismatches. LOG_DETAIL holds the
syndrome and word of ECC events and of the read path's check-line parity
events, the first poisoned word with a zero syndrome for poison written back
(type 9), and zero for the others. Of the words of one beat, the lowest is
logged, and a second word with the same type follows a cycle later as a
repeat. The comparator cannot tell which copy is at fault, so a lockstep
mismatch names no copy.

====  ================  ====  ==========================================
Unit  Name              Type  Name
====  ================  ====  ==========================================
1     AXI interface     1     interface parity
2     east interface    2     correctable ECC error
3     APB interface     3     uncorrectable ECC error
4     translator        4     decode error
5     read path         5     check-line parity
6     write path        6     region-table parity
7     check-line cache  7     lockstep mismatch
8     merge tracker     8     unsupported burst
9     lockstep compare  9     poison written back by a partial write
====  ================  ====  ==========================================

Each event is logged by one unit:

==================================================================================  =====  =====
Event                                                                               Unit   Type
==================================================================================  =====  =====
AXI address or W parity error                                                       1      1
unsupported burst or misplaced ``wlast``                                            1      8
east read link parity error                                                         2      1
APB parity error                                                                    3      1
decode error                                                                        4      4
region-table parity error                                                           4      6
ECC error in a read beat                                                            5      2, 3
check-line parity error in the cache (a refetched clean line, a write-back, a tag)  7      5
check-line parity error of a dirty line's word in a read                            5      5
ECC error in a partial write's old data                                             5      2, 3
uncorrectable old word written back poisoned                                        8      9
lockstep mismatch                                                                   9      7
==================================================================================  =====  =====

Fault injection
~~~~~~~~~~~~~~~

INJECT flips one bit, or two with TWO_BITS, in one copy of the lockstep pair
(COPY 0 main, 1 checker) on one path. With CONTINUOUS clear, the flip is
applied once to the next transfer on that path and ARM then clears. With
CONTINUOUS set it applies to every transfer while ARM is set.

====  ============  ====================================================================
PATH  Name          Bits flipped
====  ============  ====================================================================
0     data          bits BIT0 and BIT1 (0 to 255) of a write beat at the encoders' input
1     check         bits BIT0 and BIT1 (0 to 31) of the check bytes at the decoders' input
2     address       bits BIT0 and BIT1 (0 to 29) of the translator's data line address
3     cache parity  parity bit BIT0 (0 to 7) of the next check word written to the cache;
                    COPY is ignored
====  ============  ====================================================================

A flip in the main copy changes what leaves the block, and a flip in either
copy is reported as a lockstep mismatch (LOCKSTEP set, ``fault_lockstep``
high) within the report limit above. A flip in the check path of the main copy
can also show as an ECC error of the beat that it hits.

Region-table writes
~~~~~~~~~~~~~~~~~~~

A write to a region register takes effect only when no translation is in
flight in either lockstep copy. While it waits, TABLE_PENDING is set and the
block accepts no new AXI address, and the APB access completes once the write
has taken effect. Traffic through other entries therefore sees no lockstep
fault. The table is stored with byte parity, and a translation that reads an
entry with a parity error gets a decode error and logs a region-table parity
error. DECODE and TABLE_PARITY are both set, and the log takes type 6.

Fault outputs
~~~~~~~~~~~~~

``fault_lockstep``, ``fault_uncorrectable``, ``fault_correctable`` and
``fault_interface`` follow the FAULT_STATUS bits LOCKSTEP, UNCORR, CORR and
PARITY, and ``fault_irq`` is high while any FAULT_STATUS bit and its
IRQ_ENABLE bit are both set. Each comes from a flip-flop one cycle after the
status bit changes.

Resets
------

Both resets assert asynchronously and are released through a two-flop reset
synchronizer in their own domain. Each unit of the core takes the core reset
from a register of its own behind the synchronizer, which ``rst_n`` clears
asynchronously. Every unit is therefore in reset as soon as ``rst_n`` falls,
also while ``clk`` is stopped, and all units leave reset together, one
``clk`` cycle after the synchronizer. Every other register is reset
synchronously or not at all. The core reset is also synchronized into the APB
domain, so an APB access that starts in a core reset ends with PSLVERR whether
``clk`` runs or not.

The APB reset sets a clear request in the APB domain, which stays set until
the core domain has acknowledged it. The core domain sees it from the third
rising edge of ``clk`` after the first rising edge of ``apb_pclk`` in the APB
reset, and while it sees it, it holds the error log, FAULT_STATUS and the
fault outputs cleared. The clear therefore takes effect even when ``clk``
starts only after ``apb_presetn`` has been released, as at power-up, when the
core clock's PLL is started over APB. The log, FAULT_STATUS and the fault
outputs are valid from the third rising edge of ``clk``, so ``rst_n`` must
stay asserted for at least three ``clk`` cycles after the clock starts. While
``clk`` runs, ``apb_presetn`` must stay low for at least three rising edges of
``clk`` after its first rising edge of ``apb_pclk``, so that an access that
the reset abandons is also cleared on the core side.

The APB domain takes the core domain's acknowledge of the clear only while it
sees the core out of reset. The clear is therefore held through a core
reset, and it ends about three ``apb_pclk`` cycles after the units have left
reset, or after the request where the core is not in reset. An error
reported before the clear ends is not logged.

==================  ======================================  ======================================
Item                ``rst_n`` low (core reset alone)        ``apb_presetn`` low (APB reset alone)
==================  ======================================  ======================================
AXI and east ports  no handshake: every ready and valid     unaffected
                    output low from the second ``clk``
                    edge after ``rst_n`` falls
cache, tracker,     cleared: cached check lines (dirty      unaffected
read contexts,      ones too), tracker entries, read
queues              contexts and queued requests are lost
region table,       cleared to zero                         unaffected
CTRL, IRQ_ENABLE,
INJECT
FAULT_STATUS, log   kept                                    cleared
fault outputs       held at their values                    low
APB port            an access that starts in reset ends     no access (the APB protocol is idle
                    with PSLVERR and no effect after at     in reset)
                    most two wait states, also while
                    ``clk`` is stopped; one that waits
                    when the reset comes ends with its
                    data or effect if the core performed
                    it, else with PSLVERR and no effect
==================  ======================================  ======================================

An APB access that waits when the core enters reset is answered by the core,
so ``clk`` must run until it ends.

An AXI or east port accepts its first transfer no earlier than the second
rising edge of ``clk`` after the core reset synchronizer has released, and the
APB port no earlier than the first rising edge of ``apb_pclk`` after the APB
reset synchronizer has released. The testbench must allow a few cycles after
``rst_n`` rises before ready outputs go high. The core may be reset only
together with the scheduler and the NoC port, because a core reset loses dirty
check lines and pending reads. Before a planned core reset or clock stop,
software sets CTRL.FLUSH and waits for FLUSH_BUSY to clear with no write
traffic running. After an unplanned core reset, software rewrites every
protected region before use.

Scan
----

In the RTL ``scan_out`` is tied low and ``scan_en``, ``scan_mode`` and
``scan_in`` are unused except that clock gates take ``scan_en`` as their test
enable. The chains are added after synthesis. In functional mode
``scan_en`` and ``scan_mode`` must be held low.
