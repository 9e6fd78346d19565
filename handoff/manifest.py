import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# SOURCES OF THE LAYOUT
# the commit of a view's layout is the last one that changed these (an ECO's layout adds eco/); '+modified' when
# the work tree differs there
LAYOUT_SOURCES = ("rtl", "constraints", "flow", "tools/synth.tcl", "tools/tools.mk", "design.json")
COLUMNS = ("view", "file", "use", "generator", "run", "commit", "bytes", "sha256")


def fail(text):
    print(f"HANDOFF ERROR: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_commit(sources):
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *sources], check=True,
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *sources], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git cannot name the layout's commit: {error}")
    if not commit:
        fail("no commit holds the layout's sources")
    return commit + ("+modified" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("--layout", type=Path, required=True, help="the routed DEF; its SHA-256 names the run")
    parser.add_argument("--stamp", type=Path, required=True, help="the hashes that the views were made from")
    parser.add_argument("--view", nargs=4, action="append", required=True, metavar=("NAME", "FILE", "USE", "GENERATOR"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--target", default="handoff", help="the make target that builds the views")
    parser.add_argument("--sources", nargs="+", default=list(LAYOUT_SOURCES), help="the layout's source paths")
    parser.add_argument("--previous", nargs=2, metavar=("RELEASE", "MANIFEST"),
                        help="another release's manifest; a last column says whether each view is the same")
    args = parser.parse_args()

    if not args.layout.is_file():
        fail(f"no layout {args.layout}")
    layout_sha = sha256(args.layout)
    if not args.stamp.is_file() or layout_sha not in args.stamp.read_text():
        fail(f"{args.layout} is not the layout that the views were made from (it changed during the build): "
             "run make handoff again")
    for source in args.sources:
        if not Path(source).exists():
            fail(f"no layout source {source}")
    run = f"make {args.target}, layout {args.layout.name} {layout_sha[:12]}"
    commit = layout_commit(args.sources)
    previous = {}
    if args.previous:
        release, manifest = args.previous
        if not Path(manifest).is_file():
            fail(f"no manifest {manifest} of release {release}")
        for line in Path(manifest).read_text().splitlines()[2:]:
            fields = line.split("\t")
            if len(fields) < len(COLUMNS):
                fail(f"{manifest}: a row with {len(fields)} fields: {line!r}")
            previous[fields[0]] = fields[COLUMNS.index("sha256")]
        if not previous:
            fail(f"{manifest} lists no view")
    rows = ["\t".join(COLUMNS + (("against release " + args.previous[0],) if args.previous else ()))]
    for name, file, use, generator in args.view:
        path = Path(file)
        if not path.is_file():
            fail(f"no view {file}")
        for field in (name, file, use, generator):
            if "\t" in field or "\n" in field:
                fail(f"a tab or line break in {field!r}")
        row = [name, file, use, generator, run, commit, str(path.stat().st_size), sha256(path)]
        if args.previous:
            row.append("new" if name not in previous else "same" if previous[name] == row[-1] else "changed")
        rows.append("\t".join(row))
    args.out.write_text(f"# holyoke_rgm hand-off views: handoff/manifest.py\n" + "\n".join(rows) + "\n")
    print(f"HANDOFF manifest: {len(rows) - 1} views, {run}, commit {commit}, {args.out}")


if __name__ == "__main__":
    main()
