# Tredegar-CHE

Tredegar-CHE is the HTTP redirect and cookie challenge engine of one 200 Gb/s
port of a DDoS scrubbing chip. It answers TCP connections from sources that are
not on its allow-list with its own SYN-ACK and HTTP 302, whose sequence number
and URL or cookie carry SipHash-2-4 tokens, and it admits a source's traffic
once the source has brought a valid token back. It is one flat ASAP7 block at
1.0 GHz with 9 SRAM macros, closed as a base revision and again as a final
revision that adds a header-token mode.

![placed layout, run 12](runs/run-12-place.png)

The design is not signed off, and no sign-off verdict exists yet. The RTL
passes its testbench, its mutation check and its coverage check, and is frozen
at commit aaa73d6. Two passes of `make signoff` from a clean build folder have
run on the full flow, and neither reached the sign-off command. Run 11 placed,
built the tree and routed globally, and its detailed routing did not fit the
machine's 47 GB until its workers were resized, after which its first
iteration alone took 1 h 28 min on 12 threads. Run 12, the first pass of the
frozen RTL, met setup at placement but needed 8,155 hold buffers after the
tree (run 11: 163), mostly at port and SRAM registers, and stopped at global
route. There 12 edges overflowed beside segment SRAM B, and one clock net of
the beat pipe, routed 921 um for a 113 um span, put setup at -1,189.6 ps and
hold at -537.0 ps before repair (run 12 record).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS 0.0 ps placed, -192.6 ps after the tree stage's repair, -1,189.6 ps at global-route parasitics before repair (slow corner) | run 12 |
| verdict interval, minimum-size frames | 2 cycles at most | 2.000 cycles | bench workload, commit 9275e33 |
| ingress rate | 1 beat a cycle | 1.000 beat a cycle | bench workload, commit 9275e33 |
| query answer | 6 cycles | 6 cycles | bench workload, commit 9275e33 |
| size | about 50,000 cells | 202,179 cells after synthesis | run 12 |
| utilization | 50% of core less macros | 50.0% | run 12 |
| aspect ratio | 1.6 | 1.600, core 360.72 x 225.45 um | run 12 |
| region density | 65% at the final revision's size | 62.5% worst (south band) | run 11 |
| routing layers | M1 to M7 | M2 to M7 signal; global routing left 12 overflowing edges | run 12 |
| SLVT share | 35% of cells at most | 0.1% (243 cells) after placement | run 12 |
| static IR drop | 3% per rail | not measured yet | |
| hold at FF | met | +1.2 ps after the tree stage with 8,155 hold buffers, -501.5 ps at global-route parasitics before repair | run 12 |
| scan | 15 chains in `clk`, one in `tb_clk` | 15 of 3,217 or 3,218 flip-flops and one of 1, reordered along the tree; the shift simulation passed on all 16 chains of run 9's netlist and of its reordered tree, and has not run on run 11's | run 10, run 11 |

Open items stand in `signoff/pending` and in the run table
(`runs/runs.rst`). The main ones:

* The RTL is frozen at commit aaa73d6 (specification, RTL freeze); later
  RTL changes need a reason from a report, a review or a failing test. The
  rtl check of sign-off passed on that commit's synthesized netlist (7 of 7
  items, 1,906 s; 269 of its 147,272 compare points rest on 20,000 random
  cycles, not on a proof).
* The cell count is four times the requirement, so the outline is not
  frozen. Trial syntheses of changed copies found no cut that keeps the
  function and brings the count under the size check's 150,000: flattening
  before mapping and an inverted beat pipe stage save about 16,000 cells, and
  about 148,000 needs new SRAM macros for the response records (DR-29). At
  this size detailed routing needs workers larger than the router's stock
  ones to fit the machine's memory, and its first iteration alone took
  1 h 28 min on 12 threads (run 11).
* Hold repair after the tree inserts 8,155 buffers (run 11: 163, a
  difference not yet traced), mostly by the port registers and the SRAM
  inputs. On the allow-list query inputs the port budget counts from a
  reference register whose clock path shares only the input buffer with the
  port registers', so the derate costs about 45 ps of hold. Strung out by
  legalization in a channel 85% full, their buffers take setup to -192.6 ps
  (run 12). With that channel held to half density in global placement, a
  trial to the tree needed 582 hold buffers and ended at -54.2 ps of setup
  and -9.3 ps of hold (run 12 record).
* Global routing overflows by 12 edges beside segment SRAM B, and a clock
  net of beat pipe stage 18, routed 921 um for a 113 um span, puts setup at
  -1,189.6 ps and hold at -537.0 ps before repair (run 12). The global-route
  stage goes on past overflow only with `GRT_ALLOW_CONGESTION=1`.
* A 302 leads to the template's page, not back to the requested URL, because
  no unit keeps the URL (DR-20 in the design review).
* Not yet run: detailed routing to its end, the routed repair, fill, GDS,
  extraction, IR drop, DRC, LVS, the full `signoff run`, and the own checks
  on a final database.

Weaknesses found by the tests and left in place: a malformed frame whose IP
length runs past a long frame's end can stall the scanner; the allow-list
loses a lookup when queries exceed 3 in 8 cycles and its queue overflows;
frames of one beat are taken at one every two cycles; four mutants of the
draw survive (a counter's bit 24 and an epoch shift of 18 or 19, which a
short run cannot reach, a label inversion that two passes cancel, and a scrub
rewind that the interface gives no bound to see), and so do two mutants of
the control draw. The scanner's `replay_killed` held at 0 matters only when
an entry is replaced in the cycle that a replayed segment passes, which the
reference model refuses as ambiguous, and the segment store's `beat_last`
held at 1 in its flush condition writes a row that the next beat writes
whole before anything reads it; no stimulus yet shows either at an output.
A third, the scanner's `freeze` inverted in its choice of head, is now
caught by the flood run, which sends a request right behind its handshake
ACK while the checks ahead wait for SipHash. In run 11 seven scan pins
lie under connection-table way 0 (DR-27, moved since). Scan reordering doubles
the scan wire to about 140 mm (run 12).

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
| `doc/` | the specification, the interface and the design review |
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
| `make cts`, `make route`, `make eco`, `make final` | the clock tree with its clock gate split and scan reorder, routing, the repair of the routed database, and the final database with GDS, netlist, SDC, LEF, SPEF and Liberty views |
| `make signoff` | every stage from a clean build folder to GDS, then `signoff run signoff/tredegar_che.toml` in both modes and the own checks; it has not yet run to its end |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files from the reference model |

`BUILD` and `THREADS` (default 8) select the build folder and the thread count.
`FINISH_INPUT=5_2_route.odb` finishes from the routed database and leaves the
eco stage out. `DROUTE_END_ITER` (default 20) caps the router's iterations,
and `GRT_ALLOW_CONGESTION=1` lets global routing go on past overflow. A pass
that must reach the sign-off command within a working session uses all three
(run 12 ran with `DROUTE_END_ITER=1`).
Stages rerun only when the content of their inputs changes.

## Own checks

Each check is seen to fail once on a bad input.

| check | passes on | seen to fail on |
|---|---|---|
| floorplan (`scripts/check_floorplan.tcl`) | run 11's placed database | run 4's global placement before it was legalized, with 502 cells in macro keep-outs |
| four-state simulation (`make xprop`) | commit 9275e33 | the RTL before tlast was gated, and a copy with the ingress reset removed |
| scan shift simulation | all 16 chains of run 9's netlist once its second driver on `scan_out[0]` was removed, and of run 10's reordered tree (8 to 9 minutes in Icarus) | a chain list with a wrong length, two swapped chain links, and run 9's netlist with the second driver |
| utilization | run 8, 50.01% | the placed database, whose repair cells give 50.94% |
| SLVT share | run 8, 0.1% | a database with half its cells swapped to SLVT |
| outline | run 8, die 362.88 x 227.61 um | a database with a widened die |
| clock tree (skew and insertion) | not yet, it needs the final SPEF | a build with no SPEF |
