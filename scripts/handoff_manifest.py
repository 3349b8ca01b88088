#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py  --  size, digest and origin of each hand-off file
# =============================================================================
"""Write the manifest of a hand-off folder.

    handoff_manifest.py --records DIR --out MANIFEST FILE ...

Each FILE has a record DIR/NAME.run, written by the rule that made it, with
the make target, the session's log or the file copied, and the commit. A
file or record that is missing fails.
"""

import argparse
import csv
import hashlib
import os
import sys


def digest(path):
    sha256 = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha256.update(block)
    return sha256.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.files:
        name = os.path.basename(path)
        record = os.path.join(args.records, name + ".run")
        try:
            with open(record) as handle:
                target, run, commit = handle.read().rstrip("\n").split("\t")
            rows.append([name, os.path.getsize(path), digest(path), target, run, commit])
        except (OSError, ValueError) as error:
            print(f"FAIL manifest: {path}: {error}")
            return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "target", "run", "commit"])
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
