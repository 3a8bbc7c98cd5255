Top sign-off on the layout with the touch-up stage
==================================================

Whole run of ``signoff run signoff/sanidine_lrc.toml -j 8 --record`` at ``a4ff5fd``, on the top
routed by the flow of ``5677e37`` (``runs/top_closure_touchup.rst``) with the views of the tile
whose own whole run, started at ``3a15fe3``, gave SIGNOFF PASS. It took 108 minutes, and the CI
run on a clean clone of the same commit ran beside it for its first half hour. Its figures are the
``sanidine_lrc`` rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN sanidine_lrc (not signed off): 27 passed; open: mutants, macros, slack; not applicable: frozen, antenna, faults, record

Every failure is under a row of ``signoff/pending``; nothing else failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, structure, placement, design, equiv, rtl, grid, crossings,
       parasitics, electrical, corners, coverage, lvs, power, routing, bench, ir, exceptions,
       clocks, sdc, constrained, gatesim, drc, levels, goals
     - pass (bench 16 of 16, gate simulation 22 of 22, IR drop 1.06% on VDD and 0.95% on VSS,
       limit 1.7%; DRC 0 markers of 258 rules; routing 0 opens, shorts and rule faults)
   * - clocks
     - pass: clock pin slew 55.6 ps at TT (limit 60, ``g_channel[4].g_entry[2].value[6]``);
       port registers within 34.3 ps of the mean at SS, 27.1 at TT and 29.9 at FF (limit 41.65)
   * - slack
     - open: func setup -10.2 ps at SS on 2 of 28,369 ends (``fab_wr_valid[3]`` into
       ``u_skid_wr3.main_valid``, and ``u_skid_wr6.main_valid``); hold met everywhere, the
       least +3.7 ps at FF in shift and capture
   * - mutants
     - open: 25 of 30, 20 of 20 control; the five survivors are argued equivalent in the
       pending list
   * - macros
     - open ('tool:'): the 8 overlaps of each PHY with its own tile's bounding box, as before

Lines of the run::

    OPEN  slack        62 of 63 items passed, 827 s
    PASS  clocks       36 of 36 items passed, 3140 s
    PASS  ir           2 of 2 items passed, 2987 s
    OPEN  mutants      1 of 2 items passed, 4759 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s

Against the whole run at ``4c0545d`` on the layout of ``a8760d7``: the clocks item passes
(it failed on 87.4 ps of clock slew and 50.6 ps of port skew), hold is met (-27.0 ps before),
and setup misses on 2 ends by 10.2 ps (64 ends by 6.3 ps before). The cell area grew from
9,406.5 to 9,440.3 um2.

The project's own checks on the same layout (``make shift-clocks flat-timing shift-ir
top-view-check``, ``make scan-shift-top`` on the routed netlists, ``scripts/vt_share.py`` and
``make check-top-floorplan``) pass, except the shift clocks: the skew within ``scan_ph0`` is
107.1 ps at SS and 102.1 ps at FF (limit under 100 ps). Its latest registers are
``u_cfg_master.u_map_table.g_channel[4].g_entry[6].value[6]`` and the other map-table bits that
the ECO stage put behind a clock buffer of their own for the clock slew limit; at ``a8760d7``,
without those buffers, the skew was 98.2 ps. Not worked on.
