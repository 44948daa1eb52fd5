#!/usr/bin/env python3
"""Hand-off views of one level."""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder of the level, emptied first")
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE[,SOURCE]",
                        help="file to write and its source; several sources are joined in order")
    args = parser.parse_args()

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
        digest = hashlib.sha256(target.read_bytes()).hexdigest()
        size = target.stat().st_size
        lines.append(f"{name}\t{size}\t{digest}\t{' + '.join(str(source) for source in sources)}")
        print(f"handoff: {target} {size} bytes")

    # Write the manifest
    manifest = folder / "manifest.tsv"
    manifest.write_text("file\tbytes\tsha256\tsource\n" + "\n".join(lines) + "\n")
    print(f"handoff: {manifest}, {len(lines)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
