Gangway-DCR implementation plan
===============================

Gangway-DCR is the descan correction resampler of a 4D-STEM acquisition
processor. Each instance takes the 64 x 64 detector frames of lane 0, warps
each frame through an affine map whose shift follows the scan position, and
streams the corrected frame to the east as AXI4-Stream. Four identical
instances are stacked in a column of the processor; lanes 1 to 3 pass through
each instance to its northern neighbour through one register. The block is
hardened once as an IHP SG13G2 macro at 115 MHz with eight SRAMs. What is seen
at the ports and registers is specified in the Gangway-DCR interface
specification; this document gives the architecture, clocking, floorplan and
budgets, with the sizes and margins derived.

Levels, clocks and modes
------------------------

=========================== ================ =========================================================
Item                        Name             Value
=========================== ================ =========================================================
hardened block              ``gangway_dcr``  flat, signed off alone
abutment top                ``gangway_pair`` ``u_lane0`` to the south, ``u_lane1`` abutted to its north
core clock                  ``clk``          115 MHz (8.695 ns); uncertainty 0.26 ns setup, 0.05 ns hold
configuration clock         ``cfg_clk``      50 MHz (20 ns), asynchronous to ``clk``; uncertainty 0.6 ns
core reset                  ``rst_n``        asserted asynchronously, released through a ``clk`` synchronizer
configuration reset         ``cfg_rst_n``    the same in the ``cfg_clk`` domain
functional mode             ``func``         ``scan_en`` = 0, ``scan_mode`` = 0
scan shift mode             ``shift``        ``scan_en`` = 1, ``scan_mode`` = 1, both clocks 40 ns
=========================== ================ =========================================================

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% on-chip
variation early and late, and hold also at the fast corner (1.32 V, -40 C).

Units and data flow
-------------------

================== ===================================================================
Module             Function
================== ===================================================================
``gangway_dcr``    block top, instances only
``gw_lane_port``   lane 0 input register, lanes 1 to 3 feedthrough register, idle north lane 3
``gw_frame_in``    frame parser, header capture, format checks, frame admission and drops
``gw_descan``      per-frame row and column start terms, one 16 x 16 multiplier in sequence
``gw_frame_store`` two-entry side store: header words, frame number, per-frame terms
``gw_row_pass``    triple row buffer, position generator, window multiplexers, row coefficients
``gw_corner_turn`` four 512 x 64 banks, write port from the row pass, read port to the column pass,
                   frame buffer ownership
``gw_col_pass``    double column buffer split by rows, position generator, window multiplexers,
                   column coefficients
``gw_poly_filter`` ``TAPS`` multipliers, adder tree, rounding and clamp; one instance a pass
``gw_coef_mem``    two 64 x 64 coefficient SRAMs of one pass, filter read port and configuration access
``gw_out_stream``  header insertion, AXI4-Stream output with a two-entry skid buffer
``gw_cfg_port``    ``cfg_clk`` side of the register port and its handshake
``gw_regs``        core-side register file, status and counters
wrappers           ``gw_sram_64x64``, ``gw_sram_512x64``, ``gw_clock_gate`` (``sg13g2_slgcp_1``),
                   ``gw_sync`` (two-stage synchronizer), ``gw_reset_sync``
================== ===================================================================

A frame enters on lane 0 and is written into the row buffer one pixel a cycle.
``gw_descan`` forms the frame's row and column start terms from the scan x and
y header words within a few cycles of the scan y word and writes them into the
side store entry of the frame's buffer. As soon as a row is complete, the row
pass filters it in 64 cycles and writes the 64 intermediate pixels into the
corner-turn banks of the frame's buffer. Once the last row is written, the
column pass reads the intermediate image by columns, filters each column in 64
cycles while it loads the next, and hands the pixels to the output stream,
which sends the header words first.

Warp in two passes
~~~~~~~~~~~~~~~~~~

The output-to-source map is x_s = a u + b v + t_x, y_s = c u + d v + t_y. The
row pass places source column p u + q y + r_0 at intermediate (u, y) and the
column pass reads intermediate row c u + d v + t_y, with p = a - bc/d, q = b/d
and r_0 = t_x - q t_y, which reproduces the map exactly. The host programs p,
q, c and d; the block computes r_0 for each frame, because t_x and t_y depend
on the scan position. The equations and the fixed-point definitions are in the
interface specification (section Warp).

Per-frame terms
~~~~~~~~~~~~~~~

``gw_descan`` needs six products: four gains times scan positions, and q times
t_y in two 16 x 16 halves. With one registered 16 x 16 multiplier the terms are
ready about ten cycles after the scan y word, far inside the 64 cycles before
row 0 can be complete. The row pass reads the row start by its own frame buffer
index, so a late row of one frame and the descan of the next never share a
term. Steps and shears are registers, which cannot change while a frame is in
flight.

Row buffer slack
~~~~~~~~~~~~~~~~

Row y is complete after input cycle 65 + 64y of its frame at full rate (the
first word at cycle 0). With three slots, row y is overwritten when row y+3
starts, 128 cycles later. The row pass reads a row over exactly 64 cycles, and
rows are filtered back to back, so it may start a row up to 64 cycles late and
still read no overwritten pixel, whatever the step and its sign.

Memories
--------

=========================================== =================================== =============== ==========================================
Instance                                    Macro                               Size (um)       Use
=========================================== =================================== =============== ==========================================
``u_row_pass.u_coef_row.u_lo``, ``u_hi``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``  784.48 x 64.36  row-pass coefficients, address = phase
``u_col_pass.u_coef_col.u_lo``, ``u_hi``    ``RM_IHPSG13_1P_64x64_c2_bm_bist``  784.48 x 64.36  column-pass coefficients
``u_corner_turn.u_ct_bank0`` to ``_bank3``  ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 784.48 x 191.34 corner turn; buffer f is banks 2f and 2f+1
=========================================== =================================== =============== ==========================================

The lower ceil(``TAPS``/2) taps of a phase are in the ``_lo`` SRAM and the rest
in the ``_hi`` SRAM, four S1.14 coefficients a word, so both are read every
cycle. A corner-turn word holds four vertically adjacent pixels of one column:
word (x, g) of buffer f is in bank 2f + (g mod 2) at address 8x + g div 2. The
row pass writes one pixel a cycle through the bit mask, and the column pass
reads a whole column in eight cycles from both banks at once. ``A_DLY`` is tied
high and the BIST port low in the wrappers.

Timing budgets
--------------

SRAM read
~~~~~~~~~

Every SRAM output is captured in a register at its pins. At the slow corner the
512 x 64 gives its data 6.42 ns after the clock at a light load, the 64 x 64
5.15 ns. With the 5% late derate on the macro's arc, 0.26 ns of uncertainty
and about 0.15 ns of setup, a corner-turn read leaves
8.695 - 1.05 x 6.42 - 0.26 - 0.15 = 1.54 ns for the output wire and clock
skew between the macro and its capture register, and a coefficient read
2.87 ns. The corner-turn capture registers must therefore sit in the channel
at the pins, and the SRAM clock pins must not arrive late against them.

Lane feedthrough
~~~~~~~~~~~~~~~~

Half the period is outside the block at each end: the south input delay and
the north output delay are 4.35 ns each. That leaves
8.695 - 4.35 - 0.26 = 4.09 ns inside the block for each half of the crossing,
before OCV and setup. The feedthrough registers sit at mid-height of the lane
corridor, so each half is a buffered wire of about half the block height.
Their clock arrival, like that of every register on a port path, must lie
within 3% of the period (or 500 ps) of the mean arrival.

Frame timeline
~~~~~~~~~~~~~~

At full input rate the last pixel of a frame arrives at cycle 4,097 after its
``first``. The row pass filters row 63 right after it, and the column pass
starts once row 63 is written, then spends 64 cycles a column with no gap. The
last pixel therefore leaves about 64 + 64 x 64 cycles plus the two pipelines'
depths after the last input pixel, against the limit of 4,500, and frames leave
at the input rate. The measured figures come from the bench's workload run
(README).

A buffer is freed once the column pass has loaded its last column. The stall
margin is the time between that moment and the next-but-one ``first`` that
needs the buffer. It is smallest when a frame's last pixel arrives just before
the next ``first`` and the frame after follows at exactly 4,352 cycles; the
bench measures it for that pattern.

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area after scan replacement plus the area of
the eight SRAMs, over the core area. The first synthesis at ``TAPS`` = 4 gives
686,707 um2 of cells with every flop counted at the size of its scan twin, and
the SRAMs take 802,366 um2. At 53% the core needs 2,809,600 um2, which on a 2:1
outline is 2,370 x 1,185 um. Rounded up to whole sites (0.48 um) and rows
(3.78 um) the core is 2,374.08 x 1,186.92 um (4,946 sites, 314 rows), 52.8% at
the floorplan.

The die is the outline that chip integration places and abuts, so it is held
to exactly 2:1 and not only the core. The north and south margins are three
rows (11.34 um), which keeps the die height at 1,209.60 um, and that height is
the abutment pitch of the stack. The die is then 2 x 1,209.60 = 2,419.20 um
wide, and the 45.12 um left beside the core give east and west margins of
22.56 um each (47 sites), so the core stays on the site grid and the tracks.
A shorter die was not chosen. The smallest 2:1 die around the frozen core on
the site and track grids is 2,378.88 x 1,189.44 um, with north and south
margins of 1.26 um, so that abutted copies would have their cell rows and
wells 2.5 um apart across the joint. Every die between that one and the chosen
one also changes the stack's pitch. The die is 2,419.20 x 1,209.60 um, or
2.926 mm2, against the goal of at most 2,926,265 um2. The wider margins hold
only the west and east pin escapes and no cells. Repair buffers and the scan
enable tree raise the placed utilization to 53.9%.

Regions
~~~~~~~

The block is laid out from west to east in the order of the data flow.
Coordinates are core x in um.

============== ================= ==============================================================
x              Region            Contents
============== ================= ==============================================================
0 to 100       west interface    configuration port, handshake, reset synchronizers, scan and
                                 clock pins
100 to 280     lane corridor     lane pins south and north at identical offsets, lane 0 input
                                 register fenced at the south end, feedthrough register fenced
                                 at mid-height
280 to 653     west logic        frame parser, descan, side store, row buffer and its window
                                 multiplexers, register file
653 to 1,438   SRAM column L     row-pass coefficients and frame buffer 0
1,438 to 1,530 center channel    vertical traffic, final 2:1 column window select, clock branch
1,530 to 2,314 SRAM column R     column-pass coefficients and frame buffer 1
2,314 to 2,374 east edge         output stream registers, fenced, and the ``m_axis_*`` pins
============== ================= ==============================================================

The SRAM columns start from the east edge, so that the output registers have a
60 um strip of their own and the west logic takes the rest. Each column has the
same structure from south to north:

================================ =========== ==========================================================
Band                             Height (um) Contents
================================ =========== ==========================================================
``_lo`` coefficient SRAM         64.36       mirrored, pins up
multiplier channel               240         coefficient capture registers, multipliers and adder tree
``_hi`` coefficient SRAM         64.36       pins down
middle band                      355.52      column buffer rows and their 32:1 window stage
corner-turn bank 2f              191.34      mirrored, pins up
corner-turn channel              80          read capture and bank input registers
corner-turn bank 2f + 1          191.34      pins down
================================ =========== ==========================================================

The outer SRAMs sit flush with the core edge, because a strip of rows below a
halo there would hold only stray cells. The macros keep a 20 um placement halo.
Channels between facing SRAMs are at least 80 um, since narrower ones failed
global routing with this kit's SRAMs. The middle band is what the column height
leaves once the SRAMs and the two channels are placed, about 300 um more than
the plan's first estimate because the core came out taller.

Pins
~~~~

The lane pins are on Metal4 in the lane corridor, bit i of each north port at
the x of bit i of the matching south port, so that stacked copies join pin to
pin. The configuration, clock, reset and scan pins are on Metal3 along the west
edge at a 4.2 um pitch, with ``clk`` at mid-height, and the output stream pins
on Metal3 at mid-height of the east edge.

Placement results
~~~~~~~~~~~~~~~~~

Utilization of each region after detailed placement (run P1 in ``runs/``):

========================= =====
Region                    %
========================= =====
west interface            27.3
lane corridor             40.3
west logic                36.3
multiplier channel L / R  36.8 / 30.8
middle band L / R         50.2 / 53.3
corner-turn channel L / R 52.1 / 54.9
center channel            48.6
east edge                 2.7
========================= =====

Clocking
--------

``clk`` enters at mid-height of the west edge. Before the tree is built,
every clock gate is moved to the middle of its own flops, because the placer
leaves a gate near its enable logic (for the column buffer about 600 um from
most of its loads), and the corner-turn capture registers are moved next to
the SRAM output pins that they sample. One tree is then built for each clock
and balanced across the clock gates, with clusters of at most eight sinks
because of the kit's fanout limit, and every clock net above the leaves gets a
double-width and double-spacing rule. After global routing the trees are
balanced again on the routed parasitics. A hand-built trunk along the middle
band was tried first; on the same estimates it gave 2.90 ns of insertion
against 1.98 ns for the tree builder's own tree, and was dropped (run R1).

The targets are an insertion delay of at most 2.7 ns from the ``clk`` pin to
every flop and SRAM clock pin at the slow corner, a skew within 0.6 ns over all
of them, and SRAM clock pins no more than 0.35 ns ahead of the mean. They are
measured by ``scripts/clock_tree.py`` over all sinks on the routed layout.
``cfg_clk`` drives only the configuration port and its synchronizers (84
flops) and gets a small tree of its own.

Power grid
----------

The standard-cell rails are on Metal1, horizontal straps 2.4 um wide on Metal5
at a 75.6 um pitch, and vertical straps 6 um wide on TopMetal1, which are the
block's supply pins. TopMetal2 carries nothing, since it belongs to the chip.
The Metal5 straps lie in the middle of a row, between rails, and are not joined
to the rails: a strap on a rail would be joined along its whole length by a
via array that walls off Metal2 to Metal4 (global routing failed that way with
29,738 overflowed edges, run R1). The rails join the grid through the stacks
under the TopMetal1 straps, whose pitch is trimmed so that a pair lies in the
center channel and one at the east edge.

Each SRAM has a macro grid of Metal5 straps 2.4 um wide at a 24 um pitch across
its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). ``VDDARRAY!`` of
the 64 x 64 SRAM spans only 18.9 um of its height, so each macro grid starts
from the middle of that band in its own orientation, and the power grid stage
counts the straps over every supply band of every SRAM.

The static drop is limited to 1.5% per rail in the block. It is analysed with
the feed points where a chip's TopMetal2 straps would cross the TopMetal1
straps: VDD and VSS pairs every 200 um, 150 points for each net
(``signoff/gangway_dcr.power.toml``). At the workload's 43.3 mW the drop is
0.06% on VDD and 0.07% on VSS (run R1).

Scan and clock gating
---------------------

Every flop is a scan flop, swapped in after the floorplan. Chains 0 to 6 hold
the ``clk`` domain, balanced by length (953 or 954 flops), and chain 7 the
``cfg_clk`` domain (84 flops). They are stitched by location after global
placement, and no chain ends on the first stage of a synchronizer. The clock
gates are ``sg13g2_slgcp_1`` behind ``gw_clock_gate`` with the test enable on
``scan_en``, and the reset synchronizers pass the reset pins through in
``scan_mode``. ``make scan-flush`` shifts a pattern through every chain of the
placed netlist in the simulator.

130 MHz grade
-------------

The 130 MHz grade is revision 2 of the block, with the function of release
1.1, laid out again for a core clock of 130 MHz, so that a processor that
needs a higher frame rate can take it in place of the 115 MHz part. It is
delivered as release 1.2 under the same module and macro name,
``gangway_dcr``, and is signed off as the levels ``gangway_dcr_130`` and
``gangway_pair_130``. The specification's limits for the grade are those of
the 115 MHz part apart from the core period and the port budgets that follow
from it. Throughput and latency stay the same in cycles, so a lane takes one
frame in 4,352 x 7.692 ns = 33.5 us, against 37.8 us at 115 MHz.

Budgets
~~~~~~~

================================== =============== ============== ========================================
Item                               115 MHz part    130 MHz grade  Rule
================================== =============== ============== ========================================
``clk`` period, functional         8.695 ns        7.692 ns       1 / 130 MHz
``lane_s_*`` in, ``lane_n_*`` out  4.35 ns         3.846 ns       half the period
``m_axis_*`` in and out            3.9 ns          3.45 ns        the 115 MHz part's share of the period
``clk`` uncertainty                0.26 ns setup,  unchanged
                                   0.05 ns hold
``cfg_clk``, ``cfg_*`` budgets     20 ns, 8 ns     unchanged
scan shift, every port             40 ns, 8 ns     unchanged
insertion and skew at slow         2.7 ns, 0.6 ns  unchanged
================================== =============== ============== ========================================

Half the period stays outside the block at each end of the lane crossing, so
the south input delay and the north output delay are 3.846 ns each. Each half
of the crossing then has 7.692 - 3.846 - 0.26 = 3.586 ns inside the block
before OCV and setup, 0.50 ns less than at 115 MHz. The feedthrough registers
stay at mid-height of the lane corridor.

The output stream's 3.9 ns were 44.9% of 8.695 ns. The grade keeps that share
of the new period, 0.449 x 7.692 = 3.45 ns, for the input and output delays
of the ``m_axis_*`` ports, so the chip's stream logic keeps the same fraction
of its cycle.

The read from a 512 x 64 corner-turn bank sets the grade. At slow the data
leave the macro 6.78 ns after its clock pin, with OCV, and together with the
capture register's setup and the 0.26 ns of uncertainty the read needs
7.36 ns. That leaves 7.692 - 7.36 = 0.33 ns for the output wire and for the
clock skew between a bank and its capture registers. In the layout of release
1.0 (run R5) the bank clock pins arrive about 0.33 ns after their capture
registers once OCV on the separate branches is counted, and its bank read
slack of +1.041 ns would fall by 8.695 - 7.692 = 1.003 ns to +0.038 ns. The
grade therefore delivers each bank clock pin at or before its capture
registers. The SRAM target of section Clocking still holds, so no bank pin
comes more than 0.35 ns ahead of the mean over all sinks, and all sinks stay
within the 0.6 ns skew limit. At zero nominal skew between a bank and its
capture registers the read keeps about +0.21 ns. A faster grade is not
planned, because at 135 MHz the read would leave only 0.05 ns and need the
bank clocks well ahead of their capture registers, at the edge of the skew
limit.

``rst_n`` is asserted asynchronously, and in functional mode the assertion
reaches each reset pin through the synchronizer's clear arc, the ``scan_mode``
multiplexer and the buffers of the synchronized reset net. It must reach
every reset pin within one period (7.692 ns), less the port's input delay
(0 ns) and less the pin's recovery time, so that each register is cleared
before the edge after the one that the reset came with. ``cfg_rst_n`` follows
the same rule on the 20 ns of ``cfg_clk``. The release through each
synchronizer is a clocked path and is timed as such.

Layout and synthesis
~~~~~~~~~~~~~~~~~~~~

The grade runs the stages of release 1.0 on a netlist, constraints and
settings of its own. Its settings file, ``flow/grade_130.tcl``, is read by the
flow's scripts after their settings and names only what differs. It takes over
the outline of release 1.1, a core of 2,374.08 x 1,186.92 um in the die of
2,419.20 x 1,209.60 um, which was derived from the first synthesis at 53%
(section Outline). The pins, the SRAM places and orientation, the power grid
and the scan structure are those of the 115 MHz part, made by the same
scripts.

The grade is synthesized at 7.692 ns from the patched sources of
revision 2, so that operator choices, sizing and buffering follow that period.
Synthesis gives 34,418 cells, 6,759 of them registers (run G1). The RTL of
revision 2 is not changed for the grade. A change to a limiting path would be
made only where a placed run at 130 MHz shows a path that layout cannot
close, as a patch on revision 2 applied to a copy like the patch of ECO 1.

Bank clock subtrees
~~~~~~~~~~~~~~~~~~~

The tree builder balances a bank clock pin against all other sinks and not
against the capture registers of its bank, so nothing keeps the pin ahead of
them, and OCV on the separate branches makes it late. On the stock tree of run
G1 the bank clock pins come 0.03 to 0.14 ns after their earliest capture
register.

After the tree is built, each corner-turn bank therefore gets a separate
subtree. Two trunk buffers (``sg13g2_buf_8``) are hung on the net that fed the
parent of the bank's leaf buffer. Each trunk drives four new leaf buffers
(``sg13g2_buf_4``) of eight capture registers, so that the 64 capture
registers of a bank stay as deep in the tree as the other registers. The bank
clock pin is moved onto the trunk nearer to it, so it comes one leaf buffer
ahead of each of its capture registers. Each leaf buffer is placed at the
middle of its registers and each trunk at the middle of its leaves. The code
is in ``flow/cts.tcl``, under the setting ``bank_clock_subtree``.

Reset tree
~~~~~~~~~~

Left to the placement's repairs, the synchronized core reset of release 1.0
(run R5) reached its far registers through about thirty small buffers in
series. In the grade each synchronized reset net gets a buffer tree of its own
before those repairs (``flow/reset_tree.tcl``, setting ``reset_tree``). The
net is the one that the synchronizer's ``scan_mode`` multiplexer drives. Its
reset pins are clustered by place and get a buffer in the middle of each
cluster. These buffers are clustered again in the same way, without the bound
on distance, until one is left, and a root buffer beside the multiplexer
drives it. Where a buffer lies further from its parent than the wire limit,
repeaters split the way. The tree's buffers and nets are kept from later
repairs, and logic that reads the reset is moved behind a separate buffer
beside the multiplexer. The core reset has 438 reset pins and the
configuration reset 41.

============================== ================ ===========================================
Setting                        Value            Use
============================== ================ ===========================================
``reset_tree_fanout``          8                pins or buffers under one buffer
``reset_tree_leaf_diameter``   150 um           largest cluster of reset pins, half
                                                perimeter
``reset_tree_max_wire``        500 um           longest wire before a repeater
``reset_tree_leaf_buffer``     ``sg13g2_buf_4`` buffer over the reset pins
``reset_tree_buffer``          ``sg13g2_buf_8`` buffers above the leaves, root and repeaters
============================== ================ ===========================================

The assertion is timed at each reset pin against the bound of section
Budgets by ``make g130-reset-timing``, which enables the clear arcs, holds
``scan_mode`` and ``scan_en`` at 0 and fails where a pin is over. Run G3
records it before and after the reset tree.

Results
~~~~~~~

Run G1 (commit ``9d37316``) is the grade on the stages of release 1.0, run G2
(commit ``d21c048``) adds the bank clock subtrees and run G3 (commit
``e25ed59``) the reset tree. After placement run G1 has a worst slack of
+0.140 ns in the flow's view with ideal clocks.

============================================ ====================== ====================== ======================
Figure                                       Run G1                 Run G2                 Run G3
============================================ ====================== ====================== ======================
sign-off setup slack at slow (bank read)     +0.119 ns              +0.428 ns              +0.431 ns
sign-off hold slack (fast)                   +0.044 ns              +0.039 ns              +0.039 ns
insertion from the ``clk`` pin at slow       1.590 to 1.881 ns      1.455 to 1.903 ns      1.441 to 1.769 ns
skew over all sinks at slow                  0.291 ns               0.448 ns               0.327 ns
bank pins from the earliest capture register 0.03 to 0.14 ns after  0.170 to 0.195 ns      0.171 to 0.196 ns
                                                                    ahead                  ahead
SRAM clock pins ahead of the mean            none                   at most 0.229 ns       at most 0.209 ns
worst core reset pin, arrival and slack      4.022 ns, +3.384 ns    4.022 ns, +3.384 ns    2.357 ns, +5.123 ns
============================================ ====================== ====================== ======================

The clock and reset figures are on the flow's extraction of the routed
layout. The table below gives the worst path of each of the four families
that set the grade, on the sign-off extraction at slow, timed with the
libraries that sign-off reads (``make g130-families-signoff``). Each run's
record gives them at every stage.

============== ================================================ ======= ======= =======
Family         Paths                                            G1 (ns) G2 (ns) G3 (ns)
============== ================================================ ======= ======= =======
bank read      ``u_corner_turn.u_ct_bank*`` data out to         +0.119  +0.427  +0.431
               ``bank_capture``
window select  ``u_col_pass.select_index`` to ``sample``        +0.827  +0.962  +0.655
row product    ``u_row_pass.u_coef_row.coef`` to                +0.668  +0.702  +0.631
               ``u_filter.product``
descan product ``u_descan.step`` to ``product``                 +0.438  +0.534  +0.639
============== ================================================ ======= ======= =======

Every family keeps more than 0.4 ns at slow on the sign-off extraction, so
no RTL change was made for the grade.

Revision 3
----------

Revision 3 has the function of revision 2 at 115 MHz and draws less power on
the bench's workload, so that a processor with four lanes can take it in place
of the part of release 1.1. It keeps the module and macro name
``gangway_dcr``, the pins and their order, the outline, the SRAM places and
orientation, the power grid, the scan ports and chain count, the register map,
``ID`` (version 2) and the cycle behaviour at every port. It is delivered as
release 1.3 and signed off as the levels ``gangway_dcr_lp`` and
``gangway_pair_lp``, whose limits are those of the 115 MHz part with a goal of
at most 37.0 mW on ``power_mw``.

Power budget
~~~~~~~~~~~~

The sign-off of release 1.1 (run R8) gives 42.96 mW on the workload at the
typical corner. Its per-instance power, sorted into groups by ``make
lp-power-groups``, sets the starting point of each group below. The budget
takes the saving of each measure from the kit's Liberty and the workload's
activity.

=========================== ============ ============ =====================================================
Group                       Release 1.1  Budget       Measure
=========================== ============ ============ =====================================================
coefficient SRAMs           10.53 mW     5.4 mW       one SRAM of a pass read per output pixel
corner-turn SRAMs           6.39 mW      6.4 mW       none
row-pass slot registers     3.19 mW      0.9 mW       written in place, clocked by group and pixel
corner-turn read capture    1.18 mW      0.1 mW       loaded only after a read of its bank
column buffer halves        0.35 mW      0.35 mW      none, already gated by region
coefficient capture         0.75 mW      0.7 mW       twice the registers, each half loaded after its read
clock gates                 0.04 mW      0.3 mW       about 250 gates added
other registers             9.47 mW      9.5 mW       none
clock network               6.81 mW      6.6 mW       idle gated subtrees
other combinational logic   4.26 mW      4.3 mW       none
total                       42.96 mW     34.6 mW      limit 37.0 mW
=========================== ============ ============ =====================================================

A read of a 64 x 64 coefficient SRAM costs 39.05 pJ in the kit's Liberty, and
each SRAM's enable is high in 58% of the cycles of the workload. Reading one
SRAM of each pass instead of two saves 2 x 39.05 pJ x 0.58 x 115 MHz = 5.2 mW.
The corner-turn banks are read in about 4% of their cycles, so their capture
registers, clocked every cycle in release 1.1, lose almost all of their
1.18 mW. Each row slot moved all 768 bits of the slot being filled in every
pixel cycle; in place, 12 registers load per pixel. The 2.4 mW between the
budget and the limit covers the error of these estimates.

Coefficient memory
~~~~~~~~~~~~~~~~~~

At ``TAPS`` up to 4 the coefficient words of a phase fit one 64-bit word, so
each phase is stored whole, tap k in lane k, in one SRAM of its pass: even
phases in the ``_lo`` SRAM and odd phases in the ``_hi`` one, at the phase's
address. A filter read or a configuration read enables only the SRAM of the
phase's parity, and a configuration write enables only that SRAM with the
tap's lane mask. Each SRAM has an address register of its own that loads only
with its own access, so the idle SRAM's address pins hold. The write data and
lane mask load only on a configuration write.

Each SRAM's 64 capture registers sit on its output pins with no logic between
and are clocked through a gate of their own, enabled by a register that is set
in exactly the cycle after that SRAM was read. A select register loaded with
the capture records which SRAM was read last, and ``coef`` is the selection
between the two capture registers. ``coef`` therefore changes in the same
cycle as in release 1.1 and holds between reads. The selection adds one
multiplexer to the paths from the capture registers into the filter
multipliers. Above 4 taps both SRAMs are read as in release 1.1. The
configuration port keeps its addresses, order and results.

Row slots
~~~~~~~~~

Each pixel is written once into its own position of the slot being filled.
Behind each slot's gate (enable: a pixel for this slot) there is a gate for
each group of four pixels (enable: ``pix_x[5:2]``) and, behind that, a gate
for each pixel (enable: ``pix_x[1:0]``), so that 12 registers are clocked per
pixel and none needs a hold multiplexer. Each slot has its own copy of the
pixel bus and of the pixel select, both held low while another slot is
written, so that the data and enable pins of the idle slots hold. The window
multiplexers are those of release 1.1.

Corner-turn read capture
~~~~~~~~~~~~~~~~~~~~~~~~

The 64 capture registers of each bank are clocked through a gate of their
own, enabled by a register that is set in exactly the cycle after that bank
was read. The gate delays the capture clock of the bank read, which gains
setup slack on the block's worst path, and the clock of the paths that leave
the capture registers, which have more than 1.8 ns at slow. The tree step
moves the capture registers next to the SRAM pins and then places each
capture gate at the middle of its registers (``capture_gates_follow``). The
bank clock subtrees of the 130 MHz grade are not used, because they would hang
the capture registers on leaves of the ungated clock. At 115 MHz the bank
read is judged on sign-off slack and the bank pins are not held to their
capture registers.

Every clock gate is ``gw_clock_gate`` with its test enable on ``scan_en``, so
that scan shift clocks every register.

Layout
~~~~~~

Revision 3 runs the stages of release 1.0 on its own netlist, synthesized at
8.695 ns from the patched sources, with the settings file ``flow/lp.tcl``. The
floorplan, pins, SRAM places and orientation, halos, regions, grid and scan
structure are those of release 1.1, made by the same scripts, in the core of
2,374.08 x 1,186.92 um. The flow times with the standard-cell and SRAM
Liberty of the flow platform, which sign-off reads, so that repair stops
where sign-off is met (``FLOW_LIBERTY=platform``).

Spare cells are added after global placement (``flow/spares.tcl``) for later
fixes in the metal layers only: clusters of ten cells (two ``nand2``, two
``nor2``, two ``inv_2``, a ``buf_2``, an ``and2``, an ``o21ai`` and a
``mux2``) with a tie-low cell each, whose inputs are tied low and whose
outputs are open. The clusters are spread over the logic regions so that each
serves about the same number of cells, clear of SRAM halos, channels and the
port edges. They are 1.3% of the cells at global placement, which repair and
the clock tree grow by about a third, so that they are about 1% of the final
standard cells. Every spare name starts with ``spare_``, and the cells and
their tie nets are kept from repair. There are no spare flops.

Results
~~~~~~~

The sign-off of revision 3 (run L2) gives 33.28 mW on the workload, 9.68 mW
less than release 1.1 and 3.72 mW under the limit. By group, from the two
sign-offs' per-instance power (``make lp-power-groups``):

=========================== ============ ============ ============
Group                       Release 1.1  Revision 3   Difference
=========================== ============ ============ ============
coefficient SRAMs           10.53 mW     5.32 mW      -5.21 mW
corner-turn SRAMs           6.39 mW      6.39 mW      0.00 mW
row-pass slot registers     3.19 mW      0.70 mW      -2.49 mW
corner-turn read capture    1.18 mW      0.11 mW      -1.07 mW
column buffer halves        0.35 mW      0.35 mW      0.00 mW
coefficient capture         0.75 mW      0.55 mW      -0.20 mW
clock gates                 0.04 mW      0.19 mW      +0.15 mW
other registers             9.47 mW      9.64 mW      +0.17 mW
clock network               6.81 mW      5.41 mW      -1.40 mW
other combinational logic   4.26 mW      4.62 mW      +0.36 mW
total                       42.96 mW     33.28 mW     -9.68 mW
=========================== ============ ============ ============

The sign-off's own split is 11.71 mW in the SRAMs (16.92), 11.35 mW in
registers (14.94), 5.60 mW in the clock network (6.85) and 4.62 mW in
combinational logic (4.26). The clock network fell by more than the budget,
because the buffers below the new gates switch only with their gates. The
coefficient capture registers doubled in number but each half loads only
after its own SRAM's read. Combinational logic rose by the selection of the
coefficient captures, the slots' own copies of the pixel bus and the gate
enables.

Revision 4
----------

Revision 4 adds ``STATUS.SATURATED`` and reads ``ID`` version 3 (interface
specification, Revisions). It is made as a change of the routed layout of
release 1.3 in the metal and via layers only: every cell of release 1.3, fill
included, keeps its master, place and orientation, the new logic is built
from revision 3's spare cells, and only the metal and via masks change. It is
delivered as release 1.4 and signed off as ``gangway_dcr_eco2`` and
``gangway_pair_eco2``, with the limits of revision 3 (its power goal
included) and the ECO's own goals: no cell added, removed, resized or moved,
and at most twice the estimated number of rerouted nets.

The change in gates
~~~~~~~~~~~~~~~~~~~

A read of ``STATUS`` or ``ID`` loads the response register from the read
multiplexer when a request is served (the synchronized request seen and
settled, not yet acknowledged, no coefficient access under way), is a read,
and has that address. Revision 3's multiplexer gives 0 in bit 12 of
``STATUS`` and in bit 8 of ``ID``, so each new bit is ORed into the data pin
of its response register:

::

  data12' = data12 | (!write & served & address == STATUS & saturated)
  data8'  = data8  | (!write & served & address == ID)
  saturated = full_malformed | full_no_buffer | full_abort

The register loads whenever the new term is 1, so the OR at its data pin
changes nothing else. Revision 3's netlist already holds each drop counter's
all-ones detect (the hold at 0xFFFF), the served request and both address
decodes as nets, so the change takes ten gates of the spare kinds:

=============== ========== ===============================================
Gate            Kind       Output
=============== ========== ===============================================
status_read     and2       served and the address of ``STATUS``
not_full_mn     nor2       neither ``DROP_MALFORMED`` nor ``DROP_NO_BUFFER``
                           at 0xFFFF
not_full_a      inv_2      ``DROP_ABORT`` not at 0xFFFF
saturated       nand2      any drop counter at 0xFFFF
status_bit_n    nand2      not (status_read and saturated)
data12_n        inv_2      old data of response bit 12, inverted
data12          o21ai      new data of bit 12: not ((write or status_bit_n)
                           and data12_n)
id_read_n       nand2      not (served and the address of ``ID``)
data8_n         inv_2      old data of response bit 8, inverted
data8           o21ai      new data of bit 8: not ((write or id_read_n) and
                           data8_n)
=============== ========== ===============================================

These are three ``nand2``, three ``inv_2``, two ``o21ai``, one ``and2`` and
one ``nor2``. A cluster holds one ``o21ai``, so the change takes two
clusters. ``flow/eco2.tcl`` finds the nets that it joins by their logic
function. The candidates up to five gates after the named registers are
evaluated from the Liberty functions of their gates, on every input pattern
for up to ten inputs and, for the 16-bit detects, on all ones, all zeros, each single
zero, each single one and 64 fixed random words. The equivalence proof of the
patched netlist covers the rest.

The change joins 21 nets: the outputs of the ten gates, nine nets that gain
or lose a pin (the three detects, the served request, both address decodes,
the write flag and both old data nets) and the tie nets of the two clusters.
The estimate of rerouted nets is therefore 21, and the goal allows 42.

Spare choice
~~~~~~~~~~~~

The cost of a spare for a gate is the distance, in x plus y, to the nearest
pin of each net that the gate joins and to the data pin that it drives, plus
the distance to the spares chosen for the gates with which it shares a new
net. The gates are taken from the register back, and the choice is made three
times over with every other gate in place. A tie goes to the spare whose
cluster keeps more free cells of its kind, then to the name. The choice
(run E2):

=============== ============ ====================== ==========
Gate            Spare        Place (um)             Cost (um)
=============== ============ ====================== ==========
status_read     spare_16_7   761.52, 542.43         315.6
not_full_mn     spare_17_2   908.64, 531.09         310.4
not_full_a      spare_17_5   914.40, 531.09         211.9
saturated       spare_17_1   906.72, 531.09         18.2
status_bit_n    spare_17_0   898.08, 531.09         168.2
data12_n        spare_17_4   912.48, 531.09         142.8
data12          spare_17_8   902.16, 538.65         374.9
id_read_n       spare_16_0   761.76, 534.87         138.4
data8_n         spare_16_4   776.16, 538.65         215.2
data8           spare_16_8   759.12, 538.65         321.7
=============== ============ ====================== ==========

Both clusters lie within 200 um of the response registers, so no net needed
a spare buffer. 420 spares stay free, 4 of them in
cluster 17 and 6 in cluster 16.

Results
~~~~~~~

Run E2 applies the change to the routed database of release 1.3 and routes
the 21 nets again, first globally and then in detail, in under a minute. Its
sign-off gives:

=================================== ======================= ==================
Figure                              Release 1.3 (run L2)    Revision 4 (E2)
=================================== ======================= ==================
cells added, removed, resized,      n/a                     0, 0, 0, 0
moved
nets rerouted                       n/a                     21 (goal 42)
base layers, TopMetal1 and TopVia1  n/a                     unchanged
global routing overflow             0                       0
setup slack at slow                 +0.874 ns               +0.873 ns
hold slack at fast                  +0.022 ns               +0.022 ns
paths through the used spares       n/a                     setup +2.393 ns,
(flow extraction, slow)                                     hold +1.228 ns
power on the workload, typical      33.283 mW               33.275 mW
clock insertion at slow             1.886 to 2.295 ns       1.886 to 2.296 ns
=================================== ======================= ==================

The new nets are 14 to 245 um long at global routing. The longest changed
net is the write flag, 691 um with its two new pins.


Compact derivative
------------------

The compact derivative is revision 4 laid out anew in a smaller outline, for
a processor whose lane column has less room than four copies of the
2,926,264 um2 macro need. It keeps the function, pins, clocks, budgets, scan
ports and chain count of release 1.4, the module name ``gangway_dcr`` and the
2:1 shape, so that four copies still stack in a column at a pitch of the new
die height. It is delivered as release 1.5 and signed off as
``gangway_dcr_compact`` and ``gangway_pair_compact``, with the limits of
revision 3 and a die of at most 2,436,573 um2.

Outline
~~~~~~~

The derivative starts at about 65% utilization instead of 53%, counted as in
the section Outline above. The die stays exactly 2:1 with the margins of the
earlier releases, three rows north and south and 47 sites east and west, and
the core stays on whole sites and rows. A die of h rows is 3.78 h um tall,
and its width of 7.56 h um must be 45.12 um plus a whole number of 0.48 um
sites, which holds only when h is a multiple of four. The die of 292 rows,
2,207.52 x 1,103.76 um (2,436,572 um2), around a core of 2,162.40 x
1,081.08 um (4,505 sites, 286 rows, 2,337,727 um2) is the one nearest 65%.
The next larger one, 296 rows, would start near 63%. The core size is set in
``flow/compact.tcl``. Synthesis of revision 4 at 8.695 ns with the Liberty
that sign-off reads gives 35,274 cells and 711,294 um2 after scan
replacement, so the floorplan starts at 64.7% (run C1).

Region budget
~~~~~~~~~~~~~

The two SRAM columns leave 593.44 um of core width for the west interface,
the lane corridor, the west logic, the center channel and the east edge
(805 um before), and 569.68 um of column height for the multiplier channel,
the middle band and the corner-turn channel (675.52 um before). The regions
are sized from revision 3's placed cell area in each of them (run L2,
``make compact-budget``):

- The east edge keeps 60 um, so that its output fence holds the 19 stream
  registers. The corner-turn channel keeps 80 um, because narrower channels
  between facing SRAMs failed global routing with this kit.
- The full-height regions are sized to take revision 3's cells at the 57%
  that they average in the new core. That gives 66 um for the west
  interface, 130 um for the lane corridor and 84 um for the center channel,
  whose free width is 40 um less beside the SRAMs. The west logic takes the
  remaining 253.44 um.
- The multiplier channel and the middle band share the 409.68 um of column
  height that their halos leave, in proportion to the cells of column R,
  the denser column (68,809 against 136,481 um2). That gives 178 um and
  311.68 um.

========================= ====================== =============== =============== ===============
Region                    Revision 3 cells (um2) Revision 3 (um) Derivative (um) Placed (run C3)
========================= ====================== =============== =============== ===============
west interface            40,993                 100             66              50.6%
lane corridor             80,679                 180             130             55.2%
west logic                149,797                373.44          253.44          58.9%
center channel            37,810                 92              84              59.0%
east edge                 1,542                  60              60              32.4%
multiplier channel L / R  64,629 / 68,809        240             178             51.5 / 59.0%
middle band L / R         128,828 / 136,481      355.52          311.68          61.8 / 67.2%
corner-turn channel L / R 15,397 / 17,373        80              80              38.1 / 36.7%
========================= ====================== =============== =============== ===============

The corner-turn channels are held to 40% at global placement by a partial
blockage, removed once global placement is done (``corner_turn_density``).
The tree step moves the capture registers and their gates into these
channels and hold repair adds buffers beside them, and without the blockage
channel L ended at 86.5% (run C1). Larger channels did not help, because
global placement filled them to the same share (run C2).

Grid and clock
~~~~~~~~~~~~~~

The grid keeps the structure of release 1.0. The TopMetal1 pitch is trimmed
to 96.28 um so that a pair of straps lies on the center channel and one on
the east edge. The Metal5 straps join the TopMetal1 straps only, since the
rails rise through the via stacks under TopMetal1, so they carry current
only between TopMetal1 straps. The drop was 0.061% at a 75.6 um pitch (run
E2), 25 times under the limit of 1.5%. Even if the whole drop grew with the
Metal5 pitch, three times the pitch would stay under 0.2%, so the pitch is
226.8 um (60 rows), which gives two thirds of the Metal5 tracks under the
core straps back to routing. The derivative drops 0.042% on VDD and 0.047%
on VSS (run C3). The grid is fed at 138 points on VDD and 115 on VSS where a
chip's TopMetal2 straps cross the block's TopMetal1 pins
(``signoff/gangway_dcr_compact.power.toml``, from ``make
compact-feed-points``).

The clock tree is built as in revision 3, with the capture registers moved
to the SRAM pins and their gates placed after that move.

Results
~~~~~~~

================================= ====================== ======================
Figure                            Release 1.4 (run E2)   Derivative (run C3)
================================= ====================== ======================
die                               2,419.20 x 1,209.60 um 2,207.52 x 1,103.76 um
die area                          2,926,264 um2          2,436,572 um2 (-16.7%)
core                              2,374.08 x 1,186.92 um 2,162.40 x 1,081.08 um
utilization at the floorplan      53.7% (revision 3)     64.7%
utilization placed                54.8%                  66.0%
utilization routed                56.9%                  68.7%
standard-cell area routed         800,085 um2            804,512 um2
wire length                       3.179 m                3.182 m
power on the workload, typical    33.275 mW              33.112 mW
setup slack at slow               +0.873 ns              +0.908 ns
hold slack at fast                +0.022 ns              +0.030 ns
clock insertion at slow           1.886 to 2.296 ns      1.833 to 2.095 ns
clock skew at slow, typical, fast 0.410, 0.321, 0.268 ns 0.262, 0.221, 0.179 ns
static IR drop, VDD and VSS       0.061%, 0.046%         0.042%, 0.047%
Metal5 strap pitch                75.6 um                226.8 um
================================= ====================== ======================

Utilization at the floorplan counts the synthesized cells after scan
replacement, placed and routed utilization the cells of the layout, repair,
spare cells and the tree included. The power of the plan's groups is within
0.05 mW of release 1.4's except the clock network (5.15 against 5.41 mW) and
the other combinational logic (4.76 against 4.62 mW), from the two sign-offs'
per-instance power (``make compact-power-groups``). The spare cells are 430
in 43 clusters, 0.96% of the final standard cells.

Four-SRAM derivative
--------------------

The four-SRAM derivative is revision 5, which holds the data of revision 4 in
four SRAMs instead of eight. It has fewer memory instances and 21.6% less
SRAM area, and keeps release 1.5's module name, outline, pins and pin
offsets, register map, ``ID``, clocks, modes and port budgets, scan ports and
chain count and lane feedthrough, so that it can take the compact
derivative's place in the lane column. It is delivered as release 1.6 and
signed off as ``gangway_dcr_sram4`` and ``gangway_pair_sram4``, with the
limits of revision 3 and the die of release 1.5. Its sources are the patch
``sram4/rtl.patch`` on revision 4's.

Memories
~~~~~~~~

=============== ==================================== =============== =========================================
Instance        Macro                                Size (um)       Use
=============== ==================================== =============== =========================================
``u_coef_row``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.48 x 64.36  row-pass coefficients, address = phase,
                                                                     tap k in bits 16k + 15 to 16k
``u_coef_col``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.48 x 64.36  column-pass coefficients, the same layout
``u_ct_frame0`` ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 784.48 x 336.46 corner turn, frame buffer 0
``u_ct_frame1`` ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 784.48 x 336.46 corner turn, frame buffer 1
=============== ==================================== =============== =========================================

A frame buffer word holds four vertically adjacent pixels of one column, rows
4g to 4g + 3 in bits 16l + 15 to 16l for row 4g + l, and word (x, g) lies at
address 16x + g. The row pass writes one pixel a cycle into the buffer that
it owns, with the bit mask selecting the pixel's lane, and the column pass
reads the other buffer. Ownership of the two buffers is revision 4's, so each
SRAM is accessed by one pass at a time. The coefficient memory at ``TAPS`` up
to 4 is one SRAM a pass, read once for each output pixel. At ``TAPS`` 5 to 8
the five to eight coefficients do not fit one word, and the memory keeps
revision 4's two SRAMs a pass. The block is built at ``TAPS`` = 4. Every SRAM
output is captured at its pins, with no logic between, in registers whose
clock gate opens only in the cycle after a read of that SRAM.

Column schedule
~~~~~~~~~~~~~~~

The column pass reads a column in 16 reads, one word a cycle, into the idle
half of its column buffer while it filters the current column in 64 cycles.
Words 0 to 7 go to the region of rows 0 to 31 and words 8 to 15 to the other,
each region shifting by four rows a word. Column 0 is loaded before the run,
and column u + 1 during the first 16 items of column u. A frame buffer is
released when the last word of column 63 arrives.

With W reads a column and the corner turn's read latency of 3 cycles, column
1 starts W + 7 cycles after column 0's first read, the columns follow every
64 cycles, and the last word of column 63 arrives W + 2 cycles after its
first read, so the buffer is released 2W + 3,977 cycles after the column
pass's first read. At full rate that read comes 4,425 cycles after the
frame's first word, and frame n + 2's first word 8,704 cycles after it. The
stall margin is therefore 302 - 2W cycles: 286 in revisions 1 to 4 (W = 8)
and 270 in revision 5 (W = 16), as the bench measures (run B7). Latency grows
by the 8 cycles of column 0's longer preload, from 4,191 to 4,199 cycles,
under the limit of 4,500. The frame interval stays 4,352 cycles.

Read path
~~~~~~~~~

A 1024 x 64 read takes 7.27 ns from clock to output at slow (6.42 ns for the
512 x 64). With 5% OCV, the 260 ps uncertainty and the capture flop's setup,
a read keeps about 0.45 ns of the 8.695 ns cycle at zero skew, against about
1.3 ns in release 1.5. The capture registers therefore sit at the frame
SRAM's pins, at the top of the middle band, and each frame SRAM's clock pin
is moved, after the trees are balanced at global routing, from its leaf
buffer to the net that feeds it (``frame_clock_lead``), so that it comes one
buffer earlier. The pins may come up to 0.35 ns before the mean arrival. The
capture registers stay on their gated clock. Moved at the tree step instead,
the lead was taken for skew by the balancer, which downsized 357 clock
buffers and raised the mean arrival by 0.1 ns (run F2).

Floorplan
~~~~~~~~~

The die, core, margins, pin script and region widths are release 1.5's. Each
SRAM column holds, south to north, the coefficient SRAM in MX with its pins
facing north, the multiplier channel, the middle band and the frame SRAM in
R0 with its pins facing south, flush with the north edge of the core. The
corner-turn channels are gone. The SRAM stack is 400.82 um, which leaves
680.26 um of each column between the two SRAMs, against 569.68 um of
channels and band in release 1.5. The multiplier channel keeps 178 um from
the coefficient SRAM's edge and the middle band takes the rest, 502.26 um.
The full-height regions keep their widths, since release 1.5 placed them at
51 to 59% (``make sram4-budget``, run C3). The derivative starts at 56.1%,
and its placer spreads the west logic into the columns, which now have room:

========================= ================ =============== ============ ===================
Region                    Release 1.5 (um) Derivative (um) Placed (C3)  Placed, routed (F3)
========================= ================ =============== ============ ===================
west interface            66               66              50.6%        17.9%, 21.5%
lane corridor             130              130             55.2%        28.6%, 30.7%
west logic                253.44           253.44          58.9%        34.5%, 39.0%
center channel            84               84              59.0%        31.9%, 32.2%
east edge                 60               60              32.4%        12.2%, 13.1%
multiplier channel L      178              178             51.5%        55.7%, 58.8%
multiplier channel R      178              178             59.0%        30.7%, 32.2%
middle band L             311.68           502.26          61.8%        56.7%, 61.3%
middle band R             311.68           502.26          67.2%        56.2%, 58.7%
corner-turn channel L / R 80               none            38.1 / 36.7% none
whole core                                                 66.0%        57.2%, 59.4%
========================= ================ =============== ============ ===================

The grid keeps release 1.5's structure and pitches. Each SRAM's Metal5
straps start from the middle of its ``VDDARRAY!`` band as the LEF gives it in
the SRAM's orientation, 45.465 to 336.46 um of the 1024 x 64 in R0 and 0 to
18.9 um of the 64 x 64 in MX. The grid stage counts the straps over every
supply band of every SRAM and stops if one has none. The clock tree is built
as in revision 3, over four SRAM clock pins instead of eight, and spare
cells are placed as in revision 3.

Power and area
~~~~~~~~~~~~~~

SRAM area falls by 173,496 um2 (21.6%), and synthesis gives 34,096 cells
(31,568 logic) and 587,820 um2, 683,550 um2 with scan twins, against 35,274
cells and 711,294 um2 in release 1.5. With the die of release 1.5 the
derivative starts at 56.1% instead of 64.7%.

The kit's Liberty gives a 1024 x 64 110.9 pJ a write and 91.8 pJ a read at
typical, against 80.0 and 68.9 pJ for the 512 x 64, so the plan expected the
corner-turn SRAMs near 8.8 mW and the block near 35.5 mW. The sign-off's
per-instance power on the workload gives less (``make sram4-power-groups``,
run F3):

======================== ================ ===============
Group                    Release 1.5 (mW) Derivative (mW)
======================== ================ ===============
coefficient SRAMs        5.32             5.25
corner-turn SRAMs        6.39             7.18
row-pass slot registers  0.71             0.69
corner-turn read capture 0.11             0.10
column buffer halves     0.34             0.63
coefficient capture      0.54             0.55
clock gates              0.19             0.19
other registers          9.60             9.08
clock network            5.15             4.71
other combinational      4.76             3.88
total                    33.11            32.25
======================== ================ ===============

The column buffer halves are clocked once for each 64-bit word instead of
each 128-bit pair. The narrower read mux, the coefficient selects, four SRAM
clock pins fewer and the shorter trunks of a less crowded core give back
more than the frame SRAMs add.

Results
~~~~~~~

=================================== ====================== ======================
Figure                              Release 1.5 (run C3)   Derivative (run F3)
=================================== ====================== ======================
die                                 2,207.52 x 1,103.76 um the same, pins at the
                                                           same offsets
core                                2,162.40 x 1,081.08 um the same
SRAMs                               8 (802,366 um2)        4 (628,870 um2)
utilization at the floorplan        64.7%                  56.1%
utilization placed, routed          66.0%, 68.7%           57.2%, 59.4%
standard-cell area routed           804,512 um2            759,473 um2
wire length                         3.182 m                2.408 m
global routing overflow             439 tracks             16 tracks
latency, stall margin               4,191, 286 cycles      4,199, 270 cycles
power on the workload, typical      33.11 mW               32.25 mW
setup slack at slow                 +0.908 ns              +0.253 ns
corner-turn read at slow            about +1.3 ns          +0.342 ns
hold slack at fast                  +0.030 ns              +0.027 ns
clock insertion at slow             1.833 to 2.095 ns      1.709 to 2.050 ns
clock skew at slow, typical, fast   0.262, 0.221, 0.179 ns 0.341, 0.275, 0.221 ns
static IR drop, VDD and VSS         0.042%, 0.047%         0.033%, 0.034%
spare cells                         430 in 43 clusters     420 in 42 clusters
=================================== ====================== ======================

The skew of the derivative includes the frame SRAM pins, which come 0.230
ns before the mean at slow on purpose. The corner-turn read of release 1.5
is the plan's estimate at zero skew; the derivative's is the sign-off
extraction's (``make sram4-read-path``).
