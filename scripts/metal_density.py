#!/usr/bin/env python3
"""Metal density of a hand-off GDS, by the kit's KLayout density deck.

The deck logs the share of each layer's area that is clear over the die and marks a layer that is
under its minimum. This script runs it, reads every layer's figure from its log and its markers from
its report, and writes the metal share of each layer. A layer missing from the log, a log line that
names a layer it does not know, an ERROR line in the log, or a marker in the report fails the check.
"""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]
NAMES = {"li1": "li1", "m1": "met1", "m2": "met2", "m3": "met3", "m4": "met4", "m5": "met5"}
FIGURE = re.compile(r"(\w+)_ca_density is ([0-9.eE+-]+)")


def read_log(text):
    errors = [line.strip() for line in text.splitlines() if line.lstrip().startswith("ERROR:")]
    if errors:
        raise ValueError(f"the deck's run failed: {errors[0]}")
    clear = {}
    for layer, value in FIGURE.findall(text):
        if layer not in LAYERS:
            raise ValueError(f"the deck's log names an unknown layer: {layer}")
        clear[layer] = float(value)
    missing = [layer for layer in LAYERS if layer not in clear]
    if missing:
        raise ValueError(f"the deck's log gives no figure for {', '.join(missing)}")
    return clear


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path} has no items section")
    return [item.findtext("category", default="?").strip("'") for item in items.findall("item")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="hand-off GDS to measure")
    parser.add_argument("--deck", help="the kit's density deck")
    parser.add_argument("--top", default="rsmp")
    parser.add_argument("--out", required=True, help="folder for the log, the report and the table")
    parser.add_argument("--log", help="read this log and report in place of running the deck")
    parser.add_argument("--report", help="with --log: the deck's report")
    parser.add_argument("--fault", action="store_true",
                        help="also judge a log with one layer's line taken out, a log with an ERROR line added "
                             "and a report with one marker added, all of which must fail")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.log:
        log_text = Path(args.log).read_text()
        report = Path(args.report)
    else:
        if not args.gds or not args.deck:
            parser.error("--gds and --deck are needed to run the deck")
        # The deck resolves a relative path against the GDS's folder, so both paths go in absolute.
        report = out.resolve() / "density.lyrdb"
        if report.exists():
            report.unlink()
        gds = Path(args.gds).resolve()
        run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"input={gds}",
                              "-rd", f"top_cell={args.top}", "-rd", f"report={report}"],
                             capture_output=True, text=True)
        log_text = run.stdout + run.stderr
        (out / "density.log").write_text(log_text)
        if run.returncode != 0:
            sys.exit(f"the density deck exited with {run.returncode}; see {out / 'density.log'}")

    try:
        clear = read_log(log_text)
        markers = read_markers(report)
    except (ValueError, OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL density: {error}")

    lines = ["# Written by scripts/metal_density.py from the kit's density deck run on "
             f"{args.gds or args.log}.", "layer,metal_share,clear_share"]
    for layer in LAYERS:
        lines.append(f"{NAMES[layer]},{1 - clear[layer]:.4f},{clear[layer]:.4f}")
    (out / "density.csv").write_text("\n".join(lines) + "\n")
    print("  ".join(f"{NAMES[layer]} {100 * (1 - clear[layer]):.1f}%" for layer in LAYERS))
    if markers:
        sys.exit(f"FAIL density: {len(markers)} markers: {', '.join(sorted(set(markers)))}")
    if args.fault:
        check_faults(log_text, report, out)
    print("PASS density: no marker; metal share over the die as above")


def check_faults(log_text, report, out):
    """The judgement must fail on a log without met3's figure, on a log with an ERROR line and on a
    report with one marker."""
    damaged_log = "\n".join(line for line in log_text.splitlines() if not line.startswith("m3_ca_density"))
    try:
        read_log(damaged_log)
        sys.exit("FAIL density: a log without met3's figure was not caught")
    except ValueError as error:
        print(f"fault caught: {error}")
    failed_log = log_text + "\nERROR: RuntimeError: Unable to open file: density.lyrdb (errno=2)\n"
    try:
        read_log(failed_log)
        sys.exit("FAIL density: a log with an ERROR line was not caught")
    except ValueError as error:
        print(f"fault caught: {error}")
    damaged_report = out / "damaged.lyrdb"
    item = ("<item><tags/><category>'m3.pd.1d'</category><cell>rsmp</cell><visited>false</visited>"
            "<multiplicity>1</multiplicity><values/></item>")
    damaged_report.write_text(Path(report).read_text().replace("<items>", "<items>" + item, 1))
    if not read_markers(damaged_report):
        sys.exit("FAIL density: a report with one marker was not caught")
    print("fault caught: 1 marker in the damaged report")


if __name__ == "__main__":
    main()
