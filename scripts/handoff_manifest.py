#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys


def checkout(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"'{' '.join(command)}' failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="package folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", default="", help="commit of the checkout; asked of git when empty")
    parser.add_argument("--changes", default="", help="tracked files changed since it; asked of git when empty")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="a level whose files come from another layout than the flow's own")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    try:
        commit = options.commit or checkout(["git", "rev-parse", "--verify", "HEAD"]).strip()
        if options.changes:
            changes = int(options.changes)
        else:
            changes = len(checkout(["git", "status", "--porcelain", "--untracked-files=no"]).splitlines())
    except (RuntimeError, OSError, ValueError) as error:
        print(f"manifest: FAIL {error}")
        return 1
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        print(f"manifest: FAIL '{commit}' is not a commit")
        return 1

    # Every file named must be in the package and hold something, and nothing else may lie there.
    layouts = []
    for item in options.layout:
        level, _, path = item.partition("=")
        if not level or not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"manifest: FAIL layout '{item}' is no level and DEF")
            return 1
        layouts.append((level, path))

    root = os.path.normpath(options.root)
    listed = {}
    for path in options.files:
        name = os.path.relpath(os.path.normpath(path), root)
        if name.startswith(".."):
            print(f"manifest: FAIL {path} lies outside {root}")
            return 1
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"manifest: FAIL {path} is missing or empty")
            return 1
        listed[name] = path
    output = os.path.relpath(os.path.normpath(options.out), root)
    stray = []
    for folder, _, names in os.walk(root):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), root)
            if relative not in listed and relative != output and not relative.startswith(output + "."):
                stray.append(relative)
    if stray:
        print(f"manifest: FAIL files in {root} that this build did not write: {' '.join(sorted(stray))}")
        return 1

    lines = [
        "# Tianguis-NDP hand-off package",
        f"commit {commit}",
        "tree clean" if changes == 0 else f"tree {changes} tracked files changed since the commit",
    ]
    for level, path in layouts:
        name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
        lines.append(f"layout {level} {name} {digest(path)}  {os.path.getsize(path)}")
    lines.append("# sha256, bytes, file")
    for name in sorted(listed):
        path = listed[name]
        lines.append(f"{digest(path)}  {os.path.getsize(path)}  {name}")
    with open(options.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest: {len(listed)} files, commit {commit}, " + ("tree clean" if changes == 0 else f"{changes} changed"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
