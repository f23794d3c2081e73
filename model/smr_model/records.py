"""Host buffer record words."""

TYPE_RECORD = 1
TYPE_CAPTURE = 2
TYPE_RESULT = 3

WORDS_PER_RECORD = 4
BUFFER_WORDS = 512
RECORDS_PER_BUFFER = BUFFER_WORDS // WORDS_PER_RECORD


def header(kind, band, channel, sequence):
    return (kind << 28) | (band << 26) | (channel << 23) | (sequence & 0xFFFF)


def encode_record(band, channel, sequence, phase, intensity):
    return [header(TYPE_RECORD, band, channel, sequence),
            phase & 0xFFFFFFFF, intensity & 0xFFFFFFFF, 0]


def encode_capture(band, channel, sequence, prompt_i, prompt_q):
    return [header(TYPE_CAPTURE, band, channel, sequence),
            ((prompt_i & 0xFFFF) << 16) | (prompt_q & 0xFFFF), 0, 0]


def encode_result(band, channel, sequence, s4, sigma_phi, count, window):
    return [header(TYPE_RESULT, band, channel, sequence),
            ((s4 & 0xFFFF) << 16) | (sigma_phi & 0xFFFF),
            ((count & 0xFFF) << 16) | (window & 0xFFFF), 0]


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def decode(words):
    """Turn four buffer words into a dictionary."""
    first = words[0]
    kind = first >> 28
    fields = {
        "type": kind,
        "band": (first >> 26) & 3,
        "channel": (first >> 23) & 7,
        "sequence": first & 0xFFFF,
    }
    if kind == TYPE_RECORD:
        fields["phase"] = words[1]
        fields["intensity"] = words[2]
    elif kind == TYPE_CAPTURE:
        fields["prompt_i"] = _signed16(words[1] >> 16)
        fields["prompt_q"] = _signed16(words[1] & 0xFFFF)
    elif kind == TYPE_RESULT:
        fields["s4"] = words[1] >> 16
        fields["sigma_phi"] = words[1] & 0xFFFF
        fields["count"] = (words[2] >> 16) & 0xFFF
        fields["window"] = words[2] & 0xFFFF
    else:
        raise ValueError("unknown record type %d" % kind)
    return fields


def decode_buffer(words):
    """Decode a full buffer of 128 records."""
    return [decode(words[i:i + WORDS_PER_RECORD])
            for i in range(0, len(words), WORDS_PER_RECORD)]
