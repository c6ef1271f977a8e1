#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, what):
    result = {}
    for value in values:
        name, _, path = value.partition("=")
        if not name or not path:
            raise ValueError(f"--{what} {value}: expected LEVEL=PATH")
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description="Manifest of a hand-off folder")
    parser.add_argument("--folder", required=True, help="one subfolder a level, named as the level")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", action="append", default=[], help="LEVEL=sign-off report.json")
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=routed DEF the views were made from")
    arguments = parser.parse_args()

    try:
        reports = pairs(arguments.report, "report")
        layouts = pairs(arguments.layout, "layout")
    except ValueError as error:
        print(f"FAIL manifest: {error}")
        return 1

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    if not commit:
        print("FAIL manifest: not in a git checkout")
        return 1

    lines = [f"Kitakyushu-FPI hand-off, revision {arguments.revision}",
             f"commit {commit}{' with uncommitted changes' if dirty else ''}", ""]
    status = 0
    for level in sorted(os.listdir(arguments.folder)):
        folder = os.path.join(arguments.folder, level)
        if not os.path.isdir(folder):
            continue
        if level not in reports or level not in layouts:
            print(f"FAIL manifest: no report or layout given for {level}")
            return 1
        try:
            report = json.load(open(reports[level]))
            layout_hash = sha256(layouts[level])
        except (OSError, ValueError) as error:
            print(f"FAIL manifest: {level}: {error}")
            return 1
        judged = layout_hash in report.get("inputs", {}).values()
        if not judged:
            print(f"FAIL manifest: {level}: {layouts[level]} is not the layout that {reports[level]} judged")
            status = 1
        lines.append(f"{level}: sign-off run {reports[level]} ({report.get('name')}, signoff {report.get('version')}), "
                     f"verdict {report.get('verdict')}, on the layout {os.path.basename(layouts[level])} "
                     f"sha256 {layout_hash[:16]}")
        for name in sorted(os.listdir(folder)):
            lines.append(f"  {sha256(os.path.join(folder, name))[:16]}  {level}/{name}")
        lines.append("")

    with open(os.path.join(arguments.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
