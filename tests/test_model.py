import json
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import cme_model  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def load(path):
    return json.loads(path.read_text())


def edited(case, variant):
    events = case["events"]
    replace = {int(index): event for index, event in variant.get("replace", {}).items()}
    drop = set(variant.get("drop", []))
    added = {}
    for index, event in variant.get("add", []):
        added.setdefault(index, []).append(event)
    result = []
    for index in range(len(events) + 1):
        result.extend(added.get(index, []))
        if index < len(events) and index not in drop:
            result.append(replace.get(index, events[index]))
    return {"threads": case.get("threads", cme_model.THREADS),
            "complete": variant.get("complete", case.get("complete", False)),
            "events": result}


def variants():
    for path in CASES:
        for variant in load(path).get("variants", []):
            yield pytest.param(path, variant, id=f"{path.stem}: {variant['name']}")


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_passes(path):
    mismatch = cme_model.check(load(path))
    assert mismatch is None, str(mismatch)


@pytest.mark.parametrize("path,variant", list(variants()))
def test_variant(path, variant):
    mismatch = cme_model.check(edited(load(path), variant))
    if variant["rule"] is None:
        assert mismatch is None, str(mismatch)
        return
    assert mismatch is not None, "checker passed a wrong trace"
    assert mismatch.rule == variant["rule"], str(mismatch)
    if "index" in variant:
        assert mismatch.index == variant["index"], str(mismatch)


# traces built in code

def call_beat(thread, function, count=0, data=0):
    return {"header": {"thread": thread, "function": function, "count": count}, "data": data}


def packet(t, thread, function, site, seq, tag, words=(), epoch=0, result=0, blocking=0):
    return {"t": t, "ev": "packet", "thread": thread, "function": function, "words": list(words),
            "site": site, "seq": seq, "tag": tag, "epoch": epoch, "result": result,
            "blocking": blocking}


def both_resets(later):
    events = [
        {"t": 20, "ev": "dut", "cs": {"0": call_beat(5, 0)}},
        {"t": 22, "ev": "dut", "cs": {"1": call_beat(6, 0)}},
        {"t": 30, "ev": "reset", "domain": "host", "level": 0},
        {"t": 32, "ev": "reset", "domain": "dut", "level": 0},
        {"t": 60, "ev": "reset", "domain": "host", "level": 1},
        {"t": 62, "ev": "reset", "domain": "dut", "level": 1},
        {"t": 70, "ev": "dut", "cs": {"0": call_beat(5, 1), "1": call_beat(6, 1)}},
    ]
    return {"complete": True, "events": events + later}


@pytest.mark.parametrize("later,rule", [
    ([packet(80, 5, 0, 0, 0, 0, epoch=1), packet(81, 5, 1, 0, 1, 1, epoch=1),
      packet(82, 6, 0, 1, 0, 2, epoch=1), packet(83, 6, 1, 1, 1, 3, epoch=1)], None),
    ([packet(80, 5, 1, 0, 1, 0, epoch=1), packet(81, 6, 1, 1, 1, 1, epoch=1)], None),
    ([packet(80, 5, 1, 0, 0, 0, epoch=1), packet(81, 6, 1, 1, 0, 1, epoch=1)], None),
    ([packet(80, 5, 1, 0, 0, 0, epoch=1), packet(81, 6, 0, 1, 0, 1, epoch=1)], "order"),
    ([packet(80, 5, 1, 0, 0, 0, epoch=1), packet(81, 6, 1, 1, 1, 1, epoch=1)], "sequence"),
    ([packet(80, 6, 0, 1, 0, 0, epoch=1), packet(81, 5, 1, 0, 0, 1, epoch=1)], "sequence"),
], ids=["both kept", "both flushed", "both lost", "lost call of a later site sent",
        "flushed after an earlier call was lost", "lost after a later call was kept"])
def test_host_and_dut_reset_together(later, rule):
    mismatch = cme_model.check(both_resets(later))
    if rule is None:
        assert mismatch is None, str(mismatch)
    else:
        assert mismatch is not None and mismatch.rule == rule, str(mismatch)


def test_return_slots_run_out():
    events = [{"t": 0, "ev": "apb_write", "addr": "0x014", "data": "0x1"},
              {"t": 10, "ev": "apb_read", "addr": "0x008", "data": 0}]
    for index in range(cme_model.SLOTS_PER_SITE + 1):
        events.append({"t": 20 + 2 * index, "ev": "dut", "cs": {"0": call_beat(index % 8, 0)}})
    mismatch = cme_model.check({"events": events})
    assert mismatch is not None and mismatch.rule == "ready", str(mismatch)
    assert mismatch.index == len(events) - 1
    assert cme_model.check({"events": events[:-1]}) is None


def test_queries_follow_events():
    engine = cme_model.Engine(threads=64)
    engine.apb_write(0, 0x014, 0x2)
    engine.apb_read(10, 0x008, 0)
    engine.dut_edge(20, {0: call_beat(3, 1, 1, 0x55), 1: call_beat(3, 0)})
    expected = engine.expected_calls()[3]
    assert [(row["site"], row["seq"], row["result"], row["must"]) for row in expected] == [
        (0, 0, 1, True), (1, 1, 0, True)]
    assert engine.expected_results(0) == [
        {"header": cme_model.result_header(3, 1), "data": None, "error": None, "call": 0}]
    beat = cme_model.header_beat(3, 1, 1, 0, 0, 9, 0, 1, 0)
    engine.call_beat(30, beat, 0)
    engine.call_beat(31, 0x55, 1)
    fields = cme_model.split_return_beat(cme_model.return_beat(0x99, 9, 0, 0))
    engine.host_return(40, **fields)
    assert engine.expected_results(0)[0]["data"] == 0x99
    assert engine.counters()["CALLS_SENT"] == 1
    assert engine.counters()["RETURNS_TAKEN"] == 1
    engine.reset(50, "dut", True)
    assert engine.expected_calls()[3][0]["must"] is False
    assert engine.expected_results(0) == []
    assert engine.stop_state()["stop_req"] == 0


def generated_trace(seed, steps=3000):
    """A legal trace written by driving one engine with its own expectations."""
    import random
    chooser = random.Random(seed)
    engine = cme_model.Engine()
    events = []

    def record(event):
        events.append(event)
        worlds = engine.apply(event)
        assert worlds == [engine]

    record({"t": 0, "ev": "apb_write", "addr": "0x014", "data": "0xA"})
    record({"t": 1, "ev": "apb_read", "addr": "0x008", "data": 0})
    pending = [None] * cme_model.SITES
    free_tags = list(range(cme_model.TAGS))
    sent = {}
    packet_beats = []
    headers = []
    for step in range(steps):
        moment = 10.0 + step
        if step % 2 == 0:
            beats = {}
            takes = {}
            for site in range(cme_model.SITES):
                if pending[site] is None and chooser.random() < 0.3:
                    thread = chooser.randrange(6)
                    function = chooser.randrange(4)
                    words = [chooser.getrandbits(64) for _ in range(chooser.randrange(4))]
                    pending[site] = [thread, function, words, 0]
                full = len(engine.expected_results(site)) >= cme_model.SLOTS_PER_SITE
                if pending[site] is not None and not full and chooser.random() < 0.8:
                    thread, function, words, taken = pending[site]
                    last = taken >= len(words) - 1
                    beat = {"data": words[taken] if words else 0, "last": int(last)}
                    if last:
                        beat["header"] = {"thread": thread, "function": function, "count": len(words)}
                        pending[site] = None
                    else:
                        pending[site][3] += 1
                    beats[str(site)] = beat
                rows = engine.expected_results(site)
                if rows and rows[0]["data"] is not None and chooser.random() < 0.5:
                    takes[str(site)] = {"data": rows[0]["data"], "header": rows[0]["header"],
                                        "error": rows[0]["error"]}
            record({"t": moment, "ev": "dut", "cs": beats, "rp": takes})
        if packet_beats:
            tdata, tlast = packet_beats.pop(0)
            record({"t": moment, "ev": "beat", "tdata": tdata, "tlast": tlast})
        else:
            ready = [rows[0] for rows in engine.expected_calls().values()
                     if len(sent.get(rows[0]["thread"], [])) < 8]
            if ready and free_tags and chooser.random() < 0.7:
                row = chooser.choice(ready)
                tag = free_tags.pop(chooser.randrange(len(free_tags)))
                sent.setdefault(row["thread"], []).append(tag)
                header = cme_model.header_beat(row["thread"], row["function"], row["count"],
                                               row["site"], row["seq"], tag, row["blocking"],
                                               row["result"], 0 if row["epoch"] is None else row["epoch"])
                beats = [header] + cme_model.data_beats(row["words"])
                packet_beats = [(tdata, int(index == len(beats) - 1))
                                for index, tdata in enumerate(beats)]
                tdata, tlast = packet_beats.pop(0)
                headers.append(len(events))
                record({"t": moment, "ev": "beat", "tdata": tdata, "tlast": tlast})
        threads = [thread for thread, tags in sent.items() if tags]
        if threads and chooser.random() < 0.3:
            thread = chooser.choice(threads)
            tag = sent[thread].pop(0)
            free_tags.append(tag)
            # the epoch after power-on is free, and this trace takes 0
            record({"t": moment + 0.5, "ev": "return", "tag": tag, "epoch": 0,
                    "result": chooser.getrandbits(64), "error": 0})
    return {"complete": False, "events": events}, headers


def test_generated_trace_passes_and_a_changed_sequence_fails():
    started = time.monotonic()
    trace, headers = generated_trace(seed=7)
    assert cme_model.check(trace) is None
    assert len(headers) > 200
    target = headers[len(headers) // 2]
    trace["events"][target] = dict(trace["events"][target],
                                   tdata=trace["events"][target]["tdata"] ^ (1 << 18))
    mismatch = cme_model.check(trace)
    assert mismatch is not None and mismatch.rule == "sequence", str(mismatch)
    assert mismatch.index == target
    assert time.monotonic() - started < 20


def test_too_many_readings_fail(monkeypatch):
    monkeypatch.setattr(cme_model, "MAX_INTERPRETATIONS", 1)
    mismatch = cme_model.check(load(ROOT / "tests" / "cases" / "return_before_host_reset.json"))
    assert mismatch is not None and mismatch.rule == "undecided", str(mismatch)


# STATUS bit 3 against a clocked synchronizer

def acknowledged_stop(rise, fall, reads):
    """A stop acknowledged at `rise` and released at `fall`, with the given STATUS reads (time, setup, data)."""
    events = [
        {"t": 0, "ev": "apb_write", "addr": "0x010", "data": "0x8"},
        {"t": 20, "ev": "dut", "cs": {"0": call_beat(1, 3)}},
        {"t": 22, "ev": "dut"},
        {"t": 22.5, "ev": "stop_req", "level": 1},
        packet(30, 1, 3, 0, 0, 0, result=1, blocking=1),
        {"t": 40, "ev": "return", "tag": 0, "epoch": 0, "result": 5, "error": 0},
        {"t": rise, "ev": "stop_ack", "level": 1},
        {"t": fall - 2, "ev": "stop_req", "level": 0},
        {"t": fall, "ev": "stop_ack", "level": 0},
    ]
    for moment, setup, data in reads:
        events.append({"t": moment, "setup": setup, "ev": "apb_read", "addr": "0x008", "data": data})
    events.sort(key=lambda event: event["t"])
    end = max(event["t"] for event in events) + 10
    events.append({"t": end, "ev": "dut", "rp": {"0": {"data": 5, "header": {"thread": 1, "function": 3},
                                                       "error": 0}}})
    return {"complete": True, "events": events}


def clocked_reads(stages, phase, rise, fall, count=40):
    """Back-to-back reads at every apb_clk edge, each showing stop_ack as a chain of `stages` flops held it."""
    period = cme_model.APB_PERIOD_NS
    edges = [phase + period * index for index in range(count + 2)]
    reads = []
    for index in range(stages + 1, count):
        sampled = edges[index - stages]
        level = int(rise < sampled < fall)
        reads.append((edges[index + 1], edges[index], level << 3))
    return reads


@pytest.mark.parametrize("stages,rule", [(2, None), (3, None), (1, "apb"), (0, "apb"), (4, "apb")],
                         ids=["two flops", "first edge missed", "one flop", "no synchronizer", "three flops"])
@pytest.mark.parametrize("phase", [41.0, 43.5, 47.9])
def test_status_ack_bit_follows_within_the_bound(stages, rule, phase):
    rise, fall = 103.0, 247.0
    trace = acknowledged_stop(rise, fall, clocked_reads(stages, phase, rise, fall))
    mismatch = cme_model.check(trace)
    if rule is None:
        assert mismatch is None, str(mismatch)
    else:
        assert mismatch is not None and mismatch.rule == rule, str(mismatch)
        assert "STATUS bit 3" in mismatch.message


@pytest.mark.parametrize("setup,data,rule", [
    (235, 0, None), (285, 0, None), (285, 8, None), (295, 0, "apb"), (295, 8, None),
], ids=["first read after the reset", "last read that may refill", "refilled early",
        "still low after the refill", "refilled"])
def test_status_ack_bit_after_an_apb_reset(setup, data, rule):
    trace = acknowledged_stop(103.0, 400.0, [(setup + 10, setup, data)])
    events = trace["events"]
    position = next(index for index, event in enumerate(events) if event["t"] > 200)
    events[position:position] = [{"t": 200, "ev": "reset", "domain": "apb", "level": 0},
                                 {"t": 225, "ev": "reset", "domain": "apb", "level": 1}]
    mismatch = cme_model.check(trace)
    if rule is None:
        assert mismatch is None, str(mismatch)
    else:
        assert mismatch is not None and mismatch.rule == rule, str(mismatch)
