"""DEF with the places of two signal pins swapped, for the pin order check's self-test."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("bad_def")
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

text = open(args.def_file).read()
places = {}
for name in (args.first, args.second):
    match = re.search(r"- " + re.escape(name) + r" \+ NET[^;]*?\+ PLACED \( (-?\d+ -?\d+) \)", text)
    if not match:
        raise SystemExit(f"bad def: pin {name} not found in {args.def_file}")
    places[name] = match
first, second = places[args.first], places[args.second]
if first.start() > second.start():
    first, second = second, first
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(args.bad_def, "w").write(text)
print(f"bad def: {args.first} and {args.second} swapped in {args.bad_def}")
