First bench runs on the RTL
===========================

The top-level testbench (eight runs) was run on the RTL in the simulator and in
Verilator, then through ``signoff run --only lock,design,bench`` at both levels.

On commit ``95b0f23`` six runs passed and two failed on the RTL:

- ``freeze``: with the tile's STOP dropped at the partner's input and ``fab_rd_ready``
  low for 60 cycles, 42 read flits were lost on channel 7, and after a dropped GO the
  read stream of channel 6 never started again. The tile sent each flow-control state
  once, so one lost flit broke the claim that a lost STOP or GO costs only time.
- ``resets``: an APB access whose setup phase fell in the first ``apb_clk`` cycle after
  ``apb_rst_n`` rose never completed (11 times in the run). The APB reset synchronizer
  still held the slave in reset during that setup phase, and the slave then saw only the
  access phase.

Fixes (commit ``80c296c``): a new flow-control state goes out in two consecutive
link-control flits, the FIFO's spare entry takes the second STOP, and the state is
repeated after 16 quiet slots under STOP and after 32 under GO with no data arriving.
The APB slave starts an access phase that finds it idle with nothing answered one cycle
late.

The runs also took 97 to 118 s together, against 40 s. A profile put half the time into
settling the enable logic of about 3,700 gated clocks. The lane block's counters and
select registers now load through enables (commit ``56cfb4e``), and the same runs take
25 to 29 s with identical output.

.. list-table::
   :header-rows: 1

   * - Run
     - ``95b0f23``
     - ``5b217b3`` (sign-off bench)
   * - workload
     - pass
     - pass
   * - bond_test
     - pass
     - pass
   * - remap
     - pass
     - pass
   * - freeze
     - fail (lost STOP, lost GO)
     - pass
   * - resets
     - fail (APB access after reset)
     - pass
   * - backpressure
     - pass
     - pass
   * - apb
     - pass
     - pass
   * - crc_error
     - pass
     - pass

Figures of the sign-off bench at ``5b217b3``: ``bench_wr_gbps`` 268.91,
``bench_rd_gbps`` 268.91, ``bench_rd_latency_cycles`` 6, ``bench_remap_cycles`` 7 with
``bench_replay_depth`` 6 (goal 1 of at most 4). The bench check took 206 s at the top
and 279 s at the tile, Verilator build included. Mutants, coverage and gate-level runs
were not run in this round.
