# Tredegar-CHE

Tredegar-CHE is the HTTP redirect and cookie challenge engine of one 200 Gb/s
port of a DDoS scrubbing chip. It answers TCP connections from sources that are
not on its allow-list with its own SYN-ACK and HTTP 302, whose sequence number
and URL or cookie carry SipHash-2-4 tokens, and it admits a source's traffic
once the source has brought a valid token back. It is one flat ASAP7 block at
1.0 GHz with 9 SRAM macros, closed as a base revision and again as a final
revision that adds a header-token mode.

![finished base layout of run 19: cells and fill in blue, the 9 SRAMs in red](runs/run-19-final.png)

## Status

The design is not signed off. The RTL of both revisions changed at commits
56e16a7 to 9b5b88e, so that a request sent again to the closed entry of an
allowed source is answered with its 302 again instead of reaching the server,
and is frozen there (specification, RTL freeze). Run 20 lays both revisions
out from that RTL (runs/run-20-resend.rst).

* **RTL at the current commit.** Both revisions pass the bench (12 runs),
  coverage, mutants and the four-state simulation (`make test`,
  `make test-final`, `make xprop`, `make xprop-final`); CI runs all of
  them. At commit 92788c0 the base covers 98.6% of lines and 97.3% of
  branches and catches 27 of 30 and 18 of 20 mutants, and the final
  revision 98.7%, 97.6%, 27 of 30 and 18 of 20.
* **Base revision: run 19 signed off on the RTL before the change.** The
  sign-off command's whole run on run 19's layout after the clock buffers'
  sizing (`make clock-slew`) gave SIGNOFF PASS, 27 checks passed, at commit
  e6e061a. That layout holds the RTL of commit 274d6f2, so it is not the
  layout to be delivered. The clock tree's skew, 55.0 ps against 50 in the
  project's own check, is open in `signoff/pending`.
* **Final revision: run 19 routed on the RTL before the change.** Its
  global route ended with no overflow and -50.6 ps of setup at the slow
  corner, and the router left 2 spacing violations at one SRAM's edge.
  Run 20 replaces it.
* **Run 20, base revision: laid out.** Global route with the useful skew
  of commit 0b7a09e (-47.6 ps), router clean at iteration 5, eco stage
  (routed -68.0 ps, repaired -8.8 ps), threshold swaps (-24.5 ps at three
  of the responder's digit words), slew buffers with the useful skew and
  launch-register swaps of commit 89e8ff3 (+5.0 ps), and the clock buffers'
  sizing with drive steps to the need of commit 298af88 (no register clock
  pin over 60 ps at the typical corner). The finished layout reads setup
  +5.0 ps at the slow corner and hold +2.4 ps at the fast corner (flow's
  own timing, one corner a session). The sign-off command's run on it was
  started at commit 298af88 (12 jobs); 21 checks had passed and none had
  failed when this commit was made, and five had not ended (run record).
* **Run 20, final revision: not laid out.** Its eco stage left -104.4 ps at
  segment store A's write data, 67 ps of it the skew between the scanner
  registers that launch it (behind five trim cells) and the SRAM's clock,
  the rest three long nets whose drivers the eco repair timed without wire
  (EST-0027). The eco fixes now put delay buffers where the hold swaps
  leave an endpoint short (commit ddfa7dc: 6 at the ingress skid registers
  on this layout), and the slew stage delay cells ahead of an SRAM's clock
  buffer (2 for store A) and split buffers on long and detoured nets of
  setup misses; those stages had not run on it by the time of this status.
* **Release 1.0: not made.** `make signoff` from an empty build folder and
  the release runs (`signoff run --release`) have not run on either
  revision. At run 19's stage times that is about 14 hours of work, mostly
  stages that cannot share the machine's 48 GB.

## Targets and results

Base revision, run 19, on the RTL of commit 274d6f2 (sign-off command's
run on the finished layout at commit e6e061a unless the row says otherwise;
its verdict is SIGNOFF PASS):

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +6.0 ps at SS, +125.7 at TT, +162.1 at FF | run 19 |
| hold | met at every corner | +1.1 ps at FF, +7.6 at TT, +10.3 at SS | run 19 |
| verdict interval, minimum-size frames | 2 cycles at most | 2.0 cycles | bench workload, commit 274d6f2 |
| ingress rate | 1 beat a cycle | 1.0 beat a cycle | bench workload, commit 274d6f2 |
| query answer | 6 cycles | 6 cycles | bench workload, commit 274d6f2 |
| bench, coverage, mutants | pass | 12 runs pass; 98.6% of lines, 97.3% of branches; mutants 27 of 30 and 18 of 20 | `make test` at commit 274d6f2 |
| size | 200,000 cells planned (the requirement's estimate: about 50,000) | 176,399 after synthesis; 196,378 placed with tree, repair, scan and slew cells | run 19 |
| utilization | 50% of core less macros | 50.40% (own check) | run 19 |
| aspect ratio | 1.6 | core 349.056 x 218.160 um (1.600), die 351.216 x 220.320 um (1.594, 77,380 um2) | run 19 |
| routing | M2 to M7, no violation | routing, drc and lvs checks pass | run 19 |
| slew | 320 ps | worst 306.7 ps at SS | run 19 |
| clock tree | skew 50 ps, insertion 400 ps | **skew 55.0 ps**, insertion 334.0 ps (own check); port registers within 24.3 ps of their mean (sign-off clocks check) | run 19 |
| clock slew | 60 ps at TT | 49.9 ps, 0 of 46,133 register clock pins over (sign-off clocks check) | run 19 |
| SLVT share | 35% of cells at most | 3.8% (own check) | run 19 |
| static IR drop | 3% per rail | 1.78% VDD, 1.65% VSS (12.4 mV) at 87.0 mW, supplies ideal at the M7 pins | run 19 |
| scan | 15 chains in `clk`, one in `tb_clk` | 46,120 flip-flops in 15 chains and one of 1; shift simulation passes on all 16 chains | run 19 |

Final revision, run 18 (the RTL before the repairs):

| target | limit | measured | run |
|---|---|---|---|
| added cells | about 4,000 | 11,044 (184,484 after synthesis) | commit e304dc8 |
| utilization | about 54% | 52.1% (30,784.4 um2 of cells); bands at 54.1%, 53.4% (middle, where the drop lands) and 49.4% | run 18, floorplan check at commit 2316550 |
| clock | 1.0 GHz | setup +3.3 ps at SS; hold +1.2 ps at FF (flow's own timing, one corner a session) | run 18 |
| routing | no violation | no router violation; drc and lvs checks pass, the routing check had not ended | run 18 |
| clock tree | skew 50 ps, insertion 400 ps | **skew 62.9 ps**, insertion 355.3 ps (own check) | run 18 |
| SLVT share | 35% of cells at most | 3.9% of 204,823 cells (own check) | run 18 |
| scan | as the base | shift simulation passes on all 16 chains (lengths 1 to 3,113) | run 18 |
| bench, coverage, mutants | pass | 12 runs pass (2.0, 1.0 and 6 cycles); 98.7% of lines, 97.5% of branches; mutants 27 of 30 and 18 of 20 | `make test-final` at commit 274d6f2 |
| pins, outline, macros | those of the base | the floorplan check passes (pins, outline, macro orientation); outline 351.216 x 220.320 um (own check); the frozen check passes (pins, their order, outline) | run 18 |

## Open items

* Clock tree skew, 55.0 ps against 50 on run 19 (58.3 ps on run 17, from
  126.9 ps on run 15), and 62.9 ps on run 18. On run 17 the routed wires
  added about 15 ps to the tree stage's 43.3 ps, and threshold swaps of
  early clock gates reached 55.3 ps before setup failed (design review,
  DR-39).
* The final revision's layout of the current RTL (run 20) and its sign-off
  run, and its views; the base's sign-off run on run 20.
* The final revision's setup after the eco stage's reroute, -104.4 ps at
  segment store A's write data, about 340 um from the aligner that writes
  it, with store A clocked 67 ps ahead of the launching registers; the eco
  stage's repair times the nets that it makes on pin loads alone (run 20
  record, Final revision: eco stage).
* The slew stage's useful skew lets a capturing register's clock come up
  to 5 ps after the tree's latest register; on run 20's base it moved three
  of the responder's digit words by one cell (run 20 record, Base: slew
  buffers), and the own clock-tree check's skew on that layout has not
  been read.
* Base utilization, 50.85% on run 20's floorplan against the own check's
  50.0% within 0.5 points: the outline is frozen, and the RTL repairs since
  its sizing add 539 um2 of cells (`signoff/pending`).
* The release runs on both revisions.
* The header-token mode costs 11,044 cells against the requirement's about
  4,000, because each byte of the request is compared with the configured
  name at every offset (specification, Header-token mode).
* A 302 leads to the template's page, not back to the requested URL (DR-20).
* Hold at the fast corner has 1.1 ps in hand on run 19's base layout
  (2.0 ps on run 17), and had 1.2 ps in the flow's own timing on run 18's
  final revision.

Weaknesses found by the tests, probes and reviews, and left in place: a SYN
flood at the line rate loses 16% of its SYN-ACKs at `SIPHASH_STAGES` 4,
because the 6 response records that SYN-ACKs may take are each held about 24
cycles, so one SYN-ACK leaves every 4 cycles against a SYN every 3.36
(specification, Sizes and margins; DR-30); no bench run fills the descriptor queue
to its derived depth of 19 (DR-31); the allow-list loses a lookup when
queries exceed 3 in 8 cycles, and a renewal that meets another one still
waiting to be written (interface, Allow-list); a frame on the addresses and
ports of a request whose token allowed its source is admitted only once the
entry has closed, about 21 cycles after the request's last segment, which
can come after the 302 when that segment runs on past the token; an
unresolved frame of one beat is taken as from a source that is not allowed
(interface, Frame classification); frames of one beat are taken at one every
two cycles. Three mutants of the base's draw of 30 survive (a counter's bit
24 and an epoch shift of 18 or 19, which a short run cannot reach, and a
scrub rewind that the interface gives no bound to see), and two of the
control draw of 20 (the segment store's `beat_last` held at 1 in its flush
condition, which writes a row that the next beat writes whole, and the
scanner's `replay_killed` held at 0). The second survives because a check
that replaces an entry is parked while the replay unit or a record busy at
its ACK holds the handle, so `replay_killed` never rises. The reference model
does not know the window of a running check, so no case puts two allocations
in one full set within about 16 cycles. Scan
reordering roughly doubles the scan wire (run 12). On run 18 the
threshold-swap stage's hold guard stopped the chain on a hold miss that the
eco stage's reroute had left, the eco fixes' check on a setup loss of 0.9
ps, and the slew-buffer stage's check on a setup miss of 0.6 ps; their
other guards have not yet been seen to stop a run. The eco fixes leave out
of their count router violations against their own temporary blockage,
and the sign-off's sampled DRC may not read the one place where they did
so (DR-41). The eco fixes stage keeps its own copy of the swap check that
the threshold-swap and slew-buffer stages now share, so that its stamp
holds. The sign-off's DRC deck runs on a drawn sample of the die's
windows (166 of 828 on run 17); a second sample (`--seed 2`) passed too.

## Use

The project needs Yosys with its built-in slang front end, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command, which is
the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): the function checks of the sign-off command and the four-state simulation on both revisions, the flow through global placement, the early sign-off on that database and the floorplan check |
| `make test` | the sign-off command's function checks alone (`make test-final` for the final revision) |
| `make signoff` | both revisions from an empty build folder to GDS, with the sign-off command, the own checks and the shift simulation on each |
| `make handoff` | the hand-off views of both revisions (integration notes) |

The Tredegar-CHE flow document lists every stage, setting and own check, and
the stage times and memory of run 17.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | the final revision's header-token mode, a patch on the base's sources |
| `sim/` | behavioural models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model and the case files it generates |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, placement, scan, clock tree, routing and finishing, one script a stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review, the integration notes and the flow |
| `runs/` | the run table, the records of the runs and the recorded sign-off figures |
