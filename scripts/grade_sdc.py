#!/usr/bin/env python3
# ----------------------------------------------------------------
# grade_sdc.py
# Constraints of one mode with the period of a speed grade as numbers
# ----------------------------------------------------------------
#
# Only "set NAME $::env(CLK_PERIOD)" and "set NAME [expr {...}]" of
# numbers and known period variables are evaluated. Anything else that
# touches the period or the environment fails, rather than being copied
# into a hand-off file as a variable.

import argparse
import re
import sys

ENVIRONMENT_SET = re.compile(r"^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$")
EXPRESSION_SET = re.compile(r"^\s*set\s+(\w+)\s+\[expr\s+\{([^{}\[\]]*)\}\]\s*$")
COMMAND_SET = re.compile(r"^\s*set\s+(\w+)\s+\[(\w+)\b")
ANY_SET = re.compile(r"^\s*set\s")
REFERENCE = re.compile(r"\$(?:::env\((\w+)\)|\{(\w+)\}|(\w+))")
CONDITION = re.compile(r"^\s*(\}\s*)?(if|elseif)\b")
TOKEN = re.compile(r"\s*(?:(\d+\.\d*(?:[eE][-+]?\d+)?|\.\d+(?:[eE][-+]?\d+)?|\d+[eE][-+]?\d+)|(\d+)|\$(\w+)|([-+*/()]))")
PERIOD = "CLK_PERIOD"


class GradeError(Exception):
    pass


# ----------------------------------------------------------------
# Values
# ----------------------------------------------------------------

class Value:
    """A number as Tcl holds it: integer or double."""

    def __init__(self, number, integer):
        self.number = number
        self.integer = integer


def parse_number(text, where):
    if re.fullmatch(r"-?\d+", text):
        return Value(int(text), True)
    try:
        return Value(float(text), False)
    except ValueError:
        raise GradeError(f"{where}: {text!r} is not a number")


def number_text(value):
    if value.integer:
        return str(value.number)
    text = f"{value.number:.6f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# ----------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------

class Expression:
    """Numbers, known variables, + - * / and parentheses, as Tcl's expr."""

    def __init__(self, text, variables, where):
        self.tokens = []
        self.where = where
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise GradeError(f"{where}: cannot evaluate {text[position:].strip()!r} in the expression")
            double, integer, name, operator = match.groups()
            if double is not None:
                self.tokens.append(Value(float(double), False))
            elif integer is not None:
                self.tokens.append(Value(int(integer), True))
            elif name is not None:
                if name not in variables:
                    raise GradeError(f"{where}: unknown variable ${name} in the expression")
                self.tokens.append(variables[name])
            else:
                self.tokens.append(operator)
            position = match.end()
        self.position = 0

    def evaluate(self):
        value = self.sum()
        if self.position != len(self.tokens):
            raise GradeError(f"{self.where}: the expression does not end where expected")
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise GradeError(f"{self.where}: the expression ends too early")
        self.position += 1
        return token

    def sum(self):
        value = self.product()
        while self.peek() in ("+", "-"):
            value = self.apply(self.take(), value, self.product())
        return value

    def product(self):
        value = self.unary()
        while self.peek() in ("*", "/"):
            value = self.apply(self.take(), value, self.unary())
        return value

    def unary(self):
        if self.peek() in ("+", "-"):
            sign = self.take()
            value = self.unary()
            return Value(-value.number if sign == "-" else value.number, value.integer)
        token = self.take()
        if token == "(":
            value = self.sum()
            if self.take() != ")":
                raise GradeError(f"{self.where}: a parenthesis is not closed")
            return value
        if not isinstance(token, Value):
            raise GradeError(f"{self.where}: operator {token} where a number is expected")
        return token

    def apply(self, operator, left, right):
        integer = left.integer and right.integer
        if operator == "/":
            if right.number == 0:
                raise GradeError(f"{self.where}: division by zero")
            if integer:
                raise GradeError(f"{self.where}: division of two integers, which Tcl truncates")
            return Value(left.number / right.number, False)
        result = {"+": left.number + right.number, "-": left.number - right.number,
                  "*": left.number * right.number}[operator]
        return Value(result, integer)


# ----------------------------------------------------------------
# Copy
# ----------------------------------------------------------------

def resolve(lines, period, grade, path):
    numbers = {}
    commands = set()
    output = []
    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if stripped.startswith("#") or not stripped:
            output.append(line)
            continue
        indent = line[:len(line) - len(line.lstrip())]

        # Period variables: the line gives way to a note of the number
        match = ENVIRONMENT_SET.match(line)
        if match:
            name, variable = match.groups()
            if variable != PERIOD:
                raise GradeError(f"{where}: {name} is set from {variable}, which this script does not resolve")
            numbers[name] = period
            commands.discard(name)
            output.append(f"{indent}# {name} = {number_text(period)} ns, {PERIOD} of grade {grade}")
            continue
        match = EXPRESSION_SET.match(line)
        if match:
            name, text = match.groups()
            numbers[name] = Expression(text, numbers, where).evaluate()
            commands.discard(name)
            output.append(f"{indent}# {name} = {number_text(numbers[name])} ns, {text.strip().replace('$', '')}")
            continue
        if "::env(" + PERIOD + ")" in line:
            raise GradeError(f"{where}: {PERIOD} is used outside 'set NAME $::env({PERIOD})': {stripped}")
        if "[expr" in line:
            raise GradeError(f"{where}: an expr outside 'set NAME [expr {{...}}]' is not resolved: {stripped}")

        # Variables that hold a command's result stay for the reader
        match = COMMAND_SET.match(line)
        if match:
            commands.add(match.group(1))
            numbers.pop(match.group(1), None)
        elif ANY_SET.match(line):
            raise GradeError(f"{where}: cannot resolve this set: {stripped}")

        def substitute(reference):
            variable, braced, plain = reference.groups()
            if variable is not None:
                if CONDITION.match(line):
                    return reference.group(0)
                raise GradeError(f"{where}: environment variable {variable} outside an if condition: {stripped}")
            name = braced or plain
            if name in numbers:
                # Tcl leaves a variable in braces as it stands, unless the
                # braces hold a script or an expression, which is not read here
                before = line[:reference.start()].replace("{*}", "")
                if before.count("{") > before.count("}"):
                    raise GradeError(f"{where}: ${name} inside braces is not resolved: {stripped}")
                # Padded to the reference's width where a space follows, so columns stay
                text = number_text(numbers[name])
                following = line[reference.end():reference.end() + 1]
                return text.ljust(len(reference.group(0))) if following == " " else text
            if name in commands:
                return reference.group(0)
            raise GradeError(f"{where}: unknown variable ${name}: {stripped}")

        output.append(REFERENCE.sub(substitute, line))

    if not numbers:
        raise GradeError(f"{path}: no period variable found")
    return output, numbers


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with the period of a grade as numbers.")
    parser.add_argument("--sdc", required=True, help="committed constraints of the mode")
    parser.add_argument("--grade", required=True, help="name of the speed grade")
    parser.add_argument("--period", required=True, help="core clock period of the grade in ns")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        period = parse_number(options.period, "--period")
        if period.number <= 0:
            raise GradeError(f"--period {options.period} is not positive")
        with open(options.sdc) as handle:
            lines, numbers = resolve(handle.read().splitlines(), period, options.grade, options.sdc)
    except (OSError, GradeError) as error:
        print(f"grade_sdc: FAIL {error}", file=sys.stderr)
        return 2

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    values = ", ".join(f"{name} {number_text(value)}" for name, value in numbers.items())
    print(f"grade_sdc: wrote {options.out} for grade {options.grade}: {values}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
