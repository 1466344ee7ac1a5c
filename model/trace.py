#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erg_model as model
import gen_streams

NAMES = ("buy", "sell", "buy copy 0", "buy copy 1", "sell copy 0", "sell copy 1")
COLUMNS = ("push", "issue", "loop", "lane", "build", "out", "permit", "port")
PLACE_COLUMN = {"request": "push", "issue": "issue", "result": "loop", "queue": "lane",
                "build": "build", "output": "out", "port": "port"}


class Record:
    def __init__(self, message):
        self.message = message
        self.edges = {}
        self.lane = None
        self.waits = []


class TracedBlock(model.Block):
    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.records = {}
        self.taken = {}
        self.event_waits = {}
        self.dispatch_view = None

    def name(self, message):
        return "%d.%s" % (message.event, NAMES[message.position])

    # observation

    def place(self, message):
        if message.visible is not None:
            if self.start_rule == "wait" and self.waiting(message):
                return "waiting"
            return "port"
        bank = self.banks[message.bank]
        if message in self.pending:
            return "pending"
        if message in bank.requests:
            return "request"
        if bank.issue is not None and bank.issue["message"] is message:
            return "issue"
        if message in bank.results:
            return "result"
        for lane in self.lanes:
            if message in lane.queue:
                return "queue"
            if any(entry[0] is message and entry[1] == 0 for entry in lane.output):
                return "output"
            if lane.context is message:
                return "build"
        return "gone"

    # under the wait rule a first beat is shown from the edge at which the previous one has left
    def waiting(self, message):
        return message.previous is not None and message.previous.started is None

    def port_of(self, message):
        for number, port in enumerate(self.ports):
            if any(beat is not None and beat[0] is message for beat in (port.main, port.skid)):
                return number
        return None

    def lane_of(self, message):
        for index, lane in enumerate(self.lanes):
            if (message in lane.queue or lane.context is message
                    or any(entry[0] is message for entry in lane.output)):
                return index
        return None

    def record(self, edge):
        for message in self.live():
            record = self.records.setdefault((message.event, message.position), Record(message))
            place = self.place(message)
            column = PLACE_COLUMN.get(place)
            if column is not None:
                record.edges.setdefault(column, edge)
            if place == "queue" or place == "build":
                record.lane = self.lane_of(message)
            if message.entry is not None and "permit" not in record.edges:
                if self.start_rule == "wait":
                    if not self.waiting(message):
                        record.edges["permit"] = edge
                else:
                    entry = self.banks[message.bank].entries[message.entry]
                    if entry is None or entry.message is not message or not entry.mask:
                        record.edges["permit"] = edge

    def live(self):
        messages = list(self.pending)
        for bank in self.banks:
            messages += list(bank.requests) + list(bank.results)
            if bank.issue is not None:
                messages.append(bank.issue["message"])
        for lane in self.lanes:
            messages += list(lane.queue) + [entry[0] for entry in lane.output]
            if lane.context is not None:
                messages.append(lane.context)
        for port in self.ports:
            messages += [beat[0] for beat in (port.main, port.skid) if beat is not None]
        unique = []
        for message in messages:
            if message not in unique:
                unique.append(message)
        return unique + [record.message for record in self.records.values()
                         if record.message not in unique and record.message.visible is None]

    # reasons, from the state at the start of a cycle

    def expansion_reason(self, message):
        room = all(len(bank.requests) < model.REQUEST_ROOM for bank in self.banks)
        if not room:
            full = [str(index) for index, bank in enumerate(self.banks)
                    if len(bank.requests) >= model.REQUEST_ROOM]
            return "expansion: request queue of bank %s holds %d" % (",".join(full), model.REQUEST_ROOM)
        if model.expand_phase(message) > self.phase:
            if message.position == 1:
                return "expansion: sell firm's fee word not read yet"
            side = "buy" if message.side == model.SIDE_BUY else "sell"
            return "expansion: %s firm's subscription word not read yet" % side
        ahead = list(self.pending)[:list(self.pending).index(message)]
        return "expansion order: behind %s" % ", ".join(self.name(other) for other in ahead[-2:])

    def bank_reason(self, message):
        bank = self.banks[message.bank]
        queue = list(bank.requests)
        if queue[0] is not message:
            return "bank %d request queue: behind %s" % (
                message.bank, ", ".join(self.name(other) for other in queue[:queue.index(message)]))
        grant = bank.grant()
        if grant == "write" and len(bank.write_back) == model.WRITE_BACK_DEPTH:
            return "bank %d: write-back queue full, write-back has priority" % message.bank
        if not bank.credit:
            return "bank %d: no issue credit, %d tracking entries held" % (message.bank, bank.held())
        held = [self.name(other) for other in bank.results]
        if bank.issue is not None:
            held.append(self.name(bank.issue["message"]))
        return "bank %d: result queue room, holds %s" % (message.bank, ", ".join(held))

    def result_reason(self, message):
        bank = self.banks[message.bank]
        if bank.results[0] is not message:
            return "bank %d result queue: behind %s" % (message.bank, self.name(bank.results[0]))
        if self.dispatch_view is None:
            return "dispatch: no decision yet"
        open_lanes, turn, chosen = self.dispatch_view
        if not open_lanes:
            return "dispatch: no lane with room (queues %s)" % "/".join(
                str(len(lane.queue)) for lane in self.lanes)
        if not chosen:
            return "dispatch: bank %d not yet a candidate" % message.bank
        order = sorted(chosen.items(), key=lambda item: (item[1] - turn) % model.BANKS)
        return "dispatch order from bank %d: %s, lanes with room %s" % (
            turn, ", ".join("bank %d to lane %d" % (bank, lane) for lane, bank in order),
            ",".join(str(lane) for lane in open_lanes))

    def where(self, message):
        place = self.place(message)
        if place in ("queue", "build", "output"):
            return "%s (lane %d %s)" % (self.name(message), self.lane_of(message),
                                        {"queue": "queue", "build": "build", "output": "output"}[place])
        if self.start_rule == "wait" and place in ("port", "waiting"):
            return "%s (port %d%s)" % (self.name(message), self.port_of(message),
                                       ", waiting" if place == "waiting" else "")
        return "%s (%s)" % (self.name(message), {"pending": "expansion", "request": "request queue",
                                                  "issue": "issue", "result": "result queue"}.get(place, place))

    def held(self, lane):
        if self.start_rule == "wait":
            return None, []
        if lane.output and lane.output[0][1] == 0:
            message = lane.output[0][0]
            entry = self.banks[message.bank].entries[message.entry]
            if entry.mask:
                return message, [self.banks[message.bank].entries[index].message
                                 for index in sorted(entry.mask)]
        return None, []

    def lane_reason(self, message):
        lane_index = self.lane_of(message)
        lane = self.lanes[lane_index]
        blocked, older = self.held(lane)
        ahead = []
        if lane.context is not None:
            if blocked is lane.context:
                ahead.append("%s, beat 0 held at the start rule behind %s" % (
                    self.name(blocked), ", ".join(self.where(other) for other in older)))
            else:
                ahead.append("%s building beat %d" % (self.name(lane.context), lane.next_beat))
        queue = list(lane.queue)
        ahead += [self.name(other) for other in queue[:queue.index(message)]]
        return "lane %d queue: behind %s" % (lane_index, "; ".join(ahead) or "output")

    def build_reason(self, message):
        lane_index = self.lane_of(message)
        lane = self.lanes[lane_index]
        blocked, older = self.held(lane)
        if blocked is not None:
            return "lane %d build: %s beat 0 held at the start rule behind %s" % (
                lane_index, self.name(blocked), ", ".join(self.where(other) for other in older))
        text = "lane %d build: output holds %s" % (lane_index, ", ".join(
            "%s beat %d" % (self.name(other), beat) for other, beat in lane.output))
        if self.start_rule == "wait" and lane.output:
            text += ", " + self.port_reason(lane_index)
        return text

    def port_reason(self, lane_index):
        number = next(number for number, port in enumerate(self.ports) if lane_index in port.lanes)
        port = self.ports[number]
        beats = ["%s beat %d" % (self.name(beat[0]), beat[1])
                 for beat in (port.main, port.skid) if beat is not None]
        if port.main is not None and port.main[1] == 0 and self.waiting(port.main[0]):
            beats[0] += " waiting for %s" % self.where(port.main[0].previous)
        return "port %d holds %s" % (number, ", ".join(beats) or "nothing")

    def port_wait_reason(self, message):
        return "port %d: waits for %s" % (self.port_of(message), self.where(message.previous))

    def start_reason(self, message):
        bank = self.banks[message.bank]
        entry = bank.entries[message.entry]
        if entry.mask:
            older = [bank.entries[index].message for index in sorted(entry.mask)]
            return "start rule: session 0x%03x behind %s" % (
                message.session, ", ".join(self.where(other) for other in older))
        return "port: beat 0 permitted, port not free"

    def reason(self, message, place):
        if place == "pending":
            return self.expansion_reason(message)
        if place == "request":
            return self.bank_reason(message)
        if place == "result":
            return self.result_reason(message)
        if place == "queue":
            return self.lane_reason(message)
        if place == "build":
            return self.build_reason(message)
        if place == "output":
            if self.start_rule == "wait":
                return self.port_reason(self.lane_of(message))
            return self.start_reason(message)
        if place == "waiting":
            return self.port_wait_reason(message)
        return None

    # stepping

    def step(self):
        cycle = self.cycle
        places = {}
        reasons = {}
        for message in self.live():
            places[message] = self.place(message)
            reasons[message] = self.reason(message, places[message])
        offered = [self.slots[index].event_index for index in self.offered]
        current = None if self.current is None else self.slots[self.current].event_index
        front = self.front[0][0] if self.front and self.front[0][1] == 0 else None
        in_use = [slot.event_index for slot in self.slots if slot is not None]
        open_lanes = [index for index, lane in enumerate(self.lanes)
                      if len(lane.queue) < model.LANE_DEPTH and index not in self.lane_bank]
        turn = self.turn

        super().step()

        self.dispatch_view = (open_lanes, turn, dict(self.lane_bank))
        for message in self.pending:
            self.taken.setdefault(message.event, self.cycle)
        for event_index in offered:
            if event_index not in self.taken and current is not None:
                self.event_waits.setdefault(event_index, []).append(
                    (cycle, "expansion busy with event %d" % current))
        if front is not None and self.front and self.front[0] == (front, 0):
            self.event_waits.setdefault(front, []).append(
                (cycle, "every event slot in use (events %s)" % ", ".join(map(str, in_use))))
        # a beat that waited in its port until this edge did not move, though it is shown from here
        for message, place in places.items():
            stayed = self.place(message) == place or (place, self.place(message)) == ("waiting", "port")
            if stayed and reasons[message] is not None:
                record = self.records.setdefault((message.event, message.position), Record(message))
                record.waits.append((cycle, reasons[message]))
        self.record(self.cycle)


def merge(waits, origin):
    spans = []
    for cycle, reason in waits:
        if spans and spans[-1][2] == reason and spans[-1][1] == cycle - 1:
            spans[-1][1] = cycle
        else:
            spans.append([cycle, cycle, reason])
    lines = []
    for start, stop, reason in spans:
        span = "%+d" % (start - origin)
        if stop > start:
            span += "..%+d" % (stop - origin)
        lines.append("    %-10s %s" % (span, reason))
    return lines


def report(block, first, last):
    lines = []
    header = "%-16s %6s  " % ("message", "session") + " ".join("%6s" % column for column in COLUMNS)
    for event_index in range(first, last + 1):
        origin = block.accepted[event_index]
        latency = model.report_latency(block).get(event_index)
        lines.append("event %d: descriptor at edge %d, taken by expansion at %+d, first report latency %s"
                     % (event_index, origin, block.taken.get(event_index, origin) - origin, latency))
        lines += merge(block.event_waits.get(event_index, []), origin)
        lines.append(header)
        for position in range(len(NAMES)):
            record = block.records.get((event_index, position))
            if record is None:
                continue
            edges = " ".join("%6s" % ("%+d" % (record.edges[column] - origin) if column in record.edges
                                      else "-") for column in COLUMNS)
            lane = "" if record.lane is None else "  lane %d" % record.lane
            lines.append("%-16s  0x%03x  %s%s" % (block.name(record.message), record.message.session,
                                                  edges, lane))
            lines += merge(record.waits, origin)
        lines.append("")
    return lines


# RTL trace of tb/trace_tb.sv, in the same columns

RTL_EVENT = re.compile(r"^event (\d+): descriptor at edge (\d+) of the stream, taken by expansion at ([+-]\d+), "
                       r"first report latency (-?\d+)")
RTL_MESSAGE = re.compile(r"^(\d+)\.(buy copy [01]|sell copy [01]|buy|sell)\s+0x([0-9a-f]{3})\s+(.*?)\s+lane (-?\d+)$")


def read_rtl_trace(path):
    events = {}
    messages = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            match = RTL_EVENT.match(line)
            if match:
                events[int(match.group(1))] = {"descriptor": int(match.group(2)),
                                               "taken": int(match.group(3)),
                                               "latency": int(match.group(4))}
                continue
            match = RTL_MESSAGE.match(line)
            if match:
                values = match.group(4).split()
                assert len(values) == len(COLUMNS), "columns of %r" % line
                messages[(int(match.group(1)), NAMES.index(match.group(2)))] = {
                    "session": int(match.group(3), 16), "lane": int(match.group(5)),
                    "edges": {column: int(value) for column, value in zip(COLUMNS, values) if value != "-"}}
    return events, messages


def compare(block, events, messages):
    lines = []
    offsets = {}
    differing = 0
    latencies = model.report_latency(block)
    for event_index, figures in sorted(events.items()):
        origin = block.accepted[event_index]
        mine = {"descriptor": origin - block.accepted[0],
                "taken": block.taken.get(event_index, origin) - origin,
                "latency": latencies.get(event_index)}
        for key in ("descriptor", "taken", "latency"):
            if mine[key] != figures[key]:
                lines.append("event %d %s: model %s, RTL %s" % (event_index, key, mine[key], figures[key]))
        for position in range(len(NAMES)):
            name = "%d.%s" % (event_index, NAMES[position])
            record = block.records.get((event_index, position))
            theirs = messages.get((event_index, position))
            if record is None or theirs is None:
                lines.append("%s: not in the %s trace" % (name, "model" if record is None else "RTL"))
                differing += 1
                continue
            parts = []
            if record.message.session != theirs["session"]:
                parts.append("session 0x%03x, RTL 0x%03x" % (record.message.session, theirs["session"]))
            for column in COLUMNS:
                mine_edge = record.edges[column] - origin if column in record.edges else None
                their_edge = theirs["edges"].get(column)
                if mine_edge != their_edge:
                    parts.append("%s %s, RTL %s" % (column, "-" if mine_edge is None else "%+d" % mine_edge,
                                                    "-" if their_edge is None else "%+d" % their_edge))
                    if mine_edge is not None and their_edge is not None:
                        offsets.setdefault(column, []).append(their_edge - mine_edge)
            if record.lane != theirs["lane"]:
                parts.append("lane %s, RTL %d" % (record.lane, theirs["lane"]))
            if parts:
                differing += 1
                lines.append("%-16s model %s" % (name, "; ".join(parts)))
    summary = ["%d events, %d messages, %d messages differ" % (len(events), len(messages), differing)]
    for column in COLUMNS:
        if column in offsets:
            summary.append("%s: %d messages, RTL minus model %+d to %+d"
                           % (column, len(offsets[column]), min(offsets[column]), max(offsets[column])))
    return summary + lines


def main():
    parser = argparse.ArgumentParser(description="cycle trace of one event in the block model")
    parser.add_argument("--file", default=gen_streams.OUTPUT)
    parser.add_argument("--stream", type=int, default=0)
    parser.add_argument("--event", type=int, help="event of the stream, its last by default")
    parser.add_argument("--ahead", type=int, default=2, help="events ahead of it to show")
    parser.add_argument("--rule", choices=["wait", "transfer"], default="wait",
                        help="start rule of the block as built (wait) or of release 1.0 (transfer)")
    parser.add_argument("--compare", metavar="TRACE",
                        help="compare every message with an RTL trace of tb/trace_tb.sv instead")
    arguments = parser.parse_args()

    entry = gen_streams.read_streams(arguments.file)[arguments.stream]
    stream = entry["stream"]
    block = TracedBlock(stream.tables(), stream.model_events(), gen_streams.LANES,
                        spacing=entry["spacing"], start_rule=arguments.rule)
    block.run()
    if arguments.compare:
        print("stream %d, model with the %s rule against %s" % (arguments.stream, arguments.rule,
                                                                 arguments.compare))
        print("\n".join(compare(block, *read_rtl_trace(arguments.compare))))
        return

    event = len(stream.events) - 1 if arguments.event is None else arguments.event
    print("stream %d, %d events one every %d cycles, %d lanes, %s rule, model figure in the file %d cycles"
          % (arguments.stream, len(stream.events), entry["spacing"], gen_streams.LANES, arguments.rule,
             entry["latency"]))
    if arguments.rule == "wait":
        print("edges relative to each event's descriptor transfer: push into the bank request queue, "
              "issue of the read, loop register and result queue, lane queue, build stage, beat 0 in the "
              "lane output, the previous first beat of the session has left, beat 0 shown on its port")
    else:
        print("edges relative to each event's descriptor transfer: push into the bank request queue, "
              "issue of the read, loop register and result queue, lane queue, build stage, beat 0 in the "
              "lane output, start permission, beat 0 in the port register")
    print()
    print("\n".join(report(block, max(0, event - arguments.ahead), event)))


if __name__ == "__main__":
    main()
