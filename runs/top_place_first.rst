First placement of the top
==========================

The top was placed with the tiles as macros (two rows of four, upper row mirrored,
channels of 11.1 um) and a Liberty view written from the placed tile, on the RTL of
commit ``28ad442``.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS at SS (ps)
     - TNS (ps)
   * - Timing-driven global placement
     - -1,693.9
     - -581,074.6
   * - After repair and detailed placement
     - -2,521.5
     - -595,722.6

The 1,091 failing endpoints all lay on the configuration fan-out from the control
column: ``u_apb_bridge.request_addr`` to the configuration master's per-tile registers
and back through ``rdata_hold``. The column sits at the left end of a die about 800 um
wide, so the path to tiles 3 and 7 crosses 600 to 800 um in one 833 ps cycle. The test
clocks missed on the same paths (scan_ph0 -1,170 ps). Placement cannot fix a path that
long.

Fix: each tile got a configuration pipe of two register stages each way
(``lrc_top_cfg_pipe``), on its own channel's clock group, carrying requests, responses,
events and the released core reset (commit ``9171a42``). The pipes are uniform, so a
bond-test start still reaches every tile of a mask in the same cycle. They add 1,316
flops. The placement after the fix is recorded in the run table.

The PHY overlaps its tile's bounding box by design (it sits in the notch), and the
placer refuses that: the macro placer stops, and so does the placement check. The flow
accepts exactly these eight overlaps, and ``scripts/check_top_floorplan.py`` checks
that each PHY lies inside its own tile's notch.
