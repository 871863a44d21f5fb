Integration notes
=================

The beamformer chip carries sixteen ``callington_cov`` blocks, each fed by the
chip's data router through abutted pins on its north edge and configured over
the chip's AHB-Lite fabric from its west edge.

Hand-off views
--------------

``make handoff`` writes the views of two layouts: the base at 7.23379 ns
under ``build/handoff/base/`` and the ECO revision at 6.94444 ns under
``build/handoff/eco/``. ``make handoff-base`` (``-eco``) writes one alone. Each view
is written from the revision's final database (for the base, the one after
the routed repair stage) or copied from its sign-off run, and a revision whose database or sign-off parasitics are missing stops
the target. None of the views is kept in the repository. ``make handoff``
has not yet been run on the databases that main builds (run21); the last
views were made in the checkout of run20, from the databases and extraction
of that run; ``cov_valid``'s
clock-to-output in the base's models is 3.54 ns at the slow corner and
1.46 ns at the fast corner (at the least output load of the tables; release
1.1: 3.35 and 1.39 ns), which follows the later insertion delay.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - How it is made
   * - ``callington_cov.gds``
     - layout
     - the flow's final GDS, copied
   * - ``callington_cov.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, which obstructs Metal1 to
       TopMetal1 over the whole block
   * - ``callington_cov_slow_1p08V_125C.lib``,
       ``callington_cov_fast_1p32V_m40C.lib``
     - timing models
     - ``write_timing_model`` in a session of its own for each corner, with that
       corner's sign-off SPEF and the functional SDC without its driving cells
   * - ``callington_cov.v``
     - netlist
     - ``write_verilog`` without fill, decap and antenna cells
   * - ``callington_cov_power.v``
     - netlist with supplies
     - the same, with ``VDD`` and ``VSS`` connected
   * - ``callington_cov_slow_1p08V_125C.spef``,
       ``callington_cov_fast_1p32V_m40C.spef``
     - parasitics
     - sign-off's extraction, copied
   * - ``callington_cov_func.sdc``, ``callington_cov_shift.sdc``
     - constraints by mode
     - ``write_sdc`` after the mode's SDC is read with the clock tree built and
       the slow corner loaded
   * - ``callington_cov_pins.csv``
     - pin order
     - pin, direction, edge, centre in um and layer of every signal pin, read
       from the database and sorted along each edge (south to north on the west
       edge, west to east on the north edge)

Each timing model is written with only its own corner loaded. With both
corners in one session, the fast model of the base took the slow corner's
clock-to-output (2.82 ns against 1.24 ns at ``cov_valid``), which would hide
hold misses at the chip. The driving cells are removed from the functional SDC
first, because ``write_timing_model`` would count the clock port's driver into
every arc. The removal fails when it finds no ``set_driving_cell`` line, so
that a change of the SDC is noticed.

The clock-to-output arcs are the late paths of each corner without the SDC's
5% derate, so the chip's own derate applies to them. They include the block's insertion delay of
``core_clk`` and ``hclk``, which the models also give as minimum and maximum
clock tree paths. The chip must time the models with propagated clocks,
because an ideal clock takes that delay off every output arc. The chip's flat
timing must read each corner's SPEF with the matching netlist.

Revisions and spare cells
-------------------------

The block is delivered as the base and the ECO revision. Neither carries
spare cells, and no metal-fix revision is built: the spare sets and the
metal-fix stage (:doc:`plan`, Spare cells) are outside the flow that main
builds and run at commit c56173b. Both revisions read IDENT as 0x434F_0100.

The block is delivered without metal fill. Sign-off judges the kit's density
rules only on a filled chip, so fill and density are the chip's. The block's
own metal use, from its GDS, is given in the release record.

Pins
----

The snapshot and covariance pins are on the north edge in the router's fixed
order (see :doc:`plan`). Their pitch and positions are the block's own and come
from the LEF. AHB-Lite, clocks, resets and scan are on the west edge. Signal pins
are on Metal4 (north edge, 2.88 um pitch) and Metal3 (west edge, 2.52 um
pitch).

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``snap_*`` inputs
     - ``core_clk``
     - 2.8 ns
   * - ``snap_ready``, ``cov_*`` outputs
     - ``core_clk``
     - 3.2 ns
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 9 ns of 20 ns
   * - ``core_rst_n``
     - asynchronous
     - released through a synchronizer inside the block
   * - ``hresetn``
     - ``hclk``
     - asserted asynchronously and released synchronously to ``hclk``

These figures hold in both revisions, so the router's timing does not change
with the ECO.

Clocks and resets
-----------------

``core_clk`` and ``hclk`` are asynchronous and each must reach the block from a
driver no weaker than ``sg13g2_buf_8``. The block's own clock root is frozen with
the base revision, so its insertion delay (given with the views) is the same in
the ECO revision. The resets' minimum lengths and the overlap that they need at
power-up are the interface's rule (:doc:`interface`, Clocks and resets).

Insertion delays of the repaired base that main builds (run21, ``make
check-targets`` on sign-off's extraction, from the clock port to the
registers' clock pins):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, mean (least to most)
     - Fast corner, mean (least to most)
   * - ``core_clk``
     - 2.921 ns (2.737 to 3.407)
     - 1.210 ns (1.126 to 1.458)
   * - ``hclk``
     - 0.773 ns (0.751 to 0.805)
     - 0.321 ns (0.313 to 0.332)

The plan holds the mean at the slow corner to 3.0 ns and the spread to
0.8 ns; run20 had 3.075 ns (2.765 to 3.590), release 1.1 2.887 ns (2.673 to
3.411) and release 1.0 2.414 ns (2.140 to 3.031). The SRAM clock pins stand
0.637 to 0.846 ns before their own capture registers at the slow corner
(``u_ct0`` the least). The ECO revision may
resize clock buffers, so
its views carry its own figures.

Power
-----

The block's supply pins are the vertical TopMetal1 straps of ``VDD`` and
``VSS``. TopMetal2 is left empty for the chip's grid, which joins the straps
from above; the block keeps out of TopMetal2 entirely. The grid inside the
block is the Metal1 rails joined straight to TopMetal1 straps (2.2 um wide,
75.6 um pitch), and over each SRAM Metal5 straps across its Metal4 supply pins,
joined to TopMetal1.

Static drop of the repaired base that main builds in sign-off's IR check
(run21, the base's whole run), with every one of the 108 TopMetal1 pin
shapes of a net taken as an ideal supply: worst 1.81 mV, 0.15% of 1.2 V,
against 3% a rail (run20: 1.72 mV on ``VDD`` and 2.00 mV on ``VSS``).
The chip's own drop down to
those straps adds to it.

The base draws 126.85 mW on the bench workload at 138.24 MHz in the same run
(clock network 28.46 mW, registers 43.36 mW, SRAMs 34.59 mW, combinational
logic 20.44 mW, leakage 0.02 mW), from sign-off's power check on the typical
corner. The ECO revision draws 132.14 mW with the workload at 6.94444 ns
(clock network 29.64 mW), and its worst drop is 1.89 mV.

Test
----

Eight scan chains: ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 6 on
``core_clk`` and chain 7 on ``hclk``; chains 0 to 5 hold 1,302 registers each,
chain 6 1,297 and chain 7 111 (``make scan-shift`` on the repaired base's
netlist). In shift mode ``scan_mode`` is held at 1 and both clocks run at
25 MHz. ``scan_en`` switches between shift and capture within the shift port
budget, 0 to 10 ns after a rising edge of each clock, and sign-off times its
tree to every SCE pin in shift mode. The hold of the ``hclk``-timed copy of
``scan_en`` at ``core_clk`` registers is cut with the other paths between the
clocks, so ``scan_en`` must not change before ``core_clk``'s mean arrival at
the registers. In functional mode both must be 0.
The SRAMs are not in a chain, and their BIST ports are tied off inside the
block.

Known misses
------------

- The databases that main builds (run21) meet 7.23379 ns by 0.293 ns (base)
  and 6.94444 ns by 0.103 ns (ECO revision) at the slow corner, and hold by
  0.023 ns at the fast corner, so the chip's own derate on the block's paths
  has little room at 144 MHz. Their port skew is 0.486 ns at the slow
  corner against sign-off's 0.5 ns.
- The SRAMs are black boxes to DRC and LVS (the kit's macro), and their BIST
  inputs are tied inactive inside the block.
- The chip cannot test the SRAMs. Their BIST inputs are tied inactive, and
  no port or register reaches their inputs or reads their outputs directly,
  so a production memory test needs a change of ports or RTL: the BIST ports
  brought out to the chip's test controller, or a test mode that maps each
  SRAM's address, data and enables to ports. The SRAMs are only observed
  through their capture registers in scan.

