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
