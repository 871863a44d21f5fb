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

Attempt 3, a clean checkout of 3ac0a28, is the release run: both revisions
SIGNOFF PASS with their goals, every own check passes on both, and ``make
signoff`` exits 0.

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

Attempt 2: clean checkout of eba482a
------------------------------------

Each repair round now balances the clock arrivals on the extraction that it
starts from (:doc:`../doc/plan`, Clock tree; ``eco/clock_balance.tcl``). A
fresh clone of eba482a with its build folder linked to an empty folder and
an unmodified copy of the lock beside it ran ``make signoff
SIGNOFF_ARGS=--release`` from 17:04 UTC.

- Flow to GDS, 54 minutes (17:04 to 17:58). The flow is unchanged since
  b8ebb7c, and its final database equals attempt 1's byte for byte.
- Between repair rounds 1 and 2 the clone was fast-forwarded to c500f52,
  whose only change makes the balancing bring the timing up to date once for
  each batch of arrival reads instead of once for every read. The arrivals
  read are the same. A separate run of round 2 with the old reads (below) had
  not finished balancing after 13 minutes, because every update rescanned the
  timer's endpoints once the design repair had changed the netlist. Round 1
  ran with the old reads, and its database equals that of the separate run
  byte for byte.
- Repair rounds, 2 hours (17:58 to 19:58), with their own extraction by
  corner at the end of each:

  .. list-table::
     :header-rows: 1

     * - Round
       - Setup, slow (ns)
       - Hold, slow and fast (ns)
       - Balancing buffers
       - Instances added or moved
     * - start (the flow's base)
       - -1.015
       - -0.220, -0.070
       - -
       - -
     * - repair1
       - -0.273
       - +0.070, -0.038
       - 54 (2 buffers sized up)
       - 1.33%
     * - repair2
       - +0.268
       - +0.107, +0.018
       - 9 (1 sized up)
       - 1.47%
     * - repair3
       - +0.241
       - +0.109, +0.054
       - 1
       - 1.49%

  Round 1's setup repair started at -0.716 ns, after the design repair, the
  gate buffers and the balancing. On sign-off's extraction of repair1 the spread was
  0.832 ns (2.573 to 3.406 ns) and ``u_snap_stage.stage_data[209]``, the
  latest port register of attempt 1, stood 0.26 ns after the mean.
- Base whole run with ``--release`` on the variant ``repair`` (24 minutes,
  to 20:26): SIGNOFF FAIL, 29 checks passed, ``record`` failed, because
  ``runs/signoff.csv`` still holds release 1.0's figures (six of 17 items
  past 2%: cell area, power, wire length, and the shift mode's timed and
  excepted endpoints and exceptions). ``clocks`` passes: port skew 0.187 ns
  at the slow corner in the functional mode (``stage_data[209]`` at 3.078 ns
  against the mean of 2.891 ns), clock-pin slew 101.9 ps at typical. Setup
  +0.241 ns, hold +0.053 ns, power 124.72 mW (clock network 26.50 mW),
  1,275,037 um² of standard cells, IR drop 2.28 mV, goals 6 of 6, DRC, LVS,
  gate-level simulation 24 of 24 and mutants pass.
- Own checks on the repaired base: scan shift passes (5,344 steps),
  four-state passes, and ``make check-targets`` fails on ``u_proj``'s clock
  alone, 1.080 ns before its capture registers against at most 1.0 ns. The
  spread passes for the first time, 0.744 ns (2.674 to 3.418 ns) against
  0.8 ns, with a mean insertion delay of 2.891 ns; the other nine SRAM clocks
  stand 0.527 to 0.899 ns before their capture registers.

The repaired base has 1,730 hold delay cells (attempt 1: 1,854; release 1.0:
1,910) and 64 balancing buffers, and 2,250 buffers on clock nets.

- ECO round 1 at 6.94444 ns from the repaired base: setup -0.048 ns at its
  start and +0.139 ns at its end on its own extraction, hold +0.109 and
  +0.053 ns, 0.07% of the base's instances added or moved. Its whole run
  ``signoff run signoff/callington_cov_eco.toml --release -D round=eco1``:
  SIGNOFF FAIL, 30 checks passed, ``record`` alone failed. Setup +0.139 ns,
  hold +0.053 ns, power 129.92 mW (clock network 27.60 mW) against at most
  136 mW, port skew 0.188 ns, frozen (logic, ports, pins, pin order, outline,
  TopMetal1) and equivalence pass.
- ECO round 2 ended at -0.526 ns on its own extraction, and its whole run
  (the revision's run of ``make signoff``) gave SIGNOFF FAIL, 29 passed,
  failing ``slack`` (-0.526 ns on 3 endpoints, from
  ``u_cov_bank.u_bank3.rdata[28]`` to ``u_cov_bank.g_bank[3].write_high_q[15]``)
  and ``record``. ``make signoff`` ended with exit status 2 after 4 hours
  21 minutes (17:04 to 21:25).

  The path runs through a fanout tree beside ``u_bank3``. Its last net in
  round 1 had four loads and six antenna diodes. The design repair of round
  2 counts the diodes as fanout (10 against the limit of 8, which sign-off
  counts without diodes), so it put another ``sg13g2_buf_1`` in front of all
  ten loads, placed beside the tree on placement estimates, and routed it
  drove 216 fF at 1.36 ns of slew. A third round, run by hand from round 2
  on the extraction of round 2's whole run (``make signoff-eco
  ECO_ROUNDS=3``), did the same once more and ended at -1.235 ns, so it was
  stopped before its whole run.

  ::

      round eco2 at 6.94444 ns
      start, read parasitics       setup    0.139 ns  hold    0.109 ns slow     0.053 ns fast
      end, extraction by corner    setup   -0.526 ns  hold    0.109 ns slow     0.054 ns fast
      round eco3 at 6.94444 ns
      start, read parasitics       setup   -0.526 ns  hold    0.109 ns slow     0.054 ns fast
      end, extraction by corner    setup   -1.235 ns  hold    0.110 ns slow     0.054 ns fast

  The ECO revision is therefore round 1 alone (``ECO_ROUNDS`` 1 in
  ``eco/eco.mk``), and ``make signoff-eco ECO_ROUNDS=1
  SIGNOFF_ARGS=--release`` was run in the same build folder, which copied
  round 1 to the variant ``eco`` and signed it off whole: SIGNOFF FAIL, 30
  checks passed, ``record`` alone failed, with the figures of round 1's own
  whole run above. Own checks on it: scan shift and four-state pass, and
  ``make check-targets`` fails on ``u_proj`` alone (1.078 ns), with the
  spread at 0.744 ns and the mean insertion delay at 2.890 ns.
  The design repair's count of diodes is open.

The round table that ``make round-table ECO_ROUNDS=1`` wrote at the end::

    ==============  ==============  ================  =========  ==========  =======================================
    round           verdict         setup, slow (ns)  hold (ns)  power (mW)  cells added / resized / moved / removed
    ==============  ==============  ================  =========  ==========  =======================================
    repair1         PARTIAL         not run           not run    not run     -
    repair2         PARTIAL         not run           not run    not run     -
    base (repair3)  FAIL (release)  +0.241            +0.053     124.72      -
    eco1 (eco)      FAIL (release)  +0.139            +0.053     129.92      36 / 42 / 17 / 0
    ==============  ==============  ================  =========  ==========  =======================================

Record
~~~~~~

``runs/signoff.csv`` was written from attempt 2's databases in a second
checkout of c500f52 that reads the same build folder. The base's whole run
without ``--release`` (``signoff run signoff/callington_cov.toml -j 4
--record``, 20:27 to 22:17) gave SIGNOFF PASS, 29 checks passed, with the
extra DRC rules and density that a release run leaves out. The ECO
revision's figures come from a run of every check but DRC (``signoff run
signoff/callington_cov_eco.toml -j 4 --record --only`` with all the other
groups), in which all 29 checks that ran passed; the release run's own ECO
run had passed DRC on the same database. The whole run with the extra rules
takes about 100 minutes and was left out for time.

With the new record in that checkout's working tree, ``signoff run
signoff/callington_cov.toml -j 6 --release`` and ``signoff run
signoff/callington_cov_eco.toml -j 6 --release`` on attempt 2's databases
(22:33 to 22:57) gave SIGNOFF PASS for both: 30 checks passed on the base and
31 on the ECO revision. These runs are outside ``make signoff`` and not from a
clean checkout of a commit, so they do not make a release.

SRAM clock step (trial)
~~~~~~~~~~~~~~~~~~~~~~~

``u_proj``'s SRAM and its capture registers both hang on the ungated tree,
and the balancing moved neither. The balancing therefore also pads an SRAM
clock that arrives more than 0.95 ns before its own capture registers, on its
own tap net (commit 15f69d2). It was tried in a separate work folder that
started from attempt 1's base (the same bytes as attempt 2's) and ran round 1
as attempt 2 did, then rounds 2 and 3 with the SRAM step. Round 2 gave
``u_proj`` three buffers (1.137 ns by the timer's latest arrivals). On the
repaired result, ``signoff run --only parasitics,slack,clocks,electrical``
passed every item (setup +0.268 ns, hold +0.051 ns, port skew 0.200 ns, clock
slew 100.4 ps), and ``make check-targets`` passed every target: spread
0.738 ns, mean insertion 2.889 ns, all ten SRAM clocks 0.517 to 0.898 ns
before their capture registers (``u_proj`` 0.695 ns). A whole run of it
without ``--release`` passed design, size, structure, equivalence, crossings,
antennas, placement, bench, grid, electrical, parasitics, slack, corners and
LVS before it was stopped to free memory for the release run, so its power,
IR, DRC, gate-level simulation and mutants were not run. That work folder is
not a clean checkout, since its round 1 ran without the SRAM step.

Attempt 3: clean checkout of 3ac0a28, the release run
-----------------------------------------------------

Main at 3ac0a28 differs from attempt 2 by the balancing's SRAM step in every
repair round, by one batched timing update for each batch of arrival reads
from the first round on, by one ECO round in place of two, and by the record
of attempt 2's figures in ``runs/signoff.csv``. A fresh clone of 3ac0a28 with
its build folder linked to an empty folder and an unmodified copy of the lock
beside it ran ``make signoff SIGNOFF_ARGS=--release`` from 23:33 UTC
(2026-12-26). It ended with exit status 0 at 02:56 UTC, after 3 hours
23 minutes.

- Flow to GDS, 52 minutes (23:33 to 00:25). Its final database and netlist
  equal attempt 2's byte for byte (the flow has not changed since b8ebb7c).
- Repair rounds, 1 hour 47 minutes (00:27 to 02:14), with their own
  extraction by corner at the end of each:

  .. list-table::
     :header-rows: 1

     * - Round
       - Setup, slow (ns)
       - Hold, slow and fast (ns)
       - Balancing buffers
       - Instances added or moved
     * - start (the flow's base)
       - -1.015
       - -0.220, -0.070
       - -
       - -
     * - repair1
       - -0.257
       - +0.048, +0.015
       - 54 (2 sized up), and 5 on SRAM clocks: ``u_proj`` 3 (1.111 ns
         before its capture registers), ``u_ct3`` 2 (0.962 ns)
       - 1.39%
     * - repair2
       - +0.282
       - +0.106, +0.046
       - 11 (1 sized up)
       - 1.52%
     * - repair3
       - +0.282
       - +0.108, +0.051
       - 0
       - 1.53%

- Base whole run with ``--release`` on the variant ``repair`` (02:14 to
  02:32): **SIGNOFF PASS**, 30 checks passed (frozen, rebuilt, levels and
  faults not applicable), the record 17 of 17 within 2% of attempt 2's
  figures. Setup +0.282 ns (slow, ``u_cordic.iteration[1]`` to
  ``u_cordic.x[17]``), hold +0.051 ns (fast), power 124.72 mW on the bench
  workload (clock network 26.51 mW, registers 43.40 mW, SRAMs 34.60 mW,
  combinational 20.21 mW), 1,275,576 um² of standard cells, goals 6 of 6
  (power at most 130 mW, cell area at most 1,300,000 um²), port skew
  0.170 ns at the slow corner in the functional mode, clock-pin slew 99.7 ps
  at typical, IR drop 2.20 mV on ``VDD`` and 1.70 mV on ``VSS``, no slew,
  capacitance or fanout pin over its limit (least capacitance margin
  ``u_bank0`` ``A_DOUT[14]``, 57.84 of 64 fF), DRC (590 rules, GDS against
  the database), LVS, gate-level simulation 24 of 24 and mutants pass.
- Own checks on the repaired base, with the run's extraction: scan shift
  passes (8 chains, 5,344 steps), four-state passes, and ``make
  check-targets`` passes every target: spread 0.738 ns (2.673 to 3.411 ns),
  mean insertion delay 2.887 ns at the slow corner (1.216 ns fast), and all
  ten SRAM clocks 0.585 to 0.893 ns before their capture registers
  (``u_proj`` 0.699 ns).
- ECO round 1 at 6.94444 ns from the repaired base (its variant ``eco1``,
  copied to ``eco``): setup -0.007 ns at its start and +0.032 ns at its end
  on its own extraction, hold +0.108 and +0.051 ns; 6 cells added (4 of them
  antenna diodes), 37 resized and 17 moved, 0.03% of the base's instances,
  macros and clock root unchanged. The resizer could not follow the stored
  routes of 15 nets (RSZ-0074), which the round held as they were, among
  them ``u_cmac.s3_real[3]``, where the worst path of the revision starts;
  so the round stopped short of its 0.25 ns margin.
- ECO revision whole run with ``--release`` (to 02:54): **SIGNOFF PASS**, 31
  checks passed (faults not applicable), the record 17 of 17. Setup
  +0.033 ns at 6.94444 ns (slow, inside ``u_cmac``), hold +0.051 ns, power
  129.92 mW on the workload at 6.94444 ns (clock network 27.62 mW) against
  at most 136 mW, port skew 0.170 ns, frozen (logic, ports, pins, pin order,
  outline, TopMetal1, TopVia1), equivalence, DRC, LVS and gate-level
  simulation pass.
- Own checks on the ECO revision: scan shift, four-state and ``make
  check-targets`` pass, with the spread at 0.738 ns and ``u_proj`` at
  0.697 ns.

The repaired base has 1,761 hold delay cells (``sg13g2_dlygate4sd3_1``;
attempt 2: 1,730, release 1.0: 1,910), 70 balancing buffers, 2,256 buffers on
clock nets, 1,626 tie cells (1,437 ``sg13g2_tiehi``, 189 ``sg13g2_tielo``)
and 7,610 ``sg13g2_buf_1``.

The round table that ``make round-table`` wrote at the end::

    ==============  ==============  ================  =========  ==========  =======================================
    round           verdict         setup, slow (ns)  hold (ns)  power (mW)  cells added / resized / moved / removed
    ==============  ==============  ================  =========  ==========  =======================================
    repair1         PARTIAL         not run           not run    not run     -
    repair2         PARTIAL         not run           not run    not run     -
    base (repair3)  PASS (release)  +0.282            +0.051     124.72      -
    eco1 (eco)      PASS (release)  +0.033            +0.051     129.92      2 / 37 / 17 / 0
    ==============  ==============  ================  =========  ==========  =======================================

The repair rounds before the last are extracted for the next round
(``PARTIAL``) but not signed off whole; the ECO revision has one round, which
is the one signed off. The table's two added cells leave out the four antenna
diodes.

Record
~~~~~~

A release run may not record, so ``runs/signoff.csv`` was renewed from the
release run's databases in a second checkout of 3ac0a28 that reads the same
build folder: ``signoff run signoff/callington_cov.toml -j 4 --record --only``
with every check but DRC (02:32 to 02:58; 28 checks passed, none failed), and
then ``signoff run signoff/callington_cov_eco.toml -j 8 --record --only`` with
the same checks (to 03:13; 29 passed, none failed). DRC records no figure.
The extra DRC rules that a release leaves out were run alone without
``--release`` on both databases (``signoff run ... --only drc``, 03:00 to
05:06): both passed, 862 KLayout rules with the GDS against the database;
density was not checked. The figures written equal those of the release run's whole runs (setup +0.282167
and +0.032803 ns, power 124.723 and 129.919 mW). The release run's own
record check had passed 17 of 17 items on both revisions against attempt 2's
figures.

Diode hold (trial)
~~~~~~~~~~~~~~~~~~

The design repair counts an antenna diode as a load, so a net of four loads
and six diodes, within sign-off's fanout limit, stands at 10 against 8 for
the repair. The round option ``ECO_DIODE_HOLD=1`` (``eco/round.tcl``) holds
nets that exceed the limit only by their diodes while the design repair
runs. It was tried as a second ECO round from attempt 2's round 1 and that
round's sign-off extraction, in a separate work folder at 7 threads: 4 nets
were held, the round ended at +0.151 ns of setup on its own extraction, and
``signoff run signoff/callington_cov_eco.toml -D round=eco2 --only
parasitics,slack,electrical,clocks`` passed every item (setup +0.152 ns, hold
+0.053 ns). Attempt 2's round 2 from the same start without it ended at
-0.526 ns. The option is off in the released flow (``ECO_DIODE_HOLD ?= 0`` in
``eco/eco.mk``), so ``make signoff`` builds the released databases; with it
on, the repair rounds would change too, and no release run has used it. Such
nets, counted on the release run's databases: 15 in the flow's database, 8
after repair round 1, 7 after round 2, and 5 in the released base and ECO
revision.

Stale routes (trial)
~~~~~~~~~~~~~~~~~~~~

The release run's ECO round held 15 nets on RSZ-0074, among them
``u_cmac.s3_real[3]``, where the revision's worst path starts, and ended at
+0.032 ns. A round from a round's database estimates the nets that it changes
from placement, but the resizer still follows the stored routes, and some of
them miss a pin. The round option ``ECO_REROUTE_STALE=1``
(``eco/round.tcl``) finds those nets as a round from the flow's database does
(EST-0026 of a global-route estimate), takes their wires and routes them
globally again before the repairs. The same ECO round from the release run's
repaired base and its extraction, in a separate work folder at 7 threads,
re-routed 31 nets, held none, and ended at +0.143 ns of setup on its own
extraction (0.06% of the base). ``signoff run
signoff/callington_cov_eco.toml -D round=eco1 --only
parasitics,slack,electrical,clocks`` on it passed every item: setup
+0.143 ns, hold +0.050 ns. The option is off in the released flow, and the
repair rounds 2 and 3 would change with it too.
