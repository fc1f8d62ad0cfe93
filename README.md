# Tredegar-CHE

Tredegar-CHE is the HTTP redirect and cookie challenge engine of one 200 Gb/s
port of a DDoS scrubbing chip. It answers TCP connections from sources that are
not on its allow-list with its own SYN-ACK and HTTP 302, whose sequence number
and URL or cookie carry SipHash-2-4 tokens, and it admits a source's traffic
once the source has brought a valid token back. It is one flat ASAP7 block at
1.0 GHz with 9 SRAM macros, closed as a base revision and again as a final
revision that adds a header-token mode.

![finished base layout of run 20: cells and fill in blue, the 9 SRAMs in red](runs/run-20-base-final.png)

## Status

The base revision is signed off; the final revision is not. The RTL of both
revisions is frozen at commit 9b5b88e (specification, RTL freeze), and run
20 lays both out from it (runs/run-20-resend.rst); runs 21 and 22 lay the
final revision out again.

* **RTL at the current commit.** Both revisions pass the bench (12 runs),
  coverage, mutants and the four-state simulation (`make test`,
  `make test-final`, `make xprop`, `make xprop-final`); CI runs all of
  them. In the base's sign-off run below the base covers 98.6% of lines
  and 97.3% of branches and catches 27 of 30 and 18 of 20 mutants; at
  commit 92788c0 the final revision covered 98.7% and 97.6% and caught 27
  of 30 and 18 of 20.
* **Base revision: run 20 signed off.** The sign-off command's whole run on
  run 20's finished base layout gave SIGNOFF PASS, 27 checks passed, at
  commit 298af88 (6,465 s). The shift simulation passes on all 16 chains
  and the four-state simulation passes on that commit. Two of the project's
  own checks fail and stand in `signoff/pending`: the clock tree's skew,
  81.3 ps against 50, and the utilization, 50.85% against 50.0 +- 0.5. The
  hand-off views were built from that layout (`make views`, 1,114 s).
* **Final revision: not signed off.** Its last finished layout is run
  18's, at commit dd20a76, of the RTL before the repairs that end at commit
  9b5b88e, and the sign-off command's run on it failed. The function faults
  that those repairs mend stand in that layout: ingress stopped for good by
  segments whose IP length runs past a frame's end, new challenges
  replacing each other in way 0 of a set of closed entries, an allowed
  source's new connection on its finished challenge's 4-tuple answered by
  the engine's SYN-ACK, a stored segment acknowledged but never answered
  after a replacing handshake, an allow-list insert lost to another on the
  same way-0 index, a filler's next stored segment freed during another
  connection's replay, a short frame classified by its null bytes, and a
  request sent again after a lost 302 of kind 3 passed to egress. No layout
  of the current RTL has finished: run 20's stopped at its slew-buffer
  stage with -48.5 ps of setup at the slow corner, at three of segment
  store A's write-data inputs behind three long nets (run 20 record, Final
  revision: eco fixes, threshold swaps and slew buffers). Runs 21 and 22
  start again from an empty build folder on new machines: run 21 ended
  inside global route, and run 22's global route ended at -43.4 ps of
  setup at the slow corner (the responder's digit words; segment store A's
  write data no longer among the ten worst) and -1.6 ps of hold at the
  fast corner, with no overflow, and its router left 2 M3 spacing
  violations at a connection-table way's top edge, as runs 18 to 20 did;
  its eco stage and later stages have not run (run 22 record).
* **Release 1.0: not made.** `make signoff` from an empty build folder and
  the release runs (`signoff run --release`) have not run on either
  revision. At run 19's and run 20's stage times that is about 14 hours of
  work, mostly stages that cannot share the machine's 48 GB.

## Targets and results

Base revision, run 20, on the RTL of commit 9b5b88e (sign-off command's
run on the finished layout at commit 298af88 unless the row says otherwise;
its verdict is SIGNOFF PASS):

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +5.0 ps at SS, +122.7 at TT, +176.2 at FF | run 20 |
| hold | met at every corner | +2.4 ps at FF, +11.2 at TT, +16.4 at SS | run 20 |
| verdict interval, minimum-size frames | 2 cycles at most | 2 cycles | bench workload, sign-off run of run 20 |
| ingress rate | 1 beat a cycle | 1 beat a cycle | bench workload, sign-off run of run 20 |
| query answer | 6 cycles | 6 cycles | bench workload, sign-off run of run 20 |
| bench, coverage, mutants | pass | 12 runs pass; 98.6% of lines, 97.3% of branches; mutants 27 of 30 and 18 of 20 | sign-off run of run 20 |
| size | 200,000 cells planned (the requirement's estimate: about 50,000) | 178,226 after synthesis; 165,890 placed, buffers and ties aside; 199,297 with them (own check) | run 20 |
| utilization | 50% of core less macros | **50.85%** (own check, floorplan) | run 20 |
| aspect ratio | 1.6 | core 349.056 x 218.160 um (1.600), die 351.216 x 220.320 um (1.594, 77,380 um2) | run 20 |
| routing | M2 to M7, no violation | routing, drc (166 of 828 windows) and lvs checks pass | run 20 |
| slew | 320 ps | worst 306.5 ps at FF, 301.9 at SS | run 20 |
| clock tree | skew 50 ps, insertion 400 ps | **skew 81.3 ps**, insertion 370.6 ps (own check); port registers within 25.5 ps of their mean (sign-off clocks check) | run 20 |
| clock slew | 60 ps at TT | 55.8 ps, 0 of 46,285 clock pins over (sign-off clocks check) | run 20 |
| SLVT share | 35% of cells at most | 5.0% of 199,297 cells (own check) | run 20 |
| static IR drop | 3% per rail | 1.97% VDD (13.8 mV), 2.19% VSS (15.3 mV) at 88.4 mW, supplies ideal at the M7 pins | run 20 |
| scan | 15 chains in `clk`, one in `tb_clk` | 46,272 flip-flops in 15 chains (3,084 to 3,085) and one of 1; shift simulation passes on all 16 chains | run 20 |

Final revision, run 18 (commit dd20a76, the RTL before the repairs):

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

* Clock tree skew, 81.3 ps against 50 on run 20's base (55.0 ps on run
  19, 58.3 ps on run 17, 126.9 ps on run 15; 62.9 ps on run 18's final
  revision). On run 20, 46,216 of its 46,291 clock pins lie within 48.4 ps;
  the rest are one register behind a trim cell that the clock buffers'
  sizing took to BUFx10 for its clock slew (14 ps ahead of the next), the
  71 registers of three leaf buffers (up to 17.6 ps after the rest), and
  three digit words behind the slew stage's useful-skew cell, which may
  take a capture 5 ps past the tree's latest register (run 20 record, Base:
  own checks and simulations; `signoff/pending`).
* The final revision's layout of the current RTL (run 20 stopped at its
  slew-buffer stage, run 21 inside global route, run 22 routed, before its eco stage),
  its sign-off run and its views.
* The final revision's setup at segment store A's write data, about 340
  um from the aligner that writes it: on run 20, -104.4 ps after the eco
  stage's reroute, because its repair timed the nets that it made on pin
  loads alone, and -48.5 ps after the slew buffers, with store A's two
  clock delay cells all that its inputs' hold allows (run 20 record). Run
  22's global-route stage buffers those wires and leaves them outside the
  ten worst endpoints; the eco stage's wire estimates for the nets that its
  repairs make (commit 23b8bf8) have not yet run on a routed database.
* Base utilization, 50.85% on run 20's floorplan against the own check's
  50.0% within 0.5 points: the outline is frozen, and the RTL repairs since
  its sizing add 539 um2 of cells (`signoff/pending`).
* The release runs on both revisions.
* The header-token mode costs 11,044 cells against the requirement's about
  4,000, because each byte of the request is compared with the configured
  name at every offset (specification, Header-token mode).
* A 302 leads to the template's page, not back to the requested URL (DR-20).
* Hold at the fast corner has 2.4 ps in hand on run 20's base layout
  (1.1 ps on run 19, 2.0 ps on run 17), and had 1.2 ps in the flow's own
  timing on run 18's final revision.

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
