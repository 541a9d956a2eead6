B7: revision 5 at RTL, unit benches and stall margin
====================================================

Revision 5 changes the corner turn, the column pass's read schedule and the
coefficient memory of revision 4 (``sram4/rtl.patch``). The new logic has
unit benches of its own in ``sram4/bench``, written from the interface
specification, the plan and the model, and run four-state by ``make
sram4-units``:

- ``tb_gw_frame_buffers.sv``: the corner turn with the real column pass as
  its reader. It reads the SRAM models' arrays after every frame (word
  (x, g) at address 16x + g, row 4g + l in bits 16l + 15 to 16l), matches
  every access at both frame SRAMs' pins with a port request, checks buffer
  ownership at admit, release and drop, the column read order (16 words a
  column, columns 64 cycles apart at full rate) and the release in the
  cycle that word 15 of column 63 arrives. Seven frames come at exactly
  4,352 cycles in the worst legal pattern with the row pass a row behind,
  then a random phase with stalls, a cut frame and a stall of 7,000 cycles.
- ``tb_gw_coef_mem.sv`` at ``TAPS`` 4, 5, 6 and 8: every configuration
  write and read, the SRAM layout read from the models' arrays (one SRAM at
  4 taps, the 3 + 2 split at 5), and filter reads by phase in the orders the
  passes use, against the model's coefficient table.

Each was seen to fail on a planted fault in a copy of the RTL: a pixel's lane
reversed, the younger written frame offered first, the release one cycle
early (frame buffers), the write lane reversed (4 taps) and the uneven split
swapped (5 taps only, as expected).

Results at commit ``592fbec``::

  make sram4-units
  test=coef_mem,taps=4             pass      0.1 s
  test=coef_mem,taps=5             pass      0.1 s
  test=coef_mem,taps=6             pass      0.0 s
  test=coef_mem,taps=8             pass      0.0 s
  test=frame_buffers,seed=1        pass      0.7 s
  test=frame_buffers,seed=2        pass      0.7 s

Stall margin
------------

``make bench-stall-margin BENCH_DESIGN=designs/NAME.json`` finds the largest
stall of the locked bench's worst legal pattern (``+test=margin +stall=N``)
that drops no frame, by bisection between 100 and 1,500 cycles at the stall
beat of 1,000. On revision 5 a sweep of the stall beat from 0 to 4,098 gave
the same figure at every beat up to 3,977, after which the stall starts past
the buffer's release.

=========================== ======== ============ =========
Design                      Revision Stall margin Latency
=========================== ======== ============ =========
``gangway_dcr``             1        286 cycles   4,191
``gangway_dcr_eco1``        2        286 cycles   4,191
``gangway_dcr_130``         2        286 cycles   4,191
``gangway_dcr_lp``          3        286 cycles   4,191
``gangway_dcr_eco2``        4        286 cycles   4,191
``gangway_dcr_compact``     4        286 cycles   4,191
``gangway_dcr_sram4``       5        270 cycles   4,199
=========================== ======== ============ =========

Latency is the bench's ``FIGURE latency_cycles`` of the workload run. The
locked bench holds revisions 1 to 4 to no drop at 278 cycles and a drop at
298, which brackets 286 but does not find it. The margin falls by 16 cycles
in revision 5, as the column pass's schedule gives. Counted from frame n's
first word, its column pass starts reading at cycle 4,425, column 1 starts
W + 7 cycles after column 0 for W reads a column, the columns follow every
64 cycles, and the last word of column 63 arrives W + 2 cycles after its
first read. The buffer is therefore released 2W + 3,977 cycles after the
first read, and frame n + 2's first word comes at cycle 8,704, so the margin
is 8,704 - 4,425 - 3,977 - 2W = 302 - 2W: 286 for 8 reads and 270 for 16.
Latency grows by W - 8 = 8 cycles, from column 0's preload.

The bench patch ``sram4/tb.patch`` sets the bench's margin constant to 270,
with its reason, and ``sram4/tb_margin_drop.patch`` ends the margin run with
a stall of 271 cycles, once with frame n in each buffer, which must drop
exactly one frame. That run passes on revision 5 and fails on revision 4's
RTL, which drops nothing at 271. With the locked constant of 278, the margin
run fails on revision 5 by dropping frame n + 2.

The block bench's twelve runs pass on revision 5 at RTL in Verilator and
four-state in the simulator, and the pair bench's ten runs four-state.
