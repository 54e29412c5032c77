#!/usr/bin/env python3
"""Replace some nets of an extracted SPEF file by their estimated parasitics.

Usage: spef_merge.py EXTRACTED ESTIMATED NAMES OUTPUT

EXTRACTED is sign-off's extraction of a routed database (it may use a
*NAME_MAP), ESTIMATED a file written by OpenROAD's estimate_parasitics
-spef_file for the same design after a repair changed it, and NAMES a file
with one net name a line, as the timer gives them. OUTPUT receives
EXTRACTED with the D_NET section of every named net left out and the
ESTIMATED section of every named net added at the end, its capacitances
and resistances scaled to EXTRACTED's units. Names are compared without
SPEF's backslash escapes.

The routed repair (flow/eco.tcl) reads OUTPUT in place of EXTRACTED, since
the timer replaces all parasitics of a corner with each file it reads.
Exit status 1 when a named net has no section in ESTIMATED.
"""

import sys


def plain(name):
    return name.replace("\\", "")


SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def units(path):
    """Capacitance and resistance unit of a SPEF file, in farad and ohm."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                found[line[1]] = float(value) * SCALE[unit.upper()]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"C", "R"}:
        raise SystemExit("spef_merge: %s has no *C_UNIT or *R_UNIT line" % path)
    return found["C"], found["R"]


def scaled(line, field, factor):
    """The line with its last value scaled, in the section part 'field'."""
    parts = line.split()
    if field in ("CAP", "RES") and len(parts) >= 3:
        parts[-1] = "%.6g" % (float(parts[-1]) * factor)
        return " ".join(parts) + "\n"
    return line


def main(extracted, estimated, names_file, output):
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    to_c, to_r = units(extracted)
    from_c, from_r = units(estimated)
    factor = {"CAP": from_c / to_c, "RES": from_r / to_r}

    # Sections of the named nets in the estimate, in the extraction's units
    sections = {}
    current = None
    field = None
    with open(estimated) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                parts = line.split()
                name = plain(parts[1])
                current = [] if name in wanted else None
                field = None
                if current is not None:
                    sections[name] = current
                    line = "*D_NET %s %.6g\n" % (parts[1], float(parts[2]) * factor["CAP"])
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
                field = line[1:].strip()
            elif current is not None and field in factor:
                line = scaled(line, field, factor[field])
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    current = None
    missing = sorted(wanted - set(sections))
    if missing:
        sys.stderr.write("spef_merge: no estimate for %d nets, first %s\n" % (len(missing), missing[0]))
        return 1

    name_map = {}
    in_map = False
    dropped = 0
    skipping = False
    with open(extracted) as source, open(output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.strip().partition(" ")
                name_map[index] = plain(name.strip())
            if line.startswith("*D_NET "):
                token = line.split()[1]
                name = name_map.get(token, plain(token))
                skipping = name in wanted
                if skipping:
                    dropped += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
        target.write("\n")
        for name in sorted(sections):
            target.writelines(sections[name])
            target.write("\n")
    sys.stdout.write("spef_merge: %d nets replaced, %d added, %d estimated in all\n"
                     % (dropped, len(sections) - dropped, len(sections)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.stderr.write(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
