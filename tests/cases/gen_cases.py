#!/usr/bin/env python3
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import che_model as m  # noqa: E402

OP_BEAT = 0x01
OP_DRAIN = 0x02
OP_WAIT = 0x03
OP_QUERY = 0x04
OP_RESET_CORE = 0x05
OP_RESET_TIMEBASE = 0x06
OP_RESET_BOTH = 0x07
OP_READY = 0x08
OP_POLL = 0x09
OP_MEASURE = 0x0A
OP_LABEL = 0x0B
OP_RESET_WAIT = 0x0C
OP_MISSING = 0x0D
OP_WATCHDOG = 0x0E
OP_END = 0x0F
OP_EGRESS_FRAME = 0x20
OP_EGRESS_BEAT = 0x21
OP_INJECT_FRAME = 0x30
OP_INJECT_BEAT = 0x31
OP_REPLY = 0x40
OP_REPLY_BEAT = 0x41

CHECK_EXACT = 0
CHECK_OWN_COUNT = 1
CHECK_LESS_SYN_ACKS = 2
CHECK_LESS_REDIRECTS = 3
CHECK_CAPTURE = 4
CHECK_DROP_SUM = 5
CHECK_MASK = 6
CHECK_EPOCH_MARK = 7
CHECK_EPOCH_TICKS = 8
CHECK_RANGE = 9

EXPECT_MISS, EXPECT_HIT, EXPECT_ANY, EXPECT_AFTER_ALLOWED = 0, 1, 2, 3

ALL_READY = 0xFFFFFFFF
NO_PHASE = 0xFFFF
ARM_EGRESS, ARM_INJECT = 2, 4

SERVER_MAC = bytes.fromhex("02000000aa01")
CONFIG_MAC = bytes.fromhex("02000000cc01")
ENGINE_MAC = bytes.fromhex("02000000ee01")
SERVER_IP4 = bytes([198, 51, 100, 10])
SERVER_IP6 = bytes.fromhex("20010db8000000000000000000000010")

KEY0 = [0x0F1E2D3C, 0x4B5A6978, 0x8796A5B4, 0xC3D2E1F0]
KEY1 = [0x13579BDF, 0x2468ACE0, 0xFEDCBA98, 0x76543210]
EPOCH = 0x2A
URL_MARKER = b"?tok="
COOKIE_MARKER = b"ctok="

TEMPLATE_TEXT = [
    b"HTTP/1.1 302 Found\r\nLocation: /?tok=XXXXXXXXXXXXXXXX\r\nContent-Length: 0\r\n\r\n",
    b"HTTP/1.1 302 Found\r\nSet-Cookie: ctok=XXXXXXXXXXXXXXXX; Path=/\r\nLocation: /\r\nContent-Length: 0\r\n\r\n",
    b"HTTP/1.1 302 Found\r\nLocation: /\r\nConnection: close\r\nContent-Length: 0\r\n\r\n",
]
TEMPLATE_ROWS = [0, 4, 8]

# a token for a segment taken less than this many cycles before a write to
# one of these registers may use the old or the new value
TOKEN_SETTLE = 100
TOKEN_REGISTERS = (m.REG_KEY_SELECT, m.REG_EPOCH, m.REG_EPOCH_SHIFT)


def record(op, flags=0, a=0, b=0, c=0, d=0):
    return (op << 328) | (flags << 320) | (a << 304) | (b << 288) | (c << 256) | d


def split_beats(data, null=b"\0"):
    beats = []
    for offset in range(0, len(data), 32):
        chunk = data[offset:offset + 32]
        word = bytes(chunk) + (bytes(null) * 32)[:32 - len(chunk)]
        beats.append((int.from_bytes(word, "little"), (1 << len(chunk)) - 1))
    return beats


def text_bytes(text):
    return int.from_bytes(text.encode()[:32], "little")


def words_of(data, count):
    data = bytes(data) + bytes(4 * count - len(data))
    return [int.from_bytes(data[4 * i:4 * i + 4], "big") for i in range(count)]


def template_sum(text):
    blank = bytearray(text)
    if b"X" in text:
        offset = text.index(b"X")
        blank[offset:offset + 16] = bytes(16)
    return m.fold(m.ones_sum(blank))


class Host:
    def __init__(self, number, ipv6=False, tags=()):
        self.mac = bytes([0x02, 0x10, 0, 0, number >> 8 & 0xFF, number & 0xFF])
        if ipv6:
            self.ip = bytes.fromhex("20010db8aaaa0000000000000000") + number.to_bytes(2, "big")
            self.source = self.ip
        else:
            self.ip = bytes([10, 1 + (number >> 16 & 0x3F), number >> 8 & 0xFF, number & 0xFF])
            self.source = m.ipv4_mapped(self.ip)
        self.ipv6 = ipv6
        self.tags = tuple(tags)

    def server_ip(self):
        return SERVER_IP6 if self.ipv6 else SERVER_IP4


class Connection:
    def __init__(self, case, host, source_port, destination_port=80, isn=1000):
        self.case = case
        self.host = host
        self.source_port = source_port
        self.destination_port = destination_port
        self.seq = isn
        self.server_isn = None

    def frame(self, seq, ack, flags, payload=b"", pad_to=60, **extra):
        h = self.host
        return m.tcp_frame(SERVER_MAC, h.mac, h.ip, h.server_ip(), self.source_port, self.destination_port,
                           seq, ack, flags, payload, tags=extra.pop("tags", h.tags), pad_to=pad_to, **extra)

    def syn(self, payload=b""):
        if self.case.engine.epoch is not None:
            self.server_isn = self.expected_isn()
        return self.frame(self.seq, 0, m.SYN, payload)

    def expected_isn(self):
        e = self.case.engine
        return m.connection_token(m.key_bytes(e.keys[e.key_select]), e.key_select, e.epoch, self.host.source,
                                  self.source_port, self.destination_port)

    def handshake(self):
        if self.server_isn is None:
            self.server_isn = self.expected_isn()
        self.seq = (self.seq + 1) & m.M32
        return self.frame(self.seq, self.server_isn + 1, m.ACK)

    def data(self, payload, seq=None, flags=m.ACK | m.PSH, advance=True, ack=None, **extra):
        start = self.seq if seq is None else seq
        data = self.frame(start, self.server_isn + 1 if ack is None else ack, flags, payload, **extra)
        if advance and seq is None:
            self.seq = (self.seq + len(payload)) & m.M32
        return data

    def token(self, slot=None, epoch=None, key=None):
        e = self.case.engine
        slot = e.key_select if slot is None else slot
        epoch = e.epoch if epoch is None else epoch
        key = e.keys[slot] if key is None else key
        return m.token_digits(m.http_token(m.key_bytes(key), slot, epoch, self.host.source,
                                           self.destination_port)).encode()

    def key(self):
        return m.connection_hash(self.host.source, self.source_port, self.destination_port)

    def identity(self):
        return (bytes(self.host.source), bytes(self.host.server_ip()), self.source_port, self.destination_port)


def port_for_set(host, destination_port, set_index, low_byte):
    a = 0
    for word in m.address_words(host.source):
        a ^= word
    high = (set_index ^ (a & 0xFF) ^ (destination_port & 0xFF) ^ (a >> 24)) & 0xFF
    return (high << 8) | low_byte


def get_request(path=b"/", host=b"a", cookie=None, extra=b""):
    text = b"GET " + path + b" HTTP/1.1\r\nHost: " + host + b"\r\n"
    if cookie is not None:
        text += b"Cookie: " + cookie + b"\r\n"
    return text + extra + b"\r\n"


def sized_request(path, length):
    shortest = len(get_request(path, extra=b"X-Pad: \r\n"))
    if length < shortest:
        raise ValueError("a request to %r needs at least %d bytes" % (path, shortest))
    return get_request(path, extra=b"X-Pad: " + b"p" * (length - shortest) + b"\r\n")


def overlong(frame, extra, ipv6=False):
    # the IP length claims extra bytes past the end of the frame, with the
    # IPv4 header checksum kept correct
    data = bytearray(frame)
    field = 18 if ipv6 else 16
    data[field:field + 2] = (int.from_bytes(data[field:field + 2], "big") + extra).to_bytes(2, "big")
    if not ipv6:
        data[24:26] = bytes(2)
        data[24:26] = m.internet_checksum(data[14:34]).to_bytes(2, "big")
    return bytes(data)


def empty_set(case):
    return next(k for k in range(256) if not any(case.engine.sets[k]))


def set_member(case, numbers, set_index, low_byte):
    host = Host(next(numbers))
    return Connection(case, host, port_for_set(host, 80, set_index, low_byte))


class Case:
    def __init__(self, name, watchdog=400000):
        self.name = name
        self.engine = m.Engine()
        self.lines = []
        self.frame_id = 0
        self.section = 0
        self.counts = [0, 0, 0]
        self.seen = [0, 0, 0]
        self.undrained = []
        self.optional_responses = False
        self.backpressure = False
        self.quiet = 0
        self.tag = 0
        self.allowed_count = 0
        self.sequence = 0x0100
        self.polls = 0
        self.connections = {}
        self.idle_cycles = 0
        self.emit(record(OP_WATCHDOG, c=watchdog))
        self.send(bytes(60), gap=4)

    def emit(self, value, comment=None):
        if comment:
            self.lines.append("// " + comment)
        self.lines.append("%084x" % value)

    def label(self, text):
        self.lines.append("// " + text)
        chunks = [text[i:i + 32] for i in range(0, len(text), 32)]
        for i, chunk in enumerate(chunks):
            self.emit(record(OP_LABEL, flags=1 if i + 1 < len(chunks) else 0, d=text_bytes(chunk)))

    # ingress

    def beats(self, data, user=0, gap=0, later_user=None, null=b"\0"):
        beats = split_beats(data, null)
        for i, (word, keep) in enumerate(beats):
            flags = (1 if i == len(beats) - 1 else 0) | (2 if i == 0 else 0)
            beat_user = user if i == 0 or later_user is None else later_user
            self.emit(record(OP_BEAT, flags=flags, a=(beat_user << 8) | (gap if i == 0 else 0),
                             b=self.frame_id & 0xFFFF, c=keep, d=word))

    def send(self, data, user=0, gap=0, behind=False, later_user=None, latency=True, data_frame=True, null=b"\0"):
        self.beats(data, user, gap, later_user, null)
        if data_frame:
            self.idle_cycles = 0
        self.engine.frame_id = self.frame_id
        result = self.engine.frame(data, user, behind)
        if behind:
            self.quiet = 4
        self.collect(latency and self.quiet == 0 and not self.backpressure)
        if self.quiet:
            self.quiet -= 1
        self.frame_id += 1
        return result

    def partial(self, data, count):
        self.idle_cycles = 0
        for i, (word, keep) in enumerate(split_beats(data)[:count]):
            self.emit(record(OP_BEAT, flags=2 if i == 0 else 0, b=self.frame_id & 0xFFFF, c=keep, d=word))
        self.frame_id += 1
        return data[32 * count:]

    def collect(self, latency):
        e = self.engine
        while self.seen[0] < len(e.egress):
            item = e.egress[self.seen[0]]
            self.seen[0] += 1
            beats = split_beats(item["data"])
            self.undrained.append(len(self.lines))
            self.emit(record(OP_EGRESS_FRAME, flags=2 if latency else 0, a=self.section, b=len(beats),
                             c=item["frame"] & 0xFFFF))
            for i, (word, keep) in enumerate(beats):
                self.emit(record(OP_EGRESS_BEAT, flags=1 if i == len(beats) - 1 else 0,
                                 a=item["tuser"] | (m.FIRST_BEAT if i == 0 else 0), c=keep, d=word))
            self.counts[0] += 1
        while self.seen[1] < len(e.inject):
            item = e.inject[self.seen[1]]
            self.seen[1] += 1
            beats = split_beats(item["data"])
            connection = self.connections.setdefault(item["connection"], len(self.connections) + 1)
            self.undrained.append(len(self.lines))
            self.emit(record(OP_INJECT_FRAME, flags=1 if self.optional_responses else 0, a=self.section,
                             b=len(beats), c=item["frame"] & 0xFFFF, d=item["kind"] | (connection << 32)))
            for i, (word, keep) in enumerate(beats):
                self.emit(record(OP_INJECT_BEAT, flags=1 if i == len(beats) - 1 else 0,
                                 a=item["kind"] | (m.FIRST_BEAT if i == 0 else 0), c=keep, d=word))
            if item["kind"] == m.KIND_ALLOWED:
                self.allowed_count += 1
            self.counts[1] += 1
        while self.seen[2] < len(e.replies):
            item = e.replies[self.seen[2]]
            self.seen[2] += 1
            self.reply(item)
            self.counts[2] += 1

    def reply(self, item, check=None, parameter=0, value=None):
        address = item["address"]
        expected = item["value"] if value is None else value
        if check is None and address in getattr(self, "checks", {}):
            rule = self.checks[address]
            if isinstance(rule, list):
                rule = rule.pop(0)
                if not self.checks[address]:
                    del self.checks[address]
            else:
                del self.checks[address]
            check, parameter = rule[0], rule[1]
            if len(rule) > 2:
                expected = rule[2]
        if check is None:
            if address in (m.CNT_FRAMES, m.CNT_CONFIG):
                check = CHECK_OWN_COUNT
            elif item["known"] != m.M32:
                check, parameter = CHECK_MASK, item["known"]
            else:
                check = CHECK_EXACT
        if check == CHECK_EXACT and item["known"] != m.M32:
            raise m.Ambiguous("exact read of register %04x whose value is not known" % address)
        data = (item["destination"] + item["source"] + m.CONFIG_ETHERTYPE.to_bytes(2, "big")
                + item["sequence"].to_bytes(2, "big") + bytes([0x82, 0]) + address.to_bytes(2, "big")
                + (expected & m.M32).to_bytes(4, "big"))
        data += bytes(m.REPLY_LENGTH - len(data))
        self.undrained.append(len(self.lines))
        self.emit(record(OP_REPLY, a=self.section, b=check, c=parameter & m.M32,
                         d=(expected & m.M32) | ((item["frame"] & m.M32) << 32)))
        for i, (word, keep) in enumerate(split_beats(data)):
            self.emit(record(OP_REPLY_BEAT, flags=1 if i == 1 else 0, a=m.FIRST_BEAT if i == 0 else 0, c=keep,
                             d=word))

    # configuration

    def next_sequence(self):
        self.sequence = (self.sequence + 1) & 0xFFFF
        if self.sequence >> 8 == 0xFE:
            self.sequence = 0x0100
        return self.sequence

    def config(self, commands, checks=None, sequence=None, trailer=b"", user=1, gap=0):
        changes_tokens = any(c[0] == m.OP_WRITE and c[1] in TOKEN_REGISTERS for c in commands)
        if changes_tokens and self.idle_cycles < TOKEN_SETTLE:
            self.wait(TOKEN_SETTLE)
        self.checks = dict(checks or {})
        data = m.config_frame(ENGINE_MAC, CONFIG_MAC, self.next_sequence() if sequence is None else sequence,
                              commands, trailer)
        self.send(data, user=user, gap=gap, data_frame=False)
        if self.checks:
            raise ValueError("checks for registers that were not read: %r" % self.checks)
        return data

    def write(self, address, value):
        return (m.OP_WRITE, address, value)

    def read(self, address):
        return (m.OP_READ, address, 0)

    def poll(self, address, mask, want, interval=200, tries=20000, pin_aging=None):
        data = m.config_frame(ENGINE_MAC, CONFIG_MAC, 0xFE00 | (self.polls & 0xFF), [(m.OP_READ, address, 0)])
        self.polls += 1
        beats = split_beats(data)
        self.emit(record(OP_POLL, a=address, b=tries, c=interval,
                         d=mask | (want << 32) | (len(beats) << 64)))
        self.beats(data, user=1)
        self.frame_id += 1
        if pin_aging is not None:
            self.engine.settle()
            self.engine.pin_aging(pin_aging)

    # time, resets and ports

    def drain(self, settle=30, idle=600):
        self.engine.drain()
        self.collect(False)
        self.emit(record(OP_DRAIN, c=settle, d=self.counts[0] | (self.counts[1] << 32)
                         | (self.counts[2] << 64) | (idle << 96)))
        self.undrained = []
        self.idle_cycles += settle

    def wait(self, cycles):
        self.emit(record(OP_WAIT, c=cycles))
        self.engine.wait(cycles)
        self.idle_cycles += cycles

    def ready(self, egress=ALL_READY, inject=ALL_READY, hold=0):
        self.emit(record(OP_READY, c=egress, d=inject | (hold << 32)))
        self.backpressure = egress != ALL_READY or hold > 0

    def mark_lost(self):
        for index in self.undrained:
            value = int(self.lines[index], 16) | (1 << 320)
            self.lines[index] = "%084x" % value
        self.undrained = []

    def after_core_reset(self, tail):
        self.engine.reset_core()
        self.section += 1
        self.send(tail if tail is not None else bytes(60))

    def reset_core(self, low=4, phase=NO_PHASE, fraction=0, tail=None):
        self.mark_lost()
        self.emit(record(OP_RESET_CORE, c=low, d=phase | (fraction << 16)))
        self.after_core_reset(tail)

    def arm_reset(self, stream, beats, kind=0, low=4):
        self.emit(record(OP_RESET_CORE, flags=stream, a=beats, b=kind, c=low, d=NO_PHASE))

    def armed_reset(self, tail=None, timeout=20000):
        self.mark_lost()
        self.emit(record(OP_RESET_WAIT, c=timeout))
        self.after_core_reset(tail)

    def missing(self, connections, least):
        numbers = [self.connections[c] for c in connections]
        if numbers != list(range(numbers[0], numbers[0] + len(numbers))):
            raise ValueError("connection numbers of a missing group are not consecutive")
        self.emit(record(OP_MISSING, a=len(numbers), b=least, c=numbers[0]))

    def reset_timebase(self, low=3, phase=0, release_phase=0, fraction=0, block=False):
        self.emit(record(OP_RESET_TIMEBASE, flags=1 if block else 0, c=low,
                         d=phase | (release_phase << 16) | (fraction << 32)))

    def reset_both(self, core_low=4, timebase_low=3, phase=0, offset=0, release_phase=0, tail=None):
        self.mark_lost()
        self.emit(record(OP_RESET_BOTH, c=core_low, d=timebase_low | (phase << 16)
                         | ((offset & 0xFFFF) << 32) | (release_phase << 48)))
        self.after_core_reset(tail)

    def query(self, source, expect=None, delay=0, immediate=False, at_release=False, at_init=False,
              at_timebase=False, allowed_index=0):
        if expect is None:
            expect = self.engine.query(source)
        flags = (1 if immediate else 0) | (2 if at_release else 0) | (4 if at_init else 0) | (8 if at_timebase else 0)
        self.emit(record(OP_QUERY, flags=flags, a=self.tag, b=expect, c=allowed_index,
                         d=int.from_bytes(bytes(source), "big") | (delay << 128)))
        self.tag = (self.tag + 1) & 0xFF
        return expect

    def measure(self, start):
        self.emit(record(OP_MEASURE, flags=1 if start else 0))

    # output

    def write_file(self):
        self.engine.drain()
        self.collect(False)
        self.emit(record(OP_END, c=0, d=self.counts[0] | (self.counts[1] << 32) | (self.counts[2] << 64)
                         | (600 << 96)))
        records = sum(1 for line in self.lines if not line.startswith("//"))
        if records > (1 << 17):
            raise ValueError("%s has %d records, more than the bench holds" % (self.name, records))
        with open(os.path.join(HERE, self.name + ".hex"), "w") as handle:
            handle.write("// made by gen_cases.py from the reference model, do not edit\n")
            handle.write("\n".join(self.lines) + "\n")


# common configuration

def template_commands():
    commands = []
    for template, text in enumerate(TEMPLATE_TEXT):
        padded = text + bytes(-len(text) % 32)
        for row in range(len(padded) // 32):
            commands.append((m.OP_WRITE, m.REG_TEMPLATE_ADDR, (TEMPLATE_ROWS[template] + row) << 3))
            for word in words_of(padded[32 * row:32 * row + 32], 8):
                commands.append((m.OP_WRITE, m.REG_TEMPLATE_DATA, word))
    return commands


def template_register_commands(template, text, row):
    base = m.REG_TEMPLATE_BASE + 4 * template
    offset = text.index(b"X") if b"X" in text else 0
    return [(m.OP_WRITE, base, row), (m.OP_WRITE, base + 1, len(text)), (m.OP_WRITE, base + 2, offset),
            (m.OP_WRITE, base + 3, template_sum(text))]


def standard_setup(case, control=m.CONTROL_ENABLE | m.CONTROL_RESPOND, templates=True, epoch=EPOCH):
    w = case.write
    commands = [w(m.REG_KEY0 + i, KEY0[i]) for i in range(4)]
    commands += [w(m.REG_KEY1 + i, KEY1[i]) for i in range(4)]
    commands += [w(m.REG_KEY_SELECT, 0), w(m.REG_EPOCH, epoch)]
    commands += [w(m.REG_PROTECTED_PORT, 0x10000 | 80), w(m.REG_PROTECTED_PORT + 1, 0x10000 | 443),
                 w(m.REG_PROTECTED_PORT + 2, 8080)]
    commands += [w(m.REG_URL_MARKER_LEN, len(URL_MARKER))]
    commands += [w(m.REG_URL_MARKER + i, v) for i, v in enumerate(words_of(URL_MARKER, 2))]
    commands += [w(m.REG_COOKIE_MARKER_LEN, len(COOKIE_MARKER))]
    commands += [w(m.REG_COOKIE_MARKER + i, v) for i, v in enumerate(words_of(COOKIE_MARKER, 2))]
    for template, text in enumerate(TEMPLATE_TEXT):
        commands += template_register_commands(template, text, TEMPLATE_ROWS[template])
    if templates:
        commands += template_commands()
    commands += [w(m.REG_CONTROL, control)]
    case.config(commands)
    case.drain()


def handshake(case, connection, syn=True, gap=0):
    if syn:
        case.send(connection.syn(), gap=gap)
    case.send(connection.handshake(), gap=gap)


def allow_source(case, host, port, destination_port=80):
    connection = Connection(case, host, port, destination_port)
    handshake(case, connection)
    case.drain()
    case.send(connection.data(get_request(b"/?tok=" + connection.token())))
    case.drain()
    return connection


def read_counters(case, checks=None):
    case.config([case.read(m.REG_COUNTER_BASE + i) for i in range(14)], checks=checks)


def udp_frame(host, destination_port, payload, tags=None, source_port=5353):
    udp = (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
           + (8 + len(payload)).to_bytes(2, "big") + b"\0\0" + bytes(payload))
    if host.ipv6:
        ip = m.ipv6_header(host.ip, SERVER_IP6, 17, len(udp))
        ethertype = 0x86DD
    else:
        ip = m.ipv4_header(host.ip, SERVER_IP4, 17, len(udp))
        ethertype = 0x0800
    return m.ethernet_header(SERVER_MAC, host.mac, host.tags if tags is None else tags, ethertype) + ip + udp


def raw_frame(host, ethertype, length, tags=()):
    header = m.ethernet_header(SERVER_MAC, host.mac, tags, ethertype)
    return header + bytes((i * 7 + 3) & 0xFF for i in range(length - len(header)))


# cases

def case_smoke():
    case = Case("smoke")
    case.label("smoke: configuration, admitted frames and one challenge")
    standard_setup(case)
    case.config([case.read(a) for a in (m.REG_ID, m.REG_REVISION, m.REG_CONTROL, m.REG_STATUS,
                                        m.REG_EPOCH_SHIFT, m.REG_EPOCH, m.REG_KEY_SELECT)])

    other = Host(1)
    case.send(raw_frame(other, 0x0806, 60), user=0x10)
    case.send(udp_frame(other, 53, b"query" * 4))
    case.send(Connection(case, other, 2222, 22).frame(5, 6, m.ACK | m.PSH, bytes(range(200)) + bytes(100)),
              user=0x22)
    case.send(Connection(case, other, 2223, 22).frame(5, 6, m.ACK, bytes(1460)))
    case.send(raw_frame(other, 0x88CC, 14))

    host = Host(2)
    first = Connection(case, host, 40001)
    handshake(case, first)
    case.send(first.data(get_request()))
    case.drain()
    second = Connection(case, host, 40002)
    handshake(case, second)
    case.send(second.data(get_request(b"/?tok=" + second.token())))
    case.drain()
    third = Connection(case, host, 40003)
    case.send(third.syn())
    case.send(third.frame(third.seq + 1, 77, m.ACK, b"hello"))
    case.drain()
    case.query(host.source)
    case.query(Host(3).source)
    case.drain()
    read_counters(case)
    case.write_file()


TAG_C = bytes.fromhex("81000064")
TAG_S = bytes.fromhex("88a800c8")
TAG_THIRD = bytes.fromhex("8100012c")


def ipv4_other(host, protocol, payload, fragment=0x4000, tags=()):
    ip = m.ipv4_header(host.ip, SERVER_IP4, protocol, len(payload), fragment=fragment)
    return m.ethernet_header(SERVER_MAC, host.mac, tags, 0x0800) + ip + bytes(payload)


def ipv6_other(host, next_header, payload, tags=()):
    ip = m.ipv6_header(host.ip, SERVER_IP6, next_header, len(payload))
    return m.ethernet_header(SERVER_MAC, host.mac, tags, 0x86DD) + ip + bytes(payload)


def extension_header(next_header, length):
    return bytes([next_header, length // 8 - 1, 1, length - 4]) + bytes(length - 4)


def case_classify():
    case = Case("classify")
    case.label("DR-7 classification: VLAN tags, IPv4 fragments, IPv6 extension headers, short TCP")
    standard_setup(case)
    outside = Host(20)
    inside6 = Host(21, ipv6=True)

    case.label("frames that are not protected")
    case.send(raw_frame(outside, 0x0806, 60), user=0x5A)
    case.send(raw_frame(outside, 0x88B5, 64), user=0x00)
    case.send(raw_frame(outside, 0x88B5, 64, tags=(TAG_C,)), user=0x01)
    case.send(raw_frame(outside, 0x88CC, 15), user=0x80)
    case.send(udp_frame(outside, 53, b"x" * 30), user=0xA5, later_user=0x3C)
    case.send(ipv4_other(outside, 1, bytes(40)))
    case.send(ipv4_other(outside, 17, bytes(40), fragment=0x2000))
    case.send(ipv6_other(inside6, 58, bytes(24)))
    case.send(ipv6_other(inside6, 59, bytes(8)))
    case.send(udp_frame(inside6, 53, b"y" * 20))
    case.send(udp_frame(outside, 53, b"z" * 20, tags=(TAG_S, TAG_C)))
    case.send(Connection(case, outside, 3000, 22).frame(1, 2, m.ACK, b"ssh"))
    case.send(Connection(case, outside, 3001, 8080).frame(1, 2, m.ACK, b"web"))
    case.send(Connection(case, inside6, 3002, 22).frame(1, 2, m.ACK, b"ssh", tags=(TAG_C,)))

    case.label("TCP header cut before byte 13 and at byte 13")
    whole = Connection(case, outside, 3003, 22).frame(1, 2, m.ACK, b"", pad_to=0)
    case.send(whole[:47])
    case.send(whole[:48])
    whole = Connection(case, outside, 3004, 80).frame(1, 2, m.SYN, b"", pad_to=0)
    case.send(whole[:47])
    whole6 = Connection(case, inside6, 3005, 22).frame(1, 2, m.ACK, b"", pad_to=0)
    case.send(whole6[:67])
    case.send(whole6[:68])
    case.drain()

    case.label("protected and unresolved frames from a source that is not allowed")
    case.send(Connection(case, outside, 3010, 80).syn())
    case.send(Connection(case, outside, 3011, 80).frame(7, 0, m.SYN, fragment=0x2000))
    case.send(Connection(case, outside, 3012, 80).frame(7, 0, m.SYN, fragment=0x00B9))
    case.send(Connection(case, outside, 3013, 22).frame(7, 0, m.ACK, b"data", fragment=0x2000))
    case.send(Connection(case, outside, 3014, 80).frame(7, 0, m.SYN, ip_options=bytes([1, 1, 1, 0])))
    case.send(Connection(case, outside, 3015, 443).syn())
    case.send(Connection(case, inside6, 3016, 80).syn())
    for index, next_header in enumerate(sorted(m.EXTENSION_HEADERS)):
        size = 80 if next_header == 60 else 8
        case.send(Connection(case, inside6, 3020 + index, 80).frame(
            9, 0, m.SYN, extension=extension_header(6, size), extension_type=next_header))
    case.send(Connection(case, inside6, 3040, 22).frame(9, 0, m.ACK, b"x", extension=extension_header(6, 16),
                                                         extension_type=60))
    case.send(Connection(case, outside, 3041, 80).frame(7, 0, m.SYN, tags=(TAG_C,)))
    case.send(Connection(case, inside6, 3042, 80).frame(7, 0, m.SYN, tags=(TAG_S, TAG_C)))
    case.send(Connection(case, outside, 3043, 80).frame(7, 0, m.SYN, tags=(TAG_S, TAG_C, TAG_THIRD)))
    case.send(udp_frame(outside, 53, b"q" * 20, tags=(TAG_S, TAG_C, TAG_THIRD)))
    case.drain()

    case.label("segments that get no answer")
    probe = Connection(case, outside, 3050, 80)
    case.send(probe.frame(100, 0, m.RST))
    case.send(probe.frame(100, 5, m.SYN | m.ACK))
    case.send(probe.frame(100, 0, m.FIN))
    case.send(probe.frame(100, 0, m.PSH, b"GET / HTTP/1.1\r\n\r\n"))
    case.send(probe.frame(101, 0x12345678, m.ACK))
    case.send(probe.frame(101, 0x12345678, m.ACK | m.RST))
    case.drain()

    case.label("unresolved frames from allowed sources")
    allowed4 = Host(22)
    allowed6 = Host(23, ipv6=True)
    allow_source(case, allowed4, 41000)
    allow_source(case, allowed6, 41000)
    case.send(Connection(case, allowed4, 3060, 80).frame(7, 0, m.SYN, fragment=0x2000))
    case.send(Connection(case, allowed4, 3061, 80).syn())
    case.send(Connection(case, allowed6, 3062, 80).frame(9, 0, m.SYN, extension=extension_header(6, 80),
                                                          extension_type=60))
    case.send(Connection(case, allowed6, 3063, 443).syn())
    case.drain()

    case.label("engine disabled: protected frames are class 4")
    case.config([case.write(m.REG_CONTROL, m.CONTROL_RESPOND)])
    case.send(Connection(case, outside, 3070, 80).syn())
    case.send(Connection(case, outside, 3071, 80).frame(7, 0, m.SYN, fragment=0x2000))
    case.send(Connection(case, inside6, 3072, 80).frame(9, 0, m.SYN, extension=extension_header(6, 24),
                                                         extension_type=0))
    case.send(Connection(case, outside, 3073, 80).frame(7, 0, m.SYN, tags=(TAG_S, TAG_C, TAG_THIRD)))
    case.send(Connection(case, allowed4, 3074, 80).syn())
    case.send(whole6[:67])
    case.send(udp_frame(outside, 53, b"u" * 20))
    case.config([case.write(m.REG_CONTROL, m.CONTROL_ENABLE | m.CONTROL_RESPOND)])
    case.drain()

    case.label("frames cut before their EtherType or protocol byte, with data in the null bytes")
    # the null bytes of the last beat hold a TCP or UDP protocol number, or
    # the rest of the frame that was cut, and must not change the verdict
    cut4 = Connection(case, outside, 3080, 80).frame(1, 0, m.SYN, pad_to=0)
    cut6 = Connection(case, inside6, 3081, 80).frame(1, 0, m.SYN, pad_to=0)
    cut_tagged = udp_frame(outside, 53, b"t" * 20, tags=(TAG_C,))
    for whole, lengths in ((cut4, (14, 18, 23)), (cut6, (14, 17, 20))):
        for length in lengths:
            for null in (b"\x06", b"\x11"):
                case.send(whole[:length], null=null)
    for length in (14, 15, 16):
        case.send(cut_tagged[:length], null=cut_tagged[length:])
    case.config([case.write(m.REG_CONTROL, m.CONTROL_RESPOND)])
    for null in (b"\x06", b"\x11"):
        case.send(cut6[:20], null=null)
    case.config([case.write(m.REG_CONTROL, m.CONTROL_ENABLE | m.CONTROL_RESPOND)])
    case.drain()
    read_counters(case)
    case.write_file()


def case_challenge():
    case = Case("challenge")
    standard_setup(case)

    case.label("DR-3 full challenge, redirect and reconnect, second connection admitted")
    host = Host(30)
    first = Connection(case, host, 50001)
    handshake(case, first)
    case.send(first.data(get_request(b"/index.html")))
    case.drain()
    token = first.token()
    second = Connection(case, host, 50002)
    handshake(case, second)
    case.send(second.data(get_request(b"/index.html?tok=" + token)))
    case.drain()
    case.query(host.source)
    third = Connection(case, host, 50003)
    handshake(case, third)
    case.send(third.data(get_request(b"/index.html")))
    case.send(second.data(b"late segment of a closed entry"))
    case.send(second.frame(second.seq, second.server_isn + 1, m.FIN | m.ACK))
    case.drain()

    case.label("DR-3 over IPv6 with two VLAN tags and the cookie template")
    case.config([case.write(m.REG_CONTROL, m.CONTROL_ENABLE | m.CONTROL_RESPOND | m.CONTROL_COOKIE)])
    host6 = Host(31, ipv6=True, tags=(TAG_S, TAG_C))
    first = Connection(case, host6, 50011, 443)
    handshake(case, first)
    case.send(first.data(get_request()))
    case.drain()
    second = Connection(case, host6, 50012, 443)
    handshake(case, second)
    case.send(second.data(get_request(cookie=b"ctok=" + first.token())))
    case.drain()
    case.send(Connection(case, host6, 50013, 443).syn())
    case.config([case.write(m.REG_CONTROL, m.CONTROL_ENABLE | m.CONTROL_RESPOND)])
    case.drain()

    case.label("DR-2 handshake ACK then GET back to back")
    plain = Connection(case, Host(32), 50020)
    case.send(plain.syn())
    with_token = Connection(case, Host(33), 50021)
    case.send(with_token.syn())
    case.drain()
    case.send(plain.handshake())
    case.send(plain.data(get_request()), behind=True)
    case.send(with_token.handshake())
    case.send(with_token.data(get_request(b"/?tok=" + with_token.token())), behind=True)
    case.drain()

    case.label("DR-2 segments C1, X, C2 of two connections")
    for same_set in (False, True):
        c_host, x_host = Host(34 + 2 * same_set), Host(35 + 2 * same_set)
        c = Connection(case, c_host, 50030)
        x_port = port_for_set(x_host, 80, c.key()[0], 0x31) if same_set else 50031
        x = Connection(case, x_host, x_port)
        handshake(case, c)
        handshake(case, x)
        case.drain()
        request = get_request(b"/?tok=" + c.token())
        cut = request.index(b"tok=") + 12
        case.send(c.data(request[:cut]))
        case.send(x.data(get_request(b"/x")))
        case.send(c.data(request[cut:]))
        case.drain()

    case.label("DR-2 two handshake ACKs in one set")
    pair_host = Host(38)
    p = Connection(case, pair_host, 0x7001)
    set_index = p.key()[0]
    q = Connection(case, pair_host, port_for_set(pair_host, 80, set_index, 0x02))
    if q.key() == p.key() or q.key()[0] != set_index:
        raise ValueError("ports do not share a set")
    case.send(p.syn())
    case.send(q.syn())
    case.drain()
    case.send(p.handshake())
    case.send(q.handshake())
    case.send(p.data(get_request(b"/p")))
    case.send(q.data(get_request(b"/q?tok=" + q.token())))
    case.drain()

    case.label("DR-2 failing check with trailing segments")
    failing = Connection(case, Host(39), 50040)
    case.send(failing.syn())
    case.drain()
    good_isn = failing.server_isn
    failing.server_isn = good_isn ^ 0x00A5A5A5
    case.send(failing.handshake())
    case.send(failing.data(b"GET / HTTP/1.1\r\n", advance=False), behind=True)
    case.send(failing.data(b"GET / HTTP/1.1\r\n\r\n", advance=False), behind=True)
    case.drain()
    case.send(failing.data(b"GET / HTTP/1.1\r\n\r\n", advance=False))
    case.drain()
    failing.server_isn = good_isn
    case.send(failing.frame(failing.seq, good_isn + 1, m.ACK))
    case.send(failing.data(get_request()))
    case.drain()

    case.label("tokens across key and epoch changes")
    hosts = [Host(40 + i) for i in range(10)]
    early_syn = Connection(case, hosts[3], 50053)
    case.send(early_syn.syn())
    old_epoch_syn = Connection(case, hosts[6], 50056)
    case.send(old_epoch_syn.syn())
    case.drain()
    slot0_token = Connection(case, hosts[0], 50050).token(slot=0)
    case.config([case.write(m.REG_KEY_SELECT, 1)])
    case.drain()
    slot1_token = Connection(case, hosts[1], 50051).token(slot=1)
    stale_token = Connection(case, hosts[4], 50054).token(slot=1)
    case.config([case.write(m.REG_EPOCH, EPOCH + 1)])
    case.drain()
    for index, presented in ((0, slot0_token), (1, slot1_token)):
        connection = Connection(case, hosts[index], 50050 + index)
        handshake(case, connection)
        case.send(connection.data(get_request(b"/?tok=" + presented)))
    handshake(case, Connection(case, hosts[2], 50052))
    early_syn.server_isn = None
    early_syn.server_isn = m.connection_token(m.key_bytes(KEY0), 0, EPOCH, hosts[3].source, 50053, 80)
    case.send(early_syn.handshake())
    case.send(early_syn.data(get_request()))
    later_syn = Connection(case, hosts[5], 50055)
    case.send(later_syn.syn())
    case.drain()
    case.config([case.write(m.REG_EPOCH, EPOCH + 2)])
    case.drain()
    stale = Connection(case, hosts[4], 50054)
    handshake(case, stale)
    case.send(stale.data(get_request(b"/?tok=" + stale_token)))
    case.send(later_syn.handshake())
    case.send(later_syn.data(get_request()))
    old_epoch_syn.server_isn = m.connection_token(m.key_bytes(KEY0), 0, EPOCH, hosts[6].source, 50056, 80)
    case.send(old_epoch_syn.handshake())
    case.drain()
    case.send(old_epoch_syn.data(get_request()))
    case.drain()
    old_key = Connection(case, hosts[7], 50057)
    handshake(case, old_key)
    old_key_token = old_key.token(slot=0)
    new_key0 = [0xA0A1A2A3, 0xB0B1B2B3, 0xC0C1C2C3, 0xD0D1D2D3]
    case.drain()
    case.config([case.write(m.REG_KEY0 + i, new_key0[i]) for i in range(4)])
    case.drain()
    case.send(old_key.data(get_request(b"/?tok=" + old_key_token)))
    case.config([case.write(m.REG_KEY_SELECT, 0)])
    case.drain()
    rotated = Connection(case, hosts[8], 50058)
    handshake(case, rotated)
    case.send(rotated.data(get_request()))
    case.drain()
    case.config([case.write(m.REG_EPOCH, 0)])
    case.drain()
    wrapped = Connection(case, hosts[9], 50059)
    handshake(case, wrapped)
    case.send(wrapped.data(get_request(b"/?tok=" + wrapped.token(slot=0, epoch=m.M32))))
    case.drain()
    case.config([case.write(m.REG_EPOCH, EPOCH)])
    case.drain()

    case.label("respond off: the challenge runs without responses")
    case.config([case.write(m.REG_CONTROL, m.CONTROL_ENABLE)])
    quiet_host = Host(50)
    quiet = Connection(case, quiet_host, 50060)
    handshake(case, quiet)
    case.send(quiet.data(get_request(b"/?tok=" + quiet.token())))
    case.drain()
    case.query(quiet_host.source)
    case.config([case.write(m.REG_CONTROL, m.CONTROL_ENABLE | m.CONTROL_RESPOND)])
    case.drain()
    case.send(Connection(case, quiet_host, 50061).syn())
    case.drain()

    case.label("SYN again on a live entry, SYN with payload")
    repeat = Connection(case, Host(51), 50070)
    handshake(case, repeat)
    case.send(repeat.frame(repeat.seq - 1, 0, m.SYN))
    case.send(Connection(case, Host(51), 50071).syn(b"early data in a SYN"))
    case.drain()

    case.label("the oldest connection entry is replaced")
    case.config([case.write(m.REG_EPOCH, 0x30)])
    case.drain()
    owner = Host(52)
    oldest = Connection(case, owner, 0x6001)
    set_index = oldest.key()[0]
    handshake(case, oldest)
    case.send(oldest.data(get_request(b"/?tok=" + oldest.token())))
    case.drain()
    case.send(oldest.data(b"admitted beside its closed entry"))
    case.drain()
    case.config([case.write(m.REG_EPOCH, 0x31)])
    case.drain()
    newer = []
    for index in range(4):
        other = Host(53 + index)
        newer.append(Connection(case, other, port_for_set(other, 80, set_index, 0x40 + index)))
        handshake(case, newer[-1])
        case.drain()
    case.send(oldest.data(b"admitted after the entry was replaced"))
    for connection in newer:
        case.send(connection.data(get_request()))
    case.drain()

    case.label("two connections with one set and tag share an entry")
    holder_host = Host(60)
    holder = Connection(case, holder_host, 0x5151)
    handshake(case, holder)
    case.drain()
    x = 0
    for word in m.address_words(holder_host.source):
        x ^= word
    x ^= (holder.source_port << 16) | 80
    twin_port = holder.source_port ^ 0x0101
    twin_ip = (x ^ 0xFFFF ^ ((twin_port << 16) | 80)) & m.M32
    twin_host = Host(61)
    twin_host.ip = twin_ip.to_bytes(4, "big")
    twin_host.source = m.ipv4_mapped(twin_host.ip)
    twin = Connection(case, twin_host, twin_port, isn=holder.seq + 0x40000000)
    if twin.key() != holder.key():
        raise ValueError("twin connection does not share the entry")
    handshake(case, twin)
    case.send(twin.data(get_request()))
    case.drain()
    case.send(holder.data(get_request()))
    case.drain()

    case.label("DR-21 a request in two segments, each acknowledged")
    line, headers = b"GET /shop?id=7 HTTP/1.1\r\n", b"Host: a\r\nAccept: */*\r\n\r\n"
    split = Connection(case, Host(70), 50100)
    handshake(case, split)
    case.drain()
    start = split.seq
    case.send(split.data(line))
    case.drain()
    case.send(split.data(line, seq=start))
    case.drain()
    case.send(split.data(headers))
    case.drain()

    case.label("DR-21 second segment lost, first segment sent again, then both")
    resent = Connection(case, Host(71), 50101)
    handshake(case, resent)
    case.drain()
    start = resent.seq
    case.send(resent.data(line))
    lost = resent.data(headers)
    case.drain()
    case.send(resent.data(line, seq=start))
    case.drain()
    case.send(resent.data(line + headers, seq=start))
    case.drain()
    case.send(lost)
    case.drain()

    case.label("DR-22 a request sent again after its 302")
    again = Connection(case, Host(72), 50110)
    handshake(case, again)
    case.drain()
    start = again.seq
    request = get_request(b"/index.html")
    case.send(again.data(request))
    case.drain()
    case.send(again.data(request, seq=start))
    case.drain()
    case.config([case.write(m.REG_EPOCH, case.engine.epoch + 1)])
    case.drain()
    case.send(again.data(request, seq=start))
    case.drain()
    case.send(again.data(line, seq=start))
    case.drain()
    case.send(again.data(headers, seq=start + len(line)))
    case.drain()

    case.label("DR-22 a request with a valid token sent again")
    valid_host = Host(73)
    valid = Connection(case, valid_host, 50111)
    handshake(case, valid)
    case.drain()
    start = valid.seq
    request = get_request(b"/?tok=" + valid.token())
    case.send(valid.data(request))
    case.drain()
    case.query(valid_host.source)
    case.send(valid.data(request, seq=start))
    case.drain()
    case.query(valid_host.source)

    case.label("DR-22 new data on a closed entry, dropped unless the source is allowed")
    for closed in (split, valid):
        case.send(closed.data(b"new data behind the close"))
        case.send(closed.data(b"further ahead", seq=closed.seq + 200))
        case.send(closed.frame(closed.seq, closed.server_isn + 1, m.ACK))
    case.drain()

    case.label("an allowed source reconnects on the 4-tuple of its finished challenge")
    reuse_host = Host(75)
    finished = Connection(case, reuse_host, 50112)
    handshake(case, finished)
    case.drain()
    case.send(finished.data(get_request(b"/?tok=" + finished.token())))
    case.drain()
    reuse = Connection(case, reuse_host, 50112, isn=finished.seq + 0x10000)
    case.send(reuse.syn())
    case.send(reuse.data(get_request(b"/again"), seq=reuse.seq + 1, ack=0x5000), gap=20)
    case.drain()

    case.label("DR-23 handshake ACK lost, the GET completes the handshake")
    lost_host = Host(74)
    lone = Connection(case, lost_host, 50120)
    case.send(lone.syn())
    case.drain()
    lone.handshake()
    start = lone.seq
    request = get_request(b"/account")
    case.send(lone.data(request))
    case.drain()
    case.send(lone.data(request, seq=start))
    case.drain()
    case.query(lost_host.source)
    follower = Connection(case, lost_host, 50121)
    handshake(case, follower)
    case.send(follower.data(get_request(b"/account?tok=" + lone.token())))
    case.drain()
    case.query(lost_host.source)
    case.drain()

    case.label("two handshake ACKs among back-to-back segments of a live entry")
    # the ACKs make their entries while the live entry's write-backs are
    # still held in the in-flight table
    numbers = iter(range(80, 100))
    for before in (6, 3):
        live = Connection(case, Host(next(numbers)), 50130)
        handshake(case, live)
        case.drain()
        pair = [Connection(case, Host(next(numbers)), 50131) for _ in range(2)]
        for connection in pair:
            case.send(connection.syn())
        case.drain()
        for index in range(10):
            if index == before:
                for connection in pair:
                    case.send(connection.handshake())
            case.send(live.data(b"GET /"[index % 5:index % 5 + 1]))
        case.drain()
        for connection in pair:
            case.send(connection.data(get_request()))
        case.send(live.data(b" HTTP/1.1\r\n\r\n"))
        case.drain()

    case.label("back-to-back segments of 24 connections, lookups held by write-backs")
    # distinct sequence numbers, so that a lookup made for the wrong frame
    # shows in the answers, and five rounds of 24 frames, so that the lookup
    # queue waits with each of its 19 words in turn
    crowd = [Connection(case, Host(100 + i), 50140, isn=1000 + 7919 * i) for i in range(24)]
    for connection in crowd:
        handshake(case, connection)
        case.drain()
    for round_number in range(5):
        for connection in crowd:
            case.send(connection.data(b"GET /"[round_number:] + b"x"))
        case.drain()

    case.label("back-to-back segments with the payload in the fourth beat")
    # 40 bytes of TCP options put the payload at byte 98 over IPv4 with one
    # tag and at byte 122 over IPv6 with two, so each segment starts its
    # search some cycles after its entry was read
    options = bytes([1, 1, 8, 10]) + bytes(8) + bytes([1] * 28)
    late = []
    for index in range(6):
        tags = (TAG_C,) if index % 2 == 0 else (TAG_S, TAG_C)
        connection = Connection(case, Host(130 + index, ipv6=index % 2 == 1, tags=tags), 50150,
                                isn=3000 + 1111 * index)
        handshake(case, connection)
        case.drain()
        late.append(connection)
    for part in (b"GET /x", b"?y=1", b" HTTP/1.1\r\n\r\n"):
        for connection in late:
            case.send(connection.data(part, options=options))
        case.drain()

    case.label("DR-22 allowed sources send their request again after a lost 302 of kind 3")
    # the last two requests hold seq 0 inside and at their start, so the
    # distance behind the entry wraps
    isns = (4000, 0x7FFFFFF0, 0x2468ACE0, 0x00FFFFFF, 0xFFFFFFE0, 0xFFFFFFFF)
    clients = []
    for index, isn in enumerate(isns):
        client = Connection(case, Host(140 + index, ipv6=index % 2 == 1), 50160 + index,
                            (80, 443)[index // 2 % 2], isn=isn)
        handshake(case, client)
        case.drain()
        if index % 3 == 1:
            request = get_request(b"/cart", cookie=b"ctok=" + client.token())
        else:
            request = get_request(b"/cart?tok=" + client.token())
        start = client.seq
        case.send(client.data(request))
        case.drain()
        clients.append((client, start, request))
    for client, start, request in clients:
        case.query(client.host.source, expect=EXPECT_HIT)
    case.wait(3000)
    for client, start, request in clients:
        case.send(client.data(request, seq=start))
        case.drain()
    for client, start, request in clients:
        case.query(client.host.source, expect=EXPECT_HIT)

    case.label("DR-22 other segments of those closed entries are admitted")
    for client, start, request in clients:
        case.send(client.data(b"new data"))
        case.send(client.frame(start, client.server_isn + 1, m.ACK))
    case.drain()
    odd_flags = (m.ACK | m.PSH | m.RST, m.ACK | m.SYN, m.PSH)
    for (client, start, request), flags in zip(clients, odd_flags):
        case.send(client.data(request, seq=start, flags=flags))
    case.drain()
    for client, start, request in clients[3:]:
        case.send(client.data(request, seq=(start + len(request) - 65536) & m.M32))
    case.drain()

    case.label("DR-22 a request sent again with FIN and from 65,535 bytes behind")
    edge, start, request = clients[0]
    case.send(edge.data(request, seq=start, flags=m.ACK | m.PSH | m.FIN))
    case.drain()
    case.send(edge.data(request, seq=(start + len(request) - 65535) & m.M32))
    case.drain()

    case.label("new connections of those sources on the same ports are admitted")
    for index, (client, start, request) in enumerate(clients):
        shift = 0x20000 if index % 2 == 0 else -0x20000
        reuse = Connection(case, client.host, client.source_port, client.destination_port,
                           isn=(client.seq + shift) & m.M32)
        case.send(reuse.syn())
        # the server answers the admitted SYN with a number of its own
        reuse.server_isn = 0x5000
        case.send(reuse.handshake())
        case.send(reuse.data(get_request(b"/next")))
        case.drain()
    read_counters(case)
    case.write_file()


def case_markers():
    case = Case("markers")
    standard_setup(case)
    numbers = iter(range(100, 400))

    def connect(ipv6=False, tags=(), options=b""):
        host = Host(next(numbers), ipv6=ipv6, tags=tags)
        connection = Connection(case, host, 52000 + host.mac[5])
        handshake(case, connection)
        case.drain()
        connection.options = options
        return connection

    def segments(connection, parts, **extra):
        for part in parts:
            case.send(connection.data(part, options=getattr(connection, "options", b""), **extra))
        case.drain()

    case.label("DR-1 token split across segments")
    c = connect()
    t = c.token()
    segments(c, [b"GET /?tok=" + t[:8], t[8:] + b" HTTP/1.1\r\nHost: a\r\n\r\n"])
    c = connect()
    t = c.token()
    segments(c, [b"GET /?to", b"k=" + t + b" HTTP/1.1\r\n\r\n"])
    c = connect()
    t = c.token()
    segments(c, [b"GET /?", b"t", b"ok", b"=", t[:1], t[1:15], t[15:] + b"\r\n\r\n"])

    case.label("DR-1 end of headers split across segments")
    for cut in (b"\r", b"\r\n", b"\r\n\r"):
        c = connect()
        request = get_request()
        head = request[:len(request) - 4] + cut
        segments(c, [head, request[len(head):]])
    c = connect()
    segments(c, [b"GET /?tok=0123", b"45 HTTP/1.1\r\n\r", b"\n"])
    c = connect()
    segments(c, [b"GET / HTTP/1.1\r\n", b"\r\n", b"GET /?tok=" + c.token()])

    case.label("collections and the 32-byte beat")
    for layout in ("same beat", "next beat", "straddling", "last byte", "late end"):
        for ipv6, tags, options in ((False, (), b""), (True, (TAG_S, TAG_C), b""),
                                    (False, (TAG_C,), bytes([1, 1, 8, 10]) + bytes(8))):
            c = connect(ipv6, tags, options)
            start = (14 + 4 * len(tags) + (40 if ipv6 else 20) + 20 + len(options)) % 32
            to_beat = (32 - start) % 32
            t = c.token()
            lead = b"G" * to_beat
            if layout == "same beat":
                body = lead + b"?tok=zz" + b"?tok=" + t + b"." * 4
            elif layout == "next beat":
                body = lead + b"?tok=zz" + b"f" * 25 + b"?tok=" + t
            elif layout == "straddling":
                body = lead + b"?tok=zz" + b"." * 23 + b"?tok=" + t
            elif layout == "last byte":
                body = lead + b"." * 27 + b"?tok=" + t
            else:
                body = lead + b"." * 27 + b"?tok=" + b"0" * 10 + b"g" + b"?tok=" + b"f" * 16 + b"?tok=" + t
            segments(c, [body + b" HTTP/1.1\r\n\r\n"])

    case.label("digits, case and token values")
    c = connect()
    segments(c, [get_request(b"/?tok=" + c.token().upper())])
    c = connect()
    segments(c, [get_request(b"/?tok=" + c.token() + b"7")])
    c = connect()
    wrong = bytearray(c.token())
    wrong[15] = ord("0") if wrong[15] != ord("0") else ord("1")
    segments(c, [get_request(b"/?tok=" + bytes(wrong))])
    c = connect()
    segments(c, [get_request(b"/??to?tok=" + c.token())])
    c = connect()
    segments(c, [get_request(b"/?tok=xyz", cookie=b"a=1; ctok=" + c.token())])
    c = connect()
    segments(c, [get_request(b"/?tok=" + c.token(slot=1, key=KEY1))])
    c = connect()
    segments(c, [get_request(b"/"), b"GET /?tok=" + c.token() + b"\r\n\r\n"])

    case.label("short segments with Ethernet padding")
    c = connect()
    request = get_request(b"/?tok=" + c.token())
    # the segments behind the last digit wait until the source is allowed,
    # since a frame in that window may or may not be admitted
    token_end = request.index(URL_MARKER) + len(URL_MARKER) + 16
    for start in range(0, len(request), 3):
        if start - 3 < token_end <= start:
            case.drain()
        case.send(c.data(request[start:start + 3]))
    case.drain()

    case.label("markers in the Ethernet padding behind a segment")
    # the payload ends inside its last beat and a marker sits in the padding
    # of that beat, so a search past the payload end would take the digits
    # that open the next segment as a token
    for end, marker_end, marker in ((4, 20, COOKIE_MARKER), (15, 20, COOKIE_MARKER), (20, 31, COOKIE_MARKER),
                                    (10, 20, URL_MARKER)):
        c = connect()
        head = (b"GET /a HTTP/1.1\r\nX-Id: " + b"z" * 32)[:11 + end]
        frame = c.data(head, pad_to=0)
        if len(frame) != 64 + end + 1:
            raise ValueError("payload does not end at byte %d of its beat" % end)
        trailer = bytearray(b"." * (96 - len(frame)))
        start = 64 + marker_end - len(marker) + 1 - len(frame)
        trailer[start:start + len(marker)] = marker
        case.send(frame + bytes(trailer))
        segments(c, [c.token() + b"\r\n\r\n"])

    case.label("marker lengths 0 and 8")
    case.config([case.write(m.REG_URL_MARKER_LEN, 0)])
    c = connect()
    segments(c, [get_request(b"/?tok=" + c.token())])
    c = connect()
    segments(c, [get_request(b"/", cookie=b"ctok=" + c.token())])
    eight = b"session="
    case.config([case.write(m.REG_COOKIE_MARKER_LEN, 8)] +
                [case.write(m.REG_COOKIE_MARKER + i, v) for i, v in enumerate(words_of(eight, 2))])
    case.drain()
    c = connect()
    segments(c, [get_request(b"/", cookie=b"session=" + c.token())])
    c = connect()
    segments(c, [get_request(b"/", cookie=b"ctok=" + c.token())])
    case.config([case.write(m.REG_URL_MARKER_LEN, len(URL_MARKER)), case.write(m.REG_COOKIE_MARKER_LEN, 5)] +
                [case.write(m.REG_COOKIE_MARKER + i, v) for i, v in enumerate(words_of(COOKIE_MARKER, 2))])
    case.drain()
    read_counters(case)
    case.write_file()



def case_early():
    case = Case("early")
    standard_setup(case)
    numbers = iter(range(400, 700))

    def connect(port=None, host=None, syn=True):
        host = host or Host(next(numbers))
        connection = Connection(case, host, port or 53000 + host.mac[5])
        handshake(case, connection, syn=syn)
        case.drain()
        return connection

    def at(connection, offset, payload, **extra):
        return connection.data(payload, seq=(connection.seq + offset) & m.M32, **extra)

    case.label("DR-14 store slots limited to 8 a connection and 32 in all")
    case.config([case.write(m.REG_EPOCH, 0x40)])
    case.drain()
    owners = [connect(syn=False) for _ in range(4)]
    replaced = connect(syn=False)
    set_index = replaced.key()[0]
    if any(c.key()[0] == set_index for c in owners):
        raise ValueError("store owners share the set of the connection that is replaced")
    for index, count in enumerate((9, 8, 8, 7)):
        for k in range(count):
            case.send(at(owners[index], 200 + 40 * k, b"slot %02d %d" % (k, index)))
    case.send(at(replaced, 300, b"replaced later"))
    case.send(at(owners[3], 1000, b"store full"))
    case.drain()

    case.label("in-order segments short of every stored slot")
    for connection in owners + [replaced]:
        case.send(connection.data(b"GET /"))
    case.drain()

    case.label("DR-14 a slot is freed when its entry is replaced")
    case.config([case.write(m.REG_EPOCH, 0x41)])
    case.drain()
    for index in range(4):
        other = Host(next(numbers))
        connect(port_for_set(other, 80, set_index, 0x50 + index), host=other, syn=False)
    case.send(at(owners[3], 1000, b"store full"))
    case.drain()

    case.label("DR-14 slots age out at the second epoch advance")
    case.config([case.write(m.REG_EPOCH_SHIFT, 0)])
    case.wait(600)
    case.config([case.write(m.REG_EPOCH_SHIFT, 27), case.write(m.REG_EPOCH, 0x50)])
    case.drain()
    first = owners[0]
    request = get_request(b"/?tok=" + first.token())
    case.send(at(first, 12, request[12:]))
    case.send(first.data(request[:12]))
    first.seq += len(request) - 12
    case.drain()

    case.label("early segments stored and taken in sequence order")
    c = connect()
    request = get_request(b"/?tok=" + c.token())
    case.send(at(c, 25, request[25:]))
    case.send(at(c, 10, request[10:25]))
    case.send(c.data(request[:10]))
    case.drain()
    c = connect()
    request = get_request(b"/a")
    case.send(at(c, 20, request[20:]))
    case.send(c.data(request[:10]))
    case.drain()
    case.send(c.data(request[10:20]))
    case.drain()

    case.label("segments that are not stored or not taken")
    c = connect()
    case.send(at(c, 50, bytes(129)))
    case.send(at(c, 65536, b"too far ahead"))
    case.send(at(c, 65535, b"just in range"))
    case.send(at(c, -20, b"old data"))
    request = get_request()
    case.send(c.data(request[:8]))
    case.send(at(c, -8, request[:8]))
    case.send(c.data(request[8:]))
    case.drain()

    case.label("DR-5 out-of-order segment followed by back-to-back challenge traffic")
    a, b, d = connect(), connect(), connect()
    e_host = Host(next(numbers))
    late = Connection(case, e_host, 53990)
    case.send(late.syn())
    case.drain()
    request_a = get_request(b"/?tok=" + a.token())
    request_b = get_request(b"/?tok=" + b.token())
    request_d = get_request(b"/", cookie=b"ctok=" + d.token())
    case.send(at(a, 8, request_a[8:20]))
    case.drain()
    cut_b = request_b.index(b"tok=") + 12
    cut_d = request_d.index(b"ctok=") + 13
    case.send(a.data(request_a[:8]))
    case.send(b.data(request_b[:cut_b]))
    case.send(d.data(request_d[:cut_d]))
    case.send(late.handshake())
    case.send(Connection(case, e_host, 53991, 22).frame(1, 2, m.ACK, b"admitted"))
    case.send(Connection(case, Host(next(numbers)), 53992).syn())
    case.drain()
    a.seq += 12
    case.send(a.data(request_a[20:]))
    case.send(b.data(request_b[cut_b:]))
    case.send(d.data(request_d[cut_d:]))
    case.send(late.data(get_request()))
    case.drain()

    case.label("DR-5 a segment behind a gap fill counts as early")
    g = connect()
    request = get_request(b"/?tok=" + g.token())
    case.send(at(g, 10, request[10:24]))
    case.drain()
    case.send(g.data(request[:10]))
    g.seq += 14
    case.send(g.data(request[24:]), behind=True)
    case.drain()

    case.label("DR-21 stored segments taken behind their gap filler, with ACKs")
    # the stored segments carry an ack field of their own, so that the
    # answers show which field the engine uses
    for parts in ((12,), (12, 24)):
        c = connect()
        request = get_request(b"/shop?id=7")
        other_ack = c.server_isn + 0x101
        cuts = (0,) + parts + (len(request),)
        for index in range(len(cuts) - 2, 0, -1):
            case.send(at(c, cuts[index], request[cuts[index]:cuts[index + 1]], ack=other_ack))
        case.drain()
        case.send(c.data(request[:cuts[1]]))
        c.seq += len(request) - cuts[1]
        case.drain()
    c = connect()
    request = get_request(b"/shop?id=7")
    case.send(at(c, 20, request[20:30]))
    case.send(c.data(request[:10]))
    case.drain()
    case.send(at(c, -10, request[:10]))
    case.drain()
    case.send(at(c, 0, request[10:20]))
    case.drain()

    case.label("stored segments from both store banks, end of headers in each lane")
    # slots are taken lowest first, so the three segments of each lane sit
    # in both stores, and the CR bytes cover every lane of row 1
    lines = b"GET /lanes HTTP/1.1\r\nHost: a\r\n"
    starts = [lane for k in range(8) for lane in (4 * k, 4 * k + 1)]
    for part in (starts[:8], starts[8:]):
        group = [(connect(), lane) for lane in part for _ in range(3)]
        for c, lane in group:
            case.send(at(c, len(lines), b"X-Pad: " + b"p" * (32 + lane - 7) + b"\r\n\r\n"))
        case.drain()
        for c, _ in group:
            case.send(c.data(lines))
            case.drain()

    case.label("segments whose IP length runs past the end of the frame")
    # each length must be cut at the end of its frame, else the first three
    # hold every scanner record, and the CR LF in the null bytes behind the
    # last one must not end its request
    ipv6_host = Host(next(numbers), ipv6=True)
    cut = [connect(), connect(), connect(host=ipv6_host), connect(), connect()]
    requests = [sized_request(b"/cut", 90), sized_request(b"/cut", 600), sized_request(b"/cut", 90),
                sized_request(b"/cut", 44), sized_request(b"/cut", 90)]
    ends = [60, 500, 60, 44, 60]
    for c, request, end in zip(cut, requests, ends):
        frame = overlong(c.data(request[:end]), 1000, ipv6=c.host.ipv6)
        case.send(frame, null=b"\r\n" if c is cut[-1] else b"\0")
        for number in range(2):
            case.send(udp_frame(Host(next(numbers)), 53, b"admitted behind" + bytes(number)))
    for c, request, end in zip(cut, requests, ends):
        if end < len(request):
            case.send(c.data(request[end:]))
    case.drain()
    # stored on an IP length of 90 bytes with the 50 that its frame holds,
    # and not stored on one of 160
    c = connect()
    request = sized_request(b"/cut", 120)
    case.send(overlong(at(c, 10, request[10:60]), 40))
    case.send(overlong(at(c, 60, request[60:]), 100))
    case.drain()
    case.send(c.data(request[:10]))
    c.seq += 50
    case.drain()
    case.send(c.data(request[60:]))
    case.drain()

    case.label("gap filled while another connection's stored segments are taken")
    for gap in (0, 16, 28, 40):
        first, second = connect(), connect()
        first_request = sized_request(b"/first", 150)
        second_request = sized_request(b"/second", 80)
        for start in range(30, 150, 30):
            case.send(at(first, start, first_request[start:start + 30]))
        case.send(at(second, 28, second_request[28:35]))
        case.send(at(second, 35, second_request[35:]))
        case.drain()
        case.send(first.data(first_request[:30]))
        first.seq += 120
        case.send(second.data(second_request[:28]), gap=gap)
        second.seq += len(second_request) - 28
        case.drain()

    case.label("entry replaced while its stored segments are taken")
    # 20 idle cycles put the newcomer's lookup behind the filler's scan read,
    # and its check ends while the stored segments are read back
    replace_during_replay(case, numbers, gap=20)

    stored, taken = case.engine.counters[10], case.engine.counters[12]
    read_counters(case, checks={m.CNT_STORED: (CHECK_RANGE, stored, stored - 1),
                                m.CNT_TAKEN: (CHECK_RANGE, taken, taken - 1)})
    case.write_file()


def replace_during_replay(case, numbers, gap):
    # the newcomer's allocation waits for the replay, so every stored
    # segment is answered before its entry is replaced
    case.config([case.write(m.REG_EPOCH, 0x60)])
    case.drain()
    owner_host = Host(next(numbers))
    set_index = next(k for k in range(256) if not any(case.engine.sets[k]))
    owner = Connection(case, owner_host, port_for_set(owner_host, 80, set_index, 0x70))
    handshake(case, owner)
    case.drain()
    lines = b"GET /replayed HTTP/1.1\r\nHost: a\r\n"
    lines += b"".join(b"X-Pad-%d: " % k + b"r" * 100 + b"\r\n" for k in range(3))
    cuts = (0, 10, 130, 250, 370)
    lines = lines[:cuts[-1]]
    for index in range(len(cuts) - 2, 0, -1):
        case.send(owner.data(lines[cuts[index]:cuts[index + 1]], seq=(owner.seq + cuts[index]) & m.M32))
    case.drain()

    # the other three ways are a newer epoch, so the owner's way 0 is the
    # victim whether or not the filler's write-back has stamped it
    case.config([case.write(m.REG_EPOCH, 0x61)])
    case.drain()
    for index in range(3):
        other = Host(next(numbers))
        neighbour = Connection(case, other, port_for_set(other, 80, set_index, 0x71 + index))
        handshake(case, neighbour, syn=False)
        case.drain()
    newcomer_host = Host(next(numbers))
    newcomer = Connection(case, newcomer_host, port_for_set(newcomer_host, 80, set_index, 0x75))
    case.send(newcomer.syn())
    case.drain()

    case.send(owner.data(lines[:cuts[1]]))
    owner.seq += len(lines) - cuts[1]
    case.send(newcomer.handshake(), gap=gap)
    if case.engine.sets[set_index][0].tag != newcomer.key()[1]:
        raise ValueError("the newcomer did not replace way 0")
    case.drain()
    case.send(newcomer.data(get_request(b"/after")))
    case.drain()


def replace_behind_filler(case, numbers, gaps):
    # the whole rest of the request is stored, so the entry that the
    # newcomer replaces still owes its 302
    for gap in gaps:
        set_index = empty_set(case)
        members = [set_member(case, numbers, set_index, 0x60 + index) for index in range(4)]
        for connection in members:
            handshake(case, connection, syn=False)
            case.drain()
        owner = members[0]
        request = sized_request(b"/four", 80)
        cuts = (0, 12, 24, 36, 48, 80)
        for index in range(1, len(cuts) - 1):
            case.send(owner.data(request[cuts[index]:cuts[index + 1]], seq=(owner.seq + cuts[index]) & m.M32))
        newcomer = set_member(case, numbers, set_index, 0x64)
        case.send(newcomer.syn())
        case.drain()

        case.send(owner.data(request[:cuts[1]]))
        owner.seq += len(request) - cuts[1]
        case.send(newcomer.handshake(), gap=gap)
        if case.engine.sets[set_index][0].tag != newcomer.key()[1]:
            raise ValueError("the newcomer did not replace way 0")
        case.drain()
        case.send(newcomer.data(get_request(b"/after")))
        case.drain()


def closed_ways_first(case, numbers):
    case.label("closed entries of one epoch, then four handshakes in their set")
    set_index = empty_set(case)
    for index in range(4):
        finished = set_member(case, numbers, set_index, 0x40 + index)
        handshake(case, finished, syn=False)
        case.drain()
        case.send(finished.data(get_request()))
        case.drain()
    newer = [set_member(case, numbers, set_index, 0x50 + index) for index in range(4)]
    for connection in newer:
        case.send(connection.handshake(), gap=20)
    for connection in newer:
        case.send(connection.data(get_request(b"/new")), gap=20)
    case.drain()

    case.label("a closed entry is replaced ahead of an older live one")
    set_index = empty_set(case)
    oldest = set_member(case, numbers, set_index, 0x48)
    handshake(case, oldest, syn=False)
    case.drain()
    case.config([case.write(m.REG_EPOCH, case.engine.epoch + 1)])
    case.drain()
    finished = set_member(case, numbers, set_index, 0x49)
    handshake(case, finished, syn=False)
    case.drain()
    case.send(finished.data(get_request()))
    case.drain()
    waiting = [oldest] + [set_member(case, numbers, set_index, 0x4A + index) for index in range(3)]
    for connection in waiting[1:]:
        handshake(case, connection, syn=False)
        case.drain()
    if case.engine.sets[set_index][1].tag != waiting[-1].key()[1]:
        raise ValueError("the newcomer did not replace the closed way")
    for connection in waiting:
        case.send(connection.data(get_request(b"/live")))
    case.drain()


def case_replace():
    case = Case("replace")
    standard_setup(case)
    numbers = iter(range(800, 900))
    case.label("handshake ACK right behind a gap filler of the entry it replaces")
    replace_during_replay(case, numbers, gap=0)

    case.label("handshake ACK 0 to 36 cycles behind the filler of a stored request")
    replace_behind_filler(case, numbers, gaps=(0, 14, 28, 36))

    closed_ways_first(case, numbers)
    read_counters(case)
    case.write_file()


def aging_step(case, target, epoch=EPOCH):
    # the aging epoch moves only after an epoch advance and a whole scrub
    # pass, so it is run up to one short of the target, the epoch is
    # stopped, and the advance that is still owed lands on the target
    status_mask = 0x3F01
    case.config([case.write(m.REG_EPOCH_SHIFT, 0)])
    case.poll(m.REG_STATUS, status_mask, 1 | (((target - 1) & 0x3F) << 8), pin_aging=target - 1)
    case.config([case.write(m.REG_EPOCH_SHIFT, 27), case.write(m.REG_EPOCH, epoch)])
    case.poll(m.REG_STATUS, status_mask, 1 | ((target & 0x3F) << 8), pin_aging=target)


def same_allow_entries(count, start):
    return hosts_at(allow_indexes_of(start), count)


def hosts_at(indexes, count, group=0):
    found = []
    h0, h1 = indexes
    low = 0
    while len(found) < count:
        low += 1
        x_high = (h0 ^ low) & 0x7FF
        x_mid = (h1 ^ low) & 0x7FF
        if (x_high & 1) != (x_mid >> 10):
            continue
        x = (x_high << 21) | (x_mid << 11) | low
        ip = (x ^ 0xFFFF) & m.M32
        host = Host(0)
        host.ip = ip.to_bytes(4, "big")
        host.source = m.ipv4_mapped(host.ip)
        host.mac = bytes([0x02, 0x20, 0, group, len(found), 1])
        if allow_indexes_of(host.source) == (h0, h1):
            found.append(host)
    return found


def empty_allow_indexes(case, *indexes):
    for way, index in indexes:
        if case.engine.allow[way][index] is not None:
            raise ValueError("allow-list entry %d of way %d is not empty" % (index, way))


def allow_indexes_of(source):
    return m.allow_indexes(m.allow_fingerprint(source))


def case_allowlist():
    case = Case("allowlist", watchdog=8000000)
    standard_setup(case)
    case.config([case.write(m.REG_ALLOW_MAX_AGE, 4)])
    case.drain()
    aging_step(case, 3)

    case.label("sources inserted, queried and expired")
    a, b = Host(700), Host(701)
    allow_source(case, a, 54000)
    allow_source(case, b, 54000)
    case.query(a.source)
    case.query(b.source)
    case.query(Host(702).source)
    case.drain()
    aging_step(case, 5)
    case.query(a.source)

    case.label("DR-15 an allowed client renews its stamp")
    case.send(Connection(case, b, 54001).syn())
    case.drain()
    aging_step(case, 7)
    case.query(a.source)
    case.query(b.source)
    case.send(Connection(case, a, 54002).syn())
    case.send(Connection(case, b, 54003).syn())
    case.drain()
    aging_step(case, 9)
    case.query(b.source)
    case.drain()

    case.label("DR-4 aging across more than 64 aging epochs")
    c = Host(703)
    allow_source(case, c, 54010)
    case.config([case.write(m.REG_EPOCH_SHIFT, 0)])
    for target in (12, 13, 41, 73, 75):
        case.poll(m.REG_STATUS, 0x3F01, 1 | ((target & 0x3F) << 8), pin_aging=target)
        case.query(c.source)
        case.query(b.source)
    case.drain()
    aging_step(case, 77)
    case.query(c.source)
    case.send(Connection(case, c, 54011).syn())
    case.drain()

    case.label("insert way: the holder first, then the older stamp")
    p, q, r, t = same_allow_entries(4, Host(704).source)
    allow_source(case, p, 54020)
    aging_step(case, 79)
    allow_source(case, q, 54020)
    second = Connection(case, r, 54021)
    handshake(case, second)
    case.drain()
    aging_step(case, 80)
    allow_source(case, r, 54020)
    for host in (p, q, r):
        case.query(host.source)
    case.drain()
    aging_step(case, 81)
    case.send(second.data(get_request(b"/?tok=" + second.token())))
    case.drain()
    for host in (p, q, r):
        case.query(host.source)
    case.drain()
    aging_step(case, 82)
    allow_source(case, t, 54020)
    for host in (p, q, r, t):
        case.query(host.source)
    case.drain()

    case.label("two inserts at one entry of way 0, 0 to 44 cycles apart")
    pairs = []
    for group, gap in enumerate((0, 18, 38, 44), start=1):
        shared, apart = 0x150 + 0x61 * group, 0x400 + 0x35 * group
        empty_allow_indexes(case, (0, shared), (1, apart), (1, apart + 1))
        pair = [Connection(case, hosts_at((shared, way1), 1, group)[0], 54030) for way1 in (apart, apart + 1)]
        for connection in pair:
            handshake(case, connection)
        pairs.append((pair, gap))
    case.drain()
    for pair, gap in pairs:
        for connection, before in zip(pair, (0, gap)):
            case.send(connection.data(b"GET /?tok=" + connection.token()), gap=before)
        case.drain()
        for connection in pair:
            case.query(connection.host.source)
    case.drain()

    case.label("an insert 0 to 6 cycles behind a renewal of the way 0 source")
    # the renewal makes the way 1 source the older one, which the insert
    # then replaces
    trios = []
    for group, gap in enumerate((0, 2, 6), start=8):
        shared, renewed_way1, older_way1 = 0x2A0 + 0x47 * group, 0x600 + 0x1D * group, 0x080 + 0x2B * group
        empty_allow_indexes(case, (0, shared), (1, renewed_way1), (1, older_way1))
        renewed = hosts_at((shared, renewed_way1), 1, group)[0]
        older, newcomer = hosts_at((shared, older_way1), 2, group)
        trios.append((renewed, older, Connection(case, newcomer, 54041), gap))
    for renewed, _, _, _ in trios:
        allow_source(case, renewed, 54040)
    aging_step(case, 83)
    for _, older, newcomer, _ in trios:
        allow_source(case, older, 54040)
        handshake(case, newcomer)
        case.drain()
    aging_step(case, 84)
    for renewed, older, newcomer, gap in trios:
        case.send(Connection(case, renewed, 54042).syn())
        case.send(newcomer.data(b"GET /?tok=" + newcomer.token()), gap=gap)
        case.drain()
        for host in (renewed, older, newcomer.host):
            case.query(host.source)
    case.drain()
    read_counters(case, checks={m.CNT_FRAMES: (CHECK_RANGE, 0xFFFFFFFF), m.CNT_CONFIG: (CHECK_RANGE, 0xFFFFFFFF)})
    case.write_file()



def drop_checks(case):
    counters = case.engine.counters
    return {m.CNT_SYN_ACKS: (CHECK_LESS_SYN_ACKS, 0),
            m.CNT_REDIRECTS: (CHECK_LESS_REDIRECTS, 0),
            m.CNT_TOKEN_DROPS: (CHECK_CAPTURE, 0),
            m.CNT_RESPONSE_DROPS: (CHECK_DROP_SUM, 0, counters[8] + counters[9])}


# the SipHash loop alternates between the connection table's checks and
# the responder's tokens, so checks are refused in short runs only, and a
# group of 40 back-to-back ACKs is needed for more than 8 refusals
FLOOD_SYNS = 40
REFUSED_GROUP = 40
REFUSED_LEAST = 9

# tokens of a short SYN burst take every other loop entry, so the checks of
# the ACKs behind it queue up and the last one is still in progress when the
# request right behind it reaches the scanner. The request has four payload
# beats, so that beats keep arriving while its first one waits.
WAITING_SYNS = 6
WAITING_ACKS = 4


def case_flood():
    case = Case("flood")
    standard_setup(case)
    allowed = [Host(800 + i) for i in range(3)]
    for index, host in enumerate(allowed):
        allow_source(case, host, 55000 + index)
    inserting = [Connection(case, Host(810 + i), 55010 + i) for i in range(4)]
    for connection in inserting:
        handshake(case, connection)
        case.drain()
    strangers = [Host(820 + i) for i in range(4)]

    case.label("DR-4 queries at the maximum rate during a SYN flood with inserts")
    first_allowed = case.allowed_count
    for index in range(120):
        kind = index % 3
        if kind == 0:
            case.query(allowed[index % 3].source)
        elif kind == 1:
            case.query(strangers[index % 4].source)
        else:
            which = (index // 3) % 4
            case.query(inserting[which].host.source, expect=EXPECT_AFTER_ALLOWED,
                       allowed_index=first_allowed + which + 1)
    case.optional_responses = True
    for index in range(160):
        if index % 40 == 20:
            connection = inserting[index // 40]
            case.send(connection.data(get_request(b"/?tok=" + connection.token())))
        case.send(Connection(case, Host(900 + index), 1024 + index).syn())
    case.drain()
    case.optional_responses = False
    for host in allowed + strangers + [c.host for c in inserting]:
        case.query(host.source)
    case.drain()
    read_counters(case, checks=drop_checks(case))

    case.label("DR-9 flood of short requests with drop counters checked")
    connections = [Connection(case, Host(1100 + i), 56000 + i) for i in range(60)]
    for connection in connections:
        case.send(connection.handshake(), gap=6)
    case.drain()
    case.optional_responses = True
    short = b"GET / HTTP/1.1\r\n\r\n"
    for connection in connections:
        connection.start = connection.seq
        case.send(connection.data(short))
    case.drain()
    case.optional_responses = False
    case.missing([c.identity() for c in connections], 1)
    for connection in connections[:4]:
        case.send(connection.data(b"after the close"))
    case.drain()
    read_counters(case, checks=drop_checks(case))

    case.label("DR-22 every request of the flood sent again gets its 302")
    case.config([case.write(m.REG_EPOCH, case.engine.epoch + 1)])
    case.drain()
    for connection in connections:
        case.send(connection.data(short, seq=connection.start), gap=16)
    case.drain()
    read_counters(case, checks=drop_checks(case))

    case.label("DR-19 handshake ACKs behind a SYN flood at the bus rate")
    victims = [Connection(case, Host(1200 + i), 57000 + i) for i in range(REFUSED_GROUP)]
    for connection in victims:
        case.send(connection.syn(), gap=20)
    case.drain()
    case.optional_responses = True
    for number in range(1300, 1300 + FLOOD_SYNS):
        case.send(Connection(case, Host(number), 1024).syn())
    for connection in victims:
        case.send(connection.handshake())
    case.drain()

    # a refused ACK leaves no entry, so the first request makes the entry
    # and gets no answer, while the resent one is answered either way
    probe = get_request(b"/probe")
    for connection in victims:
        connection.start = connection.seq
        case.send(connection.data(probe), gap=30)
    case.drain()
    case.optional_responses = False
    case.missing([c.identity() for c in victims], REFUSED_LEAST)
    case.config([case.write(m.REG_EPOCH, case.engine.epoch + 1)])
    case.drain()
    for connection in victims:
        case.send(connection.data(probe, seq=connection.start), gap=30)
    case.drain()

    case.label("DR-19 handshake, request and reconnect after the flood")
    after = Host(1250)
    first = Connection(case, after, 57100)
    handshake(case, first)
    case.drain()
    case.send(first.data(get_request()))
    case.drain()
    second = Connection(case, after, 57101)
    handshake(case, second)
    case.send(second.data(get_request(b"/?tok=" + first.token())))
    case.drain()
    case.query(after.source)
    case.drain()

    case.label("DR-2 request right behind its ACK while the checks wait for SipHash")
    ahead = [Connection(case, Host(1400 + i), 57200 + i) for i in range(WAITING_ACKS)]
    waiting = Connection(case, Host(1410), 57210)
    for connection in ahead + [waiting]:
        case.send(connection.syn(), gap=20)
    case.drain()
    case.optional_responses = True
    for number in range(1420, 1420 + WAITING_SYNS):
        case.send(Connection(case, Host(number), 1024).syn())
    case.optional_responses = False
    for connection in ahead + [waiting]:
        case.send(connection.handshake())
    request = get_request(b"/index.html", extra=b"Accept: text/html\r\nCookie: ctok=" + waiting.token() + b"\r\n")
    case.send(waiting.data(request), behind=True)
    case.drain()
    case.query(waiting.host.source)
    case.drain()
    read_counters(case, checks=drop_checks(case))
    case.write_file()


def all_registers():
    listed = list(range(0, 9)) + list(range(0x10, 0x18)) + list(range(0x20, 0x24))
    listed += [0x30, 0x31, 0x32, 0x34, 0x35, 0x36, 0x40] + list(range(0x50, 0x5C))
    unlisted = [0x09, 0x0F, 0x18, 0x1F, 0x24, 0x2F, 0x33, 0x37, 0x3F, 0x42, 0x4F, 0x5C, 0x7F, 0x8E, 0xFF,
                0x100, 0x8000, 0xFFFF]
    return listed, unlisted


def case_config():
    case = Case("config")
    listed, unlisted = all_registers()

    case.label("register values after reset")
    case.config([case.read(a) for a in listed + list(range(0x80, 0x8E)) + unlisted])
    case.drain()

    case.label("every bit written and read back")
    writable = [a for a in listed if a not in (m.REG_EPOCH, m.REG_EPOCH_SHIFT)]
    largest = {m.REG_URL_MARKER_LEN: 8, m.REG_COOKIE_MARKER_LEN: 8}
    largest.update({m.REG_TEMPLATE_BASE + 4 * t + 1: 1024 for t in range(3)})
    case.config([case.write(a, largest.get(a, 0xFFFFFFFF)) for a in writable + unlisted + list(range(0x80, 0x8E))]
                + [case.read(a) for a in listed + unlisted])
    fields = [m.REG_TEMPLATE_BASE + 4 * t + f for t in range(3) for f in (1, 2)]
    case.config([case.write(a, 1023) for a in fields] + [case.read(a) for a in fields])
    case.config([case.write(a, 0) for a in writable] + [case.read(a) for a in listed]
                + [case.write(m.REG_ALLOW_MAX_AGE, 8), case.write(m.REG_RESPONSE_WINDOW, 0xFFFF)])
    case.config([case.write(m.REG_EPOCH_SHIFT, 0xFFFFFFFF), case.read(m.REG_EPOCH_SHIFT),
                 case.write(m.REG_EPOCH, 0xFFFFFFFF), case.read(m.REG_EPOCH),
                 case.write(m.REG_EPOCH_SHIFT, 27), case.write(m.REG_EPOCH, 0x12345678), case.read(m.REG_EPOCH)])
    case.drain()

    case.label("configuration commands")
    case.config([case.read(m.REG_ID), (m.OP_END, 0, 0), case.write(m.REG_CONTROL, 3), case.read(m.REG_CONTROL)])
    case.config([case.read(m.REG_REVISION), (0x03, m.REG_CONTROL, 7), (0x80, m.REG_CONTROL, 7),
                 (0xFF, m.REG_KEY_SELECT, 1), case.read(m.REG_CONTROL), case.read(m.REG_KEY_SELECT)])
    case.config([case.read(m.REG_ID)], trailer=bytes([m.OP_READ, 0, 0, 1, 0]))
    case.config([], sequence=0x0777)
    case.send(m.ethernet_header(ENGINE_MAC, CONFIG_MAC, (), m.CONFIG_ETHERTYPE), user=1)
    case.send(m.ethernet_header(ENGINE_MAC, CONFIG_MAC, (), m.CONFIG_ETHERTYPE) + b"\x01", user=1)
    case.config([case.read(m.REG_RESPONSE_WINDOW), case.write(m.REG_RESPONSE_WINDOW, 0x1234),
                 case.read(m.REG_RESPONSE_WINDOW)], sequence=0xFDFF)
    for index in range(6):
        case.config([case.read(m.REG_ID), case.read(m.REG_CONTROL)], sequence=0x0200 + index)
    case.drain()

    case.label("templates written, read back and used")
    standard_setup(case)
    pattern = bytes((7 * i + 1) & 0xFF for i in range(32))
    case.config([case.write(m.REG_TEMPLATE_ADDR, 20 << 3)]
                + [case.write(m.REG_TEMPLATE_DATA, v) for v in words_of(pattern, 8)]
                + [case.write(m.REG_TEMPLATE_ADDR, 21 << 3)]
                + [case.write(m.REG_TEMPLATE_DATA, v) for v in words_of(pattern[::-1], 8)]
                + [case.write(m.REG_TEMPLATE_ADDR, 63 << 3)]
                + [case.write(m.REG_TEMPLATE_DATA, 0x63000000 | i) for i in range(8)])
    case.config([case.write(m.REG_TEMPLATE_ADDR, 20 << 3)] + [case.read(m.REG_TEMPLATE_DATA)] * 16
                + [case.read(m.REG_TEMPLATE_ADDR)])
    case.config([case.write(m.REG_TEMPLATE_ADDR, 21 << 3)]
                + [case.write(m.REG_TEMPLATE_DATA, 0xD0D0D000 | i) for i in range(4)]
                + [case.write(m.REG_TEMPLATE_ADDR, 21 << 3)] + [case.read(m.REG_TEMPLATE_DATA)] * 8
                + [case.write(m.REG_TEMPLATE_ADDR, (21 << 3) | 4)]
                + [case.write(m.REG_TEMPLATE_DATA, 0xE0E0E000 | i) for i in range(4)]
                + [case.write(m.REG_TEMPLATE_ADDR, 21 << 3)] + [case.read(m.REG_TEMPLATE_DATA)] * 8)
    case.config([case.write(m.REG_TEMPLATE_ADDR, 0x1FF), case.read(m.REG_TEMPLATE_DATA),
                 case.read(m.REG_TEMPLATE_ADDR), case.read(m.REG_TEMPLATE_DATA)])
    case.drain()

    case.label("long template with an odd length and an odd token offset")
    long_text = (b"HTTP/1.1 302 Found\r\nContent-Type: text/html\r\n"
                 + b"X-Pad: " + b"abcdefghij" * 55 + b"\r\nLocation: /?tok=" + b"X" * 16 + b"\r\n\r\n")
    if len(long_text) % 2 == 0:
        long_text = long_text.replace(b"X-Pad: ", b"X-Pad:  ")
    if long_text.index(b"X" * 16) % 2 == 0:
        long_text = long_text.replace(b"Location: /", b"Location: //")
        long_text += b" "
    padded = long_text + bytes(-len(long_text) % 32)
    commands = []
    for row in range(len(padded) // 32):
        commands.append(case.write(m.REG_TEMPLATE_ADDR, (24 + row) << 3))
        commands += [case.write(m.REG_TEMPLATE_DATA, v) for v in words_of(padded[32 * row:32 * row + 32], 8)]
    case.config(commands + template_register_commands(0, long_text, 24))
    case.drain()
    client = Connection(case, Host(1200), 57000)
    handshake(case, client)
    case.send(client.data(get_request()))
    case.drain()

    case.label("template 2 of 200 bytes")
    closing = TEMPLATE_TEXT[2].replace(b"\r\n\r\n", b"\r\nCache-Control: no-store\r\n\r\n")
    closing = closing.replace(b"Location: /", b"Location: /" + b"w" * (200 - len(closing)))
    padded = closing + bytes(-len(closing) % 32)
    commands = []
    for row in range(len(padded) // 32):
        commands.append(case.write(m.REG_TEMPLATE_ADDR, (48 + row) << 3))
        commands += [case.write(m.REG_TEMPLATE_DATA, v) for v in words_of(padded[32 * row:32 * row + 32], 8)]
    case.config(commands + template_register_commands(2, closing, 48))
    case.drain()
    client = Connection(case, Host(1203), 57004)
    handshake(case, client)
    case.send(client.data(get_request(b"/?tok=" + client.token())))
    case.drain()

    case.label("a configuration frame takes effect before the next frame")
    case.config([case.write(m.REG_PROTECTED_PORT + 2, 0x10000 | 8080)])
    case.send(Connection(case, Host(1201), 57001, 8080).syn())
    case.config([case.write(m.REG_CONTROL, m.CONTROL_RESPOND)])
    case.send(Connection(case, Host(1201), 57002, 80).syn())
    case.config([case.write(m.REG_CONTROL, m.CONTROL_ENABLE | m.CONTROL_RESPOND),
                 case.write(m.REG_RESPONSE_WINDOW, 0x1234)])
    case.send(Connection(case, Host(1201), 57003, 80).syn())
    case.drain()

    case.label("templates kept over a core reset")
    case.reset_core()
    case.config([case.write(m.REG_TEMPLATE_ADDR, 20 << 3)] + [case.read(m.REG_TEMPLATE_DATA)] * 8
                + [case.read(a) for a in listed])
    standard_setup(case, templates=False)
    client = Connection(case, Host(1202), 57010)
    handshake(case, client)
    case.send(client.data(get_request()))
    case.drain()
    read_counters(case)
    case.write_file()


def admitted_mix(case, rng, host, count, tags=()):
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            case.send(raw_frame(host, 0x0806, rng.randrange(60, 300), tags), user=rng.randrange(256))
        elif choice == 1:
            case.send(udp_frame(host, 53, bytes(rng.randrange(256) for _ in range(rng.randrange(20, 200)))))
        elif choice == 2:
            case.send(Connection(case, host, rng.randrange(1024, 60000), 22).frame(
                1, 2, m.ACK, bytes(rng.randrange(256) for _ in range(rng.randrange(0, 1400)))))
        else:
            case.send(raw_frame(host, 0x88CC, rng.randrange(14, 1518)))


def case_backpressure():
    case = Case("backpressure")
    standard_setup(case)
    rng = random.Random(11)
    allowed = Host(1300)
    allow_source(case, allowed, 58000)
    outside = Host(1301)

    case.label("egress back-pressure in patterns")
    for number, pattern in enumerate((0xAAAAAAAA, 0x0F0F0F0F, rng.getrandbits(32) | 1, 0x80000001)):
        case.ready(egress=pattern)
        admitted_mix(case, rng, outside, 12)
        case.send(Connection(case, allowed, 58100 + number).frame(1, 2, m.ACK, b"allowed " * 20))
        case.send(Connection(case, Host(1310 + number), 58200).syn())
        admitted_mix(case, rng, outside, 6)
        case.drain()
    case.ready()

    case.label("egress held low for 400 cycles while ingress is offered")
    case.ready(egress=0, hold=400)
    admitted_mix(case, rng, outside, 30)
    case.drain()

    case.label("inject back-pressure in patterns")
    case.ready(inject=0x33333333)
    for index in range(6):
        connection = Connection(case, Host(1320 + index), 58300)
        handshake(case, connection, gap=20)
        case.send(connection.data(get_request()), gap=40)
        case.config([case.read(m.REG_CONTROL)])
    case.drain()
    case.ready()

    case.label("inject held low while responses wait")
    waiting = [Connection(case, Host(1330 + i), 58400) for i in range(4)]
    for connection in waiting:
        handshake(case, connection, syn=False)
    case.drain()
    case.optional_responses = True
    case.ready(inject=0, hold=800)
    for index, connection in enumerate(waiting):
        case.send(Connection(case, Host(1340 + index), 58401).syn())
        case.send(connection.data(get_request()))
        admitted_mix(case, rng, outside, 2)
    case.config([case.read(m.REG_ID)])
    case.drain()
    case.optional_responses = False
    read_counters(case, checks=drop_checks(case))
    case.write_file()



def random_traffic(case, rng, count, numbers):
    for _ in range(count):
        choice = rng.randrange(6)
        if choice < 2:
            admitted_mix(case, rng, Host(1450), 1)
        elif choice == 2:
            case.send(Connection(case, Host(next(numbers)), rng.randrange(1024, 65535)).syn())
        elif choice == 3:
            connection = Connection(case, Host(next(numbers)), rng.randrange(1024, 65535))
            case.send(connection.handshake())
            case.send(connection.data(get_request()), gap=30)
        elif choice == 4:
            case.config([case.read(m.REG_ID), case.read(m.REG_CONTROL)])
        else:
            case.send(Connection(case, Host(1451), rng.randrange(1024, 65535), 80).frame(
                1, 2, m.ACK, b"fragment", fragment=0x2000))


def epoch_ticks(case, tolerance):
    case.config([case.read(m.REG_EPOCH), case.read(m.REG_EPOCH)],
                checks={m.REG_EPOCH: [(CHECK_EPOCH_TICKS, tolerance), (CHECK_EPOCH_MARK, 0)]})


def after_reset_checks(case):
    case.config([case.read(m.REG_STATUS), case.read(m.REG_EPOCH), case.read(m.REG_EPOCH_SHIFT),
                 case.read(m.REG_CONTROL)])
    case.send(Connection(case, Host(1452), 1000, 80).frame(1, 2, m.SYN, fragment=0x2000))
    case.send(udp_frame(Host(1452), 53, b"after reset"))
    case.drain()


def case_resets():
    case = Case("resets", watchdog=1500000)
    standard_setup(case)
    rng = random.Random(23)
    numbers = iter(range(1500, 2000))
    allowed = Host(1400)
    outside = Host(1401)
    allow_source(case, allowed, 59000)

    case.label("DR-13 core reset in mid-frame with an access in the first cycle after")
    c = Connection(case, Host(1402), 59010)
    handshake(case, c)
    admitted_mix(case, rng, outside, 4)
    case.send(c.data(get_request()))
    cut = case.partial(Connection(case, outside, 59011, 22).frame(1, 2, m.ACK, bytes(130)), 2)
    case.query(allowed.source, expect=EXPECT_MISS, at_release=True)
    case.query(allowed.source, expect=EXPECT_MISS, at_init=True)
    case.reset_core(tail=cut)
    after_reset_checks(case)
    standard_setup(case, templates=False)
    c = Connection(case, Host(1403), 59012)
    handshake(case, c)
    case.send(c.data(get_request()))
    case.drain()

    case.label("DR-24 core reset after beat 10 of a 40-beat egress frame")
    case.send(udp_frame(outside, 53, b"before the long frame"))
    case.drain()
    long_frame = Connection(case, outside, 59013, 22).frame(1, 2, m.ACK | m.PSH,
                                                            bytes(i & 0xFF for i in range(1226)))
    case.arm_reset(ARM_EGRESS, 10)
    tail = case.partial(long_frame, 24)
    case.armed_reset(tail)
    after_reset_checks(case)
    standard_setup(case, templates=False)

    case.label("DR-24 core reset in the middle of a 302 on inject")
    c = Connection(case, Host(1408), 59014)
    handshake(case, c)
    case.drain()
    case.arm_reset(ARM_INJECT, 2, kind=m.KIND_REDIRECT)
    case.send(c.data(get_request()))
    case.armed_reset()
    after_reset_checks(case)
    standard_setup(case, templates=False)
    c = Connection(case, Host(1409), 59015)
    handshake(case, c)
    case.send(c.data(get_request()))
    case.send(udp_frame(outside, 53, b"after the cut frames"))
    case.drain()

    case.label("DR-6 timebase reset alone in mid-traffic at its minimum length, tokens across it")
    allow_source(case, allowed, 59001)
    d = Connection(case, Host(1404), 59020)
    e = Connection(case, Host(1405), 59021)
    case.send(d.syn())
    case.send(e.syn())
    admitted_mix(case, rng, outside, 3)
    case.reset_timebase(low=3, phase=2, release_phase=4)
    admitted_mix(case, rng, outside, 3)
    case.send(d.handshake())
    case.send(d.data(get_request()))
    case.send(e.handshake())
    case.send(e.data(get_request(b"/?tok=" + e.token())))
    case.drain()
    case.query(allowed.source, at_timebase=True)
    case.reset_timebase(low=3, phase=5, release_phase=7, block=True)
    case.send(udp_frame(outside, 53, b"first cycle after the timebase reset"))
    case.drain()

    case.label("DR-6 timebase reset in each phase of the tick transfer")
    case.config([case.write(m.REG_EPOCH_SHIFT, 0)])
    epoch_ticks(case, 0xFFFFFFFF)
    for phase in range(10):
        case.reset_timebase(low=3, phase=phase, release_phase=(3 * phase + 1) % 10, fraction=(137 * phase) % 1000,
                            block=phase % 2 == 0)
        case.wait(30 + 7 * phase)
        epoch_ticks(case, 3)
    case.reset_timebase(low=20, phase=3, release_phase=8, block=True)
    epoch_ticks(case, 3)
    case.config([case.write(m.REG_EPOCH_SHIFT, 27), case.write(m.REG_EPOCH, EPOCH)])
    case.drain()

    case.label("core reset in each phase of the tick transfer")
    for phase in range(10):
        case.query(outside.source, expect=EXPECT_MISS, at_release=True)
        case.reset_core(low=4 + phase % 3, phase=phase, fraction=(311 * phase) % 1000)
        after_reset_checks(case)
    case.drain()

    case.label("both resets together")
    for offset, core_low, timebase_low in ((0, 4, 3), (2, 4, 3), (-5, 4, 3), (-25, 6, 3), (37, 4, 5)):
        case.reset_both(core_low, timebase_low, phase=rng.randrange(10), offset=offset,
                        release_phase=rng.randrange(10))
        after_reset_checks(case)
    case.drain()

    case.label("resets from a random start state")
    for round_number in range(4):
        standard_setup(case, templates=False)
        case.ready(egress=rng.getrandbits(32) | 0x80000001, inject=rng.getrandbits(32) | 0x00010001)
        random_traffic(case, rng, 12 + rng.randrange(12), numbers)
        kind = round_number % 3
        if kind == 0:
            frame = Connection(case, outside, 59100, 22).frame(1, 2, m.ACK, bytes(rng.randrange(40, 300)))
            tail = case.partial(frame, 1 + rng.randrange(len(frame) // 32))
            case.reset_core(low=4 + rng.randrange(5), phase=rng.randrange(10), fraction=rng.randrange(1000),
                            tail=tail)
        elif kind == 1:
            case.reset_both(4, 3, phase=rng.randrange(10), offset=rng.randrange(-8, 8),
                            release_phase=rng.randrange(10))
        else:
            case.reset_timebase(low=3 + rng.randrange(3), phase=rng.randrange(10), release_phase=rng.randrange(10))
            random_traffic(case, rng, 6, numbers)
            case.reset_core(low=4, phase=rng.randrange(10), fraction=rng.randrange(1000))
        after_reset_checks(case)
    case.ready()
    case.drain()
    standard_setup(case, templates=False)
    c = Connection(case, Host(1406), 59030)
    handshake(case, c)
    case.send(c.data(get_request()))
    case.drain()
    read_counters(case)
    case.write_file()


def case_workload():
    case = Case("workload")
    standard_setup(case)
    rng = random.Random(5)
    allowed = [Host(2000 + i) for i in range(8)]
    for index, host in enumerate(allowed):
        allow_source(case, host, port_for_set(host, 80, 200 + index, 1))
    strangers = [Host(2100 + i) for i in range(8)]

    full = []
    for index in range(96):
        host = Host(3000 + index)
        connection = Connection(case, host, port_for_set(host, 80, 100 + index, 7), isn=rng.getrandbits(32))
        connection.with_token = index % 2 == 1
        full.append(connection)

    slots = 1600
    plan = [None] * slots
    start = 4
    for index, connection in enumerate(full):
        base = start + index * 15
        events = [("syn", base), ("ack", base + 10)]
        at = base + 40
        for part in range(4):
            events.append(("data", at + 4 * part))
        for name, slot in events:
            while plan[slot] is not None:
                slot += 1
            plan[slot] = (name, connection)

    fillers = 0
    for slot in range(slots):
        if plan[slot] is None:
            pick = rng.randrange(10)
            if pick < 4:
                plan[slot] = ("flood", Connection(case, Host(5000 + fillers), 1024 + fillers % 60000))
            elif pick < 6:
                plan[slot] = ("allowed", Connection(case, allowed[fillers % 8], 20000 + fillers))
            elif pick < 7:
                plan[slot] = ("udp", Host(6000 + fillers))
            elif pick < 8:
                plan[slot] = ("raw", Host(6000 + fillers))
            else:
                plan[slot] = ("port22", Connection(case, Host(6000 + fillers), 30000 + fillers, 22))
            fillers += 1

    case.label("workload: back-to-back minimum-size frames with queries at 3 in 8 cycles")
    for index in range(1240):
        source = allowed[index % 8] if index % 2 == 0 else strangers[index % 8]
        case.query(source.source)
    case.measure(True)
    case.optional_responses = True
    for name, item in plan:
        if name == "syn" or name == "flood":
            case.send(item.syn())
        elif name == "ack":
            case.send(item.handshake())
        elif name == "data":
            if not hasattr(item, "request"):
                if item.with_token:
                    item.request = b"GET /?tok=" + item.token() + b" HTTP/1.1\r\n\r\n"
                else:
                    item.request = b"GET / HTTP/1.1\r\n\r\n" + bytes(6)
                item.offset = 0
            chunk = item.request[item.offset:item.offset + 6]
            item.offset += 6
            case.send(item.data(chunk))
        elif name == "allowed":
            case.send(item.frame(1, 2, m.ACK | m.PSH, b"hello!"))
        elif name == "udp":
            case.send(udp_frame(item, 53, bytes(18)))
        elif name == "raw":
            case.send(raw_frame(item, 0x0806, 60))
        else:
            case.send(item.frame(1, 2, m.ACK | m.PSH, b"ssh..."))
    case.measure(False)
    case.drain()
    case.optional_responses = False
    for host in allowed + strangers:
        case.query(host.source)
    case.drain()
    read_counters(case, checks=drop_checks(case))
    case.write_file()


CASES = [case_smoke, case_workload, case_classify, case_challenge, case_markers, case_early,
         case_replace, case_allowlist, case_flood, case_config, case_backpressure, case_resets]


def main():
    m.self_test()
    only = sys.argv[1:]
    for build in CASES:
        if not only or build.__name__[5:] in only:
            build()


if __name__ == "__main__":
    main()
