"""Reference model of srv6_gateway at its ports, for the base and final revisions."""

from dataclasses import dataclass, field

REVISIONS = ("base", "final")
LANES = 4

WINDOW_BYTES = 40
OPTIONS_START = 8
BEAT_BYTES = 64

ID_MAGIC = 0x5336
HOP_LIMIT_RESET = 64
PAYLOAD_LENGTH_MODULUS = 1 << 16

NEXT_HEADER_ROUTING = 43
ROUTING_TYPE_SRH = 4
PADN_TYPE = 4

# SRH Next Header by Protocol Type
NEXT_HEADER_BY_PROTOCOL = {
    0x6558: 143,
    0x0800: 4,
    0x86DD: 41,
}
NEXT_HEADER_NONE = 59

# Table numbers within a lane's region
TABLE_VNI_WAY0 = 0
TABLE_SID_BANK0 = 4
TABLE_CLASS_MAP = 8
UNMAPPED_TABLES = range(9, 16)

# Registers
REG_ID = 0x000
REG_HOP_LIMIT = 0x004
REG_SRC_ADDR = 0x010
REG_COUNTERS = 0x100
COUNTER_NAMES = ("HEADERS", "MISSES", "FLAGGED", "TIMEOUTS")


class ModelError(Exception):
    """The stimulus asked the model for something the bench must never do."""


# Byte order helpers

def window_bytes(tdata):
    return bytes((tdata >> (8 * i)) & 0xFF for i in range(WINDOW_BYTES))


def bytes_to_beat(data):
    assert len(data) <= BEAT_BYTES
    value = 0
    for i, byte in enumerate(data):
        value |= byte << (8 * i)
    return value


def bytes_to_tdata(data):
    assert len(data) == WINDOW_BYTES
    return bytes_to_beat(data)


def big_endian(data):
    return int.from_bytes(bytes(data), "big")


def to_big_endian(value, length):
    return list(value.to_bytes(length, "big"))


# Geneve header

@dataclass
class GeneveHeader:
    ver: int
    opt_len: int
    protocol_type: int
    vni: int

    @property
    def options_length(self):
        return 4 * self.opt_len


def geneve_header(window):
    return GeneveHeader(
        ver=window[0] >> 6,
        opt_len=window[0] & 0x3F,
        protocol_type=big_endian(window[2:4]),
        vni=big_endian(window[4:7]),
    )


@dataclass
class InputMetadata:
    inner_length: int
    traffic_class: int
    flow_hash: int
    context: int


def input_metadata(tuser):
    return InputMetadata(
        inner_length=tuser & 0xFFFF,
        traffic_class=(tuser >> 16) & 0xFF,
        flow_hash=(tuser >> 24) & 0xFFFFF,
        context=(tuser >> 44) & 0xFFFFF,
    )


# Option walker

@dataclass
class GeneveOption:
    offset: int
    option_class: int
    option_type: int
    length: int
    data: bytes

    @property
    def critical(self):
        return bool(self.option_type & 0x80)


@dataclass
class WalkResult:
    options: list = field(default_factory=list)
    malformed: bool = False
    truncated: bool = False


def walk_options(window):
    header = geneve_header(window)
    options_length = header.options_length
    walk_end = OPTIONS_START + min(options_length, 32)
    result = WalkResult()

    # options beyond the window
    if options_length > 32:
        result.truncated = True

    offset = OPTIONS_START
    while len(result.options) < 8 and offset < walk_end:
        length = window[offset + 3] & 0x1F
        option_end = offset + 4 + 4 * length

        if option_end > OPTIONS_START + options_length:
            result.malformed = True
            break
        if option_end > WINDOW_BYTES:
            result.truncated = True
            break

        result.options.append(GeneveOption(
            offset=offset,
            option_class=big_endian(window[offset:offset + 2]),
            option_type=window[offset + 2],
            length=length,
            data=bytes(window[offset + 4:option_end]),
        ))
        offset = option_end

    return result


# Selectors

@dataclass
class Selector:
    option_class: int
    option_type: int
    tlv_type: int

    @property
    def valid(self):
        return self.tlv_type != 0


def class_map_selectors(entry):
    selectors = []
    for s in range(4):
        word = (entry >> (32 * s)) & 0xFFFFFFFF
        selectors.append(Selector(option_class=word >> 16,
                                  option_type=(word >> 8) & 0xFF,
                                  tlv_type=word & 0xFF))
    return selectors


def option_matches(option, selector):
    return (selector.valid
            and option.option_class == selector.option_class
            and option.option_type == selector.option_type)


def tlv_selector_order(revision):
    return (0, 1, 3) if revision == "final" else (0, 1)


def take_tlv_options(options, selectors, revision):
    """First matching complete option per TLV selector, skipping options taken before."""
    taken = []
    taken_offsets = set()
    for s in tlv_selector_order(revision):
        for option in options:
            if option.offset in taken_offsets:
                continue
            if option_matches(option, selectors[s]):
                taken.append((s, option))
                taken_offsets.add(option.offset)
                break
    return taken


def flow_label(options, selectors, flow_hash):
    for option in options:
        if option.length >= 1 and option_matches(option, selectors[2]):
            return big_endian(option.data[0:4]) & 0xFFFFF
    return flow_hash


def critical_option_unknown(options, selectors):
    for option in options:
        if option.critical and not any(option_matches(option, s) for s in selectors):
            return True
    return False


# VNI resolver

def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def vni_hash(vni, way):
    return ((vni & 0xFF)
            ^ rotl8((vni >> 8) & 0xFF, way + 1)
            ^ rotl8((vni >> 16) & 0xFF, (2 * way + 3) % 8))


@dataclass
class VniEntry:
    valid: bool
    tag: int
    vrf: int
    policy: int
    sid_list: int
    two_carriers: bool
    reserved: int = 0

    def encode(self):
        return ((int(self.valid) << 63) | (self.tag << 39) | (self.vrf << 31)
                | (self.policy << 23) | (self.sid_list << 15)
                | (int(self.two_carriers) << 14) | self.reserved)

    @classmethod
    def decode(cls, value):
        return cls(valid=bool(value >> 63), tag=(value >> 39) & 0xFFFFFF,
                   vrf=(value >> 31) & 0xFF, policy=(value >> 23) & 0xFF,
                   sid_list=(value >> 15) & 0xFF, two_carriers=bool((value >> 14) & 1),
                   reserved=value & 0x3FFF)


def resolve_vni(vni, read_way):
    """Lowest hitting way, or None on a VNI miss. read_way(way, index) gives the raw entry."""
    entries = [VniEntry.decode(read_way(w, vni_hash(vni, w))) for w in range(4)]
    for entry in entries:
        if entry.valid and entry.tag == vni:
            return entry
    return None


def carriers(read_bank, sid_list):
    banks = [read_bank(b, sid_list) for b in range(4)]
    carrier_a = (banks[0] << 64) | banks[1]
    carrier_b = (banks[2] << 64) | banks[3]
    return carrier_a, carrier_b


# SRH assembler

def srh_next_header(protocol_type):
    """SRH Next Header and whether the Protocol Type makes the header malformed."""
    if protocol_type in NEXT_HEADER_BY_PROTOCOL:
        return NEXT_HEADER_BY_PROTOCOL[protocol_type], False
    return NEXT_HEADER_NONE, True


def srh_tlvs(taken, selectors):
    tlvs = []
    for s, option in taken:
        tlvs += [selectors[s].tlv_type, 4 * option.length]
        tlvs += list(option.data)
    return tlvs


def padding(tlv_length):
    """Every TLV is 2 + 4n bytes long, so the padding is always a PadN of 0, 2, 4 or 6 bytes."""
    pad = (8 - tlv_length % 8) % 8
    assert pad % 2 == 0
    if pad == 0:
        return []
    return [PADN_TYPE, pad - 2] + [0] * (pad - 2)


@dataclass
class Registers:
    hop_limit: int = HOP_LIMIT_RESET
    src_addr: list = field(default_factory=lambda: [0, 0, 0, 0])

    def source_address(self):
        data = []
        for word in self.src_addr:
            data += to_big_endian(word, 4)
        return data


@dataclass
class HeaderResult:
    beat0: int
    beat1: int
    user: int
    miss: bool
    malformed: bool
    truncated: bool
    critical: bool
    beat1_bytes: int

    @property
    def flagged(self):
        return self.malformed or self.truncated or self.critical


def output_metadata(meta, vrf, miss, malformed, truncated, critical, beat1_bytes):
    return (meta.context
            | (vrf << 20)
            | (int(miss) << 28)
            | (int(malformed) << 29)
            | (int(truncated) << 30)
            | (int(critical) << 31)
            | (beat1_bytes << 32)
            | (meta.inner_length << 40))


def process_header(tdata, tuser, lane_tables, registers, revision):
    window = window_bytes(tdata)
    header = geneve_header(window)
    meta = input_metadata(tuser)
    walk = walk_options(window)

    next_header, bad_protocol = srh_next_header(header.protocol_type)
    malformed = walk.malformed or header.ver != 0 or bad_protocol
    truncated = walk.truncated

    entry = resolve_vni(header.vni, lane_tables.read_vni)
    if entry is None:
        # no policy on a miss, so every selector counts as unused
        critical = critical_option_unknown(walk.options, [Selector(0, 0, 0)] * 4)
        user = output_metadata(meta, 0, True, malformed, truncated, critical, 0)
        return HeaderResult(0, 0, user, True, malformed, truncated, critical, 0)

    selectors = class_map_selectors(lane_tables.read_class_map(entry.policy))
    carrier_a, carrier_b = carriers(lane_tables.read_sid, entry.sid_list)
    segments = 2 if entry.two_carriers else 1

    taken = take_tlv_options(walk.options, selectors, revision)
    tlvs = srh_tlvs(taken, selectors)
    pad = padding(len(tlvs))
    srh_length = 8 + 16 * segments + len(tlvs) + len(pad)
    critical = critical_option_unknown(walk.options, selectors)
    label = flow_label(walk.options, selectors, meta.flow_hash)

    # beat 0: outer IPv6, SRH fixed part, Segment List[0]
    beat0 = to_big_endian((6 << 28) | (meta.traffic_class << 20) | label, 4)
    beat0 += to_big_endian((srh_length + meta.inner_length) % PAYLOAD_LENGTH_MODULUS, 2)
    beat0 += [NEXT_HEADER_ROUTING, registers.hop_limit]
    beat0 += registers.source_address()
    beat0 += to_big_endian(carrier_a, 16)
    beat0 += [next_header, srh_length // 8 - 1, ROUTING_TYPE_SRH, segments - 1, segments - 1, 0, 0, 0]
    beat0 += to_big_endian(carrier_b if segments == 2 else carrier_a, 16)
    assert len(beat0) == BEAT_BYTES

    # beat 1: Segment List[1], TLVs, padding
    beat1 = to_big_endian(carrier_a, 16) if segments == 2 else []
    beat1 += tlvs + pad
    assert len(beat1) <= BEAT_BYTES

    user = output_metadata(meta, entry.vrf, False, malformed, truncated, critical, len(beat1))
    return HeaderResult(bytes_to_beat(beat0), bytes_to_beat(beat1), user, False,
                        malformed, truncated, critical, len(beat1))


# Tables and registers behind the APB port

class LaneTables:
    """One lane's SRAM contents. Reading an entry that was never written is a stimulus fault."""

    def __init__(self):
        self.vni = [dict() for _ in range(4)]
        self.sid = [dict() for _ in range(4)]
        self.class_map = dict()

    @staticmethod
    def _read(table, index, what):
        if index not in table:
            raise ModelError(f"read of unwritten {what} entry {index:#04x}")
        return table[index]

    def read_vni(self, way, index):
        return self._read(self.vni[way], index, f"VNI way {way}")

    def read_sid(self, bank, index):
        return self._read(self.sid[bank], index, f"SID bank {bank}")

    def read_class_map(self, index):
        return self._read(self.class_map, index, "class map")

    def table(self, number):
        if number < 4:
            return self.vni[number]
        if number < 8:
            return self.sid[number - 4]
        return self.class_map


def table_words(table):
    return 4 if table == TABLE_CLASS_MAP else 2


def table_address(lane, table, index, word):
    return ((1 + lane) << 16) | (table << 12) | (index << 4) | (word << 2)


def register_address(name, lane=0):
    if name == "ID":
        return REG_ID
    if name == "HOP_LIMIT":
        return REG_HOP_LIMIT
    if name.startswith("SRC_ADDR"):
        return REG_SRC_ADDR + 4 * int(name[len("SRC_ADDR"):])
    return REG_COUNTERS + 16 * lane + 4 * COUNTER_NAMES.index(name)


class Gateway:
    """Register and table state as software sees it through APB, with the lanes' counters."""

    def __init__(self, revision, lanes=LANES):
        assert revision in REVISIONS
        self.revision = revision
        self.lanes = lanes
        self.tables = [LaneTables() for _ in range(lanes)]
        self.core_reset()

    def core_reset(self):
        self.registers = Registers()
        self.staging = [0, 0, 0]
        self.counters = [[0] * len(COUNTER_NAMES) for _ in range(self.lanes)]

    def id_value(self):
        return (ID_MAGIC << 16) | ((1 if self.revision == "final" else 0) << 8) | self.lanes

    # address decoding: ("reg", offset), ("table", lane, table, index, word) or None
    def decode(self, address):
        address &= 0xFFFFC
        region = address >> 16
        if region == 0:
            return self._decode_register(address & 0xFFFF)
        lane = region - 1
        table = (address >> 12) & 0xF
        index = (address >> 4) & 0xFF
        word = (address >> 2) & 0x3
        if lane >= self.lanes or table in UNMAPPED_TABLES or word >= table_words(table):
            return None
        return ("table", lane, table, index, word)

    def _decode_register(self, offset):
        if offset in (REG_ID, REG_HOP_LIMIT):
            return ("reg", offset)
        if REG_SRC_ADDR <= offset < REG_SRC_ADDR + 16:
            return ("reg", offset)
        if REG_COUNTERS <= offset < REG_COUNTERS + 16 * self.lanes:
            return ("reg", offset)
        return None

    def apb_write(self, address, data):
        """Returns PSLVERR."""
        target = self.decode(address)
        if target is None:
            return True
        if target[0] == "reg":
            offset = target[1]
            if offset == REG_HOP_LIMIT:
                self.registers.hop_limit = data & 0xFF
                return False
            if REG_SRC_ADDR <= offset < REG_SRC_ADDR + 16:
                self.registers.src_addr[(offset - REG_SRC_ADDR) // 4] = data
                return False
            return True
        _, lane, table, index, word = target
        last = table_words(table) - 1
        if word < last:
            self.staging[word] = data
            return False
        value = data << (32 * last)
        for k in range(last):
            value |= self.staging[k] << (32 * k)
        self.tables[lane].table(table)[index] = value
        return False

    def apb_read(self, address):
        """Returns (PRDATA, PSLVERR)."""
        target = self.decode(address)
        if target is None:
            return 0, True
        if target[0] == "reg":
            offset = target[1]
            if offset == REG_ID:
                return self.id_value(), False
            if offset == REG_HOP_LIMIT:
                return self.registers.hop_limit, False
            if REG_SRC_ADDR <= offset < REG_SRC_ADDR + 16:
                return self.registers.src_addr[(offset - REG_SRC_ADDR) // 4], False
            lane, counter = divmod(offset - REG_COUNTERS, 16)
            return self.counters[lane][counter // 4] & 0xFFFFFFFF, False
        _, lane, table, index, word = target
        entries = self.tables[lane].table(table)
        if index not in entries:
            raise ModelError(f"APB read of unwritten entry, lane {lane} table {table} index {index:#04x}")
        return (entries[index] >> (32 * word)) & 0xFFFFFFFF, False

    def header(self, lane, tdata, tuser):
        result = process_header(tdata, tuser, self.tables[lane], self.registers, self.revision)
        counters = self.counters[lane]
        counters[0] += 1
        counters[1] += int(result.miss)
        counters[2] += int(result.flagged)
        return result
