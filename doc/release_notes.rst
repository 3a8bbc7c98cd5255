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
     - Whole sign-off run started at ``8a5d676`` (layout of ``372a37d``, unchanged since)
     - SIGNOFF PASS: 27 checks passed, the rest not applicable
   * - ``sanidine_lrc``
     - Whole sign-off run at ``41c1402``
     - SIGNOFF FAIL: 26 checks passed; failed mutants and clocks, open slack and macros

The top's two failures are rows of the pending list that were wrong for that run: the clocks
check passed every item under a row that had not been removed, and the mutants row had been
removed although 25 of 30 mutants were caught, one short. Both rows are corrected in the
candidate, and the open items below are those of the run. The project's own checks of the same
layouts are in the README's table of targets. No
``make signoff`` from a clean checkout was run on the candidate: the layouts of both levels
were built by the flow in the working folder from the committed files of the commits named,
and the whole runs judged those.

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
   * - Top hold (fabric inputs into the skids' data registers)
     - Func -8.3 ps at TT (12 ends) and -26.7 ps at FF (353); shift and capture -11.4 ps at TT
       (72) and -25.4 ps at FF (509); met at SS
     - 0
   * - Top func setup at SS (fabric inputs into the skids)
     - -3.4 ps on 19 ends
     - 0
   * - Top mutants
     - 25 of 30, 18 of 20 control; survivors argued equivalent in the pending list
     - 26 of 30, 14 of 20 control
   * - Macro overlap ('tool:')
     - 8 reports, each PHY in its own tile's notch, which the command takes for an overlap
     - 0
   * - Flat timing, func
     - Setup -61.9 ps at SS; hold -53.9 ps at SS and -21.0 ps at FF
     - 0
   * - Flat timing, shift and capture
     - Hold -32.6 ps at SS and -83.4 ps at FF
     - 0
   * - Skew within ``scan_ph0``
     - 112.9 ps at SS
     - Under 100 ps
   * - Top Liberty views against the layout
     - 388 of 16,912 port checks over 10 ps at SS, worst 26.6 ps, on the scan ports
     - 10 ps
   * - Review of the amended link rules
     - A lost BTEST starts the test at one end only; a link whose control breaks while no
       step runs is never retrained
     - Closed
   * - PHY views
     - Stand-ins drawn to fit the notch; no PHY GDS
     - The PHY's own views

The integration notes (``doc/integration.rst``) give the outline, pins, bump plan, clocks,
port budgets and test protocol, and the same misses with their sources.
