===================================
Betanzos-DMC Design Review Record
===================================

.. sectnum::

Findings
========

The architecture was reviewed against the requirements before design work, by
working concrete cases through it, and again when the command schedule was
built. The command tables and the refresh change of release 1.1 were reviewed
again, with the rules at their limits, error cases and mode changes that fall
together (a PHY update hold, a ``SLOT_TABLE`` or ``TIMING`` commit and a
``REFRESH.interval`` change), which gave DR-22 to DR-32. The following table
lists every fault that was shown with a failing case, its severity, the fix or
the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``test=...``), as in the bench's
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Slots 1 to 3 read, write, read: one column offset per bundle cannot meet
       read-to-write and write-to-read spacing at once, so the fixed latency fails
       as soon as requestors mix.
     - serious
     - Frames of one direction, each with its own command table (specification,
       sections 3.2 to 3.4), proven for all four pairs of frame types. DR-14 shows
       why one table for all mixes cannot exist.
     - ``scripts/schedule_check.py``; the device model's timing checks in every
       bench run, on alternating frames in ``test=workload``
   * - DR-02
     - Bundle i parks its hit check bytes in one register, and bundles i+1 and
       i+2 reload it before i reaches R2, so i decodes with foreign bytes.
     - serious
     - Check-byte queue of eight entries, one per slot (section 4.3).
     - ``test=cache``: hits in adjacent slots with different check bytes and
       single-bit errors
   * - DR-03
     - Code word after data: a miss reaches the port 6 cycles after its last data
       beat, so a hit must wait as long and the 4-cycle return fails.
     - serious
     - The code-word RD comes before the data RD in every read bundle.
     - goal ``bench_max_read_return_cycles`` (at most 4); the bench's assertion
       that hit and miss latency per slot are equal
   * - DR-04
     - A goal on the workload's read return misses a 5-cycle corrected read in
       another run.
     - serious
     - The goal is on the worst read of every run.
     - the locked goal itself
   * - DR-05
     - Slots tied to banks: swapping slots 2 and 3 makes requestor 2 read
       requestor 3's data without error; a mid-frame write gives one requestor two
       bundles 12 cycles apart, under tRC.
     - serious
     - Requestor r owns banks r and r+8; only permutations are accepted; a new
       table commits at a frame start after one idle frame in each channel.
     - ``test=reconfig``
   * - DR-06
     - A timing write in traffic makes one requestor's two channels return in the
       same cycles.
     - serious
     - ``TIMING`` is held pending and committed after one idle frame; the command
       table is fixed in logic, so only the PHY latencies are registers, and
       ``READ_LATENCY`` reports the committed latency.
     - ``test=reconfig``, ``test=maintenance``
   * - DR-07
     - After an odd number of accesses, ``reg_rst_n`` alone clears one side's
       toggle, and the other side replays a phantom access.
     - serious
     - Level handshake instead of toggles; the crossing is reset as one unit and
       each side arms itself only after seeing the other's level low.
     - ``test=reset_reg``, ``test=reset_core``
   * - DR-08
     - ``rst_n`` falls between edges while ``rq5_req_valid`` is high, the ready
       flop resets only at the next edge, and the transfer is taken and lost.
     - serious
     - Each ready and ``csr_ack`` is gated by the reset synchronizer output,
       which falls with the pin.
     - ``test=reset_core``
   * - DR-09
     - The spine band of 91.2 um is shorter than two stacked ways and two tags
       (104.8 um).
     - serious
     - Tags move to the south of each channel column; the spine is sized from the
       way stack and its halo.
     - floorplan check in CI; placement picture in runs/
   * - DR-10
     - North and south pins up to 205 um fall in the narrowed outline's east
       tenth.
     - serious
     - North and south pins stay west of 0.82 W of the base outline.
     - floorplan check (pin sides); ``scripts/pin_compare.py`` (east tenth of
       the narrow outline) in ``make narrow-checks``, run narrow-p1
   * - DR-11
     - The locked ceiling of 100,000 cells lets 150,000 synthesized cells pass.
     - minor
     - No change: the value is a ceiling against a runaway synthesis. The cell
       count of each synthesis is reported against 50,000.
     - cell count in runs/ and the README target table
   * - DR-12
     - A macro clock pin added to a leaf after the tree raises its slew to about
       100 ps, above the kit's 60 ps.
     - minor
     - Each SRAM's clock pins are kept off the tree while it is built and then
       hang on a clock buffer of their own beside the SRAM, fed one tree level
       above the nearest ungated leaf, so that no register leaf carries an SRAM
       pin and the SRAMs are clocked early for their input hold (specification,
       section 10).
     - sign-off ``clocks`` check in run rel-3, 24 of 24 items passed
   * - DR-13
     - Sign-off adds the stated macro power to the kit's own, about 66 mW against
       28 mW.
     - minor
     - The stated figures stay; run-time macro views without power may be used if
       the drop misses only through this.
     - sign-off ``ir`` check in run rel-3, 2 of 2 items passed
   * - DR-14
     - Eight write bundles in one frame of a table that serves every mix: their
       write columns share one window of at least 30 cycles, and each activation
       must lie within 40 cycles before its column so that tWR and tRPpb end
       before the slot's next activation. Sixteen activations then need 69 cycles
       (tFAW, tRRD) but have 56. Choosing read or write per bundle instead needs
       32 activation times at least 5 cycles apart in 96.
     - serious
     - Frames of one direction with the frame type rule of section 3.5. With reads
       and writes waiting, each requestor gets a read and a write bundle every two
       frames; with one kind waiting, every bundle.
     - ``scripts/schedule_check.py``; ``test=workload`` (every bundle busy)
   * - DR-15
     - A fill of slot 7's code word lands after the same requestor's next lookup,
       and a write in between is overwritten by the older fill; eight read lookups
       precede slot 0's data, so four check-byte entries overflow.
     - serious
     - Eight check-byte entries by slot; a read of a pending line fetches its own
       code word; a write to a pending line invalidates it and cancels the fill.
     - ``test=cache`` (large ``TIMING.rdlat``); both Murphi models (``make model``)
   * - DR-16
     - After an odd number of accesses, a four-cycle ``rst_n`` pulse just after a
       ``reg_clk`` edge lets the core side see the reg side's stale level and
       replay the last write, and a second time when it clears.
     - serious
     - Crossing reset as one unit in both domains, asynchronous assertion held two
       edges of each clock; each side disarmed until it sees the other's level
       low.
     - ``test=reset_reg``
   * - DR-17
     - With all queues full the PHY's update request is never acknowledged, since
       the data bus is busy in every frame.
     - serious
     - Maintenance periods of four frames every 34 acknowledge updates in a
       300-cycle idle window; an overrun holds both channels; the latency bound
       includes maintenance.
     - ``test=maintenance``
   * - DR-18
     - Above 3,200 MT/s the device runs bank-group timing (tCCD_L, tWTR_L); the
       tables use one tCCD and one tWTR for all banks. In the read window a
       column comes every 2 cycles, and a data bank of slot s and the code-word
       bank of slot s+1 can share a group (slot table {6,7,5,4,3,2,1,0}: RD to
       bank 7 at 70 and to bank 5 at 72, against tCCD_L of 4).
     - serious
     - Bank map BG = {b[3], b[0]} and a slot table rule (adjacent slots alternate
       requestor parity), so every pair of columns under tCCD_L apart lies in two
       groups; the full rule set of bank-group mode in the tables' proof
       (specification, sections 3.1, 3.5 and 3.9); the tables' cycles, the
       throughput and the read latencies do not change. DR-14 checked again under
       these rules: 155 cycles of activations against 96, so frames of one
       direction stay. The tables of release 1.1 (DR-21) place no two columns of
       different bundles under tCCD_L apart, so they need no slot table rule;
       the rule is kept so that the register accepts the same tables.
     - ``make schedule`` (each rule fails once on a bad table); the device
       model's bank-group rules in every bench run; ``make model-rules`` (each
       rule fails once on a broken scheduler); ``test=reconfig`` (refused tables)
   * - DR-19
     - ``dfiN_address`` carries the controller's command word, not the LPDDR5X CA
       pin values that DFI 5.1 defines, and nothing synchronizes WCK.
     - serious
     - CA pins by the command truth table, encoded ahead of the DFI output
       register; WCK always on, synchronized by CAS-WS_FS and stopped by
       CAS-WS_OFF around each maintenance period, with the DFI WCK controls
       (specification, section 3.10).
     - the device model decodes the pins and fails on an illegal or unexpected
       code and on a column without WCK at full rate, in every bench run
   * - DR-20
     - The bank-group values, the WCK timing and the CA truth table were entered
       without the standard's text at hand, and the device model decodes the
       pins by the same table, so the bench cannot find an error in the table
       itself. Close cases that depend on the standard, in the tables of release
       1.1: the read-to-write turnaround (RD at 107, MWR at 125) and tCCD_S
       between the two reads of a bundle have no margin, and fail if the device
       counts RL or BL/n_max one cycle longer; at the derated values tRRD, tRCD
       and tRAS before a hit's precharge have no margin. The write frame's slot
       7, ready exactly at its next activation in release 1.0.1, now has 3
       cycles.
     - serious
     - Open. The values and the truth table must be checked against JESD209-5C
       and the device's data sheet before a device is chosen; a set of expected
       pin vectors typed from the standard, independent of the RTL and the bench,
       would close it.
     - not covered; listed as open in the README
   * - DR-21
     - A PHY update hold of 300 cycles stretches a refresh interval to 3,564
       cycles (4.19 us), over tREFI; above 85 C the device needs refresh twice as
       often. With the derated core timings above 85 C (tRCD, tRPpb, tRAS and
       tRRD each 1.875 ns longer, tREFI halved) the tables of release 1.0.1 break
       tRRD, tRAS before a hit's PRE and the bank-ready rule of write slot 7 by
       one cycle each.
     - serious
     - Release 1.1: new command tables that meet the derated values and so the
       normal ones (activations every 6 cycles, read columns one bundle every 8
       cycles, write columns 10 cycles later, REF in cycle 84), with the same
       throughput and a fixed latency of 55 + RDLAT − 4s; ``REFRESH.interval`` of
       13 or less above 85 C (10 or less with PHY updates), taken in every frame
       (specification, sections 3.3 to 3.6). At or below 85 C the hold is taken
       as a postponed refresh. The derated values were entered without the data
       sheet, as in DR-20.
     - ``make schedule`` (both sets of values pass; the release 1.0.1 tables must
       fail the derated ones on exactly those three rules), records
       runs/schedule_check.txt and runs/schedule_check_derated.txt; the hot
       bench runs
   * - DR-22
     - A ``SLOT_TABLE`` or ``TIMING`` write that reaches the core between the
       two channels' commit cycles (frame cycle 90 of each, 6 cycles apart) is
       committed by one channel a frame before the other. The other runs a busy
       frame with the old values, and both channels answer one requestor in the
       same cycle. Present since release 1.0.
     - serious
     - Commit rounds: the register file copies the pending values for both
       channels in one absolute cycle (channel 0's frame cycle 84) and keeps
       them until both channels have committed (specification, section 3.8).
     - the split-commit phase of ``test=reconfig``, which writes in every cycle
       of the window, and the bench assertion ``settings_agree`` that both
       channels never run busy frames with different settings
   * - DR-23
     - The Murphi model of the metadata pipeline still held the lookup, code
       word and write cycles of release 1.0.1, so its proof said nothing about
       the new tables.
     - moderate
     - Model moved to the new cycles (lookups at 37 + 8s, code word at 49 + 8s,
       MWR and WR at 12s + 29 and 12s + 35); the write lookup that would meet
       its own pending fill became an assertion (specification, section 5.4).
     - ``make model`` (19,865,952 states, no error)
   * - DR-24
     - At a write latency of 2 to 5 cycles an MWR's data beats reach the
       bench's device model before it has matched the WR of the same bundle,
       and the model dropped them, so a wrong mask there went unseen.
     - moderate (bench)
     - The device model keeps data beats that arrive before their command.
     - a sweep of ``TIMING.wrlat`` over 2 to 24 in ``test=reconfig``
   * - DR-25
     - The check that the bench's device model rejects broken command tables
       applied its edits to lines that the new tables had removed, and so
       failed to run.
     - minor (bench)
     - Edits rewritten for the new device model.
     - ``make model-rules``
   * - DR-26
     - The bench's refresh model counted the refresh interval loosely and had
       no setting above 85 C, so a table or interval that only meets the normal
       values passed.
     - moderate (bench)
     - Hot setting of the device model: derated tRCD, tRPpb, tRAS and tRRD and
       a refresh interval of tREFI/2 (1,660 cycles), checked strictly.
     - ``test=hot`` and ``test=hot_change``; ``make hot-old-tables``, in which
       the hot setting must reject the tables of release 1.0.1
   * - DR-27
     - The README still described the tables of release 1.0.1 and their
       temperature limit as current.
     - minor
     - README updated with the RTL of release 1.1.
     - none (document)
   * - DR-28
     - The specification did not say when a ``REFRESH.interval`` write is first
       used, nor what the interval that is running becomes.
     - moderate
     - Section 3.6 gives the cycle at which the value is taken, the first
       refresh after a lowered or raised value, and the longest interval.
     - ``test=hot_change``
   * - DR-29
     - A reset of the core clock domain returns ``REFRESH.interval`` to 30, so a
       device above 85 C is refreshed at the normal rate until software writes
       the field again.
     - moderate
     - None in the RTL, since no port carries the temperature. The
       specification (section 3.6) requires the field to be written again
       after such a reset, before channel 0's first frame starts.
     - not covered by a test; integration requirement
   * - DR-30
     - A PHY that holds the frames in consecutive maintenance periods lengthens
       every interval by 243 cycles over tREFI at the default of 30, beyond the
       refreshes that the device lets be postponed.
     - moderate
     - Specification, section 3.6: such a PHY needs ``REFRESH.interval`` of 27
       or less at or below 85 C.
     - ``scripts/schedule_check.py`` prints the bound; no bench run holds
       every period
   * - DR-31
     - The specification gave the hit precharge cycle of slot 1 with a wrong
       offset.
     - minor
     - Wording corrected to the table P(s) (specification, section 3.3).
     - ``scripts/schedule_check.py`` reads the same table as the RTL's
       constants; the bench's device model checks every PRE
   * - DR-32
     - The tables place column commands in the cycle between an ACT-1 and its
       ACT-2 (for example the data RD of slot 1 at cycle 59, between the ACT-1 at
       58 and the ACT-2 at 60), and no check covers which commands the standard
       allows there. The tables of release 1.0.1 did the same.
     - moderate
     - Open, with DR-20: what the standard allows between the two parts of an
       activation must be read from its text.
     - not covered; listed as open in the README
