Tile sign-off on the amended RTL
================================

Whole run of ``signoff run signoff/lrc_tile.toml -j 6 --record`` at ``372a37d``, on the
tile that the flow routed from the amended RTL (60,141 cells, the frozen outline of
190.512 by 136.08 um). Its figures are the ``lrc_tile`` rows of ``runs/signoff.csv``.
Verdict: SIGNOFF FAIL, with gate simulation failing, the mutants open and one stale
pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, crossings, equiv, rtl, grid, routing, drc, lvs
     - pass (DRC ran 258 rules; 0 router, LVS or deck markers)
   * - bench, coverage
     - pass: 16 of 16 runs; lines 97.7%, branches 97.5%
   * - slack, corners, parasitics, electrical, clocks, sdc, constrained, exceptions
     - pass: func setup +33.1 ps at SS, hold +7.2 ps (worst of all corners); port registers
       within 11.1 ps of the mean at SS (limit 41.65)
   * - power, ir
     - pass: 34.11 mW on the bond test at TT; drop 0.43% on VDD and 0.45% on VSS (limit 0.7%)
   * - gatesim
     - fail: 20 of 22; the capture run of ``+test=mutant_checks`` fails on both netlists
   * - mutants
     - open: 25 of 30 (83.3%, 85% needed), 17 of 20 control; one more proved equivalent
   * - record
     - fail: the pending row for the record itself no longer had a failure under it

The failing gate-level lines::

    [14835] mutant_checks: Capture edges on the scan phases
    [14839] ERROR channel 0: the PHY's transmit register changed on a scan_ph2 edge, its phase A is scan_ph0
    [14839] ERROR channel 1: the PHY's transmit register changed on a scan_ph3 edge, its phase A is scan_ph1

Every channel fails the same way, always on the edge of its tile's phase B, so the tile's
transmit side behaves in test mode as if clocked on the other scan clock, or settles on its
first phase B edge. The cause was the testbench: test_mode started at 0 in the two-state
simulator, so the phase counter, which test_mode low clears asynchronously, kept the random
start 11 of that seed, and every phase came two test_clk edges late. The same seed fails on
the RTL. With test_mode starting high (``d6de08c``), ``signoff run --only gatesim`` at
``dc469f4`` passed all 22 gate-level runs. The equivalence proof still compares the netlists
with the RTL only at test_mode = 0 (the run says so).

Not run: the tile's flow was not changed for this run, so its layout is the one that the
README's flow figures of ``ffc5580`` describe.

Whole run at ``8a5d676``
------------------------

``signoff run signoff/lrc_tile.toml -j 8 --record``, started at ``8a5d676`` on the same
layout (the tile's flow inputs are unchanged since ``372a37d``), ended after 102 minutes with:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 5850 s
   PASS  mutants      2 of 2 items passed, 6111 s
   SIGNOFF PASS lrc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure is the same as at ``372a37d`` (func setup +33.1 ps at SS, hold +7.2 ps, 34.11 mW,
drop 0.45% at most, port registers within 11.1 ps). Mutants: 27 of 30 and 18 of 20 control,
survivors 8, 9, 22 and control 99 and 102, as argued in ``runs/mutants_amended.rst``.

The bench changed in the working tree while the run went on: the top's new mutant checks
(``31051e9``, in the shared ``tb/cases_mutants.svh``) and the shared port file of the top's
benches (``79d4811``). The run's list of inputs gives ``tb/tb.sv`` of ``79d4811``; which
version each of bench, coverage, gate simulation and mutants compiled is not recorded. CI at
``aaca4bd``, on the final bench, passed bench, coverage and mutants again at this level (27 of 30
and 18 of 20 control); gate simulation is not in CI.
