# =============================================================================
# mre_model.py    Packet-level reference model of the mre block
# =============================================================================

import zlib

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CELL_BYTES    = 64
MAX_LENGTH    = 9216
MIN_LENGTH    = 64
STACK_DEPTH   = 7
LEG_LIMIT     = 64
RESET_MTU     = 9216
READBACK_WAIT = 4

TABLE_ROOT     = 0
TABLE_NODE     = 1
TABLE_NODE_RAW = 2
TABLE_TEMPLATE = 3
TABLE_MTU      = 4
TABLE_COUNTER  = 5
TABLE_STATUS   = 6

TABLE_SIZE = {
    TABLE_ROOT:     256,
    TABLE_NODE:     1024,
    TABLE_NODE_RAW: 1024,
    TABLE_TEMPLATE: 512,
    TABLE_MTU:      16,
    TABLE_COUNTER:  21,
    TABLE_STATUS:   3,
}

OPCODE_WRITE = 0x01
OPCODE_READ  = 0x02

COUNTERS = [
    "data_packets", "config_packets", "config_commands", "length_drops",
    "zero_leg_drops", "long_packets", "short_packets", "framing_drops",
    "legs_issued", "copies_completed", "fragments", "df_drops",
    "nonip_drops", "mtu_drops", "ecc_corrected", "ecc_uncorrectable",
    "walk_errors", "walks_ended", "readback_frames", "readback_drops",
    "root_mismatch",
]
COUNTER_INDEX = {name: index for index, name in enumerate(COUNTERS)}

CLASS_OTHER = 0
CLASS_IPV4  = 1
CLASS_IPV6  = 2

MASK32  = (1 << 32) - 1
MASK57  = (1 << 57) - 1
MASK64  = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def beats_of(length):
    return (length + CELL_BYTES - 1) // CELL_BYTES


# -----------------------------------------------------------------------------
# SEC-DED node code
# -----------------------------------------------------------------------------

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]
POSITION_TO_BIT = {}
for _bit, _position in enumerate(DATA_POSITIONS):
    POSITION_TO_BIT[_position] = _bit
for _i in range(6):
    POSITION_TO_BIT[1 << _i] = 57 + _i
POSITION_TO_BIT[0] = 63


def check_bits(data):
    checks = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            checks ^= position
    return checks


def parity(value):
    return bin(value).count("1") & 1


def secded_encode(data):
    data &= MASK57
    word = data | (check_bits(data) << 57)
    return word | (parity(word) << 63)


def secded_check(word):
    """Return (outcome, word as used), outcome 'clean', 'corrected' or 'uncorrectable'."""
    syndrome = check_bits(word & MASK57) ^ ((word >> 57) & 0x3F)
    overall = parity(word)
    if syndrome == 0 and overall == 0:
        return "clean", word
    if overall == 1:
        return "corrected", word ^ (1 << POSITION_TO_BIT[syndrome])
    return "uncorrectable", word


def node_word(left=0, right=0, left_fanout=0, right_fanout=0, port=0, template=0, mtu=0, reserved=0):
    return (left | (right << 10) | (left_fanout << 20) | (right_fanout << 27)
            | (port << 34) | (template << 42) | (mtu << 51) | (reserved << 55))


def node_fields(word):
    return {
        "left":         word & 0x3FF,
        "right":        (word >> 10) & 0x3FF,
        "left_fanout":  (word >> 20) & 0x7F,
        "right_fanout": (word >> 27) & 0x7F,
        "port":         (word >> 34) & 0xFF,
        "template":     (word >> 42) & 0x1FF,
        "mtu":          (word >> 51) & 0xF,
    }


def root_word(node, legs, reserved=0):
    return node | (legs << 10) | (reserved << 17)


def template_word(da, sa, tci=0, vlan=False, reserved=0):
    """da and sa are 6-byte sequences in wire order, tci an integer sent high byte first."""
    value = int.from_bytes(bytes(da), "little")
    value |= int.from_bytes(bytes(sa), "little") << 48
    value |= int.from_bytes(tci.to_bytes(2, "big"), "little") << 96
    value |= int(vlan) << 112
    value |= reserved << 113
    return value


def template_header(template, ethertype):
    raw = template.to_bytes(16, "little")
    header = bytearray(raw[0:12])
    if (template >> 112) & 1:
        header += bytes([0x81, 0x00]) + raw[12:14]
    header += ethertype
    return bytes(header)


# -----------------------------------------------------------------------------
# IPv4 header arithmetic
# -----------------------------------------------------------------------------

def fold(value):
    while value > 0xFFFF:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def ipv4_checksum(header):
    header = bytearray(header)
    header[10:12] = b"\x00\x00"
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    return (~fold(total)) & 0xFFFF


def incremental_checksum(old_header, new_header):
    checksum = (old_header[10] << 8) | old_header[11]
    total = (~checksum) & 0xFFFF
    for i in range(0, len(old_header), 2):
        if i == 10:
            continue
        old = (old_header[i] << 8) | old_header[i + 1]
        new = (new_header[i] << 8) | new_header[i + 1]
        if old != new:
            total += ((~old) & 0xFFFF) + new
    return (~fold(total)) & 0xFFFF


def overwrite_options(header):
    header = bytearray(header)
    length = len(header)
    i = 20
    while i < length:
        kind = header[i]
        if kind == 0:
            for j in range(i, length):
                header[j] = 0x01
            break
        if kind == 1:
            i += 1
            continue
        if i + 1 >= length:
            break
        size = header[i + 1]
        if size < 2 or i + size > length:
            break
        if not kind & 0x80:
            for j in range(i, i + size):
                header[j] = 0x01
        i += size
    return bytes(header)


def fragment_header(header, k, count, payload_size, payload_bytes):
    new = bytearray(header)
    hlen = len(header)
    total = hlen + payload_bytes
    new[2] = total >> 8
    new[3] = total & 0xFF
    word = (header[6] << 8) | header[7]
    flags = word >> 13
    offset = ((word & 0x1FFF) + k * payload_size // 8) % 8192
    more = 1 if k < count - 1 else flags & 1
    word = ((flags & 0b110) | more) << 13 | offset
    new[6] = word >> 8
    new[7] = word & 0xFF
    if k >= 1:
        new[20:] = overwrite_options(new)[20:]
    checksum = incremental_checksum(header, new)
    new[10] = checksum >> 8
    new[11] = checksum & 0xFF
    return bytes(new)


def classify(packet, length):
    ethertype = (packet[12] << 8) | packet[13]
    if ethertype == 0x0800:
        version = packet[14] >> 4
        ihl = packet[14] & 0x0F
        if version == 4 and ihl >= 5 and 14 + 4 * ihl <= length:
            return CLASS_IPV4
    if ethertype == 0x86DD:
        return CLASS_IPV6
    return CLASS_OTHER


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

class Frame:
    def __init__(self, port, data, cfg=False):
        self.port = port
        self.data = bytes(data)
        self.cfg = cfg

    def __repr__(self):
        return "Frame(port=%d, length=%d, crc=%08x%s)" % (
            self.port, len(self.data), crc32(self.data), ", cfg" if self.cfg else "")

    def key(self):
        return (self.cfg, self.port, len(self.data), crc32(self.data))


class Leg:
    def __init__(self, node, port, template, mtu):
        self.node = node
        self.port = port
        self.template = template
        self.mtu = mtu

    def __repr__(self):
        return "Leg(node=%d, port=%d, template=%d, mtu=%d)" % (self.node, self.port, self.template, self.mtu)


class Packet:
    """One packet as the block sees it after framing."""

    def __init__(self, serial, group, length, cfg):
        self.serial = serial
        self.group = group
        self.length = length
        self.cfg = cfg
        self.beats = []
        self.received = 0
        self.dropped = None
        self.long = False
        self.short = False
        self.admitted = False
        self.copies = []
        self.deltas = {}

    def padded(self):
        data = bytearray(b"".join(self.beats))
        data += bytes(max(0, self.length - len(data)))
        return bytes(data[:self.length])

    def stored_cells(self):
        return len(self.beats)

    def frames(self):
        return [frame for copy in self.copies for frame in copy]


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class Model:
    def __init__(self):
        self.nodes = [0] * 1024
        self.templates = [0] * 512
        self.serial = 0
        self.open = None
        self.packets = []
        self.readbacks = []
        self.core_reset()

    # ---- resets ---------------------------------------------------------

    def core_reset(self):
        self.roots = [0] * 256
        self.mtus = [RESET_MTU] * 16
        self.counters = [0] * len(COUNTERS)
        self.open = None

    def count(self, name, amount=1):
        index = COUNTER_INDEX[name]
        self.counters[index] = (self.counters[index] + amount) & MASK32

    # ---- commands -------------------------------------------------------

    def read_entry(self, table, index):
        if table not in TABLE_SIZE or index >= TABLE_SIZE[table]:
            return 0
        if table == TABLE_ROOT:
            return self.roots[index]
        if table in (TABLE_NODE, TABLE_NODE_RAW):
            return self.nodes[index]
        if table == TABLE_TEMPLATE:
            return self.templates[index]
        if table == TABLE_MTU:
            return self.mtus[index]
        if table == TABLE_COUNTER:
            return self.counters[index]
        return [512, 128, 128][index]

    def write_entry(self, table, index, value):
        if table not in TABLE_SIZE or index >= TABLE_SIZE[table]:
            return
        if table == TABLE_ROOT:
            self.roots[index] = value & MASK32
        elif table == TABLE_NODE:
            self.nodes[index] = secded_encode(value)
        elif table == TABLE_NODE_RAW:
            self.nodes[index] = value & MASK64
        elif table == TABLE_TEMPLATE:
            self.templates[index] = value & MASK128
        elif table == TABLE_MTU:
            self.mtus[index] = value & 0x3FFF

    def command(self, command):
        """Execute one 32-byte command, returning its readback frame or None."""
        opcode = command[0]
        table = command[1]
        index = command[2] | (command[3] << 8)
        value = int.from_bytes(bytes(command[8:24]), "little")
        if opcode == OPCODE_WRITE:
            self.count("config_commands")
            self.write_entry(table, index, value)
            return None
        if opcode == OPCODE_READ:
            entry = self.read_entry(table, index)
            self.count("config_commands")
            frame = bytearray(64)
            frame[0:8] = command[0:8]
            frame[8:24] = entry.to_bytes(16, "little")
            return Frame(0, frame, cfg=True)
        return None

    # ---- ingress framing ------------------------------------------------

    def beat(self, data, sop=False, eop=False, length=0, group=0, cfg=False):
        """One ingress beat. Returns the packet that this beat closed, if any."""
        closed = []
        if sop:
            if self.open is not None:
                closed.append(self.close())
            self.open = self.start(length, group, cfg)
            self.take(data)
        elif self.open is not None:
            self.take(data)
        else:
            self.count("framing_drops")
        if eop and self.open is not None:
            closed.append(self.close())
        return closed

    def stray(self):
        """A beat that arrives while ing_credit_init is high outside reset."""
        self.count("framing_drops")

    def start(self, length, group, cfg):
        packet = Packet(self.serial, group, length, cfg)
        self.serial += 1
        self.packets.append(packet)
        if length < MIN_LENGTH or length > MAX_LENGTH:
            packet.dropped = "length"
            self.count("length_drops")
        elif cfg:
            self.count("config_packets")
        elif (self.roots[group] >> 10) & 0x7F == 0:
            packet.dropped = "zero_leg"
            self.count("zero_leg_drops")
        else:
            packet.admitted = True
            self.count("data_packets")
        return packet

    def take(self, data):
        packet = self.open
        data = bytes(data)
        assert len(data) == CELL_BYTES
        if packet.dropped == "length":
            packet.received += 1
            return
        if packet.received >= beats_of(packet.length):
            packet.received += 1
            if not packet.long:
                packet.long = True
                self.count("long_packets")
            return
        if packet.dropped:
            packet.received += 1
            return
        position = packet.received
        packet.received += 1
        packet.beats.append(data)
        if packet.cfg and packet.length - CELL_BYTES * position >= 32:
            readback = self.command(data[0:32])
            if readback is not None:
                self.readbacks.append(readback)
                self.count("readback_frames")

    def close(self):
        packet = self.open
        self.open = None
        if packet.dropped != "length" and packet.received < beats_of(packet.length):
            packet.short = True
            self.count("short_packets")
        if packet.admitted:
            packet.copies, packet.deltas = self.expand(packet)
            self.apply(packet.deltas)
        return packet

    def apply(self, deltas):
        for name, amount in deltas.items():
            self.count(name, amount)

    # ---- replication ----------------------------------------------------

    def walk(self, group):
        """Depth-first walk of a group's tree. Returns (legs, counter deltas)."""
        deltas = dict.fromkeys(["legs_issued", "ecc_corrected", "ecc_uncorrectable",
                                "walk_errors", "walks_ended", "root_mismatch"], 0)
        root = self.roots[group]
        expected = (root >> 10) & 0x7F
        legs = []
        stack = []
        address = root & 0x3FF
        error = False
        while True:
            outcome, word = secded_check(self.nodes[address])
            if outcome == "uncorrectable":
                deltas["ecc_uncorrectable"] += 1
                if not stack:
                    break
                address = stack.pop()
                continue
            if outcome == "corrected":
                deltas["ecc_corrected"] += 1
            fields = node_fields(word)
            following = None
            overflow = False
            if fields["left_fanout"]:
                if fields["right_fanout"]:
                    if len(stack) >= STACK_DEPTH:
                        overflow = True
                    else:
                        stack.append(fields["right"])
                following = fields["left"]
            elif fields["right_fanout"]:
                following = fields["right"]
            elif stack:
                following = stack.pop()
            legs.append(Leg(address, fields["port"], fields["template"], fields["mtu"]))
            if overflow:
                error = True
                break
            if following is None:
                break
            if len(legs) >= LEG_LIMIT:
                error = True
                break
            address = following
        deltas["legs_issued"] = len(legs)
        deltas["walks_ended"] = 1
        deltas["walk_errors"] = int(error)

        # A walk that the block cut short is already counted in walk_errors
        # or ecc_uncorrectable, so only a clean walk can show a stale root.
        cut_short = error or deltas["ecc_uncorrectable"] > 0
        deltas["root_mismatch"] = int(not cut_short and len(legs) != expected)
        return legs, deltas

    def build_copy(self, packet_bytes, length, leg):
        """Frames of one leg, or (None, counter) when the leg is dropped."""
        template = self.templates[leg.template]
        mtu = self.mtus[leg.mtu]
        l2 = template_header(template, packet_bytes[12:14])
        if length - 14 <= mtu:
            return [Frame(leg.port, l2 + packet_bytes[14:length])], None
        kind = classify(packet_bytes, length)
        if kind != CLASS_IPV4:
            return None, "nonip_drops"
        hlen = 4 * (packet_bytes[14] & 0x0F)
        if packet_bytes[20] & 0x40:
            return None, "df_drops"
        if mtu < hlen + 8:
            return None, "mtu_drops"
        header = packet_bytes[14:14 + hlen]
        payload = packet_bytes[14 + hlen:length]
        size = 8 * ((mtu - hlen) // 8)
        count = (len(payload) + size - 1) // size
        frames = []
        for k in range(count):
            piece = payload[k * size:min((k + 1) * size, len(payload))]
            new_header = fragment_header(header, k, count, size, len(piece))
            frames.append(Frame(leg.port, l2 + new_header + piece))
        return frames, "fragments"

    def expand(self, packet):
        """Copies of an admitted packet with the tables as they stand."""
        legs, deltas = self.walk(packet.group)
        for name in ("copies_completed", "fragments", "df_drops", "nonip_drops", "mtu_drops"):
            deltas[name] = 0
        data = packet.padded()
        copies = []
        for leg in legs:
            frames, counter = self.build_copy(data, packet.length, leg)
            if frames is None:
                deltas[counter] += 1
                continue
            if counter == "fragments":
                deltas["fragments"] += len(frames)
            deltas["copies_completed"] += 1
            copies.append(frames)
        return copies, deltas
