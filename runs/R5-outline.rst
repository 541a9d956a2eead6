R5: both levels on the 2:1 die, flat timing of the pair, and the hand-off
=========================================================================

The block was rebuilt from the floorplan on the RTL frozen at ``8e6e029``,
with a die held to exactly twice its height, then signed off, and the pair was
rebuilt on its new views. The figures below come from the sign-off runs with
``--record`` on commit ``f003e0b`` (the same layout as the first runs of this
record, ``runs/signoff.csv``), and from ``make pair-flat lane-slack
port-window clock-tree-corners handoff handoff-check`` on that layout.

Outline
-------

The floorplan check now holds the die, not only the core, to 2:1 within one
manufacturing grid step. On the layout of run R2 it failed:

::

  FAIL die 2394.240 x 1209.600 um is not twice as wide as tall (width off by -24.960 um, allowed 0.005 um)
  21505 passed, 1 failed

The east and west margins grew from 10.08 um to 22.56 um, and the die is
2,419.20 x 1,209.60 um (2,926,264 um2) around the same core, regions and SRAM
places. The plan derives the choice. The limits' goal of at most 2,926,265 um2
passes, and the check passes on the new die (21,506 items).

First sign-off of the new layout
--------------------------------

The first sign-off failed on electrical alone:

::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst _45492_/A 2.831 ns (at most 2.507), _45491_/Y 2.827 ns (at most 2.507)

The net joins an ``a22oi_1`` in the middle band of column L to an inverter in
its corner-turn channel, 283 um north, across bank 0. After detailed routing
it had 0.125 pF of wire and 1.67 ns of slew, well inside the ECO's 15% margin,
but the ECO's own routing detoured it to 0.195 pF, although the ECO had not
touched it. The ECO now runs a second round on a fresh extraction that
repairs slew and capacitance alone (commit ``2032d8a``). That round found this
one net and buffered it, and the electrical check passed (19 of 19).

Block
-----

::

  SIGNOFF PASS gangway_dcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================================== ========================= =========================
Figure                               R2 (old die)              R5
==================================== ========================= =========================
die                                  2,394.24 x 1,209.60 um    2,419.20 x 1,209.60 um
setup slack, slow                    +1.168 ns                 +1.041 ns
hold slack, slow / typical / fast    +0.163 / +0.089 / +0.043  +0.137 / +0.073 / +0.033
clock mean arrival (sign-off), slow  1.625 ns                  1.503 ns
clock skew (sign-off)                0.271 ns                  0.283 ns
own script: clk insertion, slow      1.576 to 1.807 ns         1.504 to 1.794 ns
port register skew                   0.104 ns                  0.071 ns
static drop                          0.066% / 0.049%           0.054%
power on the workload, typical       42.88 mW                  42.96 mW
utilization placed / routed          53.9% / 55.6%             53.9% / 55.5%
mutants, all / control               93.3% / 90%               93.3% / 90%
==================================== ========================= =========================

The sign-off extraction gives a shorter clock than the flow's own (1.503
against 1.594 ns late at slow), and the views now take the sign-off
extraction at each corner (commit ``cadbcb1``). Before, they took the flow's
extraction scaled by corner, and the lane inputs and outputs through them
differed from flat timing on sign-off's parasitics by up to 77 ps at slow.

Pair
----

The pair die grew with the block's to 2,499.84 x 2,502.36 um. The pair's
sign-off is open on the same rows as in run R3, and passes every other check:

::

  OPEN  slack        30 of 36 items passed
          fail hold/func/slow_1p08V_125C: -1.2134 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 92 of 235 endpoints miss
          fail hold/func/typ_1p20V_25C: -0.80284 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 92 of 235 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.56781 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 178 of 235 endpoints miss

These rows stay in ``signoff/pending`` with a reason that starts with
``tool:``. The row was tried again with the sign-off command of this session
(1.6d) on the layout of run R3, and gave the same figures as before. Setup is
+0.718 ns.

The project's flat timing of the pair now stands in for them. It reads both
blocks' final netlists and sign-off parasitics under the pair's, with the
pair's constraints of each mode, so that the budgets count from the blocks'
mean register arrival, and times every endpoint:

::

  mode   corner  setup   hold   recovery  removal  input hold  endpoints s/h/rc/rm  clk arrival  cfg_clk arrival
  func   slow    0.965   0.122  2.522     1.314    0.441       29418/29052/966/958  1.7433       0.7363
  func   typ     2.478   0.063  4.862     0.684    0.252       29418/29052/966/958  1.1170       0.4727
  func   fast    3.179   0.024  6.189     0.259    0.084       29418/29052/966/958  0.7572       0.3270
  shift  slow    24.135  0.122  23.862    none     0.441       29446/29052/966/0    1.7433       0.7363
  shift  typ     27.168  0.063  27.005    none     0.252       29446/29052/966/0    1.1170       0.4727
  shift  fast    28.901  0.024  28.791    none     0.084       29446/29052/966/0    0.7572       0.3270
  PASS every endpoint of both modes met at slow, typical and fast, every loaded net annotated

The input hold that sign-off misses by 1.213 ns at slow is met there by
+0.441 ns. Shift has no removal endpoint, since the hold false path of
``rst_n`` also removes removal. The script failed, as it should, on a
sign-off folder without its typical parasitics, on a truncated SPEF and on one
with 20 nets cut out.

The lane comparison now covers the lane inputs into ``u_lane0``, the joint
and ``u_lane1``'s lane outputs. In both runs the register outside the pair
sits at the blocks' mean register arrival measured flat (1.7433 ns at slow,
0.7572 ns at fast):

::

  corner  clk arrival ns  path    pins  setup views  setup flat  setup diff ps                 hold views  hold flat  hold diff ps
  slow    1.7433          input   76    2.389        2.368       +21 (lane_s_first[3])         0.647       0.670      -24 (lane_s_data[22])
  slow    1.7433          joint   57    5.665        5.669       -5 (u_lane0/lane_n_data[1])   1.338       1.340      -3 (u_lane0/lane_n_data[47])
  slow    1.7433          output  57    2.451        2.475       -24 (lane_n_data[15])         0.723       0.702      +21 (lane_n_data[6])
  fast    0.7572          input   76    3.464        3.458       +6 (lane_s_data[5])           0.191       0.198      -7 (lane_s_data[27])
  fast    0.7572          joint   57    7.445        7.447       -2 (u_lane0/lane_n_valid[0])  0.412       0.413      -1 (u_lane0/lane_n_data[41])
  fast    0.7572          output  57    3.507        3.514       -7 (lane_n_data[15])          0.214       0.208      +6 (lane_n_data[6])
  PASS every lane path within 150 ps of flat timing, with no setup or hold violation

TopMetal2 spacing passes in the pair's layout and in its merged GDS.

Hand-off
--------

``make handoff RUN_NAME=R5`` wrote 70 files. The constraints of each mode and
corner, with the clock reference resolved to a register clock pin, gave the
same port slacks in the timer as the committed constraints with the sign-off
helper (largest difference 0.000 ps, ``check_setup`` clean), and ``make
handoff-check`` read the package back:

::

  outline: DEF die (0.000 0.000) (2419.200 1209.600), LEF size (0.000 0.000) (2419.200 1209.600), GDS boundary (0.000 0.000) (2419.200 1209.600), GDS extent (0.000 0.000) (2419.200 1209.600)
  pins: 271 in the DEF, 271 in the LEF, 271 labelled in the GDS; shapes 117 on Metal3, 152 on Metal4, 50 on TopMetal1; 0 differ
  obstructions: LEF on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; GDS draws on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; DEF wires on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
  410 passed, 0 failed

That package was written from a tree with one uncommitted file (the README
picture), which its manifest records. The release run writes it again from a
clean checkout.

Not run: gate-level simulation of the pair, and the stricter antenna deck on
the pair's GDS.
