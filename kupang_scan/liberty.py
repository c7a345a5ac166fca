# Liberty reader

import gzip
import re
from dataclasses import dataclass, field

from .errors import InputError

KEPT_GROUPS = {
    "library": {"cell"},
    "cell": {"pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank",
             "statetable", "test_cell", "memory"},
    "bus": {"pin"},
    "bundle": {"pin"},
    "test_cell": {"pin", "ff", "latch"},
}

STATEMENT = re.compile(r"""
    \s*(?:
        (?P<close>\})
      | (?P<name>[A-Za-z_][\w.]*)\s*
        (?:
            :\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*)\s*;?
          | \((?P<args>(?:"(?:[^"\\]|\\.)*"|[^)"])*)\)\s*(?P<open>\{)?\s*;?
        )
    )""", re.VERBOSE)
COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)
CONTINUATION = re.compile(r"\\\r?\n")
BRACE = re.compile(r"[{}]")


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def split_args(text):
    parts = []
    for item in re.findall(r'"(?:[^"\\]|\\.)*"|[^,]+', text):
        item = item.strip()
        if item:
            parts.append(unquote(item))
    return parts


def read_text(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error.strerror}")
    if data[:2] == b"\x1f\x8b":
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            raise InputError(f"cannot decompress Liberty file {path}: {error}")
    return data.decode("utf-8", errors="replace")


def skip_group(text, position, path):
    depth = 1

    # Count braces only, because no Liberty string in a skipped group holds one.
    for match in BRACE.finditer(text, position):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise InputError(f"Liberty file {path}: unbalanced braces")


def blank_comment(match):
    return "\n" * match.group().count("\n") or " "


def parse_liberty(text, path="<text>"):
    text = CONTINUATION.sub(" ", COMMENT.sub(blank_comment, text))
    end = len(text.rstrip())
    position = 0
    root = None
    stack = []

    while position < end:
        match = STATEMENT.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"Liberty file {path}: cannot parse line {line}")
        position = match.end()

        if match.group("close"):
            if not stack:
                raise InputError(f"Liberty file {path}: unbalanced braces")
            stack.pop()
            continue

        name = match.group("name")
        if match.group("args") is None:
            if stack:
                stack[-1].attributes[name] = unquote(match.group("value").strip())
            continue

        if not match.group("open"):
            if stack:
                stack[-1].attributes[name] = split_args(match.group("args"))
            continue

        if not stack:
            if name != "library":
                raise InputError(f"Liberty file {path}: top-level group is {name}, not library")
            root = Group(name, split_args(match.group("args")))
            stack.append(root)
            continue

        parent = stack[-1]
        if name in KEPT_GROUPS.get(parent.kind, ()):
            group = Group(name, split_args(match.group("args")))
            parent.groups.append(group)
            stack.append(group)
        else:
            position = skip_group(text, position, path)

    if root is None:
        raise InputError(f"Liberty file {path}: no library group")
    if stack:
        raise InputError(f"Liberty file {path}: the library group is not closed")
    return root


def read_liberty(path):
    return parse_liberty(read_text(path), str(path))


# Boolean functions

class Expression:
    def __init__(self, operator, operands=(), name=None, value=None):
        self.operator = operator
        self.operands = list(operands)
        self.name = name
        self.value = value

    def evaluate(self, values):
        operator = self.operator
        if operator == "var":
            return values[self.name]
        if operator == "const":
            return self.value
        if operator == "not":
            return not self.operands[0].evaluate(values)
        if operator == "and":
            return all(operand.evaluate(values) for operand in self.operands)
        if operator == "or":
            return any(operand.evaluate(values) for operand in self.operands)
        result = False
        for operand in self.operands:
            result ^= operand.evaluate(values)
        return result

    def variables(self):
        if self.operator == "var":
            return {self.name}
        found = set()
        for operand in self.operands:
            found |= operand.variables()
        return found


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w.\[\]]*)|([01])|(.))")


def tokenize_expression(text):
    tokens = []
    position = 0
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2) == "1"))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    return tokens


def parse_expression(text):
    tokens = tokenize_expression(text)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        operands = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            operands.append(parse_xor())
        return operands[0] if len(operands) == 1 else Expression("or", operands)

    def parse_xor():
        operands = [parse_and()]
        while peek() == ("op", "^"):
            take()
            operands.append(parse_and())
        return operands[0] if len(operands) == 1 else Expression("xor", operands)

    def starts_term(token):
        return token is not None and (token[0] in ("var", "const")
                                      or token in (("op", "!"), ("op", "(")))

    def parse_and():
        operands = [parse_unary()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                operands.append(parse_unary())
            elif starts_term(token):
                operands.append(parse_unary())
            else:
                break
        return operands[0] if len(operands) == 1 else Expression("and", operands)

    def parse_unary():
        token = peek()
        if token == ("op", "!"):
            take()
            return Expression("not", [parse_unary()])
        operand = parse_primary()
        while peek() == ("op", "'"):
            take()
            operand = Expression("not", [operand])
        return operand

    def parse_primary():
        token = take() if peek() is not None else None
        if token is None:
            raise ValueError(f"incomplete expression {text!r}")
        if token[0] == "var":
            return Expression("var", name=token[1])
        if token[0] == "const":
            return Expression("const", value=token[1])
        if token == ("op", "("):
            inner = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
            return inner
        raise ValueError(f"unexpected {token[1]!r} in {text!r}")

    expression = parse_or()
    if index != len(tokens):
        raise ValueError(f"trailing {tokens[index][1]!r} in {text!r}")
    return expression
