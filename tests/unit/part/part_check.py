import argparse
import bisect
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.descriptors import ACK, FIN, PSH, RST, SYN, Segment  # noqa: E402
from model.engine import RECEIVE_EVENTS, Partition, Phase  # noqa: E402
from model.halfsiphash import initial_sequence  # noqa: E402

MASK32 = 0xFFFFFFFF
LATENCY = 20

# SETUP VALUES
KEYS = (0x0F1E2D3C4B5A6978, 0x1122334455667788, 0x99AABBCCDDEEFF00)
LOCAL = 0x0A0B0C80  # partition 2 of the engine, so local[7:6] = 2
LPORT_BASE = 0x8400
REMOTE = 0xC0A80101
RPORT = 80
COUNTER = 0x00000123

# Address values written while sends are held, every field unlike the first
NEW_LOCAL = 0x5D63F280
NEW_LPORT_BASE = 0x2C00
NEW_REMOTE = 0x0AFE2233
NEW_RPORT = 443

SPECIFIED_DEPTH = 4      # the partition's QUEUE_DEPTH when the build leaves it alone
LANE_ENTRIES = 8         # queue entries beside the depth for sends in the lane
REPORT_ENTRIES = 1       # entry the scanner keeps free for its next timeout report


def held_sends(depth):
    """Hashed sends that can wait while received traffic holds every slot."""
    return depth + LANE_ENTRIES - REPORT_ENTRIES

# ADDRESSES
ADDRESS_KEY = 0x000
ADDRESS_LOCAL = 0x001
ADDRESS_REMOTE = 0x002
ADDRESS_TICK = 0x003
ADDRESS_COUNTER = 0x004
ADDRESS_WHEEL = 0x100
ADDRESS_BITMAP = 0x400

FLAG_CHOICES = (ACK, ACK | SYN, ACK | FIN, ACK | RST, ACK | PSH, 0, SYN, ACK | SYN | FIN, ACK | FIN | RST)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# INPUT DESCRIPTORS
def segment_input(connection, request, segment):
    return (connection << 238 | request << 222 | segment.seq << 190 | segment.ack << 158
            | segment.tsval << 126 | segment.tsecr << 94 | segment.length << 78 | segment.flags << 72)


def config_input(write, address, data, tag):
    return 1 << 254 | write << 253 | tag << 240 | address << 224 | data


def word_address(row, bank):
    return ADDRESS_BITMAP + (row << 2 | bank)


class Reset:
    def __init__(self, cycles, offer, kind=2):
        self.cycles = cycles
        self.offer = offer
        self.kind = kind         # 2 now, 3 armed for the next announcement, 4 the end of an armed reset's lines


class Scenario:
    """Builds the slot sequence and the expected output of every received descriptor."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = Partition(2)
        self.slots = []          # input descriptor, None for an idle slot, or a Reset
        self.expected = []       # per received descriptor: (mask, value, description)
        self.scan_starts = set() # indices into expected of tick-period writes that start the scanner
        self.tag = 0

    def idle(self, count=1):
        self.slots.extend([None] * count)

    def reset(self, cycles, offer=0):
        """rst_n low for cycles, with offer given on seg_in in each of them; the next slot comes in the first
        cycle after the reset ends."""
        self.slots.append(Reset(cycles, offer))
        self.model.reset()

    def arm_reset(self, cycles, offer=0):
        """The same reset, in the slot after the partition's next announcement. The slots until resume() play
        until then, and the rest of them are skipped."""
        self.slots.append(Reset(cycles, offer, kind=3))

    def resume(self):
        self.slots.append(Reset(0, 0, kind=4))
        self.model.reset()

    def configure(self, write, address, data=0, open_bits=0):
        """Returns the index of the answer in expected. Answer bits set in open_bits are not compared."""
        self.tag = (self.tag + 1) & 0xFF
        status, value = self.model.configure(write, address, data)
        answer = data if write else value
        word = config_input(write, address, data, self.tag)
        expected = (2 << 252 | self.tag << 240 | address << 224 | write << 223 | status << 192 | answer)
        if write and address == ADDRESS_TICK and data != 0:
            self.scan_starts.add(len(self.expected))
        self.slots.append(word)
        self.expected.append((((1 << 256) - 1) & ~open_bits, expected, f"configuration {write} {address:#x}"))
        return len(self.expected) - 1

    def address_registers(self):
        return (self.model.local_address, self.model.lport_base, self.model.remote_address, self.model.remote_port)

    def segment(self, connection, request, segment):
        phase = self.model.phase(connection)
        event, reply = self.model.receive(connection, request, segment)
        self.slots.append(segment_input(connection, request, segment))
        top = 1 << 252 | RECEIVE_EVENTS[event] << 248
        if reply is None:
            # A silent outcome may carry the holding queue's head, so only the
            # answer and event bits are fixed.
            mask = 0x3 << 252 | 0xF << 248
            value = top
        else:
            mask = (1 << 256) - (1 << 74)
            value = (1 << 255 | top | connection << 224 | reply.seq << 192 | reply.ack << 160
                     | segment.tsecr << 128 | segment.tsval << 96 | reply.length << 80 | reply.flags << 74)
        self.expected.append((mask, value, f"segment {connection:#06x} phase {phase.name} {event}"))

    # SEGMENT CHOICE
    def counter_for(self, current):
        count = self.random.getrandbits(31)
        select = self.model.select if current else self.model.select ^ 1
        return select << 31 | count

    def random_segment(self, connection, request):
        phase = self.model.phase(connection)
        tsecr = self.counter_for(self.random.random() < 0.8)
        isn = self.model.isn(connection, tsecr)
        offsets = {Phase.CLOSED: 2 + request, Phase.SYN_SENT: 1, Phase.OPEN: 1 + request,
                   Phase.FIN_SENT: 2 + request}
        if self.random.random() < 0.75:
            ack = (isn + offsets[phase]) & MASK32
        else:
            ack = (isn + self.random.choice((0, 1, 2, 1 + request, 2 + request, 3 + request))) & MASK32
        length = self.random.choice((0, 0, 1, 100, 0xFFFF))
        flags = self.random.choice(FLAG_CHOICES)
        seq = self.random.getrandbits(32)
        return Segment(seq=seq, ack=ack, tsval=self.random.getrandbits(32), tsecr=tsecr,
                       length=length, flags=flags)

    def set_phases(self, row, bank, phases=None):
        if phases is None:
            phases = [self.random.randrange(4) for _ in range(64)]
        word = sum(phase << 2 * position for position, phase in enumerate(phases))
        self.configure(1, word_address(row, bank), word)

    def setup(self):
        self.configure(1, ADDRESS_KEY, KEYS[0])
        self.configure(1, ADDRESS_KEY, KEYS[1])
        self.configure(1, ADDRESS_LOCAL, LPORT_BASE << 32 | LOCAL)
        self.configure(1, ADDRESS_REMOTE, RPORT << 32 | REMOTE)
        self.configure(1, ADDRESS_COUNTER, COUNTER)


def basic_scenario(seed):
    """Registers, bitmap and wheel access, and segments against every phase with key changes."""
    scenario = Scenario(seed)
    scenario.setup()
    for address in (ADDRESS_KEY, ADDRESS_LOCAL, ADDRESS_REMOTE, ADDRESS_TICK, ADDRESS_COUNTER,
                    0x005, 0x0FF, 0x200, 0x3FF, 0x800, 0xFFFF):
        scenario.configure(0, address)
    scenario.configure(1, 0x005, 0x1234)
    scenario.configure(1, ADDRESS_WHEEL + 7, 0x0123456789ABCDEF)
    scenario.configure(0, ADDRESS_WHEEL + 7)
    scenario.configure(0, ADDRESS_WHEEL + 8)
    for row, bank in ((0, 0), (7, 2), (255, 3)):
        scenario.configure(0, word_address(row, bank))

    # Phases for a few words in every bank
    rows = [5, 6, 130, 255]
    words = [(row, bank) for row in rows for bank in range(4)]
    for row, bank in words:
        scenario.set_phases(row, bank)
    connections = [row << 8 | bank << 6 | position for row, bank in words for position in range(64)]
    requests = {connection: scenario.random.choice((0, 1, 300, 0xFFFF)) for connection in connections}

    for step in range(3000):
        choice = scenario.random.random()
        connection = scenario.random.choice(connections)
        if choice < 0.04:
            scenario.idle(scenario.random.randrange(1, 4))
        elif choice < 0.05:
            scenario.configure(1, ADDRESS_KEY, KEYS[step % 3])
        elif choice < 0.07:
            row, bank = scenario.random.choice(words)
            scenario.configure(0, word_address(row, bank))
        elif choice < 0.08:
            row, bank = scenario.random.choice(words)
            scenario.set_phases(row, bank)
        elif choice < 0.20:
            # The same connection in consecutive slots
            for _ in range(scenario.random.randrange(2, 5)):
                scenario.segment(connection, requests[connection],
                                 scenario.random_segment(connection, requests[connection]))
        else:
            scenario.segment(connection, requests[connection],
                             scenario.random_segment(connection, requests[connection]))

    for row, bank in words:
        scenario.configure(0, word_address(row, bank))
    scenario.configure(0, ADDRESS_COUNTER)
    return scenario, None


def scan_scenario(seed, idle_share=0.5):
    """Timer wheel visits with tokens and silent slots, while other groups receive segments."""
    scenario = Scenario(seed)
    scenario.setup()
    due_groups = (3, 40, 63)
    before = {}
    for group in due_groups:
        for word in range(16):
            row, bank = group << 2 | word >> 2, word & 3
            scenario.set_phases(row, bank)
            before[(row, bank)] = scenario.model.bitmap[row << 2 | bank]
    scenario.configure(1, ADDRESS_WHEEL + 0, 1 << 3 | 1 << 40)
    scenario.configure(1, ADDRESS_WHEEL + 1, 1 << 63)

    # Groups that receive segments while the scanner runs
    words = [(row, bank) for row in (20, 21, 200) for bank in range(4)]
    for row, bank in words:
        scenario.set_phases(row, bank)
    connections = [row << 8 | bank << 6 | position for row, bank in words for position in range(64)]
    counter_start = scenario.model.counter
    registers = scenario.address_registers()
    scenario.configure(1, ADDRESS_TICK, 300)

    for _ in range(6000):
        if scenario.random.random() < idle_share:
            scenario.idle()
        else:
            connection = scenario.random.choice(connections)
            scenario.segment(connection, 7, scenario.random_segment(connection, 7))
    scenario.idle(3000)
    scenario.configure(1, ADDRESS_TICK, 0)
    scenario.idle(400)

    expected_sends = {}
    timeouts = 0
    reports = 0
    for (row, bank), word in before.items():
        after = 0
        word_timeouts = 0
        for position in range(64):
            phase = (word >> 2 * position) & 3
            connection = row << 8 | bank << 6 | position
            if phase in (Phase.CLOSED, Phase.SYN_SENT):
                expected_sends[connection] = phase
                after |= Phase.SYN_SENT << 2 * position
            else:
                word_timeouts += 1
        timeouts += word_timeouts
        reports += word_timeouts > 0
        scenario.model.bitmap[row << 2 | bank] = after
        scenario.configure(0, word_address(row, bank))
    return scenario, {"sends": expected_sends, "timeouts": timeouts, "reports": reports,
                      "counter_start": counter_start, "registers": registers}


def busy_scenario(seed):
    """Timer wheel visits between segments in every slot, so that each visit must find a bank that
    no segment reads or writes in its two cycles."""
    return scan_scenario(seed, idle_share=0.0)


def sparse_scenario(seed):
    """One send and one timeout report per word, while silent segments and tokens alternate."""
    scenario = Scenario(seed)
    scenario.setup()
    group = 5
    expected_sends = {}
    for word in range(16):
        row, bank = group << 2 | word >> 2, word & 3
        position = (7 * word + 3) % 64
        phases = [Phase.OPEN] * 64
        phases[position] = Phase.CLOSED
        scenario.set_phases(row, bank, phases)
        connection = row << 8 | bank << 6 | position
        expected_sends[connection] = Phase.CLOSED
        scenario.model.bitmap[row << 2 | bank] = Phase.SYN_SENT << 2 * position

    # Connections outside the due group that answer nothing
    words = [(row, bank) for row in (40, 41) for bank in range(4)]
    for row, bank in words:
        scenario.set_phases(row, bank, [Phase.CLOSED] * 64)
    connections = [row << 8 | bank << 6 | position for row, bank in words for position in range(64)]

    scenario.configure(1, ADDRESS_WHEEL + 0, 1 << group)
    counter_start = scenario.model.counter
    registers = scenario.address_registers()
    scenario.configure(1, ADDRESS_TICK, 100)
    for _ in range(1500):
        connection = scenario.random.choice(connections)
        tsecr = scenario.counter_for(True)
        segment = Segment(seq=scenario.random.getrandbits(32), ack=scenario.random.getrandbits(32),
                          tsval=scenario.random.getrandbits(32), tsecr=tsecr, length=0, flags=ACK)
        scenario.segment(connection, 0, segment)
        scenario.idle(scenario.random.randrange(1, 3))
    scenario.idle(400)
    scenario.configure(1, ADDRESS_TICK, 0)
    scenario.idle(100)
    return scenario, {"sends": expected_sends, "timeouts": 16 * 63, "reports": 16,
                      "counter_start": counter_start, "registers": registers}


def rate_scenario(seed):
    """One partition alone with every slot free: sends must leave at one a slot."""
    scenario = Scenario(seed)
    scenario.setup()
    due_groups = (9, 10)
    expected_sends = {}
    for group in due_groups:
        for word in range(16):
            row, bank = group << 2 | word >> 2, word & 3
            scenario.set_phases(row, bank, [Phase.CLOSED] * 64)
            for position in range(64):
                expected_sends[row << 8 | bank << 6 | position] = Phase.CLOSED
            scenario.model.bitmap[row << 2 | bank] = int("01" * 64, 2)
    scenario.configure(1, ADDRESS_WHEEL + 0, 1 << 9 | 1 << 10)
    counter_start = scenario.model.counter
    registers = scenario.address_registers()
    scenario.configure(1, ADDRESS_TICK, 50)
    scenario.idle(4400)
    scenario.configure(1, ADDRESS_TICK, 0)
    scenario.idle(20)
    for group in due_groups:
        for word in range(16):
            scenario.configure(0, word_address(group << 2 | word >> 2, word & 3))
    return scenario, {"sends": expected_sends, "timeouts": 0, "reports": 0,
                      "counter_start": counter_start, "registers": registers, "rate": 0.98}


def address_scenario(seed):
    """Address writes while the holding queue holds every send it takes. Counter reads take every slot, so no
    token and no silent slot carries a send. The reads just before and after the writes give the counter that
    divides the sends hashed with the earlier values from those hashed with the new ones."""
    scenario = Scenario(seed)
    scenario.setup()
    group = 12
    expected_sends = {}
    for word in range(16):
        row, bank = group << 2 | word >> 2, word & 3
        scenario.set_phases(row, bank, [Phase.CLOSED] * 64)
        for position in range(64):
            expected_sends[row << 8 | bank << 6 | position] = Phase.CLOSED
        scenario.model.bitmap[row << 2 | bank] = int("01" * 64, 2)
    scenario.configure(1, ADDRESS_WHEEL + 0, 1 << group)
    counter_start = scenario.model.counter
    registers = scenario.address_registers()
    scenario.configure(1, ADDRESS_TICK, 40)

    # Queue filled behind counter reads
    fill_reads = [scenario.configure(0, ADDRESS_COUNTER, open_bits=MASK32) for _ in range(100)]
    local_write = scenario.configure(1, ADDRESS_LOCAL, NEW_LPORT_BASE << 32 | NEW_LOCAL)
    scenario.configure(1, ADDRESS_REMOTE, NEW_RPORT << 32 | NEW_REMOTE)
    after_read = scenario.configure(0, ADDRESS_COUNTER, open_bits=MASK32)
    for _ in range(20):
        scenario.configure(0, ADDRESS_COUNTER, open_bits=MASK32)
    new_registers = scenario.address_registers()

    # Tokens drain the queue and the scan goes on with the new values
    scenario.idle(1300)
    scenario.configure(1, ADDRESS_TICK, 0)
    scenario.idle(20)
    for word in range(16):
        scenario.configure(0, word_address(group << 2 | word >> 2, word & 3))
    return scenario, {"sends": expected_sends, "timeouts": 0, "reports": 0,
                      "counter_start": counter_start, "registers": registers,
                      "held": {"fill_reads": fill_reads, "write": local_write, "after_read": after_read,
                               "registers": new_registers}}


# RESETS
# The sweep after a reset takes 256 cycles, and the hub gives nothing until it ends.
SWEEP_SLOTS = 140
RESET_ROWS = (3, 77, 200, 255)
RESET_SLOTS = (0, 9, 200)


def mark_state(scenario):
    """Registers, bitmap words and wheel slots that a reset must clear."""
    scenario.setup()
    for row in RESET_ROWS:
        for bank in range(4):
            scenario.set_phases(row, bank)
    for slot in RESET_SLOTS[1:]:
        scenario.configure(1, ADDRESS_WHEEL + slot, scenario.random.getrandbits(64))
    scenario.configure(1, ADDRESS_TICK, 0xFFFFFF)


def read_state(scenario):
    for address in (ADDRESS_KEY, ADDRESS_LOCAL, ADDRESS_REMOTE, ADDRESS_TICK, ADDRESS_COUNTER):
        scenario.configure(0, address)
    for row in RESET_ROWS:
        for bank in range(4):
            scenario.configure(0, word_address(row, bank))
    for slot in RESET_SLOTS:
        scenario.configure(0, ADDRESS_WHEEL + slot)


def late_fin(scenario, connection):
    """A FIN that passes its check in CLOSED, so that its reply shows the key and the registers."""
    tsecr = scenario.counter_for(True)
    ack = (scenario.model.isn(connection, tsecr) + 2 + 5) & MASK32
    scenario.segment(connection, 5, Segment(seq=scenario.random.getrandbits(32), ack=ack,
                                            tsval=scenario.random.getrandbits(32), tsecr=tsecr, length=3,
                                            flags=ACK | FIN))


def traffic(scenario, slots, connections):
    for _ in range(slots):
        connection = scenario.random.choice(connections)
        scenario.segment(connection, 7, scenario.random_segment(connection, 7))


def after_reset(scenario):
    scenario.idle(SWEEP_SLOTS)
    read_state(scenario)
    late_fin(scenario, RESET_ROWS[1] << 8 | 2 << 6 | 17)


def reset_scenario(seed):
    """Resets of the partition's rst_n alone: from idle, in mid-traffic with sends queued, and one-cycle pulses,
    with a descriptor offered in every cycle of a reset. After each, every register and the words and slots
    written before it must read as after reset, and the traffic and scan that follow must match the model."""
    scenario = Scenario(seed)
    connections = [row << 8 | bank << 6 | position for row in RESET_ROWS for bank in range(4)
                   for position in range(64)]
    offer = segment_input(connections[5], 7, scenario.random_segment(connections[5], 7))

    # Reset from idle
    mark_state(scenario)
    read_state(scenario)
    scenario.idle(20)
    scenario.reset(8)
    after_reset(scenario)

    # Reset in mid-traffic, with the scanner's sends held in the queue by a segment in every slot, in the
    # slot after an announcement, so that the announcements of a visit are still being sent
    def busy_scan():
        mark_state(scenario)
        for word in range(16):
            scenario.set_phases(due_group << 2 | word >> 2, word & 3, [Phase.CLOSED] * 64)
        scenario.configure(1, ADDRESS_WHEEL + 0, 1 << due_group)
        scenario.configure(1, ADDRESS_TICK, 0)
        scenario.configure(1, ADDRESS_TICK, 40)
        traffic(scenario, 300, connections)

    due_group = 5
    busy_scan()
    scenario.arm_reset(3, offer)
    traffic(scenario, 400, connections)
    scenario.resume()
    after_reset(scenario)
    for word in range(16):
        scenario.configure(0, word_address(due_group << 2 | word >> 2, word & 3))

    # One-cycle pulses, in mid-traffic after an announcement and again during the sweep
    busy_scan()
    scenario.arm_reset(1, offer)
    traffic(scenario, 400, connections)
    scenario.resume()
    scenario.idle(20)
    scenario.reset(1)
    after_reset(scenario)
    for word in range(16):
        scenario.configure(0, word_address(due_group << 2 | word >> 2, word & 3))

    # Traffic and a scan after the resets
    scenario.setup()
    group = 9
    expected_sends = {}
    for word in range(16):
        row, bank = group << 2 | word >> 2, word & 3
        position = (5 * word + 1) % 64
        phases = [Phase.OPEN] * 64
        phases[position] = Phase.CLOSED
        scenario.set_phases(row, bank, phases)
        expected_sends[row << 8 | bank << 6 | position] = Phase.CLOSED
        scenario.model.bitmap[row << 2 | bank] = Phase.SYN_SENT << 2 * position
    for row in RESET_ROWS:
        for bank in range(4):
            scenario.set_phases(row, bank)
    scenario.configure(1, ADDRESS_WHEEL + 0, 1 << group)
    counter_start = scenario.model.counter
    registers = scenario.address_registers()
    scenario.configure(1, ADDRESS_TICK, 100)
    for _ in range(600):
        traffic(scenario, 1, connections)
        scenario.idle(scenario.random.randrange(0, 3))
    scenario.idle(400)
    scenario.configure(1, ADDRESS_TICK, 0)
    scenario.idle(100)
    for word in range(16):
        scenario.configure(0, word_address(group << 2 | word >> 2, word & 3))
    return scenario, {"sends": expected_sends, "timeouts": 16 * 63, "reports": 16,
                      "counter_start": counter_start, "registers": registers}


def reset_first_cycle_scenario(seed):
    """A descriptor, then a configuration access, offered in the first cycle after a reset of the partition
    ends. Each must be refused or served correctly, and the registers, words and slots read after the sweep
    must be as after reset."""
    scenario = Scenario(seed)
    connections = [row << 8 | bank << 6 | position for row in RESET_ROWS for bank in range(4)
                   for position in range(64)]
    mark_state(scenario)
    traffic(scenario, 40, connections)
    scenario.reset(4)
    late_fin(scenario, connections[70])
    after_reset(scenario)

    mark_state(scenario)
    traffic(scenario, 40, connections)
    scenario.reset(4)
    scenario.configure(0, ADDRESS_COUNTER)
    after_reset(scenario)

    mark_state(scenario)
    traffic(scenario, 40, connections)
    scenario.reset(1)
    scenario.configure(0, word_address(RESET_ROWS[2], 1))
    after_reset(scenario)
    return scenario, None


# CHECK
def send_tuple(registers, connection):
    """The tuple a partition rebuilds from its address registers for a connection."""
    local_address, lport_base, remote_address, remote_port = registers
    local = (local_address & ~0x3F & MASK32) | (connection >> 10)
    lport = (lport_base & 0xFC00) | (connection & 0x3FF)
    return local, remote_address, lport, remote_port


def check(scenario, scan, log_path, depth=SPECIFIED_DEPTH):
    """Pairs every output with the input LATENCY cycles before it. A reset starts a new epoch: the first two
    cycles of a reset may still show what was in flight, and after them no output may belong to an input
    from before the reset. An input offered in the first cycle after a reset may be refused, and then has no
    output. The scan counts apply to the last epoch."""
    errors = []
    inputs = []
    stream = []              # descriptors received or skipped, in stimulus order
    outputs = []
    requests = []
    resets = []
    releases = set()
    refused = 0
    for line in Path(log_path).read_text().split("\n"):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "IN":
            inputs.append(("in", int(parts[1]), int(parts[2], 16)))
            stream.append(("in", int(parts[1])))
        elif parts[0] == "SKIP":
            stream.append(("skip", int(parts[1])))
        elif parts[0] == "TOKEN":
            inputs.append(("token", int(parts[1]), None))
        elif parts[0] == "OUT":
            if not all(character in "0123456789abcdef" for character in parts[2]):
                errors.append(f"unknown bits in output {parts[2]} in cycle {parts[1]}")
                outputs.append((int(parts[1]), 0))
                continue
            outputs.append((int(parts[1]), int(parts[2], 16)))
        elif parts[0] == "REQ":
            requests.append(int(parts[1]))
        elif parts[0] == "RESET":
            resets.append(int(parts[1]))
        elif parts[0] == "RELEASE":
            releases.add(int(parts[1]))
        elif parts[0] == "REFUSED":
            refused += 1

    def epoch_of(cycle):
        return bisect.bisect_right(resets, cycle)

    def in_flight_window(cycle):
        return any(start <= cycle <= start + 1 for start in resets)

    if len(stream) != len(scenario.expected):
        errors.append(f"{len(stream)} descriptors received or skipped, {len(scenario.expected)} expected")
    expectation = {cycle: expected for (kind, cycle), expected in zip(stream, scenario.expected) if kind == "in"}
    scan_start = {}
    for index, (kind, cycle) in enumerate(stream):
        if kind == "in" and index in scenario.scan_starts:
            scan_start.setdefault(epoch_of(cycle), cycle)
    by_cycle = {cycle: kind for kind, cycle, _ in inputs}
    last_epoch = len(resets)
    input_cycle = {index: cycle for index, (kind, cycle) in enumerate(stream) if kind == "in"}
    output_at = dict(outputs)

    def counter_answer(index):
        out = output_at.get(input_cycle.get(index, -1) + LATENCY)
        return None if out is None else field(out, 31, 0)

    answered = set()
    sends = []
    send_cycles = []
    reports = []
    nothing = 0
    leftovers = 0
    supplied_before = {}
    for out_cycle, out in outputs:
        if in_flight_window(out_cycle):
            leftovers += 1
            continue
        cycle = out_cycle - LATENCY
        epoch = epoch_of(out_cycle)
        if cycle not in by_cycle or epoch_of(cycle) != epoch:
            errors.append(f"output in cycle {out_cycle} has no input {LATENCY} cycles before it since the last reset")
            continue
        answered.add(cycle)
        kind = by_cycle[cycle]
        if kind == "in":
            mask, value, description = expectation[cycle]
            if out & mask != value & mask:
                errors.append(f"cycle {cycle} {description}: {out:064x} expected {value:064x} mask {mask:064x}")
            if field(mask, 255, 255) == 0 and field(out, 255, 255) and not field(out, 254, 254):
                errors.append(f"cycle {cycle} {description}: a silent outcome has a reply")
        elif field(out, 255, 252) == 0:
            nothing += 1
            continue
        if field(out, 254, 254):
            supplied_before[epoch] = supplied_before.get(epoch, 0) + 1
            if epoch > 0 and cycle < scan_start.get(epoch, out_cycle + 1):
                errors.append(f"output in cycle {out_cycle} supplies an item after a reset and before any scan")
            if epoch == last_epoch:
                if field(out, 255, 255):
                    sends.append(out)
                    send_cycles.append(out_cycle)
                else:
                    reports.append(field(out, 246, 240))
        if kind == "token" and field(out, 252, 252):
            errors.append(f"token output in cycle {out_cycle} counts a receive event")

    # Inputs without an output: cut by a reset, refused in the first cycle after one, or lost
    first_accesses = []
    for kind, cycle, _ in inputs:
        if cycle in releases and resets and cycle > resets[0]:
            first_accesses.append((cycle, "served" if cycle in answered else "refused"))
        if cycle in answered or any(cycle < start <= cycle + LATENCY for start in resets):
            continue
        if cycle not in releases:
            errors.append(f"no output for the input in cycle {cycle}")

    # Announcements
    counted = [cycle for cycle in requests if not in_flight_window(cycle)]
    for epoch in range(1, last_epoch + 1):
        early = [cycle for cycle in counted if epoch_of(cycle) == epoch and cycle < scan_start.get(epoch, 1 << 62)]
        if early:
            errors.append(f"announcement in cycle {early[0]} after a reset and before any scan")
    for epoch in range(last_epoch):
        announced = sum(1 for cycle in counted if epoch_of(cycle) == epoch)
        if announced or supplied_before.get(epoch):
            print(f"before reset {epoch + 1}: {announced} announcements, {supplied_before.get(epoch, 0)} served")
    requests = [cycle for cycle in counted if epoch_of(cycle) == last_epoch]

    if resets:
        print(f"{len(resets)} resets, {refused} descriptors offered during them, {leftovers} outputs in their first "
              f"two cycles")
    for cycle, verdict in first_accesses:
        print(f"input in cycle {cycle}, the first after a reset: {verdict}")
    if nothing:
        print(f"{nothing} tokens found nothing to serve")
    if scan is None:
        if sends or reports or requests:
            errors.append(f"{len(sends)} sends, {len(reports)} reports and {len(requests)} announcements without a scan")
    else:
        if len(requests) != len(scan["sends"]) + scan["reports"]:
            errors.append(f"{len(requests)} announcements for {len(scan['sends'])} sends and {scan['reports']} reports")
        if len(reports) != scan["reports"] or sum(reports) != scan["timeouts"]:
            errors.append(f"reports {len(reports)} with {sum(reports)} timeouts, expected "
                          f"{scan['reports']} with {scan['timeouts']}")
        start = scan["counter_start"]

        # Address values by the counter of the first send hashed with them
        # The reads that answered set the boundary even when the count is wrong, and a send between two reads
        # that differ may carry either set of values. One fault then gives one error.
        boundary = None
        if "held" in scan:
            held = scan["held"]
            filled = counter_answer(held["fill_reads"][-1])
            after = counter_answer(held["after_read"])
            if filled is None or after is None:
                errors.append("no answer to the counter reads around the address writes")
            elif filled != after:
                errors.append(f"counter {filled:#x} before the address writes and {after:#x} after them, so sends "
                              f"started while they were held")
            elif filled - start != held_sends(depth):
                errors.append(f"{filled - start} sends hashed while every slot was taken, expected "
                              f"{held_sends(depth)} for depth {depth}")
            reads = [value for value in (filled, after) if value is not None]
            boundary = (min(reads), max(reads)) if reads else (start, 1 << 32)

            # Sends hashed before the writes leave after them
            write_cycle = input_cycle.get(held["write"], 1 << 62)
            earlier = [(cycle, out) for cycle, out in zip(send_cycles, sends) if field(out, 159, 128) < boundary[0]]
            before_write = sum(1 for cycle, _ in earlier if cycle - LATENCY <= write_cycle)
            print(f"{len(earlier)} sends hashed before the address writes, {len(earlier) - before_write} of them "
                  f"left after the writes")
            if before_write or len(earlier) != boundary[0] - start:
                errors.append(f"{len(earlier) - before_write} of {len(earlier)} sends hashed before the address writes "
                              f"left after them, expected all {boundary[0] - start}")

        def register_choices(counter):
            if boundary is None or counter < boundary[0]:
                return [scan["registers"]]
            if counter >= boundary[1]:
                return [scan["held"]["registers"]]
            return [scan["registers"], scan["held"]["registers"]]

        seen = set()
        counters = []
        for out in sends:
            connection = field(out, 239, 224)
            tsval = field(out, 159, 128)
            counters.append(tsval)
            choices = [send_tuple(registers, connection) for registers in register_choices(tsval)]
            local, remote, lport, rport = choices[0]
            carried = (field(out, 73, 48) << 6 | connection >> 10, field(out, 127, 96),
                       field(out, 47, 42) << 10 | (connection & 0x3FF), field(out, 41, 26))
            isn = initial_sequence(scenario.model.key_for(tsval), *carried, tsval)
            if carried not in choices:
                errors.append(f"connection {connection:#06x} counter {tsval:#x} tuple "
                              f"{carried[0]:#010x} {carried[1]:#010x} {carried[2]:#06x} {carried[3]:#06x}, expected "
                              f"{local:#010x} {remote:#010x} {lport:#06x} {rport:#06x}")
            if connection in seen:
                errors.append(f"connection {connection:#06x} sent twice")
            seen.add(connection)
            phase = scan["sends"].get(connection)
            if phase is None:
                errors.append(f"connection {connection:#06x} sent but not due")
                continue
            if field(out, 247, 247) != (phase == Phase.SYN_SENT):
                errors.append(f"connection {connection:#06x} send kind {field(out, 247, 247)} in phase {phase}")
            if field(out, 223, 192) != isn:
                errors.append(f"connection {connection:#06x} seq {field(out, 223, 192):#010x} expected ISN {isn:#010x}")
            if field(out, 191, 160) or field(out, 95, 80) or field(out, 79, 74) != SYN or field(out, 25, 0):
                errors.append(f"connection {connection:#06x} send fields {out:064x}")
        missing = set(scan["sends"]) - seen
        if missing:
            errors.append(f"{len(missing)} due connections not sent, first {min(missing):#06x}")
        if sorted(counters) != [start + offset for offset in range(len(counters))]:
            errors.append("send counters are not consecutive from the counter written")
        if "rate" in scan and send_cycles:
            slots = (send_cycles[-1] - send_cycles[0]) // 2 + 1
            print(f"sends {len(send_cycles)} in {slots} slots, {len(send_cycles) / slots:.3f} a slot")
            if len(send_cycles) / slots < scan["rate"]:
                errors.append(f"{len(send_cycles)} sends in {slots} slots")
    return errors


SCENARIOS = {"basic": basic_scenario, "scan": scan_scenario, "busy": busy_scenario, "sparse": sparse_scenario,
             "rate": rate_scenario, "address": address_scenario, "reset": reset_scenario,
             "reset_first_cycle": reset_first_cycle_scenario}


def build(work, depth):
    """Verilates the testbench with the partition's sources and the simulation models. The depth, when given,
    is set through the macro CEE_QUEUE_DEPTH, and is otherwise the partition's default."""
    sources = sorted((ROOT / "rtl" / "part").glob("*.sv")) + [
        ROOT / "rtl" / "lib" / name for name in ("cee_clock_gate.sv", "cee_sram_bitmap.sv", "cee_sram_counter.sv")
    ] + [ROOT / "tb" / "models" / name for name in ("ICGx1_ASAP7_75t_L.sv", "fakeram_256x64.sv",
                                                    "fakeram_256x128.sv")]
    objects = work / f"obj_depth{depth if depth else '_default'}"
    command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "--top-module", "cee_part_tb",
               "-Mdir", str(objects), "-o", "part_tb"]
    if depth:
        command.append(f"+define+CEE_QUEUE_DEPTH={depth}")
    command += [str(Path(__file__).with_name("cee_part_tb.sv"))] + [str(source) for source in sources]
    subprocess.run(command, check=True, capture_output=True)
    return objects / "part_tb"


def run(name, simulator, work, seed, depth):
    scenario, scan = SCENARIOS[name](seed)
    stimulus = work / f"{name}_{seed}.stimulus"
    log = work / f"{name}_{seed}.log"
    with stimulus.open("w") as handle:
        for slot in scenario.slots:
            if slot is None:
                handle.write("0 0 0\n")
            elif isinstance(slot, Reset):
                handle.write(f"{slot.kind} {slot.cycles:x} {slot.offer:064x}\n")
            else:
                handle.write(f"1 {slot:064x} 0\n")
    result = subprocess.run([str(simulator), f"+stimulus={stimulus}", f"+log={log}", "+drain=2000"],
                            capture_output=True, text=True, check=False)
    errors = check(scenario, scan, log, depth or SPECIFIED_DEPTH)
    if depth and f"holding queue depth {depth}\n" not in result.stdout:
        errors.append(f"the partition was not built at depth {depth}: " + result.stdout.strip().split("\n")[0])
    if "DONE" not in result.stdout or "FAIL" in result.stdout:
        failures = [line for line in result.stdout.split("\n") if line.startswith("FAIL")]
        errors.insert(0, "testbench did not finish cleanly: " + "; ".join(failures[:5] or result.stdout.strip().split("\n")[-1:]))
    for error in errors[:20]:
        print("FAIL", error)
    print(f"{'PASS' if not errors else 'FAIL'} {name} seed {seed}: {len(scenario.expected)} descriptors, "
          f"{len(errors)} errors")
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", choices=sorted(SCENARIOS) + ["all"], default="all")
    parser.add_argument("--simulator", type=Path, help="compiled cee_part_tb, built here when absent")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit_part")
    parser.add_argument("--depth", type=int, help="holding-queue depth, the partition's default when absent")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    simulator = arguments.simulator or build(arguments.work, arguments.depth)
    names = sorted(SCENARIOS) if arguments.scenario == "all" else [arguments.scenario]
    passed = [run(name, simulator, arguments.work, arguments.seed, arguments.depth) for name in names]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
