#!/usr/bin/env python3
"""Hop kernel test against the reference model"""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from hop import CHANNELS, CLK_MASK, hop_channel  # noqa: E402

RTL = ["htr_pkg.sv", "htr_clk_reduce.sv", "htr_hop_context.sv", "htr_hop_kernel.sv"]
KERNEL_INDEX = 3
VECTORS_PER_CONTEXT = 160


def random_map(rng: random.Random, count: int) -> int:
    """Return a map with count used channels."""
    chan_map = 0
    for channel in rng.sample(range(CHANNELS), count):
        chan_map |= 1 << channel
    return chan_map


def band_map(rng: random.Random, count: int) -> int:
    """Return a map whose used channels form one run, wrapping at 79."""
    first = rng.randrange(CHANNELS)
    chan_map = 0
    for i in range(count):
        chan_map |= 1 << ((first + i) % CHANNELS)
    return chan_map


def clock_pairs(rng: random.Random):
    """Yield (CLKN, offset) pairs: random, carries out of bit 6, and the 2^28 wrap."""
    for _ in range(VECTORS_PER_CONTEXT // 2):
        yield rng.getrandbits(28) & ~1, rng.getrandbits(28)
    for _ in range(VECTORS_PER_CONTEXT // 8):
        clkn = rng.getrandbits(28) & ~1
        yield clkn, (0x80 - (clkn & 0x7F) + rng.randrange(-4, 4)) & CLK_MASK
    for _ in range(VECTORS_PER_CONTEXT // 8):
        clkn = rng.getrandbits(28) & ~1
        yield clkn, ((1 << 28) - clkn + rng.randrange(-200, 200)) & CLK_MASK
    for _ in range(VECTORS_PER_CONTEXT // 8):
        clkn = (CLK_MASK - rng.randrange(512)) & ~1
        yield clkn, rng.randrange(1024)
    for _ in range(VECTORS_PER_CONTEXT // 8):
        yield rng.getrandbits(28) & ~1, (CLK_MASK - rng.randrange(300)) & CLK_MASK


def context_lines(rng: random.Random, addr: int, chan_map: int, count: int, adapted: bool) -> list[str]:
    """Return the lines of one context and its vectors."""
    lines = [f"0 {addr:07x} {chan_map:020x} {count:02x} {int(adapted)}"]
    model_map = chan_map if adapted else None
    for clkn, offset in clock_pairs(rng):
        predict = rng.random() < 0.1
        clk = (clkn + (2 * KERNEL_INDEX if predict else offset)) & CLK_MASK
        channel = hop_channel(clk, addr, model_map)
        match = rng.random() < 0.5
        lines.append(f"1 {clkn:07x} {offset:07x} {int(predict)} {int(match)} {channel:02x}")
    lines.append("2")
    return lines


def write_vectors(path: Path, seed: int) -> int:
    """Write every context: each N from 20 to 79 under adapted hopping, then basic hopping."""
    rng = random.Random(seed)
    lines = []
    contexts = 0
    for count in range(20, CHANNELS + 1):
        for make_map in (random_map, band_map):
            lines += context_lines(rng, rng.getrandbits(28), make_map(rng, count), count, True)
            contexts += 1
    for _ in range(8):
        count = rng.choice((0, 20, 79, rng.randint(20, 79)))
        chan_map = random_map(rng, count) if count else 0
        lines += context_lines(rng, rng.getrandbits(28), chan_map, count, False)
        contexts += 1
    path.write_text("\n".join(lines) + "\n")
    return contexts


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "tests" / "kernel"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    vectors = build / "kernel_vectors.txt"
    contexts = write_vectors(vectors, args.seed)
    print(f"wrote {contexts} contexts to {vectors}", flush=True)

    # Build the testbench
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    sources.append(str(ROOT / "tests" / "kernel" / "htr_hop_kernel_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "htr_hop_kernel_tb", "-Mdir", str(build / "obj"),
               "-o", "kernel_tb"] + sources
    print("building the testbench", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL: testbench build")
        return 1

    # Run it
    print("running", flush=True)
    result = subprocess.run([str(build / "obj" / "kernel_tb"), f"+vectors={vectors}"], text=True)
    if result.returncode != 0:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
