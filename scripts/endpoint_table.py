"""Setup slack by endpoint kind"""
import argparse
import json
import pathlib
import re
import sys

MODES = ("func", "shift", "capture", "bist")
CORNER = "SS"
KINDS = {
    "eri_lane": ("flops", "srams", "outputs"),
    "eri_top": ("flops", "latches", "srams", "lane pins", "outputs"),
}
LABELS = {"flops": "flip-flops", "latches": "latches", "srams": "SRAM pins", "lane pins": "lane pins",
          "outputs": "output ports", "clock gates": "clock gate pins", "bounds": "reset bounds"}


class Missing(Exception):
    pass


def masters(netlist):
    """Instance name to cell name, from a routed netlist."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(netlist) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        raise Missing(f"no instance in {netlist}")
    return found


def kind_of(endpoint, start, check, cells):
    if check.startswith("output"):
        return "outputs"
    instance = endpoint.rsplit("/", 1)[0]
    master = cells.get(instance)
    if master is None:
        raise Missing(f"endpoint {endpoint} has no instance in the netlist")
    if master == "eri_lane":
        return "lane pins"
    if master.startswith("fake"):
        return "srams"
    if master.startswith("DLL") or master.startswith("DHL"):
        return "latches"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"S?DFF|SDF|DFF", master):
        return "flops"
    # A gate pin is an end only for a set_max_delay from an asynchronous input port.
    if "/" not in start:
        return "bounds"
    return f"other ({master})"


def setup_by_kind(table, cells):
    """Worst setup slack (ps) and its endpoint for each kind, and the count of endpoints."""
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise Missing(f"{table}: unparsed slack line: {line}")
        check, slack, endpoint, start = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
        if check not in ("setup", "latch setup", "output setup"):
            continue
        kind = kind_of(endpoint, start, check, cells)
        if check == "latch setup" and kind != "latches":
            raise Missing(f"{table}: a latch check at {endpoint}, which is no latch")
        count, least, at = worst.get(kind, (0, None, None))
        if least is None or slack < least:
            least, at = slack, endpoint
        worst[kind] = (count + 1, least, at)
    return worst


def borrowing(report, count_file):
    """Per latch: its clock, the time it borrows and the most it may borrow (ps)."""
    words = count_file.read_text().split()
    if len(words) != 4 or words[0] != "latches":
        raise Missing(f"{count_file}: unparsed")
    latches = int(words[3])
    found = {}
    endpoint = clock = limit = None
    for line in report.read_text().splitlines():
        match = re.match(r"^Endpoint: (\S+) .*clocked by (\w+)\)", line)
        if match:
            endpoint, clock, limit = match.group(1), match.group(2), None
        match = re.match(r"^max time borrow\s+(-?[\d.]+)", line)
        if match:
            limit = float(match.group(1))
        match = re.match(r"^actual time borrow\s+(-?[\d.]+)", line)
        if match:
            if endpoint is None or limit is None:
                raise Missing(f"{report}: a borrow without its endpoint or limit")
            found[endpoint] = (clock, float(match.group(1)), limit)
    if len(found) != latches:
        raise Missing(f"{report}: borrowing of {len(found)} latches read, the timer found {latches}")
    return found


def signoff_item(report, name):
    """The slack (ps) that the sign-off's slack check gives for one item."""
    for item in report["checks"]["slack"].get("items", []):
        if item.get("name") == name:
            match = re.match(r"^(-?[\d.e+-]+) ns", item.get("text", ""))
            if not match:
                raise Missing(f"the report's item {name} is unparsed: {item.get('text')}")
            return float(match.group(1)) * 1000.0
    raise Missing(f"the report has no slack item {name}")


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(KINDS))
parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
parser.add_argument("--borrow", required=True, help="folder of the latch timer's reports, MODE.rpt and MODE.count")
parser.add_argument("--out", required=True)
args = parser.parse_args()

signoff = pathlib.Path(args.signoff)
borrow = pathlib.Path(args.borrow)
lines = []
try:
    report_file = signoff / "report.json"
    if not report_file.is_file():
        raise Missing(f"no sign-off report {report_file}")
    report = json.loads(report_file.read_text())
    timing = report.get("checks", {}).get("slack", {}).get("status")
    if timing is None:
        raise Missing(f"{report_file} has no slack check")
    cells = masters(signoff / "layout" / "final.v")

    lines.append(f"{args.level}: worst setup slack at {CORNER} by endpoint kind")
    lines.append(f"slack: the sign-off's timing data ({signoff}/timing/MODE/{CORNER}/sta.tsv), slack check {timing}")
    lines.append(f"borrowing: own timer on the sign-off's netlist and parasitics ({borrow}/MODE.rpt)")
    lines.append("SRAM pins have typical-only models, so their figures are estimates.")
    lines.append("")
    lines.append(f"{'mode':<8} {'endpoints':<16} {'count':>6} {'worst (ps)':>11}  at")
    borrow_lines = [f"{'mode':<8} {'clock':<5} {'latches':>7} {'borrowing':>9} {'most (ps)':>10} {'limit (ps)':>10}  at"]
    for mode in MODES:
        table = signoff / "timing" / mode / CORNER / "sta.tsv"
        if not table.is_file():
            raise Missing(f"no sign-off timing data {table}")
        worst = setup_by_kind(table, cells)
        for kind in KINDS[args.level]:
            if kind not in worst:
                raise Missing(f"{table} has no setup slack into {LABELS[kind]}")
        unknown = [kind for kind in worst if kind.startswith("other")]
        if unknown:
            raise Missing(f"{table}: endpoints of unknown kind: {', '.join(unknown)}")
        for kind in sorted(worst, key=lambda name: list(LABELS).index(name)):
            count, least, at = worst[kind]
            lines.append(f"{mode:<8} {LABELS[kind]:<16} {count:>6} {least:>+11.1f}  {at}")

        # the kinds must give back the sign-off's own worst setup inside and at the outputs
        inside = min(least for kind, (_, least, _) in worst.items() if kind != "outputs")
        for name, value in ((f"setup/{mode}/{CORNER}", inside), (f"output_setup/{mode}/{CORNER}", worst["outputs"][1])):
            figure = signoff_item(report, name)
            if abs(value - figure) > 0.05:
                raise Missing(f"{name}: {value:+.2f} ps from the timing data, {figure:+.2f} ps in the report")

        latches = borrowing(borrow / f"{mode}.rpt", borrow / f"{mode}.count")
        if "latches" in KINDS[args.level] and not latches:
            raise Missing(f"{borrow}/{mode}.rpt: the timer found no latch")
        for clock in sorted({clock for clock, _, _ in latches.values()}):
            own = {name: value for name, value in latches.items() if value[0] == clock}
            name, (_, taken, limit) = max(own.items(), key=lambda item: item[1][1])
            taking = sum(1 for _, value, _ in own.values() if value > 0)
            borrow_lines.append(f"{mode:<8} {clock:<5} {len(own):>7} {taking:>9} {taken:>10.1f} {limit:>10.1f}  {name}")
        if not latches:
            borrow_lines.append(f"{mode:<8} {'-':<5} {0:>7} {0:>9} {'-':>10} {'-':>10}  the level has no latch")
    lines.append("")
    lines.extend(borrow_lines)
except (Missing, OSError, ValueError) as error:
    print(f"FAIL endpoint figures of {args.level}: {error}")
    sys.exit(1)

out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"endpoint figures of {args.level} written to {out}")
