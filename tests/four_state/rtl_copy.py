import argparse
import os
import re
import sys

LEVEL_FOLDERS = {"slice": ["common", "slice"], "top": ["common", "slice", "top"]}

# Icarus 13 rejects a part select after a variable index into a packed
# array (a[k][15:0]). The copy takes the same bits with a size cast.
VARIABLE_PART = re.compile(r"\b(\w+)\[([A-Za-z_]\w*)\]\[(\d+):0\]")


def remove_reset(text, register, path):
    """Drop the assignment to one register from the reset branch of its always block."""
    lines = text.split("\n")
    for start, line in enumerate(lines):
        if re.match(r"^\s*if \((!reset_n|reset)\) begin\s*$", line):
            depth = 0
            for end in range(start, len(lines)):
                for word in re.findall(r"\b(begin|end)\b", lines[end]):
                    depth += 1 if word == "begin" else -1
                    if depth == 0:
                        break
                if depth == 0:
                    break
            hits = [n for n in range(start + 1, end)
                    if re.match(rf"^\s*{re.escape(register)}\s*<=", lines[n])]
            if len(hits) == 1:
                print(f"{path}:{hits[0] + 1}: reset of {register} removed: {lines[hits[0]].strip()}")
                del lines[hits[0]]
                return "\n".join(lines)
    sys.exit(f"FAIL no single reset assignment of {register} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--level", choices=LEVEL_FOLDERS, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-reset", metavar="FILE:REGISTER")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    fault_file, register = (args.remove_reset.split(":") if args.remove_reset else (None, None))
    faulted = False
    for folder in LEVEL_FOLDERS[args.level]:
        source_folder = os.path.join(args.rtl, folder)
        names = sorted(n for n in os.listdir(source_folder) if n.endswith(".sv"))
        if not names:
            sys.exit(f"FAIL no RTL in {source_folder}")
        for name in names:
            path = os.path.join(source_folder, name)
            with open(path) as handle:
                text = handle.read()
            for number, line in enumerate(text.split("\n"), start=1):
                if VARIABLE_PART.search(line):
                    print(f"{path}:{number}: rewritten for Icarus: {line.strip()}")
            text = VARIABLE_PART.sub(lambda m: f"{int(m.group(3)) + 1}'({m.group(1)}[{m.group(2)}])", text)
            if name == fault_file:
                text = remove_reset(text, register, path)
                faulted = True
            with open(os.path.join(args.out, name), "w") as handle:
                handle.write(text)
    if fault_file and not faulted:
        sys.exit(f"FAIL no file {fault_file} in the {args.level} RTL")


if __name__ == "__main__":
    main()
