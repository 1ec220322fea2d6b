import argparse
import re
import sys

from scan_chains import parse_netlist, trace_chain

PIN = r"\.{pin}\s*\(\s*((?:\\\S+\s*)|[^()\s]+)\s*\)"


def pin_text(statement, pin):
    match = re.search(PIN.format(pin=pin), statement)
    if match is None:
        sys.exit(f"no pin {pin} in: {statement[:120]}")
    return match


def net_text(text, instance, pin):
    # a net as written in the netlist, so that escaped names keep their form
    net = pin_text(text[instance.start:instance.end], pin).group(1).rstrip()
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="break a scan chain of a netlist copy as a recipe says")
    parser.add_argument("netlist")
    parser.add_argument("recipe")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    netlist = parse_netlist(args.netlist)
    errors = []
    chains = [trace_chain(netlist, i, errors) for i in range(args.chains)]
    if errors:
        sys.exit("the netlist to break has broken chains already:\n" + "\n".join(errors))

    text = open(args.netlist).read()
    edits = []
    for line in open(args.recipe):
        words = line.split()
        if not words:
            continue
        if words[0] == "move-si" and len(words) == 5:
            chain, position, source_chain, source_position = (int(word) for word in words[1:])
            try:
                flop = chains[chain].flops[position]
                source = chains[source_chain].flops[source_position]
            except IndexError:
                sys.exit(f"{args.recipe}: no such stage: {line.strip()}")
            new_net = net_text(text, netlist.instances[source.instance], "QN")
            note = f"the QN net of chain {source_chain} flop {source_position} ({source.instance})"
        elif words[0] == "bypass-latch" and len(words) == 3:
            chain, number = int(words[1]), int(words[2])
            stages = chains[chain].stages
            latches = [i for i, stage in enumerate(stages) if stage.kind == "latch"]
            if number >= len(latches) or latches[number] + 1 >= len(stages):
                sys.exit(f"{args.recipe}: no such latch: {line.strip()}")
            latch = stages[latches[number]]
            flop = stages[latches[number] + 1]
            position = chains[chain].flops.index(flop)
            new_net = net_text(text, netlist.instances[latch.instance], "D")
            note = f"the D net of lockup latch {latch.instance}"
        else:
            sys.exit(f"{args.recipe}: unparsed line: {line.strip()}")

        target = netlist.instances[flop.instance]
        old = pin_text(text[target.start:target.end], "SI")
        edits.append((target.start + old.start(1), target.start + old.end(1), new_net))
        print(f"SI of chain {chain} flop {position} ({flop.instance}) moved from {target.pins['SI']} to {note}")

    if not edits:
        sys.exit(f"{args.recipe}: no edit")
    for start, end, new_net in sorted(edits, reverse=True):
        text = text[:start] + new_net + text[end:]
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
