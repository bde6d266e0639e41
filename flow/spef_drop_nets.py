#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

Used by the revisions' repair (eco/repair.tcl): the base's nets keep the base's extracted parasitics, while
every net that the revision creates or rewires is left out, so that the timing engine estimates it from
placement with its new loads. A net name that appears in no section is reported, and a file that has no
name map or no *D_NET section stops the script (exit 1). Names are compared without SPEF's and the
database's escape characters.

usage: spef_drop_nets.py IN.spef OUT.spef NAMES.txt (one database net name a line)
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 1
    source, target, names_path = sys.argv[1:]
    with open(names_path) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    name_map = {}
    dropped = set()
    sections = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                if re.match(r"\*\d+\s", line):
                    index, name = line.strip().split(" ", 1)
                    name_map[index] = plain(name)
                    out.write(line)
                    continue
                if line.strip() == "":
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                sections += 1
                reference = line.split()[1]
                name = name_map.get(reference, plain(reference))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not name_map or not sections:
        print(f"spef drop nets: FAIL {source} has {len(name_map)} mapped names and {sections} nets")
        return 1
    missing = sorted(wanted - dropped)
    print(f"spef drop nets: {len(dropped)} of {len(wanted)} nets left out of {sections} in {target}"
          + (f"; not in the file: {', '.join(missing[:8])}" + (" ..." if len(missing) > 8 else "") if missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
