Qeshm-UBD design review
=======================

Before design work, the architecture plan was read against the requirements
alone and worked through concrete cases: ordinary traffic, limits, errors and
mode changes, and the budgets of area, pins, timing, clocks and power. Each
fault below was shown with a failing case, and the plan was corrected before
the specification was written. Findings R1 to R13 come from that reading, and
S1 to S5 from a second reading of the corrected plan.

The design as built departs from the corrected plan in eight ways that change
the architecture. Rows D1 to D4 give each departure with the case that it must
still meet, rows D5 and D6 the two changes that placed timing called for, and
rows D7 and D8 the changes that the clock tree and routing called for. Row D9
is a timing change that keeps the behaviour, and row D10 a change of the power
grid and of the chip's bump array. Rows M1 to M4 are faults
that the protocol models found in the plan, with what the design does about
each. Qeshm-UBD specification, sections Pipeline, Burst rules, Grant write
queue, Internal paths and Protocol models, gives the detail.

The same reading found these sound: the codeword tag fits ``cw_tuser`` with a
bit to spare, the address maps cover 48 channels, 256 slots and 4,096 flows,
the macro area and outline, the macro rows' share of the edges, the pins on
each edge, the first-word latency, slot exhaustion without a stall, the IR
estimate and the flop count. Qeshm-UBD specification gives the figures.

The last column names the test or run that covers each case. Bench runs are
runs of the top-level testbench, selected by ``+test=NAME``. Model runs are
the Murphi runs of ``make model``, named as in its log.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-beat burst takes slot 0 at G2, but the free map changes only at
       X3. The next burst's codeword 0, two cycles later, reads a stale
       search result and also gets slot 0, so two bursts share context,
       leftover and ``burst_tid``.
     - serious
     - G2 reserves the slot when it hands it out, and X3 returns it on a
       drop. The two lowest free slots are kept ready, so back-to-back
       codeword 0s differ.
     - bench ``review`` (back-to-back one- and two-beat bursts from reset),
       model ``burst_protocol``
   * - R2
     - Two flows share one sequence word. The second burst reads the word
       before the first one's update is written, then writes its own update
       with the first flow's old lane, so the first flow's next good burst
       is flagged as a sequence error.
     - serious
     - Updates merge per 16-bit lane into pending words matched on the word
       address, and reads take every pending lane. ``SEQ`` writes use the
       same merge.
     - bench ``header`` (bursts of flows on one word and of one flow, with
       ``SEQ`` writes between)
   * - R3
     - A MAP write replaces a grant entry between a codeword's grant read and
       its slot write-back. The write-back then restores the old entry, and
       the new grant is lost without notice.
     - serious
     - A MAP write waits while a codeword on that entry is between G1 and
       X3. The loader reads each old entry first and closes a burst open on
       it as truncated.
     - bench ``mapload`` (a load aimed at a grant in flight, at every cycle
       offset)
   * - R4
     - A one-beat codeword 0 is followed at once by codeword 1, which reads
       its grant before the write-back lands and finds no slot. The plan's
       stall for this narrowed the full-rate promise to codewords of two
       beats or more.
     - serious
     - G2 takes the slot forwarded from X3 or the write queue, matched on
       the grant. Full rate holds for codewords of any length.
     - bench ``workload`` and ``review`` (one-beat codeword 0 at full rate,
       ``excess_stall_cycles`` at 0)
   * - R5
     - With the cache full, a burst's leftover is evicted to the buffer,
       its next first beat issues a fill read of the old macro word, and the
       buffer is written to the macro before the beat reaches M4. M4 then
       finds it nowhere but in the stale read data.
     - serious
     - An eviction written while a read of the same slot is in flight also
       replaces that read's captured data.
     - model ``cache_pipeline``, bench ``interleave`` (beyond the cache, with
       cycle-exact eviction timing)
   * - R6
     - The pipeline stalls after a grant read, the write path uses the idle
       macro, and the macro's output then shows another word. The codeword
       is checked against the wrong grant.
     - serious
     - Read data counts only in the cycle after the access. Every read is
       captured then and held through stalls.
     - bench ``backpressure`` (``burst_tready`` low at every offset from a
       first beat), with macro models that drive unknown data after an idle
       cycle
   * - R7
     - A scheduler reset during a MAP load leaves the core's parser waiting
       for the rest, so the next packet is written as grants. A core reset
       withdraws a waiting ``cfg_m`` beat and drops the scheduler into a
       fresh parser mid-packet.
     - serious
     - Either reset resets the parser and MAP loader, and a partial load
       leaves its list unloaded. Packet framing across a core reset is
       settled by S4.
     - bench ``reset_sched`` and ``reset_core`` (every phase of a MAP load
       and of a response, and an access in the first cycle after)
   * - R8
     - A core reset frees every slot, but a grant entry still names slot 0
       and its context still expects codeword 5. That codeword is accepted
       with a stale leftover, and the next new burst also takes slot 0.
     - serious
     - A core reset marks every list unloaded. X3 accepts a codeword only if
       its slot is allocated and owned by its grant.
     - bench ``reset_core`` (reset in mid-traffic with the decoder going on,
       then a reload), model ``burst_protocol``
   * - R9
     - A repeated codeword 0 of an open burst's grant takes a second slot,
       and its write-back hides the first, which is never freed. Slots leak
       until every codeword 0 is a misfit.
     - serious
     - A used bit in each grant entry, set by the write-back and cleared by
       a MAP load. Codeword 0 of a used grant is a misfit.
     - bench ``misfit`` (duplicate codeword 0 during and after its burst,
       ``FREE_SLOTS`` read back)
   * - R10
     - The plan's 100 ps clock slew at SS gives 62 to 68 ps at the typical
       corner, over the 60 ps that sign-off holds register clock pins to.
     - serious
     - Register clock pins at most 60 ps at the typical corner, and every pin
       of the tree at most 100 ps at every corner and mode.
     - sign-off ``clocks`` check, clock-tree slew script at each corner and
       mode (R13: 71.0 ps at SS, register pins 55.5 ps at TT)
   * - R11
     - With ``scan_mode`` held at 1 on the clock gates, the timer passes no
       edge through them, so the flow never times or repairs shift paths. A
       link between two gate branches fails shift-mode hold at FF.
     - serious
     - The flow's SDC leaves ``scan_mode`` and ``scan_en`` free. The
       sign-off shift mode holds ``scan_en`` at 1 and leaves ``scan_mode``
       free too, so that the flops behind the clock gates keep their checks.
     - sign-off ``slack`` in shift mode (hold), scan shift simulation (R25:
       shift hold met at every corner, +8.8 ps worst at FF, with the gated
       flops timed; R13: every chain flushed)
   * - R12
     - A crossing bound of one ``clk_core`` period, with clock latency
       ignored, lets two Gray bits launched a period apart arrive together.
     - minor
     - Crossings and reset inputs bounded at 0.8 ns.
     - sign-off ``sdc`` and ``constrained`` checks
   * - R13
     - Fifty mutants that each rerun a 40 s bench overrun CI's 20-minute
       aim before synthesis starts.
     - minor
     - The bench's runs take about 10 s together.
     - CI run time with mutants on the first landing that includes them
   * - S1
     - A is repaired only to its own 5 ps hold and 150 ps slew. Endpoints
       left with 0 to 5 ps of hold slack then fail in B, and at 12,500
       candidates B can need more than its 2,400 changes before any slew
       repair, with the tree already frozen.
     - serious
     - A's flow repairs hold to 10 ps plus a margin for routed parasitics,
       and slew to 110 ps, at both corners, and meets its own timing
       limits at sign-off.
     - hold and slew margins in the flow's repair settings, B's change count
       against its allowance. In R13 routing took 9 of the 10 ps of hold
       margin (worst hold +0.7 ps at FF), so the margin is now 20 ps. R20's
       sign-off reads +10.7 ps of hold at FF with A's 5 ps, and B2 met B's
       10 ps (+5.6 ps at FF) and 110 ps with 174 of its 3,534 allowed cell
       changes.
   * - S2
     - Six bursts on one grant macro start with one-beat codewords in
       consecutive cycles. Reads win every cycle, so the one-entry write
       buffer overflows and a slot is lost, or a stall breaks full rate
       before any burst has ended. The sequence macros can do the same.
     - serious
     - A write queue of ``CACHE_ENTRIES`` entries for each grant and
       sequence macro, searched by the bypasses and drained in free cycles
       and in the burst-end bubble.
     - bench ``review`` (``CACHE_ENTRIES`` bursts on one grant macro, then on
       one sequence macro, and sixteen back-to-back codeword 0s on one grant
       macro) and ``workload`` (``excess_stall_cycles`` at 0)
   * - S3
     - The reserved M7 tracks are obstructed in the LEF abstract, so the
       chip router cannot take the other instance's egress bus across the
       block, although every block check passes.
     - serious
     - The obstruction is used only while the block is routed. The abstract
       leaves the reserved tracks open and obstructs the M7 that the block
       uses.
     - the project's own LEF abstract check (``make abstract``), which
       passed on R13's layout and fails on a LEF that covers a track
   * - S4
     - A core reset while ``cfg_s`` is idle makes the block discard the next
       whole MAP load. A response cut between beats is never ended, or is
       ended by changing a waiting beat.
     - serious
     - The ``clk_sched`` half tracks open packets. It discards ``cfg_s``
       beats only if a packet was open, and ends an open response with an
       abort beat after any held beat.
     - bench ``reset_core`` (reset with ``cfg_s`` idle then a MAP load, and
       at every beat of a response)
   * - S5
     - A burst whose payload so far fills whole words is closed as
       truncated. It has no leftover, so no last word is sent, and the MAC
       joins the next burst on that ``burst_tid`` to it.
     - serious
     - Truncation always sends a last word. With no leftover it has
       ``burst_tkeep`` at 0, ``burst_tlast`` and the truncated flag.
     - bench ``misfit`` (a misfit after a 40-byte codeword 0) and
       ``mapload`` (a load that closes such a burst)
   * - D1
     - The slot is taken when X3 accepts codeword 0, instead of being
       reserved at G2. Burst P's codeword 0 is in X3 while burst Q's is in
       G2. If Q were given the slot that P takes, the two bursts would share
       it, as in R1.
     - serious
     - The allocator keeps one candidate in a register and searches for the
       lowest free slot other than it. When X3 takes the candidate, the
       successor loads at the same edge, so Q takes a different slot one
       cycle later. A dropped codeword 0 takes nothing and returns nothing.
       A later codeword of P in G2 gets the candidate by the forward from
       X3. R1 still holds.
     - bench ``review`` (R1 case, ``FREE_SLOTS`` at 254) and ``misfit`` (a
       dropped codeword 0 just before a good one with one slot free). The
       model ``burst_protocol`` checks the reservation at G2, not this take.
   * - D2
     - S2's fix gives each of the 12 grant and 2 sequence macros a queue of
       ``CACHE_ENTRIES`` entries, about 7,000 flops, well above the cell
       estimate. A shared queue must still never overflow, and must not
       stall S2's bursts on one macro.
     - serious
     - One grant queue and one sequence queue of ``CACHE_ENTRIES`` entries,
       about 1,300 flops together. A write to a queued word replaces it.
       Each cycle drains the lowest entry whose macro is not about to be
       read. A writer leaves G1 only while the queued entries and the
       writers ahead of it in the pipeline are fewer than ``CACHE_ENTRIES``.
       A held G1 reads nothing, so an entry drains in that cycle. D5 and
       D6 add one place to each queue and change how the grant queue
       drains.
     - bench ``review`` (S2, ``excess_stall_cycles`` at 0) and
       ``workload``; model ``burst_queue_stall``, ``one_entry_buffer`` and
       ``without_end_bubble``
   * - D3
     - In the plan the sequence word is read at G2 and written after H5, so
       up to four updates of one word can lie between a read and its write,
       and each must be merged per lane (R2). X3 also needs the HCS result
       to set the context's header flag.
     - serious
     - The HCS is checked at G2 and carried to X3. The sequence word is read
       as X3 advances and checked and updated in M4, the table's only
       writer. The operation directly behind finds that update in the
       sequence queue when it captures its word. ``SEQ`` writes and reads
       take the same path in order. H5 becomes the egress output register.
     - bench ``header`` (flows sharing one word, one flow back to back,
       ``SEQ`` writes between) and ``review`` (R2 case)
   * - D4
     - A MAP write, or the MAP's read of the old entry, meets a codeword on
       the same entry between G1 and X3 (R3, M2). The plan's fix is a set
       of waits at each grant macro, and at the lowest priority a MAP write
       can wait without bound under full ingress.
     - serious
     - MAP, ``SEQ`` and ``GRANT`` commands enter G1 between codewords and
       pass every stage in order. ``MAP_ENTRY`` reads at G1 and decides at
       X3 with the same merge and forward as a codeword, which closes R3's
       window. Each command costs one ingress cycle and waits for the
       ingress entries accepted before it and then for the end of the
       codeword in G1.
     - bench ``mapload`` (a load aimed at a grant in flight at every
       offset) and ``mixed``; model ``without_map_wait``,
       ``without_map_close`` and ``without_map_read_wait``, which check the
       plan's rules
   * - D5
     - At 1.0 GHz the grant word passes the 12:1 multiplexer, the write
       queue merge, the slot forward and the cache tag match in its read
       cycle before it reaches the leftover macro's address and enable.
       The multiplexer and merge alone take about 650 ps of the 675 ps of a
       path between two macros, and placed timing at SS misses by about
       266 ps.
     - serious
     - A capture stage C2 between G1 and G2 merges the grant word with the
       write queue and its drain slot and holds it while the pipeline
       waits. G2 registers the word and patches it with the write-back
       leaving X3 at the same edge, as X3 does, so every read issued by G2
       starts from registers. C2 loads on ``adv_x3``, and forwarding still
       looks one stage ahead. Each write queue gets one more place for the
       writer in C2. First-word latency grows from 7 to 8 cycles of the 10
       allowed.
     - bench ``latency`` (``first_word_latency_cycles`` at 8), the flow's
       placed timing at SS
   * - D6
     - The grant queue's drain choice depends on ``hold_g1``, which comes
       through the occupancy adders of both queues, and then passes a
       priority chain and a 64-bit multiplexer to the pins of all 12 grant
       macros. Placed timing at SS misses on those pins by about 270 ps.
     - serious
     - A one-entry drain slot is the only writer of the grant macros, and
       its word and address come from registers. It writes whenever G1 does
       not claim its macro, and a G1 held by a full queue claims nothing.
       The lowest entry moves in when the slot is free or writing. A
       write-back replaces its grant's word in the slot or the queue, so at
       most one word per grant is pending, and the C2 merge searches both.
     - bench ``review`` (S2 case, ``excess_stall_cycles`` at 0),
       ``backpressure`` and ``mapload``, the flow's placed timing at SS
   * - D7
     - The plan gates each register group with a clock gate. The pipeline
       registers' gates take ``adv_g1``, ``adv_x3``, ``adv_m4`` and the
       cache's load decisions, which are among the longest paths. Once the
       tree is built, a gate's clock pin is one gate delay and one subtree
       ahead of the launching flops, and the gates' enable checks missed by
       130 to 280 ps at SS in run R11.
     - serious
     - The pipeline registers load through enable multiplexers, about 6,400
       more cells. Clock gates stay where the enable comes from a flop (FIFO
       words, captured macro read data, H5). The bench gives the same
       results before and after, stall counts included.
     - the flow's clock tree stage (runs R11 and R12); every bench run
   * - D8
     - With the trees built (R13), the worst paths start at the X3
       operation and pass the way decision and ``hold_x3`` into the
       leftover macros' enables (-124 ps at global route) and, through
       ``adv_g1``, into the ingress entries' load enables (-86 ps placed).
     - serious
     - G2 reads the leftover macro in every cycle that it holds a miss, and
       an eviction waiting on the same macro drains first while X3 holds for
       a cycle, which happens only beyond the cache's interleave. The
       ingress buffer's two entries are written and read through pointers,
       so a pop no longer reaches their load enables.
     - bench ``interleave`` (evictions, and the R5 cases with two from the
       cache model's counterexamples) and every other run; the flow's placed
       timing at SS (run R14)
   * - D9
     - After D8 (R15), the worst placed paths still end on ``adv_x3``. They
       start at the X3 key compare against G2, at the X3 opcode decode and
       at one first-cycle flag that synthesis had merged for the context
       engine and the cache, which reached 560 pins through 430 ps of
       buffers (-64.9 ps placed).
     - serious
     - The X3 decode and the key compares of X3 against G2 and C2 are
       registered as the stages load, and the write-back patches no longer
       wait on ``adv_x3``. The first-cycle flag is kept as 4 copies in the
       context engine and 8 in the cache. The header checker selects the
       flow's lane before its late selects. The behaviour is unchanged.
     - every bench run, mutants and coverage; the flow's placed timing at
       SS (run R16, -3.1 ps)
   * - D10
     - The plan put the static drop at about 1.5%. R16 dropped 2.14% on VDD
       and 1.84% on VSS with each macro at its Liberty power and the chip's
       bumps on one array fixed to the block's origin. The current reaches
       the cells from M8 rows 25 um apart along thin M7 and M5 straps.
     - serious
     - The chip's bump array is fixed to the block's origin, VDD on every
       multiple of 50 um and VSS 25 um on, and the integration notes require
       it. The M8 straps repeat every 6.25 um. The grid is otherwise as
       planned.
     - the grid rebuilt on R16's cells (9.2 mV on VDD, 6.0 mV on VSS, run
       R17's IR record); the whole sign-off run and ``make ir-check`` on
       R17
   * - M1
     - One-beat codewords 0, 1 and 2 of one grant in consecutive cycles,
       with ``burst_tready`` low for one cycle. Codeword 1 is held at G2 with
       read data from before codeword 0's write-back drained, and the
       drained entry has left the queue. Codeword 1 is checked against an
       entry without its slot and is dropped.
     - serious
     - C2 merges the queue and its drain slot into the grant word in its
       capture cycle and holds the merged word, so a later drain changes
       nothing. No write-back enters the queue while C2 is held, since X3
       writes back only as it advances. The sequence word and the leftover
       fill are captured the same way.
     - model ``without_drain_update``; bench ``backpressure``
       (``burst_tready`` low for one cycle at each offset 0 to 10 from
       codeword 0, full 88-byte burst expected)
   * - M2
     - The MAP's read of the old entry is made before a codeword 0 on that
       entry is accepted. The codeword's write-back then sets the slot, the
       MAP write replaces the entry without closing the burst, and the slot
       is lost for good.
     - serious
     - The read, close and write of an entry are one ``MAP_ENTRY``
       operation in the pipeline (D4).
     - model ``without_map_read_wait``; bench ``mapload`` (the header beat
       at every ``clk_sched`` offset from 40 cycles before a one-beat
       codeword 0 to 40 after, ending with the new entry unused and
       ``FREE_SLOTS`` at 256)
   * - M3
     - A codeword one stage behind its burst's previous codeword reads the
       context before that update is written, and one two stages behind
       reads in the cycle of the write, where the macro returns an unknown
       value.
     - serious
     - The word used at X3 is the newest of the update being written, the
       update that was being written in the read cycle, and the macro word.
     - model ``without_context_bypass_m4`` and
       ``without_context_bypass_write``; bench ``review`` (one-beat
       codewords A0 A1 A2 A3, and A0 B0 A1 A2 A3, back to back)
   * - M4
     - Two ways hold the slots of the operations in G2 and M4, and the
       operation in X3 misses and needs a way. Both ways are protected from
       eviction, so none can be chosen and the pipeline stops.
     - minor
     - ``CACHE_ENTRIES`` must be at least 3, which the specification states.
       The range 4 to 7 meets it. No elaboration check enforces it.
     - model ``two_entries``
