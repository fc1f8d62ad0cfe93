Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was worked as a
concrete case against the plan and the ASAP7 views. The plan carries every fix,
and the specification and the interface document are written from the fixed
plan. The last column names the testbench run or the flow run that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - The connection entry fields add up to 136 bits on a 128-bit row, and a
       request split before its end of headers has nowhere to keep its
       progress.
     - Marker, end-of-headers and header-name progress share the 60-bit digit
       field while no digits are collected. The layout in the specification
       sums to 128 bits.
     - bench runs with a token and an end of headers split across segments
   * - DR-2
     - serious
     - A handshake ACK allocates only after its SipHash check, so the GET right
       behind it misses and allocates again. Segments C1, X, C2 of two
       connections read C2's entry before C1's write-back. Two ACKs in one set
       pick the same victim.
     - In-flight entry table of 8, searched by every lookup and every scan
       read, newest wins. Victim choice skips reserved ways. An allocation is
       written only when its check passes. The scanner reads the entry at the
       segment's first beat, late enough (stage 17) that a request right behind
       its ACK finds the check ended, and it waits for the check otherwise.
     - bench: ACK then GET back to back; C1, X, C2; two ACKs in one set;
       failing check with trailing segments
   * - DR-3
     - serious
     - A request with a valid token is dropped with no answer, so the client
       retransmits into a server that never saw its SYN and gets a reset.
     - The request is answered with a 302 without the token, carrying
       ``Connection: close`` and a FIN. The redirect target is the one in the
       template, because the entry has no room to keep the request's URL.
       Frames of a live entry stay on the challenge path.
     - bench: full challenge, redirect and reconnect, second connection
       admitted
   * - DR-4
     - serious
     - Queries every cycle plus a minimum-size SYN flood need 1.5 accesses a
       cycle on single-port SRAMs. Lookups miss the fixed pipe, inserts and
       the scrub starve, and a 6-bit stamp wraps into a false hit.
     - Query rate at most 3 in 8 cycles. Budget of 3 queries, 4 lookups and 1
       insert or scrub in 8 cycles. An insert is one write. The aging epoch
       waits for a full scrub pass.
     - bench: queries at the maximum rate during a SYN flood with inserts;
       aging across more than 64 aging epochs; query rate assertion
   * - DR-5
     - serious
     - Replaying an early segment takes 4 scanner cycles while the pipe keeps
       delivering challenge frames, whose beats are never scanned. A new early
       segment can meet the replay on one SRAM port.
     - Replay only in cycles without a scanned payload beat. Segments of a
       connection with a replay pending count as early. New slots go to the
       store that is not replaying.
     - bench: out-of-order segment followed by back-to-back challenge traffic
   * - DR-6
     - serious
     - With the epoch taken from the absolute tick count, a timebase reset
       alone steps it back to 0, which fails live tokens and revives old ones.
     - The core owns the 32-bit epoch and advances it from a synchronized tick
       toggle. A timebase reset only pauses the ticks.
     - bench: ``tb_rst_n`` alone in mid-traffic and at its minimum length;
       tokens across it
   * - DR-7
     - serious
     - An IPv6 SYN with 80 bytes of destination options puts TCP past the
       parse window and is admitted, as are TCP fragments and extra VLAN tags.
     - A frame whose TCP header cannot be shown absent is protected, and is
       admitted only from an allowed source.
     - bench cases for options, fragments and tags
   * - DR-8
     - serious
     - Holding ``scan_en`` by case analysis in both modes fails the sign-off
       constraint check and leaves its turn between shift and capture untimed.
     - ``shift`` holds only ``test_mode``. ``scan_en`` is a timed input there.
     - sign-off timing in both modes
   * - DR-9
     - serious
     - A 3-beat request that completes the handshake needs two tokens and a
       7-beat 302, which at the bus rate exceeds one token every two cycles
       and one inject beat a cycle.
     - Bounded SipHash and response queues that drop and count. Verdicts never
       wait. A current check is reused as the fresh token. A request that
       arrives with the handshake ACK is not taken, so it needs one token, and
       the client sends it again.
     - bench: flood of short requests with the drop counters checked
   * - DR-10
     - serious
     - With all logic in the middle band it reaches 68 to 74% before scan and
       the clock tree, and over 100% if a segment SRAM moves there.
     - Units are assigned to the bands' free areas, and every region is held
       to 65% at the final revision's size, measured at placement.
     - floorplan check, region densities at placement
   * - DR-11
     - serious
     - A 64x256 turned into the R90 family puts 512 data pins at 0.048 um on
       a horizontal M4 edge, which V4 spacing cannot reach.
     - The 64x256 macros stay in R0 or MY.
     - floorplan check, macro orientation
   * - DR-12
     - serious
     - Two 16-byte markers at 32 offsets need about 1,000 byte comparators, so
       the scanner is near 20,000 cells and the header mode far over 4,000.
     - Markers up to 8 bytes, header name up to 16 bytes, estimate recounted.
     - first synthesis, cells by unit
   * - DR-13
     - minor
     - ``rst_n`` asserted with ``ing_tvalid`` high lets a registered
       ``ing_tready`` take one more beat, and a release in mid-frame parses
       payload as a header.
     - ``ing_tready`` is forced low by the asynchronously asserted reset, and
       beats are discarded up to the first ``tlast`` after reset.
     - bench: reset in mid-frame, access in the first cycle after
   * - DR-14
     - minor
     - 32 early segments whose gaps are never filled hold the store until
       reset, and a slot can be replayed into a replacing connection.
     - Slots are aged, freed on replacement of their entry, and limited to 8
       a connection.
     - bench: store slots aged and freed
   * - DR-15
     - minor
     - An allowed client's long connection dies silently once its entry ages
       out.
     - A hit renews the stamp at most once an aging epoch.
     - bench: stamp renewed by traffic
   * - DR-16
     - minor
     - The listed query registers give a 5-cycle answer, not 6.
     - Registers named by edges 1 to 6.
     - ``query_latency_cycles`` figure
   * - DR-17
     - minor
     - Macros at the east ends of both bands leave no full-height east column
       for 606 pins.
     - Egress pins south and inject pins north of the template SRAM.
     - floorplan check, pin sides
   * - DR-18
     - minor
     - Egress and inject need about 1,800 cells, not 1,500.
     - Estimate raised to 2,500.
     - first synthesis, cells by unit

Second reading
--------------

A second reading of the plan and the requirements, after the first RTL had
been written, gave six more cases. Nothing was run to find them. Each was then
checked against the design with the test named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-19
     - serious
     - A handshake ACK whose check is refused by a full SipHash queue would
       hold its in-flight item forever, and eight such ACKs would stop every
       write-back and allocation.
     - Already in the design. An allocation is made only in the cycle that
       the SipHash queue takes its check, and only while three in-flight items
       are free, so that write-backs always find one. A refused ACK is
       ignored and counted, and a check that is taken always ends.
     - bench: flood
   * - DR-20
     - serious
     - The 302 of a request with a valid token should lead back to the
       requested URL, but no unit keeps the URL, and the request line may
       have left the block before the token is known.
     - Not built. The Location is the template's text, as the interface
       document now states. A URL capture pool beside the responder is the
       planned fix, with its cells and response beats still to be budgeted.
     - test plan only
   * - DR-21
     - serious
     - A request in several segments is never acknowledged, so a client that
       waits for the ACK of its request line, or resends its oldest
       unacknowledged segment, never sends the rest.
     - Every segment that a scanning entry takes without ending the request
       is answered with an ACK, and so is a retransmitted segment behind the
       expected sequence number.
     - bench: challenge, early
   * - DR-22
     - serious
     - A 302 that is dropped in the response queue or lost in the network is
       never sent again, because the closed entry drops the retransmitted
       request. At the line rate, 302s need about 160% of the inject port, so
       drops are certain.
     - A segment behind the expected sequence number restarts the scan of a
       closed entry at its own sequence number, so the request is answered
       again. The inject budget is corrected in the interface document.
     - bench: challenge, flood
   * - DR-23
     - serious
     - A GET that completes the handshake would get the connection token,
       reused as its HTTP token, while the next connection checks a token
       over source port zero with the other domain bit.
     - Already in the design. The payload of the segment that completes the
       handshake is not taken, so no token is reused, and the resent request
       gets a fresh HTTP token.
     - bench: challenge
   * - DR-24
     - serious
     - After a core reset alone, the egress or inject receiver joins the
       frame cut without ``tlast`` to the next frame.
     - Bit 7 of ``egr_tuser`` and ``inj_tuser`` marks the first beat of a
       frame, and a receiver discards an unfinished frame when it sees it.
     - bench: resets

Upright SRAMs
-------------

The first detailed route stopped in pin access on every turned SRAM, which
changed the floorplan. The new arrangement was then read again in the same
way as the plan, by a reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-25
     - serious
     - The fakeram pins are 24 nm M4 squares on one long edge. Turned into the
       R90 family, that edge faces north or south, where M4 may not leave the
       pin and a via up to M5 reaches 11 nm past the macro's outline, so the
       router finds no access point (DRT-0073) on any of the six turned
       strips.
     - Every SRAM stands upright. The allow-list pair is a column against the
       west edge, and the connection table a row on the south edge. The
       floorplan script refuses a turned SRAM.
     - pin access on the new floorplan, all 2,833 macro pins; floorplan
       check, macro orientation
   * - DR-26
     - serious
     - ``alr_valid`` is gated by the core reset, whose synchronizer sits by
       the reset pin in the middle of the south edge, 304 um from the
       ``alr_*`` pins. At placement the output misses its 650 ps budget by
       10.9 ps, and ``inj_tvalid`` and ``egr_tvalid`` keep only 2.8 and
       4.0 ps.
     - Fixed in the RTL: each port group (ingress, egress, inject, query
       answer) gates its valid or ready with a ``reset_sync`` of its own,
       cleared at once by ``rst_n``, which the placer puts by the pins. The
       first full pass (run 11) was built before the fix and carries the
       miss; the next pass measures the new slack.
     - placement of the first full pass, slack of ``alr_valid``
   * - DR-27
     - minor
     - Seven of the scan pins, spread up to 12 um east of the middle of the
       south edge, lie under connection-table way 0, which starts 10 um east
       of the middle.
     - Fixed: the table starts 13 um east of the middle. Run 11 was built
       before the change.
     - floorplan, pin and macro boxes
   * - DR-28
     - minor
     - The specification placed segment store A 14 um east of the allow-list
       column, while the script adds half a strap pitch, for 19.4 um.
     - The specification states 19.4 um and the reason.
     - floorplan, macro boxes

Size and routing
----------------

The first full pass met the size problem again in detailed routing, and the
register count of the frozen RTL was read by unit (synthesis of commit
aaa73d6: 205,216 cells before flattening, 48,270 flip-flops).

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-29
     - serious
     - The flip-flops lie in the connection table (15,758), the responder
       (8,737), the scanner (7,063), the beat pipe (5,989) and SipHash
       (4,395), against a plan of about 56,000 cells in all. At this density
       the router's batches of 1,024 workers passed the machine's 47 GB with
       workers of 7 and of 5 gcells, and with workers of 21 gcells its
       first iteration took 1 h 28 min on 12 threads and the second ran at
       half that pace.
     - Open. The flow routes every net with workers of 21 gcells, whose
       batches hold 147 workers. Trial syntheses of changed copies of the
       units, which are not kept, measured the cuts. A context is held 29
       times between the front end and the responder (15,263 bits), but one
       store indexed by a tag in flip-flops saves almost nothing, because it
       must then hold each context until its response, replay or SYN-ACK is
       done. Two cuts keep the function. Flattening the units before mapping
       lets ABC absorb most of the 32,400 inverters behind the QN-only
       flip-flops (202,646 to 191,746 cells), and storing every second beat
       pipe stage inverted saves 5,955 more. With four response records and
       two-entry SipHash queues as well, the count was 176,071. Under
       150,000 also needs the contexts rebuilt from the frame at the scanner
       tap, sparser SipHash adders and the response records in new SRAM
       macros (about 148,000, estimated). About 56,000 is out of reach
       without a lower token rate or fewer bytes scanned a cycle. With the
       planned count corrected to 200,000, the RTL freeze of 8f28dff takes
       the first two cuts, ``SIPHASH_STAGES`` = 4 and the queue depths of
       the specification's Sizes and margins: 173,440 cells. Four response
       records and two-entry SipHash queues were not taken, because the
       derivation shows that both would drop at the line rate (DR-30).
     - run 11, routing stage; synthesis of aaa73d6, flip-flops by unit;
       trial syntheses of 574e441; synthesis of 8f28dff (run 15)
   * - DR-30
     - moderate
     - Under a SYN flood a SYN-ACK holds its response record for about 24
       cycles, since its token waits for a free slot of the SipHash loop, and
       only 6 of the 8 records may take SYN-ACKs, so one leaves every 4
       cycles against a SYN every 3.36. A SYN flood of 300 frames at the line
       rate lost 48 SYN-ACKs, counted as dropped responses.
     - None in the base. The count stays at 8, a power of two, because 9
       would double the largest store of the responder (specification,
       Sizes and margins). The interface lets a burst be cut short, and a
       client sends its SYN again.
     - a probe outside the bench; no bench run holds a flood at the line
       rate
   * - DR-31
     - moderate
     - The descriptor queue has no check for room. Its depth of 19 rests on
       the beat pipe holding at most 18 one-beat frames behind a held
       connection frame, and no bench run fills it past 10, so a wrong
       argument would overwrite a word unseen.
     - Open. The depth is derived in Sizes and margins, and a run that
       packs one-beat frames behind a held connection frame is still to be
       written.
     - no run reaches the depth; the contexts' depth of 10 is reached by a
       probe of 24 connections
   * - DR-32
     - serious
     - Flattened before mapping, a register that drives a unit's output
       took the name of the wire outside: the synchronizer's second stage
       became ``u_timebase.tick_level``, and scan stitching, which keeps it
       behind its first stage, stopped (run 15's first trial).
     - Register names are taken before flattening (flow/synth.tcl).
     - run 15
   * - DR-33
     - serious
     - Flat synthesis leaves one tie cell of each kind, and after
       placement's repairs two constant nets still drove 38 and 61 pins,
       which global route refuses (FLW-0083).
     - One tie cell a constant pin at the floorplan, before the scan inputs
       are tied in their own groups (119 tie cells).
     - run 15
   * - DR-34
     - serious
     - The eco stage crashed in a wire's decoder in each of its first four
       attempts on run 15's routed database: in repair_timing after
       repair_design had buffered 51 routed nets, twice in the router's
       reading of the design, and in dbWire::destroy after detailed
       placement, with the touched nets' wires taken off after each step.
       The net whose wire no longer decoded was not found.
     - Every signal wire is taken off right after extraction, the repair
       reads the extracted parasitics, and the router routes every net again
       along its guides. A trimmed run of the stage up to the router then
       ended without a fault.
     - runs 15 (the trimmed stage) and 17, whose eco stage ran to its end
       with no fault and no router violation (57 min, 35.8 GB). The likely
       cause is the extraction in the same session, which re-encodes the
       wires it reads (DR-38); that was seen on run 17, not tried on run 15
   * - DR-35
     - moderate
     - Segment SRAM 0's write data is the worst setup endpoint at every
       stage: -121.4 ps on run 15's routed layout (extracted), where global
       route had read -9.6 ps, and -193.1 ps after global route's repair on
       the final revision, where the worst path starts at the egress unit's
       ``egress_room`` register in the south-east of the die and ends at the
       macro in its north-west corner, behind a last wire of 78 fF.
     - None in the floorplan, which is frozen with the outline for both
       revisions. The eco stage's setup repair on run 15's extracted
       parasitics brought the slow corner to 0.0 ps before routing again.
       With the tree trim and the repair ahead of global route, run 17's
       routed layout read -38.6 ps before the eco stage, and run 18 (the
       final revision) -17.2 ps at global route, where these endpoints are
       no longer among the ten worst.
     - runs 15 to 18
   * - DR-36
     - serious
     - Run 15's final layout has 250 pins over the 320 ps slew limit at the
       slow corner, most at the enables of clock-gate copies and at fanout
       buffers, where global route's repair had left none on its estimate.
       The 250 pins hang on 35 nets, driven by BUFx2 fanout buffers,
       AND3x1 clock-gate enables and x1 scan registers with 3 to 25 loads.
       The eco stage's repair_design warns that it reads wire load models
       (EST-0027) and reports 51 slew misses, which it counts by net, not by
       pin. Told to read the routed parasitics, it stops on RSZ-0074 or
       EST-0104, or crashes, when it buffers a net along its global route.
     - At these pins the routed slew is 1.23 times global route's estimate
       on average and up to 1.57 times, so global route's repair keeps 30%
       of the limit in hand (277 nets over 70% of it on run 15's global
       route). The eco stage then sizes up, on the extracted parasitics, the
       driver of each net with a load pin within 10% of the limit, one drive
       step a round, before repair_design: on run 15's routed database this
       took the pins over the limit from 250 to 11, and repair_design then
       buffered 7 nets. On run 17 it sized 78 drivers and left 7 pins over
       before the reroute; the sign-off command's count of the finished
       layout was not in when this was written.
     - run 15 (sign-off, three trimmed eco runs, the sizing trial of the
       run 17 record) and run 17
   * - DR-37
     - moderate
     - Global route's electrical repair crashed twice on run 17 once it
       kept 30% of the slew limit in hand: on global-route parasitics the
       resizer's rerouting of a new net stopped on GRT-0183 (heap underflow
       during 3D maze routing), and on placement parasitics after the
       global route the detailed placer crashed in the router's update of
       its dirty nets (addDirtyNet).
     - The repair with the margin runs before the global route, on
       placement parasitics, and the rounds after it repair what the global
       routes show without a margin, as on run 15. The margin on placement
       parasitics is weaker: the global routes still showed 263 pins over
       the limit after it.
     - run 17 (three tries of its global route)
   * - DR-38
     - moderate
     - The eco stage's full reroute moves slack: on run 17 its repair left
       +10.0 ps of setup at the slow corner, and the rerouted layout read
       -9.5 ps at one connection-table path.
     - A stage after the eco stage swaps threshold flavours alone, which
       keeps every wire. Its first form, repair_timing with the vt_swap
       move inside the global router's incremental mode, extracted the
       parasitics in the same session, and its finished layout failed the
       sign-off's drc (about 46,000 markers, V1 enclosure and corner
       spacing all over the die) and lvs (13 open nets), its DEF holding
       87 MB of wiring against 218 MB: the extractor reorders and
       re-encodes the wires that it reads. The stage now extracts in a
       session of its own and swaps path by path with replace_cell: 24
       cells to SLVT took the slow corner from -9.5 to +7.2 ps, hold +1.3
       ps at the fast corner.
     - run 17
   * - DR-39
     - moderate
     - Run 17's clock tree reads 58.8 ps of skew at the slow corner against
       the specification's 50 (46,166 sinks from 280.5 to 339.3 ps). The
       117 sinks over 334.7 ps hang on six beat-pipe clock gates and two
       SRAM clock buffers in the south-east, all SLVT already; the 843
       sinks under 289.3 ps hang on 180 clock gates with one to five
       registers each, mostly in the connection table.
     - No fix on the routed database. A trial slowed early clock gates by
       threshold swaps alone (SLVT to LVT, then RVT), which keeps every
       wire, each swap kept only where the gate's registers kept 3 ps of
       setup and hold: 333 gates swapped reached 55.3 ps, and the slow
       corner's setup fell from +7.2 to -3.8 ps through paths that the
       per-gate guard does not see. Unguarded, 338 gates reached 48.5 ps
       with setup -3.8 ps and hold -2.9 ps at the fast corner. The
       earliest registers are the ones with the least slack, so the
       skew target is a matter for the tree stage (balancing the small
       gated branches), not for an ECO.
     - trials on run 17's threshold-swap database, the clock tree check
   * - DR-40
     - moderate
     - The eco stage sizes drivers for slew on the parasitics extracted
       before its full reroute, and the reroute can then take a short net
       far round a congested patch: on run 17 the scanner's
       ``u_scanner.u_match.byte_nibble[49]``, 27 um between its pins, was
       routed over 183 um along a global route 56 um north and back, and
       the sign-off's electrical check read 396.6 ps of slew at the
       flip-flop against 320 ps. The largest XOR2, in SLVT, still gave
       332.5 ps.
     - A stage after the threshold swaps (flow/slew_reroute.tcl) puts a
       BUFx4 on the global route of each net whose load pins come within
       3% of the limit, at the guide point farthest from both ends, lets
       only the new buffers move, takes the wires of the two halves off
       and routes them again, the rest of the design's wires staying in
       place but for the router's repair passes around new violations
       (61 after its first pass, none after the fourth). It checks its own
       extraction: no pin over the limit, no setup or hold miss. On run 17
       (1,670 s, 40.9 GB at 12 threads): 2 buffers, setup +7.2 ps at the
       slow corner, hold +2.0 ps at the fast one, no pin over the limit.
       Its first try, under jemalloc, crashed as the router read the
       design, and a trial of the same steps under jemalloc did not, so the
       cause is not known; the stage runs without jemalloc.
     - run 17; the sign-off command's electrical check alone on its
       layout
   * - DR-41
     - moderate
     - The eco stage repairs hold on the parasitics of the old wires and
       then routes every net again, so the rerouted layout can miss hold
       by a few ps: on run 18 it left six endpoints from -0.4 to -2.7 ps at
       the fast corner (segment SRAM 1's write data the worst), and the
       threshold-swap stage's hold guard stopped the run. The same reroute
       left one M3 spacing violation at the top edge of connection-table
       way 3's SRAM, where the router put a via from M2 to M3 on the first
       M2 track above the macro, 13 nm from its M3 obstruction; the
       routing stage had left one in the same place on another net.
     - A stage between the eco stage and the threshold swaps
       (flow/eco_fix.tcl, final revision) swaps the cells on the hold path
       of each endpoint below 2 ps of hold, whose setup slack at the slow
       corner is 40 ps or more, to the next slower threshold flavour, in
       rounds, the launching register included and the clock network
       aside; the wires stay valid. It blocks the box of each router
       violation, grown by 0.06 um, on its layer while the violation's
       nets are routed again; a violation against a macro's edge is
       blocked over the macro's whole width, from inside the macro to
       0.06 um past the violation, which covers the first two M2 tracks
       outside the edge (at 5 and 45 nm the router left a via shorted to
       the blockage). It takes the blockages off, leaves out of its count
       a spacing violation between one net and a blockage alone at least
       25 nm from every macro, and checks its own extraction: no hold
       miss, and setup at most 3 ps below its input's, which the
       threshold swaps then mend. On run 18: 61 cells swapped, no
       violation counted (two against the blockage alone, 73 nm from the
       SRAM, left out), hold +1.4 ps and setup -8.2 ps (from -7.3 ps),
       then +0.8 ps after the threshold swaps. A first version put an RVT
       BUFx2 ahead of each endpoint and routed the buffers' nets again;
       its router stopped on DRT-1231 (a pin with no access point, 50 um
       from any new buffer). The base revision's layout was built without
       the stage and is left as it is.
     - run 18
   * - DR-42
     - moderate
     - A router run on a changed, routed database can stop in its first
       iteration with DRT-1231 on a pin whose net was not changed: on run
       18 the slew-buffer stage stopped so on the scan-enable pin of
       ``u_responder.u_frame.reply_entries[13]``, whose net (25 pins) no
       new buffer touched, and the buffer-based eco fixes had stopped on
       the same pin. The cause is not known.
     - The slew-buffer stage runs under flow/route_retry.sh, which, where
       the router stops with DRT-1231, runs the stage again with the wires
       of that pin's net taken off too, at most four tries, and ends at
       once on any other failure or on a pin already listed. Pins that an
       earlier run of the same revision found are listed in a file
       (``NO_ACCESS_FILE``; the final revision's is
       flow/final_no_access_pins.txt), and their nets are routed again
       from the first try. On run 18 the second try routed clean. The base
       revision's slew stage ran without it, on its first try.
     - run 18
   * - DR-43
     - moderate
     - The slew-buffer stage's reroute moves the slack of nearby paths: on
       run 18 its ten buffers routed clean and left setup -0.6 ps at the
       slow corner, on a chain of 35 gates already in SLVT from
       ``u_scanner.first_stop[3]`` to ``u_scanner.u_match.all_hex_q``, so
       the threshold swaps of the stage before had nothing left to swap.
     - After its reroute the stage mends a setup miss by threshold swaps of
       the gates on the failing paths up to 3 ps, and where a path stays
       below zero, by the SLVT twin of its capturing flip-flop, whose
       setup time is shorter (flow/vt_procs.tcl, shared with the
       threshold-swap stage). On a copy of run 18's slew database the
       capturing flip-flop's swap took the worst slack to +3.3 ps with hold
       at the fast corner unchanged at +0.6 ps.
     - run 18
