"""Syntax element slots: field layout, unpack and pack."""

SPLIT = 1
CU = 2
PRED = 3
MVD = 4
CBF = 5
COEF = 6
RAW = 7
TERM = 8

SLOTS = 8
SLOT_BITS = 32

# (name, low bit, width, signed)
FIELDS = {
    SPLIT: [("x", 14, 11, False), ("y", 4, 10, False), ("size", 1, 3, False), ("value", 0, 1, False)],
    CU: [("x", 14, 11, False), ("y", 4, 10, False), ("size", 1, 3, False), ("skip", 0, 1, False)],
    PRED: [("value", 0, 3, False)],
    MVD: [("comp", 13, 1, False), ("value", 0, 13, True)],
    CBF: [("comp", 2, 2, False), ("value", 0, 1, False)],
    COEF: [("cls", 16, 5, False), ("level", 0, 16, True)],
    RAW: [("count", 16, 4, False), ("bits", 0, 16, False)],
    TERM: [],
}

# fields carried by the bins; the rest is known to the decoder
CODED_FIELDS = {
    SPLIT: "value",
    CU: "skip",
    PRED: "value",
    MVD: "value",
    CBF: "value",
    COEF: "level",
    RAW: "bits",
}


def slot_kind(word):
    return (word >> 28) & 15


def is_valid_kind(kind):
    return 1 <= kind <= 8


def to_signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unpack_slot(word):
    """Return (kind, fields) of a valid element slot."""
    kind = slot_kind(word)
    fields = {}
    for name, low, width, signed in FIELDS[kind]:
        value = (word >> low) & ((1 << width) - 1)
        if signed:
            value = to_signed(value, width)
        fields[name] = value
    return kind, fields


def pack_slot(kind, **fields):
    word = kind << 28
    for name, low, width, _signed in FIELDS[kind]:
        mask = (1 << width) - 1
        word |= (fields.get(name, 0) & mask) << low
    return word


def canonical(word):
    """Slot with every ignored bit cleared, as the decoder gives it back."""
    kind = slot_kind(word)
    if not is_valid_kind(kind):
        return word
    kind, fields = unpack_slot(word)
    if kind == RAW:
        fields["bits"] &= (1 << (fields["count"] + 1)) - 1
    return pack_slot(kind, **fields)


def skeleton(word):
    """Slot without the fields that the bins carry."""
    kind = slot_kind(word)
    if not is_valid_kind(kind) or kind not in CODED_FIELDS:
        return canonical(word)
    kind, fields = unpack_slot(canonical(word))
    fields[CODED_FIELDS[kind]] = 0
    return pack_slot(kind, **fields)


def unpack_beat(data):
    mask = (1 << SLOT_BITS) - 1
    return [(data >> (SLOT_BITS * i)) & mask for i in range(SLOTS)]


def pack_beat(slots):
    if len(slots) > SLOTS:
        raise ValueError("a beat holds at most eight slots")
    data = 0
    for i, word in enumerate(slots):
        data |= (word & 0xFFFFFFFF) << (SLOT_BITS * i)
    return data


def beat_elements(data):
    """Non-empty slots of a beat, slot 0 first."""
    return [word for word in unpack_beat(data) if slot_kind(word) != 0]
