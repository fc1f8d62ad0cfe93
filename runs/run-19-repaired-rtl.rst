Run 19: both revisions of the repaired RTL from an empty build folder
=====================================================================

Run 19 lays out the RTL of commit 274d6f2, which holds the repairs of commits
18e6106 to 51b5909 and the header-token patch rebuilt on them (Tredegar-CHE
specification, RTL freeze). Both revisions start from an empty build folder
in a clean clone of that commit, side by side, at the pinned 8 threads:
``make global-route THREADS=8`` for the base and the final revision's make
call of the Makefile (``FINAL_MAKE``) with ``global-route`` for the other.
The base then routed at 12 threads (``make route``) and ran the eco stage,
threshold swaps, slew buffers and finishing at 12 threads, the sign-off
command, the own checks and the simulations. The final revision's global
route ran again beside the sign-off command, and its router after it.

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

Eco stage
---------

The eco stage ran in the clone from the routed database at 12 threads, under
jemalloc as the Makefile runs it for the base revision (3,880 s, 35.6 GB
peak). Its timing on its own extraction of the routed database, and after its
repair (slow corner for setup, fast for hold; ps)::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow          -33.9       -645.0         11.2          0.0
   routed         fast          161.9          0.0         -3.8        -13.0
   repaired       slow           10.0          0.0         15.1          0.0
   repaired       fast          161.9          0.0          5.0          0.0

It sized up 126 drivers near the slew limit in five rounds (99, 15, 11, 1
and 0), no port register needed a delay buffer ahead of its clock pin, setup
repair resized 91 cells and split 2 loads, and hold repair put in 402
buffers. The router, with every signal wire taken off (197,754), ended with
no violation after 8 iterations::

   [INFO FLW-0086] iteration 0: 37485 violations
   [INFO FLW-0086] iteration 1: 4433 violations
   [INFO FLW-0086] iteration 2: 1887 violations
   [INFO FLW-0086] iteration 3: 153 violations
   [INFO FLW-0086] iteration 4: 12 violations
   [INFO FLW-0086] iteration 5: 2 violations
   [INFO FLW-0086] iteration 6: 2 violations
   [INFO FLW-0086] iteration 7: 0 violations

The process then wrote ``5_3_eco.odb`` and stopped with signal 11 as it
exited, in the global router's destructor::

   [INFO PSM-0040] All shapes on net VSS are connected.
   Signal 11 received
    4# grt::GlobalRouter::~GlobalRouter() in /usr/local/bin/openroad.bin
    5# ord::OpenRoad::~OpenRoad() in /usr/local/bin/openroad.bin

The script writes the database as its last step, after the placement,
supply and routing checks, so the crash came after the whole stage; make
kept the written database (the Makefile deletes no target on error) and
``make vt-swap`` started from it. The threshold swaps read it whole. Run
17's eco stage, with the same script under jemalloc, exited cleanly; the
cause is not known, and a rebuild that meets it again stops at this stage.

Threshold swaps, slew buffers and finishing
-------------------------------------------

The threshold swaps (224 s, 6.1 GB) swapped 11 cells to SLVT in one round,
from +2.9 to +6.4 ps of setup at the slow corner; hold at the fast corner
stayed at +0.8 ps. The slew-buffer stage (1,057 s, 41.3 GB) found one load
pin within 3% of the slew limit and put a BUFx4 in SLVT ahead of it; its
reroute of the changed nets went from 57 violations to none in two
iterations. Finishing took 448 s (9.1 GB). The flow's own timing of the
finished layout, one corner a session::

   stage      corner    setup WNS    setup TNS     hold WNS     hold TNS
   6_final    slow            5.9          0.0         10.3          0.0
   6_final    fast          161.7          0.0          0.8          0.0

.. image:: run-19-final.png

Own checks and simulations
--------------------------

``make own-checks``, ``make scan-sim`` and ``make xprop`` on the finished
layout, in the clone::

   PASS utilization 50.40% (target 50.0% +- 0.5), cells 29784.0 um2 over core 76150.1 um2 less macros 17060.2 um2
   PASS slvt_share 3.8% of 196378 cells are SLVT (limit 35%)
   FAIL clock_tree skew 55.0 ps (limit 50), insertion delay 334.1 ps (limit 400), slow corner
   PASS outline layout die 351.216 x 220.320 um, 77380 um2, against 351.216 x 220.320 um (+- 0.001)
   scan shift: PASS, 16 chains, lengths 1 to 3076 (389 s)
   XPROP PASS

The skew is the open item of ``signoff/pending`` (run 17: 58.3 ps).

Sign-off command
----------------

The sign-off command's whole run on the finished layout ran in the clone at
8 jobs with ``--record`` (6,657 s; its largest process 23.8 GB), beside the
final revision's global route for its first hour::

   SIGNOFF FAIL tredegar_che (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 5608 s
           fail slew/func/TT: 65.107 ps (at most 60), u_timebase.tick_count[23]$_SDFFE_PP0P_/CLK; 25 of 46133 pins over
           fail slew/shift/TT: 65.107 ps (at most 60), u_timebase.tick_count[23]$_SDFFE_PP0P_/CLK; 25 of 46133 pins over

The lock check had no locked copy beside the clone and so judged nothing;
``signoff lock`` in the working tree at commit 237d6fc passed (0 of 2
locked files missing or changed). Every other check passed. From its
report:

===================================  ==============  ==============
figure                               run 17          run 19
===================================  ==============  ==============
setup, slow corner (func)            +7.2 ps         +5.9 ps
hold, fast corner (func)             +2.0 ps         +0.8 ps
hold, typical and slow (func)        +10.0, +19.3    +7.6, +10.3 ps
static IR drop, VDD and VSS          2.26%, 2.39%    1.78%, 1.65%
power, workload at TT                87.2 mW         87.0 mW
cell area                            32,182.7 um2    32,488.2 um2
registers' clock slew, TT            50.4 ps         65.1 ps
===================================  ==============  ==============

Of the 25 pins over the clock-slew limit, 24 are flip-flops of the
scanner's digit words and the timebase on ``clknet_trim_14``, which
``clktrim_14``, a BUFx2 in SLVT put in by the tree stage's leaf trim,
drives over 17.7 fF (65.1 ps); the 25th is ``u_timebase.u_tick_sync.stage1``
behind ``clktrim_19``, another trim BUFx2 (64.4 ps). A scratch session on the finished layout with the typical
libraries and the sign-off's typical extraction found the same 25 pins over
60 ps. With ``clktrim_14`` as a BUFx3 the pins read 45.1 ps and their clock
came 9.3 ps earlier; in the flow's slow and fast timing this took the scan
path from ``u_timebase.tick_count[22]`` to ``tick_count[21]/SI`` from +5.2
to -1.7 ps of hold at the fast corner.

Clock buffers' sizing
---------------------

No stage of the flow times the typical corner, so the flow gains a stage
between the slew buffers and finishing (``make clock-slew``,
``flow/clock_slew.tcl``): each clock buffer that drives a register clock
pin within 5% of 60 ps at the typical corner, on the slew stage's own
extraction, goes one drive step up in its flavour, and only it moves; its
nets are routed again and every other wire is kept. Endpoints that then
fall below 1 ps of hold at the fast corner get the cells of their worst
hold path, the launching register's included, in the next slower flavour,
as in the final revision's eco fixes. The stage's checks stop it on a pin
still over 60 ps at the typical corner, a setup or hold miss, a router
violation or a cell other than the sized ones that moved. Its listing
(``flow/clock_slew_pins.tcl``), run alone on the slew stage's database and
that stage's own extraction with the bound at the limit, found the same
pins as the sign-off command::

   [INFO FLW-0173] 25 of 46142 registers' clock pins over 60 ps at the typical corner

The stage ran on the base layout at commit f80e702 at 12 threads, alone
for its last 20 minutes (1,351 s, 40.9 GB; its first minutes overlapped
the final revision's router's last iterations). It sized three buffers,
for 27 pins over 57 ps, and routed their nets again with no violation
left after two iterations (35, then 0)::

   clkbuf_leaf_57_clk_regs: BUFx8_ASAP7_75t_SL -> BUFx10_ASAP7_75t_SL, 2 pins up to 58.1 ps
   clktrim_14: BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL, 24 pins up to 65.1 ps
   clktrim_19: BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL, 1 pins up to 64.4 ps

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow            5.9          0.0         10.3          0.0
   routed         fast          162.0          0.0          0.8          0.0
   resized        slow            6.0          0.0         10.3          0.0
   resized        fast          162.1          0.0         -1.2         -1.2
   swapped        slow            6.0          0.0         10.3          0.0
   swapped        fast          162.1          0.0          1.1          0.0

The sizing left one hold miss, -1.2 ps at the fast corner, and the two
endpoints below 1 ps got their launching registers in RVT
(``u_timebase.tick_count[23]`` and ``u_beat_pipe.pipe[12].value[66]``, the
base's worst hold endpoint before the stage). On the stage's own extraction
no register clock pin is over 60 ps at the typical corner::

   [INFO FLW-0173] 0 of 46142 registers' clock pins over 60.0 ps at the typical corner

Finishing then ran again from the stage's database (524 s, 9.0 GB). The
flow's own timing of the finished layout, one corner a session, and the
own checks::

   6_final    slow            6.0          0.0         10.3          0.0
   6_final    fast          162.1          0.0          1.1          0.0
   PASS utilization 50.40%, PASS slvt_share 3.8% of 196378 cells
   FAIL clock_tree skew 55.0 ps (limit 50), insertion delay 334.0 ps (limit 400), slow corner
   PASS outline layout die 351.216 x 220.320 um

Sign-off command after the clock buffers' sizing
------------------------------------------------

The sign-off command's whole run on the layout finished after the clock
buffers' sizing ran in the clone at commit e6e061a, at 8 jobs with
``--record``, alone on the machine but for the first hours of run 20's
placement (6,752 s)::

   PASS  slack        42 of 42 items passed, 2522 s
   PASS  clocks       16 of 16 items passed, 5227 s
   PASS  routing      5 of 5 items passed, 6742 s
   SIGNOFF PASS tredegar_che: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check again had no locked copy beside the clone. Against the run
before the stage:

===================================  ==============  ==============
figure                               before sizing   after sizing
===================================  ==============  ==============
setup, slow corner (func)            +5.9 ps         +6.0 ps
hold, fast corner (func)             +0.8 ps         +1.1 ps
hold, typical and slow (func)        +7.6, +10.3     +7.6, +10.3 ps
registers' clock slew, TT            65.1 ps         49.9 ps
port registers from their mean, SS   24.4 ps         24.3 ps
static IR drop, VDD                  1.78%           1.78%
power, workload at TT                87.0 mW         87.0 mW
===================================  ==============  ==============

The worst clock slew at the typical corner is now at
``u_config_regs.template_addr[5]`` (49.9 ps, 0 of 46,133 pins over 60 ps).
The shift simulation of the finished netlist passes again
(``scan shift: PASS, 16 chains, lengths 1 to 3076 (402 s)``). This layout
holds the RTL of commit 274d6f2, from before the change of commits 56e16a7
to 9b5b88e, which run 20 lays out.

Final revision: global route and router
---------------------------------------

The final revision's first global route, beside the base's router, ended
with no gcell over capacity, and the stop ended its repair. It ran again
from the tree stage's database beside the base's sign-off command (3,660
s, 9.7 GB)::

   [WARNING FLW-0103] 62 clock nets routed over 3.0 times their span
   [INFO FLW-0105] electrical repair round 1: 628 slew and capacitance misses on the global routes
   [INFO FLW-0105] electrical repair round 2: 1 slew and capacitance misses on the global routes
   [INFO FLW-0105] electrical repair round 3: 0 slew and capacitance misses on the global routes
   Total         10323773       3808979           36.90%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 348 hold buffers.

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   grt            slow          -50.6       -302.3          8.2          0.0
   grt            fast          152.2          0.0          3.2          0.0

The worst path runs from ``u_conn_table.u_jobs.slot[0].word[47]`` to
``u_scanner.entry_hold`` (-50.6 ps) and ``scan_hold`` (-47.7 ps): 936 ps of
data, with the launching register clocked at 384.5 ps and the capturing
one at 311.9 ps, so 72.6 ps of the tree's skew stands against it. Next come
the responder's digit words from ``finish_kind_1[0]`` (-33.7 to -24.2 ps).
Run 18 had -17.2 ps here, and its eco stage took -99.0 ps on the routed
wires to +9.9 ps. The misses are a few endpoints (TNS -302.3 ps), with no
overflow, so the router was started on the global route, at 12 threads
once the sign-off command had ended.

The router ran at 12 threads (5,176 s, 32.0 GB) to its 20-iteration limit
and left 2 violations, both at the top edge of connection-table way 3's
SRAM on M3, where run 18's router and eco stage each left one::

   violations by iteration: 44,552  6,749  3,172  415  69  41  34  24  24  13  3  2 (iterations 11 to 19)

   violation type: Metal Spacing
     srcs: net:net40072 inst:u_conn_table.way\[3\].u_way.u_macro
     bbox = (271.9800, 85.1040) - (271.9980, 85.1170) on Layer M3
   violation type: Metal Spacing
     srcs: net:net38874 inst:u_conn_table.way\[3\].u_way.u_macro
     bbox = (276.3360, 85.1040) - (276.3540, 85.1170) on Layer M3

The eco stage routes every net again, and the final revision's eco fixes
block such a place while its nets are routed again (DR-41).

Not run
-------

Of the final revision, the eco stage, eco fixes, threshold swaps, slew
buffers, clock buffers' sizing, finishing, own checks, shift simulation and
sign-off command have not run on run 19. Run 20 lays out both revisions of
the RTL that followed.
