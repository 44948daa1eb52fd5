#!/usr/bin/env python3
"""Hand-off views of one level."""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

MANIFEST = "manifest.tsv"


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gather(args):
    """Copy the views into a fresh folder and write its manifest and README."""
    # Check every source before anything is written
    plan = []
    missing = []
    for entry in args.files:
        name, _, sources = entry.partition("=")
        sources = [Path(source) for source in sources.split(",") if source]
        if not name or not sources:
            missing.append(f"{entry} (no source)")
        for source in sources:
            if not source.is_file() or source.stat().st_size == 0:
                missing.append(f"{name} from {source}")
        plan.append((name, sources))
    if missing:
        for entry in missing:
            print(f"handoff: FAIL, missing {entry}")
        return 1

    # Copy the views
    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    lines = []
    for name, sources in plan:
        target = folder / name
        with target.open("wb") as output:
            for source in sources:
                with source.open("rb") as data:
                    shutil.copyfileobj(data, output)
        size = target.stat().st_size
        lines.append(f"{name}\t{size}\t{digest(target)}\t{' + '.join(str(source) for source in sources)}")
        print(f"handoff: {target} {size} bytes")

    # Write the manifest
    manifest = folder / MANIFEST
    manifest.write_text("file\tbytes\tsha256\tsource\n" + "\n".join(lines) + "\n")
    print(f"handoff: {manifest}, {len(lines)} files")

    # Write the README
    if args.title:
        text = [args.title, "=" * len(args.title), ""]
        for note in args.note:
            text += [note, ""]
        text.append(f"{MANIFEST} lists every file with its size, SHA-256 checksum and source.")
        (folder / "README.rst").write_text("\n".join(text) + "\n")
        print(f"handoff: {folder / 'README.rst'}")
    return 0


def verify(folder):
    """Check a hand-off folder against its manifest."""
    folder = Path(folder)
    manifest = folder / MANIFEST
    if not manifest.is_file():
        print(f"handoff: FAIL, {folder} has no {MANIFEST}")
        return 1
    rows = manifest.read_text().splitlines()[1:]
    faults = 0
    for row in rows:
        fields = row.split("\t")
        if len(fields) != 4 or not fields[1].isdigit():
            print(f"handoff: FAIL, {manifest}: cannot parse '{row}'")
            faults += 1
            continue
        name, size, sha, _ = fields
        path = folder / name
        if not path.is_file():
            print(f"handoff: FAIL, {folder}: {name} is missing")
        elif path.stat().st_size != int(size):
            print(f"handoff: FAIL, {folder}: {name} has {path.stat().st_size} bytes, the manifest {size}")
        elif digest(path) != sha:
            print(f"handoff: FAIL, {folder}: {name} differs from its checksum in the manifest")
        else:
            continue
        faults += 1
    if not rows:
        print(f"handoff: FAIL, {manifest} lists no file")
        return 1
    if faults:
        print(f"handoff: FAIL, {folder}: {faults} of {len(rows)} files missing or changed")
        return 1
    print(f"handoff: {folder} holds its {len(rows)} files as listed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", help="hand-off folder of the level, emptied first")
    parser.add_argument("--title", help="title of the folder's README")
    parser.add_argument("--note", action="append", default=[], help="paragraph of the README, in order")
    parser.add_argument("--verify", metavar="FOLDER", help="check FOLDER against its manifest instead")
    parser.add_argument("files", nargs="*", metavar="NAME=SOURCE[,SOURCE]",
                        help="file to write and its source; several sources are joined in order")
    args = parser.parse_args()

    if args.verify:
        return verify(args.verify)
    if not args.folder or not args.files:
        parser.error("--folder and at least one NAME=SOURCE are needed")
    return gather(args)


if __name__ == "__main__":
    sys.exit(main())
