Top sign-off on the amended RTL
===============================

Whole run of ``signoff run signoff/sanidine_lrc.toml -j 8 --record`` at ``44dbd25``, on the
top routed by the flow of that commit with the tile views of the tile's run at ``372a37d``.
Its figures are the ``sanidine_lrc`` rows of ``runs/signoff.csv``. Verdict: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, placement, design, rtl, equiv, grid, parasitics, electrical,
       corners, power, bench, coverage, gatesim, exceptions, sdc, constrained, goals
     - pass (bench 16 of 16, gate simulation 22 of 22, coverage 97.2% and 96.6%)
   * - routing, lvs, drc, structure, crossings
     - pass on their items; each failed only on its row from the run at ``381e376``, since
       removed (DRC on 525 of 2,624 windows, as the command samples)
   * - slack
     - open: func setup -2.3 ps at SS on 3 ends; hold -39.8 ps at FF in func (1,222 ends),
       -46.4 ps at FF in shift and capture (1,322 ends)
   * - clocks
     - open: 6 of 5,808 port registers up to 56.4 ps from the mean arrival at SS
   * - ir
     - fail: 1.90% on VDD and 1.77% on VSS with each tile at 34.11 mW (limit 1.7%)
   * - mutants
     - open: 22 of 30, 17 of 20 control
   * - macros
     - open, a 'tool:' item: each PHY in its tile's notch counts as an overlap
   * - levels
     - open: the tile's run at ``372a37d`` is SIGNOFF FAIL
   * - record
     - failed only on its own row, since removed

Against the first whole run at ``381e376``, func setup went from -106.6 ps on 1,798 ends
to -2.3 ps on 3, router markers from 123 to none, LVS from one short to none and DRC from
12 markers to none. The IR figure is the first with the tiles' power. Lines from the run::

    fail setup/func/SS: -0.002319 ns (at least 0), fab_rd_ready[6] to u_skid_rd6.u_skid_gate.u_icg/ENA; 3 of 28369 endpoints miss
    fail hold/func/FF: -0.039757 ns (at least 0), u_cfg_pipe7.g_hop[2].rvalid_q$_DFF_P_/QN to u_cfg_master.u_poller.g_channel[7].hit_q$_DFF_P_/D; 1222 of 28125 endpoints miss
    fail port_skew/func/SS/core_clk: 0.056366 ns (at most 0.04165), u_skid_rd4.skid_valid$_DFF_P_/CLK at 0.5529, mean 0.6093; 6 of 5808 port registers over
    fail drop/VDD: 1.9006 % (at most 1.7), 13.3 mV at u_tile6 (497.904, 233.487)

Not done: the grid and bump sources were not changed for the IR miss, and no hold ECO
closed the remaining hold misses (``top_clock_ports.rst``).

Whole run at ``41c1402``
------------------------

``signoff run signoff/sanidine_lrc.toml -j 8 --record`` at ``41c1402``, on the layout with the
tile's pieced abstract (``runs/top_ir_tiles.rst``) and the ECO stage (``runs/top_eco.rst``),
against the tile's passing run started at ``8a5d676``. It took 125 minutes. Its figures are
the ``sanidine_lrc`` rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL sanidine_lrc (not signed off): 26 passed; failed: mutants, clocks; open: macros, slack; not applicable: frozen, antenna, faults, record

Both failures are of the pending list, not of the layout: the clocks check passed every item
and failed only because its pending row was still there, and the mutants row had been taken
out ahead of the run on the strength of the hand-mutated checks, which catch 4 more
survivors, one fewer than the 26 needed. Both rows are now right: the clocks row is gone and
the mutants row is back with this run's figure. With them the run's findings are those of an
OPEN verdict (slack, macros, mutants). We did not run it again.

.. list-table::
   :header-rows: 1

   * - Check
     - ``44dbd25``
     - ``41c1402``
   * - Func setup at SS
     - -2.3 ps, 3 ends
     - -3.4 ps, 19 ends
   * - Func hold at TT and FF
     - -21.9 ps (308 ends), -39.8 ps (1,222)
     - -8.3 ps (12), -26.7 ps (353); +25.0 ps at SS
   * - Shift and capture hold at TT and FF
     - -39.4 ps (388), -46.4 ps (1,322)
     - -11.4 ps (72), -25.4 ps (509); +14.6 ps at SS
   * - Port registers from the mean arrival (core_clk)
     - 56.4 ps at SS, 6 over
     - 37.0 at SS, 36.9 at TT, 41.55 at FF, none over (limit 41.65)
   * - Static drop, VDD and VSS
     - 1.90%, 1.77%
     - 0.90%, 0.90% (limit 1.7%)
   * - Mutants caught
     - 22 of 30, 17 of 20 control
     - 25 of 30, 18 of 20 control
   * - Levels
     - open (tile run FAIL)
     - pass
   * - Routing, LVS, DRC (525 of 2,624 windows), gate simulation, coverage
     - pass
     - pass
   * - Macros
     - open (tool: the 8 PHYs in their notches)
     - open, the same 8

Lines from the run::

    fail setup/func/SS: -0.00339 ns (at least 0), fab_wr_data[1685] to u_skid_wr7.main_data_n[117]$_DFF_P_/D; 19 of 28369 endpoints miss
    fail hold/func/FF: -0.026738 ns (at least 0), fab_wr_data[423] to u_skid_wr1.skid_data[199]$_DFF_P_/D; 353 of 28125 endpoints miss
    fail hold/shift/FF: -0.025353 ns (at least 0), fab_wr_data[1473] to u_skid_wr6.skid_data[129]$_DFF_P_/D; 509 of 28371 endpoints miss
    port_skew/func/FF/core_clk pass 0.041551 ns (at most 0.04165), u_skid_rd4.main_data_n[62]$_DFF_P_/CLK at 0.3846, mean 0.4262; 0 of 5808 port registers over
    drop/VDD pass 0.89743 % (at most 1.7), 6.28 mV at clkbuf_0__15490_ (51.084, 306.45)
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The port skew at FF passes by 0.1 ps. The worst drop is now in the control column, no longer
at a tile.
