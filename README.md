# Sanidine-LRC

Sanidine-LRC is the lane-repair controller between an accelerator's logic die and the
stacked SRAM die, in ASAP7 at 1.2 GHz. It serves eight hybrid-bond channels. Each channel
is a hardened L-shaped tile (`lrc_tile`) that moves one 256-bit flit per cycle in each
direction over 136 bonds and steers data off failed bonds without losing a flit; its
bond PHY (a black box) sits in the tile's notch. The top (`sanidine_lrc`) places the
eight tiles in two mirrored rows and adds the APB slave, the repair-map table, the
bond-test sequencer, the error-count poller and the fabric spine. Full scan runs on four
staggered 200 MHz shift phases.

![Routed tile](runs/lrc_tile_final.png)

The routed tile above is 190.5 by 136.1 um, with the notch for the bond PHY at the top
right. The design is **not signed off**. The tile has reached GDS and one whole sign-off
run, the top has been placed but not routed, and the open items stand in
`signoff/pending`. Each figure below names the commit and run that made it (records in
`runs/`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Payload per channel, write and read | 268.8 Gb/s | 268.91 and 268.91 | `5b217b3`, sign-off bench |
| Read latency, bond port to fabric port | at most 6 cycles | 6 | `5b217b3`, sign-off bench |
| Remap cost above the replay depth | at most 4 cycles | 1 (7 slots, depth 6) | `5b217b3`, sign-off bench |
| Bench runs | all pass | 8 of 8 at both levels | `5b217b3`, sign-off bench |
| Mutants caught | 85% of 30, 70% of 20 control | tile 43% and 60%, top 67% and 55%: open | `f354e12`, CI |
| Tile setup at SS, func | slack not negative | +27.8 ps (hold at FF +8.3 ps) | `5c7f113`, tile first pass |
| Tile setup at SS, func, placed | within 5% of 0.833 ns | +25.5 ps | `5b217b3`, CI |
| Top setup at SS, func, placed | within 5% of 0.833 ns (-42 ps) | -53.2 ps: open (+22.3 ps on the earlier tile views) | `63b7c52`, top placement rerun |
| Tile cells (synthesis) | 25,000 planned, 75,000 allowed | 57,734 | `5b217b3`, CI |
| Top cells of its own (synthesis) | 16,000 planned, 48,000 allowed | 26,776 | `5b217b3`, CI |
| Tile utilization of the L | 52% | 52.9% | `5b217b3`, CI |
| SLVT share of cells (tile, placed) | at most 28% | 5.3% | `5b217b3`, CI |
| Tile static IR drop, func, bond test | 0.7% | 0.41% | `5c7f113`, tile first pass |
| Top static IR drop and shift IR | 1.7%, 3% in total | not measured | |
| Shift-clock skew within a phase | under 100 ps | not measured | |
| Phase offsets | within 10% of 1.25 ns | not measured | |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL (structure, crossings, bench, mutants) | `5c7f113`, tile first pass |
| Sign-off, top | SIGNOFF PASS | not run (no routed top) | |

The top's rerun at `63b7c52` misses on functional-mode paths from `scan_in` ports to the
far tiles' chain inputs (83 ps port budget), after the tile's views were regenerated from
its current layout; the earlier +22.3 ps came from the previous views. The tile's first pass ran on the RTL before the flow-control and APB fixes and the lane
block's change from clock gates to enables, so its layout is one RTL change behind.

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

It runs the testbench on the RTL and the mutants through `signoff run --only
lock,design,bench,mutants` at both levels, the tile's flow from synthesis through global placement with its floorplan
check, the equivalence proof of the placed tile against the RTL, and `signoff run
--early` at both levels. `make signoff` rebuilds every level to GDS and runs the whole
sign-off, and `make model` runs the protocol models (outside CI).
