import gzip
import hashlib
import re

# LIBERTY
# Only cell names, pin directions and functions are read, line by line.
CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
PIN_LINE = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
DIRECTION_LINE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_LINE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
SEQUENTIAL_LINE = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}              # pin -> function text, or None
        self.sequential = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    direction = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = CELL_LINE.match(line)
            if match:
                cell = Cell(match.group(1).strip())
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = PIN_LINE.match(line)
            if match:
                pin = match.group(1).strip()
                continue
            if SEQUENTIAL_LINE.match(line):
                cell.sequential = True
                continue
            if pin is None:
                continue
            match = DIRECTION_LINE.match(line)
            if match:
                if match.group(1) == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif match.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = FUNCTION_LINE.match(line)
            if match and pin in cell.outputs:
                cell.outputs[pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    """A liberty function as a Python expression on integers of a given mask."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\s*'", r"(~\1)", expression)
    # juxtaposition means AND
    expression = re.sub(r"([\w)])\s+(?=[A-Za-z_(~])", r"\1 & ", expression)
    expression = re.sub(r"\b1\b", "M", re.sub(r"\b0\b", "0", expression))
    names = [name for name in inputs]
    code = compile("lambda %s: (%s) & M" % (", ".join(["M"] + names), expression), text, "eval")
    return eval(code), names


# NETLIST
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}                 # pin -> list of nets, most significant first


def _net_list(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [_net(part) for part in _split_concatenation(text[1:-1])]
    return [_net(text)]


def _split_concatenation(text):
    parts = []
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    parts.append(current)
    return [part for part in parts if part.strip()]


def _net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []              # (target, source)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                self._declaration(keyword, words[1])
            elif keyword == "assign":
                target, source = words[1].split("=", 1)
                self.assigns.append((_net(target), _net(source)))
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        statement = ""
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement += body[index:end] + " "
                index = end
                continue
            if char == ";":
                yield statement.strip()
                statement = ""
            else:
                statement += char
            index += 1

    def _declaration(self, keyword, text):
        text = text.strip()
        width = None
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            text = match.group(3)
        for name in text.split(","):
            name = _net(name)
            if not name:
                continue
            if width:
                high, low = width
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                bits = [name]
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError("netlist: cannot read statement: %s" % statement[:120])
        cell, name, ports = match.group(1), _net(match.group(2)), match.group(3)
        instance = Instance(name, cell)
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", ports):
            instance.pins[pin] = _net_list(nets)
        self.instances[name] = instance


# SIMULATION
def random_word(name, width, seed="eco"):
    """The same random word for the same name in every netlist."""
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.blake2b(("%s/%s/%d" % (seed, name, counter)).encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


class Simulation:
    """Every net's value over `width` random patterns. Register, macro and port
    outputs are free variables named by instance or port, so two netlists of
    one design give equal words to nets of equal function."""

    def __init__(self, netlist, cells, width=4096, held=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held or {}
        self.driver = {}
        self.loads = {}
        self.value = {"1'b0": 0, "1'h0": 0, "1'b1": self.mask, "1'h1": self.mask}
        self.functions = {}
        self.registers = {}            # instance -> data pin net
        self._index()
        self._evaluate()

    def _function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
        return self.functions[key]

    def _index(self):
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.cell)
            for pin, nets in instance.pins.items():
                output = cell is None or pin in cell.outputs
                if cell is None:
                    output = None      # macro: direction from the netlist is unknown
                for position, net in enumerate(nets):
                    if cell is not None and output:
                        self.driver[net] = (instance, pin, position)
                    elif cell is not None:
                        self.loads.setdefault(net, []).append((instance, pin))
            if cell is not None and cell.sequential and "D" in cell.inputs:
                self.registers[instance.name] = instance.pins.get("D", [None])[0]
        for target, source in self.netlist.assigns:
            self.driver[target] = ("assign", source, 0)

    def _free(self, name):
        return random_word(name, self.width)

    def net_value(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            result, missing = self._try(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise RuntimeError("netlist: combinational loop near %s" % current)
                continue
            self.value[current] = result
            stack.pop()
        return self.value[net]

    def _try(self, net):
        source = self.driver.get(net)
        if source is None:
            return self._free("net:" + net), None
        if source[0] == "assign":
            upstream = source[1]
            if upstream not in self.value:
                return None, [upstream]
            return self.value[upstream], None
        instance, pin, position = source
        cell = self.cells[instance.cell]
        if cell.sequential:
            if instance.name in self.registers:
                state = self._free("reg:" + instance.name)
                return (~state & self.mask) if "N" in pin else state, None
            return self._free("seq:%s/%s" % (instance.name, pin)), None
        function, names = self._function(cell, pin)
        arguments = []
        missing = []
        for name in names:
            nets = instance.pins.get(name)
            if not nets:
                arguments.append(0)
            elif nets[0] in self.value:
                arguments.append(self.value[nets[0]])
            else:
                missing.append(nets[0])
        if missing:
            return None, missing
        return function(self.mask, *arguments), None

    def _evaluate(self):
        for net, level in self.held.items():
            self.value[net] = self.mask if level else 0
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                for pin, nets in instance.pins.items():
                    width = len(nets)
                    for position, net in enumerate(nets):
                        if net not in self.driver and net not in self.netlist.inputs:
                            self.driver[net] = ("macro", "%s/%s[%d]" % (instance.name, pin, width - 1 - position), 0)
        for net, source in list(self.driver.items()):
            if source[0] == "macro":
                self.value[net] = self._free("macro:" + source[1])
        for port in self.netlist.inputs:
            if port in self.held:
                self.value[port] = self.mask if self.held[port] else 0
            else:
                self.value[port] = self._free("port:" + port)

    def register_data(self, name):
        net = self.registers[name]
        return self.net_value(net) if net else 0
