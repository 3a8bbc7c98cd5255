Design review
=============

The plan was reviewed twice before the RTL, by reviewers who had only the requirements
and the plan. Each row below is a failing case that was shown on the plan, with the fix
now in the specification and the run that must show it. Runs are those of the top-level
testbench (``+test=NAME``) or of the protocol models (``make model``).

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Receive FIFO of 8 flits against the STOP round trip: with ``fab_rd_ready`` low
       and reads at full rate, at least 8 reads are lost
     - serious
     - FIFO depth and STOP level derived from the fixed PHY latency: 16 flits arrive after
       the first, so the FIFO holds 18 and STOP goes out at the first flit
     - ``backpressure``; link model
   * - A step held D flits until the ACK came back, so a clean step cost 15 - D to
       17 - D slots against D + 4
     - serious
     - Make before break at the transmitter, comparison of the new bond with the old one
       at the receiver, and a replay buffer of raw slots, so no cost waits on the round trip
     - ``remap`` (FIGURE remap_cycles); receive pipeline model
   * - An open idle spare, or a repaired bond back on PRBS, held the 136-input hold-off
       high, so no select could load again
     - serious
     - Each mismatch is masked to the target lane of the step in progress; other lanes
       count and raise events only
     - ``freeze`` with an open spare during a repair
   * - With bonds 40 and 60 failed, position 59 had to pass bond 60 one bond at a time
       and never qualified
     - serious
     - A step moves a position to the next bond that is not on the list
     - ``remap`` with eight failures in one direction, adjacent ones and bond 128 among them
   * - While bond 5 is mapped out, three in four MARKs failed CRC, and a lost MARK, ACK,
       NAK or GO left the ends in disagreement
     - serious
     - Records sent three times on positions 36 apart with their own checks, link state
       in every record, step numbers and a MARK timeout
     - ``remap`` with a stuck bond under a record copy; lost link-control flits in
       ``freeze``; link model with a lossy lane
   * - A core reset of one end returned its maps to identity while the other kept its
       repaired maps
     - serious
     - Train on a pattern that each lane detects without the crossbar, then restore
     - ``resets``; link model
   * - A mismatch in either of the last two slots before the switch reached the clock
       gate after the select had loaded
     - serious
     - The select moves only after a clean qualification window, and a mismatch in the
       guard window after it re-runs the slots from the replay buffer
     - ``freeze`` with a mismatch in each slot around the switch
   * - Skid buffers and a 2,176-flop bitmap table used 86% of the top's 16,000 cells
       before readback and control
     - serious
     - The table holds failed-bond lists (1,024 flops), and the tile keeps only its
       lists and live selects
     - First synthesis of the top (runs/)

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An all-zero flit passed a CRC-16 with a zero initial value
     - minor
     - Initial value 0xFFFF, read stream idle during the bond test
     - ``crc_error``
   * - All lanes on one PRBS phase let a bridge between idle bonds pass
     - minor
     - Each lane starts at its own phase
     - ``bond_test`` with a bridged pair
   * - A read flit dropped on a CRC error left only a count
     - minor
     - It also raises the CRC event and ``irq``
     - ``crc_error``
   * - The Johnson counter's inverted phases and free start state
     - minor
     - Inverted generated clocks, counter cleared while ``test_mode`` is low
     - Scan shift simulation; early sign-off
   * - ``scan_en`` and ``test_mode`` changing with clocks running could glitch the clock
       multiplexers
     - minor
     - They change only with the clocks stopped (specification, Test protocol)
     - Case analysis in every mode
   * - The outline arithmetic (5,300 um2 on a 140 by 95 um L is 53%)
     - minor
     - Outline derived again from the first synthesis
     - Floorplan check in CI
   * - Six tiles' configuration and scan wires cannot cross a tile or a PHY
     - minor
     - They run in the spine strips and up the channels
     - Top placement and global-route congestion
   * - The top's chains are longer than a tile's and set the shift time
     - minor
     - None; the chain counts are the requirements'
     - Scan shift simulation
   * - A read-direction step costs our write stream its REQ and ACK slots
     - minor
     - Counted in the specification's cost table
     - ``remap``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Bond 5 stuck at 0 with list {5}: the comparison of bond 6 against the dead bond 5
       fails on every try, so the position never leaves it
     - serious
     - MARK and REQ say when the old bond is on the list. The new bond then qualifies on
       its own PRBS history and the old one is never read
     - ``remap`` with a dead old bond
   * - After ACK the receiver could fall back to a bond that no longer carried the data,
       and a NAK after an ACK in flight left the ends in disagreement
     - serious
     - The comparison runs in a guard window after the switch and before ACK, ACK goes
       out only when the freeze pipeline is empty, and the receiver never returns after ACK
     - ``freeze``; link model
   * - Three repaired bonds, each under a different record copy, are back in use after a
       retrain to identity, so every MARK fails and the channel never recovers
     - serious
     - Restore jumps to the target maps with words whose bits are each carried on 17
       bonds and taken by majority
     - ``resets`` with a partner reset and a repaired map; link model
   * - Constant data (a run of zero flits) looked like a solid train pattern on most lanes
     - serious
     - Train alternates the PRBS residue between 01 and 10, which no constant gives, and
       each train slot must also fail both flit rules
     - ``resets`` with a run of zero flits; link model
   * - With an unrepaired failed bond, link control and corrupted data could not be told
       apart
     - serious
     - A record is accepted only if the flit rebuilt from a good copy differs from the
       received one in at most one position
     - ``remap`` with a stuck bond under a record copy; ``crc_error``

Protocol models
---------------

The link and receive-pipeline models (``make model``) were run on the rules of the
interface note. Each row is a counterexample that the models found, with the rule that
removes it in the models and its state in the RTL. The cases are kept in
``tests/cases/`` under the names given.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Failing case
     - Rule in the models
     - RTL
   * - A step off a failed bond right after the new bond was vacated fails its PRBS
       history on every try (``step_off_failed_bond_after_vacated_bond``,
       ``retry_after_nak_on_same_new_bond``)
     - A MARK waits until its new bond has carried PRBS for 20 slots
     - In the RTL: our MARK waits 20 slots after the transmit map last returned a bond to
       PRBS; the partner model waits on its own new bond
   * - A bond stuck at 0 passes the PRBS-7 check and compares equal on zero data
       (``stuck_new_bond_on_constant_data``)
     - Check the new bond's history on every step, and fail a lane on seven equal bits
     - In the RTL, with seven 0 bits in place of seven equal bits, because PRBS-7 has a run
       of seven 1 bits in every period; the run feeds the history only, not ``LANE_ERR``
   * - After a reset of our tile a reused step number is answered from the partner's
       old state (``reset_reuses_step_number``)
     - Accepting train clears step numbers, the recorded result and any step
     - In the RTL
   * - A lost STOP overflows the FIFO (``lost_stop_overflows_fifo``)
     - STOP sent in two slots, which uses the FIFO's spare entry
     - In the RTL; the FIFO also has two entries for the lag at each end (22 in all)
   * - A lost JUMP or JUMPED leaves one end in restore (``lost_jump``, ``lost_jumped``)
     - Repeat JUMP until the partner is seen live, and take a link-control flit through
       the target map as JUMPED
     - In the RTL (JUMP was already repeated)
   * - The tail of the partner's train is accepted again in restore
       (``train_tail_accepted_in_restore``)
     - A second train form after acceptance, and only the first form accepted in restore
     - In the RTL, in place of the 128-slot hold in restore
   * - A core reset clears the lists, so restore restores empty ones
       (``core_reset_loses_lists``)
     - Keep the lists through a core reset
     - In the RTL: the table is cleared only while both resets are asserted, and the top
       writes its lists into each tile when the core reset ends
   * - A second failure under another record copy during a repair stops every MARK
       (``second_failure_during_repair``)
     - Retrain when a step gets no answer after its retries
     - In the RTL: the fourth unanswered MARK or REQ of one step number retrains; only a
       NAK counts as a failed try
   * - A COMMIT during restore leaves the ends on different maps
       (``commit_during_restore``)
     - Restore sends the lists it started with
     - In the RTL: a commit during restore starts steps once live
   * - Two consecutive mismatches kill twice and deliver a flit twice
       (``consecutive_mismatches_kill_twice``)
     - Only the first hold-off of a step kills
     - In the RTL (one hold-off per guard window)
   * - A lost IDLE run leaves the lag, and a second freeze overruns it
       (``lost_idle_leaves_lag``, ``freeze_while_lagged``)
     - The link state reports the lag, and a MARK decoded while lagged gets NAK
     - In the RTL (record bit 47 reports the lag, and a report brings an IDLE run)
   * - A data flit two positions from a valid link-control flit is read as link control
       with one stuck bond (``data_flit_read_as_link_control``)
     - Mark link control with CRC XOR 0x555D in place of the complement
     - In the RTL

Amended link rules
------------------

The amended link rules are the switches of the protocol models, the decisions where the
documents are open and the marking of link control with CRC XOR 0x555D. They were read
against the requirements, the interface note (section Bond link), the specification and
the rows above. Two of their claims were computed again and hold. With 0x555D every data
flit is at least three positions from every link-control flit, where the complement gives
two (bits 118 and 160). The second train form gives the residue cycle 00, 10, 11, 01. The
models and the RTL were not run for this review, and each case below was worked by hand
from the rules.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Proposed rule
     - Bench case
   * - ``ZERO_RUN`` fails good bonds. An uninverted PRBS-7 pattern holds one run of seven
       1 bits in every 127, so 32 of the 127 phases of a 16-slot history contain it and
       about one step in four is answered NAK on a good new bond. If the same check feeds
       ``LANE_ERR``, every idle spare counts once in about 64 slots and saturates within
       14 us
     - serious
     - A lane check fails on seven 0 bits in a row. The pattern never has more than six,
       and a lane stuck at 1 already gives a nonzero residue
     - ``remap`` with a step onto a good bond at each of the 127 pattern phases (every
       step ACK) and onto a bond stuck at 0 (NAK). ``LANE_ERR`` of the idle spares stays
       0 in ``workload``
   * - A write-direction step freezes at the partner (lag 2), which sends NAK. While our
       IDLE run goes out, our read FIFO takes its first flit, so the new STOP state rides
       in the flits with ``skip`` 1 and 0. The partner decodes the flit with ``skip`` 4
       and leaves out exactly those two, so it never sees STOP. The next STOP goes 16
       slots later, and about 16 read flits more than the FIFO holds arrive. The place of
       an IDLE run among pending link control is not given either, so an ACK or STOP sent
       inside a run is left out in the same way
     - serious
     - An IDLE run, once begun, is sent without a break, after any ACK or NAK that was
       pending when it began. A link state that changes during the run is sent again in
       two STOP or GO flits straight after it
     - ``backpressure`` with ``fab_rd_ready`` falling in each slot of the IDLE run that
       follows a write-direction freeze. No flit is lost and the FIFO never overflows
   * - The FIFO depth of 18 counts no lag. A read-direction step freezes at our tile
       (lag 2), and ``fab_rd_ready`` falls before the partner's IDLE run arrives. Two more
       flits are in flight behind R1, so 19 entries are needed, or 20 if the first STOP
       is lost. If the partner's receiver is lagged too, by a freeze of the write
       direction, STOP is decoded two cycles late and 22 are needed. The partner contract
       of eight cycles after STOP does not hold while its receiver is lagged
     - serious
     - The FIFO is derived with a lag of 2 at each receiver, 1 + 16 + 2 + 2 + 1 = 22
       entries (four more of 240 bits per tile). The partner contract becomes ten cycles
     - ``backpressure`` with both directions frozen at once, the first STOP lost and the
       read stream at full rate
   * - A BTEST corrupted on its way to the partner starts the test at our end only. The
       partner keeps sending read data, which our bypassed crossbar drops, and our
       transmitter cannot send STOP for 560 slots. Our checkers compare live traffic with
       the test pattern, so every lane counts errors. As written, our receive check also
       starts at our own BTEST slot plus ``offset``, about a round trip before the
       partner's pattern arrives
     - serious
     - Our tile sends STOP in two flits before BTEST and holds it through the test. The
       check of each direction starts from that direction's own decoded BTEST plus
       ``offset``. A direction whose BTEST is not decoded within 64 slots is reported as
       not tested (new ``BTEST`` bit [2]) and its counts are left as they were
     - ``bond_test`` with our BTEST lost, and again with the partner's answer lost, while
       the read stream is busy. No read flit is lost and no ``LANE_ERR`` rises
   * - ``LAG_FLAG`` names no record bit and no time to send it. After the IDLE with
       ``skip`` 4 is lost, our read receiver stays lagged until our tile next sends link
       control. Under steady read traffic with no step and no change of flow state it
       sends none, so the read latency stays at eight cycles against the limit of six
     - moderate
     - The lag is record bit 47 (``state_lag``). A change of the lag is a new link state,
       sent in two link-control flits at once and again every 16 slots while the lag is
       not 0. The partner sends one IDLE run for each change that it sees, and another if
       the flag is still set 32 slots after its run. The specification states the read
       latency of eight cycles while the lag is 2
     - ``freeze`` with the IDLE of ``skip`` 4 lost during steady read traffic. The lag
       returns to 0 within 40 slots
   * - ``RETRAIN`` acts only while a step is in progress, and the link model's commit
       lists exactly the stuck bonds. A data bond fails unlisted, which only ``CRC_ERR``
       shows because data lanes are not checked. A second bond under another record copy
       fails before the bond test has run. No step is in progress, so nothing retrains,
       no link-control flit or BTEST gets through, and a retrain would restore the same
       lists. The channel stays live and loses every flit. The count of unanswered tries
       before a retrain, and whether a timeout counts as a try, are not given
     - moderate
     - A live end that decodes no valid flit for 128 slots raises an event, and our tile
       retrains. Our tile can ask for the bond test in restore with a word of its own
       (kind 5, echoed), and both ends run the test a fixed number of slots after the
       echo. Four MARKs (or REQs) of one step without an answer, each after the 64-slot
       timeout, start the retrain. Only a NAK counts as a failed try
     - ``remap`` with two unlisted failures under copies 0 and 1 and no step in
       progress. The channel retrains, the test names both bonds, and a commit repairs
       them
   * - ``LISTS_KEPT`` keeps the map table and the tile's lists through ``core_rst_n``, and
       nothing else clears them. At power-on they hold unknown values, the first restore
       sends them, and the four-state simulation after reset has unknown selects. The
       specification's reset table and the 0xFF reset values of the interface note say
       otherwise, and the tile has a single reset port
     - moderate
     - ``apb_rst_n`` clears ``MAP`` to 0xFF. The top drives a new tile input,
       ``list_rst_n``, from the APB reset synchronized to ``core_clk``, and it clears
       ``TX_LIST``, ``RX_LIST`` and the restore copy. ``core_rst_n`` leaves them. The
       reset table and the register tables say so
     - ``resets`` with both resets from a random start state (identity maps after
       restore), then a core reset alone (the lists held are restored)
   * - How long an end sends train after accepting it in restore is not given, and the
       64 slots count "in all". Our tile is reset while the partner is in restore after a
       retrain. The partner accepts our train, but if its count from the earlier train is
       kept it returns to restore without sending any. Our tile never sees train, and the
       partner accepts ours again every 32 slots. The residue also fits neither form in
       the three slots after a change of form, and the phase of the second form's cycle
       is not given
     - moderate
     - An end that accepts train in live or restore sends 64 slots of the second form.
       The second form's four-slot cycle starts at its first slot. A train detector keeps
       its count across up to three slots at a change of form
     - ``resets`` with a core reset of our tile in each slot of the partner's restore
   * - The rules and the interface note disagree. The decision to keep a live end's
       receive FIFO through train contradicts the row Train during traffic.
       ``RESTORE_LATCH`` contradicts the row for a COMMIT while the link is not live.
       ``JUMP_BY_LC`` does not say that the target map is that of the latched lists. Both
       documents still give the complemented CRC and argue from it
     - minor
     - The FIFO is kept and delivered once live, and flits sent after a reset of either
       end began are lost. A COMMIT before restore begins is applied by restore, and one
       during restore by steps once live. JUMPED is any link-control flit decoded through
       the target receive map of the latched lists. Link control carries CRC XOR 0x555D,
       for a distance of three positions
     - ``resets`` with read flits in the FIFO at a partner reset, and with a COMMIT during
       restore
   * - In the link model ``JUMP_BY_LC`` classifies through our receive map in restore,
       which is the identity, not the target map of the latched lists. The rule fires
       only where the two maps differ in at most one position, and never in start
       configuration 4
     - minor
     - Classify through the target map of ``rlist[1]`` and run ``make model`` and
       ``make model-rules`` again
     - ``lost_jumped`` with a read list of bond 0

The RTL follows these findings as far as the bench shows: the zero run fails only on seven
0 bits (``repair_rules``), an IDLE run goes out without a break and a state change during it
is sent again, the receive FIFO holds 22 entries, the lag is reported in record bit 47 with
a repeat after 32 quiet slots, the second train form starts its cycle at its first slot,
only a NAK counts as a failed try and the fourth unanswered MARK or REQ retrains, and
``lost_jumped`` uses a read list of bond 0.

The two findings that were left open later got rules of their own (interface note, sections
Bond test, Train and restore and Requests that meet). For a lost BTEST our tile holds STOP
from before its BTEST to the end of the test, checks its receive direction only from a
partner's BTEST decoded within 64 slots of its own, and reports a direction left untested
in ``BTEST`` bit 2. A link whose control breaks with no step in progress is retrained after
128 slots without a decoded flit (``EVENT`` bit 2), and train itself counts the failed bonds
in ``LANE_ERR``, so that the lists can name them before the next restore. This takes the
place of the proposed bond test in restore, needs no new restore word and no change to the
partner contract. The bench cases ``bond_test`` with our BTEST or its answer lost and the
link-lost case of ``link_rules`` cover them.

Still open: the power-on clear of the kept lists, which the RTL gives by clearing the table
only while both resets are asserted rather than by a new tile input. The models were not run
again after these changes. The rules for a lost BTEST and lost link control were read
once more (section Rules for lost link control).

Rules for lost link control
---------------------------

The rules for a lost BTEST, the watchdog and the train counts were read once more against
the requirements, the interface note and the specification, by hand, with no model or
bench run. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 34 8 40 18

   * - Failing case
     - Severity
     - Outcome
     - Bench case
   * - Link control of our write direction breaks with no step in progress. The partner
       sees only bad slots, while our tile still decodes the partner's flits, so our
       watchdog never counts
     - serious
     - The partner watches its receive direction as our tile does (partner contract) and
       retrains, which our live tile accepts
     - not written yet
   * - A partner watchdog of 128 slots retrains during our bond test when the partner missed
       our BTEST, since our pattern is 560 bad slots
     - serious
     - The first stage is 1,024 slots, longer than ``offset``, the test and its tail
     - ``bond_test`` with our BTEST lost, once the partner model watches
   * - One failed data bond under a full read stream leaves every slot bad, and a one-stage
       watchdog retrains every 128 slots, losing write flits in flight each time
     - moderate
     - The first stage only holds STOP. A partner whose link control works then sends IDLE,
       which ends the hold, and only 128 more silent slots retrain
     - not written yet
   * - Train during a bond test is not specified
     - moderate
     - Accepting train ends the test at once, and ``BTEST`` reads 0
     - not written yet
   * - The bypass and check of the receive direction are not tied to the decoded BTEST, the
       lag at decode is not counted, and the offset is not given
     - moderate
     - The check starts from the decoded BTEST, the lag included, and the offset (8) is given.
       The lane checkers read the bonds before the crossbar, and only the slots of the
       decoded test are dropped, so the live map stays in use for every other flit
     - ``bond_test`` cases with a busy read stream
   * - A train counts only receive bonds, misses a bond that carries another lane's pattern,
       and one bit error adds up to three counts
     - minor
     - Kept. Lists are drawn from the counts by a threshold, and the bond test, which compares
       values, is still needed for bridges
     - not written
   * - Rows of the note disagree (``CRC_ERR`` window, STOP held by the test, bit 2 meaning)
     - minor
     - Rows amended
     - none

The models were not extended with these rules, and the three cases marked "not written yet"
are open.
