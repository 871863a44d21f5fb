Design review
=============

The plan was reviewed against the requirements before design work began, and
again for the cases in the second table. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named by
their plus-arguments (``test=NAME``) in ``design.json``. A row whose cover is
marked open has no passing cover yet, and the item stands in
``signoff/pending`` or in the README's open list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At N = 120 and SWEEPS = 5 the engine writes new vectors for a channel
       while that channel's previous dump is still being projected, so one dump
       mixes old and new vectors.
     - high
     - The vector write waits while a projection of that channel runs. A dump
       takes its raw or projected choice and its vectors at the start of its
       pass.
     - bench ``test=vector_collision`` (N = 43, SWEEPS = 2, because the engine
       finishes five sweeps at N = 120 in 124,653 cycles, before the next dump of
       that channel); backend unit test
   * - DR2
     - One interferer seen equally by all 16 elements, scaled by the largest
       diagonal entry, overflows the 16-bit working matrix on the first
       rotation.
     - high
     - The copy into the working matrix is scaled by a power of two derived
       from the trace, which bounds every entry and every eigenvalue.
     - bench ``test=rank_one``; engine unit test
   * - DR3
     - After a re-enable in mid-integration, or after power-up, the first block
       adds onto stale sums in the bank.
     - high
     - A per-channel first-block flag, set by reset, start and dump, turns the
       next write-back into a plain write.
     - bench ``test=restart``
   * - DR4
     - An enable between the marked snapshots of two channels puts two
       channels' dumps into the same round and stalls the input.
     - high
     - The first marked channel 0 snapshot after a start aligns every channel.
       The stagger counts from there.
     - bench ``test=restart``
   * - DR5
     - An ``hclk`` reset in mid-transfer lets the core capture reset values or a
       mixture, and a stale acknowledge can pair with a new request.
     - high
     - Holding registers without reset that load only while idle, and a new
       request only when request and synchronized acknowledge are both low.
     - bench ``test=hclk_reset`` and ``test=both_resets``; control unit test
   * - DR6
     - A core-only reset leaves the registers showing enable while the core is
       stopped, and later snapshots are silently discarded.
     - high
     - When the core leaves reset the ``hclk`` side sends CONTROL and CONFIG
       again.
     - bench ``test=core_reset`` and ``test=both_resets``
   * - DR7
     - Six sweeps do not fit two integrations at short N (the plan's estimate
       was N < 74; the measured engine needs N ≥ 65).
     - medium
     - The sweeps run are clamped to those that fit, and STATUS shows the
       figure.
     - bench ``test=rank_one`` (N = 36, SWEEPS_RUN = 3, refresh within two
       integrations) and ``test=one_interferer``
   * - DR8
     - The corner-turn and bank channel mouths have fewer free tracks than the
       nets that cross them.
     - medium
     - Each channel is sized from its net count at no more than 70% of the
       tracks left by the straps.
     - floorplan script and global route of the flow
   * - DR9
     - SRAM clock-to-output leaves little of the period, and ``A_DIN`` hold
       would need hundreds of delay cells.
     - medium
     - Capture registers at the SRAM pins, and SRAM clock pins clocked early by
       a planned offset.
     - clock tree script and sign-off timing (open until the first routed run)
   * - DR10
     - SRAM supply pins cover only part of the macro, so a Metal5 strap in the
       wrong band misses one rail.
     - medium
     - Metal5 straps over each macro are placed by query inside the ``VDD!`` and
       ``VDDARRAY!`` bands for its orientation.
     - power-grid script and sign-off grid check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR11
     - At N = 4,095, k = 1 and I = Q = 90 on every element, W = R U and Uᴴ R U
       exceed 32 bits if stored unscaled, and the projected output wraps.
     - high
     - The projection works on the matrix scaled to 16 bits by its trace and
       applies the correction at the raw scale, with saturation to 32 bits.
     - backend unit test at N = 4,095
   * - DR12
     - The plan had two rules for the start after enable. Markers on channel 0
       only would stall channels 1 to 3, and an enable inside a marked round
       would misalign channels 0 and 1.
     - high
     - Every channel starts from the first marked channel 0 snapshot after a
       start. Markers on other channels play no part in the start.
     - bench ``test=restart``
   * - DR13
     - An AHB write in the first cycle after ``hresetn`` rises completes with
       OKAY while the slave is still in reset, and is lost.
     - high
     - The address phase is captured by a register reset directly by
       ``hresetn``, and ``hreadyout`` stays low until the internal reset ends.
     - bench ``test=hclk_reset`` (first-cycle access); control unit test
   * - DR14
     - A new enable is invisible to a running core after an ``hclk`` reset, and
       back-to-back CONTROL writes can lose the disable.
     - high
     - Every CONTROL write is a command that the core acts on, a start restarts
       a running core, and a CONTROL write waits while an earlier command is in
       flight.
     - bench ``test=restart`` (back-to-back CONTROL writes); control unit test
   * - DR15
     - A dump that starts while vectors are being written can be projected with
       one old and one new vector.
     - high
     - A pass of a channel waits while its vectors are being written, and a
       vector write waits from the start of that channel's pass to its last
       entry.
     - backend unit test (both interlock orders); bench ``test=vector_collision``
   * - DR16
     - An asynchronous reset assertion just before a clock edge clears the
       crossing's control flops at different times, and the holding register
       can load a mixture.
     - high
     - The reset of the crossing's control flops is synchronized on assertion
       as well as release, and holding-register loads are blocked while it is
       active.
     - control unit test (zero-delay simulation cannot show the skewed
       assertion itself)

Review of the first pass
------------------------

The layout of run10, the first pass to GDS, was reviewed with its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - The floorplan traps logic. A channel that opens on one side only,
       784 um deep, joins the rest of the block through its mouth alone, and
       the east channels filled to 54 to 63% with lane, bank and projection
       logic whose nets then crossed the SRAMs (12,957 overflow in run7, 5,579
       in run10).
     - high
     - Both SRAM columns stand 150 um off the core edges so that every channel
       opens at both ends, each channel is held to 40% placement density,
       ``u_proj`` stands on the bank column facing the projection logic and
       ``u_eig`` lies on the north edge facing the engine. Five placements
       were compared at global route (:doc:`plan`, Floorplan).
     - candidate run D and run12, zero overflow at global route
       (``runs/run11_floorplan.rst``); run12's sign-off: routing, antennas
       and LVS clean (``runs/run12_signoff.rst``); ``scripts/check_floorplan.py``
       in CI
   * - CR2
     - Standard-cell area grows 40% from synthesis to the tree, and the growth
       feeds congestion.
     - medium
     - The growth is broken down by cause: scan flops 134,000 um², tree
       buffers 92,000 um², one tie cell for every tied pin 74,000 um², placement
       repair 45,000 um², hold buffers 29,000 um². The adders do not cost more
       in repair than other logic, and the wide buses are buffered net by net.
       Shared tie cells and a smaller clock buffer list are the reductions left
       to try.
     - ``runs/run10_area_growth.rst`` (``scripts/area_growth.tcl``); the
       reductions are open
   * - CR3
     - The clock tree is not designed: 2.34 ns of insertion spread, port skew
       of 0.662 ns, lane clock-gate roots with a fanout of 32, SRAM clock
       offsets outside the plan after routing.
     - high
     - The tree's targets are derived in ``doc/plan.rst`` (Clock tree) and held
       by ``make check-targets`` at every corner. Every clock gate is placed
       at its registers before the tree and beside its own tree's root after
       it (``flow/scripts/clock_gates.tcl``, ``clock_gate_roots.tcl``). Branch
       points are kept out of the channels while the tree is built
       (``clock_channels.tcl``), registers inside a channel get their own
       leaves afterwards (``clock_channel_trees.tcl``), and roots over the
       fanout limit get one more level (``clock_fanout.tcl``). Each SRAM's
       clock offset is judged against its own capture register.
     - run14 (``runs/run13_clock_tree.rst``): port skew passes (run12
       1.294 ns), extracted hold -0.027 ns (run12 -0.938 ns). run17 after its
       first repair round (``runs/run16_closure.rst``), whole run: clocks pass
       (tree, port skew, clock slew; the two registers that the tree builder
       hung on branch buffers across the bank column now join a leaf beside
       them, and each lane clock gate that drives a long wire has a buffer
       beside it), all ten SRAM offsets within 0.587 to 0.940 ns. run17
       after its three-round repair (``runs/run17_calibrated_repair.rst``),
       whole run SIGNOFF PASS: clocks pass, SRAM offsets 0.590 to 0.932 ns;
       the arrival spread stayed at 0.891 ns against 0.8 ns in release 1.0
       (``make check-targets``; run14 0.845, run17 repair1 0.921), and
       release 1.1's release run meets it at 0.738 ns in both revisions, with
       the tree sized by load and balanced on each repair round's extraction
   * - CR4
     - Routed timing was never repaired, and the worst setup path of run10 is
       an unbuffered dump net routed across the east column.
     - high
     - Setup and hold are repaired on the global routes, with every net held
       to half its slew limit there. A scripted repair stage on the routed
       database with sign-off's parasitics (``make repair``) follows, and
       ``make signoff`` judges its result. It runs in three rounds, each on
       sign-off's extraction of the one before, estimates the nets that it
       changes per corner as the extraction scales them, buffers pins over or
       within 2 fF of a limit, and ends on its own extraction by corner, whose
       figures equal sign-off's. The ECO rounds use the same script. The dump
       path is now between the bank column and ``u_proj``, which stand back
       to back.
     - run15 and its repair stage (``runs/run13_clock_tree.rst``): setup at
       global route -0.013 ns (run12 -1.501 ns), extracted -0.562 ns before
       the repair stage. run17 (``runs/run16_closure.rst``): extracted
       -0.519 ns at the base, -0.153 ns on 3 endpoints after the first repair
       round (whole run: routing, antennas, LVS clean) and -0.059 ns on 3 after
       the second, with hold -0.008 ns on 1. run17 with the three calibrated
       rounds (``runs/run17_calibrated_repair.rst``): -0.143, +0.235 and
       +0.269 ns after rounds 1 to 3; the whole run of the third gives SIGNOFF
       PASS (setup +0.269 ns, hold +0.036 ns, 0 slew and capacitance pins)
   * - CR5
     - The gate-level run ``test=backpressure`` fails from random start seed3
       on both netlists and passes on RTL.
     - high
     - The cause was a race in the testbench: a channel 0 marker held by
       back-pressure before a start could be taken while the start crossed to
       the core, and the RTL fails the same way from the same seed. The bench
       holds the start back while such a marker waits.
     - run12 sign-off, gatesim 24 of 24; bench ``test=backpressure``, 60 of
       60 seeds on RTL
   * - CR6
     - The block is one flat level, so the own flat-timing script repeated
       sign-off's slack check.
     - low
     - The script, its make target and its pending row are removed.
     - README, Building
   * - CR7
     - Mutants 4, 13, 100 and 102 survive and were judged unreachable by
       reading only.
     - medium
     - Each gets a test that kills it or a proof that it cannot change a port.
     - 100: bench ``test=registers,queued_dumps``; 4, 13 and 102: ``make
       formal`` (k-induction, SymbiYosys with z3), in CI
   * - CR8
     - The README said that the SRAM abstract has no antenna figures, but its
       LEF gives ANTENNAGATEAREA and ANTENNAPARTIALMETALAREA on every input
       pin.
     - low
     - The statement is corrected. The nets into the SRAMs are in the antenna
       check and repair like any other.
     - README, known weaknesses
   * - CR9
     - The block has 67,930 cells at 8 lanes against the first estimate of
       31,000.
     - medium
     - The planned size is corrected to about 68,000 cells, with each unit's
       cells and flops at synthesis and what takes them in the
       multiply-accumulate and the projection sequencer. The logic without a
       function that was found is already removed by the flat synthesis.
     - :doc:`plan`, Size (``scripts/unit_size.py``)

Review of the new floorplan
---------------------------

The floorplan of :doc:`plan` (Floorplan) was reviewed against the
requirements and the candidate runs before the full run was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR1
     - The channel limit pushes the bank's read-add-write logic out of the
       bank channels (26 to 27% full in D), and the worst setup path at global
       route (-0.821 ns) runs from a bank capture register out of the channel
       to an adder in the east strip.
     - high
     - Raise the limit on the bank channels only, so that the adders stay at
       their SRAMs, and keep 40% on the corner-turn channels.
     - candidate D3 (bank channels at 60%), open until routed
   * - FR2
     - The east ends of the corner-turn channels carry up to 368 nets against
       about 350 tracks, because corner-turn control and crossbar cells in the
       west strip reach the lanes through the channels.
     - high
     - Narrow the west strip to what its nets need and give the width to the
       center.
     - candidate D3 (west strip 80 um), open until routed
   * - FR3
     - The candidates were compared at 7.23 ns only. At 6.94 ns D misses by
       0.198 ns after the tree and by 1.111 ns at global route, 56 of 68
       endpoints inside the engine (the CORDIC direction path has 6.58 ns of
       logic).
     - high
     - Report 6.94 ns beside 7.23 ns at every stage, and treat the engine's
       logic depth as a limit of the ECO revision.
     - open
   * - FR4
     - The flow with antenna repair at global route stopped in the post-route
       hook (EST-0104 after the stock repair's jumpers).
     - high
     - The stock repair is skipped and antennas are repaired at the end of the
       hook.
     - run11 and run12 global route
   * - FR5
     - The center is 300 um narrower than before, reaches 58 to 70% density,
       and lanes 2 and 3 spill above the corner-turn column, far from their
       bank.
     - medium
     - Derive the strip widths from their nets and return the rest to the
       center; consider lane regions at their bank's mouth.
     - candidate D3 (west strip 80 um), open
   * - FR6
     - The shared multiply-accumulate and the projection control sit about
       1,000 um from ``u_eig`` and ``u_proj``, and ``u_proj``'s data input has
       the least setup slack of the ten SRAMs.
     - medium
     - Move ``u_eig`` east beside ``u_proj``; consider a region for the
       multiply-accumulate between them.
     - candidate D3 (``u_eig`` at x = 1,434.24 um), open
   * - FR7
     - The chosen candidate was built with an experiment script, and the run
       record was missing.
     - medium
     - run11 is built from the committed scripts, and the candidates are
       recorded.
     - ``runs/run11_floorplan.rst``; run11
   * - FR8
     - Clock arrival spreads by 0.56 to 0.63 ns among the capture registers
       of one SRAM, and the SRAM clock offset is measured against the block's
       mean rather than the SRAM's own registers.
     - medium
     - Balance the channel sinks, and measure each SRAM's offset against its
       own launch and capture registers.
     - open
   * - FR9
     - The signal pins of the mirrored SRAMs are off the routing grid
       (DRT-0418 on 157 pins of each MX macro). Pin access succeeds.
     - low
     - Watch these edges in detailed routing, or offset the MX macros by a
       fraction of a track.
     - run12 detailed routing: no violation, and no DRC finding at the pin
       edges
   * - FR10
     - Some figures of the plan did not follow from the runs (channel area,
       density ranges, the corner of a hold figure, pin positions).
     - low
     - Corrected in :doc:`plan`, each with its run.
     - :doc:`plan`, Floorplan
   * - FR11
     - The frozen pins were checked against their spans only.
     - low
     - ``scripts/check_floorplan.py`` checks every pin at its frozen position
       (seen to fail on a copy with ``snap_data[7]`` moved by one track).
     - CI, ``make check-floorplan``
   * - FR12
     - IR drop, detailed routing, DRC and antennas after detailed routing were
       not measured on the new floorplan.
     - low
     - Measure them on the full run.
     - run12 sign-off (``runs/run12_signoff.rst``)

Review of release 1.0
---------------------

Release 1.0 (commit 3edf548) was reviewed with its release run before the
power and area recovery of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The requirements ask that each ECO round be proved equivalent to the
       frozen netlist and signed off again, but ``make signoff`` signed off
       only the last round, and round 1 had only its own extraction.
     - medium
     - Every round before the last gets the ECO configuration's whole
       sign-off (``-D round=ecoN``), and the next round reads that run's
       parasitics. An earlier round's verdict is recorded as it is, and only
       the last round's fails ``make signoff``. ``make round-table`` prints
       each round's verdict and figures.
     - release 1.1's second release run: round 1 signed off whole with
       ``-D round=eco1`` and again as the revision, round 2 as the revision of
       the two-round run (both verdicts in ``runs/release_1_1.rst``); round 3,
       run by hand, was stopped before its whole run. Release 1.1's release
       run has one ECO round, signed off whole as the revision (SIGNOFF PASS,
       31 passed, in ``make round-table``)
   * - R2
     - ``scan_en`` and ``scan_mode`` were constants in both sign-off modes, so
       the scan-enable tree to 9,220 scan flops and 49 clock gates, and the
       change from shift to capture, were never timed.
     - medium
     - The shift mode leaves ``scan_en`` free under the shift port budget
       (10 ns late and 0 ns early against the mean arrival of each clock,
       since its tree reaches the registers of both) and holds only
       ``scan_mode`` at 1, which is static for the whole test. Every SCE pin is
       then timed for setup and hold at each corner.
     - ``signoff run --only timing,clocks`` on both 1.0 revisions: least setup
       from ``scan_en`` +3.265 ns (slow, timed from ``hclk`` into a
       ``core_clk`` register under the bound between the clocks) and +23.19 ns
       within ``core_clk``, least hold +0.099 ns (fast, an AHB register); the
       same run with ``scan_en`` made late fails on all 9,269 endpoints
   * - R3
     - ``make signoff`` ends with an error while the ``core_clk`` arrival
       spread misses 0.8 ns (0.891 ns in both revisions).
     - medium
     - The clock tree of release 1.1 balances the gated branches and keeps
       channel registers at the depth of their neighbours (:doc:`plan`, Clock
       tree). ``make signoff`` exits 0 only when both revisions pass and every
       own check passes.
     - release 1.1's release run: ``make check-targets`` passes on both
       revisions (spread 0.738 ns, all ten SRAM clocks 0.585 to 0.893 ns
       before their capture registers), both whole runs pass, and ``make
       signoff`` exits 0 (attempt 2 had exited 2 on the record and on
       ``u_proj``'s SRAM clock at 1.080 ns)
   * - R4
     - ``flow/scripts/macros.tcl`` placed ``u_eig`` at the mid-point of two
       typed coordinates (776.64 and 2,219.04 um).
     - low
     - The macro script places the pins first and centres ``u_eig`` between
       the last snapshot pin and the first covariance pin by query.
     - the floorplan rebuilt with the same SRAM, pin and blockage placement,
       instance for instance; CI's ``make place`` and ``make check-floorplan``
   * - R5
     - The tree builder's 476 dummy loads (255 ``sg13g2_inv_1``, 52
       ``sg13g2_buf_16`` among them) balanced branches by burning clock power.
     - medium
     - The tree builder adds no dummy loads (``-dont_use_dummy_load``). Gated
       branches that arrive early get buffers in series after their gate, and
       each clock buffer is sized by its load (:doc:`plan`, Clock tree).
     - release 1.1's first release run: no ``clkload`` cell in the repaired
       base

Review of the release 1.1 clock tree and tie cells
--------------------------------------------------

The sections Clock tree and Tie cells of :doc:`plan` were reviewed with the
requirements before the release 1.1 tree was built into the flow. The
reviewer resized release 1.0's tree by the plan's rules on its placement
estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Balancing delays only early gated branches. On release 1.0's tree,
       resized, only lane 0's ``sum_high`` and ``high`` branches were more
       than 0.25 ns early while sixteen lane branches (1,074 registers) were
       0.20 to 0.44 ns late, so the rule took the spread from 0.995 to only
       0.908 ns.
     - high
     - On the tree that the tree builder builds with three sizes, eleven
       branches were early and the latest about 0.35 ns late, and the rule
       gave 0.752 ns at the tree (run18, T4). Late branches are not sped up,
       and the plan says so. The spread is measured again after extraction.
     - open: 0.677 ns at the tree (T7), but 1.374 ns on release 1.1's
       repaired base after extraction, where the ungated tree arrives late
       and the large gated trees early (``runs/release_1_1.rst``)
   * - C2
     - The buffers were sized before the SRAM taps were hung, so a tap net
       of 1,397 um (264 fF) on an ``sg13g2_buf_8`` gave 367 ps.
     - medium
     - The buffers are sized again after the taps are hung, with the taps
       and balancing buffers kept at the sizes that set their delays.
     - release 1.1's first release run, base whole run: clock-pin slew 99 ps
       at the typical corner against 150 ps
   * - C3
     - Channel leaves hung on the parent net broke the fanout limit of 8
       (run18: ``clknet_7_25__leaf_core_clk_regs`` with 11 loads and a lane
       net with 13), since the fanout split ran before the channel step.
     - medium
     - A channel leaf hangs on the parent only where it has room, and the
       split runs again after the channel step.
     - release 1.1's first release run, base whole run: ``electrical`` passes
       19 of 19, fanout on the clock nets included
   * - C4
     - Sizing cannot reach 120 ps on the longest nets (56 buffers still
       missed it as ``sg13g2_buf_16``, up to 491 ps), and "the SDC's limit"
       named no limit, since the SDC sets none on clock paths.
     - medium
     - The plan names sign-off's limit (150 ps at the typical corner at the
       clock pins) and leaves the longest nets to the routed repair, which
       buffers every pin over its slew limit.
     - release 1.1's first release run, base whole run: clock-pin slew 99 ps
       at the typical corner
   * - C5
     - The spread target's reason misstated sign-off, which holds only the
       registers on port paths within 3% of the period or 500 ps of the mean
       in a block with macros, chain ends among them (``scan_in[2]`` enters
       at lane 0's early ``sum_high`` branch, 0.42 ns before the mean).
     - medium
     - The reason is corrected. The early branch is among those that the
       balancing brings to the median.
     - open: release 1.1's first release run fails the port skew at the slow
       corner, 0.525 ns against 0.5 ns on 5 of 357 port registers of the late
       ungated tree (``signoff/pending``)
   * - C6
     - The balancing rule read literally also covers the four ``hclk`` gates,
       which would get about 17 buffers each.
     - low
     - The plan and the script take the 45 ``core_clk`` gates only.
     - ``flow/scripts/clock_balance.tcl``
   * - C7
     - The buffer table took the falling slew in four entries and the
       typical library's capacitances, so ``sg13g2_buf_8`` looked good to
       about 139 fF, against 128 fF by the rising slew.
     - low
     - The table gives the worse of rise and fall, the capacitances are the
       slow library's, and the limits are 60 and 128 fF.
     - :doc:`plan`, Clock tree
   * - C8
     - The plan gave no power or area budget for release 1.1.
     - low
     - Budgets added, with margins of about 4 mW and 24,000 um².
     - :doc:`plan`, Budgets

Review of the balancing on extraction
-------------------------------------

The balancing that each repair round makes on its own extraction
(:doc:`plan`, Clock tree; ``eco/clock_balance.tcl``) was reviewed with the
requirements after its first round had run, from the code, the plan and the
round's figures. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The number of buffers is rounded down and the 0.13 ns step is not
       measured after insertion, so a branch can stay up to 0.78 ns before
       the latest register and the 0.8 ns spread is not met by construction.
     - high
     - Each branch gets the nearest whole number of steps that keeps its
       latest register at or before the latest arrival, the padded branches
       are timed again, and one still more than half a step early gets one
       more buffer (``eco/clock_balance.tcl``, commit 054b169; first written
       at c56173b).
     - ``make check-targets`` on each round's extraction and on the whole
       runs' (run21, ``runs/run21_clock_targets.rst``); the padding lines of
       each repair round's log
   * - E2
     - Balancing only adds delay, and the mean insertion delay (at most
       3.0 ns) is not watched while it pads.
     - medium
     - The branches are padded earliest first, and a branch whose padding
       would take the mean insertion delay past 2.9 ns is left as it was and
       reported, the mean taken midway between each register's early and
       late arrival at the slow corner (as first written at c56173b; run19:
       mean 2.901 ns, spread 1.088 ns). The cause of the high mean is taken
       away as well: the buffers next to the ungated tree's root are taken
       out until four of the six single-load buffers ahead of it remain
       (commit 054b169).
     - ``make check-targets`` on each round's extraction and on the whole
       runs' (run21, ``runs/run21_clock_targets.rst``)
   * - E3
     - The SDC takes each port's reference register from the arrivals before
       balancing, so a round that pads repairs its port paths against a mean
       that sign-off will not see.
     - medium
     - Each later round reads the SDC again on its own extraction, so only a
       round that still pads is exposed. Reading the SDC again after the
       balancing is open.
     - the last round's balancing count in ``6_eco_round.rpt`` and sign-off's
       port skew
   * - E4
     - A padded capture branch costs hold on every path from an unpadded
       one, shift paths and SRAM inputs included, and the hold cells that
       this takes cost power.
     - medium
     - The rounds repair hold on the padded tree, and sign-off judges it.
     - sign-off hold at the slow and fast corners; the hold cell count in
       the release record
   * - E5
     - On an ungated leaf of ``sg13g2_buf_8`` or ``sg13g2_buf_16``, the last
       ``sg13g2_buf_4`` of a chain drives the leaf's whole net, with more
       slew and delay than one step.
     - medium
     - open: put the chain ahead of the leaf's input instead
     - sign-off's clock-pin slew at the typical corner
   * - E6
     - Some cases pass without an error: a net that drives both registers and
       buffers is never padded, an SRAM clock net that also carries a diode
       is left as it is, and an SRAM clock less than 0.5 ns before its
       capture registers is only printed.
     - low
     - Registers on a net that also drives clock buffers get a buffer of
       their own when they come more than half a step before the floor, so
       that the padding covers them, and an SRAM clock less than 0.55 ns
       before its capture registers is brought earlier, a delay buffer taken
       out or its tap moved up a level (commit 054b169). Open: one that stays
       below 0.5 ns after three steps is still only printed, and an SRAM
       clock net with a diode is still left as it is.
     - ``make check-targets`` fails on an SRAM offset outside 0.5 to 1.0 ns
   * - E7
     - Every buffer of a chain starts on the driver's pin, and legalization
       decides where it goes. Its displacement is not reported.
     - low
     - open: report the displacement of each balancing buffer
     - ``check_placement`` in the round
   * - E8
     - The plan said that ECO rounds keep the repaired base's tree, but they
       still add gate buffers and move registers.
     - low
     - The plan says that ECO rounds do not balance.
     - :doc:`plan`, Clock tree
   * - E9
     - The plan gave the padding threshold as 0.65 ns where the first buffer
       comes at 0.78 ns, said that late branches are never sped up, gave the
       port registers 300 ps in the timing budget against sign-off's 0.5 ns,
       and did not say that the balancing reads the latest arrival while the
       targets are judged on the midway one.
     - low
     - Each rule is stated once in :doc:`plan`, Clock tree and Timing budget.
     - :doc:`plan`

Review of release 1.1
---------------------

Release 1.1 (commit 3ac0a28) was reviewed with its release run before spare
cells and metal fixes were added as release 1.2 work (at commit c56173b,
outside the flow that main builds).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - The base has no spare cells, so a fix found after the masks are made
       needs every mask again.
     - high
     - Spare sets are placed after global placement (:doc:`plan`, Spare
       cells), and a functional change is made on both signed-off revisions
       by reconnecting them on Metal1 to Metal3 alone
       (``eco/metal/patch.py``).
     - open: the metal-fix configurations ``callington_cov_metal`` and
       ``callington_cov_eco_metal``, whose ``[frozen]`` table holds
       ``base_layers`` and every layer from Via3 up, have not run, because
       the patch's routing on Metal2 and Metal3 is not yet clean
       (``runs/run19_spares_metal_fix.rst``). The spare sets and the patch
       stage are not in the flow that main builds; they run at commit
       c56173b.
   * - R7
     - The ECO revision meets 6.94444 ns by 0.033 ns. Its round held 15 nets
       whose stored routes missed a pin, one of them at the start of the worst
       path, and the fix (``ECO_REROUTE_STALE``, +0.143 ns on the same round)
       was off in the released flow, as was ``ECO_DIODE_HOLD``.
     - medium
     - Both options were on in ``eco/eco.mk`` at commit c56173b. Main builds
       release 1.1's flow again, with both off.
     - open: run19's ECO round with both on stopped on GRT-0228 in its
       rebuffer-chain removal; run20's ECO round with both off ended at
       +0.076 ns (``runs/run20_run_control.rst``)
   * - R8
     - The chip cannot test the ten SRAMs. Their BIST inputs are tied
       inactive inside the block, and no port or register reaches them or
       reads their outputs directly, so a production memory test needs a
       change of ports or RTL.
     - medium
     - open: not for release 1.2, whose RTL is frozen. A chip that must test
       the SRAMs needs the BIST ports brought out (or a test mode that maps
       each SRAM's address, data and enables to ports).
     - open; README (Known weaknesses) and :doc:`integration` (Known misses)
   * - R9
     - The balancing's findings E1 and E2 bear directly on a base that is
       built again with spares in its rows.
     - medium
     - E1 and E2 are closed in ``eco/clock_balance.tcl`` (commit 054b169;
       see their rows), which main builds; the spare cells are not.
     - run21 (054b169, no spare cells): mean insertion delay 2.921 ns and
       spread 0.670 ns on the repaired base (``make check-targets``), after
       run19 (c56173b) held the mean (2.901 ns) and missed the spread
       (1.088 ns) and run20 (release 1.1's balancing) missed both. A base
       with spare cells has not been built with this balancing.
   * - R10
     - The README called density "unjudged" on the release databases, as if
       a check were missing.
     - low
     - Sign-off judges the kit's density rules only for a filled chip, and
       the block is delivered without metal fill. Fill and density belong to
       the chip. The README and :doc:`integration` say so and give the
       block's metal use.
     - README; :doc:`integration` (Hand-off views)

Review of the spare cells
-------------------------

The section Spare cells of :doc:`plan` and ``flow/scripts/spares.tcl`` were
reviewed with the requirements before the base was built again. The reviewer
read the first trial of the script on release 1.1's global placement, the
synthesized netlist and the release 1.1 base, and ran no flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The script set ``dont_touch`` before anything connected the spares'
       supplies, so ``global_connect`` skipped them (ODB-0383) and the
       placement check stopped the flow on 3,264 unconnected supply pins.
     - high
     - ``global_connect`` runs before ``dont_touch`` is set, and
       ``3_spares.rpt`` counts spare supply pins without a net.
     - the flow's placement check (CI's ``make place``); sign-off's grid and
       lvs checks on the base
   * - S2
     - The plan did not say which of several equal nets a new gate taps. On
       the release 1.1 base ``hwdata[25]`` reaches the AHB registers through
       three delay cells and ``hwdata[24]`` and ``hwdata[26]`` through two, and
       the SWEEPS fix makes new paths from them into ``write_sweeps``. A gate
       on the port side of a chain would lose 0.6 to 0.9 ns of hold delay
       against a hold margin of 0.051 ns.
     - medium
     - The patch takes the equal net behind the most buffer and delay
       stages, within 300 um of the changed registers (:doc:`plan`, Spare
       cells).
     - open: the hold check of both metal-fix configurations' whole runs,
       which have not run
   * - S3
     - The 200 um grid put 21 of 96 sets (3,316 um²) in the SRAM channels'
       partial blockages, 8 sets served tiles of 2 to 8 registers, the
       control rule gave a second set for a single ``run_*`` register, and the
       AHB tile's second set stood at the centre of all 204 registers of the
       tile, 30 to 90 um from the AHB registers.
     - medium
     - Registers in the channels count for nothing, tiles below 32 registers
       join the nearest full tile, and a second set needs 16 control
       registers and stands at their centre. A centre in a channel or on an
       SRAM moves to the nearest register.
     - ``3_spares.rpt`` (68 sets, two with a second set, on release 1.1's
       placement)
   * - S4
     - The plan's example of a tie cell for a changed IDENT bit is wrong,
       since synthesis folds IDENT into the read multiplexer, and the first
       fix needs three inverters where a set had two.
     - low
     - The plan records the worked case. A set now holds four inverters and
       two each of AOI and OAI.
     - :doc:`plan`, Spare cells; the patch reports of both metal fixes
   * - S5
     - The plan gave 16 cells a set where there were 17.
     - low
     - The table gives the new set's 22 cells.
     - ``3_spares.rpt``
