#!/usr/bin/env python3
"""Copy of a design's RTL with each of its modules renamed PREFIX_NAME, kit cells and SRAM models kept.

Usage: prefix_modules.py DESIGN_JSON OUT_DIR [--prefix r21_]
"""

import argparse
import json
import os
import re
import sys

KEPT = re.compile(r"\w+_ASAP7_75t_\w+$|fakeram_\w+$")
DECLARATION = re.compile(r"^(\s*(?:module|macromodule)\s+)(\w+)\b", re.MULTILINE)
# one instantiation a statement, opening on the line of its module name
INSTANCE = re.compile(r"^(\s*)(\w+)(\s*#\s*\(|\s+\w+\s*(?:\[[^\]]*\]\s*)?\()", re.MULTILINE)
KEYWORDS = {"always", "always_comb", "always_ff", "always_latch", "assign", "begin", "case", "casez", "else", "end",
            "for", "function", "generate", "genvar", "if", "initial", "input", "integer", "localparam", "module",
            "output", "parameter", "reg", "task", "while", "wire", "inout", "logic", "return"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


parser = argparse.ArgumentParser()
parser.add_argument("design_json")
parser.add_argument("out_dir")
parser.add_argument("--prefix", default="r21_")
args = parser.parse_args()

files = json.load(open(args.design_json))["files"]
names = [os.path.basename(path) for path in files]
if len(set(names)) != len(names):
    sys.exit("prefix_modules: two design files share a name")

sources = {path: open(path).read() for path in files}
modules = set()
for text in sources.values():
    modules.update(match.group(2) for match in DECLARATION.finditer(strip_comments(text)))
if not modules:
    sys.exit(f"prefix_modules: no module declared in the files of {args.design_json}")
clash = sorted(name for name in modules if KEPT.match(name))
if clash:
    sys.exit(f"prefix_modules: design modules with the names of kit cells or SRAM models: {' '.join(clash)}")

# rename
def rename_declaration(match):
    name = match.group(2)
    return match.group(1) + (args.prefix + name if name in modules else name)


def rename_instance(match):
    name = match.group(2)
    return match.group(1) + (args.prefix + name if name in modules else name) + match.group(3)


copies = {}
instances = 0
for path, text in sources.items():
    instances += sum(1 for match in INSTANCE.finditer(strip_comments(text)) if match.group(2) in modules)
    copies[path] = INSTANCE.sub(rename_instance, DECLARATION.sub(rename_declaration, text))

# No name of the design may be left, and every module instantiated must be a
# renamed one, a kit cell or an SRAM model.
problems = []
for path, text in copies.items():
    code = strip_comments(text)
    for name in sorted(modules):
        for match in re.finditer(rf"\b{name}\b", code):
            line = code.count("\n", 0, match.start()) + 1
            problems.append(f"{path}:{line}: {name} left unrenamed")
    for match in DECLARATION.finditer(code):
        if not match.group(2).startswith(args.prefix):
            problems.append(f"{path}: module {match.group(2)} left unrenamed")
    for match in INSTANCE.finditer(code):
        kind = match.group(2)
        if kind in KEYWORDS or kind.startswith(args.prefix) or KEPT.match(kind):
            continue
        line = code.count("\n", 0, match.start()) + 1
        problems.append(f"{path}:{line}: instance of {kind}, which is neither renamed nor a kit cell or SRAM model")
if problems:
    print("\n".join(problems), file=sys.stderr)
    sys.exit(f"prefix_modules: {len(problems)} names left unrenamed")

os.makedirs(args.out_dir, exist_ok=True)
written = []
for path, text in copies.items():
    out = os.path.join(args.out_dir, os.path.basename(path))
    with open(out, "w") as handle:
        handle.write(text)
    written.append(out)
with open(os.path.join(args.out_dir, "files.txt"), "w") as handle:
    handle.write("\n".join(written) + "\n")
print(f"prefix_modules: {len(modules)} modules renamed {args.prefix}NAME in {len(written)} files, "
      f"{instances} instantiations, in {args.out_dir}")
