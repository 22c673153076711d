==========================================
Betanzos-DMC Memory Controller Specification
==========================================

.. sectnum::

Overview
========

Betanzos-DMC is a two-channel LPDDR5X-6800 memory controller with fixed-latency
inline SEC-DED ECC. It serves eight requestors of the SoC interconnect on one
x32 LPDDR5X device that is run as two x16 channels. The device has no sideband
ECC bits, so the check bytes of every 32-byte burst are stored in a reserved
code-word region of the same device and are cached on chip in a metadata cache.

Each channel runs a fixed time-division frame of eight 12-cycle bundles, one per
requestor. A bundle opens the data row and a row of the code-word region in the
partner bank, moves one 32-byte burst, and makes one column access for its code
word. Every read returns a fixed number of cycles after its bundle starts, hit or
miss, so the latency of every requestor can be bounded. The level is hardened
flat in ASAP7 as ``betanzos_dmc`` with the core clock at 850 MHz (1.176 ns).

The ports and registers, and the outcome wherever requests meet, are specified in
the Betanzos-DMC Interface Specification. This document holds the architecture,
the command schedule and its proof, the pipelines, the memories, clocks, resets,
test, floorplan and budgets.

Requirements
------------

The requirements are numbered as follows, and the rest of this document and the
testbench refer to these identifiers.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ID
     - Requirement
   * - REQ-01
     - Eight requestor ports, valid/ready, 128-bit data, on the core clock.
   * - REQ-02
     - Two x16 LPDDR5X-6800 channels, each with a DFI 5.1 port of 128 bits of
       read and 128 bits of write data per cycle.
   * - REQ-03
     - Each channel runs a frame of eight 12-cycle bundles, one per requestor.
   * - REQ-04
     - A bundle opens the data row and a code-word row in the partner bank,
       moves one 32-byte burst and makes one column access for its code word.
   * - REQ-05
     - A write bundle writes the burst's four check bytes by a masked write.
   * - REQ-06
     - A read bundle fetches the 32-byte code-word line only on a metadata cache miss.
   * - REQ-07
     - A read returns a fixed number of cycles after its bundle starts, hit or miss.
   * - REQ-08
     - Each channel completes one 32-byte access per bundle, so the block moves
       64 bytes every 12 cycles (bench figure ``bytes_per_kcycle`` at least 5333).
   * - REQ-09
     - Corrected data reaches the port within 4 cycles of the last DFI read beat
       (data or code word).
   * - REQ-10
     - (72,64) SEC-DED on every 64-bit word, two encoders and two decoders a channel.
   * - REQ-11
     - A two-way metadata cache a channel, updated by read-modify-write on every write.
   * - REQ-12
     - Slot table, DRAM timings, error counters and last error address behind a
       request/acknowledge register port on its own clock.
   * - REQ-13
     - Twelve SRAMs, six a channel, in the sizes of section 9.
   * - REQ-14
     - Core clock 850 MHz from the PHY, register clock 100 MHz asynchronous to it,
       scan shift 100 MHz.
   * - REQ-15
     - Uncertainty 35 ps setup and 10 ps hold; input and output delays of DFI
       470 ps, requestor ports 645 ps, error lines 590 ps, register port 5 ns.
   * - REQ-16
     - At most 25% of the cells are SLVT.
   * - REQ-17
     - Outline 1.5 times as wide as tall at 50% utilization at RTL freeze; pins and
       keep-out as section 10.
   * - REQ-18
     - Signals on M1 to M7; static IR drop within 3% per rail.
   * - REQ-19
     - A reset of either clock domain alone has the effect of section 7.3, and no port
       accepts a transfer while the logic behind it is in reset.
   * - REQ-20
     - About 50,000 cells, set by ``QUEUE_DEPTH`` between 2 and 6.
   * - REQ-21
     - A narrowed revision at 55% utilization, with the netlist equivalent to the
       frozen RTL and north and south pins at their coordinates.

Architecture
============

Block diagram
-------------

The block contains two channels and shared logic. Each channel has five units,
listed in the following table, which also gives the module that holds each unit.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Unit
     - Module
     - Contents
   * - Requestor front end
     - ``dmc_frontend``
     - Read and write queues of ``QUEUE_DEPTH`` entries for each requestor,
       the write-data buffer's write port, bundle selection
   * - Bundle scheduler
     - ``dmc_scheduler``
     - Frame counter, frame type choice, command tables, bank and row fields,
       DFI command encoding, refresh and PHY update, commit of new settings
   * - Write path
     - ``dmc_write_path``
     - Write-data buffer (two ``fakeregfile_128x64``), two (72,64) encoders,
       DFI write data and masks
   * - Read path
     - ``dmc_read_path``
     - DFI read capture, check-byte queue, two decoders, correction, status
   * - Metadata cache
     - ``dmc_metadata_cache``
     - Two way macros (``fakeram7_64x256``), two tag macros (``fakeram7_64x21``),
       LRU and pending bits, fill buffer, tag sweep

The shared logic is ``dmc_channel_select`` (port registers and channel select),
``dmc_read_return`` (the response muxes and port output registers) and
``dmc_csr`` (the register port crossing and register file). The top level
``betanzos_dmc`` holds two ``dmc_channel`` instances and the shared logic.
SRAMs, clock gates and synchronizers sit behind wrappers (section 9 and 8).

Address map
-----------

A request carries a 24-bit burst address (``rqN_req_addr``), in units of 32 bytes,
inside the requestor's own space. Requestor r owns banks r and r+8 of both
channels. The fields are shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - [0]
     - channel
     - 0 selects channel 0, 1 channel 1, so consecutive bursts alternate channels
   * - [6:1]
     - column
     - burst column C, 0 to 63, in a 2 KB row
   * - [7]
     - half
     - data bank r (0) or r+8 (1)
   * - [23:8]
     - row
     - data row R, 0 to 57343; rows 57344 and up are the code-word region

An address whose row is 57344 or above is an address error (section 4.5).

The check bytes of the burst at data bank b, row R and column C are bytes
4k to 4k+3 of the code-word line at bank b XOR 8, row 57344 + R/8 (integer
division) and column 8·(R mod 8) + C/8, where k = C mod 8. The code-word region
takes the top eighth of each bank, 8,192 rows, of which 7,168 are used.

Command schedule
================

Device timing
-------------

At 6,800 MT/s the device runs in bank-group mode: four bank groups of four
banks, BL16 bursts, and separate column and write-to-read spacing inside one
bank group (``_L``) and between groups (``_S``). The schedule is built for the
device timing in the following table, in cycles of the 1.176 ns core clock,
rounded up. The values are taken from JESD209-5C, Low Power Double Data Rate 5
(LPDDR5/5X), section 7 (AC timing), for 16 Gb per channel at 6400 to 6800 MT/s.
The bank-group values (tCCD_L, tCCD_S, tWTR_L, tWTR_S, BL/n_max) were entered
without the standard's text at hand; where a value was uncertain the larger one
was taken, and the whole table must be checked against the device's data sheet
before a device is chosen (design review record, DR-20).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Parameter
     - Value
     - Cycles
     - Note
   * - tRCD
     - 18 ns
     - 16
     - ACT-2 to column command
   * - tRPpb
     - 18 ns
     - 16
     - precharge to ACT
   * - tRAS
     - 42 ns
     - 36
     - ACT to precharge
   * - tRRD
     - 5 ns
     - 5
     - ACT to ACT, other bank, any bank group
   * - tFAW
     - 20 ns
     - 18
     - four activations
   * - tWR
     - 34 ns
     - 29
     - end of write data to precharge
   * - tRTP
     - 7.5 ns
     - 7
     - read to precharge
   * - tCCD_S
     - BL/n_min
     - 2
     - column to column, other bank group
   * - tCCD_L
     - BL/n_max
     - 4
     - column to column, same bank group
   * - tWTR_S
     - 6.25 ns
     - 6
     - end of write data to read, other bank group
   * - tWTR_L
     - 12 ns
     - 11
     - end of write data to read, same bank group
   * - tRFCab
     - 280 ns
     - 239
     - all-bank refresh
   * - tREFI
     - 3.906 us
     - 3321
     - average refresh interval
   * - tAAD
     - 8 nCK
     - 8
     - ACT-1 to ACT-2, at most
   * - RL, WL
     - 20, 9 nCK
     - 20, 9
     - read and write latency
   * - BL/n_min, BL/n_max
     - BL16
     - 2, 4
     - a burst holds the data bus for 2 cycles; the end of a burst in the
       rules below is counted at BL/n_max

Every column command carries auto-precharge. A read's precharge starts at
max(column + BL/n_max + tRTP, ACT + tRAS), a write's at
max(column + WL + BL/n_max + tWR, ACT + tRAS), and the bank may be activated
tRPpb later. Column commands are at least tCCD_S apart, and tCCD_L apart inside
one bank group. A write follows a read column by at least
RL + BL/n_max − WL + 3 = 18 cycles, and a read follows a write column by at least
WL + BL/n_max + tWTR_L = 24 cycles in the same bank group and
WL + BL/n_max + tWTR_S = 19 cycles in another. The command tables of section
3.3 also meet the longer core timings of the device above 85 C (section 3.6).

Frames and frame types
----------------------

Each channel runs frames of 96 cycles. Bundle s (slot s, 0 to 7) of a frame
starts at frame cycle 12s and serves the requestor that the slot table gives
for slot s. Channel 1 runs 6 cycles behind channel 0.

Every frame has one type, which all its bundles share:

* a read frame, in which each bundle reads one burst or is idle,
* a write frame, in which each bundle writes one burst or is idle,
* an idle frame, with no bundle, or
* a maintenance frame (section 3.6).

One command table for all read and write mixes in a frame cannot be built for
this device: the activations of eight write bundles would have to fit between
the write recovery of the previous frame and a 30-cycle write column window,
which tFAW does not allow (design review record, DR-14). Frames of one
direction remove the turnaround from inside the frame, and a frame type is
chosen for each frame by the rule of section 3.5.

Command tables
--------------

Both frame types place their activations on one grid. Activation a(j), for
j = 0 to 15, is at frame cycle 6j, so consecutive ACT-2 commands are 6 cycles
apart inside every frame and across every frame boundary, which meets tRRD at
its derated value. Each ACT-1 comes two cycles before its ACT-2. Slot s
activates in cycles 12s and 12s + 6.

The commands of slot s in a read frame are given in the following table, in
frame cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Command
     - Cycle
     - Bank
   * - ACT-1, ACT-2
     - 12s − 2, 12s
     - code-word bank
   * - ACT-1, ACT-2
     - 12s + 4, 12s + 6
     - data bank
   * - RD (code word)
     - 49 + 8s, on a cache miss
     - code-word bank
   * - PRE
     - P(s), on a cache hit
     - code-word bank
   * - RD (data)
     - 51 + 8s
     - data bank

The code word is read before the data, so the data beat is always the last DFI
read beat of a bundle (DR-03). On a hit the code-word bank is closed by a
precharge instead of the code-word RD. The hit is known in cycle 39 + 8s
(section 5.2). P(s) for slots 0 to 7 is 50, 62, 68, 74, 86, 98, 110 and 122.
Each lies after the code-word RD's own cycle, in an even cycle that no other
command takes, and meets tRAS at its derated value. The precharges of slots 5 to 7 and
the read columns of slots 6 and 7 fall into the next frame.

The commands of slot s in a write frame are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Command
     - Cycle
     - Bank
   * - ACT-1, ACT-2
     - 12s − 2, 12s
     - data bank
   * - ACT-1, ACT-2
     - 12s + 4, 12s + 6
     - code-word bank
   * - MWR
     - 12s + 29
     - code-word bank
   * - WR
     - 12s + 35
     - data bank

The MWR comes before the WR, so that the check bytes of slot s leave the
check-byte store (section 4.2) before slot s + 4 encodes into the same entry, at
every WRLAT up to 24. The columns of slots 6 and 7 fall into the next frame.

An idle bundle issues none of its commands. A bundle with an address error
(section 4.5) is idle on the DFI but still responds.

Release 1.0.1 placed the read activations 5 cycles apart and a read column
every 2 cycles from cycle 64. Those tables break tRRD, tRAS before a hit's
precharge and the bank readiness of write slot 7 by one cycle each at the
derated values (DR-21). With activations 6 cycles apart, the sixteen activations
fill the frame. A read window with a column every 2 cycles would then have to
start after tRCD of slot 7's data bank (cycle 107) and also end early enough for
the banks of slot 0 to be ready for the next frame, which cannot both hold. The
read columns are therefore spread to one bundle every 8 cycles, which keeps
every read lookup on the port schedule of section 5.2. The write columns follow
the last read column by the read-to-write turnaround, and the refresh follows
the write recovery of slot 7 (section 3.6).

Proof of the tables
-------------------

The tables hold every rule of section 3.1 for each of the four pairs of
consecutive frame types (read then read, read then write, write then read,
write then write), because a bundle's commands end before the second frame
after its own. ``scripts/schedule_check.py`` checks the rules for all four pairs:
one command per cycle, tAAD, tRCD, tRRD and tFAW over both frames; column
spacing by tCCD_S, and by tCCD_L wherever two columns can be in one bank group
under the bank map and slot table rule of section 3.9; the read-to-write
turnaround; the write-to-read turnaround by tWTR_L wherever a group can be
shared and tWTR_S elsewhere; for each slot, that both banks are ready before the
slot's next activation and that tRC holds; and that the maintenance period's
CAS-WS_OFF and REF (section 3.10) meet no late command of the frame before and
come after its last data. ``make schedule`` runs it with the values of section
3.1 and with the derated values of section 3.6, and both must print ``SCHEDULE
PASS`` with the tightest margins of the column and bank rules. It also runs it on
a table with one rule broken for each of tCCD_S, tCCD_L (two read columns of one
requestor parity 2 cycles apart), the read-to-write turnaround, tWTR_L, bank
readiness and the CAS-WS_OFF cycle, and on a table whose masked write shares a
cycle with another command, and each of those fails on its rule. The tables of
release 1.0.1 must pass the values of section 3.1 and fail the derated values
on exactly tRRD, tRAS before a hit's precharge and bank readiness. tPPD (2 cycles) is checked
between the precharges of hits. A bank takes at most one column a frame, so
same-bank column rules such as tCCDMW (16 cycles) hold by 96 cycles and are not
checked. tRRD and tFAW are counted from ACT-2, as the device model counts them; the
ACT-1 commands are also 6 cycles apart. The tightest margins at both sets of
values, and those of release 1.0.1 at the normal values, are given in the
following table (runs/schedule_check.txt and runs/schedule_check_derated.txt).

.. list-table::
   :header-rows: 1
   :widths: 31 33 12 12 12

   * - Rule
     - Worst case
     - Normal
     - Derated
     - Release 1.0.1
   * - Bank ready before the next activation (tWR + tRPpb)
     - write frame then read frame, every slot
     - 3
     - 2
     - 0 (slot 7)
   * - Banks ready for REF (cycle 84)
     - write slot 7, first maintenance frame
     - 3
     - 2
     - 1
   * - Read to write turnaround (18 cycles)
     - read frame then write frame, RD at 107, MWR at 125
     - 0
     - 0
     - 3
   * - Write to read turnaround (tWTR_L, 24 cycles)
     - write frame then read frame, WR at 119, RD at 145
     - 2
     - 2
     - 27
   * - tCCD_S
     - the two read columns of a bundle
     - 0
     - 0
     - 0
   * - tCCD_L
     - write frame then write frame, WR at 119, MWR at 125
     - 2
     - 2
     - 2
   * - tPPD
     - hit precharges at 62 and 68
     - 4
     - 4
     - 0
   * - tRRD
     - every activation
     - 1
     - 0
     - 0
   * - tFAW
     - a(0) to a(4)
     - 6
     - 6
     - 2
   * - tRCD
     - read frame slot 7, data
     - 1
     - 0
     - 1
   * - tRAS before the PRE of a hit
     - read frame slot 3
     - 2
     - 0
     - 1
   * - tRC
     - read frame then read frame, slot 0
     - 38
     - 35
     - 25
   * - tRFCab
     - maintenance period
     - 61
     - 61
     - 73

The bank readiness of write slot 7 at normal timing, with no margin in release
1.0.1 (DR-20), now has 3 cycles. The read-to-write turnaround and tCCD_S have no
margin at either set of values, and tRRD, tRCD and tRAS before a hit's
precharge have none at the derated values.

Under these rules a single table for every mix of read and write bundles is
still impossible: it needs 32 activations a frame at least tRRD apart, 155
cycles against 96, which the script prints as the check of DR-14; bank-group
mode adds rules and relaxes none.

Every bank pair is used by at most one bundle a frame, and a bundle's banks are
ready at most 82 cycles into the next frame (write frame, slot 7, at the derated
values), so every bank is free within one frame of its bundle.

Frame type choice
-----------------

The type of frame f is chosen in frame cycle −4 (the fourth cycle before the
frame starts), from the state of the channel's queues in that cycle, in this
order:

#. the refresh count has reached the interval (section 3.6): maintenance;
#. a commit round is open and the channel has not yet committed it (section
   3.8): idle;
#. a read and a write are waiting in any queues of the channel: the opposite of
   the type of the last read or write frame (read, if there was none);
#. only reads are waiting: read; only writes are waiting: write;
#. nothing is waiting: idle.

A request is waiting when it is at the head of its queue. A read frame takes, for
each slot, the head of the read queue of the slot's requestor, and a write frame
the head of its write queue. The request is taken in cycle 12s − 4 of either
frame type (slot 0 in cycle 92 of the frame before), and a bundle whose queue is
empty then is idle.
With reads and writes waiting, each requestor therefore gets a read and a write
bundle every two frames on each channel, and a head waits at most one frame for
a frame of its type, plus maintenance and commit frames.

Refresh and PHY update
----------------------

After every ``REFRESH.interval`` frames that are not maintenance frames (30 by
default), the channel runs a maintenance period of four frames (384 cycles).
In its cycle 84, when the last bank of the previous frame is ready, the
scheduler issues an all-bank refresh (REF). The next activation is at cycle
382 at the earliest (ACT-1 of the next frame), after tRFCab. The refresh interval
is 34 frames, 3,264 cycles or 3.84 us, below tREFI. Refresh takes 4 of every 34
frames (11.8%) of each channel. The rate of REQ-08 is that of read and write
frames, as the bench figure ``bytes_per_kcycle`` measures it; over whole refresh
intervals the block moves 30/34 of it, 4,706 bytes per thousand cycles.

PHY update requests are served in maintenance periods. The DFI carries no
command from cycle 85 to cycle 377 of the period, and WCK is stopped then
(section 3.10). The CAS-WS_FS in cycle 378 comes after the hold check. When
``dfiN_phyupd_req`` is high between cycle 85 and the hold check (cycle 374 of
channel 0, 368 of channel 1), ``dfiN_phyupd_ack`` is asserted in the next cycle
and stays high until the request falls. A request that rises after the hold
check is acknowledged in the next maintenance period, because nothing would hold
the frames for it.

If a request of either channel is still high at the hold check, both channels
hold their frames, and the channel whose request was late sets its sticky status
bit ``phyupd_late``. The hold lasts while a request that was high at the check
stays high. Cycle 374 of channel 0 (368 of channel 1) is repeated in every cycle
after the check up to and including the cycle in which the last of those
requests is first low, and cycle 375 (369) follows. A request that rises during
the hold does not lengthen it. Holding both channels keeps channel 1 exactly 6
cycles behind channel 0. A PHY used with this block must give tphyupd_resp of
at least 36 frames (3,456 cycles) and end each update within 300 cycles. A hold
of 300 cycles stretches one refresh interval to 3,564 cycles (4.19 us), which
the device takes as one postponed refresh at or below 85 C.

Above 85 C the device must be refreshed twice as often, and its tRCD, tRPpb,
tRAS and tRRD each grow by 1.875 ns, which gives 17, 17, 38 and 6 cycles and a
tREFI of 1,660 cycles. These derated values were entered without the device's
data sheet at hand, as were the values of DR-20. The command tables meet them
(section 3.4), so one set of tables serves every temperature and only the
refresh rate changes. While the device can be above 85 C, ``REFRESH.interval``
must be 13 or less, and 10 or less when a PHY update can hold the frames, so
that every refresh interval stays within 1,660 cycles. The sustained rate at
each setting is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - ``REFRESH.interval``
     - Refresh interval
     - Refresh share
     - Bytes per thousand cycles
   * - 30 (reset)
     - 3,264 cycles (3.84 us)
     - 11.8%
     - 4,706
   * - 13
     - 1,632 cycles (1.92 us), 1,932 with a hold
     - 23.5%
     - 4,078
   * - 10
     - 1,344 cycles (1.58 us), 1,644 with a hold
     - 28.6%
     - 3,810

The scheduler takes ``REFRESH.interval`` in frame cycle 6 of channel 0 (cycle 0
of channel 1), the same absolute cycle, in every frame. A value that reaches the
core clock domain is used from the first frame choice after that cycle, which
is at most one frame and 92 cycles later. A maintenance period starts at the
first choice at which the count of frames since the last period has reached the
value in use. When the field is lowered from 30 to 13 and the new value is in
use before the count reaches 13, the next refresh comes 17 frames after the last
one (1,632 cycles, 1,932 with a hold), and when it is lowered to 10 before the
count reaches 10, 14 frames after (1,344 cycles, 1,644 with a hold). Otherwise
maintenance starts with the first frame after the value is in use, and the
refresh comes at most 2 frames and 84 cycles after the write reaches the core
clock. The interval that ends then can be up to 34 frames long, longer than
1,660 cycles but within the tREFI of the device at or below 85 C. A raised value
lengthens the running interval in the same way. ``REFRESH.interval`` must
therefore be lowered before the device passes 85 C and raised only after it is
back below. A reset of the core clock domain returns the field to 30, so after
such a reset software writes it again before channel 0's first frame starts,
while ``STATUS[0]`` is still 0.

The default of 30 leaves room for a hold now and then: each hold of 300
cycles makes its interval 243 cycles longer than tREFI, which the device takes
as a postponed refresh, and the device allows only a bounded number of
refreshes to be postponed. A PHY that can hold the frames in consecutive
maintenance periods needs ``REFRESH.interval`` of 27 or less at or below 85 C.

The block issues no mode register read, so it never sees the device's
temperature (MR4). The integrator must take it from outside the block: from the
PHY, if the PHY reads MR4 in its own update or training sequences and reports
it to the SoC, from a temperature sensor beside the device on the board or in
the package, or from the SoC's own junction sensor with a thermal model that
bounds the device's temperature above the SoC's. Software then lowers the field
at a threshold below 85 C that covers the sensor's error and the time between
readings, and raises it again with hysteresis. A system that cannot bound the
device's temperature runs at 13 or 10 at all times, at the rates in the table.

DFI read and write timing
-------------------------

Write data for a WR or MWR at cycle t is driven with ``dfiN_wrdata_en`` in cycles
t + WRLAT and t + WRLAT + 1, where WRLAT is ``TIMING.wrlat`` (tphy_wrlat, default
9). Read data for an RD at cycle t is expected with ``dfiN_rddata_valid`` in
cycles t + RDLAT and t + RDLAT + 1, where RDLAT is ``TIMING.rdlat`` (default 24,
the device's RL of 20 and a PHY delay of 4). ``dfiN_rddata_en`` is asserted in
cycles t + RDLAT − 4 and t + RDLAT − 3 (trddata_en = RDLAT − 4, tphy_rdlat = 4).
Read data is sampled in the expected cycles. A beat whose ``dfiN_rddata_valid``
is low gives the bundle an uncorrectable status.

Commit of new settings
----------------------

A write to ``SLOT_TABLE`` or ``TIMING`` is held as pending. In frame cycle 84 of
channel 0 (cycle 78 of channel 1) the register file opens a commit round for
both channels in the same cycle: it copies the pending values, which the round
keeps until both channels have committed them. A write during a round waits for
the next round. Each channel then runs idle frames, and takes the round's values
in frame cycle 90 of an idle or maintenance frame, for use from the next frame.
The common round keeps both channels on the same settings, because a channel on
old values beside one on new values can answer one requestor in the same cycle
(DR-22). No bundle runs in that frame, and every bundle of the frames before has ended by its cycle 90. A read's data
has returned and a write's data has left the DFI by then (the longest bundle
ends at frame cycle 152 of its own frame with RDLAT at its maximum of 40), so no
bundle straddles two settings (DR-05, DR-06). Maintenance frames count as idle
frames. A second write before the commit replaces the pending value.
``STATUS[3]`` (commit pending) covers a longer span, from the accepted write
until both channels have committed. ``REFRESH.interval`` is not held pending,
and section 3.6 gives when it applies.

Bank groups
-----------

The channel's 16 banks are numbered as in section 2.2: requestor r owns banks r
and r+8. Bank b is addressed on the device as bank group BG = {b[3], b[0]} and
bank BA = b[2:1]. A requestor's two banks are therefore in two different bank
groups, and two requestors of different parity share no bank group.

The only columns less than tCCD_L apart in the tables of section 3.3 are the two
read columns of one bundle, 2 cycles apart, which differ in b[3]. Read columns
of adjacent slots are 6 cycles apart, and so are all write columns. The tables
therefore need no rule on the slot table for bank groups.

A ``SLOT_TABLE`` write is still accepted only if it is a permutation of 0 to 7
and the requestors of slots s and s+1 differ in their lowest bit for s = 0 to 6
(Interface Specification, section 4). The rule was needed by the read window of
release 1.0.1, in which a column came every 2 cycles. It is kept, so that the
register accepts and refuses exactly the tables that it did in that release.
The reset table (slot s serves requestor s) alternates, and every requestor can
still take any slot.

DFI command encoding
--------------------

The scheduler drives the LPDDR5X command and address pins through the DFI as
DFI 5.1 defines them for LPDDR5 at a DFI-to-CK ratio of 1:1: in a cycle with
``dfiN_cs`` high, ``dfiN_address[6:0]`` are CA0 to CA6 at the rising edge of CK
and ``dfiN_address[13:7]`` are CA0 to CA6 at the falling edge. With ``dfiN_cs``
low the command is DES and ``dfiN_address`` is 0. Each command takes one cycle.
The encoding is formed from the planned command ahead of the DFI output
register, so every DFI output stays a register output.

The scheduler issues the commands in the following table. H is 1, L is 0,
BA0 to BA3 are the device's BA0, BA1, BG0 and BG1 of section 3.9, R is the row,
C the burst column (6 bits), and AP = 1 (auto-precharge) on every column command.
The truth table was entered without the standard's text at hand, like the
bank-group values of section 3.1, and is checked only against the testbench's
device model, which decodes the pins by the same table (DR-20).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Command
     - Rising edge CA0 .. CA6
     - Falling edge CA0 .. CA6
   * - ACT-1
     - H H H R14 R15 R16 R17
     - BA0 BA1 BA2 BA3 R11 R12 R13
   * - ACT-2
     - H H L R7 R8 R9 R10
     - R0 R1 R2 R3 R4 R5 R6
   * - RD16
     - H L L C0 C3 C4 C5
     - BA0 BA1 BA2 BA3 C1 C2 AP
   * - WR16
     - L H H C0 C3 C4 C5
     - BA0 BA1 BA2 BA3 C1 C2 AP
   * - MWR
     - L H L C0 C3 C4 C5
     - BA0 BA1 BA2 BA3 C1 C2 AP
   * - CAS
     - L L H WS_WR WS_RD WS_FS WS_OFF
     - L L L L L L L
   * - PRE (one bank)
     - L L L H H H H
     - BA0 BA1 BA2 BA3 L L L
   * - REF (all banks)
     - L L L H H H L
     - L L L L L L H

Rows are 16 bits wide here, so R16 and R17 are L. The device model fails a
bench run on any other pin pattern with ``dfiN_cs`` high, and on a command that
the schedule does not expect in that cycle.

WCK is run always on (WCK_ON in the device's mode registers, set by the PHY's
initialization together with bank-group mode, RL and WL). The scheduler
synchronizes it with CAS-WS_FS (WS_FS = H, the other WS bits L) 6 cycles before
the channel's first frame, and again in frame cycle 90 of the last frame of every
maintenance period, 35 or more cycles before the first column of the next frame.
It stops WCK with CAS-WS_OFF (WS_OFF = H) in cycle 83 of the
first maintenance frame, after the last data of the frames before and ahead of
the refresh, so that a PHY update finds WCK stopped. The DFI 5.1 WCK controls
follow the CAS commands, with the device's WCK timing in whole cycles of CK at
4:1 (tWCKENL_FS 1, tWCKPRE_static 2, tWCKPRE_toggle_FS 4, entered like the
values of section 3.1 and checked by DR-20). The following table gives them for
a CAS-WS_FS in cycle t and a CAS-WS_OFF in cycle u.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cycles
     - ``dfiN_wck_en``, ``dfiN_wck_cs``
     - ``dfiN_wck_toggle``
     - WCK
   * - before t, and after u + 2
     - 0
     - 2'b00
     - stopped
   * - t to t + 2
     - 1
     - 2'b00 (static)
     - tWCKENL_FS and tWCKPRE_static
   * - t + 3 to t + 6
     - 1
     - 2'b10 (preamble toggle)
     - tWCKPRE_toggle_FS
   * - t + 7 to u
     - 1
     - 2'b11 (full-rate toggle)
     - running
   * - u + 1 to u + 2
     - 1
     - 2'b00 (static)
     - stopping

The first column after a CAS-WS_FS comes 35 cycles or more after it, and WCK
runs at full rate from t + 7. All three are registered outputs like the rest of the DFI.

Datapaths
=========

SEC-DED code
------------

Each 64-bit word d[63:0] has one check byte c[7:0] of an extended Hamming code.
Data bit i goes to code position p(i), the i-th position from 3 upward that is
not a power of two (3, 5, 6, 7, 9, ..., 71). Check bit c[k], k = 0 to 6, is the
XOR of the data bits whose position has bit k set. Check bit c[7] is the XOR of
all 64 data bits and c[6:0].

On a read the syndrome s[6:0] is the XOR of the received c[6:0] with c[6:0]
computed from the received data, and q is the XOR of all 72 received bits. The
outcome is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - q
     - s
     - Outcome
   * - 0
     - 0
     - no error
   * - 1
     - any
     - single error, corrected: the bit at position s (none when s is 0 or a
       power of two, which are check bits); status corrected
   * - 0
     - not 0
     - double error, data passed on uncorrected; status uncorrectable

A burst's four check bytes are those of words 0 to 3, where word w is bits
64w+63 to 64w of the 256-bit burst and beat 0 carries words 0 and 1. Byte
4k + w of the code-word line (section 2.2) holds the check byte of word w.

Write path
----------

A write bundle of slot s reads its burst from the write-data buffer in frame
cycles 12s + 8 and 12s + 9 (12s + 11 and 12s + 12 when WRLAT is 10 to 12 or 22 to
24, where the reads for the DFI take the buffer's read port in those cycles),
encodes both beats with the two encoders and holds
the four check bytes. The metadata cache writes them into the hit line in cycle
12s + 14. The data beats are read again from the buffer for the WR, and the MWR
drives the 32-byte code-word line with the four bytes at offset 4k and all other
bytes masked (``dfiN_wrdata_mask`` bit i high masks byte i of the beat). Check
bytes are written to DRAM on every write, hit or miss, so the cache is write-through
and an eviction needs no write-back.

Read path
---------

The read path has the four stages of the following table. D is the cycle of the
first data beat on the DFI, 51 + 8s + RDLAT in frame cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 50

   * - Stage
     - Cycle (beat 0)
     - Place
     - Work
   * - R1
     - D
     - south edge
     - DFI read data captured (470 ps input delay)
   * - R2
     - D + 1
     - channel column
     - check bytes selected from the check-byte queue, syndromes of both words
   * - R3
     - D + 2
     - channel column
     - correction, status, error event
   * - R4
     - D + 3
     - north band
     - response mux, port output register (645 ps output delay)

Beat 1 follows one cycle behind, and the first response beat is at the port in
cycle D + 4. The last DFI read beat of the bundle (data beat 1, cycle D + 1) is
therefore 4 cycles before the last response beat (REQ-09).

Each channel has a check-byte queue of eight entries, one per slot, because up
to eight read bundles are in flight between their lookups and R2 (DR-02 and the
second review's case 1). Entry s is written with the four bytes of the hit way in
cycle 39 + 8s (hit) or from the code-word beat in cycle 50 + 8s + RDLAT (miss),
and read in R2. The next write of entry s is at least 96 cycles later.

Read latency
------------

The first response beat of slot s is at frame cycle 55 + 8s + RDLAT, which is
55 + RDLAT − 4s cycles after the bundle starts (79 − 4s at the default RDLAT).
A write bundle responds at the same frame cycle with one beat. The register
``READ_LATENCY`` reports 55 + RDLAT for slot 0. In release 1.0.1 the latency was
70 + RDLAT − 8s, so slot 0 now returns 15 cycles earlier and slot 7 13 cycles
later, and the longest latency of any slot is 15 cycles shorter.

Response status
---------------

The response status is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - Name
     - Meaning
   * - 0
     - ok
     - no error
   * - 1
     - corrected
     - a single error was corrected in at least one word, none uncorrectable
   * - 2
     - uncorrectable
     - a double error in any word, or a missing DFI read beat
   * - 3
     - address error
     - row 57344 or above; nothing was read or written

Metadata cache
==============

Organization
------------

Each channel's cache has two ways of 64 lines. A line is one 32-byte code-word
line. The set index is the code-word column (6 bits) XOR (requestor · 8), so the
requestors of one channel spread over the sets. The tag is the requestor (3 bits),
the code-word bank's half bit and data row bits [15:3], 17 bits. Each way's tag
macro word holds the tag in [16:0], the valid bit in [17] and even parity over
[17:0] in [18]; bits [20:19] are written 0 and not read. LRU and pending bits of
each set are flip-flops.

Port schedule
-------------

The way and tag macros are single-port, so each cycle has one fixed use, by its
number modulo 4 in frame cycles of the channel:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle mod 4
     - Use
   * - 1
     - lookup: both tags and both ways read at the set (cycle 37 + 8s in a read
       frame, 12s + 1 in a write frame)
   * - 2
     - write update of the hit way (cycle 12s + 14 in a write frame)
   * - 3
     - fill of the victim way and its tag, from the fill buffer
   * - 0
     - tag sweep after reset, and invalidation of a tag with bad parity

The tag read, the two-way compare and the hit decision take the cycle after the
macro read, so the hit is known in cycle 39 + 8s, ten cycles before the
code-word RD at 49 + 8s. The lookup is placed that early so that the lookup of
slot 7 (cycle 93) stays inside its own frame, ahead of any lookup of the next
frame.

Protocol
--------

The states of a line are invalid, valid and pending, and a set also holds an LRU
bit. Each channel has eight fill trackers, one per slot, each holding the set,
way and tag of the line that the slot's read miss allocated. A line is pending
while a tracker holds it, and a pending way is never hit. The rules are:

* A read lookup that hits a valid line uses its bytes. LRU points away from it.
* A read lookup that misses allocates the LRU way if it is not pending, else the
  other way if that is not pending, marks it pending with the new tag, makes it
  the most recent, and issues the code-word RD. If both ways are pending it
  allocates nothing, and its own code-word read still serves its decode.
* A read lookup whose tag matches a pending line treats it as a miss without
  allocation and fetches its own code word.
* A fill writes the line and tag (valid) into its way and clears pending, unless
  the fill has been cancelled. A fill whose code-word read had a missing beat is
  treated like a cancelled fill.
* A write lookup that hits a valid line writes the four new check bytes into it
  (read-modify-write of the whole line) and makes it most recent. The update in
  cycle 12s + 14 writes the hit way without a new compare. A write that misses
  changes nothing in the cache.
* A write lookup whose tag matches a pending line cancels its fill, since the fill
  would bring check bytes older than the write's. The line stays pending until its
  code word arrives, and in that fill's cycle (3 modulo 4) the tag word of its way
  is written invalid, because it still holds the evicted line.
* A tag with bad parity at lookup is a miss for that way, the line is invalidated
  in the next cycle whose number is 0 modulo 4, ``err_parity`` pulses and the
  parity count increments.
* After reset the sweep invalidates all 64 sets of both ways (cycles mod 4 = 0
  and the other free slots), and the requestor ports stay not ready until it ends.

A code-word line belongs to exactly one requestor, whose lookups on a channel are
at least 60 cycles apart (a read frame followed by a write frame, slot 0). A fill
is written by cycle 54 + 8s + RDLAT of its frame, before the next read lookup of
the same slot (cycle 133 + 8s) and before the write lookup of the same slot in
the next frame (cycle 97 + 12s), for every RDLAT up to 40. The rules for a
lookup that meets a line of its own requestor still pending are kept, although
the tables no longer reach them with RDLAT in its range. The Murphi models of
section 5.4 check these rules.

Model checking
--------------

Two Murphi models are kept in ``murphi/`` and run by ``make model``. The first
models the messages (lookup, allocation, pending, fill, write update, eviction,
parity error) on one set with two ways, three lines and two slots. The second
models the bundle pipeline cycle by cycle with the check-byte queue, the fill
buffer and the port schedule. Both check that cached check bytes equal the DRAM's,
that no decode uses foreign check bytes, that no fill overwrites a newer write,
and that no state deadlocks. The runs of ``make model`` recorded in
``murphi/README.rst`` explored 1,952,414 states (messages, two slots),
426,500 (messages, three slots) and 19,865,952 (pipeline, slots 0 and 1 at their
real frame cycles of the tables of release 1.1, RDLAT 12 to 40), with no error.
The pipeline model also asserts that no write lookup finds its own slot's fill
pending, which the tables of release 1.0.1 allowed for RDLAT above 29 + 8s. The message model found two
faults in the first rules, which the rules above now cover: a write update that
met a way invalidated by a parity error in between (hence no second compare), and
a cancelled fill that left the evicted line valid with stale bytes (hence the
invalid tag word in the fill cycle). The README lists what the models leave out,
among them slots 2 to 7 in the pipeline model, maintenance and commit frames, and
the second channel.

Front end and return
====================

Port registers and channel select
---------------------------------

Each requestor port has one register stage for requests and one for responses.
A read is one transfer; a write is two, the first carrying address, tag, write
flag and bytes 0 to 15, the second bytes 16 to 31. ``rqN_req_ready`` is high only
while the request register is empty, so a port takes at most one transfer every
second cycle. Address bit 0 chooses the channel.

Queues and order
----------------

Each requestor has a read queue and a write queue of ``QUEUE_DEPTH`` entries in
each channel. A write's data goes to the write-data buffer, where requestor r owns
bursts 8r to 8r + 7 of each channel, so ``QUEUE_DEPTH`` is at most 6 and the
buffer needs no allocator. The buffer's write port takes one beat per cycle, with
round-robin arbitration over the requestors. A request leaves its port register
only when its queue has room and no entry of the other kind in the same channel's
queues of that requestor has the same address. Reads may therefore pass writes
and writes pass reads only at other addresses.

Responses
---------

``dmc_read_return`` drives each requestor's response port from the two channels.
A requestor has the same slot in both channels and channel 1 runs 6 cycles behind,
so its two responses of one frame are 6 cycles apart and never overlap.

Register port, resets and errors
================================

Register port crossing
----------------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The register file is in the core domain. The crossing carries a
request level from the ``reg_clk`` side and an acknowledge level back, each
through a two-stage synchronizer, with address, write data and read data held
stable while the level is high (qualified data). After either reset each side of
the crossing starts disarmed, and arms itself only after it has seen the other
side's level low.

Error events
------------

``err_corrected[c]`` and ``err_uncorrectable[c]`` pulse for one cycle with the
first response beat of a read on channel c whose status is corrected or
uncorrectable. ``err_parity[c]`` pulses in frame cycle L + 3 of a lookup in
frame cycle L that found a tag with bad parity. The counts and the last error
address are kept in the register file.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a
reset synchronizer in their own domain. All other flip-flops take the synchronized
reset synchronously. A flip-flop that a reset does not clear never takes a net
that falls with the pin, so a reset inside its setup window cannot leave it partly
written. Each port's ready and ``csr_ack`` are gated by the synchronizer output,
which falls with the pin, so no transfer is accepted at the first edge of a reset
(DR-08).

The crossing is reset as one unit. Each domain has a crossing reset that is
asserted asynchronously when either pin falls and released two edges of its own
clock after both pins are high. The core side's flip-flops and its write strobe
take a copy of that reset which changes only at ``clk`` edges, so a reset in the
cycle of a register write lets the write be performed whole or not at all. The
``reg_clk`` side's handshake is cleared by its crossing reset from the first
``reg_clk`` edge after a pin falls, and stays cleared until a copy of that reset
taken at ``reg_clk`` edges has ended. The held address and data are loaded only
while no access is open, and cleared by the copy, so they never change under an
access that the core side can still take. A short ``rst_n`` pulse can release the
core side before the ``reg_clk`` side has seen an edge, so each side also starts
disarmed: the core side arms once it has seen the request level low, and the
``reg_clk`` side once ``csr_req`` has been low at an edge since the reset began
and the acknowledge level is low. The level synchronizers are not reset, so that after a
reset they carry real samples of the other side. Both clocks must run when the
resets are released. The effect of a reset of one domain alone is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Core domain
     - Register domain
   * - ``rst_n`` alone
     - Queues, bundles, cache state and registers return to their reset values.
       Requests and responses in flight are dropped. DFI init and the tag sweep
       run again, and the ports are not ready until the sweep ends.
     - The crossing is cleared. An access in progress is lost and never
       acknowledged, and a new access starts only after ``csr_req`` has been low.
   * - ``reg_rst_n`` alone
     - Traffic continues and register values are kept. An access whose write
       had not been performed is not performed.
     - The crossing is cleared; ``csr_ack`` stays low until the first access after
       the reset.

Clocks and test
===============

Clocks and modes
----------------

``clk`` clocks all logic except the ``reg_clk`` side of the register port
crossing. The modes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Case analysis
   * - func
     - 1.176 ns
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - capture
     - 10 ns
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 1

Clock gates
-----------

Integrated clock gates with a test enable (``dmc_clock_gate``) are placed on the
queue entries, the write and read datapath registers and the fill buffer. In
``shift`` and ``capture`` ``test_mode`` forces them on and takes the reset
synchronizers out of the reset path (``dmc_reset_sync``).

The gates of the queue entries and of the write-data buffer's port registers are
enabled from registers and the queue pop alone, to keep the address compare and
the arbitration off the gate enables. A queue entry is loaded whenever its port
register holds a request of its kind, and the compare and the depth check decide
only whether the queue count takes the push. Entries at or beyond the count
therefore change without a push and hold no defined value. A granted write beat
is written into the buffer two cycles after its grant: the grant and the beat's
buffer address are registered first, and the data is taken from the port
register in the next cycle, which still holds it because a port register is
loaded again only in the cycle after it is emptied. The bundle that writes the
burst reads the buffer at least 11 cycles after it takes the request, so the
later write costs nothing.

Scan
----

The RTL carries ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_out`` driven low. Sixteen chains, each within one
clock domain, are stitched after placement, and no chain ends on a synchronizer's
first stage.

Memories
========

The twelve SRAMs are listed in the following table. Each sits behind a wrapper
(``dmc_sram_*``) and has its own behavioural model in ``rtl/models/``, because the
kit ships none that fits.

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 16 28

   * - Use
     - Kit cell
     - Per channel
     - Size (um)
     - Organization
   * - Write-data buffer
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.60
     - 64 bursts, beat b of burst n at address 2n + b, one macro a 64-bit half
   * - Cache way
     - ``fakeram7_64x256`` (1RW)
     - 2
     - 33.25 x 46.80
     - 64 code-word lines
   * - Cache tag
     - ``fakeram7_64x21`` (1RW)
     - 2
     - 5.51 x 11.20
     - tag, valid and parity of 64 lines

Macro area is 7,595 um². The kit gives only a typical view with a 218 ps clock
to output, so timing adds a 10% derate on these cells, and every figure that rests
on these views is an estimate.

Floorplan
=========

The outline is a rectangle 1.5 times as wide as tall. It was frozen with the RTL
at 228 um x 152 um, where the placed design has a utilization of 50.6%.
Utilization is the area of standard cells (without fill and decap) and macros
over the core area less the keep-out. The keep-out covers the south-west corner,
a fifth of the width by a quarter of the height (45.6 um x 38 um), with no
cells, wires or grid.

Channel 0 takes the west half and channel 1 the east half, each stacked from the
requestor ports in the north to the DFI in the south. The regions are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Place
     - Contents
   * - North band
     - full width, top 17%
     - port registers under their pin groups, channel select, response muxes
   * - Cache spine
     - centre, 0.17H to 0.80H
     - four way macros, two stacked a channel; channel 0 R0 with pins west,
       channel 1 MY with pins east
   * - Channel columns
     - either side of the spine
     - queues (north), write and read paths (middle), scheduler, tag macros and
       DFI registers (south)
   * - Write-data buffers
     - outer edge of each column, mid-height
     - channel 0 on the west edge above the keep-out (MY, pins east), channel 1
       on the east edge (R0, pins west)
   * - Register block
     - east, mid-height
     - register port crossing, register file, error logic

Pins are placed by side, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Side
     - Place
   * - ``rqN_`` requestor ports
     - north
     - in eight groups, requestor 0 at the west, all west of 0.82 W
   * - ``dfiN_`` DFI
     - south
     - between the keep-out and 0.82 W, channel 0 west of channel 1
   * - ``clk``, ``rst_n``
     - south
     - next to the keep-out
   * - ``csr_``, ``reg_clk``, ``reg_rst_n``, ``err_``
     - east
     - mid-height, toward the safety island
   * - ``scan_``, ``test_mode``
     - west
     - above the keep-out

North and south pins stay west of 0.82 W of the base outline, so that they are
clear of the east tenth of both outlines, because their coordinates are kept in
the narrowed one (DR-10). The north edge carries about 2,360 pins on 187 um,
which needs pins on M5 and M7 at an average pitch of 79 nm.

The power grid uses M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7 and M8
straps at 10.8 um over the core, whose M8 straps are the block's supply pins.
Macro grids connect the M4 supply pins of each macro. The clock enters at ``clk``
next to the keep-out, and the tree is balanced over the whole die, because port
registers on three edges must stay within the port skew limit. The registers
behind each clock gate are balanced against the ungated registers by delay ahead
of the gate.

The SRAMs are clocked about 35 ps ahead of the registers at SS, because their
inputs need 50 ps of hold. Their clock pins are kept off the tree while it is
built, so that the tree builder gives them no tree of their own. Each SRAM then
gets a clock buffer of its own beside its clock pins, a copy of the nearest
ungated leaf buffer, fed one tree level above that leaf
(``DMC_SRAM_CLOCK_LEVELS`` = 1). The leaves of the registers therefore carry no
SRAM clock pin and keep their slew.

The static drop of REQ-18 is shared between the block and the top level. The
sign-off feeds each rail at the block's M8 supply pins, so its figure is the
block's own share: 2.46% (17.2 mV) on ``VDD`` for the base outline in run
route-5, and 2.43% on ``VDD`` and 2.21% on ``VSS`` for the narrow outline in run
narrow-r1, at the workload's power. That leaves the top level's grid, from the
bumps to the block's M8 pins, 0.54% of the supply (3.8 mV) at the block's
current. The block's share could be lowered by wider M7 and M8 straps. That was
not tried for this release, because a change of the grid needs the block placed
and routed again.

Narrow revision
---------------

The narrow revision ``betanzos_dmc_narrow`` gives a strip of the east edge to the
safety island. It is an ECO of the frozen design and starts from the base's
synthesized netlist (``1_2_yosys.v`` and its copy of the functional SDC in the
base's build folder), not from the RTL. A second synthesis could merge, rename or
restructure registers and gates, so that the narrow layout could no longer be
compared with the frozen block register for register, and the frozen RTL and its
scripts must stay as they are. Cells and macros are placed afresh, the power
grid, clock tree and repair run again with the base's scripts, and the scan
chains are stitched again in the base's order.

The narrow outline keeps the height, the core inset of 2.16 um and the keep-out
of the base. Its width gives the cells and macros of the frozen placement
(15,883 um²) a utilization of 55% by the base's measure, which needs
28,878 um² of core less keep-out. The core is then trimmed down to whole sites.
The resulting figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Narrow
   * - Die
     - 228 x 152 um
     - 210.762 x 152 um
   * - Core
     - 223.668 x 147.42 um
     - 206.442 x 147.42 um (3,823 sites)
   * - Removed strip
     - none
     - 17.238 x 152 um (2,620 um²) at the east edge
   * - Keep-out
     - 45.6 x 38 um
     - 45.6 x 38 um, same place
   * - Core less keep-out
     - 31,416 um²
     - 28,877 um²
   * - Utilization, frozen cells and macros
     - 50.6%
     - 55.0%
   * - East tenth
     - east of 205.2 um
     - east of 189.686 um

The macros are arranged by the same data flow as in the base, with two
changes for the narrower die. First, the spine is not centred on the die.
Channel 0's column loses the keep-out and channel 1's column holds the register
block, so the spine is placed where both columns offer the same free area for
each of their registers (shared port logic counts half to each side). Second,
the write-data buffers of channel 1 leave the east pin window to the register
block, which then sits directly behind the register port and error pins. One
macro is placed below the window and one above it, on the east edge with pins
west, and each feeds one of the two encoders of the write path. The tag macros
follow the spine's edges as in the base. The places of run narrow-p1 are given
in the following table, as lower-left corners in um.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 10 20

   * - Macros
     - x
     - y
     - Orient
     - Rule
   * - Ways, channel 0
     - 75.600
     - 25.872, 73.200
     - R0
     - spine centre 108.786
   * - Ways, channel 1
     - 108.864
     - 25.872, 73.200
     - MY
     - spine centre 108.786
   * - Tags, channel 0
     - 69.984
     - 2.688, 14.400
     - R0
     - under the spine's west edge
   * - Tags, channel 1
     - 142.128
     - 2.688, 14.400
     - MY
     - under the spine's east edge
   * - Write-data buffers, channel 0
     - 2.160
     - 41.328, 77.088
     - MY
     - as in the base
   * - Write-data buffers, channel 1
     - 200.016
     - 25.104, 70.944
     - R0
     - 2.16 um below and above the east pins

Every north, south and west pin has the shape, layer and coordinates of the base's
final block. The east pins move west with the edge by 17.238 um and so keep their
order, layer and height. The line at 0.82 W of the base (186.96 um), which the
base's north and south pins stay west of, lies 2.726 um west of the narrow east
tenth. In run narrow-p1 those pins ended at 186.936 um.

The scan chains keep the flop order of the base, read from its final block.
Chains stitched again by placement or by the new clock tree would connect almost
every SI pin to another QN, which the frozen logic comparison does not allow. The
narrow tree is therefore built without the base's reordering along the tree, and
the links between its leaves cost hold buffers on the SI pins (123 SI hold misses
before repair in run narrow-p1, against 3 in the base).

Budgets
=======

Cell budget
-----------

The flip-flop budget at ``QUEUE_DEPTH`` 4 is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Flip-flops
     - Note
   * - Port registers (request and response)
     - 2,400
     - 8 x about 300
   * - Queues (read and write, 27 bits an entry)
     - 3,460
     - 2 x 8 x 2 x 4 x 27
   * - Check-byte queues, bundle descriptors
     - 1,000
     - both channels
   * - Write and read datapath registers
     - 3,000
     - both channels
   * - Scheduler, cache state, registers
     - 1,200
     - both channels

Each step of ``QUEUE_DEPTH`` changes about 860 flip-flops. The first synthesis
(runs/synth_queue_depth.rst) gave 67,228 cells at ``QUEUE_DEPTH`` 4, 61,671 at 3
and 56,710 at 2, about 5,000 cells a step. ``QUEUE_DEPTH`` is therefore 2, the
legal value nearest the estimate of 50,000, and the design is 13% above it. The
flip-flop budget above was made for 4 entries.

Cycle budget
------------

Each cycle at SS leaves about 1,050 ps for logic and wire after 35 ps of
uncertainty, setup and skew. A macro read costs about 240 ps of that before its
first gate. The stages that carry the most logic are the tag compare and hit
decision (one cycle after the macro), the decoder syndrome (R2, a 37-input XOR
tree after the capture register) and the correction (R3). The ports have
645 ps or 470 ps of their cycle outside, so every port is registered directly
behind its pin.
