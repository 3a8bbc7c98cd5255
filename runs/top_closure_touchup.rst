Top: clock slew, late port registers and the fabric ends, with a touch-up stage
===============================================================================

The top's whole run at ``4c0545d`` on the layout of ``a8760d7`` (``signoff_top_fabric.rst``)
failed the clocks item on two counts and left the slack item open on the fabric ends. This
record takes the three classes in turn. Every layout below is the routed top on the tile of
``b40e6ba``, with the same placement and tree stages as ``a8760d7``; only the ECO stage and the
new touch-up stage change. Figures are sign-off's timing subset (``signoff run
signoff/sanidine_lrc.toml --only lock,timing --out build/signoff/top_timingN``) unless marked
as the flow's own.

Clock pin slew
--------------

Sign-off read 87.4 ps at TT (limit 60) on four map-table register pins, the worst
``u_cfg_master.u_map_table.g_channel[4].g_entry[6].value[1]``. The database showed the cause:
``value[1]`` and ``value[6]`` of that entry were placed at x = 17 um, 115 um from the clock
buffer of their clock gate (``clkbuf_0__15626_`` at x = 132 um) and from the other six bits, so
the leaf net ended in a long wire. They sat there from global placement on. The flow's own
extraction read those pins at 66 to 71 ps at SS, and the next pins, which passed in sign-off,
at 58 ps; it reads long clock wires lighter than sign-off does.

Fix (ECO stage, ``LONG CLOCK LEAVES``): the register clock pins over 50 ps at SS by the flow's
timing get a clock buffer of their own, placed at their centroid, before any other edit. Eight
leaves were split (26 pins), among them the clock-gate outputs of ``u_cfg_master.u_commit``.
Sign-off then read 55.5 ps at TT at most (``g_channel[4].g_entry[2].value[6]``, not split), and
the clocks item passed all of its 36 items other than the pending row (``top_timing8``).

The registers behind a new buffer take their clock one buffer later, which moved their scan hops'
hold: ``g_channel[4].g_entry[6].value[6]`` missed by 12.2 ps at FF in ``top_timing7``. The
touch-up stage below pads their inputs.

Late port registers
-------------------

Sign-off read the read skid 0 valid flags (``u_skid_rd0.main_valid``, ``skid_valid``) 50.6 ps
after the mean arrival at FF (limit 41.65), and 41.35 at TT. Their leaf (``clknet_leaf_18__15695_``
at the lower edge) hangs below ``clknet_leaf_0__15695_``, a 416 um net of group 0's tree that
runs from the map table at the upper edge to the bottom of the die. At FF the wire takes a larger
share of that path than at SS (flow: +39.3 ps at FF, +13.4 at SS).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - the flags move to the input net of their leaf buffer (one buffer up)
     - +33.9 ps at FF by the flow's timing, 5.4 ps gained
   * - 2
     - a second move, onto the 416 um net itself
     - the router laid that net again: the map-table clock gate at its far end
       (``g_channel[1].g_entry[13].u_gate``) took a 390 ps slew (electrical fail, limit 320)
       and its registers missed hold by 42.9 ps (``top_timing7``)
   * - 3 (kept)
     - the flags move, in place, to the net of their group's ungated tree whose driver lies
       within 60 um and whose arrival at SS and FF lies nearest the mean
       (``clknet_leaf_42__15695_``)
     - port skew 29.8 ps at FF, 34.5 at SS (another register), 26.9 at TT; clocks item passed
       (``top_timing8``)

The same rule takes every ungated port register that is more than 12 ps late at FF by the flow's
timing, since the valid flags also need hold from the fabric inputs: it moved the write skid 2
flags and ``ready_q``; for ``u_skid_rd3`` and ``u_skid_wr3`` no net within reach fitted better.

Fabric ends
-----------

At ``a8760d7`` func setup missed by 6.3 ps on 64 entries at SS and hold by up to 27.0 ps at FF
on the valid flags, which were not padded. Two gaps between the flow's timing and sign-off's came
out of the paths:

* The ECO stage times the pads' new wires by estimate. An entry that it left with 8 ps or more
  of setup missed by 6.8 ps in sign-off, and a ``ready_q`` into which its hold repair put six
  buffers missed by 39 ps.
* On the routed wires the flow read the entries' hold in shift at FF 10 to 20 ps worse than
  sign-off (``u_skid_wr2.skid_data[126]``: 16.4 ps against 37.0), because its clock arrivals in
  the group 1 tree differ from sign-off's by up to 15 ps at the reference register. Sign-off
  extracts with OpenROAD's extractor and the layout tool with its own; on the 416 um net above
  both read 5.8 kilo-ohm, and sign-off read 14% more capacitance.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Func setup at SS
     - Hold at FF
   * - ``top_timing7``
     - valid flags padded at their data pins; trims with 16 ps of setup margin; the two moves
       of attempt 2 above
     - -6.8 ps, 72 ends
     - -42.9 ps (the clock gate above)
   * - ``top_timing8``
     - only the flags' branch from the port padded, and that branch kept out of hold repair
     - -8.2 ps, 97 ends
     - -32.3 ps, 4 ends (``u_skid_wr3.main_valid``: the branch had about 90 ps of setup room
       at SS, too little for its hold need at FF)
   * - ``top_timing9``
     - flags padded at their data pins again; a touch-up stage on the routed wires that takes
       out or adds one pad
     - -39.1 ps, 138 ends (the ``ready_q`` above; pads added at 30 ps of cost left an entry
       16 ps short)
     - -10.5 ps, 3 ends (map-table hops behind the split leaves)
   * - ``top_timing10``
     - ECO hold repair keeps 20 ps of setup; the touch-up only takes pads out and then repairs
       hold on the routed wires
     - -22.3 ps, 23 ends (``ready_q``)
     - -6.5 ps, 1 end; a PHY pin at 335 ps slew, from three hold buffers that repair put at
       the tile's end of a 147 um net
   * - ``top_timing11``
     - the touch-up also takes out a hold buffer on each end short of setup, and leaves the nets
       on tile and PHY pins alone
     - -12.2 ps, 7 ends (three valid flags, two entries)
     - -4.2 ps, 1 end (map-table hop into ``g_channel[4].g_entry[9].value[0]``)
   * - ``top_timing12``
     - the touch-up takes a pad out while the pin keeps 0 ps of hold by its own timing (was 4),
       and pads the inputs of the registers behind a split leaf where their hold is under 20 ps
     - -10.2 ps, 2 ends (``u_skid_wr3.main_valid``, ``u_skid_wr6.main_valid`` at -0.9)
     - met in every mode and corner
   * - ``top_timing13`` (``5677e37``)
     - the pads are trimmed once more after the touch-up's hold repair
     - -10.2 ps, 2 ends (the same)
     - met in every mode and corner

The touch-up stage (``flow/top/touchup.tcl``) follows the ECO stage and is the layout's last
edit: it extracts the routed ECO layout, times it in the six scenes, takes out the pad next to
each fabric pin short of setup where the pin's hold can spare it, takes out a hold buffer on
each other end short of setup, pads the inputs of the registers behind a split clock leaf, and
repairs the hold that is left with the fabric's and the macros' nets kept. Only the changed nets
are routed again (about 1,000 cells, 100 s).

Lines from the subset of ``5677e37`` (``build/signoff/top_timing13``, stopped once its slack and
corners items had printed)::

    PASS  parasitics   3 of 3 items passed, 407 s
    PASS  electrical   19 of 19 items passed, 408 s
    OPEN  slack        62 of 63 items passed, 411 s
            fail setup/func/SS: -0.010238 ns (at least 0), fab_wr_valid[3] to u_skid_wr3.main_valid$_DFF_P_/D; 2 of 28369 endpoints miss, by 0.01115 ns in all
    PASS  corners      14 of 14 items passed, 411 s

The clocks figures above come from ``top_timing8``, whose layout had the same clock edits but
not the touch-up stage. The whole run at ``a4ff5fd`` on the layout of ``5677e37``
(``signoff_top_touchup.rst``) read the same: clock slew 55.6 ps at TT, port registers within
34.3 ps of the mean at SS, 27.1 at TT and 29.9 at FF, and the same two setup ends.

Left open
---------

* ``u_skid_wr3.main_valid`` misses setup by 10.2 ps at SS. Sign-off gives it 13.8 ps of hold at
  FF, enough to lose the BUFx2 pad next to its data pin, but the touch-up stage's own timing
  read its hold under the pad's 12 ps and kept the pad. Its clock sits 20 ps after the mean at FF
  by the flow's timing, and no net of its group's tree within 60 um fitted better.
* The project's shift-clock check fails on this layout: ``scan_ph0``'s skew is 107.1 ps at SS
  and 102.1 ps at FF (limit under 100), its latest registers being the map-table bits behind
  the new leaf buffers (98.2 ps at ``a8760d7``, without them).
* The margins of the ECO and touch-up stages were set from the paths of these seven layouts,
  not from a study of the gap between the two extractions.
* The flow's final timing of ``5677e37`` reads setup -6.4 ps at SS on that one end, and hold
  -7.0 ps in shift at FF on four fabric ends (three entries of write skid 0 and
  ``u_skid_wr3.skid_valid``), which sign-off reads at +9.9 to +12.0 ps.
