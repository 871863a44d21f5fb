run13 to run15: clock tree, timing repair at global route, routed repair
========================================================================

run12's routed timing misses had three causes, read from its sign-off paths.
The worst hold path and the port skew came from one lane clock gate,
``g_lane[1].u_sum_high_gate``, placed 687 um from its registers. The library
has a single clock gate of the smallest drive, which drove 273 fF of wire to
the first buffer of its own tree at 1.7 ns of slew, so the branch arrived
1.3 ns late. The clock slew came from capture registers inside the SRAM
channels, hung on leaf buffers that the tree builder had pushed out of the
channels (``u_bank0.rdata[40]``, 879 um). The setup misses came from nets that
cross the SRAM columns: placement estimates take those wires straight, and the
flow repaired no timing once the routes were known.

All runs start from run12's placement (floorplan D) at eight threads unless
stated.

Clock tree trials
-----------------

The first trials built channel subtrees before the tree (a buffer at each
channel end, clusters of at most eight registers inside), judged after the
tree on placement estimates at the slow corner:

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - Register arrival min / mean / max (ns)
   * - run12
     - channels held free, no channel leaves
     - 2.29 / 2.69 / 3.05
   * - X1
     - gates at their registers, two-level channel subtrees before the tree
     - 2.87 / 3.28 / 3.75
   * - X2
     - as X1, one level (clusters only)
     - 2.74 / 3.43 / 3.90
   * - X3
     - as X2, macro clusters of at most 150 um
     - 2.90 / 3.54 / 3.97
   * - X6
     - gates at their registers, channel leaves after the tree
     - 2.40 / 2.66 / 3.28

With subtrees in place before the tree, the builder took each of their
buffers for a sink of its own, built two more levels under each, and balanced
the lot with up to twelve delay buffers at its root, which raised the
insertion delay by 0.6 to 0.9 ns. X4 and X5 were X6 with two faults in its
script (a channel-end buffer on the wrong end of the channel, and a second
one beside a moved leaf). The leaves were therefore added after the
tree (``flow/scripts/clock_channel_trees.tcl``): a leaf buffer whose registers
all lie in one channel moves to the channel end nearer its driver, and
registers more than 120 um from their driver get a buffer inside the channel.
Placement estimates did not show run12's routed problem (its spread was
0.76 ns estimated against 1.80 ns extracted), so the choice was judged on
extracted parasitics.

run13
-----

run13 is X6 through the whole flow, with a buffer at each scan input port and
setup and hold repair on the global routes. At global route the block had no
overflow (6.53 m) and setup -0.094 ns, hold +0.058 ns slow and +0.042 ns fast
(run12: -1.501, -0.240, -0.145 ns), and -0.384 ns at 6.94 ns (run12: -1.790).
Sign-off of routing, antennas, slack, clocks and electrical on its routed
database gave setup -0.972 ns and hold -0.663 ns, with clock slew on 2 pins
(247 ps, run12: 47 pins) but port skew still at 1.229 ns:
``g_lane[0].u_sum_high_gate`` now stood at its registers' centre, which fell
on the bank column, while the tree builder put the root of its tree on the
far side of ``u_bank3``::

   g_lane\[0\].u_lane.u_sum_high_gate.u_cell(sg13g2_slgcp_1)@2180,575 a=2.877 s=1.611
   clkbuf_0_g_lane\[0\].u_lane.sum_high_clk(sg13g2_buf_16)@2180,839 a=3.485 s=0.122

run14
-----

run14 adds one step after the tree: every clock gate moves beside the root
buffers of its own tree (``flow/scripts/clock_gate_roots.tcl``). The rest is
as run13.

.. list-table::
   :header-rows: 1

   * - Figure
     - run12
     - run13
     - run14
   * - setup after the tree, slow, 7.23 ns (6.94 ns)
     - +0.079 (-0.210)
     - +0.079 (-0.210)
     - +0.079 (-0.210)
   * - setup at global route, slow, 7.23 ns (6.94 ns)
     - -1.501 (-1.790)
     - -0.094 (-0.384)
     - -0.022 (-0.312)
   * - hold at global route, slow / fast
     - -0.240 / -0.145
     - +0.058 / +0.042
     - +0.058 / -0.001
   * - overflow, wirelength at global route
     - 0, 6.51 m
     - 0, 6.53 m
     - 0, 6.52 m
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
   * - antenna nets after routing
     - 0
     - 3
     - 0
   * - setup, extracted, slow
     - -2.101 (46 endpoints)
     - -0.972 (50)
     - -1.381 (55)
   * - hold, extracted, worst corner
     - -0.938
     - -0.663
     - -0.027 (17 endpoints, fast)
   * - port skew, core_clk, slow
     - 1.294
     - 1.229
     - pass
   * - clock slew, typical
     - 315 ps on 47 pins
     - 247 ps on 2 pins
     - 251 ps on 2 pins
   * - slew / capacitance pins, slow
     - 62 / 41
     - 49 / 33
     - 52 / 36

The setup figures after the tree are the same in all three runs because the
worst path there is an input path whose budget does not depend on the tree.
The extracted figures of run13 and run14 come from ``signoff run --only
parasitics,slack,clocks,electrical,antenna,routing`` on the flow's final
database (variant base).

The two pins over the clock slew limit in run14 are registers east of the
bank column, ``g_bank[3].write_high_i[6]`` among them, on a net whose driver
the tree builder placed on the column's west side (1,763 um against 2,584 um).

Routed repair
-------------

The remaining setup misses of run14 are nets across the columns whose
extracted capacitance exceeds the global-route estimate. On the worst path,
``dump_return_sram[0]`` to ``dump_q[31]``, a nand2 and an a22oi drive 205 and
215 fF at 1.9 and 2.8 ns of slew, which the global routes had estimated at
150 and 122 fF. Over all nets longer than 400 um, the extracted wire
capacitance at the typical corner is 1.16 to 1.28 times the global-route
estimate in sum, and 1.55 to 1.94 times at the 90th percentile, so a uniform
correction of the wire model would not reach the tail.

The routed repair stage (``make repair``, ``eco/round.tcl``) reads the
extracted parasitics, estimates the nets that it changes from global routes
(those stored with the database, not a fresh route, as ``run16_closure.rst``
found), and holds every net to half of its slew limit and 80% of its capacitance
limit. On run14 this buffered 332 nets and resized 260 cells, and setup repair
then closed the estimate from -0.805 ns to +0.012 ns with hold at +0.050 ns.
Its detailed route was clean, but after the antenna diodes one net,
``_107041_``, went straight over ``u_bank3`` on Metal4 between the macro's
supply stripes, and stayed in 36 to 128 shorts through every retry::

   violation type: Short
           srcs: net:_107041_ net:VSS
           bbox = (2276.0600, 417.3800) - (2277.2200, 417.7000) on Layer Metal4

The macro's abstract obstructs Metal2 to Metal4 shape by shape, so the router
saw room between the stripes. Holding Metal2 to Metal5 back from the global
routes over the SRAMs did not change the result; closing each SRAM body
beyond 12 um from its pin edge to the router on Metal2 to Metal4, for the
round's detailed routes only, did.

run15 and its repair
--------------------

run15 is run14's tree with every net held to half its slew limit and 80% of
its capacitance limit in the repair at global route (346 slew and 8
capacitance repairs there, 291 buffers). The repair stage then ran on it with
the SRAM bodies closed.

.. list-table::
   :header-rows: 1

   * - Figure
     - run14
     - run15
     - run15, repaired
   * - setup at global route, slow, 7.23 ns (6.94 ns)
     - -0.022 (-0.312)
     - -0.013 (-0.303)
     - -
   * - setup, extracted, slow
     - -1.381 (55 endpoints)
     - -0.562 (33)
     - -0.063 (2, TNS -0.095)
   * - hold, extracted, worst corner
     - -0.027 (17, fast)
     - -0.065 (4, slow)
     - -0.020 (1, fast; ``scan_in[1]``)
   * - antenna nets
     - 0
     - 1
     - 0
   * - routing
     - pass
     - pass
     - pass
   * - clock slew, typical
     - 251 ps on 2 pins
     - 250 ps on 2 pins
     - 250 ps on 2 pins
   * - slew / capacitance pins, slow
     - 52 / 36
     - 5 / 18
     - 1 / 15
   * - instances added or moved by the repair
     - -
     - -
     - 0.44% (342 added, 56 of them diodes; 189 resized)

The extracted figures come from ``signoff run --only
parasitics,slack,clocks,electrical,antenna,routing`` on each database. The
capacitance misses left are mostly SRAM data outputs (``u_bank3`` ``A_DOUT[38]``
at 96.7 fF against 64 fF), whose capture registers stand away from the
pins, and the two clock pins are registers east of the bank column on a leaf
whose driver the tree builder placed on the column's west side.

First ECO round at 144 MHz
--------------------------

One ECO round (``make eco ECO_ROUNDS=1``) ran at 6.94444 ns from run15's
routed base database before its repair stage, with that database's sign-off
parasitics, because the repaired database's stored routes stopped the
resizer (RSZ-0074, a net with an antenna diode whose global route reached 6
of its pins). The round started from -0.851 ns (TNS -32.7 ns) on the
extracted parasitics and ended at +0.002 ns on its own nominal extraction.
``signoff run signoff/callington_cov_eco.toml -D start=base --only
parasitics,slack,clocks,electrical,antenna,routing,frozen,equiv`` then gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, slow, 6.94 ns
     - -0.377 ns, 26 endpoints, TNS -4.34 ns (``g_lane[5].select_j[2]`` to
       ``op_x_j[81]``)
   * - hold
     - -0.021 ns, 1 endpoint at the fast corner (``scan_in[1]``)
   * - equivalence with the frozen netlist, frozen logic, pins and outline
     - pass
   * - routing, antennas
     - pass
   * - clock slew, slew and capacitance
     - as run15 after its repair stage (2, 1 and 15 pins)
   * - instances added or moved
     - 0.45% of the base (346 added, 59 of them diodes; 62 moved; 200
       resized)

DRC, LVS and the rest of the ECO revision's sign-off were not run.
