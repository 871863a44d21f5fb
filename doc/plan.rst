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
     - 2,147,000,320 < 2³¹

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
     - 149,490 (copy latency L = 2)
     - 276,480 at N = 120
   * - shortest N for six sweeps
     - 65 blocks
     -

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

The SRAM clock pins are clocked early by a planned offset of 0.5 to 1.0 ns.
This buys read time on the capture paths and gives ``A_DIN`` the 1.05 ns of hold
that the macro needs at the slow corner without hundreds of delay cells. The
output registers sit next to the covariance pins, because the output path has
only about 3.5 ns inside the block at 144 MHz (6.94 ns less 3.2 ns outside and
the uncertainty).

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
supply pins on Metal4. The SRAMs are placed in facing pairs, the upper one in R0
and the lower one in MX, so both pin edges face a shared channel that holds their
capture registers and drivers and opens toward the center of the block.

A pair's channel carries about 280 nets through its mouth: two 64-bit inputs,
two 64-bit outputs, addresses and controls. No signal can cross an SRAM, so these
nets leave on the horizontal layers Metal3 and Metal5, each with a 0.42 um pitch.
At 70% use of the tracks, 280 nets need 400 tracks, or 84 um of channel on two
layers. The Metal5 straps take part of one layer, so the channel is 100 um high.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west column, from the south edge
     - corner-turn pairs (``u_ct0``, ``u_ct1``) and (``u_ct2``, ``u_ct3``)
   * - north-west band
     - snapshot staging, AHB slave, crossings, reset synchronizers
   * - center
     - operand crossbar beside the corner-turn channel mouths, lanes 0 to 3
       facing the first bank pair, lanes 4 to 7 facing the second, bank control
       on the east side, engine and projection in the north-east part
   * - east column, from the south edge
     - bank pairs (``u_bank2``, ``u_bank3``) and (``u_bank0``, ``u_bank1``), then
       (``u_eig``, ``u_proj``)
   * - north-east band
     - output register and its handshake

A pair with its channel is 2 × 118.78 + 100 = 337.6 um high. The west column of
two pairs is about 700 um high and the east column of three pairs about
1,070 um, which leaves a band of about 100 um under the covariance pins. The
snapshot pins span the north edge above the west column and the covariance pins
lie above the north-east band, in the router's fixed order from west to east:
``snap_data[0]`` to ``snap_data[255]``, ``snap_chan[0]``, ``snap_chan[1]``,
``snap_frame``, ``snap_valid``, ``snap_ready``, then after a gap ``cov_ready``,
``cov_valid``, ``cov_chan[1:0]``, ``cov_index[7:0]``, ``cov_i[0]`` to ``cov_i[31]``
and ``cov_q[0]`` to ``cov_q[31]``. AHB, clock, reset and scan pins lie on the west
edge above the corner-turn column.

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
     - 3.2 ns outside, registers at the pins, port registers within 300 ps of
       the mean clock arrival
   * - crossbar, products, accumulators
     - one register stage each
   * - AHB-Lite
     - 9 ns in and out of 20 ns, uncertainty 0.6 ns

Setup closes at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% on-chip variation on cells and nets, 0.2 ns setup and 0.05 ns
hold uncertainty on ``core_clk``. The RTL is pipelined so that placed timing
closes at the ECO period of 6.94 ns, which the ECO cannot change, and the base
is signed off at 7.23 ns.
