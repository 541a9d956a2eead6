E1: ECO 1 on the routed 1.0 layout
==================================

Revision 2 holds the three drop counters at 0xFFFF and reads version 2 in
``ID``. It was made as a functional ECO on the routed database that release
1.0 signed off (``build/flow/gangway_dcr/10_final``, run R5), with
``make eco1 eco1-gds`` (``flow/eco1.tcl``), and signed off with
``signoff/gangway_dcr_eco1.toml``. The RTL change is ``eco/eco1/rtl.patch``,
applied to a copy of the sources under ``build/eco1/src``. The figures below
are from commit ``fe978ae``.

Estimate
--------

The change was sized from the logic before the layout script was written:

================================================ =====
Logic                                            Cells
================================================ =====
each drop counter: four NAND4 over its 16 bits,  3 x 6
one NOR4 for all ones, one gate that passes the
event while the count is not full
``ID``: two NOR4 for address 0, a NAND2 and a    7
NOR4 for a served read, an AND3, one gate each
on response bits 8 and 9
total                                            25
================================================ =====

The configuration's goal allows twice the estimate, 50 cells. No start cell
had to be removed. A read of ``ID`` loads the response register from a
constant that differs only in bits 8 and 9, so the two bits are corrected at
the register's data pins, and the read multiplexer of 1.0 stays as it is.

The patch
---------

The script finds each counter's event register (``u_frame_in.count_*``) and
the gates that it drives. The gates whose fan-out reaches only the count are
moved to the gated event, and the one that sets the sticky status bit keeps
the raw event. Each of the three events reached its count through two gates.
Each new cell was put where fill cells of exactly its width stood, nearest the
mean of the cells that it connects (2.6 to 23.8 um away). That removed 50 fill
cells and moved no other cell. Detailed placement, with every other cell
locked, found nothing to move. The 91 nets with a new pin lost their wires,
incremental global routing rerouted them with 25 neighbours at a congested
spot, and detailed routing ended with 0 violations and 0 antenna violations.
The stage takes under a minute.

On the flow's own extraction at the slow corner, every path through a new
cell has +3.391 ns of setup slack or more and +0.903 ns of hold slack or more.
The paths from ``cmd_addr`` into the response register are a crossing from
``cfg_clk`` and are held by the crossing's maximum delay (+5.477 ns). The
stage stops when the patched layout breaks any slew, capacitance or fanout
limit; with a limit of 0.05 ns set by hand it stopped as it should.

Failures on the way
-------------------

The first sign-off of the patched layout could not read its netlist:

::

  ERROR rtl  error run: yosys exited with 1: final.v:139023: ERROR: Cannot add cell `\eco1_drop_abort_event'
             because a signal with the same name was already created
  FAIL  parasitics  fail slow_1p08V_125C: 25 of 42328 loaded nets have no or partial parasitics

Each new cell and its output net had the same name. The nets now carry the
suffix ``_net``, and both checks passed.

Equivalence then left 17 registers undecided:

::

  ERROR equiv  error registers: 17 of 6760 registers' next states are undecided:
               u_descan.product[13], u_descan.product[14], ... and 12 more

The patched RTL had been synthesized with the settings of 1.0, and synthesis
had mapped the scan-position multiplier of ``u_descan`` in another way (34,231
cells against 34,156), which the prover could not pair with the 1.0 gates
within its limits. Synthesis now repeats the 1.0 run to write down how it built
each operator (its netlist must equal 1.0's byte for byte), and builds the
patched RTL with those choices (39 of 39 operators built alike, 34,087 cells).
The equivalence check then passed all 6 items in 29 s.

Sign-off
--------

::

  SIGNOFF FAIL gangway_dcr_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
  error run: runs/signoff.csv has no row for gangway_dcr_eco1: run once with --record, and commit it

Every check but ``record`` passed, which needs a first recorded run of the
new configuration. The figures were recorded with ``--record`` on the checks
that give them, and the full run of the release repeats them.

=============================================== ================= ===================
Figure                                          1.0 (R5)          revision 2 (E1)
=============================================== ================= ===================
setup slack, slow                               +1.041 ns         +1.041 ns
hold slack, slow / typical / fast               +0.137 / +0.073   +0.137 / +0.073
                                                / +0.033 ns       / +0.033 ns
clock mean arrival, slow / fast                 1.503 / 0.636 ns  1.503 / 0.636 ns
clock skew (sign-off)                           0.283 ns          0.283 ns
cell area                                       762,070 um2       762,331 um2
wire length                                     2,895,490 um      2,899,356 um
power on the workload                           42.96 mW          42.96 mW
static drop                                     0.054%            0.054%
DRC, LVS, antennas                              clean             clean
mutants, all / control                          93.3% / 90%       93.3% / 90%
line / branch coverage                          100% / 99.72%     100% / 99.72%
bench runs (gate level: each on two netlists)   11                12, and 1 extra
=============================================== ================= ===================

The frozen check compared the patched layout with the 1.0 DEF and kept ports,
pins, pin order, outline, clock tree and placement (6 of 6):

============== =====
Figure         Value
============== =====
cells_added    25
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  116
============== =====

The fill cells that the new cells replaced are not counted as removed cells.
The goals passed (5 of 5), with no start cell moved and 25 cells added
against at most 50.

Equivalence outside the sign-off command
----------------------------------------

``make eco1-equivalence`` proved the patched layout's netlist equal to the
patched RTL in functional mode (``Verdict: EQUIVALENT``, 100 s at 4 threads).
The same proof of the 1.0 netlist against the patched RTL failed, as it must,
with 16 differing points at the coefficient memories' data pins, which take
the response register's bits 8 and 9 on a coefficient write.

Not run here
------------

The views, the pair, the scan flush and the four-state reset run on the
patched layout are recorded with the release run of 1.1. The event in the
same cycle as ``CLEAR_COUNTS`` is not reached by any bench run (run B4).
