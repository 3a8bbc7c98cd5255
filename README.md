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

The routed top above is 819.1 by 317.3 um: eight tiles (blue, as their abstracts) in two
mirrored rows with the bond PHYs in their notches, the fabric spine in the strips along the
lower and upper edges, and the control column at the left. The routed tile is in
`runs/lrc_tile_final.png`; both pictures are of the layouts of the whole runs below. The
design is **not signed off and not released**: the tile has a SIGNOFF PASS, the top does
not. The open items stand in `signoff/pending` and in `doc/release_notes.rst`. Each figure
below names the commit and run that made it (records in `runs/`).

The RTL was frozen at `ec1a878` with the outlines that 52% utilization of the tile's L
gives: 190.512 by 136.08 um for the tile (25,925 um2 bounding box) and 819.072 by 317.25 um
for the top (259,851 um2). The protocol models and their review then called for the amended
link and repair rules (CRC marking, train forms, restore lists, lag report, a 22-entry
receive FIFO, bond history, MARK wait, retrain, lists kept through a core reset), which
are in the RTL from `58426ba` with a failing-then-passing bench case each
(`runs/link_rules.rst`, `runs/repair_rules.rst`). They bring the tile to 60,141 cells, 55.7%
of the same L. The specification planned 25,000 cells a tile and 16,000 for the top; the
tile needs 60,141 at replay depth 4 and the top 26,762 of its own, within the limits of
75,000 and 48,000.

Both levels of the amended RTL have a whole sign-off run. The tile's run, started at
`8a5d676`, gives SIGNOFF PASS (`runs/signoff_tile_amended.rst`). The top's run at `41c1402`
is on a layout with two changes of this round: the tile's abstract lists its supply straps in
pieces, so that the top's IR analysis takes the tile's current along the straps
(`runs/top_ir_tiles.rst`), and an ECO stage on the routed top buffers the clocks of early port
registers and repairs hold by mode (`runs/top_eco.rst`). IR drop, port skew and the levels
check now pass. The run's verdict is SIGNOFF FAIL on two rows of the pending list (a clocks
row left in although the check passed, and a mutants row taken out although one survivor too
many remains); both rows are corrected since, and what stays open is hold at TT and FF and
3.4 ps of func setup on fabric inputs, 25 of 30 mutants, and the macros item of the
sign-off command ('tool:').

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload per channel, write and read | 268.8 Gb/s | 268.91 and 268.91 | `8a5d676`, tile whole run |
| Read latency, bond port to fabric port | at most 6 cycles | 6 | `8a5d676`, tile whole run |
| Remap cost above the replay depth | at most 4 cycles | 3 (7 slots, depth 4) | `8a5d676`, tile whole run |
| Freeze time, mismatch to select held | at most 2 cycles | 2 (measured at the ports) | `8a5d676`, tile whole run |
| Bench runs | all pass | 16 of 16 at both levels on the RTL | `8a5d676` tile and `41c1402` top whole runs |
| Gate simulation | all pass | tile 22 of 22, top 22 of 22 | `8a5d676` tile and `41c1402` top whole runs |
| Mutants caught | 26 of 30, 14 of 20 control | tile 27 and 18; top 25 and 18: open (`runs/mutants_amended.rst`, `signoff/pending`) | `8a5d676` tile and `41c1402` top whole runs |
| Coverage, lines and branches | 90% | tile 97.7% and 97.5%, top 97.2% and 96.6% | `8a5d676` tile and `41c1402` top whole runs |
| Tile setup at SS, func | slack not negative | +33.1 ps (hold +7.2 ps, worst corner) | `8a5d676`, tile whole run |
| Tile port registers from the mean arrival | within 41.65 ps | 11.1 ps at SS | `8a5d676`, tile whole run |
| Tile setup at SS, func, placed | within 5% of 0.833 ns | +20.8 ps | `58426ba`, tile flow |
| Top setup at SS, func, placed | within 5% of 0.833 ns (-42 ps) | +146.4 ps (frozen RTL) | `381e376`, top flow |
| Top setup at SS, func, routed | slack not negative | -3.4 ps on 19 ends: open | `41c1402`, top whole run |
| Top hold, routed | slack not negative | func -8.3 ps at TT (12 ends) and -26.7 ps at FF (353), shift and capture -11.4 ps at TT (72) and -25.4 ps at FF (509), met at SS: open | `41c1402`, top whole run |
| Top port registers from the mean arrival | within 41.65 ps | 37.0 ps at SS, 36.9 at TT, 41.55 at FF, none over | `41c1402`, top whole run |
| Top routing, LVS, DRC | clean | 0 router markers, LVS pass, DRC pass (258 rules on 525 of 2,624 windows, as the command samples) | `41c1402`, top whole run |
| Flat timing, func | slack not negative | setup -61.9 ps at SS, hold -53.9 ps at SS and -21.0 ps at FF: open | `416440c` top, `372a37d` tile layouts, flat-timing |
| Flat timing, shift and capture | slack not negative | setup +242.7 ps at SS, hold -32.6 ps at SS and -83.4 ps at FF: open | `416440c` top, `372a37d` tile layouts, flat-timing |
| Tile cells (synthesis) | 25,000 planned, 75,000 allowed | 60,141 | `8a5d676`, tile whole run |
| Top cells of its own (synthesis) | 16,000 planned, 48,000 allowed | 26,762 (68,237 placed, with 11,431 hold buffers of the ECO stage) | `41c1402`, top whole run |
| Tile utilization of the L | 52% at the freeze | 55.7% with the amended rules (floorplan check holds 55.7 +- 2) | `58426ba`, floorplan check |
| SLVT share of cells, routed | at most 28% | tile 9.0%, top 6.6% | `372a37d` tile and `416440c` top layouts, vt_share |
| Tile static IR drop, func, bond test | 0.7% | 0.43% (VDD), 0.45% (VSS) at 34.11 mW | `8a5d676`, tile whole run |
| Top static IR drop, func, with the tiles' power | 1.7% | 0.90% (VDD), 0.90% (VSS) | `41c1402`, top whole run |
| Static IR drop in shift, tile and top summed | 3% | 0.59% (VDD), 0.71% (VSS) | `416440c` top, `372a37d` tile layouts, shift-ir |
| Shift-clock skew within a phase | under 100 ps | 112.9, 96.7, 80.4 and 56.7 ps at SS (91.6 ps at most at FF): scan_ph0 open | `416440c` top layout, shift-clocks |
| Phase offsets | within 10% of 1.25 ns | at most 104.0 ps off at SS (72.2 at FF) | `416440c` top layout, shift-clocks |
| Scan shift of every chain, four-state reset check | pass | pass (16 tile chains on `372a37d`, the top's 8 on `416440c`, and the four-state run) | routed netlists, scan-shift, four-state |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | `8a5d676`, tile whole run |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on two stale rows of the pending list (clocks passed, mutants 25 of 30 unlisted), since corrected; open: slack, mutants, macros (tool) | `41c1402`, top whole run |

The IR-drop maps of both levels and modes in `runs/ir_*.png` were drawn by `make ir-maps`
(`scripts/ir_map.py`) from the tile's run started at `8a5d676`, the top's run at `41c1402`
and the shift-ir check of those layouts; each picture names its runs.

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
