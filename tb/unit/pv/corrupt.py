import argparse

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--line", type=int, required=True)
parser.add_argument("--field", type=int, required=True)
args = parser.parse_args()

lines = open(args.source).read().splitlines()
fields = lines[args.line].split()
digit = int(fields[args.field][-1], 16) ^ 1
fields[args.field] = fields[args.field][:-1] + f"{digit:x}"
lines[args.line] = " ".join(fields)
with open(args.target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
