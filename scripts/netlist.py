# Flat gate-level netlist reader

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)

DECLARATIONS = ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1')


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f'{path}:{line}: cannot read {text[position:position + 40]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind not in ('space', 'comment', 'attribute'):
            yield kind, value, line
        line += value.count('\n')
        position = match.end()


def statements(text, path):
    """Group the tokens into statements, each a list ending before ';' or at endmodule."""
    current = []
    for kind, value, line in tokens(text, path):
        if kind == 'name' and value == 'endmodule':
            if current:
                raise NetlistError(f'{path}:{current[0][2]}: cannot read a statement starting {current[0][1]!r}')
            yield [(kind, value, line)]
            continue
        if kind == 'symbol' and value == ';':
            if not current:
                raise NetlistError(f'{path}:{line}: empty statement')
            yield current
            current = []
        else:
            current.append((kind, value, line))
    if current:
        raise NetlistError(f'{path}:{current[0][2]}: statement without an end')


def bit_name(name):
    return name[1:] if name.startswith('\\') else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Return the single-bit names of a whole net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path

    def fail(self, statement, message):
        raise NetlistError(f'{self.path}:{statement[0][2]}: {message}')

    def expression(self, items, statement):
        """Return the bits of a connection expression, most significant first, and the tokens left."""
        if not items:
            self.fail(statement, 'missing expression')
        kind, value, _ = items[0]
        if kind == 'symbol' and value == '{':
            bits = []
            items = items[1:]
            while True:
                part, items = self.expression(items, statement)
                bits.extend(part)
                if not items:
                    self.fail(statement, 'unclosed concatenation')
                if items[0][1] == ',':
                    items = items[1:]
                elif items[0][1] == '}':
                    return bits, items[1:]
                else:
                    self.fail(statement, f'unexpected {items[0][1]!r} in a concatenation')
        if kind == 'number':
            match = re.match(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*(.+)", value)
            if not match:
                return [f"const:{value}"], items[1:]
            width = int(match.group(1))
            digits = match.group(3).replace('_', '')
            base = match.group(2).lower()
            if base == 'b':
                text = digits.rjust(width, '0')[-width:]
            elif base == 'h' and not re.search(r'[xXzZ?]', digits):
                text = format(int(digits, 16), f'0{width}b')[-width:]
            elif base == 'd':
                text = format(int(digits), f'0{width}b')[-width:]
            else:
                self.fail(statement, f'unsupported constant {value}')
            return [f'const:{bit}' for bit in text], items[1:]
        if kind in ('name', 'escaped'):
            name = value
            items = items[1:]
            if items and items[0][1] == '[':
                if len(items) >= 3 and items[1][0] == 'number' and items[2][1] == ']':
                    return [f'{bit_name(name)}[{items[1][1]}]'], items[3:]
                if len(items) >= 5 and items[1][0] == 'number' and items[2][1] == ':' \
                        and items[3][0] == 'number' and items[4][1] == ']':
                    msb, lsb = int(items[1][1]), int(items[3][1])
                    step = -1 if msb >= lsb else 1
                    return [f'{bit_name(name)}[{i}]' for i in range(msb, lsb + step, step)], items[5:]
                self.fail(statement, f'unsupported select on {name}')
            return self.module.bits(bit_name(name)), items
        self.fail(statement, f'unexpected {value!r}')

    def declaration(self, statement):
        kind = statement[0][1]
        items = statement[1:]
        if items and items[0][1] in ('wire', 'reg'):
            items = items[1:]
        span = None
        if items and items[0][1] == '[':
            if len(items) < 5 or items[1][0] != 'number' or items[2][1] != ':' or items[3][0] != 'number' \
                    or items[4][1] != ']':
                self.fail(statement, 'unsupported range')
            span = (int(items[1][1]), int(items[3][1]))
            items = items[5:]
        names = []
        while items:
            if items[0][0] not in ('name', 'escaped'):
                self.fail(statement, f'unexpected {items[0][1]!r} in a declaration')
            names.append(bit_name(items[0][1]))
            items = items[1:]
            if items:
                if items[0][1] != ',':
                    self.fail(statement, f'unexpected {items[0][1]!r} in a declaration')
                items = items[1:]
        if not names:
            self.fail(statement, 'declaration without a name')
        for name in names:
            if span is not None:
                self.module.ranges[name] = span
            if kind != 'wire':
                self.module.directions[name] = kind

    def instance(self, statement):
        cell = statement[0][1]
        items = statement[1:]
        if items and items[0][1] == '#':
            self.fail(statement, f'parameters on an instance of {cell}')
        if len(items) < 3 or items[0][0] not in ('name', 'escaped') or items[1][1] != '(' or items[-1][1] != ')':
            self.fail(statement, 'not a module instance')
        name = bit_name(items[0][1])
        items = items[2:-1]
        pins = {}
        while items:
            if len(items) < 4 or items[0][1] != '.' or items[1][0] not in ('name', 'escaped') or items[2][1] != '(':
                self.fail(statement, f'instance {name}: only named connections are read')
            pin = bit_name(items[1][1])
            items = items[3:]
            if items and items[0][1] == ')':
                bits = []
            else:
                bits, items = self.expression(items, statement)
            if not items or items[0][1] != ')':
                self.fail(statement, f'instance {name}: unclosed pin {pin}')
            items = items[1:]
            pins[pin] = bits
            if items:
                if items[0][1] != ',':
                    self.fail(statement, f'instance {name}: unexpected {items[0][1]!r}')
                items = items[1:]
        if name in self.module.instances:
            self.fail(statement, f'instance {name} twice')
        self.module.instances[name] = (cell, pins)

    def parse(self, text):
        modules = {}
        self.module = None
        for statement in statements(text, self.path):
            kind, value, _ = statement[0]
            if value == 'module' and kind == 'name':
                if self.module is not None:
                    self.fail(statement, f'module inside {self.module.name}')
                if len(statement) < 2:
                    self.fail(statement, 'module without a name')
                self.module = Module(bit_name(statement[1][1]))
                self.module.ports = [bit_name(v) for k, v, _ in statement[2:] if k in ('name', 'escaped')]
            elif self.module is None:
                self.fail(statement, f'{value!r} outside a module')
            elif value == 'endmodule':
                modules[self.module.name] = self.module
                self.module = None
            elif kind == 'name' and value in DECLARATIONS:
                self.declaration(statement)
            elif kind == 'name' and value == 'assign':
                items = statement[1:]
                left, items = self.expression(items, statement)
                if not items or items[0][1] != '=':
                    self.fail(statement, 'assign without =')
                right, items = self.expression(items[1:], statement)
                if items or len(left) != len(right):
                    self.fail(statement, 'unsupported assign')
                self.module.assigns.extend(zip(left, right))
            elif kind in ('name', 'escaped'):
                self.instance(statement)
            else:
                self.fail(statement, f'cannot read a statement starting {value!r}')
        if self.module is not None:
            raise NetlistError(f'{self.path}: module {self.module.name} has no endmodule')
        return modules


def read_netlist(path):
    path = Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise NetlistError(f'cannot read {path}: {error.strerror}')
    return Parser(path).parse(text)


def pin_directions(paths):
    """Return {cell: {pin: direction}} from the port declarations of model files."""
    cells = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', Path(path).read_text(), flags=re.S)
        for match in re.finditer(r'\bmodule\s+([A-Za-z0-9_]+)(.*?)\bendmodule\b', text, re.S):
            pins = cells.setdefault(match.group(1), {})
            for declaration in re.finditer(r'\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(\[[^\]]*\])?\s*([^;]*);',
                                           match.group(2)):
                for name in declaration.group(3).split(','):
                    name = name.strip()
                    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name):
                        pins[name] = declaration.group(1)
    return cells
