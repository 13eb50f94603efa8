"""Antenna check of a level's GDS with the kit's antenna deck made stricter.

The kit's deck decides once, over the whole stack, whether a net joins more than 0.16 um2 of
contacted diffusion, and then holds every metal and via of that net to the limits with a
protection diode. A driver's diffusion that only a higher metal joins thus protects the gates at
the lower metals too, although it is not yet joined when those are etched. Across a hardened
block's edge that can hide a long top-level wire into the block's gates, which the layout tool
cannot see either, since the block's abstract carries no antenna areas. The stricter form written
here decides it at each metal and via from what that layer and those below it join: a net whose
diffusion is joined by then reads a ratio of 0, and every other net is held to the limits without
a diode. Any item in the report fails the check.

    antenna_strict.py write DECK OUT          writes the stricter deck OUT from the kit's DECK
    antenna_strict.py judge REPORT FIGURES    reads the report, writes the figures, exit 1 on items

Each edit must apply exactly as often as stated, so a deck of another form stops the check.
"""
import collections
import os
import sys
import xml.etree.ElementTree as ET

# (old text, new text, times it must be found)
EDITS = [
    # The whole-stack flag of a protected net is never set, so the limits without a diode apply.
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # Each layer's ratio sees the diffusion that the layers up to it join ...
    ("{ var =>", '{ "d" => diode, var =>', 1),
    # ... and reads 0 where more than 0.16 um2 of it is joined by then.
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(deck, out):
    with open(deck) as handle:
        text = handle.read()
    for old, new, times in EDITS:
        found = text.count(old)
        if found != times:
            sys.exit(f"FAIL the deck {deck} holds '{old}' {found} times, not {times}")
        text = text.replace(old, new)
    # The deck finds its layer definitions beside itself; the copy lives elsewhere.
    lines = text.split("\n")
    script_lines = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(script_lines) != 1:
        sys.exit(f"FAIL the deck {deck} sets script_dir {len(script_lines)} times, not once")
    lines[script_lines[0]] = f"script_dir = '{os.path.dirname(os.path.abspath(deck))}'"
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {out}")


def judge(report, figures):
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        sys.exit(f"FAIL no report {report}")
    root = ET.parse(report).getroot()
    rules = [element.findtext("name") for element in root.iter("category")]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        sys.exit(f"FAIL the report {report} names no antenna rule")
    counts = collections.Counter()
    items = root.find("items")
    if items is None:
        sys.exit(f"FAIL the report {report} has no items section")
    for item in items.iter("item"):
        category = (item.findtext("category") or "?").strip("'")
        counts[category] += 1
    with open(figures, "w") as handle:
        handle.write(f"rules {len([rule for rule in rules if rule and rule.startswith('Ant.')])}\n")
        handle.write(f"items {sum(counts.values())}\n")
        for category, count in sorted(counts.items()):
            handle.write(f"item {category} {count}\n")
    for category, count in sorted(counts.items()):
        print(f"FAIL {category}: {count} items")
    print(open(figures).read(), end="")
    return 1 if counts else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "write":
        write_deck(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "judge":
        return judge(sys.argv[2], sys.argv[3])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
