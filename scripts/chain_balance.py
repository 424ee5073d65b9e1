import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--count", type=int, required=True)
args = parser.parse_args()

failures = 0


def verdict(passed, text):
    global failures
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures += 1


lengths = {}
with open(args.chains) as chains:
    for line in chains:
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            sys.exit("chain_balance: unparsed line in %s: %r" % (args.chains, line))
        lengths[int(fields[0])] = int(fields[1])

members = set()
with open(args.order) as order:
    for line in order:
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[1] not in ("flop", "lockup"):
            sys.exit("chain_balance: unparsed line in %s: %r" % (args.order, line))
        if fields[1] == "flop":
            members.add(fields[2].strip())

with open(args.registers) as registers:
    wanted = [line.strip() for line in registers if line.strip() and not line.startswith("#")]
if not wanted:
    sys.exit("chain_balance: %s names no register" % args.registers)

verdict(len(lengths) == args.count, "%d chains traced, %d expected" % (len(lengths), args.count))
if lengths:
    spread = max(lengths.values()) - min(lengths.values())
    verdict(spread <= 1, "chain lengths %d to %d, within one register" % (min(lengths.values()), max(lengths.values()))
            if spread <= 1 else "chain lengths %d to %d differ by %d" % (min(lengths.values()), max(lengths.values()), spread))
missing = [name for name in wanted if name not in members]
verdict(not missing, "%d of %d listed registers in the chains%s" % (len(wanted) - len(missing), len(wanted),
        "" if not missing else ", missing: " + " ".join(missing)))
print("FIGURE chain_length_spread %d" % (max(lengths.values()) - min(lengths.values()) if lengths else -1))
sys.exit(1 if failures else 0)
