import sys
import xml.etree.ElementTree as ElementTree

root = ElementTree.parse(sys.argv[1]).getroot()
categories = root.find("categories")
rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
if not rules:
    print("FAIL antenna: the report names no rule")
    sys.exit(1)

markers = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    markers[rule] = markers.get(rule, 0) + 1

for rule in rules:
    print(f"{rule:18s} {markers.get(rule, 0)}")
total = sum(markers.values())
if total:
    print(f"FAIL antenna: {total} markers in {len(markers)} of {len(rules)} rules")
    sys.exit(1)
print(f"PASS antenna: no marker in {len(rules)} rules")
