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
     - Being added
   * - A lost JUMP or JUMPED leaves one end in restore (``lost_jump``, ``lost_jumped``)
     - Repeat JUMP until the partner is seen live, and take a link-control flit through
       the target map as JUMPED
     - Open
   * - The tail of the partner's train is accepted again in restore
       (``train_tail_accepted_in_restore``)
     - A second train form after acceptance, and only the first form accepted in restore
     - Open; the RTL listens for train only after 128 slots of restore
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
     - Differs: the RTL clears the echoes and restores the new lists; not modelled
   * - Two consecutive mismatches kill twice and deliver a flit twice
       (``consecutive_mismatches_kill_twice``)
     - Only the first hold-off of a step kills
     - In the RTL (one hold-off per guard window)
   * - A lost IDLE run leaves the lag, and a second freeze overruns it
       (``lost_idle_leaves_lag``, ``freeze_while_lagged``)
     - The link state reports the lag, and a MARK decoded while lagged gets NAK
     - Partly: the RTL sends NAK when lagged; the lag is not reported
   * - A data flit two positions from a valid link-control flit is read as link control
       with one stuck bond (``data_flit_read_as_link_control``)
     - Mark link control with CRC XOR 0x555D in place of the complement
     - Open
