First synthesis of both levels
==============================

Synthesis at SS with the RVT, LVT and SLVT libraries, registers kept with their
polarity, 8 threads (``make synth-tile``, ``make synth-top``), on the RTL of commit
``5c7f113`` for the tile and ``28ad442`` for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Inverters
     - Area (um2)
     - SLVT
     - Plan
   * - ``lrc_tile``
     - 55,587
     - 13,818
     - 10,504
     - 8,311
     - 2.6%
     - 25,000 cells, 11,700 flops
   * - ``sanidine_lrc`` (own cells)
     - 24,291
     - 9,457
     - 8,577
     - 3,891
     - 0.8%
     - 16,000 cells

The tile is 2.2 times its planned size. Three causes stand out in the per-unit run:

- Every ASAP7 flop has only an inverted output, and registers keep their polarity for
  the equivalence proofs, so nearly every register brings an inverter (10,504 in the
  tile, 8,577 at the top).
- The 136 lane checkers take 16,048 cells, and both crossbars 12,472. The plan counted
  the flops of these units but few of their gates.
- The receive FIFO is 18 entries (4,576 flops), derived from the STOP round trip in
  place of the plan's 16.

The planned size in the specification is corrected to the measured one, and the tile
outline follows it (190.5 by 136.1 um at 52% of the L, in place of 142 by 102 um). The
replay depth stays at 6 this round. Four, the smallest depth allowed, would come nearest
the plan and saves 544 flops; the receive-pipeline model passes at 4, and the change is
left for the next RTL round because the tile was already routed at 6.

Both netlists were proved equal to their RTL (38 s and 10.5 s). The limit file allows
75,000 logic cells in the tile and 48,000 at the top (1.5 times its ``cells``).
