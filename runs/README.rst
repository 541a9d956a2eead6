Runs
====

Each run that decided something has a record beside this file, named after the
run. Layout figures are at the slow corner unless the note says otherwise.
The RTL is frozen at commit ``8e6e029`` (run R2), and the die is 2:1 from run
R5 on. Revision 2 (release 1.1) is ECO 1 on the layout of R5, from run E1 on. Runs G1
to G4 are the 130 MHz grade of revision 2, laid out anew at 7.692 ns, and
runs B6, L1 and L2 are revision 3, laid out anew at 8.695 ns. R10 is the
release run of release 1.3. Revision 4 is ECO 2 on the layout of L2, in the
metal and via layers only (run E2), and R11 is the release run of release
1.4. Runs C1 to C3 are the compact derivative of revision 4, laid out anew in
a 2,207.52 x 1,103.76 um outline, and R12 is the release run of release 1.5.
Runs B7 and F1 to F3 are revision 5, the four-SRAM derivative, in the outline
and pins of release 1.5, and R13 is the release run of release 1.6. Run M1 is
revisions 6 and 7 laid out anew as releases 1.7 to 1.9, and R14 is their
release run. Run M2 is revisions 8 and 9 laid out anew as releases 1.10 to
1.12, and R15 is their release run. Run T1 runs the pairs' pending input hold
rows again on the layout of M2.
``signoff.csv`` holds the figures of the last recorded sign-off run of each
configuration, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Note
   * - S1
     - c49174f
     - synthesis, ``TAPS`` 4 to 8
     - -1.10 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 588,304 um2 cells
     - ``TAPS`` = 4 gives 31,661 logic cells
   * - B1
     - 96fdd37
     - testbench, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every run passes; 4,352 and 4,191 cycles
   * - P1
     - c2edc3f
     - detailed placement
     - +1.081
     - 0.000
     - not repaired
     - n/a
     - n/a
     - die 2.896 mm2
     - ideal clocks, utilization 53.8%
   * - B2
     - 0e21a5d
     - mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - frame order fault found and fixed; 26 of 30 and 17 of 20 caught
   * - R1
     - b86f8c6
     - routed, GDS, full sign-off
     - +1.041
     - 0.000
     - +0.047 (fast)
     - 0
     - 0
     - die 2.896 mm2
     - FAIL on rtl, structure, crossings, record; layout checks pass
   * - R2
     - 07c3e0e
     - routed, GDS, full sign-off
     - +1.168
     - 0.000
     - +0.043 (fast)
     - 0
     - 0
     - die 2.896 mm2
     - SIGNOFF PASS for ``gangway_dcr``; RTL freeze
   * - R3
     - 07c3e0e
     - ``gangway_pair`` routed, full sign-off
     - +0.538
     - 0.000
     - -1.390 (inputs)
     - 0
     - 0
     - die 6.193 mm2
     - SIGNOFF OPEN: input hold against the pin clock; lane slack within 6 ps
   * - R4
     - 33e1434
     - ``make signoff`` from a clean checkout
     - +1.168
     - 0.000
     - +0.043 (fast)
     - 0
     - 0
     - die 2.896 mm2
     - block PASS, figures equal to R2; pair fails ``record`` (row committed later)
   * - B3
     - dd8a452
     - mutants and coverage, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - five survivors read as unreachable; 28 of 30, 18 of 20 (block)
   * - R5
     - f003e0b
     - both levels on the 2:1 die, flat timing, hand-off
     - +1.041
     - 0.000
     - +0.033 (fast)
     - 0
     - 0
     - die 2.926 mm2
     - block PASS; pair open on input hold, flat timing met
   * - R6
     - e2ffc18
     - release 1.0, ``make signoff`` from a clean checkout
     - +1.041
     - 0.000
     - +0.033 (fast)
     - 0
     - 0
     - die 2.926 mm2
     - every step passes; block PASS, pair open on input hold; figures equal to R5
   * - B4
     - 392db4a
     - testbench of revision 2, mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every run passes; the new runs catch each mutation of the changed lines but a hold on ``FRAMES_OUT``
   * - E1
     - fe978ae
     - ECO 1 on the routed 1.0 layout, sign-off of revision 2
     - +1.041
     - 0.000
     - +0.033 (fast)
     - 0
     - 0
     - 25 cells added, none moved
     - every check passes but ``record``, which had no row before
   * - B5
     - 27b11df
     - unit bench of the counters of revision 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 133 checks pass; fails on 1.0 and on each of 14 mutations, the hold on ``FRAMES_OUT`` included
   * - R7
     - b51dae6
     - release candidate 1.1, ``make signoff`` from a clean checkout
     - +1.041
     - 0.000
     - +0.033 (fast)
     - 0
     - 0
     - 25 cells added, none moved
     - every step passes; both blocks PASS, also with ``--release``; pair open on input hold; a pair mutant on the new hold survives
   * - R8
     - 52de073
     - release 1.1, ``make signoff`` from a clean checkout
     - +1.041
     - 0.000
     - +0.033 (fast)
     - 0
     - 0
     - 25 cells added, none moved
     - every step passes; both blocks PASS with ``--release``; pair open on input hold only; no survivor on the changed lines
   * - G1
     - 9d37316
     - the grade on the stages of 1.0, sign-off slack and electrical
     - +0.119
     - 0.000
     - +0.044 (fast)
     - 446 congested gcells at global route, routed clean
     - n/a
     - 34,418 cells
     - bank pins 0.03 to 0.14 ns after their capture registers
   * - G2
     - d21c048
     - bank clock subtrees, full sign-off with the release bars
     - +0.428
     - 0.000
     - +0.039 (fast)
     - routed clean (global figure not kept)
     - 0
     - die 2.926 mm2
     - bank pins 0.17 to 0.20 ns ahead; every check passes but ``record``
   * - G3
     - e25ed59
     - reset tree, full sign-off and its record
     - +0.431
     - 0.000
     - +0.039 (fast)
     - 968 congested gcells at global route, routed clean
     - 0
     - die 2.926 mm2
     - ``gangway_dcr_130`` PASS, every rule of the deck; worst reset pin +5.054 ns
   * - G4
     - 88eb216
     - the grade's views, pair, flat timing and lanes
     - +0.332 (flat)
     - 0.000
     - +0.032 (fast, flat)
     - routed clean
     - 0
     - n/a
     - pair open on input hold (-1.314 ns), flat timing met, lanes within 25 ps
   * - R9
     - 834ebd3
     - release 1.2, ``make signoff`` from a clean checkout
     - +1.041 (115 MHz), +0.431 (grade)
     - 0.000
     - +0.033 (fast, 115 MHz), +0.039 (grade)
     - routed clean
     - 0
     - die 2.926 mm2 each
     - every step passes; three blocks PASS with ``--release``; three pairs open on input hold only; every recorded figure again
   * - B6
     - c89f988
     - revision 3 at RTL: unit benches, locked bench, lockstep against revision 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unit benches 8 of 8, fail on 9 broken copies; block 12/12, pair 10/10; 0 of 2.1 million half-cycles differ
   * - L1
     - dd1134e
     - revision 3, first layout and a partial sign-off
     - +0.996 (flow)
     - 0.000
     - +0.054 (fast, flow)
     - 1,445 tracks over the adjusted capacity, routed clean
     - 0
     - 38,255 cells
     - 33.42 mW; rtl check error on an inferred memory; floorplan check fails at 58.4% utilization
   * - L2
     - c89f988
     - revision 3 with a gate for each slot pixel, full sign-off and its record
     - +0.874
     - 0.000
     - +0.022 (fast)
     - 143 tracks over the adjusted capacity, routed clean
     - 0
     - 35,329 cells, 56.9% routed
     - 33.28 mW; every check passes; bank read +1.065 ns
   * - R10
     - a9b00c0
     - release 1.3, ``make signoff`` from a clean checkout
     - +1.041 (115 MHz), +0.431 (grade), +0.874 (revision 3)
     - 0.000
     - +0.033 (fast, 115 MHz), +0.039 (grade), +0.022 (revision 3)
     - routed clean
     - 0
     - die 2.926 mm2 each
     - every step passes; four blocks PASS with ``--release``; four pairs open on input hold only; every recorded figure again
   * - E2
     - 0b8222d
     - ECO 2 on the routed layout of release 1.3, full sign-off and its record
     - +0.873
     - 0.000
     - +0.022 (fast)
     - none, 21 nets rerouted
     - 0 (full deck, 862 rules)
     - 0 cells added, removed, resized or moved; 10 spares used
     - revision 4; every check passes with ``--release`` but the first record; only Metal2 to Metal5 and Via1 to Via4 differ
   * - R11
     - 8042ed9
     - release 1.4, ``make signoff`` from a clean checkout
     - +1.041 (115 MHz), +0.431 (grade), +0.874 (revision 3), +0.873 (revision 4)
     - 0.000
     - +0.033 (fast, 115 MHz), +0.039 (grade), +0.022 (revisions 3 and 4)
     - routed clean
     - 0
     - die 2.926 mm2 each
     - every step passes; five blocks PASS with ``--release``; five pairs open on input hold only; every recorded figure again; DEFs of 1.0 to 1.3 unchanged

   * - C1
     - e6e336a
     - compact derivative, first floorplan, full sign-off
     - +0.319
     - 0.000
     - +0.020 (fast)
     - 600 tracks at global routing
     - 0 (full deck, 862 rules)
     - die 2.437 mm2, 68.5% routed
     - every check passes but the first record; corner-turn channel L at 86.5% routed, over the floorplan check's 75%
   * - C2
     - e6e336a
     - compact derivative, larger channels, global routing
     - +0.363 (global routing)
     - 0.000
     - n/a
     - 723 tracks
     - n/a
     - die 2.437 mm2
     - channels fill to the same share; overflow moves into the center channel; not kept
   * - C3
     - e0abff1
     - compact derivative, corner-turn channels at 40% at global placement, full sign-off and its record
     - +0.908
     - 0.000
     - +0.030 (fast)
     - 439 tracks at global routing
     - 0 (full deck, 862 rules)
     - die 2.437 mm2, 68.7% routed
     - release 1.5's layout; SIGNOFF PASS; corner-turn channels 70.0% and 57.3% routed
   * - R12
     - 3b3f19c
     - release 1.5, ``make signoff`` from a clean checkout
     - +1.041 (115 MHz), +0.431 (grade), +0.874 (revision 3), +0.873 (revision 4), +0.908 (derivative)
     - 0.000
     - +0.033 (fast, 115 MHz), +0.039 (grade), +0.022 (revisions 3 and 4), +0.030 (derivative)
     - routed clean
     - 0
     - die 2.926 mm2 each, 2.437 mm2 the derivative
     - every step passes; six blocks PASS with ``--release``; six pairs open on input hold only; every recorded figure again; DEFs of 1.0 to 1.4 unchanged
   * - B7
     - 592fbec
     - revision 5 at RTL: unit benches, stall margin of every revision
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unit benches 6 of 6, each fails on a planted fault; stall margin 286 cycles on revisions 1 to 4, 270 on revision 5; latency 4,191 and 4,199
   * - F1
     - 977556d
     - four-SRAM derivative, first layout and a partial sign-off
     - +0.204 (sign-off)
     - 0.000
     - +0.027 (fast, sign-off)
     - 17 tracks at global routing
     - not reached
     - die 2.437 mm2, 56.1% at the floorplan, 59.4% routed
     - corner-turn read +0.204 ns, the closest path; margin run failed on the locked constant 278; stopped in the deck
   * - F2
     - b4b244b, with the lead in the tree step (not committed)
     - frame SRAM clock lead at the tree step, slack, power and drop
     - +0.266 (sign-off)
     - 0.000
     - +0.026 (fast, sign-off)
     - 29 tracks at global routing
     - n/a
     - die 2.437 mm2
     - read +0.424 ns, but the balancer downsized 357 clock buffers and raised the mean arrival by 0.1 ns; not kept
   * - F3
     - 592fbec
     - four-SRAM derivative, clock lead after balancing, full sign-off and its record
     - +0.253
     - 0.000
     - +0.027 (fast)
     - 16 tracks at global routing
     - 0 (full deck, 862 rules)
     - die 2.437 mm2, 59.4% routed
     - release 1.6's layout; SIGNOFF PASS; corner-turn read +0.342 ns; 32.25 mW
   * - R13
     - d7e0e4a
     - release 1.6, ``make signoff`` from a clean checkout
     - +1.041 (115 MHz), +0.431 (grade), +0.874 (revision 3), +0.873 (revision 4), +0.908 (compact), +0.253 (four-SRAM)
     - 0.000
     - +0.033 (fast, 115 MHz), +0.039 (grade), +0.022 (revisions 3 and 4), +0.030 (compact), +0.027 (four-SRAM)
     - routed clean
     - 0
     - die 2.926 mm2 each, 2.437 mm2 both derivatives
     - 155 steps pass in 132 minutes; seven blocks PASS with ``--release``; seven pairs open on input hold only; every recorded figure again; DEFs of 1.0 to 1.5 unchanged
   * - M1
     - 50de919
     - revisions 6 and 7 at full size, compact and four-SRAM, full sign-off of blocks and pairs and their record
     - +0.903 (1.7), +0.736 (1.8), +0.196 (1.9)
     - 0.000
     - +0.028, +0.042, +0.033 (fast)
     - 262, 648 and 44 tracks at global routing
     - 0 (full deck, 862 rules)
     - die 2.926 mm2, 2.437 mm2 both derivatives
     - three blocks SIGNOFF PASS; pairs fail hold in both modes on the pin-clock count, shift now on a row of its own; status sweep fails on revisions 4 and 5
   * - R14
     - d4a61c6
     - release 1.9, ``make signoff`` from a clean checkout
     - +1.041 (115 MHz), +0.431 (grade), +0.874 (revision 3), +0.903 (1.7), +0.736 (1.8), +0.196 (1.9)
     - 0.000
     - +0.033 (fast, 115 MHz), +0.039 (grade), +0.022 (revision 3), +0.028 (1.7), +0.042 (1.8), +0.033 (1.9)
     - routed clean
     - 0
     - die 2.926 mm2 each, 2.437 mm2 both derivatives
     - 153 steps pass in 171 minutes; seven blocks PASS with ``--release``; seven pairs open on the two input hold rows only; every recorded figure again; DEFs of 1.0 to 1.3 as R13, of 1.7 to 1.9 as M1
   * - M2
     - 7467cc8
     - revisions 8 and 9 at full size, compact and four-SRAM, full sign-off of blocks and pairs and their record
     - +0.845 (1.10), +0.513 (1.11), +0.388 (1.12)
     - 0.000
     - +0.030, +0.027, +0.035 (fast)
     - 288, 327 and 27 tracks at global routing
     - 0 (full deck, 862 rules)
     - die 2.926 mm2, 2.437 mm2 both derivatives
     - three blocks SIGNOFF PASS; pairs open on the two input hold rows only; drop and one-word status sweeps fail on revisions 6 and 7
   * - R15
     - fc9c80f
     - release 1.12, ``make signoff`` from a clean checkout
     - +1.041 (115 MHz), +0.431 (grade), +0.874 (revision 3), +0.845 (1.10), +0.513 (1.11), +0.388 (1.12)
     - 0.000
     - +0.033 (fast, 115 MHz), +0.039 (grade), +0.022 (revision 3), +0.030 (1.10), +0.027 (1.11), +0.035 (1.12)
     - routed clean
     - 0
     - die 2.926 mm2 each, 2.437 mm2 both derivatives
     - 154 steps pass in 135 minutes; seven blocks PASS with ``--release``; seven pairs open on the two input hold rows only; every recorded figure again; DEFs of 1.0 to 1.3 as R13 and R14, of 1.10 to 1.12 as M2
   * - T1
     - 5f0e6f1
     - pair of release 1.10, timing group alone, on the layout of M2
     - +0.138 (pair)
     - n/a
     - -1.630 (slow, input hold from the pin clock)
     - n/a
     - n/a
     - n/a
     - the two pending input hold rows give M2's figures again with the sign-off command 1.6d
