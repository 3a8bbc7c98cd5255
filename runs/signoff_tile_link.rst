Tile sign-off with the rules for lost link control
==================================================

Whole run of ``signoff run signoff/lrc_tile.toml -j 8 --record`` started at ``3a15fe3``, on
the tile that the flow routed from the RTL of ``b40e6ba`` (the rules of
``runs/link_lost_rules.rst``): 61,219 cells in synthesis, 72,846 placed, in the frozen outline
of 190.512 by 136.08 um. It took 88 minutes. Its figures are the ``lrc_tile`` rows of
``runs/signoff.csv``. Verdict: SIGNOFF PASS, 27 checks passed, the rest not applicable.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1763 s
   PASS  bench        16 of 16 items passed, 2540 s
   PASS  routing      6 of 6 items passed, 2937 s
   PASS  ir           2 of 2 items passed, 4481 s
   PASS  gatesim      22 of 22 items passed, 4888 s
   PASS  mutants      2 of 2 items passed, 5274 s
   SIGNOFF PASS lrc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``8a5d676``
     - ``3a15fe3``
   * - Func setup at SS
     - +33.1 ps
     - +26.3 ps
   * - Hold, worst corner (FF)
     - +7.2 ps
     - +7.4 ps
   * - Port registers from the mean arrival at SS (limit 41.65 ps)
     - 11.1 ps
     - 10.9 ps
   * - Static IR drop, bond test (limit 0.7%)
     - 0.43% VDD, 0.45% VSS
     - 0.37% VDD, 0.38% VSS
   * - Power at TT, bond test
     - 34.11 mW
     - 34.93 mW
   * - Mutants, all and control (26 and 14 needed)
     - 27 and 18 of 30 and 20
     - 27 and 18 of 30 and 20
   * - Coverage, lines and branches
     - 97.7%, 97.5%
     - 97.8%, 97.5%
   * - Cells in synthesis
     - 60,141
     - 61,219

The three survivors of this draw are 8 (an address compare of the configuration decode), 9
(a pair test of the receive decoder) and 23 (one CRC bit of a record copy inverted). They
were not analysed in this round; the figure is above the limit without them.

The flow's scripts were changed after the run started (``9ba7d0a``: the layout tool's own
options now come from ``tools/pnr_options.tcl``). The tile rebuilt by that flow in a separate
build folder has the same DEF at placement, tree and final stages (MD5
``c6b3368f7a087ed1095b6344b69ae5ac`` for the final DEF), so this run stands for it.
