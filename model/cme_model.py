import copy
import json
import math
from dataclasses import dataclass, field

THREADS = 64
SITES = 4
SLOTS_PER_SITE = 32
TAGS = 256
SEQUENCE_MODULO = 256
COUNT_LAG_NS = 40.0
CONFIG_LAG_NS = 40.0
RETURN_LOSS_NS = 40.0
APB_PERIOD_NS = 10.0
APB_RESET_REFILL_EDGES = 6
APB_RESET_UNCOUNTED_NS = 5 * APB_PERIOD_NS
ACK_HISTORY_NS = 200.0
MAX_INTERPRETATIONS = 512
DRAIN_READINGS = 16

DOMAINS = ("core", "host", "dut", "apb")
WORD_MASK = (1 << 64) - 1
REGISTER_MASK = (1 << 32) - 1

ID_VALUE = 0x434D4502
CONFIG_RESET = 0x00000008
REGISTERS = {
    0x000: "ID",
    0x004: "CONFIG",
    0x008: "STATUS",
    0x010: "ATTR_BLOCKING",
    0x014: "ATTR_RESULT",
    0x020: "CALLS_DROPPED",
    0x024: "RETURNS_DROPPED",
    0x028: "SEQUENCE_ERRORS",
    0x02C: "CALLS_SENT",
    0x030: "RETURNS_TAKEN",
    0x034: "STOPS",
}
COUNTERS = ("CALLS_DROPPED", "RETURNS_DROPPED", "SEQUENCE_ERRORS",
            "CALLS_SENT", "RETURNS_TAKEN", "STOPS")
READ_ONLY = ("ID", "STATUS")


class Mismatch(Exception):
    def __init__(self, rule, message):
        super().__init__(message)
        self.rule = rule
        self.message = message
        self.index = None
        self.time = None

    def __str__(self):
        where = ""
        if self.index is not None:
            where = f"event {self.index} at {self.time} ns: "
        return f"{where}{self.rule}: {self.message}"


# field layouts

def call_header(thread, function, count):
    return (thread << 9) | (function << 4) | count


def result_header(thread, function):
    return (thread << 9) | (function << 4)


def split_call_header(header):
    return (header >> 9) & 0x7F, (header >> 4) & 0x1F, header & 0xF


def header_beat(thread, function, count, site, seq, tag, blocking, result, epoch):
    return (thread | (function << 7) | (count << 12) | (site << 16) | (seq << 18)
            | (tag << 26) | (int(blocking) << 34) | (int(result) << 35)
            | ((epoch & REGISTER_MASK) << 64))


def split_header_beat(tdata):
    return {
        "thread": tdata & 0x7F,
        "function": (tdata >> 7) & 0x1F,
        "count": (tdata >> 12) & 0xF,
        "site": (tdata >> 16) & 0x3,
        "seq": (tdata >> 18) & 0xFF,
        "tag": (tdata >> 26) & 0xFF,
        "blocking": (tdata >> 34) & 1,
        "result": (tdata >> 35) & 1,
        "epoch": (tdata >> 64) & REGISTER_MASK,
        "reserved": ((tdata >> 36) & ((1 << 28) - 1)) | (tdata >> 96),
    }


def data_beats(words):
    beats = []
    for index in range(0, len(words), 2):
        low = words[index] & WORD_MASK
        high = words[index + 1] & WORD_MASK if index + 1 < len(words) else 0
        beats.append(low | (high << 64))
    return beats


def return_beat(result, tag, error, epoch):
    return ((result & WORD_MASK) | (tag << 64) | (int(error) << 72)
            | ((epoch & REGISTER_MASK) << 96))


def split_return_beat(tdata):
    return {
        "result": tdata & WORD_MASK,
        "tag": (tdata >> 64) & 0xFF,
        "error": (tdata >> 72) & 1,
        "epoch": (tdata >> 96) & REGISTER_MASK,
        "reserved": (tdata >> 73) & ((1 << 23) - 1),
    }


@dataclass(eq=False)
class Call:
    number: int
    site: int
    thread: int
    function: int
    words: tuple
    blocking: bool
    result: bool
    edge: int
    state: str = "waiting"
    seq: int | None = None
    tag: int | None = None
    slot_live: bool = False
    value: tuple | None = None
    group: int | None = None
    position: int | None = None
    flush_marks: set = field(default_factory=set)

    @property
    def count(self):
        return len(self.words)

    def describe(self):
        return (f"call {self.number} (site {self.site}, thread {self.thread}, "
                f"function {self.function}, {self.count} words)")


class Engine:
    """One consistent reading of the trace seen so far.

    Every event method returns the list of engines that agree with the trace
    after the event (usually [self]) or raises Mismatch.  Where the ports leave
    an internal choice open, such as how far the input queue had drained at a
    dut reset, the engine keeps the calls concerned as uncertain and splits
    only when a later observation needs the answer.
    """

    def __init__(self, threads=THREADS):
        self.threads = threads
        self.time = -math.inf
        self.edge = 0
        self.in_reset = dict.fromkeys(DOMAINS, False)
        self.unstepped = set()
        self.epoch = None
        self.serial = 0
        self.numbered = 0

        # call sites and threads
        self.site_words = [[] for _ in range(SITES)]
        self.waiting = {}
        self.outstanding = {}
        self.next_seq = {}
        self.tags = {}
        self.rings = [[] for _ in range(SITES)]
        self.blocking = []
        self.groups = {}
        self.dropped = []
        self.recent_returns = []

        # outbound packet in progress
        self.packet = None
        self.packet_beats = []
        self.packet_cut_by_reset = False

        # registers
        self.config = CONFIG_RESET
        self.config_history = [(-math.inf, CONFIG_RESET)]
        self.attr = [0, 0]
        self.site_attr = (0, 0)
        self.attr_pending = []
        self.settled = dict.fromkeys(COUNTERS, 0)
        self.counted = {name: [] for name in COUNTERS}
        self.maybe_counted = {name: [] for name in COUNTERS}
        self.cleared = {name: (-math.inf, -math.inf) for name in COUNTERS}
        self.apb_reset_start = None
        self.apb_reset_end = -math.inf

        # clock stop
        self.stop_req = False
        self.stop_ack = False
        self.rise_by = None
        self.rise_for = None
        self.extra_owed = False
        self.extra_allowed = False
        self.released_by_reset = False
        self.ack_history = [(-math.inf, False)]

    def copy(self):
        return copy.deepcopy(self)

    # trace events

    def apply(self, event):
        kind = event["ev"]
        time = float(event.get("t", self.time))
        if time < self.time:
            raise Mismatch("trace", f"event time {time} ns goes backwards")
        if kind == "dut":
            beats = {int(site): beat for site, beat in event.get("cs", {}).items()}
            takes = {int(site): take for site, take in event.get("rp", {}).items()}
            return self.dut_edge(time, beats, takes)
        if kind == "beat":
            return self.call_beat(time, number(event["tdata"]), int(event.get("tlast", 0)))
        if kind == "return":
            if "tdata" in event:
                fields = split_return_beat(number(event["tdata"]))
            else:
                fields = {key: number(event.get(key, 0))
                          for key in ("result", "tag", "error", "epoch")}
                fields["reserved"] = 0
            return self.host_return(time, **fields)
        if kind == "apb_write":
            return self.apb_write(time, number(event["addr"]), number(event["data"]),
                                  number(event.get("strb", 0xF)), optional(event, "slverr"))
        if kind == "apb_read":
            setup = float(event["setup"]) if "setup" in event else None
            return self.apb_read(time, number(event["addr"]), optional(event, "data"),
                                 optional(event, "slverr"), setup)
        if kind == "reset":
            return self.reset(time, event["domain"], int(event["level"]) == 0)
        if kind == "stop_req":
            return self.stop_request(time, int(event["level"]))
        if kind == "stop_ack":
            return self.stop_acknowledge(time, int(event["level"]))
        raise Mismatch("trace", f"unknown event kind {kind!r}")

    def dut_edge(self, time, beats=None, takes=None):
        self.time = time
        if self.stop_ack:
            raise Mismatch("trace", "dut_clk edge while stop_ack is high")
        self.edge += 1
        if self.rise_by is not None and self.edge >= self.rise_by and not self.stop_req:
            raise Mismatch("stop", "stop_req still low at the second dut_clk edge after "
                           f"blocking {self.rise_for.describe()} was accepted")
        worlds = [self]

        # beats taken at this edge, site 0 first
        for site in sorted(beats or {}):
            beat = beats[site]
            worlds = spread(worlds, lambda world: world._accept_beat(site, beat))

        # results taken at this edge
        for site in sorted(takes or {}):
            take = takes[site]
            worlds = spread(worlds, lambda world: world._take_result(
                site, number(take.get("data", 0)), beat_header(take.get("header", 0)),
                number(take.get("error", 0))))
        return worlds

    def call_beat(self, time, tdata, tlast):
        self.time = time
        if self.in_reset["host"]:
            raise Mismatch("ready", "outbound beat while the host domain is in reset")
        if self.packet is not None:
            return self._data_beat(tdata, tlast)
        if self.in_reset["core"]:
            raise Mismatch("packet", "a new packet started while the core domain is in reset")
        return self._header_beat(split_header_beat(tdata), tlast)

    def host_return(self, time, result, tag, error, epoch, reserved=0):
        self.time = time
        for domain in ("host", "core"):
            if self.in_reset[domain]:
                raise Mismatch("ready", f"return taken while the {domain} domain is in reset")
        if reserved:
            raise Mismatch("trace", "return beat has nonzero reserved bits")
        self.recent_returns = [entry for entry in self.recent_returns
                               if entry[0] > time - RETURN_LOSS_NS]
        call = self.tags.get(tag)
        if epoch != self.epoch or call is None:
            self._count("RETURNS_DROPPED")
            self.recent_returns.append((time, None, ["RETURNS_DROPPED"]))
            return [self]
        del self.tags[tag]
        self._count("RETURNS_TAKEN")
        queue = self.outstanding[call.thread]
        # answers are checked by place: the k-th answer must carry the k-th call's sequence number
        expected = (self.next_seq.get(call.thread, 0) - len(queue)) % SEQUENCE_MODULO
        failed = call.seq != expected
        if failed:
            self._count("SEQUENCE_ERRORS")
        self.recent_returns.append(
            (time, call, ["RETURNS_TAKEN"] + (["SEQUENCE_ERRORS"] if failed else [])))
        queue.remove(call)
        call.state = "answered"
        if call.result and call.slot_live:
            call.value = (result & WORD_MASK, int(bool(error) or failed))
        return [self]

    def apb_write(self, time, address, data, strobe=0xF, slverr=None):
        self.time = time
        self._apb_ready()
        name = REGISTERS.get(address)
        error = name is None or name in READ_ONLY
        if slverr is not None and bool(slverr) != error:
            raise Mismatch("apb", f"write to 0x{address:03X} gave pslverr = {slverr}, "
                           f"expected {int(error)}")
        if error:
            return [self]
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        merge = lambda old: (old & ~mask) | (data & mask)
        if name == "CONFIG":
            self.config = merge(self.config)
            self.config_history.append((time, self.config))
        elif name == "ATTR_BLOCKING":
            self.attr[0] = merge(self.attr[0])
            self.attr_pending.append(tuple(self.attr))
        elif name == "ATTR_RESULT":
            self.attr[1] = merge(self.attr[1])
            self.attr_pending.append(tuple(self.attr))
        else:
            self._clear(name, time, time)
        return [self]

    def apb_read(self, time, address, data=None, slverr=None, setup=None):
        self.time = time
        self._apb_ready()
        name = REGISTERS.get(address)
        error = name is None
        if slverr is not None and bool(slverr) != error:
            raise Mismatch("apb", f"read of 0x{address:03X} gave pslverr = {slverr}, "
                           f"expected {int(error)}")
        if error or data is None:
            return [self]
        fixed = {"ID": ID_VALUE, "CONFIG": self.config,
                 "ATTR_BLOCKING": self.attr[0], "ATTR_RESULT": self.attr[1]}
        if name in fixed and data != fixed[name]:
            raise Mismatch("apb", f"{name} read 0x{data:08X}, expected 0x{fixed[name]:08X}")
        if name == "STATUS":
            if data >> 4:
                raise Mismatch("apb", f"STATUS read 0x{data:08X} with reserved bits set")
            self._check_ack_bit(time, time - APB_PERIOD_NS if setup is None else setup, data >> 3 & 1)
            if not data & 1 and self.attr_pending:
                self.site_attr = self.attr_pending[-1]
                self.attr_pending = []
        if name in COUNTERS:
            low, high = self.counter_range(name, time)
            if (data - low) & REGISTER_MASK > high - low:
                raise Mismatch("counter", f"{name} read {data}, expected "
                               + (f"{low}" if low == high else f"{low} to {high}"))
        return [self]

    def reset(self, time, domain, asserted):
        self.time = time
        if domain not in DOMAINS:
            raise Mismatch("trace", f"unknown reset domain {domain!r}")
        if self.in_reset[domain] == asserted:
            raise Mismatch("trace", f"{domain} reset already {'asserted' if asserted else 'released'}")
        self.in_reset[domain] = asserted
        if asserted:
            if domain == "host" and self.in_reset["core"]:
                self.unstepped.add("host")
            worlds = self._return_losses() if domain in ("core", "host") else [self]
            for world in worlds:
                getattr(world, f"_{domain}_reset")()
            return worlds

        # release
        if domain in ("core", "host"):
            if domain in self.unstepped:
                self.unstepped.discard(domain)
            elif self.epoch is not None:
                self.epoch = (self.epoch + 1) & REGISTER_MASK
        if domain in ("core", "dut") and self.stop_req:
            raise Mismatch("stop", f"stop_req still high at the end of the {domain} reset")
        if domain == "apb":
            self.apb_reset_end = time
            self.site_attr = (0, 0)
            self.attr_pending = []
            for name in COUNTERS:
                self._clear(name, self.apb_reset_start, time + APB_RESET_UNCOUNTED_NS)
        return [self]

    def stop_request(self, time, level):
        self.time = time
        if bool(level) == self.stop_req:
            raise Mismatch("trace", f"stop_req event repeats level {level}")
        if level:
            for domain in ("dut", "core"):
                if self.in_reset[domain]:
                    raise Mismatch("stop", f"stop_req rose while the {domain} domain is in reset")
            if self.rise_by is not None:
                self.rise_by = None
                self.rise_for = None
            elif self.extra_owed:
                self.extra_owed = False
            elif self.extra_allowed:
                self.extra_allowed = False
            else:
                raise Mismatch("stop", "stop_req rose with no blocking call to cover")
            self.stop_req = True
            self.released_by_reset = False
            self._count("STOPS")
            return [self]
        if self.released_by_reset:
            self.stop_req = False
            self.released_by_reset = False
            return [self]
        if not self.stop_ack:
            raise Mismatch("stop", "stop_req fell before stop_ack was seen")
        worlds = self._settle_blocking()
        for world in worlds:
            world.stop_req = False
        return worlds

    def stop_acknowledge(self, time, level):
        self.time = time
        if bool(level) == self.stop_ack:
            raise Mismatch("trace", f"stop_ack event repeats level {level}")
        if level and not self.stop_req:
            raise Mismatch("trace", "stop_ack rose while stop_req is low")
        if not level and self.stop_req:
            raise Mismatch("trace", "stop_ack fell while stop_req is high")
        self.stop_ack = bool(level)
        self.ack_history.append((time, self.stop_ack))
        while len(self.ack_history) > 2 and self.ack_history[1][0] < time - ACK_HISTORY_NS:
            self.ack_history.pop(0)
        return [self]

    def finish(self, complete=True):
        """End of trace. A complete trace claims that every call and result has drained."""
        if not complete:
            return [self]
        if self.packet is not None:
            raise Mismatch("packet", f"packet of {self.packet.describe()} never completed")
        if self.rise_by is not None:
            raise Mismatch("stop", f"stop_req never rose for {self.rise_for.describe()}")
        if self.extra_owed:
            raise Mismatch("stop", "the extra stop after the clear never came")
        worlds = [self]
        for thread in sorted(self.waiting):
            def drain(world, thread=thread):
                queue = world.waiting.get(thread, [])
                if not queue:
                    return [world]
                found = world._skip_before(thread, math.inf)
                if not found:
                    raise Mismatch("drained", f"{queue[0].describe()} was never sent")
                return found

            # one drained reading is enough, so keep the search narrow
            worlds = spread(worlds, drain)[:DRAIN_READINGS]
        return spread(worlds, lambda world: world._check_drained())

    # queries

    def expected_calls(self):
        """Calls still to be sent, per thread in the order they must leave."""
        expected = {}
        for thread, queue in sorted(self.waiting.items()):
            rows = []
            certain = True
            for index, call in enumerate(queue):
                uncertain = self._may_lose(call) or bool(call.flush_marks)
                rows.append({
                    "site": call.site, "thread": thread, "function": call.function,
                    "count": call.count, "words": list(call.words),
                    "seq": (self.next_seq.get(thread, 0) + index) % SEQUENCE_MODULO if certain else None,
                    "blocking": int(call.blocking), "result": int(call.result),
                    "epoch": self.epoch, "must": not uncertain,
                })
                certain = certain and not uncertain
            if rows:
                expected[thread] = rows
        return expected

    def expected_results(self, site):
        """Results still to appear at one return port, in order (data and error None until answered)."""
        rows = []
        for call in self.rings[site]:
            data, error = call.value if call.value is not None else (None, None)
            rows.append({"header": result_header(call.thread, call.function),
                         "data": data, "error": error, "call": call.number})
        return rows

    def counters(self):
        """Exact counts since each counter was last cleared, before the register lag."""
        return {name: self.counter_range(name, math.inf)[1] & REGISTER_MASK for name in COUNTERS}

    def counter_range(self, name, time):
        start, end = self.cleared[name]
        times = self.counted[name]
        low = sum(1 for moment in times if end <= moment <= time - COUNT_LAG_NS)
        high = sum(1 for moment in times + self.maybe_counted[name]
                   if start - COUNT_LAG_NS < moment <= time)
        return self.settled[name] + low, self.settled[name] + high

    def stop_state(self):
        blockers = [call for call in self.blocking if not self._ready(call)]
        return {
            "stop_req": int(self.stop_req),
            "must_rise_by_edge": self.rise_by,
            "extra_stop_owed": self.extra_owed,
            "may_fall": self.released_by_reset or (self.stop_ack and not blockers),
        }

    # call sites

    def _accept_beat(self, site, beat):
        for domain in ("dut", "core"):
            if self.in_reset[domain]:
                raise Mismatch("ready", f"cs{site} took a beat while the {domain} domain is in reset")
        if len(self.rings[site]) >= SLOTS_PER_SITE:
            raise Mismatch("ready", f"cs{site} took a beat with no free return slot")
        data = number(beat.get("data", 0)) & WORD_MASK
        header = beat.get("header")
        last = int(beat.get("last", 1 if header is not None else 0))
        words = self.site_words[site]
        if not last:
            words.append(data)
            return [self]
        self.site_words[site] = []
        thread, function, count = split_call_header(beat_header(header))
        received = words + [data] if count else words
        dropped = (len(received) != count or thread >= self.threads
                   or (count == 0 and words))
        if dropped:
            self.dropped = self.dropped[-63:] + [(site, thread, function, count)]
            self._count("CALLS_DROPPED")
            return [self]

        # the dut-side attribute copy may land at any edge after a write
        choices = []
        outcomes = set()
        for index in range(-1, len(self.attr_pending)):
            table = self.site_attr if index < 0 else self.attr_pending[index]
            bits = (table[0] >> function & 1, table[1] >> function & 1)
            if bits not in outcomes:
                outcomes.add(bits)
                choices.append(index)
        worlds = [self.copy() for _ in choices[1:]] + [self]
        for world, index in zip(worlds, reversed(choices)):
            if index >= 0:
                world.site_attr = world.attr_pending[index]
                del world.attr_pending[:index + 1]
            world._accept_call(site, thread, function, tuple(received))
        return worlds

    def _accept_call(self, site, thread, function, words):
        blocking = bool(self.site_attr[0] >> function & 1)
        result = blocking or bool(self.site_attr[1] >> function & 1)
        call = Call(self.numbered, site, thread, function, words, blocking, result, self.edge)
        self.numbered += 1
        self.waiting.setdefault(thread, []).append(call)
        if result:
            call.slot_live = True
            self.rings[site].append(call)
        if not blocking:
            return
        self.blocking.append(call)
        if self.stop_req:
            self.extra_owed = True
        elif self.rise_by is not None:
            self.extra_allowed = True
        else:
            self.rise_by = self.edge + 2
            self.rise_for = call

    def _take_result(self, site, data, header, error):
        for domain in ("dut", "core"):
            if self.in_reset[domain]:
                raise Mismatch("ready", f"rp{site} gave a result while the {domain} domain is in reset")
        ring = self.rings[site]
        if not ring:
            raise Mismatch("slot", f"rp{site} presented a result with no result call waiting")
        call = ring[0]
        if call.value is None:
            if call.state == "waiting" and call.flush_marks:
                worlds = self._resolve_flushed(call)
                if worlds:
                    return spread(worlds, lambda world: world._take_result(site, data, header, error))
            raise Mismatch("slot", f"rp{site} presented a result before {call.describe()} was answered")
        expected_header = result_header(call.thread, call.function)
        if header != expected_header:
            raise Mismatch("slot", f"rp{site} header 0x{header:04X}, expected 0x{expected_header:04X} "
                           f"for {call.describe()}")
        if (data, error) != call.value:
            raise Mismatch("result", f"rp{site} gave data 0x{data:X} error {error}, expected "
                           f"data 0x{call.value[0]:X} error {call.value[1]} for {call.describe()}")
        ring.pop(0)
        return [self]

    # outbound stream

    def _header_beat(self, fields, tlast):
        thread = fields["thread"]
        queue = self.waiting.get(thread, [])
        if not queue:
            self._check_dropped(fields)
            raise Mismatch("order", f"packet for thread {thread} with no call of that thread waiting")
        if not self._skippable(queue[0]):
            try:
                self._send(queue[0], fields, tlast)
            except Mismatch as error:
                if error.rule == "order":
                    self._check_dropped(fields)
                raise
            return [self]
        worlds = []
        first_error = None
        for call in queue:
            for world in self.copy()._skip_before(thread, call.number):
                front = (world.waiting.get(thread) or [None])[0]
                if front is None or front.number != call.number:
                    continue
                try:
                    world._send(front, fields, tlast)
                    worlds.append(world)
                except Mismatch as error:
                    if first_error is None or (first_error.rule == "order" and error.rule != "order"):
                        first_error = error
            if not self._skippable(call):
                break
        if not worlds:
            if first_error is None or first_error.rule == "order":
                self._check_dropped(fields)
            raise first_error or Mismatch("order", f"no waiting call of thread {thread} fits the packet")
        return worlds

    def _check_dropped(self, fields):
        for site, thread, function, count in self.dropped:
            if (thread, function, count, site) == (
                    fields["thread"], fields["function"], fields["count"], fields["site"]):
                raise Mismatch("dropped", f"packet for thread {thread} function {function} "
                               f"from site {site} matches a call dropped at acceptance")

    def _send(self, call, fields, tlast):
        got = (fields["function"], fields["count"], fields["site"])
        want = (call.function, call.count, call.site)
        if got != want:
            raise Mismatch("order", f"thread {call.thread}: expected {call.describe()} next, got "
                           f"function {got[0]}, {got[1]} words from site {got[2]}")
        if self.epoch is None:
            self.epoch = fields["epoch"]
        if fields["epoch"] != self.epoch:
            raise Mismatch("epoch", f"{call.describe()} sent with epoch {fields['epoch']}, "
                           f"expected {self.epoch}")
        seq = self.next_seq.get(call.thread, 0) % SEQUENCE_MODULO
        if fields["seq"] != seq:
            raise Mismatch("sequence", f"{call.describe()} sent with sequence {fields['seq']}, "
                           f"expected {seq}")
        if (fields["blocking"], fields["result"]) != (int(call.blocking), int(call.result)):
            raise Mismatch("header", f"{call.describe()} sent with blocking {fields['blocking']} "
                           f"result {fields['result']}, expected {int(call.blocking)} {int(call.result)}")
        if fields["reserved"]:
            raise Mismatch("header", f"{call.describe()} header beat has nonzero reserved bits")
        if fields["tag"] in self.tags:
            raise Mismatch("tag", f"{call.describe()} sent with tag {fields['tag']}, which is still "
                           f"outstanding for {self.tags[fields['tag']].describe()}")
        limit = self._limit()
        if len(self.outstanding.get(call.thread, [])) >= limit:
            raise Mismatch("limit", f"{call.describe()} sent with {limit} calls of its thread "
                           "already outstanding")
        if bool(tlast) != (call.count == 0):
            raise Mismatch("packet", f"header beat of {call.describe()} has tlast = {tlast}")
        if not self._keep(call):
            raise Mismatch("order", f"{call.describe()} was lost at a dut reset and cannot be sent")
        self._claim_order(call)
        self.waiting[call.thread].pop(0)
        self.next_seq[call.thread] = self.next_seq.get(call.thread, 0) + 1
        call.state = "sent"
        call.seq = seq
        call.tag = fields["tag"]
        self.tags[call.tag] = call
        self.outstanding.setdefault(call.thread, []).append(call)
        if call.count == 0:
            self._count("CALLS_SENT")
        else:
            self.packet = call
            self.packet_beats = data_beats(call.words)

    def _data_beat(self, tdata, tlast):
        call = self.packet
        expected = self.packet_beats.pop(0)
        index = len(data_beats(call.words)) - len(self.packet_beats) - 1
        if self.packet_cut_by_reset and tdata != expected:
            raise Mismatch("packet", f"packet of {call.describe()} was cut by the core reset")
        if tdata != expected:
            raise Mismatch("data", f"data beat {index} of {call.describe()} is 0x{tdata:032X}, "
                           f"expected 0x{expected:032X}")
        if bool(tlast) != (not self.packet_beats):
            raise Mismatch("packet", f"data beat {index} of {call.describe()} has tlast = {tlast}")
        if not self.packet_beats:
            self.packet = None
            self.packet_cut_by_reset = False
            self._count("CALLS_SENT")
        return [self]

    def _limit(self):
        floor = self.time - CONFIG_LAG_NS
        values = [value for moment, value in self.config_history if moment > floor]
        before = [value for moment, value in self.config_history if moment <= floor]
        if before:
            values.append(before[-1])
        return max(values) & 0xFF

    # resets

    def _core_reset(self):
        if self.packet is not None:
            self.packet_cut_by_reset = True
        for queue in list(self.waiting.values()) + list(self.outstanding.values()):
            for call in queue:
                call.state = "lost"
        self.waiting = {}
        self.outstanding = {}
        self.next_seq = {}
        self.tags = {}
        self.groups = {}
        self.site_words = [[] for _ in range(SITES)]
        self._drop_slots()

    def _dut_reset(self):
        self.site_words = [[] for _ in range(SITES)]
        self._drop_slots()

        # calls that may still sit in the input queue
        self.serial += 1
        members = sorted((call for queue in self.waiting.values() for call in queue
                          if call.group is None), key=lambda call: call.number)
        for position, call in enumerate(members):
            call.group = self.serial
            call.position = position
        if members:
            self.groups[self.serial] = [0, len(members), members]

    def _host_reset(self):
        for queue in self.outstanding.values():
            for call in queue:
                self._flush_result(call)
                del self.tags[call.tag]
        self.outstanding = {}
        self.packet = None
        self.packet_beats = []
        self.packet_cut_by_reset = False

        # calls that may have been in the outbound queue
        self.serial += 1
        for queue in self.waiting.values():
            for call in queue:
                call.flush_marks.add(self.serial)

    def _return_losses(self):
        """Returns taken shortly before a host or core reset may still have been in the return FIFO."""
        recent = [entry for entry in self.recent_returns if entry[0] > self.time - RETURN_LOSS_NS]
        for moment, call, names in recent:
            for name in names:
                if moment in self.counted[name]:
                    self.counted[name].remove(moment)
                    self.maybe_counted[name].append(moment)

        # the FIFO loses a suffix, and only a result still in its slot shows which one
        worlds = [self]
        for count in range(1, len(recent) + 1):
            call = recent[-count][1]
            if call is None or not (call.result and call.slot_live and call in self.rings[call.site]):
                continue
            world = self.copy()
            if world._unreturn(world.recent_returns[-count:]):
                worlds.append(world)
        for world in worlds:
            world.recent_returns = []
        return worlds

    def _unreturn(self, entries):
        for moment, call, names in reversed(entries):
            if call is None:
                continue
            if call.tag in self.tags or call.state != "answered":
                return False
            if call.result and call.slot_live:
                if call not in self.rings[call.site]:
                    return False
                call.value = None
            call.state = "sent"
            self.tags[call.tag] = call
            queue = self.outstanding.setdefault(call.thread, [])
            queue.append(call)
            queue.sort(key=lambda other: other.number)
        return True

    def _apb_reset(self):
        self.config = CONFIG_RESET
        self.config_history.append((self.time, CONFIG_RESET))
        self.attr = [0, 0]
        self.apb_reset_start = self.time

    def _drop_slots(self):
        for ring in self.rings:
            for call in ring:
                call.slot_live = False
        self.rings = [[] for _ in range(SITES)]
        self.blocking = []
        if self.stop_req:
            self.released_by_reset = True
        self.rise_by = None
        self.rise_for = None
        self.extra_owed = False
        self.extra_allowed = False

    def _check_ack_bit(self, time, setup, seen):
        """STATUS bit 3 shows stop_ack as the synchronizer held it when the setup phase was sampled."""
        # A read may show the level of any moment from three apb_clk edges before its first setup edge to
        # two edges before its last, the capture and settle stages with the capture edge allowed to miss.
        low = setup - 3 * APB_PERIOD_NS
        high = time - 3 * APB_PERIOD_NS
        levels = set()
        for moment, level in self.ack_history:
            if moment < low:
                levels = {level}
            elif moment <= high:
                levels.add(level)
        refill = self.apb_reset_end + APB_RESET_REFILL_EDGES * APB_PERIOD_NS
        if setup <= refill:
            levels.add(False)
        if bool(seen) not in levels:
            held = "high" if levels == {True} else "low"
            raise Mismatch("apb", f"STATUS bit 3 read {seen}, but stop_ack was {held} from {low:g} to {high:g} ns")

    def _apb_ready(self):
        if self.in_reset["apb"]:
            raise Mismatch("ready", "APB transfer while the apb domain is in reset")

    # uncertain calls

    def _may_lose(self, call):
        return call.group is not None and call.position >= self.groups[call.group][0]

    def _skippable(self, call):
        return self._may_lose(call) or bool(call.flush_marks)

    def _keep(self, call):
        if call.group is None:
            return True
        group = self.groups[call.group]
        if call.position >= group[1]:
            return False
        group[0] = max(group[0], call.position + 1)
        return True

    def _lose(self, call):
        group = self.groups[call.group]
        group[1] = min(group[1], call.position)
        for member in group[2]:
            if member.position >= group[1] and member.state == "waiting":
                member.state = "lost"
                self.waiting[member.thread].remove(member)

        # a call still in the input queue held back every later call
        for queue in self.waiting.values():
            for other in queue:
                if other.number > call.number:
                    other.flush_marks = {mark for mark in other.flush_marks if mark > call.group}

    def _flush(self, call):
        mark = max(call.flush_marks)
        if not self._keep(call):
            return False

        # every earlier call had left the input queue before that host reset
        for serial, group in self.groups.items():
            if serial > mark:
                for member in group[2]:
                    if member.number < call.number:
                        if member.position >= group[1]:
                            return False
                        group[0] = max(group[0], member.position + 1)
        self.waiting[call.thread].remove(call)
        self.next_seq[call.thread] = self.next_seq.get(call.thread, 0) + 1
        self._flush_result(call)
        return True

    def _flush_result(self, call):
        call.state = "flushed"
        if call.result and call.slot_live:
            call.value = (0, 1)

    def _claim_order(self, call):
        for other in self.waiting[call.thread]:
            if other.number > call.number:
                other.flush_marks -= call.flush_marks
        call.flush_marks = set()

    def _skip_before(self, thread, number):
        """Every way in which the waiting calls of a thread ahead of call number were lost or flushed."""
        queue = self.waiting.get(thread, [])
        if not queue or queue[0].number >= number:
            return [self]
        call = queue[0]
        worlds = []
        if self._may_lose(call):
            world = self.copy()
            world._lose(world.waiting[thread][0])
            worlds.extend(world._skip_before(thread, number))
        if call.flush_marks:
            world = self.copy()
            if world._flush(world.waiting[thread][0]):
                worlds.extend(world._skip_before(thread, number))
        return worlds

    def _resolve_flushed(self, call):
        worlds = []
        for world in self.copy()._skip_before(call.thread, call.number):
            queue = world.waiting.get(call.thread, [])
            if queue and queue[0].number == call.number and queue[0].flush_marks:
                if world._flush(queue[0]):
                    worlds.append(world)
        return worlds

    def _ready(self, call):
        ring = self.rings[call.site]
        if call not in ring:
            return True
        return all(earlier.value is not None for earlier in ring[:ring.index(call) + 1])

    def _settle_blocking(self):
        for call in self.blocking:
            if self._ready(call):
                continue
            for earlier in self.rings[call.site][:self.rings[call.site].index(call) + 1]:
                if earlier.value is None and earlier.state == "waiting" and earlier.flush_marks:
                    worlds = self._resolve_flushed(earlier)
                    if worlds:
                        return spread(worlds, lambda world: world._settle_blocking())
            raise Mismatch("stop", f"stop_req fell while blocking {call.describe()} has no result "
                           "at its return port")
        return [self]

    def _check_drained(self):
        for site, ring in enumerate(self.rings):
            for call in ring:
                if call.value is not None:
                    raise Mismatch("drained", f"result of {call.describe()} never taken from rp{site}")
        if self.stop_req and self.stop_ack and not self.released_by_reset:
            if all(self._ready(call) for call in self.blocking):
                raise Mismatch("stop", "stop_req never cleared after its conditions held")
        return [self]

    def _count(self, name):
        start, end = self.cleared[name]
        recent = []
        for moment in self.counted[name]:
            if end <= moment <= self.time - COUNT_LAG_NS:
                self.settled[name] += 1
            elif moment > start - COUNT_LAG_NS:
                recent.append(moment)
        recent.append(self.time)
        self.counted[name] = recent

    def _clear(self, name, start, end):
        self.cleared[name] = (start, end)
        self.settled[name] = 0
        self.counted[name] = [moment for moment in self.counted[name]
                              if moment > start - COUNT_LAG_NS]
        self.maybe_counted[name] = [moment for moment in self.maybe_counted[name]
                                    if moment > start - COUNT_LAG_NS]


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def optional(event, key):
    return number(event[key]) if key in event and event[key] is not None else None


def beat_header(header):
    if header is None:
        return 0
    if isinstance(header, dict):
        if "count" in header:
            return call_header(header["thread"], header["function"], header["count"])
        return result_header(header["thread"], header["function"])
    return number(header)


def spread(worlds, step):
    survivors = []
    first_error = None
    for world in worlds:
        try:
            survivors.extend(step(world))
        except Mismatch as error:
            first_error = first_error or error
    if not survivors:
        raise first_error
    if len(survivors) > MAX_INTERPRETATIONS:
        raise Mismatch("undecided", f"{len(survivors)} readings of the trace remain open")
    return survivors


# traces

def expand(events):
    """Yield (index, event) with packet shorthands turned into beats."""
    for index, event in enumerate(events):
        if event["ev"] != "packet":
            yield index, event
            continue
        words = [number(word) for word in event.get("words", [])]
        count = number(event.get("count", len(words)))
        beats = [header_beat(event["thread"], event["function"], count, event["site"],
                             event["seq"], event["tag"], event.get("blocking", 0),
                             event.get("result", 0), event.get("epoch", 0))]
        beats += data_beats(words)
        start = float(event["t"])
        for offset, tdata in enumerate(beats[:event.get("beats", len(beats))]):
            last = offset == len(beats) - 1
            yield index, {"ev": "beat", "t": start + offset, "tdata": tdata, "tlast": int(last)}


def check(trace, threads=None):
    """Return the first Mismatch of an observed trace, or None when it agrees."""
    threads = threads or trace.get("threads", THREADS)
    worlds = [Engine(threads)]
    index = None
    time = None
    try:
        for index, event in expand(trace["events"]):
            time = event.get("t")
            worlds = spread(worlds, lambda world: world.apply(event))
        index = len(trace["events"])
        time = "end"
        spread(worlds, lambda world: world.finish(trace.get("complete", False)))
    except Mismatch as error:
        error.index = index
        error.time = time
        return error
    return None


def load(path):
    with open(path) as handle:
        return json.load(handle)


if __name__ == "__main__":
    import sys
    failed = False
    for path in sys.argv[1:]:
        mismatch = check(load(path))
        print(f"{path}: {'pass' if mismatch is None else mismatch}")
        failed = failed or mismatch is not None
    sys.exit(1 if failed else 0)
