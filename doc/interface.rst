Interface
=========

Sanidine-LRC has two levels. The top, ``sanidine_lrc``, holds eight channel tiles
(``lrc_tile``, instances ``u_tile0`` to ``u_tile7``), eight bond PHYs (``bond_phy``,
``u_phy0`` to ``u_phy7``) and its own control logic. This note gives every port and
register at both levels and the link protocol on the bonds, fully enough to verify from.
Bit 0 is the least significant bit everywhere. All registers are 32 bits wide, and
unused bits read 0 and ignore writes.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.2 GHz (0.833 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously and released synchronously inside
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``test_clk``
     - in
     - 1
     - 
     - Test clock, 800 MHz, stopped in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects the scan phases in place of ``core_clk`` and ``apb_clk``
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 136
     - phase
     - Chain inputs: tile t chain k at bit 16t+k, top chains at bits 128 to 135
   * - ``scan_out``
     - out
     - 136
     - phase
     - Chain outputs, same numbering
   * - ``apb_paddr``
     - in
     - 16
     - apb
     - Byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - apb
     - Completes the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Error response, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - apb
     - Level interrupt, high while any enabled bit of ``IRQ_STATUS`` is set
   * - ``fab_wr_valid``, ``fab_wr_ready``
     - in, out
     - 8
     - core
     - Write stream handshake, bit c for channel c
   * - ``fab_wr_data``
     - in
     - 1792
     - core
     - Write payload, channel c at bits 224c+223 to 224c
   * - ``fab_wr_cmd``
     - in
     - 128
     - core
     - Write command field, channel c at bits 16c+15 to 16c
   * - ``fab_rd_valid``, ``fab_rd_ready``
     - out, in
     - 8
     - core
     - Read stream handshake
   * - ``fab_rd_data``
     - out
     - 1792
     - core
     - Read payload, packed as ``fab_wr_data``
   * - ``fab_rd_cmd``
     - out
     - 128
     - core
     - Read command field, packed as ``fab_wr_cmd``

Both fabric streams use valid/ready. A flit transfers on a ``core_clk`` rising edge at
which valid and ready are both high. Valid, once high, stays high with stable data until
the transfer. Ready may change at any time. ``fab_wr_ready`` and ``fab_rd_valid`` are
low while the core domain is in reset. While the channel's link is not live,
``fab_wr_ready`` is low, and ``fab_rd_valid`` is low except for the flits already in the
channel's skid buffer, which stay presented, with valid high, until they are taken.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk`` (released by the top's synchronizer),
       at least 24 cycles long
   * - ``scan_clk_a``, ``scan_clk_b``
     - in
     - 1
     - Test clocks of groups A and B
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Chains 0 to 7 on group A, 8 to 15 on group B
   * - ``bond_tx``
     - out
     - 272
     - Transmit slot, lane j at bits 2j+1 to 2j, registered
   * - ``bond_rx``
     - in
     - 272
     - Receive slot, lane j at bits 2j+1 to 2j, registered on entry
   * - ``fab_wr_valid``, ``fab_wr_ready``, ``fab_wr_data`` (224), ``fab_wr_cmd`` (16)
     - in, out, in, in
     - 
     - Write stream from the top's skid buffer
   * - ``fab_rd_valid``, ``fab_rd_ready``, ``fab_rd_data`` (224), ``fab_rd_cmd`` (16)
     - out, in, out, out
     - 
     - Read stream to the top's skid buffer
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - Configuration request, one cycle each
   * - ``cfg_addr``
     - in
     - 8
     - Tile register address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_rvalid`` is high
   * - ``cfg_rvalid``
     - out
     - 1
     - High exactly two cycles after a read request
   * - ``cfg_event``
     - out
     - 4
     - The tile's ``EVENT`` register bits, registered

The tile accepts one configuration request in every cycle and registers it at the edge
that samples it. A write takes effect one edge later, and a read returns the value that
the register holds at that later edge, on ``cfg_rdata`` with ``cfg_rvalid`` two cycles
after the request. A request in the first cycle after ``rst_n`` rises is taken. A
request made while ``rst_n`` is low, or in the cycle before it falls, gets no answer.

Bond PHY ports
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock in functional mode, the tile's phase A in test modes
   * - ``tx_data``
     - in
     - 272
     - From the tile's ``bond_tx``, registered in the PHY
   * - ``rx_data``
     - out
     - 272
     - To the tile's ``bond_rx``, driven from a register in the PHY

The PHY registers each direction once. A slot on ``tx_data`` at edge n leaves on the
bonds after edge n, and a slot that arrives on the bonds before edge n is on
``rx_data`` after edge n. The link partner's PHY does the same, so one direction from
our ``bond_tx`` register to the partner's receive register takes two cycles.
The PHY's supply pins are ``VDD`` and ``VSS`` on M7.

Tile registers
--------------

Addresses are ``cfg_addr`` values. At the top each tile register r of channel c is
reached at APB address 0x1000 + 0x400c + 4r.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x87
     - ``LANE_ERR[j]``
     - R, W clears
     - 0
     - [7:0] receive lane j error count, saturating at 255
   * - 0x90
     - ``CTRL``
     - RW
     - 0
     - [0] ``LINK_EN``: start training and keep the link up. Clearing it takes our end
       down at once (link state 0, every bond carries its PRBS-7 pattern). The partner
       then retrains when its watchdog runs out, and setting ``LINK_EN`` again trains and
       restores the link
   * - 0x91
     - ``STATUS``
     - R
     - 0
     - [1:0] link state (0 down, 1 train, 2 restore, 3 live), [2] step in progress,
       [3] maps at target, set when a walk or a restore reaches the target maps of the
       lists that it took, about 280 cycles after the last step ends (a search of both
       directions), and cleared by any list write, by ``COMMIT`` while live and by train,
       [4] read stream stopped by us, [5] write stream stopped by the partner, [6] bond
       test running, [7] bond test done, [11:8] last step number, [13:12] last step result
       (0 none, 1 done, 2 failed)
   * - 0x92
     - ``COMMIT``
     - W
     - 
     - Writing 1 to [0] starts remapping toward ``TX_LIST`` and ``RX_LIST``
   * - 0x93
     - ``CRC_ERR``
     - R, W clears
     - 0
     - [15:0] data flits dropped on CRC, saturating
   * - 0x94
     - ``BTEST``
     - RW
     - 0
     - Write 1 to [0] to start the bond test; read [0] running, [1] done, [2] the
       receive direction was not tested in the last test, which must then be run again
       (section Bond test)
   * - 0x95
     - ``EVENT``
     - R, W1C
     - 0
     - [0] CRC error, [1] step done, [2] step failed or link retrained on a failure
       (sections Bond test and Requests that meet), [3] lane error count rose
   * - 0xA0 to 0xA7
     - ``TX_LIST[e]``
     - RW
     - 0xFF
     - [7:0] failed transmit bond, 0xFF for none. At the top, the lists are written
       again from ``MAP`` when the core reset ends
   * - 0xA8 to 0xAF
     - ``RX_LIST[e]``
     - RW
     - 0xFF
     - [7:0] failed receive bond, 0xFF for none
   * - 0xC0 to 0xD0
     - ``TX_SEL[k]``
     - R
     - 
     - Live transmit selects of bonds 8k to 8k+7, 4 bits each, bond 8k in [3:0]
   * - 0xD8 to 0xE7
     - ``RX_SEL[k]``
     - R
     - 
     - Live receive selects of positions 8k to 8k+7, 4 bits each

A tile address that no row names reads 0 and ignores writes.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x4C524301
     - Fixed value, answered in the APB domain, also during core reset
   * - 0x0004
     - ``STATUS``
     - R
     - 0
     - [0] core domain out of reset, answered in the APB domain
   * - 0x0008
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - [7:0] a lane count of channel c reached ``THRESHOLD``, [15:8] channel c's
       ``cfg_event`` is nonzero (read only, clears with the tile's ``EVENT``)
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [15:0] enables for ``IRQ_STATUS``
   * - 0x0010
     - ``THRESHOLD``
     - RW
     - 0xFF
     - [7:0] poller threshold
   * - 0x0014
     - ``BTEST_START``
     - W
     - 
     - [7:0] channel mask; the bond test starts on every channel of the mask in the same cycle
   * - 0x0018
     - ``COMMIT``
     - W
     - 
     - [7:0] channel mask; the table's lists are written to those tiles and committed
   * - 0x001C
     - ``POLL_CTRL``
     - RW
     - 0
     - [0] poller enable
   * - 0x0100 to 0x02FC
     - ``MAP[c][d][e]``
     - RW
     - 0xFF
     - At 0x100 + 4(16c + 8d + e): [7:0] failed bond e of channel c, direction d
       (0 transmit, 1 receive), 0xFF for none. Cleared only while both resets are
       asserted, and kept through either reset alone
   * - 0x1000 to 0x2FFC
     - tile window
     - 
     - 
     - Tile register r of channel c at 0x1000 + 0x400c + 4r

An address that no row names completes with ``apb_pslverr`` high and reads 0. Through
the tile window, a tile address that no row of the tile registers names does the same.

Bond link
=========

Each channel has two directions. On the write direction our tile transmits and the link
partner on the SRAM die receives; on the read direction the partner transmits and our
tile receives. Both directions follow the same rules, and the partner keeps the same
rules as our tile except where this section names the master. Our tile is the master:
it holds the failed-bond lists of both directions and starts every remap step.

Slots, positions and maps
-------------------------

Every ``core_clk`` cycle carries one slot per direction: 272 bits on 136 bonds, lane j
on bits 2j+1 to 2j. Bit 2j is the earlier bit of the lane's pair.

A flit has 256 bits: payload in bits 223 to 0, command in bits 239 to 224 and CRC in
bits 255 to 240. Bits 239 to 0 are the body. Position p (0 to 127) carries flit bits
2p+1 to 2p.

A map gives each position its bond. The receive map is a select s(p) in 0 to 8 for each
position, and position p reads bond p + s(p). The transmit map is a select for each
bond j: 0 to 8 means bond j carries position j - s, and 15 means bond j is idle and
carries its own PRBS-7 pattern. A map is legal when it is strictly increasing (position
p on a lower bond than position p+1). The identity map puts position p on bond p and
leaves bonds 128 to 135 idle.

During a remap step one position is carried on two bonds, so two transmit selects name
the same position. Every other bond that no select names carries PRBS-7.

The target map of a list of failed bonds puts position p on the (p+1)-th bond, counted
from bond 0, that is not on the list. Any list of at most eight bonds has a legal target map.

CRC
---

CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final
inversion, over the body from bit 239 down to bit 0. A data flit carries CRC(body). A
link-control flit carries CRC(body) XOR 0x555D. The mark differs from 0 in all eight CRC
positions, and every data flit is at least three positions from every link-control
flit. The complement left two, because a data flit that differs from an IDLE flit in
bits 118 and 160 alone has a valid data CRC, and one stuck bond then brings it within
one position of the IDLE. The same CRC, over bits 55 down to 0, checks each copy of a
link-control record.

Link-control flits
------------------

A link-control flit carries one 72-bit record three times: body bits 71 to 0, 143 to 72
and 215 to 144. Body bits 239 to 216 are 0. The copies sit on positions 0 to 35, 36 to 71
and 72 to 107, so a failed bond corrupts at most one copy.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
     - Use
   * - 3:0
     - ``kind``
     - 1 IDLE, 2 MARK, 3 ACK, 4 NAK, 5 REQ, 6 STOP, 7 GO, 8 BTEST; other values are not a record
   * - 7:4
     - ``step``
     - Step number of MARK, ACK, NAK and REQ
   * - 14:8
     - ``position``
     - Position p of MARK and REQ
   * - 15
     - ``old_failed``
     - MARK and REQ: the old bond is on the failed list
   * - 23:16
     - ``old_bond``
     - Bond b that carries p before the step
   * - 31:24
     - ``new_bond``
     - Bond b2 that carries p after the step
   * - 35:32
     - ``offset``
     - MARK: the duplicate starts this many slots after the MARK slot; BTEST: the test starts this many slots after the BTEST slot
   * - 39:36
     - ``skip``
     - IDLE: how many IDLE flits follow this one back to back
   * - 40
     - ``state_stop``
     - Sender's receive FIFO asks for STOP (1) or GO (0)
   * - 44:41
     - ``state_step``
     - Step number of the last step that the sender finished as receiver
   * - 46:45
     - ``state_result``
     - Its result: 0 none, 1 ACK, 2 NAK
   * - 47
     - ``state_lag``
     - The sender's receive pipeline lags the bonds (section Freeze and replay)
   * - 55:48
     - reserved
     - 0
   * - 71:56
     - ``check``
     - CRC over record bits 55 to 0

Every link-control flit carries the sender's current link state (``state_stop``,
``state_step``, ``state_result``, ``state_lag``), whatever its kind.

A receiver classifies each slot, after its receive map, in this order:

1. Link control: a copy whose check matches and whose kind is defined is found (copy 0
   first). The flit that the sender would build from that record (three copies, zeros,
   CRC XOR 0x555D) differs from the received flit in at most one position.
2. Data: CRC(body) equals the CRC field.
3. Bad: neither. A bad slot is dropped, counted in ``CRC_ERR`` and raises the CRC event.

The two rules never both hold, and a data flit with one failed bond is never taken for
link control, because of the three positions between the two kinds.

A transmitter sends a link-control flit when one is pending and a data flit otherwise,
and IDLE when it has neither. Pending link control goes before data, so every
link-control flit costs one slot of the direction's stream. When several are pending,
the order is ACK or NAK, then an IDLE run, then STOP or GO, then MARK, REQ and BTEST.
An IDLE run, once begun, goes without a break, so an ACK or NAK that becomes pending
during the run waits for its end.

Flow control
------------

The receiver sends STOP when its receive FIFO holds a flit and GO when the FIFO is
empty again. Our tile also holds STOP through its own bond test and in the first stage of
its watchdog (section Bond test). A new state is sent in two consecutive link-control flits. Both are STOP or
GO flits unless ACK or NAK is pending, whose flit then carries the state in place of
one of them. The flits of an IDLE run carry the state too, but a lagged receiver leaves
out the last of them, so a state that changes during a run is sent in two flits after
the run. The state is sent again, so that a lost STOP or GO costs time only:

* While the state is STOP, a STOP flit is sent once 16 slots have passed since the last
  link-control flit.
* While the state is GO, a GO flit is sent once 32 slots have passed since the last
  link-control flit or the last data flit received, whichever is later. While the
  receive pipeline lags, data flits received do not count.

The partner's transmitter sends no data flit later than five cycles after the STOP
enters its PHY's receive register (edge 9 of the table in the specification, section Flow
control), or seven while its own receive pipeline lags. A transmitter that has seen STOP
sends no data flit until it sees GO. The derivation of the FIFO depth and the levels from
that table is in the same section.

Remap step
----------

A step moves one position p of one direction from bond b to bond b2 without losing a
flit. Our remap controller picks each step from the live map and the direction's list:
the highest position whose bond is below its target bond moves to the next bond above b
that is not on the list, and when none is below, the lowest position whose bond is above
its target moves to the next bond below b that is not on the list. Bond b2 is idle
before the step. The remap controller runs one step at a time over both directions, and
each step gets the next step number of its direction, modulo 16. ``STATUS`` bits 13:8
give the last step of either.

Steps of the write direction start with our MARK. Steps of the read direction start
with our REQ, which carries the same fields as MARK but ``offset``. The partner answers
a REQ with a MARK of the same step number.

Transmitter T of the stepping direction:

1. Sends MARK in slot m, once b2 has carried its PRBS-7 pattern in each of the 20 slots
   before m. From slot m + ``offset`` (``offset`` is 4) it drives p on b2 as well as on b.
2. On ACK of the step, or a link state that reports it as ACK, it returns b to PRBS.
   On NAK, or a link state that reports NAK, it returns b2 to PRBS and p stays on b.
3. If neither arrives within 64 slots of the MARK, it sends MARK again with the same
   step number and fields.

Receiver R of the stepping direction, on a MARK whose step number differs from
``state_step``:

1. Qualification. On every step, b2 qualifies only when its PRBS checker saw no failure
   in the 16 slots m-13 to m+2 (for a MARK in slot m). A slot fails when its residue is
   nonzero or when it completes a run of seven 0 bits. If ``old_failed`` is 0, R also
   compares bond b2 with bond b, both bits, in the 8 slots from the duplicate's first
   slot (m+4 to m+11). A mismatch in the first six of these slots fails qualification,
   and one in the last two freezes the step (step 3). If ``old_failed`` is 1, b is not
   read. If qualification fails, R sends NAK and keeps b.
2. Switch. R moves s(p) to b2 in the slot after the qualification window. If
   ``old_failed`` is 1, R decides on the history alone when it decodes MARK and answers
   at once, and on ACK it reads p from b2 from the duplicate's first slot (m+4).
3. Guard. If ``old_failed`` is 0, R keeps comparing b2 with b for 8 more slots. A
   mismatch on b2 in these slots freezes the step (below): the select returns to b and
   R sends NAK.
4. After a clean guard window and once the freeze pipeline is empty, R sends ACK.
   After ACK, R never reads b for p again.

A MARK whose step number equals ``state_step`` is answered with the recorded result
again and changes nothing. A MARK that arrives while its step is in progress at R is
ignored.

Freeze and replay
-----------------

The comparison of b2 with b is registered in the cycle after the slot enters our
``bond_rx`` register, and the 136 masked comparisons are reduced to one registered
hold-off in the next cycle. The hold-off returns the stepping position to its old bond
for the crossbar's next slot, within two cycles of the mismatch. Only lane b2 of the step
in progress can freeze. Mismatches on other lanes count and raise events only.

The receive replay buffer holds the last ``REPLAY_DEPTH`` raw slots (4) before the
crossbar. The two slots that passed the crossbar with the new select after the first
mismatching slot, that slot included, are discarded and run again from the replay
buffer with the old select. The receive pipeline then runs that many slots behind the
bonds (the lag). The transmitter, on NAK, sends a run of five IDLE flits with ``skip``
4, 3, 2, 1 and 0, and a NAK received during a run gets a run of its own once that run
ends. A receiver whose lag is L and that decodes an IDLE with ``skip`` of at least L + 2
leaves out the L raw slots that follow the two behind it, which brings the lag back to 0
without losing a flit. A MARK decoded while the lag is not 0 is answered NAK
at once, so the lag never exceeds 2.

A receiver reports a lag that is not 0 in ``state_lag`` of every link-control flit that
it sends. The NAK of the frozen step carries it first, and the GO rule of section Flow
control sends it again at least every 32 slots while it lasts. The transmitter sends an
IDLE run when a flit reports a lag after one that did not, and when a flit reports it
32 slots or more after the transmitter's last run ended. The run that follows a NAK
counts as the run for the report that the NAK carries. A report that arrives while a run
is under way starts no run of its own, so the next run for that lag follows a report 32
slots or more after the run ends. While the receiver still lags,
the transmitter's retry MARK is answered NAK at once, and that NAK spends one of the
step's four attempts, so losing the first IDLE of three runs in a row fails the step
until the next ``COMMIT``. While the lag is 2, read data reaches the top's ports eight
cycles after it enters ``bond_rx``.

Bond test
---------

Before its BTEST, our tile sends the state STOP in two link-control flits, and it holds
STOP until the test has ended, so that the partner's read stream is held for the whole
test even if one of the two BTEST flits is lost. Data flits already in flight reach the
receive FIFO as usual. BTEST in slot m starts the bond test at slot m + ``offset`` at the
sender. The receiver of BTEST answers with BTEST and starts its own test at the same
offset from its own BTEST slot. Each end checks its receive direction from the BTEST
that it decodes, plus that flit's ``offset``, never from its own BTEST slot. During the test both crossbars are bypassed and every bond of each
direction carries, counted from the test's first slot:

.. list-table::
   :header-rows: 1

   * - Slots
     - Both bits of every bond
   * - 0 to 15
     - 0 (background DB)
   * - 16 to 31
     - 1 (background DBn)
   * - 32 to 47
     - 0 (DB again)
   * - 48 to 559
     - The bond's PRBS-7 pattern

The receiver compares every lane with the expected value and leaves out the first two
slots of each row and the first eight slots of PRBS. Each slot with a mismatch adds 1 to
the lane's ``LANE_ERR``. After slot 559 both ends return to the live maps. The fabric
ports are not ready during the test, and the read stream is idle.

If our tile decodes no BTEST from the partner within 64 slots of its own BTEST slot, its
receive direction is not tested in this test: ``BTEST`` bit 2 reads 1 until the next
start, no ``LANE_ERR`` counts for the test, and a BTEST decoded later is ignored. From our
BTEST slot until 64 slots after the last slot of our own test, a receive direction that is
not under test counts no bad slot in ``CRC_ERR`` and no idle lane in ``LANE_ERR``, since
the partner may be sending its test pattern unseen. Link-control and data flits are
still taken in that window. The test ends, and ``BTEST`` bit 1 sets, once both
directions' windows have passed.

Our tile's BTEST carries ``offset`` 8. Accepting train ends a test at once, and the
``BTEST`` register then reads 0. Counts that the test made before the train stand, so
``LANE_ERR`` must be cleared before the test is run again.

Each end watches its receive direction while live, outside the window of its own bond
test. After 1,024 consecutive slots in which it decodes no link-control or data flit, it
holds the state STOP. A partner whose link control still gets through then sends IDLE
flits, and the first one that decodes ends the hold. This is the case of a failed data
bond under a full stream, where every slot is bad but link control is fine. If 128 more
slots pass without a decoded flit, link control is lost, for instance because two bonds
under different record copies have failed and neither is on a list. The end then retrains
the link, and our tile raises ``EVENT`` bit 2. The first stage is longer than a bond test
of the other end that this end missed (``offset``, 560 slots and the 64-slot tail), so a
lost BTEST never retrains. Train shows the failed bonds (section Train and restore).

Train and restore
-----------------

An end that leaves reset, or whose ``LINK_EN`` is set while down, enters train. In train
its transmit crossbar is bypassed and bond j carries its PRBS-7 pair, complemented in
some slots. Before the end has accepted train from the other end, it sends the first
form, complemented in odd slots. After acceptance it sends the second form,
complemented in slots 2 and 3 of every four, counted from the first slot of that form.
The receiver detects both per lane without the crossbar from the lane's PRBS residue
(each received bit XOR the bits six and seven before it, earlier bit first). Under the
first form the residue alternates between 10 and 01 from slot to slot, and under the
second it runs through 00, 10, 11 and 01. No constant pattern and no PRBS-7 pattern
gives either.

An end accepts train when at least 128 lanes show one form in each slot of a run of 32
slots and each of those slots is classified as bad. Up to three other slots in a row
may interrupt the run, and the 32 slots counted are those that show the form. The
residue fits neither form for that long when the sender changes form. An end in train
that has not accepted yet, or a live end, accepts either form. An end in restore accepts
only the first, so the tail of train from an end that has already accepted ours is never
taken for a new train. An end in train that has accepted ignores both.

In train and in restore, in each slot in which at least 128 lanes show one train form,
every lane that shows neither form adds 1 to its ``LANE_ERR``. A failed bond fits no
form, so after a train ``LANE_ERR`` names the bonds that the lists should hold, and the
lists written then are applied by the next restore, or by steps if the link stays live.

On acceptance an end sets both maps to identity, sends train for at least 64 slots in
all, and then enters restore. A live end or an end in restore that accepts train sends
64 slots of the second form. A reset of either end alone therefore retrains both.

In restore both crossbars stay bypassed and each slot carries one 16-bit word w: bond j
carries w[j mod 8] on bit 2j and w[8 + j mod 8] on bit 2j+1. The receiver takes each bit
by majority of its 17 bonds, so up to eight failed bonds are outvoted. A word counts
once it is received the same in four consecutive slots, and every word is sent for four.

.. list-table::
   :header-rows: 1

   * - Word bits 15:12
     - Word
     - Bits 11:0
   * - 1
     - LIST
     - [11] direction (0 our write direction, 1 our read direction), [10:8] entry, [7:0] failed bond or 0xFF
   * - 2
     - ECHO
     - The same fields, echoed by the partner
   * - 3
     - JUMP
     - 0x000
   * - 4
     - JUMPED
     - 0x000

Restore uses the lists that our tile holds when restore begins. Our tile sends LIST
for entries 0 to 7 of both directions in turn and repeats them. The partner stores each
LIST entry and sends it back as ECHO. Once all sixteen echoes match the lists, our tile
sends JUMP, and repeats it until it has seen the partner live. The partner, on JUMP,
sets both its maps to the target maps of the lists, sends JUMPED and goes live. Our
tile sets its own maps to the same target maps and goes live on JUMPED, or on any
link-control flit that it decodes through its target receive map after it began to send
JUMP. A live end sends link-control flits at once. Our tile opens the fabric ports, and
starts counting ``CRC_ERR``, on the partner's first decoded link-control or data flit.
From then on the partner has been seen.

Partner contract
----------------

The link partner registers each direction once in its PHY as ours does, runs the same
PRBS-7 generators and checkers and the same receive pipeline, answers MARK, REQ,
BTEST, train and restore as above, watches its receive direction as in section Bond test,
and never starts a step of its own. Until it has received LIST words, the partner echoes
the entries that it holds (0xFF after its reset), in any order.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` or a list write during a step
     - The step finishes. The next step is chosen from the lists as they are then, and a
       choice in progress starts again.
   * - ``COMMIT`` while the link is not live
     - The lists are stored only. Restore applies the lists that our tile holds when it
       begins. A ``COMMIT`` during restore is applied by steps once the link is live.
   * - STOP during a step
     - The step goes on. STOP holds back data flits only, never link control.
   * - Bond-test start during a step
     - The test waits until the step ends, and no new step starts while a test is asked
       for or running. A start while the link is not live, or before the partner has been
       seen, is ignored.
   * - Train during traffic
     - Flits in flight and in the receive FIFO are lost. At the tile, ``fab_rd_valid``
       falls at once, and a flit presented and not taken is lost too. At the top, the
       flits already in the skid buffer stay presented, with valid high, until they are
       taken. Pending link control is dropped, a step in progress is abandoned, both maps
       return to identity, and the step numbers and the receiver's recorded result return
       to 0 and none. The train slots that arrive before train is accepted are bad slots
       and count in ``CRC_ERR``.
   * - A failed step
     - A NAK retries the step under a new step number, and a timeout sends MARK (or REQ)
       again under the same number. After the fourth NAK the step is reported failed
       (``EVENT`` bit 2, ``STATUS`` result 2) and remapping stops until the next ``COMMIT``.
   * - A step without answer
     - When the fourth MARK (or REQ) of one step number gets no answer within 64 slots,
       our tile raises ``EVENT`` bit 2 and retrains the link. Restore then sets both ends
       to the target maps of the lists.
   * - Link control lost with no step in progress
     - After 1,024 slots in which no link-control or data flit is decoded, our tile holds
       STOP, and after 128 more it raises ``EVENT`` bit 2 and retrains the link (section
       Bond test). A step in progress resets the count with every answer that decodes. ``LANE_ERR`` after the
       train names the failed bonds; lists written and committed then are applied by
       steps, or, if those get no answer, by the restore of the next retrain.
   * - BTEST or its answer lost
     - The partner's read stream is held by STOP. A direction whose BTEST is not decoded
       is not tested, counts nothing, and is reported in ``BTEST`` bit 2. Our tile cannot
       tell which of the two flits was lost, so the test must be run again.
   * - A clear and a count in the same cycle
     - A ``LANE_ERR`` or ``CRC_ERR`` clear and an error in the same cycle leave a count
       of 1. An ``EVENT`` clear and a new event in the same cycle leave the bit set.
   * - ``CRC_ERR``
     - Counts bad slots only while the link is live and the partner has been seen, and
       not during the partner's bond test, nor in our own bond test's window while the
       receive direction is not under test.
   * - APB access, commit and poller on one tile port
     - The APB access goes first, then the commit, then the poller, which resumes where
       it stopped. A ``COMMIT`` to a channel whose commit is still running starts it again.
   * - Core reset alone
     - ``MAP`` keeps its lists, and the top writes them into every tile's ``TX_LIST``
       and ``RX_LIST`` when the reset ends. Train and restore then return both ends to
       the target maps of those lists.
   * - Core reset during an APB access
     - The access completes with ``apb_pslverr`` high and ``apb_prdata`` 0 once the APB
       side sees the reset. A request that the core side sees during reset is never
       performed. Accesses to core registers fail until ``STATUS`` bit 0 reads 1.
   * - APB reset during an access
     - The access is dropped. A write may or may not take effect, and never twice.
   * - Threshold reached and ``IRQ_STATUS`` cleared in the same cycle
     - The bit stays set.
