#!/usr/bin/env python3
"""Writes a level's functional constraints as one file, with the project's own sourced files written in place and the
level's numbers, such as its core period, evaluated."""
import argparse
import ast
import operator
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")
NUMBER_SETTING = re.compile(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$")
VARIABLE = re.compile(r"\$(?:\{([^}]*)\}|((?:::)?\w+(?:::\w+)*))")
EXPRESSION = re.compile(r"\[expr\s+(?:\{([^{}\[\]]*)\}|([^{}\[\]]*))\]")
SETTING = re.compile(r"^\s*set\s+(\w+)\s")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.USub: operator.neg, ast.UAdd: operator.pos}


class Unevaluated(Exception):
    pass


def arithmetic(node):
    """Value of a Tcl expression of numbers, + - * / and parentheses."""
    if isinstance(node, ast.Expression):
        return arithmetic(node.body)
    if isinstance(node, ast.Constant) and type(node.value) in (int, float):
        return node.value
    if isinstance(node, ast.UnaryOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](arithmetic(node.operand))
    if isinstance(node, ast.BinOp) and isinstance(node.op, ast.Div):
        left, right = arithmetic(node.left), arithmetic(node.right)
        return left // right if isinstance(left, int) and isinstance(right, int) else left / right
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](arithmetic(node.left), arithmetic(node.right))
    raise ValueError


def evaluate(match):
    text = match.group(1) if match.group(1) is not None else match.group(2)
    try:
        return repr(arithmetic(ast.parse(text.strip(), mode="eval")))
    except (SyntaxError, ValueError, ZeroDivisionError):
        return match.group(0)


def outside_braces(line):
    """Spans of LINE at brace depth 0, where Tcl substitutes variables."""
    spans, depth, start = [], 0, 0
    for index, character in enumerate(line):
        if character == "{":
            if depth == 0:
                spans.append((start, index))
            depth += 1
        elif character == "}" and depth > 0:
            depth -= 1
            if depth == 0:
                start = index + 1
    if depth == 0:
        spans.append((start, len(line)))
    return spans


def substitute(line, replace):
    """LINE with REPLACE applied to every variable that Tcl would substitute; braces keep theirs, as in pin names."""
    pieces, end = [], 0
    for start, stop in outside_braces(line):
        pieces.append(line[end:start])
        pieces.append(VARIABLE.sub(replace, line[start:stop]))
        end = stop
    pieces.append(line[end:])
    return "".join(pieces)


def arranges_only(path):
    """True for a file that only sources others and sets numbers, such as a level's mode file or its period."""
    commands = [line for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    return all(SOURCE.match(line) or NUMBER_SETTING.match(line) for line in commands)


def flatten(path, drop, numbers=None, lines=None):
    """Lines of PATH with its sourced files in place; numeric settings are taken into NUMBERS and written where read."""
    numbers = {} if numbers is None else numbers
    lines = [] if lines is None else lines

    def number(name):
        return numbers.get(name.group(1) or name.group(2), name.group(0))

    # a file that only arranges others has comments about the project's files, which the one written file does not need
    own_comments = not arranges_only(path)
    for line in open(path):
        if not line.endswith("\n"):
            line += "\n"
        found = SOURCE.match(line)
        setting = NUMBER_SETTING.match(line)
        if found:
            flatten(found.group(1), drop, numbers, lines)
        elif setting:
            numbers[setting.group(1)] = setting.group(2)
        elif not own_comments and (not line.strip() or line.lstrip().startswith("#")):
            continue
        elif not any(line.lstrip().startswith(command) for command in drop):
            line = EXPRESSION.sub(lambda found: evaluate(EXPRESSION.match(VARIABLE.sub(number, found.group(0)))), line)
            lines.append(substitute(line, number))
    return lines


def unevaluated(lines):
    """Problems of the written lines: a variable that neither the level's numbers nor an earlier line sets, an expression left."""
    problems = []
    assigned = set()
    for number, line in enumerate(lines, 1):
        read = [name.group(1) or name.group(2) for start, stop in outside_braces(line) for name in VARIABLE.finditer(line, start, stop)]
        for variable in read:
            if variable not in assigned:
                problems.append(("sdc_variable", f"line {number} reads ${variable}, which no earlier line sets: {line.strip()}"))
        if "[expr" in line:
            problems.append(("sdc_expression", f"line {number} keeps an expression that is not plain arithmetic: {line.strip()}"))
        setting = SETTING.match(line)
        if setting:
            assigned.add(setting.group(1))
    return problems


def written_lines(sdc, drop=()):
    lines = flatten(sdc, list(drop))
    problems = unevaluated(lines)
    if problems:
        raise Unevaluated(problems)
    return lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], help="leave out the lines of this command")
    args = parser.parse_args()

    try:
        lines = written_lines(args.sdc, args.drop)
    except Unevaluated as error:
        for key, text in error.args[0]:
            print(f"FAIL {key}: {text}")
        sys.exit(f"handoff_sdc: {args.sdc} leaves {len(error.args[0])} value(s) unevaluated, {args.output} not written")
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"handoff_sdc: {args.output}, {len(lines)} lines from {args.sdc}" + (f" without {', '.join(args.drop)}" if args.drop else ""))
