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
        if len(words) != 5 or words[0] != "move-si":
            sys.exit(f"{args.recipe}: unparsed line: {line.strip()}")
        chain, position, source_chain, source_position = (int(word) for word in words[1:])
        try:
            flop = chains[chain].flops[position]
            source = chains[source_chain].flops[source_position]
        except IndexError:
            sys.exit(f"{args.recipe}: no such stage: {line.strip()}")

        # the source's QN net is copied as written, so that escaped names keep their form
        target = netlist.instances[flop.instance]
        source_statement = text[netlist.instances[source.instance].start:netlist.instances[source.instance].end]
        new_net = pin_text(source_statement, "QN").group(1).rstrip()
        if new_net.startswith("\\"):
            new_net += " "
        statement = text[target.start:target.end]
        old = pin_text(statement, "SI")
        edits.append((target.start + old.start(1), target.start + old.end(1), new_net))
        print(f"SI of chain {chain} flop {position} ({flop.instance}) moved from {target.pins['SI']} "
              f"to the QN net of chain {source_chain} flop {source_position} ({source.instance})")

    if not edits:
        sys.exit(f"{args.recipe}: no edit")
    for start, end, new_net in sorted(edits, reverse=True):
        text = text[:start] + new_net + text[end:]
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
