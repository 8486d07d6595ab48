First routes
============

The first route (flow files of commit d5d7981) stopped before detailed
routing, because 3,566 pins of the 19 macros had no access point
(DRT-0073). The macros had been placed on the row grid alone, and their M4
pins, 0.096 um apart from 0.108 um above the origin, fell between the M4
tracks. The macros now stand on a 2.16 um step, eight rows and 45 M4 track
pitches, so that every pin lies on a track (commit eb8733e).

The next route (10:14 and 10:42 runs) finished detailed routing with no
violation in the signal wiring, but the router's checker found 5,296 in
fixed metal:

============================== ======= ==========================================
Rule                           Count   Cause
============================== ======= ==========================================
V8 cut spacing                 4,197   M8 strap 0.015 um from a rail stack's pad
M8 metal spacing               305     same
M4 short with the notch        397     lane pins ending on the notch's edge
M4 end-of-line spacing         397     same
============================== ======= ==========================================

pdngen counts a strap's offset to its centre, and the typed offset had been
meant as its edge. The M8 straps now take their offset and pitch from the
rows, half a row from the rails (commit 02e47b8). The router counts the notch
as an obstruction, so the lane pins on its two inner edges now stand 0.072
um back from it, the M4 and M5 spacing to wide metal (commit 206efb8). The
rails' via stacks had also spanned most of each 1.6 um M9 strap and closed
M3, M5 and M7 under it; they were narrowed to eight cuts a layer, which took
global routing from 1,441 gcell edges over the adjusted capacity to 204
(commit 28c30da).

============================== ========== ==========
Figure (route stage)           10:42 run  10:52 run
============================== ========== ==========
Router violations              5,296      0
Setup WNS at SS                +7.1 ps    +15.3 ps
Hold WNS at FF                 +10.6 ps   +9.4 ps
Cells                          53,126     52,052
============================== ========== ==========
