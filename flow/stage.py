#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs has changed."""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
from pathlib import Path

STAMPS = Path("build/stamps")


# The key hashes contents, never dates, so that a fresh checkout keeps a build
# whose inputs are unchanged.
def key_of(inputs, settings, after):
    digest = hashlib.sha256()
    files = sorted({name for pattern in inputs for name in glob.glob(pattern, recursive=True) if os.path.isfile(name)})
    for pattern in inputs:
        if not glob.glob(pattern, recursive=True):
            sys.exit(f"stage: no file matches input {pattern}")
    for name in files:
        digest.update(name.encode() + b"\0" + Path(name).read_bytes() + b"\0")
    for setting in settings:
        digest.update(f"{setting}={os.environ.get(setting, '')}\0".encode())
    for stage in after:
        stamp = STAMPS / f"{stage}.key"
        if not stamp.exists():
            sys.exit(f"stage: {stage} has not run")
        digest.update(stamp.read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("stage: give the command after --")
    split = arguments.index("--")
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    key = key_of(options.inputs, options.settings, options.after)
    stamp = STAMPS / f"{options.name}.key"
    outputs_present = all(Path(name).exists() for name in options.outputs)
    if stamp.exists() and stamp.read_text() == key and outputs_present:
        print(f"stage {options.name}: inputs unchanged, kept")
        return

    stamp.unlink(missing_ok=True)
    print(f"stage {options.name}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {options.name}: failed with exit code {result.returncode}")
    missing = [name for name in options.outputs if not Path(name).exists()]
    if missing:
        sys.exit(f"stage {options.name}: outputs missing: {' '.join(missing)}")
    STAMPS.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key)


if __name__ == "__main__":
    main()
