Gangway-DCR design review
=========================

The plan was reviewed against the requirements before design work, by reading
concrete cases through it step by step, and again in a second round on the
changed plan. Each finding below changed the plan or the specification, and
each has a test or run that covers it. Test names are bench runs
(``+test=NAME`` of ``tb/tb_gangway_dcr.sv``), assertions in the RTL, model
tests (``model/test_model.py``) or flow stages. The runs, and the figures they
gave, are listed in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Enable is set and frames flow. Clearing enable is a write while busy,
       so it is refused, the block never becomes idle and no status clear is
       accepted.
     - high
     - ``CTRL`` and every status read are accepted at any time. Clearing
       ``ENABLE`` stops admission at the next ``first``. Idle means ``ENABLE``
       clear and no admitted frame left.
     - bench ``config``: disable while a frame is received, drain,
       reconfigure, re-enable; counters and status cleared while busy.
   * - 2
     - Frame N+1 is admitted while frame N's column pass and header are still
       pending, and frame N leaves with N+1's header and column terms.
     - high
     - A two-entry side store indexed by frame buffer holds the header words,
       the frame number and the per-frame terms, and the output stream copies
       a header when it starts the frame.
     - bench ``workload`` (minimum interval, no stalls) and ``random`` (random
       ready and long stalls), each output frame checked against its own
       header and terms.
   * - 3
     - With two row slots a mirrored row (step -1, start 63) reads pixel 0 after
       row r+2 overwrote it.
     - high
     - Three row slots, so a row stays whole for 128 cycles after it completes.
     - bench ``warp``: identity, mirrored and minifying rows at full input
       rate against the model.
   * - 4
     - Six to eight products on a shift-and-add multiplier end after row 0
       must start.
     - medium
     - The descan uses one single-cycle 16 x 16 multiplier in sequence and
       has the terms about ten cycles after the scan y word.
     - bench ``workload`` (rows back to back from the first frame); assertion
       in ``gw_row_pass`` that the terms are ready when row 0 starts, checked in
       every run.
   * - 5
     - Frames at 0, 4,098 and 8,196 meet an average rate, and the third is
       dropped with ``m_axis_tready`` high.
     - medium
     - The input rule is a minimum of 4,352 cycles between ``first`` words, and
       the stall margin is stated for the worst legal pattern.
     - bench ``margin``: frames at exactly the minimum interval with no drop,
       and a stall just past the margin drops exactly one frame.
   * - 6
     - A coefficient read while rows are filtered corrupts a pixel, stalls a
       pass or hangs the port.
     - medium
     - Coefficient reads are accepted only while idle; otherwise the read
       returns 0 and sets ``REFUSED``.
     - bench ``config``: coefficient read while busy returns 0, sets
       ``REFUSED``, leaves ``COEF_ADDR`` and the output exact.
   * - 7
     - A core reset during a coefficient write makes the core write again at
       address 0 or wait forever for the request to fall.
     - high
     - Held address and data have no reset; the core serves a request only
       after seeing it low since its reset; a cut access is acknowledged after
       both resets end without retry. The core's reset reaches the
       configuration side as a synchronized flag (see second round, case 4).
     - bench ``resets`` (each reset alone in mid-traffic, both at minimum
       length, an access in the first cycle after each) and ``sweep`` (each
       reset in each ``cfg_clk`` cycle of a write); both again from random
       start states (``make bench-random-start``).
   * - 8
     - A 24-bit accumulator with 16 fraction bits wraps, so start -80 and step
       -1.9 read pixel 63 instead of zero.
     - medium
     - Per-frame terms saturate at about 8,192 pixels and positions are held
       in 32 bits, so no position wraps; the ranges are in the specification.
     - model tests ``test_saturation_changes_no_output`` and
       ``test_windows_wholly_outside_read_zero``; bench ``warp`` (case
       ``extremes``, terms at their limits).
   * - 9
     - The parser drops a broken frame and then waits for the next ``first``,
       so the good frame that the unexpected ``first`` begins is lost too.
     - medium
     - A ``first`` inside a frame drops the frame in progress and starts a new
       one on that word.
     - bench ``admission``: truncated frame followed at once by a good frame,
       which must come out.
   * - 10
     - The column buffer and its multiplexers do not fit the middle band.
     - high
     - The column buffer is split by rows over two bands with a 32:1 stage in
       each and the final 2:1 select at the center channel.
     - placement runs P1 and R2: utilization of each region from the placed
       database (``scripts/utilization.py``), middle bands 49 to 53%.
   * - 11
     - The multiplier channels are too small for the filter.
     - high
     - Multiplier channels of about 240 um; corner-turn channels hold only
       capture and bank input registers.
     - placement runs P1 and R2: multiplier channels 30 to 37%, corner-turn
       channels 52 to 55% (``scripts/utilization.py``).
   * - 12
     - Advancing the SRAM clocks by the whole skew limit breaks the limit.
     - medium
     - All sinks within 0.6 ns; no advance is required.
     - ``scripts/clock_tree.py`` over all flop and SRAM clock pins of the
       routed block at the slow corner: 1.576 to 1.807 ns, skew 0.231 ns,
       no SRAM pin more than 0.35 ns early (run R2).
   * - 13
     - A uniform Metal5 strap pitch misses ``VDDARRAY!`` of one 64 x 64 SRAM in
       each pair.
     - medium
     - A macro grid for each SRAM with a strap inside its ``VDDARRAY!`` band.
     - power grid stage: its count of straps over each band; the sign-off
       grid and macros checks pass on the routed block (run R2).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Using matrix rows (a, b) and (c, d) directly in the two passes applies
       [a+bc, bd; c, d], one pixel off for a = d = 1, b = c = 0.1 and shift
       (0, 10). A model with the same two passes agrees bit for bit, so no
       bench test sees it.
     - high
     - The specification states the output-to-source map and both pass
       equations. The host programs p = a - bc/d, q = b/d, c and d, and the
       block forms the row start tx - q ty.
     - model test ``test_two_pass_matches_affine_map`` against a direct
       two-dimensional map, and its counter-test
       ``test_matrix_rows_used_directly_fail``.
   * - S2
     - With a 254-cycle header gap, frame n's buffer is freed only 23 cycles
       before frame n+2 needs it, and a second turnaround cycle per column
       drops n+2 with no stall at all.
     - high
     - The buffer is freed once its last column has been read, the column
       pass has no turnaround cycle, and the stall margin is stated for the
       worst legal arrival pattern.
     - bench ``margin``: the worst legal arrival pattern with a stall just
       inside the stated margin (no drop) and just past it (one drop).
   * - S3
     - With a 254-cycle header gap the row pass lags, and row 63 takes the
       start or step of the next frame.
     - high
     - The per-frame row start is kept in the side store and read by the row
       pass by its own frame buffer index; the steps are registers that cannot
       change while a frame is in flight.
     - bench ``margin``: scan y 255 cycles after ``first``, then words on
       every cycle, next frame at 4,352, output checked against the model.
   * - S4
     - A core reset clears the acknowledge synchronizer and forces
       ``cfg_ack`` low asynchronously inside the setup window of
       ``cfg_clk`` flip-flops that are not in reset.
     - high
     - The core's reset state reaches the ``cfg_clk`` domain as data through a
       two-stage synchronizer; ``cfg_ack`` and the handshake state are
       ``cfg_clk`` flip-flops that the core reset never touches.
     - bench ``resets``: core resets at random times while accesses run; a
       bench monitor fails any change of ``cfg_ack`` or ``cfg_rdata`` away
       from a ``cfg_clk`` edge, in every run.
   * - S5
     - A frame cut off by a stopped detector keeps the block busy, so every
       configuration write is refused until more lane traffic or a core
       reset.
     - medium
     - ``CTRL.ABORT`` drops a partly received frame, counts it and frees its
       buffer, at any time.
     - bench ``admission``: frame cut off after its pixels stop, block stays
       busy, ``ABORT``, reconfigure, good frame.

130 MHz grade
-------------

The plan of the 130 MHz grade (the plan, section 130 MHz grade) was reviewed
in the same way against the requirements, the plan of the 115 MHz part and the
figures of release 1.0. No serious fault was shown. Each of the three findings
below, all of low severity, changed the grade's plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - In functional mode the assertion of ``rst_n`` reaches the far reset
       pins through the synchronizer's clear arc, the ``scan_mode``
       multiplexer and, in the layout of release 1.0 (run R5), about thirty
       repair buffers in series. Sign-off times ``rst_n`` only up to the
       synchronizer, so a reset that reaches a pin after the next clock edge
       still passes.
     - low
     - Each synchronized reset net gets a separate buffer tree before the
       placement's repairs (``flow/reset_tree.tcl``). The functional
       assertion is timed to every reset pin with the clear arcs enabled,
       against one period less the port's input delay and the pin's recovery
       time.
     - ``make g130-reset-timing`` (``scripts/reset_assertion.py``) on the
       sign-off extraction at slow, which fails ``make signoff`` where a pin
       is over its bound. Run G3 gives the report before and after the reset
       tree.
   * - 15
     - Bank clock pins advanced 0.35 ns against their capture registers,
       which arrive at about 1.46 ns, come about 0.40 ns ahead of the
       all-sink mean of 1.50 ns. With the latest flops at 1.79 ns the spread
       is over the 0.6 ns skew limit (run R5).
     - low
     - Each bank clock pin arrives at or before its capture registers and no
       more than 0.35 ns ahead of the all-sink mean. A clock subtree for each
       bank (``flow/cts.tcl``) puts the pin one leaf buffer ahead of its
       capture registers. The read is expected to keep about +0.21 ns at zero
       nominal skew.
     - ``scripts/clock_tree.py`` over all flop and SRAM clock pins at slow,
       typical and fast on the sign-off extraction (``make
       block-clock-tree-corners RELEASE=1.2``). It fails where a bank pin
       comes after one of its capture registers, as it does on the stock tree
       of run G1. Run G2 records the check with the subtrees, and the bank
       read at sign-off (the plan, section 130 MHz grade).
   * - 16
     - The table of limiting paths quoted the flow's view of the multiplier
       paths, +1.027 and +1.035 ns at 115 MHz, where sign-off gives +1.283
       and +1.295 ns, and it left out the column-pass ``select_index`` to
       ``sample`` family at +1.266 ns (run R5).
     - low
     - The table quotes sign-off slack, lists the window-select family, and
       RTL changes are decided on sign-off slack. The four families are
       recorded at each stage and on the sign-off extraction, whose figures
       are timed with the libraries that sign-off reads. Note that the flow's
       stages read the kit's standard-cell Liberty while sign-off reads the
       flow platform's, and this accounts for the flow being about 0.15 to
       0.30 ns more pessimistic on the multiplier paths.
     - ``make g130-families`` and ``g130-families-signoff``
       (``scripts/families.py``), which fail where a family is not found.
       Runs G1 and G2 record them (the plan, section 130 MHz grade).

Low-power revision
------------------

The plan of revision 3 (the plan, section Revision 3) was reviewed against the
requirements, the plan of the 115 MHz part, the RTL and scripts of release
1.1, its sign-off power report and the kit's SRAM Liberty. Three findings were
serious and two minor. Each changed the plan before any RTL of revision 3 was
written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Spare cells of about 1% that include flops with tied inputs, added
       after global placement: the scan stitch stops on a flop whose clock
       traces to no port, and flops added after the stitch are on no chain,
       so the scan flush and the floorplan check fail.
     - serious
     - Spares are gates, inverters, buffers and multiplexers only, with
       their inputs on a tie-low cell of their cluster. A spare flop would
       have to be a scan flop on ``clk`` with its data input tied low,
       stitched into a chain.
     - ``make scan-flush`` through all eight chains and ``make
       block-floorplan RELEASE=1.3`` on the final netlist and DEF, and
       ``make lp-spares`` (``scripts/spare_cells.py``), which counts the
       spares against the standard cells and fails on a spare flop, an open
       or untied input or a spare that drives anything (run L1).
   * - 18
     - The grade's bank clock check fails at 115 MHz on release 1.1's tree
       (bank pins 0.09 to 0.25 ns after their earliest capture register), and
       the grade's bank subtrees hang the capture registers on leaves from
       the ungated clock, which loses the capture gate's saving and leaves
       the netlist apart from the RTL's enable.
     - serious
     - At 115 MHz the bank pins are not held to their capture registers and
       the bank read is judged on sign-off slack. Revision 3 does not use the
       bank subtrees (``bank_clock_subtree`` stays 0).
     - Sign-off setup at slow with the bank read's worst path in run L1,
       equivalence of the final netlist against revision 3's RTL, and the
       capture registers under their gates in the sign-off's per-instance
       power (``make lp-power-groups``).
   * - 19
     - In-place writes with the 12-bit pixel bus on all 2,304 slot data
       inputs toggle with every pixel, about 0.9 mW of pin load and 0.3 mW
       of net switching, so the slots' saving falls from 2.5 to about
       1.5 mW.
     - serious
     - Each slot has its own copy of the pixel bus and of the in-group pixel
       select, both held low while another slot is written.
     - The row-slot group in revision 3's sign-off power beside release
       1.1's (``make lp-power-groups``, run L1), and the unit bench of the
       row slots (``make lp-units``, run B6).
   * - 20
     - One phase per SRAM makes each SRAM deliver 64 bits instead of 32 at
       ``TAPS`` 4, 128 more capture registers clocked every cycle (about
       +0.6 mW), and the plan's own sum was 34.56 mW, not 34.
     - minor
     - Each SRAM's capture registers load only in the cycle after their own
       SRAM is read, through a gate of their own. The total is restated as
       about 34.6 mW with 2.4 mW of margin.
     - The coefficient SRAM and capture groups in revision 3's sign-off
       power beside release 1.1's (run L1), and the unit bench of the
       coefficient memory at ``TAPS`` 4, 6 and 8 (run B6).
   * - 21
     - The tree step moves each clock gate to the middle of its loads and
       only then moves the corner-turn capture registers to the SRAM pins,
       up to 900 um away, so a capture gate would stay far from its
       registers.
     - minor
     - Once the capture registers have moved, the gates that clock them are
       placed again at the middle of their registers
       (``capture_gates_follow`` in ``flow/cts.tcl``).
     - The clock tree at slow, typical and fast on the sign-off extraction
       with the capture registers' insertion (``make
       block-clock-tree-corners RELEASE=1.3``), and the bank read and the
       paths from the capture registers on sign-off slack (run L1).

Compact derivative
------------------

The plan of the compact derivative (the plan, section Compact derivative) was
reviewed against the requirements, the plan of the 115 MHz part, the
floorplan, pin and grid scripts of release 1.4 with its floorplan check, runs
P1, R1, R5, L1, L2 and E2, and the kit's SRAM and cell sizes. Two findings
were serious and five minor. Each changed the plan before the derivative was
laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A 1,090 um core rounds up to 289 rows. With margins of three rows and
       47 sites the die is 2,230.08 x 1,115.10 um, 0.12 um short of 2:1, and
       the die item of the floorplan check fails. On the site and row grid
       the die is exactly 2:1 only when its height is a multiple of four rows
       (15.12 um).
     - serious
     - The core is set in the derivative's settings to 2,162.40 x 1,081.08 um
       (4,505 sites, 286 rows), which gives a die of 2,207.52 x 1,103.76 um
       (2,436,572 um2). The budgets were worked out again for that outline,
       and the die limit is that die.
     - The die and core items of ``make compact-check-floorplan`` (runs C1
       and C3) and of ``make block-floorplan RELEASE=1.5`` on the final DEF
       (runs C3 and R12), and ``die_area_um2`` in the derivative's sign-off
       (runs C1, C3 and R12).
   * - 23
     - At 40 um the east edge leaves an output fence, which starts one halo
       inside the edge, of 20 um (41 sites) by 16 rows. A scan flop is 16.8 to
       18.2 um wide, so the fence has places for 16 of the 19 stream
       registers, and the exclusive fence cannot be legalized.
     - serious
     - The east edge stays 60 um wide, which leaves a 40 um fence with 32
       places. The 20 um are taken from the west logic.
     - Detailed placement of runs C1 and C3 with all 19 registers placed in
       the output fence, and the fence items of ``make
       compact-check-floorplan``.
   * - 24
     - The plan gave revision 3's growth as about 75,000 um2, mostly in the
       row slots. That was the first layout of run L1. As built (run L2)
       revision 3 ends at 800,085 um2 of cells against 762,331 um2 in release
       1.1, about 37,800 um2 more.
     - minor
     - The figure is corrected, and the regions are sized from revision 3's
       placed cell area by region.
     - Revision 3's placed area and utilization by region (``make
       compact-budget``) beside the derivative's (``make
       compact-utilization``) in runs C1 and C3.
   * - 25
     - The lane crossing was given over the core height (1,187 and 1,090 um).
       It runs from pin to pin over the die height, 1,209.60 um in release
       1.4 and 1,103.76 um in the derivative.
     - minor
     - The die heights are quoted.
     - The lane paths at slow and fast in the derivative's sign-off and the
       lane comparison of its pair (``make lane-slack RELEASE=1.5``), in runs
       C3 and R12.
   * - 26
     - The height split of 190 + 310 + 80 = 580 um is more than the
       569.68 um that the SRAM stacks leave of a 1,081.08 um core. The middle
       bands also lose about 15% of their area and place near 65%, where the
       plan said that the dense regions keep theirs.
     - minor
     - The split is taken from 569.68 um (about 190 um multiplier channel,
       300 um middle band and 80 um corner-turn channel), and the plan states
       that the middle bands share the cut.
     - Region utilization at detailed placement (``make
       compact-utilization``) and with the congestion map at global routing
       in runs C1, C2 and C3. Run C2 tried a taller corner-turn channel and a
       wider center channel, and run C3 holds the corner-turn channels to 40%
       at global placement, after they ended at 86.5% in run C1.
   * - 27
     - The plan's 65% was counted on the 742,000 um2 that revision 3 placed at
       detailed placement, repair and spares included. The project counts the
       starting utilization on the synthesized netlist with scan twins
       (686,707 um2, 52.8% in release 1.0).
     - minor
     - The basis is stated as the synthesized cells after scan replacement
       plus the eight SRAMs, over the core. That gives about 65% on revision
       4's synthesis.
     - The starting utilization at the floorplan stage of runs C1 and C3,
       64.7%.
   * - 28
     - The core area of release 1.4 was given as 2,817,826 um2. A core of
       2,374.08 x 1,186.92 um is 2,817,843 um2.
     - minor
     - The figure is corrected.
     - None needed.

Four-SRAM derivative
--------------------

The plan of the four-SRAM derivative (the plan, section Four-SRAM
derivative) was read against the requirements, the plan of revision 3, the
130 MHz grade and the compact derivative, the kit's SRAM figures, revision
4's column pass and the locked bench's margin case. One finding was serious
and five minor. Each changed the plan before the derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - With a column loaded in 16 cycles, column 0's preload and the load of
       column 63 during column 62 each end 8 cycles later, so a frame buffer
       is released about 16 cycles later and the stall margin falls below
       278 cycles. A stall of 278 cycles in the worst legal pattern then
       drops a frame, and the locked bench's margin case fails. The plan had
       said that the locked bench passes unchanged.
     - serious
     - Latency and stall margin are port figures that change, and are given
       beside release 1.5's in the interface specification (section
       Revisions), the integration notes and the README. Revision 5 has a
       bench patch of its own that changes only the margin constant, with
       its reason, and a new case checks that a stall of one cycle more
       drops exactly one frame.
     - The margin case and the new case at the margin plus one cycle on
       revision 5 at RTL and on its final netlist (the derivative's
       sign-off bench and gate simulation, run B7 and the release run R13).
   * - 30
     - At ``TAPS`` 5 to 8 the plan counted four coefficients that do not fit
       a word. It is five to eight coefficients (80 to 128 bits).
     - minor
     - Corrected.
     - None needed.
   * - 31
     - The switch from one coefficient SRAM to two lies between ``TAPS`` 4
       and 5, and 5 has the only uneven split (3 + 2 taps), but the unit
       benches were planned at 4, 6 and 8 only.
     - minor
     - The coefficient memory's unit benches run at 4, 5, 6 and 8.
     - ``make sram4-units`` against the model (run B7).
   * - 32
     - The plan allowed the 130 MHz grade's bank-clock subtrees, which put
       the capture registers on ungated leaves, so at 115 MHz revision 3's
       capture gating would be lost (finding 18 again).
     - minor
     - Only the frame SRAM's clock pin may move ahead; the capture registers
       stay under their gate.
     - The clock tree at every corner with the SRAM pins (``make
       block-clock-tree-corners RELEASE=1.6``), the corner-turn read on the
       sign-off extraction (``make sram4-read-path``) and the power of each
       group beside release 1.5 (``make sram4-power-groups``), in run F1.
   * - 33
     - The 1024 x 64's ``VDDARRAY!`` band runs from 45.465 um to the top edge
       at 336.46 um. A strap placed from a rounded 336.5 um lands outside
       the macro.
     - minor
     - The straps are placed from the pin shapes of the LEF.
     - The straps over every supply band in the grid stage's log, and the
       grid and drop checks of the derivative's sign-off (run F1).
   * - 34
     - The plan gave easier memory test as a purpose, but the wrappers tie
       the BIST inputs low and no pin gives test access to an SRAM.
     - minor
     - The purpose is given as fewer memory instances and less SRAM area,
       at a cost in power.
     - None needed.
