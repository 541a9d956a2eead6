S1: filter length from the first synthesis
==========================================

The first synthesis of the full RTL was run at each accepted filter length,
with ``make cells TAPS=N`` (registers kept, slow corner, wires from the
layers) on the RTL of commit ``c49174f``. Logic cells are the standard cells
without buffers and ties, as sign-off counts them.

==== =========== ===== ================== ==============
TAPS Logic cells Flops Cell area (um2)    WNS (ns)
==== =========== ===== ================== ==============
4    31,661      6,759 588,304            -1.10
5    35,432      6,895 635,883            -1.09
6    39,256      7,029 682,391            -1.14
7    43,172      7,163 728,184            -1.20
8    46,950      7,297 773,895            -0.97
==== =========== ===== ================== ==============

``TAPS`` = 4 is nearest to the planned 30,000 cells and is the RTL's default
from that commit on. Each tap adds about 3,900 cells, most of them in the two
multipliers and the window multiplexers of its pass.

The synthesis slack is estimated from the layers with no placement. Its worst
paths are the 16 x 16 multipliers of the column filter (``coef`` to
``product``). After placement and repair the same paths have +1.13 ns (run
P1), so no RTL change followed.
