Partition interfaces
====================

The tile is built from one top (``pse_tile``) and two hardened partition
types, the engine (``pse_engine``, placed four times as ``u_engine0`` to
``u_engine3``) and the table (``pse_table``, placed once as ``u_table``).
This note gives the ports between them and the rules that every unit on
either side keeps. The outside ports and registers are in the interface
note.

Rules at every boundary
-----------------------

* Every partition input is registered in the partition before any logic,
  and every partition output comes straight from a register. A path
  between partitions is then one register, wire and register, with at
  most one top station in between.
* Every transfer is a one-cycle pulse with valid. There is no ready
  signal across a boundary. Flow control uses credits that return as
  one-cycle pulses.
* ``rst`` is the core reset after the top's synchronizer and one
  distribution register. It is active high and synchronous. Each
  partition registers it once more on entry and uses that copy.
* Scan ports are declared at every level. In the RTL ``scan_out`` is tied
  to 0 and ``scan_in`` is unread; the flow stitches the chains.
* Engines are identical. Nothing differs between the four copies.

Engine
------

=====================  ===  =====  ===================================================
port                   dir  width  description
=====================  ===  =====  ===================================================
``clk``                in   1
``rst``                in   1      synchronous reset, active high
``pkt_valid``          in   1      beat valid
``pkt_first``          in   1      first beat of a packet
``pkt_last``           in   1      last beat of a packet
``pkt_bytes``          in   6      valid bytes in this beat, 1 to 32
``pkt_data``           in   256    beat, byte i on bits [8i+7:8i]
``pkt_seq``            in   4      packet sequence number, valid with ``pkt_first``
``pkt_after_reset``    in   1      first packet after a core reset, valid with ``pkt_first``
``buf_release``        out  1      one packet buffer has been freed
``res_valid``          out  1      result word valid
``res_data``           out  64     result word, as in the interface note
``res_credit``         in   1      the collector has freed one result slot of this engine
``lkp_req_valid``      out  1      lookup request
``lkp_req_group``      out  10     group index
``lkp_rsp_valid``      in   1      lookup return
``lkp_rsp_data``       in   256    group, entry e on bits [64e+63:64e]
``cfg_valid``          in   1      configuration access
``cfg_write``          in   1      1 write, 0 read
``cfg_addr``           in   10     word address (byte address bits [11:2])
``cfg_wdata``          in   32
``cfg_strb``           in   4
``cfg_ack``            out  1      access done, for an address that the engine decodes
``cfg_rdata``          out  32     read data, valid with ``cfg_ack``
``scan_en``            in   1
``scan_in``            in   10     ``ENGINE_CHAINS``
``scan_out``           out  10
=====================  ===  =====  ===================================================

The dispatcher sends every beat of a packet to one engine. The engine
stores beats 1 to 64 and drops the rest up to ``pkt_last``. It holds two
buffers and returns ``buf_release`` once for each packet whose result has
left, so the dispatcher starts with two credits for each engine. It sends
``res_valid`` only while it holds a collector credit. It starts with
``RESULT_SLOTS`` (2) credits and gains one for each ``res_credit``.

An engine has at most one lookup outstanding. It decodes the pattern
registers (word addresses ``0x040`` to ``0x050``) and answers every access
to them with ``cfg_ack``, one or more cycles after ``cfg_valid``. Writes
reach all four engines. Reads are answered by every engine, and the top
takes engine 0's answer.

Table
-----

=====================  ===  =====  ===================================================
port                   dir  width  description
=====================  ===  =====  ===================================================
``clk``                in   1
``rst``                in   1      synchronous reset, active high
``req_valid``          in   4      lookup request of engine n on bit n
``req_group``          in   40     group index of engine n on bits [10n+9:10n]
``rsp_valid``          out  4      return to engine n on bit n
``rsp_data``           out  1024   group for engine n on bits [256n+255:256n]
``cfg_valid``          in   1
``cfg_write``          in   1
``cfg_addr``           in   10
``cfg_wdata``          in   32
``cfg_strb``           in   4
``cfg_ack``            out  1      access done, for an address that the table decodes
``cfg_rdata``          out  32
``scan_en``            in   1
``scan_in``            in   8      ``TABLE_CHAINS``
``scan_out``           out  8
=====================  ===  =====  ===================================================

``pse_xbar_req`` holds one request for each engine. Each bank has a
round-robin arbiter over the four engines and the configuration port, and
grants one access a cycle. The table decodes word addresses ``0x080`` to
``0x089``. A TCMD write is answered after its bank access.

Lookup round trip
-----------------

With no contention the round trip from an engine's match select to its
next match select is at most 10 cycles:

========================================  ======
step                                      cycles
========================================  ======
match select to engine request register   1
top request station (E1 and E3 only)      0 or 1
table request register                    1
arbitration to SRAM address               1
SRAM read to bank data register           1
return crossbar to table output register  1
top return station (E1 and E3 only)       0 or 1
engine return register                    1
compare, then longest-match select        2
========================================  ======

Configuration bus
-----------------

``pse_axil`` (on ``s_axil_aclk``) and ``pse_cfg_bridge`` (on ``clk``, in
the top) exchange one access at a time through a level request and
acknowledge, timed as synchronous paths between the two clocks:

* ``pse_axil`` raises ``req`` with the access held steady, only while the
  bridge's ``busy`` and ``ack`` are both low.
* The bridge takes the access (``busy`` high), sends one ``cfg_valid``
  pulse to the partitions or answers a top register itself, and waits for
  the answer. If ``req`` is still high, it raises ``ack`` with the read
  data and response, and holds them until ``req`` falls. If ``req`` has
  fallen, it drops the answer. It then lowers ``busy``.
* ``pse_axil`` completes the AXI4-Lite response when ``ack`` rises, and
  then lowers ``req``.
* The core reset state reaches ``pse_axil`` as a timed path. While it is
  high, ``pse_axil`` keeps its ready signals low, ends a transaction that
  has not had its response with SLVERR and lowers ``req``.
