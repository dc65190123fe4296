Qeshm-UBD specification
=======================

Qeshm-UBD is the upstream burst demultiplexer of the CMTS chip. It takes the
decoded LDPC codewords of 48 upstream OFDMA channels from the decoder cluster,
checks every codeword against the grant that the scheduler's MAP gave it,
joins the codewords of each burst into one byte stream without its segment
header, checks that header, and passes the bursts to the MAC's reassembly.
The chip carries two instances, and each serves 48 of its 96 channels.

The design is one flat level, ``qeshm_ubd``, in ASAP7. It runs at 1.0 GHz
with about 48,000 placed cells and 20 SRAM macros. At that size it places and
routes flat, and a partition boundary would cut through the fan-out of the
byte rotator for no gain. Revision B, ``qeshm_ubd_b``, is a timing ECO on
the routed database of revision A (see Revision B).

What you see at the ports and registers is fixed in Qeshm-UBD interface, and
this document gives how the design meets it and the budgets from which its
sizes follow.

Pipeline
--------

A codeword moves through seven stages on ``clk_core``. Every stage holds one
256-bit beat with its tag. Egress backpressure stalls every stage, while a
write-back or an eviction that must wait holds only the stages up to its
own.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 20 72

   * - stage
     - unit
     - work
   * - I0
     - ingress
     - Two-entry skid buffer, so that ``cw_tready`` comes from a flop. Marks
       the first and last beat of each codeword.
   * - G1
     - grant resolver
     - On a codeword's first beat, reads grant entry {channel[1:0], list,
       grant} in grant macro channel / 4.
   * - G2
     - grant resolver, slot allocator
     - Captures the read through a 12:1 multiplexer on a registered one-hot
       select, merges pending write-backs, and checks the entry's valid bit
       and minislot range. Codeword 0 takes and reserves a free slot. A later
       codeword takes the slot from the entry, or from X3 or the write queue
       when the write-back has not landed. Issues the context read, the
       leftover read when the slot misses the cache tags, and for codeword 0
       the sequence read.
   * - X3
     - context engine
     - Decides the fit of Qeshm-UBD interface, section Grants and fit, and
       the owner check below. Accepts or drops the codeword. A dropped
       codeword 0 returns its slot. An accepted codeword 0 sends the slot and
       the used bit to the grant macro's write queue.
   * - M4
     - concatenator, leftover cache
     - Finds the burst's leftover bytes, rotates the beat by the leftover
       count and merges the two. Emits a word when 32 bytes are ready. At the
       codeword's last beat it stores the new leftover and writes the context.
   * - H5
     - header checker
     - Checks the HCS of codeword 0 and its sequence number, keeps the
       result of each open burst, and sets the flags on its last word.
   * - E6
     - egress
     - Two-entry skid buffer. Drives ``burst_tid``, ``burst_tuser``,
       ``burst_tkeep`` and ``burst_tlast``, and the flush word at a burst's
       end.

The first egress word of a burst needs the 24 payload bytes of beat 0 and 8
bytes of beat 1, so it reaches ``burst_tdata`` seven or eight cycles after
codeword 0's first beat is accepted. The interface allows 10, which leaves
room for one more register after a macro read if placed timing asks for it.

Same-cycle merge
~~~~~~~~~~~~~~~~

When a codeword's first beat reaches M4 in the cycle after its burst's
previous codeword's last beat, it merges with that codeword's leftover in the
same cycle. The new offset is the previous offset plus the last beat's byte
count, modulo 32. The slot is compared with the M4 register and with the
cache tags, and a bypass selects the carry ahead of the rotator. Because the
next codeword's offset can be computed from the tag's byte count when a
codeword starts, the add is on the path only after a one-beat codeword. This
path and the rotator's five multiplexer levels are the critical path of the
design.

Codeword 0 enters the rotator at offset -8, which strips the 8-byte segment
header. H5 takes the header bytes from the same beat before the strip.

Macro read data
~~~~~~~~~~~~~~~

Read data of a macro counts as valid only in the cycle after the access, as
in the kit's models. Every read (grant, context, leftover and sequence) is
captured in a register in that cycle and held there while the pipeline
stalls. A macro is free for other requesters from the cycle after its read,
even when the pipeline stands still.

Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ingress
     - skid buffer, beat and codeword framing
   * - grant resolver
     - 12 grant macros behind wrappers, the access arbiter and write queue of
       each macro, 96 list-loaded flags in flops, the fit checks
   * - slot allocator
     - 256-bit free map. The two lowest free slots are found a cycle ahead,
       and a slot is reserved when G2 hands it out.
   * - context engine
     - 2 two-port context macros, bypass of updates between read and write,
       owner check
   * - concatenator
     - 32-position byte rotator, merge, carry register, header strip
   * - leftover cache
     - ``CACHE_ENTRIES`` entries in flops (slot tag, byte count, 31 bytes),
       least-recently-used victim, one eviction buffer, 4 leftover macros
   * - header checker
     - CRC-16, 2 sequence macros with their write queues, a bypass on the
       word address with a merge per 16-bit lane, the sequence table clear
       after a core reset
   * - egress
     - skid buffer, tags, flush word
   * - configuration engine
     - packet parser, register file, 48 misfit counters, MAP loader,
       read-back, response builder
   * - clock-domain crossing
     - two asynchronous FIFOs (65 bits, 16 deep, Gray pointers), the
       ``clk_sched`` half of the configuration path with its open-packet
       tracking, reset synchronizers

The ``clk_sched`` domain holds only the configuration ports, the FIFO halves
on that side and the open-packet tracking. Everything else is on
``clk_core``.

Burst rules
-----------

The rules below are the design's view of Qeshm-UBD interface, sections
Grants and fit and Bursts. Where the two seem to differ, the interface
governs.

Opening a burst. A burst opens when its codeword 0 is accepted at X3. G2
hands out the lowest free slot and reserves it at once, so that back-to-back
codeword 0s get different slots. The search keeps the two lowest free slots
ready a cycle ahead for that reason. If X3 drops the codeword, the slot
returns to the free map. An accepted codeword 0 writes the slot and a used
bit into its grant entry. The context word of the slot records the owner
grant {channel, list, grant}, the next codeword index, the bytes so far, the
leftover count and the decode flag.

Later codewords. A later codeword finds its slot in the grant entry. When it
follows its codeword 0 closely, the write-back may not have reached the
macro, so G2 takes the slot forwarded from X3 or from the write queue,
matched on {channel, list, grant}. X3 accepts the codeword only if its slot
is allocated and the context's owner is its grant. This holds even where a
stale grant entry names a slot that a core reset has freed.

One grant, one burst. Codeword 0 of a used grant is a misfit, so a duplicate
codeword 0 never opens a second burst or loses a slot. The used bit is
cleared only when a MAP load writes the entry again.

Ending a burst. A burst ends when its bytes so far reach the grant's bytes.
Its slot is freed in the cycle after its last word leaves M4. The burst's
header and sequence results, kept at H5, go out on that word.

Closing a burst as truncated. A misfit codeword on the grant of an open burst,
or a MAP load that writes that grant entry, closes the burst. The close
travels down the pipeline like a last beat with no bytes, carried by the
misfit codeword or, for a MAP load, in an ingress cycle that the loader takes.
The burst's leftover leaves as its last word with ``burst_tlast`` and the
truncated flag high. A final word is always sent. With no leftover bytes it
has ``burst_tkeep`` equal to 0, so that the MAC always sees the end of the
burst before its ``burst_tid`` is used again. The slot is then freed, and
later codewords of the grant are misfits because the grant is used and the
slot is no longer theirs.

Slot exhaustion. With all 256 slots in use, codeword 0 is a misfit. It never
waits, because only later codewords free slots and a wait could deadlock.

Leftover bytes. A burst's leftover is in exactly one place: the M4 carry, a
cache entry, the eviction buffer or its word in a leftover macro. At a first
beat M4 takes it from the first of these that holds it, in this order: the
bypass, the cache, the eviction buffer, the captured read data. A cache
entry whose slot has a codeword between G2 and M4 is never chosen as the
victim.

MAP loads. The loader marks the list unloaded when the header beat reaches
the core. For each entry it reads the old word, closes a burst open on it as
truncated, and writes the new entry with the used bit clear and the valid
bit computed. The list is marked loaded only after all 32 entries are
written and the packet's last beat has arrived. A partial load leaves the
list unloaded.

Backpressure. When ``burst_tready`` is low, E6 fills its skid buffer, the
pipeline stalls, and ``cw_tready`` falls after it. Captured read data is held
through the stall.

Memories
--------

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 18 6 30 28

   * - use
     - macro
     - count
     - organization
     - accesses
   * - grant lists
     - fakeram_256x64
     - 12
     - macro channel[5:2], address {channel[1:0], list, grant}, one grant
       entry of 64 bits a word
     - ingress read at G1, slot write-back, MAP loader read and write,
       ``GRANT`` register read
   * - leftover payload
     - fakeram7_64x256
     - 4
     - macro slot[7:6], address slot[5:0], 32 bytes a word
     - fill read at G2 on a cache miss, eviction write
   * - burst context
     - fakeregfile_128x64
     - 2
     - macro slot[7], address slot[6:0]
     - read at G2, write at M4, on separate ports
   * - expected sequence numbers
     - fakeram_256x128
     - 2
     - macro flow[11], address flow[10:3], lane flow[2:0] of 16 bits
     - read at codeword 0, write after H5, ``SEQ`` register access, clear
       after a core reset

Neither the grant macros nor the sequence macros have a write mask, so every
update rewrites the whole word from an earlier read. This is the source of
most of the hazards below.

Grant macros
~~~~~~~~~~~~

Each grant macro takes one access a cycle. The requesters are served in this
order:

1. the ingress read of G1,
2. the oldest entry of the macro's write queue (slot write-backs),
3. the MAP loader's read of an old entry, its write of the new one, and a
   ``GRANT`` register read.

The write queue of each macro holds ``CACHE_ENTRIES`` entries of a full 64-bit
word with its address. It drains into the macro in every cycle in which G1
does not read that macro, which includes the cycle of the bubble allowed at a
burst's end. A write-back that finds the queue full holds I0 to X3 for the
cycle in which the oldest entry drains. Within the promised traffic such a
stall must fall into the bubble that a burst end allows, and never cost a
second cycle for the same end. A full queue can meet a further write-back only
after a burst has ended, because every queued entry belongs to a burst that
has opened, at most ``CACHE_ENTRIES`` bursts are open, and a further write-
back needs a new burst. Each end allows at most one such stall, since each
stall either drains an ended burst's entry or uses up the room that an end
left for a new burst. The queue is searched in full by the G2 slot forward and
by the MAP loader's and register reads, which therefore see every pending
write-back. A grant has only one write-back between MAP loads, so two entries
never hold the same address.

A MAP write to an entry that has a codeword between G1 and X3 waits until that
codeword has left X3. Otherwise the codeword's write-back would restore the
old grant over the new one. The loader's read of the old entry waits in the
same way, so that it sees a burst that such a codeword opens and closes it.
When a queue entry drains into the macro while G2 holds a captured read of the
same address through a stall, the captured data is replaced as well, because
the queue search would no longer find the entry. The MAP loader has the lowest
priority, so it can wait while one-beat codewords on the macro's four channels
read it in every cycle. Configuration has no latency promise, and the wait
ends at the first free cycle.

Context macros
~~~~~~~~~~~~~~

Each context macro has one read and one write port. G2 reads the context of
the codeword's slot, and M4 writes it at the codeword's last beat. Codeword 0
writes a fresh context and needs no read. An update between the read and the
write (in X3, M4, or being written in the read's cycle) replaces the read
data through a bypass, newest first. The bypass also covers a read and a
write of one address in one cycle, for which the macro model returns an
unknown value.

Leftover macros
~~~~~~~~~~~~~~~

Each leftover macro takes one access a cycle. A fill read at G2, issued when
the slot misses the cache tags, wins. The eviction buffer writes its entry in
a cycle in which its macro has no read. When an eviction finds the buffer
still full, the pipeline stalls until the buffer drains.

An eviction written to the macro while a read of the same slot is in flight
also replaces that read's captured data. Without this, a burst whose leftover
moved from the eviction buffer to the macro between its fill read and its
first beat at M4 would take the stale word, since it would then miss the
buffer as well.

While no more than ``CACHE_ENTRIES`` bursts are open, every open burst keeps
its leftover in a cache entry, and the leftover macros are not accessed.

Sequence macros
~~~~~~~~~~~~~~~

Each sequence macro takes one access a cycle. The read for codeword 0 at G2
wins, then the oldest entry of the macro's write queue, then a configuration
access. The write queue holds ``CACHE_ENTRIES`` words, as for the grant
macros, and drains the same way. Its entries are updates from H5 (the
expected value of a flow whose HCS was right) and ``SEQ`` register writes.

A word holds eight flows. An update merges into the queue entry of its word
address (flow[11:3]) per 16-bit lane, or takes a new entry. A read at G2
searches the queue and the H5 result on the word address and takes every
pending lane, so that a burst sees the update of an earlier burst of the same
flow and never writes back another flow's stale lane. H5 also forwards its
own result to the next codeword 0 of the same word in the following cycle. A
``SEQ`` write that finds the queue full waits. It never stalls ingress.

After a core reset the header checker writes every word of both macros to
unset entries, one word per macro and cycle. The 256 words of each macro
take 256 cycles, and with the synchronizer release and the pipeline the
clear ends within the 300 cycles that Qeshm-UBD interface, section Resets,
allows. ``cw_tready`` stays low and ``STATUS[1]`` high until it ends.

Full rate
---------

One beat a cycle at 1.0 GHz is 256 Gb/s. The 48 channels of an instance
bring about 82 Gb/s on average, so the design has about three times the
average load in hand. That margin absorbs bursts from many channels arriving
together, and it lets the design spend a cycle at each burst end.

The design promises one ingress beat and one egress word a cycle for
back-to-back codewords of any length, with one bubble allowed at each burst
end, while ``burst_tready`` is high and no more than ``CACHE_ENTRIES`` bursts
are open. Within that traffic:

- every open burst's leftover stays in the cache, so the leftover macros and
  the eviction buffer are idle,
- the context macros take one read and one write a cycle on separate ports,
- a grant or sequence write queue fills only after a burst has ended, as
  derived in Memories,
- a slot needed by a later codeword is forwarded to G2, so no codeword waits
  for a write-back.

A burst end costs a cycle when its flush word and a word of the next beat
must both leave, and the write queues drain in that cycle too. With more
bursts open the design stays correct. Evictions and fills then compete for
the leftover macros, and ingress may stall.

Protocol models
---------------

The slot and burst protocol and the leftover cache pipeline are checked by
two Murphi models before their RTL is written, at the smallest size at which
requests collide. ``burst_protocol`` models the messages between the slot
allocator, the context engine, the grant write-back, the MAP loader, misfit
closure and core reset, and treats a message that a state does not expect
as an error. ``cache_pipeline`` follows the leftover cache, eviction buffer,
leftover macro, bypass and context write-back cycle by cycle, with only the
stalls and bypasses that this document states. Both check ownership (one
burst to a slot, a leftover in exactly one place), data, order and deadlock.
``make model`` runs them outside CI. Each counterexample becomes a bench
test, and a model cut down to finish within five minutes is listed here with
what it leaves out.

Size
----

The figures in this section are the plan's estimates. The first synthesis
gives the real counts, which then replace them here, with the count of each
unit.

.. list-table:: Flop estimate (CACHE_ENTRIES = 6)
   :header-rows: 1
   :widths: 50 20

   * - group
     - flops
   * - beat and tag through I0 to H5, carry, E6 skid buffer
     - 3,000
   * - leftover cache, eviction buffer, leftover read capture
     - 2,100
   * - two FIFOs (2 x 16 x 65 bits, pointers)
     - 2,100
   * - configuration engine with 48 counters of 16 bits
     - 950
   * - free map, list flags, other read captures, control
     - 1,200
   * - total, about
     - 9,400

The plan rounds this to 10,000 flops and 38,000 other cells. A cache entry
costs about 1,200 cells, so when you change ``CACHE_ENTRIES`` you move the
count more than with any other setting. It stays
at 6 until the first synthesis, and is then set within 4 to 7 to come nearest
48,000 cells.

The write queues of the grant and sequence macros are not in that estimate.
With one queue per macro they add 12 x 6 x 73 + 2 x 6 x 145, about 7,000
flops, which would take the design well above 48,000 cells. The bound on the
queues' occupancy holds for the twelve grant macros together, and likewise
for the two sequence macros, so one shared queue for each group, draining
each entry when its own macro is free, meets the same bound at about 1,300
flops. The first synthesis shows which form keeps the design near its
estimate.

Floorplan
---------

Outline
~~~~~~~

The outline is near-square at 48% utilization, counting macros and cells
over the core, and is fixed at RTL freeze. Utilization is low because the
block is macro-heavy and the rotator is bound by wires.

.. list-table:: Macro area from the LEF sizes
   :header-rows: 1
   :widths: 28 20 8 20

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 12
     - 8,427
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 4
     - 6,224
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - 562
   * - fakeram_256x128
     - 16.72 x 84.0
     - 2
     - 2,809
   * - total
     -
     - 20
     - 18,022

The cell area is estimated at about 9,000 um2 after scan. The 10,000 SDFHx1
flops of 0.36 um2 each give 3,600 um2, and 38,000 other cells at about 0.14
um2 on average give 5,300 um2. The core is then (18,022 + 9,000) / 0.48, about
56,300 um2, or 237 um on a side. Macros fill 32% of it. The standard cells
take about a quarter of the area that the macros leave, which is the room that
the rotator's wiring needs. When the first synthesis gives the cell area, you
derive the side again by the same formula.

Macro placement
~~~~~~~~~~~~~~~

The datapath runs west to east through a central band, from ingress through
the resolver, context, cache and rotator and header checker to egress. The
macros sit flush with the north and south core edges, mirrored about the
middle, so each edge carries half of them.

.. list-table:: Macros along each of the north and south edges, west to east
   :header-rows: 1
   :widths: 26 8 18 48

   * - macros
     - count
     - edge length (um)
     - placement
   * - grant
     - 6
     - 100.3
     - west half, three mirrored pairs (MY, R0) whose pins face a shared
       channel, with the resolver between the north and south rows beside
       the ingress register
   * - context
     - 1
     - 8.4
     - beside the grant row
   * - leftover
     - 2
     - 66.5
     - one mirrored pair at the centre, facing the cache
   * - sequence
     - 1
     - 16.7
     - at the north-east or south-east corner, pins facing west
   * - total
     - 10
     - 191.9
     -

The macros take 191.9 um of each 237 um edge, 81%, which leaves about 45 um
for the six channels between the groups. The macros obstruct only M1 to M4,
so signals can cross them on M5 to M7. The channels are therefore sized by
pin access and by the buffers placed in them, not by routing tracks. Each
channel must hold its buses' drivers and the hold buffers of revisions A and
B. The leftover pair's channel, with 512 data pins a macro, needs the
widest. If the channels and the south pin gap together need more than the
45 um, the floorplan widens the core to the length of the macro row at the
same area, and so the same utilization, up to an aspect ratio of 1.25. The
heights, widths and track counts below then follow the new sides.

The band between the macro rows is 237 - 2 x 46.8 = 144 um high at the
leftover pairs and 237 - 2 x 42 = 153 um at the west end. At the east end the
sequence macros leave 237 - 2 x 84 = 69 um of the east edge for the egress
pins.

Pins
~~~~

Ingress pins are placed on the west edge in the central band, and egress pins
on the east edge between the sequence macros. Both use M4 and M6, the
horizontal layers. The south pins (configuration, clocks, resets and scan)
use M5 and are placed in the widest gap between the south macros, which the
floorplan opens beside the context macro.

With a pin on every other track, an edge offers 1 / 0.096 = 10.4 pins per um
on M4 (48 nm pitch), 1 / 0.128 = 7.8 on M6 (64 nm) and 10.4 on M5 (48 nm).

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 34 10 12 16 16

   * - edge
     - ports
     - pins
     - layers
     - length needed (um)
     - length offered (um)
   * - west
     - ``cw_*``
     - 339
     - M4, M6
     - 18.6
     - 153
   * - east
     - ``burst_*``
     - 315
     - M4, M6
     - 17.3
     - 69
   * - south
     - ``cfg_s_*``, ``cfg_m_*``, clocks, resets, scan
     - 156
     - M5
     - 15.0
     - widest gap

The west and east edges have at least three times the length their pins
need. The south gap, less the macro keep-outs, must be at least 15 um wide.

M7 reservation
~~~~~~~~~~~~~~

The egress bus of the other instance, about 315 signals, crosses this block
from north to south on M7. Every third M7 track over the whole block is kept
for it. M7 has a 64 nm pitch, so the 237 um width holds about 3,700 tracks.
About 1,240 are reserved, about four times what the bus needs, and the block
keeps about 2,470 for its own routing.

While the block is routed, each reserved track carries a routing
obstruction, so that no net of the block and no power via stack uses it. The
LEF abstract must do the opposite. In the abstract, the reserved tracks are
left open over the full height of the block, and the M7 obstruction covers
only the tracks that the block uses. If the abstract obstructed the reserved
tracks, the chip's router would find no way across for the bus, although
every block check would pass. A check of the project's own reads the
generated LEF and fails when an M7 obstruction touches a reserved track or
when an M7 shape of the layout is not covered. The reserved tracks are
defined on the block's own M7 track grid, so the chip must place the instance
on that grid (see Qeshm-UBD integration notes, section M7 tracks).

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

Rails run on M1 and M2. Straps on M5 and M6 cover the core and reach the
macros' M4 supply pins. M7 carries only short straps for the via stacks,
placed off the reserved tracks. A mesh on M8 and M9 spreads the current from
the bumps.

The chip feeds each rail from bumps 50 um apart, with the VDD and VSS grids
offset by 25 um. Each bump lands a 16 um pad on the M9 straps. The M9 straps
of each net therefore repeat at a pitch no larger than 16 um less one strap
width, so that a pad covers a strap of its own net wherever the chip's bump
grid falls. The grid's feed points in the sign-off configuration are the
strap points under the pads.

Static IR drop must stay within 2% of the supply on each rail, which is
14 mV at the typical corner's 0.7 V. That share is the block's own. The
drop in the chip's bumps and package adds to it and is the chip's. No cell
is more than 35 um (half the diagonal of the 50 um bump grid) from a bump of
each rail. Each macro is taken at 2.5 mW at 1 GHz, 50 mW for all 20, which
is an estimate. The cell power comes from the workload run's activity. The
plan's estimate of the drop is about 1.5%, which leaves 0.5% of margin. The
sign-off run measures it.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_sched`` at 800 MHz. The two are
asynchronous. In scan shift both run at 200 MHz.

The ``clk_core`` tree starts at its pin on the south edge and is designed
from the floorplan. Integrated clock gates (ICGx1_ASAP7_75t_R and larger,
behind the ``ubd_clock_gate`` wrapper) gate each register group, with
``scan_mode`` on their test enable. The macro clock pins join the register
tree, but are clocked about 50 ps early by useful skew. The macros' hold time
of 50 ps, derated by 10%, would otherwise need a hold buffer on most of their
2,508 input pins. The 50 ps also moves the read paths, which are the tighter
side, in their favour. A small ``clk_sched`` tree serves the configuration
ports and the FIFO halves near the south edge.

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 50 50

   * - where
     - slew limit
   * - register clock pins, typical corner
     - 60 ps (about 85 ps at the slow corner)
   * - every pin of the tree (buffers, gates, multiplexers, clock pins), every
       corner and mode
     - 100 ps

The tree is built to meet these at the slow corner, where slew is worst. The
sign-off run checks the register clock pins. The project's clock-slew script
reads the slew at every pin of the tree on the final layout at each corner
and mode, and fails where one is over.

Port registers must sit near the tree's mean insertion delay, because the
port budgets count from the mean clock arrival at the registers and the
sign-off run holds them close to it.

Timing
------

The slow corner is SS, 0.63 V, 100 C, and the fast corner FF, 0.77 V, 0 C.
Setup uncertainty is 30 ps on ``clk_core`` and 35 ps on ``clk_sched``, and
hold uncertainty 5 ps. Cells and nets carry 5% derates. The macros have only
typical timing, so the sign-off run derates them by 10%, and every figure on
a macro path is an estimate. Max transition is 150 ps on data and 100 ps on
clock nets. SLVT cells stay within 35% of cells, and hold cells within 10% of
standard-cell area.

Placed setup slack at the slow corner must be within 5% of the period (50 ps
on ``clk_core``, 62 ps on ``clk_sched``) before the flow goes past
placement.

Port budgets
~~~~~~~~~~~~

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 26 14 16 44

   * - ports
     - clock
     - outside delay
     - left inside the block
   * - ``cw_*`` inputs
     - ``clk_core``
     - 400 ps
     - 1000 - 400 - 30 - 40 (flop setup) = 530 ps to the I0 register
   * - ``cw_tready``
     - ``clk_core``
     - 400 ps
     - 1000 - 400 - 30 = 570 ps from the clock to the pin
   * - ``burst_*`` outputs
     - ``clk_core``
     - 500 ps
     - 470 ps from the clock to the pin
   * - ``burst_tready``
     - ``clk_core``
     - 500 ps
     - 430 ps to its register in E6
   * - ``cfg_*`` inputs
     - ``clk_sched``
     - 550 ps
     - 1250 - 550 - 35 - 40 = 625 ps
   * - ``cfg_*`` outputs
     - ``clk_sched``
     - 550 ps
     - 665 ps

The decoder cluster abuts the west edge, while the MAC is across the spine,
which is why egress has the larger outside delay. Every port is registered
right at its pin, so a flop's clock to output (about 100 ps at SS) and a
short wire leave most of each budget unused. The tighter figure is hold. The
minimum outside delay is 0, so each input needs its flop's hold time plus the
hold uncertainty, plus any lateness of its register's clock against the mean.

Internal paths
~~~~~~~~~~~~~~

.. list-table:: Logic left on the main internal paths at SS
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - macro read to a register (grant compares in G2, context, sequence)
     - 1000 + 50 (early macro clock) - 240 (218 ps clock to output, derated
       10%) - 30 - 40 = 740 ps, about 700 ps of logic and wire after the 5%
       derate
   * - register to a macro input
     - 1000 - 50 - 100 (clock to output) - 30 - 55 (macro setup, derated)
       = 765 ps
   * - same-cycle merge and rotator in M4
     - 1000 - 100 - 30 - 40 = 830 ps, about 790 ps after the derate

The grant compares have the most work after a read. The twelve grant macros
sit on both edges of the west half, so the multiplexer that selects one of
them lies in the channel between the rows, and its select comes from a
register. The rotator fans every byte to 32 positions under the thinned M7,
so its wires rather than its gates set its delay.

Crossings
~~~~~~~~~

The crossings carry only Gray pointers and FIFO words. Each path is bounded
by ``set_max_delay 0.8`` with ``-ignore_clock_latency`` and has
``set_false_path -hold``. The reset inputs are bounded the same way. The
bound must be shorter than the fastest source period (``clk_core``, 1.0 ns)
less the skew between the launching flops, which the latency option hides.
With a bound of a whole period, two pointer bits that change one period
apart could reach the synchronizer in the same cycle, and the Gray code
would no longer change by one bit at a time. The bound of 0.8 ns leaves
200 ps for that skew. A FIFO word is written before the pointer that
announces it, and the pointer then takes two cycles of the reading clock
through its synchronizer, so a word bounded the same way is stable before it
is read.

Resets
------

Each domain has a reset synchronizer (``ubd_reset_sync``, two flops with
asynchronous clear) that asserts at once and releases on the second edge of
its clock. Other registers take a synchronous reset from it, because the
kit's scan flops have no reset pin. Every control register and valid bit
must take the reset. A wide data register may go without, since nothing
reads it while its valid bit is clear. ``cw_tready``, ``cfg_s_tready`` and the
valid outputs are gated by the synchronized reset, so no port accepts or
offers a transfer while the logic behind it is in reset.

The core pipeline, the configuration registers and the counters take the
core reset alone. The FIFO halves, the packet parser, the MAP loader and the
response builder take either reset, through the AND of the two raw resets,
synchronized into each domain. The ``clk_sched`` open-packet tracking takes
``rst_sched_n`` alone. It watches the combined reset, and when that asserts
while ``rst_sched_n`` stays high, it knows that the core alone was reset.
Qeshm-UBD interface, section Resets, gives what you see after each reset.
The design meets it as follows.

- Core reset alone. All slots become free and every list unloaded, because
  the macros keep stale slots. The owner check at X3 rejects a codeword whose
  slot a stale entry still names. The sequence table is cleared after the
  reset ends. Both FIFOs are emptied, and a MAP load in progress is
  discarded. On ``cfg_s``, the tracking knows whether a request packet was
  open (a beat accepted without ``cfg_s_tlast``) and, only if so, discards
  its remaining beats up to ``cfg_s_tlast``. A packet that starts after the
  reset is taken whole. On ``cfg_m``, a beat already presented stays until it
  is accepted, since AXI4-Stream forbids withdrawing it. If the packet is
  still open after it, an abort beat (opcode 0x8F with the response's tag,
  kept by the tracking) follows with ``cfg_m_tlast`` high. A held beat that
  carries ``cfg_m_tlast`` ends its packet, and no abort beat is added.
- Scheduler reset alone. Both FIFOs are emptied, and the parser, MAP loader
  and response builder are reset. A MAP load in progress is discarded with
  its list left unloaded, and a response not yet sent is discarded. Bursts,
  slots, counters and loaded lists are kept, and codewords keep flowing.
- Both. The union of the two.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 16 ``clk_sched`` cycles (20 ns),
with both clocks running. The longest chain that a reset must clear is a
FIFO's, and it takes about 7 ns.

.. list-table:: Longest chain cleared by a reset, into ``clk_sched``
   :header-rows: 1
   :widths: 70 30

   * - step
     - worst time
   * - synchronized reset asserts (asynchronous)
     - 0
   * - ``clk_core`` registers clear, on the second edge, since the first
       may fall too close to the assertion
     - 2.0 ns
   * - cleared write pointer passes the two-flop synchronizer, whose first
       edge may also be lost
     - 3.75 ns
   * - empty and full flags registered
     - 1.25 ns
   * - total
     - 7.0 ns

The pointer synchronizers take no reset, because a gate in front of their
first stage would break the synchronizer's structure. They flush by shifting
the cleared pointer through. The chain into ``clk_core`` takes 2.5 + 3.0 +
1.0 = 6.5 ns. Every pipeline register and handshake output clears on the
second edge of its clock. The reset synchronizers assert asynchronously and
need only the flop's minimum pulse. So 16 ``clk_sched`` cycles cover the
longest chain almost three times over. The sequence table clear runs after
the reset ends and is not part of its length.

On release, the two domains leave reset two or three cycles of their own
clock after the raw reset rises, in either order. A FIFO side that leaves
first sees the other side's pointer at zero, which is consistent.

Scan
----

The design has full scan with SDFH flops. These have only a QN output, so
every chain inverts at each flop. When you check a chain, expect its input
shifted by its length and inverted when that length is odd. There are
8 chains. Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_sched``. In
the estimate of section Size, the ``clk_sched`` domain holds about 1,200
flops (the inbound FIFO's storage, its pointers and the open-packet
tracking), close to a seventh of the core's 8,200, so one chain each keeps
the chains balanced at about 1,200 flops. The chains
are stitched by placement. No chain mixes clocks or ends on a synchronizer's
first stage.

``scan_mode`` holds the clock gates' test enable and the reset bypass, which
hands the reset pins to the tester. ``scan_en`` selects the shift path. The
sign-off run's shift mode times both clocks at 5.0 ns with ``scan_mode`` and
``scan_en`` held at 1. The flow's own SDC leaves both free, because OpenSTA
passes no clock edge through a gate whose test enable is held at 1. The
shift paths would then go untimed and their hold unrepaired. A scan shift
simulation of the project's own flushes a pattern through every chain of the
final netlist.

Revision B
----------

The customer's reliability review for the B stepping raises hold uncertainty
to 10 ps at both corners and lowers data max transition to 110 ps. Both A and
B are delivered. B is an ECO on A's routed database. Logic, clock tree,
macros, pins, power grid and outline stay frozen, and at most 5% of the
standard-cell instances may be added, resized or moved, about 2,400 at 48,000
cells. Setup must still be met at the same uncertainty, the SLVT and hold-cell
limits stay, and B must be proved equivalent to the frozen RTL. B has its own
sign-off configuration with a [frozen] table.

An ECO could not reach B's limits if A were repaired only to its own. Hold
repair stops once slack is positive, so every endpoint left with 0 to 5 ps
would fail in B. The candidates are the macro input pins and about 10,000
scan inputs, most of them direct links between flops. If a fifth of them fell
in that window, B would need about 2,500 changes before any slew repair. A's
implementation therefore repairs hold to 10 ps of uncertainty plus a margin
for the change from placement to extracted parasitics, and data slew to
110 ps, at both corners. A is still signed off at its own limits, and the
extra repair counts toward A's own hold-cell and SLVT limits. B's ECO then
has only what routing moved. The channels keep room for the hold
buffers of both revisions. The flow reports B's count of added, resized and
moved instances against the 5% allowance.
