# Tredegar-CHE

Tredegar-CHE is the HTTP redirect and cookie challenge engine of one 200 Gb/s
port of a DDoS scrubbing chip. It answers TCP connections from sources that are
not on its allow-list with its own SYN-ACK and HTTP 302, whose sequence number
and URL or cookie carry SipHash-2-4 tokens, and it admits a source's traffic
once the source has brought a valid token back. It is one flat ASAP7 block at
1.0 GHz with 9 SRAM macros, closed as a base revision and again as a final
revision that adds a header-token mode.

![finished layout of run 17: cells and fill in blue, the 9 SRAMs in red](runs/run-17-final.png)

The design is not signed off. Run 17, on the RTL and outline frozen at commit
8f28dff, is the first pass through every stage: tree with a leaf trim,
global route, router (no violation left), eco stage (repair on the extracted
parasitics, then a full reroute), threshold swaps and finishing. The whole
sign-off command judged its final layout (commit 60fbbf1, 2 h 42 min):
27 checks pass, slack, clocks, drc, lvs, routing and ir among them, and
electrical fails on one flip-flop input, 396.6 ps of slew against 320 on a
27 um net that the eco stage's reroute took over 183 um (SIGNOFF FAIL). The
flow's new slew-buffer stage put a buffer on that net's route, with setup
+7.2 ps at the slow corner and hold +2.0 ps at the fast one in the flow's
timing, and the sign-off command's electrical check, run alone on that
layout (commit a762449), passes 13 of 13 items. The whole sign-off command
has not yet run on it. The own clock tree check fails at 58.3 ps of skew
against 50.

The final revision adds the header-token mode as `eco/header_token.patch`,
which make applies to a copy of the frozen base. Its RTL passes the bench (12
runs), coverage and mutants. Its layout in the base's outline (run 18, built
from an empty folder) reached global route with no overflow and -17.2 ps of
setup after repair, and the router left one violation after 20 iterations
(82 min, 31.8 GB); the eco stage, which routes every net again, and the
later stages have not run on it.

## Targets and results

Base revision (run 17, its stages run on commits 1b52842 to 98ec515, see its record; the sign-off command's figures are from its run at commit 60fbbf1 on the layout before the slew buffers):

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +7.2 ps at SS (sign-off command; slack check 42 of 42); +7.2 ps in the flow's timing after the slew buffers | run 17 |
| hold at FF | met | +1.3 ps at FF, +10.0 ps at TT, +19.4 ps at SS (sign-off command); +2.0 ps at the fast corner in the flow's timing after the slew buffers | run 17 |
| verdict interval, minimum-size frames | 2 cycles at most | 2.0 cycles | bench workload, commit 8f28dff |
| ingress rate | 1 beat a cycle | 1.0 beat a cycle | bench workload, commit 8f28dff |
| query answer | 6 cycles | 6 cycles | bench workload, commit 8f28dff |
| size | 200,000 cells planned (the requirement's estimate: about 50,000) | 173,440 cells after synthesis, 193,055 placed with the tree, repair and scan cells | run 17 |
| utilization | 50% of core less macros | 49.95% (29,513.9 um2 of cells) | run 17 |
| aspect ratio | 1.6 | core 349.056 x 218.160 um (1.600), die 351.216 x 220.320 um (1.594, 77,380 um2) | run 17 |
| region density | 65% at the final revision's size | 62.6% worst (south band), on the global placement of the CI flow | commit ce84930 |
| routing layers | M1 to M7 | M2 to M7 signal; the router, the eco stage's reroute and the slew-buffer stage each left no violation; the sign-off's drc, lvs and routing checks pass on the layout before the slew buffers | run 17 |
| slew | 320 ps | electrical check 13 of 13 after the slew buffers (sign-off command, run alone); before them one load pin at 396.6 ps at SS | run 17 |
| clock tree | skew 50 ps, insertion 400 ps | skew 58.3 ps, insertion 339.2 ps (own check, 58.8 ps before the slew buffers); the sign-off's clocks check (port registers, clock slew) passes | run 17 |
| SLVT share | 35% of cells at most | 3.7% of 193,055 cells | run 17 |
| static IR drop | 3% per rail | 2.39% (16.7 mV) at 87.2 mW, supplies taken as ideal on the M7 pins (sign-off command) | run 17 |
| scan | 15 chains in `clk`, one in `tb_clk` | 46,148 flip-flops in 15 chains and one of 1; the shift simulation passed on all 16 chains of the final netlist | run 17 |

Final revision:

| target | limit | measured | run |
|---|---|---|---|
| added cells | about 4,000 | 11,044 (184,484 after synthesis) | commit e304dc8 |
| utilization | about 54% | 52.1% (30,784.4 um2 of cells); bands at 54.1%, 53.4% (middle, where the drop lands) and 49.4% | runs 16 and 18 |
| clock | 1.0 GHz | setup -17.2 ps and hold -2.4 ps after global route's repair, no overflow; the router left 1 violation after 20 iterations | run 18 |
| bench, coverage, mutants | pass | 12 runs pass (2.0, 1.0 and 6 cycles); 98.7% of lines, 97.4% of branches; mutants 27 of 30 and 19 of 20 | commit e304dc8 and its tests |
| pins, outline, macros | those of the base | the same scripts place them; the frozen check needs the base's final database | not run |

Open items stand in `signoff/pending`, in the run table (`runs/runs.rst`) and
in the design review. The main ones:

* Sign-off: the whole sign-off command failed run 17's layout on one pin's
  slew; with the slew buffers the electrical check passes alone, and the
  whole command has not yet run on that layout.
* Clock tree: skew 58.3 ps against the plan's 50 ps on run 17, from 126.9
  ps on run 15. The routed wires add about 15 ps to the tree stage's 43.3
  ps, and threshold swaps of early clock gates on the routed database
  reached 55.3 ps before setup failed (DR-39).
* Hold at the fast corner has 1.3 ps in hand at sign-off (2.0 ps in the
  flow's timing after the slew buffers).
* The final revision: eco stage, threshold swaps, slew buffers, finishing,
  frozen check, sign-off, views and release not run.
* The header-token mode costs 11,044 cells against the requirement's about
  4,000, because each byte of the request is compared with the configured
  name at every offset (specification, Header-token mode).
* A 302 leads to the template's page, not back to the requested URL (DR-20).

Weaknesses found by the tests, probes and reviews, and left in place: a SYN
flood at the line rate loses some SYN-ACKs, because 7 records would be
needed and 6 may take them (DR-30); no bench run fills the descriptor queue
to its derived depth of 19 (DR-31); a malformed frame whose IP length runs
past a long frame's end can stall the scanner; the allow-list loses a lookup
when queries exceed 3 in 8 cycles; frames of one beat are taken at one every
two cycles. Three mutants of the base's draw of 30 survive (a counter's bit
24 and an epoch shift of 18 or 19, which a short run cannot reach, and a
scrub rewind that the interface gives no bound to see), and one of the
control draw of 20 (the segment store's `beat_last` held at 1 in its flush
condition, which writes a row that the next beat writes whole). Scan
reordering roughly doubles the scan wire (run 12). The guards of the
threshold-swap stage (a change of function or outline, an added or removed
cell, a hold miss) and of the slew-buffer stage (a pin left over the limit,
a setup or hold miss, an unrouted net, a router violation) have not yet
been seen to stop a run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model and the case files it generates |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macros, pins, power grid, placement, scan stitching, clock tree, routing and finishing scripts, one a stage |
| `scripts/` | the project's own checks: floorplan, four-state simulation from reset, scan shift simulation, utilization, SLVT share, clock tree and outline |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the run table and the records of the runs |

## Use

The tools that the project needs are Yosys with its built-in slang front end,
OpenROAD, Verilator, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command, which is the
project's sign-off. The routing stages run with jemalloc (Debian's
`libjemalloc2`) where it is installed, so that the router hands back the
memory of each batch of workers.

| command | does |
|---|---|
| `make test` | `signoff run signoff/tredegar_che.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | the test command of CI (`.ci/run`): `make test`, `make xprop` and the flow through global placement side by side, then `signoff run --early` on that database and the floorplan check (17 minutes from a clean clone on 15 cores) |
| `make place` | the flow through detailed placement into `build/tredegar_che` |
| `make check-floorplan` | the floorplan check on the placed database |
| `make xprop` | four-state Icarus simulation from reset: no control output unknown |
| `make scan`, `make scan-sim` | scan stitching on the placed database, and the shift simulation through every chain of the final netlist (about 9 minutes) |
| `make cts`, `make route`, `make eco`, `make vt-swap`, `make slew-reroute`, `make final` | the clock tree with its clock gate split and scan reorder, routing, the repair of the routed database with a full reroute, threshold swaps for the last setup misses, a buffer on the route of each net left near the slew limit, and the final database with its GDS, netlist and SPEF |
| `make views` | the hand-off views of the finished database in `$BUILD/views`: GDS, LEF abstract, netlist, a SPEF and a Liberty model for each of the slow, typical and fast corners, and the SDC of each mode (integration notes), in 22 minutes at 4 threads on run 17's finished layout with up to 8.5 GB in the SDC sessions |
| `make signoff` | every stage from a clean build folder to GDS, then `signoff run signoff/tredegar_che.toml` in both modes and the own checks, and then the same for the final revision (`make signoff-final`); on run 15 the sign-off command alone took 2 h 14 min at 12 jobs and 23.9 GB; on run 17 global route took 43 min at 8 threads (9.0 GB), the router 52 min at 12 threads (30.6 GB), the eco stage 57 min (35.8 GB), the threshold swaps 5 min, and the sign-off command 2 h 42 min at 8 jobs |
| `make final-source` | the final revision's sources: a copy of `rtl/`, `tb/`, `model/`, `tests/`, `sim/` and `design.json` in `build/final_src` with `eco/header_token.patch` applied; the flow builds it with `BUILD=build/tredegar_che_final DESIGN_JSON=build/final_src/design.json` |
| `make unit-count` | cells by unit, from a synthesis that maps the units apart |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files from the reference model |

`BUILD` selects the build folder. The stages repeat exactly only at a fixed
thread count: `THREADS` (default 8) serves the stages up to global route and
the sign-off command, `ROUTE_THREADS` (default 12) the router, the eco stage, the threshold swaps,
the slew buffers and finishing.
`FINISH_INPUT=5_2_route.odb` finishes from the routed database and leaves the
eco stage out, `FINISH_INPUT=5_3_eco.odb` leaves out the threshold swaps, and
`FINISH_INPUT=5_4_vt.odb` the slew buffers. `DROUTE_END_ITER` (default 20) caps the router's iterations,
`GRT_ALLOW_CONGESTION=1` lets global routing go on past overflow, and
`GRT_HOLD_REPAIR=0` leaves hold repair at global route out. A pass that must
reach the sign-off command within a working session uses all four (run 13
ran with `DROUTE_END_ITER=1`), and then has no hold repair after the tree
stage.
Stages rerun only when the content of their inputs changes.

## Own checks

Each check is seen to fail once on a bad input.

| check | passes on | seen to fail on |
|---|---|---|
| floorplan (`scripts/check_floorplan.tcl`) | run 11's placed database | run 4's global placement before it was legalized, with 502 cells in macro keep-outs |
| four-state simulation (`make xprop`) | commit 9275e33 | the RTL before tlast was gated, and a copy with the ingress reset removed |
| scan shift simulation | all 16 chains of run 13's final netlist (617 s), and of run 9's netlist once its second driver on `scan_out[0]` was removed, and of run 10's reordered tree (8 to 9 minutes in Icarus) | a chain list with a wrong length, two swapped chain links, and run 9's netlist with the second driver |
| utilization | run 8, 50.01% | the placed database, whose repair cells give 50.94% |
| SLVT share | run 8, 0.1% | a database with half its cells swapped to SLVT |
| outline (the frozen outline) | run 15's placement, die 351.216 x 220.320 um | run 13's final layout, die 362.880 x 227.610 um |
| clock tree (skew and insertion) | not yet; on run 17's layout it fails, skew 58.3 ps (run 15: 126.9 ps) | a build with no SPEF |
