#!/usr/bin/env python3
"""Cut a worst-path excerpt from sign-off's own timing reports.

Usage: worst_paths.py SIGNOFF_OUT TITLE OUTPUT

SIGNOFF_OUT is the folder of one `signoff run` (the one given to --out, or
build/signoff/NAME). From each mode's folder under timing/ the script takes:

- the ten worst setup endpoints at SS and the ten worst hold endpoints at
  FF, with end point, start point and slack, from the 'slack' rows of
  sign-off's table (MODE/CORNER/sta.tsv), sorted by slack;
- the full listing of the worst setup path at SS and of the worst hold
  path at FF over all modes, cut from sign-off's report_checks output
  (MODE/SS/setup.rpt, MODE/FF/hold.rpt): the path whose slack equals the
  table's worst slack of that side.

Nothing is computed again: the rows and listings are sign-off's, only
sorted and cut. A missing file, a mode without slack rows or a worst path
that the report does not hold stops the script with an error.
"""

import pathlib
import re
import sys


def fail(message):
    sys.exit(f"worst_paths.py: {message}")


def slack_rows(tsv, side):
    """(slack ns, end, start) of every 'slack' row of one side, and the 'worst' row."""
    if not tsv.is_file():
        fail(f"no {tsv}")
    rows, worst = [], None
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            if len(fields) != 7:
                fail(f"{tsv}: unread slack row: {line}")
            rows.append((float(fields[4]), fields[5], fields[6]))
        elif fields[0] == "worst" and fields[1] == side:
            worst = float(fields[2])
    if not rows or worst is None:
        fail(f"{tsv}: no {side} slack rows or no worst {side} row")
    rows.sort(key=lambda row: row[0])
    if abs(rows[0][0] - worst) > 5e-7:
        fail(f"{tsv}: worst {side} row {worst} is not the lowest slack row {rows[0][0]}")
    return rows, worst


def path_listing(report, slack_ns):
    """The report_checks block whose slack line reads slack_ns (4 digits)."""
    if not report.is_file():
        fail(f"no {report}")
    blocks = re.split(r"\n(?=Startpoint: )", report.read_text())
    wanted = f"{slack_ns:.4f}"
    for block in blocks:
        match = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if match and match.group(1) == wanted:
            return block.rstrip()
    fail(f"{report}: no path with slack {wanted} ns")


def main():
    if len(sys.argv) != 4:
        fail("usage: worst_paths.py SIGNOFF_OUT TITLE OUTPUT")
    root = pathlib.Path(sys.argv[1]) / "timing"
    title, output = sys.argv[2], pathlib.Path(sys.argv[3])
    modes = sorted(p.name for p in root.iterdir() if p.is_dir()) if root.is_dir() else []
    if not modes:
        fail(f"no mode folders under {root}")
    lines = [f"# {title}",
             "# Cut by scripts/worst_paths.py from sign-off's own timing reports",
             "# (timing/MODE/CORNER/sta.tsv, setup.rpt, hold.rpt); times in ns.", ""]
    worst = {}
    for mode in modes:
        for side, corner, word in (("max", "SS", "setup"), ("min", "FF", "hold")):
            rows, low = slack_rows(root / mode / corner / "sta.tsv", side)
            lines.append(f"== {mode}, {word} at {corner}: worst {len(rows[:10])} of {len(rows)} endpoints")
            lines.append(f"{'slack':>9}  {'end point':<48}  start point")
            for slack, end, start in rows[:10]:
                lines.append(f"{slack:9.4f}  {end:<48}  {start}")
            lines.append("")
            if side not in worst or low < worst[side][0]:
                worst[side] = (low, mode, corner, word)
    for side in ("max", "min"):
        low, mode, corner, word = worst[side]
        lines.append(f"== Worst {word} path over all modes: {mode} at {corner}, slack {low:.4f} ns "
                     f"(timing/{mode}/{corner}/{word}.rpt)")
        lines.append(path_listing(root / mode / corner / f"{word}.rpt", low))
        lines.append("")
    output.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
