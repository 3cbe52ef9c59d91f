#!/usr/bin/env python3
# DRC report reading

import re
import sys
import xml.etree.ElementTree as ElementTree

POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?),(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?)")


class ReportError(Exception):
    pass


# Name a rule as its description does
# Some of the kit deck's names are broken: M1.S.2 is named by two spaces, and the AUX, LIG and V0
# rules that lack a comma between name and description get both glued together
# ("V4.AUX.1V4.AUX.1 : ..."). Each is filed under the name its description begins with.
def rule_name(name, description):
    name = name.strip()
    head = name.split(" : ")[0].strip()
    if " : " in name:
        half = len(head) // 2
        if len(head) % 2 == 0 and head[:half] == head[half:]:
            head = head[:half]
    if not head:
        head = description.split(" : ")[0].strip()
    if not re.fullmatch(r"[A-Z][A-Za-z0-9.\-_]*", head):
        raise ReportError(f"rule name '{name}' can't be read")
    return head


def marker_box(value):
    points = POINT.findall(value)
    if not points:
        raise ReportError(f"marker '{value[:80]}' has no coordinates")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_windows(path):
    windows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(str(error))
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0] != "left\tbottom\tright\ttop":
        raise ReportError(f"{path} does not begin with the header 'left bottom right top'")
    for line in body[1:]:
        try:
            left, bottom, right, top = (float(field) for field in line.split("\t"))
        except ValueError:
            raise ReportError(f"{path}: line '{line}' can't be read")
        windows.append((left, bottom, right, top))
    if not windows:
        raise ReportError(f"{path} lists no window")
    return windows


def in_windows(box, windows):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in windows)


# Read every rule and, if asked, every marker box in um
# Every marker must lie in the top cell, which the run-time deck's flattened output ensures. A
# marker in another cell would stand for an unknown number of placements, so it is an error. With
# windows, a marker whose centre lies in a window's margin is left out.
def read_report(path, boxes_of=None, windows=None):
    categories = {}
    counts = {}
    boxes = {}
    top = None
    outside = 0
    try:
        for _, element in ElementTree.iterparse(path, events=("end",)):
            if element.tag == "top-cell":
                top = element.text
            elif element.tag == "category" and element.find("name") is not None:
                if element.find("categories") is not None and len(element.find("categories")):
                    raise ReportError("the report has nested categories")
                raw = element.findtext("name", "")
                rule = rule_name(raw, element.findtext("description", ""))
                categories[raw] = rule
                counts.setdefault(rule, 0)
                boxes.setdefault(rule, [])
            elif element.tag == "item":
                raw = element.findtext("category", "")
                if raw.startswith("'") and raw.endswith("'"):
                    raw = raw[1:-1]
                if raw not in categories:
                    raise ReportError(f"a marker names the unknown category '{raw}'")
                rule = categories[raw]
                if element.findtext("cell") != top:
                    raise ReportError(f"a marker of {rule} lies in cell {element.findtext('cell')}, "
                                      f"not in the top cell {top}")
                values = element.find("values")
                if values is None or len(values) != 1:
                    raise ReportError(f"a marker of {rule} has not exactly one shape")
                box = marker_box(values[0].text or "")
                if windows and not in_windows(box, windows):
                    outside += 1
                else:
                    counts[rule] += int(element.findtext("multiplicity", "1"))
                    if boxes_of is not None and rule in boxes_of:
                        boxes[rule].append(box)
                element.clear()
    except ElementTree.ParseError as error:
        raise ReportError(f"{path} can't be parsed: {error}")
    except OSError as error:
        raise ReportError(str(error))
    if not categories:
        raise ReportError(f"{path} names no rule")
    return counts, boxes, outside


# Write the rule table of a report
def main():
    if len(sys.argv) not in (4, 5):
        print("usage: drc_report.py REPORT.lyrdb RULES.tsv COMMAND [WINDOWS.tsv]")
        sys.exit(2)
    report, table, command = sys.argv[1:4]
    try:
        windows = read_windows(sys.argv[4]) if len(sys.argv) == 5 else None
        counts, _, outside = read_report(report, windows=windows)
    except ReportError as error:
        print(f"drc_rules: FAIL, {error}")
        sys.exit(1)
    if windows:
        print(f"drc_rules: {outside} markers centred in the windows' margins left out")
    with open(table, "w") as rules:
        rules.write(f"# written by {command}\n")
        rules.write(f"# area: {f'{len(windows)} windows of {sys.argv[4]}' if windows else 'whole die'}\n")
        rules.write("rule\tmarkers\n")
        for rule in sorted(counts):
            rules.write(f"{rule}\t{counts[rule]}\n")
    broken = sum(1 for count in counts.values() if count)
    print(f"drc_rules: {sum(counts.values())} markers in {broken} of {len(counts)} rules, written to {table}")


if __name__ == "__main__":
    main()
