Run 19: both revisions of the repaired RTL from an empty build folder
=====================================================================

Run 19 lays out the RTL of commit 274d6f2, which holds the repairs of commits
18e6106 to 51b5909 and the header-token patch rebuilt on them (Tredegar-CHE
specification, RTL freeze). Both revisions start from an empty build folder
in a clean clone of that commit, side by side, at the pinned 8 threads:
``make global-route THREADS=8`` for the base and the final revision's make
call of the Makefile (``FINAL_MAKE``) with ``global-route`` for the other.
The base then routed at 12 threads (``make route``).

.. image:: run-19-place.png

The floorplan, macro placement and pins are those of runs 17 and 18. Against
those runs, which held the RTL before the repairs:

===================================  ==============  ==============
figure                               run 17          run 19
===================================  ==============  ==============
cells after synthesis                173,431         176,408
utilization at the floorplan         not recorded    50.4%
setup WNS, placed (ideal clocks)     not run         -1.9 ps
tree stage: setup WNS after repair   -38.5 ps        -47.3 ps
tree stage: hold WNS, fast           +1.6 ps         +3.0 ps
tree stage: registers' clock         318.4 to        323.5 to
                                     361.7 ps        363.4 ps
global route overflow                none            none
global route: setup WNS (slow)       -0.8 ps         -1.1 ps
global route: hold WNS (fast)        -2.3 ps         +5.0 ps
===================================  ==============  ==============

Run 17 started from run 15's scan database, so its placement figures are
those of run 15's flow. Synthesis took 233 s, the tree stage 1,375 s
(6.7 GB) and global route 2,706 s (9.0 GB)::

   [INFO FLW-0121] trim: 21 clock buffers sized up, 76 delay cells
   [INFO RSZ-0038] Inserted 412 buffers in 196 nets.
   Total         10327081       3516776           34.05%             0 /  0 /  0
   [INFO FLW-0105] electrical repair round 1: 195 slew and capacitance misses on the global routes
   [INFO RSZ-0038] Inserted 153 buffers in 96 nets.
   [INFO FLW-0105] electrical repair round 2: 0 slew and capacitance misses on the global routes
   [INFO RSZ-0032] Inserted 289 hold buffers.

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   grt            slow           -1.1         -1.6         16.4          0.0
   grt            fast          133.6          0.0          5.0          0.0

The repairs cost 2,977 cells after synthesis (1.7%) and 0.5 points of
utilization at the floorplan. Global route met hold at the fast corner and
came within 1.1 ps of setup at the slow one, with no gcell over capacity, so
the router was started on it.

Final revision
--------------

The final revision's synthesis gave 187,388 cells (184,484 in run 18) and
52.6% at the floorplan. Placement ended at -24.1 ps of setup with ideal
clocks (run 16: -23.9 ps), its worst endpoints in the responder (-24.1 ps)
and the scanner (-11.1 ps). The congestion estimate after placement, without
the clock nets, ended with 379 gcells of overflow after its 30 extra
iterations; runs 16 and 18 recorded no such estimate.

Router
------

The base revision's router ran at 12 threads from the global-route
database, in 3,780 s (30.2 GB peak), and ended with no violation
after 6 iterations::

   [INFO FLW-0086] iteration 0: 37223 violations
   [INFO FLW-0086] iteration 1: 4369 violations
   [INFO FLW-0086] iteration 2: 1930 violations
   [INFO FLW-0086] iteration 3: 119 violations
   [INFO FLW-0086] iteration 4: 11 violations
   [INFO FLW-0086] iteration 5: 0 violations

The final revision's first global route, beside it, ended with no gcell over
capacity (``Total 10323773 3808979 36.90% 0 / 0 / 0``); its repair was still
running at the end of this record.

Not run
-------

At the end of this record the base revision's eco stage, threshold swaps,
slew buffers and finishing, the final revision's global-route repair and the
stages after it, the own checks, the shift simulation and the sign-off
command had not run on run 19.
