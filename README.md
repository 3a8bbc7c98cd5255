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
design is **not signed off**: neither level has a SIGNOFF PASS, and no release has been made. The open items stand in `signoff/pending`. Each figure below
names the commit and run that made it (records in `runs/`).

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

Both levels of the amended RTL have a whole sign-off run. The tile (`372a37d`) passes every
layout, timing, power and IR check. It failed gate simulation of the bench's capture run,
whose cause was the testbench (fixed since, and passing at gate level in a later run), and fell
one mutant short, which the bench now makes up (27 of 30 in a later mutants run). The top (`44dbd25`) was routed with
estimates that read the extraction rules and port budgets taken after the parasitics
(`runs/top_clock_ports.rst`), which brought func setup from -106.6 ps to -2.3 ps and the
router markers, the LVS short and the DRC markers to none; hold, port skew and IR drop with
the tiles' power stay open.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload per channel, write and read | 268.8 Gb/s | 268.91 and 268.91 | `372a37d`, tile whole run |
| Read latency, bond port to fabric port | at most 6 cycles | 6 | `372a37d`, tile whole run |
| Remap cost above the replay depth | at most 4 cycles | 3 (7 slots, depth 4) | `372a37d`, tile whole run |
| Freeze time, mismatch to select held | at most 2 cycles | 2 (measured at the ports) | `372a37d`, tile whole run |
| Bench runs | all pass | 16 of 16 at both levels on the RTL | `372a37d` tile and `44dbd25` top whole runs |
| Gate simulation | all pass | tile 22 of 22 after the testbench fix of `d6de08c` (20 of 22 in the whole run at `372a37d`), top 22 of 22 | `dc469f4` tile gatesim run, `44dbd25` top whole run |
| Mutants caught | 26 of 30, 14 of 20 control | tile 27 and 18; top 22 and 17: open (`runs/mutants_amended.rst`) | `afe2b26` tile mutants run, `44dbd25` top whole run |
| Coverage, lines and branches | 90% | tile 97.7% and 97.5%, top 97.2% and 96.6% | `372a37d` tile and `44dbd25` top whole runs |
| Tile setup at SS, func | slack not negative | +33.1 ps (hold +7.2 ps, worst corner) | `372a37d`, tile whole run |
| Tile port registers from the mean arrival | within 41.65 ps | 11.1 ps at SS | `372a37d`, tile whole run |
| Tile setup at SS, func, placed | within 5% of 0.833 ns | +20.8 ps | `58426ba`, tile flow |
| Top setup at SS, func, placed | within 5% of 0.833 ns (-42 ps) | +146.4 ps (frozen RTL) | `381e376`, top flow |
| Top setup at SS, func, routed | slack not negative | -2.3 ps on 3 ends: open | `44dbd25`, top whole run |
| Top hold, routed | slack not negative | func -39.8 ps at FF on 1,222 ends, shift and capture -46.4 ps at FF on 1,322: open | `44dbd25`, top whole run |
| Top port registers from the mean arrival | within 41.65 ps | 6 of 5,808 up to 56.4 ps at SS: open | `44dbd25`, top whole run |
| Top routing, LVS, DRC | clean | 0 router markers, LVS pass, DRC pass (258 rules on 525 of 2,624 windows, as the command samples) | `44dbd25`, top whole run |
| Flat timing, func | slack not negative | setup -59.7 ps at SS, hold -72.9 ps at SS and -55.6 ps at FF: open | `44dbd25` top, `372a37d` tile, flat-timing |
| Flat timing, shift and capture | slack not negative | setup +250.9 ps at SS, hold -94.0 ps at FF: open | `44dbd25` top, `372a37d` tile, flat-timing |
| Tile cells (synthesis) | 25,000 planned, 75,000 allowed | 60,141 | `372a37d`, tile whole run |
| Top cells of its own (synthesis) | 16,000 planned, 48,000 allowed | 26,762 | `44dbd25`, top whole run |
| Tile utilization of the L | 52% at the freeze | 55.7% with the amended rules (floorplan check holds 55.7 +- 2) | `58426ba`, floorplan check |
| SLVT share of cells, routed | at most 28% | tile 9.0%, top 8.0% | `372a37d` tile and `44dbd25` top layouts, vt_share |
| Tile static IR drop, func, bond test | 0.7% | 0.43% (VDD), 0.45% (VSS) at 34.11 mW | `372a37d`, tile whole run |
| Top static IR drop, func, with the tiles' power | 1.7% | 1.90% (VDD), 1.77% (VSS): open | `44dbd25`, top whole run |
| Static IR drop in shift, tile and top summed | 3% | 0.58% (VDD), 0.70% (VSS) | `44dbd25` top, `372a37d` tile, shift-ir |
| Shift-clock skew within a phase | under 100 ps | 112.9, 96.8, 80.4 and 56.7 ps at SS (91.6 ps at most at FF): scan_ph0 open | `44dbd25`, shift-clocks |
| Phase offsets | within 10% of 1.25 ns | at most 104.0 ps off at SS (72.2 at FF) | `44dbd25`, shift-clocks |
| Scan shift of every chain, four-state reset check | pass | pass (16 tile chains, the top's 8, and the four-state run, on the routed netlists) | `44dbd25` top and `372a37d` tile layouts, scan-shift, four-state |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL: gate simulation; open: mutants (both pass in later runs of those checks, not yet in a whole run) | `372a37d`, tile whole run |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: IR drop; open: slack, clocks, mutants, macros (tool), levels; the rest failed only on rows of the earlier run that now pass, since removed | `44dbd25`, top whole run |

The IR-drop maps of both levels and modes in `runs/ir_*.png` were drawn by `make ir-maps`
(`scripts/ir_map.py`) from the tile's run at `372a37d`, the top's run at `44dbd25` and the
shift-ir check of those layouts; each picture names its runs.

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
