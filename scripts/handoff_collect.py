#!/usr/bin/env python3
# Hand-off folder and its manifest
import argparse
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tomllib

MANIFEST = "manifest.json"
SUMS = "SHA256SUMS"


def fail(message):
    print(f"handoff: {message}")
    print("HANDOFF FAIL")
    sys.exit(1)


def commit_of(root):
    """Commit of the checkout and the paths that differ from it."""
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], check=True, capture_output=True,
                              text=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], check=True, capture_output=True,
                                text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit of {root}: {error}")
    return head, sorted(line[3:] for line in status)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path, bases):
    """Name a file from the first base that holds it."""
    for label, base in bases:
        try:
            return label, str(path.resolve().relative_to(base.resolve()))
        except ValueError:
            continue
    return "absolute", str(path.resolve())


def read_config(config_path, root):
    """A sign-off configuration with its included files, tables merged and arrays of tables joined."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(root / include, root).items():
            if isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            elif isinstance(value, list):
                merged.setdefault(key, []).extend(value)
            else:
                merged[key] = value
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key].update(value)
        elif isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key].extend(value)
        else:
            merged[key] = value
    return merged


def signoff_paths(config_path, build, root):
    """Files that a sign-off configuration names, as {resolved path: [key, ...]}, and its [files] gds."""
    config = read_config(config_path, root)
    named = {}

    def add(value, key):
        if isinstance(value, str) and value.startswith("build/"):
            path = (build / value[len("build/"):]).resolve()
            named.setdefault(path, []).append(f"{config_path.name} {key}")

    for key, value in config.get("files", {}).items():
        add(value, f"[files] {key}")
    for macro in config.get("macro", []):
        for key, value in macro.items():
            for corner, path in (value.items() if isinstance(value, dict) else [("", value)]):
                add(path, f"[[macro]] {macro.get('name')} {key}{' ' + corner if corner else ''}")
    gds = config.get("files", {}).get("gds", "")
    return named, (build / gds[len("build/"):]).resolve() if gds.startswith("build/") else None


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views and write their manifest.")
    parser.add_argument("--handoff", required=True, type=pathlib.Path, help="hand-off folder")
    parser.add_argument("--root", required=True, type=pathlib.Path, help="project checkout")
    parser.add_argument("--build", required=True, type=pathlib.Path, help="build folder the views come from")
    parser.add_argument("--entry", nargs=4, action="append", default=[], metavar=("FOLDER", "STEP", "SCRIPT", "SOURCE"),
                        help="file to hand off, with the make step and script that wrote it (- for none)")
    parser.add_argument("--append", action="store_true", help="add to the hand-off of the same commit")
    parser.add_argument("--signoff-config", nargs="+", default=[], type=pathlib.Path,
                        help="sign-off configurations, whose [files] gds must be handed off")
    parser.add_argument("--signoff-report", nargs="+", default=[], type=pathlib.Path,
                        help="sign-off reports, whose recorded hashes must match the files handed off")
    parser.add_argument("--newer-than", nargs="+", default=[], type=pathlib.Path,
                        help="inputs that every file of this call must be newer than")
    args = parser.parse_args()

    head, changes = commit_of(args.root)
    print(f"handoff: commit {head}, {'clean' if not changes else f'{len(changes)} paths changed'}")

    # Start a new folder, or add to the one written at this commit
    manifest = {"commit": head, "clean": not changes, "changed": changes, "signoff": {}, "files": []}
    if args.append:
        try:
            manifest = json.loads((args.handoff / MANIFEST).read_text())
        except (OSError, ValueError) as error:
            fail(f"no hand-off to add to ({error}), run make handoff first")
        if manifest["commit"] != head or manifest["changed"] != changes:
            fail(f"the hand-off was written at {manifest['commit'][:12]} with {len(manifest['changed'])} paths "
                 f"changed, the checkout differs now, run make handoff again")
    else:
        shutil.rmtree(args.handoff, ignore_errors=True)
        args.handoff.mkdir(parents=True)

    # Refuse sources that are missing or older than their inputs
    sources = [pathlib.Path(source) for _, _, _, source in args.entry]
    for source in sources:
        if not source.is_file():
            fail(f"{source} is missing")
        for dependency in args.newer_than:
            if not dependency.is_file():
                fail(f"{dependency} is missing")
            if source.stat().st_mtime < dependency.stat().st_mtime:
                fail(f"{source} is older than {dependency}, run its step again")

    # Record the step and hash of each file
    bases = [("build", args.build), ("repository", args.root)]
    files = {entry["file"]: entry for entry in manifest["files"]}
    copies = []
    for (folder, step, script, source), path in zip(args.entry, sources):
        name = f"{folder}/{path.name}"
        digest = sha256(path)
        base, location = relative(path, bases)
        files[name] = {"file": name, "step": step, "script": None if script == "-" else script,
                       "source": location, "from": base, "bytes": path.stat().st_size, "sha256": digest}
        copies.append((path, args.handoff / name))
        print(f"handoff: {name:32} {digest[:16]}  {step}")

    # Name what sign-off reads among the handed-off files
    by_source = {}
    for entry in files.values():
        if entry["from"] == "build":
            by_source[(args.build / entry["source"]).resolve()] = entry
    for config in args.signoff_config:
        named, gds = signoff_paths(config, args.build, args.root)
        for path, keys in named.items():
            if path in by_source:
                by_source[path]["signoff"] = sorted(set(by_source[path].get("signoff", []) + keys))
        if gds is None or gds not in by_source:
            fail(f"the GDS that {config.name} [files] names is not in the hand-off")
        print(f"handoff: {by_source[gds]['file']} is the GDS of {config.name} [files]")

    # Hold the handed-off files to the hashes that sign-off recorded
    for report_path in args.signoff_report:
        try:
            report = json.loads(report_path.read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read the sign-off report {report_path}: {error}")
        matched = 0
        for key, digest in report.get("inputs", {}).items():
            if not key.startswith("build/"):
                continue
            entry = by_source.get((args.build / key[len("build/"):]).resolve())
            if entry is None:
                continue
            if entry["sha256"] != digest:
                fail(f"{entry['file']} differs from the {key} that sign-off of {report.get('name')} read")
            entry.setdefault("signoff_read", [])
            entry["signoff_read"] = sorted(set(entry["signoff_read"] + [report.get("name")]))
            matched += 1
        manifest["signoff"][report.get("name")] = {"verdict": report.get("verdict"), "files_matched": matched}
        print(f"handoff: sign-off of {report.get('name')} ({report.get('verdict')}) read {matched} of these files")
        if matched == 0:
            fail(f"sign-off of {report.get('name')} read none of the handed-off files")

    # Copy the files into new inodes, so that a build of hard links is never written through
    for source, target in copies:
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.exists():
            target.unlink()
        shutil.copy2(source, target)

    # Write the manifest and a list for sha256sum -c
    manifest["files"] = sorted(files.values(), key=lambda entry: entry["file"])
    (args.handoff / MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")
    (args.handoff / SUMS).write_text("".join(f"{entry['sha256']}  {entry['file']}\n" for entry in manifest["files"]))
    total = sum(entry["bytes"] for entry in manifest["files"])
    print(f"handoff: {len(manifest['files'])} files, {total / 1e6:.0f} MB, in {os.path.abspath(args.handoff)}")
    print("HANDOFF PASS")


if __name__ == "__main__":
    main()
