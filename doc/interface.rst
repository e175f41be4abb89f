========================
Lorandite-DMC interface
========================

Lorandite-DMC is seen from outside through four request ports on the core clock, a PHY interface on
the memory clock, the clock, reset and mode pins, and the scan ports. Four configuration registers
are written in-band through port 0. This document gives what can be observed at each of them, which
is what the testbench checks. How the block works inside is in the Lorandite-DMC specification.

Every ``pN_*`` and ``phy_*`` output comes straight from a flop, and every ``pN_*`` input and
``phy_rdata``, ``phy_rvalid`` go straight into one. The only exception is ``pN_rsp_ready``, which
also enables the port's output skid buffer.


Ports
=====

The request and response ports exist once per port, with *N* from 0 to 3. They are timed to the
core root, which runs from ``clk_core_src``, ``clk_safe`` or ``clk_scan`` depending on the mode. The
PHY ports are timed to the memory root in the same way.

.. list-table:: Request port *N*
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pN_req_valid``
     - in
     - 1
     - A beat is offered
   * - ``pN_req_ready``
     - out
     - 1
     - The port takes a beat at this edge if one is offered
   * - ``pN_req_addr``
     - in
     - 32
     - Byte address of the request, first beat only
   * - ``pN_req_write``
     - in
     - 1
     - 1 for a write, first beat only
   * - ``pN_req_size``
     - in
     - 2
     - 0, 1, 2, 3 for 16, 32, 64, 128 bytes, first beat only
   * - ``pN_req_wdata``
     - in
     - 64
     - Write data of the beat
   * - ``pN_req_wstrb``
     - in
     - 8
     - Byte enables of the beat, ignored on reads
   * - ``pN_req_last``
     - in
     - 1
     - Last beat of the request

.. list-table:: Response port *N*
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pN_rsp_valid``
     - out
     - 1
     - A response beat is offered
   * - ``pN_rsp_ready``
     - in
     - 1
     - The master takes the beat at this edge
   * - ``pN_rsp_rdata``
     - out
     - 64
     - Read data, zero on write and error beats
   * - ``pN_rsp_last``
     - out
     - 1
     - Last beat of the response
   * - ``pN_rsp_write``
     - out
     - 1
     - 1 on the response to a write
   * - ``pN_rsp_err``
     - out
     - 1
     - 1 on every beat of an error response

.. list-table:: PHY ports, memory root
   :header-rows: 1
   :widths: 42 10 10 38

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``phy_cke``
     - out
     - 1
     - Clock enable, always 1
   * - ``phy_cs_n``, ``phy_ras_n``, ``phy_cas_n``, ``phy_we_n``
     - out
     - 1 each
     - Command
   * - ``phy_ba``
     - out
     - 2
     - Bank
   * - ``phy_addr``
     - out
     - 13
     - Row, column or mode
   * - ``phy_wdata``
     - out
     - 32
     - Write word
   * - ``phy_wmask``
     - out
     - 4
     - Byte lane *i* of the word is not written when bit *i* is 1
   * - ``phy_wvalid``
     - out
     - 1
     - A write word is on ``phy_wdata``
   * - ``phy_rdata``
     - in
     - 32
     - Read word
   * - ``phy_rvalid``
     - in
     - 1
     - A read word is on ``phy_rdata``

.. list-table:: Clocks, resets and mode pins
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Dir
     - Meaning
   * - ``clk_core_src``
     - in
     - 140 MHz fast source of the core root
   * - ``clk_mem_src``
     - in
     - 100 MHz fast source of the memory root
   * - ``clk_safe``
     - in
     - 50 MHz safe source of both roots
   * - ``clk_scan``
     - in
     - 25 MHz scan clock of both roots in test mode
   * - ``rst_core_n``, ``rst_mem_n``
     - in
     - Domain resets, active low, asynchronous
   * - ``safe_sel_core``, ``safe_sel_mem``
     - in
     - Asynchronous select, 1 asks for ``clk_safe``
   * - ``safe_active_core``, ``safe_active_mem``
     - out
     - Asynchronous status, 1 while the root runs from ``clk_safe``
   * - ``test_mode``
     - in
     - Static, 1 puts both roots on ``clk_scan`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - Scan shift enable, 0 outside scan test
   * - ``scan_in``, ``scan_out``
     - in, out
     - Eight scan chains, 8 bits each way

.. list-table:: Outputs in reset
   :header-rows: 1
   :widths: 45 55

   * - Output
     - Value
   * - ``pN_req_ready``, ``pN_rsp_valid``
     - 0 while ``rst_core_n`` is low, and ready stays 0 until the port opens. After ``rst_mem_n``
       falls, ready is 0 from the fourth rising edge of the core root at the latest
   * - ``pN_rsp_rdata``, ``pN_rsp_last``, ``pN_rsp_write``, ``pN_rsp_err``
     - 0
   * - ``phy_cke``, ``phy_cs_n``, ``phy_ras_n``, ``phy_cas_n``, ``phy_we_n``
     - 1, 0, 1, 1, 1 (NOP with CKE high) while ``rst_mem_n`` is low
   * - ``phy_ba``, ``phy_addr``, ``phy_wdata``, ``phy_wvalid``
     - 0
   * - ``phy_wmask``
     - 0xF
   * - ``safe_active_core``, ``safe_active_mem``
     - 0 while the domain's reset is low
   * - ``scan_out``
     - 0 outside shift


Requests
========

A beat is transferred at a rising edge of the core root when valid and ready are both high.
``pN_req_ready`` is registered and does not depend on ``pN_req_valid``, so the master may change or
withdraw an offered beat while ready is low. A request is a sequence of beats ending with the beat
that has ``pN_req_last`` set. Address, direction and size are taken from the first beat only.

* A read is one beat with ``pN_req_last`` set.
* A write is size/8 beats (2, 4, 8 or 16), with ``pN_req_last`` on the final one.
* Beat *b* carries bytes addr + 8\ *b* to addr + 8\ *b* + 7. Byte *i* of the beat is
  ``wdata[8i+7:8i]``, enabled by ``wstrb[i]``.
* The address must be aligned to the size.

Ready can stay low for any number of cycles, while the port's queue (``QUEUE_DEPTH`` requests) or
its buffer ring (32 slots of 32 bytes) is full, during a clock switch, and during and after a reset.
Besides its queue, a port holds the first beats of up to two more requests in its input skid buffer,
where they wait for queue space and slots. With its responses held, a port therefore takes ten
128-byte reads, although its ring has room for eight. Ready can also fall between the beats of a
write, and the master then holds the next beat.

A port handles its requests strictly in the order it accepted them.


Responses
=========

Each port answers its requests in exactly the order it accepted their first beats, errors and
configuration writes included. There is no order between ports.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Request
     - Beats
     - Response
   * - DRAM read
     - size/8
     - ``rsp_rdata`` laid out like write data, ``rsp_write`` 0, ``rsp_err`` 0, ``rsp_last`` on
       the final beat
   * - DRAM write
     - 1
     - ``rsp_write`` 1, ``rsp_last`` 1, ``rsp_err`` 0, ``rsp_rdata`` 0
   * - Configuration write
     - 1
     - As a DRAM write
   * - Error read
     - size/8
     - ``rsp_err`` 1, ``rsp_rdata`` 0, ``rsp_write`` 0, ``rsp_last`` on the final beat
   * - Error write
     - 1
     - ``rsp_write`` 1, ``rsp_last`` 1, ``rsp_err`` 1, ``rsp_rdata`` 0

Once ``pN_rsp_valid`` is high, it and the beat stay unchanged until the beat is accepted, also
across a clock switch. Only a core reset withdraws an offered beat. The beats of one response can
have idle cycles between them.

A write is answered only after it is complete in the DRAM, that is after the last word of its last
burst has left ``phy_wdata`` and tWR has passed. A configuration write is answered once its
memory-side values have been applied, or at once if it is a 16-byte packet at 0x10.


Examples
========

A 64-byte write
---------------

Port 1 writes 64 bytes at 0x0000_1040. The address gives banks 2 and 3, row 0 and column high
0x20, so both bursts use column 0x100.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 10 8 10 8 24

   * - Beat
     - valid, ready
     - addr
     - write
     - size
     - wstrb
     - last
     - Bytes
   * - 0
     - 1, 1
     - 0x0000_1040
     - 1
     - 2
     - 0xFF
     - 0
     - 0x1040 to 0x1047
   * - 1 to 6
     - 1, 1
     - ignored
     - ignored
     - ignored
     - 0xFF
     - 0
     - 0x1048 to 0x1077
   * - 7
     - 1, 1
     - ignored
     - ignored
     - ignored
     - 0xFF
     - 1
     - 0x1078 to 0x107F

On the PHY, counted in memory clocks from the first ACT with the default timings and an idle DRAM:

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 20 36

   * - Clock
     - Command
     - ``phy_ba``
     - ``phy_addr``
     - Data
   * - 0
     - ACT
     - 2
     - 0x0000
     -
   * - 2
     - WR
     - 2
     - 0x0100
     - Words 0 to 7 of bank 2 in clocks 2 to 9, ``phy_wvalid`` 1, ``phy_wmask`` 0
   * - 3
     - ACT
     - 3
     - 0x0000
     -
   * - 10
     - WR
     - 3
     - 0x0100
     - Words 0 to 7 of bank 3 in clocks 10 to 17
   * - 11
     - PRE
     - 2
     - 0x0000
     -
   * - 19
     - PRE
     - 3
     - 0x0000
     - The write is complete

The response is one beat with ``p1_rsp_write`` 1, ``p1_rsp_last`` 1 and ``p1_rsp_err`` 0, within
ten core clocks after clock 19, once the completion has crossed to the core.

A 16-byte read
--------------

Port 2 reads 16 bytes at 0x0000_0210, a single beat with ``p2_req_write`` 0, ``p2_req_size`` 0 and
``p2_req_last`` 1. The address gives bank 0, row 0, column 0x020 and words 4 to 7 of the burst. The
scheduler issues ACT (bank 0, row 0) at clock 0, RD (bank 0, ``phy_addr`` 0x020) at clock 2 and PRE
at clock 10. The PHY returns eight words, and the port keeps words 4 to 7. The response is two
beats. Beat 0 carries bytes 0x210 to 0x217 (word 4 in ``rsp_rdata[31:0]``, word 5 in
``[63:32]``), and beat 1 carries bytes 0x218 to 0x21F with ``p2_rsp_last`` 1.


Address decode and errors
=========================

The DRAM is bytes 0 to 0x03FF_FFFF. How an address maps to bank, row and column is given in the
specification, section Address map, bursts and masks. Port 0 also reaches the configuration window
at 0x8000_0000 to 0x8000_001F.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Request
     - Outcome
   * - Bits [31:26] zero, aligned, well framed
     - DRAM access
   * - Port 0, write of size 0 or 1, aligned, inside the window
     - Configuration write
   * - Address not aligned to the size
     - Error
   * - Bit 31 zero and bits [30:26] not zero
     - Error
   * - Bit 31 set on ports 1 to 3
     - Error
   * - Bit 31 set on port 0: any read, size 2 or 3, or outside the window
     - Error
   * - Write whose ``last`` comes before beat size/8
     - Error. The port takes the beats through ``last``.
   * - Write without ``last`` on beat size/8
     - Error. The port keeps taking beats until one has ``last`` set.
   * - Read whose only beat has ``last`` low
     - Error with size/8 beats. The port takes and discards the following beats up to and
       including the next one with ``last`` set.

An error request never reaches the DRAM and changes no register. Its response goes out in its place
in the port's order. An error write is answered after its last beat has been taken, and an error
read after the responses of all earlier requests.


Configuration registers
=======================

The window holds four 64-bit registers. A configuration write is 16 bytes (CFG0 and CFG1, or CFG2
and CFG3) or 32 bytes (all four), aligned. Beat *b* writes register addr[4:3] + *b*, byte by byte
under ``wstrb``. A register counts as written when at least one of its strobes is set. The
registers cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 15 15

   * - Register
     - Bits
     - Field
     - Reset value
     - Side
   * - CFG0 (0x00)
     - [3:0]
     - tRCD
     - 2
     - memory
   * -
     - [7:4]
     - tRP
     - 2
     -
   * -
     - [11:8]
     - tRAS
     - 5
     -
   * -
     - [15:12]
     - tRC
     - 7
     -
   * -
     - [19:16]
     - tRRD
     - 2
     -
   * -
     - [23:20]
     - tWR
     - 2
     -
   * -
     - [27:24]
     - tRFC
     - 7
     -
   * -
     - [31:28]
     - tMRD
     - 2
     -
   * -
     - [33:32]
     - CAS latency, 2 or 3
     - 3
     -
   * - CFG1 (0x08)
     - [11:0]
     - Refresh interval in 10 ns units
     - 750
     - memory
   * -
     - [15:12]
     - Postpone limit, 0 taken as 1 and above 8 as 8
     - 8
     -
   * - CFG2 (0x10)
     - [15:0]
     - Credit period in core clocks, 0 means 65,536
     - 1024
     - core
   * - CFG3 (0x18)
     - [8p+7:8p]
     - Budget of port *p* in bursts
     - 32 each
     - core

Timing fields are in memory clocks at 100 MHz, and a value of 0 acts as 1. A tRP below 2 acts as 2
for the next ACT of the same bank. CAS latencies 0 and 1 are not supported and must not be written,
and neither must a refresh interval below 100 units. Bits not listed are ignored. A memory-side
register keeps its value across a memory reset, because the core replays it, and every register
returns to its reset value at a core reset.

A written CFG0 or CFG1 takes effect at the DRAM between the bursts granted before the packet and
those granted after it. A written CFG2 or CFG3 takes effect at the next period boundary.


PHY interface
=============

The block launches every ``phy_*`` output at a rising edge of the memory root, and the PHY samples
it at its next rising edge. ``phy_rdata`` and ``phy_rvalid`` are sampled at the memory root's
rising edge. The PHY's root follows ``safe_active_mem``, so both ends always run from the same
source. The PHY side may take 5.0 ns of each 10 ns cycle at full rate and 10 ns of each 20 ns
cycle in safe mode.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Command
     - cs_n ras_n cas_n we_n
     - ``phy_ba`` and ``phy_addr``
   * - NOP
     - 0 1 1 1
     - zero
   * - ACT
     - 0 0 1 1
     - Bank, row
   * - RD
     - 0 1 0 1
     - Bank, column in A[8:0] with its low three bits zero, A10 = 0
   * - WR
     - 0 1 0 0
     - Bank, column as for RD
   * - PRE
     - 0 0 1 0
     - Bank, A10 = 0
   * - PRECHARGE ALL
     - 0 0 1 0
     - A10 = 1
   * - REF
     - 0 0 0 1
     - zero
   * - MRS
     - 0 0 0 0
     - ``phy_ba`` 0, A[2:0] = 011, A3 = 0, A[6:4] = CAS latency, A[12:7] = 0

Word 0 of a write goes out on ``phy_wdata`` in the same clock as its WR, and words 1 to 7 in the
seven clocks after it. ``phy_wvalid`` is high for those eight clocks, and ``phy_wmask`` carries the
burst's mask for each word. Word *w* of a burst holds bytes 4\ *w* to 4\ *w* + 3 of its 32-byte
block, byte *i* in bits 8\ *i* + 7 to 8\ *i*.

Each RD must bring back exactly eight words, flagged by ``phy_rvalid``, in the order of the RDs. The
block assumes no fixed latency and allows idle clocks between words. The latency must be finite,
since a memory clock switch waits for all read data.

``phy_cke`` is always 1. The PHY sees only NOP while the memory side is in reset, during the
initialization's wait and while the memory boundary is quiet for a switch.


Where requests meet
===================

Same address from two ports
---------------------------

The DRAM sees the two requests in the order the arbiter granted them, which the ports cannot
observe. The order is free. A request's bursts are consecutive in the command FIFO, so a read sees
an overlapping write of another port either completely or not at all. A read accepted after a write
response has been delivered, on any port, returns that write's data.

Within one port
---------------

Requests are executed in order. A read returns the data of every earlier write of the same port,
even if the write's response has not yet gone out. A read followed by a write returns the old data.
Of two writes the later one wins, byte by byte, and bytes without strobe keep their earlier value.

Shared buffers and the command stream
-------------------------------------

Ports 0 and 1 share one pair of SRAMs for each direction, and so do ports 2 and 3. All ports share
the command FIFO and the DRAM bus. These affect only latency, never data or order. A port whose
master stalls its responses or its write beats stalls only itself.

Configuration packet under traffic
----------------------------------

A packet at 0x00 is a barrier at the DRAM, whatever its strobes. Bursts granted before it run with
the old values, and bursts granted after it with the new ones. The DRAM bus is idle while the bursts
in flight finish and, for a new CAS latency, while PRECHARGE ALL and MRS go out. The packet's
response follows in port 0's order, after the values are applied. A packet at 0x10 changes credits
from the next period boundary and is answered once granted.

Refresh under traffic
---------------------

Refresh delays bursts and never reorders them. At most eight refreshes are postponed.

Clock switch under traffic
--------------------------

A switch of the core clock closes every ``pN_req_ready``, waits until every offered response beat
has been accepted, switches, raises or lowers ``safe_active_core`` and keeps the ports closed for 32
clocks of the new source. A write whose beats are interrupted continues afterwards with its next
beat. A switch of the memory clock finishes the bursts in flight, drives NOP through the switch and
for 32 clocks after it, and changes ``safe_active_mem``. In both cases no request is lost,
duplicated or reordered, and DRAM timing stays legal, since every wait only gets longer on the
slower clock. Only latency grows.

Resets
------

Each reset must be held low for at least 60 ns. No port accepts a beat while ``rst_core_n`` is low
or the link between the domains is not running, so ``pN_req_ready`` is 0 then. ``rst_mem_n``
reaches the ports through a synchronizer on the core root, so ready falls at a rising edge of the
core root, at the latest the fourth after ``rst_mem_n`` falls. A request whose beats are taken at
those edges is answered like any request outstanding at the memory reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - Core alone
     - Every queued and outstanding request is dropped without a response, and offered response
       beats are withdrawn. The DRAM keeps its contents, except that each 32-byte burst of a write
       outstanding at the reset is written completely or not at all. The configuration returns to
       its reset values. The ports reopen about 1.2 us after release at full rate (0.9 us with
       ``safe_sel_core`` high).
   * - Memory alone
     - Every request accepted before the reset gets its normal number of response beats, in order.
       A write is answered without error only if it was complete in the DRAM, and with
       ``rsp_err`` otherwise. A configuration write answered with ``rsp_err`` may or may not be in
       force after the reset, so software writes it again. A read beat is either correct data with
       ``rsp_err`` 0 or zero with ``rsp_err`` 1, and once one beat of a response is an error, every
       later beat of it is too.
       Beats already offered are delivered unchanged. Error responses can go out while the memory
       side is still in reset. A write whose beats were interrupted gets its error response only
       after the port has reopened and taken and discarded its remaining beats through ``last``.
       The ports reopen about 0.3 us after release. DRAM contents are lost.
   * - Both
     - As the core reset alone, but DRAM contents are lost.

A request offered in the first cycle after a reset is released is not taken at once, since ready is
still low. It is accepted at the first edge with ready high and completes normally. After a memory
reset its bursts wait for the DRAM initialization, about 101 us after release at full rate.
