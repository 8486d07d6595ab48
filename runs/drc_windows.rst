DRC windows
===========

The sign-off ``drc`` check runs the kit's KLayout deck on a sample of the
die's windows of about 10 um: 59 of the 294 windows of the 208.278 x
130.140 um bounding box, drawn afresh for each ``--seed``. The draw favours
windows that hold more signal wires. To see more of the 1.1 layout, the
check was run with further seeds, each with its own ``--out``, on four to
seven cores::

    signoff run signoff/tpf.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

All runs read a development build made after commit 3392bb1 from the same
flow files, whose final DEF is byte for byte that of the release build of
commit 01f33f6 (the flow repeats exactly at its thread count), with the GDS
merged from it by the same script. ``scripts/drc_windows.py`` finds each run's windows
from the small shapes of its window files and counts the windows that the
runs drew together::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/tpf build/signoff/drc_seed* \
      --width 208.278 --height 130.14 --notch-width 72.9 --notch-height 52.11

Draws
-----

=========== ======== ========== ============= ================ ==========
Run         Windows  New        Drawn so far  Stock markers,   Deck time
                                              not judged
=========== ======== ========== ============= ================ ==========
default     59       59         59            160,741          876 s
seed 1      59       37         96            157,336          743 s
seed 2      59       30         126           149,446          692 s
seed 3      59       18         144           161,057          680 s
seed 4      59       13         157           147,482          614 s
seed 5      59       8          165           157,039          659 s
seed 6      59       6          171           158,741          655 s
seed 7      59       5          176           159,959          532 s
seed 8      59       4          180           154,572          529 s
seed 9      59       4          184           152,674          363 s
seed 10     59       4          188           158,680          508 s
seed 11     59       5          193           153,690          284 s
seed 12     59       2          195           158,497          299 s
seed 13     59       4          199           153,968          304 s
seed 14     59       1          200           159,714          318 s
=========== ======== ========== ============= ================ ==========

Every run passed ``drc`` with 0 markers in the judged rules, so no fix was
needed. The stock markers lie in the 19 rules that stock blocks break too,
which sign-off counts and does not judge; they vary with the windows drawn.
The default draw is the one that every whole sign-off run of this layout
makes, in the record build and in the release build alike.

Coverage
--------

Fifteen draws reached 200 of the 294 windows at least once. The 94
windows never drawn are the 35 that lie wholly in the notch, which hold no
layout of the block, and 59 windows of the core. These lie mostly along the
die's edges (17 on the bottom and top lines, 22 in the two left columns and
the right column, the corners counted in both) and in the band of macros
at the notch's lower edge (9 on the line from 74.4 to 83.7 um), where few
signal wires run, so each new draw reaches them rarely: the last eight
draws added 1 to 5 windows each. Covering every window with this draw would
take many more runs than this release could spend, so the 59 core windows
stand as not checked by the sign-off deck. The router's own check (0 violations) and the sign-off ``routing``
and ``lvs`` checks cover the whole die.

Release 1.1.2
-------------

A metal-only change redraws only the masks that it changes, so on the 1.1.2
layout the draws were aimed at the windows that hold a changed shape. The
mask check lists 905 changed shapes (``build/checks/masks/shapes.csv``),
which touch 13 windows, all in the core around the sequencer (columns 3 to 7
and lines 2 to 5, from 29.8 to 79.3 um in x and 18.6 to 55.8 um in y).
Twelve draws ran, on three or four cores each, the first six on the layout
of the release build of commit e3af0fc and the others on that of 84a24f6,
whose final DEFs are byte for byte the same:

=========== ======== ============= ================ ==========
Run         Windows  Changed       Stock markers,   Deck time
                     windows drawn not judged
                     so far
=========== ======== ============= ================ ==========
default     59       4             160,744          684 s
seed 1      59       6             157,351          453 s
seed 2      59       8             149,449          420 s
seed 3      59       11            161,076          471 s
seed 4      59       11            147,500          551 s
seed 5      59       11            157,048          590 s
seed 6      59       12            158,751          511 s
seed 7      59       12            159,980          513 s
seed 8      59       12            154,576          500 s
seed 9      59       12            152,675          436 s
seed 10     59       12            158,681          452 s
seed 11     59       12            153,689          436 s
=========== ======== ============= ================ ==========

Every run passed ``drc`` with 0 markers in the judged rules. Together the
twelve draws reached 193 of the 294 windows, and 12 of the 13 windows with
a changed shape. The window of column 5, line 2 (49.6 to 59.5 um in x,
18.6 to 27.9 um in y), which holds the spare cluster that gave most of the
patch's gates and pieces of its wiring on M2 to M7, was never drawn, so the
deck has not seen every changed shape. The last six draws added one window
of the patch between them, and no more were run. The router reported 0 violations after the patch, and the
sign-off ``routing`` and ``lvs`` checks cover the whole die.

Seeds 4, 5, 9 and 11 drew windows below the notch (x 180.1 to 201.5 um,
y 58.8 to 75.9 um) with 275 stock markers of a 20th rule, GATE.S.1, on the
gate layer of the cells there. The gate layer is a base layer, which the mask
check and the sign-off ``frozen`` check find unchanged from 1.1, so these
markers come from the cells as placed in 1.1, in windows that the 1.1 draws
did not reach. Sign-off counts them with the stock markers and does not
judge them.
