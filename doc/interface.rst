Tredegar-CHE interface
======================

This document gives everything that is seen at the ports of Tredegar-CHE: the
streams and their frames, the verdict records, the challenge that the engine
runs with a client, the responses it sends, the configuration frames and
registers, the allow-list query port, the timebase and the resets. It is the
reference for the testbench and the reference model. The design behind it is
described in the Tredegar-CHE specification. Both revisions are described. The
header-token mode and its registers exist only in the final revision, where
``REVISION`` reads 2.

Ports
-----

=================  =====  =========  ===========================================
port               dir    width      meaning
=================  =====  =========  ===========================================
``clk``            in     1          core clock, 1.0 GHz
``tb_clk``         in     1          epoch timebase, 100 MHz, asynchronous
``rst_n``          in     1          core reset, active low, asynchronous
``tb_rst_n``       in     1          timebase reset, active low, asynchronous
``ing_tdata``      in     256        ingress data
``ing_tkeep``      in     32         ingress byte enables
``ing_tuser``      in     8          ingress side band, bit 0 marks the
                                     management path
``ing_tlast``      in     1          last beat of a frame
``ing_tvalid``     in     1          ingress beat valid
``ing_tready``     out    1          ingress beat accepted
``egr_tdata``      out    256        egress data (admitted frames)
``egr_tkeep``      out    32         egress byte enables
``egr_tuser``      out    16         verdict record, on every beat
``egr_tlast``      out    1          last beat of a frame
``egr_tvalid``     out    1          egress beat valid
``egr_tready``     in     1          egress beat accepted
``inj_tdata``      out    256        inject data (generated frames)
``inj_tkeep``      out    32         inject byte enables
``inj_tuser``      out    8          kind of generated frame and first-beat
                                     flag, on every beat
``inj_tlast``      out    1          last beat of a frame
``inj_tvalid``     out    1          inject beat valid
``inj_tready``     in     1          inject beat accepted
``alq_valid``      in     1          allow-list query valid
``alq_source``     in     128        queried source address
``alq_tag``        in     8          query tag
``alr_valid``      out    1          answer valid
``alr_hit``        out    1          source is allowed
``alr_tag``        out    8          tag of the answered query
``scan_en``        in     1          scan shift enable
``test_mode``      in     1          test mode
``scan_in``        in     16         scan chain inputs
``scan_out``       out    16         scan chain outputs
=================  =====  =========  ===========================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. Until the scan
chains are stitched, ``scan_out`` is held at 0.

Streams
-------

The three streams are AXI4-Stream. A beat is transferred on a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both 1. Byte ``i`` of a beat is
``tdata[8*i+7:8*i]``, and byte 0 of the first beat is byte 0 of the frame, the
first byte of the destination MAC address. Every beat of a frame but the last
has all 32 ``tkeep`` bits set. The last beat has ``tkeep`` set from bit 0
upwards for its 1 to 32 valid bytes. Frames carry no FCS. The engine accepts
frames of 14 to 1,518 bytes on ingress and never sends a frame longer than
1,518 bytes.

``ing_tready`` and ``egr_tvalid`` and ``inj_tvalid`` come from registers. The
engine takes one ingress beat in every cycle while egress is not
back-pressured, except that frames of a single beat are taken at most one
every two cycles. When ``egr_tready`` is held low, ingress stops within 2
cycles, and no beat is lost. Admitted frames leave on egress in their ingress
order, with every byte, ``tkeep`` and ``tlast`` unchanged. ``egr_tuser`` holds
the frame's verdict record on every beat. Frames that are not admitted never
reach egress. The delay from a frame's first ingress beat to its first egress
beat is 28 cycles at most when egress is not back-pressured and no
segment waits for a handshake check (see The challenge).

Frame classification
--------------------

Each ingress frame is classified from its headers.

* Up to two VLAN tags (TPID 0x8100 or 0x88A8) are skipped. The EtherType is
  the two bytes after the last tag.
* A frame from the management path (``ing_tuser[0]`` = 1) with no VLAN tag and
  EtherType 0x88B5 is a configuration frame. It is consumed and never reaches
  egress.
* EtherType 0x0800 is IPv4. A frame with IP protocol 6 is TCP. A TCP frame with
  the more-fragments flag set or a non-zero fragment offset is unresolved.
* EtherType 0x86DD is IPv6. Next header 6 is TCP. Next header 0, 43, 44, 50,
  51, 60, 135, 139, 140, 253 or 254 is an extension header, and the frame is
  unresolved.
* A TCP frame is protected when its destination port equals an enabled entry of
  ``PROTECTED_PORT``. A frame with a third VLAN tag, and an IPv4 or IPv6 TCP
  frame that ends before byte 13 of its TCP header, is unresolved.
* Unresolved frames count as protected, whatever their ports.

Classification reads every byte past the end of the frame (``ing_tkeep`` 0) as
0, whatever ``ing_tdata`` holds there. A frame that ends inside a VLAN tag or
before its EtherType is read the same way, so a last byte of 0x81 where a TPID
can start counts as a tag, and one of 0x08 where the EtherType starts reads as
IPv4. An IPv4 frame that ends before its protocol byte
is class 1, and an IPv6 frame that ends before its next-header byte reads
next header 0 and is unresolved.

A frame that is not protected is admitted. A protected frame is admitted when
``CONTROL.enable`` is 0. Otherwise it is admitted when its source address is on
the allow-list and the frame does not belong to a challenge: an open
connection entry with the same addresses and ports, an allocation for them
whose check is still running (see Connection entries), or a closed entry for
them to which the frame is a request sent again (see Payload of a live entry).
An unresolved frame never belongs to a challenge, and an unresolved frame of a
single beat is taken as from a source that is not allowed. Every other protected frame is dropped, and a
parsed TCP frame among them is handled by the challenge below. An unresolved
frame from a source that is not allowed is dropped without any answer.

A source is allowed for its frames as for the query port: a frame whose first
beat is taken from the first cycle after the 302 that allowed the source
(inject kind 3) has its first beat on inject is taken as allowed. A frame with
the addresses and ports of that 302's request also needs the entry closed, as
given under Connection entries.

Source addresses are 128 bits. An IPv4 address ``a.b.c.d`` is taken as the
IPv4-mapped address ``::ffff:a.b.c.d`` (80 zero bits, 16 one bits, then the 32
address bits) everywhere: in tokens, in the allow-list and on the query port.

Verdict record
--------------

``egr_tuser`` carries this record on every beat of an admitted frame. Only
bit 7 differs between the beats of one frame.

========  ==================================================================
bits      meaning
========  ==================================================================
[2:0]     class: 0 not IP, 1 IP but not TCP, 2 TCP to an unprotected port,
          3 allowed source, 4 engine disabled (``CONTROL.enable`` = 0)
[3]       IPv6
[5:4]     number of VLAN tags (0 to 2)
[6]       management path (``ing_tuser[0]``)
[7]       first beat of the frame
[15:8]    ``ing_tuser`` of the frame's first beat
========  ==================================================================

Bit 7 is 1 on the first beat of every frame and 0 on the others. A receiver
must discard an unfinished frame when a beat with bit 7 set arrives, because a
frame cut by a core reset ends without ``tlast`` (see Resets).

A frame with EtherType 0x88B5 that is not a configuration frame is class 0.
Protected frames whose source is allowed are class 3, resolved or not.

Tokens
------

Tokens are SipHash-2-4 values under one of two 128-bit keys, ``KEY0`` and
``KEY1``. ``KEY_SELECT`` names the current key, and the other key is the
previous one. Key byte ``k`` is bits ``31-8*(k%4)`` down to ``24-8*(k%4)`` of
key register word ``k/4``. SipHash takes the key bytes and the message bytes in
its usual little-endian way.

The message is 24 bytes:

=======  ============================================================
bytes    content
=======  ============================================================
0-15     source address, in network order
16-17    source port, in network order (0 in the HTTP token)
18-19    destination port, in network order
20-23    epoch word, in network order: bit 31 is the domain (0 for the
         connection token, 1 for the HTTP token), bits 30 to 0 are bits
         30 to 0 of the epoch
=======  ============================================================

Each token carries the key slot ``s`` that made it and the parity ``p`` of the
epoch that it was made in. Here ``h`` is the 64-bit SipHash result.

* Connection token, the initial sequence number of the SYN-ACK:
  ``{s, p, h[29:0]}``.
* HTTP token: the 64-bit value ``{s, p, h[61:0]}``, written as 16 hex digits,
  most significant first. The engine writes lower-case digits and accepts
  either case.

A fresh token is made with the current key slot and the current epoch. A token
with key slot ``s`` and parity ``p`` is checked with the key in slot ``s`` and
with the epoch ``E`` when ``p`` equals bit 0 of ``E``, and ``E - 1`` otherwise,
where ``E`` is the current epoch. A token is therefore valid in the epoch that
made it and in the next one, and a check needs exactly one SipHash computation.
The connection token is valid when ``h[29:0]`` of the check equals its bits 29
to 0. The HTTP token is valid when ``h[61:0]`` of the check equals its bits 61
to 0.

The challenge
-------------

The engine answers a client that is not on the allow-list as if it were the
server, until the client has shown a valid HTTP token.

Connection entries
~~~~~~~~~~~~~~~~~~

A connection entry exists for a client connection (source address, source port,
destination port) that has completed the handshake with the engine. The table
has 256 sets of 4 ways. The set and the 24-bit tag come from the 32-bit value
``x = a0 ^ a1 ^ a2 ^ a3 ^ {source port, destination port}``, where ``a0`` to
``a3`` are the source address's 32-bit words, ``a0`` the most significant. The
set is ``x[7:0] ^ x[31:24]`` and the tag is ``x[31:8]``. Two connections with
the same set and tag share one entry. An entry is live while it is valid, and
open while it is live and not closed (see Payload of a live entry).

A new entry takes a way of its set in this order:

1. the lowest invalid way
2. else the oldest way whose entry is closed
3. else the oldest way

A way's age is bits 3 to 0 of the epoch less its age stamp, modulo 16, where
the stamp is bits 3 to 0 of the epoch when the entry was last written (at its
allocation or at the end of a segment that it took). The lowest way wins a
tie. A way taken by an allocation whose check has not ended is never chosen.
The choice, and the admission of an allowed source's frame, see an entry as
closed when the frame's first beat is taken at least 21 cycles after the last
beat of the segment that closed it, and as open again when it is taken at
least 21 cycles after the last beat of a request sent again that reopened
it, with ingress and egress running freely.

Segments
~~~~~~~~

The engine handles each dropped TCP frame of the challenge by its flags.

============================  ===============================================
segment                       action
============================  ===============================================
RST set                       none
SYN set, ACK clear            a SYN-ACK with a fresh connection token
SYN and ACK set               none
ACK set, SYN clear, no entry  the connection token ``ack - 1`` is checked. If
                              it is valid, an entry is made with next
                              expected sequence number ``seq``. The payload,
                              if any, is not taken, so the client sends it
                              again.
ACK set, live entry           payload handled below
ACK clear, SYN clear          none
============================  ===============================================

Entries are looked up by set and tag. A segment of a connection whose check is
still in progress waits for the check. It is handled as a segment of a live
entry if the check passes and ignored if it fails. The engine is sized so that
a request sent right behind its handshake ACK waits only when SipHash work is
queued or when the ACK replaces an entry whose earlier segments are still being
searched or whose stored segments are being taken, and ingress is held while
it waits. An entry whose stored segments are being taken is replaced only
after the last of them has been taken and answered.

Payload of a live entry
~~~~~~~~~~~~~~~~~~~~~~~

An entry in the scanning state takes the payload of a segment whose ``seq``
equals the next expected sequence number, and advances that number by the
whole payload length, also when the request ends inside the segment. A segment that starts up to 65,535 bytes ahead, with at most
128 bytes of payload, is stored as an early segment, if a store slot is free
and the connection holds fewer than 8 slots. When the gap before a stored
segment is filled, the stored segment is taken as if it had arrived then, in
sequence order. A gap filled while the stored segments of another connection
are being taken has its own stored segments taken after those. Other segments
are ignored. From the segment that fills the
gap until its stored segments have been taken, every new segment of that
connection counts as early. A stored segment is freed when it is taken, when its connection's entry
is replaced, or at the second epoch advance after it was stored. If that
advance falls during the replay, the stored segments not yet taken are freed.
A stored segment that lies behind the expected number when its turn comes is
not taken and not answered, and is freed at the second epoch advance. A copy
of a stored segment that arrives while that segment is being taken is
answered with an ACK, ignored (0x008B) or stored again (0x008A), depending on
the cycle. A copy stored again is never taken and is freed at the second
epoch advance. The store holds 32 segments.

The payload of a segment is the bytes that the IP length gives after the TCP
header, cut at the end of the frame. Ethernet padding behind the datagram is
not payload and is never searched. Whether a segment ahead is stored is
judged on the length that its IP header gives, and a stored segment holds the
cut payload. The payload bytes that an entry takes, in sequence order, form the
request. The request is searched at every byte position for the URL marker and the cookie
marker (``URL_MARKER`` and ``COOKIE_MARKER``, 1 to 8 bytes each, case
sensitive, a length of 0 disables a marker) and for the end of the headers,
the four bytes CR LF CR LF. In the final revision it is also searched for a
header token, as described under Header token. Matches may span segments. When a marker's last byte
is found and no token digits are being collected, the following bytes are
collected as token digits. A byte that is not a hex digit ends the collection
without a token. Markers are not searched during a collection, and a marker
counts only when all its bytes lie after the point where the search last
resumed.

The search works on the 32-byte beats of the frame (bytes ``32k`` to
``32k+31``), or on the 32-byte rows of a stored segment, which starts at byte 0
of its first row. A collection that starts or ends in a beat also ends the
marker search for the rest of that beat, and the search resumes at the start of
the next beat with no partial marker match carried over. So at most one
collection starts in each beat. The end of the headers is searched in every
byte.

The request ends in one of two ways, whichever comes first:

* At the sixteenth token digit, the HTTP token is checked. If it is valid, the
  source is put on the allow-list and the client gets a 302 without token
  (template 2). If not, the client gets a 302 with a fresh HTTP token
  (template 0, or 1 when ``CONTROL.cookie`` is set). A valid token whose 302
  is dropped in the response queue puts nothing on the allow-list, and 0x0086
  counts only sources whose 302 was queued. The client is inserted when it
  sends the request again.
* At the end of the headers without a complete token, the client gets a 302
  with a fresh HTTP token.

After either, the entry is closed. A closed entry stays live until it is
replaced. A request sent again to it is dropped and handled as below, whether
the source is allowed or not. Once the source is allowed, the other frames of
its connection are admitted. While it is not, they are dropped.

A request in several segments needs an acknowledgement of each, since a client
sends no more than its window allows and resends unacknowledged data. So every
segment with payload that an entry in the scanning state takes without ending
the request is answered with an ACK (kind 4) of the expected sequence number
just after that segment. A segment that fills a gap is acknowledged up to its
own end, and each stored segment that is then taken gets its own ACK, or the
302 if it ends the request. A segment with payload whose ``seq`` lies behind the expected sequence
number (``0 < expected - seq < 65,536``, a retransmission) is answered with an
ACK of the expected number, and none of its bytes are taken. Early segments
that are stored are not answered.

A closed entry answers a request that is sent again, which is a segment with
ACK set, SYN and RST clear, payload, and a ``seq`` that lies behind the
expected sequence number (``0 < expected - seq < 65,536``). The payload is
judged here on the IP length, so such a segment whose frame ends before its
payload is dropped without an answer and leaves the entry closed. When such a
segment reaches a closed entry, the entry returns to the scanning state
with the expected sequence number set to that ``seq``, with no token digits and
no marker or end-of-headers progress, and the segment is taken. The request is
therefore scanned and answered again, with a fresh token, or with template 2
and an insert when the token is valid. A 302 that was dropped in the response
queue or lost in the network is so sent again when the client retransmits.
Other segments of a closed entry are admitted when the source is allowed, and
are otherwise dropped without an answer.

While stored segments of a connection are being taken, its new segments count
as early, as above. One of them that lies behind the expected sequence number
is then ignored, with no ACK, and does not open a closed entry again, also
when the last stored segment closed the entry just before it.

The Location of every 302 is the text of its template. The engine does not keep
the URL of the request, so a 302 sends the client to the template's page and
not back to the requested one.

Header token
~~~~~~~~~~~~

In the final revision a request can also bring its HTTP token in a header line,
for clients that read the token from a 302 but do not follow the redirect. The
mode is on while ``HEADER_CONTROL.enable`` is 1 and ``HEADER_CONTROL.length``
is 1 to 16. With any other value, the reset value included, the engine behaves
as the base revision, and only the values read from ``REVISION`` and the header
registers differ.

A header token is a header line of the request that consists of:

* CR LF, which ends the line before it
* the name, ``length`` bytes of ``HEADER_NAME`` compared byte by byte, where a
  letter (A to Z, a to z) also matches its other case and every other byte
  must be equal
* a colon (0x3A)
* any number of SP (0x20) and HTAB (0x09) bytes, also none
* the value, whose first 16 bytes are collected as token digits

The CR LF may lie anywhere before the name, also before the point where the
search last resumed. The name, the colon and the whitespace must lie after
that point, as the bytes of a marker must. Any part of the line may be split
across beats, segments and stored segments. The request's first byte never
follows a CR LF, so the request line is never taken for a header line.

The value is collected like the digits behind a marker. The sixteenth hex
digit (either case) ends the request with the token check, and the bytes
behind it are not examined, so a longer value is checked on its first 16
digits. A byte that is not a hex digit before the sixteenth ends the
collection without a token. A value of 15 digits before CR, an empty value and
a quoted value therefore bring no token. The search then resumes at the next
beat, by the per-beat rule below.

The outcomes are those of the markers:

=============================  =========================================================
request                        result
=============================  =========================================================
valid header token             source put on the allow-list, 302 without token
                               (template 2, kind 3)
wrong header token             302 with a fresh token (template 0, or 1 with
                               ``CONTROL.cookie``, kind 2), counted in 0x0087
no complete token before the   302 with a fresh token (kind 2)
end of the headers
=============================  =========================================================

No counter is added. A header token is counted wherever a URL or cookie token
is counted (0x0085, 0x0086 and 0x0087).

Order of tokens
^^^^^^^^^^^^^^^

One collection runs at a time, and the request ends at the first sixteenth
digit, so the first token in request order is the one that is checked. A
marker counts at its last byte and a header at the byte before its value (its
colon or its last SP or HTAB). The first of these positions in the request
starts the collection, and a later one is not searched while the collection
runs. Two that end at the same byte collect the same digits. A URL token in
the request line is therefore checked ahead of a header token, and of two
headers with the name the first is checked. A collection that ends without a
token lets a later marker or header be found, from the next beat on.

The per-beat rule of the markers holds for the header as well. A collection
that starts or ends in a beat ends the search for the name, the colon and the
whitespace for the rest of that beat, with no progress carried over. A header
whose name starts in that beat after the collection is not found, even when
its CR LF is.

Names
^^^^^

A name must consist of token characters (RFC 9110, section 5.6.2), which
excludes CR, LF, SP, HTAB and the colon. The engine is not specified for other
name bytes. A header whose name only starts with the configured name, one with
SP before its colon, and the name inside a value without a CR LF before it do
not match.

Configuration changes
^^^^^^^^^^^^^^^^^^^^^

A write to ``HEADER_CONTROL`` or ``HEADER_NAME`` takes effect for the search
without holding traffic. A segment taken on ingress after the configuration
frame is searched with the new values, one whose last beat was taken less than
100 cycles before the frame's first beat with the old or the new ones, and an
earlier one with the old ones. A stored segment counts as taken when the
segment that fills its gap is taken.

Progress that an entry carries from before the write (a name split across
segments, or a colon whose value has not started) is continued with the new
values, so a header line searched partly before and partly after the write may
or may not be found. The name words should be written ahead of
``HEADER_CONTROL`` in one configuration frame. A collection that has started
is not affected by any header write, also when the mode is turned off.

Responses
---------

Responses leave on the inject stream. ``inj_tuser[2:0]`` names their kind,
``inj_tuser[7]`` is 1 on the first beat of each frame and 0 on the others, and
bits 6 to 3 are 0. As on egress, a receiver must discard an unfinished frame
when a beat with bit 7 set arrives.

==============  ====================================================
inj_tuser[2:0]  kind
==============  ====================================================
0               read reply to a configuration frame
1               SYN-ACK
2               302 with a fresh HTTP token (template 0 or 1)
3               302 after a valid HTTP token (template 2)
4               ACK of a request that has not ended
==============  ====================================================

SYN-ACKs, ACKs and 302s are sent only while ``CONTROL.enable`` and
``CONTROL.respond`` are both 1. With ``CONTROL.respond`` at 0 a request that
ends is not answered, its HTTP token is not checked, and its source is not put
on the allow-list.

Headers
~~~~~~~

Every SYN-ACK, ACK and 302 is built from the segment that caused it:

* Ethernet: destination and source MAC addresses swapped, the VLAN tags of the
  segment copied unchanged, the same EtherType.
* IPv4: version 4, header length 5, TOS 0, total length, identification 0,
  flags 0x4000 (don't fragment), TTL 64, protocol 6, header checksum, source
  and destination addresses swapped.
* IPv6: version 6, traffic class 0, flow label 0, payload length, next header 6,
  hop limit 64, addresses swapped.
* TCP: ports swapped, data offset 5 with no options, urgent pointer 0, window
  ``RESPONSE_WINDOW``, and the checksum over the pseudo-header of the IP
  version, the TCP header and the payload.

A SYN-ACK has flags 0x12, sequence number the connection token and
acknowledgement number the SYN's ``seq + 1``. It has no payload, so it is 54,
58 or 62 bytes long over IPv4 and 74, 78 or 82 bytes long over IPv6.

An ACK has flags 0x10, sequence number the ``ack`` field of the segment, and
acknowledgement number the connection's next expected sequence number after the
segment was handled. It has no payload and the lengths of a SYN-ACK. A stored
segment that is taken takes its ``ack`` field from the segment that filled its
gap. A segment that arrives in sequence during the replay, and every stored
segment taken after it, take the ``ack`` field of the segment that began the
replay.

A 302 has flags 0x19 (FIN, PSH and ACK), sequence number the ``ack`` field of
the segment that ended the request, and acknowledgement number that segment's
``seq`` plus its payload length. A stored segment that ended the request takes
its ``seq`` and length from itself and its ``ack`` field from the segment that
filled its gap. Its payload is template 0, 1 or 2 from the template memory, with
the 16 hex digits of the token written over the 16 bytes at the template's
token offset in templates 0 and 1.

Templates
~~~~~~~~~

The template memory holds 64 rows of 32 bytes. Template ``t`` (0 to 2) is
``TEMPLATE_LENGTH_t`` bytes (1 to 1,024) starting at byte 0 of row
``TEMPLATE_START_t``, taken in row order. Rows wrap from 63 to 0. Its token field starts at byte
``TEMPLATE_TOKEN_t`` of the template and must lie wholly inside it.
``TEMPLATE_SUM_t`` is the 16-bit one's complement sum of the template taken as
big-endian 16-bit words from its first byte, with the token field counted as
zeros and an odd last byte padded with a zero byte. Software computes it, and
the engine adds the token digits and the headers to it for the TCP checksum.

Configuration
-------------

Configuration frames
~~~~~~~~~~~~~~~~~~~~

A configuration frame holds commands of 8 bytes from byte 16 onwards. Bytes 14
and 15 are a sequence number that the engine copies into its replies.

=======  ==========================================================
byte     content
=======  ==========================================================
0        opcode: 0x00 end, 0x01 write, 0x02 read, others are skipped
1        0
2-3      register address, big-endian
4-7      data, big-endian (ignored by a read)
=======  ==========================================================

Commands are carried out in order until an end command or the end of the
frame. A command cut by the end of the frame is ignored. Every command of a
configuration frame has taken effect before the next ingress frame is
classified, and ingress is held while commands are carried out (one a cycle).
Each read sends one reply frame on inject, in command order. A reply may
leave before its configuration frame has ended.

=======  ==========================================================
bytes    content
=======  ==========================================================
0-5      source MAC address of the configuration frame
6-11     destination MAC address of the configuration frame
12-13    0x88B5
14-15    bytes 14 and 15 of the configuration frame
16       0x82
17       0
18-19    register address
20-23    register value after every earlier command, big-endian
24-59    0
=======  ==========================================================

Replies are 60 bytes long.

Registers
~~~~~~~~~

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes. Bits
not listed read 0. Every register returns to its reset value on a core reset.

=============  =====================  ======  ===========  ==========================================
address        name                   access  reset        content
=============  =====================  ======  ===========  ==========================================
0x0000         ``ID``                 RO      0x54434845   identifier
0x0001         ``REVISION``           RO      1 or 2       1 in the base revision, 2 in the final
                                                           revision
0x0002         ``CONTROL``            RW      0            bit 0 ``enable``, bit 1 ``respond``, bit 2
                                                           ``cookie``
0x0003         ``STATUS``             RO                   bit 0 initialization done, bits 13:8
                                                           aging epoch
0x0004         ``EPOCH_SHIFT``        RW      27           bits 4:0, the epoch advances every
                                                           2^EPOCH_SHIFT ticks
0x0005         ``EPOCH``              RW      0            current epoch. A write sets it and
                                                           restarts the tick count
0x0006         ``KEY_SELECT``         RW      0            bit 0, the current key slot
0x0007         ``ALLOW_MAX_AGE``      RW      8            bits 5:0, 1 to 63
0x0008         ``RESPONSE_WINDOW``    RW      0xFFFF       bits 15:0, TCP window of responses
0x0010-0x0013  ``KEY0``               WO      0            key of slot 0, reads 0
0x0014-0x0017  ``KEY1``               WO      0            key of slot 1, reads 0
0x0020-0x0023  ``PROTECTED_PORT``     RW      0            bit 16 enable, bits 15:0 TCP port
0x0030         ``URL_MARKER_LEN``     RW      0            bits 3:0, 0 to 8
0x0031-0x0032  ``URL_MARKER``         RW      0            marker bytes 0 to 7, byte 0 in bits 31:24
                                                           of 0x0031
0x0034         ``COOKIE_MARKER_LEN``  RW      0            bits 3:0, 0 to 8
0x0035-0x0036  ``COOKIE_MARKER``      RW      0            as ``URL_MARKER``
0x0038         ``HEADER_CONTROL``     RW      0            final revision, bit 0 ``enable``, bits
                                                           12:8 ``length``
0x0039-0x003C  ``HEADER_NAME``        RW      0            final revision, name bytes 0 to 15, byte 0
                                                           in bits 31:24 of 0x0039
0x0040         ``TEMPLATE_ADDR``      RW      0            bits 8:3 row, bits 2:0 word
0x0041         ``TEMPLATE_DATA``      RW                   template word at ``TEMPLATE_ADDR``
0x0050+4t      ``TEMPLATE_START_t``   RW      0            bits 5:0, first row of template t
0x0051+4t      ``TEMPLATE_LENGTH_t``  RW      0            bits 10:0, length in bytes
0x0052+4t      ``TEMPLATE_TOKEN_t``   RW      0            bits 10:0, token field offset in bytes
0x0053+4t      ``TEMPLATE_SUM_t``     RW      0            bits 15:0, one's complement sum
0x0080-0x008D  counters               RO      0            see below
=============  =====================  ======  ===========  ==========================================

Word ``w`` of a template row holds bytes ``4w`` to ``4w+3`` of the row, byte
``4w`` in bits 31:24. Each access to ``TEMPLATE_DATA`` moves ``TEMPLATE_ADDR``
to the next word. A write stores the word in a row buffer, and the write of word
7 writes the buffered row into the template memory, so a row must be written
whole, words 0 to 7 in order. A read returns the word from the template memory.
The template memory keeps its contents over a core reset.

``HEADER_CONTROL`` and ``HEADER_NAME`` exist only in the final revision. In the
base revision their addresses read 0 and ignore writes. Bytes of
``HEADER_NAME`` at and above ``length`` are kept and read back but not
compared. For example, the name ``X-CHE-Token`` (11 bytes) is set and the mode
turned on by one configuration frame with these write commands, in order:

=======  ===========  ==========================
address  data         meaning
=======  ===========  ==========================
0x0039   0x582D4348   ``X-CH``
0x003A   0x452D546F   ``E-To``
0x003B   0x6B656E00   ``ken``
0x003C   0x00000000
0x0038   0x00000B01   ``length`` 11, ``enable``
=======  ===========  ==========================

The first command is ``01 00 00 39 58 2D 43 48`` and the last
``01 00 00 38 00 00 0B 01``.

The keys are write-only. Tokens that are being computed keep the key that they
started with, so a key write changes only tokens that start after it. To change
keys without failing live tokens, write the new key into the slot that is not
current and then change ``KEY_SELECT``. A template should only be written
while ``CONTROL.respond`` is 0: a response that is being built during a write
to its template may carry old or new bytes in each row.

Counters are 32 bits and wrap.

=======  ===================================================================
address  counts
=======  ===================================================================
0x0080   frames taken on ingress, configuration frames and discarded frames
         included
0x0081   frames admitted
0x0082   data frames dropped
0x0083   configuration frames
0x0084   SYN-ACKs sent
0x0085   302s with a fresh token sent
0x0086   sources put on the allow-list
0x0087   failed token checks, connection and HTTP
0x0088   token computations dropped because their queue was full, and
         handshake checks not started for want of an in-flight item
0x0089   responses dropped because their queue was full
0x008A   early segments stored
0x008B   segments ahead of the expected number that are not stored
0x008C   stored segments taken
0x008D   cycles in which ingress was held by a full allow-list insert queue
=======  ===================================================================

A response counts as sent when its last beat leaves on inject.

Allow-list
----------

The allow-list holds 4,096 sources in two ways of 2,048 entries. For a source
with 32-bit words ``a0`` to ``a3``, ``x = a0 ^ a1 ^ a2 ^ a3``. The source maps
to entry ``x[10:0] ^ x[31:21]`` of way 0 and entry ``x[21:11] ^ x[10:0]`` of
way 1, and is stored with the 32-bit fingerprint ``x``. Sources with the same
``x`` are not told apart, which never happens for two IPv4 sources.

A stored source is allowed while its age, the aging epoch less its stamp modulo
64, is below ``ALLOW_MAX_AGE``. A valid HTTP token inserts the source with the
current aging epoch as its stamp, into the way that holds the source, else an
empty or expired way, else the way with the older stamp, way 0 on a tie. The
way is chosen when the insert is written, from the entries as every earlier
insert and renewal left them. Inserts are written one at a time, in the order
of their 302s. An insert sees every renewal by a protected frame whose last
beat was taken on ingress before the last beat of its own request frame, and
may or may not see a renewal by a later frame. A protected frame whose source
is allowed renews the stamp, at most once in each aging epoch. A frame whose
source still waits in the insert queue renews nothing, since the insert
writes the new stamp. A renewal that meets another one still waiting to be
written is lost, and a later frame of the source renews the stamp. A scrub walks both ways and clears every entry whose age has
reached ``ALLOW_MAX_AGE``. The aging epoch advances by one after the epoch has
advanced, once a whole scrub pass has finished since its last advance, so an
old stamp can never come back into range.

Query port
~~~~~~~~~~

A query is presented with ``alq_valid`` high for one cycle, with the source and
a tag. Its answer is on ``alr_valid``, ``alr_hit`` and ``alr_tag`` exactly 6
cycles later: a query in the cycle that ends at rising edge ``n`` is answered in
the cycle that starts at edge ``n + 5``. The tag is echoed. ``alr_hit`` is 1
when the source is allowed. A query never changes a stamp. No traffic, insert
or scrub delays an answer. The sender must keep to at most 3 queries in any 8
consecutive cycles. More queries are still answered on time, but they delay the
engine's own lookups and can hold ingress.

A query and an insert of the same source: a query answers 1 from the first
cycle after the 302 that allowed the source (inject kind 3) has its first beat
on inject, and may answer either way while the request that carries the token
is being checked.

Until initialization has finished after a core reset, queries are answered with
``alr_hit`` = 0.

Timebase and epoch
------------------

Each rising edge of ``tb_clk`` is one tick. The engine counts ticks and advances
its 32-bit epoch by one every 2^``EPOCH_SHIFT`` ticks. A write to ``EPOCH``
sets the epoch and restarts the count, and is not an epoch advance. A write to
``EPOCH_SHIFT`` changes only the rate, and the next advance comes within one
new period. The epoch never goes back on its own.

Resets
------

=========  ===================================================================  =====================
reset      effect                                                               minimum length
=========  ===================================================================  =====================
rst_n      The core domain returns to its reset state. ``ing_tready``,          4 cycles of ``clk``
           ``egr_tvalid``, ``inj_tvalid`` and ``alr_valid`` go low as soon as
           ``rst_n`` is low, so no transfer takes place on any port from then
           on. A frame that was leaving on egress or inject ends without
           ``tlast``, and the first beat of the next frame there has the
           first-beat bit set. Registers take their reset values,
           connection entries, stored segments and allow-list entries are
           cleared, queued tokens and responses are lost. The template
           memory keeps its contents.
tb_rst_n   The ticks stop while it is low and start again after it. The epoch   3 cycles of ``tb_clk``
           and every other state are kept. At most one tick is counted at its
           assertion.
=========  ===================================================================  =====================

A core reset ends two rising edges of ``clk`` after ``rst_n`` rises, when its
synchronizer releases the core. A query in the cycle that ends at that second
edge is answered, with 0. A query presented before that is not answered.
A timebase reset ends likewise two rising edges of ``tb_clk`` after
``tb_rst_n`` rises.

After the core reset ends, the engine clears its tables. This initialization takes
2,100 cycles at most. Until it ends, ``ing_tready`` stays low and queries are
answered with ``alr_hit`` = 0. ``STATUS`` bit 0 is then set. After the core
reset the engine drops every ingress beat up to and including the first beat
with ``tlast``, and it counts that frame in counter 0x0080 only. With
``CONTROL`` at 0 after reset, every data frame is admitted, with class 4 when
it is protected.

Both resets may be asserted together, in any order and at any time.

Where requests meet
-------------------

* A query and an insert of one source: see the query port above.
* Back-to-back segments of one connection are taken in order, each with the
  state that the one before it left, with no gap between them.
* A key write while tokens are computed: a token keeps the key that it started
  with. A write to ``KEY_SELECT``, ``EPOCH`` or ``EPOCH_SHIFT`` takes effect for
  tokens that start after it. A token for a segment whose last beat was taken
  less than 100 cycles before the configuration frame's first beat may use the
  old or the new value.
* A write to ``URL_MARKER``, ``URL_MARKER_LEN``, ``COOKIE_MARKER``,
  ``COOKIE_MARKER_LEN`` or ``CONTROL`` follows the same rule: a segment whose
  last beat was taken less than 100 cycles before the configuration frame's
  first beat is searched, and its 302's template chosen by ``CONTROL.cookie``,
  with the old or the new value. The header registers have their own rule
  (see Header token).
* A template write while a response is built: see Registers.
* An early segment stored while another is taken from the store: neither is
  lost. When both use the same memory, the write goes first and taking the
  stored segment waits for it.
* The inject stream carries SYN-ACKs, ACKs, 302s and read replies. A frame is never
  interleaved with another. The responses to the segments of one connection
  leave in the order of those segments. Responses to different connections,
  and read replies against responses, may leave in any order. Read replies
  keep their own order.
* Overload: tokens and responses wait in bounded queues. When a queue is full,
  the new item is dropped and counted (0x0088, 0x0089). The response queue
  holds 8 records, of which 2 are kept for the ends of requests, so a burst of
  SYN-ACKs, ACKs and 302s at the bus rate can be cut short. Verdicts and
  connection entries never wait for a token or a response. A 302 takes about 7
  inject beats, so 3-beat requests at the 200 Gb/s line rate (one every 4.4
  cycles) need about 160% of the inject port, and 302s are then dropped. A
  client whose 302 was dropped gets it when it sends the request again (see
  Payload of a live entry). Read replies are never dropped. Ingress waits
  while a reply has no room.
* A handshake ACK and the check table: an ACK makes an entry only when its
  token check is taken by the SipHash queue and the in-flight entry table
  holds at least three free items (two are kept for write-backs). Otherwise the
  ACK is ignored and counted in 0x0088, and the client's next ACK or
  retransmission tries again. A check that is taken always ends with a pass or
  a fail, which frees its item.
