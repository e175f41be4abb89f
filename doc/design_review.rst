==============================
Lorandite-DMC design review
==============================

The plan was reviewed before any design work by reviewers who had no part in it. They worked
concrete cases through it by hand and reported only faults they could show. The first review found
R1 to R18, and a second review of the plan found S1 to S5. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the test or run that covers
it. Bench runs are named as in the specification, section Verification.

The fix for S2, the crossing handshake, is a change of the architecture. It replaced the
asynchronous reset group that R6 had introduced, and its row says what it changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-byte write paused 20 core clocks after beat 3. Its second WR read the slot before beats
       4 to 7 arrived, and stale data reached the DRAM with an OK response.
     - Serious
     - A write is offered to the arbiter only once its last beat is in the write buffer. The
       6-clock latency counts from that beat.
     - ``mixed`` (seeds 1 and 2) with stalled write beats, checked against the DRAM model
   * - R2
     - A 16-byte write at 0x100 with strobes 0x0F and 0x00 wrote bytes 0x104 to 0x10F from old
       slot contents.
     - Serious
     - Each port builds a 32-bit byte mask per burst, carried in the FIFO entry to ``phy_wmask``.
     - ``mixed`` with random sparse strobes, compared byte by byte
   * - R3
     - Software set CL 2 but the DRAM stayed at CL 3, so a WR at RD + 10 hit the last read word. A
       tRCD change from 3 to 4, crossing as loose bits, could be sampled as 0 or 7.
     - Serious
     - Memory-side settings travel as FIFO entries applied as a barrier, with PRECHARGE ALL, MRS
       and tMRD on a new CL. The write response follows the pop of the entry.
     - ``config``, with the DRAM model checking the mode register and every timing
   * - R4
     - Switching from safe to full rate, the fast gate opened at 14.8 ns and the safe gate closed
       at 40 ns. The root had low pulses of 0.21 and 0.5 ns and rising edges 3.8 ns apart.
     - Serious
     - Cross-coupled enables. Each side samples its request AND NOT the other side's latched
       enable.
     - Mode-switch testbench pulse check, clock mux unit test at random phases
   * - R5
     - Our core root switched one ``clk_safe`` cycle before the interconnect's, and the input
       register took three 140 MHz beats as one. At the PHY a command could be missed or taken
       twice.
     - Serious
     - The switch is a handshake. The domain quiets its boundary, switches, reports the status to
       the chip and stays quiet for 32 clocks of the new source.
     - Mode-switch testbench with models of the chip's muxes, ``switch``
   * - R6
     - A memory reset cleared the FIFO read pointer while the core kept 9, and nine old bursts
       were replayed. A read-buffer pointer cleared to 0 against the core's 10 answered the next
       read at once with stale data.
     - Serious
     - First one asynchronous reset group for all crossing state, now replaced by the link of S2.
       The core answers unfinished requests with errors from its own records.
     - ``core_reset``, ``mem_reset``, ``both_resets``
   * - R7
     - Eight refreshes were postponed, then a memory reset and an initialization with two
       refreshes left the DRAM 14 behind. A REF just before a short reset put PRECHARGE ALL inside
       tRFC.
     - Serious
     - Initialization waits 100 us, then tRFC, precharges all, issues nine refreshes and an MRS,
       and the core replays the configuration. The 100 us wait alone exceeds eight refresh
       intervals, so DRAM contents are declared lost at a memory reset, and the DRAM model counts
       refresh afresh after initialization.
     - ``mem_reset`` at the largest debt, DRAM model refresh check
   * - R8
     - The write-buffer pointer advanced at beat 5, a memory reset at beat 6 cleared the PHY
       registers, and beats 6 and 7 were written from reset values with an OK response.
     - Serious
     - The pointer passes a slot only after the last word has left ``phy_wdata`` and tWR has
       passed. ``phy_wmask`` resets to all lanes masked.
     - ``mem_reset`` with a reset in each beat of a write burst
   * - R9
     - The mux chain alone is 0.51 ns at the slow corner, not 0.4, and the route from a north pin
       to a centre mux and out to the north-west corner is about 2.26 mm, about 2.9 ns against
       2.7.
     - Serious
     - Each mux at its domain's centre of sinks, ``clk_safe`` down the spine in a scripted
       ``sg13g2_buf_16`` trunk, memory logic within 400 um of the south centre, and a budget of
       0.5 + 0.55 + 1.5 ns.
     - Clock script on the trial placement (estimate) and on routed runs. At the clock-tree stage
       (r06, placement parasitics) safe read 2.78 ns core and 2.90 ns memory. On the routed,
       extracted design the script, run by ``make signoff``, reads at the slow corner func
       2.240 ns core and 2.179 ns memory, safe 2.376 ns core and 2.541 ns memory, and finds
       every mode and corner within its limits (r08, r09).
   * - R10
     - Two reads of one bank at CL 3 precharged at clock 13 where 10 is legal, losing three clocks
       per bank conflict.
     - Minor
     - PRE at max(ACT + tRAS, RD + 8) for reads and max(ACT + tRAS, WR + 7 + tWR) for writes.
     - ``workload`` and ``mixed``, with the DRAM model's earliest-PRE check
   * - R11
     - Write data reached the PHY two clocks after its WR, since the SRAM read and the
       ``phy_wdata`` register take two clocks.
     - Minor
     - The memory side prefetches the first words of the head write burst, and WR waits for them.
     - ``mixed``, with the DRAM model checking every write word
   * - R12
     - Initialization had no power-up wait.
     - Minor
     - 100 us of NOP with CKE high before PRECHARGE ALL.
     - Every bench run at power-up and ``mem_reset``. The DRAM model rejects any other command in
       the first 100 us.
   * - R13
     - The refresh timer lost time at each switch, because the status arrives late and the root
       stops.
     - Minor
     - Refresh every 7.5 us against 7.8 us. The margin absorbs one memory switch per interval,
       which the integration notes ask of the chip.
     - Mode-switch testbench and ``switch``, DRAM model refresh check
   * - R14
     - An error read took a slot that no memory pointer ever passes, so every later read waited one
       read too long and the last one hung.
     - Minor
     - Error requests and configuration packets take no slot. The interface defines misaligned
       addresses, early or missing last beats, configuration reads and error beat counts.
     - ``errors``
   * - R15
     - A fast source that stopped left its domain with no clock.
     - Minor
     - A domain reset with the select high recovers it, as the integration notes say. S1 made
       this work.
     - Clock mux unit test with the fast source stopped high and low
   * - R16
     - The locked ceiling of 60,000 cells allows twice the planned 30,000.
     - Minor
     - No change to the limit, because synthesis settings alone move the count by half. We count
       cells at the first synthesis, set ``QUEUE_DEPTH`` within 8 to 24 to come nearest 30,000
       and report the count against 30,000.
     - Trial synthesis run
   * - R17
     - The 53% was counted before scan. Scan replacement adds about 0.1 mm², so placement would
       start near 57%.
     - Minor
     - Utilization is counted on the scan-replaced netlist at the floorplan, which gives a core of
       about 1990 by 1327 um.
     - Placed-design CI check
   * - R18
     - A 60 um spine with 40 um halos had no rows, and a row segment narrower than the 75.6 um
       stripe pitch could float.
     - Minor
     - A spine of about 140 um, stated halos, and a VDD and a VSS TopMetal1 stripe over every
       channel and the spine, placed by query.
     - Placed-design CI check, sign-off power-grid check
   * - S1
     - The fast source stopped and the chip reset the domain with the select high. The reset
       stopped the root, the request flop on that root kept a value pointing at the fast source,
       and a source stopped high held its gate latch open and the root at 1.
     - Serious
     - The mux request resets to ``clk_safe``. Each gate is a low-transparent latch with
       asynchronous clear and an AND. The latches are cleared once the reset has lasted two
       ``clk_safe`` edges, so a running pulse is never cut short, and the minimum reset length
       is 60 ns.
     - Clock mux unit test (source stopped high and low, reset with the select high),
       mode-switch testbench
   * - S2
     - ``rst_core_n`` fell just before a memory edge while the scheduler loaded FIFO entry 5. The
       read pointer cleared asynchronously, and a mixture of entries 5 and 0 was written to the
       DRAM. A memory reset moved the core's copy of a write pointer from 20 to 0, which could
       read as a completed write.
     - Serious
     - The crossing handshake. Domain resets no longer touch the crossing state. Each side runs a
       four-state link (RST, CLR, RUN, DRN) shown to the other through synchronizers, the running
       side drains before either side clears, and every clear is synchronous. Each side reads the
       peer's synchronized reset pin as RST, the memory side leaves CLR only when its copy of the
       FIFO write pointer reads zero, and the core starts after it. Ports open
       only while the link runs. The handshake moved from the reset's minimum length into the
       reopening time. It adds the unit ``dmc_link``.
     - Protocol model (both links, a reset at any step), ``core_reset``, ``mem_reset`` and
       ``both_resets`` in each cycle of a pointer transfer
   * - S3
     - In safe mode a core reset cleared the safe enable, so ``safe_active_core`` fell and the
       interconnect headed for 140 MHz. The ports reopened a few clocks after release, and one
       20 ns ready cycle spanned two or three interconnect edges, losing requests.
     - Serious
     - After every reset, as after a switch, the boundary stays quiet for 32 root clocks from the
       restart. The integration notes require the chip's muxes to follow every status change,
       the pulse around a reset included, within 32 root clocks.
     - Mode-switch testbench with a core reset in safe mode, ``core_reset``
   * - S4
     - Port 1 had taken 6 of the 16 beats of a 128-byte write when ``rst_mem_n`` was pulsed. When
       ready returned, beat 7 would be taken as a new first beat. A read cut after 3 of 8 beats
       left the master unsure what would follow.
     - Serious
     - The port takes and discards the remaining write beats through ``pN_req_last`` before the
       error response. An interrupted read returns only its remaining beats, marked as errors.
     - ``mem_reset`` with resets in the middle of multi-beat writes and reads
   * - S5
     - ``p2_rsp_valid`` was high with ready low when ``safe_sel_core`` rose, and the quiet boundary
       withdrew the beat. An interconnect that registers the offer and takes it later would get
       it twice after the switch.
     - Serious
     - An offered beat is held until it is accepted, and the mux request goes out only when no
       beat is offered. The integration notes say that the stall adds to the switch time.
     - Mode-switch testbench with a check that valid and data hold until accepted, and a switch
       while ready is held low. ``switch``.

Findings after the freeze
-------------------------

These came from the sign-off runs, the bench and the layout after the RTL freeze. Each changed the
design or the flow, and the row names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two memory resets while a held response keeps failed requests waiting. A write failed
       incomplete by the first reset made a write that completed before the second one get an
       error response.
     - Medium
     - The port keeps the write slots completed since the first reset in a newer count, used
       once the older failed requests are answered. A third reset with an incomplete write in
       the newer count still answers with an error, as the specification states.
     - ``mem_reset``, which ends with two memory resets close together
   * - F2
     - Four mutants survived: the read-pair arbiter's odd-port priority, the SRAM read enable held
       high, one bit of a port's next credit count, and the credit-hold flag held high.
     - Low
     - The bench gained checks of the read-pair turn, the grant rate and the credit budget. The
       design was not changed.
     - ``mixed``, after the traffic of each seed; mutants 30 of 30 and control 20 of 20 by the
       main bench alone (mutant run of the bench fold, see the README)
   * - F3
     - The placement and global-route estimates read 0.5 ns better than the extraction (r11:
       -0.182 against -0.693), so every repair before routing aimed at the wrong target.
     - Serious
     - Wire values per layer fitted to r11's extraction, generated and sourced after the kit's
       values in every estimating stage.
     - rc-fit record; r13
   * - F4
     - SRAM read data pins drove up to 360 um of wire to the first repeater (195 fF against the
       macro's 64 fF) and write data pins saw 0.69 ns edges against 0.60 ns.
     - Serious
     - Every SRAM signal pin gets a buffer in its pin channel, level with the pin, kept through
       repair.
     - r11 record; r13 electrical
   * - F5
     - The tree builder hung a register alone on a branch net beside leaf buffers (482 ps of
       clock-pin slew in r09, 156 ps in r11), and a dummy load made the core's safe trunk
       buffer drive nine loads.
     - Medium
     - A register left alone on a branch net gets a leaf buffer, the clock script fails on such a
       pin, and dummy loads stay on ``clk_safe``.
     - ``make clock-report``; r13 clocks and electrical
   * - F6
     - In safe mode both roots run from ``clk_safe``, and the crossing hold cuts removed hold
       checks inside one clock.
     - Medium
     - Hold is timed on the Gray pointers, link states and safe chain in safe mode. The fast chain
       and status synchronizer keep their cut, with assertions that each input holds for two
       sampling edges.
     - ``make crossing-assertions``; r13 slack in safe mode
   * - F7
     - The ECO round's guides over each net's pins covered much of the die on long nets, and the
       router stopped or grew to 31 GB (r10).
     - Medium
     - The round routes its nets by the incremental global route from the routing stage's guides
       and gives untouched nets their own guides back.
     - r11i (2,296 to 0 violations in five iterations)
   * - F8
     - 331 tie nets crossed an SRAM on Metal5, the only layer over it, where global routing
       overflows.
     - Low
     - Tie loads are grouped within one column between SRAMs.
     - e2; r13 overflow
   * - F9
     - A 16-byte write with no enabled byte, cut by a memory reset before its slot was passed, was
       answered with an error, and the bench called that wrong because it counted the write as
       complete in the DRAM (r13, final netlist, ``mem_reset`` seed 2).
     - Low
     - The bench counts a write as complete only if an enabled byte reached the DRAM. The design
       was not changed.
     - ``mem_reset`` with a directed all-masked write before a close reset
   * - F10
     - A port's write mask was read from its 32-slot store and carried across the die into the
       command entry in the clock that emits the burst. With the ports up to 1 mm from the
       pattern generator, that path missed setup by 0.47 ns at the slow corner (r13).
     - Serious
     - Each port registers the mask next to its store, and the generator merges it into the
       entry one clock after the burst leaves. The FIFO takes the merged mask in the clock of the
       push, so entries and push clocks are unchanged and the latency stays at 5 core clocks.
     - FIFO write traces of 14 bench runs equal to the former RTL, clock by clock (r14 record);
       bench and mutants; r14 slack
   * - F11
     - The tree builder balanced the core side's SRAM clock pins 0.2 ns after the latest register
       with a chain of delay buffers, while the SRAM's own clock-to-output is 5.6 ns. Read data
       then missed setup by 0.47 ns, and the SRAM inputs kept 2.4 ns or more (r13).
     - Serious
     - The tree step takes buffers out of that chain until the SRAM pins come 0.5 ns earlier by
       its estimate. The 0.6 ns of r14 came to 0.92 ns extracted and broke the domain's skew with
       the SRAMs counted. The clock script counts SRAM clock pins in skew and insertion.
     - ``make clock-report``; r14 and r15 slack and clocks
   * - F12
     - The global router took a two-pin net into port 3's mask address round an SRAM column,
       0.39 pF for 393 um between the pins, and the repairs, which buffer by their own wire
       estimate, left its 1.9 ns edges on all 32 failing endpoints (r14, -0.699 ns after the ECO
       round).
     - Serious
     - The ECO round gives a buf_16 beside each driver on a failing path whose edge exceeds
       1.0 ns, for all of its loads.
     - r14 (+0.067 ns after the round on the flow's extraction)
   * - F13
     - The flow timed every corner on the extraction's nominal capacitance, and the sign-off
       takes it times 1.12 at the slow corner and 0.88 at the fast one. A path of small fanout
       buffers read +0.067 ns in the flow and -0.492 ns at sign-off (r14).
     - Serious
     - The wire estimates carry the same scale per corner, generated with the fit, and the ECO
       round times each corner on a copy of its SPEF with that capacitance unit. On r14's
       database this reads the sign-off's setup exactly.
     - r14 record; r15 (ECO round and sign-off both +0.096 ns)
   * - F14
     - Safe mode times hold into the synchronizers' first stages, but the flow times the fast
       sources only, where that hold is cut. One link state bit missed by 0.013 ns (r14).
     - Medium
     - The flow's constraints put a 0.4 ns floor on the data delay into every Gray pointer and
       link state first stage, which covers the two trees' spread in safe mode.
     - r15 (hold met in every mode and corner at sign-off)
   * - F15
     - Every run went into detailed routing with a global-route overflow of 270 to 370, and the
       fresh global route read about 1 ns worse than the repair before it (r15: 370, -0.842 ns).
       The overflow sat on Metal4 in the channels between the SRAM pairs, where the flow held back
       15% of the layer, and the router took nets round the SRAM columns instead.
     - Medium
     - Global routing keeps the whole of Metal4 and Metal5. A global-route trial of a saved stage
       (``make groute-trial``) judges such settings before a run.
     - r17 (overflow 13, fresh route +0.155 ns)
   * - F16
     - The timing abstracts and clock reports read the nominal extraction at every corner, while
       the sign-off scales its capacitance by 1.12 at the slow corner and 0.88 at the fast one.
     - Low
     - The views carry one SPEF a corner with the sign-off's scale, and each abstract and clock
       report reads its corner's.
     - r16 (the func SDC read alone gives the sign-off's setup slack)
   * - F17
     - The layout had no spare cells, so a late logic fix needed new placement, a full detailed
       route and a new DRC run of the whole block.
     - Medium
     - 910 spare cells in 70 clusters, placed after global placement where the logic is (one
       cluster for every 25,000 um2 of cells in a tile of 225 um), with every input tied low and
       every output open. A metal-only ECO stage (``make eco-metal``) maps new gates onto them and
       routes only the changed nets, and the sign-off's frozen check holds the cells in place.
     - r19 (sign-off with the spares in the layout); metal-only ECO trial on r19's layout
   * - F18
     - The fill left the kit's decap cells out with no reason given, so the supply had no added
       decoupling.
     - Low
     - Decap cells fill every gap of four sites or more ahead of plain fill, which is kept for the
       last one to three sites. Placed before detailed routing, they cost no routing (main detailed
       route 11 violations against r17's 8).
     - r19 (74,377 decap cells, DRC, routing and drop)
   * - F19
     - The kit's antenna deck read 202 on a gate of net7246 in r17, against 200, where the flow's
       antenna check read 198.8 and passed it.
     - Low
     - A screen lowers the cumulative ratio of the routing layers to 180 and repairs every gate
       over it with the kit's violations in one repair call, in the detailed-route stage and again
       in the ECO round.
     - r19 (screen 133 gates before the round, none after the ECO
       round; the kit's deck on r19's GDS no longer flags net7246 but
       finds two nets at 226.6 and 223.8 inside the SRAMs, which stay open)
   * - F20
     - A 60 ns core reset about 45 ns after the last beat of a 128-byte write. The write's first
       burst entered the scheduler's table at the memory edge that also set ``bus_idle``, so the
       link left DRN and cleared the buffer pointers while the burst was still running. Its
       completion then advanced port 1's pointer past the clear, and the port took one beat of
       its next write and held ready low for good. With a read, the next read was answered with
       an old slot. A CAS-latency change taken at that edge left the scheduler and the DRAM on the
       packet's values after the replay.
     - Serious
     - ``bus_idle`` also requires that nothing starts in its clock: no burst entering the table,
       no configuration entry, no refresh and no end of the initialization wait. The memory side
       now drains its table and any barrier before its link leaves DRN.
     - ``core_reset``, with core resets swept in 0.8 ns steps across the command FIFO crossing of
       a write and of a read, and in 2 ns steps across that of a packet changing the CAS latency,
       with the memory root on ``clk_safe``
   * - F21
     - At ``QUEUE_DEPTH`` 24 a port held its responses behind 28 writes of 128 bytes. Up to 96
       slots completed meanwhile, and the port's 6-bit completed counts wrapped. 16 writes were
       never answered, and after a memory reset a write complete in the DRAM got ``rsp_err``.
     - Serious
     - Every completed-slot count of the port is sized from ``QUEUE_DEPTH`` for 4 x
       ``QUEUE_DEPTH`` slots (6 bits at depth 8, 7 bits at 24). The other counts of the port were
       already sized from it or are bounded by the ring.
     - ``mem_reset`` at depth 8, and ``make bench-depth`` at depth 24
   * - F22
     - CFG0 with tWR written as 0. The PRE came 7 clocks after the WR, in the clock of the last
       data word, and the write was answered then.
     - Medium
     - tWR goes through the same 0-as-1 rule as every other timing field, so the PRE comes at WR +
       8 at the earliest. The bench's SDRAM model applies the rule to its own checks.
     - ``config``
   * - F23
     - ``rst_mem_n`` cleared every ``pN_req_ready`` through a reset synchronizer on the core root,
       at any point of the core cycle. A master whose input path is 2.9 ns long could still see
       ready high 1.5 ns before an edge while the port did not take the beat, so a read was lost
       (or taken twice by a fast master), and the skid buffer's state flops saw the same edge. The
       peer-reset input of each link acted on its state flops in the same way.
     - Serious
     - Each domain takes the other's reset pin through a catcher flop and a two-flop synchronizer
       on its own root (``dmc_reset_catch``), and uses it only as data. The ports close at a core
       edge, the fourth after ``rst_mem_n`` falls at the latest, and requests taken until then
       fail with the others outstanding at the reset.
     - Every bench run checks that each ``pN_req_ready`` changes only at a rising edge of the core
       root. ``mem_reset`` asserts memory resets between core edges while beats are offered.
   * - F24
     - The crossing waiver of the buffer pointers named ``u_wbuf.done_bin`` and
       ``u_rbuf.fill_bin`` whole, 24 bits each, so a binary count sent across later would have
       passed as a Gray crossing.
     - Low
     - The waiver names only the top bit of each port's count, which synthesis merges with the
       equal top Gray bit.
     - crossings check of the sign-off
