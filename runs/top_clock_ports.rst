Top fabric ports and the core clock tree
========================================

The routed top of ``381e376`` misses func setup by 106.6 ps at SS on fabric inputs and
hold by 44 ps at FF, and 20 port registers lie up to 58 ps from the mean arrival (limit
41.65 ps). We looked for the cause on the clock and repair stages of that flow, with the
RTL of ``ec1a878``, and ran three experiments. None of them is in the flow yet.

What the paths show
-------------------

At FF, after the clock-tree stage, the fabric input ``fab_wr_data[674]`` is timed from
the clock pin of ``u_cfg_pipe1.g_hop[2].addr_q[0]``, which sign-off's helper picks as the
register nearest the mean arrival (472 ps). Its load ``u_skid_wr3.skid_data[2]`` sits
behind the skid group's clock multiplexer, a tree of four levels and the skid clock gate,
and is clocked at 585 ps. The input then needs 113 ps of delay for hold, and at SS the
same buffers take the setup room that the 415 ps budget leaves.

.. code-block:: text

   clkbuf_leaf_2__15685_/Y            420.9
   u_cfg_pipe1.g_hop[2].u_addr_gate   460.5   (reference register, 472.0)
   ...
   u_skid_wr3.skid_data[2]/CLK                 584.9 incl. hold
   slack (VIOLATED)                           -100.8

The builder reports its own core_clk tree as balanced within 31 to 38 ps, but the timer
finds its registers spread over a wider range, and the spread grows in the next stage:

.. list-table::
   :header-rows: 1

   * - After
     - core_clk registers apart, by the timer (derates, all edges)
   * - functional trees (clock stage)
     - 146 to 154 ps
   * - test trees on the phase nets (cts stage, before repair)
     - 245 ps
   * - repair under the merged constraints (cts stage)
     - 246 ps

The phase trees are built with ``-clk_nets`` on the phase nets only, yet the registers
behind the clock multiplexers come out 90 ps further apart than after the functional
build. The functional subtrees keep their buffers through that stage (88, 62, 75 and 84
behind the four group multiplexers that we counted, before and after), and the phase
trees add 203 buffers of their own, so the change comes from the placement of the new
buffers around the old ones or from how the arrivals are combined, which we have not
separated. The clock gates add the rest: the builder reaches each gate up to 153 ps before
the gate's last register.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Repair after the tree by each mode's own constraints (six scenes: func, shift and
       capture at SS and FF) in place of the merged constraints
     - 8,161 hold buffers, then the buffer limit. Func hold -100.6 ps at FF on 3,149 ends,
       shift and capture -148.4 ps at SS; setup kept (func -18.8 ps at SS). Hold repair
       could not pad the fabric inputs without breaking setup.
   * - Even out the standing trees after the test trees (the tool's tree repair, three rounds,
       skew only)
     - core_clk 171 to 103 ps estimated, func setup met (+12.6 ps), hold unchanged
       (-134 ps SS); scan_ph2 and scan_ph3 worse (86 to 162 ps, 106 to 186 ps)
   * - Take each tile's clock pin off the functional tree and hang it on a tap buffer at a
       node whose arrival plus the tile's insertion (250.6 ps at SS, from its view) meets the
       top's mean
     - The builder's tree from a tap to the tile pin took 90 to 590 ps, so the tile
       registers landed 415 to 1,040 ps against a mean of 846 ps; the choice of node needs
       the tap tree's delay, which we did not model

Conclusions for the next layout
-------------------------------

* The port registers must be balanced as the timer sees them, gates included. Building
  the test trees must not move the functional trees behind the multiplexers, or the
  functional trees must be built, or evened out, after them.
* Hold repair by mode is the right method once that spread is under the skew limit;
  with 110 ps between the reference register and the skid data registers, no repair can
  close both checks.
* The tile's registers come 175 ps after the top's at SS in the flat timing (reference
  register ``u_tile7/u_remap.lead[4]`` at 765 ps against the skid registers at 591 ps),
  which is why flat func setup (-217.8 ps) is worse than the top's own figure. The tap
  experiment is one way to meet it.

Not run: no routed layout or sign-off run was made with any of these changes.

Estimates against extraction
----------------------------

On the amended RTL (flow of ``372a37d``) the routed top missed func setup by 62.8 ps at SS
and hold by 82.3 ps at FF in the flow's own reports by mode, and 253 port registers lay
over 41.65 ps from the mean arrival at SS. We compared the clock arrivals of the core_clk
registers on one database, the clock stage of the frozen RTL, three ways:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean arrival at SS (ps)
     - Spread of the top's own registers (ps)
     - Worst port register off the mean (ps)
   * - Placement estimate, as the flow read it
     - 739.1
     - 700.7 to 776.9
     - 38.3
   * - Global-route estimate
     - 757.1
     - 658.1 to 862.8
     - 105.6
   * - Placement estimate with the extraction rules read
     - 608.0
     - 548.1 to 656.8
     - 59.8
   * - Extracted SPEF of the routed layout
     - 615.6
     - 552.8 to 673.2
     - 62.8

The flow's estimates ignored the extraction rules once wire settings were given (see the
layout settings in ``tools/README.rst``), so the tree builder, the repairs and the placed
reports saw a tree balanced within 40 ps that extraction spread over 120 ps, with channels 2, 3, 6 and 7
early. The stages gave their wire settings after the tool's settings, which replaced the
rules. Further, every stage read the constraints before any parasitics were loaded, so
the reference register of the port budgets (``at_mean_arrival``) was picked on a tree
without wires, and hold repair padded against the wrong register.

Fixes and experiments, all from the same placement, figures from the flow's own timing of
the final stage by mode (``flow/top/timing.tcl``, one corner a session), not from sign-off:

.. list-table::
   :header-rows: 1

   * - Change
     - Func setup SS
     - Func hold FF
     - Shift hold SS / FF
     - Port registers over 41.65 ps (SS)
   * - None (flow of ``372a37d``)
     - -62.8
     - -82.3
     - -127.5 / -79.3
     - 253
   * - Estimates read the extraction rules (``366db36``)
     - -39.4
     - -61.8
     - -102.1 / -76.4
     - 7
   * - And the constraints are read again once parasitics are set (``675f626``)
     - +2.0
     - -42.3
     - -65.3 / -49.8
     - 10
   * - And delay buffers before early registers after the trees, three rounds to the
       80th percentile of the estimated arrivals (390 buffers)
     - -19.1
     - -39.2
     - -60.2 / -52.3
     - 147
   * - And hold repair on the extracted layout under the merged constraints, with reroute
     - not reached
     - not reached
     - not reached
     - 

The first two fixes are in the flow. The delay buffers balanced the estimate (623 to 678 ps)
but not the routed layout, where group 0 came 28 ps late and groups 1 and 3 20 ps early,
so they are not kept. The hold repair on the extracted layout, under the merged
constraints of the flow, found 4,074 ends, reached its limit of 12,315 buffers and undid
its round. Run again on the routed top of ``44dbd25`` with the buffer limit raised to 40%,
it put in 14,365 hold buffers, which legalization could not place, and undid
the round again. The merged constraints fail hold on 4,613 ends at FF, where sign-off, one
mode at a time, finds 1,222 in func and 1,322 in shift (whole run of ``44dbd25``).

What is left comes from the tree: at FF the ungated registers of a skid group (valid and
ready flags) arrive up to 100 ps before the gated data registers of other groups, the
group 2 multiplexer's subtree is the earliest at SS and FF, and the builder reaches the
skid clock gates up to 150 ps before their last register, by its own report. The remaining func
hold misses are on these ports (for example ``u_skid_rd4.main_valid`` to
``fab_rd_valid[4]``, -42.3 ps at FF, launched at 341.5 ps against a reference at 443 ps).
