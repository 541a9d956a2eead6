B6: revision 3 at RTL, unit benches and the locked bench
=========================================================

Revision 3 changes three units of revision 2: the coefficient memory, the row
slots and the corner-turn read capture. The locked bench reaches them only
through the block's ports and at ``TAPS`` = 4, so each new unit has a unit
bench of its own in ``lp/bench``, written from the interface specification
and the model, and run four-state in the simulator by ``make lp-units``:

- ``tb_gw_coef_mem.sv`` at ``TAPS`` 4, 6 and 8: configuration writes of every
  phase and tap (invalid taps last), read-back of every word with
  ``cfg_done`` exactly 4 cycles after ``cfg_req``, and filter reads of every
  phase in ascending, descending, even-then-odd, alternating, repeated and
  random orders with gaps, each word on ``coef`` exactly 3 cycles after
  ``read``. The expected words come from the model's coefficient table,
  written by ``lp/bench/gen_unit_data.py``. A configuration request during
  filter reads is judged only where the specification fixes the outcome
  (reads before the request and after the answer, and every word afterwards).
- ``tb_gw_row_pass.sv`` at ``TAPS`` 4, 6 and 8: nine frames at full rate
  and with random gaps, mirrored (step -1.0) and minifying (step 1.75) rows,
  shear, frames one cycle apart with the row terms at their latest allowed
  cycle, and two frames cut by a drop, one on pixel 63. All 4,096 pixels of a
  frame are distinct. Every output word is compared with the model's row
  pass, cycle by cycle.
- ``tb_gw_corner_turn.sv``: the corner turn read through the real column
  pass with output stalls of 1 to 40 cycles and one of 7,000, reads of both
  buffers and both banks, writes into the other buffer during reads and one
  frame dropped part-way. A scoreboard checks ``rd_data`` against what was
  written, 3 cycles after each read, and the column order of the output.

Results on revision 3 as committed (``c89f988``, with the slot-write check of the next section)::

  make lp-units
  test=coef_mem,taps=4             pass      0.2 s
  test=row_pass,taps=4             pass      0.6 s
  test=coef_mem,taps=6             pass      0.1 s
  test=row_pass,taps=6             pass      0.6 s
  test=coef_mem,taps=8             pass      0.1 s
  test=row_pass,taps=8             pass      0.6 s
  test=slot_writes,taps=4          pass      1.0 s
  test=corner_turn,seed=1          pass      0.8 s
  test=corner_turn,seed=2          pass      0.7 s

The same benches pass on revision 2's units (``LP_UNITS_DEFINES=-DWITHOUT_SCAN_EN``),
whose behaviour revision 3 must keep, except the slot-write check below.

Surviving mutants
-----------------

The sign-off's mutant draw on revision 3's pair left two survivors in the new
slot logic: a pixel gate of ``u_lane1`` clocked on the inverted group clock,
so its registers load at the falling edge, and a group gate of ``u_lane0``
whose enable compare has ``pix_x[5]`` stuck at 1, so group 11 of slot 1 also
loads while pixels 12 to 15 are written. Neither changes a port, because
every position is written again before its row is read.
``lp/bench/tb_gw_row_slot_writes.sv`` (``+test=slot_writes`` in ``make
lp-units``) reads the three slots through the hierarchy at both clock edges
and between them, and requires that only the position written in the cycle
before changes, to the written value, and that nothing changes between
rising edges. On revision 3 it passes (12,371,713 checks, 29,670 writes). On
copies with the two mutations it fails::

  ERROR at 601.111 ns: slot 0 x 41 changed from xxx to 0a7 between the rising and the falling edge
  BENCH FAIL: 308 of 12371713 checks failed
  ERROR at 908.732 ns: slot 1 x 44 changed from xxx to 635 in a cycle that wrote slot 1 x 12
  BENCH FAIL: 620 of 12371713 checks failed

The mutants still survive the sign-off's draw, which runs the pair's bench
only. On revision 2's shift-register slots the check fails, as it must.

Broken copies
-------------

Each bench was run on broken copies of revision 3's units. The row-slot
copies were made from the first version of the slots (a hold multiplexer on
every register behind its group gate, see below):

=================================================== ====== ==============================================================
Copy                                                Result First error
=================================================== ====== ==============================================================
``coef`` from the SRAM of the wrong parity          fail   configuration read of phase 0 tap 0: xxxx, expected ffe0
coefficient capture one cycle late                  fail   configuration read of phase 2 tap 0: ffe0, expected fea0
``TAPS`` 6/8: upper taps from the lower SRAM        fail   frame 0 row 0 x 1: ct_wr_data 990d, model 84d6
slot pixel written to x + 1                         fail   frame 0 row 0 x 0: ct_wr_data 06d1, model 1be4
gate of pixel group 5 stuck off                     fail   frame 0 row 0 x 18: ct_wr_data xxxx, model 12d8
slot written without ``pix_valid``                  fail   frame 1 row 0 x 5: ct_wr_data 9f35, model 9f55
corner-turn capture one cycle late                  fail   buffer 0 column 0 row 0: rd_data xxxx, written 1eef
corner-turn capture one cycle early                 fail   buffer 0 column 0 row 56: rd_data b2ef, written 20ef
capture gated by the other buffer's bank            fail   65,536 of 82,714 checks failed
corner-turn capture loaded every cycle              pass
coefficient select loaded every cycle               pass
=================================================== ====== ==============================================================

The two copies that pass differ from revision 3 in power only. The kit's SRAM
model holds its output between reads and through writes, so a capture that
loads every cycle holds the same value. No port-level check can see them; the
sign-off's per-instance power does (run L2).

The row pass at its three-slot limit cannot be reached with legal stimulus:
revision 2 asserts that the row terms are ready whenever row 0 waits, so the
row pass never lags a whole row. The tightest legal case, frames back to back
at full rate with the terms at their latest cycle, is in the bench, which
also fails if its own stimulus would pass the limit.

Locked bench and lockstep
-------------------------

On revision 3's sources (``make lp-source``), the locked block bench passes
12 of 12 runs (4,352 cycles a frame, latency 4,191 cycles) and the pair bench
10 of 10. The counters' unit bench (133 checks) and the four-state reset
bench pass. Revision 2 and revision 3 were also run side by side under the
block bench, with every output port compared on both edges of both clocks:
none of 2,100,402 compared half-cycles differs in the 12 runs. A copy
whose coefficient select loads at the read edge instead of the capture edge
differed from 144.8 us on and failed the bench.

The first version of the row slots held each register through a multiplexer
behind its group gate. It passed all of the above; run L1 records why it was
replaced by a gate for each pixel, and the results above are those of the
replacement.

Not covered
-----------

The block bench's cases are written for ``TAPS`` = 4, so at other sizes only
the unit benches check the coefficient memory and the row pass. Revision 2's
coefficient memory writes reversed slices at ``TAPS`` 1 (an empty upper
half). Revision 3 uses its new design from 1 to 4 taps, which has no such
slice, and no size other than 4 is built.
