Run 12: second full pass, stopped at global route
=================================================

Run 12 is ``make signoff THREADS=12 FINISH_INPUT=5_2_route.odb`` with
``DROUTE_END_ITER=1`` in a clean clone of commit 574e441, with a build folder
that began empty. It is the first pass of the frozen RTL. Detailed routing
was limited to its first iteration and the eco stage was left out, so that
the pass could reach the sign-off command within one working session. The
first attempt stopped in global routing with 12 overflowing edges. The stage
was run again from the clock-tree database at commit 1a909ac with
``GRT_ALLOW_CONGESTION=1``. Its repair had not finished 2 h 22 min after
global routing ended, and the stage was then stopped. No database past the
clock tree was kept, and the sign-off command did not run.

.. image:: run-12-place.png

Placement and clock tree
------------------------

Synthesis gave 202,179 cells (205,216 before flattening), and placement met
setup on every path (WNS 0.0 ps at the slow corner, 99.6% of cells LVT).
``alr_valid``, which missed by 10.9 ps in run 11, now starts from its own
reset synchronizer by the ``alr_*`` pins. Scan swapped 48,258 flip-flops
into 16 chains.

The tree stage took 25 minutes (8.0 GB). Every SRAM clock pin came within
27 ps of the register mean of 552.6 ps, and connection-table way 3, which run
11 clocked 84 ps late, was at 546.7 ps. Setup repair ended at -52.5 ps on 24
endpoints. Hold repair then found 6,072 failing endpoints and inserted 8,155
buffers, against 163 in run 11, and setup fell to -192.6 ps::

   [INFO RSZ-0046] Found 6072 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8155 hold buffers.

The worst paths are the allow-list query inputs. ``alq_source[9]`` passes
seven hold buffers on its way to ``u_allow_list.query_source[9]``, 3.7 um
from its pin. At the fast corner the path needs 76.5 ps. The port budget
counts from a reference register behind a clock gate, whose clock path
shares only the input buffer with the capture register's, so the 5% derate
acts on about 300 ps on each side (45 ps), and the capture leaf is 17 ps
after the mean. A BUFx2 adds 12 to 15 ps at the fast corner and 33 to 37 ps
at the slow one. The channel east of the allow-list column, where the query
registers lie, was 85% full, and legalization strung the chains out to about
230 um of wire. Removed on a copy of the database, the buffers give +140.4
ps of setup and -61.0 ps of hold. The ingress shows the same pattern, with
1,629 hold buffers and setup of -79.3 ps, against -9.1 ps without them.

The tree database holds 10,952 cells named ``hold*``, counted in tiles of
40 um. They lie mostly along the die's edges, by the port registers and the
SRAM inputs, with 1,336 in the south-west corner, 810 in the tile of the
query channel and 1,234 by the east pins. Where the 2,797 beyond the tree
stage's 8,155 come from was not traced.

Global route
------------

The first attempt stopped after 30 congestion iterations (31 minutes), with
11 of its 12 overflowing edges in one gcell at the north-west corner of
segment SRAM B, where its read data, the pipe stages 17 and 18 of the beat
pipe and its clock net meet::

   violation type: Vertical congestion
   comment: capacity:12 usage:23 overflow:11
   bbox = (302.1000, 47.3100) - (302.6700, 47.8800) on Layer -
   Total         11166616       4054604           36.31%             1 / 11 / 12

Timing at global-route parasitics was far worse than after the tree::

   stage          corner    setup WNS    setup TNS     hold WNS     hold TNS
   routed         slow        -1189.6   -1089318.4       -537.0     -34072.5
   routed         fast         -675.3     -94136.7       -501.5     -49657.7

A copy of the stage, run on the tree database, shows the cause. The clock
net ``clknet_2_0_0_u_beat_pipe.pipe[18].stage_clk`` joins seven beat pipe
registers and a load inverter within 113 x 13 um of the south edge, between
the connection-table strips, but its global route is 921 um long (684 um on
M7), so its sinks are clocked 394 ps late at the fast corner, with a slew of
1.18 ns. Every path that this branch captures misses hold by up to 501.5 ps,
and every path it launches misses setup. The channels of the table's south
band are where the hold buffers and the pair logic crowd, and the tree's
nets reach the registers there only from M4 and above.

=================================  ============  ============
figure                             run 11        run 12
=================================  ============  ============
cells after synthesis              202,559       202,179
placed setup WNS, slow (ps)        -10.9         0.0
tree setup after repair (ps)       -83.6         -192.6
hold buffers at the tree           163           8,155
global-route overflow              0             12
routed setup WNS before repair     -109.5        -1,189.6
routed hold WNS before repair      not read      -537.0
=================================  ============  ============

Trial: a half-density channel for the query registers
-----------------------------------------------------

The flow was run again from the floorplan to the tree on run 12's netlist,
with commit 657b631 and a soft blockage of 50% over the channel east of the
allow-list column, as the allow-list channel already has (12 threads, beside
other jobs). The floorplan check passed on its global placement (south
62.4%, middle 50.6%, north 48.4%) and placement met setup. After the tree,
hold repair found 6,517 failing endpoints but needed only 582 buffers::

   [INFO RSZ-0046] Found 6517 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 582 hold buffers.

=================================  ============  ============
after the tree stage               run 12        trial
=================================  ============  ============
hold buffers inserted              8,155         582
setup WNS, slow (ps)               -192.6        -54.2
setup TNS, slow (ns)               -6.63         -3.72
hold WNS, fast (ps)                +1.2          -9.3
=================================  ============  ============

Hold repair stopped with a scan input (``u_config_regs.tpl_row[3]``) at
-8.2 ps, and the worst setup paths end at clock-gate enables, in a scanner
record and behind ``egr_tready``. Global routing was not run on the trial.

Next pass
---------

The hold buffers at the port and SRAM registers are the first cause, since
they crowd the channels in which global routing then overflows. The channel of
the query registers now has a soft blockage of 50%. The reference register
that the port budgets count from needs a clock path that the port registers
share. The global-route stage now lists the clock nets whose route is over
three times the span of their pins (``grt_clock_detours.txt``). On run 12's
tree database it listed 45, the beat pipe's net among them (921.1 um for a
span of 125.9 um), and no pass should route in detail while any is listed.

Not run: global-route repair to its end, detailed routing, finishing, GDS,
the sign-off command and the own checks of the final database.
