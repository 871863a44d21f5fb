Design plan
===========

Callington-COV is one slice of the beamformer of a 16-element L-band phased-array
feed. It integrates the covariance matrix of four interleaved frequency channels,
finds each channel's strongest interferers by a Jacobi eigendecomposition, and
sends every integrated matrix out with up to two interferer directions projected
out. It is one flat block in IHP SG13G2, ``callington_cov``, built in two
revisions from one RTL:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - Period
     - Sample rate per channel
   * - base
     - 138.24 MHz
     - 7.23379 ns
     - 1.92 MS/s
   * - eco
     - 144 MHz
     - 6.94444 ns
     - 2.00 MS/s

The ECO revision is reached by timing ECO on the routed base database. RTL,
latencies and cycle counts are the same in both. :doc:`interface` gives what is
seen at the ports and registers, :doc:`arithmetic` the number formats of the
decomposition and the projection, :doc:`units` the unit partition, and
:doc:`integration` what chip integration needs.

Data flow
---------

A snapshot carries 16 complex elements of 8-bit I and Q. It is staged, written
whole into the corner-turn buffer, and read back 17 times, once for each entry
group of eight covariance entries. Eight correlator lanes each multiply one pair
of elements, x_i · conj(x_j), and accumulate that entry over the 16 snapshots of
a block. At the end of each group every lane adds its block sum into the
covariance bank with one read-add-write. After N blocks the bank holds the
channel's integrated matrix, which is read out and cleared into the projection
memory, projected if a projector is valid, and sent out entry by entry.

The corner turn is what makes the bank traffic affordable. A lane keeps one
entry in its accumulator for a whole block, so the bank sees one read-add-write
per entry per block instead of one per snapshot.

Schedule
--------

With LANES lanes a snapshot costs ⌈136 / LANES⌉ read slots and one write slot.
The block uses LANES = 8, so a fixed frame of 18 cycles holds 17 read slots and
one write slot, and the block takes one snapshot every 18 cycles. LANES = 6
would give a 24-cycle frame and miss the throughput target, which is why the
lane count was not lowered to trade cells. The cell count at LANES = 8 is
recorded in the README with the synthesis run that gave it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - frame (cycles per snapshot)
     - ⌈136 / 8⌉ + 1
     - 18
   * - snapshot rate at 138.24 MHz
     - 138.24 MHz / 18
     - 7.68 MS/s, 1.92 MS/s per channel
   * - one block of one channel
     - 16 snapshots × 18
     - 288 cycles
   * - one round of four channel blocks
     - 4 × 288
     - 1,152 cycles
   * - nominal integration (N = 120)
     - 120 × 1,152
     - 138,240 cycles, 1 ms at 138.24 MHz
   * - dump spacing between channels
     - ⌊N / 4⌋ × 1,152
     - 34,560 cycles at N = 120
   * - refresh limit (two integrations)
     - 2 × 138,240
     - 276,480 cycles
   * - shortest N with interferers
     - projection of one dump within ⌊N / 4⌋ × 1,152 cycles, at most 10,368
     - 36 blocks
   * - largest diagonal sum
     - 4,095 × 16 × 2 × 128²
     - 2,146,959,360 < 2³¹

The eigen engine's budgets, measured in its unit testbench
(``tests/unit/engine/run.sh``), are below. The sweep clamp that keeps a refresh
within two integrations at short N is given in :doc:`arithmetic`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - Limit
   * - first pivot read to first rotated write
     - 82
     - 100
   * - one rotation
     - 207
     -
   * - one sweep (120 rotations)
     - 24,840
     -
   * - six sweeps with copy and vector write, D(S) = 446 + L + 24,840 S
     - 149,488 (copy latency L = 2)
     - 276,480 at N = 120
   * - shortest N for six sweeps
     - 65 blocks
     -

Size
----

The planned size is corrected to about 68,000 cells. The frozen RTL
synthesizes flat to 67,920 standard cells, 9,220 of them
flops, and 985,461 um² at LANES = 8. These figures leave out the ten SRAMs,
the tie cells and the 74,564 buffers that ABC inserts and the floorplan removes
again. The first estimate was about 31,000 cells and 0.55 mm² of cells, so the
block has 2.2 times the planned cells and 1.8 times the planned area.

The table below splits the block by unit. It comes from a synthesis that keeps
every module and otherwise uses the flow's settings (the ihp-sg13g2 platform,
the ABC area script with the ECO period of 6.94 ns as its delay target, the
slow-corner library), run by ``python3 scripts/unit_size.py``. A unit includes
its wrappers, so the capture registers of an SRAM count with the unit that owns
it. ``cov_backend`` has no logic of its own, and the top holds the reset
synchronizers and the run-control copies.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um²)
     - Share of area
   * - ``ahb_regs``
     - 322
     - 68
     - 5,542
     - 0.5%
   * - ``cfg_sync``
     - 190
     - 85
     - 5,135
     - 0.5%
   * - ``snap_stage``
     - 667
     - 279
     - 19,371
     - 1.9%
   * - ``corner_turn``
     - 1,029
     - 415
     - 25,499
     - 2.5%
   * - ``operand_xbar``
     - 7,970
     - 334
     - 76,985
     - 7.6%
   * - ``corr_lane``, eight lanes
     - 21,994
     - 2,464
     - 309,866
     - 30.5%
   * - ``cov_bank``
     - 6,212
     - 1,148
     - 99,080
     - 9.8%
   * - ``jacobi_engine``
     - 5,539
     - 917
     - 85,170
     - 8.4%
   * - ``cordic``
     - 3,088
     - 287
     - 37,897
     - 3.7%
   * - ``cmac``
     - 11,995
     - 567
     - 130,008
     - 12.8%
   * - ``projection_seq``
     - 11,088
     - 2,280
     - 189,588
     - 18.7%
   * - ``cov_output``
     - 1,775
     - 379
     - 29,982
     - 3.0%
   * - top
     - 48
     - 40
     - 2,039
     - 0.2%
   * - total, hierarchy kept
     - 71,917
     - 9,263
     - 1,016,162
     -
   * - flat synthesis (the flow)
     - 67,920
     - 9,220
     - 985,461
     -
   * - first estimate
     - 31,000
     -
     - about 550,000
     -

The hierarchical total is 3,997 cells (5.9%) and 30,701 um² (3.1%) above the
flat synthesis, because no logic is shared or removed across a module port.
Each lane keeps its own valid pipeline and reset flag, which the flat netlist
merges into one set for all eight, and the ``sum_valid`` flags of lanes 1 to 7
stay although nothing reads them (42 of the 43 extra flops). ABC also maps each
module on its own, with the flow's input drive and output load on every port,
so the crossbar's select trees come out larger than in the flat netlist (7,970
cells against 6,529 there, counted by the registers that they feed). Every
other unit is within 9% of its flat count, so the shares above also describe
the flat netlist.

Multiply-accumulate and projection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three units take 62% of the area: the eight lanes, the shared
multiply-accumulate and the projection sequencer. Their gates were split by
the register that each gate's fan-out cone reaches, with a gate in several
cones shared out between them (the second table printed by the same script).

.. list-table::
   :header-rows: 1

   * - Unit
     - Part
     - Gates
     - Flops
   * - one lane (about 2,750 cells)
     - eight 8x5 and 8x4 partial products, registered
     - 1,376
     - 96
   * -
     - two four-operand 17-bit sums (``term_i``, ``term_q``)
     - 482
     - 34
   * -
     - 16-bit accumulator halves, carries and the held group sums
     - 577
     - 130
   * -
     - operand registers, valid pipeline, clock-gate enables
     - 11
     - 48
   * - ``cmac`` (11,995 cells)
     - four 16x17 products in carry-save form (``s2_*``)
     - 8,145
     - 266
   * -
     - real and imaginary sums of the products (``s3_*``)
     - 1,135
     - 70
   * -
     - 40-bit projection and 35-bit engine accumulators
     - 2,032
     - 150
   * -
     - operand select and registers, control
     - 116
     - 81
   * - ``projection_seq`` (11,088 cells)
     - operand path: four-entry operand queue, operand selects, hold, row
       and Gram registers, scaling of the raw entry
     - 3,296
     - 788
   * -
     - result path: shift and clamp, split subtraction from the raw entry,
       saturation
     - 2,014
     - 390
   * -
     - raw, write and pending queues
     - 1,327
     - 471
   * -
     - slot generator, issue, credits and phase control
     - 956
     - 222
   * -
     - trace of the diagonal, output entry register, port multiplexers of
       ``u_proj``, boundary registers
     - 1,210
     - 409

In the lanes the multipliers take half the cells. Splitting each 8x8 product
into two nibble products costs little. In a separate synthesis of the product
and sum stages alone, four whole 8x8 products with their two sums map to
24,200 um² and the split form to 24,822 um² (buffers left out), the difference
being the 32 extra product flops. The accumulators and the held group sums
take a quarter of the lane, and flops are 39% of the lane area.

In ``cmac`` the four products take 70% of the cells. Each partial-product row
of ``carry_save_product`` is sign-extended to the full 35 bits, so the
compressor tree also adds the sign copies, and each product is registered as a
sum and a carry word. A 16x17 product built this way maps to 2,460 gates and
70 flops, against 2,037 gates and 35 flops for the built-in multiplier, whose
longest path is 52 cells instead of 27. The carry-save form therefore costs
about 1,700 gates and 130 flops for its halved depth.
The two accumulators per port are required by the shared use of the unit
(:doc:`units`, Inside the backend).

``projection_seq`` has no multiplier. Its cells are registers and the
multiplexers and adders around them: flops are 2,280 of its 11,088 cells and
59% of its area. The operand path and the queues exist to keep the shared
multiply-accumulate fed in the cycles that the engine leaves free, and the
result path replaces a rounding adder by the split subtraction.

Logic that does not serve the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading the RTL against the synthesized netlists found these items. The flat
synthesis that the flow uses already removes or merges the first two, so they
cost no cells in the block, and the RTL is left as frozen.

- ``corr_lane`` drives ``sum_valid`` in every lane, while ``cov_bank`` reads
  only lane 0's. The other seven flags and their gates are dead. The flat
  synthesis removes them.
- Every lane repeats the same valid pipeline (``operand_valid`` to
  ``high_valid``) and ``in_reset`` from the same ``op_valid``. The flat
  synthesis keeps one copy, which then drives the clock-gate enables of all
  eight lanes.
- The sign extension of the partial-product rows in ``cmac`` carries no
  information. A sign-extension constant in the constant row (Baugh-Wooley
  form) would give the same sum and carry modulo 2^35 with rows of 17 bits.
  The saving has not been measured. This is a cheaper form of the same
  function rather than logic without a function, so it is left to a later
  RTL revision.

The run-control copies at the top and the per-SRAM address copies in
``cov_bank`` duplicate registers on purpose and are kept from merging. They
are not counted here.

Memories
--------

All ten memories are RM_IHPSG13_1P_256x64_c2_bm_bist (256 words of 64 bits,
784.48 × 118.78 um) behind the wrapper ``sram_256x64``.

.. list-table::
   :header-rows: 1

   * - Instances
     - Contents
     - Words used
   * - ``u_ct0`` to ``u_ct3``
     - corner turn, SRAM k holds elements 4k to 4k+3, address {channel, block slot, snapshot}
     - 256
   * - ``u_bank0`` to ``u_bank3``
     - covariance bank, lanes 2k and 2k+1 on SRAM k, 32-bit I and Q a word
     - 136
   * - ``u_eig``
     - working matrix A and eigenvectors V, two 16-bit complex entries a word
     - 256
   * - ``u_proj``
     - raw dumped matrix, four channels' projectors, projection scratch
     - up to 256

Clock-to-output of these SRAMs is about 5.2 ns at the slow corner, which leaves
1.7 ns of the 6.94 ns ECO period. Every SRAM output is therefore captured by a
register at the macro's pin edge with no logic in front of it, and logic uses
read data two cycles after the address.

Clocking
--------

Nearly all logic runs on ``core_clk``. The ``hclk`` domain (50 MHz, asynchronous)
holds only the AHB-Lite slave, its registers and its side of the crossings. The
configuration crosses as a command through a four-phase request and acknowledge
with the data held stable, and status returns the same way. Both resets are
asserted asynchronously and released through two-flop synchronizers, which are
bypassed in scan mode.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) sit on the eight lanes,
the eigen engine, the projection datapath and the AHB register groups. Their
test enable is ``scan_en``.

The SRAM clock pins are clocked early by a planned offset of 0.5 to 1.0 ns at
the slow corner, measured against the mean clock arrival at the SRAM's own
capture register.
This buys read time on the capture paths and gives ``A_DIN`` the 1.05 ns of hold
that the macro needs at the slow corner without hundreds of delay cells. The
output registers sit next to the covariance pins, because the output path has
only about 3.5 ns inside the block at 144 MHz (6.94 ns less 3.2 ns outside and
the uncertainty).

Clock tree
~~~~~~~~~~

The tree is built by the tree builder on a prepared netlist and then
finished by script. Its targets at every corner are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - ``core_clk`` arrival spread over all registers
     - at most 0.8 ns
     - sign-off holds the registers on port paths within 0.5 ns of the mean
       arrival (3% of the period or 500 ps in a block with macros), and
       0.1 ns on each side is left for the change from estimated to extracted
       wires
   * - ``core_clk`` mean insertion delay
     - at most 3.0 ns
     - with 5% variation on the clock paths, about 2 ns of branches that launch
       and capture do not share costs 0.2 ns of setup, as much as the setup
       uncertainty
   * - SRAM clock pin against its own capture registers
     - 0.5 to 1.0 ns early at the slow corner
     - read time and ``A_DIN`` hold (see above)
   * - clock-pin slew
     - at most 150 ps at the typical corner, and at most 120 ps at the slow
       corner on placement estimates for a buffer's load
     - sign-off limit, with room for extracted wires (below)

The clock network is the largest consumer of power that the implementation
controls. In release 1.0 every clock buffer was ``sg13g2_buf_16``, the one
buffer that the tree builder characterized: 2,248 of them, with 51.9 mW of the
150.5 mW on the bench workload and 7% of the cell area. Each level of the tree
now gets the smallest buffer that drives its load, from this table of the
slow-corner library (input slew 150 ps; delay and the worse of the rising and
falling output slew, in ns):

.. list-table::
   :header-rows: 1

   * - Load
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_16``
   * - 40 fF
     - 0.231, 0.090
     - 0.181, 0.056
     - 0.169, 0.041
   * - 100 fF
     - 0.307, 0.176
     - 0.215, 0.099
     - 0.186, 0.064
   * - 200 fF
     - 0.417, 0.330
     - 0.272, 0.172
     - 0.215, 0.100

At the slow corner the input capacitance is 3.5 fF for ``sg13g2_buf_4``,
8.0 fF for ``sg13g2_buf_8`` and 15.9 fF for ``sg13g2_buf_16``, and a
register's clock pin takes 2.7 fF. A leaf drives at most eight registers
within 60 um, the fanout limit of the library, which is about 22 fF of pins
and 20 fF of wire at 0.145 fF/um, so ``sg13g2_buf_4`` drives it with about
0.1 ns of slew. A branch buffer drives up to 200 um of wire, the spacing of
the tree's repeaters, and one to eight buffer inputs, 35 to 100 fF, which
needs ``sg13g2_buf_8``. Extraction has given up to twice the estimated
capacitance on long nets, so each buffer is sized, from the registers up to
the root, to the smallest of the three that meets 120 ps at the slow corner
on placement estimates: ``sg13g2_buf_4`` up to 60 fF, ``sg13g2_buf_8`` up to
128 fF, and ``sg13g2_buf_16`` above. A leaf starts from ``sg13g2_buf_4`` and
a buffer that drives buffers from ``sg13g2_buf_8``, so the trunk and the
buffers in front of long branches come out as ``sg13g2_buf_16``. A leaf of
``sg13g2_buf_4`` with twice its estimated wire still sees about 111 ps at the
typical corner. Nets that are too long for ``sg13g2_buf_16`` (branches of up
to 1.8 mm cross the SRAM columns) are left to the routed repair, which
buffers every pin over its slew limit. The tree builder gets the three
sizes, ``sg13g2_buf_16`` as its root and ``sg13g2_buf_4`` for its leaves, and
inserts no dummy loads. The buffers are sized once the tree is finished and
again after the SRAM taps are hung, with the taps and the balancing buffers
below kept at the sizes that set their delays.

The library has one clock gate, of the smallest drive, so a gate must stand
next to the first buffer of its own tree. Before the tree is built, every gate
is placed at the centre of its registers, or at the nearest point outside the
SRAMs and their channels where that centre falls on them. Once the tree is
built, each gate moves beside the root buffers of its own tree, which the tree
builder may have put on the far side of an SRAM column. The SRAM clock pins
are taken off the net and hung back afterwards on a buffer of their own, on the
branch whose arrival meets the planned offset.

While the tree is built, the channel interiors are hard blockages, so that no
branch point lands between two SRAMs and sends its wire round the column.
Registers inside a channel are then given their own leaves. A leaf buffer
whose registers all lie in one channel moves to the channel end nearer its
driver, and registers more than 120 um from their driver are grouped by
position, at most eight to a group and 60 um across, behind a buffer inside the
channel. These channel leaves hang on the net that drove the leaf they
replace where that net has room within the fanout limit, so channel registers
are no deeper in the tree than their neighbours, and a leaf left without
loads is removed. A clock net that still drives more than eight loads, before
or after this step, gets one more level, split by position.

The tree builder balances the tree behind each of the 45 ``core_clk`` clock
gates on its own, so the gated branches reached their registers up to 0.9 ns
apart on the candidate trees, while each branch held its own registers within
0.3 ns. A branch whose registers arrive more than 0.25 ns before the median
arrival of all ``core_clk`` registers at the slow corner therefore gets
buffers in series after its gate until its mean arrival is within 0.1 ns of
the median. Late branches are not sped up at the tree. On the trees that were built, the
latest branches stood about 0.35 ns after the median, which the 0.8 ns target
allows once the early ones are brought in. Delay is added only to whole branches in this way, never by a load
that serves no register, and hold is then repaired on what spread remains.

Placement estimates and extraction disagree branch by branch. On the first
release run of release 1.1, sign-off's extraction of the base before repair
put the projection datapath and engine gates 0.2 to 0.26 ns before the median
and the ungated tree 0.28 ns after it: a spread of 1.196 ns that the balancing
at the tree could not see, and after repair 1.374 ns with five port registers
0.525 ns after the mean. Each repair round therefore balances once more on the
extraction that it starts from (``eco/clock_balance.tcl``), ahead of its
timing repairs. First, the buffers next to the ungated tree's root
(``clkbuf_regs_0_core_clk``) are taken out of the single-load series ahead
of it until four remain. The tree builder puts six there (0.80 ns at the
slow corner), to match the gated branches as it saw them; on run20's base
before repair they held the ungated registers at a mean of 3.11 ns while the
three backend gates' 3,386 registers arrived at 2.47 to 2.53 ns, and padding
those gates toward the latest register took the mean insertion delay past
3.0 ns (``runs/run21_clock_targets.rst``). A later round finds four and
leaves them. Then every buffer on the clock path of a register within 0.25 ns
of the latest whose output slew exceeds 120 ps at the slow corner becomes
``sg13g2_buf_16``, and so does every clock buffer all of whose registers are
within 0.25 ns of the latest, such as the SRAM channel leaves whose wires run
around an SRAM. Registers on a clock net that also drives clock buffers
belong to no branch; where the earliest of them comes more than half a step
before the floor (0.60 ns before the latest register), they get a buffer of
their own, whose net is then a leaf. Then every clock gate, and every leaf
of the ungated tree, earliest first, gets ``sg13g2_buf_4`` in series at its
output: the whole number of steps of 0.13 ns nearest to the distance from
its earliest register to the floor, at most six in a round, and never so
many that its own latest register passes the latest one. Padding stops where
the mean insertion delay, counted at 0.13 ns a buffer, would pass 2.9 ns,
and the branch is reported. The padded branches are then timed again, and
one still more than half a step before the floor gets one more buffer where
it has room. The buffers in series drive the branch's whole net, so an SRAM
tap below a gate moves with its capture registers. Last, each SRAM clock pin
is set against its own capture registers, which are read after the branches
have been delayed. A pin that arrives more than 0.95 ns before them gets
``sg13g2_buf_4`` in series on its own tap net, toward the planned 0.75 ns. A
pin less than 0.55 ns before them comes earlier, up to three steps: a delay
buffer in series on its tap net is taken out, or where none is left, its tap
buffer moves up to the net that feeds the tap's own driver, if that driver
is a buffer and the net has room within the fanout limit. These steps read the timer's
latest arrival at the slow corner, while the targets above are judged on the
midway of the earliest and latest arrival. ECO rounds do not balance, so
their only changes to the tree are the gate buffers and register moves that
every round makes.

Tie cells
~~~~~~~~~

Every register of the library has a reset pin, so a register without a reset
has its ``RESET_B`` tied high (8,267 pins), and the SRAMs' BIST, bit-mask and
delay inputs are tied as well (1,964 pins).
The floorplan gives each tied pin a tie cell of its own, 10,243 cells and
74,000 um² in release 1.0. Once global placement has placed the loads, each
kind of tie cell is shared by up to eight loads, the library's fanout limit,
within a 40 um square: the loads are cut into strips 40 um high, and each
strip from west to east into groups of at most eight and 40 um. The cell
nearest a group's centre is kept and moved there, and the others are
removed. Ties that drive a port keep their own cell. On the candidate
placements this left 1,437 ``sg13g2_tiehi`` and 180 ``sg13g2_tielo`` for
10,234 loads, 62,600 um² less.

Spare cells
~~~~~~~~~~~

Spare cells are not in the flow that main builds: the base and ECO revision
are built with release 1.1's flow, and ``flow/scripts/spares.tcl`` and the
metal-fix stage (``eco/metal``) stay in the tree outside the build. They run
at commit c56173b, where global placement sources the script (run19). This
section gives their plan.

A base built with them carries spare gates, so that a functional fix found after its masks
are made can be built by reconnecting them on Metal1 to Metal3 and Via1 and
Via2 alone, five masks instead of every one. A spare set holds the gates that
a control fix usually needs: inverters, NAND and NOR for any two-input
function, AOI and OAI for a gated term, a multiplexer for a new selection, an
XOR for a changed polarity or compare, a buffer that can drive a long net, a
delay cell for a hold miss on a new path, and a free tie cell of each kind
for a new constant input. The shared tie cells are held to eight loads, so a
new constant needs a tie cell of its own nearby.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per set
     - Area per set (um²)
     - Leakage per set, typical (pW)
   * - ``sg13g2_inv_1``
     - 4
     - 21.8
     - 252
   * - ``sg13g2_nand2_1``
     - 2
     - 14.5
     - 162
   * - ``sg13g2_nor2_1``
     - 2
     - 14.5
     - 166
   * - ``sg13g2_a21oi_1``
     - 2
     - 18.1
     - 229
   * - ``sg13g2_o21ai_1``
     - 2
     - 18.1
     - 253
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
     - 246
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
     - 185
   * - ``sg13g2_buf_4``
     - 1
     - 14.5
     - 337
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 16.3
     - 400
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``, output open
     - 1 each
     - 14.5
     - 116
   * - ``sg13g2_tielo`` on the set's inputs
     - 4
     - 29.0
     - 231
   * - Set
     - 22
     - 194.1
     - 2,577

The mix was checked on the first fix that the spares carry (IDENT reads
0x434F_0101 and a CONFIG.SWEEPS write of 0 stores 6, :doc:`interface`).
Synthesis folds IDENT into the read multiplexer, so no tie cell serves it.
Bit 0 of the read data becomes the old next state OR a load of index 3, and
SWEEPS changes ``write_sweeps`` and the forwarding of ``hrdata[26:24]`` after a
CONFIG write. Mapped onto the spare types, the patch takes about 15 gates,
seven of them inverters and four OAI, which two sets hold.

The 31 inputs of a set are tied low by four tie cells of the set's own,
eight loads each at most, and every output is left open. The sets are placed
by a flow script after global placement (``flow/scripts/spares.tcl``). The
core is cut into tiles of 200 um, and every tile with at least 32 registers
gets one set at the centre of its registers. A tile with fewer registers
joins the nearest tile that has enough, so that no set serves a handful of
registers. A tile with at least 16 registers of the AHB-Lite slave, the
configuration crossing, the reset synchronizers or the run control gets a
second set at the centre of those registers, because fixes collect in
control logic. Registers in the SRAM channels' partial blockages are left
out, since the channels are kept for the SRAMs' capture and launch registers,
and a centre that falls in a channel or on an SRAM moves to the nearest
register. Detailed placement then legalizes the sets with everything else.

On the placement of release 1.1 the rule gives 68 sets (66 tiles, two with a
second set) and 13,202 um², 1.12% of the standard cells at global placement
and about 1.0% of the routed base, against a limit of 1.5% of the base's
standard-cell area. Before legalization, half of the registers outside the
channels lie within 87 um of a set, 95% within 153 um and every one within
293 um, Manhattan. At 300 um of Metal2 and Metal3 a new net costs well under
0.2 ns, which a control fix on ``hclk`` (20 ns) never misses and a fix on
``core_clk`` must be checked for.

Spare cells are named ``spare_SET_CELL_COPY`` (``spare_12_nand2_1_0``) and
their tie nets ``spare_SET_tie_INDEX``, so that a patch finds the free ones by
query: a free spare has every input on a spare tie net and no output net.
Cells and tie nets are ``dont_touch``, so that the resizer, the clock tree,
the repair rounds and the ECO rounds keep them as they are. Their supplies
are connected before ``dont_touch`` is set, because ``global_connect`` skips
such cells. The flow reports the inventory by type, area and reach
(``3_spares.rpt``), and the patch reports the free spares before and after.

Spares cost leakage only, about 0.18 uW at the typical corner for all 68
sets, since every input is held. Their area comes out of the margin under
the 1,300,000 um² budget.

No spare flip-flop is placed. A ``dont_touch`` flip-flop stops the tree
builder (ODB-0370), and a free one would be clocked, balanced and scanned as
a real register or left off the tree, where a fix could not use it without
a change to the tree that a metal fix cannot balance. A fix that needs a new
register therefore needs a base-layer change.

A metal fix synthesizes the patched RTL with the flow's own synthesis and
simulates both netlists on the same random values of ports, registers and
SRAM outputs (8,192 patterns). The registers, clock gates, SRAM inputs and
ports whose values differ have changed. At each changed register the old
next state is kept and combined with the difference, which is built from at
most three nets of the signed-off netlist near it and one gate
(``eco/metal/cones.py``). A register whose difference cannot be built so
takes the patched netlist's cone, cut at nets that the signed-off netlist
already has. The new gates are mapped onto the spare types alone and placed
on the nearest free spare of each type. Of several equal nets, the one with
the most buffer and delay stages from its source is taken, so that a new
path keeps the hold delay that the base needed, and a net with wiring on
Via3 or above is never taken, nor a spare whose pins lie under such wiring
or under a clock net. Only the changed nets, and the nets that run over the
used spares, are routed, on Metal2 and Metal3, in a scratch copy in which
every other net near them is held as special wiring, and their new wiring is
copied back into the database (``eco/metal/patch.py``). Sign-off's
equivalence check then proves the result against the patched RTL's
synthesis.

Budgets
~~~~~~~

Release 1.1 must reach 130 mW on the bench workload and 1,300,000 um² of
standard cells. Sized buffers and no dummy loads take the clock network from
51.9 mW to about 27 mW, and the base to about 126 mW, a margin of about
4 mW, and the ECO revision to about 131 mW against 136 mW. Buffers
(59,500 um²), dummy loads (5,900 um²) and tie cells (62,600 um²) take the area
to about 1,276,000 um², a margin of about 24,000 um². These are estimates from
release 1.0's per-instance power, and the hold and balancing buffers and the
routed repair spend from them.
The release run of release 1.1 measured 124.72 mW (clock network
26.51 mW) and 1,275,576 um² for the base, and 129.92 mW for the ECO
revision (clock network 27.62 mW).

Test
----

The block has full scan. Chains 0 to 6 hold ``core_clk`` registers and chain 7
the ``hclk`` registers, so no chain crosses domains and no chain ends on a
synchronizer's first stage. In shift mode ``scan_mode`` and ``scan_en`` are 1 and
both clocks run at 25 MHz. The SRAMs are not in a chain. Their BIST inputs are
tied inactive and their outputs are observed through the capture registers.

Floorplan
---------

The outline is a rectangle of about 2:1 whose area gives 52% starting
utilization, counted as (standard-cell area at synthesis + SRAM area) / core
area. The outline is fixed at RTL freeze.

The RTL is frozen. The synthesized standard-cell area of the frozen RTL is
985,461 um² without the buffers that ABC inserts, and the ten SRAMs take
931,805 um², so the frozen outline is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 2,709.60 x 1,360.80 um (360 rows of 3.78 um, 5,645 sites of 0.48 um)
   * - die
     - 2,729.76 x 1,383.48 um (10.08 um and 11.34 um margins for the pins)
   * - starting utilization
     - 52.0%
   * - aspect
     - 1.99

The flow takes the frozen cell area as a fixed figure, so the outline does not
move with later synthesis runs. A later RTL change needs a reason from a report,
a review finding or a failing test.

Each SRAM has all signal pins on one long edge (its south edge in R0) and its
supply pins on Metal4. No signal can cross an SRAM vertically, because Metal1 to
Metal4 are obstructed over the whole macro and only Metal5 passes over it,
horizontally. The floorplan therefore keeps every channel open at both ends,
holds each channel to the SRAMs' own capture and launch registers, and gives
every unit open area beside its SRAMs.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west column, 150 um from the west edge
     - corner-turn pairs (``u_ct0``, ``u_ct1``) and (``u_ct2``, ``u_ct3``)
   * - east column, 150 um from the east edge
     - bank pairs (``u_bank2``, ``u_bank3``) and (``u_bank0``, ``u_bank1``),
       then ``u_proj`` back to back on the upper pair with its pins north
   * - north edge, between the pin groups
     - ``u_eig`` with its pins south
   * - center, between the columns
     - operand crossbar and the eight lanes
   * - north band, above the columns
     - snapshot staging under the snapshot pins, AHB slave and crossings by the
       west pins, engine, projection, and the output register under the
       covariance pins

A pair places its lower SRAM in MX and its upper SRAM in R0, so both pin edges
face a shared channel of 100.46 um (rounded up to whole rows). A pair is
338.02 um high and the pairs of a column stand 351.54 um apart, so each column
is 689.56 um high and ends at y = 700.90 um. ``u_proj`` stands 13.52 um above
the bank column, and ``u_eig`` lies 2.18 um below the north edge of the core,
centered between the last snapshot pin and the first covariance pin.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lower-left corner (um)
     - Orientation
   * - ``u_ct0``, ``u_ct1``
     - (160.32, 11.34), (160.32, 230.58)
     - MX, R0
   * - ``u_ct2``, ``u_ct3``
     - (160.32, 362.88), (160.32, 582.12)
     - MX, R0
   * - ``u_bank2``, ``u_bank3``
     - (1785.12, 11.34), (1785.12, 230.58)
     - MX, R0
   * - ``u_bank0``, ``u_bank1``
     - (1785.12, 362.88), (1785.12, 582.12)
     - MX, R0
   * - ``u_proj``
     - (1785.12, 714.42)
     - MX
   * - ``u_eig``
     - (1105.44, 1251.18)
     - R0

Routing resources
~~~~~~~~~~~~~~~~~

A channel carries about 280 nets: two 64-bit inputs, two 64-bit outputs, two
8-bit addresses and the controls (the write masks of these SRAMs are tied).
They leave on the horizontal layers Metal3 and Metal5, each with a 0.42 um
pitch, so a channel end of 100.46 um has 239 tracks a layer. After the global
router's adjustments (0.2 on Metal3, 0.1 on Metal5) about 400 tracks remain at
each end, and with both ends open the nets split between them. The strips of
150 um beside each column carry the nets that pass the column vertically on
Metal2 and Metal4 (0.48 um pitch), about 310 tracks a layer, or about 500
after the adjustments (0.3 and 0.1).

A channel is held to 40% placement density by a partial blockage of
764.32 x 92.90 um, which leaves about 28,400 um² for cells in each channel. The
capture and launch registers of a pair take about 18,000 um² (about 270 scan
flops), and the rest is left for their buffers. Without the limit, the placer
filled the bank channels to 49 and 52% with lane and bank logic (candidate A
below; 54 to 63% in the first floorplan), and global route overflowed.

Open area and density
~~~~~~~~~~~~~~~~~~~~~

The table compares the open area of each region with the cell area placed in
it after the clock tree of candidate D below (``scripts/floorplan_regions.tcl``
on its ``4_cts.odb``). Cells named only by number take the unit of the
registers they connect to. Open area is the core outside the SRAMs, keep-outs
and back gaps included, so densities are lower bounds. The open regions hold
1,371,000 um² of cells in 2,734,000 um², or 50%.

.. list-table::
   :header-rows: 1

   * - Region
     - Open area (um²)
     - Cells after the tree (um²)
     - Density
     - Main units
   * - corner-turn channels
     - 157,600
     - 35,100
     - 22%
     - corner turn, crossbar
   * - bank channels
     - 136,500
     - 36,600
     - 27%
     - covariance bank
   * - center, below y = 833 um
     - 686,300
     - 397,600
     - 58%
     - lanes, crossbar, bank read-add-write
   * - above the corner-turn column, up to y = 833 um
     - 103,800
     - 65,400
     - 63%
     - lanes 2 and 3, crossbar
   * - north band, y = 833 to 1,251 um
     - 1,132,600
     - 669,000
     - 59%
     - engine, projection, AHB slave
   * - north edge beside ``u_eig``
     - 228,700
     - 70,100
     - 31%
     - snapshot staging, output register (52% under the covariance pins)
   * - strips beside the columns, below y = 833 um
     - 238,700
     - 90,600
     - 38%
     - corner turn, bank, lanes

Candidates
~~~~~~~~~~

Five macro placements were judged at global route on a placed database with
its clock tree, at four threads, with the frozen outline and pins
(``runs/run11_floorplan.rst``). The chosen one is D.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Columns
     - Channel limit
     - Overflow
     - Wirelength (m)
     - Setup, hold at global route (ns)
   * - A
     - on the core edges
     - none
     - 3,782
     - 6.64
     - not reported
   * - B
     - on the core edges
     - 40%
     - 72
     - 6.44
     - -0.725, -1.019
   * - C
     - corner turn on the edge, banks 150 um off
     - 40%
     - 63
     - 6.46
     - -1.501, -1.812
   * - D
     - both 150 um off the edges
     - 40%
     - 0
     - 6.44
     - -0.821, -0.197
   * - E
     - as C, corner-turn channel 130 um
     - 40%
     - stopped once D had routed
     - -
     - -

All five share ``u_proj`` on the bank column and ``u_eig`` on the north edge.
The overflow of B and C lay at the east end of the upper corner-turn channel,
where the snapshot staging data entered and the corner-turn read data left
through one opening. In C, tree branches that the tree builder moved into that
channel drove leaf buffers above the column, and their wires went round it
(hold -1.76 ns at the fast corner). With the corner-turn column off the edge
(D), both kinds of net use either end.

The snapshot pins span the north edge above the west column and the covariance
pins lie above the north-east band, in the router's fixed order from west to
east: ``snap_data[0]`` to ``snap_data[255]``, ``snap_chan[0]``,
``snap_chan[1]``, ``snap_frame``, ``snap_valid``, ``snap_ready``, then after a
gap ``cov_ready``, ``cov_valid``, ``cov_chan[1:0]``, ``cov_index[7:0]``,
``cov_i[0]`` to ``cov_i[31]`` and ``cov_q[0]`` to ``cov_q[31]``. AHB, clock,
reset and scan pins lie on the west edge. The pins were fixed with the outline
at RTL freeze. The snapshot pins run from x = 27.84 to 776.64 um and the
covariance pins from x = 2,219.04 to 2,435.04 um, both at a pitch of 2.88 um,
and the west pins from y = 909.30 to 1,163.82 um at 2.52 um.

Power grid
----------

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5
straps, and vertical TopMetal1 straps that carry the block's supply pins.
TopMetal2 stays empty for the chip. An SRAM's ``VDD!`` pins cover only the
38.8 um next to its pin edge and its ``VDDARRAY!`` pins the part beyond 45.5 um,
so the Metal5 straps over each macro are placed by query inside those two bands
for its orientation. The static drop limit is 3% per rail.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read
     - capture register at the pins, SRAM clock early by the planned offset
   * - CORDIC iteration
     - one cycle, about 4.5 ns of logic
   * - snapshot input
     - 2.8 ns outside, staging registers under the pins
   * - covariance output
     - 3.2 ns outside, registers at the pins, port registers within 0.5 ns
       of the mean clock arrival (sign-off's bound in a block with macros)
   * - crossbar, products, accumulators
     - one register stage each
   * - AHB-Lite
     - 9 ns in and out of 20 ns, uncertainty 0.6 ns

Setup closes at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% on-chip variation on cells and nets, 0.2 ns setup and 0.05 ns
hold uncertainty on ``core_clk``. The RTL is pipelined so that placed timing
closes at the ECO period of 6.94 ns, which the ECO cannot change, and the base
is signed off at 7.23 ns.
