run18: clock tree sized by load, shared tie cells
=================================================

The power and area breakdown of release 1.0 (``runs/release_1_1_breakdown.rst``)
put the clock network first: 51.9 mW of 150.5 mW, from 2,248
``sg13g2_buf_16`` whose leaves drive six registers each. The tie cells came
next in area, one cell for each of 10,234 tied pins. run18 changes both and
keeps the RTL, outline, pins, SRAM placement and power grid. The tree is
described in :doc:`../doc/plan` (Clock tree, Tie cells).

Candidate trees
---------------

The candidates were built from run17's placement (``ref``, X1, X2) or from the
placement with shared tie cells (T1 to T4), at four threads, and judged after
the tree and its timing repair on placement estimates. Spread and insertion
are ``scripts/check_targets.py`` at the slow corner, clock power is
``scripts/clock_power.tcl`` (typical corner, every input toggling at 0.1 a
cycle, so an estimate that is higher than the bench workload's figure), and
hold cells are those that the tree stage's repair inserted.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Tree
     - Spread (ns)
     - Insertion, mean (ns)
     - Clock power, estimate (mW)
     - Hold cells
   * - ref
     - run17: every buffer ``sg13g2_buf_16``, 476 dummy loads
     - 0.964
     - 2.66
     - 63.5
     - 1,280
   * - X1
     - three sizes to the tree builder, ``sg13g2_buf_4`` leaves, no dummy loads
     - 1.126
     - 2.77
     - 47.7
     - 1,327
   * - X2
     - as X1 with ``-balance_levels``
     - 1.126
     - 2.77
     - 47.7
     - 1,327
   * - T1
     - as X1, tie cells shared
     - 0.915
     - 2.77
     - 47.4
     - 1,248
   * - T2
     - T1, every clock buffer sized by its load, channel leaves beside the
       leaf they replace
     - 1.019
     - 2.84
     - 30.8
     - 1,326
   * - T4
     - T2, early gated branches brought to the median
     - 0.752
     - 2.83
     - 30.2
     - 1,258
   * - T7
     - T4, channel leaves on the parent only where it has room, sized again
       after the SRAM taps, branch wire counted 1.7 times
     - 0.677
     - 2.80
     - 31.7
     - 999

``-balance_levels`` changed nothing on this netlist. Smaller leaves alone (X1)
took a fifth of the clock power but widened the spread, because a leaf that
the channel script had moved to a channel end now drove two
``sg13g2_buf_16`` inputs and the wire along the channel through an
``sg13g2_buf_4`` (0.60 ns on ``clkbuf_leaf_496_core_clk_regs``). Sizing every
buffer by its load fixed such stages and halved the clock power again.

The spread of T2 was between branches, not within them. The registers of
each clock gate arrived within 0.03 to 0.32 ns of each other, but the gates'
means ran from 2.38 ns (lane 0's ``high`` and ``sum_high`` gates, three
buffers below their gate) to 3.18 ns. T4 adds buffers in series after the
eleven gates whose registers arrived more than 0.25 ns before the median (2.94
ns): 2 to 4 ``sg13g2_buf_4`` each, 34 in all. Its spread of 0.752 ns passes
the plan's target at this stage, and its SRAM offsets against their capture
registers (0.557 to 0.81 ns) stay within 0.5 to 1.0 ns. Hold cells did not
fall with the spread, so most of them serve paths whose hold is not set by the
tree, such as the scan chains and the SRAM inputs.

The first sizing measured each buffer's slew after replacing it, but the
timer drops the estimate of a net once a cell on it is replaced, and the
measured slews came out low. The sizing now takes each net's wire capacitance
before any change and adds the pin capacitance of its loads as they stand.
The first balancing run read every arrival with no wire on the nets whose
cells had just been resized, and so saw the median at 1.93 ns; the parasitics
are now estimated again before balancing.

Tie cells
---------

Sharing after global placement left 1,437 ``sg13g2_tiehi`` for 8,824 loads
and 180 ``sg13g2_tielo`` for 1,410, with nine ties of constant outputs kept
on their own. Groups of at most eight loads within a 40 um square were
chosen over a 30 um square (2,922 ``sg13g2_tiehi``) and a 60 um square
(1,191), since a larger square saves little area and lengthens the nets.

Routed
------

run18 is T4's flow from the floorplan to GDS at eight threads. Its global
route had no overflow (6.67 m of wire, against 6.53 m in run17), and the
repair at global route inserted 4 hold buffers where run17's had inserted 488.
``signoff run signoff/callington_cov.toml -D variant=base --only
parasitics,placement,power`` on run18's unrepaired database gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run17 after repair)
     - run18, before repair
   * - power on the bench workload
     - 150.48 mW
     - 122.87 mW
   * - of which clock network
     - 51.91 mW
     - 24.81 mW
   * - registers, SRAMs, combinational
     - 43.64, 34.59, 20.34 mW
     - 43.41, 34.60, 20.05 mW
   * - standard-cell area
     - 1,403,609 um²
     - 1,264,982 um²

Two faults of run18's tree showed on its extraction, and the flow was changed
before the release run. ``make check-targets`` with sign-off's parasitics gave
a spread of 1.343 ns (2.409 to 3.752 ns) and four SRAM offsets outside 0.5 to
1.0 ns. The late registers sat behind branch buffers that had been sized as
``sg13g2_buf_8`` on their placement estimate and drove up to 0.45 pF once
routed (``clkbuf_3_1_0_core_clk_regs``, 0.345 ns of slew, 0.32 ns a stage).
Across the tree, extraction gave a branch net 1.36 times its estimated wire at
the median and 1.65 times at the 90th percentile, and a leaf 1.13 and 1.34
times, so branch wire now counts 1.7 times in the sizing (T7). Two clock nets
also had 11 and 13 loads, over the fanout limit, because channel leaves had
been hung on parents without room.
