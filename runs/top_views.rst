Top views against the routed top
================================

The Liberty views of the routed top of ``416440c`` failed ``make top-view-check`` at every
corner: 388 of 16,912 checks beyond the 10 ps tolerance at SS, 95 at TT and 23 at FF,
nearly all of them on ``scan_in`` and ``scan_out``. The views are right. The check compared
them with the layout under other boundary conditions than a level above gives them, and
the error scales with the capacitance of the port's own net, which is largest on the scan
ports because their wires cross the die to the tiles.

What the paths show
-------------------

We timed the worst ports in the check's own session at SS and read the same arcs in the
view. ``scan_out[80]`` against ``core_clk`` (derates off, no load) runs from the clock port
through the tree to ``u_tile5/clk``, the tile's scan output and two inverters to the output
buffer, which drives the port's net of 7.58 fF:

.. code-block:: text

   u_tile5/clk (lrc_tile)                  350.92
   u_tile5/scan_out[0] (lrc_tile)          855.48
   output12322/Y (BUFx2_ASAP7_75t_R)       1146.65   cap 7.58
   scan_out[80] (out)                      1150.55   data arrival time

The view gives the pin a capacitance of 7.5806 fF, and its load axis starts there. The
late arc reads 1151.88 ps at zero clock transition, 1.3 ps above the layout. The check read
the table at 0 fF, which extrapolates 7.58 fF below the first index at 3.7 ps/fF and gave
1124.0 ps. We also loaded the view as a cell in a one-instance wrapper with no load on the
port. The timer read the arc at the pin's own 7.58 fF (1151.88 ps latest, 1102.54 ps
earliest, against 1102.5 ps in the layout), so a level above adds that capacitance itself.

``scan_in[80]`` has the same net on the input side. Its arrival at the port is 20.3 ps
(late, falling) and 22.6 ps (early, rising), the delay of the BUFx2 driving cell into
7.8 to 7.9 fF. The view's setup and hold are constraints at the pin, and the level above
adds the delay of its own driver into the pin's 7.93 fF. The check left the driving cell's
delay in the layout figures. It also read the rise and fall constraints at the larger of
the two slews (66.1 ps rising, 52.1 ps falling), which moved the falling setup 5 ps the
other way.

The clock side is not involved. ``scan_in[80]`` differed by the same -12.7 ps (setup) and
+20.7 ps (hold) against ``core_clk`` and against ``test_clk`` through ``scan_ph0``, so the
source latency of the phases, their edges and the clock multiplexers add nothing. Along the
whole path through ``u_tile5`` the late output agrees within 1.3 ps once the load is
right. The error grows with the corner (26.6, 18.1 and 13.1 ps) because it is a drive
slope times a fixed capacitance.

Fix
---

The check now reads each port as a level above does:

- Output delays are read at the pin's capacitance in the view, with nothing beyond it.
- The driving cell's delay into the port's net is taken off the layout's input figures.
  It is the port's arrival less the first rising edge of its clock (2500 ps on the tile's
  ``scan_clk_b``).
- Rise constraints are read at the rising slew and fall constraints at the falling slew,
  both as timed with the driving cell, the late slews for setup and the early slews for hold.

The tolerance stays at 10 ps, and ``flow/top/views.tcl`` is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Failing before
     - Worst before (ps)
     - Failing after
     - Worst after (ps)
     - Worst after, scan_in / scan_out / other (ps)
   * - SS
     - 388 (174 scan_in, 192 scan_out, 22 APB)
     - -26.6
     - 0
     - 4.0
     - 2.4 / 4.0 / 1.8
   * - TT
     - 95 (28 scan_in, 67 scan_out)
     - -18.1
     - 0
     - 2.6
     - 2.1 / 2.6 / 1.7
   * - FF
     - 23 (scan_out)
     - -13.1
     - 0
     - 2.1
     - 1.3 / 2.1 / 1.3

The worst ports are now ``scan_out`` late against ``test_clk``, with the view 2 to 4 ps
above the layout. The tile's views still pass with the changed check, within 1.3, 0.5 and
0.6 ps at SS, TT and FF (3.4, 2.4 and 2.0 ps before).

To see that the check still fails on a bad view, we copied the SS view and added 20 ps to
one table of each direction, the late ``cell_rise`` of ``scan_out[80]`` against
``core_clk`` and the ``hold_rising`` rise constraint of ``scan_in[80]`` against
``core_clk``. Exactly those two checks failed:

.. code-block:: text

   scan_in[80]    core_clk   hold      -636.0     -617.5     18.5 FAIL
   scan_out[80]   core_clk   latest    1150.5     1171.9     21.3 FAIL

Commands
--------

The layout and views are those of ``416440c``, copied into the build folder. The ``-o``
options keep make from rebuilding them from the newer RTL.

.. code-block:: text

   make top-view-check -o build/sanidine_lrc/final/sanidine_lrc.odb \
     -o build/sanidine_lrc/views/sanidine_lrc_ss.lib \
     -o build/sanidine_lrc/views/sanidine_lrc_tt.lib \
     -o build/sanidine_lrc/views/sanidine_lrc_ff.lib
   make tile-view-check -o build/lrc_tile/final/lrc_tile.odb \
     -o build/lrc_tile/views/lrc_tile_ss.lib -o build/lrc_tile/views/lrc_tile_tt.lib \
     -o build/lrc_tile/views/lrc_tile_ff.lib
   make top-view-check TOP_VIEW_CORNERS=ss TOP_CHECK_VIEW=build/bad_view/sanidine_lrc_%.lib \
     -o build/sanidine_lrc/final/sanidine_lrc.odb

Not checked
-----------

- The input pins' capacitance in the view is not compared with the layout's port nets. The
  check now takes the driving cell's delay from the layout, so a wrong input capacitance in
  the view would pass.
- The bad view was tried at SS only. The views were not rewritten, and no view of a newer
  layout was checked.
