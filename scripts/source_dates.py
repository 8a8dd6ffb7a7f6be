"""Give make the content of the sources, not the dates of a fresh checkout.

A new checkout dates every file at the moment it was written, so make would
rebuild every stage of a kept build folder. This records each tracked file's
hash and date in the build folder, and puts a file whose content is unchanged
back to its recorded date. A changed or new file keeps its own date and is
recorded with it, so the stages that read it are redone.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    listing = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True)
    if listing.returncode != 0:
        print("source_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return []
    return [name for name in listing.stdout.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--record", required=True, help="the record in the build folder")
    parser.add_argument("--date", type=float, help="record every unchanged file at this date (seconds) once")
    options = parser.parse_args()

    record = {}
    if os.path.exists(options.record):
        with open(options.record) as handle:
            record = json.load(handle)

    restored = 0
    for name in tracked_files(options.root):
        path = os.path.join(options.root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        digest = content_hash(path)
        mtime_ns = os.stat(path).st_mtime_ns
        if options.date is not None:
            record[name] = [digest, int(options.date * 1e9)]
        if name in record and record[name][0] == digest:
            if record[name][1] != mtime_ns:
                os.utime(path, ns=(record[name][1], record[name][1]))
                restored += 1
        else:
            record[name] = [digest, mtime_ns]

    # each call writes a file of its own, so that makes started together in
    # one checkout do not take each other's file away
    os.makedirs(os.path.dirname(os.path.abspath(options.record)), exist_ok=True)
    written = f"{options.record}.{os.getpid()}.new"
    with open(written, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(written, options.record)
    if restored:
        print(f"source_dates: {restored} unchanged files put back to their recorded dates", file=sys.stderr)


if __name__ == "__main__":
    main()
