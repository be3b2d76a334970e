#!/usr/bin/env python3
"""Write manifest.tsv in the hand-off folder: every file's size, SHA-256 and the commit it was built from."""
import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.tsv"


def commit():
    """HEAD of the checkout, marked dirty when a tracked file differs or an untracked one exists."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit(f"handoff_manifest: no git commit here ({(head.stderr or status.stderr).strip()})")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/handoff")
    arguments = parser.parse_args()

    folder = arguments.folder
    files = []
    for root, directories, names in os.walk(folder):
        directories.sort()
        for name in sorted(names):
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != MANIFEST and not path.startswith(MANIFEST + "."):
                files.append(path)
    if not files:
        sys.exit(f"handoff_manifest: no files under {folder}")

    built_from = commit()
    lines = ["path\tbytes\tsha256\tcommit"]
    for path in files:
        full = os.path.join(folder, path)
        lines.append(f"{path}\t{os.path.getsize(full)}\t{sha256(full)}\t{built_from}")

    # Written under another name first, so that a stopped run leaves no partial manifest
    target = os.path.join(folder, MANIFEST)
    with open(target + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(target + ".part", target)
    print(f"{target}: {len(files)} files, commit {built_from}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
