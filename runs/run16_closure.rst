run16 and run17: the committed flow from a clean build, repair in two rounds
===========================================================================

run16 is ``make final`` from an empty build folder on the flow of commit
463812d at eight threads; run17 is run16's synthesis and placement (the same
files: every stage up to ``3_5_place_dp`` has the same database checksum in
both) with the flow of commit 5956911 from the clock tree on. The routed
repair stage and the ECO rounds changed between them as described below.

run16
-----

run16 went through to GDS in 66 minutes (placement 5 minutes, tree 5, global
route 8, detailed route 42). Sign-off's extraction of its final database then
failed on one net::

   fail slow_1p08V_125C: 1 of 91780 loaded nets have no or partial parasitics
   (unrouted or open?): sram_clock_delay_u_cov_bank_u_bank2_u_macro_2

The SRAM tap script (``flow/scripts/sram_clock.tcl``) gave each series delay
buffer and the net that it drives the same name. The netlist writer puts both
into one Verilog scope, and the timer then took the net into ``u_bank2``'s
``A_CLK`` for unannotated (``report_parasitic_annotation``: one partially
unannotated driver). The nets are now named ``sram_clock_delayed_*``; run17
rebuilt the tree and everything after it.

At run16's base, the ten SRAM clocks stood 0.582 to 0.941 ns before their own
capture registers at the slow corner (plan: 0.5 to 1.0 ns; run14: u_bank2
and u_bank3 at 1.155 and 1.047 ns), so the tap change of commit 1b52f10 holds
after routing. The register arrivals spread from 2.117 ns (lane 0's
``sum_high_clk`` tree) to 3.132 ns (lane 5's ``high_clk`` tree).

run17
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - run17
   * - global route: overflow, wirelength
     - 0, 6.53 m
   * - global route: setup and hold after the repair there (the resizer's estimate)
     - +0.002 ns, +0.050 ns (26 setup and 488 hold endpoints repaired)
   * - detailed route: violations, wirelength
     - 0, 5.11 m
   * - extracted at the base, slow corner, 7.23 ns
     - setup -0.519 ns, TNS -7.28 ns; hold -0.065 ns slow, -0.027 ns fast
   * - time to GDS from the tree
     - 51 minutes (tree 4, global route 7, detailed route 36, final report 3)

The extracted figures are those that the first repair round reads at its start
(``6_eco_round.rpt``), from sign-off's extraction of the base.

Repair and ECO rounds
---------------------

The repair stage and the ECO rounds share ``eco/round.tcl``. Five faults of
the round were found on run15's and run17's databases and fixed:

- Stored routes. ``global_route`` routes no net that has wires: it loads the
  routes stored with the database ("Routed nets: 0"), so the round never
  planned the changed nets on a fresh global route, as run13's record says it
  did. The flow's own routes serve. A round's database carries routes that the
  resizer cannot follow: on run15's repaired database 17 nets missed a pin
  (EST-0026), and a second round stopped with RSZ-0074 on one net after
  another ("found route to 1 pins, expected 2"), including nets that the first
  round had not changed. A round from the flow's database now estimates the
  changed nets from the stored routes, routing again any net whose routes miss
  a pin, and holds as it is any net on which the resizer still stops; a round
  from a round's database estimates them from placement and reads the
  extraction of its start for every other net.
- Constraint order. The SDC takes each port's reference register from the
  clock arrivals that it finds when it is read. The round read it before the
  parasitics, sign-off after them; reading them first took run15's repaired
  start from -0.052 to -0.021 ns of fast hold, next to sign-off's -0.020 ns.
- Pins over a limit. The resizer judges a net that it repairs by its own
  estimate and left ``u_bank3``'s ``A_DOUT[38]`` alone (337 um to its capture
  register, 96.7 fF extracted against 64 fF) through two design repairs; it
  buffered it once its estimate came from placement. After the repairs, the
  timer's own check on the extracted parasitics names the pins still over a
  limit, and each gets a buffer beside it (``eco/limit_buffers.tcl``; 14 on
  run17, 4 in the first ECO trial below).
- Clocks. Two registers east of the bank column hung on branch buffers west of
  it, 971 and 881 um away, at 250 ps of clock slew; they now join a leaf of
  the same tree beside them (``eco/clock_sinks.tcl``). The clock gates of lanes
  4 to 7 stood 344 to 418 um from their trees' root buffers and drove those
  wires alone; each gets a ``sg13g2_buf_16`` beside it
  (``eco/gate_buffers.tcl``).
- Stuck nets. After its antenna diode, the router reported ``stage_data[167]``
  in 11 to 41 shorts on Metal4 over ``u_ct3`` through every retry of run16's
  and run17's first repair rounds. A net that the router leaves in violation
  now loses its stored route as well as its wires and is planned again (a
  trial on run16 took it round the column's east end into the channel), then
  routed. On run17's second round the report stayed the same while the
  written wires held no such shape (below).

Setup is repaired to a margin of 0.25 ns over the round's own estimate: at
the end of run15's repair round that estimate stood at +0.313 ns (nominal
extraction) against sign-off's -0.063 ns.

ECO trials on run15
-------------------

The ECO mechanics were tried at 6.94444 ns from run15's repaired database,
before the margin and the gate buffers were added, and judged by ``signoff run
signoff/callington_cov_eco.toml --only
parasitics,slack,clocks,electrical,antenna,routing,frozen,equiv``:

.. list-table::
   :header-rows: 1

   * - Round
     - Start, slow, 6.94 ns
     - Setup after, slow
     - Hold after
     - Added / resized / moved
     - Other checks
   * - 1 (placement estimate)
     - -0.353 ns
     - -0.079 ns, 3 endpoints (CORDIC)
     - +0.033 ns
     - 118 / 46 / 13 (0.14% of the base)
     - clocks, electrical, antennas, frozen, equivalence pass
   * - 2 (on sign-off's extraction of round 1)
     - -0.079 ns
     - +0.026 ns
     - +0.033 ns
     - (both rounds together within 0.4% of the base)
     - all eight pass

A second round on the final report's own extraction (one nominal corner)
started 0.2 ns above sign-off's slow corner and repaired 5 endpoints, so each
round after the first reads sign-off's extraction of the round before.

run17's repair
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - run17 base
     - round 1 (variant repair1)
     - round 2 (variant repair)
   * - start of the round, its own slow-corner figure
     - -
     - setup -0.519 ns, hold -0.065 / -0.027 ns
     - setup -0.245 ns, hold +0.062 / +0.012 ns
   * - end of the round, nominal extraction
     - -
     - setup +0.140 ns, hold +0.030 / +0.021 ns
     - setup +0.341 ns, hold +0.029 / -0.009 ns
   * - cells added (antenna diodes) / resized / moved
     - -
     - 323 (46) / 211 / 62, 0.42% of the base
     - 92 (20) more; both rounds 0.53% of the base
   * - buffers for pins over a limit, registers moved to a near leaf, gate buffers
     - -
     - 14, 2, 8
     - 0, 0, 0
   * - setup, sign-off, slow, 7.23 ns
     - -
     - -0.153 ns, 3 endpoints behind ``g_lane[5].select_j[2]``
     - -0.059 ns, 3 endpoints behind ``g_lane[3].select_j[2]``
   * - hold, sign-off, worst corner
     - -
     - pass
     - -0.008 ns fast, 1 endpoint (``stage_data[133]`` into ``u_ct2`` ``A_DIN[5]``)
   * - electrical, sign-off
     - -
     - 1 pin: ``u_bank3`` ``A_DOUT[47]`` 64.33 fF against 64 fF
     - the same pin at 64.35 fF
   * - clocks, routing, antennas, sign-off
     - -
     - pass
     - pass

Round 1's sign-off figures come from the whole run below, round 2's from
``signoff run --only parasitics,slack,clocks,electrical,antenna,routing`` on
its database. The worst setup path of round 1 runs from
``u_operand_xbar.g_lane[5].select_j[2]``, an ``sg13g2_sdfrbpq_1`` that drives
195 fF at 1.23 ns of slew, through a chain of nine buffers, eight of them
``sg13g2_buf_1``, into ``op_x_j[82]``; each round's own estimate of these
paths stood 0.24 to 0.4 ns above sign-off's, so neither round resized them
far enough. The pin ``A_DOUT[47]`` is 0.35 fF over its limit, and the
round's own check on the same extraction did not list it.

Round 2's router reported 11 shorts of ``stage_data[167]`` on Metal4 over
``u_ct3`` against the macro's supply stripes and the body obstructions that
exist only while a round routes, through every retry, including those from a
new global route (which took the net round the column's east end). The
database that the round wrote holds no shape of that net there (its DEF was
read), and sign-off's routing check on it passes. The first attempts of
run16's and run17's first round, which reported the same shorts, were stopped
before they wrote a database, so whether their wires held them was not read.

Whole run of round 1
--------------------

``signoff run signoff/callington_cov.toml -j 15 -D variant=repair1 --record``
(by hand: ``make signoff`` judges the second round's variant ``repair``), in
about 1 hour 40 minutes (its DRC check 6,066 s). ``runs/signoff.csv`` is its record.

- SIGNOFF OPEN: 27 checks passed; open slack (setup -0.153 ns on 3 endpoints,
  above; hold +0.012 ns) and electrical (``u_bank3`` ``A_DOUT[47]`` at
  64.33 fF against 64 fF), both in ``signoff/pending``; not applicable:
  frozen, rebuilt, levels, faults, record.
- pass: lock, design, size, structure, placement, bench, antenna, crossings,
  equiv, coverage, grid, macros, parasitics, corners, clocks, constrained,
  exceptions, sdc, mutants, routing, gatesim (24 of 24), power (150.42 mW),
  rtl, IR, LVS, DRC (density not checked), goals.

The project's own checks on its netlist and database, with the parasitics that it extracted:
scan shift through all eight chains passes, the four-state simulation passes,
and ``make check-targets`` fails on the arrival spread alone (0.921 ns against
0.8 ns at the slow corner, from 2.113 ns at lane 0's ``sum_high_clk`` tree to
3.033 ns at corner-turn capture registers on their channel leaves; run16's
base 1.016 ns before the gate buffers), with all ten SRAM offsets within
0.587 to 0.940 ns.

Next
----

- In a round, the timer reads ``A_DOUT[47]`` below its limit on the same
  extraction on which sign-off reads 64.33 fF, and a tighter SDC limit on the
  SRAM outputs did not make the round's check list it (a trial round, stopped).
- The ``select_j`` paths need a larger setup margin or their own sizing: a
  trial second round with a margin of 0.4 ns found 63 endpoints to repair (against
  21 at 0.25 ns) and was stopped in the router's retries on
  ``stage_data[167]``.
- The router's report of shorts that the written wires do not hold costs each
  round two retries and a new global route.
