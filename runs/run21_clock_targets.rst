run21: the clock targets on the repaired base
=============================================

run20's repaired base missed two own targets of ``core_clk`` at the slow
corner (``make check-targets``): the mean insertion delay, 3.075 ns against
at most 3.0 ns, and the arrival spread over all registers, 0.825 ns against
at most 0.8 ns. run21 changed only the repair rounds' clock balancing
(``eco/clock_balance.tcl``) and ran the repair stage again from run20's flow
base, whose inputs (RTL, flow scripts, configuration) main still holds
unchanged. Two attempts were made; each is below, with the cause that the
first one left and the second one addressed.

What the flow base showed
-------------------------

A probe in OpenROAD (working folder only) read every register's arrival on
sign-off's extraction of run20's flow base and of its repaired base, midway
between early and late arrival at the slow corner as ``make check-targets``
takes it, and followed each register's clock path up to its clock gate or to
the ungated tree's root ``clkbuf_regs_0_core_clk``:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Flow base, mean (least to most)
     - Repaired base (run20)
   * - ungated tree
     - 3,278
     - 3.110 ns (2.763 to 3.567)
     - 3.108 ns (2.765 to 3.590)
   * - ``u_datapath_gate``
     - 1,616
     - 2.499 ns (2.268 to 2.558)
     - 3.129 ns
   * - ``u_engine_gate``
     - 1,204
     - 2.533 ns (2.360 to 2.620)
     - 3.115 ns
   * - ``u_mac_gate``
     - 566
     - 2.474 ns (2.281 to 2.541)
     - 3.090 ns
   * - the 40 lane gates
     - 2,416
     - 2.796 ns (2.431 to 3.326)
     - 2.972 ns
   * - all
     - 9,109
     - 2.801 ns (2.192 to 3.567)
     - 3.075 ns (2.765 to 3.590)

The ungated tree hangs behind six single-load buffers in series
(``delaybuf_46`` to ``_51_core_clk``, 0.80 ns at the slow corner), which the
tree builder put there to match the gated branches as it saw them. Its
latest registers are on the SRAM channel leaves of ``clkbuf_leaf_1``, ``_48``
and ``_49_core_clk_regs``, whose wires run around an SRAM (for ``_49``: from
``clkbuf_7_28__f`` at x = 611 um to the channel's east end at 941 um and
back to the channel buffers at 531 um). The balancing of release 1.1 pads
every gated branch towards 0.65 ns before the latest register, so the three
backend gates were padded by 0.6 ns and the mean rose from 2.801 to
3.075 ns. The earliest registers after repair are single registers hung
directly on level-7 nets of the ungated tree (``clkbuf_7_*__f``), which also
drive leaf buffers: no branch of the balancing covers them.

Attempt 1 (commit 64f3463)
--------------------------

In the repair rounds: one buffer out of the six in series ahead of the
ungated tree, every clock buffer whose registers are all within 0.25 ns of
the latest sized up to ``sg13g2_buf_16``, an SRAM pin less than 0.55 ns
before its capture registers brought earlier (a delay buffer taken out, or
its tap moved up a level), and a window of 0.60 ns. A dry run of the first
round on run20's flow base (a copy of ``eco/round.tcl`` stopped after the
balancing, in the working folder) gave the figures that the round itself
then printed.

``make signoff SIGNOFF_ARGS=--release`` in run20's checkout brought to
64f3463, with run20's flow base and an emptied sign-off folder, from
04:00 UTC (2026-12-28). It was stopped in the whole runs once the repair
rounds were done. ``make check-targets`` on each round's extraction by
sign-off (run by hand in that checkout), slow corner:

.. list-table::
   :header-rows: 1

   * - Round
     - Mean insertion delay
     - Spread (least to most)
     - Setup, hold slow and fast (round's extraction)
     - Balancing buffers
   * - repair1
     - 2.950 ns
     - 0.854 ns (2.630 to 3.483)
     - +0.172, +0.013, -0.010 ns
     - 54, 67 sized up, 1 out of the trunk; ``u_bank0`` and ``u_bank1``
       moved from 0.38 and 0.40 ns to 0.92 ns before their capture registers
   * - repair2
     - 3.018 ns
     - 0.814 ns (2.687 to 3.501)
     - +0.246, +0.121, +0.007 ns
     - 21, 6 sized up
   * - repair3
     - 3.040 ns
     - 0.817 ns (2.686 to 3.503)
     - +0.231, +0.156, +0.040 ns
     - 5, 1 sized up

The first round brought the mean under 3.0 ns, but each later round padded
again towards a latest register that routing had moved later (3.574, 3.657
and 3.676 ns by the balancing's latest-arrival reading), and sizing up the
channel leaves gained only 0.03 to 0.1 ns, since their delay is in the wires
around the SRAM. The earliest registers after the second round were the 12
single registers on level-7 nets (2.69 to 2.78 ns). All ten SRAM clocks stood
0.63 to 0.88 ns before their capture registers after each round. The flow
that main builds went back to release 1.1's balancing (commit c0edd12).

Attempt 2 (commit 054b169)
--------------------------

Two changes against the two causes that attempt 1 left, and the two findings
of the balancing review that main had left open (E1 and E2,
``doc/design_review.rst``):

- the buffers next to the ungated tree's root are taken out until four of
  the six in series remain (0.26 ns);
- registers on a clock net that also drives clock buffers get a buffer of
  their own when they come more than half a step before the floor, so that
  their net is a leaf that the padding covers;
- each branch is padded by the nearest whole number of steps, earliest
  first, the padded branches are timed again and one still more than half a
  step early gets one more buffer, and padding stops where the mean
  insertion delay would pass 2.9 ns (as first written at c56173b);
- sizing up the late subtrees, bringing early SRAM pins earlier and the
  window of 0.60 ns stay as in attempt 1.

A dry run of the first round on run20's flow base, as for attempt 1, gave
2.968 ns of mean and 0.664 ns of spread on the balancing's latest-arrival
reading, with no branch left early by the mean.

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 054b169 with an
unmodified copy of the lock beside it, from 05:16 UTC. Its build folder held
run20's flow base (the ``base`` variant's results, reports, logs and
objects, and the SRAM views, copied from run20's build folder, since no file
that the flow reads has changed since d616b20) and nothing else, so the run
started with sign-off's extraction of the flow base. ``make check-targets``
on each round's extraction by sign-off (run by hand in that checkout), slow
corner:

.. list-table::
   :header-rows: 1

   * - Round
     - Mean insertion delay
     - Spread (least to most)
     - Setup, hold slow and fast (round's extraction)
     - Balancing
     - Routing violations at the round's end
   * - repair1 (66 min)
     - 2.851 ns
     - 0.773 ns (2.625 to 3.398)
     - +0.029, +0.081, +0.024 ns
     - 2 buffers out of the trunk, 148 sized up, 21 nets of early
       registers given a buffer, 45 padding buffers; ``u_bank0`` and
       ``u_bank1`` moved from 0.26 and 0.28 ns to 0.79 and 0.80 ns before
       their capture registers
     - 20, all on ``dump_i[3]``
   * - repair2
     - 2.921 ns
     - 0.667 ns (2.737 to 3.404)
     - +0.293, +0.130, +0.035 ns
     - 29 padding buffers, 8 sized up, 4 branches left early by the mean
     - 0
   * - repair3
     - see below (the whole runs' extraction)
     -
     - +0.293, +0.142, +0.042 ns
     - no padding buffer (6 branches left early by the mean), 3 sized up
     - 0

The first round's detailed route left 20 shorts on Metal4 on one net,
``dump_i[3]``, which runs from the channel between ``u_bank0`` and
``u_bank1`` to a register north of ``u_proj``, across both SRAMs of the
bank column. The round routed it again, and the global router, which may
keep congestion, planned it straight across the two SRAM bodies at each of
the round's retries; the round also gave it an antenna diode
(``ANTENNA_224``, at its load north of ``u_proj``). The second round's
route ended with no violation on it or anywhere else, and so did the
third's.

After the repair rounds, ``make signoff`` ran the base's whole run and the
ECO branch side by side, as in run20, and exited 0 at 08:18 UTC (3 hours
2 minutes in all):

- Base whole run with ``--release`` on the variant ``repair``: **SIGNOFF
  PASS**, 30 checks passed (frozen, rebuilt, levels and faults not
  applicable), the lock 3 of 3 and the record 17 of 17 against
  ``runs/signoff.csv`` as committed (run20's figures). Setup +0.293 ns at
  the slow corner, hold +0.023 ns (fast corner, shift mode; functional
  +0.042 ns), power 126.85 mW (clock network 28.46 mW) against the goal of
  130 mW, 1,291,035 um² of standard cells against 1,300,000 um², port skew
  0.486 ns at the slow corner against at most 0.5 ns, IR drop 1.81 mV
  (0.15%), DRC, LVS, gate-level simulation 24 of 24 and mutants pass.
- Own checks on the repaired base with the run's extraction: scan shift
  passes (8 chains, 5,344 steps), four-state passes (on the RTL) and ``make
  check-targets`` passes: ``core_clk`` mean insertion delay 2.921 ns and
  arrival spread 0.670 ns (2.737 to 3.407 ns) at the slow corner, 1.210 ns
  and 0.332 ns at the fast corner, and all ten SRAM clocks 0.637 to
  0.846 ns before their capture registers (``u_ct0`` the least).
- ECO round 1 at 6.94444 ns from the repaired base: setup +0.004 ns at its
  start and +0.103 ns at its end on its own extraction; 1 cell added, 35
  resized and 17 moved, 0.02% of the base's instances.
- ECO revision whole run with ``--release``: **SIGNOFF PASS**, 31 checks
  passed (rebuilt, levels and faults not applicable), frozen and record
  included. Setup +0.103 ns at 6.94444 ns, hold +0.023 ns, power 132.14 mW
  (clock network 29.64 mW) against at most 136 mW, IR drop 1.89 mV.
- Own checks on the ECO revision: scan shift, four-state and ``make
  check-targets`` pass (mean insertion delay 2.920 ns, spread 0.676 ns,
  SRAM clocks 0.637 to 0.846 ns).

The round table that ``make round-table`` wrote at the end::

    ==============  ==============  ================  =========  ==========  =======================================
    round           verdict         setup, slow (ns)  hold (ns)  power (mW)  cells added / resized / moved / removed
    ==============  ==============  ================  =========  ==========  =======================================
    repair1         PARTIAL         not run           not run    not run     -
    repair2         PARTIAL         not run           not run    not run     -
    base (repair3)  PASS (release)  +0.293            +0.023     126.85      -
    eco1 (eco)      PASS (release)  +0.103            +0.023     132.14      1 / 35 / 17 / 0
    ==============  ==============  ================  =========  ==========  =======================================

The record in ``runs/signoff.csv`` was not renewed: both whole runs passed
it as it stands (run20's figures, within its tolerances). The port skew
came to 0.486 ns against the limit of 0.5 ns (run20: 0.260 ns); the paths
behind it were not read, and the margin is listed in the README. ``make handoff`` was not run on these databases.
