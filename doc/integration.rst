Tredegar-CHE integration
========================

Tredegar-CHE is delivered as one flat hard block of 351.216 x 220.320 um in
ASAP7, with 1,090 signal pins on its four edges, supply pins on M7, and 9 SRAM
macros inside. It routes signals on M2 to M7 and leaves M8 and above to the
chip. Its own clock trees, scan chains and power grid are built in, so the
chip brings two clocks, two resets, the test controls and the supplies to its
pins. The outline and pins are those of the frozen outline (run 15). The
timing, power and scan figures are those of the base revision's finished
layout of run 20, which holds the RTL frozen at commit 9b5b88e
(Tredegar-CHE specification, RTL freeze): the sign-off command's whole run
on it at commit 298af88 (SIGNOFF PASS, 27 checks passed), and the project's own checks. The
function of every port is given in the Tredegar-CHE interface document.

Views
-----

``make views BUILD=folder`` writes the hand-off views of a finished database
into the ``views`` folder of that build folder. Each revision is built in a
folder of its own and has its own views; ``make handoff`` builds both. The
base revision's views were built from run 20's finished layout (``make
views`` at commit 298af88, 1,114 s). No layout of the final revision's
current RTL has finished, and its views have not been built.

=============================  ================================================
view                           content
=============================  ================================================
``tredegar_che.gds``           layout, with the kit's cell layouts merged in
                               and the SRAMs as empty cells
``tredegar_che.lef``           abstract, with pins, supply straps and
                               obstructions on every layer that the block uses
``tredegar_che.v``             netlist, without taps and fillers
``tredegar_che_CORNER.spef``   parasitics, for the corners slow, typical and
                               fast
``tredegar_che_CORNER.lib``    timing model of the ``func`` mode, for each
                               corner
``tredegar_che_MODE.sdc``      constraints of the ``func`` and ``shift`` modes
=============================  ================================================

The sign-off times three corners, and takes power, IR drop and clock slew at
the typical one, so every corner view exists for typical too.

=========  ==============  ========  ============  ===========================
corner     cell library    supply    temperature   used for
=========  ==============  ========  ============  ===========================
slow       SS              0.63 V    100 C         setup
typical    TT              0.70 V    25 C          power, IR drop, clock slew
fast       FF              0.77 V    0 C           hold
=========  ==============  ========  ============  ===========================

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
parasitics.

Pins
----

Pins lie on the die edge, on routing tracks, and alternate between the two pin
layers of their edge (M4 and M6 on the west and east edges, M5 and M7 on the
north and south edges). Positions are those of the frozen outline (run 15),
in um from the lower left corner of the die. The outline and the pins are
frozen with the RTL, and the final revision keeps them (Tredegar-CHE
specification, Floorplan).
Every data and scan port is timed against ``clk``, except ``scan_in[15]``
and ``scan_out[15]``, which are timed against ``tb_clk``.

==========================================================================  ===  ====  =====  ==================
ports                                                                       dir  bits  edge   span (um)
==========================================================================  ===  ====  =====  ==================
``ing_tdata``, ``ing_tkeep``, ``ing_tuser``, ``ing_tlast``, ``ing_tvalid``  in   298   west   y 2.08 to 51.47
``ing_tready``                                                              out  1     west   y 51.61
``egr_tdata``, ``egr_tkeep``, ``egr_tuser``, ``egr_tlast``, ``egr_tvalid``  out  306   east   y 2.08 to 85.46
``egr_tready``                                                              in   1     east   y 85.74
``inj_tdata``, ``inj_tkeep``, ``inj_tuser``, ``inj_tlast``, ``inj_tvalid``  out  298   east   y 134.56 to 217.94
``inj_tready``                                                              in   1     east   y 218.22
``alr_valid``, ``alr_hit``, ``alr_tag``                                     out  10    north  x 25.40 to 29.39
``alq_valid``, ``alq_tag``, ``alq_source``                                  in   137   north  x 54.73 to 72.11
``tb_clk``                                                                  in   1     south  x 163.60
``tb_rst_n``                                                                in   1     south  x 166.10
``rst_n``                                                                   in   1     south  x 168.59
``scan_en``                                                                 in   1     south  x 171.09
``test_mode``                                                               in   1     south  x 173.58
``clk``                                                                     in   1     south  x 175.60
``scan_in``                                                                 in   16    south  x 177.56 to 182.42
``scan_out``                                                                out  16    south  x 182.75 to 187.60
==========================================================================  ===  ====  =====  ==================

Port budgets
~~~~~~~~~~~~

The budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. In the SDC views that reference is a
register clock pin near the mean (``-reference_pin``). The timing models count
their arcs from the clock pin instead, with the tree's latency included. At
run 20 the sign-off command gave a clock latency of 301.8 ps at the slow
corner (its reference pin), and the project's clock tree check a mean of
326.3 ps over the registers. Each input is taken to be driven by a ``BUFx2_ASAP7_75t_R``, and each
output to drive 10 fF.

In the ``func`` mode:

==========================================  ================  ==================
ports                                       input delay (ps)  output delay (ps)
==========================================  ================  ==================
``ing_*``, ``egr_*``                        0 to 450          0 to 450
``inj_*``                                   0 to 400          0 to 400
``alq_*``                                   0 to 650
``alr_*``                                                     0 to 650
``scan_in``, ``scan_out`` (idle)            0 to 500          0 to 500
==========================================  ================  ==================

In the ``shift`` mode every input and output has 0 to 2,000 ps against its
clock, and ``scan_en`` has that budget against both clocks.

Clocks and resets
-----------------

========  ==========  ===============  =========================================
clock     ``func``    ``shift``        use
========  ==========  ===============  =========================================
clk       1.0 GHz     100 MHz          every register but the timebase toggle
tb_clk    100 MHz     100 MHz          the tick toggle and its reset
                                       synchronizer
========  ==========  ===============  =========================================

The two clocks are asynchronous to each other, and the block carries its
only crossing (the epoch tick) through its own synchronizer. Clock
uncertainty is 30 ps for setup and 10 ps for hold on both. The clock tree of
``clk`` has a skew of 81.3 ps and an insertion delay of 370.6 ps at the slow
corner over its 46,282 register and 9 SRAM clock pins (run 20's base, the
project's clock tree check), against the specification's 50 and 400 ps. Of
those pins, 46,216 arrive within 303.5 to 351.9 ps; the spread beyond that is
one register behind a clock buffer sized up for its clock slew (289.4 ps),
71 registers of three leaf buffers (364.8 to 369.5 ps) and three registers
behind a useful-skew delay cell (370.6 ps).

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock. Their paths in the block are bound
to one ``clk`` period (1,000 ps) in the ``func`` mode and to 5,000 ps in the
``shift`` mode, with no hold check.

==============  ===================  ==========================================
reset           minimum length       end of reset
==============  ===================  ==========================================
``rst_n``       4 cycles of clk      two rising edges of ``clk`` after release
``tb_rst_n``    3 cycles of tb_clk   two rising edges of ``tb_clk`` after
                                     release
==============  ===================  ==========================================

After the core reset ends, the block clears its tables for at most 2,100
cycles, and holds ``ing_tready`` low until then. Both resets may be asserted
together, in any order. The Tredegar-CHE specification (Clocks and resets) and
the interface document (Resets) give the behaviour behind these figures.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains or
switches. Its supply pins are the M7 straps of its grid, 34 of each net,
0.288 um wide and running north to south from y 1.071 to 226.539 um. The
``VSS`` straps start at x 6.336 um and the ``VDD`` straps at x 6.848 um, each
net at a pitch of 10.8 um. The chip's grid connects to these straps from M8,
with vias wherever its straps cross them. The block has no shapes on M8 or
above.

=========  =============  ===========  ===========  =====================
layer      use            width (um)   pitch (um)   offset (um)
=========  =============  ===========  ===========  =====================
M1, M2     cell rails     0.018        0.27         on the row edges
M5         straps         0.216        10.8         2.7
M6         straps         0.288        10.8         2.7
M7         straps, pins   0.288        10.8         5.4
=========  =============  ===========  ===========  =====================

Offsets count from the core's lower left corner, which lies 1.08 um inside
the die. The rails are joined to M5 by via stacks, and the SRAMs' own M4
supply rows connect to the M5 straps that cross them. The M6 to M7 vias are
placed at a cut pitch of 0.078 um in both directions, because the kit's
default via arrays break the 45 nm cut spacing of the DRC deck.

The block's locked limits allow a static drop of 3% of the supply on each rail
(21 mV at 0.7 V). On run 20's base layout the sign-off command found 1.97%
(13.8 mV) on ``VDD`` and 2.19% (15.3 mV) on ``VSS`` inside the block, at
88.4 mW on the typical corner, with the supply taken as ideal along every M7
pin. That leaves 0.81% (5.7 mV) of the worse rail for the chip's grid, from
its bumps to the block's pins. Run 17 read 2.39% (16.7 mV) at 87.2 mW, and
run 13, in the earlier outline of 362.88 x 227.61 um, 1.47% (10.3 mV) at
88.9 mW. Because the figure takes the whole length of every M7 strap as fed, the
drop along a strap between the chip's M8 contacts is part of the chip's share.

Timing models
-------------

The Liberty models describe the ``func`` mode at each corner, with the block's
extracted parasitics, as one cell ``tredegar_che`` in a library named
``tredegar_che_CORNER``. Units are ps and fF. The arcs are setup and hold
checks of the inputs and clock-to-output delays of the outputs, all against the
rising edge of ``clk`` or ``tb_clk``, and the clock pins carry the tree's own
latency as clock tree path arcs. The source latency is set to 0, and the
constraints were read without their driving cells, so the chip's clock tree and
drivers are added by the chip's own timing.

The models have these limits:

* The SRAM macros have only a typical Liberty view, which is read at every
  corner and derated by 10% early and late instead of the 5% of the cells.
  Every figure that rests on an SRAM arc is an estimate, at the slow and fast
  corners most of all.
* The ``shift`` mode has no model, since ``scan_en`` and ``test_mode`` are held
  at 0. Scan timing at the chip level needs the netlist with the SDC and SPEF
  views.
* The models show only the port arcs. An internal miss does not show in
  them.

Constraints
-----------

The SDC views hold the block's ``func`` and ``shift`` constraints as OpenROAD
writes them after reading them on the final database, with all three corners
and their parasitics loaded. The sources are not handed off as they are,
because they budget the ports through a script of the sign-off tools,
which measures the mean clock arrival on the loaded layout. Read without that
script, or before the clock tree, the budgets count from the ideal clock edge.
The written file holds the result, one register clock pin as the reference of
each clock, and needs no script. The reference is chosen over the three
corners together, while the sign-off command chooses it at each corner on its
own, so at one corner it can be a different register of nearly the same
latency. Read back on the run 13 database, each written file gave the same
worst and total slack as its source at every corner, and the ``func`` slacks
were within 0.4 ps of the sign-off command's.

The written SDC has no comments and no ``set_units``. Its values are in ps and
fF, the units of the ASAP7 Liberty. Because the references are internal pins,
the SDC views apply to the block's netlist with its SPEF, and not to the
timing models.

Scan
----

Every register but the 12 flip-flops of the reset synchronizers, which have
an asynchronous reset, is a scan flip-flop with a QN output only (run 20), so
a chain inverts at every link. The chains were stitched by placement and
reordered along the clock tree, and they have no lockup latches.

=======  =========  ==================  =====================================
chains   clock      length (run 20)     contents
=======  =========  ==================  =====================================
0 to 14  clk        3,084 to 3,085      the 46,272 scan flip-flops in ``clk``
15       tb_clk     1                   the tick toggle
=======  =========  ==================  =====================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The shift simulation
passed on all 16 chains of run 20's base netlist (383 s).

===========================  ==========  ============================================
control                      ``func``    ``shift``
===========================  ==========  ============================================
``test_mode``                0           1, so that the reset pins drive the register
                                         resets and bypass the synchronizers
``scan_en``                  0           1 to shift, 0 to capture, timed against
                                         both clocks
``rst_n``, ``tb_rst_n``      resets      held steady while the chains shift
===========================  ==========  ============================================

The clock gates take ``scan_en`` as their test enable, so every register is
clocked in shift. No chain crosses between the two clocks, and the tester's
shift clocks are not taken to be in phase. Each of the two budgets of
``scan_en`` therefore applies only to the registers of its own clock.

Configuration
-------------

The block is configured in band, by configuration frames on the ingress stream
from the management path, and answers reads on the inject stream. It has no
configuration pins. The frame format and the registers are given in the
Tredegar-CHE interface document, section Configuration.

Known misses
------------

This section lists the state of run 20's finished base layout, which the
sign-off command judged in full at commit 298af88 (SIGNOFF PASS: 27 checks
passed).

=============  ===============================================================
item           state at run 20
=============  ===============================================================
clock tree     Skew 81.3 ps against the specification's 50 ps (see Clocks
               and resets). The sign-off command's clocks check, which holds
               the port registers to 50 ps of their mean (25.5 ps at the
               fast corner) and the clock slew to 60 ps (55.8 ps), passes.
hold           The fast corner keeps 2.4 ps, the typical 11.2 ps and the
               slow 16.4 ps. A chip that adds clock skew at the block's clock
               pin eats into these first.
final          No layout of the final revision's current RTL has
               finished: run 20's slew-buffer stage left -48.5 ps of setup
               at the slow corner, at three of segment store A's write-data
               inputs, and run 22 is routed, before its eco stage. The
               final revision's last finished layout, run 18's, holds the
               RTL before the repairs of commit 9b5b88e.
function       A 302 leads to the template's page, not back to the requested
               URL (design review, DR-20). A SYN flood at the line rate loses
               16% of its SYN-ACKs at ``SIPHASH_STAGES`` 4, counted as dropped
               responses (specification, Sizes and margins).
=============  ===============================================================

Setup at the slow corner keeps 5.0 ps, the IR drop is within its limit (see
Supplies and power grid), and drc, lvs and routing pass.
