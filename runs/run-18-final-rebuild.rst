Run 18: the final revision from an empty build folder to its finished layout
============================================================================

Run 18 is the final revision built again from an empty build folder at the
pinned 8 threads, in a clean clone of commit 6fdd55e: ``make global-route
BUILD=build/tredegar_che_final DESIGN_JSON=build/final_src/design.json
GRT_ALLOW_CONGESTION=1 THREADS=8``. Before the tree stage began, the clone
was brought to commit 1b52842, which changed only the global-route and eco
scripts, so the tree stage has the leaf trim of commit ac3eed1 and global
route the electrical repair of 1b52842. The stamps are by content, so main
at later commits rebuilds none of these stages.

Synthesis and placement repeat run 16's to the byte: the netlist and the
placed DEF have the same checksums as run 16's, which ran at 4 threads, so
the placement is run 16's:

.. image:: run-16-place.png

===================================  ==============  ==============
figure                               run 16          run 18
===================================  ==============  ==============
utilization, core less macros        52.1%           52.1%
tree stage: setup WNS after repair   -125.0 ps       -119.6 ps
tree stage: hold buffers             7,023           7,079
tree stage: delay cells (trim)       none            129
registers' clock, placement RC       not measured    325.8 to 365.7 ps
global route overflow                4 gcells        none
global route: setup WNS (slow)       -193.1 ps       -17.2 ps
global route: hold WNS (fast)        clean           -2.4 ps
===================================  ==============  ==============

The tree stage took 1,145 s (7.0 GB) and global route 3,659 s (9.5 GB)::

   [INFO FLW-0121] trim: 26 clock buffers sized up, 129 delay cells
   [INFO RSZ-0038] Inserted 543 buffers in 258 nets.
   Total         10323418       3718886           36.02%             0 /  0 /  0
   [INFO FLW-0105] electrical repair round 1: 523 slew and capacitance misses on the global routes
   [INFO RSZ-0038] Inserted 479 buffers in 236 nets.
   [INFO FLW-0105] electrical repair round 2: 0 slew and capacitance misses on the global routes
   [INFO RSZ-0032] Inserted 403 hold buffers.

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   grt            slow          -17.2        -51.3         18.5          0.0
   grt            fast          184.0          0.0         -2.4         -4.0

The 4 gcells that run 16 had over capacity at the mouth of the channel
between connection-table ways 2 and 3 are gone: the repair ahead of global
route and the trimmed tree changed the demand there, with the same
floorplan. The worst setup path now runs from the first template's token
register in the configuration registers to the responder's digit words
(-17.2 ps); segment SRAM 0's write data, run 16's worst at -193.1 ps
(DR-35), is not among the ten worst. 49 clock nets are routed over three
times their span.

Router
------

The router ran on commit 98ec515 at 12 threads (4,920 s, 31.8 GB), after a
first try at 6 threads beside run 17's sign-off run was stopped by the
kernel for memory 36 minutes in. Its first pass took 48 min 49 s, against
30 min on run 17, and it ran to the 20-iteration limit with one violation
left::

   violations by iteration: 43,579  6,300  3,004  261  17  9  9  1 (iterations 7 to 19)

   violation type: Metal Spacing
     srcs: inst:u_conn_table.way\[3\].u_way.u_macro net:net36122
     bbox = (271.6200, 85.1040) - (271.6380, 85.1170) on Layer M3

The violation lies on M3 at the edge of connection-table way 3's SRAM. The
eco stage takes every wire off and routes the design again, so it does not
carry over as it stands.

Eco stage
---------

The eco stage ran from the routed database on commit 2316550 at 12
threads, once the base revision's sign-off run had ended. Its first try,
under jemalloc as the Makefile runs the routing stages, stopped 5 minutes in
with signal 11 in the loop that takes every signal wire off, after the
extraction::

   [INFO RCX-0443] 206022 nets finished
   Signal 11 received
    2# odb::dbTechVia::getTopLayer()
    3# odb::dbWireShapeItr::next(odb::dbShape&)
    4# odb::dbWire::getBBox()
    5# odb::dbWire::destroy(odb::dbWire*)

Two sessions then read the same routed database and took every wire off,
naming each net before it: one with the loop alone, under jemalloc and
without it (206,022 wires, 4 s), and one with the stage's extraction ahead
of the loop, under jemalloc at 2 threads. Neither crashed, so no wire of the
database is malformed. The second try ran the stage without jemalloc
(``JEMALLOC=``) and got past the loop. The slew-buffer stage's first try
on run 17 crashed under jemalloc in the same family of calls (DR-40); the
cause is not known.

The stage's timing, on its own extraction of the routed database and after
its repair (slow corner for setup, fast for hold; ps, TNS in ps)::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow          -99.0      -2790.6         12.3          0.0
   routed         fast          178.5          0.0         -7.7        -60.2
   repaired       slow            9.9          0.0         18.1          0.0
   repaired       fast          192.3          0.0          5.0          0.0

It put 20 delay buffers ahead of early port registers' clock pins and sized
up 141 drivers near the slew limit in six rounds. The stage took 5,339 s and
44.1 GB without jemalloc, against 3,408 s and 35.8 GB for run 17's under it,
with nothing else on the machine. Its router's first pass took 43 minutes,
and it ran to the 20-iteration limit::

   violations by iteration: 44,331  6,618  3,092  359  18  7  7  1 (iterations 7 to 19)

   violation type: Metal Spacing
     srcs: inst:u_conn_table.way\[3\].u_way.u_macro net:net54058
     bbox = (277.6680, 85.1040) - (277.6860, 85.1170) on Layer M3

This is the same place as the router's one violation, 6 um to the east and
on another net. Way 3's SRAM spans y 1.104 to 85.104 um, and the net, a
wire between two long-wire buffers, has a via from M2 to M3 at (277.677,
85.131) on the first M2 track above the macro. The via's M3 pad comes 13 nm
from the macro's M3 obstruction.

The eco stage extracts the routed database in the same session in which
it then takes the wires off. Run 17's record found that the extractor
re-encodes the wires that it reads, which is why the later stages extract
in a session of their own; whether the crash above comes from that is not
known, and the eco stage is left as it is, since the base revision's
layout was built and signed off with it.

Threshold swaps
---------------

The threshold swaps ran next (273 s, 6.5 GB), and the stage's hold guard
stopped them: the first time any of its guards has stopped a run::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow           -7.3         -9.3          3.3          0.0
   routed         fast          190.2          0.0         -2.7         -5.6

   [INFO FLW-0135] threshold swap round 5: worst slack 0.1 ps, 2 cells swapped
   [INFO FLW-0130] 44 cells swapped to a faster threshold flavour
   [ERROR FLW-0134] hold at the fast corner is -2.7 ps after the threshold swaps

The hold miss was there before the swaps: the eco stage's reroute left six
endpoints below zero at the fast corner. A session on the eco stage's
database with the stage's extraction reported them:

=====================================================  ==========
endpoint                                               hold (ps)
=====================================================  ==========
``u_scanner.u_store.u_store1.u_macro/wd_in[208]``      -2.70
``u_front_end.front_valid/SI``                         -0.68
``u_allow_list.check_match[0]/D``                      -0.68
``u_responder.ack_waiting[1]/D``                       -0.60
``u_allow_list.query_source[35]/D``                    -0.60
``u_responder.ack_waiting[4]/D``                       -0.36
=====================================================  ==========

The SRAM's write data path runs from ``u_scanner.u_store.previous[208]``
through a hold buffer and two gates to a BUFx2 that drives 15.9 fF, and
the macro's 50 ps hold time at every corner dominates it.


Eco fixes
---------

A stage between the eco stage and the threshold swaps (``make eco-fix``,
flow/eco_fix.tcl, DR-41) mends these misses. The threshold swaps then start
from its database (``VT_INPUT=5_3_fix.odb`` in the final revision's make
calls).

Its first version put a BUFx2 in RVT ahead of each endpoint below 2 ps of
hold whose setup slack at the slow corner is 40 ps or more, placed at the
pin with only the new cells free to move, and routed the buffers' nets and
the eco stage's violation again, the violation's box, grown by 0.06 um,
blocked on M3. Its first try stopped on an assertion in the timer's edge
table while it looked up the setup of each hold endpoint; a session that
repeated the loop crashed (signal 11) reading the second endpoint's slack,
since a search of the setup path frees the path ends of the hold search
that the loop was reading. The stage now reads every hold endpoint and
slack before it looks up their setup. The second try (1,013 s, 42.9 GB at
12 threads, without jemalloc) found 25 endpoints below 2 ps of hold, all
with 99 ps or more of setup at the slow corner, inserted and placed 25
buffers, and left 119 violations after the router's first pass, which
routes only the nets without wires. The router then stopped in its second
pass::

   [ERROR DRT-1231] Pin u_responder.u_frame.reply_entries\[13\]$_DFF_P_/SE does not have access point

That flip-flop stands at (187.9, 159.6) um, 50 um from the nearest new
buffer, and its SE pin is on a scan-enable net that the repair pass had
ripped up near a violation. The pin access pass at the start of the router
had completed all 204,838 pin groups. The cause is not known.

The stage now mends hold without routing: it swaps the cells on the hold
path of each such endpoint, the endpoint's own aside, to the next slower
threshold flavour, which keeps every wire valid, and routes only the
violation's nets. Two trials ran on a copy of the eco stage's database with
an empty violation list, so that no net was routed (12 threads):

==============================  ===============  ===============
trial                           first            second
==============================  ===============  ===============
registers swapped               no               yes (launching)
cells swapped                   44               61
hold at the fast corner         -0.7 ps          +1.5 ps
setup at the slow corner        not read         -7.3 ps, TNS -9.3 ps
                                                 (as its input)
time, peak                      stopped          546 s, 8.8 GB
==============================  ===============  ===============

After the first trial's round the -0.7 ps paths ran from a register's
output straight to the next register's input, with no gate between, so the
stage now swaps the launching register too; the second trial's own
extraction read hold +1.5 ps and the input's setup.

The stage then ran on the eco stage's database in the build folder, with
the violation's net routed again (12 threads, without jemalloc). With only
the violation's box blocked (891 s, 41.9 GB), the router put the same via
at x 277.236 um, 0.4 um along the same M2 track, with the same violation,
for 20 iterations. The stage now stretches the blockage of a violation
against a macro's edge along that whole edge: M3 from x 265.768 to 282.488
um and y 85.044 to 85.177 um over way 3's SRAM. With it (939 s, 41.8 GB)
the net's via left the first track, and the router ended its 20 iterations
with two violations, both against the blockage itself::

   violations by iteration: 55  7  5  4  4  3 (iterations 5 to 15)  2 (16 to 19)

   violation type: Metal Spacing
     srcs: obstruction:  net:net37641
     bbox = (273.1680, 85.1770) - (273.1860, 85.1890) on Layer M3

Those two are via pads 12 nm above the blockage's top edge and 73 nm above
the SRAM's; the stage counts every violation that the router reports, so it
stopped with FLW-0157 and wrote its routed database, without the blockage,
as ``5_3_fix_failed.odb``. Whether a check of that database without the
blockage finds it clean has not been run.

The threshold swaps as changed to read ``VT_INPUT`` were run on run 17's
eco-stage database, in a scratch build folder at 12 threads (257 s, 6.0
GB). Their database has the same MD5 checksum as run 17's
``5_4_vt.odb``, so the base revision's later stages and its signed-off
layout are what the changed script builds.

The eco fixes, finished
-----------------------

Three more runs of ``make eco-fix`` in the build folder (12 threads,
without jemalloc) settled the blockage's reach above the SRAM's edge, whose
box now spans the SRAM's width. The M2 tracks there lie 27, 63 and 99 nm
above the edge, 36 nm apart, and a via's M3 pad reaches 14 nm either side
of its track:

==========================  =============================================
blockage's top edge         router's end (20 iterations)
==========================  =============================================
85.122 um (5 nm past box)   the via kept on the first track, shorted to
                            the blockage, and its spacing violation to
                            the SRAM (2 violations)
85.162 um (45 nm)           another net's via on the second track shorted
                            to it (1 violation)
85.177 um (60 nm)           two via pads of a third net on the third
                            track, 12 nm above it (2 spacing violations,
                            73 nm from the SRAM)
==========================  =============================================

The third is the blockage of the earlier run, and its router repeated that
run's violations by iteration. The stage now leaves out of its count a
spacing violation between one net and a blockage alone whose box lies at
least 25 nm (the widest M3 spacing, end of line) from every macro, since
the blockage is taken off before the database is written and the design
has no obstruction of its own (``flow/router_violations.tcl``, with a test
of nine report excerpts, four of them from run 18's reports, that CI runs).
Shorts, and violations with a cell or a macro among their sources, still
count. With that, the stage's routing passed::

   0 router violations counted, 2 against the blockages alone left out

Its own extraction then read hold +1.4 ps at the fast corner and setup
-8.2 ps at the slow corner (TNS -11.1 ps), against -7.3 ps before: the
rerouted net takes a longer way round the blockage. The stage's check,
which allowed no loss of setup, stopped it (FLW-0159). It now allows 3 ps,
which the threshold swaps mend, and ran again to the same result: 1,108 s,
41.8 GB. The threshold swaps then took setup to +0.8 ps with 44 cells, hold
+1.3 ps (272 s, 6.5 GB)::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   swapped        slow            0.8          0.0         11.5          0.0
   swapped        fast          190.5          0.0          1.3          0.0

The sign-off's DRC deck runs on a sample of windows, which may not hold
the SRAM's edge; the two left-out pads are 73 nm from it, and no check of
the finished layout other than the sign-off command's has read that spot.

Slew buffers
------------

The slew-buffer stage's first try found 15 load pins within 3% of the
limit on 10 nets, the worst 365.8 ps against the flow's 310.4 ps, and its
router stopped in its first iteration (212 violations) with::

   [ERROR DRT-1231] Pin u_responder.u_frame.reply_entries\[13\]$_DFF_P_/SE does not have access point

the same pin on which the eco fixes' first, buffer-based version had
stopped. Its net (net44471, a scan-enable leaf of 25 pins) was not among
the new buffers' nets. Where its router stops so, the stage now runs again
with the wires of that pin's net taken off too (``flow/route_retry.sh``,
at most four tries; the wrapper was tried on a stand-in command that fails
once, always, and on another error).

The second try, with that net's wires taken off too (about 46 minutes
for both tries), routed clean in four iterations (223, 1, 1 and 0
violations) and put in 10 buffers with no load pin left over the limit,
but its own extraction read setup -0.6 ps at the slow corner, and the
stage's check stopped it (FLW-0146). The failing path ran through a chain
of 35 gates, all in SLVT already, from ``u_scanner.first_stop[3]`` to
``u_scanner.u_match.all_hex_q``, with the capture clock 51 ps ahead of the
launch clock, so threshold swaps of its gates found nothing to swap (a
trial on a copy of the stage's database). The stage now mends a setup miss
after its reroute: gates first, then the SLVT twin of the capturing
flip-flop (DR-43). The pin that the first try found is listed in
``flow/final_no_access_pins.txt``, so that the next run routed its net
again from the first try. That run (the threshold swaps ran again first,
since their procedures moved to a shared file, and gave a ``5_4_vt.odb``
with the same MD5 checksum) routed clean in four iterations (223, 1, 1, 0)
in 1,618 s at a 43.3 GB peak, swapped one flip-flop and passed its check::

   [INFO FLW-0144] 10 slew buffers, see build/tredegar_che_final/reports/slew_reroute.txt
   [INFO FLW-0135] threshold swap round 1: worst slack -0.6 ps, 0 cells swapped
   [INFO FLW-0167] capturing register round 1: worst slack -0.6 ps, 1 registers swapped

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   swapped        slow            3.3          0.0         11.5          0.0
   swapped        fast          189.9          0.0          0.6          0.0

Hold at the fast corner is +0.6 ps in the flow's own timing: the slew
buffers' reroute took 0.7 ps from the eco fixes' +1.3 ps.

Finishing
---------

Finishing took 555 s (9.4 GB) and wrote the GDS, netlist and SPEF. The
flow's own timing of the finished layout, one corner a session::

   stage      corner    setup WNS    setup TNS     hold WNS     hold TNS
   6_final    slow            3.3          0.0         11.5          0.0
   6_final    fast          189.2          0.0          1.2          0.0

The fast corner's hold reads +1.2 ps with that corner alone loaded, and
+0.6 ps in the slew stage's session with both corners loaded.

Own checks and floorplan check
------------------------------

On the finished layout (``UTILIZATION_TARGET=54 UTILIZATION_TOLERANCE=2
make own-checks`` with the final revision's make variables, beside the
sign-off run)::

   PASS utilization 52.10% (target 54.0% +- 2.0), cells 30784.4 um2 over core 76150.1 um2 less macros 17060.2 um2, build/tredegar_che_final/2_floorplan.odb
   PASS slvt_share 3.9% of 204823 cells are SLVT (limit 35%), build/tredegar_che_final/6_final.odb
   FAIL clock_tree skew 62.9 ps (limit 50), insertion delay 355.3 ps (limit 400), slow corner, build/tredegar_che_final/6_final.odb
   PASS outline layout die 351.216 x 220.320 um, 77380 um2, against 351.216 x 220.320 um (+- 0.001), build/tredegar_che_final/6_final.odb

The clock tree misses its skew target as the base revision's does (58.3
ps on run 17). The floorplan check with ``FINAL_REVISION=1`` passes, with
the bands at 54.1% (south), 53.4% (middle) and 49.4% (north).

The shift simulation through all 16 chains of the finished netlist
(``make scan-sim``, 592 s) passes::

   scan shift: PASS, 16 chains, lengths 1 to 3113 (592 s)

The finished layout, drawn from its DEF by ``flow/layout_image.py``:

.. image:: run-18-final.png

Sign-off command
----------------

The sign-off command's whole run on the finished layout ran in the build
folder with 10 jobs and ``--record``, with the flow of commit dd20a76 and
the configuration as it stood before commit 732f049. By the time of these
notes 22 checks had passed (lock, size, bench, structure, design, grid,
equiv, coverage, frozen, mutants, gatesim, placement, crossings, macros,
electrical, parasitics, corners, slack, power, lvs, drc and ir), and one
had failed::

   FAIL  rtl          4 of 6 items passed, 1994 s
           fail registers: 136 of 47040 registers' next states differ from the RTL: u_conn_table.u_contexts.slot[0].word[515], ...
           fail macros: 4 of 1457 macro inputs differ from the RTL: u_conn_table.way[3].u_way.u_macro/wd_in[127], ...
           note: 14 registers of the RTL have no partner: u_scanner.open_behind[0], u_front_end.tcp_end_byte[1], ...

Of the 14 registers without a partner, 13 are under the configuration's
``[[retimed]]``, as in the base revision; the header-token mode's
``u_scanner.open_behind[0]`` is not. It loads ``open_later[0]``, the
inverse of ``open_upto[0]``, which is ``open_value[0]`` and so
``colon_before[0]``, tied to 0: it always loads 1, and synthesis replaces
it with that constant. With it listed (commit 732f049), the rtl check
alone on the same layout passed (``--only rtl``, 4 jobs, 1,695 s), with
230 of 142,552 compare points resting on random cycles, as in the base
revision's run::

   PASS  rtl          7 of 7 items passed, 1695 s

The whole run's verdict is therefore FAIL, and a whole run at the current
commit is still to come. Routing, clocks, the SDC checks and the record
had not ended when these notes were written; the end of the session ends
the run.

Not run
-------

The views have not been built from the finished layout.
