#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def relative(text):
    return str(text).replace(f"{pathlib.Path.cwd()}/", "")


def read_sources(path):
    sources = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            name, _, source = line.partition(" ")
            sources[name] = relative(source)
    return sources


def describe_run(view, run, folder, sources, misses):
    # Tie the hand-off to the sign-off run by the checksums it recorded
    lines = [f"  sign-off run: {relative(run)}"]
    report = pathlib.Path(run) / "report.json"
    if not report.is_file():
        lines.append("  verdict: none, the run left no report.json")
        misses.append(f"{view}: no finished sign-off run in {relative(run)}")
        return lines
    data = json.loads(report.read_text())
    verdict = data.get("verdict", "none")
    lines.append(f"  verdict: {verdict}, report.json sha256 {sha256(report)}")
    if verdict != "PASS":
        misses.append(f"{view}: the sign-off run in {relative(run)} ended in {verdict}, not PASS")

    # The GDS and DEF are matched by the file each was copied from, since a
    # run can read more than one of a name, such as an ECO's start and result.
    inputs = data.get("inputs", {})
    for suffix in ("gds", "def"):
        handed = folder / f"{view}.{suffix}"
        if not handed.is_file():
            continue
        source = sources.get(handed.name, "")
        if source not in inputs:
            lines.append(f"  {suffix.upper()}: the run records no {suffix.upper()} at {source}")
            misses.append(f"{view}: the sign-off run records no {suffix.upper()} at {source}")
        elif inputs[source] == sha256(handed):
            lines.append(f"  {suffix.upper()}: the one the run read")
        else:
            lines.append(f"  {suffix.upper()}: not the one the run read ({inputs[source][:16]}... there)")
            misses.append(f"{view}: the handed {suffix.upper()} is not the one that sign-off read")
    changed = [name for name, digest in sorted(inputs.items())
               if name.startswith("constraints/") and (not pathlib.Path(name).is_file() or sha256(name) != digest)]
    if changed:
        lines.append(f"  constraints changed since the run: {', '.join(changed)}")
        misses.append(f"{view}: {', '.join(changed)} changed since the sign-off run")
    else:
        lines.append("  constraints: those the run read")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest and checksums.")
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--level", action="append", default=[], metavar="VIEW=RUN",
                        help="a view's folder, named by its level and release, and its sign-off run folder")
    parser.add_argument("--folder", action="append", default=[],
                        help="a further folder of the hand-off to list, such as its reports")
    arguments = parser.parse_args()
    handoff = arguments.handoff

    commit = git("rev-parse", "HEAD")
    status = [line for line in git("status", "--porcelain").splitlines() if line]
    untracked = sum(1 for line in status if line.startswith("??"))
    changed = len(status) - untracked
    state = "clean" if not status else f"dirty, {changed} tracked files changed and {untracked} untracked"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = [
        "Culcairn-EMBC hand-off views, written by flow/handoff/manifest.py",
        f"commit: {commit} ({state})",
        f"written: {written}",
    ]
    misses = []
    sums = []
    for entry in arguments.level:
        view, _, run = entry.partition("=")
        folder = handoff / view
        sources = read_sources(handoff / "work" / f"{view}.sources")
        lines += ["", view]
        lines += describe_run(view, run, folder, sources, misses)
        files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
        if not files:
            misses.append(f"{view}: no views in {relative(folder)}")
        lines.append("  files (sha256, bytes, name, source):")
        for path in files:
            digest = sha256(path)
            sums.append(f"{digest}  {view}/{path.name}")
            source = sources.get(path.name, "")
            lines.append(f"    {digest} {path.stat().st_size:>11} {path.name}  {source}".rstrip())

    for name in arguments.folder:
        folder = handoff / name
        lines += ["", name]
        files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
        for path in files:
            digest = sha256(path)
            sums.append(f"{digest}  {name}/{path.name}")
            lines.append(f"    {digest} {path.stat().st_size:>11} {path.name}")

    notes = handoff / "NOTES"
    if notes.is_file():
        misses += [relative(line) for line in notes.read_text().splitlines() if line.strip()]
    lines += ["", "misses:" if misses else "misses: none"]
    lines += [f"  {miss}" for miss in dict.fromkeys(misses)]

    (handoff / "MANIFEST").write_text("\n".join(lines) + "\n")
    (handoff / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    print(f"manifest: {len(sums)} files, commit {commit[:12]} ({state}), {len(misses)} misses, in {handoff / 'MANIFEST'}")
    for miss in dict.fromkeys(misses):
        print(f"manifest: miss: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
