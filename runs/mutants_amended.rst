Mutants of the amended RTL
==========================

The sign-off command draws 30 mutants a level (20 in control logic) from the amended RTL
and runs the bench on each. Figures from ``signoff run ... --only lock,design,bench,mutants``
unless a row names a whole run.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit, run
     - Caught
     - Control caught
   * - Tile
     - ``58426ba``, CI; ``372a37d``, whole run
     - 25 of 30
     - 17 of 20
   * - Tile
     - ``afe2b26``, mutants run
     - 27 of 30
     - 18 of 20
   * - Top
     - ``58426ba``, CI; ``ca9db71``, mutants run; ``44dbd25``, whole run
     - 22 of 30
     - 17 of 20

The tile's three new catches (5, 29 and 105) come from the checks added to the
``mutant_checks`` run at ``afe2b26``: a tile write made with the links up and checked on
every channel's transmit list and bond-test registers, a failing write step onto a bond
held at 1, and read steps onto bonds 86 and 31 with an upset during qualification.

Tile survivors
--------------

* 8: ``request_addr[5]`` stuck at 1 in ``request_addr >= ADDR_TX_SEL``. Argued equivalent:
  ADDR_TX_SEL is 0xC0, whose bits 5:0 are zero, so the compare holds exactly when bits 7:6
  are 11 and bit 5 never matters.
* 9 and 22: the third record copy. Argued equivalent: it is read only when copies 0 and 1
  both fail, and then pairs 02 and 12 are unclean, so the mutated terms are ANDed with 0.
* 102: copy 2 of a link-control record never taken as link control. Argued equivalent:
  copy 2 is read only when copies 0 and 1 both fail their checks, and a copy 2 that passes
  then differs from both, so two regions are unclean and the one-position rebuild fails
  either way.
* 99: train entered again at acceptance while already in train, which restarts the 64-slot
  count and lets restore start up to 64 slots later. Not equivalent: the specification asks
  for at least 64 slots of train in all and sets no upper bound, so no check of the
  specification can catch it. Listed as a survivor.

The top's survivors and the arguments made for them are in its ``mutants`` row of
``signoff/pending``.
