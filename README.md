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
`runs/lrc_tile_final.png`. The design is **not signed off**. Both levels have reached GDS
and one whole sign-off run each; the open items stand in `signoff/pending`. Each figure
below names the commit and run that made it (records in `runs/`).

The RTL was frozen at `ec1a878` with the outlines that 52% utilization of the tile's L
gives: 190.512 by 136.08 um for the tile (25,925 um2 bounding box) and 819.072 by 317.25 um
for the top (259,851 um2). The protocol models and their review then called for the amended
link and repair rules (CRC marking, train forms, restore lists, lag report, a 22-entry
receive FIFO, bond history, MARK wait, retrain, lists kept through a core reset), which
are in the RTL from `58426ba` with a failing-then-passing bench case each
(`runs/link_rules.rst`, `runs/repair_rules.rst`). They bring the tile to 60,141 cells, 55.7%
of the same L. The whole sign-off runs and the routed top below are still those of the
frozen RTL. The tile of the amended RTL has been routed by the flow (func setup +29.5 ps at
SS and hold +7.6 ps at FF by the flow's own report), but no sign-off run has seen it, and
the top has not been rebuilt on it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload per channel, write and read | 268.8 Gb/s | 268.91 and 268.91 | `517273a`, sign-off bench |
| Read latency, bond port to fabric port | at most 6 cycles | 6 | `517273a`, sign-off bench |
| Remap cost above the replay depth | at most 4 cycles | 3 (7 slots, depth 4) | `517273a`, sign-off bench |
| Bench runs | all pass | 11 of 11 at both levels | `58426ba`, CI |
| Freeze time, mismatch to select held | at most 2 cycles | 2 (measured at the ports) | `58426ba`, CI |
| Mutants caught | 26 of 30, 14 of 20 control | tile 25 and 17, top 22 and 17 (a new draw on the amended RTL): open | `58426ba`, CI |
| Coverage, lines and branches | 90% | tile 97.7% and 97.5%, top 97.2% and 96.6% | `58426ba`, CI |
| Tile setup at SS, func | slack not negative | +28.7 ps (hold at FF +8.3 ps) | `cd77d83`, tile whole run |
| Tile setup at SS, func, amended RTL | slack not negative | +29.5 ps (hold at FF +7.6 ps), flow's own report, not sign-off | `ffc5580`, tile flow |
| Tile setup at SS, func, placed | within 5% of 0.833 ns | +34.5 ps at the freeze, +20.8 ps with the amended rules | `cd77d83` and `58426ba`, tile flow |
| Top setup at SS, func, placed | within 5% of 0.833 ns (-42 ps) | +146.4 ps | `381e376`, top flow |
| Top setup at SS, func, routed | slack not negative | -106.6 ps on 1,798 fabric inputs (hold at FF -44.3 ps): open | `381e376`, top whole run |
| Top router markers at the tiles' fabric edge | none | 116 and one short at `381e376`; none with the grid kept off the edge, in a flow run at four threads (not yet a sign-off run) | `cf459ce`, `runs/top_pin_access.rst` |
| Top port registers from the mean arrival | within 41.65 ps | up to 58.1 ps: open; the tree's spread and three experiments in `runs/top_clock_ports.rst` | `381e376`, top whole run |
| Flat timing, func | slack not negative | setup -217.8 ps at SS, hold -64.5 ps at FF | `e4f20b3`, flat-timing |
| Flat timing, shift and capture | slack not negative | setup +162.7 ps at SS, hold -68.8 ps at FF | `e4f20b3`, flat-timing |
| Tile cells (synthesis) | 25,000 planned, 75,000 allowed | 55,981 at the freeze, 60,141 with the amended rules | `cd77d83` and `58426ba`, tile flow |
| Top cells of its own (synthesis) | 16,000 planned, 48,000 allowed | 26,848 | `ec1a878`, top flow |
| Tile utilization of the L | 52% at the freeze | 51.5% at the freeze, 55.7% with the amended rules (floorplan check holds 55.7 +- 2) | `cd77d83` and `58426ba`, floorplan check |
| SLVT share of cells, routed | at most 28% | tile 8.1%, top 3.7% | `cd77d83` and `381e376`, vt_share |
| Tile static IR drop, func, bond test | 0.7% | 0.44% (VDD), 0.49% (VSS) at 32.6 mW | `cd77d83` layout, bench of `517273a`, tile check run |
| Top static IR drop, func, bond test | 1.7% | 0.97% (VDD), 0.88% (VSS), without the tiles' power: not a real figure yet (see `runs/signoff_first_full.rst`) | `381e376`, top whole run |
| Static IR drop in shift, tile and top summed | 3% | 0.57% (VDD), 0.69% (VSS) | `e4f20b3`, shift-ir |
| Shift-clock skew within a phase | under 100 ps | 135, 163, 46 and 92 ps at SS (73 ps at FF): open | `e4f20b3`, shift-clocks |
| Phase offsets | within 10% of 1.25 ns | up to 175 ps off at SS (102 at FF): open | `e4f20b3`, shift-clocks |
| Scan shift of every chain, four-state reset check | pass | pass (16 tile chains and the top's 8 on the routed netlists) | `e4f20b3`, scan-shift, four-state |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL: structure, power, IR, a stale coverage row; open: mutants, gate simulation, record (all layout and timing checks pass; structure, power, IR and gate simulation pass in a later check run with the committed bench) | `cd77d83`, tile whole run |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: open slack, clocks, routing, LVS (one short), DRC (12 M4 spacing), macros (tool), mutants, levels, record; structure, crossings and sdc since listed; the rest failed only on stale pending rows | `381e376`, top whole run |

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
`make signoff` rebuilds every level to GDS and runs the whole
sign-off, and `make model` runs the protocol models (outside CI).
