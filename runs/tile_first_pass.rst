Tile first pass to GDS
======================

This was the first run of ``lrc_tile`` through the clock tree, routing, fill, the GDS merge
and the views, followed by one whole sign-off run. It started from the synthesized netlist
with sha256 ``1ce2409814752739f4742d48579a1b47b343856c8faf91f72806cebbc8df28bf`` (54,909
cells, 13,818 flops) and used the flow at its state on that day, eight threads throughout.
Figures come from that netlist unless a paragraph names another.

Clock tree and repair
---------------------

One tree serves ``core_clk`` and both scan clocks, since they meet in the group muxes
``u_clk_mux_a`` and ``u_clk_mux_b`` and the trees below the muxes are shared. It was built
with the slow and fast corners loaded, clock wires estimated on M5, and a slew target of
60 ps at the slow corner. The tree builder reported 277 to 307 ps of latency and 29.5 ps of
skew over 13,818 sinks at SS. Sign-off later read 43 ps of clock-pin slew at TT and port
registers within 12 ps of the mean arrival, against 60 ps and 41.7 ps.

After the tree, 1,226 ends missed hold at FF by up to 38 ps. In a trial on the previous
netlist (sha256 ``6f2d6538...``, still without port buffers), two groups made up most of
the misses. About 500 were bond and fabric inputs, whose minimum delay counts from the register
nearest the mean arrival: the 5% derates alone take about 17 ps from such a path, so a port
that reaches its register directly needs delay even on a balanced tree. The rest were scan
links (QN straight to SI), most of which met hold at FF by 5 to 15 ps. In that trial a
15 ps hold margin put 5,411 hold buffers in, almost all on scan links inside that band. We
took the margin down to 10 ps, which gave 3,238 buffers after the tree and 896 more on the
global routes, and sign-off still found 8.3 ps at FF.

Ports
-----

Sign-off asks for a buffer between each switching port and the logic. The placement stage
now buffers every port after timing-driven placement (551 inputs and 567 outputs, BUFx3),
and the later repairs keep those buffers. The electrical check found no bare port.

Routing
-------

Global routing on M2 to M6 ended without overflow after three extra rounds:

.. code-block:: text

   Overflow of the first routes: 3958 tracks on 2955 gcell edges
   Overflow: 5 tracks on 5 gcell edges, 5 edges short of tracks.
   Tightest area (93.5, 60.4) (95.8, 62.7) um: 118% of what detailed routing can fill;
   0.8% of the die is above 100%.

The tightest gcells sit just below the inner notch corner, where the receive crossbar
meets the bond pins of both notch edges, as in the earlier trial (117% at 94.6, 63.8). The
detailed router cleared its own markers in five rounds. It then counted 1,088 markers, one
on each bond pin, because it treats the notch as an obstruction next to pins that end on
the notch edge. No wire can mend them, and sign-off's routing check, which reruns the rule
checker on the DEF, found no marker there or elsewhere. Fill cells had to come in all three
flavours, because the filler placement refused gaps next to SLVT cells with R fillers
alone.

Abstract
--------

The tool's abstract blocks the notch on M1, M7 to M9 and the device layers, where the top
places the PHY, and the variant that blocks the occupied layers covers the whole bounding
box on every layer. ``scripts/tile_abstract.py`` keeps the tool's pins and writes
obstructions on M1 to M6 over the L alone, with 48 nm left free around each signal pin and
the M6 supply straps left bare. Nothing of the obstructions overlaps the notch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS at SS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - Earlier trial on an earlier netlist, placement only
     - global route
     - -14.0
     - not timed
     - 0 (117% tightest)
     - not routed
     - 9,745
   * - This pass, flow estimate after the tree
     - clock tree
     - 1.7
     - 9.1
     - 
     - 
     - 10,106
   * - This pass, extracted in the flow
     - GDS and views
     - 16.9
     - 4.6
     - 0 (118% tightest)
     - 0 (1,088 at the notch pins, by the router alone)
     - 10,247
   * - Sign-off
     - whole run
     - 27.8
     - 8.3
     - 
     - 0
     - 10,182

Sign-off's slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 27.8
     - 155.6
     - 218.9
     - 26.9
     - 17.9
     - 8.3
   * - shift
     - 156.0
     - 281.1
     - 343.9
     - 26.9
     - 17.9
     - 8.3
   * - capture
     - 156.0
     - 281.1
     - 343.9
     - 26.9
     - 17.9
     - 8.3

Other sign-off figures: utilization 40.6% of the bounding box core (cells and taps), 0 DRC
markers beyond the stock classes (28,079 stock markers, 56 of 280 windows checked), LVS
traced clean, static drop 2.9 mV (0.41% against 0.7%) at 32.5 mW in the bond test, and
459,741 um of signal wire. The stages took 36 s (placement), 55 s (tree and repair),
118 s (routing), 14 s (extraction and final files), about 45 s for each timing view and
18 s for the GDS. The whole sign-off run took 75 minutes.

What failed or went unchecked
-----------------------------

The verdict was SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 1069 s
           fail pending/*: nothing fails under the pending row lrc_tile:slack: remove the row
   OPEN  structure    5 of 6 items passed, 92 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input":
           cfg_wdata[10], cfg_wdata[11], cfg_wdata[12], cfg_wdata[13], cfg_wdata[14] and 19 more
   OPEN  crossings    3 of 4 items passed, 317 s
           fail unlisted/capture: 103548 crossings with no [[crossing]] entry: rst_q (scan_clk_b)
           to u_rx_decode.r4_valid (scan_clk_a), ...

Nineteen checks (equiv, rtl, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) failed only on
their pending rows, which still say that the tile is not routed. Every other item of those
checks passed. The open items are:

- structure: ``cfg_wdata[31:8]`` reach no cell, because the configuration block reads
  ``cfg_wdata[7:0]`` alone.
- crossings: in capture mode the paths between the A and B groups have no entry, and the
  check suggests ``related_clocks`` for ``scan_clk_a`` and ``scan_clk_b``.
- bench, coverage, mutants and gatesim: the bench runs ``test=freeze`` (42 read flits lost
  on channel 7) and ``test=resets`` (an APB access that never completes) fail on the RTL
  and on both netlists.
- record: ``runs/signoff.csv`` has no row yet.

Only 56 of the die's 280 DRC windows were checked. The bench toggles neither scan clock, so
the shift mode is timed but not simulated here.
