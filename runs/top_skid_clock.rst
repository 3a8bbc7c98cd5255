Top hold on the fabric inputs: skid clocks and hold padding
===========================================================

The top's whole run at ``41c1402`` (``runs/signoff_top_amended.rst``) missed hold on fabric
inputs into the skids' data flops at TT and FF in every mode, and func setup at SS by 3.4 ps.
The ECO stage had stopped padding these inputs because more delay broke their func setup at SS.
We read the clock arrivals on the final layout of that flow before changing anything.

Arrivals
--------

Every skid gate (``u_main_gate`` and ``u_skid_gate`` of each ``lrc_top_skid``) drives 240 flops
through a subtree of two or three levels (8 to 24 buffers). The gate's clock pin is 36 to 50 ps
ahead of its flops at FF and about 90 ps at SS. The tree builder balanced these branches against
the rest of the tree, and within one skid the gated flops sit only 10 to 13 ps (FF) after the
ungated flags.

The larger offsets are between the four clock groups, each behind its own clock multiplexer
(midpoint arrivals of the core clock's registers against their mean, flow timing of the final
stage):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS (mean 599.1 ps)
     - FF (mean 414.7 ps)
   * - 0 (control column, channels 0 and 1)
     - 3,940
     - +13.9
     - +16.9
   * - 1 (channels 2 and 3)
     - 2,252
     - +6.2
     - +6.8
   * - 2 (channels 4 and 5)
     - 2,252
     - -22.6
     - -31.3
   * - 3 (channels 6 and 7)
     - 2,252
     - -8.0
     - -5.0

The tree below the group 2 multiplexer is about 75 ps shorter at FF than those of groups 0 and
1, and the builder delayed that multiplexer's input by only 27 ps. At the clock and tree stages
the estimates put the groups up to 100 ps apart, so the builder was working from numbers that
routing did not keep.

For the worst hold path of that run (``fab_wr_data[423]`` into ``u_skid_wr1.skid_data[199]``
at FF) the 78 ps between the reference flop's early clock (385.9 ps,
``u_skid_rd3.skid_data[229]``, at the mean) and the capture flop's late clock (463.7 ps) is made
up as follows:

* 58 ps of early and late derate on the two clock paths of about 415 ps each. The launch is the
  port's reference pin, so no reconvergence credit is given, and this part comes with any
  capture flop, also one at the mean.
* 17 ps because group 0 lies above the mean.
* 3 ps from the skid's gate within group 0.

With 8 ps of uncertainty and 3.9 ps of hold time the input needs about 90 ps at FF. Hold repair
had put its buffers on the wire from the port to the input buffer, and that wire also feeds the
main entry's multiplexer. At the ends that still missed, the main entry had 17 to 28 ps of setup
left at SS and the skid entry 105 to 115 ps. Padding was therefore blocked by the main entry's
setup, and not by the skid entry's own path.

Fix
---

Both changes are in the ECO stage (``flow/top/eco.tcl``), on the extracted routed layout:

* A group whose registers arrive more than 10 ps before the mean at SS gets a clock buffer
  (BUFx4) on the functional input of its multiplexer. The shift and capture trees are left as
  they are. On this layout groups 2 and 3 were delayed. The groups now lie within 15 ps of each
  other at SS (+3.1, -4.8, -8.0, +7.3) and within 34 ps at FF (+10.6, +0.4, -22.9, +4.1).
* Each skid entry flop on a net that it shares with the main entry's multiplexer gets a buffer
  of its own (1,051 flops). The nets from that split back to the port are kept out of hold
  repair, and the skid entry flops are padded on their own branch, one BUFx2 per round, while
  they miss hold in some scene and have more than 35 ps of setup at SS (1,016, 571, 24 and
  1 flops in four rounds). Hold repair then pads the main entry behind its multiplexer.

Gate splitting in ``rtl/lrc_top_skid.sv`` was not tried. The gated flops sit 10 to 13 ps after
the flags at FF, so smaller gates could move them by no more than that. Letting the builder copy
clock gates was not tried either, for the same reason.

Figures
-------

Sign-off figures before the change are those of the whole run at ``41c1402``, quoted from
``runs/signoff_top_amended.rst``, and were not run again. The figures after the change come from
``signoff run signoff/sanidine_lrc.toml --only lock,timing,clocks --out build/signoff/top_timing -j 8``.
The flow's figures come from ``make top-final-timing`` (one corner a session, extracted wires).
The group and port register arrivals were read in a session of the router on the final
database and its SPEF, by the midpoint of each register's early and late clock arrival, as the
ECO stage reads them. Those scripts were not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Func setup at SS (sign-off)
     - -3.4 ps, 19 ends
     - -5.1 ps, 148 ends
   * - Func hold at TT / FF (sign-off)
     - -8.3 ps (12) / -26.7 ps (353)
     - +13.0 ps / -1.5 ps (3)
   * - Shift and capture hold at TT / FF (sign-off)
     - -11.4 ps (72) / -25.4 ps (509)
     - +13.0 ps / -3.8 ps (4, APB bridge)
   * - Hold at SS, all modes (sign-off)
     - met
     - met (+27.3 ps)
   * - Func setup at SS (flow)
     - -0.4 ps, 4 ends
     - -5.8 ps, 236 ends
   * - Func hold at FF (flow)
     - -21.1 ps, 795 ends
     - -0.4 ps, 3 ends
   * - Shift and capture hold at SS / FF (flow)
     - -15.4 ps (93) / -36.8 ps (863)
     - +23.8 ps / -11.2 ps (276)
   * - Clock groups apart at SS / FF (flow)
     - 36.5 / 48.2 ps
     - 15.3 / 33.5 ps
   * - Worst port register from the mean at SS / FF (flow)
     - 54.1 / 47.3 ps, one over 41.65 at each
     - 43.1 / 40.8 ps, one over at SS (``u_cfg_pipe2.g_hop[1].wdata_q[15]``)
   * - Worst port register from the mean at SS / TT / FF (sign-off)
     - 37.0 / 36.9 / 41.55 ps
     - 31.8 / 28.6 / 33.1 ps, none over (limit 41.65)

Lines from the sign-off run::

    fail setup/func/SS: -0.005081 ns (at least 0), fab_wr_data[1701] to u_skid_wr7.main_data_n[133]$_DFF_P_/D; 148 of 28369 endpoints miss
    fail hold/func/FF: -0.001466 ns (at least 0), fab_wr_data[292] to u_skid_wr1.main_data_n[68]$_DFF_P_/D; 3 of 28125 endpoints miss
    fail hold/shift/FF: -0.003753 ns (at least 0), u_apb_bridge.addr_hold[0]$_DFF_P_/QN to u_apb_bridge.request_addr[0]$_DFF_P_/D; 4 of 28371 endpoints miss
    port_skew/func/FF/core_clk pass 0.033064 ns (at most 0.04165), u_skid_rd4.main_data_n[62]$_DFF_P_/CLK at 0.3997, mean 0.4327; 0 of 5808 port registers over

The run took 42 minutes. Its other items (parasitics, electrical, corners, exceptions, clocks,
sdc, constrained) passed, and lock had no reference to compare against.

What is left
------------

Func setup at SS now misses on 148 ends, all on fabric inputs and mostly in the main entries of
channels 7, 6, 3 and 2. In sign-off each of them has 15 to 50 ps of hold in hand at FF. Their hold
buffers come from the tree and route stages, which pad on estimates under the merged flow
constraints, and from ECO scenes whose shift-mode budgets count from another reference flop than
sign-off's (the flow finds -11.2 ps of shift hold at FF on ends that sign-off finds met). The
ECO stage's own setup repair ran and was taken back by the router because it ended worse than it
began.

One attempt to remove those buffers did not work. We took every hold buffer on these paths out
in the ECO stage (14,231) and padded again. Hold repair pads a path from its start, and with the
shared nets kept out it left the main entries unpadded: func hold at SS went to -68.0 ps and shift
hold at FF to -73.2 ps on about 800 ends, and the stage took 23 minutes. That change was not
kept.

The shift-clock skew within scan_ph0 (112.9 ps at SS) was not looked at.

With the tile of ``b40e6ba``
----------------------------

The tile with the rules for lost link control places its fabric pins anew, and the top built
on it with this ECO stage (flow of ``9ba7d0a``) gives, in the flow's own timing of the final
stage: func setup -30.9 ps at SS on 586 ends, 180 of them in ``u_skid_wr0``'s main entry, hold
+4.7 ps at FF in func and -1.4 ps (3 ends) in shift and capture, met at SS. The worst setup path
shows the cause named above: ``fab_wr_data[212]`` carries seven hold buffers from the tree and
route stages (205 ps at SS) on the wire that it shares with the main entry.

A third attempt left the fabric inputs out of hold repair at the tree and route stages, so that
only the ECO stage, mode by mode on extracted wires, would pad them. Its skid branches then took
six rounds of padding, and hold repair behind the multiplexers did not close the main entries:
func setup -1.3 ps at SS (2 ends), but hold -37.9 ps at SS and -54.7 ps at FF in func, and -74.8
ps at SS and -58.6 ps at FF in shift (755 to 1,040 ends). It was not kept. Closing these inputs
needs the main entry padded on its own branch as the skid entry is, or a fabric budget whose
hold and setup windows both fit the spread of the scan phases at SS.
