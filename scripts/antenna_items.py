import re
import sys
import xml.etree.ElementTree as ElementTree

# Each marker of the strict antenna deck carries the gate's ratios as values. A
# marker stands when its largest ratio is at most the allowance.
report, allowance = sys.argv[1], float(sys.argv[2])
root = ElementTree.parse(report).getroot()
items = root.find("items")
if items is None:
    sys.exit(f"antenna: {report} has no items section")

counts = {}
over = []
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    ratios = []
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or "has_diode" in text:
            continue
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if not match:
            sys.exit(f"antenna: unread value '{text}' in {category}")
        ratios.append(float(match.group(2)))
    if not ratios:
        sys.exit(f"antenna: marker in {category} carries no ratio")
    counts[category] = counts.get(category, 0) + 1
    if max(ratios) > allowance:
        over.append((max(ratios), category))

for category, count in sorted(counts.items()):
    print(f"antenna: {category} {count} markers")
print(f"antenna: {sum(counts.values())} markers, {len(over)} above a ratio of {allowance:g}")
for ratio, category in sorted(over, reverse=True)[:20]:
    print(f"antenna: {category} ratio {ratio:.1f}")
sys.exit(1 if over else 0)
