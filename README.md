# Sanidine-LRC

Sanidine-LRC is the lane-repair controller between an accelerator's logic die and the
stacked SRAM die, in ASAP7 at 1.2 GHz. It serves eight hybrid-bond channels. Each channel
is a hardened L-shaped tile (`lrc_tile`) that moves one 256-bit flit per cycle in each
direction over 136 bonds and steers data off failed bonds without losing a flit; its
bond PHY (a black box) sits in the tile's notch. The top (`sanidine_lrc`) places the
eight tiles in two mirrored rows and adds the APB slave, the repair-map table, the
bond-test sequencer, the error-count poller and the fabric spine. Full scan runs on four
staggered 200 MHz shift phases.

![Routed top](runs/sanidine_lrc_final.png)

The routed top above (flow of `5677e37`) is 819.1 by 317.3 um: eight tiles (blue, as their abstracts) in two
mirrored rows with the bond PHYs in their notches, the fabric spine in the strips along the
lower and upper edges, and the control column at the left. The routed tile is in
`runs/lrc_tile_final.png`. The design is **not signed off and not released**: the tile has a
SIGNOFF PASS, the top does not. The open items stand in `signoff/pending` and in
`doc/release_notes.rst`. Each figure below names the commit and run that made it (records in
`runs/`).

The RTL was frozen at `ec1a878` with the outlines that 52% utilization of the tile's L
gives: 190.512 by 136.08 um for the tile (25,925 um2 bounding box) and 819.072 by 317.25 um
for the top (259,851 um2). The protocol models and their review then called for the amended
link and repair rules (CRC marking, train forms, restore lists, lag report, a 22-entry
receive FIFO, bond history, MARK wait, retrain, lists kept through a core reset), which
are in the RTL from `58426ba` with a failing-then-passing bench case each
(`runs/link_rules.rst`, `runs/repair_rules.rst`). The last two findings of that review, a lost
BTEST and a link whose control breaks while no step runs, are closed from `b40e6ba`: our tile
holds STOP through its bond test and reports an untested direction, each end retrains after
1,152 slots without a decoded flit (holding STOP after the first 1,024), and train counts the
failed bonds (`runs/link_lost_rules.rst`). The tile then has 61,219 cells, 56.6% of the same
L. The specification planned 25,000 cells a tile and 16,000 for the top; the tile needs
61,219 at replay depth 4 and the top 26,778 of its own, within the limits of 75,000 and 48,000.

The tile's whole run started at `3a15fe3`, on the RTL with these rules, gives SIGNOFF PASS
(`runs/signoff_tile_link.rst`). The top's function checks at `3a15fe3` pass the bench and
coverage and catch 24 of 30 mutants (the draw follows the tile's RTL); the bench of `c373f9b`
adds checks for three of the survivors, and the check counts 25 of 30 and 20 of 20 control at
`4c0545d`; the other five survivors are argued equivalent. The top's layout on the new tile
pads each fabric entry on its own branch in the ECO stage, by each mode's own timing, and keeps
the input cones out of hold repair under the merged constraints (`runs/top_fabric_entries.rst`).
From `5677e37` the ECO stage also buffers clock leaves whose far pins broke the clock slew limit,
moves late ungated port registers to a nearer-fitting net of their tree, and pads the skids'
valid flags; a touch-up stage then trims and repairs on the routed wires
(`runs/top_closure_touchup.rst`). The top's whole run at `a4ff5fd` on that layout gives
SIGNOFF OPEN (27 passed, nothing failed outside the pending list): func setup misses by 10.2 ps at SS on 2 ends, hold and the clocks item pass, and
mutants (25 of 30) and macros (a 'tool:' item) stay open (`runs/signoff_top_touchup.rst`). The
project's shift-clock check fails on that layout: scan_ph0's skew is 107.1 ps at SS (limit under
100), its latest registers being the map-table bits behind the new clock buffers.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload per channel, write and read | 268.8 Gb/s | 268.91 and 268.91 | `3a15fe3`, tile whole run |
| Read latency, bond port to fabric port | at most 6 cycles | 6 | `3a15fe3`, tile whole run |
| Remap cost above the replay depth | at most 4 cycles | 3 (7 slots, depth 4) | `3a15fe3`, tile whole run |
| Freeze time, mismatch to select held | at most 2 cycles | 2 (measured at the ports) | `3a15fe3`, tile whole run |
| Bench runs | all pass | 16 of 16 at both levels on the RTL | `3a15fe3`, tile whole run; `3a15fe3`, top function checks |
| Gate simulation | all pass | tile 22 of 22; top 22 of 22 | `3a15fe3`, tile whole run; `a4ff5fd`, top whole run (layout of `5677e37`) |
| Mutants caught | 26 of 30, 14 of 20 control | tile 27 and 18; top 25 and 20, the other five argued equivalent: open (`signoff/pending`) | `3a15fe3`, tile whole run; `a4ff5fd`, top whole run (layout of `5677e37`) |
| Coverage, lines and branches | 90% | tile 97.8% and 97.5%, top 97.3% and 96.6% | `3a15fe3`, tile whole run; `3a15fe3`, top function checks |
| Tile setup at SS, func | slack not negative | +26.3 ps (hold +7.4 ps, worst corner) | `3a15fe3`, tile whole run |
| Tile port registers from the mean arrival | within 41.65 ps | 10.9 ps at SS | `3a15fe3`, tile whole run |
| Tile setup at SS, func, placed | within 5% of 0.833 ns | +20.8 ps | `58426ba`, tile flow |
| Top setup at SS, func, placed | within 5% of 0.833 ns (-42 ps) | +146.4 ps (frozen RTL) | `381e376`, top flow |
| Top setup at SS, func, routed | slack not negative | -10.2 ps on 2 ends (`fab_wr_valid[3]` into `u_skid_wr3.main_valid`; `u_skid_wr6.main_valid` at -0.9 ps): open | `a4ff5fd`, top whole run (layout of `5677e37`) |
| Top hold, routed | slack not negative | met in every mode and corner (+3.7 ps at FF in shift and capture, +4.6 ps in func) | `a4ff5fd`, top whole run (layout of `5677e37`) |
| Top port registers from the mean arrival | within 41.65 ps | 34.3 ps at SS, 27.1 at TT, 29.9 at FF; clock pin slew 55.6 ps at TT (limit 60) | `a4ff5fd`, top whole run (layout of `5677e37`) |
| Top routing, LVS, DRC | clean | routing pass, LVS pass, DRC pass (0 markers of the 258 rules) | `a4ff5fd`, top whole run (layout of `5677e37`) |
| Flat timing, internal paths across the hierarchy | slack not negative | setup +20.7 ps at SS, hold +8.1 ps at FF, every mode | `5677e37` top layout (tile of `b40e6ba`), flat-timing |
| Flat timing, port paths (reported, judged by the top's sign-off) | | func setup -63.6 ps at SS, shift and capture hold -39.5 ps at FF, against a mean that includes the tiles' registers | `5677e37` top layout (tile of `b40e6ba`), flat-timing |
| Top Liberty views against the layout | within 10 ps | 3.3, 2.6 and 2.1 ps at SS, TT and FF | `5677e37` top layout (tile of `b40e6ba`), top-view-check |
| Tile cells (synthesis) | 25,000 planned, 75,000 allowed | 61,219 | `3a15fe3`, tile whole run |
| Top cells of its own (synthesis) | 16,000 planned, 48,000 allowed | 26,762 (76,825 placed, with the ECO and touch-up stages' buffers) | `a4ff5fd`, top whole run (layout of `5677e37`) |
| Tile utilization of the L | 52% at the freeze | 56.6% with the amended rules (floorplan check holds 55.7 +- 2) | `b40e6ba`, floorplan check |
| SLVT share of cells, routed | at most 28% | tile 8.5%, top 2.7% | `b40e6ba` tile and `5677e37` top layout (tile of `b40e6ba`), vt_share |
| Tile static IR drop, func, bond test | 0.7% | 0.37% (VDD), 0.38% (VSS) at 34.93 mW | `3a15fe3`, tile whole run |
| Top static IR drop, func, with the tiles' power | 1.7% | 1.06% (VDD), 0.95% (VSS) | `a4ff5fd`, top whole run (layout of `5677e37`) |
| Static IR drop in shift, tile and top summed | 3% | 0.61% (VDD), 0.74% (VSS) | `5677e37` top layout (tile of `b40e6ba`), shift-ir |
| Shift-clock skew within a phase | under 100 ps | 107.1, 82.8, 53.7 and 65.8 ps at SS; 102.1 ps at most at FF: scan_ph0 misses (its latest registers sit behind the ECO stage's new clock buffers): open | `5677e37` top layout (tile of `b40e6ba`), shift-clocks |
| Phase offsets | within 10% of 1.25 ns | within 83.1 ps at SS and 50.6 ps at FF | `5677e37` top layout (tile of `b40e6ba`), shift-clocks |
| Scan shift of every chain, four-state reset check | pass | pass (16 tile chains on `b40e6ba`, the top's 8 on `5677e37`, and the four-state run) | routed netlists, scan-shift, four-state |
| Top placement check (PHY in each notch, 2.5 um clearance) | pass | pass | `5677e37` top layout (tile of `b40e6ba`), check-top-floorplan |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | `3a15fe3`, tile whole run |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; open: slack (2 setup ends), mutants (25 of 30), macros (tool) | `a4ff5fd`, top whole run (layout of `5677e37`) |

The IR-drop maps of both levels and modes in `runs/ir_*.png` were drawn by `make ir-maps`
(`scripts/ir_map.py`) from the tile's whole run started at `3a15fe3`, the top's whole run at
`a4ff5fd` and the shift-ir check of those layouts (the top laid out by the flow of `5677e37`);
each picture names its runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, link-partner model, reference model, PHY model |
| `sdc/` | constraints by level and mode |
| `flow/` | layout scripts by level and stage |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `model/` | Murphi models of the link protocol and the receive pipeline |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The tools needed are the four in `tools/README.rst` (synthesis, layout, simulation and
equivalence), the `signoff` command, OpenROAD, OpenSTA, Yosys, Verilator and KLayout with
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and `rumur` (Debian) for
`make model`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three jobs side by side: `signoff run --only lock,design,bench,mutants,coverage`
at each level (testbench on the RTL, mutants and coverage), and the tile's flow from
synthesis through global placement with its floorplan check, followed by the equivalence
proof of the placed tile against the RTL and `signoff run --early` at both levels.

`make signoff` rebuilds every level to GDS and runs the whole sign-off and the project's own
checks. `make ir-maps` then draws the IR-drop maps from those runs, `make handoff` collects
the views of both levels with a manifest of their sums, and `make tile-view-check` and
`make top-view-check` compare each level's Liberty views with its layout. `make model` runs
the protocol models (outside CI).
