Protocol models
===============

Two Murphi models check the rules that the RTL depends on before it is written. The message
model covers the requests, grants, bursts, completions and responses between the ports, the
command FIFO, the scheduler and the buffers, together with resets of either clock domain and
the link handshake that restarts the crossing. The issue loop model follows the scheduler one
memory clock at a time. Both run at the smallest size where requests collide: two ports, two
banks, and FIFOs, queues and slot rings of two.

``make model`` generates each verifier with rumur (Debian package ``rumur``), compiles it with
``-O2 -mcx16`` and runs it with two threads under a five-minute limit. Outputs go to
``build/model/``. A run fails on any error, on a missed cover and on the time limit. The target
is not part of CI.

Message model
-------------

``model/messages.m`` holds both sides of the block as message-level state. Every step is one
event, and the checker tries every order of events.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Ports
     - Request queue of two per port, write and read slot rings of two slots, slot pointers
       (allocated, completed or filled, freed), response order
   * - Core side
     - Grant of any eligible head request, burst push, configuration replay, link state
   * - Command FIFO
     - Two entries, write pointer on the core side, read pointer on the memory side, a
       synchronized copy of the write pointer on the memory side
   * - Memory side
     - In-flight table (one burst per bank, data in FIFO order), write-buffer and
       read-buffer pointers per port, configuration barrier, refresh debt, link state
   * - Storage
     - Write and read buffer slots, and the DRAM, each holding a value

A write is offered to the arbiter only after its data step, and its slots are taken at the
first beat. At the data step a write may turn out to be misframed, and its slots are then
returned. Each write carries a distinct value, so any stale or overwritten slot shows up as a
wrong value. A configuration write on port 0 flips the one memory-side setting, and every burst
carries the setting it was pushed under. Resets of either side can come at any step, and the
link state machines restart the crossing as described below. The refresh timer ticks at any
step, but at most once while a forced window is open. That holds at the default interval of
7.5 us, because the drain and the batch of a forced window end in under 4 us.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Slot ownership
     - The core never writes a write slot that a FIFO entry or in-flight burst still names.
       The memory side never fills a read slot that the core has seen filled. A pointer never
       passes a slot that no request owns.
   * - Data
     - A read returns the value of the last write to that address in FIFO order, unless a
       reset has dropped a write to it since. The memory side reads back the value that the
       write put into its slot.
   * - Order
     - Each completion is for the slot at the pointer, so completions per port follow FIFO
       order. Responses leave each port in request order.
   * - Write acknowledge
     - An OK write response needs every burst of the write completed on the memory side.
   * - Configuration
     - Every burst runs under the setting it was pushed under, and both sides hold the same
       setting whenever both links run and no configuration entry is queued.
   * - Pointers after a reset
     - While both links run, every copy lies between the pointer it follows and the one it
       bounds (for example the memory side's copy of the write pointer lies between its read
       pointer and the core's write pointer), and no entry from before a reset is read.
   * - Progress
     - From every state, a state with both links running and nothing outstanding can be
       reached. A rule that takes away the remaining resets makes this hold without resets.
   * - Refresh
     - With at most one tick while a forced window is open, the debt never exceeds the limit plus
       one.

The full model does not finish in five minutes, so ``make model`` runs it in two configurations.

.. list-table::
   :header-rows: 1

   * - Run
     - Requests
     - Resets
     - Refresh
   * - ``messages_resets``
     - One per port
     - Two, at any step
     - Off
   * - ``messages_traffic``
     - Two on port 0, one on port 1
     - None
     - On, limit of one

Left out
~~~~~~~~

* Two requests on both ports in one run, and refresh in the run with resets.
* Address errors, since they take the same path as a misframed write.
* The beat level. A burst moves its data in one step, so a reset cannot land inside a burst,
  and the burst on the bus has always finished when the memory side drains.
* The core's synchronized copies of the memory pointers. The core follows the memory pointers
  one slot at a time instead, with any delay.
* A single burst always goes to its port's own bank, so the ports meet on one address only
  through two-burst requests.
* The refresh limit is one postponed refresh instead of eight. The window works the same way
  at any limit, and the issue loop model checks eight.
* Clock switching. A stopped clock appears only as an unbounded synchronizer delay.

Issue loop model
----------------

``model/issue_loop.m`` steps the scheduler once per memory clock. In each clock the loop counts
its timers down, takes the command FIFO head into the in-flight table when the head's bank is
free, and issues at most one command: RD or WR of the oldest burst, else PRE (oldest first),
else ACT of the oldest burst waiting for one, else REF. A new burst or configuration entry may
arrive in any clock, and the refresh timer may tick in any clock under the same rule as above.

The model holds the two-entry FIFO, one in-flight burst per bank, per-bank tRCD, tRAS, tRC and
tRP counters, the bus counters (tRRD, RD and WR spacing, and a busy counter after PRECHARGE
ALL, REF and MRS), the write-data prefetch stall, the configuration barrier and the refresh debt
with a forced window at the limit of eight. The only stalls are the ones the scheduler has: the
FIFO head waits for its bank, the window and the barrier stop new bursts, and a WR waits for
its prefetched data.

A separate monitor keeps its own record of the DRAM (open banks, clocks since each command,
mode register) and checks every command against the timing rules. It also checks that RD and
WR follow FIFO order, that the debt never exceeds nine, and that no run of more than twelve
clocks passes without a command while work is pending, which rules out a deadlock. Every burst
completes, since bursts leave the FIFO in order and the loop never stalls for long.

The timings are scaled down, so the counters stay small:

.. list-table::
   :header-rows: 1

   * - BL
     - tRCD
     - tRP
     - tRAS
     - tRC
     - tRRD
     - tWR
     - tRFC
     - tMRD
     - CL
     - Prefetch
   * - 4
     - 2
     - 2
     - 3
     - 5
     - 2
     - 2
     - 3
     - 2
     - 2 or 3
     - 2

The spacing rules keep their form with BL in place of 8, for example RD to WR at least
CL + BL + 1 and WR to PRE at least BL - 1 + tWR.

Left out: resets, clock switching and the initialisation sequence, timing changes other than
CL, the read data path (it sets no command timing), and the real refresh interval.

Results
-------

Each run below is one ``make model`` on a shared machine with two threads. Run times change
with the load on the machine. An earlier reset run with refresh on took 219 to 294 s for 6.9
million states, which is why refresh is off in that configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages_resets``
     - 2,467,619
     - 9,560,868
     - 117 s
     - No error, every cover hit
   * - ``messages_traffic``
     - 1,165,491
     - 5,438,146
     - 73 s
     - No error, every cover hit
   * - ``issue_loop``
     - 6,160,552
     - 30,742,656
     - 155 s
     - No error, every cover hit

The covers show that the runs reach a read returning the other port's write, a reused write
slot, a forced window with bursts in flight, a restart after a reset, a debt of nine and a mode
register set.

Counterexamples
~~~~~~~~~~~~~~~

The link rules that we started from failed in the message model, and so did one choice in the
issue loop. Each case is a testbench scenario, and the last column names the bench run that
repeats it on the RTL.

.. list-table::
   :header-rows: 1

   * - Rule that failed
     - Scenario
     - Property
     - Bench run
   * - A side learns of a peer reset only from the peer's link state
     - Memory reset, then a core reset of minimum length a few core clocks after the core link
       is back in RUN and has pushed the configuration replay, while the memory root is
       stopped for a switch. The memory side never sees the core in RST. It starts on its old
       copy of the write pointer, and both sides run with unequal FIFO pointers.
     - Pointers after a reset
     - ``both_resets``, four reset positions during a switch of the memory root
   * - The memory side starts as soon as it sees the core in CLR
     - Core reset while the configuration replay is still in the FIFO. The memory side's copy
       of the core link shows CLR a clock before its copy of the write pointer shows zero, so
       it starts with a write pointer of 1 against a read pointer of 0.
     - Pointers after a reset
     - ``config``, core reset three core clocks after the ports reopen from a memory reset
   * - Copies of the peer link state reset to RST
     - Core reset in mid-traffic. The core link leaves reset at once and clears the write
       pointer while the memory side is still taking entries.
     - No entry from before a reset is read
     - ``core_reset``
   * - The configuration barrier waits while a forced refresh window is open
     - A CL change arrives with the refresh debt one below the limit, and the debt reaches the
       limit after PRECHARGE ALL. The barrier waits for the window and REF waits for the
       barrier, so no command is issued again.
     - No command for too long
     - ``config``, sixteen CL changes aimed across the eighth postponed refresh

Link handshake
--------------

The handshake that passes both models is the following. Each side has a two-bit state that
the other side samples through a two-flop synchronizer: RST (00), CLR (01), RUN (11) and DRN
(10). Every change except a reset flips one bit, so a synchronized copy always shows a state
that the peer really had.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - any
     - RST
     - Own reset (asynchronous)
   * - RST
     - CLR
     - Copy of the peer in RST or CLR. The side clears its own crossing state.
   * - CLR
     - RUN
     - Memory side: copy of the core in CLR or RUN, and copy of the FIFO write pointer zero.
       Core side: copy of the memory side in RUN.
   * - RUN
     - DRN
     - Copy of the peer in RST or DRN
   * - DRN
     - RST
     - The side has stopped using the crossing (the core at once, the memory side once the
       burst on the bus has finished)

DRN goes to RST rather than straight to CLR, because DRN to CLR flips both bits and a
synchronizer that samples during the change can show RST or RUN. The model takes every copy as
a state that the peer really had, which holds only because of this change, so no run shows the
failure of the two-bit step.

Each side's copy of the peer state resets to DRN with its own reset, so a side leaves reset
only on a state that it has actually sampled. Each side also takes the peer's reset pin
through a reset synchronizer (asynchronous assertion) and treats the peer as RST while it is
asserted. A reset of one side therefore reaches the other even while that side's clock is
stopped. The core starts only after the memory side, so nothing is pushed while the memory side
waits for its copy of the write pointer to read zero. The core should likewise wait for its
copies of the memory pointers to read zero before it starts, although the model does not hold
those copies.

Other points that we had to decide
----------------------------------

* The core records the passage of a configuration entry when its copy of the FIFO read pointer
  moves over the entry's position, and not by a later comparison, because the pointers wrap
  while other ports push bursts.
* Once PRECHARGE ALL of a configuration barrier has gone out, the barrier runs to its end
  before a forced refresh. REF waits for it.
* A memory reset runs the full initialisation, whose 100 us wait is longer than nine refresh
  intervals. The model therefore treats the DRAM contents as lost after a memory reset, and
  reads that follow may return any value.
* A write that was dropped by a reset may or may not have reached the DRAM, so the data check
  accepts any value at its address until the next write there.
