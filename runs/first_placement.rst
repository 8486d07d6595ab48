First placement
===============

The first placement of the full RTL (flow files of commit 6bf07fd) missed
setup at SS by 30.4 ps, with ideal clocks. The worst path ran inside a lane,
from the forward register's live bit to the bank's write enable:

.. code-block:: text

   Startpoint: gen_lane[5].u_lane.forward2_live$_DFF_P_
   Endpoint: gen_lane[5].u_lane.u_bank.u_macro (wen_in)
      57.1   57.1 v forward2_live$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     126.4  323.6 ^ _49242_/CON (FAx1_ASAP7_75t_L)
      34.3  648.0 ^ _49303_/Y (OR2x2_ASAP7_75t_SL)
                649.8   data arrival time
      -55.0  619.4   library setup time
                 -30.4   slack (VIOLATED)

The write enable waited for the clip test, whose arithmetic (time minus
mean, against the window) sat behind the forward select in the same cycle.
The lane was changed to form the window edges a cycle ahead and to test the
forward's mean against them, so that the write enable waits only on a range
check of the read mean (commits efbbd6c and e51c5d0). The lane's first
product cycle was split into a carry-save sum (commits e69e882 and f4a4171).

The second cause was the placer's target density. At 0.62 the lanes' loops
and the sequencer's window fan-out spread out, and over four draws setup at
placement ended between -47 and +21 ps. At 0.78 it ended between -12 and +21
ps with global routing still free of overflow (commit 98a9606).

============================= =========== ===========
Figure                        Before      After
============================= =========== ===========
Setup WNS at SS, placement    -30.4 ps    +11.9 ps
Setup TNS at SS, placement    not kept    0
Hold at SS, ideal clock       not kept    +4.7 ps
============================= =========== ===========

The worst paths after the change are the sequencer's clip window, which one
register drives into all 12 lanes (about 500 ps of logic and up to 120 ps of
wire), the lane product stage and the fit's window sums. All meet.
