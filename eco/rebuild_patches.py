import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Same tree as eco.mk copies for a revision.
BASE = ("rtl", "tb", "model", "tests", "design.json")

# name, the revision whose tree the patch applies to, title
REVISIONS = (
    ("eco1", "base", "ECO 1 revision: the stored M' term rounded half to even."),
    ("eco2", "eco1", "ECO 2 revision, on top of ECO 1: mode-hop blanking with SPARE[7:0] as the threshold."),
    ("eco3", "eco2", "ECO 3 revision, on top of ECO 2: the selector resumes at the writers' pace after an overrun."),
    ("eco4", "eco3", "ECO 4 revision, on top of ECO 3: a pass still running at a stream's first sample counts toward "
                     "no block of the new stream."),
    ("eco5", "base", "ECO 5 revision, on the base: a pass still running at a stream's first sample counts toward "
                     "no block of the new stream."),
    ("eco6", "eco4", "ECO 6 revision, on top of ECO 4: the selector's spare knot, empty intervals, realignment "
                     "step and LOCKED at a stream's start."),
    ("eco7", "eco5", "ECO 7 revision, on top of ECO 5: the selector's spare knot, empty intervals, realignment "
                     "step and LOCKED at a stream's start."),
)

GENERATED = "tests/cases/"

HEADER = """{title}
Apply with patch -p1 at the repository root, after the patches of the revisions before it.
Holds the hand-written changes alone (RTL, model, bench and case settings). The copy's tests/cases/
is written by its own model/gen_cases.py when make eco-source builds it, and is never in a patch.
It is rebuilt by eco/rebuild_patches.py, and only the hunks below are edited by hand.

"""

FILE_START = re.compile(r"(?m)^(?=diff --git )")


def run(command, cwd, log=None):
    result = subprocess.run(command, cwd=cwd, text=True, capture_output=True)
    if log is not None:
        log.write_text(result.stdout + result.stderr)
    return result


def file_diffs(text):
    """(path, text) of each file of a git-style patch, the header left out."""
    diffs = []
    for part in FILE_START.split(text):
        if not part.startswith("diff --git "):
            continue
        path = part.split("\n", 1)[0].split(" b/", 1)[1]
        diffs.append((path, part))
    return diffs


def hand_written(patch):
    return "".join(text for path, text in file_diffs(patch.read_text()) if not path.startswith(GENERATED))


def copy_tree(source, target):
    target.mkdir(parents=True)
    for name in BASE:
        path = source / name
        if path.is_dir():
            shutil.copytree(path, target / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(path, target / name)


def rebuild(name, title, before, work):
    """Patch text of one revision against the tree before, and the patched tree."""
    revision = work / name
    after = revision / "b"
    shutil.copytree(before, revision / "a")
    shutil.copytree(before, after)

    # hand-written hunks only; any under tests/cases/ are dropped, as make writes the cases
    sources = revision / "sources.patch"
    sources.write_text(hand_written(ROOT / "eco" / f"{name}.patch"))
    applied = run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(sources)], after,
                  revision / "patch.log")
    if applied.returncode != 0:
        raise SystemExit(f"{name}: the hand-written hunks do not apply, see {revision / 'patch.log'}; "
                         f"mend them in eco/{name}.patch and run again")

    # git prints no time stamps, so an unchanged revision gives the same text
    diff = run(["git", "-c", "core.quotepath=off", "diff", "--no-index", "--no-prefix", "--no-renames",
                "--no-color", "--no-ext-diff", "a", "b"], revision)
    if diff.returncode not in (0, 1) or diff.stderr:
        raise SystemExit(f"{name}: git diff failed: {diff.stderr.strip()}")
    return HEADER.format(title=title) + diff.stdout, after


def main(arguments):
    parser = argparse.ArgumentParser(description="Rebuild the ECO patches against the base tree, with their "
                                                 "hand-written hunks alone.")
    parser.add_argument("--check", action="store_true", help="compare with the committed patches and write nothing")
    parser.add_argument("--work", help="folder for the rebuilt trees, kept afterwards (default: a temporary one)")
    options = parser.parse_args(arguments)

    work = Path(options.work) if options.work else Path(tempfile.mkdtemp(prefix="eco-rebuild-"))
    if work.exists() and any(work.iterdir()):
        shutil.rmtree(work)
    work.mkdir(parents=True, exist_ok=True)

    trees = {"base": work / "base"}
    copy_tree(ROOT, trees["base"])
    stale = []
    for name, start, title in REVISIONS:
        text, trees[name] = rebuild(name, title, trees[start], work)
        target = ROOT / "eco" / f"{name}.patch"
        if options.check:
            if target.read_text() != text:
                stale.append(name)
                (work / f"{name}.patch").write_text(text)
        else:
            target.write_text(text)
        print(f"{name}: {len(file_diffs(text))} files, {len(text.splitlines())} lines")

    if not options.work:
        shutil.rmtree(work)
    if stale:
        print(f"out of date: {', '.join(stale)} (rebuilt copies in {work})" if options.work else
              f"out of date: {', '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
