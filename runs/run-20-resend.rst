Run 20: both revisions with a request sent again answered for every source
==========================================================================

Run 20 lays out the RTL frozen at commit 9b5b88e, in which a segment with
payload whose ``seq`` lies 1 to 65,535 bytes behind the closed entry of an
allowed source is dropped and answered again instead of being admitted
(Tredegar-CHE interface, Payload of a live entry). Both revisions start
from an empty build folder in a clean clone of commit 92788c0, side by side
at the pinned 8 threads, as run 19 did: ``make global-route THREADS=8`` for
the base and the final revision's make call of the Makefile
(``FINAL_MAKE``) with ``global-route``.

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
change. Run 19 placed the same RTL there within 1 ps; synthesis maps the
whole flat netlist again on any change, and these paths came out 10 cells
longer. After the tree stage they are still the worst (-47.0 to -38.5 ps),
near run 19's worst there (-47.3 ps, into a connection-table SRAM), and the
rest of the misses are ports and the segment store's SRAM within 28.3 ps,
so the run went on to global route.

Not run
-------

At the end of this record the base revision was in its global route and the
final revision in its tree stage. The routers, eco stages, threshold swaps,
slew buffers, clock buffers' sizing, finishing, own checks, simulations and
sign-off runs are still to come on both revisions.
