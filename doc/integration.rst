Gangway-DCR integration notes
=============================

``gangway_dcr`` is delivered as a hard macro with its GDS, abstract LEF,
Liberty views at the slow, typical and fast corners, the final netlist, its
parasitics and the constraints of each mode. Four copies are stacked in one
column at identical orientation, each abutting the next, so that the lanes pass
from the south edge of one copy to the north edge of the copy below it without
routing.

Outline and pins
----------------

The die is 2,394.24 x 1,209.60 um (2.896 mm2) with the core inset by 10.08 um
at the sides and 11.34 um at the south and north edges. The block's cells and
signal wires use Metal1 to Metal5. TopMetal1 carries the block's supply pins,
and TopMetal2 is left entirely to the chip.

==================== ========== ================================================================================
Pins                 Layer      Place
==================== ========== ================================================================================
``lane_s_*``         Metal4     south edge, in the lane corridor (x 110 to 290 um)
``lane_n_*``         Metal4     north edge, bit i at the x of bit i of the south port
``m_axis_*``         Metal3     east edge, around mid-height
``clk``              Metal3     west edge, at mid-height
other west pins      Metal3     ``cfg_*``, ``cfg_clk``, resets and ``scan_*``, 4.2 um pitch around ``clk``
``VDD``, ``VSS``     TopMetal1  vertical straps 6 um wide over the full height
==================== ========== ================================================================================

Because every north lane pin lies exactly above its south partner, a copy
abutted to the north of another joins its ``lane_s_*`` pins to the lower copy's
``lane_n_*`` pins by abutment alone. The lane path from a feedthrough register
of one copy to the lane 0 input register or feedthrough register of the next
is timed by the views at the abutment top (see below).

Clocks and timing
-----------------

``clk`` (115 MHz) and ``cfg_clk`` (50 MHz) are asynchronous. The block's own
tree delivers ``clk`` from its pin to every flop and SRAM clock pin with an
insertion delay of 1.56 to 1.86 ns at the slow corner (mean 1.64 ns, skew
0.30 ns, run R1), against a limit of 2.7 ns and 0.6 ns. A chip's lane logic
that talks to the lanes is balanced against that mean. The Liberty views give
each port's arcs from the clock pins, the block's insertion included, and were
written from the functional constraints without ``set_driving_cell``, one
corner a session.

In functional mode ``scan_en`` and ``scan_mode`` must be tied low, and
``scan_out`` is not observed. In scan shift both clocks run at 25 MHz with
``scan_en`` and ``scan_mode`` high. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``cfg_clk``; their lengths are 953, 954, 953, 954, 953, 954, 954 and
84 flops.

Power
-----

The straps on TopMetal1 are the block's supply pins. The chip is expected to
run TopMetal2 straps across them in VDD and VSS pairs every 200 um, joined at
every crossing; those crossings are the feed points of the block's drop
analysis (``signoff/gangway_dcr.power.toml``). The block keeps its static drop
within 1.5% per rail, and the chip's own grid may take 0.5%.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and are released
inside the block through synchronizers. Their minimum lengths (60 ns and 40 ns)
and the outcome of each reset alone are given in the interface specification
(section Resets).
