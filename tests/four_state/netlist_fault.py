import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))

import break_netlist  # noqa: E402
import netlist  # noqa: E402
import trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="instance name of the register's flop")
    parser.add_argument("--reset-net", required=True)
    parser.add_argument("--inactive", choices=("0", "1"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = trace_chains.cell_outputs(args.kit, args.models)
    module = next(iter(netlist.read(args.netlist).values()))
    drivers = {}
    flop = None
    for instance in module.instances:
        base = trace_chains.SUFFIX.sub("_ASAP7_75t_R", instance.cell)
        for pin in outputs.get(instance.cell, outputs.get(base, ())):
            for bit in instance.pins.get(pin, []):
                drivers[bit] = instance
        if instance.name == args.flop:
            flop = instance
    if flop is None:
        sys.exit(f"FAIL no flop {args.flop} in {args.netlist}")

    # The synchronous reset enters at the gate in front of D
    gate = drivers.get(flop.pins["D"][0])
    if gate is None:
        sys.exit(f"FAIL nothing drives D of {args.flop}")
    pins = [pin for pin, bits in gate.pins.items() if bits == [args.reset_net]]
    if len(pins) != 1:
        sys.exit(f"FAIL {gate.cell} {gate.name} in front of {args.flop} has no single pin on {args.reset_net}")

    with open(args.netlist) as handle:
        text = handle.read()
    text = break_netlist.reconnect(text, gate.name, pins[0], f"1'b{args.inactive}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{gate.cell} {gate.name}.{pins[0]} in front of {args.flop} tied to 1'b{args.inactive}, "
          f"so the register no longer resets")


if __name__ == "__main__":
    main()
