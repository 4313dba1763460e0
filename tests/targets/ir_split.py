import json
import re
import sys

SHARES = {"slice": 1.0, "top": 2.0}
TOTAL = 3.0


def rail_drops(path, design):
    """{rail: percent} from the items drop/RAIL of the ir check, checked against the figure ir_drop_pct."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise LookupError(f"no readable report at {path} ({error.__class__.__name__})")
    if report.get("name") != design:
        raise LookupError(f"{path} is a report on {report.get('name')!r}, not {design}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise LookupError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise LookupError(f"{path} has no drop measured on {rail}: {item.get('text', '')!r}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise LookupError(f"{path} has no drop/RAIL item in its ir check")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise LookupError(f"{path} has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3 * max(1.0, figure):
        raise LookupError(f"{path} gives ir_drop_pct {figure:.5g}, but its worst rail is {max(drops.values()):.5g}")
    return drops


def main(slice_report, top_report):
    levels = {}
    for level, path in (("slice", slice_report), ("top", top_report)):
        try:
            levels[level] = rail_drops(path, f"cge_{level}")
        except LookupError as error:
            print(f"FAIL ir_drop_split_{level} not measured ({error})")
    if len(levels) < 2:
        return 1
    failed = 0
    rails = sorted(set(levels["slice"]) | set(levels["top"]))
    for rail in rails:
        if rail not in levels["slice"] or rail not in levels["top"]:
            where = "slice" if rail not in levels["slice"] else "top"
            print(f"FAIL ir_drop_split_{rail} not measured (no drop/{rail} at the {where})")
            failed += 1
            continue
        inner, outer = levels["slice"][rail], levels["top"][rail]
        passed = inner <= SHARES["slice"] and outer <= SHARES["top"] and inner + outer <= TOTAL
        print(f"{'PASS' if passed else 'FAIL'} ir_drop_split_{rail} {inner + outer:.2f}% "
              f"(slice {inner:.2f}%, at most {SHARES['slice']:g}%, top {outer:.2f}%, at most {SHARES['top']:g}%, "
              f"together at most {TOTAL:g}%)")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ir_split.py SLICE_REPORT TOP_REPORT")
    sys.exit(main(*sys.argv[1:]))
