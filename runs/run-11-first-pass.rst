Run 11: first full pass on the upright floorplan
================================================

Run 11 is ``make scan`` and then ``make signoff`` at 12 threads in a clean
clone, with a build folder that began empty. The stages up to scan
stitching ran on commit 0241d8f, and the clone was brought to 8cd5011 before
the clock tree stage, which changed only the clock tree and later stages.
It is the first run on the floorplan with every SRAM upright (design review,
DR-25).

Placement
---------

Synthesis gave the same netlist as run 8 (202,559 cells). Placement met setup
on every path but one::

   Startpoint: u_core_reset.stage2$_DFF_PN0_
   Endpoint: alr_valid (output port clocked by clk)
                             -10.9   slack (VIOLATED)

``alr_valid`` is gated by the core reset, whose synchronizer sits by the
reset pin in the middle of the south edge, 304 um from the ``alr_*`` pins on
the north edge (DR-26). The floorplan check passed, with the south band at
62.5%, the middle at 50.4% and the north at 49.9%. The congestion estimate
found no overflow, but needed 26 extra iterations and 23.6 minutes (run 8:
11 and 4.6 minutes), most of the initial overflow lying in the connection
table's row.

Clock tree
----------

The 201 large clock gates were split into 1,097 more copies, and the scan
links were reordered along the tree::

   [INFO FLW-0098] before  48249 links,  12166 within a leaf,   80374 um; SI hold at fast, 48265 pins: worst -109.6 ps, total -130153.8 ps, below 0 / 5 / 20 ps: 11521 / 21745 / 45426
   [INFO FLW-0098] after   48249 links,  41084 within a leaf,  143721 um; SI hold at fast, 48265 pins: worst -57.4 ps, total -8919.6 ps, below 0 / 5 / 20 ps: 827 / 1495 / 43138

Hold repair then needed 163 buffers, against 45,287 in run 9 when it
stopped. Setup is the new problem. The tree left 4,046 endpoints failing, and
the repair ended at -83.6 ps with 1,322, mostly in the connection table,
whose logic the placer kept west of its SRAM row::

   final | 281 | 1813 | 35 | 0 | 27 | -0.1% | -83.558 | -6661.1 | -34594.4 | 1322 | u_conn_table.u_synack.slot\[0\].word\[170\]$_DFF_P_/D

Way 3 of the connection table was clocked at 604.5 ps against a register
mean of 520.6 ps, because no tree net within 60 um met the mean after three
rounds.

Global route
------------

Global routing found no overflow in 21 minutes, with M2 at 55.5% and M5 to M7
at 11 to 31%. Setup at global-route parasitics, before the stage's repair,
was -109.5 ps (TNS -48.7 ns).

===============================  ============  ============
figure                           run 9         run 11
===============================  ============  ============
floorplan                        SRAMs turned  SRAMs upright
placed setup WNS (ps)            0.0           -10.9
gates on the clock tree          303           1,400
hold buffers at the tree         45,287        163
setup WNS after the tree (ps)    -63.0         -83.6
failing setup endpoints          13            1,322
===============================  ============  ============

The stage's repairs then took setup to -25.6 ps (TNS -66.2 ps) at the slow
corner and hold to +5.0 ps at the fast corner, with 316 more hold buffers, in
72 minutes (10.1 GB)::

   [INFO FLW-0084] global route: 1258 s
   [INFO FLW-0084] electrical repair: 1759 s
   [INFO FLW-0084] setup repair: 458 s
   [INFO FLW-0084] hold repair: 388 s

Detailed route
--------------

Pin access found every macro pin on the upright floorplan, and the router
started its first iteration. It had used 24.1 GB at 10% of that iteration,
after 2 minutes 42 seconds on 12 threads, when the run was ended from
outside with the working session, so make stopped on the routing stage.

The stage was then started again on the same ``5_1_grt.odb`` (commit
3650c75, whose changes after 8cd5011 touch only the eco stage, the sign-off
configuration and the documents). The router's memory grew with the share of
the die it had routed, at about 70 MB a second, whatever the thread count or
the allocator::

   12 threads (make signoff)      Completing 10% with 0 violations.      elapsed time = 00:02:50, memory = 24034.11 (MB).
                                  Completing 20% with 18102 violations.  elapsed time = 00:06:24, memory = 42909.17 (MB).
   6 threads                      Completing 10% with 0 violations.      elapsed time = 00:06:10, memory = 22828.45 (MB).
   12 threads, jemalloc           Completing 10% with 0 violations.      elapsed time = 00:02:59, memory = 22815.90 (MB).
   8 threads, no DRC report,      Completing 10% with 0 violations.      elapsed time = 00:04:28, memory = 22128.86 (MB).
     no verbose output

The router cuts the die into workers of 7 by 7 gcells (5,187 of them here)
and, in its source, ends the workers of a batch of 1,024 together. The memory
followed the batches, not the threads, as if each worker kept its grid graph
(its box and a 2 um margin) until its batch ended. A make run left alone (12
threads, glibc) reached 44.2 GB at the end of the first batch, stayed there
through the second, and was ended by the kernel at 48.9 GB in the third, at
40% of the first iteration::

   Out of memory: Killed process 1807 (openroad.bin) total-vm:49981308kB, anon-rss:48986464kB

The routing stage was then changed to run the iterations one at a time
(``-single_step_dr`` and ``drt::step_dr``) with workers of 5 gcells, on the
stock sequence of costs and ripup modes, and with jemalloc, which hands a
batch's memory back when it ends (commit 77f50d4). Memory now rose and fell
with each batch, from about 9 GB between batches to 31 to 35 GB at the end of
the batches on the west of the die. The dense middle took more: 45.9 GB at
one batch's end, and 47.7 GB near the end of the first iteration, when the
kernel ended the router at 49.0 GB, 1 hour 22 minutes in (a CI trial started
beside it had been ended 50 seconds earlier, with about 3 GB)::

   Completing 80% with 65522 violations.   elapsed time = 00:57:25, memory = 21931.20 (MB).
   Completing 90% with 67417 violations.   elapsed time = 01:17:56, memory = 31293.21 (MB).
   Out of memory: Killed process 2927 (openroad.bin) total-vm:58812812kB, anon-rss:49001232kB

Smaller workers do not shrink a batch: the router takes four checkerboard
sets of workers, each in batches of up to 1,024, and with 5 gcells each set
has 2,560 workers, so every batch is full; per worker, the data went from
about 24 MB on the west of the die to about 41 MB in the middle. Larger
workers do: with 21 gcells a set has 147 workers, whose boxes and margins
cover about 0.6 of a stock batch's. The passes that route every net now use
workers of 21 gcells, and the repair passes, which run only the workers that
hold a violation, the stock 7 (commit d9efe81). The first iteration then fit
with room to spare, and its larger workers left fewer violations::

   Completing 100% with 32052 violations.
   [INFO DRT-0199]   Number of violations = 43767.
   [INFO DRT-0267] cpu time = 16:45:46, elapsed time = 01:27:52, memory = 6074.51 (MB), peak = 31202.18 (MB)

=======================  ===============  ===============  ===============
first iteration          7 gcells         5 gcells         21 gcells
=======================  ===============  ===============  ===============
workers                  5,187            10,240           589
largest batch            1,024            1,024            147
peak memory              48.9 GB, ended   49.0 GB, ended   31.2 GB
time on 12 threads       ended at 40%     ended at 90%,    1 h 28 min
                                          1 h 22 min
violations at its end    18,102 at 20%    67,417 at 90%    43,767
=======================  ===============  ===============  ===============

The second iteration, which routes again every worker that holds a
violation, went at half the pace (20% after 23 minutes, peak 32.5 GB) and
was still running when the working session ended, which stopped the run. At
this pace the two passes that route every net after the first take about
two hours each, so the routing stage alone takes six hours or more, and the
next pass starts it first.

===============================  ============
after global route               run 11
===============================  ============
setup WNS, slow (ps)             -25.6
setup TNS, slow (ps)             -66.2
hold WNS, fast (ps)              +5.0
global-route overflow            0
hold buffers, tree and route     479
===============================  ============

Not run: detailed routing past its first iteration, the routed repair,
finishing, GDS, the sign-off command and the own checks of the final
database. Run 11 was built from the RTL before the freeze, and its routing
from commit 3650c75 with the Makefile and flow scripts of d9efe81.
