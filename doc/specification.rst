Sanidine-LRC specification
==========================

Sanidine-LRC is the lane-repair controller between the accelerator's logic die and the
stacked SRAM die. It serves eight hybrid-bond channels in ASAP7 at 1.2 GHz. Each channel
is one hardened tile, ``lrc_tile``, placed eight times at the top, ``sanidine_lrc``, with
its bond PHY (``bond_phy``, a black box) in the tile's notch. A tile moves one 256-bit flit
per cycle in each direction over 136 bonds (128 data and 8 spares, two bits per bond per
cycle) and repairs failed bonds by steering positions onto good ones without losing a
flit. Ports, registers and the bond protocol are given in the interface note
(*Sanidine-LRC interface*). This note gives the structure, the pipelines, the clocks and
the derivations of the main sizes.

Throughput
----------

A slot per cycle per direction at 1.2 GHz carries 272 bits, so the bonds run at
2.4 Gb/s each and a direction at 326.4 Gb/s raw. The 128 data positions carry
256 bits (307.2 Gb/s), of which 224 are payload (268.8 Gb/s). The fabric streams accept
one flit per cycle, so the payload rate is met when no link-control flit is sent.
Link control takes a slot only for a step, a change of flow-control state, a repeat of
that state while a stream is stopped or starved or the receive pipeline lags, or a bond
test.

Tile
----

Receive path
~~~~~~~~~~~~

One register per stage, all on ``clk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Function
   * - R1
     - ``bond_rx`` input register
     - 272 raw bits; the same slot enters the replay buffer and the lane checkers
   * - R2
     - crossbar output
     - Position p takes lane p + s(p) of the raw slot at the current lag
   * - R3
     - decode 1
     - Data CRC, the three copy checks of a link-control record
   * - R4
     - decode 2
     - Rebuild of the link-control flit, one-position compare, classification
   * - R5
     - ``fab_rd`` output register
     - Fed from the receive FIFO, or straight from R4 when the FIFO is empty
   * - R6
     - top skid buffer
     - Top ``fab_rd`` ports

A data flit reaches the top's fabric port six cycles after it enters the tile's
``bond_rx`` register, which meets the limit of six. The budget has no spare cycle. The
CRC of a 240-bit body is an XOR tree of depth seven at most, and the rebuild of a
link-control flit is a function of its 56 record bits, so R3 and R4 each hold about a
dozen gate levels.

Transmit path
~~~~~~~~~~~~~

The top skid buffer feeds the tile's ``fab_wr`` input register (T1). T2 computes the CRC.
T3 chooses between the data flit and a pending link-control flit. The transmit crossbar
and the lane pattern generators feed the ``bond_tx`` output register (T4). A
link-control flit is built in T3 from its record: three copies and the CRC XOR 0x555D,
which is again an affine function of the record.

Lane units
~~~~~~~~~~

Every transmit bond has a PRBS-7 generator (x^7 + x^6 + 1, two bits per cycle, bit 2j
first). Lane j starts from state (j mod 127) + 1 at reset, so neighbouring lanes are at
different phases and a bridge between idle bonds shows as errors.

Every receive lane has a checker. It forms the lane's residue (each received bit XOR the
bits six and seven before it), which is 00 on a PRBS-7 pattern. In the live state the
checker of an idle lane counts each slot with a nonzero residue in its 8-bit saturating
``LANE_ERR``, once the lane has been idle for 32 slots. The delay covers the round trip
in which the transmitter still drives data on a bond that the receiver has just vacated.
A lane that carries data is not checked. The lane counters and the crossbar
select registers load through an enable rather than a clock gate. Gating them took some
400 gates a tile, and the testbench then ran four times slower than the sign-off bench
allows, for the clock power of about 2,100 small registers. The same checker compares lane b2 with lane b
during a step, checks the backgrounds of the bond test and detects train.

The checker also keeps the PRBS history that qualifies a new bond: the count of slots since
the lane last failed its check, up to 16. A lane fails when its residue is nonzero or when
it shows seven 0 bits in a row. A lane stuck at 0 meets the PRBS-7 recurrence, so its
residue stays 00, but the pattern never holds more than six 0 bits in a row (its one run of
seven is of 1 bits, and a lane stuck at 1 gives a nonzero residue). The zero run feeds the
history only, and ``LANE_ERR`` still counts nonzero residues.

In train and restore the checker counts each slot in which its lane fits neither train
form while at least 128 lanes fit one. The lane counts of the train detector reach their
threshold three registers after R1, so each lane's "fits neither" bit is delayed by three
registers (408 registers a tile) to meet the threshold of its own slot. A failed bond
fits no form, so a train leaves the failed bonds' counts in ``LANE_ERR`` for the lists.

Freeze
~~~~~~

Only the target lane of the step in progress can freeze it. Each lane's compare result
is masked to that lane and registered (cycle 1), and a 136-input OR registers the hold-off
(cycle 2), which forces the stepping position back to its old select for the crossbar's
next slot and stops that select from loading. The OR tree is placed along the notch edges
with the checkers, and the hold-off flop sits beside the receive crossbar.

At the hold-off, the slot that mismatched is in R3 and the next one in R2. Both are
discarded, and the crossbar reads the raw slots again from the replay buffer, so the lag
becomes 2. The replay buffer holds ``REPLAY_DEPTH`` = 4 slots of 272 bits, twice the lag of
one freeze. The partner's IDLE run after each NAK takes the lag back, and a MARK decoded
while the lag is not 0 is answered NAK, so no step starts on a lagged pipeline and the lag
never exceeds 2. The freeze still raises no hold-off without room for two more slots.

If the IDLE with ``skip`` 4 is lost, the lag stays. Every link-control flit reports it in
``state_lag``, and while it lasts the state is sent again 32 slots after the last
link-control flit even under a flowing read stream, so the partner sends another run.
Until then read data takes eight cycles from ``bond_rx`` to the top's ports. The repeat
waits 32 slots rather than 16, so that the run which the NAK started has arrived before
the report goes again and a frozen step costs no extra slot.

The freeze time (``bench_freeze_cycles``, at most 2) is the number of core cycles from the
slot in which the checker sees the mismatch to the first slot that the crossbar reads with
the old select again. The testbench measures it at the ports. In the freeze run the
partner upsets the new bond of a read-direction step from one slot of the guard window to
its end, so a select that held late would pass a corrupted slot and a flit would be lost.
No flit is lost, and the read latency of each channel grows by the number of slots that
the freeze discards and runs again, which is the freeze time. The run prints the largest
growth as ``FIGURE freeze_cycles``.

Receive FIFO
~~~~~~~~~~~~

Twenty-two entries of 240 bits (section Flow control), bypassed when empty. Each entry
is written through its own clock gate.

Configuration port
~~~~~~~~~~~~~~~~~~

A request is accepted in every cycle and read data returns two cycles later. The lane
counters are read through a 136-way multiplexer.

Flow control
------------

With ``fab_rd_ready`` low the receive FIFO fills. The STOP that the receiver sends takes
this path, counted in edges after the edge at which the first flit enters the FIFO
(edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - STOP chosen in T3
   * - 2
     - ``bond_tx`` register
   * - 3
     - our PHY's transmit register
   * - 4
     - partner PHY's receive register
   * - 5 to 8
     - partner's R1 to R4: STOP decoded
   * - 9
     - partner's T3 chooses no further data flit

The partner's last data flit leaves its T3 at edge 8 and enters our FIFO eight cycles
later, at edge 16 (T4, two PHY registers, R1 to R4). Flits arrive at one a cycle until
then, so 16 flits can enter after the first one. STOP is sent as soon as the FIFO holds
a flit, and GO once it is empty again, each in two consecutive link-control flits. If
the first STOP is lost, the second stops the partner one slot later.

A frozen step leaves a receive pipeline two slots behind its bonds until the IDLE run
arrives, and longer if the run is lost. With our pipeline lagged, two more flits are
already in the replay buffer when STOP leaves. With the partner's pipeline lagged, it
decodes STOP two cycles late. The FIFO therefore holds 22 flits: the first, the 16 in
flight, one for the second STOP, and two for the lag at each end. The ``fab_rd`` output
register and the top's two skid entries hold three more flits and are not counted. The
plan's 16 entries assumed about 14 slots of round trip, and the registered PHYs and the
two decode stages make it 16.

A lost STOP or GO costs time only, because the state is sent again (interface note,
section Flow control). While the read stream is stopped and the write stream is full,
STOP takes one write slot in 16. GO is sent again only when no data flit has arrived
for 32 slots, so a flowing read stream costs the write stream nothing.

Remap
-----

Software writes the failed-bond lists into the top's table and commits a channel. The
top writes the lists into the tile's ``TX_LIST`` and ``RX_LIST`` and writes ``COMMIT``.
The remap controller then moves one position at a time until both maps equal the target
maps (``STATUS`` bit 3). A commit while the link is not live only stores the lists,
which train and restore then apply.

Step timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - Duplicate offset
     - 4 slots
     - MARK reaches the receiver's R4 before the duplicate reaches its R1
   * - Qualification window
     - 8 slots
     - At 2.4 Gb/s, 16 bits compared on the new bond
   * - PRBS history of the new bond
     - 16 slots
     - Same check on the idle bond's own pattern, on every step
   * - Guard window after the switch
     - 8 slots
     - Covers the replay lag and the freeze pipeline
   * - MARK timeout
     - 64 slots
     - Round trip of about 20 slots, MARK offset and both windows, with margin
   * - PRBS age of the new bond at MARK
     - 20 slots
     - 16 slots of history and 4 for the residue to settle
   * - Retries of a failed step
     - 3
     - After the fourth NAK the step is reported failed and remapping stops
   * - MARKs of one step number
     - 4
     - With no answer to any of them our tile retrains the link

Cost
~~~~

The cost of a step is the slots of each stream that carry no data because of it.

.. list-table::
   :header-rows: 1

   * - Step
     - Stepping direction
     - Other direction
   * - Write direction, clean
     - 1 (MARK)
     - 1 (ACK)
   * - Write direction, frozen
     - 1 (MARK) + 5 (IDLE run)
     - 1 (NAK) + 2 (re-run slots at the partner)
   * - Read direction, clean
     - 1 (MARK)
     - 2 (REQ, ACK)
   * - Read direction, frozen
     - 1 (MARK) + 2 (re-run) + 5 (IDLE run)
     - 2 (REQ, NAK)

The worst is 8 slots, at the limit of ``REPLAY_DEPTH`` + 4 = 8. No cost waits on
the round trip, because the duplicate runs until the answer arrives.

A transmitter sends MARK only once the new bond has carried its PRBS pattern for 20
slots, so that the receiver's history of that bond holds no slot of an earlier duplicate.
Our tile counts the slots since its transmit map last returned any bond to PRBS, and holds
a first MARK until the count reaches 20. A walk takes 137 slots, so in practice only the
retry after a NAK waits, 20 slots from the NAK, of which the IDLE run takes 5. A repeat
after a timeout does not wait, because its duplicate is already on the bond. The wait
costs no slot of either stream.

A MARK that gets no answer is repeated every 64 slots under the same step number. When the
fourth MARK (or REQ) of a step number times out, the link control of that direction is
taken to be broken, for example by a second failed bond under another record copy that no
list names yet. Our tile then raises the step-failed event and retrains the link. Restore
carries every bit on 17 bonds, so it works where link control does not, and sets both
ends to the target maps of the lists. Software then adds the new bond to the list.

Train and restore
-----------------

A reset of one end alone returns that end's maps to identity. The other end still
has its repaired maps, and the two would read different bonds. Train returns both ends
to identity, and restore then sets both to the target maps of our tile's lists in one
jump. Restore carries every bit on 17 bonds, so it works with all failed bonds of the
lists in use under the identity map. Link-control flits, which survive one failed bond,
are only used once the target maps are live.

Train is told from traffic by its pattern and by the CRC. Constant data, such as a
run of zero flits, gives each lane a constant residue, never the changing residue of
either train form, and every slot of an accepted train must also fail both the data and
the link-control rule.

Train has two forms so that an end in restore can tell the tail of the other end's
train, sent after that end accepted ours, from a new train after a reset of the other
end. Restore takes only the first form, which an end sends before it has accepted, and
so accepts a reset of the other end at once. Each lane's detector takes the residue of
the slot in R1 and of the slot before it, which needs the later bit of the slot five
back, one register a lane beyond the replay buffer.

A live tile that has decoded no link-control or data flit for 1,024 slots, outside the
window of its own bond test, holds STOP. A partner whose link control gets through then
sends IDLE, which ends the hold. After 128 more slots without a decoded flit the tile
raises ``EVENT`` bit 2 and retrains. Two failed bonds under different record copies that no
list holds are the case that no step can mend, since no MARK gets through. One failed data
bond under a full read stream only reaches the first stage, and its flits are lost to CRC
until the bond is repaired, as before. The count is 11 bits.

Restore sends the lists that our tile holds when it begins, and the remap controller
walks to their target maps at the same time. A list write or a commit during restore
changes neither, so both ends jump to the same maps, and the commit starts the steps
once the link is live.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - Every tile, the skid buffers, the configuration master, the poller, the sequencer,
       the core side of the APB bridge, and ``IRQ_STATUS``, ``IRQ_ENABLE``, ``THRESHOLD``
       and ``POLL_CTRL``
     - 24 ``core_clk`` cycles and 4 ``apb_clk`` cycles (20 ns)
   * - ``apb_rst_n``
     - The APB slave and the APB side of the bridge
     - 4 ``apb_clk`` cycles (20 ns)
   * - Both together
     - The map table as well
     - 24 ``core_clk`` cycles of overlap

The core reset must last long enough for its synchronizer (two cycles), the pipeline that
carries it to each tile and its skid buffers (two), the tile's own reset register (one), and
for the APB side to see it through its own two-flop synchronizer, so that a handshake in
flight is abandoned. While the core domain is in reset, ``fab_wr_ready`` and
``fab_rd_valid`` are low, and an APB access to a core register completes with
``apb_pslverr`` high. After the core reset the link trains
again, and the fabric ports become ready when it is live. A core reset of the partner
alone is seen as train.

The map table keeps the failed-bond lists through a core reset alone, because restore must
send the lists of the repaired maps that the partner still holds. A reset of every domain,
as at power-on, clears it. The table takes its reset from both resets, with ``apb_rst_n``
synchronized to ``core_clk``. A tile's own ``TX_LIST`` and ``RX_LIST`` take the core reset,
so the commit sequencer writes every channel's lists from the table again as soon as the
core reset ends, without ``COMMIT``. The 16 writes take about 20 cycles. ``LINK_EN`` can
only be written once ``STATUS`` bit 0 reads 1, and restore sends the first LIST word at
least 64 slots of train after the edge that takes ``LINK_EN`` (69 cycles on ``bond_tx``).

While ``apb_rst_n`` is low the APB slave holds ``apb_pready`` low and ignores
accesses. The core side finishes an access that it has started, and its result is
dropped. A write that the APB reset cuts short may or may not have taken effect.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - top ``core_clk``, tile ``clk``
     - 0.833 ns
     - func
   * - ``apb_clk``
     - top ``apb_clk``
     - 5.0 ns, asynchronous to ``core_clk``
     - func
   * - ``test_clk``
     - top ``test_clk``
     - 1.25 ns
     - shift, capture
   * - ``scan_ph0`` to ``scan_ph3``
     - divided from ``test_clk`` at the top
     - 5.0 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift, capture
   * - ``scan_clk_a``, ``scan_clk_b``
     - tile ports
     - 5.0 ns, rising at 0 and 2.5 ns
     - shift, capture

A two-flop Johnson counter on ``test_clk`` gives the four phases. ``scan_ph2`` and
``scan_ph3`` are the inverted outputs. The counter is cleared while ``test_mode`` is
low, so the first ``test_clk`` edge after ``test_mode`` rises is the ``scan_ph0`` edge.

Each tile has two clock groups, A and B, each behind a clock multiplexer that
``test_mode`` switches from ``clk`` to ``scan_clk_a`` or ``scan_clk_b``. Group A holds
the receive lanes through decode (R1 to R4 with the replay buffer, the receive selects
and the checkers). Group B holds the FIFO, the transmit path, the remap controller and
the configuration registers. Chains 0 to 7 are on A and 8 to 15 on B. Tile t, in row
r = t div 4 and column c = t mod 4, has A on ``scan_ph(p)`` and B on ``scan_ph(p+2)`` with
p = (r + c) mod 2, so neighbouring tiles shift on different edges.

The top's own flops form four groups: the control column and the skid buffers of
channels 0 and 1 on ``scan_ph0``, channels 2 and 3 on ``scan_ph1``, 4 and 5 on
``scan_ph2``, 6 and 7 on ``scan_ph3``. Its ``apb_clk`` flops join ``scan_ph0`` in test
modes. Each group has two of the top's eight chains. Each PHY is clocked by its tile's
phase A in test modes.

Test protocol
~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` change only while ``test_clk``, ``core_clk`` and
``apb_clk`` are stopped, so the clock multiplexers never pass a runt pulse and both
signals are static within a mode:

1. Stop ``core_clk`` and ``apb_clk``, raise ``test_mode`` and ``scan_en``, start
   ``test_clk`` and shift.
2. Stop ``test_clk``, lower ``scan_en``, run the capture cycles, stop ``test_clk`` and
   raise ``scan_en`` for the next shift.
3. After the last shift, stop ``test_clk``, lower ``test_mode`` and ``scan_en``, start
   the functional clocks and apply both resets.

Floorplan
---------

The tile is an L: a bounding box of W by H with W about 1.4 H, less its top-right
quarter, which holds the PHY at the top. The plan estimated 25,000 cells. The first
synthesis gave 55,600 cells and 13,800 flops (8,311 um2), and placement with scan flops
and repair 9,680 um2 of cells. At 52% utilization of the L, whose area is 3/4 W H, this
gives W = 190.512 um and H = 136.08 um, on the row and site grid. The replay depth is set to
4, the nearest of 4 to 7 to the plan: the tile then has 55,981 cells and 13,278 flops
(8,320 um2), which is its planned size from here on, and 51.5% of the L after placement.
The top's own logic is planned at 26,800 cells for the same reason. The RTL is frozen at
these sizes, with a tile outline of 190.512 by 136.08 um (25,925 um2 bounding box) and a
top outline of 819.072 by 317.25 um (259,851 um2). The link and repair rules that the
protocol review called for after the freeze (CRC marking, train forms, restore lists, lag
report, the receive FIFO of 22 entries, the bond history, the MARK wait and the retrain)
bring the tile to 60,141 cells (8,953 um2 after synthesis), which fill 55.7% of the frozen
L after placement. The outlines stay, so the floorplan check holds the placed tile to that
figure within 2 points. The PHY is 90.256 by
63.04 um and sits 2.5 um inside both notch edges. Bond pins sit on the two notch edges in lane order, from
the outer corner to the inner corner and up the vertical edge, transmit and receive of
each lane side by side, so each nine-lane crossbar window is local. The crossbars,
checkers and generators sit in bands along the notch edges, CRC, replay buffer, FIFO
and remap control in the lower-left body, and the fabric registers along the bottom edge,
where the fabric pins are. Clocks, reset, configuration and scan pins are on the left
edge. Signals use M1 to M6.

The top places the tiles in two rows of four with channels of at most 12 um between
them, the lower row in R0 and the upper row mirrored about the x axis, so the notches
and PHYs face each other across the middle. The fabric spine runs in strips along the
lower and upper die edges, and the control column stands at the left end. The gap between
the rows holds each PHY's clock multiplexer beside the PHY's clock pin, and the clock
buffers that reach it. A PHY is clocked from its own tile's clock pin, through a delay
that matches the tile's insertion delay, so that the bond registers on both sides see one
edge. Signals use M1 to M7. M8 and M9 carry power only, fed from VDD and VSS bumps that alternate at a
50 um pitch over the whole die.

Power grid
----------

The static IR-drop limit is 3% at 1.25 times the all-lane bond-test power. The drop is
linear in current, so at the bond-test power itself it is 2.4%, of which the tile takes
0.7% and the top, from the bumps to the tile pins, 1.7%. In shift with random fill the
sum of both levels is held to 3% by our own script.
