"""Judge the flat timing summaries: every mode and corner needs setup and hold slack of zero or more."""
import sys

failed = 0
files = sys.argv[1:]
if not files:
    sys.exit("flat timing: no summaries")
for path in files:
    fields = open(path).read().split()
    if len(fields) != 11 or fields[0] != "flat":
        print(f"FAIL {path}: unparsed summary")
        failed += 1
        continue
    mode, corner = fields[1], fields[2]
    setup, hold = float(fields[4]), float(fields[6])
    ok = setup >= 0 and hold >= 0
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} {mode} {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps inside the chip "
          f"(ports, judged by the top's sign-off: setup {fields[8]}, hold {fields[10]})")
print(f"flat timing: {len(files) - failed} of {len(files)} mode-corner pairs pass")
sys.exit(1 if failed else 0)
