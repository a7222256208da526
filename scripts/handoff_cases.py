#!/usr/bin/env python3
"""Run the hand-off's bad cases: each damages a copy of a finished hand-off in one way, and the read-back it names
must fail with the message it expects.

A case is a Python file in tests/cases/handoff with a docstring, RUNS (make target, expected message, extra make
variables), and damage(folder), which changes the copy. A run before the last may pass; the last must fail."""
import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys

# Large views that no case changes and no target of a case writes: linked, not copied
LINKED = (".gds", ".spef")


def copy_handoff(source, folder):
    """The hand-off's views and the read-backs' facts, the large views linked"""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "logs"))
    for name in sorted(os.listdir(source)):
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            continue
        if name.endswith(LINKED):
            os.symlink(path, os.path.join(folder, name))
        else:
            shutil.copy(path, folder)
    logs = os.path.join(source, "logs")
    for name in sorted(os.listdir(logs)):
        if name.endswith(".tsv") or name == "checks.log":
            shutil.copy(os.path.join(logs, name), os.path.join(folder, "logs"))
    os.symlink(os.path.join(logs, "liberty"), os.path.join(folder, "logs", "liberty"))


def load(path):
    spec = importlib.util.spec_from_file_location(os.path.splitext(os.path.basename(path))[0], path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for name in ("RUNS", "damage"):
        if not hasattr(module, name):
            sys.exit(f"FAIL case {path} has no {name}")
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="a finished hand-off")
    parser.add_argument("--cases", required=True, help="folder of the cases")
    parser.add_argument("--root", required=True, help="the repository, where make runs")
    parser.add_argument("--only", default="", help="run only the cases whose name holds this")
    parser.add_argument("variables", nargs="*", help="make variables for every run, such as HANDOFF_SOURCE=...")
    arguments = parser.parse_args()

    if not os.path.isfile(os.path.join(arguments.dir, "MANIFEST.txt")):
        sys.exit(f"FAIL {arguments.dir} holds no finished hand-off (no MANIFEST.txt): run make handoff first")
    cases = sorted(os.path.join(arguments.cases, name) for name in os.listdir(arguments.cases)
                   if name.endswith(".py") and arguments.only in name)
    if not cases:
        sys.exit(f"FAIL no case in {arguments.cases}")
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS")}
    failures = 0
    for path in cases:
        case = load(path)
        name = os.path.splitext(os.path.basename(path))[0]
        folder = os.path.join(arguments.dir, "cases", name)
        copy_handoff(arguments.dir, folder)
        case.damage(folder)
        failed = False
        for index, (target, expect, extra) in enumerate(case.RUNS):
            last = index == len(case.RUNS) - 1
            variables = [f"HANDOFF_DIR={folder}", *arguments.variables,
                         *(f"{key}={value.format(folder=folder)}" for key, value in extra.items())]
            result = subprocess.run(["make", "--no-print-directory", target, *variables], cwd=arguments.root,
                                    env=environment, capture_output=True, text=True)
            output = result.stdout + result.stderr
            with open(os.path.join(folder, f"run_{index}_{target}.log"), "w") as handle:
                handle.write(output)
            found = [line.strip() for line in output.splitlines() if re.search(expect, line.strip())] if expect else []
            if last and result.returncode == 0:
                print(f"FAIL {name}: {target} passed, but must fail")
                failed = True
            elif expect and not found:
                print("\n".join(output.splitlines()[-5:]))
                print(f"FAIL {name}: {target} {'failed' if result.returncode else 'passed'}, but not with '{expect}'")
                failed = True
            elif expect:
                print(f"{name}: {target} {'fails as it must' if result.returncode else 'says'}")
                print("\n".join(f"    {line.strip()[:200]}" for line in found[:2]))
            if failed:
                failures += 1
                break
    print(f"{len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
