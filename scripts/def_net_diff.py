#!/usr/bin/env python3
"""Nets that differ between two DEF files: def_net_diff.py BEFORE.def AFTER.def [--report FILE]

Each net of NETS and SPECIALNETS is read whole, split into its connections (the pins, up to the first + ROUTED or
+ FIXED) and its routing (the rest), and the two files are compared net by net. Prints one line a net: new, gone,
pins (the connections differ, and so most often the routing) or route (only the routing differs), then the counts.
Fails if a file has no NETS section, if a net's statement does not end, or if the count of nets read differs from
the count in the section's header.
"""
import argparse
import sys


def read_nets(path):
    nets = {}
    section, header, name, statement = None, {}, None, []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            words = text.split()
            if words[:1] in (["NETS"], ["SPECIALNETS"]) and len(words) >= 2:
                section = "special" if words[0] == "SPECIALNETS" else "signal"
                header[section] = int(words[1])
                continue
            if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                if name is not None:
                    sys.exit(f"def_net_diff.py: {path}: net {name} does not end before {text}")
                section = None
                continue
            if section is None or not text:
                continue
            if text.startswith("- "):
                if name is not None:
                    sys.exit(f"def_net_diff.py: {path}: net {name} does not end before {text[:60]}")
                name, statement = words[1], []
            elif name is None:
                sys.exit(f"def_net_diff.py: {path}: line outside a net: {text[:60]}")
            statement.append(text)
            if text.endswith(";"):
                joined = " ".join(statement)
                cuts = [joined.find(key) for key in ("+ ROUTED", "+ FIXED", "+ COVER") if key in joined]
                cut = min(cuts) if cuts else len(joined)
                nets[(section, name)] = (joined[:cut], joined[cut:])
                name = None
    if "signal" not in header:
        sys.exit(f"def_net_diff.py: {path}: no NETS section")
    for section, count in header.items():
        read = sum(1 for key in nets if key[0] == section)
        if read != count:
            sys.exit(f"def_net_diff.py: {path}: {read} {section} nets read, the header says {count}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="copy of the list")
    arguments = parser.parse_args()
    before, after = read_nets(arguments.before), read_nets(arguments.after)

    lines, counts = [], {"new": 0, "gone": 0, "pins": 0, "route": 0}
    for key in sorted(set(before) | set(after), key=lambda key: (key[0], key[1])):
        section, name = key
        if key not in before:
            kind = "new"
        elif key not in after:
            kind = "gone"
        elif before[key][0] != after[key][0]:
            kind = "pins"
        elif before[key][1] != after[key][1]:
            kind = "route"
        else:
            continue
        counts[kind] += 1
        lines.append(f"{kind:6s} {section:8s} {name}")
    lines.append("")
    lines.append(f"nets that differ: {sum(counts.values())} (new {counts['new']}, gone {counts['gone']}, "
                 f"pins {counts['pins']}, route only {counts['route']})")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
