Trial synthesis and the size of the block
=========================================

The first synthesis of the complete RTL (commit e51c5d0) at 694.4 ps, with
LVT ahead of SLVT at SS and every register kept under its RTL name, gave
42,682 cells, of which 11,906 are registers, and 11,152 um^2 of area
including the 19 macros (4,357 um^2 in the synthesis view). An earlier
synthesis, before the last units were complete, had given 40,226.

The specification plans about 80,000 placed cells, and ``LANES`` may be set
from 6 to 12 to come nearest that figure. Twelve lanes already give the
largest block the range allows, so ``LANES`` stays 12, and the measured size
stands as the planned size. After the clock tree, hold repair and taps the
placed block has about 53,000 cells (clock tree stage of the same commit).
No logic was added to reach a count.

====================================== ==========
Figure                                 Value
====================================== ==========
Cells after synthesis                  42,682
Registers                              11,906
SLVT share after synthesis             8.2%
Cells after the clock tree             52,879
====================================== ==========
