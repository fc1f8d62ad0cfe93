Run 22: the final revision from an empty build folder, through the router
========================================================================

Run 22 lays out the final revision of the RTL frozen at commit 9b5b88e from
an empty build folder in a clean clone of commit b863d5b, alone on a machine
that again held none of the earlier databases. The make call is run 21's:
``make final-source``, then the final revision's make call of the Makefile
(``FINAL_MAKE``) with ``THREADS=8 ROUTE_THREADS=12``, first to
``global-route`` and then to ``route``. The base's synthesis and floorplan
were made in the same clone at 4 threads, for the frozen check's reference.
Commit b863d5b differs from run 21's 81e7ec4 only in the eco stage and the
final revision's sign-off target, so run 22 repeats run 21 up to global
route, and its figures there are run 21's to the tenth of a picosecond.

.. image:: run-22-place.png

The picture (``flow/layout_image.py`` on the placement's DEF) shows segment
store A as the small macro at the north edge, east of the allow-list
column, and segment store B at the south-east corner.

Synthesis to the tree
---------------------

===================================  ==============  ==============
figure                               run 21          run 22
===================================  ==============  ==============
cells after synthesis                189,073         189,073
utilization at the floorplan         53.0%           53.0%
setup WNS, placed (ideal)            -16.3 ps        -16.3 ps
setup TNS, placed                    -38.3 ps        -38.3 ps
threshold classes, placed (L/R/SL)   99.3/0.3/0.4%   99.3/0.3/0.4%
tree stage setup WNS, slow           -101.0 ps       -101.0 ps
tree stage setup TNS, slow           -19.8 ns        -19.8 ns
tree stage hold WNS, fast            +0.3 ps         +0.3 ps
tree stage time, memory              1,360.7 s,      2,074.0 s,
                                     7.0 GB          7.0 GB
===================================  ==============  ==============

After the tree stage the worst path runs from ``u_egress.egress_room``
(clock at 360.0 ps) through 21 cells to ``place30259``, a BUFx12f that
drives 64.6 fF, and 289.4 ps of unbuffered wire to segment store A's
``wd_in[165]`` (slew 655.0 ps), whose clock is at 310.0 ps.

Global route
------------

The global-route stage took 5,326.9 s and 9.8 GB. The global route left no
gcell over capacity::

   M2             1366925        759151           55.54%             0 /  0 /  0
   M3             2077993       1034733           49.79%             0 /  0 /  0
   M4             1618880        813732           50.27%             0 /  0 /  0
   M5             1973806        415793           21.07%             0 /  0 /  0
   M6             1538257        664837           43.22%             0 /  0 /  0
   M7             1745883        233580           13.38%             0 /  0 /  0
   Total         10321744       3921826           38.00%             0 /  0 /  0

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow          -86.7     -32341.5          4.6          0.0
   routed         fast          148.8          0.0        -18.3       -540.1
   grt            slow          -43.4       -193.0         14.0          0.0
   grt            fast          148.7          0.0         -1.6         -1.6

The electrical repair on the global routes put 628 buffers on 354 nets in
two rounds (1,404 s), among them store A's long write-data wires: in the stage's
database, ``wd_in[165]`` and ``wd_in[157]`` are driven by its long-wire
buffers ``wire56005`` and ``wire56082`` (BUFx16f, at x = 131.6 um, y =
158.2 to 163.1 um), and none of store A's inputs is among the ten worst
setup endpoints, whose tenth is at -0.5 ps. The setup
repair (493 s) inserted 116 buffers and resized 1,422 cells, 1,295 of them
to a faster threshold flavour; the useful-skew step put 2 delay cells ahead
of two responder address registers, and the hold repair inserted 666
buffers. The worst paths after the stage are the responder's digit words
from ``u_responder.finish_kind_1[0]`` (-43.4 to -20.8 ps, with
``digit_words[16]`` worst), the class that run 20's base had at this stage
and closed in its later stages. The only hold miss at the fast corner is one
ingress input, ``ing_tdata[29]`` into ``u_ingress.skid_data[29]``
(-1.6 ps), the skid registers that missed hold in run 20's final revision
too. 53 clock nets are routed over
three times their span (FLW-0103), the worst ``u_siphash`` queue entry
gates at 3.6 times.

Router
------

The router ran alone on the global-route database at 12 threads (7,501.2 s,
32.5 GB; iteration 0 took 57 minutes) and stopped after 17 iterations with
2 violations, both M3 spacing against connection-table way 2's top edge,
where runs 18 to 20 left theirs::

   violations by iteration: 48,666  8,140  4,136  748  233  106  20  11  11
                            3  3  3  3  2  2  2  2

   violation type: Metal Spacing
     srcs: inst:u_conn_table.way\[2\].u_way.u_macro net:net57143
     bbox = (241.1280, 85.1040) - (241.1460, 85.1170) on Layer M3

The antenna check after it found no net or pin violation. The routed
database, ``5_2_route.odb``, holds 2,273,060 um of wire and 2,729,879 vias.
The eco stage routes every net again, and the eco fixes route such places
again around a blockage.

Not run
-------

The eco stage with the wire estimates of commit 23b8bf8, the eco fixes,
threshold swaps, slew buffers, clock buffers' sizing and finishing, the
sign-off command's run, the own checks, the shift and four-state
simulations on the layout, and the views. The eco stage takes about 110
minutes and 45 GB alone, and did not fit before the session's end.
