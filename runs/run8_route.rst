run8 to run10: the route to GDS
===============================

run8: the incremental route stops on overflow
---------------------------------------------

run8 took run7's tree into global routing with the stock setup and hold repair
at global route left out (SKIP_INCREMENTAL_REPAIR) and detailed routing bounded
to 12 iterations. The first route kept run7's figures, 12,957 overflow over
7.99 m, since it was allowed to end with overflow. The stage then stopped at
its next incremental route::

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

global_route sets the allowance for overflow and the number of congestion
iterations anew at each call, from its own arguments, and the stock stage
passes neither to its incremental routes. The pre-route hook now wraps the
command for this stage: while GLOBAL_ROUTE_ARGS allow overflow, each
-end_incremental call keeps the allowance, with 5 iterations.

run9: channel interiors kept free of cells
------------------------------------------

In run7, 549 nets carried 11,000 of the 12,957 overflow, all on routing cells
over the SRAMs, where no layer has capacity. Most joined a cell deep in an east
channel to one north or south of the column: the east channels were 54 to 63%
full of logic of the lanes, the bank controller and the projection, besides
the capture registers that the plan puts there. run9 placed hard blockages over
each channel's interior, leaving four rows along each pin edge. The logic went
instead to the band north of the east column and to the column's mouths. The
placer's own estimate already showed it (GPL-0042, 22% of its tiles
overflowed; the cells were inflated by 11.1% against 6.3%). After the tree,
setup was -1.018 ns (TNS -3.59 ns) against run7's +0.004 ns, and the global
route stood at 58,318 overflow at its fifteenth iteration, against 10,206 for
run7's tree at the same iteration (run8), most of it in the north-east::

   overflow by 300 um square, x from 0 (left) to 2,700 um, y from 1,200 um (top)
   run7's tree (run8)
          0     0     0   0   0   0    0     0     0    0
          0     0     0   0   0   0  625  1158  1241  119
        468   390   253   0   0   0 1044   229     0    0
   run9
          0     0     0   0   0   5 2403  7339  5400  482
          0     0     0   0   0   1 5885  6452  4181  386
        447   436   165   0   0   0 4494  4048  1778  172

run9 was stopped in global routing and the blockages were taken out again.

Global route settings, tried on run9's tree
-------------------------------------------

Two global routes in a scratch session on run9's tree, with the same
arguments:

.. list-table::
   :header-rows: 1

   * - Layer adjustments (Metal2 to Metal5)
     - Mouth buffers
     - Overflow
     - Wirelength (m)
   * - 0.55, 0.45, 0.15, 0.15 (run9)
     - 767
     - 58,318 at the fifteenth iteration, stopped
     - -
   * - 0.3, 0.2, 0.1, 0.1
     - 767
     - 29,614
     - 11.45
   * - 0.3, 0.2, 0.1, 0.1
     - none
     - 17,217
     - 10.78

The buffers that run7 placed 80 um out from each channel mouth added 12,000
overflow, because their own nets were routed across the SRAMs as well. They
were taken out, and the lower adjustments kept.

run10: run7's tree with the new route settings
----------------------------------------------

run10 rebuilt run7's flow from the floorplan (the tree came out with run7's
figures: setup +0.004 ns, fast hold -0.051 ns, 90,628 cells) and routed it with
the lower adjustments and without mouth buffers::

   Metal2          509117        178889           35.14%             1 /  3 / 1930
   Metal3          704380        364753           51.78%             4 /  1 / 568
   Metal4          666632         61794            9.27%             1 /  2 / 2908
   Metal5          799523        130441           16.31%             7 /  0 / 173
   Total          2679652        735877           27.46%            13 /  6 / 5579
   [INFO GRT-0018] Total wirelength: 6926702 um

The overflow fell from 12,957 to 5,579 and the wirelength from 7.99 to 6.93 m.

The stock antenna repair at global route then found 324 violations, inserted
138 diodes and spent over 20 minutes in its second round without a line of
output, since each round reroutes the whole overflowed set. run10 was
restarted from the tree with that repair left out (SKIP_ANTENNA_REPAIR); the
antennas are repaired once after detailed routing, on the real wires.

Detailed routing of run10 with 12 iterations allowed (8 threads)::

   iteration    0       1       2      3      4      5      6      7      8      9     10
   violations 45,919  18,441  16,613  4,400  3,694  3,568  3,495  3,432  3,401  3,366  3,338
   minutes       11      8       8      5      3      6      3      2      6      9     21

The violations that remain lie where the global route left overflow, and the
later iterations, which search wider, grew slower without clearing them. The
run was stopped in the twelfth iteration, since the antenna round that follows
reruns every iteration. It was restarted from the global route with five
iterations and no antenna round, so that the first pass reaches GDS and a
whole sign-off run.

With routing ended after iteration 5, run10 reached GDS with 3,568 violations
(the router's own count), 5.38 m of wire and 614,034 vias::

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          0      0      0     76      0
   Metal Spacing       78      4    398      0     73
   Short               46     20   2721      0    152

Most are Metal4 shorts to the supply pins of the SRAMs, where the global route
had crossed the macros. The whole sign-off run on this database is recorded in
``runs/run10_signoff.rst``.
