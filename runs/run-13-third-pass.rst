Run 13: third full pass, to the sign-off command
================================================

Run 13 is ``make signoff THREADS=12 FINISH_INPUT=5_2_route.odb`` with
``DROUTE_END_ITER=1`` and ``GRT_ALLOW_CONGESTION=1``, in a clean clone of
commit 2105980 with a build folder that began empty. It is the first pass
with the soft blockage over the channel of the allow-list query registers.
Its global-route stage was stopped 14 minutes in, the clone was brought to
commit 1d7d9e3, and make was started again with ``GRT_HOLD_REPAIR=0``.
Synthesis, floorplan, placement, scan and tree were not run again, because
their inputs were unchanged. Once routing had ended, make was stopped once
more and started again with ``-j 4``, so that the final views were built
side by side. The RTL is the frozen RTL of aaa73d6, before the change of
commit 4128f78.

.. image:: run-13-place.png

Placement and clock tree
------------------------

Synthesis gave 202,179 cells, as in run 12, and placement met setup on every
path (WNS 0.0 ps at the slow corner, 99.7% of cells LVT, 51 SLVT). Scan
swapped 48,258 flip-flops into 16 chains. The tree stage took 22 minutes
(8.1 GB), and its figures equal those of the trial in run 12's record::

   [INFO RSZ-0046] Found 6517 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 582 hold buffers.

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   cts            slow          -54.2      -3716.3          8.7          0.0
   cts            fast          134.1          0.0         -9.3        -31.2

Global route
------------

Global routing took 19 minutes and left no overflow. Two clock nets were
listed as routed over three times their pin span, both short leaf nets of
the SipHash stage and queue (31.4 um for 10.2 um, 39.3 um for 12.9 um), so
routing went on although the run 12 record asked for an empty list. The beat
pipe net that run 12 routed 921 um was not listed::

   Total         11167474       3776611           33.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2594530 um

Timing at global-route parasitics, before repair, was close to the tree
stage's::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow          -82.8      -9780.7         -5.6         -5.7
   routed         fast          132.1          0.0        -12.2       -207.4

The electrical repair inserted 419 buffers in 219 nets (190 slew and 83
fanout violations), and its incremental route left one edge overflowing by
one track at the south edge, under beat pipe stage 14 (210.3, 0.6). Setup
repair then ended at -1.5 ps on two endpoints, mostly by swapping cells to
LVT (630 of 691 changes).

Hold repair at this stage is slow. A trial of the same stage on a tree
database with the same figures, at 4 threads, spent 2,177 s on 374 hold
buffers. Sampled in a debugger, each buffer was followed by an incremental
global route that ran the congestion iterations again for the one overflowing
edge (about 8 s a buffer). Hold at the fast corner went from -14.0 to -11.5 ps
there. Run 13 left the hold repair out (``GRT_HOLD_REPAIR=0``), and the stage
took 63 minutes::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   grt            slow           -1.5         -2.4         -5.9         -7.4
   grt            fast          135.2          0.0        -14.0       -207.9

The worst setup path is the connection table's scan read answer
(``rd_stage_handle[6]`` to ``rd_rsp_entry[36]``, -1.5 ps). The worst hold
paths are a scan link from the lookup queue into the scanner (-14.0 ps), the
responder's header records (-12.5 ps), ``egr_tready`` into the egress head
(-12.0 ps) and the connection-table SRAM inputs (-7.4 ps).

Detailed route
--------------

The routing stage took 1 h 32 min on 12 threads, with a peak of 31.9 GB. Its
one iteration, with workers of 21 gcells, took 1 h 30 min, and the router
then counted 41,389 violations, against 43,767 in run 11. Every net was
routed. The DRC report lists 32,374 of them, mostly end-of-line keep-outs
on M2 (8,048) and spacing and shorts on M2 to M7::

   [INFO DRT-0199]   Number of violations = 41389.
   [INFO DRT-0267] cpu time = 17:08:23, elapsed time = 01:29:48, memory = 6143.06 (MB), peak = 31124.17 (MB)
   [WARNING FLW-0092] 32374 router violations left after 1 iterations, see build/tredegar_che/reports/route_drc.rpt

Finishing and sign-off
----------------------

Finishing took 13 minutes (11.5 GB). With extracted parasitics, setup missed
by 79.1 ps and hold by 22.8 ps, both worse than the global-route estimate::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   final          slow          -79.1      -5237.6         -0.5         -0.5
   final          fast          159.8          0.0        -22.8       -189.1

The worst setup paths end at the write data of segment SRAM 0 of the scanner,
from ``current_start`` and from the beat pipe's ``sb_data``. On the worst, an
AO21x1 drives 26.6 fF with a slew of 292 ps (121.8 ps of delay), and the
SRAM's clock arrives 70 ps before the launching register's. The worst hold
paths run from ``egr_tready`` into the egress head (-22.8 ps), where no hold
repair ran after the tree stage.

The router's violations, drawn over the placed cells, gather in horizontal
and vertical lines across the whole die, a pattern that suggests the edges
of the router's workers (not checked):

.. image:: run-13-drc.png

The sign-off command started at 06:40 with 12 jobs. It had not ended at
07:45, when this record was written, and the end of the working session
stops it, so run 13 has no verdict.
The checks that had ended by then are listed below. Routing, macros, IR
drop, LVS, clocks, sdc, constrained, exceptions, goals, faults, record and
levels had not ended.

===========  ======  =========================================================
check        result  figure or reason
===========  ======  =========================================================
lock         N/A     the clone had no locked copy beside it
frozen       N/A     the configuration freezes nothing
rebuilt      N/A     no view is listed
antenna      N/A     the kit has no antenna rules
design       PASS    14 of 14 items
bench        PASS    15 of 15 items
coverage     PASS    3 of 3 items
mutants      PASS    2 of 2 items, with the survivors of the README
gatesim      PASS    22 of 22 items, 629 s
size         OPEN    189,630 cells without buffers and ties (pending)
structure    PASS    7 of 7 items
equiv        PASS    6 of 6 items, compared with ``scan_en`` at 0
rtl          PASS    7 of 7 items, 1,909 s
crossings    PASS    8 of 8 items
placement    PASS    4 of 4 items
grid         PASS    7 of 7 items
drc          FAIL    3 of 20 items, 17 rules broken on 171 of 851 windows
power        PASS    4 of 4 items, an estimate for the SRAMs
electrical   FAIL    279 pins over the slew limit at the slow corner, worst 1.253 ns
parasitics   PASS    3 of 3 items
slack        OPEN    35 of 42 items, see below
corners      PASS    11 of 11 items
===========  ======  =========================================================

Its timing reports agree with the flow's final report: setup -79.1 ps at the
slow corner (306 endpoints) and hold -23.1 ps at the fast corner (57
endpoints) in the functional mode.
At the slow corner 279 pins miss the slew limit, 133 of them scan or test
enable pins. The worst, about 1.25 ns, are the test-enable pins of the clock
gate copies in the scanner records, on a net that a BUFx4 of the fanout
repair drives to 24 loads. Its cause was not traced. In the shift mode hold misses by up to 293.3 ps, on about 30,000 of
148,966 endpoints, from ``scan_en`` to the scan-enable pins of registers in
``clk``. On the worst path at the fast corner the port's budget against
``tb_clk`` (``-add_delay``) is timed into ``clk``, whose tree is about 300
ps later than ``tb_clk``'s, so the constraint rather than the layout looks
to be the cause (not yet checked).

The DRC check ran the kit's deck on 171 of the die's 851 windows. It found
markers in 17 rules that the stock blocks keep, mostly spacing and bends on
M4 to M7, beside 121,132 markers in 18 rules that stock blocks break too and
that it does not judge::

   FAIL  drc          3 of 20 items passed, 2841 s
           fail rule/M4.S.2: 234 of 'Min. horizontal spacing between M4 : 40nm' at (323.17, 107.77) in tredegar_che, ...

The own checks ran on the final database by hand at 06:37, ahead of make's
own run of them, and the scan shift simulation at 06:37 on the final netlist:

=================  ======  ===============================================
own check          result  figure
=================  ======  ===============================================
utilization        PASS    49.99% of the core less macros
SLVT share         PASS    1.7% of 230,583 cells
clock tree         FAIL    skew 137.5 ps (limit 50), insertion 594.8 ps
                           (limit 400), slow corner
outline            PASS    die 362.88 x 227.61 um, 82,595 um2
scan shift         PASS    16 chains, 1 to 3,218 flip-flops, 617 s
=================  ======  ===============================================

=================================  ============  ============
figure                             run 12        run 13
=================================  ============  ============
hold buffers at the tree           8,155         582
setup WNS after the tree (ps)      -192.6        -54.2
global-route overflow              12            0
clock nets over 3 times span       45            2
routed setup WNS before repair     -1,189.6      -82.8
routed hold WNS before repair      -537.0        -12.2
setup WNS after global route       not reached   -1.5
hold WNS after global route        not reached   -14.0
router violations                  not reached   41,389
sign-off verdict                   not reached   not reached
=================================  ============  ============

Not run or left out: hold repair after the tree stage, the router's
iterations after the first, the eco stage, and the end of the sign-off
command. The own checks and the scan shift simulation ran by hand on the
final database, and make had not yet reached its own run of them.
