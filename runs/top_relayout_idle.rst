Top on the tile with whole IDLE runs
====================================

The tile of ``7177262`` (the link-control queue that owes a run asked for during another) was
laid out again, so the top was laid out again on its views from synthesis on. The placement, tree
and route stages are those of ``ac86288`` and repeat on the same inputs. Every layout below
differs only in the ECO and touch-up stages. Figures are sign-off's timing subset (``signoff
run signoff/sanidine_lrc.toml --only lock,timing --out build/signoff/top_timingN``) unless marked
as the flow's own or the project's shift-clock check.

First layout
------------

The flow of ``ac86288`` stopped in the touch-up stage (``dbNet_getWire: the object was
destroyed``). A hold buffer that it took out had merged a net that an earlier removal had named
for rerouting. The reroute procedure now looks each named net up by its name, and counts the
names merged away (``flow/top/routed.tcl``). That layout (``top_timing1``) gave:

- func setup -3.8 ps at SS on one end, ``fab_wr_valid[3]`` to the enable of
  ``u_skid_wr3.u_skid_gate``. Two hold buffers that repair had put on the port's own net for
  the valid flags took 50 ps from that path, whose gate takes its clock early;
- hold -18.5 ps at FF in func on 36 ends, all ``u_skid_wr0.main_data_n``. The registers behind
  ``u_skid_wr0.u_main_gate`` come 30 ps after the mean at SS and FF, and the touch-up's last trim
  took out pads that they needed;
- one pin over the slew limit, ``hold35243/A`` at 323.2 ps (limit 320), a hold buffer in the
  notch on ``u_tile4``'s ``bond_tx[84]``, driven by the tile's output over the whole wire;
- the shift-clock check: ``scan_ph0`` skew 129.1 ps at SS (limit under 100). The latest registers
  are the map-table bits behind the ECO stage's buffer after their leaf.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 2 (not kept)
     - far clock pins get a copy of their leaf's buffer, a leaf behind a clock gate gets the
       gate resized; hold buffers driven by a tile or PHY move to its pin; the fabric ports'
       nets kept out of hold repair; pads after the last trim
     - flow: valid flags 19.4 ps short of hold in shift at FF, which no repair could reach;
       not timed in sign-off
   * - 3 (``top_timing2``)
     - the port nets back in the ECO repair, and its hold buffers moved off the branches that
       reach a clock gate's enable onto the other loads
     - setup met; hold -21.7 ps (21 ends, func FF), -3.1 (TT), -8.1 (shift FF); 6 pins over the
       slew limit, the worst ``leaf_copy_clkbuf_0__15608_/A`` at 369.5 ps
   * - 4 (``top_timing3``)
     - the copy midway between the far pins and its input's driver; the gates of late port
       registers resized
     - slew met; setup -11.6 ps on 2 valid flags; hold -1.9 ps (27 ends)
   * - 5 (``top_timing4``)
     - the touch-up makes a pad short of setup smaller before it takes one out, and sizes cells
       for setup at the end
     - setup met; hold -7.0 ps (33 ends, all ``u_skid_wr0.main_data_n``)
   * - 6 (not kept)
     - the gate resize taken out (it left the gate's delay at 51.6 ps against 50.8); an added
       pad counted at 32 ps beside an existing one
     - a hold buffer in a notch at 330.7 ps slew; hold -16.6 ps (41 ends); shift-clock skew
       175.6 ps
   * - 7 (``top_timing6``)
     - layout 5 with pads grown in place (BUFx2, HB2xp67, HB3xp67, HB4xp67) at the end of the
       touch-up, to 8 ps of hold while 8 ps of setup stays
     - hold -2.7 ps (27 ends)
   * - 8 (``top_timing7``)
     - the same, keeping 4 ps of setup
     - hold -1.3 ps (19 ends)
   * - 9 (``top_timing8``, ``dd01a99``)
     - the same, aiming at 12 ps of hold
     - hold -1.3 ps (18 ends); setup, slew and electrical met; shift-clock skew 174.7 ps. Its
       whole run, stopped after 29 minutes, failed the clocks item: four map-table clock pins
       behind the copy at 96.8 ps at TT (limit 60), the worst
       ``g_channel[3].g_entry[6].value[2]``
   * - 10 (``top_timing10``, kept, ``d5f845b``)
     - layout 9 with the clock buffer among the far pins back in place of the copy; the
       touch-up leaves a pad that the ECO's setup repair made ``BUFx2_ASAP7_75t_L`` as it is
     - setup -1.3 ps (2 ends), hold -1.3 ps (18 ends), ``u_phy0/tx_data[96]`` at 320.8 ps;
       shift-clock skew 129.2 ps; whole run below
   * - not timed
     - the registers over the slew target moved next to their leaf's buffer
     - flow: 833 ends short of setup by up to 69.2 ps at the touch-up's start, and the touch-up
       stopped on a path through a buffer that it had taken out (fixed: the buffers are chosen
       first and taken out after)
   * - not timed
     - the clock gate that drives a copy's input resized
     - the ECO's setup repair swapped an entry pad to ``BUFx2_ASAP7_75t_L``, whose delays the
       touch-up does not know, and the touch-up stopped

Whole run
---------

``signoff run signoff/sanidine_lrc.toml -j 8 --record`` at ``7236378`` on layout 10 took 63
minutes. Its figures are the ``sanidine_lrc`` rows of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 307 s
   OPEN  slack        61 of 63 items passed, 317 s
   OPEN  macros       10 of 11 items passed, 929 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  gatesim      22 of 22 items passed, 1451 s
   PASS  clocks       36 of 36 items passed, 1931 s
   OPEN  mutants      1 of 2 items passed, 2438 s
   PASS  drc          3 of 3 items passed, 3119 s
   SIGNOFF OPEN sanidine_lrc (not signed off): 26 passed; open: mutants, macros, slack, electrical; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a4ff5fd`` (layout of ``5677e37``)
     - ``7236378`` (layout of ``d5f845b``)
   * - Func setup at SS
     - -10.2 ps, 2 ends
     - -1.3 ps, 2 ends
   * - Hold, worst corner (FF)
     - +3.7 ps
     - -1.3 ps in func, 18 ends; +6.5 ps in shift and capture
   * - Slew over the limit
     - none
     - ``u_phy0/tx_data[96]``, 320.8 ps at SS
   * - Port registers from the mean arrival (limit 41.65 ps)
     - 34.3, 27.1, 29.9 ps at SS, TT, FF
     - 35.5, 30.3, 31.0 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 55.6 ps
     - 47.5 ps
   * - Static IR drop, bond test (limit 1.7%)
     - 1.06% VDD, 0.95% VSS
     - 0.90% VDD, 0.76% VSS
   * - Mutants, all and control
     - 25 and 20 of 30 and 20
     - 25 and 20 of 30 and 20, the same survivors
   * - Cells placed
     - 76,825
     - 72,351
   * - Shift-clock skew in scan_ph0 at SS (own check)
     - 107.1 ps
     - 129.2 ps

Not met and left open: the 20 fabric ends, the PHY input's slew, the mutants, the macros
'tool:' item, the shift-clock skew and the flat timing of the port paths. The slew miss comes
from the ECO stage's step that moves hold buffers driven by a tile or PHY to its pin: the
legalizer placed some of them where there was room, up to 108 um away, and the buffer then
drives the wire to the PHY. Sign-off read the entries of ``u_skid_wr0`` up to 9 ps worse for
hold than the touch-up stage did before their new wires were laid; a separate stage that grew
pads on the routed wires (tried, not kept) read them at 8 ps or more and changed nothing.

Flat-timing verdict
-------------------

From ``f10c013`` each flat-timing session judges every setup and hold slack that it prints
(each clock, all ends, port paths and internal paths) against ``CHECK_SLACK_LIMIT`` (0 ps) and
ends with ``result=pass`` or ``result=fail`` and the failing figures, and the ``flat-timing``
target fails on a failing session. On a bad input, the top's placed netlist without its clock
tree or SPEF (``make flat-timing CHECK_TOP_STAGE=place CHECK_TOP_SPEF=``), all six sessions
failed and the target exited with an error:

.. code-block:: text

   flat_timing mode=func corner=ss check=setup clock=all wns_ps=-2285.7 tns_ps=-5116833.5 failing_ends=4986
   flat_timing mode=shift corner=ff check=hold clock=all wns_ps=-1024.3 tns_ps=-2963796.0 failing_ends=9562
   flat_timing mode=func corner=ss limit_ps=0 result=fail failures=setup:clock=core_clk,setup:clock=all,setup:scope=ports,...

On the layout of ``d5f845b`` the internal paths pass in every mode and corner (setup +19.1 ps
at SS, hold +8.6 ps at FF), and the port paths fail: func setup -52.6 ps at SS on 3,568 ends
and shift and capture hold -15.4 ps at FF on 962 ends (on ``dd01a99``: +14.2 and +8.6 ps,
-54.7 and -15.6 ps). Their budgets count from the mean clock
arrival that the SDC's helper measures in the flat session, which takes in the tiles' 120,544
registers as well as the top's, so they are not the budgets of the block's ports, which the
top's sign-off times against the top's own mean. The miss stands in ``signoff/pending``.
