First whole sign-off runs of both levels
========================================

Each level went through one whole ``signoff run`` after it reached GDS. The tile ran on the
layout of ``cd77d83`` (replay depth 4), the top on the layout of ``381e376`` (RTL of
``ec1a878``) with the tile's views and report of that tile run. Both ran with eight jobs.
The bench was being sharpened while the tile run was under way, so its bench-driven checks
read two versions of it (see below).

Tile at ``cd77d83``
-------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        13 of 13 items passed
   PASS  routing      6 of 6 items passed
   FAIL  coverage     3 of 4 items passed
   OPEN  mutants      0 of 1 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       21 of 21 items passed
   OPEN  gatesim      13 of 16 items passed
   figures: synth_cells=55981 die_area_um2=25925 cell_area_um2=10133 setup_slack_ns=0.028704
            hold_slack_ns=0.008307
   SIGNOFF FAIL lrc_tile (not signed off): 20 passed; failed: coverage, structure, power, ir;
            open: mutants, gatesim, record

All layout and timing checks passed: setup +28.7 ps at SS and hold +8.3 ps at FF, with
clean DRC, LVS and routing. The router's own 1,088 markers at the bond pins, one on each pin
where it takes the notch for an obstruction, are not sign-off markers. Coverage passed and
failed only on its stale pending row. The ``[[allow]]`` entry for the unread configuration
data named the range ``cfg_wdata[31:8]``, which matches no bit, and now lists the bits.

The bench check passed on the RTL early in the run. The mutants, power, IR and gate
simulation checks copied the bench later, while new checks were being added to it, and ran
``bond_test`` and ``crc_error`` against an unfinished version: the partner counted errors
on an idle bond, and an idle lane counted from its first idle slot. The committed bench
passes all eight runs on the RTL at both levels (``517273a``, and CI at ``4fda6eb``). These
four checks have not been run again in a whole run. A run of structure, power, IR and gate
simulation alone, with the committed bench on the same layout, passed all four (32.6 mW,
0.44% drop on VDD and 0.49% on VSS).

Top at ``381e376``
------------------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed
   OPEN  structure    5 of 6 items passed
   PASS  design       14 of 14 items passed
   OPEN  crossings    7 of 8 items passed
   OPEN  slack        53 of 63 items passed
     fail setup/func/SS: -0.10656 ns, fab_wr_data[102] to u_skid_wr0.main_data_n[102]$_DFF_P_/D;
          1798 of 28352 endpoints miss
     fail hold/func/FF: -0.044335 ns, fab_wr_data[1679] to u_skid_wr7.skid_data[111]$_DFF_P_/D;
          449 of 28094 endpoints miss
   PASS  bench        13 of 13 items passed
   OPEN  macros       10 of 11 items passed
     fail overlap: 8 overlaps: u_phy0 and u_tile0 at (21.6, 17.28) ...
   PASS  coverage     3 of 3 items passed
   OPEN  lvs          6 of 7 items passed
     fail shorts: 1 shorts: _02015_ to _30812_
   OPEN  routing      4 of 13 items passed
   OPEN  clocks       35 of 36 items passed
     fail port_skew/func/SS/core_clk: 0.058113 ns (at most 0.04165), 20 of 5808 port registers over
   OPEN  sdc          29 of 31 items passed
     fail driver/func: scan_in[0] ... no [[timing.port]] gives its driver

Antenna, size, placement, equivalence, RTL, grid, parasitics, electrical, corners, power,
IR, exceptions, constrained and gate simulation passed; each of these failed only on its
stale pending row. The IR check read 0.97% on VDD and 0.88% on VSS against 1.7%, but the
power check gave the eight tiles no power: a hardened block's power comes from its own
run's power check, which failed in the tile run above. That drop is therefore the top's
own share alone. Top-level findings:

* Setup misses on fabric inputs to the write skid registers. Their minimum delay counts
  from the mean arrival of a 550 ps tree at FF, and with the 5% derates each needs 60 to
  100 ps of hold there. Hold repair in the flow's merged constraints padded some inputs by
  up to 290 ps (seven buffers), which the maximum delay of 415 ps then does not leave room
  for. Hold still misses by 44 ps on other fabric inputs.
* 20 port registers, the skid entries' ``ready_q`` among them, lie up to 58 ps from the mean
  arrival at SS.
* DRC found 12 M4 spacing markers (M4.S.2) at the same fabric pins, on 525 of 2,624
  windows.
* The macro check takes each tile's outline for its area and reports the PHY in its notch.
* The router left one short and 115 spacing markers at the tiles' bottom-edge fabric pins.
* The functional mode gave the chain ends no driver and load, and the chain inputs into the
  tiles no crossing entry; both are in the configuration now.

The own checks of ``e4f20b3`` on the same layouts are in the README: flat timing, phase
skew and offsets (which fail at SS), shift IR, the scan shift of every chain on the routed
netlists and the four-state check (both pass).
