# Callington-COV

Callington-COV is one slice of the beamformer of a 16-element L-band
phased-array feed. It integrates the 136 upper-triangle entries of the
covariance matrix of four interleaved frequency channels, finds each channel's
strongest interferers with a Jacobi eigendecomposition (iterative 18-bit CORDIC,
shared 16-bit complex multiply-accumulate), and sends every integrated matrix
out with up to two interferer directions projected out. It is one flat block in
IHP SG13G2 with ten 256x64 SRAMs, built for 138.24 MHz (base revision) and to
be raised to 144 MHz by timing ECO on the routed base database.

![routed layout of run17 after its second repair round](doc/layout.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (size,
floorplan, clocking, sizes and margins), `interface.rst` (ports, registers,
resets), `arithmetic.rst` (number formats and the decomposition and
projection), `units.rst`, `integration.rst` and `design_review.rst`.

## Status

Nothing is signed off yet. The RTL is frozen with the outline given in
`doc/plan.rst` (Floorplan): core 2,709.60 x 1,360.80 um, die 2,729.76 x
1,383.48 um, 52.0% starting utilization. The floorplan (`runs/run11_floorplan.rst`)
keeps both SRAM columns 150 um off the core edges so that every channel opens
at both ends, holds the channels to 40% placement density, and puts `u_proj`
on the bank column and `u_eig` on the north edge. It routes without overflow
or violation.

The clock tree has a structure of its own (`doc/plan.rst`, Clock tree;
`runs/run13_clock_tree.rst`): clock gates at their registers and beside their
own tree's root, leaves for the registers inside the channels, SRAM taps
aimed at their own capture registers, and timing repaired on the global routes
with every net held to half its slew limit. The routed repair stage
(`make repair`, `eco/round.tcl`) then works in two rounds on sign-off's
extraction: it buffers pins still over a limit, moves registers clocked from
far away onto a leaf beside them, and puts a buffer beside each clock gate
that drives a long wire (`runs/run16_closure.rst`).

run17 is the committed flow from a clean build (run16's synthesis and
placement, the tree and everything after it rebuilt). Its first repair round
has had a whole sign-off run (variant `repair1`): SIGNOFF OPEN, 27 checks
passed, among them DRC (every deck), LVS, routing, antennas, clocks, port
skew, IR drop, power (150.42 mW), gate-level simulation and the mutants;
open are setup, -0.153 ns on 3 of 19,334 endpoints behind one weak select
register, and one SRAM data output 0.33 fF over its 64 fF limit, both in
`signoff/pending`. `runs/signoff.csv` is its record.The
second repair round (variant `repair`, which `make signoff` judges) brings
setup to -0.059 ns on 3 endpoints with hold -0.008 ns on 1, by `signoff run
--only`. Every open item is listed in `signoff/pending`. Runs are listed in
`runs/README.md`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained throughput (`bench_snapshot_cycles`) | 18 cycles a snapshot | 18.0 | bench-ci, `test=workload` |
| projector refresh (`bench_refresh_cycles`) | 276,480 cycles | 150,071 | bench-ci, `test=workload` |
| refresh at the shortest N with interferers (36) | two integrations, 82,944 cycles | 75,512, with 3 sweeps | bench `test=rank_one` |
| rotation, first pivot read to first rotated write | 100 cycles | 82 | `tests/unit/engine/run.sh` |
| projection of one dump under engine load | 10,368 cycles | 5,514 | `tests/unit/backend/run.sh` |
| raw dump at N = 1 | 288 cycles | 141 | `tests/unit/backend/run.sh` |
| line and branch coverage | 90% / 90% | 99.59% (1,952 of 1,960) / 98.67% (815 of 826) | bench-ci, run10 |
| mutants (all / control) | 85% / 70% | 93.3% (28 of 30) / 95% (19 of 20); the three survivors are proved to change no port | run14 whole run, `make formal` |
| no control output unknown after reset | - | pass, both resets asserted together and released in either order | `make four-state` |
| cells at synthesis (planned size about 68,000, LANES = 8) | 93,000 (1.5 x 62,000) | 67,930 without buffers and ties | CI |
| starting utilization and aspect | 52%, about 2:1 | 52.0%, 1.99 (core 2,709.60 x 1,360.80 um) | CI |
| routing overflow and wirelength at global route | 0 | 0, 6.53 m | run17 (run15: 0, 6.52 m) |
| setup and hold after the repair at global route (the resizer's estimate) | 0 | +0.002 ns, +0.050 ns | run17 |
| detailed-route violations and routing check | 0 | 0, pass | run17 repair1 whole run; run17 repair, `signoff --only routing` |
| antennas | 0 | pass | run17 repair1 whole run; run17 repair |
| setup, routed, slow corner, 7.23 ns | 0 | -0.153 ns, 3 endpoints, TNS -0.197 ns (second round: -0.059 ns, 3 endpoints) | run17 repair1 whole run; run17 repair, `signoff --only slack` |
| hold, routed, worst corner | 0 | pass (second round: -0.008 ns fast, 1 endpoint) | run17 repair1 whole run; run17 repair |
| clocks: tree, port skew, clock slew at typical (150 ps) | pass | pass | run17 repair1 whole run (run15: 250 ps on 2 pins) |
| slew and capacitance pins, slow | 0 | 0 and 1 (`u_bank3` `A_DOUT[47]`, 64.33 fF against 64 fF) | run17 repair1 whole run (run15 repaired: 1 and 15) |
| instances added or moved by the repair stage | - | 0.42% after round 1, 0.53% after round 2 | run17 repair1, repair |
| LVS | clean | clean | run17 repair1 whole run |
| DRC (kit deck, back end, front end, wells, latch-up) | clean | clean in run14's whole run; run17 repair1: back end, front end, wells and four more decks clean, the kit's full deck and latch-up not finished | run14 whole run; run17 repair1 whole run |
| gate-level bench, synthesized and final netlists | every run passes | 24 of 24 | run17 repair1 whole run |
| power on the bench workload, static IR drop | -, 3% a rail | 150.42 mW (the sum of the power check's list of instances); IR pass | run17 repair1 whole run |
| core_clk arrival spread, slow | 0.8 ns | 0.921 ns (2.113 to 3.033 ns; run16's base 1.016 ns) | run17 repair1, `make check-targets` |
| SRAM clock early against its capture register, slow | 0.5 to 1.0 ns | 0.587 to 0.940 ns, all ten within | run17 repair1, `make check-targets` |
| scan shift through every chain, final netlist | every chain | pass, 8 chains | run17 repair1, `make scan-shift` |
| four-state simulation | no control output unknown | pass | run17 repair1 own checks |
| ECO revision at 144 MHz: setup at 6.94 ns, hold, instances added or moved (at most 4%) | 0, 0, 4% | +0.026 ns, +0.033 ns, within 0.4%; all eight checks run pass; DRC, LVS and the whole ECO sign-off not run | eco15r2: two ECO rounds from run15's repaired base, `signoff --only` |

"bench-ci" is `make bench-ci` (`signoff run --only
lock,design,bench,mutants,coverage`) on the frozen RTL. run14 and earlier runs
are described in `runs/README.md`. run16 is `make final` from an empty build
folder at commit 463812d; run17 is run16's synthesis and placement with the
flow of commit 5956911 from the tree on, and its repair rounds are those of
this commit's `eco/round.tcl` (`make repair`, eight threads). The run17
repair1 whole run is `signoff run signoff/callington_cov.toml -j 15 -D
variant=repair1 --record`, run by hand on the first round because the second
round's database came later; the own checks ran on its netlist and database
with the parasitics that it extracted (`make -k own-checks`). `make signoff`
runs the same steps on the second round's variant. The ECO rows come from
trials on run15's repaired database before the setup margin and the gate
buffers were added to the round (`runs/run16_closure.rst`).

The planned size is corrected to about 68,000 cells (`doc/plan.rst`, Size).
LANES = 8 is the lowest lane count that keeps the 18-cycle frame (six lanes
give 24 cycles). The eight lanes take 30% of the area at synthesis, the
projection sequencer 19% and the shared multiply-accumulate 13%.

Open work, in order: the last 0.059 ns of setup behind the lanes' weak
`select_j` registers, which each round's own estimate puts 0.24 to 0.4 ns
above sign-off's; the pin over its capacitance limit by 0.35 fF, which the
round's own check on the same extraction does not list; 0.008 ns of hold
after the second round; the clock arrival spread (0.921 ns against 0.8 ns,
from lane 0's `sum_high_clk` tree to the corner-turn capture registers on
their channel leaves); the router's report of shorts that the written
wires do not hold, on which the round spends its retries; then one `make
signoff` from a clean checkout to SIGNOFF PASS, the ECO rounds from that base
and the ECO revision's whole sign-off, the hand-off views of both revisions
(`make handoff`, tried on run12's base) and the release.

Known weaknesses of the checks:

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
  interface specification does not say which run a snapshot taken during a
  command's crossing belongs to, so that case is not tested; a stop written
  while a marker is held, and a core reset in mid-traffic with a marker held,
  still trip the bench's rule.
- The four-state simulation asserts both resets together; a reset of one
  domain alone while the other runs is exercised only in the two-state bench.
- No SRAM pin has an antenna diode of its own. The macro's LEF gives
  ANTENNAGATEAREA and ANTENNAPARTIALMETALAREA on every input pin (A_DIN,
  A_ADDR, A_CLK and the rest), so the nets into the SRAMs are in the antenna
  check and repair like any other net.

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
| `make four-state` | Icarus simulation with the kit's cell and SRAM models: no control output unknown after reset |
| `make place`, `make cts`, `make route`, `make final` | the flow stages in `build/flow` |
| `make placed-timing` | setup at the slow corner on the placed database after a scratch repair, at 7.23 and 6.94 ns |
| `make signoff` | the flow to GDS, the parasitics that `signoff` extracts from it, the routed repair stage, `signoff run signoff/callington_cov.toml` on the repaired database in both modes and corners, the own checks on its netlist with the extracted parasitics, then the ECO rounds, `signoff run signoff/callington_cov_eco.toml` and the own checks on the ECO revision; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist (Verilator, cells from Liberty) |
| `make repair` | the routed repair stage in three rounds (`REPAIR_ROUNDS`): design repair to half the slew limit, setup (to a margin of 0.25 ns) and hold repair at 7.23 ns with the changed nets estimated per corner as the extraction scales them, buffers for pins over or within 2 fF of a limit, clock fixes, incremental routing, antenna repair and fill, and the round's own figures on its extraction by corner; round 1 (`make repair1`, variant `repair1`) on the parasitics that `signoff` extracted from the base, rounds 2 and 3 (`repair2`, `repair3`) on those that it extracts from the round before; the last is copied to the variant `repair` |
| `make eco` | the ECO rounds at 6.94444 ns (`ECO_ROUNDS`, default 2), each from the one before on `signoff`'s extraction of it, with the instances added or moved counted against the base (at most 4%) |
| `make handoff` | the hand-off views of both revisions under `build/handoff` (`doc/integration.rst`, Hand-off views); `make handoff-base` for the base alone |
| `make formal` | the proofs that the surviving mutants change no port of their unit (SymbiYosys, z3), each also run once on a mutation that must fail |
| `make check-targets` | the targets that `signoff` does not measure: utilization, the SRAM clock offset, clock skew and insertion delay at the port registers, clock slew at every corner |

The block is one flat level with no hierarchy to time flat, so its timing is
`signoff`'s slack check alone and there is no separate flat-timing step.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
