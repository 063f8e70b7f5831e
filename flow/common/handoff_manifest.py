#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys

CHECKOUT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


# A run's recorded build files must be the ones built here, or its verdict
# does not cover them. Sources that changed since the run are listed.
def read_run(level, folder, build):
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    shown = os.path.relpath(report_path, CHECKOUT)
    faults = []
    if report.get("verdict") != "PASS":
        faults.append(f"{level}: verdict {report.get('verdict')} in {shown}")
    if report.get("name") != level:
        faults.append(f"{level}: {shown} is the run of {report.get('name')}")
    changed = []
    for name, recorded in sorted(report.get("inputs", {}).items()):
        path = os.path.join(build, name[len("build/"):]) if name.startswith("build/") else name
        actual = sha256(path) if os.path.isfile(path) else None
        if actual == recorded:
            continue
        if name.startswith("build/"):
            faults.append(f"{level}: {path} is not the file that the run judged")
        else:
            changed.append(name)
    if not report.get("inputs"):
        faults.append(f"{level}: {shown} records no inputs")
    run = {"folder": os.path.relpath(folder, CHECKOUT), "verdict": report.get("verdict"),
           "signoff": report.get("version"), "report_sha256": sha256(report_path), "sources_changed_since": changed}
    return run, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--build", required=True, help="the build folder that the runs' build/ paths name")
    parser.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    runs = {}
    for value in arguments.run:
        level, _, folder = value.partition("=")
        try:
            runs[level], found = read_run(level, folder, arguments.build)
        except (OSError, ValueError) as error:
            print(f"MANIFEST FAIL: {level}: {error}")
            return 1
        faults += found

    out = os.path.abspath(arguments.out)
    files = []
    for root, _, names in sorted(os.walk(arguments.folder)):
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.folder)
            if os.path.abspath(path) in (out, out + ".new") or relative == "manifest.json":
                continue
            level = relative.split(os.sep)[0]
            if level not in runs:
                faults.append(f"{relative}: no sign-off run of {level}")
                continue
            files.append({"path": relative, "bytes": os.path.getsize(path), "sha256": sha256(path),
                          "run": runs[level]["folder"]})
    if not files:
        faults.append(f"{arguments.folder}: no files")

    status = git("status", "--porcelain").splitlines()
    manifest = {"commit": git("rev-parse", "HEAD").strip(), "clean": not status,
                "uncommitted": [line[3:] for line in status], "runs": runs, "files": files}

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"MANIFEST FAIL: {len(faults)} faults")
        return 1
    with open(out + ".new", "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    os.replace(out + ".new", out)
    print(f"manifest: {len(files)} files, {sum(entry['bytes'] for entry in files) / 1e6:.1f} MB, "
          f"commit {manifest['commit'][:12]}, {'clean' if manifest['clean'] else 'uncommitted changes'}")
    for level, run in runs.items():
        changed = ", ".join(run["sources_changed_since"]) or "none"
        print(f"  {level}: {run['verdict']} in {run['folder']}, sources changed since: {changed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
