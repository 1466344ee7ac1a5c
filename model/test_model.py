import os
import random
import sys
from collections import defaultdict

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erg_model as model
import gen_streams
import gen_vectors
import trace as message_trace

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
STREAMS = os.environ.get("LATENCY_STREAMS", os.path.join(CASES, "latency_streams.hex"))


def template(sender, target, enabled=True):
    word = bytearray(16)
    word[0:len(sender)] = sender
    word[7:7 + len(target)] = target
    word[14] = 1 if enabled else 0
    return int.from_bytes(word, "little")


def small_tables():
    tables = model.Tables()
    tables.write(model.TABLE_TEMPLATE, 0x011, template(b"ABC", b"XY"))
    tables.write(model.TABLE_TEMPLATE, 0x022, template(b"\0QQ", b"TARGET7"))
    tables.write(model.TABLE_TEMPLATE, 0x033, template(b"DC", b"D", enabled=False))
    tables.write(model.TABLE_TEMPLATE, 0x044, template(b"SELF", b"M"))
    tables.write(model.TABLE_SEQUENCE, 0x011, 100)
    tables.write(model.TABLE_SEQUENCE, 0x022, model.SEQUENCE_MASK)
    tables.write(model.TABLE_SEQUENCE, 0x044, 7)
    tables.write(model.TABLE_FEE, 5, 0x0706050403020100)
    tables.write(model.TABLE_FEE, 6, 0x1716151413121110)
    tables.write(model.TABLE_SUBSCRIPTION, 5, model.subscription_word([None, 0x022]))
    tables.write(model.TABLE_SUBSCRIPTION, 6, model.subscription_word([0x033, 0x011]))
    return tables


# message format

def test_message_layout():
    body = bytes(range(64))
    data = model.build_message(template(b"ABC", b"XY").to_bytes(16, "little"),
                               0x01020304, 0x5A, model.SIDE_BUY, False, body)
    assert data[0:8] == b"FIXT.1.1"
    assert data[8] == 77
    assert data[9] == 0x38
    assert data[10:14] == bytes([1, 2, 3, 4])
    assert data[14] == 0x5A
    assert data[15] == 0x31
    assert data[16] == 0x32
    assert data[17:22] == b"ABCXY"
    assert data[22:86] == body
    assert data[86] == sum(data[:86]) & 0xFF
    assert data[87:] == bytes(9)


def test_zero_length_compid_and_drop_copy_flag():
    data = model.build_message(template(b"\0QQ", b"TARGET7").to_bytes(16, "little"),
                               5, 0, model.SIDE_SELL, True, bytes(64))
    assert data[16] == 0x80 | 1 << 4 | 7
    assert data[17:25] == b"\0TARGET7"
    assert data[8] == 72 + 8
    assert data[89] == sum(data[:89]) & 0xFF


def test_body_offsets():
    offsets = set()
    for sender in range(8):
        for target in range(8):
            word = template(b"S" * sender, b"T" * target).to_bytes(16, "little")
            data = model.build_message(word, 0, 0, model.SIDE_BUY, False, b"\xee" * 64)
            offsets.add(data.index(b"\xee" * 64))
    assert offsets == set(range(19, 32))


# numbering and order

def test_creation_order_and_numbering():
    tables = small_tables()
    function = model.FunctionModel(tables)
    event = model.Event(0x044, 5, 0x044, 6, 3, bytes(64), reserved=(1 << 255) | (1 << 12))
    messages = function.take(event)
    assert [(m.session, m.sequence) for m in messages] == [
        (0x044, 7), (0x044, 8), (0x022, model.SEQUENCE_MASK), (0x011, 100)]
    assert [m.data[14] for m in messages] == [0x03, 0x13, 0x03, 0x13]
    assert [m.data[15] for m in messages] == [0x31, 0x32, 0x31, 0x32]
    assert function.drop_count == 1
    assert function.dead_subscription
    assert tables.sequence[0x033] == 0

    messages = function.take(event)
    assert [m.sequence for m in messages] == [9, 10, 0, 101]


def test_b_stepping_wrap():
    tables = small_tables()
    function = model.FunctionModel(tables, wrap_to=1)
    event = model.Event(0x022, 0, 0x022, 0, 0, bytes(64))
    assert [m.sequence for m in function.take(event)] == [model.SEQUENCE_MASK, 1]


def test_event_beats_round_trip():
    rng = random.Random(3)
    event = model.Event(0x3FF, 0xAB, 0x001, 0x00, 7, bytes(rng.getrandbits(8) for _ in range(64)),
                        rng.getrandbits(256))
    again = model.Event.from_beats(event.beats())
    assert (again.buy_session, again.buy_firm, again.sell_session, again.sell_firm,
            again.instrument_class, again.body) == (0x3FF, 0xAB, 0x001, 0x00, 7, event.body)


# timing

@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_single_event_latency(lanes):
    tables, events = model.make_mix("repeated", 1)
    block = model.Block(tables, events, lanes)
    block.run()
    assert model.report_latency(block) == {0: 10}


def test_repeated_mix_rate_and_latency():
    tables, events = model.make_mix("repeated", 400)
    result = model.measure(tables, events, 4, spacing=5)
    assert result["interval"] <= 5.0
    assert result["latency"] == 10
    assert result["paced_max"] <= 11


def test_workload_mix_rate_and_loaded_latency():
    tables, events = model.make_mix("workload", 1000)
    block = model.Block(tables, events, 4)
    block.run()
    assert (block.accepted[750] - block.accepted[250]) / 500 <= 5.0
    paced = model.Block(tables, events, 4, spacing=5)
    paced.run()
    latency = model.report_latency(paced)
    loaded = [latency[event] for event in range(100, 1000)]
    assert min(loaded) == 10
    assert sum(value > 11 for value in loaded) <= len(loaded) // 100


def test_expansion_request_cycles():
    tables, events = model.make_mix("repeated", 1)
    block = model.Block(tables, events, 4)
    queued = {}
    while not block.idle():
        block.step()
        for bank in block.banks:
            for message in bank.requests:
                queued.setdefault(message.position, block.cycle - block.accepted[0])
    assert queued == {0: 4, 1: 5, 2: 5, 3: 5, 4: 6, 5: 6}


def test_lane_load_counts_beats():
    tables, events = model.make_mix("repeated", 1)
    block = model.Block(tables, events, 4)
    before = [0] * len(block.lanes)
    steps = set()
    while not block.idle():
        block.step()
        after = [lane.load() for lane in block.lanes]
        steps |= {new - old for new, old in zip(after, before)}
        before = after
    assert steps <= {model.BEATS, model.BEATS - 1, 0, -1}
    assert {model.BEATS, -1} <= steps
    assert before == [0] * len(block.lanes)


def check_ports(block):
    open_message = {}
    for edge, port, message, beat in block.transferred:
        if beat == 0:
            assert port not in open_message
            open_message[port] = message
        else:
            assert open_message[port] is message
        if beat == model.BEATS - 1:
            del open_message[port]
    assert not open_message


@pytest.mark.parametrize("mix,lanes,ready", [
    ("random", 4, 1.0), ("random", 3, 0.5), ("random", 5, 0.5),
    ("selfmatch", 4, 0.7), ("dropcopy", 5, 0.7), ("repeated", 4, 0.3),
])
def test_timing_matches_function(mix, lanes, ready):
    tables, events = model.make_mix(mix, 150, seed=5)
    golden = model.FunctionModel(tables.copy()).run(events)
    block = model.Block(tables, events, lanes, ready=model.ready_pattern(ready, 9))
    delivered = block.run()

    expected = defaultdict(list)
    for message in golden:
        expected[message.session].append((message.sequence, message.data))
    seen = defaultdict(list)
    for message in sorted(delivered, key=lambda message: message.started):
        seen[message.session].append(message)
    assert set(seen) == set(expected)
    for session, messages in seen.items():
        assert [(m.sequence, m.data) for m in messages] == expected[session]
        starts = [m.started for m in messages]
        assert all(later > earlier for earlier, later in zip(starts, starts[1:]))
    check_ports(block)


# vectors

def read_words(path, bits):
    with open(path) as handle:
        lines = handle.read().split()
    assert all(len(line) == bits // 4 for line in lines)
    words = [int(line, 16) for line in lines]
    assert words[0] == len(words) - 1
    return words[1:]


def test_vectors(tmp_path):
    old_argv = sys.argv
    sys.argv = ["gen_vectors.py", "--out", str(tmp_path)]
    try:
        gen_vectors.main()
    finally:
        sys.argv = old_argv

    for name in ("model_tables.hex", "model_events.hex", "model_messages.hex"):
        assert os.path.getsize(tmp_path / name) < 100000
        committed = os.path.join(CASES, name)
        if os.path.exists(committed):
            with open(committed) as handle:
                assert handle.read() == (tmp_path / name).read_text()

    tables = model.Tables()
    enabled_before_template = set()
    for word in read_words(tmp_path / "model_tables.hex", 152):
        table, index = word >> 144, word >> 128 & 0x3FF
        if table == model.TABLE_SEQUENCE:
            enabled_before_template.add(index)
        if table == model.TABLE_TEMPLATE:
            assert index in enabled_before_template
        tables.write(table, index, word & model.WORD128_MASK)

    events = []
    for word in read_words(tmp_path / "model_events.hex", 768):
        beats = [word >> 256 * k & ((1 << 256) - 1) for k in range(3)]
        events.append(model.Event.from_beats(beats))
    messages = model.FunctionModel(tables).run(events)

    words = read_words(tmp_path / "model_messages.hex", 784)
    assert [(word >> 768, word & ((1 << 768) - 1)) for word in words] == [
        (m.session, int.from_bytes(m.data, "little")) for m in messages]

    wrapped = [m for m in messages if m.sequence == 0]
    assert wrapped
    assert any(event.buy_session == event.sell_session for event in events)
    assert any(event.buy_firm == event.sell_firm for event in events)
    assert {event.instrument_class for event in events} == set(range(8))


# dispatch and lanes

def test_single_event_lane_timing():
    tables, events = model.make_mix("repeated", 1)
    block = model.Block(tables, events, 4)
    queued = {}
    output = {}
    while not block.idle():
        block.step()
        for lane in block.lanes:
            for message in lane.queue:
                queued.setdefault(message.position, block.cycle)
            for message, beat in lane.output:
                if beat == 0:
                    output.setdefault(message.position, block.cycle)
    assert queued[0] - block.accepted[0] == 7
    assert output[0] - block.accepted[0] == 9


@pytest.mark.parametrize("mix,lanes,ready", [("random", 4, 1.0), ("selfmatch", 5, 0.6)])
def test_dispatch_and_output_rules(mix, lanes, ready):
    tables, events = model.make_mix(mix, 100, seed=2)
    block = model.Block(tables, events, lanes, ready=model.ready_pattern(ready, 4))
    pushed_before = set()
    while not block.idle():
        before = [(len(lane.queue), lane.context) for lane in block.lanes]
        block.step()
        pushed = set()
        for index, lane in enumerate(block.lanes):
            assert len(lane.queue) <= model.LANE_DEPTH
            assert len(lane.output) <= model.OUTPUT_BEATS
            taken = lane.context is not None and lane.context is not before[index][1]
            if len(lane.queue) + taken > before[index][0]:
                pushed.add(index)
        assert len(pushed) <= 2
        assert not pushed & pushed_before
        pushed_before = pushed


# latency streams

def test_latency_streams_parse():
    with open(STREAMS) as handle:
        assert handle.readline().startswith("// written by model/gen_streams.py")
    streams = gen_streams.read_streams(STREAMS)
    assert 1 <= len(streams) <= gen_streams.MAX_STREAMS
    assert sum(len(entry["stream"].events) for entry in streams) <= gen_streams.MAX_EVENTS
    assert [entry["number"] for entry in streams] == list(range(len(streams)))
    for entry in streams:
        stream = entry["stream"]
        assert entry["spacing"] == gen_streams.SPACING
        assert entry["reserved"] == 0
        assert stream.events
        used = {firm for event in stream.events for firm in (event[1], event[3])}
        assert set(stream.firms) == used


def test_latency_streams_full_fan_out_without_conflicts():
    for entry in gen_streams.read_streams(STREAMS):
        assert gen_streams.problems(entry["stream"]) == [], "stream %d" % entry["number"]


def test_latency_streams_model_figures():
    for entry in gen_streams.read_streams(STREAMS):
        figures = gen_streams.latencies(entry["stream"], entry["spacing"])
        assert figures[-1] == max(figures) == entry["latency"], "stream %d" % entry["number"]


def test_stream_checker_finds_bad_events(tmp_path):
    conflict = gen_streams.Stream({0: (0x004, 0x008), 1: (0x001, 0x002)},
                                  [(0, 1, 0x003, 0, 0x00C)])
    short = gen_streams.Stream({0: (0x004,), 1: (0x001, 0x002)}, [(0, 1, 0x003, 0, 0x00D)])
    path = tmp_path / "bad.hex"
    gen_streams.write_file(str(path), 1, [
        {"label": "conflict", "worst": 10, "origin": "hand", "window": conflict},
        {"label": "one copy", "worst": 10, "origin": "hand", "window": short}])
    streams = gen_streams.read_streams(str(path))
    assert gen_streams.problems(streams[0]["stream"]) == [
        "event 0: bank conflict, 3 messages on bank 0"]
    assert gen_streams.problems(streams[1]["stream"]) == [
        "event 0: firm 0 has fewer than two subscriptions"]


def test_latency_streams_regenerate(tmp_path):
    old_argv = sys.argv
    sys.argv = ["gen_streams.py", "--replay", STREAMS, "--out", str(tmp_path / "streams.hex")]
    try:
        gen_streams.main()
    finally:
        sys.argv = old_argv
    with open(STREAMS) as handle:
        assert handle.read() == (tmp_path / "streams.hex").read_text()


def test_trace_of_an_idle_event():
    tables, events = model.make_mix("repeated", 1)
    block = message_trace.TracedBlock(tables, events, 4)
    block.run()
    record = block.records[(0, 0)]
    edges = {column: edge - block.accepted[0] for column, edge in record.edges.items()}
    assert edges == {"push": 4, "issue": 5, "loop": 6, "lane": 7, "build": 8, "out": 9,
                     "permit": 6, "port": 10}
    assert record.waits == []
    assert [wait[1] for wait in block.records[(0, 1)].waits] == [
        "expansion: sell firm's fee word not read yet"]


# session 0x00e takes the buy firm's first copy and the sell firm's first copy, and the first one's
# port is held until cycle 16
def test_trace_of_a_port_wait():
    tables, events = model.make_mix("dropcopy", 1)
    block = message_trace.TracedBlock(tables, events, 4, ready=lambda port, cycle: port != 2 or cycle >= 16)
    block.run()
    origin = block.accepted[0]
    record = block.records[(0, 4)]
    edges = {column: edge - origin for column, edge in record.edges.items()}
    assert edges == {"push": 6, "issue": 7, "loop": 8, "lane": 10, "build": 12, "out": 13,
                     "permit": 16, "port": 16}
    assert [(cycle - origin, reason) for cycle, reason in record.waits[-2:]] == [
        (14, "port 1: waits for 0.buy copy 0 (port 2)"), (15, "port 1: waits for 0.buy copy 0 (port 2)")]
    assert block.records[(0, 2)].edges["port"] - origin == 11
    assert model.report_latency(block)[0] == 10


# event 3 of stream 7 as the RTL trace printed it on release 1.0's RTL
RTL_LINES = """\
event 3: descriptor at edge 15 of the stream, taken by expansion at +3, first report latency 12
message          session    push  issue   loop   lane  build    out permit   port
3.buy             0x3af      +4     +5     +6     +7     +8     +9    +11    +12  lane 2
3.sell            0x3e6      +5     +6     +7     +8     +9    +10     +7    +11  lane 0
3.buy copy 0      0x3d1      +5     +6     +7     +8     +9    +10     +7    +11  lane 3
3.buy copy 1      0x3e6      +5     +7     +8    +10    +12    +13    +12    +14  lane 0
3.sell copy 0     0x2b0      +6     +7     +8     +9    +11    +12     +8    +13  lane 1
3.sell copy 1     0x245      +6     +7     +8     +9    +13    +14     +8    +15  lane 2
"""


def test_trace_compare_with_rtl(tmp_path):
    path = tmp_path / "rtl.txt"
    path.write_text(RTL_LINES)
    entry = gen_streams.read_streams(STREAMS)[7]
    stream = entry["stream"]
    results = {}
    for rule in ("transfer", "wait"):
        block = message_trace.TracedBlock(stream.tables(), stream.model_events(), 4,
                                          spacing=entry["spacing"], start_rule=rule)
        block.run()
        results[rule] = message_trace.compare(block, *message_trace.read_rtl_trace(str(path)))
    assert results["transfer"] == ["1 events, 6 messages, 0 messages differ"]
    assert results["wait"][0] == "1 events, 6 messages, 4 messages differ"
    assert "event 3 latency: model 10, RTL 12" in results["wait"]
    assert "3.buy            model permit +10, RTL +11; port +10, RTL +12" in results["wait"]
