Units and internal interfaces
=============================

The block is one flat level, ``callington_cov``. Its units connect as below.
All unit interfaces are synchronous to ``core_clk`` unless stated, and every
pulse lasts one cycle.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``callington_cov``
     - top
     - reset synchronizers, unit instances, scan ports
   * - ``ahb_regs``
     - ``u_ahb_regs``
     - AHB-Lite slave, CONTROL, CONFIG, STATUS, IDENT (``hclk``)
   * - ``cfg_sync``
     - ``u_cfg_sync``
     - command and status crossings, running configuration
   * - ``snap_stage``
     - ``u_snap_stage``
     - staging register, alignment, frame check, per-channel snapshot counts
   * - ``corner_turn``
     - ``u_corner_turn``
     - SRAMs ``u_ct0`` to ``u_ct3``, block rings, read sequencer and the 18-cycle frame
   * - ``operand_xbar``
     - ``u_operand_xbar``
     - element selects for every lane
   * - ``corr_lane``
     - ``g_lane[0..7].u_lane``
     - complex multiply and 32-bit accumulation
   * - ``cov_bank``
     - ``u_cov_bank``
     - SRAMs ``u_bank0`` to ``u_bank3``, read-add-write, block and integration counts, first-block flags, dump pass
   * - ``cov_backend``
     - ``u_backend``
     - eigen engine, projection sequencer and output, with SRAMs ``u_eig`` and ``u_proj``
   * - ``jacobi_engine``
     - ``u_engine``
     - cyclic complex Jacobi, ``u_eig``, trace scaling on copy, vector selection
   * - ``cordic``
     - ``u_cordic``
     - iterative 18-bit CORDIC, one iteration per cycle
   * - ``cmac``
     - ``u_cmac``
     - pipelined 16-bit complex multiply-accumulate with an engine port and a projection port
   * - ``projection_seq``
     - ``u_projection``
     - ``u_proj``, dump acceptance, raw or projected choice, R' = P R P
   * - ``cov_output``
     - ``u_output``
     - output register and handshake

SRAM access
-----------

Every SRAM sits behind ``sram_256x64``, whose read data comes from a capture
register loaded on every edge. A read issued in cycle t (address registered
into the macro at the end of t) is therefore usable by logic in cycle t + 2.

Running configuration
---------------------

``cfg_sync`` drives these to every ``core_clk`` unit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``run_restart``
     - 1
     - Pulse on every command (start, restart or stop); units discard their state,
       and ``snap_stage`` discards the snapshot in its staging register
   * - ``run_enable``
     - 1
     - The core runs; valid from the cycle of ``run_restart`` on
   * - ``run_length``
     - 12
     - N in blocks
   * - ``run_interferers``
     - 2
     - k, already 0 when LENGTH_LIMITED applies
   * - ``run_sweep_limit``
     - 3
     - SWEEPS limit, 1 to 6

The top gives each consuming unit its own registered copy of these signals,
all loaded on the same edge, so every unit sees a command one cycle after
``cfg_sync`` issues it and no single register drives the whole block.

Status back to ``cfg_sync``: ``stat_frame_error`` (sticky, from ``snap_stage``,
cleared by a start: ``run_restart`` with ``run_enable`` set),
``stat_projected[3:0]`` and ``stat_sweeps_run[2:0]`` (from ``cov_backend``;
1 after a core reset and loaded by a start alone).

Dump interface
--------------

``cov_bank`` hands each finished integration to ``cov_backend``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``dump_request``
     - bank to backend
     - Level: channel ``dump_channel`` has finished an integration and waits for its pass
   * - ``dump_channel[1:0]``
     - bank to backend
     - Held with ``dump_request``
   * - ``dump_grant``
     - backend to bank
     - Pulse: the raw area is free and no vector write for that channel runs; the pass starts
   * - ``dump_valid``
     - bank to backend
     - One entry this cycle; the backend takes every entry, with no back-pressure
   * - ``dump_index[7:0]``
     - bank to backend
     - Entry index, 0 to 135 in ascending order
   * - ``dump_i[31:0]``, ``dump_q[31:0]``
     - bank to backend
     - Entry value

``dump_grant`` is a registered pulse, and a grant that arrives in the same
cycle as ``run_restart`` still starts the pass. A granted pass always runs to its
last entry, even across a stop. A stop before the grant withdraws the request.
The pass pauses for 5 cycles in every group of 17 entries, so entries arrive
with gaps. From grant to last entry it takes at most 196 cycles, which fits the
288-cycle block at N = 1.

Each lane registers its operands on entry, so a lane's sum reaches the bank
one cycle after the crossbar output. ``dump_request`` and ``dump_channel`` come
from registers.

Lane l adds into bank SRAM ⌊l / 2⌋. At 8 lanes a channel's entries lie at bank
word 34c + 2g + (l mod 2) of each bank SRAM, for entry group g. The lane
accumulators and the bank's read-add-write add in 16-bit halves with the carry
registered, to keep 32-bit ripple chains out of one cycle.

Inside the backend
------------------

The projection sequencer owns the single port of ``u_proj``. Its word map is:
raw matrix at words 0 to 135 (index k at word k, I in bits 63:32 and Q in
bits 31:0), channel c's projector at words 136 + 16c to 151 + 16c, and
projection scratch from word 200.

Projection scratch word 200 + 16a + i holds element i of column a.

The engine reads the raw area through the sequencer (``copy_*``) while the
sequencer holds the raw area for it. ``copy_data_valid`` follows each
``copy_read`` after one fixed latency of at most 8 cycles (the sequencer gives
2). The engine reads the 16 diagonal entries first, then all 136 in order, at
most every other cycle. After a stop the engine sends no ``copy_done``, and the
sequencer releases the raw area on ``run_restart``.

The engine writes vectors through the sequencer (``vector_*``). The 16 words
come on consecutive cycles from 4 cycles after ``vector_grant``, straight from
``u_eig``'s capture register, and ``vector_done`` follows the last. The sequencer
grants a vector write for channel c only while no dump of channel c is between
the start of its pass and its last output entry, and grants no pass of channel c
while that write runs. A pass and a vector write requested in the same cycle
give way to the vector write. In practice passes of every channel wait during
any vector write (about 20 cycles) and while the engine holds the raw area for a
copy, and vector writes wait during any pass's write phase. This adds delay
only.

The multiply-accumulate ``u_cmac`` sits inside the engine on its own clock gate,
so the projection can use it while the engine's clock is stopped. Its engine
port always wins. The projection port is granted as
``proj_mac_grant = proj_mac_valid & ~engine_claim``, where the claim is a
register, and a product is taken in every granted cycle. A sum's
``result_valid`` rises 4 cycles after its last product, and each port has its
own 40-bit accumulator. The engine's coefficient operand is 17 bits, so that a
cosine of exactly 1.0 can be represented. In each 207-cycle rotation the engine
claims 3 single cycles and cycles 73 to 200, which leaves 76 for the
projection.
