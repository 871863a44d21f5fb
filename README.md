# Callington-COV

Callington-COV is one slice of the beamformer of a 16-element L-band
phased-array feed. It integrates the 136 upper-triangle entries of the
covariance matrix of four interleaved frequency channels, finds each channel's
strongest interferers with a Jacobi eigendecomposition (iterative 18-bit CORDIC,
shared 16-bit complex multiply-accumulate), and sends every integrated matrix
out with up to two interferer directions projected out. It is one flat block in
IHP SG13G2 with ten 256x64 SRAMs, built for 138.24 MHz (base revision) and to
be raised to 144 MHz by timing ECO on the routed base database.

![routed layout of the release 1.1 base: the release run after its three repair rounds](doc/layout.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (size,
floorplan, clocking, sizes and margins), `interface.rst` (ports, registers,
resets), `arithmetic.rst` (number formats and the decomposition and
projection), `units.rst`, `integration.rst` and `design_review.rst`.

## Status

Release 1.1 is commit 3ac0a28 (see Releases, Release 1.1), the latest
release. Its release run, one `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of 3ac0a28 with an empty build folder (`runs/release_1_1.rst`,
attempt 3), signed off both revisions with their power and area goals,
passed every own check on both, and exited 0 after 3 hours 23 minutes. The
figures in this section and in the targets table are release 1.1's, from that
run. Release 1.0 is commit 3edf548 (see Releases, Release 1.0).

Release 1.2 is in progress on main and not signed off. It adds spare cells
to the base (`doc/plan.rst`, Spare cells: 68 sets of 22 cells, 13,202 um²)
and a functional change made in metal alone on both revisions (IDENT reads
0x434F_0101 and a CONFIG.SWEEPS write of 0 stores 6, `doc/interface.rst`),
with two more configurations, `callington_cov_metal` and
`callington_cov_eco_metal`. The repair options `ECO_DIODE_HOLD` and
`ECO_REROUTE_STALE` are now on, and the balancing pads to the nearest step
and watches the mean insertion delay (review E1, E2). Main therefore no
longer rebuilds release 1.1's databases; check out 3ac0a28 for them. The
first build of the 1.2 base (run19, `runs/run19_spares_metal_fix.rst`, in the
working folder, not a release run) routed clean with the spares and met setup
(+0.255 ns), but misses hold by 0.015 ns on one SRAM input, the `core_clk`
arrival spread (1.088 ns) and one SRAM clock offset (0.472 ns), its ECO round
stopped in the global router (GRT-0228), and the metal patch's routing on
Metal2 and Metal3 alone has not yet routed clean. These items stand in
`signoff/pending`, and the open work below lists them.

Base revision (138.24 MHz, 7.23379 ns): signed off. `signoff run
signoff/callington_cov.toml --release` gives SIGNOFF PASS on the repaired
database (variant `repair`, after three repair rounds): 30 checks pass in both
modes (func, shift) at the slow, typical and fast corners, among them the
lock, setup (+0.282 ns at the slow corner), hold (+0.051 ns), clocks,
electrical, routing, antennas, LVS, DRC, IR drop, power (124.72 mW against the
goal of 130 mW), cell area (1,275,576 um² against the goal of 1,300,000 um²),
gate-level simulation, the mutants and the record. The project's own checks
pass: scan shift, the four-state simulation (on the RTL) and `make check-targets` (the
`core_clk` arrival spread 0.738 ns against 0.8 ns, every SRAM clock within
0.5 to 1.0 ns of its capture registers).

ECO revision (144 MHz, 6.94444 ns): signed off. One ECO round (`make eco`)
from the signed-off base, within 0.03% of the base's instances with the
macros and clock root unchanged; `signoff run signoff/callington_cov_eco.toml
--release` gives SIGNOFF PASS on it: 31 checks pass, among them setup
(+0.033 ns at the slow corner), hold (+0.051 ns), frozen, equivalence, LVS,
DRC, IR drop and power (129.92 mW with the workload at 6.94444 ns, against
the goal of 136 mW). Scan shift, four-state (on the RTL) and `make check-targets` pass on
it as well.

The RTL is frozen with the outline given in `doc/plan.rst` (Floorplan): core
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
arrivals again on that extraction (`eco/clock_balance.tcl`: buffers in series
after early gated branches and ungated leaves, undersized buffers on the
latest clock paths sized up, and an SRAM clock more than 0.95 ns before its
capture registers delayed on its own tap), estimates the nets that it changes
per corner as sign-off's extraction scales them, buffers pins over or within
2 fF of a limit, moves registers clocked from far away onto a leaf beside
them, puts a buffer beside each clock gate that drives a long wire, and ends
on its own extraction by corner, whose figures equal sign-off's
(`runs/run17_calibrated_repair.rst`). The ECO revision is one round of the
same script at 6.94444 ns from the repaired base, without the balancing
(`make eco`).

The release run (`runs/release_1_1.rst`, attempt 3) built the flow to GDS
(52 minutes; its final database equals the two earlier attempts' byte for
byte), the three repair rounds, the base's whole run and own checks, the ECO
round and the ECO revision's whole run and own checks. Its record check
passed 17 of 17 items on both revisions against attempt 2's figures; the
record was then renewed from the release run's own databases (`signoff run
... --record` on every check but DRC, which records no figure), so that
`runs/signoff.csv` holds the released figures. Every open item is listed in
`signoff/pending`. Runs are listed in `runs/README.md`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained throughput (`bench_snapshot_cycles`) | 18 cycles a snapshot | 18.0 | release run, base (bench-ci the same) |
| projector refresh (`bench_refresh_cycles`) | 276,480 cycles | 150,071 | release run, base |
| refresh at the shortest N with interferers (36) | two integrations, 82,944 cycles | 75,512, with 3 sweeps | bench `test=rank_one` |
| rotation, first pivot read to first rotated write | 100 cycles | 82 | `tests/unit/engine/run.sh` |
| projection of one dump under engine load | 10,368 cycles | 5,514 | `tests/unit/backend/run.sh` |
| raw dump at N = 1 | 288 cycles | 141 | `tests/unit/backend/run.sh` |
| line and branch coverage | 90% / 90% | 99.59% (1,952 of 1,960) / 98.67% (815 of 826) | release run; bench-ci |
| mutants (all / control) | 85% / 70% | 93.3% (28 of 30) / 95% (19 of 20); the three survivors are proved to change no port | release run, `make formal` |
| no control output unknown after reset (RTL) | - | pass, both resets asserted together and released in either order | `make four-state` on the RTL in the release run |
| cells at synthesis (planned size about 68,000, LANES = 8) | 93,000 (1.5 x 62,000) | 67,930 without buffers and ties | CI |
| starting utilization and aspect | 52%, about 2:1 | 52.0%, 1.99 (core 2,709.60 x 1,360.80 um) | CI |
| routing overflow and wirelength at global route | 0 | 0, 6.67 m | release run, flow |
| setup and hold after the repair at global route (the resizer's estimate) | 0 | +0.001 ns, +0.050 ns | release run, flow |
| detailed-route violations and routing check | 0 | 0, pass | release run, base |
| antennas | 0 | pass | release run, base |
| setup, routed, slow corner, 7.23 ns | 0 | +0.282 ns (TNS 0; the flow's database before repair -1.015 ns) | release run, base |
| hold, routed, worst corner | 0 | +0.051 ns (fast corner) | release run, base |
| clocks: tree, port skew, clock slew at typical (150 ps) | pass | pass: port skew 0.170 ns at the slow corner (at most 0.5), clock slew 99.7 ps | release run, base |
| slew and capacitance pins, slow | 0 | 0 and 0 (least capacitance margin `u_bank0` `A_DOUT[14]`, 57.84 of 64 fF) | release run, base |
| instances added or moved by the repair stage | - | 1.39% after round 1, 1.52% after round 2, 1.53% after round 3 | release run, repair rounds |
| LVS | clean | clean | release run, base |
| DRC | clean | clean: the kit's deck (590 rules) and the GDS against the database; a release of over 10,000 cells leaves out the extra rules and density | release run, base |
| gate-level bench, synthesized and final netlists | every run passes | 24 of 24 | release run, base |
| power on the bench workload (goal of release 1.1) | 130 mW | 124.72 mW (clock network 26.51 mW; release 1.0: 150.48 mW) | release run, base |
| standard-cell area (goal of release 1.1) | 1,300,000 um² | 1,275,576 um² (release 1.0: 1,403,609 um²) | release run, base |
| static IR drop | 3% a rail | 2.20 mV on `VDD` and 1.70 mV on `VSS` (0.18%) | release run, base |
| `core_clk` arrival spread, slow | 0.8 ns | 0.738 ns (2.673 to 3.411 ns; release 1.0 0.891 ns) | release run, base own checks (`make check-targets`) |
| `core_clk` mean insertion delay, slow | 3.0 ns | 2.887 ns (fast corner 1.216 ns) | release run, base own checks |
| SRAM clock early against its capture register, slow | 0.5 to 1.0 ns | 0.585 to 0.893 ns, all ten within (`u_proj` 0.699 ns) | release run, base own checks |
| scan shift through every chain, final netlist | every chain | pass, 8 chains, 5,344 shift steps | release run, base own checks (`make scan-shift`) |
| ECO revision at 144 MHz: whole sign-off at 6.94444 ns | SIGNOFF PASS | SIGNOFF PASS, 31 checks | release run, ECO |
| ECO revision: setup at 6.94 ns, hold, instances added or moved | 0, 0, at most 4% | +0.033 ns, +0.051 ns, 0.03% of the base (one round) | release run, ECO; `eco/count_changes.tcl` |
| ECO revision: power at 6.94444 ns (goal of release 1.1) | 136 mW | 129.92 mW (release 1.0: 156.74 mW) | release run, ECO |
| ECO revision: scan shift, four-state (on the RTL), check_targets | pass | pass, pass, pass (spread 0.738 ns, `u_proj` 0.697 ns) | release run, ECO own checks |

"bench-ci" is `make bench-ci` (`signoff run --only
lock,design,bench,mutants,coverage`) on the frozen RTL. "release run, base"
and "release run, ECO" are the two whole runs `signoff run ... --release`
inside the release run, on the variant `repair` (the third repair round) and
the variant `eco` (the ECO round); the own checks ran on each with the
parasitics that it extracted. "release run, flow" is the flow's global-route
step in the same run. Earlier runs are described in `runs/README.md`.

The planned size is corrected to about 68,000 cells (`doc/plan.rst`, Size).
LANES = 8 is the lowest lane count that keeps the 18-cycle frame (six lanes
give 24 cycles). The eight lanes take 30% of the area at synthesis, the
projection sequencer 19% and the shared multiply-accumulate 13%.

Open work:

- Release 1.2's base (run19): hold -0.015 ns at the fast corner on
  `u_snap_stage.stage_data[1]` to `u_corner_turn.u_ct0.u_macro/A_DIN[1]`,
  which the third repair round left and sign-off's slack check confirmed;
  the `core_clk` arrival spread, 1.088 ns against 0.8 ns, and `u_ct1`'s
  clock, 0.472 ns before its capture registers against at least 0.5 ns
  (`make check-targets` on sign-off's extraction). The spares moved the
  placement and the tree built on it has a late ungated trunk (3.44 ns at
  the latest register), so the balancing reached the 2.9 ns cap on the mean
  insertion delay (2.901 ns measured) with the engine gate and `g_lane[6]`'s
  gate still early. Next: speed up the ungated trunk (the tree builder's four
  delay buffers after the clock port), and give a hold endpoint that a
  round's repair leaves a delay cell of its own (`insert_buffer -load_pins`).
- Release 1.2's ECO round stopped in its rebuffer-chain removal with
  GRT-0228 (an edge usage of 65534, an underflow of the incremental global
  route), with `ECO_REROUTE_STALE` on; the ECO revision of 1.2 and its metal
  fix are not built.
- The metal patch (`make metal`, `make eco-metal`): the netlist side works on
  run19's databases and on release 1.1's (seven changed registers, 15 spare
  gates, every input on a net routed below Via3), but the routing of the
  changed nets on Metal2 and Metal3 alone has not yet come out clean in an
  acceptable time (`runs/run19_spares_metal_fix.rst`, trials t1 to t6). No
  metal-fix database has been signed off, and `make metal-discriminate` has
  run only in its RTL form and with the patched bench on the base netlist.
- `runs/signoff.csv` holds release 1.1's figures and no rows for the
  metal-fix configurations.
- Open findings E3 to E7 of the balancing's review (`doc/design_review.rst`).
- Repair buffers and sizes that no longer serve setup, slew, capacitance or
  hold are not taken back (7,610 `sg13g2_buf_1` in the released base, 7,612
  in release 1.0's). The resizer's power recovery (`repair_timing
  -recover_power 100`), tried on attempt 2's repaired base at 6.94444 ns
  with the slow corner alone, resized 1,311 cells for 4,017 um² (0.3%), an
  estimate on the base's extraction, not routed or signed off.
- Release 1.1's ECO revision meets 6.94444 ns by 0.033 ns. The resizer
  could not follow the stored routes of 15 nets (RSZ-0074), which the round
  then held as they were, one of them (`u_cmac.s3_real[3]`) at the start of
  the worst path. `ECO_REROUTE_STALE=1`, which routes such nets globally
  again first, took the same round to +0.143 ns in sign-off's slack check.
  It is on since release 1.2 (review R7), whose ECO round has not yet
  finished (see above).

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
| `make ci` | the test command: unit testbenches, `signoff run --only lock,design,bench,mutants,coverage`, the patched testbench on the patched RTL (`make bench-metal`), the four-state simulation, the mutant proofs, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan-target check |
| `make unit` | unit testbenches of the front end, engine, projection and control |
| `make bench`, `make coverage` | the top-level testbench, and its coverage, through `signoff` |
| `make four-state` | Icarus simulation of the RTL with the kit's cell and SRAM models: no control output unknown after reset; it compiles the RTL whichever revision's own checks call it |
| `make place`, `make cts`, `make route`, `make final` | the flow stages in `build/flow` |
| `make placed-timing` | setup at the slow corner on the placed database after a scratch repair, at 7.23 and 6.94 ns |
| `make signoff` | the flow to GDS, the parasitics that `signoff` extracts from it, the routed repair stage and the patched RTL's synthesis; then two branches side by side: `signoff run signoff/callington_cov.toml` on the repaired database in both modes and corners with the own checks on its netlist and extracted parasitics, followed by the base's metal fix with `signoff run signoff/callington_cov_metal.toml` and its own checks; and the ECO rounds, `signoff run signoff/callington_cov_eco.toml` and the own checks on the ECO revision, followed by its metal fix with `signoff/callington_cov_eco_metal.toml` (release 1.1's two revisions took 3 hours 23 minutes in its release run; the four of release 1.2 have not yet run through); `SIGNOFF_ARGS=--release` judges both by the release bars, `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`; it ends with the round table (`make round-table`, each repair and ECO round's verdict and figures from sign-off's reports) |
| `make breakdown` | power and area of the repaired base by cause from its whole sign-off run (`runs/release_1_1_breakdown.rst`) |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist (Verilator, cells from Liberty) |
| `make repair` | the routed repair stage in three rounds (`REPAIR_ROUNDS`): design repair to half the slew limit, setup (to a margin of 0.25 ns) and hold repair at 7.23 ns with the changed nets estimated per corner as the extraction scales them, buffers for pins over or within 2 fF of a limit, clock fixes and the balancing of the clock arrivals, incremental routing, antenna repair and fill, and the round's own figures on its extraction by corner; round 1 (`make repair1`, variant `repair1`) on the parasitics that `signoff` extracted from the base, rounds 2 and 3 (`repair2`, `repair3`) on those that it extracts from the round before; the last is copied to the variant `repair` |
| `make eco` | the ECO rounds at 6.94444 ns (`ECO_ROUNDS`, default 1; see `eco/eco.mk` for why one): round 1 from the repaired base on `signoff`'s extraction of it, each round before the last signed off whole with `signoff run signoff/callington_cov_eco.toml -D round=ecoN` and the next round started from that run's extraction, with the instances added or moved counted against the base (at most 4%); each repair and ECO round runs at the thread count that built the signed-off database (`REPAIR_ROUND_CORES` 7 7 8, `ECO_ROUND_CORES` 7), since detailed routing's result follows it; `ECO_DIODE_HOLD=1` holds nets that exceed the fanout limit only by their antenna diodes during each round's design repair, and `ECO_REROUTE_STALE=1` routes globally again the nets whose stored routes miss a pin before a round from a round's database repairs (both on since release 1.2; release 1.1 was built with both off) |
| `make handoff` | the hand-off views of the four layouts under `build/handoff` (`doc/integration.rst`, Hand-off views); `make handoff-base`, `-eco`, `-metal` and `-eco_metal` for one |
| `make metal`, `make eco-metal` | the metal fix of the repaired base (variant `metal`) and of the ECO revision (variant `eco_metal`): the patched RTL's synthesis (`make patched-synth`, variant `patched`), the changed registers and the patch mapped onto the spare types (`eco/metal/cones.py`), the nearest free spares reconnected and only the changed nets routed on Metal2 and Metal3 (`eco/metal/patch.py`), then the stock final report and GDS |
| `make metal-src`, `make bench-metal` | the patched copies of the RTL and testbench (`eco/metal/*.patch`, applied without fuzz) under `build/metal/src`, and the patched testbench on the patched RTL through `signoff` (in CI) |
| `make metal-discriminate` | the committed testbench on a metal-fix netlist and the patched testbench on the base netlist, each of which must fail on the changed checks alone (`METAL_VIEW=rtl` for the RTL) |
| `make formal` | the proofs that the surviving mutants change no port of their unit (SymbiYosys, z3), each also run once on a mutation that must fail |
| `make check-targets` | the targets that `signoff` does not measure: utilization, the SRAM clock offset, clock skew and insertion delay at the port registers, clock slew at every corner |

The block is one flat level with no hierarchy to time flat, so its timing is
`signoff`'s slack check alone and there is no separate flat-timing step.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
