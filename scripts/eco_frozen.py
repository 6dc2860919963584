#!/usr/bin/env python3
"""Write the removed cells of an ECO stage into its sign-off configuration's
[frozen] except list: scripts/eco_frozen.py REMOVED.txt CONFIG.toml"""
import re
import sys

removed_file, config_file = sys.argv[1], sys.argv[2]
names = []
for line in open(removed_file):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit(f"eco_frozen: unparsed line in {removed_file}: {line!r}")
    name, master, reason = fields
    if master != "filler":
        names.append(name)
config = open(config_file).read()
listing = "except = [\n" + "".join(f'    "{name}",\n' for name in sorted(names)) + "]"
config, count = re.subn(r"^except = \[[^\]]*\]", lambda match: listing, config, flags=re.M)
if count != 1:
    sys.exit(f"eco_frozen: no except list in {config_file}")
open(config_file, "w").write(config)
print(f"eco_frozen: {len(names)} removed cells listed in {config_file}")
