P1: first placement of the full block
=====================================

``make dpl timing utilization check-floorplan`` on commit ``c2edc3f``, from a
clean build folder, 8 threads, 19 s for synthesis and all layout stages. The
timing report is at the slow corner with ideal clocks, scan flops and clock
gates in, 5% derates early and late and the setup uncertainty of 0.26 ns.

::

  wns 1.081 ns, tns 0.000 ns (slow corner, ideal clocks)
  sram_read         1.081  depth  1  u_corner_turn.u_ct_bank3.u_macro/A_DOUT[48] -> u_corner_turn.bank_capture[3][48]
  lane_crossing     3.433  depth  0  u_lane_port.north_data[28] -> lane_n_data[28]
  multipliers       1.134  depth 36  u_col_pass.u_coef_col.coef[1] -> u_col_pass.u_filter.product[0][29]
  ports             1.889  depth 10  m_axis_tready -> u_out_stream.item_data[0][0]
  clk               1.163  depth 40  u_regs.u_col_step.stored[0] -> u_col_pass.position[31]
  cfg_clk          16.308  depth  9  u_cfg_port.cfg_ack -> u_cfg_port.cfg_rdata[15]

The corner-turn read is the tightest path, as planned: the SRAM gives its data
6.84 ns after the clock at the slow corner with the late derate, and the
capture register in the channel at its pins leaves 1.08 ns. The target of this
stage (WNS no worse than -0.43 ns) is met without an RTL change. Hold is not
repaired before the clock tree; with ideal clocks the worst hold paths are the
corner-turn bit-mask pins (-0.73 ns) and some ``cfg_clk`` paths (-0.35 ns,
from the 0.6 ns uncertainty).

Utilization is 52.8% at the floorplan and 53.8% after repair, on a core of
2,374.08 x 1,186.92 um. The regions are listed in the implementation plan
(section Floorplan). A first run left the 19 output stream registers about
1,200 um from their pins at x 1,000 to 1,190 um, so they got a fence at the east
edge, as the plan places them; slack did not change.

Seven core chains of 953 or 954 flops and one ``cfg_clk`` chain of 84 were
stitched; none mixes the clocks and none ends on a synchronizer's first stage.
Every SRAM has Metal5 straps over each of its supply bands (for example
``VDDARRAY!`` 1 strap on each 64 x 64, 6 on each 512 x 64), and
``check_power_grid`` is clean on ``VDD`` and ``VSS``.

The floorplan check passed (``21503 passed, 0 failed``), and it reports 19
faults on ``tests/cases/floorplan_bad``. On the same build:

- ``make equivalence EQUIV_NETLIST=build/flow/gangway_dcr/6_dpl.v``: EQUIVALENT
  (exit 0), with ``scan_en`` and ``scan_mode`` held at 0 and the scan outputs
  taken off both sides.
- ``signoff run signoff/gangway_dcr.toml --early build/flow/gangway_dcr/6_dpl.def``:
  SIGNOFF PARTIAL, constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3.
- ``signoff run signoff/gangway_pair.toml --early build/synth/gangway_pair.synth.v``:
  SIGNOFF PARTIAL with ``exceptions`` open (pending): the false paths on the
  scan ports of the pair's func SDC match no path in the pair's netlist, whose
  blocks are still their RTL with ``scan_out`` tied low.

Each stage stops on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an open supply. Each stop was seen once on a bad input (an SDC
without the ``lane_n`` output delays, an SDC naming a port that does not exist,
an SRAM moved 3 nm off the grid into its neighbour's halo, a grid without one
SRAM's macro grid, and straps that miss only ``VDDARRAY!``); none of those
inputs is kept.

Not run at this stage: hold repair, clock tree, routing, parasitics and the
fast corner.
