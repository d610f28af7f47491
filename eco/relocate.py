import argparse
import json
import sys
from pathlib import Path

# Every path of a revision copy stays relative to the repository root, as sign-off and synthesis
# run from there.


def inside(copy, paths):
    return [str(copy / path) for path in paths]


def point_design(staging, copy):
    path = staging / "design.json"
    design = json.loads(path.read_text())
    design["files"] = inside(copy, design["files"])
    design["inc"] = inside(copy, design["inc"])
    design["model"] = str(copy / design["model"])
    bench = design["bench"]
    bench["files"] = inside(copy, bench["files"])
    bench["inc"] = inside(copy, bench["inc"])
    bench["data"] = inside(copy, bench["data"])

    # The bench reads its cases from tests/cases/ unless CASE_DIR names another folder.
    defines = dict(bench.get("defines") or {})
    defines["CASE_DIR"] = f'"{copy / "tests" / "cases"}/"'
    bench["defines"] = defines
    path.write_text(json.dumps(design, indent=2) + "\n")


def point_file_list(staging, copy):
    path = staging / "rtl" / "files.f"
    lines = []
    for line in path.read_text().splitlines():
        word = line.strip()
        if word and not word.startswith(("#", "//", "+", "-")):
            line = str(copy / word)
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")


def main(arguments):
    parser = argparse.ArgumentParser(description="Point a revision copy's design.json and file list into the copy.")
    parser.add_argument("--staging", required=True, help="folder that holds the patched copy now")
    parser.add_argument("--copy", required=True, help="folder that the copy moves to, from the repository root")
    options = parser.parse_args(arguments)
    staging = Path(options.staging)
    copy = Path(options.copy)
    if copy.is_absolute():
        parser.error("--copy must be relative to the repository root")
    point_design(staging, copy)
    point_file_list(staging, copy)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
