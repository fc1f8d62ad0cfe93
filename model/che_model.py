import sys

M16 = 0xFFFF
M32 = 0xFFFFFFFF
M64 = (1 << 64) - 1
INFINITY = float("inf")

# Points that the interface document leaves open. Each switch holds the
# reading that the model takes, so that a different answer is one edit.
ASSUME = {
    # a configuration frame is counted in 0x0080 and 0x0083 before its own
    # commands run (the bench also accepts one less for these two counters)
    "count_own_config_frame": True,
    # TCP payload length comes from the IP length fields, and Ethernet
    # padding behind the IP datagram is neither scanned nor acknowledged
    "payload_from_ip_length": True,
    # a segment ahead is stored when its IP length gives at most 128 bytes
    # of payload, and it holds the bytes that its frame carries
    "store_judged_on_ip_length": True,
    # a new connection entry takes the lowest invalid way of its set
    "lowest_invalid_way": True,
    # the age stamp of a connection entry is written at allocation only, and
    # ages compare as (epoch - stamp) modulo 16
    "stamp_on_allocation_only": True,
    # the aging epoch in STATUS reads 0 after a core reset
    "aging_zero_after_reset": True,
    # an insert with both allow-list ways empty or expired takes way 0
    "allow_empty_way_zero_first": True,
    # a frame with a third VLAN tag shows 2 in verdict bits 5:4 and has no
    # source address, so it is never taken as allowed
    "third_tag_vlan_count": 2,
    # a stored segment is taken only when the next expected sequence number
    # reaches exactly its own
    "stored_taken_on_exact_fill": True,
    # the 302 of a replayed segment takes MACs, VLAN tags and addresses from
    # the segment that filled its gap
    "replay_headers_from_filler": True,
    # a stamp renewal happens only while CONTROL.enable is 1
    "renew_only_when_enabled": True,
    # the ACK of a segment that fills a gap acknowledges up to its own end,
    # and each stored segment taken behind it gets an ACK of its own
    "filler_acknowledges_own_end": True,
}

# shifts at or above this never advance the epoch within a bench run
STOPPED_SHIFT = 18

EXTENSION_HEADERS = {0, 43, 44, 50, 51, 60, 135, 139, 140, 253, 254}
# classification reads bytes past the end of a frame as 0, up to this far
HEADER_REACH = 128
VLAN_TPIDS = (0x8100, 0x88A8)
CONFIG_ETHERTYPE = 0x88B5

FIN, SYN, RST, PSH, ACK = 0x01, 0x02, 0x04, 0x08, 0x10

KIND_REPLY, KIND_SYN_ACK, KIND_REDIRECT, KIND_ALLOWED, KIND_ACK = 0, 1, 2, 3, 4
FIRST_BEAT = 0x80

REG_ID = 0x0000
REG_REVISION = 0x0001
REG_CONTROL = 0x0002
REG_STATUS = 0x0003
REG_EPOCH_SHIFT = 0x0004
REG_EPOCH = 0x0005
REG_KEY_SELECT = 0x0006
REG_ALLOW_MAX_AGE = 0x0007
REG_RESPONSE_WINDOW = 0x0008
REG_KEY0 = 0x0010
REG_KEY1 = 0x0014
REG_PROTECTED_PORT = 0x0020
REG_URL_MARKER_LEN = 0x0030
REG_URL_MARKER = 0x0031
REG_COOKIE_MARKER_LEN = 0x0034
REG_COOKIE_MARKER = 0x0035
REG_TEMPLATE_ADDR = 0x0040
REG_TEMPLATE_DATA = 0x0041
REG_TEMPLATE_BASE = 0x0050
REG_COUNTER_BASE = 0x0080

CNT_FRAMES = 0x0080
CNT_ADMITTED = 0x0081
CNT_DROPPED = 0x0082
CNT_CONFIG = 0x0083
CNT_SYN_ACKS = 0x0084
CNT_REDIRECTS = 0x0085
CNT_INSERTS = 0x0086
CNT_FAILED_CHECKS = 0x0087
CNT_TOKEN_DROPS = 0x0088
CNT_RESPONSE_DROPS = 0x0089
CNT_STORED = 0x008A
CNT_NOT_STORED = 0x008B
CNT_TAKEN = 0x008C
CNT_INSERT_HOLD = 0x008D

CONTROL_ENABLE, CONTROL_RESPOND, CONTROL_COOKIE = 1, 2, 4

OP_END, OP_WRITE, OP_READ = 0x00, 0x01, 0x02
REPLY_LENGTH = 60
BEHIND_LIMIT = 65536


class Ambiguous(Exception):
    pass


# siphash-2-4

def _rotl(value, bits):
    return ((value << bits) | (value >> (64 - bits))) & M64


def _sipround(v0, v1, v2, v3):
    v0 = (v0 + v1) & M64
    v1 = _rotl(v1, 13) ^ v0
    v0 = _rotl(v0, 32)
    v2 = (v2 + v3) & M64
    v3 = _rotl(v3, 16) ^ v2
    v0 = (v0 + v3) & M64
    v3 = _rotl(v3, 21) ^ v0
    v2 = (v2 + v1) & M64
    v1 = _rotl(v1, 17) ^ v2
    v2 = _rotl(v2, 32)
    return v0, v1, v2, v3


def siphash24(key, message):
    k0 = int.from_bytes(key[0:8], "little")
    k1 = int.from_bytes(key[8:16], "little")
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573
    tail = len(message) % 8
    blocks = [message[i:i + 8] for i in range(0, len(message) - tail, 8)]
    blocks.append(message[len(message) - tail:] + bytes(7 - tail) + bytes([len(message) & 0xFF]))
    for block in blocks:
        m = int.from_bytes(block, "little")
        v3 ^= m
        for _ in range(2):
            v0, v1, v2, v3 = _sipround(v0, v1, v2, v3)
        v0 ^= m
    v2 ^= 0xFF
    for _ in range(4):
        v0, v1, v2, v3 = _sipround(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


# tokens

def key_bytes(words):
    return b"".join((w & M32).to_bytes(4, "big") for w in words)


def token_message(source, source_port, destination_port, epoch, http):
    word = (0x80000000 if http else 0) | (epoch & 0x7FFFFFFF)
    return (bytes(source) + source_port.to_bytes(2, "big")
            + destination_port.to_bytes(2, "big") + word.to_bytes(4, "big"))


def check_epoch(epoch, parity):
    return epoch if parity == (epoch & 1) else (epoch - 1) & M32


def connection_token(key, slot, epoch, source, source_port, destination_port):
    h = siphash24(key, token_message(source, source_port, destination_port, epoch, False))
    return (slot << 31) | ((epoch & 1) << 30) | (h & 0x3FFFFFFF)


def http_token(key, slot, epoch, source, destination_port):
    h = siphash24(key, token_message(source, 0, destination_port, epoch, True))
    return (slot << 63) | ((epoch & 1) << 62) | (h & ((1 << 62) - 1))


def token_digits(token):
    return "%016x" % token


# checksums

def ones_sum(data, odd_start=False):
    total = 0
    data = bytes(data)
    if odd_start:
        data = b"\0" + data
    if len(data) % 2:
        data += b"\0"
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    return total


def fold(total):
    while total >> 16:
        total = (total & M16) + (total >> 16)
    return total


def internet_checksum(data):
    return ~fold(ones_sum(data)) & M16


def pseudo_header(source, destination, length, ipv6):
    if ipv6:
        return bytes(source) + bytes(destination) + length.to_bytes(4, "big") + bytes([0, 0, 0, 6])
    return bytes(source) + bytes(destination) + bytes([0, 6]) + length.to_bytes(2, "big")


# frame building

def ipv4_mapped(address):
    return bytes(10) + b"\xff\xff" + bytes(address)


def ethernet_header(destination_mac, source_mac, tags, ethertype):
    return bytes(destination_mac) + bytes(source_mac) + b"".join(bytes(t) for t in tags) + ethertype.to_bytes(2, "big")


def ipv4_header(source, destination, protocol, payload_length, identification=0,
                fragment=0x4000, ttl=64, tos=0, options=b""):
    ihl = 5 + len(options) // 4
    header = bytearray([0x40 | ihl, tos])
    header += (ihl * 4 + payload_length).to_bytes(2, "big")
    header += identification.to_bytes(2, "big") + fragment.to_bytes(2, "big")
    header += bytes([ttl, protocol, 0, 0]) + bytes(source) + bytes(destination) + bytes(options)
    header[10:12] = internet_checksum(header).to_bytes(2, "big")
    return bytes(header)


def ipv6_header(source, destination, next_header, payload_length, hop_limit=64):
    return (bytes([0x60, 0, 0, 0]) + payload_length.to_bytes(2, "big")
            + bytes([next_header, hop_limit]) + bytes(source) + bytes(destination))


def tcp_header(source_port, destination_port, seq, ack, flags, window, options=b"", checksum=0):
    offset = 5 + len(options) // 4
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + (seq & M32).to_bytes(4, "big") + (ack & M32).to_bytes(4, "big")
            + bytes([offset << 4, flags]) + window.to_bytes(2, "big")
            + checksum.to_bytes(2, "big") + b"\0\0" + bytes(options))


def tcp_frame(destination_mac, source_mac, source, destination, source_port, destination_port,
              seq, ack, flags, payload=b"", tags=(), window=0xFFFF, options=b"", pad_to=0,
              fragment=0x4000, ip_options=b"", extension=b"", extension_type=None, protocol=6):
    ipv6 = len(source) == 16
    tcp = tcp_header(source_port, destination_port, seq, ack, flags, window, options)
    segment = tcp + bytes(payload)
    checksum = ~fold(ones_sum(pseudo_header(source, destination, len(segment), ipv6)) + ones_sum(segment)) & M16
    segment = segment[:16] + checksum.to_bytes(2, "big") + segment[18:]
    if ipv6:
        first = protocol if extension_type is None else extension_type
        ip = ipv6_header(source, destination, first, len(extension) + len(segment)) + bytes(extension)
        ethertype = 0x86DD
    else:
        ip = ipv4_header(source, destination, protocol, len(segment), fragment=fragment, options=ip_options)
        ethertype = 0x0800
    frame = ethernet_header(destination_mac, source_mac, tags, ethertype) + ip + segment
    if len(frame) < pad_to:
        frame += bytes(pad_to - len(frame))
    return frame


def config_frame(destination_mac, source_mac, sequence, commands, trailer=b""):
    body = bytearray()
    for command in commands:
        op, address = command[0], command[1]
        data = command[2] if len(command) > 2 else 0
        body += bytes([op, 0]) + address.to_bytes(2, "big") + (data & M32).to_bytes(4, "big")
    return (ethernet_header(destination_mac, source_mac, (), CONFIG_ETHERTYPE)
            + sequence.to_bytes(2, "big") + bytes(body) + bytes(trailer))


# parsing

def _be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def _be32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


class Parsed:
    def __init__(self):
        self.kind = "other"
        self.tags = []
        self.third_tag = False
        self.ethertype = None
        self.ipv6 = False
        self.source = None
        self.destination = None
        self.source_port = self.destination_port = 0
        self.seq = self.ack = self.flags = 0
        self.payload = b""
        self.payload_offset = 0
        self.ip_length = 0


def parse(data):
    p = Parsed()
    p.length = len(data)
    view = bytes(data) + bytes(HEADER_REACH)
    p.destination_mac = view[0:6]
    p.source_mac = view[6:12]
    offset = 12
    while len(p.tags) < 2 and _be16(view, offset) in VLAN_TPIDS:
        p.tags.append(view[offset:offset + 4])
        offset += 4
    p.ethertype = _be16(view, offset)
    l3 = offset + 2
    if len(p.tags) == 2 and p.ethertype in VLAN_TPIDS:
        p.third_tag = True
        p.kind = "unresolved"
        return p
    if p.ethertype == 0x0800:
        ihl = view[l3] & 0x0F
        protocol = view[l3 + 9]
        fragment = _be16(view, l3 + 6)
        p.source = ipv4_mapped(view[l3 + 12:l3 + 16])
        p.destination = view[l3 + 16:l3 + 20]
        tcp = l3 + 4 * ihl
        ip_payload = _be16(view, l3 + 2) - 4 * ihl
        if protocol != 6:
            p.kind = "ip"
            return p
        if fragment & 0x3FFF:
            p.kind = "unresolved"
            return p
    elif p.ethertype == 0x86DD:
        p.ipv6 = True
        next_header = view[l3 + 6]
        p.source = view[l3 + 8:l3 + 24]
        p.destination = view[l3 + 24:l3 + 40]
        tcp = l3 + 40
        ip_payload = _be16(view, l3 + 4)
        if next_header in EXTENSION_HEADERS:
            p.kind = "unresolved"
            return p
        if next_header != 6:
            p.kind = "ip"
            return p
    else:
        return p
    if len(data) < tcp + 14:
        p.kind = "unresolved"
        return p
    p.kind = "tcp"
    p.source_port = _be16(data, tcp)
    p.destination_port = _be16(data, tcp + 2)
    p.seq = _be32(data, tcp + 4)
    p.ack = _be32(data, tcp + 8)
    p.flags = data[tcp + 13]
    data_offset = 4 * (data[tcp + 12] >> 4)
    p.payload_offset = tcp + data_offset
    if ASSUME["payload_from_ip_length"]:
        length = ip_payload - data_offset
    else:
        length = len(data) - p.payload_offset
    p.ip_length = length
    if length < 0 or p.payload_offset > len(data):
        p.payload = None
    else:
        p.payload = bytes(data[p.payload_offset:p.payload_offset + length])
    return p


def address_words(source):
    return [_be32(source, 4 * i) for i in range(4)]


def connection_hash(source, source_port, destination_port):
    x = 0
    for word in address_words(source):
        x ^= word
    x ^= (source_port << 16) | destination_port
    return ((x & 0xFF) ^ (x >> 24)), x >> 8


def connection_of(p):
    return (bytes(p.source), bytes(p.destination), p.source_port, p.destination_port)


def allow_fingerprint(source):
    x = 0
    for word in address_words(source):
        x ^= word
    return x


def allow_indexes(x):
    return (x & 0x7FF) ^ (x >> 21), ((x >> 11) & 0x7FF) ^ (x & 0x7FF)


def is_hex(byte):
    return chr(byte) in "0123456789abcdefABCDEF"


# state

class Span:
    def __init__(self, low, high=None):
        self.low = low
        self.high = low if high is None else high

    def copy(self):
        return Span(self.low, self.high)

    def exact(self):
        return self.low == self.high

    def __repr__(self):
        return "Span(%s, %s)" % (self.low, self.high)


class Entry:
    def __init__(self, set_index, way, tag, next_seq, stamp):
        self.set_index = set_index
        self.way = way
        self.tag = tag
        self.next_seq = next_seq
        self.stamp = stamp
        self.write_stamp = stamp
        self.closed = False
        self.collecting = False
        self.digits = ""
        self.history = b""
        self.blocked = False
        self.tail = b""
        self.replay_pending = False
        self.filler = None
        self.fill_mark = 0


class Slot:
    def __init__(self, entry, seq, data):
        self.entry = entry
        self.seq = seq
        self.data = data
        self.advances = Span(0)


class AllowEntry:
    def __init__(self, fingerprint, stamp):
        self.fingerprint = fingerprint
        self.stamp = stamp


class Engine:
    def __init__(self):
        self.templates = [None] * 64
        self.egress = []
        self.inject = []
        self.replies = []
        self.frame_id = 0
        self.reset_core()

    # core reset

    def reset_core(self):
        self.control = 0
        self.epoch_shift = 27
        self.epoch = 0
        self.key_select = 0
        self.allow_max_age = 8
        self.response_window = 0xFFFF
        self.keys = [[0] * 4, [0] * 4]
        self.protected = [0] * 4
        self.url_length = 0
        self.url_words = [0, 0]
        self.cookie_length = 0
        self.cookie_words = [0, 0]
        self.template_address = 0
        self.template_regs = [[0, 0, 0, 0] for _ in range(3)]
        self.row_buffer = [0] * 8
        self.counters = [0] * 14
        self.aging = Span(0) if ASSUME["aging_zero_after_reset"] else Span(0, INFINITY)
        self.sets = [[None] * 4 for _ in range(256)]
        self.store = []
        self.allow = [[None] * 2048, [None] * 2048]
        self.unsettled = set()
        self.closing = set()
        self.discard_next = True
        self.last_check = {}

    def running(self):
        return self.epoch_shift < STOPPED_SHIFT

    def advance_store(self, low, high):
        for slot in self.store:
            slot.advances.low += low
            slot.advances.high += high

    def count(self, address, amount=1):
        index = address - REG_COUNTER_BASE
        self.counters[index] = (self.counters[index] + amount) & M32

    # time passing

    def wait(self, cycles, tick_cycles=10):
        # a wait with a running epoch advances it by a count known only
        # within bounds, and the aging epoch by at most one a scrub pass
        if not self.running():
            return
        ticks = cycles // tick_cycles
        period = 1 << self.epoch_shift
        self.advance_store(max(0, (ticks - 2) // period), INFINITY)
        self.aging.high = INFINITY
        self.epoch = None

    def settle(self):
        if self.running():
            self.advance_store(0, INFINITY)
            self.aging.high = INFINITY
            self.epoch = None

    def pin_aging(self, value):
        if not (self.aging.low <= value <= self.aging.high):
            raise Ambiguous("aging epoch %d outside %r" % (value, self.aging))
        self.aging = Span(value)

    def drain(self):
        for entry in self.live_entries():
            if entry.replay_pending:
                self.replay(entry)
        self.unsettled = set()
        self.closing = set()
        self.settle()

    def live_entries(self):
        return [e for ways in self.sets for e in ways if e is not None]

    # frames

    def frame(self, data, user=0, behind=False):
        data = bytes(data)
        if self.discard_next:
            self.discard_next = False
            self.count(CNT_FRAMES)
            return "discarded"
        self.count(CNT_FRAMES)
        p = parse(data)
        p.user = user
        p.data = data
        if (user & 1) and not p.tags and p.ethertype == CONFIG_ETHERTYPE:
            self.count(CNT_CONFIG)
            self.configure(data)
            return "config"
        protected = p.kind == "unresolved" or (p.kind == "tcp" and self.is_protected(p.destination_port))
        if not protected:
            return self.admit(p, {"other": 0, "ip": 1, "tcp": 2}[p.kind])
        if not self.control & CONTROL_ENABLE:
            return self.admit(p, 4)
        allowed = p.source is not None and self.allowed(p.source)
        changing = p.source is not None and allow_fingerprint(p.source) in self.unsettled
        entry = self.find_entry(p) if p.kind == "tcp" else None
        if allowed:
            self.renew(p.source)
        if (allowed or changing) and entry is not None and entry.replay_pending:
            if behind:
                raise Ambiguous("allowed source's segment while its stored segments wait to be taken")
            self.replay(entry)
        outside_challenge = entry is None or entry.closed
        if (allowed or changing) and outside_challenge and self.is_resend(entry, p):
            outside_challenge = False
        if allowed and entry in self.closing:
            raise Ambiguous("frame of an allowed source while its entry is being closed")
        if changing and outside_challenge:
            # the insert or the replacement of this source may not be
            # written yet when the frame is looked up
            raise Ambiguous("frame of a source whose allow-list entry is being written")
        if allowed and outside_challenge:
            return self.admit(p, 3)
        self.count(CNT_DROPPED)
        if p.kind == "tcp":
            self.challenge(p, entry, behind)
        return "dropped"

    def is_protected(self, port):
        return any((r >> 16) & 1 and (r & M16) == port for r in self.protected)

    def admit(self, p, verdict_class):
        ipv6 = 1 if p.ipv6 and verdict_class != 0 else 0
        vlans = ASSUME["third_tag_vlan_count"] if p.third_tag else len(p.tags)
        tuser = verdict_class | (ipv6 << 3) | (vlans << 4) | ((p.user & 1) << 6) | ((p.user & 0xFF) << 8)
        self.count(CNT_ADMITTED)
        self.egress.append({"data": p.data, "tuser": tuser, "frame": self.frame_id})
        return "admitted"

    # connection table

    def find_entry(self, p):
        set_index, tag = connection_hash(p.source, p.source_port, p.destination_port)
        for entry in self.sets[set_index]:
            if entry is not None and entry.tag == tag:
                return entry
        return None

    def allocate(self, p):
        set_index, tag = connection_hash(p.source, p.source_port, p.destination_port)
        ways = self.sets[set_index]
        free = [w for w in range(4) if ways[w] is None]
        if free:
            way = free[0] if ASSUME["lowest_invalid_way"] else free[-1]
        else:
            way = self.victim(ways)
            self.evict(ways[way])
        entry = Entry(set_index, way, tag, p.seq, self.epoch & 0xF)
        ways[way] = entry
        return entry

    def victim(self, ways):
        # an entry whose replay may close it, or whose close may not be
        # written yet, is taken as open and as closed
        closed = [w for w in range(4) if ways[w].closed and ways[w] not in self.closing]
        closing = [w for w in range(4) if ways[w].replay_pending or ways[w] in self.closing]
        choices = set()
        for seen in (closed, closed + closing):
            for use_write in (False, True):
                choices.add(self.oldest_way(ways, seen or range(4), use_write))
        if len(choices) > 1:
            raise Ambiguous("victim depends on when entry stamps or states are written")
        return choices.pop()

    def oldest_way(self, ways, candidates, use_write):
        now = self.epoch & 0xF
        ages = {w: (now - (ways[w].write_stamp if use_write else ways[w].stamp)) & 0xF for w in candidates}
        oldest = max(ages.values())
        return min(w for w in candidates if ages[w] == oldest)

    def evict(self, entry):
        # an allocation waits until the replay of the entry it replaces ends
        if entry.replay_pending:
            self.replay(entry)
        self.store = [s for s in self.store if s.entry is not entry]
        self.sets[entry.set_index][entry.way] = None

    def touch(self, entry):
        if self.epoch is not None:
            entry.write_stamp = self.epoch & 0xF

    # challenge

    def need_epoch(self):
        if self.epoch is None:
            raise Ambiguous("token work while the epoch is not known")
        return self.epoch

    def challenge(self, p, entry, behind):
        if p.payload is None:
            raise Ambiguous("TCP payload length does not fit the frame")
        flags = p.flags
        if flags & RST:
            return
        if flags & SYN:
            if flags & ACK:
                return
            epoch = self.need_epoch()
            slot = self.key_select
            isn = connection_token(key_bytes(self.keys[slot]), slot, epoch, p.source,
                                   p.source_port, p.destination_port)
            self.respond(KIND_SYN_ACK, p, isn, (p.seq + 1) & M32, SYN | ACK, None, None)
            return
        if not flags & ACK:
            return
        key = connection_hash(p.source, p.source_port, p.destination_port)
        if entry is None:
            if behind and self.last_check.get(key) is False:
                return
            token = (p.ack - 1) & M32
            slot, parity = token >> 31, (token >> 30) & 1
            epoch = check_epoch(self.need_epoch(), parity)
            expected = connection_token(key_bytes(self.keys[slot]), slot, epoch, p.source,
                                        p.source_port, p.destination_port)
            if (expected & 0x3FFFFFFF) == (token & 0x3FFFFFFF):
                self.last_check[key] = True
                self.allocate(p)
            else:
                self.last_check[key] = False
                self.count(CNT_FAILED_CHECKS)
            return
        self.segment(entry, p, behind)

    def segment(self, entry, p, behind):
        if entry.replay_pending:
            if behind:
                if p.payload and self.is_behind(entry, p):
                    raise Ambiguous("retransmission while stored segments wait to be taken")
                self.early(entry, p)
                return
            self.replay(entry)
        if entry.closed:
            if not p.payload or not self.is_behind(entry, p):
                return
            self.reopen(entry, p.seq)
        distance = (p.seq - entry.next_seq) & M32
        if distance == 0:
            if p.payload:
                self.take(entry, p.payload, p.payload_offset % 32, p, p.seq, p.ack)
                entry.next_seq = (entry.next_seq + len(p.payload)) & M32
                self.touch(entry)
            fills = not entry.closed and self.slot_at(entry, entry.next_seq) is not None
            if p.payload and not entry.closed and (not fills or ASSUME["filler_acknowledges_own_end"]):
                self.acknowledge(entry, p, p.ack)
            if fills:
                entry.replay_pending = True
                entry.filler = p
                entry.fill_mark = self.responses_of(p)
        elif distance < BEHIND_LIMIT:
            self.early(entry, p)
        elif p.payload and self.is_behind(entry, p):
            self.acknowledge(entry, p, p.ack)

    def is_behind(self, entry, p):
        return 0 < (entry.next_seq - p.seq) & M32 < BEHIND_LIMIT

    def is_resend(self, entry, p):
        if entry is None or not entry.closed:
            return False
        if p.flags & (SYN | RST) or not p.flags & ACK or not self.is_behind(entry, p):
            return False
        # the engine judges payload on the IP length, the challenge on the
        # bytes left after the cut
        if p.payload is None or (p.ip_length > 0 and not p.payload):
            raise Ambiguous("segment behind a closed entry whose payload is cut away")
        return bool(p.payload)

    def reopen(self, entry, seq):
        # a closed entry that still owns stored segments would replay them
        # against the resent request, which the interface does not describe
        if any(s.entry is entry for s in self.store):
            raise Ambiguous("closed entry reopened while it holds stored segments")
        entry.closed = False
        entry.next_seq = seq
        entry.collecting = False
        entry.digits = ""
        entry.history = b""
        entry.blocked = False
        entry.tail = b""

    def acknowledge(self, entry, p, seq):
        self.respond(KIND_ACK, p, seq, entry.next_seq, ACK, None, None)

    def responses_of(self, p):
        connection = connection_of(p)
        return sum(1 for item in self.inject if item["connection"] == connection)

    def age_store(self):
        kept = []
        for slot in self.store:
            if slot.advances.low >= 2:
                continue
            if slot.advances.high >= 2:
                raise Ambiguous("a stored segment may or may not have aged out")
            kept.append(slot)
        self.store = kept

    def slot_at(self, entry, seq):
        self.age_store()
        for slot in self.store:
            if slot.entry is entry and slot.seq == seq:
                return slot
        return None

    def early(self, entry, p):
        if not p.payload:
            raise Ambiguous("early segment without payload")
        self.age_store()
        own = sum(1 for s in self.store if s.entry is entry)
        size = p.ip_length if ASSUME["store_judged_on_ip_length"] else len(p.payload)
        if size <= 128 and len(self.store) < 32 and own < 8:
            self.store.append(Slot(entry, p.seq, p.payload))
            self.count(CNT_STORED)
        else:
            self.count(CNT_NOT_STORED)

    def replay(self, entry):
        entry.replay_pending = False
        filler = entry.filler
        while not entry.closed:
            slot = self.slot_at(entry, entry.next_seq)
            if slot is None:
                break
            self.store.remove(slot)
            self.count(CNT_TAKEN)
            if self.responses_of(filler) != entry.fill_mark:
                raise Ambiguous("replayed segment answers after responses of later segments")
            self.take(entry, slot.data, 0, filler, slot.seq, filler.ack)
            entry.next_seq = (entry.next_seq + len(slot.data)) & M32
            self.touch(entry)
            if not entry.closed and ASSUME["filler_acknowledges_own_end"]:
                self.acknowledge(entry, filler, filler.ack)
            entry.fill_mark = self.responses_of(filler)
        if not entry.closed and not ASSUME["filler_acknowledges_own_end"]:
            self.acknowledge(entry, filler, filler.ack)

    # scanner

    def markers(self):
        found = []
        for length, words in ((self.url_length, self.url_words), (self.cookie_length, self.cookie_words)):
            if length:
                raw = key_bytes(words)
                found.append(raw[:min(length, 8)])
        return found

    def take(self, entry, payload, phase, p, seq, ack):
        markers = self.markers()
        for i, byte in enumerate(payload):
            if i and (phase + i) % 32 == 0:
                self.end_beat(entry)
            entry.tail = (entry.tail + bytes([byte]))[-4:]
            if entry.collecting:
                if is_hex(byte):
                    entry.digits += chr(byte)
                    if len(entry.digits) == 16:
                        self.finish(entry, p, seq, ack, len(payload), entry.digits)
                        return
                    continue
                entry.collecting = False
                entry.digits = ""
                entry.blocked = True
            elif not entry.blocked:
                entry.history = (entry.history + bytes([byte]))[-8:]
                for marker in markers:
                    if entry.history.endswith(marker):
                        entry.collecting = True
                        entry.digits = ""
                        entry.blocked = True
                        entry.history = b""
                        break
            if entry.tail == b"\r\n\r\n":
                self.finish(entry, p, seq, ack, len(payload), None)
                return
        self.end_beat(entry)

    def end_beat(self, entry):
        if entry.blocked:
            entry.blocked = False
            entry.history = b""

    def finish(self, entry, p, seq, ack, length, digits):
        entry.closed = True
        entry.collecting = False
        self.closing.add(entry)
        self.touch(entry)
        if not self.control & CONTROL_RESPOND:
            return
        response_ack = (seq + length) & M32
        if digits is not None:
            token = int(digits, 16)
            slot, parity = token >> 63, (token >> 62) & 1
            epoch = check_epoch(self.need_epoch(), parity)
            expected = http_token(key_bytes(self.keys[slot]), slot, epoch, p.source, p.destination_port)
            if (expected ^ token) & ((1 << 62) - 1) == 0:
                self.insert(p.source)
                self.count(CNT_INSERTS)
                self.redirect(KIND_ALLOWED, p, ack, response_ack)
                return
            self.count(CNT_FAILED_CHECKS)
        self.redirect(KIND_REDIRECT, p, ack, response_ack)

    def redirect(self, kind, p, seq, ack):
        if kind == KIND_ALLOWED:
            template = 2
            token = None
        else:
            template = 1 if self.control & CONTROL_COOKIE else 0
            epoch = self.need_epoch()
            slot = self.key_select
            token = http_token(key_bytes(self.keys[slot]), slot, epoch, p.source, p.destination_port)
        self.respond(kind, p, seq, ack, FIN | PSH | ACK, template, token)

    # responses

    def template_payload(self, template, token):
        start, length, offset, total = self.template_regs[template]
        rows = (length + 31) // 32
        raw = b""
        for row in range(start, start + rows):
            if row > 63 or self.templates[row] is None:
                raise Ambiguous("template %d reads an unwritten row" % template)
            raw += self.templates[row]
        payload = bytearray(raw[:length])
        contribution = total
        if token is not None:
            digits = token_digits(token).encode()
            if offset + 16 > length:
                raise Ambiguous("token field outside template %d" % template)
            payload[offset:offset + 16] = digits
            contribution += ones_sum(digits, odd_start=bool(offset & 1))
        return bytes(payload), contribution

    def respond(self, kind, p, seq, ack, flags, template, token):
        if not (self.control & CONTROL_ENABLE and self.control & CONTROL_RESPOND):
            return
        if template is None:
            payload, payload_sum = b"", 0
        else:
            payload, payload_sum = self.template_payload(template, token)
        if not payload and template is not None:
            raise Ambiguous("template %d is empty" % template)
        tcp = tcp_header(p.destination_port, p.source_port, seq, ack, flags, self.response_window)
        length = len(tcp) + len(payload)
        if p.ipv6:
            source, destination = p.destination, p.source
        else:
            source, destination = p.destination, p.source[12:16]
        total = ones_sum(pseudo_header(source, destination, length, p.ipv6)) + ones_sum(tcp) + payload_sum
        checksum = ~fold(total) & M16
        tcp = tcp[:16] + checksum.to_bytes(2, "big") + tcp[18:]
        if p.ipv6:
            ip = ipv6_header(source, destination, 6, length)
            ethertype = 0x86DD
        else:
            ip = ipv4_header(source, destination, 6, length)
            ethertype = 0x0800
        frame = ethernet_header(p.source_mac, p.destination_mac, p.tags, ethertype) + ip + tcp + payload
        if len(frame) > 1518:
            raise Ambiguous("response longer than 1518 bytes")
        self.inject.append({"kind": kind, "data": frame, "frame": self.frame_id, "connection": connection_of(p)})
        if kind == KIND_SYN_ACK:
            self.count(CNT_SYN_ACKS)
        elif kind == KIND_REDIRECT:
            self.count(CNT_REDIRECTS)

    # allow-list

    def age_of(self, stamp):
        return max(0, self.aging.low - stamp.high), self.aging.high - stamp.low

    def lookup_allow(self, source):
        x = allow_fingerprint(source)
        indexes = allow_indexes(x)
        for way in (0, 1):
            item = self.allow[way][indexes[way]]
            if item is not None and item.fingerprint == x:
                return way, indexes[way], item
        return None

    def expired(self, item):
        low, high = self.age_of(item.stamp)
        if low >= self.allow_max_age:
            return True
        if high < self.allow_max_age:
            return False
        raise Ambiguous("allow-list age straddles ALLOW_MAX_AGE")

    def allowed(self, source):
        found = self.lookup_allow(source)
        if found is None:
            return False
        way, index, item = found
        if self.expired(item):
            self.allow[way][index] = None
            return False
        return True

    def renew(self, source):
        if ASSUME["renew_only_when_enabled"] and not self.control & CONTROL_ENABLE:
            return
        found = self.lookup_allow(source)
        if found is not None:
            found[2].stamp = self.aging.copy()

    def insert(self, source):
        x = allow_fingerprint(source)
        indexes = allow_indexes(x)
        items = [self.allow[w][indexes[w]] for w in (0, 1)]
        holders = [w for w in (0, 1) if items[w] is not None and items[w].fingerprint == x]
        if holders:
            way = holders[0]
        else:
            open_ways = [w for w in (0, 1) if items[w] is None or self.expired(items[w])]
            if open_ways:
                way = open_ways[0] if ASSUME["allow_empty_way_zero_first"] else open_ways[-1]
            else:
                s0, s1 = items[0].stamp, items[1].stamp
                if s0.high < s1.low:
                    way = 0
                elif s1.high < s0.low:
                    way = 1
                elif s0.exact() and s1.exact() and s0.low == s1.low:
                    way = 0
                else:
                    raise Ambiguous("older allow-list stamp not known")
        replaced = self.allow[way][indexes[way]]
        if replaced is not None and replaced.fingerprint != x:
            self.unsettled.add(replaced.fingerprint)
        if not holders or self.expired(items[holders[0]]):
            self.unsettled.add(x)
        self.allow[way][indexes[way]] = AllowEntry(x, self.aging.copy())

    def query(self, source):
        return 1 if self.allowed(bytes(source)) else 0

    # configuration

    def configure(self, data):
        sequence = data[14:16]
        offset = 16
        while offset + 8 <= len(data):
            op = data[offset]
            address = _be16(data, offset + 2)
            value = _be32(data, offset + 4)
            offset += 8
            if op == OP_END:
                break
            if op == OP_WRITE:
                self.write(address, value)
            elif op == OP_READ:
                value, known = self.read(address)
                self.replies.append({
                    "destination": bytes(data[6:12]), "source": bytes(data[0:6]),
                    "sequence": _be16(sequence, 0), "address": address,
                    "value": value, "known": known, "frame": self.frame_id})

    def write(self, address, value):
        if address == REG_CONTROL:
            self.control = value & 7
        elif address == REG_EPOCH_SHIFT:
            was_running = self.running()
            self.epoch_shift = value & 0x1F
            if self.running():
                self.epoch = None
                self.advance_store(0, INFINITY)
                self.aging.high = INFINITY
            elif was_running:
                self.epoch = None
                self.aging.high += 1
        elif address == REG_EPOCH:
            self.epoch = None if self.running() else value
        elif address == REG_KEY_SELECT:
            self.key_select = value & 1
        elif address == REG_ALLOW_MAX_AGE:
            self.allow_max_age = value & 0x3F
        elif address == REG_RESPONSE_WINDOW:
            self.response_window = value & M16
        elif REG_KEY0 <= address < REG_KEY0 + 8:
            self.keys[(address - REG_KEY0) // 4][address & 3] = value
        elif REG_PROTECTED_PORT <= address < REG_PROTECTED_PORT + 4:
            self.protected[address - REG_PROTECTED_PORT] = value & 0x1FFFF
        elif address == REG_URL_MARKER_LEN:
            self.url_length = value & 0xF
        elif address in (REG_URL_MARKER, REG_URL_MARKER + 1):
            self.url_words[address - REG_URL_MARKER] = value
        elif address == REG_COOKIE_MARKER_LEN:
            self.cookie_length = value & 0xF
        elif address in (REG_COOKIE_MARKER, REG_COOKIE_MARKER + 1):
            self.cookie_words[address - REG_COOKIE_MARKER] = value
        elif address == REG_TEMPLATE_ADDR:
            self.template_address = value & 0x1FF
        elif address == REG_TEMPLATE_DATA:
            word = self.template_address & 7
            self.row_buffer[word] = value
            if word == 7:
                self.templates[self.template_address >> 3] = key_bytes(self.row_buffer)
            self.template_address = (self.template_address + 1) & 0x1FF
        elif REG_TEMPLATE_BASE <= address < REG_TEMPLATE_BASE + 12:
            template, field = divmod(address - REG_TEMPLATE_BASE, 4)
            mask = (0x3F, 0x7FF, 0x7FF, M16)[field]
            self.template_regs[template][field] = value & mask

    def read(self, address):
        known = M32
        if address == REG_ID:
            value = 0x54434845
        elif address == REG_REVISION:
            value = 1
        elif address == REG_CONTROL:
            value = self.control
        elif address == REG_STATUS:
            value = 1
            if self.aging.exact():
                value |= (self.aging.low & 0x3F) << 8
            else:
                known = 0xFFFFC0FF
        elif address == REG_EPOCH_SHIFT:
            value = self.epoch_shift
        elif address == REG_EPOCH:
            if self.epoch is None:
                value, known = 0, 0
            else:
                value = self.epoch
        elif address == REG_KEY_SELECT:
            value = self.key_select
        elif address == REG_ALLOW_MAX_AGE:
            value = self.allow_max_age
        elif address == REG_RESPONSE_WINDOW:
            value = self.response_window
        elif REG_PROTECTED_PORT <= address < REG_PROTECTED_PORT + 4:
            value = self.protected[address - REG_PROTECTED_PORT]
        elif address == REG_URL_MARKER_LEN:
            value = self.url_length
        elif address in (REG_URL_MARKER, REG_URL_MARKER + 1):
            value = self.url_words[address - REG_URL_MARKER]
        elif address == REG_COOKIE_MARKER_LEN:
            value = self.cookie_length
        elif address in (REG_COOKIE_MARKER, REG_COOKIE_MARKER + 1):
            value = self.cookie_words[address - REG_COOKIE_MARKER]
        elif address == REG_TEMPLATE_ADDR:
            value = self.template_address
        elif address == REG_TEMPLATE_DATA:
            row = self.templates[self.template_address >> 3]
            if row is None:
                raise Ambiguous("read of an unwritten template row")
            word = self.template_address & 7
            value = _be32(row, 4 * word)
            self.template_address = (self.template_address + 1) & 0x1FF
        elif REG_TEMPLATE_BASE <= address < REG_TEMPLATE_BASE + 12:
            template, field = divmod(address - REG_TEMPLATE_BASE, 4)
            value = self.template_regs[template][field]
        elif REG_COUNTER_BASE <= address < REG_COUNTER_BASE + 14:
            value = self.counters[address - REG_COUNTER_BASE]
        else:
            value = 0
        return value, known

    # scenarios

    def apply(self, event):
        kind = event[0]
        if kind == "frame":
            return self.frame(event[1], *event[2:])
        if kind == "query":
            return self.query(event[1])
        if kind == "drain":
            return self.drain()
        if kind == "wait":
            return self.wait(event[1])
        if kind == "reset_core":
            return self.reset_core()
        if kind == "pin_aging":
            return self.pin_aging(event[1])
        if kind == "reset_timebase":
            return None
        raise ValueError("unknown event %r" % (kind,))


def run_scenario(events):
    # events are tuples: ("frame", bytes, tuser, behind), ("query", source),
    # ("drain",), ("wait", cycles), ("reset_core",), ("reset_timebase",),
    # ("pin_aging", value)
    engine = Engine()
    answers = []
    for event in events:
        result = engine.apply(event)
        if event[0] == "query":
            answers.append(result)
        if event[0] == "frame":
            engine.frame_id += 1
    return {"egress": engine.egress, "inject": engine.inject,
            "replies": engine.replies, "queries": answers}


# self-test

def _check(condition, text):
    if not condition:
        raise AssertionError(text)


def self_test():
    key = bytes(range(16))
    _check(siphash24(key, b"") == 0x726FDB47DD0E0E31, "siphash empty message")
    _check(siphash24(key, bytes(range(15))) == 0xA129CA6149BE45E5, "siphash 15 bytes")
    _check(siphash24(key, bytes(range(24))) == 0xB8AD50C6F649AF94, "siphash 24 bytes")
    _check(siphash24(key, bytes(range(63))) == 0x958A324CEB064572, "siphash 63 bytes")

    # the worked example of RFC 1071 section 3
    _check(fold(ones_sum(bytes([0x00, 0x01, 0xF2, 0x03, 0xF4, 0xF5, 0xF6, 0xF7]))) == 0xDDF2, "ones sum")
    header = ipv4_header(bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2]), 6, 20)
    _check(fold(ones_sum(header)) == M16, "ipv4 header checksum")

    # key words map to key bytes most significant byte first
    _check(key_bytes([0x00010203, 0x04050607, 0x08090A0B, 0x0C0D0E0F]) == key, "key byte order")

    # a redirect from the template sum must carry a valid TCP checksum
    engine = Engine()
    engine.discard_next = False
    text = b"HTTP/1.1 302 Found\r\nLocation: /?tok=XXXXXXXXXXXXXXXX\r\n\r\n"
    rows = text + bytes(64 - len(text))
    engine.templates[0] = rows[:32]
    engine.templates[1] = rows[32:]
    offset = text.index(b"X")
    blank = bytearray(text)
    blank[offset:offset + 16] = bytes(16)
    engine.template_regs[0] = [0, len(text), offset, fold(ones_sum(blank))]
    engine.control = CONTROL_ENABLE | CONTROL_RESPOND
    engine.protected[0] = 0x10000 | 80
    engine.url_length = 4
    engine.url_words = [int.from_bytes(b"tok=", "big"), 0]
    engine.keys[0] = [0x00010203, 0x04050607, 0x08090A0B, 0x0C0D0E0F]
    engine.epoch = 0x1234
    client_ip, server_ip = bytes([192, 0, 2, 7]), bytes([198, 51, 100, 1])
    client_mac, server_mac = bytes.fromhex("020000000007"), bytes.fromhex("020000000001")
    syn = tcp_frame(server_mac, client_mac, client_ip, server_ip, 40000, 80, 1000, 0, SYN, pad_to=60)
    engine.frame(syn)
    reply = engine.inject[-1]["data"]
    _check(len(reply) == 54, "syn-ack length")
    _check(reply[47] == SYN | ACK, "syn-ack flags")
    isn = _be32(reply, 38)
    _check(_be32(reply, 42) == 1001, "syn-ack acknowledgement")
    _check(isn == connection_token(key, 0, 0x1234, ipv4_mapped(client_ip), 40000, 80), "syn-ack token")
    segment = reply[34:]
    _check(fold(ones_sum(pseudo_header(server_ip, client_ip, len(segment), False)) + ones_sum(segment)) == M16,
           "syn-ack tcp checksum")
    engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40000, 80, 1001, isn + 1, ACK, pad_to=60))
    request = b"GET / HTTP/1.1\r\nHost: a\r\n\r\n"
    engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40000, 80, 1001, isn + 1,
                           ACK | PSH, request))
    reply = engine.inject[-1]["data"]
    _check(engine.inject[-1]["kind"] == KIND_REDIRECT, "redirect kind")
    _check(_be32(reply, 38) == isn + 1 and _be32(reply, 42) == 1001 + len(request), "redirect numbers")
    segment = reply[34:]
    _check(fold(ones_sum(pseudo_header(server_ip, client_ip, len(segment), False)) + ones_sum(segment)) == M16,
           "redirect tcp checksum")
    digits = segment[20 + offset:20 + offset + 16].decode()
    _check(int(digits, 16) == http_token(key, 0, 0x1234, ipv4_mapped(client_ip), 80), "redirect token")
    _check(fold(ones_sum(reply[14:34])) == M16, "redirect ipv4 checksum")

    # two segments, a duplicate, the request sent again
    def send(seq, payload):
        engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40001, 80, seq, isn2 + 1,
                               ACK | PSH, payload))
        return engine.inject[-1]

    engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40001, 80, 5000, 0, SYN, pad_to=60))
    isn2 = _be32(engine.inject[-1]["data"], 38)
    engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40001, 80, 5001, isn2 + 1, ACK,
                           pad_to=60))
    head, rest = b"GET / HTTP/1.1\r\n", b"Host: a\r\n\r\n"
    for attempt in range(2):
        answer = send(5001, head)
        reply = answer["data"]
        _check(answer["kind"] == KIND_ACK and len(reply) == 54 and reply[47] == ACK, "partial request ack")
        _check(_be32(reply, 38) == isn2 + 1 and _be32(reply, 42) == 5001 + len(head), "ack numbers")
        segment = reply[34:]
        _check(fold(ones_sum(pseudo_header(server_ip, client_ip, len(segment), False)) + ones_sum(segment)) == M16,
               "ack tcp checksum")
    _check(send(5001 + len(head), rest)["kind"] == KIND_REDIRECT, "second segment ends the request")
    sent = len(engine.inject)
    send(5001 + len(head) + len(rest), b"new data")
    _check(len(engine.inject) == sent, "new data on a closed entry")
    again = send(5001, head + rest)
    _check(again["kind"] == KIND_REDIRECT and _be32(again["data"], 42) == 5001 + len(head + rest),
           "request sent again")

    # a valid token, the request sent again by the allowed source, new data
    def allowed_send(seq, payload):
        engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40002, 80, seq, isn3 + 1,
                               ACK | PSH, payload))
        return engine.inject[-1]

    text = b"HTTP/1.1 302 Found\r\nLocation: /\r\n\r\n"
    rows = text + bytes(64 - len(text))
    engine.templates[2] = rows[:32]
    engine.templates[3] = rows[32:]
    engine.template_regs[2] = [2, len(text), 0, fold(ones_sum(text))]
    engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40002, 80, 7000, 0, SYN, pad_to=60))
    isn3 = _be32(engine.inject[-1]["data"], 38)
    engine.frame(tcp_frame(server_mac, client_mac, client_ip, server_ip, 40002, 80, 7001, isn3 + 1, ACK,
                           pad_to=60))
    request = b"GET /?tok=" + digits.encode() + b" HTTP/1.1\r\nHost: a\r\n\r\n"
    _check(allowed_send(7001, request)["kind"] == KIND_ALLOWED, "valid token")
    engine.drain()
    admitted = len(engine.egress)
    again = allowed_send(7001, request)
    _check(again["kind"] == KIND_ALLOWED and _be32(again["data"], 42) == 7001 + len(request),
           "valid request sent again")
    _check(len(engine.egress) == admitted, "request sent again is not admitted")
    engine.drain()
    allowed_send(7001 + len(request), b"new data")
    _check(len(engine.egress) == admitted + 1 and engine.egress[-1]["tuser"] & 7 == 3,
           "new data of an allowed source")
    return True


if __name__ == "__main__":
    self_test()
    print("che_model self-test passed")
    sys.exit(0)
