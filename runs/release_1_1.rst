Release 1.1 run
===============

Release 1.1 keeps release 1.0's RTL, outline, pins, pin order, SRAM placement
and power grid, and rebuilds the clock tree and the tie cells for power and
area (:doc:`../doc/plan`, Clock tree, Tie cells, Budgets;
``runs/run18_clock_tree.rst``). Its release run is ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone with an empty build folder and an
unmodified copy of the lock beside it, as for release 1.0
(``runs/release_1_0.rst``). Since release 1.0, every ECO round before the last
is signed off whole, the shift mode times ``scan_en``, and sign-off holds the
base to 130 mW and 1,300,000 um² and the ECO revision to 136 mW as goals.

Stopped attempts
----------------

Two clones were started and stopped by hand once a fault of the tree was
found on another run, so that the release run would build the corrected flow.
The clone of d17b8c9 (12:05 UTC) was stopped in placement, when run18 showed
two clock nets over the fanout limit and the review showed the SRAM taps
loading branches after their sizing. The clone of 0b7d8e4 (12:21 UTC) was
stopped in placement, when run18's extraction showed branch buffers sized on
their placement estimate driving up to 0.45 pF.

Attempt 1: clean checkout of b8ebb7c
------------------------------------

A fresh clone of commit b8ebb7c with its build folder linked to an empty
folder, from 12:38 UTC.

- Flow to GDS, 53 minutes (12:38 to 13:31). The flow's shared tie cells and
  sized tree came out as on the candidate T7 (1,437 ``sg13g2_tiehi`` and 180
  ``sg13g2_tielo`` kept; 1,446 ``sg13g2_buf_4``, 582 ``sg13g2_buf_8`` and 105
  ``sg13g2_buf_16`` after the first sizing; 35 balancing buffers; 999 hold
  buffers at the tree).
- The base's extraction before repair (``make check-targets`` on sign-off's
  parasitics): insertion delay 2.731 ns, spread 1.196 ns (2.341 to 3.536 ns),
  and ``u_proj`` 1.058 ns before its capture registers against at most
  1.0 ns; the other nine SRAMs within 0.5 to 1.0 ns.
- Repair rounds, 1 hour 54 minutes from the flow's end to the third round's
  (71, 20 and 19 minutes): each round's own extraction by corner at its end
  gave

  .. list-table::
     :header-rows: 1

     * - Round
       - Setup, slow (ns)
       - Hold, slow and fast (ns)
       - Instances added or moved
       - Spread, slow (ns)
     * - start (the flow's base)
       - -1.015
       - -0.220, -0.070
       - -
       - 1.196
     * - repair1
       - -0.186
       - +0.030, -0.008
       - 1.31%
       - 1.363
     * - repair2
       - +0.256
       - +0.049, +0.036
       - 1.49%
       - 1.373
     * - repair3
       - +0.256
       - +0.056, +0.036
       - 1.52%
       - 1.374

  The spread is ``make check-targets`` on sign-off's extraction of each
  round (repair3's from the whole run below). Round 1 took 71 minutes because its detailed route left one net in
  violation six times and routed it again from a new global route each time.

- Base whole run with ``--release`` on the variant ``repair`` (15:25 to
  15:46): SIGNOFF FAIL, 28 checks passed, two failed.

  - ``clocks``: ``port_skew/func/slow_1p08V_125C/core_clk`` 0.525 ns against
    at most 0.5 ns; 5 of 357 port registers are over, the latest
    ``u_snap_stage.stage_data[209]`` at 3.257 ns against the mean of 2.732 ns.
    They belong to the late ungated tree (below). The clock-pin slew at the
    typical corner is 99 ps against 150 ps, and the other 15 items pass.
  - ``record``: ``runs/signoff.csv`` still holds release 1.0's figures, and
    six of them moved past 2% (power 124.52 against 150.48 mW, cell area
    1,276,058 against 1,403,609 um², wire length, and the timed, excepted
    and excepting counts that the shift mode's free ``scan_en`` changed). The
    record is written by a whole run without ``--release``, which has not
    been run on release 1.1.
  - Passed, among others: setup +0.256 ns and hold +0.036 ns, electrical
    (the fanout limit on the clock nets included), routing, antennas, DRC,
    LVS, IR, gate-level simulation 24 of 24, mutants, and the goals 6 of 6
    with power 124.52 mW (clock network 26.26, registers 43.39, SRAMs 34.60,
    combinational 20.28) and 1,276,058 um² of standard cells.

- Own checks on the repaired base: scan shift through all 8 chains passes
  (5,344 steps), four-state passes, and ``make check-targets`` fails on the
  spread (1.374 ns, 2.172 to 3.546 ns at the slow corner) and on ``u_proj``'s
  clock, 1.081 ns before its capture registers against at most 1.0 ns. The
  insertion delay (2.732 ns) and the other nine SRAM offsets (0.548 to
  0.897 ns) pass.

- ECO round 1 at 6.94444 ns from the repaired base (15:28 to 16:04): setup
  -0.033 ns at its start and +0.159 ns at its end on its own extraction, hold
  +0.056 and +0.036 ns, 0.08% of the base's instances added or moved. Its
  whole run ``signoff run signoff/callington_cov_eco.toml --release -D
  round=eco1`` (16:04 to 16:23): SIGNOFF FAIL, 29 passed, with the same two
  failures as the base (port skew 0.525 ns, and the record), and setup
  +0.159 ns, hold +0.036 ns, frozen, equivalence and the goals passing (power
  129.72 mW against at most 136 mW). As a round before the last, its verdict
  is recorded and the next round goes on.
- ECO round 2 and the ECO revision's whole run were still running when this
  record was written.

The spread is the tree's open fault. After extraction the ungated tree
(3,278 registers behind ``clkbuf_regs_0_core_clk``) arrives 0.35 ns after the
median of all registers at the slow corner (mean 3.017 ns on repair2, up to
3.545 ns), while the large gated trees arrive early (the projection
datapath's 1,616 registers at 2.463 ns, and lane branches that the repair
rounds gave a gate buffer down to 2.172 ns). On placement estimates at the
tree the same groups stood 0.13 ns after and 0.10 ns before the median, and
scaling the estimated clock wire by 1.5 did not reproduce the extracted
pattern, so the balancing at the tree cannot see it. Padding the early gated
branches after their gates on the extracted base before repair (a script
tried outside the flow, not part of b8ebb7c, with the new buffers' nets left
without parasitics) put every register between 2.803 and 3.677 ns by the
timer's latest arrival at the slow corner, 0.874 ns, which leaves the ungated
tree's own spread as the limit. The
trunk to the ungated tree carries four of the tree builder's delay buffers
(about 0.14 ns each) that it added to balance that tree against the clock
gates' tree, and these now set the offset between the two.
