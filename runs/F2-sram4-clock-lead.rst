F2: frame SRAM clock lead at the tree step
==========================================

The layout of run F1 with each frame SRAM's clock pin moved, right after the
tree was built, from its leaf buffer to the net that feeds that buffer, so
that it comes one buffer earlier. The capture registers stayed on their
gated clock. Built in a folder of its own from commit ``b4b244b`` with the
move added to the tree step, and not kept.

At the tree step the frame SRAM pins came 0.285 ns before the mean arrival
(0.127 ns in F1), and the flops' arrivals were unchanged. At global routing
the tree balancer (``balance_clocks``), which had undone its round in F1,
counted the lead as skew (320 ps), kept a round that downsized 357 clock
buffers from 16 or 8 to 4 drive, and still ended at 294 ps. The mean arrival
rose by about 0.1 ns:

================================ ================= =================
Figure, final layout             F1                F2
================================ ================= =================
clock insertion at slow          1.822 to 1.995 ns 1.765 to 2.113 ns
mean arrival, flops              1.915 ns          2.021 ns
skew, every sink                 0.173 ns          0.349 ns
frame SRAM pins before the mean  0.089 ns          0.257 ns
corner-turn read, frame 0 / 1    +0.204 / +0.278   +0.424 / +0.409 ns
setup at slow (sign-off)         +0.204 ns         +0.266 ns
hold at fast (sign-off)          +0.027 ns         +0.026 ns
power on the workload            32.29 mW          32.20 mW
global routing overflow          17 tracks         29 tracks
================================ ================= =================

Slack comes from ``signoff run --only slack,electrical,clocks,parasitics,power,ir``
on this layout and ``make sram4-read-path`` on its extraction. The lead
widened the read path as intended, but the balancer's answer to it cost the
whole tree 0.1 ns of insertion, so the lead was moved to after the balancer
in run F3.
