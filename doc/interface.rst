Interface
=========

Callington-COV takes a stream of 16-element complex snapshots for four
interleaved frequency channels, integrates the 136 upper-triangle entries of
each channel's covariance matrix, and sends every integrated matrix out with up
to two interferer directions projected out. This page gives everything that is
seen at the ports and in the registers. The arithmetic of the decomposition
and the projection is given in :doc:`arithmetic`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Datapath clock, 138.24 MHz (base revision) or 144 MHz (ECO revision)
   * - ``hclk``
     - in
     - AHB-Lite clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - Reset of the ``core_clk`` domain, active low
   * - ``hresetn``
     - in
     - Reset of the ``hclk`` domain, active low

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. While ``scan_mode`` is high the synchronizers
are bypassed. Each reset must be held low for at least 4 cycles of its own
clock, with both clocks running. The two resets may be applied alone, together
or overlapping in any order. At power-up, ``core_rst_n`` must be released at
least 3 ``hclk`` cycles after ``hresetn`` is asserted.

Snapshot input
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``snap_valid``
     - in
     - A snapshot is offered
   * - ``snap_ready``
     - out
     - The block takes the snapshot on this edge (registered output)
   * - ``snap_data[255:0]``
     - in
     - Element ``e`` has I in ``snap_data[16e+7:16e]`` and Q in ``snap_data[16e+15:16e+8]``, two's complement
   * - ``snap_chan[1:0]``
     - in
     - Channel of the snapshot
   * - ``snap_frame``
     - in
     - Frame marker

A snapshot is transferred on a rising edge of ``core_clk`` at which
``snap_valid`` and ``snap_ready`` are both high. ``snap_ready`` is driven from a
register and does not depend on ``snap_valid`` in the same cycle. Sustained,
the block takes one snapshot in 18 cycles (LANES = 8). A single snapshot can be
taken sooner, and discarded snapshots as often as every second cycle. The
router may withdraw or change an offer that has not been taken. The router may
offer the four channels in any order, but the throughput below assumes the
usual order 0, 1, 2, 3, 0, and so on.

``snap_ready`` is low while ``core_rst_n`` or its synchronized release is
active, so no snapshot is taken while the datapath is in reset. While the block
is disabled, and after an enable until the stream is aligned, snapshots are
taken and discarded.

Covariance output
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cov_valid``
     - out
     - An entry is offered (registered)
   * - ``cov_ready``
     - in
     - The router takes the entry on this edge
   * - ``cov_i[31:0]``
     - out
     - Real part, two's complement
   * - ``cov_q[31:0]``
     - out
     - Imaginary part, two's complement
   * - ``cov_chan[1:0]``
     - out
     - Channel
   * - ``cov_index[7:0]``
     - out
     - Entry index 0 to 135

An entry is transferred on a rising edge of ``core_clk`` at which ``cov_valid``
and ``cov_ready`` are both high. Once ``cov_valid`` is high it stays high, and
the other outputs hold their values, until the entry is taken. At most one
entry is sent per cycle. All outputs come straight from registers.

Entry index ``k`` of the element pair (i, j), i ≤ j, counts the upper triangle
row by row: index 0 is (0, 0), index 15 is (0, 15), index 16 is (1, 1) and
index 135 is (15, 15). The entry is

.. math::

   C_{ij} = \sum_n x_i[n] \, \overline{x_j[n]}

over the snapshots of one integration of one channel, so
``cov_i`` = Σ (Iᵢ·Iⱼ + Qᵢ·Qⱼ) and ``cov_q`` = Σ (Qᵢ·Iⱼ − Iᵢ·Qⱼ). Every integration
of a channel is sent as one dump of 136 entries in index order 0 to 135. The
entries of one dump are never interleaved with those of another dump. Dumps are
sent in the order in which the integrations end.

When no projection applies to a dump, its entries equal these sums exactly.
The 32-bit sums cannot overflow, because N ≤ 4,095 blocks gives at most
65,520 × 2 × 128² < 2³¹ on the diagonal. When a projection applies, the dump
carries R' = P R P with P = I − U Uᴴ, computed as in :doc:`arithmetic`.

If ``cov_ready`` stays low, the next dump waits, the blocks of its channel wait,
the corner-turn buffer of that channel fills, and ``snap_ready`` falls. No
snapshot and no entry is lost.

``cov_valid`` is low while ``core_rst_n`` or its synchronized release is active.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``
     - in
     - Slave select
   * - ``haddr[5:0]``
     - in
     - Byte address within the block; bits 5 to 2 are decoded
   * - ``htrans[1:0]``
     - in
     - Transfer type; NONSEQ and SEQ start a transfer
   * - ``hwrite``
     - in
     - Write when high
   * - ``hsize[2:0]``
     - in
     - Transfer size; only 32-bit (``3'b010``) writes take effect
   * - ``hwdata[31:0]``
     - in
     - Write data, in the data phase
   * - ``hready``
     - in
     - Previous transfer on the bus has ended
   * - ``hreadyout``
     - out
     - The slave ends its data phase (registered)
   * - ``hresp``
     - out
     - Always OKAY (0)
   * - ``hrdata[31:0]``
     - out
     - Read data, in the data phase (registered)

An address phase is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high on
a rising edge of ``hclk``. Reads and writes complete with no wait state, except
in the two cases below, where ``hreadyout`` is held low in the data phase:

* A write to CONTROL while an earlier command is still crossing to the core
  waits until that command has been taken, and then completes. A command is
  therefore never lost and never merged with another.
* A transfer whose address phase falls in the first cycles after ``hresetn``
  rises waits until the internal reset has been released (4 cycles), and then
  completes normally. The address phase is captured by a register that is reset
  directly by ``hresetn``, which AHB-Lite releases synchronously to ``hclk``.

A CONTROL write that finds a command still crossing typically waits 7 to 9
``hclk`` cycles. A register write takes effect one cycle after its data phase,
and a read in that cycle already returns the new value.

Reads of unused addresses return 0. Writes to read-only or unused addresses,
and writes whose ``hsize`` is not 32 bits, are ignored and answered with OKAY.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x00
     - CONTROL
     - read/write
     - 0x0000_0000
   * - 0x04
     - CONFIG
     - read/write
     - 0x0600_0078
   * - 0x08
     - STATUS
     - read only
     - see below
   * - 0x0C
     - IDENT
     - read only
     - see below

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ENABLE
     - Each write sends a command to the core. ENABLE = 1 starts the core
       with the value of CONFIG at the time of the write, and restarts it
       if it is already running. ENABLE = 0 stops it.
   * - 31:1
     - reserved
     - Read as 0

Every write to CONTROL is a command, even if it writes the value that the
register already holds, and the core acts on every command in the order written.
With no earlier command in flight, a command reaches the core within 170 ns of
its address phase at the nominal clock rates. A command whose data phase is cut
off by ``hresetn`` is dropped whole.
A restart behaves exactly as a stop followed by a start. A snapshot transferred
from the address phase of a CONTROL write until 170 ns after the end of its
data phase may belong to the run before or after the command. Later snapshots
belong to the run after it.

CONFIG
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - LENGTH
     - Integration length N in blocks of 16 snapshots, 1 to 4,095. A write of 0 stores 1.
   * - 17:16
     - INTERFERERS
     - Interferer count k, 0 to 2. A write of 3 stores 2.
   * - 26:24
     - SWEEPS
     - Sweep limit, 1 to 6. Writes of 1 to 6 are stored as written and a write
       of 7 stores 6. A write of 0 stores 1 on the base layers and would store
       6 in a metal-fix revision (see IDENT).
   * - others
     - reserved
     - Read as 0

A write to CONFIG changes nothing in the core until the next command with
ENABLE = 1. STATUS shows CONFIG_PENDING until then.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ENABLED
     - The core runs (last state reported by the core)
   * - 1
     - CORE_RESET
     - The core is in reset, or has left reset and not yet taken its configuration again
   * - 2
     - COMMAND_BUSY
     - A command is crossing to the core
   * - 3
     - CONFIG_PENDING
     - CONFIG has been written since the last command with ENABLE = 1 (the resend
       after a core reset counts as such a command when CONTROL.ENABLE is 1)
   * - 4
     - FRAME_ERROR
     - A frame marker fell on a snapshot that is not the first of a block (sticky until the next start)
   * - 5
     - LENGTH_LIMITED
     - The last command was a start with k > 0 and N < 36, so every dump is sent raw
   * - 11:8
     - PROJECTED
     - Bit c is set while channel c has a valid projector
   * - 14:12
     - SWEEPS_RUN
     - Sweeps run per decomposition, after the clamp below. It is 1 after a core
       reset and is set by every start from that start's N and SWEEPS, whatever k is.
   * - others
     - reserved
     - Read as 0

Status from the core crosses to the ``hclk`` domain through a four-phase
handshake and lags the core by at most 10 ``hclk`` cycles plus 6 ``core_clk``
cycles.

IDENT
~~~~~

IDENT tells the layout revisions apart. The base and ECO revisions read the
same value. A metal-fix revision of either, made in Metal1 to Metal3 alone on
its layers, differs in function only in IDENT and in the value that a SWEEPS
write of 0 stores. No metal-fix revision is built at present: the block is
delivered as the base and the ECO revision (:doc:`integration`, Revisions and
spare cells).

.. list-table::
   :header-rows: 1

   * - Revision
     - IDENT
   * - Base layers (base and ECO revision)
     - 0x434F_0100
   * - Metal-fix revision (of either)
     - 0x434F_0101

Operation
---------

Start and alignment
~~~~~~~~~~~~~~~~~~~

After each start the block discards snapshots until the first snapshot on
channel 0 with ``snap_frame`` high. That snapshot is snapshot 0 of block 0 of
channel 0, and the first block of each other channel begins with that channel's
next snapshot. Markers on channels 1 to 3 play no part in the start, and no marker before the
alignment sets FRAME_ERROR. From then on the block counts 16 snapshots a block
on each channel. A marker on any
channel that is not on the first snapshot of a block sets FRAME_ERROR and
changes nothing else.

Channel c's first integration after a start is shortened by c·⌊N/4⌋ blocks.
All later integrations are N blocks long. With the channels interleaved, the
dumps of the four channels therefore fall a quarter integration apart.

Throughput
~~~~~~~~~~

With the four channels interleaved and ``cov_ready`` high, the block takes one
snapshot every 18 cycles for every legal configuration: any N with k = 0, and
N ≥ 36 with k > 0.

Projection and decomposition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With k = 0 every dump is sent raw and the eigen engine stays idle.

With k > 0 the eigen engine takes channels in turn. After a start it takes the
first dump of channel 0. When a decomposition ends it takes the next dump of the
next channel (c + 1 mod 4) whose read-and-clear pass starts after that. It
decomposes that matrix and writes the eigenvectors of the k largest
eigenvalues into the channel's projector. From then on PROJECTED[c] is set, and
every dump of channel c whose pass starts after the write is projected with
those vectors. A dump decides at the start of its pass whether it is projected
and takes its vectors then. A vector write for channel c waits while a dump of
channel c is between the start of its pass and its last entry, and a pass of
channel c waits while a vector write for channel c is in progress. A dump is
therefore projected either entirely with the old vectors or entirely with the
new ones. A dump's read-and-clear pass starts after the last snapshot of its
integration is taken and before its first entry is sent.

The sweeps run in each decomposition are the SWEEPS limit clamped to the number
that finishes within two integrations of the dump at the running N, and never
fewer than one. SWEEPS_RUN shows that figure. The exact clamp, in cycles, is
given in :doc:`arithmetic`.

If k > 0 and N < 36 at a start, the core runs with k = 0 and sets
LENGTH_LIMITED, because the projection of one dump cannot finish before the next
dump at that length.

Stop and restart
~~~~~~~~~~~~~~~~

A stop discards the blocks in flight, the integrations in progress, any
decomposition and every projector (PROJECTED is cleared). A dump whose
read-and-clear pass has already started is sent whole. Afterwards snapshots are
taken and discarded until the next start. A start clears FRAME_ERROR and
LENGTH_LIMITED (which it then sets again if k > 0 and N < 36), applies CONFIG,
and begins the alignment above. A stop clears LENGTH_LIMITED too. The integration
memory is never read back after a start, because each channel's first block
writes its entries instead of adding to them.

Resets
------

A reset of ``core_clk`` alone clears the datapath, the corner-turn and
integration state, the engine and every projector. It lowers ``snap_ready`` and
``cov_valid`` and discards any dump, including one that was being sent. The
registers keep their values and STATUS shows CORE_RESET. When the core leaves
reset, the ``hclk`` side sends the value of CONTROL and CONFIG again as a
command, so the core runs with what the registers show. A command that reaches
the core while it is in reset is dropped, because this resend replaces it.
CORE_RESET stays set until the core has reported status after the reset and
has taken the resend, within 16 ``hclk`` cycles after the reset ends. While it is
set, STATUS shows 0 in the fields that come from the core.

A reset of ``hclk`` alone returns the registers to their reset values. It does
not touch the datapath, which keeps running with the configuration it took at
its last start. STATUS then shows ENABLED from the core while CONTROL reads 0. A
command in flight at the reset is either delivered whole or not at all, and the
core never captures a mixture of old and new fields. CORE_RESET and the fields
from the core keep their values through it.

Both resets clear everything when ``core_rst_n`` is released at least 3
``hclk`` cycles after ``hresetn`` is asserted. With less overlap, the core may
take the values that CONTROL and CONFIG held before ``hresetn`` fell, as when a
reset of ``core_clk`` alone is followed by one of ``hclk`` alone.
