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

The routed top above (flow of `d5f845b`) is 819.1 by 317.3 um: eight tiles (blue, as their abstracts) in two
mirrored rows with the bond PHYs in their notches, the fabric spine in the strips along the
lower and upper edges, and the control column at the left. The routed tile is in
`runs/lrc_tile_final.png`. The design is **not signed off and not released**: the tile has a
SIGNOFF PASS, the top does not. The open items stand in `signoff/pending` and in
`doc/release_notes.rst`. Each figure below names the commit and run that made it (records in
`runs/`).

The outlines were frozen with the RTL at `ec1a878`, at 52% utilization of the tile's L: 190.512
by 136.08 um for the tile (25,925 um2 bounding box) and 819.072 by 317.25 um for the top
(259,851 um2). The link and repair rules of the interface note are in the RTL with a bench case
each (`runs/link_rules.rst`, `runs/repair_rules.rst`, `runs/link_lost_rules.rst`), and from
`7177262` an IDLE run asked for during another, as by a NAK received in mid-run, begins when
that run ends, so every run is skip 4, 3, 2, 1, 0 (`runs/signoff_tile_nak.rst`). The
specification planned 25,000 cells a tile and 16,000 for the top; the tile needs 61,227 at
replay depth 4 and the top 26,762 of its own, within the limits of 75,000 and 48,000.

Both levels were laid out again from that RTL. The tile's whole run started at `250929f` gives
SIGNOFF PASS (`runs/signoff_tile_nak.rst`). The top's ECO stage pads each fabric entry on its
own branch, gives far clock pins a clock buffer of their own and moves late ungated port registers to
a nearer-fitting net of their tree; the touch-up stage then trims, pads, sizes and grows pads on
the routed wires (`runs/top_relayout_idle.rst`, earlier steps in `runs/top_closure_touchup.rst`
and `runs/top_fabric_entries.rst`). The top's whole run at `7236378`
on that layout gives SIGNOFF OPEN (26 passed, nothing failed outside the pending list): setup
and hold miss by 1.3 ps on 2 and 18 fabric entries, one PHY input is 0.8 ps over the slew
limit, and mutants (25 of 30) and macros (a 'tool:' item) stay open; clocks, IR, routing, LVS
and DRC pass (`runs/top_relayout_idle.rst`). The project's shift-clock check fails on that
layout (scan_ph0 skew 129.2 ps at SS, limit under 100), and so does its flat-timing check on
the port paths, whose budgets it counts from a mean that takes in the tiles' registers.
`make signoff` on a clean clone of `448bb76` laid out both levels again from the committed
files (the top's final DEF has the MD5 sum of the layout of `d5f845b`), and its whole runs
and own checks repeated every figure of the table below that comes from a whole run or from
one of those checks (`runs/clean_checkout.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload per channel, write and read | 268.8 Gb/s | 268.91 and 268.91 | `250929f`, tile whole run |
| Read latency, bond port to fabric port | at most 6 cycles | 6 | `250929f`, tile whole run |
| Remap cost above the replay depth | at most 4 cycles | 3 (7 slots, depth 4) | `250929f`, tile whole run |
| Freeze time, mismatch to select held | at most 2 cycles | 2 (measured at the ports) | `250929f`, tile whole run |
| Bench runs | all pass | 16 of 16 at both levels on the RTL; again 16 of 16 at both levels with the case `lag_report_repeated` | `250929f`, tile whole run; `7236378`, top whole run (layout of `d5f845b`); `a50c42d`, make ci on a clean clone |
| Gate simulation | all pass | tile 22 of 22; top 22 of 22 | `250929f`, tile whole run; `7236378`, top whole run (layout of `d5f845b`) |
| Mutants caught | 26 of 30, 14 of 20 control | tile 28 and 19; top 25 and 20, the other five argued equivalent: open (`signoff/pending`); with the case `lag_report_repeated`, tile 27 and 18 (mutants 9 and 102, which the whole runs prove equivalent, stay unproved in this run) and top 25 and 20 | `250929f`, tile whole run; `7236378`, top whole run (layout of `d5f845b`); `a50c42d`, make ci on a clean clone |
| Coverage, lines and branches | 90% | tile 97.8% and 97.5%, top 97.3% and 96.6%; the same with the case `lag_report_repeated` | `250929f`, tile whole run; `7236378`, top whole run (layout of `d5f845b`); `a50c42d`, make ci on a clean clone |
| Tile setup at SS, func | slack not negative | +32.5 ps (hold +7.3 ps, worst corner) | `250929f`, tile whole run |
| Tile port registers from the mean arrival | within 41.65 ps | 11.5 ps at SS; clock pin slew 43.6 ps at TT (limit 60) | `250929f`, tile whole run |
| Tile setup at SS, func, placed | within 5% of 0.833 ns | +20.8 ps | `58426ba`, tile flow |
| Top setup at SS, func, placed | within 5% of 0.833 ns (-42 ps) | +146.4 ps (frozen RTL) | `381e376`, top flow |
| Top setup at SS, func, routed | slack not negative | -1.3 ps on 2 ends (`fab_wr_data[685]` into `u_skid_wr3.skid_data[13]`; `u_skid_wr2.main_data_n[7]` at -0.02 ps): open | `7236378`, top whole run (layout of `d5f845b`) |
| Top hold, routed | slack not negative | -1.3 ps at FF in func on 18 fabric entries of `u_skid_wr0.main_data_n`: open; +6.5 ps at FF in shift and capture | `7236378`, top whole run (layout of `d5f845b`) |
| Top port registers from the mean arrival | within 41.65 ps | 35.5 ps at SS, 30.3 at TT, 31.0 at FF; clock pin slew 47.5 ps at TT (limit 60) | `7236378`, top whole run (layout of `d5f845b`) |
| Top routing, LVS, DRC | clean | routing pass, LVS pass, DRC pass (0 markers of the 258 rules); one PHY input at 320.8 ps slew at SS (limit 320): open | `7236378`, top whole run (layout of `d5f845b`) |
| Flat timing, internal paths across the hierarchy | slack not negative | setup +19.1 ps at SS, hold +8.6 ps at FF, every mode | `d5f845b` top layout (tile of `7177262`), flat-timing |
| Flat timing, port paths | slack not negative | func setup -52.6 ps at SS (3,568 ends), shift and capture hold -15.4 ps at FF (962 ends), against a mean that includes the tiles' registers: open (`signoff/pending`) | `d5f845b` top layout (tile of `7177262`), flat-timing |
| Top Liberty views against the layout | within 10 ps | 3.4, 2.7 and 2.1 ps at SS, TT and FF | `d5f845b` top layout (tile of `7177262`), top-view-check |
| Tile cells (synthesis) | 25,000 planned, 75,000 allowed | 61,227 | `250929f`, tile whole run |
| Top cells of its own (synthesis) | 16,000 planned, 48,000 allowed | 26,762 (72,351 placed, with the ECO and touch-up stages' buffers) | `7236378`, top whole run (layout of `d5f845b`) |
| Tile utilization of the L | 52% at the freeze | 56.6% with the amended rules (floorplan check holds 55.7 +- 2) | `b40e6ba`, floorplan check |
| SLVT share of cells, routed | at most 28% | tile 9.5%, top 3.5% | `d5f845b` top layout (tile of `7177262`), vt_share |
| Tile static IR drop, func, bond test | 0.7% | 0.45% (VDD), 0.48% (VSS) at 34.96 mW | `250929f`, tile whole run |
| Top static IR drop, func, with the tiles' power | 1.7% | 0.90% (VDD), 0.76% (VSS) | `7236378`, top whole run (layout of `d5f845b`) |
| Static IR drop in shift, tile and top summed | 3% | 0.61% (VDD), 0.74% (VSS) | `d5f845b` top layout (tile of `7177262`), shift-ir |
| Shift-clock skew within a phase | under 100 ps | 129.2, 83.5, 67.0 and 70.5 ps at SS; 93.9 ps at most at FF: scan_ph0 misses (its latest registers are the map-table bits behind the ECO stage's clock buffers on long leaves): open (`signoff/pending`) | `d5f845b` top layout (tile of `7177262`), shift-clocks |
| Phase offsets | within 10% of 1.25 ns | within 100.6 ps at SS and 55.6 ps at FF | `d5f845b` top layout (tile of `7177262`), shift-clocks |
| Scan shift of every chain, four-state reset check | pass | pass (16 tile chains, the top's 8, and the four-state run) | `d5f845b` top layout (tile of `7177262`), scan-shift-tile, scan-shift-top, four-state |
| Top placement check (PHY in each notch, 2.5 um clearance) | pass | pass | `d5f845b` top layout (tile of `7177262`), check-top-floorplan |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | `250929f`, tile whole run |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; open: slack (2 setup and 18 hold ends, 1.3 ps), electrical (one pin), mutants (25 of 30), macros (tool) | `7236378`, top whole run (layout of `d5f845b`) |

The IR-drop maps of both levels and modes in `runs/ir_*.png` were drawn by `make ir-maps`
(`scripts/ir_map.py`) from the tile's whole run started at `250929f`, the top's whole run at
`7236378` and the shift-ir check of that layout; each picture names its run.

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

It first plans `make signoff` and `make handoff` with `make -n` in an empty build folder and
fails on any file that no rule makes, since a clean checkout builds every level from nothing.
Then it runs three jobs side by side: `signoff run --only lock,design,bench,mutants,coverage`
at each level (testbench on the RTL, mutants and coverage), and the tile's flow from
synthesis through global placement with its floorplan check, followed by the equivalence
proof of the placed tile against the RTL and `signoff run --early` at both levels.

`make signoff` rebuilds every level to GDS and runs the whole sign-off and the project's own
checks. Its last line names the steps that failed; on the handed-off layout these are the own
checks `shift-clocks` and `flat-timing`, whose misses stand in `signoff/pending`, so the target
exits non-zero (`runs/clean_checkout.rst`). `make ir-maps` then draws the IR-drop maps from
those runs, `make handoff` collects the views of both levels with a manifest of their sums,
and `make tile-view-check` and `make top-view-check` compare each level's Liberty views with
its layout. `make model` runs the protocol models (outside CI).
