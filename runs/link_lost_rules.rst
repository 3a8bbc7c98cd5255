Lost BTEST and lost link control
================================

The review of the amended link rules left two ways to lose the link open: a BTEST lost on
its way started the bond test at one end only, and a link whose control broke while no step
ran was never retrained. The rules that close them are in the interface note (sections Bond
test, Train and restore, Partner contract and Requests that meet), and a second reading of
them is in the design review (section Rules for lost link control).

Rules
-----

- Our tile holds the state STOP from before its BTEST to the end of the test. Each end
  checks its receive direction from the BTEST that it decodes. A partner's BTEST not
  decoded within 64 slots of ours leaves the receive direction untested (``BTEST`` bit 2),
  and until 64 slots after our test no bad slot and no idle lane counts in that direction.
- Each end watches its receive direction while live. After 1,024 slots without a decoded
  flit it holds STOP; after 128 more it retrains, and our tile raises ``EVENT`` bit 2. The
  first stage lets a failed data bond under a full read stream pass without a retrain,
  since the partner's IDLE then decodes, and it is longer than a bond test that the other
  end missed. The first reading had a single stage of 128 slots; the second reading found
  that it retrained in both of those cases.
- In train and restore each lane that fits neither train form, in a slot where 128 lanes fit
  one, adds 1 to its ``LANE_ERR``, so a train names the failed receive bonds for the lists.

Bench cases
-----------

Each case was run on the RTL before the change (``efbf299``) and fails there, and passes on
the RTL of ``b40e6ba`` with the bench of ``3a15fe3``, in ``+test=link_rules`` at both levels.

.. list-table::
   :header-rows: 1

   * - Case
     - First message on the RTL of ``efbf299``
   * - ``btest_lost``, our BTEST spoiled on channel 0 and the partner's answer on channel 1,
       read streams busy with ``fab_rd_ready`` at 50%
     - ``channel 0: the tile sent state GO 563 slots before its bond test ended``, then 144
       read flits lost on channel 0 and ``BTEST reads 00000002``, expected ``00000006``
   * - A normal bond test after the lost one, ``BTEST`` 0x2 again
     - ``channel 0: the tile sent BTEST after 0 flits with state STOP``
   * - ``link_control_lost``, bonds 10 and 46 toward the tile stuck under record copies 0
       and 1, on no list, no step
     - ``channel 1: the tile never retrained after its link control was lost``
   * - ``write_control_lost``, the same toward the partner: the partner's watchdog retrains
     - written after the RTL change, not run on ``efbf299``
   * - ``read_data_bond_failed``, one read bond stuck under a full read stream: STOP held, no
       retrain over 3,300 slots, every bad flit counted in ``CRC_ERR``
     - written after the RTL change, not run on ``efbf299``
   * - ``train_during_bond_test``, the partner reset 200 slots into the test: ``BTEST`` reads 0
       after the train
     - written after the RTL change, not run on ``efbf299``

On the RTL of ``54a57ae`` (one watchdog stage, counting only once the partner was seen) the
link-lost case failed with ``live again with link control lost, the tile did not retrain in
5707 cycles``: a restore onto lists that still lose link control never sees the partner. The
count now runs from the start of live.

Two existing checks changed with the rules. The bond-test rounds poll ``BTEST`` until done,
since the test now ends 64 slots after our own last slot, and bond 66 of the single-bond CRC
checks sticks only once the partner is live, since a bond stuck through train now counts in
every train slot. The port check lets ``fab_rd_valid`` stay high in the partner's bond test
while flits that arrived before it are still in the receive FIFO.

Cost
----

.. list-table::
   :header-rows: 1

   * - Synthesis of the tile
     - ``efbf299``
     - ``b40e6ba``
   * - Cells
     - 60,141
     - 61,219
   * - Registers
     - 14,647
     - 15,067
   * - Area (um2)
     - 8,953.2
     - 9,128.1

The 408 delay registers of the train counts are most of it. The routed tile's utilization of
the L is 56.6% (floorplan check, limit 55.7 +- 2).

Not done: the protocol models were not extended with these rules, and the partner model does
not send GO again every 32 slots.
