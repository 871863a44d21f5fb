run17 with calibrated repair rounds
===================================

The base is run17 (``runs/run16_closure.rst``): the flow's database is
unchanged. The repair stage was rebuilt on it with the round of commit
c022586 and the three rounds of commit 1d3bb42, eight threads (rounds 1 and 2
at seven), with the round's scripts read from a snapshot copy of ``eco/``
equal to that commit. Rounds 1 and 2 ran under the two-round rule of c022586
(round 2 then named ``repair``, its extraction ``repair1_cal``) and were
renamed to ``repair2`` and ``callington_cov_repair1`` before ``make repair``
of 1d3bb42 ran the third round; the files are the same. Commit 13f4605 later
added a branch to the round for an error (ODB-0372) that none of the three
repair rounds met.

Why the rounds missed
---------------------

Each round of run17's first repair closed its own figures with margin and
left sign-off short: round 2 ended at +0.341 ns on its own nominal extraction
where sign-off read -0.059 ns. Three causes were found by reading sign-off's
extraction, its header and the round's estimate side by side on the same
database:

- Corner scaling. Sign-off extracts once, nominally, and writes each corner's
  SPEF with its capacitance unit scaled: ``*C_UNIT 1.12 PF`` at the slow
  corner, 0.88 at the fast one, 1 at the typical. The round's estimate
  (the platform's ``setRC.tcl``) is one nominal set for all corners, and its
  end figure read the nominal extraction at both corners.
- Via resistance. The estimate gives a via cut 2 ohm; the technology, and so
  the extraction, 20 ohm on Via1 to Via4.
- Routed length. Over 1,060 nets of run17's second round with more than 2 fF
  of estimated wire, the slow extraction held 1.178 times the placement
  estimate's wire capacitance (median 1.166; tenth and ninetieth percentiles
  0.865 and 1.489), of which 1.12 is the corner.

The worst path of run17's second round shows the effect: a new
``sg13g2_buf_1`` (``fanout33323``) that the round placed beside a scan
successor 620 um from the rest of its loads drives 238 fF at 1.50 ns of slew
in sign-off's extraction.

A fourth fault was in the check for pins over a limit: ``report_check_types
-violators`` does not list a pin whose capacitance is over its limit by less
than about 1 fF (``u_bank3`` ``A_DOUT[47]``, 64.33 fF against 64 fF, which
sign-off reports); the verbose report names it with a slack of -0.00035 pF.
``set_max_capacitance`` on the pin leaves the limit at the Liberty value.

What changed (``eco/calibrate_rc.tcl``, ``eco/limit_buffers.tcl``)
--------------------------------------------------------------------

- The estimate of each corner takes the platform's layer and wire values with
  the capacitance scaled by the factor in that corner's SPEF header and by
  1.05 (1.178 / 1.12, the routed-to-estimated ratio above), and each via the
  technology's resistance (x 1.176 slow, x 0.924 fast).
- The round ends on a nominal extraction with the technology's cut
  resistances, read at each corner through a copy with that corner's
  capacitance unit.
- After the violators, the worst capacitance pin is read from the verbose
  report, and each output within 2 fF of its limit gets a buffer, until none
  is.
- The repair stage has three rounds (``REPAIR_ROUNDS``), each a file target
  from the one before.

Result
------

.. list-table::
   :header-rows: 1

   * - Round
     - Start (sign-off's extraction of its start)
     - End, the round's extraction by corner
     - Least capacitance slack at the end
     - Added (diodes) / resized / moved in the round
     - Routing violations
   * - repair1, from the base
     - setup -0.519 ns, TNS -7.28; hold -0.065 slow, -0.027 fast
     - setup -0.143 ns, TNS -0.169; hold +0.045 slow, +0.010 fast
     - -2.28 fF, ``g_bank[3].operand_i[10]`` Q
     - 369 (55) / 217 / 66; 0.48% of the base
     - 43
   * - repair2
     - setup -0.143 ns; hold +0.045, +0.010
     - setup +0.235 ns; hold +0.033, +0.034
     - -0.78 fF, ``u_bank3`` ``A_DOUT[48]``
     - 71 (7) / 29 / 8; 0.56% of the base over both
     - 0
   * - repair3
     - setup +0.229 ns; hold +0.033, +0.036
     - setup +0.269 ns; hold +0.092, +0.036
     - +4.42 fF, ``u_bank1`` ``A_DOUT[12]``
     - 13 (0) / 4 / 1; 0.58% of the base over all three
     - 0

Trials from run17's old first round (its variant ``repair1`` before this
change), same scripts:

.. list-table::
   :header-rows: 1

   * - Trial
     - End, the round's extraction by corner
     - Sign-off (``--only parasitics,slack,electrical``)
   * - c2: second round
     - setup +0.264 ns; hold +0.061 slow, -0.008 fast; ``u_bank1`` ``A_DOUT[14]`` 2.16 fF over
     - setup +0.26435 ns; hold -0.008312 ns fast (``stage_data[133]`` into ``u_ct2`` ``A_DIN[5]``); ``A_DOUT[14]`` 66.16 fF against 64
   * - c3: third round on c2
     - setup +0.261 ns; hold +0.061, +0.029; least capacitance slack +3.60 fF
     - not run

The round's end figures now equal sign-off's to the picosecond and the
femtofarad (trial c2), so a round knows at its end whether sign-off will pass.
What a round cannot know while it repairs is how routing its own changes moves
a few paths: the hold path of c2 lost 0.058 ns between the round's estimate
and its routing. The next round repairs that on exact parasitics with few
changes (c3: 22 cells, 4 resized).

ECO rounds at 6.94444 ns
------------------------

``make eco`` (two rounds, seven threads) from the repaired base, with the
round of commit 13f4605. The first attempt of round 1 stopped after eight
nets had been held on RSZ-0074: a later move of the setup repair tried to
disconnect a pin of a held net (ODB-0372). The round now holds that pin's
instance as well and runs the step again; round 1 then held 12 nets and 4
instances, round 2 13 nets and 2 instances.

.. list-table::
   :header-rows: 1

   * - Round
     - Start (sign-off's extraction), 6.94 ns
     - End, the round's extraction by corner
     - Added (diodes) / resized / moved in the round
     - Added or moved, share of the base's 91,956 instances
   * - eco1
     - setup -0.020 ns, TNS -0.042; hold +0.092 slow, +0.036 fast
     - setup +0.114 ns; hold +0.091, +0.036
     - 4 (1) / 44 / 14
     - 0.02%
   * - eco2
     - setup +0.114 ns; hold +0.091, +0.036
     - setup +0.043 ns; hold +0.091, +0.036
     - 4 (0) / 4 / 1
     - 0.03% over both rounds (8 added, 48 resized, 15 moved)

The repaired base already stood within 0.020 ns of 6.94 ns, since its rounds
repair setup to a margin of 0.25 ns over their estimate. The second round
repaired the endpoints still under that margin on its estimate, and the
routing of its changes took 0.071 ns back; the result still passes. Both
rounds keep the macros and the clock root, and the least capacitance slack
is 4.42 fF at both ends.

Whole runs
----------

- Base: ``signoff run signoff/callington_cov.toml -j 8 --record`` on the
  variant ``repair``: SIGNOFF PASS, 29 passed; setup +0.26897 ns, hold
  +0.035681 ns, power 150.48 mW, DRC 6,040 s.
- ECO revision: ``signoff run signoff/callington_cov_eco.toml -j 14 --record``
  on the variant ``eco``: SIGNOFF PASS, 30 passed; setup +0.043398 ns at
  6.94444 ns, hold +0.035556 ns, power 156.74 mW, DRC 5,875 s. A first whole
  run (seven jobs) failed power and IR: the configuration let the power
  workload run at the bench's default base period, which the power check
  refuses for a mode signed off at 6.94444 ns. The configuration now passes
  ``+period_ns=6.94444`` to the workload; that run was stopped in DRC.

The round's end figures and sign-off's agree: base +0.269 ns and
+0.26897 ns, ECO +0.043 ns and +0.043398 ns.
