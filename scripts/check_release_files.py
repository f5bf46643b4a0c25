#!/usr/bin/env python3
"""Hold built files to the checksums of a release run.

The sums file has a line "SHA256  PATH" for each file of the release run's build, PATH relative to the build
folder; lines starting with # are comments. Each file named on the command line, relative to --build, is
compared with the entry of the same path; a path under base/build/ (the release's own layout rebuilt as the base
of a later change) is compared with the entry of the path below it. A missing file, a missing entry, an unparsed
line or a different checksum fails the check.

With --write, the sums file is written from the named files instead.
"""

import argparse
import hashlib
import os
import re
import sys

BASE_PREFIX = "base/build/"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def release_path(path):
    return path[len(BASE_PREFIX):] if path.startswith(BASE_PREFIX) else path


def read_sums(path):
    sums = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                raise SystemExit(f"release files: {path}:{number}: unparsed line: {line}")
            if match.group(2) in sums:
                raise SystemExit(f"release files: {path}:{number}: {match.group(2)} listed twice")
            sums[match.group(2)] = match.group(1)
    if not sums:
        raise SystemExit(f"release files: {path} lists no file")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sums", required=True, help="checksums of the release run")
    parser.add_argument("--build", required=True, help="build folder that the paths count from")
    parser.add_argument("--write", metavar="HEADER", help="write the sums file from the named files, with this comment")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()

    if args.write is not None:
        lines = [f"# {line}" for line in args.write.split("\\n")]
        for path in args.paths:
            lines.append(f"{digest(os.path.join(args.build, path))}  {release_path(path)}")
        with open(args.sums, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"release files: {len(args.paths)} checksums written to {args.sums}")
        return 0

    sums = read_sums(args.sums)
    failed = 0
    for path in args.paths:
        full = os.path.join(args.build, path)
        key = release_path(path)
        if key not in sums:
            print(f"release files: {path}: no checksum for {key} in {args.sums}")
            failed += 1
        elif not os.path.isfile(full):
            print(f"release files: {path}: missing")
            failed += 1
        elif digest(full) != sums[key]:
            print(f"release files: {path}: differs from the release's {key}")
            failed += 1
        else:
            print(f"release files: {path}: same bytes as the release's {key}")
    if failed:
        print(f"RELEASE FILES FAIL: {failed} of {len(args.paths)} files")
        return 1
    print(f"RELEASE FILES PASS: {len(args.paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
