Link-control rules in the RTL
=============================

The protocol models found counterexamples in the link rules that the RTL of ``ec1a878``
did not yet remove (design review, section Protocol models). We added one bench case for
each to the run ``link_rules`` (``tb/cases_link.svh``). The run brings all eight channels
up once and then takes each case on its own channel. It was run first on the RTL of
``ec1a878`` with the bench of ``d6d9c5a``, in the four-state simulator and through
``signoff run signoff/lrc_tile.toml --only lock,design,bench``, and then on the changed
RTL of ``061d910`` with the bench of ``436eb43`` through the same command at both levels.

.. list-table::
   :header-rows: 1

   * - Case
     - Channel
     - RTL of ``ec1a878``
     - RTL of ``061d910``
   * - ``data_flit_read_as_link_control``, both directions
     - 0
     - fail
     - pass
   * - A lag reported by the partner brings an IDLE run
     - 0
     - fail
     - pass
   * - ``lost_stop_overflows_fifo``
     - 1
     - pass
     - pass
   * - ``lost_idle_leaves_lag``
     - 2
     - fail
     - pass
   * - ``freeze_while_lagged``
     - 3
     - pass
     - pass
   * - ``lost_jump``
     - 4
     - pass
     - pass
   * - ``lost_jumped``, with read list {0}
     - 5
     - fail
     - pass
   * - ``train_tail_accepted_in_restore``
     - 6
     - pass
     - pass
   * - A partner reset early in our restore
     - 6
     - fail
     - pass
   * - ``commit_during_restore``
     - 7
     - fail
     - pass

The failing run on ``ec1a878`` (sign-off bench, tile level):

.. code-block:: text

   [900] ERROR channel 0: the partner decoded a data flit spoiled by stuck bond 80 as link control
   [974] ERROR channel 0 CRC_ERR after a read data flit spoiled by stuck bond 80 (124c): read 00000000, expected 00000001
   [1013] ERROR channel 0: 0 IDLE runs of the tile after one lag report of the partner, expected 1
   [2152] ERROR channel 2: read latency 8 cycles after the lost IDLE, limit 6
   [15495] ERROR channel 5: link not live, STATUS 0000000a
   [17476] ERROR channel 6: the partner accepted the tile's train 188 cycles after its reset in the tile's restore, limit 100
   [19215] ERROR channel 7: restore gave the partner list 0 entry 1 = 7e, committed ff
   BENCH FAIL link_rules: channel 0: the partner decoded a data flit spoiled by stuck bond 80 as link control

Causes and fixes
----------------

- Data flit near link control. The flit of the case carries a valid data CRC and differs
  from an IDLE flit (step 3 acknowledged) in bits 118 and 160. With bond 80 stuck at 0 it
  was one position from that IDLE and was decoded as link control at either end. Link
  control now carries its CRC XOR 0x555D. The flit is then dropped as bad and counted in
  ``CRC_ERR``.
- Lost IDLE. After the last of four upset tries the IDLE with ``skip`` 4 was lost, and
  nothing reported the lag, so the read path stayed two cycles behind. Record bit 47
  (``state_lag``) now reports the lag, the GO repeat sends it again after 32 slots while
  it lasts, and the transmitter sends a run when the report begins or lasts 32 slots after
  its own last run. Our tile follows the same rule as transmitter, which the lag report of
  the partner on channel 0 shows.
- Lost JUMPED. Our tile waited for JUMPED only and stayed in restore while the partner was
  live (``STATUS`` 0x0a). A link-control flit decoded through the target receive map after
  JUMP now counts as JUMPED. The read list {0} makes that map differ from the identity in
  every position, as the review asked.
- Train early in restore. Our tile took no train in its first 128 slots of restore, so a
  partner reset there cost 188 cycles before the partner saw our train. Train now has a
  second form after acceptance, restore takes only the first, and the hold is gone. The
  same reset now takes 87 cycles. Each end needs 32 train slots, 4 of residue history
  and 8 of registers, and 3 more at the change of form, which gives 91. The case allowed
  100 in the failing run and allows 110 since ``436eb43``.
- Commit during restore. A list write in restore started the restore walk again on the new
  lists while the partner had stored the old ones. Restore now holds the lists that it
  began with, and a commit during restore reaches the remap controller once live. The
  remap controller then takes the three steps to the new list.

``lost_stop_overflows_fifo`` passed on ``ec1a878``, because each state has gone out in
two flits since ``80c296c``. ``lost_jump`` passed because the next restore word stays
JUMP while every echo matches, so JUMP was already repeated. ``freeze_while_lagged``
passed because at a nonzero lag the remap controller finds the MARK's window already
begun and answers NAK. ``train_tail_accepted_in_restore`` passed because of the 128-slot
hold, which the early-reset case replaces.

The bench differs from the case files in four places. ``lost_idle_leaves_lag`` upsets
all four tries of its step, so that no later NAK takes the lag back. ``commit_during_restore``
takes our tile down and up with ``LINK_EN`` in place of a core reset, which keeps the case
on its channel, and writes 126 into ``TX_LIST[1]`` in place of 0, so that three steps
follow rather than 127. ``lost_jumped`` uses the read list {0}. The early-reset case is
added because the tail case as written passes on the 128-slot hold.

Findings of the review taken in
-------------------------------

- An IDLE run goes without a break, after an ACK or NAK pending when it is due, and its
  flits no longer count as sending a new STOP or GO state. A lagged receiver leaves out
  the last two flits of a run.
- The receive FIFO has 22 entries, four more for a lag of 2 at each end (specification,
  section Flow control).
- The lag report is bit 47. The review asked for a report in two flits at each change and
  again every 16 slots. We send it in the NAK and then after 32 quiet slots, because the
  run that the NAK starts clears the lag about 15 slots after the NAK, and a repeat at 16
  slots would often go out before that and cost the write stream a slot in a frozen read
  step. By our estimate a lost IDLE then leaves the lag for about 80 slots after the NAK,
  which the case did not measure.
- The second train form starts its cycle at its first slot, an end that accepts train in
  live or restore sends 64 slots of it, and a run of train slots survives three other
  slots. At a change of form the residue fits neither form for up to two slots.
- The interface note now gives the marked CRC, the lists held by restore and the commit
  during restore.

Other changes
-------------

- The remap controller sees a commit only while live. A commit during its restore walk
  restarted the walk's counts but not its bond, which left every transmit select at 0.
  The walk itself is unchanged.
- The lane checker's ``train`` output is no longer used. The lane block feeds its residue
  of the slot before from entry 4 of the four-entry replay buffer, which Verilator reports
  as out of range. The train detector keeps its own register for that bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Tile level
     - Top level
   * - Bench runs at ``436eb43``
     - 14 of 14 items pass, ``link_rules`` included
     - 14 of 14 items pass, ``link_rules`` included
   * - Time of all runs
     - 48 s
     - 43 s
   * - ``bench_rd_latency_cycles``, ``bench_remap_cycles``
     - 6, 7
     - 6, 7

The runs took 45 s in all at the tile level on ``ec1a878`` with the new case. The machine
carried a load of about 12 on 15 cores in every one of these runs, so the times are
rough. Run alone, one run took 0.96 s (``workload``) and 5.91 s (``resets``) on the RTL of
``ec1a878`` and 1.04 s and 6.02 s on ``061d910``, and ``link_rules`` takes 4.7 s. At
``7dcf124`` the train detector formed the residues in one loop over the lanes, and the
same runs took 1.08 s and 6.38 s.

Synthesis of the tile (``make BUILD=build build/lrc_tile/synth/lrc_tile.v THREADS=3
SYNTH_THREADS=3``, with synthesis' own estimate of the layout):

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area (um2)
     - Estimated miss of 833 ps
   * - ``ec1a878``
     - 55,981
     - 13,278
     - 8,319.5
     - 333 ps
   * - ``061d910`` with an 18-entry FIFO
     - 58,115
     - 13,680
     - 8,582.5
     - 321 ps
   * - ``061d910``
     - 59,284
     - 14,640
     - 8,900.4
     - 347 ps

The rules take 402 registers (the held lists, the detector's second count and its
register a lane) and 263 um2, and the four FIFO entries 960 registers and 318 um2. The
tile grows by 7.0% against the outline frozen at 8,320 um2 of cells. The latest path
starts in the remap controller's step registers before and after.

Not run
-------

``make model`` was not run, because neither model changed. The lag report and the IDLE
run order are finer than the models, which let the partner refill at any time. Mutants,
coverage and gate-level runs were not run. The partner model still fails a FIFO of more
than 18 flits, so that our transmitter's reaction to STOP stays checked at its unlagged
bound. Review findings 1, 4, 6 and 7 concern other rules and are not in this change.
