#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# Manifest of the mim_top hand-off folder
# =============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--layout", required=True, help="finished layout database")
parser.add_argument("--run", default="", help="name of the run, as in the run history")
parser.add_argument("--revision", required=True, help="revision of the design, as ID states it")
parser.add_argument("--spef-note", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

missing = [name for name in args.files if not os.path.isfile(os.path.join(args.dir, name))]
if missing:
    sys.exit("handoff: missing " + ", ".join(missing))
empty = [name for name in args.files if os.path.getsize(os.path.join(args.dir, name)) == 0]
if empty:
    sys.exit("handoff: empty " + ", ".join(empty))


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


lines = [
    "mim_top hand-off",
    "",
    "%-12s %s" % ("revision", args.revision),
    "%-12s %s" % ("commit", commit),
    "%-12s %s" % ("tree", "clean" if not changes else "modified, %d paths differ from the commit" % len(changes)),
]
lines += ["%-12s %s" % ("", change) for change in changes]
lines += [
    "%-12s %s" % ("run", args.run or "not named"),
    "%-12s %s" % ("layout", "%s, written %s" % (args.layout, stamp(args.layout))),
    "%-12s %s" % ("layout hash", sha256(args.layout)),
    "%-12s %s" % ("parasitics", args.spef_note),
    "",
    "%-24s %12s  %s" % ("file", "bytes", "sha256"),
]
for name in args.files:
    path = os.path.join(args.dir, name)
    lines.append("%-24s %12d  %s" % (name, os.path.getsize(path), sha256(path)))

with open(os.path.join(args.dir, "MANIFEST"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
