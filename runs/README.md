# Runs

Each row is one run of the flow on the full block. WNS and TNS are setup
figures at the slow corner (1.08 V, 125 C) at the base period of 7.23 ns,
hold is the worst hold slack over both corners, overflow is the global
router's total, and area is standard-cell area after the stage. A dash means
that the run did not reach the stage that gives the figure. Runs that decided
something have a record beside this table.

| Run | RTL | Stage reached | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | DRC | Cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| run1 | first full RTL | global placement | -7.30 | -3,857 | -0.68 | - | - | 1,126,577 | `run1_first_placement.rst` |
| run1 | first full RTL | clock tree, repaired | -1.56 | -976 | +0.046 | - | - | 1,261,487 | `run1_first_placement.rst` |
| run1 | first full RTL | global route | - | - | - | 130,689 | - | - | `run1_first_placement.rst` |
| run2 | pipelined RTL | detailed placement, before timing repair | -4.70 | -704 | - | - | - | 979,792 at synthesis | `run2_pipelined_placement.rst` |
| run2 | pipelined RTL | detailed placement, scratch repair (ideal clocks) | -0.31 | -0.40 | - | - | - | - | `run2_pipelined_placement.rst` |
| run2 | pipelined RTL | clock tree (stopped in the SRAM clock script) | - | - | - | - | - | - | `run2_pipelined_placement.rst` |
| run3 | pipelined RTL | clock tree, repaired | -0.41 | -0.62 | -0.017 | - | - | 1,387,468 | `run3_clock_tree.rst` |
| run3 | pipelined RTL | global route, stopped with congestion (GRT-0116) | - | - | - | 90,411 | - | - | `run3_clock_tree.rst` |
| run4 | as run3 | clock tree, repaired; global route (density 0.58, soft blockages of 120 um at the channel mouths; settings not landed) | -0.81 | -11.9 | -0.090 | 81,607 | - | - | `run3_clock_tree.rst` |
| run5 | as run3, scan chains ordered by band | clock tree, repaired | -1.294 | -11.19 | -0.042 | - | - | 1,389,357 | `run5_scan_order.rst` |
| run5 | as above | global route, stopped with congestion (GRT-0116) | - | - | - | 12,721 | - | - | `run5_scan_order.rst` |
| run6 | run5's placement, rebuffer chains removed | clock tree, repaired (stopped in global route) | -0.898 | -5.78 | -0.042 | - | - | 1,389,054 | `run5_scan_order.rst` |
| run7 | as run6, timing-driven placement | clock tree, repaired | +0.004 | 0.000 | -0.051 | - | - | 1,381,720 | `run5_scan_order.rst` |
| run7 | as above, 709 mouth buffers | global route, before repair | - | - | - | 12,957 | - | - | `run5_scan_order.rst` |
| run7 | as above | repair at global route, ended after over an hour without a database | - | - | - | - | - | - | `run5_scan_order.rst` |
| run8 | run7's tree, no repair at global route | global route, stopped in the first incremental route (GRT-0116) | - | - | - | 12,957 | - | - | `run8_route.rst` |
| run9 | channel interiors blocked | clock tree, repaired | -1.018 | -3.59 | +0.038 | - | - | 1,421,524 | `run8_route.rst` |
| run9 | as above | global route, stopped at iteration 15 of 30 | - | - | - | 58,318 | - | - | `run8_route.rst` |
| run10 | as run7; adjustments 0.3, 0.2, 0.1, 0.1; no mouth buffers | global route, before repair | - | - | - | 5,579 | - | - | `run8_route.rst` |
| run10 | as above | detailed route ended after iteration 5; GDS; whole sign-off (FAIL) | -4.487 | -115 | -1.197 | 5,579 | 3,568 | 1,381,720 after the tree | `run10_signoff.rst` |
| A | frozen RTL, columns on the core edges, u_proj on the bank column, u_eig on the north edge | global route (4 threads) | +0.301 after the tree | 0.000 | -0.081 after the tree | 3,782 | - | 1,374,716 after the tree | `run11_floorplan.rst` |
| B | as A, channels held to 40% | global route (4 threads) | -0.725 | -8.33 | -1.019 | 72 | - | 1,383,837 | `run11_floorplan.rst` |
| C | as B, bank column 150 um off the edge | global route (4 threads) | -1.501 | -10.71 | -1.812 | 63 | - | 1,382,052 | `run11_floorplan.rst` |
| D | as B, both columns 150 um off the edges | global route (4 threads) | -0.821 | -6.05 | -0.197 | 0 | - | 1,377,734 | `run11_floorplan.rst` |
| E | as C, corner-turn channel 130 um | global route, stopped at iteration 21 with overflow | +0.143 after the tree | 0.000 | -0.083 after the tree | - | - | - | `run11_floorplan.rst` |
| D2 | D's placement, tree built with the channels held free | global route, stopped in the post-route hook (EST-0104) | +0.204 after the tree | 0.000 | +0.050 after the tree | - | - | - | `run11_floorplan.rst` |
| run11 | as D from the committed scripts, 8 threads | clock tree, repaired | +0.082 | 0.000 | +0.050 | - | - | 1,372,935 | `run11_floorplan.rst` |
| run11 | as above | global route (stopped once at EST-0104, restarted), stopped in detailed routing for run12 | -0.987 | -8.44 | -0.817 | 0 | - | 1,374,306 | `run11_floorplan.rst` |
| run12 | run11's placement, tree built with the channels held free | clock tree, repaired | +0.079 | 0.000 | -0.068 | - | - | - | `run11_floorplan.rst` |
| run12 | as above | global route | -1.501 | -10.98 | -0.240 | 0 | - | 1,376,774 | `run11_floorplan.rst` |
| run12 | as above | detailed route (full iterations, two antenna rounds), fill, GDS | - | - | - | 0 | 0 | - | `run11_floorplan.rst` |
| run12 | as above | whole sign-off run (routing, antennas, LVS, DRC clean; slack, clocks, electrical open) | -2.101 | -26.3 | -0.938 | 0 | 0 | 1,377,850 | `run12_signoff.rst` |
| run12 repair | one routed repair round, 4 threads | `make repair`, then sign-off of routing, antennas, slack, clocks, electrical | -2.476 | -10.4 | -0.043 | - | 24 router | - | `run12_signoff.rst` |
| X1 to X9 | run12's placement, clock structures before and after the tree | clock tree only (trials, 2 to 4 threads, no repair), placement estimates | - | - | - | - | - | - | `run13_clock_tree.rst` |
| run13 | clock gates at their registers, channel leaves, scan port buffers, repair at global route | global route | -0.094 | -0.15 | +0.042 | 0 | - | 1,393,145 | `run13_clock_tree.rst` |
| run13 | as above | detailed route, GDS; `signoff --only` slack, clocks, electrical, antenna, routing | -0.972 | -25.4 | -0.663 | 0 | 0 | - | `run13_clock_tree.rst` |
| run13 repair | `make repair`, 4 threads | stopped in the detailed route after the antenna diodes (one net in shorts over an SRAM) | - | - | - | - | 258 | - | `run13_clock_tree.rst` |
| run14 | as run13, clock gates moved beside their roots after the tree | global route | -0.022 | -0.04 | -0.001 | 0 | - | 1,392,617 | `run13_clock_tree.rst` |
| run14 | as above | detailed route, GDS; whole sign-off run of the base variant (`--record`) | -1.381 | -17.9 | -0.027 | 0 | 0 | - | `run13_clock_tree.rst` |
| run14 repair | `make repair`, design repair to half the slew limit | stopped in the detailed route after the antenna diodes (one net in shorts over `u_bank3`) | - | - | - | - | 128 | - | `run13_clock_tree.rst` |
| run15 | as run14, nets held to half the slew limit at global route | global route | -0.013 | -0.02 | -0.001 | 0 | - | 1,395,277 | `run13_clock_tree.rst` |
| run15 | as above | detailed route, GDS; `signoff --only` slack, clocks, electrical, antenna, routing | -0.562 | -7.3 | -0.065 | 0 | 0 | - | `run13_clock_tree.rst` |
| run15 repair | `make repair` with the SRAM bodies closed to the router, 9 threads | repair stage, GDS; `signoff --only` as above | -0.063 | -0.09 | -0.020 | - | 0 | - | `run13_clock_tree.rst` |
| eco15 | one ECO round at 6.94 ns from run15's base | ECO round, GDS; `signoff --only` of the ECO configuration (slack at 6.94 ns, clocks, electrical, antenna, routing, frozen, equiv) | -0.377 at 6.94 | -4.34 | -0.021 | - | 0 | - | `run13_clock_tree.rst` |
| run16 | frozen RTL, the flow of commit 463812d from an empty build folder, 8 threads | detailed route, GDS; sign-off's extraction stopped on one SRAM clock net named like its buffer | - | - | - | 0 | 0 | - | `run16_closure.rst` |
| run17 | run16's placement, the flow of commit 5956911 from the tree on | detailed route, GDS; extraction of the base | -0.519 | -7.28 | -0.065 | 0 | 0 | - | `run16_closure.rst` |
| run17 repair1 | first repair round (global-route estimate, clock gate buffers, limit buffers, far registers moved) | whole sign-off run of variant repair1 (`--record`): SIGNOFF OPEN, 27 passed incl. DRC and LVS; slack and electrical open | -0.153 | -0.197 | +0.012 | - | 0 | - | `run16_closure.rst` |
| run17 repair | second repair round, on sign-off's extraction of the first | `signoff --only` slack, clocks, electrical, antenna, routing | -0.059 | -0.116 | -0.008 | - | 0 | - | `run16_closure.rst` |
| run17 repair1 (calibrated) | first round of the three-round repair: per-corner estimates, buffers within 2 fF of a capacitance limit, end figures on the round's extraction by corner, 7 threads | repair round, GDS; the round's own extraction by corner | -0.143 | -0.169 | +0.010 | - | 43 router | - | `run17_calibrated_repair.rst` |
| run17 repair2 | second round, on sign-off's extraction of the first, 7 threads | as above | +0.235 | 0 | +0.033 | - | 0 | - | `run17_calibrated_repair.rst` |
| run17 repair3 | third round, on sign-off's extraction of the second, 8 threads | repair round, GDS; whole sign-off run of variant repair (`--record`): SIGNOFF PASS, 29 passed | +0.269 | 0 | +0.036 | - | 0 | 1,403,610 | `run17_calibrated_repair.rst` |
| c2, c3 | trials: the calibrated round on run17's old first round (c2), and a third round on c2 (c3), 8 threads | c2: `signoff --only parasitics,slack,electrical`; c3: the round's own extraction | +0.264, +0.261 | 0, 0 | -0.008, +0.029 | - | 11, 0 | - | `run17_calibrated_repair.rst` |
| eco1 | first ECO round at 6.94444 ns from run17 repair3, 7 threads | ECO round, GDS; the round's own extraction by corner | +0.114 at 6.94 | 0 | +0.036 | - | 0 | - | `run17_calibrated_repair.rst` |
| eco2 | second ECO round, on sign-off's extraction of eco1, 7 threads | ECO round, GDS; whole sign-off run of the ECO configuration (`--record`, 14 jobs): SIGNOFF PASS, 30 passed (a first run failed power and IR on the workload's period) | +0.043 at 6.94 | 0 | +0.036 | - | 0 | 1,403,820 | `run17_calibrated_repair.rst` |
| eco16t | one ECO round at 6.94 ns from run15's repaired database (placement estimate) | `signoff --only` of the ECO configuration | -0.079 at 6.94 | -0.151 | +0.033 | - | 0 | - | `run16_closure.rst` |
| eco15r2 | eco16t and a second round on sign-off's extraction of the first | `signoff --only` of the ECO configuration (eight checks, all pass) | +0.026 at 6.94 | 0 | +0.033 | - | 0 | - | `run16_closure.rst` |
| release (rel_base) | run17 repair3, the signed-off base, in the working folder | `signoff run signoff/callington_cov.toml --release -j 4`: SIGNOFF PASS, 30 passed (lock included) | +0.269 | 0 | +0.036 | - | 0 | 1,403,610 | `release_1_0.rst` |
| release 1 | `make signoff SIGNOFF_ARGS=--release`, fresh clone of b127acd, empty build folder | flow, three repair rounds and ECO round 1 byte for byte as before; base whole run `--release`: SIGNOFF PASS, 29 passed; ECO branch stopped in round 1's GDS step (two flow steps raced under `-j 2`) | +0.269 | 0 | +0.036 | 0 | 0 | 1,403,610 | `release_1_0.rst` |
| release 2 | the same command at 3edf548 in release 1's build folder (flow and repair rounds up to date) | base whole run `--release`: SIGNOFF PASS, 29 passed; ECO rounds as before; ECO whole run `--release`: SIGNOFF PASS, 30 passed | +0.269; +0.043 at 6.94 | 0 | +0.036 | - | 0 | 1,403,610; 1,403,820 | `release_1_0.rst` |
| release 3 | `make signoff SIGNOFF_ARGS=--release`, fresh clone of 3edf548, empty build folder: the release run of Release 1.0 | flow, repair and ECO rounds byte for byte as before; base whole run `--release`: SIGNOFF PASS, 30 passed (lock included); ECO whole run `--release`: SIGNOFF PASS, 31 passed (lock and frozen included); own checks: scan shift and four-state pass, check_targets misses the spread (0.891 ns) | +0.269; +0.043 at 6.94 | 0 | +0.036 | 0 | 0 | 1,403,610; 1,403,820 | `release_1_0.rst` |
| T1 to T7 | frozen RTL; trees sized by load, shared tie cells (candidates, 4 threads) | clock tree, repaired, placement estimates: T7 spread 0.677 ns, clock power estimate 31.7 mW, 999 hold buffers | - | - | - | - | - | - | `run18_clock_tree.rst` |
| run18 | T4's flow from the floorplan, 8 threads | global route, repaired | +0.001 | - | - | 0 | - | - | `run18_clock_tree.rst` |
| run18 | as above | GDS; `signoff run --only parasitics,placement,power` before repair: 122.87 mW, clock 24.81 mW; spread 1.343 ns on the extraction | - | - | - | 0 | - | 1,264,982 | `run18_clock_tree.rst` |
| release 1.1, attempt 1 | `make signoff SIGNOFF_ARGS=--release`, fresh clone of b8ebb7c, empty build folder | repair rounds -0.186, +0.256, +0.256 ns; base whole run `--release`: SIGNOFF FAIL, 28 passed, `clocks` (port skew 0.525 ns) and `record` failed, goals pass (124.52 mW); own checks: scan shift and four-state pass, check_targets fails (spread 1.374 ns, `u_proj` 1.081 ns); ECO round 1 +0.159 ns at 6.94 ns, 0.08%, its whole run `--release` SIGNOFF FAIL, 29 passed, the same two checks failed, 129.72 mW; round 2 running at the landing | +0.256 | 0 | +0.036 | 0 | 0 | 1,276,058 | `release_1_1.rst` |
| release 1.1, attempt 2 | `make signoff SIGNOFF_ARGS=--release`, fresh clone of eba482a (c500f52 from repair round 2), empty build folder | repair rounds -0.273, +0.268, +0.241 ns with 64 balancing buffers; base whole run `--release`: SIGNOFF FAIL, 29 passed, `record` alone failed, port skew 0.187 ns, 124.72 mW; own checks: scan shift and four-state pass, check_targets fails on `u_proj` alone (1.080 ns), spread 0.744 ns; ECO round 1 +0.139 ns at 6.94 ns, rounds 2 and 3 -0.526 and -1.235 ns; the ECO revision as round 1 (`make signoff-eco ECO_ROUNDS=1`): SIGNOFF FAIL, 30 passed, `record` alone, 129.92 mW, 0.07% | +0.241 | 0 | +0.053 | 0 | 0 | 1,275,037 | `release_1_1.rst` |
| SRAM step trial | attempt 1's base, round 1 as attempt 2, rounds 2 and 3 with the SRAM clock step (15f69d2), 7 threads | `signoff run --only parasitics,slack,clocks,electrical`: all pass, port skew 0.200 ns; check_targets passes every target (spread 0.738 ns, `u_proj` 0.695 ns); a whole run stopped after LVS to free memory | +0.268 | 0 | +0.051 | - | - | - | `release_1_1.rst` |
| release 1.1 record | attempt 2's databases, checkout of c500f52 | base whole run `--record`: SIGNOFF PASS, 29 passed (extra DRC rules included); ECO `--record --only` all but DRC: 29 passed; then `--release` with the new record: SIGNOFF PASS on both (30 and 31 passed) | +0.241 | 0 | +0.053 | 0 | 0 | 1,275,037 | `release_1_1.rst` |
| release 1.1, attempt 3 (the release run) | `make signoff SIGNOFF_ARGS=--release`, fresh clone of 3ac0a28, empty build folder | flow 52 min (database equal to attempt 2's); repair rounds -0.257, +0.282, +0.282 ns with 70 balancing buffers, 1.53%; base whole run `--release`: SIGNOFF PASS, 30 passed, 124.72 mW, port skew 0.170 ns; own checks pass (spread 0.738 ns, `u_proj` 0.699 ns); ECO round 1 0.03%; ECO whole run `--release`: SIGNOFF PASS, 31 passed, +0.033 ns at 6.94444 ns, 129.92 mW; own checks pass; `make signoff` exit 0 after 3 h 23 min | +0.282 | 0 | +0.051 | 0 | 0 | 1,275,576 | `release_1_1.rst` |
| release 1.1 record, attempt 3 | attempt 3's databases, second checkout of 3ac0a28 | `signoff run ... -j 4 --record` (base) and `-j 8 --record` (ECO) with every check but DRC, one after the other: 28 and 29 passed, record written | +0.282 | 0 | +0.051 | - | - | 1,275,576 | `release_1_1.rst` |
| diode hold trial | attempt 2's ECO round 1, a second ECO round with `ECO_DIODE_HOLD=1`, 7 threads | 4 nets held during the design repair; round end +0.151 ns on its own extraction; `signoff run --only parasitics,slack,electrical,clocks` (ECO configuration, `-D round=eco2`): all pass, setup +0.152 ns, hold +0.053 ns (attempt 2's round 2 without it: -0.526 ns) | +0.152 | 0 | +0.053 | - | - | - | `release_1_1.rst` |
| stale routes trial | the release run's repaired base, ECO round 1 with `ECO_REROUTE_STALE=1`, 7 threads | 31 nets routed globally again, none held on RSZ-0074 (the release run's round: 15 held); round end +0.143 ns; `signoff run --only parasitics,slack,electrical,clocks` (`-D round=eco1`): all pass, setup +0.143 ns, hold +0.050 ns; 0.06% of the base | +0.143 | 0 | +0.050 | - | - | - | `release_1_1.rst` |
| release 1.1 extra DRC | the release run's databases, second checkout of 3ac0a28 | `signoff run ... --only drc` without `--release`, base `-j 4` and ECO `-j 3`, 03:00 to 05:06: both pass, 862 KLayout rules, GDS against the database; density not checked | - | - | - | - | 0 | - | `release_1_1.rst` |
| run19 | release 1.2 flow with 68 spare sets (d58a52a onwards), working folder | flow to GDS with no routing violation; repair rounds -0.154, +0.255, +0.255 ns; `signoff --only parasitics,slack` on the repaired base: setup +0.255 ns, hold -0.015 ns (one SRAM input); `make check-targets`: spread 1.088 ns and `u_ct1` 0.472 ns fail; ECO round stopped on GRT-0228; metal patch trials t1 to t6 | +0.255 | 0 | -0.015 | 0 | 0 | 1,294,188 (own count, spares 13,202) | `run19_spares_metal_fix.rst` |
| run20 | run-control mend, release 1.1's flow (clean checkout of d616b20, `make signoff SIGNOFF_ARGS=--release`) | flow to GDS; repair rounds +0.193, +0.264, +0.279 ns; base and ECO whole runs `--release`: FAIL on the record alone (`excepted_endpoints` 20,648 against 20,646); own checks: scan shift and four-state pass, `make check-targets` fails spread 0.825 ns and mean insertion delay 3.075 ns on both; ECO round +0.076 ns, 0.04% | +0.279 | 0 | +0.022 | 0 | 0 | 1,286,239 | `run20_run_control.rst` |
| run20 record | run20's databases, checkouts of d616b20 | `signoff run ... -j 8 --record` (base) and `-j 7 --record` (ECO) with every check but DRC, side by side, each writing its own rows: 28 and 29 passed, none failed | +0.279 | 0 | +0.022 | - | - | 1,286,239 | `run20_run_control.rst` |
| run20 release bars | run20's databases, checkout of 627c6f0 (the renewed record) | `signoff run ... --release`, base `-j 8` and ECO `-j 7` side by side: SIGNOFF PASS on both, 30 and 31 checks passed, the record 17 of 17 on each, figures equal to the first whole runs | +0.279 | 0 | +0.022 | - | 0 | 1,286,239 | `run20_run_control.rst` |
| run21 attempt 1 | clock balancing of 64f3463, run20's flow base (run20's checkout brought to 64f3463) | repair rounds +0.172, +0.246, +0.231 ns; `make check-targets` on each round's extraction: mean 2.950, 3.018, 3.040 ns and spread 0.854, 0.814, 0.817 ns; stopped in the whole runs | +0.231 | 0 | +0.040 | 0 | 0 | - | `run21_clock_targets.rst` |
| run21 | clock balancing of 054b169 (fresh clone, run20's flow base copied in, `make signoff SIGNOFF_ARGS=--release`) | repair rounds +0.029 (20 shorts on one net), +0.293, +0.293 ns; base and ECO whole runs `--release`: SIGNOFF PASS, 30 and 31 checks, the record 17 of 17 against run20's csv; own checks pass on both: mean insertion delay 2.921 ns, spread 0.670 ns; ECO round +0.103 ns, 0.02% | +0.293 | 0 | +0.023 | 0 | 0 | 1,291,035 | `run21_clock_targets.rst` |
| ci | landed RTL | global placement, early sign-off, floorplan check | - | - | - | - | - | - | `run2_pipelined_placement.rst` |

`signoff.csv` holds the main figures of run20's databases, written by `signoff` itself with `--record`: a
run with `--release` cannot record, so two checkouts of d616b20 reading
run20's build folder ran `signoff run signoff/callington_cov.toml -j 8
--record --only` and `signoff run signoff/callington_cov_eco.toml -j 7
--record --only` with every check but DRC (which records no figure), each
writing its own configuration's rows, which were joined into one file. run21's databases, which main builds now, pass that record as it stands (17 of 17 items in both whole runs), so it was not renewed.
