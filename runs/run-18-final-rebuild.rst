Run 18: the final revision from an empty build folder, to global route
======================================================================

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

=================================  ==============  ==============
figure                             run 16          run 18
=================================  ==============  ==============
utilization, core less macros      52.1%           52.1%
tree stage: setup WNS after repair -125.0 ps       -119.6 ps
tree stage: hold buffers           7,023           7,079
tree stage: delay cells (trim)     none            129
registers' clock, placement RC     not measured    325.8 to 365.7 ps
global route overflow              4 gcells        none
global route: setup WNS (slow)     -193.1 ps       -17.2 ps
global route: hold WNS (fast)      clean           -2.4 ps
=================================  ==============  ==============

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
up 141 drivers near the slew limit in six rounds.

Not run
-------

The eco stage, the threshold swaps, the slew buffers, finishing, the frozen
check and the sign-off command have not run on the final revision. The eco
stage takes about 36 GB and the slew-buffer stage about 41 GB, so neither
can share the machine with a sign-off run.
