Release 1.1: power and area of the release 1.0 base
===================================================

Release 1.1 must bring the base to at most 130 mW on the bench workload and
to at most 1,300,000 um² of standard cells on the frozen RTL. Release 1.0
signed it off at 150.48 mW and 1,403,609 um², so 20.48 mW and 103,609 um²
must go. This record splits both figures by cause on run17 after its three
repair rounds (variant ``repair``), with the per-instance power of the run17
repair3 whole run (typical corner, bench workload). The tables come from::

   python3 scripts/power_breakdown.py \
       build/flow/results/ihp-sg13g2/callington_cov/repair/6_final.odb \
       build/signoff/callington_cov \
       --before build/flow/results/ihp-sg13g2/callington_cov/base/6_final.v

The OpenROAD part (``scripts/power_breakdown.tcl``, two threads, 50 s) reads
the database with the whole run's typical Liberty, extraction, port loads and
activity. It walks both clock trees from their ports, gives every other cell
the register whose input its output reaches first, and follows every buffer
back to the root of its buffer tree. The Python part joins these tables with
the whole run's ``power/instances.tsv`` and ``report.json``. The netlist after
``--before`` is the flow's base before the repair rounds. The script stops
when a file or column is missing, a line does not parse, the two tables do
not name the same cells, a register's internal power differs from the whole
run's, or a clock buffer's switching power does not follow from the load and
activity of its net (0.5 C V² at 1.2 V times the toggle rate). Each of these
stops was seen once on a broken copy of the inputs.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Sign-off (mW)
   * - clock network
     - 2,734
     - 32.83
     - 19.07
     - 0.00
     - 51.91
     - 51.91
   * - registers
     - 9,220
     - 39.71
     - 3.93
     - 0.01
     - 43.64
     - 43.64
   * - SRAMs
     - 10
     - 34.41
     - 0.17
     - 0.00
     - 34.59
     - 34.59
   * - combinational
     - 79,992
     - 6.25
     - 14.08
     - 0.01
     - 20.34
     - 20.34
   * - leakage, all groups
     -
     -
     -
     - 0.02
     - 0.02
     - 0.02
   * - total
     - 91,956
     - 113.21
     - 37.25
     - 0.02
     - 150.48
     - 150.48

Every group equals the whole run's own figure. The clock walk finds the same
2,734 cells that sign-off counts as clock cells (a clock on an output pin):
2,209 buffers, 476 dummy loads and 49 clock gates. Switching power is charged
to the cell that drives the net, so the clock network's switching includes
the register clock pins and the clock wires, while a register's internal
power includes its own CLK pin. Counted that way the clock takes 81.20 mW,
54% of the block: 51.91 mW in the network and 29.29 mW in the register clock
pins. The workload's activity comes from a run without cell delays, so glitch
power is left out, as in sign-off.

Clock network
-------------

The ``core_clk`` tree has 2,175 buffers, all ``sg13g2_buf_16`` except the 14
``sg13g2_buf_8`` of the SRAM clock taps. A buffer's level below counts the
buffers from the port down to it, and a register's level is the number of
buffers on its clock path, so the registers of a row hang on the buffers of
that row. The registers sit 10 to 19 buffers from the port, 14.04 on
average. Load and wire are those of the nets that the row's buffers drive, on
the typical extraction. The wire length is the sum of the routed segments
without vias, about 0.4% below the router's ``report_wire_length``
(382.56 against 384.08 um on ``clknet_0_core_clk``).

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Behind a gate
     - Internal (mW)
     - Switching (mW)
     - Pin load (pF)
     - Wire (pF)
     - Wire (mm)
     - Registers
     - Gates
     - SRAMs
     - Dummy loads
   * - 1 to 6
     - 22 buf_16
     - 2
     - 0.42
     - 0.42
     - 0.59
     - 1.73
     - 9.40
     - 0
     - 3
     - 0
     - 0
   * - 7
     - 14 buf_16, 2 buf_8
     - 6
     - 0.23
     - 0.14
     - 0.31
     - 0.61
     - 3.37
     - 0
     - 5
     - 1
     - 0
   * - 8
     - 20 buf_16, 2 buf_8
     - 10
     - 0.31
     - 0.27
     - 0.64
     - 1.32
     - 7.51
     - 0
     - 6
     - 0
     - 0
   * - 9
     - 40 buf_16, 2 buf_8
     - 29
     - 0.48
     - 0.41
     - 1.84
     - 2.21
     - 11.92
     - 0
     - 5
     - 1
     - 0
   * - 10
     - 108 buf_16, 3 buf_8
     - 95
     - 1.05
     - 0.82
     - 6.56
     - 5.56
     - 31.75
     - 96
     - 4
     - 3
     - 21
   * - 11
     - 343 buf_16
     - 331
     - 1.84
     - 1.70
     - 12.37
     - 11.78
     - 67.34
     - 1,885
     - 6
     - 0
     - 40
   * - 12
     - 377 buf_16
     - 363
     - 4.14
     - 2.05
     - 9.37
     - 9.61
     - 57.76
     - 2,258
     - 6
     - 0
     - 80
   * - 13
     - 130 buf_16, 5 buf_8
     - 118
     - 1.84
     - 0.83
     - 2.62
     - 2.90
     - 17.00
     - 490
     - 7
     - 5
     - 29
   * - 14
     - 66 buf_16
     - 49
     - 1.08
     - 1.21
     - 4.56
     - 2.27
     - 13.34
     - 80
     - 3
     - 0
     - 2
   * - 15
     - 251 buf_16
     - 187
     - 4.49
     - 2.11
     - 5.72
     - 5.80
     - 34.00
     - 910
     - 0
     - 0
     - 104
   * - 16
     - 156 buf_16
     - 28
     - 2.89
     - 3.44
     - 9.20
     - 8.44
     - 51.13
     - 129
     - 0
     - 0
     - 24
   * - 17
     - 490 buf_16
     - 0
     - 9.84
     - 4.94
     - 12.29
     - 12.52
     - 71.74
     - 2,801
     - 0
     - 0
     - 169
   * - 18
     - 140 buf_16
     - 0
     - 2.79
     - 0.55
     - 1.40
     - 1.37
     - 8.10
     - 447
     - 0
     - 0
     - 0
   * - 19
     - 4 buf_16
     - 0
     - 0.08
     - 0.02
     - 0.04
     - 0.04
     - 0.25
     - 13
     - 0
     - 0
     - 0
   * - total
     - 2,175
     - 1,218
     - 31.48
     - 18.93
     - 68.27
     - 66.30
     - 385.25
     - 9,109
     - 45
     - 10
     - 469

The port net itself adds 0.02 pF of pins, 0.13 pF and 0.81 mm of wire. Of the
134.71 pF that the tree switches, 49.3% is wire, 27.9% (37.58 pF) is the
input of the tree's own buffers, 20.1% (27.13 pF) is register clock pins and
2.5% (3.30 pF) is dummy loads. The 1,531 leaf buffers, all ``sg13g2_buf_16``,
clock 5.95 registers each on average and at most 8, and drive about 20 fF of
pins and 21 fF of wire each. The leaves alone take 21.03 mW of internal and
8.15 mW of switching power, and their 26.54 pF of inputs cost the buffers
above them 3.63 mW more. 124 buffers drive one buffer and nothing else.

Below ``wire30903``, a long-wire buffer that the clock tree stage put on the
port net, the tree forks in two. One branch runs through
``delaybuf_50_core_clk`` to ``delaybuf_52_core_clk`` and
``clkbuf_regs_0_core_clk`` into the tree of the ungated registers, the other
from ``clkbuf_0_core_clk`` to the clock gates, their own trees and the SRAM
taps.

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers
     - Gates
     - Dummy loads
     - Registers
     - Register levels
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - ``delaybuf_50_core_clk``, ungated
     - 882
     - 0
     - 191
     - 3,278 and 5 SRAMs
     - 16 to 19
     - 18.62
     - 10.67
     - 29.29
   * - ``clkbuf_0_core_clk``, gated
     - 1,292
     - 45
     - 278
     - 5,831 and 5 SRAMs
     - 10 to 16
     - 14.08
     - 8.31
     - 22.39

``wire30903`` itself takes 0.06 mW. The 3,278 ungated registers cost more
tree power than the 5,831 gated ones, because their clock runs in every
cycle and their branch is deeper. The 957 buffers with no gate above them
take 30.80 mW, the 45 ``core_clk`` gates 0.26 mW, the 1,218 buffers behind
the gates 19.61 mW and the 469 ``core_clk`` dummy loads 1.07 mW. The
``hclk`` tree (34 buffers, 4 gates, 7 dummy loads) takes 0.16 mW.

The buffers by the step that placed them (both clocks):

.. list-table::
   :header-rows: 1

   * - Role (names)
     - Buffers
     - Levels
     - Internal (mW)
     - Switching (mW)
     - Load (pF)
     - Wire (mm)
   * - tree buffers (``clkbuf_*``)
     - 1,037 buf_16
     - 1 to 16
     - 15.21
     - 11.49
     - 81.72
     - 233.34
   * - tree leaves (``clkbuf_leaf_*``)
     - 934 buf_16
     - 5 to 17
     - 11.95
     - 6.02
     - 45.47
     - 128.68
   * - channel leaves (``clkbuf_channel_*``)
     - 155 buf_16
     - 12 to 19
     - 3.03
     - 0.61
     - 3.12
     - 9.13
   * - tree delay buffers (``delaybuf_*``)
     - 56 buf_16
     - 1 to 14
     - 1.09
     - 0.59
     - 3.00
     - 10.67
   * - SRAM clock buffers and delays (``sram_clock_*``)
     - 14 buf_8
     - 7 to 13
     - 0.13
     - 0.02
     - 0.09
     - 0.13
   * - gate buffers (``gate_buffer*``, repair rounds)
     - 8 buf_16
     - 7 to 10
     - 0.08
     - 0.07
     - 0.68
     - 3.12
   * - splits (``clkbuf_split_*``)
     - 4 buf_16
     - 11
     - 0.08
     - 0.14
     - 0.69
     - 0.89
   * - long-wire buffer on the port net (``wire30903``)
     - 1 buf_16
     - 1
     - 0.02
     - 0.04
     - 0.20
     - 0.99

The dummy loads are the tree builder's ``clkload*`` cells, each with an input
on a clock net and an output that drives nothing. No other clock cell has an
unloaded output.

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Input load (pF)
     - Own internal (mW)
     - Switching in their drivers (mW)
     - Area (um²)
   * - ``sg13g2_buf_16``
     - 52
     - 0.901
     - 0.54
     - 0.09
     - 2,359
   * - ``sg13g2_buf_8``
     - 34
     - 0.296
     - 0.30
     - 0.05
     - 802
   * - ``sg13g2_inv_1``
     - 255
     - 0.744
     - 0.10
     - 0.14
     - 1,388
   * - ``sg13g2_inv_2``, ``inv_4``, ``inv_8``
     - 135
     - 1.379
     - 0.14
     - 0.23
     - 1,365
   * - total
     - 476
     - 3.321
     - 1.07
     - 0.52
     - 5,913

The 49 ``sg13g2_slgcp_1`` clock gates take 0.17 mW internal and 0.10 mW
switching. The ``core_clk`` gates sit at levels 5 to 14.

Registers
---------

A register is gated when a clock gate lies on its clock path.

.. list-table::
   :header-rows: 1

   * - Registers
     - Cells
     - Clock toggles (M/s)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - CLK pin internal (mW)
     - Share
   * - ``core_clk``, gated
     - 5,831
     - 125.3
     - 20.09
     - 1.97
     - 22.07
     - 12.67
     - 57.4%
   * - ``core_clk``, ungated
     - 3,278
     - 276.5
     - 19.51
     - 1.96
     - 21.47
     - 16.51
     - 76.9%
   * - ``hclk``, gated
     - 64
     - 0.0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     -
   * - ``hclk``, ungated
     - 47
     - 100.0
     - 0.10
     - 0.00
     - 0.10
     - 0.10
     - 99.4%
   * - total
     - 9,220
     -
     - 39.71
     - 3.93
     - 43.64
     - 29.29
     - 67.1%

The power table holds one figure a cell, so the CLK pin's share was measured
in the OpenROAD session. Every pin of every register except CLK is set to no
toggles with its duty kept, and the internal power that remains is the clock
pin's own. Before the change the session gives every register exactly the
internal power of the whole run. The timer charges 0.016 to 0.022 pJ to a
CLK pin per transition, 1.5 to 2 times the 0.0105 pJ of the pin's
unconditional Liberty group and of the conditional groups that hold with
SCE low. These values fit the timer adding the unconditional group to the
conditional ones weighted by their duty. The same count stands in the sign-off figure, so release 1.1
is judged by it. The CLK pin's energy is flat in slew (0.0105 to 0.0107 pJ
from 0.02 to 0.33 ns in the typical Liberty), so slower leaves would not
raise it.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - SRAM
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Clock level
   * - ``u_corner_turn.u_ct0``
     - 6.70
     - 0.03
     - 6.72
     - 13
   * - ``u_corner_turn.u_ct1``
     - 6.70
     - 0.04
     - 6.74
     - 13
   * - ``u_corner_turn.u_ct2``
     - 6.70
     - 0.03
     - 6.73
     - 10
   * - ``u_corner_turn.u_ct3``
     - 6.70
     - 0.04
     - 6.73
     - 10
   * - ``u_cov_bank.u_bank0``
     - 1.68
     - 0.01
     - 1.69
     - 13
   * - ``u_cov_bank.u_bank1``
     - 1.67
     - 0.01
     - 1.68
     - 13
   * - ``u_cov_bank.u_bank2``
     - 1.68
     - 0.01
     - 1.68
     - 10
   * - ``u_cov_bank.u_bank3``
     - 1.67
     - 0.01
     - 1.68
     - 13
   * - ``u_backend.u_engine.u_eig``
     - 0.83
     - 0.00
     - 0.84
     - 7
   * - ``u_backend.u_projection.u_proj``
     - 0.10
     - 0.00
     - 0.10
     - 9
   * - total
     - 34.41
     - 0.17
     - 34.59
     -

The four corner-turn SRAMs take 26.92 mW. SRAM power is the macro model's
internal power at the activity of its pins, and none of the changes below
alters that activity.

Combinational logic by unit
---------------------------

Each cell that is neither a register, an SRAM nor a clock cell is given to
the register, SRAM, clock gate or output port whose input its output reaches
first. The search runs backward, breadth first, from all those inputs at once
and leaves out clock pins, so a cell shared by several cones goes to the
nearest one. The unit is then read from the register's name, with the
instance names of the units' table (Units and internal interfaces).
Inserted cells are those with a name of their own rather than synthesis's
(buffers, hold cells and ties). The last two columns give the unit's
registers for comparison.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Inserted
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Registers
     - Registers (mW)
   * - ``corr_lane``, eight lanes
     - 22,336
     - 4,357
     - 4.33
     - 7.11
     - 11.43
     - 2,422
     - 17.29
   * - ``operand_xbar``
     - 8,026
     - 1,831
     - 0.92
     - 4.40
     - 5.32
     - 334
     - 2.77
   * - ``cmac``
     - 13,347
     - 1,451
     - 0.48
     - 1.22
     - 1.70
     - 566
     - 1.56
   * - ``cov_bank``
     - 7,651
     - 3,071
     - 0.24
     - 0.70
     - 0.95
     - 1,148
     - 6.36
   * - ``corner_turn``
     - 2,604
     - 2,013
     - 0.10
     - 0.30
     - 0.40
     - 415
     - 4.64
   * - ``jacobi_engine``
     - 6,016
     - 1,775
     - 0.06
     - 0.18
     - 0.25
     - 917
     - 2.40
   * - ``snap_stage``
     - 1,151
     - 808
     - 0.07
     - 0.05
     - 0.12
     - 279
     - 1.39
   * - ``cordic``
     - 3,115
     - 527
     - 0.03
     - 0.06
     - 0.08
     - 287
     - 0.72
   * - ``projection_seq``
     - 12,486
     - 3,958
     - 0.03
     - 0.04
     - 0.06
     - 2,280
     - 3.90
   * - ``cov_output``
     - 1,964
     - 596
     - 0.00
     - 0.00
     - 0.00
     - 379
     - 2.20
   * - ``cfg_sync``, ``ahb_regs``, top, output ports
     - 1,050
     - 699
     - 0.00
     - 0.01
     - 0.01
     - 193
     - 0.42
   * - not placed
     - 246
     - 246
     - 0.00
     - 0.00
     - 0.00
     - 0
     - 0.00
   * - total
     - 79,992
     - 21,332
     - 6.25
     - 14.08
     - 20.34
     - 9,220
     - 43.64

The rule could not place 246 cells: the 244 antenna diodes, which have no
output, and two buffers whose outputs are unconnected (``fanout33159`` on
``scan_en`` and ``fanout33367`` on ``u_cov_bank.g_bank[1].operand_i[15]``).
The lanes and the crossbar take 16.75 mW, 82% of the combinational power.
The projection sequencer and the engine are nearly idle in the workload,
which projects one dump.

Standard-cell area by cause
---------------------------

The area is the master's outline, without fillers and decaps. The last
column counts cells whose names are not in the base netlist before the repair
rounds. Netlists leave out antenna diodes, so none of them is compared. A
further 249 cells of that netlist carry another master after the rounds.

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um²)
     - Share
     - New in the repair rounds
   * - registers (9,035 ``sg13g2_sdfrbpq_1``, 185 ``sg13g2_sdfrbpq_2``)
     - 9,220
     - 585,843
     - 41.7%
     - 0
   * - synthesized logic
     - 58,651
     - 532,679
     - 38.0%
     - 0
   * - tie cells, ``sg13g2_tiehi``
     - 8,824
     - 64,041
     - 4.6%
     - 0
   * - tie cells, ``sg13g2_tielo``
     - 1,419
     - 10,299
     - 0.7%
     - 0
   * - clock tree buffers (``clkbuf_*``), buf_16
     - 1,037
     - 47,038
     - 3.4%
     - 0
   * - clock tree leaves (``clkbuf_leaf_*``), buf_16
     - 934
     - 42,366
     - 3.0%
     - 0
   * - channel leaves (``clkbuf_channel_*``), buf_16
     - 155
     - 7,031
     - 0.5%
     - 0
   * - clock tree delay buffers (``delaybuf_*``), buf_16
     - 56
     - 2,540
     - 0.2%
     - 0
   * - gate buffers (``gate_buffer*``), buf_16
     - 8
     - 363
     - 0.0%
     - 8
   * - SRAM clock buffers and delays (``sram_clock_*``), buf_8
     - 14
     - 330
     - 0.0%
     - 0
   * - clock splits (``clkbuf_split_*``) and ``wire30903``, buf_16
     - 5
     - 227
     - 0.0%
     - 0
   * - dummy loads (``clkload*``): 52 buf_16, 34 buf_8, 390 inverters
     - 476
     - 5,913
     - 0.4%
     - 0
   * - clock gates
     - 49
     - 1,511
     - 0.1%
     - 0
   * - hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 1,910
     - 31,190
     - 2.2%
     - 142
   * - timing-driven placement repair (``place*``)
     - 6,217
     - 47,523
     - 3.4%
     - 0
   * - repair_design ``fanout*``
     - 1,753
     - 12,781
     - 0.9%
     - 13
   * - repair_design ``wire*``
     - 476
     - 6,552
     - 0.5%
     - 193
   * - repair_design ``load_slew*``, ``max_cap*``
     - 41
     - 501
     - 0.0%
     - 14
   * - repair_timing ``rebuffer*``
     - 30
     - 301
     - 0.0%
     - 2
   * - limit buffers of the repair rounds (``eco_limit*``)
     - 17
     - 247
     - 0.0%
     - 17
   * - port buffers (``input*``, ``output*``)
     - 394
     - 2,859
     - 0.2%
     - 0
   * - scan port and scan-out buffers
     - 16
     - 147
     - 0.0%
     - 0
   * - antenna diodes
     - 244
     - 1,328
     - 0.1%
     -
   * - standard cells (sign-off: 1,403,609)
     - 91,946
     - 1,403,609
     - 100%
     -
   * - SRAMs, not counted above
     - 10
     - 931,805
     -
     - 0

The 2,209 clock buffers take 99,895 um² (7.1%), and the 8,944 buffers
outside the clock trees take 70,910 um² (5.1%). There is one tie cell for each
pin that it holds:

.. list-table::
   :header-rows: 1

   * - Pin held
     - Tie
     - Pins
   * - ``RESET_B`` of the registers without reset
     - tiehi
     - 8,267
   * - SRAM BIST inputs (``A_BIST_*``)
     - tielo
     - 1,410
   * - SRAM ``A_BM``
     - tiehi
     - 544
   * - SRAM ``A_DLY``
     - tiehi
     - 10
   * - constant output ports
     - tielo
     - 9
   * - register ``D``
     - tiehi
     - 3

The sg13g2_buf_1 cells
----------------------

Each of the 7,612 ``sg13g2_buf_1`` is followed back through buffers and
delay cells to the net that a port, register or gate drives. A root counts as
a reset when most of its far loads are ``RESET_B`` pins.

.. list-table::
   :header-rows: 1

   * - Root
     - Root nets
     - buf_1
     - Area (um²)
     - Power (mW)
     - Inserted as
   * - ``scan_en`` port (9,220 SCE pins, 49 gate SCE pins, 24 gates)
     - 1
     - 1,637
     - 11,881
     - 0.00
     - ``fanout*`` 1,634, ``place*`` 2, ``input*`` 1
   * - core reset after its synchronizer (``_225366_``, 926 RESET_B pins)
     - 1
     - 147
     - 1,067
     - 0.00
     - ``place*``
   * - reset ports (``hresetn`` 4, ``core_rst_n`` 1)
     - 2
     - 5
     - 36
     - 0.00
     - ``place*`` 3, ``input*`` 2
   * - other input ports (``snap_data`` 256, ``hwdata`` 17, 17 on 11 more)
     - 290
     - 290
     - 2,105
     - 0.01
     - ``input*``
   * - data nets, ``operand_xbar`` (587 from registers)
     - 273
     - 1,182
     - 8,578
     - 0.75
     - ``place*`` 1,179, ``fanout*`` 3
   * - data nets, ``projection_seq``
     - 341
     - 1,139
     - 8,266
     - 0.01
     - ``place*`` 1,111, others 28
   * - data nets, ``corr_lane``, eight lanes
     - 399
     - 748
     - 5,429
     - 1.71
     - ``place*`` 704, ``fanout*`` 43, one scan-out
   * - data nets, ``cmac``
     - 193
     - 619
     - 4,492
     - 0.35
     - ``place*`` 594, others 25
   * - data nets, ``jacobi_engine``
     - 126
     - 445
     - 3,230
     - 0.09
     - ``place*`` 435, ``fanout*`` 10
   * - data nets, ``cov_bank``
     - 110
     - 415
     - 3,012
     - 0.21
     - ``place*`` 393, others 22
   * - data nets, ``cov_output``
     - 87
     - 285
     - 2,068
     - 0.00
     - ``place*`` 210, ``output*`` 75
   * - data nets, ``snap_stage``
     - 200
     - 246
     - 1,785
     - 0.05
     - ``place*`` 243, others 3
   * - data nets, ``corner_turn``
     - 162
     - 218
     - 1,582
     - 0.73
     - ``place*`` 204, others 14
   * - data nets, ``cordic``
     - 64
     - 173
     - 1,256
     - 0.02
     - ``place*`` 167, others 6
   * - data nets, ``ahb_regs``, ``cfg_sync``, top, output ports
     - 42
     - 63
     - 456
     - 0.00
     - ``place*`` 31, ``output*`` 25, others 7
   * - total
     - 2,291
     - 7,612
     - 55,245
     - 3.93
     -

The largest data tree hangs on ``u_snap_stage.snap_ready`` (42 buf_1, 263
gate inputs). The crossbar's lane selects follow: 39 buf_1 on the net
``u_operand_xbar.g_lane[6].select_i[2]``, which reaches 223 gate inputs, and
28 to 38 on each of the next eight selects. ``scan_en`` stands
still in the functional workload, so its tree costs area only.

Fixes for release 1.1
---------------------

The figures below are estimates from the tables above and the typical
Liberty, at unchanged activity and slews. At an input slew of 0.097 ns and a
leaf's load of 41 fF a ``sg13g2_buf_16`` takes about 0.072 pJ of internal
energy per transition and has 17.05 fF of input, a ``sg13g2_buf_8`` 0.036 pJ
and 8.57 fF, a ``sg13g2_buf_4`` 0.018 pJ and 3.70 fF.

.. list-table::
   :header-rows: 1

   * - Change
     - Power (mW)
     - Area (um²)
   * - the 1,531 leaf buffers as ``sg13g2_buf_4`` (0.74 of their 21.03 mW internal, 0.78 of the 3.63 mW on their inputs)
     - -18.4
     - -47,200
   * - one tie cell for up to 16 nearby ``RESET_B`` pins, one tie of each kind a SRAM
     - 0.0
     - -70,400
   * - the other 630 ``sg13g2_buf_16`` of the ``core_clk`` tree as ``sg13g2_buf_8`` (half of 10.31 mW internal)
     - -5.2
     - -13,700
   * - no dummy loads
     - -1.6
     - -5,900
   * - total
     - -25.2
     - -137,200

The leaf buffers alone almost cover the power target (20.48 mW), and the tie
cells and leaves together cover the area target (103,609 um²). Neither target
is met by any one change. A ``sg13g2_buf_4`` drives a leaf's 41 fF well
inside its Liberty tables, but it is slower than the ``sg13g2_buf_16`` that
it replaces, by an amount that differs from leaf to leaf. The clock slew, the
arrival spread (0.891 ns at release 1.0) and the hold delay cells
(31,190 um²) must therefore be measured again after any of these changes, and
the dummy loads can only go if the branches stay balanced without them. The
ungated branch (29.29 mW for 3,278 registers at 16 to 19 levels) is where a
saved buffer counts in every cycle. Sharing ties changes only constant nets,
and the ``RESET_B`` pins of one tie must lie close enough to keep its wire
short. The ``scan_en`` tree (1,637 buf_1 and 22 larger buffers) could be
planned with fewer, larger buffers, which saves area only. These changes
leave the SRAMs, the register clock pins (29.29 mW) and the synthesized logic
as they are.

Not run
-------

None of the changes above was tried, and no flow, repair round or sign-off
run was started. Only the base was broken down. The ECO revision (156.74 mW
at 6.94444 ns, 0.03% of the base's instances changed) was not, and at the
same activity per cycle its dynamic power is the base's times 1.0417, so the
same changes should save about 4% more there. Power is at the typical corner
only, as in sign-off. The assignment to units gives a shared cell to one
unit only. The clock-pin share rests on the timer's treatment of the CLK
pin's conditional groups described under Registers.
