Top hold and port skew: ECO stage on the routed layout
=====================================================

The top's whole run at ``44dbd25`` missed hold in every mode at FF (func -39.8 ps on 1,222
ends, shift and capture -46.4 ps on 1,322) and left 6 of 5,808 port registers up to 56.4 ps
from the mean arrival at SS (limit 41.65 ps). The flow repaired hold once, after the tree,
under the merged flow constraints and on estimated wires. The records of
``runs/top_clock_ports.rst`` show that those constraints fail hold on about 4,600 ends at FF
where sign-off, mode by mode, finds about 1,300, and that the early port registers are the
skids' flags, which have no clock gate.

Fix
---

A stage ``eco`` between ``reroute`` and ``final`` (``flow/top/eco.tcl``):

* extracts the routed layout and times each mode by its own constraints at SS and FF (six
  scenes);
* puts a BUFx2 in front of the clock pin of every port register whose clock arrives more than
  35 ps before the mean of the core clock's registers at SS (14 registers in the first round,
  none in the second);
* repairs hold in all six scenes at once with a 5 ps margin, then setup;
* legalises only the new and resized cells, with every other cell locked, and routes their
  nets again.

.. code-block:: text

   port delay round 1: mean arrival 598.4 ps, 14 port registers early
   port delay round 2: mean arrival 598.4 ps, 0 port registers early
   eco: 11445 cells added, 17677 nets to route again

Hold repair found 3,271 ends that miss in some scene and inserted 11,431 buffers; the router's
check of the result finds no violation. The stage takes about 3.5 minutes on eight threads.

Figures
-------

The flow's own timing of the final stage by mode (``make top-final-timing``, one corner a
session, extracted wires), before the stage (the layout of ``44dbd25``) and after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Func setup at SS
     - -2.3 ps on 3 ends (sign-off)
     - -0.4 ps on 4 ends
   * - Func hold at FF
     - -39.8 ps on 1,222 ends (sign-off)
     - -21.1 ps on 795 ends
   * - Shift and capture hold at SS
     - -37.1 ps on 16 ends (sign-off)
     - -15.4 ps on 93 ends
   * - Shift and capture hold at FF
     - -46.4 ps on 1,322 ends (sign-off)
     - -36.8 ps on 863 ends
   * - Port registers over 41.65 ps at SS
     - 6 (sign-off)
     - 1 (flow's arrivals, ``u_cfg_pipe2.g_hop[1].wdata_q[15]``, 54.1 ps late)

The top's whole run at ``41c1402`` on this layout (``runs/signoff_top_amended.rst``) gives
func setup -3.4 ps at SS on 19 ends, func hold -26.7 ps at FF on 353 ends (-8.3 ps at TT, met
at SS), shift and capture hold -25.4 ps at FF on 509 ends (-11.4 ps at TT, met at SS), and no
port register over the limit (37.0 ps at SS, 41.55 ps at FF).

What is left
------------

Every remaining hold miss that we read at FF is a fabric input into a skid's data register.
The input's budget counts from the register nearest the mean arrival, early at the fast
corner, and the skid's gated register is clocked late, so the hold check meets the late
capture clock against the early reference:

.. code-block:: text

   Startpoint: fab_wr_data[423] (input port clocked by core_clk)
   Endpoint: u_skid_wr1.skid_data[199]$_DFF_P_
     385.9   u_skid_rd3.skid_data[229]$_DFF_P_/CLK   (reference, early)
     454.4   data arrival time (four hold buffers and the input buffer)
     463.7   u_skid_wr1.skid_data[199]$_DFF_P_/CLK   (capture, late)
     -21.1   slack (VIOLATED)

Repair stops there because more delay on these inputs would break their functional setup at
SS, which the same budget holds to 0.333 ns. Closing them needs the skids' gated registers
and the reference register closer together on the tree, which this stage does not change.
The stage added 11,431 hold buffers and 14 clock buffers: the routed top has 68,237 cells of its
own, against 56,792 at ``44dbd25`` (both counted by ``scripts/vt_share.py``).
