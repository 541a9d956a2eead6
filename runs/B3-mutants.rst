B3: the last mutant survivors
=============================

The block's draw of run R2 left four survivors and the pair's draw of run R3
one. Each was read against the interface specification and the RTL, and the
input sequence that comes nearest to it was run on the RTL and on the mutant,
with the bench built against the mutated design that the sign-off command
writes and one mutant switched on. The RTL is the one frozen at commit
``8e6e029``, and only the bench changed.

Survivor 8 inverts the buffer comparison in the start condition of the descan
model (``gw_descan``). It differs from the RTL in two cases. In the first, a
drop of the other buffer meets the scan y word, and the mutant would skip the
frame's descan. The frame parser never gives that pair, because every drop in
the cycle of a scan y word is of that frame's own buffer. A proof of
``gw_frame_in`` with its ports free confirms this (abc pdr), and the same
property for the frame's own buffer fails at step 2, on ABORT. In the second,
ABORT lands on the scan y word, and the mutant runs the descan of the dropped
frame and writes its terms and a set ready flag into the freed side-store
entry. The next frame in that buffer starts its own descan at its own scan y
word. The descan ends about ten cycles later, and row 0 is complete no sooner
than 64 lane words after the scan y word, so the stale entry is never read. The
admission run now sweeps ABORT over ten cycles around the scan y word, and each
time the next frame takes the freed buffer three cycles after scan y and sends
its own scan y 40 cycles late. One of the ten lands on the scan y word, from
each of seeds 1 to 7. The run passes on the RTL and on mutant 8, and fails on a
copy of the RTL that drops no frame for ABORT on its scan y word:

::

  ERROR at 2105282.000 ns: aborts around scan y, DROP_ABORT: register 0x07 reads 00000014, expected 00000015

Survivor 29 drops the reset of the column pass's row counter ``current_v``. The
counter is cleared when the column pass starts each frame. Before that it
reaches only the position, the coefficient address and the end-of-frame tags of
window items that are not valid, none of which leaves the block. The resets
runs already assert ``rst_n`` during a column pass, with the counter in
mid-column, and the frames after it come out exact.

Survivor 95 drops the reset of ``word_buf``, the buffer index that goes with
the frame parser's registered outputs. It loads on every ``clk`` edge, from the
reset ``frame_buf`` while no frame is admitted, so it is 0 from the first edge
of a reset on. The block's core reset lasts at least two edges after ``rst_n``
rises, because it is released through the synchronizer. Before that first edge
only the index is wrong, and ``admit``, ``hdr_valid`` and ``pix_valid``, which
qualify every use of it, are already 0.

Survivor 103 sticks ``terms_valid`` at 1 in side-store entry 0. While the
descan model works for buffer 0, the entry takes its running terms every cycle
and shows ready at once. The row start is read only when row 0 of the frame
starts and the column start when the column pass takes the frame, both long
after the terms are final. Every frame in buffer 0 passes through this state,
in every run.

Pair survivor 17 holds the read enable of bank 1 of ``u_lane0``'s corner turn
high during writes. The kit's model treats that as write-through, so after each
write the bank's output shows the written word. The capture register at the
bank's pins loads it, but the column pass takes corner-turn data only three
cycles after its own read of that bank, and no bank is written while its buffer
is read, so the written word is replaced before any use.

None of the five changes an output that an input sequence can reach, so no run
or port assertion can catch it, and all five stay survivors. A proof of the
unit against its mutant can stand only where the unit holds no memory. Bounded
checks (SymbiYosys, smtbmc with z3, from a start of zeros) of ``gw_descan``
against mutant 8 and of ``gw_frame_in`` against mutant 95, each with its ports
free, differ in the first cycle. The descan model differs on a drop of the
other buffer at the scan y word, and the frame parser on the buffer index in
the first cycle of a reset that follows an admission to buffer 1. Neither unit
is therefore equivalent at its own ports. ``gw_col_pass`` holds the coefficient
SRAMs and the column buffer, ``gw_frame_store`` its entries as memories and the
wrapper of survivor 17 its SRAM, so no unit proof was tried for them. These
checks were run by hand and are not kept in the repository.

Both levels were checked, the block in 4 minutes and the pair in 4.5:

::

  signoff run signoff/gangway_dcr.toml --only lock,design,bench,coverage,mutants -j 4
  signoff run signoff/gangway_pair.toml --only design,bench,coverage,mutants -j 4

  gangway_dcr
  PASS  bench        15 of 15 items passed, 44 s
  PASS  coverage     3 of 3 items passed, 44 s
  PASS  mutants      2 of 2 items passed, 234 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

  gangway_pair
  PASS  bench        13 of 13 items passed, 97 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  mutants      2 of 2 items passed, 269 s
    all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The mutants proved equivalent are the same as in runs R2 and R3, among them the
older survivors 4 (a ready flag that the next admission clears) and 105 (a flag
of the coefficient access reloaded in every cycle from the address and
direction, which are held until it is used).

=================================== ============== ==============
Figure                              R2, R3         B3
=================================== ============== ==============
block mutants caught, all           28 of 30       28 of 30
block mutants caught, control       18 of 20       18 of 20
pair mutants caught, all            29 of 30       29 of 30
pair mutants caught, control        20 of 20       20 of 20
block line / branch coverage        100% / 99.72%  100% / 99.72%
pair line / branch coverage         100% / 99.16%  100% / 99.16%
block bench runs, Verilator time    11, 5.0 s      11, 4.2 s
pair bench runs, Verilator time     9, 6.7 s       9, 8.7 s
=================================== ============== ==============

The Verilator times are the sign-off command's sums over the runs, taken on a
loaded machine. The admission run alone grew from 0.55 s to 0.78 s of CPU time.
The bench also passes in ``make bench-verilator``, ``make bench-four-state``
and ``make bench-random-start`` (three random starts). Not run: the gate-level
runs, and any proof of the five on the whole design longer than the sign-off
command's own, which ends undecided within its time limit.
