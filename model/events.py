"""Event, hit, hypothesis and piconet words"""

EVT_DETECT = 1
EVT_SURVIVOR = 2
EVT_SEARCH_DONE = 3

PICO_EMPTY = 0
PICO_SEARCH = 1
PICO_TRACK = 2

# Field layouts as (name, low bit, width), low field first
DETECT_FIELDS = (
    ("clkn", 0, 28),
    ("sample", 28, 11),
    ("cycle", 39, 6),
    ("margin", 45, 5),
    ("piconet", 50, 6),
    ("lane", 56, 4),
)
SURVIVOR_FIELDS = (
    ("offset", 0, 28),
    ("survival", 39, 4),
    ("count", 43, 9),
    ("piconet", 52, 6),
    ("slice", 58, 2),
)
DONE_FIELDS = (
    ("checked", 0, 28),
    ("survivors", 43, 9),
    ("piconet", 52, 6),
    ("slice", 58, 2),
)
HIT_FIELDS = (
    ("clkn", 0, 28),
    ("channel", 28, 7),
    ("piconet", 35, 6),
    ("lane", 41, 2),
    ("margin", 43, 5),
)
HYPOTHESIS_FIELDS = (
    ("offset", 0, 28),
    ("survival", 28, 4),
)
PICONET_FIELDS = (
    ("address", 0, 28),
    ("offset", 28, 28),
    ("state", 56, 2),
)
MAP_HIGH_FIELDS = (
    ("map_high", 0, 15),
    ("n", 15, 7),
)

EVENT_LAYOUTS = {
    EVT_DETECT: DETECT_FIELDS,
    EVT_SURVIVOR: SURVIVOR_FIELDS,
    EVT_SEARCH_DONE: DONE_FIELDS,
}


def pack_fields(fields, values: dict) -> int:
    """Pack named values into a word, rejecting any that do not fit."""
    word = 0
    for name, low, width in fields:
        value = values.get(name, 0)
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def unpack_fields(fields, word: int, width: int) -> dict:
    """Unpack a word into named values, rejecting set reserved bits."""
    if word < 0 or word >= (1 << width):
        raise ValueError(f"word {word:#x} is wider than {width} bits")
    values = {}
    used = 0
    for name, low, field_width in fields:
        mask = (1 << field_width) - 1
        values[name] = (word >> low) & mask
        used |= mask << low
    reserved = word & ~used & ((1 << width) - 1)
    if reserved:
        raise ValueError(f"reserved bits {reserved:#x} set in {word:#x}")
    return values


def pack_event(kind: int, **values) -> int:
    """Pack a 64-bit event word of type kind."""
    return (kind << 60) | pack_fields(EVENT_LAYOUTS[kind], values)


def unpack_event(word: int) -> dict:
    """Unpack a 64-bit event word into its type and fields."""
    kind = (word >> 60) & 0xF
    if kind not in EVENT_LAYOUTS:
        raise ValueError(f"unknown event type {kind} in {word:#018x}")
    values = unpack_fields(EVENT_LAYOUTS[kind], word & ((1 << 60) - 1), 60)
    values["type"] = kind
    return values


def pack_detect(lane, piconet, margin, cycle, sample, clkn) -> int:
    return pack_event(EVT_DETECT, lane=lane, piconet=piconet, margin=margin,
                      cycle=cycle, sample=sample, clkn=clkn)


def pack_survivor(slice_index, piconet, count, survival, offset) -> int:
    return pack_event(EVT_SURVIVOR, slice=slice_index, piconet=piconet, count=count,
                      survival=survival, offset=offset)


def pack_done(slice_index, piconet, survivors, checked) -> int:
    return pack_event(EVT_SEARCH_DONE, slice=slice_index, piconet=piconet,
                      survivors=survivors, checked=checked)


def pack_hit(clkn, channel, piconet, lane, margin) -> int:
    """Pack a 48-bit hit log word."""
    return pack_fields(HIT_FIELDS, dict(clkn=clkn, channel=channel, piconet=piconet,
                                        lane=lane, margin=margin))


def unpack_hit(word: int) -> dict:
    return unpack_fields(HIT_FIELDS, word, 48)


def pack_hypothesis(offset, survival) -> int:
    """Pack a 32-bit hypothesis store word."""
    return pack_fields(HYPOTHESIS_FIELDS, dict(offset=offset, survival=survival))


def unpack_hypothesis(word: int) -> dict:
    return unpack_fields(HYPOTHESIS_FIELDS, word, 32)


def pack_piconet(address, offset, state, sync_word, chan_map, n) -> list[int]:
    """Pack the four 64-bit piconet table words (entries 4p to 4p+3)."""
    if sync_word < 0 or sync_word >= (1 << 64):
        raise ValueError("sync word does not fit in 64 bits")
    if chan_map < 0 or chan_map >= (1 << 79):
        raise ValueError("channel map does not fit in 79 bits")
    return [
        pack_fields(PICONET_FIELDS, dict(address=address, offset=offset, state=state)),
        sync_word,
        chan_map & ((1 << 64) - 1),
        pack_fields(MAP_HIGH_FIELDS, dict(map_high=chan_map >> 64, n=n)),
    ]


def unpack_piconet(words) -> dict:
    """Unpack the four piconet table words into one record."""
    first = unpack_fields(PICONET_FIELDS, words[0], 64)
    last = unpack_fields(MAP_HIGH_FIELDS, words[3], 64)
    if words[1] < 0 or words[1] >= (1 << 64) or words[2] < 0 or words[2] >= (1 << 64):
        raise ValueError("piconet word wider than 64 bits")
    return {
        "address": first["address"],
        "offset": first["offset"],
        "state": first["state"],
        "sync_word": words[1],
        "chan_map": words[2] | (last["map_high"] << 64),
        "n": last["n"],
    }
