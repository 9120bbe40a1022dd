#!/usr/bin/env python3
"""Fail when a file of a hand-off folder reads, or names, a file outside that folder."""
import argparse
import os
import re
import sys

TCL = {".sdc", ".tcl"}
VERILOG = {".v", ".sv", ".vh", ".svh"}
LIBERTY = {".lib"}
DATA = {".gds", ".lef", ".def", ".spef", ".csv", ".tsv", ".log", ".rpt", ".json", ".txt", ".png"}

READERS = re.compile(r"(?:^|[;\[]|\{\s)\s*(source|include|read_\w+)(?=[\s;\]}]|$)")
ABSOLUTE = re.compile(r"(?:^|(?<=[\s\"'{\[(=,]))(~/[^\s\"'{}\[\];]*|/[\w.~+-][^\s\"'{}\[\];]*)")
PARENT = re.compile(r"(?:^|(?<=[\s\"'{\[(=,/]))\.\.(?=[/\\\s\"'}\];]|$)")
HERE = re.compile(r"^\[file join \[file dirname \[file normalize \[info script\]\]\] ([\w.+-]+)\]$")
VERILOG_READERS = re.compile(r"`include\b|\$readmem[bh]\b")
LIBERTY_READERS = re.compile(r"\binclude_file\b")


class Unparsed(Exception):
    pass


def tcl_words(text):
    """Split the command that starts text into its Tcl words, up to a ';', a newline or an unmatched ']' or '}'."""
    words, word, depth, quoted, at = [], "", [], False, 0
    closing = {"[": "]", "{": "}"}
    while at < len(text):
        char = text[at]
        if char == "\\" and at + 1 < len(text):
            word += text[at:at + 2]
            at += 2
            continue
        if depth:
            if char in closing and not (depth[-1] == "}" and char == "["):
                depth.append(closing[char])
            elif char == depth[-1]:
                depth.pop()
            word += char
        elif quoted:
            if char == "[":
                depth.append("]")
            elif char == '"':
                quoted = False
            word += char
        elif char in "[{":
            depth.append(closing[char])
            word += char
        elif char == '"':
            quoted = True
            word += char
        elif char in ";\n]}":
            break
        elif char.isspace():
            if word:
                words.append(word)
            word = ""
        else:
            word += char
        at += 1
    if depth or quoted:
        raise Unparsed("unbalanced brackets, braces or quotes")
    if word:
        words.append(word)
    return words


def logical_lines(lines):
    """Join backslash continuations, keeping the number of each command's first line."""
    start, joined = None, ""
    for number, line in enumerate(lines, 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        yield start, joined + line
        start, joined = None, ""
    if start is not None:
        yield start, joined


def here_file(word, directory):
    match = HERE.match(word)
    if match and os.path.isfile(os.path.join(directory, match.group(1))):
        return match.group(1)
    return None


def check_tcl(path, lines, offences):
    directory = os.path.dirname(path)
    for number, line in logical_lines(lines):
        for match in ABSOLUTE.finditer(line):
            offences.append((path, number, f"absolute path {match.group(1)}", line))
        if PARENT.search(line):
            offences.append((path, number, "path through '..'", line))
        if line.lstrip().startswith("#"):
            continue
        for match in READERS.finditer(line):
            try:
                words = tcl_words(line[match.end():])
            except Unparsed as error:
                offences.append((path, number, f"{match.group(1)}: {error}", line))
                continue
            files = [word for word in words if not word.startswith("-")]
            if not files:
                continue
            if len(files) == 1 and here_file(files[0], directory):
                continue
            offences.append((path, number, f"{match.group(1)} reads {' '.join(files)}", line))


def check_lines(path, lines, pattern, offences):
    for number, line in enumerate(lines, 1):
        match = pattern.search(line)
        if match:
            offences.append((path, number, f"{match.group(0)} reads a file", line))


def check_folder(folder):
    """Return the offending lines and the problems that keep a file from being checked."""
    offences, problems, counts = [], [], {"SDC and Tcl": 0, "Verilog": 0, "Liberty": 0, "data": 0}
    root = os.path.realpath(folder)
    if not os.path.isdir(folder):
        return offences, [f"{folder}: no such folder"], counts
    for directory, folders, files in os.walk(folder):
        for name in sorted(folders + files):
            path = os.path.join(directory, name)
            if os.path.islink(path) and os.path.commonpath([root, os.path.realpath(path)]) != root:
                offences.append((path, 0, f"link to {os.path.realpath(path)}", ""))
        for name in sorted(files):
            path = os.path.join(directory, name)
            extension = os.path.splitext(name)[1].lower()
            if extension in DATA:
                counts["data"] += 1
                continue
            if extension not in TCL | VERILOG | LIBERTY:
                problems.append(f"{path}: unknown kind of file, not checked")
                continue
            try:
                with open(path, encoding="utf-8") as text:
                    lines = text.read().splitlines()
            except (OSError, UnicodeDecodeError) as error:
                problems.append(f"{path}: cannot be read as text: {error}")
                continue
            if extension in TCL:
                counts["SDC and Tcl"] += 1
                check_tcl(path, lines, offences)
            elif extension in VERILOG:
                counts["Verilog"] += 1
                check_lines(path, lines, VERILOG_READERS, offences)
            else:
                counts["Liberty"] += 1
                check_lines(path, lines, LIBERTY_READERS, offences)
    if not counts["SDC and Tcl"]:
        problems.append(f"{folder}: no SDC or Tcl file, so no constraints to check")
    return offences, problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="hand-off folders, each checked as a whole")
    args = parser.parse_args()

    failed = False
    for folder in args.folders:
        offences, problems, counts = check_folder(folder)
        lines = {}
        for path, number, reason, line in offences:
            lines.setdefault((path, number), [[], line])[0].append(reason)
        for (path, number), (reasons, line) in lines.items():
            shown = line.strip() if len(line.strip()) <= 160 else line.strip()[:157] + "..."
            print(f"{path}:{number}: {', '.join(reasons)}: {shown}" if number else f"{path}: {', '.join(reasons)}")
        for problem in problems:
            print(problem)
        checked = ", ".join(f"{count} {kind}" for kind, count in counts.items())
        files = len({offence[0] for offence in offences})
        if offences or problems:
            failed = True
            print(f"handoff_folder_check: {folder}: FAIL, {len(lines)} offending lines in {files} files, "
                  f"{len(problems)} not checked ({checked})")
        else:
            print(f"handoff_folder_check: {folder}: no file reads outside the folder ({checked})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
