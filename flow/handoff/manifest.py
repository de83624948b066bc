#!/usr/bin/env python3
# ============================================================================
# manifest.py : hand-off manifest, and copies checked against it
# ============================================================================

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

NAME = "manifest.txt"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(root, *words):
    return subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True, check=True).stdout


def write(folder, root):
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    state = f"dirty, {len(changed)} paths changed or untracked" if changed else "clean"
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != NAME)
    if not files:
        raise SystemExit(f"ERROR: {folder} holds no files")
    lines = [f"# commit {commit}", f"# tree   {state}", "# path  size_bytes  sha256"]
    for path in files:
        lines.append(f"{path.relative_to(folder)}  {path.stat().st_size}  {digest(path)}")
    (folder / NAME).write_text("\n".join(lines) + "\n")
    print(f"{folder / NAME}: {len(files)} files at {commit[:12]}, tree {state}")


def read(folder):
    path = folder / NAME
    if not path.is_file():
        raise SystemExit(f"ERROR: no {NAME} in {folder}")
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not words[1].isdigit():
            raise SystemExit(f"ERROR: {path}:{number}: line not understood")
        entries[words[0]] = (int(words[1]), words[2])
    return entries


# Each file is checked against the manifest before it is copied, so that a
# partial or edited package is never committed
def copy(folder, target, names):
    entries = read(folder)
    bad = []
    for name in names:
        source = folder / name
        if name not in entries:
            bad.append(f"{name} is not in the manifest")
        elif not source.is_file():
            bad.append(f"{name} is missing")
        elif (source.stat().st_size, digest(source)) != entries[name]:
            bad.append(f"{name} differs from the manifest")
    for message in bad:
        print(f"ERROR: {message}")
    if bad:
        raise SystemExit(1)

    # Each folder and file that the views go to holds these views alone, so
    # a view dropped from the list leaves no stale copy behind. The rest of
    # the target (its README, older releases' views) stays.
    for top in sorted({Path(name).parts[0] for name in names}):
        path = target / top
        if path.is_dir():
            shutil.rmtree(path)
        elif path.exists():
            path.unlink()
    for name in names:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(folder / name, target / name)
    print(f"{len(names)} files copied from {folder} to {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("folder")
    writing.add_argument("--root", required=True, help="the repository")
    copying = commands.add_parser("copy")
    copying.add_argument("folder")
    copying.add_argument("target")
    copying.add_argument("names", nargs="+")
    args = parser.parse_args()

    if args.command == "write":
        write(Path(args.folder), Path(args.root))
    else:
        copy(Path(args.folder), Path(args.target), args.names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
