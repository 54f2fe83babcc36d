#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : hand-off manifest and sign-off verdict summary
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"


def fail(message):
    print(f"FAIL handoff: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    moment = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} ended with {result.returncode}: {result.stderr.strip()}")
    return result.stdout


# ============================================================================
# Verdict
# ============================================================================

def verdict(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
        name, result, checks = report["name"], report["verdict"], report["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{report_path} cannot be read as a sign-off report: {error}")

    counts = {}
    for check in checks.values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    others = {status: count for status, count in counts.items() if status not in ("pass", "fail", "n/a")}
    not_run = ", ".join(report.get("not_run", [])) or "none"

    print(f"sign-off {name}: {result}, report written {utc(os.path.getmtime(report_path))}")
    print(f"checks: {counts.get('pass', 0)} passed, {counts.get('fail', 0)} failed, "
          f"{counts.get('n/a', 0)} N/A of {len(checks)}"
          + "".join(f", {count} {status}" for status, count in sorted(others.items())))
    print(f"not run: {not_run}")
    print()
    print(f"{'check':<13} {'status':<7} note")
    for check_name, check in checks.items():
        note = check["notes"][0] if check["status"] != "pass" and check.get("notes") else ""
        print(f"{check_name:<13} {check['status']:<7} {note}".rstrip())

    if result != "PASS" or counts.get("fail", 0) or others or report.get("not_run"):
        fail(f"sign-off {name} did not pass whole ({result}), so nothing of it is handed off")


# ============================================================================
# Manifest
# ============================================================================

def read_plan(plan_path):
    stream = sys.stdin if plan_path == "-" else open(plan_path)
    entries = []
    for number, line in enumerate(stream, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4:
            fail(f"plan line {number} has {len(fields)} fields, not 4: {line}")
        entries.append(fields)
    if not entries:
        fail("the plan lists no file")
    return entries


# A file that a sign-off run read must be the one it judged, by sha256. A
# copy in another build folder passes where its content is that of an input.
def judged_by(source, digest, reports):
    names = []
    for report_path in reports.split():
        try:
            report = json.loads(Path(report_path).read_text())
            inputs, name = report["inputs"], report["name"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{report_path} cannot be read as a sign-off report: {error}")
        same_path = [key for key in inputs if os.path.realpath(key) == os.path.realpath(source)]
        if same_path and inputs[same_path[0]] != digest:
            fail(f"{source} differs from the {same_path[0]} that sign-off {name} judged")
        if digest not in inputs.values():
            fail(f"{source} is not among the inputs of sign-off {name}")
        names.append(name)
    return names


def manifest(root, plan_path):
    root = Path(root)
    entries = read_plan(plan_path)

    seen = set()
    for destination, source, _, _ in entries:
        if destination in seen:
            fail(f"{destination} is listed twice")
        seen.add(destination)
        path = root / destination if source == "-" else Path(source)
        if not path.is_file():
            fail(f"{path} is missing")
        if path.stat().st_size == 0:
            fail(f"{path} is empty")

    lines = []
    for destination, source, run, reports in entries:
        target = root / destination
        if source != "-":
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
        digest = sha256(target)
        made = f"{run}, {utc(target.stat().st_mtime)}"
        if reports:
            made += ", judged by sign-off " + " and ".join(judged_by(source, digest, reports))
        lines.append((destination, target.stat().st_size, digest, made))

    unlisted = sorted(str(path.relative_to(root)) for path in root.rglob("*")
                      if path.is_file() and str(path.relative_to(root)) not in seen and path.name != MANIFEST)
    if unlisted:
        fail(f"not in the plan: {', '.join(unlisted)}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changed else f"not clean, {len(changed)} paths changed or untracked"
    width = max(len(line[0]) for line in lines)

    text = [f"# hochtor-ohp hand-off set, manifest written {utc(datetime.datetime.now().timestamp())}",
            f"# commit {commit}, work tree {state}",
            f"# {len(lines)} files; size in bytes, sha256, the run that made the file and its date",
            ""]
    text += [f"{path:<{width}}  {size:>11}  {digest}  {made}" for path, size, digest, made in lines]
    temporary = root / (MANIFEST + ".part")
    temporary.write_text("\n".join(text) + "\n")
    temporary.rename(root / MANIFEST)
    print(f"PASS handoff manifest: {len(lines)} files, commit {commit[:12]}, work tree {state}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off manifest and sign-off verdict summary")
    commands = parser.add_subparsers(dest="command", required=True)
    verdict_parser = commands.add_parser("verdict", help="summary of a sign-off report; fails unless it passed")
    verdict_parser.add_argument("report")
    manifest_parser = commands.add_parser("manifest", help="copy the planned files and write the manifest")
    manifest_parser.add_argument("--root", required=True, help="hand-off folder")
    manifest_parser.add_argument("plan", help="destination|source or -|run|sign-off reports, a line a file; - for stdin")
    arguments = parser.parse_args()

    if arguments.command == "verdict":
        verdict(arguments.report)
    else:
        manifest(arguments.root, arguments.plan)


if __name__ == "__main__":
    main()
