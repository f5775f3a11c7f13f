======================
Chlorite-CSE interface
======================

Chlorite-CSE has four interfaces: the channelizer stream on the west edge, the packet port on the east edge, the
frame timing input and the interrupt on the east edge, and the test ports. The stream, the frame timing input and
the interrupt are in the ``core_clk`` domain. The packet port is in the ``fabric_clk`` domain, and every request is
executed in the core domain. This document gives what is seen at these ports and registers, and the outcome
wherever two requests or events can meet on one address or resource. The function behind it is given in the
specification (``spec.rst``).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 13 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 150 MHz (6.667 ns)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 66 MHz (15.15 ns), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - Fabric domain reset, active low
   * - ``chan_valid``
     - in
     - 1
     - core
     - A beat is offered
   * - ``chan_ready``
     - out
     - 1
     - core
     - The block takes a beat at this edge
   * - ``chan_data``
     - in
     - 128
     - core
     - One beat, eight ARFCNs of 16 bits
   * - ``pkt_cmdval``
     - in
     - 1
     - fabric
     - A request word is offered
   * - ``pkt_cmdeop``
     - in
     - 1
     - fabric
     - Last word of the request packet
   * - ``pkt_cmddata``
     - in
     - 32
     - fabric
     - Request word
   * - ``pkt_cmdack``
     - out
     - 1
     - fabric
     - The request word is taken at this edge
   * - ``pkt_rspval``
     - out
     - 1
     - fabric
     - A response word is offered
   * - ``pkt_rspeop``
     - out
     - 1
     - fabric
     - Last word of the response packet
   * - ``pkt_rspdata``
     - out
     - 32
     - fabric
     - Response word
   * - ``pkt_rspack``
     - in
     - 1
     - fabric
     - The response word is taken at this edge
   * - ``frame_strobe``
     - in
     - 1
     - core
     - Frame boundary of the modem's timebase
   * - ``frame_number``
     - in
     - 22
     - core
     - Frame number, read when ``frame_strobe`` is 1
   * - ``irq``
     - out
     - 1
     - core
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static in functional mode
     - Test mode, 0 in functional mode. It bypasses the reset synchronizers and enables every clock gate.
   * - ``scan_in``
     - in
     - 8
     - chains 0 to 6 core, chain 7 fabric
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chains 0 to 6 core, chain 7 fabric
     - Scan chain outputs

Every input goes through its port buffer straight to a flop, and every output comes from a flop. The one input
that also drives logic directly is ``pkt_rspack``. The parameter ``LANES``, the number of correlator lanes, is
reported in the RESOLVE register.

Channelizer stream
==================

A beat is taken at a rising edge of ``core_clk`` at which ``chan_valid`` and ``chan_ready`` are both 1. ARFCN a
(0 to 7) occupies ``chan_data[16a+15:16a]``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``chan_data[16a+7:16a]``
     - I of ARFCN a, two's complement
   * - ``chan_data[16a+15:16a+8]``
     - Q of ARFCN a, two's complement

The block places no rule on ``chan_valid`` and ``chan_data`` outside the edges at which a beat is taken.
``chan_ready`` is a flop that reacts to a transfer one cycle late, so it can stay 1 for one more edge after a
transfer, and two beats can be taken at consecutive edges. Every beat taken is used once, in order. The block
takes beats at an average rate of at most one per eight core cycles.

``chan_ready`` is 0 from the cycle in which ``core_rst_n`` asserts until the core domain's reset is released. It
rises at the earliest one cycle after the release, at the third rising edge of ``core_clk`` after ``core_rst_n``
rises. A fabric reset has no effect on the stream.

Frame timing and interrupt
==========================

``frame_strobe`` and ``frame_number`` are captured at every rising edge of ``core_clk``. When the captured
``frame_strobe`` is 1, the FRAME register takes the ``frame_number`` captured at the same edge.

``irq`` is 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1. It is a flop and follows a change of either register
one core cycle later. A core reset sets it to 0.

Packet port
===========

The packet port carries request packets from the host and response packets back. A word is transferred at a
rising edge of ``fabric_clk`` at which the valid and the acknowledge of its direction are both 1, and a packet
ends with the word whose ``eop`` is 1.

Protocol rules
--------------

The port follows the Basic VCI rules whose violations are listed in the reference document "Vérification du
protocole Basic VCI", section "Débogage et messages d'erreurs":

- The initiator holds ``pkt_cmdval`` and every request field from the first word of a packet until its last word
  is acknowledged, and holds each word until it is acknowledged.
- The block holds ``pkt_rspval``, ``pkt_rspdata`` and ``pkt_rspeop`` from the first word of a response until its
  last word is acknowledged, and changes a word only after it has been acknowledged.
- Every request gets exactly one response, in the order of the requests, and no response is sent without a
  request.
- A request has the length declared in its header, and a response has the length given in the table of
  operations below.
- ``pkt_cmdack`` and ``pkt_rspval`` are 0 within eight fabric cycles of ``fabric_rst_n`` asserting. The block
  clears them in the cycle in which the reset asserts.

The block never acknowledges by default. ``pkt_cmdack`` is a flop decided from registered inputs, and it is never
1 in the cycle in which ``pkt_cmdval`` rises, so the rule on default request acknowledgement never applies. The
block accepts ``pkt_rspack`` held at 1 by default.

A response is complete in the block before ``pkt_rspval`` rises, and its words follow on consecutive cycles while
``pkt_rspack`` is 1, so a response never has a gap caused by the block. ``pkt_rspack`` loads the next word
directly, so the word after an acknowledged one is on the pins in the next cycle.

A request packet has at most 16 words. The block takes the words of a longer packet up to its ``eop``, discards
those after the sixteenth and answers with the status LENGTH. The block may hold ``pkt_cmdack`` at 0 for any
number of cycles, for example while a response is waiting or while a request is held.

The block holds one request at a time. It collects the next request while a response is being sent, but passes it
to the core only after the last word of the previous response has been loaded into the output register and any
cell-queue removal of that response has finished. The core executes the requests in the order received.

Request header
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Use
   * - [31:28]
     - opcode
     - Operation
   * - [27:24]
     - L
     - Length of the operation
   * - [23:16]
     - reserved
     - Ignored
   * - [15:0]
     - address
     - First register (READ, WRITE) or first log entry, bits [7:0] (CAND_READ). Ignored by CELL_READ.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 11 14 43

   * - Opcode
     - Name
     - L
     - Request words
     - Response words
     - Operation
   * - 1
     - READ
     - 1 to 15
     - 1
     - 1 + L
     - Reads registers address to address + L - 1.
   * - 2
     - WRITE
     - 1 to 15
     - 1 + L
     - 1
     - Writes the L data words to registers address to address + L - 1.
   * - 3
     - CELL_READ
     - 1 to 7
     - 1
     - 1 + 2L
     - Returns the L oldest cells of the queue. They are removed when the response's last word is acknowledged.
   * - 4
     - CAND_READ
     - 1 to 7
     - 1
     - 1 + 2L
     - Reads the candidate log entries address[7:0] to address[7:0] + L - 1, modulo 256.

The first response word is the status word. A READ returns the register values after it in address order. A
CELL_READ and a CAND_READ return two words per record after it, first bits [31:0] of the record and then
{16'b0, bits [47:32]}. When fewer cells are queued than L, the missing cells are sent as zero words.

Status word
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [31:28]
     - Opcode of the request
   * - [27:24]
     - L of the request
   * - [23:16]
     - CELL_READ answered OK: number of cells returned, min(L, cells queued). Otherwise 0.
   * - [15:4]
     - 0
   * - [3:0]
     - Status code

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - The request was executed.
   * - 1
     - RESET
     - A core reset cut the request, so it was not executed or its result was lost.
   * - 2
     - OPCODE
     - The opcode is not 1 to 4, or L is 0 or above the limit of its operation.
   * - 3
     - LENGTH
     - The ``eop`` came before or after the length that the header declares, or the packet has more than 16 words.
   * - 4
     - ADDRESS
     - A READ or WRITE reaches a register beyond 0x0B (address + L - 1 above 0x0B).

When several codes apply, the first in the order OPCODE, LENGTH, RESET, ADDRESS is sent. The fabric side decides
OPCODE, LENGTH and RESET and answers such a request itself, without passing it to the core, and the core decides
ADDRESS. A request with the status OPCODE is answered with the status word alone. Any other failed request is
answered with the declared response length, the status word followed by zero words. A failed request has no
effect. In particular a WRITE with the status ADDRESS writes no register.

Records
-------

Candidate log entry, written by the scheduler for every FCCH candidate:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [47:45]
     - ARFCN
   * - [44:29]
     - Coarse frequency, in 1/65,536 turn per symbol, including the quarter turn of the FCCH tone
   * - [28:13]
     - Centre beat of the FCCH burst
   * - [12:0]
     - FRAME bits 12:0 when the scheduler takes the candidate from its detector

Cell record, written to the cell queue for every burst that passes the parity check:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [47:45]
     - ARFCN
   * - [44:39]
     - BSIC
   * - [38:17]
     - FN
   * - [16:9]
     - Candidate log index of the FCCH candidate that the cell was found from
   * - [8:3]
     - Peak timing hypothesis h (0 to 63)
   * - [2:0]
     - Peak frequency bin (0 to 7)

A log entry that has not been written since power-up has undefined contents, because the SRAM is not cleared.

Registers
=========

The registers are 32 bits wide and addressed by word. Unused bits read 0, and writes to them are ignored. A write
to a read-only register or field is ignored and answered OK.

.. list-table::
   :header-rows: 1
   :widths: 8 14 17 61

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x00
     - ID
     - RO
     - 0x43534501
   * - 0x01
     - ENABLE
     - RW
     - [7:0] enable of each ARFCN. Reset 0.
   * - 0x02
     - DETECT
     - RW
     - [1:0] shift, [7:4] thr, [15:8] count, used by the tone detectors' flags. Reset shift 1, thr 8, count 128
       (0x00008081).
   * - 0x03
     - IRQ_ENABLE
     - RW
     - [0] cell queued, [1] queue overflow, [2] parity failure. Reset 0.
   * - 0x04
     - IRQ_STATUS
     - RO, [2:1] write 1 to clear
     - [0] queue not empty (level), [1] queue overflow (sticky), [2] parity failure (sticky). Reset 0.
   * - 0x05
     - QUEUE
     - RO
     - [8:0] cells queued, 0 to 256. Reset 0.
   * - 0x06
     - RINGS
     - RO
     - [5:0] ring busy, [15:8] ARFCNs with a deferred booking, [23:16] ARFCNs with a booking (deferred or
       not). Reset 0.
   * - 0x07
     - FCCH_COUNT
     - RO, a write clears
     - [15:0] candidates, [31:16] deferrals, each saturating at 65,535. Reset 0.
   * - 0x08
     - CELL_COUNT
     - RO, a write clears
     - [15:0] records written to the queue, [31:16] parity failures, each saturating at 65,535. Reset 0.
   * - 0x09
     - FRAME
     - RO
     - [21:0] ``frame_number`` at the last ``frame_strobe``. Reset 0.
   * - 0x0A
     - RESOLVE
     - RO, a write clears [15:0]
     - [15:0] longest resolution time in core cycles, from the start of a job to the decoder's result for it
       (a record, written or dropped at a full queue, or a parity failure), saturating at 65,535. [19:16] passes,
       ceil(64 / ``LANES``). [27:20] ``LANES``. Reset 0x01830000 at 24 lanes.
   * - 0x0B
     - CAND_NEXT
     - RO
     - [7:0] log index of the next candidate. Reset 0.

A write of any value to FCCH_COUNT or CELL_COUNT clears both of its fields. A write to RESOLVE clears [15:0]. A
write to IRQ_STATUS clears bit 1 and bit 2 where the written value has a 1, and bit 0 follows the queue only. The
allowed range of the DETECT fields is given in the specification.

Collisions and ordering
=======================

The core executes one request at a time, in the order received. It reads the registers of a multi-word READ in
address order, one register per core cycle. A WRITE takes effect in one core cycle, all of its registers
together, so no event and no other request sees a part of it.

Registers and units
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write to ENABLE while detectors, bookings, captures or resolutions run
     - The new enables apply from the next beat. A rising enable clears its detector, which starts from its reset
       state. A falling enable stops the detector's clock, discards its pending candidate and cancels its
       booking or deferral at once. A capture or resolution already under way for that ARFCN completes, and its
       cell can still be queued. A candidate that the scheduler has already taken is still logged and counted,
       and it is booked only if its ARFCN is enabled again by the time its log entry is written.
   * - A write to DETECT while a detector is counting a run, is armed or has a candidate pending
     - The new settings apply to the flags from the next beat. The sums are not cleared, so a flag near the
       change may rise late, early or not at all. The timing, the tone sums and a pending candidate do not
       depend on DETECT and are not affected. DETECT is meant to be changed while every ARFCN is disabled.
   * - A write to IRQ_STATUS in the cycle in which the same bit is set
     - The bit stays 1.
   * - A write to FCCH_COUNT or CELL_COUNT in the cycle of a counted event
     - The field is cleared and the event is counted, so the field becomes 1.
   * - A write to RESOLVE in the cycle in which a job ends
     - RESOLVE[15:0] is cleared, and that job's time is not recorded.
   * - A write to RESOLVE while a job runs
     - RESOLVE[15:0] is cleared, and the job's whole time, counted from its start, is recorded when it ends.
   * - A write to IRQ_ENABLE
     - ``irq`` follows one core cycle after the write.
   * - A READ of several registers
     - The registers are read in consecutive core cycles, so the values are not one snapshot. The two fields of
       one register are read together.

Cell queue
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A CELL_READ while the decoder writes a record
     - The response holds the oldest min(L, queued) records as queued when the core starts the request. A record
       written in the same cycle is not included. It stays queued for a later CELL_READ, and no record is lost.
   * - A CELL_READ with fewer cells queued than L
     - The count field gives the number returned, the missing cells are zero words, and only the returned cells
       are removed.
   * - Two CELL_READ requests sent back to back
     - The second is not passed to the core until the core has confirmed the removal of the first response's
       cells, so it returns the next cells. A cell is returned again only when a fabric reset cancels the
       removal of a response whose last word was not acknowledged (below).
   * - A record while the queue is full (256 cells)
     - The record is dropped and IRQ_STATUS[1] is set. CELL_COUNT does not count it.

Candidate log
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A CAND_READ of an entry that the scheduler writes in the same cycle
     - The scheduler's write has priority and the read waits. The response holds either the old or the new
       entry (the order is free), and both operations complete.
   * - A CAND_READ of an entry overwritten since its candidate
     - The entry holds the newer candidate, 256 candidates later. CAND_NEXT tells which entries are recent.

Resets
------

The fabric domain learns of a core reset through a synchronizer, whose output is the fabric's view of the core
reset. The core domain learns of a fabric reset in the same way. Each view starts as running when its own domain
is reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Request words presented while ``core_rst_n`` is low
     - ``pkt_cmdack`` is 0 from the fourth rising edge of ``fabric_clk`` after ``core_rst_n`` falls at the
       latest, and it stays 0 while the fabric's view shows the core in reset. Up to four words may be taken
       in between, and every packet that they belong to is answered RESET.
   * - A request taken before the core reset whose response the fabric side has not taken over when its view
       of the core reset rises
     - Answered RESET, with the declared response length.
   * - A response that the fabric side has taken over before its view of the core reset rises
     - Sent unchanged, from the core's response buffer, which the core reset does not clear.
   * - A packet cut by the core reset
     - Its remaining words are taken after the fabric's view of the reset falls, up to the ``eop``, and it is
       answered RESET (or OPCODE or LENGTH, which come first). It never reaches the core.
   * - A CELL_READ whose removal is pending when the core reset asserts
     - The removal is cancelled. The queue is empty after the core reset in any case.
   * - A request presented in the first cycle after ``core_rst_n`` rises
     - ``pkt_cmdack`` can rise once the fabric's view of the core reset has fallen, which happens at the third
       rising edge of ``fabric_clk`` after ``core_rst_n`` rises at the latest. The core domain has left its reset
       before the request reaches it, and the request is executed and answered OK.
   * - Request or response words during ``fabric_rst_n`` low
     - ``pkt_cmdack``, ``pkt_rspval``, ``pkt_rspeop`` and ``pkt_rspdata`` are 0 from the cycle in which the reset
       asserts, and no word is taken. A request being collected or held in the fabric domain is discarded, and
       a response being sent is abandoned.
   * - A request that the core has started when its view of the fabric reset rises
     - The request completes, so a WRITE takes effect whole, and its response is dropped. The host must read
       back or rewrite the registers.
   * - A request passed to the core but not started when the core's view of the fabric reset rises
     - Dropped without effect and without a response.
   * - A CELL_READ whose response is being sent when ``fabric_rst_n`` asserts
     - The cells are removed if and only if the response's last word was acknowledged at a ``fabric_clk`` edge
       before ``fabric_rst_n`` asserted. Otherwise the removal is cancelled, the cells stay queued, and the next
       CELL_READ returns them again.
   * - A request presented in the first cycle after ``fabric_rst_n`` rises
     - ``pkt_cmdack`` can rise once the fabric domain's reset is released, two rising edges of ``fabric_clk``
       after ``fabric_rst_n`` rises. The fabric's view of the core reset starts as running, so the request is
       executed and answered OK.
   * - Both resets
     - The outcomes of the two resets combine. A word taken while the fabric's view shows the core in reset
       belongs to a packet that is answered RESET. A request with a word taken while ``core_rst_n`` is low is
       answered RESET. When ``core_rst_n`` rises within one fabric cycle of that word, it may instead be
       executed after the core reset and answered OK. A request presented in the first cycle after the later
       of the two pins rises is executed and answered OK.

The minimum length of each reset is given in the specification. A core reset returns every register to its reset
value, so the host must write ENABLE and IRQ_ENABLE again after it, and DETECT unless its reset value is wanted.
A fabric reset leaves the registers, the cell queue and the candidate log unchanged, apart from the completion of
a request that the core has started and a removal whose last response word was acknowledged.
