Run 21: the final revision again from an empty build folder, to the tree
========================================================================

Run 21 lays out the final revision of the RTL frozen at commit 9b5b88e again,
from an empty build folder in a clean clone of commit 81e7ec4, because the
machine that held run 20's databases was replaced and none of them was left.
It ran alone on the machine: ``make final-source``, then the final
revision's make call of the Makefile (``FINAL_MAKE``: ``GRT_ALLOW_CONGESTION=1
VT_INPUT=5_3_fix.odb NO_ACCESS_FILE=flow/final_no_access_pins.txt``) with
``THREADS=8 ROUTE_THREADS=12 global-route``. The base's synthesis and
floorplan were made in the same clone, for the frozen check's reference.

The run reached the global-route stage and ended there with the session,
inside that stage's detailed placement, before it wrote its database. The
machine was replaced again before the next session, so its build folder,
logs and placement picture are gone; the figures below are those read from
its logs and reports while it ran.

Figures
-------

===================================  ==============  ==============
figure                               run 20          run 21
===================================  ==============  ==============
commit of the scripts                92788c0         81e7ec4
cells after synthesis                189,073         189,073
utilization at the floorplan         53.0%           53.0% (31,301.1 um2)
setup WNS, placed (ideal)            -14.5 ps        -16.3 ps
setup TNS, placed                                    -38.3 ps
placement's congestion route         no overflow     no overflow, 41.56%
tree stage setup WNS, slow                           -101.0 ps
tree stage setup TNS, slow                           -19.8 ns
tree stage hold WNS, fast                            +0.3 ps
tree stage time, memory                              1,360.7 s, 7.0 GB
===================================  ==============  ==============

Synthesis took 3 minutes and gave the same cell count as run 20's final
revision. Placement took 36 minutes, 28 of them in the congestion-driven
global route; its four failing endpoints after detailed placement are in the
responder. Threshold classes after placement: 99.3% LVT, 0.3% RVT, 0.4% SLVT
of the cells.

After the tree stage's repair the ten worst endpoints are all segment store
A's write data (``u_scanner.u_store.u_store0.u_macro``, ``wd_in``), at
-101.0 to -84.7 ps, in the stage's placement-estimated parasitics. The worst
starts at ``u_egress.egress_room`` (clock arrival 360 ps), runs through
about 560 ps of logic, and ends behind a BUFx12f (``place30259``) driving
64.6 fF with 289.4 ps of wire delay and a 655 ps slew at ``wd_in[165]``.
Store A's clock pin has its clock at 310 ps, 50 ps before the launching
register's. The global-route stage repairs setup again on the routed estimates
(run 20's final revision: -43.1 ps after it, with store A's write data not
among its worst paths), so the run went on to global route.

Trials on run 21's databases
----------------------------

Two flow changes were tried on run 21's databases while it ran, in scratch
sessions that wrote nothing into its build folder:

* The eco stage's wire estimates for the nets that its repairs make (commit
  23b8bf8). On run 21's global placement, with the parasitics of its
  placement estimate written as SPEF and five BUFx3 put at the drivers of
  its longest nets, the nets that the buffers make got a load of their
  half-perimeter at 0.173 fF/um: the arrivals at their loads came 60 to 110
  ps later than with pin loads alone (``wd_in[157]``: -85.9 ps before, -144.7
  ps with the estimates). This is the cause of run 20's -104.4 ps after its
  eco stage's reroute: the repair sized a BUFx3 on a 306 um net for its pins
  alone.
* The frozen check against the base's floorplan database (commit b863d5b).
  The sign-off command's frozen check, with a scratch limits file that
  starts from ``build/tredegar_che/2_floorplan.odb``, on run 21's final
  placement against that base floorplan: 3 of 3 items passed (pins, their
  order, outline).

Not run
-------

Global route's end, the router, the eco stage and all later stages, the
sign-off command's run, the own checks, the shift and four-state
simulations on a layout, and the views. Run 22 starts the same scripts over
from an empty build folder.
