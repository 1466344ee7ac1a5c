#!/usr/bin/env python3
import argparse
import random
from collections import deque

SESSIONS = 1024
FIRMS = 256
BANKS = 4
PORTS = 4
SLOTS = 4
REQUEST_DEPTH = 4
WRITE_BACK_DEPTH = 4
TRACKING_ENTRIES = 8
RESULT_DEPTH = 2
LANE_DEPTH = 2
BEATS = 3
OUTPUT_BEATS = 1

# expansion pushes only while every request queue holds fewer than this
REQUEST_ROOM = 3

TABLE_SEQUENCE = 0
TABLE_TEMPLATE = 1
TABLE_SUBSCRIPTION = 2
TABLE_FEE = 3

SEQUENCE_MASK = 0xFFFFFFFF
WORD64_MASK = (1 << 64) - 1
WORD128_MASK = (1 << 128) - 1
BEGIN_STRING = b"FIXT.1.1"
MESSAGE_BYTES = 96
BODY_BYTES = 64
MSG_TYPE = 0x38
SIDE_BUY = 0x31
SIDE_SELL = 0x32

DESCRIPTOR_FIELDS = 0x3FF | 0xFF << 16 | 0x3FF << 32 | 0xFF << 48 | 0x7 << 64
RESERVED_MASK = ((1 << 256) - 1) & ~DESCRIPTOR_FIELDS


# message format

def next_sequence(value, wrap_to=0):
    if value == SEQUENCE_MASK:
        return wrap_to
    return value + 1


def compid_length(field):
    for count, byte in enumerate(field):
        if byte == 0:
            return max(count, 1)
    return len(field)


def build_message(template, sequence, fee, side, copy, body):
    sender_length = compid_length(template[0:7])
    target_length = compid_length(template[7:14])
    body_start = 17 + sender_length + target_length
    checksum_at = body_start + BODY_BYTES

    data = bytearray(MESSAGE_BYTES)
    data[0:8] = BEGIN_STRING
    data[8] = 72 + sender_length + target_length
    data[9] = MSG_TYPE
    data[10:14] = sequence.to_bytes(4, "big")
    data[14] = fee
    data[15] = side
    data[16] = (0x80 if copy else 0) | sender_length << 4 | target_length
    data[17:17 + sender_length] = template[0:sender_length]
    data[17 + sender_length:body_start] = template[7:7 + target_length]
    data[body_start:checksum_at] = body
    data[checksum_at] = sum(data[:checksum_at]) & 0xFF
    return bytes(data)


# tables and events

class Tables:
    def __init__(self):
        self.sequence = [0] * SESSIONS
        self.template = [bytes(16)] * SESSIONS
        self.subscription = [0] * FIRMS
        self.fee = [0] * FIRMS

    def write(self, table, index, data):
        if table == TABLE_SEQUENCE:
            self.sequence[index % SESSIONS] = data & SEQUENCE_MASK
        elif table == TABLE_TEMPLATE:
            self.template[index % SESSIONS] = (data & WORD128_MASK).to_bytes(16, "little")
        elif table == TABLE_SUBSCRIPTION:
            self.subscription[index % FIRMS] = data & WORD64_MASK
        elif table == TABLE_FEE:
            self.fee[index % FIRMS] = data & WORD64_MASK

    def copy(self):
        other = Tables()
        other.sequence = list(self.sequence)
        other.template = list(self.template)
        other.subscription = list(self.subscription)
        other.fee = list(self.fee)
        return other

    def enabled(self, session):
        return bool(self.template[session][14] & 1)

    def fee_code(self, firm, instrument_class):
        return self.fee[firm] >> 8 * instrument_class & 0xFF

    def subscribers(self, firm):
        word = self.subscription[firm]
        sessions = []
        if word >> 15 & 1:
            sessions.append(word & 0x3FF)
        if word >> 31 & 1:
            sessions.append(word >> 16 & 0x3FF)
        return sessions


class Event:
    def __init__(self, buy_session, buy_firm, sell_session, sell_firm,
                 instrument_class, body, reserved=0):
        self.buy_session = buy_session
        self.buy_firm = buy_firm
        self.sell_session = sell_session
        self.sell_firm = sell_firm
        self.instrument_class = instrument_class
        self.body = bytes(body)
        self.reserved = reserved & RESERVED_MASK

    def beats(self):
        descriptor = (self.reserved | self.buy_session | self.buy_firm << 16
                      | self.sell_session << 32 | self.sell_firm << 48
                      | self.instrument_class << 64)
        return [descriptor,
                int.from_bytes(self.body[0:32], "little"),
                int.from_bytes(self.body[32:64], "little")]

    @classmethod
    def from_beats(cls, beats):
        descriptor = beats[0]
        body = beats[1].to_bytes(32, "little") + beats[2].to_bytes(32, "little")
        return cls(descriptor & 0x3FF, descriptor >> 16 & 0xFF,
                   descriptor >> 32 & 0x3FF, descriptor >> 48 & 0xFF,
                   descriptor >> 64 & 0x7, body, descriptor)


class Message:
    def __init__(self, position, session, side, copy, fee):
        self.position = position
        self.session = session
        self.side = side
        self.copy = copy
        self.fee = fee
        self.sequence = None
        self.data = None
        self.event = None
        self.slot = None
        self.entry = None
        self.visible = None
        self.started = None
        self.previous = None

    @property
    def bank(self):
        return self.session % BANKS

    @property
    def row(self):
        return self.session // BANKS


# cycle after the take in which expansion can issue a message, since the sell report waits for the
# sell firm's fee word and the drop copies for their subscription words
def expand_phase(message):
    if not message.copy and message.side == SIDE_BUY:
        return 0
    if not message.copy or message.side == SIDE_BUY:
        return 1
    return 2


def third_request(pushes, message):
    sell_report = not pushes[0].copy and pushes[0].side == SIDE_SELL
    buy_copies = pushes[1].copy and pushes[1].side == SIDE_BUY and message.copy and message.side == SIDE_BUY
    return sell_report and buy_copies and message.bank != pushes[1].bank


def expand(tables, event):
    buy_fee = tables.fee_code(event.buy_firm, event.instrument_class)
    sell_fee = tables.fee_code(event.sell_firm, event.instrument_class)
    destinations = [(event.buy_session, SIDE_BUY, False, buy_fee),
                    (event.sell_session, SIDE_SELL, False, sell_fee)]
    destinations += [(session, SIDE_BUY, True, buy_fee)
                     for session in tables.subscribers(event.buy_firm)]
    destinations += [(session, SIDE_SELL, True, sell_fee)
                     for session in tables.subscribers(event.sell_firm)]
    return [Message(position, *destination)
            for position, destination in enumerate(destinations)]


class FunctionModel:
    def __init__(self, tables, wrap_to=0):
        self.tables = tables
        self.wrap_to = wrap_to
        self.drop_count = 0
        self.dead_subscription = False

    def take(self, event):
        messages = []
        for message in expand(self.tables, event):
            if not self.tables.enabled(message.session):
                self.drop_count += 1
                self.dead_subscription |= message.copy
                continue
            message.sequence = self.tables.sequence[message.session]
            self.tables.sequence[message.session] = next_sequence(message.sequence, self.wrap_to)
            message.data = build_message(self.tables.template[message.session],
                                         message.sequence, message.fee, message.side,
                                         message.copy, event.body)
            messages.append(message)
        return messages

    def run(self, events):
        messages = []
        for event in events:
            messages += self.take(event)
        return messages


# timing model

class Entry:
    def __init__(self, message, mask):
        self.message = message
        self.started = False
        self.mask = mask


class Bank:
    def __init__(self, index, tables, wrap_to):
        self.tables = tables
        self.wrap_to = wrap_to
        self.sram = [tables.sequence[row * BANKS + index] for row in range(SESSIONS // BANKS)]
        self.requests = deque()
        self.write_back = []
        self.issue = None
        self.loop = None
        self.results = deque()
        self.entries = [None] * TRACKING_ENTRIES
        self.credit = True

    def held(self):
        return sum(entry is not None for entry in self.entries)

    def permitted(self, message):
        return not self.entries[message.entry].mask

    def grant(self):
        in_loop = 1 if self.issue is not None else 0
        if len(self.write_back) == WRITE_BACK_DEPTH:
            return "write"
        if (self.requests and self.credit
                and len(self.results) + in_loop < RESULT_DEPTH):
            return "issue"
        if self.write_back:
            return "write"
        return None

    def issue_request(self):
        message = self.requests[0]
        row = message.row
        if self.issue is not None and self.issue["message"].row == row:
            source = ("loop", None)
        else:
            matches = [entry for entry in self.write_back if entry[0] == row]
            if matches:
                source = ("queue", matches[0])
            else:
                source = ("sram", self.sram[row])
        return {"message": message, "source": source,
                "enabled": self.tables.enabled(message.session),
                "template": self.tables.template[message.session]}

    def loop_result(self):
        kind, reference = self.issue["source"]
        if kind == "loop":
            value = self.loop[1]
        elif kind == "queue":
            assert any(entry is reference for entry in self.write_back)
            value = reference[1]
        else:
            value = reference
        if self.issue["enabled"]:
            return value, next_sequence(value, self.wrap_to)
        return value, value

    # registered, so the finishes of this cycle count only from the next one
    def next_credit(self, grant):
        in_loop = 1 if self.issue is not None else 0
        issued = 1 if grant == "issue" else 0
        return TRACKING_ENTRIES - self.held() > in_loop + issued

    def push_write_back(self, row, value):
        for entry in self.write_back:
            if entry[0] == row:
                entry[1] = value
                return
        assert len(self.write_back) < WRITE_BACK_DEPTH, "write-back queue overflow"
        self.write_back.append([row, value])

    def allocate(self, message):
        index = self.entries.index(None)
        mask = {other for other, entry in enumerate(self.entries)
                if entry is not None and not entry.started
                and entry.message.session == message.session}
        self.entries[index] = Entry(message, mask)
        message.entry = index

    def start(self, message):
        self.entries[message.entry].started = True
        for entry in self.entries:
            if entry is not None:
                entry.mask.discard(message.entry)

    def finish(self, message):
        self.entries[message.entry] = None


class Lane:
    def __init__(self):
        self.queue = deque()
        self.context = None
        self.next_beat = 0
        self.output = deque()

    def load(self):
        work = BEATS * len(self.queue) + len(self.output)
        if self.context is not None:
            work += BEATS - self.next_beat
        return work


class Port:
    def __init__(self, lanes):
        self.lanes = lanes
        self.main = None
        self.skid = None
        self.owner = None
        self.pointer = 0


class Slot:
    def __init__(self, event_index):
        self.event_index = event_index
        self.pending = None
        self.expanded = False


class Block:
    def __init__(self, tables, events, lanes=4, wrap_to=0, ready=None, start_lag=1,
                 slots=SLOTS, spacing=0, start_rule="wait"):
        self.tables = tables.copy()
        self.start_rule = start_rule
        self.newest = {}
        self.events = events
        self.spacing = spacing
        self.ready = ready or (lambda port, cycle: True)
        self.start_lag = start_lag
        self.cycle = 0

        self.beats = deque((index, beat) for index in range(len(events)) for beat in range(BEATS))
        self.front = deque()
        self.slots = [None] * slots
        self.offered = deque()
        self.accepted = [None] * len(events)

        self.current = None
        self.phase = 0
        self.pending = deque()

        self.banks = [Bank(index, self.tables, wrap_to) for index in range(BANKS)]
        self.turn = 0
        self.bank_go = set()
        self.lane_bank = {}
        self.lanes = [Lane() for _ in range(lanes)]
        self.ports = [Port([lane for lane in range(lanes) if lane % PORTS == port])
                      for port in range(PORTS)]

        self.reports = {}
        self.transferred = []
        self.delivered = []
        self.in_flight = 0
        self.full = {}

    def later(self, edge, action, subject):
        self.reports.setdefault(edge, []).append((action, subject))

    def count_full(self, name, condition):
        if condition:
            self.full[name] = self.full.get(name, 0) + 1

    def idle(self):
        return (not self.beats and not self.front and not self.offered
                and self.current is None and self.in_flight == 0
                and all(slot is None for slot in self.slots))

    def run(self, limit=None):
        limit = limit or 200 + 100 * len(self.events)
        while not self.idle():
            self.step()
            assert self.cycle < limit, "no progress by cycle %d" % self.cycle
        return self.delivered

    # With the wait rule a first beat enters its port at once and leaves at least an edge after
    # the first beat of the session's previous message has left.
    def may_send(self, beat, edge):
        message, index = beat
        if self.start_rule != "wait" or index != 0 or message.previous is None:
            return True
        return message.previous.started is not None and message.previous.started < edge

    def permitted(self, message, shared):
        if self.start_rule == "transfer":
            return self.banks[message.bank].permitted(message)
        return not shared or message.previous is None or message.previous.started is not None

    def select_lane(self, port):
        if port.owner is not None:
            lane = self.lanes[port.owner]
            return port.owner if lane.output else None
        waiting = []
        for lane_index in port.lanes:
            output = self.lanes[lane_index].output
            if output and output[0][1] == 0:
                message = output[0][0]
                if self.permitted(message, len(port.lanes) > 1):
                    waiting.append(lane_index)
        if not waiting:
            return None
        return min(waiting, key=lambda lane: (lane - port.pointer) % len(self.lanes))

    def step(self):
        cycle = self.cycle
        edge = cycle + 1

        # port transfers and loads
        transfers = [port.main if port.main is not None and self.ready(number, cycle)
                     and self.may_send(port.main, edge) else None
                     for number, port in enumerate(self.ports)]
        loads = [None] * PORTS
        for number, port in enumerate(self.ports):
            if port.skid is None:
                loads[number] = self.select_lane(port)
        popped = set(lane for lane in loads if lane is not None)

        # lane build stages
        produce = []
        take_context = []
        for index, lane in enumerate(self.lanes):
            room = len(lane.output) - (index in popped) < OUTPUT_BEATS
            making = lane.context is not None and room
            finishing = making and lane.next_beat == BEATS - 1
            produce.append(making)
            take_context.append((lane.context is None or finishing) and bool(lane.queue))

        # dispatch decided last cycle, cancelled where the loop-stage message was dropped
        assignments = [(bank, lane) for lane, bank in sorted(self.lane_bank.items())
                       if self.banks[bank].results]

        # dispatch for the next cycle
        order = [(self.turn + offset) % BANKS for offset in range(BANKS)]
        candidates = [bank for bank in order
                      if len(self.banks[bank].results) == RESULT_DEPTH
                      or (self.banks[bank].results and bank not in self.bank_go)
                      or self.banks[bank].issue is not None]
        open_lanes = sorted((lane.load(), index) for index, lane in enumerate(self.lanes)
                            if len(lane.queue) < LANE_DEPTH and index not in self.lane_bank)
        decisions = list(zip(candidates, [index for _, index in open_lanes]))[:2]

        # bank grants and loop stage
        grants = [bank.grant() for bank in self.banks]
        credits = [bank.next_credit(grant) for bank, grant in zip(self.banks, grants)]
        issued = [bank.issue_request() if grant == "issue" else None
                  for bank, grant in zip(self.banks, grants)]
        results = [bank.loop_result() if bank.issue is not None else None for bank in self.banks]

        # expansion, where the buy firm's second drop copy can join the sell report and the first
        # copy when the two copies are on different banks, and a record that starts the cycle
        # with three requests left is freed a cycle after the last push
        room = all(len(bank.requests) < REQUEST_ROOM for bank in self.banks)
        pushes = []
        for message in list(self.pending)[:3]:
            if not room or expand_phase(message) > self.phase:
                break
            if len(pushes) == 2 and not third_request(pushes, message):
                break
            pushes.append(message)
        expansion_free = self.current is None or (
            self.phase == 2 and len(self.pending) <= 2 and len(pushes) == len(self.pending))
        take_event = expansion_free and bool(self.offered)

        # ingress
        move = False
        slot_for_descriptor = None
        if self.front:
            event_index, beat = self.front[0]
            if beat == 0:
                free = [index for index, slot in enumerate(self.slots) if slot is None]
                if free:
                    slot_for_descriptor = free[0]
                    move = True
            else:
                move = True
        accept = (len(self.front) < 2 and bool(self.beats)
                  and (self.beats[0][1] > 0 or cycle >= self.spacing * self.beats[0][0]))

        self.count_full("ingress slots", all(slot is not None for slot in self.slots))
        self.count_full("in_ready low", len(self.front) >= 2)
        self.count_full("request queue", any(len(bank.requests) == REQUEST_DEPTH for bank in self.banks))
        self.count_full("write-back queue", any(len(bank.write_back) == WRITE_BACK_DEPTH for bank in self.banks))
        self.count_full("tracking entries", any(bank.held() == TRACKING_ENTRIES for bank in self.banks))
        self.count_full("result queue", any(len(bank.results) == RESULT_DEPTH for bank in self.banks))
        self.count_full("lane queues", all(len(lane.queue) == LANE_DEPTH for lane in self.lanes))
        if self.start_rule == "wait":
            self.count_full("start blocked", any(
                port.main is not None and not self.may_send(port.main, edge) for port in self.ports))
        else:
            self.count_full("start blocked", any(
                lane.output and lane.output[0][1] == 0
                and not self.banks[lane.output[0][0].bank].permitted(lane.output[0][0])
                for lane in self.lanes))

        # edge: ports
        for number, port in enumerate(self.ports):
            beat = transfers[number]
            if beat is not None:
                message, index = beat
                self.transferred.append((edge, number, message, index))
                # with a lag of one the masks clear at the transfer edge itself, which stands for
                # the start bypass in egress, while the entry is freed an edge later
                if index == 0:
                    message.started = edge
                    self.later(edge + self.start_lag - 1, "start", message)
                if index == BEATS - 1:
                    self.later(edge + self.start_lag, "finish", message)
                    self.delivered.append(message)
                    self.in_flight -= 1
                port.main = port.skid
                port.skid = None
                if port.main is not None and port.main[1] == 0:
                    port.main[0].visible = edge
            lane_index = loads[number]
            if lane_index is not None:
                beat = self.lanes[lane_index].output.popleft()
                port.owner = None if beat[1] == BEATS - 1 else lane_index
                if beat[1] == 0:
                    port.pointer = (lane_index + 1) % len(self.lanes)
                if port.main is None:
                    port.main = beat
                    if beat[1] == 0:
                        beat[0].visible = edge
                else:
                    port.skid = beat

        # edge: lanes
        for index, lane in enumerate(self.lanes):
            if produce[index]:
                lane.output.append((lane.context, lane.next_beat))
                lane.next_beat += 1
                if lane.next_beat == BEATS:
                    self.later(edge + 1, "built", lane.context)
                    lane.context = None
            if take_context[index]:
                lane.context = lane.queue.popleft()
                lane.next_beat = 0

        # edge: dispatch
        for bank_index, lane_index in assignments:
            self.lanes[lane_index].queue.append(self.banks[bank_index].results.popleft())
        self.bank_go = {bank for bank, _ in decisions}
        self.lane_bank = {lane: bank for bank, lane in decisions}
        if decisions:
            self.turn = (decisions[-1][0] + 1) % BANKS

        # edge: tracking reports
        for action, subject in self.reports.pop(edge, []):
            if action == "start":
                self.banks[subject.bank].start(subject)
            elif action == "finish":
                self.banks[subject.bank].finish(subject)
            elif action == "expanded":
                self.slots[subject].expanded = True
            else:
                self.slots[subject.slot].pending.discard(subject.position)

        # edge: banks
        for bank, grant, request, result, credit in zip(self.banks, grants, issued, results, credits):
            bank.credit = credit
            if grant == "write":
                row, value = bank.write_back.pop(0)
                bank.sram[row] = value
            if result is not None:
                message = bank.issue["message"]
                value, following = result
                bank.loop = (message.row, following)
                bank.push_write_back(message.row, following)
                if bank.issue["enabled"]:
                    message.sequence = value
                    message.previous = self.newest.get(message.session)
                    self.newest[message.session] = message
                    message.data = build_message(bank.issue["template"], value, message.fee,
                                                 message.side, message.copy,
                                                 self.events[message.event].body)
                    assert len(bank.results) < RESULT_DEPTH, "result queue overflow"
                    bank.results.append(message)
                    bank.allocate(message)
                else:
                    self.in_flight -= 1
                    self.later(edge + 1, "dropped", message)
            bank.issue = request
            if request is not None:
                bank.requests.popleft()
        for message in pushes:
            self.banks[message.bank].requests.append(message)
            self.pending.popleft()

        # edge: expansion
        if expansion_free and self.current is not None:
            self.later(edge + 1, "expanded", self.current)
            self.current = None
        if take_event:
            slot_index = self.offered.popleft()
            slot = self.slots[slot_index]
            event = self.events[slot.event_index]
            messages = expand(self.tables, event)
            for message in messages:
                message.event = slot.event_index
                message.slot = slot_index
            slot.pending = set(message.position for message in messages)
            self.pending.extend(messages)
            self.in_flight += len(messages)
            self.current = slot_index
            self.phase = 0
        elif self.current is not None:
            self.phase = min(self.phase + 1, 2)

        # edge: ingress
        if move:
            event_index, beat = self.front.popleft()
            if slot_for_descriptor is not None:
                self.slots[slot_for_descriptor] = Slot(event_index)
        if accept:
            event_index, beat = self.beats.popleft()
            self.front.append((event_index, beat))
            if beat == 0:
                self.accepted[event_index] = edge
        if self.front and self.front[0][1] == BEATS - 1:
            event_index = self.front[0][0]
            slot_index = next(index for index, slot in enumerate(self.slots)
                              if slot is not None and slot.event_index == event_index)
            if slot_index not in self.offered and self.slots[slot_index].pending is None:
                self.offered.append(slot_index)
        for index, slot in enumerate(self.slots):
            if slot is not None and slot.expanded and not slot.pending:
                self.slots[index] = None

        self.cycle = edge


# figures

def report_latency(block):
    first_report = {}
    for message in block.delivered:
        if message.position < 2:
            current = first_report.get(message.event)
            if current is None or message.position < current.position:
                first_report[message.event] = message
    return {event: shown(block, message) - block.accepted[event]
            for event, message in first_report.items()}


# a first beat that waits in its port is shown from the edge at which the previous one leaves
def shown(block, message):
    if block.start_rule == "wait" and message.previous is not None:
        return max(message.visible, message.previous.started)
    return message.visible


def measure(tables, events, lanes, wrap_to=0, ready=None, start_lag=1, slots=SLOTS, spacing=5,
            start_rule="wait"):
    block = Block(tables, events, lanes, wrap_to, ready, start_lag, slots, 0, start_rule)
    delivered = block.run()
    count = len(events)
    low = count // 4
    high = 3 * count // 4
    interval = (block.accepted[high] - block.accepted[low]) / (high - low)

    paced = Block(tables, events, lanes, wrap_to, ready, start_lag, slots, spacing, start_rule)
    paced.run()
    loaded = report_latency(paced)
    latencies = [loaded[event] for event in range(low, high) if event in loaded]

    single_event = next(event for event in events
                        if any(block.tables.enabled(session)
                               for session in (event.buy_session, event.sell_session)))
    single = Block(tables, [single_event], lanes, wrap_to, None, start_lag, slots, 0, start_rule)
    single.run()
    return {
        "interval": interval,
        "messages": len(delivered) / count,
        "latency": report_latency(single)[0],
        "paced_mean": sum(latencies) / len(latencies),
        "paced_max": max(latencies),
        "full": {name: 100.0 * value / block.cycle for name, value in block.full.items()},
    }


# mixes

def template_word(rng, enabled):
    letters = b"ABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"
    template = bytearray(16)
    for offset in (0, 7):
        for k in range(rng.randint(1, 7)):
            template[offset + k] = rng.choice(letters)
    template[14] = 1 if enabled else 0
    return int.from_bytes(template, "little")


def subscription_word(entries):
    word = 0
    for position, session in enumerate(entries):
        if session is not None:
            word |= (session | 0x8000) << 16 * position
    return word


def random_body(rng):
    return bytes(rng.getrandbits(8) for _ in range(BODY_BYTES))


def fixed_tables(rng, subscriptions):
    tables = Tables()
    for session in range(SESSIONS):
        tables.write(TABLE_SEQUENCE, session, rng.getrandbits(32))
        tables.write(TABLE_TEMPLATE, session, template_word(rng, True))
    for firm in range(FIRMS):
        tables.write(TABLE_FEE, firm, rng.getrandbits(64))
    for firm, entries in subscriptions.items():
        tables.write(TABLE_SUBSCRIPTION, firm, subscription_word(entries))
    return tables


def fixed_mix(rng, count, buy_session, sell_session, buy_copies, sell_copies):
    tables = fixed_tables(rng, {1: buy_copies, 2: sell_copies})
    events = [Event(buy_session, 1, sell_session, 2, index % 8, random_body(rng))
              for index in range(count)]
    return tables, events


def random_mix(rng, count):
    tables = Tables()
    disabled = set(rng.sample(range(SESSIONS), 64))
    enabled = [session for session in range(SESSIONS) if session not in disabled]
    for session in range(SESSIONS):
        tables.write(TABLE_SEQUENCE, session, rng.getrandbits(32))
        tables.write(TABLE_TEMPLATE, session, template_word(rng, session not in disabled))
    dead_firms = set(rng.sample(range(FIRMS), 32))
    live_firms = [firm for firm in range(FIRMS) if firm not in dead_firms]
    for firm in range(FIRMS):
        tables.write(TABLE_FEE, firm, rng.getrandbits(64))
        last = rng.choice(sorted(disabled)) if firm in dead_firms else rng.choice(enabled)
        tables.write(TABLE_SUBSCRIPTION, firm, subscription_word([rng.choice(enabled), last]))

    events = []
    for _ in range(count):
        sessions = [rng.choice(enabled), rng.choice(enabled)]
        firms = [rng.choice(live_firms), rng.choice(live_firms)]
        if rng.random() < 0.2:
            side = rng.randrange(2)
            if rng.randrange(2):
                sessions[side] = rng.choice(sorted(disabled))
            else:
                firms[side] = rng.choice(sorted(dead_firms))
        events.append(Event(sessions[0], firms[0], sessions[1], firms[1],
                            rng.randrange(8), random_body(rng)))
    return tables, events


def workload_mix(rng, count):
    tables = fixed_tables(rng, {})
    bank_sessions = [rng.sample(range(bank, SESSIONS, BANKS), 8) for bank in range(BANKS)]
    firms = list(range(16))
    for firm in firms:
        bank = firm % BANKS
        entries = [rng.choice(bank_sessions[bank]), rng.choice(bank_sessions[(bank + 1) % BANKS])]
        tables.write(TABLE_SUBSCRIPTION, firm, subscription_word(entries))

    # report sessions on banks that keep every bank at two messages or fewer
    events = []
    for _ in range(count):
        buy_firm = rng.choice(firms)
        sell_firm = rng.choice(firms)
        counts = [0] * BANKS
        for firm in (buy_firm, sell_firm):
            for session in tables.subscribers(firm):
                counts[session % BANKS] += 1
        sessions = []
        for _ in range(2):
            bank = rng.choice([bank for bank in range(BANKS) if counts[bank] < 2])
            counts[bank] += 1
            sessions.append(rng.choice(bank_sessions[bank]))
        events.append(Event(sessions[0], buy_firm, sessions[1], sell_firm,
                            rng.randrange(8), random_body(rng)))
    return tables, events


def make_mix(name, count, seed=1):
    rng = random.Random(seed)
    if name == "repeated":
        return fixed_mix(rng, count, 0x004, 0x009, [0x00E, 0x013], [0x018, 0x01D])
    if name == "dropcopy":
        return fixed_mix(rng, count, 0x004, 0x009, [0x00E, 0x013], [0x00E, 0x018])
    if name == "selfmatch":
        return fixed_mix(rng, count, 0x004, 0x004, [0x009, 0x00E], [0x013, 0x019])
    if name == "random":
        return random_mix(rng, count)
    if name == "workload":
        return workload_mix(rng, count)
    raise ValueError(name)


def ready_pattern(probability, seed):
    if probability >= 1.0:
        return None
    rng = random.Random(seed)
    table = {}

    def ready(port, cycle):
        key = (port, cycle)
        if key not in table:
            table[key] = rng.random() < probability
        return table[key]
    return ready


def main():
    parser = argparse.ArgumentParser(description="Urial-ERG reference model figures")
    parser.add_argument("--mix", choices=["repeated", "random", "dropcopy", "selfmatch", "workload"],
                        default="repeated")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4])
    parser.add_argument("--events", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ready", type=float, default=1.0,
                        help="probability that an egress port is ready in a cycle")
    parser.add_argument("--start-lag", type=int, default=1, choices=[1, 2],
                        help="edges from a first-beat transfer to the start permission")
    parser.add_argument("--start-rule", choices=["wait", "transfer"], default="wait",
                        help="a session's next first beat enters its port at once and waits there "
                             "(wait), or enters only after the previous one has left (transfer, release 1.0)")
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--spacing", type=int, default=5,
                        help="cycles between descriptors in the run that measures loaded latency")
    parser.add_argument("--wrap-to", type=int, default=0, choices=[0, 1])
    parser.add_argument("--queues", action="store_true",
                        help="also print how often each queue was full or a start was held")
    arguments = parser.parse_args()

    heading = "%-10s %5s %7s %9s %9s %8s %12s"
    print(heading % ("mix", "lanes", "events", "messages", "cycles", "latency", "latency at"))
    print(heading % ("", "", "", "per event", "per event", "single",
                     "1 per %d" % arguments.spacing))
    figures = []
    for lanes in arguments.lanes:
        tables, events = make_mix(arguments.mix, arguments.events, arguments.seed)
        ready = ready_pattern(arguments.ready, arguments.seed)
        result = measure(tables, events, lanes, arguments.wrap_to, ready, arguments.start_lag,
                         arguments.slots, arguments.spacing, arguments.start_rule)
        figures.append((lanes, result))
        print("%-10s %5d %7d %9.2f %9.2f %8d %6.1f / %-4d" % (
            arguments.mix, lanes, len(events), result["messages"], result["interval"],
            result["latency"], result["paced_mean"], result["paced_max"]))

    if arguments.queues:
        print()
        print("cycles in each condition, percent")
        for lanes, result in figures:
            parts = ["%s %.0f" % (name, value) for name, value in sorted(result["full"].items())]
            print("%d lanes: %s" % (lanes, ", ".join(parts)))


if __name__ == "__main__":
    main()
