Top first pass to GDS
=====================

This records the first runs of ``sanidine_lrc`` past placement: the clock trees, routing,
the final extraction and the GDS merge, on the tile views of the layout of ``cd77d83``
(replay depth 4). Eight threads throughout. Slack is at SS in ``func`` unless stated.

Placement
---------

The placed top at ``63b7c52`` missed setup by 53.2 ps on paths from ``scan_in`` ports to
the chain inputs of the far tiles, which the functional mode timed against ``core_clk``
with an 83 ps port budget. With ``scan_en`` held at 0 no scan flop takes its scan input,
and the tester drives the chain ends only in the test modes, where they keep their 2 ns
budgets on the phases. The functional constraints now bound them like quasi-static ports,
by one shift period with the tree latencies left out, and the flow's constraints time them
on the phases alone. Placed setup became +78.2 ps.

The tree builder later needed rows in the gap between the tile rows (see below), and a
first run with the gap open let the placer spread about 900 cells of the control column
into it. Global routing then overflowed at the corner of the column and the gap (160% at
(17.1, 160.7) um). The gap now has no rows from the column to the first PHY clock window.

Clock trees
-----------

The first build, with every clock of the flow's constraints loaded, gave ``core_clk`` a
latency of 853 to 1,180 ps and left setup at -118 ps and hold at -1,030 ps before repair.
Three causes were read from the clock paths:

* The PHY clock multiplexers sat in the strips or the column, up to 350 um from their
  PHYs' clock pins, which face the gap inside the notches. Every PHY clock took a chain of
  12 buffers (800 ps), and the builder delayed every other sink of ``core_clk`` to match.
* With the scan phases loaded too, the builder delayed ``core_clk`` into each group clock
  multiplexer to meet the phase at its other input.
* The builder copied the group clock multiplexers and fed the copies from different points
  of the functional tree. Under one scan phase their registers then lay up to 1.1 ns apart.

The flow now builds the functional trees alone from the functional constraints, without
copies of clock gates and multiplexers, and each PHY's clock multiplexer sits in a window
of the gap at the PHY's clock pin. The PHY multiplexers are taken off the tree before it is
built and hung afterwards on the net of their tile's clock pin, which is built again with
both loads, so the PHY is clocked with the tile's registers through the tile's insertion
delay from its view. The test trees follow from the flow's constraints, with the PHYs on
their tile's group A phase. At FF the functional tree now reaches the top's registers at
435 to 565 ps and the tile clock pins at 365 to 392 ps (about 150 ps of insertion in the
tile's fast view).

Routing
-------

The first detailed route left 15,648 markers. 13,512 were metal spacing between top wires
and the tile abstract at the tile's pins: the abstract kept 0.048 um free around each pin,
and the obstruction, as wide metal, needs 0.072 um. The abstract now keeps 0.096 um. Of
the rest, 945 were V6 cut spacing on the supply nets, where M6 and M7 straps ended at a
tile edge or in the 2.5 um clearance around a PHY: the M7 straps are moved off the tile
edges, and the PHYs' macro grid keeps the core grid out of that clearance. The next route
left 96 markers (67 of them metal spacing on M5).

After the route at ``b82dd91`` with these changes, setup missed by 151.5 ps on paths from
the APB bridge's request address through the channel decode to the port data registers
and the response word, which commit ``ec1a878`` registers in the bridge.

Hold
----

The fabric inputs need 60 to 100 ps of hold at FF: their minimum delay counts from the mean
arrival of a 550 ps tree, and the 5% derates alone take about 55 ps from such a path. With
buffers only, hold repair inserted 11,400 cells on the global routes and the incremental
route overflowed near the column. The HB delay cells are now allowed at the top.
