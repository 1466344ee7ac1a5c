#!/usr/bin/env python3
import argparse
import ast
import os
import random
import re
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erg_model as model

SEED = 1
SPACING = 5
LANES = 4
LIMIT = 11
SEARCH_EVENTS = 64
STEPS = 200
ROWS = 8
MAX_STREAMS = 8
MAX_EVENTS = 2000

# Searches run with the block as built (wait) and with release 1.0's start rule (transfer), whose
# worst streams stay in the file as directed cases. A stream of the wait rule is kept only if it
# is slower than an event on an idle block.
RULES = ("wait", "transfer")
IDLE_LATENCY = 10
WAIT_STREAMS = 4
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                      "latency_streams.hex")

# rated workload runs in which the model shows its slow event
WORKLOAD_SEEDS = range(1, 9)
WORKLOAD_EVENTS = 1500
WORKLOAD_MEASURED = range(200, 1400)

POSITIONS = ("buy report", "sell report", "buy copy 0", "buy copy 1", "sell copy 0", "sell copy 1")
COPY_PAIRS = ((2, 3), (4, 5), (2, 4), (2, 5), (3, 4), (3, 5))

HEADER = 0xA1
FIRM = 0xF1
EVENT = 0xE1
END = 0xFF
WORD_DIGITS = 20


# streams

class Stream:
    def __init__(self, firms, events):
        self.firms = firms
        self.events = events

    @classmethod
    def from_plan(cls, plan):
        firms = {}
        pair_firm = {}
        events = []
        for index, sessions in enumerate(plan):
            numbers = []
            for pair in (sessions[2:4], sessions[4:6]):
                if pair not in pair_firm:
                    pair_firm[pair] = len(pair_firm)
                    firms[pair_firm[pair]] = pair
                numbers.append(pair_firm[pair])
            events.append((index % 8, numbers[1], sessions[1], numbers[0], sessions[0]))
        assert len(firms) <= model.FIRMS
        return cls(firms, events)

    def window(self, start, stop):
        events = self.events[start:stop]
        used = sorted({firm for event in events for firm in (event[1], event[3])})
        return Stream({firm: self.firms[firm] for firm in used}, events)

    def tables(self):
        tables = model.Tables()
        tables.template = [bytes(14) + b"\x01\x00"] * model.SESSIONS
        for firm, pair in self.firms.items():
            tables.write(model.TABLE_SUBSCRIPTION, firm, model.subscription_word(list(pair)))
        return tables

    def model_events(self):
        return [model.Event(buy_session, buy_firm, sell_session, sell_firm, instrument_class,
                            bytes(model.BODY_BYTES))
                for instrument_class, sell_firm, sell_session, buy_firm, buy_session in self.events]

    def destinations(self, index):
        instrument_class, sell_firm, sell_session, buy_firm, buy_session = self.events[index]
        return ((buy_session, sell_session) + tuple(self.firms.get(buy_firm, ()))
                + tuple(self.firms.get(sell_firm, ())))


def latencies(stream, spacing=SPACING, rule="wait"):
    block = model.Block(stream.tables(), stream.model_events(), LANES, spacing=spacing,
                        start_rule=rule)
    block.run()
    figures = model.report_latency(block)
    return [figures[index] for index in range(len(stream.events))]


def interval(stream, rule="wait"):
    block = model.Block(stream.tables(), stream.model_events(), LANES, start_rule=rule)
    block.run()
    count = len(stream.events)
    low = count // 4
    high = 3 * count // 4
    return (block.accepted[high] - block.accepted[low]) / (high - low)


def bank_counts(sessions):
    counts = [0] * model.BANKS
    for session in sessions:
        counts[session % model.BANKS] += 1
    return counts


def problems(stream):
    found = []
    for index in range(len(stream.events)):
        instrument_class, sell_firm, sell_session, buy_firm, buy_session = stream.events[index]
        for firm in sorted({buy_firm, sell_firm}):
            if len(stream.firms.get(firm, ())) != 2:
                found.append("event %d: firm %d has fewer than two subscriptions" % (index, firm))
        counts = bank_counts(stream.destinations(index))
        if max(counts) > 2:
            found.append("event %d: bank conflict, %d messages on bank %d"
                         % (index, max(counts), counts.index(max(counts))))
    return found


# families

def place(sessions, position, session):
    if sessions[position] is not None:
        return sessions[position] == session
    if bank_counts(s for s in sessions if s is not None)[session % model.BANKS] >= 2:
        return False
    sessions[position] = session
    return True


def draw(rng, bank, rows=ROWS):
    return bank + model.BANKS * rng.randrange(rows)


def fill(sessions, rng, rows=ROWS):
    for position in range(len(sessions)):
        if sessions[position] is None:
            counts = bank_counts(s for s in sessions if s is not None)
            bank = rng.choice([bank for bank in range(model.BANKS) if counts[bank] < 2])
            sessions[position] = draw(rng, bank, rows)
    return tuple(sessions)


def free_bank(rng, sessions):
    counts = bank_counts(s for s in sessions if s is not None)
    return rng.choice([bank for bank in range(model.BANKS) if counts[bank] == 0])


def reused(history, rng, variant):
    sessions = [None] * 6
    if len(history) >= variant:
        source = history[-variant]
        for _ in range(rng.randint(1, 3)):
            place(sessions, rng.randrange(6), source[rng.randrange(6)])
    return fill(sessions, rng)


def copies_on_one_bank(history, rng, variant):
    sessions = [None] * 6
    for first in {"buy": (2,), "sell": (4,), "both": (2, 4)}[variant]:
        bank = free_bank(rng, sessions)
        sessions[first] = draw(rng, bank)
        sessions[first + 1] = draw(rng, bank)
    return fill(sessions, rng)


def self_match(history, rng, variant):
    sessions = [None] * 6
    sessions[0] = sessions[1] = draw(rng, rng.randrange(model.BANKS))
    return fill(sessions, rng)


def shared_copy(history, rng, variant):
    sessions = [None] * 6
    session = draw(rng, rng.randrange(model.BANKS))
    sessions[rng.choice((2, 3))] = session
    sessions[rng.choice((4, 5))] = session
    return fill(sessions, rng)


def random_mix(history, rng, variant):
    return fill([None] * 6, rng, variant)


# each report goes to the session that took two drop copies of the event before
def chained(history, rng, variant):
    report, (first, second) = variant
    sessions = [None] * 6
    if history:
        sessions[report] = history[-1][first]
    session = draw(rng, free_bank(rng, sessions))
    sessions[first] = sessions[second] = session
    return fill(sessions, rng)


FAMILIES = {
    "reuse one back": (reused, [1], 8),
    "reuse two back": (reused, [2], 8),
    "copies on one bank": (copies_on_one_bank, ["buy", "sell", "both"], 4),
    "self-match": (self_match, [None], 8),
    "shared copy session": (shared_copy, [None], 8),
    "random": (random_mix, [1, 4, 64], 4),
    "chained": (chained, [(report, pair) for report in (0, 1) for pair in COPY_PAIRS], 4),
}


def variant_name(family, variant):
    if family == "chained":
        report, (first, second) = variant
        return "%s to %s and %s" % (POSITIONS[report].split()[0], POSITIONS[first], POSITIONS[second])
    if family == "random":
        return "%d sessions" % (variant * model.BANKS)
    return "" if variant is None or family.startswith("reuse") else variant


# search

def build(family, variant, genome):
    builder = FAMILIES[family][0]
    plan = []
    for gene in genome:
        plan.append(builder(plan, random.Random(gene), variant))
    return plan


def score(figures):
    return (max(figures), sum(figures))


def climb(task):
    seed, family, variant, restart, rule = task
    rng = random.Random("%d/%s/%s/%d" % (seed, family, variant, restart))
    genome = [rng.getrandbits(32) for _ in range(SEARCH_EVENTS)]
    figures = latencies(Stream.from_plan(build(family, variant, genome)), rule=rule)
    best = score(figures)

    # hill climbing, with most mutations in the events just ahead of a worst one
    for _ in range(STEPS):
        worst = rng.choice([index for index, value in enumerate(figures) if value == best[0]])
        trial = list(genome)
        for _ in range(rng.randint(1, 3)):
            if rng.random() < 0.75:
                index = rng.randint(max(0, worst - 8), worst)
            else:
                index = rng.randrange(SEARCH_EVENTS)
            trial[index] = rng.getrandbits(32)
        trial_figures = latencies(Stream.from_plan(build(family, variant, trial)), rule=rule)
        if score(trial_figures) >= best:
            genome, figures, best = trial, trial_figures, score(trial_figures)

    stream = Stream.from_plan(build(family, variant, genome))
    return {"task": task, "stream": stream, "latencies": figures, "interval": interval(stream, rule)}


def find_workload_event(seeds=WORKLOAD_SEEDS):
    for seed in seeds:
        tables, events = model.make_mix("workload", WORKLOAD_EVENTS, seed)
        block = model.Block(tables, events, LANES, spacing=SPACING, start_rule="transfer")
        block.run()
        figures = model.report_latency(block)
        for index in WORKLOAD_MEASURED:
            if figures[index] > LIMIT:
                firms = {firm: tuple(tables.subscribers(firm)) for firm in range(model.FIRMS)
                         if tables.subscribers(firm)}
                stream = Stream(firms, [(event.instrument_class, event.sell_firm, event.sell_session,
                                         event.buy_firm, event.buy_session) for event in events])
                return {"seed": seed, "index": index, "latency": figures[index], "stream": stream}
    return None


# the shortest run of events ending at the worst one that gives the same figure from an idle block
def shortest_window(stream, worst, index, rule="wait"):
    for start in range(index, -1, -1):
        window = stream.window(start, index + 1)
        figures = latencies(window, rule=rule)
        if figures[-1] == worst and max(figures) == worst:
            return start, window
    raise AssertionError("no window reproduces %d cycles" % worst)


# stream file

def word(*fields):
    value = 0
    for width, field in fields:
        assert 0 <= field < 1 << width
        value = value << width | field
    return "%0*x" % (WORD_DIGITS, value)


def stream_words(number, stream, worst):
    lines = [word((8, HEADER), (8, number), (8, worst), (8, SPACING), (16, len(stream.firms)),
                  (16, len(stream.events)), (16, 0))]
    for firm, pair in sorted(stream.firms.items()):
        lines.append(word((8, FIRM), (8, firm), (64, model.subscription_word(list(pair)))))
    for instrument_class, sell_firm, sell_session, buy_firm, buy_session in stream.events:
        lines.append(word((8, EVENT), (33, 0), (3, instrument_class), (8, sell_firm),
                          (10, sell_session), (8, buy_firm), (10, buy_session)))
    return lines


def subscribers(value):
    return tuple(value >> 16 * entry & 0x3FF for entry in range(2) if value >> 16 * entry + 15 & 1)


def read_streams(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                assert len(line) == WORD_DIGITS, "word of %d digits" % len(line)
                words.append(int(line, 16))

    streams = []
    position = 0
    while words[position] >> 72 != END:
        header = words[position]
        assert header >> 72 == HEADER, "no stream header at word %d" % position
        firm_count = header >> 32 & 0xFFFF
        event_count = header >> 16 & 0xFFFF
        position += 1
        firms = {}
        for value in words[position:position + firm_count]:
            assert value >> 72 == FIRM, "no firm word at word %d" % position
            firms[value >> 64 & 0xFF] = subscribers(value & model.WORD64_MASK)
        position += firm_count
        events = []
        for value in words[position:position + event_count]:
            assert value >> 72 == EVENT and value >> 39 & ((1 << 33) - 1) == 0, \
                "no event word at word %d" % position
            events.append((value >> 36 & 0x7, value >> 28 & 0xFF, value >> 18 & 0x3FF,
                           value >> 10 & 0xFF, value & 0x3FF))
        position += event_count
        streams.append({"number": header >> 64 & 0xFF, "latency": header >> 56 & 0xFF,
                        "spacing": header >> 48 & 0xFF, "reserved": header & 0xFFFF,
                        "stream": Stream(firms, events)})
    assert words[position] == END << 72 and position == len(words) - 1, "no single end word"
    return streams


# runs

def tasks(seed):
    return [(seed, family, variant, restart, rule)
            for rule in RULES
            for family, (builder, variants, restarts) in FAMILIES.items()
            for variant in variants for restart in range(restarts)]


def replayed_tasks(path):
    found = []
    workload_seed = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"search \(seed (\d+), family ([^,]+), variant (.+), restart (\d+), "
                              r"rule (\w+)\)", line)
            if match:
                found.append((int(match.group(1)), match.group(2), ast.literal_eval(match.group(3)),
                              int(match.group(4)), match.group(5)))
            match = re.search(r"make_mix\(\"workload\", \d+, (\d+)\)", line)
            if match:
                workload_seed = int(match.group(1))
    return found, [workload_seed]


def best_of(results):
    return max(results, key=lambda result: score(result["latencies"]))


def summary(results):
    rows = []
    for rule in RULES:
        for family in FAMILIES:
            mine = [result for result in results
                    if result["task"][1] == family and result["task"][4] == rule]
            if not mine:
                continue
            best = best_of(mine)
            figures = best["latencies"]
            rows.append({"family": family, "rule": rule, "best": best, "worst": max(figures),
                         "mean": sum(figures) / len(figures), "interval": best["interval"],
                         "interval_max": max(result["interval"] for result in mine)})
    return rows


def variant_rows(results, family, rule):
    rows = []
    for variant in FAMILIES[family][1]:
        best = best_of([result for result in results
                        if result["task"][1:3] == (family, variant) and result["task"][4] == rule])
        figures = best["latencies"]
        rows.append((variant_name(family, variant), max(figures), sum(figures) / len(figures),
                     best["interval"]))
    return rows


def label(family, variant):
    name = variant_name(family, variant)
    return "%s, %s" % (family, name) if name else family


# The worst streams of each rule, each cut to the shortest window that gives its figure under
# that rule, and then measured with the block as built (the wait rule).
def windows(rows, workload):
    slow = [row for row in rows if row["rule"] == "wait" and row["worst"] > IDLE_LATENCY]
    picked = sorted(slow, key=lambda row: (-row["worst"], -row["mean"]))[:WAIT_STREAMS]
    older = [row for row in rows if row["rule"] == "transfer"]
    older = sorted(older, key=lambda row: (-row["worst"], -row["mean"]))
    picked += older[:MAX_STREAMS - 1 - len(picked)]
    chosen = []
    for row in picked:
        seed, family, variant, restart, rule = row["best"]["task"]
        figures = row["best"]["latencies"]
        index = figures.index(row["worst"])
        start, window = shortest_window(row["best"]["stream"], row["worst"], index, rule)
        chosen.append({"label": "%s, found with the %s rule at %d cycles"
                                % (label(family, variant), rule, row["worst"]),
                       "worst": max(latencies(window)), "window": window,
                       "origin": "search (seed %d, family %s, variant %r, restart %d, rule %s), "
                                 "events %d to %d" % (seed, family, variant, restart, rule,
                                                      start, index)})

    index = workload["index"]
    start, window = shortest_window(workload["stream"], workload["latency"], index, "transfer")
    chosen.append({"label": "rated workload, found with the transfer rule at %d cycles"
                            % workload["latency"],
                   "worst": max(latencies(window)), "window": window,
                   "origin": 'make_mix("workload", %d, %d), events %d to %d'
                             % (WORKLOAD_EVENTS, workload["seed"], start, index)})
    assert len(chosen) <= MAX_STREAMS
    assert sum(len(entry["window"].events) for entry in chosen) <= MAX_EVENTS
    return chosen


def write_file(path, seed, chosen):
    lines = ["// written by model/gen_streams.py --seed %d, do not edit" % seed,
             "// report latency streams of the block model, full fan-out without bank conflicts"]
    words = []
    for number, entry in enumerate(chosen):
        lines.append("// stream %d: %s, %d cycles at its last event"
                     % (number, entry["label"], entry["worst"]))
        lines.append("//   from %s" % entry["origin"])
        words += stream_words(number, entry["window"], entry["worst"])
    words.append(word((8, END), (72, 0)))
    lines.append("// %d words" % len(words))
    with open(path, "w") as handle:
        handle.write("\n".join(lines + words) + "\n")


def print_table(rows, results):
    print("%-9s %-58s %6s %6s %9s %13s" % ("rule", "family", "worst", "mean", "interval",
                                          "interval, max"))
    for row in rows:
        flag = "" if row["interval_max"] <= SPACING else "  over %d" % SPACING
        print("%-9s %-58s %6d %6.2f %9.3f %13.3f%s" % (row["rule"], row["family"], row["worst"],
                                                       row["mean"], row["interval"],
                                                       row["interval_max"], flag))
    print()
    for rule in RULES:
        for family, (builder, variants, restarts) in FAMILIES.items():
            if len(variants) > 1:
                for name, worst, mean, value in variant_rows(results, family, rule):
                    print("%-9s %-58s %6d %6.2f %9.3f" % (rule, "%s, %s" % (family, name), worst,
                                                          mean, value))
    print()


def main():
    parser = argparse.ArgumentParser(description="worst report latency streams of the block model")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--out", default=OUTPUT)
    parser.add_argument("--replay", metavar="FILE",
                        help="rerun only the searches that made the streams of FILE")
    arguments = parser.parse_args()

    began = time.time()
    seed = arguments.seed
    work = tasks(seed)
    workload_seeds = WORKLOAD_SEEDS
    if arguments.replay:
        work, workload_seeds = replayed_tasks(arguments.replay)
        seed = work[0][0]

    with Pool(arguments.processes) as pool:
        pending = pool.apply_async(find_workload_event, (workload_seeds,))
        results = pool.map(climb, work, chunksize=1)
        workload = pending.get()

    rows = summary(results)
    chosen = windows(rows, workload)
    write_file(arguments.out, seed, chosen)

    if not arguments.replay:
        print_table(rows, results)
    for number, entry in enumerate(chosen):
        print("stream %d: %-50s %4d events %3d cycles"
              % (number, entry["label"], len(entry["window"].events), entry["worst"]))
    print("%s written in %.0f s" % (arguments.out, time.time() - began))


if __name__ == "__main__":
    main()
