Safety unit, translator and lockstep compare
============================================

The safety unit (``safety_unit``) holds every APB register of the block in the
core clock domain. The APB slave itself is a small state machine in the
``apb_pclk`` domain that passes each access to the core side over a
four-phase request and acknowledge. The address translator
(``addr_translator``) reads the region table straight from the safety unit's
registers, and ``lockstep_compare`` delays the inputs of the checker copy and
compares the outputs of the two copies. Port and register behaviour is given
in Chambal-IECC interface, sections Registers and Resets. These notes cover
how it is built.

APB crossing
------------

An access runs as follows:

* In the first access-phase cycle the APB side checks parity, stores address,
  write data, direction and the parity result in holding registers, and
  raises ``request``.
* ``request`` reaches the core through a two-flop synchronizer. The core
  decodes the holding registers, performs the access, loads the response
  (``core_rdata``, ``core_error``) and raises ``core_ack``.
* ``core_ack`` returns through a two-flop synchronizer. The APB side then
  loads PRDATA, PRDATAPAR and PSLVERR from the response, raises PREADY for
  one cycle and drops ``request``. The core drops ``core_ack`` when it sees
  ``request`` low.

A new request is raised only after the acknowledge of the previous one has
been seen low, so a stale acknowledge can never complete an access.

The holding registers are read in the core domain only while the synchronized
request is high, and the response registers are read in the APB domain only
while the synchronized acknowledge is high. Both buses are therefore stable
when sampled. The constraints must still bound these paths with a
datapath-only maximum delay of one core clock period (0.909 ns) instead of
cutting them, so that the data settles before the control that qualifies it.

=====================================  ==============================
Access                                 ``apb_pclk`` cycles, setup to
                                       completion
=====================================  ==============================
any register, core running             6
any access while the core is in reset  3 (PSLVERR)
region register write                  6 plus the wait for an idle
                                       translator
=====================================  ==============================

The six-cycle figure holds for every phase of ``clk`` against ``apb_pclk``,
because the core side needs at most five core cycles (4.5 ns) and the
acknowledge is sampled on the next ``apb_pclk`` edge.

The core's reset state reaches the APB domain through a synchronizer with no
reset of its own. While it shows the core in reset, an access completes with
PSLVERR in its first access cycle and never raises a request. The state it
samples, ``core_reset_safety``, falls with ``rst_n`` also while ``clk`` is
stopped, so this holds at power-up and in a clock stop. The APB side raises a
request only once the core is out of reset, by when the core has lowered
``core_ack``, so neither the acknowledge nor its synchronizer needs a reset. A
request that is already raised is answered by the core side alone. An access
that the core performed before its reset ends with its data or effect, and a
request that the core sees while in reset is refused with PSLVERR and no
effect. The core clock must therefore run while such a request waits.

Resets
------

``apb_presetn_sync`` comes from the APB reset synchronizer, and ``rst_n`` is
the unit's own register of the synchronized core reset (``core_reset_safety``
in the top), which changes in the same cycle as every other unit's and falls
with ``rst_n`` also while ``clk`` is stopped. The APB reset is carried into
``clk`` as ``clear_request`` through a synchronizer that the core reset does
not touch, and it alone clears the error log, FAULT_STATUS and the fault
outputs.

* ``clear_taken`` (the synchronizer's output) holds the log, FAULT_STATUS and
  the fault outputs cleared. It has no reset, and at power-up it follows the
  request from the second ``clk`` edge.
* ``clear_taken`` also returns to the APB side through a two-flop
  synchronizer as the acknowledge. The APB side drops ``clear_request`` on
  the acknowledge only while it sees the core out of reset. Until ``clk``
  has run the core out of reset, ``clear_taken`` may hold its power-up value
  (also while ``clk`` is stopped), so no such value can end the clear before
  the core has run it.

=============================  ===========================  ==============================
Registers                      Cleared by                   Notes
=============================  ===========================  ==============================
APB state, PREADY, PSLVERR     APB reset                    holding registers have no reset
``table_hold``                 core reset
request synchronizer, ack,     none                         ack falls with the request
response, clear synchronizer
CTRL, IRQ_ENABLE, INJECT,      core reset                   region parity bits reset to 1
region table
FAULT_STATUS, log              APB reset (in ``clk``)       kept through a core reset
fault outputs                  APB reset (in ``clk``)       frozen while ``rst_n`` is low
=============================  ===========================  ==============================

The region parity bits reset to 1 because that is the odd parity of an
all-zero byte. An empty table thus has no parity error.

Registers and side-band signals
-------------------------------

===================  =======================================================
Item                 Implementation
===================  =======================================================
CTRL.FLUSH           a write of 1 gives a one-cycle ``flush_start``; the
                     bit reads ``flush_busy | flush_start``, so the core must
                     raise ``flush_busy`` in the cycle after the pulse
STATUS               ``flush_busy``, ``table_hold`` and ``cache_dirty`` as
                     they are in the cycle of the read
FAULT_STATUS         set by the OR of every unit's ``err_status`` each cycle;
                     a set wins over a W1C clear of the same bit
INJECT               drives the ``inject_*`` outputs directly;
                     ``inject_fired`` clears ARM only while CONTINUOUS is 0,
                     and an INJECT write in the same cycle wins
fault outputs        registered from FAULT_STATUS one cycle after it
                     changes; ``fault_irq`` is the OR of FAULT_STATUS AND
                     IRQ_ENABLE
===================  =======================================================

A region write cannot overlap another APB access, so TABLE_PENDING always
reads 0 over APB. It is still visible to the core as ``table_hold``.

Error log
---------

Each core unit *u* (1 to 9) reports on index *u*-1 of ``err_valid``,
``err_type``, ``err_addr``, ``err_detail`` and ``err_status``. The safety
unit adds its own APB parity event on index 2 (unit 3, type 1) with zero
address and detail.

* When the log is empty, the lowest-numbered unit with an event that cycle is
  recorded and VALID is set.
* When the log is full, an event of the logged unit with the logged type sets
  REPEAT, whichever other units report in that cycle.
* A LOG_CLEAR write empties the log. An event in the same cycle becomes the
  new first error, so it is never lost.
* Bit 11 of ``err_detail`` is reserved and is stored as 0.

APB parity errors are detected on the APB side and carried with the request,
so they are logged only while the core is running. A read checks only
PCTLPAR, since PWDATA carries nothing on a read.

Region table
------------

The table leaves the safety unit as one packed bus, ``region_table``, of
type ``logic [7:0][143:0]``. Entry *r* is ``region_table[r]``:

=========  ==================================================
Bits       Contents
=========  ==================================================
31:0       REGION_AXI_LO as stored
63:32      REGION_AXI_HI as stored
95:64      REGION_DRAM_LO as stored
127:96     REGION_CFG as stored
143:128    odd parity, bit 128+4k+b covers byte b of register k
=========  ==================================================

Reserved bits are stored as 0 and covered by the parity. The parity is
generated from the stored value when the register is written.

A write to a region register raises ``table_hold`` and waits. In the first
cycle in which ``translate_idle`` is also high the register and its parity
are written, ``table_hold`` falls in the next cycle and the acknowledge is
raised. The core must count every address that it has accepted and not yet
translated, in both copies, as in flight. The checker copy receives the
table two cycles late with the rest of its inputs, which is consistent
because no translation is running in either copy when the table changes.

Address translator
------------------

The translator has a fixed latency of two cycles and takes a request every
cycle.

* Stage 1 compares the AXI line address with all eight entries at once. An
  entry matches when it is valid, its SIZE_LOG2 lies in 12 to 36, the
  address bits at and above SIZE_LOG2 equal the AXI base, and the AXI base
  bits below SIZE_LOG2 are zero. The stage also finds, for each entry, whether
  the offset lies in the top eighth of the region, and checks the parity of
  each entry.
* Stage 2 picks the lowest matching entry with a one-hot AND-OR select and
  forms both addresses.

Both bases are aligned to the region size (Chambal-IECC interface, section
Data units and address translation). Base and offset therefore occupy
disjoint bits, and every sum in the address formulas is built as an OR. With
*m* = SIZE_LOG2 - 6 and *o* the line offset:

* data line = DRAM base line OR *o*, XOR ``inject_address_mask``,
* check line = DRAM base line OR (7 << (*m* - 3)) OR (*o* >> 3),
* ``out_word`` = bits 2:0 of the line address.

A DRAM base that breaks the alignment rule gives the OR, not the sum. An
entry whose SIZE_LOG2 lies outside 12 to 36 never matches.

Only the winning entry and the entries below it can change the result, so
only they are parity checked. With no match, all eight are. A parity error
forces ``out_decode_error`` and sets ``out_table_parity_error``.

``out_protected`` is high only for a protected translation without a decode
error. ``out_check_line`` and ``out_word`` are meaningful only then, and
``out_data_line`` only without a decode error. Every output register is
reset, and the flags are qualified by the valid bit.

Lockstep compare
----------------

``check_in`` is ``main_in`` delayed by exactly two cycles. ``main_out`` passes
two delay registers and one side register, ``check_out`` passes one side
register, and the two side registers are compared. The XOR of each group of
32 bits is ORed into a registered group flag, and the group flags are ORed
into the registered ``mismatch``.

=====================================================  =======
Event                                                  Cycle
=====================================================  =======
differing value on ``main_out``                        *c*
matching value on ``check_out``                        *c* + 2
both in the side registers                             *c* + 3
group flag high                                        *c* + 4
``mismatch`` high                                      *c* + 5
FAULT_STATUS.LOCKSTEP set (``err_status`` from core)   *c* + 6
``fault_lockstep`` high                                *c* + 7
=====================================================  =======

``mismatch`` is high for one cycle for each compared cycle that differs. The
core turns it into an event of unit 9, type 7.

We compare in every cycle, with no valid qualifier. The delay, side and
compare registers are reset, so nothing is flagged while ``rst_n`` is low.
After reset the checker copy sees two cycles of all-zero inputs, which stand
for the two cycles in which the main copy was still in reset. This is
correct only if an all-zero input holds a copy in its reset state, so every
register of a copy that reaches ``main_out`` must be reset, or load only
values that are zero when the copy's inputs are zero.

Memories and clock gate
-----------------------

The SRAM models in ``models/`` carry the pin names of the kit's LEF views.

* The single-port models register read data on the rising edge when
  ``ce_in`` is high and ``we_in`` is low. A write, or a cycle without
  ``ce_in``, leaves ``rd_out`` unchanged, and a write replaces the word.
* ``fakeregfile_128x64`` writes each bit whose ``wmask_in`` bit is 1 on
  ``wclk`` and registers read data on ``rclk`` when ``ren_in`` is high. Both
  clocks are tied to ``clk`` in ``sram_check_parity``, and a read of the word
  being written returns the old word.
* Each wrapper instantiates its macro as ``u_macro``. Read data is valid in
  the cycle after ``ce && !we``.

``clock_gate`` instantiates the kit cell ``ICGx1_ASAP7_75t_R`` as ``u_icg``,
with ``test_enable`` on the cell's SE pin. The kit's own Verilog model of
this cell drives its clock through timing-check signals that Verilator leaves
undriven, so ``models/ICGx1_ASAP7_75t_R.v`` gives a latch model that is open
while CLK is low.

Verification status
-------------------

Each unit was simulated on its own in Verilator and in the four-state
simulator, and each of these checks was seen to fail on a deliberately broken
copy of the RTL:

* SEC-DED: 40 data words with all 72 single-bit errors, every double-bit
  error of four words and 4,000 random ones, and the poisoned check byte.
* Translator: about 18,000 translations over 400 random tables against a
  model of the address formulas, with corrupted parity, undefined sizes and
  address injection.
* Lockstep compare: the delay of ``check_in`` and the five-cycle mismatch
  latency over 2,000 cycles of random 700-bit outputs.
* Safety unit: every register, unmapped and read-only accesses, both parity
  errors, log priority, REPEAT and clear, a held region write, core reset
  alone (also during a held write), APB reset alone, and the fault outputs.
* SRAM models, wrappers, synchronizer, reset synchronizer and clock gate.

These units were not synthesized here, so the stage depths above are
estimates until the first synthesis reports them.
