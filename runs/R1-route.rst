R1: first routed block and its first full sign-off
==================================================

The block was taken from placement to GDS on commit ``b86f8c6`` with
``make gds`` (8 threads, about 80 s after placement), and signed off with
``signoff run signoff/gangway_dcr.toml`` (30 minutes, most of it in the DRC
deck's extra rules). The sign-off configuration still lacked the crossing
entries added in ``54fe609``.

Routing first failed at global route with 29,738 overflowed edges, almost all
vertical on Metal2 and Metal4 (GRT-0116). Every core Metal5 strap lay on a
rail and was joined to it, which made one via array along the whole strap: a
wall across Metal2 to Metal4 every 75.6 um. The straps now lie between the
rails, the rails reach the grid only through the stacks under the TopMetal1
straps, and global route ends with no overflowed edge. The first estimates and
extraction also used rules with about 2.8 times the capacitance that sign-off
extracts, which showed -1.1 ns of setup slack where sign-off found +1.0 ns;
every stage now estimates and extracts with the rules that sign-off uses, and
the flow's slack agrees with sign-off's within 20 ps.

The tree builder's own tree replaced a hand-built trunk, which gave 2.90 ns of
insertion on the same estimates against 1.98 ns. Clock gates are moved among
their loads and the corner-turn capture registers to the SRAM output pins
before the tree.

::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  structure    5 of 6 items passed
  FAIL  crossings    1 of 2 items passed
  ERROR rtl          0 of 1 items passed
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  ERROR record       0 of 1 items passed

==================================== ============================ ================
Figure                               Sign-off                     Limit
==================================== ============================ ================
setup slack, slow corner             +1.041 ns                    0
hold slack, slow / typical / fast    +0.167 / +0.102 / +0.047 ns  0
clock latency (mean) and skew        1.567 ns, 0.352 ns           2.7 ns, 0.6 ns
clock slew at typical                58 ps                        150 ps
port register skew                   0.096 ns                     0.5 ns
static drop VDD / VSS                0.062% / 0.066%              1.5%
power on the workload, typical       43.28 mW                     none
DRC markers, router violations       0, 0                         0
utilization after routing            55.8%                        none
==================================== ============================ ================

The project's own insertion script on the same layout gives 1.555 to
1.855 ns (mean 1.642 ns, skew 0.300 ns) at the slow corner, with the SRAM
clock pins 0.02 ns after the mean. Equivalence of ``10_final.v`` with the RTL
was proved, and ``make scan-flush`` shifted every chain of it.

Four checks failed. ``structure`` and ``crossings`` needed the entries that
state what the specification intends: the idle north lane 3 and the crossings
of the register port. ``rtl`` could not read the RTL: the row and column
buffers, unpacked arrays of wide words, were read as memories that the check
cannot model. Commit ``8e6e029`` holds them as packed registers, with the same
function and flop count. ``record`` needs a first ``--record`` run. The next
run (R2) repeats the whole flow and sign-off on those commits.
