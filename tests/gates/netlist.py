# ============================================================================
# netlist.py
# Reader and editor of flat structural netlists
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def __repr__(self):
        return '%s %s' % (self.cell, self.name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def clean(name):
    return name[1:] if name.startswith('\\') else name


def bits_of(tokens, widths):
    """Single-bit net names of one connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == '{':
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token == ',' and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token == '{'
            depth -= token == '}'
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in bits_of(part, widths)]
    if re.match(r"\d+'[bB]", tokens[0]):
        size, value = tokens[0].split("'")
        value = value[1:].replace('_', '').rjust(int(size), '0')
        return ["1'b" + digit for digit in value]
    name = clean(tokens[0])
    if len(tokens) == 4 and tokens[1] == '[':
        return ['%s[%s]' % (name, tokens[2])]
    if len(tokens) == 6 and tokens[1] == '[' and tokens[3] == ':':
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    return [name]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read(path):
    text = open(path).read()
    modules = {}
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('/')]
    position = 0

    def until(stop):
        nonlocal position
        start = position
        while tokens[position] != stop:
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        until(';')
        while tokens[position] != 'endmodule':
            keyword = tokens[position]
            if keyword in ('input', 'output', 'inout', 'wire'):
                statement = until(';')
                width = None
                rest = statement[1:]
                if rest and rest[0] == '[':
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [clean(token) for token in rest if token != ',']:
                    if width:
                        module.widths[name] = width
                    if keyword != 'wire':
                        module.ports[name] = keyword
            elif keyword == 'assign':
                statement = until(';')
                equal = statement.index('=')
                left = bits_of(statement[1:equal], module.widths)
                right = bits_of(statement[equal + 1:], module.widths)
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(keyword, clean(tokens[position + 1]))
                position += 2
                if tokens[position] == '#':
                    raise ValueError('parameters on %s are not read' % instance.name)
                statement = until(';')
                index = 1
                while index < len(statement):
                    if statement[index] == '.':
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        index = start
                        while True:
                            depth += statement[index] == '('
                            depth -= statement[index] == ')'
                            if depth < 0:
                                break
                            index += 1
                        instance.pins[pin] = bits_of(statement[start:index], module.widths)
                    index += 1
                module.instances.append(instance)
        position += 1
    return modules


def only_module(path, besides=()):
    modules = read(path)
    names = [name for name in modules if name not in besides]
    if len(names) != 1:
        raise SystemExit('%s: expected one module, found %s' % (path, ', '.join(names) or 'none'))
    return modules[names[0]]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
class Cell:
    """Pins, output functions and storage of one zero-delay cell model."""

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.complement = None
        self.next_state = None
        self.enable = None
        self.edge = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']

    def evaluate(self, output, values):
        """Output value for input values, with the storage given its own value."""
        values = dict(values)
        if self.state:
            values.setdefault(self.state, 0)
            values[self.complement or '_'] = 1 - values[self.state]
        return evaluate(self.functions[output], values)

    def storage_follows(self, pin, values):
        """Polarity from an input to the stored value: True, False or None."""
        if self.next_state is None:
            return None
        stored = [evaluate(self.next_state, dict(values, **{pin: level})) for level in (0, 1)]
        return {(0, 1): True, (1, 0): False}.get(tuple(stored))


def evaluate(expression, values):
    """Value of a model expression of ~, &, | and ^ over 0 and 1."""
    text = expression.replace("1'b0", ' 0 ').replace("1'b1", ' 1 ')
    names = set(re.findall(r'[A-Za-z_]\w*', text))
    missing = names - set(values)
    if missing:
        raise KeyError('no value for %s in %s' % (', '.join(sorted(missing)), expression))
    return eval(text, {'__builtins__': {}}, {name: values[name] for name in names}) & 1


def cells_of(paths):
    """Cell models by name, from the written cell models and the SRAM models."""
    cells = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r'\s*module\s+(\w+)', line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)', line)
            if match:
                cell.pins[match.group(2)] = match.group(1)
                continue
            match = re.match(r'\s*reg\s+(\w+)\s*;', line)
            if match:
                cell.state = match.group(1)
                continue
            match = re.match(r'\s*wire\s+(\w+)\s*=\s*~(\w+)\s*;', line)
            if match and match.group(2) == cell.state:
                cell.complement = match.group(1)
                continue
            match = re.match(r'\s*always\s*@\((posedge|negedge)\s+(\w+)', line)
            if match:
                cell.edge = (match.group(1), match.group(2))
                continue
            match = re.match(r'\s*always\s*@\*\s*if\s*\((.*)\)\s*(\w+)\s*<=\s*(.*);', line)
            if match:
                cell.enable = match.group(1)
                cell.next_state = match.group(3)
                continue
            match = re.match(r'\s*(?:else\s+)?(\w+)\s*<=\s*(.*);', line)
            if match and match.group(1) == cell.state:
                cell.next_state = match.group(2)
                continue
            match = re.match(r'\s*assign\s+(\w+)\s*=\s*(.*);', line)
            if match:
                cell.functions[match.group(1)] = match.group(2)
    return cells


# ----------------------------------------------------------------------------
# Edited copies
# ----------------------------------------------------------------------------
def edit_copy(source, target, edits):
    """Copy a netlist with pins of named instances connected anew.

    edits maps (instance, pin) to the new connection text.
    """
    text = open(source).read()
    by_instance = {}
    for (instance, pin), connection in edits.items():
        by_instance.setdefault(instance, {})[pin] = connection
    for instance, pins in by_instance.items():
        match = re.search(r'[ \t]\\?%s\s*\(' % re.escape(instance), text)
        if not match:
            raise SystemExit('instance %s not found in %s' % (instance, source))
        end = text.index(';', match.end())
        body = text[match.end():end]
        for pin, connection in pins.items():
            body, count = re.subn(r'\.%s\(\s*[^()]*\)' % re.escape(pin), '.%s(%s)' % (pin, connection), body)
            if count != 1:
                raise SystemExit('pin %s of %s not found in %s' % (pin, instance, source))
        text = text[:match.end()] + body + text[end:]
    with open(target, 'w') as handle:
        handle.write(text)
