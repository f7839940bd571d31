# =============================================================================
# spc_model.py
# Reference model of the SIP parser and dialog table
# =============================================================================

import re

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

BEAT_BYTES    = 8
STORE_BYTES   = 2048
LENGTH_MAX    = 1023
CSEQ_MAX      = 0xFFFFFFFF
PORT_MAX      = 0xFFFF
SEQUENCE_MASK = 0xFFF
AGE_LIMIT     = 1 << 43
AGE_EXACT     = 1 << 19
AGE_TOLERANCE = 4000
BANKS         = 4
BANK_ROWS     = 256

# -----------------------------------------------------------------------------
# Hashes
# -----------------------------------------------------------------------------

def crc_table(width, polynomial):
    mask = (1 << width) - 1
    top = 1 << (width - 1)
    table = []
    for byte in range(256):
        register = byte << (width - 8)
        for _ in range(8):
            if register & top:
                register = ((register << 1) ^ polynomial) & mask
            else:
                register = (register << 1) & mask
        table.append(register)
    return table


CRC64_TABLE = crc_table(64, 0x42F0E1EBA9EA3693)
CRC32_TABLE = crc_table(32, 0x04C11DB7)
CRC24_TABLE = crc_table(24, 0x864CFB)


def crc(data, width, table):
    mask = (1 << width) - 1
    shift = width - 8
    register = mask
    for byte in data:
        register = ((register << 8) & mask) ^ table[(register >> shift) ^ byte]
    return register


def crc64(data):
    return crc(data, 64, CRC64_TABLE)


def crc32(data):
    return crc(data, 32, CRC32_TABLE)


def crc24(data):
    return crc(data, 24, CRC24_TABLE)

# -----------------------------------------------------------------------------
# Method codes
# -----------------------------------------------------------------------------

METHOD_CODES = {
    b"INVITE":    1,
    b"ACK":       2,
    b"BYE":       3,
    b"CANCEL":    4,
    b"REGISTER":  5,
    b"OPTIONS":   6,
    b"PRACK":     7,
    b"UPDATE":    8,
    b"INFO":      9,
    b"SUBSCRIBE": 10,
    b"NOTIFY":    11,
    b"REFER":     12,
    b"MESSAGE":   13,
    b"PUBLISH":   14,
}
METHOD_OTHER = 15

INVITE = METHOD_CODES[b"INVITE"]
BYE    = METHOD_CODES[b"BYE"]


def method_code(token):
    return METHOD_CODES.get(bytes(token), METHOD_OTHER)

# -----------------------------------------------------------------------------
# Descriptor and record layouts
# -----------------------------------------------------------------------------

DESCRIPTOR_LAYOUT = (
    ("call_id_hash",      0, 64),
    ("from_tag_hash",    64, 24),
    ("to_tag_hash",      88, 24),
    ("via_branch_hash", 112, 24),
    ("cseq_number",     136, 32),
    ("cseq_method",     168,  4),
    ("request_method",  172,  4),
    ("status_code",     176, 10),
    ("is_response",     186,  1),
    ("start_valid",     187,  1),
    ("c_addr",          188, 32),
    ("m_port",          220, 16),
    ("c_ipv6",          236,  1),
    ("c_present",       237,  1),
    ("m_present",       238,  1),
    ("has_call_id",     239,  1),
    ("has_from_tag",    240,  1),
    ("has_to_tag",      241,  1),
    ("has_cseq",        242,  1),
    ("has_via_branch",  243,  1),
    ("truncated",       244,  1),
    ("sdp",             245,  1),
    ("length_beats",    246, 10),
)

RECORD_LAYOUT = (
    ("signature",     0, 64),
    ("invite_cseq",  64, 32),
    ("from_tag",     96, 24),
    ("to_tag",      120, 24),
    ("caller_addr", 144, 32),
    ("caller_port", 176, 16),
    ("callee_addr", 192, 32),
    ("callee_port", 224, 16),
    ("status_code", 240, 10),
    ("reason",      250,  2),
    ("stream",      252,  2),
    ("answered",    254,  1),
    ("valid",       255,  1),
)

ENTRY_FIELDS = (
    "signature", "invite_cseq", "from_tag", "to_tag", "caller_addr",
    "caller_port", "callee_addr", "callee_port", "last_seen", "stream",
    "answered", "valid",
)

REASON_COMPLETED = 1
REASON_FAILED    = 2
REASON_EVICTED   = 3


def pack(fields, layout):
    word = 0
    for name, low, width in layout:
        value = fields[name]
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def unpack(word, layout):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in layout}

# -----------------------------------------------------------------------------
# Message framing
# -----------------------------------------------------------------------------

def kept_bytes(tkeep):
    count = 0
    while count < BEAT_BYTES and (tkeep >> count) & 1:
        count += 1
    return count


def frame_messages(beats):
    messages = []
    data = bytearray()
    count = 0
    for tdata, tkeep, tlast in beats:
        raw = tdata.to_bytes(BEAT_BYTES, "little")
        if tlast:
            data += raw[:kept_bytes(tkeep)]
        else:
            data += raw
        count += 1
        if tlast:
            messages.append((bytes(data), count))
            data = bytearray()
            count = 0
    return messages

# -----------------------------------------------------------------------------
# Lines and start line
# -----------------------------------------------------------------------------

def split_lines(stored):
    pieces = stored.split(b"\n")

    # The piece after the final LF is a line only if it holds bytes
    lines = [piece[:-1] if piece.endswith(b"\r") else piece for piece in pieces[:-1]]
    if pieces[-1]:
        lines.append(pieces[-1])
    return lines


RESPONSE_LINE = re.compile(rb"SIP/2\.0 ([1-6][0-9][0-9])(?: |\Z)")
REQUEST_METHOD = re.compile(rb"([A-Z]+) ")


def parse_start_line(line):
    response = RESPONSE_LINE.match(line)
    if response:
        return {"start_valid": 1, "is_response": 1,
                "status_code": int(response.group(1)), "request_method": 0}

    request = REQUEST_METHOD.match(line)
    if request and line.endswith(b" SIP/2.0"):
        first_space = request.end() - 1
        last_space = len(line) - 8
        if last_space != first_space:
            return {"start_valid": 1, "is_response": 0, "status_code": 0,
                    "request_method": method_code(request.group(1))}

    return {"start_valid": 0, "is_response": 0, "status_code": 0, "request_method": 0}

# -----------------------------------------------------------------------------
# Header fields
# -----------------------------------------------------------------------------

HEADER_KINDS = {
    b"call-id":      "call_id",
    b"i":            "call_id",
    b"from":         "from",
    b"f":            "from",
    b"to":           "to",
    b"t":            "to",
    b"via":          "via",
    b"v":            "via",
    b"cseq":         "cseq",
    b"content-type": "content_type",
    b"c":            "content_type",
}

PARAMETER_END = b";, \t"


def parameter_value(value, name, first_value_only):
    quoted = False
    bracketed = False
    for index, byte in enumerate(value):
        if byte == 0x22:
            quoted = not quoted
            continue
        if quoted:
            continue
        if byte == 0x3C:
            bracketed = True
        elif byte == 0x3E:
            bracketed = False
        elif bracketed:
            continue
        elif byte == 0x2C and first_value_only:
            return b""
        elif byte == 0x3B:
            name_end = index + 1
            while name_end < len(value) and value[name_end] not in b"=;":
                name_end += 1
            if value[index + 1:name_end].lower() != name:
                continue

            # First parameter of this name wins, even with no value
            if name_end == len(value) or value[name_end] != 0x3D:
                return b""
            value_end = name_end + 1
            while value_end < len(value) and value[value_end] not in PARAMETER_END:
                value_end += 1
            return value[name_end + 1:value_end]
    return b""


CSEQ_VALUE = re.compile(rb"([0-9]+)[ \t]+([^ \t]+)")


def parse_cseq(value):
    match = CSEQ_VALUE.match(value)
    if not match:
        return 0, 0, 0
    number = min(int(match.group(1)), CSEQ_MAX)
    return 1, number, method_code(match.group(2))


def is_sdp(value):
    if value[:15].lower() != b"application/sdp":
        return 0
    return int(len(value) == 15 or value[15] in b"; \t")

# -----------------------------------------------------------------------------
# SDP body
# -----------------------------------------------------------------------------

IPV4_LINE = re.compile(
    rb"c=IN IP4 ([0-9]{1,3})\.([0-9]{1,3})\.([0-9]{1,3})\.([0-9]{1,3})(?:[ /].*)?\Z", re.S)
IPV6_LINE = re.compile(rb"c=IN IP6 ([^ /]+)")
MEDIA_LINE = re.compile(rb"m=[^ ]+ ([0-9]+)(?:[ /].*)?\Z", re.S)


def parse_connection(line):
    match = IPV4_LINE.match(line)
    if match:
        octets = [int(group) for group in match.groups()]
        if max(octets) > 255:
            return 0, 0, 0
        address = (octets[0] << 24) | (octets[1] << 16) | (octets[2] << 8) | octets[3]
        return 1, 0, address

    match = IPV6_LINE.match(line)
    if match:
        return 1, 1, crc32(match.group(1))

    return 0, 0, 0


def parse_media(line):
    match = MEDIA_LINE.match(line)
    if not match:
        return 0, 0
    return 1, min(int(match.group(1)), PORT_MAX)

# -----------------------------------------------------------------------------
# Descriptor
# -----------------------------------------------------------------------------

def parse_message(data, beats):
    fields = dict.fromkeys((name for name, _, _ in DESCRIPTOR_LAYOUT), 0)
    fields["length_beats"] = min(beats, LENGTH_MAX)
    fields["truncated"] = int(len(data) > STORE_BYTES)

    # Start line
    lines = split_lines(data[:STORE_BYTES])
    if not lines:
        return fields
    fields.update(parse_start_line(lines[0]))

    # Header lines, first of each kind
    values = {}
    index = 1
    while index < len(lines) and lines[index]:
        line = lines[index]
        index += 1
        colon = line.find(b":")
        if line[:1] in (b" ", b"\t") or colon < 0:
            continue
        kind = HEADER_KINDS.get(line[:colon].rstrip(b" \t").lower())
        if kind is not None and kind not in values:
            values[kind] = line[colon + 1:].lstrip(b" \t")
    body = lines[index + 1:]

    # Call-ID
    call_id = values.get("call_id", b"")
    if call_id:
        fields["has_call_id"] = 1
        fields["call_id_hash"] = crc64(call_id)

    # Tags and branch
    for kind, name, has, hash_name, first_value_only in (
            ("from", b"tag",    "has_from_tag",   "from_tag_hash",   False),
            ("to",   b"tag",    "has_to_tag",     "to_tag_hash",     False),
            ("via",  b"branch", "has_via_branch", "via_branch_hash", True)):
        parameter = parameter_value(values.get(kind, b""), name, first_value_only)
        if parameter:
            fields[has] = 1
            fields[hash_name] = crc24(parameter)

    # CSeq
    has_cseq, number, method = parse_cseq(values.get("cseq", b""))
    fields["has_cseq"] = has_cseq
    fields["cseq_number"] = number
    fields["cseq_method"] = method

    # SDP
    fields["sdp"] = is_sdp(values.get("content_type", b""))
    if fields["sdp"]:
        connection = next((line for line in body if line.startswith(b"c=")), None)
        media = next((line for line in body if line.startswith(b"m=")), None)
        if connection is not None:
            present, ipv6, address = parse_connection(connection)
            fields["c_present"] = present
            fields["c_ipv6"] = ipv6
            fields["c_addr"] = address
        if media is not None:
            fields["m_present"], fields["m_port"] = parse_media(media)

    return fields


def parse_stream(beats):
    descriptors = []
    statistics = {"bytes": 0, "messages": 0, "truncated": 0, "invalid": 0}
    for data, count in frame_messages(beats):
        fields = parse_message(data, count)
        descriptors.append(fields)
        statistics["bytes"] += len(data)
        statistics["messages"] += 1
        statistics["truncated"] += fields["truncated"]
        statistics["invalid"] += 1 - fields["start_valid"]
    return descriptors, statistics

# -----------------------------------------------------------------------------
# Dialog table
# -----------------------------------------------------------------------------

COUNTER_NAMES = ("lookups", "hits", "inserts", "closes", "evictions", "misses", "ignored")


def new_table():
    return {
        "entries": [[None] * BANK_ROWS for _ in range(BANKS)],
        "sequence": 0,
        "counters": dict.fromkeys(COUNTER_NAMES, 0),
    }


def candidates(key):
    mix = (key >> 32) ^ (key & 0xFFFFFFFF)
    half_a = (mix & 1, (mix >> 1) & 0xFF)
    half_b = (2 + ((mix >> 16) & 1), (mix >> 17) & 0xFF)
    return half_a, half_b


def export_record(entry, status_code, reason):
    fields = dict(entry)
    fields["status_code"] = status_code
    fields["reason"] = reason
    fields["valid"] = 1
    return pack(fields, RECORD_LAYOUT)


def take_callee_media(entry, descriptor):
    if not descriptor["sdp"]:
        return
    if descriptor["c_present"]:
        entry["callee_addr"] = descriptor["c_addr"]
    if descriptor["m_present"]:
        entry["callee_port"] = descriptor["m_port"]


def hit_close(entry, descriptor):
    if not descriptor["is_response"]:
        return None
    method = descriptor["cseq_method"]
    status = descriptor["status_code"]

    if method == INVITE and 100 <= status <= 199:
        take_callee_media(entry, descriptor)
    elif method == INVITE and 200 <= status <= 299:
        entry["answered"] = 1
        if entry["to_tag"] == 0 and descriptor["has_to_tag"]:
            entry["to_tag"] = descriptor["to_tag_hash"]
        take_callee_media(entry, descriptor)
    elif method == INVITE and 300 <= status <= 699:
        if not entry["answered"] and descriptor["cseq_number"] == entry["invite_cseq"]:
            return REASON_FAILED
    elif method == BYE and 200 <= status <= 699:
        return REASON_COMPLETED
    return None


def new_entry(descriptor, stream, sequence):
    entry = dict.fromkeys(ENTRY_FIELDS, 0)
    entry["valid"] = 1
    entry["signature"] = descriptor["call_id_hash"]
    entry["invite_cseq"] = descriptor["cseq_number"]
    entry["from_tag"] = descriptor["from_tag_hash"]
    if descriptor["sdp"] and descriptor["c_present"]:
        entry["caller_addr"] = descriptor["c_addr"]
    if descriptor["sdp"] and descriptor["m_present"]:
        entry["caller_port"] = descriptor["m_port"]
    entry["last_seen"] = sequence
    entry["stream"] = stream
    return entry


# Unlike the table's 12-bit s, the model's sequence number does not wrap,
# and an age is a plain difference capped at AGE_LIMIT
def entry_age(entry, sequence):
    return min(sequence - entry["last_seen"], AGE_LIMIT)


# The table may count ages from AGE_EXACT up in coarse steps, so two
# unequal ages closer than 1/AGE_TOLERANCE of the greater have no single
# victim. The model counts exactly and refuses such an eviction rather
# than guess.
def victim_is_defined(age_a, age_b):
    older = max(age_a, age_b)
    return age_a == age_b or older < AGE_EXACT or abs(age_a - age_b) * AGE_TOLERANCE >= older


def table_step(table, descriptor, stream):
    counters = table["counters"]
    if not (descriptor["start_valid"] and descriptor["has_call_id"]):
        counters["ignored"] += 1
        return []

    counters["lookups"] += 1
    sequence = table["sequence"]
    table["sequence"] = sequence + 1
    key = descriptor["call_id_hash"]
    slots = candidates(key)
    entries = table["entries"]

    # Hit, half A first
    for bank, row in slots:
        entry = entries[bank][row]
        if entry is not None and entry["signature"] == key:
            counters["hits"] += 1
            entry["last_seen"] = sequence
            reason = hit_close(entry, descriptor)
            if reason is None:
                return []
            counters["closes"] += 1
            entries[bank][row] = None
            return [export_record(entry, descriptor["status_code"], reason)]

    # Miss
    inserts = (not descriptor["is_response"]
               and descriptor["request_method"] == INVITE
               and not descriptor["has_to_tag"])
    if not inserts:
        counters["misses"] += 1
        return []

    counters["inserts"] += 1
    records = []
    free = [(bank, row) for bank, row in slots if entries[bank][row] is None]
    if free:
        bank, row = free[0]
    else:
        ages = [entry_age(entries[bank][row], sequence) for bank, row in slots]
        assert victim_is_defined(*ages), ages
        bank, row = slots[0] if ages[0] >= ages[1] else slots[1]
        counters["evictions"] += 1
        records.append(export_record(entries[bank][row], 0, REASON_EVICTED))
    entries[bank][row] = new_entry(descriptor, stream, sequence)
    return records


def interleave(streams):
    order = []
    positions = [0] * len(streams)
    while any(position < len(stream) for position, stream in zip(positions, streams)):
        for number, stream in enumerate(streams):
            if positions[number] < len(stream):
                order.append((number, stream[positions[number]]))
                positions[number] += 1
    return order


def run_table(order):
    table = new_table()
    records = []
    for stream, descriptor in order:
        records += table_step(table, descriptor, stream)
    return records, table["counters"]
