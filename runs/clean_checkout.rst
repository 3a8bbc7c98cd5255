Sign-off from a clean checkout, and repeated lag reports
========================================================

Two faults passed every step of ``make ci`` at ``87970d7``: ``make signoff`` could not run
from a clean checkout, and one changed line of the link-control unit went unseen by the
bench. This record gives the step that each now fails and the whole ``make signoff`` of a
clean clone.

Sign-off from a clean checkout
------------------------------

At ``87970d7`` the top's flow named the tile's abstract and slow-corner view by looking for
them in the build folder while make read the makefiles. In a clean checkout the tile flow
has not yet written them, so the top named ``build/top_pd/lrc_tile.lef``, which no rule
makes, and ``make signoff`` stopped after the top's synthesis. From ``448bb76`` the top's
flow names the files that the tile flow's own rules write, so make builds the tile's views
first.

``make ci`` now begins with ``ci-plan``: ``make -n`` of every target that ``make signoff``
and ``make handoff`` build, the project's own checks included, in a build folder that does
not exist. It fails on a file that no rule makes, and checks that the plan wrote nothing.
With the ``flow/top/top.mk`` of ``87970d7`` put back in the working folder, it fails:

.. code-block:: text

   make[1]: *** No rule to make target 'build/plan/build/top_pd/lrc_tile.lef', needed by 'build/plan/build/sanidine_lrc/floorplan/inputs.sha256'.  Stop.
   ci-plan: make signoff cannot run from a clean checkout

With the file of ``448bb76`` it prints ``ci-plan: every file of make signoff and make handoff
has a rule``. The plan takes about a second.

``make signoff`` was then run on a clean clone of ``448bb76`` with an empty build folder and
an empty HOME, at eight threads. It synthesized and laid out both levels, ran the tile's whole
sign-off, the project's own checks and the top's whole sign-off. The clone has no lock folder
beside it, so the lock item was not applicable there.

The whole ``make signoff`` took 2 hours 3 minutes. The top's final DEF has the MD5 sum
``1de4f9fe...`` of the layout of the flow of ``d5f845b`` that the earlier records judged; the
tile's (``ace1ac9f...``, no earlier sum was kept) gives the figures of the tile's run at
``250929f``. Every figure below equals the figure of the run named in the README table. The bench, mutants and coverage of these two
runs are those of the bench of ``448bb76``, before the case of the next section.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile whole run (41 minutes)
     - SIGNOFF PASS, 27 checks passed; setup +32.5 ps at SS, hold +7.3 ps at FF; mutants
       28 of 30 and 19 of 20 control; lines and branches 97.8% and 97.5%; IR 0.45% and 0.48%
   * - ``scan-shift-tile``, ``four-state``, ``check-top-floorplan``, ``scan-shift-top``
     - pass (16 tile chains in 1,133 periods; the top's 8 chains in 2,040)
   * - ``shift-clocks``
     - fail: skew within scan_ph0 129.2 ps at SS (under 100 ps needed), 93.9 ps at FF;
       offsets within 100.6 ps of 1.25 ns
   * - ``shift-ir``
     - pass: 0.61% (VDD) and 0.74% (VSS), tile and top summed, limit 3%
   * - ``flat-timing``
     - fail on the port paths: func setup -52.6 ps at SS on 3,568 ends, shift and capture
       hold -15.4 ps at FF on 962 ends; internal paths met (+19.1 ps, +8.6 ps)
   * - SLVT share
     - tile 9.5%, top 3.5% (limit 28%)
   * - Top whole run (69 minutes)
     - SIGNOFF OPEN, 26 checks passed; open: slack (setup -1.3 ps on 2 ends, hold -1.3 ps
       on 18), electrical (``u_phy0/tx_data[96]`` at 320.8 ps, limit 320), mutants (25 of
       30) and macros ('tool:', the same 8 overlaps)

Every failure above stands in ``signoff/pending``. The target exited with status 2, as it
must while any step fails. From ``a50c42d`` its last line names the failed steps; in this
run they were ``shift-clocks`` and ``flat-timing``, and neither sign-off run failed:

.. code-block:: text

   SIGNOFF PASS lrc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   make[1]: *** [scripts/extra_checks.mk:70: shift-clocks] Error 1
   make[1]: *** [scripts/extra_checks.mk:47: flat-timing] Error 1
   SIGNOFF OPEN sanidine_lrc (not signed off): 26 passed; open: mutants, macros, slack, electrical; not applicable: lock, frozen, antenna, faults

Repeated lag reports
--------------------

The changed line, at line 472 of ``rtl/lrc_tile_link.sv``, is the update of the partner's
last reported lag::

   old: if (rx_control) begin
   new: if (!(rx_control)) begin

With it, the tile takes the partner's lag from every slot that is not an accepted
link-control flit (data flits, bad slots, idle cycles) and keeps it over link-control
flits. The lag matters in one decision of the interface note (section Freeze and replay):
a lag report starts an IDLE run when the partner's previous link-control flit reported no
lag, or when it comes 32 slots or more after our last run ended. The kept lag is read
nowhere else, so the two lines differ only for a report that comes fewer than 32 slots after
our last run, when the bit in the lag's place of the last slot that was not link control
differs from the lag of the partner's last link-control flit. The bench's partner sent a lag
report only in single flits, and the IDLE-run watch failed on a second report in a row, so
no case sent a repeated report; and no case's single report met the other condition: in the
copy below, every other bench test and every earlier case of ``link_rules`` passes with the
changed line.

The bench of ``030cca0`` adds the case ``lag_report_repeated`` to the test ``link_rules``
(``tb/cases_link.svh``, channel 7). The partner's read stream runs and the tile's write
stream is off, so every slot of the partner between its link-control flits is a data flit.
In each of two rounds, with read bodies of all zeros and then all ones, the partner sends:

.. list-table::
   :header-rows: 1

   * - Link-control flit of the partner
     - Runs owed
   * - its state without a lag, then a lag report
     - one
   * - a lag report 10 slots after that run
     - none
   * - a lag report 60 slots after that run
     - one
   * - its state without a lag, then a lag report, a few slots after that run
     - one

The IDLE-run watch now judges a repeated report by the slots between the last run's skip 0
and the report, both on the bonds: none owed under 20 slots, one owed from 44, and a failure
in between, since the tile counts the 32 slots at its own pipeline stages. The partner model
gained a link-control flit of its state without a lag.

On the RTL, ``signoff run signoff/lrc_tile.toml --only lock,design,bench`` in the working
folder passed 16 of 16 bench items, and ``link_rules`` printed:

.. code-block:: text

   [44499] link_rules: lag_report_repeated
   [44943] link_rules: 6 IDLE runs of the tile for 4 lag reports after flits without one and 2 + 2 repeats (owing none + a run)

In a copy of the project with the changed line, ``signoff run signoff/lrc_tile.toml --only
design,bench`` passed 15 of 16 bench items, and ``link_rules`` failed:

.. code-block:: text

   [44604] ERROR channel 7: IDLE run 2 of the tile, which no NAK or lag report asked for
   [44856] ERROR channel 7: no IDLE run of the tile within 60 cycles of a lag report after a flit without one, shortly after a run
   [44917] ERROR channel 7: 1 of 4 NAKs and lag reports of the partner got no IDLE run of their own (5 runs)
   BENCH FAIL link_rules: channel 7: IDLE run 2 of the tile, which no NAK or lag report asked for

The first error is the repeat 10 slots after a run, in the all-zero round; the second is the
report after a flit without a lag, in the all-one round. The same bench binaries were also
run with seeds 2, 3, 5 and 7: the RTL passed and the copy failed with the same errors at the
same cycles each time, since this test draws nothing that moves the case. The test
``link_rules`` now runs 38 us of simulated time, 1 us more than before.

``make ci`` on a clean clone of ``a50c42d``, with an empty HOME, passed ("ci: all steps
passed") in about 22 minutes. With the new case its function checks gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants caught (all, control)
     - Lines, branches
   * - ``lrc_tile``
     - 16 of 16
     - 27 of 30, 18 of 20 (pass)
     - 97.8%, 97.5%
   * - ``sanidine_lrc``
     - 16 of 16
     - 25 of 30 (open, the pending list), 20 of 20
     - 97.3%, 96.6%

The tile's survivors there are mutants 8, 9 and 23, and control 102 and 106. The whole run of
the clean clone (bench of ``448bb76``) proved 9 and 102 equivalent and drew two more in their
place, so it counted 28 of 30 and 19 of 20; in ``make ci`` the command left their proofs open
and counted them as survivors. No other verdict of the draw changed. The top's survivors are
the five of the pending list.
