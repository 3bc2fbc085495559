#!/usr/bin/env python3
"""Reference model tests"""

import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import correlator  # noqa: E402
import events  # noqa: E402
import gen_vectors  # noqa: E402
import hop  # noqa: E402
import search  # noqa: E402

FULL_MAP = (1 << 79) - 1
UPPER_MAP = FULL_MAP & ~((1 << 22) - 1)
EVEN_MAP = sum(1 << c for c in range(0, 79, 2))
ODD_MAP = sum(1 << c for c in range(1, 79, 2))

# Frequency hopping sample data of the Bluetooth Core Specification, Volume 2
# Part G, section 2, connection state. Each row gives the channels at CLK 0x10,
# 0x12, 0x14 and 0x16, then at 0x408, 0x40a, 0x40c and 0x40e. The figures were
# typed from a public transcription of that section; they have not been checked
# against the specification's own pages.
SAMPLE_DATA = [
    (0x0000000, None, [8, 66, 10, 70], [23, 20, 25, 24]),
    (0x0000000, FULL_MAP, [8, 8, 10, 10], [23, 23, 25, 25]),
    (0x0000000, UPPER_MAP, [30, 30, 32, 32], [23, 23, 25, 25]),
    (0x0000000, EVEN_MAP, [8, 8, 10, 10], [20, 20, 22, 22]),
    (0x0000000, ODD_MAP, [9, 9, 11, 11], [23, 23, 25, 25]),
    (0x2A96EF25, None, [55, 26, 19, 20], [36, 25, 70, 43]),
    (0x2A96EF25, FULL_MAP, [55, 55, 19, 19], [36, 36, 70, 70]),
    (0x2A96EF25, UPPER_MAP, [55, 55, 50, 50], [36, 36, 70, 70]),
    (0x2A96EF25, EVEN_MAP, [52, 52, 16, 16], [36, 36, 70, 70]),
    (0x2A96EF25, ODD_MAP, [55, 55, 19, 19], [43, 43, 77, 77]),
    (0x6587CBA9, None, [20, 60, 53, 62], [7, 22, 13, 20]),
    (0x6587CBA9, FULL_MAP, [20, 20, 53, 53], [7, 7, 13, 13]),
    (0x6587CBA9, UPPER_MAP, [29, 29, 53, 53], [25, 25, 31, 31]),
    (0x6587CBA9, EVEN_MAP, [20, 20, 52, 52], [2, 2, 8, 8]),
    (0x6587CBA9, ODD_MAP, [23, 23, 53, 53], [7, 7, 13, 13]),
]

# Basic sequence of address 0x2a96ef25 from CLK 0x10 in steps of 2, same source
SAMPLE_ROW = [55, 26, 19, 20, 23, 22, 53, 40, 57, 42, 21, 36, 25, 38, 27, 63]

results = []


def check(name: str, passed: bool, detail: str = "") -> None:
    """Record and print one check."""
    results.append((name, passed))
    line = f"  {'ok  ' if passed else 'FAIL'} {name}"
    if detail:
        line += f" ({detail})"
    print(line, flush=True)


def section(title: str) -> None:
    print(f"\n{title}", flush=True)


def check_sample_data() -> None:
    section("Hop selection against the specification sample data")
    first_clocks = [0x10, 0x12, 0x14, 0x16]
    last_clocks = [0x408, 0x40A, 0x40C, 0x40E]
    for addr, chan_map, first, last in SAMPLE_DATA:
        expected = dict(zip(first_clocks + last_clocks, first + last))
        wrong = [(clk, want, hop.hop_channel(clk, addr, chan_map))
                 for clk, want in expected.items() if hop.hop_channel(clk, addr, chan_map) != want]
        label = "basic" if chan_map is None else f"map {chan_map:#x}"
        detail = "" if not wrong else "CLK %#x wants %d, got %d" % wrong[0]
        check(f"address {addr:07x}, {label}", not wrong, detail)

    got = [hop.hop_channel(0x10 + 2 * k, 0x2A96EF25) for k in range(len(SAMPLE_ROW))]
    check("address 2a96ef25, basic, CLK 0x10 to 0x2e", got == SAMPLE_ROW, f"got {got}")


def check_hop_properties() -> None:
    section("Hop selection properties")
    rng = random.Random(11)

    # Check range, use of the map and the same-channel rule on random cases
    in_range = in_map = keeps_basic = same_channel = True
    for _ in range(20000):
        clk = rng.getrandbits(28)
        addr = rng.getrandbits(28)
        n = rng.randint(20, 79)
        chan_map = sum(1 << c for c in rng.sample(range(79), n))
        basic = hop.hop_channel(clk, addr)
        adapted = hop.hop_channel(clk, addr, chan_map)
        master = hop.hop_channel(clk & ~0x2, addr)
        in_range &= 0 <= basic <= 78 and 0 <= adapted <= 78
        in_map &= bool((chan_map >> adapted) & 1)
        keeps_basic &= adapted == master if (chan_map >> master) & 1 else True
        same_channel &= adapted == hop.hop_channel(clk | 0x2, addr, chan_map)
    check("every channel is in 0..78", in_range)
    check("every adapted channel is a used channel", in_map)
    check("a used basic channel is kept by the adapted sequence", keeps_basic)
    check("a slave slot repeats its master slot under adapted hopping", same_channel)

    # Check that the full map leaves master slots on the basic sequence
    full_agrees = all(
        hop.hop_channel(clk, addr, FULL_MAP) == hop.hop_channel(clk, addr)
        for clk, addr in ((rng.getrandbits(28) & ~0x3, rng.getrandbits(28)) for _ in range(2000)))
    check("full map equals basic hopping in master slots", full_agrees)

    # Check the 32-hop segments of the basic sequence
    addr = rng.getrandbits(28)
    segment_ok = True
    for segment in range(200):
        base = rng.getrandbits(21) << 7
        indices = {hop.basic_index(base + 4 * x, addr) for x in range(32)}
        channels = {hop.hop_channel(base + 4 * x, addr) for x in range(32)}
        segment_ok &= len(channels) == 32 and any(
            indices == {(s + k) % 79 for k in range(32)} for s in range(79))
    check("a 32-hop segment gives 32 distinct channels on adjacent register-bank entries", segment_ok)

    start = 0x12345
    visits = [0] * 79
    for segment in range(start, start + 79):
        for x in range(32):
            visits[hop.hop_channel((segment << 7) + 4 * x, addr)] += 1
    check("79 consecutive segments visit every channel exactly 32 times", visits == [32] * 79,
          f"min {min(visits)} max {max(visits)}")
    five = {hop.hop_channel(((start + s) << 7) + 4 * x, addr) for s in range(5) for x in range(32)}
    check("5 consecutive segments visit all 79 channels", len(five) == 79, f"{len(five)} channels")

    wraps = all(hop.hop_channel(c + (1 << 28), a) == hop.hop_channel(c, a)
                for c, a in ((rng.getrandbits(28), rng.getrandbits(28)) for _ in range(500)))
    check("clock and address are taken modulo 2^28", wraps)

    # Check the remap order and count
    chan_map = (1 << 3) | (1 << 8) | (1 << 0) | (1 << 77) | (1 << 40) | (1 << 1)
    check("used channels are even ascending, then odd ascending",
          hop.used_channels(chan_map) == [0, 8, 40, 1, 3, 77], str(hop.used_channels(chan_map)))
    check("map count", hop.map_count(chan_map) == 6 and hop.map_count(FULL_MAP) == 79)


def check_correlator() -> None:
    section("Lane correlator")
    rng = random.Random(23)
    word = rng.getrandbits(64)
    bits = correlator.sync_bits(word)
    lead = correlator.random_bits(20, 5)
    completing = 4 * (len(lead) + 63)

    check("discriminator is I(n)Q(n-1) - Q(n)I(n-1)", correlator.discriminate(3, 5, 7, 2) == -29)

    # Send the sync word itself, +theta for a 1
    lane = correlator.Lane(word)
    outputs = correlator.run_lane(lane, correlator.gfsk_samples(lead + bits + correlator.random_bits(4, 6)))
    peak = max(o.count for o in outputs)
    check("a sync word sent with +theta for a 1 gives a count of 64", peak == 64,
          f"peak count {peak}")

    lane = correlator.Lane(word)
    outputs = correlator.run_lane(lane, correlator.gfsk_samples(lead + bits + correlator.random_bits(8, 6)))
    counts = [o.count for o in outputs[completing:completing + 4]]
    detects = [n for n, o in enumerate(outputs) if o.detect]
    check("the code gives 64 at the four samples of its last symbol", counts == [64] * 4, str(counts))
    check("one detect per code, at the first of them", detects == [completing], str(detects))
    check("margin is count minus threshold", outputs[completing].margin == 64 - 56)

    lane = correlator.Lane(word, threshold=20)
    outputs = correlator.run_lane(lane, correlator.gfsk_samples(lead + bits))
    check("margin is limited to 31", outputs[completing].margin == 31)

    # Check the hold-off length with a threshold every sample reaches
    lane = correlator.Lane(word, threshold=0)
    outputs = correlator.run_lane(lane, correlator.gfsk_samples(correlator.random_bits(10, 7)))
    detects = [n for n, o in enumerate(outputs) if o.detect]
    check("after a detect the next three samples declare none", detects == list(range(0, 40, 4)), str(detects[:6]))

    lane = correlator.Lane(word, threshold=64)
    outputs = correlator.run_lane(lane, correlator.gfsk_samples(lead + bits))
    check("a count equal to the threshold detects", outputs[completing].detect)

    lane = correlator.Lane(word)
    correlator.run_lane(lane, correlator.gfsk_samples(lead + bits))
    other = rng.getrandbits(64)
    lane.change_piconet(other)
    check("a piconet change clears the history", lane.history == 0)
    first = lane.sample(0, 0)
    check("a cleared history compares as zeros", first.count == 64 - bin(other).count("1"))


def make_hits(rng, offset, address, chan_map, count, piconet):
    hits = []
    for _ in range(count):
        clkn = rng.getrandbits(28)
        channel = hop.hop_channel((clkn + offset) & hop.CLK_MASK, address, chan_map)
        hits.append(search.Hit(clkn, channel, piconet))
    return hits


def check_search() -> None:
    section("Search")
    rng = random.Random(31)
    address = rng.getrandbits(28)
    true_offset = 0x0000002
    hits = make_hits(rng, true_offset, address, None, 40, 5)
    noise = [search.Hit(rng.getrandbits(28), rng.randrange(79), 9) for _ in range(30)]

    # Sweep across the wrap so the true offset sits past it
    job = search.Job(slice_index=2, piconet=5, mode=search.SWEEP, threshold=40,
                     base=hop.CLK_MASK - 12, count=30)
    result = search.run_search(job, hits + noise, address)
    survivors = [events.unpack_event(w) for w in result.events[:-1]]
    done = events.unpack_event(result.events[-1])
    check("sweep length rounds up to a multiple of the kernels", result.checked == 32)
    check("sweep across 2^28 finds the true offset alone",
          [s["offset"] for s in survivors] == [true_offset], str([hex(s["offset"]) for s in survivors]))
    check("survivor record", survivors and survivors[0]["count"] == 40 and survivors[0]["survival"] == 1
          and survivors[0]["slice"] == 2 and survivors[0]["piconet"] == 5)
    check("done record", done["type"] == events.EVT_SEARCH_DONE and done["survivors"] == 1
          and done["checked"] == 32)

    # Refine a store holding the true offset and decoys
    store = result.store + [search.Hypothesis(0x1234, 1), search.Hypothesis(0x777, 3)]
    job = search.Job(slice_index=2, piconet=5, mode=search.REFINE, threshold=36)
    refined = search.run_search(job, hits, address, store=store)
    check("refine keeps survivors with survival count plus one",
          [(h.offset, h.survival) for h in refined.store] == [(true_offset, 2)])
    check("refine checks every stored hypothesis", refined.checked == 3)
    for _ in range(20):
        refined = search.run_search(job, hits, address, store=refined.store)
    check("survival count stops at 15", refined.store[0].survival == 15)

    # Fill the store past its size
    job = search.Job(slice_index=0, piconet=5, mode=search.SWEEP, threshold=0, base=100, count=300)
    full = search.run_search(job, hits, address)
    done = events.unpack_event(full.events[-1])
    check("every survivor gives an event beyond 256", len(full.events) == 305)
    check("the store holds 256 survivors", len(full.store) == 256 and done["survivors"] == 256)

    # Search an adapted piconet
    chan_map = sum(1 << c for c in rng.sample(range(79), 20))
    adapted_hits = make_hits(rng, 0xABCDE, address, chan_map, 48, 1)
    job = search.Job(slice_index=1, piconet=1, mode=search.SWEEP, threshold=48, base=0xABCD0, count=32)
    found = search.run_search(job, adapted_hits, address, chan_map)
    check("sweep on a 20-channel map finds the true offset",
          [h.offset for h in found.store] == [0xABCDE], str([hex(h.offset) for h in found.store]))


def check_events() -> None:
    section("Event and memory words")
    word = events.pack_detect(lane=0xA, piconet=0x15, margin=0x1F, cycle=0x21, sample=0x4E1, clkn=0xABCDEF1)
    expected = (1 << 60) | (0xA << 56) | (0x15 << 50) | (0x1F << 45) | (0x21 << 39) | (0x4E1 << 28) | 0xABCDEF1
    check("detect event layout", word == expected, f"{word:#018x}")
    word = events.pack_survivor(3, 0x2A, 0x1FF, 0xF, 0x8000001)
    expected = (2 << 60) | (3 << 58) | (0x2A << 52) | (0x1FF << 43) | (0xF << 39) | 0x8000001
    check("survivor event layout", word == expected, f"{word:#018x}")
    word = events.pack_done(1, 0x3F, 256, 0xFFFFFFF)
    expected = (3 << 60) | (1 << 58) | (0x3F << 52) | (256 << 43) | 0xFFFFFFF
    check("done event layout", word == expected, f"{word:#018x}")
    word = events.pack_hit(clkn=0x1234567, channel=78, piconet=63, lane=3, margin=31)
    expected = 0x1234567 | (78 << 28) | (63 << 35) | (3 << 41) | (31 << 43)
    check("hit word layout", word == expected, f"{word:#014x}")
    check("hypothesis word layout", events.pack_hypothesis(0x0ABCDEF, 9) == 0x90ABCDEF)

    words = events.pack_piconet(0xA96EF25, 0xFFFFFFF, events.PICO_TRACK, 0x0123456789ABCDEF, FULL_MAP, 79)
    expected = [0xA96EF25 | (0xFFFFFFF << 28) | (2 << 56), 0x0123456789ABCDEF,
                (1 << 64) - 1, 0x7FFF | (79 << 15)]
    check("piconet table words", words == expected, str([hex(w) for w in words]))

    # Round-trip random values through every word
    rng = random.Random(41)
    round_trip = True
    for _ in range(500):
        detect = dict(lane=rng.getrandbits(4), piconet=rng.getrandbits(6), margin=rng.getrandbits(5),
                      cycle=rng.getrandbits(6), sample=rng.getrandbits(11), clkn=rng.getrandbits(28))
        unpacked = events.unpack_event(events.pack_detect(**detect))
        round_trip &= unpacked == dict(detect, type=events.EVT_DETECT)
        hit = dict(clkn=rng.getrandbits(28), channel=rng.randrange(79), piconet=rng.getrandbits(6),
                   lane=rng.getrandbits(2), margin=rng.getrandbits(5))
        round_trip &= events.unpack_hit(events.pack_hit(**hit)) == hit
        record = dict(address=rng.getrandbits(28), offset=rng.getrandbits(28), state=rng.randrange(3),
                      sync_word=rng.getrandbits(64), chan_map=rng.getrandbits(79), n=rng.randint(20, 79))
        round_trip &= events.unpack_piconet(events.pack_piconet(**record)) == record
    check("pack and unpack round trips", round_trip)

    for name, call in (
        ("reserved bits of an event", lambda: events.unpack_event((2 << 60) | (1 << 30))),
        ("unknown event type", lambda: events.unpack_event(7 << 60)),
        ("field overflow", lambda: events.pack_hit(clkn=0, channel=128, piconet=0, lane=0, margin=0)),
        ("reserved bits of piconet word 3", lambda: events.unpack_piconet([0, 0, 0, 1 << 22])),
    ):
        try:
            call()
            rejected = False
        except ValueError:
            rejected = True
        check(f"rejects {name}", rejected)


def compare_file(label: str, path: str, fresh: str) -> None:
    """Compare a committed vector file with a fresh run of the generator."""
    try:
        with open(path) as handle:
            committed = handle.read()
    except OSError as error:
        check(f"{label} matches the generator", False, str(error))
        return
    if committed == fresh:
        check(f"{label} matches the generator", True, f"{fresh.count(chr(10))} lines")
        return
    old_lines = committed.splitlines()
    new_lines = fresh.splitlines()
    for number, (old, new) in enumerate(zip(old_lines, new_lines), start=1):
        if old != new:
            check(f"{label} matches the generator", False, f"line {number}: '{old}', generator gives '{new}'")
            return
    check(f"{label} matches the generator", False, f"{len(old_lines)} lines, generator gives {len(new_lines)}")


def check_vectors(hop_path: str, correlator_path: str) -> None:
    section("Committed vector files")
    compare_file(os.path.relpath(hop_path), hop_path, gen_vectors.hop_vectors())
    compare_file(os.path.relpath(correlator_path), correlator_path, gen_vectors.correlator_vectors())


def main() -> int:
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--hop-vectors", default=gen_vectors.HOP_FILE)
    parser.add_argument("--correlator-vectors", default=gen_vectors.CORRELATOR_FILE)
    args = parser.parse_args()

    check_sample_data()
    check_hop_properties()
    check_correlator()
    check_search()
    check_events()
    check_vectors(args.hop_vectors, args.correlator_vectors)

    failed = [name for name, passed in results if not passed]
    print(f"\n{len(results) - len(failed)} of {len(results)} checks passed")
    if failed:
        for name in failed:
            print(f"  failed: {name}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
