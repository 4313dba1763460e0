import argparse
import re
import sys

import netlist
import trace_chains

FAULTS = ("skip-flop", "gate-enable")


def instance_span(text, name):
    """Start and end of an instance statement in the netlist text."""
    escaped = re.escape(name) if netlist.SIMPLE_NAME.match(name) else re.escape("\\" + name)
    match = re.search(rf"(?m)^\s*\w+\s+{escaped}\s*\(", text)
    if not match:
        sys.exit(f"cannot find instance {name} in the netlist text")
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({netlist.net_text(net)})",
                               text[start:end], count=1)
    if count != 1:
        sys.exit(f"cannot find pin {pin} of {name}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--fault", choices=FAULTS, required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="netlist of the black box that the netlist instantiates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = trace_chains.cell_outputs(args.kit, args.models)
    blocks = {}
    if args.block_netlist:
        block_module = next(iter(netlist.read(args.block_netlist).values()))
        block = trace_chains.Design(block_module, outputs, {})
        for bit in range(len(block_module.bits_of("scan_out"))):
            block.chains[bit] = block.trace(bit)
        blocks[block_module.name] = block
    module = next(iter(netlist.read(args.netlist).values()))
    design = trace_chains.Design(module, outputs, blocks)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.fault == "skip-flop":
        # The flop after the middle one takes its scan input from the middle
        # one's, so the chain is one stage short.
        traced = design.trace(args.chain)
        flops = [instance for kind, instance, _ in traced["elements"] if kind == "flop"]
        if len(flops) < 3:
            sys.exit(f"chain {args.chain} has too few flops to skip one")
        skipped, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
        text = reconnect(text, following.name, "SI", skipped.pins["SI"][0])
        print(f"{following.name} SI now bypasses {skipped.name} on chain {args.chain}")
    else:
        # A clock gate in front of a chain flop loses its test enable, so its
        # flops see no defined clock during shift while the chain stays whole.
        traced = design.trace(args.chain)
        for kind, instance, _ in traced["elements"]:
            if kind != "flop":
                continue
            _, driver, _ = design.walk_back(instance.pins["CLK"][0], False, instance.name)
            if driver and trace_chains.CLOCK_GATE.match(driver[0].cell):
                gate = driver[0]
                break
        else:
            sys.exit(f"no chain {args.chain} flop sits behind a clock gate")
        text = reconnect(text, gate.name, "SE", "1'b0")
        print(f"{gate.name} SE tied low, in front of {instance.name} on chain {args.chain}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
