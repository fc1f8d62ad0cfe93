Tredegar-CHE specification
==========================

Tredegar-CHE is the HTTP redirect and cookie challenge engine of one 200 Gb/s
port of a DDoS scrubbing chip, which carries eight of them. Each TCP
connection to a protected port from a source that is not on the allow-list is
answered by the engine itself: the SYN with a SYN-ACK whose initial sequence
number is a SipHash token, the HTTP request with a 302 that carries a hex token
in its Location URL or in a Set-Cookie header. A request that brings a valid
token puts its source on the allow-list, and the source's traffic is then
admitted to egress. What is seen at the ports and registers is given in the
Tredegar-CHE interface document, which this specification does not repeat.

The block is one flat ASAP7 layout at 1.0 GHz with about 50,000 placed cells
and 9 SRAM macros. It is closed twice: the base revision, and the final
revision, which adds the header-token mode in the same outline with the same
pins.

Clocks and resets
-----------------

==========  ==========  =============================================================
clock       frequency   use
==========  ==========  =============================================================
clk         1.0 GHz     every register but the timebase toggle
tb_clk      100 MHz     the tick toggle and its reset synchronizer only
==========  ==========  =============================================================

In the ``shift`` mode both clock pins run at 100 MHz. ``rst_n`` and
``tb_rst_n`` are asserted asynchronously and released through a two-flop
reset synchronizer (``reset_sync``) in their own clock. ASAP7 scan flip-flops
have no asynchronous reset, so every register behind a reset synchronizer
resets synchronously on ``core_rst_n`` or ``tb_rst_sync_n``. The synchronizers
pass the pin straight through when ``test_mode`` is 1, so that scan controls
the resets.

The only crossing is the tick. The ``tb_clk`` domain toggles one flip-flop on
every edge, and ``sync_2ff`` carries it into ``clk``, where a change of the
synchronized value is one tick. A timebase reset stops the toggle, so ticks
pause. The core domain owns the 32-bit epoch and advances it every
2^``EPOCH_SHIFT`` ticks, so the epoch never steps back.

``ing_tready``, ``egr_tvalid``, ``inj_tvalid`` and ``alr_valid`` are the AND of
their register and a release point of the core reset: a ``reset_sync`` of
their own (``u_ingress_reset``, ``u_egress_reset``, ``u_inject_reset``,
``u_query_reset``), cleared by ``rst_n`` like ``u_core_reset`` and placed by
the port's pins. It asserts asynchronously, so no port takes or offers a
transfer from the moment ``rst_n`` falls. It releases in the same cycle as
``core_rst_n``, or one cycle apart when a first stage resolves differently;
in either case the port's register is still empty then, because it is held
by ``core_rst_n``.

Pipeline
--------

A frame flows through the ingress skid buffer, the front end, the beat pipe
and the egress buffer. The beat pipe is a delay line of 20 beat stages (297
bits each: data, keep, user, last and a first-beat flag) that moves as one
when ``advance`` is 1. It holds each frame while the connection table and the
allow-list decide its verdict, and the scanner reads the beats at stage 17,
late enough that the SipHash check of a handshake ACK has normally ended when
the request right behind it reaches the scanner.

The first-beat flag of the last stage is sent as bit 7 of ``egr_tuser``. The
inject buffer sets ``inj_tuser[7]`` from a flag of its own that records an
open frame and is cleared by a core reset, so the first beat after a frame
that the reset cut is marked as well.

``advance`` is the AND of three registered conditions: the egress buffer has
room, the scanner does not hold, and the frame whose first beat is at the last
stage has its verdict. It stops the front end and the beat pipe. The other
units run freely and talk to the pipe through queues, so a stall only delays
them.

The frame's timing in cycles after its first beat is taken, with no stall:

=====  ==================================================================
cycle  event
=====  ==================================================================
0      beat 0 taken into the ingress register
3      beat 2 taken, descriptor (4-tuple, flags, lengths, class) ready
4      connection-table lookup and allow-list lookup start
8      ACK check handed to SipHash
10     connection-table result, scan job queued
12     allow-list result, verdict queued (3 cycles of wait included)
20     beat 0 at the scanner (stage 17)
21     ACK check result (12 rounds, 1 cycle to enter and leave)
23     beat 0 at the last stage, verdict applied, egress register loaded
24     ``egr_tvalid``
=====  ==================================================================

A request right behind its ACK (2 beats later) has its first payload beat at
the scanner in cycle 23 of the ACK, after the check result.

Units
-----

===============  ================================================================  ===================================
unit             job                                                               memories
===============  ================================================================  ===================================
``ingress``      skid buffer, registered ``ing_tready``
``front_end``    Ethernet, VLAN, IPv4, IPv6 and TCP parse, descriptor,
                 configuration command extraction, post-reset discard
``beat_pipe``    20-stage delay line, verdict FIFO, ``advance``, first-beat flag
``conn_table``   lookup, verdict, allocation, in-flight entry table, drain,         4 x ``sram_256x128``
                 scan read port, ACK checks, SYN-ACK requests, sweep
``scanner``      marker, digit and end-of-headers search, cross-segment state,     2 x ``sram_64x256`` (segment store)
                 early segment store and replay, ACK requests, reopening
``siphash``      request queue, ``SIPHASH_STAGES`` round stages in a loop
``allow_list``   query pipeline, lookups, insert queue, refresh, scrub, aging       2 x ``sram_2048x39``
                 epoch, sweep
``responder``    response queue, token requests and checks, allow-list inserts,    1 x ``sram_64x256`` (templates)
                 template fetch, header and checksum, hex, read replies, ACKs
``config_regs``  registers, counters, command execution, template access
``egress``       egress buffer, verdict record
``inject``       inject buffer, first-beat flag
``timebase``     tick toggle, synchronizer, epoch
===============  ================================================================  ===================================

Unit interfaces
~~~~~~~~~~~~~~~

Every unit runs on ``clk`` with the synchronous active-low reset
``core_rst_n`` and gets ``scan_en`` for the test enable of its clock gates.
Each signal below is named as it is on the wire between the units in
``tredegar_che``. A pulse is high for one cycle. Where a side has a FIFO, the
producer sees ``*_valid`` for the head and the consumer pops it with
``*_pop``.

The response context ``ctx`` (531 bits) travels with a segment from the front
end to the responder. Its fields are defined once in ``che_fields.vh``.

==========  ==============  ============================================================
bits        field           content
==========  ==============  ============================================================
47:0        ``src_mac``     source MAC of the segment
95:48       ``dst_mac``     destination MAC
97:96       ``vlans``       number of VLAN tags
161:98      ``tags``        tag 0 (TPID and TCI) in 161:130, tag 1 in 129:98
162         ``ipv6``        IPv6
290:163     ``src_ip``      source address, IPv4 mapped
418:291     ``dst_ip``      destination address, IPv4 mapped
434:419     ``sport``       TCP source port
450:435     ``dport``       TCP destination port
482:451     ``seq``         sequence number
514:483     ``ack``         acknowledgement number
530:515     ``len``         TCP payload length
==========  ==============  ============================================================

Front end to connection table (one descriptor for each frame that enters the
beat pipe, in frame order, no back-pressure):

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``fd_valid``           1      pulse, no later than the cycle after beat 2 or the
                              last beat is taken
``fd_kind``            3      0 not IP, 1 IP not TCP, 2 TCP unprotected,
                              3 TCP protected, 4 unresolved
``fd_flags``           8      TCP flags
``fd_offset``          11     frame byte of the first payload byte
``fd_user``            8      ``ing_tuser`` of beat 0
``fd_ctx``             531    context
=====================  =====  ======================================================

Connection table to beat pipe and scanner:

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``vd_valid``           1      head of the verdict FIFO (one per descriptor)
``vd_admit``           1      frame goes to egress
``vd_record``          8      ``egr_tuser[6:0]`` in bits 6:0, bit 7 unused
``vd_pop``             1      from the beat pipe, at the frame's first beat
``job_valid``          1      head of the scan job FIFO (one per descriptor)
``job_scan``           1      frame is a dropped segment of a live or pending
                              entry with payload
``job_handle``         10     set (9:2) and way (1:0)
``job_tag``            24     tag of the connection
``job_offset``         11     frame byte of the first payload byte
``job_ctx``            531    context of the frame
``job_pop``            1      from the scanner, at the frame's first beat
=====================  =====  ======================================================

The wait stage decides a protected frame's verdict from the allow-list result
and the lookup's view of its entry. A frame of an allowed source is dropped
while its entry is open or pending, and when it is a segment with payload
sent again to its closed entry. For that, the lookup compares the frame's
``seq`` with each way's expected number in the cycle that the set's SRAM words
arrive, and takes the number from the in-flight item or the write-back that
overrides a word, as it takes the closed flag.

Scanner and connection table. ``rd_*`` is the scan read port: a request at
cycle ``t`` is answered at ``t + 2`` with the newest value of the handle's
entry below any pending allocation, an ordinary in-flight item if there is
one, else the SRAM word, and it sees every write-back made up to cycle ``t``.
Write-backs of segments still inside the scanner are forwarded by the scanner
itself. ``rd_rsp_pending`` says that an allocation whose check has not taken
effect lies on top of that value, and the scanner then asks again until it
has. A failed allocation leaves no in-flight item, so the answer shows the old
entry, whose tag differs.

An allocation that replaces a live entry takes effect in frame order, behind
the segments of that entry that came before its handshake ACK. Each
allocation keeps the number of its frame (lookups counted modulo 32), and the
connection table counts the scanner's job pops to see when the ACK reaches
the scanner. Scan reads do not show the allocation before then, because every
read until then comes from an earlier frame, so such a segment finds the old
entry with ``rd_rsp_pending`` at 0. A passing check of a replacing allocation
is parked until the ACK has reached the scanner and none of the records that
were busy at that moment holds a segment on the same handle (``seg_busy``,
``seg_handles``), and while the scanner's replay serves that handle
(``seg_replay``, ``seg_replay_handle``). A parked check is loaded again into
the result stage in a cycle without a SipHash result. The replacement and its
``repl_valid`` pulse therefore follow the write-back and the response of every
earlier segment and of every stored segment taken behind a gap filler, and
they free only the stored segments of the old connection whose gap has not
been filled.

A segment of the new connection waits for that check. While a replay of
another connection on its handle runs or may start (a parked record, a
pending trigger, or a tail in flight whose connection holds stored segments),
the segment is held at the tap until its entry is known, so that it does not
stop the replay at the select.

A gap filled while the replay unit serves another connection parks its
record, which keeps the filler's context and the state after the filler.
When the replay unit is free, the lowest parked record starts its replay,
ahead of any new trigger, and new segments on a parked handle count as early
meanwhile. A parked record counts as busy for the connection table. Stored
segments are freed only when taken, when their entry is replaced, or when
they age out.

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``rd_req_valid``       1      read request (scanner), priority over lookups
``rd_req_handle``      10     handle
``rd_rsp_valid``       1      answer, 2 cycles later
``rd_rsp_pending``     1      a shown allocation's check has not taken effect
``rd_rsp_entry``       128    newest entry value below any pending allocation
``wb_valid``           1      write-back (scanner), always accepted
``wb_handle``          10     handle
``wb_entry``           128    new entry value
``repl_valid``         1      pulse, an allocation replaced the entry at
                              ``repl_handle``, free its stored segments
``repl_handle``        10     handle
``seg_busy``           3      records that hold a segment, not counting one in
                              its last cycle (scanner)
``seg_handles``        30     their handles, record ``r`` in bits
                              ``10r+9:10r``
``seg_replay``         1      the replay unit is taking stored segments
``seg_replay_handle``  10     the handle that it serves
=====================  =====  ======================================================

Beat pipe and scanner:

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``sb_valid``           1      the beat at stage 17 moves on this cycle
``sb_data``            256    data
``sb_keep``            32     keep
``sb_first``           1      first beat of its frame
``sb_last``            1      last beat of its frame
``scan_hold``          1      from the scanner, from a register: hold the pipe
=====================  =====  ======================================================

Scanner and connection table to responder (no back-pressure, the responder
drops and counts when its queue is full):

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``syn_valid``          1      pulse, SYN-ACK wanted (connection table)
``syn_ctx``            531    context of the SYN
``dec_valid``          1      pulse, a request ended or an ACK is wanted (scanner)
``dec_partial``        1      1 for an ACK, 0 for a request end
``dec_token_valid``    1      1 at the sixteenth digit, 0 at the end of headers
``dec_token``          64     the token digits
``dec_ack_number``     32     ``seq`` plus payload length of the segment, or the
                              expected sequence number for a segment behind it
``dec_ctx``            531    context whose ``ack`` is the response's sequence
                              number (the gap-filling segment's for a replay)
=====================  =====  ======================================================

A request end and an ACK request share the ``dec_*`` wires. The scanner asks
for an ACK at the last payload beat of a segment that it has taken without
ending the request, with the entry's new expected sequence number. It asks for
one in its decide stage for a segment that lies behind a scanning entry
(``0 < expected - seq < 65,536``), with the expected number. The decide stage
holds the same item as the late stage, and a segment that is behind is never
taken, so the scanner asks for at most one response in a cycle.

A segment ends where its IP length ends, cut at its frame's last beat. The
scanner forms the cut end a cycle after the last beat's keep decode, and the
search, the write-back, the ACK number, the 302's acknowledgement and the
length of a stored segment use it. A segment whose frame ends before its
payload leaves an empty item that only frees its record. The front end masks
the bytes of beat 0, and the stored bytes of beats 0 and 1, with
``ing_tkeep``, so classification reads a byte past the frame's end as 0.

The first payload beat of a segment on a closed entry is searched from a
cleared start state, as if the entry had been opened again at the segment's
``seq``. Beside the select, the segment's ``seq`` is compared with the
expected number from registers. When the segment is not behind, the beat is
cancelled at the registers that the select loads (the taken flag of the
segment, the late stage's go and the replay trigger), so the entry stays
closed and nothing is written back. When it is behind and taken, the entry is
written back in the searching state at the end of the segment. A closed entry
whose state reaches the select through the replay loop forwarding is not
opened again.

The responder builds an ACK like a SYN-ACK, with flags 0x10, the segment's
``ack`` field as its sequence number and no payload. Its record keeps kind 0,
which leaves on inject as kind 4, and needs no SipHash request. The record
enters the finishing stages in the first cycle without a port ``b`` result
after its checksum bases are written. ACK records are refused once 6 of the 8
records are in use, like SYN-ACKs.

The checksum bases are sums of 16-bit words, since a carry out of bit 15 is
added back in one's complement anyway, which keeps their carry chains at
about 18 bits. The whole 128-bit addresses are summed for IPv4 as well, so
that the IPv6 flag stays off the adders. The two ``::ffff`` prefixes add
0xffff twice, which is zero in one's complement, and no sum is zero, so the
checksums do not change.

SipHash, with port ``a`` for the connection table and ``b`` for the
responder. A request that finds the queue full is refused in the same cycle
and counted by the requester. Results come back in request order.

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``sh_a_valid``         1      request
``sh_a_slot``          1      key slot
``sh_a_epoch_word``    32     domain and epoch, as in the message
``sh_a_source``        128    source address
``sh_a_sport``         16     source port
``sh_a_dport``         16     destination port
``sh_a_tag``           6      requester's tag
``sh_a_accept``        1      request taken this cycle
``sh_b_*``             same   port ``b``
``sh_res_valid``       1      pulse, result
``sh_res_port``        1      0 for ``a``, 1 for ``b``
``sh_res_tag``         6      tag of the request
``sh_res_hash``        64     SipHash-2-4 result
=====================  =====  ======================================================

Allow-list:

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``lk_valid``           1      pulse, lookup (connection table), in order
``lk_source``          128    source
``lk_res_valid``       1      pulse, result, in request order
``lk_res_hit``         1      source allowed
``ins_valid``          1      insert (responder), taken when ``ins_ready``
``ins_source``         128    source
``ins_ready``          1      insert queue not full
``al_init_done``       1      sweep finished
``age_epoch``          6      aging epoch
=====================  =====  ======================================================

Configuration. The front end hands each command of a configuration frame to
``config_regs``, one a cycle while ``cmd_ready`` is 1, and holds ingress until
the frame's last command has been taken.

=====================  =====  ======================================================
signal                 width  meaning
=====================  =====  ======================================================
``cmd_valid``          1      command
``cmd_read``           1      1 read, 0 write
``cmd_addr``           16     register address
``cmd_data``           32     write data
``cmd_src_mac``        48     source MAC of the configuration frame
``cmd_dst_mac``        48     destination MAC
``cmd_seqno``          16     bytes 14 and 15
``cmd_ready``          1      command taken
``rr_valid``           1      read reply to the responder, taken when ``rr_ready``
``rr_*``               ...    MACs, sequence number, address and data
``tpl_wr_valid``       1      template row write, taken when ``tpl_ready``
``tpl_rd_valid``       1      template row read, taken when ``tpl_ready``
``tpl_row``            6      row
``tpl_wr_data``        256    row data, byte 0 in bits 7:0
``tpl_rd_done``        1      pulse, ``tpl_rd_data`` (256) is valid
``epoch_wr_valid``     1      pulse, ``epoch_wr_value`` (32) to the timebase
``epoch``              32     from the timebase
``epoch_advance``      1      pulse, from the timebase
=====================  =====  ======================================================

``config_regs`` drives every register field to the units (``control_enable``,
``key0``, ``url_marker``, ``template_start0`` and so on, named after the
register fields) and counts the units' event pulses.

Memories
--------

=================  =========================  ========  =============================================
macro              unit and instance          count     use
=================  =========================  ========  =============================================
fakeram_256x128    ``conn_table`` u_way0..3   4         one way of the connection table each
fakeram7_2048x39   ``allow_list`` u_way0..1   2         one way of the allow-list each
fakeram7_64x256    ``scanner`` u_store0..1    2         early segment store, slot ``i`` in store
                                                        ``i mod 2``, rows ``4*(i/2)`` to ``4*(i/2)+3``
fakeram7_64x256    ``responder`` u_template   1         template memory
=================  =========================  ========  =============================================

The SRAMs are single-port, read data one cycle after the address, and a write
returns the old word. No design logic reads ``rd_out`` except in the cycle
after a read.

Connection entry
~~~~~~~~~~~~~~~~

=========  =====  ================================================================
bits       width  field
=========  =====  ================================================================
127        1      valid
126:124    3      state: 1 searching, 2 collecting digits, 3 closed
123:100    24     tag
99:68      32     next expected sequence number
67:64      4      age stamp, bits 3:0 of the epoch when written
63:60      4      digits collected (0 to 15)
59:0       60     while searching: URL marker partial matches (6:0), cookie
                  marker partial matches (13:7), end-of-headers progress (15:14),
                  zeros above; while collecting: the digits, the first in 59:56
=========  =====  ================================================================

Bit ``j-1`` of a partial-match field is set when the last ``j`` bytes taken
equal the first ``j`` bytes of the marker (``j`` = 1 to 7). End-of-headers
progress counts the bytes of CR LF CR LF matched so far (0 to 3). The fields
add up to 128 bits. The final revision keeps its header progress in bits
21:16, as given under Header-token mode.

Budgets
~~~~~~~

Connection table. Each frame needs one lookup (all four ways) and at most one
scan read and one write-back (one way each). At one frame in two cycles that is
at most three accesses a way in two cycles against two slots, because a lookup
and a scan read are never made for the same way in the same frame. Scan reads
have the first claim, lookups wait for a free cycle, and write-backs drain
from the in-flight table in any cycle the way is free, ahead of lookups when
six of its eight entries are taken. A scan read uses the SRAM unless an
ordinary in-flight item holds its handle, so a read that the scanner repeats
while its own allocation is pending takes a slot each time. This happens only
while that segment waits for its check.

Allow-list. In any 8 cycles: at most 3 queries, 4 lookups (one for each
minimum-size frame) and 2 insert, refresh or scrub accesses, in each of the
two SRAMs. An insert takes two: a read of its row in both ways, from which its
way is chosen, and the write of one. It reads again when either row was
written, or a refresh of either row was waiting, after its read. Queries take
their cycle on arrival, lookups wait at most 3 cycles, and the scrub takes
every cycle that nothing else uses.

Segment store. A stored segment needs at most 4 row writes, a replay at most 4
row reads. A segment that may be stored reserves its slot when its job is
taken, in the store that was not replaying in the cycle before if that store
has a free slot, else in the replaying store. A replay that starts after the
reservation can also read the store that the segment is being written to.
Where a row write and a replay read meet on one SRAM, the write goes first and
the read waits for a later free cycle, so nothing is lost but the replay is
delayed.

Template memory. A 302 needs one row read per 32 bytes of template, and the
configuration reads and writes rows only while no response is being built.

Sizes and margins
-----------------

Token rate. At ``SIPHASH_STAGES`` = 4 a token takes three passes of 4 stages,
and four tokens share the loop, so one token leaves every three cycles.
Minimum-size frames (64 bytes, 2 beats) arrive at most one every two cycles,
so a SYN flood at the bus rate asks for half again as many tokens as the loop
makes. At the port's 200 Gb/s line rate such frames arrive every 3.36 ns,
which uses 89% of the loop, so the queues only fill in bursts.

Round path. A stage computes one SipRound in one cycle, which puts two 64-bit
additions in series. Each addition is a Kogge-Stone prefix tree of six levels,
and each level is a module of its own, so that mapping keeps the tree's depth
instead of trading it for area. Every word that the round XORs onto a sum
(the rotated v1 and v3, the message word and the finalization constant) is
folded into the half-sum, so that a single XOR follows the carry. A new token
is loaded only in the entry stage, through the last two adders, and its select
is the stage's own free slot rather than the late request choice. After
placement at the slow corner with ideal clocks (run 8), the worst SipHash
endpoint has 77 ps of slack.

Query path. The query port has 650 ps of outside delay at each end, which
leaves 350 ps inside the block for the input and output registers at the north
edge. The answer comes back from the 166.6 um SRAM strips within the 6 cycles:
input register, hash and address, SRAM, read data register near the data pins,
compare and merge with the insert queue, output register.

Queue depths. Each queue is as deep as its worst case below. Where a full
queue drops, the worst case is taken at the line rate, since the interface
lets a burst at the bus rate be cut short. Where nothing checks a queue for
room, the depth covers every frame that the beat pipe can hold.

========================  =====  =====  ==========  ====================================
queue                     width  depth  worst case  set by
========================  =====  =====  ==========  ====================================
response records          632    8      9           SYN flood at the line rate
SipHash requests, a, b    199    4      4           SYNs, then ACKs, at the line rate
descriptor queue          183    19     19          pipe positions behind a held frame
stored frame contexts     531    10     10          connection frames at stages 0 to 18
SYN-ACK contexts          531    3      3           SYNs within the 6-cycle delay
verdicts                  8      16     21          one-beat frames packed by stalls
scan jobs                 49     16     19          one-beat frames packed by stalls
========================  =====  =====  ==========  ====================================

Response records. A record is taken when its response is asked for and is
freed when the last beat of its frame is issued. A SYN-ACK that never waits
holds its record for 21 cycles: the token request leaves in the cycle after
the record is written, the result comes back 13 cycles later, the capture and
the three finishing stages take 4 cycles, and the two beats leave in the next
two. Under a SYN flood each token also waits for a free slot of the SipHash
loop, and a record is then held about 24 cycles. SYN-ACKs may take only 6 of
the 8 records, because 2 are kept for the ends of requests, so at
``SIPHASH_STAGES`` = 4 one SYN-ACK leaves every 4 cycles. SYNs at the line
rate arrive every 3.36 cycles, so 16% of their SYN-ACKs are lost and counted
as dropped responses (5,000 SYN-ACKs for 5,952 SYNs in 20,000 cycles). The
probe of DR-30 lost 48 of 300. The count stays at 8, a power of two set by
``INDEX_WIDTH``, because the next one would double the largest store in the
responder.

SipHash requests. The loop takes one request a cycle at its single entry
point, where the slot passing by is free unless a token entered it 4 or 8
cycles before. A port whose requests are at least 3 cycles apart therefore
never holds more than one. The two ports add up, because a SYN's token
request leaves about 28 cycles after its first beat (job at the scanner in
cycle 20, SYN-ACK delay 6, hold 1, request 1), while a handshake ACK's check
leaves in cycle 8. When a run of SYNs is followed by a run of ACKs, each at
the line rate, both ports ask for about 20 cycles, which brings about 12
requests to 7 loop entries. The loop, at 89% of its rate, takes back the
excess only slowly, and the alternating choice leaves up to 4 requests in a
queue, so both stay 4 deep.

Descriptor queue. Nothing checks this queue for room, so it must hold every
frame whose descriptor is out and whose lookup has not started. Lookups start
in frame order, so the queue holds the oldest such frame and every frame
behind it. A frame gets its verdict and its scan job together, and the scanner
holds the pipe when a first beat leaves stage 17 without a job, so a frame
without a verdict stays at stage 18 or before. Only a connection frame, which
has two beats at least, can be kept at the head of the queue for long (by
scan reads and forced drains). Any other frame waits only for the cycle after
a lookup, a ticket or room in the wait stage, and it has the last two by the
time the frames ahead of it have left stage 17. Behind a connection frame at
stages 18 and 17, the front register and stages 0 to 16 hold at most 18
one-beat frames, so the queue needs 19 words. With two-beat frames alone it
fills to 10 at most.

Frame contexts. A connection frame's context is written when its descriptor
goes out, when its first beat is at stage 0 or later. It is freed when the
scanner takes the job, as the first beat leaves stage 17, or at stage 18 when
the job is owed, since the pipe is then held. The first beats of two
connection frames are two stages apart at least, so at most 10 contexts are
kept, at stages 0, 2, and so on to 18.

SYN-ACK contexts. A SYN's context is taken with its job and handed to the
responder 6 cycles later. Job takes are two cycles apart at least, because a
connection frame has two beats, so 3 contexts are on their way at most.

Verdicts and scan jobs. A verdict is held from the decision until its first
beat reaches stage 19, and a job until the first beat leaves stage 17. At
minimum-size frames that is about 6 verdicts and 4 jobs (decided in cycle 12,
used in cycles 23 and 20). One-beat frames are packed into adjacent stages
whenever the pipe stalls right behind a descriptor, and the front register
and the stages can then hold 21 decided frames, 19 of them before the
scanner. No rate bounds these two below 16. A smaller FIFO would lose
nothing, because a full one only stops the decisions, but it would stop them
whenever one-beat frames are packed, so both stay at 16.

Cell counts
-----------

The first synthesis of the whole RTL (run 2 of the run table, at the slow
corner with LVT cells) gave these counts against the plan's estimates.

==============================  ==========  ========  ============================================
unit                            estimate    cells     main cause of the difference
==============================  ==========  ========  ============================================
``ingress`` and ``front_end``   5,000       8,213     skid buffer and context registers
``beat_pipe``                   4,500       12,398    20 stages of 297 bits, not 13
``conn_table``                  5,000       44,124    20-word descriptor queue, 12 stored contexts,
                                                      in-flight table with whole entries
``siphash``                     11,000      39,022    two 64-bit adders in series a stage, 3,800
                                                      cells a stage against 1,700
``scanner``                     16,000      45,175    512 byte compares, three segment records and
                                                      a replay context of 532 bits each
``allow_list``                  3,500       3,548
``responder``                   6,000       39,960    8 records of 633 bits and their read muxes
``config_regs``                 3,000       6,865     counters and register word gates
``egress`` and ``inject``       2,500       4,570
``timebase``                    100         496
total                           56,000      204,394   47,888 flip-flops, each with an inverter
                                                      behind its QN output
==============================  ==========  ========  ============================================

Every unit but the allow-list is far from its estimate, and the total is four
times the requirement's 50,000 cells. The stored 532-bit segment contexts (in
the connection table, the scanner and the responder) are the largest single
cost.

Run 8 (commit 9275e33), with constants carried across unit boundaries in
synthesis and the SipHash stage of the round-path section, gives these counts
before the units are flattened. The flat netlist has 202,559 cells.

===================  ==========
unit                 cells
===================  ==========
``scanner``          45,539
``conn_table``       43,121
``siphash``          41,153
``responder``        39,216
``beat_pipe``        12,395
``config_regs``      6,805
``front_end``        6,488
``allow_list``       3,548
``egress``           2,617
``inject``           2,528
``ingress``          1,661
``timebase``         496
===================  ==========

At commit 8f28dff ``SIPHASH_STAGES`` is 4, the odd beat pipe
stages hold the complement of their data, and the queues have the depths of
Sizes and margins. The units are flattened before mapping, so that ABC takes
in most of the inverters behind the QN-only flip-flops, and the flat netlist
has 173,440 cells against the planned 200,000. Each further round
stage adds about 5,400 cells, so 6 or 8 stages would also stay under the
plan. The count of 4 is kept because the bench's verdict interval, ingress
rate and query answer hold at it (2, 1 and 6 cycles) and every cell less
shortens the router's run. A count by unit needs the units mapped apart
(``make unit-count``), which keeps those inverters, so its total is higher.

===================  ==========
unit                 cells
===================  ==========
``scanner``          45,215
``conn_table``       41,759
``responder``        38,746
``siphash``          30,207
``config_regs``      6,805
``front_end``        6,471
``beat_pipe``        6,441
``allow_list``       3,559
``egress``           2,618
``inject``           2,529
``ingress``          1,661
``timebase``         496
other                52
total                186,559
===================  ==========


Header-token mode
-----------------

The final revision adds a third way for a client to bring its HTTP token, a
request header whose name is set in ``HEADER_NAME`` and whose value is the 16
hex digits of the token. It serves API clients that read the token from a 302
but do not follow the redirect. The mode lives in the scanner, beside the URL
and cookie markers, and ends its requests through the same token check,
responses and allow-list inserts. ``REVISION`` reads 2. The header registers
reset to 0, which keeps the mode off, and with the mode off the engine behaves
as the base revision. None of this section applies to the base revision. The
rules seen at the ports are given under Header token in the Tredegar-CHE
interface document.

Matching
~~~~~~~~

A header line is found by its CR LF, the name, a colon, any number of SP and
HTAB, and then the value. The CR LF is taken from the end-of-headers search,
which runs in every byte, so it may lie in an earlier beat or segment and
before the point where the marker search last resumed. The name, colon and
whitespace are searched under the same per-beat rule as the markers.

Because the name holds no CR or LF, every byte of a beat has one place in a
candidate header, its offset from the newest line start at or before it. The
scanner therefore compares each byte with one expected byte instead of with
every name byte. The expected string is the name folded to lower case with a
colon at offset ``L``, where ``L`` is ``HEADER_CONTROL.length``. Letters of
both the data and the name are folded by setting bit 5 of bytes 0x41 to 0x5A,
so only letters compare without regard to case.

=====  =====================================================================
stage  header logic
=====  =====================================================================
1      fold the 32 data bytes, find line starts (CR at ``q-2``, LF at
       ``q-1``), pick for each byte the newest line start within 16 bytes
       before it, compare the byte with the expected byte at that offset,
       flag SP, HTAB and colon bytes, and compare the leading bytes of the
       item with the name from each offset ``k`` = 1 to 16 for a name
       carried from the item before
2      AND the byte results of each line into a whole-header flag at its
       colon, extend each colon through the SP and HTAB bytes behind it to
       the byte before the value, and OR that vector into the whole-marker
       vector ahead of the first-candidate logic. Reduce the open line to
       its flags and form the progress left at the item's last byte
3      select, where the open-line candidate and the carried value-pending
       flag join the marker candidates
=====  =====================================================================

The bytes before the item's first line start belong to the line that was open
when the item began. For them stage 1 assumes a line start at byte 0, or at
byte 1 when byte 0 is LF, and also compares them with the name from each
offset ``k`` = 1 to 16. The select decides which of these holds. A start at
byte 0 needs an end-of-headers progress of 2, a start at byte 1 a progress of
1 or 3, and offset ``k`` a carried count of ``k``. A name holds no colon, so
the open line can only complete at the item's first colon, and its outcome is
worked out in stage 2 like that of a marker span.

The header's position is the byte before its first value byte, so a header
whose line starts at byte 2 or later of the item enters ``scanner_match`` as
one more bit of the whole-marker vector. From there the first-candidate logic,
the digit runs (``run_sixteen``, ``run_to_end``), the end-of-headers
comparison, the count and the digit shift are shared unchanged, and
``scanner_digits``, ``dec_token`` and the responder's check see no
difference. A carried value-pending flag starts the collection at the first
byte that is not SP or HTAB, which also has one position. The select
therefore gains two candidates, which it orders with the marker spans by
position.

The item's last byte leaves one of three kinds of header progress for the next
item. It is the number of name bytes matched since a line start (for the open
line, as the select has decided it), the value-pending flag when the colon and
only SP or HTAB follow it, or none. A head item takes its progress from the
entry, as it does its marker progress. The mode-on condition (``enable`` and a
length of 1 to 16) gates the whole-header vector, the two candidates and the
progress written back, so that with the mode off every state and output is
that of the base revision.

Header progress in the entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While searching, the header progress is kept in the digit field of the
connection entry:

=========  =====  ================================================================
bits       width  field
=========  =====  ================================================================
20:16      5      name bytes matched since the last CR LF (0 to 16), all of
                  them after the point where the search last resumed
21         1      value pending, name and colon matched with only SP and HTAB
                  since
30:22      9      zero
=========  =====  ================================================================

The header fields exist only while searching, and bits 59:31 stay zero then.
At most one of the two fields is non-zero. Inside the select loop the count is
held one-hot (16 bits) so that the span test is a single AND, as for the
markers. The conversion is made where the entry is read and written, off the
loop.

Configuration path
~~~~~~~~~~~~~~~~~~

``config_regs`` drives ``header_enable``, ``header_name_len`` (5 bits) and
``header_name`` (128 bits, byte 0 in bits 127:120) to the scanner, which folds
the name bytes and adds the colon at offset ``L``. These inputs change only on
a register write, so the folding is not timed as a path of its own in the item
pipeline. A write takes effect from the next item that enters stage 1, and
progress carried in an entry is continued with the new values. The
configuration never stalls the scanner.

Timing
~~~~~~

Stage 1 is the longest new path. The line-start pair, a 17-deep priority for
the newest line start, a 17-way AND-OR of the expected byte and an 8-bit
compare come to about 14 gate levels from the ``first_data`` register. The
leading comparisons of the carried name are shallower. Stage 2 adds the line
AND of up to 17 byte results and a 5-level segmented scan for the whitespace
in front of the existing first-candidate priority. If that path does not meet
1 ns, the whitespace scan moves into stage 1, where each colon can be
extended before the line AND is known. The select loop gains two candidate
bits and a 16-bit AND-OR, the same depth as a marker span.

Cost
~~~~

=======================================  ==========  ================
part                                     flip-flops  cells (estimate)
=======================================  ==========  ================
line starts, expected bytes, compares                5,600
carried name, 136 leading compares                   3,400
whitespace, colon, line AND, progress    60          1,200
select, one-hot state in 8 contexts      150         900
name, length and enable registers        134         600
total                                    about 340   about 11,700
=======================================  ==========  ================

The 8 contexts are the frame, replay, start and write-back states, the three
known states of the records and the loop copy. A comparator array in the
style of ``scanner_marker``, 32 offsets by 16 name bytes, would need 512 byte
compares and about 2,500 more cells, which is why the expected-byte form is
used. A name limit of 12 bytes would save about 2,500 cells.

The flat netlist of the final revision has 184,484 cells, 11,044 more than the
173,440 of the base at commit 8f28dff. The addition is close to the estimate
and about 2.8 times the 4,000 cells that the requirements give for the mode.
The final revision's limit is 216,000 cells.

Testbench runs
~~~~~~~~~~~~~~

The testbench holds twelve runs, the most that the sign-off allows, so the
header scenarios are appended to the ``markers`` run of the final revision,
behind its base content. Every base run also passes on the final RTL with the
header registers at their reset values. The expected cases of every run are
made with the reference model of the final revision, so ``smoke`` and
``config`` expect a ``REVISION`` of 2. The header scenarios cover:

* a valid header token (inserted, kind 3) and a wrong one (kind 2 with a
  fresh token), with names of 1, 11 and 16 bytes
* the name in mixed case against a name register in the other case, and a
  name that differs only in a non-letter byte by 0x20, which must not match
* the header line at every byte lane of a beat, cut at every byte from its CR
  to its last digit across two segments, the value pending across segments,
  and the header in stored segments that are taken behind their gap filler
* a name behind an LF without a CR, with the LF in ten lanes of a later beat
  and at four bytes of a segment's first beat, which must not match
* names of 11 and 16 bytes in segments of 1 to 3 bytes, behind 0 to 5 name
  bytes in the segment that holds the CR LF
* no whitespace, one SP, one HTAB and a run of 40 SP and HTAB bytes
* 15 digits then CR, 17 digits, upper-case digits, an empty and a quoted
  value, SP before the colon, a longer header name that starts with the
  configured one, and the name inside another header's value
* header tokens ahead of and behind URL and cookie tokens, two headers with
  the name, and a header after a failed URL collection in the same beat and
  in the next one
* the mode off with a name set (base outcome), and lengths 0 and 17
* header registers written in mid-traffic with requests in flight but no
  header line open across the write, then the mode turned off while a header
  collection runs (the collection ends by the digit rules)
* a closed entry reopened by a retransmission that carries the header, and
  the header registers after a core reset

Floorplan
---------

The outline is 1.6 times as wide as high and sized so that the standard-cell
area of the scan-ready netlist at commit 8f28dff is 50% of the core less the
macros: 29,508.8 um2 of cells and 17,060.2 um2 of macros give a core of
349.056 x 218.160 um and a die of 351.216 x 220.320 um (77,380 um2, 1.594 to
1 with the 1.08 um margin). The outline is frozen with the RTL, and the final
revision keeps it, with its pins and macro placement.

Every SRAM stands upright (R0, R180, MX or MY). The fakeram pins are M4
squares on one long edge, and a macro turned by 90 degrees puts them on a
north or south edge, where the router finds no legal access point (DR-25).

=========================  ============  ==============================================
macro                      orientation   place
=========================  ============  ==============================================
allow-list way 0           R180          west edge, from the north edge down
allow-list way 1           MX            east of way 0 across a 12 um channel
segment store A            R0            north edge, 19.4 um east of the allow-list pair
connection table ways 0-3  MY R0 MY R0   south edge, from 13 um east of the middle
segment store B            R0            south edge, 14 um east of the table
template                   R0            east edge, in the middle
=========================  ============  ==============================================

The allow-list pair forms a column 166.6 um high against the west edge, with
its pins facing across the channel between the strips, the read-data ends at
the north and the address ends at the open south end. Segment store A stands 14 um
plus half a strap pitch east of the column, so that no M5 strap runs along
its pin edge. The channel holds the allow-list logic, and the global placer may fill it only to half, so that the
hold buffers of the SRAM inputs still find room after the clock tree. The
connection-table ways stand in two facing pairs, backs together in the middle
of the row. The global placer may fill the top 20 um of each pair's channel,
through whose north end the pins of both SRAMs leave, only to 30%. The row
starts east of the clock and test pins, so the ingress
logic under the allow-list column keeps open ground to the middle of the
block.

=========  ============  ============================================================
ports      edge          span
=========  ============  ============================================================
``ing_*``  west          south of the allow-list column
``egr_*``  east          south of the template
``inj_*``  east          north of the template
``alq_*``  north         east of the allow-list column, before segment store A
``alr_*``  north         over the middle of the allow-list channel
clocks     south         ``clk`` in the middle, the other clock, resets and test pins
                         beside it
=========  ============  ============================================================

The floorplan check measures three regions at placement: the south band up to
the top of the connection table, the north band from the bottom of segment
store A, and the middle band between them.

Scan
----

Every flip-flop is a scan flip-flop (``SDFHx*``, QN output only, so that a
chain inverts at each link). The chains are stitched on the placed database,
after detailed placement and before the clock tree. The ``clk`` flip-flops
are split into 15 wedges of equal count around the scan pins on the south
edge, and each chain runs out through its wedge and back, so that both of its
ends lie near the pins. Chain 15 holds the ``tb_clk`` domain's only scannable
flip-flop, the tick toggle. The second stage of the tick synchronizer follows
its first stage in the chain, so no chain ends on a synchronizer's first
stage. In run 9 the chains hold 3,216 to 3,219 flip-flops each, with a median
link of 1.13 um.

The clock gates take ``scan_en`` as their test enable, so every register is
clocked in shift. No lockup latch is used, since every ``clk`` chain stays in
one clock, and the hold of each link between gated and free branches of the
tree is left to hold repair in the ``shift`` mode.

Clock tree
----------

The ``clk`` tree ends at the clock gates. At the tree stage every clock gate
of the netlist is split into copies, one for each group of at most 24 of its
registers that lie within 24 um (half perimeter), found by halving a group
along its longer side. Each copy is an ICGx5 in SLVT at the middle of its
group and drives its registers directly. The tree itself is built on the nets
of the clock pins alone, with SLVT buffers (BUFx4, BUFx8 and BUFx12, a
BUFx16f root) and its wires estimated on M5. The gates are clustered 16 to a
leaf within 80 um, the free registers 30 to a leaf within 60 um, and the
buffers stand 100 um apart at most. A BUFx16f at the core's south edge, under
the ``clk`` pin, drives the root, and each SRAM clock pin gets a BUFx8 of its
own, fed from the ungated net whose arrival best meets the registers' mean.

=====================  ===========  ==================================  ==================================
figure                 plan         run 15, tree stage                  run 15, final layout
=====================  ===========  ==================================  ==================================
insertion delay        400 ps       393.5 ps latest register            380.7 ps
skew                   50 ps        114.2 ps (279.3 to 393.5 ps)        126.9 ps
clock gate copies                   4,029 more, from 261 gates
=====================  ===========  ==================================  ==================================

The figures are at the slow corner, with placement parasitics at the tree
stage and extracted ones on the final layout (own clock tree check).

A gated register is five buffers and one gate from the pin, where the tree
of run 14 had 14 buffers on average. The registers on port paths are held to
50 ps from their mean by the sign-off, and they lie at the die's edges, at
the ends of the tree's branches, so the skew that is left matters most for
them.

After the SRAM feeds the tree is trimmed. The drivers of registers later
than 355 ps, and the buffers above them, are sized up one step, and then in
four rounds every clock cell whose registers all lie more than 30 ps ahead
of the latest gets BUFx2 delay cells at its input, about 20 ps each, as many
as keep it behind the latest. The tree is built without obstruction-aware
buffering, so that the buffers of the south-east branch, which the builder
had kept off the SRAMs, stand near their leaves. On run 15's scan database
this took the own check's skew at the tree stage from 114.2 to 43.3 ps
(placement parasitics), with 67 delay cells. Run 15 itself was built
without the trim.

The eco stage moves the earliest port registers toward the mean. Each port
register that the tree clocks more than 15 ps ahead of the registers' mean
gets an LVT BUFx4 ahead of its clock pin. The buffer is shared by the other
registers of that clock net that are as early, and by a register that feeds
one of them directly or through buffers, such as a synchronizer's first
stage, so that the two stay on one arrival. On run 15's routed database
(extracted parasitics, slow corner) 7 buffers moved the port registers from
29.4 ps ahead of the mean (308.0 ps) to at most 7.1 ps ahead. The latest
lies 37.8 ps after it.

The global-route stage gives the capturing registers of the setup misses
that its setup repair leaves a later clock, and repairs setup again. In each
of two rounds, the registers that capture a register-to-register path below
-5 ps at the slow corner get
one SLVT BUFx2 ahead of their clock pins, one cell for each clock net, about
20 ps at the slow corner. A register is left as it is when the cell would
take its clock past the latest register's, so that the tree's insertion
delay stays and its spread does not grow, when its data input would keep
less than 15 ps of hold at the fast corner, or when the paths that it
launches have less than 30 ps of setup. The cells act on the misses that
the repair leaves, not on its input, and a register is given at most two
(about 40 ps). The slew-buffer stage applies the same rules on the routed
database to the misses that the threshold swaps leave, in two more rounds
with a capture allowed 5 ps past the latest register, and gives an SRAM
whose inputs miss setup SLVT BUFx2 delay cells ahead of its clock buffer,
as many as leave its inputs 5 ps of hold at the fast corner and its
outputs 30 ps of setup, at most four.

RTL freeze
----------

The RTL of both revisions is frozen at commit 9b5b88e. The outline and the
sizes of Sizes and margins were fixed at commit 8f28dff, which set
``SIPHASH_STAGES`` to 4, stored the odd beat pipe stages inverted and cut the
stored contexts and the descriptor queue to their derived depths. A change to
``rtl/``, or to the RTL part of the final revision's patch, needs a reason
from a report, a review or a failing testbench case, and its commit names
that reason. The final revision's drop is applied to a copy of this RTL.
