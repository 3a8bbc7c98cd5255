Release notes
=============

**Release 1.0 has not been made.** The channel tile ``lrc_tile`` is signed off; the top
``sanidine_lrc`` is not, so the release bars (``signoff run --release``) were not run at either
level. The commit below is the candidate from which chip integration can take the design for
trial integration, with the open items listed here.

Candidate
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Commit and run
     - Verdict
   * - ``lrc_tile``
     - Whole sign-off run started at ``250929f`` (RTL of ``7177262``, whole IDLE runs)
     - SIGNOFF PASS: 27 checks passed, the rest not applicable
   * - ``sanidine_lrc``
     - Whole sign-off run at ``7236378``, on the layout of the flow of ``d5f845b`` with that
       tile's views
     - SIGNOFF OPEN: 26 checks passed; open: slack (1.3 ps on 2 setup and 18 hold ends),
       electrical (one PHY input 0.8 ps over the slew limit), mutants 25 of 30, and the macros
       item ('tool:')

``make signoff`` was run on a clean clone of ``448bb76`` with an empty build folder. It laid
out both levels again (the top's final DEF has the MD5 sum of the layout named above), and
its two whole runs repeated the verdicts and figures of the runs named above. It exits
non-zero because the project's own checks ``shift-clocks`` and ``flat-timing`` fail (open
items below).

Views delivered
---------------

``make handoff`` collects, from the routed databases, for each level: the GDS with the
standard cells merged (the top with the tile's GDS, the PHY as its abstract), the LEF abstract
(the tile's as its L, with the notch free and the supply straps in pieces of 5.4 um), Liberty
at SS, TT and FF (each written in a session with its corner alone, without the clock ports'
driving cells), the netlist, the SPEF of the final extraction, and the constraints of the
functional, shift and capture modes. The bond-PHY stand-in views (LEF, Liberty at three
corners and a simulation model) come with them. Nothing built is committed.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Top setup and hold at the fabric entries
     - Setup -1.3 ps at SS on 2 of 28,369 ends, hold -1.3 ps at FF in func on 18 of 28,141
       ends (``u_skid_wr0.main_data_n``); hold in shift and capture is met
     - 0
   * - Slew at a PHY input
     - ``u_phy0/tx_data[96]`` at 320.8 ps at SS
     - 320 ps
   * - Top mutants
     - 25 of 30, 20 of 20 control (whole run at ``7236378``); the five survivors (3, 9, 14, 18
       and 24) are argued equivalent in the pending list
     - 26 of 30, 14 of 20 control
   * - Skew within scan phase 0 (the project's own check)
     - 129.2 ps at SS, 93.9 ps at FF, on the layout of ``d5f845b``; its latest registers are
       the map-table bits behind the clock buffers that keep the clock slew within 60 ps
     - Under 100 ps
   * - Flat timing of the port paths (the project's own check)
     - Func setup -52.6 ps at SS, shift and capture hold -15.4 ps at FF, against a mean that
       takes in the tiles' registers; internal paths are met
     - 0
   * - Macro overlap ('tool:')
     - 8 reports, each PHY in its own tile's notch, which the command takes for an overlap
     - 0
   * - Protocol models
     - Not extended with the rules for a lost BTEST and lost link control
     - Models pass
   * - PHY views
     - Stand-ins drawn to fit the notch; no PHY GDS
     - The PHY's own views

The integration notes (``doc/integration.rst``) give the outline, pins, bump plan, clocks,
port budgets and test protocol, and the same misses with their sources.
