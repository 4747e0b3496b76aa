from dataclasses import dataclass, field

from dmc_model import DATA_OFFSET, SLOT

# DDR2-667 timing at tCK 3.571 ns, in DRAM clocks
CL = 5
AL = 0
RL = AL + CL
WL = RL - 1
BURST_CLOCKS = 4
T_RCD = 5
T_RP = 5
T_RAS = 13
T_RC = 17
T_RRD = 3
T_FAW = 14
T_WR = 5
T_WTR = 3
T_RTP = 3
T_RFC = 36
T_AOND = 2
T_AOFD = 2.5

# PHY's DFI parameters, in DRAM clocks
TPHY_WRLAT = WL - 2
TRDDATA_EN = CL - 2

ODT_FIRST = 2
ODT_LAST = 21

BANKS = 8
AUTO_PRECHARGE = 1 << 10


@dataclass
class Command:
    cycle: int
    phase: int
    name: str
    bank: int
    address: int
    pattern: int

    @property
    def clock(self):
        return 2 * self.cycle + self.phase

    def __str__(self):
        return f"cycle {self.cycle} p{self.phase} {self.name} bank {self.bank} address {self.address:04x}"


@dataclass
class Stream:
    commands: list = field(default_factory=list)
    wrdata_en: set = field(default_factory=set)
    rddata_en: set = field(default_factory=set)
    odt: set = field(default_factory=set)
    patterns: list = field(default_factory=list)


def expand(patterns, refreshes):
    stream = Stream(patterns=list(patterns))
    for index, pattern in enumerate(patterns):
        s = pattern.start
        row = pattern.addr >> 7
        column = (pattern.addr & 0x7F) << 3
        for bank in range(BANKS):
            stream.commands.append(Command(s + 2 * bank, 0, "ACT", bank, row, index))
            if pattern.kind == "R":
                stream.commands.append(Command(s + 2 * bank + 2, 1, "RDA", bank, AUTO_PRECHARGE | column, index))
            else:
                stream.commands.append(Command(s + 2 * bank + 3, 0, "WRA", bank, AUTO_PRECHARGE | column, index))
        data = range(s + DATA_OFFSET, s + DATA_OFFSET + SLOT)
        if pattern.kind == "R":
            stream.rddata_en.update(data)
        else:
            stream.wrdata_en.update(data)
            stream.odt.update(range(s + ODT_FIRST, s + ODT_LAST + 1))
    for refresh in refreshes:
        stream.commands.append(Command(refresh.ref_cycle, 0, "REF", 0, 0, -1))
    stream.commands.sort(key=lambda command: command.clock)
    return stream


def clocks_of(cycles):
    return {2 * cycle + phase for cycle in cycles for phase in (0, 1)}


def rtt_intervals(odt_cycles):
    intervals = []
    for cycle in sorted(odt_cycles):
        if cycle - 1 not in odt_cycles:
            rise = 2 * cycle
        if cycle + 1 not in odt_cycles:
            fall = 2 * (cycle + 1)
            intervals.append((rise + T_AOND, fall + T_AOFD))
    return intervals


def check(stream):
    errors = []
    act_at = [None] * BANKS
    idle_at = [float("-inf")] * BANKS
    open_row = [None] * BANKS
    acts = []
    last_read = None
    last_write = None
    last_ref = None
    read_windows = []
    write_windows = []
    want_rd = set()
    want_wr = set()

    clocks = [command.clock for command in stream.commands]
    for clock in sorted({c for c in clocks if clocks.count(c) > 1}):
        errors.append(f"two commands in DRAM clock {clock}")

    for command in stream.commands:
        t = command.clock
        b = command.bank
        if command.name == "ACT":
            if open_row[b] is not None:
                errors.append(f"{command}: bank open")
            if t < idle_at[b]:
                errors.append(f"{command}: precharge of bank {b} not done until {idle_at[b]} (tRP)")
            if act_at[b] is not None and t - act_at[b] < T_RC:
                errors.append(f"{command}: tRC")
            if acts and t - acts[-1] < T_RRD:
                errors.append(f"{command}: tRRD")
            if len(acts) >= 4 and t - acts[-4] < T_FAW:
                errors.append(f"{command}: tFAW")
            if last_ref is not None and t - last_ref < T_RFC:
                errors.append(f"{command}: tRFC")
            acts.append(t)
            act_at[b] = t
            open_row[b] = command.address
        elif command.name in ("RDA", "WRA"):
            if open_row[b] is None:
                errors.append(f"{command}: bank closed")
                continue
            if t - act_at[b] < T_RCD:
                errors.append(f"{command}: tRCD")
            if not command.address & AUTO_PRECHARGE:
                errors.append(f"{command}: A10 low")
            if command.name == "RDA":
                if last_write is not None and t < last_write + WL + BURST_CLOCKS + T_WTR:
                    errors.append(f"{command}: tWTR after the write at {last_write}")
                precharge = max(t + AL + BURST_CLOCKS + max(T_RTP, 2) - 2, act_at[b] + T_RAS)
                read_windows.append((t + RL, t + RL + BURST_CLOCKS))
                want_rd.update(range(t + TRDDATA_EN, t + TRDDATA_EN + BURST_CLOCKS))
                last_read = t
            else:
                if last_read is not None and t < last_read + BURST_CLOCKS + 2:
                    errors.append(f"{command}: read to write turnaround after the read at {last_read}")
                precharge = t + WL + BURST_CLOCKS + T_WR
                if precharge < act_at[b] + T_RAS:
                    errors.append(f"{command}: tRAS")
                write_windows.append((t + WL, t + WL + BURST_CLOCKS))
                want_wr.update(range(t + TPHY_WRLAT, t + TPHY_WRLAT + BURST_CLOCKS))
                last_write = t
            idle_at[b] = precharge + T_RP
            open_row[b] = None
        elif command.name == "REF":
            busy = [bank for bank in range(BANKS) if open_row[bank] is not None or t < idle_at[bank]]
            if busy:
                errors.append(f"{command}: banks {busy} not precharged")
            if last_ref is not None and t - last_ref < T_RFC:
                errors.append(f"{command}: tRFC")
            last_ref = t

    windows = sorted([(w, "read") for w in read_windows] + [(w, "write") for w in write_windows])
    for (first, kind_a), (second, kind_b) in zip(windows, windows[1:]):
        gap = 1 if (kind_a, kind_b) == ("read", "write") else 0
        if second[0] < first[1] + gap:
            errors.append(f"data bus: {kind_b} burst at {second[0]} overlaps {kind_a} burst ending {first[1]}")

    rtt = rtt_intervals(stream.odt)
    for start, end in read_windows:
        for on, off in rtt:
            if on < end and start < off:
                errors.append(f"ODT: termination on during the read burst at {start}")
    for start, end in write_windows:
        if not any(on <= start and end <= off for on, off in rtt):
            errors.append(f"ODT: termination off during the write burst at {start}")

    if clocks_of(stream.rddata_en) != want_rd:
        errors.append("dfi_rddata_en does not match trddata_en after every RDA")
    if clocks_of(stream.wrdata_en) != want_wr:
        errors.append("dfi_wrdata_en does not match tphy_wrlat after every WRA")
    return errors
