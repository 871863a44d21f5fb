Release 1.0 run
===============

The release run is ``make signoff SIGNOFF_ARGS=--release`` on a checkout of
the repository with an empty build folder. Release 1.0's release run is
attempt 3 below: one such command from a fresh clone of commit 3edf548. It builds the base with the flow
to GDS, extracts it with sign-off, runs the three routed repair rounds, and
then runs two branches side by side (commit b127acd): the base's whole
sign-off ``signoff run signoff/callington_cov.toml --release`` with the own
checks on its database, netlist and extraction; and the two ECO rounds at
6.94444 ns from the repaired base, the ECO revision's whole sign-off
``signoff run signoff/callington_cov_eco.toml --release`` and the same own
checks. Each repair and ECO round runs at the thread count that built the
signed-off databases (7, 7, 8 and 7, 7), the flow at 8, and each whole
sign-off run with 8 jobs.

A release run of a block over 10,000 cells leaves out the kit's extra DRC
rules and the density check (sign-off's note). The whole runs without
``--release`` of session-by-session builds of the same databases ran every
deck, the extra rules and density included, and passed (run17 repair3 and
eco2 in ``runs/README.md``).

Attempt 1: clean checkout of b127acd
------------------------------------

A fresh clone of commit b127acd with its build folder linked to an empty
folder, from 00:39 to 03:30 UTC.

- Flow to GDS, 52 minutes: the database checksum that the flow prints after
  each stage equals run17's at every stage from synthesis to fill, and the
  final database and netlist are equal to run17's byte for byte.
- Repair rounds, 83 minutes from the flow's end to the third round's (39, 19
  and 19 minutes with their final reports, 2 minutes of extraction before
  each): round ends -0.143, +0.235 and +0.269 ns of setup at 7.23 ns,
  as in run17's repair; the databases and netlists of ``repair1``,
  ``repair2``, ``repair3`` and ``repair`` are equal to run17's byte for byte.
  The GDS files differ only in their header's date.
- Base whole run with ``--release``, 18 minutes: SIGNOFF PASS, 29 checks
  passed (setup +0.26897 ns, hold +0.035681 ns, power 150.48 mW, DRC 3 of 3,
  LVS, IR, gate-level simulation 24 of 24, mutants, the record 17 of 17);
  not applicable: lock (no locked limits are found beside that clone, so
  nothing was compared), frozen, rebuilt, levels, faults.
- Own checks on the base: scan shift PASS (5,344 shift steps, every chain),
  four-state PASS in both reset orders, check_targets FAIL on the core_clk
  arrival spread only (891 ps against at most 800 ps; 2.140 to 3.031 ns),
  with the ten SRAM clock offsets at 0.590 to 0.932 ns.
- ECO round 1 ended at +0.114 ns, as before, and then stopped in its GDS
  step: KLayout could not open ``eco1/6_final.def``. The round named the
  flow's final report and GDS steps in one make call, and under the parent's
  ``-j 2`` they ran side by side, so the GDS step read the DEF before the
  report had written it. The ECO whole run then failed on the missing
  database. Commit 3edf548 runs the flow's make serially (``-j 1``) and the
  two steps as two calls.

Attempt 2: the same build folder at 3edf548
-------------------------------------------

The clone was brought to commit 3edf548, whose change is in the ECO and repair
rounds' make recipe only, and ``make signoff SIGNOFF_ARGS=--release`` was run
again in the same build folder from 03:29 UTC. The flow's GDS and the repair
rounds' change reports were up to date, their inputs unchanged in content, so
make did not run them again; it ran the base's extraction, the base's whole
run and own checks, the ECO rounds, the ECO whole run and its own checks.

- Base whole run with ``--release``: SIGNOFF PASS, 29 passed, the same figures
  as attempt 1 (setup +0.26897 ns, hold +0.035681 ns, power 150.48 mW).
- Own checks on the base: as in attempt 1.
- ECO rounds at 7 threads each: round 1 -0.020 to +0.114 ns, round 2 +0.043 ns
  of setup at 6.94444 ns, hold +0.036 ns; 0.02% of the base's instances added
  or moved after round 1 and 0.03% after round 2, against at most 4%; the
  macros and the clock root unchanged. The databases and netlists of ``eco1``,
  ``eco2`` and ``eco`` are equal to those of the signed-off ECO revision byte
  for byte.
- ECO whole run with ``--release``: SIGNOFF PASS, 30 passed (setup
  +0.043398 ns at 6.94444 ns, hold +0.035556 ns, power 156.74 mW, frozen 7 of
  7, DRC 3 of 3, LVS, IR, gate-level simulation 24 of 24, the record 17 of
  17); not applicable: lock (as above), rebuilt, levels, faults.
- Own checks on the ECO revision: scan shift PASS, four-state PASS,
  check_targets FAIL on the same arrival spread (891 ps; insertion 2.413 ns
  mean, 2.140 to 3.031 ns), the SRAM offsets within 0.5 to 1.0 ns.
- ``make signoff`` ended with exit status 2, from check_targets in both
  branches; every other step passed. Both whole runs' figures equal
  ``runs/signoff.csv`` to its six digits.
- ``make -j 2 handoff`` in the same folder then built every hand-off view of
  both revisions (exit 0, 6 minutes). The Liberty models, pin order, LEF,
  netlists and SDC equal those that ``make handoff`` built from the earlier
  stage-by-stage databases, but for date lines.

Release run of the base in the working folder
---------------------------------------------

Before the release run reached its whole runs, ``signoff run
signoff/callington_cov.toml --release -j 4`` was run on the signed-off base
database (run17 repair3) in the project's working folder, to see the release
bars with the project's own pending row in place: SIGNOFF PASS, 30 passed,
the lock check among them, in 33 minutes. The own row (``check_targets``) does
not hold a release back, since sign-off does not judge that check.

Attempt 3: clean checkout of 3edf548
------------------------------------

A fresh clone of commit 3edf548 with its build folder linked to an empty
folder, in a folder beside which the locked limits are found, at a lower
scheduling priority while attempt 2 and a CI run shared the machine, from
03:29 to 06:53 UTC (3 hours 23 minutes). This is the release run of
Release 1.0.

- Flow to GDS, 61 minutes; three repair rounds from 04:32 to 05:54 (round
  ends -0.143, +0.235, +0.269 ns); base whole run beside the ECO rounds from
  05:56 to 06:12; ECO rounds from 05:56 to 06:30 (round 1 -0.020 to +0.114 ns,
  round 2 +0.043 ns at 6.94444 ns, 0.03% of the base's instances added or
  moved); ECO whole run from 06:32 to about 06:52, then the own checks.
- Every final database and netlist (``base``, ``repair1`` to ``repair3``,
  ``repair``, ``eco1``, ``eco2``, ``eco``) is equal byte for byte to those of
  attempts 1 and 2 and of the earlier stage-by-stage sign-off.
- Base whole run with ``--release``: SIGNOFF PASS, 30 passed, the lock
  included (setup +0.26897 ns, hold +0.035681 ns, power 150.48 mW); not
  applicable: frozen, rebuilt, levels, faults.
- ECO whole run with ``--release``: SIGNOFF PASS, 31 passed, the lock and
  frozen included (setup +0.043398 ns at 6.94444 ns, hold +0.035556 ns, power
  156.74 mW); not applicable: rebuilt, levels, faults.
- Both whole runs' figures equal ``runs/signoff.csv`` to its six digits; the
  record check passed on both.
- Own checks on both revisions: scan shift PASS (5,344 shift steps), four-state
  PASS, check_targets FAIL on the core_clk arrival spread only (891 ps against
  at most 800 ps), so ``make signoff`` ends with an error, as in attempt 2.
- ``make handoff`` in the same checkout afterwards built the hand-off views of
  both revisions (exit 0); the Liberty models, pin order, LEF, netlists and
  SDC equal the earlier ones but for date lines.
