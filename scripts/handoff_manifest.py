#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, SHA-256 with and without dates, and sign-off
configuration."""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

from fixed_dates import DateError, date_spans, date_text, kind_of, splice


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256_without_dates(path, plain, seconds):
    kind = kind_of(path)
    if kind is None:
        return plain
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        spans = date_spans(data, kind, path)
    except DateError as error:
        sys.exit(str(error))
    expected = date_text(kind, seconds)
    if any(data[start:stop] != expected for start, stop in spans):
        shown = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(seconds))
        sys.exit(f"{path}: holds a date other than the hand-off date {shown}")
    return hashlib.sha256(splice(data, spans, date_text(kind, None))).hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--config", action="append", required=True,
                        help="FOLDER=CONFIGURATION:REPORT, a hand-off subfolder and the sign-off run that judged it")
    parser.add_argument("--output", required=True)
    parser.add_argument("--date", required=True, help="seconds since the epoch written into the GDS and SPEF files")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's notes")
    args = parser.parse_args()
    if not args.date.isdigit():
        sys.exit(f"--date must be seconds since the epoch, got {args.date!r}")
    seconds = int(args.date)

    configs = {}
    for entry in args.config:
        folder, _, rest = entry.partition("=")
        name, _, report = rest.partition(":")
        if not folder or not name or not report:
            sys.exit(f"bad --config {entry!r}: want FOLDER=CONFIGURATION:REPORT")
        if not os.path.isfile(report):
            sys.exit(f"{name}: no sign-off report {report}")
        with open(report) as handle:
            result = json.load(handle)
        if "verdict" not in result:
            sys.exit(f"{report}: no verdict")
        configs[folder] = (name, result["verdict"], result.get("release", False), result.get("version", "?"))

    commit = git("rev-parse", "HEAD")
    modified = git("status", "--porcelain", "--untracked-files=no")
    rows = []
    for folder in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, folder)
        if not os.path.isdir(path):
            continue
        if folder not in configs:
            sys.exit(f"{path}: no configuration given for this folder")
        for name in sorted(os.listdir(path)):
            file = os.path.join(path, name)
            if not os.path.isfile(file):
                sys.exit(f"{file}: not a plain file")
            plain = sha256(file)
            rows.append((f"{folder}/{name}", os.path.getsize(file), plain, sha256_without_dates(file, plain, seconds),
                         configs[folder][0]))
    missing = sorted(set(configs) - {row[0].split("/")[0] for row in rows})
    if missing:
        sys.exit("no files in " + ", ".join(missing))

    with open(args.output, "w") as handle:
        handle.write("# hand-off manifest, written by scripts/handoff_manifest.py\n")
        handle.write(f"# commit {commit}{' with modified tracked files' if modified else ''}\n")
        for folder, (name, verdict, release, version) in sorted(configs.items()):
            kind = "release run" if release else "run"
            handle.write(f"# {folder}: sign-off configuration {name}, signoff {version} {kind}, {verdict}\n")
        stamp = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(seconds))
        handle.write(f"# GDS library and structure dates and the SPEF *DATE line are set to {stamp}\n")
        handle.write("# sha256_without_dates is the SHA-256 of the file with those dates blanked (GDS date fields "
                     "zeroed, SPEF *DATE text emptied), equal to sha256 for every other file, so that builds of "
                     "different commits with the same layout and parasitics compare equal\n")
        for note in args.note:
            handle.write(f"# note: {note}\n")
        handle.write("file\tbytes\tsha256\tsha256_without_dates\tconfiguration\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"{args.output}: {len(rows)} files, commit {commit[:12]}")


if __name__ == "__main__":
    main()
