#!/usr/bin/env python3
"""Tie the hand-off views to the signed-off layouts, and list them with their checksums."""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE_FILES = ("6_final.odb", "6_final.def", "6_final.gds", "6_final.v", "6_final.spef")
JUDGED_FILES = ("6_final.def", "6_final.gds")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError("missing or empty %s" % path)


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def write_if_changed(path, text):
    """Write the file only when its content changes, so that make sees no change otherwise."""
    if os.path.isfile(path) and open(path).read() == text:
        return False
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as file:
        file.write(text)
    os.replace(path + ".part", path)
    return True


# Sign-off

def signed_off(levels, judged):
    """Each level's verdict, and the checksums of its judged files against the report's inputs."""
    runs = {}
    reports = {}
    for item in levels:
        name, _, rest = item.partition("=")
        report_path, _, results = rest.partition(":")
        need(report_path)
        report = json.load(open(report_path))
        reports[name] = (report_path, report)
        if report.get("verdict") != "PASS":
            raise CheckError("%s: verdict %s, not PASS" % (report_path, report.get("verdict")))
        inputs = report.get("inputs")
        if not isinstance(inputs, dict) or not inputs:
            raise CheckError("%s: no inputs section" % report_path)
        databases = {}
        for base in DATABASE_FILES:
            path = os.path.join(results, base)
            need(path)
            checksum = sha256(path)
            databases[base] = {"path": relative(path), "size": os.path.getsize(path), "sha256": checksum}
            if base in JUDGED_FILES:
                judged_sum = inputs.get(relative(path))
                if judged_sum is None:
                    raise CheckError("%s did not judge %s" % (report_path, relative(path)))
                if judged_sum != checksum:
                    raise CheckError("%s is not the layout that %s judged (sha256 %s, judged %s)"
                                     % (relative(path), report_path, checksum[:12], judged_sum[:12]))
        runs[name] = {"report": relative(report_path), "verdict": "SIGNOFF PASS",
                      "release": bool(report.get("release")), "signoff_version": report.get("version"),
                      "databases": databases}
    for item in judged:
        path, _, name = item.partition("=")
        need(path)
        if name not in reports:
            raise CheckError("no report of level %s for %s" % (name, path))
        report_path, report = reports[name]
        judged_sum = report["inputs"].get(relative(path))
        if judged_sum is None:
            raise CheckError("%s did not judge %s" % (report_path, relative(path)))
        if judged_sum != sha256(path):
            raise CheckError("%s is not the file that %s judged" % (relative(path), report_path))
        runs[name].setdefault("judged_views", {})[relative(path)] = judged_sum
    return runs


def verify(arguments):
    runs = signed_off(arguments.level, arguments.judged)
    changed = write_if_changed(arguments.output, json.dumps(runs, indent=1, sort_keys=True) + "\n")
    for name, run in sorted(runs.items()):
        print("%s: SIGNOFF PASS in %s, %s" % (name, run["report"], ", ".join(
            "%s %s" % (base, entry["sha256"][:12]) for base, entry in sorted(run["databases"].items()))))
    print("%s %s" % (arguments.output, "updated" if changed else "unchanged"))


# Reports of other targets

def fetch(arguments):
    source = arguments.source
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        raise CheckError("missing or empty %s: %s" % (source, arguments.hint))
    for layout in arguments.newer_than:
        if os.path.getmtime(source) < os.path.getmtime(layout):
            raise CheckError("%s is older than %s: %s" % (source, layout, arguments.hint))
    if os.path.isfile(arguments.output) and sha256(arguments.output) == sha256(source):
        return
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    shutil.copyfile(source, arguments.output)
    print("copied %s" % source)


# Manifest

def level_files(files, level):
    return {entry["path"]: entry["sha256"] for entry in files
            if entry["path"].startswith(level + "/") or entry["path"].startswith("reports/%s_" % level)}


# Content of a hand-off file without what a rebuild in another checkout
# changes by itself: the dates in a GDS's library and cell headers (BGNLIB,
# BGNSTR), and absolute paths in a JSON report. Anything else that differs
# still counts.
GDS_DATED_RECORDS = (0x0102, 0x0502)


def gds_content_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise CheckError("%s: broken GDS record at byte %d" % (path, offset))
        if kind in GDS_DATED_RECORDS:
            digest.update(data[offset:offset + 4] + bytes(length - 4))
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if kind == 0x0400:
            break
    else:
        raise CheckError("%s: no ENDLIB record" % path)
    return digest.hexdigest()


def json_content(path):
    def strip(value):
        if isinstance(value, dict):
            return {key: strip(item) for key, item in value.items()}
        if isinstance(value, list):
            return [strip(item) for item in value]
        if isinstance(value, str) and value.startswith("/"):
            return "<path>"
        return value
    return strip(json.load(open(path)))


def same_content(ours_path, theirs_path):
    """Name of the rule by which two files of one name are equal, or None."""
    if not (os.path.isfile(ours_path) and os.path.isfile(theirs_path)):
        return None
    if ours_path.endswith(".gds"):
        return "GDS dates aside" if gds_content_sha256(ours_path) == gds_content_sha256(theirs_path) else None
    if ours_path.endswith(".json"):
        return "absolute paths aside" if json_content(ours_path) == json_content(theirs_path) else None
    return None


def unchanged(files, items, root):
    """A level that was not judged again must hand off the files of the release before."""
    notes = []
    for item in items:
        level, _, other_path = item.partition("=")
        if not os.path.isfile(other_path):
            raise CheckError("missing %s: hand off the release it lists first" % other_path)
        other = json.load(open(other_path))
        other_root = os.path.dirname(os.path.abspath(other_path))
        ours = level_files(files, level)
        theirs = level_files(other.get("files", []), level)
        if not ours or not theirs:
            raise CheckError("no %s files in %s or in this hand-off" % (level, other_path))
        differ = []
        alike = []
        for path in sorted(set(ours) | set(theirs)):
            if ours.get(path) == theirs.get(path):
                continue
            rule = None
            if path in ours and path in theirs:
                rule = same_content(os.path.join(root, path), os.path.join(other_root, path))
            if rule:
                alike.append("%s (%s)" % (path, rule))
            else:
                differ.append(path)
        if differ:
            raise CheckError("%s files differ from release %s (%s): %s"
                             % (level, other.get("release", "?"), relative(other_path), " ".join(differ)))
        notes.append("%s: all %d files equal those of release %s (%s)%s"
                     % (level, len(ours), other.get("release", "?"), relative(other_path),
                        "; equal in content: " + ", ".join(alike) if alike else ""))
    return notes


def mask_layers(root, item):
    """The layer comparison of one level's GDS with the release before, as a statement."""
    level, _, name = item.partition("=")
    path = os.path.join(root, name)
    need(path)
    found = json.load(open(path))
    new_gds = os.path.join(root, level, level + ".gds")
    need(new_gds)
    if found["new"]["sha256"] != sha256(new_gds):
        raise CheckError("%s compares another GDS than %s" % (name, os.path.relpath(new_gds, root)))

    # The GDS compared against must be the one that the release before handed off.
    before = os.path.join(os.path.dirname(os.path.dirname(found["old"]["path"])), "MANIFEST.json")
    if not os.path.isfile(before):
        raise CheckError("%s compares against %s, which lies in no hand-off folder with a manifest"
                         % (name, found["old"]["path"]))
    listed = {entry["path"]: entry["sha256"] for entry in json.load(open(before)).get("files", [])}
    if listed.get("%s/%s.gds" % (level, level)) != found["old"]["sha256"]:
        raise CheckError("%s compares against a GDS that %s does not list" % (name, relative(before)))
    return {"level": level, "report": name, "against_release": found["old"]["release"],
            "against": {"path": relative(found["old"]["path"]), "sha256": found["old"]["sha256"]},
            "compared": found["layers_compared"], "differ": found["layers_differ"],
            "statement": found["statement"]}


def git_state():
    def git(*words):
        result = subprocess.run(["git", "--no-optional-locks", "-C", ROOT] + list(words),
                                stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            raise CheckError("git %s failed: %s" % (" ".join(words), result.stderr.strip()))
        return result.stdout
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()
               if not line[3:].startswith("build")]
    return git("rev-parse", "HEAD").strip(), changed


def write_manifest(arguments):
    root = os.path.abspath(arguments.root)
    runs = signed_off(arguments.level, arguments.judged)
    missing = []
    for name in arguments.expect:
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
    if missing:
        raise CheckError("missing or empty views in %s: %s" % (arguments.root, " ".join(missing)))
    manifest_name = os.path.basename(arguments.output)
    files = []
    for folder, _, names in os.walk(root):
        for name in sorted(names):
            path = os.path.join(folder, name)
            if os.path.abspath(path) == os.path.abspath(arguments.output) or name.endswith(".part"):
                continue
            files.append({"path": os.path.relpath(path, root), "size": os.path.getsize(path),
                          "sha256": sha256(path)})
    files.sort(key=lambda entry: entry["path"])
    listed = {entry["path"] for entry in files}
    extra = sorted(listed - set(arguments.expect))
    notes = unchanged(files, arguments.unchanged, root)
    layers = [mask_layers(root, item) for item in arguments.layer_diff]

    # Parasitics
    # The kit has one set of RC rules, so each corner's SPEF is the same extraction.
    for level in sorted(runs):
        spefs = [entry for entry in files if entry["path"].startswith(level + "/") and entry["path"].endswith(".spef")]
        if len({entry["sha256"] for entry in spefs}) == 1 and len(spefs) > 1:
            notes.append("%s: %s are one extraction, since the kit has one set of RC rules"
                         % (level, ", ".join(os.path.basename(entry["path"]) for entry in spefs)))
        elif spefs:
            notes.append("%s: the SPEF files differ by corner" % level)
    commit, changed = git_state()
    manifest = {"release": arguments.release}
    if arguments.change:
        manifest["change"] = arguments.change
    manifest.update({"commit": commit, "work_tree_clean": not changed, "changed_files": changed,
                     "runs": runs, "files": files, "notes": notes + arguments.note})
    if layers:
        manifest["mask_layers"] = layers
    if extra:
        manifest["unlisted_files"] = extra
    with open(arguments.output, "w") as file:
        json.dump(manifest, file, indent=1)
        file.write("\n")
    total = sum(entry["size"] for entry in files)
    print("%s: release %s%s, %d files, %.1f MB, commit %s%s" % (
        manifest_name, arguments.release, ", " + arguments.change if arguments.change else "",
        len(files), total / 1e6, commit[:12],
        "" if not changed else ", work tree not clean (%d files)" % len(changed)))
    for entry in files:
        print("  %-44s %11d  %s" % (entry["path"], entry["size"], entry["sha256"][:16]))
    if extra:
        print("files that no rule makes: %s" % " ".join(extra))
    for entry in layers:
        print("%s: %d of %d layers differ from release %s: %s" % (
            entry["level"], len(entry["differ"]), entry["compared"], entry["against_release"],
            ", ".join(entry["differ"]) or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("verify", "fetch", "write"))
    parser.add_argument("--level", action="append", default=[], metavar="NAME=REPORT:RESULTS",
                        help="sign-off report of a level and the folder of its final layout")
    parser.add_argument("--judged", action="append", default=[], metavar="FILE=NAME",
                        help="a view that the sign-off run of level NAME judged")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", help="file to fetch")
    parser.add_argument("--newer-than", action="append", default=[], help="layout that the fetched file must follow")
    parser.add_argument("--hint", default="", help="what to run when the fetched file is missing or stale")
    parser.add_argument("--root", help="hand-off folder")
    parser.add_argument("--expect", action="append", default=[], help="view that must be present")
    parser.add_argument("--note", action="append", default=[], help="note for the manifest")
    parser.add_argument("--release", help="release of the hand-off")
    parser.add_argument("--change", help="change that the release brings, such as an ECO")
    parser.add_argument("--unchanged", action="append", default=[], metavar="LEVEL=MANIFEST",
                        help="level whose files must equal those in the manifest of another release")
    parser.add_argument("--layer-diff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="JSON of the layer comparison of the level's GDS with the release before")
    arguments = parser.parse_args()
    if arguments.action == "fetch":
        if not arguments.source:
            raise CheckError("--source is needed")
        fetch(arguments)
        return 0
    if not arguments.level:
        raise CheckError("--level is needed")
    if arguments.action == "verify":
        verify(arguments)
    else:
        if not arguments.root or not arguments.expect or not arguments.release:
            raise CheckError("--root, --expect and --release are needed")
        write_manifest(arguments)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
