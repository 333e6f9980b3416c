#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys

# A partition's folder comes from its own run; the top's also holds the partitions.
LEVELS_BEHIND = {"frm_lane": ["frm_lane"], "frm_top": ["frm_top", "frm_lane"]}
# The frozen flow's stages, then the port ECO's, whose stamps also name the patched copy's sources.
STAGES = ["1_synth", "2_floorplan", "3_1_global_place", "3_place", "4_cts", "5_route", "5_1_eco", "5_2_eco_setup"]
ECO_STAGES = ["5_3_eco_ports", "6_final"]


def stamps(level):
    return ([f"build/{level}/{stage}.stamp" for stage in STAGES] + ["build/eco/copy.stamp"]
            + [f"build/eco/build/{level}/{stage}.stamp" for stage in ECO_STAGES])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout(commit):
    if commit:
        return {"commit": commit, "clean": None, "note": "commit given as HANDOFF_COMMIT, tree state not read"}
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError(f"git rev-parse HEAD failed: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if status.returncode != 0:
        raise RuntimeError(f"git status failed: {status.stderr.strip()}")
    return {"commit": head.stdout.strip(), "clean": status.stdout.strip() == ""}


# Sources that a stage read and that differ in this checkout. make rebuilds such a stage unless it
# is told not to, so a folder assembled with make -o says here what it was not rebuilt from.
def changed_sources(level):
    changed = set()
    for stamp in stamps(level):
        if not os.path.exists(stamp):
            raise RuntimeError(f"{stamp} is missing")
        with open(stamp) as lines:
            for line in lines:
                digest, path = line.split(maxsplit=1)
                path = path.strip()
                if path.startswith("build/"):
                    continue
                if not os.path.exists(path) or sha256(path) != digest:
                    changed.add(path)
    return sorted(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS_BEHIND))
    parser.add_argument("folder")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the run that built a level")
    parser.add_argument("--commit", default="", help="commit to record instead of asking git")
    args = parser.parse_args()

    runs = dict(item.split("=", 1) for item in args.run if "=" in item)
    missing = [level for level in LEVELS_BEHIND[args.level] if not runs.get(level)]
    if missing:
        names = " ".join(f"HANDOFF_RUN_{level}=<run>" for level in missing)
        print(f"handoff manifest: name the run of {', '.join(missing)} ({names})")
        return 1

    try:
        source = checkout(args.commit)
        stale = {level: changed_sources(level) for level in LEVELS_BEHIND[args.level]}
    except (OSError, ValueError, RuntimeError) as error:
        print(f"handoff manifest: {error}")
        return 1

    files = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if name in ("manifest.json", "views.stamp") or not os.path.isfile(path):
            continue
        files.append({"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path)})
    if not files:
        print(f"handoff manifest: {args.folder} holds no views")
        return 1

    manifest = {
        "level": args.level,
        "checkout": source,
        "runs": {level: runs[level] for level in LEVELS_BEHIND[args.level]},
        "sources_changed_since_build": stale,
        "files": files,
    }
    with open(os.path.join(args.folder, "manifest.json"), "w") as output:
        json.dump(manifest, output, indent=1)
        output.write("\n")
    print(f"handoff manifest: {len(files)} files in {args.folder}, runs {manifest['runs']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
