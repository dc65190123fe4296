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

The core (``ubd_core``) is one in-order pipeline of eight stages on
``clk_core``. Every operation passes every stage in order. An operation is
either one beat of a codeword or one configuration command. The stages move
in lock step. A stage that must wait holds itself and every stage behind it,
and the stage ahead of it receives a bubble. No operation ever overtakes
another, so a bypass only has to look at the operation directly ahead of it
and at the write queues.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 24 68

   * - stage
     - unit
     - work
   * - I0
     - ingress
     - Two-entry buffer behind ``cw_tready``. Marks the first beat of each
       codeword.
   * - G1
     - grant resolver
     - Inserts a waiting command between codewords, behind the beats that
       I0 held when it arrived. Reads the grant macro for a first beat, a
       ``MAP_ENTRY`` whose old entry can be used, or a ``GRANT_READ``.
   * - C2
     - grant resolver
     - Captures the grant word and merges it with the grant write queue and
       its drain slot.
   * - G2
     - grant resolver, header checker
     - Registers the grant word, patched with the write-back leaving X3, and
       takes the slot, forwarded from X3 where needed. Checks the minislot
       range and the HCS. Issues the context read, looks up the cache tags
       and issues the leftover read on a miss.
   * - X3
     - grant resolver, slot allocator, context engine, leftover cache
     - Decides accept, misfit or close. Takes a slot for an accepted
       codeword 0, updates the context, queues the grant write-back, picks
       and fills the cache way, and issues the sequence read.
   * - M4
     - concatenator, leftover cache, header checker
     - Rotates the beat and merges it with the burst's leftover bytes,
       writes the new leftover back into the way, checks and updates the
       sequence number, ends the burst and releases its slot.
   * - H5
     - egress
     - Output register of the word with its byte enables, slot and flags.
   * - E6
     - egress
     - Two-entry buffer that drives the ``burst_*`` ports.

A burst's first word needs the 24 payload bytes of beat 0 and 8 bytes of
beat 1, so it is completed when beat 1 passes M4. Take the cycle in which
codeword 0's first beat is accepted as cycle 0, the beat's I0 cycle. Beat 1
follows in cycle 1 and passes one stage a cycle:

.. list-table:: First word of a burst
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - beat 1
     - I0
     - G1
     - C2
     - G2
     - X3
     - M4
     - H5
     - E6

The word is presented on ``burst_tdata`` in cycle 8, against the limit of 10
in Qeshm-UBD interface, section Throughput and latency. C2 was added for
timing (see Internal paths) and costs one cycle, and two cycles are left.

Pipeline control
~~~~~~~~~~~~~~~~

Four signals control the pipeline. Each is built from registers through a
few gates, so that the large enable fan-out starts early in the cycle.

.. list-table:: Pipeline control
   :header-rows: 1
   :widths: 14 44 42

   * - signal
     - asserted when
     - effect
   * - ``stall_all``
     - H5 holds a word and E6 is full
     - every stage holds
   * - ``hold_m4``
     - M4 holds a burst end that needs a second word
     - G1 to M4 hold, H5 takes the second word
   * - ``hold_x3``
     - X3 needs a victim way while the eviction buffer is full, or G2
       holds a miss on the macro that the eviction buffer drains into
     - G1 to X3 hold, M4 takes a bubble
   * - ``hold_g1``
     - G1 holds a table writer and a write queue could overflow
     - G1 holds, C2 takes a bubble

``adv_m4`` is ``!stall_all && !hold_m4``, ``adv_x3`` is
``adv_m4 && !hold_x3``, and ``adv_g1`` is ``adv_x3 && !hold_g1``. The C2, G2
and X3 registers all load on ``adv_x3`` (C2 takes a bubble while G1 holds),
so the operation in X3 always leaves in the cycle in which the operation in
G2 arrives. This keeps every forwarding path to one step.

The wide pipeline registers load through enable multiplexers driven by these
signals. These are the beat of G1, the operation and beat of C2, G2 and X3,
the grant word of G2 and X3, the context forward word, the cache ways and
eviction buffer, the decision that X3 keeps for the later beats of a
codeword, and the misfit and read-back registers. ``adv_x3`` then reaches
about 1,200 loads, which the flow's fan-out trees spread by location.
Clock gates on these registers were tried first (run R11). With the clock
tree built, each gate's clock pin sits one gate delay and one subtree ahead
of the flops that launch its enable, so its enable check lost 130 to 280 ps
at SS, against a placed slack near zero. Clock gates stay only where the
enable comes straight from a flop: the FIFO words, the captured macro read
data (``fill`` and ``held``) and the H5 register.

The ingress buffer absorbs a hold of one cycle without lowering
``cw_tready``, because its ready flop looks at the count after the current
cycle. Its two entries are written and read in turn through two pointer
flops, so a pop moves only the read pointer, and ``adv_g1`` does not reach
the entries' load enables. Egress backpressure fills E6 first, then ``stall_all`` stops the
pipeline, and then I0 fills and ``cw_tready`` falls.

Macro read data
~~~~~~~~~~~~~~~

Read data of a macro counts as valid only in the cycle after the access, as
in the kit's models. The enables of the macro pins are built so that neither
the pipeline enables' buffer trees nor the accept decision reach them:

.. list-table:: Macro reads
   :header-rows: 1
   :widths: 16 42 42

   * - macro
     - read issued
     - word used
   * - grant
     - by G1 in every cycle in which it holds a reader and ``hold_g1`` is
       low, whether or not it advances
     - the read of the cycle in which G1 advances
   * - leftover
     - by G2 in every cycle in which it holds a lookup that misses the cache
       tags, unless the eviction buffer drains into the same macro
     - the read of the cycle in which G2 advances
   * - context
     - by G2 on its own read port in every cycle in which it holds a lookup
     - the read of the last G2 cycle
   * - sequence
     - by X3 in every cycle in which it holds a codeword 0 on a loaded list
       or a sequence command (``x3_seq_may_request``)
     - the read of the cycle in which X3 advances, if the operation needs it

A stage that is held by a stage further down may keep its single-port macro
busy, and the write queue of that macro waits. Such a hold never depends on
the write queues, so the wait always ends. A hold that does depend on them,
``hold_g1``, frees the grant macro (see Grant write queue).

Every read is captured in the first cycle after the access, merged there with
whatever pending write covers the same word, and the merged word is held
while the stage waits:

- C2 keeps the grant word, merged with the grant write queue and its drain
  slot,
- X3 keeps the context word, merged with the context updates in flight, and
  the leftover fill, taken from the eviction buffer when it holds the slot,
- M4 keeps the sequence word, merged with the sequence write queue.

The merge happens once, in the capture cycle. A queue entry that drains into
its macro while the stage is held therefore changes nothing, as the held word
already contains it. No new write to the same word can arrive while the stage
is held, since every writer sits at or ahead of the reader in the pipeline and
stands still with it.

The grant word is captured two stages behind X3, the only stage that writes
grant entries back. The write-backs of the two operations ahead of it land
after the capture, one at the edge into G2 and one at the edge into X3. G2
and X3 each load the write-back of their edge in place of the word when it
names the same grant.

Same-cycle merge
~~~~~~~~~~~~~~~~

When a codeword's first beat reaches M4 in the cycle after its burst's
previous codeword's last beat, it merges with that codeword's leftover in the
same cycle. The design meets this without an add in M4. X3 computes the new
offset from the context word, which is forwarded from the update of the
codeword ahead, so M4 receives the rotate amount and byte masks in registers.
There is no separate carry register. The burst's cache way is the carry. The
previous codeword's last beat writes its leftover into the way at the end of
its M4 cycle, and the next codeword's first beat reads the same way in the
following cycle. The critical path in M4 is the way multiplexer, the merge
multiplexer and the way register, beside the rotator's five multiplexer
levels.

Operations and commands
~~~~~~~~~~~~~~~~~~~~~~~

The configuration engine hands the core one command at a time. A command
waits in a one-entry buffer (``cmd_ready`` is the buffer's empty flag, and is
low during the sequence table clear). When a command enters the buffer, the
buffer records how many beats I0 holds after this cycle's pop (at most two)
and counts them down as they leave. The command enters G1 once they have all
left and the codeword in G1 has ended, ahead of any beat that arrived later,
so the beats of one codeword are never separated and a command never passes
a codeword whose first beat was accepted before the command. A beat accepted
in the cycle in which the command arrives is not counted. A command carries
its grant key in the tag's channel, list and grant fields and its data in
the low 64 bits of the beat. The core acts only on the ``cmd_valid`` and
``cmd_ready`` handshake, because ``cmd_valid`` can fall without one when a
scheduler reset hits a pending command.

.. list-table:: Commands
   :header-rows: 1
   :widths: 18 22 36 24

   * - command
     - G1
     - X3
     - M4
   * - ``MAP_BEGIN``
     -
     - clears the list's loaded flag, answers on ``rsp_valid``
     -
   * - ``MAP_ENTRY``
     - reads the old entry if it can be used
     - closes a burst open on it, queues the new entry
     - sends the truncated last word if it closed a burst
   * - ``MAP_END``
     -
     - sets the list's loaded flag, clears its opened flag, answers on
       ``rsp_valid``
     -
   * - ``SEQ_WRITE``
     -
     - issues the sequence read
     - writes the lane through the sequence queue
   * - ``SEQ_READ``
     -
     - issues the sequence read
     - returns the lane on ``rsp_data[15:0]``
   * - ``GRANT_READ``
     - reads the entry
     - returns the entry, with any pending write-back, on ``rsp_data``
     -

Because MAP writes travel through X3 in order with the codewords, the window
in which a MAP write could meet a codeword's grant read and write-back does
not exist. A codeword ahead of a ``MAP_ENTRY`` has written back before the
entry's decision, and that decision sees the write-back through the
forwarding path. A codeword behind it finds the new entry in the write queue
or its drain slot when C2 captures its word, or takes it as the write-back at
the edge into G2 or X3. Codewords behind ``MAP_BEGIN`` see the list
unloaded, so they are misfits until ``MAP_END`` has passed X3.

A grant entry can be used only while its list's opened flag is set. An
accepted codeword 0 sets the flag, and ``MAP_END`` clears it, since it
follows all 32 entries of its load. A core reset clears it too, because
entries written before the reset can name slots of bursts that the reset
dropped, and those must not be closed again. G2 looks up a slot only while
the list's flag is set or X3 holds a codeword 0 of the list that it may
accept.

When G1 takes a ``MAP_ENTRY``, it registers whether the old entry can be
used: the list's opened flag is set, or a codeword 0 of the list that X3 may
accept (see Grant write queue) is in G1, C2, G2 or X3. Only such an entry is
read, and the register keeps the 96-way list select off the macro enables.
Any other ``MAP_ENTRY`` leaves its G1 cycle to the drain slot of the grant
write queue, so a load of a list that has carried no burst since its last
load writes its 32 entries without taking a cycle from first beats.

Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 26 74

   * - unit (module)
     - contents
   * - ingress (``ubd_ingress``)
     - two-entry buffer, first-beat flag
   * - grant resolver (``ubd_grant_resolver``)
     - command buffer and insertion, 12 grant macros behind
       ``ubd_grant_ram``, the grant write queue and its drain slot, the C2
       capture, slot forwarding, 96 list-loaded and 96 list-opened flags,
       the fit checks and the decision at X3, the misfit pulse
   * - slot allocator (``ubd_slot_allocator``)
     - 256-bit free map, candidate register, free-slot count
   * - context engine (``ubd_context_engine``)
     - 2 two-port context macros behind ``ubd_context_ram``, the bypass of
       updates between read and write
   * - leftover cache (``ubd_leftover_cache``)
     - ``CACHE_ENTRIES`` ways, each with its own copy of the X3 slot, age
       matrix for the least recently used way, eviction buffer, 4 leftover
       macros behind ``ubd_leftover_ram``
   * - concatenator (``ubd_concatenator``)
     - 32-position byte rotator, merge with the way, header strip, word and
       last-word generation
   * - header checker (``ubd_header_checker``)
     - HCS check, 2 sequence macros behind ``ubd_sequence_ram``, one
       sequence write queue, the table clear after a core reset
   * - egress (``ubd_egress``)
     - H5 output register, E6 two-entry buffer
   * - configuration (``ubd_config_port``, ``ubd_config_engine``,
       ``ubd_config_registers``, ``ubd_misfit_counter``)
     - packet trackers and abort beat, packet parser, MAP loader, read
       sequencer, register file with 48 misfit counters
   * - crossing (``ubd_async_fifo``, ``ubd_sync``, ``ubd_reset_sync``)
     - two asynchronous FIFOs, pointer synchronizers, four reset
       synchronizers

The ``clk_sched`` domain holds only the configuration ports, the open-packet
trackers and the scheduler halves of the two FIFOs. Everything else is on
``clk_core``. Every clock gate is an ``ubd_clock_gate`` with ``scan_mode`` on
its test enable.

Word formats
------------

The grant entry has the MAP entry format of Qeshm-UBD interface, section
Configuration packets. Bits 63:62 are 0. A MAP write stores the entry with
the used bit and the slot at 0 and the valid bit computed (count not 0 and
bytes at least 9). The slot write-back of an accepted codeword 0 sets the
used bit and the slot.

.. list-table:: Context word (one per slot)
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 11:0
     - owner, the grant key {grant, list, channel} in the layout of
       ``cw_tuser[11:0]``
   * - 12
     - open, set while the burst has bytes to come, cleared when it ends or
       is closed
   * - 22:13
     - expected codeword index
   * - 38:23
     - bytes of the grant still to come
   * - 43:39
     - leftover count, the payload bytes received so far modulo 32
   * - 44
     - decode flag so far
   * - 45
     - header flag
   * - 63:46
     - 0

.. list-table:: Leftover word (cache way and leftover macro word)
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 247:0
     - leftover bytes 0 to 30
   * - 248
     - sequence flag of the burst
   * - 255:249
     - 0 in the macro, not kept in a way

A cache way holds a valid bit, an 8-bit slot tag and bits 248:0 of the
leftover word. The eviction buffer holds the same three fields.

A sequence word of 128 bits holds eight lanes of 16 bits. Lane
``flow[2:0]`` of word ``flow[10:3]`` in macro ``flow[11]`` belongs to the
flow. In a lane, bit 15 is the set flag and bits 12:0 the expected number.
Bits 14:13 are 0.

.. list-table:: Write queue entries
   :header-rows: 1
   :widths: 22 78

   * - queue
     - entry
   * - grant write queue and its drain slot
     - valid bit, grant key (12 bits, which give the macro
       ``channel[5:2]`` and the address {channel[1:0], list, grant}), the
       whole 64-bit grant word
   * - sequence write queue
     - valid bit, word address ``flow[11:3]`` (9 bits, bit 8 picks the
       macro), the whole 128-bit word

A FIFO word of the configuration path is 65 bits, the 64 data bits of the
beat and its ``tlast``.

Burst rules
-----------

The rules below are the design's view of Qeshm-UBD interface, sections Grants
and fit and Bursts. Where the two seem to differ, the interface governs.

Opening a burst. The slot allocator keeps one candidate slot in a register.
When X3 accepts a codeword 0, it takes the candidate at the X3 edge. A
balanced tree finds the lowest free slot other than the candidate, so a
candidate taken in one cycle has a different successor in the next, and
back-to-back codeword 0s get different slots. No slot is held for a codeword
that is then dropped, so nothing has to be returned. The new context records
the owner grant, expected index 1, the bytes still to come, the leftover
count and the decode and header flags. The grant write-back sets the used bit
and the slot.

Later codewords. G2 needs the slot of the burst that the operation may
continue or close. When X3 holds an operation of the same grant, the slot
comes from X3: the candidate that X3's codeword 0 takes if it is accepted, or
X3's entry slot. Otherwise it is the slot of G2's grant word, which C2
merged and the edge into G2 patched. At X3 the entry is patched again with
the write-back of the operation that leaves X3 at the same edge.

Open burst. A burst is open on a grant when its entry is used, the slot read
at G2 is the entry's slot, and the context of that slot is open and owned by
the grant. The owner check matters without any reset too. A burst ends, its
slot goes to a burst of another grant, and a late codeword of the first
grant then finds its entry used with that slot and an open context.

Accepting. A codeword is accepted by the fit rules of the interface.
Codeword 0 needs an unused entry and a valid candidate. Codeword *k* needs an
open burst that expects *k*. A duplicate codeword 0 is a misfit because its
entry is used, so it closes the burst if that is still open. Later beats of a
codeword follow the decision of its first beat, which X3 keeps in registers.

.. list-table:: X3 results
   :header-rows: 1
   :widths: 22 30 22 26

   * - result
     - context write
     - grant write-back
     - M4 operation
   * - codeword 0 accepted
     - new context for the new slot
     - entry with used bit and slot
     - beat with header strip
   * - codeword *k* accepted
     - index, bytes to come, leftover count and decode flag advanced
     - none
     - beat
   * - close
     - open bit cleared
     - none (``MAP_ENTRY``: the new entry)
     - close
   * - misfit, no burst open
     - none
     - none
     - none

Closing a burst. A misfit or a ``MAP_ENTRY`` on an open burst becomes a close
operation for that slot. The close passes M4 like a beat of zero bytes with
the truncated flag, and its last word carries the flags of the whole burst:
decode and header from the context, sequence from the leftover word, and
truncated. X3 clears the open bit at once, and the slot is released at M4 one
cycle later, so a second misfit in the next cycle finds the burst already
closed. A misfit of a burst that has already ended closes nothing. A
codeword on an unloaded list that names a grant with an open burst is a
misfit and closes the burst.

Ending a burst. M4 sends the last word when the bytes to come reach 0,
releases the slot and invalidates the way. ``FREE_SLOTS`` follows the
registered take and release events one cycle after them.

Slot exhaustion. With no candidate, codeword 0 is a misfit at once. It never
waits, because only later codewords free slots. With 255 bursts open, a
dropped codeword 0 directly followed by a good one leaves the last slot to
the good one.

Leftover bytes. The current copy of a burst's leftover bytes is in exactly
one place: a cache way, the eviction buffer, or its leftover macro word. X3 decides the way for
a first beat or a close: the way whose tag matches, else a free way (one that
M4 frees in this cycle counts), else the least recently used way that the M4
operation does not hold. On a miss the way is filled at the X3 edge with the
eviction buffer's word if the buffer holds the slot, else with the leftover
macro word that G2 read. A victim's word enters the eviction buffer at the
same edge. The buffer drains into the macro in the next cycle even when a
first beat has taken its word back into a way, so the macro can keep an old
copy of that slot. The old copy is never read, because the macro is read
only on a miss, and the slot misses again only after its way is evicted,
which writes the macro word anew.

G2 reads the leftover macro in every cycle in which it holds a miss, whether
the pipeline advances or not, so the macro's enable comes from G2's
registers and not from ``hold_x3``. A read that the pipeline does not take
is harmless. The eviction buffer drains as soon as it holds a word. When it
drains into the macro that G2 must read, the read waits and X3 holds for
that cycle. The buffer holds a word only after an eviction, which happens
only with more bursts open than ``CACHE_ENTRIES``. A speculative way
can be filled for a codeword 0 that X3 then drops. Its tag names a free
slot and is harmless.

A slot is never evicted while an operation of it is in X3 or M4. An operation
of it in G2 is not protected. If X3 evicts that slot in the cycle in which
the operation is in G2, the operation finds the slot in the eviction buffer
when it reaches X3. ``CACHE_ENTRIES`` must be at least 3 (see Protocol
models), and the range 4 to 7 meets this.

Every way and the eviction buffer register the slot of the X3 operation for
themselves, and the grant resolver and the context engine keep copies of
their own. One shared register would reach every tag compare and tag
register through a long buffer chain. The copies carry the ``keep``
attribute, because the synthesis flow's ``opt`` passes merge equal registers
otherwise. Each way compares its tag with its copy and with the allocator's
candidate, and ``x3_new_burst`` (a codeword 0 that can open a burst) selects
one of the two results after the compares.

Concatenation
~~~~~~~~~~~~~

M4 rotates the beat up by the offset (byte *i* goes to position offset + *i*
modulo 32) and takes the bytes below the offset from the way. Codeword 0
starts at offset 24, which is -8 modulo 32. Its header bytes land in
positions 24 to 31 and are dropped, and the word that its first beat would
complete holds only the header, so it is not sent.

With *L* the offset and *m* the bytes of the beat (32, the last beat's bytes,
or 0 for a close), a beat completes a word when *L* + *m* is at least 32, and
the rotated beat becomes the new leftover.

.. list-table:: Words sent by M4
   :header-rows: 1
   :widths: 50 50

   * - case
     - words
   * - beat that completes a word
     - one full word
   * - burst end, *L* + *m* < 32
     - one last word of *L* + *m* bytes
   * - burst end, *L* + *m* = 32
     - one full last word
   * - burst end, *L* + *m* > 32
     - a full word, then in a second cycle a last word of *L* + *m* - 32
       bytes
   * - one-beat codeword 0 that ends the burst
     - one last word of *m* - 8 bytes
   * - close
     - one last word of *L* bytes with the truncated flag.
       ``burst_tkeep`` is 0 when *L* is 0.

The second cycle of a burst end is the one bubble that a burst end may cost.
It is the only case in which M4 holds (``hold_m4``).

Header and sequence check
~~~~~~~~~~~~~~~~~~~~~~~~~

G2 computes the HCS over the header bytes of the beat and registers the
result for X3, where it becomes the context's header flag when codeword 0 is
accepted. X3 reads the sequence word for a codeword 0 on a loaded list and
for the two sequence commands (see Macro read data). M4 captures the word of
the cycle in which X3 advances, merges it with the sequence queue, and uses
it only for an accepted codeword 0 or a sequence command. For codeword 0
with a right HCS, M4 sets the sequence flag if the lane is set and differs
from the header's number, and writes the lane with the number plus 1 (modulo
8192). The flag is
stored in bit 248 of the burst's leftover word. It travels with the burst
through the way, the eviction buffer and the macro and reaches the burst's
last word.

Only M4 updates the sequence table, and M4 holds one operation at a time.
An update is built from the merged word in M4 with only its own lane changed.
The operation directly behind captures its word one cycle after that update
has entered the queue, so its merge finds the update. Two flows of one word
can therefore never write back each other's old lane. ``SEQ_WRITE`` and
codeword 0 of the same flow are applied in the order in which they reach G1.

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
     - read issued by G1, write from the drain slot of the grant write
       queue
   * - leftover payload
     - fakeram7_64x256
     - 4
     - macro slot[7:6], address slot[5:0], 32 bytes a word
     - fill read issued by G2 in every cycle that it holds a miss,
       eviction buffer write, which goes first on the same macro
   * - burst context
     - fakeregfile_128x64
     - 2
     - macro slot[7], address slot[6:0]
     - read issued by G2, write of X3's registered update, on separate ports
   * - expected sequence numbers
     - fakeram_256x128
     - 2
     - macro flow[11], address flow[10:3], lane flow[2:0] of 16 bits
     - read issued by X3, drain of the sequence write queue, clear after a
       core reset

Neither the grant macros nor the sequence macros have a write mask, so every
update rewrites the whole word from an earlier read. The write queues and
their bypasses exist for this reason.

Grant write queue
~~~~~~~~~~~~~~~~~

One queue of ``CACHE_ENTRIES`` entries serves all 12 grant macros. An entry
holds a grant key and the whole word. The queue empties through a one-entry
drain slot of the same format, which is the only writer of the grant macros.
The slot's word and address come from registers, so only ``hold_g1`` and the
decode of the slot's macro reach the enable and the address select of the
macro pins.

- The slot writes its word in any cycle in which G1 does not claim the
  slot's macro. G1 claims its macro while it holds a reader and ``hold_g1``
  is low (see Macro read data), unless it can take its grant word another
  way. That is the case when its grant waits in a queue entry, since only
  the slot writes the macros and C2 then takes the queued word, or when a
  reader of the same grant is in C2 or G2, whose merged word C2 then takes
  from G2 or X3 one step later, the nearer reader winning. Without this, a
  group of bursts whose codewords all use one grant macro keeps G1 on that
  macro in every cycle, and the codeword 0 write-backs fill the queue.
- When the slot is empty or writes in this cycle, the lowest entry moves into
  it at the edge. An entry whose macro G1 is not reading is taken first.
- A write-back replaces the word of its grant wherever that grant waits: in
  the slot if the slot does not write in this cycle, in its queue entry, or
  in the slot when that entry moves in this cycle. Otherwise it goes into the
  slot if the slot is free and no entry moves in, else into the lowest free
  entry. A write-back whose grant the slot writes in the same cycle is
  therefore taken as a new word.

A grant thus has at most one word pending, and the C2 merge needs no age
order. It ORs the words of the matching entry and of the slot, of which at
most one matches.

A table writer leaves G1 only while the words
in the queue and the slot plus the writers in C2, G2 and X3 are at most
``CACHE_ENTRIES``. The writers are ``MAP_ENTRY`` commands and every
codeword 0 that X3 may accept. A codeword 0 counts when its channel is below
48, it holds 8 to 1,800 bytes and its list is loaded or a ``MAP_END`` is in
G1 to X3, as it enters G1. G1 registers this bit and passes it down with the
operation, so that no count is ever smaller than the writers that X3 accepts
and ``hold_g1`` starts from flops. With the writer itself that makes at most
``CACHE_ENTRIES`` + 1 words for ``CACHE_ENTRIES`` + 1 places, so the queue
never overflows. The slot is the place that the writer in C2 needs, so C2
adds no hold. A G1 held by ``hold_g1`` claims no macro, so the slot writes in
every held cycle in which it holds a word. Within the promised traffic a
writer finds the queue full only after a burst has ended, because every
pending word belongs to a different grant whose codeword 0 was accepted
recently and at most ``CACHE_ENTRIES`` bursts are open. The one exception is
a MAP load of a list whose opened flag is set. It reads every old entry, so
its 32 reads and 32 writes share one grant macro with the first beats on its
four channels. While such a first beat arrives in every cycle that the load
leaves free, its write-backs drain only in held cycles, and the load costs
up to 31 - ``CACHE_ENTRIES`` cycles beyond its 34 (27 at
``CACHE_ENTRIES`` = 4). The ingress buffer
absorbs the held cycle without lowering ``cw_tready``. ``CACHE_ENTRIES``
one-beat codeword 0s on one grant macro followed by their codeword 1s run
without a stall. The words wait in the queue and the slot while the codeword
1s read the macro in every cycle.

Context macros
~~~~~~~~~~~~~~

Each context macro has one read and one write port. G2 reads the context of
the slot in every cycle in which it holds a lookup, and X3 uses the word of
the last G2 cycle. X3's update is registered and written in the next cycle,
while the operation is in M4. The word that X3 uses is the newest of:

1. the update being written in this cycle (the operation directly ahead),
2. the update that was being written in the cycle of the read (two ahead),
   for which the macro returns an unknown value,
3. the macro word.

The engine holds the result if X3 waits. Codeword 0 writes a fresh context
and needs no read.

Leftover macros
~~~~~~~~~~~~~~~

G2 reads the leftover macro of a slot that misses the cache tags in every
cycle in which it holds the lookup, whether or not the pipeline advances, so
that the macro pins see only G2's registers. The eviction buffer drains into
its macro in the cycle after it is loaded. A G2 read of the same macro
yields to the drain, and X3 holds for that cycle. X3 also holds when it
needs a victim while the buffer is still full. A victim entering the buffer
is written to the macro in a later cycle, never in its own.

A stale macro word is never used. The fill is chosen in X3's first cycle,
from the buffer if it holds the slot, else from the read of the cycle in
which the operation entered X3, and then held. An eviction that drains while
X3 is held therefore leaves the held fill correct.

While no more than ``CACHE_ENTRIES`` bursts are open, every open burst keeps
its leftover in a way, and the leftover macros and the eviction buffer are
idle.

Sequence macros
~~~~~~~~~~~~~~~

The sequence write queue has ``CACHE_ENTRIES`` + 1 entries for both macros.
A new word replaces a queued word of the same address or takes a free entry.
One entry drains in each cycle, never to the macro that X3 may read. That
choice follows ``x3_seq_may_request``, which comes from registers, and not the
accept decision. Sequence writers (``SEQ_WRITE`` and a codeword 0 that X3 may
accept) are admitted
at G1 by the same rule as grant writers, against the queued words plus the
writers in C2, G2, X3 and M4, at most ``CACHE_ENTRIES``. The entry beyond
``CACHE_ENTRIES`` is the place that the writer in C2 needs.

After a core reset the header checker writes 0 to all 256 words of both
macros at once, one address a cycle, with ``init_busy`` high for 256 cycles.
``init_busy`` is ``STATUS[1]``. ``cw_tready`` and ``cmd_ready`` stay low
until the clear ends, about 260 cycles after the reset is released, within the
300 cycles that Qeshm-UBD interface, section Resets, allows.

Stalls
------

.. list-table:: What stalls the pipeline
   :header-rows: 1
   :widths: 44 20 36

   * - cause
     - stages held
     - cost
   * - burst end with more than 32 bytes to send
     - G1 to M4
     - one cycle
   * - egress backpressure
     - all
     - while H5 holds a word and E6 is full
   * - victim needed while the eviction buffer is full
     - G1 to X3
     - one cycle per eviction, only with more than ``CACHE_ENTRIES`` bursts
       open
   * - grant or sequence write queue full
     - G1
     - until an entry drains
   * - command insertion
     - I0
     - one ingress cycle per command
   * - sequence table clear after a core reset
     - I0 and the command buffer
     - 256 cycles

Slot exhaustion never stalls.

Full rate
---------

One beat a cycle at 1.0 GHz is 256 Gb/s. The 48 channels of an instance
bring about 82 Gb/s on average, so the design has about three times the
average load in hand. That margin absorbs bursts from many channels arriving
together, and it pays for a cycle at each burst end and for the configuration
commands.

The design sends one ingress beat and one egress word a cycle for
back-to-back codewords of any length, with one bubble allowed at each burst
end, while ``burst_tready`` is high and no more than ``CACHE_ENTRIES`` bursts
are open. Within that traffic:

- every open burst's leftover stays in its way, so the leftover macros and
  the eviction buffer are idle,
- the context macros take one read and one write a cycle on separate ports,
- a write queue holds a writer at G1 only after a burst has ended, and the
  ingress buffer absorbs that cycle,
- a slot needed by a later codeword is forwarded to G2, so no codeword waits
  for a write-back.

Each configuration command takes one ingress cycle. A MAP load is 34
commands, so it costs 34 cycles of ingress. A command waits for the beats
that the ingress buffer held when it arrived and for the rest of their
codeword, up to 57 beats, plus any hold of its write queue. A MAP load of a
list that has carried no burst since its last load reads no entry, so it
never waits for free cycles of a grant macro. A load of a list that has
carried one can cost more beside first beats on its grant macro (see Grant
write queue). With more
bursts open than ``CACHE_ENTRIES`` the design stays correct. Evictions and
fills then compete for the leftover macros, and ingress may stall.

Configuration path
------------------

The configuration path carries request packets from ``cfg_s`` into the core
clock domain and read responses back to ``cfg_m``.

.. list-table:: Configuration modules
   :header-rows: 1
   :widths: 26 12 62

   * - module
     - clock
     - contents
   * - ``ubd_config_port``
     - ``clk_sched``
     - ``cfg_s_tready``, the ``cfg_m`` output register, the request and
       response packet trackers, the abort beat
   * - ``ubd_async_fifo`` (two)
     - both
     - 65-bit words, 16 deep, Gray pointers through ``ubd_sync``, one clock
       gate per word
   * - ``ubd_config_engine``
     - ``clk_core``
     - request beat register, parser, MAP loader, read sequencer, command
       issue to ``ubd_core``, response beats
   * - ``ubd_config_registers``
     - ``clk_core``
     - ``ID``, ``STATUS``, ``FREE_SLOTS``, ``LOADED``, ``MISFIT_OTHER`` and
       48 ``MISFIT`` counters

Parser
~~~~~~

The parser takes one request beat at a time from its beat register. It
processes a beat only when no command to the core is pending, so requests are
carried out in arrival order.

.. list-table:: Parser states
   :header-rows: 1
   :widths: 20 80

   * - state
     - work
   * - ``IDLE``
     - decode the first beat of a packet by bits 63:56
   * - ``DISCARD``
     - drop beats up to ``tlast`` after a malformed beat
   * - ``MAP_LOAD``
     - one ``MAP_ENTRY`` per beat, grants 0 to 31
   * - ``MAP_FINISH``
     - ``MAP_END`` after the 32nd entry
   * - ``READ_HEADER``
     - push the 0x83 header beat
   * - ``READ_ITEM``
     - issue ``SEQ_READ`` or ``GRANT_READ``, or select a local register
   * - ``READ_WAIT``
     - wait for ``rsp_valid`` of the core read
   * - ``READ_PUSH``
     - push the 0x84 data beat, with ``tlast`` on the last address

A MAP load header issues ``MAP_BEGIN`` at once, even when the header carries
``tlast``, so that a load of the wrong length always leaves its list
unloaded. The beat that shows a length fault (an early ``tlast``, or none on
beat 32) is not written, and the rest of its packet is discarded. Entries of
the beats before it stay written. ``MAP_END`` is issued only after all 32
entries of a well-formed load. The core answers ``MAP_BEGIN`` on
``rsp_valid`` once the list is unloaded and ``MAP_END`` once it is loaded.
The parser issues the first entry and takes the next packet only after the
answer, so a read that follows a MAP load sees what the load left. This holds
also for a load that a length fault or a scheduler reset ends before its
``MAP_END``. A MAP load for channels 48 to 63 is checked for its length but
issues no commands.

Writes to 0x1000 to 0x1FFF become ``SEQ_WRITE`` with bits 15 and 12:0.
Writes to ``STATUS`` and the counters are handled in the register file, and
all other writes are ignored. A read of 1 to 32 addresses produces one header
beat and one data beat per address, and the address wraps at 16 bits. A
``SEQ`` read returns bits 15 and 12:0 of the core's lane. A ``GRANT`` read
issues ``GRANT_READ`` with index ``address[12:1]`` and returns half 0 or 1 of
the entry. ``GRANT_READ`` of a channel from 48 up returns 0. Any other
address is read from the register file in the cycle after it is selected.

Counters and STATUS
~~~~~~~~~~~~~~~~~~~

A misfit pulse from the core is registered once, with channels 48 to 63
folded onto ``MISFIT_OTHER``, and increments its counter in the next cycle.
A counter saturates at 0xFFFF. A write to a counter's address clears it, and
a clear in the same cycle as an increment leaves 1. The register file
registers its read value, so a read in the cycle of an increment returns the
count before it, and the increment is kept. ``STATUS[0]`` is set by a
malformed packet and cleared by a write with bit 0 set. If both meet in one
cycle, the set wins. The register file takes the core reset only, so the
counters and ``STATUS`` survive a scheduler reset.

Outstanding core reads
~~~~~~~~~~~~~~~~~~~~~~

The parser is reset by either reset, but the core only by the core reset. A
flag that only the core reset clears is set when the core accepts a command
that answers (``MAP_BEGIN``, ``MAP_END``, ``SEQ_READ``, ``GRANT_READ``) and
cleared by its ``rsp_valid``. While it is set, ``cmd_valid`` is held low and the parser
takes no new packet. A response that was outstanding at a scheduler reset
therefore arrives before the next command is accepted, and is never taken for
a later read. The parser takes ``rsp_valid`` in ``READ_WAIT`` only after its
own command has been accepted.

Crossings and packet tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO word is written by its source clock through its own clock gate and
read through a 16:1 multiplexer selected by the read pointer. The read side
registers its empty flag from the synchronized write pointer, so a word is
read only after its pointer has crossed. The write side registers its full
flag from the synchronized read pointer. Both flags are conservative by one
cycle. The consumer captures the selected word in a register of its own
domain (the parser's beat register, or the ``cfg_m`` output register).
Nothing else crosses between the domains apart from the resets.

The request tracker keeps one bit, set by a beat accepted without
``cfg_s_tlast`` and cleared by a beat accepted with it. If a core reset is
seen (the combined reset low while ``rst_sched_n`` is high) while the bit is
set, a drop flag is set. While the drop flag is set, ``cfg_s_tready`` does
not depend on the FIFO and accepted beats are not written. The beat with
``cfg_s_tlast`` clears the flag. A packet that had not started at the reset
is taken whole. A scheduler reset clears both bits, because the scheduler
then restarts with a fresh packet.

The ``cfg_m`` output register loads a word from the response FIFO when it is
empty or its beat is accepted. The response tracker records whether a packet
is open (a beat accepted without ``cfg_m_tlast``) and the tag of its header
beat. Any reset sets a cut flag, and a scheduler reset clears it again. While
the cut flag is set, no word is taken from the FIFO, and a held beat stays
unchanged until it is accepted. Once the reset has ended and the output
register is empty, the cut flag is cleared. If a packet is still open, an
abort beat (0x8F, the tag in bits 55:48, other bits 0, ``cfg_m_tlast`` high)
is presented first. A packet whose held beat had ``cfg_m_tlast`` needs no
abort beat.

Macro models
------------

The models in ``models/`` have exactly the pins of the kit's LEF and Liberty,
because the kit ships no usable model for fakeram7_64x256 or
fakeregfile_128x64. They are pessimistic on purpose, so that the testbench
sees every use of data that the real macro would not guarantee.

.. list-table:: Macro model behaviour
   :header-rows: 1
   :widths: 30 70

   * - case
     - result
   * - read access
     - data registered, valid only in the cycle after the access
   * - cycle without a read access, or a write cycle
     - read data unknown
   * - write on a single-port macro
     - the whole word is replaced
   * - unknown ``ce_in``, or unknown ``we_in`` or ``addr_in`` with ``ce_in``
       high (single-port)
     - every word unknown
   * - fakeregfile_128x64 write port
     - ``wmask_in`` applied bit by bit. An unknown ``wen_in`` or
       ``waddr_in`` makes every word unknown.
   * - fakeregfile_128x64 read port
     - unknown data on an unknown ``ren_in`` or ``raddr_in``, and when it
       reads the address written at the same edge

Protocol models
---------------

Two Murphi models check the protocols that the design keeps in SRAM, and a
Python reference model (``model/ubd_model.py``) gives the expected port and
register behaviour at transaction level. ``make model`` runs them all
outside CI: rumur, C compiled with ``-O2 -mcx16``, one thread, and a limit of
300 s per run. Logs and traces go to ``build/model/``. The target also runs
the models with each rule switched off, and each such run must end in its
counterexample, so every property is seen to fail once. The whole target
takes about 3 minutes on one core, compilation included.

The burst model was written from the plan before the RTL and checks the
plan's rules. The cache model states the design's own rules. Each checks its invariants in every state, its assertions at
every step, and a liveness property: from every state an idle, empty state
can be reached.

.. list-table:: Models
   :header-rows: 1
   :widths: 18 52 30

   * - model
     - covers
     - checks
   * - ``burst_protocol``
     - codeword 0 reserving a slot at G2, accept or drop at X3, the slot
       write-back through the grant write queue, the forward to G2, the used
       bit, MAP loads (header, entry read, entry write, last beat), misfit
       closes, slot release at M4, core reset, egress stalls. A message that
       a state does not expect is an error.
     - one burst to a slot, every codeword accepted or dropped as the
       interface says, codeword order, no queue overflow, liveness
   * - ``cache_pipeline``
     - cycle by cycle: way allocation and LRU eviction at X3, never of the
       way that M4 holds, the eviction buffer and its drain in the next
       cycle, a leftover macro with one cycle of read latency, the fill read
       in every G2 cycle of a miss and its yield to the drain, the fill held
       in X3, the carry written at M4, misfits that look up a slot, the
       context read at G2 and its write after X3
     - every leftover in exactly one place, no stale read data used, no
       unknown context used, liveness

.. list-table:: Runs that must find no error
   :header-rows: 1
   :widths: 22 48 14 16

   * - run
     - size
     - states
     - time
   * - ``burst_two_slots``
     - 2 slots, 2 grants in one macro, queue of 2, bursts of 1 or 2
       codewords
     - 296,892
     - 28 s
   * - ``burst_one_slot``
     - 1 slot, 2 grants, queue of 1 (slot exhaustion)
     - 95,240
     - 6 s
   * - ``burst_queue_stall``
     - 2 slots, queue of 1, X3 held while the queue is full
     - 285,284
     - 24 s
   * - ``cache_three_entries``
     - 3 ways, 5 slots, codewords of 1 or 2 beats
     - 30,467
     - 10 s

The sizes are cut down to stay within the 300 s limit, and the models leave
out the following:

- The burst model has 2 grants, so slot exhaustion is checked at 1 slot and
  slot contention at 2 slots, in separate runs. At 3 grants and 2 slots the
  model took 3,668,188 states and 560 s.
- Bursts have at most 2 codewords, so the order check covers codeword 1
  following codeword 0 only. Three codewords took over 3.7 million states
  and passed the limit. The reference model and the testbench cover longer
  bursts.
- Bytes are counted in codewords, so the byte fit is modelled as an index
  below the grant's length.
- The sequence macros and their write queue, the configuration FIFOs,
  ``rst_sched_n``, and the grant macro wrapper's timing beyond one read per
  cycle are not modelled.
- The cache model keeps no grant or slot allocation. It takes the slot at G2
  as given, and it models one leftover macro for all slots, the worst case
  for port conflicts. A close is modelled as a codeword that ends its burst,
  and the second cycle of a burst end as an egress stall.

The design as built departs from three rules of the burst model, which was
not rewritten for it. The slot is taken at X3 from a registered
candidate instead of being reserved at G2. ``MAP_ENTRY`` is an operation in
the pipeline instead of a requester that waits at the grant macro. An
operation in G2 is no longer protected from eviction, and finds its slot in
the eviction buffer instead. Each change removes a window that the models
check rather than adding one, and the testbench carries the cases (see
Qeshm-UBD design review).

The grant capture stage C2 and the drain slot of the grant write queue were
added for timing after that, and the models do not contain them either. C2
puts one more stage between the grant read and the decision at X3, so one
more write-back lands after the capture, and G2 takes it in the same way as
X3 (see Macro read data). The drain slot is one more place in which a
pending word can wait, and the merge in C2 searches it with the queue. The
testbench carries these cases too.

.. list-table:: Runs without a rule, which must end in the counterexample
   :header-rows: 1
   :widths: 30 30 40

   * - run
     - rule switched off
     - expected message
   * - ``without_reserve``
     - slot reserved at G2
     - commit of a slot that is not free
   * - ``without_map_wait``
     - MAP write waits for codewords in flight
     - codeword checked against a stale grant entry
   * - ``without_map_close``
     - MAP load closes an open burst
     - MAP write and the open burst of its entry disagree
   * - ``without_forward``
     - slot forwarded from X3
     - codeword checked against a stale grant entry
   * - ``without_reset_unload``
     - core reset unloads every list
     - codeword accepted or dropped against the interface
   * - ``without_owner_check``
     - owner check at X3
     - misfit closed a burst that is not its own
   * - ``without_used_bit``
     - used bit
     - codeword accepted or dropped against the interface
   * - ``one_entry_buffer``
     - queue deeper than 1
     - grant write queue overflow
   * - ``without_end_bubble``
     - bubble at a burst end (1 slot, queue of 1)
     - grant write queue overflow
   * - ``without_drain_update``
     - drain updates the captured grant word (M1)
     - codeword checked against a stale grant entry
   * - ``without_map_read_wait``
     - MAP read of the old entry waits (M2)
     - MAP write and the open burst of its entry disagree
   * - ``stall_without_slot``
     - codeword 0 without a slot is a misfit (MAP loads off)
     - liveness property violated
   * - ``without_drain_hold``
     - G2 read yields to the drain and X3 holds
     - first beat found no leftover
   * - ``without_fill_held``
     - fill held while X3 waits
     - first beat found no leftover
   * - ``without_protection``
     - M4's way never the victim (1 way, 2 slots)
     - beat in M4 found no way for its leftover
   * - ``without_buffer_lookup``
     - fill looks in the eviction buffer
     - first beat found no leftover
   * - ``without_context_bypass_m4``
     - context bypass from M4 (M3)
     - context read before the update of the codeword ahead was used
   * - ``without_context_bypass_write``
     - context bypass of the write in the read cycle (M3)
     - context read in the cycle of its write was used
   * - ``one_entry``
     - at least 2 ways (M4), with 2 slots
     - no entry can be evicted

Findings
~~~~~~~~

The models found four faults in the plan beyond its review.

M1. The grant write queue drains whenever the macro is idle, which includes
every cycle of an egress stall. A codeword held at G2 through the stall keeps
read data from before the drain, and the drained entry has left the queue, so
the queue search finds nothing. The codeword is then checked against an entry
without its slot. Example: one-beat codewords 0, 1 and 2 of one grant in
three cycles, with ``burst_tready`` low for one cycle. The design merges the
queue and its drain slot into the grant word in C2, the capture cycle, and
holds the merged word (see Macro read data). A later drain writes a word that
the held copy already contains, and no write-back can enter the queue while
C2 is held, since X3 writes back only as it advances. The sequence word in M4
and the leftover fill in X3 are captured the same way.

M2. The plan made a MAP write wait for codewords between G1 and X3, but not
the MAP's read of the old entry. A codeword 0 accepted after that read writes
its slot back, the MAP write then replaces the entry without closing the
burst, and the slot is lost for good. The design makes the whole entry update
(read, close, write) one ``MAP_ENTRY`` operation in the pipeline, in order
with the codewords.

M3. The context macro is written at M4 and read at G2. A codeword one stage
behind needs the update in M4, and a codeword two stages behind reads in the
cycle of the write, where the macro returns an unknown value. The context
bypass takes both sources (see Context macros).

M4. An entry with a codeword between G2 and M4 is never the victim, and G2
and X3 can hold two other slots, so ``CACHE_ENTRIES`` must be at least 3.
The range 4 to 7 meets the bound. The design protects only the way of M4,
which needs 2, and no elaboration check enforces the bound. The cache model
of the design passes at 2 ways, because the way that M4 holds is always the
most recently used one and is never the victim anyway.

The cache model of the design also passes with the first cause of the X3
hold removed (a victim needed while the eviction buffer is full), because
the buffer drains its old word at the same edge as it takes the new one. The
hold stays in the design, and the bench and the model keep it.

The models also showed that the owner check at X3 is needed without any
reset (see Burst rules), and that under the plan's macro priority a MAP write
could wait without bound while one-beat codewords read its macro in every
cycle. Commands in the pipeline remove that wait (see Full rate).

Reference model
~~~~~~~~~~~~~~~

The reference model follows the interface and settles these points that it
leaves to the design:

- A word leaves as soon as 32 bytes are ready, so a full word in mid-burst
  has ``burst_tlast`` low. A burst whose payload is a multiple of 32 ends
  with a full word.
- MAP entries are written as their beats arrive. A short load keeps the
  entries already written.
- A one-beat request without ``cfg_s_tlast`` is malformed and not carried out.
- A grant entry keeps its used bit and slot across a core reset, and
  ``GRANT`` reads show them.
- Minislot ranges do not wrap. A first minislot plus count above 4095 is
  taken as is.

``model/test_ubd_model.py`` holds 14 hand-worked tests and replays the
stored cases in ``tests/cases``.

Formal proof
~~~~~~~~~~~~

No operation in the pipeline is both a command and a first beat. G1 loads
either a command, which is built with ``first`` at 0, or an ingress beat,
which has ``command`` at 0, and C2, G2 and X3 only take the operation of the
stage ahead. ``g2_lookup`` tests ``!g2_op.command && g2_op.first`` for a
first beat, so the ``!g2_op.command`` term never decides its value. A mutant
that sticks this term at 1 therefore changes no output, and no test can
catch it.

``make formal`` proves this with SBY and abc pdr. The checker
``ubd_op_invariant`` is bound into ``ubd_grant_resolver``. From the cycle
after a reset, it asserts that the valid operation of G1, C2, G2 and X3 is
never a command with ``first`` set, and that ``g2_lookup`` equals the same
expression without the term. The resolver is proved alone, with
``CACHE_ENTRIES`` at 4, every input free and the read words of the 12 grant
macros cut to free values, so the result holds whatever the rest of the
design does. The proof takes about 3 s. The target then adds a false claim,
that no first beat reaches G2, and must see it fail with a counterexample.

Size
----

A trial synthesis with Yosys and ABC against the ASAP7 RVT SS libraries,
with ``CACHE_ENTRIES`` at 6, gives the counts below. They are estimated from
a trial synthesis before scan, buffering and placement, and they were taken
before C2, the drain slot, the extra sequence queue entry and the X3 slot
copies were added. These add about 650 flops to the grant resolver, the
header checker and the leftover cache: about 390 in C2 (operation, beat,
held grant word and macro select), 77 in the drain slot, 138 in the
sequence entry and about 60 in the slot copies. The trial synthesis has not
been repeated since.

.. list-table:: Core units, trial synthesis before scan
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - flops
     - clock gates
   * - ingress
     - 1,559
     - 616
     - 2
   * - grant resolver
     - 7,196
     - 1,905
     - 9
   * - slot allocator
     - 1,883
     - 276
     - 0
   * - context engine
     - 1,191
     - 212
     - 0
   * - leftover cache
     - 10,397
     - 2,102
     - 8
   * - concatenator
     - 4,303
     - 364
     - 1
   * - header checker
     - 3,605
     - 1,026
     - 7
   * - egress
     - 1,963
     - 943
     - 3
   * - ``ubd_core``, flattened
     - 30,732
     - 7,417
     - 30

The units synthesized alone add up to about 32,100 cells, and flattening
removes the rest across their boundaries. The configuration path, the
crossings and the top, synthesized with the core left out, come to about
10,700 cells, about 3,200 of them flops, and 32 clock gates. The design is
then about 41,400 cells and 10,600 flops before scan, buffering and hold
cells, which the flow adds on the way to the placed count.

A way costs about 1,400 cells (249 data flops, their load multiplexer and the
read multiplexer), so each step of ``CACHE_ENTRIES`` moves the core by about
that much.

The flow's own synthesis of the whole design, with C2 and the drain slot
in, gives 44,134 cells at ``CACHE_ENTRIES`` = 6, and placement run R9 places
52,175, within the timing bar at placement. Each step of ``CACHE_ENTRIES``
takes about 1,680 synthesized cells, since the write queues and the header
checker's sequence entries shrink with the cache. With placement adding
about 18%, the placed counts come to about 52,200 at 6, 50,200 at 5 and
48,200 at 4, so ``CACHE_ENTRIES`` is set to 4, nearest the plan's 48,000.
At 4 the flow synthesizes 40,779 cells and run R10 places 48,620 (see the
table of runs). The enable multiplexers of the Pipeline section then add
6,404 cells: synthesis gives 47,183 and R12 places 56,119. The clock trees,
the 4,979 hold buffers and repair bring R13 to 65,656 cells at global
route, 37% over the plan's estimate. The registered X3 decode and the
split first-cycle flags of row D9 in the design review bring synthesis to
48,479 cells (6,765 um2, 10,301 flops), and R16 places 57,146 and has
69,540 after global routing's repair. The 48,000 is the plan's estimate, not
a limit, and the entry count stays at the lowest value the architects
accept. Full rate is then promised for up to 4 open bursts. The two
shared write queues, with the drain slot and the extra sequence entry, take
5 x 77 + 5 x 138, about 1,080 flops. One queue for each macro would have
taken about 4,700.

The longest register-to-register chain before buffering is 20 cells. It runs
from the X3 operation through the way-slot selection, the tag match and
``hold_x3`` to ``adv_x3``, and on to the ingress ready flop. Paths from
macro outputs were shorter in cells. The longest, from grant read data
through the 12:1 multiplexer, the queue merge, the slot forward and the tag
match to the leftover macro's address and enable, was about 14 cells, and C2
now cuts it (see Internal paths).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``3cfe102``, with ``CACHE_ENTRIES`` = 4,
48,479 synthesized cells and 10,301 flops. The outline derived from it at
48% utilization is a square core of 244.6 x 244.6 um (see Outline). After
the freeze, an RTL change needs a reason from a report, a review or a
failing test, and the reason goes into its commit message and this section.

Since the freeze, the header checker's lane select has been written as a
function, because Icarus refused the part select of an array word and the
four-state reset check could not run. The logic is unchanged, and the
sign-off run's proof of the RTL against R16's netlist passes.

The grant resolver was changed after the freeze, at commit ``850efbd``,
because directed tests
failed against Qeshm-UBD interface. A command could pass codewords that the
ingress buffer had already accepted, which broke the order of MAP loads and
``SEQ`` accesses among codewords. MAP loads and ``SEQ`` writes could also
lower ``cw_tready`` for longer than the cost of their commands, because
every ``MAP_ENTRY`` read the grant macro and every codeword 0 counted as a
table writer. The change adds the command's count of ingress entries, the
list-opened flags in place of the list-defined flags and the writer bit
that each operation carries. Synthesis gives 146 cells and 7 flops more
(48,844 cells, 1% more cell area).

The configuration engine and the grant resolver were changed at commit
``daffbc2``, because directed tests failed against Qeshm-UBD interface
(Configuration packets, Resets). A read of ``LOADED`` that followed a MAP
load ended early, by a length fault or by a scheduler reset, could pass the
load's ``MAP_BEGIN`` and return the list as loaded. The parser waited for an
answer only after ``MAP_END``, and ``MAP_BEGIN`` clears the flag only at X3,
behind any codeword or stall ahead of it. ``MAP_BEGIN`` now answers on
``rsp_valid`` and sets the outstanding-read flag, as ``MAP_END`` does.

Each change alters the logic, so a layout of an earlier RTL does not carry
it: revisions A and B are signed off only as layouts built from the RTL of
``daffbc2``. The README gives how far those layouts have come.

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
derive the side again by the same formula. The trial synthesis of section
Size gives about 10,600 flops and 30,800 other cells before scan, about
8,100 um2 at the figures above, which leaves the buffers and hold cells of
placement inside the 9,000 um2, so the outline stands.

The flow derives the outline from its own synthesis in the same way. It
takes the synthesized cell area, adds the growth of each flop into its scan
twin, and multiplies by 1.42 for the buffers, clock trees and hold cells
that layout adds. R13 grew by 1.29 from the scan netlist to the routed
design, with hold repaired to 10 ps of margin. R15 grew by 1.35 by the end
of the repair after the clock tree, with 20 ps, and routing repair adds to
that. For R16 that is (6,774 + 751) x 1.42 + 18,022 = 28,708 um2 of cells
and macros, a core of 59,808 um2 at 48%. Its side, 244.6 um, is just over
the 244.1 um that the macro row needs (see Macro placement), so the core is
244.6 x 244.6 um, an aspect of 1.00.

This derivation fixed the outline at RTL freeze, and the flow's settings now
hold it as fixed figures: a core of 244.566 x 244.620 um (4,529 sites by 906
rows) in a die of 246.726 x 246.780 um, 60,887 um2, with a margin of four
rows on each side. The floorplan stage still derives the size from its own
synthesis and prints it, so that you can see how far a netlist has moved from
the frozen figures, but it always builds the fixed outline.

Macro placement
~~~~~~~~~~~~~~~

The datapath runs west to east through a central band, from ingress through
the resolver, context, cache and rotator and header checker to egress. The
macros sit flush with the north and south core edges, mirrored about the
middle, so each edge carries half of them. Each macro then moves 24 nm away from
its edge, so that its pins, which sit on a 48 nm grid from its origin, lie on
the M4 tracks instead of exactly between two of them.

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
widest. If the channels together need more than the 45 um, the floorplan
widens the core to the length of the macro row at the same area, and so the
same utilization, up to an aspect ratio of 1.25. The heights, widths and
track counts below then follow the new sides. With 8 um channels, which the
M5 strap pitch sets (each channel's rows must hold a VDD and VSS strap pair),
and 12 um at the leftover pair, the row is 244.1 um.

With the core 244.6 um high, the band between the macro rows is 244.6 - 2 x
46.8 = 151.0 um high at the leftover pairs and 244.6 - 2 x 42 = 160.6 um at
the west end. At the east end the sequence macros leave 244.6 - 2 x 84 =
76.6 um of the east edge for the egress pins.

Pins
~~~~

Ingress pins are placed on the west edge in the central band, and egress pins
on the east edge between the sequence macros. Both use M4 and M6, the
horizontal layers. The south pins (configuration, clocks, resets and scan)
use M5 and are placed between the context macro and the sequence macro,
over the south leftover pair. The macros do not obstruct M5, so the pins
need no gap of their own.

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
     - 147
   * - east
     - ``burst_*``
     - 315
     - M4, M6
     - 17.3
     - 63
   * - south
     - ``cfg_s_*``, ``cfg_m_*``, clocks, resets, scan
     - 156
     - M5
     - 15.0
     - 92

The west and east edges have at least three times the length their pins
need, and the south edge six times.

Every data port has a BUFx4f buffer at its pin, inserted before the
timing-driven global placement and moved onto the pin after it. The net
between pin and buffer is marked dont_touch, so that repair neither removes
the buffer nor adds cells ahead of it. The clock ports get their BUFx12f with
the clock tree (see Clocks). The floorplan check fails on a port whose net
reaches anything other than one buffer within 10 um of the pin. In R16 only
the outputs were buffered this way, and four inputs reached logic without a
buffer.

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
macros' M4 supply pins. M7 carries straps only on the two free tracks
between reserved ones, a VDD and a VSS strap of 32 nm, every fifth reserved
track (0.96 um), to carry the via stacks from M8 down to M6. M8 straps of
1.6 um run every 6.25 um for each net, and M9 straps of 1.6 um every 12 um.
M8 and M9 carry nothing else.

The chip feeds the block from one regular bump array whose phase is fixed to
the block's origin, the lower left corner of the die (see Qeshm-UBD
integration notes, section Power). VDD bumps lie on every multiple of 50 um
in both axes from the origin, and VSS bumps 25 um further on in both axes.
Each bump lands a 16 um pad on the M9 straps. The block's edges cut the array
wherever they fall, and a pad that straddles an edge feeds only the straps
under its part inside the die. The M9 straps of each net repeat at a pitch no
larger than 16 um less one strap width, so that every pad covers a strap of
its own net. The sign-off configuration's feed points cover the straps under
each pad, one point for each strap-width square of strap inside the pad.

The current reaches the cells from the M8 rows along the M7 and M5 straps,
which are thin (12.5 and 3.9 ohm a micrometre of strap). With the M8 rows
25 um apart in R16 that path set the drop. On R16's layout under the bump
array, the drop was 15.0 mV on VDD and 12.9 mV on VSS, worst at the macros,
and with the M8 rows 6.25 um apart it was 9.2 and 6.0 mV. Those figures come
from the same analysis on a rebuilt grid, with R16's instance powers (90.3
mW, the macros at their Liberty power).

Static IR drop must stay within 2% of the supply on each rail, which is
14 mV at the typical corner's 0.7 V. That share is the block's own. The
drop in the chip's bumps and package adds to it and is the chip's. No cell
is more than 35 um (half the diagonal of the 50 um bump grid) from a bump of
each rail. Each macro is taken at its Liberty power on the workload, about
2.8 mW at 1 GHz, which is above the 2.5 mW estimate and is itself an
estimate, because the SRAM views are typical only. The cell power comes from
the workload run's activity. The
plan's estimate of the drop is about 1.5%, which leaves 0.5% of margin. The
sign-off command measures it. While the command refuses the locked macro
power of zero, ``make ir-check`` measures it in its place, with the same
solver, resistances, instance powers and feed points.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_sched`` at 800 MHz. The two are
asynchronous. In scan shift both run at 200 MHz.

The ``clk_core`` tree starts at its pin on the south edge and is designed
from the floorplan. Integrated clock gates (ICGx1_ASAP7_75t_R, behind the
``ubd_clock_gate`` wrapper) gate the register groups whose enable comes from
a flop, with ``scan_mode`` on their test enable (see Pipeline).

Clock gating
~~~~~~~~~~~~

Clock gates clock 2,674 of the design's 10,316 flops (25.9%). Each is an
``ubd_clock_gate`` with ``scan_mode`` on its test enable, and none of the 20
SRAM macros is behind one.

.. list-table:: Flops behind a clock gate
   :header-rows: 1

   * - clock
     - flops
     - behind a gate
     - share
   * - ``clk_core``
     - 9,158
     - 1,634
     - 17.8%
   * - ``clk_sched``
     - 1,158
     - 1,040
     - 89.8%
   * - both
     - 10,316
     - 2,674
     - 25.9%

On ``clk_core`` the gates serve the H5 output register, the captured macro
read data (``fill`` and ``held``) and the words of the response FIFO. On
``clk_sched`` they serve the words of the request FIFO. The synthesized and
the routed netlist give the same counts, and you can measure them again with
``make clock-gating-share``.

The requirements ask for clock gating throughout, and this part of them is
not met. The pipeline registers load through enable multiplexers instead,
because their enables (``adv_g1``, ``adv_x3``, ``adv_m4`` and the cache's
load decisions) are among the longest paths of the design. Once the clock
tree is built, a gate's clock pin arrives one gate delay and one subtree
ahead of the flops that launch its enable, and in run R11 the enable checks
missed by 130 to 280 ps at SS. Clock gates are kept only where the enable
comes straight from a flop. The RTL is frozen, so the share holds for both
revisions, and the pipeline registers are clocked on every cycle.

Clock trees
~~~~~~~~~~~

The macro clock pins join the register tree, but are clocked ahead of the
flops by useful skew. The macros' hold time of 50 ps, derated by 10%, would
otherwise need a hold buffer on most of their 2,508 input pins, and the read
paths gain the same time. The tree is built in this order:

1. Each clock gets a BUFx12f at its pin, so that the wire to the root is not
   driven by the port's BUFx4 alone.
2. The clock gates are sized to ICGx4, since an ICGx1 cannot drive the root
   buffer of its own subtree within the slew limit.
3. The macro clock pins are taken off the root, and both trees are built
   with level balancing.
4. Each macro pin gets a BUFx12f at the tree net whose arrival, with the
   buffer (45 ps) and 0.6 ps a micrometre of wire, lands 50 ps ahead of the
   flops' mean at SS.
5. Every clock wire over 40 um is split by a buffer.

The macros sit along the core's edges, far from the flops, so the split
wires add delay, and in R13 they arrive about 30 ps ahead of the flops (282
to 356 ps against a mean of 357 ps at SS). The early clock costs the paths
into the macros as much, and those are now the tighter side. A small
``clk_sched`` tree serves the configuration ports and the FIFO halves near
the south edge.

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
   * - macro read to a register (grant word in C2, context in X3, fill in
       X3, sequence word in M4)
     - 1000 + 50 (early macro clock) - 240 (218 ps clock to output, derated
       10%) - 30 - 40 = 740 ps, about 700 ps of logic and wire after the 5%
       derate
   * - register to a macro input
     - 1000 - 50 - 100 (clock to output) - 30 - 55 (macro setup, derated)
       = 765 ps
   * - macro read to another macro's input in the same cycle (both macros
       clocked early)
     - 1000 - 240 - 30 - 55 = 675 ps, about 640 ps after the derate. No such
       path is left.
   * - same-cycle merge and rotator in M4
     - 1000 - 100 - 30 - 40 = 830 ps, about 790 ps after the derate
   * - X3 way choice through ``hold_x3`` and ``adv_x3`` to the ingress
       ready flop
     - the same 830 ps, for the longest chain of the trial synthesis (20
       cells before buffering)

The grant word has the most work after a read. Without C2 it passed the 12:1
multiplexer, the queue merge, the slot forward and the cache tag match in one
cycle before it reached the leftover macro's address and enable and the
context macro's read address. The multiplexer and the merge alone take about
650 ps of the 675 ps, and placed timing at SS missed on this path by about
266 ps. No reordering of the later logic could close it, so C2 registers the
merged word, and every read that G2 issues starts from registers with the
765 ps of a register to a macro input. The grant macro pins are driven from
the drain slot's registers (see Grant write queue), and the enables of the
leftover and sequence macros stay off the buffer tree of ``adv_x3`` (see
Macro read data).

The twelve grant macros sit on both edges of the west half, so the
multiplexer that selects one of them lies in the channel between the rows,
and its select comes from a register. The rotator fans every byte to 32
positions under the thinned M7, so its wires rather than its gates set its
delay.

An estimate before placement (the flow's synthesis script, then OpenSTA with
buffering for gain and without sizing) gives the slack below at SS. Every
figure on a macro path rests on the macros' typical-only timing and is an
estimate. The last two groups are still long and are judged on the placed
reports.

.. list-table:: Slack before placement, before and after the timing changes
   :header-rows: 1
   :widths: 52 24 24

   * - path
     - before
     - after
   * - grant macro pins
     - -314 ps
     - -31 ps
   * - sequence macro pins
     - -176 ps
     - +57 ps
   * - context macro read address
     - +191 ps
     - +324 ps
   * - X3 way decision through ``hold_x3`` to the leftover macro enables
       and the ingress ready flop
     - -260 to -320 ps
     - -260 to -320 ps
   * - context macro read through the X3 arithmetic to the concatenator's M4
       registers
     - -329 ps
     - -254 ps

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

Four reset synchronizers (``ubd_reset_sync``, two flops with asynchronous
clear, bypassed to the raw port in scan mode) assert at once and release on
the second edge of their clock. Other registers take a synchronous reset from
them, because the kit's scan flops have no reset pin. Every control register
and valid bit takes the reset. Wide data registers go without, since nothing
reads them while their valid bit is clear.

.. list-table:: Synchronized resets
   :header-rows: 1
   :widths: 20 28 14 38

   * - reset
     - source
     - clock
     - resets
   * - ``core_rst_n``
     - ``rst_core_n``
     - ``clk_core``
     - ``ubd_core``, the register file and counters, the outstanding-read
       flag
   * - ``core_any_rst_n``
     - ``rst_core_n & rst_sched_n``
     - ``clk_core``
     - FIFO core halves, parser, MAP loader, read sequencer
   * - ``sched_rst_n``
     - ``rst_sched_n``
     - ``clk_sched``
     - ``cfg_m`` output register, both packet trackers
   * - ``sched_any_rst_n``
     - ``rst_core_n & rst_sched_n``
     - ``clk_sched``
     - FIFO scheduler halves

``cfg_s_tready`` is gated by ``sched_any_rst_n``, so it falls as soon as
either reset is asserted. ``cfg_m_tvalid`` is gated by ``sched_rst_n`` only,
because a beat that is already presented must stay through a core reset.
``cw_tready`` and ``burst_tvalid`` are gated by ``core_rst_n`` at the top. No
port therefore accepts or offers a transfer while the logic behind it is in
reset. The packet trackers watch the combined reset, and when it asserts
while ``rst_sched_n`` stays high, they know that the core alone was reset.
Qeshm-UBD interface, section Resets, gives what you see after each reset.
The design meets it as follows.

- Core reset alone. The free map, the list flags, the cache tags and LRU
  order, the queues' valid bits, the command buffer and every pipeline valid
  bit are reset. All slots become free, and every list becomes unloaded and
  loses its opened flag, so stale grant entries, context words and leftover
  words in the macros are never used. Bursts that were open are dropped
  without a last word, and so are words still in H5 and E6. The owner check at X3 rejects a
  codeword whose slot a stale entry still names. The sequence table is
  cleared after the reset ends (see Sequence macros). The counters and
  ``STATUS`` are cleared. Both FIFOs are emptied, and a MAP load in progress
  is discarded. On ``cfg_s``, the request tracker discards the rest of a
  packet only if one was open (see Crossings and packet tracking), and a
  packet that starts after the reset is taken whole. On ``cfg_m``, a beat
  already presented stays until it is accepted, since AXI4-Stream forbids
  withdrawing it. If the packet is still open after it, an abort beat
  follows. A held beat that carries ``cfg_m_tlast`` ends its packet, and no
  abort beat is added.
- Scheduler reset alone. Both FIFOs are emptied, and the parser, MAP loader
  and read sequencer are reset. A MAP load in progress is discarded with its
  list left unloaded, and a response not yet sent is discarded. A core read
  that was outstanding is still answered, and the outstanding-read flag keeps
  the next command back until it is. Bursts, slots, counters and loaded
  lists are kept, and codewords keep flowing.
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
8 chains. Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_sched``. By
the trial synthesis of section Size, the ``clk_sched`` domain holds about
1,200 flops (the request FIFO's storage and pointers, the ``cfg_m`` output
register and the packet trackers), and ``clk_core`` about 9,400. Seven core
chains of about 1,350 flops and one scheduler chain of about 1,200 are close
enough to balanced that the shift time is set by the core chains. The chains
are stitched by placement. No chain mixes clocks or ends on a synchronizer's
first stage.

``scan_mode`` holds the clock gates' test enable and the reset bypass, which
hands the reset pins to the tester. ``scan_en`` selects the shift path. The
sign-off run's shift mode times both clocks at 5.0 ns with ``scan_en`` held
at 1. ``scan_mode`` is also at 1 in shift, but the shift-mode SDC leaves it
free, because OpenSTA passes no clock edge through a gate whose test enable
is held at 1, and the flops behind the clock gates would then have no setup
or hold check. Its paths take the resets' 800 ps bound and no hold check.
The flow's own SDC leaves both controls free, so that the shift paths are
timed and their hold repaired. A scan shift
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
110 ps, at both corners. A's sign-off still uses A's own limits, and the
extra repair counts toward A's own hold-cell and SLVT limits. B's ECO then
has only what routing moved. The channels keep room for the hold
buffers of both revisions. The flow reports B's count of added, resized and
moved instances against the 5% allowance.

In R18 that holds for hold but not for slew. ``make b-margins`` times A's
final layout under B's constraints, one corner a session, and finds no hold
endpoint below B's 10 ps of uncertainty at SS or FF. It finds 324 pins over
110 ps at SS and 55 at FF, because the repair after the tree and at global
route works on estimates that the extracted wires exceed (143.3 ps worst).
The allowance is 3,526 cells, 5% of R18's 70,533 placed standard cells with
fill and taps left out, and a first round of B's stage changed 310.

B's stage starts from A's final database without its fill. Its own edits
repair slew on the flow SDC at 110 ps, with the fanout trees' dont_touch nets
released for that repair and held again after it, then setup with 8 ps of
margin on placement estimates and hold with 5 ps over B's uncertainty. The
changed nets are routed with every other net held, and each round is checked
on the whole database, as in A's routed ECO. A second round starts from the
first one's routed database and repairs setup with 3 ps of margin by sizes,
buffers and swaps of like pins, with every net that it leaves alone on its
extracted parasitics, and then hold again. Only the nets that it changes are
routed again. A last step swaps cells in place
for what the routed wires still miss: data cells and the launching and
capturing flops of paths short of setup go to SLVT, and so do the drivers of
pins over 104.5 ps. Each swap is kept only where hold through the cell stays
above 3 ps, and the worst hold of both of B's modes is checked after the
swaps. Clock buffers are never swapped, because B's clock tree is frozen.
