from functools import lru_cache

from dmc_model import (ATOM_CREDIT, CHAIN_PICK_LEAD, HEAD_TO_PICK, NEVER, PICK_TO_START,
                       REFRESH_DUE_TO_START, REFRESH_INTERVAL, REFRESH_PICK_STOP, REFRESH_SLOT,
                       SAF_READ_HEAD, SAF_WRITE_HEAD, SLOT, START_GAP, pattern_start)

# handshake at edge n, head_valid n+1, mirror n+2, pick n+3
HANDSHAKE_TO_PICK = 1 + HEAD_TO_PICK

R2W = START_GAP[("R", "W")] - SLOT
W2R = START_GAP[("W", "R")] - SLOT

# strict alternation is the worst mix: one R2W and one W2R for every two atoms
WORST_ATOM_CYCLES = SLOT + (R2W + W2R) // 2

HISTORY = 64


def search(target, eligible, last_start=NEVER, last_kind=None, next_pick=None,
           competitors=True, refreshes=0, higher=0):
    """Latest start of a `target` pattern whose client is eligible from pick edge
    `eligible` on, over every choice of lower-priority picks before it, `higher`
    higher-priority picks and `refreshes` refreshes."""
    if next_pick is None:
        next_pick = eligible - HISTORY

    @lru_cache(maxsize=None)
    def latest(next_pick, last_start, last_kind, refresh_end, refresh_left, higher_left):
        def start_of(kind, edge):
            earliest = max(edge + PICK_TO_START[kind], refresh_end)
            return pattern_start(kind, earliest, last_start, last_kind)

        first = max(next_pick, eligible)
        result = start_of(target, first)

        if competitors:
            for edge in range(next_pick, eligible):
                for kind in "RW":
                    start = start_of(kind, edge)
                    result = max(result, latest(start + SLOT - CHAIN_PICK_LEAD, start, kind,
                                                refresh_end, refresh_left, higher_left))

        if refresh_left:
            slot_end = last_start + SLOT if last_kind is not None else NEVER
            # a refresh that takes the pick edge fell due two edges later, or at
            # the first requesting edge, any time before
            lead = REFRESH_PICK_STOP + REFRESH_DUE_TO_START
            for edge in range(next_pick, first + 1):
                dues = range(edge - 4, edge + lead + 1) if edge == next_pick else [edge + lead]
                for due_start in dues:
                    start = max(slot_end, due_start, refresh_end)
                    end = start + REFRESH_SLOT
                    result = max(result, latest(end - CHAIN_PICK_LEAD, last_start, last_kind,
                                                end, refresh_left - 1, higher_left))

        if higher_left:
            for kind in "RW":
                start = start_of(kind, first)
                result = max(result, latest(start + SLOT - CHAIN_PICK_LEAD, start, kind,
                                            refresh_end, refresh_left, higher_left - 1))
        return result

    return latest(next_pick, last_start, last_kind, NEVER, refreshes, higher)


@lru_cache(maxsize=None)
def blocking(kind, refresh, higher=0, idle_only=False):
    """Worst cycles from the first pick edge at which a client is eligible to its S."""
    return search(kind, 0, competitors=not idle_only, refreshes=1 if refresh else 0, higher=higher)


def formula_blocking(higher, refreshes):
    base = max(blocking("R", False), blocking("W", False))
    return base + WORST_ATOM_CYCLES * higher + higher % 2 + REFRESH_SLOT * refreshes


def safety_eligible(kind):
    head = SAF_READ_HEAD if kind == "R" else SAF_WRITE_HEAD
    return head + HEAD_TO_PICK


@lru_cache(maxsize=None)
def safety_turnaround(kind, competitors=True, refresh=True):
    """Worst cycles between the S of two successive safety patterns of one kind."""
    return search(kind, safety_eligible(kind), last_start=0, last_kind=kind,
                  next_pick=SLOT - CHAIN_PICK_LEAD, competitors=competitors,
                  refreshes=1 if refresh else 0)


def safety_rate_max():
    worst = max(safety_turnaround("R"), safety_turnaround("W"))
    return ATOM_CREDIT // worst


def max_rate_total(interval=REFRESH_INTERVAL):
    return ATOM_CREDIT * (interval - REFRESH_SLOT) // (WORST_ATOM_CYCLES * interval)


def higher_atoms(c, rates, bursts, window):
    return sum(bursts[j] + rates[j] * window // ATOM_CREDIT for j in range(c))


def latency_bound(c, rates, bursts, interval=REFRESH_INTERVAL, limit=10 ** 6):
    """Worst cycles from the first pick edge at which client c is eligible to its S."""
    latency = 0
    while True:
        higher = higher_atoms(c, rates, bursts, latency)
        refreshes = latency // interval + 1
        following = formula_blocking(higher, refreshes)
        if following == latency:
            return latency
        if following > limit:
            return None
        latency = following


def burst_needed(c, rates, bursts, interval=REFRESH_INTERVAL, horizon=200000):
    """Smallest BURST with which client c never loses credit to the cap while it waits."""
    rate = rates[c]
    if rate == 0:
        return 1
    if c == 0:
        backlog = rate + rate * max(safety_turnaround("R"), safety_turnaround("W"))
        return 1 + -(-backlog // ATOM_CREDIT)
    if sum(rates[: c + 1]) > max_rate_total(interval):
        return None
    base = formula_blocking(0, 0)
    backlog = 0
    for window in range(horizon):
        refreshes = window // interval + 1
        room = window - base - 1 - REFRESH_SLOT * refreshes
        served = room // WORST_ATOM_CYCLES + 1 - higher_atoms(c, rates, bursts, window) if room >= 0 else 0
        backlog = max(backlog, rate * window - ATOM_CREDIT * max(served, 0))
    return 1 + -(-(rate + backlog) // ATOM_CREDIT)
