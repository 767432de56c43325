Dolly-PSE interface
===================

The tile receives packets on a 256-bit AXI4-Stream port and returns one
64-bit result word for each packet, in arrival order. Software loads four
search patterns and the lookup table over a 32-bit AXI4-Lite port. This
note gives everything that can be seen at the ports and registers, to the
level needed to verify the tile from its pins.

Ports
-----

All core signals are sampled and driven on the rising edge of ``clk``.
The AXI4-Lite signals use ``s_axil_aclk``. Outputs come straight from
registers and inputs are registered next to their pins.

========================  ===  =====  ===========  ==========================================
port                      dir  width  clock        description
========================  ===  =====  ===========  ==========================================
``clk``                   in   1                   core clock, 1.0 GHz
``rst_n``                 in   1      async        core reset, active low
``s_axis_tdata``          in   256    ``clk``      packet data, byte *i* on bits [8i+7:8i]
``s_axis_tkeep``          in   32     ``clk``      byte enables
``s_axis_tlast``          in   1      ``clk``      last beat of a packet
``s_axis_tvalid``         in   1      ``clk``      beat valid
``s_axis_tready``         out  1      ``clk``      beat accepted when high with ``tvalid``
``m_result_data``         out  64     ``clk``      result word
``m_result_valid``        out  1      ``clk``      result valid
``m_result_ready``        in   1      ``clk``      result taken when high with ``valid``
``s_axil_aclk``           in   1                   configuration clock, 500 MHz
``s_axil_aresetn``        in   1      async        configuration reset, active low
``s_axil_awaddr``         in   12     ``aclk``     write address (bytes)
``s_axil_awvalid``        in   1      ``aclk``
``s_axil_awready``        out  1      ``aclk``
``s_axil_wdata``          in   32     ``aclk``
``s_axil_wstrb``          in   4      ``aclk``
``s_axil_wvalid``         in   1      ``aclk``
``s_axil_wready``         out  1      ``aclk``
``s_axil_bresp``          out  2      ``aclk``     ``00`` OKAY, ``10`` SLVERR
``s_axil_bvalid``         out  1      ``aclk``
``s_axil_bready``         in   1      ``aclk``
``s_axil_araddr``         in   12     ``aclk``     read address (bytes)
``s_axil_arvalid``        in   1      ``aclk``
``s_axil_arready``        out  1      ``aclk``
``s_axil_rdata``          out  32     ``aclk``
``s_axil_rresp``          out  2      ``aclk``     ``00`` OKAY, ``10`` SLVERR
``s_axil_rvalid``         out  1      ``aclk``
``s_axil_rready``         in   1      ``aclk``
``scan_en``               in   1                   scan shift enable, 0 in functional mode
``scan_in``               in   N      either       scan chain inputs
``scan_out``              out  N      either       scan chain outputs
========================  ===  =====  ===========  ==========================================

``s_axil_aclk`` runs at half the frequency of ``clk`` with its rising edges
aligned to every second rising edge of ``clk``. At the pins an
``s_axil_aclk`` edge may arrive up to 50 ps before or after its ``clk``
edge, at SS and at FF and in both modes, with the processor's derates on
the unshared parts of the two clock paths and without jitter. The chain count N is
``TILE_CHAINS`` in ``pse_pkg``. In functional mode ``scan_en`` is 0 and
``scan_out`` carries no information.

Packets
-------

A packet is 1 to 2,048 bytes, sent as beats of 32 bytes. ``tkeep`` is all
ones on every beat but the last, and on the last beat it is contiguous from
byte 0 (``tkeep`` = 2^n - 1 for n valid bytes, 1 <= n <= 32). Packet byte
*b* is byte *b* mod 32 of beat *b* / 32. The packet length L is the number
of bytes accepted into the engine.

A packet of more than 64 beats is truncated. Beats 65 onwards are accepted
and dropped up to and including ``tlast``, L is 2,048 and the result has
its truncation flag set. Its result leaves after its ``tlast``.

Packets go to the four engines in strict rotation (0, 1, 2, 3, 0, ...),
starting at engine 0 after a core reset. Each engine holds two packet
buffers. ``s_axis_tready`` falls at a packet start when the next engine in
turn has no free buffer, and stays high for the rest of a packet once its
first beat is accepted. A beat presented while ``tready`` is low is held by
the source as AXI4-Stream requires.

Patterns
--------

Each of the four patterns has a 64-bit value V and a 64-bit mask M. Byte
*j* of V and M is bits [8j+7:8j] and is compared with packet byte o + j.
Pattern *p* hits at offset *o* when all of these hold:

* M is not zero (a pattern with a zero mask is disabled and never hits),
* o + 8 <= L, so the whole 8-byte window lies inside the packet,
* ((W xor V) and M) = 0, where W is the 64-bit window with byte j equal to
  packet byte o + j.

The masked bits alone decide a hit inside the packet, but the window limit
is the same for every mask: a pattern whose mask compares only bytes 0 to 3
still needs o + 8 <= L. Packets shorter than 8 bytes therefore never hit.
Bytes outside the packet (stale buffer contents, null bytes of a partial
beat) never take part.

The first offset of pattern *p* is the smallest *o* at which it hits, or
``0x7FF`` when it does not hit. Because o <= 2,040, ``0x7FF`` is never an
offset.

Header key and lookup
---------------------

The header key K is 128 bits made of packet bytes 0 to 15, byte 0 in bits
[127:120]. Key bytes at or beyond L read as zero.

The table holds 1,024 leaf groups of four 64-bit entries. The walk starts
at group 0. At each level it compares the top 24 bits of the current key,
k = K[127:104], with the four entries of the group:

=======  ========  ==============================================
bits     field     meaning
=======  ========  ==============================================
63       valid     an entry with valid = 0 never matches
62       result    1: index is a result; 0: index is the next group
61:38    key       24 key bits
37:14    mask      24 mask bits
13:12    reserved  written as 0, ignored
11:0     index     result (12 bits), or next group in bits [9:0]
=======  ========  ==============================================

A valid entry matches when ((k xor key) and mask) = 0. Its length is the
number of ones in its mask, so a valid entry with a zero mask matches every
key with length 0 and serves as a default route. The walk takes the
matching entry with the greatest length, and the lowest entry number among
equal lengths. Then:

* a result entry ends the walk with status RESULT and its 12-bit index,
* a next-group entry shifts K left by the entry's length (zeros enter at
  the bottom) and reads group index[9:0],
* a group with no matching entry ends the walk with status MISS,
* a walk whose 16th group (group 0 counts as the first) selects a
  next-group entry ends with status DEPTH, so a walk reads at most 16
  groups. A 16th group with no matching entry still gives MISS.

Group *g* lives in bank g[1:0], row g[9:2]. Entries 0 and 1 are in the low
macro of the bank and entries 2 and 3 in the high one.

Result word
-----------

=======  ===========  ======================================================
bits     field        meaning
=======  ===========  ======================================================
63:60    sequence     packet number since the core reset, modulo 16; 0 first
59:58    status       ``00`` RESULT, ``01`` MISS, ``10`` DEPTH
57       truncated    the packet had more than 64 beats
56       after_reset  the first packet accepted after a core reset
55:44    result       result index when status is RESULT, else 0
43:33    offset3      first offset of pattern 3
32:22    offset2      first offset of pattern 2
21:11    offset1      first offset of pattern 1
10:0     offset0      first offset of pattern 0
=======  ===========  ======================================================

Results leave in the order in which their packets arrived.
``m_result_data`` is held while ``m_result_valid`` is high and
``m_result_ready`` is low. The first packet after a core reset may be the
tail of a packet that the source was sending when ``rst_n`` fell, so its
result carries ``after_reset``.

Registers
---------

Addresses are byte addresses on ``s_axil_awaddr`` and ``s_axil_araddr``.
Bits [1:0] are ignored. Staging registers take the bytes that ``wstrb``
selects. Command registers act on every write, whatever ``wstrb``, decode
all 32 bits of ``wdata`` and read as 0. A write to ID or PARAM is ignored
and answered OKAY. Bits that are not listed read as 0 and ignore writes.
An address that is not listed returns SLVERR, and a read of it gives 0.

==========================  =======  ======  =========================================
address                     name     access  description
==========================  =======  ======  =========================================
``0x000``                   ID       RO      ``0x5053_4501``
``0x004``                   PARAM    RO      [7:0] ``OFFSETS``, [11:8] engines (4)
``0x100 + 16p``             PVLO     RW      pattern p value, bytes 0 to 3
``0x104 + 16p``             PVHI     RW      pattern p value, bytes 4 to 7
``0x108 + 16p``             PMLO     RW      pattern p mask, bytes 0 to 3
``0x10C + 16p``             PMHI     RW      pattern p mask, bytes 4 to 7
``0x140``                   PCOMMIT  WO      apply the staged pattern set
``0x200 + 4i``, i = 0 to 7  TDATA    RW      staged group, entry e is {TDATA[2e+1], TDATA[2e]}
``0x220``                   TGROUP   RW      [9:0] group index for TCMD
``0x224``                   TCMD     WO      1: write the staged group to group TGROUP;
                                             2: read group TGROUP into the staging registers;
                                             other values: no action
==========================  =======  ======  =========================================

Pattern registers are staging copies. A write to PCOMMIT makes the staged
set the pending set of every engine, and an engine applies its pending set
when it starts the scan of its next packet. A packet is scanned with exactly
one set. Every packet whose first beat is accepted after the PCOMMIT write
response uses the new set or a set committed after it. A packet accepted
before it may use either set, so a clean cut needs the result of every
earlier packet first.

TCMD writes the four entries of a group in one bank cycle, so a lookup of
that group sees either the old group or the new one, never a mix. The
write response to TCMD is returned only after the bank access is done. A
read-back (TCMD = 2) overwrites the staging registers, which are then read
from TDATA. A commit and the lookups of its bank are served in the order
given in Bank arbitration, so a lookup granted after the commit sees the new
group.

A walk in progress can still read a group that a commit has just unlinked
from the tree. Software must not rewrite such a group until 256 core cycles
(128 ``s_axil_aclk`` cycles) after the write response of the commit that
unlinked it. 256 cycles covers the longest walk, 16 levels under full bank
contention.

Bank arbitration
----------------

Each bank serves one access a cycle, either a lookup of one engine or a
TCMD command (commit or read-back) of the configuration port. The
requesters are numbered 0 to 3 for engines 0 to 3 and 4 for the
configuration port. The arbiter is round robin:

* In a cycle with one or more requests it grants the lowest-numbered
  requester above the one it granted last, or the lowest-numbered requester
  when none is above.
* The last grant is kept through cycles without a request. Only the core
  reset clears it, after which the lowest-numbered requester comes first.

A request therefore waits for at most four grants. The table gives some
orders that follow from the rule.

==============  ==========================  ==============
last grant      requests in the same cycle  granted first
==============  ==========================  ==============
engine 1        engine 0, configuration     configuration
engine 1        engine 2, configuration     engine 2
engine 0        engine 0, configuration     configuration
engine 3        engine 0, engine 2          engine 0
configuration   engine 0, configuration     engine 0
==============  ==========================  ==============

Cycles without a request may lie between the last grant and the requests
in every row.

AXI4-Lite transactions
----------------------

The slave serves one transaction at a time. It raises ``awready`` and
``wready`` together, for one cycle, only when ``awvalid`` and ``wvalid``
are both high, so an accepted write always has both its address and its
data. A write waits once ``awvalid`` and ``wvalid`` are both high, and a
read once ``arvalid`` is high. When a write and a read wait together, the
one that was not served last goes first. At the first such tie after
``s_axil_aresetn`` the write goes first, and a core reset leaves the order
as it was. ``bvalid`` or ``rvalid`` rises when the core has done the
access, within 16 ``clk`` cycles of the transaction being accepted. A write
to a command register is answered after the command is done. Outside the
resets, a waiting transaction is accepted within 8 ``clk`` cycles of the
previous response being taken, or of its starting to wait if that is
later.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized in its own domain and reaches the logic a few cycles later.
Both clocks must run while either reset is low.

======================  ================================  ==========================
reset                   minimum length                    clears
======================  ================================  ==========================
``rst_n``               32 ``clk`` cycles                 engines, table control,
                                                          dispatch, collector,
                                                          pattern sets, staging
                                                          (PVLO to PMHI, TDATA
                                                          and TGROUP)
``s_axil_aresetn``      8 ``s_axil_aclk`` cycles          the AXI4-Lite slave
======================  ================================  ==========================

The table SRAMs keep their contents through any reset. Patterns reset to
zero, so every pattern is disabled until software loads it.

No port accepts a transfer while the logic behind it is in reset:

* The core reset acts through its synchronizer, so the ports go quiet
  within 8 ``clk`` cycles of ``rst_n`` falling. From then until the core
  has left reset, ``s_axis_tready`` and ``m_result_valid`` are low and
  results in flight are lost. ``s_axis_tready`` rises, and the AXI4-Lite
  slave accepts transactions again, within 8 ``clk`` cycles of ``rst_n``
  rising. A beat presented in the first cycle after ``rst_n`` rises waits
  until ``tready`` rises, then starts a packet.
* While the core is in reset, ``awready``, ``wready`` and ``arready`` are
  low, from at most 16 ``clk`` cycles after ``rst_n`` falls. A transaction
  that has not had its response when the reset reaches the slave ends with
  SLVERR, with read data 0, at most 8 ``clk`` cycles after ``rst_n`` falls.
  A table command answered OKAY was done, and one answered SLVERR was
  either done completely or not at all.
* ``s_axil_aresetn`` alone clears the slave within 5 ``s_axil_aclk``
  cycles of falling. The AXI4-Lite master is reset
  with it, as the protocol requires. After the reset the slave accepts
  nothing until the core has finished and dropped any access that was in
  progress, so every later response carries its own address's data.
* ``rst_n`` alone with the source still sending: the first beat accepted
  after the reset starts a packet, whose result carries ``after_reset``.

Performance
-----------

At 1.0 GHz the stream port takes 256 Gb/s for back-to-back 2,048-byte
packets with lookups of eight levels. A packet of L bytes is scanned in
about ceil(L / ``OFFSETS``) cycles, and each walk level takes at most 10
cycles with no contention. With an eight-level walk an engine needs about
ceil(L / ``OFFSETS``) + 23 cycles for a packet, and at least 95 whatever
the length. A stream of packets of one length keeps line rate from 760
bytes, wherever the groups of the walk lie. Below that the rate is one
packet every about 24 cycles, given by the walk.

An engine receives every fourth packet and works on one packet at a time,
so at line rate it has the beats of four packets for each packet of its
own. A mix of lengths keeps line rate when the need of each packet is
within the beats of that packet and the next three. A mix that covers the
need only on average can lose cycles where long packets come to one engine
in a run: both buffers of that engine fill and ``s_axis_tready`` falls at
packet starts.
