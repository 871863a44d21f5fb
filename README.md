# Callington-COV

Callington-COV is one slice of the beamformer of a 16-element L-band
phased-array feed. It integrates the 136 upper-triangle entries of the
covariance matrix of four interleaved frequency channels, finds each channel's
strongest interferers with a Jacobi eigendecomposition (iterative 18-bit CORDIC,
shared 16-bit complex multiply-accumulate), and sends every integrated matrix
out with up to two interferer directions projected out. It is one flat block in
IHP SG13G2 with ten 256x64 SRAMs, built for 138.24 MHz (base revision) and to
be raised to 144 MHz by timing ECO on the routed base database.

![routed layout of the base that main builds: run21's repaired base](doc/layout.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (size,
floorplan, clocking, sizes and margins), `interface.rst` (ports, registers,
resets), `arithmetic.rst` (number formats and the decomposition and
projection), `units.rst`, `integration.rst` and `design_review.rst`.

## Status

Main builds release 1.1's flow with the run-control mend (commit 9a7630d),
which releases 1.0 and 1.1 lack: a restart now discards the snapshot held in
the staging register, so the new run never aligns on a channel-0 marker
transferred before it; a stop keeps FRAME_ERROR, which only a start clears;
and SWEEPS_RUN is set by starts alone, so it reads 1 after a core reset and
keeps its value through a stop or a resend with ENABLE = 0
(`doc/interface.rst`, STATUS and Stop and restart). The front end's and the
engine's unit benches hold a test for each fault that fails on the RTL
before the mend.

The layout was built again for it (run20, `runs/run20_run_control.rst`),
and then its repair stage again with a new clock balancing in the repair
rounds (run21, `runs/run21_clock_targets.rst`, commit 054b169): the buffers
next to the ungated register tree's root are taken out until four of the six
single-load buffers ahead of it remain, clock buffers whose registers are
all late are sized up, early registers on nets that also drive clock
buffers get a leaf of their own, branches are padded by the nearest whole
number of steps while the mean insertion delay stays under 2.9 ns, and an
SRAM clock less than 0.55 ns before its capture registers is brought
earlier. run21 is one `make signoff SIGNOFF_ARGS=--release` in a fresh
clone of 054b169 with an unmodified copy of the lock beside it, whose build
folder held run20's flow base and nothing else (no file that the flow reads
has changed since run20), 3 hours 2 minutes; it exited 0. Both whole runs
give SIGNOFF PASS, the record 17 of 17 against `runs/signoff.csv` as
committed (run20's figures), and every own check passes on both revisions:
scan shift, the four-state simulation (on the RTL) and `make
check-targets`, with the `core_clk` mean insertion delay at 2.921 ns and the
arrival spread at 0.670 ns at the slow corner (run20: 3.075 and 0.825 ns).
`signoff/pending` is empty. `make handoff` has not been run on run21's
databases; the views of run20's are the last built. The figures in this
section and in the targets table are run21's unless a row names run20,
whose flow base run21 shares.

Main is not a release. Release 1.1 (commit 3ac0a28) is the latest release
and carries the three run-control faults, as does release 1.0 (3edf548).
Release 1.2's work (spare cells, a functional change made in metal alone,
the balancing changes for review E1 and E2, and the repair options
`ECO_DIODE_HOLD` and `ECO_REROUTE_STALE` on) is not in the flow that main
builds: its scripts, patches and configurations stay in the tree
(`flow/scripts/spares.tcl`, `eco/metal/`, `tests/metal/`,
`signoff/callington_cov_metal.toml`, `signoff/callington_cov_eco_metal.toml`),
outside `make signoff`, `make handoff` and `make ci`, and they run at commit
c56173b (run19, `runs/run19_spares_metal_fix.rst`), which is not signed off.

Base revision (138.24 MHz, 7.23379 ns): signed off. `signoff run
signoff/callington_cov.toml --release` gives SIGNOFF PASS on the repaired database (variant `repair`,
after three repair rounds): 30 checks pass in both modes (func, shift) at
the slow, typical and fast corners, among them the lock, setup (+0.293 ns at the slow corner),
hold (+0.023 ns), clocks (port skew 0.486 ns against at most 0.5 ns), electrical, routing, antennas,
LVS, DRC, IR drop, power (126.85 mW against the goal of 130 mW), cell area
(1,291,035 um² against the goal of 1,300,000 um²), gate-level simulation and
the mutants (run21).

ECO revision (144 MHz, 6.94444 ns): signed off. `signoff run
signoff/callington_cov_eco.toml --release` gives SIGNOFF PASS, 31 checks
passed, on one ECO round (`make eco`) from the repaired base, within 0.02% of the base's instances with the
macros and clock root unchanged; among its checks are setup (+0.103 ns at
the slow corner), hold (+0.023 ns), frozen, equivalence, LVS, DRC, IR drop
and power (132.14 mW with the workload at 6.94444 ns, against the goal of
136 mW) (run21).

The RTL is frozen but for the run-control mend, with the outline given in
`doc/plan.rst` (Floorplan): core
2,709.60 x 1,360.80 um, die 2,729.76 x 1,383.48 um, 52.0% starting
utilization. The floorplan (`runs/run11_floorplan.rst`) keeps both SRAM
columns 150 um off the core edges so that every channel opens at both ends,
holds the channels to 40% placement density, and puts `u_proj` on the bank
column and `u_eig` on the north edge. It routes without overflow or
violation.

The clock tree (`doc/plan.rst`, Clock tree; `runs/run18_clock_tree.rst`) is
built from `sg13g2_buf_4`, `sg13g2_buf_8` and `sg13g2_buf_16`, each clock
buffer sized by its load, with no dummy loads: clock gates at their registers
and beside their own tree's root, leaves for the registers inside the
channels, SRAM taps aimed at their own capture registers, and timing repaired
on the global routes with every net held to half its slew limit. The routed
repair stage (`make repair`, `eco/round.tcl`) then works in three rounds,
each on sign-off's extraction of the one before: it balances the clock
arrivals again on that extraction (`eco/clock_balance.tcl`: two of the six
buffers ahead of the ungated tree taken out in the first round, clock
buffers whose registers are all late sized up, early registers on non-leaf
nets given a leaf, buffers in series after early gated branches and ungated
leaves while the mean stays under 2.9 ns, and each SRAM clock brought
within 0.55 to 0.95 ns before its capture registers on its own tap), estimates the nets that it changes
per corner as sign-off's extraction scales them, buffers pins over or within
2 fF of a limit, moves registers clocked from far away onto a leaf beside
them, puts a buffer beside each clock gate that drives a long wire, and ends
on its own extraction by corner, whose figures equal sign-off's
(`runs/run17_calibrated_repair.rst`). The ECO revision is one round of the
same script at 6.94444 ns from the repaired base, without the balancing
(`make eco`).

run20 (`runs/run20_run_control.rst`) built the flow to GDS (58 minutes);
run21 ran from that flow base the three repair rounds, the base's whole run
and own checks, the ECO round and the ECO revision's whole run and own
checks. Every open item is listed in README's Open work below;
`signoff/pending` holds none. Runs are listed in `runs/README.md`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained throughput (`bench_snapshot_cycles`) | 18 cycles a snapshot | 18.0 | run20, base (bench-ci the same) |
| projector refresh (`bench_refresh_cycles`) | 276,480 cycles | 150,071 | run20, base |
| refresh at the shortest N with interferers (36) | two integrations, 82,944 cycles | 75,512, with 3 sweeps | bench `test=rank_one` |
| rotation, first pivot read to first rotated write | 100 cycles | 82 | `tests/unit/engine/run.sh` |
| projection of one dump under engine load | 10,368 cycles | 5,514 | `tests/unit/backend/run.sh` |
| raw dump at N = 1 | 288 cycles | 141 | `tests/unit/backend/run.sh` |
| line and branch coverage | 90% / 90% | 99.59% / 98.67% | run20, base; bench-ci |
| mutants (all / control) | 85% / 70% | 93.3% (28 of 30) / 95% (19 of 20); the three survivors are proved to change no port | run20, base; `make formal` |
| no control output unknown after reset (RTL) | - | pass, both resets asserted together and released in either order | `make four-state` on the RTL in run20 |
| cells at synthesis (planned size about 68,000, LANES = 8) | 93,000 (1.5 x 62,000) | 68,108 without buffers and ties | run20, base (sign-off's size check) |
| starting utilization and aspect | 52%, about 2:1 | 52.0%, 1.99 (core 2,709.60 x 1,360.80 um) | CI |
| routing overflow and wirelength at global route | 0 | 0, 6.72 m | run20, flow |
| setup and hold after the repair at global route (the resizer's estimate) | 0 | +0.006 ns, -0.113 ns (one scan input of `u_snap_stage`, RSZ-0064; the routed repair rounds mend it) | run20, flow |
| detailed-route violations and routing check | 0 | 0, pass (the first repair round left 20 shorts on one net; the second routed it clean) | run21, base |
| antennas | 0 | pass | run21, base |
| setup, routed, slow corner, 7.23 ns | 0 | +0.293 ns (TNS 0; the flow's database before repair -0.590 ns) | run21, base |
| hold, routed, worst corner | 0 | +0.023 ns (fast corner, shift mode; functional +0.042 ns) | run21, base |
| clocks: tree, port skew, clock slew at typical (150 ps) | pass | pass: port skew 0.486 ns at the slow corner (at most 0.5; run20 0.260 ns) | run21, base |
| slew and capacitance pins, slow | 0 | 0 and 0 (least capacitance margin `u_bank3` `A_DOUT[13]`, 61.58 of 64 fF) | run20, base |
| instances added or moved by the repair stage | - | 0.65% after round 1, 0.88% after round 2, 0.92% after round 3 | run21, repair rounds |
| LVS | clean | clean | run21, base |
| DRC | clean | clean: the kit's deck and the GDS against the database; a release-bar run of over 10,000 cells leaves out the extra rules and density | run21, base |
| gate-level bench, synthesized and final netlists | every run passes | 24 of 24 | run21, base |
| power on the bench workload (goal of release 1.1) | 130 mW | 126.85 mW (clock network 28.46 mW; run20: 124.76 mW) | run21, base |
| standard-cell area (goal of release 1.1) | 1,300,000 um² | 1,291,035 um² (run20: 1,286,239 um²) | run21, base |
| static IR drop | 3% a rail | 1.81 mV, 0.15% (worst rail) | run21, base |
| `core_clk` arrival spread, slow | 0.8 ns | 0.670 ns (2.737 to 3.407 ns; run20 0.825 ns) | run21, base own checks (`make check-targets`) |
| `core_clk` mean insertion delay, slow | 3.0 ns | 2.921 ns (fast corner 1.210 ns; run20 3.075 ns) | run21, base own checks |
| SRAM clock early against its capture register, slow | 0.5 to 1.0 ns | 0.637 to 0.846 ns, all ten within (`u_ct0` the least) | run21, base own checks |
| scan shift through every chain, final netlist | every chain | pass, 8 chains, 5,344 shift steps | run21, base own checks (`make scan-shift`) |
| ECO revision at 144 MHz: whole sign-off at 6.94444 ns | SIGNOFF PASS | SIGNOFF PASS, 31 checks | run21, ECO |
| ECO revision: setup at 6.94 ns, hold, instances added or moved | 0, 0, at most 4% | +0.103 ns, +0.023 ns, 0.02% of the base (one round) | run21, ECO; `eco/count_changes.tcl` |
| ECO revision: power at 6.94444 ns (goal of release 1.1) | 136 mW | 132.14 mW (run20: 129.96 mW) | run21, ECO |
| ECO revision: scan shift, four-state (on the RTL), check_targets | pass | pass, pass, pass (spread 0.676 ns, mean insertion delay 2.920 ns) | run21, ECO own checks |

"bench-ci" is `make bench-ci` (`signoff run --only
lock,design,bench,mutants,coverage`) on the RTL of main. "run21, base" and
"run21, ECO" are the whole runs `signoff run ... --release` inside run21's
`make signoff`, on its variants `repair` and `eco`, with the own checks on
each with the parasitics that the whole run extracted. "run20, base" and
"run20, ECO" are the whole runs `signoff run ... --release` on run20's
variant `repair` (the third repair round) and variant `eco` (the ECO round)
after the record was renewed, whose figures equal those of the whole runs
inside `make signoff`; the own checks ran on each with the parasitics that
the whole run extracted. "run20, flow" is the flow's global-route step.
Earlier runs are described in `runs/README.md`.

The planned size is corrected to about 68,000 cells (`doc/plan.rst`, Size).
LANES = 8 is the lowest lane count that keeps the 18-cycle frame (six lanes
give 24 cycles). The eight lanes take 30% of the area at synthesis, the
projection sequencer 19% and the shared multiply-accumulate 13%.

Open work:

- The port skew of run21's base is 0.486 ns against at most 0.5 ns (run20:
  0.260 ns), a margin of 14 ps; the paths behind it have not been read.
- A repair round can leave a net routed across SRAM bodies: run21's first
  round ended with 20 Metal4 shorts on `dump_i[3]`, which runs across both
  SRAMs of the bank column, after every retry planned it across them again;
  the second round routed it clean. Were the last round to leave such a net,
  sign-off's routing check would fail.
- `make handoff` has not been run on run21's databases.
- Release 1.2's work, which runs at c56173b outside the flow that main
  builds: the spare sets moved run19's placement, and run19 missed hold by
  0.015 ns on one SRAM input, the spread (1.088 ns) and `u_ct1`'s SRAM clock
  offset (0.472 ns); its ECO round, with `ECO_REROUTE_STALE` on, stopped on
  GRT-0228 in the rebuffer-chain removal; and the metal patch's routing of
  the changed nets on Metal2 and Metal3 alone has not come out clean
  (`runs/run19_spares_metal_fix.rst`, trials t1 to t6), so no metal-fix
  database has been signed off. The patches of `eco/metal` still apply
  without fuzz to the mended RTL, and the patched bench passes on the
  patched RTL (`make -f Makefile -f eco/metal/bench.mk bench-metal`, run
  once on main: 16 of 16 bench items).
- Open findings E3 to E7 of the balancing's review (`doc/design_review.rst`;
  E1 and E2 are closed in the flow that main builds, commit 054b169).
- Repair buffers and sizes that no longer serve setup, slew, capacitance or
  hold are not taken back (7,610 `sg13g2_buf_1` in release 1.1's base). The
  resizer's power recovery (`repair_timing -recover_power 100`), tried on
  release 1.1's attempt 2 repaired base at 6.94444 ns with the slow corner
  alone, resized 1,311 cells for 4,017 um² (0.3%), an estimate on the base's
  extraction, not routed or signed off.
- The ECO revision meets 6.94444 ns by 0.103 ns (run21; run20: 0.076 ns). `ECO_REROUTE_STALE=1`, which routes globally again the nets
  whose stored routes miss a pin (two were held on RSZ-0074 in run20's ECO
  round), took release 1.1's ECO round to +0.143 ns, but is off in the
  built flow (review R7).

Known weaknesses of the checks:

- The chip cannot test the ten SRAMs (review R8). Their BIST inputs are tied
  inactive inside the block, and no port or register reaches their inputs or
  reads their outputs directly, so a production memory test needs a change
  of ports or RTL (`doc/integration.rst`, Known misses).

- Mutant 100 (the bank's dump request held in its issued state) is killed by
  the test `registers,queued_dumps`, which lets 16 dumps fall due behind a
  held `cov_ready` and then takes them back to back. The other three survivors
  are proved, by k-induction in SymbiYosys with z3 (`make formal`, run in CI),
  to change no port of their unit: 4 (a lane's operand-valid flag without
  reset, in the crossbar and lane 5), 13 (the engine's multiply-accumulate
  clock gate held open, in `cmac`) and 102 (the CORDIC run flag without reset).
  Sign-off still counts them as survivors, since its own proofs do not finish
  on them. The proofs start both copies from all-zero registers, the
  multiply-accumulate proof restates the gate's enable from the engine and
  assumes that equal operands give equal products, and that a unit's equal
  ports keep the block's ports equal rests on the rest of the block being the
  same. Each proof is run once with a mutation that changes a port and must
  then fail.
- The gate-level bench run `backpressure` from seed3 failed on a testbench
  race, not on the design: a channel 0 marker offered before a start and held
  by back-pressure could be taken while the start was still crossing to the
  core. The bench now holds the start back while such a marker waits. The
  interface specification (CONTROL) says that a snapshot transferred while a
  command crosses may belong to the run before or after it; the front end's
  unit bench restarts with a channel-0 marker held in the staging register,
  and with one taken 0 to 23 cycles before the restart, and no dump may
  follow. A stop written while a marker is held, and a core reset in
  mid-traffic with a marker held, still trip the top-level bench's rule.
- The four-state simulation asserts both resets together; a reset of one
  domain alone while the other runs is exercised only in the two-state bench.
- The shift mode times `scan_en` against both clocks, and the hold of its
  `hclk`-timed copy at `core_clk` registers falls under the cut between the
  clocks, so that analysis holds only if `scan_en` changes no earlier than
  `core_clk`'s mean arrival (`doc/integration.rst`, Test). Capture cycles
  that pulse both clocks together are not hold-checked across the clocks.
- No SRAM pin has an antenna diode of its own. The macro's LEF gives
  ANTENNAGATEAREA and ANTENNAPARTIALMETALAREA on every input pin (A_DIN,
  A_ADDR, A_CLK and the rest), so the nets into the SRAMs are in the antenna
  check and repair like any other net.

## Releases

Each release is one commit and one release run, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it with an empty build
folder; its record is in `runs/`.

Both releases carry three faults of the run control that main mends (see
Status): a restart can align on a channel-0 marker transferred before it
and integrate snapshots from before the restart, a stop clears
FRAME_ERROR, and a stop or a resend with ENABLE = 0 sets SWEEPS_RUN.

### Release 1.0

Release 1.0 is commit 3edf548. The commits after it change documentation
only. Its release run is one `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of 3edf548 with an empty build folder
(`runs/release_1_0.rst`), and `make handoff` in that checkout then built the
hand-off views of both revisions (`doc/integration.rst`, Hand-off views).

Signed off at the release:

- Base revision, `callington_cov` at 7.23379 ns: `signoff run
  signoff/callington_cov.toml --release` gives SIGNOFF PASS, 30 checks passed
  (setup +0.269 ns, hold +0.036 ns, power 150.48 mW).
- ECO revision, `callington_cov_eco` at 6.94444 ns: `signoff run
  signoff/callington_cov_eco.toml --release` gives SIGNOFF PASS, 31 checks
  passed (setup +0.043 ns, hold +0.036 ns, power 156.74 mW, 0.03% of the
  base's instances added or moved).
- Own checks on both: scan shift through all 8 chains pass, and the
  four-state simulation, which runs on the RTL, passes.

Not met or not judged at the release:

- The core_clk arrival spread, 0.891 ns at the slow corner against the plan's
  0.8 ns, in both revisions: `make check-targets` fails on it, and so `make
  signoff` ends with an error. Release 1.1 meets it (0.738 ns).
- A release of over 10,000 cells leaves out the kit's extra DRC rules and the
  density check; both passed in the whole runs without `--release` of the
  same databases (run17 repair3 and eco2 whole runs).

### Release 1.1

Release 1.1 is commit 3ac0a28. It recovers power and area on the frozen RTL
and keeps release 1.0's outline, pins, pin order, SRAM placement and power
grid. Its release run is one `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of 3ac0a28 with an empty build folder and an unmodified copy
of the lock beside it (`runs/release_1_1.rst`, attempt 3), which exited 0:
both revisions SIGNOFF PASS with their goals, and every own check passes on
both. `make handoff` in that checkout then built the hand-off views of both
revisions (`doc/integration.rst`, Hand-off views). Its changes:

- Clock tree (`doc/plan.rst`, Clock tree; `runs/run18_clock_tree.rst`): the
  tree builder gets `sg13g2_buf_4`, `sg13g2_buf_8` and `sg13g2_buf_16` and adds
  no dummy loads; every clock buffer is sized by its load; channel leaves hang
  beside the leaf they replace; gated branches that arrive early get buffers
  in series after their gate.
- Each repair round balances the clock arrivals again on the extraction that
  it starts from (`eco/clock_balance.tcl`): early gated branches and ungated
  leaves get buffers in series, undersized buffers on the latest clock paths
  are sized up, and an SRAM clock more than 0.95 ns before its capture
  registers is delayed on its own tap. ECO rounds do not balance.
- Tie cells shared by up to eight loads within 40 um (`doc/plan.rst`, Tie
  cells): 1,626 tie cells in place of 10,243.
- Power and area are sign-off goals: 130 mW and 1,300,000 um² for the base,
  136 mW for the ECO revision.
- The shift mode times `scan_en`, every ECO round is signed off whole, and
  `u_eig` is placed by query (`doc/design_review.rst`, R1 to R5, and E1 to E9
  for the balancing).
- The ECO revision is one ECO round: in attempt 2 a second and third round
  lost setup to the design repair's count of antenna diodes (see Open work).

The breakdown that chose these fixes is `runs/release_1_1_breakdown.rst`.
Every attempt is recorded in `runs/release_1_1.rst`: attempt 1 (b8ebb7c)
missed the spread, attempt 2 (eba482a, moved to c500f52 during its repair
rounds) failed only the record and `u_proj`'s SRAM clock, and attempt 3
(3ac0a28) is the release.

| Figure | Release 1.0 (3edf548) | Release 1.1 target | Release 1.1 (3ac0a28, release run) |
|---|---|---|---|
| power on the bench workload, base | 150.48 mW | at most 130 mW | 124.72 mW, goal passes |
| of which clock network | 51.91 mW | - | 26.51 mW |
| standard-cell area, base | 1,403,609 um² | at most 1,300,000 um² | 1,275,576 um², goal passes |
| tie cells | 10,243 | shared | 1,626 |
| clock-tree dummy loads | 476 | none without a reason | 0 |
| hold delay cells, base | 1,910 | fewer, spread first | 1,761 |
| `core_clk` arrival spread, slow, both revisions | 0.891 ns | at most 0.8 ns | 0.738 ns in both |
| SRAM clocks against their capture registers, slow | 0.590 to 0.932 ns | 0.5 to 1.0 ns | 0.585 to 0.893 ns |
| port skew, slow, functional mode | pass | at most 0.5 ns | 0.170 ns |
| setup and hold, base, slow and fast | +0.269 / +0.036 ns | not negative | +0.282 / +0.051 ns |
| base sign-off, `--release` | SIGNOFF PASS, 30 passed | SIGNOFF PASS | SIGNOFF PASS, 30 passed |
| power, ECO revision at 6.94444 ns | 156.74 mW | at most 136 mW | 129.92 mW, goal passes (clock network 27.62 mW) |
| setup and hold, ECO revision | +0.043 / +0.036 ns | not negative | +0.033 / +0.051 ns |
| ECO sign-off and disturbance | SIGNOFF PASS, 31 passed; 0.03% | SIGNOFF PASS; at most 4% | SIGNOFF PASS, 31 passed; 0.03% (one round) |
| own checks, both revisions | spread missed, `make signoff` exit 2 | pass, exit 0 | pass, exit 0 |

All release 1.1 figures come from the release run's two whole runs
(`signoff run ... --release` inside `make signoff`) and the own checks that
it ran on each revision with that run's extraction.

A release of over 10,000 cells leaves out the kit's extra DRC rules.
`signoff run ... --only drc` without `--release` on both of the release
run's databases (03:00 to 05:06 UTC, `-j 4` and `-j 3`) passed with the
extra rules, 862 KLayout rules against the release's 590, with the GDS
against the database.

Density is the chip's. Sign-off judges the kit's density rules only on a
filled chip, and the block is delivered without metal fill, so fill and
density are left to the chip (review R10). The block's metal use in the
release run's base GDS (`scripts/metal_use.py`, merged drawn shapes over the
die, the SRAMs' own metal included): Metal1 27.8%, Metal2 16.8%, Metal3
23.7%, Metal4 14.5%, Metal5 12.7%, TopMetal1 5.8%, TopMetal2 none.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with NumPy.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: unit testbenches, `signoff run --only lock,design,bench,mutants,coverage`, the four-state simulation, the mutant proofs, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan-target check |
| `make unit` | unit testbenches of the front end, engine, projection and control |
| `make bench`, `make coverage` | the top-level testbench, and its coverage, through `signoff` |
| `make four-state` | Icarus simulation of the RTL with the kit's cell and SRAM models: no control output unknown after reset; it compiles the RTL whichever revision's own checks call it |
| `make place`, `make cts`, `make route`, `make final` | the flow stages in `build/flow` |
| `make placed-timing` | setup at the slow corner on the placed database after a scratch repair, at 7.23 and 6.94 ns |
| `make signoff` | the flow to GDS, the parasitics that `signoff` extracts from it and the routed repair stage; then two branches side by side: `signoff run signoff/callington_cov.toml` on the repaired database in both modes and corners with the own checks on its netlist and extracted parasitics; and the ECO rounds, `signoff run signoff/callington_cov_eco.toml` and the own checks on the ECO revision; `SIGNOFF_ARGS=--release` judges both by the release bars, `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`; it ends with the round table (`make round-table`, each repair and ECO round's verdict and figures from sign-off's reports); run20 took 3 hours 24 minutes |
| `make breakdown` | power and area of the repaired base by cause from its whole sign-off run (`runs/release_1_1_breakdown.rst`) |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist (Verilator, cells from Liberty) |
| `make repair` | the routed repair stage in three rounds (`REPAIR_ROUNDS`): design repair to half the slew limit, setup (to a margin of 0.25 ns) and hold repair at 7.23 ns with the changed nets estimated per corner as the extraction scales them, buffers for pins over or within 2 fF of a limit, clock fixes and the balancing of the clock arrivals, incremental routing, antenna repair and fill, and the round's own figures on its extraction by corner; round 1 (`make repair1`, variant `repair1`) on the parasitics that `signoff` extracted from the base, rounds 2 and 3 (`repair2`, `repair3`) on those that it extracts from the round before; the last is copied to the variant `repair` |
| `make eco` | the ECO rounds at 6.94444 ns (`ECO_ROUNDS`, default 1; see `eco/eco.mk` for why one): round 1 from the repaired base on `signoff`'s extraction of it, each round before the last signed off whole with `signoff run signoff/callington_cov_eco.toml -D round=ecoN` and the next round started from that run's extraction, with the instances added or moved counted against the base (at most 4%); each repair and ECO round runs at the thread count that built the signed-off database (`REPAIR_ROUND_CORES` 7 7 8, `ECO_ROUND_CORES` 7), since detailed routing's result follows it; `ECO_DIODE_HOLD=1` holds nets that exceed the fanout limit only by their antenna diodes during each round's design repair, and `ECO_REROUTE_STALE=1` routes globally again the nets whose stored routes miss a pin before a round from a round's database repairs (both off by default, as in release 1.1's flow) |
| `make handoff` | the hand-off views of both revisions under `build/handoff` (`doc/integration.rst`, Hand-off views); `make handoff-base` and `make handoff-eco` for one |
| `make formal` | the proofs that the surviving mutants change no port of their unit (SymbiYosys, z3), each also run once on a mutation that must fail |
| `make check-targets` | the targets that `signoff` does not measure: utilization, the SRAM clock offset, clock skew and insertion delay at the port registers, clock slew at every corner |

The block is one flat level with no hierarchy to time flat, so its timing is
`signoff`'s slack check alone and there is no separate flat-timing step.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
