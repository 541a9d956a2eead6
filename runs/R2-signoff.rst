R2: the block signed off, and RTL freeze
========================================

The whole flow was run again from synthesis on the RTL of commit ``8e6e029``
(row and column buffers held as packed registers) with the flow of commit
``07c3e0e`` (the ECO stage repairs slew with margin), and signed off with
``signoff run signoff/gangway_dcr.toml --record`` (30 minutes).

A first sign-off of this layout failed on one item: a net in the column pass
(an ``a22oi_1`` into an inverter) had 2.616 ns of slew at the slow corner
against 2.507 ns allowed. Sign-off times the slow corner with 1.12 times the
extracted capacitance, while the ECO stage repaired against the extraction as
it stands. The ECO now repairs slew and capacitance with a 15% margin, and
buffered that net.

::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS gangway_dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================== ============================== ==================
Figure                               Measured                       Limit
==================================== ============================== ==================
logic cells                          31,654                         60,000
setup slack, slow corner             +1.168 ns                      0
hold slack, slow / typical / fast    +0.163 / +0.089 / +0.043 ns    0
clock latency (mean), skew           1.625 ns, 0.271 ns             2.7 ns, 0.6 ns
own script: clk insertion, skew      1.576 to 1.807 ns, 0.231 ns    2.7 ns, 0.6 ns
clock slew at typical                61 ps                          150 ps
port register skew                   0.104 ns                       0.5 ns
static drop VDD / VSS                0.066% / 0.049%                1.5%
power on the workload, typical       42.88 mW                       none
DRC markers, LVS faults              0, 0                           0
utilization placed / routed          53.9% / 55.6%                  53% at the start
mutants caught, all / control        93.3% / 90%                    85% / 70%
line and branch coverage             100% / 99.72%                  90%
==================================== ============================== ==================

The rtl check proved 22,406 of 22,654 compare points; the other 248, bits of
the column filter's products, rest on 20,000 random cycles, as the check does
for a restructured multiplier.

RTL freeze
----------

The RTL is frozen at commit ``8e6e029``. No report of these runs calls for a
further RTL change. The frozen outline is a die of 2,394.24 x 1,209.60 um
(2,896,073 um2) with a core of 2,374.08 x 1,186.92 um.
