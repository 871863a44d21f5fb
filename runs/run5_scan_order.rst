run5 to run7: scan order, rebuffer chains and timing-driven placement
=====================================================================

The global routes of run3 and run4 were more than twice the placed
wirelength. Summing each net's pin box on run3's database after the tree gave
7.76 m, against 16.6 m of global route in run4. The scan hops alone (from each
scan flop's driver to its SCD pin) summed to 3.49 m over 9,067 hops, and 5,534
of them were longer than 200 um::

   2230.7 um  wire18917 -> u_cov_bank.u_bank3.rdata[63]
   1270.1 um  g_lane[5].u_lane.term_q[16] -> u_backend.u_projection.stage3[11]
   1263.9 um  u_backend.u_projection.stage1[10] -> g_lane[5].u_lane.term_q[11]

The stitch script orders each domain in a snake over 30 um bands. It sorted by
band and then by position along the band, and because Tcl's lsort is stable
the last sort became the major key, so every chain ran across the whole die in
x and jumped between bands at each step. With the band sorted last, the hops
of run5 sum to 0.195 m, and only 37 are longer than 200 um (where a band meets
an SRAM).

run5 repeated run3's flow from global placement with the corrected order. The
global route's total usage fell from 73.3% to 30.6%::

   Metal2          453243        187881           41.45%             1 /  5 / 3795
   Metal3          604440        338956           56.08%             6 /  1 / 1821
   Metal4          624044         77222           12.37%             1 /  5 / 6507
   Metal5          745582        137905           18.50%             7 /  1 / 598
   Total          2427309        741964           30.57%            15 / 12 / 12721
   [INFO GRT-0018] Total wirelength: 7074583 um

Setup after the tree was -1.294 ns. The worst path held 26 single-load
rebuffer cells in a row, 2.8 ns of delay that setup repair had strung on the
multiply-accumulate's adder and then failed to close. Chains of three or more
rebuffer cells are now removed after each repair, and the repair runs once
more (46 and then 66 cells in run6). That left -0.898 ns, on a path whose
adder stood 760 um from its register: the wirelength-driven placement had put
the shared multiply-accumulate into the free area north of the west column,
apart from the engine and the projection that use it. run7 placed with timing
weights instead, and met setup after the tree.

Most of the overflow that remains lies over the SRAMs, where no layer has
capacity. Nets between a channel and a pin behind the column (the staging
registers north of the west column and the corner-turn inputs, for example)
were routed straight across the macros, because the router did not search far
enough beyond their bounding boxes to find the way out through the mouth. Such
nets are now split by a buffer placed 80 um out from the mouth (709 buffers in
run7). A first try with the buffers 4 um from the mouth, on run5's placement,
made the overflow worse (20,860), because the corridor beside the column inside
each half's bounding box was a single routing cell wide.

.. list-table::
   :header-rows: 1

   * - Figure
     - run4
     - run5
     - run6
     - run7
   * - scan hops, summed (m)
     - 3.49 (run3)
     - 0.195
     - 0.195
     - 0.196
   * - setup WNS after the tree, slow (ns)
     - -0.811
     - -1.294
     - -0.898
     - +0.004
   * - setup TNS after the tree, slow (ns)
     - -11.9
     - -11.19
     - -5.78
     - 0.000
   * - hold WNS after the tree, fast (ns)
     - -0.090
     - -0.042
     - -0.042
     - -0.051
   * - utilization after the tree
     - 63.1%
     - 63.0%
     - 62.9%
     - 62.7%
   * - global route overflow
     - 81,607
     - 12,721
     - stopped in global route
     - 12,957 (before repair)
   * - global route wirelength (m)
     - 16.6
     - 7.07
     - -
     - 7.99

run6 was stopped in global routing once run7's tree showed met setup. Not run
for run5 and run6: detailed routing and sign-off.

run7's first global route ended with 12,957 overflow (Metal2 2,921, Metal3
4,247, Metal4 4,283, Metal5 1,506) over 7.99 m, 39.3% of the resources used::

   Total          2154771        846975           39.31%            18 / 13 / 12957
   [INFO GRT-0018] Total wirelength: 7991157 um
   Took 1172 seconds: global_route ... -congestion_iterations 30 ... -allow_congestion

so the mouth buffers did not lower the overflow against run5 (12,721), and it
still lies over the SRAM bodies: a macro leaves no capacity on Metal2 to
Metal4, Metal4 above it is taken by its supply pins, and much of Metal5 by the supply
straps of its macro grid. The stock repair at global route then ran for over an
hour through repeated incremental routes (repair_design alone took 411 s), and
run7 was ended there without a database. run8 takes run7's tree with that
repair left out (setup reads about 0.6 ns worse on global-route parasitics and
recovers once extracted), slew and capacitance repair in one incremental
route, and bounded detailed-route iterations.
