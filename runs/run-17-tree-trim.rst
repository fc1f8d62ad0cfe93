Run 17: the tree trim and the slew margin on run 15's placement
================================================================

Run 17 is the next pass on the RTL and outline of commit 8f28dff, with the
flow of commit ac3eed1: the tree stage without obstruction-aware buffering
and with the leaf trim, and global route's electrical repair with 30% of the
slew limit in hand (run 15 record, Tree study and Sign-off). It runs in a
clean clone of ac3eed1 whose build folder was given run 15's databases up to
scan stitching. Every stage up to scan matched its stamp by content and did
not run again, so the pass starts at the tree stage (``make global-route
THREADS=8``). Its placement is therefore run 15's:

.. image:: run-15-place.png

The tree stage took 22 minutes (1,335 s, 6.7 GB at 8 threads) and gave the
figures of the trial on run 15's scan database, which ran at 3 threads::

   [INFO FLW-0120] trim final: registers from 320.6 to 360.4 ps
   [INFO FLW-0121] trim: 30 clock buffers sized up, 67 delay cells

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   cts            slow          -38.5       -310.3         15.7          0.0
   cts            fast          129.0          0.0          1.6          0.0

=================================  ==============  ==============
tree stage (slow corner)           run 15          run 17
=================================  ==============  ==============
registers (ps)                     279.3 to 393.5  318.4 to 361.7
skew, own check (ps)               114.2           43.3
insertion delay (ps)               393.5           361.7
setup WNS after repair (ps)        -69.6           -38.5
hold buffers                       7,709           7,501
worst register clock slew (ps)     80.4            65.8
=================================  ==============  ==============

The skew and insertion figures are read as the own clock tree check reads
them, with placement parasitics. The worst clock slew is at
``u_query_reset.stage1``, which the eco stage moves behind a delay buffer.

Eco stage trial
---------------

Commit 9270d36 gives the eco stage a sizing step ahead of repair_design
(DR-36). Its repair, up to the router, was tried on run 15's routed
database with that pass's extracted parasitics, at 4 threads (501 s,
7.0 GB)::

   [INFO FLW-0111] round 1: 656 pins within 10% of the slew limit on 107 nets, 105 drivers sized up
   [INFO FLW-0111] round 6: 18 pins within 10% of the slew limit on 12 nets, 3 drivers sized up
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 652 hold buffers.

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   repaired       slow           10.0          0.0          8.3          0.0
   repaired       fast          145.2          0.0          5.0          0.0

=====================================  =========  ==========
run 15's routed database               before     after repair
=====================================  =========  ==========
pins over the slew limit (slow)        250        11 after sizing
setup WNS, slow corner (ps)            -121.4     +10.0
hold WNS, fast corner (ps)             -14.6      +5.0
port registers from their mean (ps)    -29.4      -7.1
=====================================  =========  ==========

The 11 pins left after sizing hang on BUFx24 drivers that have no larger
cell and on segment SRAM 0's write data; repair_design buffered them, on
wire load models for the new nets. These figures are before the router
routes the nets again, which the trial did not run.

Not run
-------

Global route was still running when this record was written, so the slew
margin has not been judged. The router, the eco stage, finishing and the
sign-off command have not run on this pass.
