#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

CLIENTS = ("saf", "disp", "cam", "adas", "cpu")
DIRECTIONS = {"saf": "RW", "disp": "R", "cam": "W", "adas": "RW", "cpu": "RW"}

ATOM_CREDIT = 4096
RATE_LIMIT = 511
BURST_LIMIT = 15
SAF_RATE_MAX = 46

# pattern timing in core cycles
SLOT = 16
START_GAP = {("R", "R"): 16, ("W", "W"): 16, ("R", "W"): 18, ("W", "R"): 20}
PICK_TO_START = {"R": 2, "W": 3}
CHAIN_PICK_LEAD = 3
REFRESH_SLOT = 28
REF_OFFSET = 10
# picks stop two edges before a refresh falls due, and the refresh starts
# no earlier than three cycles after its due edge
REFRESH_PICK_STOP = 2
REFRESH_DUE_TO_START = 3
DATA_OFFSET = 4

# port pipeline: head_valid registered at edge h, arbiter mirror at h+1, pick at h+2
HEAD_TO_PICK = 2

# safety flop buffers: edge, relative to the S of the pattern that used the buffer,
# at which a new head_valid can be registered
SAF_READ_HEAD = 31
SAF_WRITE_HEAD = 34

REFRESH_INTERVAL = 1092
CORE_MHZ = 140.0
ATOM_BYTES = 128

BENCH_RATE = (46, 56, 48, 32, 20)
BENCH_BURST = (2, 3, 4, 7, 14)

NEVER = -(10 ** 9)


def pattern_start(kind, earliest, last_start, last_kind):
    if last_kind is None:
        return earliest
    start = max(earliest, last_start + START_GAP[(last_kind, kind)])
    # the old pattern's last WRA sits in p0 of S+17, where the new first ACT would go
    if kind == last_kind == "W" and start == last_start + SLOT + 1:
        start += 1
    return start


@dataclass
class Request:
    kind: str
    addr: int
    arrival: int = NEVER


@dataclass
class Pattern:
    start: int
    kind: str
    client: int
    addr: int
    pick: int


@dataclass
class Refresh:
    start: int
    decision: int

    @property
    def ref_cycle(self):
        return self.start + REF_OFFSET


@dataclass
class Client:
    index: int
    requests: list = field(default_factory=list)
    position: int = 0
    pop_edge: int = NEVER
    read_free_head: int = NEVER
    write_full_head: int = NEVER

    def head(self):
        if self.position < len(self.requests):
            return self.requests[self.position]
        return None

    def eligible_from(self):
        head = self.head()
        if head is None:
            return None
        edge = max(head.arrival + 1, self.pop_edge)
        if self.index == 0:
            if head.kind == "R":
                edge = max(edge, self.read_free_head)
            else:
                edge = max(edge, self.write_full_head)
        return edge + HEAD_TO_PICK

    def granted(self, pattern):
        self.position += 1
        self.pop_edge = pattern.pick + 1
        if self.index == 0:
            if pattern.kind == "R":
                self.read_free_head = pattern.start + SAF_READ_HEAD
            else:
                self.write_full_head = pattern.start + SAF_WRITE_HEAD


def clamp_rate(client, rate):
    rate = min(rate, RATE_LIMIT)
    if client == 0:
        rate = min(rate, SAF_RATE_MAX)
    return rate


# the register bank stores at most the reset interval, tREFI
def clamp_refresh(interval):
    return min(interval, REFRESH_INTERVAL)


class Controller:
    def __init__(self, rates, bursts, refresh_interval=REFRESH_INTERVAL, refresh_phase=0, credits=None):
        self.rates = [clamp_rate(c, rates[c]) for c in range(len(CLIENTS))]
        self.bursts = list(bursts)
        self.credit = list(credits) if credits else [0] * len(CLIENTS)
        self.refresh_interval = clamp_refresh(refresh_interval)
        self.next_due = self.refresh_interval - 1 - refresh_phase
        self.pending_due = None
        self.last = None
        self.refresh_end = NEVER
        self.next_pick = NEVER
        self.patterns = []
        self.refreshes = []
        self.credit_trace = []

    def slot_end(self):
        if self.last is None:
            return NEVER
        return self.last.start + SLOT

    def earliest_start(self, kind, edge):
        earliest = max(edge + PICK_TO_START[kind], self.refresh_end)
        if self.last is None:
            return earliest
        return pattern_start(kind, earliest, self.last.start, self.last.kind)

    def step(self, edge, clients):
        if self.pending_due is None and edge >= self.next_due - REFRESH_PICK_STOP:
            self.pending_due = self.next_due
            self.next_due += self.refresh_interval

        picked = None
        if edge >= self.next_pick:
            if self.pending_due is not None:
                start = max(self.slot_end(), self.pending_due + REFRESH_DUE_TO_START, self.refresh_end)
                self.refreshes.append(Refresh(start, edge))
                self.refresh_end = start + REFRESH_SLOT
                self.next_pick = self.refresh_end - CHAIN_PICK_LEAD
                self.pending_due = None
            else:
                for client in clients:
                    eligible = client.eligible_from()
                    if eligible is None or eligible > edge:
                        continue
                    if self.credit[client.index] < ATOM_CREDIT:
                        continue
                    head = client.head()
                    start = self.earliest_start(head.kind, edge)
                    picked = Pattern(start, head.kind, client.index, head.addr, edge)
                    client.granted(picked)
                    self.patterns.append(picked)
                    self.last = picked
                    self.next_pick = start + SLOT - CHAIN_PICK_LEAD
                    break

        for c in range(len(CLIENTS)):
            cost = ATOM_CREDIT if picked is not None and picked.client == c else 0
            self.credit[c] = min(self.credit[c] + self.rates[c] - cost, self.bursts[c] * ATOM_CREDIT)
        return picked


def run(clients, rates, bursts, refresh_interval, cycles=None, refresh_phase=0, credits=None):
    controller = Controller(rates, bursts, refresh_interval, refresh_phase, credits)
    edge = 0
    while True:
        controller.step(edge, clients)
        edge += 1
        if cycles is not None:
            if edge >= cycles:
                break
        elif all(client.head() is None for client in clients):
            break
        elif edge > 10 ** 7:
            raise RuntimeError("traffic case does not drain")
    return controller


# traffic case files

@dataclass
class Case:
    rates: list
    bursts: list
    refresh: int
    requests: list


def client_index(name, line_number):
    if name not in CLIENTS:
        raise ValueError(f"line {line_number}: unknown client {name}")
    return CLIENTS.index(name)


def read_case(path):
    rates = [0] * len(CLIENTS)
    bursts = [1] * len(CLIENTS)
    refresh = REFRESH_INTERVAL
    requests = [[] for _ in CLIENTS]
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            word = line[0]
            if word == "rate" and len(line) == 3:
                value = int(line[2], 0)
                if not 0 <= value <= RATE_LIMIT:
                    raise ValueError(f"line {number}: RATE out of range")
                rates[client_index(line[1], number)] = value
            elif word == "burst" and len(line) == 3:
                value = int(line[2], 0)
                if not 1 <= value <= BURST_LIMIT:
                    raise ValueError(f"line {number}: BURST out of range")
                bursts[client_index(line[1], number)] = value
            elif word == "refresh" and len(line) == 2:
                refresh = int(line[1], 0)
                if not 1 <= refresh <= 65535:
                    raise ValueError(f"line {number}: refresh interval out of range")
            elif word == "req" and len(line) == 4:
                c = client_index(line[1], number)
                kind = line[2]
                if kind not in DIRECTIONS[CLIENTS[c]]:
                    raise ValueError(f"line {number}: {line[1]} cannot {kind}")
                addr = int(line[3], 16)
                if not 0 <= addr < 1 << 20:
                    raise ValueError(f"line {number}: address out of range")
                requests[c].append(Request(kind, addr))
            else:
                raise ValueError(f"line {number}: cannot parse: {raw.rstrip()}")
    return Case(rates, bursts, refresh, requests)


def run_case(case):
    clients = [Client(c, list(case.requests[c])) for c in range(len(CLIENTS))]
    return run(clients, case.rates, case.bursts, case.refresh)


def pattern_lines(controller):
    if not controller.patterns:
        return []
    origin = controller.patterns[0].start
    return [f"{p.start - origin} {p.kind} {CLIENTS[p.client]} {p.addr:05x}" for p in controller.patterns]


def write_expect(path, case_path, lines):
    with open(path, "w") as handle:
        handle.write(f"# generated by model/dmc_model.py from {case_path}; regenerate with "
                     f"python3 model/dmc_model.py {case_path} --expect {path}\n")
        for line in lines:
            handle.write(line + "\n")


# sustained mixed load

def workload_clients(rng, count):
    clients = []
    for c, name in enumerate(CLIENTS):
        requests = []
        for _ in range(count):
            kinds = DIRECTIONS[name]
            kind = kinds[rng.randrange(len(kinds))]
            requests.append(Request(kind, rng.randrange(1 << 20)))
        clients.append(Client(c, requests))
    return clients


def busy_cycles(patterns, first, last):
    busy = 0
    for pattern in patterns:
        low = max(pattern.start + DATA_OFFSET, first)
        high = min(pattern.start + DATA_OFFSET + SLOT, last)
        busy += max(0, high - low)
    return busy


def workload(rates, bursts, cycles=200000, warmup=2000, seed=1):
    rng = random.Random(seed)
    clients = workload_clients(rng, cycles // 16 + 16)
    controller = run(clients, rates, bursts, REFRESH_INTERVAL, cycles=cycles + warmup + 64)
    first = warmup
    last = warmup + cycles
    busy = busy_cycles(controller.patterns, first, last)
    shares = [0] * len(CLIENTS)
    for pattern in controller.patterns:
        if first <= pattern.start < last:
            shares[pattern.client] += 1
    return 100.0 * busy / cycles, [ATOM_CREDIT * n / cycles for n in shares], controller


def print_figures(out):
    import bounds

    out.write("command: python3 model/dmc_model.py --figures\n\n")

    busy, shares, _ = workload(BENCH_RATE, BENCH_BURST)
    out.write("sustained mixed load at the bench settings, 200000 cycles, seed 1\n")
    out.write(f"  dfi_busy_pct {busy:.1f}\n")
    for c, name in enumerate(CLIENTS):
        out.write(f"  {name:5s} RATE {BENCH_RATE[c]:3d} BURST {BENCH_BURST[c]:2d} "
                  f"measured {shares[c]:6.1f} (1/4096 atom per cycle)\n")
    busy_full, _, _ = workload([RATE_LIMIT] * 5, [BURST_LIMIT] * 5)
    out.write(f"  dfi_busy_pct with every RATE 511 and BURST 15 {busy_full:.1f}\n")
    alternating = 100.0 * SLOT / bounds.WORST_ATOM_CYCLES * (REFRESH_INTERVAL - REFRESH_SLOT) / REFRESH_INTERVAL
    out.write(f"  dfi_busy_pct in strict alternation with refresh {alternating:.1f}\n\n")

    out.write("allocatable RATE total\n")
    out.write(f"  per-atom worst slot {bounds.WORST_ATOM_CYCLES} cycles, refresh "
              f"{REFRESH_SLOT} in {REFRESH_INTERVAL}\n")
    out.write(f"  max_rate_total {bounds.max_rate_total()}\n\n")

    out.write("safety buffer turnaround (exhaustive search over competing traffic)\n")
    for kind in "RW":
        idle = bounds.safety_turnaround(kind, competitors=False, refresh=False)
        loaded = bounds.safety_turnaround(kind, competitors=True, refresh=False)
        worst = bounds.safety_turnaround(kind, competitors=True, refresh=True)
        out.write(f"  {kind}: idle bus {idle}, loaded {loaded}, loaded with refresh {worst}\n")
    out.write(f"  saf_rate_max {bounds.safety_rate_max()}\n\n")

    out.write("blocking from eligibility to S (exhaustive search, no higher-priority client)\n")
    for kind in "RW":
        out.write(f"  {kind}: idle {bounds.blocking(kind, False, idle_only=True)}, "
                  f"worst {bounds.blocking(kind, False)}, with refresh {bounds.blocking(kind, True)}\n")
    out.write("\n")

    out.write("bench settings: guaranteed rate and worst-case latency, handshake to ACT\n")
    rates = [clamp_rate(c, BENCH_RATE[c]) for c in range(len(CLIENTS))]
    for c, name in enumerate(CLIENTS):
        latency = bounds.latency_bound(c, rates, BENCH_BURST, REFRESH_INTERVAL)
        need = bounds.burst_needed(c, rates, BENCH_BURST, REFRESH_INTERVAL)
        if need is None or need > BENCH_BURST[c]:
            guarantee = "none"
        else:
            mbps = rates[c] / ATOM_CREDIT * ATOM_BYTES * CORE_MHZ
            guarantee = f"{rates[c]:3d} ({mbps:5.1f} MB/s)"
        out.write(f"  {name:5s} guaranteed {guarantee} latency "
                  f"{latency + bounds.HANDSHAKE_TO_PICK:5d} cycles, BURST needed {need}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dmc_model.py")
    parser.add_argument("case", nargs="?", help="traffic case file")
    parser.add_argument("--expect", metavar="FILE", help="write the expected pattern list")
    parser.add_argument("--dfi", action="store_true", help="print the DFI command stream and check DDR2 timing")
    parser.add_argument("--verbose", action="store_true", help="show pick edges and absolute cycles")
    parser.add_argument("--figures", action="store_true", help="print the figures of the specification")
    args = parser.parse_args(argv)

    if args.figures:
        print_figures(sys.stdout)
        return 0
    if not args.case:
        parser.error("a traffic case or --figures is required")

    case = read_case(args.case)
    controller = run_case(case)
    lines = pattern_lines(controller)
    if args.verbose:
        for pattern, line in zip(controller.patterns, lines):
            print(f"{line}  pick {pattern.pick} start {pattern.start}")
        for refresh in controller.refreshes:
            print(f"# refresh at {refresh.start}")
    else:
        for line in lines:
            print(line)

    if args.dfi:
        import dfi_stream
        stream = dfi_stream.expand(controller.patterns, controller.refreshes)
        for event in stream.commands:
            print(f"# {event}")
        errors = dfi_stream.check(stream)
        for error in errors:
            print(f"DDR2 timing error: {error}", file=sys.stderr)
        if errors:
            return 1

    if args.expect:
        write_expect(args.expect, args.case, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
