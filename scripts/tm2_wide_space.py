"""TopMetal2 space beside a wide line (the kit's TM2.bR) on a GDS, by scripts/tm2_wide_space.drc.

Sign-off's deck leaves the kit's recommended rules out, and the kit's own deck for this rule reports
no marker with this KLayout; this check runs the project's deck and fails on any marker, on a run that
ends with an error or without its report, on a report that it cannot read and on a layout without
TopMetal2.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lyrdb import ReportError, marker_centre, read_markers  # noqa: E402

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_wide_space.drc")


def fail(message):
    print(f"tm2-wide-space: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", default="kakamega_ifp")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "tm2_wide_space.lyrdb")
    log = os.path.join(args.out, "tm2_wide_space.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print("tm2-wide-space: " + " ".join(command))
    with open(log, "w") as f:
        result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT)
    with open(log) as f:
        text = f.read()
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode}, see {log}")
    match = re.search(r"^tm2_wide_space: (\d+) TopMetal2 shapes, (\d+) wide parts$", text, flags=re.MULTILINE)
    if not match:
        fail(f"the deck did not report its shape count, see {log}")
    if int(match.group(1)) == 0:
        fail(f"{args.gds} has no TopMetal2")
    print(f"tm2-wide-space: {match.group(1)} TopMetal2 shapes, {match.group(2)} wide parts in {args.gds}")
    try:
        names, markers = read_markers(report)
    except ReportError as error:
        fail(str(error))
    if "TM2.bR" not in names:
        fail(f"{report} does not list TM2.bR")
    for category, values in markers:
        point = marker_centre(values)
        where = f"({point[0]:.2f}, {point[1]:.2f})" if point else "(no location)"
        print(f"tm2-wide-space: {category} at {where}")
    if markers:
        fail(f"{len(markers)} markers, see {report}")
    print("tm2-wide-space: PASS: no marker")


if __name__ == "__main__":
    main()
