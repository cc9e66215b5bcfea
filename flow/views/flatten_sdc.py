import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--drop", action="append", default=[], help="command to leave out, by its first word")
parser.add_argument("--reference", help="pins of the mean clock arrival, one 'variable clock pin' a line")
parser.add_argument("--database", help="database that the reference pins were resolved from")
arguments = parser.parse_args()
if bool(arguments.reference) != bool(arguments.database):
    parser.error("--reference and --database go together")

project_dir = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
constraint_dir = os.path.dirname(os.path.abspath(arguments.sdc))


def fail(message):
    print(f"flatten_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def complete(text):
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth == 0 and not text.rstrip("\n").endswith("\\")


# Each item is a comment block and the command after it, kept together so
# that a command left out takes its comment along.
def items(path):
    with open(path) as source:
        lines = source.read().splitlines()
    found = []
    comments = []
    command = []
    for line in lines:
        if command:
            command.append(line)
        elif line.lstrip().startswith("#"):
            comments.append(line)
            continue
        elif not line.strip():
            if comments:
                found.append((comments, []))
                comments = []
            found.append(([], [""]))
            continue
        else:
            command = [line]
        if complete("\n".join(command)):
            found.append((comments, command))
            comments = []
            command = []
    if command:
        fail(f"{path} ends inside a command")
    if comments:
        found.append((comments, []))
    return found


# The mode files find sbt_engine.sdc through constraint_folder, which the
# flow points at its own copy. The flat file needs neither the variable nor
# the lookup, so both go, and the shared file is written in place of its
# source line.
def flatten(path, dropped):
    lines = []
    for comments, command in items(path):
        text = "\n".join(command)
        first = text.split()[0] if text.strip() else ""
        if "constraint_folder" in text and first in ("set", "if"):
            continue
        if first in arguments.drop:
            dropped.append(text)
            continue
        match = re.match(r"^\s*source\s+(\S+)\s*$", text)
        if match and "constraint_folder" in match.group(1):
            included = match.group(1).replace("$constraint_folder", constraint_dir)
            if not os.path.exists(included):
                fail(f"{path} sources {included}, which does not exist")
            lines.extend(comments)
            lines.extend(flatten(included, dropped))
            continue
        if arguments.reference:
            resolved = resolve(path, comments, text)
            if resolved is not None:
                lines.extend(resolved)
                continue
        lines.extend(comments)
        lines.extend(command)
    return lines


# RESOLVED CLOCK ARRIVAL
# The views carry the reference pin that at_mean_arrival picked on the routed
# database, so that a top reads them without the sign-off installation. A
# number in its place would hold at one corner only.
references = {}
if arguments.reference:
    with open(arguments.reference) as source:
        for line in source:
            if line.strip():
                variable, clock, pin = line.split()
                references[variable] = (clock, pin)
    if not references:
        fail(f"{arguments.reference} names no reference pin")
measured = {}


def defines_arrival(path):
    if not os.path.exists(path):
        fail(f"a mode file sources {path}, which does not exist")
    with open(path) as source:
        return re.search(r"^\s*proc\s+at_mean_arrival\b", source.read(), re.M) is not None


def resolve(path, comments, text):
    match = re.match(r"^\s*source\s+(\S+)\s*$", text)
    if match:
        if not defines_arrival(match.group(1)):
            fail(f"{path} sources {match.group(1)}, which the views can't carry")
        return ["# Port budgets count from the clock pin of the register nearest the mean clock",
                "# arrival at every corner of the views, which each delay names."]
    match = re.match(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", text)
    if match:
        variable, clock = match.groups()
        if references.get(variable, (None,))[0] != clock:
            fail(f"{arguments.reference} has no pin of {clock} for {variable}")
        measured[variable] = clock
        return []
    if text.lstrip().startswith("if") and "clock_tree_built" in text:
        match = re.match(r"^\s*if\s+\{[^\n]*clock_tree_built[^\n]*\}\s*\{\n(.*)\n\s*\}\s*$", text, re.S)
        if not match:
            fail(f"{path}: the clock tree condition is not one plain if: {text.splitlines()[0]}")
        return ["# The views come from the routed database, so the clocks are propagated."] + \
            [line.strip() for line in match.group(1).splitlines()]
    for variable, clock in measured.items():
        pin = references[variable][1]
        text = text.replace("{*}$" + variable, f"-clock {clock} -reference_pin [get_pins {{{pin}}}]")
    return comments + text.split("\n")


dropped = []
body = flatten(arguments.sdc, dropped)
for word in arguments.drop:
    if not any(text.split()[0] == word for text in dropped):
        fail(f"no {word} command found in {arguments.sdc}")
left = [line for line in body if any(re.match(rf"^\s*{re.escape(word)}\b", line) for word in arguments.drop)
        or "constraint_folder" in line]
if left:
    fail(f"{len(left)} lines still hold a dropped command or the constraint folder: {left[0]}")
if arguments.reference:
    words = ["at_mean_arrival", "mean_clock_arrival", "clock_tree_built"] + [f"${variable}" for variable in references]
    left = [line for line in body if not line.lstrip().startswith("#")
            and (re.match(r"\s*source\b", line) or any(re.search(rf"{re.escape(word)}\b", line) for word in words))]
    if left:
        fail(f"{len(left)} lines still measure the clock arrival or read a file: {left[0]}")
    unused = sorted(set(references) - set(measured))
    if unused:
        fail(f"{arguments.sdc} does not measure {' '.join(unused)}")

source_name = os.path.relpath(os.path.abspath(arguments.sdc), project_dir)
note = f" without {', '.join(arguments.drop)}" if arguments.drop else ""
while body and not body[0].strip():
    body.pop(0)
collapsed = []
for line in body:
    if line.strip() or (collapsed and collapsed[-1].strip()):
        collapsed.append(line)
with open(arguments.output, "w") as out:
    out.write(f"# Generated by flow/views/flatten_sdc.py from {source_name}{note}; do not edit.\n")
    if arguments.database:
        digest = hashlib.sha256()
        with open(arguments.database, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 20), b""):
                digest.update(chunk)
        database = os.path.abspath(arguments.database)
        if database.startswith(project_dir + os.sep):
            database = os.path.relpath(database, project_dir)
        out.write(f"# Reference pins resolved from {database} (sha256 {digest.hexdigest()}).\n")
    out.write("\n".join(collapsed).rstrip("\n") + "\n")
print(f"flatten_sdc: {arguments.output} from {source_name}, {len(dropped)} commands left out")
