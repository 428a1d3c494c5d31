# Reader of flat gate netlists
import re

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    """A name without the escape and its closing space."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_items(expression):
    """Bits of a connection, most significant first."""
    items = []
    position = 0
    while position < len(expression):
        character = expression[position]
        if character.isspace() or character in "{},":
            position += 1
            continue
        end = position
        if character == "\\":
            while end < len(expression) and not expression[end].isspace():
                end += 1
        else:
            while end < len(expression) and not expression[end].isspace() and expression[end] not in "{},":
                end += 1
        items.append(plain(expression[position:end]))
        position = end
    return items


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def connections(body):
    """Pin name and bit list of each connection of an instance."""
    result = {}
    starts = list(PIN.finditer(body))
    for index, match in enumerate(starts):
        begin = match.end()
        depth = 1
        position = begin
        while depth and position < len(body):
            character = body[position]
            if character == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        result[plain(match.group(1))] = split_items(body[begin:position - 1])
    return result


def read(path):
    """Modules of a netlist, each with its ports, instances and assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(plain(match.group(1)))
        for statement in split_statements(match.group(2)):
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = None if high is None else (int(high), int(low))
                module.ports[plain(name)] = (direction, width)
                continue
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS:
                if words and words[0] == "assign":
                    left, right = statement.split(None, 1)[1].split("=", 1)
                    module.assigns.append((plain(left), plain(right)))
                continue
            instance = STATEMENT.match(statement)
            if instance:
                master, name, body = instance.groups()
                module.instances[plain(name)] = (master, connections(body))
        modules[module.name] = module
    return modules


def split_statements(body):
    """Statements of a module body, split at semicolons outside escaped names."""
    statements = []
    current = []
    position = 0
    while position < len(body):
        character = body[position]
        if character == "\\":
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[position:end])
            position = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        position += 1
    return statements


def port_bits(port, width):
    """Bit names of a port, most significant first, as the connections list them."""
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]
