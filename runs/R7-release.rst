R7: release candidate 1.1 from a clean checkout
===============================================

``RUN_NAME=R7 make signoff`` (``SIGNOFF_JOBS`` = 7) was run in a fresh clone of
commit ``b51dae6`` beside the project's checkout, with no build folder:
release 1.0 from the sources to GDS and its sign-off, ECO 1 on its routed
database and the ECO's sign-off, the views of the patched block, the pair on
them and its sign-off, the views of 1.0 and the LEF comparison, the project's
own checks on release 1.1 and its hand-off package with the read-back. It took
60 minutes.

::

  --- build_block passed         --- build_eco1 passed         --- signoff_eco1 passed
  --- build_views_eco1 passed    --- build_pair passed         --- signoff_block passed
  --- signoff_pair passed        --- build_views passed        --- lef_compare passed
  --- scan_flush passed          --- scan_chains passed        --- reset_known passed
  --- counters passed            --- clock_tree passed         --- clock_tree_corners passed
  --- utilization passed         --- floorplan passed          --- tm2_spacing passed
  --- pair_flat passed           --- lane_slack passed         --- port_window passed
  --- equivalence_eco1 passed    --- handoff passed            --- handoff_check passed
  24 passed, 0 failed, 0 open

  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  slack        30 of 36 items passed, 38 s
  SIGNOFF OPEN gangway_pair_eco1 (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, goals, faults

The ``lock`` check passed in all three configurations (0 of 22 locked files
missing or changed), since the clone stands beside the project's checkout.
``record`` passed on all three (17, 17 and 15 items). ``signoff_pair`` counts
as passed because the command exits 0 on OPEN; the six open items are the
pending row of the pair's input hold against its pin clock, with the figures
of run R5 to the picosecond (-1.2138, -0.80309 and -0.56796 ns at slow,
typical and fast).

Why R7 is not the release run
-----------------------------

The pair's sign-off drew its mutants from the patched sources, and one of
them, number 2, lies on a changed line: bit 5 of ``u_lane0.u_regs.drop_no_buffer``
stuck at 0 in ``~&drop_no_buffer``, which takes the hold away. No pair run took
``DROP_NO_BUFFER`` to 0xFFFF, so it survived::

  PASS  mutants      2 of 2 items passed, 509 s     (all 93.3%, 28 of 30; control 100%)
        note: survivor 2 (all): build/eco1/src/rtl/gw_regs.sv:324: u_lane0.u_regs.drop_no_buffer[5]
              stuck at 0 in '~&drop_no_buffer' ...
        note: survivor 17 (all): build/eco1/src/rtl/gw_sram_512x64.sv:16: ... write stuck at 0 in '~write' ...

The check passed, since the bar is 85%, but a survivor needs a better test.
Commit ``610b1c6`` adds the pair run ``saturate``, which on each lane takes
``DROP_MALFORMED`` and ``DROP_NO_BUFFER`` to 0xFFFE, 0xFFFF and two drops past
it, lets the held frames out and clears the counters. With the hold of
``DROP_NO_BUFFER`` taken out of the patched ``gw_regs.sv`` in a scratch copy,
the run fails::

  ERROR at 1328142.000 ns: block 0, two no-buffer drops past 0xFFFF, DROP_NO_BUFFER: register 0x06 reads 00000001, expected 0000ffff

and on the unchanged copy it passes (about 115,000 cycles, 0.8 s in Verilator;
the pair's ``bench`` check then passed 14 of 14 items). Survivor 17 is the
pair's survivor of run R5. The release run on the commit with this run is R8.

Release bars
------------

On the build of R7, both block configurations were run again with
``--release`` and their own ``--out`` folders:

::

  signoff run signoff/gangway_dcr_eco1.toml --release -j 7 --out build/signoff_release/gangway_dcr_eco1
  signoff run signoff/gangway_dcr.toml --release -j 7 --out build/signoff_release/gangway_dcr

::

  SIGNOFF PASS gangway_dcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both passed in 13 minutes side by side. Under the release bars, coverage and
mutants count the design's own bench alone, without the ``[[extra_bench]]`` run
``saturate_abort``, and gave the same figures (93.3% / 90% and 100% /
99.72%). Both runs note that the kit's extra rules were not run, since the
block has over 10,000 cells; the density of the layout is not checked either
(``note: density was not checked`` in ``drc``). ``make signoff`` now runs
both block configurations with ``--release`` (commit ``92e0d4a``); the
pair's is run without it, since its open pending row would fail it.

Figures of R7 against the README
--------------------------------

=================================== ==================================== ======================================
Figure                              README (run)                         R7
=================================== ==================================== ======================================
frame interval, latency             4,352, 4,191 cycles (R5)             4,352, 4,191 cycles (both blocks)
die                                 2,926,264 um2 (R5)                   2.9263e+06 um2, both blocks
setup slack, slow (1.1)             +1.041 ns (E1)                       +1.0414 ns
hold slack, fast (1.1)              +0.033 ns (E1)                       +0.032963 ns
setup, hold of 1.0                  +1.041, +0.033 ns (R5)               +1.0411, +0.032963 ns
static drop, power (1.1)            0.054%, 42.96 mW (E1)                0.0543%, 42.962 mW
DRC, LVS                            clean (E1)                           0 markers, 0 opens, both blocks
mutants, all / control (block)      93.3% / 90% (E1)                     93.3% / 90%, survivors 8, 29, 95, 103
coverage (block)                    100% / 99.72% (E1)                   100% / 99.72%
ECO cells added / removed /         25 / 0 / 0 / 0, 116 nets (E1)        25 / 0 / 0 / 0, 116 nets rerouted
resized / moved
scan chains                         8 chains, 6,759 flops (R5)           flush passes on the ECO netlist; same
                                                                         flops in the same order as 1.0
clock insertion, slow (1.1)         1.504 to 1.794 ns, 0.291 ns (R5)     1.504 to 1.795 ns, skew 0.291 ns
pair flat timing                    hold +0.024 ns fast, input hold      the same, every endpoint met
                                    +0.084 ns fast (R5)
lane slack                          within 24 ps slow, 7 ps fast (R5)    the same
pair mutants, all / control         96.7% / 100% (R5, 1.0 draw)          93.3% / 100% (draw of revision 2)
pair coverage                       100% / 99.16% (R5)                   100% / 99.16%
LEF of 1.1 against 1.0              equal (H3 dev run)                   equal: 271 pins, 319 shapes,
                                                                         6 obstructions
equivalence, ECO netlist to         EQUIVALENT (E1)                      EQUIVALENT
patched RTL
=================================== ==================================== ======================================

The ECO configuration's ``synth_cells`` (34,087) counts the patched RTL
synthesized with the operator choices of 1.0, the file that ``equiv`` and
``rtl`` read as ``files.synth``; synthesis maps the rest of that netlist
afresh, so it holds 69 fewer cells than the 1.0 netlist (34,156), mostly
buffers and inverters. The layout of 1.1 is the 1.0 layout with 25 cells
added.

Not run in this run: ``make check`` (run by continuous integration), ``make
bench-four-state`` and ``make bench-random-start`` on revision 2.
