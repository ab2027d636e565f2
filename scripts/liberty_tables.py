import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'&|*]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unreadable Liberty text near {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ValueError(f"unreadable Liberty text near {text[position:].strip()[:40]!r}")


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(stream):
        word = stream[at]
        if word == "}":
            stack.pop()
            at += 1
            if not stack:
                raise ValueError("unbalanced braces")
            continue
        if word == ";":
            at += 1
            continue
        following = stream[at + 1] if at + 1 < len(stream) else ""
        if following == ":":
            stack[-1].attributes[word] = unquote(stream[at + 2])
            at += 3
            continue
        if following != "(":
            raise ValueError(f"unexpected Liberty token {word!r}")
        args = []
        at += 2
        while stream[at] != ")":
            if stream[at] != ",":
                args.append(unquote(stream[at]))
            at += 1
        at += 1
        if at < len(stream) and stream[at] == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            at += 1
        else:
            stack[-1].complex.setdefault(word, []).append(args)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for low in range(len(axis) - 1):
        if value <= axis[low + 1] or low == len(axis) - 2:
            break
    span = axis[low + 1] - axis[low]
    return low, low + 1, (value - axis[low]) / span


class Library:
    def __init__(self, path):
        with open(path) as file:
            root = parse(file.read())
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: expected one library group")
        self.library = libraries[0]
        unit = self.library.attributes.get("time_unit", "1ns")
        self.time_scale = {"1ps": 1.0, "1ns": 1000.0}[unit]
        load = self.library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        self.load_scale = float(load[0]) * {"ff": 1.0, "pf": 1000.0}[load[1].lower()]
        self.templates = {}
        for template in self.library.find("lu_table_template"):
            variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in template.attributes]
            axes = [numbers(template.complex[key][0]) for key in ("index_1", "index_2", "index_3")
                    if key in template.complex]
            self.templates[template.args[0]] = (variables, axes)

    def cell(self, name):
        cells = [cell for cell in self.library.find("cell") if cell.args[0] == name]
        if len(cells) != 1:
            raise ValueError(f"no single cell {name}")
        return cells[0]

    def pins(self, cell):
        found = list(cell.find("pin"))
        for bus in cell.find("bus"):
            found.extend(bus.find("pin"))
        return found

    def value(self, table, point):
        """Table value in ps at point, a dict of slews in ps and a load in fF."""
        rows = [numbers([row]) for row in table.complex["values"][0]]
        if table.args[0] == "scalar":
            return rows[0][0] * self.time_scale
        variables, axes = self.templates[table.args[0]]
        axes = [numbers(table.complex[f"index_{index + 1}"][0]) if f"index_{index + 1}" in table.complex
                else axes[index] for index in range(len(variables))]
        coordinates = []
        for variable, axis in zip(variables, axes):
            if variable not in point:
                raise ValueError(f"no operating point for {variable}")
            scale = self.load_scale if "capacitance" in variable else self.time_scale
            coordinates.append(interpolate([value * scale for value in axis], point[variable]))
        if len(coordinates) == 1:
            low, high, fraction = coordinates[0]
            line = rows[0]
            return (line[low] + fraction * (line[high] - line[low])) * self.time_scale
        (low_1, high_1, fraction_1), (low_2, high_2, fraction_2) = coordinates
        near = rows[low_1][low_2] + fraction_2 * (rows[low_1][high_2] - rows[low_1][low_2])
        far = rows[high_1][low_2] + fraction_2 * (rows[high_1][high_2] - rows[high_1][low_2])
        return (near + fraction_1 * (far - near)) * self.time_scale
