Top IR drop with the tiles' power
=================================

The top's whole run at ``44dbd25`` was the first to give each tile its own power (34.11 mW,
from the tile's run at ``372a37d``). It failed the static drop at 1.90% on VDD and 1.77% on
VSS (limit 1.7%), worst at the tiles of the upper row:

.. code-block:: text

   Net              : VDD
   Total power      : 2.96e-01 W
   Worstcase IR drop: 1.33e-02 V
   Percentage drop  : 1.90 %

Cause
-----

The analysis reads the tile as its abstract. Each supply pin shape of a hard macro becomes
one terminal at the centre of the shape, and the macro's current is shared among those
terminals. The tile's abstract gave each of its 21 M6 straps a net as one rectangle, so a
tile drew 61 mA at 21 points. The currents of the run (``ir/VDD.current.csv``) show it: of
the 294 V6 vias from the top's M7 straps into tile 6, the four columns next to those points
carry 42 of the 51 mA, and the heaviest M6 segments (2 to 3.3 mA) run from those vias to the
points. In the tile, the same straps are fed from its M5 straps every 5.4 um along their
length.

We repeated the analysis of that run on the same database with OpenROAD's power-grid
analysis, changing one input at a time:

.. list-table::
   :header-rows: 1

   * - Tiles in the analysis
     - Worst VDD drop
   * - As in the run (abstract with whole straps, 34.11 mW a tile)
     - 13.3 mV, 1.90%
   * - No tile power
     - 5.3 mV, 0.76%
   * - Abstract with each strap in pieces of 10 um, 34.11 mW a tile
     - 6.5 mV, 0.93%

Fix
---

``scripts/tile_abstract.py`` now lists each supply strap in pieces of the tile's M5 strap
pitch (5.4 um, ``--supply-segment``), which is where the tile's grid feeds it. The pins cover
the same metal as before. The top's grid generator places its M7 to M6 vias on each piece,
so a strap of the top that crosses a seam between two pieces gets the via of one piece: 180
of the 6,244 vias into the tiles are narrower than before, and the count is the same.

The top's whole run at ``41c1402``, on the layout rebuilt with this abstract, passes with
0.90% on VDD and 0.90% on VSS. The worst point is now in the control column:

.. code-block:: text

   drop/VDD pass 0.89743 % (at most 1.7), 6.28 mV at clkbuf_0__15490_ (51.084, 306.45)
   drop/VSS pass 0.902 % (at most 1.7), 6.31 mV at _41571_ (51.165, 306.72)
