"""Flat timing verdict"""
import argparse
import pathlib
import sys

FIELDS = ("setup_ps", "hold_ps", "port_setup_ps", "port_hold_ps",
          "clk_reference", "clk_reference_ps", "tck_reference", "tck_reference_ps")
SLACKS = FIELDS[:4]
LANES = ("u_lane0/", "u_lane1/", "u_lane2/", "u_lane3/")

# The top's sign-off takes the mean over all of the top's registers, the flat run over its rising-edge
# flip-flops, so the registers nearest each mean may differ by a fraction of a picosecond.
REFERENCE_TOLERANCE_PS = 2.0


def read_summary(path):
    words = pathlib.Path(path).read_text().split()
    if len(words) != 3 + 2 * len(FIELDS) or words[0] != "flat" or tuple(words[3::2]) != FIELDS:
        raise ValueError("unparsed summary")
    values = dict(zip(words[3::2], words[4::2]))
    for name in FIELDS:
        if name.endswith("_ps"):
            values[name] = float(values[name])
    return words[1], words[2], values


def signoff_facts(folder, mode, corner):
    """Reference pins and worst port slack (ps) of the top's own sign-off run."""
    table = pathlib.Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        raise FileNotFoundError(f"no sign-off timing data {table}")
    references = {}
    ports = {"max": None, "min": None}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
        elif fields[0] == "slack" and (fields[3] == "1" or "/" not in fields[6]):
            slack = float(fields[4]) * 1000.0
            side = fields[1]
            ports[side] = slack if ports[side] is None else min(ports[side], slack)
    if None in ports.values() or not references:
        raise ValueError(f"{table} has no port slack or no reference pin")
    return references, ports


parser = argparse.ArgumentParser()
parser.add_argument("summaries", nargs="*")
parser.add_argument("--top-signoff", help="the top's sign-off folder, to compare port budgets and figures with")
args = parser.parse_args()
if not args.summaries:
    sys.exit("flat timing: no summaries")

failed = 0
for path in args.summaries:
    try:
        mode, corner, values = read_summary(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        failed += 1
        continue
    slacks = [values[name] for name in SLACKS]
    notes = []
    for clock in ("clk", "tck"):
        if values[f"{clock}_reference"].startswith(LANES):
            notes.append(f"{clock} port budgets count from {values[f'{clock}_reference']}, inside a lane")
    if args.top_signoff:
        try:
            references, ports = signoff_facts(args.top_signoff, mode, corner)
            for clock in ("clk", "tck"):
                if clock not in references:
                    raise ValueError(f"the top's sign-off gives no reference register for {clock}")
                pin, latency = references[clock]
                here = values[f"{clock}_reference_ps"]
                if abs(here - latency) > REFERENCE_TOLERANCE_PS:
                    notes.append(f"{clock} port budgets count from {here:.1f} ps here ({values[f'{clock}_reference']}) "
                                 f"and from {latency:.1f} ps in the top's sign-off ({pin})")
            compared = (f"the top's sign-off: ports setup {ports['max']:+.1f} ps, hold {ports['min']:+.1f} ps; "
                        f"budgets from clk at {references['clk'][1]:.1f} ps, tck at {references['tck'][1]:.1f} ps "
                        f"(here {values['clk_reference_ps']:.1f} and {values['tck_reference_ps']:.1f})")
        except (OSError, ValueError) as error:
            notes.append(str(error))
            compared = "no comparison with the top's sign-off"
    ok = min(slacks) >= 0 and not notes
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} {mode} {corner}: inside the chip setup {slacks[0]:+.1f} ps, hold {slacks[1]:+.1f} ps; "
          f"ports setup {slacks[2]:+.1f} ps, hold {slacks[3]:+.1f} ps")
    if args.top_signoff:
        print(f"     {compared}")
    for note in notes:
        print(f"     {note}")
print(f"flat timing: {len(args.summaries) - failed} of {len(args.summaries)} mode and corner pairs pass")
sys.exit(1 if failed else 0)
