import argparse
import glob
import json
import os
import sys


def expand(patterns, design):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"bench_files ERROR {design} names {pattern}, which matches nothing")
        files.extend(found)
    return files


def main():
    parser = argparse.ArgumentParser(description="file list and runs of a level's bench")
    parser.add_argument("--level", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--extra", nargs="*", default=[], help="bench files added after the listed ones")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ in the design's files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = f"designs/{arguments.level}.json"
    with open(design) as handle:
        config = json.load(handle)
    bench = config.get("bench")
    if not bench or not bench.get("plusargs"):
        sys.exit(f"bench_files ERROR {design} has no bench runs")

    sources = [arguments.rtl + pattern[3:] if pattern.startswith("rtl/") else pattern for pattern in config["files"]]
    files = expand(sources, design) + expand(arguments.models, "--models")
    files += expand(bench["files"], design) + expand(arguments.extra, "--extra")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in files))
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        handle.write("".join(f"{plusargs}\n" for plusargs in bench["plusargs"]))
    print(f"bench_files: {len(files)} files, {len(bench['plusargs'])} runs of {bench['top']}")


if __name__ == "__main__":
    main()
