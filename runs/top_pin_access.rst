Top routing at the tiles' fabric edge
=====================================

The whole top run of ``381e376`` had 116 router markers, one short (``_02015_`` to
``_30812_``, LVS) and 12 M4.S.2 DRC markers, all at the bottom edge of the lower row of
tiles, where their 484 fabric pins each sit on an M5 track.

Cause
-----

An M6 VDD strap of the top's grid ran at y = 16.816 to 17.104 um, 0.176 um below the
tiles' edge at 17.28 um, and every M5 VDD strap of the grid ran up to it. The tile's
abstract blocks M4 and M6 at the pins and M5 above them, so a pin is left straight down on
M5. Where a pin stood over an M5 VDD strap, its wire turned on M4 inside that 0.176 um gap
and met its neighbour end to end. Each marker lay at the x of an M5 VDD strap. The pins
themselves are on track (0.012 um modulo 0.048) at a pitch of 0.096 um or more, and the
mirrored upper row, whose fabric edge had 1.3 um of clearance, had none.

Fix
---

The tiles' macro grid gets a halo of 0.81 um below the fabric edge (the macro halo less one
row), in the instance's own frame, so one value covers both rows. 142 M5 VDD straps now end
at 15.953 um and the M6 strap under the four lower tiles is gone; M7 to M9 are unchanged and
both nets pass the grid check. A halo on all four sides was tried and changed the channels
between tiles, where the grid then added M7 straps.

.. list-table::
   :header-rows: 1

   * - Run (RTL of ``ec1a878``, flow at four threads)
     - Original grid
     - With the halo
   * - Router markers after route
     - 119 (104 at the fabric edge)
     - 0
   * - Router markers after reroute
     - 113 (106 at the edge, with the short)
     - 0
   * - Final setup at SS (flow's own report)
     - -61.7 ps, 869 ends
     - -58.8 ps, 313 ends
   * - Final hold at SS
     - -101.1 ps, 84 ends
     - -152.7 ps, 4,039 ends
   * - Final hold at FF
     - -68.9 ps, 2,101 ends
     - -79.9 ps, 5,350 ends

The grid moves the placement, so the trees and hold repair come out differently; the hold
figures follow the tree spread recorded in ``top_clock_ports.rst``. The four-thread run of
the original grid reproduced the whole run's reports. LVS by the sign-off command on the new
layout (``--only lvs``) passed shorts, opens and ports. Not run: the whole sign-off, so the
routing and DRC checks of the command have not seen this grid.
