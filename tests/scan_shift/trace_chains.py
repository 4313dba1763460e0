import argparse
import glob
import os
import re
import sys

import netlist

SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")

REPORT_HEADER = re.compile(r"^chain\s+domain\s+flops\s+first \.\.\. last$")
REPORT_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\.\. (\S+)$")


class TraceError(Exception):
    pass


def cell_outputs(kit_dir, model_paths):
    """Output pins by cell name, with kit names given as their RVT twins."""
    outputs = {}
    for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", match.group(2), re.M):
                pins |= {pin.strip() for pin in declaration.split(",")}
            outputs.setdefault(match.group(1), pins)
    if not outputs:
        raise TraceError(f"no RVT TT cell models in {kit_dir}")
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.M | re.S):
            pins = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)))
            outputs[match.group(1)] = pins
    return outputs


def read_report(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise TraceError(f"cannot read the chain report: {error}")
    if not lines or not REPORT_HEADER.match(lines[0]):
        raise TraceError(f"{path}: no chain report header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise TraceError(f"{path}:{number}: cannot read {line!r}")
        chain = int(match.group(1))
        if chain in chains:
            raise TraceError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {
            "domain": match.group(2),
            "flops": int(match.group(3)),
            "first": match.group(4).replace("\\", ""),
            "last": match.group(5).replace("\\", ""),
        }
    if not chains:
        raise TraceError(f"{path}: no chains listed")
    return chains


class Design:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.outputs = outputs
        self.blocks = blocks          # module name -> traced Design of a black box
        self.drivers = {}
        inputs = set()
        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                inputs |= set(module.bits_of(port))
        self.inputs = inputs

        for target, source in module.assigns:
            self.add_driver(target, ("assign", source))
        for instance in module.instances:
            if instance.cell in blocks:
                pins = blocks[instance.cell].output_ports()
            else:
                base = SUFFIX.sub("_ASAP7_75t_R", instance.cell)
                pins = outputs.get(instance.cell, outputs.get(base))
                if pins is None:
                    if not instance.pins:
                        continue
                    raise TraceError(f"no model gives the pin directions of {instance.cell}")
            for pin, bits in instance.pins.items():
                if pin in pins:
                    for position, bit in enumerate(bits):
                        self.add_driver(bit, (instance, pin, position))
        self.clock_cache = {}
        self.chains = {}

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            raise TraceError(f"{self.module.name}: an output drives the constant {net}")
        if net in self.drivers:
            raise TraceError(f"{self.module.name}: net {net} has two drivers")
        self.drivers[net] = driver

    def output_ports(self):
        return {port for port, (direction, _, _) in self.module.ports.items() if direction == "output"}

    def pin_bit(self, instance, pin, bit):
        """Net on bit `bit` of a black box's bus pin."""
        block = self.blocks[instance.cell].module
        direction, msb, lsb = block.ports[pin]
        bits = instance.pins.get(pin, [])
        width = 1 if msb is None else abs(msb - lsb) + 1
        if len(bits) != width:
            raise TraceError(f"{instance.name}.{pin} has {len(bits)} bits connected, not {width}")
        if msb is None:
            return bits[0]
        return bits[msb - bit] if msb >= lsb else bits[bit - msb]

    def walk_back(self, net, through_gates, what):
        """Follow buffers and inverters back from a net. Returns (net, driver, inversions)."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{what}: loop through {net}")
            seen.add(net)
            if net in self.inputs or net.startswith("1'b"):
                return net, None, inversions
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"{what}: net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin, _ = driver
            cell = instance.cell
            if BUFFER.match(cell):
                net = instance.pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = instance.pins["A"][0]
            elif through_gates and CLOCK_GATE.match(cell):
                net = instance.pins["CLK"][0]
            else:
                return net, driver, inversions

    def clock_domain(self, net, what):
        if net not in self.clock_cache:
            source, driver, _ = self.walk_back(net, True, what)
            if driver is None and source in self.inputs:
                self.clock_cache[net] = source
            elif driver is None:
                self.clock_cache[net] = f"constant {source}"
            else:
                self.clock_cache[net] = f"a {driver[0].cell} output"
        return self.clock_cache[net]

    def trace(self, chain):
        """Elements of chain `chain` from scan_in to scan_out, with the chain's
        length in flops and its number of inversions."""
        what = f"{self.module.name} chain {chain}"
        net = f"scan_out[{chain}]"
        if net not in set(self.module.bits_of("scan_out")):
            raise TraceError(f"{what}: no port {net}")
        elements = []
        visited = set()
        length = 0
        inversions = 0
        while True:
            net, driver, through = self.walk_back(net, False, what)
            inversions += through
            if driver is None:
                if net != f"scan_in[{chain}]":
                    raise TraceError(f"{what}: reaches {net} instead of scan_in[{chain}]")
                break
            instance, pin, position = driver
            if (id(instance), position) in visited:
                raise TraceError(f"{what}: passes {instance.name} twice")
            visited.add((id(instance), position))
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                elements.append(("flop", instance, None))
                length += 1
                inversions += 1
                net = instance.pins["SI"][0]
            elif instance.cell in self.blocks and pin == "scan_out":
                block = self.blocks[instance.cell]
                direction, msb, lsb = block.module.ports["scan_out"]
                inner = msb - position if msb >= lsb else msb + position
                if inner not in block.chains:
                    raise TraceError(f"{what}: {instance.name} scan_out[{inner}] has no traced chain")
                elements.append(("block", instance, inner))
                length += block.chains[inner]["length"]
                inversions += block.chains[inner]["inversions"]
                net = self.pin_bit(instance, "scan_in", inner)
            else:
                raise TraceError(f"{what}: {net} is driven by {instance.cell} {instance.name}.{pin}, "
                                 "which is not a scan element")
        elements.reverse()
        return {"elements": elements, "length": length, "inversions": inversions}

    def element_checks(self, chain, domain):
        """Clock domain and scan enable of every element of a traced chain."""
        faults = []
        for kind, instance, inner in self.chains[chain]["elements"]:
            if kind == "flop":
                clock_pin, enable_pin = instance.pins["CLK"], instance.pins["SE"]
            else:
                clock_pin, enable_pin = instance.pins["core_clk"], instance.pins["scan_en"]
            what = f"{self.module.name} chain {chain} {instance.name}"
            found = self.clock_domain(clock_pin[0], what)
            if found != domain:
                faults.append(f"{instance.name} is clocked from {found}, not {domain}")
            source, driver, inversions = self.walk_back(enable_pin[0], False, what)
            if driver is not None or source != "scan_en" or inversions % 2:
                faults.append(f"{instance.name} scan enable comes from {source}"
                              + (" inverted" if inversions % 2 else ""))
        return faults


def scan_view(design, roots, block_inputs):
    """Instances that the given nets depend on during shift, and the input
    ports that they reach.

    Scan flop D pins and clock gate ENA pins are tied unknown, since with
    scan_en high neither may matter. What is left is the chains, the scan
    enable tree and the clock network, which shift exactly as in the whole
    netlist, and any flop or gate that did look at D or ENA would put an X on
    scan_out.
    """
    kept = {}
    inputs_used = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net in design.inputs:
            inputs_used.add(net)
            continue
        driver = design.drivers.get(net)
        if driver is None:
            raise TraceError(f"{design.module.name}: net {net} in the scan view has no driver")
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        instance = driver[0]
        if id(instance) in kept:
            continue
        copy = netlist.Instance(instance.cell, instance.name, instance.line)
        if instance.cell in design.blocks:
            block = design.blocks[instance.cell].module
            outputs = design.blocks[instance.cell].output_ports()
            inputs = set()
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    copy.pins[pin] = bits
                    stack += [bit for bit, port in zip(bits, block.bits_of(pin))
                              if port in block_inputs[instance.cell]]
        else:
            base = SUFFIX.sub("_ASAP7_75t_R", instance.cell)
            outputs = design.outputs.get(instance.cell, design.outputs.get(base, set()))
            inputs = set(instance.pins) - outputs
        for pin, bits in instance.pins.items():
            if pin in outputs:
                copy.pins[pin] = bits
            elif (SCAN_FLOP.match(instance.cell) and pin == "D") or \
                    (CLOCK_GATE.match(instance.cell) and pin == "ENA"):
                copy.pins[pin] = ["1'bx"]
            elif pin in inputs:
                copy.pins[pin] = bits
                stack.extend(bits)
        kept[id(instance)] = copy
    instances = [kept[id(i)] for i in design.module.instances if id(i) in kept]
    return instances, inputs_used


def write_views(design, folder):
    """One netlist file for each chain, holding only what that chain needs."""
    for chain, traced in sorted(design.chains.items()):
        inner = {}
        for kind, instance, bit in traced["elements"]:
            if kind == "block":
                inner.setdefault(instance.cell, set()).add(bit)
        path = os.path.join(folder, f"chain{chain}.v")
        with open(path, "w") as handle:
            block_inputs = {}
            sizes = []
            for cell, bits in sorted(inner.items()):
                block = design.blocks[cell]
                instances, block_inputs[cell] = scan_view(block, [f"scan_out[{b}]" for b in sorted(bits)], {})
                netlist.write_module(block.module, instances, handle)
                sizes.append(f"{len(instances)} in {cell}")
            instances, _ = scan_view(design, [f"scan_out[{chain}]"], block_inputs)
            netlist.write_module(design.module, instances, handle)
            sizes.insert(0, f"{len(instances)} in {design.module.name}")
        print(f"{design.module.name} chain {chain}: view of {', '.join(sizes)} instances")


def check_level(name, design, report):
    """Trace every chain of the report and compare. Returns a list of faults."""
    faults = []
    ports = design.module.bits_of("scan_out")
    if len(ports) != len(report):
        faults.append(f"{name}: {len(ports)} scan_out bits, but the report lists {len(report)} chains")
    for chain in sorted(report):
        expected = report[chain]
        try:
            traced = design.trace(chain)
        except TraceError as error:
            faults.append(str(error))
            continue
        design.chains[chain] = traced
        elements = traced["elements"]
        flops = sum(1 for kind, _, _ in elements if kind == "flop")
        blocks = [(instance.name, inner) for kind, instance, inner in elements if kind == "block"]
        inner_length = traced["length"] - flops
        polarity = "inverting" if traced["inversions"] % 2 else "non-inverting"
        detail = "".join(f" + {b}[{i}]" for b, i in blocks)
        print(f"{name} chain {chain}: {flops} flops{detail}, {traced['length']} stages "
              f"({inner_length} in blocks), {polarity}")
        if flops != expected["flops"]:
            faults.append(f"{name} chain {chain}: traced {flops} flops, the report lists {expected['flops']}")
        if elements and elements[0][1].name != expected["first"]:
            faults.append(f"{name} chain {chain}: starts at {elements[0][1].name}, "
                          f"the report names {expected['first']}")
        if elements and elements[-1][1].name != expected["last"]:
            faults.append(f"{name} chain {chain}: ends at {elements[-1][1].name}, "
                          f"the report names {expected['last']}")
        element_faults = design.element_checks(chain, expected["domain"])
        for fault in element_faults[:5]:
            faults.append(f"{name} chain {chain}: {fault}")
        if len(element_faults) > 5:
            faults.append(f"{name} chain {chain}: {len(element_faults) - 5} more elements as above")

    # Flops outside every chain, by the source of their clock
    chained = {id(instance) for traced in design.chains.values() for _, instance, _ in traced["elements"]}
    outside = {}
    for instance in design.module.instances:
        if SCAN_FLOP.match(instance.cell) and id(instance) not in chained:
            try:
                source = design.clock_domain(instance.pins["CLK"][0], instance.name)
            except TraceError as error:
                source = str(error)
            outside.setdefault(source, []).append(instance.name)
    for source, names in sorted(outside.items()):
        print(f"{name}: {len(names)} scan flops outside the chains, clock from {source} (e.g. {names[0]})")
        if source in {chain["domain"] for chain in report.values()}:
            faults.append(f"{name}: {len(names)} flops on {source} are on no chain, e.g. {names[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block-netlist", help="netlist of the black box that the netlist instantiates")
    parser.add_argument("--block-report")
    parser.add_argument("--plusargs", required=True, help="file of chain lengths for the testbench")
    parser.add_argument("--views", help="folder for a netlist view of each chain")
    args = parser.parse_args()

    faults = []
    try:
        outputs = cell_outputs(args.kit, args.models)
        blocks = {}
        if args.block_netlist:
            block_module = next(iter(netlist.read(args.block_netlist).values()))
            block = Design(block_module, outputs, {})
            faults += check_level(block_module.name, block, read_report(args.block_report))
            blocks[block_module.name] = block
        modules = netlist.read(args.netlist)
        tops = [m for name, m in modules.items() if name not in blocks]
        if len(tops) != 1:
            raise TraceError(f"{args.netlist}: expected one module, found {len(tops)}")
        design = Design(tops[0], outputs, blocks)
        faults += check_level(tops[0].name, design, read_report(args.report))
        if args.views and not faults:
            write_views(design, args.views)
    except (OSError, netlist.NetlistError, TraceError) as error:
        faults.append(str(error))

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(design.chains)}\n")
        for chain, traced in sorted(design.chains.items()):
            handle.write(f"+length{chain}={traced['length']}\n+invert{chain}={traced['inversions'] % 2}\n")
    print(f"{len(design.chains)} chains traced, lengths agree with the report")


if __name__ == "__main__":
    main()
