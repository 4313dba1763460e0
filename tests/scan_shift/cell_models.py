import argparse
import glob
import os
import re
import sys

import netlist

# Flops get a clock-to-output delay in the copy. With every other cell at zero
# delay, a flop behind a clock buffer or clock gate would otherwise take the
# new value of the flop before it in the same time step.
FLOP_DELAY_NS = "0.05"
FLOP_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
EMPTY_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def kit_modules(kit_dir):
    """Module and primitive texts of the RVT TT models, by name."""
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        sys.exit(f"FAIL no RVT TT cell models in {kit_dir}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def lean(text):
    """A model without its timing section.

    Icarus ignores specify blocks and joins each timing check's delayed input
    to its pin, so the gates that only feed timing checks are dead weight. They
    are most of a scan flop, and dropping them halves the run time of a shift.
    """
    if "// Timing" not in text:
        return text
    function = text.split("// Timing")[0]
    return re.sub(r"\bdelayed_(\w+)", r"\1", function) + "endmodule"


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="platform verilog/stdcell folder")
    parser.add_argument("--models", nargs="*", default=[], help="project models that take precedence")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    kit, primitives = kit_modules(args.kit)
    own = defined_modules(args.models)

    used = {}
    defined = set()
    for path in args.netlists:
        try:
            modules = netlist.read(path)
        except (OSError, netlist.NetlistError) as error:
            sys.exit(f"FAIL {error}")
        defined |= set(modules)
        for module in modules.values():
            for instance in module.instances:
                used.setdefault(instance.cell, instance)

    texts = []
    missing = []
    for cell in sorted(used):
        if cell in own or cell in defined:
            continue
        base = SUFFIX.sub("_ASAP7_75t_R", cell)
        if base in kit:
            text = lean(kit[base]).replace(base, cell, 1)
            if FLOP_CELLS.match(cell):
                text, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({FLOP_DELAY_NS}) (\1,", text)
                if count == 0:
                    sys.exit(f"FAIL no output buffer found in the model of {cell}")
            texts.append(text)
        elif EMPTY_CELLS.match(cell):
            if used[cell].pins:
                sys.exit(f"FAIL {cell} {used[cell].name} has pins but no model")
            texts.append(f"module {cell};\nendmodule")
        else:
            missing.append(cell)
    if missing:
        sys.exit("FAIL no simulation model for " + " ".join(missing))

    needed = set()
    for text in texts:
        needed |= {name for name in primitives if re.search(rf"\b{name}\b", text)}

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for name in sorted(needed):
            handle.write(primitives[name] + "\n\n")
        for text in texts:
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print(f"cell models: {len(texts)} cells, {len(needed)} primitives in {args.out}")


if __name__ == "__main__":
    main()
