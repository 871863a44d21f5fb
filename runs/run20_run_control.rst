run20: the layout built again with the run-control mend
========================================================

The run-control mend (commit 9a7630d) changes ``snap_stage`` and
``jacobi_engine``: a restart discards the snapshot in the staging register,
FRAME_ERROR is cleared by a start alone, and SWEEPS_RUN is loaded by a start
alone. The RTL change reaches both revisions, so the layout was built again.
It was built with release 1.1's flow (commit d616b20): no spare sets, release
1.1's balancing, and ``ECO_DIODE_HOLD`` and ``ECO_REROUTE_STALE`` off. The
flow, repair and ECO scripts then equal release 1.1's (3ac0a28) but for the
two option blocks of ``eco/round.tcl``, which are off.

Release 1.2's work (the spare sets, the metal-fix stage, the balancing
changes for review E1 and E2 and the two options on) is outside that flow
and runs at commit c56173b (run19, ``run19_spares_metal_fix.rst``).

The run
-------

A fresh clone of d616b20, an empty build folder and an unmodified copy of the
lock beside it: ``make signoff SIGNOFF_ARGS=--release`` from 21:51 UTC
(2026-12-27) to 01:15 UTC, 3 hours 24 minutes; it ended with make's error on
the ``signoff`` target (``Error 1`` from its recipe), since the record
check and ``make check-targets`` failed.

- Synthesis and flow to GDS, 58 minutes (21:51 to 22:49): 142,869 cells at
  synthesis, no routing violation after the antenna repair.
- Sign-off's extraction of the flow's base (``--only parasitics``); on it
  ``make check-targets`` (run by hand in run20's checkout) gave a spread of
  1.375 ns (2.192 to 3.567 ns) and a mean insertion delay of 2.801 ns at the
  slow corner, with ``u_bank0`` and ``u_bank1`` 0.494 and 0.4997 ns before
  their capture registers.
- Repair rounds (7, 7 and 8 threads), 1 hour 35 minutes (22:52 to 00:27),
  with their own extraction by corner at the end of each:

  .. list-table::
     :header-rows: 1

     * - Round
       - Setup, slow (ns)
       - Hold, slow and fast (ns)
       - Balancing buffers
       - Instances added or moved
     * - start (the flow's base)
       - -0.590
       - -0.144, -0.070
       - -
       - -
     * - repair1 (41 min)
       - +0.193
       - +0.086, +0.015
       - 81 (1 sized up), and 2 each on the clocks of ``u_bank2`` and
         ``u_bank3`` (0.982 and 0.992 ns before their capture registers)
       - 0.67%
     * - repair2 (30 min)
       - +0.264
       - +0.117, +0.025
       - 8
       - 0.82%
     * - repair3 (19 min)
       - +0.279
       - +0.116, +0.024
       - 2, and 2 on ``u_proj``'s clock (0.954 ns)
       - 0.86%

  Each round's balancing read its latest register at 3.754 to 3.769 ns
  (latest arrival, slow corner) and padded the gated branches towards it.

- Base whole run with ``--release`` on the variant ``repair`` (00:27 to about
  00:55): SIGNOFF FAIL, 29 checks passed, one failed: ``record``, 16 of 17
  items, on ``excepted_endpoints`` (20,648 against the 20,646 that release
  1.1 recorded, with a tolerance of 0.02: the netlist of the mended RTL,
  the only input that changed, has two more endpoints under the
  exceptions). Every other figure was within 2% of
  release 1.1's record. Setup +0.279 ns (slow, ``g_lane[6].u_lane.low_q[1]``
  to ``g_lane[6].u_lane.sum_low_q[15]``), hold +0.022 ns (fast, shift mode,
  ``scan_en`` to ``u_ahb_regs.phase_index[0]`` SCE; functional +0.024 ns),
  power 124.76 mW (clock network 26.46 mW), 1,286,239 um² of standard
  cells, goals 6 of 6, port skew 0.260 ns at the slow corner in the
  functional mode, clock-pin slew 108.5 ps at typical, IR drop 1.72 mV on
  ``VDD`` and 2.00 mV on ``VSS``, no slew, capacitance or fanout pin over its
  limit (least capacitance margin ``u_bank3`` ``A_DOUT[13]``, 61.58 of
  64 fF), DRC (590 rules), LVS, gate-level simulation 24 of 24 and mutants
  pass.
- Own checks on the repaired base with the run's extraction: scan shift
  passes (8 chains, 5,344 steps), four-state passes (on the RTL), and ``make
  check-targets`` fails two targets: the ``core_clk`` arrival spread,
  0.825 ns (2.765 to 3.590 ns) against 0.8 ns, and the mean insertion delay,
  3.075 ns against 3.0 ns, both at the slow corner. All ten SRAM clocks stand
  0.517 to 0.847 ns before their capture registers (``u_proj`` 0.658 ns).
- ECO round 1 at 6.94444 ns from the repaired base (15 minutes): setup
  -0.011 ns at its start and +0.076 ns at its end on its own extraction,
  hold +0.116 and +0.034 ns; 11 cells added, 45 resized and 22 moved, 0.04%
  of the base's instances. Two nets were held on RSZ-0074.
- ECO revision whole run with ``--release``: SIGNOFF FAIL, 30 checks passed,
  ``record`` failed on the same item. Setup +0.076 ns at 6.94444 ns (slow,
  ``u_cordic.iteration[1]`` to ``u_cordic.x[17]``), hold +0.022 ns, power
  129.96 mW (clock network 27.56 mW) against at most 136 mW, port skew
  0.260 ns, frozen (logic, ports, pins, pin order, outline, TopMetal1,
  TopVia1: no change), equivalence, DRC, LVS and gate-level simulation pass.
- Own checks on the ECO revision: scan shift and four-state pass, and
  ``make check-targets`` fails the same two targets (spread 0.824 ns, mean
  3.075 ns).

The round table that ``make round-table`` wrote at the end::

    ==============  ==============  ================  =========  ==========  =======================================
    round           verdict         setup, slow (ns)  hold (ns)  power (mW)  cells added / resized / moved / removed
    ==============  ==============  ================  =========  ==========  =======================================
    repair1         PARTIAL         not run           not run    not run     -
    repair2         PARTIAL         not run           not run    not run     -
    base (repair3)  FAIL (release)  +0.279            +0.022     124.76      -
    eco1 (eco)      FAIL (release)  +0.076            +0.022     129.96      11 / 45 / 22 / 0
    ==============  ==============  ================  =========  ==========  =======================================

The spread and the mean insertion delay
---------------------------------------

The latest registers at the slow corner (sign-off's extraction of the
repaired base, arrival midway between early and late, read by a probe in
OpenROAD in the working folder) are the corner-turn read registers and
operand-crossbar selects inside the SRAM channels: 23 registers from 3.45 to
3.59 ns, all on the channel leaves ``clkbuf_channel_clknet_leaf_1``, ``_48``
and ``_49`` of ``core_clk_regs_1``; 71 registers are later than 3.40 ns. The
earliest are 14 registers of ``u_projection`` from 2.765 ns, and 575 are
earlier than 2.90 ns. Release 1.1's balancing pads each gated branch towards
the latest arrival (3.75 to 3.77 ns by its reading) and does not watch the
mean, so the mean rose from 2.801 ns before repair to 3.075 ns. The spread
follows those three leaves: without their 23 registers it would be
0.68 ns. Speeding up those channel leaves would bring down both the spread
and the padding that lifts the mean; it is not done, and both stay in
``signoff/pending``.

Record, and the whole runs again
--------------------------------

A run with ``--release`` cannot record. Two checkouts of d616b20 reading
run20's build folder ran, side by side from 01:16 UTC, ``signoff run
signoff/callington_cov.toml -j 8 --record --only`` and ``signoff run
signoff/callington_cov_eco.toml -j 7 --record --only`` with every check but
DRC, which records no figure: 28 and 29 checks passed, none failed, each
writing its own configuration's rows of ``runs/signoff.csv``, which were
joined into one file (commit 627c6f0). The figures equal those of the whole
runs inside ``make signoff`` (setup +0.278864 and +0.076468 ns, power
124.757 and 129.964 mW).

A checkout of 627c6f0 (no file that the build reads differs from d616b20)
then ran both whole runs again on the same databases with ``--release``,
side by side from 01:41 UTC (base ``-j 8``, ECO ``-j 7``):

- Base, variant ``repair`` (to 02:06): **SIGNOFF PASS**, 30 checks passed
  (frozen, rebuilt, levels and faults not applicable), the lock 3 of 3 and
  the record 17 of 17. Every figure equals the first whole run's (setup
  +0.27886 ns, hold +0.022354 ns, 124.76 mW, 1,286,239 um²).
- ECO revision, variant ``eco`` (to 02:09): **SIGNOFF PASS**, 31 checks
  passed (rebuilt, levels and faults not applicable), the record 17 of 17;
  setup +0.076468 ns at 6.94444 ns, hold +0.022353 ns, 129.96 mW.

The own checks of ``make signoff`` above ran on the same databases and
extraction and stand as they were: scan shift and four-state pass on both,
``make check-targets`` fails the spread and the mean insertion delay on
both.

Hand-off views
--------------

``make -j 2 handoff`` in the checkout of run20, from its databases and
extraction (01:17 to 01:27 UTC), built the views of both revisions (exit
status 0). ``cov_valid``'s clock-to-output in the base's models is 3.54 ns at
the slow corner and 1.46 ns at the fast corner at the least output load
(release 1.1: 3.35 and 1.39 ns).

The metal-fix stage on the mended RTL
-------------------------------------

The stage is outside the build, but its patches were tried once on main:
both patches of ``eco/metal`` apply without fuzz to the mended RTL and the
committed testbench (``make -f Makefile -f eco/metal/bench.mk metal-src``),
and the patched testbench passes on the patched RTL (``bench-metal``:
design 14 of 14, bench 16 of 16).
