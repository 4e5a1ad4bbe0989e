#!/usr/bin/env python3
"""Keep make's view of the sources tied to their content, not their dates.

A fresh checkout gives every file a new date, which would make every stage
look stale against a build folder that survived from an earlier checkout.
For each tracked file whose content was seen before, the file gets back the
date at which that content was first seen, so only changed files are newer
than the results built from them.
"""
import hashlib
import os
import subprocess
import sys

RECORD = os.path.join("build", "content_mtimes.tsv")


def tracked_files():
    # Outside a git checkout nothing is tracked, and dates stay as they are
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True)
    if listing.returncode != 0:
        return []
    return [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if not os.path.isdir("build"):
        return 0
    known = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            for line in handle:
                path, content, stamp = line.rstrip("\n").split("\t")
                known[path] = (content, float(stamp))
    lines = []
    for path in tracked_files():
        content = digest(path)
        if path in known and known[path][0] == content:
            stamp = known[path][1]
            os.utime(path, (stamp, stamp))
        else:
            stamp = os.path.getmtime(path)
        lines.append(f"{path}\t{content}\t{stamp}\n")
    with open(RECORD + ".new", "w") as handle:
        handle.writelines(lines)
    os.replace(RECORD + ".new", RECORD)
    return 0


if __name__ == "__main__":
    sys.exit(main())
