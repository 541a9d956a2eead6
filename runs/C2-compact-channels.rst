C2: compact derivative, larger channels
=======================================

``flow/compact.tcl`` of commit ``e6e336a`` with the corner-turn channels at
87.56 um (two rows more) and the center channel at 92 um as in revision 3,
taken from the multiplier channels (170.44 um) and the west logic, passed as
``COMPACT_SETTINGS`` into a build folder of its own and judged at global
routing. The aim was to give the crossing at the west end of corner-turn
channel R, and the vertical traffic in the center channel, the tracks that
run C1 lacked.

==================================== ============== ==============
Figure                               C1             C2
==================================== ============== ==============
corner-turn channel L / R, placed    61.2 / 59.5%   60.0 / 56.6%
center channel, placed               54.4%          53.4%
middle band R, placed                67.2%          67.3%
global route overflow (last figure)  600 tracks     723 tracks
of it, center channel (vertical)     31 tracks      309 tracks
of it, west logic (vertical)         22 tracks      144 tracks
of it, corner-turn channel R         87 tracks      0 tracks
worst setup at global routing        +0.395 ns      +0.363 ns
==================================== ============== ==============

The channels filled to the same share as before, because global placement
spreads to the same density wherever there is room, and the overflow moved
from the corner-turn channel into the center channel and the west logic.
The floorplan of C1 was kept, and run C3 holds the channels' density instead.
