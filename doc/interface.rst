Gangway-DCR interface specification
===================================

Gangway-DCR resamples each 64 x 64 detector frame of lane 0 through an affine
warp that corrects the descan of a 4D-STEM scan, and streams the corrected
frame to the east. Lanes 1 to 3 pass through to the north. This document gives
everything that is seen at the ports and registers of ``gangway_dcr``, in
every revision of the block (section Revisions). The reference model
(``model/gangway_model.py``) follows it bit for bit, with revision 1 to 4 as an
option; revisions 5 to 9 give the frames and register values of revision 4.

Ports
-----

All ports except the clocks, resets and scan controls are synchronous to the
clock named in the table. Lane k of a lane bus occupies data bits 16k+15 to 16k
and bit k of ``valid``, ``first`` and ``last``.

=================== ===== ===== =========== =========================================
Port                Dir   Width Clock       Function
=================== ===== ===== =========== =========================================
``clk``             in    1                 core clock, 115 MHz, or 130 MHz (period
                                            7.692 ns) in the grade of release 1.2
``rst_n``           in    1     async       core reset, active low
``cfg_clk``         in    1                 configuration clock, 50 MHz, asynchronous
``cfg_rst_n``       in    1     async       configuration reset, active low
``lane_s_data``     in    64    ``clk``     south lanes 0 to 3, 16-bit words
``lane_s_valid``    in    4     ``clk``     word valid, one bit a lane
``lane_s_first``    in    4     ``clk``     first word of a frame
``lane_s_last``     in    4     ``clk``     last word of a frame
``lane_n_data``     out   64    ``clk``     north lanes 0 to 3
``lane_n_valid``    out   4     ``clk``     
``lane_n_first``    out   4     ``clk``     
``lane_n_last``     out   4     ``clk``     
``m_axis_tdata``    out   16    ``clk``     output stream data
``m_axis_tvalid``   out   1     ``clk``     
``m_axis_tready``   in    1     ``clk``     
``m_axis_tlast``    out   1     ``clk``     last pixel of a frame
``m_axis_tuser``    out   1     ``clk``     header word
``cfg_req``         in    1     ``cfg_clk`` access request, four-phase
``cfg_we``          in    1     ``cfg_clk`` 1 for a write
``cfg_addr``        in    8     ``cfg_clk`` word address
``cfg_wdata``       in    32    ``cfg_clk`` write data
``cfg_ack``         out   1     ``cfg_clk`` access acknowledge, four-phase
``cfg_rdata``       out   32    ``cfg_clk`` read data, valid while ``cfg_ack`` is high
``scan_en``         in    1                 scan shift enable, 0 in functional mode
``scan_mode``       in    1                 scan test mode, 0 in functional mode
``scan_in``         in    8     see note    scan chain inputs
``scan_out``        out   8     see note    scan chain outputs
=================== ===== ===== =========== =========================================

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``cfg_clk``. In
functional mode ``scan_out`` is not observed.

Lanes
-----

North lane k carries south lane k+1 delayed by exactly one ``clk`` cycle, for k
from 0 to 2, in every state of the block except a core reset (section Resets).
North lane 3 is driven idle (all zero). Lane 0 is registered once on entry and
feeds the frame parser.

Number formats
--------------

=============================== ====================================================
Quantity                        Format
=============================== ====================================================
input pixel                     unsigned 12-bit, bits 11 to 0 of a lane word (15 to 12 ignored)
scan position (header)          signed 16-bit
filter coefficient              S1.14 (signed 16-bit, value = code / 2^14)
matrix term (p, q, c, d)        S1.14
shift offset (``SHIFT_X0/Y0``)  signed 32-bit, 16 fraction bits (pixels)
shift gain (``GAIN_*``)         signed 16-bit, value = code / 2^16 pixels per scan step
sample position                 signed 32-bit, 16 fraction bits
phase                           bits 15 to 10 of a sample position (top six fraction bits)
intermediate and output pixel   unsigned 12.4 (16-bit, value = code / 16)
=============================== ====================================================

Frame format
------------

A lane word with ``first`` set starts a frame. A frame is two header words
(scan x, then scan y, each signed 16-bit) followed by 4,096 pixel words in row
order (pixel (x, y) is word 2 + 64y + x), with ``last`` set on the final pixel
and on no other word. ``valid`` qualifies every word, and words may arrive on
any cycle. The lane has no back-pressure.

The input rule is that a ``first`` follows the previous ``first`` of lane 0 by at
least 4,352 cycles. Traffic that breaks this rule is still handled as described
under Frame admission, but no throughput or latency figure applies to it.

Warp
----

Output pixel (u, v), column u and row v, takes the source image S at

.. math::

   x_s = a u + b v + t_x, \qquad y_s = c u + d v + t_y

where the shift (t_x, t_y) is a first-order function of the frame's scan
position (s_x, s_y):

.. math::

   t_x = t_{x0} + k_{xx} s_x + k_{xy} s_y, \qquad t_y = t_{y0} + k_{yx} s_x + k_{yy} s_y

The warp is done in two passes. The row pass resamples each source row y into
an intermediate image I, and the column pass resamples each intermediate
column:

.. math::

   I(u, y) = S(p u + q y + r_0,\ y), \qquad O(u, v) = I(u,\ c u + d v + t_y)

with p = a - bc/d, q = b/d and r_0 = t_x - q t_y. This is exact for any d other
than 0: the second pass reads intermediate row y = c u + d v + t_y, and the
first pass placed there source column p u + q y + r_0 = a u + b v + t_x. Note
that applying the matrix rows (a, b) and (c, d) directly in the two passes gives
a different warp, because the second pass works on rows already sheared by the
first. The host therefore programs p, q, c and d (``ROW_STEP``, ``ROW_SHEAR``,
``COL_SHEAR``, ``COL_STEP``), and the block forms r_0 itself from the shift.

Per-frame terms
~~~~~~~~~~~~~~~

All arithmetic is on two's complement integers. ``>>>`` is an arithmetic shift
right (rounding toward minus infinity) and ``sat`` clamps to the range
[-2^29, 2^29 - 1], that is about plus or minus 8,192 pixels with 16 fraction
bits. For each admitted frame, from its header words:

====================== ==========================================================
Term                   Definition
====================== ==========================================================
``tx``                 sat(SHIFT_X0 + GAIN_XX * s_x + GAIN_XY * s_y)
``ty``                 sat(SHIFT_Y0 + GAIN_YX * s_x + GAIN_YY * s_y)
``row_start``          sat(tx - ((ROW_SHEAR * ty) >>> 14))
``col_start``          ``ty``
====================== ==========================================================

The sums inside ``sat`` are formed without overflow (at least 34 bits).
Saturation changes no output pixel, because every position that a saturated
term can reach lies more than 120 pixels outside the frame, where every sample
reads zero.

Sample positions
~~~~~~~~~~~~~~~~

Steps are widened from S1.14 to 16 fraction bits by a shift left of 2.

=========================== ==============================================================
Position                    Value
=========================== ==============================================================
row pass, output x = u of   ``row_start + 4*ROW_SHEAR*y + 4*ROW_STEP*u``
source row y
column pass, output row v   ``col_start + 4*COL_SHEAR*u + 4*COL_STEP*v``
of column u
=========================== ==============================================================

Positions are held in 32 bits. With every term within its range the magnitude
stays below 2^30, so no position wraps.

Filter
~~~~~~

Each pass is a polyphase filter of ``TAPS`` taps (4 to 8, see the ``ID``
register). For a position P, with i = P >>> 16 and phase
h = (P >>> 10) & 63, the pass output is

.. math::

   \mathrm{acc} = \sum_{k=0}^{TAPS-1} C_k[h] \cdot s[i - o + k], \qquad o = \lfloor TAPS/2 \rfloor - 1

where s is the row (row pass) or intermediate column (column pass) and any
sample whose index lies outside 0 to 63 reads as zero. In the row pass s is the
12-bit input pixel, so acc has 14 fraction bits; in the column pass s is the
12.4 intermediate pixel, so acc has 18 fraction bits. The result is rounded to
4 fraction bits, to nearest with ties away from zero, and clamped to unsigned
12.4:

.. math::

   \mathrm{out} = 0 \ \text{if acc} \le 0, \ \text{else}\ \min(65535,\ (\mathrm{acc} + 2^{n-1}) \gg n)

with n = 10 in the row pass and n = 14 in the column pass. For a negative acc,
rounding with ties away from zero gives zero or less, so the clamp makes it
zero.

Each pass has its own table of 64 phases x ``TAPS`` coefficients. The two
passes may hold different tables.

Output stream
-------------

Every frame that is accepted produces one AXI4-Stream frame, in the order of
admission:

========= ================== ============ ============
Beat      ``m_axis_tdata``   ``tuser``    ``tlast``
========= ================== ============ ============
0         scan x             1            0
1         scan y             1            0
2         frame number       1            0
3 + 64u+v O(u, v), 12.4      0            1 on the last
========= ================== ============ ============

Pixels leave in column order, x outer and y inner, so beat 4,098 is O(63, 63).
The frame number is the value of ``FRAMES_IN`` (low 16 bits) before the frame
was admitted. ``m_axis_tvalid`` and ``m_axis_tdata`` follow the AXI4-Stream
rules: once valid is asserted, the beat is held until ``m_axis_tready`` is
seen high. ``m_axis_tready`` may be low for any time, and holds the column
pass.

Frame admission
---------------

The block has two frame buffers. A frame holds its buffer from admission until
the column pass has read its last column, which, when the output is not
stalled, is 116 cycles before its last pixel leaves the block in revisions 5,
7 and 9 and 124 cycles in the others. A frame takes buffer 0 when both are free.

================================================= ================================================
Case                                              Outcome
================================================= ================================================
``first`` while ``ENABLE`` is 0                   Frame ignored and not counted, up to the next ``first``.
``first`` with ``ENABLE`` 1 and a free buffer     Frame admitted: ``FRAMES_IN`` + 1.
``first`` with ``ENABLE`` 1 and no free buffer    Frame dropped whole, ``DROP_NO_BUFFER`` + 1 and ``NO_BUFFER`` set; its
                                                  words are ignored up to the next ``first``.
``first`` inside an admitted frame                That frame is dropped (``DROP_MALFORMED`` + 1, ``MALFORMED`` set) and its
                                                  buffer freed; the word starts a new frame under the rules above,
                                                  with the freed buffer available to it.
``last`` before pixel 4,095                       Frame dropped (malformed), buffer freed; words ignored up to the next
                                                  ``first``.
pixel 4,095 without ``last``                      Frame dropped (malformed), buffer freed; words ignored up to the next
                                                  ``first``.
word without ``first`` outside a frame            Ignored and not counted.
``ABORT`` written 1 while a frame is received     That frame is dropped, ``DROP_ABORT`` + 1, ``ABORTED`` set, buffer
                                                  freed; words ignored up to the next ``first``.
``ABORT`` written 1 with no frame being received  No effect.
``ENABLE`` cleared while a frame is received      The frame completes; admission stops at the next ``first``.
================================================= ================================================

A ``first`` inside a frame that was dropped for lack of a buffer, or that is
being ignored, is a new ``first`` and is handled as such; only admitted frames
count as malformed. A dropped frame produces no output and leaves the other
buffer's frame untouched.

Timing figures
--------------

Without output stalls, the last pixel of a frame leaves at most 4,500 cycles
after its last input pixel for any legal input (a ``first`` at least 4,352
cycles after the previous one, words on any cycle). At full input rate (a
``first`` every 4,352 cycles, words on consecutive cycles) frames leave at the
input rate. The measured figures are in the README.

The stall margin is the total time by which ``m_axis_tready`` may hold the
column pass of one frame without any frame being dropped. It is smallest when a
frame's last pixel arrives just before the next frame's ``first``, and that
next frame's successor follows at exactly 4,352 cycles. For that worst legal
pattern the margin is given in the README with the run that measured it;
a stall longer than the margin can drop that successor frame for lack of a
buffer.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid, and holds
them until ``cfg_ack`` is high. The block raises ``cfg_ack`` once the access
is done, with ``cfg_rdata`` valid for a read (0 for a write). The master then
drops ``cfg_req``, and the block drops ``cfg_ack``. The master starts the next
access only after ``cfg_ack`` is low.

At the rated clocks the master samples ``cfg_ack`` high at most 11 ``cfg_clk``
cycles after it raises ``cfg_req``, even when it raises it as soon as the
previous ``cfg_ack`` is low. In that time the request and the acknowledge each
cross their two-stage synchronizer twice, once to close the previous handshake
and once for this access, and a ``COEF_DATA`` access spends five more ``clk``
cycles in its memory.

The register file is in the core domain. ``cfg_req`` is taken only while the
block has seen both domains out of reset and the previous handshake fully
closed, and it waits otherwise; a request is never lost while ``cfg_req`` is
held.

Registers
~~~~~~~~~

Word addresses. Unlisted addresses read 0 and ignore writes. Read-only
registers ignore writes. "Idle" means ``ENABLE`` is 0 and no admitted frame is
left anywhere in the block (``STATUS.IDLE``). ``IDLE`` reads 1 at most 9
``clk`` cycles after the last of these edges: the edge that serves the ``CTRL``
write clearing ``ENABLE``, an edge that takes the last beat of a frame, and an
edge that takes the lane word, or serves the ``ABORT`` write, that drops an
admitted frame. Accesses that need idle are accepted exactly while ``IDLE``
reads 1.

======= ================== ========== =============== ==================================================
Address Name               Access     Reset           Fields
======= ================== ========== =============== ==================================================
0x00    ``ID``             RO         0x4757_0vTT     [31:16] 0x4757, [15:8] version v (1 in revision 1,
                                                      2 in revisions 2 and 3, 3 from revision 4), [7:0] ``TAPS``
0x01    ``CTRL``           RW always  0               [0] ``ENABLE``; [1] ``ABORT``, [2] ``CLEAR_STATUS``,
                                                      [3] ``CLEAR_COUNTS``, each acts when written 1 and reads 0
0x02    ``STATUS``         RO         see fields      [0] ``IDLE``, [1] ``RECEIVING``, [3:2] buffers in use;
                                                      sticky, cleared by ``CLEAR_STATUS``: [8] ``MALFORMED``,
                                                      [9] ``NO_BUFFER``, [10] ``ABORTED``, [11] ``REFUSED``;
                                                      not sticky: [12] ``SATURATED`` (from revision 4)
0x03    ``FRAMES_IN``      RO         0               [15:0] frames admitted
0x04    ``FRAMES_OUT``     RO         0               [15:0] output frames whose last beat was taken
0x05    ``DROP_MALFORMED`` RO         0               [15:0]
0x06    ``DROP_NO_BUFFER`` RO         0               [15:0]
0x07    ``DROP_ABORT``     RO         0               [15:0]
0x10    ``ROW_STEP``       RW idle    0x4000          [15:0] p, S1.14
0x11    ``ROW_SHEAR``      RW idle    0               [15:0] q, S1.14
0x12    ``COL_SHEAR``      RW idle    0               [15:0] c, S1.14
0x13    ``COL_STEP``       RW idle    0x4000          [15:0] d, S1.14
0x14    ``SHIFT_X0``       RW idle    0               [31:0] t_x0, 16 fraction bits
0x15    ``SHIFT_Y0``       RW idle    0               [31:0] t_y0, 16 fraction bits
0x16    ``GAIN_XX``        RW idle    0               [15:0] k_xx, 2^-16 pixel per scan step
0x17    ``GAIN_XY``        RW idle    0               [15:0] k_xy
0x18    ``GAIN_YX``        RW idle    0               [15:0] k_yx
0x19    ``GAIN_YY``        RW idle    0               [15:0] k_yy
0x20    ``COEF_ADDR``      RW idle    0               [2:0] tap, [8:3] phase, [9] pass (0 row, 1 column)
0x21    ``COEF_DATA``      RW idle    (memory)        [15:0] coefficient at ``COEF_ADDR``, S1.14
======= ================== ========== =============== ==================================================

Bits outside a register's fields read 0 and ignore writes. ``FRAMES_IN`` and
``FRAMES_OUT`` wrap at 2^16 in every revision, because the frame number in the
output header is ``FRAMES_IN`` modulo 2^16. The three drop counters wrap at
2^16 in revision 1. From revision 2 on they hold at 0xFFFF, and an event at
0xFFFF leaves 0xFFFF. ``CLEAR_COUNTS`` clears all five counters together.
``CLEAR_STATUS`` clears the four sticky bits. An event in the same cycle as its
clear is lost. ``STATUS`` bits 3 and 2 give buffer 1 and buffer 0 in use.
From revision 8, every ``STATUS`` field that an admission or a drop changes
moves at one ``clk`` edge, the second after the edge at which the lane-0 entry
register takes the word, or after the edge that serves the ``ABORT`` write:
``RECEIVING``, the frame's buffer bit and the sticky bit of the drop. A frame
admitted and dropped by one word (``first`` with ``last``, or ``first`` met by
``ABORT``) reads as received, with its buffer in use, for one edge, and its
drop shows at the next. The column pass's release of a buffer changes only its
bit. In revisions 6 and 7 ``RECEIVING`` and the buffer bit move together, but
at a drop one edge before the sticky bit, and a frame admitted and dropped by
one word reads its buffer in use without ``RECEIVING`` for one edge. In
revisions 1 to 5 the buffer bit follows an admission one edge after
``RECEIVING``.

From revision 4, ``SATURATED`` reads 1 while at least one of ``DROP_MALFORMED``,
``DROP_NO_BUFFER`` and ``DROP_ABORT`` holds 0xFFFF, and 0 while none does.
``FRAMES_IN`` and ``FRAMES_OUT`` have no effect on it. The bit is not sticky.
It follows the drop counters, so ``CLEAR_COUNTS`` and the core reset clear it
together with them, and ``CLEAR_STATUS`` leaves it unchanged. In revisions 1
to 3 bit 12 reads 0.

A read of a counter or of ``STATUS`` returns the values from before the ``clk``
edge at which the core serves the request. An event in the cycle that ends at
that edge therefore shows only in the next read.

Every access to ``COEF_DATA``, read or write, that is accepted moves
``COEF_ADDR`` on by one coefficient: the tap counts up, and after tap
``TAPS`` - 1 (or any tap of ``TAPS`` or more) it returns to 0 and the phase
counts up; after phase 63 the pass bit toggles. A ``COEF_DATA`` access whose
tap is ``TAPS`` or more writes nothing and reads 0. The coefficient memories
have no reset: their content after power-up is unknown until written.

Writes and reads at any time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` may be written at any time, and every register may be read at any
time except ``COEF_DATA``. Every other write, and every read of ``COEF_DATA``,
is accepted only while idle. At any other time the access is acknowledged as
usual, has no effect (a read returns 0, ``COEF_ADDR`` does not move) and sets
``REFUSED``. A configuration change therefore never reaches a frame in flight.

To reconfigure, the host clears ``ENABLE``, waits for ``STATUS.IDLE``, writes
the registers and coefficients, and sets ``ENABLE`` again. A frame that was cut
off by a stopped detector keeps the block busy until it is dropped, by
``ABORT`` or by more lane traffic.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================== =====================================================
Requests in the same cycle                     Outcome
============================================== =====================================================
``CLEAR_COUNTS`` and a counted event           The event is lost; the counter reads 0.
``STATUS`` read and the drop that brings a     The read returns ``SATURATED`` 0, because the
drop counter to 0xFFFF (from revision 4)       counter still reads 0xFFFE in that cycle. A read
                                               in any later cycle returns 1 until the counters
                                               are cleared.
``CLEAR_COUNTS`` and the drop that would       The clear has priority, so the counter reads 0 and
bring a drop counter to 0xFFFF (from           ``SATURATED`` reads 0.
revision 4)
``CLEAR_STATUS`` and a sticky event            The event is lost; the bit reads 0.
``ABORT`` and the word that completes or drops The lane word is handled first; ``ABORT`` then finds
the frame                                      no frame being received and has no effect.
``ABORT`` and ``first`` of a new frame         The lane word is handled first, so the new frame is
                                               admitted and then aborted.
``CTRL`` write clearing ``ENABLE`` and         ``first`` is handled with the old value of ``ENABLE``.
``first``
one ``CTRL`` write of ``ABORT`` with           The clear acts in the cycle of the write and the drop
``CLEAR_COUNTS`` or ``CLEAR_STATUS``, a frame  follows it, so ``DROP_ABORT`` reads 1 and ``ABORTED``
being received                                 is set.
frame admission and a drop of the other frame  Both take effect; they touch different buffers.
drop of a frame and admission on the same word The freed buffer is given to the new frame.
coefficient access and filter read             Cannot meet: coefficient accesses are accepted only
                                               while idle, when no pass reads.
============================================== =====================================================

Resets
------

Each reset is asserted asynchronously and released synchronously, through a
two-stage synchronizer of its own clock. In scan mode the reset pins act
directly.

================================= ===============================================================
Reset                             Effect
================================= ===============================================================
``rst_n`` alone                   Core domain: frames in flight are lost, buffers freed, counters,
                                  sticky bits and registers return to their reset values, the
                                  output stream drops ``m_axis_tvalid``, north ``valid``,
                                  ``first`` and ``last`` are 0 and the data bits of north
                                  lanes 0 to 2 are free. The configuration side sees the core
                                  reset through a two-stage synchronizer and takes no new
                                  request until it sees the core out of reset.
``cfg_rst_n`` alone               ``cfg_clk`` domain: ``cfg_ack`` and ``cfg_rdata`` go to 0, the
                                  access in progress is abandoned. The core keeps its registers
                                  and frames. An access that the core has already done stays done.
both                              Both effects. The first access is taken once both domains are
                                  out of reset and each has seen the other's handshake signals
                                  low.
================================= ===============================================================

The core serves a request only after it has seen the request line low since
its own reset ended, so that a request left high across a core reset is never
served twice. An access cut by a core reset is not retried. The configuration
side acknowledges it once the core is out of reset, with ``cfg_rdata`` 0, and
it has taken effect once or not at all.

======================================== ====================================================
Core reset during                        Outcome of the access
======================================== ====================================================
request waiting to be taken              Taken after the core is out of reset, done once.
request passed to the core, not served   Not done; acknowledged after the reset with rdata 0.
request served, acknowledge in flight    Done once; acknowledged after the reset with rdata 0
                                         (or normally, if the acknowledge is seen first).
acknowledge high, request not yet low    Done once; ``cfg_ack`` falls after ``cfg_req`` falls.
======================================== ====================================================

A configuration reset during an access leaves it done once (if the request had
already reached the core) or not at all, and it is never acknowledged: the
master is reset with the configuration domain.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The configuration side must see every core reset, or an access cut by it
would wait forever. The core's reset state is sampled by a two-stage
``cfg_clk`` synchronizer, which is certain to capture a level that is stable
across two rising edges of ``cfg_clk``. The synchronized core reset stays
asserted for the pin's low time plus two ``clk`` cycles, so a ``rst_n`` low time
of 2 x 20 ns = 40 ns is enough; the specification asks for 60 ns (three
``cfg_clk`` periods, seven ``clk`` periods) to leave margin for the
synchronizer's settling and clock jitter.

``cfg_rst_n`` clears the request line, which the core must see low before the
configuration side takes a new request. The configuration side waits for that
by itself, so the reset needs only to reach every ``cfg_clk`` flip-flop and the
release synchronizer: the specification asks for 40 ns (two ``cfg_clk``
periods).

=============== ============ ==========================================
Reset           Minimum low  Derivation
=============== ============ ==========================================
``rst_n``       60 ns        seen by two ``cfg_clk`` edges, plus margin
``cfg_rst_n``   40 ns        two ``cfg_clk`` periods
=============== ============ ==========================================

Both clocks must run during a reset for its release to take effect. The master
samples ``cfg_ack`` of the first access after a reset high at most 16
``cfg_clk`` cycles after the reset ends (the later release, if both resets were
asserted), or 11 cycles after it raises ``cfg_req``, whichever is later. Before
it takes the request, the configuration side passes its own reset synchronizer,
sees the core out of reset through two more stages and waits three cycles with
the request line low.

Revisions
---------

The block has nine revisions. They differ in the ``ID`` version, in the
drop counters at 0xFFFF, in ``SATURATED``, in revisions 5, 7 and 9 in latency
and stall margin, and in the edges at which ``STATUS`` shows an admission or a
drop (section Registers):

======== ========== ============= =============== ==================== ========== ====== ======= ========================================
Revision Release    ``ID``        Drop counter    ``SATURATED``        ``STATUS`` Stall  Latency Made as
                                  event at 0xFFFF (``STATUS`` bit 12)  edges      margin
======== ========== ============= =============== ==================== ========== ====== ======= ========================================
1        1.0        0x4757_01TT   wraps to 0      reads 0              A          286    4,191   first layout
2        1.1, 1.2   0x4757_02TT   stays at 0xFFFF reads 0              A          286    4,191   functional ECO on the layout of release
                                                                                                 1.0 (release 1.1), and a new layout at
                                                                                                 130 MHz (the grade of release 1.2)
3        1.3        0x4757_02TT   stays at 0xFFFF reads 0              A          286    4,191   same function and ``ID`` as revision 2,
                                                                                                 on a new low-power layout
4        1.4, 1.5   0x4757_03TT   stays at 0xFFFF 1 while a drop       A          286    4,191   metal-only ECO on the layout of release
                                                  counter holds 0xFFFF                           1.3 (release 1.4), and a new layout in a
                                                                                                 2,207.52 x 1,103.76 um outline (the
                                                                                                 compact derivative of release 1.5)
5        1.6        0x4757_03TT   stays at 0xFFFF as revision 4        A          270    4,199   the data of revision 4 in four SRAMs, in
                                                                                                 the outline and pins of release 1.5 (the
                                                                                                 four-SRAM derivative)
6        1.7, 1.8   0x4757_03TT   stays at 0xFFFF as revision 4        B          286    4,191   revision 4 with ``STATUS`` bits 3 to 1
                                                                                                 taken at one edge at an admission, laid
                                                                                                 out anew at full size with the settings
                                                                                                 of release 1.3 (release 1.7) and in the
                                                                                                 compact outline (release 1.8)
7        1.9        0x4757_03TT   stays at 0xFFFF as revision 4        B          270    4,199   revision 5 with the ``STATUS`` change of
                                                                                                 revision 6, laid out anew as the
                                                                                                 four-SRAM derivative
8        1.10, 1.11 0x4757_03TT   stays at 0xFFFF as revision 4        C          286    4,191   revision 6 with every ``STATUS`` field
                                                                                                 of an admission or a drop taken at one
                                                                                                 edge, laid out anew at full size with
                                                                                                 the settings of release 1.3 (release
                                                                                                 1.10) and in the compact outline
                                                                                                 (release 1.11)
9        1.12       0x4757_03TT   stays at 0xFFFF as revision 4        C          270    4,199   revision 7 with the ``STATUS`` change of
                                                                                                 revision 8, laid out anew as the
                                                                                                 four-SRAM derivative
======== ========== ============= =============== ==================== ========== ====== ======= ========================================

The ``STATUS`` edges column gives how the fields of one admission or drop
move. A: ``RECEIVING`` rises at an admission one edge before the frame's
buffer bit. B: ``RECEIVING`` and the buffer bit move together, and at a drop
one edge before its sticky bit. C: every field of the event moves at one edge.

Stall margin and latency are in ``clk`` cycles, for the worst legal pattern
and at full input rate without output stalls (section Timing figures), as
measured by the testbench. Revisions 5, 7 and 9 load each column of the corner
turn in 16 reads instead of 8, so their latency is 8 cycles longer and a frame
buffer is released 16 cycles later, which takes 16 cycles off the stall margin.

The ports, every other register and field, the frame format, the throughput
of one frame per 4,352 cycles, the latency limit of 4,500 cycles and the
cycle behaviour at every port are the same in every revision, apart from
latency, buffer release and stall margin in revisions 5, 7 and 9 and the
edges at which ``STATUS`` shows an admission or a drop.
