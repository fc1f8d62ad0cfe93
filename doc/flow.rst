Tredegar-CHE flow
=================

The flow is the project's own Tcl for OpenROAD, one script a stage in
``flow/``, driven by the Makefile. The project's own checks are in
``scripts/``. The sign-off is the ``signoff`` command, which reads
``signoff/tredegar_che.toml`` for the base revision and
``signoff/tredegar_che_final.toml`` for the final revision.

Tools
-----

Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts
(``$FLOW_HOME``), and the ``signoff`` command. The routing stages run with
jemalloc (Debian's ``libjemalloc2``) where it is installed, so that the
router hands back the memory of each batch of workers. The slew-buffer stage
and the eco stage run without it, since tries of each crashed under it in
the database's wire and via code (design review, DR-40, and the records of
runs 18 and 20).

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - does
   * - ``make test``
     - ``signoff run signoff/tredegar_che.toml --only lock,design,bench,coverage,mutants``
   * - ``make ci``
     - the test command of CI (``.ci/run``): the final revision's source
       copy, then ``make test``, ``make test-final``, ``make xprop``,
       ``make xprop-final`` and the flow through global placement side by
       side, then ``signoff run --early`` on that database and the floorplan
       check
   * - ``make test-final``, ``make xprop-final``
     - the same function checks and four-state simulation on the final
       revision's source copy (``make final-source``); on the sources of
       commit 9fe6dd7 the function checks took 13.8 minutes at 3 jobs and
       the four-state simulation 3 seconds
   * - ``make place``
     - the flow through detailed placement into ``build/tredegar_che``
   * - ``make check-floorplan``
     - the floorplan check on the placed database
   * - ``make xprop``
     - four-state Icarus simulation from reset: no control output unknown
   * - ``make scan``, ``make scan-sim``
     - scan stitching on the placed database, and the shift simulation
       through every chain of the final netlist (13 minutes on run 17)
   * - ``make cts``, ``make global-route``, ``make route``, ``make eco``,
       ``make vt-swap``, ``make slew-reroute``, ``make clock-slew``,
       ``make final``
     - the clock tree with its clock gate split and scan reorder, global
       route with its repair, the router, the repair of the routed database
       with a full reroute (each net that the repair makes timed with the
       capacitance of a wire of its pins' half-perimeter, since it has no
       extracted parasitics), threshold swaps for the last setup misses, a
       buffer on the route of each net left near the slew limit (the split
       of long nets on setup misses is off), delay cells ahead of the
       capturing registers of setup misses and of the clock buffer of an
       SRAM whose inputs miss setup, drive steps up on each clock buffer
       whose register clock pins come within
       5% of the sign-off's 60 ps clock-slew limit at the typical corner
       (with slower flavours on the hold paths that this costs), and the
       final database with its GDS, netlist and SPEF
   * - ``make eco-fix``
     - the final revision's stage between the eco stage and the threshold
       swaps: the cells on the hold paths of each endpoint below 2 ps of
       hold at the fast corner swapped to a slower threshold flavour, delay
       buffers ahead of each endpoint that the swaps leave short, and
       the eco stage's router violations routed again around a blockage on
       their layer, with every other wire kept (design review, DR-41)
   * - ``make test-flow``
     - the flow scripts' own tests in tclsh: the eco fixes stage's count of
       router violations, on report excerpts (part of ``make ci``)
   * - ``make own-checks``
     - utilization, SLVT share, clock tree and outline on the finished
       database (see Own checks)
   * - ``make views``
     - the hand-off views of one finished database in ``$BUILD/views``: GDS,
       LEF abstract, netlist, a SPEF and a Liberty model for each of the
       slow, typical and fast corners, and the SDC of each mode (Tredegar-CHE
       integration, Views); 22 minutes at 4 threads on run 17, up to 8.5 GB
   * - ``make handoff``
     - the views of both revisions, each from its own finished database
   * - ``make signoff``
     - every stage from an empty build folder to GDS, then the sign-off
       command, the own checks, the shift simulation and the four-state
       simulation, and then the same for the final revision
       (``make signoff-final``)
   * - ``make final-source``
     - the final revision's sources: a copy of ``rtl/``, ``tb/``,
       ``model/``, ``tests/``, ``sim/`` and ``design.json`` in
       ``build/final_src`` with ``eco/header_token.patch`` applied; the flow
       builds it with ``BUILD=build/tredegar_che_final
       DESIGN_JSON=build/final_src/design.json``
   * - ``make unit-count``
     - cells by unit, from a synthesis that maps the units apart
   * - ``python3 tests/cases/gen_cases.py``
     - regenerates the bench's case files from the reference model

Stage times on run 17, the base revision, at its pinned thread counts:

=================  =========  ===========  ==========
stage              threads    time         peak
=================  =========  ===========  ==========
clock tree         8          22 min       6.7 GB
global route       8          43 min       9.0 GB
router             12         52 min       30.6 GB
eco stage          12         57 min       35.8 GB
threshold swaps    12         4 min        6.0 GB
slew buffers       12         28 min       40.9 GB
finishing          12         12 min       9.0 GB
sign-off command   8 jobs     2 h 6 min    31.8 GB
=================  =========  ===========  ==========

The sign-off command's figures are those of its whole run on the finished
layout at commit 2316550, alone on the machine, with the peak read from a
per-minute log of the machine's memory. On the final revision (run 18) the
eco stage, run without jemalloc, took 89 min and 44.1 GB, the eco fixes 18
min and 41.8 GB, the slew buffers 27 min and 43.3 GB (with the pin listed
in ``flow/final_no_access_pins.txt``, on the first try) and finishing 9
min and 9.4 GB.

At the commit of these notes the threshold-swap and slew-buffer scripts
differ from those that built run 17: the swap procedures moved to
``flow/vt_procs.tcl``, and the slew stage gained its retry and its setup
swaps. A rebuild of the base revision would run those two stages and
finishing again. The moved procedures gave threshold-swap databases with
the same MD5 checksums as before on both revisions (the base's from run
17's eco database, in a scratch folder at 12 threads, 24 cells swapped).
The slew stage's new steps act only on a DRT-1231 stop or a setup miss,
and run 17's slew stage had neither; the base's slew stage and finishing
have not been run again at this commit.

For run 20 the global-route stage gained its useful skew at the capturing
registers of the misses left by its setup repair (``flow/useful_skew.tcl``),
the eco fixes their retry and their delay buffers, and the slew-buffer
stage its useful skew, its launch-register swaps and the delay cells ahead
of an SRAM's clock buffer. Run 20's base was built with those stages and
signed off; it has no eco-fix stage, and in its slew stage no SRAM input
missed setup, so it got no delay cell there. The slew-buffer stage's buffer on each long
net of the worst paths of setup misses is switched off (its count is 0),
since on run 20's final revision it took the routed setup from -92.8 to
-296.4 ps. Run 20's base split no such net (its slew report), so the
change alters none of the choices of its slew stage; that stage has not
been run again at this commit.

The machine has 48 GB, so the router, the eco stage, the eco fixes, the
slew-buffer stage and the clock buffers' sizing (23 min and 40.9 GB on run
19's base revision) each run alone, and none of them beside the sign-off
command.

Settings
--------

``BUILD`` selects the build folder. The stages repeat exactly only at a fixed
thread count: ``THREADS`` (default 8) serves the stages up to global route
and the sign-off command, ``ROUTE_THREADS`` (default 12) the router, the eco
stage, the threshold swaps, the slew buffers, the clock buffers' sizing and
finishing.

``VT_INPUT=5_3_fix.odb`` starts the threshold swaps from ``make eco-fix``;
the final revision's make calls set it, and the base revision's threshold
swaps start from the eco stage's database. ``FINISH_INPUT=5_2_route.odb``
finishes from the routed database and leaves
the eco stage out, ``FINISH_INPUT=5_3_eco.odb`` leaves out the threshold
swaps, ``FINISH_INPUT=5_4_vt.odb`` the slew buffers, and
``FINISH_INPUT=5_5_slew.odb`` the clock buffers' sizing. ``DROUTE_END_ITER``
(default 20) caps the router's iterations, ``GRT_ALLOW_CONGESTION=1`` lets
global routing go on past overflow (the final revision's setting), and
``GRT_HOLD_REPAIR=0`` leaves hold repair at global route out.

The eco fixes and the slew-buffer stage run under ``flow/route_retry.sh``:
where the router stops with DRT-1231 (a pin with no access point), the stage
runs again with that pin's net routed again too, at most four tries (design
review, DR-42). ``NO_ACCESS_FILE`` names pins whose nets both stages route
again from the first try; the final revision's make calls give
``flow/final_no_access_pins.txt``.
Each try's log is kept beside the stage's log. The slew-buffer
stage mends a setup miss that its reroute leaves by threshold swaps, of
gates and then of capturing flip-flops (DR-43).

Each stage writes a stamp: the checksums of its input database, its scripts
and its constraints. A stage runs again only when that content changes, so a
build folder that a session hands back, or one restored on a new checkout,
resumes where it stopped, and a folder whose stamps all equal those of a
commit holds what that commit builds.

Own checks
----------

These measure the targets that the sign-off command does not. Each check is
seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - passes on
     - seen to fail on
   * - floorplan (``scripts/check_floorplan.tcl``)
     - run 11's placed database
     - run 4's global placement before it was legalized, with 502 cells in
       macro keep-outs
   * - four-state simulation (``make xprop``)
     - commit 9275e33
     - the RTL before tlast was gated, and a copy with the ingress reset
       removed
   * - scan shift simulation
     - all 16 chains of run 13's final netlist (617 s), of run 9's netlist
       once its second driver on ``scan_out[0]`` was removed, of run 10's
       reordered tree, and of run 17's final netlist (795 s)
     - a chain list with a wrong length, two swapped chain links, and run
       9's netlist with the second driver
   * - utilization
     - run 8, 50.01%
     - the placed database, whose repair cells give 50.94%
   * - SLVT share
     - run 8, 0.1%
     - a database with half its cells swapped to SLVT
   * - outline (the frozen outline)
     - run 15's placement, die 351.216 x 220.320 um
     - run 13's final layout, die 362.880 x 227.610 um
   * - clock tree (skew and insertion)
     - not yet; on run 17's layout it fails, skew 58.3 ps (run 15: 126.9 ps)
     - a build with no SPEF
   * - eco fixes' count of router violations
       (``tests/flow/router_violations_test.tcl``)
     - run 18's report with two spacing violations against the blockage
       alone, 73 nm from the SRAM (left out), and an empty report
     - run 18's reports with a spacing violation to the SRAM, a via shorted
       to the blockage and another net's via shorted to it; made-up
       reports with a violation within 25 nm of the SRAM, a second net, a
       cell, and an unread line
   * - slew stage's retry (``flow/route_retry.sh``)
     - a stand-in command that stops with DRT-1231 once
     - the stand-in stopping with DRT-1231 on the same pin again, and with
       another error
