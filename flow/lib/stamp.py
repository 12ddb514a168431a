#!/usr/bin/env python3
"""Run a flow stage again only when the content of its inputs has changed.

The digest covers the stage before, the ORFS variables of the stage, the files
that they name and the project files that those name in turn. Variables that
the block's config sets and variables.yaml does not list count for every stage.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

import yaml

PROJECT_PATH = re.compile(r"(?<![\w./$-])((?:flow|constraints|rtl|views|scripts)/[\w./-]+\w)")
BUILT = re.compile(r"^(build|%s)/[^/]+/(results|objects|logs|reports)/" % re.escape(os.path.realpath("build")))
TEXT_SUFFIXES = (".tcl", ".sdc", ".mk", ".py", ".v", ".sv", ".vh", ".json", ".cfg")


def orfs_variables(stages, config):
    path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(path) as stream:
        table = yaml.safe_load(stream)
    names = set()
    for name, entry in table.items():
        listed = entry.get("stages") if isinstance(entry, dict) else None
        if not listed or "All stages" in listed or set(listed) & set(stages):
            names.add(name)
    with open(config) as stream:
        exported = re.findall(r"^\s*export\s+(\w+)", stream.read(), re.M)
    names.update(name for name in exported if name not in table)
    return sorted(names)


def variable_values(orfs, names):
    rule = "stamp_variables:\n\t@: $(foreach name,%s,$(info $(name): $($(name))))" % " ".join(names)
    command = orfs + ["--eval", rule, "stamp_variables"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("stamp: the flow's variables could not be read")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def referenced_files(text):
    found = set()
    tokens = [os.path.expandvars(token) for token in re.split(r"[\s\"'{}\[\]]+", text)]
    for token in tokens + PROJECT_PATH.findall(text):
        path = os.path.normpath(token) if token else ""
        if path and os.path.isfile(path) and not BUILT.match(path):
            found.add(path)
    return found


def file_closure(seeds):
    pending = list(seeds)
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        inside = not os.path.isabs(path)
        if inside and path.endswith(TEXT_SUFFIXES):
            with open(path, errors="replace") as stream:
                pending.extend(referenced_files(stream.read()) - seen)
    return sorted(seen)


def digest(previous, values, files):
    hasher = hashlib.sha256()
    hasher.update(previous.encode())
    for name in sorted(values):
        hasher.update(f"{name}={values[name]}\n".encode())
    for path in files:
        hasher.update(f"file {path}\n".encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def read_stamp(path):
    if not path or not os.path.isfile(path):
        return ""
    with open(path) as stream:
        return stream.read().strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the block's config.mk")
    parser.add_argument("--orfs", required=True, help="the make command of the block's ORFS flow")
    parser.add_argument("--stage", action="append", default=[], help="variables.yaml stage names")
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--input", action="append", default=[], help="further input files")
    parser.add_argument("--output", action="append", default=[], help="files the stage writes")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--run", required=True, help="shell command that runs the stage")
    options = parser.parse_args()

    orfs = options.orfs.split()
    previous = read_stamp(options.after)
    if options.after and not previous:
        sys.exit(f"stamp: {options.after} is missing; run the stage before first")

    names = orfs_variables(options.stage, options.config)
    values = variable_values(orfs, names)
    seeds = set(options.input)
    for value in values.values():
        seeds |= referenced_files(value)
    missing = [path for path in options.input if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: missing input " + " ".join(missing))
    wanted = digest(previous, values, file_closure(seeds))

    outputs_present = all(os.path.isfile(path) for path in options.output)
    if read_stamp(options.stamp) == wanted and outputs_present:
        print(f"{options.stamp}: up to date")
        return 0

    if os.path.isfile(options.stamp):
        os.remove(options.stamp)
    if subprocess.run(["bash", "-o", "pipefail", "-c", options.run]).returncode:
        return 1
    missing = [path for path in options.output if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: the stage did not write " + " ".join(missing))
    os.makedirs(os.path.dirname(options.stamp), exist_ok=True)
    with open(options.stamp, "w") as stream:
        stream.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
