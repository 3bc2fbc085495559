"""BR/EDR hop selection"""

CHANNELS = 79
CLK_MASK = (1 << 28) - 1
ADDR_MASK = (1 << 28) - 1
MAP_MASK = (1 << CHANNELS) - 1

# Butterfly pairs for control bits P0 to P13, applied from P13 down to P0
BUTTERFLIES = (
    (0, 1), (2, 3), (1, 2), (3, 4), (0, 4), (1, 3), (0, 2),
    (3, 4), (1, 4), (0, 3), (2, 4), (1, 3), (0, 3), (1, 2),
)

# Register bank of the basic kernel: even channels, then odd channels
REGISTER_BANK = tuple(range(0, CHANNELS, 2)) + tuple(range(1, CHANNELS, 2))


def bits(value: int, positions) -> int:
    """Gather the listed bits of value, first position as the LSB."""
    result = 0
    for index, position in enumerate(positions):
        result |= ((value >> position) & 1) << index
    return result


def perm5(z: int, control: int) -> int:
    """Permute the five bits of z under the 14-bit control word."""
    z_bits = [(z >> i) & 1 for i in range(5)]
    for i in range(13, -1, -1):
        if (control >> i) & 1:
            low, high = BUTTERFLIES[i]
            z_bits[low], z_bits[high] = z_bits[high], z_bits[low]
    return sum(bit << i for i, bit in enumerate(z_bits))


def kernel_inputs(clk: int, addr: int) -> dict:
    """Return the connection-state kernel inputs X, Y1, Y2, A to E and 16 x CLK[27:7]."""
    clk &= CLK_MASK
    addr &= ADDR_MASK
    y1 = (clk >> 1) & 1
    return {
        "x": (clk >> 2) & 0x1F,
        "y1": y1,
        "y2": 32 * y1,
        "a": ((addr >> 23) & 0x1F) ^ ((clk >> 21) & 0x1F),
        "b": (addr >> 19) & 0x0F,
        "c": bits(addr, (0, 2, 4, 6, 8)) ^ ((clk >> 16) & 0x1F),
        "d": ((addr >> 10) & 0x1FF) ^ ((clk >> 7) & 0x1FF),
        "e": bits(addr, (1, 3, 5, 7, 9, 11, 13)),
        "f16": 16 * (clk >> 7),
    }


def permuted_phase(inputs: dict) -> int:
    """Run the first addition, the XOR with B and the permutation."""
    z = (inputs["x"] + inputs["a"]) % 32
    z ^= inputs["b"]
    control = inputs["d"] | ((inputs["c"] ^ (31 * inputs["y1"])) << 9)
    return perm5(z, control)


def basic_index(clk: int, addr: int) -> int:
    """Return the register bank index of the basic kernel (0 to 78)."""
    inputs = kernel_inputs(clk, addr)
    f = inputs["f16"] % CHANNELS
    return (permuted_phase(inputs) + inputs["e"] + f + inputs["y2"]) % CHANNELS


def used_channels(chan_map: int) -> list[int]:
    """List the used channels, even ones ascending, then odd ones ascending."""
    used = [c for c in range(CHANNELS) if (chan_map >> c) & 1]
    return [c for c in used if c % 2 == 0] + [c for c in used if c % 2 == 1]


def map_count(chan_map: int) -> int:
    """Count the used channels of a map."""
    return bin(chan_map & MAP_MASK).count("1")


def adapted_index(clk: int, addr: int, count: int) -> int:
    """Return the remap index into the used channels (0 to count - 1)."""
    inputs = kernel_inputs(clk, addr)
    f_prime = inputs["f16"] % count
    return (permuted_phase(inputs) + inputs["e"] + f_prime + inputs["y2"]) % count


def hop_channel(clk: int, addr: int, chan_map: int | None = None) -> int:
    """Return the connection-state channel (0 to 78) of the slot at clk."""
    if chan_map is None:
        return REGISTER_BANK[basic_index(clk, addr)]

    # Use the master slot's clock for a slave slot, since adapted hopping
    # keeps the slave on the channel of the master packet before it.
    clk &= CLK_MASK & ~0x2

    chan_map &= MAP_MASK
    channel = REGISTER_BANK[basic_index(clk, addr)]
    if (chan_map >> channel) & 1:
        return channel

    used = used_channels(chan_map)
    if not used:
        raise ValueError("channel map has no used channel")
    return used[adapted_index(clk, addr, len(used))]
