# Release digests

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_list(path):
    """Entries of a digest list; a line that is neither a comment nor an entry stops the check."""
    entries = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            entries.append((match.group(1), match.group(2)))
    if not entries:
        raise ValueError(f"{path}: no entries")
    return entries


def check(lists, root):
    failures = 0
    checked = 0
    passed = 0
    for path in lists:
        try:
            entries = read_list(path)
        except (OSError, ValueError) as error:
            print(f"release_digests: FAIL {error}")
            failures += 1
            continue
        print(f"release_digests: {path}: {len(entries)} files")
        for expected, name in entries:
            file_path = os.path.join(root, name)
            checked += 1
            if not os.path.isfile(file_path):
                print(f"release_digests: FAIL {name}: missing")
                failures += 1
                continue
            found = digest(file_path)
            if found != expected:
                print(f"release_digests: FAIL {name}: {found[:16]} built, {expected[:16]} committed")
                failures += 1
            else:
                print(f"release_digests: PASS {name} {found[:16]}")
                passed += 1
    print(f"release_digests: {passed} of {checked} files equal their committed digests")
    return failures == 0 and checked > 0


def write(path, release, commit, files, root):
    with open(path, "w") as listing:
        listing.write(f"# Release {release} (commit {commit}): final DEF and GDS\n")
        listing.write("# Written by make release-digests-write from a build of the checkout; do not edit\n")
        for name in files:
            listing.write(f"{digest(os.path.join(root, name))}  {name}\n")
    print(f"release_digests: wrote {path} with {len(files)} files")


def main():
    parser = argparse.ArgumentParser(description="Check or write the digests of released layout files")
    parser.add_argument("lists", nargs="+", help="digest lists to check, or the one list to write")
    parser.add_argument("--root", default=".", help="folder the listed paths count from")
    parser.add_argument("--write", nargs="+", metavar="FILE", help="write the list from these files")
    parser.add_argument("--release", help="release named in a written list")
    parser.add_argument("--commit", help="commit named in a written list")
    args = parser.parse_args()

    if args.write:
        if len(args.lists) != 1 or not args.release or not args.commit:
            parser.error("--write takes one list, --release and --commit")
        write(args.lists[0], args.release, args.commit, args.write, args.root)
        return 0
    return 0 if check(args.lists, args.root) else 1


if __name__ == "__main__":
    sys.exit(main())
