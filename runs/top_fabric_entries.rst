Top fabric inputs: entries padded apart, hold repaired by mode
==============================================================

On the top of ``9ba7d0a`` (tile of ``b40e6ba``) the sign-off timing subset missed func setup
at SS by 32.0 ps on 669 ends, all fabric inputs into the write skids' main entries, and hold at
FF by 10.3 ps on a scan hop in the map table (``runs/top_skid_clock.rst``). The worst flow path
showed the cause: ``fab_wr_data[212]`` carried seven hold buffers (205 ps at SS) on the wire
that the main entry shares with the skid entry, put there by hold repair in the tree and route
stages, which time the three modes merged.

We read the hold need of these inputs mode by mode before changing the flow. With the reference
pin at the mean and no reconvergence credit, the 5% derates alone ask for a tenth of the clock
latency: about 40 ps in func at FF, 60 ps at SS, and about 100 ps in shift at SS, where the
phases arrive near 1 ns. A main entry has about 280 ps at SS from the port to its flop in func, of which its wire,
input buffer and multiplexer take about 105 ps. The window fits if each entry is padded for its
own need and no more. Padding shared by both entries is sized by the skid entry, which has no
multiplexer. Padding behind the multiplexer by hold repair was no better: in attempt 2 below one
main entry carried six hold buffers and had 31.7 ps of shift hold to spare at FF while it missed
setup by 30.6 ps.

Fix
---

* ``flow/top/fabric.tcl``: every net from a fabric or APB input to the registers it reaches is
  kept out of hold repair in the tree and route stages.
* ``flow/top/eco.tcl``: after the skid entry branches are split off, each entry flop is padded
  on its own branch in the ECO stage, timed in six scenes (func, shift and capture at SS and
  FF, each mode with its own constraints, on the extracted routed wires). A round sizes each
  flop's pads from its hold miss and caps them by its setup at SS. Hold buffers of about 67 ps
  (HB4xp67) give the bulk, plain buffers the rest, and the placer legalizes the new cells after
  every round so that the next round times their placed wires. A pad whose placed wire took more
  setup than allowed is taken out again. The entry nets stay out of the stage's own hold and
  setup repair, whose margin rose from 5 to 12 ps for the map-table hop.
* The pads are made in the database, not one command at a time. Inserting 13,337 buffers one
  by one took 20 minutes (attempt 2); the database edits take seconds.
* The root of scan_ph3 gets two clock buffers in the same stage, for the phase offsets (below).

Attempts
--------

Each attempt is the routed top of the flow at that point, on the tile of ``b40e6ba``. Figures
are from the sign-off timing subset (``signoff run signoff/sanidine_lrc.toml --only
lock,timing --out build/signoff/top_timingN -j 8``) unless marked as the flow's own final timing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Func setup at SS
     - Hold
   * - Before (``9ba7d0a``)
     - shared padding from the tree and route stages
     - -32.0 ps, 669 ends
     - -10.3 ps at FF, 2 ends (map-table hop)
   * - 1
     - shared nets out of tree and route hold repair; one buffer per flop per round
     - stopped in round 5 (25 minutes of insertion)
     - 
   * - 2
     - pads sized per round, inserted one by one
     - -30.6 ps, 469 ends (flow)
     - -9.3 ps at FF (flow)
   * - 3
     - main entry nets kept out too; 24,000 plain buffers made in the database on the flops
     - router stopped at 659 markers after 10 passes
     - 
   * - 4
     - HB4xp67 for the bulk of the delay
     - -59.8 ps, 1,700 ends
     - -2.0 ps at FF, 1 end
   * - 5
     - legalized between rounds, pads that cost setup taken out
     - -21.3 ps, 63 ends
     - met in every mode and corner
   * - 6 (this commit)
     - fabric and APB input cones out of tree and route hold repair
     - -6.3 ps, 64 ends
     - -21.6 ps at FF in func (6 ends), -27.0 ps at FF in shift and capture (4)

Attempt 3 stacked each flop's pads on the flop; the placer then moved 26,975 cells more than 12
rows (one by 455 um) and global routing left 38,474 overflows to repair. With the stronger hold
buffers the pads fell to 13,500, the largest move to 39 um, and the router finished clean.
Attempt 4 sized those buffers at their unloaded delay, and once placed one took 124 ps at SS,
which is what legalizing between rounds cures. In attempt 5 the 63 ends that missed setup were
fabric control inputs (``fab_rd_ready``, ``fab_wr_valid``), ``apb_paddr`` and the APB bridge's
held address, each still carrying hold buffers from the tree and route stages (seven on
``fab_rd_ready[2]``). Keeping every input cone out of those stages cut the worst setup miss to
6.3 ps, with the five worst ends now fabric data into the entries of channels 2 and 3, and left
the inputs' hold to the ECO stage, which closed all but the valid flags.

Lines from the subset of attempt 6 (``build/signoff/top_timing6``)::

    fail setup/func/SS: -0.006344 ns (at least 0), fab_wr_data[587] to u_skid_wr2.skid_data[139]$_DFF_P_/D; 64 of 28369 endpoints miss, by 0.1131 ns in all
    fail hold/func/FF: -0.021634 ns (at least 0), fab_wr_valid[3] to u_skid_wr3.main_valid$_DFF_P_/D; 6 of 28121 endpoints miss, by 0.06029 ns in all
    fail hold/shift/FF: -0.027004 ns (at least 0), fab_wr_valid[7] to u_skid_wr7.skid_valid$_DFF_P_/D; 4 of 28371 endpoints miss, by 0.05217 ns in all

Its parasitics, electrical and corners items passed. The ECO stage's hold repair reported that
it could not close every end within its margin: in shift at FF it stopped at -38.3 ps on 91 ends
by the flow's own timing, where a pad would have broken func setup. The valid flags are not in
the padded set, and their capture clocks sit deep in the group trees (``u_skid_wr0.main_valid`` at 670 ps in shift at FF, against a mean
of about 590).

Shift clocks
------------

The phase trees come out of routing unequal. On ``9ba7d0a`` scan_ph0 came 143.8 ps after
scan_ph3's nominal offset at SS (limit 125) and its skew was 104.1 ps (limit under 100). Two
clock buffers at the root of scan_ph3 bring the offsets within 83.4 ps at SS and 50.8 at FF. A
third buffer on group 0's test input, tried in attempt 4 for the skew, made the skew within
scan_ph0 worse at FF (107.9 ps), because group 0's top registers are the earliest of that phase at
SS but the latest at FF. It was taken out. ``make shift-clocks`` on attempt 6:

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew within a phase (ph0 to ph3)
     - Worst offset from 1.25 ns
   * - SS
     - 98.2, 83.0, 53.8, 66.0 ps
     - +83.4 ps (scan_ph3 to scan_ph0)
   * - FF
     - 88.6, 52.1, 55.5, 70.8 ps
     - +50.8 ps

The scan_ph0 skew at SS passes by 1.8 ps. Its latest registers are tile 0's, whose scan clock
pin is driven one buffer deeper than the other tiles' pins (``clkbuf_leaf_0_clknet_leaf_1__15463_``);
that was not changed.

Not done
--------

* The two hold buffer sizes were chosen from the kit's tables; no other cell was tried.
* The valid flags were not added to the padded set, and the padding's setup cost per pad
  (130 ps for the hold buffer, 40 ps for the plain one) was set once from attempt 4's paths.
* The flow's final timing of attempt 6 was not run; the figures above are sign-off's.
