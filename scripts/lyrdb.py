"""Read a KLayout marker database (lyrdb): its rules and its markers, failing on what it cannot read."""

import os
import re
import xml.etree.ElementTree as ET


class ReportError(Exception):
    pass


def read_markers(report):
    """Return (rule names, [(rule, [value text])]) of a marker database."""
    if not os.path.isfile(report):
        raise ReportError(f"the run wrote no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise ReportError(f"cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError(f"{report} has no categories or items section")
    names = [(c.findtext("name") or "").strip("'") for c in categories.iter("category")]
    if not names:
        raise ReportError(f"{report} lists no rule")
    markers = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            raise ReportError(f"{report} has a marker without a rule")
        markers.append((category, [v.text or "" for v in item.iter("value")]))
    return names, markers


def marker_centre(values):
    """Centre of a marker's shapes in um, or None when it has none."""
    numbers = []
    for value in values:
        if re.match(r"(polygon|box|edge-pair|edge):", value):
            numbers += [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
