Run 20: both revisions with a request sent again answered for every source
==========================================================================

Run 20 lays out the RTL frozen at commit 9b5b88e, in which a segment with
payload whose ``seq`` lies 1 to 65,535 bytes behind the closed entry of an
allowed source is dropped and answered again instead of being admitted
(Tredegar-CHE interface, Payload of a live entry). Both revisions started
from an empty build folder in a clean clone of commit 92788c0, side by side
at the pinned 8 threads, as run 19 did: ``make global-route THREADS=8`` for
the base and the final revision's make call of the Makefile
(``FINAL_MAKE``) with ``global-route``. The final revision went on from
there to its router (12 threads). The base's global route stopped on
overflow, and the base started again from an empty build folder in a clean
clone of commit 94e0692, which limits the placement density at the top of
the connection table's channels.

Two earlier starts were stopped at placement, each on a setup miss in the
new logic:

==========================================  ============  ============================================
form of the comparison                      placed WNS    worst path
==========================================  ============  ============================================
each way's 32-bit difference in the SRAM    -48.7 ps      ``search_set`` through the in-flight items'
cycle (commit 56e16a7)                                    search and a subtraction to ``snap_behind``
one 32-bit difference behind the live-way   -32.7 ps      ``snap_match`` through a 28-cell carry chain
select in the decision stage (ca2c7a2)                    into the wait stage's word bit 66
each way's halves in the decision stage     -40.0 ps      in the responder, not in the new logic
(9b5b88e)
==========================================  ============  ============================================

In the third form the lookup keeps each way's expected number in the set's
snapshot (128 flip-flops) and compares the lower halves by a pair tree and
an equality and the upper halves against the frame's upper half or that
plus one, which stage 1 forms. None of its paths is among the failing
endpoints after placement.

Synthesis and placement
-----------------------

===================================  ==============  ==============
figure                               run 19          run 20
===================================  ==============  ==============
base: cells after synthesis          176,399         178,235
base: utilization at the floorplan   50.4%           50.9%
base: setup WNS, placed (ideal)      -1.9 ps         -40.0 ps
base: tree stage setup WNS, slow     -47.3 ps        -47.0 ps
base: tree stage hold WNS, fast      +3.0 ps         +1.9 ps
base: registers' clock               323.5 to        317.9 to
                                     363.4 ps        357.7 ps
final: cells after synthesis         187,388         189,073
final: utilization at the floorplan  52.6%           53.0%
final: setup WNS, placed (ideal)     -24.1 ps        -14.5 ps
===================================  ==============  ==============

The base's cell area at the floorplan is 30,048.3 um2 against run 19's
29,784.0 um2, so the change costs 264.3 um2 and puts the base at 50.85% of
the core less the macros. The project's utilization check holds the base to
50.0% within 0.5 points on that database, so it will fail on this run; the
outline is frozen, and the floorplan check's tolerance of 2 points passes.

The base's worst placed paths run from ``u_responder.finish_kind_1[1]`` to
the digit words (``digit_words[15]`` to ``[17]``, -40.0 to -28.8 ps), through
31 cells of the SipHash finish and its carry-save adders, logic that did not
change. Run 19 placed the same responder logic within 1 ps; synthesis maps the
whole flat netlist again on any change, and these paths came out 10 cells
longer. After the tree stage they are still the worst (-47.0 to -38.5 ps),
near run 19's worst there (-47.3 ps, into a connection-table SRAM), and the
rest of the misses are ports and the segment store's SRAM within 28.3 ps,
so the run went on to global route.

Base global route: overflow at the table's channel
---------------------------------------------------

The base's global route (commit 92788c0's scripts) stopped on overflow
after its 30 extra iterations, as the flow does by default::

   M3             2077993       1002956           48.27%             0 /  1 /  1
   M5             1973806        439585           22.27%             0 /  1 /  1
   M7             1745883        246591           14.12%             0 /  1 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

   violation type: Vertical congestion
     comment: capacity:29 usage:30 overflow:1
     bbox = (258.2100, 84.3600) - (258.7800, 84.9300)

The three gcells lie side by side at x = 258.2 to 261.6 um, just under the
top edge of the SRAMs (85.104 um), in the middle of the 13.5 um channel
between connection-table ways 2 and 3. The pins of both SRAMs face that
channel and leave it at its north end, and the lookup now also reads each
way's expected number from the SRAM words (128 more read-data loads). The
nets in the gcells are SRAM nets, the scanner's match and store nets on
their way south, and cells of the channel. Cells fill 47.9% of the
channel's top 8 um, 48.2% of its middle and 46.4% of the band above it.

Commit 94e0692 limits the global placer to 30% over the top 20 um of both
table channels (a soft blockage), so that fewer cells and their local wires
compete with the nets that leave the channel. The base starts again from
an empty build folder in a clean clone of that commit. The final revision
goes on from its own placement, made before the change, with its
congestion let through as always.

Base with the channel limit
---------------------------

.. image:: run-20-place.png

The placement picture shows the thinner top ends of the two table channels
(south edge, between the first and second and the third and fourth
SRAMs). Synthesis is that of the first start (178,235 cells), placement
again ends at -40.1 ps on the responder's digit words, and the tree stage
and global route take 3,066 s (6.8 GB) and 2,950 s (9.2 GB). The global
route has no gcell over capacity, at 34.8% of the derated resources
(36.4% in the first start)::

   M3             2077993        965279           46.45%             0 /  0 /  0
   M5             1973806        361129           18.30%             0 /  0 /  0
   Total         10325634       3594537           34.81%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 567 hold buffers.

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   cts            slow          -88.1     -42763.2         14.9          0.0
   cts            fast          125.5          0.0          3.2          0.0
   grt            slow          -76.0       -371.0         17.6          0.0
   grt            fast          156.2          0.0          3.4          0.0

The tree stage's leaf trim put in 189 delay cells and sized up 38 buffers
(80 and 14 in the first start), and left the registers' clock at 338.0 to
377.8 ps with placement parasitics (317.9 to 357.7 ps). All ten endpoints
that still miss at the slow corner are the responder's digit words
(``digit_words[11]`` to ``[17]``, -76.0 to -6.1 ps), from
``u_config_regs.templates[0].u_token.value[0]``, and three ``address_upper``
bits (-31.7 ps). In the worst path 66 ps of the tree's skew stands against
the data: the launching register is clocked at 346.7 ps, behind the trim
cell ``clktrim_175`` and its clock gate, and the capturing one at 280.7 ps
with the pessimism removal, behind a copy of ``u_finish_gate_2`` whose
branch has no trim cell::

   26.1  255.1 ^ clktrim_175/Y (BUFx2_ASAP7_75t_SL)
   44.3  345.1 ^ u_config_regs.templates[0].u_token.u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
   35.8 1279.7 ^ u_responder.u_finish_gate_2.u_icg_part7/GCLK (ICGx5_ASAP7_75t_SL)
         -76.0   slack (VIOLATED)

A scratch session on this database, outside the flow, put one BUFx2 in
SLVT ahead of the clock pins of those ten registers on each of their three
leaf nets (``finish_clk_2_part7`` with seven, ``base_clk_1_part4`` and
``part5``), with the new nets left unrouted. Setup at the slow corner went
from -76.0 to -56.1 ps (TNS from -371.0 to -212.0 ps), the same registers
stayed the worst endpoints, and hold at the fast corner stayed at +3.4 ps.

The router was not started on this global route (see the section on
useful skew below). The skew stands against a few endpoints, which a delay ahead of the capturing registers' clock, or
the eco stage's repair on the routed wires, can take; run 18's eco stage
took -99.0 ps on the final revision to +9.9 ps.

Final revision: global route and router
---------------------------------------

The final revision's global route (2,816 s, 9.8 GB) ended with no gcell
over capacity::

   Total         10322003       3863604           37.43%             0 /  0 /  0

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   grt            slow          -43.1       -179.5         18.7          0.0
   grt            fast          161.5          0.0          1.1          0.0

The worst paths are run 19's, from ``u_conn_table.u_jobs.read_select[0]``
to ``u_scanner.entry_hold`` (-43.1 ps) and ``scan_hold`` (-38.2 ps), then
the segment store's address (-26.1 ps) and the responder's digit words
(-19.9 ps); run 19 had -50.6 ps and -302.3 ps of TNS here. The router ran at
12 threads beside the base's tree stage and global route (6,814 s, 32.5
GB; iteration 0 took 80 minutes against run 19's 45 alone) to its
20-iteration limit, and left 3 M3 spacing violations at the top edges of
ways 2 and 3, as runs 18 and 19 did::

   violations by iteration: 47,356  7,843  4,117  645  170  86  24  5  5  3 (iterations 9 to 19)

   violation type: Metal Spacing
     srcs: net:_003840_ inst:u_conn_table.way\[3\].u_way.u_macro
     bbox = (271.0800, 85.1040) - (271.0980, 85.1170) on Layer M3

The eco stage routes every net again, and the eco fixes put a blockage over
such a place and route its nets again.

Base: useful skew at global route
---------------------------------

Commit 587e801 put the useful skew of ``flow/useful_skew.tcl`` into the
global-route stage ahead of its setup repair, and the base's global route
ran again from run 20's tree database (``make global-route``, 8 threads, the
stamps leaving the earlier stages as they were). Its first round took the
1,000 worst endpoints of the unrepaired database (-109.7 ps, TNS -67.8 ns),
put a delay cell on over 100 clock nets, and the next estimate of
global-route parasitics stopped the stage on a corrupted heap::

   malloc_consolidate(): invalid chunk size
   Signal 6 received
   13# est::EstimateParasitics::estimateGlobalRouteRC(sta::SpefWriter*)

Commit 0b7a09e runs it after the setup repair, on the misses that the
repair leaves, puts the cells in with ``insert_buffer -load_pins``, and
repairs setup again before the hold repair. The stage then took 2,722 s
and 9.2 GB (global route 922 s, electrical repair 403 s, setup repair
321 s, useful skew and second repair 248 s, hold repair 463 s), with no
gcell over capacity (34.81%)::

   round 1 before: setup WNS -74.1 ps, TNS -352.6 ps at the slow corner
   round 1: delay cell 1 ahead of 6 registers of u_responder.finish_clk_2_part7
   round 1: delay cell 2 ahead of 2 registers of u_responder.base_clk_1_part5
   round 1: delay cell 3 ahead of 1 registers of u_responder.base_clk_1_part4
   round 2 before: setup WNS -54.9 ps, TNS -212.5 ps at the slow corner
   after 6 delay cells: setup WNS -39.0 ps, TNS -119.6 ps at the slow corner,
     hold WNS -34.9 ps at the fast corner

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   grt            slow          -47.6       -157.9         17.6          0.0
   grt            fast          156.2          0.0          3.4          0.0

The worst endpoints are still the digit words (``digit_words[16]`` at
-47.6 ps, ``[15]`` at -45.7 ps), 28 ps better than the first start's
-76.0 ps. Between the useful skew's last estimate (-39.0 ps) and the end
of the stage, after the second setup repair and the hold repair, 8.6 ps
were lost again; which of the two lost them was not read. The eco stage recovered 44 ps on run
19's base (routed -33.9 ps, repaired +10.0 ps), so the router was started
on this database at 12 threads.

The router (``make route``, 12 threads, with jemalloc, commit 0b7a09e's
scripts) took 4,146 s and 30.6 GB, beside the final revision's timing
sessions and a CI check, and ended with no violation at iteration 5::

   violations by iteration: 37,640  4,632  2,117  140  11  0
   router violations: 0 (iteration limit 20)

Final revision: eco stage
-------------------------

The final revision's eco stage (commit 9b5b88e's scripts, 12 threads,
without jemalloc) took 6,819 s and 45.4 GB. Its extraction of the routed
database read far below the global route's -43.1 ps, and its repair did not
reach its margin::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow         -100.3     -10523.2         15.2          0.0
   routed         fast          172.5          0.0         -4.6        -19.3
   repaired       slow          -33.9       -142.4         15.5          0.0
   repaired       fast          156.5          0.0          5.0          0.0

.. image:: run-20-final-eco.png

The picture (``flow/layout_image.py`` on a DEF written from the eco
database, with the eco stage's 2 router violations marked in red) shows
segment store A at the north edge, east of the allow-list column, and
segment store B at the south edge, at the east end of the macro row; the
logic that writes both sits near store B.

The electrical repair put 3 buffers on 9 nets, the setup repair resized
2,620 cells (2,293 of them to a faster flavour) and inserted 2 buffers, the
hold repair 530, and the reroute left 2 router violations. The eco fixes'
own extraction of the rerouted database read -104.4 ps (TNS -1,133.2 ps)
at the slow corner and -9.0 ps of hold at the fast corner. 68 endpoints
miss setup, 55 of them segment store A's write data (``u_store0``,
``wd_in[157]`` at -104.4 ps, ``wd_in[125]`` at -73.5 ps); the hold misses
are ingress skid registers (-9.0 to -1.5 ps) and a few scanner registers.

A timing session on the eco database with that extraction reads the worst
path from ``u_scanner.current_start[0]`` through 560 ps of logic to the
aligned word (``u_scanner.u_store.aligned[157]``, at x = 294 um, y = 51 um)
and from there about 340 um to segment store A's pins (x = 73 um, y = 172
to 219 um), where the last two drivers carry most of the delay::

   29.3 ps  wire47862/Y (BUFx24_ASAP7_75t_SL), 28.8 fF, then 49.5 ps of wire
   67.2 ps  wire57571/Y (BUFx3_ASAP7_75t_L), 35.7 fF, slew 123.9 ps,
            then 73.5 ps of wire to wd_in[157]
   -104.4   slack (VIOLATED)

``wire57571`` and ``wire57570`` (on ``wd_in[125]``) are the electrical
repair's buffers. The repair reads the extracted parasitics, and a net that
it makes has none: the log shows EST-0027 (no estimated parasitics, wire
load models), which the kit does not give, so the new nets were timed with
pin loads alone and the setup repair left the LVT BUFx3 as it was. On the
routed database before the eco stage, the net from ``wire47862`` ran 306 um
(111 um on M5, 125 um on M6) and ``aligned[157]`` 140 um against a
half-perimeter of 59 um.

Commit 24711bf gave every net a placement estimate ahead of the repair and
read the extraction over it. In a scratch session on the routed database
the timing read the same after the two steps (-100.3 ps) as on the
extraction alone, and a buffer on ``net47861`` left 23.9 and 28.3 fF of
estimated wire on its two sides. The eco stage with it, started again from
the routed database, stopped in the electrical repair after the drivers'
sizing rounds::

   [ERROR EST-0104] inconsistent parasitics state

Commit 49a500b takes it out again. The eco stage still times the nets that
its repair makes on pin loads alone; that, and the long way from the
aligner to segment store A, are left open.

Final revision: eco fixes
-------------------------

The eco fixes swapped 65 cells to slower flavours for hold (-3.9 ps left
at the fast corner) and stopped 613 s and 42.4 GB in, 40% through the
router's first pass::

   [ERROR DRT-1231] Pin u_conn_table.u_wait.slot\[1\].word\[1\]$_DFF_P_/SE does not have access point

Commit 8f90b4d runs the eco fixes under ``flow/route_retry.sh``, as the
slew buffers run, and lists the pin in ``flow/final_no_access_pins.txt``.
The eco fixes ran again from the first eco database, after the base's
router, with the eco-fix
and slew scripts and the stage rules of the Makefile of commit 8f90b4d
copied into the run's clone (its global-route rule kept, so that the
earlier stages stand). With the pin's net routed again from the first
try the router passed the place where the first try stopped, and left 2
markers after 20 iterations, both between one net and the fix's own
blockage at way 3's top edge, which the stage leaves out of its count. The
stage (1,351 s, 43.1 GB) then stopped on its own check of the rerouted
extraction::

   [ERROR FLW-0159] hold -3.6 ps at the fast corner and setup -104.4 ps at
   the slow corner (input -104.4 ps, 3.0 ps of loss allowed) after the fixes

Its hold swaps (65 cells in the first try) took the fast corner from
-9.0 ps only to about -3.6 ps, so the eco fixes fail on hold as well as on
the setup that the eco stage left.

Base: eco stage
---------------

The base's eco stage (``make eco``, 12 threads, commit 5f05f2c's scripts)
ran first under jemalloc, as the Makefile then gave the base, and stopped
245 s in, after the extraction, as it took the wires off (5.9 GB)::

   Signal 11 received
    2# odb::dbWireShapeItr::next(odb::dbShape&)
    3# odb::dbWire::getBBox()
    4# odb::dbWire::destroy(odb::dbWire*)

It is the stop of run 18's final revision in the same step, so commit
5cc64bd runs the eco stage of both revisions without jemalloc. The second
try was ended by the kernel's out-of-memory handler 1,738 s in, in the
router's first pass at 70% (36.8 GB), with a CI check running beside it,
and so were the final revision's eco fixes of commit ddfa7dc, started
after it by the same mistake, 502 s in (38.7 GB). The third try ran
alone (3,785 s, 42.8 GB without jemalloc). Its port clock buffers (16 LVT
BUFx4) took the port registers from 16.8 ps ahead of the registers' mean
(326.6 ps) to 9.9 ps ahead, and its repair did not reach its margin::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow          -68.0      -1948.8         13.2          0.0
   routed         fast          176.1          0.0         -7.0        -36.5
   repaired       slow           -8.8        -15.5         15.5          0.0
   repaired       fast          177.1          0.0          5.0          0.0

   router violations by iteration: 37,498  4,837  2,221  200  10  1  1  0

The threshold swaps (244 s, 6.2 GB) read -24.5 ps (TNS -68.6 ps) on the
rerouted extraction, hold +0.5 ps at the fast corner, swapped 60 cells and
left -24.5 ps (TNS -62.5 ps): three misses at the responder's digit words
(``digit_words[16]``, ``[15]`` and ``[17]``, -24.5 to -16.6 ps), each
launched from ``u_config_regs.templates[0].u_token.value[0]`` (clock at
328.6 ps, behind a trim cell and the token gate) through 886 ps of SLVT
logic, and captured behind the global route's two delay cells at 299.3 ps
early and 352.7 ps late, 16.3 ps before the latest register (369.0 ps).
Nothing on those paths was left to swap, and no net on them spans 80 um.

Base: slew buffers
------------------

The slew stage of commit 7e39f01 (one slew net, no long net) swapped the
capturing registers to SLVT and stopped on its check at -21.5 ps (TNS
-52.0 ps)::

   [ERROR FLW-0146] setup -21.5 ps at the slow corner and hold 0.5 ps at
   the fast corner after the slew buffers

Commit 89e8ff3 gives the stage the useful skew of the global route at the
capturing registers of its misses, with a capture allowed 5 ps past the
latest register, and swaps the launching registers of the misses left to
SLVT. Its first try stopped in the selection of long nets, on the wire
length that ``dbWire getLength`` returns unwrapped to Tcl; commit 4e22c06
judges a detoured net by its guides instead. The stage then took 1,158 s
and 41.4 GB (12 threads, without jemalloc): one slew buffer, one delay
cell ahead of the three digit words (their data inputs had 74.9 to
106.5 ps of hold, their own paths 656.8 ps of setup and more), a reroute
clean at iteration 4, and swaps of the three capturing registers and of
two launching registers (``templates[0].u_token.value[0]`` and
``u_responder.finish_kind_1[1]``) to SLVT::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   rerouted       slow          -10.2        -19.9         16.4          0.0
   rerouted       fast          175.4          0.0          0.5          0.0
   swapped        slow            5.0          0.0         16.4          0.0
   swapped        fast          175.4          0.0          0.5          0.0

   capturing register round 1: worst slack -10.2 ps, 3 registers swapped
   launching register round 1: worst slack -7.2 ps, 1 registers swapped
   launching register round 2: worst slack -1.2 ps, 1 registers swapped

Base: clock buffers' sizing
---------------------------

The clock buffers' sizing of commit 4e22c06 (1 hold swap, reroute clean at
iteration 4) found two register clock pins over 57 ps at the typical
corner, each the one register of a trim cell (BUFx2 in SLVT) over a long
wire: ``u_egress.egress_room`` behind ``clktrim_2`` at 125.8 ps and
``u_timebase.u_tick_sync.stage1`` behind ``clktrim_55`` at 77.3 ps. One
drive step (BUFx3) left them at 103.3 and 62.3 ps, and the stage stopped
on its check, with setup +5.0 ps at the slow corner and hold +0.4 ps at
the fast corner::

   [ERROR FLW-0181] 2 register clock pins over 60.0 ps at the typical
   corner after sizing

Commit 298af88 sizes each driver to a drive of (slew / bound)^2 times its
own, since the slew fell as about the square root of the drive: BUFx10 and
BUFx4 for these two. The stage then took 1,162 s and 40.8 GB, routed clean
at iteration 4, swapped one cell for hold
(``u_beat_pipe.pipe[12].value[79]``, LVT to RVT) and left no register
clock pin over 60 ps of 46,294 at the typical corner, with setup +5.0 ps
at the slow corner and hold +2.4 ps at the fast corner.

Base: finished layout
---------------------

Finishing (``make final``, 12 threads) took 417 s and 9.2 GB. Each corner's
timing in a session of its own::

   stage      corner    setup WNS    setup TNS     hold WNS     hold TNS
   6_final    slow            5.0          0.0         16.4          0.0
   6_final    fast          176.2          0.0          2.4          0.0

.. image:: run-20-base-final.png

The picture (``flow/layout_image.py`` on the finished DEF) shows the same
floorplan as run 19's: the allow-list column and segment store A at the
north-west, the connection table and segment store B along the south edge,
the template SRAM at the east edge.

Base: sign-off run
------------------

The sign-off command's whole run on the finished layout (``signoff run
signoff/tredegar_che.toml -j 12 --record``, in the run's clone at commit
298af88) gave **SIGNOFF PASS**: 27 checks passed, and lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (no locked
limits beside the clone; ``signoff lock`` in the working tree passed). It
took 6,465 s and 25.6 GB, with nothing else on the machine for most of it.
A first run of the same command, started after finishing, passed 21 checks
and was ended by the stop at 3,628 s with five not ended. Excerpts of the
passing run's report::

   slack        setup +5.0 ps at SS, +122.7 at TT, +176.2 at FF (func);
                hold +2.4 ps at FF, +11.2 at TT, +16.4 at SS
   clocks       clock slew 55.8 ps at TT (at most 60), worst at
                u_egress.egress_room, 0 of 46,285 pins over; port
                registers within 18.6 ps of their mean (301.8 ps) at SS,
                22.6 at TT, 25.5 at FF (at most 50), 0 of 1,399 over
   electrical   slew 301.9 ps at SS, 306.5 at FF (at most 320);
                capacitance 22.56 fF (at most 23.04)
   ir           1.97% on VDD (13.8 mV), 2.19% on VSS (15.3 mV), 88.4 mW
   routing      0 of 201,077 signal nets open, 0 shorts, 0 violations
   drc          258 rules on 166 of the die's 828 windows (a drawn
                sample); 72,468 markers in 13 rules that stock blocks
                break too, not judged
   lvs          metal and vias traced to the cells' pins (the kit has no
                LVS deck); 0 of 201,079 nets open, 0 shorts
   size         165,890 cells, buffers and ties aside (178,226 after
                synthesis)

The figures of ``--record`` are in ``runs/signoff.csv``.

Base: own checks and simulations
--------------------------------

In the run's clone at commit 298af88, on the finished layout:

* ``make own-checks`` (130 s, 4.3 GB): outline and SLVT share pass (die
  351.216 x 220.320 um; 5.0% of 199,297 cells SLVT), utilization fails as on
  the floorplan (50.85% against 50.0 +- 0.5), and the clock tree fails:
  skew 81.3 ps against 50, insertion delay 370.6 ps within 400 (registers
  289.4 to 370.6 ps, mean 326.3 ps; SRAMs 322.1 to 348.0 ps).
* ``make scan-sim``: PASS, 16 chains, lengths 1 to 3,085 (383 s of
  simulation, 388 s in all).
* ``make xprop``: PASS, 2,401 cycles after the core reset, ``ing_tready``
  up after 2,050, 798 query answers.

A timing session of the clock pins' arrivals (slow corner, the finished
layout's extraction, a scratch script not kept) gave the ends of that
spread. The earliest pin, 289.4 ps, is ``u_egress.egress_room``, the only
register behind ``clktrim_2``, which the clock buffers' sizing took to
BUFx10 for the clock slew at the typical corner; the next earliest is at
303.5 ps. The latest are the three digit words behind the slew stage's
useful-skew cell (370.6 ps) and the 71 registers of ``clkbuf_leaf_3`` to
``clkbuf_leaf_5`` (364.8 to 369.5 ps). The other 46,216 pins lie within
303.5 to 351.9 ps (48.4 ps).

Final revision: what the eco fixes' database shows
--------------------------------------------------

A timing session on the eco fixes' unchecked database with its own
extraction (slow and fast corners loaded, 207 s, 6.6 GB) read 68 setup
misses at the slow corner (55 at segment store A's write data, then four
digit words of the responder down to -12.8 ps, and single endpoints down
to -7.2 ps) and 5 hold misses at the fast corner (four ingress skid
registers, -3.8 to -1.2 ps, fed from their ports through one RVT BUFx2 and
clocked 41 ps after the clock's mean behind the eco stage's port clock
buffer, and ``u_scanner.replay_ctx[511]`` at -0.4 ps). In the worst path
the launching register ``u_scanner.current_start[0]`` is clocked at
373.6 ps, behind five trim cells, and store A at 306.6 ps, so 67 ps of the
104.4 ps are the tree's skew; the rest lie in three long nets, among them
an OA21x2 driving 32.5 fF of a detoured net (69 ps of wire). Store A's
outputs had 247.0 ps of setup and its inputs 40.1 ps of hold.

Commit ddfa7dc adds delay buffers to the eco fixes where the hold swaps
leave an endpoint short, and delay cells ahead of an SRAM's clock buffer to
the slew stage. A scratch session of both on that database (no router)
put 5 delay buffers at the skid registers, 2 delay cells ahead of store
A's clock buffer and 169 split buffers on long nets, all legalized within
18.9 um, and read -12.8 ps at the slow corner with the new nets unwired.
The eco fixes of that commit, started by mistake beside the base's eco
stage, were ended by the out-of-memory handler in their router (above);
their selection, read from their report, put 6 delay buffers at the skid
registers and one at ``u_conn_table.u_lookup.alloc_entry[69]`` after one
round of 75 hold swaps (-3.9 ps left).

Final revision: eco fixes, threshold swaps and slew buffers
-----------------------------------------------------------

The stages from the eco fixes on ran in the final revision's clone from
its eco database, with the eco-fix, slew and clock-slew scripts of commit
298af88 copied in (the earlier stages' scripts kept, so that their
databases stand), at 12 router threads, alone on the machine.

First pass (scripts of 298af88):

* Eco fixes: 75 cells to slower flavours in one round (hold -3.9 ps left
  at the fast corner), then one RVT BUFx2 delay buffer at each of 6
  endpoints below 2 ps (five ingress skid registers, -3.9 to +1.4 ps, and
  ``u_conn_table.u_lookup.alloc_entry[69]``); the router ended with 2
  markers, both against the stage's own blockage at way 3's top edge,
  which it leaves out of its count (1,244 s, 43.6 GB).
* Threshold swaps: 457 cells to faster flavours, -104.5 to -92.2 ps
  (259 s, 6.8 GB).
* Slew buffers: 2 delay cells ahead of segment store A's clock buffer
  (its inputs at -92.2 ps of setup, 40.1 ps of hold), one useful-skew cell
  ahead of four digit words (-12.8 to -5.5 ps), 9 slew nets and 108 long
  nets of setup misses split, 117 buffers. The router stopped with
  DRT-1231 in each of the four tries, on a new pin each time; the first
  try named three pins at once and the retry took only the first.

Commit 2d58c9b gives every pin that a try names to the next try and lists
the four pins for the final revision. Second pass, from the eco fixes on
at that commit:

* Eco fixes: the same 75 swaps and 6 delay buffers, 20 nets routed again
  (the six listed pins' nets among them), 0 router markers counted, 2
  against the blockage left out (1,339 s, 44.3 GB).
* Threshold swaps: 466 cells, -105.0 to -92.8 ps (247 s, 6.8 GB).
* Slew buffers: as above with 110 long nets, 119 buffers on nets (122
  cells with the delay cells and the useful-skew cell); the router
  passed the DRT-1231 stops on the first try and was clean at iteration 6.
  The stage then stopped on its own check of its extraction::

     [ERROR FLW-0145] 3 load pins over the slew limit after the slew
     buffers, see build/tredegar_che_final/reports/slew_pins_left.txt

  and its report read setup -296.4 ps at the slow corner (TNS -26.0 ns)
  and hold +0.1 ps at the fast corner. The three pins were
  ``slew_buffer_7_58118/A`` at 597.6 ps and two clone buffers at 390.0
  and 388.9 ps.

A timing session on that stage's unchecked database and extraction (slow
corner, scratch scripts not kept) read 337 failing endpoints. The worst,
-296.4 ps from ``u_scanner.current_start[0]`` to a clock gate of the
scanner's data, runs through four of the new BUFx12f split buffers, one of
them driving 58.5 fF with about 90 ps of wire delay to the next buffer;
111 of the 119 buffers on nets lie on failing paths (slack through each
buffer's output), the two SRAM delay cells do not. The guides of the split nets' halves hold
M2 and M3 in several places, and a net of several loads kept most of its
span on one side of the buffer (``net28404``, five loads, its guides
behind the buffer adding up to about 300 um). The split of long nets on
setup misses is therefore switched off (commit below); the slew nets'
buffers and the SRAM delay cells stay.

Third pass of the slew buffers, at commit e3dca48 (split of long nets off),
from the same threshold-swap database (1,613 s, 44.3 GB): 9 slew nets
split as before, 2 delay cells ahead of store A's clock buffer (two is
what its inputs' 40.5 ps of hold at the fast corner allow at 15 ps a cell
with 5 ps kept), and the useful-skew cell ahead of four digit words. The
router was clean at iteration 2. Its own check of its extraction read::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   rerouted       slow          -65.7       -193.9         13.7          0.0
   swapped        slow          -48.5        -76.6         13.7          0.0
   swapped        fast          156.7          0.0          0.2          0.0

after 26 cells swapped to faster flavours, and the stage stopped on
FLW-0146 (setup -48.5 ps). A timing session on that database (slow
corner, scratch script not kept) read three failing endpoints, all at
store A's write data from ``u_scanner.current_start[0]``: ``wd_in[157]``
at -48.5 ps, ``wd_in[125]`` at -17.0 and ``wd_in[7]`` at -11.1. The worst
path's last 330 ps lie on three nets: an OA21x2 driving 32.5 fF of the
detoured ``u_scanner.u_store.aligned[157]`` (120.5 ps to the next
buffer's output), a BUFx24 and then the BUFx3 ``wire57571`` driving
35.7 fF (106.1 ps), and 71.9 ps of wire from it to the SRAM pin.

Not run
-------

The final revision's repair of the three store A write-data endpoints
that the slew buffers leave, its clock buffers' sizing, finishing and
sign-off run, its own checks, shift and four-state simulations and its
views.
