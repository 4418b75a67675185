Verification
============

The top-level testbench drives Chambal-IECC through its ports only. It was
written from the Chambal-IECC interface document and checks what that
document promises at the west, east and north ports and in the registers.
Where the interface document leaves an order or an outcome free, the
testbench accepts every allowed outcome. It reads no signal inside the
design, overrides no parameter and uses no DPI or file.

Testbench structure
-------------------

The bench is three files, listed in ``tb/files.f``:

=========================  ==================================================================
File                       Contents
=========================  ==================================================================
tb/iecc_ref_pkg.sv         reference model: SEC-DED code, region translation, DRAM as a
                           sparse memory of 64-byte lines, the AXI-level image with its
                           write records, read poison overlays, a seeded random generator
tb/iecc_sched_model.sv     scheduler and DRAM model on the east links
tb/chambal_iecc_tb.sv      top ``chambal_iecc_tb``: clocks and resets, the design as ``dut``,
                           AXI master and scoreboard, APB master, fault checker, runs
=========================  ==================================================================

``clk`` takes its period from ``+period_ns`` (0.909 ns by default) and
``apb_pclk`` runs at 10 ns from an unrelated phase. Every output of the
design is sampled at the falling edge of its clock, and every check at the
next rising edge uses those samples, so the bench does not depend on how the
flip-flops are modelled in RTL or in a netlist. Inputs change at the rising
edge through non-blocking assignments.

Random choices come from the bench's own xorshift generator, seeded by
``+seed``, so a run repeats exactly in every simulator.

The test sequence of each run has its own ``initial`` process, and the APB
protocol, the error log check and the DRAM comparison each run in one
process of their own that the tests call. This keeps the model that the
simulator builds small (Verilator inlines every task at every call).

AXI master and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~

Tests queue bursts, and the master presents them with an optional gap
before each address and before the first data beat of each burst. W beats
follow the AW order, and a data gap of 150 cycles puts AW far ahead of W.
Random runs drop ``valid`` and ``ready`` at random. Parity is generated on
every input and can be corrupted per burst or per beat.

Each write line is recorded at its AW handshake with its data, strobes and
the words poisoned by a data parity error, and is marked complete at the
burst's last W handshake. For every read beat the scoreboard builds the set
of line values that the interface document allows:

* writes to the line with AW before the read's AR and all data taken before
  AR are always applied,
* writes with AW in the same cycle as AR, or with data still arriving at AR,
  may or may not be applied (any subset, in AW order),
* later writes are never applied.

Both beats of a line must come from one of these values. A record is folded
into the image once no open read can still see the line without it. Poison
follows the merge rule: a wholly written word takes the written poison, a
partly written word keeps its old poison.

The scoreboard also checks ``rresp``, ``rlast``, zero data and no poison on
SLVERR beats, per-ID read order, write responses per ID in AW order and
never before the burst's last data beat, payload stability while ``valid``
waits for ``ready``, and the parity of every AXI output.

While a run of one-line bursts has both address channels valid, the master
also checks that the readies keep the two directions level: after each
channel's first run of handshakes (which may pay off the lead of an earlier
one-sided phase, up to 12 lines), neither channel takes more than six
handshakes in a row while the other waits.

Scheduler and DRAM model
~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps the integration rules of the interface document, section
East port behaviour:

* a request is taken when ``sch_req_valid`` and ``sch_req_ready`` are high,
* a read's first beat is presented 120 cycles after its request handshake,
  or later when the read link is busy, so the round trip is 120 cycles port
  to port,
* a read returns the beat named by ``sch_req_first`` and then the other beat,
* reads with one ordering ID return in request order, and both beats of a
  read leave before the next read of that ordering ID starts,
* a read sees every earlier write request to its line and no later one (its
  data is taken when the last earlier write to the line has its data),
* write data pairs with write requests in order,
* the model is reset with ``rst_n``, and queued requests and returns are lost.

In the ordered mode, reads return oldest first. In the adversarial mode
(random runs, cold fills in the ordering run and the region-table test),
reads of different ordering IDs return in random order with random extra
latency up to 60 cycles, beats of different reads interleave, and one cycle
in ten has no beat. ``sch_req_ready`` and ``sch_wd_ready`` can be held low or
dropped at random, and ``sch_req_ready`` can be high in every second cycle
only. Check-line reads can be returned a set number of cycles late, apart
from those of one chosen line, and the second beat of a check-line read can
be held a set number of cycles after the first, while other reads' beats
pass. The old-line read of the chosen line can be returned in a set cycle.

DRAM is a sparse memory of 64-byte lines that reads as zero where never
written. The model checks request parity, that every request lies in a
valid region's window, write data parity, ``sch_wd_last`` on the second beat
only, all masks clear on protected data lines and check lines, and no write
beat before its request. It does not check which cycles reads and writes
leave in, since the arbiter can grant either kind in any cycle. It can flip
stored bits and flip parity bits of a returned beat.

The top also checks that ``sch_rd_ready`` stays high once ``axi_rready`` has
been high for 64 cycles outside reset, and that every ready and valid
output is low from the third cycle of a core reset.

DRAM checks
~~~~~~~~~~~

Every run ends on a drained design: the bench stops issuing and waits until
nothing is queued or open at AXI (every B response and every R beat taken),
the scheduler model holds no request, no east request has come and no read
beat has returned for 48 cycles, and DRAM equals the AXI image. The design has
no idle status, and a merged write can follow the return of its old line with
no request in between, or leave long after its B response when its old-line
read was replayed, so DRAM itself is compared until it holds every answered
write. A run therefore passes whatever the time between the last request and
the last merged write. A run that is
not drained within 20,000 cycles fails (the random runs allow 100,000 cycles,
their traffic included). Then every known line in DRAM is compared with the
AXI image and reported. After a flush (CTRL.FLUSH until it reads 0) every
check byte of a protected line must encode its data, a poisoned word must
decode as uncorrectable, and a line whose bits the bench flipped must correct
to the written data. STATUS.DIRTY must be clear after the flush.

Fault outputs and error log
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each test names the FAULT_STATUS bits that it may cause. A fault output that
rises without leave, ``fault_irq`` high with every interrupt disabled, or
``scan_out`` unknown fails the run. After each error case the bench
reads FAULT_STATUS, LOG_INFO, LOG_ADDR and LOG_DETAIL, checks the expected
bits, unit, type, line address, syndrome, word and REPEAT, checks reserved
bits and that each set status bit has its output high, then clears the log
with W1C and LOG_CLEAR.

Runs
----

=========================  =====================================================================
Plusargs                   What it covers
=========================  =====================================================================
+test=workload             warm 16 KB read and 16 KB write areas, then 6,400 beats each way of
                           random full-line bursts (INCR 2 to 16, WRAP 2) at once, no
                           back-pressure; throughput figures and power activity
+test=partial              416 partial lines with check lines resident: 32-byte writes to
                           consecutive addresses with the upper or the lower half first, lines
                           with strobe holes, INCR 8 bursts; then 96 lines whose second half
                           follows the first by 20 to 43 lines, around the return of the old
                           data; for every tracker entry, a lower half that reaches the entry of
                           its upper half in the cycle after its first old beat, the second
                           following four cycles later; then 48 lower halves alone, back to
                           back, on lines whose upper half stays as it was; the lines of the
                           figure again with ``sch_req_ready`` high in every second cycle, in
                           each phase, each pass drained; then a cold stream
                           of 352 lines of 32-byte writes, two to a line, on check lines that
                           are not resident
+test=latency              isolated reads of every shape, then 64 back-to-back reads with
                           WRAP at both offsets, check lines resident; then 32 one-line
                           reads and 32 one-line writes presented together, with the
                           address channel balance watched
+test=lockstep             INJECT on each copy and each path (data, check, address), two bits,
                           every bit of a write beat in the checker copy, continuous mode and
                           disarming
+test=stream               cold 1 MB read stream and 1 MB write stream at once, 16-beat bursts
+test=errors               single-bit errors in one and two words and at every bit position
                           of every word (64 lines), double-bit error, a double-bit error
                           under a partial write then a read, W data and control parity,
                           AW and AR parity, east read data and control parity, parity on
                           a check-line fill, APB parity, decode errors
                           (no region, past 7/8 of a region), seven unsupported bursts,
                           misplaced WLAST, an unprotected write with no strobes
+test=safety               register access rules, W1C, interrupt, STATUS.DIRTY and flush,
                           cache parity on a clean and a dirty line (INJECT path 3),
                           region-table writes under traffic through other entries
+test=resets               core reset alone in mid-traffic with the NoC and scheduler models,
                           APB accesses during it and right after it, accesses in the first
                           cycle after it, APB reset alone in mid-traffic, a planned core
                           reset after a flush
+test=ordering             read and full write to one line in adjacent cycles in both orders,
                           AW far ahead of W with a full then a partial write, a partial write
                           while five lines of its set evict one another, a dirty eviction
                           under a held write data link then a read-back, a read of the
                           newest of 1 to 10 full writes waiting behind a held request link,
                           32-byte writes with reads among them, cold traffic with adversarial
                           returns
+test=models               the nine scenarios of the Model counterexamples document, then
                           after a flush and a planned core reset:
                           16 full writes to 16 cold check lines, then a read or a full write
                           to a 17th, and four full writes to one set, then a fifth miss there;
                           after a flush, 16 passes of 16 read misses to 16 check lines at
                           once, their fills returned 400 cycles late and their beats 6
                           cycles apart, done within 940 cycles, except the fill of miss k
                           in pass k, which returns at once, after which a full write that
                           misses must take slot k and leave within 150 cycles, and a read
                           of a resident line beside its idle slot must complete; a read
                           of a resident line beside an idle slot of a full write in
                           another way of its set;
                           a full write or a read that hit, held back by withheld write data
                           while five other lines of its set miss, then a read-back;
                           a partial, a full and a partial write to one line with one ID, back
                           to back, with the old-line read outstanding;
                           INJECT path 3 on the fill of a clean line, with correct data, no
                           poison and a check-line parity entry of unit 7;
                           a read 0 to 3 cycles after a write of its line, same and other ID,
                           check line resident and cold, then a read after B;
                           a read stream with eight writes while ``sch_req_ready`` is high in
                           every second cycle, in both phases, with 120- and 40-cycle round
                           trips, every write leaving east and answered within 500 cycles;
                           flush hold (below);
                           request link starvation (below)
+test=random +seed=1       500 random bursts over a hot protected area, an unprotected area,
+test=random +seed=2       the edge of a 4 KB region and unmapped space, with back-pressure on
                           every link and adversarial returns; seeds 3 to 14 are run by hand
                           (the bench has at most twelve runs)
=========================  =====================================================================

Every run ends drained, with the DRAM comparison before and after a
flush, and a check that no unexpected status bit or log entry remains. A
watchdog fails a run that passes its cycle limit or sees no AXI handshake
for 5,000 cycles with transfers open.

The design-review findings are covered as follows:

=======  ==================================================================
Finding  Run and case
=======  ==================================================================
DR-1     ordering (five lines of one set), models (scenario 1)
DR-2     ordering (adjacent cycles, both orders), models (scenario 2)
DR-3     ordering (adversarial cold traffic), safety (cache parity), errors
         (fill parity), models (scenario 3)
DR-4     stream
DR-5     partial
DR-6     partial, ordering (32-byte writes with reads)
DR-7     errors (double-bit error under a partial write)
DR-8     resets
DR-9     ordering (held write data link), models (scenario 4)
DR-10    resets
DR-11    safety (region-table writes under traffic)
DR-13    latency
DR-14    ordering (AW ahead of W), models (scenario 5)
DR-15    workload
DR-16    stream
CR-1     models (flush hold)
CR-2     partial (lines of the figure with ``sch_req_ready`` in every second
         cycle)
CR-3     random, seeds 1 to 14 (drain)
=======  ==================================================================

DR-12 concerns the floorplan and has no bench case.

Flush hold
~~~~~~~~~~

A flush that reads a dirty check line leaves it clean in the cache, and its
write-back can wait behind granted writes whose data is held. The step makes
line V dirty and the least recently used of its set, with three more lines
of the set read after it and four other check lines resident. It then holds
``sch_wd_ready`` low, queues full writes to the four other check lines, which
fill the queue of granted writes, and sets CTRL.FLUSH. After 300 cycles, more
than a walk of all 256 lines takes, a miss to a fifth line of the set evicts
V (a read in one pass, a full write in the other) and two data lines of V
are read. The write data is released 200 cycles later. The step fails when:

* any read returns other data than written, or a fault output rises,
* V's check line is written back while the write data is held (the case was
  not reached),
* V's check line is not read from DRAM again (V was not evicted),
* V's check line is read from DRAM before its write-back request,
* CTRL.FLUSH does not clear, or DRAM after a second flush differs from the
  image.

Request link starvation
~~~~~~~~~~~~~~~~~~~~~~~

The last step of the models run (SR-6) holds ``sch_req_ready`` high in every
second cycle for 4,000 cycles, first in the phase in which the model takes
reads from a free link (the read phase) and then in the other (the write
phase). The master keeps four one-line reads and four writes queued at every
moment, to resident lines of two areas of 16 KB, so that reads and writes
always wait at the block's inputs. The writes are full lines in one pass and lower
halves in another, each half adding an old-line read and a merged write. A
line must reach the request link within 352 cycles (``REQUEST_BOUND``) of its
acceptance (its AR handshake, or the later of its AW handshake and its last W
beat). In the pass with half lines a read has one 120-cycle round trip more
(472 cycles) and a half line two (592 cycles). These are the port bounds of
the specification, section Request arbiter, derived from the arbiter's bound
and the queue depths, not from measurements. After the first
line that waits longer, the step stops issuing and frees the link, so the
rest drains and the run goes on. The step prints the longest wait of each
kind.

Figures
-------

A run prints ``FIGURE name value``. Cycles are counted from the rising edge
at which a handshake is taken to the first rising edge at which the result
is seen, so six register stages give six.

==============================  ========  ====================================================
Figure                          Run       Measurement
==============================  ========  ====================================================
read_gbytes_per_s               workload  R beats x 32 / (4,096 cycles x period), over a
                                          window that starts 600 cycles into the traffic
write_gbytes_per_s              workload  W beats in the same window
partial_cycles_per_line         partial   cycles from the first east write of the 33rd line
                                          to the last east write of the 321st, over 288
read_latency_cycles             latency   largest gap from a beat's handshake on ``sch_rd``
                                          to its first valid cycle on ``axi_r``
lockstep_report_cycles          lockstep  largest gap from the first affected transfer
                                          (``sch_wd`` beat for the data path, R beat for
                                          the check path, ``sch_req`` for the address
                                          path) to ``fault_lockstep``
read_stream_gbytes_per_s        stream    all read bytes over first AR to last R
write_stream_gbytes_per_s       stream    all write bytes over first AW to last B
cold_partial_cycles_per_line    partial   as partial_cycles_per_line, on the cold stream of
                                          32-byte writes
==============================  ========  ====================================================

The stream run fails when either stream figure is below the specification's
minimum for cold streams (section Sizing). The cold partial figure is printed
and not judged. An address-path fault is often reported before its request leaves, which gives a
negative gap.

Running
-------

Verilator builds the bench from the project root with the RTL, the SRAM
models and ``tb/files.f`` (``--binary --timing``), and the binary runs once
per plusargs entry with ``+period_ns=0.909`` added. The same files run in
the team's simulator (see ``tools/``) with the run's plusargs and a seed.
All twelve runs together take about 27 seconds in Verilator against the
bench's budget of 40, of which the models run takes about 8.5, the stream
run about 4.5, the lockstep run about 4.5 and the partial run about 3. The
random run takes about a second for each further seed (``+test=random
+seed=N``).

The RTL holds concurrent assertions (the release 1.1 context checks A1 to
A5 of the microarchitecture, the flush and fill-slot checks of the check
cache, and in ``queue_fifo`` that an entry write covers every push and
writes no live entry). With the W buffer's entry write tied low in a scratch
copy of the RTL, the run ``test=latency`` of ``make bench-assert`` failed on
the first; tied high, eleven of its twelve runs failed on the second. Verilator compiles them into the sign-off
bench as well, and the team's simulator checks them in its own runs. ``make
bench-assert`` (``tests/bench_assert.sh OUT_DIR [JOBS] [RUNS_FILE]``) builds
the same bench with ``--assert`` and runs the twelve runs, or the plusargs
lines of RUNS_FILE, with ``tests/context_events.sv`` bound in. That module
prints for each run how often the new context paths were taken (``EVENTS``
lines).

The twelve runs and random seeds 3 to 80 never grant an old-line read in the
cycle of a late snapshot's capture, and never hold an AXI read for a
capture. ``make context-pressure`` (``tests/context_pressure_top.sv``) runs
the random run with the scheduler model's check-line reads slower and the
request link less ready, set from outside the locked testbench. Seed 21
(80 extra cycles, 55% ready) grants an old-line read in a capture cycle, and
fails with the capture lost beside the grant. Seeds 25 (80 cycles, 40%) and
28 (150 cycles, 75%) hold an AXI read for a capture. Without the hold both
still pass their data checks, because the held read would have taken a
context below 32, whose check inputs never see the bank output, so only A5
catches it there. Of 180 such runs (seeds 1 to 30 at 80 and 150 extra cycles
and 40, 55 and 75% ready) all pass.

The read path alone is driven by ``make read-context``
(``tests/read_context_tb.sv``): an AXI read in a low and in a
top-half context, an old-line read grant beside the late snapshot of
another entry, a capture without the word, old and AXI beats at the decoder
input, ``local_idle`` with old beats in stages 1 to 3, and the free index
with reserved contexts. The bench fails when the capture is lost beside a
grant, when a capture without the word writes its row, when the check
inputs ignore the bank output, or when old beats hold a failed read.

The extra bench (``tests/bench/chambal_iecc_extra_tb.sv``) reuses the
reference model and the scheduler model and runs inside the sign-off
command's coverage and mutant checks, not in its bench check. Besides the
five runs of release 1.1 (context pressure, late snapshots, a full merged
write queue, a reset in mid-traffic and flushes under traffic) it holds one
run for each repaired defect of release 1.1. Each of them fails on the RTL
before its repair and passes on the repaired RTL.

Its request monitor checks ``sch_req_first`` of every request in every run
against the interface document. A data read must ask for beat 1 first
exactly when it is the first line of a burst that starts at the upper beat,
and every fill, old-line read and write must ask for beat 0. The data reads
of one line are matched in AR order with the lines that the AXI master
expects to reach DRAM, and a data read with no such line fails.

=======================  ======================================================================
Run                      What it checks
=======================  ======================================================================
``flush_fill``           a full write to an uncached check line 148 to 292 cycles after a
                         flush starts (one line, and a burst over two check lines): after the
                         flush DRAM holds the right check bytes of every untouched line, and
                         of every line after a second flush
``flush_grant``          30 rounds of 40 partial writes to six check lines of one set, with
                         reads returned in 1 to 3 cycles and ``sch_wd_ready`` high 30% of the
                         time; each flush ends within 5,000 cycles
``flush_reads``          a flush of 64 dirty check lines beside one-line reads in every cycle
                         that AR allows; it ends within the microarchitecture's bound
                         (256 + 11 cycles for each dirty line and one more, and a status read)
``apb_reset``            FAULT_STATUS reads, W1C writes and IRQ_ENABLE writes overtaken by a
                         core reset at many offsets; each ends OKAY with its value or effect,
                         or with PSLVERR and no effect
``log_fields``           LOG_DETAIL is zero for east link parity errors, and LOG_ADDR holds the
                         AXI line for W parity errors and the burst's first line for a
                         misplaced ``wlast``, with W before and after AW, and the AXI line
                         that failed for decode errors (a read and a write of no region, the
                         second line of a burst past 7/8 of a 4 KB region, and a one-beat
                         read of the upper half of that region's last line)
``flush_drain``          a flush of one dirty line with ``sch_wd_ready`` or ``sch_req_ready``
                         held low for 1,000 cycles, then a core reset of 3, 11 or 30 cycles:
                         FLUSH_BUSY stays 1 until the write-back is in DRAM, and every line of
                         the check line reads back clean after the reset
``refetch_update``       a fill with a bad parity bit on a read's check word and a full
                         write of the next line of that check line, presented at each cycle
                         from 45 before to 15 after the fill, at round trips of 60, 100, 150
                         and 200 cycles: the written line reads back exact and unpoisoned
``power_up_late_clock``  power-up with ``clk`` stopped until after the APB reset's release:
                         reads of ID, FAULT_STATUS and LOG_INFO before ``clk`` starts end with
                         PSLVERR within two wait states; after ``clk`` starts and ``rst_n``
                         rises 3 to 8 cycles later, the fault outputs are 0 from the third
                         edge and the log and FAULT_STATUS read 0, also after logged faults
``reset_clock_stopped``  a core reset while ``clk`` is stopped after a flush: a read, a write
                         and a read of IRQ_ENABLE end with PSLVERR within two wait states and
                         have no effect, and the block works after the restart
``clear_clock_stopped``  153 cases of an APB reset released while ``clk`` runs, ``clk``
                         stopped 19 to 27 edges after the third ``apb_pclk`` edge that
                         follows, an AXI parity error or a decode error taken up to 5 or 10
                         edges before the stop, then a core reset and a second APB reset with
                         ``clk`` stopped: no fault of before the resets is seen afterwards
``request_first``        cold check lines and every request kind: at least 8 fills, old-line
                         reads, writes, data reads of beat 0 first and data reads of beat 1
                         first (one-beat, three-beat and four-beat bursts from both beats, in
                         a protected and an unprotected region) must pass the request
                         monitor's ``sch_req_first`` check
=======================  ======================================================================

Their limits on what they see: ``flush_fill`` checks DRAM contents, not that
the fill was requested; ``apb_reset`` accepts 0 or 0xA5 in IRQ_ENABLE after
an OKAY write, because the reset clears a write that was applied just before
it, so it cannot catch an OKAY write that was lost; ``refetch_update``
accepts the read's failing word poisoned when the write came before the
refetch was accepted, as the interface states for a dirty line. The power-up
runs start from unknown register contents, in which the simulator keeps the
acknowledge path unknown and so cannot show a clear that ends too early;
``clear_clock_stopped`` therefore makes the stale state at the ports, and
the RTL before the repair fails it in two of its 153 cases only, so a
change of pipeline depth could move the window out of its sweep.

``make read-beside-partial`` (``tests/read_beside_partial_tb.sv``) drives
the top level with a driver of its own and the scheduler model of the
locked testbench. It offers AXI reads to distinct warm lines in every cycle
beside one partial line every four to six cycles, at round trips of 120,
130 and 160 cycles, and checks read data, write responses and the check
bytes after a flush. It fails when the read rate leaves 95% to 101% of the
smaller of the arbiter's and the contexts' bounds (Chambal-IECC
microarchitecture, section Release 1.1), or when partial lines fall more
than 5% behind their rate. Run with the contexts of release 1.0
(``READ_PARTIAL_CONTEXTS=0``) on release 1.1's RTL it fails four of its five
runs, and release 1.0's RTL fails it in the other direction.

Four-state check
----------------

``make xcheck`` runs a short bench of its own, ``xcheck_tb`` in
``tb/xcheck_tb.sv``, in the simulator with four-state values and no
register initialization. It is not one of the twelve runs. The RTL is copied
into the output folder first, so a planted fault never touches ``rtl/``.

The clocks run from time zero with both resets high, so every register is
unknown. The bench fails if no ready or valid output is unknown at that
point, because a simulator that initializes registers would prove nothing.
Then it goes through these steps:

* both resets, the APB reset released 30 ``clk`` cycles before the core
  reset,
* two region-table entries, then light traffic: a full write, a partial
  write with a read beside it, an unprotected partial write and an unmapped
  read, against a scheduler model that returns reads in order after 120
  cycles,
* the core reset alone with a read and a write open, an APB access during
  it and one right after it, the table programmed again and more traffic,
* the APB reset alone under AXI traffic, then traffic once more,
* beside all of this, a second copy of the design that powers up with
  ``clk`` stopped: both resets are asserted and the APB reset is released
  before ``clk`` starts, and the core reset is released six cycles after.
  From four cycles later its fault outputs must be 0 in every ``clk``
  cycle, and ID, FAULT_STATUS, LOG_INFO, LOG_ADDR and LOG_DETAIL must read
  back over APB as the ID value and zeros.

From four cycles after the first release, outputs are checked at every
falling edge of their clock, later resets included:

========================================================  =================================
Outputs                                                   Must be 0 or 1
========================================================  =================================
every ready and valid, ``axi_bid``, ``axi_bresp``,        in every ``clk`` cycle
``axi_bpar``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``,
``axi_rpoison``, ``axi_rctlpar``, ``sch_req_write``,
``sch_req_tag``, ``sch_req_order``, ``sch_req_first``,
``sch_req_par``, ``sch_wd_last``, ``sch_wd_ctlpar``,
the five fault outputs, ``scan_out``
``apb_pready``, ``apb_pslverr``                           in every ``apb_pclk`` cycle
``axi_rdata``, ``axi_rdatapar``                           while ``axi_rvalid`` is high
``sch_req_addr``                                          while ``sch_req_valid`` is high
``sch_wd_data``, ``sch_wd_mask``, ``sch_wd_datapar``      while ``sch_wd_valid`` is high
``apb_prdata``, ``apb_prdatapar``                         when a read completes
========================================================  =================================

Data registers carry no reset, so the byte parity made from data is judged
with its data. A transfer that waits 2,000 cycles is a stall and fails the
run, and so does a run that judged fewer than 1,000 ``clk`` cycles or
completed fewer than 12 writes and 15 reads. The run prints ``XCHECK PASS``
or ``XCHECK FAIL`` and takes about a second.

Scan shift check
----------------

``make scan-sim`` works on the netlist after global placement, the first
stage that has scan chains. It follows each ``scan_out`` bit back through
buffers, inverters and scan flops to its ``scan_in`` bit, which gives the
length of the chain and whether it inverts, and it requires every scan flop
to lie on exactly one chain. The kit's scan flop has only an inverting
output, so a chain inverts when it holds an odd number of flops and
inverters.

The netlist is then simulated with the kit's cell models, the SRAM and
clock-gate models of ``models/`` and timing checks off. ``scan_en`` and
``scan_mode`` are held high, both clocks run in phase at 100 MHz, and every
``scan_in`` bit gets a pseudo-random sequence of its own for the longest
chain plus 512 cycles. The shift bench, ``scan_shift_tb`` in
``tb/scan_shift_tb.sv``, finds for each chain the delay after which
``scan_out`` repeats its input, plain or inverted, in every cycle. A chain
passes when that delay and polarity are its traced length and polarity.
The check prints ``SCAN SIM PASS`` or ``SCAN SIM FAIL`` and takes about ten
seconds.

On the netlist of the full RTL (41,098 scan flops, six flops without scan:
the four reset synchronizer flops and two first stages of synchronizers):

=====  ============  ==========  ========  ============
Chain  Clock         Length      Inverts   Shift result
=====  ============  ==========  ========  ============
0-14   ``clk``       2,734 each  no        as traced
15     ``apb_pclk``  88          no        as traced
=====  ============  ==========  ========  ============

Results
-------

All twelve runs pass in Verilator (sign-off's bench run) and in the
simulator (``make bench-sim``), with the same figures:

=============================  ===========  ======
Figure                         Measured     Limit
=============================  ===========  ======
read_gbytes_per_s              35.2         35.2
write_gbytes_per_s             35.2         35.2
partial_cycles_per_line        3.875        4.0
read_latency_cycles            6            6
lockstep_report_cycles         4            6
read_stream_gbytes_per_s       27.5         25.0
write_stream_gbytes_per_s      27.6         25.0
cold_partial_cycles_per_line   4.36         none
=============================  ===========  ======

The cold streams stay below their aim of 30.3 GB/s. The four-state check and the scan
shift check were not run again with this bench, which they do not use.

In the fill-slot step the 16 read misses of a pass end at most 737 cycles
after the first AR (bound 940), and the full write that misses on the one
free slot reaches the link within 21 cycles (bound 150).

With ``sch_req_ready`` high in every second cycle, the lines of the partial
figure drain with DRAM equal to the image in both phases, at 4.66 cycles per
line over all 416 lines (not judged).

In the flush hold step the write-back of V's check line is requested 6 and
7 cycles after the write data is released, and its fill 5 and 9 cycles after
that. The step was also run on the check-line cache as it was before the
flush hold was added (the RTL before the fix of CR-1), where it fails in both
passes:

=====================================  ===============================  ========
Check                                  Before the fix                   With it
=====================================  ===============================  ========
reads of V's data lines                poisoned words and single-bit    as
                                       miscorrections, 6 beats in each  written
                                       pass
fault outputs                          ``fault_uncorrectable`` and      quiet
                                       ``fault_correctable`` rise
fill of V's check line                 191 cycles before its            after
                                       write-back, in both passes       it
=====================================  ===============================  ========

Lines from the run before the fix::

  BENCH FAIL: cycle 93000: read ID 8 at 0x100100000 beat 0 (line 0x104000 half 0) fits none of 1 allowed values
    word 0: got 68204aeb05b38c53 poison 1, newest expected 68204aeb05b38c53 poison 0
    word 1: got 45f8c534c6a2620e poison 0, newest expected 45f8c534c6a26a0e poison 0
  BENCH FAIL: cycle 93275: flush hold, read miss in the set: check line 0x107800 filled from DRAM in cycle 92746, before its write-back in cycle 92937

The random run passes with seeds 1 to 14, each drained at its first DRAM
comparison, in Verilator, and seeds 1 to 14 pass in the simulator as well.
With the drain's quiet time cut from 48 cycles to one (a local change), all
14 seeds still pass, but seeds 2, 3, 4, 6, 7, 11, 12 and 13 find DRAM short
of a merged write at the first comparison and need 2 to 8, so the comparison
of DRAM itself, not the quiet time, decides the end of the run.

The starvation step gave these longest waits from acceptance to the request
link, in cycles, against the specification's port bounds:

=========================  ===========  =========  ==========
Writes                     Link ready   Read       Write
=========================  ===========  =========  ==========
full lines                 read phase   100 (352)  33 (352)
full lines                 write phase  82 (352)   33 (352)
32-byte                    read phase   175 (472)  333 (592)
32-byte                    write phase  178 (472)  321 (592)
=========================  ===========  =========  ==========

The bounds count full queues with alternation at every step, and the
longest waits are about half of them. With full lines neither kind comes
near its bound, because translation order is shared: once the write queue
is full, the next write holds up the reads behind it. The 32-byte writes
wait for tracker entries, which turn over in one round trip.

Checking the checks
-------------------

Each output check was seen to fail on a bad input. A wrapper around the
design, built outside the repository, corrupted one output at a time by
plusarg: the parity of ``axi_b``, ``axi_r``, ``sch_req``, ``sch_wd`` and APB
read data, and, with parity kept consistent, ``rdata``, ``rpoison``,
``rresp``, ``rlast``, ``rid``, ``bresp``, ``sch_wd_data``, ``sch_wd_mask``,
``sch_req_addr``, ``scan_out`` and ``fault_correctable``. Every corruption
failed the latency or lockstep run with the matching message. The DRAM
comparison, the read scoreboard, the error log check and the watchdog failed
on earlier versions of the design, on a WRAP write stored in swapped halves,
on miscorrected data after a fill with a parity error and on a deadlock of
two partial writes. The drain failed on the mutants that lose merged bytes
(not drained after 20,000 cycles, DRAM differing from the image), the 16
fill-slot passes on the fill-slot mutants, the starvation step on the earlier
arbiter that gave reads the even and writes the odd cycles (a write waited
620 cycles against the bound of that time, 500 plus one round trip), and the
flush hold step on the check-line cache without the flush hold.

Two steps were added for mutants that the runs missed, and each failed on
its mutant: the single-bit error at every position on a checker-copy
corrector with one bit of a column constant inverted (an unexpected lockstep
fault), and the sweep of every injected data bit on a checker-copy injection
decoder with one bit of its index inverted (``fault_lockstep`` never rises
for bit 19).

The two checks outside the bench each have a planted fault in
``tests/cases/``, and so do two extra bench runs. ``make bench-cases``
patches a copy of the RTL, runs the extra bench run in the simulator and
fails unless that run fails with its message. It runs in CI.

======================  ==========================================  ==========================
Target                  Fault                                       Seen
======================  ==========================================  ==========================
``make xcheck-case``    the output valid of the skid buffer loses   ``sch_req_valid`` and
                        its reset (a patch on a copy of the RTL)    ``sch_wd_valid`` unknown
``make scan-sim-case``  the scan enable of the first flop of chain  chain 3 shows no delayed
                        3 is tied low (an edit of a copy of the     copy of its input
                        netlist)
``make bench-cases``    the translator's event register never       ``log_fields``: LOG_ADDR
                        loads the AXI line                          of every decode error
``make bench-cases``    a check-line fill asks for beat 1 first     ``request_first``, and 12
                                                                    other extra runs: the
                                                                    fill's ``sch_req_first``
======================  ==========================================  ==========================

The locked testbench does not compare LOG_ADDR of decode errors, and its
scheduler model uses ``sch_req_first`` only to order the returned beats.
The block takes a fill's beats in either order, so the fill's request field
is the only output that shows the second fault.

Mutant check
------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and starts every run from all-ones register contents. On this
bench it caught 28 of 30 (26 needed) and 16 of 20 in control logic (14
needed), so both bars are met, on release 1.1 and on the repaired RTL. The
repaired RTL's draw numbers two of the same survivors one higher (21 and 28,
below); the draw's line for 28 names the function and the register, not the
element of the record array. Before the stream run judged its rates it
caught 27 and 16, and before the fill-slot and join-window steps 26 and 14.

These steps were added for mutants that the runs missed, and each was seen
to fail on its mutant:

* Tracker entry 13's beat 1 never set at allocation keeps its old mark for
  ever, and from any start an earlier line with both halves leaves it set.
  The partial run now ends with 48 lower halves alone, back to back, so that
  every entry takes a line with new bytes in its first beat only; with the
  mutant, entry 13 merges the earlier line's upper half into the new line,
  which the DRAM comparison sees.
* The AR line count loaded without a handshake never follows the bursts
  taken, so the balance counts every read as its start value (0 or 31
  lines). The latency run now ends with one-line reads and writes presented
  together, with the balance watch of the master on; with the mutant, after
  every read seven or more writes are taken in a row while AR waits.
* Fill slot 13 left out of the search that tells whether any slot is free
  (the index search still takes it) makes a miss retry while slot 13 is the
  only free slot. Each pass of the fill-slot step frees one slot early and
  sends a full write that misses; with the mutant, the write of pass 13 waits
  for the first slow fill and passes its 150-cycle bound.
* A fill slot's beat 0 mark cleared in every cycle clears the mark of slot 0
  whenever all 16 slots are live, so a fill whose beats arrive apart never
  ends. The fill-slot step holds the two beats of every fill 6 cycles apart
  with all 16 slots live; with the mutant, slot 0's fill never ends and the
  step fails its bounds in pass 0.
* The presence compare of the read path that ignores the way of one slot
  makes a read wait for an idle slot in another way of its set, which no
  query then asks to fetch. Each pass of the fill-slot step reads a resident
  line beside the idle slot of its full write; with the mutant, the read of
  pass 2 hangs.
* Tracker entry 17 taken as joinable in every state lets a lower half join in
  the first cycle after the entry's first old beat, when the registered
  compares of the write queue head still show the entry joinable and no
  merged-write place yet, so beat 0 has been merged without the new bytes.
  The join-window step holds the upper half's first old beat to a set cycle
  and the second four cycles later, finds that cycle by bisection on entry 0
  (a lower half queued 13 cycles before the first old beat) and meets it on
  every entry; with the mutant, the read-back of entry 17's line fits no
  allowed value and the run does not drain.
* The prefetch line with bit 25 of its sum stuck at 1 lies outside every
  protected region, so the region check drops every prefetch and no data goes
  wrong, but each cold check line is fetched only on demand. The stream run
  now fails when either stream is below the specification's minimum for cold
  streams; with the mutant, they run at 10.80 and 10.83 GB/s.

======  =============================================  =======  =============================================
Number  Survivor                                       Draw     Why the ports cannot show it
======  =============================================  =======  =============================================
28      a write record at depth 8 not compared         all      the W buffer holds at most eight beats from
        against a new read                                      their handshake to their record's admission,
                                                                and every record has at least one beat, so a
                                                                record with eight ahead of it has not had its
                                                                last beat taken at the read's pick, nor at
                                                                its earlier AR, and either order is allowed
21      first APB reset synchronizer flop without      all      the APB port leaves reset one cycle early,
        reset                                                   which the interface allows
98      ``axi_bid`` reloaded while ``axi_bvalid`` is   control  the B fields are read only with valid, and
        low                                                     ``axi_bpar`` is reloaded with them
97      read-data select taken without a handshake     control  the select is read only in the cycle after
                                                                a handshake, which loads it in both designs,
                                                                and every register loaded from it is read
                                                                only with its valid
102     lookups not paused for a waiting refetch       control  the refetch's tag read still waits for a
                                                                cycle with no lookup, and such cycles come:
                                                                the read in the snapshot stage stops the
                                                                read queue, and writes cannot take a lookup
                                                                in every cycle for longer than their queues
                                                                last (two W beats per full line, tracker
                                                                entries for half lines). The snapshot stage
                                                                pins its way meanwhile, so the refetch is
                                                                only later
105     slot 4's line match left out of the slot hit   control  a line with a live slot had its tag written
                                                                when the slot was taken, and its way stays
                                                                pinned, so the tag compare finds it; the
                                                                slot match decides only when that tag fails
                                                                its parity, and no input reaches the stored
                                                                tags
======  =============================================  =======  =============================================

Not checked
-----------

* Scan capture, and ``scan_mode``, which no cell of the netlist reads. The
  scan check covers shifting only.
* The four-state check runs light traffic, so a control register that is
  only reached by rare traffic could still start unknown unseen. Sign-off's
  gate-level runs from random start states cover part of this.
* The internal ordering point is seen only through data, with no direct
  check of request order on the east link, apart from the fill after the
  write-back in the flush hold step.
* TABLE_PENDING is checked only to be clear after the table writes, and
  the hold of AXI addresses while a table write waits is not observed.
* Region-table parity errors, because no input reaches the stored table.
  Their type and LOG_ADDR are therefore unchecked, while the decode errors
  that share the translator's event register are checked in ``log_fields``.
* A flip of the main copy's check path by two bits, and continuous
  injection on the main copy.
* The latency of ``fault_*`` outputs against their status bits, which are
  not visible at the ports.
* Units of logged events are accepted from a small set where the interface
  document does not tie the event to one unit.
