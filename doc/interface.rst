==========================================
Betanzos-DMC Interface Specification
==========================================

.. sectnum::

Conventions
===========

Betanzos-DMC is seen through eight requestor ports, two DFI ports, a register
port, six error lines, clocks, resets and test ports. This document states what
is seen at each of them, fully enough to verify the block from outside. The
architecture and the command tables that it refers to are in the Betanzos-DMC
Memory Controller Specification.

A cycle is one period of ``clk`` (1.176 ns), unless the text names ``reg_clk``.
A signal "in cycle t" is its value sampled at the rising edge that ends cycle t,
and a transfer takes place in cycle t when its valid and ready are both high
then. Outputs change only after a rising edge, and inputs are sampled at rising
edges, with the delays of section 8. Active-high signals are asserted high,
``_n`` signals low.

Frame cycle c of channel k means cycle F + c, where F is the start of the
current frame of channel k. Channel 1's frames start 6 cycles after channel 0's.

Ports
=====

Clocks, resets and test
-----------------------

The clock, reset and test ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns, from the PHY
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, released synchronously inside
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 in the RTL

Requestor ports
---------------

Each requestor N (0 to 7) has the ports of the following table, on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``rqN_req_valid``
     - in
     - 1
     - a request transfer is offered
   * - ``rqN_req_ready``
     - out
     - 1
     - the port takes the transfer
   * - ``rqN_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read (first transfer of a request)
   * - ``rqN_req_addr``
     - in
     - 24
     - burst address (32-byte units), first transfer of a request
   * - ``rqN_req_tag``
     - in
     - 4
     - returned with the response, first transfer of a request
   * - ``rqN_req_data``
     - in
     - 128
     - write data: bytes 0 to 15 in the first transfer, 16 to 31 in the second
   * - ``rqN_rsp_valid``
     - out
     - 1
     - a response beat
   * - ``rqN_rsp_write``
     - out
     - 1
     - 1 for the response to a write
   * - ``rqN_rsp_tag``
     - out
     - 4
     - the request's tag
   * - ``rqN_rsp_status``
     - out
     - 2
     - 0 ok, 1 corrected, 2 uncorrectable, 3 address error
   * - ``rqN_rsp_data``
     - out
     - 128
     - read data: bytes 0 to 15 in the first beat, 16 to 31 in the second

DFI ports
---------

Each channel N (0 or 1) has the DFI 5.1 signals of the following table, on
``clk`` at a 1:1 frequency ratio.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``dfiN_cs``
     - out
     - 1
     - a command is on ``dfiN_address``
   * - ``dfiN_address``
     - out
     - 14
     - CA0 to CA6 at the rising edge of CK in [6:0] and at the falling edge
       in [13:7] (section 2.4)
   * - ``dfiN_wck_en``
     - out
     - 1
     - WCK enable
   * - ``dfiN_wck_cs``
     - out
     - 1
     - WCK chip select
   * - ``dfiN_wck_toggle``
     - out
     - 2
     - static, preamble or full-rate toggle of WCK (section 2.4)
   * - ``dfiN_wrdata_en``
     - out
     - 1
     - write data beat
   * - ``dfiN_wrdata``
     - out
     - 128
     - write data
   * - ``dfiN_wrdata_mask``
     - out
     - 16
     - bit i high masks byte i of the beat
   * - ``dfiN_rddata_en``
     - out
     - 1
     - read data expected, tphy_rdlat (4) cycles later
   * - ``dfiN_rddata``
     - in
     - 128
     - read data
   * - ``dfiN_rddata_valid``
     - in
     - 1
     - read data beat
   * - ``dfiN_init_start``
     - out
     - 1
     - asks the PHY to initialize the device
   * - ``dfiN_init_complete``
     - in
     - 1
     - the PHY and device are ready
   * - ``dfiN_phyupd_req``
     - in
     - 1
     - the PHY asks for an idle interface
   * - ``dfiN_phyupd_type``
     - in
     - 2
     - update type, not used by the controller
   * - ``dfiN_phyupd_ack``
     - out
     - 1
     - the interface is idle for the update
   * - ``dfiN_reset_n``
     - out
     - 1
     - device reset, low while the core is in reset

Command and address
-------------------

``dfiN_address`` carries the LPDDR5X CA pins as DFI 5.1 defines them at a 1:1
frequency ratio. In a cycle with ``dfiN_cs`` high it holds one command, encoded
by the truth table of the specification (section 3.10), and the device's bank
group and bank are taken from the controller's bank by the map of the
specification (section 3.9). With ``dfiN_cs`` low, ``dfiN_address`` is 0.
Besides the commands of the bundles, each channel issues a REF and the CAS
commands that synchronize and stop WCK in every maintenance period, and a
CAS-WS_FS 6 cycles before the channel's first frame, in the cycles that the
specification gives (sections 3.6 and 3.10). ``dfiN_wck_en``, ``dfiN_wck_cs``
and ``dfiN_wck_toggle`` follow the CAS commands by the WCK table of the same
section. Every column command carries auto-precharge.

Register port
-------------

The register port is on ``reg_clk``, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``csr_req``
     - in
     - 1
     - access request, held until ``csr_ack`` rises
   * - ``csr_write``
     - in
     - 1
     - 1 for a write
   * - ``csr_addr``
     - in
     - 8
     - byte address; bits [1:0] are ignored
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - the access is done; ``csr_rdata`` is valid while it is high
   * - ``csr_rdata``
     - out
     - 32
     - read data

An access is a four-phase handshake. The master raises ``csr_req`` with
``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until
``csr_ack`` is high. It then lowers ``csr_req``, and ``csr_ack`` falls after it.
A new access may start once ``csr_ack`` is low. ``csr_ack`` rises at most 8
``reg_clk`` cycles after ``csr_req``, with ``clk`` running.

Error lines
-----------

The error lines are listed in the following table. Each pulses high for one
cycle of ``clk`` per event.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Event
   * - ``err_corrected``
     - out
     - 2
     - bit k: a read on channel k returned status corrected, with its first beat
   * - ``err_uncorrectable``
     - out
     - 2
     - bit k: a read on channel k returned status uncorrectable, with its first beat
   * - ``err_parity``
     - out
     - 2
     - bit k: a lookup on channel k found a tag with bad parity, in frame cycle
       L + 3, where L is the lookup cycle (37 + 8s or 12s + 1); one pulse per
       lookup, however many of its tags are bad, and each bad tag is invalidated

Operation
=========

Start-up
--------

``dfiN_reset_n`` is low while the core is in reset, so every ``rst_n`` resets the
device and is followed by an initialization. After the core reset is released,
``dfiN_reset_n`` is high and ``dfiN_init_start`` is high until the PHY has completed
the initialization that it asks for, as in DFI 5.1. A PHY that is not initialized
keeps ``dfiN_init_complete`` low and raises it when it is done. A PHY that stayed
initialized through the reset answers ``dfiN_init_start`` by lowering
``dfiN_init_complete`` and raises it again when it is done. The controller takes
``dfiN_init_complete`` as complete only once it has seen it low at a ``clk`` edge
since the release, and ``dfiN_init_start`` falls two cycles after
``dfiN_init_complete`` rises. The controller waits for the low however long it
takes, so the block sets no limit on tinit_start, and the low must last at least
one ``clk`` cycle. No command is issued to the device before the initialization
has completed. The tag sweep takes 64 cycles. The requestor ports are not ready
before the sweep has ended. Channel 0's first frame starts 11 cycles after the
first cycle in which the sweep has ended and both initializations have completed,
and channel 1's 6 cycles after that.

Requests
--------

A read is one transfer. A write is two transfers, taken in order; the second
transfer's ``rqN_req_write``, ``rqN_req_addr`` and ``rqN_req_tag`` are ignored,
and no other request's transfer comes between them. ``rqN_req_ready`` is high only
when the port's request register is empty, so a port takes at most one transfer in
two cycles. Once ``rqN_req_valid`` is high it must stay high, with the transfer
unchanged, until it is taken.

Address bit 0 selects the channel. Each requestor has a read queue and a write
queue of ``QUEUE_DEPTH`` entries in each channel; ``QUEUE_DEPTH`` is 2 in this
revision. A request leaves the port
register for its queue once the queue has room and no request of the other kind
of the same requestor in the same channel's queues has the same address. While
a request waits in the register, ``rqN_req_ready`` stays low.

A read taken in cycle t is in its queue in cycle t + 2 if, in cycle t + 1, its
queue has room and no write of the same address is in the requestor's write
queue of that channel. Otherwise it is in its queue from the cycle after the
first cycle in which both hold. A write
whose second transfer is taken in cycle t is in its queue from cycle t + 2 at the
earliest and, if the queue had room, from cycle t + 10 at the latest.

Frames and bundles
------------------

Each channel runs frames of 96 cycles, each a read, write, idle or maintenance
frame. Bundle s of a frame (slot s, 0 to 7) serves the requestor given by
``SLOT_TABLE`` for slot s. The type of each frame is chosen in its frame cycle −4
by the rule of the specification (section 3.5), from the heads of the channel's
queues in that cycle. Bundle s takes the head of its requestor's read queue (read
frame) or write queue (write frame) in frame cycle 12s − 4; an empty queue leaves
the bundle idle. After every ``REFRESH.interval`` frames that are not maintenance
frames, four maintenance frames follow.

A bundle's DFI commands are those of the command tables of the specification
(section 3.3), with bank r or r+8 (r the requestor), row and column from the
address map. A read bundle issues its code-word RD only when the metadata cache
misses, and a PRE of the code-word bank in cycle P(s) when it hits. The DFI write data, masks and read data timing are those of the
specification (section 3.7).

Responses
---------

Every bundle with a request responds in frame cycle 55 + 8s + RDLAT of its frame
on the requestor's port. A read responds with two consecutive beats, bytes 0 to
15 first, both with ``rqN_rsp_write`` 0 and the same tag and status. A write
responds with one beat, with ``rqN_rsp_write`` 1 and ``rqN_rsp_data`` 0. There is
no response ready: a requestor takes every beat. The fixed time is the same for a
hit and a miss, so a read of slot s returns 55 + RDLAT − 4s cycles after its
bundle starts.

Read data is the data of the last write to the same address that the same port
took before the read, corrected where the status is 1. With status 2 the data is
as read from the device. With status 3 the data is 0 and nothing is written.

Registers
=========

The registers are 32 bits wide, at the byte addresses of the following table.
Addresses not listed, and bits outside the listed fields (for example
``SLOT_TABLE[31:24]``, ``TIMING[7:6]`` and ``TIMING[31:14]``, ``STATUS[31:7]``
and ``LAST_ERROR0[30:28]``), read 0 and ignore writes. Reset values are those
after ``rst_n``. ``reg_rst_n`` alone changes no register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xB0DC0001
     - identification
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - [0] channel 0 running, [1] channel 1 running, [2] tag sweep done,
       [3] commit pending, [4] ``phyupd_late`` channel 0 (sticky),
       [5] ``phyupd_late`` channel 1 (sticky), [6] last slot table write refused;
       [0] and [1] are set when the channel's first frame starts and [2] when
       the tag sweep has ended, and each is cleared only by ``rst_n``
   * - 0x08
     - ``SLOT_TABLE``
     - RW
     - 0xFAC688
     - [3s+2:3s] requestor of slot s; reset is slot s to requestor s
   * - 0x0C
     - ``TIMING``
     - RW
     - 0x0918
     - [5:0] ``rdlat`` (12 to 40), [13:8] ``wrlat`` (2 to 24)
   * - 0x10
     - ``REFRESH``
     - RW
     - 30
     - [4:0] ``interval``, frames between maintenance periods (1 to 30); 13 or
       less while the device can be above 85 C, 10 or less if PHY updates can
       hold the frames then; a write outside 1 to 30 is ignored
   * - 0x14
     - ``READ_LATENCY``
     - RO
     - 79
     - [7:0] cycles from the start of a slot 0 bundle to its first response beat,
       55 + ``rdlat`` of the active setting; slot s is 4s less
   * - 0x18
     - ``INJECT``
     - RW
     - 0
     - [0] channel 0, [1] channel 1: invert the parity bit of the next tag written
       by a fill; each bit clears when used
   * - 0x20
     - ``CE_COUNT``
     - RW
     - 0
     - [15:0] channel 0, [31:16] channel 1: corrected reads, saturating; any write
       clears both
   * - 0x24
     - ``UE_COUNT``
     - RW
     - 0
     - as ``CE_COUNT``, for uncorrectable reads
   * - 0x28
     - ``PARITY_COUNT``
     - RW
     - 0
     - as ``CE_COUNT``, one count for each ``err_parity`` pulse
   * - 0x30
     - ``LAST_ERROR0``
     - RO
     - 0
     - channel 0's last corrected or uncorrectable read: [23:0] address,
       [26:24] requestor, [27] 1 if uncorrectable, [31] valid
   * - 0x34
     - ``LAST_ERROR1``
     - RO
     - 0
     - as ``LAST_ERROR0``, for channel 1

A write to ``SLOT_TABLE`` is refused if its eight fields are not a permutation
of 0 to 7, or if the requestors of slots s and s+1 have the same lowest bit for
any s from 0 to 6. The table then stays, and ``STATUS[6]`` is set until the next
accepted write.
An accepted ``SLOT_TABLE`` write and every ``TIMING`` write with both fields in
range are held pending and committed by each channel as the specification
(section 3.8) states; ``STATUS[3]`` is high until both channels have committed.
A ``TIMING`` write with a field out of range is ignored. Reads of ``SLOT_TABLE``
and ``TIMING`` return the last accepted value, and ``READ_LATENCY`` the value
that channel 0 has committed. ``REFRESH`` is not held pending: both channels take
it in the same cycle of every frame, and it applies from the next frame choice
(specification, section 3.6). When a counter and a clearing write meet in one cycle, the
write wins.

Where requests meet
===================

The outcome, or that the order is free, wherever requests meet on one address or
resource, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Meeting
     - Outcome
   * - Requestors on one channel
     - Bundle order is the slot order of the committed ``SLOT_TABLE``; a requestor
       never takes another's slot, and an idle slot is not given to another.
   * - Reads and writes on one channel
     - Frame types alternate while both kinds wait (specification, section 3.5);
       the order between a requestor's reads and its writes to different
       addresses is free.
   * - One requestor, one address, write then read
     - The read returns the written data: the read is held in the port register
       until the write has left the queue, and the write's DRAM commands and cache
       update come first.
   * - One requestor, one address, read then write
     - The read returns the data from before the write, by the same rule.
   * - One requestor, one address, same kind
     - In the order taken (one queue).
   * - One requestor, two channels
     - Independent; the two responses of one frame are 6 cycles apart, each
       channel's in its own order.
   * - Cache set, replacement
     - A read miss takes the LRU way unless it is pending, else the other
       non-pending way, else allocates nothing; not visible at the ports except
       through the DFI code-word RDs.
   * - Cache set, pending fill and a later lookup
     - A read of a pending line fetches its own code word; a write to it
       invalidates the line and cancels the fill.
   * - Write-data buffer write port
     - One beat a cycle, round-robin over the requestors; order among
       requestors is free within the bound of section 3.2.
   * - Register write in traffic
     - ``SLOT_TABLE`` and ``TIMING`` commit at a frame start after one idle frame in
       each channel; no bundle uses two settings, and responses before the commit
       keep the old latency.
   * - Register reads of counters while errors occur
     - A read returns the count before or after a concurrent event; the order is
       free.
   * - ``rst_n`` alone in traffic
     - All requests in flight are dropped without response; ports go not ready
       with the falling edge of ``rst_n``; an access on the register port is lost.
   * - ``reg_rst_n`` alone in traffic
     - Requestor traffic is undisturbed; an access on the register port is lost
       and a new one starts after ``csr_req`` has been low.
   * - Register access raised during a reset
     - Resets of both domains that overlap count as one reset, from the first
       assertion to the last release; so does a reset that begins before the
       first ``reg_clk`` edge after the register side's crossing reset has
       ended. An access whose ``csr_req`` is high at every ``reg_clk`` edge since
       the reset began is lost. One whose ``csr_req`` was low at such an edge and
       rose before the last release is performed once after it, and its
       ``csr_req`` must stay high until ``csr_ack``. A master that lowers ``csr_req`` before ``csr_ack`` can be
       given that access's acknowledge and data as the answer to its next
       access.
   * - Reset released, access in the first cycle
     - A requestor transfer is not taken before the sweep ends; a register access
       whose ``csr_req`` rises in the first ``reg_clk`` cycle after release is
       performed once.

Port timing
===========

The port budgets of the functional mode are given in the following table, from
the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``rqN_``
     - 645 ps
     - 645 ps
     - ``clk``
   * - ``dfiN_``
     - 470 ps
     - 470 ps
     - ``clk``
   * - ``err_``
     - none
     - 590 ps
     - ``clk``
   * - ``csr_``
     - 5 ns
     - 5 ns
     - ``reg_clk``
