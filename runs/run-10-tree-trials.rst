Run 10: clock tree trials on run 9's database, and the turned SRAMs
===================================================================

Run 10 is a set of trials of the clock tree stage on run 9's stitched database
(commit 9275e33, placement of run 8), each stopped after the setup repair or
run through hold repair, together with a pin access trial of the router. The
trials ran at 4 to 8 threads from scratch copies of ``flow/cts.tcl``.

Run 9's tree again
------------------

The stage as run 9 had it gives the same tree, with 303 clock gates as sinks
of a macro tree of their own, 5 to 6 levels deep, and the free registers on a
register tree of 7 to 8 levels::

   [INFO CTS-0098] Clock net "clk"         Sinks 303   Path depth 5 - 6
   [INFO CTS-0098] Clock net "clk_regs"    Sinks 2566  Path depth 7 - 8
   [INFO CTS-0098] Clock net "u_siphash.ring\[0\].u_stage.stage_clk"  Sinks 495  Path depth 2 - 3

A gate with several hundred registers sits about 255 ps into a tree of 550 ps,
so its enable, launched at the full latency, misses setup after repair by
63.0 ps (13 endpoints).

Clock gates split near their registers
--------------------------------------

``flow/clock_gates.tcl`` splits each gate with more than 48 registers into
copies, one for each group of its registers found by halving along the longer
side, placed at the group's middle. 201 gates became 1,400. Without a new
electrical repair, the enables then drive up to sixteen copies across a unit,
and the worst enable net had an 806 ps slew at the gate::

    12   75.4   18.2   27.4 1048.9 v place24615/Y (BUFx24_ASAP7_75t_SL)
               805.7  267.4 1316.3 v u_scanner.record[1].u_record.u_job_gate.u_icg_part14/ENA (ICGx1_ASAP7_75t_R)
                            -165.5   slack (VIOLATED)

With ``repair_design`` after the split, ahead of the tree, the same path
closes. The split tree has its gated and free registers at the same mean
latency at both corners (each corner in a session of its own)::

   fast  free  n  2328 mean 317.4  p5 306.8  p95 339.2
   fast  gated n 45944 mean 313.0  p5 301.0  p95 322.0
   slow  free  n  2328 mean 509.7  p5 495.6  p95 535.2
   slow  gated n 45944 mean 510.9  p5 491.0  p95 526.6

Hold
----

Before hold repair, on the split tree with no margin, 10,101 scan inputs,
2,268 data inputs and about 500 SRAM inputs failed hold at the fast corner.
A scan link from QN to the next SI has almost no delay, so a link between two
leaves fails on the 5% derate of the clock path that its two flip-flops do not
share, even with a median arrival difference of 1 ps:

===============================  =======  ===========
link                             links    below 0 ps
===============================  =======  ===========
same leaf net                    13,370   0
different leaves, same gate      5,536    29
different leaves, both free      754      45
two different gates              27,715   17,848
gated to free                    874      767
===============================  =======  ===========

``flow/scan_reorder.tcl`` relinks each chain by clock gate, then leaf net,
then place, keeping each chain's flip-flops, ends and length. On the tree of
run 9 it took the scan inputs below 0 ps from 9,611 to 502 and below 5 ps from
21,801 to 801, for twice the scan wire (147,269 um). The shift simulation
passes on the reordered netlist (9 minutes).

With the split tree, the repair of the enables and a hold margin of 5 ps (but
no reorder), the stage ends in 24 minutes (7.6 GB) with 23,342 hold buffers and
hold still failing, mostly on scan links between a gated and a free branch:

=============================  ==========  ==========  ==========
figure                         run 9       split       split, enables repaired
=============================  ==========  ==========  ==========
setup WNS after repair (ps)    -63.0       -165.5      -2.2
setup TNS after repair (ps)    -310.2      -3,575.3    -3.0
hold WNS before repair, fast   -94.4       -75.1       -75.1
hold buffers                   45,287      not run     23,342
hold WNS after repair, fast    -85.4       not run     -60.7
=============================  ==========  ==========  ==========

Scan chain 0
------------

Chain 0's shift failure in run 9 was a netlist fault, not a chain fault. One
tie net named ``scan_out[0]`` drove all sixteen ``scan_out`` ports and
``inj_tuser[3]`` to ``inj_tuser[6]`` before stitching. Stitching moved each
port to its own buffered net, but the tie net kept the port's name, so the
written netlist drove ``scan_out[0]`` from both. The stitching stage now
renames such a net, and the shift simulation of run 9's chains passes on all
16 (8 minutes), and still fails on a chain listed one flip-flop too long.

Turned SRAMs
------------

On a global-routed trial database, detailed routing stopped in pin access::

   [ERROR DRT-0073] No access point for u_conn_table.way[3].u_way.u_macro/rd_out[0] (fakeram_256x128).

Every one of the six turned SRAMs failed, whether its pins were on the M4
tracks or not, with the power wires removed, and with the M4 blockage removed
from the master. The same macros upright found an access point for all 2,833
pins in 3 seconds. The floorplan was changed so that every SRAM stands
upright (design review, DR-25). With the 1,061 nets of the turned macros
emptied, the router used 21.2 GB at 10% of its first iteration on
4 threads, after 6.5 minutes, and was stopped there.

Not checked in this run: routing of the new floorplan, and the reorder
together with the split gates.
