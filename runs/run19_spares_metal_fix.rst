run19: spare cells in the base, and the first metal fix
=======================================================

run19 is the flow of release 1.2's commit d58a52a onwards: the committed
synthesis and floorplan (both byte-identical to release 1.1's), then global
placement with the spare sets of ``flow/scripts/spares.tcl`` and everything
after it, at eight threads. The repair stage and the patch trials below ran
on its databases in the working folder. It is not a release run.

Spare sets
----------

A first version of the script placed one set of 16 cells in every 200 um
tile with a register (96 sets, 15,154 um²). Its flow stopped in the
placement check on 3,264 spare supply pins without a net, because the cells
were made ``dont_touch`` before ``global_connect`` (review S1). The second
version, which the review of the plan shaped (S3 to S5), gives::

    spare sets: 68 in 66 tiles of 200 um with at least 32 registers, 2 with a second set for control registers
    registers in SRAM channels, not counted: 530
    spare area: 13201.6 um2, 1.12% of the other standard cells (1181467 um2)
    register to the nearest set, Manhattan: median 87.1 um, 95% within 153.2 um, farthest 292.9 um
    spare supply pins without a net: 0

The flow then ran to GDS with no detailed-route violation, and
``make check-floorplan`` passed on its placement.

Repair stage
------------

Three repair rounds (7, 7 and 8 threads) took setup from -0.825 ns to
+0.255 ns at the slow corner, but ended with one hold miss at the fast
corner, which sign-off's slack check on the repaired base confirmed::

    fail hold/func/fast_1p32V_m40C: -0.015076 ns (at least 0), u_snap_stage.stage_data[1]$_DFFE_PP_/Q to u_corner_turn.u_ct0.u_macro/A_DIN[1]; 1 of 19316 endpoints miss

The SRAM's clock arrives 0.04 ns after the launching register's, and the
round's hold repair left this endpoint in rounds 2 and 3 (15 hold buffers
elsewhere in round 3). ``make check-targets`` on sign-off's extraction fails
the ``core_clk`` arrival spread, 1.088 ns against 0.8 ns (2.349 to
3.437 ns), and ``u_ct1``'s clock, 0.472 ns before its capture registers
against at least 0.5 ns. The mean insertion delay passes at 2.901 ns.

The spares moved the placement, and the tree built on it has a later
ungated trunk than release 1.1's (3.44 ns against 3.41 ns at the latest
register) and earlier gated branches. The first round read the mean
insertion delay from the latest arrivals (2.88 ns before padding) where the
target check reads it midway between early and late, so it left 24 branches
early; rounds 2 and 3 took the mean midway, padded 56 buffers, and then
stopped where the mean would pass 2.9 ns, which left the engine gate and
``g_lane[6]``'s gate early.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - run19
   * - spare sets, area
     - none
     - 68, 13,202 um²
   * - setup after repair, slow
     - +0.282 ns
     - +0.255 ns
   * - hold after repair, fast
     - +0.051 ns
     - -0.015 ns
   * - ``core_clk`` spread, slow
     - 0.738 ns
     - 1.088 ns
   * - mean insertion delay, slow
     - 2.887 ns
     - 2.901 ns
   * - instances added or moved by repair
     - 1.53%
     - 0.91%

The patch
---------

The patched RTL's synthesis differs from the base netlist at seven
registers, found by ``eco/metal/cones.py`` (8,192 random patterns over both
netlists; the base's own synthesis against its layout differed only at the
scan outputs, which scan insertion rewires)::

    changed: u_ahb_regs.hrdata\[0\]$_DFFE_PN0P_ D
    changed: u_ahb_regs.hrdata\[24\]$_DFFE_PN0P_ D ... hrdata\[26\]
    changed: u_ahb_regs.write_sweeps\[0\]$_DFF_P_ D ... write_sweeps\[2\]
      u_ahb_regs.hrdata\[0\]$_DFFE_PN0P_ D = _030906_ | difference_0
      u_ahb_regs.write_sweeps\[1\]$_DFF_P_ D = net30913 | difference_2

Each register keeps its old next state and takes one gate with a difference
that is built from two or three nets near it. Cut at equal nets instead, the
patched netlist's cones took 41 gates (12 AOI, 14 inverters). Mapped onto
the spare types the patch takes 15 gates.

Routing the changed nets on Metal2 and Metal3 alone took several trials on
run19's databases (``eco/metal/patch.py``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Result
   * - t1
     - scratch copy, every other net held as special wiring
     - 11 violations, all at spare pins under held Metal2
   * - t1
     - the same, nets over the used spares routed again
     - 2 to 6 violations left after 30 to 64 iterations, 13 to 18 minutes
   * - t2
     - the same, nets beside every changed pin routed again (214)
     - 9 violations after 24 minutes
   * - t3, t4
     - the database itself, every net movable
     - routes clean in 14 minutes, but the changed nets climb to Metal4 and
       Metal5 (18 and 28 nets with wiring from Via3 up moved), even with
       their global routes moved down
   * - t5
     - the database with the routing layers cut to Metal2 and Metal3
     - stops with DRT-0415 on a port net that has wiring above Metal3
   * - t6
     - scratch copy, nets wholly inside it with no clock, port or wiring
       from Via3 up kept as ordinary routed nets that the router may move
       (3,672 of them)
     - 363 violations after 26 minutes, most of them between nets that the
       patch never touched, so the copy's own wiring of those nets does not
       stand up in it

Spares whose pins lie under a clock net or under wiring from Via3 up are
passed over (13 on run19's base), and inputs are taken only from nets that
the patch may route again, since 9,471 nets of the base carry wiring from
Via3 up or a clock.

``make metal`` on run19's repaired base with that form (67 nets over the
used spares routed again, 18,763 instances in the copy) ended after
49 minutes with 10 violations on changed nets (eight Metal2 spacings, two
shorts), and the stage stopped as it must::

    detailed routing of the changed nets: 10 violations on changed nets, 0 between held wiring
    error: the changed nets did not route clean

The committed stage is t1's second form, the nearest to clean: a scratch
copy with every other net held as special wiring, the nets over the used
spares routed again, spares under unmovable wiring passed over, and inputs
only from nets that may be routed again. Its last two violations on
release 1.1-style spares were Metal2 spacings between nets that it had
routed again, left after 64 iterations. A retry inside the same scratch
session, which also routes again the held nets beside each violation that
remains (up to twice), was added last and has not been run. No metal-fix database has routed clean yet, so neither
metal-fix configuration has been run; their targets stay open in
``signoff/pending``.

Tests of the patch
------------------

``make bench-metal`` (the patched testbench on the patched RTL through
``signoff --only design,bench``) passes all 12 runs in 39 s; CI runs it.
``make metal-discriminate METAL_VIEW=rtl`` passes: the committed testbench on
the patched RTL fails on the two IDENT checks and the legalization check
alone, and the patched testbench on the committed RTL fails on those and on
the SWEEPS read-back and the two SWEEPS_RUN checks alone. With
``METAL_RUNS=patched`` the patched testbench on a release 1.1 repaired base
netlist (Verilator, one random start) fails on the same six checks and
nowhere else (3 minutes). Fed inputs that must fail (either testbench on its
own RTL, an RTL with IDENT changed alone, an RTL with a further change of
LENGTH), the check failed each time. The committed testbench has not run on
a metal-fix netlist, since none exists.
