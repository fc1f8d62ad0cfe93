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

Global route
------------

Global route ran three times. The first two stopped in the electrical
repair with 30% of the slew limit in hand:

=======  =======  ===========================================================
try      commit   outcome
=======  =======  ===========================================================
1        ac3eed1  repair on global-route parasitics: the resizer routes each
                  net that it buffers again, and stopped after 1,962 s on
                  ``GRT-0183 Net net48279: heap underflow during 3D maze
                  routing``, net48279 being one of its new nets
2        a8a8133  repair on placement parasitics after the global route:
                  a segmentation fault after 1,374 s in
                  ``grt::GlobalRouter::addDirtyNet``, called from the
                  detailed placer, since the incremental route was started
                  after the repair had made its nets
3        1b52842  repair with the margin on placement parasitics before the
                  global route, then rounds on the global routes without a
                  margin, as run 15 had them: 2,568 s, 9.0 GB at 8 threads
=======  =======  ===========================================================

The third try's log::

   [INFO RSZ-0038] Inserted 424 buffers in 195 nets.
   Total         10327036       3523121           34.12%             0 /  0 /  0
   [INFO FLW-0105] electrical repair round 1: 263 slew and capacitance misses on the global routes
   [INFO FLW-0105] electrical repair round 2: 4 slew and capacitance misses on the global routes
   [INFO FLW-0105] electrical repair round 3: 0 slew and capacitance misses on the global routes
   [INFO FLW-0084] electrical repair: 555 s
   [INFO FLW-0084] setup repair: 120 s
   [INFO RSZ-0032] Inserted 591 hold buffers.
   [INFO FLW-0084] hold repair: 404 s

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   grt            slow           -0.8         -0.8         19.9          0.0
   grt            fast          151.9          0.0         -2.3         -3.5

The margin on placement parasitics is weaker than the same margin on global
routes: after the 424 buffers, the global routes still showed 263 pins over
the limit itself, which the rounds without a margin repaired as on run 15.
The routed slews are therefore left to the eco stage's sizing step. Global
route has no overflow, 54 clock nets are routed over three times their span
(76 on the first try), and setup is 0.8 ps short at the slow corner and hold
2.3 ps at the fast one, against -9.6 and -9.8 ps at run 15's global route.

Router
------

The router ran from the global-route database on commit 1b52842 at 12
threads with jemalloc: 3,101 s (52 min), 30.6 GB peak, and no violation
left. Run 15 had left one M3 spacing marker after 20 iterations.

=====  ==========  =======
step   violations  elapsed
=====  ==========  =======
0      36,535      30 min
1      4,900       10 min
2      2,147       6 min
3      197         3 min
4      12          35 s
5      8           5 s
6      1           4 s
7      0           10 s
=====  ==========  =======

Eco stage
---------

The eco stage ran on commit 64dde92 (an earlier try on 9270d36 stopped in
the sizing step's second round on a net object of the timing graph that had
no ``getSigType`` method; the step now finds nets and drivers in the
database). On the extracted parasitics of the routed database::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow          -38.6      -1433.4          8.4          0.0
   routed         fast          159.5          0.0         -3.6        -38.2

   [INFO FLW-0110] 18 delay buffers ahead of early port registers' clock pins
   [INFO FLW-0111] round 1: 213 pins within 10% of the slew limit on 71 nets, 69 drivers sized up
   [INFO FLW-0111] round 6: 20 pins within 10% of the slew limit on 6 nets, 1 drivers sized up
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0051] Resized 189 instances: 16 up, 0 up match, 0 down, 173 VT
   [INFO RSZ-0032] Inserted 443 hold buffers.

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   repaired       slow           10.0          0.0         19.1          0.0
   repaired       fast          159.5          0.0          5.0          0.0

The port registers lay from -23.3 to +29.1 ps of the registers' mean clock
arrival (306.4 ps) and from -8.0 to +29.0 ps after the delay buffers, whose
clock slew is at most 40.1 ps. Sizing left 7 pins over the slew limit (at the
extracted parasitics), and repair_design, reading wire load models for
changed nets (EST-0027), then counted 3 nets with slew misses and resized
one driver, without buffers. Every net was then routed again.

The eco stage's router then routed every net again from the incremental
global route's guides: 37,244 violations after the first step (28 min),
4,970, 2,211, 238, 36, 12, 4, 3, 3 and none after the last. The whole
stage took 3,408 s (57 min) at 12 threads, with a peak of 35.8 GB, 5 GB over
the router's.

Threshold swaps
---------------

Finished from the eco stage's database, the layout read::

   stage      corner    setup WNS    setup TNS     hold WNS     hold TNS
   6_final    slow           -9.5         -9.5         19.4          0.0
   6_final    fast          165.1          0.0          1.3          0.0

so the full reroute had cost one path in the connection table (from
``rd_stage_handle[0]`` to ``rd_rsp_entry[6]``) the 10 ps that the repair had
kept in hand, and 9.5 ps more. A sign-off run on that layout was stopped
after its first checks (size passed), and commit 9096c86 added a stage that
swaps threshold flavours alone on the routed database (``make vt-swap``),
which needs no routing since ASAP7's flavours share outlines and pins. Its
first try stopped on RSZ-0089 (no wire resistance set), its second crashed
in the global router's callback on the first swap (``addDirtyNet``); the
third, on commit d746855, with the router's incremental mode started, took
289 s and 7.5 GB::

   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   _236769_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
   _237506_ AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_SL
   _237549_ AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_SL

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   swapped        slow            5.9          0.0         19.4          0.0
   swapped        fast          165.2          0.0          1.3          0.0

That third try's database is not valid: its wires had been re-encoded
(see Sign-off below), so its figures, and those of the layout finished from
it, are left out of the results. The fourth try, on commit dc6cd61, made
the swaps itself with replace_cell on the worst paths, without the resizer
or the global router, but still extracted in the same session, and its
database was as short of wiring. The fifth, on commit fb2869c, extracts in
a session of its own (257 s, 6.0 GB, the database 534.8 MB like the eco
stage's, where the third and fourth were 467.8 MB)::

   [INFO FLW-0135] threshold swap round 1: worst slack -9.5 ps, 24 cells swapped

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   swapped        slow            7.2          0.0         19.4          0.0
   swapped        fast          165.2          0.0          1.3          0.0

The stage's guards (a swap that changes a cell's function or outline, an
added or removed cell, a hold miss at the fast corner) stopped nothing here
and have not yet been seen to fail.

Own checks on the eco stage's layout
------------------------------------

Run beside the stopped sign-off run, on the layout finished from the eco
stage's database (before the threshold swaps, which change no clock cell)::

   PASS utilization 49.95% (target 50.0% +- 0.5)
   PASS slvt_share 3.6% of 193055 cells are SLVT (limit 35%)
   FAIL clock_tree skew 58.8 ps (limit 50), insertion delay 339.3 ps (limit 400), slow corner
   PASS outline layout die 351.216 x 220.320 um, 77380 um2
   scan shift: PASS, 16 chains, lengths 1 to 3077 (547 s)
   XPROP PASS

The clock tree's skew came from 126.9 ps on run 15 to 58.8 ps, against 43.3
ps at the tree stage with placement parasitics.

Finished layout
---------------

Finishing from the third try's database took 474 s (9.1 GB), and its
layout, with the rewritten wires, read +6.2 ps of setup and +0.9 ps of hold
in the flow's timing. Those figures are not those of a valid layout.

Sign-off
--------

The first sign-off run on this layout (started at commit 25b798f) failed
lvs after 554 s::

   FAIL  lvs          1 of 3 items passed, 554 s
           fail gds/cells: 32 cells differ between the GDS and the database: _236769_ (AO21x1_ASAP7_75t_SL) is not at its place in the GDS, ...

The GDS was the one written after the first finish, before the threshold
swaps: the DEF's make rule has no recipe, so make kept its time from before
the second finish and found the GDS newer. That run was stopped; commit
cc09f96 makes the GDS depend on the database as well, and the GDS was
written again (26 s). The second run, at commit cc09f96 with 12 jobs and
``--record``, failed drc and lvs::

   FAIL  drc          3 of 8 items passed, 1015 s
           fail rule/V1.M2.EN.2: 42806 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 3567 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  lvs          6 of 7 items passed, 2074 s
           fail opens: 13 of 194842 nets open: net36258 (_237018_/B2 on M1 at 216.891 9.837 um does not reach place36259/Y), ...

The markers lay all over the die, and the 13 open nets around the three
swapped cells. The finished DEF held 87 MB of wiring, where the router's and
the eco stage's databases, written out as DEF, held 218 MB each, and its
wires were written as long paths through stacked vias. The run was stopped
after 2,345 s; its slack, electrical and clocks checks had not reported.
The first cause looked for was the global router's incremental mode around
the swaps; a fourth try without it (commit dc6cd61) gave the same short
DEF (185.9 MB in all), which leaves the extraction in the same session: the
extractor orders the wires that it reads, and the stage wrote the database
after it. Run 15 was finished from the router's database, which no stage
had extracted, and its DEF held 242 MB of wiring. The checks that passed in
both runs: lock, size, structure, bench, design, placement, equiv,
coverage, crossings, mutants, gatesim and rtl (antenna N/A, the kit has no
antenna rules).

The threshold-swap stage now makes its swaps with replace_cell, path by
path, and reads parasitics extracted in a session of its own (commit
fb2869c). A third sign-off run, of the drc, lvs and routing checks alone on
the layout finished from the fifth try (DEF 317.6 MB, GDS 356.0 MB), at
commit fb2869c with 12 jobs::

   PASS  lvs          7 of 7 items passed, 388 s
   PASS  drc          3 of 3 items passed, 955 s
   PASS  routing      5 of 5 items passed, 1736 s
   SIGNOFF PARTIAL tredegar_che (not signed off): 3 passed; not run: ...

The slack, electrical and clocks checks have not been run on this layout.

Whole sign-off run
------------------

The whole sign-off command then ran on the same layout, in the clone at
commit 60fbbf1 with the slack, electrical, clocks and record rows taken out
of the pending list, with 8 jobs and ``--record`` (9,724 s; the machine's memory in
use stayed near 33 GB when no other run shared it)::

   FAIL  electrical   9 of 13 items passed, 4613 s
           fail slew/func/SS: 1 pins over; worst u_scanner.u_match.nibble_q[49]$_DFF_P_/D 0.3966 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_scanner.u_match.nibble_q[49]$_DFF_P_/D 0.3217 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 4633 s
   PASS  clocks       16 of 16 items passed, 8551 s
   PASS  routing      5 of 5 items passed, 9701 s
   SIGNOFF FAIL tredegar_che (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode failed the same two items on the same pin. Every other
check passed: lock, size, design, bench, structure, coverage, equiv,
placement, gatesim, mutants, grid, drc, power, crossings, rtl, lvs, ir,
parasitics, slack, corners, exceptions, constrained, clocks, sdc, macros,
routing and goals. Its figures, which ``runs/signoff.csv`` now holds:

=====================================  ====================================
figure                                 sign-off run on run 17
=====================================  ====================================
setup, slow corner (SS)                +7.2 ps (u_responder.sh_b_source[61])
setup, typical (TT) and fast (FF)      +118.8 ps and +176.2 ps
hold, SS / TT / FF                     +19.4 / +10.0 / +1.3 ps
placed cells, cell area                193,055; 32,182.5 um2
wire length, vias                      2,038,902 um; 2,368,441
power (typical)                        87.2 mW, 17.6 mW of it in the clock
static IR drop                         2.39% (16.7 mV)
clock latency (the command's figure)   283.4 ps
=====================================  ====================================

The failing net, ``u_scanner.u_match.byte_nibble[49]``, runs from an XOR2x2
at (283.7, 69.7) um to the flip-flop at (256.9, 69.7) um, 27 um apart in
one row. Its global route goes 56 um north and back round the scanner's
congested middle, and the router followed it: 183 um of wire (75 um on M3,
45 on M4, 38 on M5), 34.3 fF. The eco stage sizes drivers on the
parasitics extracted before its reroute, and the reroute made this wire
afterwards. Swapping the
XOR2x2 to SLVT gave 332.5 ps, since the wire's resistance makes most of the
slew, and the ASAP7 XOR2 has no larger size.

Slew-buffer stage
-----------------

Commit 98ec515 adds a stage between the threshold swaps and finishing
(``make slew-reroute``, DR-40), which ran on the threshold-swap database
at 12 threads (1,670 s, 40.9 GB; the router's first pass over the whole
die took the memory)::

   [INFO FLW-0140] 2 load pins within 3% of the slew limit on 2 nets
   [INFO FLW-0086] iteration 0: 61 violations
   [INFO FLW-0086] iteration 1: 4 violations
   [INFO FLW-0086] iteration 3: 0 violations
   [INFO FLW-0144] 2 slew buffers, see build/tredegar_che/reports/slew_reroute.txt

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow            7.2          0.0         19.4          0.0
   routed         fast          165.2          0.0          1.3          0.0
   rerouted       slow            7.2          0.0         19.3          0.0
   rerouted       fast          165.5          0.0          2.0          0.0

The second net, ``u_conn_table.drain_entry[100]``, had 319.6 ps at a
buffer input, within the stage's 3%. The buffers went to (270.5, 126.4) and
(174.9, 99.1) um, 1.7 um at most from the points chosen. On the stage's own
extraction of its database no load pin is over the limit. Its first try,
with jemalloc preloaded as the routing stages have it, crashed as the
router read the design (signal 11 in its handler of ports above the top
routing layer, of which the block has none). Five trials of its steps at
4 threads read the design without a crash, one of them with jemalloc, so
the cause is not known. A second try without jemalloc was stopped by the
kernel for memory while the sign-off run still held about 25 GB, and a
third, alone on the machine and without jemalloc, ran to its end.

Finishing then ran from the stage's database (722 s, 9.0 GB at 12
threads): setup +7.2 ps and hold +19.3 ps at the slow corner, setup +164.9
ps and hold +2.0 ps at the fast corner, each corner in a session of its own.
The own checks on the finished layout:

==================  =========================================================
check               result
==================  =========================================================
utilization         PASS, 49.95% (on the scan-ready netlist's floorplan)
SLVT share          PASS, 3.7% of 193,057 cells
clock tree          FAIL, skew 58.3 ps against 50 (58.8 before the slew
                    buffers), insertion delay 339.2 ps
outline             PASS, die 351.216 x 220.320 um
==================  =========================================================

The shift simulation passed on all 16 chains of the finished netlist
(795 s, 4.1 GB), as it had on the netlist before the slew buffers (679 s).
The picture is the finished layout's cells and fill (blue) and SRAMs (red),
drawn from its DEF by ``flow/layout_image.py``; it shows no wires:

.. image:: run-17-final.png

``make views THREADS=4`` then wrote the hand-off views of this layout in
1,307 s (8.5 GB at most, in the SDC sessions): GDS, LEF, netlist, a SPEF
and a Liberty model for each of the slow, typical and fast corners (each in
a session of its own, 117 to 126 s), and the SDC of each mode.

The sign-off command's electrical check, run alone on this layout at
commit a762449 with 12 jobs (2,075 s), passes::

   PASS  electrical   13 of 13 items passed, 2075 s
   SIGNOFF PARTIAL tredegar_che (not signed off): 1 passed; not run: ...

Whole sign-off run on the finished layout
-----------------------------------------

The whole sign-off command then ran on the finished layout, in a clean clone
at commit 2316550 with 8 jobs and ``--record`` (7,540 s, 31.8 GB at most in
the machine's per-minute memory log, with nothing else running). Before it,
the stamps that the flow computes at that commit for every stage from
synthesis to finishing were written to a scratch folder and compared with
those of the build folder: all 12 are equal, so the folder holds what that
commit builds and no stage would run again. The command's summary::

   PASS  gatesim      24 of 24 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  lvs          7 of 7 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 1537 s
         note: the deck ran on 166 of the die's 828 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 2234 s
   PASS  power        4 of 4 items passed, 2866 s
   PASS  electrical   13 of 13 items passed, 3374 s
   PASS  slack        42 of 42 items passed, 3385 s
   PASS  ir           2 of 2 items passed, 3624 s
   PASS  clocks       16 of 16 items passed, 6598 s
   PASS  routing      5 of 5 items passed, 7540 s
   SIGNOFF PASS tredegar_che: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures:

==================  ===========================================================
item                figure
==================  ===========================================================
setup               +7.2 ps SS, +119.1 ps TT, +176.4 ps FF (func); the SS path
                    runs from ``u_responder.dec_valid_q`` to
                    ``u_responder.sh_b_source[61]``
hold                +19.3 ps SS, +10.0 ps TT, +2.0 ps FF; the FF path is a
                    beat pipe stage, ``pipe[13].value[97]`` to
                    ``pipe[14].value[97]``
slew                worst 299.2 ps at SS against 320 (``_220374_/B``); the
                    two buffered nets are no longer the worst
clocks              port registers 26.2 ps from their mean at SS (limit 50),
                    clock slew 50.4 ps at TT (limit 60)
power, IR drop      87.16 mW on the workload at TT; 2.26% (15.8 mV) on VDD
                    and 2.39% (16.7 mV) on VSS
size                161,340 cells with buffers and ties aside (limit 300,000)
wire                2,038,860 um
mutants             27 of 30 and 19 of 20, the same four survivors
coverage            98.6% of lines, 97.1% of branches
==================  ===========================================================

``runs/signoff.csv`` is recorded from this run: against the run at commit
60fbbf1, hold rose from 1.3 to 2.0 ps, the cell area from 32,182.5 to
32,182.7 um2 and the wire from 2,038,900 to 2,038,860 um, and the other
figures are unchanged.

The own clock tree check still fails on this layout (58.3 ps of skew against
50); it stays on the pending list after three attempts (design review,
DR-39). The DRC deck's note says that it ran on a sample of windows, 166 of
828, which the command draws. The drc check run alone with ``--seed 2``
on the same layout (1,514 s, 8.1 GB at 4 jobs) drew other windows and
passed, 3 of 3 items.
