Tile sign-off with whole IDLE runs
==================================

Whole run of ``signoff run signoff/lrc_tile.toml -j 6 --record`` started at ``250929f``. The RTL
of ``7177262`` lets an IDLE run begin only when none is under way: a NAK of a write step that
arrives during a run is owed and gets its own run once that run ends, so every run is skip 4, 3,
2, 1, 0. The bench of ``250929f`` adds the case ``nak_during_idle_run`` to the test
``link_rules`` (``tests/cases/nak_during_idle_run.txt``), which watches every IDLE run of the
tile on the bonds. The tile was synthesized and laid out again from that RTL by the committed
flow: 61,227 cells in synthesis, in the frozen outline of 190.512 by 136.08 um. The run took
47 minutes and its figures are the ``lrc_tile`` rows of ``runs/signoff.csv``. Verdict: SIGNOFF
PASS, 27 checks passed, the rest not applicable.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1017 s
   PASS  routing      6 of 6 items passed, 1532 s
   PASS  bench        16 of 16 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 2143 s
   PASS  gatesim      22 of 22 items passed, 2524 s
   PASS  mutants      2 of 2 items passed, 2784 s
   PASS  clocks       21 of 21 items passed, 2835 s
   SIGNOFF PASS lrc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The new case fails on the link-control queue of ``ac86288``. With the old file in a copy of the
project, ``signoff run --only lock,design,bench`` passed 15 of 16 bench items, and
``link_rules`` failed with:

.. code-block:: text

   BENCH FAIL link_rules: channel 0: IDLE run 1 of the tile reads skip 4, 3, then skip 3 where skip 2 was due

The case puts a lag report of the partner one to four slots before each NAK, so that the NAK
reaches the tile while the run for the report is under way. On the old RTL a lead of one slot
left a NAK without a run of its own, and leads of two to four broke the run under way (4, 3, 3,
2, 1, 0 for two). On the new RTL it passes with seeds 1, 2, 3, 5 and 7 and reports ten runs for
five NAKs and five lag reports. The test ``link_rules`` runs about 37 us of simulated time,
1 us more than before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``3a15fe3``
     - ``250929f``
   * - Func setup at SS
     - +26.3 ps
     - +32.5 ps
   * - Hold, worst corner (FF)
     - +7.4 ps
     - +7.3 ps
   * - Port registers from the mean arrival at SS (limit 41.65 ps)
     - 10.9 ps
     - 11.5 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 
     - 43.6 ps
   * - Static IR drop, bond test (limit 0.7%)
     - 0.37% VDD, 0.38% VSS
     - 0.45% VDD, 0.48% VSS
   * - Power at TT, bond test
     - 34.93 mW
     - 34.96 mW
   * - Mutants, all and control (26 and 14 needed)
     - 27 and 18 of 30 and 20
     - 28 and 19 of 30 and 20
   * - Coverage, lines and branches
     - 97.8%, 97.5%
     - 97.8%, 97.5%
   * - Cells in synthesis
     - 61,219
     - 61,227

The mutants were drawn from the new RTL. The survivors are 8 (an address compare of the
configuration decode), 23 (one CRC bit of a record copy inverted) and, among the control
mutants, 106 (a constant bit in the train entry of the link controller). They were not
analysed in this round, since the figures are above the limits without them.

Weaknesses of the new case, found while writing it and not mended here:

- The bench's partner keeps no receive lag of its own in the write direction, so the case
  stands a lag report of the partner in for the lost IDLE of the scenario that it covers. The
  case checks that the planned leads of the reports before the NAKs hold.
- The watch fails on a lag reported in two link-control flits in a row, because whether the
  second owes a run depends on when the tile's last run ended. It suits cases with isolated
  lag reports only.
- A lag report that reaches the tile while a run is under way gets no run of its own and is not
  owed. The partner repeats its report every 32 slots while the lag lasts, so this costs time
  only. The case does not exercise it.
