"""Liberty groups, tables and lookups for the risk records."""
import bisect
import pathlib
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|((?:\[[^\]]*\]|[^\s{}();:,"\[])+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or name in child.args)]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            raise LibertyError(f"{self.kind} {' '.join(self.args)}: {len(found)} groups {kind} {name or ''}")
        return found[0]


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise LibertyError(f"unreadable text at character {position}")
            return
        position = found.end()
        _, _, quoted, mark, word = found.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


def parse(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise LibertyError(f"missing {path}")
    stream = list(tokens(path.read_text()))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            position += 1
            continue
        if position + 1 >= len(stream):
            raise LibertyError(f"{path}: text ends after '{word}'")
        mark = stream[position + 1]
        if mark == ":":
            if position + 2 >= len(stream):
                raise LibertyError(f"{path}: attribute {word} has no value")
            stack[-1].attributes[word] = stream[position + 2]
            position += 4 if stream[position + 3:position + 4] == [";"] else 3
        elif mark == "(":
            end = stream.index(")", position + 2)
            args = [item for item in stream[position + 2:end] if item != ","]
            if end + 1 < len(stream) and stream[end + 1] == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                position = end + 2 if end + 1 < len(stream) and stream[end + 1] == ";" else end + 1
        else:
            raise LibertyError(f"{path}: unexpected '{mark}' after '{word}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: no single library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text) if isinstance(text, list) else text) if value]


class Table:
    """A lookup table with its template's variable names, linear inside and beyond its axes as Liberty asks."""

    def __init__(self, library, group):
        template = library.find("lu_table_template", group.args[0]) if group.args else []
        variables = template[0].attributes if template else {}
        self.variables = [variables.get("variable_1", ""), variables.get("variable_2", "")]
        self.index = [numbers(group.attributes[key]) for key in ("index_1", "index_2") if key in group.attributes]
        if not self.index and template:
            self.index = [numbers(template[0].attributes[key]) for key in ("index_1", "index_2") if key in template[0].attributes]
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if len(self.index) == 2 else [sum(rows, [])]
        if len(self.index) == 2 and (len(rows) != len(self.index[0]) or any(len(row) != len(self.index[1]) for row in rows)):
            raise LibertyError(f"table {group.kind}: values do not match the index")

    def lookup(self, **named):
        if len(self.index) == 1:
            return interpolate(self.index[0], self.values[0], named[self.variables[0]])
        first, second = (named[variable] for variable in self.variables)
        column = [interpolate(self.index[1], row, second) for row in self.values]
        return interpolate(self.index[0], column, first)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


def cell(library, name):
    return library.one("cell", name)


def pin(cell_group, name):
    for group in cell_group.children:
        if group.kind == "pin" and name in group.args:
            return group
        if group.kind == "bus":
            for member in group.find("pin"):
                if name in member.args or any(re.fullmatch(re.escape(name.split("[")[0]) + r"\[\d+:\d+\]", arg) for arg in member.args):
                    return member
    raise LibertyError(f"cell {cell_group.args[0]} has no pin {name}")


def arcs(pin_group, timing_type, related):
    found = [group for group in pin_group.find("timing")
             if group.attributes.get("timing_type", "combinational") == timing_type
             and group.attributes.get("related_pin") == related]
    return found


def arc(pin_group, timing_type, related, when=None):
    """The arc with exactly this when condition; None asks for the one without."""
    found = [group for group in arcs(pin_group, timing_type, related) if group.attributes.get("when") == when]
    if len(found) != 1:
        raise LibertyError(f"pin {pin_group.args[0]}: {len(found)} {timing_type} arcs from {related} with when {when}")
    return found[0]


def table(library, timing_group, kind):
    groups = timing_group.find(kind)
    if len(groups) != 1:
        raise LibertyError(f"timing group has {len(groups)} {kind} tables")
    return Table(library, groups[0])


def pin_capacitance(library, cell_name, pin_name):
    return float(pin(cell(library, cell_name), pin_name).attributes["capacitance"])


def port_timing(cell_group, name):
    """Every timing group of a pin or a bus, those of the bus's member pins included."""
    found = []
    for group in cell_group.children:
        if group.kind in ("pin", "bus") and name in group.args:
            found += group.find("timing")
            for member in group.find("pin"):
                found += member.find("timing")
    return found


def same_timing(library, first, second, names):
    """Whether two lists of timing groups hold the same checks and tables once names are mapped."""
    def key(group):
        attributes = group.attributes
        related = attributes.get("related_pin", "")
        when = attributes.get("when", "")
        for old, new in names.items():
            related = related.replace(old, new)
            when = when.replace(old, new)
        tables = tuple((child.kind, tuple(map(tuple, Table(library, child).values))) for child in group.children
                       if "values" in child.attributes and "power" not in child.kind)
        return attributes.get("timing_type", "combinational"), related, when, tables
    return sorted(map(key, first)) == sorted(map(key, second))


def one_arc(library, cell_name, port):
    found = port_timing(cell(library, cell_name), port)
    if len(found) != 1:
        raise LibertyError(f"{cell_name} {port}: {len(found)} timing groups")
    return found[0]
