#!/usr/bin/env python3
"""Markers of a KLayout report database by rule; exit 1 when there is any, 2 when the file can't be read."""
import collections
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError, IndexError) as error:
    print(f"lyrdb_count: cannot read the report: {error}", file=sys.stderr)
    sys.exit(2)

rules = {category.findtext("name"): category.findtext("description") or ""
         for category in root.iter("category") if category.find("name") is not None}
markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
print(f"{sys.argv[1]}: {len(rules)} rules, {sum(markers.values())} markers")
for rule, count in sorted(markers.items()):
    print(f"  {rule:16} {count:6}  {rules.get(rule, '')}")
sys.exit(1 if markers else 0)
