R3: the abutment top
====================

``gangway_pair`` was built on the block of run R2 (commit ``07c3e0e``):
``make views pair tm2-spacing lane-slack pair-image`` (27 s) and
``signoff run signoff/gangway_pair.toml --record`` (27 minutes).

The block's views were written at slow, typical and fast, each in a session of
its own, from the functional constraints without ``set_driving_cell``, with the
block's extraction scaled by corner as sign-off scales it. The pair places the
two blocks at identical orientation, ``u_lane1`` directly above ``u_lane0``,
with the 76 lane nets joined pin to pin, in a die of 2,474.88 x 2,502.36 um. Its
margin holds 376 port buffers, the clock buffers and TopMetal2 straps 10 um wide
in pairs every 122.6 um, joined to the blocks' TopMetal1 pins.

::

  corner  pins  setup views  setup flat  setup diff ps         hold views  hold flat  hold diff ps
  slow    57    5.768        5.773       -6 (lane_n_data[8])   1.195       1.198      -4 (lane_n_last[0])
  fast    57    7.482        7.484       -2 (lane_n_data[18])  0.398       0.399      -1 (lane_n_data[14])
  PASS every lane path within 150 ps of flat timing, with no setup or hold violation
  PASS no run over 50.0 um beside a wide line is closer than 5.0 um

Sign-off:

::

  OPEN  slack        30 of 36 items passed
          fail hold/func/slow_1p08V_125C: -1.3902 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 92 of 235 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.66516 ns (at least 0), scan_in[12] to u_lane1/scan_in[4]; 178 of 235 endpoints miss
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  SIGNOFF OPEN gangway_pair (not signed off): 28 passed; open: slack

Every hold miss is at a block input driven straight from a pair input. The
pair has no register of its own, so the port budgets, which count from the
mean clock arrival at the registers, count from the clock at the pair's pin,
while the blocks' registers see the clock 1.97 ns later at the slow corner
(0.35 ns of the pair's tree and the block's own mean insertion of 1.62 ns).
A chip balances its lane logic against the blocks' registers, as the
specification intends, so the miss belongs to how the budget is counted at a
top without registers, not to the layout. It stands open in
``signoff/pending`` as a row of the sign-off command's, and the lane-slack
comparison stands in for the lane paths. Setup passes with +0.538 ns, the
lane joint between the blocks holds with +0.398 ns at fast, and no other
check fails. The pair bench gained eight runs for its mutants (29 of 30 and
20 of 20 caught).

Not done: padding the inputs with delay cells to meet the pin-clock budget.
It would add several nanoseconds of delay cells on some 90 inputs to a top
that has no logic of its own.
