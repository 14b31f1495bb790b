#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# the property that holds each rule's cumulative ratio in the antenna deck
RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
PROPERTY = re.compile(r"^\[#([^\]]+)\]\s*\w+:\s*(\S+)$")
SHAPE = re.compile(r"^(polygon|box|edge-pair|edge|path|text)\s*:\s*(.*)$")
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
LIMIT = re.compile(rf"[=:]\s*({NUMBER})\.?\s*$")


class ReportError(Exception):
    pass


def unquote(name):
    return name[1:-1] if len(name) > 1 and name[0] == name[-1] == "'" else name


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ReportError(f"{path} is not a report database")

    rules = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name", "").strip()
        match = LIMIT.search(category.findtext("description", "").strip())
        rules[name] = float(match[1]) if match else None

    markers = []
    for item in root.find("items").iter("item"):
        rule = unquote(item.findtext("category", "").strip())
        if rule not in rules:
            raise ReportError(f"{path}: a marker of the unknown rule {rule}")
        shape, properties = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if match := PROPERTY.match(text):
                properties[match[1]] = match[2]
            elif (match := SHAPE.match(text)) and shape is None:
                points = [float(number) for number in re.findall(NUMBER, match[2])]
                if len(points) < 2 or len(points) % 2:
                    raise ReportError(f"{path}: unparsed marker shape '{text}'")
                shape = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        if shape is None:
            raise ReportError(f"{path}: a marker of {rule} without a shape")
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = properties.get(RATIOS.get(layer, ""))
        markers.append({"rule": rule, "box": shape, "ratio": float(ratio) if ratio is not None else None})
    return rules, markers


def summarize(rules, markers, limit, stand, out):
    counts = collections.Counter(marker["rule"] for marker in markers)
    out.write("rule              limit  markers  may stand\n")
    for rule in sorted(rules):
        allowed = sum(1 for marker in markers if marker["rule"] == rule and standing(marker, rules, limit, stand))
        shown = "-" if rules[rule] is None else f"{rules[rule]:g}"
        out.write(f"{rule:16}  {shown:>5}  {counts[rule]:7}  {allowed:9}\n")

    if markers:
        out.write("\nrule              centre x (um)  centre y (um)  width x height (um)   ratio\n")
    for marker in sorted(markers, key=lambda marker: (marker["rule"], marker["box"])):
        x1, y1, x2, y2 = marker["box"]
        ratio = "-" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
        out.write(f"{marker['rule']:16}  {(x1 + x2) / 2:13.3f}  {(y1 + y2) / 2:13.3f}  "
                  f"{x2 - x1:8.3f} x {y2 - y1:8.3f}  {ratio:>7}\n")

    over = [marker for marker in markers if not standing(marker, rules, limit, stand)]
    if not markers:
        verdict = f"no markers in {len(rules)} rules"
    else:
        verdict = (f"{len(markers)} markers, {len(markers) - len(over)} of them at a ratio up to {stand:g} "
                   f"against a limit of {limit:g}, {len(over)} beyond")
    out.write(f"\nverdict: {verdict}\n")


def standing(marker, rules, limit, stand):
    return rules[marker["rule"]] == limit and marker["ratio"] is not None and marker["ratio"] <= stand


def main():
    parser = argparse.ArgumentParser(description="Summarize an antenna report: markers by rule, location and ratio.")
    parser.add_argument("report", help="report database (.lyrdb)")
    parser.add_argument("--limit", type=float, default=200.0, help="the rule limit that the allowance applies to")
    parser.add_argument("--stand", type=float, default=220.0, help="the ratio up to which a marker may stand")
    parser.add_argument("--expect", type=int, help="fail unless the report holds exactly this many markers")
    args = parser.parse_args()
    try:
        rules, markers = read_report(args.report)
    except ReportError as error:
        sys.exit(f"FAIL {error}")
    summarize(rules, markers, args.limit, args.stand, sys.stdout)
    if args.expect is not None and len(markers) != args.expect:
        sys.exit(f"FAIL expected {args.expect} markers, found {len(markers)}")


if __name__ == "__main__":
    main()
