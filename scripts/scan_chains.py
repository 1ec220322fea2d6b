import argparse
import math
import re
import sys
from dataclasses import dataclass, field

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+)_ASAP7_75t_")
AND_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx[\dp]+(DC)?_ASAP7_75t_")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    start: int
    end: int


@dataclass
class Netlist:
    top: str = ""
    instances: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)
    aliases: dict = field(default_factory=dict)


def net_name(tokens):
    # a name, an escaped name, or either with a bit select
    text = "".join(tokens)
    if text.startswith("\\"):
        text = text[1:]
    return text


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
    netlist = Netlist()

    position = 0
    for statement_end in re.finditer(r";", text):
        start, end = position, statement_end.start()
        position = statement_end.end()
        body = text[start:end].strip()
        if not body:
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        first = body.split(None, 1)[0]
        if first == "module":
            netlist.top = body.split()[1].split("(")[0]
            continue
        if first in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        tokens = TOKEN.findall(body)
        if first == "assign":
            equal = tokens.index("=")
            target = net_name(tokens[1:equal])
            source = net_name(tokens[equal + 1:])
            netlist.aliases[target] = source
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise SystemExit(f"{path}: unparsed statement near offset {start}: {body[:80]}")
        cell, name = tokens[0], net_name([tokens[1]])
        pins = {}
        i = 3
        while i < len(tokens) and tokens[i] != ")":
            if tokens[i] == ",":
                i += 1
                continue
            if tokens[i] != ".":
                raise SystemExit(f"{path}: unparsed pin list of {name}")
            pin = tokens[i + 1]
            depth, j = 0, i + 2
            expression = []
            while True:
                token = tokens[j]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        j += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                j += 1
            pins[pin] = net_name(expression) if expression else None
            i = j + 1
        netlist.instances[name] = Instance(cell, name, pins, start, end)
        if "_ASAP7_75t_" in cell:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    netlist.drivers[net] = (name, pin)
    if not netlist.instances:
        raise SystemExit(f"{path}: no instances")
    return netlist


@dataclass
class Stage:
    kind: str
    instance: str
    cell: str
    edge: str = ""
    clock_root: str = ""


@dataclass
class Chain:
    index: int
    stages: list = field(default_factory=list)
    inverters: int = 0
    buffers: int = 0

    @property
    def flops(self):
        return [s for s in self.stages if s.kind == "flop"]

    @property
    def latches(self):
        return [s for s in self.stages if s.kind == "latch"]

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


def clock_root(netlist, net):
    # the first cell behind the clock pin that is not a buffer, an inverter or a clock gate
    seen = set()
    while True:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net in seen:
            return f"loop at {net}"
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"port {net}"
        instance = netlist.instances[driver[0]]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = instance.pins.get("A")
        elif CLOCK_GATE.match(instance.cell):
            net = instance.pins.get("CLK")
        else:
            return instance.name


def from_scan_enable(netlist, net):
    """Whether a net is scan_en or is driven from it through buffers and pairs of inverters."""
    inverted = False
    while True:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net == "scan_en":
            return not inverted
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        instance = netlist.instances[driver[0]]
        if INVERTER.match(instance.cell):
            inverted = not inverted
        elif not BUFFER.match(instance.cell):
            return False
        net = instance.pins.get("A")


def trace_chain(netlist, index, errors):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net == f"scan_in[{index}]":
            break
        if net is None or re.fullmatch(r"scan_in\[\d+\]", net):
            errors.append(f"chain {index} begins at {net}, not at scan_in[{index}]")
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            errors.append(f"chain {index}: net {net} has no driver among the kit's cells")
            return None
        name, pin = driver
        if name in visited:
            errors.append(f"chain {index} loops at {name}")
            return None
        visited.add(name)
        instance = netlist.instances[name]
        flop = SCAN_FLOP.match(instance.cell)
        if flop and pin == "QN":
            edge = "rise" if flop.group(1) == "H" else "fall"
            chain.stages.append(Stage("flop", name, instance.cell, edge, clock_root(netlist, instance.pins["CLK"])))
            net = instance.pins.get("SI")
        elif LOCKUP_LATCH.match(instance.cell) and pin == "Q":
            chain.stages.append(Stage("latch", name, instance.cell, "", clock_root(netlist, instance.pins["CLK"])))
            net = instance.pins.get("D")
        elif BUFFER.match(instance.cell):
            chain.buffers += 1
            net = instance.pins.get("A")
        elif INVERTER.match(instance.cell):
            chain.inverters += 1
            net = instance.pins.get("A")
        elif AND_GATE.match(instance.cell) and from_scan_enable(netlist, instance.pins.get("B")):
            # the gate that holds scan_out still in functional use passes the chain while scan_en is high
            chain.buffers += 1
            net = instance.pins.get("A")
        else:
            errors.append(f"chain {index} passes through {instance.cell} {name} (pin {pin})")
            return None
    chain.stages.reverse()
    return chain


def shift_latency(chain):
    # Times in half periods of scan_clk, rising edges at even times. A bit is applied and scan_out is
    # sampled half a half period before a rising edge, with the clock low.
    time = -0.5
    for stage in chain.stages:
        if stage.kind == "flop":
            phase = 0 if stage.edge == "rise" else 1
            edge = math.floor(time) + 1
            if edge % 2 != phase:
                edge += 1
            time = edge
        elif time == math.floor(time) and time % 2 == 0:
            time += 1
        elif time != math.floor(time) and math.floor(time) % 2 == 0:
            time = math.floor(time) + 1
    return math.ceil((time + 0.5) / 2)


def check_domains(chain, errors):
    crossings = 0
    previous = None
    latch_since = False
    for stage in chain.stages:
        if stage.kind == "latch":
            # the latch holds the launching flop's bit through the high phase of that flop's clock
            if previous is not None and stage.clock_root != previous.clock_root:
                errors.append(f"chain {chain.index}: lockup latch {stage.instance} is clocked from "
                              f"{stage.clock_root}, the flop before it from {previous.clock_root}")
            latch_since = True
            continue
        if previous is not None and stage.clock_root != previous.clock_root:
            crossings += 1
            if not latch_since:
                errors.append(f"chain {chain.index}: no lockup latch between {previous.instance} "
                              f"({previous.clock_root}) and {stage.instance} ({stage.clock_root})")
        previous = stage
        latch_since = False
    return crossings


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", help="chain table for the flush testbench")
    parser.add_argument("--stages", help="every stage of every chain, in shift order")
    args = parser.parse_args()

    netlist = parse_netlist(args.netlist)
    errors = []
    chains = [trace_chain(netlist, i, errors) for i in range(args.chains)]

    # spare flops stay off the chains; the spare check holds their inputs tied
    scan_flops = {n for n, inst in netlist.instances.items() if SCAN_FLOP.match(inst.cell) and not n.startswith("spare_")}
    seen = {}
    for chain in chains:
        if chain is None:
            continue
        for stage in chain.flops:
            if stage.instance in seen:
                errors.append(f"{stage.instance} is on chains {seen[stage.instance]} and {chain.index}")
            seen[stage.instance] = chain.index
    outside = sorted(scan_flops - set(seen))
    if outside:
        errors.append(f"{len(outside)} scan flops on no chain, for example {outside[0]}")

    print(f"{'chain':>5} {'flops':>6} {'latency':>7} {'parity':>6} {'latches':>7} {'crossings':>9} "
          f"{'buffers':>7} {'inverters':>9}")
    rows = []
    for chain in chains:
        if chain is None:
            continue
        crossings = check_domains(chain, errors)
        latency = shift_latency(chain)
        rows.append((chain.index, len(chain.flops), latency, chain.parity))
        print(f"{chain.index:>5} {len(chain.flops):>6} {latency:>7} {chain.parity:>6} {len(chain.latches):>7} "
              f"{crossings:>9} {chain.buffers:>7} {chain.inverters:>9}")
    traced = sum(len(c.flops) for c in chains if c is not None)
    falling = sum(1 for c in chains if c is not None for s in c.flops if s.edge == "fall")
    print(f"{traced} flops on {len(rows)} chains ({falling} on the falling edge), "
          f"{len(scan_flops)} scan flops in {netlist.top}")
    plain = {}
    for instance in netlist.instances.values():
        if re.match(r"^(DFF|DHL|DLL)", instance.cell) and not LOCKUP_LATCH.match(instance.cell):
            cell = instance.cell.split("_ASAP7")[0]
            plain[cell] = plain.get(cell, 0) + 1
    latches = sum(1 for i in netlist.instances.values() if LOCKUP_LATCH.match(i.cell))
    on_chains = sum(len(c.latches) for c in chains if c is not None)
    print(f"{on_chains} of {latches} lockup latches on chains, plain flops and latches outside: "
          + (", ".join(f"{count} {cell}" for cell, count in sorted(plain.items())) or "none"))
    if on_chains != latches:
        errors.append(f"{latches - on_chains} lockup latches on no chain")

    if args.table:
        with open(args.table, "w") as table:
            for row in rows:
                table.write(" ".join(str(value) for value in row) + "\n")
    if args.stages:
        with open(args.stages, "w") as listing:
            for chain in chains:
                if chain is None:
                    continue
                for position, stage in enumerate(chain.stages):
                    listing.write(f"{chain.index} {position} {stage.kind} {stage.instance} {stage.clock_root}\n")

    for error in errors:
        print(f"FAIL  {error}")
    if errors or len(rows) != args.chains:
        sys.exit(1)
    print("every chain runs from its scan_in to its scan_out and holds every scan flop once")


if __name__ == "__main__":
    main()
