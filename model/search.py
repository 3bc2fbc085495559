"""Clock-offset search"""

from dataclasses import dataclass, field

from hop import CLK_MASK, hop_channel
from events import pack_done, pack_hypothesis, pack_survivor

HOP_KERNELS = 8
STORE_ENTRIES = 256
SURVIVAL_MAX = 15
COUNT_MAX = 511
SWEEP = 0
REFINE = 1


@dataclass
class Hit:
    clkn: int
    channel: int
    piconet: int
    lane: int = 0
    margin: int = 0


@dataclass
class Hypothesis:
    offset: int
    survival: int


@dataclass
class Job:
    slice_index: int
    piconet: int
    mode: int
    threshold: int
    base: int = 0
    count: int = 0


@dataclass
class SearchResult:
    events: list = field(default_factory=list)
    store: list = field(default_factory=list)
    checked: int = 0
    survivors: int = 0


def round_count(count: int, kernels: int = HOP_KERNELS) -> int:
    """Round a sweep length up to a whole number of passes."""
    return -(-count // kernels) * kernels


def match_count(offset: int, hits, piconet: int, address: int, chan_map=None) -> int:
    """Count the piconet's hits whose channel the offset predicts."""
    count = 0
    for hit in hits:
        if hit.piconet != piconet:
            continue
        if hop_channel((hit.clkn + offset) & CLK_MASK, address, chan_map) == hit.channel:
            count += 1
    return min(count, COUNT_MAX)


def sweep_offsets(base: int, count: int, kernels: int = HOP_KERNELS) -> list[int]:
    """List the offsets of a sweep, wrapping at 2^28."""
    return [(base + k) & CLK_MASK for k in range(round_count(count, kernels))]


def run_search(job: Job, hits, address: int, chan_map=None, store=None,
               kernels: int = HOP_KERNELS) -> SearchResult:
    """Run one job over the locked hits and return its events and the new store."""
    if job.mode == SWEEP:
        candidates = [Hypothesis(offset, 0) for offset in sweep_offsets(job.base, job.count, kernels)]
    else:
        candidates = [Hypothesis(h.offset, h.survival) for h in (store or [])]

    result = SearchResult(checked=len(candidates))

    # Count every candidate, keep survivors in candidate order
    for candidate in candidates:
        count = match_count(candidate.offset, hits, job.piconet, address, chan_map)
        if count < job.threshold:
            continue
        survival = 1 if job.mode == SWEEP else min(candidate.survival + 1, SURVIVAL_MAX)
        result.survivors += 1
        result.events.append(pack_survivor(job.slice_index, job.piconet, count, survival,
                                           candidate.offset))
        if len(result.store) < STORE_ENTRIES:
            result.store.append(Hypothesis(candidate.offset, survival))

    result.events.append(pack_done(job.slice_index, job.piconet,
                                   min(result.survivors, STORE_ENTRIES), result.checked))
    return result


def store_words(store) -> list[int]:
    """Pack a hypothesis store into its 32-bit words."""
    return [pack_hypothesis(h.offset, h.survival) for h in store]
