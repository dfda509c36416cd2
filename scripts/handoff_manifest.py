#!/usr/bin/env python3
"""Write the manifest of a level's hand-off folder: each file's size and sha256, the commit and the run."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys


def commit_of(repository):
    """HEAD of the checkout, or 'unknown' for a copy without git. A checkout whose git fails stops the run."""
    if not os.path.exists(os.path.join(repository, ".git")) or shutil.which("git") is None:
        return "unknown", None
    try:
        head = subprocess.run(["git", "-C", repository, "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True, timeout=60).stdout.strip()
        changes = subprocess.run(["git", "-C", repository, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True, timeout=60).stdout
    except (subprocess.SubprocessError, OSError) as error:
        sys.exit(f"handoff_manifest: cannot run: git in {repository}: {error}")
    if len(head) != 40:
        sys.exit(f"handoff_manifest: cannot run: git gave no commit: {head!r}")
    return head, bool(changes.strip())


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the command that made the folder")
    parser.add_argument("--tools", required=True, help="versions of the tools that made the files")
    parser.add_argument("--repository", default=".")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+", help="the files, relative to the folder")
    args = parser.parse_args()

    entries = []
    for name in args.files:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: cannot run: {path} is missing or empty")
        entries.append({"file": name, "bytes": os.path.getsize(path), "sha256": digest(path)})
    if not args.tools.strip():
        sys.exit("handoff_manifest: cannot run: no tool version given")

    commit, modified = commit_of(args.repository)
    manifest = {
        "level": args.level,
        "commit": commit,
        "modified_files": modified,
        "run": args.run,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "tools": args.tools.strip(),
        "files": entries,
    }
    with open(args.output, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"{args.output}: {len(entries)} files, commit {commit}")


if __name__ == "__main__":
    main()
