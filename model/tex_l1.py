#!/usr/bin/env python3
import argparse
import json
import math
import sys
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15
SECTOR_BITS = 43

LANES = 2
WAVES = 16
BANKS = 8
WAITERS = 4
MISS_ENTRIES = 32
HIT_LATENCY = 12

# a request reaches its tag lookup 4 to 5 edges after it is taken, plus up to slack
# edges of bank queueing, and a fill sets its sector valid 1 to 5 edges after the pins.
# slack is set per trace because a stalled bank delays lookups without bound.
LOOKUP_FIRST = 4
LOOKUP_LAST = 5
FILL_WRITE_FIRST = 1
FILL_WRITE_LAST = 5
SLACK = 8

VALID = "valid"
INVALID = "invalid"
UNKNOWN = "unknown"


class Violation(Exception):
    pass


class TraceError(Exception):
    pass


# address map

def sector_of(addr):
    return (addr >> 5) & ((1 << SECTOR_BITS) - 1)


def bank_of_sector(sector):
    return (sector >> 1) & 7


def set_of_sector(sector):
    return (sector >> 4) & 31


def line_of_sector(sector):
    return sector >> 1


def other_sector(sector):
    return sector ^ 1


# sector data pattern

def pattern_word(sector, word):
    value = (((word & 0x3FFFF) << 46) | (sector & ((1 << SECTOR_BITS) - 1))) ^ GOLDEN
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    value = value ^ (value >> 31)
    return value & 0xFFFFFFFF


def sector_value(sector):
    value = 0
    for word in range(8):
        value |= pattern_word(sector, word) << (32 * word)
    return value


def sector_bytes(sector):
    return sector_value(sector).to_bytes(32, "little")


# trace records

@dataclass
class Request:
    cycle: int
    lane: int
    addr: int
    wave: int
    tag: int

    @property
    def sector(self):
        return sector_of(self.addr)


@dataclass
class Return:
    cycle: int
    lane: int
    wave: int
    tag: int
    data: int


@dataclass
class Read:
    cycle: int
    sector: int
    id: int


@dataclass
class Fill:
    cycle: int
    id: int


@dataclass
class Trace:
    requests: list
    returns: list
    reads: list
    fills: list
    present: set
    slack: int = SLACK
    fills_given: bool = False


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def load_trace(text):
    try:
        raw = json.loads(text)
    except json.JSONDecodeError as error:
        raise TraceError(f"not JSON: {error}")
    for key in ("requests", "returns", "l2_reads"):
        if key not in raw:
            raise TraceError(f"trace has no '{key}' list")
    try:
        requests = [Request(number(item["cycle"]), number(item["lane"]), number(item["addr"]),
                            number(item["wave"]), number(item["tag"])) for item in raw["requests"]]
        returns = [Return(number(item["cycle"]), number(item["lane"]), number(item["wave"]),
                          number(item["tag"]), number(item["data"])) for item in raw["returns"]]
        reads = []
        for item in raw["l2_reads"]:
            if "sector" in item:
                sector = number(item["sector"])
            else:
                sector = sector_of(number(item["addr"]))
            reads.append(Read(number(item["cycle"]), sector, number(item["id"])))
        fills = [Fill(number(item["cycle"]), number(item["id"])) for item in raw.get("fills", [])]
        present = {sector_of(number(addr)) for addr in raw.get("present", [])}
        slack = number(raw.get("slack", SLACK))
    except (KeyError, ValueError, TypeError) as error:
        raise TraceError(f"bad record: {error!r}")
    taken = set()
    for request in requests:
        if request.lane not in range(LANES) or request.wave not in range(WAVES):
            raise TraceError(f"request {request} has no such lane or wave")
        if (request.lane, request.cycle) in taken:
            raise TraceError(f"two requests on lane {request.lane} at {request.cycle}")
        taken.add((request.lane, request.cycle))
    return Trace(requests, returns, reads, fills, present, slack, "fills" in raw)


def dump_trace(trace, notes=None):
    raw = {}
    if notes:
        raw.update(notes)
    raw["slack"] = trace.slack
    raw["present"] = [f"0x{sector << 5:012x}" for sector in sorted(trace.present)]
    raw["requests"] = [{"cycle": item.cycle, "lane": item.lane, "addr": f"0x{item.addr:012x}",
                        "wave": item.wave, "tag": f"0x{item.tag:04x}"} for item in trace.requests]
    raw["returns"] = [{"cycle": item.cycle, "lane": item.lane, "wave": item.wave, "tag": f"0x{item.tag:04x}",
                       "data": f"0x{item.data:064x}"} for item in trace.returns]
    raw["l2_reads"] = [{"cycle": item.cycle, "addr": f"0x{item.sector << 5:012x}", "id": f"0x{item.id:03x}"}
                       for item in trace.reads]
    raw["fills"] = [{"cycle": item.cycle, "id": f"0x{item.id:03x}"} for item in trace.fills]
    lines = ["{"]
    keys = list(raw)
    for index, key in enumerate(keys):
        comma = "," if index < len(keys) - 1 else ""
        value = raw[key]
        if isinstance(value, list) and value:
            lines.append(f"  {json.dumps(key)}: [")
            for position, item in enumerate(value):
                tail = "," if position < len(value) - 1 else ""
                lines.append(f"    {json.dumps(item)}{tail}")
            lines.append(f"  ]{comma}")
        else:
            lines.append(f"  {json.dumps(key)}: {json.dumps(value)}{comma}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def describe(request):
    return (f"lane {request.lane} wave {request.wave} tag 0x{request.tag:04x} "
            f"address 0x{request.addr:012x} taken at {request.cycle}")


def ordered(requests):
    return sorted(range(len(requests)), key=lambda index: (requests[index].cycle, requests[index].lane))


# returns

def check_returns(requests, returns):
    waiting = {(lane, wave): [] for lane in range(LANES) for wave in range(WAVES)}
    for index in ordered(requests):
        request = requests[index]
        waiting[(request.lane, request.wave)].append(index)
    returned = {}
    busy = set()
    for item in sorted(returns, key=lambda entry: (entry.cycle, entry.lane)):
        where = f"lane {item.lane} at {item.cycle}"
        if item.lane not in range(LANES) or item.wave not in range(WAVES):
            raise Violation(f"{where}: return with no such lane or wave ({item.wave})")
        if (item.lane, item.cycle) in busy:
            raise Violation(f"{where}: two returns in one cycle")
        busy.add((item.lane, item.cycle))
        queue = waiting[(item.lane, item.wave)]
        if not queue:
            raise Violation(f"{where}: wave {item.wave} returned tag 0x{item.tag:04x} with no request outstanding")
        head = requests[queue[0]]
        if head.cycle >= item.cycle:
            raise Violation(f"{where}: wave {item.wave} returned tag 0x{item.tag:04x} before its next request "
                            f"({describe(head)}) was taken")
        if item.tag != head.tag:
            later = [requests[index] for index in queue[1:] if requests[index].tag == item.tag]
            if later:
                raise Violation(f"{where}: wave {item.wave} returned tag 0x{item.tag:04x} out of wave order, "
                                f"ahead of {describe(head)}")
            raise Violation(f"{where}: wave {item.wave} returned tag 0x{item.tag:04x}, expected 0x{head.tag:04x} "
                            f"({describe(head)})")
        expected = sector_value(head.sector)
        if item.data != expected:
            words = [word for word in range(8) if (item.data >> (32 * word)) & 0xFFFFFFFF != pattern_word(head.sector, word)]
            raise Violation(f"{where}: data of {describe(head)} differs in words {words}: "
                            f"got 0x{item.data:064x}, expected 0x{expected:064x}")
        returned[queue.pop(0)] = item.cycle
    for queue in waiting.values():
        if queue:
            raise Violation(f"{describe(requests[queue[0]])} was never returned")
    return returned


# presence and L2 reads

@dataclass
class Episode:
    sector: int
    opened: int
    certain: bool
    first: float
    last: float
    before: int = 0
    either: int = 0
    evictable: bool = False
    reads: list = field(default_factory=list)

    @property
    def reads_min(self):
        return math.ceil(self.before / WAITERS) if self.certain else 0

    @property
    def reads_max(self):
        return math.ceil((self.before + self.either) / WAITERS)


# replacement is left free, so a possible allocation makes every other line of its set
# unknown unless a miss entry holds that way throughout, and a request to an unknown
# sector may hit or miss
class Presence:

    def __init__(self, trace, returned):
        self.trace = trace
        self.slack = trace.slack
        self.sectors = {sector: VALID for sector in trace.present}
        self.lines = {line_of_sector(sector): True for sector in trace.present}
        self.set_lines = {}
        for sector in trace.present:
            self.set_lines.setdefault(self.set_key(sector), set()).add(line_of_sector(sector))
        self.open = {}
        self.episodes = []
        self.reads = {}
        for read in sorted(trace.reads, key=lambda item: item.cycle):
            self.reads.setdefault(read.sector, []).append(read)
        self.fills = {}
        for fill in sorted(trace.fills, key=lambda item: item.cycle):
            self.fills.setdefault(fill.id, []).append(fill.cycle)
        self.returns = {}
        for index, cycle in returned.items():
            request = trace.requests[index]
            self.returns.setdefault(request.sector, []).append((request.cycle, cycle))
        self.order = ordered(trace.requests)
        self.by_set = {}
        for index in self.order:
            request = trace.requests[index]
            self.by_set.setdefault(self.set_key(request.sector), []).append(request)

    @staticmethod
    def set_key(sector):
        return bank_of_sector(sector), set_of_sector(sector)

    def line_state(self, line):
        return self.lines.get(line, False)

    def write_window(self, sector, opened):
        first = opened + LOOKUP_FIRST + 2
        last = math.inf
        reads = [read for read in self.reads.get(sector, []) if read.cycle > opened + LOOKUP_FIRST]
        if reads:
            first = max(first, reads[0].cycle + 1 + FILL_WRITE_FIRST)
        fill_first = math.inf
        for read in reads:
            later = [cycle for cycle in self.fills.get(read.id, []) if cycle > read.cycle]
            if later:
                fill_first = min(fill_first, later[0])
        if fill_first < math.inf:
            first = max(first, fill_first + FILL_WRITE_FIRST)
            last = min(last, fill_first + FILL_WRITE_LAST)
        for taken, returned in self.returns.get(sector, []):
            if taken >= opened:
                last = min(last, returned - 1)
        return first, last

    def protected(self, line, cycle):
        for sector in (line << 1, (line << 1) | 1):
            episode = self.open.get(sector)
            if episode and episode.certain:
                allocated = episode.opened + LOOKUP_LAST + self.slack < cycle + LOOKUP_FIRST
                held = cycle + LOOKUP_LAST + self.slack < episode.first
                if allocated and held:
                    return True
        return False

    def evict_others(self, sector, cycle):
        key = self.set_key(sector)
        line = line_of_sector(sector)
        for other in self.set_lines.get(key, set()):
            if other == line or self.protected(other, cycle):
                continue
            if self.lines.get(other) is True:
                self.lines[other] = None
            for each in (other << 1, (other << 1) | 1):
                if each in self.open:
                    self.open[each].evictable = True
                elif self.sectors.get(each, INVALID) == VALID:
                    self.sectors[each] = UNKNOWN

    def threatened(self, request):
        line = line_of_sector(request.sector)
        horizon = request.cycle + self.slack + LOOKUP_LAST - LOOKUP_FIRST
        for other in self.by_set.get(self.set_key(request.sector), []):
            if request.cycle < other.cycle <= horizon and line_of_sector(other.sector) != line:
                if self.line_state(line_of_sector(other.sector)) is not True and not self.protected(line, other.cycle):
                    return True
        return False

    def close(self, sector):
        episode = self.open.pop(sector)
        self.sectors[sector] = UNKNOWN if episode.evictable else VALID

    def run(self):
        for index in self.order:
            request = self.trace.requests[index]
            sector = request.sector
            episode = self.open.get(sector)
            if episode and request.cycle + LOOKUP_FIRST > episode.last:
                self.close(sector)
                episode = None
            if episode:
                if request.cycle + LOOKUP_LAST + self.slack < episode.first:
                    episode.before += 1
                else:
                    episode.either += 1
                continue
            state = self.sectors.get(sector, INVALID)
            if state == VALID and self.threatened(request):
                state = UNKNOWN
            if state == VALID:
                continue
            line = line_of_sector(sector)
            first, last = self.write_window(sector, request.cycle)
            episode = Episode(sector, request.cycle, state == INVALID, first, last, before=1)
            if self.line_state(line) is not True:
                self.evict_others(sector, request.cycle)
                if self.line_state(line) is None and self.sectors.get(other_sector(sector)) == VALID:
                    self.sectors[other_sector(sector)] = UNKNOWN
            self.lines[line] = True
            self.set_lines.setdefault(self.set_key(sector), set()).add(line)
            self.sectors[sector] = INVALID
            self.open[sector] = episode
            self.episodes.append(episode)
        return self.episodes


def expected_reads(trace, returned):
    return Presence(trace, returned).run()


def check_reads(trace, episodes):
    epochs = {read.id >> 9 for read in trace.reads}
    if len(epochs) > 1:
        raise Violation("L2 reads carry both epochs in one run without a reset")
    owed = {}
    fills = sorted(trace.fills, key=lambda item: item.cycle)
    events = sorted([(read.cycle, 1, read) for read in trace.reads] + [(fill.cycle, 0, fill) for fill in fills],
                    key=lambda item: (item[0], item[1]))
    for cycle, kind, item in events:
        if kind == 0:
            owed.pop(item.id, None)
            continue
        if (item.id >> 6) & 7 != bank_of_sector(item.sector):
            raise Violation(f"L2 read at {cycle} of 0x{item.sector << 5:012x} carries id 0x{item.id:03x} "
                            f"of bank {(item.id >> 6) & 7}, the address is in bank {bank_of_sector(item.sector)}")
        if trace.fills_given and item.id in owed:
            raise Violation(f"L2 read at {cycle} reuses id 0x{item.id:03x} before the fill of its read at {owed[item.id]}")
        owed[item.id] = cycle
    by_sector = {}
    for episode in episodes:
        by_sector.setdefault(episode.sector, []).append(episode)
    for read in sorted(trace.reads, key=lambda item: item.cycle):
        owners = [episode for episode in by_sector.get(read.sector, []) if episode.opened + LOOKUP_FIRST < read.cycle]
        if not owners:
            raise Violation(f"L2 read at {read.cycle} of sector 0x{read.sector << 5:012x} that no request taken "
                            f"before it can have missed")
        owners[-1].reads.append(read)
    for episode in episodes:
        count = len(episode.reads)
        if not episode.reads_min <= count <= episode.reads_max:
            state = "absent" if episode.certain else "of unknown presence"
            raise Violation(f"sector 0x{episode.sector << 5:012x}, {state} at {episode.opened}: {count} L2 reads, "
                            f"expected {episode.reads_min} to {episode.reads_max} for {episode.before} requests before "
                            f"its fill and {episode.either} around it")


def check(trace):
    returned = check_returns(trace.requests, trace.returns)
    episodes = expected_reads(trace, returned)
    check_reads(trace, episodes)
    return episodes


# a schedule that the specification allows, to produce traces

def schedule(requests, present, latency=24, slack=SLACK):
    requests = [requests[index] for index in ordered(requests)]
    valid = {sector: -math.inf for sector in present}
    ways = {}
    for sector in present:
        ways.setdefault(Presence.set_key(sector), []).append(line_of_sector(sector))
    for lines in ways.values():
        lines[:] = list(dict.fromkeys(lines))
        if len(lines) > 4:
            raise ValueError("more than four present lines in one set")
    newest = {}
    entries = []
    entry_free = {bank: [0] * MISS_ENTRIES for bank in range(BANKS)}
    bank_free = [0] * BANKS
    read_cycles = set()
    fill_cycles = set()
    ready = {}

    def touch(key, line):
        lines = ways.setdefault(key, [])
        if line in lines:
            lines.remove(line)
        lines.append(line)

    for position, request in enumerate(requests):
        sector = request.sector
        bank = bank_of_sector(sector)
        key = Presence.set_key(sector)
        line = line_of_sector(sector)
        lookup = max(request.cycle + LOOKUP_LAST, bank_free[bank])
        if lookup - request.cycle - LOOKUP_LAST > slack:
            raise ValueError(f"bank {bank} queues {describe(request)} beyond the slack")
        bank_free[bank] = lookup + 1
        if valid.get(sector, math.inf) <= lookup and line in ways.get(key, []):
            touch(key, line)
            ready[position] = lookup + 5
            continue
        entry = newest.get(sector)
        if entry and entry["write"] > lookup and len(entry["waiters"]) < WAITERS:
            entry["waiters"].append(position)
            continue
        if not (entry and entry["write"] > lookup) and line not in ways.get(key, []):
            lines = ways.setdefault(key, [])
            if len(lines) == 4:
                busy = {item["line"] for item in entries if item["free"] > lookup}
                victims = [each for each in lines if each not in busy]
                if not victims:
                    raise ValueError(f"set of {describe(request)} stalls, which the schedule does not model")
                lines.remove(victims[0])
                for each in (victims[0] << 1, (victims[0] << 1) | 1):
                    valid.pop(each, None)
            valid.pop(other_sector(sector), None)
        touch(key, line)
        slot = next(index for index in range(MISS_ENTRIES) if entry_free[bank][index] <= lookup)
        read = lookup + 1
        while read in read_cycles:
            read += 1
        read_cycles.add(read)
        fill = read + latency
        while fill in fill_cycles:
            fill += 1
        fill_cycles.add(fill)
        write = fill + 4
        entry_free[bank][slot] = write + WAITERS + 2
        entry = {"sector": sector, "line": line, "id": (bank << 6) | slot, "read": read, "fill": fill,
                 "write": write, "free": write + WAITERS + 2, "waiters": [position]}
        entries.append(entry)
        newest[sector] = entry
        valid[sector] = min(valid.get(sector, math.inf), write)

    for entry in entries:
        for rank, position in enumerate(entry["waiters"]):
            ready[position] = entry["write"] + 1 + rank + 4

    returns = []
    for lane in range(LANES):
        queues = {wave: [] for wave in range(WAVES)}
        for position, request in enumerate(requests):
            if request.lane == lane:
                queues[request.wave].append(position)
        pointer = 0
        cycle = min((ready[position] for queue in queues.values() for position in queue), default=0)
        while any(queues.values()):
            awake = [wave for wave in range(WAVES) if queues[wave] and ready[queues[wave][0]] <= cycle]
            if awake:
                wave = min(awake, key=lambda each: (each - pointer) % WAVES)
                request = requests[queues[wave].pop(0)]
                returns.append(Return(cycle + 2, lane, wave, request.tag, sector_value(request.sector)))
                pointer = (wave + 1) % WAVES
            cycle += 1
    returns.sort(key=lambda item: (item.cycle, item.lane))
    reads = sorted((Read(entry["read"], entry["sector"], entry["id"]) for entry in entries), key=lambda item: item.cycle)
    fills = sorted((Fill(entry["fill"], entry["id"]) for entry in entries), key=lambda item: item.cycle)
    return Trace(requests, returns, reads, fills, set(present), slack, True)


# built-in cases

GOLDEN_WORDS = {
    0x000000000000: [0x7B1DCDAF, 0xE9674598, 0xDFE13A6C, 0x9638CE7D, 0xF679498F, 0xF813A80A, 0xA449AFA8, 0xB2B96981],
    0xB037848D0767: [0x83FD0B47, 0x86C1C87B, 0x7A600A15, 0x7F97E750, 0xF5A2C75C, 0x0DF8ED2A, 0x98FD4D83, 0x262294E5],
    0xFFFFFFFFFFE0: [0xC200F145, 0x68680374, 0x3FDE44BF, 0xFCDD13E8, 0x638612D1, 0xAE633E09, 0x99CFC9D4, 0xBCD5CF2B],
}

HOT_TAG = 0x2C0DE1234
FRESH_TAG = 0x150000000


def address(tag, set_index, bank, sector, byte=0):
    return (tag << 14) | (set_index << 9) | (bank << 6) | (sector << 5) | byte


def requests_from(items):
    tags = [0, 0x4000]
    result = []
    for cycle, lane, addr, wave in items:
        result.append(Request(cycle, lane, addr, wave, tags[lane]))
        tags[lane] += 1
    return result


def hot_sectors():
    return {sector_of(address(HOT_TAG, set_index, bank, half))
            for set_index in range(2) for bank in range(BANKS) for half in range(2)}


def case_hits():
    items = []
    for index in range(40):
        items.append((10 + index, 0, address(HOT_TAG, index % 2, index % 8, (index // 8) % 2, index % 32), index % 16))
        items.append((10 + index, 1, address(HOT_TAG, (index + 1) % 2, (index + 4) % 8, index % 2), (3 * index) % 16))
    return requests_from(items)


def case_merge():
    absent = address(FRESH_TAG, 9, 3, 0)
    items = [(10 + index, index % 2, absent | index, index % 16) for index in range(6)]
    items.append((10, 0, address(FRESH_TAG + 1, 9, 5, 0), 7))
    items.append((11, 1, address(FRESH_TAG + 1, 9, 5, 1), 7))
    items.append((80, 0, absent, 1))
    return requests_from(items)


def case_order():
    items = [(10, 0, address(FRESH_TAG + 2, 6, 1, 0), 4)]
    for index in range(6):
        items.append((11 + index, 0, address(HOT_TAG, 0, index % 8, 1), 4 if index < 3 else 5))
    items.append((20, 1, address(FRESH_TAG + 3, 6, 2, 1), 4))
    items.append((21, 1, address(HOT_TAG, 1, 6, 0), 4))
    return requests_from(items)


def case_interleaved():
    items = []
    state = 0x2545F4914F6CDD1D
    for index in range(60):
        state ^= (state << 13) & MASK64
        state ^= state >> 7
        state ^= (state << 17) & MASK64
        lane = index % 2
        bank = (state >> 8) % 8
        if (state >> 20) % 3:
            addr = address(HOT_TAG, (state >> 24) % 2, bank, (state >> 28) % 2, (state >> 32) % 32)
        else:
            addr = address(FRESH_TAG + 16 + (state >> 36) % 3, 12, bank, (state >> 40) % 2)
        items.append((10 + index // 2 + 3 * (index // 20), lane, addr, (state >> 44) % 4))
    return requests_from(items)


def case_eviction():
    items = []
    for index in range(5):
        items.append((10 + 60 * index, 0, address(FRESH_TAG + 40 + index, 20, 4, 0), index))
    items.append((400, 0, address(FRESH_TAG + 40, 20, 4, 0), 9))
    return requests_from(items)


def expect_violation(trace, words):
    try:
        check(trace)
    except Violation as violation:
        if not all(word in str(violation) for word in words):
            raise AssertionError(f"violation without {words}: {violation}")
        return str(violation)
    raise AssertionError(f"no violation, expected one with {words}")


def copy_trace(trace, **changes):
    values = {"requests": list(trace.requests), "returns": list(trace.returns), "reads": list(trace.reads),
              "fills": list(trace.fills), "present": set(trace.present), "slack": trace.slack,
              "fills_given": trace.fills_given}
    values.update(changes)
    return Trace(**values)


def swap_in_wave(trace, lane=None):
    returns = sorted(trace.returns, key=lambda item: (item.cycle, item.lane))
    for first in range(len(returns)):
        for second in range(first + 1, len(returns)):
            one, two = returns[first], returns[second]
            if one.lane == two.lane and one.wave == two.wave and (lane is None or one.lane == lane):
                changed = list(returns)
                changed[first] = Return(one.cycle, one.lane, one.wave, two.tag, two.data)
                changed[second] = Return(two.cycle, two.lane, two.wave, one.tag, one.data)
                return changed
    raise AssertionError("no wave with two returns")


def swap_across_waves(trace):
    returns = sorted(trace.returns, key=lambda item: (item.cycle, item.lane))
    for lane in range(LANES):
        mine = [index for index, item in enumerate(returns) if item.lane == lane]
        for first, second in zip(mine, mine[1:]):
            one, two = returns[first], returns[second]
            if one.wave != two.wave:
                changed = list(returns)
                changed[first] = Return(two.cycle, one.lane, one.wave, one.tag, one.data)
                changed[second] = Return(one.cycle, two.lane, two.wave, two.tag, two.data)
                return changed
    raise AssertionError("no two waves returning back to back")


def self_test():
    results = []

    def record(name, detail):
        results.append(f"{name}: {detail}")

    # pattern against the testbench's function
    for addr, words in GOLDEN_WORDS.items():
        sector = sector_of(addr)
        got = [pattern_word(sector, word) for word in range(8)]
        assert got == words, f"pattern of 0x{addr:012x}: {got}"
        assert int.from_bytes(sector_bytes(sector), "little") == sector_value(sector)
        assert sector_bytes(sector)[0:4] == words[0].to_bytes(4, "little")
    record("pattern", f"{len(GOLDEN_WORDS)} sectors equal the testbench's words")

    # hits
    trace = schedule(case_hits(), hot_sectors())
    episodes = check(trace)
    assert not trace.reads and not episodes
    latencies = sorted({item.cycle for item in trace.returns})
    assert trace.returns and min(item.cycle - 10 for item in trace.returns) == HIT_LATENCY
    expect_violation(copy_trace(trace, reads=[Read(30, sector_of(address(HOT_TAG, 0, 0, 0)), 0)]), ["no request"])
    record("hits", f"{len(trace.requests)} requests, no L2 read, first return {latencies[0] - 10} edges after transfer")

    # misses with merging
    trace = schedule(case_merge(), hot_sectors())
    check(trace)
    absent = sector_of(address(FRESH_TAG, 9, 3, 0))
    counts = [len([read for read in trace.reads if read.sector == absent]), len(trace.reads)]
    assert counts == [2, 4], counts
    episodes = check(trace)
    assert [episode.opened for episode in episodes if episode.sector == absent] == [10]
    reads = [read for read in trace.reads if read.sector == absent]
    expect_violation(copy_trace(trace, reads=[read for read in trace.reads if read is not reads[1]]),
                     ["1 L2 reads", "expected 2 to 2"])
    extra = Read(reads[1].cycle + 1, absent, reads[1].id + 1)
    expect_violation(copy_trace(trace, reads=trace.reads + [extra]), ["3 L2 reads"])
    record("merging", f"six requests to one absent sector give {counts[0]} reads, both sectors of a line 2 more, "
                      f"a later request hits")

    # per-wave order
    trace = schedule(case_order(), hot_sectors())
    check(trace)
    lane0 = [item for item in trace.returns if item.lane == 0]
    miss_return = next(item.cycle for item in lane0 if item.tag == 0)
    assert all(item.cycle < miss_return for item in lane0 if item.wave == 5)
    assert all(item.cycle > miss_return for item in lane0 if item.wave == 4 and item.tag != 0)
    message = expect_violation(copy_trace(trace, returns=swap_in_wave(trace, 0)), ["out of wave order"])
    check(copy_trace(trace, returns=swap_across_waves(trace)))
    record("order", f"hits behind a miss wait in their wave, swapped returns caught ({message.split(':')[0]})")

    # interleaved waves, both lanes
    trace = schedule(case_interleaved(), hot_sectors())
    check(trace)
    check(copy_trace(trace, returns=swap_across_waves(trace)))
    expect_violation(copy_trace(trace, returns=swap_in_wave(trace)), ["wave order"])
    wrong = list(trace.returns)
    wrong[3] = Return(wrong[3].cycle, wrong[3].lane, wrong[3].wave, wrong[3].tag, wrong[3].data ^ (1 << 77))
    expect_violation(copy_trace(trace, returns=wrong), ["data", "words [2]"])
    expect_violation(copy_trace(trace, returns=trace.returns[:-1]), ["never returned"])
    last = trace.returns[-1]
    duplicate = trace.returns + [Return(last.cycle + 1, last.lane, last.wave, last.tag, last.data)]
    expect_violation(copy_trace(trace, returns=duplicate), ["no request outstanding"])
    record("interleaved", f"{len(trace.requests)} requests over 4 waves, {len(trace.reads)} L2 reads, "
                          f"across-wave swap accepted, in-wave swap, wrong data, lost and duplicate returns caught")

    # eviction left free
    trace = schedule(case_eviction(), set())
    episodes = check(trace)
    last = episodes[-1]
    assert not last.certain and (last.reads_min, last.reads_max) == (0, 1)
    hit = copy_trace(trace, reads=trace.reads[:5], fills=trace.fills[:5])
    check(hit)
    record("replacement", f"five lines in one set: the first line's later request may hit or miss "
                          f"(trace with {len(trace.reads)} and with 5 reads both pass)")
    return results


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="tex_l1.py")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--self-test", action="store_true")
    group.add_argument("--check", metavar="FILE")
    group.add_argument("--schedule", metavar="FILE")
    group.add_argument("--pattern", metavar="ADDR")
    parser.add_argument("--latency", type=int, default=24)
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args(argv)

    if options.pattern:
        addr = int(options.pattern, 0)
        sector = sector_of(addr)
        print(f"address 0x{addr:012x} sector 0x{sector:011x} bank {bank_of_sector(sector)} "
              f"set {set_of_sector(sector)}")
        for word in range(8):
            print(f"word {word} 0x{pattern_word(sector, word):08x}")
        print(f"data 0x{sector_value(sector):064x}")
        return 0

    if options.self_test:
        try:
            results = self_test()
        except (AssertionError, Violation, ValueError) as error:
            print(f"self-test FAIL: {error}")
            return 1
        for line in results:
            print(line)
        print("self-test PASS")
        return 0

    path = options.check or options.schedule
    try:
        with open(path) as handle:
            trace = load_trace(handle.read())
    except (OSError, TraceError) as error:
        print(f"{path}: {error}")
        return 2

    if options.schedule:
        try:
            result = schedule(trace.requests, trace.present, options.latency, trace.slack)
        except ValueError as error:
            print(f"{path}: {error}")
            return 2
        notes = {"generated": f"python3 model/tex_l1.py --schedule {path} --latency {options.latency}"}
        sys.stdout.write(dump_trace(result, notes))
        return 0

    try:
        episodes = check(trace)
    except Violation as violation:
        print(f"{path}: FAIL {violation}")
        return 1
    if options.verbose:
        for episode in episodes:
            state = "absent" if episode.certain else "unknown"
            print(f"sector 0x{episode.sector << 5:012x} {state} at {episode.opened}: "
                  f"{len(episode.reads)} L2 reads, expected {episode.reads_min} to {episode.reads_max}")
    fills = "with fill times" if trace.fills_given else "without fill times, so wider windows"
    unknown = len([episode for episode in episodes if not episode.certain])
    print(f"{path}: PASS {len(trace.requests)} requests returned once in wave order with pattern data, "
          f"{len(trace.reads)} L2 reads in {len(episodes)} miss episodes ({fills}, slack {trace.slack}), "
          f"{unknown} of them on sectors whose presence pseudo-LRU replacement leaves unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
