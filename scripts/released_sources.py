#!/usr/bin/env python3
"""Sources and make settings of the released revisions against the commit of their release run.

    released_sources.py write --list LIST --out MANIFEST
    released_sources.py check MANIFEST
    released_sources.py settings --list LIST [--at COMMIT]
"""
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASED_MK = os.path.join(ROOT, "scripts", "released.mk")
SUM = re.compile(r"^[0-9a-f]{64}$")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")

# a release run is `make release NUM_THREADS=8` from a clean clone
RELEASE_OVERRIDES = ["NUM_THREADS=8"]

# The sources of revisions 1.1 and 1.2 are assembled in a private folder, so that the check never
# touches a build that runs beside it. Its paths are written as the make variable they stand for.
PRIVATE_ROOT = "build/released_sources"
PRIVATE_FOLDERS = {"ECO_ROOT": f"{PRIVATE_ROOT}/eco", "LP_ROOT": f"{PRIVATE_ROOT}/lp"}

# make sees only these from the caller's environment, as a shell started for the release would
KEPT_ENVIRONMENT = ("PATH", "HOME", "USER", "LOGNAME", "LANG", "LC_ALL", "TMPDIR", "TERM")


class Failure(Exception):
    pass


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def value_sum(value):
    return "sha256:" + sha256(value.encode())


# list file
def read_list(path):
    commit, revisions, order = None, {}, []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            where = f"{path} line {number}"
            if words[0] == "commit" and len(words) == 2:
                commit = words[1]
            elif words[0] == "revision" and len(words) == 2:
                current = revisions.setdefault(words[1], {"files": [], "settings": [], "sums": [], "absent": []})
                order.append(words[1])
            elif current is None:
                raise Failure(f"{where}: '{line}' comes before any revision")
            elif words[0] in ("settings", "settings-sum") and len(words) > 1:
                bad = [word for word in words[1:] if not NAME.match(word)]
                if bad:
                    raise Failure(f"{where}: not a make variable: {' '.join(bad)}")
                current["settings" if words[0] == "settings" else "sums"].extend(words[1:])
            elif words[0] == "absent" and len(words) == 2:
                current["absent"].append(words[1])
            elif len(words) == 1:
                current["files"].append(words[0])
            else:
                raise Failure(f"{where}: '{line}' not understood")
    if commit is None:
        raise Failure(f"{path}: no commit line")
    if not order:
        raise Failure(f"{path}: no revision")
    for revision in order:
        entry = revisions[revision]
        if not entry["files"]:
            raise Failure(f"{path}: revision {revision} lists no file")
        for group in ("files", "settings", "sums", "absent"):
            seen = set()
            for item in entry[group]:
                if item in seen:
                    raise Failure(f"{path}: revision {revision} lists {item} twice")
                seen.add(item)
    return commit, [(revision, revisions[revision]) for revision in order]


# make settings
def make_environment():
    return {key: os.environ[key] for key in KEPT_ENVIRONMENT if key in os.environ}


def make_settings(revision, names, tree, released_mk):
    """NAME -> value as a stage of the revision sees it, evaluated in the checkout at tree."""
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", released_mk]
    command += RELEASE_OVERRIDES
    command += [f"{variable}={folder}" for variable, folder in PRIVATE_FOLDERS.items()]
    command += [f"RELEASED_NAMES={' '.join(names)}", f"released-settings-{revision}"]
    result = subprocess.run(command, cwd=tree, env=make_environment(), capture_output=True, text=True)
    if result.returncode != 0:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise Failure(f"make settings of {revision} failed (exit {result.returncode}): {tail}")

    here = os.path.realpath(tree) + "/"
    values = {}
    for line in result.stdout.splitlines():
        if not line.startswith("setting "):
            continue
        name, _, value = line[len("setting "):].partition("=")
        value = value.replace(here, "$(CURDIR)/")
        for variable, folder in PRIVATE_FOLDERS.items():
            value = value.replace(folder, f"$({variable})")
        values[name] = value
    missing = [name for name in names if name not in values]
    if missing:
        raise Failure(f"make printed no value of {' '.join(missing)} for {revision}")
    return values


def setting_lines(revision, entry, tree, released_mk):
    names = entry["settings"] + entry["sums"]
    if not names:
        return []
    values = make_settings(revision, names, tree, released_mk)
    lines = [f"{revision} setting {name}={values[name]}" for name in entry["settings"]]
    lines += [f"{revision} setting {name} {value_sum(values[name])}" for name in entry["sums"]]
    return lines


# write
def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise Failure(f"{path} is not in {commit}: {result.stderr.decode().strip()}")
    return result.stdout


def git_has(commit, path):
    return subprocess.run(["git", "cat-file", "-e", f"{commit}:{path}"], cwd=ROOT,
                          capture_output=True).returncode == 0


def write(args):
    commit, revisions = read_list(args.list)
    full = subprocess.run(["git", "rev-parse", "--short", f"{commit}^{{commit}}"], cwd=ROOT,
                          capture_output=True, text=True)
    if full.returncode != 0:
        raise Failure(f"no commit {commit}")

    command = f"python3 scripts/released_sources.py write --list {args.list} --out {args.out}"
    lines = [f"# generated by {command} (make released-sources-manifest); do not edit", f"commit {commit}"]
    for revision, entry in revisions:
        for path in entry["files"]:
            lines.append(f"{revision} {path} {sha256(git_show(commit, path))}")
        for path in entry["absent"]:
            if git_has(commit, path):
                raise Failure(f"{path} is listed as absent but is in {commit}")
            lines.append(f"{revision} absent {path}")
        lines.extend(setting_lines(revision, entry, ROOT, RELEASED_MK))

    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"released sources: {args.out} written from {commit}, "
          f"{sum(len(entry['files']) for _, entry in revisions)} file lines")
    return 0


# settings at a commit, for a comparison with the working tree
def settings(args):
    _, revisions = read_list(args.list)
    tree = ROOT
    scratch = None
    if args.at:
        scratch = tempfile.mkdtemp(prefix="released_sources_")
        tree = os.path.join(scratch, "tree")
        subprocess.run(["git", "worktree", "add", "--detach", "--quiet", tree, args.at], cwd=ROOT, check=True)
    try:
        for revision, entry in revisions:
            for line in setting_lines(revision, entry, tree, RELEASED_MK):
                print(line)
    finally:
        if scratch:
            subprocess.run(["git", "worktree", "remove", "--force", tree], cwd=ROOT)
            shutil.rmtree(scratch, ignore_errors=True)
    return 0


# check
def read_manifest(path):
    """commit, {revision: {"files": {path: sum}, "settings": {name: value}, "sums": {...}, "absent": [...]}}"""
    commit, revisions, unparsed = None, {}, []
    seen = set()
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(" ", 2)
            key = tuple(words[:2])
            if words[1:2] == ["setting"]:
                key += (re.split("[= ]", words[2])[0],)
            if key in seen:
                unparsed.append(number)
                continue
            seen.add(key)
            if words[0] == "commit" and len(words) == 2 and words[1]:
                commit = words[1]
                continue
            if len(words) != 3:
                unparsed.append(number)
                continue
            revision, kind, rest = words
            entry = revisions.setdefault(revision, {"files": {}, "settings": {}, "sums": {}, "absent": []})
            if kind == "setting":
                name, equals, value = rest.partition("=")
                parts = rest.split(" ")
                if equals and NAME.match(name):
                    entry["settings"][name] = value
                elif len(parts) == 2 and NAME.match(parts[0]) and parts[1].startswith("sha256:") \
                        and SUM.match(parts[1][len("sha256:"):]):
                    entry["sums"][parts[0]] = parts[1]
                else:
                    unparsed.append(number)
            elif kind == "absent" and " " not in rest:
                entry["absent"].append(rest)
            elif SUM.match(rest):
                entry["files"][kind] = rest
            else:
                unparsed.append(number)
    return commit, revisions, unparsed


def check(args):
    try:
        commit, revisions, unparsed = read_manifest(args.manifest)
    except OSError as error:
        print(f"FAIL released sources: {error}")
        return 1
    failed = False
    for number in unparsed:
        print(f"FAIL released sources: line {number} of {args.manifest_shown} not understood or repeated")
        failed = True
    if commit is None:
        print(f"FAIL released sources: {args.manifest_shown} names no commit")
        return 1
    if not revisions:
        print(f"FAIL released sources: {args.manifest_shown} lists no revision")
        return 1

    for revision, entry in revisions.items():
        differences = []
        if not entry["files"]:
            differences.append("no file listed")
        for path, released in entry["files"].items():
            local = os.path.join(ROOT, path)
            if not os.path.isfile(local):
                differences.append(f"{path} is missing")
                continue
            with open(local, "rb") as handle:
                if sha256(handle.read()) != released:
                    differences.append(f"{path} differs from {commit}")
        for path in entry["absent"]:
            if os.path.exists(os.path.join(ROOT, path)):
                differences.append(f"{path} exists, and was absent at {commit}")

        names = list(entry["settings"]) + list(entry["sums"])
        if names:
            try:
                values = make_settings(revision, names, ROOT, RELEASED_MK)
            except Failure as error:
                differences.append(str(error))
                values = None
            if values is not None:
                for name, released in entry["settings"].items():
                    if values[name] != released:
                        differences.append(f"setting {name} differs from {commit}: "
                                           f"'{values[name]}', was '{released}'")
                for name, released in entry["sums"].items():
                    if value_sum(values[name]) != released:
                        differences.append(f"setting {name} differs from {commit}")

        for difference in differences:
            print(f"FAIL released sources {revision}: {difference}")
        if differences:
            failed = True
        else:
            print(f"PASS released sources {revision}: {len(entry['files'])} files and {len(names)} settings "
                  f"as at {commit}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write_command = commands.add_parser("write")
    write_command.add_argument("--list", required=True)
    write_command.add_argument("--out", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("manifest")
    settings_command = commands.add_parser("settings")
    settings_command.add_argument("--list", required=True)
    settings_command.add_argument("--at", help="commit to evaluate the settings at, in a scratch worktree")
    args = parser.parse_args()

    if args.command == "check":
        args.manifest_shown = args.manifest
        args.manifest = os.path.abspath(args.manifest)
    for name in ("list", "out"):
        if getattr(args, name, None):
            setattr(args, name, os.path.relpath(os.path.abspath(getattr(args, name)), ROOT))
    os.chdir(ROOT)
    try:
        return {"write": write, "check": check, "settings": settings}[args.command](args)
    except Failure as error:
        print(f"FAIL released sources: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
