# Sanidine-LRC

Sanidine-LRC is the lane-repair controller between an accelerator's logic die and the
stacked SRAM die, in ASAP7 at 1.2 GHz. It serves eight hybrid-bond channels. Each channel
is a hardened L-shaped tile (`lrc_tile`) that moves one 256-bit flit per cycle in each
direction over 136 bonds and steers data off failed bonds without losing a flit; its
bond PHY (a black box) sits in the tile's notch. The top (`sanidine_lrc`) places the
eight tiles in two mirrored rows and adds the APB slave, the repair-map table, the
bond-test sequencer, the error-count poller and the fabric spine. Full scan runs on four
staggered 200 MHz shift phases.

![Placed tile](runs/lrc_tile_place.png)

The design is **not signed off**. The table below gives each target against the last
measured figure, with the commit and run that made it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Tile setup WNS at SS, func, placed | within 5% of 0.833 ns (-42 ps) | | |
| Top setup WNS at SS, func, placed | within 5% of 0.833 ns (-42 ps) | | |
| Tile cells (synthesis) | 25,000 planned, 75,000 allowed | | |
| Top cells of its own (synthesis) | 16,000 planned, 48,000 allowed | | |
| Tile utilization of the L | 52% | | |
| SLVT share of cells | at most 28% | | |
| Write and read payload per channel | 268.8 Gb/s | | |
| Read latency, bond port to fabric port | at most 6 cycles | | |
| Remap cost above the replay depth | at most 4 cycles | | |
| Static IR drop, func and shift | 3% in total (tile 0.7%, top 1.7%) | not measured | |
| Shift-clock skew within a phase | under 100 ps | not measured | |
| Phase offsets | within 10% of 1.25 ns | not measured | |
| Sign-off, tile and top | SIGNOFF PASS | not run | |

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

The tools needed are the ones in `tools/README.rst`, the `signoff` command, OpenROAD,
OpenSTA, Yosys, Verilator and KLayout with the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench on the RTL through `signoff run --only lock,design,bench` at both
levels, the tile's flow from synthesis through global placement with its floorplan
check, the equivalence proof of the placed tile against the RTL, and `signoff run
--early` at both levels. `make signoff` rebuilds every level to GDS and runs the whole
sign-off, and `make model` runs the protocol models (outside CI).
