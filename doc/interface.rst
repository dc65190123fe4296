Qeshm-UBD interface
===================

Qeshm-UBD takes decoded LDPC codewords of 48 upstream OFDMA channels on one
256-bit AXI4-Stream, checks each codeword against its grant, joins the
codewords of each burst into one byte stream without its 8-byte segment
header, checks that header, and sends the bursts on a second 256-bit
AXI4-Stream. A 64-bit AXI4-Stream pair in the scheduler's clock domain carries
MAP loads, register writes, register reads and read responses.

This page gives what you see at the ports and registers. Everything a
testbench needs to predict an output is stated here; where two requests can
meet on one address or resource, the outcome is given, or the order is stated
to be free.

Ports
-----

All AXI4-Stream transfers follow the usual rule: a beat moves on a rising
clock edge where ``tvalid`` and ``tready`` are both high, and a source never
changes ``tdata``, ``tkeep``, ``tlast``, ``tuser`` or ``tid`` while ``tvalid``
is high and ``tready`` is low. Byte *k* of a beat is ``tdata[8k+7:8k]``, and
byte 0 comes first in the stream.

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz
   * - ``clk_sched``
     - in
     -
     - scheduler clock, 800 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_sched_n``
     - in
     - async
     - scheduler reset, active low
   * - ``scan_mode``
     - in
     -
     - test mode: clock gates open, reset synchronizers bypassed. Held at 0
       in functional operation.
   * - ``scan_en``
     - in
     -
     - scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs, chain 7 on ``clk_sched``, chains 0 to 6 on
       ``clk_core``
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs. Low in the RTL; driven once scan is inserted.

.. list-table:: Ingress codewords, west edge, ``clk_core``
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - function
   * - ``cw_tdata[255:0]``
     - in
     - codeword bytes
   * - ``cw_tkeep[31:0]``
     - in
     - byte enables. Not used by the design, which takes the length from the
       tag.
   * - ``cw_tlast``
     - in
     - last beat of a codeword
   * - ``cw_tuser[47:0]``
     - in
     - codeword tag, equal on every beat of a codeword
   * - ``cw_tvalid``
     - in
     - beat valid
   * - ``cw_tready``
     - out
     - beat accepted. Driven from a flop.

.. list-table:: Egress bursts, east edge, ``clk_core``
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - function
   * - ``burst_tdata[255:0]``
     - out
     - burst payload bytes
   * - ``burst_tkeep[31:0]``
     - out
     - valid bytes, contiguous from byte 0
   * - ``burst_tlast``
     - out
     - last word of a burst
   * - ``burst_tid[7:0]``
     - out
     - burst slot, which tells interleaved bursts apart
   * - ``burst_tuser[15:0]``
     - out
     - service flow and error flags
   * - ``burst_tvalid``
     - out
     - word valid
   * - ``burst_tready``
     - in
     - word accepted

.. list-table:: Configuration, south edge, ``clk_sched``
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - function
   * - ``cfg_s_tdata[63:0]``
     - in
     - request packet beat
   * - ``cfg_s_tlast``
     - in
     - last beat of a request packet
   * - ``cfg_s_tvalid``
     - in
     - beat valid
   * - ``cfg_s_tready``
     - out
     - beat accepted
   * - ``cfg_m_tdata[63:0]``
     - out
     - response packet beat
   * - ``cfg_m_tlast``
     - out
     - last beat of a response packet
   * - ``cfg_m_tvalid``
     - out
     - beat valid
   * - ``cfg_m_tready``
     - in
     - beat accepted

Codeword tag
------------

.. list-table:: ``cw_tuser`` fields
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 5:0
     - channel
     - upstream channel, 0 to 47
   * - 6
     - list
     - grant list of the channel that holds the codeword's grant (the MAP bit)
   * - 11:7
     - grant
     - grant index in that list, 0 to 31
   * - 21:12
     - codeword
     - codeword index within the burst, from 0
   * - 33:22
     - minislot
     - first minislot of the codeword
   * - 44:34
     - bytes
     - codeword length in bytes, 1 to 1800
   * - 46:45
     - status
     - decode status: 0 clean, 1 corrected, 2 and 3 uncorrectable
   * - 47
     - reserved
     - ignored

A codeword of *n* bytes takes ceil(*n*/32) beats, and ``cw_tlast`` is high on
the last of them. The last beat holds *n* - 32(ceil(*n*/32) - 1) bytes from
byte 0; the bytes above them are ignored. The source must keep ``cw_tlast``
and the tag's byte count in agreement. If it doesn't, the outcome is
undefined until the next codeword that starts after a ``cw_tlast``.

An uncorrectable codeword (status 2 or 3) is still joined into its burst. It
sets the burst's decode-failure flag.

Grants and fit
--------------

Each channel has two grant lists (list 0 and 1) of 32 grants. A MAP load
writes one list. A grant entry gives the first minislot and the number of
minislots granted, the burst's length in bytes with its segment header, and
the service flow.

A codeword *fits* its grant when every condition below holds. The context of
a burst is kept from its codeword 0 onwards and holds the next expected
codeword index and the bytes received so far.

1. The channel is 0 to 47 and the byte count is 1 to 1800.
2. The list is loaded (see MAP loads) and the grant entry is valid.
3. The first minislot lies in [first, first + count) of the grant, taken
   without wrapping at 4096.
4. The bytes received so far plus the codeword's byte count are at most the
   grant's bytes. For codeword 0 the bytes so far are 0.
5. Codeword 0: the grant is unused, the codeword has at least 8 bytes, and a
   burst slot is free.
6. Codeword *k* > 0: the grant is used, its burst is open, and *k* equals the
   expected index (the previous accepted codeword's index plus 1).

A codeword that fits is *accepted*. A codeword 0 that is accepted opens a
burst, takes a free slot, and marks its grant used. A codeword that does not
fit is a *misfit*. Its beats are accepted at the port and discarded, and the
misfit counter of its channel counts it (channels 48 to 63 count in
``MISFIT_OTHER``). If the misfit names a grant whose burst is open, that
burst is closed as truncated (see Bursts).

A burst ends when its bytes so far reach the grant's bytes exactly. A grant
is used once: after its burst ends or is closed, every codeword of that grant
is a misfit until a MAP load writes the entry again.

With all 256 slots open, a codeword 0 is a misfit. It never waits for a slot.
A codeword 0 that arrives before the last word of a burst that has ended or
been closed leaves ``burst_tdata`` may take that burst's slot or be a misfit.

Bursts
------

The payload of a burst is the bytes of its accepted codewords in codeword
order, less the first 8 bytes of codeword 0, which are the segment header.
The payload leaves in words of 32 bytes. Every word but the last has
``burst_tkeep`` all ones and ``burst_tlast`` low. The last word holds the
remaining 1 to 32 bytes from byte 0, with ``burst_tlast`` high.

Every word of a burst carries the burst's slot on ``burst_tid`` and its
service flow (from the grant entry) on ``burst_tuser[11:0]``. The flags in
``burst_tuser[15:12]`` are 0 on every word but the last, which carries the
flags of the whole burst.

.. list-table:: ``burst_tuser`` fields
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - set on the last word when
   * - 11:0
     - flow
     - service flow, on every word
   * - 12
     - decode
     - an accepted codeword of the burst had status 2 or 3
   * - 13
     - header
     - the segment header's HCS was wrong
   * - 14
     - sequence
     - the HCS was right and the sequence number was not the expected one
   * - 15
     - truncated
     - the burst was closed before its bytes reached the grant's bytes

A burst is *closed as truncated* by a misfit on its grant or by a MAP load
that writes its grant entry. Its last word then carries the payload bytes
received so far that have not left yet, 0 to 31 of them, with
``burst_tlast`` and the truncated flag high. With no such bytes the last word
has ``burst_tkeep`` = 0. The slot is freed.

The slot number (``burst_tid``) of a new burst is any free slot: a testbench
must not predict it. Two open bursts never share a slot, and a slot is used
again only after its burst's last word has left. Words of one burst leave in
payload order. Words of different bursts may interleave, in the order in
which the ingress beats that complete them were accepted.

Segment header
--------------

The segment header is bytes 0 to 7 of codeword 0. Multi-byte fields are big
endian.

.. list-table:: Segment header
   :header-rows: 1
   :widths: 14 86

   * - bytes
     - field
   * - 0, 1
     - bits 15:14 PFV, bit 13 reserved, bits 12:0 sequence number
   * - 2, 3
     - SID (not checked)
   * - 4, 5
     - request (not checked)
   * - 6, 7
     - HCS: byte 6 is HCS[7:0], byte 7 is HCS[15:8]

The HCS is the CRC-16 of ITU-T X.25 over bytes 0 to 5: polynomial
x^16 + x^12 + x^5 + 1, initial value 0xFFFF, bits taken least significant
first within each byte, result reflected and inverted. Over the ASCII bytes
``123456789`` it gives 0x906E.

The expected sequence number of each of the 4,096 service flows is kept in
``SEQ``. When codeword 0 of a burst is accepted:

- If the HCS is wrong, the header flag is set and ``SEQ`` is not changed.
- Otherwise, if the flow's entry is set and the sequence number differs from
  the expected value, the sequence flag is set.
- With a right HCS, the entry becomes set, with the expected value equal to
  the sequence number plus 1, modulo 8192.

Bursts of one service flow are checked in the order in which their codeword
0s were accepted, and each sees the update of the one before.

MAP loads
---------

A MAP load writes all 32 entries of one list. When its header beat is
accepted by the core, the list becomes unloaded, so that codewords on it are
misfits. Each entry is then read, and a burst open on it is closed as
truncated, before the new entry is written with its used bit clear. Once all
32 entries are written and the packet's last beat has arrived, the list is
loaded. A MAP load whose length is wrong leaves the list unloaded, and the
entries written before the fault showed stay written. A MAP load for a
channel of 48 to 63 changes nothing and is not malformed.

A codeword and a MAP load can meet on one grant entry. A codeword whose first
beat is accepted before the MAP load's header beat reaches the core is
checked against the old entry, and a burst it opens or continues is then
closed by the load. A codeword whose first beat is accepted after that point
is a misfit until the list is loaded. The core's receipt of the header beat
is not visible at the ports, so for codewords on the list that arrive
between the header beat's acceptance at ``cfg_s`` and the load's response
to a following register read, the outcome may be either of these.

Configuration packets
---------------------

Request packets arrive on ``cfg_s``. Bits 63:56 of a packet's first beat hold
its opcode. Fields not named are ignored.

.. list-table:: Request packets
   :header-rows: 1
   :widths: 16 12 72

   * - opcode
     - beats
     - first beat, then later beats
   * - 0x01 MAP load
     - 33
     - 53:48 channel, 47 list. Beats 1 to 32: grant entries 0 to 31 in the
       MAP entry format.
   * - 0x02 register write
     - 1
     - 47:32 address, 31:0 data
   * - 0x03 register read
     - 1
     - 55:48 tag, 47:32 first address, 4:0 count less 1. Reads 1 to 32
       consecutive addresses, wrapping from 0xFFFF to 0x0000.

.. list-table:: MAP entry format (bits of a MAP load beat and of a grant entry)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 11:0
     - first
     - first minislot
   * - 23:12
     - count
     - minislots granted
   * - 39:24
     - bytes
     - burst length with its segment header
   * - 51:40
     - flow
     - service flow
   * - 52
     - valid
     - grant entry only: count is not 0 and bytes are at least 9. Ignored in a
       MAP load, where the design computes it.
   * - 53
     - used
     - grant entry only: a codeword 0 of this grant was accepted
   * - 61:54
     - slot
     - grant entry only: the slot of its burst, 0 while used is clear

A packet whose opcode is unknown, or whose ``cfg_s_tlast`` is not on its last
beat by the table, is *malformed*: its beats are discarded up to its
``cfg_s_tlast``, and ``STATUS[0]`` is set.

A register read is answered on ``cfg_m`` with a header beat and one data
beat for each address, the last with ``cfg_m_tlast``. Bits not named
are 0.

.. list-table:: Response beats
   :header-rows: 1
   :widths: 16 84

   * - 63:56
     - fields
   * - 0x83
     - header: 55:48 tag, 47:32 first address, 4:0 count less 1
   * - 0x84
     - data: 47:32 address, 31:0 register value
   * - 0x8F
     - abort: 55:48 tag. Ends a response that a core reset cut short, with
       ``cfg_m_tlast`` high.

A grant entry read from a list that has not been loaded since the last core
reset has an undefined value.

Requests are carried out in the order they arrive. A MAP load and every
read of ``SEQ`` or ``GRANT`` and write of ``SEQ`` are carried out in the core
pipeline between codewords, one cycle for each command: a MAP load takes
34 (a begin, its 32 entries and an end), and each ``SEQ`` write and each
``SEQ`` or ``GRANT`` address read takes one. Each command is carried out
after every codeword whose first beat was accepted before the command
reached the core, and before every later codeword. A MAP load of a list that has accepted a
codeword 0 since its last complete MAP load can take up to
31 - ``CACHE_ENTRIES`` cycles more, while first beats of channels 4k to
4k + 3 (those that include its own) arrive in every cycle that it leaves
free. A register read that follows a register write or a MAP load returns
the values that they left.
Responses leave in the order of their reads.

Registers
---------

Registers are 32 bits. Reads of an address not listed return 0, and writes to
it or to a read-only register are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 18 10 54

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5542_0001
   * - 0x0001
     - ``STATUS``
     - RW1C
     - bit 0: a malformed packet was seen (a clear in the same cycle as a new
       malformed packet leaves it set); bit 1 (RO): the sequence table is
       being cleared after a core reset
   * - 0x0002
     - ``FREE_SLOTS``
     - RO
     - free burst slots, 0 to 256
   * - 0x0003
     - ``MISFIT_OTHER``
     - RO, write clears
     - misfits on channels 48 to 63, 16 bits, saturating
   * - 0x0004 to 0x0006
     - ``LOADED``
     - RO
     - list loaded flags: flag 2 x channel + list is bit (n mod 32) of
       register 0x0004 + n / 32
   * - 0x0100 to 0x012F
     - ``MISFIT[ch]``
     - RO, write clears
     - misfits on channel ch, 16 bits, saturating at 0xFFFF
   * - 0x1000 to 0x1FFF
     - ``SEQ[flow]``
     - RW
     - bit 15: set; bits 12:0: expected sequence number. A write stores
       bits 15 and 12:0.
   * - 0x4000 to 0x57FF
     - ``GRANT``
     - RO
     - grant entries: address 0x4000 + 128 x channel + 64 x list + 2 x grant
       + half, where half 0 gives entry bits 31:0 and half 1 bits 63:32

A write to a misfit counter in the same cycle as an increment leaves it at 1.
A read in the cycle of an increment returns the value before it; the
increment is kept. A ``SEQ`` write and a codeword 0 of the same flow are
applied in the order in which they reach the header checker, which is free
for a write whose packet arrives within 100 ``clk_core`` cycles of the
codeword's first beat. A packet arrives when its last beat is accepted at
``cfg_s`` or, if later, when the request before it has been carried out.
A read of ``SEQ`` or ``GRANT`` is placed among codewords in the same way.

``FREE_SLOTS`` counts a slot free from the cycle after its burst's last word
leaves the concatenator, which can be before it leaves ``burst_tdata``.

Throughput and latency
----------------------

The design accepts one ingress beat and sends one egress word per cycle while
``burst_tready`` is high and no more than ``CACHE_ENTRIES`` (4) bursts are
open at once. Codewords may be back to back and of any length. Each burst end
may cost one cycle of ``cw_tready`` low, within 16 cycles after the burst's
last beat is accepted, and so may each cycle that a
configuration request spends in the core pipeline (see Configuration
packets). With more bursts open, the design
stays correct and may hold ``cw_tready`` low.

The first word of a burst leaves at most 10 cycles after codeword 0's first
beat is accepted, when codeword 0 holds at least 40 bytes, ``burst_tready``
is high and no other codeword is in flight.

When ``burst_tready`` is low, words collect in the two-entry egress buffer.
Once it is full and another word is ready, the design stops its pipeline and
then lowers ``cw_tready``. How many beats are accepted after ``burst_tready``
falls is free.

Resets
------

Each reset is asserted asynchronously and must be held low for at least 16
``clk_sched`` cycles (20 ns), with both clocks running. That covers the
synchronizer of each reset in both domains and the flush of both FIFOs.

While ``rst_core_n`` is low, or ``rst_sched_n`` is low, ``cfg_s_tready`` is
low and no response beat starts. While ``rst_core_n`` is low, ``cw_tready``
and ``burst_tvalid`` are low.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 24 76

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every open burst is dropped without a last word, words not yet
       sent on ``burst_tdata`` are lost, all slots are free,
       and every list is unloaded. Misfit counters and ``STATUS`` are
       cleared. The sequence table is cleared to unset entries, which takes
       up to 300 ``clk_core`` cycles after the reset ends; ``cw_tready``
       stays low until then. Both FIFOs are emptied, and a MAP load in
       progress is discarded with its list left unloaded. If a request packet
       was open on ``cfg_s`` (a beat accepted without ``cfg_s_tlast``), its
       remaining beats are accepted and discarded up to its
       ``cfg_s_tlast``, which does not count as malformed; the next packet
       is taken whole. The first ingress beat accepted after the reset
       starts a codeword. If a response packet
       was open on ``cfg_m``, a beat already presented stays until it is
       accepted. If that beat has no ``cfg_m_tlast``, or none was
       presented, the packet is then ended by an abort beat.
   * - ``rst_sched_n`` alone
     - Both FIFOs are emptied, the packet parser and MAP loader are reset,
       and a MAP load in progress is discarded with its list left unloaded.
       A response not yet sent is discarded, and ``cfg_m_tvalid`` falls at
       once, so the scheduler's end of ``cfg_m`` must be reset with
       ``rst_sched_n``. Bursts, slots, counters and the loaded lists are
       kept, and ingress traffic goes on.
   * - both
     - The union of the two.

The first request packet after a scheduler reset must start with its first
beat.
