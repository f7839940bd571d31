#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Testbench stimulus and expected results from the model
# =============================================================================

import functools
import random
import sys
from pathlib import Path

import spc_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
STREAMS = 4

FLAG_ORDER_FIXED = 1
FLAG_TOP         = 2

# -----------------------------------------------------------------------------
# Names, addresses and tokens
# -----------------------------------------------------------------------------

USERS = (
    "alice", "bob", "carol", "dave", "erin", "frank", "grace", "heidi",
    "ivan", "judy", "mallory", "niaj", "olivia", "peggy", "rupert", "sybil",
    "trent", "victor", "walter", "wendy",
)
SURNAMES = ("Smith", "Jones", "Brown", "Taylor", "Wilson", "Evans", "Clarke", "Hughes")
DOMAINS = (
    "atlanta.example.com", "biloxi.example.com", "chicago.example.com",
    "denver.example.net", "example.org", "voice.example.net",
)
USER_AGENTS = (
    "Softphone/4.2.1", "DeskPhone 7.0.12", "SIP-Gateway/2.14.3", "MobileVoIP 3.1",
    "ConferenceBridge/11.2", "EdgeProxy/1.9",
)
SUBJECTS = (
    "Project review", "Quarterly numbers", "Call back please", "Incident bridge",
    "Weekly sync", "Lunch plans",
)
CODECS = (
    (0,   "PCMU/8000"),
    (8,   "PCMA/8000"),
    (9,   "G722/8000"),
    (18,  "G729/8000"),
    (96,  "opus/48000/2"),
    (97,  "iLBC/8000"),
    (101, "telephone-event/8000"),
)
REASON_PHRASES = {
    100: "Trying",
    180: "Ringing",
    183: "Session Progress",
    200: "OK",
    302: "Moved Temporarily",
    401: "Unauthorized",
    407: "Proxy Authentication Required",
    481: "Call/Transaction Does Not Exist",
    486: "Busy Here",
    487: "Request Terminated",
    491: "Request Pending",
    603: "Decline",
}
COMPACT_NAMES = {
    "Call-ID":        "i",
    "From":           "f",
    "To":             "t",
    "Via":            "v",
    "Content-Type":   "c",
    "Content-Length": "l",
    "Contact":        "m",
    "Supported":      "k",
    "Subject":        "s",
}

HEX = "0123456789abcdef"
ALNUM = "0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ"


def token(rng, length, alphabet=ALNUM):
    return "".join(rng.choice(alphabet) for _ in range(length))


def ipv4_address(rng):
    prefix = rng.choice(("192.0.2", "198.51.100", "203.0.113"))
    return f"{prefix}.{rng.randint(1, 254)}"


def ipv6_address(rng):
    return f"2001:db8:{rng.randint(1, 0xFFFF):x}::{rng.randint(1, 0xFFFF):x}"


def media_port(rng):
    return 2 * rng.randint(5000, 30000)


def random_call_id(rng, host):
    form = rng.randrange(3)
    if form == 0:
        return f"{token(rng, 16, HEX)}@{host}"
    if form == 1:
        return "-".join(token(rng, size, HEX) for size in (8, 4, 4, 4, 12))
    return token(rng, rng.randint(20, 32))


def half_a_slot(call_id):
    return model.candidates(model.crc64(call_id.encode()))[0]


def slotted_dialog(rng, used_slots, trunk=False):
    # Dialogs of a multiset case never share a half A slot, so no
    # arbitration order between the streams can cause an eviction.
    while True:
        dialog = new_dialog(rng, trunk=trunk)
        slot = half_a_slot(dialog["call_id"])
        if slot not in used_slots:
            used_slots.add(slot)
            return dialog

# -----------------------------------------------------------------------------
# SIP message text
# -----------------------------------------------------------------------------

def header_name(rng, name, style):
    if style == "plain":
        return name
    if style == "compact":
        return COMPACT_NAMES.get(name, name)
    roll = rng.random()
    if roll < 0.15 and name in COMPACT_NAMES:
        return COMPACT_NAMES[name]
    if roll < 0.25:
        return name.lower()
    if roll < 0.32:
        return name.upper()
    if roll < 0.38:
        return "".join(char.upper() if rng.random() < 0.5 else char.lower() for char in name)
    return name


def field(rng, style, name, value):
    return f"{header_name(rng, name, style)}: {value}"


def message_text(start, headers, body="", eol="\r\n", encoding="utf-8"):
    return (eol.join([start] + headers) + eol + eol + body).encode(encoding)


def with_length(rng, style, start, headers, body, target=0, extras=()):
    # Optional headers go in until the next one would pass the target length
    headers = list(headers)
    for line in extras:
        trial = message_text(start, headers + [line, "Content-Length: 000"], body)
        if len(trial) <= target:
            headers.append(line)
    headers.append(field(rng, style, "Content-Length", str(len(body.encode()))))
    return message_text(start, headers, body)


def new_dialog(rng, call_id=None, trunk=False):
    # Trunk dialogs between border controllers use numbers and address
    # literals, which gives the short end of the workload sizes.
    if trunk:
        caller, callee = (f"+1555{rng.randint(1000000, 9999999)}" for _ in range(2))
        caller_domain = caller_host = ipv4_address(rng)
        callee_domain = callee_host = ipv4_address(rng)
        caller_name = ""
        call_id = call_id or f"{token(rng, 12, HEX)}@{caller_host}"
    else:
        caller, callee = rng.sample(USERS, 2)
        caller_domain = rng.choice(DOMAINS)
        callee_domain = rng.choice(DOMAINS)
        caller_host = f"pc{rng.randint(1, 99)}.{caller_domain}"
        callee_host = f"ua{rng.randint(1, 99)}.{callee_domain}"
        caller_name = f"{caller.capitalize()} {rng.choice(SURNAMES)}"
    return {
        "call_id":       call_id or random_call_id(rng, caller_host),
        "caller":        caller,
        "callee":        callee,
        "caller_name":   caller_name,
        "caller_domain": caller_domain,
        "callee_domain": callee_domain,
        "caller_host":   caller_host,
        "callee_host":   callee_host,
        "trunk":         trunk,
        "from_tag":      token(rng, rng.randint(8, 12), HEX),
        "to_tag":        token(rng, rng.randint(6, 10)),
        "cseq":          rng.choice((1, 1, rng.randint(2, 99999))),
        "caller_ip":     ipv4_address(rng),
        "callee_ip":     ipv4_address(rng),
        "caller_port":   media_port(rng),
        "callee_port":   media_port(rng),
        "session":       rng.randint(10 ** 9, 2 ** 32 - 1),
        "vias":          {},
    }


def display_name(dialog):
    return f"\"{dialog['caller_name']}\" " if dialog["caller_name"] else ""


def sdp_body(rng, user, session, address, port, ipv6=False, lean=False):
    family = "IP6" if ipv6 else "IP4"
    if lean:
        payload = rng.choice((0, 8, 18))
        lines = ["v=0", f"o=- {session} 1 IN {family} {address}", "s=-",
                 f"c=IN {family} {address}", "t=0 0", f"m=audio {port} RTP/AVP {payload}"]
        return "\r\n".join(lines) + "\r\n"
    codecs = sorted(rng.sample(CODECS[:-1], rng.randint(1, 5)))
    if rng.random() < 0.5:
        codecs.append(CODECS[-1])
    payloads = " ".join(str(number) for number, _ in codecs)
    lines = [
        "v=0",
        f"o={user} {session} {session} IN {family} {address}",
        rng.choice(("s=-", "s=Talk", "s=SIP Call")),
        f"c=IN {family} {address}",
        "t=0 0",
        f"m=audio {port} RTP/AVP {payloads}",
    ]
    lines += [f"a=rtpmap:{number} {name}" for number, name in codecs]
    if codecs[-1][0] == 101:
        lines.append("a=fmtp:101 0-16")
    lines += [f"a=ptime:{rng.choice((20, 20, 30))}", "a=sendrecv"]
    return "\r\n".join(lines) + "\r\n"


def caller_sdp(rng, dialog, **options):
    return sdp_body(rng, dialog["caller"], dialog["session"], dialog["caller_ip"],
                    dialog["caller_port"], lean=dialog["trunk"], **options)


def callee_sdp(rng, dialog, **options):
    return sdp_body(rng, dialog["callee"], dialog["session"] + 7, dialog["callee_ip"],
                    dialog["callee_port"], lean=dialog["trunk"], **options)


def optional_headers(rng, dialog, style):
    lines = [
        field(rng, style, "Allow", "INVITE, ACK, CANCEL, BYE, OPTIONS, PRACK, UPDATE, INFO, REFER, NOTIFY"),
        field(rng, style, "Supported", rng.choice(("replaces, timer", "100rel, replaces, timer", "timer"))),
        field(rng, style, "User-Agent", rng.choice(USER_AGENTS)),
        field(rng, style, "Record-Route", f"<sip:proxy{rng.randint(1, 9)}.{dialog['caller_domain']};lr>"),
        field(rng, style, "Accept", "application/sdp"),
        field(rng, style, "Session-Expires", "1800;refresher=uac"),
        field(rng, style, "Min-SE", "90"),
        field(rng, style, "P-Asserted-Identity",
              f"{display_name(dialog)}<sip:+1555{rng.randint(1000000, 9999999)}"
              f"@{dialog['caller_domain']};user=phone>"),
        field(rng, style, "Subject", rng.choice(SUBJECTS)),
        field(rng, style, "Allow-Events", "talk, hold, refer"),
    ]
    rng.shuffle(lines)
    return lines


def request(rng, dialog, method, cseq=None, style="plain", to_tag=False, body="",
            target=0, extra=()):
    cseq = dialog["cseq"] if cseq is None else cseq
    caller_uri = f"sip:{dialog['caller']}@{dialog['caller_domain']}"
    uri = f"sip:{dialog['callee']}@{dialog['callee_domain']}"
    host = dialog["caller_host"]
    source = f"{display_name(dialog)}<{caller_uri}>;tag={dialog['from_tag']}"
    destination = f"<{uri}>" + (f";tag={dialog['to_tag']}" if to_tag else "")

    via = f"SIP/2.0/UDP {host}:5060;" + rng.choice(("", "rport;")) + f"branch=z9hG4bK{token(rng, 12)}"
    dialog["vias"][(cseq, method)] = via
    headers = [
        field(rng, style, "Via", via),
        field(rng, style, "Max-Forwards", "70"),
        field(rng, style, "From", source),
        field(rng, style, "To", destination),
        field(rng, style, "Call-ID", dialog["call_id"]),
        field(rng, style, "CSeq", f"{cseq} {method}"),
    ]
    if method in ("INVITE", "OPTIONS", "REGISTER", "SUBSCRIBE", "REFER", "UPDATE"):
        headers.append(field(rng, style, "Contact", f"<sip:{dialog['caller']}@{host}:5060>"))
    headers += list(extra)
    if body:
        headers.append(field(rng, style, "Content-Type", "application/sdp"))
    extras = optional_headers(rng, dialog, style) if target else ()
    start = f"{method} {uri} SIP/2.0"
    return with_length(rng, style, start, headers, body, target, extras)


def response(rng, dialog, code, method="INVITE", cseq=None, style="plain", to_tag=True,
             body="", target=0, extra=()):
    cseq = dialog["cseq"] if cseq is None else cseq
    via = dialog["vias"].get((cseq, method))
    if via is None:
        via = f"SIP/2.0/UDP {dialog['caller_host']}:5060;branch=z9hG4bK{token(rng, 12)}"
    callee_uri = f"sip:{dialog['callee']}@{dialog['callee_domain']}"
    headers = [
        field(rng, style, "Via", via),
        field(rng, style, "From",
              f"{display_name(dialog)}<sip:{dialog['caller']}@{dialog['caller_domain']}>"
              f";tag={dialog['from_tag']}"),
        field(rng, style, "To", f"<{callee_uri}>" + (f";tag={dialog['to_tag']}" if to_tag else "")),
        field(rng, style, "Call-ID", dialog["call_id"]),
        field(rng, style, "CSeq", f"{cseq} {method}"),
    ]
    if 200 <= code < 300 and method == "INVITE":
        headers.append(field(rng, style, "Contact", f"<sip:{dialog['callee']}@{dialog['callee_host']}:5060>"))
    headers += list(extra)
    if body:
        headers.append(field(rng, style, "Content-Type", "application/sdp"))
    extras = optional_headers(rng, dialog, style) if target else ()
    start = f"SIP/2.0 {code} {REASON_PHRASES[code]}"
    return with_length(rng, style, start, headers, body, target, extras)

# -----------------------------------------------------------------------------
# Stream beats
# -----------------------------------------------------------------------------

def message_beats(data, rng=None, ragged=False, last_tkeep=None):
    # With ragged set, tkeep of the inner beats and the unused bytes and
    # tkeep bits of the last beat are random, which framing must ignore.
    chunks = [data[offset:offset + 8] for offset in range(0, len(data), 8)] or [b""]
    if last_tkeep is not None and model.kept_bytes(last_tkeep) == 0 and data:
        assert len(data) % 8 == 0
        chunks.append(b"")

    beats = []
    for index, chunk in enumerate(chunks):
        last = index == len(chunks) - 1
        kept = len(chunk)
        if ragged:
            filler = bytes(rng.getrandbits(8) for _ in range(8 - kept))
        else:
            filler = bytes(8 - kept)
        tdata = int.from_bytes(chunk + filler, "little")
        if not last:
            tkeep = rng.getrandbits(8) if ragged else 0xFF
        elif last_tkeep is not None:
            assert model.kept_bytes(last_tkeep) == kept
            tkeep = last_tkeep
        else:
            tkeep = (1 << kept) - 1
            if ragged and kept < 8:
                tkeep |= rng.getrandbits(8) & (0xFF << (kept + 1)) & 0xFF
        beats.append((tdata, tkeep, int(last)))
    return beats


def stream_of(messages, rng=None, ragged_share=0.0):
    beats = []
    for item in messages:
        data, options = item if isinstance(item, tuple) else (item, {})
        ragged = options.get("ragged", rng is not None and rng.random() < ragged_share)
        beats += message_beats(data, rng, ragged, options.get("last_tkeep"))
    framed = [data for data, _ in model.frame_messages(beats)]
    assert framed == [item[0] if isinstance(item, tuple) else item for item in messages]
    return beats

# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in (words or [0])))


def random_order(rng, descriptors):
    positions = [0] * len(descriptors)
    order = []
    while True:
        open_streams = [number for number in range(len(descriptors))
                        if positions[number] < len(descriptors[number])]
        if not open_streams:
            return order
        number = rng.choice(open_streams)
        order.append((number, descriptors[number][positions[number]]))
        positions[number] += 1


def write_case(name, streams, flags, seed):
    descriptors, statistics = zip(*(model.parse_stream(beats) for beats in streams))
    records, counters = model.run_table(model.interleave(descriptors))

    # Multiset cases must give the same records under any arbitration
    if not flags & FLAG_ORDER_FIXED:
        rng = random.Random(seed)
        for _ in range(4):
            other_records, other_counters = model.run_table(random_order(rng, descriptors))
            assert sorted(other_records) == sorted(records), name
            assert other_counters == counters, name

    directory = CASES_DIR / name
    directory.mkdir(parents=True, exist_ok=True)
    for number in range(STREAMS):
        beats = [(tlast << 72) | (tkeep << 64) | tdata for tdata, tkeep, tlast in streams[number]]
        write_words(directory / f"s{number}.hex", beats, 20)
        words = [model.pack(fields, model.DESCRIPTOR_LAYOUT) for fields in descriptors[number]]
        write_words(directory / f"d{number}.hex", words, 64)
    write_words(directory / "export.hex", records, 64)

    meta = [len(beats) for beats in streams]
    meta += [len(stream) for stream in descriptors]
    meta.append(len(records))
    meta += [counters[counter] for counter in model.COUNTER_NAMES]
    for key in ("bytes", "messages", "truncated", "invalid"):
        meta += [statistics[number][key] for number in range(STREAMS)]
    meta.append(flags)
    write_words(directory / "meta.hex", meta, 8)

    size = sum(path.stat().st_size for path in directory.iterdir())
    print(f"{name:21s} beats {sum(meta[0:4]):6d}  descriptors {sum(meta[4:8]):5d}  "
          f"records {len(records):4d}  lookups {counters['lookups']:5d}  "
          f"ignored {counters['ignored']:4d}  size {size // 1024:5d} KiB")
    return records, counters

# -----------------------------------------------------------------------------
# Workload traffic
# -----------------------------------------------------------------------------

def workload_invite(rng, dialog):
    style = "compact" if dialog["trunk"] else "mixed"
    return request(rng, dialog, "INVITE", style=style, body=caller_sdp(rng, dialog),
                   target=rng.randint(300, 800))


def workload_answer(rng, dialog):
    style = "compact" if dialog["trunk"] else "mixed"
    return response(rng, dialog, 200, style=style, body=callee_sdp(rng, dialog),
                    target=rng.randint(300, 800))


def bounded(build, low=300, high=800):
    # Retry with fresh choices until the message lands in the workload range
    while True:
        data = build()
        if low <= len(data) <= high:
            return data


def parser_workload():
    rng = random.Random(0x5C01)
    messages = []
    pending = []
    beats = 0
    while beats < 25000:
        if pending and (rng.random() < 0.5 or len(pending) > 5):
            dialog = pending.pop(rng.randrange(len(pending)))
            data = bounded(lambda: workload_answer(rng, dialog))
        else:
            dialog = new_dialog(rng, trunk=rng.random() < 0.4)
            pending.append(dialog)
            data = bounded(lambda: workload_invite(rng, dialog))
        messages.append(data)
        beats += (len(data) + 7) // 8
    return [stream_of(messages), [], [], []], FLAG_ORDER_FIXED


def top_workload():
    # The throughput mix of the specification on every stream: INVITE and
    # 200 OK of 300 to 800 bytes, each dialog in a half A slot of its own
    rng = random.Random(0x5C03)
    used_slots = set()
    streams = []
    for _ in range(STREAMS):
        messages = []
        pending = []
        beats = 0
        while beats < 13000 or pending:
            if pending and (beats >= 13000 or rng.random() < 0.5 or len(pending) > 5):
                dialog = pending.pop(rng.randrange(len(pending)))
                data = bounded(lambda: workload_answer(rng, dialog))
            else:
                dialog = slotted_dialog(rng, used_slots, trunk=rng.random() < 0.4)
                pending.append(dialog)
                data = bounded(lambda: workload_invite(rng, dialog))
            messages.append(data)
            beats += (len(data) + 7) // 8
        streams.append(stream_of(messages))
    return streams, FLAG_TOP


def top_backpressure():
    rng = random.Random(0x5C06)
    used_slots = set()
    streams = []
    for _ in range(STREAMS):
        messages = []
        for _ in range(90):
            dialog = slotted_dialog(rng, used_slots, trunk=True)
            messages.append(request(rng, dialog, "INVITE", style="compact", body=caller_sdp(rng, dialog)))
            messages.append(response(rng, dialog, 486, style="compact"))
            messages.append(request(rng, dialog, "ACK", style="compact", to_tag=True))
        streams.append(stream_of(messages))
    return streams, FLAG_TOP

# -----------------------------------------------------------------------------
# Parser corner cases
# -----------------------------------------------------------------------------

CORNER_FROM    = "From: \"Alice\" <sip:alice@atlanta.example.com>;tag=9fxced76sl"
CORNER_TO      = "To: <sip:bob@biloxi.example.com>"
CORNER_VIA     = "Via: SIP/2.0/UDP pc33.atlanta.example.com:5060;branch=z9hG4bKnashds8"
CORNER_CSEQ    = "CSeq: 101 INVITE"
CORNER_REQUEST = "INVITE sip:bob@biloxi.example.com SIP/2.0"
CORNER_SDP     = (
    "v=0\r\no=alice 2890844526 2890844526 IN IP4 192.0.2.101\r\ns=-\r\n"
    "c=IN IP4 192.0.2.101\r\nt=0 0\r\nm=audio 49172 RTP/AVP 0 8\r\n"
    "a=rtpmap:0 PCMU/8000\r\na=rtpmap:8 PCMA/8000\r\n"
)


def corner_headers(number, **replace):
    headers = {
        "via":     CORNER_VIA,
        "from":    CORNER_FROM,
        "to":      CORNER_TO,
        "call_id": f"Call-ID: corner-{number:03d}@pc33.atlanta.example.com",
        "cseq":    CORNER_CSEQ,
    }
    headers.update(replace)
    return [line for line in headers.values() if line is not None]


def corner(number, start=CORNER_REQUEST, extra=(), body=None, content_type=True, encoding="utf-8",
           **replace):
    headers = corner_headers(number, **replace) + list(extra)
    if body is None:
        body = CORNER_SDP if content_type else ""
    if content_type is True:
        headers.append("Content-Type: application/sdp")
    elif content_type:
        headers.append(content_type)
    headers.append(f"Content-Length: {len(body)}")
    return message_text(start, headers, body, encoding=encoding)


def sdp_with(connection, media, extra_lines=()):
    lines = ["v=0", "o=bob 2808844564 2808844564 IN IP4 198.51.100.7", "s=-"]
    if connection is not None:
        lines.append(connection)
    lines.append("t=0 0")
    if media is not None:
        lines.append(media)
    lines += list(extra_lines)
    return "\r\n".join(lines) + "\r\n"


def padding_line(length):
    # A Subject header of exactly this many bytes before its line ending
    words = ("status", "update", "for", "the", "monitoring", "probe", "trial")
    text = "Subject: "
    index = 0
    while len(text) < length:
        text += words[index % len(words)] + " "
        index += 1
    text = text[:length]
    return text[:-1] + "x" if text.endswith(" ") else text


def sized_message(number, total, body_padding=False):
    # Pad in the headers for an exact size, or in the SDP body so the
    # c= and m= lines stay inside the stored 2,048 bytes.
    if body_padding:
        attributes = [f"a=x-trace:{index:04d} {HEX * 3}" for index in range(total // 60 + 1)]
        body = sdp_with("c=IN IP4 203.0.113.40", "m=audio 40000 RTP/AVP 0", attributes)
        return corner(number, body=body)
    base = len(corner(number, extra=["Subject: x"]))
    data = corner(number, extra=[padding_line(10 + total - base)])
    assert len(data) == total
    return data


def cut_call_id(number, offset):
    # Call-ID line starting at this byte offset of the message
    headers = corner_headers(number, call_id=None)
    prefix = len(message_text(CORNER_REQUEST, headers)) - 2
    headers += [padding_line(offset - prefix - 2),
                "Call-ID: storage-limit@pc33.atlanta.example.com", "Content-Length: 0"]
    data = message_text(CORNER_REQUEST, headers)
    assert data.index(b"Call-ID: storage") == offset
    return data


def parser_corner():
    rng = random.Random(0x5C02)
    messages = []
    number = 0

    def add(data, **options):
        nonlocal number
        number += 1
        messages.append((data, options) if options else data)

    def next_number():
        return number + 1

    # Start lines
    starts = (
        CORNER_REQUEST,
        "SIP/2.0 200 OK",
        "invite sip:bob@biloxi.example.com SIP/2.0",
        "INVITE sip:bob@biloxi.example.com",
        "SIP/2.0 700 Unknown",
        "SIP/2.0 099 Early",
        "SIP/2.0 180",
        "SIP/2.0 1800 Ringing",
        "SIP/2.0 20 OK",
        "SIP/2.0  200 OK",
        "SIP/2.0\t200 OK",
        "sip/2.0 200 OK",
        "SIP/2.1 200 OK",
        "INVITE SIP/2.0",
        "INVITE  SIP/2.0",
        "INVITE sip:bob@biloxi.example.com SIP/2.0 ",
        "INVITE sip:bob@biloxi.example.com sip/2.0",
        "IN-VITE sip:bob@biloxi.example.com SIP/2.0",
        "INVITE1 sip:bob@biloxi.example.com SIP/2.0",
        " INVITE sip:bob@biloxi.example.com SIP/2.0",
        "",
        "SIP/2.0 100 Trying",
        "SIP/2.0 183 Session Progress",
        "SIP/2.0 302 Moved Temporarily",
        "SIP/2.0 487 Request Terminated",
        "SIP/2.0 491 Request Pending",
        "SIP/2.0 600 Busy Everywhere",
        "SIP/2.0 699 Unknown Global Failure",
        "SIP/2.0 200OK",
    )
    for start in starts:
        add(corner(next_number(), start=start))

    # Every method code on the request line and in CSeq
    methods = [name.decode() for name in model.METHOD_CODES] + ["FOO", "INVITEX", "M"]
    for method in methods:
        add(corner(next_number(), start=f"{method} sip:bob@biloxi.example.com SIP/2.0",
                   cseq=f"CSeq: {rng.randint(1, 999)} {method}", content_type=False))

    # Header name forms
    call_id_lines = (
        "i: compact-{n}@host.example.com",
        "I:upper-compact-{n}",
        "CALL-ID: upper-{n}@host.example.com",
        "call-id:lower-{n}",
        "cAlL-iD:\tmixed-{n}",
        "Call-ID :space-before-colon-{n}",
        "Call-ID\t:\t tab-before-colon-{n}",
        "Call-ID: trailing-space-{n}  \t",
        "Call-ID:",
        "Call-ID:   \t ",
        "Call-ID: cr-inside-{n}\r",
    )
    for line in call_id_lines:
        add(corner(next_number(), call_id=line.format(n=next_number())))
    add(corner(next_number(), call_id=None,
               extra=[" Call-ID: continuation", "Call-Info: <http://www.example.com/alice/photo.jpg>",
                      "Call-ID no colon here", "Call-ID: first-real", "i: second-ignored"]))
    add(corner(next_number(), call_id=None, content_type=False,
               body="Call-ID: in-body\r\nCSeq: 1 INVITE\r\n"))

    # From and To tags
    from_lines = (
        "From: \"Alice; <Boss>\" <sip:alice@atlanta.example.com>;tag=q1",
        "f: \"A;B\" <sip:alice@atlanta.example.com;user=phone>;TAG=Ab12;x=1",
        "From: <sip:alice@atlanta.example.com;tag=inside>",
        "From: <sip:alice@atlanta.example.com;tag=inside>;tag=outside",
        "From: sip:alice@atlanta.example.com;tag=plain-uri",
        "From: <sip:alice@atlanta.example.com>;tag=",
        "From: <sip:alice@atlanta.example.com>;tag=abc,<sip:x@example.org>",
        "From: <sip:alice@atlanta.example.com>;tagx=1;tag=second",
        "From: <sip:alice@atlanta.example.com> ;tag=spaced ;x=1",
        "From: <sip:alice@atlanta.example.com>;tag=abc def",
        "From: \"Alice <sip:alice@atlanta.example.com>;tag=unclosed",
        "From: <sip:alice@atlanta.example.com>;tag=first;tag=second",
        "From: <sip:alice@atlanta.example.com>;day=\"mon;tag=x\";tag=after-quote",
        "FROM:<sip:alice@atlanta.example.com>;Tag=upper-name",
        "From: <sip:alice@atlanta.example.com>",
    )
    for line in from_lines:
        add(corner(next_number(), **{"from": line}))
    to_lines = (
        "To: <sip:bob@biloxi.example.com;tag=fake;transport=udp>;tag=real",
        "t: \"Bob, <CEO>\" <sip:bob@biloxi.example.com>;tag=t-compact",
        "To: <sip:bob@biloxi.example.com;tag=only-inside>",
        "to:sip:bob@biloxi.example.com;tag=lower\t;x",
        "To:",
    )
    for line in to_lines:
        add(corner(next_number(), to=line))
    add(corner(next_number(), to=None, extra=["To: <sip:bob@biloxi.example.com>",
                                              "To: <sip:bob@biloxi.example.com>;tag=second-line"]))

    # Via branch in the first value only
    via_lines = (
        "Via: SIP/2.0/UDP p1.example.com;branch=z9hG4bKfirst, SIP/2.0/UDP p2.example.com;branch=z9hG4bKsecond",
        "Via: SIP/2.0/UDP p1.example.com;received=192.0.2.1, SIP/2.0/TCP p2.example.com;branch=z9hG4bKsecond",
        "v: SIP/2.0/UDP p1.example.com;rport;branch=z9hG4bKcompact",
        "VIA: SIP/2.0/UDP [2001:db8::9]:5060;BRANCH=z9hG4bKupper",
        "Via: SIP/2.0/UDP p1.example.com;branch=z9hG4bKcomma,SIP/2.0/UDP p2.example.com",
        "Via: SIP/2.0/UDP \"odd,host\";branch=z9hG4bKquoted",
        "Via: SIP/2.0/UDP p1.example.com",
    )
    for line in via_lines:
        add(corner(next_number(), via=line))
    add(corner(next_number(), via=None, extra=["Via: SIP/2.0/UDP p1.example.com",
                                               "Via: SIP/2.0/UDP p2.example.com;branch=z9hG4bKsecond-line"]))

    # CSeq forms
    cseq_lines = (
        "CSeq: 4294967295 INVITE",
        "CSeq: 4294967296 INVITE",
        "CSeq: 99999999999999999999 BYE",
        "CSeq: 7",
        "CSeq: 7 ",
        "CSeq: INVITE",
        "CSeq:\t12\t\tACK",
        "CSeq: 0012 CANCEL",
        "CSeq: 5 invite",
        "CSeq: 5 PRACK",
        "CSeq: -1 INVITE",
        "cseq: 3 BYE",
        "CSEQ:9 OPTIONS",
        "CSeq: 8INVITE",
    )
    for line in cseq_lines:
        add(corner(next_number(), cseq=line))

    # Content-Type forms
    content_types = (
        "Content-Type: APPLICATION/SDP",
        "Content-Type: application/sdp;charset=utf-8",
        "Content-Type: application/sdp \t",
        "Content-Type: application/sdp\t; version=1",
        "Content-Type: application/sdpx",
        "c: application/sdp",
        "Content-Type:application/sdp",
        "Content-Type: multipart/mixed;boundary=unique",
        "content-type: Application/Sdp",
    )
    for line in content_types:
        add(corner(next_number(), content_type=line, body=CORNER_SDP))
    # Byte 0x89 after the media type is HT with bit 7 set, so sdp stays 0
    add(corner(next_number(), content_type="Content-Type: application/sdp\x89", body=CORNER_SDP,
               encoding="latin-1"))
    add(corner(next_number(), content_type="Content-Type: application/sdp", body=""))
    add(corner(next_number(), content_type=False, body=CORNER_SDP))

    # SDP connection and media lines
    sdp_cases = (
        ("c=IN IP4 203.0.113.7", "m=audio 65535 RTP/AVP 0"),
        ("c=IN IP4 224.2.1.1/127/3", "m=audio 65536 RTP/AVP 0"),
        ("c=IN IP4 203.0.113.256", "m=audio 99999999999 RTP/AVP 0"),
        ("c=IN IP4 1.2.3", "m=audio 49170/2 RTP/AVP 0"),
        ("c=IN IP4 01.002.3.4", "m=audio 0 RTP/AVP 0"),
        ("c=IN IP4 1.2.3.4x", "m=audio  5004 RTP/AVP 0"),
        ("c=IN IP4 1.2.3.4.5", "m=audio x5004 RTP/AVP 0"),
        ("c=IN IP4  1.2.3.4", "m=audio"),
        ("c=IN IP4 1234.1.1.1", "m=audio 5004"),
        ("c=IN IP4 255.255.255.255 ", "m=audio 5004x RTP/AVP 0"),
        ("c=IN IP6 2001:db8::1:5", "m=video 51372 RTP/AVP 31"),
        ("c=IN IP6 2001:db8::7/64", "m= 5004 RTP/AVP 0"),
        ("c=IN IP6 ", "m=audio 5004 RTP/AVP 0"),
        ("c=IN IP6 ::1 extra", "m=application 9 UDP/BFCP *"),
        ("c=IN IP4 0.0.0.0", "m=audio 1/"),
        (None, "m=audio 30000 RTP/AVP 0"),
        ("c=IN IP4 192.0.2.33", None),
    )
    for connection, media in sdp_cases:
        add(corner(next_number(), body=sdp_with(connection, media)))
    add(corner(next_number(), body=sdp_with("c=IN IP4 203.0.113.256", "m=audio 6000 RTP/AVP 0",
                                            ["c=IN IP4 203.0.113.9", "m=video 6002 RTP/AVP 31"])))
    add(corner(next_number(), body="v=0\r\nm=audio 7000 RTP/AVP 0\r\nc=IN IP4 198.51.100.9\r\n"))
    add(corner(next_number(), body="v=0\r\n c=IN IP4 198.51.100.9\r\n m=audio 7000 RTP/AVP 0\r\n"))
    add(corner(next_number(), body="v=0\nc=IN IP4 198.51.100.10\nm=audio 7002 RTP/AVP 0"))

    # Missing headers and unusual line endings
    add(message_text("OPTIONS sip:bob@biloxi.example.com SIP/2.0", []))
    add(b"OPTIONS sip:bob@biloxi.example.com SIP/2.0")
    add(b"OPTIONS sip:bob@biloxi.example.com SIP/2.0\r\nCall-ID: no-blank-line\r\nCSeq: 2 OPTIONS")
    add(corner(next_number(), via=None, to=None, cseq=None, content_type=False))
    add(corner(next_number(), call_id=None, **{"from": None}, content_type=False))
    add(corner(next_number()).replace(b"\r\n", b"\n"))
    add(corner(next_number(), extra=["Subject: ends with CR\r"]))
    add(message_text("SIP/2.0 200 OK", corner_headers(next_number()), eol="\n"))

    # Fragments and short messages
    add(b"", last_tkeep=0x00)
    add(b"\r\n\r\n")
    add(b"SIP/2.0")
    add(b"OPTIONS ")
    add(b"X")
    add(b"ia: SIP/2.0/UDP p1.example.com;branch=z9hG4bKfrag\r\nCall-ID: fragment\r\nCSeq: 1 INVITE\r\n\r\n")

    # Last beat keeps 0 to 8 bytes
    last_tkeeps = (0x00, 0xFE, 0x0D, 0x0B, 0xF7, 0x0F, 0x5F, 0xBF, 0x7F, 0xFF)
    for last_tkeep in last_tkeeps:
        base = len(corner(next_number(), content_type=False, extra=["Subject: x"]))
        line = padding_line(10 + (model.kept_bytes(last_tkeep) - base) % 8)
        add(corner(next_number(), content_type=False, extra=[line]), last_tkeep=last_tkeep)
    for _ in range(6):
        add(corner(next_number()), ragged=True)

    # Storage limit
    add(sized_message(next_number(), 2047), ragged=True)
    add(sized_message(next_number(), 2048))
    add(sized_message(next_number(), 2049))
    add(sized_message(next_number(), 2700, body_padding=True))
    for _ in range(3):
        add(sized_message(next_number(), 2048))
    add(sized_message(next_number(), 2100, body_padding=True))
    add(sized_message(next_number(), 2048), ragged=True)
    add(sized_message(next_number(), 9000, body_padding=True))
    add(cut_call_id(next_number(), 2030))
    add(cut_call_id(next_number(), 2060))

    return [stream_of(messages, rng, 0.3), [], [], []], FLAG_ORDER_FIXED

# -----------------------------------------------------------------------------
# Scripted dialogs
# -----------------------------------------------------------------------------

def expected_records(records, expected):
    found = []
    for record in records:
        fields = model.unpack(record, model.RECORD_LAYOUT)
        found.append((fields["reason"], fields["status_code"], fields["signature"]))
    wanted = [(reason, status, model.crc64(dialog["call_id"].encode()))
              for reason, status, dialog in expected]
    assert found == wanted, "model records differ from the scripted outcome"


def top_dialogs():
    rng = random.Random(0x5C04)
    used_slots = set()
    messages = []
    expected = []

    def dialog():
        return slotted_dialog(rng, used_slots)

    # Complete call
    call = dialog()
    bye = call["cseq"] + 1
    messages += [
        request(rng, call, "INVITE", body=caller_sdp(rng, call)),
        response(rng, call, 100, to_tag=False),
        response(rng, call, 180),
        response(rng, call, 200, body=callee_sdp(rng, call)),
        request(rng, call, "ACK", to_tag=True),
        request(rng, call, "BYE", cseq=bye, to_tag=True),
        response(rng, call, 200, method="BYE", cseq=bye),
    ]
    expected.append((model.REASON_COMPLETED, 200, call))

    # Busy callee
    call = dialog()
    messages += [
        request(rng, call, "INVITE", body=caller_sdp(rng, call)),
        response(rng, call, 100, to_tag=False),
        response(rng, call, 486),
        request(rng, call, "ACK", to_tag=True),
    ]
    expected.append((model.REASON_FAILED, 486, call))

    # Cancelled call closes on the 487, never on the 200 to CANCEL
    call = dialog()
    messages += [
        request(rng, call, "INVITE", body=caller_sdp(rng, call)),
        response(rng, call, 100, to_tag=False),
        response(rng, call, 180),
        request(rng, call, "CANCEL"),
        response(rng, call, 200, method="CANCEL"),
        response(rng, call, 487),
        request(rng, call, "ACK", to_tag=True),
    ]
    expected.append((model.REASON_FAILED, 487, call))

    # Re-INVITE refused with 491, call stays up
    call = dialog()
    reinvite = call["cseq"] + 1
    messages += [
        request(rng, call, "INVITE", body=caller_sdp(rng, call)),
        response(rng, call, 180),
        response(rng, call, 200, body=callee_sdp(rng, call)),
        request(rng, call, "ACK", to_tag=True),
        request(rng, call, "INVITE", cseq=reinvite, to_tag=True, body=caller_sdp(rng, call)),
        response(rng, call, 491, cseq=reinvite),
        request(rng, call, "ACK", cseq=reinvite, to_tag=True),
        request(rng, call, "BYE", cseq=reinvite + 1, to_tag=True),
        response(rng, call, 100, method="BYE", cseq=reinvite + 1),
        response(rng, call, 200, method="BYE", cseq=reinvite + 1),
    ]
    expected.append((model.REASON_COMPLETED, 200, call))

    # Proxy challenge, then a late 407 retransmission for CSeq 1
    call = dialog()
    call["cseq"] = 1
    credentials = (f"Proxy-Authorization: Digest username=\"{call['caller']}\", "
                   f"realm=\"{call['caller_domain']}\", nonce=\"{token(rng, 24, HEX)}\", "
                   f"uri=\"sip:{call['callee']}@{call['callee_domain']}\", "
                   f"response=\"{token(rng, 32, HEX)}\"")
    messages += [
        request(rng, call, "INVITE", cseq=1, body=caller_sdp(rng, call)),
        response(rng, call, 407, cseq=1),
        request(rng, call, "ACK", cseq=1, to_tag=True),
    ]
    expected.append((model.REASON_FAILED, 407, call))
    messages += [
        request(rng, call, "INVITE", cseq=2, body=caller_sdp(rng, call), extra=[credentials]),
        response(rng, call, 407, cseq=1),
        response(rng, call, 100, cseq=2, to_tag=False),
        response(rng, call, 200, cseq=2, body=callee_sdp(rng, call)),
        request(rng, call, "ACK", cseq=2, to_tag=True),
        request(rng, call, "BYE", cseq=3, to_tag=True),
        response(rng, call, 200, method="BYE", cseq=3),
    ]
    expected.append((model.REASON_COMPLETED, 200, call))

    # Early media, forked answers, descriptors the table ignores
    call = dialog()
    early_media = sdp_body(rng, call["callee"], call["session"], ipv6_address(rng),
                           call["callee_port"], ipv6=True)
    fork = dict(call, to_tag=token(rng, 8))
    options = call["cseq"] + 1
    messages += [
        request(rng, call, "INVITE", body=sdp_with(None, f"m=audio {call['caller_port']} RTP/AVP 0")),
        response(rng, call, 183, body=early_media),
        (f"a: SIP/2.0/UDP {call['caller_host']}:5060;branch=z9hG4bK{token(rng, 10)}\r\n"
         f"Call-ID: {call['call_id']}\r\nCSeq: {call['cseq']} INVITE\r\n\r\n").encode(),
        message_text("SIP/2.0 700 Unknown",
                     [f"Call-ID: {call['call_id']}", f"CSeq: {call['cseq']} INVITE"]),
        message_text(f"OPTIONS sip:{call['callee']}@{call['callee_domain']} SIP/2.0",
                     [f"CSeq: {call['cseq']} INVITE", "Content-Length: 0"]),
        response(rng, call, 200),
        response(rng, fork, 200),
        request(rng, call, "ACK", to_tag=True),
        request(rng, call, "OPTIONS", cseq=options, to_tag=True),
        response(rng, call, 200, method="OPTIONS", cseq=options),
        request(rng, call, "BYE", cseq=options + 1, to_tag=True),
        response(rng, call, 481, method="BYE", cseq=options + 1),
    ]
    expected.append((model.REASON_COMPLETED, 481, call))

    # Redirect and decline
    call = dialog()
    messages += [
        request(rng, call, "INVITE"),
        response(rng, call, 302, extra=[f"Contact: <sip:{call['callee']}@{call['callee_host']}>"]),
        request(rng, call, "ACK", to_tag=True),
    ]
    expected.append((model.REASON_FAILED, 302, call))
    call = dialog()
    messages += [
        request(rng, call, "INVITE", body=caller_sdp(rng, call)),
        response(rng, call, 180),
        response(rng, call, 603),
        request(rng, call, "ACK", to_tag=True),
        response(rng, call, 200, body=callee_sdp(rng, call)),
    ]
    expected.append((model.REASON_FAILED, 603, call))

    # Misses that insert nothing
    stranger = dialog()
    messages += [
        request(rng, stranger, "INVITE", to_tag=True, body=caller_sdp(rng, stranger)),
        response(rng, dialog(), 200, body=callee_sdp(rng, stranger)),
    ]
    keepalive = dialog()
    messages += [
        request(rng, keepalive, "OPTIONS"),
        response(rng, keepalive, 200, method="OPTIONS"),
    ]
    registration = dialog()
    messages += [
        request(rng, registration, "REGISTER", cseq=1),
        response(rng, registration, 401, method="REGISTER", cseq=1),
        request(rng, registration, "REGISTER", cseq=2),
        response(rng, registration, 200, method="REGISTER", cseq=2),
    ]

    # Failed calls with large CSeq numbers
    for cseq in (2 ** 18 + rng.randint(1, 999), 3_000_000_000, model.CSEQ_MAX):
        call = dialog()
        call["cseq"] = cseq
        messages += [
            request(rng, call, "INVITE", body=caller_sdp(rng, call)),
            response(rng, call, 100, to_tag=False),
            response(rng, call, 486),
            request(rng, call, "ACK", to_tag=True),
        ]
        expected.append((model.REASON_FAILED, 486, call))

    # Stale failures one bit away from the INVITE CSeq leave the dialog open
    call = dialog()
    call["cseq"] = 0xA5C3_5A3C
    messages += [
        request(rng, call, "INVITE", body=caller_sdp(rng, call)),
        response(rng, call, 180),
    ]
    for bit in range(32):
        messages.append(response(rng, call, 487, cseq=call["cseq"] ^ (1 << bit)))
    messages += [
        response(rng, call, 603),
        request(rng, call, "ACK", to_tag=True),
    ]
    expected.append((model.REASON_FAILED, 603, call))

    # Left open at the end of the case
    call = dialog()
    messages += [
        request(rng, call, "INVITE", body=caller_sdp(rng, call)),
        response(rng, call, 180),
    ]

    return [stream_of(messages)], FLAG_TOP | FLAG_ORDER_FIXED, expected


def colliding_groups(rng, sizes):
    # Birthday search: bucket Call-IDs by both candidate slots and keep the
    # first buckets that reach each size, with no slot shared between groups.
    buckets = {}
    used = set()
    groups = [None] * len(sizes)
    while None in groups:
        call_id = random_call_id(rng, f"sbc{rng.randint(1, 4)}.voice.example.net")
        slots = model.candidates(model.crc64(call_id.encode()))
        bucket = buckets.setdefault(slots, [])
        bucket.append(call_id)
        if slots[0] in used or slots[1] in used:
            continue
        for index, size in enumerate(sizes):
            if groups[index] is None and len(bucket) == size:
                groups[index] = list(bucket)
                used.update(slots)
                break
    return groups


def half_b_pairs(rng, bits):
    # For each row bit, two Call-IDs that share a half A slot and whose half
    # B rows are in one bank and differ only in that bit, plus a third Call-ID
    # that holds the half A slot. Each group is closed before the next opens.
    def slots(call_id):
        return model.candidates(model.crc64(call_id.encode()))

    def fresh_call_id():
        return random_call_id(rng, f"sbc{rng.randint(1, 4)}.voice.example.net")

    by_slot = {}
    groups = {}
    while len(groups) < len(bits):
        call_id = fresh_call_id()
        half_a, (bank, row) = slots(call_id)
        for other_id in by_slot.get(half_a, []):
            other_bank, other_row = slots(other_id)[1]
            difference = other_row ^ row
            if other_bank == bank and difference in bits and difference not in groups:
                low, high = sorted((other_id, call_id), key=lambda item: slots(item)[1][1] & difference)
                groups[difference] = (half_a, low, high)
                break
        by_slot.setdefault(half_a, []).append(call_id)

    result = []
    for difference in bits:
        half_a, low, high = groups[difference]
        holder = fresh_call_id()
        while slots(holder)[0] != half_a:
            holder = fresh_call_id()
        result.append((holder, low, high))
    return result


def top_evict():
    rng = random.Random(0x5C05)
    groups = colliding_groups(rng, (3, 3, 4, 3))
    messages = []
    expected = []

    def invite(call):
        return request(rng, call, "INVITE", body=caller_sdp(rng, call))

    def answer(call):
        return response(rng, call, 200, body=callee_sdp(rng, call))

    def hang_up(call):
        return [
            request(rng, call, "ACK", to_tag=True),
            request(rng, call, "BYE", cseq=call["cseq"] + 1, to_tag=True),
            response(rng, call, 200, method="BYE", cseq=call["cseq"] + 1),
        ]

    # Younger-looking half A survives, half B evicted
    first, second, third = (new_dialog(rng, call_id) for call_id in groups[0])
    third["cseq"] = 2 ** 18 + 0x123
    messages += [invite(first), invite(second), answer(first), invite(third), answer(second)]
    expected.append((model.REASON_EVICTED, 0, second))

    # Answered dialog in half A evicted
    fourth, fifth, sixth = (new_dialog(rng, call_id) for call_id in groups[1])
    messages += [invite(fourth), answer(fourth), invite(fifth), response(rng, fifth, 180), invite(sixth)]
    expected.append((model.REASON_EVICTED, 0, fourth))

    # Four dialogs on one pair of rows
    seventh, eighth, ninth, tenth = (new_dialog(rng, call_id) for call_id in groups[2])
    ninth["cseq"] = model.CSEQ_MAX
    messages += [invite(seventh), invite(eighth), invite(ninth), invite(tenth)]
    expected.append((model.REASON_EVICTED, 0, seventh))
    expected.append((model.REASON_EVICTED, 0, eighth))

    # The 12-bit sequence number wraps between the two inserts, so both
    # entries hold the same last_seen. Half A is 4,097 lookups old against
    # half B's 1, and is evicted.
    eleventh, twelfth, thirteenth = (new_dialog(rng, call_id) for call_id in groups[3])
    thirteenth["cseq"] = 3_000_000_000
    messages.append(invite(eleventh))
    messages += [b"SIP/2.0 200 OK\r\ni:ka\r\n\r\n"] * (model.SEQUENCE_MASK)
    messages += [invite(twelfth), invite(thirteenth), response(rng, eleventh, 180)]
    expected.append((model.REASON_EVICTED, 0, eleventh))

    # Survivors close
    messages.append(request(rng, first, "BYE", cseq=first["cseq"] + 1, to_tag=True))
    messages.append(response(rng, first, 200, method="BYE", cseq=first["cseq"] + 1))
    expected.append((model.REASON_COMPLETED, 200, first))

    # Stale failures one high bit away from the CSeq of dialogs that were
    # inserted by eviction
    for call, bit in ((third, 18), (ninth, 31), (thirteenth, 18)):
        messages.append(response(rng, call, 487, cseq=call["cseq"] ^ (1 << bit)))
    for call, status in ((third, 486), (fifth, 486), (ninth, 603), (thirteenth, 486)):
        messages.append(response(rng, call, status))
        expected.append((model.REASON_FAILED, status, call))
    for call in (sixth, tenth, twelfth):
        messages += [answer(call)] + hang_up(call)
        expected.append((model.REASON_COMPLETED, 200, call))

    # Half B rows one bit apart in one bank, both held at once, then closed
    for holder_id, low_id, high_id in half_b_pairs(rng, [1 << bit for bit in range(8)]):
        holder, low, high = (new_dialog(rng, call_id) for call_id in (holder_id, low_id, high_id))
        messages += [invite(holder), invite(low), invite(high)]
        messages += [response(rng, low, 486), response(rng, high, 603)]
        messages += [answer(holder)] + hang_up(holder)
        expected.append((model.REASON_FAILED, 486, low))
        expected.append((model.REASON_FAILED, 603, high))
        expected.append((model.REASON_COMPLETED, 200, holder))

    return [stream_of(messages)], FLAG_TOP | FLAG_ORDER_FIXED, expected

# -----------------------------------------------------------------------------
# Throughput mixes
# -----------------------------------------------------------------------------

# Message sizes in bytes, repeated in this order
MIXES = (
    ("m300",       (300,)),
    ("m800",       (800,)),
    ("m800_300",   (800, 300)),
    ("m800_300x5", (800, 300, 300, 300, 300, 300)),
)
MIX_MESSAGES = 24


def mix_text(response, branch, from_tag, to_tag, call_id, cseq):
    start = "SIP/2.0 200 OK" if response else "INVITE sip:bob@biloxi.example.com SIP/2.0"
    headers = [
        f"Via: SIP/2.0/UDP pc33.atlanta.example.com:5060;branch=z9hG4bK{branch}",
        f"From: <sip:alice@atlanta.example.com>;tag={from_tag}",
        f"To: <sip:bob@biloxi.example.com>;tag={to_tag}",
        f"Call-ID: {call_id}@pc33.atlanta.example.com",
        f"CSeq: {cseq} INVITE",
    ]
    return message_text(start, headers)


def mix_message(rng, response, size):
    # The branch, both tags and the Call-ID share the bytes above the
    # shortest message, the Call-ID taking the remainder
    cseq = rng.randint(1, 9999)
    spare = size - len(mix_text(response, "", "", "", "", cseq))
    lengths = [spare // 4] * 3 + [spare - 3 * (spare // 4)]
    data = mix_text(response, *(token(rng, length) for length in lengths), cseq)
    assert len(data) == size
    return data


def parser_mix(sizes, seed):
    rng = random.Random(seed)
    messages = [mix_message(rng, number % 2 == 1, sizes[number % len(sizes)])
                for number in range(MIX_MESSAGES)]
    return [stream_of(messages), [], [], []], FLAG_ORDER_FIXED


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

CASES = (
    ("parser_workload",  parser_workload),
    ("parser_corner",    parser_corner),
    ("top_workload",     top_workload),
    ("top_dialogs",      top_dialogs),
    ("top_evict",        top_evict),
    ("top_backpressure", top_backpressure),
) + tuple((f"parser_mix/{name}", functools.partial(parser_mix, sizes, 0x5C10 + index))
          for index, (name, sizes) in enumerate(MIXES))


def main():
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    (CASES_DIR / "GENERATED").write_text(
        "Generated by python3 model/gen_cases.py from the reference model; do not edit.\n"
        + "".join(f"{name}\n" for name, _ in CASES))

    for seed, (name, build) in enumerate(CASES):
        streams, flags, *expected = build()
        streams = list(streams) + [[]] * (STREAMS - len(streams))
        records, _ = write_case(name, streams, flags, seed)
        if expected:
            expected_records(records, expected[0])

    total = sum(path.stat().st_size for path in CASES_DIR.rglob("*") if path.is_file())
    print(f"total {total / 1e6:.2f} MB")
    if total > 6e6:
        sys.exit("generated cases exceed 6 MB")


if __name__ == "__main__":
    main()
