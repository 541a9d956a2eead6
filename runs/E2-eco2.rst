E2: ECO 2 on the routed layout of release 1.3
=============================================

Revision 4 adds ``STATUS.SATURATED`` and reads version 3 in ``ID``. It was
made on the final routed database of release 1.3 (``build/lp/flow/10_final``,
runs L2 and R10) in the metal and via layers only, with ``make eco2-grt
eco2 eco2-gds`` (``flow/eco2.tcl``), and signed off with
``signoff/gangway_dcr_eco2.toml``. The RTL, model and bench changes are the
patches in ``eco/eco2``, applied to a copy of revision 3's sources under
``build/eco2/src``. The layout script is that of commit ``63993e5``, and the
figures below are from commit ``0b8222d``.

Estimate
--------

The change was written as gates of the spare kinds before the layout script
(the plan, section Revision 4): ten gates, three ``nand2``, three ``inv_2``,
two ``o21ai``, one ``and2`` and one ``nor2``, which need two spare clusters
because each holds one ``o21ai``. It joins 21 nets, so the estimate of
rerouted nets is 21 and the goal allows 42.

The script found every net by its logic function:

::

  DROP_MALFORMED at 0xFFFF: _01662_
  DROP_NO_BUFFER at 0xFFFF: _00795_
  DROP_ABORT at 0xFFFF: _01513_
  request served: _00826_
  address of ID: _01176_
  address of STATUS: _01044_
  response bit 8: data _01314_
  response bit 12: data _01380_

and chose spares 16_0, 16_4, 16_7 and 16_8 of cluster 16 and 17_0, 17_1,
17_2, 17_4, 17_5 and 17_8 of cluster 17, at a cost of 2,217 um (the plan
gives each gate's spare).

Global routing
--------------

The change was judged at incremental global routing first (``make
eco2-grt``, with the picture ``make eco2-grt-image``). Only the 21 changed
nets were routed, with no overflow on any layer:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          115982            21            0.02%             0 /  0 /  0
  Metal5          565215           200            0.04%             0 /  0 /  0
  Total          1295004           390            0.03%             0 /  0 /  0

The new nets were 14 to 245 um long (``eco2_data8_net``, from cluster 16 to
response bit 8, the longest), and the estimate from the global routes gave
+0.908 ns of setup and +0.150 ns of hold at slow for the whole block, with
every path through a used spare at +2.462 ns of setup or more. The picture
showed the new nets between the two clusters and the response registers,
and the longest changed nets reaching out to the far loads of the write flag
and the served request, which they had before. Detailed routing went ahead.

.. image:: ../doc/images/gangway_dcr_eco2_grt_changes.png
   :alt: the changed nets as flywires after global routing, the used spares in red

Detailed routing then made the wires of the same 21 nets in under a second,
with 0 violations and 0 antenna violations (``make eco2``).

.. image:: ../doc/images/gangway_dcr_eco2_changes.png
   :alt: the changed nets after detailed routing, new nets in yellow and changed ones in green

On the flow's extraction at slow every path through a used spare has
+2.393 ns of setup slack or more and +1.228 ns of hold, and no slew,
capacitance or fanout limit is broken at the cells of the changed nets.

Sign-off
--------

::

  SIGNOFF FAIL gangway_dcr_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
  error run: runs/signoff.csv has no row for gangway_dcr_eco2: run once with --record, and commit it

Every check passed with the release bars except ``record``, which needs a
first recorded run of the new configuration. ``--record`` is refused
together with ``--release``, so a run without the bars recorded the
figures, and the next run with the bars, which also ran the four planted
faults, passed:

::

  SIGNOFF PASS gangway_dcr_eco2: 32 passed; not applicable: rebuilt, levels
  SIGNOFF OPEN gangway_pair_eco2 (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, goals, faults, record

The pair's recording run read the block's recording run, and is open only on
the pending row of the sign-off command.

The frozen check compared the ECO's DEF with release 1.3's and kept ports,
pins, pin order, outline, clock tree, placement, the base layers and the
TopMetal1 and TopVia1 layers of the grid (9 of 9):

============== ===== ======
Figure         Value Goal
============== ===== ======
cells_added    0     0
cells_removed  0     0
cells_resized  0     0
cells_moved    0     0
nets_rerouted  21    42
============== ===== ======

=============================================== ================= ===================
Figure                                          revision 3 (L2)   revision 4 (E2)
=============================================== ================= ===================
setup slack, slow                               +0.874 ns         +0.873 ns
hold slack, slow / typical / fast               +0.161 / +0.101   +0.161 / +0.101
                                                / +0.022 ns       / +0.022 ns
clock mean arrival, slow / fast                 1.883 / 0.792 ns  1.883 / 0.792 ns
cell area                                       800,085 um2       800,085 um2
wire length                                     3,177,260 um      3,178,997 um
power on the workload                           33.283 mW         33.275 mW
static drop, VDD / VSS                          0.061% / 0.046%   0.061% / 0.046%
DRC with the release bars, LVS, antennas        clean             clean
mutants, all / control                          93.3% / 90%       93.3% / 90%
line / branch coverage                          100% / 99.73%     100% / 99.73%
faults planted and caught                       none listed       4 of 4
=============================================== ================= ===================

The draw of mutants left the four survivors of revision 3's block draw (8,
29, 95 and 103) and drew none in the new lines of ``gw_regs``. The four
faults of the configuration stand in for them: ``ID`` version 2,
``SATURATED`` on bit 13, ``SATURATED`` at 0xFFFE, each caught by the bench,
and ``SATURATED`` without ``DROP_ABORT``, caught by the unit bench of the
register unit (``make eco2-units``), since only the extra saturate run brings
``DROP_ABORT`` to 0xFFFF from the ports.

The full deck without the release bars (862 rules) ran once on the ECO's GDS
(sha256 ``60aa5af0``), with no violation, in 1,710 s. Density was not
checked.

Own checks
----------

============================================ ===================================================
Check                                        Result
============================================ ===================================================
equivalence of the ECO netlist with          ``Verdict: EQUIVALENT`` (``make eco2-equivalence``);
revision 4's RTL                             against revision 3's RTL it fails at
                                             ``cfg_rdata[8]``, as it must
mask layers against release 1.3              Metal2 to Metal5 and Via1 to Via4 differ (22 to 83
(``make eco2-gds-compare``)                  XOR shapes a layer, 0.7 to 353 um2); every other
                                             layer, Metal1, TopVia1 and TopMetal1 included, is
                                             the same
LEF against release 1.3                      pins, order, outline, obstructions and antenna
                                             figures equal
clock tree against release 1.3               the same 2,538 cells in the same places and the same
                                             6,913 sinks; at slow 1.886 to 2.296 ns, skew
                                             0.410 ns; typical 1.181 to 1.502 ns, 0.321 ns; fast
                                             0.773 to 1.041 ns, 0.268 ns
scan chains against revision 3               8 chains, 6,905 flops, same flops in the same order;
                                             flush through every chain passes
four-state reset on the ECO netlist          passes
spares (``make eco2-spares``)                10 used in clusters 16 and 17, 420 free; no cell
                                             added, removed or moved against the start
unit benches (``make eco2-units``)           counters and STATUS pass; STATUS fails 53 of 553
                                             checks on revision 3
model (``make eco2-model-check``)            81 passed
floorplan check                              28,849 passed
============================================ ===================================================

The pair on revision 4's views
------------------------------

``gangway_pair_eco2`` is open only on the pending row of the sign-off
command (input hold against the pair's pin clock). Flat timing of the pair
(``make pair-flat RELEASE=1.4``) meets every endpoint of both modes at the
three corners, with hold +0.150 / +0.093 / +0.015 ns and hold from the
pair's inputs +0.268 / +0.126 / +0.039 ns at slow, typical and fast. The lane
paths through the views agree with flat timing within 40 ps at slow and
28 ps at fast, with no violation, and no TopMetal2 run is closer than 5 um
beside a wide line.

A trial hand-off package of release 1.4 (``make handoff HANDOFF_RELEASE=1.4
RUN_NAME=E2``) held 74 files, and ``make handoff-check HANDOFF_RELEASE=1.4``
read it back with 1,842 checks passed and none failed, among them the use of
every spare against the final DEF and the layer comparison against release
1.3's GDS.

Failures on the way
-------------------

The first timing step of the ECO stopped on its own limit check:

::

  the patched layout breaks a limit:
  u_corner_turn.u_ct_bank3.u_macro/A_DOUT[56]    0.00    0.00   -0.00 (VIOLATED)

The SRAM data outputs carry a capacitance limit of 0 in the flow platform's
Liberty, and release 1.3's own final report lists the same 512 pins. The
check now stops only on a violation at a cell that a changed net reaches, and
counts the rest (512, as in the start layout).

The first sign-off of the pair failed ``levels``, because the block's report
still said FAIL on its missing record, and ``record`` for the same reason.
The trial package was refused once, because the block's sign-off had been
run again after the views were written, and its new extraction was not the
file that the views copied. The views were written again from it, as
``make signoff`` does after each sign-off.

Not checked
-----------

- The 16-bit detects were matched on 98 patterns, not all 65,536; the
  equivalence proof of the whole netlist covers them.
- Density was not checked in any run.
- The block bench cannot place a drop in the cycle of a ``STATUS`` read or a
  clear; only the unit bench reaches those cases.
