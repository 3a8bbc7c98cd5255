Repair rules in the RTL
=======================

The protocol models found five counterexamples in the remap rules (*Sanidine-LRC design
review*, section Protocol models). We wrote each one as a case of the ``repair_rules``
bench run, one case per channel, ran it on the frozen RTL (``ec1a878``, unchanged up to
``e1edf74``) with the partner model already on the amended rules, and then changed the
RTL. The runs below are Verilator builds of the bench at ``-O0`` from the worktree, with
``+test=repair_rules +verilator+seed+1``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Channel
     - Frozen RTL
     - After the fix
   * - ``step_off_failed_bond_after_vacated_bond``
     - 0
     - pass (see below)
     - pass
   * - ``retry_after_nak_on_same_new_bond``, write direction
     - 1
     - fail
     - pass
   * - ``retry_after_nak_on_same_new_bond``, read direction
     - 6
     - pass (the rule is the partner's)
     - pass
   * - ``stuck_new_bond_on_constant_data``, write direction
     - 2
     - pass (the rule is the partner's)
     - pass
   * - ``stuck_new_bond_on_constant_data``, read direction
     - 3
     - fail
     - pass
   * - ``core_reset_loses_lists``
     - 4
     - fail
     - pass
   * - ``second_failure_during_repair``
     - 5
     - fail
     - pass

Failing run on the frozen RTL
-----------------------------

The run printed 3,554 errors, most of them read flits of channel 3 lost on CRC. A second
build with the loss messages left out of the print limit gave the rest::

    [6304] ERROR channel 1 direction 0: remap stopped short of the target map
    [12524] ERROR channel 3: the read step onto a bond stuck at 0 never failed, EVENT 0000000a
    [12875] ERROR channel 3 CRC_ERR after the failed step (1e4c): read 00000088, expected 00000000
    [15874] ERROR channel 5: the tile never retrained after its MARKs went unanswered
    [16274] ERROR channel 5 direction 0: remap stopped short of the target map
    [27606] ERROR channel 4: restore gave the partner list 0 entry 0 = ff, committed 00
    [28186] ERROR channel 4 TX_LIST after the core reset (2280): read 000000ff, expected 00000000
    [30201] ERROR channel 4: partner reads position 0 from bond 0, target 2
    BENCH FAIL repair_rules: channel 1 direction 0: remap stopped short of the target map

Causes and fixes
----------------

- Channel 1. After a NAK our tile sent the retry MARK at once, so the partner's history of
  bond 128 still held the duplicate and every retry got NAK. A MARK now waits until 20
  slots after the transmit map last returned any bond to PRBS (16 of history and 4 for the
  residue to settle). A timeout repeat does not wait, because its duplicate is already on
  the bond.
- Channel 0 passes on the frozen RTL. At full size the walk between two steps takes 137
  slots, so the MARK of position 5 leaves long after bond 6 was vacated. The case stays in
  the run, because the wait above is what keeps it safe if the walk is ever shortened.
- Channel 3. The residue of a lane stuck at 0 is 0, so bond 111 had a clean history, and
  with ``old_failed`` 0 the history was not even read. The compare saw 0 on both bonds
  under IDLE flits, the step got ACK, and later data failed CRC. Every step now needs the
  new bond's 16 clean slots, and a run of seven 0 bits fails a slot of the history. The
  rule as the models give it, seven equal bits, would fail good bonds: PRBS-7 holds one run
  of seven 1 bits in each 127, which falls in about one history in four. The zero run does
  not feed ``LANE_ERR``.
- Channel 4. The core reset cleared the map table and the tile's lists, so restore sent
  empty lists while the partner still held the repaired maps. The table is now cleared
  only while both resets are asserted, and the commit sequencer writes every channel's
  lists back into its tile when the core reset ends. We chose this over a second reset
  port on the tile, which would change the hardened tile's pins.
- Channel 5. Bonds 53 and 89 stuck at 0 put a wrong position into copies 1 and 2 of every
  MARK of the first step (the offset bits), so no MARK was decoded. The tile reported the
  step failed after four timeouts and stopped. A timeout no longer counts as a try: the
  fourth unanswered MARK or REQ of one step number raises the step-failed event and
  retrains the link, and restore applies the lists. The bonds 10 and 50 of the model's
  case leave only one wrong position at full size, so the case uses 53 and 89.

The partner model was changed first and follows the same rules where it plays our role:
its MARK waits for 20 PRBS slots on the new bond, and it checks the history with the zero
run on every write-direction step. Channels 2 and 6 test those changes, which is why they
pass on the frozen RTL.

Passing run
-----------

On ``29d4a51`` the run passes in 16,970 cycles, and in 16,419 on ``03a4995``, where the
second commit of channel 5 overlaps the other checks::

    [2053] repair_rules: Steps onto young, stuck and unanswered bonds
    [12764] repair_rules: Core reset with repaired maps
    FIGURE cycles 16419
    BENCH PASS

The other eight runs pass on the same build. The freeze run prints
``FIGURE freeze_cycles 2`` on both RTL versions, measured at the ports as the
specification says in section Freeze. On the frozen RTL that run fails for another
reason: with the partner on the amended rules, the write steps of channel 0 that it
upsets are retried at once and NAKed on their history.

``signoff run signoff/sanidine_lrc.toml --only lock,design,bench -j 3`` on ``03a4995``::

    PASS  bench        14 of 14 items passed, 530 s
            note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_wr_gbps=268.91 bench_rd_gbps=268.91 bench_rd_latency_cycles=6 bench_cycles=25531
             bench_remap_cycles=7 bench_replay_depth=4 bench_freeze_cycles=2

The same command on ``signoff/lrc_tile.toml`` passes with the same figures, the runs
taking 50 s. An earlier top run of the bench, on a less loaded machine, took 58 s, of
which ``repair_rules`` took 7.3 s. Before these cases the bench took about 52 s. All nine
runs also pass in the four-state simulator (seed 1), with the same output.

Synthesis of the tile (``make build/lrc_tile/synth/lrc_tile.v``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area (um2)
     - Estimated miss at 833 ps
   * - ``e1edf74``
     - 55,981
     - 13,278
     - 8,319.5
     - 333 ps
   * - ``29d4a51``
     - 58,055
     - 13,285
     - 8,476.9
     - 338 ps

The 1.9% of area is mostly the zero-run term in the 136 lane checkers. The tile was not
placed again.

Not done
--------

- The zero run does not count in ``LANE_ERR``, so an idle spare stuck at 0 still shows no
  errors outside the bond test.
- A link whose control is broken while no step runs (no MARK to time out) does not
  retrain. A rule on decoded flits would cover it and is not in the RTL.
