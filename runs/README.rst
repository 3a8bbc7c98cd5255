Runs
====

One row for each run that decided something. Slack is at SS in func unless the row says
otherwise; hold is at FF. Each record named in the last column has the paths or report
lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Tile, first synthesis
     - ``5c7f113``
     - synthesis
     - -34 (estimate, func SDC)
     - 
     - 
     - 
     - 
     - 8,311
     - ``synth_first.rst``
   * - Top, first synthesis
     - ``28ad442``
     - synthesis
     - -39 (estimate)
     - 
     - 
     - 
     - 
     - 3,891
     - ``synth_first.rst``
   * - Tile, first placement
     - ``5c7f113``, flow of ``d482d1b``
     - detailed placement
     - +15.9
     - 0
     - not timed
     - 
     - 
     - 9,680
     - 
   * - Top, first placement
     - ``28ad442``, flow of ``e8200ed``
     - detailed placement
     - -2,521.5
     - -595,722.6
     - not timed
     - 
     - 
     - 5,262
     - ``top_place_first.rst``
   * - Tile, first pass to GDS and whole sign-off
     - ``5c7f113``, flow of ``f2b57cd``
     - GDS, views, sign-off
     - +27.8 (sign-off)
     - 0
     - +8.3
     - 0
     - 0 beyond the stock classes
     - 10,182
     - ``tile_first_pass.rst``
   * - Bench through sign-off, both levels
     - ``5b217b3``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_first.rst``
   * - CI, tile to placement
     - ``5b217b3``
     - detailed placement
     - +25.5
     - 0
     - not timed
     - 
     - 
     - 9,907.8 (52.9% of the L)
     - 
   * - Top, placement after the configuration pipes
     - ``9171a42``, flow of this landing
     - detailed placement
     - +22.3
     - 0
     - not timed
     - 
     - 
     - 
     - ``top_place_first.rst``
   * - CI with mutants, both levels
     - ``f354e12``
     - early sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 36 minutes; mutants tile 43% and 60%, top 67% and 55%
   * - Top, placement rerun on regenerated tile views
     - ``63b7c52``
     - detailed placement
     - -53.2 (``scan_in`` ports to tiles 3 and 7)
     - -2,145.5
     - not timed
     - 
     - 
     - 
     - 
   * - Tile, replay depth 4, to GDS and whole sign-off
     - ``cd77d83``
     - GDS, views, sign-off
     - +28.7 (sign-off)
     - 0
     - +8.3
     - 0
     - 0 beyond the stock classes
     - 10,133
     - ``signoff_first_full.rst``
   * - Top, placement with the chain ends bounded
     - ``ec1a878``, flow of ``381e376``
     - detailed placement
     - +146.4
     - 0
     - not timed
     - 
     - 
     - 
     - ``top_first_pass.rst``
   * - Top, first pass to GDS and whole sign-off
     - ``ec1a878``, flow of ``381e376``
     - GDS, sign-off
     - -106.6 (sign-off)
     - -79,750
     - -44.3
     - 0
     - 116 router markers, 1 short
     - 
     - ``top_first_pass.rst``, ``signoff_first_full.rst``
   * - Link-control rules, bench at both levels
     - ``061d910``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``link_rules.rst``
   * - Repair rules and freeze figure, bench at both levels
     - ``03a4995``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repair_rules.rst``
   * - Top, clock and repair experiments on the fabric ports
     - ``ec1a878``, flow of ``c765584``
     - repair after the trees
     - -18.8 (flow, placement wires)
     - -36
     - -100.6
     - 
     - 
     - 
     - ``top_clock_ports.rst``
   * - Top, grid kept off the tiles' fabric edge
     - ``ec1a878``, flow of ``cf459ce``
     - final
     - -58.8 (flow)
     - 
     - -79.9
     - 0
     - 0 router markers
     - 
     - ``top_pin_access.rst``
   * - Tile, amended RTL placed in the frozen outline
     - ``58426ba``
     - detailed placement
     - +20.8
     - 0
     - not timed
     - 
     - 
     - 10,442
     - this table
   * - Tile, amended RTL routed
     - ``ffc5580`` (RTL of ``58426ba``)
     - final
     - +29.5 (flow)
     - 0
     - +7.6
     - 
     - 1,088 router markers at the bond pins, as at ``cd77d83``
     - 11,065
     - this table
   * - Tile, amended RTL, whole sign-off
     - ``372a37d``
     - sign-off
     - +33.1 (sign-off)
     - 0
     - +7.2
     - 0
     - 0 (deck, LVS, router)
     - 11,000
     - ``signoff_tile_amended.rst``
   * - Top, amended RTL routed by the flow of the frozen RTL
     - ``372a37d``
     - final
     - -62.8 (flow, by mode)
     - -44,288
     - -82.3
     - 0
     - 0 router markers
     - 
     - ``top_clock_ports.rst``
   * - Top, estimates with the extraction rules and constraints read after the parasitics
     - ``675f626``
     - final
     - +2.0 (flow, by mode)
     - 0
     - -42.3
     - 0
     - 0 router markers
     - 
     - ``top_clock_ports.rst``
   * - Top, delay buffers on early clock sinks (not kept)
     - experiment on ``675f626``
     - final
     - -19.1 (flow, by mode)
     - -3,846
     - -39.2
     - 
     - 
     - 
     - ``top_clock_ports.rst``
   * - Top, hold repair on the extracted layout, merged constraints (not kept)
     - experiment on ``44dbd25``
     - routed ECO
     - +9.3 (flow, merged)
     - 0
     - -59.0 (merged), undone
     - 
     - 
     - 
     - ``top_clock_ports.rst``
   * - Top, amended RTL, whole sign-off
     - ``44dbd25``
     - sign-off
     - -2.3 (sign-off)
     - -4.7
     - -46.4
     - 0
     - 0 (deck on 525 windows, LVS, router)
     - 7,733
     - ``signoff_top_amended.rst``
   * - Tile, amended RTL, whole sign-off: SIGNOFF PASS
     - ``8a5d676``
     - sign-off
     - +33.1 (sign-off)
     - 0
     - +7.2
     - 0
     - 0 (deck, LVS, router)
     - 11,000
     - ``signoff_tile_amended.rst``
   * - Top, abstract with pieced supply straps, IR on the routed top of ``44dbd25``
     - experiment on ``44dbd25``
     - IR analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top_ir_tiles.rst`` (drop 1.90% to 0.93%)
   * - Top, ECO stage: port clock buffers and hold repair by mode
     - ``416440c``
     - final
     - -0.4 (flow, by mode)
     - -0.8
     - -36.8
     - 0
     - 0 router markers
     - 
     - ``top_eco.rst``
   * - Top, whole sign-off with the ECO stage and the pieced tile abstract
     - ``41c1402``
     - sign-off
     - -3.4 (sign-off)
     - -27.5
     - -26.7
     - 0
     - 0 (deck on 525 windows, LVS, router)
     - 8,668
     - ``signoff_top_amended.rst``
   * - CI on a clean clone, both levels' function checks and the tile to placement
     - ``aaca4bd``
     - early sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 35 minutes; mutants tile 27 of 30 (pass), top 25 of 30 (open)
   * - Tile, whole sign-off with the rules for lost link control
     - ``3a15fe3`` (RTL of ``b40e6ba``)
     - sign-off
     - +26.3 (sign-off)
     - 0
     - +7.4
     - 0
     - 0 (deck, LVS, router)
     - 11,146
     - ``signoff_tile_link.rst``
   * - Top on that tile, ECO stage with clock-group delays and skid padding
     - ``9ba7d0a``
     - final, sign-off timing subset
     - -32.0 (sign-off)
     - -5,072
     - -10.3
     - 0
     - not run
     - 
     - ``top_skid_clock.rst``
   * - Top on that tile, fabric-input hold left to the ECO stage alone (not kept)
     - experiment on ``9ba7d0a``
     - final
     - -1.3 (flow, by mode)
     - -2.2
     - -58.6 (flow)
     - 
     - 
     - 
     - ``top_skid_clock.rst``
   * - Top, entries padded by the ECO stage with plain buffers made on the flops (stopped)
     - experiment before ``a8760d7``
     - ECO, detailed route stopped
     - 
     - 
     - 
     - 38,474 (incremental)
     - 659 router markers after 10 passes
     - 
     - ``top_fabric_entries.rst``
   * - Top, entries padded with hold buffers, legalized between rounds, tree-stage padding left on control inputs
     - experiment before ``a8760d7``
     - final, sign-off timing subset
     - -21.3 (sign-off)
     - 
     - met
     - 0
     - 0 (router)
     - 
     - ``top_fabric_entries.rst``
   * - Top, fabric and APB input cones out of tree and route hold repair
     - ``a8760d7``
     - final, sign-off timing subset
     - -6.3 (sign-off)
     - -113
     - -27.0
     - 0
     - 0 (router)
     - 
     - ``top_fabric_entries.rst``
   * - Top, whole sign-off on the layout of ``a8760d7``
     - ``4c0545d``
     - sign-off
     - -6.3 (sign-off)
     - -113
     - -27.0
     - 0
     - 0 (deck, LVS, router)
     - 9,406.5
     - ``signoff_top_fabric.rst``
   * - Top, long clock leaves split; read skid 0 flags moved two buffers up their tree (not kept)
     - experiment after ``4c0545d``
     - final, sign-off timing subset
     - -6.8 (sign-off)
     - -137
     - -42.9 (a clock gate at 390 ps slew)
     -
     -
     -
     - ``top_closure_touchup.rst``
   * - Top, valid flags padded on their branch from the port only (not kept)
     - experiment after ``4c0545d``
     - final, sign-off timing subset
     - -8.2 (sign-off)
     - -245
     - -32.3
     -
     -
     -
     - ``top_closure_touchup.rst``
   * - Top, first touch-up stage on the routed ECO layout (not kept)
     - experiment after ``4c0545d``
     - final, sign-off timing subset
     - -39.1 (sign-off)
     - -439
     - -10.5
     -
     -
     -
     - ``top_closure_touchup.rst``
   * - Top, touch-up takes out hold buffers short of setup, tile and PHY nets kept (not kept)
     - experiment after ``4c0545d``
     - final, sign-off timing subset
     - -12.2 (sign-off)
     - -33
     - -4.2
     -
     -
     -
     - ``top_closure_touchup.rst``
   * - Top, touch-up pads the registers behind split clock leaves and trims twice
     - ``5677e37``
     - final, sign-off timing subset
     - -10.2 (sign-off)
     - -11
     - met
     - 0
     - 0 (router)
     -
     - ``top_closure_touchup.rst``
   * - Top, whole sign-off on the layout of ``5677e37``
     - ``a4ff5fd``
     - sign-off
     - -10.2 (sign-off)
     - -11
     - +3.7
     - 0
     - 0 (deck, LVS, router)
     - 9,440.3
     - ``signoff_top_touchup.rst``
   * - Tile, whole sign-off with whole IDLE runs
     - ``250929f`` (RTL of ``7177262``)
     - sign-off
     - +32.5 (sign-off)
     - 0
     - +7.3
     - 0
     - 0 (deck, LVS, router)
     - 11,265
     - ``signoff_tile_nak.rst``
   * - Top on that tile, flow of ``ac86288`` with the reroute by name
     - experiment after ``250929f``
     - final, sign-off timing subset
     - -3.8 (sign-off)
     - -4
     - -18.5
     -
     -
     -
     - ``top_relayout_idle.rst``
   * - Top, hold buffers off the port branches that reach a clock gate (not kept)
     - experiment after ``250929f``
     - final, sign-off timing subset
     - met
     - 0
     - -21.7
     -
     -
     -
     - ``top_relayout_idle.rst``
   * - Top, leaf copies midway, touch-up makes pads smaller and sizes for setup (not kept)
     - experiment after ``250929f``
     - final, sign-off timing subset
     - met
     - 0
     - -7.0
     -
     -
     -
     - ``top_relayout_idle.rst``
   * - Top, touch-up grows pads in place, 4 ps of setup kept
     - experiment after ``250929f``
     - final, sign-off timing subset
     - met
     - 0
     - -1.3
     -
     -
     -
     - ``top_relayout_idle.rst``
   * - Top, the same aiming at 12 ps of hold (not kept: four clock pins over the slew limit in its whole run)
     - ``dd01a99``
     - final, sign-off timing subset
     - met
     - 0
     - -1.3
     - 0
     -
     -
     - ``top_relayout_idle.rst``
   * - Top, clock buffers among the far clock pins again
     - ``d5f845b``
     - final, sign-off timing subset
     - -1.3 (sign-off)
     - -1.4
     - -1.3
     - 0
     -
     -
     - ``top_relayout_idle.rst``
   * - Top, whole sign-off of the top laid out on the tile of ``7177262``
     - ``7236378`` (flow of ``d5f845b``)
     - sign-off
     - -1.3 (sign-off)
     - -1.4
     - -1.3
     - 0
     - 0 (deck, LVS, router)
     - 8,927.4
     - ``top_relayout_idle.rst``
   * - ``make signoff`` from a clean clone, both levels laid out again (the top with the final DEF of the layout of ``d5f845b``)
     - ``448bb76``
     - sign-off (tile PASS, top OPEN)
     - tile +32.5, top -1.3 (sign-off)
     - top -1.4
     - tile +7.3, top -1.3
     - 0
     - 0 (deck, LVS, router)
     - tile 11,265, top 8,927.4
     - ``clean_checkout.rst``
   * - Bench case ``lag_report_repeated``, on the RTL and on a copy with the partner's lag taken from slots that are not link control
     - ``030cca0``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clean_checkout.rst``
