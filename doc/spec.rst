============================
Lorandite-DMC specification
============================

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller. It takes
read and write requests from four interconnect ports at 140 MHz, splits each request into BL8
bursts and drives a 32-bit SDR SDRAM (four banks, 13-bit rows, 512 columns, 64 MB) through a PHY
outside the block at 100 MHz. Write data waits in a write buffer until its burst is issued, and
read data waits in a read buffer until its port takes it. Both buffers are built from eight IHP
two-port SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``). The block is one flat level named ``dmc``
with the top module ``dmc_top``, in IHP SG13G2. The plan's estimate of about 30,000 instances was
low: at ``QUEUE_DEPTH`` 8, the smallest allowed depth and the one we use, the first synthesis gave
42,410 cells (run r01), so the planned size is now about 42,000 cells.

The controller is predictable because every port's service is bounded by a credit budget and the
memory side works closed page, strictly in the order in which requests were granted. What a master
or the PHY sees is specified in the Lorandite-DMC interface document. The chip's side of clocks,
resets and test is in the integration notes.


Data flow
=========

A request enters its port through a two-entry skid buffer and waits in the port's request queue,
which holds ``QUEUE_DEPTH`` requests in flops (8 by default, 8 to 24 allowed). A read is a single
beat. A write brings its data beats with it, and they are written into the port's region of the
write buffer as they arrive. The write is offered to the arbiter only once its last beat is in the
SRAM, so no burst can reach the DRAM ahead of its data, and a slow master stalls only its own port.

The arbiter grants one request at a time. The command-pattern generator turns the granted request
into one, two or four bursts and pushes them into the command FIFO, one entry a core clock. The
FIFO carries them into the memory clock domain. Without contention (other ports idle, FIFO not
full, memory side idle) the first burst of a request is in the FIFO at most 6 core clocks after the
edge that accepted the request's last beat, which is the only beat of a read.

The scheduler takes bursts from the FIFO in order and issues ACT, RD or WR, and PRE for each one.
Read data from the PHY is written into the burst's slot in the read buffer. Once every slot of a
read is filled, the port reads the rows back and returns them on its response channel. A write is
answered once the memory side reports that its last burst has left the PHY interface and tWR has
passed.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Module
     - Clock
     - Job
   * - ``dmc_port`` (x4)
     - core
     - Input skid buffer, request queue, write data and masks, slot rings, response order,
       output skid buffer
   * - ``dmc_credit``
     - core
     - Credit counter of each port, period counter
   * - ``dmc_arbiter``
     - core
     - Round robin among ports with credit, then among the rest
   * - ``dmc_cpg``
     - core
     - Command-pattern generator: bank, row, column, slot and mask of each burst
   * - ``dmc_config``
     - core
     - Configuration window on port 0, core-side registers, configuration entries and replay
   * - ``dmc_cmd_fifo``
     - both
     - Asynchronous command FIFO in flops with Gray-coded pointers
   * - ``dmc_link`` (x2)
     - one each
     - Crossing handshake of one side
   * - ``dmc_sched``
     - memory
     - Bank and bus timing counters, issue loop, initialization, configuration barrier
   * - ``dmc_refresh``
     - memory
     - Refresh timer in units of time, refresh debt
   * - ``dmc_phy_if``
     - memory
     - PHY command, write data and read data registers
   * - ``dmc_wbuf``, ``dmc_rbuf``
     - both
     - Buffer control on each side, per-port Gray pointers
   * - ``dmc_clock_mux`` (x2)
     - sources
     - Glitch-free root mux of one domain, switch handshake, scan bypass
   * - ``dmc_clock_gate``, ``dmc_clock_gate_clear``, ``dmc_sync``, ``dmc_reset_sync``,
       ``dmc_reset_catch``, ``dmc_sram``
     - any
     - Wrappers of the kit clock gate (``sg13g2_slgcp_1``), the clearable gate of the root mux
       (``sg13g2_dllrq_1`` and ``sg13g2_and2_1``), synchronizers and the SRAM

Shared types, among them the command FIFO entry ``dmc_pkg::cmd_entry_t``, are in ``dmc_pkg``.


Address map, bursts and masks
=============================

A DRAM address is 26 bits of byte address. The bank bits sit directly above the 32-byte burst, so
that the bursts of one request fall into different banks and can overlap.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Address bits
     - Field
     - Use
   * - [1:0]
     - byte
     - Byte within a 32-bit DRAM word
   * - [4:2]
     - word
     - Word within the BL8 burst
   * - [6:5]
     - bank
     - ``phy_ba``
   * - [12:7]
     - column high
     - Column bits [8:3] on RD and WR
   * - [25:13]
     - row
     - ``phy_addr`` on ACT
   * - [31:26]
     - zero
     - Anything else is an error, or the configuration window on port 0

The DRAM column is ``{addr[12:7], addr[4:2]}``. Every burst starts at a column whose three low bits
are zero, so RD and WR always carry the column of word 0 of the burst.

Requests are 16, 32, 64 or 128 bytes (``size`` 0 to 3) and aligned to their size. A request covers
one burst per 32 bytes, rounded up. The bursts of one request are consecutive 32-byte blocks in the
same row and column, in consecutive banks, in address order.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Size
     - Bursts
     - Banks and words
   * - 16 B
     - 1
     - One bank. Writes mask the other half of the burst, and reads drop it.
   * - 32 B
     - 1
     - One bank
   * - 64 B
     - 2
     - Banks *b* and *b* + 1 with *b* even
   * - 128 B
     - 4
     - All four banks

Each port turns its write strobes into a 32-bit byte mask per burst. Bit 4\ *w* + *i* of the mask
is set when byte *i* of word *w* must not be written, because it was not strobed or lies outside
the request. The mask travels with the burst in its command FIFO entry and reaches ``phy_wmask``
one word at a time. For example, a 16-byte write at 0x100 with ``wstrb`` 0x0F on beat 0 and 0x00
on beat 1 writes only word 0, so its mask is 0xFFFF_FFF0.


Buffers and slot rings
======================

The eight SRAMs form four pairs of 256 rows of 64 bits. The low SRAM of a pair holds data bits
31:0 and the high SRAM bits 63:32.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Pair
     - Port A
     - Port B
     - Holds
   * - ``wb0``, ``wb1``
     - core write
     - memory read
     - Write data of ports 0 and 1
   * - ``wb2``, ``wb3``
     - core write
     - memory read
     - Write data of ports 2 and 3
   * - ``rb0``, ``rb1``
     - memory write
     - core read
     - Read data of ports 0 and 1
   * - ``rb2``, ``rb3``
     - memory write
     - core read
     - Read data of ports 2 and 3

Port *p* owns rows 128·(*p* mod 2) to 128·(*p* mod 2) + 127 of one write pair and of one read
pair, so one port's traffic never takes another port's space. Each region is a ring of 32 slots of
32 bytes. Slot *s* is rows 4\ *s* to 4\ *s* + 3 of the region, and row 4\ *s* + *k* holds bytes
8\ *k* to 8\ *k* + 7 of the burst.

A DRAM request takes one slot per burst, in request order, when it leaves the input skid buffer,
which it does only when its slots are free. A write commits its slots at its last beat. If the write
turns out to be badly framed, the allocation pointer is rolled back, so that no memory-side pointer
has to pass slots that never reach the FIFO. Error requests and configuration packets take no slot.

On the core side the two ports of a pair share the core's SRAM port through a round-robin arbiter,
one row a core clock. On the memory side the buffers move one 32-bit word a memory clock and
alternate between the two SRAMs of the pair (word 2\ *j* from the low SRAM at row 4\ *s* + *j*,
word 2\ *j* + 1 from the high SRAM at the same row).

For each port the memory side returns two Gray-coded pointers to the core. The write-buffer read
pointer passes a slot once the burst's last word has left ``phy_wdata`` and tWR has passed, so it
both frees the slot and completes the write. The read-buffer write pointer passes a slot once its
eight words are in the SRAM. A read slot is freed when the core has read its last needed row.
Because slots are taken before a request enters the queue, a master that holds its
``pN_rsp_ready`` low stalls only its own port.

SRAM read data is registered at the SRAM, in the pair's channel, before any logic. The SRAM's
clock-to-output is about 5.3 ns at the slow corner, which leaves only about 1 ns of a 140 MHz
cycle. ``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs are tied off inside ``dmc_sram``.
The SRAM data and mask inputs need about 0.95 ns of hold at the slow corner, so we expect a delay
cell on most of them (about 500 in all).


Arbitration and credits
=======================

The arbiter makes one grant at a time and may make the next grant while the last burst of the
previous one is written into the FIFO. A port's eligible request is its oldest request not yet
granted. A read is eligible at once, a write once all its beats are in the SRAM, and a
configuration packet once all its beats are in. Error requests are never offered.

Ports fall into two classes. Ports that hold credit and have an eligible request are served first,
in round-robin order. Only if there is none are the other ports with an eligible request served,
again in round-robin order, so the arbiter never idles while work waits. One round-robin pointer is
shared by both classes, and the search starts at the port after the last one granted.

A port's next request reaches the arbiter two core clocks after its grant is taken. When the
grant of a credited port is taken and that port holds another request not yet granted, the
arbiter picks only credited ports for those two clocks, so that a port alone in holding credit is
served back to back. A port whose every queued request is already granted has no eligible request,
and then the other ports are served. With QUEUE_DEPTH 8 and one-burst requests this is the normal
case, since more than eight bursts can wait between the arbiter and the DRAM.

Each port has an 8-bit credit counter, counted in bursts. At every period boundary (every
``PERIOD`` core clocks) each counter is loaded with its port's budget. A grant of *n* bursts
subtracts *n* and saturates at zero. A configuration packet is charged one burst per command FIFO
entry that it sends. Period and budgets are the core-side configuration registers (CFG2 and CFG3),
1024 core clocks and 32 bursts a port by default.

Worst-case service
------------------

The bound follows from the round robin and from the depth of everything between the arbiter and
the DRAM. Take a port whose oldest request of *n* bursts (at most 4) is eligible while the port
holds credit. Credited ports are served first, so at most three grants to other ports come before
its own, which is at most 12 bursts. Ahead of those there can be at most 4 bursts of a grant still
at the pattern generator, 8 in the command FIFO and 4 in flight at the scheduler. The request's
last burst is therefore at most the 32nd to be served.

At the default timings no burst holds the DRAM for more than 13 memory clocks. The worst case is a
write that finds its bank busy: ACT, tRCD (2), WR and seven more words, tWR (2), PRE and tRP (2)
before the next ACT. A read needs 12. A configuration entry with a new CAS latency needs 6 (PRE
ALL, tRP, MRS, tMRD). Refresh can take at most a batch of nine refreshes, 63 clocks, in that time.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Term
     - Default figure
   * - Bursts up to and including the request's last
     - 32
   * - Memory clocks for them, 32 x 13
     - 416
   * - Refresh batch, 9 x tRFC
     - 63
   * - Bound with credit, memory clocks
     - 479, that is 4.8 us at 100 MHz and 9.6 us in safe mode
   * - Wait for credit, at most one period
     - 1024 core clocks, that is 7.3 us at 140 MHz and 20.5 us in safe mode
   * - Bound without credit
     - 12.1 us at full rate, 30.1 us in safe mode

The bound runs from the moment the request is eligible to the moment its last burst has left the
PHY interface. A switch of the memory clock or a reset adds its own time.

Budgets also promise each busy port a share of every period, but only if all budgets fit into one
period at the worst-case burst cost:

   (sum of budgets x 13 + 63) x memory period  <=  ``PERIOD`` x core period

At full rate this allows a sum of 51 bursts with the default period (12 a port, for example). The
default budgets add up to 128, so they promise nothing beyond the bound above. With them every port
keeps credit for most of a period and the arbiter acts as a plain round robin. In safe mode both
clocks run at 20 ns and the sum may reach 73.


Command FIFO
============

The command FIFO holds 8 entries in flops. It is written on the core clock by ``dmc_cpg`` and read
on the memory clock by ``dmc_sched``, with 4-bit Gray-coded pointers. An entry is 62 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - 0 read burst, 1 write burst, 2 configuration
   * - ``port``
     - 2
     - Requesting port
   * - ``slot``
     - 5
     - Buffer slot of the burst in the port's ring
   * - ``bank``, ``row``, ``column``
     - 2, 13, 6
     - Bank, row and column high of a burst
   * - ``mask``
     - 32
     - Byte mask of a write burst, 1 = not written
   * - ``cfg_index``, ``data``
     - 1, 52
     - For a configuration entry, in place of the burst fields: CFG0 or CFG1 and the whole
       register value after the write

Memory-side configuration crosses only as FIFO entries, in order with the bursts, so no multi-bit
setting is ever sampled while it changes.


Issue loop
==========

The scheduler's issue loop is the critical loop of the design and completes in one memory clock.
In that clock it checks the timing counters of the four banks and of the data bus, selects one
command and reloads the counters that the command affects. Up to four bursts are in flight, one per
bank. The head of the command FIFO enters the in-flight table as soon as its bank has no burst in
flight. RD and WR go out strictly in FIFO order, so the order of data on the bus is the FIFO order
and every port's bursts complete in the order they were granted.

When several commands are legal in the same clock, the scheduler picks the first of:

#. RD or WR of the oldest burst in flight,
#. PRE, oldest burst first,
#. ACT of the oldest burst that waits for its ACT,
#. REF.

Each burst is precharged as early as timing allows, at max(ACT + tRAS, RD + 8) for a read and
max(ACT + tRAS, WR + 7 + tWR) for a write. SDR takes word 0 of a write with the WR command, and the
SRAM read and the ``phy_wdata`` register take two clocks. The memory side therefore prefetches the
first words of the head write burst from the SRAM into a small FIFO, and the scheduler issues WR
only once they are there, so a WR comes at its earliest legal clock or two clocks after its ACT,
whichever is later. At most four RDs wait for read data, and a further RD waits until the eighth
word of the oldest one has arrived.

Every counter counts memory clocks and its values are configured for 100 MHz. A slower clock only
makes every wait longer, so DRAM timing stays legal in safe mode and across a switch.


Command timing
==============

The scheduler holds these minimum distances, in memory clocks. Default values are those of CFG0.
The defaults cover a device with tRCD 20 ns, tRP 20 ns, tRAS 45 ns, tRC 67.5 ns, tRRD 15 ns,
tWR 15 ns, tRFC 66 ns and tMRD of 2 clocks, at CAS latency 3.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - From, to
     - Minimum distance
     - Default
   * - ACT to RD or WR, same bank
     - tRCD
     - 2
   * - ACT to PRE, same bank
     - tRAS
     - 5
   * - ACT to ACT, same bank
     - tRC
     - 7
   * - ACT to ACT, any bank
     - tRRD
     - 2
   * - PRE to ACT, same bank
     - tRP, at least 2
     - 2
   * - RD to RD, WR to WR, WR to RD
     - 8 (one BL8 burst on the bus)
     - 8
   * - RD to WR
     - CL + 9 (read data, then one idle clock)
     - 12
   * - RD to PRE, same bank
     - 8
     - 8
   * - WR to PRE, same bank
     - 7 + tWR (after the last word)
     - 9
   * - REF to any command
     - tRFC
     - 7
   * - PRE ALL to REF, ACT or MRS
     - tRP
     - 2
   * - MRS to any command
     - tMRD
     - 2

A field value of 0 acts as 1, since commands are always at least one clock apart.


Refresh
=======

The refresh timer counts time, not clocks. It adds one unit of 10 ns for every memory clock from
``clk_mem_src`` and two units for every memory clock while the memory root runs from ``clk_safe``.
The mux's status, synchronized into the memory domain, tells it which. Every interval (CFG1, 750
units or 7.5 us by default) the refresh debt grows by one.

The scheduler issues a REF when the debt is above zero, nothing is in flight and the FIFO is empty.
When the debt reaches the postpone limit (CFG1, 8 by default) the refresh is forced. The scheduler
then takes no new burst, lets the bursts in flight finish, and issues REF commands tRFC apart until
the debt is zero (a memory switch can come between two of them). While the memory boundary is quiet
during a switch the PHY sees only NOP, and refresh waits too.

With an interval of at least 100 units (1 us) the debt never exceeds the limit plus one. The first
REF of a forced batch then comes less than two intervals after the debt reached the limit, because
the drain, a switch and a barrier hold it off by at most 1.56 us (the table below). Every later REF
comes less than one interval after the one before, because a switch between two REFs holds the next
one off by at most about 0.9 us.

The DRAM needs a refresh every 7.8 us on average and allows at most eight to be postponed. We
refresh every 7.5 us, so each interval earns 0.3 us, and the eight intervals that may be postponed
earn 2.4 us. That margin has to absorb the time the timer loses and the time a forced refresh can
be held off.

The timer loses time only at a switch. The root stops for the mux's gap, at most about four
``clk_safe`` periods (80 ns, derived under Root mux and switch handshake). After a switch to
``clk_safe`` the timer still adds one unit a clock for up to three clocks until the new status
arrives (30 ns). A switch back to the fast source makes the timer run ahead for a few clocks, which
is on the safe side. Each switch therefore costs the timer at most 0.1 us.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item, over eight intervals
     - Time
   * - Margin, 8 x (7.8 - 7.5 us)
     - 2.40 us
   * - Drain of four bursts before a forced refresh, 52 clocks at 20 ns
     - -1.04 us
   * - A switch to the fast source caught in the drain, gap 80 ns and settle 32 x 10 ns
     - -0.40 us
   * - A configuration barrier with a new CAS latency, 6 clocks at 20 ns
     - -0.12 us
   * - Timer loss, one switch per interval at 0.1 us
     - -0.80 us
   * - Left
     - 0.04 us

The budget holds if the memory domain switches at most once per refresh interval, which the
integration notes ask of the chip's clock controller. A shorter interval in CFG1 buys margin for
more switches at a small cost in throughput.


Initialization
==============

After the memory reset is released the scheduler initializes the DRAM before it takes any entry
from the FIFO.

#. CKE high and NOP for 10,000 memory clocks (100 us at 100 MHz),
#. wait tRFC,
#. PRECHARGE ALL, then wait tRP,
#. nine REF commands tRFC apart (the largest debt, eight, plus one),
#. MODE REGISTER SET with the CAS latency of CFG0, then wait tMRD.

The debt is zero after initialization. The NOP wait is counted in clocks, so in safe mode it lasts
200 us. The wait leaves the DRAM without refresh for far longer than eight intervals, so DRAM
contents are not kept across a memory reset.

The MRS value on ``phy_addr`` is burst length 8 (A[2:0] = 011), sequential (A3 = 0), the CAS
latency in A[6:4] and zero above, with ``phy_ba`` zero.


Configuration barrier and replay
================================

The configuration registers are written by packets on port 0 (see the interface document, section
Configuration registers). CFG2 and CFG3 belong to the core and are written when the packet is
granted. The period counter restarts from CFG2 at every boundary and the credit counters load from
CFG3 there, so new values take effect from the next boundary.

CFG0 and CFG1 belong to the memory side. A packet at 0x00 sends CFG0 and then CFG1 as two
configuration entries, whatever its strobes, through the command FIFO, each carrying the whole
register value after the write. The scheduler treats such an entry as a barrier. It takes no further
burst and lets the bursts in flight finish (data done, PRE issued and tRP passed). It then loads the
value. Distances that start at a command issued before the barrier keep the old values. If the CAS
latency changed it issues PRECHARGE ALL, waits tRP, issues MODE REGISTER SET and waits tMRD. Only
then does it pop the entry. The core sends the packet's write response once the FIFO read pointer,
synchronized into the core, has passed the packet's last entry, or at once for a packet at 0x10.

Whenever the crossing restarts after a reset, the core first pushes its complete memory-side
configuration, CFG0 and then CFG1, as two entries, and only then opens its ports. After a memory
reset the replay carries the values that software last wrote. After a core reset the core's
registers are back at their defaults, so the replay returns the memory side to the defaults too.
Until the replay arrives the memory side keeps its own values.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 20 18

   * - Clock
     - Pin side
     - Period
     - Setup uncertainty
     - Roots it feeds
   * - ``clk_core_src``
     - north
     - 7.1429 ns (140 MHz)
     - 0.2 ns
     - core
   * - ``clk_mem_src``
     - south
     - 10 ns (100 MHz)
     - 0.3 ns
     - memory
   * - ``clk_safe``
     - north
     - 20 ns (50 MHz)
     - 0.6 ns
     - core, memory
   * - ``clk_scan``
     - north
     - 40 ns (25 MHz)
     - 0.6 ns
     - core, memory

The sources are asynchronous to each other. Hold uncertainty is 50 ps everywhere, and in safe mode
every clock carries 0.6 ns of setup uncertainty. Each domain's root is a glitch-free mux of its fast
source and ``clk_safe``, followed by a static MUX2 that selects ``clk_scan`` while ``test_mode`` is
high. The constraints create exactly these four clocks on their ports and fix each mux for a mode
by case analysis on the latched gate enables.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Mode
     - Core root
     - Memory root
     - Case analysis
   * - ``func``
     - ``clk_core_src``
     - ``clk_mem_src``
     - ``test_mode`` 0, ``scan_en`` 0, fast gate enables 1, safe gate enables 0
   * - ``safe``
     - ``clk_safe``
     - ``clk_safe``
     - ``test_mode`` 0, ``scan_en`` 0, fast gate enables 0, safe gate enables 1
   * - ``shift``
     - ``clk_scan``
     - ``clk_scan``
     - ``test_mode`` 1, ``scan_en`` 1

The two domains switch independently, so the chip can also run one domain from ``clk_safe`` and the
other from its fast source. That mixed state is covered by ``func`` and ``safe`` together, because
the only paths between the domains are the synchronized crossings.


Root mux and switch handshake
=============================

Each ``dmc_clock_mux`` has two sides, one per source. A side has a reset synchronizer on its own
source, a two-flop enable chain on that source, and a gate built from a latch that is transparent
while the source is low (``sg13g2_dllrq_1``, with asynchronous clear) and an AND with the source.
The root is the OR of the two gated clocks. The first flop of each chain samples its request AND
NOT the other side's latched enable, so one gate has closed before the other can open, and every
root pulse is a whole pulse of one source. ``safe_active_core`` and ``safe_active_mem`` are the
safe side's enable flop, clocked by ``clk_safe``.

The mux request is a flop in the root domain that resets to ``clk_safe``. After every reset the
domain therefore starts on ``clk_safe`` and, if the select is low, moves to its fast source by the
ordinary handshake. This is what lets a reset recover a domain whose fast source has stopped.

The gate latches are cleared only after the reset has been low for two ``clk_safe`` edges, counted
by a synchronizer on ``clk_safe``. A latch whose source still runs has closed through its own enable
by then, so the clear never cuts a running pulse short. It acts only on a source that has stopped
high, which would otherwise hold the OR, and the root, at 1.

A switch is a handshake, because the chip's interconnect and PHY roots are separate muxes that we
cannot line up with ours. A state machine on the root runs it.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Boundary and action
     - Leaves when
   * - START
     - Quiet. Entered at reset.
     - The synchronized status matches the request
   * - SETTLE
     - Quiet for 32 root clocks
     - 32 clocks have passed, to OPEN, or to DRAIN if the select differs from the request
   * - OPEN
     - Open
     - The synchronized select differs from the request
   * - DRAIN
     - Quiet requested
     - The domain acknowledges quiet. The request takes the select's value.
   * - SWITCH
     - Quiet, mux switching
     - The synchronized status matches the request

If the select has gone back by the time the domain is quiet, the request stays and the domain goes
through SETTLE to OPEN without switching.

The core is quiet when every ``pN_req_ready`` is low and no response beat is offered. A beat that
is already offered (valid high) is held until it is accepted, and no new beat is offered. The
memory side is quiet when it issues no new ACT, the bursts in flight have finished (data out, read
data returned, PRE issued) and any MRS sequence has ended. The PHY then sees NOP. A forced refresh
batch can be split by the switch, and its remaining REFs follow it.

The gap in the root during a switch is short. Switching to ``clk_safe``, the fast enable falls
within two fast clocks and its gate closes, and then the safe chain needs two ``clk_safe`` edges and
the latch one more, about 70 ns in all. Switching back, the gap is about 20 ns of the last safe
period plus three fast periods, about 50 ns. We use 80 ns as the bound.

A switch of the core takes about 3 root clocks to synchronize the select, the time until every
offered response beat has been accepted, the gap, and 32 clocks of the new source. To ``clk_safe``
that is about 0.75 us plus the interconnect's stall, and back about 0.37 us. The memory side drains
for at most about 55 memory clocks (four bursts and their read data), so its switch takes at most
about 1.3 us to ``clk_safe`` and 1.6 us back. Only a switch that meets the end of an initialization
waits longer, for its PRECHARGE ALL, nine REFs and MRS (about 75 clocks), and then takes up to
1.5 us and 2.0 us.


Resets
======

``rst_core_n`` and ``rst_mem_n`` are active low. Each asserts asynchronously and is released through
``dmc_reset_sync`` on its domain's root. The other domain takes it only as synchronized data (see
the crossing handshake below). While ``rst_core_n`` is asserted, or while the crossing is not
running, no port accepts a request. A memory reset therefore closes the ports at a core edge, the
fourth after ``rst_mem_n`` falls at the latest, and the requests taken until then are failed with
the others outstanding at the reset. In test mode the reset synchronizers are bypassed, so the
pins control the flops directly.

Crossing handshake
------------------

The state that both domains use (the command FIFO's pointers and storage, the per-port buffer
pointers and every synchronizer of them) is never reset by a domain reset. Clearing a pointer
asynchronously while the other domain reads it could hand the reader a mixture of two entries, or
show a pointer that jumps past slots that were never written. Each side instead runs a link state
machine (``dmc_link``) in its own domain and shows its state to the other side through a two-flop
synchronizer per bit. Each side's copy of the peer's state resets to DRN. Each side also reads the
peer as RST while the peer's reset pin is asserted. The pin clears a catcher flop
(``dmc_reset_catch``), which sets again at the first edge of the side's own root after the pin is
released, and a two-flop synchronizer on that root passes the catcher on as data. No other flop of
a running side sees the pin between two edges, and a short reset of the peer while the side's root
is stopped for a switch is still seen. A side clears its own crossing state synchronously, and only
on the edge that enters CLR.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - State
     - Code
     - Meaning
     - Next
   * - RST
     - 00
     - Own domain in reset, or released and waiting for the peer
     - CLR when the peer shows RST or CLR, clearing own crossing state
   * - CLR
     - 01
     - Crossing state cleared, not in use
     - RUN. The memory side goes when the peer shows CLR or RUN and its copy of the FIFO write
       pointer reads zero. The core side goes only when the memory side shows RUN.
   * - RUN
     - 11
     - Using the crossing
     - DRN when the peer shows RST or DRN
   * - DRN
     - 10
     - Stopping
     - RST once this side has stopped using the crossing

Any state goes to RST asynchronously when the side's own reset is asserted. Only RUN uses the
crossing. The core side stops at once. The memory side stops once the bursts in the scheduler's
table and any configuration barrier in progress have finished, and it drops the rest of the FIFO
and its pointer updates.

A few properties make this safe, and the protocol model checks them (see the protocol models page).

* Every transition but a reset flips one code bit, so a copy never shows a state that the peer did
  not have. The copy resets to DRN, so a side cannot leave RST before it has seen its peer at all.
* A side clears only while the peer is not in RUN, and both sides have cleared before either
  enters RUN.
* The memory side leaves CLR only once its copy of the FIFO write pointer reads zero. The copy of
  the pointer and the copy of the link state can be a clock apart, and a pointer cleared from a
  nonzero value only has falling bits, so reading zero means the clear has arrived. The core starts
  after the memory side, so nothing is pushed before that.
* A short reset of one side can come and go while the other side's root is stopped for a switch.
  The synchronized reset pin makes sure the other side still sees it.

The core side does not wait for its own copies of the memory side's pointers (the FIFO read
pointer and each port's write-buffer and read-buffer pointers) to read zero, because the order of
events on the memory side already makes sure of it. The memory side clears its pointers on the edge
that enters CLR and shows RUN one memory clock later at the earliest. The core's run flags rise two
core clocks after the first stage of its link synchronizer has taken RUN, and every pointer copy is
read through those flags. So the first pointer value that the core reads was taken by the first
stage of the pointer synchronizer one core clock after the link's first stage took RUN, and at
least one memory period and one core period lie between the clear and that capture.

Within that window, a cleared pointer bit must arrive no later than a state bit launched with it.
Both paths are bounded at 5 ns from flop to flop without clock latency, skew is at most 0.6 ns in
each domain, and the first stage's setup and hold window at the slow corner is under 1 ns. A
pointer bit can therefore arrive at most 7.2 ns after a state bit launched on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Roots during the restart
     - Window
     - Margin over 7.2 ns
   * - Both fast sources
     - 10 + 7.14 = 17.1 ns
     - 9.9 ns
   * - Memory on ``clk_safe``, as after a memory reset
     - 20 + 7.14 = 27.1 ns
     - 19.9 ns
   * - Core on ``clk_safe``, as after a core reset
     - 10 + 20 = 30 ns
     - 22.8 ns
   * - Both on ``clk_safe``
     - 20 + 20 = 40 ns
     - 32.8 ns
   * - Both on ``clk_scan`` (``test_mode``)
     - 40 + 40 = 80 ns
     - 72.8 ns

A restart normally follows a reset, and that domain starts on ``clk_safe``, but the first row bounds
every case. A switch only stretches the window, because a root never gives two rising edges closer
than its fast source's period. The window does not depend on the length of either reset. The clear
and RUN both come from the memory side's link after its own reset has been released, and no reset
moves a pointer. A reset of either side inside the window sends that side's link to RST at once,
and the other side sees it through the synchronized reset pin, so the core stays in CLR or goes from
RUN to DRN while every pointer still reads zero. A core reset also sets the core's copies to zero.

Core reset alone
----------------

The core domain is cleared and every queued and outstanding request is dropped without a response,
since the interconnect is reset with the core. The memory side sees the core's link in RST. It
finishes the bursts in its table, any configuration barrier and any refresh in progress, drops the
rest of the FIFO and keeps refreshing while idle, so DRAM contents survive. Each 32-byte burst of a write that was outstanding
at the reset is written completely or not at all. After release the core starts on ``clk_safe``,
the link restarts, the default configuration is replayed and the ports open.

Memory reset alone
------------------

The scheduler and the PHY registers are reset. The PHY outputs go to NOP with CKE high, every mask
lane set and ``phy_wvalid`` low, and the DRAM is initialized again. The core sees the memory link
leave RUN, stops writing the FIFO and clears its own crossing state. Every accepted request that is
not complete is then answered with an error, in order, from the core's own records. A write is
complete once the write-buffer pointer has passed all its slots, and a read is never complete
before its last beat has been accepted. The exact beats are given in the interface document,
section Resets. The ports stay closed until the link runs again and the configuration has been
replayed. Requests accepted after that wait in the FIFO until initialization ends.

Each port counts the completed slots of its failed writes and gives them to those writes in order.
A write that finds fewer completed slots than it has bursts is answered with an error, and so is
every later write failed by the same reset. A master can hold its response channel, so a second
memory reset can come while requests failed by the first are still waiting, and the writes taken in
between may have completed by then. If every write failed by the first reset was complete, the two
counts are added. Otherwise the port keeps the newer count apart and uses it once the last request
failed by the first reset has been answered. At a third reset while both counts are in use, the
completed slots are added to the newer count if every write in it was complete, and are otherwise
dropped, so those writes get an error. That takes a master holding a response through two DRAM
initializations, more than 200 us.

Both resets
-----------

Both domains are cleared, nothing is answered, and the DRAM is initialized. The links leave RST
together once each sees the other in RST.

Minimum length
--------------

Each reset must be held low for at least 60 ns, three periods of ``clk_safe``, the slowest clock
that drives either domain in operation.

Most of what a reset clears needs no length at all. Every flop of the domain clears asynchronously,
and the link state machine stays in RST after release until the peer has answered, so the
handshake adds nothing to the pulse. It only delays the reopening of the ports. What does need
length is the delayed clear of the gate latches, which is the recovery path for a fast source that
stopped high. It acts only after two ``clk_safe`` edges have passed inside the pulse. If the first
edge falls within the synchronizer's recovery time it may not count, so the pulse must span three
edges at the worst phase, which is 40 ns plus the recovery time and the latch's clear pulse width.
Three periods cover this with about 15 ns to spare.

Reopening
---------

After a core reset in full-rate mode the ports reopen about 1.2 us after release.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Step after release
     - About
   * - Safe side of the mux leaves reset and its gate opens (five to six ``clk_safe`` periods)
     - 110 ns
   * - Domain reset synchronizer releases and the status is synchronized
     - 90 ns
   * - SETTLE on ``clk_safe``, 32 clocks, while the link restarts and the replay is pushed
     - 640 ns
   * - Switch to ``clk_core_src`` (safe gate closes, fast gate opens, status synchronized)
     - 100 ns
   * - SETTLE on ``clk_core_src``, 32 clocks
     - 230 ns

With the select high the last two steps fall away, and the ports reopen after about 0.9 us. After
a memory reset alone the core's ports reopen as soon as the link runs again and the replay has been
pushed, about 0.3 us after release, and the first burst reaches the DRAM once initialization has
ended, about 101 us after release at full rate.


Throughput
==========

The throughput limit is one 64-byte read every 18 memory clocks, refresh included, for a stream of
reads from one port at consecutive addresses. Each request is two bursts on two banks, and
consecutive requests alternate between banks 0 and 1 and banks 2 and 3. The two bursts need 16
clocks of data on the bus. The ACT of each burst overlaps the data of the one before it, and a bank
comes round again only every 32 clocks, well after its 12-clock cycle of ACT, RD, PRE and tRP. So
the bus is busy every clock between refreshes, and 16 clocks a request is the floor.

Refresh adds the rest. Taken alone, a refresh costs at most 14 clocks if we count the whole read
pipeline as lost (tRP 2, tRFC 7, tRCD 2, CL 3), once every 750 clocks:

   16 x (1 + 14 / 750) = 16.3 clocks a request.

In a saturated stream the FIFO is never empty, so the debt climbs to the postpone limit and the
refreshes come as a batch of eight every 6000 clocks. The batch costs 60 clocks (from the last RD,
8 to its PRE, tRP, eight tRFC and tRCD, less the 8 clocks the next RD would have waited anyway),
which gives 16.2 clocks a request. Either way we are about 1.7 clocks inside the limit. The
workload run of the testbench measures the figure and prints it as ``FIGURE
read64_interval_clocks N``.


Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is tall, sized for 53% starting utilization,
counted as the standard-cell area of the scan-replaced netlist plus the SRAM area, over the core
area at the floorplan. It was fixed at RTL freeze from the measured netlist at QUEUE_DEPTH 8.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Scan-replaced standard cells
     - 998,700 um²
   * - Eight SRAMs of 702.83 by 136.97 um
     - 770,100 um²
   * - Core area needed at 53%
     - 3,337,400 um²
   * - Core, snapped to rows of 3.78 um and sites of 0.48 um
     - 2242.08 by 1485.54 um (3,330,700 um², 53.1%)
   * - Die, with margins of 10.08 um at the sides and 11.34 um at the top and bottom
     - 2262.24 by 1508.22 um (3,411,956 um²)

The die area is a goal of the sign-off configuration (``die_area_um2``). The planned figures
of the first floorplan came from about 0.63 mm² of cells, which gave a core of about 1990 by
1327 um. The channel and band widths below are the planned ones, and the floorplan scripts keep
them on the larger core.

The eight SRAMs stand upright (turned by 90 degrees, 137 um wide and 703 um tall) in the middle as
four pairs, west to east ``rb0 rb1 | wb0 wb1 | wb2 wb3 | rb2 rb3``. The SRAMs block Metal1 to
Metal4, so the channels between them are the north-south routes, and data flows down them from the
ports to the PHY.

* The two SRAMs of a pair face their pin edges into a shared channel of about 100 um, which holds
  that pair's buffer registers of both domains.
* The read pairs sit under their ports, so registered read data runs straight up to the response
  registers. The write pairs sit in the middle, nearest the PHY's write data.
* A spine of about 140 um between ``wb1`` and ``wb2`` carries the clock trunks and the resets from
  north to south.
* The core logic fills a band of about 350 um along the north edge and the memory logic a band of
  about 180 um along the south edge. The memory logic and the PHY pins stay within about 400 um of
  the south centre.
* SRAMs get a halo of 20 um on their backs and ends. Along the pin edges, cells keep 4.8 um
  (ten sites) from the macro and the channels get no other halo. With none there, the rows'
  Metal1 rails ended on the SRAMs' own Metal1 and the cells' wells and implants abutted the macro
  edge, which failed LVS and the deck's NWell and pSD rules along every pin edge (runs r08).

Across the core this leaves 8 x 137 um of SRAM, four channels of 100 um and the spine, 1636 um in
all, and about 350 um for the four remaining gaps and their halos. Down the core, 703 um of SRAM,
40 um of halo and the two bands take 1273 um of the 1327 um.

.. list-table::
   :header-rows: 1
   :widths: 15 45 15

   * - Side
     - Pins
     - Count
   * - North
     - Request and response ports, port 0 at the west end and port 3 at the east. Core clocks,
       ``rst_core_n``, ``safe_sel_core``, ``safe_active_core`` and ``test_mode`` at the centre.
     - 723
   * - South
     - PHY ports, ``clk_mem_src``, ``rst_mem_n``, ``safe_sel_mem`` and ``safe_active_mem``, within
       about 400 um of the centre
     - 94
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17

Signal pins stand at least five routing tracks apart (2.4 um on Metal2). Packed on every track, a
request port's 180 or so pins filled about 100 um of the north edge, and the wires leaving them
had no room to turn there. Spread, each port's pins take up to about 430 um of its 520 um span.

Metal1 rails are strapped by TopMetal1 (vertical) and TopMetal2 (horizontal) at a pitch of
75.6 um, and the SRAMs' Metal4 supply pins are joined to TopMetal1 through Metal5. A VDD and a VSS
TopMetal1 stripe are placed over every channel and over the spine, found by query from the SRAM
positions, so that no row segment between macros floats. The supply pins are on TopMetal2. Static
IR drop must stay within 3% per rail.

Over each SRAM, four TopMetal1 straps (VDD over ``VDD!`` and over ``VDDARRAY!``, and two VSS) cross
its Metal4 supply stripes, which run east to west once the SRAM is turned. A via stack at a
crossing puts a Metal5 pad over the whole stripe width, and Metal5 is the only routing layer over
an SRAM. Each strap keeps a stack on one stripe in four of its net, the same stripes on every
strap, so that the pads line up and about seven Metal5 tracks in eight cross the SRAM. The stripes
of one supply pin are joined inside the macro (one LEF pin of many ports), so each pin is fed at
about ten places along each strap. The first routed run kept every second stack, alternating
between the straps of a net, which closed about half the tracks and left over a thousand Metal5
shorts over the SRAMs (runs r08).

The turned SRAMs' signal pins can be reached only by short Metal2 stubs, so the first placed
database runs OpenROAD's pin access on them. If that fails, the floorplan falls back to rows of
unturned SRAMs before any other work builds on it. Scripts find every object by query, and a CI
script holds the placed design to these rules.


Clock insertion
===============

Insertion delay from the clock pin through the mux to a flop may be at most 2.7 ns in both rate
modes, so that our roots balance with the interconnect and PHY clocks. Skew within each domain may
be at most 0.6 ns. We split the insertion budget in three.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Budget
   * - Pin to mux
     - 0.50 ns
   * - Through the gate's AND, the OR and the test MUX2
     - 0.55 ns
   * - Tree from the mux to the flops
     - 1.50 ns
   * - Total, against 2.7 ns
     - 2.55 ns

Each mux sits at its own domain's centre of sinks, so the long wire is paid once. The core mux is
at the middle of the north band, about 200 um from the ``clk_core_src`` and ``clk_safe`` pins. The
memory mux is in the spine about 400 um above the south edge, about 400 um from ``clk_mem_src``.
``clk_safe`` runs down the spine to the memory mux in a trunk of ``sg13g2_buf_16`` about 400 um
apart, placed by script. The longest route from a pin through a mux to a flop is then about 1.7 mm,
about 2.2 ns in both domains and both rate modes. The clock script reports insertion and skew at
the slow corner in ``func`` and ``safe`` on every routed run.


Scan
====

Scan uses eight chains. Flops are scan-replaced before the power grid is built, and the chains
are stitched after placement. Chains 0 to 5 are in the core domain and chains 6 and 7 in the
memory domain. No chain crosses a domain, so none needs a lockup latch, and no chain
ends on the first stage of a synchronizer. In shift mode (``test_mode`` and ``scan_en`` high) both
roots are ``clk_scan``, and the chains shift at 25 MHz. Clock gates are ``sg13g2_slgcp_1`` with
``SCE`` on ``scan_en``. The flops of the root muxes' own enable chains and reset synchronizers are
clocked by the sources and stay off the chains. ``scan_out`` is tied to zero in the RTL and driven
by the chains after stitching.


Verification
============

This specification and the interface document come first. Two Murphi models of the protocol follow
before the scheduler and port RTL, and ``make model`` runs them outside CI. The message model has
two ports and two banks, with the request, burst and completion messages, both link state machines
and a reset of either side at any step. The issue-loop model follows the scheduler cycle by cycle
with all its tables and only the stalls and bypasses stated here. Both check order, data, deadlock
and the refresh limit. A Python reference model gives the expected responses of every port and the
expected throughput. Every counterexample of the models becomes a testbench case.

The self-checking testbench is written from this specification. It has its own SDR SDRAM model,
which checks every command against the timing table, the refresh rule (at most eight postponed
against 7.8 us, counted afresh after each initialization) and the 100 us NOP wait, and a PHY model
that returns read data CL + 2 clocks after the RD.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it exercises
   * - ``workload``
     - Sustained stream of 64-byte reads from one port at consecutive addresses, with refreshes.
       Prints ``FIGURE read64_interval_clocks`` and gives the activity for power.
   * - ``mixed``
     - Seeds 1 and 2. Random reads and writes of every size on all four ports, with stalled write
       beats, sparse strobes, response back-pressure and shared addresses. Then the turns of each
       read-buffer pair, the arbiter's grant rate and a credit budget of 20 bursts.
   * - ``config``
     - Configuration packets under traffic, with changes of CAS latency and timings, and a tWR of
       0, which must act as 1
   * - ``errors``
     - Every error case of the interface, mixed with configuration and DRAM requests on port 0
   * - ``core_reset``
     - Core reset at the minimum length in mid-traffic, in each cycle of a pointer transfer, and an
       access in the first cycle after release. Then core resets swept in steps of 0.8 ns from 35
       to 70 ns after the last beat of a 128-byte write and of a 128-byte read, across the command
       FIFO crossing, each followed by a new request on the same port. Last, with the memory root
       on ``clk_safe``, core resets in steps of 2 ns from 30 to 80 ns after the last beat of a
       packet at 0x00 with CL 2, tRP 15 and tMRD 15. The read and the write and read on one bank that
       follow each must find CL 3 in the DRAM and the default tRP.
   * - ``mem_reset``
     - First, ``QUEUE_DEPTH`` + 6 writes of 128 bytes on a port that holds its responses for
       20 us, with and without a memory reset before they are released. Then the memory reset at
       the minimum length in mid-traffic, in each cycle of a pointer transfer and with an access in
       the first cycle after release, also in each beat of a write burst, in the middle of
       multi-beat transfers, at the largest refresh debt and at several points between two core
       edges while beats are offered. It ends with two memory resets close together while every port holds a read
       response and has a write outstanding.
   * - ``both_resets``
     - Both resets at the minimum length, together and apart, from random start states. Then core
       resets timed to the last read or write word of a burst, and memory resets with accesses
       offered, for the margin of the link restart.
   * - ``safe``
     - Traffic with both roots on ``clk_safe``
   * - ``switch``
     - Switches of either domain under traffic
   * - ``capture``
     - ``test_mode`` high with ``scan_en`` low, so both roots run from ``clk_scan`` and the reset
       pins act directly

In every run the testbench also checks that each ``pN_req_ready`` changes only at a rising edge
of the core root, except when ``rst_core_n`` clears it. The sign-off bench may not override a
parameter, so it runs only the default depth. ``make bench-depth`` builds the same testbench at
``QUEUE_DEPTH`` 24 and runs ``mem_reset`` and ``core_reset`` on it.

A separate mode-switch testbench switches both domains from full rate to safe and back twice under
traffic. It models the chip's interconnect and PHY muxes with their own synchronizers, driven by the
status outputs, and checks every pulse at both mux outputs against half the faster source's period
(3.57 ns for the core mux, 5 ns for the memory mux). It checks that no request is lost, duplicated
or reordered within a port, and that every offered response beat stays stable until it is accepted.

The unit tests of ``dmc_clock_mux`` switch it at random source phases and check every root pulse,
stop the fast source high and low, and recover it by a reset with the select high.

Sign-off
--------

The block is signed off by the ``signoff`` command in ``func``, ``safe`` and ``shift`` at the
slow, typical and fast corners, from one routed layout. The block has one level, so the command's
timing on the flat layout is already the flat timing, and no separate flat-timing script is needed.
The project's own scripts cover what the command does not measure. ``make clock-report`` reads the
insertion delay from each clock pin through its root mux to every register, and the skew within
each domain, in every mode and corner, and fails where insertion at the slow corner in ``func`` or
``safe`` exceeds 2.7 ns or skew exceeds 0.6 ns. The constraints set no clock slew limit, so the
script reads no slew. ``make scan-shift`` shifts a random pattern through every chain of the final
netlist, and ``make four-state`` checks that no control output is unknown after reset.

RTL freeze
----------

The RTL is frozen at QUEUE_DEPTH 8 together with the outline of the Floorplan section. From then
on an RTL change needs a reason from a report, a review or a failing test, and the run record that
follows names it.
