# Gate netlist and cell functions for ECO scripts

import re

PORT_DIRECTIONS = ("input", "output", "inout")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    """Cells of a Liberty file: input pins, output functions, and whether
    a cell holds state"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        cell = Cell(match.group(1))
        body = block_at(text, match.end())
        cell.sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block_at(body, pin.end())
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell.outputs[pin.group(1)] = function.group(1) if function else None
        cells[cell.name] = cell
    return cells


def block_at(text, start):
    """Text of the brace block that opens just before start"""
    depth = 1
    index = start
    while depth:
        brace = text.find("}", index)
        opening = text.find("{", index, brace)
        if opening >= 0:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = brace + 1
    return text[start:index - 1]


def python_function(function):
    """A Liberty function as a Python expression on integers used as bit
    vectors, with pins as names"""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    return compile(expression, function, "eval")


class Netlist:
    """One flat module of a gate netlist, with names unescaped"""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        text = re.sub(r"//.*", "", open(path).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            words = statement.split()
            if words and words[0] not in ("module", "endmodule", "wire", "assign"):
                self.add_statement(words, statement)

    def add_statement(self, words, statement):
        if words[0] in PORT_DIRECTIONS:
            declaration = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in declaration.group(3).split(","):
                name = unescape(name)
                if declaration.group(1) is None:
                    self.ports[name] = words[0]
                    continue
                first, last = int(declaration.group(1)), int(declaration.group(2))
                for bit in range(min(first, last), max(first, last) + 1):
                    self.ports[f"{name}[{bit}]"] = words[0]
            return
        master = words[0]
        head = re.match(r"\s*\S+\s+(\\\S+|\S+)\s*\(", statement)
        if head is None:
            return
        name = unescape(head.group(1))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement):
            if net:
                pins[pin] = unescape(net)
        self.instances[name] = (master, pins)
        cell = self.cells.get(master)
        for pin, net in pins.items():
            if cell is not None and pin in cell.outputs:
                self.drivers[net] = (name, pin)

    def is_register(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and cell.sequential

    def register_name(self, instance):
        """Register of a flop instance, its name less the suffix that
        synthesis adds ($_DFF_P_ and the like)"""
        return instance.split("$", 1)[0]

    def fan_in(self, nets):
        """Combinational cells that drive some nets, back to registers and
        ports, in an order that puts drivers first; and the nets where the
        walk stopped"""
        order = []
        seen = set()
        leaves = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or self.is_register(driver[0]):
                leaves.add(net)
                continue
            instance = driver[0]
            if expanded:
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
                continue
            if instance in seen:
                continue
            stack.append((net, True))
            master, pins = self.instances[instance]
            for pin in self.cells[master].inputs:
                if pin in pins:
                    stack.append((pins[pin], False))
        return order, leaves

    def leaf_source(self, net):
        """What a leaf net of a cone comes from: ('register', NAME, PIN),
        ('port', NAME, None) or ('net', NAME, None)"""
        driver = self.drivers.get(net)
        if driver is not None and self.is_register(driver[0]):
            return ("register", self.register_name(driver[0]), driver[1])
        if net in self.ports:
            return ("port", net, None)
        return ("net", net, None)

    def find_register(self, register):
        for name in self.instances:
            if name.split("$", 1)[0] == register and self.is_register(name):
                return name
        raise KeyError(f"no register {register} in the netlist")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def simulate(netlist, order, values, mask):
    """Values of the nets that a list of cells drives, from the values of
    their leaf nets; each value holds one bit a vector"""
    for instance in order:
        master, pins = netlist.instances[instance]
        cell = netlist.cells[master]
        scope = {pin: values[pins[pin]] for pin in cell.inputs if pin in pins}
        for pin, function in cell.outputs.items():
            if pin in pins and function is not None:
                values[pins[pin]] = eval(cell.compiled[pin], {}, scope) & mask
    return values


def compile_functions(cells):
    for cell in cells.values():
        cell.compiled = {pin: python_function(function)
                         for pin, function in cell.outputs.items() if function is not None}
