#!/usr/bin/env python3
# ============================================================================
# build_id.py
# BUILD_ID and BUILD_STATE of the checkout's rtl/
# ============================================================================
"""Write the image identification of the checkout as JSON.

BUILD_ID is bits 159:128 of the git tree hash of rtl/ as it is in the working
tree, uncommitted and untracked files included. BUILD_STATE is 1 when that
tree equals HEAD's rtl/, 2 when it differs, and 0 (with BUILD_ID 0) when
there is no git, no repository or no commit.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERSION_SOURCE = "rtl/control/global_registers.sv"
STATES = {0: "unknown", 1: "clean", 2: "modified"}


class BuildIdError(Exception):
    pass


class NoRepository(Exception):
    pass


# ----------------------------------------------------------------------------
# git
# ----------------------------------------------------------------------------
def git(root, *args, env=None, allowed=(0,)):
    try:
        result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True,
                                env=env, timeout=120)
    except FileNotFoundError:
        raise NoRepository("git is not installed")
    except subprocess.TimeoutExpired:
        raise BuildIdError(f"git {' '.join(args)} did not finish in 120 s")
    if result.returncode not in allowed:
        message = result.stderr.strip() or f"exit {result.returncode}"
        if "not a git repository" in message:
            raise NoRepository(message.splitlines()[0])
        raise BuildIdError(f"git {' '.join(args)}: {message}")
    return result


def identify(root):
    """Return (build_id, state, tree, commit) of root's rtl/."""
    if not os.path.isdir(os.path.join(root, "rtl")):
        raise BuildIdError(f"{root} has no rtl folder")
    try:
        prefix = git(root, "rev-parse", "--show-prefix").stdout.strip()
    except NoRepository as reason:
        print(f"build_id: {reason}, so BUILD_ID 0 and BUILD_STATE 0 (unknown)", file=sys.stderr)
        return 0, 0, "", ""

    # A copy of the project inside an ignored folder of another repository
    # (a build folder) belongs to no repository.
    if prefix and git(root, "check-ignore", "--quiet", "--", "rtl", allowed=(0, 1)).returncode == 0:
        print(f"build_id: rtl/ is ignored by the repository around {root}, "
              "so BUILD_ID 0 and BUILD_STATE 0 (unknown)", file=sys.stderr)
        return 0, 0, "", ""

    head = git(root, "rev-parse", "--verify", "--quiet", "HEAD^{commit}", allowed=(0, 1)).stdout.strip()
    if not head:
        print("build_id: the repository has no commit, so BUILD_ID 0 and BUILD_STATE 0 (unknown)",
              file=sys.stderr)
        return 0, 0, "", ""
    found = git(root, "rev-parse", "--verify", "--quiet", f"{head}:{prefix}rtl", allowed=(0, 1))
    head_tree = found.stdout.strip()

    # The tree is written from a temporary index, so the checkout's own index
    # is left alone.
    with tempfile.TemporaryDirectory(prefix="build_id.") as scratch:
        env = dict(os.environ, GIT_INDEX_FILE=os.path.join(scratch, "index"))
        git(root, "read-tree", head, env=env)
        git(root, "add", "--all", "--", "rtl", env=env)
        tree = git(root, "write-tree", f"--prefix={prefix}rtl/", env=env).stdout.strip()

    if not re.fullmatch(r"[0-9a-f]{40}|[0-9a-f]{64}", tree):
        raise BuildIdError(f"git write-tree gave '{tree}', not a tree hash")
    state = 1 if tree == head_tree else 2
    return int(tree[:8], 16), state, tree, head


def ignored_files(root):
    """Files under rtl/ that git ignores, which the hash leaves out."""
    listed = git(root, "ls-files", "--others", "--ignored", "--exclude-standard", "--", "rtl")
    return listed.stdout.split()


def release_version(root):
    path = os.path.join(root, VERSION_SOURCE)
    try:
        text = open(path).read()
    except OSError as error:
        raise BuildIdError(f"cannot read {path}: {error}")
    match = re.search(r"VALUE_VERSION\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if not match:
        raise BuildIdError(f"{path} defines no VALUE_VERSION")
    return int(match.group(1).replace("_", ""), 16)


def read(path):
    """Return (build_id, state) of a file this script wrote, checked."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise BuildIdError(f"cannot read {path}: {error}")
    if not isinstance(data, dict):
        raise BuildIdError(f"{path} holds no JSON object")
    for key, kind in (("version", int), ("build_id", int), ("build_state", int),
                      ("rtl_tree", str), ("commit", str)):
        if not isinstance(data.get(key), kind) or isinstance(data.get(key), bool):
            raise BuildIdError(f"{path}: '{key}' is missing or not a{'n integer' if kind is int else ' string'}")
    build_id, state = data["build_id"], data["build_state"]
    if not 0 <= build_id < 1 << 32 or state not in STATES:
        raise BuildIdError(f"{path}: BUILD_ID {build_id} or BUILD_STATE {state} out of range")
    if state == 0 and build_id != 0:
        raise BuildIdError(f"{path}: BUILD_STATE 0 with BUILD_ID {build_id}")
    if state != 0 and not data["rtl_tree"].startswith(f"{build_id:08x}"):
        raise BuildIdError(f"{path}: BUILD_ID 0x{build_id:08x} is not the start of rtl tree {data['rtl_tree']}")
    return build_id, state


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write BUILD_ID and BUILD_STATE of rtl/ as JSON.")
    parser.add_argument("output", nargs="?", help="JSON file to write")
    parser.add_argument("--root", default=ROOT, help="project checkout (default: this script's)")
    parser.add_argument("--require-clean", action="store_true",
                        help="fail unless BUILD_STATE is 1 (rtl/ equal to HEAD's)")
    parser.add_argument("--read", metavar="FILE",
                        help="check a written file and print its BUILD_ID and BUILD_STATE in decimal")
    args = parser.parse_args()
    if (args.read is None) == (args.output is None):
        parser.error("give either an output file or --read FILE")

    if args.read:
        try:
            build_id, state = read(args.read)
        except BuildIdError as error:
            print(f"build_id: ERROR {error}", file=sys.stderr)
            return 1
        print(build_id, state)
        return 0

    try:
        version = release_version(args.root)
        build_id, state, tree, commit = identify(os.path.abspath(args.root))
        ignored = ignored_files(os.path.abspath(args.root)) if state else []
    except BuildIdError as error:
        print(f"build_id: ERROR {error}", file=sys.stderr)
        return 1

    data = {"version": version, "build_id": build_id, "build_state": state,
            "rtl_tree": tree, "commit": commit}
    directory = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(directory, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False, suffix=".tmp") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    os.chmod(handle.name, 0o644)
    os.replace(handle.name, args.output)

    print(f"build_id: VERSION 0x{version:08x}, BUILD_ID 0x{build_id:08x}, BUILD_STATE {state} ({STATES[state]}), "
          f"rtl tree {tree or 'unknown'}, commit {commit or 'none'}")
    if ignored:
        print(f"build_id: WARNING {len(ignored)} file(s) under rtl/ that git ignores are not in BUILD_ID, "
              f"first {ignored[0]}", file=sys.stderr)
    if args.require_clean and state != 1:
        print(f"build_id: ERROR BUILD_STATE is {state} ({STATES[state]}), a release needs 1 (clean)",
              file=sys.stderr)
        return 1
    if args.require_clean and ignored:
        print("build_id: ERROR a release needs rtl/ without ignored files", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
