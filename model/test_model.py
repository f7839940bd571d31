# =============================================================================
# test_model.py
# Known-answer tests of the reference model
# =============================================================================

import pytest

import spc_model as model

# -----------------------------------------------------------------------------
# Hashes
# -----------------------------------------------------------------------------

def bitwise_crc(data, width, polynomial):
    # One message bit per step, fed into the top of the register
    mask = (1 << width) - 1
    register = mask
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((register >> (width - 1)) ^ (byte >> bit)) & 1
            register = (register << 1) & mask
            if feedback:
                register ^= polynomial
    return register


CRC_CASES = (
    (model.crc64, 64, 0x42F0E1EBA9EA3693),
    (model.crc32, 32, 0x04C11DB7),
    (model.crc24, 24, 0x864CFB),
)


@pytest.mark.parametrize("function, width, polynomial", CRC_CASES)
@pytest.mark.parametrize("data", [b"", b"a", b"123456789",
                                  b"a84b4c76e66710@pc33.atlanta.example.com", bytes(range(256))])
def test_crc_against_bitwise(function, width, polynomial, data):
    assert function(data) == bitwise_crc(data, width, polynomial)


def test_crc_check_values():
    # CRC-32/MPEG-2, and CRC-64/WE without its final inversion
    assert model.crc32(b"123456789") == 0x0376E6E7
    assert model.crc64(b"123456789") == 0x62EC59E3F1A4F00A ^ 0xFFFFFFFFFFFFFFFF

# -----------------------------------------------------------------------------
# Framing
# -----------------------------------------------------------------------------

def test_framing_tkeep():
    data = int.from_bytes(b"ABCDEFGH", "little")
    beats = [
        (data, 0x00, 0), (data, 0x0D, 1),
        (data, 0x00, 1),
        (data, 0x0F, 1),
        (data, 0xFF, 0), (data, 0xFE, 1),
    ]
    assert model.frame_messages(beats) == [
        (b"ABCDEFGHA", 2), (b"", 1), (b"ABCD", 1), (b"ABCDEFGH", 2)]

# -----------------------------------------------------------------------------
# Start line
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("line, expected", [
    (b"INVITE sip:bob@biloxi.example.com SIP/2.0", (1, 0, 0, 1)),
    (b"SIP/2.0 180 Ringing",                       (1, 1, 180, 0)),
    (b"SIP/2.0 603",                               (1, 1, 603, 0)),
    (b"FOO sip:x SIP/2.0",                         (1, 0, 0, 15)),
    (b"invite sip:bob@biloxi.example.com SIP/2.0", (0, 0, 0, 0)),
    (b"INVITE sip:bob@biloxi.example.com",         (0, 0, 0, 0)),
    (b"INVITE SIP/2.0",                            (0, 0, 0, 0)),
    (b"SIP/2.0 700 Odd",                           (0, 0, 0, 0)),
    (b"SIP/2.0 099 Odd",                           (0, 0, 0, 0)),
    (b"SIP/2.0 2000",                              (0, 0, 0, 0)),
])
def test_start_line(line, expected):
    fields = model.parse_start_line(line)
    found = (fields["start_valid"], fields["is_response"], fields["status_code"],
             fields["request_method"])
    assert found == expected

# -----------------------------------------------------------------------------
# Descriptor of a typed message
# -----------------------------------------------------------------------------

INVITE_TEXT = (
    b"INVITE sip:bob@biloxi.example.com SIP/2.0\r\n"
    b"v: SIP/2.0/UDP pc33.atlanta.example.com;branch=z9hG4bK776asdhds, SIP/2.0/UDP p2;branch=no\r\n"
    b"TO: Bob <sip:bob@biloxi.example.com;tag=inside>\r\n"
    b"From: \"Al; <ice>\" <sip:alice@atlanta.example.com>;tag=1928301774\r\n"
    b"call-id:  a84b4c76e66710@pc33.atlanta.example.com \r\n"
    b"CSeq: 314159 INVITE\r\n"
    b"Content-Type: application/sdp\r\n"
    b"\r\n"
    b"v=0\r\n"
    b"c=IN IP4 192.0.2.10\r\n"
    b"m=audio 49170 RTP/AVP 0\r\n"
)


def test_invite_descriptor():
    fields = model.parse_message(INVITE_TEXT, 41)
    assert fields["start_valid"] == 1
    assert fields["request_method"] == 1
    assert fields["is_response"] == 0
    assert fields["call_id_hash"] == bitwise_crc(b"a84b4c76e66710@pc33.atlanta.example.com ",
                                                 64, 0x42F0E1EBA9EA3693)
    assert fields["from_tag_hash"] == bitwise_crc(b"1928301774", 24, 0x864CFB)
    assert fields["via_branch_hash"] == bitwise_crc(b"z9hG4bK776asdhds", 24, 0x864CFB)
    assert (fields["has_to_tag"], fields["to_tag_hash"]) == (0, 0)
    assert (fields["cseq_number"], fields["cseq_method"]) == (314159, 1)
    assert fields["sdp"] == 1
    assert (fields["c_present"], fields["c_ipv6"], fields["c_addr"]) == (1, 0, 0xC000020A)
    assert (fields["m_present"], fields["m_port"]) == (1, 49170)
    assert (fields["truncated"], fields["length_beats"]) == (0, 41)

    word = model.pack(fields, model.DESCRIPTOR_LAYOUT)
    assert (word >> 136) & 0xFFFFFFFF == 314159
    assert (word >> 187) & 1 == 1
    assert (word >> 188) & 0xFFFFFFFF == 0xC000020A
    assert (word >> 220) & 0xFFFF == 49170
    assert (word >> 239) & 0x7F == 0b1011011
    assert word >> 246 == 41


def test_limits():
    long_cseq = INVITE_TEXT.replace(b"314159", b"4294967296")
    assert model.parse_message(long_cseq, 1)["cseq_number"] == 0xFFFFFFFF
    no_method = INVITE_TEXT.replace(b"314159 INVITE", b"314159")
    assert model.parse_message(no_method, 1)["has_cseq"] == 0
    padded = INVITE_TEXT + b"a=" + b"x" * (2048 - len(INVITE_TEXT))
    assert model.parse_message(padded, 1030)["truncated"] == 1
    assert model.parse_message(padded, 1030)["length_beats"] == 1023
    assert model.parse_message(padded[:2048], 256)["truncated"] == 0


def test_content_type_end():
    for ending, sdp in ((b"", 1), (b";v=1", 1), (b" ", 1), (b"\t", 1), (b"\x89", 0), (b"x", 0)):
        text = INVITE_TEXT.replace(b"application/sdp", b"application/sdp" + ending)
        assert model.parse_message(text, 41)["sdp"] == sdp, ending

# -----------------------------------------------------------------------------
# Dialog table
# -----------------------------------------------------------------------------

def test_candidates():
    key = 0x0123456789ABCDEF
    mix = 0x0123456789ABCDEF >> 32 ^ 0x89ABCDEF
    assert mix == 0x88888888
    assert model.candidates(key) == ((0, 0x44), (2, 0x44))


def test_invite_then_busy():
    table = model.new_table()
    invite = model.parse_message(INVITE_TEXT, 41)
    busy = dict(invite, is_response=1, request_method=0, status_code=486)
    assert model.table_step(table, invite, 2) == []
    (record,) = model.table_step(table, busy, 0)
    fields = model.unpack(record, model.RECORD_LAYOUT)
    assert fields["signature"] == invite["call_id_hash"]
    assert fields["invite_cseq"] == 314159
    assert (fields["caller_addr"], fields["caller_port"]) == (0xC000020A, 49170)
    assert (fields["reason"], fields["status_code"], fields["stream"]) == (2, 486, 2)
    assert (fields["answered"], fields["valid"]) == (0, 1)
    assert table["counters"] == {"lookups": 2, "hits": 1, "inserts": 1, "closes": 1,
                                 "evictions": 0, "misses": 0, "ignored": 0}


def test_stale_failure_keeps_dialog():
    table = model.new_table()
    invite = dict(model.parse_message(INVITE_TEXT, 41), cseq_number=0xFFFFFFFF)
    busy = dict(invite, is_response=1, request_method=0, status_code=486)
    assert model.table_step(table, invite, 0) == []
    for bit in range(32):
        assert model.table_step(table, dict(busy, cseq_number=0xFFFFFFFF ^ (1 << bit)), 0) == []
    (record,) = model.table_step(table, busy, 0)
    assert model.unpack(record, model.RECORD_LAYOUT)["invite_cseq"] == 0xFFFFFFFF


def same_slot_keys(count):
    # Keys whose two halves XOR to one value share both candidates
    mix = 0x0123_4567
    return [(high << 32) | (high ^ mix) for high in range(1, count + 1)]


def age_sequence(hit, before_hit, after_hit):
    # Inserts at s = 0 and 1, one entry hit in between, the third key at
    # s = before_hit + after_hit + 3
    keys = same_slot_keys(3)
    invite = model.parse_message(INVITE_TEXT, 41)
    options = dict(invite, request_method=6, cseq_method=6)
    filler = dict(options, call_id_hash=0x5555_0000_AAAA)
    table = model.new_table()

    for key in keys[:2]:
        assert model.table_step(table, dict(invite, call_id_hash=key), 0) == []
    for _ in range(before_hit):
        assert model.table_step(table, filler, 1) == []
    assert model.table_step(table, dict(options, call_id_hash=keys[hit]), 2) == []
    for _ in range(after_hit):
        assert model.table_step(table, filler, 1) == []
    return table, keys, dict(invite, call_id_hash=keys[2])


@pytest.mark.parametrize("hit, before_hit, after_hit, evicted", [
    (1, 10, 10, 0),
    (0, 10, 10, 1),
    (0, 0, 2045, 1),
    (0, 0, 2100, 1),
    (0, 2100, 2100, 1),
    (0, 5000, 4000, 1),
    (1, 2100, 2100, 0),
    (1, 4048, 49, 0),
    (1, 4048 + 8192, 49, 0),
    (1, 4048 + 8192, 49 + 8192, 0),
    (0, 4048 + 8192, 49 + 8192, 1),
])
def test_eviction_age(hit, before_hit, after_hit, evicted):
    table, keys, third = age_sequence(hit, before_hit, after_hit)
    (record,) = model.table_step(table, third, 3)

    fields = model.unpack(record, model.RECORD_LAYOUT)
    assert (fields["signature"], fields["reason"]) == (keys[evicted], model.REASON_EVICTED)
    assert table["counters"]["evictions"] == 1


# Ages are moved by rewriting last_seen, so that no test steps through
# 2^19 or 2^43 lookups
@pytest.mark.parametrize("ages, evicted", [
    ((100, 100), 0),
    ((2**19 - 1, 2**19 - 2), 0),
    ((2**19 - 2, 2**19 - 1), 1),
    ((2**21 + 4, 2**21 + 4 - 525), 0),
    ((2**21 + 4 - 525, 2**21 + 4), 1),
    ((2**43, 2**43 - 2**32), 0),
    ((2**43 - 2**32, 2**43), 1),
    ((2**43 + 5, 2**44), 0),
    ((2**44, 2**43 + 5), 0),
])
def test_eviction_long_age(ages, evicted):
    table, keys, third = age_sequence(0, 0, 0)
    sequence = table["sequence"]
    for (bank, row), age in zip(model.candidates(keys[0]), ages):
        table["entries"][bank][row]["last_seen"] = sequence - age
    (record,) = model.table_step(table, third, 3)
    assert model.unpack(record, model.RECORD_LAYOUT)["signature"] == keys[evicted]


@pytest.mark.parametrize("ages", [
    (2**19, 2**19 - 1),
    (2**21, 2**21 - 524),
    (2**21 - 524, 2**21),
])
def test_eviction_without_single_victim(ages):
    table, keys, third = age_sequence(0, 0, 0)
    sequence = table["sequence"]
    for (bank, row), age in zip(model.candidates(keys[0]), ages):
        table["entries"][bank][row]["last_seen"] = sequence - age
    with pytest.raises(AssertionError):
        model.table_step(table, third, 3)
